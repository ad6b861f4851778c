// ============================================================================
// pfcorr_top.v : slice correlator image, board level
// ============================================================================

`include "pf_params.vh"
`include "lane_map.vh"

module pfcorr_top #(
    parameter         WEIGHT_FILE      = "tables/weights_default.hex",
    parameter integer PHY_RESET_CYCLES = 1250000
) (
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

    // word domain of each input lane
    function integer rx_domain;
        input integer lane;
        reg [47:0] domains;
        begin
            domains   = `PF_RX_DOMAINS;
            rx_domain = {30'd0, domains[2 * lane +: 2]};
        end
    endfunction

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    wire        control_clk = ref_clk_125;
    wire        control_rst;
    wire        event_clk;
    wire        event_rst;
    wire        algo_clk;
    wire        algo_rst;
    wire        algo_phase_rst;
    wire        algo_bank_rst;
    wire [3:0]  word_bank_rst;
    wire [3:0]  edge_clk;
    wire [3:0]  word_clk;
    wire [3:0]  word_rst;
    wire [3:0]  word_phase_rst;
    wire [23:0] lane_rst;
    wire [3:0]  ddr_rst;
    wire [2:0]  pll_locked;
    wire        machine_clock_ok;
    wire        startup_done;
    wire        clock_loss;
    wire        marker_toggle;
    wire [7:0]  marker_tag;
    wire [5:0]  marker_delay;

    wire [5:0]  sw_reset;
    wire [23:0] sw_lane_reset;
    wire        sw_ctrl_reset;

    clock_reset clocks (
        .machine_clk        (machine_clk),
        .event_marker       (event_marker),
        .control_clk        (control_clk),
        .soft_reset_control (sw_ctrl_reset),
        .soft_reset_event   (sw_reset[0]),
        .soft_reset_algo    (sw_reset[1]),
        .soft_reset_word    (sw_reset[5:2]),
        .soft_reset_lane    (sw_lane_reset),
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
        .algo_bank_rst      (algo_bank_rst),
        .word_bank_rst      (word_bank_rst),
        .word_rst           (word_rst),
        .word_phase_rst     (word_phase_rst),
        .lane_rst           (lane_rst),
        .ddr_rst            (ddr_rst),
        .marker_delay       (marker_delay),
        .marker_toggle      (marker_toggle),
        .marker_tag         (marker_tag)
    );

    // ========================================================================
    // Event phase per domain
    // ========================================================================
    wire [8:0]  algo_phase;
    wire        algo_phase_valid;
    wire [7:0]  algo_tag;
    wire        algo_phase_error;

    event_phase #(.PERIOD(`PF_ALGO_PERIOD)) algo_phase_counter (
        .clk           (algo_clk),
        .rst           (algo_phase_rst),
        .marker_toggle (marker_toggle),
        .marker_tag    (marker_tag),
        .phase         (algo_phase),
        .phase_valid   (algo_phase_valid),
        .valid_next    (),
        .tag           (algo_tag),
        .phase_error   (algo_phase_error)
    );

    wire [4*9-1:0] word_phase;
    wire [3:0]     word_phase_valid;
    wire [3:0]     word_valid_next;
    wire [3:0]     word_valid_status;
    wire [4*8-1:0] word_tag;
    wire [3:0]     word_phase_error;

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : word_domain
            wire [7:0] tag_count;
            reg  [7:0] tag_late;

            event_phase #(.PERIOD(`PF_WORD_PERIOD)) phase_counter (
                .clk           (word_clk[w]),
                .rst           (word_phase_rst[w]),
                .marker_toggle (marker_toggle),
                .marker_tag    (marker_tag),
                .phase         (word_phase[9*w +: 9]),
                .phase_valid   (word_phase_valid[w]),
                .valid_next    (word_valid_next[w]),
                .tag           (tag_count),
                .phase_error   (word_phase_error[w])
            );

            // The lanes take the tag one cycle behind the counter, so its
            // flops stay beside the counter. The tag changes only into phase
            // 0. A transmitter reads it at the last phase and a receiver at a
            // frame start, never at phase 0, which both assert.
            always @(posedge word_clk[w])
                tag_late <= tag_count;

            assign word_tag[8*w +: 8] = tag_late;

            // the register bank's status read has its own flop of the flag
            flag_copy status_valid_copy (.clk(word_clk[w]), .next(word_valid_next[w]),
                                         .flag(word_phase_valid[w]), .copy(word_valid_status[w]));
        end
    endgenerate

    // ========================================================================
    // Input lanes
    // ========================================================================
    wire [23:0]      lf_rd;
    wire [23:0]      lf_avail;
    wire [24*72-1:0] lf_data;

    wire [2*24-1:0]  rx_state;
    wire [7*24-1:0]  rx_tap;
    wire [5*24-1:0]  rx_offset;
    wire [23:0]      rx_crc_error;
    wire [23:0]      rx_bad_frame;
    wire [23:0]      rx_unlock;
    wire [23:0]      rx_lock;
    wire [23:0]      rx_fifo_overflow;
    wire [4*24-1:0]  rx_step;
    wire [8*24-1:0]  rx_last_tag;
    wire [8*24-1:0]  rx_last_status;
    wire [23:0]      rx_play_enable;
    wire [9*24-1:0]  rx_play_last;
    wire [23:0]      rx_play_active;
    wire [23:0]      rx_spy_arm;
    wire [23:0]      rx_spy_busy;
    wire [6*24-1:0]  rx_spy_frames;
    wire [23:0]      rx_mem_req;
    wire [23:0]      rx_mem_we;
    wire [23:0]      rx_mem_spy;
    wire [9*24-1:0]  rx_mem_addr;
    wire [32*24-1:0] rx_mem_wdata;
    wire [23:0]      rx_mem_ack;
    wire [32*24-1:0] rx_mem_rdata;
    wire [23:0]      rx_masked;

    genvar l;
    generate
        for (l = 0; l < 24; l = l + 1) begin : input_lane
            localparam integer D = rx_domain(l);

            wire        delay_move;
            wire        delay_direction;
            wire        delay_loadn;
            wire        delay_cflag;
            wire [3:0]  nibble;
            wire        fifo_wr;
            wire [71:0] fifo_wr_data;
            wire        receiver_reset;
            wire        fifo_write_reset;
            wire        fifo_read_reset;

            // local reset copies, so no reset route crosses the die in one cycle
            reset_pipe receiver_reset_pipe (.clk(word_clk[D]), .rst_in(lane_rst[l]), .rst_out(receiver_reset));
            reset_pipe write_reset_pipe    (.clk(word_clk[D]), .rst_in(word_rst[D]), .rst_out(fifo_write_reset));
            reset_pipe read_reset_pipe     (.clk(algo_clk),    .rst_in(algo_rst),    .rst_out(fifo_read_reset));

            // The phase-valid flag reaches every lane of the domain, so each
            // lane has a flop of its own, and the counter's flop stays with
            // the counter.
            wire lane_phase_valid;

            flag_copy phase_valid_copy (.clk(word_clk[D]), .next(word_valid_next[D]),
                                        .flag(word_phase_valid[D]), .copy(lane_phase_valid));

            lane_in_phy phy (
                .pad             (rx_lane[l]),
                .edge_clk        (edge_clk[D]),
                .word_clk        (word_clk[D]),
                .ddr_rst         (ddr_rst[D]),
                .delay_move      (delay_move),
                .delay_direction (delay_direction),
                .delay_loadn     (delay_loadn),
                .delay_cflag     (delay_cflag),
                .rx_nibble       (nibble)
            );

            lane_rx receiver (
                .clk             (word_clk[D]),
                .rst             (receiver_reset),
                .phase           (word_phase[9*D +: 9]),
                .phase_valid     (lane_phase_valid),
                .tag             (word_tag[8*D +: 8]),
                .rx_nibble       (nibble),
                .delay_move      (delay_move),
                .delay_direction (delay_direction),
                .delay_loadn     (delay_loadn),
                .delay_cflag     (delay_cflag),
                .fifo_wr         (fifo_wr),
                .fifo_wr_data    (fifo_wr_data),
                .lane_state      (rx_state[2*l +: 2]),
                .lane_tap        (rx_tap[7*l +: 7]),
                .lane_offset     (rx_offset[5*l +: 5]),
                .lane_step       (rx_step[4*l +: 4]),
                .last_tag        (rx_last_tag[8*l +: 8]),
                .last_status     (rx_last_status[8*l +: 8]),
                .lane_tap_limit  (),
                .cnt_crc_error   (rx_crc_error[l]),
                .cnt_bad_frame   (rx_bad_frame[l]),
                .cnt_unlock      (rx_unlock[l]),
                .cnt_lock        (rx_lock[l]),
                .cnt_masked      (rx_masked[l]),
                .mem_req         (rx_mem_req[l]),
                .mem_we          (rx_mem_we[l]),
                .mem_spy         (rx_mem_spy[l]),
                .mem_addr        (rx_mem_addr[9*l +: 9]),
                .mem_wdata       (rx_mem_wdata[32*l +: 32]),
                .mem_ack         (rx_mem_ack[l]),
                .mem_rdata       (rx_mem_rdata[32*l +: 32]),
                .play_enable     (rx_play_enable[l]),
                .play_last       (rx_play_last[9*l +: 9]),
                .play_active     (rx_play_active[l]),
                .spy_arm         (rx_spy_arm[l]),
                .spy_busy        (rx_spy_busy[l]),
                .spy_frames      (rx_spy_frames[6*l +: 6])
            );

            // The receiver keeps writing seven entries per event through its
            // own reset, so a lane reset leaves the FIFO and the other lanes alone.
            lane_fifo fifo (
                .wr_clk       (word_clk[D]),
                .wr_rst       (fifo_write_reset),
                .fifo_wr      (fifo_wr),
                .fifo_wr_data (fifo_wr_data),
                .wr_full      (),
                .overflow     (rx_fifo_overflow[l]),
                .rd_clk       (algo_clk),
                .rd_rst       (fifo_read_reset),
                .lf_rd        (lf_rd[l]),
                .lf_avail     (lf_avail[l]),
                .lf_data      (lf_data[72*l +: 72])
            );
        end
    endgenerate

    // ========================================================================
    // Regionizer
    // ========================================================================
    wire             rg_start;
    wire [1:0]       rg_region;
    wire             rg_event_valid;
    wire [7:0]       rg_tag;
    wire [23:0]      rg_lane_mask;
    wire [3:0]       rg_overflow;
    wire [11*64-1:0] rg_em;
    wire [10:0]      rg_em_live;
    wire [11*64-1:0] rg_had;
    wire [10:0]      rg_had_live;
    wire [4*64-1:0]  rg_mu;
    wire [3:0]       rg_mu_live;
    wire             rg_vtx_valid;
    wire [9:0]       rg_vtx_z;
    wire             rg_trk_strobe;
    wire [4:0]       rg_trk_index;
    wire [63:0]      rg_trk;
    wire             rg_trk_live;
    wire             rg_count_strobe;
    wire [1:0]       rg_count_region;
    wire [23:0]      rg_drop_count;
    wire [23:0]      rg_invalid_count;
    wire             rg_schedule_error;

    wire regionizer_reset;

    reset_pipe regionizer_reset_pipe (.clk(algo_clk), .rst_in(algo_rst), .rst_out(regionizer_reset));

    regionizer regions (
        .clk               (algo_clk),
        .rst               (regionizer_reset),
        .phase             (algo_phase),
        .phase_valid       (algo_phase_valid),
        .tag               (algo_tag),
        .lf_rd             (lf_rd),
        .lf_avail          (lf_avail),
        .lf_data           (lf_data),
        .rg_start          (rg_start),
        .rg_region         (rg_region),
        .rg_event_valid    (rg_event_valid),
        .rg_tag            (rg_tag),
        .rg_lane_mask      (rg_lane_mask),
        .rg_overflow       (rg_overflow),
        .rg_em             (rg_em),
        .rg_em_live        (rg_em_live),
        .rg_had            (rg_had),
        .rg_had_live       (rg_had_live),
        .rg_mu             (rg_mu),
        .rg_mu_live        (rg_mu_live),
        .rg_vtx_valid      (rg_vtx_valid),
        .rg_vtx_z          (rg_vtx_z),
        .rg_trk_strobe     (rg_trk_strobe),
        .rg_trk_index      (rg_trk_index),
        .rg_trk            (rg_trk),
        .rg_trk_live       (rg_trk_live),
        .rg_count_strobe   (rg_count_strobe),
        .rg_count_region   (rg_count_region),
        .rg_drop_count     (rg_drop_count),
        .rg_invalid_count  (rg_invalid_count),
        .rg_schedule_error (rg_schedule_error)
    );

    // ========================================================================
    // Particle-flow engine
    // ========================================================================
    wire             wt_active;
    wire             pe_ch_strobe;
    wire [4:0]       pe_ch_index;
    wire [63:0]      pe_ch_word;
    wire             pe_ch_eligible;
    wire             pe_done;
    wire [1:0]       pe_region;
    wire             pe_event_valid;
    wire [7:0]       pe_tag;
    wire [23:0]      pe_lane_mask;
    wire [3:0]       pe_overflow;
    wire             pe_bank;
    wire [22*3-1:0]  pe_trk_type;
    wire [11*64-1:0] pe_em_word;
    wire [11*14-1:0] pe_pho_pt;
    wire [11*27-1:0] pe_pho_sum;
    wire [10:0]      pe_pho_core;
    wire [11*64-1:0] pe_had_word;
    wire [11*14-1:0] pe_nh_pt;
    wire [11*27-1:0] pe_nh_sum;
    wire [10:0]      pe_nh_core;

    wire engine_reset;

    reset_pipe engine_reset_pipe (.clk(algo_clk), .rst_in(algo_rst), .rst_out(engine_reset));

    pf_engine engine (
        .clk            (algo_clk),
        .rst            (engine_reset),
        .rg_start       (rg_start),
        .rg_region      (rg_region),
        .rg_event_valid (rg_event_valid),
        .rg_tag         (rg_tag),
        .rg_lane_mask   (rg_lane_mask),
        .rg_overflow    (rg_overflow),
        .rg_em          (rg_em),
        .rg_em_live     (rg_em_live),
        .rg_had         (rg_had),
        .rg_had_live    (rg_had_live),
        .rg_mu          (rg_mu),
        .rg_mu_live     (rg_mu_live),
        .rg_vtx_valid   (rg_vtx_valid),
        .rg_vtx_z       (rg_vtx_z),
        .rg_trk_strobe  (rg_trk_strobe),
        .rg_trk_index   (rg_trk_index),
        .rg_trk         (rg_trk),
        .rg_trk_live    (rg_trk_live),
        .wt_active_bank (wt_active),
        .pe_ch_strobe   (pe_ch_strobe),
        .pe_ch_index    (pe_ch_index),
        .pe_ch_word     (pe_ch_word),
        .pe_ch_eligible (pe_ch_eligible),
        .pe_done        (pe_done),
        .pe_region      (pe_region),
        .pe_event_valid (pe_event_valid),
        .pe_tag         (pe_tag),
        .pe_lane_mask   (pe_lane_mask),
        .pe_overflow    (pe_overflow),
        .pe_bank        (pe_bank),
        .pe_trk_type    (pe_trk_type),
        .pe_em_word     (pe_em_word),
        .pe_pho_pt      (pe_pho_pt),
        .pe_pho_sum     (pe_pho_sum),
        .pe_pho_core    (pe_pho_core),
        .pe_had_word    (pe_had_word),
        .pe_nh_pt       (pe_nh_pt),
        .pe_nh_sum      (pe_nh_sum),
        .pe_nh_core     (pe_nh_core)
    );

    // ========================================================================
    // Weighting, sort and output buffers
    // ========================================================================
    wire        wt_wr;
    wire [8:0]  wt_addr;
    wire [8:0]  wt_data;
    wire        wt_ready;
    wire        wt_swap;
    wire        wt_busy;
    wire [7:0]  ob_wr;
    wire [7:0]  ob_wr_tag;
    wire [2:0]  ob_wr_slot;
    wire [8*64-1:0] ob_wr_data;
    wire        cand_overflow;

    wire sort_reset;

    reset_pipe sort_reset_pipe (.clk(algo_clk), .rst_in(algo_rst), .rst_out(sort_reset));

    pf_weight_sort #(.WEIGHT_FILE(WEIGHT_FILE)) weight_sort (
        .clk            (algo_clk),
        .rst            (sort_reset),
        .pe_ch_strobe   (pe_ch_strobe),
        .pe_ch_index    (pe_ch_index),
        .pe_ch_word     (pe_ch_word),
        .pe_ch_eligible (pe_ch_eligible),
        .pe_done        (pe_done),
        .pe_region      (pe_region),
        .pe_event_valid (pe_event_valid),
        .pe_tag         (pe_tag),
        .pe_lane_mask   (pe_lane_mask),
        .pe_overflow    (pe_overflow),
        .pe_bank        (pe_bank),
        .pe_trk_type    (pe_trk_type),
        .pe_em_word     (pe_em_word),
        .pe_pho_pt      (pe_pho_pt),
        .pe_pho_sum     (pe_pho_sum),
        .pe_pho_core    (pe_pho_core),
        .pe_had_word    (pe_had_word),
        .pe_nh_pt       (pe_nh_pt),
        .pe_nh_sum      (pe_nh_sum),
        .pe_nh_core     (pe_nh_core),
        .region0_start  (rg_start && rg_region == 2'd0),
        .wt_wr          (wt_wr),
        .wt_addr        (wt_addr),
        .wt_data        (wt_data),
        .wt_ready       (wt_ready),
        .wt_swap        (wt_swap),
        .wt_busy        (wt_busy),
        .wt_active      (wt_active),
        .ob_wr          (ob_wr),
        .ob_wr_tag      (ob_wr_tag),
        .ob_wr_slot     (ob_wr_slot),
        .ob_wr_data     (ob_wr_data),
        .cand_overflow  (cand_overflow)
    );

    // ========================================================================
    // Output lanes
    // ========================================================================
    wire [7:0]     tx_schedule_error;
    wire [8*8-1:0] tx_last_tag;
    wire [8*8-1:0] tx_last_status;
    wire [7:0]     tx_play_enable;
    wire [9*8-1:0] tx_play_last;
    wire [7:0]     tx_play_active;
    wire [7:0]     tx_spy_arm;
    wire [7:0]     tx_spy_busy;
    wire [6*8-1:0] tx_spy_frames;
    wire [7:0]     tx_mem_req;
    wire [7:0]     tx_mem_we;
    wire [7:0]     tx_mem_spy;
    wire [9*8-1:0] tx_mem_addr;
    wire [32*8-1:0] tx_mem_wdata;
    wire [7:0]     tx_mem_ack;
    wire [32*8-1:0] tx_mem_rdata;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : output_lane
            localparam integer D = k / 2;

            wire [7:0]  rd_tag;
            wire [2:0]  rd_slot;
            wire [63:0] rd_data;
            wire        rd_present;
            wire [3:0]  nibble;
            wire        buffer_algo_reset;
            wire        buffer_word_reset;

            reset_pipe buffer_algo_reset_pipe (.clk(algo_clk),    .rst_in(algo_rst),    .rst_out(buffer_algo_reset));
            reset_pipe buffer_word_reset_pipe (.clk(word_clk[D]), .rst_in(word_rst[D]), .rst_out(buffer_word_reset));

            wire lane_phase_valid;

            flag_copy phase_valid_copy (.clk(word_clk[D]), .next(word_valid_next[D]),
                                        .flag(word_phase_valid[D]), .copy(lane_phase_valid));

            out_buffer buffer (
                .algo_clk      (algo_clk),
                .algo_rst      (buffer_algo_reset),
                .ob_wr         (ob_wr[k]),
                .ob_wr_tag     (ob_wr_tag),
                .ob_wr_slot    (ob_wr_slot),
                .ob_wr_data    (ob_wr_data[64*k +: 64]),
                .word_clk      (word_clk[D]),
                .word_rst      (buffer_word_reset),
                .ob_rd_tag     (rd_tag),
                .ob_rd_slot    (rd_slot),
                .ob_rd_data    (rd_data),
                .ob_rd_present (rd_present)
            );

            // lane_tx keeps its own reset pipeline
            lane_tx transmitter (
                .clk                (word_clk[D]),
                .rst                (word_rst[D]),
                .phase              (word_phase[9*D +: 9]),
                .phase_valid        (lane_phase_valid),
                .tag                (word_tag[8*D +: 8]),
                .tx_nibble          (nibble),
                .ob_rd_tag          (rd_tag),
                .ob_rd_slot         (rd_slot),
                .ob_rd_data         (rd_data),
                .ob_rd_present      (rd_present),
                .cnt_schedule_error (tx_schedule_error[k]),
                .last_tag           (tx_last_tag[8*k +: 8]),
                .last_status        (tx_last_status[8*k +: 8]),
                .mem_req            (tx_mem_req[k]),
                .mem_we             (tx_mem_we[k]),
                .mem_spy            (tx_mem_spy[k]),
                .mem_addr           (tx_mem_addr[9*k +: 9]),
                .mem_wdata          (tx_mem_wdata[32*k +: 32]),
                .mem_ack            (tx_mem_ack[k]),
                .mem_rdata          (tx_mem_rdata[32*k +: 32]),
                .play_enable        (tx_play_enable[k]),
                .play_last          (tx_play_last[9*k +: 9]),
                .play_active        (tx_play_active[k]),
                .spy_arm            (tx_spy_arm[k]),
                .spy_busy           (tx_spy_busy[k]),
                .spy_frames         (tx_spy_frames[6*k +: 6])
            );

            lane_out_phy phy (
                .edge_clk  (edge_clk[D]),
                .word_clk  (word_clk[D]),
                .ddr_rst   (ddr_rst[D]),
                .tx_nibble (nibble),
                .pad       (tx_lane[k])
            );
        end
    endgenerate

    // ========================================================================
    // Ethernet and registers
    // ========================================================================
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
        .clk_ctrl            (control_clk),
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
        .clk_ctrl               (control_clk),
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

    // Candidate overflow comes from the sort of the region that pe_region
    // names when the pulse is seen.
    reg [3:0] candidate_overflow;
    reg [1:0] sort_region;

    always @(posedge algo_clk) begin
        if (pe_done)
            sort_region <= pe_region;
        candidate_overflow <= cand_overflow ? (4'd1 << sort_region) : 4'd0;
    end

    ctrl_regs registers (
        .clk_ctrl              (control_clk),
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
        .rst_algo              (algo_bank_rst),
        .algo_phase_valid      (algo_phase_valid),
        .algo_phase_error      (algo_phase_error),
        .region_count_strobe   (rg_count_strobe),
        .region_count_region   (rg_count_region),
        .region_drop_count     (rg_drop_count),
        .region_invalid_count  (rg_invalid_count),
        .region_schedule_error (rg_schedule_error),
        .candidate_overflow    (candidate_overflow),
        .wt_wr                 (wt_wr),
        .wt_addr               (wt_addr),
        .wt_data               (wt_data),
        .wt_ready              (wt_ready),
        .wt_swap               (wt_swap),
        .wt_busy               (wt_busy),
        .wt_active             (wt_active),
        .clk_word              (word_clk),
        .rst_word              (word_bank_rst),
        .word_phase_valid      (word_valid_status),
        .word_phase_error      (word_phase_error),
        .rx_reset              (lane_rst),
        .rx_state              (rx_state),
        .rx_step               (rx_step),
        .rx_tap                (rx_tap),
        .rx_offset             (rx_offset),
        .rx_last_tag           (rx_last_tag),
        .rx_last_status        (rx_last_status),
        .rx_crc_error          (rx_crc_error),
        .rx_bad_frame          (rx_bad_frame),
        .rx_unlock             (rx_unlock),
        .rx_lock               (rx_lock),
        .rx_masked             (rx_masked),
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
        .tx_last_tag           (tx_last_tag),
        .tx_last_status        (tx_last_status),
        .tx_schedule_error     (tx_schedule_error),
        .tx_play_enable        (tx_play_enable),
        .tx_play_last          (tx_play_last),
        .tx_play_active        (tx_play_active),
        .tx_spy_arm            (tx_spy_arm),
        .tx_spy_busy           (tx_spy_busy),
        .tx_spy_frames         (tx_spy_frames),
        .tx_mem_req            (tx_mem_req),
        .tx_mem_we             (tx_mem_we),
        .tx_mem_spy            (tx_mem_spy),
        .tx_mem_addr           (tx_mem_addr),
        .tx_mem_wdata          (tx_mem_wdata),
        .tx_mem_ack            (tx_mem_ack),
        .tx_mem_rdata          (tx_mem_rdata)
    );

endmodule
