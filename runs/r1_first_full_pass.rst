R1: first full pass to GDS and sign-off
=======================================

The RTL at ``WEIGHT_CYCLES = 8`` (commit 4696683, the same RTL as the later
commits up to the bench fixes) went through the whole flow with
``make flow-final views`` on 8 threads: synthesis 65 s, floorplan 9 s, power
grid 71 s, placement 380 s, clock tree 194 s, routing 2,523 s, finish 137 s,
GDS 5 s and the three timing views about 42 s each. ``signoff run
signoff/fde.toml`` then ran every check in about 12 minutes.

::

  PASS  equiv        6 of 6 items passed, 87 s
  FAIL  electrical   7 of 13 items passed, 106 s
  FAIL  slack        34 of 36 items passed, 107 s
  PASS  lvs          7 of 7 items passed, 157 s
  PASS  clocks       16 of 16 items passed, 349 s
  FAIL  gatesim      0 of 24 items passed, 495 s
  PASS  routing      6 of 6 items passed, 564 s
  PASS  ir           2 of 2 items passed, 616 s
  PASS  drc          3 of 3 items passed, 706 s
  SIGNOFF FAIL fde (not signed off): 24 passed; failed: gatesim, structure, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS
     - +38.6 ps
   * - Hold slack, ``func`` and ``shift``, FF
     - -0.5 ps (2 of 14,299 endpoints)
   * - Global route overflow
     - 0
   * - Router and antenna violations
     - 0 and 0
   * - DRC (kit deck, beyond stock markers)
     - 0
   * - Placed cells (no fill or taps)
     - 70,150
   * - Utilization
     - 50.4%
   * - ``clk`` skew and mean insertion at SS
     - 73.6 ps and 275.6 ps
   * - ``cfg_clk`` mean insertion at SS
     - 302.2 ps
   * - Power on the workload
     - 72.9 mW, of which 53.6 mW in the macros
   * - Static IR drop
     - 1.67% (limit 3%)

Every failure had a cause of its own.

* gatesim: the bench judged the AXI4-Lite and LLR ports from the first edge,
  before the resets had acted, so random and all-ones starts failed at cycle 0.
  The bench now judges each domain only once its reset has acted, and all 96
  gate-level runs pass.
* structure: the always-OKAY responses and the address, data, strobe and
  sample-lane bits that the interface leaves unused are listed under the
  check's allowances with their reason.
* slack: two register-file write-address pins of ``u_bank3`` miss hold at FF by
  0.5 ps, from ``u_engine.eng_wr_addr[25]_reg``.
* electrical: 29 pins at SS and up to 62 at FF exceed the Liberty slew limit
  of 320 ps on one high-fanout net (``_107240_``) and its neighbours.
* record: ``runs/signoff.csv`` did not exist yet.

The hold and slew misses are repaired by the route stage's post-route repair
in the next pass. The picture shows the filled layout.

.. image:: r1_final.png
