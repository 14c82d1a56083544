P2: WEIGHT_CYCLES set to 8
==========================

``WEIGHT_CYCLES`` trades the weight unit's divider stages against a set's
ready time. At 8 the unit computes one quotient bit a stage over eight cycles
a bin, so a set is ready about 2,090 cycles after its last bin (bench run
``test=headers``). The requirement allows 1 to 8, and 8 gives the count
nearest the planned 47,000 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (``WEIGHT_CYCLES`` 4)
     - P2 (``WEIGHT_CYCLES`` 8)
   * - Synthesized cells
     - 63,765
     - 62,050
   * - Flops
     - 6,655
     - 6,491
   * - Placed cells
     - 64,348
     - 62,607
   * - Cell area (um2)
     - 8,108
     - 8,007
   * - ``clk`` WNS at SS (ps)
     - +67.3
     - +62.5
   * - ``cfg_clk`` WNS at SS (ps)
     - +390.8
     - +398.7
   * - Utilization
     - 48.5%
     - 48.2%

The run was made with ``make flow-place FLOW_BUILD=build/lead/fde
NUM_THREADS=3`` at commit 9e91805 (synthesis 57 s, placement 585 s). The flow's
own checks passed on it: ``make check-floorplan``, ``make ci-flow-checks`` and
``make slvt`` (0 of 62,607 cells SLVT).

::

  setup clk      slow WNS     62.5 ps TNS        0.0 ps failing endpoints 0
  hold  all      fast WNS    -12.6 ps failing endpoints 319 (ideal clocks)
  cells 62607 (flops 6491, buffers 2469, inverters 7840, clock gates 83), taps 3996, macros 8
  congestion RUDY outside macros: peak 123%, 0.02% of bins over 100%

The worst ``clk`` path now runs in control, from the engine start pointer
through the weight-set switch decision into ``wgt_req_target``, 22 cells deep.

The block stays about 15,600 cells over the planned 47,000 even at the
largest ``WEIGHT_CYCLES``, because the engine's multipliers and the
demapper are larger than planned. The count is an open item in
``signoff/pending``; it is within the specification's size limit of 94,000
synthesized cells.

.. image:: p2_place.png
