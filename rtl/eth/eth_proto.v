// ============================================================================
// eth_proto.v : register protocol requests, bus master, stored reply
// ============================================================================

module eth_proto (
    input  wire        clk,
    input  wire        rst,

    // request held in the receive buffer
    input  wire        start,
    input  wire [10:0] ip_length,
    output wire [8:0]  read_address,
    input  wire [31:0] read_word,

    // reply description
    output reg         done,
    output reg         reply_scratch,
    output wire [8:0]  reply_end,

    // reply memory read port
    input  wire        reply_enable,
    input  wire        reply_clear,
    input  wire [8:0]  reply_address,
    output wire [31:0] reply_data,

    // register bus master
    output reg         cb_req,
    output reg         cb_we,
    output reg  [31:0] cb_addr,
    output wire [31:0] cb_wdata,
    input  wire        cb_ack,
    input  wire        cb_err,
    input  wire [31:0] cb_rdata,

    // counter pulses
    output reg         count_requests,
    output reg         count_duplicates,
    output reg         count_out_of_sequence,
    output reg         count_malformed,
    output reg         count_status_requests
);

    // ------------------------------------------------------------------------
    // Memory layout
    // ------------------------------------------------------------------------

    // Payload words sit at word 11 onwards in both memories, because the
    // receive buffer starts two bytes into its first word. The stored reply
    // takes reply words 11 to 378 and the short replies (status, out of
    // sequence, malformed) words 395 to 398, so they never touch it. Word 12,
    // the identifier of the stored reply, is LAST. It is cleared after a
    // reset, and a short reply sends it in place of its own word 397.
    localparam [8:0]  PAYLOAD_WORD     = 9'd11;
    localparam [8:0]  SCRATCH_WORD     = 9'd395;
    localparam [9:0]  REPLY_LIMIT      = 10'd368;
    localparam [15:0] MAGIC            = 16'h5046;
    localparam [3:0]  VERSION          = 4'd1;
    localparam [3:0]  TYPE_REPLY       = 4'd8;
    localparam [3:0]  TYPE_STATUS      = 4'd9;
    localparam [7:0]  RESULT_EXECUTED  = 8'd0;
    localparam [7:0]  RESULT_SEQUENCE  = 8'd1;
    localparam [7:0]  RESULT_MALFORMED = 8'd2;

    reg         reply_write;
    reg  [8:0]  reply_write_address;
    reg  [31:0] reply_write_data;

    eth_engine_ram reply_memory (
        .clk           (clk),
        .write         (reply_write),
        .write_address (reply_write_address),
        .write_data    (reply_write_data),
        .read_enable   (reply_enable),
        .output_enable (reply_enable),
        .output_clear  (reply_clear),
        .read_address  (reply_address),
        .read_data     (reply_data)
    );

    // ------------------------------------------------------------------------
    // Receive buffer reads
    // ------------------------------------------------------------------------

    // The word at pointer in a cycle with fetch set is in read_word two
    // cycles later, flagged by word_ready.
    reg  [8:0]  pointer;
    reg         fetch;
    reg         fetch_delayed;
    reg         word_ready;

    assign read_address = pointer;
    assign cb_wdata     = read_word;

    always @(posedge clk)
        if (rst) begin
            fetch_delayed <= 1'b0;
            word_ready    <= 1'b0;
        end else begin
            fetch_delayed <= fetch;
            word_ready    <= fetch_delayed;
        end

    // ------------------------------------------------------------------------
    // Request state
    // ------------------------------------------------------------------------

    localparam [4:0] CLEAR           = 5'd0,
                     IDLE            = 5'd1,
                     HEADER          = 5'd2,
                     IDENTIFIER      = 5'd3,
                     SCAN_START      = 5'd4,
                     SCAN            = 5'd5,
                     SUCCESSOR       = 5'd6,
                     COMPARE         = 5'd7,
                     DECIDE          = 5'd8,
                     SHORT_REPLY     = 5'd9,
                     OPEN            = 5'd10,
                     OPEN_IDENTIFIER = 5'd11,
                     OPEN_OPERATIONS = 5'd12,
                     OP_HEADER       = 5'd13,
                     OP_ADDRESS      = 5'd14,
                     OP_DATA         = 5'd15,
                     OP_WAIT         = 5'd16,
                     OP_RESULT       = 5'd17,
                     FINISH          = 5'd18;

    localparam [1:0] ROLE_HEADER  = 2'd0,
                     ROLE_ADDRESS = 2'd1,
                     ROLE_DATA    = 2'd2;

    reg  [4:0]  state;
    reg  [1:0]  role;

    reg  [8:0]  final_word;
    reg         length_ok;
    reg         identifier_present;
    reg         status_length;
    reg         header_ok;
    reg         status_request;
    reg  [7:0]  operations;
    reg  [31:0] identifier;

    reg  [31:0] next_identifier;
    reg         well_formed;
    reg  [1:0]  repeat_match;
    reg  [1:0]  sequence_match;
    reg  [31:0] address_base;
    reg         stored;
    reg  [8:0]  stored_end;

    reg  [7:0]  operations_left;
    reg  [9:0]  reply_length;
    reg  [8:0]  reply_pointer;
    reg  [8:0]  result_slot;
    reg  [8:0]  word_count;
    reg  [8:0]  words_done;
    reg  [2:0]  answer;
    reg         stop;
    reg         scan_error;
    reg         header_seen;
    reg         header_bad;

    reg  [3:0]  short_type;
    reg  [7:0]  short_result;
    reg  [1:0]  short_index;
    reg  [1:0]  short_last;

    assign reply_end = reply_scratch ? reply_pointer : stored_end;

    // operation header
    wire [3:0]  opcode      = read_word[31:28];
    wire [15:0] count_field = read_word[15:0];
    wire        opcode_read = (opcode == 4'd1);
    wire        opcode_ok   = (opcode == 4'd1) || (opcode == 4'd2);
    wire        count_ok    = (count_field != 16'd0) && (count_field[15:9] == 7'd0) &&
                              !(count_field[8] && count_field[7:0] != 8'd0);
    // one adder, with the 1 for the result word on the carry into bit 1
    wire [10:0] scan_sum    = {reply_length, 1'b1} +
                              {opcode_read ? {1'b0, count_field[8:0]} : 10'd0, 1'b1};
    wire [9:0]  scan_length = scan_sum[10:1];
    wire        unused_sum  = scan_sum[0];

    // word_final flags the word at words_done as the last of its operation
    wire [8:0]  words_next  = words_done + 9'd1;
    wire        final_next  = (words_done + 9'd2 == word_count);
    wire        final_first = (count_field == 16'd1);
    reg         word_final;
    wire        in_flight   = fetch || fetch_delayed || word_ready;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        done                  <= 1'b0;
        cb_req                <= 1'b0;
        reply_write           <= 1'b0;
        count_requests        <= 1'b0;
        count_duplicates      <= 1'b0;
        count_out_of_sequence <= 1'b0;
        count_malformed       <= 1'b0;
        count_status_requests <= 1'b0;

        if (rst) begin
            state         <= CLEAR;
            fetch         <= 1'b0;
            cb_we         <= 1'b0;
            stored        <= 1'b0;
            reply_pointer <= PAYLOAD_WORD + 9'd1;
            short_index   <= 2'd3;
        end else begin
            // The reply length only grows during a scan, so its limit is
            // checked on the register, a cycle after each operation. The
            // checks of an operation header land a cycle later as well.
            header_seen <= (state == SCAN) && word_ready && (role == ROLE_HEADER);
            header_bad  <= (operations_left == 8'd0) || !opcode_ok || !count_ok;
            if ((reply_length > REPLY_LIMIT) || (header_seen && header_bad))
                scan_error <= 1'b1;

            case (state)

            // LAST word written with 0, the flag word while nothing is stored
            CLEAR: begin
                reply_write <= 1'b1;
                state       <= IDLE;
            end

            // payload of ip_length - 28 bytes from word 11
            IDLE: begin
                pointer <= PAYLOAD_WORD;
                fetch   <= start;
                if (start) begin
                    final_word         <= ip_length[10:2] + 9'd3;
                    length_ok          <= (ip_length[1:0] == 2'd0);
                    identifier_present <= (ip_length >= 11'd36);
                    status_length      <= (ip_length == 11'd36);
                    state              <= HEADER;
                end
            end

            HEADER: begin
                fetch <= 1'b0;
                if (word_ready) begin
                    status_request <= (read_word[11:8] == 4'd1);
                    operations     <= read_word[7:0];
                    header_ok      <= (read_word[31:16] == MAGIC) &&
                                      (read_word[15:12] == VERSION) &&
                                      (read_word[11:8] == 4'd0 ? read_word[7:0] != 8'd0 :
                                       read_word[11:8] == 4'd1 ? read_word[7:0] == 8'd0 && status_length :
                                       1'b0);
                    pointer        <= pointer + 9'd1;
                    fetch          <= 1'b1;
                    state          <= IDENTIFIER;
                end
            end

            // A datagram too short to hold an identifier is answered with 0.
            IDENTIFIER: begin
                fetch <= 1'b0;
                if (word_ready) begin
                    identifier      <= identifier_present ? read_word : 32'd0;
                    address_base    <= read_word;
                    pointer         <= pointer + 9'd1;
                    operations_left <= operations;
                    reply_length    <= 10'd2;
                    role            <= ROLE_HEADER;
                    scan_error      <= 1'b0;
                    short_index     <= 2'd0;
                    reply_pointer   <= SCRATCH_WORD;
                    if (!header_ok || !length_ok || !identifier_present) begin
                        count_malformed <= 1'b1;
                        short_type      <= TYPE_REPLY;
                        short_result    <= RESULT_MALFORMED;
                        short_last      <= 2'd1;
                        state           <= SHORT_REPLY;
                    end else if (status_request) begin
                        count_status_requests <= 1'b1;
                        short_type            <= TYPE_STATUS;
                        short_result          <= RESULT_EXECUTED;
                        short_last            <= 2'd3;
                        state                 <= SHORT_REPLY;
                    end else begin
                        state <= SCAN_START;
                    end
                end
            end

            SCAN_START: begin
                fetch <= (final_word != PAYLOAD_WORD + 9'd1);
                state <= SCAN;
            end

            // identifier + 1 for the sequence check, on the address adder, and
            // the last header check in scan_error
            SUCCESSOR:
                state <= COMPARE;

            // halves of the identifier compares, combined in DECIDE
            COMPARE: begin
                well_formed    <= !scan_error && role == ROLE_HEADER && operations_left == 8'd0;
                repeat_match   <= {cb_addr[31:16] == next_identifier[31:16],
                                   cb_addr[15:0] == next_identifier[15:0]};
                sequence_match <= {identifier[31:16] == next_identifier[31:16],
                                   identifier[15:0] == next_identifier[15:0]};
                state          <= DECIDE;
            end

            // Every word of the request is read once, in order, and checked
            // before anything runs.
            SCAN: begin
                if (fetch) begin
                    pointer <= pointer + 9'd1;
                    fetch   <= (pointer != final_word);
                end

                if (word_ready) begin
                    case (role)
                        ROLE_HEADER: begin
                            cb_we           <= !opcode_read;
                            word_count      <= count_field[8:0];
                            words_done      <= 9'd0;
                            word_final      <= final_first;
                            reply_length    <= scan_length;
                            operations_left <= operations_left - 8'd1;
                            role            <= ROLE_ADDRESS;
                        end
                        ROLE_ADDRESS:
                            role <= cb_we ? ROLE_DATA : ROLE_HEADER;
                        default: begin
                            words_done <= words_next;
                            word_final <= final_next;
                            if (word_final)
                                role <= ROLE_HEADER;
                        end
                    endcase
                end else if (!in_flight) begin
                    words_done <= 9'd1;
                    state      <= SUCCESSOR;
                end
            end

            DECIDE: begin
                short_type   <= TYPE_REPLY;
                short_result <= RESULT_SEQUENCE;
                short_last   <= 2'd3;
                if (!well_formed) begin
                    count_malformed <= 1'b1;
                    short_result    <= RESULT_MALFORMED;
                    short_last      <= 2'd1;
                    state           <= SHORT_REPLY;
                end else if (stored && repeat_match == 2'b11) begin
                    count_duplicates <= 1'b1;
                    reply_scratch    <= 1'b0;
                    done             <= 1'b1;
                    state            <= IDLE;
                end else if (!stored || sequence_match == 2'b11) begin
                    short_result    <= RESULT_EXECUTED;
                    next_identifier <= cb_addr;
                    stored          <= 1'b0;
                    reply_pointer   <= PAYLOAD_WORD;
                    state           <= OPEN;
                end else begin
                    count_out_of_sequence <= 1'b1;
                    state                 <= SHORT_REPLY;
                end
            end

            // status, out of sequence or malformed, without the LAST word
            SHORT_REPLY: begin
                reply_write   <= (short_index != 2'd2);
                reply_pointer <= reply_pointer + 9'd1;
                short_index   <= short_index + 2'd1;
                if (short_index == short_last) begin
                    reply_scratch <= 1'b1;
                    done          <= 1'b1;
                    state         <= IDLE;
                end
            end

            // ---------------------------------------------------------------- execution
            // header and identifier words first, while the pointer steps
            // from word 11 to the first operation
            OPEN: begin
                reply_write   <= 1'b1;
                reply_pointer <= reply_pointer + 9'd1;
                pointer       <= PAYLOAD_WORD;
                short_index   <= 2'd1;
                state         <= OPEN_IDENTIFIER;
            end

            OPEN_IDENTIFIER: begin
                reply_write     <= 1'b1;
                reply_pointer   <= reply_pointer + 9'd1;
                operations_left <= operations;
                pointer         <= pointer + 9'd1;
                state           <= OPEN_OPERATIONS;
            end

            OPEN_OPERATIONS: begin
                pointer <= pointer + 9'd1;
                fetch   <= 1'b1;
                state   <= OP_HEADER;
            end

            OP_HEADER: begin
                fetch <= 1'b0;
                if (word_ready) begin
                    cb_we         <= !opcode_read;
                    word_count    <= count_field[8:0];
                    words_done    <= 9'd0;
                    word_final    <= final_first;
                    answer        <= 3'd0;
                    result_slot   <= reply_pointer;
                    reply_pointer <= reply_pointer + 9'd1;
                    pointer       <= pointer + 9'd1;
                    fetch         <= 1'b1;
                    state         <= OP_ADDRESS;
                end
            end

            OP_ADDRESS: begin
                fetch <= 1'b0;
                if (word_ready) begin
                    address_base <= read_word;
                    pointer      <= pointer + 9'd1;
                    fetch        <= cb_we;
                    state        <= OP_DATA;
                end
            end

            // read_word stays on the data word while pointer holds
            OP_DATA: begin
                fetch <= 1'b0;
                if (word_ready || !cb_we) begin
                    cb_req <= 1'b1;
                    state  <= OP_WAIT;
                end
            end

            OP_WAIT:
                if (cb_ack) begin
                    if (cb_err) begin
                        answer <= cb_rdata[2:0];
                        stop   <= 1'b1;
                        state  <= OP_RESULT;
                    end else begin
                        words_done <= words_next;
                        word_final <= final_next;
                        if (cb_we) begin
                            pointer <= pointer + 9'd1;
                        end else begin
                            reply_write   <= 1'b1;
                            reply_pointer <= reply_pointer + 9'd1;
                        end
                        if (word_final) begin
                            stop  <= (operations_left == 8'd1);
                            state <= OP_RESULT;
                        end else if (cb_we) begin
                            fetch <= 1'b1;
                            state <= OP_DATA;
                        end else begin
                            cb_req <= 1'b1;
                        end
                    end
                end

            OP_RESULT: begin
                reply_write     <= 1'b1;
                operations_left <= operations_left - 8'd1;
                if (stop) begin
                    state <= FINISH;
                end else begin
                    fetch <= 1'b1;
                    state <= OP_HEADER;
                end
            end

            FINISH: begin
                stored         <= 1'b1;
                stored_end     <= reply_pointer;
                reply_scratch  <= 1'b0;
                count_requests <= 1'b1;
                done           <= 1'b1;
                state          <= IDLE;
            end

            default:
                state <= IDLE;

            endcase
        end
    end

    // bus address, one word on at each acknowledge
    always @(posedge clk)
        cb_addr <= address_base + {23'd0, words_done} + {31'd0, cb_ack && !cb_err};

    // ------------------------------------------------------------------------
    // Reply words
    // ------------------------------------------------------------------------

    // Words go to reply_pointer, except an operation result, which fills the
    // slot kept ahead of its data.
    always @(posedge clk) begin
        if (state == OP_RESULT) begin
            reply_write_address <= result_slot;
            reply_write_data    <= {2'd0, cb_we, !cb_we, 5'd0, answer, 11'd0, words_done};
        end else if (state == OP_WAIT) begin
            reply_write_address <= reply_pointer;
            reply_write_data    <= cb_rdata;
        end else begin
            reply_write_address <= reply_pointer;
            case (short_index)
                2'd0:    reply_write_data <= {MAGIC, VERSION, short_type, short_result};
                2'd1:    reply_write_data <= identifier;
                default: reply_write_data <= {31'd0, stored};
            endcase
        end
    end

endmodule
