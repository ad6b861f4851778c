// ============================================================================
// regionizer.v : lane FIFO schedule, region capacity and streams
// ============================================================================

`include "pf_params.vh"
`include "lane_map.vh"

`default_nettype none

module regionizer (
  input  wire             clk,
  input  wire             rst,

  // algorithm event phase
  input  wire [8:0]       phase,
  input  wire             phase_valid,
  input  wire [7:0]       tag,

  // lane FIFO read ports
  output wire [23:0]      lf_rd,
  input  wire [23:0]      lf_avail,
  input  wire [24*72-1:0] lf_data,

  // region to engine
  output reg              rg_start,
  output reg  [1:0]       rg_region,
  output reg              rg_event_valid,
  output reg  [7:0]       rg_tag,
  output reg  [23:0]      rg_lane_mask,
  output reg  [3:0]       rg_overflow,
  output wire [11*64-1:0] rg_em,
  output wire [10:0]      rg_em_live,
  output wire [11*64-1:0] rg_had,
  output wire [10:0]      rg_had_live,
  output wire [4*64-1:0]  rg_mu,
  output wire [3:0]       rg_mu_live,
  output reg              rg_vtx_valid,
  output reg  [9:0]       rg_vtx_z,
  output reg              rg_trk_strobe,
  output reg  [4:0]       rg_trk_index,
  output wire [63:0]      rg_trk,
  output reg              rg_trk_live,

  // counter increments, one region per strobe, fields {mu, had, em, trk}
  output reg              rg_count_strobe,
  output reg  [1:0]       rg_count_region,
  output reg  [23:0]      rg_drop_count,
  output reg  [23:0]      rg_invalid_count,
  output reg              rg_schedule_error
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Due times count from phase 0 of the event and may pass one period.
  // Slot k ends at skew 11 in word cycle 26 + 16k, and is due at least
  // 50 ns after that cycle starts. This leaves six word cycles for the
  // receiver, the FIFO write, the crossing and the phase offset. An entry
  // is popped when due and checked from the input registers one cycle
  // later. Slot 5 is checked six cycles before region 0, the time its
  // capacity steps and appends take. The trailer is popped three cycles
  // before region 0, its results are registered per die edge in the check
  // cycle and meet in the cycle before region 0.
  localparam PERIOD = `PF_ALGO_PERIOD;

`ifdef PF_GRADE7
  localparam SLOT0_DUE = 27;
  localparam SLOT1_DUE = 40;
  localparam SLOT2_DUE = 54;
  localparam SLOT3_DUE = 67;
  localparam SLOT4_DUE = 80;
`else
  localparam SLOT0_DUE = 32;
  localparam SLOT1_DUE = 48;
  localparam SLOT2_DUE = 64;
  localparam SLOT3_DUE = 80;
  localparam SLOT4_DUE = 96;
`endif

  localparam SLOT5_DUE     = `PF_REGION0_START - 7;
  localparam TRAILER_DUE   = `PF_REGION0_START - 3;
  localparam COLLECT_START = 15;

  // scan loads, four cycles ahead of each region start
  localparam LOAD0 = `PF_REGION0_START - 4;
  localparam LOAD1 = `PF_REGION1_START - 4;
  localparam LOAD2 = `PF_REGION2_START - 4;
  localparam LOAD3 = `PF_REGION3_START - 4;

  // local phase of the cycle that lies some cycles before an event time
  /* verilator lint_off UNUSEDSIGNAL */
  function [8:0] phase_before;
    input integer time_in_event;
    input integer cycles;
    integer wrapped;
    begin
      wrapped      = (time_in_event % PERIOD + PERIOD - cycles) % PERIOD;
      phase_before = wrapped[8:0];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- local phase
  // The phase counter serves every algorithm unit, so it is registered
  // here before its compares. Every decode below looks one cycle further
  // ahead to make up for it.
  reg [8:0] local_phase;
  reg       local_valid;

  always @(posedge clk)
    if (rst) begin
      local_phase <= 9'd0;
      local_valid <= 1'b0;
    end else begin
      local_phase <= phase;
      local_valid <= phase_valid;
    end

  // ---------------------------------------------------------------- phase continuity
  // A reload of the phase counter shows as a jump. Events in flight are
  // then invalid, and a period is clean only from a phase 0 onwards.
  reg  [8:0] phase_expect;
  reg        phase_last_valid;
  reg        phase_zero;
  reg        phase_break;
  reg        period_clean;

  always @(posedge clk)
    if (rst) begin
      phase_expect     <= 9'd0;
      phase_last_valid <= 1'b0;
      phase_zero       <= 1'b0;
      phase_break      <= 1'b1;
      period_clean     <= 1'b0;
    end else begin
      phase_expect     <= (local_phase == PERIOD - 1) ? 9'd0 : local_phase + 9'd1;
      phase_last_valid <= local_valid;
      phase_zero       <= local_valid && local_phase == 9'd0;
      phase_break      <= !(local_valid && phase_last_valid && local_phase == phase_expect);

      if (phase_break)
        period_clean <= phase_zero;
      else if (phase_zero)
        period_clean <= 1'b1;
    end

  // ---------------------------------------------------------------- step decode
  // due_soon is high in the cycle before a pop is due, due_now in the
  // pop cycle, and the check flags one cycle later. The early flags lead
  // by one more cycle for the lanes' copies.
  reg       due_soon;
  reg [2:0] due_soon_position;   // 6 for the trailer
  reg       due_early;
  reg [2:0] due_early_position;
  reg       at_collect;
  reg       collect_soon;
  reg       collect_early;
  reg       at_load;
  reg [1:0] load_region;

  always @(posedge clk)
    if (rst || !local_valid) begin
      due_soon           <= 1'b0;
      due_soon_position  <= 3'd0;
      due_early          <= 1'b0;
      due_early_position <= 3'd0;
      at_collect         <= 1'b0;
      collect_soon       <= 1'b0;
      collect_early      <= 1'b0;
      at_load            <= 1'b0;
      load_region        <= 2'd0;
    end else begin
      due_early <= local_phase == phase_before(SLOT0_DUE, 4) ||
                   local_phase == phase_before(SLOT1_DUE, 4) ||
                   local_phase == phase_before(SLOT2_DUE, 4) ||
                   local_phase == phase_before(SLOT3_DUE, 4) ||
                   local_phase == phase_before(SLOT4_DUE, 4) ||
                   local_phase == phase_before(SLOT5_DUE, 4) ||
                   local_phase == phase_before(TRAILER_DUE, 4);

      due_early_position <= (local_phase == phase_before(SLOT1_DUE, 4))   ? 3'd1 :
                            (local_phase == phase_before(SLOT2_DUE, 4))   ? 3'd2 :
                            (local_phase == phase_before(SLOT3_DUE, 4))   ? 3'd3 :
                            (local_phase == phase_before(SLOT4_DUE, 4))   ? 3'd4 :
                            (local_phase == phase_before(SLOT5_DUE, 4))   ? 3'd5 :
                            (local_phase == phase_before(TRAILER_DUE, 4)) ? 3'd6 : 3'd0;

      due_soon <= local_phase == phase_before(SLOT0_DUE, 3) ||
                  local_phase == phase_before(SLOT1_DUE, 3) ||
                  local_phase == phase_before(SLOT2_DUE, 3) ||
                  local_phase == phase_before(SLOT3_DUE, 3) ||
                  local_phase == phase_before(SLOT4_DUE, 3) ||
                  local_phase == phase_before(SLOT5_DUE, 3) ||
                  local_phase == phase_before(TRAILER_DUE, 3);

      due_soon_position <= (local_phase == phase_before(SLOT1_DUE, 3))   ? 3'd1 :
                           (local_phase == phase_before(SLOT2_DUE, 3))   ? 3'd2 :
                           (local_phase == phase_before(SLOT3_DUE, 3))   ? 3'd3 :
                           (local_phase == phase_before(SLOT4_DUE, 3))   ? 3'd4 :
                           (local_phase == phase_before(SLOT5_DUE, 3))   ? 3'd5 :
                           (local_phase == phase_before(TRAILER_DUE, 3)) ? 3'd6 : 3'd0;

      at_collect    <= local_phase == phase_before(COLLECT_START, 2);
      collect_soon  <= local_phase == phase_before(COLLECT_START, 3);
      collect_early <= local_phase == phase_before(COLLECT_START, 4);

      at_load <= local_phase == phase_before(LOAD0, 2) || local_phase == phase_before(LOAD1, 2) ||
                 local_phase == phase_before(LOAD2, 2) || local_phase == phase_before(LOAD3, 2);

      load_region <= (local_phase == phase_before(LOAD1, 2)) ? 2'd1 :
                     (local_phase == phase_before(LOAD2, 2)) ? 2'd2 :
                     (local_phase == phase_before(LOAD3, 2)) ? 2'd3 : 2'd0;
    end

  // due_now falls with the pops when the phase goes invalid, so a check
  // never follows a pop that did not happen
  reg       due_now;
  reg [2:0] due_now_position;

  always @(posedge clk)
    if (rst || !local_valid) begin
      due_now          <= 1'b0;
      due_now_position <= 3'd0;
    end else begin
      due_now          <= due_soon;
      due_now_position <= due_soon_position;
    end

  reg       check_slot;
  reg       check_trailer;
  reg       apply_trailer;
  reg [2:0] check_number;

  always @(posedge clk)
    if (rst) begin
      check_slot    <= 1'b0;
      check_trailer <= 1'b0;
      apply_trailer <= 1'b0;
      check_number  <= 3'd0;
    end else begin
      check_slot    <= due_now && due_now_position != 3'd6;
      check_trailer <= due_now && due_now_position == 3'd6;
      apply_trailer <= check_trailer;
      check_number  <= due_now_position;
    end

  // ==========================================================================
  // Lane FIFO pops
  // ==========================================================================

  // Every due entry is popped blind, because a skew-11 slot becomes
  // readable in its due cycle. Its kind and slot are checked from the
  // input registers in the next cycle. Only an object that the registers
  // already show as the head, and whose slot is later than the due one,
  // is held for its own due. Between dues, an entry at or before the
  // latest due position is stale and popped once the registers show it as
  // the head, so a late entry costs only itself. After the trailer
  // everything is stale until the next collection starts. A lane whose
  // entry is missing or out of order when due is masked for the event and
  // counts a schedule error.
  //
  // A trailer at the head when a slot is due is always left over from an
  // earlier frame and is popped. Holding it, as for an early object, would
  // keep a lane whose trailer came after the collection start one trailer
  // behind for good, because the 6-cycle flush below cannot take a whole
  // frame and a trailer.
  //
  // The drain state below leads the lanes' copies by one cycle, as the
  // early flags do.
  reg        drain_early;
  reg  [2:0] last_due_early;   // 6 for the trailer
  reg        flush_early;

  always @(posedge clk)
    if (rst || !local_valid || collect_soon) begin
      drain_early    <= 1'b0;
      last_due_early <= 3'd0;
    end else if (due_soon) begin
      drain_early    <= 1'b1;
      last_due_early <= due_soon_position;
    end

  // From the trailer pop to the collection start every entry is stale, so
  // the lanes are popped blind in every cycle, as fast as before the input
  // registers. A lane that fell behind catches up here.
  always @(posedge clk)
    if (rst || !local_valid || collect_early)
      flush_early <= 1'b0;
    else if (due_early && due_early_position == 3'd6)
      flush_early <= 1'b1;

  // The FIFO read port is registered before any logic: the head's kind,
  // slot and trailer bits every cycle, and the object word only in a slot
  // due cycle. These registers are placed beside their FIFOs on the die
  // edges, so every lane has its own copies of the schedule flags, loaded
  // from the early flags without logic or reset, and its pops and checks
  // run at the edge before the results cross. The copies are kept, because
  // synthesis merges flops of equal input. A lane therefore stops popping
  // two cycles after the reset rises, while the FIFOs are in reset too.
  reg [23:0]      lane_due_soon;
  reg [24*3-1:0]  lane_due_position;
  reg [24*3-1:0]  lane_due_entry;      // due_now position, 7 for none
  reg [23:0]      lane_flush;
  reg [23:0]      lane_stale_on;
  reg [24*3-1:0]  lane_last_due;
  reg [23:0]      lane_pop;
  reg [23:0]      lane_capture;
  reg [23:0]      lane_popped;         // lane_pop of the previous cycle
  reg [23:0]      lane_check_trailer;
  reg [24*3-1:0]  lane_check_number;   // 7 outside a slot check
  reg [23:0]      head_avail;
  reg [24*5-1:0]  head_code;           // {kind, slot}
  reg [24*3-1:0]  head_trailer;        // trailer bits 18, 1, 0
  reg [24*64-1:0] s1_word;

  wire [23:0]      object_hit;
  wire [23:0]      object_due;
  wire [23:0]      trailer_hit;
  wire [23:0]      trailer_valid;
  wire [23:0]      trailer_ok;
  wire [24*4-1:0]  object_member;

  genvar l;
  generate
    for (l = 0; l < 24; l = l + 1) begin : lane
      // bits 66:64 are spare
      /* verilator lint_off UNUSEDSIGNAL */
      wire [71:0] entry = lf_data[72*l +: 72];
      /* verilator lint_on UNUSEDSIGNAL */
      wire [3:0]  member;

      assign lf_rd[l] = lane_pop[l] && lf_avail[l];

      always @(posedge clk) begin
        head_avail[l]          <= lf_avail[l];
        head_code[5*l +: 5]    <= entry[71:67];
        head_trailer[3*l +: 3] <= {entry[18], entry[1], entry[0]};
        if (lane_capture[l])
          s1_word[64*l +: 64]  <= entry[63:0];
      end

      // pop decision for the next cycle
      wire [1:0] kind     = head_code[5*l + 3 +: 2];
      wire [2:0] slot     = head_code[5*l +: 3];
      wire [2:0] position = kind == 2'd0 ? slot : 3'd6;

      // lane copies of the schedule flags
      wire [2:0] due_position = lane_due_position[3*l +: 3];
      wire [2:0] due_entry    = lane_due_entry[3*l +: 3];

      (* keep *)
      always @(posedge clk) begin
        lane_due_soon[l]            <= due_early;
        lane_due_position[3*l +: 3] <= due_early_position;
        lane_flush[l]               <= flush_early;
        lane_stale_on[l]            <= drain_early && !collect_soon;
        lane_last_due[3*l +: 3]     <= last_due_early;
        lane_due_entry[3*l +: 3]    <= lane_due_soon[l] ? due_position : 3'd7;
      end

      // the registers show the head of the next cycle only when nothing
      // was popped in this cycle or the one before
      wire known = head_avail[l] && !lane_popped[l] && !lane_pop[l];
      wire early = known && kind == 2'd0 && slot > due_position;
      wire stale = known && lane_stale_on[l] && position <= lane_last_due[3*l +: 3];

      (* keep *)
      always @(posedge clk) begin
        lane_pop[l]                 <= lane_due_soon[l] ? !early : lane_flush[l] || stale;
        lane_capture[l]             <= lane_due_soon[l] && due_position != 3'd6;
        lane_popped[l]              <= lane_pop[l];
        lane_check_trailer[l]       <= due_entry == 3'd6;
        lane_check_number[3*l +: 3] <= due_entry == 3'd6 ? 3'd7 : due_entry;
      end

      // Check of the entry popped when due. A due entry is always popped
      // unless it was known to be early, and then its slot cannot match,
      // so the checks need only the head. The check number is 7 outside a
      // slot check, which no object carries. Both keep a LUT level off the
      // paths to the capacity steps and the trailer AND.
      wire [2:0] number       = lane_check_number[3*l +: 3];
      wire       trailer_here = head_avail[l] && kind == 2'd1;

      assign object_hit[l]  = head_avail[l] && kind == 2'd0 && slot == number;
      assign object_due[l]  = number != 3'd7;
      assign trailer_hit[l] = lane_check_trailer[l] && trailer_here;

      // Trailer bits 0 used, 1 good, 18 valid. Their flops load in every
      // cycle and are read only in the apply cycle, which keeps the check
      // flag out of their logic cones.
      assign trailer_valid[l] = trailer_here && head_trailer[3*l + 2];
      assign trailer_ok[l]    = trailer_here && head_trailer[3*l + 1] && head_trailer[3*l];

      // Words are captured as they come. Only the membership needs the
      // hit, because no other path uses a word that took no position.
      region_member u_member (
        .valid     (object_hit[l] && s1_word[64*l + `OBJ_VALID]),
        .eta_block (s1_word[64*l + 45 +: 4]),
        .phi_block (s1_word[64*l + 35 +: 4]),
        .member    (member)
      );

      // slot 0 of a muon lane is the vertex word
      assign object_member[4*l +: 4] = (l >= `PF_MU_LANE0 && number == 3'd0) ? 4'd0 : member;
    end
  endgenerate

  wire [23:0] due_miss = (object_due & ~object_hit) | (lane_check_trailer & ~trailer_hit);

  // only dues of a collected event count, one cycle after the check
  reg        collecting;
  reg [23:0] missed_now;

  always @(posedge clk)
    if (rst || !local_valid) begin
      collecting        <= 1'b0;
      missed_now        <= 24'd0;
      rg_schedule_error <= 1'b0;
    end else begin
      if (at_collect)
        collecting <= 1'b1;
      else if (check_trailer)
        collecting <= 1'b0;
      missed_now        <= collecting ? due_miss : 24'd0;
      rg_schedule_error <= |missed_now;
    end

  // ---------------------------------------------------------------- slot step
  reg [2:0] s1_slot;
  reg       s1_step;

  always @(posedge clk)
    if (check_slot)
      s1_slot <= check_number;

  always @(posedge clk)
    if (rst)
      s1_step <= 1'b0;
    else
      s1_step <= check_slot;

  // ==========================================================================
  // Collection of one event
  // ==========================================================================

  reg        collect_open;
  reg        collect_valid;
  reg        collect_parity;
  reg [7:0]  collect_tag;
  reg [23:0] lane_missed;
  reg [3:0]  vertex_valid;
  reg [39:0] vertex_z;

  integer m;
  always @(posedge clk)
    if (rst) begin
      collect_open   <= 1'b0;
      collect_valid  <= 1'b0;
      collect_parity <= 1'b0;
      collect_tag    <= 8'd0;
      lane_missed    <= 24'd0;
      vertex_valid   <= 4'd0;
      vertex_z       <= 40'd0;
    end else begin
      if (at_collect) begin
        collect_open   <= 1'b1;
        collect_valid  <= period_clean && !phase_break;
        collect_parity <= ~collect_parity;
        collect_tag    <= tag;
        lane_missed    <= 24'd0;
      end else begin
        if (phase_break)
          collect_valid <= 1'b0;
        if (check_slot)
          lane_missed <= lane_missed | due_miss;
      end

      if ((at_load && load_region == 2'd0) || !local_valid)
        collect_open <= 1'b0;

      // vertex words with slot 0
      if (check_slot && check_number == 3'd0) begin
        for (m = 0; m < 4; m = m + 1) begin
          vertex_valid[m]      <= object_hit[`PF_MU_LANE0 + m] &&
                                  s1_word[64*(`PF_MU_LANE0 + m) + `OBJ_VALID];
          vertex_z[10*m +: 10] <= s1_word[64*(`PF_MU_LANE0 + m) + 53 +: 10];
        end
      end
    end

  // ---------------------------------------------------------------- capacity
  wire        store_busy;
  wire        em_busy, had_busy, mu_busy;
  wire [3:0]  track_take_step;
  wire [11:0] track_taken;
  wire [23:0] track_drops, em_drops, had_drops, mu_drops;
  wire [3:0]  track_overflow, em_overflow, had_overflow, mu_overflow;

  track_capacity u_track_capacity (
    .clk        (clk),
    .rst        (rst),
    .clear      (at_collect),
    .capture    (check_slot),
    .member     (object_member[4*`PF_TRK_LANE0 +: 48]),
    .take_step  (track_take_step),
    .taken      (track_taken),
    .drop_count (track_drops),
    .overflow   (track_overflow)
  );

  // ==========================================================================
  // Trailers and event results
  // ==========================================================================

  // The lanes sit in four banks on both die edges. In the check cycle every
  // bank ANDs its own lanes and every lane judges itself, each into a flop
  // beside them, so that only flops cross the die to the apply cycle before
  // region 0. The per-bank AND must not mix lanes of two banks in one LUT,
  // which the placer would put between them, half an edge or a die away.
  // lanes of each word domain, which is one bank
  function [23:0] bank_table;
    input [1:0] domain;
    integer index;
    reg [47:0] domains;
    begin
      domains = `PF_RX_DOMAINS;
      for (index = 0; index < 24; index = index + 1)
        bank_table[index] = domains[2 * index +: 2] == domain;
    end
  endfunction

  localparam [23:0] BANK0_LANES = bank_table(2'd0);
  localparam [23:0] BANK1_LANES = bank_table(2'd1);
  localparam [23:0] BANK2_LANES = bank_table(2'd2);
  localparam [23:0] BANK3_LANES = bank_table(2'd3);
  localparam [23:0] LEFT_LANES  = BANK0_LANES | BANK1_LANES;

  reg [3:0]  bank_valid;
  reg [23:0] lane_ok_next;

  (* keep *)
  always @(posedge clk) begin
    bank_valid[0] <= &(trailer_valid | ~BANK0_LANES);
    bank_valid[1] <= &(trailer_valid | ~BANK1_LANES);
    bank_valid[2] <= &(trailer_valid | ~BANK2_LANES);
    bank_valid[3] <= &(trailer_valid | ~BANK3_LANES);
    lane_ok_next  <= trailer_ok & ~lane_missed;
  end

  wire event_valid_next = collect_valid && !phase_break && &bank_valid;

  reg        emit_open;
  reg        emit_valid;
  reg        emit_parity;
  reg [23:0] lane_ok;
  reg [95:0] held_drops;
  reg        trailer_applied;

  integer r;
  always @(posedge clk)
    if (rst) begin
      emit_open       <= 1'b0;
      emit_valid      <= 1'b0;
      emit_parity     <= 1'b0;
      lane_ok         <= 24'd0;
      held_drops      <= 96'd0;
      trailer_applied <= 1'b0;
      rg_lane_mask    <= 24'd0;
      rg_overflow     <= 4'd0;
      rg_tag          <= 8'd0;
      rg_vtx_valid    <= 1'b0;
      rg_vtx_z        <= 10'd0;
    end else begin
      if (at_load && load_region == 2'd0) begin
        emit_open   <= collect_open;
        emit_parity <= collect_parity;
      end else if (!local_valid) begin
        emit_open <= 1'b0;
      end

      if (at_collect)
        trailer_applied <= 1'b0;

      // drop counts are complete one cycle after region 0 starts
      if (rg_trk_strobe && rg_trk_index == 5'd1 && rg_region == 2'd0)
        for (r = 0; r < 4; r = r + 1)
          held_drops[24*r +: 24] <= {mu_drops[6*r +: 6], had_drops[6*r +: 6],
                                     em_drops[6*r +: 6], track_drops[6*r +: 6]};

      if (apply_trailer) begin
        lane_ok         <= lane_ok_next;
        emit_valid      <= event_valid_next;
        trailer_applied <= emit_open;
        rg_lane_mask    <= ~lane_ok_next;
        rg_tag          <= collect_tag;

        rg_overflow <= track_overflow | em_overflow | had_overflow | mu_overflow;

        // vertex from the first unmasked muon lane
        if (lane_ok_next[`PF_MU_LANE0]) begin
          rg_vtx_valid <= vertex_valid[0];
          rg_vtx_z     <= vertex_valid[0] ? vertex_z[9:0] : 10'd0;
        end else if (lane_ok_next[`PF_MU_LANE0 + 1]) begin
          rg_vtx_valid <= vertex_valid[1];
          rg_vtx_z     <= vertex_valid[1] ? vertex_z[19:10] : 10'd0;
        end else if (lane_ok_next[`PF_MU_LANE0 + 2]) begin
          rg_vtx_valid <= vertex_valid[2];
          rg_vtx_z     <= vertex_valid[2] ? vertex_z[29:20] : 10'd0;
        end else if (lane_ok_next[`PF_MU_LANE0 + 3]) begin
          rg_vtx_valid <= vertex_valid[3];
          rg_vtx_z     <= vertex_valid[3] ? vertex_z[39:30] : 10'd0;
        end else begin
          rg_vtx_valid <= 1'b0;
          rg_vtx_z     <= 10'd0;
        end
      end else if (phase_break) begin
        emit_valid <= 1'b0;
      end
    end

  // The first track of region 0 is judged in the apply cycle itself.
  (* keep *)
  wire [11:0] track_ok_now   = apply_trailer ? lane_ok_next[11:0] : lane_ok[11:0];
  wire        emit_valid_now = (apply_trailer ? event_valid_next : emit_valid) && !phase_break;

  // ==========================================================================
  // Region memories
  // ==========================================================================

  // launch pipeline, and the column address that each column takes at start - 1
  reg  [2:0]  launch_pipe;
  reg  [1:0]  launch_region;
  wire [2:0]  column_address = {emit_parity, launch_region};
  wire [10:0] em_invalid, had_invalid;
  wire [3:0]  mu_invalid;

  region_columns #(.COLUMNS(`PF_NEM)) u_em (
    .clk            (clk),
    .rst            (rst),
    .clear          (at_collect),
    .capture        (check_slot),
    .member         (object_member[4*`PF_EM_LANE0 +: 16]),
    .word           (s1_word[64*`PF_EM_LANE0 +: 256]),
    .write_parity   (collect_parity),
    .erase          (at_collect),
    .read_load      (launch_pipe[2]),
    .read_address   (column_address),
    .lane_ok        (lane_ok[`PF_EM_LANE0 +: 4]),
    .column_word    (rg_em),
    .column_live    (rg_em_live),
    .column_invalid (em_invalid),
    .drop_count     (em_drops),
    .overflow       (em_overflow),
    .busy           (em_busy)
  );

  region_columns #(.COLUMNS(`PF_NHAD)) u_had (
    .clk            (clk),
    .rst            (rst),
    .clear          (at_collect),
    .capture        (check_slot),
    .member         (object_member[4*`PF_HAD_LANE0 +: 16]),
    .word           (s1_word[64*`PF_HAD_LANE0 +: 256]),
    .write_parity   (collect_parity),
    .erase          (at_collect),
    .read_load      (launch_pipe[2]),
    .read_address   (column_address),
    .lane_ok        (lane_ok[`PF_HAD_LANE0 +: 4]),
    .column_word    (rg_had),
    .column_live    (rg_had_live),
    .column_invalid (had_invalid),
    .drop_count     (had_drops),
    .overflow       (had_overflow),
    .busy           (had_busy)
  );

  region_columns #(.COLUMNS(`PF_NMU)) u_mu (
    .clk            (clk),
    .rst            (rst),
    .clear          (at_collect),
    .capture        (check_slot),
    .member         (object_member[4*`PF_MU_LANE0 +: 16]),
    .word           (s1_word[64*`PF_MU_LANE0 +: 256]),
    .write_parity   (collect_parity),
    .erase          (at_collect),
    .read_load      (launch_pipe[2]),
    .read_address   (column_address),
    .lane_ok        (lane_ok[`PF_MU_LANE0 +: 4]),
    .column_word    (rg_mu),
    .column_live    (rg_mu_live),
    .column_invalid (mu_invalid),
    .drop_count     (mu_drops),
    .overflow       (mu_overflow),
    .busy           (mu_busy)
  );

  // ---------------------------------------------------------------- tracks
  wire        launch = at_load && (load_region == 2'd0 ? collect_open : emit_open);
  wire        read_active;
  wire        read_item;
  wire [2:0]  read_slot;
  wire [1:0]  read_lane;
  wire [3:0]  read_bank;
  wire [11:0] read_lane_select;
  wire [63:0] read_word;

  // merged bank registers
  assign rg_trk = read_word;

  track_scanner u_scanner (
    .clk              (clk),
    .rst              (rst),
    .take_step        (track_take_step),
    .take_slot        (s1_slot),
    .taken            (track_taken),
    .copy             (rg_start && rg_region == 2'd0),
    .load             (launch),
    .load_region      (load_region),
    .read_active      (read_active),
    .read_item        (read_item),
    .read_slot        (read_slot),
    .read_lane        (read_lane),
    .read_bank        (read_bank),
    .read_lane_select (read_lane_select)
  );

  track_store u_store (
    .clk          (clk),
    .rst          (rst),
    .step         (s1_step),
    .write_parity (collect_parity),
    .write_slot   (s1_slot),
    .word         (s1_word[64*`PF_TRK_LANE0 +: 12*64]),
    .read_parity  (emit_parity),
    .read_slot    (read_slot),
    .read_lane    (read_lane),
    .read_bank    (read_bank),
    .read_word    (read_word),
    .busy         (store_busy)
  );

  // ==========================================================================
  // Region streams
  // ==========================================================================

  // launch at start - 4, scan at start - 3, EBR address at start - 2,
  // EBR data at start - 1
  reg        data_active;
  reg        data_item;
  reg [11:0] data_lane;
  reg        stream_item;
  reg        stream_done;
  reg [1:0]  done_region;
  reg [4:0]  track_invalid;
  reg [10:0] em_invalid_q, had_invalid_q;
  reg [3:0]  mu_invalid_q;

  function [3:0] ones;
    input [10:0] bits;
    integer n;
    begin
      ones = 4'd0;
      for (n = 0; n < 11; n = n + 1)
        ones = ones + {3'd0, bits[n]};
    end
  endfunction

  wire [3:0] em_invalid_count  = ones(em_invalid_q);
  wire [3:0] had_invalid_count = ones(had_invalid_q);
  wire [3:0] mu_invalid_count  = ones({7'd0, mu_invalid_q});

  // live bit of the track read, one OR per die edge as for the trailers
  (* keep *) wire left_live  = |(data_lane & track_ok_now & LEFT_LANES[11:0]);
  (* keep *) wire right_live = |(data_lane & track_ok_now & ~LEFT_LANES[11:0]);

  wire data_live  = data_item && (left_live || right_live);
  wire stream_end = rg_trk_strobe && rg_trk_index == `PF_NTRK - 1;

  always @(posedge clk)
    if (rst) begin
      launch_pipe      <= 3'd0;
      launch_region    <= 2'd0;
      data_active      <= 1'b0;
      data_item        <= 1'b0;
      data_lane        <= 12'd0;
      stream_item      <= 1'b0;
      stream_done      <= 1'b0;
      done_region      <= 2'd0;
      track_invalid    <= 5'd0;
      em_invalid_q     <= 11'd0;
      had_invalid_q    <= 11'd0;
      mu_invalid_q     <= 4'd0;
      rg_start         <= 1'b0;
      rg_region        <= 2'd0;
      rg_event_valid   <= 1'b0;
      rg_trk_strobe    <= 1'b0;
      rg_trk_index     <= 5'd0;
      rg_trk_live      <= 1'b0;
      rg_count_strobe  <= 1'b0;
      rg_count_region  <= 2'd0;
      rg_drop_count    <= 24'd0;
      rg_invalid_count <= 24'd0;
    end else begin
      launch_pipe <= {launch_pipe[1:0], launch};
      if (launch)
        launch_region <= load_region;

      // region start
      rg_start <= launch_pipe[2];
      if (launch_pipe[2]) begin
        rg_region      <= launch_region;
        rg_event_valid <= emit_valid_now;
      end

      // track stream
      data_active <= read_active;
      data_item   <= read_item;
      data_lane   <= read_lane_select;

      rg_trk_strobe <= data_active;
      rg_trk_index  <= (data_active && !launch_pipe[2]) ? rg_trk_index + 5'd1 : 5'd0;
      rg_trk_live   <= data_active && data_live;

      // Invalidated positions, counted from the stream outputs. On grade 7
      // the streams run back to back, so the count restarts with the first
      // track of the next region, in the cycle the finished count is taken.
      stream_item <= data_item;
      if (rg_trk_strobe && rg_trk_index == 5'd0)
        track_invalid <= {4'd0, stream_item && !rg_trk_live};
      else if (rg_trk_strobe && stream_item && !rg_trk_live)
        track_invalid <= track_invalid + 5'd1;

      if (rg_start) begin
        em_invalid_q  <= em_invalid;
        had_invalid_q <= had_invalid;
        mu_invalid_q  <= mu_invalid;
      end

      // Counts of the region, two cycles after its last track. The next
      // region may have started by then, so its index is kept.
      stream_done     <= stream_end;
      rg_count_strobe <= stream_done;
      if (stream_end)
        done_region <= rg_region;
      if (stream_done) begin
        rg_count_region  <= done_region;
        rg_drop_count    <= held_drops[24*done_region +: 24];
        rg_invalid_count <= {2'd0, mu_invalid_count, 2'd0, had_invalid_count,
                             2'd0, em_invalid_count, 1'd0, track_invalid};
      end
    end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // Writes into a buffer whose valid region 0 has started. A phase reload
  // repeats or skips part of the schedule, and every event in flight then
  // goes out idle at the transmitters, so the buffers are free again.
  reg [1:0] buffer_read;

  wire valid_region0 = rg_start && rg_region == 2'd0 && rg_event_valid;

  always @(posedge clk)
    if (rst || phase_break) begin
      buffer_read <= 2'd0;
    end else begin
      if (valid_region0)
        buffer_read[emit_parity] <= 1'b1;
      if (at_collect)
        buffer_read[~collect_parity] <= 1'b0;
    end

  always @(posedge clk)
    if (!rst) begin
      if (rg_start && rg_region == 2'd0 && !trailer_applied)
        $error("regionizer: region 0 started before the trailers were applied");

      if ((store_busy || em_busy || had_busy || mu_busy) && !phase_break &&
          (buffer_read[collect_parity] || valid_region0))
        $error("regionizer: region write after region 0 of its event started");
    end

  // The lane copies match the central flags from the first collection
  // start after a reset or a phase reload.
  reg copies_settled;

  always @(posedge clk)
    if (rst || !local_valid || phase_break)
      copies_settled <= 1'b0;
    else if (at_collect)
      copies_settled <= 1'b1;

  integer copy_lane;
  always @(posedge clk)
    if (copies_settled && !rst && local_valid && !phase_break)
      for (copy_lane = 0; copy_lane < 24; copy_lane = copy_lane + 1)
        if (lane_due_soon[copy_lane] != due_soon ||
            (due_soon && lane_due_position[3*copy_lane +: 3] != due_soon_position) ||
            lane_check_trailer[copy_lane] != check_trailer ||
            lane_check_number[3*copy_lane +: 3] != (check_slot ? check_number : 3'd7))
          $error("regionizer: schedule flags of lane %0d differ from the central ones", copy_lane);

  // A lane that missed the trailer check of a valid event must not show a
  // valid trailer before its next slot 0 check. Such a trailer arrived
  // after its pop, so region 0 used a status that was not final.
  reg [23:0] trailer_owed;
  wire [23:0] trailer_late = trailer_owed & trailer_valid;

  always @(posedge clk)
    if (rst || !local_valid)
      trailer_owed <= 24'd0;
    else if (check_trailer && collecting && collect_valid && !phase_break)
      trailer_owed <= ~trailer_hit;
    else if (check_slot && check_number == 3'd0)
      trailer_owed <= 24'd0;
    else
      trailer_owed <= trailer_owed & ~trailer_late;

  // A bench that delivers trailers outside the window on purpose sets
  // +late_trailers, and checks the schedule error of those events instead.
  reg late_expected;
  initial late_expected = $test$plusargs("late_trailers");

  integer late_lane;
  always @(posedge clk)
    for (late_lane = 0; late_lane < 24; late_lane = late_lane + 1)
      if (!rst && trailer_late[late_lane] && !late_expected)
        $error("regionizer: trailer of lane %0d arrived after its pop", late_lane);

  // schedule order
  localparam SLOT0_CHECK   = SLOT0_DUE + 1;
  localparam SLOT5_CHECK   = SLOT5_DUE + 1;
  localparam TRAILER_CHECK = TRAILER_DUE + 1;

  // Times in thirds of a nanosecond. A skew-11 frame ends slot k in word
  // cycle 26 + 16k and its CRC in word cycle 110, and every entry is due
  // at least 50 ns after that cycle starts.
`ifdef PF_GRADE7
  localparam ALGO_THIRDS = 30;
`else
  localparam ALGO_THIRDS = 25;
`endif

  function before_arrival;
    input integer due;
    input integer word_cycle;
    begin
      before_arrival = due * ALGO_THIRDS < word_cycle * 25 + 150;
    end
  endfunction

  initial begin
    if (before_arrival(SLOT0_DUE, 26) || before_arrival(SLOT1_DUE, 42) || before_arrival(SLOT2_DUE, 58) ||
        before_arrival(SLOT3_DUE, 74) || before_arrival(SLOT4_DUE, 90) || before_arrival(SLOT5_DUE, 106))
      $error("regionizer: slot due before a skew-11 slot can arrive");
    if (before_arrival(TRAILER_DUE, 110))
      $error("regionizer: trailer due before a skew-11 trailer can arrive");
    if (SLOT1_DUE - SLOT0_DUE < 6 || SLOT2_DUE - SLOT1_DUE < 6 || SLOT3_DUE - SLOT2_DUE < 6 ||
        SLOT4_DUE - SLOT3_DUE < 6 || SLOT5_DUE - SLOT4_DUE < 6)
      $error("regionizer: slots due closer than their write steps");
    if (TRAILER_DUE <= SLOT5_DUE || TRAILER_CHECK + 1 != `PF_REGION0_START - 1)
      $error("regionizer: trailer results not applied in the cycle before region 0");
    if (COLLECT_START + 5 > SLOT0_CHECK + 2)
      $error("regionizer: erase overlaps the first append");
    if (SLOT5_CHECK + 5 - PERIOD >= COLLECT_START || TRAILER_CHECK - PERIOD >= COLLECT_START ||
        LOAD0 - PERIOD >= COLLECT_START)
      $error("regionizer: collection restarts before the event is handed over");
    if (LOAD0 + `PF_NTRK - PERIOD >= SLOT0_CHECK + 2)
      $error("regionizer: region 0 scan overlaps the next collection");
    if (`PF_REGION3_START + `PF_NTRK - 1 >= PERIOD + `PF_REGION0_START)
      $error("regionizer: region 3 runs into the next trailer");
    if (`PF_REGION1_START - `PF_REGION0_START < `PF_NTRK ||
        `PF_REGION2_START - `PF_REGION1_START < `PF_NTRK ||
        `PF_REGION3_START - `PF_REGION2_START < `PF_NTRK)
      $error("regionizer: regions closer than one stream");
  end
`endif

endmodule

`default_nettype wire
