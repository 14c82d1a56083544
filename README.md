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

## Targets and results of release 1.1

Every figure below comes from run R9, `make signoff` on a clean checkout of
commit 3a2f6a6 (`runs/r9_release.rst`), unless the row names another run.
All timing rests on the SRAMs' typical-only views, derated by 10%, and is an
estimate.
Release 1.2 changes only the LLR output stage in the metal layers, and its
own figures, from run R10, are in section Release 1.2 below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` setup, routed, SS 0.63 V 100 C, 5% OCV | 1.0 ns, and no less than release 1.0's +19.8 ps | +28.3 ps slack (flow +28.25) | R9, `signoff` |
| `cfg_clk` setup, routed, SS | 2.0 ns | +553.4 ps slack | R9, `flow/time.sh` |
| Hold, routed, FF, both modes | +2 ps (the ECO stage's target) | +4.6 ps slack (flow +4.58) | R9, `signoff` |
| Hold at the port registers, FF | +5 ps (the ECO stage's target) | +12.6 ps from input ports, +42.8 ps to output ports | R9, `flow/time.sh` |
| Hold buffers and delay cells | at most 2,500 | 1,130 | R9, `make size-layout` |
| Clock skew, `clk`, register and memory clock pins | 60 ps at SS | 43.1 ps at SS, 32.7 at TT, 27.0 at FF | R9, `make clock-report` |
| Port registers from the mean `clk` arrival | 30 ps at every corner (sign-off's limit 50 ps) | 19.7 ps at SS, 15.5 at TT, 13.9 at FF | R9, `make clock-report` |
| Clock-pin slew | 60 ps at TT | 50.8 ps at SS, the slower corner | R9, `make clock-report` |
| Throughput | at most 600 cycles a block | 512 | bench run `test=workload` |
| Latency | at most 700 cycles | 640 | bench run `test=workload` |
| Weight set ready time | 300 to 2,100 cycles | 2,090 to 2,091 at `WEIGHT_CYCLES` 8 | bench run `test=headers` |
| Outline | 1.25:1 at 46% | core 200.286 x 160.380 um (1.249:1), die 202.446 x 162.540 um | R9, floorplan |
| Die area | 32,540 to 33,200 um² (goal) | 32,906 um² | R9, `signoff` |
| Utilization, every placed cell but fill with the macros | 46% within a point | 46.17% | R9, `signoff` and `make check-floorplan` |
| Spare cells | about 1% of the cell area, a spare of each kind within about 25 um | 990 cells in 66 islands, 83.7 um² (0.98%), 22.0 um at most | R9, floorplan |
| Placed cells | about 47,000 (the requirement's estimate) | 66,416 routed, 61,777 synthesized | R9, `signoff`; spec section Size |
| SLVT share | at most 25% | 0% | R9, `make slvt` |
| Scan chains | at most 400 flops, `cfg_clk` apart | 24 chains, 293 at most, chain 23 holds the 83 `cfg_clk` flops | R9, `make scan-sim` |
| Static IR drop | 3% per rail | 1.43% at worst | R9, `signoff` |
| Power, TT | no more than release 1.0's 73.2 mW | 72.97 mW, 53.56 of it in the SRAMs | R9, `signoff` |
| DRC, LVS, routing | clean | clean | R9, `signoff` |
| Coverage | 90% lines and branches | 99.8% lines, 99.2% branches | R9, `signoff` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | R9, `signoff` |

The requirement estimated the block at about 47,000 placed cells. The design
synthesizes to 61,777 cells at its smallest setting, because its four 16x12
complex multipliers alone take 27,686 of them (`doc/spec.rst`, section Size).

## Release 1.2

Release 1.2 sends every LLR in the range -31 to 31. An LLR of -32, saturated
or exact, leaves as -31 in QPSK and 16-QAM alike, because the LDPC decoder
negates LLRs. Nothing else at the ports changes, and release 1.1 sends -32
(`doc/interface.rst`, section LLR output). Release 1.2 is commit 7084cf6,
and its figures come from run R10 (`runs/r10_release.rst`). Later commits
change only documents and run records.

The change is a metal-only ECO on release 1.1's routed database:

- The RTL of record stays release 1.1's. `eco/llr_saturation.patch` changes
  bit 0 of each lane at the D input of the `llr_tdata` register to
  `b0 | (b5 & ~(b4 | b3 | b2 | b1))`, with the reference model, its checks and
  the testbench's vector path, and `make eco-src` applies it to a copy in
  `build/eco/src`, where the patched model writes its own vectors. The
  committed RTL, model, vectors and testbench are release 1.1's, so make
  still rebuilds release 1.1 bit for bit.
- `make eco-layout` starts from release 1.1's final database as make rebuilds
  it, at release 1.1's 12 threads (now the Makefile's default), and stops
  unless its cells, masters and places hash to `runs/r9_fingerprint.txt`.
  It rewires 32 spare cells, four in each of the eight islands nearest the
  output registers, and routes only the 96 nets whose pins change, with
  every other net held as fixed special wiring; corner-to-corner gaps that
  the router cannot see there are patched
  (`doc/integration.rst`, section Release 1.2; `runs/x1_eco_routing.rst`).
- No cell is added, removed, resized or moved. The new wires lie on M1 to M4
  and V1 to V3, and three of the changed nets lose release 1.1 wires on M5
  and M6, so a metal-only change from release 1.1 needs new masks for M1 to
  M6 and V1 to V5. M7 to M9 and V6 to V9 are unchanged, and sign-off's
  `[frozen]` table holds them to release 1.1.

![Release 1.2's new wires by layer over the cells they join, run R10: M2 blue, M3 green, M4 red](runs/r10_eco_wires.png)

The picture is drawn by `make eco-picture` from run R10's DEF. The
`llr_tdata` registers stand at the right edge, and the eight islands are the
dark clusters.

| Figure | Release 1.1, run R9 (R10 rebuilt it exactly) | Release 1.2, run R10 |
|---|---|---|
| `clk` setup at SS | +28.3 ps | +28.3 ps |
| Hold at FF, both modes | +4.6 ps | +5.0 ps |
| Hold at port registers, FF, from inputs / to outputs | +12.6 / +42.8 ps | +12.5 / +42.7 ps |
| `llr_tdata` setup at SS, bit 0 / bits 1 to 5, worst lane | +268.5 / +259.4 ps | +119.4 / +236.9 ps |
| `llr_tdata` hold at FF, worst lane | +17.9 ps | +23.8 ps |
| Wire length | 393,889 um | 395,640 um |
| Power at TT | 72.97 mW | 72.97 mW |
| Cells added, removed, resized, moved | | 0, 0, 0, 0 |
| Nets rerouted | | 96 (goal: at most 96) |
| Spare cells used | | 32 of 990, in 8 of 66 islands |
| DRC, LVS, routing | clean | clean |

The `llr_tdata` figures come from `flow/eco_llr_lanes.tcl` on each
release's database, the port-register hold from `flow/time.sh`, and the rest
from sign-off.

At commit 7084cf6, `make signoff` rebuilds release 1.1, builds the ECO on it,
and signs off both: `signoff/fde.toml` (`fde`) and `signoff/fde_eco.toml` (`fde-eco`,
with the same locked limits, the `[frozen]` table against release 1.1's
database and the goals of no cell added, removed, resized or moved and at
most 96 nets rerouted). It runs the project's own checks on both final
layouts. Release 1.2's hand-off, with the patched model, is collected in
`build/eco/handoff/` by `make eco-handoff` and read back by
`make eco-handoff-check`.

Signed off: in run R10 at commit 7084cf6, `make signoff` gave `SIGNOFF PASS
fde: 29 passed` and `SIGNOFF PASS fde-eco: 31 passed`, with the goals, the
`[frozen]` table, equivalence with the resynthesized patched RTL and the
fault on release 1.1's database all passing, and every own check on both
layouts passing. `signoff run signoff/fde_eco.toml --release` on the ECO's
database gave `SIGNOFF PASS fde-eco: 31 passed` with nothing open. The first
pass of R10, at commit 4b6c7f2, failed only `fde-eco`'s `record`, for want of
rows, which were then written from its database with `--record`
(`runs/r10_release.rst` gives the sequence). Release 1.1's stages in R10 were
built from an empty folder in the same checkout and reused by the later
passes, because their inputs had not changed.

## Release 1.1

Release 1.1 of `fde` is commit 9ab1166. Its design and flow are those
of commit 3a2f6a6, and its figures come from run R9, `make signoff` on a
clean checkout of 3a2f6a6 with an empty build folder and HOME. Commit 9ab1166
adds R9's `runs/signoff.csv` and holds the clock report to the new targets,
and later commits change only documents and run records. The RTL is the freeze's, and the
outline and floorplan are release 1.0's. Release 1.1 changes the layout:

- The clock tree stage balances the `clk` tree after the tree builder, node by
  node from the root, and aims input port registers 10 ps before the mean
  arrival, output port registers 10 ps after it and the memories 15 ps before
  it (`doc/spec.rst`, section Clock tree; `runs/c2_clock_balance.rst`).
- Hold repair may use the HB delay cells, the route stage sets its hold
  margins by endpoint class from a measurement of its estimate against
  extraction (`runs/t2_hold_classes.rst`), and the scan chains take their
  clock leaves from the latest to the earliest.
- 66 islands of spare cells let the block take a metal-only change
  (`doc/spec.rst` and `doc/integration.rst`, sections Spare cells).

| Figure | Release 1.0, run R7 | Release 1.1, run R9 |
|---|---|---|
| Commit | 024a965 | 3a2f6a6 |
| `clk` setup at SS | +19.8 ps | +28.3 ps |
| Hold at FF | +7.3 ps | +4.6 ps |
| Hold at port registers, FF, from inputs / to outputs | +13.3 / +33.7 ps | +12.6 / +42.8 ps |
| `llr_tready` input setup at SS | +26.6 ps | +105.0 ps |
| `clk` skew, SS / TT / FF | 83.5 / 56.9 / 43.3 ps | 43.1 / 32.7 / 27.0 ps |
| Port registers from the mean, SS | 48.1 ps | 19.7 ps |
| Hold buffers and delay cells | 4,988 (363.6 um²) | 1,130 (115.3 um²) |
| Spare cells | none | 990 (83.7 um²) |
| Placed cells, cell area | 69,045, 8,675.6 um² | 66,416, 8,553.4 um² |
| Utilization | 46.55% | 46.17% |
| Power at TT | 73.16 mW | 72.97 mW |
| SRAMs / clock tree / registers / logic / hold cells (mW) | 53.56 / 4.36 / 4.98 / 9.33 / 0.94 | 53.56 / 4.74 / 5.04 / 9.56 / 0.06 |
| Wire length | 383,587 um | 393,889 um |
| `make signoff` | 80 minutes, no ECO round | one ECO round (19 delay cells, a full reroute of 21 minutes) |

The power groups come from `make power-groups` on each run's final database
with sign-off's parasitics and activity, and add up to sign-off's total. The
SRAM group holds the kit's Liberty power and the specification's full-rate
figures together, as sign-off counts it.

Signed off: run R9's sign-off passed every check in modes `func` and `shift`
at SS, TT and FF, the die-area goal included, but its `record` check, which
compared the new layout with release 1.0's figures in `runs/signoff.csv`
(wire length 393,889 um against 383,587 um). `runs/signoff.csv` was then
written from R9's database by `signoff run --record`, and `make signoff` ran
again on the same checkout at commit 9ab1166, reusing every flow stage, whose
inputs had not changed. It ended `make signoff exit 0`, with `SIGNOFF PASS fde:
29 passed` and every own check passing. `signoff run
--release` on R9's final database then gave `SIGNOFF PASS` with nothing open
(`runs/r9_release.rst`). Every one of the project's own checks passed in R9,
each with its self-test failing on its planted fault: the scan shift
simulation through all 24 chains of the final netlist, the four-state reset
simulation, the floorplan check, the clock report (now held to 60 ps of skew
and 30 ps at the port registers), the SLVT share and the hand-off check.

Open, or resting on estimates:

- All timing rests on the SRAMs' typical-only views with a 10% derate, and
  their power on the specification's figures. Every slack, power and IR
  figure is therefore an estimate.
- The GDS holds the SRAMs as empty cells, because the kit has no SRAM layout.
  DRC and LVS judge the standard cells and the routing around them.
- The block has not been timed flat inside the receiver.
- The worst setup path (+28.3 ps) loses about 190 ps to a select net whose
  two chained `BUFx5` drive about 60 loads each. A fanout limit on data nets
  would shorten it. It was not made, because the setup bar is met and the
  change needs a new layout.
- The route stage's hold estimate fell short of extraction by 10 ps at the
  1st percentile of the shift paths in R9, so one ECO round (one full
  detailed route) was needed to reach +2 ps.
- The spare islands hold no flip-flops, so a fix that needs a register needs
  a base-layer change.
- With the two trees' means now 2.9 ps apart at SS, the tightest hold from
  `cfg_clk` to `clk` at FF is +14.5 ps (R7: +26.5 ps), so the chip may let
  the two clock ports differ by 14 ps at most (`doc/integration.rst`,
  section Clocks).

## Rebuilding a release

Each release is rebuilt by `make signoff` at its own commit, in a clean
checkout with `build/` linked to an empty folder. The command rebuilds the
layout to GDS and the hand-off, then runs `signoff` and the project's own
checks. A release's sign-off is repeated only against the limits it was
signed with, which its commit holds in `signoff/fde.limits.toml`: leave that
file as the commit has it. The locked limits have since changed for release
2.0, so `signoff`'s `lock` check, which compares the checkout with the
current lock, fails at an earlier commit, and that failure says only that
the limits moved. Copying today's limits into an old checkout would judge it
against release 2.0's goals instead.

| Release | Commit | Command at that commit | What it rebuilds |
|---|---|---|---|
| 1.2 | 7084cf6 | `make signoff` (12 threads by default) | Release 1.1 to its fingerprint (`runs/r9_fingerprint.txt`), then the metal-only ECO on it, both hand-offs, and sign-off of `fde` and `fde-eco` (run R10) |
| 1.1 | 9ab1166 | `make signoff NUM_THREADS=12 SIGNOFF_JOBS=10` | Release 1.1's layout and hand-off; run R9 took 94 minutes, and run R10 rebuilt it into the same database, DEF and fingerprint |
| 1.0 | 024a965 | `make signoff NUM_THREADS=12 SIGNOFF_JOBS=10` | Release 1.0's layout and hand-off; run R7 took 80 minutes |

Placement follows the thread count, so a release repeats exactly only at the
count it was built with. `signoff`'s `record` check compares a run with
`runs/signoff.csv` of the same checkout, so each release compares with its
own figures.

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

Releases 1.0 to 1.2 were built on the RTL frozen at commit 4696683. It was
changed for release 2.0 for a reason from a report: the size table
(`doc/spec.rst`, section Size) put the block at 61,777 cells against the
requirement's estimate of 47,000, with the multipliers at 43% of the area and
the weight unit at 22% (`runs/s1_area_recovery.rst`). Runs are recorded in `runs/`, each with the
commit it was made from, and `runs/README.rst` tables them. `runs/signoff.csv`
holds the main figures that sign-off's `record` check compares against,
written by `signoff run --record`.
