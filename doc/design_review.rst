Grassland-FDE design review
===========================

The plan was reviewed before design work, by reviewers who saw only the
requirements and the plan, and again after a second reading of the plan. Each
finding below is a case that the plan got wrong, the fix that the design
carries, and the test or run that covers it. Bench runs are named by their
``+test=`` argument in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R1
     - serious
     - A source sends sample beats back to back while the engine runs. Every
       bank write port is busy on alternate cycles, so a second beat finds no
       port and a third overruns the input register. The channel link has
       the same fault, because ``u_chan`` writes one bin a cycle and a beat
       carries two.
     - Both inputs take at most one beat every two cycles behind a two-entry
       skid buffer, and ready falls on alternate cycles during a burst.
     - ``test=backtoback``
   * - R2
     - serious
     - ``rst_n`` arrives while the weight unit is mid-update. Its clock gate
       closes at once, so gated counters keep stale values and the next set
       resumes from them. At power-up the same registers stay unknown.
     - Every clock-gate enable is ORed with its domain's reset. The minimum
       reset length covers the synchronizer, the gate and the reset
       pipeline.
     - ``test=reset_min``, ``test=reset_core``, ``test=reset_cfg``,
       ``test=noweights``, four-state simulation
   * - R3
     - serious
     - The first block after reset, or after a reset during an update,
       starts before any set is complete and uses unwritten or half-old
       weights.
     - Each weight half has a valid bit. A block with no valid set gets zero
       weights and threshold, so its LLRs are erasures with normal framing,
       and ``NO_WEIGHTS`` is set.
     - ``test=noweights``
   * - R4
     - serious
     - The modulation changes while a block is half demapped and three
       blocks wait in LLR memory, so a 32-word block leaves as 16 words.
     - A descriptor per slot, latched at the block's first pass, sets the
       demapper's mode, the beat count and ``llr_tlast``.
     - ``test=modchange``
   * - R5
     - serious
     - After a core-only reset the block counter restarts at 0 while the
       estimator targets block 20,002, so a set waits about 20,000 blocks. A
       wrapped target near 65,535 applies early.
     - 16-bit counter, readable. Targets compare modulo 2^16: up to 64 ahead
       wait, a passed target applies at the next block with ``SET_LATE``,
       anything else is rejected with ``SET_REJECTED``.
     - ``test=headers``
   * - R6
     - medium
     - The plan's rule of no read within L + 2 cycles of the previous pass's
       write costs 14 bubbles at the last pass boundary, not 2.
     - A read may follow the write by one cycle. The pair orders of the
       specification meet that rule with no bubble at six boundaries and
       ``max(0, L - 14)`` cycles at the last.
     - ``make model`` (pair orders and bubbles), the pass scoreboard
       assertion in ``fde_engine``, ``FIGURE block_cycles``
   * - R7
     - low
     - The latency table counted 96 output beats after the last write, but
       symbols 56 to 63 come from the last four pairs of pass 7, so 100
       beats remain, plus 2 cycles of LLR read and output register.
     - Table corrected to 643 cycles at L = 16.
     - ``FIGURE latency_cycles`` against the goal of 700
   * - R8
     - medium
     - QPSK gives 16 LLRs a demapper read. Writing them as half a word of a
       memory without a write mask destroys the other half. The weight
       memory has the same limit.
     - LLR and weight words are assembled whole. QPSK packs 16 symbols a
       word and 16 words a block.
     - ``test=qpsk``, ``test=workload``
   * - R9
     - serious
     - With the LLR memories against the east edge and all their pins on
       the west face, the east bank pair cannot stand beside the engine
       without covering ``u_llr1``'s 512 data pins.
     - A demapper column of at least 20 um lies between the east bank pair
       and the LLR memories. No macro stands in front of another's pin face.
     - ``make check-floorplan`` in CI, the placement run record
   * - R10
     - medium
     - 16 chains of 400 hold 6,400 flops, and the plan expects 6,000 to 6,500
       flops, one chain of which is ``cfg_clk``.
     - 24 chains, re-derived from the first synthesis, at most 360 flops
       each.
     - ``make check-floorplan`` (chains), the scan shift simulation
   * - R11
     - not a fault
     - A set that finishes just after its block's first pass waits up to one
       block period, so from the last bin to use it can exceed 2,100 cycles.
     - Kept. The requirement's range is the ready time of a set, and that is
       the lead a header must give. A late set is the error case of R5.
     - ``test=headers`` (ready time and a set that misses its block by one
       cycle)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - S1
     - serious
     - With ``WEIGHT_CYCLES`` of 4 and a set every 3 blocks naming a block 4
       ahead, each new set replaces the pending one before its block
       starts, so every block is erased although every set was ready in
       time.
     - A new header replaces a complete pending set only if it names the
       same or an earlier block. Otherwise its bins wait in ``u_chan`` and
       its weights are computed once the pending set has been taken.
     - ``test=headers``
   * - S2
     - serious
     - A core reset in mid-block while the radio keeps sending leaves the
       framer counting from the middle of a block, so every later block is
       cut in the wrong place with no status.
     - ``smp_tlast`` before beat 159 drops the partial block and restarts
       the count. A missing ``smp_tlast`` at beat 159 drops beats through
       the next ``smp_tlast``. Both set a status bit.
     - ``test=framing``, ``test=reset_core``
