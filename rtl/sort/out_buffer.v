// ============================================================================
// out_buffer.v : dual-clock candidate buffer of one output lane
// ============================================================================

module out_buffer (
    input  wire        algo_clk,
    input  wire        algo_rst,
    input  wire        ob_wr,
    input  wire [7:0]  ob_wr_tag,
    input  wire [2:0]  ob_wr_slot,
    input  wire [63:0] ob_wr_data,

    input  wire        word_clk,
    input  wire        word_rst,
    input  wire [7:0]  ob_rd_tag,
    input  wire [2:0]  ob_rd_slot,
    output wire [63:0] ob_rd_data,
    output wire        ob_rd_present
);

    // ------------------------------------------------------------ reset crossing
    // A reset of either side holds both sides in reset. The word side keeps
    // its request up until the algorithm side has answered, so a short word
    // reset still clears the algorithm side before reads resume.
    reg  [1:0] request_sync;
    wire       algo_reset;
    reg        word_request;
    reg  [1:0] answer_sync;
    wire       word_reset;

    always @(posedge algo_clk)
        if (algo_rst)
            request_sync <= 2'b11;
        else
            request_sync <= {request_sync[0], word_request};

    assign algo_reset = algo_rst | request_sync[1];

    always @(posedge word_clk)
        if (word_rst)
            answer_sync <= 2'b00;
        else
            answer_sync <= {answer_sync[0], algo_reset};

    always @(posedge word_clk)
        if (word_rst)
            word_request <= 1'b1;
        else if (answer_sync[1])
            word_request <= 1'b0;

    assign word_reset = word_rst | word_request | answer_sync[1];

    // ------------------------------------------------------------ write port
    // The sorter sits in the die centre and every buffer beside its
    // transmitter, so the write port is registered here before the RAM. The
    // keep gives each buffer its own copy of the shared tag and slot.
    reg        write_request;
    reg        write_enable;
    reg [2:0]  write_tag;
    reg [2:0]  write_slot;
    reg [63:0] write_data;

    (* keep *)
    always @(posedge algo_clk) begin
        write_request <= ob_wr & ~algo_reset;
        write_enable  <= ob_wr & ~algo_reset & (ob_wr_slot != 3'd7);
        write_tag     <= ob_wr_tag[2:0];
        write_slot    <= ob_wr_slot;
        write_data    <= ob_wr_data;
    end

    // ------------------------------------------------------------ payload RAM
    // The RAM's write enable is a flop of its own. It misses the reset of
    // the write cycle, which write_ok keeps: a payload written then is never
    // marked, because the reset also clears the sequence and written flags.
    wire       write_ok    = write_request & ~algo_reset & (write_slot != 3'd7);
    wire [3:0] write_entry = {write_tag[0], write_slot};
    wire [3:0] read_entry  = {ob_rd_tag[0], ob_rd_slot};

    reg [63:0] payload [0:15];

    always @(posedge algo_clk)
        if (write_enable)
            payload[write_entry] <= write_data;

    assign ob_rd_data = payload[read_entry];

    // only tag bits 2:0 select the entry and its sequence number
    wire unused_tag_bits = &{1'b0, ob_wr_tag[7:3], ob_rd_tag[7:3]};

    // ------------------------------------------------------------ sequence numbers
    // The sequence number follows the data by one cycle and the written flag
    // follows the sequence number by one more. Only the flag is cleared by a
    // reset, because clearing the number as well could change two of its
    // bits at once under a reader.
    reg        sequence_pending;
    reg [3:0]  sequence_entry;
    reg [1:0]  sequence_value;
    reg        mark_pending;
    reg [3:0]  mark_entry;
    reg [31:0] sequence_number;
    reg [15:0] written;

    always @(posedge algo_clk)
        if (algo_reset) begin
            sequence_pending <= 1'b0;
            mark_pending     <= 1'b0;
            written          <= 16'd0;
        end else begin
            sequence_pending <= write_ok;
            sequence_entry   <= write_entry;
            sequence_value   <= {write_tag[2], write_tag[2] ^ write_tag[1]};
            mark_pending     <= sequence_pending;
            mark_entry       <= sequence_entry;
            if (mark_pending)
                written[mark_entry] <= 1'b1;
        end

    always @(posedge algo_clk)
        if (sequence_pending)
            sequence_number[2*sequence_entry +: 2] <= sequence_value;

    // ------------------------------------------------------------ word side
    reg [31:0] sequence_meta;
    reg [31:0] sequence_sync;
    reg [15:0] written_meta;
    reg [15:0] written_sync;

    always @(posedge word_clk)
        if (word_reset) begin
            sequence_meta <= 32'd0;
            sequence_sync <= 32'd0;
            written_meta  <= 16'd0;
            written_sync  <= 16'd0;
        end else begin
            sequence_meta <= sequence_number;
            sequence_sync <= sequence_meta;
            written_meta  <= written;
            written_sync  <= written_meta;
        end

    wire [1:0] wanted_sequence = {ob_rd_tag[2], ob_rd_tag[2] ^ ob_rd_tag[1]};

    assign ob_rd_present = ~word_reset & (ob_rd_slot != 3'd7)
                         & written_sync[read_entry]
                         & (sequence_sync[2*read_entry +: 2] == wanted_sequence);

endmodule
