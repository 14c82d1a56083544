R14: release 2.0
================

Run R14 is release 2.0's release run: one uninterrupted ``make signoff`` with
the Makefile's defaults (``NUM_THREADS`` 12, ``SIGNOFF_JOBS`` 8) on a clean
checkout of commit df52e55, with an empty build folder and HOME. It started
at 08:03:18 and ended at 09:07:29 UTC (64 minutes). Commit df52e55
holds the RTL frozen at 4fb0337, the flow of run R13 (commit 3877a64), and
the figures that R13 recorded in ``runs/signoff.csv``.

Every flow stage gave the same result as R13: the clock stage's lines, the
ECO stage's timing and the final DEF and netlist are identical, because both
ran at 12 threads from the same inputs. The ECO stage passed its first
extraction with no round, so no buffer was added after the route stage.

Sign-off
--------

.. code-block:: text

  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 21 s
  ...
  PASS  drc          3 of 3 items passed, 549 s
  PASS  mutants      2 of 2 items passed, 589 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_block_cycles=512 bench_latency_cycles=640 synth_cells=38634 die_area_um2=27090 core_area_um2=26380 cell_area_um2=5677.3 wire_length_um=3.0198e+05 power_mw=68.797 period_ns=1 setup_slack_ns=0.049369 hold_slack_ns=0.006117 timed_endpoints=24408 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  ...
  signoff: make signoff exit 0

``signoff run signoff/fde.toml --release`` on R14's build then gave:

.. code-block:: text

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check and self-test passed in the same ``make signoff``:
``scan-sim`` (24 chains through the final netlist), ``xcheck`` (four-state
reset simulation), ``clock-report`` at SS, TT and FF, ``interclock-report``
and ``handoff-check``, each self-test failing on its planted fault.

Figures
-------

.. list-table:: Release 2.0's targets in run R14
   :header-rows: 1

   * - Target
     - Limit
     - R14
     - Source
   * - ``clk`` setup at SS
     - at least +19.8 ps
     - +49.4 ps
     - sign-off
   * - ``cfg_clk`` setup at SS
     - at least 0 ps
     - +536.9 ps
     - sign-off
   * - Hold at FF, modes ``func`` and ``shift``
     - at least +2 ps
     - +6.1 ps
     - sign-off
   * - Hold at the port registers, FF
     - at least +5 ps
     - +8.8 ps from inputs, +42.2 ps to outputs
     - ``flow/time.sh`` (``6_final.time.func.fast.txt``)
   * - Hold between the clocks at FF, with 38 ps of uncertainty
     - at least +5 ps each way
     - +21.29 ps ``cfg_clk`` to ``clk``, +16.34 ps ``clk`` to ``cfg_clk``
     - ``make interclock-report``
   * - Setup between the clocks at SS, with 90 ps of uncertainty
     - at least 0 ps
     - +573.05 ps ``cfg_clk`` to ``clk``, +536.95 ps ``clk`` to ``cfg_clk``
     - ``make interclock-report``
   * - Mean insertion delays, ``clk`` and ``cfg_clk``
     - within 10 ps at SS
     - SS 278.4 and 271.4 ps, TT 204.4 and 199.6 ps, FF 163.0 and 157.4 ps
     - ``make clock-report``
   * - ``clk`` skew
     - at most 60 ps at SS
     - 50.3 ps at SS, 39.5 at TT, 35.2 at FF
     - ``make clock-report``
   * - Port registers from the mean ``clk`` arrival
     - within 30 ps at every corner
     - 24.9 ps at SS, 21.1 at TT, 20.1 at FF
     - ``make clock-report``
   * - Clock-pin slew
     - at most 60 ps at TT
     - 37.5 ps at TT, 50.7 ps at SS
     - ``make clock-report``
   * - Hold buffers and delay cells
     - at most 1,500
     - 1,073 (109.5 um²), 0 from the ECO stage
     - ``make size-layout``
   * - Spare cells
     - about 1% of the cell area, each kind within 25 um
     - 660 cells in 44 islands, 55.8 um² (0.98%), 24.1 um
     - floorplan log
   * - Utilization
     - 46% within a point
     - 45.23%
     - sign-off
   * - Die area
     - 26,950 to 27,230 um²
     - 27,090 um²
     - sign-off
   * - Power at TT
     - at most 72.97 mW
     - 68.80 mW
     - sign-off
   * - Static IR drop
     - at most 3%
     - 1.60%
     - sign-off
   * - SLVT share
     - at most 25%
     - 0%
     - ``make slvt``
   * - Block cycles, latency
     - at most 600, at most 700
     - 512, 640
     - sign-off, bench run ``test=workload``
   * - DRC, LVS, routing
     - clean
     - 0, passed, 0
     - sign-off
   * - Scan chains
     - at most 400 flops
     - 24 chains, 217 to 238 ``clk`` flops, 83 ``cfg_clk`` flops in chain 23
     - ``make scan-sim``

Routed, the block has 42,175 cells with 5,677.3 um² of cell area, 3,812 taps
and 301,981 um of wire. The ``make size-layout`` and ``make picture``
figures were taken from R14's final database after the run.

The two trees' mean insertions lie 7.0 ps apart at SS. Their spread in runs
R11 and R12 came from the clock stage's target for ``cfg_clk``, 29 ps under
``clk``'s estimated mean, where extraction on this die takes only 16 to 18
ps more off the core tree, and in R11 also from delay buffers inserted in
batches against one probe register (``runs/r13_clock_balance.rst``).

Worst paths
-----------

The worst setup path at SS, +49.4 ps::

  u_engine.factor[6]_reg/CLK         launch clock 293.3 ps, through the factor's clock gate
  u_engine.factor[6]_reg/QN          72.5 ps
  XOR2x2 (14 loads), INVx1, AND2x2 (17 loads), BUFx2 (17 loads)   Booth decode, 274.7 ps
  AO22x1, XOR2x2, FAx1 x4 with inverters and an XOR2              rows and compression, 521.6 ps
  u_engine.g_cmul[0].u_cmul.im_sum[12]_reg/D   1,162.1 ps, capture clock 257.6 ps, setup 23.8 ps, uncertainty 30 ps

The worst hold path at FF, +6.1 ps in both modes::

  eng_wr_data[103]_reg/CLK           150.7 ps
  eng_wr_data[103]_reg/QN, INVx1, AO21x1
  u_bank1.u_macro/wdata_in[39]       233.6 ps, clock 173.6 ps, hold 50 ps from the typical view

Not checked
-----------

All timing, power and IR figures rest on the SRAMs' typical-only views and
are estimates. The GDS holds the SRAMs as empty cells, and the block was not
timed flat inside the receiver.
