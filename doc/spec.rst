Grassland-FDE specification
===========================

Grassland-FDE is the frequency-domain MMSE equalizer and soft demapper of a UWB
ranging receiver. It is hardened as one flat ASAP7 block, ``fde``, clocked at
1.0 GHz. The radio delivers a 256-sample block behind a 64-sample cyclic prefix
every 641 cycles. The block strips the prefix, takes a 256-point FFT, weights
each bin by ``s * conj(H) / (|H|^2 + sigma^2)``, takes the inverse FFT and
demaps the 256 equalized symbols to 6-bit max-log LLRs for Gray QPSK or Gray
16-QAM. You read this document together with ``doc/interface.rst``, which gives
every port and register. The reference model in ``model/`` is bit-exact with
the RTL, and where this text and the model differ the model is right.

Data flow
---------

Data moves west to east through the units below. All of them run on ``clk``
except the register file, which runs on ``cfg_clk``.

============================  ==================================================
Unit (module)                 Job
============================  ==================================================
Input framer (``fde_framer``) Takes sample beats behind a two-entry skid buffer,
                              drops the prefix, numbers blocks and writes the
                              filling slot of the transform banks.
Transform engine              Runs the eight radix-4 passes of each block on one
(``fde_engine``)              butterfly with four complex multipliers. The last
                              FFT pass applies the weights.
Bank networks                 Route four bank words to the butterfly pair and
(``fde_bank_rd_net``,         back.
``fde_bank_wr_net``)
Weight unit (``fde_weight``)  Receives channel sets, computes one weight set per
                              update with its LLR scale folded in, and one
                              threshold per set.
Demapper (``fde_demap``)      Follows the last inverse pass, demaps without a
                              multiplier and writes whole LLR words.
LLR output (``fde_llr_out``)  Reads LLR words and sends eight LLRs a beat.
Control (``fde_ctrl``)        Slot ownership, block descriptors, weight-set
                              validity and switch, status.
Registers (``fde_regs``)      AXI4-Lite slave and register file.
Pass-through                  Two register stages on the 128-bit second-antenna
(``fde_passthru``)            bus.
============================  ==================================================

Memories
--------

=========================  ======================  ==============================
Instance                   Macro                   Contents
=========================  ======================  ==============================
``u_bank0`` .. ``u_bank3`` ``fakeregfile_128x64``  Transform data, four slots of
                                                   32 words, two samples a word
``u_chan``                 ``fakeram7_256x32``     One channel set, one bin a word
``u_wgt``                  ``fakeram7_64x256``     Two weight sets of 32 words
``u_llr0``, ``u_llr1``     ``fakeram7_64x256``     Four LLR slots of 32 words,
                                                   slots 0 and 1 in ``u_llr0``
=========================  ======================  ==============================

Every macro reads in one cycle. A register file has separate read and write
ports on ``clk``, and its write mask is tied high. The single-port RAMs have no
write mask, so every write is a whole word assembled beforehand.

Number formats
--------------

Every value is two's complement unless it is called unsigned. A complex value
keeps its real part in the lower half of its field.

=====================  ====================================================
Quantity               Format
=====================  ====================================================
Input sample           12-bit I and Q
Transform data         16-bit I and Q, the input sample shifted left by 4
Twiddle                12-bit, 1.0 is 1024
Weight                 12-bit I and Q, ``WEIGHT_SHIFT`` fraction bits
Channel bin ``H``      16-bit I and Q
Noise variance         32-bit unsigned
LLR scale ``s``        12-bit unsigned
Threshold ``T``        16-bit unsigned
LLR                    6-bit, sign-extended into an 8-bit lane
=====================  ====================================================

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
``WEIGHT_CYCLES``      4        Weight unit cycles per bin (1 to 8)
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
cycles, rounded up to an even number. The model reports the bubbles for the
RTL's ``L``.

Bank ports and slots
~~~~~~~~~~~~~~~~~~~~

A phase bit toggles on every ``clk`` cycle after reset. On engine cycles
(phase 0) the engine alone uses the read and write ports of all four banks and
the port of ``u_wgt``. On side cycles (phase 1) the framer writes one bank word
and the demapper reads four, and the weight unit may write ``u_wgt``. No
request ever waits for a port.

A block occupies one slot from its first sample beat until its last LLR beat
has left. A slot is free, filling, ready, transforming or draining. The framer
fills the lowest free slot. The engine takes ready slots in the order they were
filled. The LLR output takes draining slots in the same order. The LLR memory
slot has the number of the bank slot.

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
   division, ``ceil(16 / WEIGHT_CYCLES)`` quotient bits a cycle.
5. ``g = round(s * r, 12)`` (16 bits, unsigned).
6. ``a = I * g`` and ``b = -Q * g`` (33 bits, signed).
7. With ``h = 48 - RECIP_EXP - 12 - z``: if ``h > 0`` the weight is
   ``sat(round(a, h), 12)`` and ``sat(round(b, h), 12)``, otherwise
   ``sat(a << -h, 12)`` and ``sat(b << -h, 12)``.
8. ``u = (m_p * r) >> 15`` (16 bits), where ``m_p`` is bits 32 to 17 of
   ``p << z``. The set's bias sum ``M`` (24 bits) adds ``u`` over all bins.

After the last bin the threshold is ``T = min(round(s * M, THRESHOLD_SHIFT),
65535)``.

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

A set is ready ``256 * WEIGHT_CYCLES`` cycles plus the unit's pipeline after
its last bin has been written, which is about 300 to 2,100 cycles across the
range of ``WEIGHT_CYCLES``. The set is used from the block that its header
names, provided that the set is ready when that block starts its first pass.
That ready time is therefore the lead that a header must give.

Weight sets and block numbers
-----------------------------

``u_wgt`` has two halves, current and pending. Each has a valid bit, cleared by
``rst_n``. The framer numbers blocks with a 16-bit counter that ``rst_n``
clears. Block numbers and targets are compared modulo 2^16, against the number
``next`` of the next block to start its first pass.

* A header whose target is 0 to 64 blocks after ``next`` waits for that block.
* A header whose target lies 1 to 32,768 blocks before ``next`` has passed. Its
  set applies at the next block that starts, and the late bit is set then.
* Any other target is too far ahead. The set's bins are taken and dropped, the
  rejected bit is set, and the link is free again.

When the weight unit has finished reading ``u_chan``, the link may take the
next set. That set's weights are computed into the pending half only when the
pending half is free, or when it holds a complete set that no block has used
and the new header names the same or an earlier block than that set. In the
second case the new set replaces the old one. Otherwise the new bins wait in
``u_chan``, the link is held off, and their weights are computed once the
pending set has been taken.

When a block starts its first pass, a valid pending set whose target is that
block or earlier becomes current. The late bit is set if the target was
earlier. A block that starts with no valid current set gets zero weights and a
zero threshold. Its LLRs are all zero (erasures) with normal framing, and the
no-weights bit is set.

Demapper and LLR format
-----------------------

Each block's descriptor (block number, weight half, zero-weight flag,
threshold and modulation) is latched when it starts its first pass, so a
modulation change takes effect from the next block to start. The demapper reads
eight consecutive symbols at a time, ``z = (zi, zq)``, in natural order as pass
7 completes them.

For QPSK the LLRs of a symbol are ``zi`` and ``zq``. For 16-QAM, with
threshold ``T``, they are for each of ``zi`` and ``zq`` (shown for ``v``):

* sign LLR: ``v`` if ``|v| <= T``, else ``2*v - T`` for ``v > 0`` and
  ``2*v + T`` for ``v < 0``;
* magnitude LLR: ``T - |v|``.

Each value becomes ``sat(round(value, LLR_SHIFT), 6)``, sign-extended to 8
bits. A positive LLR favours bit 0. The Gray map per dimension is ``+3: 01``,
``+1: 00``, ``-1: 10``, ``-3: 11`` (sign bit first).

An LLR word holds 32 lanes of 8 bits, lane ``j`` in bits ``8*j + 7`` to
``8*j``. For 16-QAM word ``w`` holds symbols ``8*w`` to ``8*w + 7``, and symbol
``8*w + r`` has its I sign, I magnitude, Q sign and Q magnitude LLRs in lanes
``4*r`` to ``4*r + 3``. A block is 32 words. For QPSK word ``w`` holds symbols
``16*w`` to ``16*w + 15``, with I in lane ``2*r`` and Q in lane ``2*r + 1``, and a
block is 16 words. Beat ``u`` of word ``w`` carries lanes ``8*u`` to
``8*u + 7``, so a 16-QAM block is 128 beats and a QPSK block 64.
