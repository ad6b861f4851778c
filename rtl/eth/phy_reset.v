// ============================================================================
// phy_reset.v : PHY reset from configuration and software hold
// ============================================================================

module phy_reset #(
    parameter integer CYCLES = 1250000
) (
    input  wire clk,
    input  wire hold,
    output reg  phy_reset_n
);

    localparam integer WIDTH = $clog2(CYCLES + 1);
    localparam integer LAST  = CYCLES - 1;

    // Only configuration starts the count, so a control reset leaves the
    // PHY and its link running.
    reg [WIDTH-1:0] count;
    reg             done;

    initial begin
        count       = {WIDTH{1'b0}};
        done        = 1'b0;
        phy_reset_n = 1'b0;
    end

    wire count_end = done || count == LAST[WIDTH-1:0];

    always @(posedge clk) begin
        if (!done)
            count <= count + 1'b1;
        done        <= count_end;
        phy_reset_n <= count_end && !hold;
    end

endmodule
