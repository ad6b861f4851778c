// ============================================================================
// flag_copy.v : second flop of a flag, kept beside the logic it drives
// ============================================================================

// A flag whose loads lie far apart on the die has a flop for each group of
// loads. The copy is registered from the flag's next value, so it equals the
// flag in every cycle. keep stops synthesis from merging it with the flag
// or with other copies.
module flag_copy (
    input  wire clk,
    input  wire next,
    input  wire flag,
    output reg  copy
);

    initial copy = 1'b0;

    (* keep *) always @(posedge clk)
        copy <= next;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (copy !== flag)
            $error("flag_copy: copy %b differs from the flag %b", copy, flag);
`endif

    // flag is read by the assertion only
    wire unused = flag;

endmodule
