======================================
r12 ECO Revision for the Next Stepping
======================================

1. Run
======

``make eco`` ran the post-route stage (``flow/post_route.tcl``) on the final
database of the base revision, run r11, with the next stepping's
constraints (hold uncertainty 10 ps, maximum transition 90 ps, from the
patches in ``eco/``) and its margins (``eco/repair.tcl``: 10% on transition,
2 ps of hold, no setup margin, every start cell kept in place). The finish
stage then wrote the fill, GDS, netlist, SPEF and picture. Both stages ran
on 8 threads, in about 50 minutes together. ``signoff run
signoff/sooke_ft_eco.toml -j 6`` judged the result.

The plan on the base (``runs/r11_closure/eco_plan.txt``) had no hold path
under 10 ps of uncertainty (+0.6 ps at FF) and 144 pins over 90 ps on 51
signal nets at SS, and no clock net over 90 ps.

The table below gives the stage's own figures on extracted parasitics,
before the repair and after routing again (``repair_summary.txt``,
``finish_summary.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base r11, ECO limits
     - ECO r12
   * - Setup WNS / TNS at SS (ps)
     - +4.6 / 0.0
     - -24.8 / -194.7
   * - Hold WNS at SS / FF (ps)
     - +13.5 / +0.6
     - +13.3 / +2.3
   * - Pins over 90 ps at SS
     - 144
     - 29
   * - Cells added / resized
     -
     - 517 / 25 (12 resizes taken back)
   * - Start cells moved
     -
     - 0
   * - DRC markers after routing
     -
     - 0

2. Sign-off
===========

The first sign-off run (``signoff.txt``) failed on four checks:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed
         fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 29 pins over; worst place14179/A 0.1509 ns (at most 0.09), _50271_/B1 0.1457 ns (at most 0.09)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.024783 ns (at least 0), way[3].bank.entry_word[63]_reg/QN to match.p4_counters[27]_reg/D; 18 of 17983 endpoints miss, by 0.1947 ns in all
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for sooke_ft_eco: run once with --record, and commit it
   SIGNOFF FAIL sooke_ft_eco (not signed off): 26 passed; failed: frozen, slack, electrical, record

The fill exception was not needed, since the frozen check counts no change
of fill, and it was removed. Every other part of the frozen check passed:
ports, pins, pin order, outline, logic and clock tree, and no start cell
moved or was removed. Hold passed at every corner with 10 ps of
uncertainty, +2.3 ps at FF. The goal of at most 1,500 cells passed with 542
(``eco_cells``). The second run, with ``--record``, gave ``SIGNOFF OPEN sooke_ft_eco
(not signed off): 27 passed; open: slack, electrical`` (``signoff2.txt``):
frozen passed, and setup and transition stand in ``signoff/pending``.

The own checks passed on the ECO database (``own_checks.txt``): floorplan
and scan targets, scan shift of all 16 chains, SLVT 5.00% of cells, hold
buffers 1.41% of the cell area, and idle power at 5.2% of full load. The
clock trees match the base to within 2 ps of insertion
(``clock_tree.txt``).

3. Diagnosis
============

The worst path (``worst_setup_SS.txt``) reads a counter bank of way 3 into
``match.p4_counters``. Two changes of the ECO slowed it. Routing every net
again moved the wires of the clock branches above the launching registers,
and ``clkbuf_4_15_0_arbiter`` and ``clkbuf_6_62_0_arbiter`` now take 54 and
53 ps against about 40 before. The repair also put a ``BUFx2``
(``wire25787``) on a 20 fF net of the path, whose output reaches 104 ps:

.. code-block:: text

     5   20.5  103.9   52.5 1118.6 v wire25787/Y (BUFx2_ASAP7_75t_L)
     4   14.5   34.7   70.8 1189.4 v place14179/Y (BUFx6f_ASAP7_75t_L)

The repair session reads the extracted parasitics of the base, which cover
only the nets that existed there. Each net that the repair creates is timed
without wire (EST-0027: no estimated parasitics, wire load models), so
buffers were sized for their pin load alone. The same cause leaves 29 pins
over 90 ps, most of them on nets that the repair made.

A second round on the first round's extracted parasitics, with 30 ps of
setup margin and 20% on transition, found 325 endpoints under its margin
and added 2,032 cells and resized 124 before it was stopped, well past the
1,500 cells that the revision may change (``second_round_summary.txt``,
``second_round_setup.txt``). It was taken back.

4. What follows
===============

The repair must time each new net with an estimate of its wire, and the
clock nets must keep their routes. The stage routes every net again,
because routing with the unchanged nets' wires kept did not finish on the
base (run r11, section 4). Until both are solved the ECO revision is not
signed off, and its misses stand in ``signoff/pending``.

The layout of the ECO revision is shown below.

.. image:: layout.png
