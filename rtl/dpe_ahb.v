//==============================================================================
// dpe_ahb.v
// AHB-Lite slave and hclk side of the register handshake
//==============================================================================

module dpe_ahb (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        rst,
  input  wire        core_reset,

  // AHB-Lite
  input  wire        hsel,
  input  wire [15:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire        hresp,
  output wire [31:0] hrdata,

  // core handshake
  output reg         req,
  output reg  [15:2] req_addr,
  output reg         req_write,
  output reg  [31:0] req_wdata,
  input  wire        ack,
  input  wire [31:0] ack_rdata,
  input  wire        ack_error
);

  //----------------------------------------------------------------------------
  // Reset copy and synchronizer
  //----------------------------------------------------------------------------

  // rst is the leaf register of the AHB reset synchronizer: the one register
  // that takes the asynchronous assertion for the request and its hold
  // registers. rst_local follows it by one edge.
  (* keep *) reg [0:0] rst_local;

  always @(posedge hclk) begin
    rst_local <= rst;
  end

  wire ack_sync;

  dpe_sync #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  //----------------------------------------------------------------------------
  // Transfer decode
  //----------------------------------------------------------------------------

  reg ready_q;
  reg error_q;
  reg pending;
  reg wdata_take;

  // A transfer taken while the slave's own registers are still in reset gets
  // ERROR. Every term of launch is a register, so the load of the hold
  // registers and the set of the request are one decision at each edge.
  // A write launches no earlier than the edge after the one that takes its
  // data, so the leaf register has seen an hresetn assertion ahead of the
  // data edge by then and holds the launch back.
  wire in_reset       = rst | rst_local[0];
  wire start          = ready_q & hsel & hready & htrans[1];
  wire bad_transfer   = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | core_reset | in_reset;
  wire handshake_idle = ~req & ~ack_sync & ~rst;
  wire launch         = pending & handshake_idle & ~core_reset & ~wdata_take;
  wire complete       = req & ack_sync;

  //----------------------------------------------------------------------------
  // Response state
  //----------------------------------------------------------------------------

  // The response registers take hresetn itself, released synchronously to
  // hclk as AHB-Lite requires, so a transfer on the first edge after the
  // release is answered by them and not by a register still in reset.
  always @(posedge hclk) begin
    if (~hresetn) begin
      ready_q <= 1'b1;
      error_q <= 1'b0;
    end
    else if (start) begin
      ready_q <= 1'b0;
      error_q <= bad_transfer;
    end
    else if (~ready_q & error_q) begin
      ready_q <= 1'b1;
    end
    else if (complete) begin
      ready_q <= ~ack_error;
      error_q <= ack_error;
    end
    else if (pending & core_reset) begin
      error_q <= 1'b1;
    end
    else if (ready_q) begin
      error_q <= 1'b0;
    end
  end

  // wdata_take marks the first data-phase edge of a write that the core is to
  // perform.
  always @(posedge hclk) begin
    if (rst_local[0])
      wdata_take <= 1'b0;
    else
      wdata_take <= start & ~bad_transfer & hwrite;
  end

  always @(posedge hclk) begin
    if (rst_local[0])
      pending <= 1'b0;
    else if (start)
      pending <= ~bad_transfer;
    else if (launch | core_reset)
      pending <= 1'b0;
  end

  // A pending request is not abandoned on the core reset level, because the
  // core answers it with ERROR from its own reset. The leaf register clears
  // the request one edge ahead of the local copy, and a launch at the edge
  // where it rises sets the request and loads the hold registers together.
  always @(posedge hclk) begin
    if (rst | rst_local[0])
      req <= 1'b0;
    else if (complete)
      req <= 1'b0;
    else if (launch)
      req <= 1'b1;
  end

  //----------------------------------------------------------------------------
  // Address stage and hold registers
  //----------------------------------------------------------------------------

  reg [15:2] addr_stage;
  reg        write_stage;
  reg [31:0] wdata_stage;

  always @(posedge hclk) begin
    if (start) begin
      addr_stage  <= haddr[15:2];
      write_stage <= hwrite;
    end
  end

  // hwdata is taken at the first data-phase edge of a write. An hresetn
  // assertion ahead of that edge reaches the leaf register at it, which then
  // holds the launch back, so data driven by a master in reset is never
  // performed.
  always @(posedge hclk) begin
    if (wdata_take)
      wdata_stage <= hwdata;
  end

  // The hold registers cross to clk. They load only with the rise of the
  // request, at an edge where the request and the acknowledge are both low,
  // and keep their value until the next launch, which no reset causes.
  always @(posedge hclk) begin
    if (launch) begin
      req_addr  <= addr_stage;
      req_write <= write_stage;
      req_wdata <= wdata_stage;
    end
  end

  //----------------------------------------------------------------------------
  // Read data and outputs
  //----------------------------------------------------------------------------

  reg [31:0] rdata_q;

  always @(posedge hclk) begin
    if (complete)
      rdata_q <= ack_rdata;
  end

  // hreadyout is high and hresp low from the assertion of hresetn, as
  // AHB-Lite requires during reset.
  assign hreadyout = ready_q | ~hresetn;
  assign hresp     = error_q & hresetn;
  assign hrdata    = rdata_q;

endmodule
