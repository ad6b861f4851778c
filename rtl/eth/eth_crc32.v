// ============================================================================
// eth_crc32.v : Ethernet CRC-32, one byte per step
// ============================================================================

module eth_crc32 (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output reg  [31:0] crc_out
);

    // reflected form of polynomial 32'h04C1_1DB7, bit 0 of a byte first
    localparam [31:0] POLYNOMIAL = 32'hEDB8_8320;

    integer bit_index;
    always @(*) begin
        crc_out = crc_in;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
            crc_out = {1'b0, crc_out[31:1]}
                    ^ ((crc_out[0] ^ data[bit_index]) ? POLYNOMIAL : 32'd0);
    end

endmodule
