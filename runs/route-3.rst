=====================================================
Run record: full flow at the frozen RTL (R3)
=====================================================

1 Purpose
=========

R3 runs the flow from synthesis to GDS at commit 04c73a9, on 8 threads. Against
R2 it adds the second stage of the minimum over the lanes and keeps every flop
under its own name, so that the routed netlist can be matched with the RTL.

2 Placement
===========

The second stage of the minimum and the kept flops add 256 flops (7,876 scan
flops against 7,620 in R2) and 0.3% of synthesized area. The outline follows
the synthesized area as before.

.. code-block:: text

   outline: synthesized area 12182.5 um2, core 21875.1 um2, utilization 55.69%, core aspect 1.4951
   outline: die 0.000 0.000 187.326 125.280, core 3.240 2.160 184.086 123.120
   clone_fanout: 90 flops over 32 sinks, 113 clones
   setup wns      -7.6 ps
   setup tns      -30.9 ps
   cells          54041
   SL             1371 (2.5%)
   scan flops     7876
   check_floorplan: PASS

The die is 187.326 x 125.280 um (23,468.2 um2) and the core 180.846 x 120.960 um
(21,875.1 um2), a 1.495:1 rectangle at 55.69% starting utilization. The worst
placed path ends at the point register of the ray unit (``u_ray.pt_data``). The
floorplan check passes with the 2.16 um gap under the upper ray banks, and fails
when the allowed gap is cut to 2.00 um (the lower banks are then not flush).

A partial sign-off on the placed database (``signoff run --only
lock,design,rtl,equiv,structure``) passed the RTL match, with 23 of 24,523
compare points (multiplier bits of the lane squares) resting on random cycles,
in 422 s, against 35 minutes and a failure on R1.

3 Clock tree and global route
=============================

The tree stage found 3,861 hold endpoints at the 12 ps margin and inserted
9,020 hold buffers. Global routing found no overflow, with M2 at 38.3% and M3
at 32.9% of their resources. Setup repair ended at -23.0 ps with 44 endpoints
left, the worst at the point register of the ray unit.

.. code-block:: text

   [INFO RSZ-0032] Inserted 9020 hold buffers.
   worst slack max 0.1
   worst slack min 12.0
   final |       7 |     176 |      323 |      4 |   250 |    +0.2% |  -23.013 |    -2598.4 |     -518.4 |     44 | u_ray.pt_data\[37\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 601 hold buffers.
   Total cells:                   65252

4 Detailed route
================

Detailed routing took 2 h 0 min on 8 threads (peak 22.0 GB) and ended with no
violation, against 2 in R1. The gap under the upper ray banks removed the M4
spacing markers at their lowest read-data pins.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.     Completing 100% with 13017 violations.
   [INFO DRT-0195] Start 3rd optimization iteration.     Completing 100% with 52 violations.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.   Completing 100% with 0 violations.
   Total number of vias = 610760.

5 Sign-off before the ECO
=========================

The full ``signoff run`` on the routed database of R3 (with the configuration
pointed at it, out folder ``build/signoff/r3base``) passed every check but
these:

.. code-block:: text

   fail setup/func/SS: -0.003014 ns (at least 0), u_depth.u_unwrap.g_lane[0].u_lane.select2[0]$_SDFF_PP0_/QN
        to u_depth.u_unwrap.g_lane[0].u_lane.c2_b[18]$_DFF_P_/D; 3 of 16384 endpoints miss, by 0.00473 ns in all
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[6]
   fail port_skew/func/SS/clk: 0.05378 ns (at most 0.05), u_depth.u_wiggle_corr.sram_addr[3]$_DFF_P_/CLK at 0.3083,
        mean 0.3621; 3 of 262 port registers over

The slack, routing and RTL checks also failed on the rows of ``signoff/pending``
that no longer had a failure under them (hold, routing and the RTL match), which
were then removed. Hold is +0.08 ps at FF, +10.3 ps at TT and +18.0 ps at SS.
The RTL match passes on the routed netlist, with 20 of 24,523 compare points
resting on random cycles. The scan input of chain 6 is bare because every other
scan input had a hold buffer at its port and this one needed none. The head of
chain 6 is a register next to the wiggling SRAM, on a clock branch 54 ps ahead
of the mean arrival.

6 Timing ECO on the routed database (R3E)
=========================================

``make eco`` runs ``flow/eco.tcl`` on the routed database of R3 as a flow
variant of its own, followed by the stock final report and GDS steps of that
variant. It extracts the routed wires with the platform's rules, read for each
corner, and its timer then agreed exactly with sign-off, both on R1 (-14.7 ps
setup, -6.5 ps hold) and on R3:

.. code-block:: text

   eco: before repair
   worst slack max -3.0
   worst slack min 0.1
   tns max -4.7

The first form of the stage repaired setup and hold with every move, buffered
``scan_in[6]``, legalized, and routed the 2,769 nets on new, moved or resized
cells again. Its detailed route did not converge: the first pass reported
615,068 violations at 30% and 978,252 at 60%, against 3,779 and 7,143 at the
same points of the full route, so it was stopped after 40 minutes. Its cause is
not established. An earlier attempt on R1 had crashed in the timer with the
written SDC of the final stage and the project SDC both loaded, so the project
SDC is now read alone.

The stage now swaps threshold voltage only. LVT and SLVT twins share one
footprint and pin shapes, so no cell moves and no wire changes. The global
router is opened for incremental work around the repair, because its callback
crashed on the first swap otherwise.

.. code-block:: text

   final |       0 |       8 |        0 |      0 |     0 |    +0.0% |    2.040 |    -1348.1 |        0.0 |      0 | u_depth.u_scale.product_high\[23\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
   eco: after repair
   worst slack max 2.0
   worst slack min 0.1

The bare scan input stays, because its buffer needs new wires. Sign-off on the
result of this form of the stage passed setup and hold at every corner, but
found 35 nets without parasitics, the nets of the swapped cells:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 279 s
   FAIL  parasitics   0 of 3 items passed, 260 s
        fail SS: 35 of 65425 loaded nets have no or partial parasitics (unrouted or open?): _01494_, _01495_, ...

The twins differ only in their threshold layers, and a swap by ``swapMaster``
in a session without the global router keeps every wire. The incremental global
route that closes the repair had removed the detailed wires of the nets it
marked as changed. The stage is therefore split: ``flow/eco.tcl`` finds the
swaps and writes them to ``eco_swaps.txt``, and ``flow/eco_apply.tcl`` makes
them on the routed database of R3 in a session of its own, and fails if any
net with two or more pins has no wires (seen to fail on a database with the
wires of one net removed). The swaps are seven OA211x2 cells of the lane
candidate sums and one BUFx12f.

.. code-block:: text

   eco: after repair
   worst slack max 2.0
   worst slack min 0.1
   eco_apply: 8 cells swapped

7 Figures
=========

The full sign-off on R3E (S3E) ends in SIGNOFF OPEN: 28 checks pass, and the
port buffer and port skew items stand open in ``signoff/pending``. The frozen
check confirms that the ECO kept the logic, placement, pins and outline of R3.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 268 s
   PASS  frozen       4 of 4 items passed, 578 s
   PASS  rtl          7 of 7 items passed, 1374 s
   SIGNOFF OPEN dpe (not signed off): 28 passed; open: clocks, electrical

The figures of the sign-off runs are given in the following table.

=======================================  ==================  ==================  ==================
Figure                                   S1 (R1)             S3 (R3)             S3E (R3E)
=======================================  ==================  ==================  ==================
setup slack, func, SS                    -14.7 ps            -3.0 ps             +2.0 ps
setup endpoints missing                  53                  3                   0
hold slack, FF / TT / SS (ps)            -6.5 / +0.1 / +3.7  +0.08 / +10 / +18   +0.08 / +10 / +18
clock latency / skew / port skew (ps)    354 / 80 / 47       362 / 143 / 53.8    362 / 143 / 53.8
power (workload)                         70.9 mW             71.9 mW             71.9 mW
static IR drop                           1.06%               1.18%               1.18%
placed cells / utilization               61,639 / 64.2%      65,252 / 64.2%      65,252 / 64.2%
cell area (um2)                          8,618.7             9,003.1             9,003.1
wire length (um)                         300,820             312,785             312,785
router violations                        2                   0                   0
RTL match                                fail                pass                pass
mutants (all / control)                  26/30, 18/20        29/30, 20/20        29/30, 20/20
verdict                                  FAIL                FAIL                OPEN
=======================================  ==================  ==================  ==================

The SRAM timing, power and drop figures rest on the typical-only fakeram views
and are estimates.
