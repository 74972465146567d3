=======================================
r13 make signoff from a Clean Checkout
=======================================

1. Run
======

``make signoff NUM_THREADS=8`` ran in a fresh clone of commit 9d4d0f9
whose ``build/`` was an empty folder. It built the base from RTL to GDS,
the ECO revision from the base's final database, the hand-off views of
both revisions, ran ``signoff run`` on ``signoff/sooke_ft.toml`` and on
``signoff/sooke_ft_eco.toml``, and then every own check on both final
databases. It took 153.5 minutes of wall time (770 minutes of user time)
and ended with status 0. For part of the ECO stage and the sign-off runs,
router trials of the ECO revision (r14) shared the machine.

The layout of the base is shown below.

.. image:: layout.png

2. Verdicts
===========

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
   * - ``sooke_ft``
     - SIGNOFF PASS
     - 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - ``sooke_ft_eco``
     - SIGNOFF OPEN
     - 28 passed; open: slack, electrical (the two rows of
       ``signoff/pending``)

The ``record`` check passed on both runs, so the main figures lie within
2% of ``runs/signoff.csv``. That file equals this run's figures
(``report.json`` of each configuration) to the six significant digits in
which it is written, so it was not rewritten. The command's lines
are in ``signoff_base.txt`` and ``signoff_eco.txt`` (notes left out), and
the own checks' result lines in ``own_checks.txt``, base first in each
pair.

3. Figures
==========

The run repeats r11 and r12 exactly. The finish stage's timing summaries
of both revisions and the base netlist are byte for byte those of the build
folder that made r11 and r12; the GDS files differ only in their header's
time stamp. The sign-off figures are therefore those of r11 and r12:

- Base: setup +9.5 ps at SS (``setup_slack_ns`` 0.009482), hold +5.6 ps at
  FF (``hold_slack_ns`` 0.005643), cell area 7,381.8 um2, power 42.9 mW.
- ECO: setup -24.8 ps at SS (``setup_slack_ns`` -0.024783), hold +2.3 ps
  with 10 ps of uncertainty, cell area 7,423.4 um2, 542 cells added or
  resized.
- Own checks: SLVT 4.81% and 5.00% of cells, hold buffers 1.42% and 1.41%
  of cell area, idle power 5.18% of full load on both, 16 of 16 scan chains
  shift on both, floorplan and scan checks pass on both, four-state reset
  check passes.
- Clock trees (``make report-clock-tree`` in the same run): ``clk``
  insertion at the registers at SS 318.7 / 338.2 / 371.1 ps (minimum, mean,
  maximum), skew 52.4 ps; ``axi_clk`` 324.4 / 338.7 / 342.8 ps, skew 18.4
  ps, as in r11.

4. What was not run
===================

``signoff run --release`` was not run, because the ECO revision has open
items.
