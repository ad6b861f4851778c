// ============================================================================
// ctrl_regs.v : register bus, domain bridges, global registers
// ============================================================================

`include "pf_params.vh"
`include "ctrl_codes.vh"
`include "lane_map.vh"

module ctrl_regs #(
    parameter [31:0] BUILD_ID    = 32'h0000_0000,
    parameter [47:0] MAC_DEFAULT = 48'h02_50_46_00_00_10,
    parameter [31:0] IP_DEFAULT  = 32'hC0_A8_01_10,
    parameter integer TIMEOUT    = 8192,
    parameter integer RESET_WAIT = 4096
) (
    // ---------------------------------------------------------------- control
    input  wire          clk_ctrl,
    input  wire          rst_ctrl,

    input  wire          cb_req,
    input  wire          cb_we,
    input  wire [31:0]   cb_addr,
    input  wire [31:0]   cb_wdata,
    output reg           cb_ack,
    output reg           cb_err,
    output reg  [31:0]   cb_rdata,

    output wire [5:0]    sw_reset,
    output wire [23:0]   sw_lane_reset,
    output reg           sw_ctrl_reset,
    input  wire [5:0]    domain_hold,
    input  wire [2:0]    pll_lock,
    input  wire          machine_clock_ok,
    input  wire          machine_hold,
    input  wire          clock_loss,

    // Ethernet, counters in address order
    output wire [47:0]   mac_address,
    output wire [31:0]   ip_address,
    output reg           eth_rx_reset,
    output wire          phy_reset_hold,
    input  wire          eth_rx_clock_ok,
    input  wire          eth_rx_in_reset,
    input  wire          phy_reset_n,
    output reg           mdio_start,
    output wire [31:0]   mdio_command,
    input  wire          mdio_busy,
    input  wire [15:0]   mdio_rdata,
    input  wire          mdio_rdata_valid,
    input  wire [6:0]    mac_count,
    input  wire [11:0]   engine_count,

    // ---------------------------------------------------------------- event
    input  wire          clk_event,
    input  wire          rst_event,
    output wire [5:0]    marker_delay,
    input  wire [7:0]    event_tag,

    // ---------------------------------------------------------------- algorithm
    input  wire          clk_algo,
    input  wire          rst_algo,
    input  wire          algo_phase_valid,
    input  wire          algo_phase_error,
    input  wire          region_count_strobe,
    input  wire [1:0]    region_count_region,
    input  wire [23:0]   region_drop_count,
    input  wire [23:0]   region_invalid_count,
    input  wire          region_schedule_error,
    input  wire [3:0]    candidate_overflow,
    output wire          wt_wr,
    output wire [8:0]    wt_addr,
    output wire [8:0]    wt_data,
    input  wire          wt_ready,
    output wire          wt_swap,
    input  wire          wt_busy,
    input  wire          wt_active,

    // ---------------------------------------------------------------- word
    input  wire [3:0]    clk_word,
    input  wire [3:0]    rst_word,
    input  wire [3:0]    word_phase_valid,
    input  wire [3:0]    word_phase_error,

    // input lanes, each in the word domain of its bank
    input  wire [23:0]   rx_reset,
    input  wire [47:0]   rx_state,
    input  wire [95:0]   rx_step,
    input  wire [167:0]  rx_tap,
    input  wire [119:0]  rx_offset,
    input  wire [191:0]  rx_last_tag,
    input  wire [191:0]  rx_last_status,
    input  wire [23:0]   rx_crc_error,
    input  wire [23:0]   rx_bad_frame,
    input  wire [23:0]   rx_unlock,
    input  wire [23:0]   rx_lock,
    input  wire [23:0]   rx_masked,
    output wire [23:0]   rx_play_enable,
    output wire [215:0]  rx_play_last,
    input  wire [23:0]   rx_play_active,
    output wire [23:0]   rx_spy_arm,
    input  wire [23:0]   rx_spy_busy,
    input  wire [143:0]  rx_spy_frames,
    output wire [23:0]   rx_mem_req,
    output wire [23:0]   rx_mem_we,
    output wire [23:0]   rx_mem_spy,
    output wire [215:0]  rx_mem_addr,
    output wire [767:0]  rx_mem_wdata,
    input  wire [23:0]   rx_mem_ack,
    input  wire [767:0]  rx_mem_rdata,

    // output lanes, lane k in word domain k/2
    input  wire [63:0]   tx_last_tag,
    input  wire [63:0]   tx_last_status,
    input  wire [7:0]    tx_schedule_error,
    output wire [7:0]    tx_play_enable,
    output wire [71:0]   tx_play_last,
    input  wire [7:0]    tx_play_active,
    output wire [7:0]    tx_spy_arm,
    input  wire [7:0]    tx_spy_busy,
    input  wire [47:0]   tx_spy_frames,
    output wire [7:0]    tx_mem_req,
    output wire [7:0]    tx_mem_we,
    output wire [7:0]    tx_mem_spy,
    output wire [71:0]   tx_mem_addr,
    output wire [255:0]  tx_mem_wdata,
    input  wire [7:0]    tx_mem_ack,
    input  wire [255:0]  tx_mem_rdata
);

    // ------------------------------------------------------------------------
    // lane placement
    // ------------------------------------------------------------------------

    // word domain of input lane l, and its position there
    function [1:0] rx_domain;
        input [4:0] lane;
        reg [47:0] domains;
        begin
            domains   = `PF_RX_DOMAINS;
            rx_domain = domains[2 * lane +: 2];
        end
    endfunction

    function [71:0] position_table;
        input integer unused;
        integer lane;
        integer other;
        integer count;
        begin
            position_table = 72'd0;
            for (lane = 0; lane < 24; lane = lane + 1) begin
                count = 0;
                for (other = 0; other < lane; other = other + 1)
                    if (rx_domain(other[4:0]) == rx_domain(lane[4:0]))
                        count = count + 1;
                position_table[3 * lane +: 3] = count[2:0];
            end
        end
    endfunction

    localparam [71:0] RX_POSITIONS = position_table(0);

    function [2:0] rx_position;
        input [4:0] lane;
        begin
            rx_position = RX_POSITIONS[3 * lane +: 3];
        end
    endfunction

    // input lane at position p of word domain w
    function integer input_lane;
        input integer domain;
        input integer position;
        integer lane;
        integer count;
        begin
            input_lane = 0;
            count      = 0;
            for (lane = 0; lane < 24; lane = lane + 1)
                if ({30'd0, rx_domain(lane[4:0])} == domain) begin
                    if (count == position)
                        input_lane = lane;
                    count = count + 1;
                end
        end
    endfunction

    // ------------------------------------------------------------------------
    // control reset as seen by the bridges
    // ------------------------------------------------------------------------

    // The bridges stay in reset for 32 control cycles after the control reset
    // so that the domain halves, even the 40 MHz one, are sure to see it.
    reg  [5:0] stretch;
    wire       bridge_reset = rst_ctrl || (stretch != 6'd0);

    always @(posedge clk_ctrl) begin
        if (rst_ctrl)
            stretch <= 6'd32;
        else if (stretch != 6'd0)
            stretch <= stretch - 6'd1;
    end

    // ------------------------------------------------------------------------
    // global registers
    // ------------------------------------------------------------------------

    localparam [31:0] ID_VALUE      = 32'h5046_4352;
    localparam [31:0] VERSION_VALUE = 32'h0001_0000;
`ifdef PF_GRADE7
    localparam [31:0] GRADE_VALUE   = {8'd0, 8'd90, 8'd100, 8'd7};
`else
    localparam [31:0] GRADE_VALUE   = {8'd0, 8'd108, 8'd120, 8'd8};
`endif
    localparam [15:0] UDP_PORT      = 16'd50001;

    reg  [5:0]  domain_reset;
    reg  [23:0] lane_reset;
    reg  [31:0] scratch;
    reg  [47:0] mac;
    reg  [31:0] ip;
    reg         phy_hold;
    reg         clear_toggle;
    reg         clear_ctrl;
    reg         reset_armed;
    reg  [12:0] reset_timer;
    reg         rx_reset_running;
    reg  [10:0] rx_reset_timer;
    reg         rx_reset_count;

    localparam integer RESET_LAST = RESET_WAIT - 1;

    assign sw_reset       = domain_reset;
    assign sw_lane_reset  = lane_reset;
    assign mac_address    = mac;
    assign ip_address     = ip;
    assign phy_reset_hold = phy_hold;

    wire [2:0] pll_lock_sync;

    ctrl_sync #(.WIDTH(3)) sync_pll (
        .clk      (clk_ctrl),
        .rst      (rst_ctrl),
        .async_in (pll_lock),
        .sync_out (pll_lock_sync)
    );

    wire [5:0] known_reset = domain_reset | domain_hold;
    wire [5:0] ready;

    wire [31:0] status_value = {14'd0, eth_rx_clock_ok, known_reset, ready,
                                machine_hold, machine_clock_ok, pll_lock_sync};

    wire [31:0] eth_status_value = {28'd0, eth_rx_in_reset, phy_reset_n, 1'b1, eth_rx_clock_ok};

    wire [31:0] mdio_value = {mdio_busy, mdio_rdata_valid, 14'd0, mdio_rdata};

    // ------------------------------------------------------------------------
    // control and protocol counter banks
    // ------------------------------------------------------------------------

    reg         count_read;
    reg         count_protocol;
    reg  [3:0]  count_index;
    wire        control_done;
    wire        protocol_done;
    wire [31:0] control_value;
    wire [31:0] protocol_value;
    wire        count_done  = control_done || protocol_done;
    wire [2:0]  unused_control_visit;
    wire [3:0]  unused_protocol_visit;

    ctrl_counters #(
        .COUNT   (8),
        .INDEX   (3),
        .PENDING (1)
    ) control_counters (
        .clk          (clk_ctrl),
        .rst          (rst_ctrl),
        .clear        (rst_ctrl || clear_ctrl),
        .increment    ({mac_count, clock_loss}),
        .visit_index  (unused_control_visit),
        .visit_amount (1'b0),
        .read         (count_read && !count_protocol),
        .read_index   (count_index[2:0]),
        .read_done    (control_done),
        .read_value   (control_value)
    );

    ctrl_counters #(
        .COUNT   (16),
        .INDEX   (4),
        .PENDING (1)
    ) protocol_counters (
        .clk          (clk_ctrl),
        .rst          (rst_ctrl),
        .clear        (rst_ctrl || clear_ctrl),
        .increment    ({3'd0, rx_reset_count, engine_count}),
        .visit_index  (unused_protocol_visit),
        .visit_amount (1'b0),
        .read         (count_read && count_protocol),
        .read_index   (count_index),
        .read_done    (protocol_done),
        .read_value   (protocol_value)
    );

    // ------------------------------------------------------------------------
    // decode
    // ------------------------------------------------------------------------

    localparam [1:0] TARGET_GLOBAL = 2'd0,
                     TARGET_ETH    = 2'd1,
                     TARGET_BRIDGE = 2'd2,
                     TARGET_NONE   = 2'd3;

    reg         access_we;
    reg  [31:0] access_addr;
    reg  [31:0] access_wdata;

    reg  [1:0]  decode_target;
    reg  [2:0]  decode_bridge;
    reg  [15:0] decode_local;
    reg         decode_lane_reset;

    reg  [1:0]  target;
    reg  [2:0]  bridge;
    reg  [15:0] local_addr;
    reg         lane_known;

    wire [4:0]  rx_number = access_addr[16:12];
    wire [2:0]  tx_number = access_addr[14:12];

    // lane counters stay readable in a lane reset
    wire        rx_counter = access_addr[11:2] == 10'h001 || access_addr[11:0] == 12'h00A;

    assign mdio_command = access_wdata;

    always @(*) begin
        decode_target     = TARGET_NONE;
        decode_bridge     = 3'd0;
        decode_local      = 16'd0;
        decode_lane_reset = 1'b0;
        if (access_addr[31:6] == 26'd0) begin
            decode_target = TARGET_GLOBAL;
        end else if (access_addr[31:6] == 26'd1) begin
            decode_target = TARGET_BRIDGE;
            decode_bridge = 3'd0;
            decode_local  = {10'd0, access_addr[5:0]};
        end else if (access_addr[31:7] == 25'd1) begin
            decode_target = TARGET_ETH;
        end else if (access_addr[31:12] == 20'd1) begin
            decode_target = TARGET_BRIDGE;
            decode_bridge = 3'd1;
            decode_local  = {4'd0, access_addr[11:0]};
        end else if (access_addr[31:10] == 22'h00000C) begin
            decode_target = TARGET_BRIDGE;
            decode_bridge = 3'd2 + access_addr[9:8];
            decode_local  = {1'b0, 3'd7, 4'd0, access_addr[7:0]};
        end else if (access_addr[31:17] == 15'd8 && rx_number < 5'd24) begin
            decode_target     = TARGET_BRIDGE;
            decode_bridge     = 3'd2 + rx_domain(rx_number);
            decode_local      = {1'b0, rx_position(rx_number), access_addr[11:0]};
            decode_lane_reset = lane_reset[rx_number] && !rx_counter;
        end else if (access_addr[31:15] == 17'h00040) begin
            decode_target = TARGET_BRIDGE;
            decode_bridge = 3'd2 + tx_number[2:1];
            decode_local  = {1'b1, 2'd0, tx_number[0], access_addr[11:0]};
        end
    end

    // ------------------------------------------------------------------------
    // control domain registers
    // ------------------------------------------------------------------------

    // one-hot register select, decoded with the target
    localparam integer SELECT_ID         = 0,
                       SELECT_VERSION    = 1,
                       SELECT_GRADE      = 2,
                       SELECT_BUILD      = 3,
                       SELECT_CONTROL    = 4,
                       SELECT_LANE_RESET = 5,
                       SELECT_STATUS     = 6,
                       SELECT_SCRATCH    = 7,
                       SELECT_MAC_HIGH   = 8,
                       SELECT_MAC_LOW    = 9,
                       SELECT_IP         = 10,
                       SELECT_UDP_PORT   = 11,
                       SELECT_ETH_STATUS = 12,
                       SELECT_MDIO       = 13,
                       SELECT_COUNTER    = 14,
                       SELECTS           = 15;

    localparam [SELECTS-1:0] WRITABLE = (1 << SELECT_CONTROL) | (1 << SELECT_LANE_RESET) |
                                        (1 << SELECT_SCRATCH) | (1 << SELECT_MAC_HIGH) |
                                        (1 << SELECT_MAC_LOW) | (1 << SELECT_IP) |
                                        (1 << SELECT_MDIO);

    reg  [SELECTS-1:0] decode_select;
    reg                decode_protocol;
    reg  [3:0]         decode_counter;

    always @(*) begin
        decode_select   = {SELECTS{1'b0}};
        decode_protocol = 1'b0;
        decode_counter  = 4'd0;
        if (decode_target == TARGET_GLOBAL) begin
            if (access_addr[5:3] == 3'd0)
                decode_select[{1'b0, access_addr[2:0]}] = 1'b1;
            else if (access_addr[5:0] == 6'h08)
                decode_select[SELECT_COUNTER] = 1'b1;
        end else if (decode_target == TARGET_ETH) begin
            if (access_addr[6:3] == 4'd0 && access_addr[2:0] <= 3'd5)
                decode_select[SELECT_MAC_HIGH[3:0] + {1'b0, access_addr[2:0]}] = 1'b1;

            // control bank 1 to 7, protocol bank 0 to 12
            case (access_addr[6:0])
            7'h08: {decode_protocol, decode_counter} = {1'b0, 4'd1};
            7'h09: {decode_protocol, decode_counter} = {1'b0, 4'd2};
            7'h0A: {decode_protocol, decode_counter} = {1'b0, 4'd3};
            7'h0B: {decode_protocol, decode_counter} = {1'b1, 4'd0};
            7'h0C: {decode_protocol, decode_counter} = {1'b1, 4'd1};
            7'h0D: {decode_protocol, decode_counter} = {1'b1, 4'd2};
            7'h0E: {decode_protocol, decode_counter} = {1'b1, 4'd3};
            7'h0F: {decode_protocol, decode_counter} = {1'b1, 4'd4};
            7'h10: {decode_protocol, decode_counter} = {1'b0, 4'd4};
            7'h11: {decode_protocol, decode_counter} = {1'b0, 4'd5};
            7'h12: {decode_protocol, decode_counter} = {1'b0, 4'd6};
            7'h13: {decode_protocol, decode_counter} = {1'b0, 4'd7};
            7'h14: {decode_protocol, decode_counter} = {1'b1, 4'd5};
            7'h15: {decode_protocol, decode_counter} = {1'b1, 4'd6};
            7'h16: {decode_protocol, decode_counter} = {1'b1, 4'd7};
            7'h17: {decode_protocol, decode_counter} = {1'b1, 4'd8};
            7'h18: {decode_protocol, decode_counter} = {1'b1, 4'd9};
            7'h19: {decode_protocol, decode_counter} = {1'b1, 4'd10};
            7'h1A: {decode_protocol, decode_counter} = {1'b1, 4'd11};
            7'h1B: {decode_protocol, decode_counter} = {1'b1, 4'd12};
            default: ;
            endcase
            if (access_addr[6:0] >= 7'h08 && access_addr[6:0] <= 7'h1B)
                decode_select[SELECT_COUNTER] = 1'b1;
        end
    end

    reg  [SELECTS-1:0] select;
    reg                select_protocol;
    reg  [3:0]         select_counter;

    wire mdio_operation_valid = access_wdata[31:30] == 2'b01 || access_wdata[31:30] == 2'b10;
    wire local_count          = select[SELECT_COUNTER] && !access_we;

    reg [2:0] local_code;

    always @(*) begin
        if (select == {SELECTS{1'b0}})
            local_code = `CODE_ADDRESS;
        else if (access_we && !(|(select & WRITABLE)))
            local_code = `CODE_ACCESS;
        else if (access_we && select[SELECT_MDIO] && !mdio_operation_valid)
            local_code = `CODE_ACCESS;
        else if (access_we && select[SELECT_MDIO] && mdio_busy)
            local_code = `CODE_BUSY;
        else
            local_code = `CODE_OK;
    end

    // The select is clear unless the access is a local read, since writes
    // answer 0, and a read of a local register cannot fail.
    wire [SELECTS-1:0] read_select = select & {SELECTS{!access_we}};

    wire [31:0] local_value =
        ({32{read_select[SELECT_ID]}}         & ID_VALUE) |
        ({32{read_select[SELECT_VERSION]}}    & VERSION_VALUE) |
        ({32{read_select[SELECT_GRADE]}}      & GRADE_VALUE) |
        ({32{read_select[SELECT_BUILD]}}      & BUILD_ID) |
        ({32{read_select[SELECT_CONTROL]}}    & {24'd0, phy_hold, 1'b0, domain_reset}) |
        ({32{read_select[SELECT_LANE_RESET]}} & {8'd0, lane_reset}) |
        ({32{read_select[SELECT_STATUS]}}     & status_value) |
        ({32{read_select[SELECT_SCRATCH]}}    & scratch) |
        ({32{read_select[SELECT_MAC_HIGH]}}   & {16'd0, mac[47:32]}) |
        ({32{read_select[SELECT_MAC_LOW]}}    & mac[31:0]) |
        ({32{read_select[SELECT_IP]}}         & ip) |
        ({32{read_select[SELECT_UDP_PORT]}}   & {16'd0, UDP_PORT}) |
        ({32{read_select[SELECT_ETH_STATUS]}} & eth_status_value) |
        ({32{read_select[SELECT_MDIO]}}       & mdio_value);

    // ------------------------------------------------------------------------
    // bus sequencer
    // ------------------------------------------------------------------------

    localparam [2:0] IDLE     = 3'd0,
                     DECODE   = 3'd1,
                     DISPATCH = 3'd2,
                     COUNT    = 3'd3,
                     BRIDGE   = 3'd4;

    localparam integer TIMER_LAST = TIMEOUT - 1;

    reg  [2:0]   state;
    reg  [5:0]   start;
    reg  [13:0]  bridge_timer;
    wire         bridge_expired = (bridge_timer == TIMER_LAST[13:0]);

    wire [5:0]   done;
    wire [17:0]  done_code;
    wire [191:0] done_rdata;
    reg  [2:0]   bridge_code;
    reg  [31:0]  bridge_rdata;
    integer      b;

    // A bridge answers with zeros outside its own answer, so the answer of
    // the bridge that was started is the OR of all of them.
    always @(*) begin
        bridge_code  = 3'd0;
        bridge_rdata = 32'd0;
        for (b = 0; b < 6; b = b + 1) begin
            bridge_code  = bridge_code  | done_code[3*b +: 3];
            bridge_rdata = bridge_rdata | done_rdata[32*b +: 32];
        end
    end

    // The timeout of the one bridge in use counts from its start.
    always @(posedge clk_ctrl) begin
        if (start != 6'd0)
            bridge_timer <= 14'd0;
        else if (state == BRIDGE)
            bridge_timer <= bridge_timer + 14'd1;
    end

    // Every answer value reads 0 outside its own answer, and also with an
    // error, which leaves room for the code in the low bits.
    wire       local_answer = state == DISPATCH && (target == TARGET_GLOBAL || target == TARGET_ETH) &&
                              !local_count;
    wire       none_answer  = state == DISPATCH && target == TARGET_NONE;
    wire [2:0] answer_code  = ({3{local_answer}} & local_code) |
                              ({3{none_answer}} & `CODE_ADDRESS) |
                              bridge_code;

    localparam [10:0] RX_RESET_START = 11'd1023,
                      RX_RESET_END   = 11'd1279;

    always @(posedge clk_ctrl) begin
        cb_ack         <= 1'b0;
        start          <= 6'd0;
        count_read     <= 1'b0;
        clear_ctrl     <= 1'b0;
        mdio_start     <= 1'b0;
        rx_reset_count <= 1'b0;
        cb_err         <= answer_code != `CODE_OK;
        cb_rdata       <= local_value | control_value | protocol_value | bridge_rdata |
                          {29'd0, answer_code};

        // The bus answers every request with a RESET error while the control
        // domain itself is in reset.
        if (rst_ctrl) begin
            cb_ack           <= cb_req;
            cb_err           <= 1'b1;
            cb_rdata         <= {29'd0, `CODE_RESET};
            state            <= IDLE;
            domain_reset     <= 6'd0;
            lane_reset       <= 24'd0;
            scratch          <= 32'd0;
            mac              <= MAC_DEFAULT;
            ip               <= IP_DEFAULT;
            phy_hold         <= 1'b0;
            clear_toggle     <= 1'b0;
            reset_armed      <= 1'b0;
            reset_timer      <= 13'd0;
            sw_ctrl_reset    <= 1'b0;
            rx_reset_running <= 1'b0;
            rx_reset_timer   <= 11'd0;
            eth_rx_reset     <= 1'b0;
        end else begin
            // software control reset, after the answer has left
            if (reset_armed) begin
                reset_timer <= reset_timer + 13'd1;
                if (reset_timer == RESET_LAST[12:0])
                    sw_ctrl_reset <= 1'b1;
            end

            // Ethernet receive reset, 1024 cycles after its write for 256
            if (rx_reset_running) begin
                rx_reset_timer <= rx_reset_timer + 11'd1;
                if (rx_reset_timer == RX_RESET_START) begin
                    eth_rx_reset   <= 1'b1;
                    rx_reset_count <= 1'b1;
                end
                if (rx_reset_timer == RX_RESET_END) begin
                    eth_rx_reset     <= 1'b0;
                    rx_reset_running <= 1'b0;
                end
            end

            case (state)
            IDLE:
                if (cb_req) begin
                    access_we    <= cb_we;
                    access_addr  <= cb_addr;
                    access_wdata <= cb_wdata;
                    state        <= DECODE;
                end

            DECODE: begin
                target          <= decode_target;
                bridge          <= decode_bridge;
                local_addr      <= decode_local;
                lane_known      <= decode_lane_reset;
                select          <= decode_select;
                select_protocol <= decode_protocol;
                select_counter  <= decode_counter;
                state           <= DISPATCH;
            end

            DISPATCH:
                case (target)
                TARGET_GLOBAL, TARGET_ETH:
                    if (local_count) begin
                        count_read     <= 1'b1;
                        count_protocol <= select_protocol;
                        count_index    <= select_counter;
                        state          <= COUNT;
                    end else begin
                        if (access_we && local_code == `CODE_OK) begin
                            if (select[SELECT_CONTROL]) begin
                                domain_reset <= access_wdata[5:0];
                                phy_hold     <= access_wdata[7];
                                // a receive reset already under way takes no second write
                                if (access_wdata[6] && !rx_reset_running) begin
                                    rx_reset_running <= 1'b1;
                                    rx_reset_timer   <= 11'd0;
                                end
                                if (access_wdata[8]) begin
                                    clear_toggle <= !clear_toggle;
                                    clear_ctrl   <= 1'b1;
                                end
                                if (access_wdata[31])
                                    reset_armed <= 1'b1;
                            end
                            if (select[SELECT_LANE_RESET])
                                lane_reset <= access_wdata[23:0];
                            if (select[SELECT_SCRATCH])
                                scratch <= access_wdata;
                            if (select[SELECT_MAC_HIGH])
                                mac[47:32] <= access_wdata[15:0];
                            if (select[SELECT_MAC_LOW])
                                mac[31:0] <= access_wdata;
                            if (select[SELECT_IP])
                                ip <= access_wdata;
                            if (select[SELECT_MDIO])
                                mdio_start <= 1'b1;
                        end
                        cb_ack <= 1'b1;
                        state  <= IDLE;
                    end

                TARGET_BRIDGE: begin
                    start <= 6'd1 << bridge;
                    state <= BRIDGE;
                end

                default: begin
                    cb_ack <= 1'b1;
                    state  <= IDLE;
                end
                endcase

            COUNT:
                if (count_done) begin
                    cb_ack <= 1'b1;
                    state  <= IDLE;
                end

            BRIDGE:
                if (|done) begin
                    cb_ack <= 1'b1;
                    state  <= IDLE;
                end

            default:
                state <= IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // bridges
    // ------------------------------------------------------------------------

    wire [5:0]   clk_domain = {clk_word, clk_algo, clk_event};
    wire [5:0]   rst_domain = {rst_word, rst_algo, rst_event};
    wire [5:0]   counter_clear;
    wire         unused_clear = counter_clear[0];
    wire [5:0]   lb_req;
    wire [5:0]   lb_we;
    wire [95:0]  lb_addr;
    wire [191:0] lb_wdata;
    wire [5:0]   lb_ack;
    wire [17:0]  lb_code;
    wire [191:0] lb_rdata;

    genvar d;
    generate
        for (d = 0; d < 6; d = d + 1) begin : bridges
            ctrl_bridge bridge_d (
                .clk_ctrl      (clk_ctrl),
                .rst_ctrl      (rst_ctrl),
                .bridge_reset  (bridge_reset),
                .start         (start[d]),
                .expired       (bridge_expired),
                .start_we      (access_we),
                .start_addr    (local_addr),
                .start_wdata   (access_wdata),
                .known_reset   (known_reset[d] || lane_known),
                .clear_toggle  (clear_toggle),
                .done          (done[d]),
                .done_code     (done_code[3*d +: 3]),
                .done_rdata    (done_rdata[32*d +: 32]),
                .ready         (ready[d]),
                .clk_dom       (clk_domain[d]),
                .rst_dom       (rst_domain[d]),
                .lb_req        (lb_req[d]),
                .lb_we         (lb_we[d]),
                .lb_addr       (lb_addr[16*d +: 16]),
                .lb_wdata      (lb_wdata[32*d +: 32]),
                .lb_ack        (lb_ack[d]),
                .lb_code       (lb_code[3*d +: 3]),
                .lb_rdata      (lb_rdata[32*d +: 32]),
                .counter_clear (counter_clear[d])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // domain register blocks
    // ------------------------------------------------------------------------

    ctrl_event_regs event_regs (
        .clk          (clk_event),
        .rst          (rst_event),
        .lb_req       (lb_req[0]),
        .lb_we        (lb_we[0]),
        .lb_addr      (lb_addr[15:0]),
        .lb_wdata     (lb_wdata[31:0]),
        .lb_ack       (lb_ack[0]),
        .lb_code      (lb_code[2:0]),
        .lb_rdata     (lb_rdata[31:0]),
        .marker_delay (marker_delay),
        .event_tag    (event_tag)
    );

    ctrl_algo_regs algo_regs (
        .clk                   (clk_algo),
        .rst                   (rst_algo),
        .counter_clear         (counter_clear[1]),
        .lb_req                (lb_req[1]),
        .lb_we                 (lb_we[1]),
        .lb_addr               (lb_addr[31:16]),
        .lb_wdata              (lb_wdata[63:32]),
        .lb_ack                (lb_ack[1]),
        .lb_code               (lb_code[5:3]),
        .lb_rdata              (lb_rdata[63:32]),
        .phase_valid           (algo_phase_valid),
        .phase_error           (algo_phase_error),
        .region_count_strobe   (region_count_strobe),
        .region_count_region   (region_count_region),
        .region_drop_count     (region_drop_count),
        .region_invalid_count  (region_invalid_count),
        .region_schedule_error (region_schedule_error),
        .candidate_overflow    (candidate_overflow),
        .wt_wr                 (wt_wr),
        .wt_addr               (wt_addr),
        .wt_data               (wt_data),
        .wt_ready              (wt_ready),
        .wt_swap               (wt_swap),
        .wt_busy               (wt_busy),
        .wt_active             (wt_active)
    );

    genvar w, p;
    generate
        for (w = 0; w < 4; w = w + 1) begin : words
            wire [5:0]   reset_in;
            wire [11:0]  state_in;
            wire [23:0]  step_in;
            wire [41:0]  tap_in;
            wire [29:0]  offset_in;
            wire [47:0]  tag_in;
            wire [47:0]  status_in;
            wire [5:0]   crc_in, bad_in, unlock_in, lock_in, masked_in;
            wire [7:0]   play_enable, play_active, spy_arm, spy_busy;
            wire [71:0]  play_last;
            wire [47:0]  spy_frames;
            wire [7:0]   mem_req, mem_ack;
            wire         mem_we, mem_spy;
            wire [8:0]   mem_addr;
            wire [31:0]  mem_wdata;
            wire [255:0] mem_rdata;

            for (p = 0; p < 6; p = p + 1) begin : lanes
                localparam integer L = input_lane(w, p);
                assign reset_in[p]            = rx_reset[L];
                assign state_in[2*p +: 2]     = rx_state[2*L +: 2];
                assign step_in[4*p +: 4]      = rx_step[4*L +: 4];
                assign tap_in[7*p +: 7]       = rx_tap[7*L +: 7];
                assign offset_in[5*p +: 5]    = rx_offset[5*L +: 5];
                assign tag_in[8*p +: 8]       = rx_last_tag[8*L +: 8];
                assign status_in[8*p +: 8]    = rx_last_status[8*L +: 8];
                assign crc_in[p]              = rx_crc_error[L];
                assign bad_in[p]              = rx_bad_frame[L];
                assign unlock_in[p]           = rx_unlock[L];
                assign lock_in[p]             = rx_lock[L];
                assign masked_in[p]           = rx_masked[L];
                assign play_active[p]         = rx_play_active[L];
                assign spy_busy[p]            = rx_spy_busy[L];
                assign spy_frames[6*p +: 6]   = rx_spy_frames[6*L +: 6];
                assign mem_ack[p]             = rx_mem_ack[L];
                assign mem_rdata[32*p +: 32]  = rx_mem_rdata[32*L +: 32];

                assign rx_play_enable[L]      = play_enable[p];
                assign rx_play_last[9*L +: 9] = play_last[9*p +: 9];
                assign rx_spy_arm[L]          = spy_arm[p];
                assign rx_mem_req[L]          = mem_req[p];
                assign rx_mem_we[L]           = mem_we;
                assign rx_mem_spy[L]          = mem_spy;
                assign rx_mem_addr[9*L +: 9]  = mem_addr;
                assign rx_mem_wdata[32*L +: 32] = mem_wdata;
            end

            for (p = 0; p < 2; p = p + 1) begin : outs
                localparam integer K = 2 * w + p;
                assign play_active[6+p]          = tx_play_active[K];
                assign spy_busy[6+p]             = tx_spy_busy[K];
                assign spy_frames[6*(6+p) +: 6]  = tx_spy_frames[6*K +: 6];
                assign mem_ack[6+p]              = tx_mem_ack[K];
                assign mem_rdata[32*(6+p) +: 32] = tx_mem_rdata[32*K +: 32];

                assign tx_play_enable[K]         = play_enable[6+p];
                assign tx_play_last[9*K +: 9]    = play_last[9*(6+p) +: 9];
                assign tx_spy_arm[K]             = spy_arm[6+p];
                assign tx_mem_req[K]             = mem_req[6+p];
                assign tx_mem_we[K]              = mem_we;
                assign tx_mem_spy[K]             = mem_spy;
                assign tx_mem_addr[9*K +: 9]     = mem_addr;
                assign tx_mem_wdata[32*K +: 32]  = mem_wdata;
            end

            ctrl_word_regs word_regs (
                .clk               (clk_word[w]),
                .rst               (rst_word[w]),
                .counter_clear     (counter_clear[2+w]),
                .lb_req            (lb_req[2+w]),
                .lb_we             (lb_we[2+w]),
                .lb_addr           (lb_addr[16*(2+w) +: 16]),
                .lb_wdata          (lb_wdata[32*(2+w) +: 32]),
                .lb_ack            (lb_ack[2+w]),
                .lb_code           (lb_code[3*(2+w) +: 3]),
                .lb_rdata          (lb_rdata[32*(2+w) +: 32]),
                .phase_valid       (word_phase_valid[w]),
                .phase_error       (word_phase_error[w]),
                .rx_reset          (reset_in),
                .rx_state          (state_in),
                .rx_step           (step_in),
                .rx_tap            (tap_in),
                .rx_offset         (offset_in),
                .rx_last_tag       (tag_in),
                .rx_last_status    (status_in),
                .rx_crc_error      (crc_in),
                .rx_bad_frame      (bad_in),
                .rx_unlock         (unlock_in),
                .rx_lock           (lock_in),
                .rx_masked         (masked_in),
                .tx_last_tag       (tx_last_tag[16*w +: 16]),
                .tx_last_status    (tx_last_status[16*w +: 16]),
                .tx_schedule_error (tx_schedule_error[2*w +: 2]),
                .play_enable       (play_enable),
                .play_last         (play_last),
                .play_active       (play_active),
                .spy_arm           (spy_arm),
                .spy_busy          (spy_busy),
                .spy_frames        (spy_frames),
                .mem_req           (mem_req),
                .mem_we            (mem_we),
                .mem_spy           (mem_spy),
                .mem_addr          (mem_addr),
                .mem_wdata         (mem_wdata),
                .mem_ack           (mem_ack),
                .mem_rdata         (mem_rdata)
            );
        end
    endgenerate

endmodule
