// ============================================================================
// MULT18X18D.v : ECP5 18x18 multiplier, simulation model
// ============================================================================

`timescale 1ps / 1ps

// The model covers the parallel inputs A and B with their input, pipeline
// and output registers. The C input, the shift chain and the divided
// clocks are not modelled, and a configuration that needs them stops the
// simulation.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module MULT18X18D #(
    parameter REG_INPUTA_CLK   = "NONE",
    parameter REG_INPUTA_CE    = "CE0",
    parameter REG_INPUTA_RST   = "RST0",
    parameter REG_INPUTB_CLK   = "NONE",
    parameter REG_INPUTB_CE    = "CE0",
    parameter REG_INPUTB_RST   = "RST0",
    parameter REG_INPUTC_CLK   = "NONE",
    parameter REG_INPUTC_CE    = "CE0",
    parameter REG_INPUTC_RST   = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE  = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK   = "NONE",
    parameter REG_OUTPUT_CE    = "CE0",
    parameter REG_OUTPUT_RST   = "RST0",
    parameter CLK0_DIV         = "ENABLED",
    parameter CLK1_DIV         = "ENABLED",
    parameter CLK2_DIV         = "ENABLED",
    parameter CLK3_DIV         = "ENABLED",
    parameter HIGHSPEED_CLK    = "NONE",
    parameter GSR              = "ENABLED",
    parameter CAS_MATCH_REG    = "FALSE",
    parameter SOURCEB_MODE     = "B_SHIFT",
    parameter MULT_BYPASS      = "DISABLED",
    parameter RESETMODE        = "SYNC"
) (
    input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  CLK3, CLK2, CLK1, CLK0,
    input  CE3, CE2, CE1, CE0,
    input  RST3, RST2, RST1, RST0,
    output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
    output P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    output P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

    // ---------------------------------------------------------------- pins
    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9,
                     A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9,
                     B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [3:0]  clocks  = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0]  enables = {CE3, CE2, CE1, CE0};
    wire [3:0]  resets  = {RST3, RST2, RST1, RST0};
    wire [35:0] p;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
            P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
            P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p;

    // ---------------------------------------------------------------- configuration check
    initial begin
        if (REG_INPUTC_CLK != "NONE" || HIGHSPEED_CLK != "NONE" || MULT_BYPASS != "DISABLED" ||
            CAS_MATCH_REG != "FALSE" || !(RESETMODE == "SYNC" || RESETMODE == "ASYNC"))
            $fatal(1, "MULT18X18D %m: configuration is not modelled");
    end

    always @(*)
        if (SOURCEA === 1'b1 || SOURCEB === 1'b1)
            $fatal(1, "MULT18X18D %m: the shift inputs are not modelled");

    // ---------------------------------------------------------------- stages
    // Each stage is a register when its CLK parameter names a clock, else a
    // wire. SIGNEDA and SIGNEDB travel with their operands.
    wire [18:0] a_stage;
    wire [18:0] b_stage;
    wire [35:0] product;
    wire [35:0] pipeline_stage;

    wire [35:0] a_long = {{18{a_stage[18] & a_stage[17]}}, a_stage[17:0]};
    wire [35:0] b_long = {{18{b_stage[18] & b_stage[17]}}, b_stage[17:0]};

    assign product = a_long * b_long;

    multiplier_stage #(.WIDTH(19), .CLOCK(REG_INPUTA_CLK), .ENABLE(REG_INPUTA_CE),
                 .RESET(REG_INPUTA_RST), .RESETMODE(RESETMODE)) input_a (
        .clocks (clocks), .enables (enables), .resets (resets),
        .d ({SIGNEDA, a}), .q (a_stage)
    );

    multiplier_stage #(.WIDTH(19), .CLOCK(REG_INPUTB_CLK), .ENABLE(REG_INPUTB_CE),
                 .RESET(REG_INPUTB_RST), .RESETMODE(RESETMODE)) input_b (
        .clocks (clocks), .enables (enables), .resets (resets),
        .d ({SIGNEDB, b}), .q (b_stage)
    );

    multiplier_stage #(.WIDTH(36), .CLOCK(REG_PIPELINE_CLK), .ENABLE(REG_PIPELINE_CE),
                 .RESET(REG_PIPELINE_RST), .RESETMODE(RESETMODE)) pipeline (
        .clocks (clocks), .enables (enables), .resets (resets),
        .d (product), .q (pipeline_stage)
    );

    multiplier_stage #(.WIDTH(36), .CLOCK(REG_OUTPUT_CLK), .ENABLE(REG_OUTPUT_CE),
                 .RESET(REG_OUTPUT_RST), .RESETMODE(RESETMODE)) output_register (
        .clocks (clocks), .enables (enables), .resets (resets),
        .d (pipeline_stage), .q (p)
    );

endmodule

// ============================================================================
// one optional register stage of the multiplier
// ============================================================================

module multiplier_stage #(
    parameter WIDTH     = 18,
    parameter CLOCK     = "NONE",
    parameter ENABLE    = "CE0",
    parameter RESET     = "RST0",
    parameter RESETMODE = "SYNC"
) (
    input  [3:0]       clocks,
    input  [3:0]       enables,
    input  [3:0]       resets,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    // the digit of "CLKn", "CEn" or "RSTn"
    localparam integer CLOCK_INDEX  = CLOCK[7:0] - "0";
    localparam integer ENABLE_INDEX = ENABLE[7:0] - "0";
    localparam integer RESET_INDEX  = RESET[7:0] - "0";

    generate
        if (CLOCK == "NONE") begin : direct
            assign q = d;
        end else begin : registered
            wire clock  = clocks[CLOCK_INDEX];
            wire enable = enables[ENABLE_INDEX];
            wire reset  = resets[RESET_INDEX];
            reg  [WIDTH-1:0] held;

            initial held = {WIDTH{1'b0}};

            if (RESETMODE == "ASYNC") begin : asynchronous
                always @(posedge clock or posedge reset)
                    if (reset)
                        held <= {WIDTH{1'b0}};
                    else if (enable)
                        held <= d;
            end else begin : synchronous
                always @(posedge clock)
                    if (reset)
                        held <= {WIDTH{1'b0}};
                    else if (enable)
                        held <= d;
            end

            assign q = held;
        end
    endgenerate

endmodule
