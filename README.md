# Grassland-FDE

Grassland-FDE is the frequency-domain MMSE equalizer and soft demapper of a UWB
ranging receiver. It takes 256-sample blocks behind a 64-sample cyclic prefix,
transforms them with a 256-point FFT, weights every bin by
`s * conj(H) / (|H|^2 + sigma^2)`, transforms back and demaps the equalized
symbols to 6-bit max-log LLRs (-31 to 31) for Gray QPSK or 16-QAM. It is one
flat ASAP7 block, `fde`, with eight SRAM macros, in two speed grades: release
2.0 at 1.0 GHz, which is signed off, and release 3.0 at 1.2 GHz, which this
branch holds and which is not signed off yet.

![Floorplan of run R14: macros named, cells coloured by unit, spare cells in black, pins by interface](runs/r14_floorplan.png)

The picture is drawn by `make picture` from run R14's final layout, with the
routing left out. The routed and filled layout is in `runs/r14_final.png`.
The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes are in `doc/integration.rst`, the
plan's review findings with their tests are in `doc/design_review.rst`, and
releases 1.0 to 1.2 are described in `doc/releases.rst`. The bit-exact
reference model is in `model/`.

Release 2.0 is the signed-off release. It is commit df52e55, and run R14,
one uninterrupted `make signoff` with the Makefile's defaults (12 threads,
8 sign-off jobs) on a clean checkout of that commit with an empty build
folder and HOME, gave `SIGNOFF PASS fde: 29 passed`, with every one of the
project's own checks and self-tests passing. `signoff run signoff/fde.toml
--release` on the same build then passed with nothing open
(`runs/r14_release.rst`). The commits after df52e55 hold release 3.0.
Every figure in section Targets of release 2.0 comes from R14 unless its row
names another run.

## Release 3.0, the 1.2 GHz grade

Release 3.0 runs the same block with `clk` at 0.833 ns and `cfg_clk` at
1.666 ns at SS, on release 2.0's outline, with the same function, ports,
memories, modes and cycle counts. Its RTL is frozen at commit 40914c5. Its
first full pass, run R20, was one uninterrupted `make signoff` on a clean
checkout of commit 219ce53 (the frozen RTL) with an empty build folder and
HOME. It gave `SIGNOFF FAIL fde (not signed off): 28 passed; failed:
record`, because `runs/signoff.csv` still holds release 2.0's figures, and
the project's own checks passed except `make clock-report` at SS. Both are
listed in `signoff/pending`. Release 3.0 is not signed off
(`runs/r20_first_pass.rst`).

| Target | Limit | R20 | Source |
|---|---|---|---|
| `clk` setup, routed, SS, 5% OCV | 0.833 ns, both modes | +14.5 ps | `signoff` |
| `cfg_clk` setup, SS | 1.666 ns | +285.7 ps | `flow/time.sh` |
| Hold, FF, both modes | at least +2 ps | +5.5 ps | `signoff` |
| Hold at the port registers, FF | at least +5 ps | +8.8 ps from inputs, +49.0 ps to outputs | `flow/time.sh` |
| Hold between the clocks, FF, 38 ps of uncertainty | at least +5 ps each way | +22.2 ps and +8.4 ps | `make interclock-report` |
| `clk` skew | at most 60 ps at SS | 63.7 ps at SS (missed), 48.8 at TT, 40.2 at FF | `make clock-report` |
| Port registers from the mean | within 30 ps at every corner | 33.0 ps at SS (missed), 26.9 at TT, 23.6 at FF | `make clock-report` |
| Mean insertion delays of `clk` and `cfg_clk` | within 10 ps | 2.5 ps apart at SS | `make clock-report` |
| Clock-pin slew | at most 60 ps at TT | 52.3 ps at SS | `make clock-report` |
| Die, utilization | 26,950 to 27,230 um², 46% within a point | 27,090 um², 46.25% | `signoff` |
| Power, TT, workload | at most 84.0 mW | 84.13 mW (missed) | `signoff`, `make power-groups` |
| Static IR drop of the block | at most 1.6% per rail (3% locked) | 1.29% VDD, 1.33% VSS | `signoff` |
| SLVT share | at most 25% | 0.2% | `make slvt` |
| Hold buffers and delay cells | at most 1,500 | 1,017 | `make size-layout` |
| Block, latency | at most 600 and 700 cycles | 512, 640 | `signoff` bench |
| DRC, routing, LVS | clean | 0, 0, passed | `signoff` |
| Scan chains | at most 400 flops | 24 chains, 252 flops at most | `make scan-sim` |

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
- The power grid runs M8 at 10.8 um and the M5 straps over the memories at
  1.35 um, for the memories' power at 1.2 GHz.
- The framer's, the demapper's and the weight unit's memory accesses have
  phase assertions, each shown firing on a planted stage in CI.

Open in release 3.0:

- `make clock-report` at SS: the pass-through's 128 ungated first-stage
  registers at the west edge arrive late, up to 309.6 ps against the mean of
  276.6 ps, and the Booth select registers early, from 246.0 ps.
- Power at TT is 0.13 mW over the 84.0 mW target. The select registers take
  0.54 mW and the pass-through's first stage 0.27 mW.
- `record` waits for release 3.0's figures in `runs/signoff.csv`.

## Targets of release 2.0

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` setup, routed, SS 0.63 V 100 C, 5% OCV | 1.0 ns, and at least release 1.0's +19.8 ps | +49.4 ps slack | R14, `signoff` |
| `cfg_clk` setup, routed, SS | 2.0 ns | +536.9 ps slack | R14, `signoff` |
| Hold, routed, FF, modes `func` and `shift` | at least +2 ps | +6.1 ps | R14, `signoff` |
| Hold at the port registers, FF | at least +5 ps | +8.8 ps from input ports, +42.2 ps to output ports | R14, `flow/time.sh` |
| Hold between `clk` and `cfg_clk`, FF, with 38 ps of uncertainty | at least +5 ps each way | +21.3 ps from `cfg_clk` to `clk`, +16.3 ps from `clk` to `cfg_clk` | R14, `make interclock-report` |
| Mean insertion delays of `clk` and `cfg_clk` | within 10 ps at SS | 278.4 and 271.4 ps (7.0 apart); TT 4.8, FF 5.6 apart | R14, `make clock-report` |
| `clk` skew, register and memory clock pins | at most 60 ps at SS | 50.3 ps at SS, 39.5 at TT, 35.2 at FF | R14, `make clock-report` |
| Port registers from the mean `clk` arrival | within 30 ps at every corner | 24.9 ps at SS, 21.1 at TT, 20.1 at FF | R14, `make clock-report` |
| Clock-pin slew | at most 60 ps at TT | 37.5 ps at TT, 50.7 ps at SS | R14, `make clock-report` |
| Hold buffers and delay cells | at most 1,500 | 1,073 (109.5 um²), none added by the ECO stage | R14, `make size-layout` |
| Spare cells | about 1% of the cell area, a spare of each kind within 25 um | 660 cells in 44 islands, 55.8 um² (0.98%), 24.1 um at most | R14, floorplan |
| Utilization, every placed cell but fill with the macros | 46% within a point | 45.23% | R14, `signoff` |
| Die area | 26,950 to 27,230 um² (goal) | 27,090 um², 183.762 x 147.420 um | R14, `signoff` |
| Power, TT, sustained workload | at most release 1.1's 72.97 mW | 68.80 mW, 53.54 of it in the SRAMs | R14, `signoff` |
| Static IR drop | at most 3% per rail | 1.60% at worst | R14, `signoff` |
| SLVT share | at most 25% | 0% | R14, `make slvt` |
| Throughput | at most 600 cycles a block | 512 | R14, bench run `test=workload` |
| Latency | at most 700 cycles | 640 | R14, bench run `test=workload` |
| DRC, LVS, routing | clean | 0 DRC and 0 router violations, LVS passed | R14, `signoff` |
| Scan chains | at most 400 flops, `cfg_clk` apart | 24 chains, 238 at most, chain 23 holds the 83 `cfg_clk` flops | R14, `make scan-sim` |
| Coverage | 90% of lines and branches | 99.76% of lines, 99.72% of branches | R14, `signoff` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | R14, `signoff` |

Every figure rests on the SRAMs' typical-only views (derated by 10% for
timing), so every slack, power and IR figure is an estimate.

## Release 2.0 against release 1.1

| Figure | Release 1.1, run R9 | Release 2.0, run R14 |
|---|---|---|
| Synthesized cells, area (`make synth`) | 61,777, 7,374.5 um² | 38,634, 4,803.7 um² |
| Complex multipliers, four, flat netlist (`make size-report`) | 27,686 cells, 3,187.0 um² | 12,977 cells, 1,560.0 um² (run R11) |
| Weight unit, flat netlist | 14,211 cells, 1,656.3 um² | 5,534 cells, 685.1 um² (run R11) |
| Rows, core | 594, 200.286 x 160.380 um | 538, 181.602 x 145.260 um (1.250:1) |
| Die | 32,906 um² | 27,090 um² |
| Routed cells, cell area | 66,416, 8,553.4 um² | 42,175, 5,677.3 um² (and 3,812 taps) |
| Utilization | 46.17% | 45.23% |
| `clk` setup at SS | +28.3 ps | +49.4 ps |
| Hold at FF, both modes | +4.6 ps | +6.1 ps |
| Hold between the clocks at FF, `cfg_clk` to `clk` / `clk` to `cfg_clk` | +14.5 / +35.3 ps with 8 ps of uncertainty | +21.3 / +16.3 ps with 38 ps |
| Mean insertion delays at SS, `clk` / `cfg_clk` | 289.6 / 286.7 ps | 278.4 / 271.4 ps |
| `clk` skew at SS | 43.1 ps | 50.3 ps |
| Hold buffers and delay cells | 1,130 | 1,073 |
| Spare cells | 990 in 66 islands (0.98%) | 660 in 44 islands (0.98%) |
| Wire length | 393,889 um | 301,981 um |
| Power at TT on the workload | 72.97 mW | 68.80 mW |
| Static IR drop | 1.43% | 1.60% |
| LLRs sent | -32 to 31 (release 1.2: -31 to 31) | -31 to 31 |
| Block cycles, latency | 512, 640 | 512, 640 |
| `make signoff` | 94 minutes, one ECO round | 64 minutes, no ECO round |

Release 1.1's figures come from run R9 at commit 3a2f6a6
(`doc/releases.rst`). Release 2.0 keeps the function, formats, ports,
clocks, modes, memories and sign-off names of release 1.2. What changed:

- The LLR saturation of release 1.2 is in the RTL of record: a lane of -32
  leaves as -31 at the D inputs of `llr_tdata` (`doc/interface.rst`, section
  LLR output).
- The four complex multipliers recode the factor radix-4 Booth, six rows a
  real product, compressed to a registered sum and carry in the first stage
  (`doc/spec.rst`, section Butterfly; `runs/s1_area_recovery.rst`).
  `make cmul-test` checks both the four- and three-product forms against the
  plain product. It found that releases 1.0 to 1.2 saturate a product of the
  weight -2048 - 2048j and the sample -32768 - 32768j to -32768 instead of
  +32767, which the Booth multiplier does not.
- Synthesis maps full adders to FAx1.
- The weight unit runs every product of a bin on one Booth multiplier,
  divides two bits a cycle in one reciprocal stage and sums the threshold per
  bin (`doc/spec.rst`, section Weights). A set now takes effect after 2,079
  to 2,080 cycles, 11 fewer than in release 1.1 (bench run `test=headers`).
- The write network's selects are registered per lane from the stage-7
  token, 24 flops that synthesis keeps. The engine's read-to-write latency
  stays 10, and an assertion requires every engine bank write to fall on a
  phase-0 cycle (`make phase-selftest` shows it firing at a latency of 11).
- The functional constraints add 30 ps of setup and hold uncertainty between
  `clk` and `cfg_clk` in both directions, so the chip may skew the two clock
  ports by 30 ps either way (`doc/integration.rst`, section Clocks).
- The outline is 538 rows of 3,363 sites, derived from the recovered netlist
  at 46% and 1.25:1, with eight by six spare islands (`flow/floorplan.tcl`,
  `runs/r12_spares.rst`).
- The clock stage delays `cfg_clk` to 17 ps under `clk`'s mean latency, one
  buffer at a time judged by the mean of all 83 `cfg_clk` registers, and the
  route and ECO stages repair hold between the clocks to +5 ps
  (`runs/r13_clock_balance.rst`).

## Worst paths of release 2.0 and a faster speed grade

The worst setup path at SS (+49.4 ps) runs from `u_engine.factor[6]_reg`
through the Booth decode of the factor into the first multiplier's partial
product rows and four levels of FAx1 to `u_engine.g_cmul[0].u_cmul.im_sum[12]_reg`.
The decode's XOR2 drives 14 loads, and an AND2x2 drives 17, one of them a
BUFx2 that drives 17 row multiplexers more. The decode takes 275 ps of the
869 ps from the launch clock pin to the D pin, and the row multiplexer and
compression 522 ps. The launch clock passes the factor register's clock
gate and arrives 293.3 ps after the edge, 35.7 ps after the capture clock.

The worst hold path at FF (+6.1 ps, in both modes) runs from
`eng_wr_data[103]_reg` through an inverter and an AO21 to
`u_bank1.u_macro/wdata_in[39]`, against the SRAM view's 50 ps hold time.

A faster speed grade would start at the multipliers' first stage, as run R11's
worst path did too (an OA21x2 driving 21 row multiplexers through a BUFx3,
with its launch clock 52 ps after its capture clock). Registering the Booth
digits' selects in the factor register, one copy per group of rows, takes the
decode and its fanout off the path. Clocking the factor register's gate
earlier, or taking it off the gated branch, recovers the launch clock's late
arrival. Below that, the row compression's four FAx1 levels and the XOR2
and inverters between them set the stage's floor. Release 2.0 does none of
this, because 1.0 GHz is met with +49.4 ps. Release 3.0 registers the selects
and drops the factor register's gate (section Release 3.0, the 1.2 GHz
grade).

## Closed and open

Closed in release 2.0: the area recovery in the multipliers and the weight
unit, the RTL freeze, the LLR saturation in the RTL, the registered write
selects, the inter-clock allowance, the outline at 46% on a legal row count
with its locked die-area window, spare islands at 1%, the balance of the two
clock trees within 10 ps at every corner, hold between the clocks at +5 ps
with no ECO round, the recorded figures (`runs/signoff.csv`, from run R13)
and the release run.

Open, or resting on estimates:

- All timing, power and IR figures rest on the SRAMs' typical-only views and
  are estimates.
- The GDS holds the SRAMs as empty cells, because the kit has no SRAM layout.
  DRC and LVS judge the standard cells and the routing around them.
- The block has not been timed flat inside the receiver.
- Two mutants survive and cannot be caught by any bench: one marks a slot as
  filling in a state that nothing reads, the other enables extra reads of
  the channel memory whose data is never used (`tests/cases/README.md`,
  section Slot backpressure).
- The spare islands hold no flip-flops, so a fix that needs a register needs
  a base-layer change.
- Utilization is 45.23%, inside the window of 46% within a point but near its
  lower edge, because the outline was fixed before the final cell area was
  known and the next legal row count (530) gives a die outside the locked
  window.

## Rebuilding a release

Each release is rebuilt by `make signoff` at its own commit, in a clean
checkout with `build/` linked to an empty folder. The command rebuilds the
layout to GDS and the hand-off, then runs `signoff` and the project's own
checks. Placement follows the thread count, so a release repeats exactly
only at the count it was built with, and `signoff`'s `record` check compares
a run with `runs/signoff.csv` of the same checkout.

| Release | Commit | Command at that commit | What it rebuilds |
|---|---|---|---|
| 2.0 | df52e55 | `make signoff` (12 threads and 8 sign-off jobs by default) | Release 2.0's layout, hand-off and sign-off at 1.0 GHz (run R14, 64 minutes) |

Release 2.0 is signed off against the limits that df52e55 holds in
`signoff/fde.limits.toml`, at 1.0 and 2.0 ns, so leave that file as the
commit has it. The locked limits now hold release 3.0's 0.833 and 1.666 ns
and the memory powers scaled by 1.2, so at df52e55 `signoff`'s `lock` check,
which compares the checkout with the current lock, fails, and that failure
says only that the limits moved. In a checkout with no locked files beside
it, `lock` is not applicable and every other check judges release 2.0's own
limits. Releases 1.0 to 1.2 are rebuilt and signed off the same way
(`doc/releases.rst`, section Rebuilding releases 1.0 to 2.0).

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
unit's memory accesses (`make phase-selftest`). It prints `ci: N passed, N failed` at the end.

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
| `check-floorplan`, `slvt`, `scan-sim`, `xcheck`, `clock-report` | The project's own checks, each with a `-selftest` that fails on a planted fault. `clock-report` holds `clk` to 60 ps of skew, the port registers to 30 ps from the mean, clock-pin slew to 60 ps and the two trees' mean insertions to within 10 ps, at SS, TT and FF |
| `early` | `signoff run --early` on the placed database |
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
mean, and the scan chains restitched by clock leaf), global and detailed
routing with fill and antenna repair, an ECO stage and
the finish. The ECO stage (`flow/eco.sh`) works in rounds. Each round
extracts the routed database (`flow/extract.tcl`) and times it as sign-off
does, one corner and mode to an OpenSTA session (`flow/time.sh`, SS and FF in
modes `func` and `shift`). Where setup is under 0 ps, hold under +2 ps, or
hold at a port register or between `clk` and `cfg_clk` under +5 ps, the round repairs the design in a
session of the corner concerned (`flow/eco.tcl`), legalises only the cells
that repair added or resized, routes the whole design again from its global
routes, and hands the result to the next round. The stage passes the first
database that meets every target. After three rounds without, it passes the
last round on with the misses printed, and sign-off's timing check then fails
on them. The finish stage times the final database the same way
(`build/fde/reports/6_final.time.*`). On R5's database these figures equal
sign-off's to the report's last digit (`runs/t1_flow_timing.rst`).

A stage reruns when the content of one of its inputs changes, never for a new
date alone. `build/` may be a link to a cache folder.

## RTL freeze

Release 3.0's RTL is frozen at commit 40914c5. Later commits change the
flow, the checks and the documents, not `rtl/`. Release 2.0's RTL is frozen
at commit 4fb0337, the commit of run R11, with
the outline of 538 rows and 3,363 sites and a routed cell area of 5,713.9
um². A later RTL change needs a reason from a report, a review or a failing
test.

Runs are recorded in `runs/`, each with the
commit it was made from, and `runs/README.rst` tables them. `runs/signoff.csv`
holds the main figures that sign-off's `record` check compares against,
written by `signoff run --record`.
