# Grassland-FDE

Grassland-FDE is the frequency-domain MMSE equalizer and soft demapper of a UWB
ranging receiver. It takes 256-sample blocks behind a 64-sample cyclic prefix,
transforms them with a 256-point FFT, weights every bin by
`s * conj(H) / (|H|^2 + sigma^2)`, transforms back and demaps the equalized
symbols to 6-bit max-log LLRs for Gray QPSK or 16-QAM. It is one flat ASAP7
block, `fde`, clocked at 1.0 GHz, with eight SRAM macros.

![Routed and filled block, run R5](runs/r5_final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the plan's review findings with their tests are in
`doc/design_review.rst`. The bit-exact reference model is in `model/`.

## Tools

The project needs these tools on the machine, and does not install them:

| Tool | Use |
|---|---|
| `signoff` | Sign-off of the block: bench, mutants, coverage, timing, layout, DRC and LVS. Only its `SIGNOFF PASS` signs the block off. |
| OpenROAD | Floorplan, power grid, placement, clock tree, routing |
| Yosys with `read_slang` | Synthesis |
| Verilator, Icarus Verilog | Bench, scan shift and four-state simulations |
| KLayout and its Python module | GDS and pictures |
| ORFS ASAP7 platform at `$FLOW_HOME/platforms/asap7` | Cells, macros, technology |
| Python 3 with NumPy | Reference model and vector generation |

## Test command

```
bash .ci/run
```

It runs `make ci`, which runs, in order: the model checks (`make model`), a
check that the committed bench vectors equal freshly generated ones, the
four-state reset simulation and its self-test (`make xcheck`,
`make xcheck-selftest`), `signoff run --only lock,design,bench,mutants,coverage`,
the flow through placement (`make flow-place`), the flow's checks for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies (`make ci-flow-checks`), the floorplan and scan check and its
self-test, the SLVT share and its self-test, the scan shift simulation on the
placed netlist, and `signoff run --early` on the placed database. It prints
`ci: N passed, N failed` at the end.

## Make targets

| Target | What it does |
|---|---|
| `model` | Reference model checks |
| `cases` | Regenerates `tests/cases/` from the model |
| `bench`, `mutants`, `coverage` | `signoff` on the RTL |
| `synth`, `floorplan`, `pdn`, `place`, `flow-place` | Flow stages to placement, one database each in `build/fde/` |
| `cts`, `route`, `eco`, `finish`, `gds`, `flow-final` | Flow stages from the clock tree to GDS |
| `views`, `handoff` | Hand-off views, and the hand-off with its manifest collected in `build/handoff/` |
| `handoff-check`, `handoff-check-selftest` | Reads the hand-off back as the integrator does, one corner to a session, and holds the Liberty arcs to the block's own timing. The self-test damages copies of the views and requires the check to fail on each |
| `check-floorplan`, `slvt`, `scan-sim`, `xcheck`, `clock-report` | The project's own checks, each with a `-selftest` that fails on a planted fault |
| `early` | `signoff run --early` on the placed database |
| `size-report` | Synthesized cells, flops and area by unit, from the flat netlist and from a synthesis that keeps the units apart, in `build/size/synth/` |
| `size-layout` | Cells of a layout (`SIZE_DB`, the final one by default) by kind and unit, and hold buffers by the pins they serve, in `build/size/layout/` |
| `picture` | Floorplan picture of `PICTURE_DB` with cells coloured by unit, macros named and pins by interface, written to `PICTURE` |
| `signoff` | Everything from a clean checkout to GDS, then `signoff` and the project's own checks |

The flow's stages are Tcl scripts in `flow/`: synthesis with Yosys, then
floorplan (macros, pins and the scan swap), power grid, placement with scan
stitching by position, clock trees (the memories hung on the register tree,
`cfg_clk` balanced to `clk`, and the scan chains restitched by clock leaf),
global and detailed routing with fill and antenna repair, an ECO stage and
the finish. The ECO stage (`flow/eco.sh`) works in rounds. Each round
extracts the routed database (`flow/extract.tcl`) and times it as sign-off
does, one corner and mode to an OpenSTA session (`flow/time.sh`, SS and FF in
modes `func` and `shift`). Where setup is under 0 ps, hold under +2 ps, or
hold at a port register under +5 ps, the round repairs the design in place in
a session of the corner concerned (`flow/eco.tcl`), reroutes only the nets it
changed, and hands the result to the next round. The stage passes the first
database that meets every target, and fails with the figures printed after
three rounds without. The finish stage times the final database the same way
(`build/fde/reports/6_final.time.*`). On R5's database these figures equal
sign-off's to the report's last digit (`runs/t1_flow_timing.rst`).

A stage reruns when the content of one of its inputs changes, never for a new
date alone. `build/` may be a link to a cache folder.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` setup, routed, SS 0.63 V 100 C, 5% OCV | 1.0 ns | +18.1 ps slack | R5, `signoff` |
| `cfg_clk` setup, routed, SS | 2.0 ns | +587.9 ps slack | R5, flow report |
| Hold, routed, FF, both modes | 0 ps | +3.4 ps slack | R5, `signoff` |
| Throughput | at most 600 cycles a block | 512 | bench run `test=workload` |
| Latency | at most 700 cycles | 640 | bench run `test=workload` |
| Weight set ready time | 300 to 2,100 cycles | 2,090 to 2,091 at `WEIGHT_CYCLES` 8 | bench run `test=headers` |
| Placed cells | about 47,000 | 62,607 at placement, 69,290 routed | P2, R5 |
| SLVT share | at most 25% | 0% | R5, `make slvt` |
| Scan chains | at most 400 flops, `cfg_clk` apart | 24 chains, 290 at most, chain 23 holds the 83 `cfg_clk` flops | R5, `make scan-sim` |
| Clock-pin slew | 60 ps at TT | 54.1 ps at SS, the slower corner | R5, `make clock-report` |
| Clock skew, `clk` | plan 100 ps | 72.8 ps at SS, 51.4 at TT, 39.9 at FF | R5, `make clock-report` |
| Static IR drop | 3% per rail | 1.67% | R5, `signoff` |
| Power, TT | none | 73.1 mW, 53.6 of it in the SRAMs | R5, `signoff` |
| DRC, LVS, routing | clean | clean | R5, `signoff` |
| Outline | 1.25:1 at 46% | core 192.402 x 153.900 um from the synthesized area; 202.44 x 162.38 um die from the routed area | R5 |
| Coverage | 90% lines and branches | 99.8% lines, 99.2% branches | R5, `signoff` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | R5, `signoff` |

Runs are recorded in `runs/`, each with the commit it was made from. All
timing rests on the SRAMs' typical-only views, derated by 10%, and is an
estimate. `runs/signoff.csv` holds the main figures that sign-off's `record`
check compares against; it was written by `signoff run --record` on run R5's
database, which gave `SIGNOFF PASS` again.

The block is flat, so its flat timing is the `signoff` run itself; no separate
flat timing run is needed.

## Status

Run R5, `make signoff` on a clean checkout of commit 29b57be, ended with
`SIGNOFF PASS` in modes `func` and `shift` at SS, TT and FF, and every one of
the project's own checks and self-tests passed (`runs/r5_restitch_release.rst`).
Run R4 had done the same on commit 334eb98, before the scan chains were
restitched by clock leaf. The one miss outside sign-off's limits is the cell
count: 69,290 placed cells against the planned 47,000, listed in
`signoff/pending` with its cause.

`make signoff` rebuilds the block from a clean checkout to GDS and the
hand-off views, then runs `signoff` and the project's own checks: the scan
shift simulation on the final netlist, the four-state reset simulation, the
floorplan, pin-side and utilization check, the clock report (insertion
delay, skew and slew of both trees) and the SLVT share, each with its
self-test. The SDC sets no clock-path transition limit, so no per-pin clock
slew check applies beyond sign-off's own. It takes about 76 minutes on 8
threads and is not part of CI.

The hand-off in `build/handoff/` holds the GDS, DEF, netlist and SPEF of the
final layout, the abstract LEF, Liberty views for SS, TT and FF (each written
in a session of its own corner), the constraints of both modes with their
reference registers named (`flow/handoff_sdc.tcl`), the final scan chain
list and the reference model.

## RTL freeze

The RTL is frozen at commit 4696683. No later run called for an RTL change:
the misses of runs R1 and R2 were in the layout, and runs R3 to R5 changed
only the flow. The figures in this README
come from the runs named in the table, whose records give their commits.
