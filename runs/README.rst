Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup
slack on ``clk`` at SS (0.63 V, 100 C) in mode ``func`` with 5% derates, 10% on
the SRAMs and the specification's uncertainty. Hold is at FF. Before the clock
tree, clocks are ideal, so hold figures there are indicative only. Runs up
to R14 time ``clk`` at 1.0 ns, and runs from R15 on at 0.833 ns, the 1.2 GHz
grade of releases 3.0 and 3.1. Every figure rests on the typical-only SRAM views and
is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `P1 <p1_first_placement.rst>`_
     - d64e417, ``WEIGHT_CYCLES`` 4
     - placement
     - +67.3
     - 0
     - -12.5 (ideal clocks)
     - not routed
     - not routed
     - 64,348
     - 8,108
   * - `P2 <p2_weight_cycles_8.rst>`_
     - 9e91805, ``WEIGHT_CYCLES`` 8
     - placement
     - +62.5
     - 0
     - -12.6 (ideal clocks)
     - not routed
     - not routed
     - 62,607
     - 8,007
   * - `P3 <p3_speed_script.rst>`_
     - 8d5cf1f, ABC speed script
     - placement
     - -180.0
     - -33,047
     - -12.3 (ideal clocks)
     - not routed
     - not routed
     - 59,101
     - 7,835
   * - `R1 <r1_first_full_pass.rst>`_
     - 4696683, ``WEIGHT_CYCLES`` 8
     - GDS and sign-off
     - +38.6
     - 0
     - -0.5
     - 0
     - 0
     - 70,150
     - 8,673
   * - `R2 <r2_post_route_repair.rst>`_
     - 4696683, ``WEIGHT_CYCLES`` 8
     - GDS and sign-off
     - +35.4
     - 0
     - -0.8
     - 0
     - 0
     - 71,081
     - 8,748
   * - `R3 <r4_make_signoff.rst>`_
     - 4696683, ``WEIGHT_CYCLES`` 8
     - GDS and sign-off
     - +35.3
     - 0
     - +8.6
     - 0
     - 0
     - 71,855
     - 8,805
   * - `R4 <r4_make_signoff.rst>`_, ``make signoff``, clean checkout of 334eb98
     - 4696683, ``WEIGHT_CYCLES`` 8
     - GDS and sign-off, SIGNOFF PASS
     - +35.3
     - 0
     - +8.6
     - 0
     - 0
     - 71,855
     - 8,805
   * - `C1 <c1_scan_restitch.rst>`_, chains restitched by clock leaf
     - 4696683, ``WEIGHT_CYCLES`` 8
     - clock tree
     - +3.9
     - 0
     - +13.2
     - not routed
     - not routed
     - 67,275
     - 8,462
   * - `R5 <r5_restitch_release.rst>`_, ``make signoff``, clean checkout of 29b57be
     - 4696683, ``WEIGHT_CYCLES`` 8
     - GDS and sign-off, SIGNOFF PASS
     - +18.1
     - 0
     - +3.4
     - 0
     - 0
     - 69,290
     - 8,618
   * - `T1 <t1_flow_timing.rst>`_, the flow's timing against sign-off's on R5
     - 4696683, ``WEIGHT_CYCLES`` 8
     - timing of R5's final database
     - +18.1
     - 0
     - +3.4
     - 0
     - 0
     - 69,290
     - 8,618
   * - `R6 <r6_frozen_outline.rst>`_, frozen outline, ECO rounds
     - 4696683, ``WEIGHT_CYCLES`` 8
     - GDS, sign-off in part
     - +26.8
     - 0
     - +7.2
     - 0
     - 0
     - 68,522
     - 8,637
   * - `R7 <r7_release.rst>`_, ``make signoff``, clean checkout of 024a965, release 1.0
     - 4696683, ``WEIGHT_CYCLES`` 8
     - GDS and sign-off, SIGNOFF PASS
     - +19.8
     - 0
     - +7.3
     - 0
     - 0
     - 69,045
     - 8,676
   * - `T2 <t2_hold_classes.rst>`_, the route stage's hold estimate against extraction on R7
     - 4696683, ``WEIGHT_CYCLES`` 8
     - timing of R7's global-route and final databases
     - +19.8
     - 0
     - +7.3
     - 0
     - 0
     - 69,045
     - 8,676
   * - `C2 <c2_clock_balance.rst>`_, clock tree balancing on R7's and R8's placements
     - 4696683, ``WEIGHT_CYCLES`` 8
     - clock tree, estimated parasitics
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
   * - R8, ``make signoff``, clean checkout of efa6bb9, stopped in the ECO stage (`C2 <c2_clock_balance.rst>`_)
     - 4696683, ``WEIGHT_CYCLES`` 8
     - detailed route, extracted (ECO round 0)
     - +21.4
     - 0
     - -1.1
     - 0
     - 0
     - 66,386
     - 8,547
   * - `R9 <r9_release.rst>`_, ``make signoff``, clean checkout of 3a2f6a6, release 1.1
     - 4696683, ``WEIGHT_CYCLES`` 8
     - GDS and sign-off, SIGNOFF PASS after the record was written
     - +28.3
     - 0
     - +4.6
     - 0
     - 0
     - 66,416
     - 8,553
   * - `X1 <x1_eco_routing.rst>`_, release 1.2's ECO routed in place on R9's database
     - 4696683 with ``eco/llr_saturation.patch``
     - detailed route, stopped at 80% of its first pass (out of memory)
     - not timed
     - not timed
     - not timed
     - not read
     - 764 at 80%
     - 66,416
     - 8,553
   * - `X2 <x1_eco_routing.rst>`_, the ECO's 96 nets routed on M2 to M7 among held nets
     - 4696683 with ``eco/llr_saturation.patch``
     - ECO routed, own timing
     - +28.25
     - 0
     - +4.97
     - 0
     - 0 (router)
     - 66,416
     - 8,553
   * - `X3 <x1_eco_routing.rst>`_, as X2 on M2 to M4, with sign-off
     - 4696683 with ``eco/llr_saturation.patch``
     - ECO routed, sign-off without bench: FAIL routing (13 M3 corner spacing), drc (2 M3.S.6)
     - +28.3
     - 0
     - +5.0
     - 0
     - 2
     - 66,416
     - 8,553
   * - `R10 <r10_release.rst>`_, ``make signoff``, clean checkout, release 1.1 rebuilt and release 1.2's ECO (``fde-eco``)
     - 4696683 with ``eco/llr_saturation.patch``
     - GDS and sign-off of both releases
     - +28.3
     - 0
     - +5.0
     - 0
     - 0
     - 66,416
     - 8,553
   * - `S1 <s1_area_recovery.rst>`_, four-product Booth form, 570 rows
     - 7859d89, weight unit of release 1.1
     - placement
     - +31.9
     - 0
     - not timed
     - not routed
     - not routed
     - 46,007
     - 6,151
   * - `S1 <s1_area_recovery.rst>`_, three-product Booth form, 570 rows
     - 7859d89 with ``CMUL_PRODUCTS`` 3
     - placement
     - -66.6
     - -2,514
     - not timed
     - not routed
     - not routed
     - 47,671
     - 6,191
   * - `S1 <s1_area_recovery.rst>`_, recovered RTL, 538 rows
     - 4fb0337
     - placement
     - +55.6
     - 0
     - -12.5 (ideal clocks)
     - not routed
     - not routed
     - 39,880
     - 5,325
   * - `R11 <r11_first_pass.rst>`_, ``make signoff``, clean checkout
     - 4fb0337
     - GDS and sign-off (failed ``record`` only)
     - +33.4
     - 0
     - +4.2
     - 0
     - 0
     - 42,602
     - 5,714
   * - `R12 <r12_spares.rst>`_, ``make signoff``, clean checkout, spare islands at 1%
     - 4fb0337 (flow at e8317da)
     - GDS and sign-off
     - +44.3
     - 0
     - +5.8
     - 0
     - 0
     - 42,174
     - 5,677
   * - `R13 <r13_clock_balance.rst>`_, ``make signoff``, clean checkout, clock trees balanced; its figures recorded
     - 4fb0337 (flow at 3877a64)
     - GDS and sign-off (``record`` open)
     - +49.4
     - 0
     - +6.1
     - 0
     - 0
     - 42,175
     - 5,677
   * - `R14 <r14_release.rst>`_, release 2.0, ``make signoff``, clean checkout
     - 4fb0337 (flow at df52e55)
     - GDS and sign-off, ``SIGNOFF PASS``
     - +49.4
     - 0
     - +6.1
     - 0
     - 0
     - 42,175
     - 5,677
   * - `R15 <r15_grade_timing.rst>`_, release 2.0's RTL with ``clk`` at 0.833 ns
     - 015144b
     - clock tree
     - -48.9
     - -407
     - +3.0
     - not routed
     - not routed
     - 42,526
     - 5,730
   * - `R16 <r15_grade_timing.rst>`_, the same with SLVT in setup repair and isolated hold cells
     - 015144b (flow at 9a3c22a)
     - global route (filler placement stopped on SLVT)
     - +0.1
     - 0
     - +7.4
     - 0
     - not routed
     - 42,737
     - 5,742
   * - `R18 <r15_grade_timing.rst>`_, release 3.0's RTL
     - 2c113e7
     - clock tree
     - -1.6
     - -8
     - +3.4
     - not routed
     - not routed
     - 43,184
     - 5,892
   * - `R19 <r20_first_pass.rst>`_, ``make signoff``, clean checkout, resumed after the ECO stage's trace stopped
     - 40914c5
     - GDS and sign-off (failed ``record``, ``clock-report`` and ``handoff-check``)
     - +10.3
     - 0
     - +3.5
     - 0
     - 0
     - 43,628
     - 5,942
   * - `R20 <r20_first_pass.rst>`_, release 3.0's first full pass, ``make signoff``, clean checkout
     - 40914c5 (flow at 219ce53)
     - GDS and sign-off (failed ``record`` and ``clock-report``)
     - +14.5
     - 0
     - +5.5
     - 0
     - 0
     - 43,653
     - 5,946
   * - `C3 <r21_release.rst>`_, the clock stage alone on R20's placement, scan ports out of the port registers, early branch registers padded
     - 40914c5
     - clock tree
     - -2.0
     - -17
     - +3.4
     - not routed
     - not routed
     - 43,116
     - 5,885
   * - `C4 <r21_release.rst>`_, C3 without the tree builder's dummy loads
     - 40914c5
     - clock tree
     - +0.7
     - 0
     - +0.1
     - not routed
     - not routed
     - 42,632
     - 5,826
   * - `R21 <r21_release.rst>`_, ``make signoff``, clean checkout, figures recorded
     - 40914c5 (flow at 4dd185f)
     - GDS and sign-off (``record`` open)
     - +9.6
     - 0
     - +3.8
     - 0
     - 0
     - 43,051
     - 5,874
   * - `R22 <r21_release.rst>`_, release 3.0's release run, ``make signoff``, clean checkout
     - 40914c5 (flow at c964844)
     - GDS and sign-off, ``SIGNOFF PASS``
     - +9.6
     - 0
     - +3.8
     - 0
     - 0
     - 43,051
     - 5,874
   * - `R23 <r23_threshold_release.rst>`_, ``make signoff``, clean checkout, threshold carry mended
     - 2604b46
     - ECO stage, stopped by RSZ-0074 at its first setup round
     - -13.3 (ECO round 0)
     - -111 (route stage estimate)
     - +4.2
     - 0
     - 0
     - 43,421
     - 5,907
   * - `R24 <r23_threshold_release.rst>`_, ``make signoff``, clean checkout, two route repair passes, new ECO stage
     - 2604b46 (flow at e2f0e29, ECO at 28b3436)
     - ECO round 2, stopped
     - -10.3 (ECO round 2)
     - not read
     - +5.3
     - 0
     - 0
     - 43,425
     - 5,907
   * - `R25 <r23_threshold_release.rst>`_, ``make signoff``, clean checkout, pass-through repair margin, figures recorded
     - 2604b46 (flow at 5891668)
     - GDS and sign-off, ``SIGNOFF PASS``, one ECO hold round
     - +6.4
     - 0
     - +5.1
     - 0
     - 0
     - 43,426
     - 5,907
   * - `R26 <r23_threshold_release.rst>`_, release 3.1's release run, ``make signoff``, clean checkout
     - 2604b46 (flow at 7a8fe02)
     - GDS and sign-off, ``SIGNOFF PASS``, one ECO hold round
     - +6.4
     - 0
     - +5.1
     - 0
     - 0
     - 43,426
     - 5,907
   * - `R27 <r27_set_edge.rst>`_, ``make signoff``, clean checkout, weight-set edge bench
     - 2604b46 (flow at d728527)
     - GDS and sign-off, ``SIGNOFF PASS``, one ECO hold round
     - +6.4
     - 0
     - +5.1
     - 0
     - 0
     - 43,426
     - 5,907
