=============================================
r31 Speed Grade: Third Implementation, Probe
=============================================

1. Aim
======

This run took the changes of run r30 through the flow: the die step of the
940 MHz part, the root halfway from the pin to the middle of the regions,
``ICGx1`` gates and BUFx6f leaves. The sign-off command then ran the checks
that had failed in r30, with the clocks and power, on the result
(``--only frozen,electrical,power,goals,clocks``).

2. Flow
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Other
   * - Clock tree, after repair
     - +9.3 / 0
     - +12.1 / +4.0
     - 1.4% of the cell area in hold buffers
   * - Global route, after repair
     - -9.8 / -64.0
     - +18.7 / +4.0
     - 0 overflow
   * - Detailed route, extracted
     - -7.5
     - -0.2 at FF
     - 0 DRC markers, 11 transition misses, 22.7 minutes
   * - Post-route repair, changed nets routed
     - -0.9 / -1.0
     - +8.4 / +4.0
     - 212 cells added, 40 resized, 554 nets routed, 4 transition misses

3. Checks
=========

``frozen`` passed: the die is 210.60 x 140.40 um and every pin sits as in
the changed base. ``clocks`` and ``power`` passed. Standard-cell power in
the workload was 28.97 mW against the goal of 29.0 mW (clock 5.57 mW, of
43.31 mW with the macros). The mean clock latency that sign-off reports
was 294.6 ps and the skew 60.7 ps.

``electrical`` failed on four clock pins: two leaf buffers of the free
``clk`` registers, 158 and 134 ps at SS, and the two clock pins of one
counter bank, 100 ps, against the 90 ps limit. The free registers include
the reset copies, which sit among their units' registers all over the die,
so a middle buffer of that region drove leaves far apart. The counter
bank's pins, 50 fF together, were driven by a BUFx12 at the end of their
chain. The goal item on the die area did not run, because ``--only`` left
out the check that measures it. Setup missed by 0.9 ps at SS on two
scoreboard key registers after the changed nets were routed.

4. Changes for the next run
===========================

A middle buffer's leaves wider than 50 um are split onto two middle
buffers, the SRAM chains use BUFx16f, and the post-route repair aims 14 ps
beyond zero setup slack, since routing its changed nets cost up to 9 ps.
The layout picture beside this record is this run's.
