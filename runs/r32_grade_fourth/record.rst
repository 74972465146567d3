==============================================
r32 Speed Grade: Fourth Implementation, Probe
==============================================

1. Aim
======

This run took the changes of run r31 through the flow: a middle buffer's
leaves within 50 um, BUFx16f SRAM chains and a 14 ps setup margin in the
post-route repair. The sign-off command then ran ``frozen``, ``slack``,
``electrical``, ``power`` and ``clocks`` on the result, and the own clock
tree report and cell-mix check ran on a copy of the final database.

2. Flow
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Other
   * - Clock tree, after repair
     - +8.8 / 0
     - +14.8 / +3.9
     - 513 clock buffers, 1.5% of the cell area in hold buffers
   * - Global route, after repair
     - -26.4 / -27.0
     - +9.9 / +4.0
     - 0 overflow
   * - Detailed route, extracted
     - -11.1
     - -9.1 / -8.1
     - 0 DRC markers, 25 transition misses, 25.2 minutes
   * - Post-route repair, changed nets routed
     - +6.8 / 0
     - +6.8 / +3.9
     - 283 cells added, 43 resized, 685 nets routed, 16 transition misses

3. Checks
=========

The grade meets 1,000 MHz: ``slack`` passed all 36 items, setup +6.8 ps at
SS and by more than 120 ps at TT and FF, hold +6.8, +7.5 and +3.9 ps at SS,
TT and FF with the 10 ps uncertainty, and the shift mode's setup by more
than 2.4 ns. ``frozen``,
``clocks`` and ``power`` passed. The figure files beside this record are
the sign-off items (``figures.py``) and the own clock tree report.

Two items fail:

* ``electrical``: 16 clock pins over the 90 ps transition limit at SS, all
  inputs of middle and leaf buffers, worst ``clkbuf_clk_free_0_middle_9/A``
  at 195.1 ps. Splitting the wide middle groups put more middle buffers on
  each gate buffer, and a region's middle buffers now lie up to its whole
  width apart, the free registers' region across the die.
* Standard-cell power 29.29 mW in the workload (43.62 mW with 14.33 mW of
  macros), against the goal of 29.0 mW, with 5.84 mW in the clock network
  against 5.57 mW in r31.

.. list-table::
   :header-rows: 1

   * - Clock tree at SS, ``scripts/clock_tree.tcl``
     - ``clk``
     - ``axi_clk``
     - Plan
   * - Mean insertion
     - 299.3 ps
     - 323.3 ps
     - at most 250 ps
   * - Register skew
     - 90.7 ps
     - 19.1 ps
     - at most 40 ps
   * - Buffer levels to the deepest register
     - 7
     - 12
     - at most 8 with gates
   * - Largest transition in the tree
     - 195.1 ps
     - 52.2 ps
     -

``axi_clk`` has 12 levels because the crossing padding of the 940 MHz
flow put four buffers at its root to meet the ``clk`` tree at the crossing
registers. SLVT cells are 4.52% of the cells and hold buffers 1.98% of the
cell area (``scripts/cell_mix.tcl``).

4. Next run
===========

Run r33 adds a repeater halfway along every clock wire from a buffer to a
load farther than 45 um, on the same database as this run's clock tree
stage.
