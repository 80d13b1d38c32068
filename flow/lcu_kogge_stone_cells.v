//==============================================================================
// lcu_kogge_stone_cells.v: Kogge-Stone carry tree of ASAP7 cells (trial R7)
//==============================================================================

// The tree is instantiated as Liberty cells so that ABC, which only remaps
// generic gates, cannot fold it into a ripple during area recovery. A merge
// whose inputs are constant stays generic, so that opt can remove it.
(* techmap_celltype = "$lcu" *)
module _80_lcu_kogge_stone_cells (P, G, CI, CO);
  parameter WIDTH = 2;
  parameter _TECHMAP_CONSTMSK_P_ = 0;
  parameter _TECHMAP_CONSTMSK_G_ = 0;

  (* force_downto *)
  input  [WIDTH-1:0] P, G;
  input              CI;

  (* force_downto *)
  output [WIDTH-1:0] CO;

  localparam LEVELS = WIDTH > 1 ? $clog2(WIDTH) : 0;
  localparam [WIDTH-1:0] FIXED = _TECHMAP_CONSTMSK_P_ & _TECHMAP_CONSTMSK_G_;

  // true if a bit in [low, high] is not constant
  function automatic live;
    input integer low, high;
    integer k;
    begin
      live = 0;
      for (k = (low < 0 ? 0 : low); k <= high; k = k + 1)
        if (!FIXED[k])
          live = 1;
    end
  endfunction

  (* force_downto *)
  wire [(LEVELS+1)*WIDTH-1:0] p, g;

  assign p[WIDTH-1:0] = P;
  assign g[WIDTH-1:0] = {G[WIDTH-1:1], G[0] | (P[0] & CI)};

  genvar i, j;
  generate
    for (i = 0; i < LEVELS; i = i + 1) begin : level
      for (j = 0; j < WIDTH; j = j + 1) begin : bit
        localparam SPAN = 2**i;
        localparam CELL = j >= SPAN && live(j - SPAN + 1, j) && live(j - 2*SPAN + 1, j - SPAN);

        if (CELL) begin : merge
          AO21x1_ASAP7_75t_L u_g (
            .A1 (p[i*WIDTH+j]),
            .A2 (g[i*WIDTH+j-SPAN]),
            .B  (g[i*WIDTH+j]),
            .Y  (g[(i+1)*WIDTH+j])
          );
        end
        else if (j >= SPAN) begin : fold
          assign g[(i+1)*WIDTH+j] = g[i*WIDTH+j] | (p[i*WIDTH+j] & g[i*WIDTH+j-SPAN]);
        end
        else begin : pass
          assign g[(i+1)*WIDTH+j] = g[i*WIDTH+j];
        end

        // The group propagate is needed only where a later level merges.
        if (CELL && i + 1 < LEVELS && j >= 2*SPAN) begin : propagate
          AND2x2_ASAP7_75t_L u_p (
            .A (p[i*WIDTH+j]),
            .B (p[i*WIDTH+j-SPAN]),
            .Y (p[(i+1)*WIDTH+j])
          );
        end
        else if (j >= SPAN) begin : propagate_fold
          assign p[(i+1)*WIDTH+j] = p[i*WIDTH+j] & p[i*WIDTH+j-SPAN];
        end
        else begin : propagate_pass
          assign p[(i+1)*WIDTH+j] = p[i*WIDTH+j];
        end
      end
    end
  endgenerate

  assign CO = g[LEVELS*WIDTH +: WIDTH];
endmodule
