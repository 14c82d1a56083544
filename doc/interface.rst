Grassland-FDE interface
=======================

``fde`` takes radio samples and channel sets and sends LLRs to the decoder, all
on ``clk``. Its registers are on ``cfg_clk``, and a 128-bit bus passes through
it to the angle-of-arrival engine. Every handshake follows the AXI4-Stream
rule. A transfer happens at a rising edge with valid and ready both high, and a
source keeps its valid and data until the transfer. Input bits that no field
uses are ignored. The arithmetic behind the data is in the Grassland-FDE
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, up to 1.2 GHz
   * - ``cfg_clk``
     - in
     - Configuration clock, ``clk`` divided by 2 outside the block, rising
       edges aligned with ``clk``
   * - ``rst_n``
     - in
     - Core reset, active low, sampled on ``clk``
   * - ``cfg_rst_n``
     - in
     - Configuration reset, active low, sampled on ``cfg_clk``

Reset timing, minimum lengths and the effect of each reset are given under
Resets below.

Samples
-------

AXI4-Stream slave on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Description
   * - ``smp_tdata[63:0]``
     - in
     - Two 12-bit samples: I0 in 11:0, Q0 in 27:16, I1 in 43:32, Q1 in 59:48
   * - ``smp_tvalid``
     - in
     - Beat valid
   * - ``smp_tready``
     - out
     - Beat taken when high with ``smp_tvalid``
   * - ``smp_tlast``
     - in
     - Last beat of a block (beat 159)

A block is 160 beats. Beats 0 to 31 carry the cyclic prefix and are dropped.
Beat ``32 + j`` carries samples ``2j`` (I0, Q0) and ``2j + 1`` (I1, Q1).

``smp_tready`` comes from a register. It is low in the cycle after every beat
that is taken, so the port takes at most one beat every two cycles. While you
hold ``smp_tvalid`` high, ``smp_tready`` is high on alternate cycles and a block
arrives in 320 cycles. After the last beat of a block, ``smp_tready`` stays low
until the block is in the banks and the framer has a new slot, so the next beat
is taken 6 or 7 cycles after the last. ``smp_tready`` is also low while all
four slots are in use.

Each complete block gets the next value of a 16-bit block counter, which
``BLOCK`` shows. A dropped block gets no number. If ``smp_tlast`` comes on a
beat other than beat 159, that beat and the partial block before it are
dropped, the next beat counts as beat 0, and ``TLAST_EARLY`` is set. If beat
159 comes without ``smp_tlast``, the block is dropped, every beat up to and
including the next one with ``smp_tlast`` is dropped, and ``TLAST_MISSING`` is
set. The ``smp_tlast`` that ends the drop sets no other ``STATUS`` bit.

Channel link
------------

Valid/ready link on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Description
   * - ``chn_data[63:0]``
     - in
     - Header or two bins
   * - ``chn_valid``
     - in
     - Beat valid
   * - ``chn_ready``
     - out
     - Beat taken when high with ``chn_valid``
   * - ``chn_hdr``
     - in
     - The beat is a header

A set is a header beat followed by 128 bin beats.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Header field
   * - 31:0
     - Noise variance ``sigma^2``, unsigned
   * - 47:32
     - Target, the number of the first block that uses the set
   * - 59:48
     - LLR scale ``s``, unsigned
   * - 63:60
     - Ignored

Bin beat ``j`` carries bin ``2j`` (I in 15:0, Q in 31:16) and bin ``2j + 1`` (I
in 47:32, Q in 63:48).

``chn_ready`` comes from a register and is low in the cycle after every beat
that is taken, so the link takes at most one beat every two cycles. After the
128th bin beat of a kept set, ``chn_ready`` stays low until the weight unit has
read the set out of ``u_chan``. ``chn_ready`` rises 2,042 cycles after the
set's computation starts (``UNIT_BUSY``), which is 2,046 cycles after the last
bin beat for a set whose computation starts at once.

A bin beat that comes when a header is expected is dropped and sets
``CHN_ORPHAN``. A header that comes before a set's 128 bin beats ends that set
unused, sets ``CHN_CUT`` and starts a new set.

Weight sets and block numbers
-----------------------------

A header is classified in the cycle after it is taken, against the number
``next`` of the next block to start its first pass. That is the oldest block
that has arrived and not started, or if there is none, the value of ``BLOCK``.
Numbers are compared modulo 2^16.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``target - next`` (mod 2^16)
     - Outcome
   * - 0 to 64
     - The set waits for block ``target``.
   * - 65 to 32,767
     - Rejected. The bins are taken and dropped, and ``SET_REJECTED`` is set.
   * - 32,768 to 65,535
     - The target has passed. The set is given the target ``next``, and
       ``SET_LATE`` is set when it becomes current.

Once its bins are in, a kept set waits in ``u_chan`` (``SET_WAITING``). Its
computation starts when the weight unit is idle and the pending half is free,
or when the pending half holds a complete set whose target is the same as the
new target or later. In that case the new set replaces the pending one, which
is dropped unused. Otherwise the new set waits until the pending set becomes
current. A set whose computation starts at once is complete 2,074 or 2,075
cycles after its last bin beat. Section Configuration gives each edge.

When a block starts its first pass, a complete pending set whose target is that
block or an earlier one becomes current, for that block and every later one.
``SET_LATE`` is set if the block is not the target or the target had passed
when the header came. A block that starts with no valid current set gets zero
weights and a zero threshold, so its LLRs are all 0 with normal framing, and
``NO_WEIGHTS`` is set.

LLR output
----------

AXI4-Stream master on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Description
   * - ``llr_tdata[63:0]``
     - out
     - Eight LLRs, lane ``j`` in bits ``8j + 7`` to ``8j``
   * - ``llr_tvalid``
     - out
     - Beat valid
   * - ``llr_tready``
     - in
     - Sink ready
   * - ``llr_tlast``
     - out
     - Last beat of a block

Blocks leave in the order they arrived. Each block uses the modulation that
``CTRL.MOD16`` had when the block started its first pass. A 16-QAM block is 128
beats and a QPSK block 64, with ``llr_tlast`` on the last. Symbol ``n`` is time
sample ``n`` of the equalized block.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Modulation
     - Beat ``b`` carries
     - Lanes
   * - 16-QAM
     - Symbols ``2b`` and ``2b + 1``
     - 0 to 3 hold the I sign, I magnitude, Q sign and Q magnitude LLRs of
       symbol ``2b``, and 4 to 7 those of symbol ``2b + 1``
   * - QPSK
     - Symbols ``4b`` to ``4b + 3``
     - ``2r`` holds the I LLR and ``2r + 1`` the Q LLR of symbol ``4b + r``

An LLR is a 6-bit two's complement value in the range -31 to 31,
sign-extended to 8 bits. A positive LLR favours bit 0. The Gray map per
dimension is ``+3: 01``, ``+1: 00``, ``-1: 10`` and ``-3: 11``, sign bit
first. QPSK has the sign bit only.

The decoder negates LLRs, and a value of -32 has no positive counterpart, so
the block sends an LLR of -32 as -31, whether the demapper saturated it or
reached it exactly, in QPSK and 16-QAM alike.

The output sends a beat every cycle while ``llr_tready`` is high and words are
ready. A block's words count as ready only once the previous block's last beat
is taken, so ``llr_tvalid`` is low for 6 cycles between two blocks while
``llr_tready`` stays high, or 5 or 6 after a stall, even when every word of
the next block is written. Four held 16-QAM blocks therefore take 529 or 530
cycles, not 512. Once ``llr_tvalid`` is high it stays high, with ``llr_tdata`` and
``llr_tlast`` unchanged, until the beat is taken.

Configuration
-------------

AXI4-Lite slave on ``cfg_clk``, with a 12-bit byte address and 32-bit data.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Description
   * - ``axil_awaddr[11:0]``, ``axil_awvalid``
     - in
     - Write address
   * - ``axil_awready``
     - out
     -
   * - ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_wvalid``
     - in
     - Write data. Only ``axil_wdata[6:0]`` and ``axil_wstrb[0]`` are used,
       because no writable bit lies higher, and a write with ``axil_wstrb[0]``
       low changes nothing.
   * - ``axil_wready``
     - out
     -
   * - ``axil_bresp[1:0]``, ``axil_bvalid``
     - out
     - Write response, always OKAY
   * - ``axil_bready``
     - in
     -
   * - ``axil_araddr[11:0]``, ``axil_arvalid``
     - in
     - Read address
   * - ``axil_arready``
     - out
     -
   * - ``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_rvalid``
     - out
     - Read data, always OKAY
   * - ``axil_rready``
     - in
     -

Address bits 1:0 are ignored. An address that no register uses reads 0 and
ignores writes, and so does a read-only register.

The port holds one write and one read at a time. Every request input is
registered, so a ready output that waits for a transfer is high on alternate
cycles. ``axil_awready`` falls when an address is taken and ``axil_wready``
when data is taken. Once it has both, the write takes effect at the next
``cfg_clk`` edge, or at the edge after an earlier response is taken, and from
that edge ``axil_bvalid`` presents its response and both ready outputs rise
again. ``axil_arready`` is low from the read address until the first
``cfg_clk`` edge after the edge at which its data is taken, where it rises, so
the next address is taken at the edge after that at the earliest.
``axil_rvalid`` rises one cycle after the read address is taken, and
``axil_rdata`` holds the register as it stood just before that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 13 8 14 55

   * - Offset
     - Name
     - Type
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46444531
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1 (``cfg_rst_n``)
     - Bit 0 ``MOD16``: 1 for 16-QAM, 0 for QPSK
   * - 0x008
     - ``STATUS``
     - W1C
     - 0 (``rst_n``)
     - Sticky event bits 6:0, listed below
   * - 0x00C
     - ``BLOCK``
     - RO
     - 0 (``rst_n``)
     - Bits 15:0, the number that the next complete block will get
   * - 0x010
     - ``WEIGHTS``
     - RO
     - 0 (``rst_n``)
     - Weight-set state, listed below
   * - 0x014
     - ``CONFIG``
     - RO
     - 0x8
     - Bits 3:0 ``WEIGHT_CYCLES``
   * - 0x018
     - ``STARTED``
     - RO
     - 0 (``rst_n``)
     - Bits 15:0, the number of the last block that started its first pass.
       Bit 16 is set once a block has started since ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - ``STATUS``
     - Set when
   * - 0
     - ``NO_WEIGHTS``
     - A block starts with no valid current set
   * - 1
     - ``SET_LATE``
     - A set becomes current at a block after its target, or its target had
       passed when the header came
   * - 2
     - ``SET_REJECTED``
     - A header's target is 65 to 32,767 blocks ahead
   * - 3
     - ``TLAST_EARLY``
     - ``smp_tlast`` comes before beat 159
   * - 4
     - ``TLAST_MISSING``
     - Beat 159 comes without ``smp_tlast``
   * - 5
     - ``CHN_ORPHAN``
     - A bin beat comes when a header is expected
   * - 6
     - ``CHN_CUT``
     - A header comes before the 128th bin beat

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bits
     - ``WEIGHTS``
     - Meaning
   * - 0
     - ``CURRENT_VALID``
     - The current half holds a set
   * - 1
     - ``PENDING_VALID``
     - The pending half holds a complete set that no block uses yet
   * - 2
     - ``UNIT_BUSY``
     - The weight unit is computing a set
   * - 3
     - ``SET_WAITING``
     - A set waits in ``u_chan``, from its last bin beat until its
       computation starts
   * - 4
     - ``CURRENT_HALF``
     - The half of ``u_wgt`` that is current
   * - 31:16
     - ``PENDING_TARGET``
     - Target of the set completed last, kept after it becomes current. For a
       passed target it is ``next`` at the time the header came.

A register shows an event from a fixed ``clk`` edge after its cause.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Fields
     - Shown from
   * - ``TLAST_EARLY``, ``TLAST_MISSING``, ``CHN_ORPHAN``, ``CHN_CUT``,
       ``SET_REJECTED``
     - The second edge after the beat
   * - ``BLOCK``
     - The third or fourth edge after the block's last beat
   * - ``NO_WEIGHTS``, ``SET_LATE``, ``CURRENT_VALID``, ``CURRENT_HALF``
     - The edge at which ``STARTED`` changes
   * - ``SET_WAITING`` rises
     - The second edge after the last bin beat
   * - ``UNIT_BUSY`` rises and ``SET_WAITING`` falls
     - For a set whose computation starts at once, the fourth edge after the
       last bin beat. For a set that waits for the pending set, the second
       edge after the edge at which ``STARTED`` changes to the block at which
       the pending set becomes current
   * - ``PENDING_VALID`` falls when the new set replaces the pending one
     - The edge at which ``UNIT_BUSY`` rises
   * - ``UNIT_BUSY`` falls, and ``PENDING_VALID`` rises with the new
       ``PENDING_TARGET``
     - The 2,070th or 2,071st edge after ``UNIT_BUSY`` rose, whichever is an
       even edge counted from H1 (H2, H4 and so on, section Resets), because
       the weight unit writes its last word on phase 1. For a set whose
       computation starts at once, the 2,074th or 2,075th edge after its last
       bin beat
   * - ``PENDING_VALID`` falls when its set becomes current
     - The edge at which ``STARTED`` changes

Pass-through
------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Description
   * - ``pt_in_data[127:0]``
     - in
     - Second-antenna samples
   * - ``pt_in_valid``
     - in
     - Valid
   * - ``pt_out_data[127:0]``
     - out
     - ``pt_in_data`` two ``clk`` cycles later if it was valid, else held
   * - ``pt_out_valid``
     - out
     - ``pt_in_valid`` two ``clk`` cycles later

The bus has no ready. Each of the two data stages loads at every ``clk``
edge at which the valid bit at its input is high or the core is in reset, and
holds otherwise. While the core is in reset, ``pt_out_valid`` is low and
``pt_out_data`` therefore follows ``pt_in_data`` two cycles late.

Scan
----

``scan_en`` (in), ``scan_in[23:0]`` (in) and ``scan_out[23:0]`` (out). You
hold ``scan_en`` at 0 in functional operation. In shift both clocks run at
100 MHz with rising edges aligned. Chains 0 to 22 shift on ``clk`` and chain 23
on ``cfg_clk``. The chains are stitched in the netlist after placement, so in
the RTL ``scan_out`` is 0.

Resets
------

Each reset port feeds a two-flop synchronizer in its own domain. Its output,
the domain reset, resets every control register of the domain synchronously.
Let L1 be the first rising edge of the domain's clock that samples the port
low, and H1, H2, H3 and so on the edges that sample it high again. The domain
reset rises just after L1 and falls just after H2.

No port takes or offers a transfer while the logic behind it is in reset. From
just after L1 until just after H2 the top holds the domain's ready and valid
outputs low with the domain reset. For ``clk`` these are ``smp_tready``,
``chn_ready``, ``llr_tvalid`` and ``pt_out_valid``. For ``cfg_clk`` they are
``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and
``axil_rvalid``.

A transfer at L1 itself completes, and whatever it brought into the block is
lost with the rest of the domain's state. After H2 each port is held off until
its own logic is ready, so a transfer that you offer in the first cycle after
reset waits as follows:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Port
     - First transfer after reset
   * - ``axil_awready``, ``axil_wready``, ``axil_arready``
     - High after H3, first transfer at H4 (``cfg_clk`` edges)
   * - ``chn_ready``
     - High after H3, first beat at H4
   * - ``smp_tready``
     - High after H4, first beat at H5, because the framer first takes a slot
   * - ``pt_in_valid``
     - Sampled from H3 on
   * - ``llr_tvalid``
     - Low until a block has been processed

Each reset must be low for at least 4 cycles of its own clock, which is
3.33 ns for ``rst_n`` and 6.66 ns for ``cfg_rst_n`` at 1.2 GHz. Three edges are needed while the port
is low. L1 clears both synchronizer stages and raises the domain reset. In the
low phase that follows, every clock gate latches its enable, which is ORed with
the domain reset, so at the next edge every register with a reset is cleared,
gated or not.
At the third edge the registered weight-switch decision in ``fde_ctrl``,
which is loaded from reset state instead of being reset, is cleared as well.
Every other register without a reset is loaded before it is used.
The fourth cycle covers a reset source that is not timed to the clock and can
miss a sampling edge. The two release edges H1 and H2 reset the domain again.
The two resets can be asserted in any order and overlap in any way.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * -
     - ``rst_n`` alone
     - ``cfg_rst_n`` alone
   * - Blocks
     - Every block in flight is lost and every slot is free. The block
       counter returns to 0.
     - Blocks continue. A block that starts after the first ``cfg_clk`` edge
       that follows L1, and before ``CTRL`` is written, uses 16-QAM.
   * - LLR output
     - ``llr_tvalid`` falls, in mid-block too, so the sink sees a block cut
       without ``llr_tlast``.
     - Unaffected
   * - Samples
     - The beat count restarts at 0. If the source goes on with a cut block,
       that block ends with an early ``smp_tlast``, is dropped and sets
       ``TLAST_EARLY``.
     - Unaffected
   * - Channel link and weights
     - Sets in the link, in ``u_chan`` and in the weight unit are dropped, and
       both halves become invalid. Bin beats of a cut set that come after the
       reset set ``CHN_ORPHAN``.
     - Unaffected
   * - Registers
     - ``CTRL`` keeps its value. ``STATUS``, ``BLOCK``, ``WEIGHTS`` and
       ``STARTED`` read 0 from the first ``clk`` edge after L1.
     - ``CTRL`` returns to 0x1. ``STATUS``, ``BLOCK``, ``WEIGHTS`` and
       ``STARTED`` keep their values, and a ``STATUS`` clear under way may be
       cut short.
   * - AXI4-Lite
     - Unaffected
     - A transfer under way is dropped without a response, so the master must
       be reset with ``cfg_rst_n``.
   * - Pass-through
     - Words in the two stages and words offered until H2 are lost.
     - Unaffected

Where requests meet
-------------------

In the table below a block starts at the ``clk`` edge at which ``STARTED``
changes to it, and the cycle of the start is the one that ends at that edge.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Engine against framer or demapper on a bank port
     - They never meet. The engine uses the bank ports on phase 0 only, and
       the framer and demapper on phase 1 only.
   * - Engine read and engine write in one bank and cycle
     - Always different words, because of the pair order. An assertion in the
       engine checks it.
   * - Framer write and demapper read on phase 1
     - Always different words, because the framer fills one slot and the
       demapper drains another.
   * - Engine read and weight unit write on ``u_wgt``
     - They never meet. The engine reads on phase 0 and the weight unit writes
       on phase 1, and only into the pending half, which no block in the
       engine uses.
   * - Demapper write and LLR output read on ``u_llr0``, ``u_llr1``
     - They never meet. The demapper writes on phase 0 and the output reads on
       phase 1, and only words that the demapper has written.
   * - Channel beats against a set in ``u_chan``
     - ``chn_ready`` is low while a complete set waits in ``u_chan`` or the
       weight unit reads it, so link writes and weight reads never meet.
   * - A new set for an occupied pending half
     - It replaces the pending set only if its target is the same or
       earlier. Otherwise it waits in ``u_chan``.
   * - A set completes in the cycle in which a block starts
     - The block uses the set that was current before, or zero weights. The
       new set becomes pending and applies from the next block that starts at
       or after its target, with ``SET_LATE`` if that block is not the
       target. A block never starts in the cycle after a set completes, so a
       block that starts in any later cycle sees the new set.
   * - Grant of a waiting set and a block start
     - A grant is decided in the cycle before it takes effect. A block never
       starts in the cycle in which a grant takes effect or the cycle after,
       which can delay it by 2 cycles. A grant can be decided in the cycle of
       a start. The start then switches halves first, and the granted set is
       written into the half that is pending after the start.
   * - Header classification and a block start in one cycle
     - The header is classified in the cycle after it is taken. A block that
       starts in that cycle still counts as ``next``, so a set that names it
       applies at the earliest to the following block and sets
       ``SET_LATE``.
   * - ``CTRL`` write and a block start
     - A block takes ``MOD16`` as it stands in the cycle in which it starts.
       If ``STARTED`` changes to that block at the edge at which the write
       takes effect, the block used the old value. Every later block uses the
       new one.
   * - ``STATUS`` clear and a new event of the same bit
     - A write of 1 clears the bit at the first ``clk`` edge that follows the
       ``cfg_clk`` edge at which the write takes effect. A new event at that
       edge wins over the clear, and an event at any later edge sets the bit
       again, so no event is lost.
   * - AXI4-Lite read captured at the edge at which a write takes effect
     - The read returns the value from before the write.
   * - AXI4-Lite write address and write data
     - The order is free. Either can come first, or both in one cycle.
   * - ``rst_n`` and ``cfg_rst_n``
     - The order is free. Each domain follows its own reset.
