// ============================================================================
// reset_pipe.v : local two-stage copy of a domain reset
// ============================================================================

module reset_pipe (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    // Each copy must stay a flop of its own near its loads. Without keep,
    // synthesis merges every copy of one reset back into a single driver.
    // A domain reset rises while the domain's clock may be stopped, as in a
    // clock loss, so both stages are set without a clock edge, and the units
    // behind the copy are in reset on the first edge back. Only the first
    // stage takes the incoming reset, which crosses the die. The second is
    // set by the first, so that the placer keeps it beside its loads.
    reg stage_first;
    reg stage_last;

    initial begin
        stage_first = 1'b1;
        stage_last  = 1'b1;
    end

    (* keep *)
    always @(posedge clk or posedge rst_in)
        if (rst_in)
            stage_first <= 1'b1;
        else
            stage_first <= 1'b0;

    (* keep *)
    always @(posedge clk or posedge stage_first)
        if (stage_first)
            stage_last <= 1'b1;
        else
            stage_last <= 1'b0;

    assign rst_out = stage_last;

endmodule
