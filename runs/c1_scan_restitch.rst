C1: scan chains restitched by clock leaf
========================================

Run R3 ended with 71,855 placed cells against the planned 47,000, and 8,057
of them were hold buffers. The clock tree stage alone inserted 6,201
(``RSZ-0032``) for 4,049 endpoints with hold violations (``RSZ-0046``). A
trace of every hold buffer chain in R3's final database to its end pin found
2,924 chains ending at a scan flop's ``SI``.

The chains were stitched after global placement, in a serpentine by
position, before any clock tree existed. Timing R3's final database at FF
with sign-off's extracted parasitics showed why the shift paths cost so much:
of the 6,539 neighbouring flop pairs in the chains, 3,807 sat on different
leaf nets of the clock tree, and 2,736 of those (72%) had hold buffers on
their ``SI`` net. Of the 2,732 pairs on one leaf net, 178 (6.5%) had them. A
shift path between two leaves sees the skew of two branches and the 5%
derate on the part of the tree they don't share; on one leaf it sees neither.

The fix restitches the chains inside the clock tree stage, once the tree is
built and before timing repair (``scan_restitch_by_clock`` in
``flow/scan.tcl``). Each clock keeps its chains and ports: the ``clk``
chains take whole leaves, in columns of leaf centres of about equal flop
count, west to east as before, up the west half of a column and down the east
half; chain 23 keeps the ``cfg_clk`` flops. Each chain still ends on a flop
that is no synchronizer's first stage. The stage writes the new order to
``build/fde/scan_chains_cts.txt``, which the scan shift simulation reads for
the clock tree stage's and later netlists.

The runs restarted R3's placed database at the clock tree stage, with the
flow at commit 334eb98 plus the change, on 3 or 4 threads. A first variant
kept each chain's flops and only grouped them by leaf; the second restitched
every chain by leaf and was kept.

.. list-table::
   :header-rows: 1

   * - Figure, clock tree stage
     - R3 flow
     - Grouped within chains
     - Restitched by leaf
   * - Leaf changes along the chains
     - 3,807
     - 1,233
     - 721
   * - Endpoints with hold violations before repair
     - 4,049
     - 1,988
     - 1,882
   * - Hold buffers inserted
     - 6,201
     - 3,692
     - 3,547
   * - Cells
     - 69,929
     - 67,424
     - 67,275
   * - Cell area
     - 8,655.6 um2
     - 8,473.3 um2
     - 8,462.1 um2
   * - Setup WNS, ``clk``, SS
     - +2.8 ps
     - +2.8 ps
     - +3.9 ps
   * - Hold WNS, FF
     - +13.1 ps
     - +13.2 ps
     - +13.2 ps

The first restitched database failed the scan shift simulation on 22 of its
24 chains: the script took every chain's scan inputs off just before
restitching that chain, so chains that traded flops broke each other. All
scan inputs now come off before any goes back, and the restitched clock tree
netlist passes the shift simulation through all 24 chains; its self-test,
with a swapped and a cut scan input in chain 5, fails as it should
(``tests/scan_sim/selftest.sh`` on the restitched database).

Figures from the stage reports (``reports/5_cts.summary.txt``) and the
stage logs. The effect on the routed design is in the next full run.
