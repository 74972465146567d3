==============================================
r40 Full-Rank Hash: the 940 MHz Part Laid Out
==============================================

1. Run
======

The four way indexes of release 1.2 had rank 31 of 32 over GF(2), so half
of the index combinations could never occur. Commit 16cd370 changes way 3's
row seed from 0xC2B2AE35 to 0xCC9E2D51, which gives rank 32 (``make
check-hash``). The hash's XOR trees change, so the base was laid out again
from RTL by the unchanged flow, and the changed base and the next
stepping's revision were made from it by their unchanged scripts.

``make -j2 signoff-940 NUM_THREADS=8 SIGNOFF_FLAGS=--record`` ran in a
fresh clone of commit 16cd370 with an empty build folder, from 04:56 to
06:59 (123 minutes, status 0). It wrote the three configurations' figures
to ``runs/signoff.csv``. The release bars were not applied. CI
(``.ci/run``, empty ``HOME``) passed 13 targets on the same commit in 20
minutes beside it.

The table below gives the stages' times, from the build folder's file
times.

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
   * - Base, RTL to GDS (routing 05:09 to 05:48)
     - 04:56
     - 05:50
   * - Sign-off and own checks of the base
     - 05:50
     - 06:12
   * - Changed base
     - 05:50
     - 06:12
   * - Next stepping's revision and hand-off views
     - 06:13
     - 06:39
   * - Sign-off of both revisions, own checks, hash and reset checks
     - 06:39
     - 06:59

The changed base is shown below; ``layout_eco.png`` shows the next
stepping's revision.

.. image:: layout.png

2. Results
==========

Every configuration gave ``SIGNOFF PASS`` (``signoff_base.txt``,
``signoff_fix.txt``, ``signoff_eco.txt``), and every own check passed
(``own_checks.txt``). ``figures.txt`` (``scripts/release_figures.py``)
holds the slack, transition, power, goal and frozen items. The table below
compares the figures with release 1.2 (run r26), whose hash had rank 31.

.. list-table::
   :header-rows: 1

   * - Figure
     - Changed base, r26
     - Changed base, r40
     - Next stepping, r26
     - Next stepping, r40
   * - Setup at SS (ps)
     - +3.9
     - +5.0
     - +2.3
     - +4.0
   * - Hold at FF beyond the uncertainty (ps)
     - +6.4
     - +4.5
     - +0.6
     - +1.7
   * - Worst data transition at SS (ps)
     - 105.1
     - 118.7
     - 88.2
     - 89.9
   * - Clock-pin transition at TT (ps)
     - 41.9
     - 48.3
     - 41.8
     - 48.4
   * - Power in the workload (mW)
     - 38.97
     - 39.06
     - 39.07
     - 39.15
   * - Standard cells without taps and fill
     - 49,702
     - 49,950
     - 50,255
     - 50,490
   * - Cells added / resized by the revision's script
     - 7 / 0
     - 7 / 0
     - 553 / 20
     - 540 / 18
   * - Nets rerouted
     - 71
     - 67
     - 1,193
     - 1,160
   * - Idle power against full load
     - 4.8%
     - 4.85%
     - 4.8%
     - 4.84%

The base has 39,822 synthesized cells against 39,608. The next stepping's worst data pin is 0.13 ps inside its
90 ps limit, and the power goals of both revisions (within 0.1 mW of
release 1.1's 38.97 and 39.06 mW) pass with 0.01 mW to spare.

3. Not run
==========

The speed grade was not built. Its database (run r38) holds the old rows,
and its sign-off was not run.
