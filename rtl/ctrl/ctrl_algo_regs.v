// ============================================================================
// ctrl_algo_regs.v : algorithm domain registers, counters, weight port
// ============================================================================

`include "ctrl_codes.vh"

module ctrl_algo_regs #(
    parameter integer HOLD_LIMIT = 4096
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        counter_clear,

    // local bus
    input  wire        lb_req,
    input  wire        lb_we,
    input  wire [15:0] lb_addr,
    input  wire [31:0] lb_wdata,
    output reg         lb_ack,
    output reg  [2:0]  lb_code,
    output reg  [31:0] lb_rdata,

    // status and counter pulses
    input  wire        phase_valid,
    input  wire        phase_error,
    input  wire        region_count_strobe,
    input  wire [1:0]  region_count_region,
    input  wire [23:0] region_drop_count,
    input  wire [23:0] region_invalid_count,
    input  wire        region_schedule_error,
    input  wire [3:0]  candidate_overflow,

    // weight table port
    output reg         wt_wr,
    output reg  [8:0]  wt_addr,
    output reg  [8:0]  wt_data,
    input  wire        wt_ready,
    output reg         wt_swap,
    input  wire        wt_busy,
    input  wire        wt_active
);

    // ---------------------------------------------------------------- counters

    localparam integer COUNTERS = 38;

    wire        count_done;
    wire [31:0] count_value;
    reg         count_read;
    reg  [5:0]  count_index;
    wire [5:0]  visit_index;
    reg  [5:0]  visit_amount;

    // The drops and invalidations of a region come as counts once per event.
    // Each is kept in its region's record with a flag per entry, and is added
    // whole on the next visit of that entry.
    reg  [23:0] drop_record    [0:3];
    reg  [23:0] invalid_record [0:3];
    reg  [31:0] record_waiting;
    integer     entry;

    always @(posedge clk) begin
        if (region_count_strobe) begin
            drop_record[region_count_region]    <= region_drop_count;
            invalid_record[region_count_region] <= region_invalid_count;
        end

        for (entry = 0; entry < 32; entry = entry + 1) begin
            if (rst)
                record_waiting[entry] <= 1'b0;
            else if (region_count_strobe && region_count_region == entry[3:2])
                record_waiting[entry] <= 1'b1;
            else if (visit_index == entry[5:0])
                record_waiting[entry] <= 1'b0;
        end
    end

    wire [23:0] visit_record = visit_index[4] ? invalid_record[visit_index[3:2]]
                                              : drop_record[visit_index[3:2]];

    always @(*) begin
        visit_amount = 6'd0;
        if (!visit_index[5] && record_waiting[visit_index[4:0]])
            visit_amount = visit_record[6*visit_index[1:0] +: 6];
    end

    ctrl_counters #(
        .COUNT   (COUNTERS),
        .INDEX   (6),
        .PENDING (6)
    ) counters (
        .clk          (clk),
        .rst          (rst),
        .clear        (counter_clear),
        .increment    ({phase_error, region_schedule_error, candidate_overflow, 32'd0}),
        .visit_index  (visit_index),
        .visit_amount (visit_amount),
        .read         (count_read),
        .read_index   (count_index),
        .read_done    (count_done),
        .read_value   (count_value)
    );

    // ---------------------------------------------------------------- decode

    wire [11:0] offset       = lb_addr[11:0];
    wire        is_status    = (offset == 12'h000);
    wire        is_weight    = (offset == 12'h001);
    wire        is_counter   = (offset >= 12'h010) && (offset <= 12'h035);
    wire        is_table     = (offset[11:9] == 3'b001);
    wire        unused_bits  = &{1'b0, lb_addr[15:12], lb_wdata[31:9]};

    // ---------------------------------------------------------------- access

    localparam [1:0] IDLE  = 2'd0,
                     COUNT = 2'd1,
                     HOLD  = 2'd2;

    localparam integer HOLD_LAST = HOLD_LIMIT - 1;

    reg [1:0]  state;
    reg [12:0] hold_timer;
    reg        hold_swap;

    // The status bits come from the weighting unit and the phase counter
    // elsewhere on the die, so a read takes them a cycle late.
    reg [2:0] status_seen;   // wt_active, wt_busy, phase_valid

    always @(posedge clk)
        status_seen <= {wt_active, wt_busy, phase_valid};

    always @(posedge clk) begin
        lb_ack     <= 1'b0;
        count_read <= 1'b0;
        wt_wr      <= 1'b0;
        wt_swap    <= 1'b0;

        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
            IDLE:
                if (lb_req) begin
                    lb_code    <= `CODE_OK;
                    lb_rdata   <= 32'd0;
                    hold_timer <= 13'd0;
                    if (is_status) begin
                        lb_ack <= 1'b1;
                        if (lb_we)
                            lb_code <= `CODE_ACCESS;
                        else
                            lb_rdata <= {29'd0, status_seen};
                    end else if (is_weight) begin
                        if (!lb_we) begin
                            lb_ack   <= 1'b1;
                            lb_rdata <= {30'd0, status_seen[2:1]};
                        end else if (!lb_wdata[0]) begin
                            lb_ack <= 1'b1;
                        end else begin
                            hold_swap <= 1'b1;
                            state     <= HOLD;
                        end
                    end else if (is_counter) begin
                        if (lb_we) begin
                            lb_ack  <= 1'b1;
                            lb_code <= `CODE_ACCESS;
                        end else begin
                            count_read  <= 1'b1;
                            count_index <= offset[5:0] - 6'h10;
                            state       <= COUNT;
                        end
                    end else if (is_table) begin
                        if (!lb_we) begin
                            lb_ack  <= 1'b1;
                            lb_code <= `CODE_ACCESS;
                        end else begin
                            wt_addr   <= offset[8:0];
                            wt_data   <= lb_wdata[8:0];
                            hold_swap <= 1'b0;
                            state     <= HOLD;
                        end
                    end else begin
                        lb_ack  <= 1'b1;
                        lb_code <= `CODE_ADDRESS;
                    end
                end

            COUNT:
                if (count_done) begin
                    lb_ack   <= 1'b1;
                    lb_rdata <= count_value;
                    state    <= IDLE;
                end

            // Table writes and swap requests wait here while a swap is busy.
            // A swap stays busy only while events run, so the wait is
            // bounded and ends in a BUSY answer with nothing written.
            HOLD: begin
                hold_timer <= hold_timer + 13'd1;
                if (hold_swap ? !wt_busy : wt_ready) begin
                    wt_swap <= hold_swap;
                    wt_wr   <= !hold_swap;
                    lb_ack  <= 1'b1;
                    state   <= IDLE;
                end else if (hold_timer == HOLD_LAST[12:0]) begin
                    lb_ack  <= 1'b1;
                    lb_code <= `CODE_BUSY;
                    state   <= IDLE;
                end
            end

            default:
                state <= IDLE;
            endcase
        end
    end

endmodule
