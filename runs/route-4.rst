=====================================================
Run record: closing run at the frozen RTL (R4)
=====================================================

1 Purpose
=========

R4 runs the flow at commit 415ad2f on 8 threads, from the synthesis and
floorplan of R3 (same RTL, same outline) through placement, tree and routing,
and ends with a partial sign-off of the routed database. It answers the faults that R3 left: a bare scan input, three
port registers over 50 ps from the mean clock arrival, 9,621 hold buffers for
+0.08 ps of hold at FF, clones from a bisection of places alone, an ECO stage
that could not add a cell, and setup lost between placement and global route.

2 Placement
===========

The floorplan is that of R3: die 187.326 x 125.280 um, core 180.846 x 120.960
um, 55.69% starting utilization. The stitch hook now gives every scan input a
port buffer at its pin, and orders each chain by clock gate before location.
The clone hook keeps the group of sinks with the worst placed slack on the
original flop and places each clone at its group's centroid weighted by
criticality.

.. code-block:: text

   clone_fanout: 90 flops over 32 sinks, 113 clones
   scan_stitch: chain 6, 518 flops
   setup wns      -3.9 ps
   setup tns      -4.5 ps
   cells          54054
   SL             1455 (2.7%)
   flop fanout    28 at most, 0 over 32
   check_floorplan: PASS
   scan_shift: PASS

Placed setup ends at -3.9 ps against -7.6 ps in R3. Scan shift passes on all
16 chains of the placed netlist (15 of 518 or 519 flops on clk, 104 on hclk).

3 Clock tree
============

3.1 Cause
---------

Three things made R3's hold repair large. The tree builder put the eight SRAM
clock pins on its macro tree with the 27 clock gates, apart from the register
tree, and clocked them up to 58 ps after the register mean. The flow modelled
clock wire as M5 (19.3 ohm/um), while the router gave R3's clock 58% of its
wire on M2 and M3 and 37% on M4 and M5, a length-weighted 31.9 ohm/um. And
the scan chains ran by location alone, so most shifts crossed from one gated
branch to another. The HB delay cells were barred by the platform's ``*xp*``
pattern, so each hold fix was a chain of BUFx2 (5,468 of R3's 9,621 hold
buffers drove another hold buffer).

3.2 Fix
-------

``flow/clock_tree.tcl`` takes the SRAM clock pins off the clock net before the
tree and sets the measured wire model. ``flow/clock_tree_repair.tcl`` gives
each SRAM a clock buffer of its own, fed from the ungated trunk where it
arrives about 40 ps before the register mean at FF, moves port registers more
than 20 ps from the mean to a nearby leaf of their own gate, and frees the HB
cells for hold repair alone. The hold margin is 16 ps: 99.9% of R3's register
paths at FF lay within 12.5 ps of sign-off's extraction, and 3.5 ps are kept.

.. code-block:: text

   clock_tree: 8 SRAM clock pins off the clock net
   [INFO CTS-0036]  inserted 26 delay buffers
   clock_tree_repair: clk mean arrival 456.1 ps slow, 238.0 ps fast, 7774 registers
   clock_tree_repair: u_filter.u_line1.u_macro clock at 367.8 ps slow, 197.2 ps fast
   clock_tree_repair: u_ray.u_ray1.u_macro clock at 474.8 ps slow, 252.5 ps fast
   clock_tree_repair: 346 port registers, 69 moved to another leaf
   [INFO RSZ-0046] Found 4151 endpoints with hold violations.
   worst slack max 0.4
   worst slack min 16.0

The four ray SRAMs found no early tap near their pins and stay within 14 ps of
the register mean at FF. The tree stage ends with 3,666 hold cells (all
HB4xp67), against 9,020 hold buffers at the same stage of R3.

4 Global route
==============

Global routing found no overflow (M2 38.2%, M3 33.1% of their resources).
Setup repair, which may now take SLVT cells, started from -28.6 ps and ended
met; hold repair found 424 endpoints at the 16 ps margin.

.. code-block:: text

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -28.608 |    -2533.7 |     -948.2 |    125 | u_ray.part_low\[23\]$_DFF_P_/D
   final |       9 |     231 |       18 |      1 |    25 |    +0.0% |    0.011 |    -1359.5 |        0.0 |      0 | u_ray.part_high\[24\]$_DFF_P_/D
   [INFO RSZ-0046] Found 424 endpoints with hold violations.

The worst paths at global route are the lane candidate sums
(``g_lane[0].u_lane.c0_b``), the partial products of the ray unit
(``u_ray.part_low``) and the scale product. The lane sum is a ripple carry of
18 MAJx2 stages at about 40 ps each, 700 ps of the 1,000 ps period. The same
path launches from a select flop on the ungated register branch, which
arrives 63 ps after the lane's gated branch that captures it, so the tree's
balance of gated against free branches costs it a further 63 ps. A faster
carry structure in synthesis and a gate-aware balance of the tree are the
causes that remain; neither was changed in this run.

After global route the block holds 4,051 hold cells in 62,614 instances. Of
the pins they drive, 3,074 are scan inputs, 1,198 logic, 207 data inputs and 32
SRAM inputs, and only 135 another hold cell.

5 Detailed route and sign-off of the routed database
====================================================

Detailed routing ended with no violation after 1 h 19 min on 8 threads (R3: 2
h 0 min), at a peak of 21.2 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:52:38, elapsed time = 01:18:45, memory = 18286.73 (MB), peak = 21187.11 (MB)

A partial sign-off on the routed database (``signoff run --only
parasitics,slack,clocks,electrical``, configuration pointed at
``base/6_final.odb``) passed parasitics and slack: setup +1.4 ps and hold
+5.3 ps, the worst of all corners and both modes. It failed three items:

.. code-block:: text

   fail fanout/func/SS: 1 pins over; worst clkbuf_3_0__f_u_depth.u_input.gated_clk_pixel/Y 65 (at most 32)
   fail port_skew/func/SS/clk: 0.053285 ns (at most 0.05), u_depth.u_atan.out_phase[1]$_DFF_P_/CLK at 0.3119, mean 0.3652; 2 of 262 port registers over
   fail slew/func/TT: 122.13 ps (at most 60), u_depth.u_input.beat1_data[55]$_DFF_P_/CLK; 47 of 7880 pins over

The fanout and the slew have one cause: the port-register step took a
mid-level clock buffer for a leaf, because some registers hang on it beside
the next level of buffers, and moved 65 stream registers onto it. The step
now takes only buffers that drive registers alone, at most 24 of them, and
moves registers more than 15 ps from the mean (commit e8d74f9; R5
runs from the tree on with it). The two port registers over 50 ps lie 53 ps
early, and the step had left them on their leaves.

6 Run R5: the tree again with the leaf limit
============================================

R5 starts from the placement of R4 and runs the tree and global route again
with the corrected port-register step. Its detailed route was stopped in the
first pass by a stop of the machine, so R6 (section 7) repeats it from a clean
build.

.. code-block:: text

   clock_tree_repair: 346 port registers, 135 moved to another leaf, at most 28 registers on a leaf
   [INFO RSZ-0046] Found 4195 endpoints with hold violations.
   [INFO RSZ-0046] Found 382 endpoints with hold violations.
   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -28.575 |    -2526.8 |     -924.0 |    125 | u_ray.part_low\[23\]$_DFF_P_/D
   final |      10 |     236 |       18 |      1 |    27 |    +0.0% |    0.297 |    -1358.6 |        0.0 |      0 | u_depth.u_unwrap.g_lane\[0\].u_lane.c0_b\[18\]$_

Global routing again found no overflow (M2 38.1%, M3 33.2%). After it the
block holds 4,050 hold cells in 62,612 instances; of the pins they drive,
3,075 are scan inputs, 1,206 logic, 197 data inputs, 32 SRAM inputs and 130
another hold cell.

7 Run R6: clean build to sign-off
=================================

R6 runs ``make signoff`` steps from an empty build folder at commit 46e34a9
(flow) and 74f0baf (ECO stage), on 8 threads. Synthesis, floorplan and
placement repeat R4 to the cell (12,182.5 um2 synthesized, 55.69%, 54,054
placed cells, 1,455 SLVT, -3.9 ps), and the tree and global route repeat R5
line for line (mean arrival 456.1 ps at SS, 135 port registers moved, 4,195
hold endpoints; setup -28.6 ps before repair and +0.3 ps after, no
overflow). Detailed routing ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18844.
   [INFO DRT-0199]   Number of violations = 3099.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:14:54, elapsed time = 01:37:48, memory = 18548.39 (MB), peak = 21206.46 (MB)

7.1 Routed database before the ECO
----------------------------------

The ECO stage extracts the routed database and times it at both corners:
setup -8.2 ps (13 endpoints, the worst the lane sums ``c2_b``), hold +5.7 ps.
``scripts/port_skew.tcl`` on the same SPEF at SS gives the port registers by
group against the ``clk`` mean arrival of 364.2 ps:

.. code-block:: text

   group    registers  worst ps   over 50 worst register
   s_axis         175     -37.5         0 u_depth.u_input.beat1_data\[54\]$_DFF_P_
   pt              57     +19.0         0 u_ray.pt_valid$_SDFF_PP0_
   ahb             83      -4.6         0 u_ahb.req_wdata\[29\]$_DFFE_PP_
   scan            32     -58.5         2 u_depth.u_atan.table_delta\[8\]$_SDFF_PP0_

A partial sign-off of this database (``--only
parasitics,clocks,electrical,antenna,routing,placement,structure``) agrees:
electrical passes, with a port buffer at every scan port, no fanout over 32
and no clock slew over 60 ps, and clocks fails on port skew alone.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 291 s
   FAIL  clocks       15 of 16 items passed, 745 s
           fail port_skew/func/SS/clk: 0.058511 ns (at most 0.05), u_depth.u_atan.table_delta[8]$_SDFF_PP0_/CLK at 0.3057, mean 0.3642; 2 of 262 port registers over

The two registers are the scan ends ``u_depth.u_atan.table_delta[8]`` (58.5
ps early) and ``u_depth.u_atan.out_phase[1]`` (55.4 ps early), on the early
branch of the arctangent's gated clock.

Sign-off of the same database (``--only slack,corners,sdc`` and ``--only
drc,lvs,grid,macros,ir,power,equiv,crossings``) passes every item but setup
at SS, which misses by 8.2 ps on 7 endpoints (20.2 ps in all), the worst from
``u_regs.addr_q[15]`` to a configuration register. DRC, LVS, the grid, IR
drop (1.18%), power (71.1 mW) and equivalence pass.

7.2 Clock tree and hold against R3
----------------------------------

The following table compares the sign-off figures of the routed databases of
R3 and R6, before either ECO.

==================================  ========================  ========================
Figure                              R3                        R6
==================================  ========================  ========================
clock skew, ``clk`` (clocks check)  143.3 ps                  129.2 ps
mean ``clk`` arrival SS / TT / FF   362 / 268 / 216 ps        364.2 / 269.4 / 217.8 ps
worst clock slew at TT              60 ps                     55.1 ps
hold cells                          9,621                     4,050
hold slack FF / TT / SS             +0.08 / +10.3 / +18.0 ps  +7.7 / +17.8 / +24.7 ps
setup slack SS                      -3.0 ps                   -8.2 ps
standard-cell area                  9,003 um2                 8,676 um2
==================================  ========================  ========================

Every hold cell of R6 is an HB4xp67. The insertion delay is unchanged: the
SRAM clocks and the wire model changed the balance, not the depth of the
tree, and a shorter tree would need a new trunk.

7.3 ECO (R6E)
-------------

The ECO stage gives each port register more than 45 ps early two BUFx2 at its
clock pin, then repairs setup by threshold voltage and size:

.. code-block:: text

   eco_apply: u_depth.u_atan.out_phase\[1\]$_DFF_P_ clocked 55.4 ps early, 2 clock buffers
   eco_apply: u_depth.u_atan.table_delta\[8\]$_SDFF_PP0_ clocked 58.5 ps early, 2 clock buffers
   final |       0 |       4 |        0 |      0 |     0 |    +0.0% |    5.327 |    -1348.1 |        0.0 |      0 | u_depth.u_unwrap.g_lane\[2\].u_lane.c2_b\[18\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
   eco_apply: 8 cells new or changed
   eco_apply: 21 nets touched, 21 nets to route

The first detailed route of the 21 nets, with every other wire kept and the
wires far from them taken off, fell from 284 violations after the first pass
to 109 and then stayed there, with the same wire length in each pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 284.
   [INFO DRT-0267] cpu time = 01:52:11, elapsed time = 00:15:22, memory = 13223.72 (MB), peak = 15212.37 (MB)
   [INFO DRT-0199]   Number of violations = 113.
   [INFO DRT-0199]   Number of violations = 109.
   Viol/Layer          M1     M2
   Metal Spacing       44     65
   [INFO DRT-0199]   Number of violations = 109.

The kept nets have no guides, so the router cannot move them. The round was
stopped after the fifth pass, before it wrote its violation report.

The route step then ended a round after 8 passes, listed the signal nets of
the router's violation report, and routed them again in the next round with
their wires removed. Round 1 repeated the 109 violations, on 26 nets: 23 clock
nets (``clk``, ``hclk``, the ``clknet_0_*`` roots and gated clocks such as
``u_regs.config_clk``) and 3 signal nets. Round 2 routed 47 nets with 14,408
nets off the route and ended on 120 violations (41 on M1, 79 on M2) on 49
nets, again mostly clock nets. Round 3 had 96 nets to route and was stopped
in its first pass, since the rounds did not converge.

.. code-block:: text

   eco_route: 109 router violations on 26 nets, see .../6_eco_route_drc.rpt
   eco_route: 47 nets to route in round 2
   [INFO DRT-0199]   Number of violations = 555.
   [INFO DRT-0199]   Number of violations = 133.
   [INFO DRT-0199]   Number of violations = 120.
   eco_route: 120 router violations on 49 nets, see .../6_eco_route_drc.rpt

The clock nets are those that carry the tree's non-default rule (double
spacing), and rerouting some of them moved the violations to others. The
third form of the step takes the rule off every net for the ECO route, so that
the kept clock wires are held to the LEF's spacing, as sign-off holds them.
It ran on 12 threads and routed the 21 nets clean in one round of 19 minutes:

.. code-block:: text

   eco_route: non-default rule taken off 66 nets
   eco_route: 21 nets to route in round 1
   eco_route: 43141 nets off the route
   [INFO DRT-0199]   Number of violations = 175.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:46:33, elapsed time = 00:18:59, memory = 13285.89 (MB), peak = 16384.84 (MB)
   eco_route: every net routed, no router violation

The whole ECO stage takes about 7 minutes of extraction, 3 of edits and 19 of
routing, against a full detailed route of 1 h 38 min. The final report and
GDS of the ECO variant followed (``do-6_final.sdc do-6_report do-gds``).

A make target given ``FLOW_CORES=12`` for the final step put ``NUM_CORES: 12``
into the synthesis sum and started the flow again from synthesis; it was
stopped at once, the sum set back, and synthesis rerun on 8 threads to the
same netlist (same sum of ``1_2_yosys.v``). The SDC that synthesis writes
came back with its derate lines in another order, so the floorplan sum no
longer matches and a make target of the flow would now run again from the
floorplan; sign-off and the checks therefore ran on the files as they
stood. 
7.4 Sign-off of R6E (S6E)
-------------------------

The full ``signoff run signoff/dpe.toml`` on R6E, with ``signoff/pending``
empty, passes every check that applies; a first run failed only the record
check, since ``runs/signoff.csv`` still held the figures of R3, and the run
with ``--record`` renewed the file:

.. code-block:: text

   SIGNOFF FAIL dpe (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
           fail cell_area_um2: 8676.1, recorded as 9003.1 (within 180)
   SIGNOFF PASS dpe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The following table gives the items of the closure before and after.

================================  ========================  =======================  =======================
Figure                            R3 / R3E                  R6                       R6E
================================  ========================  =======================  =======================
setup slack SS                    -3.0 / +2.0 ps            -8.2 ps                  +5.3 ps
hold slack FF / TT / SS           +0.08 / +10.3 / +18.0 ps  +7.7 / +17.8 / +24.7 ps  +7.7 / +17.8 / +24.7 ps
port skew at SS (clocks check)    53.8 ps, 3 over           58.5 ps, 2 over          44.0 ps, none
scan ports without a port buffer  1                         0                        0
``clk`` skew                      143.3 ps                  129.2 ps                 129.2 ps
hold cells                        9,621                     4,050                    4,050
ECO cells added / resized         0 / 8                     n/a                      4 / 4
================================  ========================  =======================  =======================

Port skew by interface group at SS (``scripts/port_skew.tcl`` on the sign-off
SPEF, worst register arrival minus the ``clk`` mean, registers over 50 ps in
brackets):

======  ==========  ===========  ===========  ===========
Group   Registers   R3E          R6           R6E
======  ==========  ===========  ===========  ===========
s_axis  175         +41.2        -37.5        -37.5
pt      57          +18.3        +19.0        +19.0
ahb     83          -4.9         -4.6         -4.6
scan    32          -53.8 (3)    -58.5 (2)    -44.0
======  ==========  ===========  ===========  ===========
