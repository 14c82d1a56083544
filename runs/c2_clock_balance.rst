C2: what set the clock skew, and balancing the tree by node
===========================================================

Run R7 ended with 83.5 ps of ``clk`` skew at SS at the register and memory
clock pins and 48.1 ps between a port register and the mean register arrival.
``make clock-report`` now breaks the arrivals down by kind of sink and by
depth (cells from the port, clock gates included). On R7's final database,
with sign-off's SS parasitics:

.. code-block:: text

   clk      depth 7                 1533 sinks, min 257.1 mean 270.4 max 284.0 ps, spread 26.9 ps
   clk      depth 8                 3319 sinks, min 262.7 mean 293.0 max 314.1 ps, spread 51.4 ps
   clk      depth 9                 1041 sinks, min 279.2 mean 314.6 max 327.9 ps, spread 48.6 ps
   clk      depth 10                 598 sinks, min 294.3 mean 307.2 max 340.6 ps, spread 46.2 ps
   clk      gated registers         5454 sinks, min 257.5 mean 292.0 max 327.9 ps, spread 70.4 ps
   clk      input port registers     273 sinks, min 272.0 mean 295.4 max 340.6 ps, spread 68.5 ps
   clk      output port registers    215 sinks, min 257.1 mean 272.4 max 302.1 ps, spread 45.0 ps

Cause
-----

The skew follows the depth, about 22 ps a level. The tree builder gives the
84 clock gates a tree of their own and the 538 free registers another, then
balances the two with chains of delay buffers. Below each gate it builds a
subtree whose depth follows the gate's fanout (15 to 257 registers), so gated
registers end at depth 7 to 10. Its delay buffers overshoot in places: five
of them stand at the root of the free register tree, and the framer's sample
gate sits behind seven buffers. Both ends of the skew are port registers, the
latest an input register behind that gate (``u_framer.beat_samples[22]_reg``)
and the earliest an output register (``llr_tdata[60]_reg``), which is the
wrong way round for their hold budgets.

``clock_tree_synthesis -balance_levels`` is obsolete in this OpenROAD
(CTS-0132) and left the tree unchanged.

Fix
---

The clock tree stage now balances the tree after the tree builder
(``flow/clock_balance.tcl``). Every buffer and clock gate input is a node.
Going down from the root, the highest node whose registers are all more than
6 ps early against the target, with a mean more than 12 ps early, gets
``BUFx4_ASAP7_75t_L`` pad buffers, one for each 20 ps. The highest node whose
registers are all late skips a buffer that serves it alone, or else moves to
the free-tree net within 20 um, with at most 12 pins, whose arrival lands
within 8 ps of the wanted one. Five rounds run, each on new estimates.
Input port registers aim 10 ps early and output port registers 10 ps late.

The experiments ran the clock tree stage on R7's placed database
(``4_place.odb``), with estimated parasitics. The figures are the clock
report's at SS on the stage's output.

.. list-table::
   :header-rows: 1

   * - Variant
     - Skew (ps)
     - Port registers from mean (ps)
     - Sink slew (ps)
     - Hold cells at the tree stage
   * - Stock tree, R7's stage
     - 84.0
     - 49.6
     - 55.1
     - 3,020 (``BUFx2``)
   * - Each node moved to its driver's input net, any fanout
     - 128.5
     - 37.3
     - 155.9
     - 5,327
   * - Leaves padded and moved to nearby nets, memory 10 ps early
     - 68.4
     - 34.4
     - 68.6
     - 3,724
   * - As above, hold repair with HB delay cells
     - 82.1
     - 40.9
     - 64.2
     - 1,831
   * - Highest all-early or all-late node, 12 ps window, memory 25 ps early
     - 63.5
     - 18.8
     - 55.0
     - 1,672
   * - As above, 10 ps window, six rounds, memory 15 ps early
     - 67.8
     - 42.5
     - 80.5
     - 938
   * - As above, 12 ps window, five rounds, 8 ps landing bound
     - 55.5
     - 27.9
     - 55.0
     - 858

Run R8 (``make signoff`` on a clean checkout of commit efa6bb9, stopped in
its ECO stage) took the last variant above through placement with spare
cells. At the tree stage it reached 65.5 ps of skew and 34.9 ps at the port
registers. Both ends were port registers, and one clock gate's whole subtree
(``u_weight.u_gain...part_clk``) was 45 ps late with no net to move to.
Routed and extracted, R8 read 59.8 ps and 30.8 ps at SS. The next variants ran on R8's placement:

.. list-table::
   :header-rows: 1

   * - Variant, on R8's placement
     - Skew (ps)
     - Port registers from mean (ps)
     - Sink slew (ps)
     - Hold cells at the tree stage
   * - Last variant above, in R8
     - 65.5
     - 34.9
     - 49.3
     - 834
   * - Late nodes fed by a new ``BUFx8`` at the node from a net up to 60 um
       away
     - registers 315 to 412 ps late
     - not reported
     - not reported
     - not reported
   * - No feed, last pass moving port registers one by one
     - 64.7
     - 34.7
     - 49.3
     - 767
   * - Target at the 90th percentile, pads as far as the latest register
       allows
     - registers 316 to 393 ps late
     - not reported
     - not reported
     - 808
   * - Mean target, pads as far as the latest register allows, late nodes
       fed by a ``BUFx12`` placed at the earlier net (committed)
     - 41.6
     - 21.8
     - 49.3
     - 775

The feed first placed its buffer at the late node, so the long wire hung on
the earlier net and made that net's other branches late. Placed beside the
earlier net, the buffer drives the wire itself. The 90th percentile target
padded most of the tree and still left late nodes, because a pad buffer
delays more than the 20 ps step assumed when it drives a long wire.

Moving a node onto its driver's input net whatever that net carries loaded
the upper nets, so slews reached 156 ps and other branches went late. Nodes
therefore move only past a buffer of their own or to a short, lightly loaded
net. Every move is made after the round's pad buffers: a buffer inserted
after a connection edit, before the next estimate, stops the estimator
(EST-0104). A buffer left without loads is removed only once every move of
the round is made. One early version removed it at once, and a later move
then connected two reset synchronizer flops to the freed net's handle, which
a pad buffer reused behind a clock gate. The clock report did not see this,
because ``all_registers`` lost the two flops as well, so ``tree_clk`` now
also counts the registers that the timer clocks by the tree and fails on any
that the walk misses.

The hold counts fell for two further reasons: hold repair may use the
``HB2xp67`` to ``HB4xp67`` delay cells (28 to 34 ps at FF against 11 ps for
``BUFx2``), and the stage's hold margin fell from 15 to 5 ps, the route stage
setting the final margins by class.

Not checked
-----------

The variants were judged on estimated parasitics only, the first ones on
R7's placement without spare cells. The 10 ps window made more nodes move
than it fixed. The routed figures of the committed variant are in the run
records that follow.
