// ============================================================================
// eth_mac_tx.v : transmit framing, FCS and RGMII output registers
// ============================================================================

module eth_mac_tx (
    input  wire       clk,
    input  wire       rst,

    input  wire [7:0] tx_data,
    input  wire       tx_valid,
    input  wire       tx_last,
    output wire       tx_ready,
    output reg        frame_sent,

    output wire       rgmii_txc,
    output wire       rgmii_tx_ctl,
    output wire [3:0] rgmii_txd
);

    localparam [7:0] PREAMBLE_BYTE = 8'h55;
    localparam [7:0] START_BYTE    = 8'hD5;
    localparam [5:0] MIN_DATA      = 6'd60;

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] PREAMBLE = 3'd1;
    localparam [2:0] DATA     = 3'd2;
    localparam [2:0] PAD      = 3'd3;
    localparam [2:0] FCS      = 3'd4;
    localparam [2:0] GAP      = 3'd5;

    // ------------------------------------------------------------------------
    // Frame sequence
    // ------------------------------------------------------------------------

    reg  [2:0] state;
    reg  [3:0] step;
    reg  [5:0] data_count;
    reg  [7:0] send_byte;
    reg        send_valid;
    reg        send_checked;
    reg        send_fcs;

    wire data_end = !tx_valid || tx_last;

    assign tx_ready = state == DATA && !rst;

    // The gap state lasts 11 cycles and the idle state adds the twelfth.
    always @(posedge clk) begin
        if (rst) begin
            state        <= IDLE;
            send_valid   <= 1'b0;
            send_checked <= 1'b0;
            send_fcs     <= 1'b0;
            frame_sent   <= 1'b0;
        end else begin
            send_valid   <= 1'b0;
            send_checked <= 1'b0;
            send_fcs     <= 1'b0;
            frame_sent   <= 1'b0;

            case (state)
                IDLE:
                    if (tx_valid) begin
                        state <= PREAMBLE;
                        step  <= 4'd0;
                    end

                PREAMBLE: begin
                    send_valid <= 1'b1;
                    send_byte  <= (step == 4'd7) ? START_BYTE : PREAMBLE_BYTE;
                    step       <= step + 4'd1;
                    data_count <= 6'd0;
                    if (step == 4'd7)
                        state <= DATA;
                end

                DATA: begin
                    if (tx_valid) begin
                        send_valid   <= 1'b1;
                        send_checked <= 1'b1;
                        send_byte    <= tx_data;
                        if (data_count != MIN_DATA)
                            data_count <= data_count + 6'd1;
                    end
                    if (data_end) begin
                        step  <= 4'd0;
                        state <= (data_count + {5'd0, tx_valid} < MIN_DATA) ? PAD : FCS;
                    end
                end

                PAD: begin
                    send_valid   <= 1'b1;
                    send_checked <= 1'b1;
                    send_byte    <= 8'd0;
                    data_count   <= data_count + 6'd1;
                    if (data_count == MIN_DATA - 6'd1)
                        state <= FCS;
                end

                FCS: begin
                    send_valid <= 1'b1;
                    send_fcs   <= 1'b1;
                    step       <= step + 4'd1;
                    if (step == 4'd3) begin
                        state      <= GAP;
                        step       <= 4'd0;
                        frame_sent <= 1'b1;
                    end
                end

                default: begin
                    step <= step + 4'd1;
                    if (step == 4'd10)
                        state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // FCS and output registers
    // ------------------------------------------------------------------------

    reg  [31:0] crc;
    reg  [7:0]  out_byte;
    reg         out_enable;
    wire [31:0] crc_next;

    eth_crc32 checksum (
        .crc_in  (crc),
        .data    (send_byte),
        .crc_out (crc_next)
    );

    // The FCS leaves as the complement of the CRC register, low byte first.
    always @(posedge clk) begin
        if (rst) begin
            out_enable <= 1'b0;
            out_byte   <= 8'd0;
            crc        <= 32'hFFFF_FFFF;
        end else begin
            out_enable <= send_valid;
            if (send_fcs) begin
                out_byte <= ~crc[7:0];
                crc      <= {8'hFF, crc[31:8]};
            end else begin
                out_byte <= send_valid ? send_byte : 8'd0;
                crc      <= send_checked ? crc_next : 32'hFFFF_FFFF;
            end
        end
    end

    // ------------------------------------------------------------------------
    // RGMII outputs
    // ------------------------------------------------------------------------

    // TXC leaves edge aligned with the data from the same register type, and
    // the PHY adds the clock delay. TX_ER is never used, so the falling edge
    // of TX_CTL repeats TX_EN.
    ODDRX1F txc_ddr (
        .D0   (1'b1),
        .D1   (1'b0),
        .SCLK (clk),
        .RST  (1'b0),
        .Q    (rgmii_txc)
    );

    ODDRX1F ctl_ddr (
        .D0   (out_enable),
        .D1   (out_enable),
        .SCLK (clk),
        .RST  (1'b0),
        .Q    (rgmii_tx_ctl)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : data_ddr
            ODDRX1F ddr (
                .D0   (out_byte[lane]),
                .D1   (out_byte[lane + 4]),
                .SCLK (clk),
                .RST  (1'b0),
                .Q    (rgmii_txd[lane])
            );
        end
    endgenerate

endmodule
