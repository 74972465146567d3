================================================================
r39 Release Run of Commit 843f851: make signoff, Release Bars
================================================================

1. Run
======

``make -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh
clone of commit 843f851 whose ``build/`` was an empty folder, from 19:08:17
to 22:00:01 UTC (171.7 minutes of wall time), ending with status 2, since
the grade's sign-off failed. It built the
base of release 1.1 from RTL to GDS, the changed base, the next stepping's
revision and the speed grade from its RTL, wrote the hand-off views of the
two revisions and of the grade, and ran ``signoff run --release`` on the
four configurations, every own check on the four final databases, and the
reset check on the patched RTL, the grade's RTL and both netlists.

The commit is the one that run r36 built in development: its grade ends
with one post-route round, and the second round of later commits is not in
it. The run was started as a candidate for release 2.0 before r36's
figures were in; r36 then showed six data pins over the transition limit,
so this run cannot release the grade. It does repeat the 940 MHz line
after the flow scripts gained variant settings, the die step, the routing
lock, the post-route script choice and the post-route settings of later
runs, and it signs off r36's database in full.

The routing sessions, from the build's lock log (``route.lock.log``):

.. list-table::
   :header-rows: 1

   * - Session
     - Start (UTC)
     - End (UTC)
     - Minutes
   * - Base, ``build/route``
     - 19:19:45
     - 19:54:32
     - 34.8
   * - Changed base, ``build/fix/change``
     - 20:06:43
     - 20:24:13
     - 17.5
   * - Next stepping, ``build/eco/repair``
     - 20:36:15
     - 20:56:39
     - 20.4
   * - Grade, ``build/grade/route``
     - 20:56:40
     - 21:25:22
     - 28.7
   * - Grade, ``build/grade/post_route``
     - 21:25:49
     - 21:36:40
     - 10.9

The grade's routing started one second after the next stepping's routing
session had ended, and no two sessions overlapped. Two development sessions
of runs r37 and r38 took the same lock from outside the build, from 19:54 to
20:06 and from 20:24 to 20:36, so the changed base and the next stepping
each waited about 12 minutes; the development runs and the CI run of
commit c2f7a0e shared the machine with this run, so its times are longer
than an idle machine's.

2. Verdicts
===========

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict, release bars applied
     - Checks
   * - ``sooke_ft`` (base of release 1.1)
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``sooke_ft_fix`` (changed base, release 1.2)
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``sooke_ft_eco`` (next stepping, release 1.2)
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``sooke_ft_1000`` (speed grade, r36's database)
     - SIGNOFF FAIL
     - 27 passed; failed: electrical, goals, record; not applicable:
       antenna, rebuilt, levels, faults

The ``record`` check of each 940 MHz configuration passed (21, 21 and 22
items): every recorded figure of runs r19, r23 and r24 repeated within its
tolerance, as in release 1.2's run r26. Setup at SS, TT and FF is +4.0,
+137.7 and +193.1 ps for the base, +3.9, +138.0 and +193.1 ps for the
changed base and +2.3, +138.3 and +193.5 ps for the next stepping; hold
+21.7, +15.3 and +6.5, +21.6, +15.3 and +6.4, and +12.0, +6.5 and +0.6 ps;
power 38.973, 38.974 and 39.068 mW, all as in r26. The own checks on the
three 940 MHz databases passed with r26's figures: floorplan and scan, 16
of 16 chains shifting (longest 539 flops), SLVT 4.35%, 4.35% and 4.39%,
hold buffers 1.57%, idle power 4.85%, 4.85% and 4.84% of full load; the
reset check passed on the patched RTL and the changed base's netlist.

``figures.txt`` (``scripts/release_figures.py``) holds the slack,
transition, power, goal, frozen and record items of the four runs,
``signoff_*.txt`` their check lines and ``own_checks.txt`` the own checks'
result lines.

3. The grade
============

The grade built here equals run r36's development database: the same six
data pins over the limit, worst ``_66465_/D`` at 93.5 ps at SS, and the
same power. ``electrical`` failed on those pins; ``goals`` failed on
standard-cell power, 29.54 mW against 29.0 mW; ``record`` gave an error,
since ``runs/signoff.csv`` holds no row of ``sooke_ft_1000`` (the rows of
the failing run r30 were taken out, and no passing run has recorded one).
Every other check passed, among them ``frozen`` (outline, pins and pin
order of the changed base), ``slack`` (36 of 36), ``clocks``, ``power``,
``equiv``, ``rtl``, ``gatesim``, ``bench``, ``coverage``, ``mutants``,
``drc``, ``lvs`` and ``ir`` (0.62% on VDD, 0.59% on VSS).

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed grade, r36's database
     - Changed base of release 1.2, this run
   * - Setup, func, SS / TT / FF (ps)
     - +9.3 / +158.4 / +223.7
     - +3.9 / +138.0 / +193.1
   * - Hold, func, SS / TT / FF (ps)
     - +19.4 / +10.1 / +3.7 (10 ps uncertainty)
     - +21.6 / +15.3 / +6.4 (5 ps)
   * - Setup, shift, SS / TT / FF (ps)
     - +2,421.5 / +2,579.3 / +2,648.7
     - +2,365.6 / +2,538.5 / +2,634.7
   * - Worst transition at SS
     - 93.5 ps, six data pins over 90 ps
     - 105.1 ps (limit 120 ps)
   * - ``clk`` tree at SS: levels, mean insertion, skew
     - see r38's report, the same tree
     - 12, 335.7 ps, 54.7 ps
   * - SLVT share, hold-buffer area
     - 4.14%, 1.84%
     - 4.35%, 1.57%
   * - Cells
     - 52,149
     - 49,702
   * - Standard-cell power, full load and idle (own check)
     - 29.54 mW in sign-off; own check 27.74 and 12.19 mW, idle 43.9%
     - 25.50 mW; own check 25.50 and 1.24 mW, idle 4.85%
   * - IR drop VDD / VSS
     - 0.62% / 0.59%
     - 1.02% / 1.01%

The own checks on the grade passed the floorplan and scan check (16 of 16
chains shifting, longest 550 flops), the cell mix and the reset check on
the grade's RTL and netlist with the directed case, and failed the
idle-power check: 12.19 mW of standard-cell power in the bench's idle
window (7,137 to 8,137 ns) against 27.74 mW at full load, 43.9% against the
15% limit. The macros drew 21.1 mW in that window against 52.1 mW at full
load, so either the block is not idle there at 1,000 MHz or a clock gate
stays open. No earlier run measured the grade's idle power, and the cause
has not been looked at.

4. Not checked
==============

The grade's hand-off views were written but not read back by a top. The
release bars could not pass on the grade at this commit, so release 2.0
is not released by this run.
