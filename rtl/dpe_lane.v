//==============================================================================
// dpe_lane.v
// Unwrap lane: hypothesis scores and running minimum
//==============================================================================

module dpe_lane #(
  parameter LANE  = 0,
  parameter LANES = 3
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         in_valid,
  input  wire [17:0]  in_d0,
  input  wire [17:0]  in_d1,
  input  wire [17:0]  in_d2,
  input  wire [647:0] hyp,
  input  wire [23:0]  weights,

  output reg          out_valid,
  output reg  [17:0]  out_distance,
  output reg  [31:0]  out_score,
  output reg  [3:0]   out_index
);

  //----------------------------------------------------------------------------
  // Slot and reset copies
  //----------------------------------------------------------------------------

  localparam S = (12 + LANES - 1) / LANES;

  // cycles from in_valid to out_valid
  localparam LATENCY = S + 8;

  // The stage valids are one-hot slot vectors, 10 S + 1 flops in all.
  localparam RESET_FLOPS  = 10 * S + 1;
  localparam RESET_COPIES = (RESET_FLOPS + 31) / 32;

  (* keep *) reg [RESET_COPIES-1:0] rst_local;

  always @(posedge clk) begin
    rst_local <= {RESET_COPIES{rst}};
  end

  wire rst_front = rst_local[0];
  wire rst_back  = rst_local[RESET_COPIES-1];

  //----------------------------------------------------------------------------
  // Hypotheses of this lane
  //----------------------------------------------------------------------------

  wire [S-1:0] slot_used;
  wire [4*S-1:0] slot_index;

  genvar k;
  generate
    for (k = 0; k < S; k = k + 1) begin : g_slot
      localparam       HYPOTHESIS = LANE + k * LANES;
      localparam [3:0] INDEX      = HYPOTHESIS % 16;

      assign slot_used[k]            = HYPOTHESIS < 12;
      assign slot_index[4 * k +: 4] = INDEX;
    end
  endgenerate

  //----------------------------------------------------------------------------
  // Slot control
  //----------------------------------------------------------------------------

  // One copy of the stage A slot for each frequency, each selecting 18 offset
  // bits.
  (* keep *) reg [S-1:0] select0;
  (* keep *) reg [S-1:0] select1;
  (* keep *) reg [S-1:0] select2;

  wire [S-1:0] start = {{(S - 1){1'b0}}, in_valid};

  reg [S-1:0] slot_b;
  reg [S-1:0] slot_c;
  reg [S-1:0] slot_d;
  reg [S-1:0] slot_e;
  reg [S-1:0] slot_f;
  reg [S-1:0] slot_g;
  reg [S-1:0] slot_h;

  always @(posedge clk) begin
    if (rst_front) begin
      select0 <= {S{1'b0}};
      select1 <= {S{1'b0}};
      select2 <= {S{1'b0}};
      slot_b  <= {S{1'b0}};
      slot_c  <= {S{1'b0}};
    end
    else begin
      select0 <= (select0 << 1) | start;
      select1 <= (select1 << 1) | start;
      select2 <= (select2 << 1) | start;
      slot_b  <= select0;
      slot_c  <= slot_b;
    end
  end

  always @(posedge clk) begin
    if (rst_back) begin
      slot_d    <= {S{1'b0}};
      slot_e    <= {S{1'b0}};
      slot_f    <= {S{1'b0}};
      slot_g    <= {S{1'b0}};
      slot_h    <= {S{1'b0}};
      out_valid <= 1'b0;
    end
    else begin
      slot_d    <= slot_c;
      slot_e    <= slot_d;
      slot_f    <= slot_e;
      slot_g    <= slot_f;
      slot_h    <= slot_g;
      out_valid <= slot_h[S-1];
    end
  end

  //----------------------------------------------------------------------------
  // Clock gates
  //----------------------------------------------------------------------------

  wire lane_active = in_valid | (|select0) | (|slot_b) | (|slot_c) | (|slot_d) | (|slot_e) | (|slot_f) | (|slot_g) | (|slot_h);

  wire lane_clk;

  dpe_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_active),
    .rst         (rst_front),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // The copies load through their own gate, so that in_valid drives one gate
  // enable instead of 102 load selects.
  wire copy_clk;

  dpe_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (in_valid),
    .rst         (rst_front),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  //----------------------------------------------------------------------------
  // Distance and weight copies
  //----------------------------------------------------------------------------

  (* keep *) reg [17:0] d0_copy;
  (* keep *) reg [17:0] d1_copy;
  (* keep *) reg [17:0] d2_copy;
  (* keep *) reg [7:0]  w0_mean;
  (* keep *) reg [7:0]  w1_mean;
  (* keep *) reg [7:0]  w2_mean;
  (* keep *) reg [7:0]  w0_score;
  (* keep *) reg [7:0]  w1_score;
  (* keep *) reg [7:0]  w2_score;

  always @(posedge copy_clk) begin
    d0_copy  <= in_d0;
    d1_copy  <= in_d1;
    d2_copy  <= in_d2;
    w0_mean  <= weights[7:0];
    w1_mean  <= weights[15:8];
    w2_mean  <= weights[23:16];
    w0_score <= weights[7:0];
    w1_score <= weights[15:8];
    w2_score <= weights[23:16];
  end

  //----------------------------------------------------------------------------
  // Stage A: candidate distances
  //----------------------------------------------------------------------------

  wire [18*S-1:0] offset0_slot;
  wire [18*S-1:0] offset1_slot;
  wire [18*S-1:0] offset2_slot;

  generate
    for (k = 0; k < S; k = k + 1) begin : g_offset
      localparam HYPOTHESIS = LANE + k * LANES;

      if (HYPOTHESIS < 12) begin : g_used
        assign offset0_slot[18 * k +: 18] = {18{select0[k]}} & hyp[54 * HYPOTHESIS      +: 18];
        assign offset1_slot[18 * k +: 18] = {18{select1[k]}} & hyp[54 * HYPOTHESIS + 18 +: 18];
        assign offset2_slot[18 * k +: 18] = {18{select2[k]}} & hyp[54 * HYPOTHESIS + 36 +: 18];
      end
      else begin : g_unused
        assign offset0_slot[18 * k +: 18] = 18'd0;
        assign offset1_slot[18 * k +: 18] = 18'd0;
        assign offset2_slot[18 * k +: 18] = 18'd0;
      end
    end
  endgenerate

  reg [17:0] offset0;
  reg [17:0] offset1;
  reg [17:0] offset2;
  integer    slot;

  always @(*) begin
    offset0 = 18'd0;
    offset1 = 18'd0;
    offset2 = 18'd0;
    for (slot = 0; slot < S; slot = slot + 1) begin
      offset0 = offset0 | offset0_slot[18 * slot +: 18];
      offset1 = offset1 | offset1_slot[18 * slot +: 18];
      offset2 = offset2 | offset2_slot[18 * slot +: 18];
    end
  end

  reg [18:0] c0_b;
  reg [18:0] c1_b;
  reg [18:0] c2_b;

  always @(posedge lane_clk) begin
    c0_b <= {1'b0, d0_copy} + {1'b0, offset0};
    c1_b <= {1'b0, d1_copy} + {1'b0, offset1};
    c2_b <= {1'b0, d2_copy} + {1'b0, offset2};
  end

  //----------------------------------------------------------------------------
  // Carry-save arithmetic
  //----------------------------------------------------------------------------

  // Full adders across three rows, giving a sum row and a carry row
  function [63:0] compress;
    input [31:0] a;
    input [31:0] b;
    input [31:0] c;
    begin
      compress[31:0]  = a ^ b ^ c;
      compress[63:32] = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
    end
  endfunction

  // Weight times operand in four levels of full adders, left in carry-save
  // form so that the one carry-propagate add is in the next stage's sum.
  function [63:0] multiply;
    input [7:0]  weight;
    input [23:0] operand;
    reg   [31:0] row0;
    reg   [31:0] row1;
    reg   [31:0] row2;
    reg   [31:0] row3;
    reg   [31:0] row4;
    reg   [31:0] row5;
    reg   [31:0] row6;
    reg   [31:0] row7;
    reg   [63:0] level1a;
    reg   [63:0] level1b;
    reg   [63:0] level2a;
    reg   [63:0] level2b;
    reg   [63:0] level3;
    begin
      row0     = {32{weight[0]}} & {8'd0, operand};
      row1     = {32{weight[1]}} & {7'd0, operand, 1'd0};
      row2     = {32{weight[2]}} & {6'd0, operand, 2'd0};
      row3     = {32{weight[3]}} & {5'd0, operand, 3'd0};
      row4     = {32{weight[4]}} & {4'd0, operand, 4'd0};
      row5     = {32{weight[5]}} & {3'd0, operand, 5'd0};
      row6     = {32{weight[6]}} & {2'd0, operand, 6'd0};
      row7     = {32{weight[7]}} & {1'd0, operand, 7'd0};
      level1a  = compress(row0, row1, row2);
      level1b  = compress(row3, row4, row5);
      level2a  = compress(level1a[31:0], level1a[63:32], level1b[31:0]);
      level2b  = compress(level1b[63:32], row6, row7);
      level3   = compress(level2a[31:0], level2a[63:32], level2b[31:0]);
      multiply = compress(level3[31:0], level3[63:32], level2b[63:32]);
    end
  endfunction

  // (u + negative)^2 for an 11-bit ones' complement magnitude u, using the
  // symmetric terms of u^2 once each.
  function [21:0] square;
    input [10:0] u;
    input        negative;
    integer      i;
    integer      j;
    begin
      square = {9'd0, {11{negative}} & u, 1'b0} + {21'd0, negative};
      for (i = 0; i < 11; i = i + 1) begin
        square = square + ({21'd0, u[i]} << (2 * i));
        for (j = i + 1; j < 11; j = j + 1) begin
          square = square + ({21'd0, u[i] & u[j]} << (i + j + 1));
        end
      end
    end
  endfunction

  // Six rows reduced to two in three levels of full adders
  function [63:0] reduce;
    input [31:0] row0;
    input [31:0] row1;
    input [31:0] row2;
    input [31:0] row3;
    input [31:0] row4;
    input [31:0] row5;
    reg   [63:0] level1a;
    reg   [63:0] level1b;
    reg   [63:0] level2;
    begin
      level1a = compress(row0, row1, row2);
      level1b = compress(row3, row4, row5);
      level2  = compress(level1a[31:0], level1a[63:32], level1b[31:0]);
      reduce  = compress(level2[31:0], level2[63:32], level1b[63:32]);
    end
  endfunction

  //----------------------------------------------------------------------------
  // Stage B: weighted sum for the mean
  //----------------------------------------------------------------------------

  wire [63:0] product0 = multiply(w0_mean, {5'd0, c0_b});
  wire [63:0] product1 = multiply(w1_mean, {5'd0, c1_b});
  wire [63:0] product2 = multiply(w2_mean, {5'd0, c2_b});

  wire [63:0] mean_rows = reduce(product0[31:0], product0[63:32], product1[31:0], product1[63:32], product2[31:0], product2[63:32]);

  reg [28:0] mean_sum_c;
  reg [28:0] mean_carry_c;
  reg [18:0] c0_c;
  reg [18:0] c1_c;
  reg [18:0] c2_c;

  always @(posedge lane_clk) begin
    mean_sum_c   <= mean_rows[28:0];
    mean_carry_c <= mean_rows[60:32];
    c0_c         <= c0_b;
    c1_c         <= c1_b;
    c2_c         <= c2_b;
  end

  //----------------------------------------------------------------------------
  // Stage C: mean and differences
  //----------------------------------------------------------------------------

  wire [28:0] mean_sum = mean_sum_c + mean_carry_c;
  wire [20:0] m        = mean_sum[28:8];

  reg [21:0] difference0_d;
  reg [21:0] difference1_d;
  reg [21:0] difference2_d;
  reg [17:0] distance_d;

  always @(posedge lane_clk) begin
    difference0_d <= {3'b000, c0_c} - {1'b0, m};
    difference1_d <= {3'b000, c1_c} - {1'b0, m};
    difference2_d <= {3'b000, c2_c} - {1'b0, m};
    distance_d    <= (|m[20:18]) ? 18'h3FFFF : m[17:0];
  end

  //----------------------------------------------------------------------------
  // Stage D: clamped residuals
  //----------------------------------------------------------------------------

  // A residual r is kept as its sign and u = |r| - sign, the bitwise inverse
  // of a negative difference, so no negation is needed before the square.
  wire        negative0 = difference0_d[21];
  wire        negative1 = difference1_d[21];
  wire        negative2 = difference2_d[21];
  wire [20:0] folded0   = difference0_d[20:0] ^ {21{negative0}};
  wire [20:0] folded1   = difference1_d[20:0] ^ {21{negative1}};
  wire [20:0] folded2   = difference2_d[20:0] ^ {21{negative2}};

  // clamp to 2047, which is u = 2046 for a negative residual
  wire        over0 = (|folded0[20:11]) | (negative0 & (&folded0[10:0]));
  wire        over1 = (|folded1[20:11]) | (negative1 & (&folded1[10:0]));
  wire        over2 = (|folded2[20:11]) | (negative2 & (&folded2[10:0]));

  reg [10:0] u0_e;
  reg [10:0] u1_e;
  reg [10:0] u2_e;
  reg        negative0_e;
  reg        negative1_e;
  reg        negative2_e;
  reg [17:0] distance_e;

  always @(posedge lane_clk) begin
    u0_e        <= over0 ? {10'h3FF, ~negative0} : folded0[10:0];
    u1_e        <= over1 ? {10'h3FF, ~negative1} : folded1[10:0];
    u2_e        <= over2 ? {10'h3FF, ~negative2} : folded2[10:0];
    negative0_e <= negative0;
    negative1_e <= negative1;
    negative2_e <= negative2;
    distance_e  <= distance_d;
  end

  //----------------------------------------------------------------------------
  // Stage E: squares
  //----------------------------------------------------------------------------

  reg [21:0] square0_f;
  reg [21:0] square1_f;
  reg [21:0] square2_f;
  reg [17:0] distance_f;

  always @(posedge lane_clk) begin
    square0_f  <= square(u0_e, negative0_e);
    square1_f  <= square(u1_e, negative1_e);
    square2_f  <= square(u2_e, negative2_e);
    distance_f <= distance_e;
  end

  //----------------------------------------------------------------------------
  // Stage F: weighted squares
  //----------------------------------------------------------------------------

  wire [63:0] term0 = multiply(w0_score, {2'd0, square0_f});
  wire [63:0] term1 = multiply(w1_score, {2'd0, square1_f});
  wire [63:0] term2 = multiply(w2_score, {2'd0, square2_f});

  wire [63:0] score_rows = reduce(term0[31:0], term0[63:32], term1[31:0], term1[63:32], term2[31:0], term2[63:32]);

  reg [31:0] score_sum_g;
  reg [31:0] score_carry_g;
  reg [17:0] distance_g;

  always @(posedge lane_clk) begin
    score_sum_g   <= score_rows[31:0];
    score_carry_g <= score_rows[63:32];
    distance_g    <= distance_f;
  end

  //----------------------------------------------------------------------------
  // Stage G: score
  //----------------------------------------------------------------------------

  // The score add has a stage of its own, because with the compare behind it
  // the stage missed setup at SS after routing.
  reg [31:0] score_h;
  reg [17:0] distance_h;

  always @(posedge lane_clk) begin
    score_h    <= score_sum_g + score_carry_g;
    distance_h <= distance_g;
  end

  //----------------------------------------------------------------------------
  // Stage H: running minimum
  //----------------------------------------------------------------------------

  wire lower = score_h < out_score;

  reg [3:0] index_h;
  integer   position;

  always @(*) begin
    index_h = 4'd0;
    for (position = 0; position < S; position = position + 1) begin
      index_h = index_h | ({4{slot_h[position]}} & slot_index[4 * position +: 4]);
    end
  end

  // Later slots carry higher hypothesis indices, so only a strictly lower
  // score replaces the minimum.
  wire take = slot_h[0] | (|(slot_h & slot_used) & lower);

  always @(posedge lane_clk) begin
    if (take) begin
      out_score    <= score_h;
      out_index    <= index_h;
      out_distance <= distance_h;
    end
  end

endmodule
