//==============================================================================
// lcu_brent_kung_cells.v: Brent-Kung carry tree of ASAP7 cells
//==============================================================================

// The tree is instantiated as Liberty cells so that ABC, which only remaps
// generic gates, cannot fold it into a ripple during area recovery. A merge
// with a constant group stays generic, so that opt can remove it.
(* techmap_celltype = "$lcu" *)
module _80_lcu_brent_kung_cells (P, G, CI, CO);
  parameter WIDTH = 2;
  parameter _TECHMAP_CONSTMSK_P_ = 0;
  parameter _TECHMAP_CONSTMSK_G_ = 0;

  (* force_downto *)
  input  [WIDTH-1:0] P, G;
  input              CI;

  (* force_downto *)
  output [WIDTH-1:0] CO;

  localparam LEVELS = WIDTH > 1 ? $clog2(WIDTH) : 0;
  localparam STAGES = LEVELS > 0 ? 2 * LEVELS - 1 : 0;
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

  // Stage s merges bit j with bit j - span, where the upward sweep (s below
  // LEVELS) builds groups of 2 span bits and the downward sweep completes
  // the carries between them.
  function automatic integer span;
    input integer s;
    begin
      span = s < LEVELS ? 2**s : 2**(2 * LEVELS - 2 - s);
    end
  endfunction

  function automatic merge;
    input integer s, j;
    begin
      if (s < LEVELS)
        merge = (j + 1) % (2 * span(s)) == 0;
      else
        merge = (j + 1) % (2 * span(s)) == span(s) && j >= 3 * span(s) - 1;
    end
  endfunction

  (* force_downto *)
  wire [(STAGES+1)*WIDTH-1:0] p, g;

  assign p[WIDTH-1:0] = P;
  assign g[WIDTH-1:0] = {G[WIDTH-1:1], G[0] | (P[0] & CI)};

  genvar s, j;
  generate
    for (s = 0; s < STAGES; s = s + 1) begin : stage
      for (j = 0; j < WIDTH; j = j + 1) begin : bit
        localparam SPAN  = span(s);
        localparam MERGE = merge(s, j);
        localparam LOWER = s < LEVELS ? j - 2 * SPAN + 1 : 0;
        localparam CELL  = MERGE && live(j - SPAN + 1, j) && live(LOWER, j - SPAN);

        // Only the upward sweep needs a group propagate, and only for a group
        // that does not start at bit 0.
        localparam GROUP = MERGE && s < LEVELS && j + 1 > 2 * SPAN;

        if (CELL) begin : merge_cell
          AO21x1_ASAP7_75t_L u_g (
            .A1 (p[s*WIDTH+j]),
            .A2 (g[s*WIDTH+j-SPAN]),
            .B  (g[s*WIDTH+j]),
            .Y  (g[(s+1)*WIDTH+j])
          );
        end
        else if (MERGE) begin : merge_fold
          assign g[(s+1)*WIDTH+j] = g[s*WIDTH+j] | (p[s*WIDTH+j] & g[s*WIDTH+j-SPAN]);
        end
        else begin : merge_pass
          assign g[(s+1)*WIDTH+j] = g[s*WIDTH+j];
        end

        if (GROUP && CELL) begin : group_cell
          AND2x2_ASAP7_75t_L u_p (
            .A (p[s*WIDTH+j]),
            .B (p[s*WIDTH+j-SPAN]),
            .Y (p[(s+1)*WIDTH+j])
          );
        end
        else if (GROUP) begin : group_fold
          assign p[(s+1)*WIDTH+j] = p[s*WIDTH+j] & p[s*WIDTH+j-SPAN];
        end
        else begin : group_pass
          assign p[(s+1)*WIDTH+j] = p[s*WIDTH+j];
        end
      end
    end
  endgenerate

  assign CO = g[STAGES*WIDTH +: WIDTH];
endmodule
