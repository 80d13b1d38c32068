//==============================================================================
// dpe_unwrap.v
// Hypothesis lanes and minimum tree
//==============================================================================

module dpe_unwrap #(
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
  output reg  [31:0]  out_score
);

  //----------------------------------------------------------------------------
  // Sizes
  //----------------------------------------------------------------------------

  localparam S = (12 + LANES - 1) / LANES;

  // cycles from in_valid to out_valid
  localparam LATENCY = S + 10;

  //----------------------------------------------------------------------------
  // Reset copy and clock gate
  //----------------------------------------------------------------------------

  (* keep *) reg [0:0] rst_local;

  always @(posedge clk) begin
    rst_local <= rst;
  end

  wire [LANES-1:0] lane_valid;
  reg              compare_valid;

  wire compare_clk;
  wire result_clk;

  dpe_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (lane_valid[0]),
    .rst         (rst_local[0]),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  dpe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .rst         (rst_local[0]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  //----------------------------------------------------------------------------
  // Lanes
  //----------------------------------------------------------------------------

  wire [18*LANES-1:0] lane_distance;
  wire [32*LANES-1:0] lane_score;
  wire [4*LANES-1:0]  lane_index;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      dpe_lane #(
        .LANE  (lane),
        .LANES (LANES)
      ) u_lane (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .in_valid     (in_valid),
        .in_d0        (in_d0),
        .in_d1        (in_d1),
        .in_d2        (in_d2),
        .hyp          (hyp),
        .weights      (weights),
        .out_valid    (lane_valid[lane]),
        .out_distance (lane_distance[18 * lane +: 18]),
        .out_score    (lane_score[32 * lane +: 32]),
        .out_index    (lane_index[4 * lane +: 4])
      );
    end
  endgenerate

  //----------------------------------------------------------------------------
  // Minimum over the lanes
  //----------------------------------------------------------------------------

  // Every pair of lanes is compared at once, and the lane that is lower than
  // all others is selected. The keys {score, index} are unique, so exactly one
  // lane wins and an equal score goes to the lower index. The compares and the
  // select take a stage each, because together they missed setup after global
  // routing, with the long wires from the lanes.
  wire [LANES*LANES-1:0] lower;

  genvar row;
  genvar column;
  generate
    for (row = 0; row < LANES; row = row + 1) begin : g_row
      for (column = 0; column < LANES; column = column + 1) begin : g_column
        if (row < column) begin : g_compare
          assign lower[LANES * row + column] = {lane_score[32 * row +: 32], lane_index[4 * row +: 4]}
                                             < {lane_score[32 * column +: 32], lane_index[4 * column +: 4]};
        end
        else begin : g_unused
          assign lower[LANES * row + column] = 1'b0;
        end
      end
    end
  endgenerate

  //----------------------------------------------------------------------------
  // Compare stage
  //----------------------------------------------------------------------------

  reg [LANES*LANES-1:0] lower_q;
  reg [32*LANES-1:0]    score_q;
  reg [18*LANES-1:0]    distance_q;

  always @(posedge clk) begin
    if (rst_local[0])
      compare_valid <= 1'b0;
    else
      compare_valid <= lane_valid[0];
  end

  always @(posedge compare_clk) begin
    lower_q    <= lower;
    score_q    <= lane_score;
    distance_q <= lane_distance;
  end

  //----------------------------------------------------------------------------
  // Select stage
  //----------------------------------------------------------------------------

  wire [LANES*LANES-1:0] beats;
  wire [LANES-1:0]       winner;

  generate
    for (row = 0; row < LANES; row = row + 1) begin : g_winner
      for (column = 0; column < LANES; column = column + 1) begin : g_beats
        if (column == row) begin : g_self
          assign beats[LANES * row + column] = 1'b1;
        end
        else if (row < column) begin : g_lower
          assign beats[LANES * row + column] = lower_q[LANES * row + column];
        end
        else begin : g_mirror
          assign beats[LANES * row + column] = ~lower_q[LANES * column + row];
        end
      end

      assign winner[row] = &beats[LANES * row +: LANES];
    end
  endgenerate

  reg [31:0] best_score;
  reg [17:0] best_distance;
  integer    lane_number;

  always @(*) begin
    best_score    = 32'd0;
    best_distance = 18'd0;
    for (lane_number = 0; lane_number < LANES; lane_number = lane_number + 1) begin
      best_score    = best_score    | ({32{winner[lane_number]}} & score_q[32 * lane_number +: 32]);
      best_distance = best_distance | ({18{winner[lane_number]}} & distance_q[18 * lane_number +: 18]);
    end
  end

  //----------------------------------------------------------------------------
  // Result
  //----------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_local[0])
      out_valid <= 1'b0;
    else
      out_valid <= compare_valid;
  end

  always @(posedge result_clk) begin
    out_score    <= best_score;
    out_distance <= best_distance;
  end

endmodule
