// ============================================================================
// eth_mac_rx.v : receive framing, frame checks and FCS removal
// ============================================================================

module eth_mac_rx (
    input  wire       clk,
    input  wire       rst,
    input  wire       rx_dv,
    input  wire       rx_er,
    input  wire [7:0] rx_byte,

    output reg  [7:0] fifo_byte,
    output reg        fifo_write,
    output reg        fifo_end,
    output reg        fifo_good,

    output reg        count_phy_error,
    output reg        count_runt,
    output reg        count_oversize,
    output reg        count_fcs_error
);

    localparam [7:0]  PREAMBLE_BYTE = 8'h55;
    localparam [7:0]  START_BYTE    = 8'hD5;
    localparam [31:0] CRC_RESIDUE   = 32'hDEBB_20E3;
    localparam [10:0] MIN_LENGTH    = 11'd64;
    localparam [10:0] MAX_LENGTH    = 11'd1518;

    localparam [1:0] IDLE     = 2'd0;
    localparam [1:0] PREAMBLE = 2'd1;
    localparam [1:0] DATA     = 2'd2;
    localparam [1:0] DISCARD  = 2'd3;

    reg  [1:0]  state;
    reg  [2:0]  preamble_count;
    reg         phy_error;
    reg  [10:0] length;
    reg  [31:0] crc;
    reg  [39:0] delay_line;
    reg         dv_last;

    wire [31:0] crc_next;

    eth_crc32 checksum (
        .crc_in  (crc),
        .data    (rx_byte),
        .crc_out (crc_next)
    );

    // Left out of reset, so that a frame whose RX_DV rises in the first
    // cycle after the reset is seen to start.
    always @(posedge clk)
        dv_last <= rx_dv;

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    // A data byte is passed on five bytes late. When RX_DV falls, the four
    // newest bytes are the FCS and the oldest is the last byte of the frame.
    reg end_pending;
    reg end_phy_error;
    reg end_runt;
    reg end_oversize;
    reg end_crc_good;

    wire byte_ok = rx_dv && !rx_er;

    always @(posedge clk) begin
        if (rst) begin
            state       <= IDLE;
            fifo_write  <= 1'b0;
            end_pending <= 1'b0;
        end else begin
            fifo_write  <= 1'b0;
            end_pending <= 1'b0;

            case (state)
                IDLE:
                    if (rx_dv && !dv_last) begin
                        preamble_count <= 3'd1;
                        state <= (byte_ok && rx_byte == PREAMBLE_BYTE) ? PREAMBLE : DISCARD;
                    end

                // The checks of the frame start in every preamble cycle, so
                // their loads do not wait for the start byte compare.
                PREAMBLE: begin
                    phy_error <= 1'b0;
                    length    <= 11'd0;
                    crc       <= 32'hFFFF_FFFF;

                    if (!rx_dv)
                        state <= IDLE;
                    else if (byte_ok && rx_byte == START_BYTE)
                        state <= DATA;
                    else if (byte_ok && rx_byte == PREAMBLE_BYTE && preamble_count != 3'd7)
                        preamble_count <= preamble_count + 3'd1;
                    else
                        state <= DISCARD;
                end

                DATA:
                    if (!rx_dv)
                        state <= IDLE;
                    else begin
                        crc        <= crc_next;
                        delay_line <= {delay_line[31:0], rx_byte};
                        if (length != 11'h7FF)
                            length <= length + 11'd1;
                        if (rx_er)
                            phy_error <= 1'b1;
                        if (length > 11'd4) begin
                            fifo_write <= 1'b1;
                            fifo_byte  <= delay_line[39:32];
                        end
                    end

                default:
                    if (!rx_dv)
                        state <= IDLE;
            endcase

            if (end_pending)
                fifo_byte <= delay_line[39:32];

            if (state != IDLE && !rx_dv) begin
                end_pending   <= 1'b1;
                end_phy_error <= state != DATA || phy_error;
                end_runt      <= length < MIN_LENGTH;
                end_oversize  <= length > MAX_LENGTH;
                end_crc_good  <= crc == CRC_RESIDUE;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame checks
    // ------------------------------------------------------------------------

    // Each frame is counted under the first check it fails. The FIFO counts
    // a good frame that does not fit.
    always @(posedge clk) begin
        if (rst) begin
            fifo_end        <= 1'b0;
            fifo_good       <= 1'b0;
            count_phy_error <= 1'b0;
            count_runt      <= 1'b0;
            count_oversize  <= 1'b0;
            count_fcs_error <= 1'b0;
        end else begin
            fifo_end        <= end_pending;
            fifo_good       <= end_pending && !end_phy_error && !end_runt && !end_oversize
                               && end_crc_good;
            count_phy_error <= end_pending && end_phy_error;
            count_runt      <= end_pending && !end_phy_error && end_runt;
            count_oversize  <= end_pending && !end_phy_error && !end_runt && end_oversize;
            count_fcs_error <= end_pending && !end_phy_error && !end_runt && !end_oversize
                               && !end_crc_good;
        end
    end

endmodule
