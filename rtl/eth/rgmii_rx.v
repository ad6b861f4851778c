// ============================================================================
// rgmii_rx.v : RGMII receive pins to one byte per cycle
// ============================================================================

module rgmii_rx (
    input  wire       rgmii_rxc,
    input  wire       rgmii_rx_ctl,
    input  wire [3:0] rgmii_rxd,
    output reg        rx_dv,
    output reg        rx_er,
    output reg  [7:0] rx_byte
);

    // The PHY delays RXC into the data eye, so the pins are taken directly
    // on its edges without an input delay.
    wire       ctl_rise;
    wire       ctl_fall;
    wire [3:0] data_rise;
    wire [3:0] data_fall;

    IDDRX1F ctl_ddr (
        .D    (rgmii_rx_ctl),
        .SCLK (rgmii_rxc),
        .RST  (1'b0),
        .Q0   (ctl_rise),
        .Q1   (ctl_fall)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : data_ddr
            IDDRX1F ddr (
                .D    (rgmii_rxd[lane]),
                .SCLK (rgmii_rxc),
                .RST  (1'b0),
                .Q0   (data_rise[lane]),
                .Q1   (data_fall[lane])
            );
        end
    endgenerate

    // The falling edge carries RX_DV xor RX_ER
    always @(posedge rgmii_rxc) begin
        rx_dv   <= ctl_rise;
        rx_er   <= ctl_rise ^ ctl_fall;
        rx_byte <= {data_fall, data_rise};
    end

endmodule
