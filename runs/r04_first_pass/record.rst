=================================
r04 First Routed Pass and Sign-off
=================================

1. Result
=========

The RTL of commit 403716f went through every stage with the flow of commit
03613fd on 8 threads: synthesis to placement in 9 minutes, the clock tree in
16, global and detailed routing in 38 (28 of them in the detailed router),
and fill, extraction and GDS in 8. The detailed router went from 16,121
markers after its first iteration to 0 after its seventh. ``signoff run signoff/sooke_ft.toml -j 6`` then ran on
the finished database in 17 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route and repair
     - Final, own extraction
     - Sign-off
   * - Setup WNS at SS (ps)
     - +2.7
     - +1.1
     - +17.7
     - +20.4 (func)
   * - Hold WNS at SS / FF (ps)
     - +22.8 / +10.0
     - +27.4 / +10.0
     - +24.4 / +2.4
     - +22.6 / +3.9 (func and shift)
   * - Setup WNS at FF (ps)
     - +189.0
     - +192.2
     - +199.5
     - +197.8
   * - Overflow total / maximum
     -
     - 0 / 0
     -
     -
   * - DRC markers (router)
     -
     -
     - 0
     - 0, and 0 deck violations outside the stock rules

The final database holds 49,781 standard cells (without taps and fill) of
7,314.7 um2, 54.5% of the 206.28 x 136.08 um core in a 210.60 x 140.40 um
die. The tree has 894 clock buffers and five ``axi_clk`` padding buffers,
which meet the ``clk`` tree at the crossing registers within 1.7 ps. Hold
buffers number 1,010 after the tree (1.0% of the cell area; 1.30% in the
final database by ``scripts/cell_mix.tcl``, with 4.87% SLVT). The worst
setup path runs from ``lrn_ready`` into the learn output register
(``worst_setup_SS.txt``), and the worst hold path from ``scan_in[0]`` into the
request skid register at FF (``worst_hold_FF.txt``).

.. image:: layout.png

The congestion picture (``congestion.png``, ``make congestion-map``) shows
the global router's usage on the tree's database. The macros read high
because their blockages take the lower layers' capacity; usage is 22% over
M2 to M7 and no edge overflows (``congestion.txt``). Both pictures were
reduced to 700 and 450 pixels with ImageMagick's ``convert`` from the flow's
own images.

2. Clock tree
=============

The tree of r03 left 175 leaf buffers over the transition limit. The tree
builder's obstruction handling had moved every branch point that fell on a
key bank into the centre channel. A run of the tree alone with and without
that handling on this placement read:

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst clock-pin transition (ps)
     - Clock pins over 120 ps
     - Latest register (ps, SS)
   * - With obstruction handling (r03 settings)
     - 434
     - 263
     - 512
   * - Smaller clusters and 30 um buffer spacing
     - 466
     - 181
     - 531
   * - Without obstruction handling
     - 205 (the ``axi_clk`` padding buffer)
     - 3
     - 403

The last one was kept. Its three remaining pins were the ``axi_clk`` padding
buffers, which the script placed at the die's corner because it read the
port's location from the wrong fields; it now takes the pin's box. One level
of SRAM lift left the counter banks 15 ps short of their 50 ps input hold at
FF; two levels were used.

3. Sign-off
===========

The command's own lines (``signoff.txt``):

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 33 s
         fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0], s_axi_rresp[1]
   FAIL  electrical   7 of 13 items passed, 479 s
         fail slew/func/SS: 19 pins over; worst sram_clkbuf_4/A 0.1506 ns (at most 0.12), sram_clkbuf_6/A 0.1482 ns (at most 0.12)
   FAIL  ir           0 of 2 items passed, 925 s
         fail drop/VDD: 3.4989 % (at most 2), 24.5 mV at way[3].bank.counter_half[1].counter_memory.memory (169.312, 114.144)
   FAIL  rtl          5 of 6 items passed, 1017 s
         fail registers: 856 of 8134 registers' next states differ from the RTL: board.key[1][0], ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sooke_ft (not signed off): 24 passed; failed: rtl, structure, ir, electrical, record

Every other check passed: lock, design, bench, coverage (99.7% of lines,
99.0% of branches), mutants (86.7% general, 100% control), gatesim, size,
equiv, crossings, placement, macros, grid, routing, drc, lvs, corners,
parasitics, slack (36 items, both modes at SS, TT and FF), clocks, sdc,
constrained, exceptions, power and goals.

Diagnosis and fix, each in commit 571c225:

* ``rtl``: Yosys widened the scoreboard's 16 key words and 16 target words
  into two long words before mapping them to flops, so the flops were named
  ``board.key[0][0]`` to ``board.key[1][959]`` and none matched the RTL's
  ``board.key[j][b]``. The equivalence to the synthesized netlist and the
  netlist bench runs passed, so this was a naming fault. The scoreboard's
  arrays now map one register a word before the generic passes.
* ``ir``: the drop reached 20 to 24.5 mV only in the strip above the counter
  banks (y above 112 um), against about 5 mV elsewhere. That strip lies
  beyond the last VDD row of the M8 mesh (116.8 um), so its current ran along
  M7 to reach the pins. M7 to M9 now run at a 10.8 um pitch.
* ``electrical``: seven of the 19 pins were the inputs of the SRAM clock
  buffers, which stood at the macros' pins at the end of a long branch wire.
  The buffers now stand beside their branch buffer and drive that wire. The
  other twelve were data pins at 121 to 136 ps, up to 13% above the global
  router's estimate; repair now keeps 30% margin in place of 20%.
* ``structure``: the interface answers writes OKAY or SLVERR and reads always
  OKAY, so ``s_axi_bresp[0]`` and ``s_axi_rresp`` are constant. They are
  listed under ``[[allow]]`` with that reason.
* ``record``: no ``runs/signoff.csv`` existed yet. It is written by the run
  that follows these fixes.

The signoff power figure is 94.5 mW, of which 65.6 mW is the macros: the
command adds the specification's 1.5 and 0.9 mW to the power tables of the
macros' typical-only views, which give 2.7 mW a key bank and 5.2 mW a counter
bank. The IR drop above therefore rests on about five times the macro power
that the specification assumes, and is an estimate.

4. Tried and dropped
====================

A repair stage on the routed database was tried: extraction, repair of
transitions and hold, legalization of the changed cells only, removal of the
wires of the 540 touched nets and an incremental detailed route. Repair
changed 288 cells, but the detailed router's first iteration grew to 1.68
million markers, so the stage was stopped and left out of the flow. The
transition fixes went into the clock-tree script and the repair margin
instead.

5. Not checked
==============

The hand-off views were not written from this database. The own checks ran
on it afterwards, on copies of its database, netlist and SPEF:

* ``scripts/check_floorplan.tcl`` passed: 54.5% utilization, 1.500:1, every
  macro placed and turned as planned, no port off its side, 16 chains of at
  most 539 flops holding all 8,406 scan flops.
* ``scripts/cell_mix.tcl`` passed: 4.87% SLVT, hold buffers 1.30% of the
  cell area.
* ``scripts/scan_shift.sh`` first failed to compile, because the netlist
  that it writes still held the fill cells. With them left out (commit of
  this record) it passed: 16 of 16 chains shift, 17,248 bits checked.
* ``scripts/idle_power.sh`` passed: standard-cell power 1.51 mW idle against
  28.89 mW at full load, 5.2% (limit 15%), with every pin's activity read.
