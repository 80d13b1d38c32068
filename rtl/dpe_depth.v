//==============================================================================
// dpe_depth.v
// Depth pipeline from tap beats to corrected distance
//==============================================================================

module dpe_depth #(
  parameter LANES = 3
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // tap stream
  input  wire [71:0]  s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tuser,
  output wire         s_axis_tready,

  // configuration
  input  wire         enable,
  input  wire         abort,
  input  wire [9:0]   width,
  input  wire [8:0]   height,
  input  wire [17:0]  range0,
  input  wire [17:0]  range1,
  input  wire [17:0]  range2,
  input  wire [23:0]  weights,
  input  wire [647:0] hyp,
  input  wire         drain_busy_in,

  // table bus
  input  wire         tbl_req_wiggle,
  input  wire         tbl_req_column,
  input  wire         tbl_write,
  input  wire [8:0]   tbl_addr,
  input  wire [127:0] tbl_wdata,
  output wire [63:0]  tbl_rdata_wiggle,
  output wire [127:0] tbl_rdata_column,

  // result
  output wire         res_valid,
  output wire [17:0]  res_distance,
  output wire [12:0]  res_amplitude,
  output wire [31:0]  res_score,
  output wire         res_sat,
  output wire [8:0]   res_col,
  output wire         res_first,
  output wire         res_last,
  output wire         res_abort,
  output wire         frame_error,
  output wire         busy
);

  //----------------------------------------------------------------------------
  // Latencies
  //----------------------------------------------------------------------------

  localparam S              = (12 + LANES - 1) / LANES;

  // unit latencies
  localparam INPUT_LATENCY  = 1;
  localparam PHASOR_LATENCY = 1;
  localparam ATAN_LATENCY   = 12;
  localparam SKEW_LATENCY   = 2;
  localparam WIGGLE_LATENCY = 4;
  localparam COLUMN_LATENCY = 1;
  localparam SCALE_LATENCY  = 3;
  localparam UNWRAP_LATENCY = S + 10;

  // Must equal LAT_SQRT in dpe_sqrt, which cannot be read across the hierarchy.
  localparam SQRT_LATENCY   = 8;

  // cycles from the beat 1 handshake to res_valid, 35 at 4 lanes
  localparam RESULT_LATENCY = INPUT_LATENCY + PHASOR_LATENCY + ATAN_LATENCY + SKEW_LATENCY
                            + WIGGLE_LATENCY + COLUMN_LATENCY + SCALE_LATENCY + UNWRAP_LATENCY;

  // tag delays, counted from pix_valid
  localparam COLUMN_AHEAD   = 3;
  localparam PRE_DELAY      = PHASOR_LATENCY + ATAN_LATENCY + WIGGLE_LATENCY - COLUMN_AHEAD;
  localparam TAG_DELAY      = RESULT_LATENCY - INPUT_LATENCY - PRE_DELAY;
  localparam AMP_DELAY      = RESULT_LATENCY - INPUT_LATENCY - PHASOR_LATENCY - SQRT_LATENCY;

  //----------------------------------------------------------------------------
  // Reset copy
  //----------------------------------------------------------------------------

  (* keep *) reg [0:0] rst_local;

  always @(posedge clk) begin
    rst_local <= rst;
  end

  //----------------------------------------------------------------------------
  // Input
  //----------------------------------------------------------------------------

  wire         pix_valid;
  wire [143:0] pix_samples;
  wire [8:0]   pix_col;
  wire         pix_first;
  wire         pix_last;
  wire         pix_sat;
  wire         pix_abort;
  wire         input_busy;
  wire         pipeline_busy;

  dpe_axis_in #(
    .LANES (LANES)
  ) u_input (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .enable        (enable),
    .abort         (abort),
    .width         (width),
    .height        (height),
    .drain_busy    (drain_busy_in | pipeline_busy),
    .pix_valid     (pix_valid),
    .pix_samples   (pix_samples),
    .pix_col       (pix_col),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .pix_sat       (pix_sat),
    .pix_abort     (pix_abort),
    .frame_error   (frame_error),
    .busy          (input_busy)
  );

  //----------------------------------------------------------------------------
  // Phasor, arctangent and amplitude
  //----------------------------------------------------------------------------

  wire        phasor_valid;
  wire [1:0]  phasor_freq;
  wire [12:0] phasor_i;
  wire [12:0] phasor_q;
  wire        amp_valid;
  wire [12:0] amp_i;
  wire [12:0] amp_q;

  dpe_phasor u_phasor (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .pix_valid   (pix_valid),
    .pix_samples (pix_samples),
    .out_valid   (phasor_valid),
    .out_freq    (phasor_freq),
    .out_i       (phasor_i),
    .out_q       (phasor_q),
    .amp_valid   (amp_valid),
    .amp_i       (amp_i),
    .amp_q       (amp_q)
  );

  wire        atan_valid;
  wire [1:0]  atan_freq;
  wire [15:0] atan_phase;

  dpe_atan u_atan (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (phasor_valid),
    .in_freq   (phasor_freq),
    .in_i      (phasor_i),
    .in_q      (phasor_q),
    .out_valid (atan_valid),
    .out_freq  (atan_freq),
    .out_phase (atan_phase)
  );

  wire        sqrt_valid;
  wire [12:0] sqrt_amplitude;

  dpe_sqrt u_sqrt (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (amp_valid),
    .in_i          (amp_i),
    .in_q          (amp_q),
    .out_valid     (sqrt_valid),
    .out_amplitude (sqrt_amplitude)
  );

  //----------------------------------------------------------------------------
  // Phase corrections and scaling
  //----------------------------------------------------------------------------

  wire        wiggle_valid;
  wire [1:0]  wiggle_freq;
  wire [15:0] wiggle_phase;

  dpe_wiggle u_wiggle_corr (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (atan_valid),
    .in_freq   (atan_freq),
    .in_phase  (atan_phase),
    .out_valid (wiggle_valid),
    .out_freq  (wiggle_freq),
    .out_phase (wiggle_phase),
    .tbl_req   (tbl_req_wiggle),
    .tbl_write (tbl_write),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_rdata (tbl_rdata_wiggle)
  );

  // The column unit reads its word 3 cycles ahead of frequency 0, which is
  // one cycle after frequency 0 leaves the arctangent.
  reg pre_valid;

  always @(posedge clk) begin
    if (rst_local[0])
      pre_valid <= 1'b0;
    else
      pre_valid <= atan_valid & (atan_freq == 2'd0);
  end

  wire [12:0] pre_tags;
  wire [8:0]  pre_col = pre_tags[12:4];

  wire        column_valid;
  wire [1:0]  column_freq;
  wire [15:0] column_phase;

  dpe_column u_column_corr (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .pre_valid (pre_valid),
    .pre_col   (pre_col),
    .in_valid  (wiggle_valid),
    .in_freq   (wiggle_freq),
    .in_phase  (wiggle_phase),
    .out_valid (column_valid),
    .out_freq  (column_freq),
    .out_phase (column_phase),
    .tbl_req   (tbl_req_column),
    .tbl_write (tbl_write),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_rdata (tbl_rdata_column)
  );

  wire        scale_valid;
  wire [17:0] scale_d0;
  wire [17:0] scale_d1;
  wire [17:0] scale_d2;

  dpe_scale u_scale (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (column_valid),
    .in_freq   (column_freq),
    .in_phase  (column_phase),
    .range0    (range0),
    .range1    (range1),
    .range2    (range2),
    .out_valid (scale_valid),
    .out_d0    (scale_d0),
    .out_d1    (scale_d1),
    .out_d2    (scale_d2)
  );

  //----------------------------------------------------------------------------
  // Unwrap
  //----------------------------------------------------------------------------

  dpe_unwrap #(
    .LANES (LANES)
  ) u_unwrap (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (scale_valid),
    .in_d0        (scale_d0),
    .in_d1        (scale_d1),
    .in_d2        (scale_d2),
    .hyp          (hyp),
    .weights      (weights),
    .out_valid    (res_valid),
    .out_distance (res_distance),
    .out_score    (res_score)
  );

  //----------------------------------------------------------------------------
  // Pixels in flight
  //----------------------------------------------------------------------------

  // Every pixel and abort token gives exactly one result, so the count of
  // pixels minus results shows whether anything is inside.
  reg [5:0] in_flight;

  always @(posedge clk) begin
    if (rst_local[0])
      in_flight <= 6'd0;
    else
      in_flight <= in_flight + {5'd0, pix_valid} - {5'd0, res_valid};
  end

  assign pipeline_busy = pix_valid | (|in_flight);
  assign busy          = input_busy | pipeline_busy;

  //----------------------------------------------------------------------------
  // Tag and amplitude delay
  //----------------------------------------------------------------------------

  wire tag_clk;

  dpe_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (pipeline_busy),
    .rst         (rst_local[0]),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  wire [12:0] result_tags;

  dpe_delay #(
    .WIDTH (13),
    .DEPTH (PRE_DELAY)
  ) u_pre_delay (
    .clk      (tag_clk),
    .in_data  ({pix_col, pix_first, pix_last, pix_sat, pix_abort}),
    .out_data (pre_tags)
  );

  dpe_delay #(
    .WIDTH (13),
    .DEPTH (TAG_DELAY)
  ) u_tag_delay (
    .clk      (tag_clk),
    .in_data  (pre_tags),
    .out_data (result_tags)
  );

  assign res_col   = result_tags[12:4];
  assign res_first = result_tags[3];
  assign res_last  = result_tags[2];
  assign res_sat   = result_tags[1];
  assign res_abort = result_tags[0];

  dpe_delay #(
    .WIDTH (13),
    .DEPTH (AMP_DELAY)
  ) u_amp_delay (
    .clk      (tag_clk),
    .in_data  (sqrt_amplitude),
    .out_data (res_amplitude)
  );

endmodule
