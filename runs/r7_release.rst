R7: ``make signoff`` for release 1.0
====================================

Run R7 is ``make signoff NUM_THREADS=12 SIGNOFF_JOBS=10`` on a clean checkout
of commit 024a965 (RTL of commit 4696683), with an empty HOME and ``build/``
linked to an empty cache folder. Against run R6 the flow picks the port
reference register after the wires are estimated and gives input registers
30 ps of hold uncertainty at global route, aims the ``cfg_clk`` tree 29 ps
under the ``clk`` tree's estimate, and repairs the scan enable tree's slew at
global route. It took 80 minutes, 31 of them in the route stage, and ended with
``make signoff exit 0``.

The ECO stage met every target in round 0 and passed the routed database on::

  round 0  hold             func   fast      7.32 ps  u_demap.outer_level[45]_reg/QN -> u_demap.threshold_minus[12]_reg/SI
  round 0  hold_from_ports  func   fast     13.31 ps  scan_in[11] -> u_engine.u_butterfly.odd_diff_im[10]_reg/SI
  round 0  hold_to_ports    func   fast     33.71 ps  llr_tdata[40]_reg/QN -> llr_tdata[40]
  round 0  setup_clk        func   slow     19.76 ps  u_weight.u_product.g_shared.turn[0]_reg/QN -> u_weight.u_product.g_shared.u_shared.g_part[0].part_reg[17]_reg/D
  round 0  setup_cfg_clk    func   slow    538.11 ps  u_ctrl.cur_valid_reg/QN -> axil_rdata[0]_reg/D
  eco: round 0 meets every target

The full ``signoff`` run, in ``func`` and ``shift`` at SS, TT and FF, with
the die-area goal::

  PASS  electrical   13 of 13 items passed, 121 s
  PASS  slack        36 of 36 items passed, 122 s
  PASS  drc          3 of 3 items passed, 651 s
  PASS  ir           2 of 2 items passed, 720 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_block_cycles=512 bench_latency_cycles=640 synth_cells=61777 die_area_um2=32906 core_area_um2=32122 cell_area_um2=8675.6 wire_length_um=3.8359e+05 power_mw=73.163 period_ns=1 setup_slack_ns=0.019758 hold_slack_ns=0.007322 timed_endpoints=29114 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's slack equals the flow's (``flow/time.sh``) to the report's last
digit: setup +19.758 ps and hold +7.322 ps. The project's own checks in the
same run, each followed by its self-test, which failed on its planted fault::

  scan_sim: 24 chains, longest 289 flops, shifting 643 cycles at 10.0 ns
  PASS pin_slew_clk           51.7 ps at most at register, memory and clock gate clock pins, plan 60 ps at SS
  PASS skew_clk               83.5 ps at register and memory clock pins, plan 100 ps
  PASS balance                mean insertion delays 292.4 and 280.7 ps differ by 11.8 ps, plan 30 ps
  PASS arcs/SS                2252 arcs, worst view less block: clock_to_output -0.000 ps (pt_out_data[15] fall at 11.52000 fF), hold -0.001 ps (scan_in[16] rise), setup -0.001 ps (axil_wdata[1] rise); 0 beyond 0.5 ps []; only in the view []; only in the block []; timed across clocks []
  handoff_check: 0 failed items, 134 s
  scan_sim: 0 failures
  xcheck: 0 failures
  PASS outline                core 200.29 x 160.38 um, 1.249:1 (1.25:1 within 1%)
  PASS utilization            46.55% of the core at the final stage (8809.3 um2 of cells, 6143.0 um2 of macros), 45% to 47%
  slvt_share: 0 of 69045 standard cells are SLVT, 0.0% (at most 25%)

``signoff run --release`` on R7's final database, in a run of its own
(``--out build/signoff/release``), with nothing on the pending list::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` was then written again from R7's database by
``signoff run --only size,placement,routing,power,slack,constrained,exceptions,bench --record``.

.. list-table::
   :header-rows: 1

   * - Figure (``signoff`` unless named)
     - R5
     - R7
   * - Die area (goal 32,540 to 33,200 um2)
     - 30,363 um2
     - 32,906 um2
   * - Utilization, every placed cell but fill (``make check-floorplan``)
     - 50.2%
     - 46.55%
   * - Setup slack, SS
     - +18.1 ps
     - +19.8 ps
   * - Hold slack, FF
     - +3.4 ps
     - +7.3 ps
   * - Hold at port registers, FF (``flow/time.sh``)
     - +3.4 ps
     - +13.3 ps
   * - Placed cells
     - 69,290
     - 69,045
   * - Hold buffers (``make size-layout``)
     - 5,488
     - 4,988
   * - Cell area
     - 8,618 um2
     - 8,676 um2
   * - Power, TT
     - 73.1 mW
     - 73.2 mW
   * - Static IR drop, VDD
     - 1.67%
     - 1.44%
   * - Clock skew, ``clk``, SS / TT / FF (``make clock-report``)
     - 72.8 / 51.4 / 39.9 ps
     - 83.5 / 56.9 / 43.3 ps
   * - ``clk`` and ``cfg_clk`` mean insertion, SS (``make clock-report``)
     - 278.8 and 302.6 ps
     - 292.4 and 280.7 ps
   * - Longest chain
     - 290 flops
     - 289 flops
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

Worst setup path
----------------

The worst ``clk`` path, traced stage by stage by ``flow/time.tcl``
(``reports/6_final.time.func.slow.trace``), starts at a select bit of the
weight unit's shared multiplier::

  pin                                               cell                fanout  slew  span   delay  arrival
  u_weight.u_product.g_shared.turn[0]_reg/QN        SDFHx1_ASAP7_75t_L       3  48.7   0.5   402.1    402.1
  place3219/Y                                       BUFx10_ASAP7_75t_L      65 113.5  21.1    57.0    459.1
  _063165_/A1                                       OAI21x1_ASAP7_75t_L        146.2          32.3    491.4
  _063165_/Y                                        OAI21x1_ASAP7_75t_L      8 213.3  39.2   125.8    617.3
  _063169_/Y                                        NOR2x1_ASAP7_75t_L       3  99.8  16.9    76.3    698.6

Its launching register's clock arrives at 326.7 ps and the capturing
register's at 274.7 ps, so 52 ps of the period go to clock skew against the
path. Of the data path, 183 ps lie in two stages: one BUFx10 driving 65 loads,
and an OAI21x1 driving eight loads over 39 um at 213 ps of slew. The margin
did not drop against R5 (+18.1 ps), so no fix was made.

Margins to watch
----------------

Two figures passed with little to spare. Port-register skew on ``clk`` at SS
is 48.1 ps against sign-off's limit of 50 ps (R5: 22.3 ps), set by
``u_framer.beat_samples[22]_reg`` at 340.6 ps, the latest sink of the tree.
Input setup on ``llr_tready`` at SS is +26.4 ps with the hand-off SDC (R5:
+86.2 ps). Neither was traced further.

What was not run
----------------

TT is timed by sign-off only. The block was not timed flat inside a chip.
