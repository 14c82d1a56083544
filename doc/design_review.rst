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

Release 1.2 review
------------------

Release 1.2 sends an LLR of -32 as -31 and is made as a metal-only ECO on
release 1.1's routed database. Its plan got the same review, aimed at cases in
which the change gives a wrong result or cannot pass its own sign-off,
``fde-eco`` (``signoff/fde_eco.toml``). The files and make targets named
in this table are found at release 1.2's commit 7084cf6.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - E1
     - serious
     - ``fde-eco`` runs from the project's root, where the locked testbench
       reads ``tests/cases/link`` by a fixed path. Those are release 1.1's
       vectors, with 7,319 lanes of -32 in 16-QAM and 3,633 in QPSK, so the
       patched RTL fails bench, gate simulation, mutants and coverage at the
       first such beat. Patched vectors written there instead would break
       release 1.1's bench and ``make cases-unchanged``.
     - The patched copy in ``build/eco/src`` holds its own vectors, written
       by the patched model. Its testbench differs from ``tb/fde_tb.sv``
       only in the path of its five ``$readmemh`` calls.
     - ``make eco-bench`` in CI. ``fde-eco`` runs bench and gate simulation
       on the patched RTL, the netlist resynthesized from it and the ECO's
       final netlist, and its fault ``release_1_1_database``, which puts release
       1.1's database in place of the ECO's, must fail gate simulation.
       ``make eco-count`` (7,319 and 3,633 lanes of -32 before, 0 after) and
       ``make eco-count-selftest``. The same bench failed every run on the
       unpatched RTL, first with ``BENCH FAIL workload: block 0 (pool 0,
       weights 1, 16-QAM): beat 0 is fbe40f04f6e0f41f, expected
       fbe40f04f6e1f41f (cycle 3241)``.
   * - E2
     - serious
     - Run R6's incremental reroute stopped with ``DRT-1231`` on the scan
       enable pin of a register 70 um from the change, on a net that the
       change had not touched. A full reroute instead would route every
       signal net where the change touches 96, renew every metal mask and
       move hold at FF (+4.6 ps) by up to 7 ps.
     - Only the nets whose pins change are routed. A scratch session holds
       every other net as special wiring and routes the rest, globally and
       then in detail, and only their wires are spliced back into the DEF
       (``flow/eco_llr_route.tcl``, ``flow/eco_llr_hold.py``).
     - Goal ``nets_rerouted`` of ``fde-eco``, at most 96 (8 lanes of 6 lane
       nets, 4 new nets and 2 tie nets) plus the nets in
       ``eco/pin_access_nets.txt``, which lists none. The ``[frozen]`` table
       of ``fde-eco``. ``flow/eco_llr_nets.py`` reports the changed nets and
       layers in every run.
   * - E3
     - medium
     - A database written after extraction in the same session carries the
       wires that extraction rewrote across the design. It fails the frozen
       layers and the count of rerouted nets and can add DRC errors. The
       flow's finish stage writes before it extracts for the same reason.
     - The edit session writes the database and DEF, and the route runs in
       a scratch session. ``flow/eco_llr_finish.tcl`` writes the final
       database straight from the spliced DEF, and extraction runs in a
       session of its own (``flow/extract.tcl``).
     - ``frozen``, ``routing`` and ``drc`` of ``fde-eco``
   * - E4
     - medium
     - The ECO starts from a rebuild of release 1.1. At the Makefile's former
       default of 4 threads, against release 1.1's 12, placement can differ.
       Every frozen item then passes against the rebuild although the result
       is no longer metal-only against release 1.1's masks.
     - ``NUM_THREADS`` defaults to 12, so ``make signoff`` alone rebuilds
       release 1.1 as released. ``flow/eco_llr.tcl`` stops unless the
       start's cells, masters, places and orientations hash to
       ``runs/r9_fingerprint.txt``, which ``make eco-fingerprint`` writes
       from release 1.1's database.
     - ``make eco-fingerprint-selftest``, which moves one cell of a copy by
       one site and requires the ECO to stop with ``the start is not release
       1.1``. In run R10 the rebuilt release 1.1 matched the fingerprint and
       its DEF equalled R9's byte for byte
   * - E5
     - low
     - The patched model sends -32 as -31, so its own round-trip check, which
       draws LLRs from -32 to 31, fails. The hand-off would put the
       unpatched ``model/`` beside release 1.1's views. ``runs/signoff.csv``
       has no ``fde-eco`` rows, so the first full run fails ``record``.
     - The patch takes the round-trip check to -31 to 31 and adds a check of
       the symmetric range with a planted fault of its own. The ECO's
       hand-off goes to ``build/eco/handoff`` with the patched model.
       ``fde-eco`` is recorded once in ``runs/signoff.csv`` with
       ``--record``.
     - ``make eco-model`` in CI, ``make eco-handoff-check`` on the ECO's
       views, and ``record`` of ``fde-eco``: run R10's first pass failed it
       for want of rows, the rows were written from R10's database, and the
       second pass and ``--release`` passed it

Release 2.0 review
------------------

Release 2.0 keeps the function, ports and memories of release 1.2. It recovers
cell area in the complex multipliers, registers the write network's selects,
carries release 1.2's LLR range into the RTL and sets a smaller outline from
the recovered netlist. Its plan got the same review, aimed at cases in which
the change gives a wrong result, misses a budget or cannot sign off.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - A1
     - serious
     - The engine uses the bank ports on phase 0 only (``L`` = 10), and the
       top level drops an engine write that comes on phase 1. One register
       stage added in the multiplier makes ``L`` = 11, so every engine write
       is lost, pass 1 reads its input unchanged and every LLR is wrong. The
       engine's assertion compares reads with words in flight only, so it
       stays silent. The plan also costed the stage as a cycle in every pass,
       where it costs two cycles once a block.
     - ``L`` must stay even. The plan moved it to 12. The design keeps
       ``L`` = 10 instead, with a third multiplier stage that only holds the
       result, so no stage is added and the block time and latency do not
       change. An assertion in ``fde_engine`` requires every engine bank
       write to fall on phase 0.
     - The phase assertion and ``make phase-selftest`` (``L`` = 11 in a copy,
       every bench run stops at the assertion). The bench's bit-exact runs in
       the release run R14, with ``bench_block_cycles`` 512 and
       ``bench_latency_cycles`` 640 as before.
   * - A2
     - serious
     - The plan locked the die area at 30,600 um² before the netlist existed.
       The north memories stand flush on the 2.16 um grid, so the core height
       moves in steps of eight rows, and at the aspect ratio's 1% edge 578
       rows already give 30,897 um². Booth rows in four products were
       expected to save about 690 um², which on 570 rows is 47.7%
       utilization, over the 47% edge, and on 578 rows a die over the goal.
       The release could never sign off.
     - The die-area goal is locked at release 2.0's RTL freeze from the
       routed area, at 46% utilization and 1.25:1 on a legal row count (594
       rows less a multiple of 8). Until then the locked goal is a die no
       larger than release 1.1's.
     - The locked window of 26,950 to 27,230 um², which admits 538 rows
       only, and the release run R14: a die of 27,090 um² and 45.23%
       utilization at sign-off. ``make check-floorplan`` holds the rows and
       the placed utilization in CI.
   * - A3
     - medium
     - Release 1.1's worst path starts at the stage-8 token's pass bit and
       reaches about 120 multiplexer inputs through one AO21 and two chained
       ``BUFx5``. A copy of the token register has the same inputs, so
       synthesis merges it back, and the one AO21 would still drive every
       load.
     - The write network's selects are decoded from the stage-7 token and
       registered once per write lane, 24 flops kept through synthesis.
     - The 24 copies that synthesis counts (``24 registered write-select
       bits``). The worst setup path at SS of the release run R14 (+49.4 ps)
       runs through the factor's Booth decode, not the write selects.
   * - A4
     - medium
     - A weight of -2048 - 2048j makes a factor sum of -4096, so the
       three-product form needs 13-bit sums, seven Booth rows for ``k2`` and
       ``k3`` and 38 factor bits a multiplier, not the plan's widths. A
       multiplier synthesized alone maps to 11,677 cells against about 6,900
       in the flat netlist, because it is mapped against its own longest
       path, so it cannot compare the two forms.
     - Both forms are in the RTL (``CMUL_PRODUCTS``), with 13-bit sums and
       seven rows, formed in the first stage so that the factor register
       keeps 24 bits. The forms are judged by the multipliers' lines in the
       flat netlist's size report and by placed slack at SS.
     - ``make cmul-test`` (every factor pair, both forms, both shifts,
       samples over the full 17-bit range, the -2048 - 2048j weight) and
       ``make cmul-test-selftest``, both in CI. The size report by unit in
       the specification. The four-product form in the release run R14.
   * - A5
     - low
     - ``runs/signoff.csv`` holds release 1.1's figures (die 32,905.6 um²),
       and ``record`` allows 2%. A clean ``make signoff`` at the release
       commit would fail ``record``, as the first passes of runs R9 and R10
       did.
     - Release 2.0's figures are recorded with ``--record`` from a full run
       and committed, and the release run is made from an empty build folder
       at that commit.
     - Release 2.0's figures recorded with ``--record`` from run R13 and
       committed as df52e55, with no ``record`` row left pending. The release
       run R14 at that commit passed ``record`` and ``--release``.
   * - A6
     - low
     - Once the locked limits change, ``make signoff`` of an earlier
       release's commit beside the new lock fails ``lock``, and with the new
       file copied in it fails ``goals``.
     - An earlier release is rebuilt by make to its fingerprint and
       hand-off, and its sign-off is repeated only against the limits that
       its own commit holds.
     - The rebuild instructions for releases 1.0 to 1.2 in
       ``doc/releases.rst``. The release run R14 passed ``lock`` against the
       current lock at release 2.0's commit.

The multiplier's unit test found one more fault, in the released design
rather than in the plan. Releases 1.0 to 1.2 truncated the multiplier's
shifted sum to 24 bits before saturating, so a weight of -2048 - 2048j times a
butterfly output of -32768 - 32768j gave -32768 instead of +32767 in the
imaginary part, and -32768 + 32768j did the same in the real part. The model
was right, and no bench vector reaches the case. The Booth multiplier keeps
the whole 30-bit sum, and ``make cmul-test`` covers the case in both forms
(specification, section Butterfly).

Release 3.0 review
------------------

Release 3.0 is a 1.2 GHz speed grade of release 2.0 on the same outline, with
the same function, ports, memories and cycle counts. Its plan registers the
multipliers' Booth selects, splits or copies the other failing selects,
copies the reset synchronizer's second stage, takes the pass-through's first
stage off its clock gate and adds SLVT on the paths that remain. The plan got
the same review, aimed at cases in which the change gives a wrong result at a
port or a memory, misses a budget or cannot sign off. Release 3.1 changes
only the threshold's rounding addition and the flow, so the findings stand,
and the figures below come from its run R25.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 28 26

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - G1
     - serious
     - The plan moved reset to the input of the output registers and let the
       reset fanout be pipelined. ``chn_ready``, ``llr_tvalid`` and
       ``pt_out_valid`` are gated by the domain reset after their registers.
       With reset at the register's input, ``chn_ready`` stays high for the
       first cycle of reset, so a channel beat is taken by a link in reset
       and lost, and ``llr_tvalid`` offers a beat. A pipelined reset moves
       entry and release by a cycle, and the four-cycle minimum reset has no
       spare edge.
     - Reset keeps its timing at every port. The synchronizer's second stage
       is copied per load group (eight copies, kept and counted by
       synthesis), each cleared exactly as the original, and the gating
       after the output registers reads its local copy. There is no reset
       pipeline.
     - The bench's reset runs (``reset_core``, ``reset_cfg``, ``reset_min``
       with two seeds) bit-exact with the interface's first-transfer table
       unchanged, and ``make xcheck``, in run R25. The three
       outputs at 0.833 ns: +14.8 ps at worst for every output port after
       placement in R18, and none failing at sign-off in R25.
   * - G2
     - serious
     - Every memory port is shared by phase, and the top level drops an
       access on the wrong one. The demapper writes the LLR memories on
       phase 0, so one stage added in its write-data path puts every write on
       phase 1, where it is dropped while ``words_written`` still advances,
       and the output sends stale words. Only the engine had a phase
       assertion.
     - No stage is added in any memory path. The select copies come before
       any stage, and the demapper's half select moves across an existing
       stage register. The framer's bank writes, the demapper's bank reads
       and LLR writes, and the weight unit's weight writes each have a phase
       assertion.
     - ``make phase-selftest``: one more register at each unit's memory port
       in a copy of the RTL, and every failing bench run stops at that
       unit's assertion (five copies, in CI, 12 of 12 runs each on the
       frozen RTL). The bench's block and latency figures stay 512 and 640
       cycles (run R25).
   * - G3
     - medium
     - The plan held power at TT to 1.2 times release 2.0's 68.80 mW,
       82.6 mW. Leakage (1.10 mW, 1.03 mW of it in the SRAMs) does not
       scale, so the scaled design alone is 82.3 mW, and the select flops,
       the ungated pass-through stage and SLVT leakage do not fit in the
       0.3 mW left.
     - The target is at most 84.0 mW: 1.2 times the dynamic power, the
       leakage as it is, and 1.7 mW for the grade's own additions.
     - Sign-off's power at TT, split by ``make power-groups``. The first
       full pass, run R20, gave 84.13 mW, 0.13 mW over. The clock stage then
       dropped the tree builder's dummy loads (clock tree 5.54 to 5.00 mW),
       and release 3.0's release run R22 gave 83.61 mW, under the goal,
       which the locked limits now hold (``runs/r21_release.rst``). Run R25
       gave 83.41 mW.
   * - G4
     - medium
     - The integration notes split the 3% per rail between the block
       (1.57% and 1.60% in release 2.0) and the chip's grid. At 1.2 times the
       current the block's own drop reaches about 1.9% and the chip's about
       1.7%, 3.6% together, while the locked 3% still passes the block alone.
     - The block's grid is strengthened until its own drop stays at most
       1.6% per rail, and the integration notes give the current per rail at
       1.2 GHz and the share left for the chip.
     - Sign-off's IR drop per rail with the scaled memory powers in the
       run R25: 1.30% on VDD and 1.34% on VSS.
   * - G5
     - low
     - The plan's triage took slack at 1.0 GHz less 167 ps, which holds for
       ``clk`` captures but not for ``cfg_clk`` paths (less 334 ps), and
       claimed no ``cfg_clk`` endpoint within 400 ps. Its table also counted
       693 of 697 endpoints.
     - The table was rebuilt from release 2.0's layout timed at 0.833 and
       1.666 ns: 697 endpoints, -33.2 ns, worst -117.6 ps, and the worst
       ``cfg_clk`` endpoint at +239.4 ps.
     - Release 2.0's routed layout timed at 0.833 ns by unit, which gave
       the same 697 endpoints, and the placed timing by unit before and
       after the RTL changes (runs R15 to R18), which every stage report
       now gives (``flow/report.tcl``), and ``cfg_clk`` setup at +281.7 ps
       in run R25.
   * - G6
     - low
     - The plan let the pass-through's first stage sit behind a gate whose
       enable has the whole cycle. That enable would come from a registered
       valid, so the data would need a third register, against the fixed
       two cycles.
     - The first stage has no clock gate. It loads through a hold
       multiplexer on ``pt_in_valid``, so the delay stays two cycles.
     - The bench's pass-through check of the two-cycle delay in every run,
       and the stage's input path, the worst setup path of release 3.0's
       run R22 at +9.6 ps. In run R25 it keeps +51.1 ps, because the clock
       and route stages repair it 20 ps beyond its budget.
