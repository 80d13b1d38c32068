=====================================
Run record: far-range bench run
=====================================

1 Purpose
=========

Release 1.2.1 signs off, but one fault in the unwrap lanes passed every run of
its bench: the distance copy ``d0_copy`` of ``dpe_lane`` cut from 18 to 17
bits, which shows at the ports of ``dpe`` as a wrong distance, residual and
point. The RTL, the constraints and the flow are not changed. The bench gains
the run that the fault needs.

2 Why no run showed it
======================

``d_f = (phase2 * RANGE_f) >> 16`` is below ``RANGE_f`` (specification,
section 3.6). The cases before streamed their pixels with ranges of 9,993,
11,992 and 14,990 quarter-millimeters (60, 50 and 40 MHz; ``workload``,
``stalls``, ``tables`` and ``small``) and of 12,000, 8,000 and 6,000
(``corners``). No ``d_f`` reached 2^14, so bits 14 to 17 of the three
distance copies of every lane were always 0. The ``tables`` run writes
0x3FFFF into the range registers, but only to read the field masks back
before the configuration is written. Bit 17 of ``d_f`` is set only when
``RANGE_f`` is above 2^17 quarter-millimeters (32.8 m) and the distance of the
pixel is at least 2^17 and below ``RANGE_f``.

3 Test
======

The vector generator writes a new case, ``far`` (``model/gen_cases.py``), and
the bench streams it in a twelfth run, ``+test=far``, checking every point
word against the model as in the other stream runs:

- ranges of 239,834, 191,867 and 159,889 quarter-millimeters (2.5, 3.125 and
  3.75 MHz: 60.0, 48.0 and 40.0 m), weights 68, 84 and 104;
- hypotheses 0 to 3 the consistent wrap sets below 2^18 quarter-millimeters,
  4 to 7 the inconsistent ones (one wrap at most, since an offset register
  holds 18 bits), 8 to 11 repeating 0 to 3;
- a 32 x 4 frame, a slope from 2 m to 66.3 m across the columns with 75 mm a
  row and up to 37.5 mm of jitter, through the wiggling and column tables of a
  random distortion, so that the last column lies beyond 2^18 - 1.

The generator stops unless the frame reaches each item of its coverage list:
winning ``d_0``, ``d_1`` and ``d_2`` at 2^17 or more (52, 32 and 16 pixels),
winning ``c_0``, ``c_1`` and ``c_2`` at 2^18 or more (4 pixels each), and
each of hypotheses 0 to 3 winning (76, 16, 20 and 16 pixels). All 128 points
are valid: the frame has no flagged pixel.

Results, on the RTL of commit 6db9ec8 and on copies of it with one line
changed (Verilator bench built outside the project, every run):

=================================  =====================================================  ===================
RTL                                ``far``                                                other eleven runs
=================================  =====================================================  ===================
as committed                       BENCH PASS, 128 points                                 BENCH PASS
``d0_copy`` ``[16:0]``             fails at point 15 (row 0, column 15): z 23065 with      BENCH PASS
                                   ``res_high``, the model z 31284 and valid
``d1_copy`` ``[16:0]``             fails at point 15                                      BENCH PASS
``d2_copy`` ``[16:0]``             fails at point 15                                      BENCH PASS
=================================  =====================================================  ===================

``signoff run signoff/dpe.toml --only lock,design,bench`` on a copy of
6db9ec8 with ``d0_copy`` cut to 17 bits ends in ``SIGNOFF FAIL``, ``fail
run/test=far``, with the other eleven runs passing. On 6db9ec8 as committed,
``make mutants`` passes with the bench at 12 of 12 runs (34 s), mutants 29 of
30 and 20 of 20 (survivor 15 as before), and ``make coverage`` with 99.539%
of lines and 98.384% of branches, the figures of release 1.2.1.

4 Layout and sign-off
=====================

Commit 6db9ec8 changes only the bench, the vector generator, the new case
and the bench's run list (``design.json``), so the layout of release 1.2.1
(R18) is the layout of this commit too, and its sign-off figures stand for
everything but the new run. ``.ci/run`` from a clean clone of 6db9ec8 with an
empty ``HOME`` passed in 22 min 27 s, with a flow run beside it.

R19 ran ``make signoff`` as one command from a clean clone of 6db9ec8 with an
empty build folder and ``HOME``, at the Makefile's 8 threads, with CI beside it
for its first 22 minutes. It ended with exit status 0 in 3 h 5 min (R18:
1 h 31 min; its detailed route alone took about 1.5 h, and why it ran so much
longer was not traced), peak 21.2 GB, in ``SIGNOFF PASS dpe: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, with ``gatesim`` at 24 of 24
(the ``far`` run among them on the synthesized and on the final netlist),
``bench`` 12 of 12 runs, mutants 29 of 30 and 20 of 20, and ``record`` 17 of
17: every figure of ``runs/signoff.csv`` repeats (setup +11.4 ps, hold
+9.1 ps, 55,470 synthesized cells, 67.12 mW, 310,877 um). Its ECO made the
swap of R18 (one RVT scan-flop clone to LVT for slew) and routed 6 nets in a
second round after a pin without access point, with no router violation.
Every own check passed: four-state reset, reset paths on the RTL, the
synthesized netlist and the routed database, latency (38 cycles, 0.870 ms),
clone list (126 clones of 101 flops, the list of R17 line for line), fanout,
Vt mix (SLVT 1.45% of 55,717), scan shift, floorplan, clock report (``clk``
mean 268.5 ps at SS) and port skew. The layout and clock-tree pictures of R19
(``make picture`` and ``make picture-clock`` on its routed database after the
ECO) equal ``runs/route-17.png`` and ``runs/clock-17.png`` pixel for pixel
(ImageMagick ``compare -metric AE``: 0 pixels differ), and its clone list,
latency table and clock report give the figures of the excerpts in ``runs/``,
so those stand for R19 and no new picture or excerpt is committed. ``make
views`` was not run on R19, and no release was cut.

5 Open
======

- The ``far`` frame has one set of ranges and no flagged pixel. Ranges between
  14,990 and 159,889 quarter-millimeters stream in no run, so bits 14 to 16 of
  ``d_f`` are set there only by the ``far`` frame's distances.
- The bench still runs at 3 lanes only.
- The open items of release 1.2.1 stand (README, open items).
