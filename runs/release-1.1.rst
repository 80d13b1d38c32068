==============================================================
Run record: clock tree, carry trees and power (release 1.1)
==============================================================

1 Purpose
=========

Release 1.0.1 signs off, but on a stock clock tree of 364.2 ps insertion at SS
with 129.2 ps of skew, 4,050 hold cells, setup that is met only after the
routed ECO (-8.2 ps before it), and 19.4 mW of logic power of which the clock
network takes 6.9 mW. This release designs the ``clk`` tree from the
floorplan, gives the lane sums carry trees that hold the period, and makes the
netlists independent of the checkout folder. Function, the RTL, the outline,
the pins and the macros are unchanged.

2 Clock tree trials
===================

The tree was designed on the placed database of R9 (``3_place.odb``, release
1.0.1), with the tree stage of the flow run on copies of it from working
copies of ``flow/clock_tree.tcl`` and ``flow/clock_tree_repair.tcl``. Each
trial ran the tree stage alone, most of them without the repair that follows
the tree. The arrival is the late arrival at SS with the placement estimate of
the tree stage, averaged over the 7,774 ``clk`` registers. It reads about 25%
above the sign-off mean: R9 read 456.1 ps here and 364.2 ps at sign-off. The
clock power is that of the tree's cells from ``report_power`` at TT with an
activity of 0.1 at the inputs, a comparison figure only.

The stock tree of R9 has a root buffer 68.7 ps into the block, because the
SoC's BUFx2 drives 16.5 fF of wire from the north-edge pin to it, then three
levels of BUFx24 and a delay buffer above each clock gate and three below it.
Its 707 BUFx24 and 509 dummy loads take 6.9 of the 19.4 mW of logic power in
the sign-off figures of R9 (``make clock-report``).

The trials are listed in the following table.

=====  ==============================================================  ========  =======  ========
Trial  Tree                                                            Arrival   Buffers  Power
=====  ==============================================================  ========  =======  ========
R9     stock tree, with 509 dummy loads                                456.1 ps  651      13.5 mW
K1     root at the pin, four hubs, gates at their centres, LVT BUFx24  360.3 ps  635      n/a
K2     K1 with a centre buffer between root and hubs, no dummy loads   363.9 ps  635      n/a
K3     K2 with LVT BUFx8 leaves                                        360.5 ps  1,036    n/a
K4     K2 in SLVT with SLVT BUFx8 leaves                               321.5 ps  1,013    13.2 mW
K5     K2 in SLVT BUFx24 alone                                         324.3 ps  624      14.6 mW
K6     K4 with leaves of at most 24 registers within 40 um             321.1 ps  534      9.6 mW
K7     K6 with LVT BUFx8 leaves                                        326.5 ps  534      9.3 mW
K11    K6 with SLVT BUFx16f in place of BUFx24 below the hubs          313.1 ps  534      8.0 mW
K12    K11 with LVT BUFx8 leaves (adopted)                             318.6 ps  534      7.6 mW
=====  ==============================================================  ========  =======  ========

The buffers are those of the tree stage, without the eight SRAM clock buffers.

The root at the pin takes the port net from 68.7 to 10.8 ps. The trunk's long
wires cost what the root saves unless its buffers are fast: SLVT took about
40 ps off the mean, and BUFx16f was faster than BUFx24 on the light loads
below the hubs. Leaves of up to 24 registers halved the buffer count and cut
the clock power by a quarter. LVT leaves then cost 5.5 ps and saved another
0.35 mW of the comparison figure.

The balance after the tree was judged with the full repair of the tree stage.
Delaying every branch more than 20 ps before the mean (K6) raised the mean by
12 ps (321.1 to 332.8 ps) and was dropped. Balancing the free branches against
the gates of their hub alone (K8, on K7) raised it by 3 ps. The two ``u_ray``
gates, whose 773 registers spread over most of the core, came 52 and 71 ps
after the mean, and from the centre net they came within 30 ps of it (K9 and
K10). Hold cells after the tree stayed between 3,245 and 3,826 in every form
of the tree (K1, K6, K8), of which 2,558 to 2,741 drove scan inputs.

The cause lies in the flop, not in the tree. On R9's placement with ideal
clocks at FF, 2,935 of the 7,880 scan inputs have 14 to 16 ps of hold slack
(``SDFHx1`` clock to QN 26.2 ps, SI hold 2.7 ps, 8 ps uncertainty), under the
16 ps margin of the repair, so every hop from QN to the next SI takes a delay
cell whatever its skew. K9 turns each launch flop of a scan hop with more than
60 ps of setup slack at SS on its inputs and its output into RVT before hold
repair, 7,195 flops in all. Hold cells after the tree fell to 1,062, of which
589 drive scan inputs. K10, with the late gates raised before the free
branches are balanced, ran on to global route, where setup was -26.6 ps
before repair and +0.06 ps after, with no overflow and 1,116 hold cells.

The margin itself was checked again rather than cut. On R9, the hold slack at
FF that the flow estimates after global route lay within 11.7 ps of sign-off's
for 99.9% of the 15,744 register inputs (SI 11.0 ps, D 12.7 ps, widest 31.3
ps), as R3 gave 12.5 ps, so the margin stays at 16 ps.

3 Carry trees
=============

At global route of R9 the worst endpoints run through three groups of adders
in each lane: the candidate sums ``c0_b`` to ``c2_b`` (17 MAJ stages), the
differences behind the mean sum (15), and the hypothesis score ``score_h``
(22). The ORFS script maps each ``$lcu`` to a prefix tree, and the last ABC
call, which has no delay target, folds it back into a MAJ ripple. A trial on
the lane alone showed that a difference with a tree got 44 ps slower unless
the mean sum had one too, so eight adders a lane take a Brent-Kung tree of
AO21 and AND2 cells, which ABC keeps (``flow/synth_carry.tcl``,
``flow/lcu_brent_kung_cells.v``). A Kogge-Stone tree on the same adders would
have taken the starting utilization to about 56.7%. Synthesis selects the
adders by the registers or wires that take their sums and stops unless it
finds eight in each lane. ``make carry-equiv`` proves the map equal to the
stock adders for additions and subtractions of 1 to 33 bits and for the whole
lane through the synthesis hook, and failed with 712 unproven cells on a copy
of the map with one input index shifted.

Trial C1 ran the flow with the carry trees and the stock tree of 1.0.1 to
global route. The figures are listed in the following table.

==========================================  ==================  ==================
Figure                                      R9                  C1
==========================================  ==================  ==================
synthesized area                            12,182.5 um2        12,266.5 um2
starting utilization (frozen outline)       55.69%              56.08%
lane alone at SS, ``c0_b`` / diff. / score  559.0 / 668.0 /     423.6 / 582.7 /
                                            539.3 ps            382.5 ps
setup at placement                          -3.9 ps             +1.6 ps
SLVT cells after placement                  1,455               352
setup at global route, before repair        -28.6 ps            -24.6 ps
repair at global route                      236 resized,        102 resized,
                                            18 buffers          1 buffer
setup at global route, after repair         +0.3 ps             +0.05 ps
==========================================  ==================  ==================

No lane sum is among the ten worst endpoints at placement. The worst endpoint
at global route before repair is the lane's square stage.

4 Netlist names
===============

Yosys names the wires of an inlined function after the file as it was read,
and the flow read the RTL by absolute path. The 180 result bits of the
``reduce`` call at ``rtl/dpe_lane.v`` line 419 therefore carried the checkout
folder into the synthesized and routed netlists and the GDS. Synthesis now
reads the RTL by file name from within ``rtl/`` (``VERILOG_FILES`` in
``flow/config.mk``, the synthesis step of ``flow/flow.mk``), so the names read
``reduce$func$dpe_lane.v:419$...``. Renaming the wires in the synthesis hook
instead changed the order of objects in Yosys, and ABC then mapped 31 cells
more, so it was not used.

Two clones of one commit in different folders, each synthesized with ``make
synth`` in a build folder of its own, were compared with ``cmp``:

===========  ==============================  ===================  =============
Commit       Folders                         ``1_2_yosys.v``      ``1_synth.sdc``
===========  ==============================  ===================  =============
15d2b81      /work/h-names-a, /var/tmp/x/    differ (720 lines)   equal
             h-names-b
72aadb4      /work/names-a, /var/tmp/        equal                equal
             names-b/dpe
===========  ==============================  ===================  =============

72aadb4 holds the carry trees too, whose map file is read by absolute path.
Its netlist names no folder. Before the change, the netlist of 15d2b81 with
the folder taken out of the names equalled the netlist of the fix byte for
byte, with the same 54,109 cells.
