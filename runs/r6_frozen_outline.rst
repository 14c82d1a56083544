R6: the frozen outline, and the ECO stage's first rounds
========================================================

Run R6 took the block through the new floorplan, with the core fixed at the
outline frozen at RTL freeze, on 8 threads in the working build folder. It
reused R5's synthesized netlist, whose inputs had not changed, and ran
floorplan to route with the flow of commit c1bb688, which is unchanged in
those stages up to commit 6cc33ac. The ECO stage was then run three times as
it was fixed, the last two in clones of commits 7f38bd6 and 6cc33ac with the
same build folder. It decided four things: the outline meets the die-area
goal that R5 missed, the route stage leaves hold at the scan ports short of
what sign-off measures, an ECO round must route the whole design again, and
the ``cfg_clk`` tree must aim under the ``clk`` tree's estimated latency.

Outline and goal
----------------

On R5's final layout the goals check failed on the die area, before the
floorplan changed::

  FAIL  goals        1 of 4 items passed, 0 s
          fail die_area_um2/min: 30363 (at least 32540)
  figures: synth_cells=61777 die_area_um2=30363 core_area_um2=29611 cell_area_um2=8617.9

R6's floorplan::

  floorplan: core 200.286 x 160.380 um, 1.249:1, die 202.446 x 162.540 um

The die is 32,906 um2, inside the goal of 32,540 to 33,200 um2.

.. list-table::
   :header-rows: 1

   * - Stage summary (two-corner estimates)
     - R5
     - R6
   * - Placement: ``clk`` setup WNS, SS
     - +63.1 ps
     - +48.7 ps
   * - Placement: utilization
     - 47.9%
     - 44.5%
   * - Clock tree: ``clk`` setup WNS, SS
     - +3.9 ps
     - +6.3 ps
   * - Global route: ``clk`` setup WNS, SS
     - +1.3 ps
     - +0.1 ps
   * - Global route: cells, utilization
     - 69,290, 50.2%
     - 68,517, 46.4%
   * - Congestion, RUDY outside macros, global route
     - peak 116%, 0.07% over 100%
     - peak 117%, 0.07% over 100%
   * - Detailed route
     - 0 violations
     - 0 violations, 41 minutes

Timing of the routed design
---------------------------

The ECO stage's round 0 timed the routed database one corner and mode to a
session, as sign-off does::

  round 0  hold             func   fast      0.16 ps  scan_in[16] -> u_engine.butterfly_out[50]_reg/SI
  round 0  hold_to_ports    func   fast     35.21 ps  llr_tdata[40]_reg/QN -> llr_tdata[40]
  round 0  setup_clk        func   slow     20.00 ps  u_weight.u_product.g_shared.turn[0]_reg/QN -> u_weight.u_product.g_shared.u_shared.g_part[1].part_reg[18]_reg/D
  round 0  setup_cfg_clk    func   slow    561.47 ps  u_cfg_rst_sync.stage2_reg/QN -> axil_awready

Hold at ``scan_in[16]`` missed both the +2 ps target and the +5 ps port
target, although the route stage gives input registers 15 ps of extra hold
uncertainty. At global route the same path read +28.5 ps with the reference
register picked on the estimated wires, and +35.1 ps with the register
picked before any wires, as the route stage then did. The clock tree and
route stages now read the constraints after the wires are estimated, and
give input registers 22 ps of extra uncertainty (commit 412cbcd, for the
next run).

The worst setup path starts at a select bit of the weight unit's shared
multiplier and was traced stage by stage (``round0.func.slow.trace``)::

  pin                                     cell                fanout  slew  span   delay  arrival
  ...turn[0]_reg/QN                       SDFHx1_ASAP7_75t_L       3  48.8   0.5   402.6    402.6
  place3219/Y                             BUFx10_ASAP7_75t_L      65 113.4  21.1    56.6    459.3
  _063165_/A1                             OAI21x1_ASAP7_75t_L        149.0          33.7    493.0
  _063165_/Y                              OAI21x1_ASAP7_75t_L      8 209.5  39.2   124.7    617.7

The launching register's clock arrives at 327.2 ps and the capturing
register's at 273.6 ps, so 53.6 ps of the path go to clock skew. The rest of
the excess is one BUFx10 driving 65 loads and an OAI21x1 driving eight loads
over 39 um. R5's worst path had the same shape: its launching clock was 62 ps
late against the capture (``u_engine.factor[51]_reg``, behind the gated
``factor`` branch and a balancing buffer), and a BUFx24 drove 33 loads over
42 um into an INVx1 that took 124 ps. The margin rose from +18.1 to +20.0 ps,
so no fix was made for it.

ECO rounds
----------

The first ECO round added four hold buffers in the south-west corner, at the
scan inputs, and routed incrementally. The router met 557 violations in its
first pass, did not reduce them in the next two, and stopped::

  [ERROR DRT-1231] Pin eng_wr_data\[51\]_reg/SE does not have access point

That register stands 70 um from the new buffers, on the scan enable net that
repair had not touched. With the fill taken out before routing, the same
pass met 558 violations and the same error (commit 7f38bd6). An ECO round
now routes the whole design again from the global routes, as the route stage
does (commit 6cc33ac).

In that form the round added five hold buffers (repair aims 3 ps beyond the
targets) and routed the design again in 34 minutes, to 0 violations. Round 1
then met every target::

  round 1  hold             func   fast      7.17 ps  u_demap.outer_level[45]_reg/QN -> u_demap.threshold_minus[12]_reg/SI
  round 1  hold_from_ports  func   fast      9.17 ps  scan_in[16] -> u_engine.butterfly_out[50]_reg/SI
  round 1  hold_to_ports    func   fast     35.87 ps  llr_tdata[5]_reg/QN -> llr_tdata[5]
  round 1  setup_clk        func   slow     26.80 ps  u_weight.u_product.g_shared.turn[0]_reg/QN -> u_weight.u_product.g_shared.u_shared.g_part[0].part_reg[17]_reg/D
  round 1  setup_cfg_clk    func   slow    560.63 ps  u_cfg_rst_sync.stage2_reg/QN -> axil_awready
  eco: round 1 meets every target

.. list-table::
   :header-rows: 1

   * - ECO round, flow/time.sh
     - Setup ``clk``, SS
     - Hold, FF
     - Hold at port registers, FF
   * - 0, routed database
     - +20.00 ps
     - +0.16 ps
     - +0.16 ps (``scan_in[16]``)
   * - 1, five hold buffers, routed again
     - +26.80 ps
     - +7.17 ps
     - +9.17 ps (``scan_in[16]``)

Sign-off, on the final database with ``--only
size,placement,routing,power,slack,constrained,exceptions --record``, read
the same slack as the flow, and its figures were recorded in
``runs/signoff.csv``::

  figures: synth_cells=61777 die_area_um2=32906 core_area_um2=32122 cell_area_um2=8637.2 wire_length_um=3.8232e+05 power_mw=72.997 period_ns=1 setup_slack_ns=0.026803 hold_slack_ns=0.007166 timed_endpoints=29114 exceptions=2 excepted_endpoints=0

Clock balance
-------------

The clock report on R6's final database failed its balance item at SS and TT
(``make clock-report``)::

  FAIL balance                mean insertion delays 292.0 and 332.4 ps differ by 40.4 ps, plan 30 ps
  FAIL balance                mean insertion delays 214.6 and 245.9 ps differ by 31.3 ps, plan 30 ps
  PASS balance                mean insertion delays 171.1 and 194.8 ps differ by 23.7 ps, plan 30 ps

The clock tree stage had left them at 325.8 ps on ``clk`` and 335.0 ps on
``cfg_clk`` at SS, on estimated wires::

  cts: 10 delay buffers on cfg_clk, mean latency 335.0 ps against 325.8 ps

Routing and extraction took 34 ps off the core tree and 3 ps off the
configuration tree. In R5 the same shift was 27 ps, which left 23.8 ps and
passed. The delay chain on ``cfg_clk`` now aims 29 ps under the core tree's
estimate (commit 756e0d4). The rest of R6's clock report passed: ``clk``
skew 82.7, 56.5 and 43.0 ps at SS, TT and FF, clock-pin slew 52.1 ps at SS.

Full sign-off
-------------

``make signoff`` on R6's build (commit 6cc33ac with R6's ``runs/signoff.csv``)
gave ``SIGNOFF FAIL`` on one check, with the die-area goal and every other
check passing::

  FAIL  electrical   7 of 13 items passed, 216 s
          fail slew/func/SS: 42 pins over; worst clone4206/A 0.3548 ns (at most 0.32), load_slew201/A 0.3523 ns (at most 0.32)
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF FAIL fde (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every pin over the limit is on the scan enable tree: the ``SE`` pins of the
``g_cmul[0]`` product registers and two buffers behind one ``BUFx24`` with 87
loads. The routed database before the ECO round had 32 of them, up to
362.8 ps, so the route stage left them. Its ``repair_design`` skips a net held
constant by case analysis, and mode ``func`` holds ``scan_en`` at 0. On R6's
global routes, lifting the case for ``repair_design`` took the worst pin from
361 to 143 ps with one buffer (commit 024a965). Of the project's own checks,
the clock report failed its balance item as above, and the scan shift
simulation, the four-state simulation, the hand-off check and their
self-tests passed.

R6 was not a clean checkout and is not the release run. Run R7 repeated the
block from a clean checkout with the fixes that R6 called for.
