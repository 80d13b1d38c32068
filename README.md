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

<img src="runs/route-9.png" alt="Routed layout of run R9" width="440"> <img src="runs/units-9.png" alt="Cells of run R9 coloured by top-level unit, with the SRAM macros and the pins by edge" width="440">

The routed layout of R9, the release build of 1.0.1 (left, `make picture`),
and the same layout with its cells coloured by top-level unit, its SRAM macros
outlined and named and its pins grouped by edge (right, `make
picture-units`).

The design is specified in *Hipped-DPE depth engine: specification*, its ports
and registers in *Hipped-DPE depth engine: interface*, its hook-up to the SoC
in *Hipped-DPE depth engine: integration notes*, and the review of its plan in
*Hipped-DPE depth engine: design review table* (all in `doc/`). `make signoff`
rebuilds the block from a clean checkout to GDS, runs the routed ECO, the
sign-off command and the project's own checks; `make views` then writes the
hand-off views.

## Status

The block is **signed off**: `signoff run signoff/dpe.toml --record` on run R6E ends in `SIGNOFF PASS` (29 checks pass; antenna, rebuilt view, levels and faults do not apply, and the record check does not judge a `--record` run). The RTL is frozen at commit 04c73a9. Run R6 builds the block from
an empty build folder at commit 46e34a9 to GDS with no router violation, and
its routed ECO R6E (commit f72d5f7) gives the two scan-end registers that were
clocked 58.5 and 55.4 ps early two clock buffers each and repairs setup by
threshold voltage and size (4 cells), then routes the 21 changed nets on the
routed database with every other wire kept, clean in one round of 19 minutes
(record `runs/route-4.rst`, section 7). S6E is the full `signoff run
signoff/dpe.toml` on R6E, with `signoff/pending` empty. The project's own
checks pass on R6E: scan shift through all 16 chains, the four-state reset,
latency, fanout with the clone list, Vt mix, and the floorplan and scan check
of R6's placement.

Release 1.0.1 is commit a5c82d4, built as run R9: `make signoff` and then
`make views`, each as one command, from a clean clone of that commit with an
empty build folder and an empty `HOME`, at the Makefile's 8 threads. `make
signoff` took 1 h 38 min and ended in `SIGNOFF PASS dpe: 30 passed` with every
own check passing; `make views` took 23 min and every read-back and
comparison passed; `signoff run signoff/dpe.toml --release` on that build
ended in `SIGNOFF PASS`. R9 repeats every sign-off figure of R6E to its last
digit, as did R8, the same one-command rebuild of commit d5a634d (record
`runs/release-1.0.1.rst`, sections 2 and 6).

## Releases

Each release rebuilds from its commit with `make signoff` and then `make
views`. The releases are listed in the following table.

| Version | Commit | Run | Sign-off verdict | What changed |
|---|---|---|---|---|
| 1.0 | 480404d | R6E (flow at 46e34a9, ECO at f72d5f7) | `signoff run --release`: `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | first release: block signed off at 1.0 GHz, hand-off views, integration notes |
| 1.0.1 | a5c82d4 | R9 (`make signoff` and `make views` from a clean checkout) | `signoff run --release`: `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | design unchanged; early and late Liberty models at each corner, never optimistic against flat timing; every GDS layer named or listed; ECO route in one procedure; unit-coloured layout picture |

## RTL freeze

The RTL is frozen at commit 04c73a9, the RTL of run R3. The last changes each
answered a report: the lane score add and the minimum over the lanes each got
a stage of their own after setup misses at sign-off (R1) and at global routing
(R2). A later RTL change needs a reason from a report, a review or a failing
test. From the freeze on, coverage runs in CI with the bench and the mutants.

## Targets and measured results

Each figure names the run that made it and the commit of that run. R6 is the
flow at commit 46e34a9 from an empty build folder to GDS, R6E its routed ECO
at commit f72d5f7, and S6E the full `signoff run` with extracted parasitics on
R6E (configuration of commit 0612ab9). R9 is the release build of 1.0.1 at
commit a5c82d4 from a clean checkout, which repeats every sign-off figure of
R6E. R3 is the earlier closing run, given where a target compares with it. The latency, reset and bench figures come
from commit d766bb0, whose RTL is that of 04c73a9.

| Target | Required | Measured | Run, commit | Status |
|---|---|---|---|---|
| Function | bit-exact to the reference model | every bench run passes on the RTL and on the synthesized and routed netlists | S6E bench and gatesim, R6E | met |
| Core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +5.3 ps at SS, +230.6 ps at TT (R6 before the ECO: -8.2 ps at SS) | S6E slack, R6E | met |
| Hold | SS and FF, 8 ps uncertainty | +7.7 ps at FF, +17.8 ps at TT, +24.7 ps at SS (R3: +0.08, +10.3, +18.0) | S6E slack, R6E | met |
| AHB clock | 400 MHz, asynchronous | 139 crossings, structure proved | S6E crossings, R6E | met |
| Modes | `func` and `shift` | both timed; shift setup slack 7.42 ns, hold as in func | S6E slack, R6E | met |
| Clock tree | port registers within 50 ps of the mean arrival | 44.0 ps at SS, none of 262 over (R6 before the ECO: 58.5 ps, 2 over); skew 129.2 ps, insertion 364.2 ps at SS, worst clock slew 55.1 ps at TT | S6E clocks, R6E | met |
| Hold cells | fewer than half of R3's 9,621 | 4,050 HB4xp67 (42%) | R6 routed netlist | met |
| Outline | 1.5:1 at 56%, frozen at RTL freeze | die 187.326 x 125.280 um (23,468.2 um2), 55.69% at the floorplan | S6E goals, R6 | met |
| Layers | signals on M1 to M7 | routed on M2 to M7 | S6E routing, R6E | met |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass, no router violation | S6E drc, lvs, routing, R6E | met |
| Port buffers | a buffer at each switching port | every port, `scan_in[6]` included | S6E electrical, R6E | met |
| ECO scope | sizes and buffers only, cells in place | 4 clock buffers, 3 threshold-voltage swaps, 1 size; logic, placement, pins and outline frozen | S6E frozen, R6E | met |
| IR drop | 3% per rail | 1.18% (8.3 mV), an estimate on typical-only SRAM views | S6E ir, R6E | met (estimate) |
| Power | not bounded | 71.1 mW on the workload, 51.7 mW of it the SRAM estimates | S6E power, R6E | recorded |
| Vt mix | SLVT at most 32% | 3.19% of 59,331 cells | `make vt-mix` on R6E | met |
| Flop fanout | at most 32 sinks in the routed block | 32 at most, after 113 clones from placed timing (`runs/fanout.txt`, `runs/clones.txt`) | `make fanout` on R6E, S6E electrical | met |
| Depth latency | at most 40 cycles | 38 cycles, every pixel | `make latency` (`runs/latency.txt`), d766bb0 | met |
| Point latency | one row plus at most 16 cycles | one row plus 14 cycles | `make latency`, d766bb0 | met |
| Throughput | 4.0 cycles per pixel at most (locked) | 4.000 sustained over three frames | S6E bench | met |
| Frame clear | 512 x 424 within 1 ms | 0.870 ms to the last point | `make latency`, d766bb0 | met |
| Scan | 16 chains, shift through every chain | 15 chains of 518 or 519 flops on clk, 104 on hclk, all shift | `make scan-shift` on R6E | met |
| Reset | no control output unknown after reset | none unknown | `make reset-x`, d766bb0 | met |
| Floorplan | pin sides, keep-outs, macro orientation, chains, layers | all pass | `scripts/check_floorplan.tcl` on R6 placement | met |
| Size | about 50,000 placed cells | 54,054 placed before the tree, 59,396 routed | R6 placement, S6E | recorded |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | S6E mutants | met |
| Coverage | 90% of lines and branches | 99.35% lines, 98.16% branches | S6E coverage | met |
| Equivalence | routed netlist equal to the synthesized one and to the RTL | both pass; 22 of 24,520 RTL compare points rest on 20,000 random cycles | S6E equiv and rtl, R6E | met |
| Views | GDS, LEF, netlists, SPEF, Liberty and SDC by mode, read back | all written and read back; early and late Liberty models at each corner 0.7 to 1.3 ps pessimistic of flat timing and never optimistic (release 1.0 models, same comparison: up to 72.3 ps optimistic); every GDS layer named or listed | `make views` in R9, a5c82d4 (`runs/release-1.0.1.rst`) | met |
| Rebuild | `make signoff` and `make views` from a clean checkout | both as one command; every sign-off figure of R6E repeated to its last digit | R9, a5c82d4 | met |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS`, 30 checks pass with `--release` (29 with `--record` in S6E) | `signoff run`, R9, a5c82d4 | met |

## Open items and known weaknesses

- The lane candidate sums stay the worst setup paths at global route (-28.6 ps
  before repair in R6). Their carry is an 18-cell ripple that ABC's area
  recovery makes from the flow's prefix tree, since its speed script drops
  the clock period. A carry tree built from cells (run R7) took 17 ps of the
  loss but 7.9% more area and a starting utilization of 60.1%, and is not used
  (record `runs/carry-trial.rst`; `DPE_CARRY_CELLS=1` repeats it). Setup at
  sign-off rests on the routed ECO's 4 cell changes (+5.3 ps).
- The insertion delay of the `clk` tree is 364 ps at SS, as in R3; the SRAM
  clocks and the wire model changed its balance, not its depth.
- The routed ECO takes the tree's non-default rule off every net for its
  detailed route, because with it the router ended each round on spacing
  violations of the kept clock wires. The 21 routed nets hold the LEF's
  spacing, which sign-off checks; the double spacing of the clock roots is
  kept only where their wires were not touched.
- The make targets of the flow key each stage on the content of its inputs,
  but the SDC that synthesis writes can list its derates in another order, so
  a rerun of synthesis can start the floorplan and placement again.
- Mutant 15 (the reset value of one bit of the divider's valid pipe) survives.
  The bit drives only the divider's clock-gate enable, so it adds a clock edge
  or two after reset while the divider holds no pixel. The specification
  states no rule on when a unit's clock gate must be closed, and the bench
  checks the block at its ports, so no bench assertion can tell the mutant
  apart. A bounded formal comparison of the arctangent unit with its mutant
  found no difference in the valid outputs but did not finish, so this rests
  on reasoning, not on a proof.
- The Liberty models are checked by `make views` against flat timing at the
  driving cell and load of the block's constraints only. Between their sweep
  points the tables interpolate; four conditions off the points, compared by
  hand, stayed 0.2 to 3.7 ps pessimistic, and no other was compared. The
  models carry no arc for the scan and reset ports, which the SoC times flat
  or by bounds (integration notes, section 8.4).
- Yosys names 60 wires after the path of a function in `rtl/dpe_lane.v`, the
  checkout folder included, so the netlists and GDS of builds in different
  folders differ in those names and are not equal byte for byte (record
  `runs/release-1.0.1.rst`, section 6).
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
reset checks, the flow through placement, `signoff run --early` on the placed
database, the floorplan and scan check, and the fanout and Vt checks. From a
clean clone of commit a5c82d4 with an empty `HOME` it passed in 12 min.

## Make targets

| Target | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make bench`, `make mutants`, `make coverage` | the bench, mutants and coverage through `signoff run --only` |
| `make synth` ... `make final` | flow stages `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` |
| `make eco` | routed ECO on the final database (`flow/eco*.tcl`) |
| `make signoff` | everything from a clean checkout: flow, ECO, `signoff run`, own checks, clock report and port skew |
| `make own-checks` | four-state reset, latency, fanout with the clone list, Vt mix, scan shift on `CHECK_DB` |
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
