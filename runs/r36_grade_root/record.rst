======================================================
r36 Speed Grade: Root Moved, One Post-Route Round
======================================================

1. Aim
======

Commit 843f851: run r35's changes without its wide wires, and the root
three quarters of the way from the clock pin to the middle of the regions
instead of halfway. The placed database is r35's (84 ps transition target).
On the estimate with the kit's clock wire values, the root's net fell from
146.8 ps (r34) to 90.1 ps at the west centre buffers' inputs, and the
port's net, now about 60 um with one load, read 76.7 ps at the root's
input (63.4 ps with M5's resistance).

2. Flow
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Other
   * - Clock tree, after repair
     - +8.1
     - +15.9 / +4.0
     - 575 clock buffers, 1,471 hold buffers (1.5% of the cell area), cell
       area 7,411.7 um2
   * - Global route, before its repair
     - -28.7
     - +18.5 / +4.0
     - 0 overflow
   * - Detailed route, extracted
     - +1.2
     - +12.5 / -2.3
     - 0 DRC markers, 57 transition misses (none on a clock pin), 21.9
       minutes
   * - Post-route repair, changed nets routed
     - +9.3
     - +19.4 / +4.0
     - 184 cells added, 10 resized (4 taken back), 409 nets routed, 0 DRC
       markers, **6 transition misses**, 10.1 minutes

The post-route repair now reads the constraints on the extracted wires,
and its own timing showed the -2.3 ps hold miss at FF that sign-off had
found in r34, which it then repaired. No clock pin was over the limit
after routing.

Six data pins stayed over 90 ps after the repair (``electrical_after.txt``
of the stage): the three D pins on the net of ``_66110_`` (a NOR2x1, 93.5
ps), ``place24964/Y`` (92.9 ps) and ``load_slew31078/A`` (91.4 ps). The
repair had met them on its own timing (one miss left), in which the nets
that it makes are timed on a Steiner estimate; routed, they came out 1.4 to
3.5 ps over.

3. Finding
==========

No sign-off ran on this database in development. The release run started
from the same commit (843f851) builds the same grade and signs it off in
full. A second round of the same post-route repair, on the first round's
routed and extracted database, times those nets on their wires; it is the
next run.
