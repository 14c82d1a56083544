R3 and R4: input-register hold margin, and the first ``make signoff``
=====================================================================

Run R2 missed hold by 0.8 ps at FF on one scan input path, ``scan_in[15]`` to
``u_engine.g_cmul[1].u_cmul.rr_high[13]_reg/SI``, in both modes. The flow's
global-route estimate of the same path read +2.3 ps: extraction moved an input
register's clock against the register that sets the port delays, as it had
moved the memories' clocks in R1. The route stage now repairs hold with 15 ps
more uncertainty at the clock pins of every register that an input reaches
as well as at the memory clock pins (commit 334eb98). Run R3 was that flow on
R2's clock tree database; its full ``signoff`` run passed every check but
``slack``, which failed only because the two hold rows it closed were still
in ``signoff/pending``.

Run R4 is ``make signoff`` on a clean checkout of commit 334eb98 (RTL of
commit 4696683), with ``build/`` linked to an empty cache folder, on 8
threads: synthesis to GDS, the hand-off views, the full ``signoff`` run in
``func`` and ``shift`` at SS, TT and FF, and the project's own checks. It
took 76 minutes, 41 of them in the route stage. Its layout equals R3's in
every figure below.

::

  PASS  slack        36 of 36 items passed, 95 s
  PASS  corners      11 of 11 items passed, 98 s
  PASS  lvs          7 of 7 items passed, 140 s
  PASS  equiv        6 of 6 items passed, 240 s
  PASS  coverage     3 of 3 items passed, 288 s
  PASS  routing      6 of 6 items passed, 437 s
  PASS  power        4 of 4 items passed, 538 s
  PASS  drc          3 of 3 items passed, 659 s
  PASS  gatesim      24 of 24 items passed, 700 s
  PASS  mutants      2 of 2 items passed, 725 s
  PASS  ir           2 of 2 items passed, 738 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same run, each followed by its self-test,
which failed on its planted fault as it should:

::

  scan_sim: 24 chains, longest 282 flops, shifting 629 cycles at 10.0 ns
  scan_sim: 0 failures                                    (build/fde/6_final.v)
  FAIL chain  5 on clk     listed 282 flops, not inverted, but shifts through 188, not inverted
  PASS handshakes    0 in every cycle while their domain was in reset
  xcheck: 0 failures
  FAIL axil_bvalid   unknown in 397 of 401 cycles, first at cycle 11
  PASS outline                core 192.40 x 153.90 um, 1.250:1 (1.25:1 within 1%)
  PASS utilization            45.9% without scan and taps, 45% to 50% (placed 47.5%)
  PASS pin_sides              618 of 618 signal pins on their side
  PASS pin_slew_clk           54.1 ps at most at register, memory and clock gate clock pins, plan 60 ps at SS
  PASS skew_clk               73.5 ps at register and memory clock pins, plan 100 ps
  PASS balance                mean insertion delays 275.9 and 302.1 ps differ by 26.2 ps, plan 30 ps
  FAIL pin_slew_clk           171.2 ps at most at register, memory and clock gate clock pins, plan 60 ps at SS
  slvt_share: 0 of 71855 standard cells are SLVT, 0.0% (at most 25%)
  slvt_share: 20592 of 61777 standard cells are SLVT, 33.3% (at most 25%)

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3 and R4
   * - Setup slack, SS
     - +35.4 ps
     - +35.3 ps
   * - Hold slack, FF
     - -0.8 ps, 1 endpoint
     - +8.6 ps
   * - Placed cells
     - 71,081
     - 71,855
   * - Cell area
     - 8,748 um2
     - 8,805 um2
   * - Power, TT
     - not recorded here
     - 73.3 mW, 53.6 of it in the SRAMs
   * - Static IR drop
     - 1.67%
     - 1.67%
   * - Clock skew, ``clk``, SS / TT / FF
     - not run
     - 73.5 / 52.7 / 41.4 ps
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The only miss left is outside sign-off's limits: 71,855 placed cells against
the planned 47,000 (``signoff/pending``). 8,057 of them are hold buffers,
and run C1 traced most of those to the scan chains.
