=================================================
r14 ECO Revision with only the Changed Nets Routed
=================================================

1. Aim
======

In r12 the ECO revision missed setup at SS by 24.8 ps and left 29 pins over
90 ps, because the post-route stage routes every net again, which slowed
the clock branches, and because the first repair sized its buffers without
wire (EST-0027). This run tried the stage the other way: repair, then a
detailed route of only the nets that the repair changed, with every other
wire kept, in a session of its own that starts again from the saved
database whenever the router stops, then extraction and a second repair
round on extracted parasitics. The scripts of the trial are in
``trial.patch`` (against commit 9d4d0f9). They were not committed to the
flow, because no trial reached the end of detailed routing.

2. Repair round
===============

The repair ran on the final database and SPEF of r11 (the same as r13)
with the ECO's margins (transition to 81 ps, hold 2 ps beyond the 10 ps
uncertainty, setup 0). ``repair_design`` found 355 pins over 81 ps and
inserted 516 buffers on 336 nets; hold repair added one buffer. Summary
(``repair_summary.txt``):

.. code-block:: text

   cells added                         517
   cells resized                        25
   resizes taken back                   12
   start cells moved                     0
   nets to route                      2629
   of them beside a change            1703
   wires removed                      1701

3. Router
=========

Each session read the repaired database with the changed nets' wires
removed and their global-route guides in place (51,808 nets with guides),
on 6 threads (4 in the third), and needed about 20 GB. Each stopped with
DRT-1231 on a pin of a scan flop (``router.txt``):

.. list-table::
   :header-rows: 1

   * - Session
     - Nets to route
     - Stopped at
     - Pin
   * - 1
     - 2,657
     - first pass, after 20%, about 5 minutes in
     - ``response.buffer[6][50]_reg/SE``, no changed cell within 2.6 um
   * - 2, with that net's wire removed
     - 2,670
     - third pass, at 80% (396 markers), 29 minutes in
     - ``board.counters[39]_reg/SE``, beside an added buffer in the next row
   * - 3, with all 731 scan-enable nets' wires removed
     - 3,283
     - third pass, at 40%, 43 minutes in
     - ``learn.buffer[3][128]_reg/SI``

The first two pins are the two on which the r11 trial of the same idea
stopped. That trial retried in the same session, and the 335 markers that
it then kept through 64 passes were those of the stopped pass: the router's
state after DRT-1231 is not usable, which is why each session here starts
again from the saved database.

``pin_access`` alone, run on the base's final database and on the
repaired one, gave every signal pin of every standard cell a preferred
access point (0 missing on both). The stops therefore come from the
router's later passes, which rip up kept nets beside a marker, and not
from the pin access step. Scan-enable and scan-in pins of ``SDFHx1`` were
the only pins named.

A fourth trial, with every signal wire removed and only the 932 clock nets'
wires kept (so that the clock branches keep their delay), was still in its
first pass when this record was written, and its result is not part of
this run.

4. Result and what is left
==========================

No trial reached the end of detailed routing, so this run has no database,
no timing and no sign-off figure. The ECO revision stays as r12 built it
(setup -24.8 ps at SS, 29 pins over 90 ps), which r13 repeated exactly.
Each stop cost 5 to 43 minutes, so routing session by session until no pin
is named is not a stage that fits a release run at this size. Ways not yet
tried: keep the clock nets' wires and route every signal net again (the
fourth trial); place new cells with padding beside scan flops; or, as the
kit notes describe, hold the kept nets as special wires in a scratch
session from the DEF and splice the new wiring into the database.
