# Hipped-DPE

Hipped-DPE is the phase-to-point depth engine of an indirect time-of-flight
sensor SoC. It takes the tap samples of each pixel at three modulation
frequencies from a 72-bit AXI4-Stream, forms the phasors, takes their phase by
an octant-folded arctangent and the base-frequency amplitude by a
successive-approximation square root, corrects the phases for wiggling and
column offset, unwraps them into one distance by scoring twelve wrap
hypotheses, flags the result against thresholds and its eight neighbors, and
projects it along the pixel's ray into x, y and z on a 64-bit point stream.
Configuration and tables load through a 32-bit AHB-Lite slave on its own clock.

The block `dpe` is one flat ASAP7 block at 1.0 GHz with eight SRAM macros,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

<img src="runs/route-17.png" alt="Routed layout of run R17" width="440"> <img src="runs/clock-17.png" alt="Clock trees of run R17 over the floorplan" width="440">

The routed layout of R17 after its ECO, the layout of release 1.2.1 (left, `make picture`),
and its clock trees over the floorplan (right, `make picture-clock`): the
`clk` trunk from the pin through a centre buffer to four hubs, the 27 clock
gates at the centres of their registers, and the leaf trees below them.

The design is specified in *Hipped-DPE depth engine: specification*, its ports
and registers in *Hipped-DPE depth engine: interface*, its hook-up to the SoC
in *Hipped-DPE depth engine: integration notes*, and the review of its plan in
*Hipped-DPE depth engine: design review table* (all in `doc/`). `make signoff`
rebuilds the block from a clean checkout to GDS, runs the routed ECO, the
sign-off command and the project's own checks; `make views` then writes the
hand-off views.

## Status

Release 1.2.1 is **signed off**. It is commit 8fb0d2f, built as R18: `make
signoff` as one command from a clean clone of 8fb0d2f with an empty build
folder and `HOME`, at the Makefile's 8 threads, in 1 h 31 min, ended in
`SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels,
faults` with every own check passing; its ECO made the same one swap. `make
views` (21 min) and `make views-probes` then passed, and `signoff run
signoff/dpe.toml --release` on R18 ended in `SIGNOFF PASS dpe: 30 passed; not
applicable: antenna, rebuilt, levels, faults`, with nothing left unrun. R18
repeats S17 in every figure of `runs/signoff.csv`, in the clock report, the
port skew, the clone and fanout lists and in both pictures, pixel for pixel.

Since release 1.2.1 the bench has a twelfth run, `far` (commit 6db9ec8),
whose unambiguous ranges of 60.0, 48.0 and 40.0 m lie above 2^17
quarter-millimeters, so that bit 17 of each distance that the lanes copy is
set. No run before streamed a range above 14,990 quarter-millimeters, and a
copy of the RTL with the lanes' first distance copy cut to 17 bits passed
every run of 1.2.1; it fails the `far` run, as do the second and third
copies cut alike (record `runs/bench-far.rst`). The RTL, constraints and flow
are those of release 1.2.1, whose layout and sign-off stand. At 6db9ec8 the
bench passes 12 of 12 runs, the mutants 29 of 30 and 20 of 20, and coverage
reaches 99.54% of lines and 98.38% of branches. R19, `make signoff` as one
command from a clean clone of 6db9ec8, ended in `SIGNOFF PASS dpe: 30 passed;
not applicable: antenna, rebuilt, levels, faults`, the `far` run passing on
the synthesized and routed netlists, every figure of `runs/signoff.csv`
repeated and every own check passing; `make views` was not run on it and no
release was cut.

Release 1.2.1 mends one fault of release 1.2: a write abandoned by an
`hresetn` assertion in its data phase could be performed with the data that
the master drives while in reset. The AHB slave now takes `hwdata` into a
register at the first data-phase edge of a write and launches the write no
earlier than the next edge, so an assertion before that edge holds the launch
back and one after it leaves the write with its own data (commit 866367f). A
register write takes typically 7 `hclk` cycles, one more than before; reads
are unchanged. The `ahb_reset` run of the bench sweeps the assertion across
the data phase of a register write and a table write with a master that
resets asynchronously. It fails on f8487b6, the last commit of release 1.2,
and passes on the mended RTL and on its synthesized and routed netlists
(record `runs/release-1.2.1.rst`).

The layout was built again as R17, `make signoff` as one command from a clean
clone of 866367f with an empty build folder and `HOME`, at the Makefile's 8
threads. It met setup at SS before any ECO (+11.4 ps) and its ECO made no
edit, but its sign-off failed on the slew of one net (19 pins at 326.4 ps
against 320 ps at SS, the QN net of an RVT scan-flop clone) and on its
record. The ECO now mends a slew over the limit by the driver's low-Vt twin
(commit a41222f). The ECO of R17 run again at a41222f swapped that one flop,
and `make signoff` with `signoff run --record` on the result (S17) ended in
`SIGNOFF PASS dpe: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record` with every own check passing, `make reset-paths` on the RTL,
the synthesized netlist and the routed database among them, and wrote
`runs/signoff.csv` (commit 8fb0d2f).

Release 1.2.1 keeps the outline, the pins, the macros, the clock tree design
and the function of 1.2 outside this reset case. No ECO script or patch serves
the layout of 1.2 alone: the ECO is the flow's scripted stage (`make eco`), and
on R15 it made no edit.

## Releases

Each release rebuilds from its commit with `make signoff` and then `make
views`. The releases are listed in the following table.

| Version | Commit | Run | Sign-off verdict | What changed |
|---|---|---|---|---|
| 1.0 | 480404d | R6E (flow at 46e34a9, ECO at f72d5f7) | `signoff run --release`: `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | first release: block signed off at 1.0 GHz, hand-off views, integration notes |
| 1.0.1 | a5c82d4 | R9 (`make signoff` and `make views` from a clean checkout) | `signoff run --release`: `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | design unchanged; early and late Liberty models at each corner, never optimistic against flat timing; every GDS layer named or listed; ECO route in one procedure; unit-coloured layout picture |
| 1.1 | 77eed84 | R13 (`make signoff`, `make views` and `make views-probes` from a clean checkout) | `signoff run --release`: `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | `clk` tree designed from the floorplan (mean arrival 364.2 to 259.1 ps at SS), carry trees of cells on eight adders a lane, setup met before the ECO, 1,194 hold cells, logic power 16.07 mW, netlists independent of the checkout folder. The insertion delay falls by about 105 ps, so an SoC tree balanced to 1.0.1 must be balanced again (integration notes, section 3.1) |
| 1.2 | 6967d23 | R16 (`make signoff`, `make views` and `make views-probes` from a clean checkout) | `signoff run --release`: `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | four reset faults at the ports mended (RTL at c033a13): no beat or point after the `rst_n` assertion, a table write with OKAY is kept, the AHB request and hold flops take the `hresetn` assertion through one register, transfers after the `hresetn` release get ERROR or are performed. `hresetn` must be released synchronously to `hclk`, as AHB-Lite requires, and a table write takes 3 core cycles more. New layout: setup +21.2 ps, 1,047 hold cells, logic power 15.56 mW, reference arrivals 3 ps earlier (integration notes, section 4.2) |
| 1.2.1 | 8fb0d2f | R18 (`make signoff`, `make views` and `make views-probes` from a clean checkout) | `signoff run --release`: `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | a write abandoned by `hresetn` in its data phase is performed with its own data or not at all, never with the data of a master in reset: `hwdata` is taken at the first data-phase edge and the write launched one edge later (RTL at 866367f), so a register write takes typically 7 `hclk` cycles. The ECO also mends a slew over the limit by the driver's low-Vt twin (a41222f). New layout: setup +11.4 ps, 942 hold cells, logic power 15.45 mW, `clk` mean arrival 268.5 ps at SS and reference arrivals 11 to 13 ps later than in 1.2 (integration notes, section 4.2) |

The first build of release 1.1, R12 at commit b66fec9 with the ECO, sign-off
and views of R12E run stage by stage on its routed database, named commit
fd0b117; commit 77eed84 differs from fd0b117 only in the README, the
integration notes, the run records and the pictures, and R13 repeats R12E to
the last digit. Release 1.0.1
was built again from a clean clone of a5c82d4 as run R9R beside R13: `make
signoff` passed with `SIGNOFF PASS` and every own check, gave every figure of
its `runs/signoff.csv` to the digits printed, and `make views` passed
(record `runs/release-1.1.rst`, section 9).
Release 1.0 was built again from a clean clone of 480404d as run R6R after
them: `make signoff` passed with `SIGNOFF PASS` and every own check, gave
every figure of its `runs/signoff.csv` to the digits printed, and `make views`
passed with the model comparisons of its own record `runs/views-6.rst`
(record `runs/release-1.1.rst`, section 9).

## RTL freeze

The RTL is frozen at commit 04c73a9, the RTL of run R3. The last changes
before the freeze each answered a report: the lane score add and the minimum
over the lanes each got a stage of their own after setup misses at sign-off
(R1) and at global routing (R2). The freeze was lifted once, at commit
c033a13, for the four reset faults of release 1.2 alone, each shown by a test
that fails on 4e5359a, and a second time, at commit 866367f, for the AHB write
data under `hresetn` of release 1.2.1 alone, shown by a test that fails on
f8487b6. A later RTL change needs a reason from a report, a
review or a failing test. From the freeze on, coverage runs in CI with the
bench and the mutants.

## Targets and measured results

Each figure names the run that made it and the commit of that run. R17 is
`make signoff` as one command from a clean checkout of commit 866367f: the flow
to the routed database, the ECO, the sign-off run within it and the own
checks. S17 is `make signoff` with `signoff run --record` on R17's database
after the ECO was run again at commit a41222f, whose RTL, bench and
constraints equal 866367f's. R18, the release build of 1.2.1 from a clean checkout of commit 8fb0d2f,
gave every figure of this table that it measured alike. R15 is the build of release 1.2 at
commit c033a13, R13 that of 1.1 at commit 77eed84, and R9 that of 1.0.1 at
commit a5c82d4, given where a target compares with them.

| Target | Required | Measured | Run, commit | Status |
|---|---|---|---|---|
| Function | bit-exact to the reference model | every bench run, the `far` run of 6db9ec8 among them, passes on the RTL and on the synthesized and routed netlists | R19 bench and gatesim, 6db9ec8 (S17 alike with 11 runs) | met |
| Reset at the ports | no port accepts a transfer while the logic behind it is in reset (interface, section 5.4) | no beat or point at any `clk` edge after the `rst_n` assertion; a table write answered with OKAY is in the table; no path without a flip-flop from the `hresetn` assertion to the AHB request and hold flops; a transfer after an `hresetn` release is performed or gets ERROR; a write abandoned by `hresetn` in its data phase is performed with its own data or not at all, never with the data of a master in reset (294 assertions, 0.25 ns apart) | S17 bench (`core_reset`, `ahb_reset`) and gatesim; `make reset-paths` on R17 | met |
| Core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +11.4 ps at SS, +189.5 ps at TT | S17 slack, R17 | met |
| Setup before the ECO | met at SS on the routed, extracted database | +11.4 ps (R15: +21.2 ps); the ECO swapped one flop to low Vt for slew and changed no timing | ECO stage extraction, R17 | met |
| Hold | SS and FF, 8 ps uncertainty | +9.1 ps at FF, +22.3 ps at TT, +23.4 ps at SS | S17 slack, R17 | met |
| AHB clock | 400 MHz, asynchronous | 141 crossings, structure proved but for the two entries taken on their reason (`hresetn` into the response registers, and test mode) | S17 crossings, R17 | met |
| Modes | `func` and `shift` | both timed; shift setup slack 7.43 ns, hold as in func | S17 slack, R17 | met |
| Clock insertion | mean `clk` register arrival at most 270 ps at SS | 268.5 ps at SS, 209.1 ps at TT, 177.1 ps at FF (R15: 256.5, 199.2, 168.6) | `make clock-report` and S17 clocks, R17 | met, 1.5 ps to spare |
| Port registers | within 50 ps of the mean arrival | 37.9 ps at SS, none over (R15: 23.0 ps); skew 60.4 ps, worst clock slew 49.8 ps | S17 clocks, R17 | met |
| Hold cells | at most 2,000, hold margin 16 ps kept | 942 (R15: 1,047) | `make clock-report`, R17 | met |
| Logic power | at least 10% below R9's 19.4 mW | 15.45 mW (20.5% below), of 67.1 mW on the workload with 51.7 mW of SRAM estimates; clock network 3.82 mW, 24.7% of the logic (R15: 4.05 mW, 26.0%) | S17 power, `make clock-report`, R17 | met |
| Outline | frozen at RTL freeze, starting utilization at most 56.5% | die 187.326 x 125.280 um, 56.20% at the floorplan (R15: 55.91%) | R17 floorplan | met |
| Layers | signals on M1 to M7 | routed on M2 to M7 | S17 routing, R17 | met |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass, no router violation | S17 drc, lvs, routing, R17 | met |
| Port buffers | a buffer at each switching port | every port | S17 electrical, R17 | met |
| ECO scope | sizes and buffers only, cells in place | one flop swapped to its low-Vt twin of the same footprint; nothing added, moved or removed | S17 frozen, R17 | met |
| IR drop | 3% per rail | 1.18% (8.3 mV), an estimate on typical-only SRAM views | S17 ir, R17 | met (estimate) |
| Vt mix | SLVT at most 32% | SLVT 1.45% of 55,717 cells (RVT 13.45%, most of them the scan flops of section 2.4 of the specification) | `make vt-mix` on R17 | met |
| Flop fanout | at most 32 sinks in the routed block | 32 at most, after 126 clones of 101 flops from placed timing | `make fanout` on R17 (excerpts `runs/fanout.txt` and `runs/clones.txt`) | met |
| Depth latency | at most 40 cycles | 38 cycles, every pixel | `make latency` in S17 (excerpt `runs/latency.txt`) | met |
| Point latency | one row plus at most 16 cycles | one row plus 14 cycles | `make latency` in S17 | met |
| Throughput | 4.0 cycles per pixel at most (locked) | 4.000 sustained over three frames | S17 bench | met |
| Frame clear | 512 x 424 within 1 ms | 0.870 ms to the last point | `make latency` in S17 | met |
| Scan | 16 chains, shift through every chain | 15 chains of 519 or 520 flops on clk, 139 on hclk, all shift | `make scan-shift` on R17 | met |
| Reset | no control output unknown after reset | none unknown | `make reset-x` in S17 | met |
| Floorplan | pin sides, keep-outs, macro orientation, chains, layers | all pass | `make check-floorplan` on R17's placement | met |
| Size | about 50,000 placed cells | 54,153 placed before the tree, 55,812 routed (R15: 55,313 routed) | R17 placement, S17 | recorded |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20, with 12 runs | R19 and `make mutants` at 6db9ec8 (S17: alike with 11 runs) | met |
| Coverage | 90% of lines and branches | 99.54% lines, 98.38% branches, with 12 runs | `make coverage` at 6db9ec8 (S17: alike with 11 runs) | met |
| Equivalence | routed netlist equal to the synthesized one and to the RTL | both pass | S17 equiv and rtl, R17 | met |
| Carry trees | equal to the stock adders | 67 modules proved (`make carry-equiv`) | CI, b66fec9 | met |
| Netlist names | no path in any name; two folders give equal netlists | equal byte for byte at commits 72aadb4 and 77eed84 (before: 720 lines differ); not taken again for 1.2 | record `runs/release-1.1.rst`, sections 4 and 9 | met at 1.1 |
| Views | GDS, LEF, netlists, SPEF, Liberty and SDC by mode, read back | all written and read back; models -1.5 to -0.7 ps (slow) and -1.3 to -0.8 ps (fast) against flat timing, never optimistic; four conditions off the sweep (`make views-probes`) -3.6 to -0.2 ps | `make views` and `make views-probes` on R18 | met |
| Rebuild | `make signoff` and `make views` from a clean checkout | `make signoff` as one command in 1 h 31 min from a clean checkout of the release commit, then `make views` in 21 min and `make views-probes`, each passing, with S17's figures | R18, 8fb0d2f | met |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | `make signoff` and `signoff run --release`, R18 at 8fb0d2f (S17 at a41222f gave every figure alike) | met |

## Open items and known weaknesses

- The tree stage balances the branches on its own estimate, whose clock wire
  model (31.9 ohm/um, fitted to R3's leaf wires) overstates the long trunk
  wires. The balance of every branch raised the mean arrival by 9 ps there and
  by 62 ps at sign-off (R10: 197.1 ps with only the free branches balanced;
  R12E: 259.1 ps; R15: 256.5 ps; R17: 268.5 ps). The mean still meets its
  target, with 1.5 ps to spare on R17, but part of the insertion delay pays
  for skew that the estimate invented. Why R17's mean is 12.0 ps above R15's
  on the same tree scripts was not traced. The clock
  power was not measured on R10, whose sign-off stopped on its netlist.
- 7,496 cells of R17 are RVT, most of them scan flops, so that a hop from QN
  to the next SI covers its hold without a delay cell. They were chosen by
  60 ps of setup slack at the tree stage; the repair after global route turns
  back any that a path needs, but nothing before sign-off looked at their
  slew. On R17 one RVT clone with 18 loads drove its net 6.4 ps over the slew
  limit at SS, which only sign-off found; the ECO now swaps such a driver to
  its low-Vt twin, and stops where that is not enough.
- The trunk nets (root, centre, hubs) carry no non-default rule, and the
  three late gates hang from the centre net by long wires.
- The worst setup path before the ECO of R10 ran through a 16-stage MAJ compare
  in the unwrap unit (`lower_q`), which keeps the stock map; R12 and R13 met
  setup with the 15 ps margin of the repair after global route instead, and
  R15 and R17 with 21.2 and 11.4 ps to spare on other paths.
- The AHB slave's response registers take `hresetn` as a synchronous reset
  and rely on its release coming synchronously to `hclk`, as AHB-Lite
  requires. The sign-off command takes this crossing on its written reason
  and does not verify it. A release off the `hclk` timing with a transfer on
  the same edge can still complete that transfer with OKAY and no effect.
- The race of the `hresetn` assertion into the AHB request and hold flops is
  tested by structure (`make reset-paths`: no path without a flip-flop), not
  by a simulation with delays, which no bench here runs.
- An `hresetn` assertion within the setup window of the first data-phase edge
  of a write races `hwdata` into `wdata_stage` against the reset synchronizer
  into the leaf register: if the data register takes the master's reset value
  and the leaf register misses the assertion, that value is performed. No
  analysis compares the master's `hwdata` path with the block's reset path,
  and the zero-delay bench cannot show the race.
- The figures of the integration notes outside section 1, the reset table,
  the reference arrivals (section 4.2) and the model comparisons (section 8)
  are those of R15 and its views, named so, and were not measured again on
  the layout of release 1.2.1.
- A register write takes typically 7 `hclk` cycles since release 1.2.1, one
  more than a read, because the write is launched one edge after its data is
  taken.
- The `far` frame has one set of ranges and no flagged pixel, and ranges between 14,990 and
  159,889 quarter-millimeters stream in no run (record `runs/bench-far.rst`).
- The bench runs at 3 lanes only. The idle-abort time at 4 lanes in the
  interface (43 core cycles) comes from a simulation of the RTL at `LANES = 4`
  that is not part of the project.
- A table write now completes 3 core cycles later than in release 1.1, because
  it is answered after the SRAM edge.
- The make targets of the flow key the synthesis stage on the content of its
  inputs, the absolute paths of the RTL included, so a clone in another folder
  resynthesizes a build folder made by another clone, and the SDC that
  synthesis writes can list its derates in another order, which starts the
  floorplan and placement again. A synthesis of commit 77eed84 in another
  folder gave R13's netlist byte for byte, but its SDC lists the two derates
  of `fakeram_256x128` two lines earlier (record `runs/release-1.1.rst`,
  section 9).
- The routed ECO takes the tree's non-default rule off every net for its
  detailed route, because with it the router ended each round on spacing
  violations of the kept clock wires. The nets that an ECO routes hold the
  LEF's spacing, which sign-off checks; the double spacing of the clock roots is
  kept only where their wires were not touched.
- Mutant 15 (the reset value of one bit of the divider's valid pipe) survives.
  The bit drives only the divider's clock-gate enable, so it adds a clock edge
  or two after reset while the divider holds no pixel. The specification
  states no rule on when a unit's clock gate must be closed, and the bench
  checks the block at its ports, so no bench assertion can tell the mutant
  apart. A bounded formal comparison of the arctangent unit with its mutant
  found no difference in the valid outputs but did not finish, so this rests
  on reasoning, not on a proof.
- The Liberty models are checked by `make views` against flat timing at the
  driving cell and load of the block's constraints, and by `make
  views-probes` at four conditions off the sweep; no other condition was
  compared. The models carry no arc for the scan and reset ports, which the SoC
  times flat or by bounds (integration notes, section 8.4).
- Every power, IR-drop and SRAM timing figure rests on the fakeram abstracts'
  typical-only views and is an estimate.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys, OpenROAD, OpenSTA (`sta`), KLayout with its Python
module, Verilator 5, Icarus Verilog, Python 3 with PyYAML, `flock`, and
`xvfb-run` and ImageMagick `convert` for the layout pictures.

## Test command

CI runs `bash .ci/run`, which installs what it uses and calls:

```
make ci
```

This runs the model self-check, the vector check, `signoff run --only
lock,design,bench,mutants` and `--only coverage`, the latency and four-state
reset checks, the flow through placement, the reset-path check of the RTL and
the synthesized netlist, `signoff run --early` on the placed
database, the floorplan and scan check, and the fanout and Vt checks. From a
clean clone of commit fe72105 with an empty `HOME` it passed in 29 min 36 s,
run alone; at 6db9ec8 it passed in 22 min 27 s with a flow run beside it, and
at 8fb0d2f in 11 min 39 s. Why the later runs took longer was not traced.

## Make targets

| Target | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make bench`, `make mutants`, `make coverage` | the bench, mutants and coverage through `signoff run --only` |
| `make synth` ... `make final` | flow stages `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` |
| `make eco` | routed ECO on the final database (`flow/eco*.tcl`) |
| `make signoff` | everything from a clean checkout: flow, ECO, `signoff run`, own checks, clock report and port skew |
| `make own-checks` | four-state reset, reset paths, latency, fanout with the clone list, Vt mix, scan shift on `CHECK_DB` |
| `make reset-paths` | no path without a flip-flop from `hresetn` or its synchronizer to the AHB request and hold flops, in the RTL, the synthesized netlist and the routed database (`RESET_PATHS_LEVELS`) |
| `make check-floorplan` | floorplan, pin side, keep-out and scan check of the placed database |
| `make port-skew` | port register clock arrival by interface group (`CHECK_DB`, `CLONE_SPEF`) |
| `make clock-report` | mean clock arrival, clock-tree cells, hold cells and the clock network's share of the sign-off power (`CHECK_DB`, `CLONE_SPEF`, `CLOCK_POWER`) |
| `make carry-equiv` | proof that the carry trees of cells equal the stock adders |
| `make views` | GDS, LEF, netlists, SPEF, Liberty and SDC by mode, each read back |
| `make views-probes` | the models against flat timing at four port conditions off the sweep |
| `make picture` | layout picture of `PICTURE_DB` |
| `make picture-units` | layout picture of `PICTURE_DB` with the cells coloured by top-level unit |
| `make picture-clock` | the clock trees of `PICTURE_DB` over the floorplan |
| `make power-sources`, `make ir-drop` | supply feed points and the flow's drop estimate |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` the SRAM behavioral models |
| `tb/` | top-level bench, depth latency bench, four-state reset bench |
| `model/` | bit-exact reference model and vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS configuration, Tcl hooks and the routed ECO |
| `scripts/` | project checks, view writers and generators |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `doc/` | specification, interface, integration notes and design review |
