R27: the weight-set edges
=========================

Sign-off's mutant draw for release 3.1 holds mutant 26, which inverts the
held value of the threshold's ready flag in ``fde_weight_thresh``. A set then
completes at the later of its two candidate edges every time, one edge late
whenever the interface's rule gives the earlier one. The LLRs, the block
starts that decide ``SET_LATE`` and the port timing are unchanged, so every
bench of release 3.1 let it through (28 of 30 caught in runs R25 and R26).

The interface notes now give every ``WEIGHTS`` edge, measured on the RTL with
a monitor bound into the bench for test=headers, test=workload,
test=backtoback and the slot bench. ``UNIT_BUSY`` rises 4 edges after the last
bin beat, falls 2,070 or 2,071 edges later, always at an even edge counted
from H1 (25 of 25 sets in test=headers), and ``chn_ready`` rises 2,042 edges
after ``UNIT_BUSY``. With the mutant in a copy of the RTL, 18 of the 25 sets
completed at an odd edge.

The extra bench ``tests/fde_set_edge_tb.sv`` (``+test=set_edge``) times the
edges through register reads, each sampled just after a chosen ``clk`` edge,
over eight sets and four releases of ``rst_n``, so that each edge is read
once just before and once just after it, for a last bin beat of either parity.
It was seen to fail on the mutant and on predictions one edge early:

.. code-block:: text

   BENCH FAIL set_edge: set 1: WEIGHTS after +2074 is 00000004, expected 00090002 (edge 2375)
   BENCH FAIL set_edge: set 5: WEIGHTS after +2073 is 00000004, expected 000c0002 (edge 11743)

Run R27 was ``make signoff`` with the Makefile's defaults on a clean checkout
of d728527, which adds the bench and changes no RTL, flow or constraint of
7a8fe02, with an empty build folder and HOME, from 11:36 to 13:10 UTC.

.. code-block:: text

   SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   mutants  all: 96.667 % (at least 85), 29 of 30 caught
            control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)
            all: 93.3% by the design's own bench alone, which is what binds at a release
   signoff: make signoff exit 0

.. list-table:: Mutants, runs R26 and R27
   :header-rows: 1

   * - Draw
     - R26 (7a8fe02)
     - R27 (d728527)
   * - All, every bench
     - 28 of 30
     - 29 of 30, mutant 26 caught by ``test=set_edge``
   * - All, the design's own bench alone
     - 28 of 30
     - 28 of 30
   * - Control, every bench
     - 19 of 20
     - 19 of 20

``signoff run signoff/fde.toml --release`` on R27's build then gave
``SIGNOFF PASS fde: 29 passed`` with nothing open, counting 28 of 30 by the
design's own bench. R27's final DEF is byte-identical to R26's, and its
figures equal R25's in ``runs/signoff.csv``, so the ``record`` check passed. Gate simulation runs the
design's own bench only, so the new bench was not run on the netlists.
