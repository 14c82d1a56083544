Grassland-FDE integration notes
===============================

``fde`` is the frequency-domain MMSE equalizer and soft demapper of the UWB
ranging receiver, hardened as one flat ASAP7 block with eight SRAM macros. It
takes radio samples on its west edge and sends LLRs in the range -31 to 31 to
the LDPC decoder from its east edge, runs on a 1.2 GHz core clock and a
600 MHz configuration clock (release 2.0 runs at 1.0 GHz and 500 MHz), and passes the second antenna's sample bus
through from west to east. The ports and registers are specified in the
Grassland-FDE interface document, and the arithmetic in the Grassland-FDE
specification.

These notes describe release 2.0, commit df52e55. Their measured figures
come from run R14, its release run: ``make signoff`` on a clean checkout of
that commit with an empty build folder and HOME, which gave ``SIGNOFF PASS``
in modes ``func`` and ``shift`` at SS, TT and FF, with the project's own
checks and self-tests passing. Each table names that run, and a figure of
another release names its run. The runs are recorded in ``runs/``.

Releases 1.0 to 1.2 are described in ``doc/releases.rst``. Release 1.2 narrowed
the LLR range to -31 to 31 by a change in the metal layers alone (section
Release 1.2 there), and release 2.0 has the same range in its RTL. Section
Differences from release 1.1 below lists what changes for you if you move from
release 1.1.

Deliverables
------------

``make handoff`` builds the block from a clean checkout to GDS and collects the
hand-off in ``build/handoff/``. ``make handoff-check`` then reads it back as
you will (see Hand-off check below).

.. list-table:: Hand-off files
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
committed, so the manifest is how you tie a delivery to its sources. You can
check a delivery with ``sha256sum`` against the manifest's last column.

The kit's extraction rules hold one RC corner, so ``fde.spef`` serves SS, TT
and FF alike. It is extracted with the via resistances that sign-off sets,
and its content equals sign-off's own parasitics byte for byte, apart from the
date line.

The constraints use ``BUFx4_ASAP7_75t_R`` as the input driver, which is in the
kit's RVT INVBUF library. Read that library with the LVT ones when you time
the block on its own.

Abstract
--------

The block is a rectangle with its origin at the lower left corner. The core
starts 1.08 um in from every edge.

.. list-table:: Outline, run R14 (``fde.lef``, ``6_final.def``)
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

.. list-table:: Signal pins of the abstract, run R14 (``make handoff-check``)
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

The pass-through pins sit at the same height on both edges, so the bus can run
straight across the chip past the block. Inside the block signals are routed
on M2 to M7, within the specification's M1 to M7. The abstract blocks M1 to M8
over the whole block, so the chip may route nothing across it on those
layers. It also covers the whole block on the kit's LVTN and LVTP implant
layers. M9 is open, and over the block it may carry only the chip's supply
straps, which must land on the block's supply pins.

The block's own M8 and M9 straps are 1.6 um wide. M9 keeps the chip grid's
pitch of 21.6 um, and M8 runs at 10.8 um, on the chip grid's centres and midway
between them. The supply pins are the M9 straps. They run from y 1.071 to
146.349 um. Your M9 straps must lie exactly on them, and your M8 straps end at
the block's edge, because the block's M8 straps take their place inside. The
offsets below are strap centres from the block's origin. The M9 pins are
unchanged from run R14's abstract. The M8 centres were read from run R14's
database with its grid rebuilt by the current grid script.

.. list-table:: Supply straps (``fde.lef``, ``6_final.def``)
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

``clk`` is the 1.2 GHz core clock (0.833 ns), and 1.0 GHz in release
2.0. ``cfg_clk`` is ``clk`` divided by 2
outside the block, with its rising edges aligned to ``clk``'s. The two clocks
are timed together as one synchronous pair, and paths between them carry no
synchronizer. In shift both ports run at 100 MHz, again with rising edges
aligned.

Your clock tree must reach each clock port at the time that balances the
block's insertion delay against your own registers. The block's port budgets
count from the mean arrival at its registers, so balance to the mean. The
figures are midway between early and late arrival with the block's 5% derates
and are given for registers and SRAM clock pins together.

.. list-table:: Insertion delay from the clock port, run R14 (``make clock-report``)
   :header-rows: 1
   :widths: 12 10 18 30 30

   * - Clock
     - Corner
     - Mean (ps)
     - Earliest to latest (ps)
     - Port registers (ps)
   * - ``clk``
     - SS
     - 278.4
     - 253.0 to 303.3
     - 253.7 to 303.3
   * - ``clk``
     - TT
     - 204.4
     - 186.1 to 225.7
     - 186.2 to 225.5
   * - ``clk``
     - FF
     - 163.0
     - 148.1 to 183.3
     - 148.1 to 183.1
   * - ``cfg_clk``
     - SS
     - 271.4
     - 268.6 to 273.1
     - 268.9 to 273.1
   * - ``cfg_clk``
     - TT
     - 199.6
     - 197.0 to 200.9
     - 197.3 to 200.9
   * - ``cfg_clk``
     - FF
     - 157.4
     - 154.8 to 158.8
     - 155.1 to 158.8

The block balances ``cfg_clk`` to ``clk`` inside, and their mean insertion
delays differ by 7.0 ps at most, so the two ports should see their rising
edges together. Release 2.0 allows you 30 ps of skew between the two clock
ports, either way and including the divider's own. Its functional constraints
time every path between the two clocks with 30 ps of setup and hold
uncertainty on top of the configuration clock's own (90 ps for setup and
38 ps for hold), and the route and ECO stages repair against those figures.
The table below gives release 2.0's slack between the clocks with that
uncertainty.

.. list-table:: Slack between the clocks with 30 ps of added uncertainty, run R14 (``make interclock-report``)
   :header-rows: 1
   :widths: 28 14 20 20 18

   * - Launch to capture
     - Endpoints
     - Hold, FF (ps)
     - Setup, SS (ps)
     - Missed
   * - ``cfg_clk`` to ``clk``
     - 18
     - +21.29
     - +573.05
     - none
   * - ``clk`` to ``cfg_clk``
     - 32
     - +16.34
     - +536.95
     - none

The tightest hold, from ``status[2]_reg`` to ``axil_rdata[2]_reg``, keeps
16.3 ps beyond the 30 ps allowance. Release 1.1 was timed with only 8 ps of
hold uncertainty between the clocks, and its tightest hold (+14.5 ps at FF
from ``cfg_clk`` to ``clk`` in run R9) limits the skew between its clock ports
to 14 ps at FF.

The constraints drive each clock port through ``BUFx4_ASAP7_75t_R`` from an
ideal edge. With the hand-off SDC that gives a slew of 47.99 ps at SS and
27.77 ps at FF at the first pins of the ``clk`` tree, and 15.43 ps and 6.90 ps
on ``cfg_clk`` (``make handoff-check``). Your clock should arrive no slower
than that. The timing views were written with an ideal edge at the clock
ports, so a slower edge shifts every arc by what it adds to the delay of the
tree's first buffer.

Port timing
-----------

Every port is timed against a budget from the mean clock arrival at the
block's registers. The part outside the block is yours.

.. list-table:: Port budgets from the mean clock arrival
   :header-rows: 1
   :widths: 34 14 16 18 18

   * - Ports
     - Clock
     - Period (ps)
     - Outside, yours (ps)
     - Inside (ps)
   * - ``smp_*``
     - ``clk``
     - 1,000
     - 400
     - 600
   * - ``chn_*``
     - ``clk``
     - 1,000
     - 350
     - 650
   * - ``llr_*``
     - ``clk``
     - 1,000
     - 500
     - 500
   * - ``pt_*``
     - ``clk``
     - 1,000
     - 450
     - 550
   * - ``axil_*``
     - ``cfg_clk``
     - 2,000
     - 1,100
     - 900
   * - ``rst_n``, ``scan_en``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``clk``
     - 1,000
     - 500
     - 500
   * - ``cfg_rst_n``, ``scan_in[23]``, ``scan_out[23]``
     - ``cfg_clk``
     - 2,000
     - 500
     - 1,500
   * - Every port in ``shift``
     - both
     - 10,000
     - 4,000
     - 6,000

The minimum delay of every port is 0 ps from the same reference. Your inputs
may change at the mean clock arrival and no earlier. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF. The hand-off SDC files name the
register nearest the mean arrival as each delay's ``-reference_pin``, so they
read in any STA without the project's helpers. They name
``u_demap.symbols[100]_reg/CLK`` for ``clk`` and ``axil_rdata[23]_reg/CLK``
for ``cfg_clk`` in ``func``, and ``u_llr_out.fill_index_reg/CLK`` and
``axil_rdata[23]_reg/CLK`` in ``shift``. The names change whenever the layout
does.

The table below gives the worst slack of each interface with the hand-off SDC,
setup at SS and hold at FF. The hold figures are the margin that your clock
skew to the block may use up at its port registers.

.. list-table:: Port slack with the hand-off SDC, mode ``func``, run R14 (``make handoff-check``)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Interface
     - Input setup, SS (ps)
     - Input hold, FF (ps)
     - Output setup, SS (ps)
     - Output hold, FF (ps)
   * - Samples
     - +249.4
     - +14.6
     - +193.4
     - +82.5
   * - Channel link
     - +388.6
     - +10.1
     - +150.7
     - +85.7
   * - LLRs
     - +87.2
     - +26.8
     - +116.5
     - +47.4
   * - Pass-through
     - +53.0
     - +9.5
     - +104.4
     - +48.9
   * - AXI4-Lite
     - +633.0
     - +20.8
     - +573.4
     - +53.4
   * - Resets
     - +278.4
     - +16.6
     -
     -
   * - Scan
     - +198.0
     - +18.4
     - +195.4
     - +41.5

The tightest functional input is ``pt_in_valid``, whose 550 ps reach the
clock gate of the pass-through stages, and next is ``llr_tready`` at the clock
gate of the LLR output. The tightest hold is ``pt_in_data[57]``, and the
channel link's ``chn_data[12]`` follows at +10.1 ps. The flow's own timing,
which picks the reference register at each corner alone as sign-off does,
read ``pt_in_data[57]`` at +8.8 ps, against +9.5 ps here, because the hand-off
SDC names one register for SS and FF together. In ``shift`` every port has at
least +5,501 ps of setup at SS and +14.45 ps of hold at FF.

The timing views hold the block's arcs at their corner as ``write_timing_model``
writes them, with these conditions:

* Setup and hold at each input and clock-to-output at each output are measured
  from an ideal edge at the clock port, for a rising clock.
* No derate and no clock uncertainty is included. You apply your own.
* Inputs have an ideal slew. Outputs are tabled against load from 1.44 to
  92.16 fF, and each output's table holds the arrival and slew at the pin
  itself. ``write_timing_model`` alone models an output by its last cell and
  leaves out the wire to the pin, which would have made its clock-to-output
  up to 2.7 ps early at 1.44 fF and 14.2 ps at 92.16 fF at SS, and 1.3 ps and
  13.5 ps at FF (``flow/views.tcl`` prints these as it writes each view).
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

.. list-table:: Resets
   :header-rows: 1
   :widths: 20 16 64

   * - Port
     - Minimum low
     - What it resets alone
   * - ``rst_n``
     - 4 ``clk`` cycles (4 ns)
     - Every block in flight, the sample framer, the channel link and both
       weight sets, the LLR output (``llr_tvalid`` falls, even mid-block) and
       the pass-through stages. ``CTRL`` keeps its value, and ``STATUS``,
       ``BLOCK``, ``WEIGHTS`` and ``STARTED`` read 0.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (8 ns)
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

Power
-----

The block's supply pins are VDD and VSS on M9. Sign-off analyses the static IR
drop of each rail with its M9 pins as ideal sources (nine for each rail), at
the power of the sustained workload (bench run ``test=workload``) at TT,
0.70 V. The specification allows 3% per rail for the block and the chip's grid
together. The block's own drop is held to 1.6% per rail, so your grid may drop
1.4% (9.8 mV) between your bumps and the block's pins at the current below.
The power target of the 1.2 GHz grade is 84.0 mW, so size your grid for
120 mA per rail.

.. list-table:: Current and static IR drop per rail at 1.2 GHz, run R14's
   routed database with this grid, sign-off's power and IR checks
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Rail
     - Current
     - Block, pins to cells
     - Block's share
     - Left for the chip's grid
   * - VDD
     - 118 mA (82.4 mW)
     - 1.29% (9.0 mV)
     - 1.6% (11.2 mV)
     - 1.4% (9.8 mV)
   * - VSS
     - 118 mA (82.4 mW)
     - 1.33% (9.3 mV)
     - 1.6% (11.2 mV)
     - 1.4% (9.8 mV)

Both rails drop most at ``u_bank0.u_macro``, one of the transform memories.
The figures rest on release 2.0's netlist, with the memory powers of the
1.2 GHz grade, so they will move with the grade's own layout.

.. list-table:: Power at TT on the sustained workload, run R14 (sign-off)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Power
   * - Total
     - 68.8 mW, about 98 mA at 0.70 V
   * - SRAMs, Liberty views and the specification's figures together
     - 53.5 mW (7.6 mW each 128x64, 6.3 mW each 64x256, 4.3 mW the 256x32)
   * - Leakage
     - 1.1 mW

The specification's own SRAM figures at full rate are 2.0 mW per 128x64, 3.5
mW per 64x256 and 1.5 mW for the 256x32, 20 mW in all. Sign-off adds them to
the 33.5 mW that the SRAMs' Liberty views give for the workload, so the power
and the drop above count both and err high.
Activity comes from a simulation without cell delays, so glitch power is left
out.

Scan
----

Every flop is a scan flop, and the design is stitched into 24 chains after
placement. In shift you hold ``scan_en`` at 1 and run both clocks at 100 MHz
with their rising edges aligned. ``scan_en`` also opens every clock gate
through its test enable. In functional operation you hold ``scan_en`` at 0.

.. list-table:: Scan chains, run R14 (``fde_scan_chains.txt``)
   :header-rows: 1
   :widths: 24 16 20 40

   * - Chains
     - Clock
     - Flops
     - Note
   * - 0 to 22
     - ``clk``
     - 217 to 238 each
     - Restitched by clock leaf of the tree
   * - 23
     - ``cfg_clk``
     - 83
     - Every ``cfg_clk`` flop

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, and the 24 chains
hold 5,392 flops. The longest chain (chain 9) loads in 238 cycles, 2.38 us at
100 MHz. The kit's scan flop ``SDFHx1_ASAP7_75t_L`` has only an inverting
output (QN), so a chain with an odd number of flops inverts. Chains 0, 1, 2,
3, 6, 7, 10, 11, 12, 14, 16, 19, 22 and 23 deliver the complement of what was
shifted in, and the others deliver it unchanged. ``fde_scan_chains.txt`` lists
each chain on a line ``chain k scan_in[k] scan_out[k] clock flops inverted``,
followed by the chain's flops from ``scan_in`` to ``scan_out``. Use it for
pattern generation and chain tests. The list belongs to this netlist, because
the chains are stitched again whenever the layout changes.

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
the standard-cell rows is within 24.1 um (Manhattan) of a spare of each kind.
The specification's section Spare cells gives the reasons for the mix.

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
  block's own, and the port registers keep at least +5 ps of hold at FF to
  absorb that. The finish stage's timing at FF in mode ``func`` read +8.8 ps
  from the inputs (``pt_in_data[57]``) and +42.2 ps to the outputs
  (``scan_out[14]``).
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
sends an LLR of -32 as -31, as release 2.0 does, so every lane lies in the
range -31 to 31. A block uses
the weight set that is current when it starts, so send the set with a target
at or before the block's number (register ``BLOCK``) and wait for
``WEIGHTS.CURRENT_VALID``, or compare against zero weights
(``weight_set=None``) before any set. ``model/check.py`` runs the project's own
model checks and needs the whole repository.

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

.. list-table:: Hand-off check, run R14
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make handoff-check``
     - PASS, 55 items and none failed, in 116 s on 12 threads. 2,252 arcs
       compared at SS and at FF, the worst 0.001 ps from the block's timing
   * - ``make handoff-check-selftest``
     - PASS. Each of the four damaged copies failed its own item and no other

Differences from release 1.1
----------------------------

Release 2.0 keeps the ports, registers, clocks, modes and port budgets of
release 1.1. At the ports the LLR range differs, as the interface
document's section LLR output states, and a weight set is ready 11 cycles
sooner. The layout is new, on a smaller
outline, so every physical figure of the hand-off changes. If you move from
release 1.1, take the abstract, the timing views, the SDC files and the scan
chain list of release 2.0 together, because the reference registers and
chains belong to one layout.

.. list-table:: Release 1.1 against release 2.0
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.1 (run R9)
     - Release 2.0 (run R14)
   * - Die
     - 202.446 x 162.540 um, 32,906 um²
     - 183.762 x 147.420 um, 27,090 um²
   * - Core
     - 594 rows, 200.286 x 160.380 um
     - 538 rows, 181.602 x 145.260 um
   * - Pin spans, west and east edges (y, um)
     - Pass-through 21.696 to 34.008, samples 67.008 to 73.368, LLRs 58.560
       to 64.920
     - Pass-through 18.624 to 30.936, samples 56.256 to 62.616, LLRs 43.584
       to 49.944
   * - Pin spans, north and south edges (x, um)
     - AXI4-Lite 29.856 to 39.960, channel link 95.424 to 101.976, clocks and
       resets 95.232 to 101.208, scan 0.768 to 102.360
     - AXI4-Lite 24.864 to 34.968, channel link 80.448 to 87.000, clocks and
       resets 80.256 to 85.560, scan 0.768 to 93.048
   * - Supply straps (same centres and pitch)
     - 10 VSS and 9 VDD on M9, to y 161.469 um, and 8 of each on M8
     - 9 VSS and 9 VDD on M9, to y 146.349 um, and 7 of each on M8
   * - Mean insertion delay at SS, ``clk`` and ``cfg_clk``
     - 289.6 and 286.7 ps
     - 278.4 and 271.4 ps
   * - Skew allowed between the clock ports
     - 14 ps at FF (8 ps of hold uncertainty between the clocks)
     - 30 ps either way (38 ps of hold and 90 ps of setup uncertainty)
   * - Tightest port hold at FF, hand-off SDC
     - +12.4 ps (``chn_data[11]``)
     - +9.5 ps (``pt_in_data[57]``)
   * - Clock port slew at SS, ``clk`` and ``cfg_clk``
     - 52.64 and 15.67 ps
     - 47.99 and 15.43 ps
   * - LLRs on ``llr_tdata``
     - -32 to 31 (release 1.2: -31 to 31)
     - -31 to 31
   * - Weight set complete after its last bin beat, ``WEIGHT_CYCLES`` 8
       (bench run ``test=headers``)
     - 2,090 to 2,091 cycles
     - 2,079 to 2,080 cycles
   * - Power at TT on the workload
     - 73.0 mW
     - 68.8 mW
   * - Static IR drop, VDD and VSS
     - 1.434% and 1.413%
     - 1.566% and 1.598%
   * - Spare cells
     - 990 in 66 islands on 9 x 8, every row point within 22 um
     - 660 in 44 islands on 8 x 6, every row point within 24.1 um
   * - Scan chains
     - 24. ``clk`` chains 270 to 293 flops, loaded in 293 cycles
     - 24. ``clk`` chains 217 to 238 flops, loaded in 238 cycles
   * - Sign-off
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 29 checks
