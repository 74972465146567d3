======================================================
r43 Speed Grade: Transition ECO on the Routed Database
======================================================

1. Aim
======

The speed grade of r42 failed ``electrical`` on five pins over the 90 ps
transition limit: four data pins at SS (worst ``wire32352/A``, 98.7 ps)
and one clock pin at FF (``clkbuf_clk_centre_0_branch_2/A``, 90.9 ps).
Both post-route rounds had left them as they were. This run mends the
cause in the grade's flow, on r42's routed database, and signs the grade
off again. The stages before the second post-route round were not run
again: their databases are r42's.

2. Cause
========

A probe session on the second round's database and extracted wires read
each net (outside the repository). The four data pins lie on three nets
that the router took far round their pins:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Half perimeter
     - Routed
     - Wire capacitance
   * - ``net24622``
     - ``place24622``, BUFx4
     - 40 um
     - 84.9 um (M2 to M6)
     - 15.9 fF
   * - ``net29689``
     - ``wire29712``, BUFx3
     - 37 um
     - 81.8 um (M2 to M5)
     - 14.4 fF
   * - ``_15410_``
     - ``_48991_``, AO21x2
     - 23 um
     - 63.5 um (M3 to M7)
     - 10.8 fF

The clock pin is the far end of the centre buffer's net, 130 um of wire
on M4 to M6 to three branch buffers, 2.6 kohm and 17.1 fF, of which 7.9 fF
is coupling. Both rounds keep the clock wires.

``repair_design`` at the rounds' margin, run again on that database, found
the slew misses and changed nothing, with the cells locked and without.
The rounds time each net that they change on a Steiner-tree estimate,
which cannot see the detours; that this is why it changed nothing is
inferred, and the estimate of each net was not read.

3. Fix
======

``flow/slew_eco.tcl`` (``make grade-slew-eco``, settings
``flow/settings/slew_eco.tcl``) reads the second round's database and
extracted wires, lists every pin over 84 ps at SS or FF, and mends each
net by a rule that names no net:

* a data net gets the smallest stronger size of its driver in the
  driver's own flavour that brings every pin of the net under 84 ps on the
  extracted wires, without taking a pin of the driver's input nets over
  it; with no such size, a BUFx12f beside the driver;
* a clock net's driver moves a quarter of the way to its loads' centroid,
  so that the global router gives the net and the driver's input net new
  routes.

Only the changed nets are routed again. The stage's report
(``slew_eco.txt``)::

  _15410_                  96.49 ps  slew_eco_buffer_033269 after _48991_ (AO21x2_ASAP7_75t_R)
  clkbuf_clk_centre_0_clk  90.94 ps  clock net, driver moved
  net24622                 98.73 ps  place24622 BUFx4_ASAP7_75t_R -> BUFx6f_ASAP7_75t_R, 80.16 ps
  net29689                 97.00 ps  wire29712 BUFx3_ASAP7_75t_L -> BUFx5_ASAP7_75t_L, 81.10 ps
  net29701                 85.29 ps  wire29724 BUFx3_ASAP7_75t_L -> BUFx4_ASAP7_75t_L, 74.50 ps
  net32215                 87.78 ps  wire32238 BUFx3_ASAP7_75t_L -> BUFx4_ASAP7_75t_L, 79.79 ps
  net32324                 87.62 ps  wire32347 BUFx6f_ASAP7_75t_L -> BUFx8_ASAP7_75t_L, 83.49 ps
  sram_clkbuf_1_0_clk      84.04 ps  clock net, driver moved

Legalization put the centre buffer 1.2 um from where it stood, against
the 15.3 um that the move asked for. Its net came out 106.8 um long with
49.5 um on M6, and its far pin at 64.0 ps; the three branch buffers' inputs
see their edge 5.7 to 8.5 ps earlier at SS. After routing, no pin was over
90 ps, setup at SS was +7.9 ps and hold at FF -3.0 ps, on paths from the
registers under the centre buffer.

A third round of the post-route repair (``make grade-post-route-3``,
``grade/settings/post_route_3.tcl``) takes the ECO's extracted wires. It
added 40 hold buffers, routed 112 nets and left setup +7.8 ps at SS, hold
+5.3 ps at SS and +4.0 ps at FF and no pin over 90 ps. It repairs setup
only below zero: with the grade's 14 ps setup margin, its setup repair took
up 64 endpoints and stopped on RSZ-0074, on the net of
``match.p4_target[6]_reg/QN``, whose global route reaches one of its
three loads (a probe session; 139 endpoints and the same stop on the trial
database with the clock net on M6 and M7).

Trials on the second round's database, in probe sessions outside the
repository, before the rule above:

.. list-table::
   :header-rows: 1

   * - Clock net change
     - Result
   * - Double width on the clock layers
     - 415 router markers after the first pass, 186 of them ``Rect Only``
       on M4 and M5, whose width tables step from 0.024 um to 0.120 um; stopped
   * - Double spacing on M4 to M7, wire destroyed
     - coupling 4.9 fF, 20% more resistance; far pin 98.8 ps, hold at FF
       +2.4 ps
   * - Wire destroyed, with ``grt::add_net_to_route``, or with a pin
       disconnected and connected again
     - the global router kept the old guides, and the router the old
       layers
   * - Driver moved, clock layers M6 and M7, double spacing
     - far pins 44 to 48 ps, the centre's loads 12 to 17 ps earlier at SS;
       setup +1.0 ps at SS, hold -9.2 ps at FF. A third round added 81 hold
       buffers, and the sign-off of that database gave ``SIGNOFF OPEN`` on
       ``goals`` alone with setup +0.85 ps at SS
   * - Driver moved, kit's clock layers (kept)
     - far pin 64.0 ps, setup +7.9 ps at SS, hold -3.0 ps at FF before the
       third round

4. Sign-off
===========

``make signoff-grade SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on this
build folder, with the two transition rows taken out of the open-items
list, gave ``SIGNOFF OPEN sooke_ft_1000 (not signed off): 28 passed; open:
goals`` and wrote the grade's 20 figures to ``runs/signoff.csv``
(``signoff.txt``, ``figures.txt``):

* ``electrical`` passed all 13 items. The worst data pin is
  ``place26480/A`` at 83.7 ps at SS and ``place20891/A`` at 75.4 ps at FF.
* ``slack`` passed all 36 items: setup +7.84 ps at SS, +152.0 ps at TT and
  +220.3 ps at FF, on ``match.p4_write_reg`` to ``board.counters[953]_reg``
  at SS; hold +5.3, +5.7 and +4.0 ps at SS, TT and FF beyond the 10 ps
  uncertainty; the shift mode's setup +2,445.6 ps at SS.
* ``goals`` failed on standard-cell power, 29.41 mW against 29.0 mW (43.75
  mW with the macros, 6.41 mW in the clock network), the open item.
* Every other check passed, among them ``frozen``, equivalence, ``rtl``,
  the bench, gate-level simulation, DRC, LVS, ``clocks``, ``power``, the
  mutants (the same three survivors as r42) and IR drop, 0.86% on VDD and
  0.79% on VSS (r42: 0.70% and 0.79%). The worst VDD drop lies at
  ``wire29982``, beside the centre buffer's new site.

The grade's own checks passed (``own_checks.txt``): 16 chains shift, SLVT
4.17% and hold buffers 2.15% of the cell area (2,233 buffers,
``cell_mix.txt``), idle power 6.3% (1.86 mW against 29.37 mW), and the
reset check on the RTL and the netlist. ``clk`` has 8 buffer levels, 278.7
ps of mean insertion and 46.2 ps of register skew at SS
(``clock_tree.txt``; r42 281.9 and 46.6 ps). The final database holds
52,825 cells in 7,612.2 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - r42
     - r43
   * - Pins over 90 ps
     - 4 at SS, worst 98.7 ps; 1 at FF, 90.9 ps
     - none; worst 83.7 ps
   * - Setup at SS
     - +13.96 ps
     - +7.84 ps
   * - Hold at SS, TT, FF
     - +5.6, +5.9, +4.0 ps
     - +5.3, +5.7, +4.0 ps
   * - Standard-cell power
     - 29.41 mW
     - 29.41 mW
   * - Hold buffers
     - 2.11% (2,193)
     - 2.15% (2,233)
   * - IR drop on VDD
     - 0.70%
     - 0.86%

5. Not checked
==============

Once these results were committed (commit 047f56d), ``make -j2 signoff
NUM_THREADS=8`` ran on the same build folder in 39 minutes. Comments in the
ECO's script and settings had changed, so it ran the ECO, the third round
and finish again, and the grade's sign-off gave ``SIGNOFF OPEN
sooke_ft_1000 (not signed off): 29 passed; open: goals`` with ``record``
passing on all 22 items; the three 940 MHz configurations gave ``SIGNOFF
PASS``, and every own check passed. ``make grade-finish NUM_THREADS=8`` of
commit 5931b21, which changes comments of the ECO's script and the third
round's settings, ran those three stages once more and wrote the same
databases, DEF and netlist, byte for byte (MD5). No ``make signoff`` ran
from a clean clone, and the release bars were not applied. The setup margin at SS fell from +14.0 ps to +7.8 ps, since the
registers under the centre buffer now take their edge earlier, and the
third round's setup repair cannot be run with a margin while it stops on
RSZ-0074. The grade's power goal is still missed.
