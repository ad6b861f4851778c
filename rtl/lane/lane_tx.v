// ============================================================================
// lane_tx.v : one output lane, framing to the serializer
// ============================================================================

`include "pf_params.vh"

module lane_tx (
    input  wire        clk,
    input  wire        rst,
    input  wire [8:0]  phase,
    input  wire        phase_valid,
    input  wire [7:0]  tag,

    output reg  [3:0]  tx_nibble,

    output reg  [7:0]  ob_rd_tag,
    output reg  [2:0]  ob_rd_slot,
    input  wire [63:0] ob_rd_data,
    input  wire        ob_rd_present,

    output reg         cnt_schedule_error,
    output reg  [7:0]  last_tag,
    output reg  [7:0]  last_status,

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

    // nibble 0 of a frame is on tx_nibble at this word phase
    localparam integer START = `PF_OUT_FRAME_START % `PF_WORD_PERIOD;

    // The last nibble of a frame is prepared two phases before the start.
    // The boundary is predicted one phase ahead and confirmed by one phase
    // bit that is set at the boundary and clear after a reload to phase 0.
    localparam integer BOUNDARY = START - 2;
    localparam integer AHEAD    = BOUNDARY - 1;

    function integer low_bit;
        input integer value;
        integer       i;
        begin
            low_bit = 0;
            for (i = 8; i >= 0; i = i - 1)
                if (value[i])
                    low_bit = i;
        end
    endfunction

    localparam integer CHECK = low_bit(BOUNDARY);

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

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    // The word reset comes from one synchronizer for the whole bank edge.
    // Two local flops give that route a full cycle. The keep stops synthesis
    // from sharing them with the other lanes on the same reset.
    reg  [1:0] reset_pipe;
    wire       reset = reset_pipe[1];

    initial reset_pipe = 2'b11;

    (* keep *)
    always @(posedge clk)
        reset_pipe <= {reset_pipe[0], rst};

    // ------------------------------------------------------------------------
    // Frame position
    // ------------------------------------------------------------------------

    // step is the nibble prepared in this cycle, on tx_nibble in the next
    reg  [6:0] step;
    reg        step_last;
    reg        boundary_ahead;
    reg        after_last;
    reg  [1:0] periods;

    wire at_boundary = boundary_ahead & phase[CHECK];

    // No frame leaves before the phase counter has placed the first one,
    // so the framing never moves once it has started.
    reg  framing;

    always @(posedge clk)
        if (reset)
            framing <= 1'b0;
        else if (at_boundary)
            framing <= 1'b1;

    wire frame_end   = at_boundary | (step_last & framing);
    wire step_on     = ~frame_end & framing;

    always @(posedge clk) begin
        boundary_ahead <= phase_valid & (phase == AHEAD[8:0]);

        if (reset) begin
            step      <= 7'd107;
            step_last <= 1'b1;
        end else begin
            step      <= frame_end ? 7'd0 : step_on ? step + 7'd1 : step;
            step_last <= step_on & (step == 7'd106);
        end

        // whole event periods seen without a gap or a phase reload
        after_last <= phase_valid & (phase == `PF_WORD_PERIOD - 1);
        if (reset || !phase_valid)
            periods <= 2'd0;
        else if (phase == 9'd0)
            periods <= after_last ? (periods | {periods[0], 1'b1}) : 2'd1;
    end

    // ------------------------------------------------------------------------
    // Out buffer reads
    // ------------------------------------------------------------------------

    // The read port is asynchronous LUT RAM behind synchronized sequence
    // numbers, so its outputs are registered before any use. Each decision
    // is taken one cycle after the address was sampled, in the first cycle
    // of the frame for the header record and in the first nibble of a slot
    // for its candidate, and that nibble is sent straight from read_data.
    reg         present;
    reg  [63:0] read_data;

    always @(posedge clk) begin
        present   <= ob_rd_present;
        read_data <= ob_rd_data;
    end

    // The frame stands for the event of the period before. Its tag is kept
    // from that period's last phase rather than taken as tag minus one,
    // because the tag restarts at 8'h00 after an event-domain reset.
    reg  [7:0] frame_tag;

    always @(posedge clk)
        if (reset)
            frame_tag <= 8'h00;
        else if (phase_valid && phase == `PF_WORD_PERIOD - 1)
            frame_tag <= tag;

`ifndef SYNTHESIS
    // The tag arrives one cycle behind the phase counter, so the value
    // taken at the last phase must still hold in the cycle after it.
    always @(posedge clk)
        if (!reset && after_last && phase_valid && phase == 9'd0 && tag != frame_tag)
            $error("lane_tx: tag %0d changed at the last phase, frame tag %0d", tag, frame_tag);
`endif

`ifndef SYNTHESIS
    // the header read at step 87 and the frame start share one period
    initial
        if (`PF_OUT_FRAME_START / `PF_WORD_PERIOD != 1 || START + 86 < `PF_WORD_PERIOD)
            $error("lane_tx: frame tag changes between the header read and the frame start");
`endif

    reg        frame_start;
    reg        event_seen;
    reg        slot_take;
    reg        slot_first;
    reg        first_live;
    reg        frame_live;
    reg        crc_invert;

    wire take_ahead = step_on & (step[3:0] == 4'd6) & (step[6:4] <= 3'd5);
    wire live       = event_seen & present & read_data[8];
    wire slot_use   = first_live & present;
    wire slot_lost  = slot_first & frame_live & ~present;

    always @(posedge clk) begin
        event_seen <= at_boundary & (periods == 2'd3);

        if (reset) begin
            frame_start <= 1'b0;
            slot_take   <= 1'b0;
            slot_first  <= 1'b0;
            first_live  <= 1'b0;
        end else begin
            frame_start <= frame_end;
            slot_take   <= take_ahead;
            slot_first  <= slot_take & step_on;
            first_live  <= slot_take & step_on & frame_live;
        end
    end

    always @(posedge clk) begin
        cnt_schedule_error <= 1'b0;

        if (reset) begin
            ob_rd_tag  <= 8'h00;
            ob_rd_slot <= 3'd6;
            frame_live <= 1'b0;
            crc_invert <= 1'b0;
        end else begin
            // a missing header record sends the frame idle
            if (frame_start) begin
                cnt_schedule_error <= event_seen & ~present;
                frame_live         <= live;
            end

            // after the header went out, a missing slot inverts the CRC
            if (slot_lost) begin
                cnt_schedule_error <= 1'b1;
                crc_invert         <= 1'b1;
            end

            if (frame_end) begin
                crc_invert <= 1'b0;
                ob_rd_slot <= 3'd0;
            end else if (slot_take) begin
                ob_rd_slot <= ob_rd_slot + 3'd1;
                if (ob_rd_slot == 3'd5)
                    ob_rd_tag <= frame_tag;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame nibbles and CRC
    // ------------------------------------------------------------------------

    // The sync word and tag enter the slot register at the frame end and the
    // status byte one cycle later, and they shift out ahead of slot 0. A slot
    // is loaded behind its first nibble. The register has shifted out to
    // zero by each slot's first nibble, so that nibble is an OR.
    reg  [63:0] slot_word;
    reg  [15:0] crc;
    reg         crc_field;

    wire [7:0] status      = live ? {1'b0, read_data[12:9], read_data[15:13]} : 8'h80;
    wire [3:0] slot_nibble = slot_word[63:60] | (read_data[63:60] & {4{slot_use}});

    always @(posedge clk) begin
        if (slot_use)
            slot_word <= {read_data[59:0], 4'h0};
        else
            slot_word <= {slot_word[59:0], 4'h0};

        if (frame_start)
            slot_word[43:36] <= status;

        if (frame_end) begin
            slot_word[63:40] <= {SYNC, frame_tag};
            slot_word[31:0]  <= 32'd0;
        end
    end

    // CRC field over steps 104 to 107
    always @(posedge clk) begin
        if (reset)
            crc_field <= 1'b1;
        else
            crc_field <= step_on & (step >= 7'd103) & (step <= 7'd106);

        if (reset || frame_end)
            crc <= `PF_CRC_INIT;
        else if (!crc_field)
            crc <= crc_nibble(crc, slot_nibble);
        else
            crc <= {crc[11:0], 4'h0};
    end

    wire [3:0] frame_nibble = crc_field ? crc[15:12] ^ {4{crc_invert}} : slot_nibble;

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    wire [3:0] play_nibble;
    wire       play_running;

    // The memory keeps two flops of the playback flag: play_running steers
    // the line beside the lane, and play_memory is the memory side's own.
    // The register bank reads a copy of the memory side's flag a cycle late.
    wire       play_memory;

    always @(posedge clk)
        play_active <= play_memory;

    wire [3:0] line_nibble = play_running ? play_nibble : frame_nibble;

    always @(posedge clk)
        if (reset)
            tx_nibble <= 4'h0;
        else
            tx_nibble <= framing ? line_nibble : 4'h0;

    // ------------------------------------------------------------------------
    // Spy words and line status
    // ------------------------------------------------------------------------

    // line_recent ends with the nibble sent two steps earlier. Word k of a
    // frame (k < 13) is complete at step 8k+9. The CRC field (word 13) is
    // complete at step 5 of the next frame, so each record closes at step 6.
    // Words are written in the order 13, 14, 15, 0 to 12, so the word
    // number is a plain count.
    reg  [31:0] line_recent;
    reg         word_ready;
    reg         crc_ready;
    reg         tag_ready;
    reg         zero_ready;
    reg         header_wait;
    reg         header_ready;
    reg         spy_write;
    reg  [3:0]  spy_word;
    reg  [31:0] spy_data;
    reg  [7:0]  start_tag;

    wire word_ahead = step_on & (step[2:0] == 3'd0) & (step >= 7'd8) & (step <= 7'd104);

    always @(posedge clk) begin
        line_recent <= {line_recent[27:0], tx_nibble};
        if (frame_start)
            start_tag <= tag;

        word_ready   <= word_ahead;
        crc_ready    <= step_on & (step == 7'd4);
        tag_ready    <= crc_ready;
        zero_ready   <= tag_ready;
        header_wait  <= zero_ready;
        header_ready <= header_wait;

        spy_write <= word_ready | crc_ready | tag_ready | zero_ready;
        if (crc_ready)
            spy_word <= 4'd13;
        else if (spy_write)
            spy_word <= spy_word + 4'd1;

        // word 13 keeps the CRC field, word 14 the tag at the frame start
        spy_data[31:16] <= (tag_ready | zero_ready) ? 16'h0000 : line_recent[31:16];
        spy_data[15:8]  <= (crc_ready | tag_ready | zero_ready) ? 8'h00 : line_recent[15:8];
        spy_data[7:0]   <= tag_ready ? start_tag
                         : (crc_ready | zero_ready) ? 8'h00 : line_recent[7:0];

        if (reset) begin
            last_tag    <= 8'h00;
            last_status <= 8'h00;
        end else if (header_ready) begin
            last_tag    <= line_recent[15:8];
            last_status <= line_recent[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Playback and spy memories
    // ------------------------------------------------------------------------

    lane_mem memories (
        .clk             (clk),
        .rst             (reset),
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
        .play_frame_end  (frame_end),
        .play_nibble     (play_nibble),
        .spy_arm         (spy_arm),
        .spy_busy        (spy_busy),
        .spy_frames      (spy_frames),
        .spy_frame_start (frame_start),
        .spy_record_end  (tag_ready),
        .spy_write       (spy_write),
        .spy_word        (spy_word),
        .spy_data        (spy_data)
    );

endmodule
