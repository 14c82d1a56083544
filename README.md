# Grassland-FDE

Grassland-FDE is the frequency-domain MMSE equalizer and soft demapper of a UWB
ranging receiver. It takes 256-sample blocks behind a 64-sample cyclic prefix,
transforms them with a 256-point FFT, weights every bin by
`s * conj(H) / (|H|^2 + sigma^2)`, transforms back and demaps the equalized
symbols to 6-bit max-log LLRs (-31 to 31) for Gray QPSK or 16-QAM. It is one
flat ASAP7 block, `fde`, with eight SRAM macros, signed off as release 3.1
at up to 1.2 GHz.

![Floorplan of run R26, release 3.1's release run: macros named, cells coloured by unit, spare cells in black, pins by interface](runs/r26_floorplan.png)

The picture is drawn by `make picture` from the final layout of run R26, with
the routing left out. The routed and filled layout is in `runs/r26_final.png`.
The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes are in `doc/integration.rst`, the
plan's review findings with their tests are in `doc/design_review.rst`, and
releases 1.0 to 3.0 are described in `doc/releases.rst`. The bit-exact
reference model is in `model/`.

## Release 3.1

Release 3.1 is commit 7a8fe02 and is signed off. Its release run, R26, was
one uninterrupted `make signoff` with the Makefile's defaults (12 threads, 8
sign-off jobs) on a clean checkout of 7a8fe02 with an empty build folder and
HOME, from 08:36 to 10:19 UTC. It gave `SIGNOFF PASS fde: 29 passed`, with
the die-area window, the power goal and the recorded figures, and every one
of the project's own checks and self-tests passed (`make signoff exit 0`).
`signoff run signoff/fde.toml --release` on the same build then passed with
nothing open. R26's final DEF is byte-identical to R25's.
`runs/signoff.csv` holds the figures of run R25, the same command on a clean
checkout of 5891668, whose RTL, flow and constraints equal 7a8fe02's. R25
also gave `SIGNOFF PASS fde: 29 passed` and passed every one of the project's
own checks. Every figure below comes from R25 unless its row names another
run (`runs/r23_threshold_release.rst`). Run R27, the same command on a clean
checkout of d728527, which adds the extra bench `tests/fde_set_edge_tb.sv` and
changes no RTL, flow or constraint, also gave `SIGNOFF PASS fde: 29 passed`
with a final DEF byte-identical to R26's, and `--release` on its build
passed with nothing open (`runs/r27_set_edge.rst`).

Release 3.1 replaces releases 2.0 (commit df52e55, the 1.0 GHz grade) and
3.0 (commit c964844), which are withdrawn. Their weight unit added the
threshold's rounding constant to the 36-bit sum `s * M` in 36 bits, so a
legal channel set whose threshold rounds to 1,024 got `T = 0`, and every
magnitude bit of its 16-QAM blocks was decoded as an outer point. Release 3.1
adds in 37 bits. Its ports, registers, modes, outline, memories, budgets and
cycle counts equal release 3.0's, and a chip that runs `clk` at 1.0 GHz takes
it too (`doc/integration.rst`, section Running at a lower rate).

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup, routed, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | at least 0 at 0.833 ns, modes `func` and `shift` | +6.4 ps (`func`), +5,655.1 ps (`shift`) | `signoff` |
| `cfg_clk` setup, SS | at least 0 at 1.666 ns | +281.7 ps | `flow/time.sh` |
| Hold, FF, both modes | at least +2 ps | +5.1 ps | `signoff`, `make timing-targets` |
| Hold at the port registers, FF | at least +5 ps | +11.4 ps from input ports, +49.0 ps to output ports | `flow/time.sh`, `make timing-targets` |
| Hold between `clk` and `cfg_clk`, FF, 38 ps of uncertainty | at least +5 ps each way | +21.2 ps from `cfg_clk` to `clk`, +8.0 ps from `clk` to `cfg_clk` | `make interclock-report` |
| `clk` skew, register and memory clock pins | at most 60 ps at SS | 55.0 ps at SS, 40.4 at TT, 32.0 at FF | `make clock-report` |
| Port registers from the mean `clk` arrival | within 30 ps at every corner | 20.4 ps at SS, 15.0 at TT, 12.1 at FF | `make clock-report` |
| Mean insertion delays of `clk` and `cfg_clk` | within 10 ps | 276.1 and 272.1 ps at SS (4.0 apart), 2.9 apart at TT, 4.2 at FF | `make clock-report` |
| Clock-pin slew | at most 60 ps at TT | 33.8 ps at TT, 52.3 ps at SS | `signoff`, `make clock-report` |
| Hold buffers and delay cells | at most 1,500 | 1,304 (133.1 um²), 2 of them added by the ECO stage | `make size-layout` |
| Spare cells | about 1% of the cell area, a spare of each kind within 25 um | 660 cells in 44 islands, 55.8 um² (0.94%), 24.1 um at most | `make size-layout`, floorplan |
| Utilization, every placed cell but fill with the macros | 46% within a point | 46.10% | `signoff` |
| Die area | 26,950 to 27,230 um² (goal) | 27,090 um², 183.762 x 147.420 um | `signoff` |
| Power, TT, sustained workload | at most 84.0 mW (goal) | 83.41 mW | `signoff` |
| Static IR drop of the block | at most 1.6% per rail (3% locked) | 1.30% VDD, 1.34% VSS | `signoff` |
| SLVT share | at most 25% | 0.1% (51 cells) | `make slvt` |
| Throughput | at most 600 cycles a block | 512 | `signoff` bench, `test=workload` |
| Latency | at most 700 cycles | 640 | `signoff` bench, `test=workload` |
| DRC, LVS, routing | clean | 0 DRC and 0 router violations, LVS passed | `signoff` |
| Scan chains | at most 400 flops | 24 chains, 249 flops at most, chain 23 holds the 84 `cfg_clk` flops | `make scan-sim` |
| Coverage | at least release 2.0's 99.76% and 99.72% | 99.78% of lines, 99.74% of branches | `signoff` |
| Mutants | at least release 2.0's 29 of 30 and 19 of 20 | 29 of 30, 19 of 20 in control (run R27); the design's own bench alone, which a release counts, catches 28 of 30 | `signoff` |

Power at TT on the workload splits as follows (`make power-groups`). The
memories carry the specification's rated power at 1.2 GHz.

| Group | Power |
|---|---|
| Memories | 64.12 mW |
| Clock tree | 4.98 mW |
| Registers | 5.60 mW |
| Combinational logic | 8.57 mW |
| Hold buffers | 0.13 mW |
| Total | 83.41 mW |

Every figure rests on the SRAMs' typical-only views (derated by 10% for
timing), so every slack, power and IR figure is an estimate.

## Changes from release 2.0

| Figure | Release 2.0, run R14 | Release 3.1, run R25 |
|---|---|---|
| `clk`, `cfg_clk` | 1.0 GHz, 500 MHz | 1.2 GHz, 600 MHz |
| Synthesized cells (`make synth`) | 38,634 | 39,927 |
| Routed cells, cell area | 42,175, 5,677.3 um² | 43,426, 5,907.2 um² (and 3,812 taps in both) |
| Outline, utilization | 27,090 um², 45.23% | 27,090 um², 46.10% |
| `clk` setup at SS | +49.4 ps | +6.4 ps |
| Hold at FF, both modes | +6.1 ps | +5.1 ps |
| Port-register hold at FF, from inputs / to outputs | +8.8 / +42.2 ps | +11.4 / +49.0 ps |
| Hold between the clocks at FF, `cfg_clk` to `clk` / `clk` to `cfg_clk` | +21.3 / +16.3 ps | +21.2 / +8.0 ps |
| Mean insertion delays at SS, `clk` / `cfg_clk` | 278.4 / 271.4 ps | 276.1 / 272.1 ps |
| `clk` skew at SS, port registers from the mean | 50.3 ps, 24.9 ps | 55.0 ps, 20.4 ps |
| Hold buffers and delay cells | 1,073 | 1,304 |
| Wire length | 301,981 um | 312,458 um |
| Power at TT on the workload | 68.80 mW | 83.41 mW |
| Static IR drop, VDD / VSS | 1.57% / 1.60% | 1.30% / 1.34% |
| SLVT share | 0% | 0.1% |
| Longest scan chain | 238 flops | 249 flops |
| Block cycles, latency | 512, 640 | 512, 640 |
| `make signoff` | 64 minutes, no ECO round | 98 minutes, one ECO round (R25) |

What changed from release 2.0, with the placed slack of each path at 0.833 ns
before and after in `runs/r15_grade_timing.rst`:

- The multipliers register their Booth digit selects, one copy per real
  product (288 flops), in place of the gated factor register.
- The twiddle tables swap their indexes before the lookup, the weight
  multiplier registers its digits and multiplicand a cycle ahead, the
  demapper and control copy or move their high-fanout selects, and the
  reset synchronizers' second stage is copied per load group.
- The pass-through's first stage loads through a hold multiplexer instead of
  a clock gate.
- Placement and every setup repair may swap logic to SLVT, hold repair gives
  a short path that shares its net with a long one a delay cell of its own,
  and the scan chains begin and end on flops clocked near the mean.
- The clock stage builds the tree without dummy loads, leaves the scan ports
  out of the port registers, aims a register on both kinds of port path at
  the mean and pads early registers on branch nets (`runs/r21_release.rst`).
- The power grid runs M8 at 10.8 um and the M5 straps over the memories at
  1.35 um, for the memories' power at 1.2 GHz.
- The framer's, the demapper's and the weight unit's memory accesses have
  phase assertions, each shown firing on a planted stage in CI.
- The threshold's rounding addition takes 37 bits (release 3.1).
- The route stage repairs twice, the second time on the rerouted nets, and
  the clock and route stages aim 20 ps beyond the pass-through's input
  budget. The ECO stage routes its design globally before repair, and its
  hold round guards the slow corner's long paths. `make signoff` fails when
  the finished database misses an ECO target (release 3.1,
  `runs/r23_threshold_release.rst`).

## Worst paths of release 3.1 and a faster grade

The worst setup path at SS (+6.4 ps) runs from the `llr_tready` port through
its input buffer, which drives 89 um of wire, a NOR2, an inverter and an AO21
to the enable of the LLR output's beat clock gate,
`u_llr_out.u_cg_beat.u_icg`. The gate's clock arrives ahead of the
registers', so the enable has less of the cycle than a register would. The
pass-through's select, release 3.0's worst path, now keeps +51.1 ps, because
the clock and route stages repair it 20 ps beyond its budget. The worst hold
path at FF (+5.1 ps, both modes) is the scan link from
`u_weight.early_i[4]_reg` to `u_engine.g_cmul[0].u_cmul.im_sum[25]_reg/SI`.

A faster grade would first place the LLR output's beat clock gate beside the
`llr_tready` pin, and keep the pass-through's first stage beside its west
pins with a placement region, so that only the data crosses the die. The next
paths lie in the multipliers' first stage (+29.6 ps in the final stage's
estimate, from `u_engine.butterfly_out[29]_reg` into a multiplier's sum
register), where the 13 Booth rows and five carry-save levels set the floor,
and in the engine's operand selects (+31.9 ps). Below those the hold margins
bind: the shift links keep +5.1 ps and the `clk` to `cfg_clk` paths +8.0 ps
at FF.

## Closed and open

Closed in release 3.1: the threshold's rounding carry, with the bench case
`threshold_peak` that failed on release 3.0's RTL, the grade's timing at
0.833 ns in both modes with every ECO target met and held by
`make timing-targets`, the ECO stage's hold guard on the slow corner
(`make eco-guard-test`), the clock report at SS, TT and FF, power under the
84.0 mW goal, the block's own IR drop under 1.6% per rail, hold between the
clocks at +5 ps, port-register hold at +5 ps with the hand-off SDC too, the
recorded figures (`runs/signoff.csv`, from run R25), the release run and its
hand-off (`make handoff-check` passed), and the mutant that completes a set
one edge late, caught by the weight-set edge bench (run R27).

Open, or resting on estimates:

- All timing, power and IR figures rest on the SRAMs' typical-only views and
  are estimates.
- The GDS holds the SRAMs as empty cells, because the kit has no SRAM layout.
  DRC and LVS judge the standard cells and the routing around them.
- The block has not been timed flat inside the receiver. A chip's flat
  timing commonly reads a block's port hold a few ps worse than the block's
  own +11.4 ps.
- Two mutants survive, and no bench can catch them: one marks a slot as
  filling in a state that nothing reads, the other enables extra reads of
  the channel memory whose data is never used (`tests/cases/README.md`,
  section Slot backpressure).
- A third mutant, in `fde_weight_thresh`, completes a set one edge late. Only
  register reads timed to one `clk` edge see it, so only the extra bench
  `tests/fde_set_edge_tb.sv` catches it (section Weight-set edges of
  `tests/cases/README.md`). The design's own bench, which a release counts
  alone, lets it through and catches 28 of 30.
- Power is 0.59 mW under the goal.
- The spare islands hold no flip-flops, so a fix that needs a register needs
  a base-layer change.

## Rebuilding a release

Each release is rebuilt by `make signoff` at its own commit, in a clean
checkout with `build/` linked to an empty folder. The command rebuilds the
layout to GDS and the hand-off, then runs `signoff` and the project's own
checks. Placement follows the thread count, so a release repeats exactly
only at the count it was built with, and `signoff`'s `record` check compares
a run with `runs/signoff.csv` of the same checkout.

| Release | Commit | Command at that commit | What it rebuilds |
|---|---|---|---|
| 3.1 | 7a8fe02 | `make signoff` (12 threads and 8 sign-off jobs by default) | Release 3.1's layout, hand-off and sign-off at 1.2 GHz (run R26, 103 minutes) |
| 3.0, withdrawn | c964844 | `make signoff` (12 threads and 8 sign-off jobs by default) | Release 3.0's layout, hand-off and sign-off at 1.2 GHz, with the threshold fault (run R22, 71 minutes) |
| 2.0, withdrawn | df52e55 | `make signoff` (12 threads and 8 sign-off jobs by default) | Release 2.0's layout, hand-off and sign-off at 1.0 GHz, with the threshold fault (run R14, 64 minutes) |

Release 2.0 was signed off against the limits that df52e55 holds in
`signoff/fde.limits.toml`, at 1.0 and 2.0 ns, so leave that file as the
commit has it. The locked limits now hold release 3.1's 0.833 and 1.666 ns
and the memory powers scaled by 1.2, so at df52e55 `signoff`'s `lock` check,
which compares the checkout with the current lock, fails, and that failure
says only that the limits moved. In a checkout with no locked files beside
it, `lock` is not applicable and every other check judges release 2.0's own
limits. Releases 1.0 to 1.2 are rebuilt and signed off the same way
(`doc/releases.rst`, section Rebuilding releases 1.0 to 3.1).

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
`make cmul-test-selftest`), and the planted-fault runs of the phase
assertions on the engine's, the framer's, the demapper's and the weight
unit's memory accesses (`make phase-selftest`), the self-test of the timing
target check (`make timing-targets-selftest`), and the ECO hold round's guard
test on the placed database (`make eco-guard-test`). It prints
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
| `check-floorplan`, `slvt`, `scan-sim`, `xcheck`, `clock-report` | The project's own checks, each with a `-selftest` that fails on a planted fault. `clock-report` holds `clk` to 60 ps of skew, the port registers to 30 ps from the mean, clock-pin slew to 60 ps, the two trees' mean insertions to within 10 ps and every register clock pin to one of the trees, at SS, TT and FF. Its self-test plants a fault for each of these items |
| `early` | `signoff run --early` on the placed database |
| `timing-targets`, `timing-targets-selftest` | The finished database's figures (`flow/time.sh`) against the ECO stage's targets: setup 0 ps at SS, hold +2 ps at FF, and +5 ps at the port registers and between the clocks. The self-test plants a miss of each kind, a missing figure and an unreadable one, and requires the check to fail on each |
| `eco-guard-test` | Times `CHECK_DB` at SS as the ECO stage does, and requires the hold round's guard, in a session with FF alone, to read each sampled pin's SS setup slack. It also plants the FF slack in the guard and requires that to fail |
| `size-report` | Synthesized cells, flops and area by unit, from the flat netlist and from a synthesis that keeps the units apart, in `build/size/synth/` |
| `size-weight` | The weight unit's cells, flops and area by sub-unit, each kept apart, in `build/size/weight/`. `SIZE_WEIGHT_REV` takes `rtl/` from a commit instead, into `build/size/weight-REV/` |
| `size-layout` | Cells of a layout (`SIZE_DB`, the final one by default) by kind and unit, and hold buffers by the pins they serve, in `build/size/layout/` |
| `power-groups` | Sign-off's power of the final layout split into memories, clock tree, registers, logic, hold cells and spares |
| `hold-classes` | The route stage's hold estimate against the extracted figure, by endpoint class, and the hold buffers on the shift paths |
| `picture` | Floorplan picture of `PICTURE_DB` with cells coloured by unit, macros named and pins by interface, written to `PICTURE` |
| `cmul-test`, `cmul-test-selftest` | The complex multiplier against the plain product over every pair of factor parts, in both forms; the self-test recodes the digit -2 as 0 in a copy and requires the test to fail |
| `interclock-report` | Slack between `clk` and `cfg_clk` at SS and FF with the inter-clock uncertainty, on `INTERCLOCK_DB` (the final database by default). It fails on a setup miss at SS or a hold under `INTERCLOCK_HOLD_MIN` (+5 ps) at FF |
| `phase-selftest` | Five copies of the RTL, each with one more register at a memory port (the engine's bank writes, the framer's bank writes, the demapper's bank reads and LLR writes, the weight unit's weight writes). Every failing bench run of each copy must stop at that port's phase assertion. `phase-selftest-UNIT` runs one |
| `signoff` | Everything from a clean checkout to GDS, then `signoff` and the project's own checks |

The flow's stages are Tcl scripts in `flow/`: synthesis with Yosys, then
floorplan (macros, pins and the scan swap), power grid, placement with scan
stitching by position, clock trees (the `clk` tree balanced node by node, the
memories hung on it, `cfg_clk` delayed to 17 ps under `clk`'s estimated
mean, and the scan chains restitched by clock leaf), global routing with two
passes of setup and hold repair (the second on the rerouted nets), detailed
routing with fill and antenna repair, an ECO stage and the finish. The clock
and route stages repair the pass-through's inputs to 20 ps beyond their
450 ps budget (`flow_pass_setup_margin` in `constraints/fde_func.sdc`). The ECO
stage (`flow/eco.sh`) works in rounds. Each round extracts the routed
database (`flow/extract.tcl`) and times it as sign-off does, one corner and
mode to an OpenSTA session (`flow/time.sh`, SS and FF in modes `func` and
`shift`). Where setup is under 0 ps, hold under +2 ps, or hold at a port
register or between `clk` and `cfg_clk` under +5 ps, the round repairs the
design in a session of the corner concerned (`flow/eco.tcl`). That session
takes the wires off, routes the design globally and then reads the round's
SPEF, so that repair starts from the round's own figures and can change any
net. The round legalises only the cells that repair added or resized, routes
the whole design in detail, and hands the result to the next round. A hold round loads FF
alone, so the guard that keeps its delay cells off loads with under 60 ps of
setup slack reads each pin's SS slack from a list that the round's SS session
writes (`make eco-guard-test` checks that it does). The stage passes the first
database that meets every target. After three rounds without, it passes the
last round on to GDS with the misses printed. The finish stage times the
final database the same way (`build/fde/reports/6_final.time.*`), and
`make timing-targets`, which `make signoff` runs, fails on any figure under
the ECO stage's targets. Sign-off's own timing check fails on negative slack
alone. On R5's database these figures equal
sign-off's to the report's last digit (`runs/t1_flow_timing.rst`).

A stage reruns when the content of one of its inputs changes, never for a new
date alone. `build/` may be a link to a cache folder.

## RTL freeze

Release 3.1's RTL is frozen at commit 2604b46, which widens the threshold's
rounding addition of release 3.0's RTL (commit 40914c5) and changes nothing
else in `rtl/`. Later commits change the flow, the checks and the
documents, not `rtl/`. No ECO script or metal patch stands outside the flow:
the ECO stage (`flow/eco.sh`) is part of every `make signoff`. Release 2.0's RTL is frozen
at commit 4fb0337, the commit of run R11, with
the outline of 538 rows and 3,363 sites and a routed cell area of 5,713.9
um². A later RTL change needs a reason from a report, a review or a failing
test.

Runs are recorded in `runs/`, each with the
commit it was made from, and `runs/README.rst` tables them. `runs/signoff.csv`
holds the main figures that sign-off's `record` check compares against,
written by `signoff run --record`.
