// ============================================================================
// tb_event_phase.v : event phase counter, directed marker cases
// ============================================================================

`timescale 1ps / 1ps

module tb_event_phase;

    localparam PERIOD = 108;

    reg        clk = 1'b0;
    reg        rst = 1'b1;
    reg        marker_toggle = 1'b1;
    reg  [7:0] marker_tag = 8'hFF;

    wire [8:0] phase;
    wire       phase_valid;
    wire [7:0] tag;
    wire       phase_error;

    event_phase #(
        .PERIOD (PERIOD)
    ) dut (
        .clk           (clk),
        .rst           (rst),
        .marker_toggle (marker_toggle),
        .marker_tag    (marker_tag),
        .phase         (phase),
        .phase_valid   (phase_valid),
        .tag           (tag),
        .phase_error   (phase_error)
    );

    always #4167 clk = ~clk;

    integer errors       = 0;
    integer error_pulses = 0;

    always @(posedge clk)
        if (phase_error)
            error_pulses = error_pulses + 1;

    // phase reads 0 until the counter is loaded
    integer idle_phase_errors = 0;

    always @(negedge clk)
        if (!phase_valid && phase != 9'd0)
            idle_phase_errors = idle_phase_errors + 1;

    task fail;
        input [8*48-1:0] text;
        begin
            $display("FAIL %0t: %0s (phase %0d valid %0d tag %02h)", $time, text, phase, phase_valid, tag);
            errors = errors + 1;
        end
    endtask

    // Stimulus and checks on the falling edge. A marker sent at one falling
    // edge shows as phase 0 three falling edges later.
    task cycles;
        input integer count;
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                @(negedge clk);
        end
    endtask

    task send_marker;
        input [7:0] event_tag;
        begin
            marker_tag    = event_tag;
            marker_toggle = ~marker_toggle;
        end
    endtask

    initial begin
        // ------------------------------------------------------------ reset
        // The toggle is 1 through reset. A synchronizer cleared by reset
        // would see an edge when the reset ends.
        cycles(10);
        rst = 1'b0;
        cycles(20);
        if (phase_valid) fail("valid without a marker");

        // ------------------------------------------------------------ first marker loads
        send_marker(8'h00);
        cycles(2);
        if (phase_valid) fail("loaded too early");
        cycles(1);
        if (phase != 0 || !phase_valid) fail("load three cycles after the marker");
        if (tag != 8'h00) fail("tag of the first marker");

        // ------------------------------------------------------------ free run
        cycles(PERIOD);
        if (phase != 0) fail("free-running period");
        if (tag != 8'h01) fail("tag follows the counter");

        // ------------------------------------------------------------ on time
        cycles(PERIOD - 3);
        send_marker(8'h02);
        cycles(3);
        if (phase != 0) fail("on-time marker");
        if (tag != 8'h02) fail("tag at the on-time marker");

        // ------------------------------------------------------------ one cycle early
        cycles(PERIOD - 4);
        send_marker(8'h03);
        cycles(3);
        if (phase != PERIOD - 1) fail("early marker moved the counter");
        cycles(1);
        if (phase != 0 || tag != 8'h03) fail("tag after the early marker");

        // ------------------------------------------------------------ one cycle late
        cycles(PERIOD - 2);
        send_marker(8'h04);
        cycles(3);
        if (phase != 1) fail("late marker moved the counter");
        if (tag != 8'h04) fail("tag at the late marker");
        if (error_pulses != 0) fail("error for a marker within one cycle");

        // ------------------------------------------------------------ two cycles late
        cycles(PERIOD - 2);
        send_marker(8'h05);
        cycles(3);
        if (phase != 0) fail("two-cycle error did not reload");
        if (!phase_error) fail("two-cycle error not flagged");
        if (tag != 8'h05) fail("tag after reload");

        // ------------------------------------------------------------ far off
        cycles(40);
        send_marker(8'h06);
        cycles(3);
        if (phase != 0) fail("far marker did not reload");
        if (!phase_error) fail("far marker not flagged");

        // ------------------------------------------------------------ early marker after a tag restart
        cycles(PERIOD - 4);
        send_marker(8'h00);
        cycles(3);
        if (phase != PERIOD - 1) fail("early restart marker moved the counter");
        cycles(1);
        if (phase != 0 || tag != 8'h00) fail("tag after the early restart marker");

        // ------------------------------------------------------------ reset mid-event
        cycles(30);
        rst = 1'b1;
        cycles(3);
        rst = 1'b0;
        cycles(2 * PERIOD);
        if (phase_valid) fail("valid after reset without a marker");
        send_marker(8'h07);
        cycles(3);
        if (phase != 0 || !phase_valid) fail("load after reset");
        if (tag != 8'h07) fail("tag after reset");
        if (error_pulses != 2) fail("reload after reset counted as error");

        // ------------------------------------------------------------ marker in reset
        cycles(20);
        rst = 1'b1;
        send_marker(8'h08);
        cycles(6);
        rst = 1'b0;
        cycles(PERIOD);
        if (phase_valid) fail("marker in reset loaded the counter");
        if (idle_phase_errors != 0) fail("phase not 0 before the counter was loaded");

        if (errors == 0)
            $display("PASS tb_event_phase");
        else
            $display("FAIL tb_event_phase: %0d errors", errors);
        $finish;
    end

endmodule
