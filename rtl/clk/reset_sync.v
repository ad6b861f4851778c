// ============================================================================
// reset_sync.v : reset hold level into a clock domain
// ============================================================================

module reset_sync (
    input  wire clk,
    input  wire hold,
    output wire rst
);

    // Asserted at once, so a domain whose clock has stopped is already in
    // reset on its first edge back. Released on the third clean edge.
    reg [2:0] chain;

    initial chain = 3'b111;

    // keep stops synthesis from merging two synchronizers of one hold
    (* keep *) always @(posedge clk or posedge hold)
        if (hold)
            chain <= 3'b111;
        else
            chain <= {chain[1:0], 1'b0};

    assign rst = chain[2];

endmodule
