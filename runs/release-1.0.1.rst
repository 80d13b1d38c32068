==================================
Run record: release 1.0.1
==================================

1 Purpose
=========

Release 1.0.1 leaves the design of release 1.0 as it is and changes its
hand-off views and records. The Liberty models of 1.0 were optimistic at every
functional port, the GDS held two layers without a name, and the block had not
been rebuilt by ``make signoff`` as one command. This record gives the rebuild
of the flow with the new ECO route procedure (R8), the new timing models and
GDS read-back on R8, and the release build (R9).

2 Rebuild R8
============

R8 is ``make signoff`` as one command from a clean clone of commit d5a634d,
whose only change against release 1.0 is the ECO route procedure that destroys
the wires of the nets of an earlier round. The build folder and ``HOME`` were
empty, and the Makefile's 8 threads were used (12 for the ECO route, as
pinned). The command ended with ``SIGNOFF PASS dpe: 30 passed; not applicable:
antenna, rebuilt, levels, faults`` and every own check passing, in 1 h 27 min
and a peak of 21.6 GB. The wall time of each stage, from the dates of its logs,
is listed in the following table.

==============================  ==========
Stage                           Wall time
==============================  ==========
synthesis                       2 min 6 s
floorplan                       1 min 5 s
placement                       4 min 19 s
clock tree                      3 min 56 s
global route                    5 min 29 s
detailed route and fill         38 min 20 s
final report and GDS            2 min 43 s
routed ECO                      12 min 44 s
``signoff run``                 10 min 36 s
own checks, floorplan check     6 min 0 s
==============================  ==========

The routed ECO includes the detailed route of its 21 nets, 7 min 36 s.

The results of R8 are those of R6E to the last digit, as listed in the
following table, so the rebuild repeats and the folded procedure changed
nothing. The ECO route ran one round, in which no net of an earlier round was
listed.

==============================  =============  =============
Figure                          R6E            R8
==============================  =============  =============
synthesized cells               54,101         54,101
placed cells (placement)        54,054         54,054
setup slack at placement        -3.9 ps        -3.9 ps
routed cells (sign-off)         59,396         59,396
setup slack, SS                 +5.32 ps       +5.32 ps
hold slack, FF                  +7.651 ps      +7.651 ps
wire length                     313,731 um     313,731 um
ECO cells added / resized       4 / 4          4 / 4
ECO nets routed                 21             21
power, workload                 71.1 mW        71.1 mW
==============================  =============  =============

3 Timing models
===============

The models of release 1.0 came from ``write_timing_model``, which sets the SDC's
derates aside while it times and writes the late clock-to-output of each output
as the early one too. The old comparison script bounded no difference, so it
passed. The new comparison (``scripts/views_compare.tcl``) reads a late and an
early model as maximum and minimum libraries, keeps the SoC's derates off the
model instance, and fails on a functional arc more than 0.5 ps optimistic or
more than 10 ps pessimistic. On the models of 1.0, written again by the views
of commit d5a634d on R8, it fails at both corners:

.. code-block:: text

   comparison: FAIL, 444 port checks out of bounds, the model times 34 ports
   that are left to the SoC, see compare_slow.txt

   group    check                   ports       min       max  at min                 at max
   stream   setup                      75      16.7      28.6  s_axis_tdata[51]       s_axis_tlast
   stream   hold                       75      29.4      38.7  s_axis_tdata[25]       s_axis_tdata[23]
   point    clock-to-output_early      57      26.8      37.9  pt_valid               pt_data[12]
   ahb      clock-to-output_early      34      10.8      72.3  hrdata[4]              hreadyout

It also failed on a copy of a new late model with 15 ps added to one setup
table (``s_axis_tlast setup: -16.0``, out of bounds on the pessimistic side).

The new models (``scripts/views_timing.tcl``) take every arc from flat timing
of the routed netlist with the SPEF and derates of its corner: setup and the
late clock-to-output from the late analysis, hold and the early clock-to-output
from the early analysis, and write a late and an early library at each corner.
Two earlier forms missed the bound, for the two reasons below, found in the
paths. The first timed each arc from the port with an ideal input transition
and was optimistic by up to 11.6 ps at the tap-stream inputs and 29.4 ps at the
outputs (on the routed database of R8 before its ECO). The second fixed the
inputs and was still optimistic by up to 33.4 ps at the outputs.

- The port nets are resistive. At ``clk`` (16.5 fF, from the pin on the north
  edge to the clock root) the block's ``BUFx2_ASAP7_75t_R`` gives 57.6 ps into
  the lumped pin that a top-level timer sees, and 68.7 ps to the far end of the
  net in flat timing, where the port's own line carries the wire delay. The
  model now times every arc from the input of a driving cell at each port and
  takes off the delay of that cell into the lumped pin, which
  ``scripts/views_drivers.tcl`` measures on a model of the pins alone. Five
  driving cells from ``BUFx24_ASAP7_75t_R`` to ``HB1xp67_ASAP7_75t_R`` index the
  tables by the slew that each gives at the lumped pin.
- Once the timer has reduced a net's parasitics, it keeps them through a later
  ``set_load``: in one session the clock-to-output of ``s_axis_tready`` was
  624.47 ps at 10 fF and again at 2.5 fF, and 599.0 ps at 2.5 fF after the
  SPEF was read again. The sweep now reads the SPEF again at each point, as
  sign-off does after its SDC.

With both fixes every functional arc at slow lies within 1.3 ps of flat timing,
on the pessimistic side, which is the guard of 1 ps and the interpolation
between merged sweep points:

.. code-block:: text

   group    check                   ports       min       max  at min                 at max
   stream   setup                      75      -1.3      -1.0  s_axis_tdata[32]       s_axis_tdata[14]
   stream   hold                       75      -1.0      -0.7  s_axis_tdata[17]       s_axis_tdata[60]
   stream   clock-to-output_late        1      -1.0      -1.0  s_axis_tready          s_axis_tready
   stream   clock-to-output_early       1      -1.0      -1.0  s_axis_tready          s_axis_tready
   point    clock-to-output_late       57      -1.0      -1.0  pt_data[38]            pt_data[22]
   point    clock-to-output_early      57      -1.0      -1.0  pt_data[26]            pt_data[5]
   ahb      setup                      55      -1.3      -1.0  hwdata[6]              hwdata[9]
   ahb      hold                       55      -1.0      -0.7  htrans[1]              haddr[5]
   ahb      clock-to-output_late       34      -1.0      -1.0  hrdata[27]             hresp
   ahb      clock-to-output_early      34      -1.0      -1.0  hrdata[3]              hrdata[0]

   Out of bounds: 0

At fast, on the same views, every functional arc lies between -1.3 and
-0.8 ps. ``make views`` on R8 (both corners side by side) took 21 min, and all
12 read-back and comparison steps passed.

4 GDS layers
============

The GDS read-back of 1.0 listed 8 shapes on 31/0 and one on 235/0 without a
name in the platform's layer properties. Both come from the DEF reader of
KLayout in the flow's GDS merge, under the platform's technology file:

- 235/0 is the die outline, which the technology file writes as ``DIEAREA``
  and maps to 235/0 in its layer map.
- 31/0 holds the placement blockages, which the technology file produces on
  ``PLACEMENT_BLK``, a layer that its map gives no number, so KLayout assigns
  a free one. The eight boxes, such as (18.738, 2.16) to (31.698, 86.16) um,
  equal the eight soft placement blockages of the routed database of R8, and
  lie in the top cell only. Reading a DEF of the placed database with the
  same technology file alone put them on 1/0, so the number depends on the
  layers already loaded.

``scripts/views_gds.py`` now names a layer by the platform's layer properties
or its technology file's layer map, lists 31/0 with its reason, and fails on
any other layer with shapes. On a copy of the GDS of R8 with one box added on
250/0 it failed:

.. code-block:: text

   GDS read-back: FAIL
     1 shapes on 250/0, a layer that the platform does not name

5 Models off the sweep points
=============================

``make views`` compares the models at the driving cell and load of the block's
constraints, which are sweep points. The comparison was run by hand at four
other conditions on the views of R8, with a copy of the standalone ``func`` SDC
in which only the driving cell of every input or the load of every output was
changed, and flat slacks from ``scripts/views_flat.tcl`` under that copy. The
comparison of the standalone with the block's constraints does not apply to
these copies and was not read. Every functional arc stayed pessimistic:

==========  ==========================  ========  ================  ======
Corner      Driving cell                Load      Model minus flat  Result
==========  ==========================  ========  ================  ======
slow        ``BUFx12_ASAP7_75t_R``      10 fF     -1.7 to -0.5 ps   PASS
slow        ``HB2xp67_ASAP7_75t_R``     10 fF     -3.7 to -0.7 ps   PASS
slow        ``BUFx2_ASAP7_75t_R``       30 fF     -1.8 to -0.2 ps   PASS
fast        ``BUFx12_ASAP7_75t_R``      30 fF     -1.9 to -0.2 ps   PASS
==========  ==========================  ========  ================  ======

The widest margin is -3.7 ps, on the hold of ``hsel`` with ``HB2xp67``.

6 Release build R9
==================

R9 is the release build of 1.0.1: a clean clone of commit a5c82d4 with an empty
build folder and an empty ``HOME``, in which ``make signoff`` and then ``make
views`` each ran as one command. ``.ci/run`` ran beside it for its first 12
minutes, in a clone of its own. ``make signoff`` ended with exit 0 in
1 h 37 min 37 s and a peak of 21.6 GB:

.. code-block:: text

   SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   latency: PASS
   clone_list: PASS, 113 clones of 90 flops, listed in build/checks/clones.txt
   fanout_report: PASS
   vt_mix: PASS, SLVT 3.19% of 59331 cells
   scan_shift: PASS
   check_floorplan: PASS

The wall time of each stage is listed in the following table, beside that of
R8.

==============================  ============  ============
Stage                           R8            R9
==============================  ============  ============
synthesis                       2 min 6 s     2 min 26 s
floorplan                       1 min 5 s     1 min 9 s
placement                       4 min 19 s    5 min 2 s
clock tree                      3 min 56 s    4 min 37 s
global route                    5 min 29 s    6 min 4 s
detailed route and fill         38 min 20 s   43 min 42 s
final report and GDS            2 min 43 s    3 min 5 s
routed ECO                      12 min 44 s   13 min 19 s
``signoff run``                 10 min 36 s   11 min 20 s
own checks, floorplan check     6 min 0 s     6 min 54 s
``make views``                  21 min 1 s    23 min 1 s
==============================  ============  ============

The ``make views`` time of R8 is that of the views of commit a5c82d4 on the
database of R8. Every sign-off figure of R9 equals that of R8, and so that of
R6E, but the run time of the RTL simulation: 54,101 synthesized cells, 54,054
placed at -3.9 ps, 59,396 routed, setup +5.32 ps, hold +7.651 ps, wire length
313,731 um, 71.1 mW, and the same ECO of 4 added and 4 resized cells on 21
nets, routed in one round. The clone list equals ``runs/clones.txt`` but for
its header. The synthesized and routed netlists of R8 and R9 are equal once the
checkout folder is replaced in the names of 60 wires, which Yosys names after
the path of a function in ``rtl/dpe_lane.v`` (line 419). The GDS carries these
names as net properties, so it differs too, and builds in different folders are
not equal byte for byte.

``make views`` ended with exit 0, and every read-back and comparison passed:

.. code-block:: text

   GDS read-back: PASS
   LEF read-back: PASS
   SDC read-back of dpe_func_fast.sdc on dpe_wrapper: PASS
   ...
   SDC read-back of dpe_shift_slow.sdc on dpe: PASS
   comparison: PASS, see build/views/compare_fast.txt
   comparison: PASS, see build/views/compare_slow.txt

Its four models equal those written on R8 but for the path of the database in
their header, and its comparisons give the same tables as in section 3: every
functional arc from -1.3 to -0.7 ps at slow and from -1.3 to -0.8 ps at fast.
``signoff run signoff/dpe.toml --release`` on the build of R9, with its own
output folder, took 11 min 21 s:

.. code-block:: text

   SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` from a clean clone of a5c82d4 with an empty ``HOME`` passed in
12 min 5 s.

The layout pictures of R9 are ``runs/route-9.png`` (``make picture``) and
``runs/units-9.png`` (``make picture-units``), which prints these classes:

.. code-block:: text

   u_depth                  39598
   u_filter                  3027
   u_ray                     8086
   u_ahb                      410
   u_regs                    6296
   u_reset_core                12
   u_reset_ahb                 10
   u_sync_core_reset            8
   dpe (top level)             22
   other/physical           73684
   macros                       8

7 Not run
=========

- A comparison of the models with flat timing at conditions other than the
  block's own driver and load and the four of section 5.
- Models at TT or in ``shift``, which are timed flat as in release 1.0.
- A top-level timer other than OpenSTA. The driver delays taken off the arcs
  are those of OpenSTA's lumped pin, and another timer may reduce the pin
  otherwise.
- An ECO of more than one route round. In R8 and R9 the ECO route ended in its
  first round, so the folded procedure that destroys the wires of an earlier
  round's nets did not run on a list.
- A check of the unit picture against the RTL hierarchy. ``make
  picture-units`` takes each register's unit from its name and each other cell
  by connectivity. On R8, 491 cells that drive logic of more than one unit take
  the unit of the majority, about 7,800 tie cells at scan inputs, which
  synthesis names after their registers, count in the units, and the 8 tie
  cells of ``pt_data[63:56]`` are drawn as unassigned.
