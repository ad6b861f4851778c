// ============================================================================
// tb_lane_rx_timed.v : two timed lanes, tap scan, lock and phase jump
// ============================================================================

`timescale 1ps / 1ps

`include "pf_params.vh"

module tb_lane_rx_timed;

    // ========================================================================
    // Settings
    // ========================================================================

    localparam EVENTS      = 96;
    localparam FRAME_BITS  = 432;
    localparam EVENT_PS    = 900000;

    // jitter and drift on top of k * 25000 / 12 ps for bit k
    localparam integer JITTER_PS    = 60;
    localparam integer DRIFT_PS     = 150;
    localparam integer DRIFT_EVENTS = 40;

    // Stream origin relative to the word-domain phase 0. Nine bits early
    // makes a frame's skew its receiver offset, found by calibration.
`ifdef STREAM_DELAY_PS
    localparam integer STREAM_DELAY = `STREAM_DELAY_PS;
`else
    localparam integer STREAM_DELAY = -18750;
`endif

    // Data phase of each lane against the edge clock. The default jump is
    // two bits, which moves the frame and leaves the eye where it was.
`ifndef LANE0_PHASE_PS
    `define LANE0_PHASE_PS 700
`endif
`ifndef LANE1_PHASE_PS
    `define LANE1_PHASE_PS 800
`endif
`ifndef JUMP_PS
    `define JUMP_PS 4167
`endif

    localparam integer JUMP_EVENT = 40;
    localparam integer JUMP_PS    = `JUMP_PS;

    // First used event after reset and the longest masked run of a
    // realignment, from the specification.
    localparam integer FIRST_USED_EVENT = 20;
    localparam integer REALIGN_EVENTS   = 24;

    // An optional window of good taps on lane 1. Outside it the lane 1
    // data are random, which places the centre where a case needs it.
`ifdef EYE_LOW_TAP
    localparam integer EYE_LOW  = `EYE_LOW_TAP;
    localparam integer EYE_HIGH = `EYE_HIGH_TAP;
`else
    localparam integer EYE_LOW  = 0;
    localparam integer EYE_HIGH = 127;
`endif

    // Frame skews of the two lanes in bits. At the default lane phases the
    // centred tap delays the stream by one more bit, so the receiver offset
    // is the skew plus one.
`ifndef LANE0_SKEW
    `define LANE0_SKEW 3
`endif
`ifndef LANE1_SKEW
    `define LANE1_SKEW 7
`endif

    integer lane_phase [0:1];
    integer lane_skew  [0:1];

    initial begin
        lane_phase[0] = `LANE0_PHASE_PS;
        lane_phase[1] = `LANE1_PHASE_PS;
        lane_skew[0]  = `LANE0_SKEW;
        lane_skew[1]  = `LANE1_SKEW;
    end

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    reg machine_clk  = 1'b0;
    reg event_marker = 1'b0;
    reg control_clk  = 1'b0;

    always #12500 machine_clk = ~machine_clk;
    always #4000  control_clk = ~control_clk;

    integer machine_cycle = 0;

    always @(posedge machine_clk) begin
        machine_cycle = machine_cycle + 1;
        #5000;
        event_marker = (machine_cycle % 36) == 0;
    end

    wire        event_clk;
    wire        algo_clk;
    wire [3:0]  edge_clk;
    wire [3:0]  word_clk;
    wire [3:0]  word_phase_rst;
    wire [23:0] lane_rst;
    wire [3:0]  ddr_rst;
    wire        marker_toggle;
    wire [7:0]  marker_tag;
    wire        startup_done;

    clock_reset clocks (
        .machine_clk        (machine_clk),
        .event_marker       (event_marker),
        .control_clk        (control_clk),
        .soft_reset_control (1'b0),
        .soft_reset_event   (1'b0),
        .soft_reset_algo    (1'b0),
        .soft_reset_word    (4'd0),
        .soft_reset_lane    (24'd0),
        .marker_delay       (6'd0),
        .control_rst        (),
        .pll_locked         (),
        .machine_clock_ok   (),
        .startup_done       (startup_done),
        .clock_loss         (),
        .event_clk          (event_clk),
        .algo_clk           (algo_clk),
        .edge_clk           (edge_clk),
        .word_clk           (word_clk),
        .event_rst          (),
        .algo_rst           (),
        .algo_phase_rst     (),
        .word_rst           (),
        .word_phase_rst     (word_phase_rst),
        .lane_rst           (lane_rst),
        .ddr_rst            (ddr_rst),
        .marker_toggle      (marker_toggle),
        .marker_tag         (marker_tag)
    );

    wire       clk = word_clk[0];
    wire [8:0] phase;
    wire       phase_valid;
    wire [7:0] tag;
    wire       phase_error;

    event_phase #(
        .PERIOD (`PF_WORD_PERIOD)
    ) counter (
        .clk           (clk),
        .rst           (word_phase_rst[0]),
        .marker_toggle (marker_toggle),
        .marker_tag    (marker_tag),
        .phase         (phase),
        .phase_valid   (phase_valid),
        .tag           (tag),
        .phase_error   (phase_error)
    );

    // ========================================================================
    // Two lanes of word domain W0
    // ========================================================================

    reg  [1:0]  pad = 2'b00;
    wire [1:0]  fifo_wr;
    wire [71:0] fifo_data [0:1];
    wire [1:0]  lane_state [0:1];
    wire [6:0]  lane_tap [0:1];
    wire [4:0]  lane_offset [0:1];
    wire [3:0]  lane_step [0:1];
    wire [7:0]  last_tag [0:1];
    wire [7:0]  last_status [0:1];

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : receiver
            wire [3:0] nibble;
            wire       move;
            wire       direction;
            wire       loadn;
            wire       cflag;

            lane_in_phy phy (
                .pad             (pad[lane]),
                .edge_clk        (edge_clk[0]),
                .word_clk        (clk),
                .ddr_rst         (ddr_rst[0]),
                .delay_move      (move),
                .delay_direction (direction),
                .delay_loadn     (loadn),
                .delay_cflag     (cflag),
                .rx_nibble       (nibble)
            );

            lane_rx rx (
                .clk             (clk),
                .rst             (lane_rst[lane]),
                .phase           (phase),
                .phase_valid     (phase_valid),
                .tag             (tag),
                .rx_nibble       (nibble),
                .delay_move      (move),
                .delay_direction (direction),
                .delay_loadn     (loadn),
                .delay_cflag     (cflag),
                .fifo_wr         (fifo_wr[lane]),
                .fifo_wr_data    (fifo_data[lane]),
                .lane_state      (lane_state[lane]),
                .lane_step       (lane_step[lane]),
                .lane_tap        (lane_tap[lane]),
                .lane_offset     (lane_offset[lane]),
                .last_tag        (last_tag[lane]),
                .last_status     (last_status[lane]),
                .lane_tap_limit  (),
                .cnt_crc_error   (),
                .cnt_bad_frame   (),
                .cnt_unlock      (),
                .cnt_lock        (),
                .cnt_masked      (),
                .mem_req         (1'b0),
                .mem_we          (1'b0),
                .mem_spy         (1'b0),
                .mem_addr        (9'd0),
                .mem_wdata       (32'd0),
                .mem_ack         (),
                .mem_rdata       (),
                .play_enable     (1'b0),
                .play_last       (9'd0),
                .play_active     (),
                .spy_arm         (1'b0),
                .spy_busy        (),
                .spy_frames      ()
            );
        end
    endgenerate

    // ========================================================================
    // Frames
    // ========================================================================

    reg [431:0] frame [0:1][0:EVENTS-1];

    function [15:0] crc16;
        input [431:0] bits;
        integer index;
        reg [15:0] crc;
        begin
            crc = `PF_CRC_INIT;
            for (index = 431; index >= 16; index = index - 1)
                crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ bits[index]) ? `PF_CRC_POLY : 16'h0000);
            crc16 = crc;
        end
    endfunction

    // every object valid, random payload, tag = event number
    task build_frames;
        integer l, n, word;
        reg [431:0] bits;
        reg [63:0]  object;
        begin
            for (l = 0; l < 2; l = l + 1)
                for (n = 0; n < EVENTS; n = n + 1) begin
                    bits = 432'd0;
                    bits[431:416] = `PF_SYNC;
                    bits[415:408] = n[7:0];
                    bits[407:400] = 8'h40 + l;
                    for (word = 0; word < 6; word = word + 1) begin
                        object = {$random, $random};
                        object[63] = 1'b1;
                        bits[399 - 64 * word -: 64] = object;
                    end
                    bits[15:0] = crc16(bits);
                    frame[l][n] = bits;
                end
        end
    endtask

    // the all-zero frame check of the specification
    initial begin
        if (crc16(432'd0) != 16'h4685) begin
            $display("FAIL bench CRC: %04h", crc16(432'd0));
            $finish;
        end
    end

    function stream_bit;
        input integer l;
        input integer k;
        integer position, n, i;
        begin
            position = k - lane_skew[l];
            if (position < 0) begin
                stream_bit = 1'b0;
            end else begin
                n = position / FRAME_BITS;
                i = position % FRAME_BITS;
                stream_bit = (n < EVENTS) ? frame[l][n][431 - i] : 1'b0;
            end
        end
    endfunction

    // ========================================================================
    // Serial drivers
    // ========================================================================

    // The stream origin is one event after the first word-domain phase 0,
    // moved by the latency of the gearbox and the receiver input stage.
    time    origin        = 0;
    integer origin_offset = EVENT_PS + STREAM_DELAY;

    always @(posedge clk)
        if (origin == 0 && phase_valid && phase == 9'd0)
            origin = $time + origin_offset;

    // triangle of DRIFT_PS amplitude over DRIFT_EVENTS events
    function integer drift;
        input time now;
        reg [63:0] elapsed;
        reg [63:0] period;
        reg [63:0] rise;
        begin
            period  = DRIFT_EVENTS * EVENT_PS;
            elapsed = (now > origin) ? (now - origin) % period : 64'd0;
            rise    = (64'd4 * DRIFT_PS * elapsed) / period;
            if (elapsed < period / 2)
                drift = rise - DRIFT_PS;
            else
                drift = 3 * DRIFT_PS - rise;
        end
    endfunction

    integer jump [0:1];

    initial begin
        jump[0] = 0;
        jump[1] = 0;
    end

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : driver
            integer k;
            integer start;
            integer tap_now;
            reg     data;
            reg signed [63:0] target;

            // The first bits can start before the origin. The sum is signed,
            // because a negative offset added to the unsigned time wraps to
            // about 4.3 ms and holds the lane silent for the whole run.
            initial begin
                wait (origin != 0);
                k = 0;
                forever begin
                    start  = (k * 25000) / 12 + lane_phase[lane] + jump[lane] + drift($time) +
                             ($random % (JITTER_PS + 1));
                    target = origin;
                    target = target + start;
                    if (target > $time)
                        #(target - $time);
                    data    = stream_bit(lane, k);
                    tap_now = (lane == 1) ? receiver[1].phy.delay.tap : EYE_LOW;
                    if (tap_now < EYE_LOW || tap_now > EYE_HIGH)
                        data = $random;
                    pad[lane] = data;
                    k = k + 1;
                end
            end
        end
    endgenerate

    // ========================================================================
    // Lane FIFO checks
    // ========================================================================

    integer errors = 0;

    task fail;
        input [8*64-1:0] text;
        begin
            $display("FAIL %0t ps: %0s", $time, text);
            errors = errors + 1;
        end
    endtask

    // Per lane: frames judged, the order of used and masked frames. The
    // first trailer after reset stands for event 0.
    integer trailers      [0:1];
    integer first_used    [0:1];
    integer masked_run    [0:1];
    integer longest_mask  [0:1];
    integer bad_used      [0:1];
    integer object_errors [0:1];
    reg     used_before   [0:1];
    reg [63:0] objects    [0:1][0:5];
    reg [7:0]  good_tag   [0:1];
    integer    step_errors [0:1];

    initial begin : clear
        integer l;
        for (l = 0; l < 2; l = l + 1) begin
            trailers[l]      = 0;
            first_used[l]    = -1;
            masked_run[l]    = 0;
            longest_mask[l]  = 0;
            bad_used[l]      = 0;
            object_errors[l] = 0;
            used_before[l]   = 1'b0;
            good_tag[l]      = 8'h00;
            step_errors[l]   = 0;
        end
    end

    // Acquisition after reset: SCAN(0) to SCAN(15) on events 0 to 15,
    // CENTRE on 16, LOCK(0) to LOCK(2) on 17 to 19, then ALIGNED(0).
    function [5:0] acquisition_step;
        input integer event_number;
        integer       lock_count;
        begin
            lock_count = event_number - 17;
            if (event_number < 16)
                acquisition_step = {2'd0, event_number[3:0]};
            else if (event_number == 16)
                acquisition_step = {2'd3, 4'd0};
            else if (event_number < 20)
                acquisition_step = {2'd1, lock_count[3:0]};
            else
                acquisition_step = {2'd2, 4'd0};
        end
    endfunction

    // trailer: 0 used, 1 good, 9:2 tag, 17:10 status, 18 valid
    task take_entry;
        input integer l;
        input [71:0] entry;
        reg        used;
        reg        good;
        reg [7:0]  lane_tag;
        integer    slot;
        integer    n;
        begin
            if (entry[70] == 1'b0) begin
                objects[l][entry[69:67]] = entry[63:0];
            end else if (entry[18]) begin
                used     = entry[0];
                good     = entry[1];
                lane_tag = entry[9:2];

                // the state that judged this frame, before the edge updates it
                if (trailers[l] <= FIRST_USED_EVENT &&
                    {lane_state[l], lane_step[l]} != acquisition_step(trailers[l])) begin
                    step_errors[l] = step_errors[l] + 1;
                    $display("lane %0d event %0d: state %0d step %0d, expected state %0d step %0d",
                             l, trailers[l], lane_state[l], lane_step[l],
                             acquisition_step(trailers[l]) >> 4, acquisition_step(trailers[l]) & 15);
                end

                trailers[l] = trailers[l] + 1;
                if (good)
                    good_tag[l] = lane_tag;

                if (used && first_used[l] < 0)
                    first_used[l] = trailers[l] - 1;

                if (used && good) begin
                    if (masked_run[l] > longest_mask[l] && used_before[l])
                        longest_mask[l] = masked_run[l];
                    masked_run[l]  = 0;
                    used_before[l] = 1'b1;
                    n = lane_tag;
                    if (entry[17:10] != 8'h40 + l)
                        object_errors[l] = object_errors[l] + 1;
                    for (slot = 0; slot < 6; slot = slot + 1)
                        if (objects[l][slot] != frame[l][n][399 - 64 * slot -: 64])
                            object_errors[l] = object_errors[l] + 1;
                end else begin
                    masked_run[l] = masked_run[l] + 1;
                    if (used)
                        bad_used[l] = bad_used[l] + 1;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (fifo_wr[0])
            take_entry(0, fifo_data[0]);
        if (fifo_wr[1])
            take_entry(1, fifo_data[1]);
    end

    // ========================================================================
    // Delay moves
    // ========================================================================

    localparam [1:0] STATE_LOCK    = 2'd1;
    localparam [1:0] STATE_ALIGNED = 2'd2;
    localparam [1:0] STATE_CENTRE  = 2'd3;

    localparam integer WORD_PS = 25000 / 3;

    integer centre_moves   [0:1];
    integer centre_reloads [0:1];
    integer centre_count   [0:1];
    integer worst_moves    [0:1];
    integer worst_cycles   [0:1];
    integer least_margin   [0:1];
    time    centre_entry   [0:1];
    time    last_move      [0:1];

    initial begin : clear_moves
        integer l;
        for (l = 0; l < 2; l = l + 1) begin
            centre_moves[l]   = 0;
            centre_reloads[l] = 0;
            centre_count[l]   = 0;
            worst_moves[l]    = 0;
            worst_cycles[l]   = 0;
            least_margin[l]   = 1 << 30;
            centre_entry[l]   = 0;
            last_move[l]      = 0;
        end
    end

    // start of the frame that is at the pad at time now, in ps
    function integer frame_start;
        input integer l;
        input time    now;
        integer bit_index;
        integer number;
        begin
            bit_index   = ((now - origin - lane_phase[l] - jump[l] - drift(now)) * 12) / 25000;
            number      = (bit_index - lane_skew[l]) / FRAME_BITS;
            frame_start = ((FRAME_BITS * number + lane_skew[l]) * 25000) / 12 + lane_phase[l] +
                          jump[l] + drift(now);
        end
    endfunction

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : moves
            reg [1:0] state_before = 2'd0;
            integer   margin_ps;

            // The state register and the delay controls change on the same
            // clock edge, so the state is read a little later.
            always @(negedge receiver[lane].move or negedge receiver[lane].loadn) begin
                #1;
                last_move[lane] = $time;
                if (receiver[lane].loadn == 1'b0)
                    centre_reloads[lane] = centre_reloads[lane] + 1;
                else
                    centre_moves[lane] = centre_moves[lane] + 1;
                if (lane_state[lane] == STATE_LOCK || lane_state[lane] == STATE_ALIGNED)
                    fail("delay moved while the lane was locked");
            end

            always @(posedge clk) begin
                if (lane_state[lane] == STATE_CENTRE && state_before != STATE_CENTRE) begin
                    centre_entry[lane]   = $time - WORD_PS;
                    centre_moves[lane]   = 0;
                    centre_reloads[lane] = 0;
                end

                // The CENTRE frame is judged early in the LOCK(0) frame, so
                // the frame at the pad now is the first LOCK frame.
                if (lane_state[lane] == STATE_LOCK && state_before == STATE_CENTRE) begin
                    margin_ps = origin + frame_start(lane, $time) - last_move[lane];
                    centre_count[lane] = centre_count[lane] + 1;
                    $display("lane %0d centre move: %0d moves, %0d reloads, last move %0d cycles after CENTRE entry, %0d ps before the LOCK(0) frame",
                             lane, centre_moves[lane], centre_reloads[lane],
                             (last_move[lane] - centre_entry[lane]) / WORD_PS, margin_ps);
                    if (centre_moves[lane] > worst_moves[lane])
                        worst_moves[lane] = centre_moves[lane];
                    if ((last_move[lane] - centre_entry[lane]) / WORD_PS > worst_cycles[lane])
                        worst_cycles[lane] = (last_move[lane] - centre_entry[lane]) / WORD_PS;
                    if (margin_ps < least_margin[lane])
                        least_margin[lane] = margin_ps;
                    if (margin_ps <= 0)
                        fail("centre move ran into the LOCK(0) frame");
                end

                state_before <= lane_state[lane];
            end
        end
    endgenerate

    // ========================================================================
    // Eye position of the chosen tap
    // ========================================================================

    time edge_time = 0;

    always @(posedge edge_clk[0])
        edge_time = $time;

    // distance of the sampling instant to the nearest data transition
    // Twelve bits take exactly 25 ns, so positions are taken in twelfths.
    function integer eye_margin;
        input integer l;
        input integer tap;
        integer distance;
        integer offset;
        begin
            distance = edge_time - origin;
            distance = distance - lane_phase[l] - jump[l] - drift($time) - tap * 25;
            offset   = (distance * 12) % 25000;
            if (offset < 0)
                offset = offset + 25000;
            offset     = offset / 12;
            eye_margin = (offset < 2083 - offset) ? offset : 2083 - offset;
        end
    endfunction

    // ========================================================================
    // Scenario
    // ========================================================================

    integer margin;
    reg [4:0] offset_before;

    initial begin
        build_frames;
        wait (origin != 0);
        $display("stream origin at %0t ps", origin);

        // ------------------------------------------------------------ acquisition
        // SCAN on events 0 to 15, CENTRE on 16 and LOCK on 17 to 19
        wait (trailers[0] >= 24 && trailers[1] >= 24);
        repeat (2) @(posedge clk);
        $display("lane 0: first used event %0d, tap %0d, offset %0d", first_used[0], lane_tap[0], $signed(lane_offset[0]));
        $display("lane 1: first used event %0d, tap %0d, offset %0d", first_used[1], lane_tap[1], $signed(lane_offset[1]));
        if (step_errors[0] != 0 || step_errors[1] != 0)
            fail("state and step sequence of the acquisition");
        if (last_tag[0] != good_tag[0] || last_tag[1] != good_tag[1] ||
            last_status[0] != 8'h40 || last_status[1] != 8'h41)
            fail("last tag or status is not that of the last good frame");
`ifdef EXPECT_OFFSET0
        if ($signed(lane_offset[0]) != `EXPECT_OFFSET0 || $signed(lane_offset[1]) != `EXPECT_OFFSET1)
            fail("lanes not locked to the expected offsets");
`endif
        if (first_used[0] < 0 || first_used[1] < 0)
            fail("a lane never became used");
        else if (first_used[0] != FIRST_USED_EVENT || first_used[1] != FIRST_USED_EVENT)
            fail("first used event is not event 20");
        if (lane_state[0] != STATE_ALIGNED || lane_state[1] != STATE_ALIGNED)
            fail("lanes not aligned");
        if (centre_count[0] == 0 || centre_count[1] == 0)
            fail("no centre move seen");
`ifdef EXPECT_TAP
        if (lane_tap[1] != `EXPECT_TAP || receiver[1].phy.delay.tap != `EXPECT_TAP)
            fail("lane 1 not centred on the expected tap");
`endif

        margin = eye_margin(0, lane_tap[0]);
        $display("lane 0 eye margin %0d ps", margin);
        if (margin < 400) fail("lane 0 tap not inside the eye");
        margin = eye_margin(1, lane_tap[1]);
        $display("lane 1 eye margin %0d ps", margin);
        if (margin < 400) fail("lane 1 tap not inside the eye");

`ifdef ACQUIRE_ONLY
        $display("longest centre move: lane 0 %0d moves in %0d cycles, lane 1 %0d moves in %0d cycles",
                 worst_moves[0], worst_cycles[0], worst_moves[1], worst_cycles[1]);
        if (errors == 0)
            $display("PASS tb_lane_rx_timed acquisition");
        else
            $display("FAIL tb_lane_rx_timed acquisition: %0d errors", errors);
        $finish;
`endif

        // ------------------------------------------------------------ steady running under drift
        wait (trailers[0] >= JUMP_EVENT && trailers[1] >= JUMP_EVENT);
        if (masked_run[0] != 0 || masked_run[1] != 0 || bad_used[0] != 0 || bad_used[1] != 0)
            fail("bad frames in steady running");

        // ------------------------------------------------------------ phase jump on lane 0
        offset_before    = lane_offset[0];
        jump[0]          = JUMP_PS;
        $display("phase jump of %0d ps on lane 0 at %0t ps", JUMP_PS, $time);

        wait (trailers[0] >= JUMP_EVENT + 30);
        $display("lane 0: longest masked run %0d, tap %0d, offset %0d (was %0d)",
                 longest_mask[0], lane_tap[0], $signed(lane_offset[0]), $signed(offset_before));
`ifdef EXPECT_JUMP_OFFSET0
        if ($signed(lane_offset[0]) != `EXPECT_JUMP_OFFSET0)
            fail("lane 0 not locked to the expected offset after the jump");
`endif
        if (masked_run[0] != 0) fail("lane 0 still masked, no realignment");
        else if (longest_mask[0] == 0) fail("phase jump not seen");
        if (longest_mask[0] > REALIGN_EVENTS) fail("realignment took more than 24 events");
`ifndef JUMP_MOVES_EYE
        if (longest_mask[0] != REALIGN_EVENTS) fail("skew jump not masked for exactly 24 events");
`endif
        if (centre_count[0] < 2) fail("no centre move seen after the jump");
        if (lane_state[0] != STATE_ALIGNED) fail("lane 0 not aligned again");
        margin = eye_margin(0, lane_tap[0]);
        $display("lane 0 eye margin after the jump %0d ps", margin);
        if (margin < 400) fail("lane 0 tap not inside the new eye");

        // ------------------------------------------------------------ other lane
        $display("lane 1: %0d bad used frames, longest masked run %0d, current run %0d",
                 bad_used[1], longest_mask[1], masked_run[1]);
        if (bad_used[1] != 0 || longest_mask[1] != 0 || masked_run[1] != 0)
            fail("lane 1 disturbed by the lane 0 jump");
        if (lane_state[1] != STATE_ALIGNED) fail("lane 1 left ALIGNED");
        if (object_errors[0] != 0 || object_errors[1] != 0)
            fail("object words differ from the frames sent");
        if (phase_error) fail("phase error");

        $display("frames judged: lane 0 %0d, lane 1 %0d", trailers[0], trailers[1]);
        $display("longest centre move: lane 0 %0d moves in %0d cycles, lane 1 %0d moves in %0d cycles",
                 worst_moves[0], worst_cycles[0], worst_moves[1], worst_cycles[1]);
        $display("least margin before a LOCK(0) frame: lane 0 %0d ps, lane 1 %0d ps",
                 least_margin[0], least_margin[1]);
        if (errors == 0)
            $display("PASS tb_lane_rx_timed");
        else
            $display("FAIL tb_lane_rx_timed: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000000;
        $display("FAIL tb_lane_rx_timed: watchdog (lane 0 %0d frames, lane 1 %0d frames)", trailers[0], trailers[1]);
        $finish;
    end

endmodule
