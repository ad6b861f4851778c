// ============================================================================
// tb_fourstate.v : four-state start-up run of the whole image
// ============================================================================

`timescale 1ps / 1ps

`include "lane_map.vh"

module tb_fourstate;

    // ---------------------------------------------------------------- run length
    // The PHY reset is cut from 10 ms to 4 us, as in the top-level bench.
    localparam integer PHY_RESET_CYCLES = 512;
    localparam integer STARTUP_LIMIT_PS = 40000000;
    localparam integer EVENT_PS         = 900000;

    integer events_after_startup;

    initial
        if (!$value$plusargs("events=%d", events_after_startup))
            events_after_startup = 20;

    // ---------------------------------------------------------------- clocks
    reg machine_clk = 1'b0;
    reg ref_clk_125 = 1'b0;
    reg rgmii_rxc   = 1'b0;

    always #12500 machine_clk = ~machine_clk;

    always #4000 ref_clk_125 = ~ref_clk_125;

    // The PHY clock runs a quarter cycle off the reference, from the start
    // or, with +rxc_after_phy_reset, once the PHY reset has ended, as from a
    // PHY that keeps its clock off in reset.
    initial begin
        #2000;
        if ($test$plusargs("rxc_after_phy_reset"))
            wait (dut.phy_reset_n === 1'b1);
        forever #4000 rgmii_rxc = ~rgmii_rxc;
    end

    // ---------------------------------------------------------------- marker
    // high for one machine cycle in 36, changed 5 ns after the rising edge
    reg     event_marker  = 1'b0;
    integer machine_cycle = 0;

    always @(posedge machine_clk) begin
        machine_cycle = machine_cycle + 1;
        #5000;
        event_marker = (machine_cycle % 36) == 0;
    end

    // ---------------------------------------------------------------- idle inputs
    // Input lanes without frames carry zeros, and RGMII receive is idle.
    reg  [23:0] rx_lane      = 24'd0;
    reg         rgmii_rx_ctl = 1'b0;
    reg  [3:0]  rgmii_rxd    = 4'd0;
    wire        mdio;

    pullup (mdio);

    // ---------------------------------------------------------------- image
    wire [7:0] tx_lane;
    wire       rgmii_txc;
    wire       rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    wire       mdc;
    wire       phy_reset_n;

    pfcorr_top #(
        .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
    ) dut (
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

    // ========================================================================
    // Check window and tallies
    // ========================================================================
    reg     checking = 1'b0;
    integer passed   = 0;
    integer failed   = 0;
    event   report_now;

    task tally;
        input pass;
        begin
            if (pass)
                passed = passed + 1;
            else
                failed = failed + 1;
        end
    endtask

    wire control_clk = dut.control_clk;
    wire event_clk   = dut.event_clk;
    wire algo_clk    = dut.algo_clk;

    // ========================================================================
    // Output ports
    // ========================================================================
    // mdio is released between transactions and then reads the pull-up, so
    // the net is checked together with the image's own drive enable.
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : output_port
            x_watch #(.GROUP("output tx_lane[%0d]"), .INDEX(k), .BOTH_EDGES(1), .ORDER(10 + k)) watch (
                .clk (dut.edge_clk[k / 2]), .enable (checking), .rst (1'b0), .value (tx_lane[k]));

            wire framed = watch.nonzero != 0;
        end
    endgenerate

    x_watch #(.GROUP("output rgmii_txc"), .BOTH_EDGES(1), .ORDER(20)) watch_rgmii_txc (
        .clk (control_clk), .enable (checking), .rst (1'b0), .value (rgmii_txc));

    x_watch #(.GROUP("output rgmii_tx_ctl"), .BOTH_EDGES(1), .ORDER(21)) watch_rgmii_tx_ctl (
        .clk (control_clk), .enable (checking), .rst (1'b0), .value (rgmii_tx_ctl));

    x_watch #(.GROUP("output rgmii_txd"), .WIDTH(4), .BOTH_EDGES(1), .ORDER(22)) watch_rgmii_txd (
        .clk (control_clk), .enable (checking), .rst (1'b0), .value (rgmii_txd));

    x_watch #(.GROUP("output mdc"), .BOTH_EDGES(1), .ORDER(23)) watch_mdc (
        .clk (control_clk), .enable (checking), .rst (1'b0), .value (mdc));

    x_watch #(.GROUP("inout mdio, pin with pull-up"), .BOTH_EDGES(1), .ORDER(24)) watch_mdio (
        .clk (control_clk), .enable (checking), .rst (1'b0), .value (mdio));

    x_watch #(.GROUP("inout mdio, drive enable"), .BOTH_EDGES(1), .ORDER(25)) watch_mdio_drive (
        .clk (control_clk), .enable (checking), .rst (1'b0), .value (dut.ethernet.management.drive));

    x_watch #(.GROUP("output phy_reset_n"), .BOTH_EDGES(1), .ORDER(26)) watch_phy_reset_n (
        .clk (control_clk), .enable (checking), .rst (1'b0), .value (phy_reset_n));

    // ========================================================================
    // Domain resets, phase flags and control strobes
    // ========================================================================
    // Each group is checked at every edge of its own clock from the first
    // one after start-up at which its domain reset is low.

    // ---------------------------------------------------------------- control
    x_watch #(.GROUP("control resets"),
              .SIGNALS({"control_rst startup_done pll_locked machine_clock_ok clock_loss sw_ctrl_reset ",
                        "sw_reset sw_lane_reset eth_rx_reset phy_reset_hold eth_rx_in_reset eth_rx_clock_ok"}),
              .WIDTH(42), .ORDER(30)) watch_control_resets (
        .clk (control_clk), .enable (checking), .rst (dut.control_rst),
        .value ({dut.control_rst, dut.startup_done, dut.pll_locked, dut.machine_clock_ok, dut.clock_loss,
                 dut.sw_ctrl_reset, dut.sw_reset, dut.sw_lane_reset, dut.eth_rx_reset, dut.phy_reset_hold,
                 dut.eth_rx_in_reset, dut.eth_rx_clock_ok}));

    x_watch #(.GROUP("control strobes"),
              .SIGNALS({"cb_req cb_ack cb_err mdio_start mdio_busy eth_rx_valid eth_rx_ready ",
                        "eth_tx_valid eth_tx_ready mac_count engine_count"}),
              .WIDTH(28), .ORDER(31)) watch_control_strobes (
        .clk (control_clk), .enable (checking), .rst (dut.control_rst),
        .value ({dut.cb_req, dut.cb_ack, dut.cb_err, dut.mdio_start, dut.mdio_busy, dut.eth_rx_valid,
                 dut.eth_rx_ready, dut.eth_tx_valid, dut.eth_tx_ready, dut.mac_count, dut.engine_count}));

    // ---------------------------------------------------------------- Ethernet receive
    x_watch #(.GROUP("Ethernet receive"), .SIGNALS("rx_rst fifo_write fifo_end"), .WIDTH(3),
              .ORDER(32)) watch_receive (
        .clk (rgmii_rxc), .enable (checking), .rst (dut.ethernet.rx_rst),
        .value ({dut.ethernet.rx_rst, dut.ethernet.fifo_write, dut.ethernet.fifo_end}));

    // ---------------------------------------------------------------- event
    x_watch #(.GROUP("event domain"), .SIGNALS("event_rst marker_toggle marker_tag marker_delay"),
              .WIDTH(16), .ORDER(33)) watch_event (
        .clk (event_clk), .enable (checking), .rst (dut.event_rst),
        .value ({dut.event_rst, dut.marker_toggle, dut.marker_tag, dut.marker_delay}));

    // ---------------------------------------------------------------- algorithm
    x_watch #(.GROUP("algorithm resets"),
              .SIGNALS("algo_rst algo_phase_rst algo_bank_rst regionizer_reset engine_reset sort_reset"),
              .WIDTH(6), .ORDER(34)) watch_algo_resets (
        .clk (algo_clk), .enable (checking), .rst (dut.algo_rst),
        .value ({dut.algo_rst, dut.algo_phase_rst, dut.algo_bank_rst, dut.regionizer_reset,
                 dut.engine_reset, dut.sort_reset}));

    x_watch #(.GROUP("algorithm phase"), .SIGNALS("algo_phase_valid algo_phase_error algo_phase algo_tag"),
              .WIDTH(19), .ORDER(35)) watch_algo_phase (
        .clk (algo_clk), .enable (checking), .rst (dut.algo_rst),
        .value ({dut.algo_phase_valid, dut.algo_phase_error, dut.algo_phase, dut.algo_tag}));

    x_watch #(.GROUP("algorithm strobes"),
              .SIGNALS({"lf_rd rg_start rg_count_strobe rg_schedule_error rg_trk_strobe pe_ch_strobe pe_done ",
                        "ob_wr cand_overflow candidate_overflow wt_wr wt_swap wt_ready wt_busy wt_active"}),
              .WIDTH(48), .ORDER(36)) watch_algo_strobes (
        .clk (algo_clk), .enable (checking), .rst (dut.algo_rst),
        .value ({dut.lf_rd, dut.rg_start, dut.rg_count_strobe, dut.rg_schedule_error, dut.rg_trk_strobe,
                 dut.pe_ch_strobe, dut.pe_done, dut.ob_wr, dut.cand_overflow, dut.candidate_overflow,
                 dut.wt_wr, dut.wt_swap, dut.wt_ready, dut.wt_busy, dut.wt_active}));

    // ---------------------------------------------------------------- word domains
    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : word_domain
            x_watch #(.GROUP("word domain W%0d"),
                      .SIGNALS({"word_rst ddr_rst word_phase_valid word_valid_next word_phase_error ",
                                "word_phase word_tag"}),
                      .INDEX(w), .WIDTH(22), .ORDER(40 + w)) watch (
                .clk (dut.word_clk[w]), .enable (checking), .rst (dut.word_rst[w]),
                .value ({dut.word_rst[w], dut.ddr_rst[w], dut.word_phase_valid[w], dut.word_valid_next[w],
                         dut.word_phase_error[w], dut.word_phase[9 * w +: 9], dut.word_tag[8 * w +: 8]}));
        end
    endgenerate

    // ---------------------------------------------------------------- input lanes
    // word domain of each input lane
    function integer rx_domain;
        input integer lane;
        reg [47:0] domains;
        begin
            domains   = `PF_RX_DOMAINS;
            rx_domain = {30'd0, domains[2 * lane +: 2]};
        end
    endfunction

    genvar l;
    generate
        for (l = 0; l < 24; l = l + 1) begin : input_lane
            localparam integer D = rx_domain(l);

            x_watch #(.GROUP("input lane %0d, word side"),
                      .SIGNALS({"lane_rst receiver_reset fifo_write_reset lane_phase_valid delay_move ",
                                "delay_direction delay_loadn fifo_wr lane_state crc_error bad_frame unlock ",
                                "lock masked fifo_overflow"}),
                      .INDEX(l), .WIDTH(16), .ORDER(100 + l)) watch_word (
                .clk (dut.word_clk[D]), .enable (checking), .rst (dut.input_lane[l].receiver_reset),
                .value ({dut.lane_rst[l], dut.input_lane[l].receiver_reset, dut.input_lane[l].fifo_write_reset,
                         dut.input_lane[l].lane_phase_valid, dut.input_lane[l].delay_move,
                         dut.input_lane[l].delay_direction, dut.input_lane[l].delay_loadn,
                         dut.input_lane[l].fifo_wr, dut.rx_state[2 * l +: 2], dut.rx_crc_error[l],
                         dut.rx_bad_frame[l], dut.rx_unlock[l], dut.rx_lock[l], dut.rx_masked[l],
                         dut.rx_fifo_overflow[l]}));

            x_watch #(.GROUP("input lane %0d, read side"), .SIGNALS("fifo_read_reset lf_avail lf_rd"),
                      .INDEX(l), .WIDTH(3), .ORDER(200 + l)) watch_read (
                .clk (algo_clk), .enable (checking), .rst (dut.input_lane[l].fifo_read_reset),
                .value ({dut.input_lane[l].fifo_read_reset, dut.lf_avail[l], dut.lf_rd[l]}));
        end
    endgenerate

    // ---------------------------------------------------------------- output lanes
    generate
        for (k = 0; k < 8; k = k + 1) begin : output_lane
            x_watch #(.GROUP("output lane %0d, word side"),
                      .SIGNALS({"buffer_word_reset transmitter.reset lane_phase_valid ob_rd_present ",
                                "schedule_error tx_nibble"}),
                      .INDEX(k), .WIDTH(9), .ORDER(300 + k)) watch_word (
                .clk (dut.word_clk[k / 2]), .enable (checking), .rst (dut.output_lane[k].transmitter.reset),
                .value ({dut.output_lane[k].buffer_word_reset, dut.output_lane[k].transmitter.reset,
                         dut.output_lane[k].lane_phase_valid, dut.output_lane[k].rd_present,
                         dut.tx_schedule_error[k], dut.output_lane[k].nibble}));

            x_watch #(.GROUP("output lane %0d, algorithm side"), .SIGNALS("buffer_algo_reset ob_wr"),
                      .INDEX(k), .WIDTH(2), .ORDER(400 + k)) watch_algo (
                .clk (algo_clk), .enable (checking), .rst (dut.output_lane[k].buffer_algo_reset),
                .value ({dut.output_lane[k].buffer_algo_reset, dut.ob_wr[k]}));
        end
    endgenerate

    // ========================================================================
    // Sequence
    // ========================================================================
    time startup_time = 0;
    time valid_time   = 0;
    time end_time     = 0;
    reg  [7:0] framed;

    always @(posedge control_clk)
        if (checking && valid_time == 0 && dut.algo_phase_valid === 1'b1 && dut.word_phase_valid === 4'hF)
            valid_time = $time;

    initial begin
        if ($test$plusargs("rxc_after_phy_reset"))
            $display("rgmii_rxc starts when phy_reset_n rises");
        else
            $display("rgmii_rxc runs from the start");

        // start-up
        fork : wait_startup
            begin
                wait (dut.startup_done === 1'b1);
                disable wait_startup;
            end
            begin
                #(STARTUP_LIMIT_PS);
                disable wait_startup;
            end
        join

        if (dut.startup_done === 1'b1) begin
            @(posedge control_clk);
            startup_time = $time;
            checking     = 1'b1;
            $display("PASS start-up done at %0.3f us", startup_time / 1.0e6);
            tally(1'b1);

            // events after start-up
            end_time = startup_time + events_after_startup * EVENT_PS;
            #(end_time - startup_time);
            checking = 1'b0;
            $display("checked from %0.3f us to %0.3f us, %0d events", startup_time / 1.0e6,
                     end_time / 1.0e6, events_after_startup);

            if (valid_time != 0 && valid_time < startup_time + 2 * EVENT_PS) begin
                $display("PASS every phase counter valid at %0.3f us", valid_time / 1.0e6);
                tally(1'b1);
            end else begin
                $display("FAIL phase counters not all valid within two events of start-up");
                tally(1'b0);
            end

            // frames on the lanes show that the transmitters were checked running
            framed = {output_port[7].framed, output_port[6].framed, output_port[5].framed,
                      output_port[4].framed, output_port[3].framed, output_port[2].framed,
                      output_port[1].framed, output_port[0].framed};
            if (framed == 8'hFF) begin
                $display("PASS every output lane sent frames");
                tally(1'b1);
            end else begin
                $display("FAIL output lanes without frames, %b", ~framed);
                tally(1'b0);
            end
        end else begin
            $display("FAIL start-up not done within %0d us", STARTUP_LIMIT_PS / 1000000);
            tally(1'b0);
        end

        // results in a fixed order
        -> report_now;
        #1000;

        $display("tb_fourstate: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "tb_fourstate: failed");
        $finish;
    end

endmodule

// ============================================================================
// Unknown-value watch on one group of signals
// ============================================================================
module x_watch #(
    parameter         GROUP      = "",
    parameter         SIGNALS    = "",
    parameter integer INDEX      = -1,
    parameter integer WIDTH      = 1,
    parameter integer BOTH_EDGES = 0,
    parameter integer ORDER      = 0
) (
    input wire             clk,
    input wire             enable,
    input wire             rst,
    input wire [WIDTH-1:0] value
);

    reg             armed      = 1'b0;
    integer         samples    = 0;
    integer         unknowns   = 0;
    integer         nonzero    = 0;
    time            first_time = 0;
    reg [WIDTH-1:0] first_value;

    // sampled 1 ps after the edge, once its flops have settled
    task sample;
        begin
            if (!armed && enable === 1'b1 && rst === 1'b0)
                armed = 1'b1;

            if (armed && enable === 1'b1) begin
                samples = samples + 1;
                if (|value === 1'b1)
                    nonzero = nonzero + 1;
                if (^value === 1'bx) begin
                    if (unknowns == 0) begin
                        first_time  = $time;
                        first_value = value;
                    end
                    unknowns = unknowns + 1;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        #1;
        sample;
    end

    always @(negedge clk)
        if (BOTH_EDGES) begin
            #1;
            sample;
        end

    // A group whose reset never ended was not checked, which is a failure.
    reg [8*40-1:0] label;

    always @(tb_fourstate.report_now) begin
        #(ORDER);
        if (INDEX < 0)
            label = GROUP;
        else
            $sformat(label, GROUP, INDEX);

        if (!armed)
            $display("FAIL %0s: never checked, reset not released", label);
        else if (unknowns == 0)
            $display("PASS %0s: %0d edges, nonzero at %0d", label, samples, nonzero);
        else
            $display("FAIL %0s: x or z at %0d of %0d edges, first at %0.3f us, value %0d'b%b", label,
                     unknowns, samples, first_time / 1.0e6, WIDTH, first_value);
        if (SIGNALS != "" && (INDEX <= 0 || unknowns != 0 || !armed))
            $display("     %0s", SIGNALS);
        tb_fourstate.tally(armed && samples > 0 && unknowns == 0);
    end

endmodule
