========================================================
Run record: reset behaviour at the ports (release 1.2)
========================================================

1 Purpose
=========

Release 1.1 signs off, but four faults in its reset behaviour break the
interface rules with legal input. The RTL freeze of 04c73a9 is lifted for
these four alone. Each is mended at its cause, each has a test that fails on
commit 4e5359a (release 1.1 records, RTL of the freeze) and passes on the
mended RTL, and the block is laid out once more at the frozen outline.

2 Faults and mends
==================

The faults, their causes and the mends of commit c033a13 are listed in the
following table.

===  ==================================  ====================================  ======================================
No.  Fault at 4e5359a                    Cause                                 Mend
===  ==================================  ====================================  ======================================
1    ``s_axis_tready`` and ``pt_valid``  Both flops clear through the leaf     Both outputs are gated by the core
     stay active for three ``clk``       register and the unit's local copy,   synchronizer output, which rises at
     edges after the ``rst_n``           so at the third edge                  the assertion (``rtl/dpe.v``)
     assertion
2    A table write answered with OKAY    The write was acknowledged at the     A table write is answered from the
     is lost when ``rst_n`` is asserted  edge that registers the table         delay line that reads use, 3 cycles
     just before the core takes it       request, before the unit's write      after the request and so after the
                                         enable, which the reset clears        SRAM edge (``rtl/dpe_regs.v``)
3    The ``hresetn`` assertion reaches   The synchronizer output entered the   The load enable and the set of the
     the 48 request and hold flops as    launch term as logic                  request take the reset from the leaf
     logic, so one access can mix two                                          register alone (``rtl/dpe_ahb.v``)
4    Transfers on the first four         The synchronizer output forced        The response registers take
     ``hclk`` edges after the release    OKAY, then the local copy held the    ``hresetn`` itself, and a transfer
     complete with OKAY and are not      response registers in reset           while the slave's reset tree is set
     performed                                                                 gets ERROR
===  ==================================  ====================================  ======================================

Mend 4 relies on the synchronous release that AHB-Lite gives ``hresetn``. Its
crossing entry (``other``, from ``hresetn`` to the two response registers) is
listed with that reason, and the sign-off command takes it on the reason
alone. A transfer on one of the first 4 edges after the release now gets the
two-cycle ERROR and changes nothing; from the fifth edge on, transfers are
performed.

3 Tests
=======

Faults 1, 2 and 4 are tested in the bench, fault 3 by ``make reset-paths``,
because a zero-delay simulation cannot show the race. The tests and their
results are listed in the following table.

===  ============================================  ======================================  ========================
No.  Test                                          At 4e5359a                              At c033a13 and after
===  ============================================  ======================================  ========================
1    rising-edge monitor, every run; ten           ``core_reset`` fails at its first       pass
     mid-frame resets of 2 to 6 cycles at five     mid-traffic reset: ``s_axis_tready``
     phases (``core_reset``)                       1 at a rising edge with ``rst_n`` low
2    4-cycle resets in 250 ps steps across the     fails: reset 8.00 ns into the write of  pass, 111 OKAY and 132
     top-part write of three table words           0x104C, OKAY, old word read back        ERROR
     (``core_reset``)
3    no path without a flip-flop from ``hresetn``  RTL and synthesized netlist fail:       RTL, synthesized and
     or the ``u_reset_ahb`` flops to the 48 flops  ``stage[1]`` reaches all 48 flops       routed netlists pass
     (``make reset-paths``)
4    fifteen ``hresetn`` pulses, transfers from    ``ahb_reset`` fails: an OKAY write      pass, 30 OKAY and 15
     edge 1 to 5 after the release                 after the release carries stale         ERROR
     (``ahb_reset``)                               ``hrdata`` and has no effect
===  ============================================  ======================================  ========================

The table sweep and the stream sweep were each run on 4e5359a with the other
checks taken out of a copy of the bench, and each failed alone (the stream
sweep through the old falling-edge monitor). The path check failed on a
pattern that matches nothing. The first mutant draw on the mended RTL left
mutant 91 (the test-mode bypass of the AHB synchronizer) surviving, because
``hreadyout`` no longer takes the synchronizer output. The ``ahb_reset`` run
now requires ERROR for a write on the first edge after a release in test mode,
which catches it. Mutants 29 of 30 and 20 of 20, coverage 99.35% of lines and
98.16% of branches.

4 Run R15
=========

R15 ran ``make signoff`` as one command from a clean clone of commit c033a13,
with an empty build folder and ``HOME``, at the Makefile's 8 threads, alone on
the machine, in 1 h 31 min. The stages are listed in the following table, with
those of R13 (release 1.1).

==========================  =========================  =========================
Stage                       R13                        R15
==========================  =========================  =========================
synthesis                   55,289 cells               54,861 cells
placement                   +1.6 ps, hold -12.4 ps     -2.1 ps, hold -12.3 ps
clock tree                  +14.7 ps                   +1.6 ps, hold +16.0 ps
global route, after repair  +15.0 ps, no overflow      +15.2 ps, no overflow
detailed route              0 violations               0 violations
before the ECO (extracted)  +2.2 ps                    +21.2 ps
ECO                         1 hold buffer              no edit
==========================  =========================  =========================

The ECO found timing met at every corner, every scan port buffered and no
port register more than 45 ps early, so it left the routed database as it was.
The worst setup path at sign-off runs from a lane's ``out_score`` to its
``out_distance``. The outputs that now take the core reset meet their budgets
with room: ``pt_valid`` +261.5 ps and ``s_axis_tready`` +270.6 ps at SS.

5 Sign-off and targets
======================

The sign-off within R15 ran the bench of c033a13 and failed only its record,
because the excepted endpoints fell from 802 to 724 with the AHB reset logic.
``signoff run signoff/dpe.toml --record`` (S15) on R15's database at commit
06a6eb7, which holds the bench tests and the reset-path check, wrote
``runs/signoff.csv``. The own checks of R15, and ``make reset-paths`` on its
synthesized and routed netlists, passed. The targets are listed in the
following table, before (R13) and after (R15).

=========================================  =================  =================  ========
Target                                     R13                R15                Status
=========================================  =================  =================  ========
setup at SS, sign-off                      +2.2 ps            +21.2 ps           met
hold at FF / TT / SS                       +2.2 / +8.9 /      +9.7 / +15.7 /     met
                                           +5.3 ps            +16.2 ps
``clk`` mean arrival at SS at most 270 ps  259.1 ps           256.5 ps           met
port registers within 50 ps of the mean    27.1 ps            23.0 ps            met
hold cells at most 2,000                   1,194              1,047              met
setup at SS before any ECO                 +2.2 ps            +21.2 ps           met
starting utilization at most 56.5%         56.08%             55.91%             met
logic power at least 10% below 19.4 mW     16.07 mW           15.56 mW (-19.9%)  met
clock network power, share of the logic    3.95 mW (24.6%)    4.05 mW (26.0%)    recorded
cells routed                               56,103             55,313             recorded
wire length                                307,207 um         302,804 um         recorded
=========================================  =================  =================  ========

The ``clk`` tree has a skew of 67.8 ps and a worst clock slew of 56.9 ps
(R13: 72.1 and 52.4 ps). The logic power is the sign-off power minus the
power of the SRAM instances (``make clock-report``).

6 Views
=======

``make views`` on R15 wrote every view and passed every read-back and both
comparisons in 23 min 38 s, beside S15. ``make views-probes`` then passed at
the four conditions off the sweep. Model slack minus flat slack over every
functional arc is listed in the following table.

==========  ==========================  ========  ================
Corner      Driving cell                Load      Model minus flat
==========  ==========================  ========  ================
slow        ``BUFx2_ASAP7_75t_R``       10 fF     -1.6 to -0.8 ps
fast        ``BUFx2_ASAP7_75t_R``       10 fF     -1.3 to -0.8 ps
slow        ``BUFx12_ASAP7_75t_R``      10 fF     -1.8 to -0.5 ps
slow        ``HB2xp67_ASAP7_75t_R``     10 fF     -4.0 to -0.8 ps
slow        ``BUFx2_ASAP7_75t_R``       30 fF     -1.9 to -0.1 ps
fast        ``BUFx12_ASAP7_75t_R``      30 fF     -1.8 to -0.2 ps
==========  ==========================  ========  ================

The reference arrivals of the hand-off SDC moved with the tree: ``clk`` late
arrival 277.6 ps at slow and 181.3 ps at fast (release 1.1: 281.0 and
184.9 ps). The ``hresetn`` bound now covers the paths to ``hreadyout`` and
``hresp`` and leaves 1,115.0 ps outside the block at slow (release 1.1:
2,439.7 ps).

7 Release build R16
===================

R16 ran ``make signoff`` as one command from a clean clone of commit 6967d23,
the release commit, with an empty build folder and ``HOME``, at the
Makefile's 8 threads, with CI on the same commit beside it for its first
14 minutes. It took 1 h 22 min 48 s at a peak of 20.9 GB and ended in
``SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, with every own check passing, ``make reset-paths`` on the RTL, the
synthesized netlist and the routed database among them. ``make views`` then
passed in 20 min 2 s and ``make views-probes`` after it, and ``signoff run
signoff/dpe.toml --release`` with its own ``--out`` ended in the same verdict
with ``release`` true and nothing left unrun (19 min 21 s, beside the views).

R16 repeats R15 and S15 in every figure of ``runs/signoff.csv``, in the clock
report, in every model comparison of the views and the probes, and in the
layout and clock-tree pictures, pixel for pixel. CI (``.ci/run`` from a clean
clone of 6967d23 with an empty ``HOME``) passed in 13 min 58 s.

8 Not run and open
==================

- The sign-off inside R15 ran the bench of c033a13, without the new tests.
  S15 ran the new bench on R15's database at 06a6eb7, and R16 ran it within
  ``make signoff`` of the release commit.
- Fault 3 is tested by structure only. No simulation with cell and wire delays
  of the synthesized or routed netlist was run.
- The response registers rely on a release of ``hresetn`` synchronous to
  ``hclk``. The sign-off command takes that crossing on its reason.
- The bench runs at 3 lanes. The 4-lane idle-abort time of the interface comes
  from an RTL simulation that is not part of the project.
- The worst clock slew rose from 52.4 to 56.9 ps at TT, against a limit of
  60 ps, with the tree scripts of release 1.1. Its cause was not traced.
- The spread of the clock-to-output and the driver delays into the port nets
  in the integration notes (section 8.4) were not measured again.
