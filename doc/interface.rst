Grassland-FDE interface
=======================

This document gives what you see at the ports and registers of ``fde``. The
arithmetic behind the data is in ``doc/spec.rst``.

Clocks and resets
-----------------

================  ===  =========================================================
Port              Dir  Description
================  ===  =========================================================
``clk``           in   Core clock, 1.0 GHz
``cfg_clk``       in   Configuration clock, ``clk`` divided by 2 outside the
                       block, rising edges aligned with ``clk``
``rst_n``         in   Core reset, active low, sampled on ``clk``
``cfg_rst_n``     in   Configuration reset, active low, sampled on ``cfg_clk``
================  ===  =========================================================

Each reset enters a two-stage synchronizer in its own domain and resets the
domain's registers synchronously. ``rst_n`` must stay low for at least 4
``clk`` cycles and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles. The two
may be asserted in any order and overlap in any way.

A reset of ``clk`` alone clears the framer, engine, weight unit, control,
demapper, LLR output and pass-through. Every block in flight is lost, both
weight halves become invalid, and the block counter returns to 0. The
registers keep their values, and status reads return the cleared state.

A reset of ``cfg_clk`` alone returns every register to its reset value. The
sticky status bits belong to the core and keep their values. Blocks in flight
continue, and blocks that start later use the reset value of ``CTRL``.

A domain is in reset from the first rising edge of its clock that samples
its reset low until the second rising edge that samples it high. No port
accepts a transfer while the logic behind it is in reset: ``smp_tready``,
``chn_ready``, ``llr_tvalid`` and ``pt_out_valid`` are low while the core is
in reset, and ``axil_awready``, ``axil_wready``, ``axil_arready``,
``axil_bvalid`` and ``axil_rvalid`` are low while the configuration domain is
in reset.

Samples
-------

AXI4-Stream slave on ``clk``.

==================  ===  ====================================================
Port                Dir  Description
==================  ===  ====================================================
``smp_tdata[63:0]`` in   Two samples: I0 in 11:0, Q0 in 27:16, I1 in 43:32,
                         Q1 in 59:48. Other bits are ignored.
``smp_tvalid``      in   Beat valid
``smp_tready``      out  Beat accepted when high with ``smp_tvalid``
``smp_tlast``       in   Last beat of a block (beat 159)
==================  ===  ====================================================

A block is 160 beats. Beats 0 to 31 carry the cyclic prefix and are dropped.
Beat ``32 + j`` carries samples ``2j`` and ``2j + 1``. The port takes at most
one beat every two cycles. While a source holds ``smp_tvalid`` high,
``smp_tready`` is high on alternate cycles and a block arrives in 320 cycles.
``smp_tready`` also stays low while no slot is free.

If ``smp_tlast`` arrives before beat 159, the partial block is dropped without
a number, the beat count restarts with the next beat, and ``TLAST_EARLY`` is
set. If beat 159 arrives without ``smp_tlast``, the block is dropped, every
beat through the next one with ``smp_tlast`` is dropped, and ``TLAST_MISSING``
is set.

Channel link
------------

Valid/ready link on ``clk``.

==================  ===  ====================================================
Port                Dir  Description
==================  ===  ====================================================
``chn_data[63:0]``  in   Header or two bins
``chn_valid``       in   Beat valid
``chn_ready``       out  Beat accepted when high with ``chn_valid``
``chn_hdr``         in   The beat is a header
==================  ===  ====================================================

A set is a header beat followed by 128 bin beats. A header carries the noise
variance in 31:0, the target block number in 47:32 and the LLR scale in 59:48;
bits 63:60 are ignored. Bin beat ``j`` carries bin ``2j`` (I in 15:0, Q in
31:16) and bin ``2j + 1`` (I in 47:32, Q in 63:48). The link takes at most one
beat every two cycles, and is held off while the weight unit reads ``u_chan``
or while a set waits there.

A bin beat that arrives when a header is expected is dropped and sets
``CHN_ORPHAN``. A header that arrives before a set's 128 bin beats ends that set
unused, sets ``CHN_CUT`` and starts a new set.

LLR output
----------

AXI4-Stream master on ``clk``.

==================  ===  ====================================================
Port                Dir  Description
==================  ===  ====================================================
``llr_tdata[63:0]`` out  Eight LLRs, lane ``j`` in bits ``8j + 7`` to ``8j``
``llr_tvalid``      out  Beat valid
``llr_tready``      in   Sink ready
``llr_tlast``       out  Last beat of a block
==================  ===  ====================================================

A 16-QAM block is 128 beats and a QPSK block is 64 beats. Blocks leave in
arrival order.

Configuration
-------------

AXI4-Lite slave on ``cfg_clk``, 12-bit byte address, 32-bit data.
``axil_awaddr[11:0]``, ``axil_awvalid``, ``axil_awready``,
``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_wvalid``, ``axil_wready``,
``axil_bresp[1:0]``, ``axil_bvalid``, ``axil_bready``, ``axil_araddr[11:0]``,
``axil_arvalid``, ``axil_arready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``,
``axil_rvalid`` and ``axil_rready``. Every response is OKAY. An address that no
register uses reads 0 and ignores writes.

Pass-through
------------

======================  ===  ===============================================
Port                    Dir  Description
======================  ===  ===============================================
``pt_in_data[127:0]``   in   Second-antenna samples
``pt_in_valid``         in   Valid
``pt_out_data[127:0]``  out  ``pt_in_data`` two ``clk`` cycles later while
                             valid, else held
``pt_out_valid``        out  ``pt_in_valid`` two ``clk`` cycles later
======================  ===  ===============================================

Scan
----

``scan_en`` (in), ``scan_in[23:0]`` (in) and ``scan_out[23:0]`` (out). In
functional operation ``scan_en`` is 0.

Registers
---------

=======  ================  ====  ================================================
Offset   Name              Type  Fields
=======  ================  ====  ================================================
0x000    ``ID``            RO    0x46444531
0x004    ``CTRL``          RW    bit 0 ``MOD16``: 1 for 16-QAM, 0 for QPSK (reset
                                 1)
0x008    ``STATUS``        W1C   bit 0 ``NO_WEIGHTS``, 1 ``SET_LATE``, 2
                                 ``SET_REJECTED``, 3 ``TLAST_EARLY``, 4
                                 ``TLAST_MISSING``, 5 ``CHN_ORPHAN``, 6
                                 ``CHN_CUT``
0x00C    ``BLOCK``         RO    bits 15:0 number of the next block to arrive
0x010    ``WEIGHTS``       RO    bit 0 current valid, 1 pending valid, 2 weight
                                 unit busy, 3 set waiting in ``u_chan`` (from
                                 its last bin beat until its computation
                                 starts), 4 current half, 31:16 pending target
                                 (for a passed target, the block it applies at)
0x014    ``CONFIG``        RO    bits 3:0 ``WEIGHT_CYCLES``
0x018    ``STARTED``       RO    bits 15:0 number of the last block that started
                                 its first pass, bit 16 set once a block has
                                 started since reset
=======  ================  ====  ================================================
