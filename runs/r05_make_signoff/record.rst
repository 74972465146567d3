=====================================
r05 make signoff from a Clean Checkout
=====================================

1. Result
=========

``make signoff`` ran in a fresh clone of commit 571c225 with an empty
``build/``, on 8 threads. It took 81 minutes (4,860 s) from synthesis to the
last own check: the flow to GDS 57 minutes, the hand-off views 3, the
sign-off command 14 and the own checks 8. It built every stage,
the hand-off views (GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC) and
ran the command and the five own checks. Before the checks ran, the clone
was brought to commit 07cdadb, whose only change to what the run reads is
the scan check's netlist without fill cells; the flow's inputs were those of
571c225 throughout.

The command ended ``SIGNOFF FAIL`` with 26 checks passed and three failed,
so ``make signoff`` failed (``signoff.txt``):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 128 s
         fail slew/func/SS: 14 pins over; worst way[1].bank.counter_half[1].counter_memory.memory/rclk 0.2921 ns (at most 0.12), ...
   FAIL  ir           1 of 2 items passed, 681 s
         fail drop/VDD: 2.0074 % (at most 2), 14.1 mV at sram_clkbuf_10 (131.382, 75.87)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sooke_ft (not signed off): 26 passed; failed: ir, electrical, record

The own checks all passed (``own_checks.txt``): floorplan and scan targets,
the scan shift of all 16 chains, 4.81% SLVT and hold buffers at 1.85% of the
cell area, no unknown control output after reset, and idle power at 5.3% of
full load.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Setup WNS func SS / TT / FF (ps)
     - +20.4 / +137.4 / +197.8
     - +4.4 / +123.4 / +182.6
   * - Hold WNS func SS / TT / FF (ps)
     - +22.6 / +12.6 / +3.9
     - +18.8 / +11.0 / +6.9
   * - Placed standard cells, cell area
     - 49,781, 7,315 um2
     - 51,313, 7,440 um2
   * - Utilization of the core
     - 54.5%
     - 55.0%
   * - IR drop VDD / VSS
     - 3.50% / 2.90%
     - 2.007% / within 2%
   * - Pins over 120 ps
     - 19
     - 14
   * - rtl check
     - 856 registers differ
     - passes, 32 of 27,208 points by random cycles
   * - DRC (router, deck outside stock rules)
     - 0, 0
     - 0, 0

.. image:: layout.png

2. Diagnosis
============

The rtl and structure faults of r04 are gone. The grid at half the pitch
took the drop from 3.50% to 2.007%, now at an SRAM clock buffer in the
centre channel. The command counts 65.6 mW in the macros, of which the
specification assumes 13.2 mW: it adds the stated macro power to the power
tables of the kit's abstract views (2.7 mW a key bank and 5.2 mW a counter
bank at this workload). Sign-off now reads copies of the two views without
their power groups (commit 62be0a3), so that the macros draw exactly the
specification's power.

All 14 pins over the transition limit are SRAM clock pins. The buffer that
r04's fix put beside the branch drove the whole 55 to 95 um wire to its
macro, and the far end reached 180 to 292 ps. Each SRAM now gets a buffer
every 40 um at most along that way (commit 62be0a3). The setup margin fell
from 20.4 to 4.4 ps: the worst path now runs from the P2 index register to
a scoreboard word-age register (``worst_setup_SS.txt``).

3. Not checked
==============

``record`` had no ``runs/signoff.csv`` to compare with, because a run is
recorded only once its figures are the ones to keep. The Liberty views and
the LEF were written but not read back by any tool here. The ECO revision
does not exist yet.
