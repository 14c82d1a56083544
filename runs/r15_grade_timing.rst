R15 to R18: placed timing of the 1.2 GHz grade
==============================================

Release 3.0 runs ``clk`` at 0.833 ns and ``cfg_clk`` at 1.666 ns. These runs
measure where release 2.0's design misses that clock, check the flow's SLVT
swap and hold changes on it, and show the RTL changes at placement and after
the clock tree, before the RTL was frozen. Every figure is setup at SS in mode
``func`` with 5% OCV, 10% on the SRAMs, 30 ps of uncertainty, the scan flops
and the clock gates. Each unit's figures were taken from the stage's saved
database with the grouping of ``flow/report.tcl`` at commit 5746a56, with
placement parasitics. Clocks are ideal at placement and propagated after the
tree. An endpoint with 150 ps or more of slack is not counted.

Release 2.0 at 0.833 ns
-----------------------

Release 2.0's routed layout (run R14) with its extracted SPEF, timed with
the constraints' periods set to 0.833 and 1.666 ns, fails 697 ``clk``
endpoints, -33.2 ns in all. Top-level registers are one group here, and 108
of its 109 endpoints are the demapper's LLR write data.

.. list-table:: Release 2.0's routed layout at 0.833 ns
   :header-rows: 1

   * - Unit
     - Failing
     - Total (ps)
     - Worst (ps)
     - Worst path
   * - ``u_engine.g_cmul``
     - 283
     - -11,959.5
     - -117.6
     - ``u_engine.factor[6]_reg`` to ``g_cmul[0].u_cmul.im_sum[12]_reg``
   * - ``u_weight``
     - 148
     - -8,883.7
     - -114.0
     - ``u_weight.bin_q[11]_reg`` to ``u_mul.u_mul.sum_reg[13]_reg``
   * - top
     - 109
     - -5,224.0
     - -82.4
     - ``u_demap.block_mod16_reg`` to ``dm_llr_wr_data[208]_reg``
   * - ``u_demap``
     - 68
     - -2,400.7
     - -107.2
     - ``u_demap.second_half_reg`` to ``margin_level[11]_reg``
   * - ``u_engine``
     - 65
     - -2,984.7
     - -117.5
     - ``stage_token[8]_reg`` to ``g_twiddle[1].u_twiddle_rom.cosine_value[0]_reg``
   * - ``u_ctrl``
     - 16
     - -1,243.3
     - -94.6
     - ``start_pointer[1]_reg`` to ``wgt_req_target[13]_reg``
   * - ``u_llr_out``
     - 3
     - -223.5
     - -85.9
     - ``llr_tready`` to ``u_cg_beat.u_icg/ENA``
   * - outputs
     - 3
     - -111.2
     - -56.5
     - ``u_rst_sync.stage2_reg`` to ``pt_out_valid``
   * - ``u_passthru``
     - 2
     - -168.5
     - -120.1
     - ``pt_in_valid`` to ``u_cg_stage.u_icg/ENA``

Most of this is the 1.0 GHz repair left as it was. R15 placed release 2.0's
commit again with the new periods (commit 015144b, ``make cts``, 8 threads
to placement and 6 for the tree), and the repairs then took most of it back.

.. list-table:: Before and after the RTL changes, placed
   :header-rows: 1

   * - Unit
     - R15 placement
     - R15 clock tree
     - R18 placement
     - R18 clock tree
   * - ``u_engine.g_cmul``
     - 19 failing, -25.8
     - 23 failing, -48.9
     - +22.4
     - 1 failing, -0.3
   * - ``u_weight``
     - 6 failing, -12.5
     - 13 failing, -23.8
     - +72.2
     - +13.0
   * - ``u_passthru``
     - +70.9
     - 1 failing, -36.4
     - +23.1
     - 13 failing, -4.9
   * - ``u_llr_out``
     - +78.3
     - 1 failing, -8.8
     - +111.0
     - 1 failing, -1.9
   * - ``u_ctrl``
     - +23.8
     - 4 failing, -1.5
     - +79.2
     - +48.5
   * - outputs
     - 2 failing, -13.9
     - +1.4
     - +14.8
     - +3.1
   * - ``u_engine``
     - +33.7
     - +3.1
     - +63.6
     - +22.7
   * - ``u_demap``
     - +44.4
     - +25.6
     - +53.9
     - +10.0
   * - top
     - +36.9
     - +35.1
     - +82.0
     - +49.6
   * - Whole block, WNS / failing
     - -25.8 / 28
     - -48.9 / 44
     - +14.8 / 0
     - -4.9 / 15

R18 is commit 2c113e7, whose RTL is the frozen RTL, with ``make cts`` at 6
threads. Its stage summary gives +14.8 ps at placement and -1.6 ps with 12
endpoints after the tree, where the re-timed database reads -4.9 ps. Either
way it is inside 5% of the period (-42 ps). Cell area after the tree is
5,891.8 um², 46.0% utilization, with 22 SLVT cells (0.1%).

RTL changes
-----------

- The four multipliers register their Booth digit selects (one, two and the
  sign, with the ``ii`` product's negation folded in) a cycle ahead, one copy
  per real product, in place of the 96-bit factor register and its clock gate.
  Synthesis keeps and counts 288 select flops. The factor's decode and its
  fanout of 14 to 17 row multiplexers leave the path, and so does the gate
  that made the launch clock 36 ps late. The worst multiplier path now starts
  at the butterfly output.
- The twiddle tables swap their indexes ahead of the lookup, so synthesis
  keeps the exponent register where the RTL puts it instead of moving it past
  the table.
- The weight multiplier registers its Booth digits and multiplicand a cycle
  before each product, from select copies per row group and half (12 kept),
  and its nine rows reduce in four adder levels. The reciprocal leaves the
  dividend in its remainder instead of loading it through a multiplexer.
- The demapper gives each level lane and LLR word quarter its own kept copy
  of ``block_mod16`` (12), and moves the half select across an existing stage
  register. Control registers its head slot and block number a cycle ahead.
- The reset synchronizers' second stage is copied per load group (8 kept),
  and the gating after the output registers reads the local copy.
- The pass-through's first stage loads through a hold multiplexer, with no
  clock gate.

No stage was added, and the bench still gives 512 cycles a block and 640 of
latency.

Flow changes and what failed
----------------------------

R16 ran the new flow on release 2.0's RTL (commit 9a3c22a, 6 threads).
Placement's repair may now swap to SLVT, and the WNS went from -25.8 to
-7.8 ps with 249 SLVT cells (0.6%). The clock stage then stopped with signal 6
inside ``get_property`` on a path end. ``flow_isolate_hold`` had kept the
paths that it found while ``insert_buffer`` changed the netlist. It now names
the endpoints first. Run again from the placed database, the stage ended at
-31.4 ps (the pass-through gate, which the RTL change removes), with seven
isolated hold endpoints and 507 SLVT cells (1.2%). Global routing had no
overflow and +0.1 ps, but detailed routing stopped at filler placement:

::

  [ERROR DPL-0050] No fillers found for SLVTN.

The fill list now offers the SLVT fill and decap cells too. R16's detailed
route was stopped once R18 was running, so the SLVT fill was first routed
in the first full pass. Placement's setup repair now holds ``scan_en`` at
0 as the constraints do, because a free ``scan_en`` was timed into every SE
pin at 0.833 ns, and in some placements repair spent itself on that tree.
