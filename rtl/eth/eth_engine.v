// ============================================================================
// eth_engine.v : ARP, ICMP echo and UDP protocol engine
// ============================================================================

module eth_engine (
    input  wire        clk_ctrl,
    input  wire        rst_ctrl,
    input  wire [47:0] mac_address,
    input  wire [31:0] ip_address,

    // receive stream
    input  wire [7:0]  rx_data,
    input  wire        rx_valid,
    input  wire        rx_last,
    input  wire        rx_drop,
    output wire        rx_ready,

    // transmit stream
    output wire [7:0]  tx_data,
    output wire        tx_valid,
    output wire        tx_last,
    input  wire        tx_ready,

    // register bus master
    output wire        cb_req,
    output wire        cb_we,
    output wire [31:0] cb_addr,
    output wire [31:0] cb_wdata,
    input  wire        cb_ack,
    input  wire        cb_err,
    input  wire [31:0] cb_rdata,

    // counter pulses
    output wire        count_requests,
    output wire        count_duplicates,
    output wire        count_out_of_sequence,
    output wire        count_malformed,
    output wire        count_status_requests,
    output reg         count_address_drops,
    output reg         count_protocol_drops,
    output reg         count_ip_errors,
    output reg         count_ip_address_drops,
    output reg         count_port_drops,
    output reg         count_arp_replies,
    output reg         count_icmp_replies
);

    // ------------------------------------------------------------------------
    // Sequencer states and reply kinds
    // ------------------------------------------------------------------------

    localparam [2:0] RECEIVE     = 3'd0,
                     RECEIVE_END = 3'd1,
                     CLASSIFY    = 3'd2,
                     PROTOCOL    = 3'd3,
                     DRY_RUN     = 3'd4,
                     DRY_END     = 3'd5,
                     SEND        = 3'd6;

    localparam [1:0] KIND_ARP  = 2'd0,
                     KIND_ICMP = 2'd1,
                     KIND_UDP  = 2'd2;

    // receive buffer byte of a reply byte, relative to its index
    localparam [5:0] SHIFT_SOURCE_MAC  = 6'd8,
                     SHIFT_BOARD_MAC   = 6'b111100,
                     SHIFT_ARP_MAC     = 6'b101100,
                     SHIFT_BOARD_IP    = 6'd6,
                     SHIFT_ARP_IP      = 6'd12,
                     SHIFT_ARP_SENDER  = 6'b111000,
                     SHIFT_SOURCE_IP   = 6'b111110,
                     SHIFT_SOURCE_PORT = 6'd0,
                     SHIFT_PAYLOAD     = 6'd2;

    reg  [2:0]  state;
    reg  [2:0]  step;
    reg  [1:0]  kind;

    function [7:0] mac_byte;
        input [47:0] mac;
        input [2:0]  index;
        case (index)
            3'd0:    mac_byte = mac[47:40];
            3'd1:    mac_byte = mac[39:32];
            3'd2:    mac_byte = mac[31:24];
            3'd3:    mac_byte = mac[23:16];
            3'd4:    mac_byte = mac[15:8];
            default: mac_byte = mac[7:0];
        endcase
    endfunction

    function [7:0] word_byte;
        input [31:0] word;
        input [1:0]  lane;
        case (lane)
            2'd0:    word_byte = word[31:24];
            2'd1:    word_byte = word[23:16];
            2'd2:    word_byte = word[15:8];
            default: word_byte = word[7:0];
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------------

    wire        rx_take = rx_valid && rx_ready;

    reg  [10:0] rx_count;
    reg         rx_dropped;

    reg         byte_valid;
    reg         byte_last;
    reg  [7:0]  byte_data;
    reg  [10:0] byte_index;
    reg  [7:0]  byte_mac;
    reg  [7:0]  byte_ip;
    reg         byte_mac_field;
    reg         header_byte;
    reg         byte_sum_start;
    reg         byte_summed;
    reg         byte_in_datagram;
    reg  [11:0] datagram_end;

    // ---------------------------------------------------------------- board addresses
    // The addresses follow the registers between frames and hold from the
    // first byte on. The buffer keeps the board MAC address in place of the
    // destination, and an answered frame has passed the check of the board
    // IP address at bytes 30 to 33 (IPv4) or 38 to 41 (ARP), so a reply
    // takes both from the buffer, as the frame was received with them.
    reg  [47:0] board_mac;
    reg  [31:0] board_ip;

    always @(posedge clk_ctrl)
        if (state == RECEIVE && rx_count == 11'd0) begin
            board_mac <= mac_address;
            board_ip  <= ip_address;
        end

    assign rx_ready = (state == RECEIVE) && !rst_ctrl;

    always @(posedge clk_ctrl) begin
        byte_valid <= rx_take;
        if (rx_take) begin
            byte_data        <= rx_data;
            byte_index       <= rx_count;
            byte_last        <= rx_last;
            byte_mac         <= mac_byte(board_mac, rx_count[2:0]);
            byte_ip          <= word_byte(board_ip, rx_count[1:0] + 2'd2);
            byte_mac_field   <= (rx_count < 11'd6);
            header_byte      <= (rx_count < 11'd64);
            byte_sum_start   <= (rx_count == 11'd13);
            byte_summed      <= (rx_count >= 11'd14);
            byte_in_datagram <= (rx_count < 11'd20) || ({1'b0, rx_count} < datagram_end);
            if (rx_last)
                rx_dropped <= rx_drop;
        end
        if (rst_ctrl)
            byte_valid <= 1'b0;
    end

    // ---------------------------------------------------------------- receive buffer
    // Frame byte k is held at buffer byte k + 2, most significant byte first,
    // so the UDP payload starts on word 11.
    reg  [31:0] assembly;
    reg         buffer_write;
    reg  [8:0]  buffer_write_address;

    wire [10:0] byte_position = byte_index + 11'd2;
    wire [7:0]  buffer_byte   = byte_mac_field ? byte_mac : byte_data;

    always @(posedge clk_ctrl) begin
        buffer_write <= 1'b0;
        if (byte_valid) begin
            case (byte_position[1:0])
                2'd0:    assembly[31:24] <= buffer_byte;
                2'd1:    assembly[23:16] <= buffer_byte;
                2'd2:    assembly[15:8]  <= buffer_byte;
                default: assembly[7:0]   <= buffer_byte;
            endcase
            buffer_write         <= (byte_position[1:0] == 2'd3) || byte_last;
            buffer_write_address <= byte_position[10:2];
        end
    end

    // ---------------------------------------------------------------- header checks
    reg         mac_hit;
    reg         broadcast;
    reg         type_high;
    reg         is_ip;
    reg         is_arp;
    reg         arp_fields;
    reg         arp_target;
    reg         ip_fields;
    reg         ip_target;
    reg         ip_sum_ok;
    reg         is_icmp;
    reg         is_udp;
    reg         echo_request;
    reg         port_match;
    reg         udp_length_match;
    reg  [15:0] total_length;

    reg  [15:0] sum;
    reg         header_added;
    reg         header_settled;

    wire        mac_byte_match = (byte_data == byte_mac);
    wire        ip_byte_match  = (byte_data == byte_ip);
    wire [10:0] udp_expected   = total_length[10:0] - 11'd20;

    always @(posedge clk_ctrl) begin
        datagram_end <= {1'b0, total_length[10:0]} + 12'd14;

        if (rx_take && rx_count == 11'd0) begin
            mac_hit          <= 1'b1;
            broadcast        <= 1'b1;
            type_high        <= 1'b0;
            is_ip            <= 1'b0;
            is_arp           <= 1'b0;
            arp_fields       <= 1'b1;
            arp_target       <= 1'b1;
            ip_fields        <= 1'b1;
            ip_target        <= 1'b1;
            ip_sum_ok        <= 1'b0;
            is_icmp          <= 1'b0;
            is_udp           <= 1'b0;
            echo_request     <= 1'b1;
            port_match       <= 1'b1;
            udp_length_match <= 1'b1;
            total_length     <= 16'd0;
        end

        if (header_settled)
            ip_sum_ok <= (sum == 16'hFFFF);

        if (byte_valid && header_byte) begin
            case (byte_index[5:0])
                6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5: begin
                    mac_hit   <= mac_hit & mac_byte_match;
                    broadcast <= broadcast & (byte_data == 8'hFF);
                end
                6'd12: type_high <= (byte_data == 8'h08);
                6'd13: begin
                    is_ip  <= type_high & (byte_data == 8'h00);
                    is_arp <= type_high & (byte_data == 8'h06);
                end

                // ARP hardware 1, protocol IPv4, lengths 6 and 4, request
                6'd14: begin
                    ip_fields  <= ip_fields & (byte_data == 8'h45);
                    arp_fields <= arp_fields & (byte_data == 8'h00);
                end
                6'd15: arp_fields <= arp_fields & (byte_data == 8'h01);
                6'd16: begin
                    total_length[15:8] <= byte_data;
                    arp_fields         <= arp_fields & (byte_data == 8'h08);
                end
                6'd17: begin
                    total_length[7:0] <= byte_data;
                    arp_fields        <= arp_fields & (byte_data == 8'h00);
                end
                6'd18: arp_fields <= arp_fields & (byte_data == 8'h06);
                6'd19: arp_fields <= arp_fields & (byte_data == 8'h04);

                // more-fragments flag and fragment offset
                6'd20: begin
                    ip_fields  <= ip_fields & (byte_data[5:0] == 6'd0);
                    arp_fields <= arp_fields & (byte_data == 8'h00);
                end
                6'd21: begin
                    ip_fields  <= ip_fields & (byte_data == 8'h00);
                    arp_fields <= arp_fields & (byte_data == 8'h01);
                end
                6'd23: begin
                    is_icmp <= (byte_data == 8'd1);
                    is_udp  <= (byte_data == 8'd17);
                end
                6'd30, 6'd31, 6'd32, 6'd33:
                    ip_target <= ip_target & ip_byte_match;

                6'd34: echo_request <= echo_request & (byte_data == 8'h08);
                6'd35: echo_request <= echo_request & (byte_data == 8'h00);
                6'd36: port_match <= port_match & (byte_data == 8'hC3);
                6'd37: port_match <= port_match & (byte_data == 8'h51);
                6'd38: begin
                    udp_length_match <= udp_length_match & (byte_data == {5'd0, udp_expected[10:8]});
                    arp_target       <= arp_target & ip_byte_match;
                end
                6'd39: begin
                    udp_length_match <= udp_length_match & (byte_data == udp_expected[7:0]);
                    arp_target       <= arp_target & ip_byte_match;
                end
                6'd40, 6'd41:
                    arp_target <= arp_target & ip_byte_match;
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Transmit pipeline
    // ------------------------------------------------------------------------

    // Stage 0 holds the byte index, stage 1 its table entry and stage 2 the
    // memory address and the field byte. Stages 3 and 4 follow the two read
    // stages of the memories, and the output stage holds the byte offered
    // to the MAC. Every stage and both memory reads move only on advance, so
    // a stall holds the whole pipeline and the frame leaves without gaps. A
    // dry run sends the same bytes to the checksum adder instead of the MAC.
    // Each source register is cleared unless it holds the byte in flight,
    // so the sources are merged with an OR.
    localparam [1:0] RUN_SEND    = 2'd0,
                     RUN_HEADER  = 2'd1,
                     RUN_MESSAGE = 2'd2;

    localparam [2:0] FIELD_CONSTANT   = 3'd0,
                     FIELD_LENGTH     = 3'd1,
                     FIELD_CHECKSUM   = 3'd2,
                     FIELD_MESSAGE    = 3'd3,
                     FIELD_UDP_LENGTH = 3'd4,
                     FIELD_RECEIVE    = 3'd5,
                     FIELD_REPLY      = 3'd6;

    reg         tx_valid_out;
    reg         tx_last_out;
    reg  [7:0]  tx_data_out;

    wire        advance = !tx_valid_out || tx_ready;

    reg         launch;
    reg  [1:0]  launch_mode;
    reg  [1:0]  run_mode;
    reg  [10:0] tx_index;
    reg  [5:0]  tx_position;
    reg         stage0_valid;

    // Both checksums are kept as sums and sent inverted. They preset to all
    // ones, so they send 0 during the dry runs that compute them.
    reg  [10:0] ip_length;
    reg  [10:0] udp_length;
    reg  [15:0] header_sum;
    reg  [15:0] message_sum;
    reg         reply_scratch_hold;

    wire        is_kind_arp  = (kind == KIND_ARP);
    wire        is_kind_icmp = (kind == KIND_ICMP);
    wire        is_kind_udp  = (kind == KIND_UDP);
    wire        dry          = (run_mode != RUN_SEND);
    wire [10:0] frame_last   = is_kind_arp ? 11'd41 : ip_length + 11'd13;
    reg  [10:0] tx_end;

    // ---------------------------------------------------------------- byte table
    // The table reads tx_position, the index held at 63 from there on,
    // where every byte is payload.
    reg  [7:0]  constant_next;
    reg  [2:0]  field_next;
    reg  [5:0]  shift_next;

    always @(*) begin
        field_next = FIELD_RECEIVE;
        shift_next = SHIFT_PAYLOAD;
        case (tx_position)
            6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5:
                shift_next = SHIFT_SOURCE_MAC;
            6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11:
                shift_next = SHIFT_BOARD_MAC;
            6'd12, 6'd13, 6'd14, 6'd15, 6'd18, 6'd19, 6'd20, 6'd21:
                field_next = FIELD_CONSTANT;
            6'd16, 6'd17:
                field_next = is_kind_arp ? FIELD_CONSTANT : FIELD_LENGTH;
            6'd22, 6'd23:
                if (is_kind_arp)
                    shift_next = SHIFT_ARP_MAC;
                else
                    field_next = FIELD_CONSTANT;
            6'd24, 6'd25:
                if (is_kind_arp)
                    shift_next = SHIFT_ARP_MAC;
                else
                    field_next = FIELD_CHECKSUM;
            6'd26, 6'd27:
                shift_next = is_kind_arp ? SHIFT_ARP_MAC : SHIFT_BOARD_IP;
            6'd28, 6'd29:
                shift_next = is_kind_arp ? SHIFT_ARP_IP : SHIFT_BOARD_IP;
            6'd30, 6'd31:
                shift_next = is_kind_arp ? SHIFT_ARP_IP : SHIFT_SOURCE_IP;
            6'd32, 6'd33:
                shift_next = is_kind_arp ? SHIFT_ARP_SENDER : SHIFT_SOURCE_IP;
            6'd34, 6'd35:
                if (is_kind_arp)
                    shift_next = SHIFT_ARP_SENDER;
                else
                    field_next = FIELD_CONSTANT;
            6'd36, 6'd37:
                if (is_kind_arp)
                    shift_next = SHIFT_ARP_SENDER;
                else if (is_kind_icmp)
                    field_next = FIELD_MESSAGE;
                else
                    shift_next = SHIFT_SOURCE_PORT;
            6'd38, 6'd39:
                if (is_kind_arp)
                    shift_next = SHIFT_ARP_SENDER;
                else if (is_kind_udp)
                    field_next = FIELD_UDP_LENGTH;
            6'd40, 6'd41:
                if (is_kind_arp)
                    shift_next = SHIFT_ARP_SENDER;
                else if (is_kind_udp)
                    field_next = FIELD_CONSTANT;
            default:
                if (is_kind_udp)
                    field_next = FIELD_REPLY;
        endcase
    end

    // zero wherever the field is not a constant
    always @(*)
        case (tx_position)
            6'd12:   constant_next = 8'h08;
            6'd13:   constant_next = is_kind_arp ? 8'h06 : 8'h00;
            6'd14:   constant_next = is_kind_arp ? 8'h00 : 8'h45;
            6'd15:   constant_next = is_kind_arp ? 8'h01 : 8'h00;
            6'd16:   constant_next = is_kind_arp ? 8'h08 : 8'h00;
            6'd18:   constant_next = is_kind_arp ? 8'h06 : 8'h00;
            6'd19:   constant_next = is_kind_arp ? 8'h04 : 8'h00;
            6'd20:   constant_next = is_kind_arp ? 8'h00 : 8'h40;
            6'd21:   constant_next = is_kind_arp ? 8'h02 : 8'h00;
            6'd22:   constant_next = is_kind_arp ? 8'h00 : 8'h40;
            6'd23:   constant_next = is_kind_arp ? 8'h00 : is_kind_icmp ? 8'd1 : 8'd17;
            6'd34:   constant_next = is_kind_udp ? 8'hC3 : 8'h00;
            6'd35:   constant_next = is_kind_udp ? 8'h51 : 8'h00;
            default: constant_next = 8'h00;
        endcase

    // ---------------------------------------------------------------- stages 1 and 2
    reg         stage1_valid;
    reg         stage1_last;
    reg  [7:0]  stage1_constant;
    reg  [2:0]  stage1_field;
    reg  [5:0]  stage1_shift;
    reg  [10:0] stage1_index;

    reg         stage2_valid;
    reg         stage2_last;
    reg         stage2_odd;
    reg  [7:0]  stage2_byte;
    reg  [10:0] stage2_address;
    reg         stage2_receive;
    reg         stage2_reply;

    // 16-bit fields, high byte on the even index
    reg  [15:0] stage1_word;
    always @(*)
        case (stage1_field)
            FIELD_LENGTH:     stage1_word = {5'd0, ip_length};
            FIELD_CHECKSUM:   stage1_word = ~header_sum;
            FIELD_MESSAGE:    stage1_word = ~message_sum;
            FIELD_UDP_LENGTH: stage1_word = {5'd0, udp_length};
            default:          stage1_word = 16'd0;
        endcase

    // One adder serves both memories, since reply bytes use the payload shift.
    wire [10:0] byte_address       = stage1_index + {{5{stage1_shift[5]}}, stage1_shift};
    wire [8:0]  reply_index        = stage2_address[10:2];
    wire        reply_last_word    = reply_scratch_hold && (reply_index == 9'd13);
    wire [8:0]  reply_read_address = reply_last_word ? 9'd12 :
                                     reply_index | {reply_scratch_hold, reply_scratch_hold, 7'd0};

    wire [8:0]  proto_read_address;
    wire [8:0]  rx_read_address = (state == PROTOCOL) ? proto_read_address : stage2_address[10:2];

    // ---------------------------------------------------------------- stages 3 and 4
    wire [31:0] rx_word;
    wire [31:0] reply_word;

    reg         stage3_valid;
    reg         stage3_last;
    reg         stage3_odd;
    reg  [7:0]  stage3_byte;
    reg  [1:0]  stage3_lane;
    reg         stage3_receive;
    reg         stage3_reply;

    reg         stage4_valid;
    reg         stage4_last;
    reg         stage4_odd;
    reg  [7:0]  stage4_byte;
    reg  [1:0]  stage4_lane;

    reg         dry_valid;
    reg         dry_odd;

    wire        rx_clear    = advance && state != PROTOCOL && !stage3_receive;
    wire        reply_clear = advance && !stage3_reply;

    // the register protocol reads rx_word as well, so it is never cleared there
    eth_engine_ram receive_buffer (
        .clk           (clk_ctrl),
        .write         (buffer_write),
        .write_address (buffer_write_address),
        .write_data    (assembly),
        .read_enable   (advance),
        .output_enable (advance),
        .output_clear  (rx_clear),
        .read_address  (rx_read_address),
        .read_data     (rx_word)
    );

    always @(posedge clk_ctrl) begin
        if (rst_ctrl) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            tx_valid_out <= 1'b0;
            dry_valid    <= 1'b0;
        end else if (advance) begin
            if (launch) begin
                run_mode     <= launch_mode;
                tx_end       <= (launch_mode == RUN_HEADER) ? 11'd33 : frame_last;
                tx_index     <= (launch_mode == RUN_HEADER)  ? 11'd14 :
                                (launch_mode == RUN_MESSAGE) ? 11'd34 : 11'd0;
                tx_position  <= (launch_mode == RUN_HEADER)  ? 6'd14 :
                                (launch_mode == RUN_MESSAGE) ? 6'd34 : 6'd0;
                stage0_valid <= 1'b1;
            end else if (stage0_valid) begin
                tx_index     <= tx_index + 11'd1;
                tx_position  <= tx_position + {5'd0, tx_position != 6'd63};
                stage0_valid <= (tx_index != tx_end);
            end

            stage1_valid    <= stage0_valid;
            stage1_last     <= (tx_index == tx_end);
            stage1_constant <= constant_next;
            stage1_field    <= field_next;
            stage1_shift    <= shift_next;
            stage1_index    <= tx_index;

            stage2_valid    <= stage1_valid;
            stage2_last     <= stage1_last;
            stage2_odd      <= stage1_index[0];
            stage2_byte     <= stage1_constant | (stage1_index[0] ? stage1_word[7:0] : stage1_word[15:8]);
            stage2_address  <= byte_address;
            stage2_receive  <= (stage1_field == FIELD_RECEIVE);
            stage2_reply    <= (stage1_field == FIELD_REPLY);

            stage3_valid    <= stage2_valid;
            stage3_last     <= stage2_last;
            stage3_odd      <= stage2_odd;
            stage3_byte     <= stage2_byte;
            stage3_lane     <= stage2_address[1:0];
            stage3_receive  <= stage2_receive;
            stage3_reply    <= stage2_reply;

            stage4_valid    <= stage3_valid;
            stage4_last     <= stage3_last;
            stage4_odd      <= stage3_odd;
            stage4_byte     <= stage3_byte;
            stage4_lane     <= stage3_lane;

            tx_valid_out    <= stage4_valid && !dry;
            dry_valid       <= stage4_valid && dry;
            tx_last_out     <= stage4_last;
            tx_data_out     <= word_byte(rx_word, stage4_lane) | word_byte(reply_word, stage4_lane) |
                               stage4_byte;
            dry_odd         <= stage4_odd;
        end
    end

    assign tx_data  = tx_data_out;
    assign tx_valid = tx_valid_out && !rst_ctrl;
    assign tx_last  = tx_last_out && tx_valid_out;

    // ------------------------------------------------------------------------
    // Ones' complement sum
    // ------------------------------------------------------------------------

    // Byte pairs are registered and added one cycle later. The end-around
    // carry is added back in the next addition, and every cycle without a
    // pair adds it, so the sum settles two idle cycles after the last pair.
    // Receive bytes from 14 on are summed, with bytes past the IP total
    // length taken as 0, so the sum covers the IP header and then header
    // and ICMP message together. The total length is in datagram_end two
    // cycles after byte 17 has been taken, in time for byte 20. The header
    // check reads the sum in the cycle after the operand of byte 34, which
    // carries no pair, has been added.
    reg         sum_carry;
    reg  [7:0]  sum_high;
    reg         sum_pending;
    reg  [15:0] sum_operand;

    wire        sum_valid    = (byte_valid && byte_summed) || dry_valid;
    wire        sum_odd      = dry_valid ? dry_odd : byte_index[0];
    wire [7:0]  sum_byte     = dry_valid ? tx_data_out : (byte_in_datagram ? byte_data : 8'h00);
    wire        sum_clear    = (byte_valid && byte_sum_start) || launch;
    wire        sum_tail     = (state == RECEIVE_END && step == 3'd1) ||
                               (state == DRY_END && step == 3'd0);
    wire [16:0] sum_next     = {1'b0, sum} + {1'b0, sum_operand} + {16'd0, sum_carry};

    always @(posedge clk_ctrl) begin
        header_added   <= byte_valid && header_byte && (byte_index[5:0] == 6'd34);
        header_settled <= header_added;

        if (sum_clear) begin
            sum         <= 16'd0;
            sum_carry   <= 1'b0;
            sum_pending <= 1'b0;
            sum_operand <= 16'd0;
        end else begin
            sum         <= sum_next[15:0];
            sum_carry   <= sum_next[16];
            sum_operand <= (sum_valid && sum_odd)    ? {sum_high, sum_byte} :
                           (sum_tail && sum_pending) ? {sum_high, 8'h00} :
                                                       16'h0000;
            if (sum_valid && !sum_odd) begin
                sum_high    <= sum_byte;
                sum_pending <= 1'b1;
            end else if (sum_valid || sum_tail) begin
                sum_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register protocol
    // ------------------------------------------------------------------------

    reg         proto_start;
    wire        proto_done;
    wire        proto_scratch;
    wire [8:0]  proto_end;

    eth_proto protocol (
        .clk                   (clk_ctrl),
        .rst                   (rst_ctrl),
        .start                 (proto_start),
        .ip_length             (total_length[10:0]),
        .read_address          (proto_read_address),
        .read_word             (rx_word),
        .done                  (proto_done),
        .reply_scratch         (proto_scratch),
        .reply_end             (proto_end),
        .reply_enable          (advance),
        .reply_clear           (reply_clear),
        .reply_address         (reply_read_address),
        .reply_data            (reply_word),
        .cb_req                (cb_req),
        .cb_we                 (cb_we),
        .cb_addr               (cb_addr),
        .cb_wdata              (cb_wdata),
        .cb_ack                (cb_ack),
        .cb_err                (cb_err),
        .cb_rdata              (cb_rdata),
        .count_requests        (count_requests),
        .count_duplicates      (count_duplicates),
        .count_out_of_sequence (count_out_of_sequence),
        .count_malformed       (count_malformed),
        .count_status_requests (count_status_requests)
    );

    // ------------------------------------------------------------------------
    // Frame outcome
    // ------------------------------------------------------------------------

    // registered while the sum settles, so the outcome reads only flags
    reg  arp_request;
    reg  address_drop;
    reg  ip_error;
    reg  message_ok;

    always @(posedge clk_ctrl) begin
        arp_request  <= is_arp && arp_fields && (rx_count >= 11'd42);
        address_drop <= !(mac_hit || broadcast) || (broadcast && !arp_request);
        ip_error     <= !ip_fields || !ip_sum_ok || (total_length < 16'd28) ||
                        (total_length[15:11] != 5'd0) || (datagram_end > {1'b0, rx_count});
        message_ok   <= (sum == 16'hFFFF);
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // ICMP runs the pipeline dry twice, first over the message for its
    // checksum and then over the IP header.
    always @(posedge clk_ctrl) begin
        launch                 <= 1'b0;
        proto_start            <= 1'b0;
        count_address_drops    <= 1'b0;
        count_protocol_drops   <= 1'b0;
        count_ip_errors        <= 1'b0;
        count_ip_address_drops <= 1'b0;
        count_port_drops       <= 1'b0;
        count_arp_replies      <= 1'b0;
        count_icmp_replies     <= 1'b0;

        if (rst_ctrl) begin
            state    <= RECEIVE;
            rx_count <= 11'd0;
        end else begin
            case (state)

            RECEIVE:
                if (rx_take) begin
                    rx_count <= rx_count + 11'd1;
                    if (rx_last) begin
                        step  <= 3'd0;
                        state <= RECEIVE_END;
                    end
                end

            // last byte checked, then the sum settles
            RECEIVE_END: begin
                step <= step + 3'd1;
                if (rx_dropped) begin
                    rx_count <= 11'd0;
                    state    <= RECEIVE;
                end else if (step == 3'd5) begin
                    state <= CLASSIFY;
                end
            end

            CLASSIFY: begin
                header_sum         <= 16'hFFFF;
                message_sum        <= 16'hFFFF;
                ip_length          <= total_length[10:0];
                reply_scratch_hold <= 1'b0;
                launch_mode        <= RUN_SEND;
                rx_count           <= 11'd0;
                state              <= RECEIVE;
                if (address_drop) begin
                    count_address_drops <= 1'b1;
                end else if (!is_arp && !is_ip) begin
                    count_protocol_drops <= 1'b1;
                end else if (is_arp) begin
                    if (arp_request && arp_target) begin
                        kind   <= KIND_ARP;
                        launch <= 1'b1;
                        state  <= SEND;
                    end else begin
                        count_protocol_drops <= 1'b1;
                    end
                end else if (ip_error) begin
                    count_ip_errors <= 1'b1;
                end else if (!ip_target) begin
                    count_ip_address_drops <= 1'b1;
                end else if (is_icmp) begin
                    if (!echo_request) begin
                        count_protocol_drops <= 1'b1;
                    end else if (!message_ok) begin
                        count_ip_errors <= 1'b1;
                    end else begin
                        kind        <= KIND_ICMP;
                        launch      <= 1'b1;
                        launch_mode <= RUN_MESSAGE;
                        state       <= DRY_RUN;
                    end
                end else if (is_udp) begin
                    if (!udp_length_match) begin
                        count_ip_errors <= 1'b1;
                    end else if (!port_match) begin
                        count_port_drops <= 1'b1;
                    end else begin
                        kind        <= KIND_UDP;
                        proto_start <= 1'b1;
                        state       <= PROTOCOL;
                    end
                end else begin
                    count_protocol_drops <= 1'b1;
                end
            end

            PROTOCOL:
                if (proto_done) begin
                    // payload of reply_end - 11 words, or of reply_end - 395
                    // words for a short reply
                    reply_scratch_hold <= proto_scratch;
                    ip_length          <= {proto_end, 2'b00} + (proto_scratch ? 11'd496 : 11'd2032);
                    udp_length         <= {proto_end, 2'b00} + (proto_scratch ? 11'd476 : 11'd2012);
                    launch             <= 1'b1;
                    launch_mode        <= RUN_HEADER;
                    state              <= DRY_RUN;
                end

            DRY_RUN:
                if (dry_valid && tx_last_out) begin
                    step  <= 3'd0;
                    state <= DRY_END;
                end

            // tail byte, its addition, two settling cycles, then the checksum
            DRY_END: begin
                step <= step + 3'd1;
                if (step == 3'd4) begin
                    if (run_mode == RUN_MESSAGE)
                        message_sum <= sum;
                    else
                        header_sum <= sum;
                    launch      <= 1'b1;
                    launch_mode <= (run_mode == RUN_MESSAGE) ? RUN_HEADER : RUN_SEND;
                    state       <= (run_mode == RUN_MESSAGE) ? DRY_RUN : SEND;
                end
            end

            SEND:
                if (tx_valid_out && tx_ready && tx_last_out) begin
                    count_arp_replies  <= is_kind_arp;
                    count_icmp_replies <= is_kind_icmp;
                    state              <= RECEIVE;
                end

            default:
                state <= RECEIVE;

            endcase
        end
    end

endmodule
