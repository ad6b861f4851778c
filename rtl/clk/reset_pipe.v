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
    reg stage_first;
    reg stage_last;

    initial begin
        stage_first = 1'b1;
        stage_last  = 1'b1;
    end

    (* keep *) always @(posedge clk) stage_first <= rst_in;
    (* keep *) always @(posedge clk) stage_last  <= stage_first;

    assign rst_out = stage_last;

endmodule
