# Grassland-FDE

Grassland-FDE is the frequency-domain MMSE equalizer and soft demapper of a UWB
ranging receiver. It takes 256-sample blocks behind a 64-sample cyclic prefix,
transforms them with a 256-point FFT, weights every bin by
`s * conj(H) / (|H|^2 + sigma^2)`, transforms back and demaps the equalized
symbols to 6-bit max-log LLRs for Gray QPSK or 16-QAM. It is one flat ASAP7
block, `fde`, clocked at 1.0 GHz, with eight SRAM macros.

![Floorplan of run R9: macros named, cells coloured by unit, spare cells in black, pins by interface](runs/r9_floorplan.png)

The picture is drawn by `make picture` from run R9's final layout, with the
routing left out. The routed and filled layout is in `runs/r9_final.png`.
The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes are in `doc/integration.rst`, and
the plan's review findings with their tests are in `doc/design_review.rst`.
The bit-exact reference model is in `model/`.

Release 1.2 (commit 7084cf6, run R10) is the signed-off release, and stays so
until release 2.0 is signed off. Release 2.0, which recovers a third of the
cell area and shrinks the die by 18%, has its RTL frozen and has been
through two full passes (section Release 2.0). The rows below name the commit
and run that each figure comes from.

## Release 2.0

Release 2.0 keeps the function, formats, ports, clocks, modes, memories and
sign-off names of release 1.2. Its RTL is frozen at commit 4fb0337, and run
R11, `make signoff` on a clean checkout of that commit with an empty build
folder and HOME, took it to GDS and sign-off on the new outline
(`runs/r11_first_pass.rst`). It is not signed off: sign-off failed its
`record` check only, because `runs/signoff.csv` still holds release 1.1's
figures.

What changed from release 1.2:

- The LLR saturation of release 1.2 is in the RTL of record: a lane of -32
  leaves as -31 at the D inputs of `llr_tdata`, so release 2.0 sends -31 to
  31, as release 1.2 does (`doc/interface.rst`, section LLR output).
- The four complex multipliers recode the factor radix-4 Booth, six rows a
  real product, compressed to a registered sum and carry in the first stage
  (`doc/spec.rst`, section Butterfly). The three-product form was tried and
  gave larger multipliers and -66.6 ps of placed slack
  (`runs/s1_area_recovery.rst`). `make cmul-test` checks both forms against
  the plain product over every pair of factor parts and the full sample
  range. It found that releases 1.0 to 1.2 saturate a product of the weight
  -2048 - 2048j and the sample -32768 - 32768j to -32768 instead of +32767,
  which the Booth multiplier does not.
- Synthesis maps full adders to FAx1.
- The weight unit runs every product of a bin on one Booth multiplier,
  divides two bits a cycle in one reciprocal stage and sums the threshold
  per bin (`doc/spec.rst`, section Weights). A set now takes effect after
  2,079 to 2,080 cycles (bench run `test=headers`).
- The write network's selects are registered per lane from the stage-7
  token, 24 flops that synthesis keeps and counts. The engine's
  read-to-write latency stays 10, even, because the multiplier keeps three
  stages, and an assertion requires every engine bank write to fall on a
  phase-0 cycle (`make phase-selftest` shows it firing at a latency of 11).
- The functional constraints add 30 ps of setup and hold uncertainty between
  `clk` and `cfg_clk` in both directions, so the chip may skew the two clock
  ports by 30 ps either way (`doc/integration.rst`, section Clocks).
- The outline is 538 rows of 3,363 sites, derived from the recovered netlist
  at 46% and 1.25:1 (`flow/floorplan.tcl`, `runs/s1_area_recovery.rst`).

![Floorplan of run R11: macros named, cells coloured by unit, spare cells in black, pins by interface](runs/r11_floorplan.png)

The picture is drawn by `make picture` from run R11's final layout. The
routed layout is in `runs/r11_final.png`.

| Figure | Release 1.1, run R9 | Release 2.0, run R11 |
|---|---|---|
| Synthesized cells, area (`make synth`) | 61,777, 7,374.5 um² | 38,634, 4,803.7 um² |
| Complex multipliers, four, flat netlist (`make size-report`) | 27,686 cells, 3,187.0 um² | 12,977 cells, 1,560.0 um² |
| Weight unit, flat netlist | 14,211 cells, 1,656.3 um² | 5,534 cells, 685.1 um² |
| Rows, core | 594, 200.286 x 160.380 um | 538, 181.602 x 145.260 um (1.250:1) |
| Die | 32,906 um² | 27,090 um² (183.762 x 147.420 um) |
| Utilization, every placed cell but fill, with the macros | 46.17% | 45.37% |
| Routed cells, cell area | 66,416, 8,553.4 um² | 42,602, 5,713.9 um² (and 3,812 taps) |
| `clk` setup at SS | +28.3 ps | +33.4 ps |
| Hold at FF, both modes | +4.6 ps | +4.2 ps |
| `cfg_clk` to `clk` / `clk` to `cfg_clk` hold at FF (`make interclock-report`) | +14.5 / +35.3 ps with 8 ps of uncertainty | +15.6 / +8.9 ps with 38 ps |
| Power at TT on the workload | 72.97 mW | 68.69 mW |
| Block cycles, latency (bench run `test=workload`) | 512, 640 | 512, 640 |
| DRC, LVS, routing | clean | clean |
| Sign-off | `SIGNOFF PASS fde: 29 passed` | `SIGNOFF FAIL fde: 28 passed; failed: record` |

Every figure comes from sign-off unless the row names another command, and
rests on the SRAMs' typical-only views, so it is an estimate. Every own check
and self-test passed in R11.

Run R12 repeated the pass at commit e8317da, whose only change to the flow
places eight by six spare islands (660 cells, 0.98% of the cell area, every
row point within 24.1 um of a spare of each kind) where R11 kept release
1.1's nine by eight (975 cells, 1.44%). It gave +44.3 ps of setup at SS,
+5.8 ps of hold at FF and 45.2% utilization after one ECO round, which
added three hold buffers on `clk` to `cfg_clk` paths (`runs/r12_spares.rst`).

Closed in release 2.0 so far: the area recovery in the multipliers and the
weight unit, the RTL freeze, the LLR saturation in the RTL, the registered
write selects, the inter-clock allowance, the outline at 46% on a legal row
count, spare islands at 1%, and a first full pass that met timing, DRC and
LVS with no ECO round.

Open:

- `record` fails until release 2.0's figures are recorded from a full run,
  and stands in `signoff/pending` with R11's figures until then, so sign-off
  reports it as open. Release 2.0's die-area goal is still to be locked from
  this outline.
  Release 2.0 is then to be signed off by one uninterrupted `make signoff`
  from an empty build folder at the commit that holds those figures.
- The two clock trees' mean insertions were 27.8 ps apart at SS in R11 and
  8.7 ps in R12, against the plan's 30 ps (release 1.1: 2.9 ps). The spread
  has not been traced.
- Two mutants survive and cannot be caught by any bench: one marks a slot as
  filling in a state that nothing reads, the other enables extra reads of
  the channel memory whose data is never used (`tests/cases/README.md`,
  section Slot backpressure).
- All timing and power rest on the SRAMs' typical-only views and are
  estimates.

## Hand-off

`make handoff` alone builds the hand-off, and `make handoff-check` reads it
back. The hand-off in `build/handoff/` holds the GDS, the abstract LEF, Liberty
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
placed netlist, `signoff run --early` on the placed database, the complex
multiplier's unit test and its self-test (`make cmul-test`,
`make cmul-test-selftest`), and the engine phase assertion's planted-fault
run (`make phase-selftest`). It prints `ci: N passed, N failed` at the end.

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
| `size-weight` | The weight unit's cells, flops and area by sub-unit, each kept apart, in `build/size/weight/`. `SIZE_WEIGHT_REV` takes `rtl/` from a commit instead, into `build/size/weight-REV/` |
| `size-layout` | Cells of a layout (`SIZE_DB`, the final one by default) by kind and unit, and hold buffers by the pins they serve, in `build/size/layout/` |
| `power-groups` | Sign-off's power of the final layout split into memories, clock tree, registers, logic, hold cells and spares |
| `hold-classes` | The route stage's hold estimate against the extracted figure, by endpoint class, and the hold buffers on the shift paths |
| `picture` | Floorplan picture of `PICTURE_DB` with cells coloured by unit, macros named and pins by interface, written to `PICTURE` |
| `cmul-test`, `cmul-test-selftest` | The complex multiplier against the plain product over every pair of factor parts, in both forms; the self-test recodes the digit -2 as 0 in a copy and requires the test to fail |
| `interclock-report` | Slack between `clk` and `cfg_clk` at SS and FF with the inter-clock uncertainty, on `INTERCLOCK_DB` (the final database by default) |
| `phase-selftest` | Delays the engine's bank writes by a cycle in a copy of the RTL and requires every bench run to stop at the phase assertion |
| `signoff` | Everything from a clean checkout to GDS, then `signoff` and the project's own checks |

The flow's stages are Tcl scripts in `flow/`: synthesis with Yosys, then
floorplan (macros, pins and the scan swap), power grid, placement with scan
stitching by position, clock trees (the `clk` tree balanced node by node, the
memories hung on it, `cfg_clk` balanced to `clk`, and the scan chains
restitched by clock leaf),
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

Release 2.0's RTL is frozen at commit 4fb0337, the commit of run R11, with
the outline of 538 rows and 3,363 sites and a routed cell area of 5,713.9
um². A later RTL change needs a reason from a report, a review or a failing
test.

Runs are recorded in `runs/`, each with the
commit it was made from, and `runs/README.rst` tables them. `runs/signoff.csv`
holds the main figures that sign-off's `record` check compares against,
written by `signoff run --record`.
