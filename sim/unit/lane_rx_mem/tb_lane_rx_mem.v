// ============================================================================
// tb_lane_rx_mem.v : input lane playback and spy memories self-check
// ============================================================================

`timescale 1ns / 1ps

module tb_lane_rx_mem;

    localparam integer PERIOD  = 108;
    localparam integer EVENTS  = 500;
    localparam [15:0]  SYNC    = 16'hF628;

    // answer codes
    localparam [2:0] OK = 3'd0, BUSY = 3'd5;

    // lane 0 register offsets
    localparam [15:0] LANE_STATE  = 16'h0000, LANE_OFFSET = 16'h0002, LANE_LAST = 16'h0003,
                      CRC_ERRORS  = 16'h0004, BAD_FRAMES  = 16'h0005, UNLOCKS   = 16'h0006,
                      LOCKS       = 16'h0007, PLAYBACK    = 16'h0008, SPY       = 16'h0009,
                      PLAY_MEMORY = 16'h0400, SPY_MEMORY  = 16'h0800;

    // ------------------------------------------------------------------------
    // word clock, phase and tag
    // ------------------------------------------------------------------------

    reg       clk = 1'b0;
    reg       rst = 1'b1;
    reg [8:0] phase = 9'd0;
    reg [7:0] tag = 8'd0;
    integer   event_number = 0;

    always #4.1667 clk = !clk;

    always @(posedge clk) begin
        if (phase == PERIOD - 1) begin
            phase <= 9'd0;
            tag   <= tag + 8'd1;
        end else
            phase <= phase + 9'd1;
    end

    // event_number steps with the tag

    // ------------------------------------------------------------------------
    // devices under test: one receiver behind the word domain registers
    // ------------------------------------------------------------------------

    reg         counter_clear = 1'b0;
    reg         lb_req   = 1'b0;
    reg         lb_we    = 1'b0;
    reg  [15:0] lb_addr  = 16'd0;
    reg  [31:0] lb_wdata = 32'd0;
    wire        lb_ack;
    wire [2:0]  lb_code;
    wire [31:0] lb_rdata;

    wire        delay_move;
    wire        delay_direction;
    wire        delay_loadn;
    wire        fifo_wr;
    wire [71:0] fifo_wr_data;
    wire [1:0]  lane_state;
    wire [3:0]  lane_step;
    wire [6:0]  lane_tap;
    wire [4:0]  lane_offset;
    wire [7:0]  last_tag;
    wire [7:0]  last_status;
    wire        lane_tap_limit;
    wire        cnt_crc_error;
    wire        cnt_bad_frame;
    wire        cnt_unlock;
    wire        cnt_lock;
    wire        cnt_masked;
    wire [7:0]  mem_req;
    wire        mem_we;
    wire        mem_spy;
    wire [8:0]  mem_addr;
    wire [31:0] mem_wdata;
    wire        mem_ack;
    wire [31:0] mem_rdata;
    wire [7:0]  play_enable;
    wire [71:0] play_last;
    wire        play_active;
    wire [7:0]  spy_arm;
    wire        spy_busy;
    wire [5:0]  spy_frames;

    lane_rx receiver (
        .clk             (clk),
        .rst             (rst),
        .phase           (phase),
        .phase_valid     (1'b1),
        .tag             (tag),
        .rx_nibble       (4'd0),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .delay_loadn     (delay_loadn),
        .delay_cflag     (1'b0),
        .fifo_wr         (fifo_wr),
        .fifo_wr_data    (fifo_wr_data),
        .lane_state      (lane_state),
        .lane_step       (lane_step),
        .lane_tap        (lane_tap),
        .lane_offset     (lane_offset),
        .last_tag        (last_tag),
        .last_status     (last_status),
        .lane_tap_limit  (lane_tap_limit),
        .cnt_crc_error   (cnt_crc_error),
        .cnt_bad_frame   (cnt_bad_frame),
        .cnt_unlock      (cnt_unlock),
        .cnt_lock        (cnt_lock),
        .cnt_masked      (cnt_masked),
        .mem_req         (mem_req[0]),
        .mem_we          (mem_we),
        .mem_spy         (mem_spy),
        .mem_addr        (mem_addr),
        .mem_wdata       (mem_wdata),
        .mem_ack         (mem_ack),
        .mem_rdata       (mem_rdata),
        .play_enable     (play_enable[0]),
        .play_last       (play_last[8:0]),
        .play_active     (play_active),
        .spy_arm         (spy_arm[0]),
        .spy_busy        (spy_busy),
        .spy_frames      (spy_frames)
    );

    ctrl_word_regs registers (
        .clk               (clk),
        .rst               (rst),
        .counter_clear     (counter_clear),
        .lb_req            (lb_req),
        .lb_we             (lb_we),
        .lb_addr           (lb_addr),
        .lb_wdata          (lb_wdata),
        .lb_ack            (lb_ack),
        .lb_code           (lb_code),
        .lb_rdata          (lb_rdata),
        .phase_valid       (1'b1),
        .phase_error       (1'b0),
        .rx_reset          (6'd0),
        .rx_state          ({10'd0, lane_state}),
        .rx_step           ({20'd0, lane_step}),
        .rx_tap            ({35'd0, lane_tap}),
        .rx_offset         ({25'd0, lane_offset}),
        .rx_last_tag       ({40'd0, last_tag}),
        .rx_last_status    ({40'd0, last_status}),
        .rx_crc_error      ({5'd0, cnt_crc_error}),
        .rx_bad_frame      ({5'd0, cnt_bad_frame}),
        .rx_unlock         ({5'd0, cnt_unlock}),
        .rx_lock           ({5'd0, cnt_lock}),
        .rx_masked         ({5'd0, cnt_masked}),
        .tx_last_tag       (16'd0),
        .tx_last_status    (16'd0),
        .tx_schedule_error (2'd0),
        .play_enable       (play_enable),
        .play_last         (play_last),
        .play_active       ({7'd0, play_active}),
        .spy_arm           (spy_arm),
        .spy_busy          ({7'd0, spy_busy}),
        .spy_frames        ({42'd0, spy_frames}),
        .mem_req           (mem_req),
        .mem_we            (mem_we),
        .mem_spy           (mem_spy),
        .mem_addr          (mem_addr),
        .mem_wdata         (mem_wdata),
        .mem_ack           ({7'd0, mem_ack}),
        .mem_rdata         ({224'd0, mem_rdata})
    );

    // ------------------------------------------------------------------------
    // test bookkeeping
    // ------------------------------------------------------------------------

    integer        errors = 0;
    integer        passed = 0;
    integer        failed = 0;
    integer        errors_at_start = 0;
    reg [8*64-1:0] test_name = "start-up";

    task note;
        input [8*64-1:0] what;
        input [63:0]     got;
        input [63:0]     want;
        begin
            errors = errors + 1;
            if (errors < 200)
                $display("  %0s: %0s, got %h, expected %h, at %0t", test_name, what, got, want,
                         $realtime);
        end
    endtask

    task begin_test;
        input [8*64-1:0] name;
        begin
            test_name       = name;
            errors_at_start = errors;
        end
    endtask

    task end_test;
        begin
            if (errors == errors_at_start) begin
                passed = passed + 1;
                $display("PASS %0s", test_name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", test_name);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // frames of specification section 4.2
    // ------------------------------------------------------------------------

    function [15:0] crc16;
        input [415:0] bits;
        integer      k;
        reg   [15:0] crc;
        begin
            crc = 16'hFFFF;
            for (k = 415; k >= 0; k = k - 1)
                crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ bits[k]) ? 16'h1021 : 16'h0000);
            crc16 = crc;
        end
    endfunction

    function [431:0] make_frame;
        input [7:0] lane_tag;
        input [7:0] status;
        reg  [415:0] head;
        integer      k;
        begin
            head = {SYNC, lane_tag, status, 384'd0};
            for (k = 0; k < 6; k = k + 1)
                head[336 - 64 * k +: 64] = {lane_tag, 8'h00, status, 8'h5A, 8'h10 * k[7:0] + 8'h03,
                                            24'h00_0C_3A} ^ {k[7:0], 56'h0};
            make_frame = {head, crc16(head)};
        end
    endfunction

    // Frames A, B, C and D. D has a wrong CRC whose last five bits equal
    // those of B, so the first 27 words of the four-frame loop at skew 5
    // also hold a clean loop of A and B.
    reg [431:0] reference [0:3];

    initial begin
        reference[0] = make_frame(8'hA0, 8'h11);
        reference[1] = make_frame(8'hA1, 8'h22);
        reference[2] = make_frame(8'hA2, 8'h33);
        reference[3] = make_frame(8'hA3, 8'h44);
        reference[3][15:0] = reference[3][15:0] ^ {1'b1, 10'd0, reference[3][4:0] ^ reference[1][4:0]};
    end

    // ------------------------------------------------------------------------
    // playback model: what the lane must replay, bit by bit
    // ------------------------------------------------------------------------

    reg  [31:0] play_memory [0:511];
    reg         emitted [0:EVENTS*PERIOD*4-1];
    reg         playing      = 1'b0;
    integer     play_pointer = 0;
    integer     model_last   = 0;
    integer     pending_last = 0;
    reg         want_enable  = 1'b0;
    integer     event_pointer = 0;
    integer     j;

    // At each nominal frame start the model takes the register state and
    // emits the event's 432 bits. A loop here is a whole number of frames,
    // so LAST, taken when word 0 starts, is read at an event start.
    always @(posedge clk)
        if (phase == PERIOD - 1) begin : emit
            integer k;
            event_number  = event_number + 1;
            if (want_enable && !playing) begin
                playing      = 1'b1;
                play_pointer = 0;
            end else if (!want_enable && playing)
                playing = 1'b0;
            event_pointer = play_pointer;
            for (k = 0; k < 432; k = k + 1) begin
                if (playing) begin
                    if (play_pointer == 0)
                        model_last = pending_last;
                    emitted[432 * event_number + k] =
                        play_memory[play_pointer / 32][31 - play_pointer % 32];
                    play_pointer = play_pointer + 1;
                    if (play_pointer == 32 * (model_last + 1))
                        play_pointer = 0;
                end else
                    emitted[432 * event_number + k] = 1'b0;
            end
        end

    // the frame of an event as found at a bit offset
    function [431:0] frame_at;
        input integer number;
        input integer offset;
        integer k;
        begin
            for (k = 0; k < 432; k = k + 1)
                frame_at[431 - k] = emitted[432 * number + offset + k];
        end
    endfunction

    function frame_good;
        input [431:0] frame;
        frame_good = frame[431:416] == SYNC && crc16(frame[431:16]) == frame[15:0];
    endfunction

    // A loop of frames placed at a skew, so that frame 0 starts skew bits
    // after word 0 bit 31. The bits before it are the end of the last frame.
    task load_loop;
        input integer frames;
        input integer skew;
        input integer first_frame;
        integer q;
        integer bits;
        integer p;
        begin
            bits = 432 * frames;
            for (q = 0; q < bits; q = q + 1) begin
                p = ((q - skew) % bits + bits) % bits;
                play_memory[q / 32][31 - q % 32] = reference[first_frame + p / 432][431 - p % 432];
            end
        end
    endtask

    // Every offset of the window but the skew must lack the sync word, so
    // that the lane can lock only at the skew.
    task check_loop_window;
        input integer frames;
        input integer skew;
        integer     f;
        integer     o;
        integer     q;
        integer     bits;
        reg  [15:0] field;
        begin
            bits = 432 * frames;
            for (f = 0; f < frames; f = f + 1)
                for (o = -8; o <= 11; o = o + 1)
                    if (o != skew) begin
                        for (q = 0; q < 16; q = q + 1)
                            field[15 - q] = play_memory[(((432 * f + o + q) % bits + bits) % bits) / 32]
                                                       [31 - (((432 * f + o + q) % bits + bits) % bits) % 32];
                        if (field == SYNC)
                            note("bench loop has a second sync position", o, skew);
                    end
        end
    endtask

    // ------------------------------------------------------------------------
    // lane FIFO entries, checked against the replayed frames
    // ------------------------------------------------------------------------

    reg  [63:0] objects [0:5];
    integer     object_count = 0;
    integer     trailers     = 0;
    integer     lane_offset_now = 0;
    reg         trailer_used [0:EVENTS-1];
    reg         trailer_good [0:EVENTS-1];
    reg         trailer_seen [0:EVENTS-1];
    integer     want_crc_errors = 0;
    integer     want_bad_frames = 0;
    integer     crc_errors      = 0;
    integer     bad_frames      = 0;
    integer     unlocks         = 0;
    integer     locks           = 0;
    integer     unknown_cycles  = 0;
    reg         checking        = 1'b0;
    reg         fifo_in_step    = 1'b0;

    initial
        for (j = 0; j < EVENTS; j = j + 1)
            trailer_seen[j] = 1'b0;

    always @(posedge clk) begin : fifo
        integer     number;
        integer     k;
        reg [431:0] frame;
        if (checking && ^{cnt_crc_error, cnt_bad_frame, cnt_unlock, cnt_lock, cnt_masked, fifo_wr,
                          lane_state, play_active, spy_busy, mem_ack} === 1'bx) begin
            unknown_cycles = unknown_cycles + 1;
            if (unknown_cycles <= 3)
                note("{crc_error, bad_frame, unlock, lock, masked, fifo_wr} unknown",
                     {cnt_crc_error, cnt_bad_frame, cnt_unlock, cnt_lock, cnt_masked, fifo_wr}, 0);
            else
                errors = errors + 1;
        end
        if (cnt_crc_error)
            crc_errors = crc_errors + 1;
        if (cnt_bad_frame)
            bad_frames = bad_frames + 1;
        if (cnt_unlock)
            unlocks = unlocks + 1;
        if (cnt_lock)
            locks = locks + 1;

        // The lane FIFO takes writes again only from the first object of
        // slot 0 after a reset (microarchitecture section 5), so the rest of
        // an event cut by the reset is not judged.
        if (rst)
            fifo_in_step = 1'b0;
        else if (fifo_wr && fifo_wr_data[71:67] == 5'd0)
            fifo_in_step = 1'b1;

        if (fifo_wr && !rst && fifo_in_step) begin
            if (fifo_wr_data[71:70] == 2'd0) begin
                if (fifo_wr_data[69:67] != object_count && checking)
                    note("object slot out of order", fifo_wr_data[69:67], object_count);
                if (object_count < 6)
                    objects[object_count] = fifo_wr_data[63:0];
                object_count = object_count + 1;
            end else begin
                // written early in the next event, after the frame's CRC
                number = phase < PERIOD / 2 ? event_number - 1 : event_number;
                if (checking && trailers >= 2 && number > 0) begin
                    if (object_count != 6)
                        note("objects ahead of a trailer", object_count, 6);
                    if (!fifo_wr_data[18])
                        note("trailer valid bit", fifo_wr_data[18], 1);
                    if (fifo_wr_data[0]) begin
                        frame = frame_at(number, $signed(lane_offset));
                        for (k = 0; k < 6; k = k + 1)
                            if (objects[k] !== frame[336 - 64 * k +: 64])
                                note("object word of a used lane", objects[k], frame[336 - 64 * k +: 64]);
                        if (fifo_wr_data[1] !== frame_good(frame))
                            note("trailer good bit", {number[31:0], 31'd0, fifo_wr_data[1]},
                                 {number[31:0], 31'd0, frame_good(frame)});
                        if (fifo_wr_data[17:2] !== {frame[407:400], frame[415:408]})
                            note("trailer tag and status", fifo_wr_data[17:2],
                                 {frame[407:400], frame[415:408]});
                        if (!frame_good(frame)) begin
                            want_bad_frames = want_bad_frames + 1;
                            if (frame[431:416] == SYNC)
                                want_crc_errors = want_crc_errors + 1;
                        end
                    end else
                        for (k = 0; k < 6; k = k + 1)
                            if (objects[k] !== 64'd0)
                                note("object word of an unused lane", objects[k], 0);
                end
                trailer_used[number % EVENTS] = fifo_wr_data[0];
                trailer_good[number % EVENTS] = fifo_wr_data[1];
                trailer_seen[number % EVENTS] = 1'b1;
                trailers     = trailers + 1;
                object_count = 0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // local bus
    // ------------------------------------------------------------------------

    reg  [2:0]  code;
    reg  [31:0] value;

    task access;
        input        we;
        input [15:0] address;
        input [31:0] data;
        integer waited;
        begin
            lb_we    = we;
            lb_addr  = address;
            lb_wdata = data;
            lb_req   = 1'b1;
            @(posedge clk); #1;
            lb_req = 1'b0;
            waited = 0;
            while (!lb_ack && waited < 1000) begin
                @(posedge clk); #1;
                waited = waited + 1;
            end
            if (!lb_ack)
                note("no lb_ack", address, 0);
            code  = lb_code;
            value = lb_rdata;
            @(posedge clk); #1;
        end
    endtask

    task expect_code;
        input [8*48-1:0] what;
        input [2:0]      want;
        begin
            if (code !== want)
                note(what, code, want);
        end
    endtask

    task read_expect;
        input [8*48-1:0] what;
        input [15:0]     address;
        input [31:0]     want;
        begin
            access(1'b0, address, 32'd0);
            if (code !== OK || value !== want)
                note(what, {code, value}, {OK, want});
        end
    endtask

    // waits until the given phase
    task at_phase;
        input integer target;
        begin
            @(posedge clk);
            while (phase != target)
                @(posedge clk);
            #1;
        end
    endtask

    task write_playback;
        input enable;
        input integer last;
        begin
            at_phase(40);
            access(1'b1, PLAYBACK, {7'd0, last[8:0], 15'd0, enable});
            expect_code("PLAYBACK write", OK);
            want_enable  = enable;
            pending_last = last;
        end
    endtask

    task write_loop;
        input integer words;
        integer k;
        begin
            for (k = 0; k < words; k = k + 1) begin
                access(1'b1, PLAY_MEMORY + k, play_memory[k]);
                expect_code("playback memory write", OK);
            end
        end
    endtask

    // waits for the lane to reach ALIGNED and checks its offset
    task wait_aligned;
        input integer offset;
        integer events;
        begin
            events = 0;
            while (lane_state != 2'd2 && events < 60) begin
                at_phase(60);
                events = events + 1;
            end
            if (lane_state != 2'd2)
                note("lane state after 60 events", lane_state, 2);
            read_expect("LANE_STATE", LANE_STATE, 32'd2);
            read_expect("LANE_OFFSET", LANE_OFFSET, offset);
            lane_offset_now = offset;
        end
    endtask

    // ------------------------------------------------------------------------
    // spy capture and its layout
    // ------------------------------------------------------------------------

    integer spy_first_tag;

    task capture;
        integer waited;
        integer arm_tag;
        begin
            at_phase(50);
            arm_tag = tag;
            access(1'b1, SPY, 32'd1);
            expect_code("SPY arm", OK);
            access(1'b0, SPY, 32'd0);
            if (code !== OK || value[0] !== 1'b1)
                note("SPY busy after the arm", {code, value}, 1);
            access(1'b0, SPY_MEMORY + 3, 32'd0);
            expect_code("spy memory read while SPY busy", BUSY);
            at_phase(70);
            access(1'b1, SPY, 32'd1);
            expect_code("SPY arm while SPY busy", BUSY);
            waited = 0;
            value  = 32'd1;
            while (value[0] && waited < 60) begin
                at_phase(20);
                access(1'b0, SPY, 32'd0);
                waited = waited + 1;
            end
            if (value[0] || value[13:8] != 6'd32)
                note("SPY busy and frames captured after 60 events", value, 32'h2000);
            spy_first_tag = (arm_tag + 1) % 256;
        end
    endtask

    task check_capture;
        integer     f;
        integer     k;
        integer     number;
        reg [31:0]  word [0:15];
        reg [431:0] frame;
        reg [4:0]   offset;
        reg [7:0]   want_tag;
        begin
            for (f = 0; f < 32; f = f + 1) begin
                for (k = 0; k < 16; k = k + 1) begin
                    access(1'b0, SPY_MEMORY + 16 * f + k, 32'd0);
                    if (code !== OK)
                        note("spy memory read", code, OK);
                    word[k] = value;
                end
                want_tag = spy_first_tag + f;
                if (word[14][7:0] !== want_tag)
                    note("spy frame event tag", {f[7:0], word[14][7:0]}, {f[7:0], want_tag});

                // the event of the frame from its board tag
                number = event_number - ((tag - word[14][7:0] + 256) % 256);
                offset = word[13][4:0];
                frame  = frame_at(number, $signed(offset));
                if (word[13][14] && $signed(offset) !== lane_offset_now)
                    note("spy frame offset", offset, lane_offset_now);
                for (k = 0; k < 13; k = k + 1)
                    if (word[k] !== frame[431 - 32 * k -: 32])
                        note("spy frame word", {f[7:0], k[7:0], word[k]}, {f[7:0], k[7:0], frame[431 - 32 * k -: 32]});
                if (word[13][31:16] !== frame[15:0])
                    note("spy CRC field", word[13][31:16], frame[15:0]);
                if (word[13][15] !== frame_good(frame))
                    note("spy good bit", {f[7:0], word[13][15]}, {f[7:0], frame_good(frame)});
                if (!trailer_seen[number % EVENTS] || word[13][14] !== trailer_used[number % EVENTS])
                    note("spy used bit against the lane FIFO trailer", {f[7:0], word[13][14]},
                         {f[7:0], trailer_used[number % EVENTS]});
                if (word[13][13:5] !== 9'd0 || word[14][31:8] !== 24'd0 || word[15] !== 32'd0)
                    note("spy unused bits", {word[13][13:5], word[14][31:8]}, 0);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // sequence
    // ------------------------------------------------------------------------

    integer     k;
    reg [431:0] frame_last;

    initial begin
        if ($test$plusargs("dump")) begin
            $dumpfile("tb_lane_rx_mem.vcd");
            $dumpvars(0, tb_lane_rx_mem);
        end

        begin_test("bench CRC of an all-zero frame");
        if (crc16(416'd0) !== 16'h4685)
            note("CRC-16 of 416 zero bits", crc16(416'd0), 16'h4685);
        end_test;

        // A reset that ends in the middle of an event, as a lane reset does.
        // From the next slot 0 on, the lane writes seven entries per event.
        begin_test("lane outputs and FIFO entries after a reset that ends mid-event");
        repeat (40) @(posedge clk);
        #1;
        rst = 1'b0;
        repeat (2) @(posedge clk);
        #1;
        checking = 1'b1;
        repeat (3) at_phase(60);
        if (unknown_cycles > 0)
            $display("  %0s: lane outputs unknown in %0d cycles", test_name, unknown_cycles);
        end_test;

        // counting starts from a cleared bank
        counter_clear = 1'b1;
        @(posedge clk);
        #1;
        counter_clear   = 1'b0;
        crc_errors      = 0;
        bad_frames      = 0;
        unlocks         = 0;
        locks           = 0;
        want_crc_errors = 0;
        want_bad_frames = 0;
        at_phase(60);

        // ---------------------------------------------------------------- idle memory
        begin_test("playback memory written and read back while idle");
        read_expect("PLAYBACK after reset", PLAYBACK, 32'd0);
        load_loop(4, 5, 0);
        check_loop_window(2, 5);
        check_loop_window(4, 5);
        write_loop(54);
        for (k = 0; k < 54; k = k + 9)
            read_expect("playback memory word", PLAY_MEMORY + k, play_memory[k]);
        read_expect("playback memory word 53", PLAY_MEMORY + 53, play_memory[53]);
        end_test;

        // ---------------------------------------------------------------- replay to alignment
        begin_test("playback loop of 27 words aligns the lane at offset 5");
        write_playback(1'b1, 26);
        at_phase(20);
        read_expect("PLAYBACK enabled and active", PLAYBACK, {7'd0, 9'd26, 14'd0, 2'b11});
        wait_aligned(5);
        if (lane_offset !== 5'd5)
            note("lane_offset output", lane_offset, 5);
        at_phase(30);
        at_phase(30);
        frame_last = frame_at(event_number - 1, 5);
        read_expect("LANE_LAST after good frames", LANE_LAST,
                    {16'd0, frame_last[407:400], frame_last[415:408]});
        end_test;

        begin_test("playback memory read during replay is served");
        read_expect("playback memory word 7 during replay", PLAY_MEMORY + 7, play_memory[7]);
        read_expect("playback memory word 40 during replay", PLAY_MEMORY + 40, play_memory[40]);
        end_test;

        begin_test("playback memory write during replay is refused");
        access(1'b1, PLAY_MEMORY + 7, ~play_memory[7]);
        expect_code("playback memory write during replay", BUSY);
        read_expect("playback memory word 7 after the refused write", PLAY_MEMORY + 7, play_memory[7]);
        end_test;

        begin_test("spy capture of good frames");
        capture;
        check_capture;
        end_test;

        // ---------------------------------------------------------------- LAST changes
        begin_test("new LAST taken at the next loop start, bad frames in spy");
        while (event_pointer != 432)
            at_phase(10);
        write_playback(1'b1, 53);
        read_expect("PLAYBACK with the new LAST", PLAYBACK, {7'd0, 9'd53, 14'd0, 2'b11});
        capture;
        check_capture;
        if (lane_state !== 2'd2)
            note("lane state with one bad frame in four", lane_state, 2);
        end_test;

        begin_test("LAST shortened while the loop is past it");
        while (event_pointer != 864)
            at_phase(10);
        write_playback(1'b1, 26);
        repeat (8) at_phase(10);
        capture;
        check_capture;
        end_test;

        // ---------------------------------------------------------------- stop
        begin_test("cleared enable stops replay at the next frame start");
        capture_stop;
        end_test;

        begin_test("playback loop at offset -3 after the stop");
        load_loop(2, -3, 0);
        check_loop_window(2, -3);
        write_loop(27);
        write_playback(1'b1, 26);
        wait_aligned(-3);
        capture;
        check_capture;
        end_test;

        begin_test("lane counters against the bad frames seen");
        repeat (3) at_phase(60);
        if (crc_errors != want_crc_errors)
            note("cnt_crc_error pulses", crc_errors, want_crc_errors);
        if (bad_frames != want_bad_frames)
            note("cnt_bad_frame pulses", bad_frames, want_bad_frames);
        read_expect("CRC_ERRORS", CRC_ERRORS, want_crc_errors);
        read_expect("BAD_FRAMES", BAD_FRAMES, want_bad_frames);
        read_expect("UNLOCKS", UNLOCKS, unlocks);
        read_expect("LOCKS", LOCKS, locks);
        if (unlocks != 1 || locks != 2)
            note("unlock and lock pulses", {unlocks[31:0], locks[31:0]}, {32'd1, 32'd2});
        end_test;

        $display("tb_lane_rx_mem: %0d passed, %0d failed", passed, failed);
        if (failed > 0)
            $fatal(1, "tb_lane_rx_mem: failed");
        $finish;
    end

    // Replay is stopped with a capture running, so the spy shows the last
    // replayed frames and then the empty input. While active is still set
    // the memory stays refused.
    task capture_stop;
        begin
            at_phase(50);
            access(1'b1, SPY, 32'd1);
            expect_code("SPY arm", OK);
            spy_first_tag = (tag + 1) % 256;
            repeat (3) at_phase(10);
            write_playback(1'b0, 26);
            access(1'b0, PLAYBACK, 32'd0);
            if (code !== OK || value !== {7'd0, 9'd26, 14'd0, 2'b10})
                note("PLAYBACK with enable cleared, still active", {code, value}, {7'd0, 9'd26, 14'd0, 2'b10});
            access(1'b1, PLAY_MEMORY + 3, 32'h1234_5678);
            expect_code("playback memory write while active", BUSY);
            at_phase(20);
            read_expect("PLAYBACK after the stop", PLAYBACK, {7'd0, 9'd26, 14'd0, 2'b00});
            value = 32'd1;
            while (value[0]) begin
                at_phase(20);
                access(1'b0, SPY, 32'd0);
            end
            check_capture;
            read_expect("playback memory word 3 kept", PLAY_MEMORY + 3, play_memory[3]);
            if (lane_state === 2'd2)
                note("lane state on an empty input", lane_state, 0);
        end
    endtask

    initial begin
        #5_000_000;
        $display("FAIL time limit in %0s", test_name);
        $fatal(1, "tb_lane_rx_mem: time limit");
    end

endmodule
