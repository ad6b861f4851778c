// ============================================================================
// pf_weight_sort.v : pileup weighting, ranking and output buffer writes
// ============================================================================

`include "pf_params.vh"

module pf_weight_sort #(
    parameter WEIGHT_FILE = "tables/weights_default.hex"
) (
    input  wire             clk,
    input  wire             rst,

    // ------------------------------------------------------------ engine
    input  wire             pe_ch_strobe,
    input  wire [4:0]       pe_ch_index,
    input  wire [63:0]      pe_ch_word,
    input  wire             pe_ch_eligible,
    input  wire             pe_done,
    input  wire [1:0]       pe_region,
    input  wire             pe_event_valid,
    input  wire [7:0]       pe_tag,
    input  wire [23:0]      pe_lane_mask,
    input  wire [3:0]       pe_overflow,
    input  wire             pe_bank,
    input  wire [22*3-1:0]  pe_trk_type,
    input  wire [11*64-1:0] pe_em_word,
    input  wire [11*14-1:0] pe_pho_pt,
    input  wire [11*27-1:0] pe_pho_sum,
    input  wire [10:0]      pe_pho_core,
    input  wire [11*64-1:0] pe_had_word,
    input  wire [11*14-1:0] pe_nh_pt,
    input  wire [11*27-1:0] pe_nh_sum,
    input  wire [10:0]      pe_nh_core,

    // ------------------------------------------------------------ regionizer
    input  wire             region0_start,

    // ------------------------------------------------------------ weight table
    input  wire             wt_wr,
    input  wire [8:0]       wt_addr,
    input  wire [8:0]       wt_data,
    output wire             wt_ready,
    input  wire             wt_swap,
    output wire             wt_busy,
    output wire             wt_active,

    // ------------------------------------------------------------ output buffers
    output wire [7:0]       ob_wr,
    output wire [7:0]       ob_wr_tag,
    output wire [2:0]       ob_wr_slot,
    output wire [8*64-1:0]  ob_wr_data,

    // ------------------------------------------------------------ counters
    output wire             cand_overflow
);

    // ------------------------------------------------------------ engine registers
    // Every engine output is registered here before any logic, because the
    // engine sits across the die and the first table lookup would otherwise
    // start from its flip-flops. The unit runs one cycle behind pe_done.
    reg               engine_ch_strobe;
    reg  [4:0]        engine_ch_index;
    reg  [63:0]       engine_ch_word;
    reg               engine_ch_eligible;
    reg               engine_done;
    reg  [9:0]        engine_pair_load;
    reg  [1:0]        engine_region;
    reg               engine_event_valid;
    reg  [7:0]        engine_tag;
    reg  [23:0]       engine_lane_mask;
    reg  [3:0]        engine_overflow;
    reg               engine_bank;
    reg  [22*3-1:0]   engine_trk_type;
    reg  [11*64-1:0]  engine_em_word;
    reg  [11*14-1:0]  engine_pho_pt;
    reg  [11*27-1:0]  engine_pho_sum;
    reg  [10:0]       engine_pho_core;
    reg  [11*64-1:0]  engine_had_word;
    reg  [11*14-1:0]  engine_nh_pt;
    reg  [11*27-1:0]  engine_nh_sum;
    reg  [10:0]       engine_nh_core;

    always @(posedge clk)
        if (rst) begin
            engine_ch_strobe <= 1'b0;
            engine_done      <= 1'b0;
        end else begin
            engine_ch_strobe <= pe_ch_strobe;
            engine_done      <= pe_done;
        end

    // Ten copies of pe_done for the weighting unit's pair loads, each in a
    // block of its own, because synthesis merges the bits of one register.
    genvar copy;
    generate
        for (copy = 0; copy < 10; copy = copy + 1) begin : pair_load_copy
            (* keep *)
            always @(posedge clk)
                if (rst)
                    engine_pair_load[copy] <= 1'b0;
                else
                    engine_pair_load[copy] <= pe_done;
        end
    endgenerate

    always @(posedge clk) begin
        engine_ch_index    <= pe_ch_index;
        engine_ch_word     <= pe_ch_word;
        engine_ch_eligible <= pe_ch_eligible;
        engine_region      <= pe_region;
        engine_event_valid <= pe_event_valid;
        engine_tag         <= pe_tag;
        engine_lane_mask   <= pe_lane_mask;
        engine_overflow    <= pe_overflow;
        engine_bank        <= pe_bank;
        engine_trk_type    <= pe_trk_type;
        engine_em_word     <= pe_em_word;
        engine_pho_pt      <= pe_pho_pt;
        engine_pho_sum     <= pe_pho_sum;
        engine_pho_core    <= pe_pho_core;
        engine_had_word    <= pe_had_word;
        engine_nh_pt       <= pe_nh_pt;
        engine_nh_sum      <= pe_nh_sum;
        engine_nh_core     <= pe_nh_core;
    end

    wire        pair_valid;
    wire        pair_a_first;
    wire [15:0] pair_first_key;
    wire [15:0] pair_second_key;
    wire [62:0] pair_entry_a;
    wire [62:0] pair_entry_b;

    pf_weight #(
        .WEIGHT_FILE (WEIGHT_FILE)
    ) weighting (
        .clk           (clk),
        .rst           (rst),
        .pe_done       (engine_done),
        .pair_load     (engine_pair_load),
        .pe_region     (engine_region),
        .pe_bank       (engine_bank),
        .region0_start (region0_start),
        .pe_em_word    (engine_em_word),
        .pe_pho_pt     (engine_pho_pt),
        .pe_pho_sum    (engine_pho_sum),
        .pe_pho_core   (engine_pho_core),
        .pe_had_word   (engine_had_word),
        .pe_nh_pt      (engine_nh_pt),
        .pe_nh_sum     (engine_nh_sum),
        .pe_nh_core    (engine_nh_core),
        .wt_wr         (wt_wr),
        .wt_addr       (wt_addr),
        .wt_data       (wt_data),
        .wt_ready      (wt_ready),
        .wt_swap       (wt_swap),
        .wt_busy       (wt_busy),
        .wt_active     (wt_active),
        .pair_valid      (pair_valid),
        .pair_a_first    (pair_a_first),
        .pair_first_key  (pair_first_key),
        .pair_second_key (pair_second_key),
        .pair_entry_a    (pair_entry_a),
        .pair_entry_b    (pair_entry_b)
    );

    pf_sort sorter (
        .clk            (clk),
        .rst            (rst),
        .pe_ch_strobe   (engine_ch_strobe),
        .pe_ch_index    (engine_ch_index),
        .pe_ch_word     (engine_ch_word),
        .pe_ch_eligible (engine_ch_eligible),
        .pe_done        (engine_done),
        .pe_region      (engine_region),
        .pe_event_valid (engine_event_valid),
        .pe_tag         (engine_tag),
        .pe_lane_mask   (engine_lane_mask),
        .pe_overflow    (engine_overflow),
        .pe_trk_type    (engine_trk_type),
        .pair_valid      (pair_valid),
        .pair_a_first    (pair_a_first),
        .pair_first_key  (pair_first_key),
        .pair_second_key (pair_second_key),
        .pair_entry_a    (pair_entry_a),
        .pair_entry_b    (pair_entry_b),
        .ob_wr          (ob_wr),
        .ob_wr_tag      (ob_wr_tag),
        .ob_wr_slot     (ob_wr_slot),
        .ob_wr_data     (ob_wr_data),
        .cand_overflow  (cand_overflow)
    );

`ifndef SYNTHESIS
    // ------------------------------------------------------------ schedule check
    // The last ranks leave 18 cycles after pe_done, the output buffers
    // register their write port, and the ranks must be in the buffers 60
    // cycles after their region start, so pe_done may come at most 40
    // cycles after it. The integrated engine gives 40. Region r
    // starts at its fixed offset from region 0 of its event, and region 3
    // resolves after region 0 of the next event has started, so the two
    // latest region 0 starts are kept, each with the bank that wt_active
    // offered to the engine in that cycle.
    localparam LATEST_DONE = 40;
    localparam LAST_WRITE  = 58;

    function integer region_offset;
        input [1:0] number;
        begin
            case (number)
                2'd0:    region_offset = 0;
                2'd1:    region_offset = `PF_REGION1_START - `PF_REGION0_START;
                2'd2:    region_offset = `PF_REGION2_START - `PF_REGION0_START;
                default: region_offset = `PF_REGION3_START - `PF_REGION0_START;
            endcase
        end
    endfunction

    integer cycle;
    integer latest_start;
    integer earlier_start;
    integer region_start;
    integer resolved_start;
    reg     latest_bank;
    reg     earlier_bank;
    reg     region_bank;

    always @(*) begin
        region_start = -1;
        region_bank  = 1'b0;
        if (latest_start >= 0 && latest_start + region_offset(pe_region) <= cycle) begin
            region_start = latest_start + region_offset(pe_region);
            region_bank  = latest_bank;
        end else if (earlier_start >= 0) begin
            region_start = earlier_start + region_offset(pe_region);
            region_bank  = earlier_bank;
        end
    end

    always @(posedge clk)
        if (rst) begin
            cycle          <= 0;
            latest_start   <= -1;
            earlier_start  <= -1;
            resolved_start <= 0;
        end else begin
            cycle <= cycle + 1;
            if (region0_start) begin
                latest_start  <= cycle;
                earlier_start <= latest_start;
                latest_bank   <= wt_active;
                earlier_bank  <= latest_bank;
            end
            if (pe_done & (region_start < 0)) begin
                $display("ERROR pf_weight_sort: pe_done of region %0d without its region start", pe_region);
                $stop;
            end
            if (pe_done & (region_start >= 0) & (cycle - region_start > LATEST_DONE)) begin
                $display("ERROR pf_weight_sort: pe_done %0d cycles after its region start, %0d at most",
                         cycle - region_start, LATEST_DONE);
                $stop;
            end
            if (pe_done & (region_start >= 0) & (pe_bank != region_bank)) begin
                $display("ERROR pf_weight_sort: region %0d carries bank %0d, its region 0 took bank %0d",
                         pe_region, pe_bank, region_bank);
                $stop;
            end
            if (pe_done)
                resolved_start <= region_start;
            if ((ob_wr != 8'd0) & (cycle - resolved_start > LAST_WRITE)) begin
                $display("ERROR pf_weight_sort: output buffer write %0d cycles after its region start",
                         cycle - resolved_start);
                $stop;
            end
        end
`endif

endmodule
