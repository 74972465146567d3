=====================================================================
r24 Next-Stepping Revision from the Changed Base, Changed Nets Routed
=====================================================================

1. Aim
======

The next stepping's revision is rebuilt from the changed base of run r23.
Its routing has destroyed every signal wire in both releases so far (49,991
nets in release 1.1), because with the other wires kept the router stopped
on ``SDFHx1`` pins without an access point (DRT-1231) in runs r11, r14 and
r20. This run found the cause and routed the revision the way the changed
base was routed.

2. Cause of DRT-1231
====================

The trial database of run r20 (repair done, touched nets' wires destroyed,
every other wire kept) and its routed start were read shape by shape
around ``way[3].bank.entry_key[95]_reg/SI``, where r20 stopped. No wire of
another net and no new cell takes the pin's access points. New cells are
at least 0.3 um away, the start's saved min-area patch is intact, and the
router computes the access points again (0 pins without one). The pin's
own net stops the router:

.. code-block:: text

   pin M2 120725 15228 120848 15246
   pref access point M2 120753 15237
   own _07214_ M2 path (120825,15237) to (120840,15237), then (120840,15237) to (121743,15237)
   _07742_        M3 120744 13068 120762 15894   over the pref point
   match.p4_key[37]  M3 120708 12600 120726 18792   over the pin

Kept M3 wires cover three of the pin's four via-up tracks, so the base
reached the pin on M2 from the east, across the pin, and its router split
the wire at x = 120840, inside the pin. That is a global-route cell line
(570 DBU) whose index is 5 modulo 7, the edge between two router workers in
the third pass (workers are 7 cells wide, shifted by 0, 2 and 5 cells from
pass to pass). All the pin's access points lie west of it. When a marker
makes the east worker rip up the kept net, the wire's end ties the pin into
that worker, which holds none of its access points, and the router stops.
With every wire destroyed, each wire ends on an access point inside the
worker that made it. ``SDFHx1`` is hit because its SI, SE and D pins are on
M2, a routing layer that wires cross and can be split on. This is read from
the geometry and the pass numbers; the router's source was not read. The
same test finds the r20 pin and r14's two stops
(``learn.buffer[3][128]_reg/SI``, ``board.counters[39]_reg/SE``), each at
the pass in which it stopped. It is needed but not sufficient: 13 such
vertices on pass-1 edges did not stop pass 1 of r20.

3. Fix
======

``eco/route_changed.tcl`` lists every kept net with a wire vertex strictly
inside one of its own pin shapes, on such a worker edge, and
``eco/repair_changed.tcl`` destroys their wires too. It is the base's
post-route stage with its route step limited to those nets and the nets
whose pins changed (``ECO_ROUTE = changed``, the default in
``eco/eco.mk``). On r20's database the rule adds 64 nets. A rule by
distance (kept wires within D of a changed pin) would add 3,150 nets at 0
um and 15,814 at 0.3 um.

4. Result
=========

``build/eco/repair/post_route.txt``:

.. code-block:: text

   before hold WNS FF                  1.4 ps
   before slew violations              164
   repaired hold WNS FF                2.3 ps
   cells added                         553
   cells resized                        18
   resizes taken back                   12
   start cells moved                     0
   nets with changed pins              946
   nets split at worker edges           71
   nets routed                        1017
   DRC markers                           0
   after setup WNS SS                  2.3 ps
   after hold WNS SS                  12.0 ps
   after setup WNS FF                192.4 ps
   after hold WNS FF                   0.6 ps
   after slew violations                 5

The router kept every other signal wire and the clock tree's. It took 17.5
minutes on 8 threads, with 4,046, 374, 236, 2 and 0 markers after its five
passes, and no DRT-1231. The threshold swaps then mended the last five
transition misses with two swaps, and the finish stage wrote the views.

The figures of the same revision routed the present way (every signal
net) are in run r25.

5. Sign-off
==========

``signoff run signoff/sooke_ft_eco.toml -j 6 --record`` on the revision:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 146 s
   PASS  slack        36 of 36 items passed, 362 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sooke_ft_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table below compares the revision with release 1.1's (run r21).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r21)
     - This run
   * - Setup at SS / TT / FF (ps)
     - +9.7 / +139.7 / +194.0
     - +2.3 / +138.3 / +193.5
   * - Hold at SS / TT / FF, 10 ps uncertainty (ps)
     - +17.5 / +9.4 / +1.8
     - +12.0 / +6.5 / +0.6
   * - Shift setup at SS (ps)
     - +2,385.8
     - +2,366.0
   * - Worst transition at SS / TT / FF (ps, limit 90)
     - 89.0 / 78.7 / 77.6
     - 88.2 / 77.9 / 75.2
   * - Cells added / resized (eco_cells)
     - 551 / 22 (573)
     - 553 / 20 (573)
   * - nets_rerouted
     - 49,991
     - 1,193
   * - Power in the workload (mW)
     - 39.06
     - 39.07
   * - IR drop VDD / VSS
     - 1.02% / 1.01%
     - 1.03% / 1.01%

The stage routed 1,017 nets. Sign-off counts 1,193 nets whose wires differ
from the changed base, because the router also moved the wires of
neighbouring nets while it cleared its markers. Hold at FF is 1.2 ps
thinner than in release 1.1, on a scan path
(``board.writes_key[4]_reg/QN`` to ``board.writes_key[0]_reg/SI``); the
repair's 2 ps margin at FF came out at +2.3 ps before routing and at +0.6
ps after it.
