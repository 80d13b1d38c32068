//==============================================================================
// dpe.v
// Depth engine top level
//==============================================================================

module dpe #(
  parameter LANES = 3
) (
  input  wire         clk,
  input  wire         rst_n,

  // tap stream
  input  wire [71:0]  s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tuser,
  output wire         s_axis_tready,

  // point stream
  output wire         pt_valid,
  output wire [63:0]  pt_data,

  // AHB-Lite
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         hsel,
  input  wire [15:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire         hresp,
  output wire [31:0]  hrdata,

  // test
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  //----------------------------------------------------------------------------
  // Reset synchronizers and tree leaves
  //----------------------------------------------------------------------------

  wire rst_core;
  wire rst_ahb;

  dpe_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  dpe_reset_sync u_reset_ahb (
    .clk       (hclk),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .rst       (rst_ahb)
  );

  (* keep *) reg rst_leaf_depth;
  (* keep *) reg rst_leaf_filter;
  (* keep *) reg rst_leaf_ray;
  (* keep *) reg rst_leaf_regs;
  (* keep *) reg rst_leaf_level;
  (* keep *) reg rst_leaf_ahb;

  always @(posedge clk) begin
    rst_leaf_depth  <= rst_core;
    rst_leaf_filter <= rst_core;
    rst_leaf_ray    <= rst_core;
    rst_leaf_regs   <= rst_core;
    rst_leaf_level  <= rst_core;
  end

  always @(posedge hclk) begin
    rst_leaf_ahb <= rst_ahb;
  end

  // The level is one register behind its leaf, so it falls together with the
  // local reset copies of the units.
  reg core_reset_level;

  always @(posedge clk) begin
    core_reset_level <= rst_leaf_level;
  end

  wire core_reset_hclk;

  dpe_sync #(
    .WIDTH (1)
  ) u_sync_core_reset (
    .clk (hclk),
    .d   (core_reset_level),
    .q   (core_reset_hclk)
  );

  //----------------------------------------------------------------------------
  // Configuration and table bus
  //----------------------------------------------------------------------------

  wire          enable;
  wire          abort;
  wire [9:0]    width;
  wire [8:0]    height;
  wire [12:0]   amp_min;
  wire [31:0]   res_max;
  wire [17:0]   fly_delta;
  wire [3:0]    fly_count;
  wire [17:0]   range0;
  wire [17:0]   range1;
  wire [17:0]   range2;
  wire [23:0]   weights;
  wire [647:0]  hyp;

  wire          tbl_req_wiggle;
  wire          tbl_req_column;
  wire          tbl_req_ray;
  wire          tbl_write;
  wire [8:0]    tbl_addr;
  wire [127:0]  tbl_wdata;
  wire [63:0]   tbl_rdata_wiggle;
  wire [127:0]  tbl_rdata_column;
  wire [63:0]   tbl_rdata_ray;

  wire          frame_error;
  wire          depth_busy;
  wire          filter_busy;
  wire          ray_busy;

  //----------------------------------------------------------------------------
  // Stream handshakes in reset
  //----------------------------------------------------------------------------

  // The unit registers clear through the reset tree, three edges after the
  // assertion. The synchronizer output rises at the assertion itself, so no
  // beat is accepted and no point leaves at any edge after it.
  wire stream_ready;
  wire point_valid;

  assign s_axis_tready = stream_ready & ~rst_core;
  assign pt_valid      = point_valid & ~rst_core;

  //----------------------------------------------------------------------------
  // Depth pipeline
  //----------------------------------------------------------------------------

  wire          res_valid;
  wire [17:0]   res_distance;
  wire [12:0]   res_amplitude;
  wire [31:0]   res_score;
  wire          res_sat;
  wire [8:0]    res_col;
  wire          res_first;
  wire          res_last;
  wire          res_abort;

  dpe_depth #(
    .LANES (LANES)
  ) u_depth (
    .clk              (clk),
    .rst              (rst_leaf_depth),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tready    (stream_ready),
    .enable           (enable),
    .abort            (abort),
    .width            (width),
    .height           (height),
    .range0           (range0),
    .range1           (range1),
    .range2           (range2),
    .weights          (weights),
    .hyp              (hyp),
    .drain_busy_in    (filter_busy | ray_busy),
    .tbl_req_wiggle   (tbl_req_wiggle),
    .tbl_req_column   (tbl_req_column),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata_wiggle (tbl_rdata_wiggle),
    .tbl_rdata_column (tbl_rdata_column),
    .res_valid        (res_valid),
    .res_distance     (res_distance),
    .res_amplitude    (res_amplitude),
    .res_score        (res_score),
    .res_sat          (res_sat),
    .res_col          (res_col),
    .res_first        (res_first),
    .res_last         (res_last),
    .res_abort        (res_abort),
    .frame_error      (frame_error),
    .busy             (depth_busy)
  );

  //----------------------------------------------------------------------------
  // Point stage
  //----------------------------------------------------------------------------

  wire          ray_req;
  wire [8:0]    ray_row;
  wire [8:0]    ray_col;

  wire          emit_valid;
  wire [17:0]   emit_distance;
  wire          emit_amp_low;
  wire          emit_res_high;
  wire          emit_flying;
  wire          emit_saturated;
  wire          emit_first;
  wire          emit_last;
  wire          emit_aborted;

  dpe_filter #(
    .LANES (LANES)
  ) u_filter (
    .clk            (clk),
    .rst            (rst_leaf_filter),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_distance   (res_distance),
    .res_amplitude  (res_amplitude),
    .res_score      (res_score),
    .res_sat        (res_sat),
    .res_col        (res_col),
    .res_first      (res_first),
    .res_last       (res_last),
    .res_abort      (res_abort),
    .amp_min        (amp_min),
    .res_max        (res_max),
    .fly_delta      (fly_delta),
    .fly_count      (fly_count),
    .width          (width),
    .ray_req        (ray_req),
    .ray_row        (ray_row),
    .ray_col        (ray_col),
    .emit_valid     (emit_valid),
    .emit_distance  (emit_distance),
    .emit_amp_low   (emit_amp_low),
    .emit_res_high  (emit_res_high),
    .emit_flying    (emit_flying),
    .emit_saturated (emit_saturated),
    .emit_first     (emit_first),
    .emit_last      (emit_last),
    .emit_aborted   (emit_aborted),
    .busy           (filter_busy)
  );

  dpe_ray u_ray (
    .clk            (clk),
    .rst            (rst_leaf_ray),
    .scan_en        (scan_en),
    .ray_req        (ray_req),
    .ray_row        (ray_row),
    .ray_col        (ray_col),
    .emit_valid     (emit_valid),
    .emit_distance  (emit_distance),
    .emit_amp_low   (emit_amp_low),
    .emit_res_high  (emit_res_high),
    .emit_flying    (emit_flying),
    .emit_saturated (emit_saturated),
    .emit_first     (emit_first),
    .emit_last      (emit_last),
    .emit_aborted   (emit_aborted),
    .tbl_req_ray    (tbl_req_ray),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rdata_ray  (tbl_rdata_ray),
    .pt_valid       (point_valid),
    .pt_data        (pt_data),
    .busy           (ray_busy)
  );

  //----------------------------------------------------------------------------
  // Register access
  //----------------------------------------------------------------------------

  wire          req;
  wire [15:2]   req_addr;
  wire          req_write;
  wire [31:0]   req_wdata;
  wire          ack;
  wire [31:0]   ack_rdata;
  wire          ack_error;

  dpe_ahb u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .rst        (rst_leaf_ahb),
    .core_reset (core_reset_hclk),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error)
  );

  dpe_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk),
    .rst              (rst_leaf_regs),
    .scan_en          (scan_en),
    .req              (req),
    .req_addr         (req_addr),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_error        (ack_error),
    .busy             (depth_busy | filter_busy | ray_busy),
    .frame_error      (frame_error),
    .enable           (enable),
    .abort            (abort),
    .width            (width),
    .height           (height),
    .amp_min          (amp_min),
    .res_max          (res_max),
    .fly_delta        (fly_delta),
    .fly_count        (fly_count),
    .range0           (range0),
    .range1           (range1),
    .range2           (range2),
    .weights          (weights),
    .hyp              (hyp),
    .tbl_req_wiggle   (tbl_req_wiggle),
    .tbl_req_column   (tbl_req_column),
    .tbl_req_ray      (tbl_req_ray),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata_wiggle (tbl_rdata_wiggle),
    .tbl_rdata_column (tbl_rdata_column),
    .tbl_rdata_ray    (tbl_rdata_ray)
  );

  //----------------------------------------------------------------------------
  // Scan
  //----------------------------------------------------------------------------

  // Chains are stitched after synthesis, so the outputs stay low until then.
  assign scan_out = 16'd0;

endmodule
