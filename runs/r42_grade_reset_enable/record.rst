==================================================
r42 Speed Grade: Reset Pin Through One Gate Cell
==================================================

1. Aim
======

``make signoff`` of commit f43bbb5 from a clean checkout built the speed
grade from release 1.3's RTL for the first time and failed ``slack`` on
it, outside the open-items list::

  sooke_ft_1000:slack:setup/func/SS: -0.061949 ns (at least 0), rst_n to
  pipeline_gate.gate_copy_3/ENA; 12 of 18327 endpoints miss, by 0.4792 ns in all

A first build of the grade from commit f43bbb5's sources, in an empty
build folder at ``NUM_THREADS=8``, reproduced the miss at the clock tree
stage. The grade was then built again from synthesis with the sources of
commit 83bbf2c and taken through routing, both post-route rounds and the
sign-off command. The 940 MHz part was built in the same folder for the
grade's ``frozen`` check and for the sign-off of all four configurations.

2. Cause
========

The first build missed setup at the clock tree stage by 88.6 ps, with
743.4 ps of TNS, on ten copies of the pipeline gate. Its worst
path (``cts/worst_paths_SS.txt``), shortened::

  425.0  741.0 ^ input external delay
   30.0  771.0 ^ rst_n (in)
   ...   894.4 ^ _70382_/Y (AND2x4_ASAP7_75t_SL)
   32.9  927.3 ^ _70387_/Y (AND5x2_ASAP7_75t_SL)
   36.7  984.7 ^ _70388_/Y (AND5x2_ASAP7_75t_SL)
   39.1 1023.8 ^ _70389_/Y (AND5x2_ASAP7_75t_SL)
   12.6 1036.4 v _70390_/Y (INVx8_ASAP7_75t_SL)
   ...  1169.0 v pipeline_gate.gate_copy_8/ENA (ICGx1_ASAP7_75t_L)
        1080.4   data required time
         -88.6   slack (VIOLATED)

The pin reaches the enable's gate chain at its head and passes four gates
that the other terms of the enable, all from registers, need. ABC maps the
flat netlist for delay with every input at time zero, so it takes the pin,
which arrives 425 ps into the cycle, for an early input. Timing repair
buffers and sizes the chain but keeps its order, and the gates are clocked
about 150 ps ahead of the registers, so 340 ps is left for the pin's path.

3. Fix
======

The pin's term of the pipeline and learn enables is a module of its own,
``grade/rtl/reset_enable.sv``, with ``keep_hierarchy``. ``flow/synth.tcl``
maps it apart from the rest and then flattens it into the netlist, which
gives an inverter on the rest of the enable and one ``NAND2`` with the pin
at each gate enable. The base's synthesis with the changed script wrote a
netlist equal byte for byte to the one before, so no stage of the 940 MHz
part changed. The same path at the clock tree stage, to the learn gate's
worst copy::

  425.0  731.1 v input external delay
   ...   876.9 v place28355/Y (BUFx6f_ASAP7_75t_SL)
   28.3  905.1 ^ _70836_/Y (NAND2x2_ASAP7_75t_SL)
   ...  1064.8 ^ learn_gate.gate_copy_10/ENA (ICGx1_ASAP7_75t_L)
        1074.7   data required time
          10.0   slack (MET)

.. list-table::
   :header-rows: 1

   * - Stage, setup at SS
     - Before (f43bbb5)
     - After
   * - Clock tree, WNS / TNS
     - -88.6 / -743.4 ps
     - +8.7 / 0.0 ps
   * - Global route
     - not run
     - +1.5 ps, overflow 0 / 0
   * - First post-route round, routed
     - not run
     - +10.6 ps, 172 cells added, 6 resized, 384 nets routed, 5 pins over 90 ps
   * - Second post-route round, routed
     - not run
     - +14.0 ps, 6 cells added, 44 nets routed, 5 pins over 90 ps
   * - Sign-off, ``setup/func/SS``
     - -61.9 ps, 12 endpoints (clean checkout)
     - +13.96 ps, ``match.p2_index[14]_reg`` to ``board.word_found[1]_reg``

4. Sign-off
===========

``make signoff-base``, ``make signoff-revisions`` and ``make
signoff-grade`` ran on this build folder, which are the three parts of
``make signoff``. ``sooke_ft``, ``sooke_ft_fix`` and ``sooke_ft_eco`` gave
SIGNOFF PASS, every own check passed on their databases, and the hash and
reset checks passed. On the grade the first run gave ``SIGNOFF FAIL``,
failed ``electrical`` and ``record``, and left ``goals`` open:

* ``slack`` passed all 36 items. Setup +13.96 ps at SS, +149.5 ps at TT and
  +215.8 ps at FF; hold +5.6, +5.9 and +4.0 ps at SS, TT and FF beyond the
  10 ps uncertainty; the shift mode's setup +2,445.6 ps at SS. At TT and FF
  the worst setup path is still ``rst_n`` into a learn gate copy's enable.
* ``electrical`` failed on four data pins at SS (worst ``wire32352/A``,
  98.7 ps) and one clock pin at FF (``clkbuf_clk_centre_0_branch_2/A``,
  90.9 ps), against 90 ps. The data pins are one-load nets driven by a
  BUFx4, a BUFx3 or an AO21x2 over a long wire, and the clock pin is the far
  end of a centre buffer's net, which both post-route rounds keep as
  routed. r38 had one data pin over. The FF row was added to the open-items
  list and the SS row given the new figures.
* ``goals`` failed on standard-cell power, 29.41 mW against 29.0 mW (43.75
  mW with the macros, 6.41 mW in the clock network), an open item.
* ``record`` gave an error, since ``runs/signoff.csv`` had no row for the
  grade.
* Every other check passed: equivalence, ``rtl``, bench, gate-level
  simulation, coverage, mutants, ``frozen``, placement, routing, DRC, LVS,
  IR drop (0.70% on VDD, 0.79% on VSS), clocks, power and the rest.

With the open-items list changed, ``signoff run signoff/sooke_ft_1000.toml
-j 8 --record`` ran again on the same database and gave ``SIGNOFF OPEN
sooke_ft_1000 (not signed off): 27 passed; open: electrical, goals``, and
wrote the grade's 20 figures to ``runs/signoff.csv``. Its 114 figures
equal those of the first run but for the RTL simulation's time
(``signoff.txt`` and ``figures.txt`` are from this run).

The grade's own checks passed (``own_checks.txt``): 16 chains shift, SLVT
4.18% and hold buffers 2.11% of the cell area (``cell_mix.txt``), and the
reset check on the RTL and on the netlist. The idle-power check passed
with 6.3% (1.86 mW idle against 29.37 mW) after its own fault was mended
(section 5). ``clk`` has 8 buffer levels, 281.9 ps of mean insertion and
46.6 ps of register skew at SS (``clock_tree.txt``; plan 8, 250 and 40; r38
9, 291.1 and 69.1). The final database holds 52,784 cells in 7,608.9 um2.

5. Idle-power check
===================

r39 gave the grade 43.9% of idle power. ``scripts/idle_power.sh`` passed the
grade's period to the workload run, which sets the window, and not to the
four runs that dump the activity, which ran at the bench's 1.064 ns. The
window then held 940 cycles that still carried the hits-only phase and its
drain. A simulation of the grade's RTL with a monitor, outside the
repository, found every clock gate closed and no macro access in the true
window. The dumps now take the period, every run prints it, and the check
fails when a dump's period differs from the workload's. A copy of the
script without the dumps' period, on the base's netlist at
``PERIOD_NS=1.000``, failed with::

  FAIL idle_power dump to load_start_ns ran at a period of '1.0640' ns, the workload at 1.0000 ns

6. Mutants
==========

On the grade's RTL 27 of 30 mutants and 20 of 20 in control logic were
caught. One survivor is new: the pin's term stuck at 0 in
``reset_enable``. Traffic keeps both gates open whenever a valid is 1, so
the locked bench cannot see it. The reset check's directed case, with both
valids held at 1 behind closed gates, fails on it
(``make check-reset-grade-enable-case``, now in CI) and passes on the
design. The other two survivors are those of the 940 MHz part.

7. Not checked
==============

Once these results were committed (commit 590d0b3), ``make -j2 signoff
NUM_THREADS=8`` ran on the same build folder in 60 minutes and ended
``signoff: the four configurations ran, the own checks passed and the
command did not fail``, with ``SIGNOFF OPEN sooke_ft_1000 (not signed off):
28 passed; open: electrical, goals``, ``record`` now passing. No
``make signoff`` ran from a clean clone, and the release bars were not
applied. The grade's five
transition misses were not mended, and its power goal is still missed.
