=======================================================
r17 Power Breakdown of Release 1.0 and Clock Tree Trials
=======================================================

1. Aim
======

Release 1.0 (commit 2282188, run r16) spends 42.93 mW in the sustained
workload by the sign-off command's figure, 29.46 mW of it in standard cells
and 13.43 mW in the macros at the specification's figures. Release 1.1 is
to take at least a tenth off the standard cells, to 26.5 mW or less
(``power_mw`` at most 40.0 mW), with every target of both revisions held.
This record breaks the 29.46 mW down by part, writes the plan with the
saving expected from each item before the first full run, and keeps the
three clock-tree trials that chose the tree settings.

2. Breakdown of the r16 base
============================

Made by ``make report-power-breakdown`` (``scripts/power_breakdown.tcl``
and ``scripts/power_breakdown.py``, new in this run) on the r16 base's final
netlist and SPEF (the same database as r11 and r13) with the full-load
window's activity that ``check-power`` writes: the testbench's workload run
from 339 to 7,187 ns, TT corner, functional mode. The register clock part is
the registers' internal power with only their clock pins toggling; the rest
of their power is the register data part. Hold buffers, repair buffers and
logic are split by the unit whose registers or macros their outputs reach
first. The full table is ``breakdown_r16_base.txt``; its summary:

.. code-block:: text

   part                    cells  internal switching  leakage    total  share
   clock tree buffers        925     4.843     4.094   0.0034    8.940  30.4%
   clock dummy loads         637     0.304     0.000   0.0019    0.306   1.0%
   clock gates                 5     0.004     0.003   0.0000    0.007   0.0%
   register clock           8407     7.714     0.000   0.0214    7.735  26.3%
   register data               0     2.514     0.468   0.0000    2.982  10.1%
   logic                   28972     1.759     1.297   0.0230    3.079  10.5%
   repair buffers           9773     1.825     4.327   0.0203    6.172  21.0%
   hold buffers             1429     0.139     0.096   0.0001    0.235   0.8%
   tie cells                 543     0.000     0.000   0.0000    0.000   0.0%
   standard cells          50691    19.102    10.284   0.0702   29.456 100.0%

   Leakage by threshold voltage (mW)
   L       19620   0.0409
   R       28631   0.0031
   SL       2440   0.0262

The clock network (tree, dummy loads, gates and the registers' clock pins)
takes 16.99 mW, 58% of the standard cells. The tree's 925 cells are 876
``BUFx12`` of the tree builder (855 ``clkbuf_*`` and 21 ``delaybuf_*``), 42
``BUFx12`` of the SRAM clock chains, the 5 AXI padding buffers (``BUFx4``)
and 2 ``BUFx6f`` that repair put on the clock ports' nets. The 637 dummy
loads are 628 inverters and 9 ``BUFx12`` with free outputs. The switching part of the tree
buffers is the charge of the clock wires and of the 8,407 registers' clock
pins. Of the registers' clock power, the scoreboard (``board``, 3,307
registers) takes 3.17 mW. Leakage is 0.07 mW in all, so a threshold swap
can save little at TT. Repair buffers take 6.17 mW, most of it (4.33 mW)
the switching of the nets that they drive, which the wires would also draw
without them.

The r16 tree, from ``make report-clock-tree`` on the same database (the
structure table is new in this run, ``clock_tree_structure_r16_base.txt``;
insertion and skew from ``runs/r16_release/clock_tree.txt``):

.. code-block:: text

   clk                                   SS       FF
   register sinks                      8078     8078
   register insertion mean            338.2    203.3   (318.7 to 371.1 at SS)
   register skew                       52.4     39.8
   tree cells: 869 BUFx12 (202.7 um2, 42 of them SRAM chains), 2 BUFx6f,
               4 clock gates, 628 dummy loads (48.8 um2 with 9 BUFx12)
   levels to the deepest register      13 (gates counted), mean 10.3
   level 10: 574 cells, 554 leaf nets of 11.5 registers mean (15 maximum)
   routed tree wire: M2 4,665  M3 4,794  M4 2,429  M5 2,493  M6 631  M7 66
                     total 15,077 um on 876 nets

   axi_clk: 49 BUFx12, 5 BUFx4, 1 gate, 33 dummy loads; 12 levels;
            36 leaf nets of 9.1 registers mean; 838 um of wire

3. Clock tree trials
====================

``flow/cts.tcl`` called the tree builder with ``BUFx12`` alone and its stock
clustering. Its log shows that it chose clusters of 10 registers within
50 um for the 6,372 registers behind the pipeline gate (554 leaf buffers),
and it added 637 dummy loads (628 inverters, 9 ``BUFx12``) to balance
branches. Three trials
ran the clock-tree stage on the r11 placement database (the one that the
release builds) with the same script and other settings, each on 4 threads;
each result was timed at TT on placement parasitics with the workload's
activity (the r16 window, annotated by name, clock nets from the clock
definitions), the same way for the r11 clock-tree database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers allowed; leaf buffer; cluster size / diameter; dummy loads
     - Tree cells
     - Clock group (mW)
     - Sequential (mW)
     - Setup SS / hold FF after the stage (ps)
   * - r11 tree
     - BUFx12; BUFx12; stock (10 / 50 chosen); yes
     - 1,560
     - 9.27
     - 10.7
     - +0.1 / +8.3
   * - t1
     - BUFx4, 6f, 8, 12; BUFx4; 24 / 60; yes
     - 554
     - 4.88
     - 10.9
     - +1.5 / +10.0
   * - t2
     - BUFx4, 6f, 8, 12; BUFx4; 24 / 60; no
     - 514
     - 4.83
     - 10.9
     - +2.9 / +9.3
   * - t3
     - BUFx12; BUFx6f; 20 / 50; no
     - 582
     - 5.48
     - 10.7
     - +0.1 / +10.0

The ``Clock`` group holds the tree cells with the charge of the wires and
clock pins that they drive; ``Sequential`` holds the registers' own power,
which rises by 0.2 mW with the slower edges of the ``BUFx4`` leaves. The
arbiter tree fell from 554 leaf clusters to 266 (t1, t2) and 320 (t3).
The stage's hold buffers fell from 1,309 to 1,206 (t2). t2 saves the most,
4.2 mW at this stage, and was taken into the flow
(``flow/settings/clock.tcl``). After routing it left 33 clock pins over
sign-off's 60 ps transition limit at TT (run r18), and the flow's tree has
``BUFx6f`` leaves on clusters of at most 40 um since (run r19). The register tree keeps its SRAM chains
(``BUFx12``, built after the tree as before) and its AXI padding.

4. Plan
=======

Expected savings, against the 2.96 mW needed:

.. list-table::
   :header-rows: 1

   * - Item
     - Expected saving
     - Reason
   * - Clock tree of t2 (run r18)
     - 3.5 to 4.2 mW
     - 4.2 mW at the clock-tree stage; routing adds wire to the leaf nets,
       which are longer with 24 registers a cluster
   * - Hold buffers
     - under 0.03 mW
     - 103 fewer at the clock-tree stage, at 0.16 uW each
   * - Repair buffers
     - not planned for r18
     - their power is mostly the nets' own switching; fewer buffers on the
       wide nets (a fanout limit above 24) is the next lever if r18 falls
       short
   * - Finer clock gating (RTL)
     - not planned for r18
     - a trial synthesis with Yosys ``clockgate`` (minimum 8 registers per
       enable) found 5,682 of the 8,407 registers behind an enable; the
       scoreboard writes one of its 16 entries a cycle, so gates per entry
       would take most of its 3.17 mW of clock-pin power. It changes the
       RTL after freeze and the clock structure, and is held back unless
       the tree falls short
   * - Size and threshold recovery
     - not planned
     - leakage is 0.07 mW; logic's internal and switching power is 3.1 mW
       in all, and setup at SS has single picoseconds of slack

The full run r18 takes the t2 tree through routing and sign-off; the ECO
revision is then rebuilt from it with its configuration unchanged.
