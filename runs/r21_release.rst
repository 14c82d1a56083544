R21 and R22: release 3.0's closure and release run
===================================================

Run R20, release 3.0's first full pass, missed the clock report at SS and the
power goal. The clock stage was changed for both (commit 4dd185f). R21 was
one uninterrupted ``make signoff`` with the Makefile's defaults (12 threads,
8 sign-off jobs) on a clean checkout of 4dd185f with an empty build folder and
HOME, from 17:05:37 to 18:14:16 UTC (69 minutes). It ended with
``SIGNOFF OPEN fde (not signed off): 28 passed; open: record``, and every one
of the project's own checks and self-tests passed. Its figures were recorded
with ``signoff run signoff/fde.toml --only
size,placement,routing,power,slack,constrained,exceptions,bench --record`` on
the same build, and commit c964844 holds them in ``runs/signoff.csv``.
c964844 changes nothing else but the pending list, which it empties.

R22 is the release run: the same command on a clean checkout of c964844.
Its result is in section Release run below.

Clock tree at SS
----------------

R20's ``make clock-report`` at SS gave 63.7 ps of ``clk`` skew against
60 ps, and a port register 33.0 ps from the mean against 30 ps. Read on R20's
final database with sign-off's SS parasitics, both ends were single
registers:

.. code-block:: text

   u_engine.g_cmul[2].u_cmul.g_four.u_ir.one[0]_reg   246.0 ps  clknet_4_13__leaf_clk_regs
   u_passthru.stage_data[80]_reg                      249.6 ps  clknet_leaf_101_clk_regs
   ...
   pt_out_valid_unit_reg                              299.4 ps  clkbuf_balance_97_net4193
   u_passthru.stage_data[85]_reg                      309.6 ps  clkbuf_balance_95_net4191

The latest sink, ``stage_data[85]``, hung alone behind a pad buffer that the
clock stage gives an early output register. It was no output register. It
was the last flop of scan chain 21 in the placed order, so it drove
``scan_out[21]``, and the clock stage took every register on a path to an
output port, scan ports included, as a port register. The chains are then
restitched by clock leaf, with new ends near the mean, which left the pad
behind. Three of R20's seven port pads sat on placed chain ends
(``stage_data[85]``, ``odd_diff_im[5]``, ``operands[21]``). A fourth sat on
``u_rst_sync.g_copy[3].stage2_reg``, which is on an input path (``rst_n``) and
an output path, so that balancing aimed it 10 ps early and the port step then
padded it 10 ps late.

The earliest sink was one Booth select register of the 288. The tree builder
had left it on a level-4 net beside eight leaf buffers, so no node of the
tree held it alone and balancing could not pad it. It had 108 ps of setup
slack. The other select registers arrived within the window.

R20's record placed the pass-through's first stage at the west edge. Its 128
registers in fact stand at x 158 to 172 um in the south-east, beside the
second stage and the east pins, 160 um from their own pins on the west edge
and at the corner furthest from the ``clk`` port. Their leaves are fed
through long chains of feed buffers and arrived from 249.6 to 301.9 ps, inside
the window.

The clock stage (``flow/cts.tcl``) now

- leaves the scan ports out when it finds the port registers,
- aims a register on both kinds of port path at the mean,
- takes the target again from the balanced tree before the port step,
- pads early registers that the tree builder left on a net with buffers or
  clock gates (``BUFx4_ASAP7_75t_L``, one for each 20 ps), and
- builds the tree without the tree builder's dummy loads
  (``-dont_use_dummy_load``), for power (section Power).

Each change was tried on R20's placed database with the clock stage alone.
The figures are ``make clock-report`` at SS on the stage's output, with
estimated parasitics, and the power of the stage's output at TT on R20's
workload activity with the same estimate (R20's clock stage gave 84.19 mW
this way and its final layout 84.13 mW at sign-off).

.. list-table::
   :header-rows: 1

   * - Clock stage on R20's placement
     - Skew (ps)
     - Port registers from mean (ps)
     - Clock tree power (mW)
     - Total power (mW)
   * - R20, as run
     - 58.7
     - 24.7
     - 5.66
     - 84.19
   * - C3, scan ports left out, early branch registers padded
     - 52.7
     - 25.1
     - 5.57
     - 84.11
   * - C3 with the target taken again
     - 52.5
     - 24.6
     - not run
     - not run
   * - C4, C3 without dummy loads
     - 56.9
     - 28.8
     - 5.09
     - 83.64
   * - R21's clock stage, all of the above and the joint aim
     - 48.6
     - 19.8
     - 5.10
     - 83.65

In C4 the reset synchronizer copy was again the port register furthest from
the mean (331.5 ps against 302.7 ps), which the joint aim cured in R21.

After routing and extraction:

.. list-table:: ``make clock-report``
   :header-rows: 1

   * - Figure
     - Target
     - R20
     - R21
   * - ``clk`` skew, SS / TT / FF
     - at most 60 ps
     - 63.7 / 48.8 / 40.2 ps
     - 50.1 / 37.3 / 30.5 ps
   * - Port registers from the mean, SS / TT / FF
     - within 30 ps
     - 33.0 / 26.9 / 23.6 ps
     - 20.1 / 14.6 / 14.2 ps
   * - Mean insertions of ``clk`` and ``cfg_clk``, SS / TT / FF
     - within 10 ps
     - 2.5 / 0.9 / 1.6 ps apart
     - 1.9 / 0.8 / 1.9 ps apart (SS 274.0 and 272.1 ps)
   * - Clock-pin slew, SS
     - at most 60 ps at TT
     - 52.3 ps
     - 54.1 ps (33.2 ps at TT, sign-off)
   * - ``cfg_clk`` skew and port registers, SS
     - 60 and 30 ps
     - 4.9 and 3.6 ps
     - 5.3 and 3.4 ps

The clock report now also fails a register clock pin that lies on neither
tree (item ``registers_clocked``). Before, a clock pin cut off from both trees
was not seen, because the timer lists a register under a clock only if the
clock reaches it. ``make clock-report-selftest`` plants a fault for each of
the report's ten items, each in its own copy of the clock stage's database,
and requires that item to fail. In R21 every fault failed its item in 74 s.

Power
-----

R20 gave 84.13 mW at TT on the workload against the 84.0 mW goal, now a
locked goal. ``make power-groups`` and sign-off's power per instance showed
the tree builder's 300 dummy loads taking 0.48 mW of internal power in the
clock tree group, with no function. Without them the clock tree group fell
by 0.54 mW, and balancing made up the skew (section Clock tree at SS).

.. list-table:: Power at TT on the workload, ``make power-groups``
   :header-rows: 1

   * - Group
     - R20 (mW)
     - R21 (mW)
   * - Memories, with the rated power
     - 64.13
     - 64.13
   * - Clock tree
     - 5.54
     - 5.00
   * - Registers
     - 5.61
     - 5.63
   * - Combinational logic
     - 8.75
     - 8.75
   * - Hold buffers
     - 0.09
     - 0.09
   * - Total
     - 84.13
     - 83.61

Two other ways were read and not taken. ``repair_timing -recover_power 100``
with 20 or 40 ps of setup margin on R20's global routes resized 406 cells and
saved 0.015 mW. Gating the Booth select registers on the multiplier's valid
would save only the cycles when the multipliers idle: their valid is high
73.5% of the workload's cycles, so the gain would be about a quarter of the
selects' clock power, an estimate of 0.07 mW, against an RTL change.

Release 3.0's figures
---------------------

The ECO stage met every target in round 0 and added nothing (40 s), where
R20 needed a round and 12 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - R21 and R22
     - Source
   * - ``clk`` setup, SS, both modes
     - at least 0
     - +9.6 ps (func), +5,626.6 ps (shift)
     - sign-off
   * - ``cfg_clk`` setup, SS
     - at least 0
     - +285.6 ps
     - ``flow/time.sh``
   * - Hold, FF, both modes
     - at least +2 ps
     - +3.8 ps
     - sign-off
   * - Port-register hold, FF
     - at least +5 ps
     - +5.3 ps from inputs, +50.2 ps to outputs
     - ``flow/time.sh``
   * - Hold between the clocks, FF, 38 ps of uncertainty
     - at least +5 ps each way
     - ``cfg_clk`` to ``clk`` +19.0 ps, ``clk`` to ``cfg_clk`` +8.0 ps
     - ``make interclock-report``
   * - Setup between the clocks, SS
     - at least 0
     - +365.1 and +285.8 ps
     - ``make interclock-report``
   * - Die, utilization
     - 26,950 to 27,230 um², 46% within a point
     - 27,090 um², 45.98%
     - sign-off
   * - Routed cells, cell area
     - none
     - 43,051 cells, 5,873.9 um², 3,812 taps; wire 318,038 um
     - sign-off
   * - Power, TT, workload
     - at most 84.0 mW
     - 83.61 mW
     - sign-off
   * - Static IR drop, block
     - at most 1.6% per rail (3% locked)
     - VDD 1.29%, VSS 1.33%
     - sign-off
   * - SLVT share
     - at most 25%
     - 0.2% (67 of 43,051)
     - ``make slvt``
   * - Hold buffers and delay cells
     - at most 1,500
     - 902 (92.1 um²)
     - ``make size-layout``
   * - Spares
     - about 1% of cell area, each kind within 25 um
     - 660 cells, 55.8 um² (0.95%), in the floorplan's 44 islands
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
   * - Coverage, mutants
     - release 2.0's 99.76% and 99.72%, 29 of 30 and 19 of 20
     - 99.78% of lines, 99.74% of branches, 29 of 30, 19 of 20
     - sign-off

The worst setup path at SS (+9.6 ps) runs from the ``pt_in_valid`` port
through a ``BUFx10`` on the long wire, an inverter and a NAND2 to a
``BUFx10`` that drives the hold multiplexers' select at 76 loads, into
``u_passthru.stage_data[126]_reg``. Its capture clock arrives 243.8 ps after
the edge, 30 ps before the mean, as an input register's should. The worst
hold path at FF (+3.8 ps, both modes) is a scan link from
``u_engine.butterfly_out[129]_reg`` to ``u_engine.operands[105]_reg/SI``,
captured 34 ps after it launches.

Release run
-----------

R22 ran from 18:23:12 to 19:34:40 UTC (71 minutes) on a clean checkout of
c964844 with the Makefile's defaults, an empty build folder and HOME. It
ended with ``SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, ``goals`` (the die-area window and the power goal)
and ``record`` among the passed checks, and ``make signoff exit 0``, every one
of the project's own checks and self-tests passing. Its flow reported the
same clock stage, ECO round and timing as R21, and its final DEF equals
R21's byte for byte, so every figure in the table above is also R22's.
``signoff run signoff/fde.toml --release -j 8`` on R22's build then gave
``SIGNOFF PASS fde: 29 passed`` (19:39:13 to 19:50:27 UTC), with nothing open.

The layout pictures are ``runs/r22_floorplan.png`` (``make picture``) and
``runs/r22_final.png`` (the final stage's report).
