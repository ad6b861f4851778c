// ============================================================================
// track_capacity.v : track capacity, one region per cycle
// ============================================================================

`include "pf_params.vh"

`default_nettype none

module track_capacity (
  input  wire        clk,
  input  wire        rst,
  input  wire        clear,
  input  wire        capture,
  input  wire [47:0] member,      // [4*lane + region], with capture
  output reg  [3:0]  take_step,   // one-hot region whose positions are given
  output wire [11:0] taken,       // lanes of that region given a position
  output wire [23:0] drop_count,  // [6*region +: 6], one cycle after the last step
  output wire [3:0]  overflow     // per region, including the current step
);

  // Small sums are written as gates, so that they map to LUTs and not to
  // carry chains, and the prefix counts are built from three-lane groups to
  // keep them shallow.
  function [3:0] sum;
    input [3:0] a;
    input [3:0] b;
    reg   [4:0] carry;
    integer     n;
    begin
      carry[0] = 1'b0;
      for (n = 0; n < 4; n = n + 1) begin
        sum[n]       = a[n] ^ b[n] ^ carry[n];
        carry[n + 1] = (a[n] & b[n]) | (carry[n] & (a[n] ^ b[n]));
      end
    end
  endfunction

  // ---------------------------------------------------------------- steps
  // Region r counts its lanes in cycle capture + 1 + r and takes its
  // positions one cycle later.
  reg [3:0] count_step;

  // kept apart from the equal steps of the other units, which sit elsewhere
  (* keep *)
  always @(posedge clk)
    if (rst) begin
      count_step <= 4'd0;
      take_step  <= 4'd0;
    end else begin
      count_step <= {count_step[2:0], capture};
      take_step  <= count_step;
    end

  // ---------------------------------------------------------------- prefix counts
  // Offered lanes rotate by one region per step, so the region being
  // counted is always at index 0.
  reg  [47:0] offered;   // [12*region +: 12]
  reg  [11:0] head_q;
  reg  [43:0] ahead_q;   // [4*(lane - 1) +: 4]
  reg  [3:0]  total_q;

  wire [11:0] head = offered[11:0];

  // Members are zero outside a capture, so they are ORed in and only the
  // rotation waits for the capture, as in region_columns.
  reg [47:0] offered_member;

  integer n;
  always @(*)
    for (n = 0; n < 48; n = n + 1)
      offered_member[12*(n % 4) + n / 4] = member[n];

  always @(posedge clk)
    if (rst)
      offered <= 48'd0;
    else
      offered <= offered_member | ({12'd0, offered[47:12]} & {48{!capture}});

  // lanes set in each group of three, and below each lane in its group
  wire [7:0] group;   // [2*g +: 2]
  wire [23:2] inner;  // [2*lane +: 2], lane 0 needs none

  genvar g, l;
  generate
    for (g = 0; g < 4; g = g + 1) begin : group_count
      wire [2:0] bits = head[3*g +: 3];

      assign group[2*g +: 2]      = {(bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]),
                                     bits[0] ^ bits[1] ^ bits[2]};
      if (g > 0) begin : first
        assign inner[2*(3*g) +: 2] = 2'd0;
      end

      assign inner[2*(3*g + 1) +: 2] = {1'b0, bits[0]};
      assign inner[2*(3*g + 2) +: 2] = {bits[0] & bits[1], bits[0] ^ bits[1]};
    end
  endgenerate

  wire [3:0] first_two = sum({2'd0, group[1:0]}, {2'd0, group[3:2]});
  wire [3:0] last_two  = sum({2'd0, group[5:4]}, {2'd0, group[7:6]});
  wire [3:0] total     = sum(first_two, last_two);

  wire [43:0] ahead;   // [4*(lane - 1) +: 4]

  generate
    for (l = 1; l < 12; l = l + 1) begin : lane
      wire [3:0] offset = {2'd0, inner[2*l +: 2]};

      if (l < 3) begin : group0
        assign ahead[4*(l - 1) +: 4] = offset;
      end else if (l < 6) begin : group1
        assign ahead[4*(l - 1) +: 4] = sum({2'd0, group[1:0]}, offset);
      end else if (l < 9) begin : group2
        assign ahead[4*(l - 1) +: 4] = sum(first_two, offset);
      end else begin : group3
        assign ahead[4*(l - 1) +: 4] = sum(first_two, sum({2'd0, group[5:4]}, offset));
      end
    end
  endgenerate

  always @(posedge clk) begin
    head_q  <= head;
    ahead_q <= ahead;
    total_q <= total;
  end

  // ---------------------------------------------------------------- positions
  // Free room rotates with the take steps. One subtraction gives both the
  // room left and whether the region overflows in this slot.
  localparam [4:0] FULL = `PF_NTRK;

  reg  [19:0] room;

  wire [4:0] head_room = room[4:0];
  wire [5:0] room_left = {1'b0, head_room} - {2'b00, total_q};
  wire       over      = room_left[5];

  assign taken[0] = head_q[0] && head_room != 5'd0;

  generate
    for (l = 1; l < 12; l = l + 1) begin : take
      assign taken[l] = head_q[l] && {1'b0, ahead_q[4*(l - 1) +: 4]} < head_room;
    end
  endgenerate

  always @(posedge clk)
    if (rst || clear)
      room <= {4{FULL}};
    else if (|take_step)
      room <= {over ? 5'd0 : room_left[4:0], room[19:5]};

  // ---------------------------------------------------------------- drops
  // Drops are added one cycle after the take step, so the last region's
  // count is complete one cycle after region 0 starts. Its overflow flag
  // is given with the current step included.
  reg [3:0]  drop_step;
  reg [3:0]  dropped_q;
  reg [23:0] drops;
  reg [3:0]  overflow_seen;

  wire [3:0] excess = total_q - head_room[3:0];

  assign overflow = overflow_seen | (take_step & {4{over}});

  integer r;
  always @(posedge clk)
    if (rst || clear) begin
      drop_step     <= 4'd0;
      dropped_q     <= 4'd0;
      drops         <= 24'd0;
      overflow_seen <= 4'd0;
    end else begin
      drop_step     <= take_step;
      dropped_q     <= over ? excess : 4'd0;
      overflow_seen <= overflow;
      for (r = 0; r < 4; r = r + 1)
        if (drop_step[r])
          drops[6*r +: 6] <= drops[6*r +: 6] + {2'b00, dropped_q};
    end

  assign drop_count = drops;

endmodule

`default_nettype wire
