T1: the flow's timing against sign-off's
========================================

Run R5 read hold +3.4 ps at FF in sign-off, on ``scan_in[15]`` to the first
flop of chain 15, while the flow's ECO stage had read +6.0 ps on the same
routed database. The ECO stage's targets only mean what they say if the flow
times the layout as sign-off does, so the 2.6 ps were traced on copies of R5's
routed and final databases, with the scripts of this commit.

Cause
-----

Sign-off extracts once and times each corner in an OpenSTA session of its
own. The constraints measure every port budget from the register whose clock
arrival is nearest the mean (``at_mean_arrival``), and they pick that register
when they are read. Two things in the flow's session moved that choice:

* The ECO stage read the constraints before the SPEF, so the reference
  register was picked from clock arrivals without wire parasitics.
* With both corners loaded, ``at_mean_arrival`` picks the register nearest
  the mean at both corners at once, where sign-off picks the one nearest at
  the corner it times. At FF the flow's two-corner session took
  ``eng_wr_data[202]_reg/CLK`` (151.9 ps), and sign-off
  ``llr_tdata[25]_reg/CLK`` (151.2 ps).

Neither the RC rules nor the derates differ. The flow now sets the cut
resistances that sign-off sets before extraction (``flow_extract``). On R5's
database the SPEF came out byte for byte equal to sign-off's
``parasitics/SS.spef`` except for its date, both with and without them. The
flop library was the one other difference. The kit's clock gate carries a
condition on ``ENA`` and ``SE`` on its clock arcs, so with ``scan_en`` tied to
1 in mode ``shift`` OpenSTA passes no clock edge through it and leaves the
gated registers untimed. Sign-off times them with the condition removed, and
``flow/time.tcl`` reads a copy of the library without it.

Fix
---

``flow/time.tcl`` times one corner and one mode in a session of its own, with
the SPEF of ``flow_extract`` read before the constraints, and
``flow/time.sh`` runs the four sessions side by side. The ECO stage times
every round with them, and its repair session loads only the corner it
repairs and reads the SPEF before the constraints. The finish stage runs the
same timing on the final database (``reports/6_final.time.*``). The stage
reports written with both corners loaded (``*.summary.txt``) remain
estimates.

Result
------

On R5's final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, R5 ECO session
     - Two corners, SPEF first
     - ``flow/time.sh``
     - Sign-off, R5
   * - Setup ``clk``, SS, ``func``
     - +18.1 ps
     -
     - +18.13 ps
     - +18.1 ps
   * - Setup ``cfg_clk``, SS, ``func``
     -
     -
     - +587.91 ps
     - +587.9 ps
   * - Hold, FF, ``func``
     - +6.0 ps
     - +4.09 ps
     - +3.36 ps
     - +3.4 ps
   * - Hold, FF, ``shift``
     -
     -
     - +3.36 ps
     - +3.4 ps

``flow/time.sh`` and sign-off agree to the report's last digit, on the same
paths::

   hold             func   fast      3.36 ps  scan_in[15] -> u_engine.g_cmul[1].u_cmul.ri_high[1]_reg/SI
   setup_clk        func   slow     18.13 ps  u_engine.factor[51]_reg/QN -> u_engine.g_cmul[2].u_cmul.rr_low[20]_reg/D

Before the library copy, the ``shift`` session at FF read +14.85 ps on
``axil_rdata[13]_reg`` to ``axil_rdata[7]_reg``, because the gated registers,
``ri_high[1]_reg`` among them, were untimed. TT is not timed by the flow.
