===================================================
r20 ECO Routing with the Unchanged Wires Kept, Trial
===================================================

1. Aim
======

The ECO's routing stage destroys the wire of every signal net and routes
them all again from their guides (49,991 nets in run r19, 49,895 in run
r18), because with the unchanged wires kept the router stopped on scan
pins without an access point (DRT-1231) in runs r11 and r14. The
closing notes of the sign-off command give a way that routed an ECO with
unchanged wires kept: destroy the wires of the nets that DRT-1231 names as
well, and run the router again. This run tried that way once more, on the
ECO of a base with the new clock tree, to compare the nets rerouted and the
result with the stage as it is.

2. Trial
========

``trial.patch`` (against the flow of release 1.0, unchanged since in these
files) adds a setting ``keep_signal_wires`` to the post-route stage: only
the nets whose pins changed lose their wires, and the stage writes
``placed.odb`` and ends before the detailed route. ``flow/route_changed.sh``
then runs ``flow/route_changed.tcl`` in sessions of their own from that
database (the scripts of run r14): a session that stops with DRT-1231 adds
the named pin's net to ``no_access.txt``, and the next session starts again
from ``placed.odb`` with that net's wire removed too, at most eight
sessions. ``run_trial.sh`` holds the commands (extraction, threshold swaps
and finish would follow). The start was the final database of run r18
(the base with ``BUFx4`` leaves), the only base available while r19's
stages ran; its ECO repair is the same stage with the same settings.

3. Result
=========

``router.txt`` holds the repair summary and the router's lines.

.. list-table::
   :header-rows: 1

   * - Item
     - Stage as it is (run r18, same base)
     - Trial
   * - Cells added / resized by the repair
     - 533 / 19
     - 533 / 19 (same repair)
   * - Nets with changed pins
     - 936
     - 936
   * - Signal nets whose wires were removed and routed (nets_rerouted)
     - 49,895
     - 958 in session 1 (959 in session 2)
   * - Signal wires kept
     - 0 (523 clock nets kept)
     - 49,895 and the 523 clock nets
   * - Detailed route
     - 0 DRC markers, about 40 minutes on 8 threads
     - session 1 (4 threads, machine shared with another run): passes 0 and
       1 with 4,240 and 438 violations in 30 minutes, stopped in pass 2
       with DRT-1231 on ``way[3].bank.entry_key[95]_reg/SI`` (net
       ``_07214_``); session 2, with that net's wire removed too (959 nets),
       stopped early in its pin access, see below

A first session (8 threads, about 5 minutes in, still in pin access) and
session 2 were stopped by a watch script of this run when the machine's
free memory fell under 10 GB beside another run's detailed router: each
router session holds about 20 GB, and two of them beside each other do
not fit in the machine's 47 GB (run r18 lost its ECO stage to the kernel's
out-of-memory killer that way). The release run r21 used the router for
most of the time that was left, so the trial went no further.

4. Conclusion
=============

The trial keeps 98% of the signal wires and routes a fiftieth of the nets,
but as in runs r11 and r14 the router stopped on a scan-input pin of a
``SDFHx1`` beside kept wires, here after 35 minutes. No session reached the
end of detailed routing, so the trial has no database, no timing and no
sign-off figure, and the ECO stage stays as it is (every signal net routed
again from its guide). The release 1.1 ECO revision is made that way; its
nets_rerouted is 49,991 (run r21, as r19).
