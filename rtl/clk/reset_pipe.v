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
    // The copy is asserted with its input, without a clock edge, because a
    // domain reset rises while the domain's clock may be stopped, as in a
    // clock loss, and the units behind the copy must be in reset on the
    // first edge back.
    reg stage_first;
    reg stage_last;

    initial begin
        stage_first = 1'b1;
        stage_last  = 1'b1;
    end

    (* keep *)
    always @(posedge clk or posedge rst_in)
        if (rst_in) begin
            stage_first <= 1'b1;
            stage_last  <= 1'b1;
        end else begin
            stage_first <= 1'b0;
            stage_last  <= stage_first;
        end

    assign rst_out = stage_last;

endmodule
