R19 and R20: release 3.0's first full pass
==========================================

Release 3.0's RTL was frozen at commit 40914c5 once the clock-tree stage of
run R18 timed within 5% of the 0.833 ns period (``runs/r15_grade_timing.rst``).
R20 is its first full pass: one uninterrupted ``make signoff`` with the
Makefile's defaults (12 threads, 8 sign-off jobs) on a clean checkout of
commit 219ce53, whose ``rtl/`` is the frozen RTL, with an empty build folder
and HOME. It ran from 14:21:28 to 16:01:38 UTC (100 minutes), and sign-off ended with
``SIGNOFF FAIL fde (not signed off): 28 passed; failed: record``. The
project's own checks passed except ``clock-report``. Both misses are listed in
``signoff/pending``. R19, the same command at 40914c5, found the three flow
faults that R20's commit mends.

R19
---

R19 stopped at the ECO stage after 40 minutes, although every timing target
was met in round 0. The stage's timing trace follows the worst path, which now
starts at the ``pt_in_valid`` port, and the trace looked the port's net up as a
cell pin's:

::

  time: setup_clk        func   slow     10.34 ps  pt_in_valid -> u_passthru.stage_data[43]_reg/D
  Error: time.tcl, 128 invalid command name "NULL"

``flow/time.tcl`` now takes a port's net from the port. R19 was then resumed
from the ECO stage with that fix. Sign-off passed every check but ``record``,
and two of the project's checks failed:

- ``make clock-report`` at SS: a port register 34.1 ps from the mean
  (``u_engine.g_cmul[2].u_cmul.g_four.u_ir.one[0]_reg``, 38.3 ps early at
  the clock stage). It was the last flop of scan chain 13. The clock stage
  restitches the chains by clock leaf from the latest leaf to the earliest,
  so every chain ended on an early flop and began on a late one, and
  ``scan_out`` and ``scan_in`` are ports. ``flow/scan.tcl`` now begins and ends
  each chain on the flops clocked nearest the mean. On R19's placed database
  the chain ends came within 3.4 ps of the mean, with 637 hold buffers at the
  clock stage against 639.
- ``make handoff-check``: ``[WARNING ORD-2056] The following 37 liberty
  cell(s) do not have LEF masters``. The abstract check now reads the RVT
  buffers' Liberty with the SLVT logic, and their LEF was missing. Run again on
  R19's hand-off with the LEF read, the check and its self-test passed.

R20's figures
-------------

The ECO stage's round 0 missed the hold target by 0.14 ps (+1.86 ps on the
shift path ``u_llr_out.spare_data[14]_reg`` to
``u_passthru.stage_data[91]_reg/SI``). Round 1 added 12 hold buffers,
routed again and met every target.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - R20
     - Source
   * - ``clk`` setup, SS, both modes
     - 0.833 ns met
     - +14.5 ps (func), +5,631.6 ps (shift)
     - sign-off
   * - ``cfg_clk`` setup, SS
     - 1.666 ns met
     - +285.7 ps
     - ``flow/time.sh``
   * - Hold, FF, both modes
     - at least +2 ps
     - +5.5 ps
     - sign-off
   * - Port-register hold, FF
     - at least +5 ps
     - +8.8 ps from inputs, +49.0 ps to outputs
     - ``flow/time.sh``
   * - Hold between the clocks, FF, 38 ps of uncertainty
     - at least +5 ps each way
     - ``cfg_clk`` to ``clk`` +22.2 ps, ``clk`` to ``cfg_clk`` +8.4 ps
     - ``make interclock-report``
   * - Setup between the clocks, SS
     - met
     - +422.3 and +371.5 ps
     - ``make interclock-report``
   * - ``clk`` skew, SS / TT / FF
     - at most 60 ps
     - 63.7 / 48.8 / 40.2 ps
     - ``make clock-report``
   * - Port registers from the mean, SS / TT / FF
     - within 30 ps
     - 33.0 / 26.9 / 23.6 ps
     - ``make clock-report``
   * - Mean insertions, ``clk`` and ``cfg_clk``
     - within 10 ps
     - SS 276.6 and 274.1 (2.5 apart), TT 0.9, FF 1.6 apart
     - ``make clock-report``
   * - Clock-pin slew
     - at most 60 ps at TT
     - 52.3 ps at SS
     - ``make clock-report``
   * - Die, utilization
     - 26,950 to 27,230 um², 46% within a point
     - 27,090 um², 46.25%
     - sign-off
   * - Routed cells, cell area
     - none
     - 43,653 cells, 5,946.0 um², 3,812 taps; wire 317,364 um
     - sign-off
   * - Power, TT, workload
     - at most 84.0 mW
     - 84.13 mW
     - sign-off
   * - Static IR drop, block
     - at most 1.6% per rail (3% locked)
     - VDD 1.29%, VSS 1.33%
     - sign-off
   * - SLVT share
     - at most 25%
     - 0.2% (80 of 43,653)
     - ``make slvt``
   * - Hold buffers and delay cells
     - at most 1,500
     - 1,017 (103.8 um²)
     - ``make size-layout``
   * - Spares
     - about 1% of cell area, each kind within 25 um
     - 660 cells, 55.8 um² (0.94%)
     - ``make size-layout``
   * - Block, latency
     - at most 600, 700 cycles
     - 512, 640
     - sign-off bench
   * - DRC, routing, LVS
     - clean
     - 0, 0, passed
     - sign-off
   * - Scan chains
     - at most 400 flops
     - 24 chains, 252 flops at most, every chain shifts
     - ``make scan-sim``

Power at TT splits as follows (``make power-groups``). Release 2.0's R14,
split the same way, is given for comparison, at 1.0 GHz and the memory
powers of that release.

.. list-table::
   :header-rows: 1

   * - Group
     - R14 (mW)
     - R14 times 1.2, leakage as it is (mW)
     - R20 (mW)
   * - Memories, with the rated power
     - 53.54
     - 64.04
     - 64.13
   * - Clock tree
     - 4.05
     - 4.86
     - 5.54
   * - Registers
     - 4.19
     - 5.03
     - 5.61
   * - Combinational logic
     - 6.89
     - 8.27
     - 8.75
   * - Hold buffers
     - 0.12
     - 0.14
     - 0.09
   * - Total
     - 68.80
     - 82.34
     - 84.13

The grade's own additions come to 1.79 mW against the 1.7 mW allowed. From
sign-off's power per instance, the 288 Booth select registers, which load
every cycle, take 0.54 mW, and the pass-through's 128 ungated first-stage
registers 0.27 mW.

Hold repair gave five short paths a delay cell of their own at the endpoint,
two at the clock stage and three at the route stage, because their last net
also fed a path with less than 60 ps of setup slack. No delay cell in R20's
netlist is driven by a ``u_weight.bin_q`` register, where release 2.0 had a
69 ps ``HB4xp67`` ahead of a setup-critical product.

The worst setup path at SS (+14.5 ps) runs from the ``pt_in_valid`` port
through a ``BUFx12f`` over 70 um to the hold multiplexers' select, which two
``BUFx10`` drive to 52 loads, into ``u_passthru.stage_data[43]_reg``. The worst
hold path at FF (+5.5 ps) runs from ``u_weight.link_wr_addr[4]_reg`` to
``u_chan.g_256x32.u_macro/addr_in[4]``, against the SRAM view's 50 ps hold.

Misses
------

- ``record``: ``runs/signoff.csv`` holds release 2.0's figures. It is listed
  in ``signoff/pending`` until release 3.0's figures are recorded.
- ``make clock-report`` at SS: 63.7 ps of skew and a port register 33.0 ps
  from the mean. The latest sinks are the pass-through's first-stage
  registers (309.6 ps), which are ungated input port registers at the west
  edge, and the earliest are the Booth select registers (246.0 ps). The
  clock stage moved 19 of 37 late input registers to earlier nets, and the
  rest stayed on their leaves. TT and FF pass.
- Power at TT is 84.13 mW against the 84.0 mW target, 0.13 mW over. No
  script of the project judges this target, so it is listed here, in the
  README and in the review table.

Two attempts went to the clock report: the chain ends in R20, and nothing
yet for the late pass-through leaves. The layout pictures are
``runs/r20_floorplan.png`` (``make picture``) and ``runs/r20_final.png`` (the
final stage's report).
