===================================================
r38 Speed Grade: Second Round with Resized Cells Freed
===================================================

1. Aim
======

Commit 0b4db9a: r36's database, then the second post-route round
(``post_route_2``) with ``grade/settings/post_route_2.tcl``, in which a cell
that the repair resizes is freed and legalized with the new cells while
every other cell stays locked. Finish took the second round's result. The
sign-off command then ran ``frozen``, ``slack``, ``electrical``, ``power``,
``clocks`` and ``goals`` (``signoff.txt``; ``figures.txt`` from
``scripts/signoff_figures.py``), and the own clock tree report
(``clock_tree.txt``) and cell-mix check (``cell_mix.txt``) ran on the final
database.

2. Flow
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Other
   * - Clock tree (r36)
     - +8.1
     - +15.9 / +4.0
     - 575 clock buffers
   * - First post-route round (r36)
     - +9.3
     - +19.4 / +4.0
     - 6 transition misses
   * - Second round, resized cells freed
     - +15.0
     - +19.4 / +4.2
     - 3 cells added, 29 resized, none taken back, 3 start cells moved,
       110 nets routed, 0 DRC markers, 1 transition miss
   * - Finish
     - +15.0
     - +19.4 / +3.6
     - 52,152 cells, 7,527.2 um2

3. Sign-off probe
=================

* ``frozen`` passed (outline, pins and pin order of the changed base).
* ``slack`` passed all 36 items: setup +15.0 ps at SS, +158.2 ps at TT and
  +223.9 ps at FF; hold +19.4, +10.1 and +3.9 ps at SS, TT and FF with the
  10 ps uncertainty; the shift mode's setup +2,421.5 ps at SS. The same in
  the shift mode.
* ``clocks`` and ``power`` passed. No clock pin is over 90 ps: the worst is
  a centre buffer's input, 82.3 ps at TT and 84.1 ps at FF.
* ``electrical`` failed at SS on one data pin, ``load_slew31078/A``, 91.4 ps
  against 90 ps. The pin is the far end of a long wire from ``wire31079``
  (a BUFx6f of the placement repair with two loads), and neither
  post-route round mended it on its own timing.
* ``goals`` failed: standard-cell power 29.542 mW (43.878 mW with 14.336 mW
  of macros) against 29.0 mW. Clock 6.32 mW, combinational 11.59 mW,
  sequential 11.63 mW. Three other goals gave errors, because the probe did
  not run the bench and the size check that measure their figures.

Own checks: ``clk`` has 9 buffer levels to the deepest register, 291.1 ps
of mean insertion and 69.1 ps of register skew at SS (plan: 8, 250, 40);
``axi_clk`` 11 levels. SLVT 4.19% of 52,152 cells, hold buffers 1.84% of
the cell area (1,895 buffers).

4. Finding
==========

Every clock pin now meets the transition limit, and the grade meets
1,000 MHz with more setup margin than any earlier run. Two items stay open,
both listed in ``tb/pending``: one data pin 1.4 ps over the limit, for
which a scripted ECO on the routed database is the next step, and the power
goal, 0.54 mW over. The designed tree draws 6.32 mW against r32's 5.84 mW.
By the per-instance table of the ``power`` check, the gates, the buffers
in their place and behind them and the branch buffers draw 0.77 mW in r38
(20 gates, 31 gate buffers, 11 free-region buffers, 16 branch buffers)
against 0.34 mW in r32 (11 gates, 13 gate buffers, 2 free-region buffers),
and the padding 0.22 mW against 0.15 mW. The 84 ps transition target gave
back only 0.21 mW of combinational power. Letting a larger gate cell drive
the middle buffers, in place of an ``ICGx1`` and a BUFx24, would take a
cell and a level out of every region.
