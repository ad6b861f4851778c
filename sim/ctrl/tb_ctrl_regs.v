// ============================================================================
// tb_ctrl_regs.v : register bus and domain bridge self-check
// ============================================================================

`timescale 1ns / 1ps
`include "lane_map.vh"

module tb_ctrl_regs;

    // ------------------------------------------------------------------------
    // clocks
    // ------------------------------------------------------------------------

    reg       clk_ctrl  = 1'b0;
    reg       clk_event = 1'b0;
    reg       clk_algo  = 1'b0;
    reg [3:0] clk_word  = 4'd0;
    reg [3:0] word_run  = 4'hF;

    always #4.0    clk_ctrl  = !clk_ctrl;
    always #12.5   clk_event = !clk_event;
    always #4.1667 clk_algo  = !clk_algo;

    // word clocks share the frequency and differ in phase
    initial begin
        #1.3 forever #4.1667 clk_word[0] = !clk_word[0] & word_run[0];
    end
    initial begin
        #2.9 forever #4.1667 clk_word[1] = !clk_word[1] & word_run[1];
    end
    initial begin
        #0.4 forever #4.1667 clk_word[2] = !clk_word[2] & word_run[2];
    end
    initial begin
        #3.7 forever #4.1667 clk_word[3] = !clk_word[3] & word_run[3];
    end

    // ------------------------------------------------------------------------
    // resets, standing in for clock_reset
    // ------------------------------------------------------------------------

    reg         rst_ctrl = 1'b1;
    reg  [5:0]  hardware_reset = 6'h3F;
    reg  [5:0]  domain_hold    = 6'h3F;
    wire [5:0]  sw_reset;
    wire [23:0] sw_lane_reset;
    wire        sw_ctrl_reset;
    wire [5:0]  request = sw_reset | hardware_reset | domain_hold;
    wire [5:0]  clk_domain = {clk_word, clk_algo, clk_event};
    reg  [5:0]  reset_meta = 6'h3F;
    reg  [5:0]  rst_domain = 6'h3F;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : reset_sync
            always @(posedge clk_domain[g]) begin
                reset_meta[g] <= request[g];
                rst_domain[g] <= reset_meta[g];
            end
        end
    endgenerate

    wire       rst_event = rst_domain[0];
    wire       rst_algo  = rst_domain[1];
    wire [3:0] rst_word  = rst_domain[5:2];

    // placement of input lanes in the word domains
    function integer domain_of;
        input integer lane;
        reg [47:0] domains;
        begin
            domains   = `PF_RX_DOMAINS;
            domain_of = domains[2 * lane +: 2];
        end
    endfunction

    reg  [23:0] lane_meta = 24'hFF_FFFF;
    reg  [23:0] lane_sync = 24'hFF_FFFF;
    wire [23:0] rx_reset;

    generate
        for (g = 0; g < 24; g = g + 1) begin : lane_resets
            always @(posedge clk_word[domain_of(g)]) begin
                lane_meta[g] <= sw_lane_reset[g];
                lane_sync[g] <= lane_meta[g];
            end
            assign rx_reset[g] = lane_sync[g] || rst_word[domain_of(g)];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // unit stand-ins
    // ------------------------------------------------------------------------

    reg  [7:0]   event_tag = 8'hFF;
    wire [5:0]   marker_delay;

    always @(posedge clk_event)
        event_tag <= rst_event ? 8'hFF : event_tag + 8'd1;

    // weight table port
    reg          weight_busy = 1'b0;
    wire         wt_wr, wt_swap;
    wire [8:0]   wt_addr, wt_data;
    integer      weight_writes = 0;
    integer      weight_swaps = 0;
    integer      weight_writes_busy = 0;
    reg  [8:0]   weight_last_addr;
    reg  [8:0]   weight_last_data;

    always @(posedge clk_algo) begin
        if (wt_wr) begin
            weight_writes    = weight_writes + 1;
            weight_last_addr <= wt_addr;
            weight_last_data <= wt_data;
            if (weight_busy)
                weight_writes_busy = weight_writes_busy + 1;
        end
        if (wt_swap)
            weight_swaps = weight_swaps + 1;
    end

    // status and counter pulses
    reg  [47:0]  rx_state;
    reg  [95:0]  rx_step;
    reg  [167:0] rx_tap;
    reg  [119:0] rx_offset;
    reg  [191:0] rx_last_tag;
    reg  [191:0] rx_last_status;
    reg  [63:0]  tx_last_tag;
    reg  [63:0]  tx_last_status;
    reg  [23:0]  rx_crc_error = 24'd0;
    reg  [23:0]  rx_bad_frame = 24'd0;
    reg  [23:0]  rx_unlock = 24'd0;
    reg  [23:0]  rx_lock = 24'd0;
    reg  [23:0]  rx_masked = 24'd0;
    reg  [7:0]   tx_schedule_error = 8'd0;
    reg  [3:0]   word_phase_error = 4'd0;
    reg          region_count_strobe = 1'b0;
    reg  [1:0]   region_count_region = 2'd0;
    reg  [23:0]  region_drop_count = 24'd0;
    reg  [23:0]  region_invalid_count = 24'd0;
    reg  [3:0]   candidate_overflow = 4'd0;
    reg          region_schedule_error = 1'b0;
    reg          algo_phase_error = 1'b0;
    reg          clock_loss = 1'b0;
    integer      n;

    initial begin
        for (n = 0; n < 24; n = n + 1) begin
            rx_state[2*n +: 2]       = n % 3;
            rx_step[4*n +: 4]        = n % 16;
            rx_tap[7*n +: 7]         = (n * 5) % 128;
            rx_offset[5*n +: 5]      = (n % 20) - 8;
            rx_last_tag[8*n +: 8]    = n;
            rx_last_status[8*n +: 8] = 8'h80 | n;
        end
        for (n = 0; n < 8; n = n + 1) begin
            tx_last_tag[8*n +: 8]    = 8'h40 + n;
            tx_last_status[8*n +: 8] = 8'h20 + n;
        end
    end

    // Ethernet side
    reg          eth_rx_clock_ok = 1'b1;
    reg  [6:0]   mac_count = 7'd0;
    reg  [11:0]  engine_count = 12'd0;
    wire         eth_rx_reset;
    wire         phy_reset_hold;
    wire         phy_reset_n = !phy_reset_hold;
    reg          eth_rx_in_reset = 1'b0;

    // receive domain seen in reset two cycles after the request
    reg          rx_reset_seen = 1'b0;

    always @(posedge clk_ctrl) begin
        rx_reset_seen   <= eth_rx_reset || rst_ctrl;
        eth_rx_in_reset <= rx_reset_seen;
    end

    // MDIO master, a transaction of 300 cycles
    wire         mdio_start;
    wire [31:0]  mdio_command;
    reg          mdio_busy = 1'b0;
    reg  [15:0]  mdio_rdata = 16'd0;
    reg          mdio_rdata_valid = 1'b0;
    reg  [31:0]  mdio_last_command = 32'd0;
    integer      mdio_starts = 0;
    integer      mdio_timer = 0;

    always @(posedge clk_ctrl) begin
        if (rst_ctrl) begin
            mdio_busy        <= 1'b0;
            mdio_rdata       <= 16'd0;
            mdio_rdata_valid <= 1'b0;
        end else if (mdio_start) begin
            mdio_starts       = mdio_starts + 1;
            mdio_last_command <= mdio_command;
            mdio_busy         <= 1'b1;
            mdio_timer        = 0;
        end else if (mdio_busy) begin
            mdio_timer = mdio_timer + 1;
            if (mdio_timer == 300) begin
                mdio_busy <= 1'b0;
                if (mdio_last_command[31:30] == 2'b10) begin
                    mdio_rdata       <= {mdio_last_command[25:16], 6'h2A};
                    mdio_rdata_valid <= 1'b1;
                end
            end
        end
    end

    // lanes
    wire [23:0]  rx_play_enable, rx_play_active, rx_spy_arm, rx_spy_busy;
    wire [215:0] rx_play_last, rx_mem_addr;
    wire [143:0] rx_spy_frames;
    wire [23:0]  rx_mem_req, rx_mem_we, rx_mem_spy, rx_mem_ack;
    wire [767:0] rx_mem_wdata, rx_mem_rdata;
    wire [7:0]   tx_play_enable, tx_play_active, tx_spy_arm, tx_spy_busy;
    wire [71:0]  tx_play_last, tx_mem_addr;
    wire [47:0]  tx_spy_frames;
    wire [7:0]   tx_mem_req, tx_mem_we, tx_mem_spy, tx_mem_ack;
    wire [255:0] tx_mem_wdata, tx_mem_rdata;

    generate
        for (g = 0; g < 24; g = g + 1) begin : rx_lanes
            lane_model #(.NUMBER(g)) lane (
                .clk         (clk_word[domain_of(g)]),
                .mem_req     (rx_mem_req[g]),
                .mem_we      (rx_mem_we[g]),
                .mem_spy     (rx_mem_spy[g]),
                .mem_addr    (rx_mem_addr[9*g +: 9]),
                .mem_wdata   (rx_mem_wdata[32*g +: 32]),
                .mem_ack     (rx_mem_ack[g]),
                .mem_rdata   (rx_mem_rdata[32*g +: 32]),
                .spy_arm     (rx_spy_arm[g]),
                .spy_busy    (rx_spy_busy[g]),
                .spy_frames  (rx_spy_frames[6*g +: 6]),
                .play_enable (rx_play_enable[g]),
                .play_active (rx_play_active[g])
            );
        end
        for (g = 0; g < 8; g = g + 1) begin : tx_lanes
            lane_model #(.NUMBER(100 + g)) lane (
                .clk         (clk_word[g / 2]),
                .mem_req     (tx_mem_req[g]),
                .mem_we      (tx_mem_we[g]),
                .mem_spy     (tx_mem_spy[g]),
                .mem_addr    (tx_mem_addr[9*g +: 9]),
                .mem_wdata   (tx_mem_wdata[32*g +: 32]),
                .mem_ack     (tx_mem_ack[g]),
                .mem_rdata   (tx_mem_rdata[32*g +: 32]),
                .spy_arm     (tx_spy_arm[g]),
                .spy_busy    (tx_spy_busy[g]),
                .spy_frames  (tx_spy_frames[6*g +: 6]),
                .play_enable (tx_play_enable[g]),
                .play_active (tx_play_active[g])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // device under test
    // ------------------------------------------------------------------------

    reg          cb_req = 1'b0;
    reg          cb_we = 1'b0;
    reg  [31:0]  cb_addr = 32'd0;
    reg  [31:0]  cb_wdata = 32'd0;
    wire         cb_ack, cb_err;
    wire [31:0]  cb_rdata;
    wire [47:0]  mac_address;
    wire [31:0]  ip_address;

    ctrl_regs #(
        .BUILD_ID (32'h1234_5678)
    ) dut (
        .clk_ctrl              (clk_ctrl),
        .rst_ctrl              (rst_ctrl),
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
        .domain_hold           (domain_hold),
        .pll_lock              (3'b111),
        .machine_clock_ok      (1'b1),
        .machine_hold          (1'b0),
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
        .clk_event             (clk_event),
        .rst_event             (rst_event),
        .marker_delay          (marker_delay),
        .event_tag             (event_tag),
        .clk_algo              (clk_algo),
        .rst_algo              (rst_algo),
        .algo_phase_valid      (1'b1),
        .algo_phase_error      (algo_phase_error),
        .region_count_strobe   (region_count_strobe),
        .region_count_region   (region_count_region),
        .region_drop_count     (region_drop_count),
        .region_invalid_count  (region_invalid_count),
        .region_schedule_error (region_schedule_error),
        .candidate_overflow    (candidate_overflow),
        .wt_wr                 (wt_wr),
        .wt_addr               (wt_addr),
        .wt_data               (wt_data),
        .wt_ready              (!weight_busy),
        .wt_swap               (wt_swap),
        .wt_busy               (weight_busy),
        .wt_active             (1'b0),
        .clk_word              (clk_word),
        .rst_word              (rst_word),
        .word_phase_valid      (4'b1010),
        .word_phase_error      (word_phase_error),
        .rx_reset              (rx_reset),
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

    // ------------------------------------------------------------------------
    // checking
    // ------------------------------------------------------------------------

    localparam [31:0] OK = 32'd0, RESET = 32'd1, TIMEOUT = 32'd2,
                      ADDRESS = 32'd3, ACCESS = 32'd4, BUSY = 32'd5;

    integer passed = 0;
    integer failed = 0;
    reg     wrong_expectation;

    reg        got_err;
    reg [31:0] got_data;
    integer    got_cycles;

    task check;
        input [8*64-1:0] name;
        input            condition;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t ns: err %b data %h after %0d cycles",
                         name, $time, got_err, got_data, got_cycles);
            end
        end
    endtask

    // The caller stands just after a control clock edge, so a request set
    // here is taken on the next edge, the first cycle after the caller's.
    task access;
        input        we;
        input [31:0] addr;
        input [31:0] wdata;
        begin
            cb_req   = 1'b1;
            cb_we    = we;
            cb_addr  = addr;
            cb_wdata = wdata;
            got_cycles = 0;
            @(posedge clk_ctrl); #1;
            cb_req = 1'b0;
            got_cycles = 1;
            while (!cb_ack) begin
                @(posedge clk_ctrl); #1;
                got_cycles = got_cycles + 1;
            end
            got_err  = cb_err;
            got_data = cb_rdata;
        end
    endtask

    task expect_read;
        input [8*64-1:0] name;
        input [31:0]     addr;
        input [31:0]     value;
        begin
            access(1'b0, addr, 32'd0);
            check(name, !got_err && got_data == value);
        end
    endtask

    task expect_write;
        input [8*64-1:0] name;
        input [31:0]     addr;
        input [31:0]     value;
        begin
            access(1'b1, addr, value);
            check(name, !got_err);
        end
    endtask

    task expect_error;
        input [8*64-1:0] name;
        input            we;
        input [31:0]     addr;
        input [31:0]     code;
        begin
            access(we, addr, 32'd0);
            check(name, got_err && got_data == code);
        end
    endtask

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk_ctrl);
            #1;
        end
    endtask

    function [31:0] rx_base;
        input integer lane;
        rx_base = 32'h0010_0000 + lane * 32'h1000;
    endfunction

    function [31:0] tx_base;
        input integer lane;
        tx_base = 32'h0020_0000 + lane * 32'h1000;
    endfunction

    // one register of each domain, with its expected value
    function [31:0] domain_addr;
        input integer domain;
        case (domain)
        0:       domain_addr = 32'h0000_0040;
        1:       domain_addr = 32'h0000_1001;
        2:       domain_addr = rx_base(3);
        3:       domain_addr = rx_base(13);
        4:       domain_addr = rx_base(9);
        default: domain_addr = rx_base(22);
        endcase
    endfunction

    function [31:0] domain_value;
        input integer domain;
        case (domain)
        0:       domain_value = {26'd0, marker_delay};
        1:       domain_value = 32'd0;
        2:       domain_value = {24'd0, 4'd3, 2'd0, 2'd0};
        3:       domain_value = {24'd0, 4'd13, 2'd0, 2'd1};
        4:       domain_value = {24'd0, 4'd9, 2'd0, 2'd0};
        default: domain_value = {24'd0, 4'd6, 2'd0, 2'd1};
        endcase
    endfunction

    task pulse_word;
        input integer domain;
        begin
            case (domain)
            0: @(posedge clk_word[0]);
            1: @(posedge clk_word[1]);
            2: @(posedge clk_word[2]);
            default: @(posedge clk_word[3]);
            endcase
            #0.5;
        end
    endtask

    // ------------------------------------------------------------------------
    // sequence
    // ------------------------------------------------------------------------

    integer d, k, lane, expected, cycles_known, cycles_served;
    integer drops_expected [0:15];
    integer invalid_expected [0:15];

    // control cycles, and the edges of the receive reset
    integer ctrl_cycle = 0;
    integer write_cycle = 0;
    integer rx_reset_rises = 0;
    integer rx_reset_rise = 0;
    integer rx_reset_fall = 0;

    always @(posedge clk_ctrl)
        ctrl_cycle = ctrl_cycle + 1;

    always @(posedge eth_rx_reset) begin
        rx_reset_rises = rx_reset_rises + 1;
        rx_reset_rise  = ctrl_cycle;
    end

    always @(negedge eth_rx_reset)
        rx_reset_fall = ctrl_cycle;

    // Ethernet counters in address order from 32'h088, and their pulse counts
    function [31:0] eth_counter_value;
        input integer index;
        if (index < 3)
            eth_counter_value = index + 1;
        else if (index < 8)
            eth_counter_value = index - 2;
        else if (index < 12)
            eth_counter_value = index - 4;
        else if (index < 19)
            eth_counter_value = index - 6;
        else
            eth_counter_value = 2;
    endfunction
    reg [8*64-1:0] label;

    initial begin
        wrong_expectation = $test$plusargs("wrong_expectation");
        $dumpfile("tb_ctrl_regs.vcd");
        if ($test$plusargs("dump"))
            $dumpvars(0, tb_ctrl_regs);

        // ---------------------------------------------------------------- start-up
        repeat (4) @(posedge clk_ctrl);
        #1;
        access(1'b0, 32'h0000_0000, 32'd0);
        check("request during control reset is refused", got_err && got_data == RESET && got_cycles == 1);

        rst_ctrl = 1'b0;
        access(1'b0, 32'h0000_0000, 32'd0);
        check("first cycle after control reset is served", !got_err && got_data == 32'h5046_4352);

        expect_error("domain held at start-up", 1'b0, domain_addr(1), RESET);
        hardware_reset = 6'd0;
        domain_hold    = 6'd0;
        idle(40);

        // ---------------------------------------------------------------- global
        expect_read ("version", 32'h0000_0001, 32'h0001_0000);
        check("control register in 3 cycles", got_cycles == 3);
        expect_read ("grade", 32'h0000_0002, {8'd0, 8'd108, 8'd120, 8'd8});
        expect_read ("build", 32'h0000_0003, 32'h1234_5678);
        expect_write("scratch write", 32'h0000_0007, 32'hCAFE_F00D);
        expect_read ("scratch read", 32'h0000_0007, 32'hCAFE_F00D);
        expect_error("ID is read-only", 1'b1, 32'h0000_0000, ACCESS);
        expect_error("unmapped global", 1'b0, 32'h0000_0009, ADDRESS);
        expect_error("unmapped page", 1'b0, 32'h0040_0000, ADDRESS);
        expect_error("input lane 24", 1'b0, rx_base(24), ADDRESS);
        expect_read ("UDP port", 32'h0000_0083, 32'd50001);
        expect_write("IP address", 32'h0000_0082, 32'h0A00_0002);
        check("IP address output", ip_address == 32'h0A00_0002);
        access(1'b0, 32'h0000_0006, 32'd0);
        check("status shows every domain ready", !got_err && got_data[10:5] == 6'h3F && got_data[2:0] == 3'b111);

        // ---------------------------------------------------------------- event
        expect_write("marker delay write", 32'h0000_0040, 32'd17);
        expect_read ("marker delay read", 32'h0000_0040, 32'd17);
        check("marker delay output", marker_delay == 6'd17);
        access(1'b1, 32'h0000_0040, 32'd36);
        check("marker delay 36 refused", got_err && got_data == ACCESS && marker_delay == 6'd17);
        access(1'b0, 32'h0000_0041, 32'd0);
        check("event tag readable", !got_err && got_data[31:8] == 24'd0);

        // ---------------------------------------------------------------- lane placement
        for (lane = 0; lane < 24; lane = lane + 1) begin
            expected = lane % 3;
            expect_read("input lane state", rx_base(lane) + 0,
                        {24'd0, lane[3:0], 2'd0, expected[1:0]});
            expect_read("input lane tap", rx_base(lane) + 1, (lane * 5) % 128);
            expect_read("input lane offset", rx_base(lane) + 2, (lane % 20) - 8);
            expect_read("input lane last", rx_base(lane) + 3, {16'd0, 8'h80 | lane[7:0], lane[7:0]});
        end
        for (lane = 0; lane < 8; lane = lane + 1)
            expect_read("output lane status", tx_base(lane), {16'd0, 8'h20 + lane[7:0], 8'h40 + lane[7:0]});
        expect_read("word domain phase valid", 32'h0000_3100, 32'd1);
        expect_read("word domain phase invalid", 32'h0000_3200, 32'd0);

        // ---------------------------------------------------------------- memories
        for (lane = 0; lane < 24; lane = lane + 5) begin
            expect_write("playback write", rx_base(lane) + 32'h400 + lane, 32'hA000_0000 + lane);
            expect_read ("playback read", rx_base(lane) + 32'h400 + lane, 32'hA000_0000 + lane);
            check("memory word within the stated latency", got_cycles >= 18 && got_cycles <= 24);
            $display("lane %0d memory read in %0d cycles", lane, got_cycles);
            expect_read ("spy read", rx_base(lane) + 32'h800 + 7, {lane[7:0], 8'h5A, 16'd7});
        end
        expect_write("output playback write", tx_base(5) + 32'h5FF, 32'h0B0B_0B0B);
        expect_read ("output playback read", tx_base(5) + 32'h5FF, 32'h0B0B_0B0B);
        expect_error("spy is read-only", 1'b1, rx_base(2) + 32'h800, ACCESS);
        expect_error("hole in lane window", 1'b0, rx_base(2) + 32'h600, ADDRESS);

        expect_write("playback write before replay", rx_base(7) + 32'h407, 32'hA000_0007);
        expect_write("playback enable", rx_base(7) + 8, 32'h0100_0001);
        idle(10);
        expect_read ("playback control", rx_base(7) + 8, 32'h0100_0003);
        check("playback enable output", rx_play_enable[7] && rx_play_last[9*7 +: 9] == 9'd256);
        expect_error("playback write against replay", 1'b1, rx_base(7) + 32'h400, BUSY);
        expect_read ("playback read during replay", rx_base(7) + 32'h400 + 7, 32'hA000_0007);
        expect_write("playback disable", rx_base(7) + 8, 32'h0000_0000);
        idle(10);
        expect_write("playback write after replay", rx_base(7) + 32'h400, 32'h1);

        expect_write("spy arm", rx_base(20) + 9, 32'h1);
        access(1'b0, rx_base(20) + 9, 32'd0);
        check("spy busy after arm", !got_err && got_data[0]);
        expect_error("spy read against capture", 1'b0, rx_base(20) + 32'h800, BUSY);
        access(1'b1, rx_base(20) + 9, 32'h1);
        check("spy arm against capture", got_err && got_data == BUSY);
        idle(600);
        expect_read ("spy done", rx_base(20) + 9, {18'd0, 6'd63, 8'd0});
        expect_read ("spy read after capture", rx_base(20) + 32'h800 + 3, {8'd20, 8'h5A, 16'd3});

        // ---------------------------------------------------------------- counters
        for (k = 0; k < 5; k = k + 1) begin
            pulse_word(1);
            rx_crc_error[16] = 1'b1;
            rx_lock[17] = 1'b1;
            pulse_word(1);
            rx_crc_error[16] = 1'b0;
            rx_lock[17] = 1'b0;
            repeat (30) pulse_word(1);
        end
        // six lanes of one domain at once
        pulse_word(2);
        rx_bad_frame[11:6] = 6'h3F;
        rx_masked[11:6] = 6'h3F;
        pulse_word(2);
        rx_bad_frame[11:6] = 6'h00;
        rx_masked[11:6] = 6'h00;
        for (k = 0; k < 3; k = k + 1) begin
            pulse_word(3);
            rx_masked[23] = 1'b1;
            pulse_word(3);
            rx_masked[23] = 1'b0;
            repeat (40) pulse_word(3);
        end
        // phase errors, the last entry of the bank
        for (k = 0; k < 3; k = k + 1) begin
            pulse_word(2);
            word_phase_error[2] = 1'b1;
            pulse_word(2);
            word_phase_error[2] = 1'b0;
            repeat (40) pulse_word(2);
        end
        // an output lane every 16 cycles
        for (k = 0; k < 6; k = k + 1) begin
            pulse_word(3);
            tx_schedule_error[7] = 1'b1;
            pulse_word(3);
            tx_schedule_error[7] = 1'b0;
            repeat (14) pulse_word(3);
        end
        // region counts at the grade 7 region slot of 22 cycles, one event
        // with every drop count at its largest
        for (n = 0; n < 16; n = n + 1) begin
            drops_expected[n]   = 0;
            invalid_expected[n] = 0;
        end
        for (k = 0; k < 20; k = k + 1) begin
            @(posedge clk_algo); #0.5;
            region_count_strobe = 1'b1;
            region_count_region = k % 4;
            for (n = 0; n < 4; n = n + 1) begin
                expected = (k >= 12 && k < 16) ? 63 : (7 * k + 13 * n) % 64;
                region_drop_count[6*n +: 6] = expected;
                drops_expected[4 * (k % 4) + n] = drops_expected[4 * (k % 4) + n] + expected;
                expected = (5 * k + 3 * n + 1) % 64;
                region_invalid_count[6*n +: 6] = expected;
                invalid_expected[4 * (k % 4) + n] = invalid_expected[4 * (k % 4) + n] + expected;
            end
            @(posedge clk_algo); #0.5;
            region_count_strobe = 1'b0;
            region_drop_count    = 24'hFFFFFF;
            region_invalid_count = 24'hFFFFFF;
            repeat (20) @(posedge clk_algo);
        end
        idle(80);
        expect_read("CRC errors", rx_base(16) + 4, 5);
        expect_read("locks", rx_base(17) + 7, 5);
        expect_read("quiet counter", rx_base(16) + 7, 0);
        for (lane = 6; lane < 12; lane = lane + 1)
            expect_read("bad frames at once", rx_base(lane) + 5, 1);
        expect_read("schedule errors", tx_base(7) + 4, 6);
        expect_read("phase errors", 32'h0000_3201, 3);
        expect_read("phase errors of another domain", 32'h0000_3101, 0);
        expect_error("phase errors is read-only", 1'b1, 32'h0000_3201, ACCESS);
        for (lane = 6; lane < 12; lane = lane + 1)
            expect_read("masked events at once", rx_base(lane) + 32'hA, 1);
        expect_read("masked events", rx_base(23) + 32'hA, 3);
        expect_read("masked events of a quiet lane", rx_base(22) + 32'hA, 0);
        expect_read("bad frames beside masked events", rx_base(23) + 5, 0);
        expect_error("masked events is read-only", 1'b1, rx_base(23) + 32'hA, ACCESS);
        expect_error("no masked events on an output lane", 1'b0, tx_base(1) + 32'hA, ADDRESS);
        expect_error("hole after masked events", 1'b0, rx_base(23) + 32'hB, ADDRESS);
        for (n = 0; n < 16; n = n + 1) begin
            expect_read("region drops", 32'h0000_1010 + n, drops_expected[n]);
            expect_read("region invalidations", 32'h0000_1020 + n, invalid_expected[n]);
        end
        expect_error("counter is read-only", 1'b1, rx_base(16) + 4, ACCESS);

        expect_write("counter clear", 32'h0000_0004, 32'h0000_0100);
        expect_read ("CRC errors cleared", rx_base(16) + 4, 0);
        expect_read ("masked events cleared", rx_base(23) + 32'hA, 0);
        expect_read ("phase errors cleared", 32'h0000_3201, 0);
        expect_read ("region drops cleared", 32'h0000_1015, 0);

        // ---------------------------------------------------------------- weight port
        expect_write("weight write", 32'h0000_1200 + 9'h1A5, 32'h100);
        idle(10);
        check("weight write reached the port", weight_writes == 1 && weight_last_addr == 9'h1A5 && weight_last_data == 9'h100);
        expect_error("weight table is write-only", 1'b0, 32'h0000_1200, ACCESS);
        expect_write("swap request", 32'h0000_1001, 32'h1);
        idle(10);
        check("swap reached the port", weight_swaps == 1);

        weight_busy = 1'b1;
        fork
            begin
                access(1'b1, 32'h0000_1200 + 9'h033, 32'h0AB);
            end
            begin
                idle(300);
                check("write held while busy", weight_writes == 1);
                @(posedge clk_algo); #0.5;
                weight_busy = 1'b0;
            end
        join
        idle(10);
        check("held write served after busy", !got_err && weight_writes == 2 &&
              weight_last_addr == 9'h033 && weight_last_data == 9'h0AB && weight_writes_busy == 0);
        check("held write answered late", got_cycles > 300);

        weight_busy = 1'b1;
        access(1'b1, 32'h0000_1001, 32'h1);
        check("swap held past the limit is refused", got_err && got_data == BUSY && weight_swaps == 1);
        weight_busy = 1'b0;

        // ---------------------------------------------------------------- software resets
        for (d = 0; d < 6; d = d + 1) begin
            expect_write("software reset set", 32'h0000_0004, 32'd1 << d);
            access(1'b0, domain_addr(d), 32'd0);
            cycles_known = got_cycles;
            check("access to a domain in software reset", got_err && got_data == RESET);
            check("refused at once", got_cycles <= 5);
            idle(20);
            expect_error("access later in the reset", 1'b0, domain_addr(d), RESET);

            expect_write("software reset clear", 32'h0000_0004, 32'd0);
            access(1'b0, domain_addr(d), 32'd0);
            cycles_served = got_cycles;
            if (wrong_expectation && d == 1)
                check("deliberately wrong: first access expected refused", got_err);
            else
                check("first cycle after software reset is served",
                      !got_err && got_data == domain_value(d));
            check("served access was held", cycles_served > cycles_known);
            check("served within the stated latency", d == 0 ? (cycles_served >= 24 && cycles_served <= 31)
                                                              : (cycles_served >= 12 && cycles_served <= 18));
            $display("domain %0d: refused in %0d cycles, first access served in %0d cycles",
                     d, cycles_known, cycles_served);
        end
        expect_read("marker delay reset by its domain", 32'h0000_0040, 32'd0);

        // ---------------------------------------------------------------- hardware holds
        for (d = 0; d < 6; d = d + 1) begin
            domain_hold[d] = 1'b1;
            idle(1);
            expect_error("access to a domain held by hardware", 1'b0, domain_addr(d), RESET);
            domain_hold[d] = 1'b0;
            idle(1);
            access(1'b0, domain_addr(d), 32'd0);
            check("first cycle after a hardware hold is served",
                  !got_err && got_data == domain_value(d));
        end

        // ---------------------------------------------------------------- resets not known to the bus
        for (d = 0; d < 6; d = d + 1) begin
            hardware_reset[d] = 1'b1;
            idle(10);
            fork
                access(1'b0, domain_addr(d), 32'd0);
                begin
                    idle(200);
                    hardware_reset[d] = 1'b0;
                end
            join
            check("access during an unannounced reset is held and served",
                  !got_err && got_data == domain_value(d) && got_cycles > 200);
        end

        // release seen in the domain, access in the same control cycle
        for (d = 2; d < 6; d = d + 1) begin
            hardware_reset[d] = 1'b1;
            idle(20);
            hardware_reset[d] = 1'b0;
            wait (!rst_domain[d]);
            @(posedge clk_ctrl); #1;
            access(1'b0, domain_addr(d), 32'd0);
            check("access in the cycle the domain leaves reset",
                  !got_err && got_data == domain_value(d));
        end

        // ---------------------------------------------------------------- reset in mid-access
        weight_busy = 1'b1;
        fork
            access(1'b1, 32'h0000_1200, 32'h055);
            begin
                idle(100);
                domain_hold[1]    = 1'b1;
                hardware_reset[1] = 1'b1;
            end
        join
        check("held access ended by a hold is refused", got_err && got_data == RESET && got_cycles < 110);
        weight_busy = 1'b0;
        domain_hold[1]    = 1'b0;
        hardware_reset[1] = 1'b0;
        idle(20);
        check("refused write never reached the port", weight_writes == 2);
        expect_write("algorithm domain usable again", 32'h0000_1200, 32'h055);

        weight_busy = 1'b1;
        fork
            access(1'b1, 32'h0000_1200, 32'h066);
            begin
                idle(100);
                hardware_reset[1] = 1'b1;
            end
        join
        check("held access ended by an unannounced reset is refused", got_err && got_data == RESET);
        weight_busy = 1'b0;
        hardware_reset[1] = 1'b0;
        idle(20);

        // ---------------------------------------------------------------- lane resets
        expect_write("lane reset set", 32'h0000_0005, 32'h0000_2000);
        expect_error("access to a lane in reset", 1'b0, rx_base(13), RESET);
        expect_error("lane memory in reset", 1'b0, rx_base(13) + 32'h400, RESET);
        expect_read ("counters of a lane in reset", rx_base(13) + 4, 0);
        expect_read ("masked events of a lane in reset", rx_base(13) + 32'hA, 0);
        expect_read ("neighbour lane undisturbed", rx_base(12), {24'd0, 4'd12, 2'd0, 2'd0});
        expect_write("lane reset clear", 32'h0000_0005, 32'h0);
        expect_read ("first cycle after lane reset is served", rx_base(13), {24'd0, 4'd13, 2'd0, 2'd1});

        // ---------------------------------------------------------------- stopped clock
        word_run[3] = 1'b0;
        access(1'b0, rx_base(22), 32'd0);
        check("stopped domain times out", got_err && got_data == TIMEOUT && got_cycles > 8000);
        expect_error("blocked bridge refuses at once", 1'b0, rx_base(22), TIMEOUT);
        check("blocked bridge answered quickly", got_cycles <= 5);
        expect_read ("other word domains unaffected", rx_base(12), {24'd0, 4'd12, 2'd0, 2'd0});
        word_run[3] = 1'b1;
        hardware_reset[5] = 1'b1;
        idle(20);
        hardware_reset[5] = 1'b0;
        idle(1);
        expect_read ("bridge usable after a domain reset", rx_base(22), domain_value(5));

        // ---------------------------------------------------------------- Ethernet registers
        expect_read ("MAC high at reset", 32'h0000_0080, 32'h0000_0250);
        expect_read ("MAC low at reset", 32'h0000_0081, 32'h4600_0010);
        expect_write("MAC high", 32'h0000_0080, 32'hFFFF_1A2B);
        expect_write("MAC low", 32'h0000_0081, 32'h3C4D_5E6F);
        check("MAC address output", mac_address == 48'h1A2B_3C4D_5E6F);
        expect_read ("MAC high keeps 16 bits", 32'h0000_0080, 32'h0000_1A2B);
        expect_read ("Ethernet status", 32'h0000_0084, 32'h7);
        eth_rx_clock_ok = 1'b0;
        expect_read ("Ethernet status without receive clock", 32'h0000_0084, 32'h6);
        eth_rx_clock_ok = 1'b1;
        expect_error("Ethernet status is read-only", 1'b1, 32'h0000_0084, ACCESS);
        expect_error("UDP port is read-only", 1'b1, 32'h0000_0083, ACCESS);
        expect_error("hole after MDIO", 1'b0, 32'h0000_0086, ADDRESS);
        expect_error("hole before the counters", 1'b0, 32'h0000_0087, ADDRESS);
        expect_error("hole after the counters", 1'b0, 32'h0000_009C, ADDRESS);
        expect_error("end of the Ethernet block", 1'b0, 32'h0000_00FF, ADDRESS);

        // PHY reset level
        expect_write("PHY reset set", 32'h0000_0004, 32'h0000_0080);
        check("PHY reset output", phy_reset_hold);
        expect_read ("PHY reset reads back", 32'h0000_0004, 32'h0000_0080);
        expect_read ("Ethernet status shows phy_reset_n low", 32'h0000_0084, 32'h3);
        expect_write("PHY reset clear", 32'h0000_0004, 32'h0);
        check("PHY reset output cleared", !phy_reset_hold);

        // receive reset, 1024 cycles after the write for 256
        access(1'b1, 32'h0000_0004, 32'h0000_0040);
        write_cycle = ctrl_cycle;
        check("receive reset write", !got_err);
        expect_read ("receive reset bit reads 0", 32'h0000_0004, 32'h0);
        check("receive reset not yet asserted", !eth_rx_reset);
        wait (eth_rx_reset);
        idle(4);
        expect_read ("Ethernet status shows the receive reset", 32'h0000_0084, 32'hF);
        wait (!eth_rx_reset);
        idle(4);
        $display("receive reset from %0d to %0d cycles after its write",
                 rx_reset_rise - write_cycle, rx_reset_fall - write_cycle);
        check("receive reset starts 1024 cycles after the write", rx_reset_rise - write_cycle == 1024);
        check("receive reset lasts 256 cycles", rx_reset_fall - rx_reset_rise == 256);
        expect_read ("Ethernet status after the receive reset", 32'h0000_0084, 32'h7);
        expect_read ("receive resets counted", 32'h0000_009B, 1);

        // a second write while the first is pending
        access(1'b1, 32'h0000_0004, 32'h0000_0040);
        write_cycle = ctrl_cycle;
        idle(500);
        expect_write("receive reset write while pending", 32'h0000_0004, 32'h0000_0040);
        idle(2000);
        check("one receive reset for two writes", rx_reset_rises == 2 && rx_reset_rise - write_cycle == 1024);
        expect_read ("receive resets counted once", 32'h0000_009B, 2);

        // MDIO
        expect_error("MDIO operation 0 refused", 1'b1, 32'h0000_0085, ACCESS);
        access(1'b1, 32'h0000_0085, 32'hC043_0000);
        check("MDIO operation 3 refused", got_err && got_data == ACCESS);
        check("refused MDIO writes start nothing", mdio_starts == 0);
        expect_read ("MDIO idle", 32'h0000_0085, 32'h0);
        expect_write("MDIO write", 32'h0000_0085, 32'h4043_BEEF);
        idle(1);
        check("MDIO write started", mdio_starts == 1 && mdio_last_command == 32'h4043_BEEF);
        expect_read ("MDIO busy", 32'h0000_0085, 32'h8000_0000);
        access(1'b1, 32'h0000_0085, 32'h8043_0000);
        check("MDIO write while busy refused", got_err && got_data == BUSY);
        check("refused MDIO write starts nothing", mdio_starts == 1);
        idle(300);
        expect_write("MDIO read", 32'h0000_0085, 32'h8043_0000);
        idle(310);
        expect_read ("MDIO read data", 32'h0000_0085, 32'h4000_10EA);

        // Ethernet counters at their highest pulse rates
        for (k = 0; k < 24; k = k + 1) begin
            @(posedge clk_ctrl); #1;
            for (n = 0; n < 7; n = n + 1)
                mac_count[n] = (k <= n);
            for (n = 0; n < 12; n = n + 1)
                engine_count[n] = (k % 2 == 0) && (k / 2 <= n);
            @(posedge clk_ctrl); #1;
            mac_count    = 7'd0;
            engine_count = 12'd0;
            idle(6);
        end
        idle(20);
        cycles_known  = 1000;
        cycles_served = 0;
        for (k = 0; k < 20; k = k + 1) begin
            expect_read("Ethernet counter", 32'h0000_0088 + k, eth_counter_value(k));
            if (got_cycles < cycles_known)
                cycles_known = got_cycles;
            if (got_cycles > cycles_served)
                cycles_served = got_cycles;
        end
        $display("Ethernet counters read in %0d to %0d cycles", cycles_known, cycles_served);
        check("Ethernet counters within 4 to 21 cycles", cycles_known >= 4 && cycles_served <= 21);
        expect_read ("clock losses apart from the MAC counters", 32'h0000_0008, 0);
        expect_error("Ethernet counter is read-only", 1'b1, 32'h0000_0090, ACCESS);
        expect_write("counter clear of the Ethernet counters", 32'h0000_0004, 32'h0000_0100);
        expect_read ("MAC counter cleared", 32'h0000_0093, 0);
        expect_read ("protocol counter cleared", 32'h0000_009A, 0);

        // ---------------------------------------------------------------- control reset
        expect_write("software reset set before control reset", 32'h0000_0004, 32'h20);
        mac_count[0] = 1'b1;
        @(posedge clk_ctrl); #1;
        mac_count[0] = 1'b0;
        expect_write("PHY reset and receive reset before control reset", 32'h0000_0004, 32'hE0);
        expected = rx_reset_rises;
        pulse_word(0);
        rx_crc_error[1] = 1'b1;
        pulse_word(0);
        rx_crc_error[1] = 1'b0;
        idle(50);
        expect_read ("count before control reset", rx_base(1) + 4, 1);
        @(posedge clk_ctrl); #1;
        rst_ctrl = 1'b1;
        idle(3);
        access(1'b1, 32'h0000_0007, 32'h1);
        check("access during control reset", got_err && got_data == RESET);
        idle(5);
        rst_ctrl = 1'b0;
        access(1'b0, rx_base(1), 32'd0);
        check("first cycle after control reset reaches a domain", !got_err && got_data == {24'd0, 4'd1, 2'd0, 2'd1});
        $display("first access to a domain after control reset served in %0d cycles", got_cycles);
        check("domain access after control reset held at most 60 cycles", got_cycles <= 60);
        expect_read ("control reset clears the counters", rx_base(1) + 4, 0);
        expect_read ("control reset clears the software resets", 32'h0000_0004, 0);
        expect_read ("scratch back to zero", 32'h0000_0007, 0);
        check("control reset releases the PHY", !phy_reset_hold);
        check("control reset restores the MAC address", mac_address == 48'h0250_4600_0010);
        expect_read ("control reset clears the MAC counters", 32'h0000_0088, 0);
        idle(1400);
        check("control reset drops a pending receive reset", rx_reset_rises == expected && !eth_rx_reset);

        expect_write("software control reset", 32'h0000_0004, 32'h8000_0000);
        check("control reset waits for the answer", !sw_ctrl_reset);
        idle(4100);
        check("control reset requested", sw_ctrl_reset);

        // ---------------------------------------------------------------- clock loss counter
        rst_ctrl = 1'b1;
        idle(4);
        rst_ctrl = 1'b0;
        idle(40);
        @(posedge clk_ctrl); #1;
        clock_loss = 1'b1;
        @(posedge clk_ctrl); #1;
        clock_loss = 1'b0;
        idle(20);
        expect_read("clock losses", 32'h0000_0008, 1);
        check("control counter in 4 to 14 cycles", got_cycles >= 4 && got_cycles <= 14);

        // ---------------------------------------------------------------- saturation
        // Entries are preset through the hierarchy, twice and six control
        // cycles apart. That is more than the three domain cycles from a
        // visit's fetch to its write-back and less than the 33 or more
        // between two visits of one entry, so no visit writes an old value
        // back over the second preset.
        for (k = 0; k < 2; k = k + 1) begin
            dut.algo_regs.counters.whole.memory[5]  = 32'hFFFF_FFC0;
            dut.algo_regs.counters.whole.memory[6]  = 32'hFFFF_FFF0;
            dut.algo_regs.counters.whole.memory[7]  = 32'hFFFF_FFFF;
            dut.words[3].word_regs.counters.spare.memory[31]  = 32'hFFFF_FFFD;
            dut.words[3].word_regs.counters.spare.memory[0]   = 32'hFFFF_FFFE;
            dut.words[3].word_regs.counters.spare.memory_last = 32'hFFFF_FFFE;
            idle(6);
        end
        @(posedge clk_algo); #0.5;
        region_count_strobe = 1'b1;
        region_count_region = 2'd1;
        region_drop_count   = {6'd1, 6'd63, 6'd63, 6'd63};
        @(posedge clk_algo); #0.5;
        region_count_strobe = 1'b0;
        for (k = 0; k < 3; k = k + 1) begin
            pulse_word(3);
            tx_schedule_error[7] = 1'b1;
            rx_crc_error[14]     = 1'b1;
            word_phase_error[3]  = 1'b1;
            pulse_word(3);
            tx_schedule_error[7] = 1'b0;
            rx_crc_error[14]     = 1'b0;
            word_phase_error[3]  = 1'b0;
            repeat (40) pulse_word(3);
        end
        idle(20);
        expect_read ("count reaching the limit exactly", 32'h0000_1015, 32'hFFFF_FFFF);
        expect_read ("count saturating", 32'h0000_1016, 32'hFFFF_FFFF);
        expect_read ("full counter stays full", 32'h0000_1017, 32'hFFFF_FFFF);
        expect_read ("schedule errors saturating", tx_base(7) + 4, 32'hFFFF_FFFF);
        expect_read ("lane counter saturating", rx_base(14) + 4, 32'hFFFF_FFFF);
        expect_read ("phase errors saturating", 32'h0000_3301, 32'hFFFF_FFFF);

        $display("tb_ctrl_regs: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "tb_ctrl_regs: failed");
        $finish;
    end

    // overall guard
    initial begin
        #5_000_000;
        $display("tb_ctrl_regs: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tb_ctrl_regs: time limit");
    end

endmodule
