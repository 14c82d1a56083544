T2: the route stage's hold estimate against extraction, by endpoint class
=========================================================================

Run R7 ended with 4,988 hold buffers and a worst hold slack of +7.3 ps at FF,
against the ECO stage's target of +2 ps. The route stage had repaired hold on
global-route parasitics with a 15 ps margin and 23 ps and 30 ps of hold
uncertainty at the memory and input register clock pins, because in run R6
the estimate at a chain head had been 28 ps off the extracted figure.
``flow/hold_classes.tcl`` measures that difference at every endpoint, so that
each class can take its own margin.

Method
------

The script times R7's ``5_grt.odb`` with the route stage's setup and the
global routes stored in it (``estimate_parasitics -global_routing``), and
``6_final.odb`` with its extracted SPEF, one corner and mode per session. Both
read the constraints with no flow margin and no extra uncertainty. With the
route stage's own margins the estimate session reproduced R7's
``5_grt.hold.rpt`` path for path. The two databases differ only by fill, so
every endpoint is compared. Func and shift agree within 0.03 ps at every
endpoint, because the period does not enter a hold check.

.. code-block:: text

   cd /work/main && FLOW_BUILD=<R7 build>/fde openroad -exit -no_init -threads 4 flow/hold_classes.tcl

Result
------

Extracted minus estimated hold slack at FF, in ps. A negative figure means
the estimate was optimistic.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Mean
     - Std. dev.
     - 1st percentile
     - Worst
     - Worst endpoint
   * - Memory inputs
     - 1,090
     - +0.4
     - 9.0
     - -14.2
     - -17.0
     - ``u_bank2.u_macro/waddr_in[3]``
   * - Scan inputs (shift paths)
     - 6,563
     - -0.9
     - 1.8
     - -7.3
     - -29.9
     - ``u_engine.g_cmul[1].u_cmul.im_high[8]_reg/SI``
   * - Port paths
     - 777
     - -0.1
     - 5.5
     - -14.8
     - -27.2
     - ``scan_out[22]``
   * - Other endpoints
     - 6,127
     - -1.1
     - 4.2
     - -12.6
     - -26.4
     - ``u_weight.u_cg_setup.u_icg/ENA``

Within 40 ps of the margin, where repair acts, the 1st percentile and worst
were -5.0 and -18.7 ps at the shift paths, -11.6 and -13.7 ps at the memories,
-8.9 and -12.6 ps at other endpoints, and -4.9 and -5.1 ps at the port paths.
The 24 chain heads were -15.9 ps on average and -29.9 ps at worst: the
estimate gives their long input wires about twice the extracted capacitance
(19.95 fF against 10.85 fF on ``scan_in[12]``). The whole tree arrives about
22 ps earlier after extraction, launch and capture together, so on most paths
the clock shift cancels. The exception is ``u_llr0``, whose clock moved 39.5
ps against 22.9 ps at its launching registers, in the safe direction.

On the shift paths, 1,452 hold buffers sit on links between scan flops:

.. list-table::
   :header-rows: 1

   * - Link
     - Links
     - With buffers
     - Buffers
     - Mean skew (ps)
     - Slack without the link's buffers (ps)
   * - Same clock leaf
     - 5,822
     - 384
     - 671
     - 0.7
     - +16.0
   * - Other leaf, same clock gates
     - 295
     - 102
     - 143
     - 4.6
     - +11.7
   * - Across clock gates
     - 422
     - 320
     - 582
     - 17.6
     - +0.6
   * - From a ``scan_in`` port
     - 24
     - 16
     - 56
     - 25.0
     - not taken

The 582 buffers on links across clock gates were needed. Of the rest, 537
came at the route stage on links into input registers, whose 30 ps of extra
uncertainty also applied to their ``SI`` pins, and 317 went on same-leaf links
whose slack without them was +11 to +14 ps, under the 15 ps margin.

Fix
---

The route stage now repairs with a 10 ps margin, and adds 2 ps at the port
paths through the flow's port margin, 5 ps of hold uncertainty at the memory
clock pins and 25 ps at the chain heads' clock pins. The clock tree stage
repairs with 5 ps. The chains run from the latest clock leaf to the earliest,
so that a link across clock gates launches no earlier than it captures.

Not checked
-----------

Only FF was measured. The margins come from R7's layout, whose tree and
placement differ from the next run's. A global route run afresh in the
measurement session gave other routes (worst difference 4.8 ps per endpoint)
and means within 0.4 ps.
