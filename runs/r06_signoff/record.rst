=======================================
r06 Sign-off Run with the Recorded Figures
=======================================

1. Result
=========

Commit 62be0a3 took the placed database of r05 (same synthesis and
placement inputs, copied by content) through the clock tree, routing and
finish on 8 threads, in 44 minutes together.
``make handoff`` wrote the views, and ``signoff run signoff/sooke_ft.toml
-j 8 --record`` judged the result in 14 minutes and wrote
``runs/signoff.csv``.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 197 s
         fail slew/func/SS: 18 pins over; worst _50870_/A1 0.1593 ns (at most 0.12), _50775_/A2 0.1591 ns (at most 0.12)
   FAIL  slack        35 of 36 items passed, 198 s
         fail setup/func/SS: -0.001721 ns (at least 0), match.p4_clear_reg/QN to board.counters[887]_reg/D; 5 of 17981 endpoints miss, by 0.004025 ns in all
   PASS  ir           2 of 2 items passed, 693 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sooke_ft (not signed off): 26 passed; failed: slack, electrical

Every other check passed (``signoff.txt``), ir and rtl among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Setup WNS func SS / TT / FF (ps)
     - +4.4 / +123.4 / +182.6
     - -1.7 / +129.2 / +188.6
   * - Hold WNS func SS / TT / FF (ps)
     - +18.8 / +11.0 / +6.9
     - +15.6 / +8.6 / +4.6
   * - Pins over 120 ps
     - 14 (SRAM clock pins)
     - 18 (data pins on two nets)
   * - IR drop, worst rail
     - 2.007% (macros at 65.6 mW)
     - 0.97% (macros at 13.4 mW)
   * - Workload power
     - 95.3 mW
     - 43.1 mW
   * - Placed standard cells, cell area
     - 51,313, 7,440 um2
     - 50,905, 7,409 um2
   * - Hold buffers after the tree
     - 1,632
     - 1,311

The shift mode's setup slack is 2.37 ns at SS, and its hold slack
equals the functional one. Clock skew is 48 ps, port-register skew 32 ps,
and the worst clock-pin transition 25.6 ps at the typical corner.

.. image:: layout.png

2. Diagnosis
============

The SRAM clock chains cleared every clock pin. The 18 pins over the limit
sit on two data nets: ``net25279`` (15 loads, 87 um across, driven by a
``BUFx6f``) reaches 159 ps, and ``net19144`` (6 loads, 72 um) 141 ps. Both
passed the route stage's repair, which works on global-route estimates with
30% margin, so the routed wires are well above the estimate. The setup
misses are five endpoints by 4.0 ps in all, on the path from
``match.p4_clear`` to the scoreboard's counter words
(``worst_setup_SS.txt``); the global-route repair had left it at +1.1 ps.

Commit fcb5da5 tried a 50 um wire limit and 10 ps of setup margin in the
route-stage repair. It cost about 10 ps of setup at global route and was
taken back (run r07), so both misses remain open.

3. Own checks
=============

The own scripts ran on copies of the final database, netlist and SPEF, and
all passed: the floorplan and scan targets, 4.83% SLVT and hold buffers at
1.44% of the cell area, no unknown control output after reset, all 16 chains
shifting 17,248 bits, and idle power at 5.3% of full load (1.58 mW against
29.67 mW of standard-cell power).

4. Not checked
==============

The hand-off views were written (``build/handoff``: GDS 96 MB, LEF, SS and
FF Liberty, netlist, SPEF, SDC) but not read back by another tool.
