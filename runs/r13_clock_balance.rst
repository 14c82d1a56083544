R13: balanced clock trees and the recorded figures
==================================================

Runs R11 and R12 took release 2.0 to GDS with the two clock trees' mean
insertion delays 27.8 and 8.7 ps apart at SS (release 1.1: 2.9 ps). The
clock stage sets that balance, because it delays ``cfg_clk`` at its root
until the configuration tree's mean latency meets a target under the core
tree's. Its reports and sign-off's clock report give the cause.

Cause
-----

The stage aimed ``cfg_clk`` 29 ps under ``clk``'s mean latency, an offset
measured on release 1.1's die (27 ps in run R5, 31 ps in R6), where routing
took that much more off the long core tree's placement estimate than off the
short configuration tree's. On the 538-row die, extraction takes 16 to 18 ps
more off the core tree. The stage also judged its delay buffers by one
probe register and inserted them in batches sized by the second buffer's
delay, so in R11 it stopped 16.9 ps short of its own target.

.. list-table:: Mean latency at SS, clock stage estimate and sign-off (``make clock-report``)
   :header-rows: 1

   * - Run
     - Stage ``clk`` / ``cfg_clk`` (ps)
     - Stage target for ``cfg_clk`` (ps)
     - Sign-off ``clk`` / ``cfg_clk`` (ps)
     - Taken off by extraction, ``clk`` / ``cfg_clk`` (ps)
     - Spread at sign-off (ps)
   * - R11
     - 300.3 / 256.2
     - 271.2
     - 274.4 / 246.6
     - 25.9 / 9.6
     - 27.8
   * - R12
     - 306.4 / 280.0
     - 277.6
     - 279.6 / 270.9
     - 26.8 / 9.1
     - 8.7
   * - R13
     - 306.6 / 283.4
     - 289.6
     - 278.4 / 271.4
     - 28.2 / 12.0
     - 7.0

R11's spread came from both causes, the stale offset and the short stop.
R12 hit its target within 0.5 ps, and the 29 ps offset against an 17.7 ps
difference left 8.7 ps.

Fix
---

``flow/cts.tcl`` now aims ``cfg_clk`` 17 ps under ``clk``'s mean, the
difference measured in R11 (16.3 ps) and R12 (17.7 ps). It inserts the
``BUFx4`` delay buffers one at a time, measures the mean of all 83
``cfg_clk`` registers after each, stops within half a buffer's delay of the
target, and then resizes each delay buffer among ``BUFx2`` to ``BUFx5``
where that brings the mean closer. In R13::

  cts: mean latency at the slow corner clk 306.6 ps, cfg_clk 88.7 ps, target 289.6 ps
  cts: cfg_clk delay buffer 8, mean latency 278.1 ps
  cts: 8 delay buffers on cfg_clk, 1 resized, mean latency 283.4 ps against 306.6 ps, target 289.6 ps

A ninth buffer would have overshot the target by 12.6 ps, and the resize to
``BUFx2`` left the tree 6.2 ps short of it. Extraction then took 16.2 ps more
off ``clk`` than off ``cfg_clk``, and the means came out 7.0 ps apart at SS,
4.8 ps at TT and 5.6 ps at FF. ``make clock-report`` now fails a spread over
10 ps at any corner (see Planted fault below).

Hold between the clocks
-----------------------

From the route stage's estimate to extraction at FF, the core tree's mean
latency fell 17.9 ps and the configuration tree's 7.6 ps in R11 (17.9 and
7.4 ps in R12), so a path from ``clk`` to ``cfg_clk`` lost about 10.5 ps of
hold that the route stage did not see. In R12 the route stage met it and
extraction missed it by 2.78 ps, which cost an ECO round. The route stage now
repairs hold from ``clk`` to ``cfg_clk`` against 50 ps of uncertainty, the
constraints' 38 ps and 12 ps for the estimate. The ECO stage treats an
inter-clock hold under +5 ps as a hold miss and repairs it against 41 ps, and
``make interclock-report`` fails a hold under +5 ps at FF or a setup miss at
SS. It runs in ``make signoff``.

Planted fault
-------------

The R11 and R12 databases were not kept, so both checks were shown failing
on a copy of R13's final database in which the eight ``cfg_clk`` delay
buffers were swapped to ``HB4xp67`` delay cells (with R13's SPEF, whose nets
are unchanged)::

  read_db 6_final.odb
  set slow [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_cfg_delay* [$inst getName]]} { $inst swapMaster $slow }
  }
  write_db cfg_late.odb

``make clock-report CLOCK_CORNERS=SS`` and ``make interclock-report`` on that
copy both failed::

  FAIL balance                mean insertion delays 278.4 and 594.2 ps differ by 315.8 ps, plan 10 ps
  clk     -> cfg_clk hold  FF   worst  -167.73 ps  ...  FAIL (at least 5.0 ps)
  interclock-report: failed at fast

``make clock-report-selftest`` plants weak clock leaves only, so it does not
exercise the balance item.

Run
---

R13 was ``make signoff`` with the Makefile's defaults (12 threads, 8 sign-off
jobs) on a clean checkout of commit 3877a64 with an empty build folder and
HOME, from 06:52:39 to 07:58:47 UTC (66 minutes). The RTL is the freeze's.
The route stage inserted 42 hold buffers, and the ECO stage passed its first
extraction with no round::

  round 0  hold             func   fast      6.12 ps  eng_wr_data[103]_reg/QN -> u_bank1.u_macro/wdata_in[39]
  round 0  hold_from_ports  func   fast      8.83 ps  pt_in_data[57] -> u_passthru.stage_data[57]_reg/D
  round 0  hold_to_ports    func   fast     42.24 ps  u_demap.symbols[20]_reg/QN -> scan_out[14]
  round 0  hold_clk_to_cfg  func   fast     16.34 ps  status[2]_reg/QN -> axil_rdata[2]_reg/D
  round 0  hold_cfg_to_clk  func   fast     21.29 ps  status_clear[2]_reg/QN -> u_ctrl.clear_seen[2]_reg/D
  round 0  setup_clk        func   slow     49.37 ps  u_engine.factor[6]_reg/QN -> u_engine.g_cmul[0].u_cmul.im_sum[12]_reg/D
  eco: round 0 meets every target

.. list-table:: Against runs R11 and R12 (sign-off and the project's reports)
   :header-rows: 1

   * - Figure
     - R11
     - R12
     - R13
   * - ``clk`` setup at SS
     - +33.4 ps
     - +44.3 ps
     - +49.4 ps
   * - Hold at FF
     - +4.2 ps
     - +5.8 ps
     - +6.1 ps
   * - Hold at FF, ``cfg_clk`` to ``clk`` / ``clk`` to ``cfg_clk``
     - +15.6 / +8.9 ps
     - +22.4 / +6.1 ps
     - +21.3 / +16.3 ps
   * - Mean insertion delays at SS, spread
     - 27.8 ps
     - 8.7 ps
     - 7.0 ps
   * - ECO rounds
     - 0
     - 1 (3 hold buffers)
     - 0
   * - Cells, cell area
     - 42,602, 5,713.9 um²
     - 42,174, 5,677.2 um²
     - 42,175, 5,677.3 um²
   * - Power at TT
     - 68.69 mW
     - 68.80 mW
     - 68.80 mW

Sign-off ended ``SIGNOFF OPEN fde (not signed off): 28 passed; open:
record``, because ``runs/signoff.csv`` still held release 1.1's figures and
``signoff/pending`` listed the row. Every own check and self-test passed, and
``make signoff`` ended with exit 0. ``signoff run signoff/fde.toml --only
size,placement,routing,power,slack,constrained,exceptions,bench --record``
on R13's build then wrote release 2.0's figures to ``runs/signoff.csv``::

  figures: bench_block_cycles=512 bench_latency_cycles=640 synth_cells=38634 die_area_um2=27090 core_area_um2=26380 cell_area_um2=5677.3 wire_length_um=3.0198e+05 power_mw=68.797 period_ns=1 setup_slack_ns=0.049369 hold_slack_ns=0.006117 timed_endpoints=24408 exceptions=2 excepted_endpoints=0

Commit df52e55 adds that file and takes the ``fde:record`` row out of
``signoff/pending``. Its flow, constraints and RTL equal commit 3877a64's.
Between the two, commit d19e878 adds ``make size-weight`` and changes
``flow/size_synth.tcl``, which ``make signoff`` does not run, and moves
documents.

Not checked here: the balance with other delay-buffer sizes at the root
(the 6.2 ps left short of the target is the granularity of one ``BUFx4``
and the resize), and whether the 17 ps offset holds on another outline.
