// ============================================================================
// tb_eth_engine.v : Ethernet protocol engine self-check
// ============================================================================

`timescale 1ns / 1ps

module tb_eth_engine;

    localparam integer RING = 16384;

    // board and host addresses
    localparam [47:0] BOARD_MAC   = 48'h0250_4600_0010;
    localparam [31:0] BOARD_IP    = 32'hC0A8_0110;
    localparam [47:0] HOST_MAC    = 48'h0200_5E10_2030;
    localparam [31:0] HOST_IP     = 32'hC0A8_0164;
    localparam [15:0] HOST_PORT   = 16'd40000;
    localparam [15:0] BOARD_PORT  = 16'd50001;
    localparam [47:0] BROADCAST   = 48'hFFFF_FFFF_FFFF;

    // answer codes
    localparam [3:0] OK = 4'd0, RESET = 4'd1, TIMEOUT = 4'd2, ADDRESS = 4'd3, ACCESS = 4'd4,
                     BUSY = 4'd5;

    // ------------------------------------------------------------------------
    // clock and device under test
    // ------------------------------------------------------------------------

    reg     clk_ctrl = 1'b0;
    reg     rst_ctrl = 1'b1;
    integer cycle    = 0;
    integer reset_cycles = 0;

    always #4.0 clk_ctrl = !clk_ctrl;

    always @(posedge clk_ctrl) begin
        cycle        <= cycle + 1;
        reset_cycles <= rst_ctrl ? reset_cycles + 1 : 0;
    end

    wire [47:0] mac_address;
    wire [31:0] ip_address;
    reg  [7:0]  rx_data  = 8'd0;
    reg         rx_valid = 1'b0;
    reg         rx_last  = 1'b0;
    reg         rx_drop  = 1'b0;
    wire        rx_ready;
    wire [7:0]  tx_data;
    wire        tx_valid;
    wire        tx_last;
    reg         tx_ready = 1'b0;
    wire        cb_req;
    wire        cb_we;
    wire [31:0] cb_addr;
    wire [31:0] cb_wdata;
    reg         cb_ack   = 1'b0;
    reg         cb_err   = 1'b0;
    reg  [31:0] cb_rdata = 32'd0;
    wire        count_requests;
    wire        count_duplicates;
    wire        count_out_of_sequence;
    wire        count_malformed;
    wire        count_status_requests;
    wire        count_address_drops;
    wire        count_protocol_drops;
    wire        count_ip_errors;
    wire        count_ip_address_drops;
    wire        count_port_drops;
    wire        count_arp_replies;
    wire        count_icmp_replies;

    eth_engine dut (
        .clk_ctrl               (clk_ctrl),
        .rst_ctrl               (rst_ctrl),
        .mac_address            (mac_address),
        .ip_address             (ip_address),
        .rx_data                (rx_data),
        .rx_valid               (rx_valid),
        .rx_last                (rx_last),
        .rx_drop                (rx_drop),
        .rx_ready               (rx_ready),
        .tx_data                (tx_data),
        .tx_valid               (tx_valid),
        .tx_last                (tx_last),
        .tx_ready               (tx_ready),
        .cb_req                 (cb_req),
        .cb_we                  (cb_we),
        .cb_addr                (cb_addr),
        .cb_wdata               (cb_wdata),
        .cb_ack                 (cb_ack),
        .cb_err                 (cb_err),
        .cb_rdata               (cb_rdata),
        .count_requests         (count_requests),
        .count_duplicates       (count_duplicates),
        .count_out_of_sequence  (count_out_of_sequence),
        .count_malformed        (count_malformed),
        .count_status_requests  (count_status_requests),
        .count_address_drops    (count_address_drops),
        .count_protocol_drops   (count_protocol_drops),
        .count_ip_errors        (count_ip_errors),
        .count_ip_address_drops (count_ip_address_drops),
        .count_port_drops       (count_port_drops),
        .count_arp_replies      (count_arp_replies),
        .count_icmp_replies     (count_icmp_replies)
    );

    // ------------------------------------------------------------------------
    // test bookkeeping
    // ------------------------------------------------------------------------

    integer        errors = 0;
    integer        passed = 0;
    integer        failed = 0;
    integer        errors_at_start = 0;
    reg [8*64-1:0] test_name = "start-up";
    reg            checking  = 1'b0;

    task note;
        input [8*64-1:0] what;
        input [31:0]     got;
        input [31:0]     want;
        begin
            errors = errors + 1;
            if (errors < 300)
                $display("  %0s: %0s, got %h, expected %h, at %0t ns", test_name, what, got, want,
                         $time);
        end
    endtask

    // ------------------------------------------------------------------------
    // bus responder: registers, a memory and the answer codes
    // ------------------------------------------------------------------------

    reg  [31:0] memory [0:511];
    reg  [31:0] scratch;
    reg  [15:0] mac_high;
    reg  [31:0] mac_low;
    reg  [31:0] ip_register;
    reg  [31:0] model_memory [0:511];
    reg  [31:0] model_scratch;
    reg  [15:0] model_mac_high;
    reg  [31:0] model_mac_low;
    reg  [31:0] model_ip;

    assign mac_address = {mac_high, mac_low};
    assign ip_address  = ip_register;

    localparam [31:0] ID_VALUE = 32'h5046_4352;

    function [3:0] bus_code;
        input        we;
        input [31:0] address;
        begin
            if (address == 32'h0000_0000)
                bus_code = we ? ACCESS : OK;
            else if (address == 32'h0000_0007 || (address >= 32'h0000_0080 && address <= 32'h0000_0082))
                bus_code = OK;
            else if (address >= 32'h0010_0000 && address <= 32'h0010_01FF)
                bus_code = OK;
            else if (address >= 32'h0010_0800 && address <= 32'h0010_09FF)
                bus_code = we ? ACCESS : BUSY;
            else if (address >= 32'h0000_3000 && address <= 32'h0000_30FF)
                bus_code = RESET;
            else if (address == 32'h0000_3100)
                bus_code = TIMEOUT;
            else
                bus_code = ADDRESS;
        end
    endfunction

    // accesses as seen on the bus
    reg         log_we    [0:4095];
    reg  [31:0] log_addr  [0:4095];
    reg  [31:0] log_wdata [0:4095];
    integer     log_count = 0;

    reg         pending     = 1'b0;
    integer     ack_cycle   = 0;
    reg         pending_we;
    reg  [31:0] pending_addr;
    reg  [31:0] pending_wdata;
    integer     bus_seed    = 99;
    integer     latency_low = 1;
    integer     latency_span = 24;
    integer     k_bus;

    task bus_reset_registers;
        begin
            scratch     = 32'd0;
            mac_high    = BOARD_MAC[47:32];
            mac_low     = BOARD_MAC[31:0];
            ip_register = BOARD_IP;
        end
    endtask

    initial begin
        bus_reset_registers;
        for (k_bus = 0; k_bus < 512; k_bus = k_bus + 1)
            memory[k_bus] = 32'h6D00_0000 + k_bus * 32'h0001_0203;
    end

    always @(posedge clk_ctrl) begin : responder
        reg [3:0] code;
        if (checking && cb_req === 1'bx)
            note("cb_req unknown", 0, 0);
        if (checking && rst_ctrl && reset_cycles >= 1 && cb_req)
            note("cb_req during control reset", cb_req, 0);

        if (cb_req === 1'b1 && !rst_ctrl) begin
            if (pending)
                note("cb_req before the cycle after cb_ack", cb_addr, 0);
            else begin
                pending       = 1'b1;
                pending_we    = cb_we;
                pending_addr  = cb_addr;
                pending_wdata = cb_wdata;
                ack_cycle     = cycle + (bus_code(cb_we, cb_addr) == TIMEOUT ? 150
                                         : latency_low + {$random(bus_seed)} % latency_span);
                log_we[log_count % 4096]    = cb_we;
                log_addr[log_count % 4096]  = cb_addr;
                log_wdata[log_count % 4096] = cb_wdata;
                log_count = log_count + 1;
            end
        end
        if (cb_ack)
            pending = 1'b0;

        #1;
        cb_ack   = 1'b0;
        cb_err   = 1'b0;
        cb_rdata = 32'hXXXX_XXXX;
        if (rst_ctrl) begin
            pending = 1'b0;
            bus_reset_registers;
        end else if (pending && cycle >= ack_cycle) begin
            code   = bus_code(pending_we, pending_addr);
            cb_ack = 1'b1;
            cb_err = code != OK;
            if (code != OK)
                cb_rdata = {29'd0, code[2:0]};
            else if (pending_we) begin
                cb_rdata = 32'd0;
                if (pending_addr == 32'h0000_0007)
                    scratch = pending_wdata;
                else if (pending_addr == 32'h0000_0080)
                    mac_high = pending_wdata[15:0];
                else if (pending_addr == 32'h0000_0081)
                    mac_low = pending_wdata;
                else if (pending_addr == 32'h0000_0082)
                    ip_register = pending_wdata;
                else
                    memory[pending_addr[8:0]] = pending_wdata;
            end else
                cb_rdata = read_value(pending_addr);
        end
    end

    function [31:0] read_value;
        input [31:0] address;
        case (address)
        32'h0000_0000: read_value = ID_VALUE;
        32'h0000_0007: read_value = scratch;
        32'h0000_0080: read_value = {16'd0, mac_high};
        32'h0000_0081: read_value = mac_low;
        32'h0000_0082: read_value = ip_register;
        default:       read_value = memory[address[8:0]];
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // receive stream source, frames from the MAC
    // ------------------------------------------------------------------------

    // {drop, last, byte}
    reg  [9:0] rx_line [0:RING-1];
    integer    rx_put  = 0;
    integer    rx_take = 0;
    reg        rx_gaps = 1'b0;
    integer    gap_seed = 5;

    always @(posedge clk_ctrl) begin
        if (checking && rx_ready === 1'bx)
            note("rx_ready unknown", 0, 0);
        if (checking && rst_ctrl && reset_cycles >= 1 && rx_ready)
            note("rx_ready during control reset", rx_ready, 0);
        if (rx_valid && rx_ready)
            rx_take = rx_take + 1;

        #1;
        rx_valid = rx_take != rx_put && !rst_ctrl && !(rx_gaps && ({$random(gap_seed)} % 4 == 0));
        {rx_drop, rx_last, rx_data} = rx_line[rx_take % RING];
    end

    // ------------------------------------------------------------------------
    // transmit stream sink, standing in for the MAC
    // ------------------------------------------------------------------------

    reg  [7:0] tx_store [0:8*2048-1];
    integer    tx_store_length [0:7];
    integer    tx_count  = 0;
    integer    tx_length = 0;
    integer    tx_wait   = 0;
    reg  [1:0] tx_state  = 2'd0;
    reg        tx_open   = 1'b0;
    reg        tx_hold   = 1'b0;
    reg  [8:0] tx_held   = 9'd0;

    localparam [1:0] SINK_IDLE = 2'd0, SINK_PREAMBLE = 2'd1, SINK_DATA = 2'd2, SINK_TAIL = 2'd3;

    // The sink keeps tx_ready low for the preamble, takes one byte per cycle,
    // then stays low for the padding, the FCS and the gap.
    always @(posedge clk_ctrl) begin
        if (checking && tx_valid === 1'bx)
            note("tx_valid unknown", 0, 0);
        if (checking && rst_ctrl && reset_cycles >= 1 && tx_valid)
            note("tx_valid during control reset", tx_valid, 0);
        if (checking && !rst_ctrl && tx_open && !tx_valid)
            note("tx_valid dropped inside a frame", tx_length, 0);
        if (checking && !rst_ctrl && tx_hold && (!tx_valid || {tx_last, tx_data} !== tx_held))
            note("tx stream changed before it was taken", {tx_valid, tx_last, tx_data}, tx_held);

        if (rst_ctrl) begin
            tx_state  = SINK_IDLE;
            tx_open   = 1'b0;
            tx_length = 0;
        end else if (tx_valid && tx_ready) begin
            tx_store[(tx_count % 8) * 2048 + tx_length] = tx_data;
            tx_length = tx_length + 1;
            tx_open   = !tx_last;
            if (tx_last) begin
                tx_store_length[tx_count % 8] = tx_length;
                tx_count  = tx_count + 1;
                tx_state  = SINK_TAIL;
                tx_wait   = (tx_length < 60 ? 60 - tx_length : 0) + 4 + 12;
                tx_length = 0;
            end
        end else if (tx_state == SINK_IDLE && tx_valid) begin
            tx_state = SINK_PREAMBLE;
            tx_wait  = 8;
        end
        tx_hold = tx_valid && !tx_ready && !rst_ctrl;
        tx_held = {tx_last, tx_data};

        #1;
        if (tx_state == SINK_PREAMBLE || tx_state == SINK_TAIL) begin
            tx_wait = tx_wait - 1;
            if (tx_wait <= 0)
                tx_state = tx_state == SINK_PREAMBLE ? SINK_DATA : SINK_IDLE;
        end
        tx_ready = tx_state == SINK_DATA && !rst_ctrl;
    end

    // ------------------------------------------------------------------------
    // counter pulses
    // ------------------------------------------------------------------------

    localparam integer COUNTERS = 12;
    localparam integer REQUESTS = 0, DUPLICATES = 1, OUT_OF_SEQUENCE = 2, MALFORMED = 3,
                       STATUS_REQUESTS = 4, ADDRESS_DROPS = 5, PROTOCOL_DROPS = 6,
                       IP_ERRORS = 7, IP_ADDRESS_DROPS = 8, PORT_DROPS = 9, ARP_REPLIES = 10,
                       ICMP_REPLIES = 11;

    wire [COUNTERS-1:0] count_pulse = {count_icmp_replies, count_arp_replies, count_port_drops,
                                       count_ip_address_drops, count_ip_errors,
                                       count_protocol_drops, count_address_drops,
                                       count_status_requests, count_malformed,
                                       count_out_of_sequence, count_duplicates, count_requests};
    integer counted    [0:COUNTERS-1];
    integer expected   [0:COUNTERS-1];
    integer last_pulse [0:COUNTERS-1];
    integer c;

    initial
        for (c = 0; c < COUNTERS; c = c + 1) begin
            counted[c]    = 0;
            expected[c]   = 0;
            last_pulse[c] = -100;
        end

    always @(posedge clk_ctrl) begin : pulses
        integer k;
        if (checking)
            for (k = 0; k < COUNTERS; k = k + 1) begin
                if (count_pulse[k] === 1'bx)
                    note("counter pulse unknown", k, 0);
                else if (count_pulse[k]) begin
                    if (cycle - last_pulse[k] < 16)
                        note("counter pulses closer than 16 cycles", k, cycle - last_pulse[k]);
                    counted[k]    = counted[k] + 1;
                    last_pulse[k] = cycle;
                end
            end
    end

    function [8*24-1:0] counter_name;
        input integer index;
        case (index)
        REQUESTS:         counter_name = "count_requests";
        DUPLICATES:       counter_name = "count_duplicates";
        OUT_OF_SEQUENCE:  counter_name = "count_out_of_sequence";
        MALFORMED:        counter_name = "count_malformed";
        STATUS_REQUESTS:  counter_name = "count_status_requests";
        ADDRESS_DROPS:    counter_name = "count_address_drops";
        PROTOCOL_DROPS:   counter_name = "count_protocol_drops";
        IP_ERRORS:        counter_name = "count_ip_errors";
        IP_ADDRESS_DROPS: counter_name = "count_ip_address_drops";
        PORT_DROPS:       counter_name = "count_port_drops";
        ARP_REPLIES:      counter_name = "count_arp_replies";
        default:          counter_name = "count_icmp_replies";
        endcase
    endfunction

    task check_counters;
        integer k;
        begin
            for (k = 0; k < COUNTERS; k = k + 1)
                if (counted[k] != expected[k]) begin
                    note(counter_name(k), counted[k], expected[k]);
                    expected[k] = counted[k];
                end
        end
    endtask

    // ------------------------------------------------------------------------
    // frame building
    // ------------------------------------------------------------------------

    reg  [7:0] frame [0:2047];
    integer    frame_length = 0;

    task put16;
        input integer position;
        input [15:0]  value;
        begin
            frame[position]     = value[15:8];
            frame[position + 1] = value[7:0];
        end
    endtask

    task put32;
        input integer position;
        input [31:0]  value;
        begin
            put16(position, value[31:16]);
            put16(position + 2, value[15:0]);
        end
    endtask

    task put48;
        input integer position;
        input [47:0]  value;
        begin
            put16(position, value[47:32]);
            put32(position + 2, value[31:0]);
        end
    endtask

    function [15:0] get16;
        input integer position;
        get16 = {frame[position], frame[position + 1]};
    endfunction

    function [31:0] get32;
        input integer position;
        get32 = {frame[position], frame[position + 1], frame[position + 2], frame[position + 3]};
    endfunction

    // ones' complement sum over frame bytes
    function [15:0] ones_sum;
        input integer start;
        input integer length;
        integer      k;
        reg   [31:0] sum;
        begin
            sum = 32'd0;
            for (k = 0; k < length; k = k + 2)
                sum = sum + {frame[start + k], k + 1 < length ? frame[start + k + 1] : 8'h00};
            while (sum[31:16] != 16'd0)
                sum = sum[15:0] + sum[31:16];
            ones_sum = sum[15:0];
        end
    endfunction

    task ethernet;
        input [47:0] destination;
        input [47:0] source;
        input [15:0] ether_type;
        begin
            put48(0, destination);
            put48(6, source);
            put16(12, ether_type);
        end
    endtask

    // IPv4 header of 20 bytes with a correct checksum
    task ipv4;
        input [15:0] total_length;
        input [7:0]  protocol;
        input [31:0] source;
        input [31:0] destination;
        begin
            frame[14] = 8'h45;
            frame[15] = 8'hB8;
            put16(16, total_length);
            put16(18, 16'h4321);
            put16(20, 16'h0000);
            frame[22] = 8'd128;
            frame[23] = protocol;
            put16(24, 16'h0000);
            put32(26, source);
            put32(30, destination);
            ipv4_checksum;
        end
    endtask

    task ipv4_checksum;
        begin
            put16(24, 16'h0000);
            put16(24, ~ones_sum(14, 4 * frame[14][3:0]));
        end
    endtask

    // frame end, with junk padding to 60 bytes
    task finish;
        input integer length;
        integer k;
        begin
            frame_length = length < 60 ? 60 : length;
            for (k = length; k < frame_length; k = k + 1)
                frame[k] = 8'hA5 ^ k[7:0];
        end
    endtask

    task push_frame;
        input drop;
        integer k;
        begin
            for (k = 0; k < frame_length; k = k + 1) begin
                rx_line[rx_put % RING] = {drop && k == frame_length - 1, k == frame_length - 1,
                                          frame[k]};
                rx_put = rx_put + 1;
            end
        end
    endtask

    // ARP frame with the given fields
    task arp;
        input [47:0] destination;
        input [15:0] hardware;
        input [15:0] protocol;
        input [7:0]  hardware_length;
        input [15:0] operation;
        input [31:0] target_ip;
        begin
            ethernet(destination, HOST_MAC, 16'h0806);
            put16(14, hardware);
            put16(16, protocol);
            frame[18] = hardware_length;
            frame[19] = 8'd4;
            put16(20, operation);
            put48(22, HOST_MAC);
            put32(28, HOST_IP);
            put48(32, 48'd0);
            put32(38, target_ip);
            finish(42);
        end
    endtask

    // ICMP message of the given type, code and data length, checksum correct
    task icmp;
        input [47:0]  destination;
        input [31:0]  destination_ip;
        input [7:0]   icmp_type;
        input [7:0]   icmp_code;
        input integer data_length;
        integer k;
        begin
            ethernet(destination, HOST_MAC, 16'h0800);
            ipv4(20 + 8 + data_length, 8'd1, HOST_IP, destination_ip);
            frame[34] = icmp_type;
            frame[35] = icmp_code;
            put16(36, 16'h0000);
            put16(38, 16'h1A2B);
            put16(40, 16'h0007);
            for (k = 0; k < data_length; k = k + 1)
                frame[42 + k] = 8'h30 + k * 7;
            put16(36, ~ones_sum(34, 8 + data_length));
            finish(42 + data_length);
        end
    endtask

    // ------------------------------------------------------------------------
    // requests
    // ------------------------------------------------------------------------

    reg  [31:0] request_word [0:511];
    integer     request_words = 0;

    task request_header;
        input [3:0]  request_type;
        input [7:0]  operations;
        input [31:0] identifier;
        begin
            request_word[0] = {16'h5046, 4'd1, request_type, operations};
            request_word[1] = identifier;
            request_words   = 2;
        end
    endtask

    task op_read;
        input [31:0]  address;
        input integer count;
        begin
            request_word[request_words]     = {4'd1, 12'd0, count[15:0]};
            request_word[request_words + 1] = address;
            request_words = request_words + 2;
        end
    endtask

    task op_write;
        input [31:0]  address;
        input integer count;
        input [31:0]  first;
        integer k;
        begin
            request_word[request_words]     = {4'd2, 12'd0, count[15:0]};
            request_word[request_words + 1] = address;
            for (k = 0; k < count; k = k + 1)
                request_word[request_words + 2 + k] = first ^ (k * 32'h0101_0101) + k;
            request_words = request_words + 2 + count;
        end
    endtask

    // UDP datagram holding the request words and extra bytes
    task udp_request;
        input [47:0]  destination;
        input [31:0]  destination_ip;
        input [15:0]  port;
        input integer extra;
        integer k;
        integer length;
        begin
            length = 4 * request_words + extra;
            ethernet(destination, HOST_MAC, 16'h0800);
            ipv4(20 + 8 + length, 8'd17, HOST_IP, destination_ip);
            put16(34, HOST_PORT);
            put16(36, port);
            put16(38, 8 + length);
            put16(40, 16'hBEEF);
            for (k = 0; k < request_words; k = k + 1)
                put32(42 + 4 * k, request_word[k]);
            for (k = 0; k < extra; k = k + 1)
                frame[42 + 4 * request_words + k] = 8'h5A;
            finish(42 + length);
        end
    endtask

    // ------------------------------------------------------------------------
    // register protocol model
    // ------------------------------------------------------------------------

    reg  [31:0] model_last   = 32'd0;
    reg         model_stored = 1'b0;
    reg  [7:0]  stored_frame [0:2047];
    integer     stored_length = 0;

    localparam integer EXECUTED = 0, OUT_OF_ORDER = 1, REFUSED = 2, DUPLICATE = 3, STATUS = 4;

    integer     outcome;
    reg  [31:0] reply_word [0:511];
    integer     reply_words;
    reg         want_we    [0:4095];
    reg  [31:0] want_addr  [0:4095];
    reg  [31:0] want_wdata [0:4095];
    integer     want_count;

    task model_sync;
        integer k;
        begin
            for (k = 0; k < 512; k = k + 1)
                model_memory[k] = memory[k];
            model_scratch  = scratch;
            model_mac_high = mac_high;
            model_mac_low  = mac_low;
            model_ip       = ip_register;
        end
    endtask

    function [31:0] model_read;
        input [31:0] address;
        case (address)
        32'h0000_0000: model_read = ID_VALUE;
        32'h0000_0007: model_read = model_scratch;
        32'h0000_0080: model_read = {16'd0, model_mac_high};
        32'h0000_0081: model_read = model_mac_low;
        32'h0000_0082: model_read = model_ip;
        default:       model_read = model_memory[address[8:0]];
        endcase
    endfunction

    task model_write;
        input [31:0] address;
        input [31:0] value;
        begin
            if (address == 32'h0000_0007)
                model_scratch = value;
            else if (address == 32'h0000_0080)
                model_mac_high = value[15:0];
            else if (address == 32'h0000_0081)
                model_mac_low = value;
            else if (address == 32'h0000_0082)
                model_ip = value;
            else
                model_memory[address[8:0]] = value;
        end
    endtask

    // What the board must answer to the request words, from section 4 of
    // the interface document. extra is the datagram's byte count beyond
    // whole words.
    task model_request;
        input integer extra;
        integer     position;
        integer     operation;
        integer     results;
        integer     k;
        integer     count;
        reg  [3:0]  opcode;
        reg  [3:0]  code;
        reg         bad;
        reg         stop;
        reg  [31:0] identifier;
        begin
            identifier = request_word[1];
            want_count = 0;
            bad = request_word[0][31:16] != 16'h5046 || request_word[0][15:12] != 4'd1 ||
                  request_word[0][11:8] > 4'd1 || extra != 0;

            // a request runs 1 to 255 operations, a status request is its header alone
            if (request_word[0][11:8] == 4'd0 && request_word[0][7:0] == 8'd0)
                bad = 1'b1;
            if (request_word[0][11:8] == 4'd1 && (request_word[0][7:0] != 8'd0 || request_words != 2))
                bad = 1'b1;

            // operation layout and reply size
            position = 2;
            results  = 2;
            if (!bad && request_word[0][11:8] == 4'd0)
                for (operation = 0; operation < request_word[0][7:0] && !bad;
                     operation = operation + 1) begin
                    if (position + 2 > request_words)
                        bad = 1'b1;
                    else begin
                        opcode = request_word[position][31:28];
                        count  = request_word[position][15:0];
                        if ((opcode != 4'd1 && opcode != 4'd2) || count == 0 || count > 256)
                            bad = 1'b1;
                        position = position + 2 + (opcode == 4'd2 ? count : 0);
                        results  = results + 1 + (opcode == 4'd1 ? count : 0);
                    end
                end
            if (!bad && request_word[0][11:8] == 4'd0 && (position != request_words || results > 368))
                bad = 1'b1;

            reply_words = 2;
            if (bad) begin
                outcome       = REFUSED;
                reply_word[0] = {16'h5046, 4'd1, 4'd8, 8'd2};
                reply_word[1] = identifier;
            end else if (request_word[0][11:8] == 4'd1) begin
                outcome       = STATUS;
                reply_word[0] = {16'h5046, 4'd1, 4'd9, 8'd0};
                reply_word[1] = identifier;
                reply_word[2] = model_last;
                reply_word[3] = {31'd0, model_stored};
                reply_words   = 4;
            end else if (model_stored && identifier == model_last)
                outcome = DUPLICATE;
            else if (model_stored && identifier != model_last + 32'd1) begin
                outcome       = OUT_OF_ORDER;
                reply_word[0] = {16'h5046, 4'd1, 4'd8, 8'd1};
                reply_word[1] = identifier;
                reply_word[2] = model_last;
                reply_word[3] = 32'd1;
                reply_words   = 4;
            end else begin
                outcome       = EXECUTED;
                reply_word[0] = {16'h5046, 4'd1, 4'd8, 8'd0};
                reply_word[1] = identifier;
                position = 2;
                stop = 1'b0;
                for (operation = 0; operation < request_word[0][7:0] && !stop;
                     operation = operation + 1) begin
                    opcode = request_word[position][31:28];
                    count  = request_word[position][15:0];
                    results = reply_words;
                    reply_words = reply_words + 1;
                    code = OK;
                    for (k = 0; k < count && !stop; k = k + 1) begin
                        want_we[want_count]    = opcode == 4'd2;
                        want_addr[want_count]  = request_word[position + 1] + k;
                        want_wdata[want_count] = opcode == 4'd2 ? request_word[position + 2 + k] : 32'd0;
                        want_count = want_count + 1;
                        code = bus_code(opcode == 4'd2, request_word[position + 1] + k);
                        if (code != OK)
                            stop = 1'b1;
                        else if (opcode == 4'd2)
                            model_write(request_word[position + 1] + k, request_word[position + 2 + k]);
                        else begin
                            reply_word[reply_words] = model_read(request_word[position + 1] + k);
                            reply_words = reply_words + 1;
                        end
                    end
                    reply_word[results] = {opcode, 4'd0, code, 4'd0, stop ? k[15:0] - 16'd1 : count[15:0]};
                    position = position + 2 + (opcode == 4'd2 ? count : 0);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // reply checks
    // ------------------------------------------------------------------------

    integer reply_index = 0;

    task load_reply;
        input integer index;
        integer k;
        begin
            frame_length = tx_store_length[index % 8];
            for (k = 0; k < frame_length; k = k + 1)
                frame[k] = tx_store[(index % 8) * 2048 + k];
        end
    endtask

    // Bytes past the reply's own length may only be zero padding to 60.
    task check_length;
        input integer length;
        integer k;
        begin
            if (frame_length != length && !(length < 60 && frame_length <= 60 && frame_length > length))
                note("reply frame length", frame_length, length);
            for (k = length; k < frame_length; k = k + 1)
                if (frame[k] !== 8'h00)
                    note("reply padding byte", k, 0);
        end
    endtask

    task check_ethernet;
        input [47:0] destination;
        input [47:0] source;
        input [15:0] ether_type;
        begin
            if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} !== destination)
                note("reply destination MAC, low word", get32(2), destination[31:0]);
            if ({frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} !== source)
                note("reply source MAC, low word", get32(8), source[31:0]);
            if (get16(12) !== ether_type)
                note("reply EtherType", get16(12), ether_type);
        end
    endtask

    task check_ipv4;
        input [15:0] total_length;
        input [7:0]  protocol;
        input [31:0] source;
        input [31:0] destination;
        begin
            if (frame[14] !== 8'h45)
                note("reply IP version and header length", frame[14], 8'h45);
            if (frame[15] !== 8'h00)
                note("reply IP DSCP and ECN", frame[15], 8'h00);
            if (get16(16) !== total_length)
                note("reply IP total length", get16(16), total_length);
            if (get16(18) !== 16'h0000)
                note("reply IP identification", get16(18), 16'h0000);
            if (get16(20) !== 16'h4000)
                note("reply IP flags and offset", get16(20), 16'h4000);
            if (frame[22] !== 8'd64)
                note("reply IP TTL", frame[22], 8'd64);
            if (frame[23] !== protocol)
                note("reply IP protocol", frame[23], protocol);
            if (ones_sum(14, 20) !== 16'hFFFF)
                note("reply IP header checksum", get16(24), 0);
            if (get32(26) !== source)
                note("reply IP source", get32(26), source);
            if (get32(30) !== destination)
                note("reply IP destination", get32(30), destination);
        end
    endtask

    // the reply to a request, with the board addresses in force when it came
    task check_udp_reply;
        input [47:0] board_mac;
        input [31:0] board_ip;
        integer k;
        begin
            check_length(42 + 4 * reply_words);
            check_ethernet(HOST_MAC, board_mac, 16'h0800);
            check_ipv4(28 + 4 * reply_words, 8'd17, board_ip, HOST_IP);
            if (get16(34) !== BOARD_PORT)
                note("reply UDP source port", get16(34), BOARD_PORT);
            if (get16(36) !== HOST_PORT)
                note("reply UDP destination port", get16(36), HOST_PORT);
            if (get16(38) !== 8 + 4 * reply_words)
                note("reply UDP length", get16(38), 8 + 4 * reply_words);
            if (get16(40) !== 16'h0000)
                note("reply UDP checksum", get16(40), 0);
            for (k = 0; k < reply_words && 42 + 4 * k + 3 < frame_length; k = k + 1)
                if (get32(42 + 4 * k) !== reply_word[k])
                    note("reply word", {k[7:0], get32(42 + 4 * k)} , {k[7:0], reply_word[k]});
        end
    endtask

    task check_accesses;
        input integer first;
        integer k;
        begin
            if (log_count - first != want_count)
                note("bus accesses", log_count - first, want_count);
            for (k = 0; k < want_count && k < log_count - first; k = k + 1)
                if (log_we[(first + k) % 4096] !== want_we[k] ||
                    log_addr[(first + k) % 4096] !== want_addr[k] ||
                    (want_we[k] && log_wdata[(first + k) % 4096] !== want_wdata[k])) begin
                    note("bus access {index, address}", {k[7:0], log_addr[(first + k) % 4096][23:0]},
                         {k[7:0], want_addr[k][23:0]});
                    note("bus access {we, data}", {log_we[(first + k) % 4096], log_wdata[(first + k) % 4096][30:0]},
                         {want_we[k], want_wdata[k][30:0]});
                end
        end
    endtask

    // waits for count more frames, and a while longer for stray ones
    task wait_replies;
        input integer count;
        integer waited;
        begin
            waited = 0;
            while (tx_count < reply_index + count && waited < 60000) begin
                @(posedge clk_ctrl);
                waited = waited + 1;
            end
            #1;
            if (tx_count < reply_index + count)
                note("replies sent", tx_count - reply_index, count);
        end
    endtask

    // the engine has read every frame and had time to answer
    task quiet;
        begin
            while (rx_take != rx_put)
                @(posedge clk_ctrl);
            idle(400);
        end
    endtask

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk_ctrl);
            #1;
        end
    endtask

    task begin_test;
        input [8*64-1:0] name;
        begin
            test_name       = name;
            errors_at_start = errors;
            reply_index     = tx_count;
        end
    endtask

    task end_test;
        begin
            quiet;
            if (tx_count != reply_index)
                note("frames sent beyond those checked", tx_count - reply_index, 0);
            reply_index = tx_count;
            check_counters;
            if (errors == errors_at_start) begin
                passed = passed + 1;
                $display("PASS %0s", test_name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", test_name);
            end
        end
    endtask

    // a frame that must be dropped and counted once
    task dropped;
        input integer counter;
        integer first;
        begin
            first = log_count;
            push_frame(1'b0);
            expected[counter] = expected[counter] + 1;
            quiet;
            if (log_count != first)
                note("bus accesses for a dropped frame", log_count - first, 0);
        end
    endtask

    // sends the request words, and checks the reply, the bus accesses and
    // the board state that the model predicts
    task request;
        input [47:0]  destination;
        input [31:0]  destination_ip;
        input integer extra;
        integer first;
        integer k;
        reg [47:0] board_mac;
        reg [31:0] board_ip;
        begin
            model_sync;
            board_mac = {mac_high, mac_low};
            board_ip  = ip_register;
            model_request(extra);
            udp_request(destination, destination_ip, BOARD_PORT, extra);
            first = log_count;
            push_frame(1'b0);
            wait_replies(1);
            load_reply(reply_index);
            reply_index = reply_index + 1;
            if (outcome == DUPLICATE) begin
                if (frame_length != stored_length)
                    note("resent reply length", frame_length, stored_length);
                for (k = 0; k < frame_length && k < stored_length; k = k + 1)
                    if (frame[k] !== stored_frame[k])
                        note("resent reply byte", {k[15:0], frame[k]}, {k[15:0], stored_frame[k]});
            end else
                check_udp_reply(board_mac, board_ip);
            check_accesses(first);
            case (outcome)
            EXECUTED: begin
                expected[REQUESTS] = expected[REQUESTS] + 1;
                model_last   = request_word[1];
                model_stored = 1'b1;
                stored_length = frame_length;
                for (k = 0; k < frame_length; k = k + 1)
                    stored_frame[k] = frame[k];
            end
            OUT_OF_ORDER: expected[OUT_OF_SEQUENCE] = expected[OUT_OF_SEQUENCE] + 1;
            REFUSED:      expected[MALFORMED]       = expected[MALFORMED] + 1;
            DUPLICATE:    expected[DUPLICATES]      = expected[DUPLICATES] + 1;
            default:      expected[STATUS_REQUESTS] = expected[STATUS_REQUESTS] + 1;
            endcase
        end
    endtask

    task board_request;
        begin
            request(BOARD_MAC, BOARD_IP, 0);
        end
    endtask

    task status_request;
        input [31:0] identifier;
        begin
            request_header(4'd1, 8'd0, identifier);
            board_request;
        end
    endtask

    task check_arp_reply;
        input [47:0] board_mac;
        input [31:0] board_ip;
        begin
            check_length(42);
            check_ethernet(HOST_MAC, board_mac, 16'h0806);
            if (get32(14) !== 32'h0001_0800 || get16(18) !== 16'h0604 || get16(20) !== 16'h0002)
                note("ARP reply type, lengths or operation", get16(20), 16'h0002);
            if ({get16(22), get32(24)} !== board_mac || get32(28) !== board_ip)
                note("ARP reply sender IP", get32(28), board_ip);
            if ({get16(32), get32(34)} !== HOST_MAC || get32(38) !== HOST_IP)
                note("ARP reply target IP", get32(38), HOST_IP);
        end
    endtask

    // request frame kept for the echo reply check
    reg [7:0] sent [0:2047];

    task keep_sent;
        integer k;
        begin
            for (k = 0; k < frame_length; k = k + 1)
                sent[k] = frame[k];
        end
    endtask

    task check_echo_reply;
        input integer data_length;
        integer k;
        begin
            check_length(42 + data_length);
            check_ethernet(HOST_MAC, BOARD_MAC, 16'h0800);
            check_ipv4(28 + data_length, 8'd1, BOARD_IP, HOST_IP);
            if (get16(34) !== 16'h0000)
                note("echo reply type and code", get16(34), 0);
            if (ones_sum(34, 8 + data_length) !== 16'hFFFF)
                note("echo reply checksum", get16(36), 0);
            for (k = 38; k < 42 + data_length && k < frame_length; k = k + 1)
                if (frame[k] !== sent[k])
                    note("echo reply byte", {k[15:0], frame[k]}, {k[15:0], sent[k]});
        end
    endtask

    task echo;
        input integer data_length;
        begin
            icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, data_length);
            keep_sent;
            push_frame(1'b0);
            expected[ICMP_REPLIES] = expected[ICMP_REPLIES] + 1;
            wait_replies(1);
            load_reply(reply_index);
            reply_index = reply_index + 1;
            check_echo_reply(data_length);
        end
    endtask

    task control_reset;
        begin
            rst_ctrl = 1'b1;
            idle(6);
            rst_ctrl = 1'b0;
            model_last   = 32'd0;
            model_stored = 1'b0;
            idle(20);
        end
    endtask

    // ------------------------------------------------------------------------
    // sequence
    // ------------------------------------------------------------------------

    integer     k;
    integer     n;
    integer     first;
    reg  [31:0] last;

    initial begin
        if ($test$plusargs("dump")) begin
            $dumpfile("tb_eth_engine.vcd");
            $dumpvars(0, tb_eth_engine);
        end

        idle(10);
        rst_ctrl = 1'b0;
        idle(20);
        checking = 1'b1;

        // ---------------------------------------------------------------- frames received
        begin_test("destination neither board MAC nor broadcast");
        request_header(4'd1, 8'd0, 32'h11);
        udp_request(48'h0250_4600_0011, BOARD_IP, BOARD_PORT, 0);
        dropped(ADDRESS_DROPS);
        icmp(48'h0350_4600_0010, BOARD_IP, 8'd8, 8'd0, 16);
        dropped(ADDRESS_DROPS);
        end_test;

        begin_test("broadcast that is not an ARP request");
        request_header(4'd1, 8'd0, 32'h12);
        udp_request(BROADCAST, BOARD_IP, BOARD_PORT, 0);
        dropped(ADDRESS_DROPS);
        arp(BROADCAST, 16'd1, 16'h0800, 8'd6, 16'd2, BOARD_IP);
        dropped(ADDRESS_DROPS);
        end_test;

        begin_test("EtherType other than ARP and IPv4");
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, 16);
        put16(12, 16'h86DD);
        dropped(PROTOCOL_DROPS);
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, 16);
        put16(12, 16'h8100);
        dropped(PROTOCOL_DROPS);
        arp(BOARD_MAC, 16'd1, 16'h0800, 8'd6, 16'd1, BOARD_IP);
        put16(12, 16'h0805);
        dropped(PROTOCOL_DROPS);
        end_test;

        begin_test("ARP request for the board, broadcast and unicast");
        arp(BROADCAST, 16'd1, 16'h0800, 8'd6, 16'd1, BOARD_IP);
        push_frame(1'b0);
        arp(BOARD_MAC, 16'd1, 16'h0800, 8'd6, 16'd1, BOARD_IP);
        push_frame(1'b0);
        expected[ARP_REPLIES] = expected[ARP_REPLIES] + 2;
        wait_replies(2);
        for (k = 0; k < 2; k = k + 1) begin
            load_reply(reply_index);
            reply_index = reply_index + 1;
            check_arp_reply(BOARD_MAC, BOARD_IP);
        end
        end_test;

        begin_test("any other ARP frame");
        arp(BROADCAST, 16'd1, 16'h0800, 8'd6, 16'd1, 32'hC0A8_0111);
        dropped(PROTOCOL_DROPS);
        arp(BOARD_MAC, 16'd1, 16'h0800, 8'd6, 16'd2, BOARD_IP);
        dropped(PROTOCOL_DROPS);
        arp(BOARD_MAC, 16'd6, 16'h0800, 8'd6, 16'd1, BOARD_IP);
        dropped(PROTOCOL_DROPS);
        arp(BOARD_MAC, 16'd1, 16'h86DD, 8'd6, 16'd1, BOARD_IP);
        dropped(PROTOCOL_DROPS);
        arp(BOARD_MAC, 16'd1, 16'h0800, 8'd8, 16'd1, BOARD_IP);
        dropped(PROTOCOL_DROPS);
        arp(BOARD_MAC, 16'd1, 16'h0800, 8'd6, 16'd3, BOARD_IP);
        dropped(PROTOCOL_DROPS);
        end_test;

        begin_test("IPv4 header errors");
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, 16);
        frame[14] = 8'h65;
        ipv4_checksum;
        dropped(IP_ERRORS);
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, 16);
        for (k = 57; k >= 34; k = k - 1)
            frame[k + 4] = frame[k];
        put32(34, 32'h0101_0100);
        frame[14] = 8'h46;
        put16(16, 20 + 4 + 8 + 16);
        ipv4_checksum;
        finish(62);
        dropped(IP_ERRORS);
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, 16);
        put16(24, get16(24) ^ 16'h0100);
        dropped(IP_ERRORS);
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, 16);
        put16(16, 16'd27);
        ipv4_checksum;
        dropped(IP_ERRORS);
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, 16);
        put16(16, 16'd47);
        ipv4_checksum;
        dropped(IP_ERRORS);
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, 16);
        put16(20, 16'h2000);
        ipv4_checksum;
        dropped(IP_ERRORS);
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, 16);
        put16(20, 16'h0001);
        ipv4_checksum;
        dropped(IP_ERRORS);
        icmp(BOARD_MAC, 32'hC0A8_0111, 8'd8, 8'd0, 16);
        put16(24, get16(24) ^ 16'h0001);
        dropped(IP_ERRORS);
        end_test;

        begin_test("IPv4 to another destination address");
        request_header(4'd1, 8'd0, 32'h13);
        udp_request(BOARD_MAC, 32'hC0A8_0111, BOARD_PORT, 0);
        dropped(IP_ADDRESS_DROPS);
        icmp(BOARD_MAC, 32'hC0A8_0210, 8'd8, 8'd0, 16);
        dropped(IP_ADDRESS_DROPS);
        end_test;

        begin_test("IPv4 protocol other than ICMP and UDP");
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, 16);
        frame[23] = 8'd6;
        ipv4_checksum;
        dropped(PROTOCOL_DROPS);
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, 16);
        frame[23] = 8'd2;
        ipv4_checksum;
        dropped(PROTOCOL_DROPS);
        end_test;

        begin_test("ICMP echo request, 9 and 0 data bytes");
        echo(9);
        echo(0);
        end_test;

        begin_test("ICMP echo request, 1472 data bytes");
        echo(1472);
        end_test;

        begin_test("ICMP echo request with a wrong checksum");
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, 16);
        put16(36, get16(36) ^ 16'h0040);
        dropped(IP_ERRORS);
        end_test;

        begin_test("other ICMP messages");
        icmp(BOARD_MAC, BOARD_IP, 8'd0, 8'd0, 16);
        dropped(PROTOCOL_DROPS);
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd1, 16);
        dropped(PROTOCOL_DROPS);
        icmp(BOARD_MAC, BOARD_IP, 8'd13, 8'd0, 16);
        dropped(PROTOCOL_DROPS);
        end_test;

        begin_test("UDP length that disagrees with the IP length");
        request_header(4'd1, 8'd0, 32'h14);
        udp_request(BOARD_MAC, BOARD_IP, BOARD_PORT, 0);
        put16(38, get16(38) + 16'd4);
        dropped(IP_ERRORS);
        udp_request(BOARD_MAC, BOARD_IP, BOARD_PORT, 0);
        put16(38, get16(38) - 16'd4);
        dropped(IP_ERRORS);
        end_test;

        begin_test("UDP to another port");
        request_header(4'd1, 8'd0, 32'h15);
        udp_request(BOARD_MAC, BOARD_IP, 16'd50002, 0);
        dropped(PORT_DROPS);
        udp_request(BOARD_MAC, BOARD_IP, 16'd7, 0);
        put16(34, BOARD_PORT);
        dropped(PORT_DROPS);
        end_test;

        begin_test("frames ended with rx_drop are discarded");
        first = log_count;
        arp(BROADCAST, 16'd1, 16'h0800, 8'd6, 16'd1, BOARD_IP);
        push_frame(1'b1);
        request_header(4'd0, 8'd1, 32'h100);
        op_write(32'h0000_0007, 1, 32'h0BAD_0BAD);
        udp_request(BOARD_MAC, BOARD_IP, BOARD_PORT, 0);
        push_frame(1'b1);
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, 16);
        push_frame(1'b1);
        quiet;
        if (log_count != first)
            note("bus accesses for dropped frames", log_count - first, 0);
        end_test;

        begin_test("ARP and echo requests back to back, stream gaps");
        rx_gaps = 1'b1;
        arp(BROADCAST, 16'd1, 16'h0800, 8'd6, 16'd1, BOARD_IP);
        push_frame(1'b0);
        icmp(BOARD_MAC, BOARD_IP, 8'd8, 8'd0, 40);
        keep_sent;
        push_frame(1'b0);
        arp(BOARD_MAC, 16'd1, 16'h0800, 8'd6, 16'd1, BOARD_IP);
        push_frame(1'b0);
        expected[ARP_REPLIES]  = expected[ARP_REPLIES] + 2;
        expected[ICMP_REPLIES] = expected[ICMP_REPLIES] + 1;
        wait_replies(3);
        load_reply(reply_index);
        check_arp_reply(BOARD_MAC, BOARD_IP);
        load_reply(reply_index + 1);
        check_echo_reply(40);
        load_reply(reply_index + 2);
        check_arp_reply(BOARD_MAC, BOARD_IP);
        reply_index = reply_index + 3;
        rx_gaps = 1'b0;
        end_test;

        // ---------------------------------------------------------------- register protocol
        begin_test("status request with nothing stored");
        status_request(32'h0000_0077);
        end_test;

        begin_test("first request with nothing stored, single write");
        request_header(4'd0, 8'd1, 32'hA000_0000);
        op_write(32'h0000_0007, 1, 32'hDEAD_BEEF);
        board_request;
        if (scratch !== 32'hDEAD_BEEF)
            note("SCRATCH after the write", scratch, 32'hDEAD_BEEF);
        end_test;

        begin_test("LAST + 1, single read");
        request_header(4'd0, 8'd1, 32'hA000_0001);
        op_read(32'h0000_0007, 1);
        board_request;
        end_test;

        begin_test("multi-operation request");
        request_header(4'd0, 8'd5, 32'hA000_0002);
        op_write(32'h0010_0010, 4, 32'h1111_0000);
        op_read(32'h0010_0011, 2);
        op_write(32'h0000_0007, 1, 32'h1234_5678);
        op_read(32'h0000_0000, 1);
        op_read(32'h0000_0007, 1);
        board_request;
        end_test;

        begin_test("256-word block write and read");
        latency_low = 1;
        latency_span = 6;
        request_header(4'd0, 8'd1, 32'hA000_0003);
        op_write(32'h0010_0100, 256, 32'hC0DE_0000);
        board_request;
        request_header(4'd0, 8'd1, 32'hA000_0004);
        op_read(32'h0010_0100, 256);
        board_request;
        latency_low = 1;
        latency_span = 24;
        end_test;

        begin_test("status request changes nothing");
        status_request(32'h0BAD_0000);
        end_test;

        begin_test("duplicate resends the stored reply byte for byte");
        request_header(4'd0, 8'd1, 32'hA000_0004);
        op_read(32'h0010_0100, 256);
        board_request;
        request_header(4'd0, 8'd1, 32'hA000_0004);
        op_write(32'h0010_0000, 2, 32'h0);
        board_request;
        end_test;

        begin_test("older identifier, out of sequence");
        request_header(4'd0, 8'd1, 32'hA000_0003);
        op_write(32'h0000_0007, 1, 32'h0);
        board_request;
        end_test;

        begin_test("identifier ahead of LAST + 1, out of sequence");
        request_header(4'd0, 8'd1, 32'hA000_0006);
        op_write(32'h0000_0007, 1, 32'h0);
        board_request;
        request_header(4'd0, 8'd1, 32'h2000_0005);
        op_write(32'h0000_0007, 1, 32'h0);
        board_request;
        status_request(32'hA000_0004);
        end_test;

        begin_test("failing word stops execution, write");
        request_header(4'd0, 8'd2, 32'hA000_0005);
        op_write(32'h0010_01FD, 6, 32'h7700_0000);
        op_read(32'h0000_0007, 1);
        board_request;
        end_test;

        begin_test("failing word stops execution, read");
        request_header(4'd0, 8'd3, 32'hA000_0006);
        op_write(32'h0000_0007, 1, 32'h5555_AAAA);
        op_read(32'h0010_01FE, 4);
        op_write(32'h0000_0007, 1, 32'h0);
        board_request;
        end_test;

        begin_test("answer codes of a first failing word");
        request_header(4'd0, 8'd1, 32'hA000_0007);
        op_write(32'h0000_0000, 1, 32'h1);
        board_request;
        request_header(4'd0, 8'd1, 32'hA000_0008);
        op_read(32'h0010_0800, 3);
        board_request;
        request_header(4'd0, 8'd1, 32'hA000_0009);
        op_read(32'h0000_3000, 1);
        board_request;
        request_header(4'd0, 8'd2, 32'hA000_000A);
        op_read(32'h0000_0007, 1);
        op_read(32'h0000_3100, 1);
        board_request;
        request_header(4'd0, 8'd1, 32'hA000_000B);
        op_write(32'h0000_0123, 1, 32'h1);
        board_request;
        end_test;

        begin_test("reply of 368 words");
        latency_span = 3;
        request_header(4'd0, 8'd2, 32'hA000_000C);
        op_read(32'h0010_0000, 256);
        op_read(32'h0010_0100, 108);
        board_request;
        if (reply_words != 368)
            note("model reply words", reply_words, 368);
        latency_span = 24;
        end_test;

        begin_test("reply of 369 words is malformed");
        request_header(4'd0, 8'd2, 32'hA000_000D);
        op_read(32'h0010_0000, 256);
        op_read(32'h0010_0100, 109);
        board_request;
        end_test;

        begin_test("malformed requests, nothing executed or stored");
        request_header(4'd0, 8'd1, 32'hA000_000D);
        op_write(32'h0000_0007, 1, 32'h1);
        request_word[0][31:16] = 16'h5047;
        board_request;
        request_word[0] = {16'h5046, 4'd2, 4'd0, 8'd1};
        board_request;
        request_word[0] = {16'h5046, 4'd1, 4'd2, 8'd1};
        board_request;
        request_word[0] = {16'h5046, 4'd1, 4'd8, 8'd1};
        board_request;
        request_header(4'd0, 8'd1, 32'hA000_000D);
        op_write(32'h0000_0007, 1, 32'h1);
        request_word[2][31:28] = 4'd3;
        board_request;
        request_word[2][31:28] = 4'd0;
        board_request;
        request_header(4'd0, 8'd1, 32'hA000_000D);
        op_read(32'h0010_0000, 1);
        request_word[2][15:0] = 16'd0;
        board_request;
        request_word[2][15:0] = 16'd257;
        board_request;
        request_header(4'd0, 8'd1, 32'hA000_000D);
        op_write(32'h0010_0000, 4, 32'h1);
        request_words = request_words - 1;
        board_request;
        request_words = request_words + 2;
        request_word[request_words - 1] = 32'h0000_0000;
        board_request;
        request_header(4'd0, 8'd2, 32'hA000_000D);
        op_read(32'h0010_0000, 1);
        board_request;
        request_header(4'd0, 8'd1, 32'hA000_000D);
        op_read(32'h0010_0000, 1);
        request(BOARD_MAC, BOARD_IP, 2);
        end_test;

        begin_test("status request with operations or extra words, request without operations");
        request_header(4'd1, 8'd1, 32'hA000_000D);
        board_request;
        request_header(4'd1, 8'd0, 32'hA000_000D);
        request_word[2] = 32'h0000_0000;
        request_words   = 3;
        board_request;
        request_header(4'd0, 8'd0, 32'hA000_000D);
        board_request;
        end_test;

        begin_test("request after malformed ones executes with their identifier");
        request_header(4'd0, 8'd1, 32'hA000_000D);
        op_read(32'h0010_0000, 2);
        board_request;
        end_test;

        begin_test("short request and status in padded frames");
        request_header(4'd0, 8'd1, 32'hA000_000E);
        op_read(32'h0000_0007, 1);
        board_request;
        status_request(32'h5);
        end_test;

        begin_test("request while another runs waits its turn");
        latency_low = 20;
        latency_span = 10;
        request_header(4'd0, 8'd1, 32'hA000_000F);
        op_write(32'h0010_0000, 60, 32'h3300_0000);
        model_sync;
        model_request(0);
        udp_request(BOARD_MAC, BOARD_IP, BOARD_PORT, 0);
        first = log_count;
        push_frame(1'b0);
        arp(BROADCAST, 16'd1, 16'h0800, 8'd6, 16'd1, BOARD_IP);
        push_frame(1'b0);
        wait_replies(2);
        load_reply(reply_index);
        check_udp_reply(BOARD_MAC, BOARD_IP);
        check_accesses(first);
        load_reply(reply_index + 1);
        check_arp_reply(BOARD_MAC, BOARD_IP);
        reply_index = reply_index + 2;
        expected[REQUESTS]    = expected[REQUESTS] + 1;
        expected[ARP_REPLIES] = expected[ARP_REPLIES] + 1;
        model_last   = 32'hA000_000F;
        model_stored = 1'b1;
        latency_low = 1;
        latency_span = 24;
        end_test;

        begin_test("MAC address change applies after the reply");
        request_header(4'd0, 8'd1, 32'hA000_0010);
        op_write(32'h0000_0081, 1, 32'h4600_0099);
        board_request;
        request_header(4'd1, 8'd0, 32'h1);
        udp_request(BOARD_MAC, BOARD_IP, BOARD_PORT, 0);
        dropped(ADDRESS_DROPS);
        request_header(4'd0, 8'd1, 32'hA000_0011);
        op_write(32'h0000_0080, 1, 32'h0000_0252);
        request(48'h0250_4600_0099, BOARD_IP, 0);
        arp(BROADCAST, 16'd1, 16'h0800, 8'd6, 16'd1, BOARD_IP);
        push_frame(1'b0);
        expected[ARP_REPLIES] = expected[ARP_REPLIES] + 1;
        wait_replies(1);
        load_reply(reply_index);
        reply_index = reply_index + 1;
        check_arp_reply(48'h0252_4600_0099, BOARD_IP);
        end_test;

        begin_test("IP address change applies after the reply");
        request_header(4'd0, 8'd1, 32'hA000_0012);
        op_write(32'h0000_0082, 1, 32'hC0A8_014D);
        request(48'h0252_4600_0099, BOARD_IP, 0);
        icmp(48'h0252_4600_0099, BOARD_IP, 8'd8, 8'd0, 16);
        dropped(IP_ADDRESS_DROPS);
        arp(BROADCAST, 16'd1, 16'h0800, 8'd6, 16'd1, BOARD_IP);
        dropped(PROTOCOL_DROPS);
        arp(BROADCAST, 16'd1, 16'h0800, 8'd6, 16'd1, 32'hC0A8_014D);
        push_frame(1'b0);
        expected[ARP_REPLIES] = expected[ARP_REPLIES] + 1;
        wait_replies(1);
        load_reply(reply_index);
        reply_index = reply_index + 1;
        check_arp_reply(48'h0252_4600_0099, 32'hC0A8_014D);
        request_header(4'd1, 8'd0, 32'h2);
        request(48'h0252_4600_0099, 32'hC0A8_014D, 0);
        end_test;

        begin_test("control reset clears LAST and the addresses");
        last = model_last;
        control_reset;
        status_request(32'h3);
        request_header(4'd0, 8'd1, last);
        op_read(32'h0000_0080, 3);
        board_request;
        end_test;

        begin_test("identifier wrap from 32'hFFFFFFFF to 0");
        control_reset;
        request_header(4'd0, 8'd1, 32'hFFFF_FFFF);
        op_write(32'h0000_0007, 1, 32'h0000_FFFF);
        board_request;
        request_header(4'd0, 8'd1, 32'h0000_0000);
        op_read(32'h0000_0007, 1);
        board_request;
        end_test;

        begin_test("control reset abandons a request without a reply");
        latency_low = 15;
        latency_span = 10;
        request_header(4'd0, 8'd1, 32'h0000_0001);
        op_write(32'h0010_0000, 200, 32'h4400_0000);
        udp_request(BOARD_MAC, BOARD_IP, BOARD_PORT, 0);
        first = log_count;
        n = counted[REQUESTS];
        push_frame(1'b0);
        while (log_count < first + 40)
            idle(1);
        if (counted[REQUESTS] - n > 1)
            note("count_requests pulses before the reset", counted[REQUESTS] - n, 1);
        expected[REQUESTS] = counted[REQUESTS];
        control_reset;
        n = log_count;
        idle(2000);
        if (log_count != n)
            note("bus accesses after the reset", log_count - n, 0);
        if (tx_count != reply_index)
            note("reply to an abandoned request", tx_count - reply_index, 0);
        latency_low = 1;
        latency_span = 24;
        status_request(32'h4);
        request_header(4'd0, 8'd1, 32'h0000_0001);
        op_read(32'h0010_0000, 1);
        board_request;
        end_test;

        // ---------------------------------------------------------------- end
        $display("tb_eth_engine: %0d passed, %0d failed", passed, failed);
        if (failed > 0)
            $fatal(1, "tb_eth_engine: failed");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL time limit in %0s", test_name);
        $fatal(1, "tb_eth_engine: time limit");
    end

endmodule
