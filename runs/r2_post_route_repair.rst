R2: second full pass, with wider repair margins
===============================================

Run R1 left two hold misses of 0.5 ps at ``u_bank3``'s write-address pins and
29 to 62 pins over the 320 ps slew limit on one high-fanout net. Both came
from the gap between the global-route estimate and the extracted parasitics:
long nets of many loads came out with 30% more slew than estimated, and a
memory's clock moved up to 15 ps against its launching registers. The route
stage now repairs slew and capacitance on the global routes with margins of
30% and 20%, and repairs hold with 15 ps more uncertainty at the memory clock
pins. The RTL is that of commit 4696683, and the flow is that of commit
6da0c9e.

::

  PASS  structure    7 of 7 items passed, 26 s
  PASS  electrical   13 of 13 items passed, 132 s
  FAIL  slack        34 of 36 items passed, 133 s
  PASS  lvs          7 of 7 items passed, 150 s
  PASS  gatesim      24 of 24 items passed, 562 s
  PASS  routing      6 of 6 items passed, 637 s
  PASS  ir           2 of 2 items passed, 672 s
  PASS  drc          3 of 3 items passed, 679 s
  PASS  mutants      2 of 2 items passed, 734 s
  SIGNOFF FAIL fde (not signed off): 27 passed; failed: slack, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - Setup slack, SS
     - +38.6 ps
     - +35.4 ps
   * - Hold slack, FF
     - -0.5 ps, 2 endpoints
     - -0.8 ps, 1 endpoint
   * - Pins over the slew limit, FF
     - 62
     - 0
   * - Placed cells
     - 70,150
     - 71,081
   * - Cell area
     - 8,673 um2
     - 8,748 um2
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The remaining miss is one scan path, ``scan_in[15]`` to
``u_engine.g_cmul[1].u_cmul.rr_high[13]_reg/SI``, short by 0.8 ps at FF in
both modes. The flow's own estimate of the same path read +2.3 ps, so the
flow's hold margin is smaller than the gap between its parasitics and the
extracted ones that sign-off reads. The same gap that the memories showed therefore also
reaches input registers. The fix is to widen the hold margin at the clock pins
of input registers as well, or a delay cell on that input by an ECO on the
routed database. ``runs/signoff.csv`` was recorded from this database.
