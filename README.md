# Grassland-FDE

Grassland-FDE is the frequency-domain MMSE equalizer and soft demapper of a UWB
ranging receiver. It takes 256-sample blocks behind a 64-sample cyclic prefix,
transforms them with a 256-point FFT, weights every bin by
`s * conj(H) / (|H|^2 + sigma^2)`, transforms back and demaps the equalized
symbols to 6-bit max-log LLRs for Gray QPSK or 16-QAM. It is one flat ASAP7
block, `fde`, clocked at 1.0 GHz, with eight SRAM macros.

![Placed block, run P2](runs/p2_place.png)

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
| Block period, `clk` | 1.0 ns at SS | WNS +62.5 ps at placement, ideal clocks | P2 |
| Block period, `cfg_clk` | 2.0 ns | WNS +398.7 ps at placement | P2 |
| Throughput | at most 600 cycles a block | 512 | bench run `test=workload` |
| Latency | at most 700 cycles | 640 | bench run `test=workload` |
| Weight set ready time | 300 to 2,100 cycles | 2,090 to 2,091 at `WEIGHT_CYCLES` 8 | bench run `test=headers` |
| Placed cells | about 47,000 | 62,607 | P2 |
| SLVT share | at most 25% | 0% | P2, `make slvt` |
| Scan chains | at most 400 flops | 286 at most, 24 chains | P2 |
| Utilization | 46% | 46.3% at floorplan, 48.2% placed | P2 |
| Coverage | 90% lines and branches | 99.8% lines, 99.2% branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | `signoff --only mutants` |

Runs are recorded in `runs/`. The figures above come from the commit named in
each run record.

## Status

The block is not signed off. The RTL, the bench, the constraints and the flow
through placement are complete and pass in CI. Open items, each with its
figure, are in `signoff/pending`.
