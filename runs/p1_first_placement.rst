P1: first placement of the full block
=====================================

The complete RTL at ``WEIGHT_CYCLES = 4`` was synthesized and placed with
``make flow-place`` (4 threads). Synthesis took 74 s, the floorplan 11 s, the
power grid 65 s and placement 532 s.

Synthesis mapped 63,765 cells, of which 6,655 are flops and 2,249 buffers, in
7,554 um2 by Liberty area. The plan expected about 47,000 placed cells and
5,500 to 7,000 um2. The four 16x12 complex multipliers of the engine account
for about 19,500 cells, and the demapper for 7,400, both more than planned.
Mapping with ABC's speed script instead of its area script (which maps for
delay) gave 54,488 cells and 6,954 um2 but missed 1 ns by 39 ps before
placement, so the area script was kept.

The outline came to a core of 192.402 x 153.900 um at 46% utilization and
1.25:1, with the macros as planned: the west bank pair mirrored to face east,
the east pair facing west, the LLR memories flush with the east edge behind a
27 um demapper column.

::

  setup clk      slow WNS     67.3 ps TNS        0.0 ps failing endpoints 0
  setup cfg_clk  slow WNS    390.8 ps TNS        0.0 ps failing endpoints 0
  hold  all      fast WNS    -12.5 ps failing endpoints 294 (ideal clocks)
  utilization 48.5% (cells, taps and macros over the core)
  congestion RUDY outside macros: peak 118%, 0.02% of bins over 100%

The worst ``clk`` path ran from the weight unit's shared multiplier select into
a partial product. The hold misses are at the SRAM data inputs with ideal
clocks, which the clock tree stage must repair with margin.

The run decided two things. Timing at 1 GHz is met with LVT alone at
placement, so no SLVT cell is needed yet. The cell count is about 17,000 over
plan, so ``WEIGHT_CYCLES`` is set to its largest value (run P2).
