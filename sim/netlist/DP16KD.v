// ============================================================================
// DP16KD.v : ECP5 block RAM, simulation model
// ============================================================================

`timescale 1ps / 1ps

// The model takes the port widths of 9, 18 and 36 bits. Its contents are
// 1024 entries of 18 bits, entry e at bits 20e + 17 to 20e of the INITVAL
// rows, the layout yosys writes. A 9-bit word w is half w mod 2 of entry
// w / 2, and a 36-bit word w is entries 2w and 2w + 1.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00 = 320'h0, parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0, parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0, parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0, parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0, parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0, parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0, parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0, parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0, parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0, parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0, parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0, parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0, parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0, parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0, parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0, parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0, parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0, parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0, parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0, parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0, parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0, parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0, parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0, parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0, parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0, parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0, parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0, parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0, parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0, parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0, parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0, parameter [319:0] INITVAL_3F = 320'h0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

    // ---------------------------------------------------------------- pins
    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                             DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                             ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                             ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    reg  [17:0] data_out_a;
    reg  [17:0] data_out_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

    wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

    // chip select, the last three characters of CSDECODE
    wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    // ---------------------------------------------------------------- contents
    localparam [20479:0] CONTENTS = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    reg [17:0] memory [0:1023];

    integer entry;
    initial begin
        for (entry = 0; entry < 1024; entry = entry + 1)
            memory[entry] = CONTENTS[20 * entry +: 18];
        data_out_a = 18'd0;
        data_out_b = 18'd0;
    end

    // ---------------------------------------------------------------- configuration check
    initial begin
        if (!(DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) ||
            !(DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36) ||
            (WIDE && (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36 || REGMODE_A != REGMODE_B)) ||
            !(RESETMODE == "SYNC" || RESETMODE == "ASYNC"))
            $fatal(1, "DP16KD %m: widths %0d and %0d, %s and %s, %s reset are not modelled",
                   DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B, RESETMODE);
    end

    // ---------------------------------------------------------------- word access
    // The functions take the stored entry as an argument and are called from
    // clocked blocks only, so every simulator reads the entry at the edge.
    function [17:0] read_word(input integer width, input [13:0] address, input [17:0] stored);
        if (width == 9)
            read_word = address[3] ? {9'd0, stored[17:9]} : {9'd0, stored[8:0]};
        else
            read_word = stored;
    endfunction

    // the entry after a write, with ADx1 and ADx0 as byte enables at 18 bits
    function [17:0] merged_word(input integer width, input [13:0] address, input [17:0] data,
                                input [17:0] stored);
        if (width == 9) begin
            merged_word = address[3] ? {data[8:0], stored[8:0]} : {stored[17:9], data[8:0]};
        end else begin
            merged_word[8:0]  = address[0] ? data[8:0]  : stored[8:0];
            merged_word[17:9] = address[1] ? data[17:9] : stored[17:9];
        end
    endfunction

    // NORMAL keeps the read stage on a write, WRITETHROUGH shows the new
    // word and READBEFOREWRITE the old one
    function [17:0] next_stage(input integer width, input [127:0] mode, input write,
                               input [13:0] address, input [17:0] data, input [17:0] stored,
                               input [17:0] stage);
        if (!write || mode == "READBEFOREWRITE")
            next_stage = read_word(width, address, stored);
        else if (mode == "WRITETHROUGH")
            next_stage = read_word(width, address, merged_word(width, address, data, stored));
        else
            next_stage = stage;
    endfunction

    // ---------------------------------------------------------------- read stage and write
    // Writes land after the edge, so the other port reads the old word on a
    // shared edge. Without the output register, reset clears the read stage
    // whatever the clock enable. With it, reset clears the output register
    // alone, as in the RTL's own model of the RAMs it instantiates.
    reg [17:0] stage_a;
    reg [17:0] stage_b;

    wire stage_reset_a = REGMODE_A == "NOREG" && RSTA;
    wire stage_reset_b = REGMODE_B == "NOREG" && RSTB;

    initial begin
        stage_a = 18'd0;
        stage_b = 18'd0;
    end

    generate
        if (WIDE) begin : wide
            // port A writes with ADA3 to ADA0 as byte enables, port B reads
            wire [8:0] word_a = address_a[13:5];
            wire [8:0] word_b = address_b[13:5];

            always @(posedge clock_a)
                if (CEA && select_a && WEA) begin
                    if (ADA0) memory[{word_a, 1'b0}][8:0]  <= data_in_a[8:0];
                    if (ADA1) memory[{word_a, 1'b0}][17:9] <= data_in_a[17:9];
                    if (ADA2) memory[{word_a, 1'b1}][8:0]  <= data_in_b[8:0];
                    if (ADA3) memory[{word_a, 1'b1}][17:9] <= data_in_b[17:9];
                end

            if (RESETMODE == "ASYNC") begin : asynchronous
                always @(posedge clock_b or posedge stage_reset_b)
                    if (stage_reset_b) begin
                        stage_a <= 18'd0;
                        stage_b <= 18'd0;
                    end else if (CEB && select_b) begin
                        stage_a <= memory[{word_b, 1'b0}];
                        stage_b <= memory[{word_b, 1'b1}];
                    end
            end else begin : synchronous
                always @(posedge clock_b)
                    if (stage_reset_b) begin
                        stage_a <= 18'd0;
                        stage_b <= 18'd0;
                    end else if (CEB && select_b) begin
                        stage_a <= memory[{word_b, 1'b0}];
                        stage_b <= memory[{word_b, 1'b1}];
                    end
            end
        end else begin : dual
            always @(posedge clock_a)
                if (CEA && select_a && WEA)
                    memory[address_a[13:4]] <= merged_word(DATA_WIDTH_A, address_a, data_in_a,
                                                           memory[address_a[13:4]]);

            always @(posedge clock_b)
                if (CEB && select_b && WEB)
                    memory[address_b[13:4]] <= merged_word(DATA_WIDTH_B, address_b, data_in_b,
                                                           memory[address_b[13:4]]);

            if (RESETMODE == "ASYNC") begin : asynchronous
                always @(posedge clock_a or posedge stage_reset_a)
                    if (stage_reset_a)
                        stage_a <= 18'd0;
                    else if (CEA && select_a)
                        stage_a <= next_stage(DATA_WIDTH_A, WRITEMODE_A, WEA, address_a, data_in_a,
                                              memory[address_a[13:4]], stage_a);

                always @(posedge clock_b or posedge stage_reset_b)
                    if (stage_reset_b)
                        stage_b <= 18'd0;
                    else if (CEB && select_b)
                        stage_b <= next_stage(DATA_WIDTH_B, WRITEMODE_B, WEB, address_b, data_in_b,
                                              memory[address_b[13:4]], stage_b);
            end else begin : synchronous
                always @(posedge clock_a)
                    if (stage_reset_a)
                        stage_a <= 18'd0;
                    else if (CEA && select_a)
                        stage_a <= next_stage(DATA_WIDTH_A, WRITEMODE_A, WEA, address_a, data_in_a,
                                              memory[address_a[13:4]], stage_a);

                always @(posedge clock_b)
                    if (stage_reset_b)
                        stage_b <= 18'd0;
                    else if (CEB && select_b)
                        stage_b <= next_stage(DATA_WIDTH_B, WRITEMODE_B, WEB, address_b, data_in_b,
                                              memory[address_b[13:4]], stage_b);
            end
        end
    endgenerate

    // ---------------------------------------------------------------- output register
    // The 36-bit read leaves through both output halves under port B's
    // clock, enable and reset.
    wire out_clock_a  = WIDE ? clock_b : clock_a;
    wire out_enable_a = WIDE ? OCEB : OCEA;
    wire out_reset_a  = WIDE ? RSTB : RSTA;

    generate
        if (REGMODE_A == "OUTREG") begin : registered_a
            if (RESETMODE == "ASYNC") begin : asynchronous
                always @(posedge out_clock_a or posedge out_reset_a)
                    if (out_reset_a)
                        data_out_a <= 18'd0;
                    else if (out_enable_a)
                        data_out_a <= stage_a;
            end else begin : synchronous
                always @(posedge out_clock_a)
                    if (out_reset_a)
                        data_out_a <= 18'd0;
                    else if (out_enable_a)
                        data_out_a <= stage_a;
            end
        end else begin : latched_a
            always @(*)
                data_out_a = stage_a;
        end

        if (REGMODE_B == "OUTREG") begin : registered_b
            if (RESETMODE == "ASYNC") begin : asynchronous
                always @(posedge clock_b or posedge RSTB)
                    if (RSTB)
                        data_out_b <= 18'd0;
                    else if (OCEB)
                        data_out_b <= stage_b;
            end else begin : synchronous
                always @(posedge clock_b)
                    if (RSTB)
                        data_out_b <= 18'd0;
                    else if (OCEB)
                        data_out_b <= stage_b;
            end
        end else begin : latched_b
            always @(*)
                data_out_b = stage_b;
        end
    endgenerate

endmodule
