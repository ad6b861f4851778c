// ============================================================================
// pf_weight.v : neutral pileup weighting, two neutrals per cycle
// ============================================================================

`include "pf_params.vh"

module pf_weight #(
    parameter WEIGHT_FILE = "tables/weights_default.hex"
) (
    input  wire              clk,
    input  wire              rst,

    input  wire              pe_done,
    input  wire [9:0]        pair_load,     // copies of pe_done, one per pair from pair 1
    input  wire [1:0]        pe_region,
    input  wire              pe_bank,
    input  wire              region0_start,
    input  wire [11*64-1:0]  pe_em_word,
    input  wire [11*14-1:0]  pe_pho_pt,
    input  wire [11*27-1:0]  pe_pho_sum,
    input  wire [10:0]       pe_pho_core,
    input  wire [11*64-1:0]  pe_had_word,
    input  wire [11*14-1:0]  pe_nh_pt,
    input  wire [11*27-1:0]  pe_nh_sum,
    input  wire [10:0]       pe_nh_core,

    input  wire              wt_wr,
    input  wire [8:0]        wt_addr,
    input  wire [8:0]        wt_data,
    output wire              wt_ready,
    input  wire              wt_swap,
    output wire              wt_busy,
    output wire              wt_active,

    output reg               pair_valid,
    output reg               pair_a_first,
    output reg  [15:0]       pair_first_key,
    output reg  [15:0]       pair_second_key,
    output reg  [62:0]       pair_entry_a,
    output reg  [62:0]       pair_entry_b
);

    // Neutral n is photon n for n < 11 and neutral hadron n - 11 otherwise.
    // Pair k holds neutrals 2k and 2k + 1, so pairs leave in the order of
    // the tie rule of the sort, one per cycle. Pair k is read from the table
    // in cycle k + 1 after pe_done and leaves four cycles after its read.
    localparam PAIRS  = 11;
    localparam RECORD = 62;

    // ------------------------------------------------------------ compare
    // The borrow of a subtraction maps to one carry chain, which a less-than
    // operator does not.
    function below;
        input [15:0] left;
        input [15:0] right;
        reg   [15:0] unused_difference;
        begin
            {below, unused_difference} = {1'b0, left} - {1'b0, right};
        end
    endfunction

    // ------------------------------------------------------------ neutral records
    // Record layout: sum 61:35, pt 34:21, core 20, eta 19:10, phi 9:0
    wire [22*RECORD-1:0] records;

    genvar n;
    generate
        for (n = 0; n < 11; n = n + 1) begin : photon
            assign records[n*RECORD +: RECORD] = {
                pe_pho_sum[n*27 +: 27], pe_pho_pt[n*14 +: 14], pe_pho_core[n],
                pe_em_word[n*64 + 39 +: 10], pe_em_word[n*64 + 29 +: 10]};

            // cluster pt and reserved bits
            wire unused_cluster_bits = &{1'b0, pe_em_word[n*64 + 49 +: 15], pe_em_word[n*64 +: 29]};
        end
        for (n = 0; n < 11; n = n + 1) begin : hadron
            assign records[(n+11)*RECORD +: RECORD] = {
                pe_nh_sum[n*27 +: 27], pe_nh_pt[n*14 +: 14], pe_nh_core[n],
                pe_had_word[n*64 + 39 +: 10], pe_had_word[n*64 + 29 +: 10]};

            wire unused_cluster_bits = &{1'b0, pe_had_word[n*64 + 49 +: 15], pe_had_word[n*64 +: 29]};
        end
    endgenerate

    // ------------------------------------------------------------ pair queue
    // Pairs 2 to 10 wait in a shift register loaded with pe_done, so the
    // head holds pair j in cycle j - 1 after pe_done. Pair 1 and every
    // queued pair load on their own copy of pe_done, because a single flop
    // driving more than a thousand flops does not meet timing across the die.
    reg  [(PAIRS-2)*2*RECORD-1:0] queue;
    wire [(PAIRS-2)*2*RECORD-1:0] queue_shifted = {{2*RECORD{1'b0}}, queue[(PAIRS-2)*2*RECORD-1:2*RECORD]};

    genvar q;
    generate
        for (q = 0; q < PAIRS - 2; q = q + 1) begin : queue_pair
            always @(posedge clk)
                if (pair_load[q + 1])
                    queue[q*2*RECORD +: 2*RECORD] <= records[(2*q + 4)*RECORD +: 2*RECORD];
                else
                    queue[q*2*RECORD +: 2*RECORD] <= queue_shifted[q*2*RECORD +: 2*RECORD];
        end
    endgenerate

    // ------------------------------------------------------------ stage 1: index
    // The index of pair 0 is computed in the pe_done cycle and kept in
    // registers of its own, so the select between the two index sources
    // lies after the registers. Every other pair has two cycles: the
    // leading one of its sum in the cycle before its index, then the encode.
    wire [2*RECORD-1:0] first_pair  = records[0 +: 2*RECORD];
    wire [2*RECORD-1:0] second_pair = records[2*RECORD +: 2*RECORD];
    wire [2*RECORD-1:0] lead_pair   = pair_load[0] ? second_pair : queue[0 +: 2*RECORD];
    wire [7:0]          first_x_a, first_x_b;
    wire [7:0]          staged_x_a, staged_x_b;

    table_index first_index_a (.clk (clk), .sum (first_pair[35 +: 27]),          .x (first_x_a));
    table_index first_index_b (.clk (clk), .sum (first_pair[RECORD + 35 +: 27]), .x (first_x_b));

    table_index #(.STAGED (1)) staged_index_a (.clk (clk), .sum (lead_pair[35 +: 27]),          .x (staged_x_a));
    table_index #(.STAGED (1)) staged_index_b (.clk (clk), .sum (lead_pair[RECORD + 35 +: 27]), .x (staged_x_b));

    reg [34:0] lead_rest_a, lead_rest_b;

    always @(posedge clk) begin
        lead_rest_a <= lead_pair[0 +: 35];
        lead_rest_b <= lead_pair[RECORD +: 35];
    end

    reg        index_valid;
    reg        index_first;
    reg [3:0]  index_number;
    reg [1:0]  index_region;
    reg        index_bank;
    reg        index_photon_a, index_photon_b;
    reg [7:0]  first_index_x_a, first_index_x_b;
    reg [34:0] first_index_rest_a, first_index_rest_b;
    reg [7:0]  index_x_a, index_x_b;
    reg [34:0] index_rest_a, index_rest_b;

    initial index_first = 1'b0;

    wire [3:0] next_number = pe_done ? 4'd0 : index_number + 4'd1;

    always @(posedge clk)
        if (rst)
            index_valid <= 1'b0;
        else if (pe_done)
            index_valid <= 1'b1;
        else if (index_number == PAIRS - 1)
            index_valid <= 1'b0;

    always @(posedge clk) begin
        index_first        <= pe_done;
        index_number       <= next_number;
        index_photon_a     <= next_number <= 4'd5;
        index_photon_b     <= next_number <= 4'd4;
        first_index_x_a    <= first_x_a;
        first_index_x_b    <= first_x_b;
        first_index_rest_a <= first_pair[0 +: 35];
        first_index_rest_b <= first_pair[RECORD +: 35];
        index_x_a          <= staged_x_a;
        index_x_b          <= staged_x_b;
        index_rest_a       <= lead_rest_a;
        index_rest_b       <= lead_rest_b;
        if (pe_done) begin
            index_region <= pe_region;
            index_bank   <= pe_bank;
        end
    end

    // The table addresses and the record path each take their own flop of
    // index_first, because the table's block RAMs and the record flops lie
    // apart.
    wire index_first_address;
    wire index_first_record;

    flag_copy first_address_copy (.clk(clk), .next(pe_done), .flag(index_first), .copy(index_first_address));
    flag_copy first_record_copy  (.clk(clk), .next(pe_done), .flag(index_first), .copy(index_first_record));

    wire [7:0]  read_x_a    = index_first_address ? first_index_x_a : index_x_a;
    wire [7:0]  read_x_b    = index_first_address ? first_index_x_b : index_x_b;
    wire [34:0] read_from_a = index_first_record ? first_index_rest_a : index_rest_a;
    wire [34:0] read_from_b = index_first_record ? first_index_rest_b : index_rest_b;

    // ------------------------------------------------------------ stage 2: table read
    // Every lookup uses the bank that its region's event took at region 0.
    wire [8:0] weight_a, weight_b;
    wire [8:0] copy_weight_a, copy_weight_b;

    weight_table #(
        .WEIGHT_FILE (WEIGHT_FILE)
    ) table_unit (
        .clk           (clk),
        .rst           (rst),
        .wt_wr         (wt_wr),
        .wt_addr       (wt_addr),
        .wt_data       (wt_data),
        .wt_ready      (wt_ready),
        .wt_swap       (wt_swap),
        .wt_busy       (wt_busy),
        .wt_active     (wt_active),
        .region0_start (region0_start),
        .region_done   (pe_done),
        .region_bank   (pe_bank),
        .read_enable   (index_valid),
        .read_last     (index_number == PAIRS - 1),
        .read_region   (index_region),
        .read_bank     (index_bank),
        .read_index_a  ({index_photon_a, read_x_a}),
        .read_index_b  ({index_photon_b, read_x_b}),
        .weight_a      (weight_a),
        .weight_b      (weight_b),
        .copy_weight_a (copy_weight_a),
        .copy_weight_b (copy_weight_b)
    );

    reg        read_valid;
    reg [3:0]  read_number;
    reg [34:0] read_rest_a, read_rest_b;

    always @(posedge clk) begin
        read_valid  <= ~rst & index_valid;
        read_number <= index_number;
        read_rest_a <= read_from_a;
        read_rest_b <= read_from_b;
    end

    // ------------------------------------------------------------ stage 3: weight out
    reg        table_valid;
    reg [3:0]  table_number;
    reg [34:0] table_rest_a, table_rest_b;

    always @(posedge clk) begin
        table_valid  <= ~rst & read_valid;
        table_number <= read_number;
        table_rest_a <= read_rest_a;
        table_rest_b <= read_rest_b;
    end

    // ------------------------------------------------------------ stage 4: weighted pt
    // The multiplier output goes to a register of its own, to keep the slow
    // multiplier path short.
    wire [22:0] product_a = table_rest_a[34:21] * weight_a;
    wire [22:0] product_b = table_rest_b[34:21] * weight_b;

    // fraction and an unreachable top bit
    wire unused_product_bits = &{1'b0, product_a[22], product_a[7:0], product_b[22], product_b[7:0]};

    reg        product_valid;
    reg [3:0]  product_number;
    reg [13:0] product_pt_a, product_pt_b;
    reg [8:0]  product_weight_a, product_weight_b;
    reg [20:0] product_rest_a, product_rest_b;

    always @(posedge clk) begin
        product_valid    <= ~rst & table_valid;
        product_number   <= table_number;
        product_pt_a     <= product_a[21:8];
        product_pt_b     <= product_b[21:8];
        product_weight_a <= copy_weight_a;
        product_weight_b <= copy_weight_b;
        product_rest_a   <= table_rest_a[20:0];
        product_rest_b   <= table_rest_b[20:0];
    end

    // ------------------------------------------------------------ stage 5: ordered pair
    // Each neutral leaves as a ranked-list entry: valid 62, type 61:59,
    // pt 58:45, eta and phi 44:25, z0 and charge zero, weight 13:5, index 4:0.
    // The valid bit is the eligibility. The sort key of a neutral is
    // {eligible, 0, pt} against {valid, vacant, pt} for a listed entry, so an
    // ineligible neutral beats neither a candidate nor an empty slot and its
    // pt need not be cleared. Only the two keys are put in order here, the
    // larger first and the lower neutral number on a tie, which keeps the
    // swap select off the wide entries.
    wire [4:0]  number_a   = {product_number, 1'b0};
    wire [4:0]  number_b   = {product_number, 1'b1};
    wire        photon_a   = (number_a < 5'd11);
    wire        photon_b   = (number_b < 5'd11);

    // The core bit sits above the pt in one compare, so the eligibility
    // comes straight out of a carry chain.
    wire        eligible_a = {product_rest_a[20], product_pt_a} >= {1'b1, `OUT_MIN};
    wire        eligible_b = {product_rest_b[20], product_pt_b} >= {1'b1, `OUT_MIN};

    wire [15:0] key_a   = {eligible_a, 1'b0, product_pt_a};
    wire [15:0] key_b   = {eligible_b, 1'b0, product_pt_b};
    wire        b_above = below({2'b00, product_pt_a}, {2'b00, product_pt_b});
    wire        a_first = (eligible_a & ~eligible_b) | (~(eligible_a ^ eligible_b) & ~b_above);

    always @(posedge clk) begin
        pair_valid      <= ~rst & product_valid;
        pair_a_first    <= a_first;
        pair_first_key  <= a_first ? key_a : key_b;
        pair_second_key <= a_first ? key_b : key_a;
        pair_entry_a    <= {eligible_a, photon_a ? `TYPE_PHOTON : `TYPE_NEUTRAL, product_pt_a,
                            product_rest_a[19:0], 11'd0, product_weight_a,
                            photon_a ? number_a : number_a - 5'd11};
        pair_entry_b    <= {eligible_b, photon_b ? `TYPE_PHOTON : `TYPE_NEUTRAL, product_pt_b,
                            product_rest_b[19:0], 11'd0, product_weight_b,
                            photon_b ? number_b : number_b - 5'd11};
    end

endmodule
