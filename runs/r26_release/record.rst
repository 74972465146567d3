===========================================
r26 Release 1.2: make signoff, Release Bars
===========================================

1. Run
======

``make -j2 signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh
clone of commit bc284ec whose ``build/`` was an empty folder. It built the
base of release 1.1 from RTL to GDS, the changed base from the base's final
database, the next stepping's revision from the changed base, and the
hand-off views of the changed base and the next stepping's revision. It ran
``signoff run --release`` on ``signoff/sooke_ft.toml``,
``signoff/sooke_ft_fix.toml`` and ``signoff/sooke_ft_eco.toml``, every own
check on the three final databases, and the reset check on the patched RTL
and on the changed base's netlist. It took 120.4 minutes of wall time and
ended with status 0.

The table below gives the stages' times, from the build folder's file times.

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Minutes
   * - Base of release 1.1, RTL to GDS
     - 07:19
     - 08:11
     - 52.2
   * - Sign-off and own checks of the base, beside the revisions' build
     - 08:11
     - 08:31
     - 19.2
   * - Changed base (change, routing, finish)
     - 08:12
     - 08:32
     - 19.5
   * - Next stepping's revision (repair and routing, swaps, finish)
     - 08:33
     - 08:57
     - 23.4
   * - Hand-off views of both revisions
     - 08:33
     - 08:58
     - beside the above
   * - Sign-off of both revisions, own checks and reset check, side by side
     - 08:58
     - 09:20
     - 20.8

The CI run of the same commit (``.ci/run`` in another fresh clone, with an
empty ``HOME``) passed in 16.2 minutes (``ci: 8 passed, 0 failed``) and
shared the machine with this run from 07:37 to 07:53. The trial of run r25
shared it until 07:41.

The layout of the changed base is shown below; ``layout_eco.png`` shows
the next stepping's revision.

.. image:: layout.png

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
   * - ``sooke_ft_fix`` (changed base)
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - ``sooke_ft_eco`` (next stepping)
     - SIGNOFF PASS
     - 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff_base.txt``, ``signoff_fix.txt`` and ``signoff_eco.txt`` hold each
run's check lines. ``figures.txt`` (written by ``figures.py`` from the three
runs' ``report.json``) holds the slack and transition items per mode and
corner, the clock-pin transition, the power figures, the goals, the frozen
items and the record comparison, in which every figure of each
configuration equals its recorded value from runs r19, r23 and r24.
``own_checks.txt`` holds the own checks' result lines (the floorplan
check printed "all floorplan and scan checks passed" for each database),
``breakdown_*.txt`` the power breakdown of each database and
``clock_tree_*.txt`` the clock-tree report of each.

3. Release 1.2 against release 1.1
==================================

Release 1.1 is run r21 (commit aaade45). Its base is rebuilt unchanged
here, and its sign-off figures repeat r21's. The table below compares the
revisions that tape out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.1 (r21)
     - Changed base, 1.2
     - Next stepping, 1.1 (r21)
     - Next stepping, 1.2
   * - Start database
     - RTL
     - base of 1.1
     - base of 1.1
     - changed base
   * - Cells added / removed / resized
     -
     - 7 / 0 / 0
     - 551 / 0 / 22
     - 553 / 0 / 20
   * - nets_rerouted
     -
     - 71
     - 49,991
     - 1,193
   * - Setup, func, SS / TT / FF (ps)
     - +4.0 / +137.7 / +193.1
     - +3.9 / +138.0 / +193.1
     - +9.7 / +139.7 / +194.0
     - +2.3 / +138.3 / +193.5
   * - Hold, func, SS / TT / FF (ps)
     - +21.7 / +15.3 / +6.5
     - +21.6 / +15.3 / +6.4
     - +17.5 / +9.4 / +1.8
     - +12.0 / +6.5 / +0.6
   * - Setup, shift, SS / TT / FF (ps)
     - +2,384.9 / +2,549.6 / +2,643.0
     - +2,365.6 / +2,538.5 / +2,634.7
     - +2,385.8 / +2,551.2 / +2,644.1
     - +2,366.0 / +2,539.1 / +2,635.4
   * - Worst transition, SS / TT / FF (ps)
     - 105.1 / 93.4 / 90.0
     - 105.1 / 93.4 / 90.0
     - 89.0 / 78.7 / 77.6
     - 88.2 / 77.9 / 75.2
   * - Worst clock-pin transition, TT (ps)
     - 41.9
     - 41.9
     - 42.8
     - 41.8
   * - Power in the workload (mW)
     - 38.97
     - 38.97
     - 39.06
     - 39.07
   * - Standard cells in the workload (mW)
     - 25.50
     - 25.50
     - 25.59 (25.585)
     - 25.60 (25.598)
   * - Idle power, share of full load
     - 4.8%
     - 4.8%
     - 4.8%
     - 4.8%
   * - IR drop VDD / VSS
     - 1.02% / 1.01%
     - 1.02% / 1.01%
     - 1.02% / 1.01%
     - 1.03% / 1.01%
   * - Clock tree of ``clk``: tree cells, levels to the deepest register
     - 488, 13
     - 488, 13
     - 488 (frozen), 13
     - 488, 13
   * - ``clk`` insertion mean SS / FF, skew SS / FF (ps)
     - 335.7 / 199.2, 54.9 / 32.9
     - 335.7 / 199.3, 54.7 / 32.9
     - not reported in r21
     - 335.3 / 199.0, 55.0 / 33.1
   * - ``clk`` tree wire (um)
     - 14,365.0
     - 14,369.5
     - not reported in r21
     - 14,366.7
   * - Cells, cell area (um2)
     - 49,695, 7,209.2
     - 49,702, 7,210.2
     - 50,246, 7,261.7
     - 50,255, 7,262.8

The shift mode's setup from ``rst_n`` lost about 19 ps, since the reset's
input buffer now also drives the new inverter. The clock tree's cells,
places and sinks are unchanged (``frozen``, 0 changes), but its routed wire
grew by 4.5 um in the changed base: the router moved a few clock wires next
to the changed nets while it cleared its markers, and the insertion moved
by 0.1 ps. The next stepping's hold at FF is 1.2 ps thinner than in release
1.1. Release 1.1's figures of its next stepping come from its record (run
r21), which reported no clock-tree table for that revision.

4. Not checked
==============

The base of release 1.1 was signed off here again, but it no longer tapes
out, and its hand-off views were not written. The trial of run r25 (every
signal net routed) is not part of this run.
