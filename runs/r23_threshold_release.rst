R23 to R26: release 3.1, the threshold carry and the ECO stage
==============================================================

Release 3.0's weight unit added the threshold's rounding constant, 2^25, to
the 36-bit sum ``s * M`` in 36 bits. The sum fits 36 bits, but the rounded sum
reaches 2^36 when ``T`` rounds to 1,024, and the carry was lost, so such a set
got ``T = 0`` and every bit of its blocks decoded as an outer point. Commit
2604b46 widens the addition to 37 bits (``fde_weight_thresh``) and adds the
case ``threshold_peak`` to the threshold bench: no noise, an LLR scale of
4,095 and every bin at (-32768, -32768), so ``s * M`` = 68,701,651,200 and
``T`` = 1,024. On release 3.0's RTL, ``signoff run --only
lock,design,coverage`` failed on it:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 79 s
           error run: run test=threshold_peak of fde_threshold_tb does not pass: BENCH FAIL
           threshold_peak: LLRs differ from the model (cycle 3374), after: LLR beat 0 is
           fdfaf8f0fe05fa0d, tlast 0, expected 01ffd1ff81f021f06

With the mend all 128 beats match. The other rounding additions of the weight
unit, the multipliers, the butterfly and the demapper were bounded from their
legal operand ranges, and none can carry out of its width. The weight
rounding and the butterfly were also proven with sby against the same
additions in wider arithmetic, and the demapper was simulated for every 16-bit
value at 1,030 thresholds. Those proofs and sweeps are not project tests.

The same change fixed two faults of the ECO stage. The stage passed a last
round that still missed a target on to GDS, and sign-off's timing check fails
on negative slack alone, so a final hold of +1 ps at FF would have signed
off. ``make timing-targets`` now holds the finished database's figures to the
stage's targets in ``make signoff``. A hold round loads FF alone, so the guard
that keeps its delay cells off setup-critical loads read FF setup slack and
counted no load as long. The round's SS session now lists every input pin
under the guard's 60 ps, and the hold round reads the list
(``make eco-guard-test``).

R23: first pass at 2604b46
--------------------------

R23 was ``make signoff`` at 12 threads on a clean checkout of 2604b46, which
holds the mend and nothing else new. The ECO stage's round 0 missed setup by
13.3 ps at the pass-through's first stage, and the setup round that followed
stopped at its first move:

.. code-block:: text

   round 0  setup_clk        func   slow    -13.28 ps  pt_in_valid -> u_passthru.stage_data[47]_reg/D
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2347/Y' and net
   'net2347' at grid (152475, 28785): found route to 1 pins, expected 62

The path is release 3.0's worst one, the ``pt_in_valid`` select of the 128
hold multiplexers, whose registers stand in the south-east, far from their
pins. In R22 it met with +9.6 ps. In R23 the route stage's setup repair ended
at +0.5 ps, and the stage's own report after the reroute read -16.1 ps:

.. code-block:: text

   pt_in_valid (in)                                        35.0   781.9
   wire1865/Y (BUFx10_ASAP7_75t_SL)                        38.6   820.5
   _54920_/Y (INVx1_ASAP7_75t_L)                           35.6   856.2
   _54921_/Y (NAND2x1_ASAP7_75t_SL)                        15.8   872.0
   place2347/Y (BUFx24_ASAP7_75t_SL)     62 loads, 64.2 fF 33.1   905.1
   place2345/Y (BUFx3_ASAP7_75t_SL)      slew 153.5 at A  100.9  1006.0
   _55101_/Y (AO21x1_ASAP7_75t_L)                          19.6  1040.7
   slack                                                          -13.3

Repair estimates the nets it changes without their global routes, and only
the reroute that follows shows their real length. A scratch run of the route
stage on R23's clock tree (4 threads) showed it:

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` setup WNS at SS, global-route estimate
   * - After setup repair
     - +0.85 ps
   * - After hold repair
     - +0.53 ps
   * - After the reroute
     - -16.12 ps
   * - After a second setup repair on the rerouted nets
     - +0.64 ps
   * - After the second hold repair and reroute
     - +0.64 ps

The route stage now repairs twice (commit e2f0e29).

The ECO stage's repair could not change a net that kept its detailed wires,
because the global router holds no route of such a net. These scratch runs of
a setup round on R23's routed database, each stopped after repair, found the
order that works:

.. list-table::
   :header-rows: 1

   * - Session
     - Result
   * - SPEF read, incremental global routing started (R23's stage)
     - RSZ-0074 at the first move
   * - The same after a full global route with the wires kept
     - RSZ-0074 at the first move
   * - Wires taken off and the design routed globally after the SPEF
     - Repair starts at -9.47 ps on global-route estimates, not on the SPEF
   * - Placement estimate before the SPEF
     - EST-0104, inconsistent parasitics state
   * - No incremental global routing
     - The resizer crashes in the router's callbacks (signal 11)
   * - Wires taken off, design routed globally, then the SPEF read
     - Repair starts at -13.276 ps, as ``flow/time.sh`` reads, and ends at
       +5.14 ps with 8 cells resized and 2 cloned

A hold round in the last session, with its targets raised by 8 ps to force
work, inserted 162 delay cells and ended at +13.0 ps. The ECO session now
takes the wires off, routes globally and then reads the SPEF (commits
c854fbb and 28b3436).

R24: two repair passes and a working ECO stage
----------------------------------------------

R24 was ``make signoff`` at 12 threads on a clean checkout of e2f0e29, with
the ECO stage of 28b3436 copied in before that stage started. The route
stage's second pass ended at +0.6 ps on its estimate, and extraction read
-0.99 ps on the same path. The ECO stage then worked, but met setup in no
round:

.. list-table::
   :header-rows: 1

   * - Round
     - ``clk`` setup at SS
     - Hold at FF
     - Repair that followed
   * - 0
     - -0.99 ps, ``pt_in_valid`` to ``stage_data[62]``
     - +4.19 ps
     - setup: 2 cells resized, 2 cloned, +3.98 ps on the round's SPEF
   * - 1
     - +10.65 ps
     - +0.85 ps, scan link into ``eng_wr_data[32]_reg/SI``
     - hold: 13 delay cells, +5.01 ps, guard list of 2,553 pins
   * - 2
     - -10.32 ps, ``pt_in_valid`` to ``stage_data[56]``
     - +5.29 ps
     - setup (the run was stopped here)

The hold round's delay cells lay elsewhere. Each round routes the whole
design again from a new global route, and that alone moved the select of
the 128 hold multiplexers by about 20 ps. Round 1 is the case that
``make timing-targets`` exists for: setup met, hold at +0.85 ps at FF.
``flow/targets.sh`` fails on it, and sign-off's timing check, which fails on
negative slack alone, would have passed it:

.. code-block:: text

   targets: hold func fast 0.85 ps, under the 2 ps target
   targets: hold shift fast 0.85 ps, under the 2 ps target
   targets: hold

The select runs from the west pins to registers in the south-east, so its
long nets carry most of the spread. The constraints now take a flow-only
margin on the ``pt_in`` input delays (``flow_pass_setup_margin``, 20 ps),
which the clock and route stages repair to, while sign-off, the ECO stage
and the hand-off read the 450 ps budget (commit 5891668). On R24's clock tree
the route stage then ended at +24.5 ps on that path against the budget, on
its global-route estimate.

R25: the pass-through's margin, recorded
----------------------------------------

R25 was ``make signoff`` at 12 threads on a clean checkout of 5891668 with an
empty build folder and HOME, from 07:18 to 08:56 UTC (98 minutes). The clock
stage left the pass-through's select at +21.3 ps against its budget, and the
ECO stage's round 0 met setup with +19.0 ps but missed hold by 0.07 ps at a
scan link. Its hold round inserted 2 delay cells, and round 1 met every
target:

.. code-block:: text

   round 0  hold             func   fast      1.93 ps  u_ctrl.slot_threshold[48]_reg/QN -> eng_wr_data[32]_reg/SI
   round 0  setup_clk        func   slow     19.00 ps  u_engine.butterfly_out[37]_reg/QN -> u_engine.g_cmul[1].u_cmul.im_sum[10]_reg/D
   round 1  hold             func   fast      5.09 ps  u_weight.early_i[4]_reg/QN -> u_engine.g_cmul[0].u_cmul.im_sum[25]_reg/SI
   round 1  hold_from_ports  func   fast     11.38 ps  pt_in_data[9] -> u_passthru.stage_data[9]_reg/D
   round 1  setup_clk        func   slow      6.41 ps  llr_tready -> u_llr_out.u_cg_beat.u_icg/ENA
   targets: met

The hold round read 2,247 pins from its guard list and isolated none. The
global route of round 1 moved ``llr_tready``'s path into the LLR output's
clock gate from its round-0 margin to +6.4 ps, which is the release's worst
setup path, and the pass-through's select ended at +51.1 ps.

R25 ended with ``SIGNOFF PASS fde: 29 passed`` and ``make signoff exit 0``:
every project check and self-test passed, ``make timing-targets`` and
``make eco-guard-test`` among them. Its ``record`` check passed against
release 3.0's figures, within sign-off's tolerances. Its figures were then
recorded with ``signoff run --only
size,placement,routing,power,slack,constrained,exceptions,bench --record``
on the same build, and commit 7a8fe02 holds them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0, R22
     - Release 3.1, R25
   * - ``clk`` setup at SS
     - +9.6 ps, ``pt_in_valid`` select
     - +6.4 ps, ``llr_tready`` into a clock gate
   * - ``pt_in_valid`` select at SS
     - +9.6 ps
     - +51.1 ps
   * - Hold at FF
     - +3.8 ps
     - +5.1 ps
   * - Port-register hold at FF, from inputs
     - +5.3 ps (+4.93 ps with the hand-off SDC)
     - +11.4 ps (+11.43 ps with the hand-off SDC)
   * - Hold buffers and delay cells
     - 902
     - 1,304
   * - Power at TT
     - 83.61 mW
     - 83.41 mW
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - ``make signoff``
     - 71 minutes, no ECO round
     - 98 minutes, one ECO round

The second route pass and the ECO round added hold buffers, 1,304 against
the 1,500 target. The new surviving mutant is drawn in ``fde_weight_thresh``
because its text changed. It inverts the held value of the set-ready flag,
so the flag toggles and a set completes one cycle late. Both threshold cases
passed with it, and no bench times a block start to that cycle, so it is
listed in the README as open.

R26: release run
----------------

R26 is release 3.1's release run: the same command on a clean checkout of
7a8fe02 with an empty build folder and HOME, from 08:36 to 10:19 UTC
(103 minutes). Its ECO stage repeated R25's, round 0 at +1.93 ps of hold and
round 1 meeting every target, and its final DEF is byte-identical to R25's.
It ended with ``SIGNOFF PASS fde: 29 passed`` and ``make signoff exit 0``,
and ``signoff run signoff/fde.toml --release`` on its build passed with
nothing open. ``bash .ci/run`` on a clean clone of d483af5, whose flow,
constraints, RTL and tests equal 7a8fe02's, printed ``ci: 18 passed, 0
failed`` in 1,430 s.

Not run: a bench that times a block's start to the cycle of a set's
completion, which the new surviving mutant needs, and flat timing inside the
receiver.
