// ============================================================================
// eth_rx_fifo.v : receive frame FIFO into the control domain
// ============================================================================

module eth_rx_fifo (
    // receive domain
    input  wire       wr_clk,
    input  wire       wr_rst,
    input  wire [7:0] fifo_byte,
    input  wire       fifo_write,
    input  wire       fifo_end,
    input  wire       fifo_good,
    output reg        count_overflow,

    // control domain
    input  wire       rd_clk,
    input  wire       rd_rst,
    input  wire       rd_flush,
    input  wire       rd_wait,
    output wire [7:0] rx_data,
    output wire       rx_valid,
    output wire       rx_last,
    output wire       rx_drop,
    input  wire       rx_ready,
    output reg        count_frame
);

    function [12:0] to_gray;
        input [12:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    // the high seven bits of a pointer decoded, the low six left in Gray code
    function [12:0] start_gray;
        input [12:0] gray;
        integer      index;
        begin
            start_gray = gray;
            for (index = 11; index >= 6; index = index - 1)
                start_gray[index] = start_gray[index + 1] ^ gray[index];
        end
    endfunction

    // the low six bits of a pointer whose high seven are already binary
    function [12:0] finish_gray;
        input [12:0] half;
        integer      index;
        begin
            finish_gray[12:6] = half[12:6];
            for (index = 5; index >= 0; index = index - 1)
                finish_gray[index] = finish_gray[index + 1] ^ half[index];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // Bit 8 marks the last byte of a frame. Address bit 11 selects one of
    // two block RAMs of 2048 words.
    reg         storage_write;
    reg  [11:0] storage_address;
    reg  [8:0]  storage_data;
    reg  [12:0] rd_pointer;
    reg  [1:0]  read_half;
    wire [17:0] read_words;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : bank
            wire        write_enable = storage_write && storage_address[11] == (half == 1);
            wire [10:0] write_address = storage_address[10:0];
            wire [10:0] read_address  = rd_pointer[10:0];
`ifdef SYNTHESIS
            // The read port uses the output register of the block RAM. An
            // inferred RAM has none, and its bare output takes 5 ns on
            // grade 7, which leaves no margin at 166 MHz.
            DP16KD #(
                .DATA_WIDTH_A (9),
                .DATA_WIDTH_B (9),
                .REGMODE_A    ("NOREG"),
                .REGMODE_B    ("OUTREG"),
                .RESETMODE    ("SYNC"),
                .CSDECODE_A   ("0b000"),
                .CSDECODE_B   ("0b000"),
                .WRITEMODE_A  ("NORMAL"),
                .WRITEMODE_B  ("NORMAL"),
                .GSR          ("DISABLED")
            ) ram (
                .CLKA  (wr_clk), .CEA (1'b1), .OCEA (1'b1), .WEA (write_enable), .RSTA (1'b0),
                .CSA0  (1'b0),   .CSA1 (1'b0), .CSA2 (1'b0),
                .ADA0  (1'b0),   .ADA1 (1'b0), .ADA2 (1'b0),
                .ADA3  (write_address[0]), .ADA4  (write_address[1]), .ADA5  (write_address[2]),
                .ADA6  (write_address[3]), .ADA7  (write_address[4]), .ADA8  (write_address[5]),
                .ADA9  (write_address[6]), .ADA10 (write_address[7]), .ADA11 (write_address[8]),
                .ADA12 (write_address[9]), .ADA13 (write_address[10]),
                .DIA0  (storage_data[0]), .DIA1 (storage_data[1]), .DIA2 (storage_data[2]),
                .DIA3  (storage_data[3]), .DIA4 (storage_data[4]), .DIA5 (storage_data[5]),
                .DIA6  (storage_data[6]), .DIA7 (storage_data[7]), .DIA8 (storage_data[8]),
                .DIA9  (1'b0), .DIA10 (1'b0), .DIA11 (1'b0), .DIA12 (1'b0), .DIA13 (1'b0),
                .DIA14 (1'b0), .DIA15 (1'b0), .DIA16 (1'b0), .DIA17 (1'b0),
                .CLKB  (rd_clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
                .CSB0  (1'b0),   .CSB1 (1'b0), .CSB2 (1'b0),
                .ADB0  (1'b0),   .ADB1 (1'b0), .ADB2 (1'b0),
                .ADB3  (read_address[0]), .ADB4  (read_address[1]), .ADB5  (read_address[2]),
                .ADB6  (read_address[3]), .ADB7  (read_address[4]), .ADB8  (read_address[5]),
                .ADB9  (read_address[6]), .ADB10 (read_address[7]), .ADB11 (read_address[8]),
                .ADB12 (read_address[9]), .ADB13 (read_address[10]),
                .DIB0  (1'b0), .DIB1  (1'b0), .DIB2  (1'b0), .DIB3  (1'b0), .DIB4  (1'b0),
                .DIB5  (1'b0), .DIB6  (1'b0), .DIB7  (1'b0), .DIB8  (1'b0), .DIB9  (1'b0),
                .DIB10 (1'b0), .DIB11 (1'b0), .DIB12 (1'b0), .DIB13 (1'b0), .DIB14 (1'b0),
                .DIB15 (1'b0), .DIB16 (1'b0), .DIB17 (1'b0),
                .DOB0  (read_words[9 * half + 0]), .DOB1 (read_words[9 * half + 1]),
                .DOB2  (read_words[9 * half + 2]), .DOB3 (read_words[9 * half + 3]),
                .DOB4  (read_words[9 * half + 4]), .DOB5 (read_words[9 * half + 5]),
                .DOB6  (read_words[9 * half + 6]), .DOB7 (read_words[9 * half + 7]),
                .DOB8  (read_words[9 * half + 8])
            );
`else
            // model with the latency of the output register
            reg [8:0] words [0:2047];
            reg [8:0] word_read;
            reg [8:0] word_held;

            always @(posedge wr_clk)
                if (write_enable)
                    words[write_address] <= storage_data;

            always @(posedge rd_clk) begin
                word_read <= words[read_address];
                word_held <= word_read;
            end

            assign read_words[9 * half +: 9] = word_held;
`endif
        end
    endgenerate

    always @(posedge rd_clk)
        read_half <= {read_half[0], rd_pointer[11]};

    wire [8:0] read_data = read_half[1] ? read_words[17:9] : read_words[8:0];

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // wr_pointer runs ahead through the frame being received and returns to
    // wr_commit when the frame is dropped. wr_publish follows wr_commit one
    // step per cycle, because only a pointer that moves by one may cross in
    // Gray code.
    reg  [12:0] wr_pointer;
    reg  [12:0] wr_commit;
    reg  [12:0] wr_publish;
    reg  [12:0] wr_gray;
    reg         wr_overflowed;
    reg  [12:0] rd_seen;
    reg  [12:0] rd_gray;
    wire [12:0] rd_gray_sync;

    ctrl_sync #(.WIDTH(13)) sync_rd_pointer (
        .clk      (wr_clk),
        .rst      (1'b0),
        .async_in (rd_gray),
        .sync_out (rd_gray_sync)
    );

    // The room is judged a cycle late from registered pointers. Two flags
    // cover the cases with and without a write in that cycle, so the full
    // 4096 bytes stay usable.
    wire [12:0] wr_used = wr_pointer - rd_seen;
    reg         wr_room_after_write;
    reg         wr_room;

    wire wr_full = storage_write ? !wr_room_after_write : !wr_room;
    wire wr_fits = !wr_overflowed && !wr_full;

    // The read pointer is decoded from Gray code in two steps of at most
    // seven bits each, so it is seen a cycle later, which only leaves the
    // room smaller for that cycle.
    reg  [12:0] rd_half;

    always @(posedge wr_clk) begin
        rd_half             <= start_gray(rd_gray_sync);
        rd_seen             <= finish_gray(rd_half);
        wr_room_after_write <= wr_used < 13'd4095;
        wr_room             <= wr_used < 13'd4096;
        storage_data        <= {fifo_end, fifo_byte};
        storage_write       <= 1'b0;
        count_overflow      <= 1'b0;

        if (wr_rst) begin
            wr_pointer    <= 13'd0;
            wr_commit     <= 13'd0;
            wr_publish    <= 13'd0;
            wr_gray       <= 13'd0;
            wr_overflowed <= 1'b0;
        end else begin
            if (fifo_write || (fifo_end && fifo_good)) begin
                storage_address <= wr_pointer[11:0];
                if (wr_fits) begin
                    storage_write <= 1'b1;
                    wr_pointer    <= wr_pointer + 13'd1;
                end else
                    wr_overflowed <= 1'b1;
            end

            if (fifo_end) begin
                wr_overflowed <= 1'b0;
                if (fifo_good && wr_fits)
                    wr_commit <= wr_pointer + 13'd1;
                else
                    wr_pointer <= wr_commit;
                count_overflow <= fifo_good && !wr_fits;
            end

            if (wr_publish != wr_commit) begin
                wr_publish <= wr_publish + 13'd1;
                wr_gray    <= to_gray(wr_publish + 13'd1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // The control side is cleared by a control reset, by a receive reset and
    // while the receive domain is seen in reset. A receive domain without a
    // clock stays in reset, so the FIFO then reads empty.
    wire rd_clear = rd_flush | rd_wait;
    wire rd_hold  = rd_rst | rd_clear;

    wire [12:0] wr_gray_sync;
    reg  [12:0] wr_seen;

    ctrl_sync #(.WIDTH(13)) sync_wr_pointer (
        .clk      (rd_clk),
        .rst      (1'b0),
        .async_in (wr_gray),
        .sync_out (wr_gray_sync)
    );

    // A read is issued only while the output queue of four has room for it
    // and for the two reads still in the block RAM pipeline. The queue then
    // still passes one byte per cycle.
    // flip-flops, so the head is a short mux beside the protocol engine
    (* ram_style = "logic" *)
    reg  [8:0]  queue [0:3];
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_tail;
    reg  [2:0]  queue_count;
    reg         read_stage1;
    reg         read_stage2;
    reg         frame_open;
    reg         drop_pending;

    wire [8:0] head       = queue[queue_head];
    wire       drop_beat  = !rd_rst && (drop_pending || (rd_clear && frame_open));
    wire       data_valid = !rd_hold && queue_count != 3'd0;
    wire       data_take  = data_valid && !drop_beat && rx_ready;
    wire [2:0] in_flight  = queue_count + {2'b00, read_stage1} + {2'b00, read_stage2};
    wire       issue      = !rd_hold && rd_pointer != wr_seen && in_flight < 3'd4;

    // The write pointer is decoded in the same two steps as the read
    // pointer, so data is seen a cycle later.
    reg  [12:0] wr_half;

    always @(posedge rd_clk) begin
        wr_half <= start_gray(wr_gray_sync);
        wr_seen <= finish_gray(wr_half);

        if (rd_hold) begin
            rd_pointer  <= 13'd0;
            rd_gray     <= 13'd0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (issue) begin
                rd_pointer <= rd_pointer + 13'd1;
                rd_gray    <= to_gray(rd_pointer + 13'd1);
            end

            read_stage1 <= issue;
            read_stage2 <= read_stage1;

            if (read_stage2) begin
                queue[queue_tail] <= read_data;
                queue_tail        <= queue_tail + 2'd1;
            end

            if (data_take)
                queue_head <= queue_head + 2'd1;

            queue_count <= queue_count + {2'b00, read_stage2} - {2'b00, data_take};
        end
    end

    // A frame cut off by a receive reset ends with one beat that has
    // rx_drop set. A control reset resets the reader as well, so it ends
    // none.
    always @(posedge rd_clk) begin
        if (rd_rst) begin
            frame_open   <= 1'b0;
            drop_pending <= 1'b0;
            count_frame  <= 1'b0;
        end else begin
            drop_pending <= drop_beat && !rx_ready;
            count_frame  <= data_take && head[8];
            if (drop_beat && rx_ready)
                frame_open <= 1'b0;
            else if (data_take)
                frame_open <= !head[8];
        end
    end

    wire data_shown = data_valid && !drop_beat;

    assign rx_valid = drop_beat || data_valid;
    assign rx_last  = drop_beat || (data_shown && head[8]);
    assign rx_drop  = drop_beat;
    assign rx_data  = data_shown ? head[7:0] : 8'd0;

endmodule
