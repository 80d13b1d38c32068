//==============================================================================
// dpe_regs.v
// Register map, access rules and table bus
//==============================================================================

module dpe_regs #(
  parameter LANES = 3
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // access from the AHB side
  input  wire         req,
  input  wire [15:2]  req_addr,
  input  wire         req_write,
  input  wire [31:0]  req_wdata,
  output reg          ack,
  output reg  [31:0]  ack_rdata,
  output reg          ack_error,

  // engine status
  input  wire         busy,
  input  wire         frame_error,

  // configuration
  output wire         enable,
  output reg          abort,
  output wire [9:0]   width,
  output wire [8:0]   height,
  output wire [12:0]  amp_min,
  output wire [31:0]  res_max,
  output wire [17:0]  fly_delta,
  output wire [3:0]   fly_count,
  output wire [17:0]  range0,
  output wire [17:0]  range1,
  output wire [17:0]  range2,
  output wire [23:0]  weights,
  output wire [647:0] hyp,

  // table bus
  output reg          tbl_req_wiggle,
  output reg          tbl_req_column,
  output reg          tbl_req_ray,
  output reg          tbl_write,
  output reg  [8:0]   tbl_addr,
  output reg  [127:0] tbl_wdata,
  input  wire [63:0]  tbl_rdata_wiggle,
  input  wire [127:0] tbl_rdata_column,
  input  wire [63:0]  tbl_rdata_ray
);

  //----------------------------------------------------------------------------
  // Addresses and configuration layout
  //----------------------------------------------------------------------------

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

  localparam [31:0] ID_VALUE     = 32'h44504531;

  localparam CFG_ENABLE    = 0;
  localparam CFG_WIDTH     = 1;
  localparam CFG_HEIGHT    = 11;
  localparam CFG_AMP_MIN   = 20;
  localparam CFG_RES_MAX   = 33;
  localparam CFG_FLY_DELTA = 65;
  localparam CFG_FLY_COUNT = 83;
  localparam CFG_RANGE0    = 87;
  localparam CFG_RANGE1    = 105;
  localparam CFG_RANGE2    = 123;
  localparam CFG_WEIGHTS   = 141;
  localparam CFG_HYP       = 165;
  localparam CFG_BITS      = 813;

  localparam HYP_WORDS     = 36;

  localparam [CFG_BITS-1:0] CFG_RESET = {
    648'd0,
    24'd0,
    54'd0,
    4'd0,
    18'd0,
    32'hFFFFFFFF,
    13'd0,
    9'd424,
    10'd512,
    1'b0
  };

  // One local reset copy for every 32 configuration bits, and one for control.
  localparam CFG_COPIES = (CFG_BITS + 31) / 32;
  localparam CONTROL    = CFG_COPIES;

  //----------------------------------------------------------------------------
  // Reset copies
  //----------------------------------------------------------------------------

  (* keep *) reg [CFG_COPIES:0] rst_local;

  always @(posedge clk) begin
    rst_local <= {(CFG_COPIES + 1){rst}};
  end

  wire rst_control = rst_local[CONTROL];

  //----------------------------------------------------------------------------
  // Request detection
  //----------------------------------------------------------------------------

  wire req_sync;

  dpe_sync #(
    .WIDTH (1)
  ) u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  reg req_seen;
  reg access;
  reg write_strobe;

  wire req_rise = req_sync & ~req_seen;

  // The copy follows the request in reset as well. It is 1 when the core
  // leaves reset with a request that the reset refused, so that request is
  // never performed, and 0 otherwise, so a request rising in the first cycle
  // after the reset is not lost.
  always @(posedge clk) begin
    req_seen <= req_sync;
  end

  always @(posedge clk) begin
    if (rst_control) begin
      access       <= 1'b0;
      write_strobe <= 1'b0;
    end
    else begin
      access       <= req_rise;
      write_strobe <= req_rise & req_write;
    end
  end

  // Copies of the hold registers, taken while the request holds them stable
  // and replicated to keep the write data fanout within 32.
             reg [15:2] addr_q;
             reg        write_q;
  (* keep *) reg [31:0] wdata_reg;
  (* keep *) reg [17:0] wdata_hyp_low;
  (* keep *) reg [17:0] wdata_hyp_high;

  always @(posedge clk) begin
    if (req_rise) begin
      addr_q         <= req_addr;
      write_q        <= req_write;
      wdata_reg      <= req_wdata;
      wdata_hyp_low  <= req_wdata[17:0];
      wdata_hyp_high <= req_wdata[17:0];
    end
  end

  //----------------------------------------------------------------------------
  // Address decode
  //----------------------------------------------------------------------------

  wire [15:0] address = {addr_q, 2'b00};

  wire sel_id      = address == ADDR_ID;
  wire sel_ctrl    = address == ADDR_CTRL;
  wire sel_status  = address == ADDR_STATUS;
  wire sel_frame   = address == ADDR_FRAME;
  wire sel_amp_min = address == ADDR_AMP_MIN;
  wire sel_res_max = address == ADDR_RES_MAX;
  wire sel_fly     = address == ADDR_FLY;
  wire sel_range0  = address == ADDR_RANGE0;
  wire sel_range1  = address == ADDR_RANGE1;
  wire sel_range2  = address == ADDR_RANGE2;
  wire sel_weights = address == ADDR_WEIGHTS;

  // hypothesis h, frequency f at 0x100 + 16h + 4f
  wire [HYP_WORDS-1:0] sel_hyp_word;

  genvar word;
  generate
    for (word = 0; word < HYP_WORDS; word = word + 1) begin : g_hyp_decode
      localparam [3:0] HYPOTHESIS = word / 3;
      localparam [1:0] FREQUENCY  = word % 3;

      assign sel_hyp_word[word] = (address[15:8] == 8'h01) & (address[7:4] == HYPOTHESIS) & (address[3:2] == FREQUENCY);
    end
  endgenerate

  wire sel_hyp = |sel_hyp_word;

  wire [4:0] ray_gx = address[7:3];
  wire [3:0] ray_gy = address[11:8];

  wire sel_wiggle = address[15:11] == 5'b00010;
  wire sel_column = address[15:12] == 4'b0010;
  wire sel_ray    = (address[15:12] == 4'b0100) & (ray_gx <= 5'd16) & (ray_gy <= 4'd14);

  wire sel_table  = sel_wiggle | sel_column | sel_ray;
  wire sel_config = sel_frame | sel_amp_min | sel_res_max | sel_fly | sel_range0 | sel_range1 | sel_range2 | sel_weights | sel_hyp;
  wire sel_any    = sel_table | sel_config | sel_id | sel_ctrl | sel_status;

  wire top_part   = sel_column ? (address[3:2] == 2'b11) : address[2];

  //----------------------------------------------------------------------------
  // Access rules
  //----------------------------------------------------------------------------

  reg busy_q;
  reg frame_error_q;

  wire engine_active = enable | busy_q;

  wire refuse = ~sel_any | (write_q & sel_id) | (sel_table & engine_active) | (write_q & sel_config & engine_active);

  wire write_ok    = access & write_q & ~refuse;
  wire table_go    = access & ~refuse & sel_table & (~write_q | top_part);
  wire table_stage = write_ok & sel_table & ~top_part;

  //----------------------------------------------------------------------------
  // Configuration registers
  //----------------------------------------------------------------------------

  wire config_clk;

  dpe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_strobe),
    .rst         (rst_control),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  wire [CFG_BITS-1:0] config_we;
  wire [CFG_BITS-1:0] config_wdata;
  wire [CFG_BITS-1:0] config_q;

  assign config_we[CFG_ENABLE]                = write_ok & sel_ctrl;
  assign config_we[CFG_WIDTH +: 10]           = {10{write_ok & sel_frame}};
  assign config_we[CFG_HEIGHT +: 9]           = {9{write_ok & sel_frame}};
  assign config_we[CFG_AMP_MIN +: 13]         = {13{write_ok & sel_amp_min}};
  assign config_we[CFG_RES_MAX +: 32]         = {32{write_ok & sel_res_max}};
  assign config_we[CFG_FLY_DELTA +: 18]       = {18{write_ok & sel_fly}};
  assign config_we[CFG_FLY_COUNT +: 4]        = {4{write_ok & sel_fly}};
  assign config_we[CFG_RANGE0 +: 18]          = {18{write_ok & sel_range0}};
  assign config_we[CFG_RANGE1 +: 18]          = {18{write_ok & sel_range1}};
  assign config_we[CFG_RANGE2 +: 18]          = {18{write_ok & sel_range2}};
  assign config_we[CFG_WEIGHTS +: 24]         = {24{write_ok & sel_weights}};

  assign config_wdata[CFG_ENABLE]             = wdata_reg[0];
  assign config_wdata[CFG_WIDTH +: 10]        = wdata_reg[9:0];
  assign config_wdata[CFG_HEIGHT +: 9]        = wdata_reg[24:16];
  assign config_wdata[CFG_AMP_MIN +: 13]      = wdata_reg[12:0];
  assign config_wdata[CFG_RES_MAX +: 32]      = wdata_reg[31:0];
  assign config_wdata[CFG_FLY_DELTA +: 18]    = wdata_reg[17:0];
  assign config_wdata[CFG_FLY_COUNT +: 4]     = wdata_reg[27:24];
  assign config_wdata[CFG_RANGE0 +: 18]       = wdata_reg[17:0];
  assign config_wdata[CFG_RANGE1 +: 18]       = wdata_reg[17:0];
  assign config_wdata[CFG_RANGE2 +: 18]       = wdata_reg[17:0];
  assign config_wdata[CFG_WEIGHTS +: 24]      = wdata_reg[23:0];

  generate
    for (word = 0; word < HYP_WORDS; word = word + 1) begin : g_hyp_write
      assign config_we[CFG_HYP + 18 * word +: 18]    = {18{write_ok & sel_hyp_word[word]}};
      if (word < HYP_WORDS / 2) begin : g_low
        assign config_wdata[CFG_HYP + 18 * word +: 18] = wdata_hyp_low;
      end
      else begin : g_high
        assign config_wdata[CFG_HYP + 18 * word +: 18] = wdata_hyp_high;
      end
    end
  endgenerate

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < CFG_BITS; bit_index = bit_index + 1) begin : g_config
      reg value;

      always @(posedge config_clk) begin
        if (rst_local[bit_index / 32])
          value <= CFG_RESET[bit_index];
        else if (config_we[bit_index])
          value <= config_wdata[bit_index];
      end

      assign config_q[bit_index] = value;
    end
  endgenerate

  assign enable    = config_q[CFG_ENABLE];
  assign width     = config_q[CFG_WIDTH +: 10];
  assign height    = config_q[CFG_HEIGHT +: 9];
  assign amp_min   = config_q[CFG_AMP_MIN +: 13];
  assign res_max   = config_q[CFG_RES_MAX +: 32];
  assign fly_delta = config_q[CFG_FLY_DELTA +: 18];
  assign fly_count = config_q[CFG_FLY_COUNT +: 4];
  assign range0    = config_q[CFG_RANGE0 +: 18];
  assign range1    = config_q[CFG_RANGE1 +: 18];
  assign range2    = config_q[CFG_RANGE2 +: 18];
  assign weights   = config_q[CFG_WEIGHTS +: 24];
  assign hyp       = config_q[CFG_HYP +: 648];

  //----------------------------------------------------------------------------
  // Control and status
  //----------------------------------------------------------------------------

  wire clear_frame_error = write_ok & sel_status & wdata_reg[1];

  // A new frame error wins over a W1C in the same cycle.
  always @(posedge clk) begin
    if (rst_control) begin
      abort         <= 1'b0;
      busy_q        <= 1'b0;
      frame_error_q <= 1'b0;
    end
    else begin
      abort         <= write_ok & sel_ctrl & wdata_reg[1];
      busy_q        <= busy;
      frame_error_q <= frame_error | (frame_error_q & ~clear_frame_error);
    end
  end

  //----------------------------------------------------------------------------
  // Table bus
  //----------------------------------------------------------------------------

  reg [95:0] staging;

  // Part 3 of a column word and part 1 of the others commit, so they never
  // reach the staging register.
  always @(posedge clk) begin
    if (table_stage) begin
      if (sel_column & (address[3:2] == 2'd1))
        staging[63:32] <= wdata_reg;
      else if (sel_column & (address[3:2] == 2'd2))
        staging[95:64] <= wdata_reg;
      else
        staging[31:0] <= wdata_reg;
    end
  end

  always @(posedge clk) begin
    if (rst_control) begin
      tbl_req_wiggle <= 1'b0;
      tbl_req_column <= 1'b0;
      tbl_req_ray    <= 1'b0;
    end
    else begin
      tbl_req_wiggle <= table_go & sel_wiggle;
      tbl_req_column <= table_go & sel_column;
      tbl_req_ray    <= table_go & sel_ray;
    end
  end

  always @(posedge clk) begin
    if (table_go) begin
      tbl_write <= write_q;
      if (sel_ray)
        tbl_addr <= address[11:3];
      else if (sel_column)
        tbl_addr <= {1'b0, address[11:4]};
      else
        tbl_addr <= {1'b0, address[10:3]};
      if (sel_column)
        tbl_wdata <= {wdata_reg, staging};
      else
        tbl_wdata <= {64'd0, wdata_reg, staging[31:0]};
    end
  end

  // A table access is answered 3 cycles after the request: a read when its
  // data is valid, a write after the edge at which the SRAM takes it. The
  // table units' reset copies have the depth of rst_control, so a reset that
  // cancels the write clears this delay as well, and the access gets ERROR.
  reg [3:0] table_delay;

  always @(posedge clk) begin
    if (rst_control)
      table_delay <= 4'd0;
    else
      table_delay <= {table_delay[2:0], table_go};
  end

  //----------------------------------------------------------------------------
  // Read data and acknowledge
  //----------------------------------------------------------------------------

  reg [17:0] hyp_read;
  integer    index;

  always @(*) begin
    hyp_read = 18'd0;
    for (index = 0; index < HYP_WORDS; index = index + 1) begin
      hyp_read = hyp_read | ({18{sel_hyp_word[index]}} & hyp[18 * index +: 18]);
    end
  end

  wire [3:0] lanes_field = LANES;

  reg [31:0] register_read;

  always @(*) begin
    register_read = 32'd0;
    if (sel_id)
      register_read = ID_VALUE;
    if (sel_ctrl)
      register_read = {31'd0, enable};
    if (sel_status)
      register_read = {24'd0, lanes_field, 2'd0, frame_error_q, busy_q};
    if (sel_frame)
      register_read = {7'd0, height, 6'd0, width};
    if (sel_amp_min)
      register_read = {19'd0, amp_min};
    if (sel_res_max)
      register_read = res_max;
    if (sel_fly)
      register_read = {4'd0, fly_count, 6'd0, fly_delta};
    if (sel_range0)
      register_read = {14'd0, range0};
    if (sel_range1)
      register_read = {14'd0, range1};
    if (sel_range2)
      register_read = {14'd0, range2};
    if (sel_weights)
      register_read = {8'd0, weights};
    if (sel_hyp)
      register_read = {14'd0, hyp_read};
  end

  reg [31:0] table_read_data;

  always @(*) begin
    if (sel_column)
      table_read_data = tbl_rdata_column[32 * address[3:2] +: 32];
    else if (sel_ray)
      table_read_data = tbl_rdata_ray[32 * address[2] +: 32];
    else
      table_read_data = tbl_rdata_wiggle[32 * address[2] +: 32];
  end

  wire register_done = access & ~table_go;
  wire table_done    = table_delay[3];
  wire done          = register_done | table_done;

  // A response already held for the AHB side is kept through a core reset.
  always @(posedge clk) begin
    if (rst_control) begin
      if (~(ack & req_sync)) begin
        ack_rdata <= 32'd0;
        ack_error <= 1'b1;
      end
    end
    else if (register_done) begin
      ack_rdata <= (refuse | write_q) ? 32'd0 : register_read;
      ack_error <= refuse;
    end
    else if (table_done) begin
      ack_rdata <= write_q ? 32'd0 : table_read_data;
      ack_error <= 1'b0;
    end
  end

  // In a core reset the acknowledge follows the request with ERROR, so a
  // request that meets the reset is refused at once and is not left waiting.
  // Outside reset it rises only while the request is still high, so a request
  // abandoned by an AHB reset leaves no acknowledge behind.
  always @(posedge clk) begin
    if (rst_control)
      ack <= req_sync;
    else
      ack <= (ack | done) & req_sync;
  end

endmodule
