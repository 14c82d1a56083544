X1 to X4: routing the release 1.2 ECO
=====================================

Release 1.2 rewires 32 spare cells on release 1.1's routed database (run R9)
and must leave every other wire as it is. Each run below started from R9's
final database (fingerprint in ``runs/r9_fingerprint.txt``), made the same
edit with ``flow/eco_llr.tcl`` and took the wires off the same 96 nets: the
six lane nets of each of the eight lanes, the four new nets of each lane and
the two tie nets of each island. They differ only in how those nets were
routed.

X1: detailed routing in place
-----------------------------

The first form followed the route stage: ``global_route -start_incremental``
before the edit, ``-end_incremental`` after it, then ``detailed_route`` on the
whole database, on 4 threads. The router began a complete first pass over the
die rather than a pass over the changed nets::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 40% with 361 violations.
      elapsed time = 00:05:29, memory = 23981.45 (MB).
      Completing 80% with 764 violations.
      elapsed time = 00:15:07, memory = 24110.50 (MB).

At 24 GB it ran beside the release 1.1 rebuild's own detailed route (27 GB),
and the kernel stopped it when memory ran out (exit 137), so its final count
and the number of nets it rerouted were not reached. A pass of that kind
rips up and routes again the nets in every region it works on, which is what
R6's ECO met (557 violations in the first pass, then DRT-1231 on an untouched
scan enable pin), so no further run was made in this form.

X2: the other nets held as special wiring
-----------------------------------------

The edit session writes the edited database and DEF with the 96 nets open.
``flow/eco_llr_hold.py hold`` then moves every other routed net into
``SPECIALNETS``, with its wires, patches and vias as fixed shapes, and a
scratch session (``flow/eco_llr_route.tcl``) reads that DEF, routes globally
and in detail, and writes it back. Only the 96 nets are regular there, so
nothing else can move. ``flow/eco_llr_hold.py splice`` copies their wires
into the edited DEF, and ``flow/eco_llr_finish.tcl`` writes the final
database from it. Routed on M2 to M7::

  [INFO GRT-0014] Routed nets: 96
  [INFO GRT-0018] Total wirelength: 2321 um
  [INFO DRT-0199]   Number of violations = 167.
  [INFO DRT-0199]   Number of violations = 16.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.

The detailed route took two minutes and 3 GB. ``flow/eco_llr_nets.py``
compared the final DEF with R9's: 32 nets added, 64 nets with changed pins
and wires, no other net changed, and shapes changed on M1 to M6 and V1 to V5.

X3: new wires on M2 to M4
-------------------------

X3 is X2 with ``set_routing_layers -signal M2-M4`` in the scratch session, so
that the new wires stay off M5 and above. It also routed clean (176, 17, 2
and 0 violations) and changed the same 96 nets. M5 and M6 still change,
because three of the lane nets (``_000719_``, ``_000720_`` and ``_000752_``)
lose release 1.1 wires there, with V4 and V5. M7 to M9 and V6 to V9 are
unchanged in both. X3's form is the one the flow keeps.

.. list-table::
   :header-rows: 1

   * - Figure, own timing (``flow/time.sh``)
     - R9 (release 1.1)
     - X2
     - X3
   * - Setup at SS
     - +28.25 ps
     - +28.25 ps
     - +28.25 ps
   * - Hold at FF
     - +4.58 ps
     - +4.97 ps
     - +5.01 ps
   * - Hold from input ports, FF
     - +12.64 ps
     - +11.55 ps
     - +12.51 ps
   * - Hold to output ports, FF
     - +42.76 ps
     - +43.61 ps
     - +42.71 ps
   * - Nets changed
     - 
     - 96
     - 96
   * - Layers changed
     - 
     - M1 to M6, V1 to V5
     - M1 to M6, V1 to V5 (M5, M6, V4 and V5 by removals on 3 nets)

The worst paths are the same as R9's. The hold figures move because the new
wires change the coupling of nets near the output stage (1,296 nets that the
ECO does not touch differ in total capacitance from a fresh extraction of
R9, by 1.4 fF at most).

Slack into the ``llr_tdata`` registers at SS, worst of each lane's bit 0 and
of its bits 1 to 5, own STA (``flow/eco_llr_lanes.tcl``) on R9 and X3:

.. list-table::
   :header-rows: 1

   * - Lane
     - Island
     - Bit 0, R9
     - Bit 0, X3
     - Bits 1 to 5, R9
     - Bits 1 to 5, X3
   * - 0
     - 7_2
     - +309.2 ps
     - +175.1 ps
     - +309.6 ps
     - +285.9 ps
   * - 1
     - 8_1
     - +322.2 ps
     - +174.5 ps
     - +272.5 ps
     - +236.9 ps
   * - 2
     - 7_3
     - +268.5 ps
     - +119.4 ps
     - +275.5 ps
     - +239.6 ps
   * - 3
     - 8_2
     - +272.3 ps
     - +164.1 ps
     - +267.2 ps
     - +248.4 ps
   * - 4
     - 8_3
     - +359.3 ps
     - +169.8 ps
     - +259.4 ps
     - +248.9 ps
   * - 5
     - 8_0
     - +381.2 ps
     - +157.7 ps
     - +323.0 ps
     - +280.8 ps
   * - 6
     - 7_1
     - +429.1 ps
     - +199.8 ps
     - +379.6 ps
     - +329.8 ps
   * - 7
     - 6_3
     - +397.5 ps
     - +141.6 ps
     - +368.3 ps
     - +318.8 ps

Each lane's bit 0 now passes the spare gates and loses 110 to 260 ps, and
its other bits lose 10 to 50 ps to the new loads. The smallest figure,
+119.4 ps on lane 2, leaves the lanes far from the block's worst path.

Sign-off on X3's layout
-----------------------

``signoff run signoff/fde_eco.toml --only logic,layout,decks,timing,goals,gatesim``
on X3's layout passed frozen (13 of 13, ``nets_rerouted`` 96, no cell
added, removed, resized or moved), equiv, rtl, gatesim, slack, LVS and the
rest, but failed routing and DRC::

  FAIL  routing      5 of 6 items passed
        fail rules/Corner_Spacing/M3: 13 ... _000589_ and _000773_ at 173.943 63.581 um,
        _000763_ and _031668_ at 167.895 51.541 um, ...
  FAIL  drc          3 of 4 items passed
        fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm'
        at (173.94, 63.58) in fde, (182.30, 62.24) in fde; stock blocks have none

(goals failed only because the run left the bench out, so its figures were
missing.) Every violation lies between the end of a new M3 wire and the end
of a held one on the next track, 0 to 3 nm apart in y where M3's
corner-to-corner rule wants 20 nm. The router applies that rule against
regular wires but not against special wiring, so it could not see them.
Writing the held wires as special paths rather than rectangles changed
nothing (the same 13).

X4: patch the corner gaps
-------------------------

The final database is now checked around the changed nets with the router's
own checker (``drt::check_drc`` in ``flow/eco_llr_finish.tcl``), with every
net regular, and each violation between a changed net and another is patched
by ``flow/eco_llr_hold.py patch``: the changed net's shape at the corner grows
across the gap and 4 nm past the other corner, so that the two ends run side
by side at the normal 18 nm spacing. Routing again with the violations' places
blocked was tried first and did not converge, because each new route met
other held corners: rerouting all 96 nets gave 13, 2 and 1 violations in
three rounds, and rerouting only the violating nets gave 13, then 8. On X3's layout one
patch round (13 patches on 8 nets, all on M3) left no violation::

  eco_llr_finish: 13 rule violations that involve a changed net
  eco_llr_hold: 13 patches on 8 nets
  eco_llr_finish: 0 rule violations that involve a changed net

The release run of the ECO, with this step, is recorded in
``runs/r10_release.rst``.
