P3: ABC speed script
====================

Run P1 found that ABC's speed script maps the block to about 54,500 cells
against 63,800 with its area script, which ORFS notes map for delay. This run
took the speed script through placement to see whether placement repair could
close the 39 ps that it missed before placement, since that would bring the
block about 7,000 cells nearer the planned 47,000.

The run was a copy of the flow with only the ABC script changed, at commit
8d5cf1f, with its outputs in ``build/lead/speed``. It is not part of the
committed flow.

::

  synth: 52870 cells, 6563 flops, 3238 buffers, 6771.1 um2 of cells by Liberty area
  setup clk      slow WNS   -180.0 ps TNS   -33047.3 ps failing endpoints 510
  cells 59101 (flops 6563, buffers 9146, inverters 4653, clock gates 84), taps 3904, macros 8

.. list-table::
   :header-rows: 1

   * - Figure
     - Area script (P2 flow, commit 8d5cf1f)
     - Speed script (P3)
   * - Synthesized cells
     - 62,050
     - 52,870
   * - Placed cells
     - 62,173
     - 59,101
   * - ``clk`` WNS at SS (ps)
     - +63.1
     - -180.0
   * - Failing endpoints
     - 0
     - 510

The failing paths are the multipliers' first partial-product stage in the
engine (``u_cmul.ii_low``) and the weight unit's squarer. Repair added about
5,900 buffers and still left 180 ps, so the speed script saves only 3,000
placed cells and costs the clock. The flow keeps the area script. A smaller
block needs smaller multipliers in the RTL, not another mapping.
