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

<img src="runs/route-15.png" alt="Routed layout of run R15" width="440"> <img src="runs/clock-15.png" alt="Clock trees of run R15 over the floorplan" width="440">

The routed layout of R15, the build of release 1.2 (left, `make picture`),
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

Release 1.2 is **signed off**. It is commit 6967d23, built as R16: `make
signoff` as one command from a clean clone of 6967d23 with an empty build
folder and `HOME`, at the Makefile's 8 threads, in 1 h 23 min, ended in
`SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels,
faults` with every own check passing (`make reset-paths` on all three levels
among them). `make views` (20 min) and `make views-probes` then passed, and
`signoff run signoff/dpe.toml --release` on R16 ended in `SIGNOFF PASS dpe:
30 passed; not applicable: antenna, rebuilt, levels, faults`. R16 repeats R15
and S15 in every figure of `runs/signoff.csv`, in the clock report, in the
model comparisons and in both pictures, pixel for pixel (record
`runs/release-1.2.rst`, section 7).

The layout was first built as R15, `make signoff` as one command from a clean
clone of commit c033a13 (the mended RTL) with an empty build folder, at the
Makefile's 8 threads, alone on the machine, in 1 h 31 min. The flow met setup at SS on the
routed, extracted database before any ECO (+21.2 ps), and the ECO found nothing
to do. The sign-off within it ran the bench of c033a13 and failed only its
record check, because the excepted endpoints fell from 802 to 724 with the
AHB reset logic; every own check passed. `signoff run signoff/dpe.toml
--record` on R15's database at commit 06a6eb7, which holds the bench tests of
the four faults, ended in `SIGNOFF PASS dpe: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record` and wrote `runs/signoff.csv` (S15).
`make reset-paths` passed on R15's RTL, synthesized netlist and routed
database (record `runs/release-1.2.rst`).

The four faults and their mends:

- `s_axis_tready` and `pt_valid` stayed active for three `clk` edges after the
  `rst_n` assertion. Both are now gated by the core reset synchronizer output.
- A table write answered with OKAY could be lost to a core reset that came
  just before the core took it. A table write is now answered after the SRAM
  edge, from the delay line that reads use.
- The `hresetn` assertion reached the 48 AHB request and hold flops as logic,
  so one access could mix two. They now take the reset from one register.
- Transfers on the first four `hclk` edges after an `hresetn` release got OKAY
  and were not performed. They now get ERROR, and the slave's response
  registers take `hresetn` itself, released synchronously to `hclk` as
  AHB-Lite requires.

Release 1.2 keeps the outline, the pins, the macros, the clock tree design and
the function of 1.1 outside reset.

## Releases

Each release rebuilds from its commit with `make signoff` and then `make
views`. The releases are listed in the following table.

| Version | Commit | Run | Sign-off verdict | What changed |
|---|---|---|---|---|
| 1.0 | 480404d | R6E (flow at 46e34a9, ECO at f72d5f7) | `signoff run --release`: `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | first release: block signed off at 1.0 GHz, hand-off views, integration notes |
| 1.0.1 | a5c82d4 | R9 (`make signoff` and `make views` from a clean checkout) | `signoff run --release`: `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | design unchanged; early and late Liberty models at each corner, never optimistic against flat timing; every GDS layer named or listed; ECO route in one procedure; unit-coloured layout picture |
| 1.1 | 77eed84 | R13 (`make signoff`, `make views` and `make views-probes` from a clean checkout) | `signoff run --release`: `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | `clk` tree designed from the floorplan (mean arrival 364.2 to 259.1 ps at SS), carry trees of cells on eight adders a lane, setup met before the ECO, 1,194 hold cells, logic power 16.07 mW, netlists independent of the checkout folder. The insertion delay falls by about 105 ps, so an SoC tree balanced to 1.0.1 must be balanced again (integration notes, section 3.1) |
| 1.2 | 6967d23 | R16 (`make signoff`, `make views` and `make views-probes` from a clean checkout) | `signoff run --release`: `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | four reset faults at the ports mended (RTL at c033a13): no beat or point after the `rst_n` assertion, a table write with OKAY is kept, the AHB request and hold flops take the `hresetn` assertion through one register, transfers after the `hresetn` release get ERROR or are performed. `hresetn` must be released synchronously to `hclk`, as AHB-Lite requires, and a table write takes 3 core cycles more. New layout: setup +21.2 ps, 1,047 hold cells, logic power 15.56 mW, reference arrivals 3 ps earlier (integration notes, section 4.2) |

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
that fails on 4e5359a. A later RTL change needs a reason from a report, a
review or a failing test. From the freeze on, coverage runs in CI with the
bench and the mutants.

## Targets and measured results

Each figure names the run that made it and the commit of that run. R15 is
`make signoff` as one command from a clean checkout of commit c033a13: the flow
to the routed database, the ECO, the sign-off run within it and the own
checks. S15 is `signoff run --record` on R15's database at commit 06a6eb7,
whose RTL, constraints and flow equal c033a13's and whose bench holds the tests
of the four reset faults. R16, the release build of 1.2 from a clean checkout
of commit 6967d23, gave every figure of this table that it measured alike. R13
is the release build of 1.1 at commit 77eed84,
and R9 that of 1.0.1 at commit a5c82d4, given where a target compares with
them.

| Target | Required | Measured | Run, commit | Status |
|---|---|---|---|---|
| Function | bit-exact to the reference model | every bench run passes on the RTL and on the synthesized and routed netlists | S15 bench and gatesim, R15 | met |
| Reset at the ports | no port accepts a transfer while the logic behind it is in reset (interface, section 5.4) | no beat or point at any `clk` edge after the `rst_n` assertion; a table write answered with OKAY is in the table; no path without a flip-flop from the `hresetn` assertion to the AHB request and hold flops; a transfer after an `hresetn` release is performed or gets ERROR | S15 bench (`core_reset`, `ahb_reset`) and gatesim; `make reset-paths` on R15 | met |
| Core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +21.2 ps at SS, +231.5 ps at TT | S15 slack, R15 | met |
| Setup before the ECO | met at SS on the routed, extracted database | +21.2 ps (R13: +2.2 ps); the ECO made no edit | ECO stage extraction, R15 | met |
| Hold | SS and FF, 8 ps uncertainty | +9.7 ps at FF, +15.7 ps at TT, +16.2 ps at SS | S15 slack, R15 | met |
| AHB clock | 400 MHz, asynchronous | 142 crossings, structure proved but for the two entries taken on their reason (`hresetn` into the response registers, and test mode) | S15 crossings, R15 | met |
| Modes | `func` and `shift` | both timed; shift setup slack 7.47 ns, hold as in func | S15 slack, R15 | met |
| Clock insertion | mean `clk` register arrival at most 270 ps at SS | 256.5 ps at SS, 199.2 ps at TT, 168.6 ps at FF (R13: 259.1, 202.1, 171.5) | `make clock-report` and S15 clocks, R15 | met |
| Port registers | within 50 ps of the mean arrival | 23.0 ps at SS, none over (R13: 27.1 ps); skew 67.8 ps, worst clock slew 56.9 ps | S15 clocks, R15 | met |
| Hold cells | at most 2,000, hold margin 16 ps kept | 1,047 (R13: 1,194) | `make clock-report`, R15 | met |
| Logic power | at least 10% below R9's 19.4 mW | 15.56 mW (19.9% below), of 67.2 mW on the workload with 51.7 mW of SRAM estimates; clock network 4.05 mW, 26.0% of the logic (R13: 3.95 mW, 24.6%) | S15 power, `make clock-report`, R15 | met |
| Outline | frozen at RTL freeze, starting utilization at most 56.5% | die 187.326 x 125.280 um, 55.91% at the floorplan (R13: 56.08%) | R15 floorplan | met |
| Layers | signals on M1 to M7 | routed on M2 to M7 | S15 routing, R15 | met |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass, no router violation | S15 drc, lvs, routing, R15 | met |
| Port buffers | a buffer at each switching port | every port | S15 electrical, R15 | met |
| ECO scope | sizes and buffers only, cells in place | no edit; nothing added, moved, removed or resized | S15 frozen, R15 | met |
| IR drop | 3% per rail | 1.18% (8.3 mV), an estimate on typical-only SRAM views | S15 ir, R15 | met (estimate) |
| Vt mix | SLVT at most 32% | SLVT 1.52% of 55,218 cells (RVT 13.43%, most of them the scan flops of section 2.4 of the specification) | `make vt-mix` on R15 | met |
| Flop fanout | at most 32 sinks in the routed block | 32 at most, after 123 clones of 99 flops from placed timing | `make fanout` on R15 (excerpts `runs/fanout.txt` and `runs/clones.txt`) | met |
| Depth latency | at most 40 cycles | 38 cycles, every pixel | `make latency` in `make signoff`, R15 (excerpt `runs/latency.txt`) | met |
| Point latency | one row plus at most 16 cycles | one row plus 14 cycles | `make latency` in `make signoff`, R15 | met |
| Throughput | 4.0 cycles per pixel at most (locked) | 4.000 sustained over three frames | S15 bench | met |
| Frame clear | 512 x 424 within 1 ms | 0.870 ms to the last point | `make latency` in `make signoff`, R15 | met |
| Scan | 16 chains, shift through every chain | 15 chains of 519 flops on clk, 104 on hclk, all shift | `make scan-shift` on R15 | met |
| Reset | no control output unknown after reset | none unknown | `make reset-x` in `make signoff`, R15 | met |
| Floorplan | pin sides, keep-outs, macro orientation, chains, layers | all pass | `make check-floorplan` on R15's placement | met |
| Size | about 50,000 placed cells | 53,565 placed before the tree, 55,313 routed (R13: 56,103 routed) | R15 placement, S15 | recorded |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | S15 mutants | met |
| Coverage | 90% of lines and branches | 99.35% lines, 98.16% branches | S15 coverage | met |
| Equivalence | routed netlist equal to the synthesized one and to the RTL | both pass | S15 equiv and rtl, R15 | met |
| Carry trees | equal to the stock adders | 67 modules proved (`make carry-equiv`) | CI, b66fec9 | met |
| Netlist names | no path in any name; two folders give equal netlists | equal byte for byte at commits 72aadb4 and 77eed84 (before: 720 lines differ); not taken again for 1.2 | record `runs/release-1.1.rst`, sections 4 and 9 | met at 1.1 |
| Views | GDS, LEF, netlists, SPEF, Liberty and SDC by mode, read back | all written and read back; models -1.6 to -0.8 ps (slow) and -1.3 to -0.8 ps (fast) against flat timing, never optimistic; four conditions off the sweep (`make views-probes`) -4.0 to -0.1 ps | `make views` and `make views-probes` on R15 | met |
| Rebuild | `make signoff` and `make views` from a clean checkout | `make signoff` as one command in 1 h 23 min from a clean checkout of the release commit, then `make views` in 20 min and `make views-probes`, each passing, with R15's figures | R16, 6967d23 | met |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | `make signoff` and `signoff run --release`, R16 at 6967d23 (S15 at 06a6eb7 gave every figure alike) | met |

## Open items and known weaknesses

- The tree stage balances the branches on its own estimate, whose clock wire
  model (31.9 ohm/um, fitted to R3's leaf wires) overstates the long trunk
  wires. The balance of every branch raised the mean arrival by 9 ps there and
  by 62 ps at sign-off (R10: 197.1 ps with only the free branches balanced;
  R12E: 259.1 ps; R15: 256.5 ps). The mean still meets its target, but part of
  the insertion delay pays for skew that the estimate invented. The clock
  power was not measured on R10, whose sign-off stopped on its netlist.
- 7,427 scan flops of R15 are RVT, so that a hop from QN to the next SI covers
  its hold without a delay cell. They were chosen by 60 ps of setup slack at
  the tree stage; the repair after global route turns back any that a path
  needs.
- The trunk nets (root, centre, hubs) carry no non-default rule, and the
  three late gates hang from the centre net by long wires.
- The worst setup path before the ECO of R10 ran through a 16-stage MAJ compare
  in the unwrap unit (`lower_q`), which keeps the stock map; R12 and R13 met
  setup with the 15 ps margin of the repair after global route instead, and
  R15 with 21.2 ps to spare on another path.
- The AHB slave's response registers take `hresetn` as a synchronous reset
  and rely on its release coming synchronously to `hclk`, as AHB-Lite
  requires. The sign-off command takes this crossing on its written reason
  and does not verify it. A release off the `hclk` timing with a transfer on
  the same edge can still complete that transfer with OKAY and no effect.
- The race of the `hresetn` assertion into the AHB request and hold flops is
  tested by structure (`make reset-paths`: no path without a flip-flop), not
  by a simulation with delays, which no bench here runs.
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
clean clone of commit 6967d23 with an empty `HOME` it passed in 13 min 58 s,
with a flow run beside it.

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
