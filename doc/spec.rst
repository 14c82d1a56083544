Grassland-FDE specification
===========================

Grassland-FDE is the frequency-domain MMSE equalizer and soft demapper of a UWB
ranging receiver. It is hardened as one flat ASAP7 block, ``fde``, clocked at
up to 1.2 GHz in release 3.1. The radio delivers a 256-sample block behind a
64-sample cyclic prefix every 641 cycles. The block drops the prefix, takes a 256-point FFT, weights
each bin by ``s * conj(H) / (|H|^2 + sigma^2)``, takes the inverse FFT and
demaps the 256 equalized symbols to 6-bit max-log LLRs for Gray QPSK or Gray
16-QAM. The ports and registers are specified in the Grassland-FDE interface
document. The reference model (``model/fde_model.py``) is bit-exact with the
RTL, and where this text and the model differ, the model is right.

Data flow
---------

Samples enter on the west edge and LLRs leave on the east edge. The framer
writes each block into a free slot of the four transform banks. The engine
runs eight radix-4 passes over the slot in place, and applies the weights in
the last FFT pass. The demapper follows the last inverse pass through the slot
and writes LLR words into the LLR memory slot of the same number, and the LLR
output streams them to the decoder. The weight unit turns each channel set
into a weight set in the background. Every unit runs on ``clk`` except the
register file, which runs on ``cfg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit (module)
     - Job
   * - Input framer (``fde_framer``)
     - Takes sample beats behind a two-entry skid buffer, drops the prefix,
       numbers blocks and writes the filling slot.
   * - Transform engine (``fde_engine``)
     - Runs the eight passes of each block on one radix-4 butterfly with four
       complex multipliers. The last FFT pass applies the weights.
   * - Bank networks (``fde_bank_rd_net``, ``fde_bank_wr_net``)
     - Route four bank words to the butterfly pair and back.
   * - Weight unit (``fde_weight``)
     - Receives channel sets, computes one weight set per update with its LLR
       scale folded in, and one threshold per set.
   * - Demapper (``fde_demap``)
     - Follows the last inverse pass, demaps without a multiplier and writes
       whole LLR words.
   * - LLR output (``fde_llr_out``)
     - Reads LLR words and sends eight LLRs a beat.
   * - Control (``fde_ctrl``)
     - Keeps slot ownership, block descriptors, weight-set validity and the
       sticky status bits.
   * - Registers (``fde_regs``)
     - AXI4-Lite slave and register file.
   * - Pass-through (``fde_passthru``)
     - Two register stages on the 128-bit second-antenna bus.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instance
     - Macro
     - Contents
   * - ``u_bank0`` to ``u_bank3``
     - ``fakeregfile_128x64``
     - Transform data, four slots of 32 words, two samples a word
   * - ``u_chan``
     - ``fakeram7_256x32``
     - One channel set, one bin a word
   * - ``u_wgt``
     - ``fakeram7_64x256``
     - Two weight sets of 32 words
   * - ``u_llr0``, ``u_llr1``
     - ``fakeram7_64x256``
     - Four LLR slots of 32 words, slots 0 and 1 in ``u_llr0``

Every macro reads in one cycle. A register file has separate read and write
ports on ``clk``, and its write mask is tied high. The single-port RAMs have no
write mask, so every write is a whole word assembled beforehand.

Number formats
--------------

Every value is two's complement unless it is called unsigned. A complex value
keeps its real part in the lower half of its field. Fraction bits are counted
against the input sample, whose LSB is 1.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 42

   * - Quantity
     - Bits
     - Fraction bits
     - Note
   * - Input sample
     - 12
     - 0
     - I and Q
   * - Transform data
     - 16
     - 4
     - The input sample shifted left by 4
   * - Butterfly sum ``y``, scaled ``y'``
     - 18, 17
     - 4
     - Exact sum, then divided by 4
   * - Twiddle
     - 12
     - 10
     - 1.0 is 1024
   * - Weight
     - 12
     - ``WEIGHT_SHIFT``
     - ``2^RECIP_EXP * s * conj(H) / d`` to within rounding
   * - Channel bin ``H``
     - 16
     - 4
     - In transform data units
   * - Noise variance ``sigma^2``, power ``p``
     - 32 unsigned
     - 8
     - In squared transform data units
   * - Reciprocal ``r``
     - 16 unsigned
     - 15
     - Inverse of ``m``, read as a fraction of 2^16
   * - LLR scale ``s``
     - 12 unsigned
     - 0
     -
   * - Bias term ``u``, bias sum ``M``
     - 16, 24 unsigned
     - 16
     - ``u`` is ``p / d``
   * - Threshold ``T``
     - 16 unsigned
     - 4
     - In transform data units
   * - LLR
     - 6
     - 0
     - Sign-extended into an 8-bit lane

``round(v, k)`` means ``(v + 2^(k-1)) >> k`` with an arithmetic shift, which
rounds half up. ``sat(v, w)`` clips ``v`` to the range of a ``w``-bit signed
number. The constants below are fixed in ``rtl/fde_pkg.sv`` and in the model.

=====================  =======  ==============================================
Constant               Value    Use
=====================  =======  ==============================================
``TWIDDLE_SHIFT``      10       Product shift in passes with twiddles
``WEIGHT_SHIFT``       4        Product shift in the weighting pass
``RECIP_EXP``          9        Exponent of the weight formula
``THRESHOLD_SHIFT``    26       Shift of the threshold formula
``LLR_SHIFT``          4        Shift from a demapper value to an LLR
``WEIGHT_CYCLES``      8        Weight unit cycles per bin (8 only)
=====================  =======  ==============================================

Transform schedule
------------------

A sample index ``n`` (0 to 255) has radix-4 digits ``d3 d2 d1 d0`` (``d3`` most
significant) and bits ``b7`` to ``b0``, so ``d0 = {b1, b0}``. The FFT is
decimation in frequency with natural-order input. Passes 0 to 3 vary ``d3``,
``d2``, ``d1`` and ``d0``. The inverse FFT works on the digit-reversed output
and its passes 4 to 7 vary ``d0``, ``d1``, ``d2`` and ``d3``. After pass 3,
position ``n`` holds bin ``k = rev(n) = 64*d0 + 16*d1 + 4*d2 + d3``. After pass
7, position ``n`` holds time sample ``n``.

Butterfly
~~~~~~~~~

A butterfly takes the four samples ``x[m]`` whose varied digit is ``m`` (the
other digits fixed) and writes output ``q`` back to the position whose varied
digit is ``q``.

1. ``y[q] = sum over m of x[m] * c^(q*m)``, with ``c = -j`` in passes 0 to 3
   and ``c = +j`` in passes 4 to 7. The sum is exact (18 bits).
2. ``y'[q] = round(y[q], 2)`` for I and Q. The result fits 17 bits (it reaches
   +32768) and is not saturated before the multiply.
3. ``z[q] = sat(round(y'[q] * f, SHIFT), 16)`` for I and Q, with the complex
   product computed exactly: ``re = yr*fr - yi*fi``, ``im = yr*fi + yi*fr``.
   The factor ``f`` is a twiddle with ``SHIFT = TWIDDLE_SHIFT``, or in pass 3 a
   weight with ``SHIFT = WEIGHT_SHIFT``.

The twiddle is ``w(e) = (round_half_up(1024*cos(2*pi*e/256)),
round_half_up(-1024*sin(2*pi*e/256)))`` for the exponent ``e`` modulo 256, so
``w(0)`` is exactly 1024 and passes with unit twiddles are exact. The exponent
of output ``q`` is:

====  ==========  ===============================
Pass  Varies      Exponent ``e``
====  ==========  ===============================
0     ``d3``      ``q * (16*d2 + 4*d1 + d0)``
1     ``d2``      ``4 * q * (4*d1 + d0)``
2     ``d1``      ``16 * q * d0``
3     ``d0``      weight of bin ``rev(n)``
4     ``d0``      ``-q * (16*d1 + 4*d2 + d3)``
5     ``d1``      ``-4 * q * (4*d2 + d3)``
6     ``d2``      ``-16 * q * d3``
7     ``d3``      0
====  ==========  ===============================

Each pass divides by 4, so the FFT output is the DFT divided by 256 and the
inverse output is the true inverse DFT.

The engine registers the exponents of outputs 1 to 3, and a table
(``fde_twiddle_rom``) for each output registers the two magnitudes a cycle
later. The table holds a quarter wave of cosines, and the sine is read from it
at 64 less the angle within the quadrant. The quadrant swaps the two table
indexes ahead of the table, not the two values after it. A table read straight
from the exponent register lets synthesis move that register past the table,
which puts the exponent arithmetic and the table in one cycle.

Each output ``q`` has its own complex multiplier (``fde_cmul``), which computes
step 3 in three clock stages. The 12-bit factor parts are recoded radix-4
Booth, one digit of -2 to 2 from each overlapping triple of factor bits, so a
real product of a 17-bit sample part and a factor part takes six rows instead
of twelve. A row is sent with its sign bit inverted, and one constant per
product removes the offset that this adds, so no row needs sign extension. A
negative digit sends the inverted multiple, and the 1 that completes the two's
complement is carried in the two free bits below the next row. The subtracted
product of the real part (``yi*fi``) negates every digit instead of adding a
row.

The engine gives the multiplier its factor a cycle ahead of the butterfly
output. Each of the four real products decodes its own digit selects from the
factor (one, two and the sign of each digit, with the negation of ``yi*fi`` in
the sign) and registers them. The first stage therefore starts at registers
that drive one product's rows, with no decode in between. The selects of
``yr*fr`` and ``yi*fr`` are equal, and so are the magnitudes of ``yi*fi`` and
``yr*fi``, so synthesis would merge them unless they were kept. The four
multipliers hold 288 select flops (four products of six digits with three
selects each, in each multiplier), in place of the engine's 96-bit factor
register. The selects have no clock gate and load on every cycle. The first
stage's registers load only when the butterfly output is valid, which is the
cycle after a valid factor, so the selects of any other cycle are never used.
One and two are never both set, so a row takes the multiple through an AND-OR.

The last row's negation bit depends on the factor alone, so it is folded into
the constant together with the rounding constant ``2^(SHIFT-1)``. Each output
part then sums 13 rows (six rows of each product and the constant), which
five levels of 3:2 carry-save adders reduce to a sum and a carry vector.
Synthesis maps these full adders to ``FAx1_ASAP7_75t_L`` cells.

.. list-table::
   :header-rows: 1
   :widths: 10 32 12 46

   * - Stage
     - Register
     - Bits
     - Contents
   * - 0
     - Digit selects of each product
     - 4 x 18
     - Booth selects of the factor, a cycle ahead of the butterfly output
   * - 1
     - Sum and carry of each part
     - 4 x 30
     - Booth rows, rounding constant and sign corrections in carry-save form
   * - 2
     - Result
     - 2 x 16
     - Sum plus carry, shifted right by ``SHIFT`` and saturated to 16 bits
   * - 3
     - Output ``z``
     - 2 x 16
     - The result, held one cycle

Stage 0 stands where the engine's factor register stood, so the multiplier
still takes three cycles from the butterfly output. Two stages would be enough
for the arithmetic. The third only holds the result because the engine's
read-to-write latency must stay even (section Bank ports and slots). The 30-bit
sum holds every product sum with its rounding constant exactly, since the
magnitude is at most 2 x 65,536 x 2,048 + 2^9 = 2^28 + 512, below 2^29.

The RTL also contains a three-product form, selected by ``CMUL_PRODUCTS = 3``
in ``rtl/fde_pkg.sv``. It computes ``k1 = fr*(yr + yi)``, ``k2 = yr*(fi -
fr)`` and ``k3 = yi*(fr + fi)``, and gives ``re = k1 - k3`` and ``im = k1 +
k2``. A weight of -2048 - 2048j makes a factor sum of -4096, so the factor sum
and difference take 13 bits and ``k2`` and ``k3`` take seven Booth rows. The
sums are formed from the factor ahead of the select registers, which hold 60
flops a multiplier (20 digits). Both forms add exact integers ahead of the one
rounding and are bit-exact with the model. The block uses ``CMUL_PRODUCTS =
4``, which gave the smaller multiplier lines in the flat netlist's size report
and the better placed slack (the run record of the area recovery).

Releases 1.0 to 1.2 used a different multiplier. Its first stage registered
eight 22-bit partial products of the sample parts by the signed 6-bit high
and unsigned 6-bit low halves of the factor parts. The second stage added
them in pairs, and the third added the pairs, shifted the sum, truncated it
to 24 bits and saturated it. The truncation is wrong in a case that the
butterfly can reach. With a weight of -2048 - 2048j, which weight saturation
can produce, and ``y' = -32768 - 32768j``, the imaginary part is 2^27, or 2^23
after the shift. In 24 bits this wraps to -2^23, so the part saturates to
-32768 instead of +32767. With ``y' = -32768 + 32768j`` the real part fails in
the same way. The reference model was right, and the bench vectors never
reached the case.

``make cmul-test`` compares ``fde_cmul`` in both forms with the plain product
at every pair of factor values and both shifts, each with a sample pair taken
from the extremes or at random from the whole 17-bit range. It drives each
factor a cycle ahead of its samples, as the engine does, and expects the
product four cycles after the factor. Its corner set includes the case above.
A run on the RTL with the registered selects
found all 33,559,045 products of each form exact::

   cmul: PRODUCTS=4 PASS: 33559045 products exact at latency 4 from the factor, 3 from the sample
   cmul: PRODUCTS=3 PASS: 33559045 products exact at latency 4 from the factor, 3 from the sample

``make cmul-test-selftest`` recodes the digit -2 as 0 in a copy of
``fde_booth_rows`` and requires the test to fail on it. On the same RTL the
copy gave 15,664,001 wrong products with ``CMUL_PRODUCTS = 4`` and
15,150,823 with ``CMUL_PRODUCTS = 3``, as on release 2.0's.

Bank mapping
~~~~~~~~~~~~

Sample ``n`` of the block in slot ``s`` is stored in

* bank ``(d3 + d2 + d1 + 2*b1) mod 4``,
* word ``{s[1:0], d3, d2, b1}`` (7 bits),
* half ``b0`` (half 0 in bits 31:0, with I in 15:0 and Q in 31:16).

The eight samples of one step are a pair of butterflies. In passes that vary
``d3``, ``d2`` or ``d1`` the two butterflies differ in ``b0`` (butterfly A has
``b0 = 0``). In passes that vary ``d0`` they differ in ``d1``, with ``d1 = 2e``
for butterfly A and ``2e + 1`` for butterfly B. Either way the pair is exactly
one word of each bank.

Pair order
~~~~~~~~~~

Each pass issues 32 pairs. The pair counter ``i`` (5 bits) selects the fixed
coordinates of the pair, most significant bit first, as listed. ``dXh`` and
``dXl`` are the upper and lower bits of digit ``dX``, ``b1`` is ``d0h`` and
``e`` is ``d1h``.

====  ========================================
Pass  Counter bits 4 to 0
====  ========================================
0     ``d2h d1h d2l d1l b1``
1     ``d3h d1h d3l d1l b1``
2     ``d3h d3l d2h d2l b1``
3     ``d3h d3l d2h d2l e``
4     ``d3h d3l d2h d2l e``
5     ``d3h d3l d2h d2l b1``
6     ``d3h d3l d1h d1l b1``
7     ``d2h d2l d1h d1l b1``
====  ========================================

The engine reads the four banks for pair ``i`` on an engine cycle and writes
the results back to the same four words ``L`` cycles later. A pair may read a
word no earlier than the cycle after the previous pass of the same block wrote
it. With these orders that rule costs no bubble at six pass boundaries. Pass 7
runs in natural order so that the demapper can follow it, and its first eight
pairs need every pair of pass 6, so that boundary costs ``max(0, L - 14)``
cycles, rounded up to an even number. The RTL has ``L = 10``, so no boundary
costs a bubble and the engine issues all 256 pairs of a block back to back. An
assertion in the engine fails if a read ever meets a word still in flight.

Bank ports and slots
~~~~~~~~~~~~~~~~~~~~

A phase bit toggles on every ``clk`` cycle and is 0 in the first cycle after
reset. On engine cycles (phase 0) the engine alone uses the read and write
ports of all four banks and reads ``u_wgt``, and the demapper writes the LLR
memories. On side cycles (phase 1) the framer writes one bank word, the
demapper reads four, the weight unit may write ``u_wgt`` and the LLR output
reads an LLR memory. A request is issued only on its own phase, so no request
ever waits for a port.

The top level drops an engine bank write that comes on a side cycle. The
engine reads on engine cycles and writes ``L`` cycles later, so ``L`` must be
even, or every engine write is lost. The engine therefore asserts that every
one of its bank writes falls on an engine cycle. Release 2.0 keeps ``L = 10``
because its multiplier keeps a third stage that only holds the result
(section Butterfly). No stage was added, so the block time and the latency
stay as counted in section Rate and latency. ``make phase-selftest`` delays
the engine's writes by one cycle in a copy of the RTL (``L = 11``) and
requires every bench run on the copy to stop at this assertion. Run on release
2.0's RTL, it reported ``bench fail, 12 runs failed, 12 at
fde_engine.sv:505``.

The other memory users drop their accesses the same way, so each has an
assertion of its own: the framer's bank writes and the demapper's bank reads
fall on side cycles, the demapper's LLR writes on engine cycles, and the
weight unit's weight writes on side cycles. A stage added in any of these
paths would move every access to the other phase. ``make phase-selftest``
also plants one more register at each of these ports in a copy of the RTL
(``tests/phase/add_delay.tcl``), and every failing bench run of the copy
must stop at that port's assertion. On release 3.0's frozen RTL all five
copies did so, each with 12 of 12 runs failing at its assertion.

The write network places the butterfly outputs in eight write lanes, one for
each half of each bank word. Each lane has its own registered select, a 2-bit
source and a load bit, which is decoded from the stage-7 token a cycle before
the results arrive, so the 24 select flops drive only their own lane's
multiplexers. Synthesis would merge copies with equal inputs, so
``flow/synth.tcl`` keeps these flops and reports their count
(``24 registered write-select bits``). In release 1.1 one select decoded from
the stage-8 token's pass bit drove about 120 multiplexer inputs through two
chained ``BUFx5`` buffers, and that was the block's worst path.

A block holds one slot from before its first sample beat until its last LLR
beat has left. A slot is free, filling, ready, transforming or draining. The
framer fills the lowest free slot. The engine takes ready slots in the order
they were filled, the demapper takes each block as soon as the engine has
started it, and the LLR output takes draining slots in the same order. The LLR
memory slot has the number of the bank slot.

Weights
-------

A channel set is one header beat and 128 data beats of two bins each, bin ``k``
for ``k = 0`` to 255. The header carries the noise variance, the target block
and the LLR scale. The set goes into ``u_chan``, one bin a word at address
``k``. The weight unit then reads ``u_chan`` once, taking one bin every
``WEIGHT_CYCLES`` cycles, and for each bin with ``H = (I, Q)`` computes:

1. ``p = I*I + Q*Q`` (32 bits, unsigned).
2. ``d = p + sigma^2`` (33 bits, unsigned). If ``d`` is 0 it is taken as 1.
3. ``z`` is the number of leading zeros of ``d`` in 33 bits, and ``m`` is bits
   32 to 17 of ``d << z`` (16 bits, top bit set).
4. ``r = floor((2^31 - 1) / m)`` (16 bits, 32768 to 65535), by restoring
   division in one stage that takes two quotient bits a cycle.
5. ``g = round(s * r, 12)`` (16 bits, unsigned).
6. ``a = I * g`` and ``b = -Q * g`` (33 bits, signed).
7. With ``h = 48 - RECIP_EXP - 12 - z``: if ``h > 0`` the weight is
   ``sat(round(a, h), 12)`` and ``sat(round(b, h), 12)``, otherwise
   ``sat(a << -h, 12)`` and ``sat(b << -h, 12)``.
8. ``u = (m_p * r) >> 15`` (16 bits), where ``m_p`` is bits 32 to 17 of
   ``p << z``. The set's bias sum ``M`` (24 bits) adds ``u`` over all bins.

After the last bin the threshold is ``T = min(round(s * M, THRESHOLD_SHIFT),
65535)``. The RTL sums ``s * u`` over the bins in 36 bits, which is ``s * M``
exactly. ``T`` is at most 1,024, so the limit is never reached, but the rounded
sum reaches 2^36 at ``T = 1024``, so the rounding addition takes 37 bits.

The unit is laid out for ``WEIGHT_CYCLES = 8``, and an assertion in
``fde_weight`` fails at any other value. Every bin has a frame of eight cycles
from its read, and bins follow each other in every frame until the set is
read. One 17 x 17 multiplier with radix-4 Booth rows serves all seven products
of a bin, in the slots of the table, so at most one product starts in any
cycle. Its first stage reduces the rows to a sum and a carry vector, and its
second adds them to a 16-bit addend or to the previous product, which sums the
two squares. A product is out two cycles after it starts.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Frame of the bin
     - Slot
     - Work
   * - 1st
     - 0, 1
     - Read ``u_chan``, register ``I`` and ``Q``
   * - 1st
     - 2, 3
     - Start ``I*I``, then ``Q*Q`` added to it
   * - 1st
     - 5
     - Add ``sigma^2`` and take the first normalising shift (32 and 16)
   * - 2nd
     - 3
     - Take the second shift (8 to 1), ``m``, ``m_p`` and ``z``
   * - 2nd and 3rd
     - 4 to 3
     - Divide, two quotient bits a cycle
   * - 3rd
     - 4, 5
     - Start ``s*r + 2048``, then ``m_p*r``
   * - 3rd
     - 6, 7
     - Start ``I*g``, then ``~Q*g + g`` (which is ``-Q*g``)
   * - 4th
     - 0
     - Start ``s*u``, round and shift ``a``
   * - 4th
     - 1, 2
     - Round and shift ``b``, then write both weights into their lane
   * - 4th
     - 2
     - Add ``s*u`` to the threshold sum

``I`` and ``Q`` are kept in three registers in turn, and ``m_p`` and the
weight shift in one more, because each of them is still needed after the next
bin has taken the register before it.

Both operands of a product are prepared in the cycle before it starts. The
multiplier operand is selected, recoded into its nine Booth digits and
registered, so the digits drive the rows straight from flops. Every multiplier
operand lies in -2^15 to 2^16 - 1, so the top digit is 0 or 1 and needs no
sign correction, and the nine rows reduce to a sum and a carry vector in four
levels of full adders. The multiplicand comes from a register loaded a cycle
early, except in the slots in which the reciprocal and the gain are taken as
they come out. In slot 1 both registers take ``I`` from the read data of
``u_chan``, because ``I`` is registered only in that cycle. The multiplicand is
selected twice, for rows 0 to 3 and for rows 4 to 8, and each half of each
copy has its own select flops, so no select or operand bit drives more than
nine loads.

.. list-table:: Operands of the shared multiplier
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Frame of the bin
     - Slot
     - Multiplicand
     - Multiplier (recoded)
     - Added
   * - 1st
     - 2
     - ``I``
     - ``I``
     - 0
   * - 1st
     - 3
     - ``Q``
     - ``Q``
     - previous product
   * - 3rd
     - 4
     - ``r``
     - ``s``
     - 2048
   * - 3rd
     - 5
     - ``r``
     - ``m_p``
     - 0
   * - 3rd
     - 6
     - ``g``
     - ``I``
     - 0
   * - 3rd
     - 7
     - ``g``
     - ``~Q``
     - ``g``
   * - 4th
     - 0
     - ``u``
     - ``s``
     - 0

Channel bins and the noise variance are given in transform data units, for
symbols whose I and Q levels are 1 (QPSK) or 1 and 3 (16-QAM) in magnitude.
``H`` of bin ``k`` is 16 times the channel's frequency response at bin ``k``
from such a symbol to the 12-bit samples. ``sigma^2`` is 256 times the noise
power of one complex 12-bit sample, divided by the mean symbol energy (2 for
QPSK, 10 for 16-QAM). The inner level of the equalized symbols is then
``beta * s / 8``, where ``beta`` is the mean of ``|H|^2 / (|H|^2 + sigma^2)``
over the bins, and ``T`` is twice that level, the 16-QAM boundary between inner
and outer points.

The weight of bin ``k`` is written to ``u_wgt`` at word ``{half, d3, d2, e}``
and lane ``4*f + q`` of position ``n = 64*d3 + 16*d2 + 4*(2*e + f) + q`` with
``k = rev(n)``. Lane ``l`` holds the weight's I in bits ``32*l + 11`` to
``32*l`` and Q in bits ``32*l + 27`` to ``32*l + 16``. The remaining bits are
zero. The weight unit reads ``u_chan`` in that order, so each word of eight
weights is complete before it is written.

A set whose computation starts at once is ready ``256 * WEIGHT_CYCLES``
cycles plus 26 or 27 cycles of pipeline after its last bin beat, 2,074 or
2,075 cycles in all, within the required 300 to 2,100 cycles. The interface
document gives each edge (section Configuration), and the extra bench
``tests/fde_set_edge_tb.sv`` checks them. A set is used from the block that its header
names, provided that the set is ready when that block starts its first pass, so
that ready time is the lead that a header must give.

``u_wgt`` has two halves, current and pending, each with a valid bit that
``rst_n`` clears. New weights are always written into the pending half, which
no block in the engine can be reading. The switch to a new set is decided one
cycle before a block starts, from a registered comparison of the head block's
number with the pending target, and control holds a start for one cycle after
any change to either and after the last bank write of any block. The head
slot (``eng_slot``) and its block number are themselves registers, loaded a
cycle ahead from the next start pointer with a fill that completes in the same
cycle passed through. They therefore equal the
lookup from the start pointer in every cycle, and ``next_block``, which the
weight link compares with each header's target, comes straight from a
register. The rules for targets, replacement and late sets, and
the status bits they set, are given in the interface document.

Demapper
--------

Each block's descriptor (block number, weight half, zero-weight flag,
threshold and modulation) is latched when it starts its first pass, so a
modulation change takes effect from the next block to start. The demapper reads
eight consecutive symbols at a time, ``z = (zi, zq)``, in natural order as pass
7 completes them. Symbols ``8*g`` to ``8*g + 7`` for ``g`` below 8 are read
once pass-7 pairs ``4*g`` to ``4*g + 3`` are written, and the other symbols
after the last pass-7 write.

For QPSK the LLRs of a symbol are ``zi`` and ``zq``. For 16-QAM, with
threshold ``T``, they are for each of ``zi`` and ``zq`` (shown for ``v``):

* sign LLR: ``v`` if ``|v| <= T``, else ``2*v - T`` for ``v > 0`` and
  ``2*v + T`` for ``v < 0``;
* magnitude LLR: ``T - |v|``.

Each value becomes ``sat(round(value, LLR_SHIFT), 6)``, sign-extended to 8
bits. A block with zero weights has ``z = 0`` and ``T = 0``, so every LLR is 0.

The LLR memory holds these values, from -32 to 31. The LLR output sends -32
as -31, so that every LLR on ``llr_tdata`` lies in -31 to 31 and the decoder
can negate it. It makes the change in each lane of a beat at the D input of
the ``llr_tdata`` register, after the multiplexer that picks the spare entry
(``spare_data``) or the direct beat (``send_data``). With ``b5`` to ``b0`` the lane's bits 5:0, the
register loads bit 0 as::

   b0 | (b5 & ~(b4 | b3 | b2 | b1))

Bits 7:6 copy bit 5, so every other bit passes unchanged. A saturated -32
and an exact -32 both leave as -31, in QPSK and 16-QAM alike. Every beat
reaches the port through this register, and the register is clock-gated, so
a stalled beat holds its changed value until it is taken.

Releases 1.0 and 1.1 send the memory's values unchanged, from -32 to 31.
Release 1.2 added the change above to release 1.1 as a metal-only ECO, and
release 2.0 has it in the RTL of record. No other value, beat or cycle
differs between these releases.

The demapper works on a group's eight symbols four at a time, in eight level
lanes over two cycles, and the LLRs of each four symbols enter the LLR word
register a cycle later. The lanes read a stage register that takes the lower
four symbols from the bank read and, a cycle later, the upper four from their
own register, so the level arithmetic starts from a register with no half
select in front. The block's modulation
(``block_mod16``) would otherwise reach every lane and every word multiplexer.
Each level lane and each quarter of the LLR word register has its own copy,
loaded exactly as the original, which keeps only the control loads. The 12
copies and the original carry ``(* keep *)``, so synthesis keeps them apart.
Each lane saturates both sign values before the inner-point test picks one,
which leaves the test and the modulation on the last multiplexers ahead of the
word register. The demapper has no added stage, so its LLR memory writes stay
on phase 0.

An LLR word holds 32 lanes of 8 bits, lane ``j`` in bits ``8*j + 7`` to
``8*j``. For 16-QAM word ``w`` holds symbols ``8*w`` to ``8*w + 7``, and symbol
``8*w + r`` has its I sign, I magnitude, Q sign and Q magnitude LLRs in lanes
``4*r`` to ``4*r + 3``. A block is 32 words. For QPSK word ``w`` holds symbols
``16*w`` to ``16*w + 15``, with I in lane ``2*r`` and Q in lane ``2*r + 1``,
and a block is 16 words. The LLR output sends each word as four beats, lanes 0
to 7 first.

Rate and latency
----------------

The engine sets the rate. It has the bank ports on every other cycle, so a
pair of butterflies costs two cycles and a block of 8 x 32 pairs costs 512
cycles. With ``L = 10`` no pass boundary needs a bubble, and the engine accepts
the next block in the cycle after it issues the last pair of the current one.
A block's last bank write in the cycle before that start holds the start for
one cycle. The engine takes pairs only on every other cycle, so the block's
passes begin one engine cycle late. ``STARTED`` then changes 513 cycles after
the previous block's start and 513 cycles before the next one's, and blocks
follow each other every 512 or 514 cycles. Bench
run test=workload measured 512 cycles between blocks at full input rate
(``block_cycles``), against the required 600, a margin of 88 cycles. At the
radio's rate of one block every 641 cycles the engine is idle for 129 cycles a
block.

Release 2.0 changed the complex multipliers but kept ``L = 10`` and added no
engine stage (section Bank ports and slots), so the block time and the latency
below are unchanged. ``make bench`` on release 2.0's RTL reports the same two
figures from test=workload::

   PASS  bench        16 of 16 items passed, 34 s
   figures: bench_block_cycles=512 bench_latency_cycles=640

Every other unit has room to spare:

* The sample port takes a beat every two cycles, so a block can arrive in about
  325 cycles (318 cycles of beats and 6 to 7 cycles between blocks).
* The channel link takes a set in at least 258 cycles, and the weight unit
  reads it in 256 x ``WEIGHT_CYCLES`` cycles.
* The demapper needs 64 cycles a block (32 groups of eight symbols, one every
  two cycles) and the LLR output 128 cycles (one beat a cycle for 16-QAM).

The latency from a block's last sample beat to its last LLR beat, with no
other block in flight, is counted below from the RTL. The demapper reads
symbols 56 to 63 as soon as the last pass-7 pair is written, and from then on
the LLR output is the slower unit, so 25 words (100 beats) remain to be sent.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step (one 16-QAM block)
     - Cycles
   * - Last sample beat accepted to its bank write (input register, skid
       buffer, wait for a side cycle)
     - 4
   * - Bank write to engine start (slot ready, start hold)
     - 2
   * - Eight passes of 32 pairs at one pair every two cycles, to the last
       pair's issue
     - 512
   * - Last pair's issue to its bank read
     - 1
   * - Bubbles at the pass 6 to 7 boundary, ``max(0, L - 14)``
     - 0
   * - Engine pipeline ``L``, last read to last write
     - 10
   * - Demapper, symbols 56 to 63 from the last write to their LLR word write
     - 6
   * - LLR output, memory read, buffer and output register, to the first beat
       of word 7
     - 6
   * - Output tail, words 7 to 31 at four beats a word, first beat to last
     - 99
   * - Total
     - 640

Bench run test=workload measured 640 cycles (``latency_cycles``), equal to the
count, against the bound of 700, a margin of 60 cycles. The first step is 3
or 4 cycles, depending on the phase in which the last beat arrives. A
weight-set grant in the cycle in which the block would start delays the start
by one engine cycle and adds 2, so the worst case is 642 cycles. For a QPSK
block, whose words hold 16 symbols, the output tail is words 3 to 15 (13
words), and the latency is 591 or 592 cycles.

A block holds its slot from two cycles after the previous block's last bank
write until the cycle after its own last LLR beat, which is ``P + 636`` cycles
at a block period of ``P`` cycles. At the radio's 641 cycles that is 1,277
cycles, so two slots are in use. At the required 600 cycles it is 1,236, so a
third slot is in use for 36 cycles of each period. The fourth slot absorbs
backpressure. While ``llr_tready`` is low, the block at the output keeps its
slot and the next three blocks are still transformed and demapped into their
own slots. The sample port is held off only when a fifth block needs a slot,
which is at least ``3P - 636`` cycles after the sink stopped (1,164 cycles at
600, 1,287 at 641). Three slots would allow one block period less.

Size
----

The requirement estimates the block at about 47,000 placed cells. Release
2.0 synthesizes to 38,634 cells and 4,803.7 um² (``make synth`` and
``make size-report`` at the RTL freeze), against release 1.1's 61,777 cells
and 7,374.5 um². Three changes recovered the area. The complex multipliers
take Booth rows in carry-save form (section Butterfly), which took their four
lines from 3,187.0 to 2,401.4 um². Synthesis maps full adders to FAx1, a
0.20 um² cell that replaces two XOR2x2 and a MAJx2 (0.45 um²), which took
the multipliers to 1,569.9 um² and the block to 5,490.1 um². The weight unit
runs every product of a bin on one Booth multiplier (section Weights), which
took it from 1,327.5 um² (after the FAx1 mapping) to 685.1 um². The area recovery's
run record gives each step and the multiplier forms that were compared.

Cells are attributed as described below. Units that did not change move by a
few percent between the two columns, because ABC maps the flat netlist as a
whole.

.. list-table:: Flat netlist by unit, release 1.1 (run R5's synthesis) and release 2.0
   :header-rows: 1
   :widths: 34 11 9 11 11 9 11

   * - Unit
     - Cells, 1.1
     - Flops, 1.1
     - Area, 1.1 (um²)
     - Cells, 2.0
     - Flops, 2.0
     - Area, 2.0 (um²)
   * - Input framer
     - 633
     - 254
     - 107.1
     - 642
     - 254
     - 107.4
   * - Transform engine, without the units below
     - 2,712
     - 1,101
     - 450.6
     - 2,664
     - 1,109
     - 448.7
   * - Complex multiplier 0 (``g_cmul[0]``)
     - 6,981
     - 297
     - 802.2
     - 3,214
     - 178
     - 388.8
   * - Complex multiplier 1
     - 6,991
     - 292
     - 803.4
     - 3,247
     - 174
     - 389.7
   * - Complex multiplier 2
     - 6,878
     - 292
     - 790.9
     - 3,290
     - 174
     - 392.9
   * - Complex multiplier 3
     - 6,836
     - 292
     - 790.5
     - 3,226
     - 174
     - 388.6
   * - Butterfly
     - 2,176
     - 275
     - 262.2
     - 2,244
     - 275
     - 267.1
   * - Bank networks
     - 2,781
     - 0
     - 230.0
     - 2,946
     - 0
     - 250.7
   * - Twiddle ROMs, three
     - 931
     - 95
     - 101.4
     - 966
     - 95
     - 105.2
   * - Weight unit
     - 14,211
     - 1,555
     - 1,656.3
     - 5,534
     - 856
     - 685.1
   * - Demapper
     - 5,739
     - 852
     - 693.6
     - 5,740
     - 851
     - 694.7
   * - LLR output
     - 2,368
     - 672
     - 344.4
     - 2,426
     - 672
     - 347.7
   * - Control and reset synchronizers
     - 1,523
     - 247
     - 181.6
     - 1,489
     - 241
     - 180.3
   * - Registers
     - 412
     - 81
     - 51.3
     - 414
     - 81
     - 51.0
   * - Pass-through
     - 520
     - 258
     - 86.9
     - 519
     - 258
     - 86.8
   * - Clock gates
     - 84
     - 0
     - 22.0
     - 72
     - 0
     - 18.9
   * - Not attributed (tie cells)
     - 1
     - 0
     - 0.0
     - 1
     - 0
     - 0.0
   * - Total
     - 61,777
     - 6,563
     - 7,374.5
     - 38,634
     - 5,392
     - 4,803.7

Release 1.1 in detail
~~~~~~~~~~~~~~~~~~~~~

The table below gives the netlist of run R5's synthesis by unit, as
``make size-report`` counts it. The netlist is flat, so only the registers
carry their unit in their names. Every other cell takes the unit of the
registers that it feeds through logic, or else of the registers that feed it
(the memory port multiplexers, for example). Areas are Liberty areas at the
slow corner, which equal the cells' placement areas. The column "Kept apart"
is a second synthesis of the same RTL with the same script, in which every
unit stays a module of its own. The last column counts the routed cells of run R7 by the same rule
(``make size-layout``), so a hold or repair buffer counts in the unit whose
registers it serves.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 12 14 18

   * - Unit
     - Cells
     - Flops
     - Area (um²)
     - Kept apart
     - Routed, run R7
   * - Input framer
     - 633
     - 254
     - 107.1
     - 726
     - 1,326
   * - Transform engine, without the units below
     - 2,712
     - 1,101
     - 450.6
     - 2,804
     - 3,218
   * - Complex multiplier 0 (``g_cmul[0]``)
     - 6,981
     - 297
     - 802.2
     - 11,677
     - 6,949
   * - Complex multiplier 1
     - 6,991
     - 292
     - 803.4
     - 11,677
     - 6,948
   * - Complex multiplier 2
     - 6,878
     - 292
     - 790.9
     - 11,677
     - 6,851
   * - Complex multiplier 3
     - 6,836
     - 292
     - 790.5
     - 11,677
     - 6,771
   * - Butterfly
     - 2,176
     - 275
     - 262.2
     - 3,314
     - 2,203
   * - Bank networks
     - 2,781
     - 0
     - 230.0
     - 3,392
     - 2,574
   * - Twiddle ROMs, three
     - 931
     - 95
     - 101.4
     - 1,421
     - 933
   * - Weight unit
     - 14,211
     - 1,555
     - 1,656.3
     - 14,418
     - 15,948
   * - Demapper
     - 5,739
     - 852
     - 693.6
     - 7,451
     - 6,402
   * - LLR output
     - 2,368
     - 672
     - 344.4
     - 2,548
     - 2,575
   * - Control and reset synchronizers
     - 1,523
     - 247
     - 181.6
     - 1,806
     - 1,703
   * - Registers
     - 412
     - 81
     - 51.3
     - 479
     - 752
   * - Pass-through
     - 520
     - 258
     - 86.9
     - 521
     - 1,314
   * - Clock gates
     - 84
     - 0
     - 22.0
     - 84
     - 84
   * - Top level (memory port multiplexers, handshake gating)
     - in the units
     - 0
     - in the units
     - 564
     - in the units
   * - Clock tree
     -
     -
     -
     -
     - 1,556
   * - Not attributed (tie cells, scan ports)
     - 1
     - 0
     - 0.0
     -
     - 938
   * - Total
     - 61,777
     - 6,563
     - 7,374.5
     - 86,236
     - 69,045

Kept apart, the units come to 86,236 cells. ABC then maps each unit against
that unit's own longest path, where in the flat netlist it maps against the
longest path of the whole block (721.9 ps for a multiplier alone and 2,091.2
ps for the flat netlist, in ABC's reports). Each complex multiplier is
therefore mapped for speed and grows from about 6,900 to 11,677 cells. The
rest of the difference is optimisation across unit boundaries, which removes
29 flops among other cells. The flat netlist's figures are the design's size.

Layout adds 7,268 cells to the netlist in run R7 and 4,639 in run R9.
Repair removes nearly all of the buffers that synthesis inserted and puts in
its own, and clock tree synthesis, hold repair and port buffering add theirs.
Areas below are placement areas.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Kind
     - Cells, R7
     - Area, R7 (um²)
     - Cells, R9
     - Area, R9 (um²)
   * - Logic from synthesis
     - 52,878
     - 5,272.7
     - 52,878
     - 5,272.6
   * - Tie cells
     - 325
     - 14.2
     - 325
     - 14.2
   * - Scan flops
     - 6,563
     - 2,392.4
     - 6,563
     - 2,393.0
   * - Clock gates
     - 84
     - 22.0
     - 84
     - 22.0
   * - Clock tree buffers and inverters
     - 1,556
     - 282.0
     - 1,647
     - 297.7
   * - Hold buffers and delay cells
     - 4,988
     - 363.6
     - 1,130
     - 115.3
   * - Port buffers
     - 436
     - 32.0
     - 436
     - 32.0
   * - Other repair buffers
     - 2,215
     - 296.7
     - 2,363
     - 322.8
   * - Spare cells
     - none
     - none
     - 990
     - 83.7
   * - Placed standard cells
     - 69,045
     - 8,675.6
     - 66,416
     - 8,553.4
   * - Tap cells
     - 4,585
     - 133.7
     - 4,585
     - 133.7
   * - Macros
     - 8
     - 6,143.0
     - 8
     - 6,143.0
   * - Fill and decap, not counted as placed
     - 117,663
     - 16,448.9
     - 118,522
     - 16,571.1

Each hold buffer is classed by the pins that its chain finally drives, which
``make size-layout`` finds by following the chain forward through any logic
to register, clock gate and memory pins. A buffer that reaches more than one
class (176 in R7, 13 in R9) counts in the first of memory, scan and port. R7's
hold buffers are all ``BUFx2_ASAP7_75t_L``. In R9 hold repair may use the
``HB2xp67`` to ``HB4xp67`` delay cells, and took ``HB4xp67_ASAP7_75t_L``
every time, which gives 29 ps at FF against 11 ps for a ``BUFx2`` for 1.4
times its area.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Pins served
     - Run R5
     - Run R7
     - Run R9
     - Share in R9
   * - Memory inputs
     - 2,613
     - 1,834
     - 542
     - 48%
   * - Scan inputs (``SI``), the shift paths
     - 1,283
     - 1,353
     - 89
     - 8%
   * - Data inputs of port registers, which an input port reaches through
       logic
     - 884
     - 1,425
     - 202
     - 18%
   * - Other register data inputs and clock gate enables
     - 708
     - 376
     - 297
     - 26%
   * - Total
     - 5,488
     - 4,988
     - 1,130
     -

Every class shrank for a cause of its own between R7 and R9:

* Memory inputs need their hold delay whatever the tree does, because the
  views ask 50 ps of hold and a register's clock-to-output is about 29 ps at
  FF. The delay cells carry it in a third of the cells. The LLR memories and
  ``u_wgt`` take 187 to 196 each, the banks 10 to 72.
* Shift paths took 1,353 buffers in R7 for three reasons: 537 at the route
  stage on links into input registers, whose 30 ps of extra hold uncertainty
  also applied to their ``SI`` pins, 317 on same-leaf links under the 15 ps
  margin, and 582 on links across clock gates, where the capture clock came
  up to 50 ps late (``runs/t2_hold_classes.rst``). The route stage now sets its
  margins by endpoint class, and the chains take their leaves from the latest
  clock to the earliest. In R9 no link within a leaf has a hold cell, and the
  rest serve links across clock gates and the chain heads.
* Port registers took 1,425 in R7 because the input port registers' clocks
  came up to 48 ps after the mean and the route stage widened their hold
  uncertainty by 30 ps. The balanced tree puts them within 20 ps of the mean,
  and the route stage's port margin is 2 ps.
* Other endpoints are paths between registers of different clock leaves, which
  the balanced tree leaves within about 40 ps of each other at SS.

Counted against the room that the floorplan keeps in front of each pin face,
five buffers an input pin, no memory needs more than its room. In R7
``u_wgt`` had the most, 891 against room for 1,320, and in R9 ``u_llr1`` has
196.

Floorplan
---------

Release 2.0's outline is set from the recovered netlist. It synthesizes to
4,803.7 um² and placed at 5,325.3 um² of cells and 111.2 um² of taps on the
outline below. Release 1.1 grew by 444 um² from placement to its final
layout, so about 12,020 um² of cells, taps and macros are expected, which at
46% utilization need a core of about 26,130 um², 180.7 x 144.6 um at 1.25:1.
The north memories stand on the 2.16 um memory grid flush with the north
edge only if the row count moves in steps of eight from release 1.1's 594.
The nearest legal count is 538 rows of 0.27 um (145.260 um), and the width is
3,363 sites of 0.054 um (181.602 um). The core is therefore 181.602 x 145.260
um (1.250:1, 26,380 um²), and with a 1.08 um margin all round the die is
183.762 x 147.420 um (27,090 um²). The first full layout on it (run R11)
routed 5,713.9 um² of cells and stood at 45.37%.

Release 1.1 stood on 594 rows of 3,709 sites, a core of 200.286 x 160.380 um
and a die of 202.446 x 162.540 um (32,906 um²). The macro area follows from
the kit's LEF abstracts:

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 30

   * - Macro
     - Count
     - Size (um)
     - Area (um²)
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.60
     - 1,123.6
   * - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.00
     - 351.1
   * - ``fakeram7_64x256``
     - 3
     - 33.25 x 46.80
     - 4,668.3
   * - Total
     - 8
     -
     - 6,143.0

Utilization counts every placed standard cell except fill (taps, scan flops,
clock tree, hold and repair buffers included) plus the macros, over the core
area. The final layout must stand at 46% within one point, which
``make check-floorplan`` holds it to.

Data flows west to east in columns. The framer takes the west 35.4 um. The
west bank pair follows, then the engine (69.1 um between the bank pairs), the
east bank pair, a demapper column of 27.2 um, and the LLR memories against the
east edge. The south 29.9 um of the core is kept for the pass-through, with
its first stage near the west pins and its second near the east pins, away
from the bank wires at the center. Each bank brings 144 signal pins to the
engine, 576 in all. Each LLR memory brings 520 to the demapper column, which
is why no macro stands in front of their pin faces.

Placement has no regions. The columns fix where the macros stand, and the
placer fills the space between them by connectivity. In run R5 the complex
multipliers filled most of the west column and the south band, with the
framer's own cells at the west pins and the pass-through registers at both
ends (``runs/r5_floorplan.png``).

The column widths and the south band keep release 1.1's shares of the width
between the macro columns and of the height (40.4, 78.9 and 31.0 um of
200.286 um, and 33.0 of 160.38 um), which came from the following.
Release 1.1's outline was 7.9 um wider and 6.5 um taller than the layout of
run R5, whose core was sized from the synthesized netlist. In R5 the congestion
map peaked in two places: the center, where the bank wires meet the engine and
the pass-through crosses, and the demapper column in front of the LLR
memories' pin faces. The extra width therefore goes to the engine column
(75.1 to 78.9 um) and the demapper column (27.0 to 31.0 um), and the framer
keeps its width. The extra height goes to the pass-through band (30.8 to
33.0 um) and to the engine rows, because the bank pairs stay centred between
the band and the north memories.

Every macro has its pins on its west edge, so the west pair and ``u_chan`` are
mirrored (MY) to face east. Macro corners are on the site grid in x and the
2.16 um memory grid in y, where rows and M4 tracks meet.

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 12 20

   * - Instance
     - Master
     - Origin (um)
     - Orient
     - Pin face
   * - ``u_bank0``
     - ``fakeregfile_128x64``
     - 36.450, 62.640
     - MY
     - east, to the engine
   * - ``u_bank1``
     - ``fakeregfile_128x64``
     - 36.450, 28.080
     - MY
     - east, to the engine
   * - ``u_bank2``
     - ``fakeregfile_128x64``
     - 113.886, 62.640
     - R0
     - west, to the engine
   * - ``u_bank3``
     - ``fakeregfile_128x64``
     - 113.886, 28.080
     - R0
     - west, to the engine
   * - ``u_chan``
     - ``fakeram7_256x32``
     - 36.450, 103.680
     - MY
     - east, to the weight unit
   * - ``u_wgt``
     - ``fakeram7_64x256``
     - 88.992, 99.360
     - R0
     - west, to the weight unit
   * - ``u_llr0``
     - ``fakeram7_64x256``
     - 149.418, 99.360
     - R0
     - west, to the demapper column
   * - ``u_llr1``
     - ``fakeram7_64x256``
     - 149.418, 51.840
     - R0
     - west, to the demapper column

Standard cells keep a halo of 1.08 um east and west of each macro and 0.54 um
north and south. In front of each pin face a soft blockage keeps global
placement out and leaves room for hold buffers, sized at five buffers an input
pin at half density. It is 4.83 um deep at a bank, 6.01 um at a 64x256 and
1.95 um at ``u_chan``. The depth follows from a memory's input count and
height alone, so the frozen outline leaves it as it was, and the room it adds
in front of the LLR memories goes to the demapper column.

Pins are placed by interface on M4 (west and east) and M5 (north and south).

.. list-table::
   :header-rows: 1
   :widths: 10 42 10 38

   * - Side
     - Ports
     - Pins
     - Span
   * - West
     - ``pt_in_*``
     - 129
     - South band, y 1.08 to 30.97 um
   * - West
     - ``smp_*``
     - 67
     - y 30.97 to 62.64 um
   * - East
     - ``pt_out_*``
     - 129
     - South band
   * - East
     - ``llr_*``
     - 67
     - y 30.97 um to below ``u_llr1``
   * - North
     - ``axil_*``
     - 106
     - West of ``u_chan``
   * - North
     - ``chn_*``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     - 71
     - Between ``u_chan`` and ``u_wgt``
   * - South
     - ``scan_*``
     - 49
     - Whole edge

The narrowest span holds 129 pass-through pins in 29.9 um, 0.23 um a pin.

Signals use M2 to M7, and only M1 to M4 are blocked over the macros, so M5 to
M7 carry wires across them. The power grid is:

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - Rails along the cell rows
   * - M5
     - 0.12
     - 5.4
     - Core straps, and straps 1.35 um apart over each macro that reach every
       one of its M4 supply stripes
   * - M6
     - 0.288
     - 5.4
     - Straps
   * - M7
     - 0.544
     - 10.8
     - Straps
   * - M8
     - 1.6
     - 10.8
     - Straps on the chip grid's centres and midway between them
   * - M9
     - 1.6
     - 21.6
     - The chip's grid at its own pitch, and the supply pins

The static IR drop limit is 3% per rail for the block and the chip's grid
together. At 1.2 GHz the macros are taken at 2.4 mW per 128x64, 4.2 mW per
64x256 and 1.8 mW for the 256x32 on top of their Liberty power, and the
block's own drop must stay at most 1.6% per rail, so the chip keeps 1.4%.

The transform memories set the drop. Each draws about 9.1 mW (13 mA) on
8.4 x 33.6 um, more than thirty times the density of the logic around it. Their current
climbs from the M4 supply stripes through two-cut M5 to M6 vias, along M6 and
M7 to the nearest M8 strap, and along M8 to an M9 pin. With release 2.0's grid
(M8 at 21.6 um and the macro straps 2.7 um apart) the drop at 1.2 GHz is
1.88% on VDD and 1.91% on VSS, at ``u_bank0.u_macro``. Halving the M8 pitch
halves the current of each M8 strap and the length of each M7 run, and
halving the macro strap pitch doubles the M5 to M6 vias over each macro. M8
carries no signals, and the extra M5 straps lie over the macros only, where
M5 is used little.

.. list-table:: Static IR drop at 1.2 GHz, run R14's routed database with
   each grid in place of its own, sign-off's power and IR checks (82.4 mW)
   :header-rows: 1
   :widths: 52 24 24

   * - Grid
     - VDD
     - VSS
   * - Release 2.0
     - 1.88%
     - 1.91%
   * - M8 at 10.8 um
     - 1.47%
     - 1.55%
   * - M8 at 10.8 um, macro straps at 1.35 um (this grid)
     - 1.29%
     - 1.33%
   * - M7 at 5.4 um and M8 at 10.8 um
     - 1.09%
     - 1.13%
   * - M7 at 5.4 um, M8 at 10.8 um, macro straps at 1.35 um
     - 0.92%
     - 0.93%

The grid keeps at least 0.27% per rail below 1.6% for the cells that the
1.2 GHz grade adds. M7 straps at 5.4 um would gain about 0.4% more, but they
would double the supply's share of M7's track length to 26%. The supply takes 14.3% of M5's track length in the
core (10.3% with release 2.0's grid), 15.6% of M6's and 13.0% of M7's. Global
routing of run R14's clock-tree database with this grid has no overflow and
loses 3.2% of the M5 capacity. The SRAM power rests on abstract views, so
these figures are estimates.

The placed database of run R6 (flow stage ``4_place``) gives the figures
below. Timing rests on the SRAMs' typical-only views, derated by 10%, so every
slack is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Placed, run R6
   * - Cells
     - 62,457 (6,563 flops, 84 clock gates), 4,585 taps, 8 macros
   * - Area
     - 8,020.4 um² cells, 133.7 um² taps, 6,143.0 um² macros, 44.5% of
       the core
   * - Setup, slow corner
     - ``clk`` WNS +48.7 ps, ``cfg_clk`` WNS +586.3 ps (estimates)
   * - Hold, fast corner, ideal clocks
     - WNS -12.4 ps at 314 endpoints, before the clock tree
   * - Congestion (RUDY, outside macros)
     - Peak 122%, 0.09% of bins over 100%
   * - Threshold voltage
     - LVT only, so SLVT is 0% against the limit of 25%

Spare cells
-----------

Spare gates let a late fix be made in the metal layers alone. They stand in
44 islands on a grid of 8 columns by 6 rows (22.70 x 24.21 um pitch). Four
grid points next to the macros, whose nearest free site lies 20 to 28 um
away and within 11.4 um of another island, have no island, and six islands
sit up to 11.4 um off their grid point. Every point of the standard-cell rows
is within 24.1 um (Manhattan) of a spare of each kind. Release 1.1 had 66
islands on a grid of 9 by 8 on its larger core (990 cells, 0.98% of its cell
area), and the same grid on release 2.0's core came to 1.44% in run R11.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Cell
     - Per island
     - Use
   * - ``INVx2_ASAP7_75t_L``
     - 4
     - An added inverter, a changed polarity or an inverted select, and two
       make a buffer. The x2 size drives up to 25 um of new wire.
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - A gated data path or enable, and with the inverters any two-input
       function
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - The same in the other polarity
   * - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - 1 each
     - A qualifying term without an inverter
   * - ``XOR2x2_ASAP7_75t_L``
     - 1
     - A polarity that depends on another signal (XOR2x2 is smaller than
       XOR2x1 in this kit)
   * - ``AO22x1_ASAP7_75t_L``
     - 2
     - A 2:1 multiplexer together with an inverter on the select, because the
       kit has no multiplexer cell
   * - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - The island's tied inputs

An island holds 15 cells and 1.268 um², and the block 660 cells and 55.8 um²,
0.98% of run R12's standard-cell area. Each gate is the smallest size of its
function that the flow allows. The inputs of the NAND2 and AND2 spares are
tied high and all others low, so a spare that an ECO wires in part passes its
wired input. Outputs are left open. The islands hold no flip-flops, because a
spare register would have no clock and no counterpart in the equivalence
check.

The floorplan stage places the spares after the taps, at FIRM locations with
a free site on each side, so that placement works round them. The placement
stage ties their inputs after tie repair, which would otherwise give each input
a tie cell of its own, and marks cells and tie nets ``dont_touch``. Names give
the island's column and row from the south-west corner, counted from 0:
``spare_<column>_<row>_<kind>_<n>`` for the gates (``spare_3_4_nand2_0``),
``spare_<column>_<row>_tie_lo`` and ``_tie_hi`` for the ties, and
``spare_<column>_<row>_lo`` and ``_hi`` for their nets. Utilization counts the
spares.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 14 18

   * - Clock
     - Source
     - Func (ns)
     - Shift (ns)
     - Uncertainty setup / hold (ps)
   * - ``clk``
     - Port, north
     - 0.833
     - 10
     - 30 / 8
   * - ``cfg_clk``
     - Port, north, ``clk`` divided by 2 outside, rising edges aligned
     - 1.666
     - 10
     - 60 / 8

The two clocks are synchronous and are timed together. Paths between them
carry 90 ps of setup and 38 ps of hold uncertainty, the configuration clock's
own 60 ps and 8 ps plus 30 ps either way for the skew that the chip may leave
between the two clock ports. Every ``cfg_clk`` edge coincides with a
``clk`` edge, so each such path has one ``clk`` period. The paths run from
``fde_regs`` to ``fde_ctrl`` (``CTRL.MOD16`` and the status clears) and from
the core state into the read data register (``STATUS``, ``BLOCK``,
``WEIGHTS`` and ``STARTED``). They need no synchronizer. The SRAM instances
are derated by 10% because the kit has typical views only.

Because the clocks are timed together, the two trees must reach their
registers at the same mean time, within 10 ps at every corner. The clock tree
stage lengthens the ``cfg_clk`` tree at its root with ``BUFx4_ASAP7_75t_L``
delay buffers, about 23 ps each at SS. Extraction takes about 17 ps more off
the large ``clk`` tree's estimated insertion delay than off the short
``cfg_clk`` tree's (16.3 ps in run R11 and 17.7 ps in run R12), so the chain
aims 17 ps under ``clk``'s estimate.

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each enters a two-flop ``fde_reset_sync`` in its own domain, whose output
resets every control register synchronously, because ASAP7 scan flops have no
asynchronous reset. The interface document gives the reset timing and each
reset's minimum length.

The synchronizer's second stage is copied once per load group. The units'
reset reaches every control register of the domain through a large buffer
tree, and the ready and valid gating at the ports and the clock-gate enables
would otherwise wait at its far end. Every copy takes the same first stage and
the same clear from the port, so all copies change at the same edge and each
port sees the reset timing of a single synchronizer. The copies carry
``(* keep *)``, which synthesis turns into a keep on the flop, so that they
are not merged.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Second stage
     - Clock
     - Loads
   * - ``u_rst_sync.g_copy[0]``
     - ``clk``
     - Every unit's control registers and clock gates
   * - ``u_rst_sync.g_copy[1]``
     - ``clk``
     - ``smp_tready`` gating (west pins)
   * - ``u_rst_sync.g_copy[2]``
     - ``clk``
     - ``chn_ready`` gating (north pins)
   * - ``u_rst_sync.g_copy[3]``
     - ``clk``
     - ``llr_tvalid`` and ``pt_out_valid`` gating (east pins)
   * - ``u_rst_sync.g_copy[4]``
     - ``clk``
     - The LLR output's four clock-gate enables
   * - ``u_rst_sync.g_copy[5]``
     - ``clk``
     - The pass-through's valid registers, first-stage load enable and
       second-stage clock gate
   * - ``u_cfg_rst_sync.g_copy[0]``
     - ``cfg_clk``
     - ``fde_regs``
   * - ``u_cfg_rst_sync.g_copy[1]``
     - ``cfg_clk``
     - AXI4-Lite ready and valid gating

The reset is not pipelined, and the gating stays after the output registers.
A register stage in the reset would move entry and release by a cycle, which
the four-cycle minimum reset has no edge for. Reset at the input of the output
registers instead would leave ``chn_ready`` high in the first cycle of reset,
so a channel beat would be taken and lost.

Note that a reset source that is not timed to the clock can leave the first
stage unresolved a whole cycle later, at H2, and the copies may then release
one cycle apart. That is the event in which a single synchronizer would
release a cycle late. Because every port's own logic keeps its ready or valid
low for at least a cycle after H2, and the registers behind the clock gates
were already cleared at the earlier edges, such a split changes nothing at the
ports.

Register groups that load together are clock-gated through ``fde_clock_gate``
(71 ``ICGx1_ASAP7_75t_L`` cells after ``make synth``). Each gate's enable is
ORed with its domain's reset, so gated registers see clock edges during reset,
and its test enable is ``scan_en``. The reset synchronizers, the phase bit and
the pass-through's first stage are not gated. The pass-through's first stage
loads through a hold multiplexer on ``pt_in_valid`` or the reset instead,
because ``pt_in_valid`` arrives 450 ps into the cycle and a gate's enable must
settle before the gate's clock, which arrives well ahead of the registers'.
Its 128 registers are clocked every cycle. Both data stages keep the load rule
that the interface document gives, so ``pt_out_data`` is the same at the port.

Port budgets count from the mean clock arrival at the registers. What is left
inside the block, before setup time and uncertainty, is:

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 18 18

   * - Ports
     - Clock
     - Period (ps)
     - Outside (ps)
     - Inside (ps)
   * - ``smp_*``
     - ``clk``
     - 833
     - 400
     - 433
   * - ``chn_*``
     - ``clk``
     - 833
     - 350
     - 483
   * - ``llr_*``
     - ``clk``
     - 833
     - 500
     - 333
   * - ``pt_*``
     - ``clk``
     - 833
     - 450
     - 383
   * - ``axil_*``
     - ``cfg_clk``
     - 1,666
     - 1,100
     - 566
   * - ``rst_n``, ``scan_en``, chains 0 to 22
     - ``clk``
     - 833
     - 500
     - 333
   * - ``cfg_rst_n``, chain 23
     - ``cfg_clk``
     - 1,666
     - 500
     - 1,166
   * - Every port in shift
     - both
     - 10,000
     - 4,000
     - 6,000

Among the data ports the tightest is ``llr_tready``, which has 333 ps to
reach the LLR output's move logic and the enable of its data clock gate.

The SDC modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz with ``scan_en`` at 1. Every flop is swapped for its scan twin after
floorplanning, and the chains are stitched after global placement in a
serpentine order by position. The design has 5,644 flops, 5,560 on ``clk``
and 84 on ``cfg_clk``. Placement shares the ``clk`` flops out over chains 0
to 22, and the ``cfg_clk`` flops form chain 23 on their own. Once the clock
tree is built, the clock tree stage restitches the chains by clock leaf. Each
``clk`` chain takes whole leaves of the tree, in columns of leaf centres west
to east, so that most neighbours in a chain share their clock path. Within a
column the leaves run from the latest clock arrival to the earliest, so that a
link between leaves never captures later than it launches and the shift paths
need few hold buffers. Chain 23 keeps the ``cfg_clk`` flops, and no
chain ends on a synchronizer's first stage. The final chain list goes with
the hand-off. The ``clk`` chains hold 235 to 249 flops, the longest 151 under
the limit of 400, and load in 2.49 us at 100 MHz (run R25).

Clock tree
----------

The ``clk`` tree must reach every register and memory clock pin within 60 ps
at SS, and every port register within 30 ps of the mean register arrival at
every corner, where sign-off's limit is 50 ps. The tree builder alone missed
both. It gives the 84 clock gates a tree of their own and the free registers
another, builds a subtree under each gate whose depth follows the gate's
fanout, and balances the parts with chains of delay buffers. Each level costs
about 22 ps at SS, and registers ended at depths 7 to 10, so run R7 reached
83.5 ps of skew, with an input port register at the late end and an output
port register at the early end (``runs/c2_clock_balance.rst``).

The clock tree stage therefore balances the tree that the builder leaves. It
walks the tree from the root and takes, at each node (a buffer or clock gate
input), the errors of the registers below it against the mean. The highest
node whose registers are all early gets ``BUFx4_ASAP7_75t_L`` pad buffers, one
for every 20 ps of its mean error, but never so many that its latest register
ends more than 12 ps late. The highest node whose registers are all late
skips a buffer that serves it alone, or moves to a net of the free tree within
20 um, with at most 12 pins, whose arrival lands within 8 ps of the wanted
one. Failing both, it gets a ``BUFx12_ASAP7_75t_L`` of its own, placed beside
an earlier free-tree net up to 60 um away and fed from it, so that the long
wire hangs on the new buffer rather than on that net. A node is left alone
while its mean error is within 12 ps. Five rounds run on fresh estimates. A
last pass takes port registers one by one: an output register still early
gets pad buffers of its own, and an input register still late moves to an
earlier net of its own clock gate's subtree.

Port registers aim off the mean, because their hold budgets are one-sided.
With the port delays counted from the mean arrival, an input register whose
clock arrives ``d`` after the mean has a hold slack of ``t_min - d - t_hold -
8 ps``. Its fastest path from the pin is the port buffer and its wire, about
12 ps at FF, and the scan flop's data hold time is about -5 ps at FF, so any
``d`` above about +9 ps at FF costs hold buffers. Its setup slack gains what
``d`` adds, and even ``llr_tready``, the tightest input, keeps 500 ps inside
the block. An output register's hold slack is ``d + t_cq + t_min - 8 ps``,
with a clock-to-output of about 29 ps at FF, so an output register never needs
hold delay within the 50 ps limit, while an early one spends the budget of the
chip's own hold. Input port registers therefore aim 10 ps before the mean at
SS and output port registers 10 ps after it.

The memories aim 15 ps before the mean at SS. Their views have a 50 ps hold
and a 50 ps setup time and a 218 ps clock-to-output, derated by 10%. In run
R7 the memory inputs had at least 270 ps of setup slack at SS and the memory
outputs at least 530 ps, so setup allows a far earlier clock, and every
picosecond earlier saves one of hold delay at each of the 1,090 memory
inputs. The memories count in the 60 ps skew budget, though, and the balanced
registers spread about 25 ps either side of the mean, which leaves the
memories 15 ps before it.

In run R9 the tree reached 43.1 ps of skew at SS (32.7 ps at TT, 27.0 ps at
FF), with every port register within 19.7 ps of the mean and the memories
between 24.5 and 2.5 ps ahead of it. ``make clock-report`` holds a final
layout to the 60 ps and 30 ps above at every corner.

Release 1.2
-----------

Release 1.2 is release 1.1 with the symmetric LLR range of section Demapper.
The ECO flow described here, with its make targets, ``eco/``, the
``flow/eco_llr_*`` scripts and ``signoff/fde_eco.toml``, is found at release
1.2's commit 7084cf6. It works only on release 1.1's database, so release
2.0's sources no longer hold it.
The RTL of record stays release 1.1's, so that make still rebuilds release
1.1 as it was released. ``make eco-src`` copies the RTL, the reference model,
the testbench, the vector generator, this specification and the interface
document into ``build/eco/src``, applies ``eco/llr_saturation.patch`` to the
copy and writes the copy's bench vectors with the patched model. Release 1.2
is verified and signed off against the copy. The patch adds logic in front of
the ``llr_tdata`` register and no register, so release 1.2's registers are
release 1.1's.

The layout is a metal-only ECO on release 1.1's routed database. Four spare
cells of an island near the output registers make the function of each lane.
No cell is added, removed, resized or moved, and only the wires of the nets
whose pins change are new. The release notes (``doc/releases.rst``,
section Release 1.2) give the mapping onto the spares and the procedure.
Release 2.0 carries the change into the RTL of record, the reference model and
the bench vectors.
