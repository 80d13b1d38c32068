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

![Routed layout of run R3](runs/route-3.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, and the
design review is `doc/design_review.rst`. `make signoff` rebuilds the block from
a clean checkout to GDS and runs the sign-off command and the project's checks;
`make views` writes the hand-off views.

## Status

The block is **not signed off**. The RTL is frozen at commit 04c73a9. Run R3
takes that RTL from synthesis to GDS with no router violation, and the timing
ECO on its routed database (R3E, `make eco`) swaps 8 cells to SLVT and moves
nothing. The full `signoff run` on R3E (S3E) passes every check but two, which
stand open in `signoff/pending`: one scan input (`scan_in[6]`) has no port
buffer, and three port registers lie 53.8 ps from the mean clock arrival
against 50 ps. Setup and hold are met at every corner in both modes, and the
routed netlist matches the RTL.

## RTL freeze

The RTL is frozen at commit 04c73a9, the RTL of run R3. The last changes each
answered a report: the lane score add and the minimum over the lanes each got
a stage of their own after setup misses at sign-off (R1) and at global routing
(R2). A later RTL change needs a reason from a report, a review or a failing
test. From the freeze on, coverage runs in CI with the bench and the mutants.

## Targets and measured results

Each figure names the run that made it and the commit of that run. R3 is the
flow at commit 04c73a9 to GDS, and R3E its timing ECO at commit b229d2d. S3E
is `signoff run signoff/dpe.toml` with extracted parasitics on R3E, with the
configuration of commit 1ff70af; S3 is the same on R3 before the ECO, and its
figures are recorded in `runs/signoff.csv`.
The latency figures come from commit b69df7a, whose RTL is that of 04c73a9.

| Target | Required | Measured | Run, commit | Status |
|---|---|---|---|---|
| Function | bit-exact to the reference model | 11 bench runs pass on the RTL and on the synthesized and routed netlists | S3E bench and gatesim | met |
| Core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup WNS +2.0 ps at SS, +218 ps at TT (-3.0 ps at SS in S3 before the ECO) | S3E slack, R3E | met |
| Hold | SS and FF, 8 ps uncertainty | +0.08 ps at FF, +10.3 ps at TT, +18.0 ps at SS | S3E slack, R3E | met |
| AHB clock | 400 MHz, asynchronous | 139 crossings, structure proved | S3E crossings | met |
| Modes | `func` and `shift` | both timed; shift setup slack 7.40 ns, hold as in func | S3E slack, R3E | met |
| Clock tree | port registers within 50 ps of the mean arrival | 53.8 ps, 3 of 262 port registers over; latency 362 ps, slew 60 ps | S3E clocks, R3E | **open** |
| Uncertainty, I/O budgets | 30/8 ps; 400, 450, 1250 ps | as in the SDC | S3E sdc | met |
| Outline | 1.5:1 at 56% | 1.495:1, 55.69%, die 187.326 x 125.280 um (23,468.2 um2) | R3, 04c73a9 | met |
| Layers | signals on M1 to M7 | routed on M2 to M7 | S3E routing, R3E | met |
| DRC, LVS | no class of error beyond a stock block's | DRC and LVS pass, no router violation | S3E drc, lvs, routing, R3E | met |
| Port buffers | a buffer at each switching port | `scan_in[6]` has none | S3E electrical, R3E | **open** |
| ECO scope | sizes and buffers only, cells in place | 8 threshold-voltage swaps; logic, placement, pins and outline frozen | S3E frozen, R3E | met |
| IR drop | 3% per rail | 1.18% (8.3 mV), an estimate on typical-only SRAM views | S3E ir, R3E | met (estimate) |
| Power | not bounded | 71.9 mW on the workload, 51.7 mW of it the SRAM estimates | S3E power, R3E | recorded |
| Vt mix | SLVT at most 32% | 2.37% of 65,187 cells | `make vt-mix` on R3E | met |
| Flop fanout | at most 32 sinks in the routed block | 32, after 113 clones from the placed loads | `make fanout` on R3E | met |
| Depth latency | at most 40 cycles | 38 cycles, every pixel | `scripts/latency.sh`, b69df7a | met |
| Point latency | one row plus at most 16 cycles | one row plus 14 cycles | `scripts/latency.sh`, b69df7a | met |
| Throughput | 4.0 cycles per pixel at most (locked) | 4.000 sustained over three frames | S3E goals | met |
| Frame clear | 512 x 424 within 1 ms | 0.868 ms | `scripts/latency.sh`, b69df7a | met |
| Scan | 16 chains, shift through every chain | 15 chains of 518 or 519 flops on clk, 104 on hclk, all shift | `make scan-shift` on R3 and R3E | met |
| Reset | no control output unknown after reset | none unknown | `make reset-x`, b69df7a | met |
| Size | about 50,000 placed cells | 54,041 placed before the tree, 65,252 routed (50,413 logic cells) | R3 placement, S3E size | recorded |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | S3E mutants | met |
| Coverage | 90% of lines and branches | 99.35% lines, 98.16% branches | S3E coverage | met |
| Equivalence | routed netlist equal to the synthesized one and to the RTL | both pass; 20 of 24,523 RTL compare points rest on random cycles | S3E equiv and rtl, R3E | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, clocks and electrical open | `signoff run`, R3E | **open** |

## Open items

- The items in `signoff/pending`: the port buffer of `scan_in[6]`, which needs
  new wires, and the clock skew of three port registers, the worst the head of
  scan chain 6 on an early branch next to the wiggling SRAM.
- The first form of the timing ECO, which moved cells and routed 2,769 nets
  again, did not converge in the detailed route (615,068 violations early in
  its first pass); the cause is not established (record `runs/route-3.rst`).
  Until a routed ECO works, a fix that needs new wires means a new run.
- Mutant 15 (the reset value of one bit of the divider's valid pipe) survives.
  The bit drives only the divider's clock-gate enable, so it adds a clock edge
  or two after reset while the divider holds no pixel. A bounded formal
  comparison of the arctangent unit with its mutant found no difference in the
  valid outputs but did not finish, so this rests on reasoning, not on a proof.
- The unwrap lanes take about 8,300 cells each, a third over the estimate, so
  the block is about 54,000 placed cells at 3 lanes against the planned 50,000.
- Hold repair at a 12 ps margin inserts about 9,600 buffers, most of them on
  short scan links, and still leaves only +0.08 ps at FF after routing.
- Every power, IR-drop and SRAM timing figure rests on the fakeram abstracts'
  typical-only views and is an estimate.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys, OpenROAD, Verilator 5, Icarus Verilog, Python 3, and
`xvfb-run` for the layout pictures.

## Test command

CI runs `bash .ci/run`, which installs what it uses and calls:

```
make ci
```

This runs the model self-check, the vector check, `signoff run --only
lock,design,bench,mutants` and `--only coverage`, the latency and four-state
reset checks, the flow through placement, `signoff run --early` on the placed
database, the floorplan and scan check, and the fanout and Vt checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` the SRAM behavioral models |
| `tb/` | top-level bench, depth latency bench, four-state reset bench |
| `model/` | bit-exact reference model and vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS configuration and Tcl hooks |
| `scripts/` | project checks and generators |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface and design review |
