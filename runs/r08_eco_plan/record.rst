=================================
r08 ECO Plan on the r06 Database
=================================

1. Run
======

``make report-eco-plan PLAN_DB=... PLAN_SPEF=...`` ran ``scripts/eco_plan.tcl``
on the routed database of r06 and the SPEF that sign-off extracted from it,
with the next stepping's functional-mode SDC (hold uncertainty 10 ps,
maximum transition 90 ps, made from ``constraints/func.sdc`` by its patch in
``eco/``). It ran one OpenROAD session for SS and then one for FF, on 4
threads, in about a minute. Every figure below is from the r06 database. The
base will be rebuilt before the ECO runs, so the plan must be run again on
that database, and its counts will move.

.. code-block:: text

   ECO plan, mode func, corner FF
   paths with negative slack                   2
   endpoints with negative slack               2
   worst slack                              -0.4 ps
   total negative slack                     -0.6 ps
   delay of one hold buffer                 13.7 ps (median of 1457)
   pins over 90 ps                            35
   nets with a pin over 90 ps                  9

The table below sets the figures of r06 under the base limits, from its
sign-off run, against the same database under the ECO limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base limits (r06 sign-off)
     - ECO limits (this plan)
   * - Hold WNS at SS / FF (ps)
     - +15.6 / +4.6
     - +10.6 / -0.4
   * - Hold endpoints failing at FF
     - 0
     - 2
   * - Pins over the transition limit at SS
     - 18 (120 ps)
     - 160 (90 ps)
   * - Nets with such pins at SS
     - 2
     - 68 (8 of them clock nets)

The summaries of both corners are in ``plan_SS.txt`` and ``plan_FF.txt``.
``slew_SS.txt`` holds the nets over 100 ps and the clock nets at SS, and
``hold_FF.txt`` the 30 endpoints of least hold slack at FF and the failing
ones by net.

2. Hold
=======

Hold fails only at FF, on two scan inputs and by less than half a
picosecond. ``way[0].bank.entry_word[32]_reg/SI`` is fed from
``update.wb_word[31]_reg`` through ``hold24573`` (-0.43 ps), and
``update.written_key[64]_reg/SI`` directly from
``update.written_key[79]_reg/QN`` (-0.17 ps). The worst slacks of +10.6 ps
at SS and -0.4 ps at FF are those of the r06 sign-off run (+15.6 ps and +4.6
ps) less the added 5 ps. The table below gives the endpoints by hold slack.

.. list-table::
   :header-rows: 1

   * - Hold slack (ps)
     - SS
     - FF
   * - Below 0
     - 0
     - 2
   * - 0 to 2
     - 0
     - 3
   * - 2 to 5
     - 0
     - 57
   * - 5 to 10
     - 0
     - 879
   * - Worst
     - +10.6
     - -0.4

The margin of the repair sets the size of the hold fix. At FF, 941 endpoints
lie under 10 ps (822 scan inputs, 109 data inputs, 9 macro inputs and one
port), each on a net of its own, so a repair to the flow's 10 ps hold margin
would add about 941 delay cells. A margin of 5 ps covers 62 endpoints, and
every one of them has at least 412 ps of setup slack at SS.

3. Transition
=============

At SS, 160 pins on 68 nets are over 90 ps. The 18 pins over 120 ps are the
two nets of r06, ``net25279`` (159.3 ps, 13 pins) and ``net19144`` (141.5
ps, 5 pins). The nine nets over the limit at FF are among those of SS. The
table below splits the SS nets by the fix that they need.

.. list-table::
   :header-rows: 1

   * - Nets at SS
     - Nets
     - Pins over 90 ps
     - Fix
   * - Driver output over 90 ps (7 of them ``SDFHx1`` outputs)
     - 18
     - 55
     - Larger driver
   * - Driver output under 90 ps, long wire
     - 42
     - 90
     - One buffer, two on the nets over 120 ps
   * - SRAM clock branches (``sram_clk_*``)
     - 8
     - 15
     - None by cell

Each SRAM clock branch drives both clock pins of a counter bank (25 fF each)
from a ``BUFx12`` of the tree, whose own output is at 51 to 75 ps, and the
pins reach 93 to 119 ps at SS. The clock-tree buffers are frozen, so only a
reroute of these nets on wider or higher layers can bring them under the
limit, and it is not known whether that is enough.

4. Estimate
===========

A signal net over the limit takes one resize or one buffer, and two where a
pin is over 120 ps. A hold endpoint takes one delay cell for each 13.7 ps of
its shortfall (the median delay of the hold buffers of r06 at FF), and
endpoints on one net share the cells. The table below gives the estimate
against the 1,500 instances that the ECO may add or resize.

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
   * - Transition, 60 signal nets
     - 62
   * - Hold at a margin of 0 ps
     - 2
   * - Total at a margin of 0 ps
     - 64
   * - Total at a margin of 5 ps
     - 124
   * - Total at a margin of 10 ps
     - 1,003

5. Order
========

Transitions are fixed first, because a resized driver or a new buffer moves
the arrival at every load and so the hold slack behind it. Drivers whose own
output is over the limit are resized, long wires are split by one buffer,
and the SRAM clock branches are rerouted. Note that the flow keeps ``SDF*``
out of repair, so the seven scan flops would get a buffer rather than a
larger flop unless the ECO allows their larger sizes. Hold is then measured
again and repaired with a small margin, preferring a resize of a driver that
serves several failing endpoints at once. At r06 no startpoint launches more
than one failing endpoint. The ECO configuration keeps the placement of the
base, so a driver can be resized in place but not moved without an exception
in its ``[frozen]`` table.

6. Not checked
==============

The shift mode was not counted. Its SDC reads cleanly, but with the kit's
clock-gate view OpenSTA passes no rising edge through a gate held open, so
the registers behind the gates go untimed in that mode (596 hold buffers lay
on a timed path there, against 1,457 in the functional mode). The functional mode times the scan inputs' hold as
well, and r06 gave equal hold slack in both modes. The TT corner, setup and
the SLVT and hold-buffer shares under the ECO were not run. No fix was
tried, so the cell counts rest only on the rules of section 4.
