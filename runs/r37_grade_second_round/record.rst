==============================================
r37 Speed Grade: Second Post-Route Round, Kept
==============================================

1. Aim
======

Run r36 left six data pins 1.4 to 3.5 ps over the 90 ps limit after the
post-route repair. This run added a second round of the same repair
(``eco/repair_changed.tcl``, stage ``post_route_2``) on r36's repaired,
routed and extracted database, with the same settings, and finish took
its result.

2. Results
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the round
     - After the round
   * - Setup WNS at SS / hold WNS at SS and FF (ps)
     - +9.3 / +19.4, +4.0
     - +13.1 / +19.5, +4.1
   * - Transition misses on the repair's own timing
     - 6
     - 1
   * - Cells added / resized / resizes taken back
     -
     - 3 / 26 / 3
   * - Nets routed, DRC markers
     -
     - 101, 0
   * - Transition misses, extracted
     - 6, worst 93.5 ps
     - 6, worst 92.9 ps

The round met the misses on its own timing, but took back three resizes
that overlapped a locked neighbour, as the grade's post-route settings keep
every start cell in place. ``place24964/Y`` (92.9 ps) and
``load_slew31078/A`` (91.4 ps) did not change, and the net of ``_66110_``
fell from 93.5 to 90.6 ps. No sign-off ran on this database.

3. Finding
==========

In the second round a resized cell is freed and legalized with the new
cells (``keep_start_cells`` 0, ``grade/settings/post_route_2.tcl``), while
every other cell stays locked. That is the next run.
