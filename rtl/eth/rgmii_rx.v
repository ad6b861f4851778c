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

    // The PHY delays RXC into the data eye. Inside the FPGA the clock takes
    // a longer path than the data, through fabric wires to its DCCA and the
    // global network, so each data input passes a fixed DELAYF of DATA_TAPS
    // taps that puts the difference back near the middle of the window
    // (pins and clocks document, RGMII timing budget).
    localparam integer DATA_TAPS = 32;

    wire [4:0] pin_in = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] pin_delayed;
    wire       ctl_rise;
    wire       ctl_fall;
    wire [3:0] data_rise;
    wire [3:0] data_fall;

    genvar pin;
    generate
        for (pin = 0; pin < 5; pin = pin + 1) begin : input_delay
            // LOADN held high keeps the tap set at configuration
            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (DATA_TAPS)
            ) delay (
                .A         (pin_in[pin]),
                .LOADN     (1'b1),
                .MOVE      (1'b0),
                .DIRECTION (1'b0),
                .Z         (pin_delayed[pin]),
                .CFLAG     ()
            );
        end
    endgenerate

    IDDRX1F ctl_ddr (
        .D    (pin_delayed[4]),
        .SCLK (rgmii_rxc),
        .RST  (1'b0),
        .Q0   (ctl_rise),
        .Q1   (ctl_fall)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : data_ddr
            IDDRX1F ddr (
                .D    (pin_delayed[lane]),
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
