// ============================================================================
// clock_monitor.v : machine clock presence check in the control clock
// ============================================================================

module clock_monitor (
    input  wire        machine_clk,
    input  wire        control_clk,
    output reg         machine_ok,
    output reg         loss
);

    localparam QUIET_CYCLES   = 7'd64;
    localparam RETURN_TOGGLES = 8'd128;

    // The toggle runs on the pin, not on a PLL output, because a PLL keeps
    // running without its reference and its LOCK holds the last value.
    reg machine_toggle;

    initial machine_toggle = 1'b0;

    always @(posedge machine_clk)
        machine_toggle <= ~machine_toggle;

    // ---------------------------------------------------------------- crossing
    reg [2:0] toggle_sync;

    initial toggle_sync = 3'b000;

    always @(posedge control_clk)
        toggle_sync <= {toggle_sync[1:0], machine_toggle};

    wire toggled = toggle_sync[2] ^ toggle_sync[1];

    // ---------------------------------------------------------------- presence
    reg [6:0] quiet;
    reg [7:0] run;

    initial begin
        quiet = 7'd0;
        run   = 8'd0;
    end

    initial begin
        machine_ok = 1'b0;
        loss       = 1'b0;
    end

    // The loss pulse is formed beside the counter and passed on through a
    // second flop, because its users sit elsewhere on the die. It is one
    // cycle later than the drop of machine_ok.
    reg lost;

    initial lost = 1'b0;

    always @(posedge control_clk) begin
        lost <= quiet == QUIET_CYCLES && machine_ok;
        loss <= lost;
    end

    always @(posedge control_clk) begin
        if (toggled)
            quiet <= 7'd0;
        else if (quiet != QUIET_CYCLES)
            quiet <= quiet + 7'd1;

        if (quiet == QUIET_CYCLES) begin
            run        <= 8'd0;
            machine_ok <= 1'b0;
        end else if (toggled && run != RETURN_TOGGLES) begin
            run <= run + 8'd1;
            if (run == RETURN_TOGGLES - 8'd1)
                machine_ok <= 1'b1;
        end
    end

endmodule
