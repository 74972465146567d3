=================================================
r30 Speed Grade: Second Implementation, Sign-off
=================================================

1. Aim
======

Run r29's database missed setup by 11.3 ps at SS and left six transition
misses on clock nets. This run took the changes of r29's last section (the
root 40% of the way from the pin, the first padding buffer halfway along
its wire, an 8 ps setup margin in every repair stage) through the flow and
ran ``make signoff-grade`` on the result, with ``--record`` and without the
release bars.

2. Flow
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Other
   * - Clock tree, after repair
     - +2.4 / 0
     - +8.7 / +3.9
     - 1.2% of the cell area in hold buffers
   * - Global route, after repair
     - -20.9 / -56.9
     - +21.6 / +3.9
     - 0 overflow
   * - Detailed route, extracted
     - +2.8 / 0
     - +14.0 / +0.2
     - 0 DRC markers, 8 transition misses, 20.7 minutes
   * - Post-route repair, changed nets routed
     - +7.3 / 0
     - +20.2 / +2.3
     - 268 cells added, 10 resized, 576 nets routed, 1 transition miss

3. Sign-off
===========

The sign-off excerpt beside this record gives every check. 26 checks
passed, among them slack in both modes at SS, TT and FF, equivalence with
the grade's own synthesis, the ``rtl`` check, the bench on the netlist, the
clocks, DRC, LVS and IR drop. Three failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ``frozen``: pins, outline
     - die 213.84 x 142.56 um against 210.60 x 140.40 um
     - The floorplan stage sizes the die from the netlist's cell area at
       54% utilization, and the grade's netlist, 40,665 cells against
       release 1.2's 39,611, needed one step more
   * - ``electrical``: transition
     - 91.3 ps at ``clkbuf_clk_centre_0/A``, limit 90 ps
     - The root's wire to the farthest centre buffer
   * - ``goals``
     - die area 30,485 um2, standard-cell power 29.20 mW against 29.0 mW
     - The die, and BUFx8 leaves and the repair at 1,000 ps: clock power
       5.80 mW and combinational power 11.81 mW, against 5.56 and 10.13 mW
       for release 1.2's figures scaled to 1,000 MHz

The own checks that simulate the netlist (scan shift, idle power and the
reset check on the netlist) did not build it: the grade's gates were
``ICGx2``, and the checks have a model of ``ICGx1`` only.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off run
     - Value
   * - Setup at SS, TT, FF (func)
     - +7.3, +119.6, +179.2 ps
   * - Hold at SS, TT, FF (func, 10 ps uncertainty)
     - +20.2, +9.7, +1.8 ps
   * - Setup in shift mode at SS
     - +2,390.3 ps
   * - Clock latency and skew (sign-off's figures)
     - 279.5 ps, 62.5 ps
   * - Power, macros
     - 43.50 mW, 14.30 mW
   * - IR drop
     - 1.22%

4. Changes for the next run
===========================

The grade's floorplan settings fix the die step at the 940 MHz part's
(``die_step``), the root moves halfway from the pin to the middle of the
regions, the gates are ``ICGx1`` as in the 940 MHz part, since each drives
only its gate buffer, and the leaves are BUFx6f as in the 940 MHz part.
