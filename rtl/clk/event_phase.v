// ============================================================================
// event_phase.v : event phase counter of one clock domain
// ============================================================================

module event_phase #(
    parameter PERIOD = 108
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       marker_toggle,
    input  wire [7:0] marker_tag,
    output reg  [8:0] phase,
    output reg        phase_valid,
    output wire       valid_next,
    output reg  [7:0] tag,
    output reg        phase_error
);

    localparam [8:0] LAST = PERIOD - 1;

    // The synchronizer is never reset. A reset value differing from the
    // toggle would be taken for a marker when the reset ends.
    reg [2:0] toggle_sync;

    initial toggle_sync = 3'b000;

    always @(posedge clk)
        toggle_sync <= {toggle_sync[1:0], marker_toggle};

    wire marker = toggle_sync[2] ^ toggle_sync[1];

    // The event clock domain changes the tag with the toggle. A marker is
    // loaded two cycles after the toggle reaches the first synchronizer
    // stage, so the copy of the tag taken in every cycle holds the new tag
    // one cycle before it is loaded. The copy ends the crossing in a flop
    // with no logic before it, and the path into it is bounded by one period
    // of this clock.
    reg [7:0] tag_in;

    always @(posedge clk)
        tag_in <= marker_tag;

    // ---------------------------------------------------------------- phase flags
    // The counter keeps its own flags for phases LAST - 1, LAST and 0, set a
    // cycle ahead, so that the marker check and the tag enable are one gate
    // from flip-flops and share no decode with the users of the phase.
    reg at_before;    // phase == LAST - 1
    reg at_last;      // phase == LAST
    reg at_zero;      // phase == 0

    wire on_time = at_last | at_zero | at_before;
    wire reload  = marker & (~phase_valid | ~on_time);

    initial begin
        phase       = 9'd0;
        phase_valid = 1'b0;
        tag         = 8'd0;
        phase_error = 1'b0;
        at_before   = 1'b0;
        at_last     = 1'b0;
        at_zero     = 1'b1;
    end

    // A marker means phase 0 in the next cycle. One cycle either way is
    // accepted without touching the counter. The tag steps with the
    // counter. An accepted marker on or after phase 0 also rewrites it. An
    // early one is kept for a cycle and its tag taken at the step, because
    // after an event reset the marker's tag is not the step's.
    reg early;

    initial early = 1'b0;

    always @(posedge clk)
        early <= marker & at_before;

    always @(posedge clk) begin
        phase_error <= 1'b0;

        if (rst) begin
            phase       <= 9'd0;
            phase_valid <= 1'b0;
            tag         <= 8'd0;
            at_before   <= 1'b0;
            at_last     <= 1'b0;
            at_zero     <= 1'b1;
        end else if (reload) begin
            // phase 0 with its flags in the next cycle
            {phase, at_before, at_last, at_zero} <= {9'd0, 3'b001};
            phase_valid <= 1'b1;
            tag         <= tag_in;
            phase_error <= phase_valid;
        end else if (phase_valid) begin
            phase     <= at_last ? 9'd0 : phase + 9'd1;
            at_before <= ~at_last & (phase == LAST - 9'd2);
            at_last   <= at_before;
            at_zero   <= at_last;

            if (marker && !at_before)
                tag <= tag_in;
            else if (at_last)
                tag <= early ? tag_in : tag + 8'd1;
        end
    end

    // The next value of phase_valid, for copies that users keep beside
    // themselves. A copy registered from it equals phase_valid in every cycle.
    assign valid_next = ~rst & (reload | phase_valid);

endmodule
