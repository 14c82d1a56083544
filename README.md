# Grassland-FDE

Grassland-FDE is the frequency-domain MMSE equalizer and soft demapper of a UWB
ranging receiver. It takes 256-sample blocks behind a 64-sample cyclic prefix,
transforms them with a 256-point FFT, weights every bin by
`s * conj(H) / (|H|^2 + sigma^2)`, transforms back and demaps the equalized
symbols to 6-bit max-log LLRs for Gray QPSK or 16-QAM. It is one flat ASAP7
block, `fde`, clocked at 1.0 GHz, with eight SRAM macros.

![Floorplan of run R7: macros named, cells coloured by unit, pins by interface](runs/r7_floorplan.png)

The picture is drawn by `make picture` from run R7's final layout, with the
routing left out. The routed and filled layout is in `runs/r7_final.png`.
The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes are in `doc/integration.rst`, and
the plan's review findings with their tests are in `doc/design_review.rst`.
The bit-exact reference model is in `model/`.

## Targets and results

Every figure below comes from run R7, `make signoff` on a clean checkout of
commit 024a965 (`runs/r7_release.rst`), unless the row names another run.
All timing rests on the SRAMs' typical-only views, derated by 10%, and is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` setup, routed, SS 0.63 V 100 C, 5% OCV | 1.0 ns | +19.8 ps slack (flow +19.76) | R7, `signoff` |
| `cfg_clk` setup, routed, SS | 2.0 ns | +538.1 ps slack | R7, `flow/time.sh` |
| Hold, routed, FF, both modes | 0 ps | +7.3 ps slack (flow +7.32) | R7, `signoff` |
| Hold at the port registers, FF | +5 ps (the ECO stage's target) | +13.3 ps from input ports, +33.7 ps to output ports | R7, `flow/time.sh` |
| Throughput | at most 600 cycles a block | 512 | bench run `test=workload` |
| Latency | at most 700 cycles | 640 | bench run `test=workload` |
| Weight set ready time | 300 to 2,100 cycles | 2,090 to 2,091 at `WEIGHT_CYCLES` 8 | bench run `test=headers` |
| Outline | 1.25:1 at 46% | core 200.286 x 160.380 um (1.249:1), die 202.446 x 162.540 um | R7, floorplan |
| Die area | 32,540 to 33,200 um² (goal) | 32,906 um² | R7, `signoff` |
| Utilization, every placed cell but fill with the macros | 46% within a point | 46.55% | R7, `make check-floorplan` |
| Placed cells | about 47,000 (the requirement's estimate) | 69,045 routed, 61,777 synthesized | R7, `signoff`; spec section Size |
| SLVT share | at most 25% | 0% | R7, `make slvt` |
| Scan chains | at most 400 flops, `cfg_clk` apart | 24 chains, 289 at most, chain 23 holds the 83 `cfg_clk` flops | R7, `make scan-sim` |
| Clock-pin slew | 60 ps at TT | 51.7 ps at SS, the slower corner | R7, `make clock-report` |
| Clock skew, `clk` | plan 100 ps | 83.5 ps at SS, 56.9 at TT, 43.3 at FF | R7, `make clock-report` |
| Static IR drop | 3% per rail | 1.44% (VDD), 1.41% (VSS) | R7, `signoff` |
| Power, TT | none | 73.2 mW, 53.6 of it in the SRAMs | R7, `signoff` |
| DRC, LVS, routing | clean | clean | R7, `signoff` |
| Coverage | 90% lines and branches | 99.8% lines, 99.2% branches | R7, `signoff` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | R7, `signoff` |

The requirement estimated the block at about 47,000 placed cells. The design
synthesizes to 61,777 cells at its smallest setting, because its four 16x12
complex multipliers alone take 27,686 of them (`doc/spec.rst`, section Size).

## Release 1.0

This is release 1.0 of `fde`. Its design and flow are commit 024a965, and
its figures come from run R7, `make signoff` on a clean checkout of that
commit with an empty build folder. Later commits change only documents and
run records.

Signed off: run R7 ended with `SIGNOFF PASS` in modes `func` and `shift` at
SS, TT and FF, the die-area goal included, and `signoff run --release` on its
final database gave `SIGNOFF PASS` with nothing open. Every one of the
project's own checks passed in the same run, each with its self-test failing
on its planted fault: the scan shift simulation through all 24 chains of the
final netlist, the four-state reset simulation, the floorplan check
(utilization, outline, keep-outs, pin sides, macro faces, chains, layers), the
clock report, the SLVT share and the hand-off check.

Open, or resting on estimates:

- All timing rests on the SRAMs' typical-only views with a 10% derate, and
  their power on the specification's figures. Every slack, power and IR
  figure is therefore an estimate.
- The GDS holds the SRAMs as empty cells, because the kit has no SRAM layout.
  DRC and LVS judge the standard cells and the routing around them.
- The block has not been timed flat inside the receiver. A chip commonly reads
  hold at a block's ports a few ps worse than the block alone, so the flow
  holds the port registers to +5 ps at FF, and run R7 left them +13.3 ps.
- Port-register skew on `clk` at SS is 48.1 ps against sign-off's limit of
  50 ps, and input setup on `llr_tready` is +26.4 ps at SS (run R7). Both
  pass with little to spare and were not traced further.
- The route stage's hold estimate at the scan inputs differs from the
  extracted figure by up to 28 ps (run R6), so the ECO stage may need a round
  (about 40 minutes, one full detailed route) to reach its targets.

To rebuild the block and its hand-off from a clean checkout, link `build/`
to an empty folder and run:

```
make signoff NUM_THREADS=12 SIGNOFF_JOBS=10
```

It took 80 minutes on 12 threads in run R7. `make handoff` alone builds the
hand-off, and `make handoff-check` reads it back.

The hand-off in `build/handoff/` holds the GDS, the abstract LEF, Liberty
views at SS, TT and FF (each written in a session of its own corner), the
final netlist with scan, the DEF, the SPEF (the kit has one RC corner), the
SDC of both modes with their reference registers named, the scan chain list,
the reference model, and `MANIFEST.txt`, which names each file's corner or
mode, the script that wrote it, its SHA-256 and the commit.
`doc/integration.rst` is the integrator's guide to it.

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
hold at a port register under +5 ps, the round repairs the design in a
session of the corner concerned (`flow/eco.tcl`), legalises only the cells
that repair added or resized, routes the whole design again from its global
routes, and hands the result to the next round. The stage passes the first
database that meets every target, and fails with the figures printed after
three rounds without. The finish stage times the final database the same way
(`build/fde/reports/6_final.time.*`). On R5's database these figures equal
sign-off's to the report's last digit (`runs/t1_flow_timing.rst`).

A stage reruns when the content of one of its inputs changes, never for a new
date alone. `build/` may be a link to a cache folder.

## RTL freeze

The RTL is frozen at commit 4696683. No later run called for an RTL change:
the misses of runs R1 and R2 were in the layout, and runs R3 to R7 changed
only the flow and the floorplan. Runs are recorded in `runs/`, each with the
commit it was made from, and `runs/README.rst` tables them. `runs/signoff.csv`
holds the main figures that sign-off's `record` check compares against,
written by `signoff run --record`.
