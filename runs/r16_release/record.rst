===========================================
r16 Release 1.0: make signoff, Release Bars
===========================================

1. Run
======

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit 2282188 whose ``build/`` was an empty folder. It built the base
from RTL to GDS, the ECO revision from the base's final database (repair
and routing, threshold swaps, fill and views), the hand-off views of both
revisions, ran ``signoff run --release`` on ``signoff/sooke_ft.toml`` and on
``signoff/sooke_ft_eco.toml``, and then every own check on both final
databases. It took 163.4 minutes (832 minutes of user time, 23.7 GB peak resident) of wall time and ended with status 0. For
its first 14 minutes, the CI run of the same commit (``.ci/run``, 13.5
minutes, passed) shared the machine.

Stage times, from the build folder's file times: base to GDS 59 minutes, the ECO revision 44 (its repair, routing and extraction about 40, threshold swaps and finish 4), the hand-off views 4, the sign-off runs 16 each, and the own checks of both revisions 24.

The layout of the ECO revision is shown below; ``layout_base.png`` shows
the base.

.. image:: layout.png

2. Verdicts
===========

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict, release bars applied
     - Checks
   * - ``sooke_ft``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``sooke_ft_eco``
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff_base.txt`` and ``signoff_eco.txt`` hold each run's check lines.
``figures.txt`` (written by ``figures.py`` from both runs' ``report.json``)
holds the slack and transition items per mode and corner, the goals, the
frozen items and the record comparison. ``own_checks.txt`` holds the own
checks' result lines, base first in each pair.

3. Figures
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup WNS func SS / TT / FF (ps)
     - +9.5 / +135.1 / +199.0
     - +3.5 / +134.5 / +196.6
   * - Hold WNS func SS / TT / FF (ps)
     - +18.5 / +12.5 / +5.6
     - +14.1 / +7.9 / +0.9
   * - Setup WNS shift SS / TT / FF (ps)
     - +2,393.6 / +2,559.7 / +2,651.2
     - +2,390.5 / +2,556.7 / +2,647.1
   * - Worst transition SS / TT / FF (ps)
     - 103.7 / 88.0 / 85.5
     - 87.9 / 77.1 / 72.7
   * - Cells added / resized
     - none
     - 523 / 28 (551, 3 of the resized are threshold swaps)
   * - SLVT share of cells
     - 4.81%
     - 4.82%
   * - Hold buffers, share of cell area
     - 1.42%
     - 1.41%
   * - Idle power, share of full load
     - 5.18%
     - 5.18%

Hold uncertainty is 5 ps in the base and 10 ps in the ECO revision; the
transition limit is 120 ps in the base and 90 ps in the ECO revision.

4. Against earlier runs
=======================

The base's final database gives the same stage summary as runs r11 and r13
(``build/finish/finish.txt`` compared line by line with the warm build's).
The ECO's repair stage gives the counts of trial P of run r15 (523 cells
added, 25 resized, 12 resizes taken back, 931 nets with changed pins).
The ECO's extracted parasitics after routing equal trial P's, header
aside, and its threshold-swap summary equals that of r15 line by line, so
run r16 repeats the figures that r15 recorded in ``runs/signoff.csv``; the
``record`` check passed on both configurations. The clock trees of the
ECO revision stay within 1 ps of the base's in insertion and skew at SS
and FF (``clock_tree.txt``), since their wires are kept.
