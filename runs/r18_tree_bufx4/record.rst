=====================================================
r18 Base with BUFx4 Leaves on 60 um Clusters (t2 Tree)
=====================================================

1. Run
======

The base flow from the r11 placement database (the stages before the tree
are unchanged since release 1.0, so their stamps held) through the tree,
routing and finish, with the t2 tree of r17 (commit 3ec4767:
``BUFx4`` leaves on clusters of up to 24 registers within 60 um, ``BUFx4``
to ``BUFx12`` on the branches, no dummy loads), on 8 threads with
``make finish``. The own checks (``check-power``, ``report-power-breakdown``,
``report-clock-tree``) and ``signoff run signoff/sooke_ft.toml`` (without the
release bars) ran on the result.

The route stage stopped the first time: the timing repair at global route
took out a buffer as its first move, and the incremental global router
stopped with GRT-0228 (an edge's usage of 65,534 against 3,300, a count
below zero). Routing the design repair's buffers in an incremental session
of their own before the timing repair stopped the same way. With
``repair_timing -skip_buffer_removal`` the repair ran through (setup WNS
-78.0 ps at SS before it, +32 ps after it on the same estimate), and that
is the route stage from commit ab42f47 on. For this run the global route and
repair ran in a trial session with that script (4 threads) and the detailed
route of its database in a session of its own (8 threads), because the
flow's route stage had already spent 14 minutes before the stop; ``make
finish`` then took the routed database.

2. Results
==========

``finish.txt`` and ``route.txt`` (flow's own timing, extracted):

.. code-block:: text

   GRT setup WNS SS          -17.5 ps    (r11: -21.8)
   GRT hold WNS FF             9.6 ps    (r11: 7.7)
   DRC markers                   0
   setup WNS SS                6.6 ps    (r11: 4.6)
   hold WNS SS                18.4 ps    (r11: 18.5)
   setup WNS FF              190.6 ps    (r11: 196.0)
   hold WNS FF                 0.7 ps    (r11: 5.6)
   cells                     49606       (r11: 50,691)
   cell area                7193.0 um2   (r11: 7,381.8)

Standard-cell power (``breakdown.txt``), against r16 in r17:

.. code-block:: text

   part                    cells    total (mW)   r16 (mW)
   clock tree buffers        516       4.808       8.940
   clock dummy loads           0       0.000       0.306
   register clock           8407       7.826       7.735
   register data               0       3.100       2.982
   logic                   28973       3.083       3.079
   repair buffers           9802       6.210       6.172
   hold buffers             1360       0.202       0.235
   standard cells          49606      25.237      29.456

Idle power 1.23 mW, 4.9% of full load (limit 15%). Sign-off's figure was
``power_mw`` = 38.707 mW (PASS of the power check).

The tree (``clock_tree.txt``, ``clock_tree_structure.txt``):

.. code-block:: text

   clk                                   SS       FF      r16 SS
   register insertion mean            346.4    205.4      338.2
   register insertion min to max      294.8 to 386.4      318.7 to 371.1
   register skew                       91.6     55.1       52.4
   register slew maximum              115.3     67.6       24.4
   register slew mean                  56.0     30.7       18.6
   tree cells 487: 149 BUFx12, 332 BUFx4, 2 BUFx6f, 4 gates (70.0 um2)
   levels to the deepest register 15, mean 10.3; 351 leaf nets of 23.0
   registers mean (24 maximum); routed tree wire 14,364 um

3. Sign-off
===========

Every check that ran passed except ``clocks``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1153 s
         fail slew/func/TT: 83.308 ps (at most 60), update.wb_length[9]_reg/CLK; 33 of 8407 pins over
         fail slew/shift/TT: 83.308 ps (at most 60), update.wb_length[9]_reg/CLK; 33 of 8407 pins over

The 33 pins sit on two leaf nets (``clock_slew_TT.txt`` has the histogram
of all 8,407 clock pins at TT). ``clknet_leaf_151_arbiter.clk`` has 24
registers spread 59 um wide (x 87.9 to 147.0 um) with its ``BUFx4`` at one
end: 32.7 fF, 74 ps at the buffer's output and 83 ps at the far register.
``clknet_leaf_1_clk_regs`` has 24.9 fF and 61 ps at its worst pin. With the
same parasitics, a ``BUFx6f`` on the first net gave 63 ps at the far
register, a ``BUFx8`` 57 ps and a ``BUFx12`` 49 ps, so the cluster's width
and not only its buffer sets the transition.

Besides ``clocks``, the record check failed, as expected after a change
that moves the figures (``power_mw`` 38.707 against 42.925 recorded,
``cell_area_um2`` 7,193 against 7,381.8); the run did not record.

4. ECO revision on this base
============================

``make eco`` ran on this base with the ECO's configuration unchanged. Its
repair (``post_route.txt``) found 188 pins over the transition margin and a
hold miss of -4.3 ps at FF against the 10 ps uncertainty, and added 533
cells and resized 19 (9 more resizes taken back), for setup +1.8 ps at SS
and hold +1.7 ps at FF on its estimates; 27 pins stayed over the margin for
the swap stage. It routed 49,895 signal nets again (523 clock nets kept)
to 0 DRC markers. The stage was then killed by the kernel's out-of-memory
killer during extraction, when the detailed router of run r19's route
stage had started beside it (about 21 GB each): a hold on the second
router was released when the first router's summary line appeared rather
than when its session ended. The ECO revision of this base was not taken
further, since the base itself fails ``clocks``.

5. Next
=======

Two clock-tree trials on the r11 placement database (3 threads each),
measured as in r17, with the register clock-pin transition at TT on
placement parasitics added (t2's estimate was 97 ps at worst, against
83 ps routed):

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaf buffer; cluster size / diameter
     - Tree cells
     - Clock / Sequential (mW)
     - Worst clock-pin transition at TT, estimate (ps)
     - Setup SS / hold FF after the stage (ps)
   * - t2
     - BUFx4; 24 / 60
     - 514
     - 4.83 / 10.9
     - 97.4 (432 pins over 45)
     - +2.9 / +9.3
   * - u1
     - BUFx6f; 24 / 40
     - 514
     - 5.24 / 10.7
     - 39.6 (none over 45)
     - +8.2 / +9.8
   * - u2
     - BUFx4; 16 / 40
     - 694
     - 5.25 / 10.8
     - 41.7 (none over 45)
     - +3.0 / +9.9

u1 costs 0.2 mW over t2 in tree and registers together and leaves the
largest margin to the limit; it is the flow's tree from commit 35fd0e4 on
(run r19).
