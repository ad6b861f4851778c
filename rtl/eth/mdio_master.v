// ============================================================================
// mdio_master.v : clause 22 management interface master
// ============================================================================

module mdio_master (
    input  wire        clk,
    input  wire        rst,
    input  wire        mdio_start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] mdio_command,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         mdio_busy,
    output reg  [15:0] mdio_rdata,
    output reg         mdio_rdata_valid,

    output reg         mdc,
    inout  wire        mdio
);

    // 50 control cycles per mdc period, low for the first half
    localparam [5:0] PERIOD_CYCLES = 6'd50;
    localparam [5:0] RISE_CYCLE    = 6'd24;
    localparam [5:0] SAMPLE_CYCLE  = 6'd26;

    // Reads release the line from the turnaround on
    localparam [5:0] TURNAROUND_BIT = 6'd46;
    localparam [5:0] READ_DATA_BIT  = 6'd48;

    // start bits follow the preamble of bits 0 to 31
    localparam [5:0] START_BIT      = 6'd32;

    reg  [5:0]  cycle;
    reg  [5:0]  bit_count;

    // The frame register holds only the command's 28 variable bits and
    // rotates them. The preamble, start and turnaround bits come from the
    // bit position, so that no flop of the register loads a constant,
    // which synthesis would turn into a set or reset on a shared line.
    reg  [27:0] frame;
    reg         reading;
    reg         drive;
    reg         mdio_out;
    reg  [1:0]  mdio_sync;

    // A PHY left inside a frame takes the next frame's bits as its rest, so
    // a frame once started always runs to its end. A reset clears only the
    // result, and the frame state needs no reset.
    reg         keep_result;

    initial begin
        mdio_busy   = 1'b0;
        mdc         = 1'b0;
        drive       = 1'b0;
        mdio_out    = 1'b1;
        keep_result = 1'b0;
    end

    assign mdio = drive ? mdio_out : 1'bz;

    wire [5:0] next_bit = bit_count + 6'd1;

    // period_end marks the last cycle of an mdc period. It is set a cycle
    // ahead, so the frame shift and its loads start from a flop.
    reg period_end;

    // The input is taken two cycles after mdc rises, which through the
    // synchronizer is the pin level at the rising edge.
    always @(posedge clk) begin
        mdio_sync <= {mdio_sync[0], mdio};

        period_end <= 1'b0;

        if (!mdio_busy) begin
            if (mdio_start && !rst) begin
                mdio_busy   <= 1'b1;
                keep_result <= 1'b1;
                cycle       <= 6'd0;
                bit_count   <= 6'd0;
                reading     <= mdio_command[31:30] == 2'b10;
                frame       <= {mdio_command[31:30], mdio_command[25:16], mdio_command[15:0]};
                drive       <= 1'b1;
                mdio_out    <= 1'b1;
                if (mdio_command[31:30] == 2'b10)
                    mdio_rdata_valid <= 1'b0;
            end
        end else begin
            cycle      <= period_end ? 6'd0 : cycle + 6'd1;
            period_end <= !period_end && cycle == PERIOD_CYCLES - 6'd2;

            if (cycle == RISE_CYCLE)
                mdc <= 1'b1;

            if (cycle == SAMPLE_CYCLE && reading && keep_result && bit_count >= READ_DATA_BIT)
                mdio_rdata <= {mdio_rdata[14:0], mdio_sync[1]};

            if (period_end) begin
                mdc       <= 1'b0;
                bit_count <= next_bit;
                if (next_bit < START_BIT || next_bit == START_BIT + 6'd1 || next_bit == TURNAROUND_BIT)
                    mdio_out <= 1'b1;
                else if (next_bit == START_BIT || next_bit == TURNAROUND_BIT + 6'd1)
                    mdio_out <= 1'b0;
                else begin
                    mdio_out <= frame[27];
                    frame    <= {frame[26:0], frame[27]};
                end
                drive     <= !(reading && next_bit >= TURNAROUND_BIT);
                if (bit_count == 6'd63) begin
                    mdio_busy        <= 1'b0;
                    drive            <= 1'b0;
                    mdio_out         <= 1'b1;
                    if (reading && keep_result)
                        mdio_rdata_valid <= 1'b1;
                end
            end
        end

        if (rst) begin
            keep_result      <= 1'b0;
            mdio_rdata_valid <= 1'b0;
            mdio_rdata       <= 16'd0;
        end
    end

endmodule
