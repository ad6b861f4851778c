// ============================================================================
// eth_engine_ram.v : 512 x 32 block RAM with output register
// ============================================================================

// The read port uses the output register of the block RAM, so a word
// appears two cycles after its address. An inferred RAM has none, and its
// bare output takes 5 ns on grade 7, which leaves no margin at 166 MHz.
// read_enable holds the first read stage and output_enable the second, so
// both stay on the same word during a stall. output_clear loads zero into
// the output register. It must only be raised together with output_enable,
// so the order of reset and enable in the block does not matter.
module eth_engine_ram (
    input  wire        clk,
    input  wire        write,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire        output_enable,
    input  wire        output_clear,
    input  wire [8:0]  read_address,
    output wire [31:0] read_data
);

`ifdef SYNTHESIS
    // ---------------------------------------------------------------- device
    // 36-bit pseudo dual port, pins as yosys maps an inferred 512 x 32 RAM.
    // Port A writes with all four byte enables and port B reads. Both ports
    // get the output register mode, clear and enable, because both halves
    // of the read word leave through their own port's output pins.
    wire [35:0] data_out;

    assign read_data = data_out[31:0];

    DP16KD #(
        .DATA_WIDTH_A        (36),
        .DATA_WIDTH_B        (36),
        .REGMODE_A           ("OUTREG"),
        .REGMODE_B           ("OUTREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .GSR                 ("DISABLED")
    ) ram (
        .CLKA  (clk),   .CEA   (1'b1),          .OCEA  (output_enable), .WEA  (1'b1),
        .RSTA  (output_clear),
        .CSA0  (1'b0),  .CSA1  (1'b0),          .CSA2  (1'b0),
        .ADA0  (write), .ADA1  (write),         .ADA2  (write),         .ADA3 (write),
        .ADA4  (1'b0),
        .ADA5  (write_address[0]), .ADA6  (write_address[1]), .ADA7  (write_address[2]),
        .ADA8  (write_address[3]), .ADA9  (write_address[4]), .ADA10 (write_address[5]),
        .ADA11 (write_address[6]), .ADA12 (write_address[7]), .ADA13 (write_address[8]),
        .DIA0  (write_data[0]),  .DIA1  (write_data[1]),  .DIA2  (write_data[2]),
        .DIA3  (write_data[3]),  .DIA4  (write_data[4]),  .DIA5  (write_data[5]),
        .DIA6  (write_data[6]),  .DIA7  (write_data[7]),  .DIA8  (write_data[8]),
        .DIA9  (write_data[9]),  .DIA10 (write_data[10]), .DIA11 (write_data[11]),
        .DIA12 (write_data[12]), .DIA13 (write_data[13]), .DIA14 (write_data[14]),
        .DIA15 (write_data[15]), .DIA16 (write_data[16]), .DIA17 (write_data[17]),
        .DIB0  (write_data[18]), .DIB1  (write_data[19]), .DIB2  (write_data[20]),
        .DIB3  (write_data[21]), .DIB4  (write_data[22]), .DIB5  (write_data[23]),
        .DIB6  (write_data[24]), .DIB7  (write_data[25]), .DIB8  (write_data[26]),
        .DIB9  (write_data[27]), .DIB10 (write_data[28]), .DIB11 (write_data[29]),
        .DIB12 (write_data[30]), .DIB13 (write_data[31]), .DIB14 (1'b0),
        .DIB15 (1'b0),           .DIB16 (1'b0),           .DIB17 (1'b0),
        .CLKB  (clk),   .CEB   (read_enable),   .OCEB  (output_enable), .WEB  (1'b0),
        .RSTB  (output_clear),
        .CSB0  (1'b0),  .CSB1  (1'b0),          .CSB2  (1'b0),
        .ADB0  (1'b0),  .ADB1  (1'b0),          .ADB2  (1'b0),          .ADB3 (1'b0),
        .ADB4  (1'b0),
        .ADB5  (read_address[0]), .ADB6  (read_address[1]), .ADB7  (read_address[2]),
        .ADB8  (read_address[3]), .ADB9  (read_address[4]), .ADB10 (read_address[5]),
        .ADB11 (read_address[6]), .ADB12 (read_address[7]), .ADB13 (read_address[8]),
        .DOA0  (data_out[0]),  .DOA1  (data_out[1]),  .DOA2  (data_out[2]),
        .DOA3  (data_out[3]),  .DOA4  (data_out[4]),  .DOA5  (data_out[5]),
        .DOA6  (data_out[6]),  .DOA7  (data_out[7]),  .DOA8  (data_out[8]),
        .DOA9  (data_out[9]),  .DOA10 (data_out[10]), .DOA11 (data_out[11]),
        .DOA12 (data_out[12]), .DOA13 (data_out[13]), .DOA14 (data_out[14]),
        .DOA15 (data_out[15]), .DOA16 (data_out[16]), .DOA17 (data_out[17]),
        .DOB0  (data_out[18]), .DOB1  (data_out[19]), .DOB2  (data_out[20]),
        .DOB3  (data_out[21]), .DOB4  (data_out[22]), .DOB5  (data_out[23]),
        .DOB6  (data_out[24]), .DOB7  (data_out[25]), .DOB8  (data_out[26]),
        .DOB9  (data_out[27]), .DOB10 (data_out[28]), .DOB11 (data_out[29]),
        .DOB12 (data_out[30]), .DOB13 (data_out[31]), .DOB14 (data_out[32]),
        .DOB15 (data_out[33]), .DOB16 (data_out[34]), .DOB17 (data_out[35])
    );
`else
    // ---------------------------------------------------------------- model
    reg  [31:0] memory [0:511];
    reg  [31:0] word_read;
    reg  [31:0] word_out;

    assign read_data = word_out;

    always @(posedge clk) begin
        if (write)
            memory[write_address] <= write_data;
        if (read_enable)
            word_read <= memory[read_address];
        if (output_clear)
            word_out <= 32'd0;
        else if (output_enable)
            word_out <= word_read;
    end
`endif

endmodule
