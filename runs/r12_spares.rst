R12: release 2.0 with spare islands at 1%
=========================================

Run R11 kept release 1.1's grid of nine by eight spare islands, which on the
smaller core came to 975 cells and 82.4 um², 1.44% of the cell area against
about 1%. The floorplan stage was run on R11's netlist with other grids, and
eight columns by six rows gave 44 islands, 660 cells and 55.8 um² with every
row point within 24.1 um of a spare of each kind (seven by six: 28.4 um;
eight by seven: 750 cells). The floorplan now asks for eight by six.

Run R12 was ``make signoff`` with the Makefile's defaults and
``SIGNOFF_JOBS=10`` in a clean checkout of commit e8317da, with an empty build
folder and HOME. The RTL is the freeze's (commit 4fb0337), and only the spare
grid differs from R11.

The ECO stage needed one round this time. After the route stage the
extracted hold at FF was -2.78 ps on a path from ``clk`` to ``cfg_clk``, which
carries 38 ps of hold uncertainty::

  round 0  hold             func   fast     -2.78 ps  last_started[7]_reg/QN -> axil_rdata[7]_reg/D
  [INFO RSZ-0046] Found 3 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3 hold buffers.
  round 1  hold             func   fast      5.79 ps  eng_wr_data[62]_reg/QN -> u_bank0.u_macro/wdata_in[62]
  round 1  setup_clk        func   slow     44.33 ps  u_engine.factor[6]_reg/QN -> u_engine.g_cmul[0].u_cmul.im_sum[12]_reg/D
  eco: round 1 meets every target

The same path had +8.9 ps in R11. The route stage's estimate did not see the
miss, so the round's full reroute (19 minutes for the stage) closed it, as
designed for such misses.

.. list-table::
   :header-rows: 1

   * - Figure (flow reports)
     - R11
     - R12
   * - Spare cells
     - 975, 82.4 um²
     - 660, 55.8 um² (0.98%)
   * - Placed utilization
     - 43.9%
     - 43.8%
   * - Final cells, cell area
     - 42,602, 5,713.9 um²
     - 42,174, 5,677.2 um²
   * - Utilization, final
     - 45.4%
     - 45.2%
   * - ``clk`` setup at SS
     - +33.4 ps
     - +44.3 ps
   * - Hold at FF
     - +4.2 ps
     - +5.8 ps
   * - Hold at port registers, FF, from inputs / to outputs
     - +10.6 / +45.6 ps
     - +9.4 / +43.0 ps
   * - ECO rounds
     - 0
     - 1 (3 hold buffers)

Sign-off failed only ``record``, as in R11, because commit e8317da predates
the ``signoff/pending`` row that lists it::

  fail cell_area_um2: 5677.2, recorded as 8553.4 (within 171)
  fail die_area_um2: 27090, recorded as 32906 (within 658)
  fail power_mw: 68.797, recorded as 72.966 (within 1.46)
  fail wire_length_um: 3.0193e+05, recorded as 3.9389e+05 (within 7.88e+03)
  SIGNOFF FAIL fde (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its other figures: utilization 45.23%, setup +44.3 ps at SS, hold +5.8 ps at
FF, power 68.80 mW at TT, IR drop 1.60%, DRC and router violations 0, wire
length 301,932 um, mutants 29 of 30 and 19 of 20, coverage 99.76% of lines
and 99.72% of branches.

Every own check and self-test passed, and ``make signoff`` ended ``make
signoff exit 1`` for ``record`` alone. The clock report at SS gave 48.1 ps of
``clk`` skew, 23.1 ps at the port registers and mean insertions of 279.6 and
270.9 ps, 8.7 ps apart (R11: 27.8 ps). ``make interclock-report`` on R12's
database gave a hold at FF of +22.4 ps from ``cfg_clk`` to ``clk`` and +6.1 ps
from ``clk`` to ``cfg_clk``, with no endpoint missed, after the ECO round's
three buffers.
