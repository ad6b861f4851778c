// ============================================================================
// netlist_top.v : synthesized image with the signals the bench watches
// ============================================================================

`timescale 1ps / 1ps

// The bench finds the register bus, the resets and the word phases by the
// names of the RTL's modules. The synthesized image is flat, so the holders
// below carry those names and take their nets from inside the netlist.
module netlist_top (
    input  wire        machine_clk,
    input  wire        event_marker,
    input  wire [23:0] rx_lane,
    output wire [7:0]  tx_lane,

    input  wire        ref_clk_125,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n
);

    pfcorr_top image (
        .machine_clk  (machine_clk),
        .event_marker (event_marker),
        .rx_lane      (rx_lane),
        .tx_lane      (tx_lane),
        .ref_clk_125  (ref_clk_125),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .mdc          (mdc),
        .mdio         (mdio),
        .phy_reset_n  (phy_reset_n)
    );

    // ---------------------------------------------------------------- register bus
    ctrl_regs registers (
        .cb_req   (image.\registers.cb_req ),
        .cb_we    (image.\registers.cb_we ),
        .cb_addr  (image.\registers.cb_addr ),
        .cb_wdata (image.\registers.cb_wdata ),
        .cb_ack   (image.\registers.cb_ack ),
        .cb_err   (image.\registers.cb_err ),
        .cb_rdata (image.\registers.cb_rdata )
    );

    // ---------------------------------------------------------------- clocks and resets
    clock_reset clocks (
        .control_rst (image.\clocks.control_rst ),
        .word_clk    (image.\clocks.word_clk ),
        .lock        (image.\clocks.lock ),
        .running     (image.\clocks.running ),
        .algo_clk    (image.\clocks.algo_clk )
    );

    clock_monitor monitor (
        .machine_ok (image.\clocks.monitor.machine_ok )
    );

    // ---------------------------------------------------------------- word phase of every receiver
    wire [8:0] phase [0:23];
    wire       phase_valid [0:23];

    assign phase[0] = image.\input_lane[0].receiver.phase ;
    assign phase[1] = image.\input_lane[1].receiver.phase ;
    assign phase[2] = image.\input_lane[2].receiver.phase ;
    assign phase[3] = image.\input_lane[3].receiver.phase ;
    assign phase[4] = image.\input_lane[4].receiver.phase ;
    assign phase[5] = image.\input_lane[5].receiver.phase ;
    assign phase[6] = image.\input_lane[6].receiver.phase ;
    assign phase[7] = image.\input_lane[7].receiver.phase ;
    assign phase[8] = image.\input_lane[8].receiver.phase ;
    assign phase[9] = image.\input_lane[9].receiver.phase ;
    assign phase[10] = image.\input_lane[10].receiver.phase ;
    assign phase[11] = image.\input_lane[11].receiver.phase ;
    assign phase[12] = image.\input_lane[12].receiver.phase ;
    assign phase[13] = image.\input_lane[13].receiver.phase ;
    assign phase[14] = image.\input_lane[14].receiver.phase ;
    assign phase[15] = image.\input_lane[15].receiver.phase ;
    assign phase[16] = image.\input_lane[16].receiver.phase ;
    assign phase[17] = image.\input_lane[17].receiver.phase ;
    assign phase[18] = image.\input_lane[18].receiver.phase ;
    assign phase[19] = image.\input_lane[19].receiver.phase ;
    assign phase[20] = image.\input_lane[20].receiver.phase ;
    assign phase[21] = image.\input_lane[21].receiver.phase ;
    assign phase[22] = image.\input_lane[22].receiver.phase ;
    assign phase[23] = image.\input_lane[23].receiver.phase ;

    assign phase_valid[0] = image.\input_lane[0].receiver.phase_valid ;
    assign phase_valid[1] = image.\input_lane[1].receiver.phase_valid ;
    assign phase_valid[2] = image.\input_lane[2].receiver.phase_valid ;
    assign phase_valid[3] = image.\input_lane[3].receiver.phase_valid ;
    assign phase_valid[4] = image.\input_lane[4].receiver.phase_valid ;
    assign phase_valid[5] = image.\input_lane[5].receiver.phase_valid ;
    assign phase_valid[6] = image.\input_lane[6].receiver.phase_valid ;
    assign phase_valid[7] = image.\input_lane[7].receiver.phase_valid ;
    assign phase_valid[8] = image.\input_lane[8].receiver.phase_valid ;
    assign phase_valid[9] = image.\input_lane[9].receiver.phase_valid ;
    assign phase_valid[10] = image.\input_lane[10].receiver.phase_valid ;
    assign phase_valid[11] = image.\input_lane[11].receiver.phase_valid ;
    assign phase_valid[12] = image.\input_lane[12].receiver.phase_valid ;
    assign phase_valid[13] = image.\input_lane[13].receiver.phase_valid ;
    assign phase_valid[14] = image.\input_lane[14].receiver.phase_valid ;
    assign phase_valid[15] = image.\input_lane[15].receiver.phase_valid ;
    assign phase_valid[16] = image.\input_lane[16].receiver.phase_valid ;
    assign phase_valid[17] = image.\input_lane[17].receiver.phase_valid ;
    assign phase_valid[18] = image.\input_lane[18].receiver.phase_valid ;
    assign phase_valid[19] = image.\input_lane[19].receiver.phase_valid ;
    assign phase_valid[20] = image.\input_lane[20].receiver.phase_valid ;
    assign phase_valid[21] = image.\input_lane[21].receiver.phase_valid ;
    assign phase_valid[22] = image.\input_lane[22].receiver.phase_valid ;
    assign phase_valid[23] = image.\input_lane[23].receiver.phase_valid ;

    genvar lane;
    generate
        for (lane = 0; lane < 24; lane = lane + 1) begin : input_lane
            lane_rx receiver (
                .phase       (phase[lane]),
                .phase_valid (phase_valid[lane])
            );
        end
    endgenerate

endmodule

// ============================================================================
// holders named as the RTL's modules
// ============================================================================

module ctrl_regs (
    input wire        cb_req,
    input wire        cb_we,
    input wire [31:0] cb_addr,
    input wire [31:0] cb_wdata,
    input wire        cb_ack,
    input wire        cb_err,
    input wire [31:0] cb_rdata
);
endmodule

module clock_reset (
    input wire       control_rst,
    input wire [3:0] word_clk,
    input wire [2:0] lock,
    input wire       running,
    input wire       algo_clk
);
endmodule

module clock_monitor (
    input wire machine_ok
);
endmodule

module lane_rx (
    input wire [8:0] phase,
    input wire       phase_valid
);
endmodule

// ============================================================================
// tristate buffer of the mdio pin, a yosys internal cell
// ============================================================================

module \$_TBUF_ (
    input  wire A,
    input  wire E,
    output wire Y
);

    assign Y = E ? A : 1'bz;

endmodule
