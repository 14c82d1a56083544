S1: area recovery in the multipliers
====================================

The RTL frozen for releases 1.0 to 1.2 changes for a reason from a report:
the size table (specification, section Size). Run R5's synthesis gave 61,777
cells and 7,374.5 um² against the requirement's estimate of about 47,000
cells, and the four complex multipliers held 3,187.0 um² of it (43%), the
weight unit 1,656.3 um² (22%). Each multiplier formed eight 22-bit partial
products of the 17-bit sample by a signed 6-bit high and an unsigned 6-bit
low factor part, registered them (176 flops) and added them in a second
stage, so every real product was an array of twelve rows.

This record covers the multipliers, the synthesis mapping, the weight unit
and the outline. Every figure
comes from ``make synth`` and ``make size-report`` (flat netlist, cells by the
registers they feed) and from placement runs with the flow's
``flow/place.tcl``, at 4 threads, in the build folders named below. None of
these runs went past placement.

Forms
-----

Both forms recode each factor radix-4 Booth in the RTL (``fde_booth_rows``),
compress each output part to carry-save form in the first stage
(``fde_carry_save``) and register a sum and a carry vector per part. The
four-product form takes six rows for each of ``y_re*f_re``, ``y_im*f_im``,
``y_re*f_im`` and ``y_im*f_re``, 13 rows a part with the constant. The
three-product form adds ``y_re + y_im`` (18 bits) ahead of six rows of ``k1``
and forms 13-bit factor sums for seven rows each of ``k2`` and ``k3``
inside the first stage, so the factor register stays 24 bits.

The first synthesis mapped the trees to XOR2x2 and MAJx2 cells, because ABC
maps to single-output cells. A full adder then costs 0.45 um² against
FAx1's 0.20 um², so synthesis now extracts full adders and maps them to
FAx1 (``flow/full_adders.v``). Half adders stay with ABC, because the kit's
HAxp5 is one of the weak cells that the flow leaves out.

.. list-table:: Flat netlist, the four multipliers' lines summed, and placed slack at SS
   :header-rows: 1

   * - Form
     - Mapping
     - Multiplier cells
     - Flops
     - Area (um²)
     - Block cells
     - Block area (um²)
     - Placed ``clk`` WNS, 570 rows
   * - Array, release 1.1 (run R5)
     - ABC
     - 27,686
     - 1,173
     - 3,187.0
     - 61,777
     - 7,374.5
     - (+49.7 ps on 594 rows, run R9)
   * - Booth, four products
     - ABC
     - 21,338
     - 700
     - 2,401.4
     - 55,379
     - 6,603.1
     - not placed
   * - Booth, three products
     - ABC
     - 24,263
     - 716
     - 2,658.4
     - 54,906
     - 6,545.5
     - not placed
   * - Booth, four products
     - FAx1
     - 13,101
     - 700
     - 1,569.9
     - 44,533
     - 5,490.1
     - +31.9 ps
   * - Booth, three products
     - FAx1
     - 14,059
     - 716
     - 1,603.2
     - 44,964
     - 5,476.4
     - -66.6 ps, 132 endpoints

The three-product form saves Booth rows but pays for the sample and factor
sums, so its multiplier lines are larger in both mappings. Its block totals
come out near or below the four-product form's only because ABC maps the
rest of the block differently from run to run (the weight unit's line moved
by 316 um² between two syntheses of unchanged weight RTL). Placed, its worst
paths run from ``u_engine.butterfly_out`` through the 18-bit sum into
``u_cmul.im_sum``. The block takes the four-product form
(``CMUL_PRODUCTS = 4``), and the three-product form stays in the RTL for
comparison. ``make cmul-test`` checks both forms against the plain product.

::

  synth: 44533 cells, 6098 flops, 2314 buffers, 5490.1 um2 of cells by Liberty area
  setup clk      slow WNS     31.9 ps TNS        0.0 ps failing endpoints 0       (four products)
  setup clk      slow WNS    -66.6 ps TNS    -2514.2 ps failing endpoints 132    (three products)

Tree depth
----------

The first FAx1 netlist kept each last row's sign bit as a vector of its own,
15 rows a part in six levels. Placed on release 1.1's outline it missed by
9.0 ps at SS after repair, on ``u_engine.g_cmul[0].u_cmul.im_sum[17]``: a
factor register, the Booth decode, six FAx1 levels of 65 to 155 ps each (SN
slews of 110 to 195 ps) and a closing XOR2. The last signs come from the
factor alone, so they now join the constant with the rounding term, and each
part compresses 13 rows in five levels. The same placement flow then gave
+31.9 ps on the 570-row outline.

Stages and latency
------------------

Stage 1 forms and compresses the rows, stage 2 adds sum and carry, shifts
and saturates, and stage 3 only holds the result. Two stages would do, but
the engine's read-to-write latency must stay even, so the multiplier keeps
three and ``L`` stays 10. The block time stays 512 cycles and the latency 640
(bench run ``test=workload``). A multiplier holds 178 or 174 flops against
release 1.1's 297 or 292.

Weight unit
-----------

The weight unit's area is read by sub-unit in a synthesis with the unit as
top and each sub-unit kept apart, so each sub-unit is mapped alone and the
totals come out above the unit's flat line. The table comes from
``make size-weight`` for release 2.0 and from
``make size-weight SIZE_WEIGHT_REV=3a2f6a6`` for release 1.1. Both cut the
unit out of the block with the block's parameters and map it as
``make size-report`` does, and the top level and clock gate lines of their
output are summed here. The figures differ from the earlier ones, which came
from an uncommitted scratch synthesis with the same flop counts but larger
products and a larger release 1.1 threshold (2,150.6 and 912.9 um² in
total). At one bin every eight cycles, each of the three multiplier pairs
stood idle most of the time.

.. list-table:: Weight unit by sub-unit, kept apart (cells / flops / area in um²)
   :header-rows: 1

   * - Sub-unit
     - Release 1.1 RTL
     - Release 2.0 RTL
   * - Squares, gain and weight products
     - three multiplier pairs: 7,134 / 760 / 845.3
     - one Booth multiplier: 1,828 / 133 / 218.8
   * - Reciprocal
     - 968 / 199 / 124.6
     - 579 / 32 / 64.3
   * - Normaliser
     - 879 / 168 / 111.7
     - 742 / 102 / 88.7
   * - Saturation
     - two: 1,162 / 32 / 123.5
     - one: 586 / 15 / 61.0
   * - Threshold
     - 1,080 / 109 / 124.6
     - 653 / 37 / 70.8
   * - Link
     - 686 / 142 / 88.3
     - 675 / 142 / 88.3
   * - Top level and clock gates
     - 2,132 / 411 / 276.6
     - 1,588 / 414 / 220.5
   * - Total
     - 14,041 / 1,821 / 1,694.6
     - 6,651 / 875 / 812.5

One 17x17 multiplier with Booth rows in carry-save form now forms the seven
products of a bin in fixed cycles of the eight (both squares, summed in the
multiplier, the two reciprocal products, the two gain products and the
threshold term). The reciprocal takes two quotient bits a cycle in one stage,
one saturation unit serves both parts, and the threshold sums its term per
bin, so its serial multiply and registers are gone. Operand selects come from
one-hot flops loaded a cycle ahead, after the first placement put the block's
worst path (+30.7 ps) through the slot decode into the Booth rows. In the
flat netlist the unit went from 1,327.5 to 685.1 um² (FAx1 mapping in both).
A set now takes effect 2,079 to 2,080 cycles after its last bin, against
release 1.1's 2,090 to 2,091 (bench run ``test=headers``). ``WEIGHT_CYCLES``
is 8 only, and an assertion fails at any other value.

The first mutant run on the new unit left bit 6 of the threshold's rounding
constant alive, because no set in the pool comes within 3,872,233 of the
rounding point. ``tests/fde_threshold_tb.sv``, an extra bench of the
sign-off configuration, now loads a set whose sum lies one below it, and
catches that mutant.

Outline
-------

The four-product netlist filled 41.9% of the 570-row core when placed
(6,151.2 um² of cells and 121.5 um² of taps). Release 1.1 grew by 444 um²
from placement to its final layout (run R9, 8,109.2 to 8,553.4 um²), which
would leave the 570-row layout near 43.5%, under the 45% edge. The outline
moves to 554 rows and 3,463 sites (187.002 x 149.580 um, 1.250:1, die
189.162 x 151.740 um = 28,703 um²), where the same netlist placed at 44.4%
with +18.9 ps at SS and a RUDY peak of 117% (0.09% of bins over 100%)::

  floorplan: core 187.002 x 149.580 um, 1.250:1, die 189.162 x 151.740 um
  setup clk      slow WNS     18.9 ps TNS        0.0 ps failing endpoints 0
  area cells 6156.2 um2, taps 118.9 um2, macros 6143.0 um2, core 187.002 x 149.580 um
  utilization 44.4% (cells, taps and macros over the core)

Not checked here: routing, the clock tree and hold on either form, and the
placed slack of the ABC-mapped forms.
