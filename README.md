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

<img src="runs/route-13.png" alt="Routed layout of run R13" width="440"> <img src="runs/clock-13.png" alt="Clock trees of run R13 over the floorplan" width="440">

The routed layout of R13, the release build of 1.1 (left, `make picture`),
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

Release 1.1 is **signed off**. Its build R13 ran `make signoff` as one
command from a clean clone of commit 77eed84 with an empty build folder, at the
Makefile's 8 threads, in 3 h 1 min, with another build running beside it. The
flow met setup at SS on the routed, extracted database before any ECO
(+2.2 ps), the ECO added one hold buffer, and the sign-off within `make
signoff` ended in `SIGNOFF PASS dpe: 30 passed; not applicable: antenna,
rebuilt, levels, faults`, with every own check passing. `make views` and `make
views-probes` then passed, and `signoff run signoff/dpe.toml --release` on R13
ended in
`SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults`
(record `runs/release-1.1.rst`, section 9). R13 repeats R12E, the earlier
build of the release, to the last digit in every figure of the sign-off record
`runs/signoff.csv` and of the targets table, in the clock report and in the
layout pictures. R14, a second `make signoff` from a clean clone of 77eed84,
alone on the machine, took 1 h 25 min, repeated R13's figures, and wrote the
report excerpts in `runs/`: the clock report and port skew, the clone list,
the fanout and the latency.

Release 1.1 keeps the function, the RTL, the outline, the pins and the macros
of 1.0.1. It builds the `clk` tree from the floorplan, gives eight adders a
lane carry trees of cells, and makes the netlists independent of the checkout
folder.

## Releases

Each release rebuilds from its commit with `make signoff` and then `make
views`. The releases are listed in the following table.

| Version | Commit | Run | Sign-off verdict | What changed |
|---|---|---|---|---|
| 1.0 | 480404d | R6E (flow at 46e34a9, ECO at f72d5f7) | `signoff run --release`: `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | first release: block signed off at 1.0 GHz, hand-off views, integration notes |
| 1.0.1 | a5c82d4 | R9 (`make signoff` and `make views` from a clean checkout) | `signoff run --release`: `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | design unchanged; early and late Liberty models at each corner, never optimistic against flat timing; every GDS layer named or listed; ECO route in one procedure; unit-coloured layout picture |
| 1.1 | 77eed84 | R13 (`make signoff`, `make views` and `make views-probes` from a clean checkout) | `signoff run --release`: `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | `clk` tree designed from the floorplan (mean arrival 364.2 to 259.1 ps at SS), carry trees of cells on eight adders a lane, setup met before the ECO, 1,194 hold cells, logic power 16.07 mW, netlists independent of the checkout folder. The insertion delay falls by about 105 ps, so an SoC tree balanced to 1.0.1 must be balanced again (integration notes, section 3.1) |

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

The RTL is frozen at commit 04c73a9, the RTL of run R3. The last changes each
answered a report: the lane score add and the minimum over the lanes each got
a stage of their own after setup misses at sign-off (R1) and at global routing
(R2). A later RTL change needs a reason from a report, a review or a failing
test. From the freeze on, coverage runs in CI with the bench and the mutants.

## Targets and measured results

Each figure names the run that made it and the commit of that run. R13 is
`make signoff` as one command from a clean checkout of commit 77eed84: the flow
to the routed database, the ECO, the sign-off run within it (S13) and the own
checks; `make views` and `make views-probes` then ran on R13. R9 is the release
build of 1.0.1 at commit a5c82d4, given where a target compares with it. R12E,
the earlier build of 1.1 (commits b66fec9 and cc4733d), gave every figure of
this table that it measured to the last digit.

| Target | Required | Measured | Run, commit | Status |
|---|---|---|---|---|
| Function | bit-exact to the reference model | every bench run passes on the RTL and on the synthesized and routed netlists | S13 bench and gatesim, R13 | met |
| Core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +2.2 ps at SS, +213.0 ps at TT | S13 slack, R13 | met |
| Setup before the ECO | met at SS on the routed, extracted database | +2.2 ps (R9: -8.2 ps); worst path a compare in the unwrap unit, no lane sum | ECO stage extraction, R13 | met |
| Hold | SS and FF, 8 ps uncertainty | +2.2 ps at FF, +8.9 ps at TT, +5.3 ps at SS | S13 slack, R13 | met |
| AHB clock | 400 MHz, asynchronous | 139 crossings, structure proved | S13 crossings, R13 | met |
| Modes | `func` and `shift` | both timed; shift setup slack 7.47 ns, hold as in func | S13 slack, R13 | met |
| Clock insertion | mean `clk` register arrival at most 270 ps at SS | 259.1 ps at SS, 202.1 ps at TT, 171.5 ps at FF (R9: 364.2, 269.4, 217.8) | `make clock-report` and S13 clocks, R13 (excerpt `runs/clock-report.txt` from R14) | met |
| Port registers | within 50 ps of the mean arrival | 27.1 ps at SS, none over (R9: 44.0 ps); skew 72.1 ps (R9: 129.2), worst clock slew 52.4 ps at TT | S13 clocks, R13 | met |
| Hold cells | at most 2,000, hold margin 16 ps kept | 1,194 (R9: 4,050); margin checked again on R9 (99.9% of inputs within 11.7 ps) | `make clock-report`, R13 | met |
| Logic power | at least 10% below R9's 19.4 mW | 16.07 mW (17.3% below), of 67.7 mW on the workload with 51.7 mW of SRAM estimates; clock network 3.95 mW, 24.6% of the logic (R9: 6.9 mW, 35.4%) | S13 power, `make clock-report`, R13 | met |
| Outline | frozen at RTL freeze, starting utilization at most 56.5% | die 187.326 x 125.280 um, 56.08% at the floorplan (R9: 55.69%) | R13 floorplan | met |
| Layers | signals on M1 to M7 | routed on M2 to M7 | S13 routing, R13 | met |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass, no router violation | S13 drc, lvs, routing, R13 | met |
| Port buffers | a buffer at each switching port | every port | S13 electrical, R13 | met |
| ECO scope | sizes and buffers only, cells in place | 1 hold buffer added; nothing moved, removed or resized | S13 frozen, R13 | met |
| IR drop | 3% per rail | 1.18% (8.3 mV), an estimate on typical-only SRAM views | S13 ir, R13 | met (estimate) |
| Vt mix | SLVT at most 32% | SLVT 1.84% of 56,008 cells (RVT 12.96%, most of them the scan flops of section 2.4 of the specification) | `make vt-mix` on R13 | met |
| Flop fanout | at most 32 sinks in the routed block | 32 at most, after 118 clones of 96 flops from placed timing | `make fanout` on R13 (excerpts `runs/fanout.txt` and `runs/clones.txt` from R14) | met |
| Depth latency | at most 40 cycles | 38 cycles, every pixel | `make latency` in `make signoff`, R13 (excerpt `runs/latency.txt` from R14) | met |
| Point latency | one row plus at most 16 cycles | one row plus 14 cycles | `make latency` in `make signoff`, R13 | met |
| Throughput | 4.0 cycles per pixel at most (locked) | 4.000 sustained over three frames | S13 bench | met |
| Frame clear | 512 x 424 within 1 ms | 0.870 ms to the last point | `make latency` in `make signoff`, R13 | met |
| Scan | 16 chains, shift through every chain | 15 chains of 518 or 519 flops on clk, 104 on hclk, all shift | `make scan-shift` on R13 | met |
| Reset | no control output unknown after reset | none unknown | `make reset-x` in `make signoff`, R13 | met |
| Floorplan | pin sides, keep-outs, macro orientation, chains, layers | all pass | `make check-floorplan` on R13's placement | met |
| Size | about 50,000 placed cells | 54,204 placed before the tree, 56,103 routed (R9: 54,054 and 59,396) | R13 placement, S13 | recorded |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | S13 mutants | met |
| Coverage | 90% of lines and branches | 99.35% lines, 98.16% branches | S13 coverage | met |
| Equivalence | routed netlist equal to the synthesized one and to the RTL | both pass | S13 equiv and rtl, R13 | met |
| Carry trees | equal to the stock adders | 67 modules proved (`make carry-equiv`) | CI, b66fec9 | met |
| Netlist names | no path in any name; two folders give equal netlists | equal byte for byte at commits 72aadb4 and 77eed84 (before: 720 lines differ) | record `runs/release-1.1.rst`, sections 4 and 9 | met |
| Views | GDS, LEF, netlists, SPEF, Liberty and SDC by mode, read back | all written and read back; models -1.5 to -0.7 ps (slow) and -1.3 to -0.8 ps (fast) against flat timing, never optimistic; four conditions off the sweep (`make views-probes`) -3.6 to -0.0 ps | `make views` and `make views-probes` on R13 | met |
| Rebuild | `make signoff` and `make views` from a clean checkout | `make signoff` as one command in 3 h 1 min (another build beside it), then `make views` in 46 min and `make views-probes` in 5 min, each passing | R13 | met |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS dpe: 30 passed; not applicable: antenna, rebuilt, levels, faults` | S13 within `make signoff`, and `signoff run --release`, R13 | met |

## Open items and known weaknesses

- The tree stage balances the branches on its own estimate, whose clock wire
  model (31.9 ohm/um, fitted to R3's leaf wires) overstates the long trunk
  wires. The balance of every branch raised the mean arrival by 9 ps there and
  by 62 ps at sign-off (R10: 197.1 ps with only the free branches balanced;
  R12E: 259.1 ps). The mean still meets its target, but part of the insertion
  delay pays for skew that the estimate invented. The clock power was not
  measured on R10, whose sign-off stopped on its netlist.
- 7,301 scan flops are RVT, so that a hop from QN to the next SI covers its
  hold without a delay cell. They were chosen by 60 ps of setup slack at the
  tree stage; the repair after global route turns back any that a path needs.
- The trunk nets (root, centre, hubs) carry no non-default rule, and the
  three late gates hang from the centre net by long wires.
- The worst setup path before the ECO of R10 ran through a 16-stage MAJ compare
  in the unwrap unit (`lower_q`), which keeps the stock map; R12 and R13 met
  setup with the 15 ps margin of the repair after global route instead.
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
reset checks, the flow through placement, `signoff run --early` on the placed
database, the floorplan and scan check, and the fanout and Vt checks. From a
clean clone of commit 7905b9a with an empty `HOME` it passed in 12 min 8 s,
with a flow run beside it.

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
