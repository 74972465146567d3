==========================================
r33 Speed Grade: Repeaters on Clock Wires
==========================================

1. Aim
======

Run r32 left 16 clock pins over the 90 ps transition limit at the ends of
long wires. This run adds a repeater (BUFx16f) halfway along every clock
wire from a buffer to a load farther than 45 um, on the placed database of
r32, and took the result through routing.

2. Results
==========

The tree script placed 34 repeaters, and the clock tree stage had 544
clock buffers against r32's 513.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Other
   * - Clock tree, after repair
     - +6.9 / 0
     - +12.7 / +4.0
     - 1,728 hold buffers
   * - Global route, after repair
     - -4.3 / -7.2
     - +19.3 / +4.0
     - 0 overflow
   * - Detailed route, extracted
     - +0.4 / 0
     - +9.8 / -5.4 (TNS -34.6)
     - 0 DRC markers, 21 transition misses, 26.7 minutes

Routing made the repeaters' own inputs the slow pins: up to 138.7 ps at
``clkbuf_repeater_7/A``, where several repeaters hang on one long net of a
heavily loaded driver (file beside this record). The post-route repair
does not touch clock nets, so these misses stand. The repair stage was
still running when this record was written, and its figures, the final
database and a sign-off run of it are not part of this record.

3. Finding
==========

The placement estimate, with M5's resistance, saw no clock pin over the
limit in r31 to r33, while the routed wires gave up to 195 ps. The tree is
sized on an estimate that is too kind to long clock wires. The next step is
to size the tree on global-route parasitics, or to give the upper clock
nets a wider rule, before another full run.
