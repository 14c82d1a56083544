Grassland-FDE integration notes
===============================

``fde`` is the frequency-domain MMSE equalizer and soft demapper of the UWB
ranging receiver, hardened as one flat ASAP7 block with eight SRAM macros. It
takes radio samples on its west edge and sends LLRs in the range -31 to 31 to
the LDPC decoder from its east edge, and it passes the second antenna's sample
bus through from west to east. The ports and registers are specified in the
Grassland-FDE interface document, and the arithmetic in the Grassland-FDE
specification.

Release 3.1 runs ``clk`` at up to 1.2 GHz (0.833 ns) and ``cfg_clk`` at half
that rate (1.666 ns), and it serves a chip at 1.0 GHz as well (section
Running at a lower rate). It replaces releases 2.0 (commit df52e55) and 3.0
(commit c964844), which are withdrawn because of a fault in their weight unit
(section Withdrawn releases). These notes describe release 3.1, commit
7a8fe02. Its measured figures come from run R25: ``make signoff`` on
a clean checkout of commit 5891668 with an empty build folder and HOME, which
gave ``SIGNOFF PASS`` in modes ``func`` and ``shift`` at SS, TT and FF, with
the project's own checks and self-tests passing. Each table names its run
and source, and the runs are recorded in ``runs/``.

The earlier releases, 1.0 to 3.0, are described in ``doc/releases.rst``.

Deliverables
------------

``make handoff`` builds the block from a clean checkout to GDS and collects the
hand-off in ``build/handoff/``. ``make handoff-check`` then reads it back as
you will (see Hand-off check below). Release 3.1's hand-off is built at
commit 7a8fe02.

.. list-table:: Hand-off files, run R25 (``make handoff``, ``MANIFEST.txt``)
   :header-rows: 1
   :widths: 24 40 18 18

   * - File
     - Contents
     - Corner or mode
     - Written by
   * - ``6_final.gds``
     - Layout with the kit's standard cells merged. The eight SRAMs are empty
       cells named by their macro, because the kit's SRAMs have no layout.
     -
     - ``flow/gds.py``
   * - ``fde.lef``
     - Abstract with pins, supply pins and blockages
     -
     - ``flow/views.tcl``
   * - ``6_final.v``
     - Final netlist with scan, clock tree and hold buffers
     -
     - ``flow/finish.tcl``
   * - ``6_final.def``
     - Placed and routed design
     -
     - ``flow/finish.tcl``
   * - ``fde_SS.lib``, ``fde_TT.lib``, ``fde_FF.lib``
     - Timing views, one session of its own corner each
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - ``flow/views.tcl``
   * - ``fde.spef``
     - Parasitics of the final layout
     - every corner
     - ``flow/extract.tcl``
   * - ``fde_func.sdc``, ``fde_shift.sdc``
     - Constraints of both modes with their reference registers named
     - ``func``, ``shift``
     - ``flow/handoff_sdc.tcl``
   * - ``fde_scan_chains.txt``
     - Scan chains in shift order
     - ``shift``
     - ``flow/cts.tcl``
   * - ``model/``
     - Bit-exact reference model
     -
     - committed source
   * - ``MANIFEST.txt``
     - Every file above with its view, corner or mode, script and SHA-256
     -
     - ``flow/handoff_manifest.py``

The manifest names the commit that the hand-off was built from and says
whether the working tree differed from it. The views are generated and never
committed, so the manifest is how you tie a delivery to its sources and to its
release. You can check a delivery with ``sha256sum`` against the manifest's last
column.

The kit's extraction rules hold one RC corner, so ``fde.spef`` serves SS, TT
and FF alike. It is extracted with the via resistances that sign-off sets,
and its content equals sign-off's own parasitics byte for byte, apart from the
date line.

The constraints use ``BUFx4_ASAP7_75t_R`` as the input driver, which is in the
kit's RVT INVBUF library. Read that library with the LVT and SLVT ones when you
time the block on its own.

Abstract
--------

The block is a rectangle with its origin at the lower left corner. The core
starts 1.08 um in from every edge. Release 2.0 had the same outline and pin
positions.

.. list-table:: Outline, run R25 (``fde.lef``, ``6_final.def``)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 183.762 x 147.420 um (27,090 um²), origin (0, 0)
   * - Core
     - 181.602 x 145.260 um, from (1.080, 1.080), 538 rows of 3,363 sites
   * - Class
     - ``BLOCK``

Pins are placed by interface. The span below is measured along the pin's
edge, from the block's origin.

.. list-table:: Signal pins of the abstract, run R25 (``make handoff-check``)
   :header-rows: 1
   :widths: 12 40 10 10 28

   * - Side
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - West
     - ``pt_in_*``
     - 129
     - M4
     - y 18.624 to 30.936
   * - West
     - ``smp_*``
     - 67
     - M4
     - y 56.256 to 62.616
   * - East
     - ``pt_out_*``
     - 129
     - M4
     - y 18.624 to 30.936
   * - East
     - ``llr_*``
     - 67
     - M4
     - y 43.584 to 49.944
   * - North
     - ``axil_*``
     - 106
     - M5
     - x 24.864 to 34.968
   * - North
     - ``chn_*``
     - 67
     - M5
     - x 80.448 to 87.000
   * - North
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - 4
     - M5
     - x 80.256 to 85.560
   * - South
     - ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - 49
     - M5
     - x 0.768 to 93.048

On the north edge the clock pins start at x 80.256 um (``clk``) and
80.352 um (``cfg_clk``), and the reset pins at 80.544 um (``rst_n``) and
85.536 um (``cfg_rst_n``), each 0.024 um wide. The abstracts of runs R14 and R22 place all
618 signal pins and both supply pins on the same shapes, so no pin moved
between releases.

The pass-through pins sit at the same height on both edges, so the bus can run
straight across the chip past the block. Inside the block signals are routed
on M2 to M7, within the specification's M1 to M7. The abstract blocks M1 to M8
over the whole block, so the chip may route nothing across it on those
layers. It also covers the whole block on the kit's LVTN, LVTP, SLVTN and
SLVTP implant layers, because release 3.1 uses a few SLVT cells. M9 is open,
and over the block it may carry only the chip's supply straps, which must
land on the block's supply pins.

The block's own M8 and M9 straps are 1.6 um wide. M9 keeps the chip grid's
pitch of 21.6 um, and M8 runs at 10.8 um, on the chip grid's centres and midway
between them. The supply pins are the M9 straps. They run from y 1.071 to
146.349 um. Your M9 straps must lie exactly on them, and your M8 straps end at
the block's edge, because the block's M8 straps take their place inside. The
offsets below are strap centres from the block's origin.

.. list-table:: Supply straps, run R25 (``fde.lef``, ``6_final.def``)
   :header-rows: 1
   :widths: 12 14 14 30 30

   * - Layer
     - Direction
     - Net
     - Centres (um)
     - Count
   * - M9, pins
     - vertical
     - VSS
     - x = 5.080 + 21.6 n
     - 9 (n = 0 to 8)
   * - M9, pins
     - vertical
     - VDD
     - x = 8.280 + 21.6 n
     - 9 (n = 0 to 8)
   * - M8
     - horizontal
     - VSS
     - y = 5.080 + 10.8 n
     - 14 (n = 0 to 13)
   * - M8
     - horizontal
     - VDD
     - y = 8.280 + 10.8 n
     - 13 (n = 0 to 12)

Place the block so that its origin falls on your grid's pattern, or offset
your grid so that these centres land on your straps. Note that the abstract
carries no antenna data, so check the antenna rules on the merged GDS, not on
the abstract.

Clocks
------

``clk`` is the 1.2 GHz core clock (0.833 ns). ``cfg_clk`` is ``clk`` divided
by 2 outside the block (1.666 ns), with its rising edges aligned to ``clk``'s.
The two clocks are timed together as one synchronous pair, and paths between
them carry no synchronizer. In shift both ports run at 100 MHz, again with
rising edges aligned.

Your clock tree must reach each clock port at the time that balances the
block's insertion delay against your own registers. The block's port budgets
count from the mean arrival at its registers, so balance to the mean. The
figures are midway between early and late arrival with the block's 5% derates
and are given for registers and SRAM clock pins together. The last column
covers the registers that face a port.

.. list-table:: Insertion delay from the clock port, run R25 (``make clock-report``)
   :header-rows: 1
   :widths: 12 10 18 30 30

   * - Clock
     - Corner
     - Mean (ps)
     - Earliest to latest (ps)
     - Port registers (ps)
   * - ``clk``
     - SS
     - 276.1
     - 243.8 to 298.8
     - 255.7 to 290.3
   * - ``clk``
     - TT
     - 203.2
     - 181.9 to 222.3
     - 188.3 to 214.4
   * - ``clk``
     - FF
     - 162.4
     - 147.5 to 179.4
     - 150.3 to 171.5
   * - ``cfg_clk``
     - SS
     - 272.1
     - 267.7 to 275.4
     - 267.7 to 275.4
   * - ``cfg_clk``
     - TT
     - 200.3
     - 196.7 to 203.0
     - 196.7 to 203.0
   * - ``cfg_clk``
     - FF
     - 158.1
     - 154.9 to 160.7
     - 154.9 to 160.7

The earliest ``clk`` sinks are the SRAM clock pins (243.8 to 268.6 ps at SS).
The block balances ``cfg_clk`` to ``clk`` inside, and their mean insertion
delays differ by 4.2 ps at most, so the two ports should see their rising
edges together. Release 3.1 allows you 30 ps of skew between the ``clk`` and
``cfg_clk`` ports, either way and including the divider's own. Its functional
constraints time every path between the two clocks with 30 ps of setup and
hold uncertainty on top of the configuration clock's own (90 ps for setup and
38 ps for hold), and the route and ECO stages repair against those figures.
The table below gives the slack between the clocks with that uncertainty.

.. list-table:: Slack between the clocks with 30 ps of added uncertainty, run R25 (``make interclock-report``)
   :header-rows: 1
   :widths: 28 14 20 20 18

   * - Launch to capture
     - Endpoints
     - Hold, FF (ps)
     - Setup, SS (ps)
     - Missed
   * - ``cfg_clk`` to ``clk``
     - 18
     - +21.24
     - +432.43
     - none
   * - ``clk`` to ``cfg_clk``
     - 32
     - +7.99
     - +350.29
     - none

The tightest hold, from ``last_started[10]_reg`` to ``axil_rdata[10]_reg``,
keeps 8.0 ps beyond the 30 ps allowance at FF. The route and ECO stages keep
at least +5 ps there for the difference between the block's own timing and a
flat timing of your chip, so do not count on it for more port skew.

The constraints drive each clock port through ``BUFx4_ASAP7_75t_R`` from an
ideal edge. With the hand-off SDC that gives a slew of 48.04 ps at SS and
27.81 ps at FF at the first pins of the ``clk`` tree, and 15.42 ps and 6.90 ps
on ``cfg_clk`` (run R25, ``make handoff-check``). Your clock should arrive no
slower than that. The timing views were written with an ideal edge at the
clock ports, so a slower edge shifts every arc by what it adds to the delay of
the tree's first buffer.

Port timing
-----------

Every port is timed against a budget from the mean clock arrival at the
block's registers. The part outside the block is yours. Release 3.1 keeps
release 2.0's outside budgets in picoseconds, so the shorter periods come out
of the part inside the block.

.. list-table:: Port budgets from the mean clock arrival, release 3.1 (``constraints/fde_func.sdc``, ``constraints/fde_shift.sdc``, as run R25's hand-off SDC holds them)
   :header-rows: 1
   :widths: 34 14 16 18 18

   * - Ports
     - Clock
     - Period (ps)
     - Outside, yours (ps)
     - Inside (ps)
   * - ``smp_*``
     - ``clk``
     - 833
     - 400
     - 433
   * - ``chn_*``
     - ``clk``
     - 833
     - 350
     - 483
   * - ``llr_*``
     - ``clk``
     - 833
     - 500
     - 333
   * - ``pt_*``
     - ``clk``
     - 833
     - 450
     - 383
   * - ``axil_*``
     - ``cfg_clk``
     - 1,666
     - 1,100
     - 566
   * - ``rst_n``, ``scan_en``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``clk``
     - 833
     - 500
     - 333
   * - ``cfg_rst_n``, ``scan_in[23]``, ``scan_out[23]``
     - ``cfg_clk``
     - 1,666
     - 500
     - 1,166
   * - Every port in ``shift``
     - both
     - 10,000
     - 4,000
     - 6,000

In release 2.0 the periods are 1,000 and 2,000 ps, so each functional budget
inside the block is 167 ps (``clk``) or 334 ps (``cfg_clk``) larger there.

The minimum delay of every port is 0 ps from the same reference. Your inputs
may change at the mean clock arrival and no earlier. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF. The hand-off SDC files name the
register nearest the mean arrival as each delay's ``-reference_pin``, so they
read in any STA without the project's Tcl procedures. In run R25 they name
``u_engine.u_butterfly.odd_diff_re[5]_reg/CLK`` for ``clk`` and
``u_regs.data_held_reg/CLK`` for ``cfg_clk`` in ``func``, and
``u_engine.g_cmul[0].u_cmul.g_four.u_ii.one[3]_reg/CLK`` and
``u_regs.data_held_reg/CLK`` in ``shift``.
The names change whenever the layout does.

The table below gives the worst slack of each interface with the hand-off SDC,
setup at SS and hold at FF. The hold figures are the margin that your clock
skew to the block may use up at its port registers.

.. list-table:: Port slack with the hand-off SDC, mode ``func``, run R25 (``make handoff-check``)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Interface
     - Input setup, SS (ps)
     - Input hold, FF (ps)
     - Output setup, SS (ps)
     - Output hold, FF (ps)
   * - Samples
     - +88.24
     - +34.51
     - +193.39
     - +68.27
   * - Channel link
     - +146.29
     - +17.13
     - +257.17
     - +51.26
   * - LLRs
     - +6.52
     - +13.17
     - +18.70
     - +52.26
   * - Pass-through
     - +51.22
     - +11.43
     - +124.62
     - +52.53
   * - AXI4-Lite
     - +288.14
     - +21.74
     - +281.73
     - +49.02
   * - Resets
     - +51.34
     - +13.61
     -
     -
   * - Scan
     - +46.24
     - +22.55
     - +55.94
     - +60.27

The tightest input is ``llr_tready`` at the clock gate of the LLR output. It
is the worst setup path of the whole block at SS, with +6.4 ps in sign-off,
so your ``llr_tready`` must arrive within its 500 ps budget with no allowance
for lateness. Next, with far more margin, come ``pt_in_valid`` at the hold
multiplexers of the pass-through's first stage (section Pass-through) and
``rst_n`` at a copy of the reset synchronizer's second stage. Among the
outputs ``llr_tvalid`` and ``scan_out[6]`` have the least margin. The tightest
hold is ``pt_in_data[9]`` at +11.43 ps, and ``llr_tready`` follows at
+13.17 ps. The flow's own timing, which picks the reference register at each
corner alone as sign-off does, read ``pt_in_data[9]`` at +11.38 ps, because
the hand-off SDC names one register for SS and FF together. In ``shift`` every
port has at least +5,659.56 ps of setup at SS (``smp_tvalid``) and +11.46 ps
of hold at FF (``pt_in_data[9]``).

The timing views hold the block's arcs at their corner as ``write_timing_model``
writes them, with these conditions:

* Setup and hold at each input and clock-to-output at each output are measured
  from an ideal edge at the clock port, for a rising clock.
* No derate and no clock uncertainty is included. You apply your own.
* Inputs have an ideal slew. Outputs are tabled against load from 1.44 to
  92.16 fF, and each output's table holds the arrival and slew at the pin
  itself. ``write_timing_model`` alone models an output by its last cell and
  leaves out the wire to the pin, which would have made its clock-to-output
  up to 2.6 ps early at 1.44 fF and 14.9 ps at 92.16 fF at SS, and 1.3 ps and
  13.8 ps at FF in run R25 (``flow/views.tcl`` prints these as it writes each
  view).
* The clock pins carry ``min_clock_tree_path`` and ``max_clock_tree_path``
  arcs, the nominal insertion delay to the earliest and latest sink.
* The views are of mode ``func``, in which ``scan_en`` is held at 0, so
  ``scan_en`` has no arcs.

Resets
------

Each clock domain has its own active-low reset. ``rst_n`` is sampled on
``clk`` and ``cfg_rst_n`` on ``cfg_clk``, and each enters a two-flop
``fde_reset_sync`` in its own domain. The synchronizer's output resets every
control register of the domain synchronously, because the kit's scan flops
have no asynchronous reset. Your reset may therefore be asynchronous to the
clock, as long as it stays low long enough.

.. list-table:: Resets, release 3.1, checked in run R25 by the bench runs ``test=reset_core``, ``test=reset_cfg`` and ``test=reset_min`` on the RTL and both netlists (sign-off)
   :header-rows: 1
   :widths: 20 16 64

   * - Port
     - Minimum low
     - What it resets alone
   * - ``rst_n``
     - 4 ``clk`` cycles (3.33 ns)
     - Every block in flight, the sample framer, the channel link and both
       weight sets, the LLR output (``llr_tvalid`` falls, even mid-block) and
       the pass-through stages. ``CTRL`` keeps its value, and ``STATUS``,
       ``BLOCK``, ``WEIGHTS`` and ``STARTED`` read 0.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (6.66 ns)
     - The AXI4-Lite slave, which drops a transfer under way without a
       response, and ``CTRL``, which returns to 0x1 (16-QAM). Blocks in
       flight continue.

The two resets may come in any order and overlap in any way. Each domain
follows its own. Because ``cfg_rst_n`` drops an AXI4-Lite transfer without a
response, reset the AXI4-Lite master with it. While a domain is in reset its
ready and valid outputs are held low. After the reset is released the first
transfer is taken at the fourth edge (AXI4-Lite, channel link) or the fifth
edge (samples) that samples the port high. The interface document, section
Resets, gives the cycle-by-cycle behaviour.

In release 3.1 the synchronizer's second stage is copied once per load group,
six copies on ``clk`` and two on ``cfg_clk``, so that no group, such as the
ready and valid gating at one edge of the block, waits at the far end of one
large reset buffer tree. Every copy takes the same first stage and the same
clear from the port, so all copies change at the same edge and the ports see
the reset timing of a single synchronizer, as in release 2.0. The copies are
kept through synthesis, which counts them (``8 of 8 reset synchronizer
second-stage copies`` in run R25's ``make synth``). The Grassland-FDE
specification, section Clocks, resets and scan, lists each copy with its
loads. Because ``rst_n`` also clears every copy directly, its latest endpoint
is a second stage, the copy that serves the pass-through, with +51.34 ps of
setup at SS (table above).

Pass-through
------------

``pt_in_data[127:0]`` and ``pt_in_valid`` pass through two registers on
``clk`` to ``pt_out_data`` and ``pt_out_valid``, a fixed latency of two
cycles. There is no ready. A stage loads when the valid bit at its input is
high or the core is in reset, and holds otherwise, so ``pt_out_data`` keeps
the last valid word. While the core is in reset ``pt_out_valid`` is low and
``pt_out_data`` follows ``pt_in_data`` two cycles late. The pins of the two
ends sit at the same height on the west and east edges, in the block's south
band.

In release 3.1 the first stage is clocked every cycle and keeps its word
through a hold multiplexer per bit, selected by ``pt_in_valid`` or the core
reset. Release 2.0 gated that stage's clock with ``pt_in_valid`` instead. The
behaviour at the ports is the same, but ``pt_in_valid`` now drives the select
of 128 multiplexers through a buffer tree, and that path sets the port's
budget. In run R25 it keeps +51.1 ps at SS (+51.22 ps with the hand-off
SDC), into ``u_passthru.stage_data[123]_reg/D``. The table gives its steps.

.. list-table:: Setup path at SS, ``pt_in_valid`` to ``u_passthru.stage_data[123]_reg/D``, run R25 (final database with its SPEF, timed as ``flow/time.tcl`` times it)
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - Delay (ps)
     - Time (ps)
   * - Clock at the reference register, late
     - 296.5
     - 296.5
   * - Input delay
     - 450.0
     - 746.5
   * - Port driver and pin
     - 31.3
     - 777.8
   * - Wire buffer, inverter, and NAND2 with the reset copy
     - 71.3
     - 849.1
   * - Two select buffers, 31 loads each
     - 85.2
     - 934.3
   * - Multiplexer (NOR2 and AO21) to the D pin
     - 39.1
     - 973.4
   * - Next clock edge at the register, early
     - 833.0 + 246.1
     - 1,079.1
   * - Required, after 30 ps uncertainty and 24.6 ps setup
     -
     - 1,024.5
   * - Slack
     -
     - +51.1

Your ``pt_in_valid`` must arrive within its 450 ps budget all the same,
because the margin belongs to this layout and can change with it. The data
bits reach their multiplexers with far more margin, and the second stage is
still clock-gated by the registered valid.

Power
-----

The block's supply pins are VDD and VSS on M9. Sign-off analyses the static IR
drop of each rail with its M9 pins as ideal sources (nine for each rail), at
the power of the sustained workload (bench run ``test=workload``) at TT,
0.70 V, with ``clk`` at 1.2 GHz. The specification allows 3% per rail for the
block and the chip's grid together. The block's own drop is held to 1.6% per
rail, so your grid may drop 1.4% (9.8 mV) between your bumps and the block's
pins at the current below. The current is sign-off's power divided by
0.70 V. The power goal of release 3.1 is 84.0 mW, so size your grid for
120 mA per rail.

.. list-table:: Current and static IR drop per rail at 1.2 GHz, run R25 (sign-off, checks ``power`` and ``ir``)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rail
     - Current
     - Block, pins to cells
     - Block's share
     - Left for the chip's grid
   * - VDD
     - 119 mA (83.4 mW)
     - 1.30% (9.08 mV)
     - 1.6% (11.2 mV)
     - 1.4% (9.8 mV)
   * - VSS
     - 119 mA (83.4 mW)
     - 1.34% (9.37 mV)
     - 1.6% (11.2 mV)
     - 1.4% (9.8 mV)

Both rails drop most at ``u_bank0.u_macro``, one of the transform memories.

.. list-table:: Power at TT on the sustained workload by group, run R25 (sign-off, ``make power-groups``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Cells
     - Power (mW)
     - Share
   * - SRAMs
     - 8
     - 64.12
     - 76.9%
   * - Clock tree and clock gates
     - 1,035
     - 4.98
     - 6.0%
   * - Registers
     - 5,644
     - 5.60
     - 6.7%
   * - Combinational logic
     - 34,783
     - 8.57
     - 10.3%
   * - Hold buffers
     - 1,304
     - 0.13
     - 0.2%
   * - Spare cells
     - 660
     - 0.00
     - 0.0%
   * - Total, equal to sign-off's
     - 43,434
     - 83.41
     - 100%

Leakage takes 1.08 mW of the total. The SRAMs' 64.12 mW are the 40.12 mW that
their Liberty views give for the workload and the specification's own figures
at full rate scaled to 1.2 GHz, 2.4 mW per 128x64, 4.2 mW per 64x256 and
1.8 mW for the 256x32, 24.0 mW in all. Sign-off counts both, so the power and
the drop above err high. Activity comes from a simulation without cell delays,
so glitch power is left out.

Scan
----

Every flop is a scan flop, and the design is stitched into 24 chains after
placement. In shift you hold ``scan_en`` at 1 and run both clocks at 100 MHz
with their rising edges aligned. ``scan_en`` also opens every clock gate
through its test enable. In functional operation you hold ``scan_en`` at 0.

.. list-table:: Scan chains, run R25 (``fde_scan_chains.txt``, ``make scan-sim``)
   :header-rows: 1
   :widths: 24 16 20 40

   * - Chains
     - Clock
     - Flops
     - Note
   * - 0 to 22
     - ``clk``
     - 235 to 249 each
     - Restitched by clock leaf of the tree
   * - 23
     - ``cfg_clk``
     - 84
     - Every ``cfg_clk`` flop

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, and the 24 chains
hold 5,644 flops. The longest chains (chains 6 and 8) load in 249 cycles,
2.49 us at 100 MHz. The kit's scan flop ``SDFHx1_ASAP7_75t_L`` has only an
inverting output (QN), so a chain with an odd number of flops inverts. Chains
2 to 13, 15, 18, 20 and 22 deliver the complement of what was shifted in, and
the others deliver it unchanged. ``fde_scan_chains.txt`` lists each chain on a
line ``chain k scan_in[k] scan_out[k] clock flops inverted``, followed by the
chain's flops from ``scan_in`` to ``scan_out``. Use it for pattern generation
and chain tests. The list belongs to this netlist, because the chains are
stitched again whenever the layout changes.

Spare cells
-----------

The block carries 660 spare cells (55.8 um²) in 44 islands on a grid of 8
columns by 6 rows, 22.70 x 24.21 um apart, so that a late fix can be made in
the metal layers alone. Four grid points next to the macros (islands 4_5,
7_3, 7_4 and 7_5) have no island, because their nearest free site lies 20 to
28 um away and close to a neighbouring island. Every island holds four
``INVx2``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AND2x2``, ``OR2x2``
and ``XOR2x2``, two ``AO22x1`` (a multiplexer with an inverter on its select)
and a ``TIELOx1`` and ``TIEHIx1`` that tie the island's inputs. Every point of
the standard-cell rows is within 24.1 um (Manhattan) of a spare of each kind
(run R25, floorplan stage). The specification's section Spare cells gives the
reasons for the mix.

The cells are named by island, column and row counted from the south-west
corner, so a script finds them by query:

.. code-block:: tcl

   get_cells spare_*_nand2_*            ;# every spare NAND2
   get_cells spare_3_4_*                ;# island 3, 4 and its ties
   get_nets spare_3_4_lo                ;# the island's tied-low net

Their outputs are open and their inputs sit on the island's tie nets, marked
``dont_touch``. To use one in a metal-only change:

#. Pick the nearest spare of the kind you need.
#. ``unset_dont_touch`` the spare and the tie net that it leaves.
#. Disconnect the spare's inputs from the tie net and connect them, and its
   output, to the nets of the fix.
#. Destroy the wires of every net whose pins changed and route those nets
   alone, with every other net held as fixed shapes, as ``doc/releases.rst``
   describes in section Release 1.2 (subsection Procedure, with the scripts
   of commit 7084cf6). Then write the GDS.

The cells, the fill and every unchanged wire stay where they are, so the base
layers do not change. The islands hold no flip-flops, so a fix that needs a
register needs a base-layer change.

Estimates and limits
--------------------

The kit's SRAM macros have typical views only. The block's timing uses them at
every corner, derated by 10%, so every timing figure in these notes is an
estimate, and so are the timing views. No port path passes through an SRAM,
so the port arcs themselves do not use the SRAM views, but the block's
internal closure at SS and FF does. Sign-off takes the SRAMs' power from the
same typical views together with the specification's figures, so the power
and the IR drop are estimates too. When real SRAM views exist, the block must
be timed and analysed again and its views rewritten.

These items are open:

* The block has been timed alone, not flat inside the receiver. A chip's flat
  timing commonly reads hold at a block's ports a few ps worse than the
  block's own, and the flow holds the port registers to at least +5 ps of hold
  at FF to absorb that. The finish stage's timing at FF in mode ``func`` read
  +11.38 ps from the inputs (``pt_in_data[9]``) and +49.03 ps to the outputs
  (``axil_rdata[2]``) in run R25, and the hand-off SDC gives the inputs at
  least +11.43 ps in either mode.
* The timing views are of mode ``func`` only. Time scan shift with the
  netlist, ``fde.spef`` and ``fde_shift.sdc``.
* The timing views assume an ideal slew at every input. With the SDC's driver
  the block's own sign-off saw slightly later arrivals.
* The abstract has no antenna data.
* The SRAM cells in the GDS are empty. Their layout must come from the SRAM
  supplier when the kit's placeholder macros are replaced.
* The SPEF is one RC corner, because the kit's rules hold no other.

Reference model
---------------

``model/`` is the bit-exact reference model in Python with NumPy. Run it from
the folder that holds ``model/``. It gives you both the stimulus for the
block's ports and the LLR beats that the block must send:

.. code-block:: python

   from model import fde_model as fde
   from model import scenario

   # Draw a 16-QAM multipath link at 22 dB and its channel set
   link = scenario.make_link(seed=1, mod16=True, snr_db=22.0)
   weight_set = fde.compute_set(link.bins, link.sigma2, link.scale)

   # Beats for smp_tdata/smp_tlast and chn_data/chn_hdr (target block 0)
   sample_beats = fde.pack_block(link.samples[0])
   set_beats = fde.pack_set(link.bins, link.sigma2, 0, link.scale)

   # Expected llr_tdata/llr_tlast beats, 128 for 16-QAM
   expected = fde.process_block(link.samples[0], weight_set, mod16=True)

A block is 320 sample pairs, the cyclic prefix first. If you have captured the
block's sample beats instead, ``fde.frame_block(beats)`` gives the transform
data, ``fde.equalize(data, weight_set.weights)`` the equalized symbols and
``fde.llr_beats(fde.demap(symbols, weight_set.threshold, mod16))`` the LLR
beats. Compare them with the block's ``llr_tdata`` beat for beat. The model
sends an LLR of -32 as -31, as the block does, so every lane lies in
the range -31 to 31. A block uses the weight set that is current when it
starts, so send the set with a target at or before the block's number
(register ``BLOCK``) and wait for ``WEIGHTS.CURRENT_VALID``, or compare
against zero weights (``weight_set=None``) before any set.
``model/check.py`` runs the project's own model checks and needs the whole
repository.

Hand-off check
--------------

``make handoff-check`` reads the hand-off in fresh OpenROAD sessions, one
corner to a session, with the kit's technology, cell and SRAM views. It
fails on any warning after the kit is read. It checks that:

* the manifest's SHA-256 sums match every file,
* the abstract loads with the kit's LEF, has the DEF's die, and its signal
  pins equal the netlist's ports by name and direction, each on its side and
  layer as the floorplan places them, with the supply pins on M9 and M1 to M8
  blocked,
* each timing view loads, its pins equal the netlist's ports, the netlist
  links against the kit's cells and the SRAMs' views, and the SPEF annotates
  every net that has a load,
* both SDC files read on the netlist and SPEF at SS and FF (``func`` also at
  TT),
* at SS and FF every setup, hold and clock-to-output arc of the view equals the
  block's own timing, from the netlist, SPEF and the ``func`` SDC under the
  view's conditions, within 0.5 ps. The outputs are compared at 11.52 fF, the
  table load nearest the SDC's 10 fF, and at 92.16 fF.

The view and the check time the same netlist and parasitics with the same
tool, so they agree to the view's printed precision. The tolerance of 0.5 ps
lies far below what the check must catch, for example a driving cell left on a
clock port, which moves every arc by about 25 ps, or a view written with
another corner loaded, which moves them by tens of ps.

``make handoff-check-selftest`` damages copies of the views and requires the
check to fail on each, in the named item and no other. It removes the pin
``llr_tvalid`` from the abstract, moves ``smp_tvalid`` to the east edge, makes
one setup arc 2 ps longer in ``fde_SS.lib`` and adds an SDC line that names a
port the block does not have.

.. list-table:: Hand-off check, run R25 (``make handoff-check``, ``make handoff-check-selftest``)
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make handoff-check``
     - PASS, 55 items and none failed, in 144 s on 12 threads. 2,252 arcs
       compared at SS and at FF, the worst 0.001 ps from the block's timing
   * - ``make handoff-check-selftest``
     - PASS. Each of the four damaged copies failed its own item and no other

Running at a lower rate
-----------------------

A chip that runs ``clk`` at 1.0 GHz, with ``cfg_clk`` at half the rate, takes
release 3.1. It gains setup margin from the longer period, but hold does not
depend on the period, so release 3.1's own hold figures apply (at FF,
+11.43 ps at the ports and +7.99 ps between the clocks). Its port budgets are
those of its own SDC. Release 3.1's power at 1.0 GHz has not been measured.

Withdrawn releases
------------------

Releases 2.0 (commit df52e55) and 3.0 (commit c964844) are withdrawn. Their
weight unit adds the threshold's rounding constant to the 36-bit sum
``s * M`` in 36 bits, so a legal set whose threshold rounds to 1,024 gets
``T`` = 0, and every magnitude bit of its 16-QAM blocks is decoded as an outer
point. Release 3.1 adds in 37 bits and gives ``T`` = 1,024, as the reference
model does.

Moving from release 2.0
-----------------------

If your chip was integrated with release 2.0, the table lists the figures
that change when you take release 3.1. The ports, pin positions, outline,
register map, reset behaviour, LLR range and cycle counts do not change.

.. list-table:: Release 2.0 against release 3.1, runs R14 and R25
   :header-rows: 1
   :widths: 24 26 26 24

   * - Item
     - Release 2.0 (run R14)
     - Release 3.1 (run R25)
     - Source
   * - Periods, ``clk`` and ``cfg_clk``
     - 1.000 and 2.000 ns
     - 0.833 and 1.666 ns
     - ``constraints/``
   * - Port budgets inside the block, ``func``
     - 500 to 1,500 ps
     - 333 to 1,166 ps, each 167 ps (``clk``) or 334 ps (``cfg_clk``) less
     - ``constraints/``
   * - Mean insertion delay, ``clk`` at SS, TT and FF
     - 278.4, 204.4 and 163.0 ps
     - 276.1, 203.2 and 162.4 ps
     - ``make clock-report``
   * - Mean insertion delay, ``cfg_clk`` at SS, TT and FF
     - 271.4, 199.6 and 157.4 ps
     - 272.1, 200.3 and 158.1 ps
     - ``make clock-report``
   * - ``clk`` port registers at SS
     - 253.7 to 303.3 ps
     - 255.7 to 290.3 ps
     - ``make clock-report``
   * - Hold between the clocks at FF, ``cfg_clk`` to ``clk`` and ``clk`` to
       ``cfg_clk``, 38 ps of uncertainty
     - +21.29 and +16.34 ps
     - +21.24 and +7.99 ps
     - ``make interclock-report``
   * - Clock port slew at SS, ``clk`` and ``cfg_clk``, hand-off SDC
     - 47.99 and 15.43 ps
     - 48.04 and 15.42 ps
     - ``make handoff-check``
   * - Clock port slew at FF, ``clk`` and ``cfg_clk``, hand-off SDC
     - 27.77 and 6.90 ps
     - 27.81 and 6.90 ps
     - ``make handoff-check``
   * - Tightest input hold at FF, hand-off SDC, ``func``
     - +9.53 ps (``pt_in_data[57]``)
     - +11.43 ps (``pt_in_data[9]``)
     - ``make handoff-check``
   * - Tightest input setup at SS, hand-off SDC, ``func``
     - +52.99 ps (``pt_in_valid`` at the first stage's clock gate)
     - +6.52 ps (``llr_tready`` at the LLR output's clock gate)
     - ``make handoff-check``
   * - Worst setup and hold slack, sign-off
     - +49.4 ps at SS and +6.1 ps at FF
     - +6.4 ps at SS and +5.1 ps at FF
     - sign-off
   * - Power at TT on the workload, current per rail
     - 68.80 mW, 98 mA
     - 83.41 mW, 119 mA
     - sign-off
   * - Static IR drop of the block, VDD and VSS
     - 1.57% and 1.60% at 1.0 GHz
     - 1.30% and 1.34% at 1.2 GHz
     - sign-off
   * - M8 supply straps inside the block
     - 7 VSS and 7 VDD, 21.6 um apart
     - 14 VSS and 13 VDD, 10.8 um apart
     - ``6_final.def``
   * - Implant layers blocked in the abstract
     - LVTN and LVTP
     - LVTN, LVTP, SLVTN and SLVTP
     - ``fde.lef``
   * - Positions of the signal, clock and supply pins
     - as listed under Abstract
     - the same, shape for shape
     - ``fde.lef``
   * - Reset synchronizer second stages
     - 2, one per domain
     - 8, six on ``clk`` and two on ``cfg_clk``
     - ``make synth``
   * - Pass-through first stage
     - clock-gated by ``pt_in_valid``
     - clocked every cycle, hold multiplexer on ``pt_in_valid``
     - RTL
   * - Threshold rounding in the weight unit
     - 36 bits (section Withdrawn releases)
     - 37 bits
     - RTL
   * - Scan chains
     - ``clk`` chains 217 to 238 flops, ``cfg_clk`` chain 83, 5,392 flops,
       loaded in 238 cycles
     - ``clk`` chains 235 to 249 flops, ``cfg_clk`` chain 84, 5,644 flops,
       loaded in 249 cycles
     - ``fde_scan_chains.txt``
   * - Synthesized cells
     - 38,634
     - 39,927
     - sign-off
   * - Placed cells without taps and fill, their area
     - 42,175, 5,677.3 um²
     - 43,426, 5,907.2 um²
     - sign-off
   * - Utilization
     - 45.23%
     - 46.10%
     - sign-off
   * - SLVT cells
     - 0
     - 51 (0.1%)
     - ``make slvt``
   * - Sign-off
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 29 checks
     - sign-off
