R11: release 2.0's first full pass
==================================

Run R11 took the recovered RTL through the whole flow on the new outline.
It was ``make signoff`` with the Makefile's defaults (12 threads) and
``SIGNOFF_JOBS=10``, in a clean checkout of commit 4fb0337 with an empty
build folder and HOME. It ran from 03:33 to 04:32, 59 minutes, with no ECO
round: the route stage's database met every target of the ECO stage
(``eco: round 0 meets every target``).

The RTL is frozen at this commit (README, section RTL freeze). The run record
of the area recovery (S1) gives the reason and the choices that led here.

Sign-off
--------

``signoff run signoff/fde.toml`` failed only ``record``, whose rows in
``runs/signoff.csv`` are still release 1.1's. Every failed item is a figure
that the recovery was meant to change::

  FAIL  record       9 of 16 items passed, 0 s
          fail cell_area_um2: 5713.9, recorded as 8553.4 (within 171)
          fail core_area_um2: 26380, recorded as 32122 (within 642)
          fail die_area_um2: 27090, recorded as 32906 (within 658)
          fail power_mw: 68.687, recorded as 72.966 (within 1.46)
          fail synth_cells: 38634, recorded as 61777 (within 1.24e+03)
          fail timed_endpoints: 24408, recorded as 29114 (within 582)
          fail wire_length_um: 3.0287e+05, recorded as 3.9389e+05 (within 7.88e+03)
  SIGNOFF FAIL fde (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

By class, the failures are:

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
     - Cause
   * - Recorded figures
     - ``record`` (7 of 16 items)
     - ``runs/signoff.csv`` holds release 1.1's figures. They are to be
       written from a full run of release 2.0 with ``--record`` before the
       release run.
   * - Everything else
     - none
     - ``goals`` passed with the die (27,090 um²) under release 1.1's 32,906
       um²; timing, electrical, DRC, LVS, routing, power, IR, bench, gate
       simulation, equivalence, mutants and coverage passed.

The project's own checks all passed, each with its self-test failing on its
planted fault: the scan shift simulation through all 24 chains of the final
netlist, the four-state reset simulation, the clock report, the hand-off
check (0 failed items), the floorplan check (``PASS utilization 45.37% of the
core at the final stage``, rows, sites, row step, die margin and north
memories) and the SLVT share (0%). ``make signoff`` ended ``make signoff exit
1`` because of ``record``.

Figures
-------

All figures are sign-off's unless the row names another source, and rest on
the SRAMs' typical-only views: they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, run R9
     - Release 2.0, run R11
   * - Synthesized cells, area
     - 61,777, 7,374.5 um²
     - 38,634, 4,803.7 um²
   * - Rows and sites
     - 594 x 3,709
     - 538 x 3,363
   * - Core, die
     - 200.286 x 160.380 um, 32,906 um²
     - 181.602 x 145.260 um (1.250:1), 183.762 x 147.420 um = 27,090 um²
   * - Utilization, every placed cell but fill, with the macros
     - 46.17%
     - 45.37%
   * - Routed cells, cell area (without taps and fill)
     - 66,416, 8,553.4 um²
     - 42,602, 5,713.9 um² (3,812 taps, 111.2 um²)
   * - ``clk`` setup at SS
     - +28.3 ps
     - +33.4 ps
   * - Hold at FF, both modes
     - +4.6 ps
     - +4.2 ps
   * - Hold at port registers, FF, from inputs / to outputs (``flow/time.sh``)
     - +12.6 / +42.8 ps
     - +10.6 / +45.6 ps
   * - ``cfg_clk`` to ``clk`` hold at FF (``make interclock-report``)
     - +14.5 ps with 8 ps of uncertainty
     - +15.6 ps with 38 ps
   * - ``clk`` to ``cfg_clk`` hold at FF
     - +35.3 ps with 8 ps
     - +8.9 ps with 38 ps
   * - Setup between the clocks at SS, ``cfg_clk`` to ``clk`` / ``clk`` to ``cfg_clk``
     - +669.6 / +553.4 ps with 60 ps
     - +539.0 / +517.9 ps with 90 ps
   * - ``clk`` skew at SS / port registers from the mean (``make clock-report``)
     - 43.1 / 19.7 ps
     - 44.8 / 21.2 ps
   * - Mean insertion, ``clk`` / ``cfg_clk`` at SS
     - 2.9 ps apart
     - 274.4 / 246.6 ps, 27.8 ps apart (plan 30)
   * - Hold buffers and delay cells (``make size-layout``)
     - 1,130 (115.3 um²)
     - 1,222 (124.6 um²): memory 660, port 235, shift 94, other 233
   * - Spare cells (``make size-layout``)
     - 990 (83.7 um², 0.98%)
     - 975 (82.4 um², 1.44%)
   * - Power at TT on the workload
     - 72.97 mW
     - 68.69 mW (SRAMs 53.54)
   * - Static IR drop
     - 1.43%
     - 1.60%
   * - Wire length
     - 393,889 um
     - 302,869 um
   * - DRC, LVS, routing
     - clean
     - clean (0 DRC, 0 router violations)
   * - Block cycles, latency (bench run ``test=workload``)
     - 512, 640
     - 512, 640
   * - Coverage, mutants
     - 99.8% / 99.2%, 29 of 30 and 18 of 20
     - 99.76% / 99.72%, 29 of 30 and 19 of 20

Timing by stage
---------------

::

  4_place  setup clk      slow WNS     55.6 ps TNS        0.0 ps failing endpoints 0
  5_cts    setup clk      slow WNS      3.2 ps TNS        0.0 ps failing endpoints 0
  5_grt    setup clk      slow WNS     -0.0 ps TNS       -0.0 ps failing endpoints 1
  6_final  setup clk      slow WNS     33.4 ps TNS        0.0 ps failing endpoints 0
  5_grt    hold  all      fast WNS      9.5 ps failing endpoints 0 (propagated clocks)
  6_final  hold  all      fast WNS      4.2 ps failing endpoints 0 (propagated clocks)

The worst setup path at SS runs from ``u_engine.factor[29]`` through the
Booth decode (an ``OA21x2`` driving 21 row multiplexers through a ``BUFx3``)
and five FAx1 levels into ``u_engine.g_cmul[1].u_cmul.re_sum[8]``. Its
launch clock arrives 52 ps after its capture clock (298.4 against 246.4 ps).
Release 1.1's worst path, from the stage-8 token through the write network's
select, no longer appears near the top: timed in a separate OpenSTA session
on R11's database and SPEF at SS, the registered selects launch paths with
+443.9 ps at worst and receive them with +587.3 ps.

Open
----

- ``record`` stays failed until release 2.0's figures are recorded from a
  full run.
- The two trees' mean insertions are 27.8 ps apart at SS, against the plan's
  30 ps and release 1.1's 2.9 ps. The cause has not been traced. Run R12
  gave 8.7 ps.
- The spare islands keep release 1.1's mix and reach, so they now come to
  1.44% of the smaller cell area, against about 1%. Run R12 places eight by
  six islands instead (0.98%).
- The die-area goal of release 2.0 is not locked yet. This run's outline is
  the one that the goal is to be taken from.
