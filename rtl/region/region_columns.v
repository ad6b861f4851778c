// ============================================================================
// region_columns.v : stationary object columns of one type
// ============================================================================

`default_nettype none

module region_columns #(
  parameter COLUMNS = 11
) (
  input  wire                  clk,
  input  wire                  rst,

  // capacity of one slot, one region per cycle after capture
  input  wire                  clear,
  input  wire                  capture,
  input  wire [15:0]           member,         // [4*lane + region], with capture
  input  wire [4*64-1:0]       word,           // captured words
  input  wire                  write_parity,
  input  wire                  erase,

  // region read, the address taken when read_load is high
  input  wire                  read_load,
  input  wire [2:0]            read_address,   // {parity, region}
  input  wire [3:0]            lane_ok,
  output wire [COLUMNS*64-1:0] column_word,
  output wire [COLUMNS-1:0]    column_live,
  output wire [COLUMNS-1:0]    column_invalid,

  output wire [23:0]           drop_count,     // after the last append
  output wire [3:0]            overflow,       // including the current append
  output wire                  busy
);

  // ---------------------------------------------------------------- steps
  // Region r is sized in cycle capture + 1 + r and written in the cycle
  // after. Erase steps run the same way over the regions of a new parity.
  reg [3:0] size_step;
  reg [3:0] append_step;
  reg [3:0] erase_step;

  // kept apart from the equal steps of the other units, which sit elsewhere
  (* keep *)
  always @(posedge clk)
    if (rst) begin
      size_step   <= 4'd0;
      append_step <= 4'd0;
      erase_step  <= 4'd0;
    end else begin
      size_step   <= {size_step[2:0], capture};
      append_step <= size_step;
      erase_step  <= {erase_step[2:0], erase};
    end

  wire [3:0] write_step   = append_step | erase_step;
  wire [1:0] write_region = {write_step[3] | write_step[2],
                             write_step[3] | write_step[1]};

  assign busy = |write_step;

  // ---------------------------------------------------------------- capacity
  // Offered lanes and counts rotate by one region per sizing step, so the
  // region being sized is always at the head and the four are back in
  // order after the last step. Counts are one-hot, and the column of a lane
  // is the head count moved up by the members ahead of it. This keeps the
  // step free of adders, which would map to chained carry cells.
  localparam FILL = COLUMNS + 1;

  reg [15:0]       offered;   // [4*region +: 4]
  reg [4*FILL-1:0] count;     // [FILL*region +: FILL]

  wire [3:0]      head       = offered[3:0];
  wire [FILL-1:0] head_count = count[FILL-1:0];
  wire [FILL+1:0] below      = {head_count[COLUMNS-1:0], 3'b000};

  // members ahead of each lane, and in all
  wire [7:0] ahead = {(head[0] & head[1]) | (head[0] & head[2]) | (head[1] & head[2]),
                      head[0] ^ head[1] ^ head[2],
                      head[0] & head[1], head[0] ^ head[1],
                      1'b0, head[0],
                      2'b00};

  wire [4:0] total = {&head,
                      head == 4'b0111 || head == 4'b1011 || head == 4'b1101 || head == 4'b1110,
                      head == 4'b0011 || head == 4'b0101 || head == 4'b0110 ||
                      head == 4'b1001 || head == 4'b1010 || head == 4'b1100,
                      head == 4'b0001 || head == 4'b0010 || head == 4'b0100 || head == 4'b1000,
                      head == 4'b0000};

  wire [4*COLUMNS-1:0] hit;   // [COLUMNS*lane + column]
  wire [15:0]          select;

  genvar l, b, i;
  generate
    for (l = 0; l < 4; l = l + 1) begin : lane
      wire [1:0] lane_ahead = ahead[2*l +: 2];

      for (i = 0; i < COLUMNS; i = i + 1) begin : column
        wire [3:0] window = below[i +: 4];   // counts i - 3 to i

        assign hit[COLUMNS*l + i] = head[l] && window[~lane_ahead];
      end

      for (b = 0; b < 4; b = b + 1) begin : bus
        wire [COLUMNS-1:0] lane_hit = hit[COLUMNS*l +: COLUMNS];
        reg                on_bus;

        integer n;
        always @* begin
          on_bus = 1'b0;
          for (n = b; n < COLUMNS; n = n + 4)
            on_bus = on_bus | lane_hit[n];
        end

        assign select[4*b + l] = on_bus;
      end
    end
  endgenerate

  wire [COLUMNS-1:0] write = hit[COLUMNS-1:0] | hit[2*COLUMNS-1:COLUMNS] |
                             hit[3*COLUMNS-1:2*COLUMNS] | hit[4*COLUMNS-1:3*COLUMNS];

  // next count and objects dropped, saturating at COLUMNS
  reg [FILL-1:0] next_count;
  reg [2:0]      dropped;

  integer j, k;
  always @* begin
    next_count = {FILL{1'b0}};
    dropped    = 3'd0;
    for (j = 0; j < FILL; j = j + 1)
      for (k = 0; k < 5; k = k + 1)
        if (head_count[j] && total[k]) begin
          if (j + k > COLUMNS)
            next_count[COLUMNS] = 1'b1;
          else
            next_count[j + k] = 1'b1;

          case (j + k)
            COLUMNS + 1: dropped = dropped | 3'd1;
            COLUMNS + 2: dropped = dropped | 3'd2;
            COLUMNS + 3: dropped = dropped | 3'd3;
            COLUMNS + 4: dropped = dropped | 3'd4;
            default:     dropped = dropped;
          endcase
        end
  end

  always @(posedge clk)
    if (rst || clear)
      count <= {4{{COLUMNS{1'b0}}, 1'b1}};
    else if (|size_step)
      count <= {next_count, count[4*FILL-1:FILL]};

  // Members are zero outside a capture, so they are ORed in and only the
  // rotation waits for the capture. The capture flag then takes no part
  // in the lanes' member logic on the die edges.
  always @(posedge clk)
    if (rst)
      offered <= 16'd0;
    else
      offered <= {member[15], member[11], member[7], member[3],
                  member[14], member[10], member[6], member[2],
                  member[13], member[9],  member[5], member[1],
                  member[12], member[8],  member[4], member[0]}
               | ({4'd0, offered[15:4]} & {16{!capture}});

  // Outside the sizing steps the head is empty, so these are zero then.
  reg [15:0]        select_now;
  reg [COLUMNS-1:0] append_now;
  reg [2:0]         dropped_now;

  always @(posedge clk)
    if (rst) begin
      select_now  <= 16'd0;
      append_now  <= {COLUMNS{1'b0}};
      dropped_now <= 3'd0;
    end else begin
      select_now  <= select;
      append_now  <= write;
      dropped_now <= dropped;
    end

  // ---------------------------------------------------------------- drops
  // Drops are added in the append step. Region 3 appends in the cycle
  // before region 0 starts, so the overflow flags include the current step.
  reg [23:0] drops;
  reg [3:0]  overflow_seen;

  integer r;
  always @(posedge clk)
    if (rst || clear) begin
      drops         <= 24'd0;
      overflow_seen <= 4'd0;
    end else begin
      for (r = 0; r < 4; r = r + 1)
        if (append_step[r])
          drops[6*r +: 6] <= drops[6*r +: 6] + {3'd0, dropped_now};
      overflow_seen <= overflow;
    end

  assign drop_count = drops;
  assign overflow   = overflow_seen | (append_step & {4{dropped_now != 3'd0}});

  // ---------------------------------------------------------------- write buses
  // Members of one region in one slot take consecutive positions, so the
  // four of them always land on different buses (position mod 4). An erase
  // step selects no lane and writes zero.
  wire [COLUMNS-1:0] write_now = append_now | {COLUMNS{|erase_step}};

  wire [4*66-1:0] bus;

  generate
    for (b = 0; b < 4; b = b + 1) begin : write_bus
      wire [3:0] pick = select_now[4*b +: 4];

      assign bus[66*b +: 66] = ({66{pick[0]}} & {2'd0, word[63:0]}) |
                               ({66{pick[1]}} & {2'd1, word[127:64]}) |
                               ({66{pick[2]}} & {2'd2, word[191:128]}) |
                               ({66{pick[3]}} & {2'd3, word[255:192]});
    end
  endgenerate

  // ---------------------------------------------------------------- columns
  generate
    for (i = 0; i < COLUMNS; i = i + 1) begin : column
      // {lane, word} at {parity, region}
      reg  [65:0] ram [0:7];
      reg  [2:0]  column_address;
      wire [65:0] entry = ram[column_address];

      // Every column keeps its own read address beside its RAM, because
      // one register would drive the read ports of all columns across the
      // die into the engine's registers.
      (* keep *)
      always @(posedge clk)
        if (rst)
          column_address <= 3'd0;
        else if (read_load)
          column_address <= read_address;

      integer entry_index;
      initial
        for (entry_index = 0; entry_index < 8; entry_index = entry_index + 1)
          ram[entry_index] = 66'd0;

      always @(posedge clk)
        if (write_now[i])
          ram[{write_parity, write_region}] <= bus[66*(i % 4) +: 66];

      assign column_word[64*i +: 64] = entry[63:0];
      assign column_live[i]          = entry[63] & lane_ok[entry[65:64]];
      assign column_invalid[i]       = entry[63] & ~lane_ok[entry[65:64]];
    end
  endgenerate

  // ---------------------------------------------------------------- checks
`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && |append_step && |erase_step)
      $error("region_columns: append and erase in one cycle");
`endif

endmodule

`default_nettype wire
