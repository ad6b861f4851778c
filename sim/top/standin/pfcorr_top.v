// ============================================================================
// pfcorr_top.v : bench bring-up stand-in for the top level
// ============================================================================

// Not the design. Clocks, resets, receivers and the register bus are the
// project's RTL. The candidate slots and overflow flags of each output frame
// come from the bench through DPI, while the tag, idle flag, lane mask and
// CRC are made here, so a bench fault in driving or reading the pins shows.

`include "pf_params.vh"

module pfcorr_top #(
    parameter integer PHY_RESET_CYCLES = 1250000
) (
    input  wire [23:0] rx_lane,
    output wire [7:0]  tx_lane,
    input  wire        machine_clk,
    input  wire        event_marker,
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

    import "DPI-C" function longint standin_slot(input int lane, input int slot);
    import "DPI-C" function int standin_overflow(input int lane);

    // frame of event n starts in period n + 1
    localparam [8:0] FRAME_PHASE = `PF_OUT_FRAME_START - `PF_WORD_PERIOD;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    wire        control_rst;
    wire [2:0]  pll_locked;
    wire        machine_clock_ok;
    wire        startup_done;
    wire        clock_loss;
    wire        event_clk;
    wire        algo_clk;
    wire [3:0]  edge_clk;
    wire [3:0]  word_clk;
    wire        event_rst;
    wire        algo_rst;
    wire        algo_phase_rst;
    wire [3:0]  word_rst;
    wire [3:0]  word_phase_rst;
    wire [23:0] lane_rst;
    wire [3:0]  ddr_rst;
    wire        marker_toggle;
    wire [7:0]  marker_tag;

    wire [5:0]  sw_reset;
    wire [23:0] sw_lane_reset;
    wire        sw_ctrl_reset;
    wire [5:0]  marker_delay;

    clock_reset clocks (
        .machine_clk        (machine_clk),
        .event_marker       (event_marker),
        .control_clk        (ref_clk_125),
        .soft_reset_control (sw_ctrl_reset),
        .soft_reset_event   (sw_reset[0]),
        .soft_reset_algo    (sw_reset[1]),
        .soft_reset_word    (sw_reset[5:2]),
        .soft_reset_lane    (sw_lane_reset),
        .marker_delay       (marker_delay),
        .control_rst        (control_rst),
        .pll_locked         (pll_locked),
        .machine_clock_ok   (machine_clock_ok),
        .startup_done       (startup_done),
        .clock_loss         (clock_loss),
        .event_clk          (event_clk),
        .algo_clk           (algo_clk),
        .edge_clk           (edge_clk),
        .word_clk           (word_clk),
        .event_rst          (event_rst),
        .algo_rst           (algo_rst),
        .algo_phase_rst     (algo_phase_rst),
        .word_rst           (word_rst),
        .word_phase_rst     (word_phase_rst),
        .lane_rst           (lane_rst),
        .ddr_rst            (ddr_rst),
        .marker_toggle      (marker_toggle),
        .marker_tag         (marker_tag)
    );

    // ---------------------------------------------------------------- phase counters
    wire [8:0] word_phase [0:3];
    wire [3:0] word_valid;
    wire [7:0] word_tag [0:3];
    wire [3:0] word_error;
    wire [8:0] algo_phase;
    wire       algo_valid;
    wire [7:0] algo_tag;
    wire       algo_error;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : word_counter
            event_phase #(
                .PERIOD (`PF_WORD_PERIOD)
            ) counter (
                .clk           (word_clk[bank]),
                .rst           (word_phase_rst[bank]),
                .marker_toggle (marker_toggle),
                .marker_tag    (marker_tag),
                .phase         (word_phase[bank]),
                .phase_valid   (word_valid[bank]),
                .tag           (word_tag[bank]),
                .phase_error   (word_error[bank])
            );
        end
    endgenerate

    event_phase #(
        .PERIOD (`PF_ALGO_PERIOD)
    ) algo_counter (
        .clk           (algo_clk),
        .rst           (algo_phase_rst),
        .marker_toggle (marker_toggle),
        .marker_tag    (marker_tag),
        .phase         (algo_phase),
        .phase_valid   (algo_valid),
        .tag           (algo_tag),
        .phase_error   (algo_error)
    );

    // ========================================================================
    // Input lanes
    // ========================================================================

    function integer lane_bank;
        input integer lane;
        begin
            if (lane < 6)
                lane_bank = 0;
            else if (lane < 12)
                lane_bank = 2;
            else if (lane % 4 < 2)
                lane_bank = 1;
            else
                lane_bank = 3;
        end
    endfunction

    wire [47:0]  rx_state;
    wire [167:0] rx_tap;
    wire [119:0] rx_offset;
    wire [23:0]  rx_mem_req;
    wire [23:0]  rx_mem_we;
    wire [23:0]  rx_mem_spy;
    wire [215:0] rx_mem_addr;
    wire [767:0] rx_mem_wdata;
    wire [23:0]  rx_mem_ack;
    wire [767:0] rx_mem_rdata;
    wire [23:0]  rx_play_enable;
    wire [215:0] rx_play_last;
    wire [23:0]  rx_play_active;
    wire [23:0]  rx_spy_arm;
    wire [23:0]  rx_spy_busy;
    wire [143:0] rx_spy_frames;
    wire [23:0]  rx_crc_error;
    wire [23:0]  rx_bad_frame;
    wire [23:0]  rx_unlock;
    wire [23:0]  rx_lock;
    wire [23:0]  rx_masked;
    wire [23:0]  rx_frame_valid;

    genvar lane;
    generate
        for (lane = 0; lane < 24; lane = lane + 1) begin : rx
            localparam integer B = lane_bank(lane);

            wire        move;
            wire        direction;
            wire        loadn;
            wire        cflag;
            wire [3:0]  nibble;
            wire        fifo_wr;
            wire [71:0] fifo_data;

            lane_in_phy phy (
                .pad             (rx_lane[lane]),
                .edge_clk        (edge_clk[B]),
                .word_clk        (word_clk[B]),
                .ddr_rst         (ddr_rst[B]),
                .delay_move      (move),
                .delay_direction (direction),
                .delay_loadn     (loadn),
                .delay_cflag     (cflag),
                .rx_nibble       (nibble)
            );

            lane_rx receiver (
                .clk             (word_clk[B]),
                .rst             (lane_rst[lane]),
                .phase           (word_phase[B]),
                .phase_valid     (word_valid[B]),
                .tag             (word_tag[B]),
                .rx_nibble       (nibble),
                .delay_move      (move),
                .delay_direction (direction),
                .delay_loadn     (loadn),
                .delay_cflag     (cflag),
                .fifo_wr         (fifo_wr),
                .fifo_wr_data    (fifo_data),
                .lane_state      (rx_state[2*lane +: 2]),
                .lane_tap        (rx_tap[7*lane +: 7]),
                .lane_offset     (rx_offset[5*lane +: 5]),
                .lane_step       (),
                .last_tag        (),
                .last_status     (),
                .lane_tap_limit  (),
                .cnt_crc_error   (rx_crc_error[lane]),
                .cnt_bad_frame   (rx_bad_frame[lane]),
                .cnt_unlock      (rx_unlock[lane]),
                .cnt_lock        (rx_lock[lane]),
                .cnt_masked      (),
                .mem_req         (rx_mem_req[lane]),
                .mem_we          (rx_mem_we[lane]),
                .mem_spy         (rx_mem_spy[lane]),
                .mem_addr        (rx_mem_addr[9*lane +: 9]),
                .mem_wdata       (rx_mem_wdata[32*lane +: 32]),
                .mem_ack         (rx_mem_ack[lane]),
                .mem_rdata       (rx_mem_rdata[32*lane +: 32]),
                .play_enable     (rx_play_enable[lane]),
                .play_last       (rx_play_last[9*lane +: 9]),
                .play_active     (rx_play_active[lane]),
                .spy_arm         (rx_spy_arm[lane]),
                .spy_busy        (rx_spy_busy[lane]),
                .spy_frames      (rx_spy_frames[6*lane +: 6])
            );

            // trailer of the latest frame
            reg masked = 1'b1;
            reg frame_valid = 1'b0;

            // a trailer per event, cleared after the frames have taken it
            always @(posedge word_clk[B])
                if (lane_rst[lane])
                    masked <= 1'b1;
                else if (fifo_wr && fifo_data[70])
                    masked <= !(fifo_data[0] && fifo_data[1]);

            always @(posedge word_clk[B])
                if (word_rst[B] || !word_valid[B] || word_phase[B] == 9'd60)
                    frame_valid <= 1'b0;
                else if (fifo_wr && fifo_data[70])
                    frame_valid <= fifo_data[18];

            assign rx_masked[lane]      = masked;
            assign rx_frame_valid[lane] = frame_valid;
        end
    endgenerate

    // ========================================================================
    // Output lanes
    // ========================================================================

    function [15:0] crc_nibble;
        input [15:0] crc_in;
        input [3:0]  data;
        integer      i;
        begin
            crc_nibble = crc_in;
            for (i = 3; i >= 0; i = i - 1)
                crc_nibble = {crc_nibble[14:0], 1'b0}
                           ^ ((crc_nibble[15] ^ data[i]) ? `PF_CRC_POLY : 16'h0000);
        end
    endfunction

    // A reset of the event or algorithm domain, or of the lane's own word
    // domain, makes the next two frames idle.
    // An event reset only restarts the tag, so it idles no frame.
    wire shared_reset = algo_rst | !algo_valid;

    genvar out;
    generate
        for (out = 0; out < 8; out = out + 1) begin : tx
            localparam integer B = out / 2;

            reg  [9:0]   quiet = 10'd0;
            reg  [2:0]   mask_event = 3'b111;
            reg          valid_event = 1'b0;
            reg  [431:0] frame = 432'd0;
            reg  [6:0]   remaining = 7'd0;
            reg  [3:0]   nibble = 4'd0;

            reg  [415:0] body;
            reg  [15:0]  crc;
            reg  [7:0]   tag_out;
            reg  [7:0]   tag_event = 8'd0;
            reg  [7:0]   status;
            reg          valid;
            integer      s;
            integer      n;

            // The tag of each event is kept from its last phase, because the
            // next event may start again at tag 00.
            always @(posedge word_clk[B])
                if (word_phase[B] == `PF_WORD_PERIOD - 1)
                    tag_event <= word_tag[B];

            // every trailer of the last event is in by phase 40
            always @(posedge word_clk[B])
                if (word_phase[B] == 9'd40) begin
                    mask_event  <= rx_masked[3*out +: 3];
                    valid_event <= &rx_frame_valid;
                end

            always @(posedge word_clk[B]) begin
                if (word_rst[B] || shared_reset || !word_valid[B])
                    quiet <= 10'd0;
                else if (quiet != 10'h3FF)
                    quiet <= quiet + 10'd1;
            end

            always @(posedge word_clk[B]) begin
                if (word_rst[B] || !word_valid[B]) begin
                    remaining <= 7'd0;
                    nibble    <= 4'd0;
                end else if (word_phase[B] == FRAME_PHASE) begin
                    tag_out = tag_event;
                    valid   = quiet > 10'd150 && valid_event;
                    status  = valid ? {1'b0, standin_overflow(out) [3:0],
                                       mask_event}
                                    : 8'h80;
                    body = {`PF_SYNC, tag_out, status, 384'd0};
                    if (valid)
                        for (s = 0; s < 6; s = s + 1)
                            body[383 - 64*s -: 64] = standin_slot(out, s);
                    crc = `PF_CRC_INIT;
                    for (n = 0; n < 104; n = n + 1)
                        crc = crc_nibble(crc, body[415 - 4*n -: 4]);
                    frame     <= {body[411:0], crc, 4'd0};
                    nibble    <= body[415:412];
                    remaining <= 7'd107;
                end else if (remaining != 7'd0) begin
                    nibble    <= frame[431:428];
                    frame     <= {frame[427:0], 4'd0};
                    remaining <= remaining - 7'd1;
                end else begin
                    nibble <= 4'd0;
                end
            end

            lane_out_phy phy (
                .edge_clk  (edge_clk[B]),
                .word_clk  (word_clk[B]),
                .ddr_rst   (ddr_rst[B]),
                .tx_nibble (nibble),
                .pad       (tx_lane[out])
            );
        end
    endgenerate

    // ========================================================================
    // Register bus
    // ========================================================================

    // The bench reaches the registers through the project's MAC and
    // protocol engine, as on the design.
    wire [47:0] mac_address;
    wire [31:0] ip_address;
    wire        eth_rx_reset;
    wire        phy_reset_hold;
    wire        eth_rx_clock_ok;
    wire        eth_rx_in_reset;
    wire        mdio_start;
    wire [31:0] mdio_command;
    wire        mdio_busy;
    wire [15:0] mdio_rdata;
    wire        mdio_rdata_valid;
    wire [6:0]  mac_count;
    wire [11:0] engine_count;

    wire [7:0]  eth_rx_data;
    wire        eth_rx_valid;
    wire        eth_rx_last;
    wire        eth_rx_drop;
    wire        eth_rx_ready;
    wire [7:0]  eth_tx_data;
    wire        eth_tx_valid;
    wire        eth_tx_last;
    wire        eth_tx_ready;

    wire        cb_req;
    wire        cb_we;
    wire [31:0] cb_addr;
    wire [31:0] cb_wdata;
    wire        cb_ack;
    wire        cb_err;
    wire [31:0] cb_rdata;

    eth_mac #(
        .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
    ) ethernet (
        .clk_ctrl            (ref_clk_125),
        .rst_ctrl            (control_rst),
        .eth_rx_reset        (eth_rx_reset),
        .phy_reset_hold      (phy_reset_hold),
        .rgmii_rxc           (rgmii_rxc),
        .rgmii_rx_ctl        (rgmii_rx_ctl),
        .rgmii_rxd           (rgmii_rxd),
        .rgmii_txc           (rgmii_txc),
        .rgmii_tx_ctl        (rgmii_tx_ctl),
        .rgmii_txd           (rgmii_txd),
        .mdc                 (mdc),
        .mdio                (mdio),
        .phy_reset_n         (phy_reset_n),
        .rx_data             (eth_rx_data),
        .rx_valid            (eth_rx_valid),
        .rx_last             (eth_rx_last),
        .rx_drop             (eth_rx_drop),
        .rx_ready            (eth_rx_ready),
        .tx_data             (eth_tx_data),
        .tx_valid            (eth_tx_valid),
        .tx_last             (eth_tx_last),
        .tx_ready            (eth_tx_ready),
        .mdio_start          (mdio_start),
        .mdio_command        (mdio_command),
        .mdio_busy           (mdio_busy),
        .mdio_rdata          (mdio_rdata),
        .mdio_rdata_valid    (mdio_rdata_valid),
        .rx_clock_ok         (eth_rx_clock_ok),
        .rx_in_reset         (eth_rx_in_reset),
        .count_rx_frames     (mac_count[0]),
        .count_rx_fcs_errors (mac_count[1]),
        .count_tx_frames     (mac_count[2]),
        .count_rx_phy_errors (mac_count[3]),
        .count_rx_runts      (mac_count[4]),
        .count_rx_oversize   (mac_count[5]),
        .count_rx_overflows  (mac_count[6])
    );

    eth_engine protocol (
        .clk_ctrl               (ref_clk_125),
        .rst_ctrl               (control_rst),
        .mac_address            (mac_address),
        .ip_address             (ip_address),
        .rx_data                (eth_rx_data),
        .rx_valid               (eth_rx_valid),
        .rx_last                (eth_rx_last),
        .rx_drop                (eth_rx_drop),
        .rx_ready               (eth_rx_ready),
        .tx_data                (eth_tx_data),
        .tx_valid               (eth_tx_valid),
        .tx_last                (eth_tx_last),
        .tx_ready               (eth_tx_ready),
        .cb_req                 (cb_req),
        .cb_we                  (cb_we),
        .cb_addr                (cb_addr),
        .cb_wdata               (cb_wdata),
        .cb_ack                 (cb_ack),
        .cb_err                 (cb_err),
        .cb_rdata               (cb_rdata),
        .count_requests         (engine_count[0]),
        .count_duplicates       (engine_count[1]),
        .count_out_of_sequence  (engine_count[2]),
        .count_malformed        (engine_count[3]),
        .count_status_requests  (engine_count[4]),
        .count_address_drops    (engine_count[5]),
        .count_protocol_drops   (engine_count[6]),
        .count_ip_errors        (engine_count[7]),
        .count_ip_address_drops (engine_count[8]),
        .count_port_drops       (engine_count[9]),
        .count_arp_replies      (engine_count[10]),
        .count_icmp_replies     (engine_count[11])
    );

    // weight port stand-in: always ready, swaps at once
    reg wt_active = 1'b0;
    wire wt_wr, wt_swap;
    wire [8:0] wt_addr, wt_data;

    always @(posedge algo_clk)
        if (wt_swap)
            wt_active <= !wt_active;

    ctrl_regs registers (
        .clk_ctrl              (ref_clk_125),
        .rst_ctrl              (control_rst),
        .cb_req                (cb_req),
        .cb_we                 (cb_we),
        .cb_addr               (cb_addr),
        .cb_wdata              (cb_wdata),
        .cb_ack                (cb_ack),
        .cb_err                (cb_err),
        .cb_rdata              (cb_rdata),
        .sw_reset              (sw_reset),
        .sw_lane_reset         (sw_lane_reset),
        .sw_ctrl_reset         (sw_ctrl_reset),
        .domain_hold           ({6{!startup_done}}),
        .pll_lock              (pll_locked),
        .machine_clock_ok      (machine_clock_ok),
        .machine_hold          (!startup_done),
        .clock_loss            (clock_loss),
        .mac_address           (mac_address),
        .ip_address            (ip_address),
        .eth_rx_reset          (eth_rx_reset),
        .phy_reset_hold        (phy_reset_hold),
        .eth_rx_clock_ok       (eth_rx_clock_ok),
        .eth_rx_in_reset       (eth_rx_in_reset),
        .phy_reset_n           (phy_reset_n),
        .mdio_start            (mdio_start),
        .mdio_command          (mdio_command),
        .mdio_busy             (mdio_busy),
        .mdio_rdata            (mdio_rdata),
        .mdio_rdata_valid      (mdio_rdata_valid),
        .mac_count             (mac_count),
        .engine_count          (engine_count),
        .clk_event             (event_clk),
        .rst_event             (event_rst),
        .marker_delay          (marker_delay),
        .event_tag             (marker_tag),
        .clk_algo              (algo_clk),
        .rst_algo              (algo_rst),
        .algo_phase_valid      (algo_valid),
        .algo_phase_error      (algo_error),
        .region_count_strobe   (1'b0),
        .region_count_region   (2'd0),
        .region_drop_count     (24'd0),
        .region_invalid_count  (24'd0),
        .region_schedule_error (1'b0),
        .candidate_overflow    (4'd0),
        .wt_wr                 (wt_wr),
        .wt_addr               (wt_addr),
        .wt_data               (wt_data),
        .wt_ready              (1'b1),
        .wt_swap               (wt_swap),
        .wt_busy               (1'b0),
        .wt_active             (wt_active),
        .clk_word              (word_clk),
        .rst_word              (word_rst),
        .word_phase_valid      (word_valid),
        .word_phase_error      (word_error),
        .rx_reset              (lane_rst),
        .rx_state              (rx_state),
        .rx_step               (96'd0),
        .rx_tap                (rx_tap),
        .rx_offset             (rx_offset),
        .rx_last_tag           (192'd0),
        .rx_last_status        (192'd0),
        .rx_crc_error          (rx_crc_error),
        .rx_bad_frame          (rx_bad_frame),
        .rx_unlock             (rx_unlock),
        .rx_lock               (rx_lock),
        .rx_play_enable        (rx_play_enable),
        .rx_play_last          (rx_play_last),
        .rx_play_active        (rx_play_active),
        .rx_spy_arm            (rx_spy_arm),
        .rx_spy_busy           (rx_spy_busy),
        .rx_spy_frames         (rx_spy_frames),
        .rx_mem_req            (rx_mem_req),
        .rx_mem_we             (rx_mem_we),
        .rx_mem_spy            (rx_mem_spy),
        .rx_mem_addr           (rx_mem_addr),
        .rx_mem_wdata          (rx_mem_wdata),
        .rx_mem_ack            (rx_mem_ack),
        .rx_mem_rdata          (rx_mem_rdata),
        .tx_last_tag           (64'd0),
        .tx_last_status        (64'd0),
        .tx_schedule_error     (8'd0),
        .tx_play_enable        (),
        .tx_play_last          (),
        .tx_play_active        (8'd0),
        .tx_spy_arm            (),
        .tx_spy_busy           (8'd0),
        .tx_spy_frames         (48'd0),
        .tx_mem_req            (),
        .tx_mem_we             (),
        .tx_mem_spy            (),
        .tx_mem_addr           (),
        .tx_mem_wdata          (),
        .tx_mem_ack            (8'd0),
        .tx_mem_rdata          (256'd0)
    );

endmodule
