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

    // From the period end with this bit count on, the next bit comes from
    // the frame register. Bits 0 to 31 are the preamble.
    localparam [5:0] FRAME_FROM     = 6'd31;

    reg  [5:0]  cycle;
    reg  [5:0]  bit_count;

    // The frame register holds the 32 bits after the preamble. The preamble
    // is sent from the bit count, so that no load of the register is a
    // constant, which synthesis would turn into a set on its reset line.
    reg  [31:0] frame;
    reg         reading;
    reg         drive;
    reg         mdio_out;
    reg  [1:0]  mdio_sync;

    assign mdio = drive ? mdio_out : 1'bz;

    // period_end marks the last cycle of an mdc period. It is set a cycle
    // ahead, so the frame shift and its loads start from a flop.
    reg period_end;

    // The input is taken two cycles after mdc rises, which through the
    // synchronizer is the pin level at the rising edge.
    always @(posedge clk) begin
        mdio_sync <= {mdio_sync[0], mdio};

        period_end <= 1'b0;

        if (rst) begin
            mdio_busy        <= 1'b0;
            mdio_rdata_valid <= 1'b0;
            mdio_rdata       <= 16'd0;
            mdc              <= 1'b0;
            drive            <= 1'b0;
            mdio_out         <= 1'b1;
        end else if (!mdio_busy) begin
            if (mdio_start) begin
                mdio_busy <= 1'b1;
                cycle     <= 6'd0;
                bit_count <= 6'd0;
                reading   <= mdio_command[31:30] == 2'b10;
                frame     <= {2'b01, mdio_command[31:30], mdio_command[25:16],
                              2'b10, mdio_command[15:0]};
                drive     <= 1'b1;
                mdio_out  <= 1'b1;
                if (mdio_command[31:30] == 2'b10)
                    mdio_rdata_valid <= 1'b0;
            end
        end else begin
            cycle      <= period_end ? 6'd0 : cycle + 6'd1;
            period_end <= !period_end && cycle == PERIOD_CYCLES - 6'd2;

            if (cycle == RISE_CYCLE)
                mdc <= 1'b1;

            if (cycle == SAMPLE_CYCLE && reading && bit_count >= READ_DATA_BIT)
                mdio_rdata <= {mdio_rdata[14:0], mdio_sync[1]};

            if (period_end) begin
                mdc       <= 1'b0;
                bit_count <= bit_count + 6'd1;
                if (bit_count >= FRAME_FROM) begin
                    frame    <= {frame[30:0], 1'b1};
                    mdio_out <= frame[31];
                end else begin
                    mdio_out <= 1'b1;
                end
                drive     <= !(reading && bit_count + 6'd1 >= TURNAROUND_BIT);
                if (bit_count == 6'd63) begin
                    mdio_busy        <= 1'b0;
                    drive            <= 1'b0;
                    mdio_out         <= 1'b1;
                    if (reading)
                        mdio_rdata_valid <= 1'b1;
                end
            end
        end
    end

endmodule
