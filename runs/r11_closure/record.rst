===================================
r11 Closure of the Base Revision
===================================

1. Run
======

The flow ran on 8 threads from synthesis to GDS with the RTL of commit
08d7dae and the flow of commit 381d4ac, in the build folder of this
machine, each stage from the database of the one before. The stages were
started by ``make finish`` several times while the later scripts were
still being written, and a stage ran again only where its inputs' content
had changed. The post-route stage was tried on this database and is not
part of the base (section 4). The sign-off command and the own checks then
ran on the final database (section 5).

The layout is shown below.

.. image:: layout.png

2. Setup at SS
==============

In r06 five endpoints missed by up to 1.7 ps, all on the path from
``match.p4_clear`` to the scoreboard's counter words. The path is the head
of the P5 loop. ``p4_clear`` went through an inverter and an OR4, which
formed the fresh and write-back selects, then through two buffers that
spread them over all 62 bits of the base mux, ahead of the byte add and
the scoreboard record. About 100 ps of the 980 ps data path was this
select logic. Commit 08d7dae registers both selects at P4 from the same
P3 terms (``p4_fresh``, ``p4_use_write_back``), so the mux is steered
straight from flops. The same path family now has 86.5 ps of slack at SS,
on the extracted parasitics of the finish stage.

The clock tree was weighed as a second cause. Launch and capture part
below the pipeline gate, and the unshared tree on that path is about 190
ps on each side, so the 5% derate costs about 19 ps on setup there. A tree
two levels shallower below the gate would save an estimated 6 ps of that on setup
and about 3 ps of hold at FF, for a rebuilt tree and new hold repair. The
register stage gave 88 ps, so the tree was left as it is.

The table below compares the worst setup path of the two runs.

.. list-table::
   :header-rows: 1

   * - Setup at SS, extracted (ps)
     - r06
     - r11
   * - Worst path
     - -1.7, ``match.p4_clear`` to ``board.counters``
     - +4.6, ``lrn_ready`` to ``learn.lrn_key``
   * - ``match.p4_*`` to ``board.counters``
     - -1.7
     - +86.5
   * - Global route, after the route stage's repair
     - -8.0
     - -21.8

The worst path is now the learn stream's ready input, which arrives 585 ps
into the cycle and reaches the learn output register through two gates
(``worst_setup_SS.txt``). Global route reads worse than r06, mainly on the
counter-bank read paths into ``match.p4_counters``, because the SRAM clocks
now arrive later (section 3). The detailed router and extraction recover
it.

3. Transition
=============

In r06 two data nets of 72 and 87 um reached 141 and 159 ps. ``net25279``
ran from the centre channel (x 113 um) to the counter select west of way
0's counter banks (x 38 to 41 um), whose 13 loads feed ``match.p4_counters``
at the top left. Its last repeater had been legalized to the top row above
the counter banks (y 138 um), far from both ends. ``net19144`` ran from
``match.p2_index[6]``, placed beside the key banks' address pins on the
west side, to the scoreboard's index compare in the centre channel, 65 um
east. Both passed the route stage's repair because global route put them
on upper layers. The placement estimate already gave 137 ps for the first.

In r11, with the new placement, neither net recurs and no pin of the
routed database exceeds 120 ps, so the route stage's repair on global-route
parasitics was enough. The post-route stage, which repairs on extracted
parasitics, remains for a database where it is not (section 4).

The SRAM clock pins reached 93 to 119 ps at SS in r06 because the last
buffer of each chain drove up to 40 um of wire and 50 fF of clock pins.
Ending the chains at the pins loaded the branch buffers instead (run r10).
With 20 um segments the SRAM clock pins now reach at most 87.3 ps at SS and
72.1 ps at FF. The SRAM clocks arrive on average 36 ps later than in r06,
as the table below shows.

.. list-table::
   :header-rows: 1

   * - Transition and SRAM clock
     - r06
     - r11
   * - Data pins over 120 ps at SS
     - 18, at most 159 ps
     - 0
   * - Pins over 90 ps at SS, next stepping's limit
     - 160 on 68 nets, 8 of them SRAM clock nets
     - 144 on 51 nets, no clock net
   * - SRAM clock pin transition at SS, maximum
     - 119.2 ps
     - 87.3 ps
   * - SRAM clock insertion at SS, mean
     - 325.8 ps
     - 361.3 ps

4. Post-route stage
===================

``make post-route`` repairs the routed database on its extracted
parasitics at SS and FF together, with every unchanged cell locked, and
routes again. On the r11 routed database it added 342 cells and resized
18, with the base's margins (30% on transition, 10 ps of hold). The
extraction ran in a session of its own, as run r09 found necessary.

Routed with the other nets' wires kept, the router stopped on a
scan-enable pin that it found without an access point, on a net the repair
had not touched. The stage then removed the wires of every net within 2 um
of the pin and ran the router again. It stopped once more on another
scan-enable pin, and on the third run it kept 335 markers against kept
wires through 64 passes (``post_route_router.txt``,
``post_route_markers.txt``):

.. code-block:: text

   [ERROR DRT-1231] Pin response.buffer\[6\]\[50\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin board.counters\[39\]_reg/SE does not have access point
   [INFO DRT-0199]   Number of violations = 335.
   Error: post_route.tcl, 278 detailed route leaves 335 DRC markers, see build/post_route/drc.rpt

The routed database needed no repair, so the base's finish stage takes it
directly and this stage is not part of the base. The stage now routes
every net again from its guide after the repair, as the route stage does,
with unchanged cells still locked. The ECO revision runs it that way (run
r12), where it routed the whole block in about half an hour.

5. Sign-off and own checks
==========================

``signoff run signoff/sooke_ft.toml -j 6 --record`` judged the final
database in 17 minutes and wrote ``runs/signoff.csv`` (``signoff.txt``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS sooke_ft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier run on the same database, before commit 4b5a3ee, failed two
checks. Slack and electrical asked for the two pending rows of r06 to be
removed, since nothing failed under them. Gate-level simulation of the
final netlist failed every run from a random start with ``lrn_valid`` at 1
at the first edge of the core reset. The learn output register sits behind
the learn clock gate, which takes the reset from its second edge
(Sooke-FT Interface Specification, section 8.3), while the port table of
section 8.2 said 0 from the first edge. The table and the bench now agree
with section 8.3 for ``lrn_valid`` and ``rsp_valid``, and the README lists
the stale 1 after power-up as a weakness.

The table below gives the sign-off figures against r06.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r11
   * - Setup WNS func SS / TT / FF (ps)
     - -1.7 / +129.2 / +188.6
     - +9.5 / +135.1 / +199.0
   * - Hold WNS func SS / TT / FF (ps)
     - +15.6 / +8.6 / +4.6
     - +18.5 / +12.5 / +5.6
   * - Setup WNS shift SS (ps)
     - +2,374.5
     - +2,393.6
   * - Pins over 120 ps
     - 18
     - 0
   * - IR drop, worst rail
     - 0.97%
     - 1.02%
   * - Workload power
     - 43.1 mW
     - 42.9 mW
   * - Placed standard cells, cell area
     - 50,905, 7,409 um2
     - 50,691, 7,382 um2
   * - Coverage, lines / branches
     - 99.7% / 99.0%
     - 100% / 99.3%
   * - Mutants, all / control
     - 26 of 30 / 20 of 20
     - 27 of 30 / 20 of 20

The own checks passed on the final database (``own_checks.txt``): the
floorplan and scan targets, scan shift through all 16 chains, SLVT 4.81% of
cells, hold buffers 1.42% of the cell area, the four-state reset check and
idle power at 5.2% of full load. ``make handoff`` wrote the base views into
``build/handoff/base/``.

6. Clock trees
==============

``scripts/clock_tree.tcl`` measured both trees on the final database, one
corner a session, without derates (``clock_tree.txt``). The table below
gives the main figures.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``clk`` SS
     - ``clk`` FF
     - ``axi_clk`` SS
     - ``axi_clk`` FF
   * - Insertion at the registers, minimum / mean / maximum
     - 318.7 / 338.2 / 371.1
     - 190.1 / 203.3 / 229.9
     - 324.4 / 338.7 / 342.8
     - 187.7 / 197.9 / 201.3
   * - Insertion at the SRAM clock pins, minimum / mean / maximum
     - 292.0 / 361.3 / 394.9
     - 171.3 / 216.2 / 237.6
     - none
     - none
   * - Skew at the registers
     - 52.4
     - 39.8
     - 18.4
     - 13.6
   * - Sink transition, maximum
     - 24.4 (registers), 87.3 (SRAMs)
     - 16.0, 72.1
     - 21.4
     - 12.7
   * - Gap at the crossing registers, capture less launch
     - -23.0 to +16.3
     - -10.0 to +21.4
     - -22.4 to +4.5
     - -25.5 to -0.4

Both trees have 12 buffer levels from the port to the deepest register.
Below the pipeline gate there are six. The crossing gap stays within the
30 ps that the tree's padding aims at.

7. Next stepping
================

``make report-eco-plan`` counted the base under the next stepping's limits
(``eco_plan.txt``). With 10 ps of hold uncertainty no path fails at SS
(+13.5 ps) or at FF (+0.6 ps), and 58 endpoints at FF lie within 5 ps. At
SS 144 pins on 51 signal nets exceed 90 ps, and no clock net does. The
setup slack at the hold-critical endpoints was not measured on r11. On r06
it was at least 412 ps at SS (run r08).

8. Not checked
==============

The post-route stage with the wires of unchanged nets kept did not finish
(section 4), so no timing after it is given. The shift mode was counted by
the sign-off command only. TT figures are the sign-off command's.
