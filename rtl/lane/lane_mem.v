// ============================================================================
// lane_mem.v : lane playback and spy memories with bus port
// ============================================================================

module lane_mem (
    input  wire        clk,
    input  wire        rst,
    input  wire        port_rst,

    // register bus
    input  wire        mem_req,
    input  wire        mem_we,
    input  wire        mem_spy,
    input  wire [8:0]  mem_addr,
    input  wire [31:0] mem_wdata,
    output reg         mem_ack,
    output reg  [31:0] mem_rdata,

    // playback
    input  wire        play_enable,
    input  wire [8:0]  play_last,
    output reg         play_active,
    output wire        play_lane,
    input  wire        play_frame_end,
    output wire [3:0]  play_nibble,

    // spy
    input  wire        spy_arm,
    output reg         spy_busy,
    output reg  [5:0]  spy_frames,
    input  wire        spy_frame_start,
    input  wire        spy_record_end,
    input  wire        spy_write,
    input  wire [3:0]  spy_word,
    input  wire [31:0] spy_data
);

    // Playback words sit at 0 to 511 and spy words at 512 to 1023 of one
    // memory, two DP16KD at 1024x18. Colliding accesses are refused on the
    // register side (playback write during replay, spy read during capture),
    // so no read-during-write bypass is built.
    (* ram_style = "block", no_rw_check *)
    reg  [31:0] memory [0:1023];

    // ------------------------------------------------------------------------
    // Bus port
    // ------------------------------------------------------------------------

    reg         bus_req;
    reg         bus_we;
    reg         bus_spy;
    reg  [8:0]  bus_addr;
    reg  [31:0] bus_wdata;
    reg  [31:0] bus_read;
    reg         bus_done;

    // The port is refused on the reset as it arrives, not on the lane's
    // delayed copy, so an access in the first cycle after a reset is served.
    always @(posedge clk) begin
        bus_req   <= mem_req & ~port_rst;
        bus_we    <= mem_we;
        bus_spy   <= mem_spy;
        bus_addr  <= mem_addr;
        bus_wdata <= mem_wdata;
    end

    // spy words are read-only
    always @(posedge clk)
        if (bus_req) begin
            if (bus_we && !bus_spy)
                memory[{bus_spy, bus_addr}] <= bus_wdata;
            bus_read <= memory[{bus_spy, bus_addr}];
        end

    always @(posedge clk) begin
        bus_done <= bus_req;
        mem_ack  <= bus_done & ~port_rst;
        if (bus_done)
            mem_rdata <= bus_read;
    end

    // ------------------------------------------------------------------------
    // Lane port
    // ------------------------------------------------------------------------

    // A spy write takes the port for one cycle and the replay fetch runs in
    // all other cycles. The lane must not write more than four spy words back
    // to back, so that a fetch of the next word lands before that word is due.
    reg         spy_recording;
    reg  [8:0]  play_fetch;
    reg  [31:0] lane_read;

    wire        lane_write   = spy_write & spy_recording;
    wire [9:0]  lane_address = lane_write ? {1'b1, spy_frames[4:0], spy_word}
                                          : {1'b0, play_fetch};

    always @(posedge clk) begin
        if (lane_write)
            memory[lane_address] <= spy_data;
        lane_read <= memory[lane_address];
    end

    // ------------------------------------------------------------------------
    // Playback
    // ------------------------------------------------------------------------

    reg         play_on;
    reg  [8:0]  play_last_local;
    reg         fetch_valid;
    reg  [31:0] play_word;
    reg  [31:0] play_shift;
    reg  [2:0]  play_count;
    reg  [8:0]  play_address;
    reg  [8:0]  play_stop;
    reg         play_wrap;

    always @(posedge clk) begin
        play_on         <= play_enable;
        play_last_local <= play_last;
        fetch_valid     <= ~lane_write;
        if (fetch_valid)
            play_word <= lane_read;
    end

    wire play_load = play_active & (play_count == 3'd7);

    // play_lane is a second flop of the same flag for the lane's line
    // multiplexer. The memory side and the lane sit apart on the die, and
    // one flop for both ends up far from one of them.
    wire play_next = ~rst & (play_frame_end ? play_on : play_active);

    initial play_active = 1'b0;

    always @(posedge clk)
        play_active <= play_next;

    flag_copy lane_copy (.clk(clk), .next(play_next), .flag(play_active), .copy(play_lane));

    // play_address is the word in play_shift and play_fetch the word after
    // it. LAST is taken whenever the loop starts again at word 0. While
    // playback is idle the loop is held at its start, with word 0 in
    // play_shift, so the frame end only sets play_active and its path from
    // the lane's frame timing ends in one flop.
    always @(posedge clk) begin
        if (!play_active) begin
            play_count   <= 3'd0;
            play_address <= 9'd0;
            play_stop    <= play_last_local;
        end else begin
            play_count <= play_count + 3'd1;
            if (play_load) begin
                play_address <= play_fetch;
                if (play_wrap)
                    play_stop <= play_last_local;
            end
        end

        if (!play_active || play_load)
            play_shift <= play_word;
        else
            play_shift <= {play_shift[27:0], 4'h0};

        // word 0 is fetched while idle, ready for the next start
        play_wrap <= (play_address == play_stop);
        if (!play_active || play_address == play_stop)
            play_fetch <= 9'd0;
        else
            play_fetch <= play_address + 9'd1;
    end

    assign play_nibble = play_shift[31:28];

    // ------------------------------------------------------------------------
    // Spy capture
    // ------------------------------------------------------------------------

    // spy_record_end closes one record and opens the next. The first record
    // opens at the first record end that comes with or after a frame start
    // seen after the arm, so a frame already under way is never recorded.
    reg spy_start;
    reg spy_primed;

    wire spy_open = spy_busy & ~spy_recording & (spy_primed | spy_frame_start) & spy_record_end;

    always @(posedge clk) begin
        spy_start <= spy_arm;

        // an arm during a capture is refused and the capture goes on
        if (rst) begin
            spy_busy      <= 1'b0;
            spy_primed    <= 1'b0;
            spy_recording <= 1'b0;
            spy_frames    <= 6'd0;
        end else if (spy_start && !spy_busy) begin
            spy_busy      <= 1'b1;
            spy_primed    <= 1'b0;
            spy_recording <= 1'b0;
            spy_frames    <= 6'd0;
        end else if (spy_open) begin
            spy_primed    <= 1'b0;
            spy_recording <= 1'b1;
        end else if (spy_recording && spy_record_end) begin
            spy_frames <= spy_frames + 6'd1;
            if (spy_frames == 6'd31) begin
                spy_busy      <= 1'b0;
                spy_recording <= 1'b0;
            end
        end else if (spy_busy && spy_frame_start) begin
            spy_primed <= 1'b1;
        end
    end

endmodule
