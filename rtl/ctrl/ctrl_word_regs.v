// ============================================================================
// ctrl_word_regs.v : word domain lane registers, counters, memory windows
// ============================================================================

`include "ctrl_codes.vh"

module ctrl_word_regs #(
    parameter integer LANE_HOLD   = 64,
    parameter integer MEMORY_WAIT = 64
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         counter_clear,

    // local bus
    input  wire         lb_req,
    input  wire         lb_we,
    input  wire [15:0]  lb_addr,
    input  wire [31:0]  lb_wdata,
    output reg          lb_ack,
    output reg  [2:0]   lb_code,
    output reg  [31:0]  lb_rdata,

    // domain
    input  wire         phase_valid,
    input  wire         phase_error,

    // input lanes of this domain
    input  wire [5:0]   rx_reset,
    input  wire [11:0]  rx_state,
    input  wire [23:0]  rx_step,
    input  wire [41:0]  rx_tap,
    input  wire [29:0]  rx_offset,
    input  wire [47:0]  rx_last_tag,
    input  wire [47:0]  rx_last_status,
    input  wire [5:0]   rx_crc_error,
    input  wire [5:0]   rx_bad_frame,
    input  wire [5:0]   rx_unlock,
    input  wire [5:0]   rx_lock,
    input  wire [5:0]   rx_masked,

    // output lanes of this domain
    input  wire [15:0]  tx_last_tag,
    input  wire [15:0]  tx_last_status,
    input  wire [1:0]   tx_schedule_error,

    // playback and spy, input lanes 0-5 then output lanes 0-1
    output reg  [7:0]   play_enable,
    output reg  [71:0]  play_last,
    input  wire [7:0]   play_active,
    output reg  [7:0]   spy_arm,
    input  wire [7:0]   spy_busy,
    input  wire [47:0]  spy_frames,

    // lane memory port
    output reg  [7:0]   mem_req,
    output reg          mem_we,
    output reg          mem_spy,
    output reg  [8:0]   mem_addr,
    output reg  [31:0]  mem_wdata,
    input  wire [7:0]   mem_ack,
    input  wire [255:0] mem_rdata
);

    // ---------------------------------------------------------------- counters

    // lane counters, masked events, schedule errors, phase errors
    localparam integer COUNTERS = 33;

    reg  [23:0] lane_pulses;
    integer     n;
    integer     channel;

    always @(*) begin
        for (n = 0; n < 6; n = n + 1)
            lane_pulses[4*n +: 4] = {rx_lock[n], rx_unlock[n], rx_bad_frame[n], rx_crc_error[n]};
    end

    // The domain reset crosses the die from the clock and reset unit, so it
    // ends in a flop here. The bank leaves reset one cycle after the bridge's
    // domain half, and the first request needs at least four more to arrive.
    reg rst_local;

    initial rst_local = 1'b1;

    always @(posedge clk)
        rst_local <= rst;

    wire        count_done;
    wire [31:0] count_value;
    reg         count_read;
    reg  [5:0]  count_index;
    wire [5:0]  unused_visit;

    // schedule errors may come once per output slot
    ctrl_counters #(
        .COUNT   (COUNTERS),
        .INDEX   (6),
        .PENDING (2),
        .WIDE    (33'h0_C000_0000)
    ) counters (
        .clk          (clk),
        .rst          (rst_local),
        .clear        (counter_clear),
        .increment    ({phase_error, tx_schedule_error, rx_masked, lane_pulses}),
        .visit_index  (unused_visit),
        .visit_amount (2'd0),
        .read         (count_read),
        .read_index   (count_index),
        .read_done    (count_done),
        .read_value   (count_value)
    );

    // ---------------------------------------------------------------- decode

    // The address is held by the bridge for the whole access, so its decode
    // is registered once when the request arrives.
    reg         is_output;
    reg  [8:0]  offset;
    reg         is_domain;
    reg         lane_valid;
    reg  [7:0]  channel_hot;
    reg         is_counter;
    reg         is_play;
    reg         is_spy;
    reg         is_lane_register;
    reg         is_out_status;
    reg         is_playback;
    reg         is_spy_control;
    reg         is_domain_status;
    reg         is_domain_counter;
    reg  [5:0]  counter;

    // register read, one-hot
    reg         read_state;
    reg         read_tap;
    reg         read_offset;
    reg         read_last;
    reg         read_playback;
    reg         read_spy;
    reg         read_phase;

    wire        address_output  = lb_addr[15];
    wire [2:0]  address_lane    = lb_addr[14:12];
    wire [11:0] address_offset  = lb_addr[11:0];
    wire [2:0]  address_channel = address_output ? {2'b11, address_lane[0]} : address_lane;
    wire        address_rx      = !address_output && address_lane < 3'd6;
    wire        address_tx      = address_output && address_lane < 3'd2;

    always @(posedge clk) begin
        if (lb_req) begin
            is_output         <= address_output;
            offset            <= address_offset[8:0];
            is_domain         <= !address_output && address_lane == 3'd7;
            lane_valid        <= address_rx || address_tx;
            channel_hot       <= 8'd1 << address_channel;
            is_counter        <= address_output ? (address_offset == 12'h004)
                                                : (address_offset[11:2] == 10'h001 ||
                                                   address_offset == 12'h00A);
            is_play           <= (address_offset[11:9] == 3'b010);
            is_spy            <= (address_offset[11:9] == 3'b100);
            is_lane_register  <= !address_output && address_offset[11:2] == 10'h000;
            is_out_status     <= address_output && address_offset == 12'h000;
            is_playback       <= (address_offset == 12'h008);
            is_spy_control    <= (address_offset == 12'h009);
            is_domain_status  <= (address_offset == 12'h000);
            is_domain_counter <= (address_offset == 12'h001);
            if (address_output)
                counter <= 6'd30 + {5'd0, address_lane[0]};
            else if (address_offset[3])
                counter <= 6'd24 + {3'd0, address_lane};
            else
                counter <= {1'b0, address_lane, address_offset[1:0]};

            read_state    <= !lb_we && address_rx && address_offset == 12'h000;
            read_tap      <= !lb_we && address_rx && address_offset == 12'h001;
            read_offset   <= !lb_we && address_rx && address_offset == 12'h002;
            read_last     <= !lb_we && (address_rx ? address_offset == 12'h003
                                                   : address_tx && address_offset == 12'h000);
            read_playback <= !lb_we && (address_rx || address_tx) && address_offset == 12'h008;
            read_spy      <= !lb_we && (address_rx || address_tx) && address_offset == 12'h009;
            read_phase    <= !lb_we && !address_output && address_lane == 3'd7 &&
                             address_offset == 12'h000;
        end
    end

    // The lane resets come from the clock and reset unit across the die, so
    // the decision takes them a cycle late. An access that starts in that
    // cycle meets the reset in the lane, as one that starts a cycle earlier
    // would.
    reg [5:0] rx_reset_seen;

    always @(posedge clk)
        rx_reset_seen <= rx_reset;

    wire in_reset = !is_output && |(channel_hot[5:0] & rx_reset_seen);

    // ---------------------------------------------------------------- selected lane

    reg [33:0] lane_select;
    reg [17:0] channel_select;
    reg [31:0] memory_select;
    reg [31:0] memory_view;
    reg        ack_now;
    reg [33:0] lane_view;
    reg [17:0] channel_view;

    // One-hot AND-OR selection maps to fewer LUTs than an indexed mux here.
    // The last tag and status of an output lane share the bits of an input
    // lane's.
    always @(*) begin
        lane_select    = 34'd0;
        channel_select = 18'd0;
        memory_select  = 32'd0;
        for (n = 0; n < 6; n = n + 1)
            lane_select = lane_select | ({34{channel_hot[n]}} &
                          {rx_last_status[8*n +: 8], rx_last_tag[8*n +: 8], rx_offset[5*n +: 5],
                           rx_tap[7*n +: 7], rx_step[4*n +: 4], rx_state[2*n +: 2]});
        for (n = 0; n < 2; n = n + 1)
            lane_select = lane_select | ({34{channel_hot[6+n]}} &
                          {tx_last_status[8*n +: 8], tx_last_tag[8*n +: 8], 18'd0});
        for (n = 0; n < 8; n = n + 1) begin
            channel_select = channel_select | ({18{channel_hot[n]}} &
                             {spy_frames[6*n +: 6], spy_busy[n], play_last[9*n +: 9],
                              play_active[n], play_enable[n]});
            memory_select  = memory_select | ({32{channel_hot[n]}} & mem_rdata[32*n +: 32]);
        end
    end

    // The selected lane is registered before the access is decided, and the
    // memory answer before it is passed on, because the lanes of a domain
    // sit along a whole bank edge.
    always @(posedge clk) begin
        lane_view    <= lane_select;
        channel_view <= channel_select;
    end

    wire [5:0] frames   = channel_view[17:12];
    wire       spy_now  = channel_view[11];
    wire [8:0] last     = channel_view[10:2];
    wire       active   = channel_view[1];
    wire       enabled  = channel_view[0];

    // ---------------------------------------------------------------- plain registers

    localparam [1:0] PLAIN  = 2'd0,
                     COUNT  = 2'd1,
                     MEMORY = 2'd2,
                     HOLD   = 2'd3;

    reg [1:0]  action;
    reg [2:0]  plain_code;

    wire [31:0] plain_value =
        ({32{read_state}}    & {24'd0, lane_view[5:2], 2'd0, lane_view[1:0]}) |
        ({32{read_tap}}      & {25'd0, lane_view[12:6]}) |
        ({32{read_offset}}   & {{27{lane_view[17]}}, lane_view[17:13]}) |
        ({32{read_last}}     & {16'd0, lane_view[33:18]}) |
        ({32{read_playback}} & {7'd0, last, 14'd0, active, enabled}) |
        ({32{read_spy}}      & {18'd0, frames, 7'd0, spy_now}) |
        ({32{read_phase}}    & {31'd0, phase_valid});

    always @(*) begin
        action     = PLAIN;
        plain_code = `CODE_OK;

        if (is_domain) begin
            if (is_domain_counter && !lb_we)
                action = COUNT;
            else if (!is_domain_status && !is_domain_counter)
                plain_code = `CODE_ADDRESS;
            else if (lb_we)
                plain_code = `CODE_ACCESS;
        end else if (!lane_valid) begin
            plain_code = `CODE_ADDRESS;
        end else if (is_counter) begin
            // counters sit outside the lane and stay readable in a lane reset
            if (lb_we)
                plain_code = `CODE_ACCESS;
            else
                action = COUNT;
        end else if (in_reset) begin
            action = HOLD;
        end else if (is_lane_register || is_out_status) begin
            if (lb_we)
                plain_code = `CODE_ACCESS;
        end else if (is_playback) begin
            plain_code = `CODE_OK;
        end else if (is_spy_control) begin
            if (lb_we && lb_wdata[0] && spy_now)
                plain_code = `CODE_BUSY;
        end else if (is_spy && lb_we) begin
            plain_code = `CODE_ACCESS;
        end else if (is_spy && spy_now) begin
            plain_code = `CODE_BUSY;
        end else if (is_play && lb_we && (enabled || active)) begin
            plain_code = `CODE_BUSY;
        end else if (is_play || is_spy) begin
            action = MEMORY;
        end else begin
            plain_code = `CODE_ADDRESS;
        end
    end

    // ---------------------------------------------------------------- access

    localparam [2:0] IDLE     = 3'd0,
                     SELECT   = 3'd1,
                     DECODE   = 3'd2,
                     DISPATCH = 3'd3,
                     WAIT     = 3'd4;

    localparam integer HOLD_LAST   = LANE_HOLD - 1;
    localparam integer MEMORY_LAST = MEMORY_WAIT - 1;

    reg [2:0]  state;
    reg [6:0]  timer;
    reg [1:0]  decided;
    reg [2:0]  decided_code;
    reg [31:0] decided_value;

    // Every answer value reads 0 outside its own answer, so the read data is
    // their OR. The memory word is kept only after the answer of a read.
    wire memory_answer = |(channel_hot & mem_ack);
    wire plain_answer  = state == DISPATCH && decided == PLAIN;

    always @(posedge clk) begin
        ack_now     <= memory_answer;
        memory_view <= (memory_answer && !mem_we && state == WAIT) ? memory_select : 32'd0;
        lb_rdata    <= ({32{plain_answer}} & decided_value) | count_value | memory_view;
    end

    always @(posedge clk) begin
        lb_ack     <= 1'b0;
        count_read <= 1'b0;
        mem_req    <= 8'd0;
        spy_arm    <= 8'd0;

        if (rst_local) begin
            state       <= IDLE;
            play_enable <= 8'd0;
            play_last   <= 72'd0;
        end else begin
            // a lane reset also ends that lane's playback
            play_enable[5:0] <= play_enable[5:0] & ~rx_reset;

            case (state)
            IDLE:
                if (lb_req) begin
                    timer <= 7'd0;
                    state <= SELECT;
                end

            SELECT:
                state <= DECODE;

            DECODE: begin
                decided       <= action;
                decided_code  <= plain_code;
                decided_value <= plain_value;
                state         <= DISPATCH;
            end

            DISPATCH:
                case (decided)
                PLAIN: begin
                    if (lb_we && decided_code == `CODE_OK && !is_domain && !is_counter) begin
                        for (channel = 0; channel < 8; channel = channel + 1)
                            if (channel_hot[channel] && is_playback) begin
                                play_enable[channel]      <= lb_wdata[0];
                                play_last[9*channel +: 9] <= lb_wdata[24:16];
                            end
                        if (is_spy_control)
                            spy_arm <= channel_hot & {8{lb_wdata[0]}};
                    end
                    lb_ack  <= 1'b1;
                    lb_code <= decided_code;
                    state   <= IDLE;
                end

                COUNT: begin
                    count_read  <= 1'b1;
                    count_index <= is_domain ? 6'd32 : counter;
                    timer       <= 7'd0;
                    state       <= WAIT;
                end

                MEMORY: begin
                    mem_req   <= channel_hot;
                    mem_we    <= lb_we;
                    mem_spy   <= is_spy;
                    mem_addr  <= offset;
                    mem_wdata <= lb_wdata;
                    timer     <= 7'd0;
                    state     <= WAIT;
                end

                // The release of a lane reset is still crossing, or the lane
                // is held for a reason the control side cannot see.
                default: begin
                    timer <= timer + 7'd1;
                    state <= DECODE;
                    if (timer == HOLD_LAST[6:0]) begin
                        lb_ack  <= 1'b1;
                        lb_code <= `CODE_RESET;
                        state   <= IDLE;
                    end
                end
                endcase

            WAIT: begin
                timer <= timer + 7'd1;
                if (count_done || ack_now) begin
                    lb_ack  <= 1'b1;
                    lb_code <= `CODE_OK;
                    state   <= IDLE;
                end else if (timer == MEMORY_LAST[6:0] && !is_counter && !is_domain) begin
                    lb_ack  <= 1'b1;
                    lb_code <= `CODE_TIMEOUT;
                    state   <= IDLE;
                end
            end

            default:
                state <= IDLE;
            endcase
        end
    end

endmodule
