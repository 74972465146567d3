===========================================
r21 Release 1.1: make signoff, Release Bars
===========================================

1. Run
======

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone
of commit aaade45 whose ``build/`` was an empty folder. It built the base
from RTL to GDS, the ECO revision from the base's final database (repair
and routing, threshold swaps, fill and views), the hand-off views of both
revisions, and then ran ``signoff run --release`` on
``signoff/sooke_ft.toml`` and on ``signoff/sooke_ft_eco.toml`` and every own
check on both final databases side by side. It took 120.2 minutes of
wall time (745 minutes of user time) and ended with status 0. Stage times,
from the build folder's file times: base to GDS 56.5 minutes, the ECO
revision 38.3, the hand-off views 1.5, the two sign-off runs 17.5 side by
side, and the own checks of both revisions 24.4 beside them.

The CI run of the same commit (``.ci/run`` in another fresh clone, with an
empty ``HOME``) passed in 12.5 minutes and shared the machine with the
first 13 minutes of this run. For its first 28 minutes, the trial of run
r20 shared it too.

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
holds the slack and transition items per mode and corner, the clock-pin
transition, the power figures, the goals, the frozen items and the record
comparison. ``own_checks.txt`` holds the own checks' result lines, and
``breakdown_base.txt`` and ``breakdown_eco.txt`` the power breakdown of
each revision.

3. Release 1.1 against release 1.0
==================================

Release 1.0 is run r16 (commit 2282188); its power breakdown is in the
record of run r17, which ran the same script on the same database.

Standard-cell power in the workload (mW, TT, base revision,
``make report-power-breakdown``):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0
     - Release 1.1
   * - Clock tree buffers
     - 8.940 (925 cells)
     - 5.223 (516 cells)
   * - Clock dummy loads
     - 0.306 (637 cells)
     - 0 (none)
   * - Clock gates
     - 0.007
     - 0.007
   * - Registers, clock pins
     - 7.735
     - 7.747
   * - Registers, data, scan and outputs
     - 2.982
     - 3.020
   * - Logic
     - 3.079
     - 3.082
   * - Repair buffers
     - 6.172
     - 6.166
   * - Hold buffers
     - 0.235
     - 0.258
   * - Standard cells
     - 29.456
     - 25.502
   * - Sign-off ``power_mw``, base / ECO
     - 42.93 / 43.00
     - 38.97 / 39.06

Clock trees (``clk``; ``clock_tree.txt``, ``clock_tree_structure.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Tree buffers (area)
     - 871 (202.9 um2), 42 of them the SRAM chains
     - 484 (83.4 um2), 42 of them the SRAM chains
   * - Dummy loads
     - 628 (48.8 um2)
     - none
   * - Leaf nets, registers per leaf net mean / maximum
     - 703, 11.5 / 15
     - 354, 22.8 / 24
   * - Levels to the deepest register, with the gates; mean
     - 13; 10.3
     - 13; 10.3
   * - Buffer levels to the deepest register
     - 12
     - 12
   * - Register insertion mean, SS / FF (ps)
     - 338.2 / 203.3
     - 335.7 / 199.2
   * - Register skew, SS / FF (ps)
     - 52.4 / 39.8
     - 54.9 / 32.9
   * - Register clock-pin transition at worst, SS / TT (ps)
     - 24.4 / not reported
     - 57.4 / 41.9
   * - Routed tree wire
     - 15,077 um
     - 14,365 um

Timing, cells and ECO (sign-off figures; hold uncertainty 5 ps in the base,
10 ps in the ECO revision):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 base
     - Release 1.1 base
     - Release 1.0 ECO
     - Release 1.1 ECO
   * - Setup WNS func SS / TT / FF (ps)
     - +9.5 / +135.1 / +199.0
     - +4.0 / +137.7 / +193.1
     - +3.5 / +134.5 / +196.6
     - +9.7 / +139.7 / +194.0
   * - Hold WNS func SS / TT / FF (ps)
     - +18.5 / +12.5 / +5.6
     - +21.7 / +15.3 / +6.5
     - +14.1 / +7.9 / +0.9
     - +17.5 / +9.4 / +1.8
   * - Setup WNS shift SS / TT / FF (ps)
     - +2,393.6 / +2,559.7 / +2,651.2
     - +2,384.9 / +2,549.6 / +2,643.0
     - +2,390.5 / +2,556.7 / +2,647.1
     - +2,385.8 / +2,551.2 / +2,644.1
   * - Worst transition SS (ps)
     - 103.7
     - 105.1
     - 87.9
     - 89.0
   * - Standard cells
     - 50,691
     - 49,695
     - 51,214
     - 50,246
   * - Cell area (um2)
     - 7,381.8
     - 7,209.2
     - 7,432.4
     - 7,261.7
   * - ECO cells: added / resized (threshold swaps among them)
     - -
     - -
     - 523 / 28 (3)
     - 551 / 22 (4)
   * - Signal nets routed again by the ECO (nets_rerouted)
     - -
     - -
     - 49,921 (r16's repair summary)
     - 49,991

4. Against earlier runs
=======================

Every sign-off figure of both revisions equals run r19's (``figures.txt``
compared item by item with the same script's output for r19, record lines
aside), so the ``record`` check passed on both configurations against the
figures that r19 wrote to ``runs/signoff.csv``. The base's power breakdown
and clock tree report equal r19's line by line, and the ECO's repair
summary equals r19's. The ECO revision's power breakdown
(``breakdown_eco.txt``) gives 25.585 mW of standard cells: its 551 added
cells raise the repair buffers to 6.284 mW. The CI run of this commit
passed (``ci: 7 passed, 0 failed``).
