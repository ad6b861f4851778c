// ============================================================================
// lane_rx.v : one input lane, alignment to lane FIFO
// ============================================================================

`include "pf_params.vh"

module lane_rx (
    input  wire        clk,
    input  wire        rst,
    input  wire [8:0]  phase,
    input  wire        phase_valid,
    input  wire [7:0]  tag,

    input  wire [3:0]  rx_nibble,
    output wire        delay_move,
    output reg         delay_direction,
    output reg         delay_loadn,
    input  wire        delay_cflag,

    output wire        fifo_wr,
    output wire [71:0] fifo_wr_data,

    output wire [1:0]  lane_state,
    output wire [3:0]  lane_step,
    output wire [6:0]  lane_tap,
    output reg  [4:0]  lane_offset,    // two's complement, -8 to 11
    output reg  [7:0]  last_tag,
    output reg  [7:0]  last_status,
    output reg         lane_tap_limit,
    output reg         cnt_crc_error,
    output reg         cnt_bad_frame,
    output reg         cnt_unlock,
    output reg         cnt_lock,
    output reg         cnt_masked,

    input  wire        mem_req,
    input  wire        mem_we,
    input  wire        mem_spy,
    input  wire [8:0]  mem_addr,
    input  wire [31:0] mem_wdata,
    output wire        mem_ack,
    output wire [31:0] mem_rdata,

    input  wire        play_enable,
    input  wire [8:0]  play_last,
    output reg         play_active,

    input  wire        spy_arm,
    output wire        spy_busy,
    output wire [5:0]  spy_frames
);

    localparam [15:0] SYNC = `PF_SYNC;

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

    // nibble at a one-hot shift of 0 to 8 bits from the newest chunk
    function [3:0] select_nibble;
        input [8:0]  shift;
        input [11:0] bits;
        integer      s;
        begin
            select_nibble = 4'd0;
            for (s = 0; s < 9; s = s + 1)
                select_nibble = select_nibble | ({4{shift[s]}} & bits[s +: 4]);
        end
    endfunction

    // one-hot shift to its number
    function [3:0] shift_number;
        input [8:1] shift;
        begin
            shift_number = {shift[8], |shift[7:4], |{shift[7:6], shift[3:2]},
                            |{shift[7], shift[5], shift[3], shift[1]}};
        end
    endfunction

    // CRC register after the sync field, loaded when a frame starts
    localparam [15:0] SYNC_CRC = crc_nibble(crc_nibble(crc_nibble(crc_nibble(
                                     `PF_CRC_INIT, SYNC[15:12]), SYNC[11:8]),
                                     SYNC[7:4]), SYNC[3:0]);

    localparam [8:0] SHIFT_ONE = 9'b0_0000_0010;

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    // The lane reset crosses the die from the central synchronizer, so it
    // ends in the first flop and only the second one fans out. The lane
    // leaves reset two cycles after its input falls, which is as soon as a
    // register access checked against that input can arrive.
    reg rst_input;
    reg rst_local;

    initial begin
        rst_input = 1'b1;
        rst_local = 1'b1;
    end

    always @(posedge clk) begin
        rst_input <= rst;
        rst_local <= rst_input;
    end

    // ------------------------------------------------------------------------
    // Nominal frame start
    // ------------------------------------------------------------------------

    // The first replayed nibble takes the place of the one sampled at phase
    // 0. The start is predicted from the last phase, so a reload of the
    // phase counter starts or stops a replay only at the next wrap.
    reg        nominal_start;
    wire [3:0] play_nibble;
    wire       play_running;

    // The memory keeps two flops of the playback flag: play_running steers
    // the line beside the lane, and play_memory is the memory side's own.
    // The register bank reads a copy of the memory side's flag a cycle late.
    wire       play_memory;

    always @(posedge clk)
        play_active <= play_memory;

    always @(posedge clk)
        nominal_start <= phase_valid & (phase == `PF_WORD_PERIOD - 1);

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------

    reg  [3:0]  rx_sample;
    reg  [8:0]  phase_delay;
    reg         valid_delay;
    reg  [3:0]  nibble;
    reg         stream_valid;
    reg  [7:0]  history;

    wire [3:0]  incoming = play_running ? play_nibble : rx_sample;

    always @(posedge clk) begin
        rx_sample    <= rx_nibble;
        phase_delay  <= phase;
        valid_delay  <= phase_valid;

        nibble       <= incoming;
        stream_valid <= valid_delay;

        history      <= {history[3:0], nibble};
    end

    // At phase p, window[11] is stream bit 4p-8 and window[0] bit 4p+3.
    // The chunk at shift s starts at bit 4p-s. window_next is the window
    // of the next cycle.
    wire [11:0] window      = {history, nibble};
    wire [11:0] window_next = {history[3:0], nibble, incoming};

    // phases 0 to 6 as a one-hot chain from the phase 0 decode
    reg  [6:0] early;

    // The frame sequencer runs through the lane reset and has no reset of
    // its own. An invalid stream and an empty phase chain from configuration
    // clear it in the first cycle.
    initial begin
        valid_delay  = 1'b0;
        stream_valid = 1'b0;
        early        = 7'd0;
    end

    always @(posedge clk)
        early <= {early[5:0], valid_delay & (phase_delay == 9'd0)};

    wire at_phase0 = early[0];
    wire at_phase2 = early[2];
    wire at_phase4 = early[4];
    wire at_phase5 = early[5];
    wire at_phase6 = early[6];

    // ------------------------------------------------------------------------
    // Sync search
    // ------------------------------------------------------------------------

    // A sync word at shift g ends in this cycle's chunk at shift g, after the
    // same chunk of the three cycles before. Its last chunk is compared one
    // cycle ahead on the incoming nibble, so every hit is a flop.
    //
    // Offsets o = 4*quarter - shift. Offsets -8 to 0 are all taken at
    // phase 3 with shifts 8 to 0, so no frame starts before the judgement of
    // a frame at offset 9 to 11, which falls in phase 3. Shifts 4 to 8 at
    // phase 3 are the hits of phases 2 and 1 at shifts 0 to 3 and 0.
    reg  [3:0] sync_first;
    reg  [3:0] sync_pair;
    reg  [3:0] sync_pair_window;
    reg  [3:0] sync_hit;
    reg        sync_hit_before;
    wire [3:0] window_hit_next;

    reg  [8:0] lock_select;
    reg  [1:0] lock_quarter;

    // shifts in the window one cycle after the pair is found
    wire [3:0] window_ahead = {{3{early[1] | early[2] | early[3] | early[4]}},
                               early[1] | early[2] | early[3]};

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : compare
            wire [3:0] chunk      = window[3+g:g];
            wire [3:0] chunk_next = window_next[3+g:g];
            wire       pair_next  = sync_first[g] & (chunk == SYNC[11:8]);
            wire       ends_next  = (chunk == SYNC[7:4]) & (chunk_next == SYNC[3:0]);

            always @(posedge clk) begin
                sync_first[g]       <= (chunk == SYNC[15:12]);
                sync_pair[g]        <= pair_next;
                sync_pair_window[g] <= pair_next & window_ahead[g];
                sync_hit[g]         <= sync_pair[g] & ends_next;
            end

            assign window_hit_next[g] = sync_pair_window[g] & ends_next;
        end
    endgenerate

    // The sync word cannot overlap itself at a shift of 1 to 15 bits, so
    // at most one shift of a phase hits and no priority is needed. The
    // earliest phase with a hit holds the smallest offset.
    reg        late_found;
    reg  [3:0] late_select;
    reg        early_found;
    reg  [4:0] early_select;
    reg        lock_found_early;

    always @(posedge clk) begin
        sync_hit_before <= sync_hit[0];

        late_found   <= |window_hit_next;
        late_select  <= window_hit_next;
        early_found  <= at_phase2 & (|sync_hit | sync_hit_before);
        early_select <= {5{at_phase2}} & {sync_hit_before, sync_hit};

        lock_found_early <= |(lock_select[8:4] & {sync_hit_before, sync_hit});
    end

    wire       candidate    = late_found | early_found;
    wire [8:0] hit_select   = {early_select, late_select};
    wire [1:0] hit_quarter  = {at_phase5 | at_phase6, at_phase4 | at_phase6};
    wire       lock_hit     = |(lock_select[3:0] & sync_hit) | lock_found_early;

    // ------------------------------------------------------------------------
    // Frame sequencer
    // ------------------------------------------------------------------------

    reg        period_open;
    reg        seeking;
    reg        running;
    reg        first;
    reg  [6:0] step;
    reg        last_nibble;
    reg        frame_end;
    reg  [1:0] frame_quarter;
    reg        frame_used;
    reg        frame_sync;
    reg        frame_valid;
    reg  [8:0] shift_select;
    reg        at_lock;

    reg        state_scan;
    reg        state_centre;
    reg        state_lock;
    reg        state_aligned;
    reg  [7:0] header_tag;
    reg  [7:0] header_status;

    wire judge = frame_end;
    reg  crc_good;
    wire frame_good = frame_sync & crc_good;

    // A frame at offset 9 to 11 is judged in phase 3, where the next frame
    // may start, so the start sees the state it leaves. That state is
    // worked out with the last nibble, a cycle ahead.
    reg  aligned_after;

    wire enter_aligned = judge & aligned_after & state_lock;
    wire aligned_now   = ~rst_local & (judge ? aligned_after : state_aligned);

    // a new lock starts its first frame at a later phase than the judge
    wire lock_due   = at_lock & ~enter_aligned;
    wire start      = seeking & (aligned_now ? lock_due : (candidate | at_phase6));
    wire start_hit  = seeking & ~aligned_now & candidate;
    wire start_miss = seeking & ~aligned_now & ~candidate & at_phase6;
    wire revert     = judge & ~aligned_after;

    // A running frame meets phase 0 exactly at step 104-quarter, so phase 0
    // at any other step is a reload of the phase counter.
    wire phase_jump = at_phase0 & running & (step != 7'd104 - {5'd0, frame_quarter});

    // The next frame is read at the locked shift, or at offset 11 while
    // searching.
    wire to_offset11 = start_miss | revert | (~running & ~aligned_now);

    // step 103 follows
    wire last_next = stream_valid & running & ~frame_end & ~start & (step == 7'd102);

    // Loads that depend on the search are written as gates rather than
    // constant assignments, so that synthesis does not turn their conditions
    // into a flop's LSR. Every LSR here comes straight from a flop.
    always @(posedge clk) begin
        period_open <= stream_valid & (period_open | at_phase0);
        seeking     <= stream_valid & ~start & (seeking | (at_phase2 & period_open));
        running     <= stream_valid & (start | (running & ~frame_end));
        first       <= start;
        step        <= {7{~start}} & (running ? step + 7'd1 : step);
        last_nibble <= last_next;
        frame_end   <= stream_valid & last_nibble & ~start;
        frame_valid <= start | (frame_valid & ~phase_jump);
        // none in the cycle after a judgement, which may move the lock
        at_lock     <= ~frame_end & early[2 + lock_quarter];

        if (start) begin
            frame_used <= aligned_now;
            frame_sync <= aligned_now ? lock_hit : candidate;
        end

        frame_quarter <= ({2{start_hit}} & hit_quarter) | {2{start_miss}}
                       | ({2{~start_hit & ~start_miss}} & frame_quarter);

        shift_select <= ({9{start_hit}} & hit_select)
                      | ({9{~start_hit & to_offset11}} & SHIFT_ONE)
                      | ({9{~start_hit & ~to_offset11}} & shift_select);
    end

    // ------------------------------------------------------------------------
    // Bit alignment
    // ------------------------------------------------------------------------

    // nibble_ahead is the next cycle's nibble at the current shift, which is
    // this cycle's nibble from step 1 on. It gives the last nibble of a frame
    // to the CRC check from a flop.
    wire [3:0] nibble_now = select_nibble(shift_select, window);
    reg  [3:0] nibble_ahead;

    always @(posedge clk)
        nibble_ahead <= select_nibble(shift_select, window_next);

    // the judged cycle of a lost lock is read at offset 11 already
    wire [3:0] nibble_recent = revert ? window[4:1] : nibble_now;

    // ------------------------------------------------------------------------
    // Frame assembly and CRC
    // ------------------------------------------------------------------------

    reg  [63:0] assembly;
    reg         assembly_clear;
    reg  [15:0] recent;
    reg  [15:0] recent_before;
    reg  [15:0] lane_header;
    reg  [15:0] crc;

    // The CRC runs a nibble behind, on recent[3:0]. At the last step it has
    // taken the frame up to the third last nibble, and the received CRC
    // leaves a zero residue exactly when the register equals the last two
    // nibbles followed by eight zero bits.
    wire residue_zero = (crc == {recent[3:0], nibble_ahead, 8'h00});

    always @(posedge clk) begin
        // objects read as zero when the lane is not used
        assembly_clear <= ~(start ? aligned_now : frame_used) | last_next;

        if (assembly_clear)
            assembly <= 64'd0;
        else if (running)
            assembly <= {assembly[59:0], nibble_now};

        recent <= ({16{start_hit}} & SYNC) | ({16{~start_hit}} & {recent[11:0], nibble_recent});

        // nibbles shifted out of recent, for the spy words
        recent_before <= {recent_before[11:0], recent[15:12]};

        if (running && step == 7'd4)
            lane_header <= recent;

        if (first)
            crc <= SYNC_CRC;
        else if (running)
            crc <= crc_nibble(crc, recent[3:0]);

        crc_good <= residue_zero;
    end

    // ------------------------------------------------------------------------
    // Lane FIFO writes
    // ------------------------------------------------------------------------

    reg         write_pending;
    reg         write_trailer;
    reg  [2:0]  write_slot;

    // slot k is complete after step 19+16k
    wire slot_done = running & (step[3:0] == 4'd3) & (step[6:4] != 3'd0)
                   & (step[6:4] != 3'd7);

    always @(posedge clk) begin
        write_pending <= slot_done | last_nibble;
        write_trailer <= last_nibble;
        write_slot    <= last_nibble ? 3'd6 : step[6:4] - 3'd1;
    end

    wire [18:0] trailer = {frame_valid, lane_header[7:0], lane_header[15:8],
                           frame_good, frame_used};

    assign fifo_wr      = write_pending & phase_valid;
    assign fifo_wr_data = {1'b0, write_trailer, write_slot, 3'b000,
                           assembly[63:19],
                           write_trailer ? trailer : assembly[18:0]};

    // ------------------------------------------------------------------------
    // Masked events
    // ------------------------------------------------------------------------

    // The trailer of an unused or bad frame masks the lane for its event. A
    // frame that met the lane reset at any time is not counted.
    reg frame_reset;

    always @(posedge clk) begin
        frame_reset <= rst_local | (frame_reset & ~start);
        cnt_masked  <= fifo_wr & write_trailer & ~(frame_used & frame_good)
                     & ~frame_reset & ~rst_local;
    end

    // ------------------------------------------------------------------------
    // Alignment state machine
    // ------------------------------------------------------------------------

    reg  [3:0] align_count;
    reg  [4:0] run_length;
    reg  [4:0] best_length;
    reg  [3:0] best_end;
    reg  [3:0] centre;
    reg        centre_pending;

    // Flags of the counters and states trail them by a cycle or two, which
    // is harmless because judgements are a frame apart.
    reg        scan_last;
    reg        scan_last_empty;
    reg        fail_to_scan;
    reg        count_lock_last;
    reg        count_bad_last;
    reg        run_beats_best;
    reg  [3:0] run_half;
    reg        keep_if_good;
    reg        keep_if_bad;

    wire [4:0] run_longer = run_length + 5'd1;

    always @(posedge clk) begin
        scan_last       <= state_scan & (align_count == 4'd15);
        scan_last_empty <= state_scan & (align_count == 4'd15) & (best_length == 5'd0);
        fail_to_scan    <= state_lock | scan_last_empty;
        count_lock_last <= (align_count == 4'd2);
        count_bad_last  <= (align_count == 4'd3);
        run_beats_best  <= (run_length >= best_length);
        run_half        <= run_longer[4:1];
        keep_if_good    <= state_aligned | (state_lock & count_lock_last);
        keep_if_bad     <= state_aligned & ~count_bad_last;

        aligned_after   <= (frame_sync & residue_zero) ? keep_if_good : keep_if_bad;
    end

    wire to_centre = scan_last & ~(scan_last_empty & ~frame_good);
    wire to_scan   = (fail_to_scan & ~frame_good) | (state_aligned & ~aligned_after);
    wire count_end = scan_last | state_centre | to_scan | (state_lock & aligned_after)
                   | (state_aligned & frame_good);
    wire new_best  = state_scan & frame_good & run_beats_best;
    wire new_lock  = frame_good & (state_scan | state_lock);

    // The register bank reads the last header a cycle late, so that the
    // header flops and their enable stay beside the receiver.
    always @(posedge clk) begin
        last_tag    <= header_tag;
        last_status <= header_status;
    end

    always @(posedge clk) begin
        cnt_crc_error  <= ~rst_local & judge & frame_used & frame_sync & ~crc_good;
        cnt_bad_frame  <= ~rst_local & judge & frame_used & ~frame_good;
        cnt_lock       <= ~rst_local & enter_aligned;
        cnt_unlock     <= ~rst_local & judge & state_aligned & ~aligned_after;
        centre_pending <= ~rst_local & judge & to_centre;

        if (rst_local) begin
            state_scan    <= 1'b1;
            state_centre  <= 1'b0;
            state_lock    <= 1'b0;
            state_aligned <= 1'b0;
            align_count   <= 4'd0;
            lock_quarter  <= 2'd0;
            lock_select   <= 9'd1;
            run_length    <= 5'd0;
            best_length   <= 5'd0;
            best_end      <= 4'd0;
            centre        <= 4'd0;
            header_tag    <= 8'h00;
            header_status <= 8'h00;
        end else if (judge) begin
            // the CENTRE frame falls in the move, so it is not judged
            state_scan    <= to_scan | (state_scan & ~scan_last);
            state_centre  <= to_centre;
            state_lock    <= state_centre | (state_lock & ~to_scan & ~aligned_after);
            state_aligned <= (state_lock & aligned_after) | (state_aligned & aligned_after);
            align_count   <= {4{~count_end}} & (align_count + 4'd1);

            if (new_lock) begin
                lock_quarter <= frame_quarter;
                lock_select  <= shift_select;
            end

            if (state_scan)
                run_length <= {5{frame_good}} & run_longer;

            // centre of the longest run, best_end - best_length / 2
            if (new_best) begin
                best_length <= run_longer;
                best_end    <= align_count;
                centre      <= align_count - run_half;
            end

            if (frame_good && !state_centre) begin
                header_tag    <= lane_header[15:8];
                header_status <= lane_header[7:0];
            end
        end else if (centre_pending) begin
            run_length  <= 5'd0;
            best_length <= 5'd0;
            best_end    <= centre;
        end
    end

    // offset = 4*quarter - shift, two's complement
    wire [3:0] lock_shift = shift_number(lock_select[8:1]);

    always @(posedge clk)
        lane_offset <= {1'b0, lock_quarter, 2'b00} - {1'b0, lock_shift};

    assign lane_state = {state_aligned | state_centre, state_lock | state_centre};
    assign lane_step  = align_count;

    // ------------------------------------------------------------------------
    // Delay control
    // ------------------------------------------------------------------------

    // The move to the centre starts from tap 120, down for settings 8 to 15
    // or after a reload to tap 0 and up for settings 0 to 7. That is at most
    // 56 moves, the last 58 cycles after the SCAN(15) judgement, well inside
    // the CENTRE frame. At two cycles per move it would take 112 cycles and
    // run into the LOCK(0) frame.
    reg  [6:0] tap;
    reg        tap_cleared;
    reg        move_toggle;
    reg        move_follow;

    // SCAN(k) sits at tap 8k, CENTRE, LOCK and ALIGNED at the centre kept in best_end
    wire [6:0] tap_goal   = {state_scan ? align_count : best_end, 3'b000};
    wire       tap_reload = rst_local | (judge & to_scan) | (centre_pending & ~centre[3]);
    wire       tap_step   = delay_loadn & ~centre_pending & ~judge & ~rst_local
                          & (tap != tap_goal);

    // The tap register follows the LOADN pulse a cycle later, while no move
    // can be made.
    always @(posedge clk) begin
        delay_loadn <= ~tap_reload;
        tap_cleared <= tap_reload;

        move_toggle <= ~rst_local & (move_toggle ^ tap_step);

        if (tap_cleared)
            tap <= 7'd0;
        else if (tap_step)
            tap <= tap + {{6{delay_direction}}, 1'b1};

        delay_direction <= ~rst_local & ~(judge & to_scan)
                         & (centre_pending ? centre[3] : delay_direction);

        lane_tap_limit <= ~rst_local & (lane_tap_limit | (tap_step & delay_cflag));
    end

    // DELAYF moves one tap on each falling edge of MOVE. The falling-edge
    // copy ends each pulse half a cycle after it starts, so MOVE can fall
    // once per cycle, which a rising-edge register alone cannot do. The
    // two flops never change together, so the XOR does not glitch. The
    // path into move_follow has half a cycle.
    always @(negedge clk)
        move_follow <= move_toggle;

    assign delay_move = move_toggle ^ move_follow;
    assign lane_tap   = tap;

    // ------------------------------------------------------------------------
    // Spy words
    // ------------------------------------------------------------------------

    // A record opens in the cycle after a frame start, which comes after the
    // judgement of the frame before. It takes words 14 and 15 first, then
    // word k at step 8k+4 and word 13 after the judgement. The first record
    // waits for a phase 0 after the arm, so a capture begins with the frame
    // of the next nominal frame start.
    reg         first_after;
    reg  [7:0]  start_tag;
    reg  [4:0]  frame_offset;
    reg         spy_write;
    reg  [3:0]  spy_word;
    reg  [31:0] spy_data;

    wire word_due = running & (step[2:0] == 3'd4) & (step[6:3] <= 4'd12);

    always @(posedge clk) begin
        first_after  <= first;
        frame_offset <= {1'b0, frame_quarter, 2'b00} - {1'b0, shift_number(shift_select[8:1])};
        if (start)
            start_tag <= tag;

        spy_write <= word_due | judge | first | first_after;

        if (judge) begin
            spy_word <= 4'd13;
            spy_data <= {recent, frame_good, frame_used, 9'd0, frame_offset};
        end else if (first) begin
            spy_word <= 4'd14;
            spy_data <= {24'd0, start_tag};
        end else if (first_after) begin
            spy_word <= 4'd15;
            spy_data <= 32'd0;
        end else begin
            spy_word <= step[6:3];
            spy_data <= {recent_before, recent};
        end
    end

`ifndef SYNTHESIS
    // The tag arrives one cycle behind the phase counter and changes only in
    // the cycle of phase 0, so no frame may start there. The frame
    // sequencer runs a few cycles behind the phase, and a reload moves the
    // phase under it, so the check waits for eight steady phases.
    reg  [8:0] check_phase;
    reg  [3:0] check_steady;
    wire       check_step = phase_valid &&
                            phase == ((check_phase == `PF_WORD_PERIOD - 1) ? 9'd0 : check_phase + 9'd1);

    initial check_steady = 4'd0;

    always @(posedge clk) begin
        check_phase <= phase;
        if (!check_step)
            check_steady <= 4'd0;
        else if (check_steady != 4'd15)
            check_steady <= check_steady + 4'd1;
    end

    always @(posedge clk)
        if (start && phase == 9'd0 && check_step && check_steady >= 4'd8)
            $error("lane_rx: frame start at phase 0, where the tag is a cycle old");
`endif

    // ------------------------------------------------------------------------
    // Playback and spy memories
    // ------------------------------------------------------------------------

    lane_mem memories (
        .clk             (clk),
        .rst             (rst_local),
        .port_rst        (rst),
        .mem_req         (mem_req),
        .mem_we          (mem_we),
        .mem_spy         (mem_spy),
        .mem_addr        (mem_addr),
        .mem_wdata       (mem_wdata),
        .mem_ack         (mem_ack),
        .mem_rdata       (mem_rdata),
        .play_enable     (play_enable),
        .play_last       (play_last),
        .play_active     (play_memory),
        .play_lane       (play_running),
        .play_frame_end  (nominal_start),
        .play_nibble     (play_nibble),
        .spy_arm         (spy_arm),
        .spy_busy        (spy_busy),
        .spy_frames      (spy_frames),
        .spy_frame_start (nominal_start),
        .spy_record_end  (first),
        .spy_write       (spy_write),
        .spy_word        (spy_word),
        .spy_data        (spy_data)
    );

endmodule
