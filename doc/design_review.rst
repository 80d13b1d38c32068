=============================================
Hipped-DPE depth engine: design review table
=============================================

1 Scope
=======

The plan of the block was reviewed against its requirements before any design
work. Each finding below is a concrete case worked through the plan, with its
severity, the fix in the specification or the reason for none, and the
bench run or flow run that covers it. Bench runs are named by their ``+test``
argument of ``tb/dpe_tb.v``. A second review of the plan added the cases of
section 3, and a review of the clock and carry plan those of section 4.

2 First review
==============

The findings of the first review are listed in the following table.

===  ===========================================================  ========  =========================================================  ============================
No.  Failing case                                                 Severity  Fix                                                        Covered by
===  ===========================================================  ========  =========================================================  ============================
1    A configuration bank behind a clock gate enabled by its      serious   Every clock gate's enable is forced on while its domain's  ``core_reset``
     write strobe never sees a clock edge while ``rst_n`` is                reset is asserted (specification, section 2.2).
     low and every access gets ERROR, so it keeps its values.
2    ``hresetn`` clears the AHB hold registers 50 ps before the   serious   Hold registers have no reset and load only while the       ``ahb_reset``
     core captures them, so the core writes a mix of old and                handshake is idle (specification, section 8).
     cleared bits.
3    Equal scores of h1 and h4 (ranges 3.0, 2.0 and 1.5 m, wraps  moderate  Lanes and the minimum tree compare (score, index), lower   ``corners``
     (2, 3, 4)) give a result that depends on the lane order.               index wins (specification, section 3.7).
4    The source stops in mid-frame, clearing ``CTRL.enable``      moderate  ``CTRL.abort`` stops the input at once, flushes the held   ``abort``
     waits for a frame end that never comes, and tables can no              rows as aborted points and returns to idle (interface,
     longer be written.                                                     section 5.3).
5    At 4 lanes ``u_wiggle`` is read in every cycle of a frame,   moderate  Tables are accessed only while disabled and idle, any      ``ahb_errors``
     so an AHB table read in mid-frame either stalls the fabric             other table access gets ERROR (interface, section 5.2).
     or breaks a pixel's read.
6    The last point of a 512 x 424 frame needs a slot after the   serious   W + 1 flush slots, ``STATUS.busy`` falls after the last    ``idle_end``
     W flush slots, so it waits for the next frame.                         point (specification, section 6.2).
7    A one-cycle gap on beat 0 of pixel (5, 100) delays points    moderate  The point latency is fixed relative to the last beat of    ``workload``, ``stalls``
     (4, 99) to (4, 511) 18 cycles past one row, against 16.                the last neighbor, and holds for a gapless source
                                                                            (specification, section 1.2).
8    The shared slot index drives 216 select inputs and each      serious   Each lane keeps its own copies of distances, slot index    fanout report
     weight bit 144 partial products, against 32 sinks.                     and weights, kept from merging (specification, section
                                                                            4.2).
9    One reset flop drives about 8,500 registers across the die.  serious   Only control state is reset, through a register tree of    fanout report, four-state
                                                                            at most 32 loads a flop, released 4 cycles later           reset simulation
                                                                            (specification, section 2.1).
10   A rippled two-bit divide step takes about 1,300 ps, and the  moderate  Log-depth carries, no full-adder map, a cycle table per    placed timing, ``dpe_depth``
     one-bit fallback breaks the 40-cycle budget.                           lane count (specification, section 4).                     latency bench
11   Hold buffers at the 652 SRAM inputs and on scan paths come   moderate  ``LANES`` is chosen on the placed count, recorded for      trial placement records
     after synthesis, so a 51,000-cell synthesis places at                  both lane counts (specification, section 12).
     about 56,600 cells.
===  ===========================================================  ========  =========================================================  ============================

A single row of all eight macros on the south edge with 10 um channels takes 160
of the 177 um edge, so the ray banks stand on the north edge near the north-east
corner (specification, section 9).

3 Second review
===============

The cases of the second review are listed in the following table. Each was
checked against the specification as written, before the RTL.

===  ===========================================================  ========  ==========================================================  =============
No.  Failing case                                                 Severity  Fix                                                         Covered by
===  ===========================================================  ========  ==========================================================  =============
12   The forced-on gate and the idle state of the AHB state       serious   Hold registers sit on the free clock, and their load        ``ahb_reset``
     machine reload the hold registers during an AHB reset while            enable is blocked by the leaf register of the ``hclk``
     the core executes the request.                                         reset tree and by a high request or acknowledge
                                                                            (specification, section 8).
13   Abort waits for beat 1 of a pixel whose source has stopped,  moderate  Abort lowers ``s_axis_tready`` at once, drops a half        ``abort``
     so the engine stays busy for good.                                     pixel and sends the abort token (specification, section
                                                                            5.2).
14   A framing error has no defined outcome, and a restarted      moderate  A frame error sets ``STATUS.frame_error``, performs an      ``framing``
     frame is processed with the wrong row numbers from then on.            abort and resumes at the next ``s_axis_tuser`` (interface,
                                                                            section 2.1).
15   The W + 1 flush slots between frames give 4.009 cycles per   moderate  The flush runs on its own timer during the next frame's     ``workload``
     pixel at 3 lanes, over the limit of 4.0.                               first row, which emits no points (specification, section
                                                                            6.2).
===  ===========================================================  ========  ==========================================================  =============

4 Clock tree and carry review
=============================

The clock and carry plan (specification, sections 2.4 and 2.5) was reviewed
against the requirements before the first run of release 1.1. The cases are
listed in the following table. Figures come from the plan's rules applied to
the R9 placement.

===  ============================================================  ========  ==========================================================  =============================
No.  Failing case                                                  Severity  Fix                                                         Covered by
===  ============================================================  ========  ==========================================================  =============================
16   A gate whose registers spread over the core (``u_ray``        serious   A gate more than 30 ps after the mean moves from its hub    ``clocks`` (port skew),
     clock gate, 517 registers over 123 x 120 um, 57 point                   to the centre net. In the trial on the R9 placement the     tree log of each run
     registers) arrives late, and neither the balance, the                   ray gate went from 69.5 ps after the mean to on it.
     port-register move nor the ECO can make a register
     earlier, so port skew fails.
17   A compact branch stays early after three balance passes of    moderate  Every branch more than 15 ps before the mean takes up to    Tree log of each run
     one 20 ps buffer each.                                                  six buffers. Balancing the free branches alone left a lane
                                                                             register 78 ps after the compare register it fed in R10,
                                                                             on the worst setup path.
18   The SoC balances its tree to the block's insertion delay,     serious   The integration notes give the new arrival for each         ``make views`` comparisons,
     which falls by about 100 ps, so a tree built to release                 corner, the views are written again, and the release        integration notes 3.1 and 4.2
     1.0.1 clocks the block early and costs the tap input as                 table flags the change.
     much.
19   A hub or gate centre falls on a macro (south-west hub on      moderate  A trunk cell or gate over a macro or its halo moves to      ``check_placement``, own
     ``u_column``), and legalisation moves it up to 13 um into               the nearest edge outside before legalisation.               floorplan check
     the channels kept for SRAM hold buffers.
20   A hop from QN to the next SI on one leaf has 10 to 15 ps of   moderate  Launch flops with over 60 ps of setup slack on both sides   Hold cells in the tree and
     hold at FF, under the 16 ps margin, so every hop takes a                become RVT before hold repair. The margin was checked       route logs, ``timing`` hold
     delay cell whatever the tree does.                                      again on R9 (99.9% within 11.7 ps) and stays at 16 ps.
21   The clock wire model (31.9 ohm/um) was fitted to R3's leaf-   moderate  None in the flow. The tree is judged at global route and    Run records, ``timing``
     heavy clock wire and misjudges the long trunk by about 10               at sign-off, and the mean arrival is measured on the
     ps, inside the balance tolerances.                                      sign-off extraction.
22   A gate at the centre of its registers is clocked a leaf tree  minor     Clock-gating setup is timed by sign-off in ``func`` at SS.  ``timing`` (func, SS)
     (120 to 150 ps) before them, which the enable path loses.
23   Carry trees chosen by source line move to another adder when  moderate  The adders are selected by the registers that take their    Synthesis log,
     the RTL shifts by a line.                                               sums, and synthesis stops if the count differs from eight   ``equiv``
                                                                             a lane.
24   Other adders on the worst paths stay rippled.                 moderate  Eight adders a lane were chosen from the worst endpoints    ``timing`` at global route
                                                                             at global route of R9, among them the mean sum and the
                                                                             differences behind it.
25   The 56.5% cap on starting utilization is not derived.         minor     The outline is frozen at RTL freeze. The cap leaves 0.5     Floorplan log
                                                                             points of room over the 56% of the specification
                                                                             (section 9.1).
===  ============================================================  ========  ==========================================================  =============================
