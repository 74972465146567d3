==============================================
r29 Speed Grade: Designed Clock Tree and Route
==============================================

1. Aim
======

Release 1.2's ``clk`` tree has 13 levels from the port to the deepest
register, 336 ps of mean insertion and 55 ps of skew at SS. The grade's
plan asks for at most 8 levels with the gates counted, at most 250 ps of
mean insertion and at most 40 ps of register skew at SS. This run built
the grade's own tree (``grade/clock_tree.tcl``) on the grade's RTL of run
r28 and took the first database through routing and the post-route
repair.

2. Tree
=======

The tree builder's H-tree splits in two at every level, which gave release
1.2 its depth. The grade's script builds the tree by query instead. Each
clock's registers are split into regions of at most 960 registers, each
the registers of one gate or free registers, and a gate with more
registers than one region is copied, one copy in the middle of each
region, all on the same enable and test enable. The pipeline gate has seven
copies and the learn gate two. A root buffer drives four centre buffers
near the middle of the die, each of which drives the gates on its side.
Below each gate, a gate buffer, middle buffers of at most 10 leaves and
leaf buffers of at most 24 registers within 40 um reach the registers.
Regions clocked ahead of the latest one of their clock get up to two
padding buffers. The SRAM pins hang on buffer chains from the nearest
middle buffer.

The structure was reached in trials that built the tree on one placed
database and timed it with the placement estimate, M5 wires, at SS. They
were run by a scratch script outside the repository, so only their
figures are kept here.

.. list-table::
   :header-rows: 1

   * - Trial
     - Mean insertion (ps)
     - Skew (ps)
     - What limited it
   * - Root beside the pin, gates at the middle of their registers, one
       branch buffer below each gate
     - 297
     - 104
     - The root's net to seven gates across the die: 120 ps from the root
       to the farthest gate, and a gate loaded with 12 SRAM chains
   * - Root in the middle, driven from the port
     - 310
     - 94
     - The port's driver through 70 um gave the root a 98 ps edge
   * - Root beside the pin, one centre buffer, gates driving the middle
       buffers
     - 291
     - 100
     - The centre buffer's 101 fF and the gates' weak output (76 ps edge)
   * - Four centre buffers, gate buffers, padding, leaf clusters split
       beyond 40 um
     - 318
     - 101
     - Kept: the padding evens the regions' means, and the split removed
       the slow far leaves

On the placement of the run's own netlist, after the clock tree stage's
repair, the kept structure gave 301.4 ps of mean insertion and 41.5 ps of
skew at SS (198.9 and 30.5 ps at FF), with six to eight cells from the port
to a register. The stage met setup by +0.9 ps and hold by +13.0 ps at SS
and +4.0 ps at FF with 1.4% of the cell area in hold buffers.

3. Route
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Other
   * - Global route, after repair
     - -44.6 / -155.0
     - +22.5 / +3.6
     - 0 overflow
   * - Detailed route, extracted
     - -9.0 / -24.3
     - +17.8 / -5.3 (TNS -71.2)
     - 0 DRC markers, 12 transition misses, 31.6 minutes
   * - Post-route repair, changed nets routed
     - -11.3 / -170.8
     - +23.2 / +3.9
     - 305 cells added, 10 resized, 650 nets routed, 6 transition misses

The remaining setup misses are the P4 forward select
(``board.word_found`` to ``match.p4_counters``, -11.3 ps) and
``match.p4_write`` into about 30 scoreboard counter words (-6 ps). The six
transition misses are all on clock nets: the inputs of the centre buffers
at the end of the root's 70 um wire (up to 121.8 ps) and two padding
buffers placed at their gates at the end of a long wire from a centre
buffer (up to 109.3 ps).

The next stepping's threshold-swap stage (``eco/swap.tcl``) was tried after
the repair and crashed in the global router's callback of a cell swap
(``GlobalRouter::addDirtyNet`` from ``repair_timing -sequence vt_swap``),
after its transition pass had swapped the root to SLVT and lost 9 ps of
setup. It is not used in the grade.

4. Changes for the next run
===========================

The root moves 40% of the way from the pin to the middle of the regions,
so that both the port's wire and the root's are short, the first padding
buffer of a region goes halfway along the wire from its centre buffer,
where it also splits that wire, and every repair stage aims 8 ps beyond
zero setup slack instead of at zero.
