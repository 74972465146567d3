=================================================================
r25 Next-Stepping Revision from the Changed Base, All Nets Routed
=================================================================

1. Aim
======

The next stepping's revision of release 1.2 may be routed the way the
changed base was routed (only the changed nets, run r24) or the way
release 1.1 routed it (every signal net again from its guide). This run
made the revision the second way, to compare the two and keep the one that
signs off with the smaller change.

2. Run
======

``make eco ECO_ROUTE=all NUM_THREADS=8`` ran in a second checkout of commit
b169372 with the equivalence reference of commit bc284ec, whose build
folder held copies of the base and changed base of run r23. The repair
stage is the base's post-route stage, as in release 1.1, with the same
repair as run r24.

.. code-block:: text

   cells added                         553
   cells resized                        18
   resizes taken back                   12
   start cells moved                     0
   nets with changed pins              946
   nets routed                       49997
   clock nets kept                     523
   DRC markers                           0
   after setup WNS SS                  5.8 ps
   after hold WNS SS                  15.6 ps
   after setup WNS FF                195.0 ps
   after hold WNS FF                   1.8 ps
   after slew violations                 7

The router took 30.9 minutes on 8 threads, with 15,910, 1,406, 808, 28, 4,
4 and 0 markers after its seven passes, against 17.5 minutes and five
passes in run r24. The threshold swaps mended the seven transition misses
with three swaps.

3. Comparison
=============

The table below compares the two ways from the stages' own reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Changed nets (r24)
     - All nets (this run)
   * - Cells added / resized before the swaps
     - 553 / 18
     - 553 / 18
   * - Threshold swaps
     - 2
     - 3
   * - Nets routed by the stage
     - 1,017
     - 49,997
   * - Detailed route time
     - 17.5 min
     - 30.9 min
   * - Setup at SS, hold at FF (ps, finish stage)
     - +2.3, +0.6
     - +5.8, +1.8

4. Sign-off
===========

``signoff run signoff/sooke_ft_eco.toml -j 12`` in the same checkout, after
the release run r26 had ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 646 s
   SIGNOFF PASS sooke_ft_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The table below sets its figures beside those of run r24.

.. list-table::
   :header-rows: 1

   * - Figure
     - Changed nets (r24)
     - All nets (this run)
   * - Cells added / resized (eco_cells)
     - 553 / 20 (573)
     - 553 / 21 (574)
   * - nets_rerouted
     - 1,193
     - 38,597
   * - Setup at SS / TT / FF (ps)
     - +2.3 / +138.3 / +193.5
     - +5.4 / +140.6 / +195.7
   * - Hold at SS / TT / FF, 10 ps uncertainty (ps)
     - +12.0 / +6.5 / +0.6
     - +15.6 / +8.2 / +1.8
   * - Worst transition at SS / FF (ps, limit 90)
     - 88.2 / 75.2
     - 89.8 / 74.6
   * - Power in the workload (mW)
     - 39.07
     - 39.05

Sign-off counts 38,597 nets rerouted, fewer than the 49,997 that the stage
routed, because the router laid many nets again exactly as before. Both
ways sign off. Routing only the changed nets changes 1,193 nets and one
cell fewer, so it is kept (``ECO_ROUTE = changed``, the default), and it
took 13 minutes less. Routing every net gives 1.2 ps more hold at FF and
3.1 ps more setup at SS; the kept way's +0.6 ps of hold at FF is listed
open in the README.
