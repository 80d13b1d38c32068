===========================================================
Run record: AHB write data under hresetn (release 1.2.1)
===========================================================

1 Purpose
=========

Release 1.2 signs off, but a write abandoned by an ``hresetn`` assertion in
its data phase can be performed with the data that the master drives while in
reset. This breaks the ``hresetn`` row of the interface, section 5.4: an
abandoned access is performed once with its own address and data, or not at
all. The RTL freeze is lifted for this fault alone. The fault is mended at its
cause, a bench test fails on commit f8487b6 (the last commit of release 1.2)
and passes on the mended RTL, and the block is laid out once more at the
frozen outline.

2 Fault and mend
================

At f8487b6 the AHB slave launched a request at the first ``hclk`` edge at
which the handshake was idle and loaded ``req_wdata`` from ``hwdata`` at that
edge. The launch takes the ``hresetn`` assertion only through the leaf
register of the ``hclk`` reset tree, which shows an assertion one edge after
it. A launch at the first edge after the assertion therefore took ``hwdata``
from a master already in reset. AHB-Lite keeps only the address and control
signals valid and ``HTRANS`` at IDLE during reset, so ``HWDATA`` then carries
no transfer's data. The launch came at the first data-phase edge when the
handshake was idle, and at a later edge when the acknowledge of the access
before was still in the ``hclk`` synchronizer.

The mend of commit 866367f (``rtl/dpe_ahb.v``) takes ``hwdata`` into a new
register, ``wdata_stage``, at the first data-phase edge of a write only
(``wdata_take``, a register set by the address phase of a write that the core
is to perform). A write launches no earlier than the next edge, and
``req_wdata`` loads from ``wdata_stage``. An assertion before the first
data-phase edge is in the leaf register by the next edge, which holds the
launch back, so the write is not performed. An assertion after that edge
leaves the write with the data taken at it. Every term of the launch is still
a register, so the load of every hold register and the rise of the request
stay one decision at each edge (``make reset-paths`` passes on the RTL, the
synthesized netlist and the routed database). Reads launch at the first
data-phase edge as before. A register write now takes typically 7 ``hclk``
cycles, one more than a read.

3 Test
======

The ``ahb_reset`` run of the bench gained a sweep with a master that resets
asynchronously: at the ``hresetn`` assertion it drives IDLE and 0x00000AAA on
``hwdata`` and abandons the transfer. The master of the bench also no longer
drives a data phase once ``hresetn`` is low. ``hresetn`` falls in 0.25 ns
steps from 0.05 ns after the address-phase edge of a write until a write
completes ahead of the assertion, for an ``AMP_MIN`` write and for the
top-part write of wiggling word 161 (address 0x150C), each after idle cycles
(handshake idle at the first data-phase edge) and right after another write
(its acknowledge still high in the synchronizer at that edge). After a
synchronous release and four edges, the value read back must be the old or
the new one, and the new one where the write got OKAY. The results are listed
in the following table.

=============================  ==========================================  ==========================================
Case                           At f8487b6                                  At 866367f and after
=============================  ==========================================  ==========================================
``AMP_MIN`` after idle cycles  fails at 0.05 ns: reads 0x0AAA              pass: 10 not performed (0.05 to 2.30 ns),
                                                                           56 performed, 2 OKAY
``AMP_MIN`` after a write      fails at 2.55 ns: reads 0x0AAA              pass: 10 not performed, 56 performed,
                                                                           2 OKAY
word 161 after idle cycles     fails at 0.05 ns: top part 0x00000AAA       pass: 10 not performed, 66 performed,
                                                                           2 OKAY
word 161 after a write         fails at 2.55 ns: top part 0x00000AAA       pass: 10 not performed, 76 performed,
                                                                           2 OKAY
=============================  ==========================================  ==========================================

The bench as committed stops at the first failure, so on f8487b6 it reports
the first case. Each of the other three cases was seen to fail on f8487b6 in a
copy of the bench with the stop taken out of the sweep. On the mended RTL the
whole bench passes (11 runs), and so does the gate-level simulation of the
synthesized and routed netlists of R17 and R18 (``gatesim``, 22 of 22).
Mutants 29 of 30 and 20 of 20 (survivor 15 as before), coverage 99.54% of
lines and 98.38% of branches.

4 Run R17
=========

R17 ran ``make signoff`` as one command from a clean clone of commit 866367f
(the mended RTL and the new bench), with an empty build folder and ``HOME``,
at the Makefile's 8 threads. The stages are listed in the following table, with
those of R15 (release 1.2).

==========================  =========================  =========================
Stage                       R15                        R17
==========================  =========================  =========================
synthesis                   54,861 cells               55,470 cells
placement                   -2.1 ps, hold -12.3 ps     -3.9 ps, hold -12.8 ps
clock tree                  +1.6 ps, hold +16.0 ps     -4.1 ps, hold +16.0 ps
global route, after repair  +15.2 ps, no overflow      +15.0 ps, no overflow
detailed route              0 violations               0 violations
before the ECO (extracted)  +21.2 ps                   +11.4 ps, hold +9.1 ps
ECO                         no edit                    no edit (see below)
==========================  =========================  =========================

The sign-off within R17 failed two checks. Its record check failed on the
figures that the layout moved (excepted endpoints 724 to 720, wire length
302,804 to 310,877 um). Its electrical check failed on 19 pins at 326.4 ps of
slew against the Liberty limit of 320 ps at SS, all on one net: the QN output
of a clone of ``u_ray.table_sel_high[0]``, an RVT ``SDFHx1`` scan flop with 18
loads. The ECO of 1.2 looked at timing, scan port buffers and early port
registers only, so it left the net as it was. Commit a41222f makes a pin over
its slew limit call for an edit: the driver of the net takes its low-Vt twin
of the same footprint, and a slew still over the limit stops the stage. The
ECO of R17 was run again at a41222f on the same routed database: one cell
changed (``SDFHx1_ASAP7_75t_R`` to ``SDFHx1_ASAP7_75t_L``), 5 nets routed
again with no router violation, setup +11.4 ps and hold +9.1 ps unchanged.

5 Sign-off and targets
======================

``make signoff`` with ``signoff run signoff/dpe.toml -j 8 --record`` (S17) on
R17's database after that ECO, at commit a41222f, ended in ``SIGNOFF PASS dpe:
29 passed; not applicable: antenna, rebuilt, levels, faults, record``, wrote
``runs/signoff.csv`` (commit 8fb0d2f), and every own check passed. The targets
are listed in the following table, before (R15) and after (S17).

=========================================  =================  =================  ========
Target                                     R15                S17                Status
=========================================  =================  =================  ========
setup at SS, sign-off                      +21.2 ps           +11.4 ps           met
hold at FF / TT / SS                       +9.7 / +15.7 /     +9.1 / +22.3 /     met
                                           +16.2 ps           +23.4 ps
``clk`` mean arrival at SS at most 270 ps  256.5 ps           268.5 ps           met
port registers within 50 ps of the mean    23.0 ps            37.9 ps            met
hold cells at most 2,000                   1,047              942                met
setup at SS before any ECO                 +21.2 ps           +11.4 ps           met
starting utilization at most 56.5%         55.91%             56.20%             met
logic power at least 10% below 19.4 mW     15.56 mW           15.45 mW (-20.5%)  met
clock network power, share of the logic    4.05 mW (26.0%)    3.82 mW (24.7%)    recorded
cells routed                               55,313             55,812             recorded
wire length                                302,804 um         310,877 um         recorded
=========================================  =================  =================  ========

The ``clk`` tree has a skew of 60.4 ps and a worst clock slew of 49.8 ps at TT
(R15: 67.8 and 56.9 ps). The mean ``clk`` arrival rose by 12.0 ps and leaves
1.5 ps to its limit; its cause was not traced. IR drop 1.18%, SLVT 1.45% of
55,717 cells (RVT 7,496), 126 clones of 101 flops with a fanout of 32 at most,
depth latency 38 cycles, frame clear 0.870 ms, 16 scan chains that all shift
(15 on ``clk`` of 519 or 520 flops, 139 flops on ``hclk``), 141 crossings.

6 Release build R18
===================

R18 ran ``make signoff`` as one command from a clean clone of commit 8fb0d2f,
the release commit, with an empty build folder and ``HOME``, at the Makefile's
8 threads, with CI on the same commit beside it for its first 12 minutes. It
took 1 h 30 min 42 s at a peak of 21.3 GB and ended in ``SIGNOFF PASS dpe: 30
passed; not applicable: antenna, rebuilt, levels, faults``, the record check
17 of 17 among them, with every own check passing. Its ECO made the same one
swap as the ECO of R17 at a41222f. ``make views`` then passed in 21 min 9 s and
``make views-probes`` after it, and ``signoff run signoff/dpe.toml --release``
with its own ``--out`` ended in the same verdict with ``release`` true and
nothing left unrun (14 min 24 s, beside the views).

R18 repeats S17 in every figure of the sign-off report, in the clock report,
the port skew, the clone and fanout lists, and in the layout and clock-tree
pictures, pixel for pixel. Model slack minus flat slack over every functional
arc of its views is listed in the following table.

==========  ==========================  ========  ================
Corner      Driving cell                Load      Model minus flat
==========  ==========================  ========  ================
slow        ``BUFx2_ASAP7_75t_R``       10 fF     -1.5 to -0.7 ps
fast        ``BUFx2_ASAP7_75t_R``       10 fF     -1.3 to -0.8 ps
slow        ``BUFx12_ASAP7_75t_R``      10 fF     -2.1 to -0.6 ps
slow        ``HB2xp67_ASAP7_75t_R``     10 fF     -3.6 to -0.8 ps
slow        ``BUFx2_ASAP7_75t_R``       30 fF     -1.9 to -0.2 ps
fast        ``BUFx12_ASAP7_75t_R``      30 fF     -1.8 to -0.2 ps
==========  ==========================  ========  ================

The reference arrivals of the hand-off SDC moved with the tree: ``clk`` late
arrival 290.9 ps at slow and 192.0 ps at fast (release 1.2: 277.6 and
181.3 ps). CI (``.ci/run`` from a clean clone of 8fb0d2f with an empty
``HOME``) passed in 11 min 39 s.

7 Not run and open
==================

- An ``hresetn`` assertion within the setup window of the first data-phase
  edge of a write races ``hwdata`` into ``wdata_stage`` against the
  synchronizer into the leaf register. No analysis compares the two paths, and
  the bench, which has no delays, cannot show it.
- The sweep of the bench runs at 3 lanes and at one phase of ``hclk`` to
  ``clk``, as every bench run does.
- The mean ``clk`` arrival is 268.5 ps at SS, 1.5 ps under its limit.
- The ECO's slew repair offers only the low-Vt twin; a driver that is already
  low-Vt, or still over the limit after the swap, stops the stage.
- The figures of the integration notes outside section 1, the reset table,
  the reference arrivals and the model comparisons are those of R15 and its
  views, named so.
