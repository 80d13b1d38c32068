==========================================
Hipped-DPE depth engine: integration notes
==========================================

1 Block
=======

``dpe`` is a flat hard block of 187.326 x 125.280 um (23,468.2 um2) in ASAP7,
with 55,313 placed cells and eight fakeram SRAM macros. Signals are routed on M2
to M7, and M8 and M9 are left to the SoC. The 269 signal pins stand on the die
edges on M4 and M5, and the supply pins are M7 straps over the core. The ports,
registers and word formats are given in the interface document (Hipped-DPE
depth engine: interface).

The block is signed off at R18, release 1.2.1. Run R17 builds it from a
clean checkout to the routed database with no router violation and meets setup
before any ECO, and its routed ECO changes one scan flop to its low-Vt twin
for a slew limit. S17 is the full sign-off of R17's database after that ECO,
with extracted parasitics, and R18, the release build from a clean checkout,
repeats it. The main figures of S17 are listed in the following table, with
those of S15 (release 1.2, equal to those of its release build R16).

=================================  ====================================  ======================================
Figure                             S17                                   S15, release 1.2
=================================  ====================================  ======================================
setup slack, ``func``, SS / TT     +11.4 / +189.5 ps                     +21.2 / +231.5 ps
hold slack, FF / TT / SS           +9.1 / +22.3 / +23.4 ps               +9.7 / +15.7 / +16.2 ps
setup slack, ``shift``, SS         +7.43 ns                              +7.47 ns
``clk`` mean arrival, SS           268.5 ps                              256.5 ps
``clk`` skew / worst slew at TT    60.4 ps / 49.8 ps                     67.8 ps / 56.9 ps
port register skew, SS             37.9 ps, none over 50 ps              23.0 ps, none over 50 ps
placed cells / cell area           55,812 / 8,106.5 um2                  55,313 / 8,053.9 um2
wire length                        310,877 um                            302,804 um
workload power                     67.1 mW, 51.7 mW of it SRAM           67.2 mW, 51.7 mW of it SRAM
                                   estimates                             estimates
static drop                        1.18% (8.3 mV)                        1.18% (8.3 mV)
DRC / LVS                          pass / pass                           pass / pass
clock domain crossings             141                                   142
=================================  ====================================  ======================================

The bench passes on the RTL and on the synthesized and routed netlists of
R17 (S17 bench and gatesim).

Release 1.2.1 keeps the ports, pins, outline, macros, clock tree design and
function of 1.2, and changes only when a write takes ``hwdata`` (section
3.2). The figures of the later sections that name R15, S15 or the views of
R15 were not measured again on the layout of R17, and where they differ from
the table above, the table holds for release 1.2.1.

2 Pins
======

Every signal pin sits on exactly one die edge. The pins are listed in the
following table by edge, layer and bus, with their span along the edge measured
from the lower-left corner of the die. The table was produced by
``scripts/pin_map.tcl`` on the routed database of R3E and checked against the
abstract of the views of R6 (``dpe.lef``), in which every pin has the same
edge, layer and position.

=====  =====  =================  ====  ========================
Edge   Layer  Port               Pins  Span along the edge (um)
=====  =====  =================  ====  ========================
west   M4     ``s_axis_tdata``   72    5.100 to 114.060
west   M4     ``s_axis_tvalid``  1     115.596
west   M4     ``s_axis_tlast``   1     117.132
west   M4     ``s_axis_tuser``   1     118.668
west   M4     ``s_axis_tready``  1     120.204
east   M4     ``pt_data``        64    5.196 to 118.284
east   M4     ``pt_valid``       1     120.060
north  M5     ``haddr``          16    6.012 to 24.732
north  M5     ``htrans``         2     25.980 to 27.228
north  M5     ``hsize``          3     28.476 to 30.924
north  M5     ``hwrite``         1     32.172
north  M5     ``hsel``           1     33.420
north  M5     ``hready``         1     34.668
north  M5     ``hwdata``         32    35.916 to 74.556
north  M5     ``hclk``           1     75.804
north  M5     ``hresetn``        1     77.052
north  M5     ``hrdata``         32    78.300 to 116.940
north  M5     ``hresp``          1     118.188
north  M5     ``hreadyout``      1     119.436
north  M5     ``clk``            1     120.684
north  M5     ``rst_n``          1     121.932
south  M5     ``scan_en``        1     6.108
south  M5     ``test_mode``      1     7.548
south  M5     ``scan_in``        16    9.036 to 179.772
south  M5     ``scan_out``       16    10.476 to 181.212
=====  =====  =================  ====  ========================

The ``scan_in`` and ``scan_out`` pins alternate by chain along the south edge,
in three groups at x = 9 to 16 um, 81 to 85 um and 149 to 182 um. The supply
pins are M7 straps 0.544 um wide that run north to south from y = 2.151 to
123.129 um. There are 34 ``VDD`` straps at a pitch of 5.4 um, from x = 4.59 to
182.79 um, and 33 ``VSS`` straps, each 2.7 um east of a ``VDD`` strap. The
strap positions were checked against the same abstract.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk`` and ``hclk`` are asynchronous to each other. Each clock pin drives a
clock tree of its own, and to the SoC clock tree it is a sink with the insertion
delay given below, which is also the reference of every port budget (section 4).
The clocks are listed in the following table with the mean clock arrival at the
registers and the spread of the port registers around it at SS in S15.

=========  ========  =======  ==========================  ============================
Clock      func      shift    Mean arrival SS / TT / FF   Port registers from the mean
=========  ========  =======  ==========================  ============================
``clk``    1.0 ns    10 ns    256.5 / 199.2 / 168.6 ps    23.0 ps at SS, limit 50 ps
``hclk``   2.5 ns    10 ns    75.1 / 56.4 / 47.2 ps       4.5 ps at SS, limit 125 ps
=========  ========  =======  ==========================  ============================

The ``clk`` tree has a skew of 67.8 ps, and its worst clock slew is 56.9 ps at
TT (S15). The uncertainty is 30 ps for setup and 8 ps for hold on both clocks.
The tree is built from the floorplan (specification, section 2.4): a root
buffer at the ``clk`` pin, a centre buffer, four hubs, the clock gates at the
centres of their registers and leaf trees below them. Release 1.0.1 had a
mean arrival of 364.2 / 269.4 / 217.8 ps.

The port registers are listed by port group in the following table, with
the arrival of the worst register against the mean arrival of its clock at SS
(``scripts/port_skew.tcl`` on the sign-off SPEF of R15). The tap and point
groups each hold the second flop of the core reset synchronizer, which gates
``s_axis_tready`` and ``pt_valid``.

============  =========  ==============  ==============
Group         Registers  Worst, R15      Worst, R12E
============  =========  ==============  ==============
Tap stream    176        -21.6 ps        -25.2 ps
Point stream  58         -13.9 ps        +13.5 ps
AHB           82         +4.5 ps         +3.5 ps
Scan          32         -23.0 ps        +27.1 ps
============  =========  ==============  ==============

The ECO of R15 gave no port register a clock buffer, because none came more
than 45 ps before the mean.

3.2 Resets
----------

Each reset is asserted asynchronously into a two-flop synchronizer of its own
domain and released through a register tree, 4 cycles of its own clock in all.
Because the control flops are reset synchronously, ``rst_n`` and ``hresetn``
must each be held low for at least 2 cycles of their own clock, with that clock
running. ``hresetn`` must also be released synchronously to ``hclk``, as
AHB-Lite requires, because the slave's response registers take it directly. The
assertion is timed from each reset pin to one period of its own clock, through
the synchronizer to ``s_axis_tready`` and ``pt_valid`` and directly to
``hreadyout`` and ``hresp``.
``test_mode`` takes both resets past their synchronizers and must be low in
functional operation.

A reset of one domain alone has the effects listed in the following table
(Hipped-DPE depth engine: interface, section 5.4).

===========  ================================================  ===============================================
Reset        While asserted and released                       First access after the release
===========  ================================================  ===============================================
``rst_n``    No beat is accepted and no point leaves at any    The engine is disabled (``CTRL.enable`` is 0).
             ``clk`` edge after the assertion, and             Once ``CTRL.enable`` is written, the input
             ``s_axis_tready`` and ``pt_valid`` stay low       discards beats up to the first one with
             until 4 cycles after the release. Registers and   ``s_axis_tuser`` high. An AHB access in the
             engine state return to their reset values, and    first cycle after the release gets ERROR while
             table contents are kept. An AHB access that       the release crosses to ``hclk``, or, where a
             starts or waits in this time gets ERROR and is    short reset ends before its request reaches
             not performed, or, where a short reset ends       the core, is performed and gets OKAY. The
             before its request reaches the core, is           bench of commit d766bb0 requires OKAY again
             performed after the reset and gets OKAY. A        after at most 8 ERROR responses.
             waiting access is answered only after ``clk``
             has sampled the request in reset, so ``clk``
             must run.
``hresetn``  The core keeps streaming with its configuration.  A transfer with its address phase on one of
             An access in progress is abandoned without a      the first 4 rising edges of ``hclk`` after the
             response. The core performs it once if its        release gets the two-cycle ERROR and changes
             request had crossed, and otherwise not at all.    nothing. Transfers from the fifth edge on are
             A write takes ``hwdata`` at its first data-phase  performed. An ``IDLE`` transfer gets a
             edge and is not performed if ``hresetn`` falls    zero-wait OKAY from the first edge on.
             before that edge. ``hreadyout`` is high and
             ``hresp`` low from the assertion to the release.
===========  ================================================  ===============================================

4 Port budgets
==============

4.1 Budgets
-----------

Every port delay counts from the mean clock arrival at the block's registers,
not from the clock pin. For each clock and corner the block's constraints
(``constraints/dpe.sdc``) take the clock pin of the register nearest that mean
as the reference pin of their port delays. An input budget of 400 ps therefore
means that the data must be at the pin 400 ps after the clock edge reaches the
block's registers on average. An output budget is the time that the SoC has
outside the block before the next edge at the same mean arrival. Every minimum
delay is 0, so the block meets hold for data that changes at the mean arrival.

The maximum delay of each port group is listed in the following table.

==============  ============================================  ========  ==================  ==============
Group           Ports                                         Clock     func                shift
==============  ============================================  ========  ==================  ==============
Tap stream in   ``s_axis_tdata``, ``s_axis_tvalid``,          ``clk``   400 ps              2.0 ns
                ``s_axis_tlast``, ``s_axis_tuser``
Tap stream out  ``s_axis_tready``                             ``clk``   400 ps              2.0 ns
Point stream    ``pt_valid``, ``pt_data``                     ``clk``   450 ps              2.0 ns
AHB in          ``hsel``, ``haddr``, ``htrans``, ``hwrite``,  ``hclk``  1.25 ns             2.0 ns
                ``hsize``, ``hwdata``, ``hready``
AHB out         ``hreadyout``, ``hresp``, ``hrdata``          ``hclk``  1.25 ns             2.0 ns
Test in         ``scan_en``, ``test_mode``, ``scan_in``       both      200 ps on ``clk``   2.0 ns on each
                                                                        500 ps on ``hclk``
Test out        ``scan_out``                                  both      200 ps on ``clk``   2.0 ns on each
                                                                        500 ps on ``hclk``
==============  ============================================  ========  ==================  ==============

The test ports carry a budget on both clocks, because chains run in both
domains. In ``func`` the inputs ``scan_en`` and ``test_mode`` are held at 0 by
case analysis, so their budget applies in ``shift`` alone. The constraints drive
every input with a ``BUFx2_ASAP7_75t_R`` and load every output with 10 fF. The
reset pins carry no budget, only the bound of section 3.2. Every output comes
from a flop, except ``s_axis_tready`` and ``pt_valid``, which are gated by the
core reset synchronizer, and ``hreadyout`` and ``hresp``, which are gated by
``hresetn`` (interface, section 1).

4.2 Reference to the clock pin
------------------------------

The block's constraints find the reference register at every read with the SDC
helper of the sign-off command, which is not part of the hand-off. The hand-off
constraints (section 8.3) therefore count every budget from the clock edge at
the clock pin, with the clock arrival at the reference register added as a
plain number. At an input the late arrival is added to the ``-max`` delay and
the early arrival to the ``-min`` delay, and at an output they are taken off.
The arrivals are given in the header of each hand-off SDC and are listed in the
following table for the views of R18, in ps.

========  ======  =====  =====  =====  =====================================================================
Clock     Corner  Mean   Early  Late   Reference register clock pin
========  ======  =====  =====  =====  =====================================================================
``clk``   slow    268.5  246.2  290.9  ``u_regs.g_config[494].value$_SDFFE_PP0P_/CLK``
``hclk``  slow    84.6   76.0   92.1   ``u_ahb.addr_stage[2]$_DFFE_PP_/CLK``
``clk``   fast    177.1  162.2  192.0  ``u_depth.u_input.beat1_data[59]$_DFF_P_/CLK``
``hclk``  fast    54.4   48.8   58.7   ``u_ahb.wdata_stage[15]$_DFFE_PP_/CLK``
========  ======  =====  =====  =====  =====================================================================

The block's constraints chose these reference registers in the view sessions on
R18's routed database, and they are the same in ``func`` and ``shift``. At the
slow corner, for example, the 400 ps budget of the tap stream becomes an input
delay of 690.9 ps (``-max``) and 246.2 ps (``-min``) from the ``clk`` edge at
the pin, and the 450 ps budget of the point stream becomes an output delay of
159.1 ps (``-max``) and -246.2 ps (``-min``). In release 1.2 the late
arrival was 277.6 ps at slow and 181.3 ps at fast, and in release 1.1 281.0
and 184.9 ps.

The mean arrival differs by corner, so the resolved delays do too, and every
hand-off SDC serves one corner only. Read with the libraries of the other
corner, it would move the ``clk`` budgets by up to 98.9 ps, the difference of
the late arrivals.

5 Streams
=========

The source should keep ``s_axis_tvalid`` high through a frame. The point
latency bound of one image row plus 16 cycles holds only then, and a gap delays
the points that wait for the late pixels by the length of the gap. The engine
accepts one pixel every 4 cycles and keeps the input open across frames, so
frames may follow each other without a gap. The point stream has no
back-pressure, so the point writer must accept a word in every cycle in which
``pt_valid`` is high.

6 Scan
======

Scan has 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
hold the ``clk`` flops and chain 15 the ``hclk`` flops, 7,889 scan flops in all.
The chains of R15 are listed in the following table. They were traced in the
routed netlist of R15 from each ``scan_in`` pin through the buffers and scan
flops to its ``scan_out`` pin (``make scan-shift``).

================  ========  =====  ==================
Chains            Clock     Flops  ``scan_out``
================  ========  =====  ==================
0 to 14           ``clk``   519    inverted
15                ``hclk``  104    as shifted in
================  ========  =====  ==================

Every scan flop has an inverting output only, so a chain of odd length inverts
its data. Shift runs with ``scan_en`` and ``test_mode`` high, ``rst_n`` and
``hresetn`` high, and both clocks at 10 ns (100 MHz). ``test_mode`` takes the
resets past their synchronizers, and ``scan_en`` opens every clock gate. The
shift mode is timed in every corner, with a setup slack of 7.47 ns at SS in
S15. The capture cycle (``test_mode`` high, ``scan_en`` low) is not a timed
mode.

7 Power
=======

The block's grid ends on M7. M1 and M2 rails follow the rows, M5 and M6 form a
mesh, and the M7 straps of section 2 are the power pins. The SoC feeds the
block only where its M8 straps cross these M7 straps. The grid is designed for
one ``VDD`` and one ``VSS`` M8 strap every 21.6 um, with the ``VDD`` straps
centred at y = 5.4 um plus a multiple of 21.6 um from the lower edge of the die,
and each ``VSS`` strap 10.8 um north of a ``VDD`` strap. Over the core this
gives 6 ``VDD`` and 5 ``VSS`` M8 straps, which cross the M7 straps at 204
``VDD`` and 165 ``VSS`` points. A coarser SoC grid feeds fewer points, and the
drop must then be analyzed again.

The static drop limit is 3% of the supply on each rail for the block and the
SoC grid together, because their drops add. The share that the block uses is
given in the following table from S15, with the workload power at TT (0.7 V)
and ideal supplies at the 204 ``VDD`` and 165 ``VSS`` crossings above. S15
gives the drop of the worst rail only, and both rails must be taken to use that
share.

=============  ==============  =====================
Rail           Block drop      Left for the SoC grid
=============  ==============  =====================
worst of both  1.18% (8.3 mV)  1.82% (12.7 mV)
=============  ==============  =====================

The requirements assume 5 mW for the 256x128 SRAM, 4 mW for each 256x64 and
3 mW for each 128x64, 29 mW in all. The S15 analysis used the workload power
of 67.2 mW, of which the typical views of the SRAMs give 51.7 mW, above the
assumed values. The logic takes 15.56 mW of it, the clock network
4.05 mW (release 1.1: 16.07 and 3.95 mW).

8 Views
=======

``make views`` writes the hand-off views of the ECO result under
``build/views`` and reads every view back once (section 8.5). Another routed
database can be given as ``VIEWS_DB``. The model comparisons, the probes and
the read-backs of this section are those of the views of R18; the other
figures are those of the views of R15, and the spread of the clock-to-output
and the driver delays into the port nets in section 8.4 were measured on the
views of R12E and not again. The views are listed in the following table.

=================  ========================  ========================  ===============================================
View               File                      Corner or mode            Content
=================  ========================  ========================  ===============================================
Layout             ``dpe.gds``                                         routed block. The SRAM macros are empty cells,
                                                                       because their kit views are abstracts.
Abstract           ``dpe.lef``                                         outline of 187.326 x 125.280 um, signal pins on
                                                                       M4 and M5, ``VDD`` and ``VSS`` pins on the M7
                                                                       straps, obstructions on M1 to M7
Netlist            ``dpe.v``                                           routed flat Verilog without supplies and
                                                                       without fill, decap and tap cells
Netlist, supplies  ``dpe_pg.v``                                        routed flat Verilog with ``VDD``, ``VSS`` and
                                                                       every cell
Parasitics         ``dpe_SS.spef``,          SS, TT and FF             one extraction with the platform's rules
                   ``dpe_TT.spef``,
                   ``dpe_FF.spef``
Timing, slow       ``dpe_slow_late.lib``,    ``func``, SS, 0.63 V,     Liberty models of the block for the late
                   ``dpe_slow_early.lib``    100 C                     (setup) and the early (hold) analysis
Timing, fast       ``dpe_fast_late.lib``,    ``func``, FF, 0.77 V,     Liberty models of the block for the late
                   ``dpe_fast_early.lib``    0 C                       and the early analysis
Constraints, slow  ``dpe_func_slow.sdc``,    ``func`` and ``shift``,   standalone SDC with resolved budgets
                   ``dpe_shift_slow.sdc``    SS
Constraints, fast  ``dpe_func_fast.sdc``,    ``func`` and ``shift``,   standalone SDC with resolved budgets
                   ``dpe_shift_fast.sdc``    FF
Comparison         ``compare_slow.txt``,                               models against flat timing at the ports
                   ``compare_fast.txt``
=================  ========================  ========================  ===============================================

8.1 Layout, abstract and netlists
---------------------------------

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``, which
blocks the whole outline on every layer in use, the threshold-voltage implant
layers included. ``scripts/views_lef.tcl`` keeps only the obstructions on M1 to
M7, so the SoC grid on M8 and M9 can cross the block. ``VDD`` and ``VSS`` are
pins on the 34 and 33 M7 straps of section 2.

``dpe.v`` leaves out the fill, decap and tap cells, because they have no timing
view, and is the netlist for timing. ``dpe_pg.v`` has the supply ports and every
placed cell, including the physical ones.

The GDS is the flow's merge of the routed DEF with the cell layouts. Its layers
are those of the platform's KLayout layer properties, and two more, both of
which the DEF reader of KLayout writes under the platform's technology file:

=======  ====================================================================
Layer    Content
=======  ====================================================================
235/0    the die outline, one box (``DIEAREA`` in the technology file's layer
         map)
31/0     the eight soft placement blockages of the floorplan beside the SRAM
         macros, one box each. The technology file produces placement
         blockages on ``PLACEMENT_BLK``, which its layer map gives no number,
         so KLayout assigns the first free one.
=======  ====================================================================

Neither layer has a mask meaning, and both lie in the top cell only. The eight
boxes on 31/0 equal the eight blockages of the routed database (checked on the
views of R15).

8.2 Parasitics
--------------

The ASAP7 platform has one set of extraction rules, which holds one process
corner, so the three SPEF files are copies of one extraction. It is made as
sign-off makes it, with the platform's rules file and the via resistances
stored in the routed database. It was not compared with the extraction of
sign-off.

8.3 Constraints
---------------

There is one standalone SDC for each mode and corner. ``scripts/views_sdc.tcl``
reads the block's constraints in the mode on the routed database, with the
parasitics of the corner, and writes them out with every port budget resolved
as in section 4.2. The files keep the clocks, case analysis, uncertainties,
derates, port drivers and loads and the exceptions of the block's constraints,
and they read no other file. The ``func`` files hold ``scan_en`` and
``test_mode`` at 0, and the ``shift`` files hold them at 1 with both clocks at
10 ns. A file is valid at its own corner only, because its port delays carry
the clock arrival of that corner (section 4.2).

On the routed netlist in ``func``, every port's worst setup and hold slack
under the standalone SDC agrees with that under the block's constraints within
0.5 ps, except the setup slack of ``scan_out[15]``. Its worst path comes from
the ``hclk`` chain and is timed against ``clk``, a crossing bounded by
``set_max_delay -ignore_clock_latency``. Under that bound the timer leaves the
reference arrival out of an output delay, which a plain number cannot do. The
standalone SDC therefore gives ``scan_out[15]`` more setup time, by the late
arrival (290.9 ps at slow, 192.0 ps at fast in the views of R18). The header of
every file notes this. The ``scan_in`` inputs under the same bounds
agree.

Note that OpenSTA stops the clock at a clock gate whose ``GCLK`` arc has a
``when`` condition that case analysis decides. With ``scan_en`` high in
``shift`` the gated registers would then have no clock. The view sessions read
copies of the platform's sequential libraries without that condition, made by
``scripts/views_liberty.sh``, and the ``shift`` files must be timed with such
copies too.

8.4 Timing models
-----------------

The block is modelled in ``func`` by two Liberty libraries at each corner, one
for the late analysis (setup, maximum clock-to-output) and one for the early
analysis (hold, minimum clock-to-output). One table cannot serve both, because
the early and the late clock-to-output of a port differ by the spread of its
paths and by the derates, by 31 to 110 ps at slow and 18 to 57 ps at fast. The
setup and hold checks are the same in both libraries. The late library must be read for maximum
delays and the early one for minimum delays, and the derates of the SoC must
not reach the model, as in this OpenSTA example:

.. code-block:: tcl

   read_liberty -max dpe_slow_late.lib
   read_liberty -min dpe_slow_early.lib
   set_timing_derate -early 1.0 -cell_delay [get_cells u_dpe]
   set_timing_derate -late  1.0 -cell_delay [get_cells u_dpe]

Each arc is taken from flat timing of the routed netlist with the SPEF of its
corner, in a session of that corner alone (``scripts/views_timing.tcl``), with
the derates of the block: 5% early and late on cells and nets, and 10% on the
SRAM cells. Setup comes from the late analysis, hold and the minimum
clock-to-output from the early analysis, and the maximum clock-to-output from
the late analysis. The derates are thus inside the arcs. A derate that the SoC
leaves on the model only adds pessimism, because it lengthens the late and
shortens the early clock-to-output and does not touch the checks.

The port nets of the block are resistive, up to 16.5 fF with the wire from a
pin on the die edge to the clock root, so a driver is slower into them than
into the lumped pin capacitance with which a top-level timer models the pin.
With the block's ``BUFx2_ASAP7_75t_R`` at ``clk``, the timer finds 57.6 ps into
the lumped pin and 68.7 ps to the far end of the port net at slow. Every arc is
therefore timed from the input of a driving cell at each port, and the delay of
that cell into the lumped pin is taken off. Five driving cells from
``BUFx24_ASAP7_75t_R`` to ``HB1xp67_ASAP7_75t_R`` and output loads from 2.5 to
100 fF make the sweep, and the driver delays into the lumped pins are measured
on a model of the pins alone (``scripts/views_drivers.tcl``). The tables are
indexed by the slew that each driving cell gives at the lumped pin, at the
clock pin and at the data pin, and by the load. Where two cells give slews
within 1 ps of each other at a small pin, the two points are merged into the
more pessimistic one. Every arc is 1 ps more pessimistic than the flat timing
at its sweep point, to cover interpolation between the points.

The models leave to the SoC the clock uncertainty, which it adds to the model
arcs as to any other path, and the ports in the following table, for which they
hold no arc.

=========================  ==================================================  ============================================================
Ports                      Reason                                              How the SoC times them
=========================  ==================================================  ============================================================
``scan_en``,               held at 0 in ``func``, so timed in ``shift``        flat, with ``dpe.v``, the SPEF and ``dpe_shift_*.sdc`` of the
``test_mode``              only                                                corner, or to the ``shift`` budgets of section 4.1 at the pins
``scan_in``, ``scan_out``  chains run in both domains and cross under          as ``scan_en``
                           ``set_max_delay -ignore_clock_latency``
``rst_n``, ``hresetn``     asserted asynchronously and bounded by              ``set_max_delay -ignore_clock_latency`` from the reset source
                           ``set_max_delay -ignore_clock_latency``, which a    to the pin, within the slack that the block leaves of one
                           model cannot carry                                  period of the reset's own clock (table below)
=========================  ==================================================  ============================================================

The reset bounds leave the following time outside the block, from the flat
timing of the views with the driving cell of the block's constraints. The
bound of ``hresetn`` covers its path to ``hreadyout`` and ``hresp``, whose
output budget of 1.25 ns it includes.

===========  ==========  =============  =============
Reset        Bound       Slow           Fast
===========  ==========  =============  =============
``rst_n``    1.0 ns      889.4 ps       940.9 ps
``hresetn``  2.5 ns      1,115.0 ps     1,186.0 ps
===========  ==========  =============  =============

``make views`` reads each pair of models on a wrapper around one ``dpe``
instance, in the way shown above, under the standalone ``func`` SDC of its
corner (section 8.3), drivers and loads included, and compares the worst setup
and hold slack at each port with that of the routed netlist under the same SDC
(``scripts/views_compare.tcl``). It fails where a functional arc is more than
0.5 ps optimistic or more than 10 ps pessimistic, where a port is timed on one
side only, and where a model carries an arc of a port left to the SoC. The
differences are listed in the following table by port group, as model slack
minus flat slack in ps, so a negative difference is pessimistic.

============  =====================  =====  ================  ================
Group         Check                  Ports  Slow              Fast
============  =====================  =====  ================  ================
Tap stream    setup                  75     -1.3 to -1.0      -1.2 to -1.0
Tap stream    hold                   75     -1.5 to -0.7      -1.1 to -0.8
Tap stream    clock-to-output late   1      -1.0              -1.0
Tap stream    clock-to-output early  1      -1.0              -1.0
Point stream  clock-to-output late   57     -1.0              -1.0
Point stream  clock-to-output early  57     -1.0              -1.0
AHB           setup                  55     -1.3 to -1.0      -1.2 to -1.0
AHB           hold                   55     -1.1 to -0.8      -1.3 to -0.8
AHB           clock-to-output late   34     -1.0              -1.0
AHB           clock-to-output early  34     -1.0              -1.0
============  =====================  =====  ================  ================

The differences lie at the guard of 1 ps, within the interpolation of the
tables. The ports without a timed path in ``func`` (``htrans[0]`` and
``pt_data[63:56]``) have no arc. Between the sweep points the tables
interpolate. ``make views-probes`` runs the same comparison at four conditions
off the sweep points, with the standalone ``func`` SDC changed only in the
driving cell of every input or the load of every output, and every functional
arc stayed on the pessimistic side on the views of R18:

==========  ==========================  ========  ================
Corner      Driving cell                Load      Model minus flat
==========  ==========================  ========  ================
slow        ``BUFx12_ASAP7_75t_R``      10 fF     -2.1 to -0.6 ps
slow        ``HB2xp67_ASAP7_75t_R``     10 fF     -3.6 to -0.8 ps
slow        ``BUFx2_ASAP7_75t_R``       30 fF     -1.9 to -0.2 ps
fast        ``BUFx12_ASAP7_75t_R``      30 fF     -1.8 to -0.2 ps
==========  ==========================  ========  ================

Other drivers and loads were not compared.

The models of release 1.0 were written by ``write_timing_model``, which sets
the derates aside and writes the late clock-to-output as the early one too.
Under the same comparison they fail at both corners, optimistic at slow by up
to 38.7 ps at the inputs (hold of the tap stream) and 72.3 ps at the outputs
(early clock-to-output of ``hreadyout``), and they carry arcs of 34 ports left
to the SoC (run record of release 1.0.1).

8.5 Read-back
-------------

``make views`` reads each view back once with the tool named in the following
table and fails on the first view that does not pass. Every read passed for the
views of R18.

===================  ========  ================================================
View                 Tool      Check
===================  ========  ================================================
``dpe.lef``          OpenROAD  every signal pin on the die edge, pins equal to
                               the ports of ``dpe.v``, ``VDD`` and ``VSS`` on M7
                               only, obstructions on M1 to M7 only
``dpe.gds``          KLayout   one top cell ``dpe`` of the LEF size, no shape
                               on M8, M9 or V7 to V9, and every layer named by
                               the platform's layer properties or its
                               technology file's layer map, or listed with its
                               reason (31/0, section 8.1)
``dpe_*.sdc``        OpenSTA   no ``source``, path or reference pin, read
                               without a warning on ``dpe.v`` and on the
                               wrapper around the models of its corner
``dpe_*_late.lib``,  OpenSTA   read without a warning, as maximum and minimum
``dpe_*_early.lib``            libraries, and linked on the wrapper
Port timing          OpenSTA   the comparisons of sections 8.3 and 8.4. They
                               fail on a port timed in only one of model and
                               netlist, on a functional arc more than 0.5 ps
                               optimistic or 10 ps pessimistic, on an arc of a
                               port left to the SoC, and on a standalone slack
                               more than 0.5 ps off, except a setup slack off
                               by the late reference arrival.
===================  ========  ================================================

The LEF pins are not compared with the pin shapes of the GDS, and the netlists
are not compared with the GDS, which sign-off LVS checks on the same database.
``dpe_TT.spef`` is a copy and is not read. The ``shift`` files are read back,
but their port slacks are not compared with those under the block's
constraints.

9 Estimates
===========

The fakeram macros have typical views only, so these figures are estimates:

- SRAM timing at SS and FF, for which the block's constraints derate the SRAM
  cells by 10% early and late. The Liberty models of the block carry this
  derate with the others (section 8.4).
- The workload power of 67.2 mW at TT in S15, of which 51.7 mW comes from the
  SRAM views. Glitch power is left out, because the activity comes from a
  simulation without cell delays.
- The static drop of section 7, which rests on the same SRAM power and on the
  SoC M8 grid assumed there.
