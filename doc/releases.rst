Grassland-FDE releases 1.0 to 3.0
=================================

Grassland-FDE (``fde``) is the frequency-domain MMSE equalizer and soft
demapper of a UWB ranging receiver, hardened as one flat ASAP7 block at
1.0 GHz with eight SRAM macros. Release 2.0 (commit df52e55, run R14)
superseded releases 1.0 to 1.2, and it is withdrawn with release 3.0 because
of the threshold fault described under Release 3.0. Release 3.1 (commit
7a8fe02, run R26) is the signed-off release, for chips at up to 1.2 GHz, and
the README describes it. Each release is rebuilt and signed off at its own commit
against the limits that commit holds, as section Rebuilding releases 1.0 to
3.1 describes.

Releases 1.0 to 1.2 were built on the RTL frozen at commit 4696683. It was
changed for release 2.0 for a reason from a report: the size table
(``doc/spec.rst``, section Size) put the block at 61,777 cells against the
requirement's estimate of 47,000, with the multipliers at 43% of the area and
the weight unit at 22% (``runs/s1_area_recovery.rst``).

Release 1.1
-----------

Release 1.1 of ``fde`` is commit 9ab1166. Its design and flow are those of
commit 3a2f6a6, and its figures come from run R9, ``make signoff`` on a clean
checkout of 3a2f6a6 with an empty build folder and HOME. Commit 9ab1166 adds
R9's ``runs/signoff.csv`` and holds the clock report to the new targets, and
later commits change only documents and run records.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure below comes from run R9 (``runs/r9_release.rst``), unless the row
names another run. All timing rests on the SRAMs' typical-only views, derated
by 10%, and is an estimate. Release 1.2 changes only the LLR output stage in
the metal layers, and its own figures, from run R10, are in section Release
1.2 below.

.. list-table:: Targets and results of release 1.1
   :header-rows: 1
   :widths: 24 28 30 18

   * - Target
     - Limit
     - Measured
     - Run
   * - ``clk`` setup, routed, SS 0.63 V 100 C, 5% OCV
     - 1.0 ns, and no less than release 1.0's +19.8 ps
     - +28.3 ps slack (flow +28.25)
     - R9, ``signoff``
   * - ``cfg_clk`` setup, routed, SS
     - 2.0 ns
     - +553.4 ps slack
     - R9, ``flow/time.sh``
   * - Hold, routed, FF, both modes
     - +2 ps (the ECO stage's target)
     - +4.6 ps slack (flow +4.58)
     - R9, ``signoff``
   * - Hold at the port registers, FF
     - +5 ps (the ECO stage's target)
     - +12.6 ps from input ports, +42.8 ps to output ports
     - R9, ``flow/time.sh``
   * - Hold buffers and delay cells
     - at most 2,500
     - 1,130
     - R9, ``make size-layout``
   * - Clock skew, ``clk``, register and memory clock pins
     - 60 ps at SS
     - 43.1 ps at SS, 32.7 at TT, 27.0 at FF
     - R9, ``make clock-report``
   * - Port registers from the mean ``clk`` arrival
     - 30 ps at every corner (sign-off's limit 50 ps)
     - 19.7 ps at SS, 15.5 at TT, 13.9 at FF
     - R9, ``make clock-report``
   * - Clock-pin slew
     - 60 ps at TT
     - 50.8 ps at SS, the slower corner
     - R9, ``make clock-report``
   * - Throughput
     - at most 600 cycles a block
     - 512
     - bench run ``test=workload``
   * - Latency
     - at most 700 cycles
     - 640
     - bench run ``test=workload``
   * - Weight set ready time
     - 300 to 2,100 cycles
     - 2,090 to 2,091 at ``WEIGHT_CYCLES`` 8
     - bench run ``test=headers``
   * - Outline
     - 1.25:1 at 46%
     - core 200.286 x 160.380 um (1.249:1), die 202.446 x 162.540 um
     - R9, floorplan
   * - Die area
     - 32,540 to 33,200 um² (goal)
     - 32,906 um²
     - R9, ``signoff``
   * - Utilization, every placed cell but fill with the macros
     - 46% within a point
     - 46.17%
     - R9, ``signoff`` and ``make check-floorplan``
   * - Spare cells
     - about 1% of the cell area, a spare of each kind within about 25 um
     - 990 cells in 66 islands, 83.7 um² (0.98%), 22.0 um at most
     - R9, floorplan
   * - Placed cells
     - about 47,000 (the requirement's estimate)
     - 66,416 routed, 61,777 synthesized
     - R9, ``signoff``; spec section Size
   * - SLVT share
     - at most 25%
     - 0%
     - R9, ``make slvt``
   * - Scan chains
     - at most 400 flops, ``cfg_clk`` apart
     - 24 chains, 293 at most, chain 23 holds the 83 ``cfg_clk`` flops
     - R9, ``make scan-sim``
   * - Static IR drop
     - 3% per rail
     - 1.43% at worst
     - R9, ``signoff``
   * - Power, TT
     - no more than release 1.0's 73.2 mW
     - 72.97 mW, 53.56 of it in the SRAMs
     - R9, ``signoff``
   * - DRC, LVS, routing
     - clean
     - clean
     - R9, ``signoff``
   * - Coverage
     - 90% lines and branches
     - 99.8% lines, 99.2% branches
     - R9, ``signoff``
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 18 of 20
     - R9, ``signoff``

The requirement estimated the block at about 47,000 placed cells. The design
synthesizes to 61,777 cells at its smallest setting, because its four 16x12
complex multipliers alone take 27,686 of them (``doc/spec.rst``, section
Size).

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is the freeze's, and the outline and floorplan are release 1.0's.
Release 1.1 changes the layout:

- The clock tree stage balances the ``clk`` tree after the tree builder, node
  by node from the root, and aims input port registers 10 ps before the mean
  arrival, output port registers 10 ps after it and the memories 15 ps before
  it (``doc/spec.rst``, section Clock tree; ``runs/c2_clock_balance.rst``).
- Hold repair may use the HB delay cells, the route stage sets its hold
  margins by endpoint class from a measurement of its estimate against
  extraction (``runs/t2_hold_classes.rst``), and the scan chains take their
  clock leaves from the latest to the earliest.
- 66 islands of spare cells let the block take a metal-only change
  (``doc/spec.rst`` and ``doc/integration.rst``, sections Spare cells).

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0, run R7
     - Release 1.1, run R9
   * - Commit
     - 024a965
     - 3a2f6a6
   * - ``clk`` setup at SS
     - +19.8 ps
     - +28.3 ps
   * - Hold at FF
     - +7.3 ps
     - +4.6 ps
   * - Hold at port registers, FF, from inputs / to outputs
     - +13.3 / +33.7 ps
     - +12.6 / +42.8 ps
   * - ``llr_tready`` input setup at SS
     - +26.6 ps
     - +105.0 ps
   * - ``clk`` skew, SS / TT / FF
     - 83.5 / 56.9 / 43.3 ps
     - 43.1 / 32.7 / 27.0 ps
   * - Port registers from the mean, SS
     - 48.1 ps
     - 19.7 ps
   * - Hold buffers and delay cells
     - 4,988 (363.6 um²)
     - 1,130 (115.3 um²)
   * - Spare cells
     - none
     - 990 (83.7 um²)
   * - Placed cells, cell area
     - 69,045, 8,675.6 um²
     - 66,416, 8,553.4 um²
   * - Utilization
     - 46.55%
     - 46.17%
   * - Power at TT
     - 73.16 mW
     - 72.97 mW
   * - SRAMs / clock tree / registers / logic / hold cells (mW)
     - 53.56 / 4.36 / 4.98 / 9.33 / 0.94
     - 53.56 / 4.74 / 5.04 / 9.56 / 0.06
   * - Wire length
     - 383,587 um
     - 393,889 um
   * - ``make signoff``
     - 80 minutes, no ECO round
     - one ECO round (19 delay cells, a full reroute of 21 minutes)

The power groups come from ``make power-groups`` on each run's final database
with sign-off's parasitics and activity, and add up to sign-off's total. The
SRAM group holds the kit's Liberty power and the specification's full-rate
figures together, as sign-off counts it.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Run R9's sign-off passed every check in modes ``func`` and ``shift`` at SS,
TT and FF, the die-area goal included, but its ``record`` check, which
compared the new layout with release 1.0's figures in ``runs/signoff.csv``
(wire length 393,889 um against 383,587 um). ``runs/signoff.csv`` was then
written from R9's database by ``signoff run --record``, and ``make signoff``
ran again on the same checkout at commit 9ab1166, reusing every flow stage,
whose inputs had not changed. It ended ``make signoff exit 0``, with
``SIGNOFF PASS fde: 29 passed`` and every own check passing.
``signoff run --release`` on R9's final database then gave ``SIGNOFF PASS``
with nothing open (``runs/r9_release.rst``).

Every one of the project's own checks passed in R9, each with its self-test
failing on its planted fault: the scan shift simulation through all 24 chains
of the final netlist, the four-state reset simulation, the floorplan check,
the clock report (now held to 60 ps of skew and 30 ps at the port registers),
the SLVT share and the hand-off check.

Open items and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

- All timing rests on the SRAMs' typical-only views with a 10% derate, and
  their power on the specification's figures. Every slack, power and IR
  figure is therefore an estimate.
- The GDS holds the SRAMs as empty cells, because the kit has no SRAM layout.
  DRC and LVS judge the standard cells and the routing around them.
- The block has not been timed flat inside the receiver.
- The worst setup path (+28.3 ps) loses about 190 ps to a select net whose
  two chained ``BUFx5`` drive about 60 loads each. A fanout limit on data
  nets would shorten it. It was not made, because the setup bar is met and
  the change needs a new layout.
- The route stage's hold estimate fell short of extraction by 10 ps at the
  1st percentile of the shift paths in R9, so one ECO round (one full
  detailed route) was needed to reach +2 ps.
- The spare islands hold no flip-flops, so a fix that needs a register needs
  a base-layer change.
- With the two trees' means now 2.9 ps apart at SS, the tightest hold from
  ``cfg_clk`` to ``clk`` at FF is +14.5 ps (R7: +26.5 ps), so the chip may let
  the two clock ports differ by 14 ps at most (``doc/integration.rst``,
  section Clocks).

Release 1.2
-----------

Release 1.2 sends every LLR in the range -31 to 31, where release 1.1 sends
the whole range from -32 to 31. An LLR of -32, saturated or exact, leaves as
-31 in QPSK and 16-QAM alike, because the LDPC decoder negates LLRs and a
value of -32 has no positive counterpart. The LLR memory still holds -32, and
every other port, register and cycle behaves as in release 1.1. ``ID`` reads
the same value in both releases, so software cannot tell them apart by
register. ``doc/interface.rst``, section LLR output, gives the range, and
``doc/spec.rst``, section Demapper, the logic.

Release 1.2 is commit 7084cf6, and its figures come from run R10
(``runs/r10_release.rst``). Later commits change only documents and run
records. The make targets and scripts named in this section are found at
commit 7084cf6, from which release 1.2 is rebuilt.

The change is a metal-only ECO on release 1.1's routed database:

- The RTL of record stays release 1.1's. ``eco/llr_saturation.patch`` changes
  bit 0 of each lane at the D input of the ``llr_tdata`` register to
  ``b0 | (b5 & ~(b4 | b3 | b2 | b1))``, with the reference model, its checks
  and the testbench's vector path, and ``make eco-src`` applies it to a copy
  in ``build/eco/src``, where the patched model writes its own vectors. The
  committed RTL, model, vectors and testbench are release 1.1's, so make
  still rebuilds release 1.1 bit for bit.
- ``make eco-layout`` starts from release 1.1's final database as make
  rebuilds it, at release 1.1's 12 threads (now the Makefile's default), and
  stops unless its cells, masters and places hash to
  ``runs/r9_fingerprint.txt``. It rewires 32 spare cells, four in each of the
  eight islands nearest the output registers, and routes only the 96 nets
  whose pins change, with every other net held as fixed special wiring.
  Corner-to-corner gaps that the router cannot see there are patched (section
  Procedure below; ``runs/x1_eco_routing.rst``).
- No cell is added, removed, resized or moved, so the outline, the pins, the
  clock tree and the scan chains are release 1.1's. The new wires lie on M1
  (pin access) to M4 and V1 to V3, and three of the changed nets lose release
  1.1 wires on M5 and M6, with their V4 and V5 vias, so a metal-only change
  from release 1.1 needs new masks for M1 to M6 and V1 to V5. M7 to M9 and V6
  to V9 are unchanged, and sign-off's ``[frozen]`` table holds them to release
  1.1.

.. figure:: ../runs/r10_eco_wires.png
   :alt: Release 1.2's new wires by layer over the cells they join, run R10

   Release 1.2's new wires by layer over the cells they join, run R10: M2
   blue, M3 green, M4 red.

   The picture is drawn by ``make eco-picture`` from run R10's DEF. The
   ``llr_tdata`` registers stand at the right edge, and the eight islands are
   the dark clusters.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1, run R9 (R10 rebuilt it exactly)
     - Release 1.2, run R10
   * - ``clk`` setup at SS
     - +28.3 ps
     - +28.3 ps
   * - Hold at FF, both modes
     - +4.6 ps
     - +5.0 ps
   * - Hold at port registers, FF, from inputs / to outputs
     - +12.6 / +42.8 ps
     - +12.5 / +42.7 ps
   * - ``llr_tdata`` setup at SS, bit 0 / bits 1 to 5, worst lane
     - +268.5 / +259.4 ps
     - +119.4 / +236.9 ps
   * - ``llr_tdata`` hold at FF, worst lane
     - +17.9 ps
     - +23.8 ps
   * - Wire length
     - 393,889 um
     - 395,640 um
   * - Power at TT
     - 72.97 mW
     - 72.97 mW
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 96 (goal: at most 96)
   * - Spare cells used
     -
     - 32 of 990, in 8 of 66 islands
   * - DRC, LVS, routing
     - clean
     - clean

The ``llr_tdata`` figures come from ``flow/eco_llr_lanes.tcl`` on each
release's database, the port-register hold from ``flow/time.sh``, and the
rest from sign-off.

Release 1.2's figures at the ports are release 1.1's within the rounding of
this document, and its port registers stand 19.9 ps from the mean ``clk``
arrival. Bit 0 of the ``llr_tdata`` registers keeps at least +119.4 ps of
setup slack at SS after the spare gates, so the output budget of the LLR link
is unchanged. The other figures of release 1.1, from run R9, hold for release
1.2 as well, because its cells, clock tree and pins are release 1.1's.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

At commit 7084cf6, ``make signoff`` rebuilds release 1.1, builds the ECO on
it, and signs off both: ``signoff/fde.toml`` (``fde``) and
``signoff/fde_eco.toml`` (``fde-eco``, with the same locked limits, the
``[frozen]`` table against release 1.1's database and the goals of no cell
added, removed, resized or moved and at most 96 nets rerouted). It runs the
project's own checks on both final layouts.

In run R10 at commit 7084cf6, ``make signoff`` gave ``SIGNOFF PASS fde: 29
passed`` and ``SIGNOFF PASS fde-eco: 31 passed``, with the goals, the
``[frozen]`` table, equivalence with the resynthesized patched RTL and the
fault on release 1.1's database all passing, and every own check on both
layouts passing. ``signoff run signoff/fde_eco.toml --release`` on the ECO's
database gave ``SIGNOFF PASS fde-eco: 31 passed`` with nothing open. The
first pass of R10, at commit 4b6c7f2, failed only ``fde-eco``'s ``record``,
for want of rows, which were then written from its database with
``--record`` (``runs/r10_release.rst`` gives the sequence). Release 1.1's
stages in R10 were built from an empty folder in the same checkout and
reused by the later passes, because their inputs had not changed.

Hand-off
~~~~~~~~

``make eco-handoff`` collects release 1.2's hand-off in
``build/eco/handoff/``. It holds the same views as release 1.1's
(``doc/integration.rst``, section Deliverables), written from the ECO's final
database, and the patched reference model from ``build/eco/src/model``.
``MANIFEST.txt`` comes from ``flow/handoff_manifest.py --eco``, which names
``flow/eco_llr_finish.tcl`` as the writer of the DEF and the netlist and
marks the model as the committed source with ``eco/llr_saturation.patch``.
``make eco-handoff-check`` reads the hand-off back as ``doc/integration.rst``,
section Hand-off check, describes.

Spares in use
~~~~~~~~~~~~~

Each lane ``L`` (0 to 7) of ``llr_tdata`` takes four spares of one island
``C_R``. Bit ``b`` below is the net that drives the D pin of
``llr_tdata[8L+b]_reg`` in release 1.1.

.. list-table:: Spares of one lane
   :header-rows: 1
   :widths: 24 14 36 26

   * - Spare
     - Master
     - Inputs
     - Output net
   * - ``spare_C_R_nor2_0``
     - ``NOR2x1``
     - A bit 4, B bit 3
     - ``llr_sat_L_upper_zero``
   * - ``spare_C_R_nor2_1``
     - ``NOR2x1``
     - A bit 2, B bit 1
     - ``llr_sat_L_lower_zero``
   * - ``spare_C_R_and2_0``
     - ``AND2x2``
     - A ``llr_sat_L_upper_zero``, B ``llr_sat_L_lower_zero``
     - ``llr_sat_L_zero``
   * - ``spare_C_R_ao22_0``
     - ``AO22x1``
     - A1 bit 5, A2 ``llr_sat_L_zero``, B1 bit 0, B2 the island's tie-high
       net ``spare_C_R_hi``
     - ``llr_sat_L_bit0``, to the D pin of ``llr_tdata[8L]_reg``

An island holds one AND2, so each lane takes an island of its own. The flow
reads the setup slack into each lane's registers at SS on release 1.1 and
gives the lanes with the least slack the nearest free islands, because a far
island adds wire and three gate levels to the lane's path. The registers
stand near x 183 to 198 um and y 61 to 66 um. Distances are Manhattan, from
the center of the lanes' registers to the island.

.. list-table:: Lanes and islands
   :header-rows: 1
   :widths: 14 40 20 26

   * - Lane
     - Setup slack at SS, release 1.1 (ps)
     - Island
     - Distance (um)
   * - 0
     - 309.2
     - 7_2
     - 37.4
   * - 1
     - 272.5
     - 8_1
     - 35.2
   * - 2
     - 268.5
     - 7_3
     - 28.2
   * - 3
     - 267.2
     - 8_2
     - 15.2
   * - 4
     - 259.4
     - 8_3
     - 5.9
   * - 5
     - 323.0
     - 8_0
     - 55.2
   * - 6
     - 379.6
     - 7_1
     - 57.4
   * - 7
     - 368.3
     - 6_3
     - 55.9

The change uses 32 spares, four in each of the eight islands, and 958 of the
990 remain. The eight islands keep their XOR2, second AO22, two NAND2, OR2,
four INV and ties, and the other 58 islands are untouched. None of the eight
has a NOR2 or an AND2 left, so a later fix near the LLR output that needs one
must reach beyond them.

Procedure
~~~~~~~~~

``make eco-layout`` runs the ECO on release 1.1's final database in
``build/fde`` and writes release 1.2's in ``build/eco/fde``, with a log of
each step in ``build/eco/fde/logs``. ``make signoff`` builds release 1.1,
then release 1.2, and signs off both. The steps are:

#. ``flow/eco_llr.tcl`` reads release 1.1's database and stops with "the
   start is not release 1.1" unless its cells, masters, places and
   orientations hash to ``runs/r9_fingerprint.txt``, which
   ``make eco-fingerprint`` writes from release 1.1's database.
#. It reads release 1.1's SPEF and times the D pins of each lane's registers
   at SS.
#. It finds the free islands by query, those whose NOR2s, AND2 and first AO22
   have an open output and their inputs on the island's tie nets, and
   assigns them to the lanes.
#. It lifts ``dont_touch`` from the spares and the island's tie nets, rewires
   the four spares, moves the D pin of the lane's bit-0 register to the AO22
   output and sets ``dont_touch`` again.
#. It takes the wires off the 96 nets whose pins changed and off any net
   listed in ``eco/pin_access_nets.txt``, and writes the edited database and
   DEF.
#. ``flow/eco_llr_route.sh`` then routes in rounds. In each round
   ``flow/eco_llr_hold.py hold`` writes a scratch DEF in which every routed
   net but the open ones is special wiring, with its wires, patches and vias
   as fixed shapes. ``flow/eco_llr_route.tcl`` routes the open nets on M2 to
   M4, a global route and then a detailed route, and stops unless the
   detailed route ends with 0 violations and no antenna violation.
   ``flow/eco_llr_hold.py splice`` copies their wires into the DEF.
#. ``flow/eco_llr_finish.tcl`` reads the spliced DEF, checks the fingerprint
   again, so that no cell was added, removed or moved, checks antennas and
   open nets, and writes ``6_final.odb``, the DEF and the netlist. It also
   checks the routing rules around the changed nets with the router's own
   checker (``drt::check_drc``), because the router does not apply M3's
   corner-to-corner spacing (20 nm) against special wiring. A violation
   between a changed net and another sends that changed net into the next
   round, alone among held nets, with the violation's place blocked. The
   rounds end when no such violation is left, and fail after five.
#. Extraction runs in a session of its own (``flow/extract.tcl``).
   ``flow/eco_llr_nets.py`` compares the nets and layers with release 1.1's
   DEF, and ``flow/time.sh`` times the result at SS and FF.
#. ``make eco-gds`` streams the GDS from the DEF.

The changed nets are not routed in place, because a ``detailed_route`` of
the whole routed database after the edit started a full first pass over the
die. It stood at 361 violations at 40% of that pass and 764 at 80%, used
about 24 GB and would have rerouted nets that the change does not touch. It
ended when the machine ran out of memory beside another run, so its final
count is unknown. With every other net held as special wiring the router
needed about two minutes and 3 GB and changed only the 96 nets. Use the
same procedure for any later metal-only change.

Release 2.0
-----------

Release 2.0 of ``fde`` is commit df52e55, the 1.0 GHz grade, now withdrawn
(section Release 3.0). Its figures come
from run R14, ``make signoff`` on a clean checkout of that commit with an empty
build folder and HOME, which gave ``SIGNOFF PASS fde: 29 passed`` with every
one of the project's own checks and self-tests passing, and
``signoff run signoff/fde.toml --release`` on the same build then passed with
nothing open (``runs/r14_release.rst``).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - ``clk`` setup, routed, SS 0.63 V 100 C, 5% OCV
     - 1.0 ns, and at least release 1.0's +19.8 ps
     - +49.4 ps slack
     - R14, ``signoff``
   * - ``cfg_clk`` setup, routed, SS
     - 2.0 ns
     - +536.9 ps slack
     - R14, ``signoff``
   * - Hold, routed, FF, modes ``func`` and ``shift``
     - at least +2 ps
     - +6.1 ps
     - R14, ``signoff``
   * - Hold at the port registers, FF
     - at least +5 ps
     - +8.8 ps from input ports, +42.2 ps to output ports
     - R14, ``flow/time.sh``
   * - Hold between ``clk`` and ``cfg_clk``, FF, with 38 ps of uncertainty
     - at least +5 ps each way
     - +21.3 ps from ``cfg_clk`` to ``clk``, +16.3 ps from ``clk`` to ``cfg_clk``
     - R14, ``make interclock-report``
   * - Mean insertion delays of ``clk`` and ``cfg_clk``
     - within 10 ps at SS
     - 278.4 and 271.4 ps (7.0 apart); TT 4.8, FF 5.6 apart
     - R14, ``make clock-report``
   * - ``clk`` skew, register and memory clock pins
     - at most 60 ps at SS
     - 50.3 ps at SS, 39.5 at TT, 35.2 at FF
     - R14, ``make clock-report``
   * - Port registers from the mean ``clk`` arrival
     - within 30 ps at every corner
     - 24.9 ps at SS, 21.1 at TT, 20.1 at FF
     - R14, ``make clock-report``
   * - Clock-pin slew
     - at most 60 ps at TT
     - 37.5 ps at TT, 50.7 ps at SS
     - R14, ``make clock-report``
   * - Hold buffers and delay cells
     - at most 1,500
     - 1,073 (109.5 um²), none added by the ECO stage
     - R14, ``make size-layout``
   * - Spare cells
     - about 1% of the cell area, a spare of each kind within 25 um
     - 660 cells in 44 islands, 55.8 um² (0.98%), 24.1 um at most
     - R14, floorplan
   * - Utilization, every placed cell but fill with the macros
     - 46% within a point
     - 45.23%
     - R14, ``signoff``
   * - Die area
     - 26,950 to 27,230 um² (goal)
     - 27,090 um², 183.762 x 147.420 um
     - R14, ``signoff``
   * - Power, TT, sustained workload
     - at most release 1.1's 72.97 mW
     - 68.80 mW, 53.54 of it in the SRAMs
     - R14, ``signoff``
   * - Static IR drop
     - at most 3% per rail
     - 1.60% at worst
     - R14, ``signoff``
   * - SLVT share
     - at most 25%
     - 0%
     - R14, ``make slvt``
   * - Throughput
     - at most 600 cycles a block
     - 512
     - R14, bench run ``test=workload``
   * - Latency
     - at most 700 cycles
     - 640
     - R14, bench run ``test=workload``
   * - DRC, LVS, routing
     - clean
     - 0 DRC and 0 router violations, LVS passed
     - R14, ``signoff``
   * - Scan chains
     - at most 400 flops, ``cfg_clk`` apart
     - 24 chains, 238 at most, chain 23 holds the 83 ``cfg_clk`` flops
     - R14, ``make scan-sim``
   * - Coverage
     - 90% of lines and branches
     - 99.76% of lines, 99.72% of branches
     - R14, ``signoff``
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 19 of 20
     - R14, ``signoff``


Every figure rests on the SRAMs' typical-only views (derated by 10% for
timing), so every slack, power and IR figure is an estimate.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, run R9
     - Release 2.0, run R14
   * - Synthesized cells, area (``make synth``)
     - 61,777, 7,374.5 um²
     - 38,634, 4,803.7 um²
   * - Complex multipliers, four, flat netlist (``make size-report``)
     - 27,686 cells, 3,187.0 um²
     - 12,977 cells, 1,560.0 um² (run R11)
   * - Weight unit, flat netlist
     - 14,211 cells, 1,656.3 um²
     - 5,534 cells, 685.1 um² (run R11)
   * - Rows, core
     - 594, 200.286 x 160.380 um
     - 538, 181.602 x 145.260 um (1.250:1)
   * - Die
     - 32,906 um²
     - 27,090 um²
   * - Routed cells, cell area
     - 66,416, 8,553.4 um²
     - 42,175, 5,677.3 um² (and 3,812 taps)
   * - Utilization
     - 46.17%
     - 45.23%
   * - ``clk`` setup at SS
     - +28.3 ps
     - +49.4 ps
   * - Hold at FF, both modes
     - +4.6 ps
     - +6.1 ps
   * - Hold between the clocks at FF, ``cfg_clk`` to ``clk`` / ``clk`` to ``cfg_clk``
     - +14.5 / +35.3 ps with 8 ps of uncertainty
     - +21.3 / +16.3 ps with 38 ps
   * - Mean insertion delays at SS, ``clk`` / ``cfg_clk``
     - 289.6 / 286.7 ps
     - 278.4 / 271.4 ps
   * - ``clk`` skew at SS
     - 43.1 ps
     - 50.3 ps
   * - Hold buffers and delay cells
     - 1,130
     - 1,073
   * - Spare cells
     - 990 in 66 islands (0.98%)
     - 660 in 44 islands (0.98%)
   * - Wire length
     - 393,889 um
     - 301,981 um
   * - Power at TT on the workload
     - 72.97 mW
     - 68.80 mW
   * - Static IR drop
     - 1.43%
     - 1.60%
   * - LLRs sent
     - -32 to 31 (release 1.2: -31 to 31)
     - -31 to 31
   * - Block cycles, latency
     - 512, 640
     - 512, 640
   * - ``make signoff``
     - 94 minutes, one ECO round
     - 64 minutes, no ECO round


Release 1.1's figures come from run R9 at commit 3a2f6a6
(``doc/releases.rst``). Release 2.0 keeps the function, formats, ports,
clocks, modes, memories and sign-off names of release 1.2. What changed:

- The LLR saturation of release 1.2 is in the RTL of record: a lane of -32
  leaves as -31 at the D inputs of ``llr_tdata`` (``doc/interface.rst``, section
  LLR output).
- The four complex multipliers recode the factor radix-4 Booth, six rows a
  real product, compressed to a registered sum and carry in the first stage
  (``doc/spec.rst``, section Butterfly; ``runs/s1_area_recovery.rst``).
  ``make cmul-test`` checks both the four- and three-product forms against the
  plain product. It found that releases 1.0 to 1.2 saturate a product of the
  weight -2048 - 2048j and the sample -32768 - 32768j to -32768 instead of
  +32767, which the Booth multiplier does not.
- Synthesis maps full adders to FAx1.
- The weight unit runs every product of a bin on one Booth multiplier,
  divides two bits a cycle in one reciprocal stage and sums the threshold per
  bin (``doc/spec.rst``, section Weights). A set now takes effect after 2,079
  to 2,080 cycles, 11 fewer than in release 1.1 (bench run ``test=headers``).
- The write network's selects are registered per lane from the stage-7
  token, 24 flops that synthesis keeps. The engine's read-to-write latency
  stays 10, and an assertion requires every engine bank write to fall on a
  phase-0 cycle (``make phase-selftest`` shows it firing at a latency of 11).
- The functional constraints add 30 ps of setup and hold uncertainty between
  ``clk`` and ``cfg_clk`` in both directions, so the chip may skew the two clock
  ports by 30 ps either way (``doc/integration.rst``, section Clocks).
- The outline is 538 rows of 3,363 sites, derived from the recovered netlist
  at 46% and 1.25:1, with eight by six spare islands (``flow/floorplan.tcl``,
  ``runs/r12_spares.rst``).
- The clock stage delays ``cfg_clk`` to 17 ps under ``clk``'s mean latency, one
  buffer at a time judged by the mean of all 83 ``cfg_clk`` registers, and the
  route and ECO stages repair hold between the clocks to +5 ps
  (``runs/r13_clock_balance.rst``).

Worst paths and a faster speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path at SS (+49.4 ps) runs from ``u_engine.factor[6]_reg``
through the Booth decode of the factor into the first multiplier's partial
product rows and four levels of FAx1 to ``u_engine.g_cmul[0].u_cmul.im_sum[12]_reg``.
The decode's XOR2 drives 14 loads, and an AND2x2 drives 17, one of them a
BUFx2 that drives 17 row multiplexers more. The decode takes 275 ps of the
869 ps from the launch clock pin to the D pin, and the row multiplexer and
compression 522 ps. The launch clock passes the factor register's clock
gate and arrives 293.3 ps after the edge, 35.7 ps after the capture clock.

The worst hold path at FF (+6.1 ps, in both modes) runs from
``eng_wr_data[103]_reg`` through an inverter and an AO21 to
``u_bank1.u_macro/wdata_in[39]``, against the SRAM view's 50 ps hold time.

A faster speed grade would start at the multipliers' first stage, as run R11's
worst path did too (an OA21x2 driving 21 row multiplexers through a BUFx3,
with its launch clock 52 ps after its capture clock). Registering the Booth
digits' selects in the factor register, one copy per group of rows, takes the
decode and its fanout off the path. Clocking the factor register's gate
earlier, or taking it off the gated branch, recovers the launch clock's late
arrival. Below that, the row compression's four FAx1 levels and the XOR2
and inverters between them set the stage's floor. Release 2.0 does none of
this, because 1.0 GHz is met with +49.4 ps. Release 3.0 registers the selects
and drops the factor register's gate (the README, section Release 3.0, the 1.2 GHz
grade).

Closed and open in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed in release 2.0: the area recovery in the multipliers and the weight
unit, the RTL freeze, the LLR saturation in the RTL, the registered write
selects, the inter-clock allowance, the outline at 46% on a legal row count
with its locked die-area window, spare islands at 1%, the balance of the two
clock trees within 10 ps at every corner, hold between the clocks at +5 ps
with no ECO round, the recorded figures (``runs/signoff.csv``, from run R13)
and the release run.

Open, or resting on estimates:

* All timing, power and IR figures rest on the SRAMs' typical-only views and
  are estimates.
* The GDS holds the SRAMs as empty cells, because the kit has no SRAM layout.
  DRC and LVS judge the standard cells and the routing around them.
* The block has not been timed flat inside the receiver.
* Two mutants survive and cannot be caught by any bench: one marks a slot as
  filling in a state that nothing reads, the other enables extra reads of
  the channel memory whose data is never used (``tests/cases/README.md``,
  section Slot backpressure).
* The spare islands hold no flip-flops, so a fix that needs a register needs
  a base-layer change.
* Utilization is 45.23%, inside the window of 46% within a point but near its
  lower edge, because the outline was fixed before the final cell area was
  known and the next legal row count (530) gives a die outside the locked
  window.

Release 3.0
-----------

Release 3.0, the first 1.2 GHz grade, is commit c964844, signed off by its
release run R22 (``runs/r21_release.rst``). It is withdrawn. Its weight unit
added the threshold's rounding constant to the 36-bit sum ``s * M`` in 36
bits, so a channel set whose threshold rounds to 1,024 got ``T = 0``.
Release 3.1 mends that addition and is otherwise release 3.0's design
(``runs/r23_threshold_release.rst``). Release 2.0 has the same fault and is
withdrawn as well, so a chip at 1.0 GHz takes release 3.1.

Rebuilding releases 1.0 to 3.1
------------------------------

Each release is rebuilt by ``make signoff`` at its own commit, in a clean
checkout with ``build/`` linked to an empty folder. The command rebuilds the
layout to GDS and the hand-off, then runs ``signoff`` and the project's own
checks. A release's sign-off is repeated only against the limits it was
signed with, which its commit holds in ``signoff/fde.limits.toml``, so leave
that file as the commit has it. The locked limits have since changed, for
release 2.0 and again for release 3.0's 1.2 GHz periods and scaled memory
powers, so ``signoff``'s ``lock`` check, which compares the checkout with the
current lock, fails at an earlier commit, and that failure says only that the
limits moved. The commits of releases 3.0 and 3.1 hold the current limits. Copying today's limits into an old checkout would judge it
against the 1.2 GHz grade's clocks instead. In a checkout with no locked
files beside it, ``lock`` is not applicable and every other check still
judges the commit's own limits.

.. list-table:: Rebuilding each release
   :header-rows: 1
   :widths: 10 10 30 50

   * - Release
     - Commit
     - Command at that commit
     - What it rebuilds
   * - 3.1
     - 7a8fe02
     - ``make signoff`` (12 threads and 8 sign-off jobs by default)
     - Release 3.1's layout, hand-off and sign-off at 1.2 GHz (run R26)
   * - 3.0, withdrawn
     - c964844
     - ``make signoff`` (12 threads and 8 sign-off jobs by default)
     - Release 3.0's layout, hand-off and sign-off at 1.2 GHz (run R22)
   * - 2.0, withdrawn
     - df52e55
     - ``make signoff`` (12 threads and 8 sign-off jobs by default)
     - Release 2.0's layout, hand-off and sign-off at 1.0 GHz (run R14, 64
       minutes)
   * - 1.2
     - 7084cf6
     - ``make signoff`` (12 threads by default)
     - Release 1.1 to its fingerprint (``runs/r9_fingerprint.txt``), then the
       metal-only ECO on it, both hand-offs, and sign-off of ``fde`` and
       ``fde-eco`` (run R10)
   * - 1.1
     - 9ab1166
     - ``make signoff NUM_THREADS=12 SIGNOFF_JOBS=10``
     - Release 1.1's layout and hand-off. Run R9 took 94 minutes, and run R10
       rebuilt it into the same database, DEF and fingerprint
   * - 1.0
     - 024a965
     - ``make signoff NUM_THREADS=12 SIGNOFF_JOBS=10``
     - Release 1.0's layout and hand-off. Run R7 took 80 minutes

Placement follows the thread count, so a release repeats exactly only at the
count it was built with. ``signoff``'s ``record`` check compares a run with
``runs/signoff.csv`` of the same checkout, so each release compares with its
own figures.
