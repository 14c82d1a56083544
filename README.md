# Grassland-FDE

Grassland-FDE is the frequency-domain MMSE equalizer and soft demapper of a UWB
ranging receiver. It takes 256-sample blocks behind a 64-sample cyclic prefix,
transforms them with a 256-point FFT, weights every bin by
`s * conj(H) / (|H|^2 + sigma^2)`, transforms back and demaps the equalized
symbols to 6-bit max-log LLRs for Gray QPSK or 16-QAM. It is one flat ASAP7
block, `fde`, clocked at 1.0 GHz, with eight SRAM macros.

![Routed and filled block, run R1](runs/r1_final.png)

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
| `synth`, `floorplan`, `pdn`, `place`, `flow-place` | Flow stages, one database each in `build/fde/` |
| `check-floorplan`, `slvt`, `scan-sim`, `xcheck` | The project's own checks, each with a `-selftest` that fails on a planted fault |
| `early` | `signoff run --early` on the placed database |

A stage reruns when the content of one of its inputs changes, never for a new
date alone. `build/` may be a link to a cache folder.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` setup, routed, SS 0.63 V 100 C, 5% OCV | 1.0 ns | +38.6 ps slack | R1, `signoff` |
| `cfg_clk` setup, routed, SS | 2.0 ns | +586.7 ps slack | R1, flow report |
| Hold, routed, FF, both modes | 0 ps | -0.5 ps on 2 of 14,299 endpoints | R1, `signoff` |
| Throughput | at most 600 cycles a block | 512 | bench run `test=workload` |
| Latency | at most 700 cycles | 640 | bench run `test=workload` |
| Weight set ready time | 300 to 2,100 cycles | 2,090 to 2,091 at `WEIGHT_CYCLES` 8 | bench run `test=headers` |
| Placed cells | about 47,000 | 62,607 at placement, 70,150 routed | P2, R1 |
| SLVT share | at most 25% | 0% | P2, `make slvt` |
| Scan chains | at most 400 flops, `cfg_clk` apart | 24 chains, 286 at most, chain 23 holds the 83 `cfg_clk` flops | R1, `make scan-sim` |
| Clock-pin slew | 60 ps at TT | 46.5 ps at TT, 54.1 ps at SS | R1, `make clock-report` |
| Static IR drop | 3% per rail | 1.67% | R1, `signoff` |
| DRC, LVS, routing | clean | clean | R1, `signoff` |
| Outline | 1.25:1 at 46% | core 192.402 x 153.900 um from the synthesized area | R1 |
| Coverage | 90% lines and branches | 99.8% lines, 99.2% branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff --only mutants` |

Runs are recorded in `runs/`, each with the commit it was made from. All
timing rests on the SRAMs' typical-only views, derated by 10%, and is an
estimate.

The block is flat, so its flat timing is the `signoff` run itself; no separate
flat timing run is needed.

## Status

The block is not signed off yet. Run R3 widened the route stage's hold margin
at input-register clock pins as well as memories; its full `signoff` run
passed every check but `slack`, which failed only because the two hold rows it
fixed (hold +8.6 ps at FF, setup +35.3 ps at SS) were still listed in
`signoff/pending`. Those rows are removed; a new full run is needed to show
the verdict. The block is about 25,000 placed cells over the planned 47,000
(`signoff/pending`).

`make signoff` rebuilds the block from a clean checkout to GDS and the
hand-off views (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC and
the reference model, collected by `make handoff` in `build/handoff/`), then
runs `signoff` and the project's own checks: the scan shift simulation, the
four-state reset simulation, the floorplan, pin-side and utilization check,
the clock report (insertion delay, skew and slew of both trees) and the SLVT
share, each with its self-test. The SDC sets no clock-path transition limit,
so no per-pin clock slew check applies beyond sign-off's own. It takes about
an hour and a half on 8 threads and is not part of CI.

## RTL freeze

The RTL is frozen at commit 4696683. No later run called for an RTL change:
the misses of runs R1 and R2 are in the layout. The figures in this README
come from the runs named in the table, whose records give their commits.
