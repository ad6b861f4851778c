// ============================================================================
// clock_reset.v : PLLs, edge clocks, domain resets and event marker
// ============================================================================

`include "lane_map.vh"

module clock_reset (
    input  wire        machine_clk,
    input  wire        event_marker,
    input  wire        control_clk,

    // control domain
    input  wire        soft_reset_control,
    input  wire        soft_reset_event,
    input  wire        soft_reset_algo,
    input  wire [3:0]  soft_reset_word,
    input  wire [23:0] soft_reset_lane,
    output wire        control_rst,
    output wire [2:0]  pll_locked,
    output wire        machine_clock_ok,
    output wire        startup_done,
    output wire        clock_loss,

    // clocks
    output wire        event_clk,
    output wire        algo_clk,
    output wire [3:0]  edge_clk,
    output wire [3:0]  word_clk,

    // resets
    output wire        event_rst,
    output wire        algo_rst,
    output wire        algo_phase_rst,
    output wire        algo_bank_rst,
    output wire [3:0]  word_bank_rst,
    output wire [3:0]  word_rst,
    output wire [3:0]  word_phase_rst,
    output wire [23:0] lane_rst,
    output wire [3:0]  ddr_rst,

    // event domain
    input  wire [5:0]  marker_delay,
    output reg         marker_toggle,
    output wire [7:0]  marker_tag
);

    // ========================================================================
    // PLL settings
    // ========================================================================

    localparam MACHINE_MHZ = 40;

`ifdef PF_GRADE7
    localparam ALGO_TARGET   = 100;
    localparam ALGO_REF_DIV  = 2;
    localparam ALGO_FB_DIV   = 5;
    localparam ALGO_OP_DIV   = 6;
`else
    localparam ALGO_TARGET   = 120;
    localparam ALGO_REF_DIV  = 1;
    localparam ALGO_FB_DIV   = 3;
    localparam ALGO_OP_DIV   = 4;
`endif

    localparam EDGE_REF_DIV  = 1;
    localparam EDGE_FB_DIV   = 6;
    localparam EDGE_OP_DIV   = 2;
    localparam EDGE_OS_DIV   = 12;

    localparam ALGO_PFD_MHZ  = MACHINE_MHZ / ALGO_REF_DIV;
    localparam ALGO_VCO_MHZ  = ALGO_PFD_MHZ * ALGO_FB_DIV * ALGO_OP_DIV;
    localparam ALGO_MHZ      = ALGO_VCO_MHZ / ALGO_OP_DIV;
    localparam EDGE_PFD_MHZ  = MACHINE_MHZ / EDGE_REF_DIV;
    localparam EDGE_VCO_MHZ  = EDGE_PFD_MHZ * EDGE_FB_DIV * EDGE_OP_DIV;
    localparam EDGE_MHZ      = EDGE_VCO_MHZ / EDGE_OP_DIV;
    localparam EVENT_MHZ     = EDGE_VCO_MHZ / EDGE_OS_DIV;

    // ---------------------------------------------------------------- legality
    // VCO 400 to 800 MHz, phase detector 3.125 to 400 MHz, exact clocks
    generate
        if (ALGO_VCO_MHZ < 400 || ALGO_VCO_MHZ > 800 || EDGE_VCO_MHZ < 400 || EDGE_VCO_MHZ > 800) begin : vco_range
            $error("clock_reset: VCO outside 400 to 800 MHz");
        end
        if (ALGO_PFD_MHZ * 1000 < 3125 || EDGE_PFD_MHZ * 1000 < 3125 ||
            ALGO_PFD_MHZ > 400 || EDGE_PFD_MHZ > 400) begin : detector_range
            $error("clock_reset: phase detector outside 3.125 to 400 MHz");
        end
        if (EDGE_PFD_MHZ * EDGE_REF_DIV != MACHINE_MHZ ||
            EDGE_VCO_MHZ % EDGE_OS_DIV != 0 || EVENT_MHZ != MACHINE_MHZ) begin : event_rate
            $error("clock_reset: event clock is not the machine clock");
        end
        if (EDGE_MHZ != 240 || ALGO_MHZ != ALGO_TARGET) begin : output_rate
            $error("clock_reset: edge or algorithm clock off its plan");
        end
    endgenerate

    // ========================================================================
    // PLLs
    // ========================================================================

    /* verilator lint_off PINCONNECTEMPTY */

    // Only PLL_R sits on the pin's dedicated path. PLL_A and PLL_L take the
    // pin over fabric routing. A global buffer would be cleaner, but nextpnr
    // leaves a user DCCA that drives PLL inputs unrouted once its eight
    // fabric globals are taken, without an error. The event clock therefore
    // comes from PLL_R, so that its phase against the marker pin does not
    // depend on a fabric route that changes from seed to seed.
    wire pll_rst;
    wire algo_pll_clk;
    wire [1:0] side_edge_clk;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] side_event_clk;   // PLL_L has no event output
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0] lock;

    (* FREQUENCY_PIN_CLKI = "40", ICP_CURRENT = "12", LPF_RESISTOR = "8",
       MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV         (ALGO_REF_DIV),
        .CLKFB_DIV        (ALGO_FB_DIV),
        .CLKOP_DIV        (ALGO_OP_DIV),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_CPHASE     (ALGO_OP_DIV - 1),
        .CLKOP_FPHASE     (0),
        .FEEDBK_PATH      ("CLKOP")
    ) pll_a (
        .CLKI         (machine_clk),
        .CLKFB        (algo_pll_clk),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (pll_rst),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (algo_pll_clk),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (lock[0]),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // PLL_L drives the left banks, PLL_R the right banks and the event clock
    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : edge_pll
            (* FREQUENCY_PIN_CLKI = "40", FREQUENCY_PIN_CLKOP = "240", ICP_CURRENT = "12",
               LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
            EHXPLLL #(
                .CLKI_DIV         (EDGE_REF_DIV),
                .CLKFB_DIV        (EDGE_FB_DIV),
                .CLKOP_DIV        (EDGE_OP_DIV),
                .CLKOS_DIV        (EDGE_OS_DIV),
                .CLKOP_ENABLE     ("ENABLED"),
                .CLKOS_ENABLE     ((side == 1) ? "ENABLED" : "DISABLED"),
                .CLKOP_CPHASE     (EDGE_OP_DIV - 1),
                .CLKOS_CPHASE     (EDGE_OS_DIV - 1),
                .CLKOP_FPHASE     (0),
                .CLKOS_FPHASE     (0),
                .FEEDBK_PATH      ("CLKOP")
            ) pll (
                .CLKI         (machine_clk),
                .CLKFB        (side_edge_clk[side]),
                .PHASESEL1    (1'b0),
                .PHASESEL0    (1'b0),
                .PHASEDIR     (1'b0),
                .PHASESTEP    (1'b0),
                .PHASELOADREG (1'b0),
                .STDBY        (1'b0),
                .PLLWAKESYNC  (1'b0),
                .RST          (pll_rst),
                .ENCLKOP      (1'b0),
                .ENCLKOS      (1'b0),
                .ENCLKOS2     (1'b0),
                .ENCLKOS3     (1'b0),
                .CLKOP        (side_edge_clk[side]),
                .CLKOS        (side_event_clk[side]),
                .CLKOS2       (),
                .CLKOS3       (),
                .LOCK         (lock[side + 1]),
                .INTLOCK      (),
                .REFCLK       (),
                .CLKINTFB     ()
            );
        end
    endgenerate

    /* verilator lint_on PINCONNECTEMPTY */

    assign algo_clk  = algo_pll_clk;
    assign event_clk = side_event_clk[1];

    // ========================================================================
    // Edge and word clocks
    // ========================================================================

    // W0 bank 7 and W1 bank 6 on the left, W2 bank 2 and W3 bank 3 on the right
    reg edge_stop;
    reg gearing_rst;
    reg ddr_hold;

    initial begin
        edge_stop   = 1'b1;
        gearing_rst = 1'b1;
        ddr_hold    = 1'b1;
    end

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : word_domain
            wire divider_edge;

            ECLKSYNCB edge_sync (
                .ECLKI (side_edge_clk[bank / 2]),
                .STOP  (edge_stop),
                .ECLKO (edge_clk[bank])
            );

            // The two dividers of a side hang on edge clock index 0 and 1,
            // and nextpnr gives every bank's gearboxes index 0. W1 and W2
            // therefore feed their divider from a second gate on index 1,
            // pinned to its site, with the same source and the same STOP.
            if (bank == 1 || bank == 2) begin : index_one
                (* BEL = (bank == 1) ? "X0/Y47/ECLKSYNC1_BK6" : "X126/Y46/ECLKSYNC1_BK2" *)
                ECLKSYNCB divider_sync (
                    .ECLKI (side_edge_clk[bank / 2]),
                    .STOP  (edge_stop),
                    .ECLKO (divider_edge)
                );
            end else begin : index_zero
                assign divider_edge = edge_clk[bank];
            end

            CLKDIVF #(
                .DIV ("2.0")
            ) divider (
                .CLKI    (divider_edge),
                .RST     (gearing_rst),
                .ALIGNWD (1'b0),
                .CDIVX   (word_clk[bank])
            );

            assign ddr_rst[bank] = ddr_hold;
        end
    endgenerate

    // ========================================================================
    // Power-on, clock monitor and start-up
    // ========================================================================

    reg [3:0] control_count;
    reg       control_hold;

    initial begin
        control_count = 4'd0;
        control_hold  = 1'b1;
    end

    always @(posedge control_clk)
        if (soft_reset_control) begin
            control_count <= 4'd0;
            control_hold  <= 1'b1;
        end else if (control_count != 4'd15) begin
            control_count <= control_count + 4'd1;
        end else begin
            control_hold  <= 1'b0;
        end

    assign control_rst = control_hold;

    clock_monitor monitor (
        .machine_clk (machine_clk),
        .control_clk (control_clk),
        .machine_ok  (machine_clock_ok),
        .loss        (clock_loss)
    );

    // ---------------------------------------------------------------- lock
    reg [2:0] lock_meta;
    reg [2:0] lock_sync;

    initial begin
        lock_meta = 3'b000;
        lock_sync = 3'b000;
    end

    always @(posedge control_clk) begin
        lock_meta <= lock;
        lock_sync <= lock_meta;
    end

    assign pll_locked = lock_sync;

    // ---------------------------------------------------------------- sequencer
    // The gearboxes and dividers leave reset together while the edge clocks
    // are stopped, so every gearbox starts on the divider's first edge.
    //
    // An abort first raises every domain hold and the gearboxes' reset, and
    // stops the PLLs, edge clocks and dividers only a step later. The local
    // reset copies are plain flops and follow their domain reset on clock
    // edges, so they must have taken it before their clocks stop, or the
    // units behind them would run their first edges back on the state held
    // at the stop. This rests on the PLL outputs running on while the
    // reference is stopped.
    localparam STATE_RESET   = 3'd0;
    localparam STATE_LOCK    = 3'd1;
    localparam STATE_STOP    = 3'd2;
    localparam STATE_RELEASE = 3'd3;
    localparam STATE_START   = 3'd4;
    localparam STATE_RUN     = 3'd5;
    localparam STATE_HALT    = 3'd6;

    localparam PLL_RESET_CYCLES = 9'd256;
    localparam STEP_CYCLES      = 9'd16;

    reg [2:0] state;
    reg [8:0] timer;
    reg       pll_hold;
    reg       running;

    initial begin
        state    = STATE_RESET;
        timer    = 9'd0;
        pll_hold = 1'b1;
        running  = 1'b0;
    end

    // The timer compares and the abort condition are registered, so each
    // step lasts one cycle more than its count and an abort comes one cycle
    // later. A compare is cleared with the timer, so that it never carries
    // the last step's value into the next.
    reg reset_done;
    reg step_done;
    reg locked;
    reg abort;

    initial begin
        reset_done = 1'b0;
        step_done  = 1'b0;
        locked     = 1'b0;
        abort      = 1'b1;
    end

    always @(posedge control_clk) begin
        reset_done <= timer >= PLL_RESET_CYCLES;
        step_done  <= timer >= STEP_CYCLES;
        locked     <= lock_sync == 3'b111;
        abort      <= !machine_clock_ok || (state != STATE_RESET && state != STATE_LOCK && lock_sync != 3'b111);

        if (timer != 9'h1FF)
            timer <= timer + 9'd1;

        if (abort && (state == STATE_RESET || state == STATE_LOCK)) begin
            state       <= STATE_RESET;
            timer       <= 9'd0;
            reset_done  <= 1'b0;
            step_done   <= 1'b0;
            pll_hold    <= 1'b1;
            edge_stop   <= 1'b1;
            gearing_rst <= 1'b1;
            ddr_hold    <= 1'b1;
            running     <= 1'b0;
        end else if (abort && state != STATE_HALT) begin
            state       <= STATE_HALT;
            timer       <= 9'd0;
            step_done   <= 1'b0;
            ddr_hold    <= 1'b1;
            running     <= 1'b0;
        end else begin
            case (state)
                STATE_HALT:
                    if (step_done) begin
                        state       <= STATE_RESET;
                        timer       <= 9'd0;
                        reset_done  <= 1'b0;
                        step_done   <= 1'b0;
                        pll_hold    <= 1'b1;
                        edge_stop   <= 1'b1;
                        gearing_rst <= 1'b1;
                    end

                STATE_RESET:
                    if (reset_done) begin
                        state      <= STATE_LOCK;
                        timer      <= 9'd0;
                        reset_done <= 1'b0;
                        step_done  <= 1'b0;
                        pll_hold   <= 1'b0;
                    end

                STATE_LOCK:
                    if (step_done && locked) begin
                        state     <= STATE_STOP;
                        timer     <= 9'd0;
                        step_done <= 1'b0;
                    end

                STATE_STOP:
                    if (step_done) begin
                        state       <= STATE_RELEASE;
                        timer       <= 9'd0;
                        step_done   <= 1'b0;
                        gearing_rst <= 1'b0;
                        ddr_hold    <= 1'b0;
                    end

                STATE_RELEASE:
                    if (step_done) begin
                        state     <= STATE_START;
                        timer     <= 9'd0;
                        step_done <= 1'b0;
                        edge_stop <= 1'b0;
                    end

                STATE_START:
                    if (step_done) begin
                        state     <= STATE_RUN;
                        timer     <= 9'd0;
                        step_done <= 1'b0;
                        running   <= 1'b1;
                    end

                default:
                    ;
            endcase
        end
    end

    assign pll_rst      = pll_hold;
    assign startup_done = running;

    // ---------------------------------------------------------------- hold levels
    reg        event_hold;
    reg        algo_hold;
    reg [3:0]  word_hold;
    reg [23:0] lane_hold;

    initial begin
        event_hold      = 1'b1;
        algo_hold       = 1'b1;
        word_hold       = 4'hF;
        lane_hold       = {24{1'b1}};
    end

    // word domain of each input lane
    function [1:0] lane_bank;
        input integer lane;
        reg [47:0] domains;
        begin
            domains   = `PF_RX_DOMAINS;
            lane_bank = domains[2 * lane +: 2];
        end
    endfunction

    integer lane;

    // Software reset bits are register levels, held far longer than the
    // three cycles of the slowest synchronizer.
    always @(posedge control_clk) begin
        event_hold      <= !running || soft_reset_event;
        algo_hold       <= !running || soft_reset_algo;
        word_hold       <= {4{!running}} | soft_reset_word;
        for (lane = 0; lane < 24; lane = lane + 1)
            lane_hold[lane] <= !running || soft_reset_word[lane_bank(lane)] || soft_reset_lane[lane];
    end

    // ========================================================================
    // Domain resets
    // ========================================================================

    reset_sync event_reset (.clk(event_clk), .hold(event_hold), .rst(event_rst));
    reset_sync algo_reset  (.clk(algo_clk),  .hold(algo_hold),  .rst(algo_rst));

    // An event reset leaves the phase counters running, so they share the
    // domain reset.
    assign algo_phase_rst = algo_rst;

    // The register banks and their bridge halves take the same holds through
    // synchronizers of their own, which the placer keeps beside the banks:
    // a domain reset reaches units all over the die, and the banks' paths
    // from it pass logic before their flops. A bank and its domain may leave
    // reset one cycle apart.
    reset_sync algo_bank_reset (.clk(algo_clk), .hold(algo_hold), .rst(algo_bank_rst));

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : word_reset
            reset_sync word (.clk(word_clk[bank]), .hold(word_hold[bank]), .rst(word_rst[bank]));
            reset_sync word_bank (.clk(word_clk[bank]), .hold(word_hold[bank]), .rst(word_bank_rst[bank]));
        end
    endgenerate

    assign word_phase_rst = word_rst;

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 24; lane_index = lane_index + 1) begin : lane_reset
            reset_sync sync (
                .clk  (word_clk[lane_bank(lane_index)]),
                .hold (lane_hold[lane_index]),
                .rst  (lane_rst[lane_index])
            );
        end
    endgenerate

    // ========================================================================
    // Marker capture, delay and tag
    // ========================================================================

    // ---------------------------------------------------------------- marker delay
    reg [5:0] delay_event;

    initial delay_event = 6'd0;

    always @(posedge event_clk)
        delay_event <= (marker_delay > 6'd35) ? 6'd35 : marker_delay;

    // ---------------------------------------------------------------- capture and delay
    // The marker is taken by the input register of its own pad behind a
    // fixed DELAYF, so that its sampling point against the pin is set by
    // the pad and the event clock's dedicated path, not by a fabric route.
    // The delay keeps the sampling point ahead of the marker's next change
    // (pins and clocks document, marker timing budget).
    localparam integer MARKER_TAPS = 120;

    wire marker_delayed;

    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (MARKER_TAPS)
    ) marker_delay_line (
        .A         (event_marker),
        .LOADN     (1'b1),
        .MOVE      (1'b0),
        .DIRECTION (1'b0),
        .Z         (marker_delayed),
        .CFLAG     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    (* syn_useioff *)
    reg       marker_pin;
    reg       marker_last;
    reg       marker_pending;
    reg [5:0] marker_wait;
    reg       marker_now;
    reg [7:0] tag;

    initial begin
        marker_pin     = 1'b0;
        marker_last    = 1'b0;
        marker_pending = 1'b0;
        marker_wait    = 6'd0;
        marker_now     = 1'b0;
        tag            = 8'hFF;
    end

    always @(posedge event_clk) begin
        marker_pin  <= marker_delayed;
        marker_last <= marker_pin;
    end

    // A marker is taken on its rising edge only. Across a machine clock
    // gap the marker stays high for several event clock cycles and must
    // still count once. Markers are 36 cycles apart and the delay is at
    // most 35, so one countdown is enough.
    wire marker_rise = marker_pin && !marker_last;

    always @(posedge event_clk)
        if (event_rst) begin
            marker_pending <= 1'b0;
            marker_now     <= 1'b0;
        end else begin
            marker_now <= 1'b0;
            if (marker_rise) begin
                marker_pending <= delay_event != 6'd0;
                marker_wait    <= delay_event - 6'd1;
                marker_now     <= delay_event == 6'd0;
            end else if (marker_pending) begin
                if (marker_wait == 6'd0) begin
                    marker_pending <= 1'b0;
                    marker_now     <= 1'b1;
                end else begin
                    marker_wait <= marker_wait - 6'd1;
                end
            end
        end

    // The toggle keeps its value through a reset. Clearing it would look
    // like a marker to every phase counter.
    initial marker_toggle = 1'b0;

    always @(posedge event_clk)
        if (event_rst)
            tag <= 8'hFF;
        else if (marker_now) begin
            tag           <= tag + 8'd1;
            marker_toggle <= ~marker_toggle;
        end

    assign marker_tag = tag;

endmodule
