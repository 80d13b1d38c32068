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

5 Run R10
=========

R10 built commit 72aadb4 (the tree of section 2 as trial K12, with the free
branches alone balanced, and the carry trees) with ``make signoff`` from a clean
clone and an empty build folder, at 8 threads. The figures are listed in the
following table.

=====================================  =================================
Stage                                  R10
=====================================  =================================
placement                              54,204 cells, setup +1.6 ps
tree, ``clk`` mean at SS (estimate)    318.8 ps, 313.5 ps after balance
tree, scan-hop launch flops to RVT     7,308
global route, setup before repair      -37.8 ps (``u_filter.far_d``)
global route, setup after repair       +0.2 ps, 105 hold cells added
routed, before the ECO (extracted)     setup -11.5 ps, hold -1.0 ps
ECO                                    4 threshold-voltage swaps, 1 hold
                                       buffer, 18 nets routed
sign-off slack after the ECO           setup +8.3 ps (SS), hold +5.2 ps
                                       (FF)
``clk`` mean arrival at SS             197.1 ps (R9: 364.2 ps)
hold cells                             1,201, 572 of them on scan inputs
=====================================  =================================

The worst path before the ECO ran from ``g_lane[1].out_index[0]`` through a
16-stage MAJ compare to ``u_unwrap.lower_q[1]``. Its launch register hung on
lane 1's gate, 78 ps after the capturing register on the compare gate, whose
leaf tree is one level shallower, and both flops had become RVT. Setup fell
11.7 ps from the repair after global route to the extracted routed database,
as it fell 8.5 ps in R6.

Sign-off failed on R10 for a cause outside the tree's timing: the trunk,
free-branch and delay buffers had nets of their own instance names, which a
Verilog netlist cannot hold. Every check that reads the netlist stopped
(``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir``,
``gatesim``, ``frozen``), the SPEF lost those 13 nets (``parasitics``), and the
scan-shift check could not build its netlist, while ``slack``, ``clocks``,
``routing``, ``drc`` and ``lvs`` passed. The ``record`` check failed as well,
since the main figures moved from those of R9. The nets are now named
``clknet_*`` (commit b66fec9).

Three changes went into the release build from R10. Every branch, gated or
free, more than 15 ps before the ``clk`` mean now takes delay buffers ahead of
it, since the mean at sign-off (197.1 ps) leaves room for the 12 ps that this
cost in trial K6. The repair after global route keeps 15 ps of setup in hand
for the loss to the extracted database. The nets of the trunk are renamed.

6 Release build R12
===================

R12 built commit b66fec9 with ``make signoff`` as one command from a clean
clone, with an empty build folder and an empty ``HOME``, at the Makefile's 8
threads. The flow figures are listed in the following table.

=====================================  =================================
Stage                                  R12
=====================================  =================================
synthesis                              55,289 cells, 12,266.5 um2
floorplan                              56.08% starting utilization
placement                              54,204 cells, setup +1.6 ps
tree, ``clk`` mean at SS (estimate)    311.6 ps after raising 3 gates,
                                       320.4 ps after balancing 21
                                       branches
tree, scan-hop launch flops to RVT     7,301
tree, setup after repair               +14.7 ps
global route, setup before repair      -37.5 ps (``u_filter.far_d``)
global route, setup after repair       +15.0 ps (margin 15 ps), 358
                                       resized, 9 buffers
detailed route                         43 min 30 s, 309,468 um
routed, before the ECO (extracted)     setup +2.2 ps, hold +12.1 ps
=====================================  =================================

Setup at SS is met on the routed, extracted database before any ECO, and the
worst setup path is no longer a lane sum. Three gates (the two ``u_ray`` gates
and ``u_tag_gate``) hung from the centre, and 21 branches took delay buffers.

The ECO of b66fec9 found timing met and made no edit. Sign-off then stopped
the frozen check (``frozen.start is the final layout itself``), because the
final database equalled its start, and found a hold miss of 2.1 ps at SS on
``scan_in[10]`` to the first flop of chain 10, in ``func`` and ``shift``. The
ECO had read the block's constraints before the parasitics, and the mean clock
arrival behind the port budgets came out 10 ps late (247.1 against 236.8 ps).
Commit cc4733d reads the constraints again between two reads of the SPEF, as
sign-off does, and commit 14257c1 starts the frozen check from the routed
database ahead of the final stage, which passed on R12 (``signoff run --only
frozen``).

While the ECO of cc4733d was being started, a ``make eco`` from another clone
of the same commit found the stage sums naming another folder and removed the
synthesis results of R12's build folder, and a ``make floorplan`` and ``make
place`` in R12's clone then rebuilt the floorplan and part of the placement.
The synthesis results were restored from a synthesis of commit 72aadb4, whose
synthesis inputs equal b66fec9's and whose netlist is independent of the
folder (section 4). The routed database and everything after it are R12's own.
The ECO of cc4733d (run R12E) and every later step ran stage by stage on that
routed database, with ``make -o`` keeping the earlier stages as they were.

7 Sign-off and targets
======================

``signoff run signoff/dpe.toml --record`` on R12E at commit 14257c1 ended in
``SIGNOFF PASS dpe: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record`` and wrote ``runs/signoff.csv`` (commit fd0b117).
``signoff run signoff/dpe.toml --release`` on R12E at that commit ended in
``SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels,
faults`` (own ``--out``, 12 min).

The ECO of R12E added one HB cell on the path from ``scan_in[10]`` and
rerouted its nets, clean in one round. The targets of the release are listed
in the following table, before (R9, release 1.0.1) and after (R12E). The
clock arrival is measured by ``make clock-report`` and the port registers by
sign-off's ``clocks`` check.

=========================================  =================  =================  ========
Target                                     R9                 R12E               Status
=========================================  =================  =================  ========
``clk`` mean arrival at SS at most 270 ps  364.2 ps           259.1 ps           met
port registers within 50 ps of the mean    44.0 ps            27.1 ps            met
hold cells at most 2,000, margin 16 ps     4,050              1,194              met
setup at SS before any ECO                 -8.2 ps (R6)       +2.2 ps (R12)      met
worst path before the ECO not a lane sum   lane sum ``c0_b``  unwrap compare     met
starting utilization at most 56.5%         55.69%             56.08%             met
logic power at least 10% below 19.4 mW     19.43 mW           16.07 mW (-17.3%)  met
clock network power, share of the logic    6.88 mW (35.4%)    3.95 mW (24.6%)    recorded
netlists of two folders equal              no (720 lines)     yes (72aadb4)      met
=========================================  =================  =================  ========

The logic power is the sign-off power minus the power of the SRAM instances,
and the clock network is every buffer, inverter and clock gate found from the
clock ports, dummy loads included (``make clock-report``). Of the saving, the
clock network gives 2.93 mW.

8 Views
=======

``make views`` on R12E (with ``make -o`` keeping the ECO's database) wrote
every view and passed every read-back and both comparisons in 26 min. The
models against flat timing, model slack minus flat slack over every functional
arc, and the four conditions off the sweep of ``make views-probes`` are listed
in the following table.

==========  ==========================  ========  ================
Corner      Driving cell                Load      Model minus flat
==========  ==========================  ========  ================
slow        ``BUFx2_ASAP7_75t_R``       10 fF     -1.5 to -0.7 ps
fast        ``BUFx2_ASAP7_75t_R``       10 fF     -1.3 to -0.8 ps
slow        ``BUFx12_ASAP7_75t_R``      10 fF     -2.1 to -0.4 ps
slow        ``HB2xp67_ASAP7_75t_R``     10 fF     -3.6 to -0.8 ps
slow        ``BUFx2_ASAP7_75t_R``       30 fF     -2.0 to -0.0 ps
fast        ``BUFx12_ASAP7_75t_R``      30 fF     -1.8 to -0.1 ps
==========  ==========================  ========  ================

The reference arrivals of the hand-off SDC fell with the tree: ``clk`` late
arrival 281.0 ps at slow and 184.9 ps at fast, against 393.8 and 235.4 ps in
release 1.0.1.

9 Release build R13
===================

R13 ran ``make signoff`` as one command from a clean clone of commit 77eed84,
whose build folder was a link to an empty folder, at the Makefile's 8 threads,
and then ``make views``, ``make views-probes`` and ``signoff run
signoff/dpe.toml --release`` with its own ``--out``. Commit 77eed84 differs
from fd0b117 only in the README, the integration notes, the run records and
the pictures. A rebuild of release 1.0.1 (R9R, below) ran beside R13 on the
same 15 cores, with 8 flow threads of its own, so the detailed route took
1 h 18 min against R12's 43 min 30 s, and the two ECO routes of 12 threads each
overlapped. The stages of R13 are listed in the following table.

=====================================  =================================
Stage                                  R13
=====================================  =================================
synthesis                              2 min 50 s (Yosys), 55,289 cells
floorplan                              56.08% starting utilization
placement                              54,204 cells, 7,846.4 um2,
                                       setup +1.6 ps
tree, setup after repair               +14.7 ps, hold +16.0 ps
global route, setup before repair      -37.5 ps (``u_filter.far_d``)
global route, setup after repair       +15.0 ps, 358 resized, 9 buffers,
                                       no overflow
detailed route                         1 h 18 min, 307,205 um, no
                                       violation
routed, before the ECO (extracted)     setup +2.2 ps, hold +12.1 ps
ECO                                    hold -1.7 ps at the scan input of
                                       ``g_lane[0].u_lane.u1_e[10]``,
                                       one HB cell; route clean in one
                                       round; 26 min
sign-off within ``make signoff``       ``SIGNOFF PASS dpe: 30 passed;
                                       not applicable: antenna, rebuilt,
                                       levels, faults``, 22 min
own checks                             reset, latency, clone list,
                                       fanout, Vt mix, scan shift,
                                       floorplan, clock report and port
                                       skew pass
``make signoff`` in all                3 h 0 min 37 s
``make views``                         46 min 12 s, every read-back and
                                       both comparisons pass
``make views-probes``                  5 min 13 s, all four comparisons
                                       pass
``signoff run --release``              33 min 11 s, ``SIGNOFF PASS dpe:
                                       30 passed; not applicable:
                                       antenna, rebuilt, levels,
                                       faults``
=====================================  =================================

R13 repeats R12 and R12E. Every figure in the report of R13's sign-off that
``runs/signoff.csv`` records equals R12E's to the digits printed, and the
setup and hold slacks of every mode and corner, the clock arrivals, the skew,
the port skew, the clock slew, the power and the IR drop give the figures of
section 7 and of the README's targets table. ``make clock-report`` printed the
same lines as on R12E (``clk`` mean 259.1 ps, 591 clock cells, 1,194 hold
cells, logic 16.069 mW, clock network 3.949 mW). The layout and clock-tree
pictures of R13 (``runs/route-13.png``, ``runs/clock-13.png``) equal R12E's in
every pixel (ImageMagick ``compare -metric AE``: 0); their PNG files differ
only in their metadata.

A synthesis of commit 77eed84 with ``make synth`` in another clone and build
folder (``/var/tmp/names-r/dpe``) wrote a ``1_2_yosys.v`` equal byte for byte
to R13's (``cmp``), so the netlists stay independent of the folder at the
release commit. The two ``1_synth.sdc`` files differ: the early and late cell
derates of ``fakeram_256x128`` stand at lines 913 and 914 in one and at 915
and 916 in the other, the same constraints in another order (section 10).

``make views`` on R13 wrote every view and passed every read-back. The models
against flat timing, model slack minus flat slack over every functional arc,
came out at -1.5 to -0.7 ps at slow and -1.3 to -0.8 ps at fast, as on R12E
(section 8), and the reference arrivals of the hand-off SDC are again 281.0 ps
at slow and 184.9 ps at fast. ``make views-probes`` passed at the four
conditions off the sweep with the ranges of section 8: -2.1 to -0.4 ps (slow,
``BUFx12``), -3.6 to -0.8 ps (slow, ``HB2xp67``), -2.0 to -0.0 ps (slow, 30 fF)
and -1.8 to -0.1 ps (fast, ``BUFx12`` with 30 fF).

Release 1.0.1 was built again as run R9R from a clean clone of its commit
a5c82d4, with ``make signoff`` and then ``make views``, beside R13. ``make
signoff`` took 3 h 24 min 55 s and ended in ``SIGNOFF PASS dpe: 30 passed; not
applicable: antenna, rebuilt, levels, faults`` with every own check passing,
and every figure of a5c82d4's ``runs/signoff.csv`` came out again to the
digits printed (setup +5.32 ps, hold +7.65 ps, 71.1 mW, 8,676.1 um2).
``make views`` passed every read-back and both comparisons in 55 min 47 s.
So release 1.0.1 still builds from its commit with the tools of this machine.
Release 1.0 was built again as run R6R from a clean clone of its commit
480404d, with ``make signoff`` and then ``make views``. A first start beside
R13 and R9R was cut off in detailed route and did not end; the second ran
alone on the machine, at the Makefile's 8 threads, but for the first 12
minutes, in which CI ran beside it. ``make signoff`` took 1 h 34 min 52 s
(peak 21.2 GB) and ended in ``SIGNOFF PASS dpe: 30 passed; not applicable:
antenna, rebuilt, levels, faults`` with every own check passing, and every
figure of 480404d's ``runs/signoff.csv`` came out again to the digits printed
(setup +5.32 ps, hold +7.651 ps, 71.1031 mW, 8,676.15 um2, 313,731 um).
``make views`` passed every read-back and both comparisons in 6 min 49 s,
with the model-minus-flat ranges of the record of the 1.0 views
(``runs/views-6.rst``), such as -38.7 to -29.4 ps on the stream hold at slow
and +0.2 to +57.3 ps on the early clock-to-output of the AHB outputs. These
are the comparisons of release 1.0, under which the models were later found
optimistic (record of release 1.0.1); the rebuild shows that the release
builds again as released, not that its models are bounded. So releases 1.0
and 1.0.1 both still build from their commits with the tools of this
machine.

Run R14 built commit 77eed84 a second time with ``make signoff`` from a clean
clone and an empty build folder, alone on the machine at the Makefile's 8
threads, to write the report excerpts of the release, since R13's build folder
was no longer at hand. It took 1 h 24 min 55 s (peak 20.9 GB, against 3 h 1 min
for R13 beside R9R), ended in ``SIGNOFF PASS dpe: 30 passed; not applicable:
antenna, rebuilt, levels, faults`` with every own check passing, and gave R13's
figures: setup +2.2 ps, hold +2.2 ps, 67.75 mW, 8,120.33 um2, 307,207 um,
56,103 cells, ``clk`` mean 259.1 ps, 1,194 hold cells, port skew 27.1 ps. The
excerpts in ``runs/`` come from its build: ``clock-report.txt`` (``make
clock-report`` and ``make port-skew``), ``clones.txt`` (``make clone-list``
again with the run named), ``fanout.txt`` and ``latency.txt``.

10 Not run and open
===================

- R12E's ECO, sign-off, own checks and views ran stage by stage on R12's
  build folder (section 6). R13 (section 9) ran them from a clean checkout in
  one ``make signoff`` and gave the same figures.
- The tree stage's estimate decided the balance of the branches, and it cost
  62 ps of mean arrival at sign-off against R10 for the 9 ps it showed. A
  balance judged on extracted timing, or a wire model fitted to the new trunk,
  was not tried.
- Sign-off of R10 stopped on its netlist, so R10's power and equivalence were
  not measured.
- The ECO's hold check was wrong in every earlier release in the same way
  (constraints read before the parasitics); R6E and R9 met hold at sign-off,
  so it did not show there.
- The synthesis stage writes the cell derates of the SRAM abstracts into its
  SDC in an order that can change from one folder to another (section 9), and
  the flow's stage sums hold the absolute paths of the RTL, so a clone in
  another folder rebuilds from synthesis. The netlist itself does not change.
