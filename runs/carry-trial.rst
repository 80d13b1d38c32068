==============================================================
Run record: carry trees built from cells before ABC (R7)
==============================================================

1 Purpose
=========

At global route of R4 and R5 the worst setup paths end at the lane candidate
sums (``g_lane[0].u_lane.c0_b``), each a ripple of 16 to 18 cells with MAJx2
carries, about 700 ps of the 1,000 ps period. Setup repair met them at global
route only with 236 resizes and 18 buffers, and 2.7% of the placed cells in
SLVT. R7 tests a synthesis change at the cause of the ripple and stops at
global route. The RTL is unchanged.

2 Cause
=======

The ORFS synthesis script maps every ``$lcu`` to a Kogge-Stone tree
(``lcu_kogge_stone.v`` of the platform's common folder) also under
``SYNTH_ARGS = -noabc``; just before ABC the ``c0_b`` cone is 15 generic gates
deep, 8 of them prefix levels. The final ``abc`` call of the script then maps
with ``abc_speed.script``, which has no ``{D}`` placeholder, so the clock
period that the script passes with ``-D`` is dropped. With no delay target,
ABC's area recovery slows every cone towards the slowest one in the netlist
and folds the prefix tree back into a MAJ ripple.

The lane alone, synthesized by the ORFS synthesis target with the flow's
settings and timed in OpenSTA at SS with a 1,000 ps ideal clock and no wires:

.. code-block:: text

   variant                              c0_b arrival  cells on path (MAJ)  lane cells  lane area
   stock Kogge-Stone map                559.0 ps      16 (4)               8,643       1,114.6 um2
   Han-Carlson map before techmap       609.3 ps      17 (6)               8,711       1,119.8 um2
   carry tree as AO21x1 and AND2x2      368.6 ps      11 (0)               9,633       1,207.4 um2

A prefix structure of another shape changes nothing, since ABC remaps it. A
tree of Liberty cells (``flow/lcu_kogge_stone_cells.v``), which ABC does not
remap, takes 190 ps off the path. These figures come from the ORFS synthesis
target run on ``rtl/dpe_lane.v`` alone, outside the make targets of the
project. An equivalence check in Yosys
(``equiv_make``, ``equiv_simple``, ``equiv_status -assert``) held the map
equal to the stock one for additions and subtractions of 1 to 33 bits, and
failed on a copy with one input index shifted.

3 Block run
===========

R7 runs the flow from commit 46e34a9 with the cell map on every ``$lcu`` of
the block and the die and core of RTL freeze (die 187.326 x 125.280 um, core
180.846 x 120.960 um), on 6 threads, through global route. ``make grt
DPE_CARRY_CELLS=1`` repeats it: the switch sets the map and hands the frozen
die and core to the floorplan through ``flow/outline_frozen.tcl``. R7 itself
held the core by a size given to ``flow/outline.tcl``, which led to the same
die and core:

.. code-block:: text

   outline: synthesized area 13146.0 um2, core 21875.1 um2, utilization 60.10%, core aspect 1.4951
   outline: die 0.000 0.000 187.326 125.280, core 3.240 2.160 184.086 123.120
   resize: 55 SLVT of 62827 cells, budget 20104
   setup wns      5.6 ps
   clock_tree_repair: 346 port registers, 16 moved to another leaf, at most 26 registers on a leaf
   [INFO RSZ-0032] Inserted 3281 hold buffers.
   worst slack max 8.4
   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -11.844 |    -1402.1 |      -27.9 |      4 | u_depth.u_input.pix_sat$_DFF_P_/D
   final |       1 |       6 |        0 |      0 |     0 |    -0.0% |    0.723 |    -1368.8 |        0.0 |      0 | u_ray.row_top\[20\]$_DFF_P_/D
   [INFO RSZ-0046] Found 404 endpoints with hold violations.

The following table sets R7 against R6, the same flow without the cell map.

=====================================  ==============  ==============
Figure                                 R6              R7
=====================================  ==============  ==============
synthesized area                       12,182.5 um2    13,146.0 um2
starting utilization                   55.69%          60.10%
placed cells                           54,054          62,827
SLVT cells after placement             1,455 (2.7%)    55 (0.1%)
setup at placement                     -3.9 ps         +5.6 ps
setup after the tree                   +0.4 ps         +8.4 ps
setup at global route, before repair   -28.6 ps        -11.8 ps
repair at global route                 236 resized,    6 resized,
                                       18 buffers      no buffer
setup at global route, after repair    +0.3 ps         +0.7 ps
hold cells after the tree              3,666           3,281
M2 use at global route                 38.1%           40.3%
=====================================  ==============  ==============

4 Decision
==========

The cell map removes the lane sums from the worst paths and takes 17 ps of
the loss at global route, but it maps every adder and comparator of the block
the same way: 7.9% more synthesized area, 16% more placed cells and a starting
utilization of 60.1% in the frozen outline, against the 56% of the
specification's outline and its estimate of about 50,000 placed cells. R6
meets setup at global route without it (+0.3 ps), so the map stays off by
default and R6 goes on to detailed routing. A map limited to the wide sums of
the lanes would keep most of the gain at a fraction of the area; it was not
run.
