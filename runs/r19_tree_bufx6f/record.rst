====================================================================
r19 Base and ECO with BUFx6f Leaves on 40 um Clusters, Figures Recorded
====================================================================

1. Run
======

A clone of commit a32bb85 (the tree of commit 35fd0e4: ``BUFx6f`` leaves on
clusters of up to 24 registers within 40 um, ``BUFx4`` to ``BUFx12`` on the
branches, no dummy loads; the route stage of commit ab42f47), with the
stages up to placement copied from r18 (their stamps held). ``make finish``
and ``make eco`` on 8 threads, the own checks on the base, and
``signoff run --record`` on each revision, which wrote the figures that
``runs/signoff.csv`` holds from the release 1.1 candidate on. The record's
``--record`` cannot be given with ``--release`` (SIGNOFF ERROR: "CI and
releases compare figures with the record; write it in a run of your
own"), so these runs used the ordinary bars.

2. Base
=======

``finish_base.txt`` and ``route_base.txt`` (flow's own timing, extracted):

.. code-block:: text

   GRT setup WNS SS           -8.5 ps    (r11: -21.8)
   DRC markers                   0
   setup WNS SS                4.0 ps    (r11: 4.6)
   hold WNS SS                21.7 ps    (r11: 18.5)
   setup WNS FF              192.7 ps    (r11: 196.0)
   hold WNS FF                 6.5 ps    (r11: 5.6)
   cells                     49695       (r11: 50,691)
   cell area                7209.2 um2   (r11: 7,381.8)

Standard-cell power (``breakdown_base.txt``), against the r16 base:

.. code-block:: text

   part                    cells  internal switching  leakage    total   r16 total
   clock tree buffers        516     1.790     3.432   0.0013    5.223     8.940
   clock dummy loads           0     0.000     0.000   0.0000    0.000     0.306
   clock gates                 5     0.004     0.003   0.0000    0.007     0.007
   register clock           8407     7.726     0.000   0.0214    7.747     7.735
   register data               0     2.554     0.467   0.0000    3.020     2.982
   logic                   28972     1.760     1.299   0.0230    3.082     3.079
   repair buffers           9706     1.824     4.321   0.0202    6.166     6.172
   hold buffers             1546     0.156     0.102   0.0001    0.258     0.235
   standard cells          49695    15.813     9.623   0.0662   25.502    29.456

The standard cells draw 3.954 mW less, 13.4%; the tree alone 4.02 mW less
with its dummy loads. Idle power is 1.236 mW, 4.8% of full load (limit 15%).
Own checks: ``check-scan`` (16 chains, longest 539 flops), ``check-cells``
(SLVT 4.35% of cells, hold buffers 1.57% of area, 1,546 buffers),
``check-power`` and ``report-clock-tree`` passed; ``check-floorplan`` did not
run, because its make call recomputed a stamp while ``make eco`` did the same
in the same folder and one removed the other's temporary file (``rm: cannot
remove 'build/synth/inputs.sha.new'``); it ran again afterwards, see below.

The tree (``clock_tree_base.txt``, ``clock_tree_structure_base.txt``):

.. code-block:: text

   clk                                   SS       FF      r16 SS   r16 FF
   register insertion mean            335.7    199.2      338.2    203.3
   register insertion min to max  305.5 to 360.3          318.7 to 371.1
   register skew                       54.9     32.9       52.4     39.8
   register slew maximum               57.4     36.5       24.4     16.0
   register slew mean                  38.1     21.5       18.6     11.1
   buffer levels to deepest              12       12         12       12
   crossing gap minimum / maximum  -20.8 / 16.5            -23.0 / 16.3

   tree cells 488: 147 BUFx12 (34.3 um2), 337 BUFx6f (49.1 um2), 4 gates
     (r16: 869 BUFx12, 202.7 um2, and 628 dummy loads, 48.8 um2)
   levels to the deepest register 13 with the gates, mean 10.3 (r16: 13, 10.3)
   354 leaf nets of 22.8 registers mean, 24 maximum (r16: 703 of 11.5, 15)
   routed tree wire 14,365 um (r16: 15,077)

The register clock-pin transition at TT, from the routed database and its
SPEF (``clock_slew_TT_base.txt``), is 41.9 ps at worst, against sign-off's
limit of 60 ps. The tree has as many levels as before: the clusters are
twice as large, but the branches above them (the H-tree down to level 9)
are built as before, so the insertion changed by 2.5 ps only.

3. ECO revision
===============

``make eco`` on the base, with the ECO's configuration and limits unchanged
(``eco_repair.txt``, ``eco_swap.txt``, ``finish_eco.txt``). The repair
found a hold miss of 10 ps uncertainty at FF and pins over the margin,
added 551 cells and resized 18 (12 more resizes taken back), moved no start
cell, and left one pin over the margin. It routed 49,991 signal nets again
(nets_rerouted; 523 clock nets kept their wires) to 0 DRC markers; 943 nets
had changed pins. The swap stage gave 4 drivers their faster threshold
twin. Flow's timing after the stage: setup +9.7 ps at SS, hold +17.5 ps at
SS and +1.8 ps at FF, 50,246 cells, 7,261.7 um2. The own checks on the ECO
database passed: floorplan and scan, ``check-scan``, ``check-cells`` (SLVT
4.39%, hold buffers 1.57% of area) and ``check-power`` (25.58 mW full load,
idle 4.8%).

4. Sign-off
===========

``signoff run --record`` on each revision (``signoff_base.txt``,
``signoff_eco.txt``): ``SIGNOFF PASS sooke_ft`` (28 passed) and
``SIGNOFF PASS sooke_ft_eco`` (29 passed), the record check not compared
because these runs wrote it. Figures:

.. code-block:: text

                          base (5 ps hold unc.)   ECO (10 ps hold unc.)
   setup func SS/TT/FF    +3.97/+137.7/+193.1     +9.73/+139.7/+194.0 ps
   hold func SS/TT/FF     +21.7/+15.3/+6.5        +17.5/+9.4/+1.8 ps
   setup shift SS         +2,384.9                +2,385.8 ps
   worst transition SS    105.1 (limit 120)       89.0 (limit 90) ps
   clock pin slew TT      41.9                    42.8 ps (limit 60)
   power_mw               38.973                  39.056
   cell_area_um2          7,209.2                 7,261.7
   eco_cells              -                       573
   IR drop VDD / VSS      1.02% / 1.01%           1.02% / 1.01%
   mutants                27 of 30, 20 of 20      as the base

The ECO's hold at FF is +1.8 ps, against +0.9 ps in release 1.0.
