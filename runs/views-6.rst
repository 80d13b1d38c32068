=====================================
Run record: hand-off views of R6
=====================================

1 Purpose
=========

The views were written from the routed database of R6 before its ECO, the best
routed database at this point. The routed ECO of R6 had not completed, so the
default ``VIEWS_DB`` (the ECO result) did not exist. This database is not signed
off. S6 leaves setup at SS (-8.2 ps on 7 endpoints) and the port skew of two
scan-end registers (58.5 ps against 50 ps) open, and the views carry both.

.. code-block:: text

   make views VIEWS_DB=build/flow/results/asap7/dpe/base/6_final.odb

The target exited with 0. Every step logs to ``build/views/work``.

2 Views
=======

The views written are listed in the following table.

======================  =====================================================
File                    Content
======================  =====================================================
``dpe.gds``             copy of the routed GDS of R6, SRAM macros as empty
                        cells
``dpe.lef``             abstract of 187.326 x 125.280 um, 269 signal pins on
                        M4 and M5, ``VDD`` on 34 and ``VSS`` on 33 M7 straps,
                        one obstruction on each of M1 to M7
``dpe.v``               routed flat netlist without supplies and without
                        fill, decap and tap cells, for timing
``dpe_pg.v``            routed flat netlist with ``VDD``, ``VSS`` and every
                        placed cell
``dpe_SS.spef``,        one extraction with the platform's rules (59,612
``dpe_TT.spef``,        nets), copied to the three corners
``dpe_FF.spef``
``dpe_slow.lib``        Liberty model, ``func``, SS, 0.63 V, 100 C, area
                        13,491.3 um2
``dpe_fast.lib``        Liberty model, ``func``, FF, 0.77 V, 0 C, same area
``dpe_func_slow.sdc``,  standalone SDC at SS, budgets resolved against the
``dpe_shift_slow.sdc``  ``clk`` and ``hclk`` reference arrivals
``dpe_func_fast.sdc``,  standalone SDC at FF, budgets resolved in the same
``dpe_shift_fast.sdc``  way
``compare_slow.txt``,   model against flat port timing by port group
``compare_fast.txt``
======================  =====================================================

The reference arrivals in the SDC headers are the same in ``func`` and
``shift``:

.. code-block:: text

   slow  hclk   91.0  82.6  99.3  u_ahb.u_sync_ack.q$_DFF_P_/CLK
   slow  clk   364.2 334.6 393.8  u_depth.u_unwrap.g_lane[1].u_lane.score_carry_g[10]$_DFF_P_/CLK
   fast  hclk   55.0  50.3  59.6  u_ahb.hrdata[12]$_DFFE_PP_/CLK
   fast  clk   217.8 200.2 235.4  u_depth.u_tag_delay.line[131]$_DFF_P_/CLK

3 Read-back
===========

Every check passed. The last line of each check and comparison log, as printed
by ``tail -q -n 1 build/views/work/*check*.log build/views/work/compare_*.log``:

.. code-block:: text

   GDS read-back: PASS
   LEF read-back: PASS
   SDC read-back of dpe_func_fast.sdc on dpe_wrapper: PASS
   SDC read-back of dpe_func_slow.sdc on dpe_wrapper: PASS
   SDC read-back of dpe_shift_fast.sdc on dpe_wrapper: PASS
   SDC read-back of dpe_shift_slow.sdc on dpe_wrapper: PASS
   SDC read-back of dpe_func_fast.sdc on dpe: PASS
   SDC read-back of dpe_func_slow.sdc on dpe: PASS
   SDC read-back of dpe_shift_fast.sdc on dpe: PASS
   SDC read-back of dpe_shift_slow.sdc on dpe: PASS
   comparison: PASS, see build/views/compare_fast.txt
   comparison: PASS, see build/views/compare_slow.txt

The LEF check found 269 signal pins against 269 netlist ports and obstructions
on M1 to M7 only. The GDS check found one top cell ``dpe`` of
(0, 0) to (187.326, 125.280) um and no shape on M8, M9 or V7 to V9. It also
lists 8 shapes on layer 31/0 and one on 235/0, which have no name in the
platform's layer properties, and these were not looked into.

The worst slacks printed by the SDC read-back (for example -61.2 ps hold on
``dpe`` at slow and -48.0 ps at fast) come from a session without parasitics
and are not timing results. The timing of the views is the port comparison
below.

In both comparisons no port is timed on one side only, and the standalone SDC
agrees with the block's constraints within 0.5 ps at every port but the setup
of ``scan_out[15]``. That port crosses from the ``hclk`` chain under
``set_max_delay -ignore_clock_latency`` and gains exactly the late ``clk``
arrival (+393.8 ps at slow, +235.4 ps at fast), as expected. Its setup slack
under the block's constraints is 461.0 ps at slow and 597.8 ps at fast.

4 Model against flat
====================

The differences of the Liberty models from the routed netlist are listed in the
following table by port group, as model minus flat in ps, with the port of the
largest difference. The ranges are those of ``compare_slow.txt`` and
``compare_fast.txt``. The ports were found by computing the same differences
from ``build/views/work/model_*.tsv`` and ``flat_*.tsv``, which gave the same
ranges.

======  ===================  =====  ===============  =====================  ===============  =====================
Group   Check                Ports  Slow             Largest at slow        Fast             Largest at fast
======  ===================  =====  ===============  =====================  ===============  =====================
stream  setup                75     -28.6 to -16.7   ``s_axis_tlast``       -21.0 to -16.5   ``s_axis_tdata[20]``
stream  hold                 75     -38.7 to -29.4   ``s_axis_tdata[23]``   -19.2 to -11.7   ``s_axis_tuser``
stream  clock-to-output max  1      -27.8            ``s_axis_tready``      -11.9            ``s_axis_tready``
stream  clock-to-output min  1      0.0              ``s_axis_tready``      +2.9             ``s_axis_tready``
point   clock-to-output max  57     -21.0 to -15.9   ``pt_valid``           -8.6 to -1.0     ``pt_data[54]``
point   clock-to-output min  57     +1.8 to +16.8    ``pt_data[13]``        +8.3 to +16.1    ``pt_data[4]``
ahb     setup                55     -12.0 to -3.6    ``haddr[1]``           -7.4 to -3.5     ``hsize[2]``
ahb     hold                 55     -19.7 to -9.3    ``hsize[2]``           -9.2 to -5.4     ``hsize[2]``
ahb     clock-to-output max  34     -15.0 to -11.8   ``hreadyout``          -9.7 to -4.3     ``hreadyout``
ahb     clock-to-output min  34     +0.2 to +57.3    ``hreadyout``          +1.3 to +25.9    ``hreadyout``
scan    setup                16     -325.2 to -52.3  ``scan_in[10]``        -210.4 to -5.9   ``scan_in[10]``
scan    hold                 16     -39.0 to -19.4   ``scan_in[10]``        -15.4 to -9.7    ``scan_in[10]``
scan    clock-to-output max  16     -16.3 to +72.0   ``scan_out[15]``       -1.3 to +48.9    ``scan_out[15]``
scan    clock-to-output min  16     +4.8 to +17.5    ``scan_out[14]``       +4.3 to +16.8    ``scan_out[14]``
reset   setup                2      -334.8 to -95.2  ``rst_n``              -214.8 to -58.4  ``rst_n``
======  ===================  =====  ===============  =====================  ===============  =====================

The largest differences at the functional ports are the early clock-to-output of
``hreadyout`` (+57.3 ps at slow, +25.9 ps at fast) and the hold of the tap
stream (-38.7 ps at slow). The model writes the late clock-to-output as the
early one and leaves out the 5% derates, so it is optimistic in every functional
row except the 0.0 ps of ``s_axis_tready`` at slow. The scan and reset rows are
paths under ``set_max_delay -ignore_clock_latency``, which a model cannot hold,
and must be timed flat.

The main figures are compared with those of the views of R3E in the following
table.

=========================================  ===============  ===============
Figure                                     Views of R3E     Views of R6
=========================================  ===============  ===============
``clk`` late reference arrival, slow/fast  392.4 / 233.7    393.8 / 235.4
                                           ps               ps
model area                                 13,819.7 um2     13,491.3 um2
worst input difference, slow / fast        -38.3 / -20.9    -38.7 / -21.0
                                           ps               ps
worst early clock-to-output, slow / fast   +56.2 / +23.5    +57.3 / +25.9
                                           ps               ps
``scan_out[15]`` setup slack, slow / fast  512.9 / 637.6    461.0 / 597.8
                                           ps               ps
read-back                                  every view       every view
                                           passes           passes
=========================================  ===============  ===============

5 Not run
=========

- Views of the routed ECO of R6, which had not completed.
- A model at TT or in ``shift``. Both are timed flat by design.
- A comparison of the ``shift`` port slacks with those under the block's
  constraints. The ``shift`` files were only read back.
- A comparison of the LEF pins with the GDS pin shapes, and of the netlists
  with the GDS. S6 ran LVS on the same database.
- A read of ``dpe_TT.spef``, which is a copy, and a comparison of the
  extraction with that of S6.
- A simulation of ``dpe.v``.
- The project's scan shift check of this build (``build/checks/scan_shift.log``)
  is empty, so it gave no result and shift was not simulated. The 16 chains
  were instead traced in ``dpe.v`` from each ``scan_out`` back to its
  ``scan_in``, with the clock of each flop traced back to its clock pin. There
  are 7,876 scan flops. Chains 0 to 6 and 8 to 13 hold 518 ``clk`` flops,
  chains 7 and 14 hold 519, and chain 15 holds 104 ``hclk`` flops.

Views of R6E
============

``make views`` on the ECO result R6E (commit f72d5f7) wrote the same views.
Each of the 12 read-back and comparison steps ended with PASS, and the
model-versus-flat tables differ from those of R6 by at most 0.7 ps:

.. code-block:: text

   ahb      setup                    55     -12.0      -3.5      12.0     (R6: -3.6)
   ahb      clock-to-output_max      34     -15.1     -11.8      15.1     (R6: -15.0)
   scan     setup                    16    -325.2     -52.4     325.2     (R6: -52.3)
       scan_out[15] setup: +234.7 at fast                            (R6: +235.4)
