=====================================================
Run record: lane score stage and hold margin (R2)
=====================================================

1 Purpose
=========

R2 runs the flow from synthesis at commit d30f834, which answers the first
sign-off of R1. The lane score add has a stage of its own, every scan output is
buffered by the stitch hook, the lower ray banks stand 2.16 um below the upper
ones, and hold is repaired to 12 ps instead of 5 ps. It ran on 8 threads and
was stopped after global routing.

2 Placement
===========

The outline follows the synthesized area, which grew by 0.7% with the new
stage. The lane paths left the worst list, and the worst placed path is now the
arctangent output, at -7.1 ps with ideal clocks.

.. code-block:: text

   outline: synthesized area 12141.8 um2, core 21849.0 um2, utilization 55.57%, core aspect 1.4933
   outline: die 0.000 0.000 187.110 125.280, core 3.240 2.160 183.870 123.120
   clone_fanout: 80 flops over 32 sinks, 102 clones
   setup wns      -7.1 ps
   setup tns      -22.9 ps

3 Clock tree
============

With the 12 ps margin the tree stage found 3,384 hold endpoints, against 2,598
at 5 ps, and inserted 8,168 hold buffers (4.5% of the cell area), against
2,463. Setup met after the tree.

.. code-block:: text

   [INFO RSZ-0046] Found 3384 endpoints with hold violations.
   final |       0 |    8168 |            0 |    +4.5% |  12.001 |   0.000 | u_depth.u_amp_delay.line[314]$_DFF_P_/SI
   worst slack max 0.0
   worst slack min 12.0

4 Global route
==============

Global routing found no overflow, with M2 at 38.1% and M3 at 33.2% of their
resources. Setup repair ended at -28.1 ps with 64 endpoints left, all of them
result registers of the minimum over the lanes:

.. code-block:: text

   final |       6 |     128 |      190 |      6 |   115 |    +0.1% |  -28.128 |    -2061.2 |    -1051.7 |     64 | u_depth.u_unwrap.out_distance\[3\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 553 hold buffers.
   Total cells:                   64528

The minimum compares the three lane keys pairwise (36-bit compares), and the
winner selects 50 result bits, all in one stage fed by wires from the three
lane regions. R1 had the same stage among its 53 failing endpoints, behind the
worse lane path. The run was stopped before detailed routing, and the compares
and the select were given a stage each (commit 04c73a9). The same commit keeps
every flop under its own name for the RTL match of sign-off.

5 Figures
=========

The figures of the two runs are given in the following table.

====================================  ===============  ===============
Figure                                R1               R2
====================================  ===============  ===============
placed setup WNS / TNS (ps)           -17.0 / -154.5   -7.1 / -22.9
hold buffers at the clock tree        2,463            8,168
setup WNS after the clock tree (ps)   -14.5            0.0
setup WNS at global route (ps)        -27.3            -28.1
cells after global route              n/a              64,528
====================================  ===============  ===============

Detailed routing, sign-off and the check of the ray-bank gap and the scan
output buffers did not run in R2.
