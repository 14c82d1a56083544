R5: ``make signoff`` with the chains restitched by clock leaf
=============================================================

Run R5 is ``make signoff`` on a clean checkout of commit 29b57be (RTL of
commit 4696683), with ``build/`` linked to an empty cache folder, on 8
threads. Against run R4 the flow restitches the scan chains by clock leaf in
the clock tree stage (run C1), has the ECO stage between routing and finish,
and writes self-contained hand-off SDC files and the final chain list. It
took 76 minutes, 30 of them in detailed routing.

The ECO stage found both of its targets met on the extracted routed design
and passed the database through unchanged::

  eco: extracted worst setup 18.1 ps (target 0.0), worst hold 6.0 ps (target 2.0)
  eco: both targets met, no repair

The full ``signoff`` run in ``func`` and ``shift`` at SS, TT and FF::

  PASS  slack        36 of 36 items passed, 113 s
  PASS  lvs          7 of 7 items passed, 156 s
  PASS  coverage     3 of 3 items passed, 187 s
  PASS  routing      6 of 6 items passed, 441 s
  PASS  power        4 of 4 items passed, 553 s
  PASS  ir           2 of 2 items passed, 654 s
  PASS  gatesim      24 of 24 items passed, 654 s
  PASS  drc          3 of 3 items passed, 676 s
  PASS  mutants      2 of 2 items passed, 730 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same run, each followed by its self-test,
which failed on its planted fault as it should::

  scan_sim: 24 chains, longest 290 flops, shifting 645 cycles at 10.0 ns
  scan_sim: 0 failures                 (build/fde/6_final.v, build/fde/scan_chains_cts.txt)
  xcheck: 0 failures
  PASS outline                core 192.40 x 153.90 um, 1.250:1 (1.25:1 within 1%)
  PASS utilization            45.9% without scan and taps, 45% to 50% (placed 47.5%)
  PASS pin_sides              618 of 618 signal pins on their side
  PASS pin_slew_clk           54.1 ps at most at register, memory and clock gate clock pins, plan 60 ps at SS
  PASS skew_clk               72.8 ps at register and memory clock pins, plan 100 ps
  PASS balance                mean insertion delays 278.8 and 302.6 ps differ by 23.8 ps, plan 30 ps
  slvt_share: 0 of 69290 standard cells are SLVT, 0.0% (at most 25%)

.. list-table::
   :header-rows: 1

   * - Figure (``signoff`` unless named)
     - R4
     - R5
   * - Setup slack, SS
     - +35.3 ps
     - +18.1 ps
   * - Hold slack, FF
     - +8.6 ps
     - +3.4 ps
   * - Placed cells
     - 71,855
     - 69,290
   * - Hold buffers (``hold*`` cells in the final netlist)
     - 8,057
     - 5,488
   * - Cell area
     - 8,805 um2
     - 8,618 um2
   * - Utilization
     - 50.9%
     - 50.2%
   * - Power, TT
     - 73.3 mW
     - 73.1 mW
   * - Static IR drop
     - 1.67%
     - 1.67%
   * - Clock skew, ``clk``, SS / TT / FF (``make clock-report``)
     - 73.5 / 52.7 / 41.4 ps
     - 72.8 / 51.4 / 39.9 ps
   * - Longest chain
     - 282 flops
     - 290 flops
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The restitch saved 2,565 placed cells and 187 um2. Setup slack fell by
17 ps; the worst path is now ``u_engine.factor[51]_reg`` to
``u_engine.g_cmul[2].u_cmul.rr_low[20]_reg`` inside a complex multiplier,
a path the scan order does not touch, so the change is in placement and
routing around it rather than in the path's logic; it was not traced further.
The worst hold path is ``scan_in[15]`` to the first flop of chain 15, +3.4 ps
at FF in both modes; the flow's own extracted figure was +6.0 ps.

The outline that 46% utilization and 1.25:1 give from these areas (routed
standard cells 8,617.9 um2 without fill and taps, macros 6,143.0 um2) is a
core of 200.28 x 160.22 um (32,089 um2) and, with the flow's 1.08 um margin,
a die of 202.44 x 162.38 um (32,872 um2). The layout's core is
192.402 x 153.900 um, sized from the synthesized area.

The ECO stage's repair path was run on R3's routed database with a hold
target raised to 12 ps (``ECO_HOLD_TARGET=12``, 4 threads): it inserted 119
hold buffers, cleared 8,701 fill cells around the 321 cells that repair added
or resized, legalised them with 2.8 um of largest displacement, put 30,779
filler cells back in the gaps and rerouted 638 nets in 49 minutes, with 0
router and 0 antenna violations. Timed again on its own extraction
(``flow/eco_extract.tcl``, then ``flow/eco.tcl`` with no target to meet),
worst hold went from +8.6 to +11.5 ps at FF and worst setup from +35.3 to
+35.0 ps at SS. The hold figure falls 0.5 ps short of the raised target:
repair judged the new nets on estimated wires, and the stage makes one round
only, without timing its own result. No ``signoff`` run was made on that
database.
Two earlier versions failed there: one locked the fill before taking it out,
so no cell could be legalised (``DPL-0036``), and one wrote its database
after extraction, which drops the router's patches, and refilled with decaps;
its detailed routing met 640,999 violations and was stopped.

.. image:: r5_final.png
