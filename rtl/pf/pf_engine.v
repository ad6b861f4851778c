// ============================================================================
// pf_engine.v : particle-flow linking array, resolution and pileup sums
// ============================================================================

`include "pf_params.vh"

module pf_engine (
    input                  clk,
    input                  rst,

    // region from the regionizer
    input                  rg_start,
    input      [1:0]       rg_region,
    input                  rg_event_valid,
    input      [7:0]       rg_tag,
    input      [23:0]      rg_lane_mask,
    input      [3:0]       rg_overflow,
    input      [11*64-1:0] rg_em,
    input      [10:0]      rg_em_live,
    input      [11*64-1:0] rg_had,
    input      [10:0]      rg_had_live,
    input      [4*64-1:0]  rg_mu,
    input      [3:0]       rg_mu_live,
    input                  rg_vtx_valid,
    input      [9:0]       rg_vtx_z,
    input                  rg_trk_strobe,
    input      [4:0]       rg_trk_index,
    input      [63:0]      rg_trk,
    input                  rg_trk_live,

    // weight bank in use, sampled at region 0
    input                  wt_active_bank,

    // charged stream
    output reg             pe_ch_strobe,
    output reg [4:0]       pe_ch_index,
    output reg [63:0]      pe_ch_word,
    output reg             pe_ch_eligible,

    // resolved region
    output                 pe_done,
    output reg [1:0]       pe_region,
    output reg             pe_event_valid,
    output reg [7:0]       pe_tag,
    output reg [23:0]      pe_lane_mask,
    output reg [3:0]       pe_overflow,
    output reg             pe_bank,
    output     [22*3-1:0]  pe_trk_type,
    output reg [11*64-1:0] pe_em_word,
    output     [11*14-1:0] pe_pho_pt,
    output     [11*27-1:0] pe_pho_sum,
    output reg [10:0]      pe_pho_core,
    output reg [11*64-1:0] pe_had_word,
    output     [11*14-1:0] pe_nh_pt,
    output     [11*27-1:0] pe_nh_sum,
    output reg [10:0]      pe_nh_core
);

    genvar g;

    // core test on the top three bits of eta and phi
    function in_core;
        input [2:0] eta_top;
        input [2:0] phi_top;
        input [1:0] region;
        begin
            in_core = (eta_top == (region[0] ? 3'b000 : 3'b111))
                    & (phi_top == (region[1] ? 3'b000 : 3'b111));
        end
    endfunction

    // ========================================================================
    // Region context
    // ========================================================================

    // context of the streaming region
    reg               stream_bank;
    reg [1:0]         stream_region;
    reg               stream_event_valid;
    reg [7:0]         stream_tag;
    reg [23:0]        stream_lane_mask;
    reg [3:0]         stream_overflow;
    reg               stream_vtx_valid;
    reg signed [10:0] stream_z_low, stream_z_high;

    // A reset marks the streaming region invalid, so a region cut by it
    // goes out as not valid.
    always @(posedge clk)
        if (rst)
            stream_event_valid <= 1'b0;
        else if (rg_start)
            stream_event_valid <= rg_event_valid;

    always @(posedge clk)
        if (rg_start) begin
            stream_region      <= rg_region;
            stream_tag         <= rg_tag;
            stream_lane_mask   <= rg_lane_mask;
            stream_overflow    <= rg_overflow;
            stream_vtx_valid   <= rg_vtx_valid;
            stream_z_low       <= $signed({rg_vtx_z[9], rg_vtx_z}) - $signed(`DZ_CUT);
            stream_z_high      <= $signed({rg_vtx_z[9], rg_vtx_z}) + $signed(`DZ_CUT);
            if (rg_region == 2'd0)
                stream_bank <= wt_active_bank;
        end

    // Stationary objects are copied every cycle. The regionizer holds them
    // for the 22 cycles of the region, so the copy is exactly the region's
    // own set while its tracks pass stage 2.
    reg [11*64-1:0] em_word, had_word;
    reg [4*34-1:0]  mu_fields;
    reg [10:0]      em_live, had_live;
    reg [3:0]       mu_live;

    always @(posedge clk) begin : stationary_copy
        integer i;

        em_word  <= rg_em;
        had_word <= rg_had;
        for (i = 0; i < 4; i = i + 1)
            mu_fields[i*34 +: 34] <= rg_mu[i*64 + 29 +: 34];
        em_live  <= rg_em_live;
        had_live <= rg_had_live;
        mu_live  <= rg_mu_live;
    end

    // ========================================================================
    // Track stream
    // ========================================================================

    // ---------------------------------------------------------------- stage 1
    // Tracks arrive in index order, 0 first.
    wire track_valid_0 = rg_trk_strobe & ~rst;
    wire track_live_0  = rg_trk_strobe & rg_trk_live;
    wire track_first_0 = track_valid_0 & (rg_trk_index == 5'd0);
    wire track_last_0  = track_valid_0 & (rg_trk_index == 5'd21);

    reg        valid_1, live_1, first_1, last_1;
    reg [4:0]  index_1;
    reg [63:0] word_1;

    always @(posedge clk) begin
        valid_1 <= track_valid_0;
        live_1  <= track_live_0;
        first_1 <= track_first_0;
        last_1  <= track_last_0;
        index_1 <= rg_trk_index;
        word_1  <= rg_trk;
    end

    // six copies for the calorimeter rows, one for each muon element
    wire [20:0] calo_track_1 [0:5];

    generate
        for (g = 0; g < 6; g = g + 1) begin : calo_copy
            pf_fanout_reg #(.WIDTH(21)) copy (
                .clk (clk),
                .d   ({track_live_0, rg_trk[`OBJ_ETA], rg_trk[`OBJ_PHI]}),
                .q   (calo_track_1[g])
            );
        end
    endgenerate

    wire [41:0] muon_track_1 [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : muon_copy
            pf_fanout_reg #(.WIDTH(42)) copy (
                .clk (clk),
                .d   ({track_live_0, track_first_0, track_last_0, rg_trk_index,
                       rg_trk[`OBJ_PT], rg_trk[`OBJ_ETA], rg_trk[`OBJ_PHI]}),
                .q   (muon_track_1[g])
            );
        end
    endgenerate

    // strobes for the region copy of the clusters
    wire [3:0] capture_1;

    generate
        for (g = 0; g < 4; g = g + 1) begin : capture_copy
            pf_fanout_reg #(.WIDTH(1)) copy (.clk(clk), .d(track_last_0), .q(capture_1[g]));
        end
    endgenerate

    // ---------------------------------------------------------------- stage 2
    wire signed [10:0] z0_1   = $signed({word_1[28], word_1[`TRK_Z0]});
    wire [13:0]        pt_1   = word_1[`OBJ_PT];
    wire               core_1 = in_core(word_1[48:46], word_1[38:36], stream_region);

    reg        valid_2, live_2, first_2, last_2, pv_2, core_2;
    reg [4:0]  index_2;
    reg [13:0] pt_2;
    reg [7:0]  q_2;
    reg [63:0] word_2;

    always @(posedge clk) begin
        valid_2 <= valid_1 & ~rst;
        live_2  <= live_1;
        first_2 <= first_1;
        last_2  <= last_1 & ~rst;
        index_2 <= index_1;
        word_2  <= word_1;
        pt_2    <= pt_1;
        pv_2    <= live_1 & stream_vtx_valid & (z0_1 >= stream_z_low) & (z0_1 <= stream_z_high);
        core_2  <= core_1;
        q_2     <= (pt_1[13:10] != 4'd0) ? 8'd255 : pt_1[9:2];
    end

    // charged stream out
    always @(posedge clk) begin
        pe_ch_strobe   <= valid_2 & ~rst;
        pe_ch_index    <= index_2;
        pe_ch_word     <= word_2;
        pe_ch_eligible <= pv_2 & core_2;
    end

    // ---------------------------------------------------------------- stages 3 and 4
    // q = min(pt >> 2, 255), squared once per track
    wire [15:0] q_square_4;

    pf_multiply #(.A_WIDTH(8), .B_WIDTH(8), .P_WIDTH(16), .OUTPUT_REG(1)) q_square_unit (
        .clk     (clk),
        .a       (q_2),
        .b       (q_2),
        .product (q_square_4)
    );

    // ---------------------------------------------------------------- stages 3 to 11
    // track fields wait here for the link results at stage 7
    reg        first_d [3:11];
    reg        last_d  [3:11];
    reg        live_d  [3:8];
    reg        pv_3, pv_4, pv_5;
    reg [13:0] pt_d    [3:8];
    reg [15:0] q_square_d [5:9];

    always @(posedge clk) begin : track_delay
        integer k;

        first_d[3]    <= first_2;
        last_d[3]     <= last_2 & ~rst;
        live_d[3]     <= live_2;
        pv_3          <= pv_2;
        pv_4          <= pv_3;
        pv_5          <= pv_4;
        pt_d[3]       <= pt_2;
        q_square_d[5] <= q_square_4;
        for (k = 4; k <= 11; k = k + 1) begin
            first_d[k] <= first_d[k-1];
            last_d[k]  <= last_d[k-1] & ~rst;
        end
        for (k = 4; k <= 8; k = k + 1) begin
            live_d[k] <= live_d[k-1];
            pt_d[k]   <= pt_d[k-1];
        end
        q_square_d[6] <= q_square_d[5];
        q_square_d[7] <= q_square_d[6];
        q_square_d[8] <= q_square_d[7];
        q_square_d[9] <= q_square_d[8];
    end

    wire [3:0] pv_6;

    generate
        for (g = 0; g < 4; g = g + 1) begin : pv_copy
            pf_fanout_reg #(.WIDTH(1)) copy (.clk(clk), .d(pv_5), .q(pv_6[g]));
        end
    endgenerate

    wire [15:0] q_square_10 [0:3];
    wire [1:0]  sum_flags_12 [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : late_copy
            pf_fanout_reg #(.WIDTH(16)) q_copy (.clk(clk), .d(q_square_d[9]), .q(q_square_10[g]));
            pf_fanout_reg #(.WIDTH(2))  flag_copy (.clk(clk), .d({first_d[11], last_d[11]}),
                                                   .q(sum_flags_12[g]));
        end
    endgenerate

    // ========================================================================
    // Calorimeter rows
    // ========================================================================

    wire [10:0]      em_nearby, had_nearby;
    wire [11*15-1:0] em_distance, had_distance;
    wire [11*27-1:0] em_pileup, had_pileup;

    generate
        for (g = 0; g < 11; g = g + 1) begin : em_row
            pf_calo_pe pe (
                .clk            (clk),
                .cluster_eta    (em_word[g*64 + 39 +: 10]),
                .cluster_phi    (em_word[g*64 + 29 +: 10]),
                .cluster_live   (em_live[g]),
                .track_eta      (calo_track_1[g / 4][19:10]),
                .track_phi      (calo_track_1[g / 4][9:0]),
                .track_live     (calo_track_1[g / 4][20]),
                .track_pv       (pv_6[g / 6]),
                .track_q_square (q_square_10[g / 6]),
                .sum_first      (sum_flags_12[g / 6][1]),
                .sum_last       (sum_flags_12[g / 6][0]),
                .nearby         (em_nearby[g]),
                .distance       (em_distance[g*15 +: 15]),
                .pileup_sum     (em_pileup[g*27 +: 27])
            );
        end

        for (g = 0; g < 11; g = g + 1) begin : had_row
            pf_calo_pe pe (
                .clk            (clk),
                .cluster_eta    (had_word[g*64 + 39 +: 10]),
                .cluster_phi    (had_word[g*64 + 29 +: 10]),
                .cluster_live   (had_live[g]),
                .track_eta      (calo_track_1[3 + g / 4][19:10]),
                .track_phi      (calo_track_1[3 + g / 4][9:0]),
                .track_live     (calo_track_1[3 + g / 4][20]),
                .track_pv       (pv_6[2 + g / 6]),
                .track_q_square (q_square_10[2 + g / 6]),
                .sum_first      (sum_flags_12[2 + g / 6][1]),
                .sum_last       (sum_flags_12[2 + g / 6][0]),
                .nearby         (had_nearby[g]),
                .distance       (had_distance[g*15 +: 15]),
                .pileup_sum     (had_pileup[g*27 +: 27])
            );
        end
    endgenerate

    // nearest cluster of each track, one-hot at stage 7
    wire [10:0] em_link_7, had_link_7;

    pf_argmin11 #(.DISTANCE_WIDTH(15), .COMPARE_WIDTH(11), .CUT(`C_EM)) em_nearest (
        .clk      (clk),
        .nearby   (em_nearby),
        .distance (em_distance),
        .nearest  (em_link_7)
    );

    pf_argmin11 #(.DISTANCE_WIDTH(15), .COMPARE_WIDTH(12), .CUT(`C_HAD)) had_nearest (
        .clk      (clk),
        .nearby   (had_nearby),
        .distance (had_distance),
        .nearest  (had_link_7)
    );

    // ========================================================================
    // Muon row
    // ========================================================================

    wire [3:0]      muon_ok;
    wire [4*5-1:0]  muon_index;
    wire [4*14-1:0] muon_track_pt;

    generate
        for (g = 0; g < 4; g = g + 1) begin : muon_row
            pf_muon_pe pe (
                .clk         (clk),
                .muon_eta    (mu_fields[g*34 + 10 +: 10]),
                .muon_phi    (mu_fields[g*34 +: 10]),
                .muon_pt     (mu_fields[g*34 + 20 +: 14]),
                .muon_live   (mu_live[g]),
                .track_eta   (muon_track_1[g][19:10]),
                .track_phi   (muon_track_1[g][9:0]),
                .track_pt    (muon_track_1[g][33:20]),
                .track_live  (muon_track_1[g][41]),
                .track_index (muon_track_1[g][38:34]),
                .track_first (muon_track_1[g][40]),
                .track_last  (muon_track_1[g][39]),
                .best_ok     (muon_ok[g]),
                .best_index  (muon_index[g*5 +: 5]),
                .best_pt     (muon_track_pt[g*14 +: 14])
            );
        end
    endgenerate

    // ========================================================================
    // EM to hadronic pairs
    // ========================================================================

    // EM clusters pass the hadronic pair row one per cycle
    reg [10:0] pair_select;
    reg [10:0] pair_select_2;
    reg [20:0] pair_em_2;

    always @(posedge clk)
        if (rst)
            pair_select <= 11'd0;
        else if (rg_start)
            pair_select <= 11'd1;
        else
            pair_select <= {pair_select[9:0], 1'b0};

    always @(posedge clk) begin : pair_pick
        reg [20:0] picked;
        integer    i;

        picked = 21'd0;
        for (i = 0; i < 11; i = i + 1)
            picked = picked | ({21{pair_select[i]}}
                   & {em_live[i], em_word[i*64 + 39 +: 10], em_word[i*64 + 29 +: 10]});
        pair_em_2     <= picked;
        pair_select_2 <= pair_select & {11{~rst}};
    end

    wire [20:0] pair_em_3 [0:1];

    generate
        for (g = 0; g < 2; g = g + 1) begin : pair_copy
            pf_fanout_reg #(.WIDTH(21)) copy (.clk(clk), .d(pair_em_2), .q(pair_em_3[g]));
        end
    endgenerate

    wire [10:0]      pair_nearby;
    wire [11*13-1:0] pair_distance;

    generate
        for (g = 0; g < 11; g = g + 1) begin : pair_row
            pf_pair_pe pe (
                .clk      (clk),
                .had_eta  (had_word[g*64 + 39 +: 10]),
                .had_phi  (had_word[g*64 + 29 +: 10]),
                .had_live (had_live[g]),
                .em_eta   (pair_em_3[g / 6][19:10]),
                .em_phi   (pair_em_3[g / 6][9:0]),
                .em_live  (pair_em_3[g / 6][20]),
                .nearby   (pair_nearby[g]),
                .distance (pair_distance[g*13 +: 13])
            );
        end
    endgenerate

    wire [10:0] pair_link_8;

    pf_argmin11 #(.DISTANCE_WIDTH(13), .COMPARE_WIDTH(11), .CUT(`C_EH)) pair_nearest (
        .clk      (clk),
        .nearby   (pair_nearby),
        .distance (pair_distance),
        .nearest  (pair_link_8)
    );

    // EM position follows the pair pipeline, stages 3 to 9
    reg [10:0] pair_select_d [3:9];
    reg [10:0] pair_link_9;
    reg [10:0] em_had_link [0:10];

    always @(posedge clk) begin : pair_delay
        integer i, k;

        pair_select_d[3] <= pair_select_2 & {11{~rst}};
        for (k = 4; k <= 9; k = k + 1)
            pair_select_d[k] <= pair_select_d[k-1] & {11{~rst}};
        pair_link_9 <= pair_link_8;
        for (i = 0; i < 11; i = i + 1)
            if (pair_select_d[9][i])
                em_had_link[i] <= pair_link_9;
    end

    // ========================================================================
    // Link accumulation, stages 8 and 9
    // ========================================================================

    // one-hot links and pT at stage 8
    reg  [10:0] em_hit_8, had_hit_8;
    wire [13:0] pt_8 [0:2];

    always @(posedge clk) begin
        em_hit_8  <= em_link_7;
        had_hit_8 <= had_link_7;
    end

    generate
        for (g = 0; g < 3; g = g + 1) begin : pt_copy
            pf_fanout_reg #(.WIDTH(14)) copy (.clk(clk), .d(pt_d[7]), .q(pt_8[g]));
        end
    endgenerate

    // Per-track results shift in at the top every cycle and the oldest drops
    // out. Tracks of a region are consecutive, so with the last one entering
    // track i sits at bit i of the shifted value.
    reg [18:0] em_sum_run     [0:10];
    reg [20:0] em_tracks_run  [0:10];
    reg [20:0] had_tracks_run [0:10];
    reg [21*14-1:0] track_pt_run;
    reg [20:0]      track_live_run;

    // region copies for resolution
    reg [11*19-1:0] em_sum_region;
    reg [11*22-1:0] em_tracks_region;
    reg [11*22-1:0] had_tracks_region;
    reg [22*14-1:0] track_pt_region;
    reg [21:0]      track_live_region;
    reg             resolve_start;

    // copies of the last-track strobe for the accumulators and capture enables
    wire [7:0] last_8;
    wire [2:0] clear_8;

    generate
        for (g = 0; g < 8; g = g + 1) begin : last_copy
            pf_fanout_reg #(.WIDTH(1)) copy (.clk(clk), .d(last_d[7] & ~rst), .q(last_8[g]));
        end

        for (g = 0; g < 3; g = g + 1) begin : clear_copy
            pf_fanout_reg #(.WIDTH(1)) copy (.clk(clk), .d(last_d[7] | rst), .q(clear_8[g]));
        end
    endgenerate

    always @(posedge clk)
        resolve_start <= last_8[0] & ~rst;

    // An EM sum adds on its link strobe and clears after the last track, so
    // the pT needs no gate in front of the adder.
    generate
        for (g = 0; g < 11; g = g + 1) begin : em_accumulate
            wire [18:0] sum      = em_sum_run[g] + {5'd0, pt_8[g / 4]};
            wire [21:0] em_next  = {em_hit_8[g], em_tracks_run[g]};
            wire [21:0] had_next = {had_hit_8[g], had_tracks_run[g]};

            always @(posedge clk) begin
                if (clear_8[g / 4])
                    em_sum_run[g] <= 19'd0;
                else if (em_hit_8[g])
                    em_sum_run[g] <= sum;
                em_tracks_run[g]  <= em_next[21:1];
                had_tracks_run[g] <= had_next[21:1];
                if (last_8[1])
                    em_sum_region[g*19 +: 19] <= em_hit_8[g] ? sum : em_sum_run[g];
                if (last_8[2 + g / 6])
                    em_tracks_region[g*22 +: 22] <= em_next;
                if (last_8[4 + g / 6])
                    had_tracks_region[g*22 +: 22] <= had_next;
            end
        end
    endgenerate

    wire [22*14-1:0] track_pt_next   = {pt_d[8], track_pt_run};
    wire [21:0]      track_live_next = {live_d[8], track_live_run};

    always @(posedge clk) begin
        track_pt_run   <= track_pt_next[22*14-1:14];
        track_live_run <= track_live_next[21:1];
        if (last_8[6])
            track_pt_region[0 +: 11*14] <= track_pt_next[0 +: 11*14];
        if (last_8[7]) begin
            track_pt_region[11*14 +: 11*14] <= track_pt_next[11*14 +: 11*14];
            track_live_region               <= track_live_next;
        end
    end

    // muon tracks; a track taken by two muons stays with the lower muon
    wire [4*22-1:0] muon_pick;
    reg  [4*22-1:0] muon_kept_track;
    reg  [21:0]     muon_tracks;

    generate
        for (g = 0; g < 4; g = g + 1) begin : muon_kept_row
            wire [3:0] same;
            genvar o;

            assign muon_pick[g*22 +: 22] = muon_ok[g] ? (22'd1 << muon_index[g*5 +: 5]) : 22'd0;

            for (o = 0; o < 4; o = o + 1) begin : other
                if (o < g) begin : lower
                    assign same[o] = muon_ok[o] & (muon_index[o*5 +: 5] == muon_index[g*5 +: 5]);
                end else begin : higher
                    assign same[o] = 1'b0;
                end
            end

            always @(posedge clk)
                muon_kept_track[g*22 +: 22] <= |same ? 22'd0 : muon_pick[g*22 +: 22];
        end
    endgenerate

    always @(posedge clk)
        muon_tracks <= muon_pick[0 +: 22] | muon_pick[22 +: 22] | muon_pick[44 +: 22] | muon_pick[66 +: 22];

    // EM cluster of each kept muon track, one-hot, taken as the last track
    // passes stage 8. Track i < 21 then sits at bit i of the EM track
    // vectors, and track 21 is the one being linked. Tracks 0 to 19 are
    // merged one cycle earlier, when they sit one bit higher.
    reg [4*11-1:0] muon_em_early;
    reg [4*11-1:0] muon_em_link;

    generate
        for (g = 0; g < 4; g = g + 1) begin : muon_link
            genvar c;

            for (c = 0; c < 11; c = c + 1) begin : cluster
                always @(posedge clk) begin
                    muon_em_early[g*11 + c] <= |(muon_kept_track[g*22 +: 20] & em_tracks_run[c][20:1]);
                    if (last_8[0])
                        muon_em_link[g*11 + c] <= muon_em_early[g*11 + c]
                                                | (muon_kept_track[g*22 + 20] & em_tracks_run[c][20])
                                                | (muon_kept_track[g*22 + 21] & em_hit_8[c]);
                end
            end
        end
    endgenerate

    // ========================================================================
    // Region copy of clusters and context, taken as the last track enters
    // ========================================================================

    reg [11*64-1:0] em_word_region, had_word_region;
    reg [10:0]      em_live_region, had_live_region;
    reg [11*11-1:0] em_had_link_region;
    reg [1:0]       region_region;
    reg             region_event_valid;
    reg [7:0]       region_tag;
    reg [23:0]      region_lane_mask;
    reg [3:0]       region_overflow;
    reg             region_bank;

    always @(posedge clk) begin : region_capture
        integer i;

        for (i = 0; i < 11; i = i + 1)
            if (capture_1[i % 4]) begin
                em_word_region[i*64 +: 64]   <= em_word[i*64 +: 64];
                had_word_region[i*64 +: 64]  <= had_word[i*64 +: 64];
                em_live_region[i]            <= em_live[i];
                had_live_region[i]           <= had_live[i];
                em_had_link_region[i*11 +: 11] <= em_had_link[i];
            end
        if (capture_1[0]) begin
            region_region      <= stream_region;
            region_event_valid <= stream_event_valid;
            region_tag         <= stream_tag;
            region_lane_mask   <= stream_lane_mask;
            region_overflow    <= stream_overflow;
            region_bank        <= stream_bank;
        end
    end

    wire [11*14-1:0] em_pt_region, had_pt_region;

    generate
        for (g = 0; g < 11; g = g + 1) begin : region_pt
            assign em_pt_region[g*14 +: 14]  = em_word_region[g*64 + 49 +: 14];
            assign had_pt_region[g*14 +: 14] = had_word_region[g*64 + 49 +: 14];
        end
    endgenerate

    // ========================================================================
    // Resolution
    // ========================================================================

    wire resolve_finish_soon;

    pf_resolve resolve (
        .clk            (clk),
        .rst            (rst),
        .start          (resolve_start),
        .muon_tracks    (muon_tracks),
        .muon_track_pt  (muon_track_pt),
        .muon_em_link   (muon_em_link),
        .track_pt       (track_pt_region),
        .track_live     (track_live_region),
        .em_tracks      (em_tracks_region),
        .had_tracks     (had_tracks_region),
        .em_track_sum   (em_sum_region),
        .em_pt          (em_pt_region),
        .em_live        (em_live_region),
        .em_had_link    (em_had_link_region),
        .had_pt         (had_pt_region),
        .had_live       (had_live_region),
        .photon_sum_in  (em_pileup),
        .neutral_sum_in (had_pileup),
        .finish_soon    (resolve_finish_soon),
        .done           (pe_done),
        .track_type     (pe_trk_type),
        .photon_pt      (pe_pho_pt),
        .neutral_pt     (pe_nh_pt),
        .photon_sum     (pe_pho_sum),
        .neutral_sum    (pe_nh_sum)
    );

    // ========================================================================
    // Outputs
    // ========================================================================


    // copies of the finish strobe for the output registers
    wire [3:0] finish;

    generate
        for (g = 0; g < 4; g = g + 1) begin : finish_copy
            pf_fanout_reg #(.WIDTH(1)) copy (.clk(clk), .d(resolve_finish_soon), .q(finish[g]));
        end
    endgenerate

    always @(posedge clk)
        if (finish[0]) begin : region_output
            integer i;

            pe_region      <= region_region;
            pe_event_valid <= region_event_valid;
            pe_tag         <= region_tag;
            pe_lane_mask   <= region_lane_mask;
            pe_overflow    <= region_overflow;
            pe_bank        <= region_bank;
            for (i = 0; i < 11; i = i + 1) begin
                pe_pho_core[i] <= em_live_region[i]
                                & in_core(em_word_region[i*64 + 46 +: 3], em_word_region[i*64 + 36 +: 3],
                                          region_region);
                pe_nh_core[i]  <= had_live_region[i]
                                & in_core(had_word_region[i*64 + 46 +: 3], had_word_region[i*64 + 36 +: 3],
                                          region_region);
            end
        end

    always @(posedge clk) begin
        if (finish[1])
            pe_em_word[0 +: 6*64] <= em_word_region[0 +: 6*64];
        if (finish[2])
            pe_em_word[6*64 +: 5*64] <= em_word_region[6*64 +: 5*64];
        if (finish[3])
            pe_had_word <= had_word_region;
    end

endmodule
