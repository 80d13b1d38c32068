//==============================================================================
// dpe_tb.v
// Self-checking top-level testbench of dpe
//==============================================================================

`timescale 1ns/1ps

module dpe_tb;

  //============================================================================
  // Register map and constants
  //============================================================================

  localparam [15:0] ADDR_ID      = 16'h0000;
  localparam [15:0] ADDR_CTRL    = 16'h0004;
  localparam [15:0] ADDR_STATUS  = 16'h0008;
  localparam [15:0] ADDR_FRAME   = 16'h000C;
  localparam [15:0] ADDR_AMP_MIN = 16'h0010;
  localparam [15:0] ADDR_RES_MAX = 16'h0014;
  localparam [15:0] ADDR_FLY     = 16'h0018;
  localparam [15:0] ADDR_RANGE0  = 16'h0020;
  localparam [15:0] ADDR_RANGE1  = 16'h0024;
  localparam [15:0] ADDR_RANGE2  = 16'h0028;
  localparam [15:0] ADDR_WEIGHTS = 16'h002C;
  localparam [15:0] ADDR_HYP     = 16'h0100;
  localparam [15:0] ADDR_WIGGLE  = 16'h1000;
  localparam [15:0] ADDR_COLUMN  = 16'h2000;
  localparam [15:0] ADDR_RAY     = 16'h4000;

  localparam [31:0] ID_VALUE     = 32'h44504531;
  localparam [31:0] FRAME_RESET  = 32'h01A80200;

  localparam [1:0]  HTRANS_IDLE   = 2'b00;
  localparam [1:0]  HTRANS_BUSY   = 2'b01;
  localparam [1:0]  HTRANS_NONSEQ = 2'b10;
  localparam [2:0]  HSIZE_WORD    = 3'b010;

  localparam INJECT_NONE = 0;
  localparam INJECT_AHB  = 1;
  localparam INJECT_CORE = 2;

  // hwdata of a master in reset
  localparam [31:0] MASTER_RESET_WDATA = 32'h0000_0AAA;

  localparam CFG_DEPTH   = 8192;
  localparam BEAT_DEPTH  = 16384;
  localparam POINT_DEPTH = 8192;
  localparam SRC_DEPTH   = 32768;
  localparam EXP_DEPTH   = 16384;
  localparam NEVER       = 32'h7FFFFFFF;

  localparam KIND_NORMAL  = 0;
  localparam KIND_ABORTED = 1;

  localparam CASE_WORKLOAD = 0;
  localparam CASE_STALLS   = 1;
  localparam CASE_TABLES   = 2;
  localparam CASE_CORNERS  = 3;
  localparam CASE_SMALL    = 4;
  localparam CASE_FAR      = 5;

  // Bounds of the specification, sections 4 and 6.2
  localparam POINT_STAGE_MAX = 12;
  localparam DEPTH_BOUND     = 40;
  localparam WATCHDOG_CYCLES = 600000;

  //============================================================================
  // Clocks and resets
  //============================================================================

  real period_ns;
  reg  clk;
  reg  hclk;
  reg  rst_n;
  reg  hresetn;

  // The period plusarg is read here so that the clock never starts with a
  // stale value. hclk keeps its own 2.5 ns with an odd phase to clk.
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #(0.3719);
    forever begin
      #(1.25);
      hclk = ~hclk;
    end
  end

  //============================================================================
  // Device under test
  //============================================================================

  reg  [71:0] s_axis_tdata;
  reg         s_axis_tvalid;
  reg         s_axis_tlast;
  reg         s_axis_tuser;
  wire        s_axis_tready;
  wire        pt_valid;
  wire [63:0] pt_data;
  reg         hsel;
  reg  [15:0] haddr;
  reg  [1:0]  htrans;
  reg         hwrite;
  reg  [2:0]  hsize;
  reg  [31:0] hwdata;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  reg         scan_en;
  reg         test_mode;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;

  dpe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .pt_valid      (pt_valid),
    .pt_data       (pt_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  //============================================================================
  // Test vectors
  //============================================================================

  reg [63:0] cfg_mem   [0:CFG_DEPTH-1];
  reg [79:0] beat_mem  [0:BEAT_DEPTH-1];
  reg [63:0] point_mem [0:POINT_DEPTH-1];

  integer cfg_len;
  integer beat_len;
  integer point_len;
  integer frame_w;
  integer frame_h;
  integer frame_px;
  integer frames;
  integer beat_gaps;

  task load_case;
    input integer which;
    integer i;
    reg [31:0] frame_word;
    begin
      for (i = 0; i < CFG_DEPTH; i = i + 1)
        cfg_mem[i] = {64{1'b1}};
      for (i = 0; i < BEAT_DEPTH; i = i + 1)
        beat_mem[i] = 80'h0;
      for (i = 0; i < POINT_DEPTH; i = i + 1)
        point_mem[i] = 64'h0;

      case (which)
        CASE_WORKLOAD: begin
          $readmemh("tests/cases/workload/cfg.hex", cfg_mem);
          $readmemh("tests/cases/workload/beats.hex", beat_mem);
          $readmemh("tests/cases/workload/points.hex", point_mem);
        end
        CASE_STALLS: begin
          $readmemh("tests/cases/stalls/cfg.hex", cfg_mem);
          $readmemh("tests/cases/stalls/beats.hex", beat_mem);
          $readmemh("tests/cases/stalls/points.hex", point_mem);
        end
        CASE_TABLES: begin
          $readmemh("tests/cases/tables/cfg.hex", cfg_mem);
          $readmemh("tests/cases/tables/beats.hex", beat_mem);
          $readmemh("tests/cases/tables/points.hex", point_mem);
        end
        CASE_CORNERS: begin
          $readmemh("tests/cases/corners/cfg.hex", cfg_mem);
          $readmemh("tests/cases/corners/beats.hex", beat_mem);
          $readmemh("tests/cases/corners/points.hex", point_mem);
        end
        CASE_FAR: begin
          $readmemh("tests/cases/far/cfg.hex", cfg_mem);
          $readmemh("tests/cases/far/beats.hex", beat_mem);
          $readmemh("tests/cases/far/points.hex", point_mem);
        end
        default: begin
          $readmemh("tests/cases/small/cfg.hex", cfg_mem);
          $readmemh("tests/cases/small/beats.hex", beat_mem);
          $readmemh("tests/cases/small/points.hex", point_mem);
        end
      endcase

      // end markers
      cfg_len = -1;
      for (i = CFG_DEPTH - 1; i >= 0; i = i - 1)
        if (cfg_mem[i] == 64'h0)
          cfg_len = i;
      beat_len = -1;
      for (i = BEAT_DEPTH - 1; i >= 0; i = i - 1)
        if (beat_mem[i] == {80{1'b1}})
          beat_len = i;
      point_len = -1;
      for (i = POINT_DEPTH - 1; i >= 0; i = i - 1)
        if (point_mem[i] == {64{1'b1}})
          point_len = i;
      if (cfg_len < 1 || beat_len < 2 || point_len < 1) begin
        $display("error: case %0d: cfg.hex, beats.hex or points.hex is missing or has no end line (lengths %0d %0d %0d)",
                 which, cfg_len, beat_len, point_len);
        bench_fail;
      end

      // frame size from the script
      frame_word = FRAME_RESET;
      for (i = 0; i < cfg_len; i = i + 1)
        if (cfg_mem[i][63:56] == 8'h01 && cfg_mem[i][47:32] == ADDR_FRAME)
          frame_word = cfg_mem[i][31:0];
      frame_w = frame_word[9:0];
      frame_h = frame_word[24:16];
      frame_px = frame_w * frame_h;
      frames = point_len / frame_px;
      if (frames < 1 || point_len != frames * frame_px || beat_len != 2 * point_len) begin
        $display("error: case %0d: %0d beats and %0d points do not make whole %0d x %0d frames",
                 which, beat_len, point_len, frame_w, frame_h);
        bench_fail;
      end

      beat_gaps = 0;
      for (i = 0; i < beat_len; i = i + 1)
        if (beat_mem[i][79:74] != 6'd0)
          beat_gaps = beat_gaps + 1;

      // model points against the rules of the point format
      for (i = 0; i < point_len; i = i + 1)
        check_point_format(point_mem[i], i % frame_px, 1'b0);

      $display("case %0d: %0d x %0d, %0d frames, %0d script lines, %0d beats with gaps",
               which, frame_w, frame_h, frames, cfg_len, beat_gaps);
    end
  endtask

  //============================================================================
  // Bench state
  //============================================================================

  reg         monitor_on = 1'b0;
  integer     cycle;
  integer     slot;
  integer     lanes;
  integer     depth_latency;

  // source
  reg  [79:0] src_mem   [0:SRC_DEPTH-1];
  integer     acc_cycle [0:SRC_DEPTH-1];
  integer     src_count;
  integer     src_next;
  integer     src_loaded;
  integer     src_gap;
  integer     src_hold_at;
  integer     src_forbid;
  reg         src_use_gaps;
  reg         src_taken;

  // expected points
  reg  [63:0] exp_word    [0:EXP_DEPTH-1];
  reg         exp_kind    [0:EXP_DEPTH-1];
  reg         exp_flush   [0:EXP_DEPTH-1];
  integer     exp_index   [0:EXP_DEPTH-1];
  integer     exp_own     [0:EXP_DEPTH-1];
  integer     exp_trigger [0:EXP_DEPTH-1];
  integer     exp_segment [0:EXP_DEPTH-1];
  integer     exp_ptr;
  integer     exp_end;
  integer     segment;
  integer     last_point_cycle;
  integer     last_accept_cycle;
  integer     last_abort_cycle;
  integer     point_latency;
  reg         bound_on;

  // reset windows, counted in falling edges of each clock
  integer     core_low_edges;
  integer     core_high_edges;
  integer     ahb_low_edges;
  integer     ahb_high_edges;

  // AHB master; the request flag is set before any process can see it
  reg         req_pending = 1'b0;
  reg         req_write;
  reg  [15:0] req_addr;
  reg  [31:0] req_data;
  reg  [2:0]  req_size;
  integer     req_inject;
  integer     req_inject_at;
  reg  [31:0] ahb_rdata;
  reg         ahb_error;
  reg         ahb_lost;
  integer     ahb_waits;
  integer     ahb_start_cycle;
  integer     ahb_start_beat;
  integer     ahb_end_cycle;
  reg         ahb_ready_before;

  // shadows of what the script and the tests wrote
  reg  [31:0]  reg_shadow    [0:127];
  reg  [31:0]  saved_shadow  [0:127];
  reg  [63:0]  wiggle_shadow [0:255];
  reg          wiggle_known  [0:255];
  reg  [127:0] column_shadow [0:255];
  reg          column_known  [0:255];
  reg  [63:0]  ray_shadow    [0:511];
  reg          ray_known     [0:511];
  reg  [95:0]  staging;

  //============================================================================
  // Verdict
  //============================================================================

  reg failed = 1'b0;

  // $finish lets the time step complete, so the caller is parked and the flag
  // keeps any other process from printing a verdict.
  task bench_fail;
    begin
      if (!failed)
        $display("BENCH FAIL");
      failed = 1'b1;
      $finish;
      #(1000.0);
    end
  endtask

  task bench_pass;
    begin
      if (!failed)
        $display("BENCH PASS");
      $finish;
    end
  endtask

  //============================================================================
  // Point format rules
  //============================================================================

  task check_point_format;
    input [63:0]  word;
    input integer index;
    input         aborted;
    integer column;
    reg     flags;
    begin
      column = index % frame_w;
      flags = |word[52:49] | word[55];
      if (word[63:56] != 8'h00 || word[53] != (index == 0) || word[54] != (column == frame_w - 1)
          || word[48] != !flags || word[55] != aborted) begin
        $display("error: point word %h of point (%0d, %0d) breaks the point format (%0s)",
                 word, index / frame_w, column, aborted ? "aborted" : "normal");
        bench_fail;
      end
      if (aborted && word[47:0] != 48'h0) begin
        $display("error: aborted point (%0d, %0d) has x, y, z = %h", index / frame_w, column, word[47:0]);
        bench_fail;
      end
    end
  endtask

  //============================================================================
  // Stream source and point monitor
  //============================================================================

  // Point latency as the specification (section 6.2) counts it: a point is
  // emitted by the arrival of one pixel, pixel (r + 1, c + 1) inside the frame
  // and pixel (r + 2, 0) for the last column. Its beat-1 accept is cycle 0.
  // Points of the flush have no such pixel and are checked for the slot rate.
  task check_point;
    integer lat;
    integer own;
    integer index;
    begin
      if (exp_ptr >= exp_end) begin
        $display("error: unexpected point %h at cycle %0d, after all %0d expected points", pt_data, cycle, exp_end);
        bench_fail;
      end
      index = exp_index[exp_ptr];
      check_point_format(pt_data, index, exp_kind[exp_ptr] == KIND_ABORTED);
      if (exp_kind[exp_ptr] == KIND_NORMAL) begin
        if (pt_data != exp_word[exp_ptr]) begin
          $display("error: point %0d (%0d, %0d) mismatch: got %h, expected %h",
                   exp_ptr, index / frame_w, index % frame_w, pt_data, exp_word[exp_ptr]);
          bench_fail;
        end

        if (exp_trigger[exp_ptr] >= 0) begin
          lat = cycle - acc_cycle[exp_trigger[exp_ptr]];
          if (point_latency < 0)
            point_latency = lat;
          if (lat != point_latency) begin
            $display("error: point (%0d, %0d) left %0d cycles after the pixel that emits it, other points after %0d",
                     index / frame_w, index % frame_w, lat, point_latency);
            bench_fail;
          end
        end

        if (exp_flush[exp_ptr] && exp_ptr > 0 && exp_flush[exp_ptr - 1]
            && exp_segment[exp_ptr - 1] == exp_segment[exp_ptr] && cycle - last_point_cycle != slot) begin
          $display("error: flush point (%0d, %0d) came %0d cycles after the previous one, not %0d",
                   index / frame_w, index % frame_w, cycle - last_point_cycle, slot);
          bench_fail;
        end

        own = exp_own[exp_ptr];
        lat = cycle - acc_cycle[own];
        if (bound_on && lat > depth_latency + (frame_w + 1) * slot + POINT_STAGE_MAX) begin
          $display("error: point (%0d, %0d) left %0d cycles after its own beat 1, over %0d + (W + 1) x %0d + %0d",
                   index / frame_w, index % frame_w, lat, depth_latency, slot, POINT_STAGE_MAX);
          bench_fail;
        end
      end
      last_point_cycle = cycle;
      exp_ptr = exp_ptr + 1;
    end
  endtask

  // The bench samples on falling edges and drives right after them, so that
  // the order in which the simulator resumes processes on a rising edge never
  // matters. A beat offered in a cycle is taken at the rising edge that ends it.
  always @(negedge clk) begin
    // reset windows
    if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end
    else begin
      core_high_edges = core_high_edges + 1;
      core_low_edges = 0;
    end

    if (monitor_on) begin
      if (core_low_edges >= 1 || core_high_edges <= 4) begin
        if (s_axis_tready || pt_valid) begin
          $display("error: s_axis_tready = %0d, pt_valid = %0d at cycle %0d, in core reset or its release",
                   s_axis_tready, pt_valid, cycle);
          bench_fail;
        end
      end

      if (pt_valid)
        check_point;

      if (cycle > WATCHDOG_CYCLES) begin
        $display("error: watchdog, run not finished after %0d cycles", cycle);
        bench_fail;
      end
    end

    // beat of this cycle; a beat on offer stays until it is taken
    if (!s_axis_tvalid || src_taken) begin
      if (src_loaded != src_next) begin
        src_loaded = src_next;
        src_gap = 0;
        if (src_use_gaps && src_next < src_count)
          src_gap = src_mem[src_next][79:74];
      end
      if (monitor_on && src_next < src_count && src_next < src_hold_at && src_gap == 0) begin
        s_axis_tvalid = 1'b1;
        s_axis_tlast  = src_mem[src_next][73];
        s_axis_tuser  = src_mem[src_next][72];
        s_axis_tdata  = src_mem[src_next][71:0];
      end
      else begin
        // Sideband is driven high and data scrambled while invalid, so that a
        // design that looks at them without s_axis_tvalid fails.
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b1;
        s_axis_tuser  = 1'b1;
        s_axis_tdata  = ~s_axis_tdata;
        if (src_gap > 0)
          src_gap = src_gap - 1;
      end
    end

    // handshake at the rising edge ahead
    src_taken = 1'b0;
    if (monitor_on && s_axis_tvalid && s_axis_tready) begin
      if (src_next >= src_forbid) begin
        $display("error: beat %0d accepted at cycle %0d, where the input must hold s_axis_tready low",
                 src_next, cycle);
        bench_fail;
      end
      acc_cycle[src_next] = cycle;
      last_accept_cycle = cycle;
      src_next = src_next + 1;
      src_taken = 1'b1;
    end

    cycle = cycle + 1;
  end

  // The falling-edge monitor cannot see an assertion between a falling and a
  // rising edge, so every rising edge with rst_n low is checked as well.
  always @(posedge clk) begin
    if (monitor_on && !rst_n && ((s_axis_tvalid && s_axis_tready) || pt_valid)) begin
      $display("error: rising edge after cycle %0d with rst_n asserted: s_axis_tvalid %0d, s_axis_tready %0d, pt_valid %0d",
               cycle, s_axis_tvalid, s_axis_tready, pt_valid);
      bench_fail;
    end
  end

  //============================================================================
  // Source and expected points
  //============================================================================

  task src_add_frame;
    input  integer frame;
    output integer base;
    integer k;
    begin
      base = src_count;
      for (k = 0; k < 2 * frame_px; k = k + 1)
        src_mem[src_count + k] = beat_mem[2 * frame * frame_px + k];
      src_count = src_count + 2 * frame_px;
    end
  endtask

  task src_drop_beat;
    input integer index;
    integer k;
    begin
      for (k = index; k < src_count - 1; k = k + 1)
        src_mem[k] = src_mem[k + 1];
      src_count = src_count - 1;
    end
  endtask

  // A frame of which the first 'accepted' pixels were taken: 'normal' points
  // as the model gives them, then 'aborted' aborted points.
  task add_frame;
    input integer frame;
    input integer base;
    input integer accepted;
    input integer normal;
    input integer aborted;
    integer k;
    begin
      segment = segment + 1;
      for (k = 0; k < normal + aborted; k = k + 1) begin
        exp_word[exp_end] = point_mem[frame * frame_px + k];
        exp_kind[exp_end] = (k < normal) ? KIND_NORMAL : KIND_ABORTED;
        exp_index[exp_end] = k;
        exp_own[exp_end] = base + 2 * k + 1;
        exp_trigger[exp_end] = (k + frame_w + 1 < accepted) ? base + 2 * (k + frame_w + 1) + 1 : -1;
        exp_flush[exp_end] = (accepted == frame_px) && (k + frame_w + 1 >= frame_px);
        exp_segment[exp_end] = segment;
        exp_end = exp_end + 1;
      end
    end
  endtask

  task add_whole_frame;
    input integer frame;
    input integer base;
    begin
      add_frame(frame, base, frame_px, frame_px, 0);
    end
  endtask

  function integer normal_points;
    input integer accepted;
    begin
      normal_points = accepted - frame_w - 1;
      if (normal_points < 0)
        normal_points = 0;
    end
  endfunction

  // The last segment, added whole, turns into an aborted frame of 'accepted'
  // pixels once the abort has landed.
  task abort_last_frame;
    input integer first;
    input integer accepted;
    integer k;
    integer normal;
    begin
      normal = normal_points(accepted);
      if (exp_ptr > first + normal) begin
        $display("error: %0d normal points left before the abort, only %0d pixels had been accepted",
                 exp_ptr - first, accepted);
        bench_fail;
      end
      for (k = normal; k < accepted; k = k + 1)
        exp_kind[first + k] = KIND_ABORTED;
      for (k = 0; k < accepted; k = k + 1)
        exp_flush[first + k] = 1'b0;
      exp_end = first + accepted;
    end
  endtask

  // A pixel counts as accepted with its beat 1, and only beat 1 waits for the
  // slot (interface, section 2).
  task check_spacing;
    input integer base;
    input integer pixels;
    input         exact;
    integer k;
    integer gap;
    begin
      for (k = 1; k < pixels; k = k + 1) begin
        gap = acc_cycle[base + 2 * k + 1] - acc_cycle[base + 2 * k - 1];
        if ((exact && gap != slot) || gap < slot) begin
          $display("error: pixel %0d accepted %0d cycles after the previous one, slot is %0d", k, gap, slot);
          bench_fail;
        end
      end
    end
  endtask

  //============================================================================
  // Waiting
  //============================================================================

  // Every wait ends a quarter period after a falling edge, so that the main
  // sequence never races the monitor.
  task wait_cycles;
    input integer count;
    begin
      repeat (count) @(negedge clk);
      #(period_ns / 4.0);
    end
  endtask

  task wait_accepted;
    input integer index;
    input integer limit;
    integer waited;
    begin
      waited = 0;
      while (src_next <= index) begin
        wait_cycles(1);
        waited = waited + 1;
        if (waited > limit) begin
          $display("error: beat %0d not accepted within %0d cycles (next beat %0d, s_axis_tready %0d)",
                   index, limit, src_next, s_axis_tready);
          bench_fail;
        end
      end
    end
  endtask

  task wait_points;
    input integer limit;
    integer waited;
    begin
      waited = 0;
      while (exp_ptr < exp_end) begin
        wait_cycles(1);
        waited = waited + 1;
        if (waited > limit) begin
          $display("error: %0d of %0d points arrived within %0d cycles, next beat %0d of %0d",
                   exp_ptr, exp_end, limit, src_next, src_count);
          bench_fail;
        end
      end
    end
  endtask

  // STATUS.busy must be high while a point is owed and fall soon after the
  // last one. An abort token or a dropped beat keeps the engine busy for one
  // pass of the pipeline without any point.
  task check_busy;
    input busy;
    integer quiet;
    reg     owed;
    begin
      owed = exp_ptr < exp_end && exp_own[exp_ptr] < ahb_start_beat;
      quiet = last_point_cycle + 16;
      if (quiet < last_accept_cycle + depth_latency + POINT_STAGE_MAX + 16)
        quiet = last_accept_cycle + depth_latency + POINT_STAGE_MAX + 16;
      if (quiet < last_abort_cycle + depth_latency + POINT_STAGE_MAX + 16)
        quiet = last_abort_cycle + depth_latency + POINT_STAGE_MAX + 16;
      if (!busy && owed) begin
        $display("error: STATUS.busy read 0 while the point of accepted pixel %0d is still to come", exp_index[exp_ptr]);
        bench_fail;
      end
      if (busy && !owed && ahb_start_cycle > quiet) begin
        $display("error: STATUS.busy still 1, %0d cycles after the last point", ahb_start_cycle - last_point_cycle);
        bench_fail;
      end
    end
  endtask

  task wait_idle;
    input integer limit;
    integer waited;
    reg     busy;
    begin
      busy = 1'b1;
      waited = 0;
      while (busy) begin
        reg_read(ADDR_STATUS);
        busy = ahb_rdata[0];
        check_busy(busy);
        waited = waited + 1;
        if (waited > limit) begin
          $display("error: STATUS.busy did not fall within %0d reads", limit);
          bench_fail;
        end
      end
    end
  endtask

  task wait_point_count;
    input integer count;
    input integer limit;
    integer waited;
    begin
      waited = 0;
      while (exp_ptr < count) begin
        wait_cycles(1);
        waited = waited + 1;
        if (waited > limit) begin
          $display("error: %0d of %0d points arrived within %0d cycles", exp_ptr, count, limit);
          bench_fail;
        end
      end
    end
  endtask

  task write_abort;
    begin
      reg_write(ADDR_CTRL, 32'h3);
      last_abort_cycle = ahb_end_cycle;
    end
  endtask

  task finish_stream;
    input integer limit;
    begin
      wait_points(limit);
      wait_cycles(200);
      wait_idle(40);
      reg_read(ADDR_STATUS);
      if (ahb_rdata != {24'h0, lanes[3:0], 4'h0}) begin
        $display("error: STATUS reads %h at the end of the run", ahb_rdata);
        bench_fail;
      end
      if (exp_ptr != exp_end) begin
        $display("error: %0d points expected, %0d seen", exp_end, exp_ptr);
        bench_fail;
      end
    end
  endtask

  //============================================================================
  // AHB master
  //============================================================================

  // One transfer. The bus is driven 0.2 ns after a falling edge of hclk and
  // the slave is sampled on falling edges. With 'inject' set, a reset of that
  // domain is asserted in data-phase cycle 'inject_at'; an AHB reset abandons
  // the transfer. The master runs as a process of its own, so that its code
  // is not repeated at every call.
  task ahb_transfer;
    input         write;
    input [15:0]  addr;
    input [31:0]  data;
    input [2:0]   size;
    input integer inject;
    input integer inject_at;
    begin
      req_write = write;
      req_addr = addr;
      req_data = data;
      req_size = size;
      req_inject = inject;
      req_inject_at = inject_at;
      req_pending = 1'b1;
      wait (!req_pending);
    end
  endtask

  always begin : master
    integer waits;
    reg     done;
    reg     first_error;

    wait (req_pending);
    ahb_lost = 1'b0;
    ahb_error = 1'b0;
    ahb_rdata = 32'h0;

    // address phase
    @(negedge hclk);
    #(0.2);
    hsel   = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr  = req_addr;
    hwrite = req_write;
    hsize  = req_size;
    ahb_start_cycle = cycle;
    ahb_start_beat = src_next;
    waits = 0;
    while (!hreadyout) begin
      waits = waits + 1;
      if (waits > 200) begin
        $display("error: address phase to %h not taken, hreadyout low", req_addr);
        bench_fail;
      end
      @(negedge hclk);
      #(0.2);
    end

    // data phase, with the address bus scrambled; a master reset since the
    // address phase drives nothing
    @(negedge hclk);
    #(0.2);
    if (hresetn) begin
      htrans = HTRANS_IDLE;
      haddr  = ~req_addr;
      hwrite = ~req_write;
      hsize  = 3'b000;
      hwdata = req_write ? req_data : ~req_data;
    end
    first_error = 1'b0;
    done = 1'b0;
    waits = 0;
    while (!done) begin
      if (req_inject != INJECT_NONE && waits == req_inject_at) begin
        #(0.4);
        if (req_inject == INJECT_AHB) begin
          hresetn = 1'b0;
          hsel    = 1'b0;
          htrans  = HTRANS_IDLE;
          ahb_lost = 1'b1;
          done = 1'b1;
        end
        else
          rst_n = 1'b0;
        req_inject_at = -1;
      end
      else if (!hresetn) begin
        // reset by the process of a master that resets asynchronously
        ahb_lost = 1'b1;
        done = 1'b1;
      end
      else if (hreadyout) begin
        done = 1'b1;
        ahb_error = hresp;
        ahb_rdata = hrdata;
        if (hresp != first_error) begin
          $display("error: response to %h: hresp %0d in the last cycle, %0d in the one before", req_addr, hresp, first_error);
          bench_fail;
        end
        // zero read data on an OKAY write
        if (req_write && !hresp && hrdata != 32'h0) begin
          $display("error: OKAY to the write of %h carries hrdata %h, zero expected", req_addr, hrdata);
          bench_fail;
        end
      end
      else begin
        if (first_error) begin
          $display("error: ERROR response to %h not completed in its second cycle", req_addr);
          bench_fail;
        end
        first_error = hresp;
        waits = waits + 1;
        if (waits > 200) begin
          $display("error: no response to the access of %h within 200 hclk cycles", req_addr);
          bench_fail;
        end
        @(negedge hclk);
        #(0.2);
      end
    end
    ahb_waits = waits;
    ahb_end_cycle = cycle;
    req_pending = 1'b0;
  end

  task reg_write;
    input [15:0] addr;
    input [31:0] data;
    begin
      ahb_transfer(1'b1, addr, data, HSIZE_WORD, INJECT_NONE, 0);
      if (ahb_error) begin
        $display("error: write of %h to %h got ERROR", data, addr);
        bench_fail;
      end
      shadow_write(addr, data);
    end
  endtask

  task reg_write_error;
    input [15:0] addr;
    input [31:0] data;
    begin
      ahb_transfer(1'b1, addr, data, HSIZE_WORD, INJECT_NONE, 0);
      if (!ahb_error) begin
        $display("error: write of %h to %h got OKAY, ERROR expected", data, addr);
        bench_fail;
      end
    end
  endtask

  task reg_read;
    input [15:0] addr;
    begin
      ahb_transfer(1'b0, addr, 32'h0, HSIZE_WORD, INJECT_NONE, 0);
      if (ahb_error) begin
        $display("error: read of %h got ERROR", addr);
        bench_fail;
      end
    end
  endtask

  task reg_check;
    input [15:0] addr;
    input [31:0] expected;
    begin
      reg_read(addr);
      if (ahb_rdata !== expected) begin
        $display("error: read of %h returned %h, expected %h", addr, ahb_rdata, expected);
        bench_fail;
      end
    end
  endtask

  task reg_read_error;
    input [15:0] addr;
    begin
      ahb_transfer(1'b0, addr, 32'h0, HSIZE_WORD, INJECT_NONE, 0);
      if (!ahb_error) begin
        $display("error: read of %h got OKAY, ERROR expected", addr);
        bench_fail;
      end
    end
  endtask

  //============================================================================
  // AHB monitor
  //============================================================================

  // The bus as driven after the previous falling edge was sampled at the
  // rising edge in between, so an IDLE or BUSY transfer taken there is
  // answered in the cycle seen now.
  always @(negedge hclk) begin
    if (!hresetn) begin
      ahb_low_edges = ahb_low_edges + 1;
      ahb_high_edges = 0;
    end
    else begin
      ahb_high_edges = ahb_high_edges + 1;
      ahb_low_edges = 0;
    end

    if (monitor_on) begin
      if (!hresetn) begin
        if (!hreadyout || hresp) begin
          $display("error: hreadyout = %0d, hresp = %0d in AHB reset", hreadyout, hresp);
          bench_fail;
        end
      end
      else if (ahb_ready_before && (!hsel || !htrans[1]) && (!hreadyout || hresp)) begin
        $display("error: IDLE or BUSY transfer answered with hreadyout = %0d, hresp = %0d", hreadyout, hresp);
        bench_fail;
      end
    end
    ahb_ready_before = hreadyout;
  end

  //============================================================================
  // Register script and shadows
  //============================================================================

  function is_register;
    input [15:0] addr;
    begin
      is_register = addr <= ADDR_WEIGHTS && addr != 16'h001C
                    || addr >= ADDR_HYP && addr <= 16'h01BC && addr[3:2] != 2'b11;
    end
  endfunction

  function [31:0] reg_mask;
    input [15:0] addr;
    begin
      case (addr)
        ADDR_ID:      reg_mask = 32'hFFFFFFFF;
        ADDR_CTRL:    reg_mask = 32'h00000001;
        ADDR_STATUS:  reg_mask = 32'h000000F3;
        ADDR_FRAME:   reg_mask = 32'h01FF03FF;
        ADDR_AMP_MIN: reg_mask = 32'h00001FFF;
        ADDR_RES_MAX: reg_mask = 32'hFFFFFFFF;
        ADDR_FLY:     reg_mask = 32'h0F03FFFF;
        ADDR_WEIGHTS: reg_mask = 32'h00FFFFFF;
        default:      reg_mask = 32'h0003FFFF;
      endcase
    end
  endfunction

  function [31:0] reg_reset;
    input [15:0] addr;
    begin
      case (addr)
        ADDR_ID:      reg_reset = ID_VALUE;
        ADDR_STATUS:  reg_reset = {24'h0, lanes[3:0], 4'h0};
        ADDR_FRAME:   reg_reset = FRAME_RESET;
        ADDR_RES_MAX: reg_reset = 32'hFFFFFFFF;
        default:      reg_reset = 32'h0;
      endcase
    end
  endfunction

  task shadow_reset;
    integer i;
    begin
      for (i = 0; i < 128; i = i + 1)
        reg_shadow[i] = reg_reset(i * 4);
    end
  endtask

  task shadow_write;
    input [15:0] addr;
    input [31:0] data;
    reg   [1:0]  part;
    begin
      part = addr[3:2];
      if (addr < 16'h0200) begin
        if (addr == ADDR_CTRL)
          reg_shadow[1] = {31'h0, data[0]};
        else if (addr != ADDR_STATUS && addr != ADDR_ID)
          reg_shadow[addr[8:2]] = data & reg_mask(addr);
      end
      else if (addr[15:11] == 5'b00010) begin
        if (part[0]) begin
          wiggle_shadow[addr[10:3]] = {data, staging[31:0]};
          wiggle_known[addr[10:3]] = 1'b1;
        end
        else
          staging[31:0] = data;
      end
      else if (addr[15:12] == 4'h2) begin
        if (part == 2'd3) begin
          column_shadow[addr[11:4]] = {data, staging};
          column_known[addr[11:4]] = 1'b1;
        end
        else
          staging[32 * part +: 32] = data;
      end
      else if (addr[15:12] == 4'h4) begin
        if (part[0]) begin
          ray_shadow[addr[11:3]] = {data, staging[31:0]};
          ray_known[addr[11:3]] = 1'b1;
        end
        else
          staging[31:0] = data;
      end
    end
  endtask

  task run_script;
    integer i;
    reg [7:0]  op;
    reg [15:0] addr;
    reg [31:0] data;
    begin
      for (i = 0; i < cfg_len; i = i + 1) begin
        op = cfg_mem[i][63:56];
        addr = cfg_mem[i][47:32];
        data = cfg_mem[i][31:0];
        case (op)
          8'h01: reg_write(addr, data);
          8'h02: reg_check(addr, data);
          8'h03: reg_read_error(addr);
          8'h04: reg_write_error(addr, data);
          default: begin
            $display("error: script line %0d has op %h", i, op);
            bench_fail;
          end
        endcase
      end
    end
  endtask

  task check_registers;
    input reset_values;
    integer i;
    begin
      for (i = 0; i < 128; i = i + 1)
        if (is_register(i * 4) && (reset_values || i != 2))
          reg_check(i * 4, reset_values ? reg_reset(i * 4) : reg_shadow[i]);
    end
  endtask

  // Non-reset values in every writable register, read back through the masks
  task write_all_registers;
    integer i;
    reg [31:0] value;
    begin
      for (i = 0; i < 128; i = i + 1)
        if (is_register(i * 4) && i > 2) begin
          value = 32'h9E3779B9 * (i + 7);
          reg_write(i * 4, value);
          reg_check(i * 4, value & reg_mask(i * 4));
        end
    end
  endtask

  task check_tables_kept;
    integer i;
    integer found;
    begin
      found = 0;
      for (i = 0; i < 256; i = i + 1)
        if (wiggle_known[i] && (i % 37 == 5 || found == 0)) begin
          reg_check(ADDR_WIGGLE + 8 * i, wiggle_shadow[i][31:0]);
          reg_check(ADDR_WIGGLE + 8 * i + 4, wiggle_shadow[i][63:32]);
          found = found + 1;
        end
      for (i = 0; i < 256; i = i + 1)
        if (column_known[i] && i % 3 == 1) begin
          reg_check(ADDR_COLUMN + 16 * i, column_shadow[i][31:0]);
          reg_check(ADDR_COLUMN + 16 * i + 12, column_shadow[i][127:96]);
          found = found + 1;
        end
      for (i = 0; i < 512; i = i + 1)
        if (ray_known[i] && i % 5 == 1) begin
          reg_check(ADDR_RAY + 8 * i + 4, ray_shadow[i][63:32]);
          found = found + 1;
        end
      if (found < 3) begin
        $display("error: the script wrote too few table words to check them after a reset");
        bench_fail;
      end
    end
  endtask

  //============================================================================
  // Resets
  //============================================================================

  task release_core;
    input real low_ns;
    begin
      #(low_ns);
      rst_n = 1'b1;
    end
  endtask

  // Reads ID from the first hclk cycle after the core reset ends: ERROR while
  // the release is seen in the hclk domain, then OKAY for good.
  task read_through_release;
    integer errors;
    integer released_cycle;
    begin
      released_cycle = cycle;
      read_id_after_reset(8, errors);
      if (errors == 0) begin
        $display("error: an access in the first cycle after the core reset got OKAY, ERROR expected");
        bench_fail;
      end
      $display("core reset: %0d ERROR responses during the release, OKAY %0d cycles after it",
               errors, ahb_start_cycle - released_cycle);
    end
  endtask

  // Reads ID until it gets OKAY, and fails after more than 'limit' ERROR
  // responses
  task read_id_after_reset;
    input  integer limit;
    output integer errors;
    integer released_cycle;
    begin
      released_cycle = cycle;
      errors = 0;
      ahb_error = 1'b1;
      while (ahb_error) begin
        ahb_transfer(1'b0, ADDR_ID, 32'h0, HSIZE_WORD, INJECT_NONE, 0);
        if (ahb_error)
          errors = errors + 1;
        else if (ahb_rdata != ID_VALUE) begin
          $display("error: ID reads %h after the core reset", ahb_rdata);
          bench_fail;
        end
        if (errors > limit) begin
          $display("error: accesses still get ERROR %0d cycles after the core reset ended", cycle - released_cycle);
          bench_fail;
        end
      end
    end
  endtask

  // Holds hresetn low past two rising edges of hclk, then lines up the next
  // access so that its address phase falls on the fifth edge after the
  // release, the first one after the release of the reset tree.
  task release_ahb;
    begin
      #(5.9);
      hresetn = 1'b1;
      repeat (4) @(posedge hclk);
    end
  endtask

  task pulse_ahb_reset;
    begin
      @(negedge hclk);
      #(0.9);
      hresetn = 1'b0;
      hsel    = 1'b0;
      htrans  = HTRANS_IDLE;
      release_ahb;
    end
  endtask

  //============================================================================
  // Runs
  //============================================================================

  task test_stream;
    input integer which;
    integer f;
    integer base;
    integer first;
    integer count;
    real    per_pixel;
    begin
      src_use_gaps = (which == CASE_STALLS);
      bound_on = (beat_gaps == 0);
      if (which == CASE_STALLS && beat_gaps == 0) begin
        $display("error: the stalls case has no gaps in its beats");
        bench_fail;
      end
      if (which != CASE_STALLS && beat_gaps != 0) begin
        $display("error: the beats of a gapless case have %0d gaps", beat_gaps);
        bench_fail;
      end

      for (f = 0; f < frames; f = f + 1) begin
        src_add_frame(f, base);
        if (f == 0)
          first = base;
        add_whole_frame(f, base);
      end
      src_hold_at = NEVER;

      // busy in mid-frame
      wait_accepted(first + frame_px, 100000);
      reg_read(ADDR_STATUS);
      if (ahb_rdata[1:0] != 2'b01) begin
        $display("error: STATUS reads %h in mid-frame, busy without frame_error expected", ahb_rdata);
        bench_fail;
      end

      finish_stream(100000);

      count = frames * frame_px;
      check_spacing(first, count, beat_gaps == 0);
      if (point_latency < 0 || point_latency > DEPTH_BOUND + POINT_STAGE_MAX) begin
        $display("error: point latency %0d, bound %0d", point_latency, DEPTH_BOUND + POINT_STAGE_MAX);
        bench_fail;
      end
      // throughput from the beat 1 of the first pixel to that of the last
      if (which == CASE_WORKLOAD) begin
        per_pixel = (acc_cycle[first + 2 * count - 1] - acc_cycle[first + 1]) * 1.0 / (count - 1);
        $display("FIGURE cycles_per_pixel %0.3f", per_pixel);
        $display("FIGURE point_latency %0d", point_latency);
      end
    end
  endtask

  task test_core_reset;
    integer b0;
    integer b1;
    begin
      require_small;
      bound_on = 1'b1;

      // core reset in mid-traffic
      src_add_frame(0, b0);
      add_whole_frame(0, b0);
      src_add_frame(1, b1);
      src_hold_at = NEVER;
      wait_accepted(b0 + 2 * (frame_w + 5), 10000);
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, HSIZE_WORD, INJECT_CORE, 0);
      if (!ahb_error) begin
        $display("error: an access waiting while the core entered reset got OKAY");
        bench_fail;
      end
      wait_cycles(4);
      exp_end = exp_ptr;
      reg_read_error(ADDR_ID);
      reg_write_error(ADDR_AMP_MIN, 32'h00000123);
      // rst_n has been low since the injected access: 4 core cycles and two
      // AHB transfers of at least 2 hclk cycles each, well over 2 core cycles
      release_core(1.3);
      read_through_release;
      shadow_reset;
      check_registers(1'b1);
      check_tables_kept;

      // core reset with every gate idle
      write_all_registers;
      wait_cycles(64);
      @(posedge clk);
      #(0.29);
      rst_n = 1'b0;
      release_core(2.3 * period_ns);
      wait_cycles(30);
      check_registers(1'b1);
      check_tables_kept;

      // short resets across a table read
      sweep_table_read_reset;
      check_registers(1'b1);

      // the rest of frame 0 is discarded, frame 1 comes whole
      if (src_next >= b1) begin
        $display("error: frame 1 started while the engine was off");
        bench_fail;
      end
      add_whole_frame(1, b1);
      run_script;
      finish_stream(20000);

      // short resets across table writes, engine off
      save_registers;
      reg_write(ADDR_CTRL, 32'h0);
      wait_idle(40);
      sweep_table_write_reset;
      restore_registers;

      // short resets in mid-frame, a beat on offer in every cycle
      reg_write(ADDR_CTRL, 32'h1);
      sweep_stream_reset;
      src_add_frame(1, b1);
      add_whole_frame(1, b1);
      finish_stream(20000);
    end
  endtask

  task save_registers;
    integer i;
    begin
      for (i = 0; i < 128; i = i + 1)
        saved_shadow[i] = reg_shadow[i];
    end
  endtask

  // The saved configuration, after a core reset has cleared it
  task restore_registers;
    integer i;
    begin
      shadow_reset;
      for (i = 3; i < 128; i = i + 1)
        if (is_register(i * 4) && saved_shadow[i] != reg_reset(i * 4))
          reg_write(i * 4, saved_shadow[i]);
    end
  endtask

  // Core resets of 4 cycles swept in 250 ps steps across the write of the top
  // part of a word in each table, from its address phase to past its response. A write answered with OKAY must be in the
  // table after the reset. One answered with ERROR leaves the old word or the
  // new one, never a mix.
  task sweep_table_write_reset;
    integer table_index;
    integer step;
    integer parts;
    integer part;
    integer okays;
    integer errors;
    integer release_errors;
    reg         top_error;
    reg [15:0]  base;
    reg [127:0] mask;
    reg [127:0] old_word;
    reg [127:0] new_word;
    reg [127:0] word;
    begin
      okays = 0;
      errors = 0;
      for (table_index = 0; table_index < 3; table_index = table_index + 1) begin
        case (table_index)
          0:       begin base = ADDR_WIGGLE + 8 * 9;          parts = 2; end
          1:       begin base = ADDR_COLUMN + 16 * 5;         parts = 4; end
          default: begin base = ADDR_RAY + 8 * (32 * 3 + 7);  parts = 2; end
        endcase
        mask = (parts == 4) ? ~128'h0 : {64'h0, ~64'h0};
        old_word = {4{32'hC3A5_0F1E}} & mask;
        for (part = 0; part < parts; part = part + 1)
          reg_write(base + 4 * part, old_word[32 * part +: 32]);

        for (step = 0; step < 81; step = step + 1) begin
          new_word = {4{32'h9E37_79B9 * (step + 3 * table_index + 1)}} ^ {32'h1, 32'h2, 32'h3, 32'h4};
          new_word = new_word & mask;
          for (part = 0; part < parts - 1; part = part + 1)
            reg_write(base + 4 * part, new_word[32 * part +: 32]);
          fork
            ahb_transfer(1'b1, base + 4 * (parts - 1), new_word[32 * (parts - 1) +: 32], HSIZE_WORD, INJECT_NONE, 0);
            begin
              @(negedge hclk);
              #(1.2 + 0.25 * step);
              rst_n = 1'b0;
              #(4.0 * period_ns);
              rst_n = 1'b1;
            end
          join
          top_error = ahb_error;
          read_id_after_reset(11, release_errors);

          word = 128'h0;
          for (part = 0; part < parts; part = part + 1) begin
            reg_read(base + 4 * part);
            word[32 * part +: 32] = ahb_rdata;
          end
          if (!top_error && word != new_word) begin
            $display("error: core reset %0.2f ns into the write of %h: OKAY, but the word reads %h, %h written",
                     1.0 + 0.25 * step, base + 4 * (parts - 1), word, new_word);
            bench_fail;
          end
          if (top_error && word != new_word && word != old_word) begin
            $display("error: core reset %0.2f ns into the write of %h: ERROR, and the word reads %h, neither %h nor %h",
                     1.0 + 0.25 * step, base + 4 * (parts - 1), word, old_word, new_word);
            bench_fail;
          end
          if (top_error)
            errors = errors + 1;
          else
            okays = okays + 1;
          old_word = word;
        end

        // the shadows learn the last word
        for (part = 0; part < parts; part = part + 1)
          shadow_write(base + 4 * part, old_word[32 * part +: 32]);
      end
      if (okays == 0 || errors == 0) begin
        $display("error: the table write sweep gave %0d OKAY and %0d ERROR, so it missed the writes", okays, errors);
        bench_fail;
      end
      $display("table write reset sweep: %0d OKAY, %0d ERROR", okays, errors);
    end
  endtask

  // Core resets of 2 to 6 cycles in mid-frame, at five phases of the clock.
  // The rising-edge monitor fails a beat taken or a point seen after the
  // assertion, and the points owed are dropped at the assertion, so a point
  // after it is unexpected as well.
  task sweep_stream_reset;
    integer k;
    integer base;
    integer hold;
    integer live;
    integer release_errors;
    real    phase;
    begin
      live = 0;
      src_hold_at = NEVER;
      for (k = 0; k < 10; k = k + 1) begin
        phase = 0.05 + 0.2 * (k % 5);
        hold = 2 + (3 * k) % 5;
        src_add_frame(0, base);
        add_whole_frame(0, base);
        wait_accepted(base + 2 * (3 * frame_w + 3) + k % 2, 10000);
        @(posedge clk);
        #(phase * period_ns);
        if (cycle - last_accept_cycle <= 2 && cycle - last_point_cycle <= 2 * slot)
          live = live + 1;
        rst_n = 1'b0;
        exp_end = exp_ptr;
        #(hold * period_ns);
        rst_n = 1'b1;
        read_id_after_reset(11, release_errors);
        restore_registers;
        reg_write(ADDR_CTRL, 32'h1);
      end
      if (live != 10) begin
        $display("error: only %0d of 10 core resets came while beats were taken and points left", live);
        bench_fail;
      end
    end
  endtask

  // Asserts rst_n 'offset' core cycles into the transfer that starts with it,
  // for the specification's minimum of 2 cycles.
  task pulse_core_reset;
    input integer offset;
    begin
      @(negedge hclk);
      #(0.2);
      repeat (offset) @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1'b0;
      #(2.0 * period_ns);
      rst_n = 1'b1;
    end
  endtask

  // Short core resets swept across a wiggling-table read. Each read gets
  // ERROR, or OKAY with the word as written, and never the data left on the
  // table bus by a read that the reset cut off.
  task sweep_table_read_reset;
    integer k;
    integer bin;
    integer other;
    integer errors;
    integer reads;
    begin
      bin = -1;
      other = -1;
      for (k = 255; k >= 0; k = k - 1)
        if (wiggle_known[k] && wiggle_shadow[k][31:0] != 32'h0)
          bin = k;
      for (k = 255; k >= 0; k = k - 1)
        if (bin >= 0 && wiggle_known[k] && wiggle_shadow[k][31:0] != wiggle_shadow[bin][31:0])
          other = k;
      if (other < 0) begin
        $display("error: the script wrote no two distinct wiggling words for the reset sweep");
        bench_fail;
      end

      errors = 0;
      reads = 0;
      for (k = 0; k < 32; k = k + 1) begin
        reg_check(ADDR_WIGGLE + 8 * other, wiggle_shadow[other][31:0]);
        fork
          ahb_transfer(1'b0, ADDR_WIGGLE + 8 * bin, 32'h0, HSIZE_WORD, INJECT_NONE, 0);
          pulse_core_reset(k);
        join
        if (ahb_error)
          errors = errors + 1;
        else if (ahb_rdata != wiggle_shadow[bin][31:0]) begin
          $display("error: core reset %0d cycles into a read of wiggling bin %0d: OKAY with %h, %h written",
                   k, bin, ahb_rdata, wiggle_shadow[bin][31:0]);
          bench_fail;
        end
        else
          reads = reads + 1;
        wait_cycles(24);
      end
      if (errors == 0 || reads == 0) begin
        $display("error: the reset sweep gave %0d ERROR and %0d OKAY reads, so it missed the read", errors, reads);
        bench_fail;
      end
      $display("table read reset sweep: %0d ERROR, %0d OKAY", errors, reads);
    end
  endtask

  task sweep_register_write;
    integer k;
    integer limit;
    reg [31:0] old_value;
    reg [31:0] new_value;
    integer olds;
    integer news;
    begin
      old_value = 32'h3C5A96E1;
      new_value = ~old_value;
      olds = 0;
      news = 0;
      reg_write(ADDR_RES_MAX, old_value);
      limit = ahb_waits + 1;
      for (k = 0; k <= limit; k = k + 1) begin
        reg_write(ADDR_RES_MAX, old_value);
        ahb_transfer(1'b1, ADDR_RES_MAX, new_value, HSIZE_WORD, INJECT_AHB, k);
        if (ahb_lost)
          release_ahb;
        reg_read(ADDR_RES_MAX);
        if (ahb_rdata == old_value)
          olds = olds + 1;
        else if (ahb_rdata == new_value)
          news = news + 1;
        else begin
          $display("error: AHB reset in cycle %0d of a write left RES_MAX = %h, neither %h nor %h",
                   k, ahb_rdata, old_value, new_value);
          bench_fail;
        end
        if (k == 0 && ahb_rdata != old_value) begin
          $display("error: a write abandoned in its first data cycle reached RES_MAX");
          bench_fail;
        end
      end
      if (ahb_rdata != new_value) begin
        $display("error: a write completed before the AHB reset was lost");
        bench_fail;
      end
      $display("RES_MAX sweep: %0d old, %0d new", olds, news);
    end
  endtask

  task write_column_word;
    input [7:0]   word;
    input [127:0] value;
    begin
      reg_write(ADDR_COLUMN + 16 * word, value[31:0]);
      reg_write(ADDR_COLUMN + 16 * word + 4, value[63:32]);
      reg_write(ADDR_COLUMN + 16 * word + 8, value[95:64]);
      reg_write(ADDR_COLUMN + 16 * word + 12, value[127:96]);
    end
  endtask

  task read_column_word;
    input  [7:0]   word;
    output [127:0] value;
    begin
      reg_read(ADDR_COLUMN + 16 * word);
      value[31:0] = ahb_rdata;
      reg_read(ADDR_COLUMN + 16 * word + 4);
      value[63:32] = ahb_rdata;
      reg_read(ADDR_COLUMN + 16 * word + 8);
      value[95:64] = ahb_rdata;
      reg_read(ADDR_COLUMN + 16 * word + 12);
      value[127:96] = ahb_rdata;
    end
  endtask

  task sweep_table_write;
    integer k;
    integer limit;
    reg [127:0] kept;
    reg [127:0] old_value;
    reg [127:0] new_value;
    reg [127:0] value;
    integer olds;
    integer news;
    begin
      read_column_word(8'd1, kept);
      old_value = 128'h0123456789ABCDEF_FEDCBA9876543210;
      new_value = ~old_value;
      olds = 0;
      news = 0;
      write_column_word(8'd1, old_value);
      limit = ahb_waits + 1;
      for (k = 0; k <= limit; k = k + 1) begin
        write_column_word(8'd1, old_value);
        reg_write(ADDR_COLUMN + 16, new_value[31:0]);
        reg_write(ADDR_COLUMN + 20, new_value[63:32]);
        reg_write(ADDR_COLUMN + 24, new_value[95:64]);
        ahb_transfer(1'b1, ADDR_COLUMN + 28, new_value[127:96], HSIZE_WORD, INJECT_AHB, k);
        if (ahb_lost)
          release_ahb;
        read_column_word(8'd1, value);
        if (value == old_value)
          olds = olds + 1;
        else if (value == new_value)
          news = news + 1;
        else begin
          $display("error: AHB reset in cycle %0d of a table write left column word %h, neither old nor new",
                   k, value);
          bench_fail;
        end
      end
      if (value != new_value) begin
        $display("error: a table write completed before the AHB reset was lost");
        bench_fail;
      end
      write_column_word(8'd1, kept);
      $display("column table sweep: %0d old, %0d new", olds, news);
    end
  endtask

  // hresetn held low for 2 to 5 cycles and released right after a rising
  // edge, then three transfers, the first with its address phase on edge 1 to
  // 5 after the release. Each completes with OKAY and takes effect, or with
  // ERROR and changes nothing.
  task sweep_ahb_release;
    integer k;
    integer n;
    integer first;
    integer low;
    integer okays;
    integer errors;
    reg        amp_done;
    reg        range_done;
    reg [31:0] amp_old;
    reg [31:0] amp_new;
    reg [31:0] range_old;
    reg [31:0] range_new;
    reg [31:0] amp_kept;
    reg [31:0] range_kept;
    begin
      okays = 0;
      errors = 0;
      amp_kept = reg_shadow[ADDR_AMP_MIN >> 2];
      range_kept = reg_shadow[ADDR_RANGE1 >> 2];
      for (k = 0; k < 15; k = k + 1) begin
        first = 1 + k % 5;
        low = 2 + k % 4;
        amp_old = reg_shadow[ADDR_AMP_MIN >> 2];
        amp_new = (amp_old ^ (32'h0000_0135 * (k + 1))) & reg_mask(ADDR_AMP_MIN);
        range_old = reg_shadow[ADDR_RANGE1 >> 2];
        range_new = (range_old ^ (32'h0001_2345 * (k + 1))) & reg_mask(ADDR_RANGE1);
        amp_done = 1'b0;
        range_done = 1'b0;

        // hrdata left at a value other than ID
        reg_check(ADDR_FRAME, reg_shadow[ADDR_FRAME >> 2]);
        @(negedge hclk);
        #(0.9);
        hresetn = 1'b0;
        hsel    = 1'b0;
        htrans  = HTRANS_IDLE;
        repeat (low) @(posedge hclk);
        #(0.3);
        hresetn = 1'b1;
        repeat (first - 1) @(posedge hclk);

        for (n = 0; n < 3; n = n + 1) begin
          case ((k / 5 + n) % 3)
            0: begin
              ahb_transfer(1'b1, ADDR_AMP_MIN, amp_new, HSIZE_WORD, INJECT_NONE, 0);
              amp_done = !ahb_error;
            end
            1: begin
              ahb_transfer(1'b1, ADDR_RANGE1, range_new, HSIZE_WORD, INJECT_NONE, 0);
              range_done = !ahb_error;
            end
            default: begin
              ahb_transfer(1'b0, ADDR_ID, 32'h0, HSIZE_WORD, INJECT_NONE, 0);
              if (!ahb_error && ahb_rdata != ID_VALUE) begin
                $display("error: read of ID with its address phase on edge %0d after the AHB release: OKAY with %h",
                         first, ahb_rdata);
                bench_fail;
              end
            end
          endcase
          if (ahb_error)
            errors = errors + 1;
          else
            okays = okays + 1;
        end

        repeat (8) @(posedge hclk);
        reg_read(ADDR_AMP_MIN);
        if (ahb_rdata != (amp_done ? amp_new : amp_old)) begin
          $display("error: write of AMP_MIN after the AHB release (first address phase on edge %0d): %0s, AMP_MIN reads %h",
                   first, amp_done ? "OKAY" : "ERROR", ahb_rdata);
          bench_fail;
        end
        reg_read(ADDR_RANGE1);
        if (ahb_rdata != (range_done ? range_new : range_old)) begin
          $display("error: write of RANGE1 after the AHB release (first address phase on edge %0d): %0s, RANGE1 reads %h",
                   first, range_done ? "OKAY" : "ERROR", ahb_rdata);
          bench_fail;
        end
        if (amp_done)
          shadow_write(ADDR_AMP_MIN, amp_new);
        if (range_done)
          shadow_write(ADDR_RANGE1, range_new);
      end
      if (okays == 0 || errors == 0) begin
        $display("error: the AHB release sweep gave %0d OKAY and %0d ERROR", okays, errors);
        bench_fail;
      end
      reg_write(ADDR_AMP_MIN, amp_kept);
      reg_write(ADDR_RANGE1, range_kept);
      $display("AHB release sweep: %0d OKAY, %0d ERROR", okays, errors);
    end
  endtask

  // A master that resets asynchronously: at the hresetn assertion it drives
  // IDLE and its reset value on hwdata, and abandons the transfer. hresetn
  // falls in 0.25 ns steps from just after the address-phase edge of a write
  // until a write completes ahead of the assertion, for AMP_MIN and for the
  // top part of wiggling word 161, each after idle cycles (the handshake
  // idle at the first data-phase edge) and right after another write (its
  // acknowledge still high in the hclk synchronizer at that edge). The value
  // read back after the release must be the old or the new one, and the new
  // one after OKAY.
  task sweep_ahb_reset_data;
    integer kind;
    integer step;
    integer completed;
    integer okays;
    integer olds;
    integer news;
    integer plain_waits;
    reg        table_write;
    reg        delayed;
    reg        lost;
    reg [15:0] addr;
    reg [63:0] old_value;
    reg [63:0] new_value;
    reg [63:0] value;
    reg [63:0] amp_kept;
    reg [63:0] wiggle_kept;
    begin
      amp_kept = {32'h0, reg_shadow[ADDR_AMP_MIN >> 2]};
      reg_read(ADDR_WIGGLE + 8 * 161);
      wiggle_kept[31:0] = ahb_rdata;
      reg_read(ADDR_WIGGLE + 8 * 161 + 4);
      wiggle_kept[63:32] = ahb_rdata;
      for (kind = 0; kind < 4; kind = kind + 1) begin
        table_write = kind >= 2;
        delayed = kind % 2;
        addr = table_write ? ADDR_WIGGLE + 8 * 161 + 4 : ADDR_AMP_MIN;
        olds = 0;
        news = 0;
        okays = 0;
        completed = 0;
        value = table_write ? wiggle_kept : amp_kept;
        for (step = -1; completed == 0; step = step + 1) begin
          old_value = value;
          new_value = {32'h5EED_0000 + step * 32'h0001_0203, 32'h0000_1F0F ^ (step * 32'h0000_0137)};
          new_value = table_write ? new_value : new_value & {32'h0, reg_mask(ADDR_AMP_MIN)};
          if (new_value == old_value || new_value[31:0] == MASTER_RESET_WDATA)
            new_value[0] = ~new_value[0];

          // the write before, or idle cycles for an idle handshake
          if (table_write)
            reg_write(addr - 4, new_value[31:0]);
          else if (delayed)
            reg_write(ADDR_RES_MAX, reg_shadow[ADDR_RES_MAX >> 2] ^ (step + 1));
          if (!delayed)
            repeat (8) @(posedge hclk);

          // step -1 is the write without a reset; its wait cycles are
          // reported
          fork
            ahb_transfer(1'b1, addr, table_write ? new_value[63:32] : new_value[31:0],
                         HSIZE_WORD, INJECT_NONE, 0);
            if (step >= 0) begin
              wait (hsel && htrans == HTRANS_NONSEQ && haddr == addr);
              @(posedge hclk);
              #(0.05 + 0.25 * step);
              if (req_pending) begin
                hresetn = 1'b0;
                hsel    = 1'b0;
                htrans  = HTRANS_IDLE;
                haddr   = 16'h0;
                hwrite  = 1'b0;
                hsize   = 3'b000;
                hwdata  = MASTER_RESET_WDATA;
              end
            end
          join
          lost = ahb_lost;
          if (step < 0)
            plain_waits = ahb_waits;
          if (!hresetn) begin
            repeat (3) @(posedge hclk);
            #(0.3);
            hresetn = 1'b1;
            repeat (4) @(posedge hclk);
          end
          if (!lost && step >= 0)
            completed = completed + 1;

          if (table_write) begin
            reg_read(addr - 4);
            value[31:0] = ahb_rdata;
            reg_read(addr);
            value[63:32] = ahb_rdata;
          end
          else begin
            reg_read(addr);
            value = {32'h0, ahb_rdata};
          end
          if (!lost && value != new_value) begin
            $display("error: hresetn %0.2f ns after the address phase of the write of %h (%0s): OKAY, but it reads %h, %h written",
                     0.05 + 0.25 * step, addr, delayed ? "after a write" : "after idle cycles", value, new_value);
            bench_fail;
          end
          else if (value != new_value && value != old_value) begin
            $display("error: hresetn %0.2f ns after the address phase of the write of %h (%0s) left %h, neither %h nor %h",
                     0.05 + 0.25 * step, addr, delayed ? "after a write" : "after idle cycles", value, old_value, new_value);
            bench_fail;
          end
          if (!lost)
            okays = okays + 1;
          else if (value == old_value)
            olds = olds + 1;
          else
            news = news + 1;
        end
        if (olds == 0 || news == 0) begin
          $display("error: the master reset sweep of %h (%0s) abandoned %0d writes with the old value and %0d with the new one",
                   addr, delayed ? "after a write" : "after idle cycles", olds, news);
          bench_fail;
        end
        $display("master reset sweep, %0s after %0s: %0d abandoned and not performed, %0d abandoned and performed, %0d OKAY; %0d wait cycles without a reset",
                 table_write ? "wiggling word 161" : "AMP_MIN", delayed ? "a write" : "idle cycles", olds, news, okays, plain_waits);
        if (table_write) begin
          reg_write(addr - 4, wiggle_kept[31:0]);
          reg_write(addr, wiggle_kept[63:32]);
        end
        else
          reg_write(addr, amp_kept[31:0]);
      end
    end
  endtask

  task test_ahb_reset;
    integer b0;
    integer b1;
    integer b2;
    reg [31:0] res_max;
    begin
      require_small;
      bound_on = 1'b1;

      // AHB resets in mid-traffic, the points flow on
      src_add_frame(0, b0);
      add_whole_frame(0, b0);
      src_add_frame(1, b1);
      add_whole_frame(1, b1);
      src_add_frame(0, b2);
      src_hold_at = b2;
      wait_accepted(b0 + 12, 10000);
      pulse_ahb_reset;
      reg_check(ADDR_ID, ID_VALUE);
      wait_accepted(b0 + 2 * frame_w + 8, 10000);
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, HSIZE_WORD, INJECT_AHB, 3);
      release_ahb;
      reg_check(ADDR_FRAME, reg_shadow[3]);
      wait_accepted(b1 + 20, 10000);
      ahb_transfer(1'b1, ADDR_CTRL, 32'h1, HSIZE_WORD, INJECT_AHB, 5);
      release_ahb;
      reg_check(ADDR_CTRL, 32'h1);
      wait_points(20000);

      // resets in every cycle of pending writes, engine off and idle
      reg_write(ADDR_CTRL, 32'h0);
      wait_idle(40);
      res_max = reg_shadow[ADDR_RES_MAX >> 2];
      sweep_register_write;
      sweep_table_write;
      sweep_ahb_release;
      sweep_ahb_reset_data;
      reg_write(ADDR_RES_MAX, res_max);

      // Test mode takes hresetn past its synchronizer, so a long reset during
      // a pending read must still end the access within the reset window. The
      // reset tree still holds the slave for two edges after the release, so
      // a write on the first edge gets ERROR.
      test_mode = 1'b1;
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, HSIZE_WORD, INJECT_AHB, 0);
      repeat (8) @(posedge hclk);
      #(0.3);
      hresetn = 1'b1;
      ahb_transfer(1'b1, ADDR_AMP_MIN, ~reg_shadow[ADDR_AMP_MIN >> 2] & reg_mask(ADDR_AMP_MIN),
                   HSIZE_WORD, INJECT_NONE, 0);
      if (!ahb_error) begin
        $display("error: in test mode, a write on the first edge after the AHB release got OKAY");
        bench_fail;
      end
      repeat (4) @(posedge hclk);
      test_mode = 1'b0;
      release_ahb;
      reg_check(ADDR_ID, ID_VALUE);
      reg_check(ADDR_AMP_MIN, reg_shadow[ADDR_AMP_MIN >> 2]);

      // the engine still runs
      add_whole_frame(0, b2);
      src_hold_at = NEVER;
      reg_write(ADDR_CTRL, 32'h1);
      finish_stream(20000);
    end
  endtask

  task test_framing;
    integer base;
    begin
      require_small;
      bound_on = 1'b1;

      // early tuser on beat 0 of pixel (1, 3)
      src_add_frame(0, base);
      src_mem[base + 2 * (frame_w + 3)][72] = 1'b1;
      add_frame(0, base, frame_w + 3, normal_points(frame_w + 3), frame_w + 3 - normal_points(frame_w + 3));
      src_hold_at = src_count;
      framing_segment(1'b1);

      src_add_frame(1, base);
      add_whole_frame(1, base);
      src_hold_at = src_count;
      framing_segment(1'b0);

      // missing tlast on the last pixel of row 2
      src_add_frame(0, base);
      src_mem[base + 2 * (3 * frame_w - 1) + 1][73] = 1'b0;
      add_frame(0, base, 3 * frame_w - 1, normal_points(3 * frame_w - 1), frame_w + 1);
      src_hold_at = src_count;
      framing_segment(1'b1);

      src_add_frame(1, base);
      add_whole_frame(1, base);
      src_hold_at = src_count;
      framing_segment(1'b0);

      // lost beat 0 of the last pixel of row 1, its tlast beat comes as beat 0
      src_add_frame(0, base);
      src_drop_beat(base + 2 * (2 * frame_w - 1));
      add_frame(0, base, 2 * frame_w - 1, normal_points(2 * frame_w - 1), frame_w + 1);
      src_hold_at = src_count;
      framing_segment(1'b1);

      src_add_frame(1, base);
      add_whole_frame(1, base);
      src_hold_at = src_count;
      framing_segment(1'b0);

      // a frame without tuser after a complete frame
      src_add_frame(1, base);
      src_mem[base][72] = 1'b0;
      src_hold_at = src_count;
      framing_segment(1'b1);

      src_add_frame(0, base);
      add_whole_frame(0, base);
      src_hold_at = src_count;
      framing_segment(1'b0);
      finish_stream(20000);
    end
  endtask

  // Plays the source up to its hold, then checks and clears the frame error.
  task framing_segment;
    input expect_error;
    begin
      wait_accepted(src_hold_at - 1, 20000);
      wait_points(20000);
      wait_idle(40);
      reg_check(ADDR_STATUS, {24'h0, lanes[3:0], 2'b00, expect_error, 1'b0});
      if (expect_error) begin
        reg_write(ADDR_STATUS, 32'h00000002);
        reg_check(ADDR_STATUS, {24'h0, lanes[3:0], 4'h0});
      end
    end
  endtask

  task error_accesses;
    input [31:0] write_data;
    begin
      reg_read_error(ADDR_WIGGLE + 8);
      reg_read_error(ADDR_COLUMN + 16 + 12);
      reg_read_error(ADDR_RAY + 4);
      reg_write_error(ADDR_WIGGLE, write_data);
      reg_write_error(ADDR_WIGGLE + 4, write_data);
      reg_write_error(ADDR_COLUMN + 12, write_data);
      reg_write_error(ADDR_RAY + 8 * 33 + 4, write_data);
      reg_write_error(ADDR_FRAME, write_data);
      reg_write_error(ADDR_AMP_MIN, write_data);
      reg_write_error(ADDR_RES_MAX, write_data);
      reg_write_error(ADDR_FLY, write_data);
      reg_write_error(ADDR_RANGE0, write_data);
      reg_write_error(ADDR_RANGE1, write_data);
      reg_write_error(ADDR_RANGE2, write_data);
      reg_write_error(ADDR_WEIGHTS, write_data);
      reg_write_error(ADDR_HYP, write_data);
      reg_write_error(ADDR_HYP + 16 * 11 + 8, write_data);
    end
  endtask

  task test_ahb_errors;
    integer b0;
    integer b1;
    integer size;
    integer i;
    reg [15:0] addr;
    begin
      require_small;
      bound_on = 1'b0;
      reg_write(ADDR_CTRL, 32'h0);
      wait_idle(40);

      // size and alignment
      for (size = 0; size < 8; size = size + 1)
        if (size != HSIZE_WORD) begin
          ahb_transfer(1'b0, ADDR_ID, 32'h0, size, INJECT_NONE, 0);
          if (!ahb_error) begin
            $display("error: read with hsize %0d got OKAY", size);
            bench_fail;
          end
          ahb_transfer(1'b1, ADDR_AMP_MIN, 32'h00000AAA, size, INJECT_NONE, 0);
          if (!ahb_error) begin
            $display("error: write with hsize %0d got OKAY", size);
            bench_fail;
          end
        end
      for (i = 1; i < 4; i = i + 1) begin
        reg_read_error(ADDR_ID + i);
        reg_write_error(ADDR_AMP_MIN + i, 32'h00000555);
        reg_write_error(ADDR_WIGGLE + 4 + i, 32'h00000555);
        reg_read_error(ADDR_COLUMN + i);
      end

      // unmapped addresses and read-only registers
      for (i = 0; i < 21; i = i + 1) begin
        case (i)
          0:  addr = 16'h001C;
          1:  addr = 16'h0030;
          2:  addr = 16'h00FC;
          3:  addr = 16'h010C;
          4:  addr = 16'h011C;
          5:  addr = 16'h01BC;
          6:  addr = 16'h01C0;
          7:  addr = 16'h0200;
          8:  addr = 16'h0800;
          9:  addr = 16'h0FFC;
          10: addr = 16'h1800;
          11: addr = 16'h1FFC;
          12: addr = 16'h3000;
          13: addr = ADDR_RAY + 8 * 17;
          14: addr = ADDR_RAY + 8 * 31 + 4;
          15: addr = ADDR_RAY + 8 * (32 * 14 + 17);
          16: addr = ADDR_RAY + 8 * (32 * 15);
          17: addr = 16'h5000;
          18: addr = 16'h8000;
          19: addr = 16'hFFFC;
          default: addr = 16'h0038;
        endcase
        reg_read_error(addr);
        reg_write_error(addr, 32'hFFFFFFFF);
      end
      reg_write_error(ADDR_ID, 32'h0);
      reg_check(ADDR_ID, ID_VALUE);
      reg_read(ADDR_RAY + 8 * (32 * 14 + 16) + 4);
      if (ray_known[32 * 14 + 16] && ahb_rdata != ray_shadow[32 * 14 + 16][63:32]) begin
        $display("error: ray word (14, 16) reads %h", ahb_rdata);
        bench_fail;
      end

      // IDLE and BUSY transfers, selected, with a write on the bus
      @(negedge hclk);
      #(0.2);
      hsel   = 1'b1;
      htrans = HTRANS_BUSY;
      haddr  = ADDR_AMP_MIN;
      hwrite = 1'b1;
      hsize  = HSIZE_WORD;
      @(negedge hclk);
      #(0.2);
      htrans = HTRANS_IDLE;
      hwdata = 32'h00001555;
      repeat (3) @(negedge hclk);
      #(0.2);
      hsel   = 1'b0;

      // unused bits, then the script's values again
      reg_check(ADDR_CTRL, 32'h0);
      reg_write(ADDR_CTRL, 32'hFFFFFFFC);
      reg_check(ADDR_CTRL, 32'h0);
      reg_write(ADDR_STATUS, 32'hFFFFFFFF);
      reg_check(ADDR_STATUS, {24'h0, lanes[3:0], 4'h0});
      for (i = 3; i < 128; i = i + 1)
        if (is_register(i * 4)) begin
          addr = i * 4;
          ahb_transfer(1'b1, addr, 32'hFFFFFFFF, HSIZE_WORD, INJECT_NONE, 0);
          if (ahb_error) begin
            $display("error: write of %h got ERROR", addr);
            bench_fail;
          end
          reg_check(addr, reg_mask(addr));
          reg_write(addr, reg_shadow[i]);
        end
      check_registers(1'b0);

      // enabled, mid-frame with the source stalled
      src_add_frame(0, b0);
      add_whole_frame(0, b0);
      src_add_frame(1, b1);
      src_hold_at = b0 + 2 * (frame_w + 3) + 1;
      reg_write(ADDR_CTRL, 32'h1);
      wait_accepted(src_hold_at - 1, 10000);
      error_accesses(32'h5A5A5A5A);
      check_registers(1'b0);
      src_hold_at = b1;

      // enabled and idle
      wait_accepted(b1 - 1, 10000);
      wait_points(10000);
      wait_idle(40);
      error_accesses(32'hA5A5A5A5);

      // disabled in mid-frame, so busy but not enabled
      add_whole_frame(1, b1);
      src_hold_at = b1 + 2 * (frame_w + 5) + 1;
      wait_accepted(src_hold_at - 1, 10000);
      reg_write(ADDR_CTRL, 32'h0);
      error_accesses(32'h0F0F0F0F);
      src_hold_at = NEVER;
      finish_stream(20000);
      check_registers(1'b0);

      // off and idle: tables and configuration are open again
      check_tables_kept;
      reg_write(ADDR_AMP_MIN, reg_shadow[4]);
      reg_check(ADDR_AMP_MIN, reg_shadow[4]);
    end
  endtask

  task test_abort;
    integer b0;
    integer b1;
    integer b2;
    integer b3;
    integer b4;
    integer b5;
    integer b6;
    integer b7;
    integer b8;
    integer b9;
    integer first;
    integer accepted;
    integer k;
    integer stall;
    begin
      require_small;
      bound_on = 1'b1;

      // abort in mid-row, source running
      src_add_frame(0, b0);
      first = exp_end;
      add_whole_frame(0, b0);
      src_add_frame(1, b1);
      src_hold_at = b1;
      wait_accepted(b0 + 2 * frame_w + 4, 10000);
      write_abort;
      accepted = (src_next - b0) / 2;
      src_forbid = src_next;
      if (accepted >= frame_px - frame_w) begin
        $display("error: the abort landed after %0d pixels, too late in the frame for this run", accepted);
        bench_fail;
      end
      abort_last_frame(first, accepted);
      wait_points(10000);
      src_forbid = NEVER;
      wait_idle(40);
      reg_check(ADDR_CTRL, 32'h1);
      reg_check(ADDR_STATUS, {24'h0, lanes[3:0], 4'h0});
      $display("abort in mid-row after %0d pixels", accepted);

      // resumption at the next frame, then an abort after beat 0 of pixel 13
      // with the source stopped
      add_whole_frame(1, b1);
      src_add_frame(0, b2);
      first = exp_end;
      add_frame(0, b2, 13, normal_points(13), 13 - normal_points(13));
      src_hold_at = b2 + 2 * 13 + 1;
      wait_accepted(src_hold_at - 1, 10000);
      wait_point_count(first + normal_points(13), 10000);
      wait_cycles(80);
      write_abort;
      wait_points(10000);
      wait_idle(40);

      // core reset between the two beats of pixel 20
      src_add_frame(1, b3);
      add_whole_frame(1, b3);
      src_add_frame(0, b4);
      add_frame(0, b4, 20, normal_points(20), 0);
      src_hold_at = b4 + 2 * 20 + 1;
      wait_accepted(src_hold_at - 1, 10000);
      wait_points(10000);
      wait_cycles(80);
      @(posedge clk);
      #(0.41);
      rst_n = 1'b0;
      release_core(2.6 * period_ns);
      wait_cycles(30);
      src_add_frame(1, b5);
      add_whole_frame(1, b5);
      src_add_frame(0, b6);
      src_hold_at = b6;
      run_script;
      wait_accepted(b6 - 1, 10000);
      wait_points(10000);
      wait_idle(40);

      // abort while idle
      write_abort;
      wait_cycles(100);
      wait_idle(40);
      add_whole_frame(0, b6);
      src_add_frame(1, b7);
      src_hold_at = b7;
      wait_accepted(b7 - 1, 10000);
      wait_points(10000);
      wait_idle(40);

      // Two frames without tuser follow an idle abort, so the input discards
      // them. A second idle abort lands among them and must hold
      // s_axis_tready low until its token has passed the depth pipeline.
      src_mem[b7][72] = 1'b0;
      src_add_frame(0, b8);
      src_mem[b8][72] = 1'b0;
      src_add_frame(1, b9);
      add_whole_frame(1, b9);
      write_abort;
      wait_idle(40);
      src_hold_at = b9;
      wait_accepted(b7 + 8, 10000);
      write_abort;
      wait_accepted(b9 - 1, 10000);
      stall = 0;
      for (k = b7 + 9; k < b9; k = k + 1)
        if (acc_cycle[k] - acc_cycle[k - 1] > stall)
          stall = acc_cycle[k] - acc_cycle[k - 1];
      if (stall < depth_latency) begin
        $display("error: an idle abort held s_axis_tready low for %0d cycles, its token needs %0d",
                 stall, depth_latency);
        bench_fail;
      end
      $display("idle abort among discarded beats: s_axis_tready low for %0d cycles", stall);
      src_hold_at = NEVER;
      finish_stream(20000);
    end
  endtask

  // The framing, abort and reset runs place their events by pixel index.
  task require_small;
    begin
      if (frame_w != 8 || frame_h != 4 || frames != 2) begin
        $display("error: the small case is %0d x %0d in %0d frames, the runs need two 8 x 4 frames",
                 frame_w, frame_h, frames);
        bench_fail;
      end
    end
  endtask

  task test_idle_end;
    integer b0;
    integer b1;
    integer f;
    integer reads;
    reg     busy;
    begin
      require_small;
      bound_on = 1'b1;
      src_add_frame(0, b0);
      add_whole_frame(0, b0);
      src_add_frame(1, b1);
      add_whole_frame(1, b1);
      for (f = 0; f < 2; f = f + 1) begin
        src_hold_at = f ? NEVER : b1;
        wait_accepted((f ? src_count : b1) - 1, 10000);

        // busy while the frame drains, low right after its last point
        reads = 0;
        busy = 1'b1;
        while (busy) begin
          reg_read(ADDR_STATUS);
          busy = ahb_rdata[0];
          check_busy(busy);
          if (busy)
            reads = reads + 1;
          if (reads > 40) begin
            $display("error: STATUS.busy did not fall after the frame");
            bench_fail;
          end
        end
        if (reads == 0) begin
          $display("error: STATUS.busy never read 1 while the last row drained");
          bench_fail;
        end
        $display("frame %0d drained, busy seen in %0d reads", f, reads);
        wait_cycles(300);
      end
      finish_stream(20000);
    end
  endtask

  task test_disable;
    integer b0;
    integer b1;
    integer b2;
    begin
      require_small;
      bound_on = 1'b1;
      src_add_frame(0, b0);
      add_whole_frame(0, b0);
      src_add_frame(1, b1);
      src_add_frame(0, b2);
      src_hold_at = NEVER;
      wait_accepted(b0 + 2 * frame_w, 10000);
      src_forbid = b1;
      reg_write(ADDR_CTRL, 32'h0);
      if (src_next >= b1) begin
        $display("error: frame 0 ended before the disable, the run proves nothing");
        bench_fail;
      end
      wait_points(10000);
      wait_idle(40);
      wait_cycles(200);
      reg_check(ADDR_CTRL, 32'h0);
      check_tables_kept;

      // on again: the held tuser beat starts frame 1
      add_whole_frame(1, b1);
      add_whole_frame(0, b2);
      src_forbid = NEVER;
      reg_write(ADDR_CTRL, 32'h1);
      finish_stream(20000);
    end
  endtask

  //============================================================================
  // Main sequence
  //============================================================================

  reg [8*16-1:0] test_name;

  initial begin : main
    integer i;
    integer which;

    rst_n = 1'b0;
    hresetn = 1'b0;
    monitor_on = 1'b0;
    cycle = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tdata = 72'h0;
    hsel = 1'b0;
    haddr = 16'h0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    src_count = 0;
    src_next = 0;
    src_loaded = -1;
    src_gap = 0;
    src_hold_at = 0;
    src_forbid = NEVER;
    src_use_gaps = 1'b0;
    src_taken = 1'b0;
    exp_ptr = 0;
    exp_end = 0;
    segment = 0;
    last_point_cycle = 0;
    last_accept_cycle = 0;
    last_abort_cycle = 0;
    point_latency = -1;
    bound_on = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    ahb_low_edges = 0;
    ahb_high_edges = 0;
    ahb_ready_before = 1'b0;
    ahb_waits = 0;
    ahb_start_cycle = 0;
    ahb_start_beat = 0;
    ahb_end_cycle = 0;
    staging = 96'h0;
    slot = 3;
    lanes = 4;
    depth_latency = 37;
    for (i = 0; i < 256; i = i + 1) begin
      wiggle_known[i] = 1'b0;
      column_known[i] = 1'b0;
    end
    for (i = 0; i < 512; i = i + 1)
      ray_known[i] = 1'b0;
    for (i = 0; i < SRC_DEPTH; i = i + 1)
      acc_cycle[i] = 0;
    shadow_reset;

    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("error: no +test=NAME given");
      bench_fail;
    end

    // power-on reset of both domains
    #(20.3);
    hresetn = 1'b1;
    #(1.7);
    rst_n = 1'b1;
    #(40.0);
    monitor_on = 1'b1;

    // build parameters from STATUS.LANES
    reg_check(ADDR_ID, ID_VALUE);
    reg_read(ADDR_STATUS);
    lanes = ahb_rdata[7:4];
    slot = (12 + lanes - 1) / lanes;
    depth_latency = (lanes == 4) ? 37 : 38;
    if ((lanes != 3 && lanes != 4) || ahb_rdata != {24'h0, lanes[3:0], 4'h0}) begin
      $display("error: STATUS reads %h after reset, 3 or 4 lanes and no flags expected", ahb_rdata);
      bench_fail;
    end
    shadow_reset;
    $display("test %0s: %0d lanes, slot %0d cycles", test_name, lanes, slot);

    if (test_name == "workload")
      which = CASE_WORKLOAD;
    else if (test_name == "stalls")
      which = CASE_STALLS;
    else if (test_name == "tables")
      which = CASE_TABLES;
    else if (test_name == "corners")
      which = CASE_CORNERS;
    else if (test_name == "far")
      which = CASE_FAR;
    else if (test_name == "core_reset" || test_name == "ahb_reset" || test_name == "framing"
             || test_name == "ahb_errors" || test_name == "abort" || test_name == "idle_end"
             || test_name == "disable")
      which = CASE_SMALL;
    else begin
      $display("error: unknown test %0s", test_name);
      bench_fail;
    end
    load_case(which);
    run_script;

    if (which != CASE_SMALL)
      test_stream(which);
    else if (test_name == "core_reset")
      test_core_reset;
    else if (test_name == "ahb_reset")
      test_ahb_reset;
    else if (test_name == "framing")
      test_framing;
    else if (test_name == "ahb_errors")
      test_ahb_errors;
    else if (test_name == "abort")
      test_abort;
    else if (test_name == "idle_end")
      test_idle_end;
    else
      test_disable;

    $display("%0d points checked in %0d cycles", exp_ptr, cycle);
    bench_pass;
  end

endmodule
