R10: release 1.2, the metal-only ECO on a rebuilt release 1.1
=============================================================

Run R10 is ``make signoff`` with the Makefile's defaults (12 threads) and 10
sign-off jobs, in a clean checkout with an empty HOME and an empty build
folder. The flow stages of release 1.1 were built there first, by
``make signoff NUM_THREADS=12`` at commit c2cad3b, which was stopped once its
hand-off was written. The checkout was then moved to commit 4b6c7f2, where
``make signoff`` reused those stages, whose inputs had not changed, and built
the ECO, its hand-off and both sign-offs. (A start at commit 75b97b2, before
the corner check below existed, was stopped in its ECO views.) The run was then repeated at the
release commit, once ``fde-eco`` had its rows in ``runs/signoff.csv`` (see
Sign-off below).

Release 1.1 rebuilt
-------------------

The rebuilt release 1.1 equals run R9's exactly: ``6_final.def`` is byte for
byte R9's, and the ECO's start check printed::

  eco: the start matches release 1.1, 189531 cells, sha256 4b9d322e4f89fc55e5c6b8866b49ad20b83b521b07015ac4156a998fb81b8bb9

Its ECO stage repaired hold as R9's did (round 0 at -4.84 ps, the same
figures to the last digit), and its sign-off gave
``SIGNOFF PASS fde: 29 passed``, with the record check passing against R9's
rows. Every own check of release 1.1 passed with its self-test.

The ECO
-------

The edit read the lanes' slack at SS on release 1.1, took the eight nearest
islands for the lanes with the least slack first, rewired 32 spares and took
the wires off 96 nets. The routing step held every other net as special
wiring and routed those 96 on M2 to M4, then patched the corner gaps that
the router does not see against held wiring::

  [INFO GRT-0014] Routed nets: 96
  [INFO DRT-0199]   Number of violations = 176.
  [INFO DRT-0199]   Number of violations = 17.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  eco_llr_finish: 13 rule violations that involve a changed net
  eco_llr_hold: 13 patches on 8 nets
  eco_llr_finish: 0 rule violations that involve a changed net
  eco_llr_route: clean after 1 patch rounds

The step took 238 s; the whole ECO from the edit to the GDS took under ten
minutes. The comparison with release 1.1's DEF (``flow/eco_llr_nets.py``)::

  eco_llr_nets: nets added 32
  eco_llr_nets: nets with changed pins 64
  eco_llr_nets: nets with changed wires 64
  eco_llr_nets: layer M1 changed by 96 nets
  eco_llr_nets: layer M2 changed by 96 nets
  eco_llr_nets: layer M3 changed by 93 nets
  eco_llr_nets: layer M4 changed by 58 nets
  eco_llr_nets: layer M5 changed by 3 nets
  eco_llr_nets: layer M6 changed by 3 nets

The 64 are the eight lanes' six lane nets and the eight islands' two tie nets,
and the 32 added are the four new nets of each lane. M5, M6, V4 and V5 change
only where three lane nets (``_000719_``, ``_000720_`` and ``_000752_``) lose
release 1.1 wires. M7 to M9 and V6 to V9 are release 1.1's.

.. image:: r10_eco_wires.png

The picture (``make eco-picture``) shows the new wires by layer (M2 blue, M3
green, M4 red, M5 orange) over the cells they join. The ``llr_tdata``
registers stand at the right edge, near 183 to 198 um by 61 to 66 um, and the
eight islands are the dark clusters, from 8_3 beside the registers to 7_1,
8_0 and 6_3 about 55 um away.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Lane
     - Island
     - Distance (um)
     - Spares
   * - 4
     - 8_3
     - 5.9
     - ``nor2_0``, ``nor2_1``, ``and2_0``, ``ao22_0``
   * - 3
     - 8_2
     - 15.2
     - the same four
   * - 2
     - 7_3
     - 28.2
     - the same four
   * - 1
     - 8_1
     - 35.2
     - the same four
   * - 0
     - 7_2
     - 37.4
     - the same four
   * - 5
     - 8_0
     - 55.2
     - the same four
   * - 7
     - 6_3
     - 55.9
     - the same four
   * - 6
     - 7_1
     - 57.4
     - the same four

Release 1.1 against release 1.2
-------------------------------

Sign-off figures of ``fde`` and ``fde-eco`` in R10, except where the row names
the flow's own timing (``flow/time.sh``) or the lane timing
(``flow/eco_llr_lanes.tcl``, on each release's database and SPEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS (worst, ``eng_wr_data[39]``)
     - +28.3 ps
     - +28.3 ps
   * - Hold at FF, both modes
     - +4.6 ps
     - +5.0 ps
   * - Hold at the port registers, FF, from inputs / to outputs (flow)
     - +12.6 / +42.8 ps
     - +12.5 / +42.7 ps
   * - ``llr_tdata`` bit 0 setup at SS, worst lane (lanes)
     - +268.5 ps (lane 2)
     - +119.4 ps (lane 2)
   * - ``llr_tdata`` bits 1 to 5 setup at SS, worst lane (lanes)
     - +259.4 ps (lane 4)
     - +236.9 ps (lane 1)
   * - ``llr_tdata`` hold at FF, worst lane (lanes)
     - +17.9 ps (lane 3, bits 1 to 5)
     - +23.8 ps (lane 4, bits 1 to 5)
   * - Port registers from the mean ``clk`` arrival
     - 19.7 ps
     - 19.9 ps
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
     - 96 (goal at most 96)
   * - DRC
     - clean (35,232 stock markers)
     - clean (35,230 stock markers)
   * - LVS, routing
     - clean
     - clean
   * - Placed cells, cell area, utilization
     - 66,416, 8,553.4 um², 46.17%
     - the same

Every lane's bit 0 loses 110 to 260 ps of setup slack to the spare gates and
their wires, and keeps at least +119 ps; its other bits lose 10 to 50 ps to
the new loads. The new wires add 1,750 um, and power rises by 0.008 mW.

Sign-off
--------

``fde``: ``SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``.

``fde-eco`` at commit 4b6c7f2: ``SIGNOFF FAIL fde-eco (not signed off): 30
passed; failed: record``, with ``runs/signoff.csv has no row for fde-eco``,
as expected for its first run. Among the 30, ``frozen`` passed its 13 items
(ports, pins, pin order, outline, base layers, clock tree, and the layers M7
to M9 and V6 to V9), ``goals`` its 9 (cells added, removed, resized and moved
0, nets rerouted 96), ``equiv`` proved the final netlist against the
resynthesized patched RTL, ``gatesim`` ran the patched bench on that netlist
and the final one, and ``faults`` saw the bench fail in gate simulation with
release 1.1's database in place of the ECO's. ``fde-eco`` was then recorded
with ``signoff run signoff/fde_eco.toml --only
size,placement,routing,power,slack,constrained,exceptions,bench --record``
on R10's database.

``make signoff`` was then run again at commit 7084cf6 (R10's second pass),
which rebuilt the ECO, because ``flow/eco_llr_finish.tcl`` had changed (see
below), and reused release 1.1's stages. The ECO came out the same, with the
same 13 patches, and both sign-offs passed::

  SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fde-eco: 31 passed; not applicable: antenna, rebuilt, levels

``signoff run signoff/fde_eco.toml --release`` on that database::

  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       1 of 1 items passed, 498 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS fde-eco: 31 passed; not applicable: antenna, rebuilt, levels

Own checks on release 1.2's layout, in R10: the floorplan check failed one
item, ``FAIL routing_layer the flow routes signals up to unset``, because the
ECO's final database is read from a DEF, which holds no routing layer
settings. ``flow/eco_llr_finish.tcl`` now sets release 1.1's again before it
writes the database (``PASS routing_layer the flow routes signals up to M7``
on the same layout), and the second pass passed it. The others passed: the
scan shift simulation through all 24 chains of the ECO's netlist, the four-state reset simulation on the
patched RTL, the clock report, the floorplan check, the SLVT share and the
hand-off check of ``build/eco/handoff``, and the ECO's own checks: the
patched model's checks, the count of lanes of -32 (7,319 and 3,633 in release
1.1's vectors, none in the patched ones) with its self-test, and the start
check's self-test, which moved ``_058375_`` by one site and saw the ECO stop
with "the start is not release 1.1".

Not checked: the block was not timed flat inside the receiver, and every
timing and power figure rests on the SRAMs' typical-only views and is an
estimate.
