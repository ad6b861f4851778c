// ============================================================================
// ctrl_counters.v : saturating event counters in one LUT RAM
// ============================================================================

module ctrl_counters #(
    parameter integer     COUNT   = 8,
    parameter integer     INDEX   = 3,
    parameter integer     PENDING = 2,
    parameter [COUNT-1:0] WIDE    = {COUNT{1'b0}}
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               clear,
    input  wire [COUNT-1:0]   increment,
    output wire [INDEX-1:0]   visit_index,
    input  wire [PENDING-1:0] visit_amount,
    input  wire               read,
    input  wire [INDEX-1:0]   read_index,
    output reg                read_done,
    output reg  [31:0]        read_value
);

    localparam integer LAST  = COUNT - 1;
    localparam         FULL  = (COUNT == (1 << INDEX));
    localparam         SPARE = (COUNT == (1 << (INDEX - 1)) + 1);

    wire [COUNT*PENDING-1:0] pending;
    reg  [INDEX-1:0]         pointer;
    reg                      sweeping;

    wire wrap = !FULL && (pointer == LAST[INDEX-1:0]);

    // ---------------------------------------------------------------- pending

    // One entry is visited per cycle in turn, and increments wait here until
    // theirs comes round. A source marked in WIDE may pulse 2**PENDING - 1
    // times in COUNT cycles, any other source once. An amount kept outside
    // is given for the entry at visit_index, and its source has no pulses.
    assign visit_index = pointer;

    genvar s;
    generate
        for (s = 0; s < COUNT; s = s + 1) begin : sources
            wire visit = (pointer == s[INDEX-1:0]);

            if (WIDE[s]) begin : wide
                reg [PENDING-1:0] waiting_count;
                always @(posedge clk) begin
                    if (rst)
                        waiting_count <= {PENDING{1'b0}};
                    else if (visit)
                        waiting_count <= {{(PENDING-1){1'b0}}, increment[s]};
                    else if (increment[s] && !(&waiting_count))
                        waiting_count <= waiting_count + 1'b1;
                end
                assign pending[s*PENDING +: PENDING] = waiting_count;
            end else begin : narrow
                reg waiting_flag;
                always @(posedge clk) begin
                    if (rst)
                        waiting_flag <= 1'b0;
                    else
                        waiting_flag <= increment[s] || (waiting_flag && !visit);
                end
                assign pending[s*PENDING] = waiting_flag;
                if (PENDING > 1) begin : pad
                    assign pending[s*PENDING+1 +: PENDING-1] = {(PENDING-1){1'b0}};
                end
            end
        end
    endgenerate

    // ---------------------------------------------------------------- visit

    // The visit runs in four cycles: the entry at the pointer is fetched
    // from the RAM, then the amount to add is clamped to the room left below
    // 32'hFFFF_FFFF, then the sum is formed into a register, then it is
    // written back. The carry out stays unused and no cycle holds both the
    // RAM read and the adder. An entry is visited again after COUNT cycles,
    // at least eight, long after its write. The fetch is zeroed while a clear
    // sweeps, so the sweep writes 0 through the adder.
    reg  [INDEX-1:0]   fetch_index;
    reg  [31:0]        fetch_value;
    reg  [PENDING-1:0] fetch_taken;
    reg                fetch_valid;
    reg                fetch_zero;

    reg  [INDEX-1:0]   stage_index;
    reg  [31:0]        stage_value;
    reg  [PENDING-1:0] stage_added;
    reg                stage_valid;
    reg                stage_zero;

    wire [31:0]        entry;
    wire [PENDING-1:0] room  = ~fetch_value[PENDING-1:0];
    wire               high  = &fetch_value[31:PENDING];
    wire [31:0]        next  = stage_value + {{(32-PENDING){1'b0}}, stage_added};

    always @(posedge clk) begin
        if (rst || clear) begin
            pointer     <= {INDEX{1'b0}};
            sweeping    <= 1'b1;
            fetch_valid <= 1'b0;
            stage_valid <= 1'b0;
        end else begin
            pointer     <= wrap ? {INDEX{1'b0}} : pointer + 1'b1;
            fetch_valid <= 1'b1;
            stage_valid <= fetch_valid;
            if (pointer == LAST[INDEX-1:0])
                sweeping <= 1'b0;
        end

        fetch_index <= pointer;
        fetch_zero  <= rst || clear || sweeping;
        if (rst || clear || sweeping) begin
            fetch_value <= 32'd0;
            fetch_taken <= {PENDING{1'b0}};
        end else begin
            fetch_value <= entry;
            fetch_taken <= pending[pointer*PENDING +: PENDING] | visit_amount;
        end

        stage_index <= fetch_index;
        stage_zero  <= rst || clear || fetch_zero;
        if (rst || clear || fetch_zero) begin
            stage_value <= 32'd0;
            stage_added <= {PENDING{1'b0}};
        end else begin
            stage_value <= fetch_value;
            stage_added <= (high && fetch_taken > room) ? room : fetch_taken;
        end
    end

    // The sum is written back from a register of its own, so the adder and
    // the RAM's write port need not sit together on the die.
    reg  [INDEX-1:0]   write_index;
    reg  [31:0]        write_value;
    reg                write_valid;

    always @(posedge clk) begin
        write_index <= stage_index;
        write_value <= next;
        write_valid <= stage_valid;
    end

    // A bank of 2**k + 1 entries keeps its last entry in flip-flops, since a
    // third RAM block would cost more than the register.
    generate
        if (SPARE) begin : spare
            (* ram_style = "distributed" *)
            reg [31:0] memory [0:LAST-1];
            reg [31:0] memory_last;

            assign entry = (pointer == LAST[INDEX-1:0]) ? memory_last : memory[pointer[INDEX-2:0]];

            always @(posedge clk)
                if (write_valid && write_index == LAST[INDEX-1:0])
                    memory_last <= write_value;
                else if (write_valid)
                    memory[write_index[INDEX-2:0]] <= write_value;
        end else begin : whole
            (* ram_style = "distributed" *)
            reg [31:0] memory [0:LAST];

            assign entry = memory[pointer];

            always @(posedge clk)
                if (write_valid)
                    memory[write_index] <= write_value;
        end
    endgenerate

    // ---------------------------------------------------------------- read

    // A read is answered with the value written back on the next visit of
    // its entry, and never while a clear is still sweeping the memory. The
    // value reads 0 outside its answer, so answers can be ORed together.
    reg             read_waiting;
    reg [INDEX-1:0] read_entry;

    wire read_hit = read_waiting && stage_valid && !stage_zero && !sweeping &&
                    stage_index == read_entry;

    always @(posedge clk) begin
        read_done  <= read_hit && !rst;
        read_value <= (read_hit && !rst) ? next : 32'd0;
        if (rst) begin
            read_waiting <= 1'b0;
        end else if (read && !read_waiting) begin
            read_waiting <= 1'b1;
            read_entry   <= read_index;
        end else if (read_hit) begin
            read_waiting <= 1'b0;
        end
    end

endmodule
