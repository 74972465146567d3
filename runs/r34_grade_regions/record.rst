=============================================
r34 Speed Grade: Compact Regions and Branches
=============================================

1. Aim
======

Run r32 left 16 clock pins over the 90 ps transition limit, all of them
middle-buffer inputs on the nets of three gate buffers, each wired to 10
to 12 middle buffers across up to 180 um (``clkbuf_clk_free_0_gate``,
``clkbuf_pipeline_gate_gate_2_gate`` and ``..._gate_6_gate``). Every
other clock net of r32 stayed at or under 66 ps after routing. Those three
regions hold registers that lie scattered over the die. This run changed
the tree script (``grade/clock_tree.tcl``) as follows and took the
placed database of r32 through the clock tree, routing, the post-route
repair and finish:

* a region that needs more than four middle buffers, or whose middle
  buffers lie more than 80 um apart (half perimeter), is halved across its
  longer side until it does not, each half with its own gate copy and gate
  buffer;
* each centre buffer drives branch buffers (BUFx16f), each on at most
  three regions within 60 um, halfway from the centre buffer towards them,
  since a centre buffer wired to seven regions was far over the limit on
  the estimate;
* a free region's buffer in the place of a gate is a BUFx12, not a BUFx24,
  to leave it less early;
* the repeaters of run r33 were taken out.

The settings are those of the commit that follows this record, without
its wide clock wires, its 84 ps transition target and its constraints
read on the extracted wires, which came from this run's result.

2. Judging the tree before routing
==================================

The flow's placement estimate times clock wires with M5's resistance
(19.3 ohm/um). On r33's repeater nets it gave 69 ps where the routed wires
gave 138.7 ps, and on r32's worst net 175 ps for 195.1 ps. The tree
variants were therefore compared on a second estimate with the kit's own
clock wire values (51.4 ohm/um, 0.145 fF/um), which read r32's routed
misses at 1.3 to 2.7 times their routed value. On it, this tree's worst
clock pins were the root's net (146.8 ps; r32's root net read 146.7 ps
there and 65.6 ps routed) and one centre net (112.3 ps); every other clock
pin stayed under 70 ps. Variants with six or eight centre buffers and no
branch buffers left centre nets at 214 to 320 ps on that estimate.

3. Flow
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Other
   * - Clock tree, after repair
     - +8.3 / 0
     - +16.1 / +3.8
     - 573 clock buffers, 22 regions of ``clk``, 1,595 hold buffers (1.6% of
       the cell area)
   * - Global route, before its repair
     - -27.7 / -303.6
     - +17.2 / +4.1
     - 0 overflow
   * - Detailed route, extracted
     - -20.8 / -143.8
     - +10.8 / -1.8
     - 0 DRC markers, 15 transition misses, 24.4 minutes
   * - Post-route repair, changed nets routed
     - +6.2 / 0
     - +17.4 / +3.4
     - 245 cells added, 67 resized, 680 nets routed, 2 transition misses,
       9.9 minutes

4. Sign-off probe
=================

``signoff run signoff/sooke_ft_1000.toml --only
frozen,slack,electrical,power,clocks`` (``signoff.txt``, and
``figures.txt`` from ``scripts/signoff_figures.py``):

* ``frozen``, ``power`` and ``clocks`` passed.
* ``electrical`` failed on two clock pins only: the inputs of the two
  west centre buffers, 97.3 and 98.6 ps at SS, on the root's net, which
  runs about 80 um from the root to them. No signal pin was over.
* ``slack`` failed hold at FF by 2.3 ps: ten endpoints behind input ports
  and one output register, worst ``scan_in[7]`` to ``match.p2_key[33]_reg/SI``.
  The flow's own report of the same database gave this path +1.8 ps. The
  port budgets are set at the mean clock arrival of the registers, which
  the constraints measure when they are read, and the flow read them
  before the extracted parasitics, so its reference register had 169.4 ps
  of latency at FF where sign-off's, measured on the wires, had 165.3 ps.
  Reading the constraints again after the parasitics gave -2.26 ps in the
  flow's own session, sign-off's figure.
* Setup +6.2 ps at SS.
* Standard-cell power 29.72 mW (44.06 mW with 14.34 mW of macros) against
  the goal of 29.0 mW, with 6.30 mW in the clock network against r32's
  5.84 mW. The per-instance table of the ``power`` check gave the largest
  groups: the 8,566 scan flops 11.62 mW, the 8,568 buffers named by the
  placement repair 6.05 mW (the changed base of release 1.2: 6,387 and
  4.57 mW at 940 MHz), the 392 leaf buffers 3.91 mW and the 2,073 long-wire
  buffers 1.48 mW.

Own clock tree report (``clock_tree.txt``) at SS: ``clk`` 9 buffer levels
to the deepest register, mean insertion 288.3 ps, register skew 56.3 ps
(r32: 7, 299.3 and 90.7 ps). The plan's targets are 8, 250 and 40.

5. Finding
==========

Compact regions cured the middle-level misses, and the branch level kept
the centre nets under the limit. What is left is the root's own net, a
hold reference measured on the wrong timing, and power, which the tree
raised by 0.46 mW. The next run gives the root's and centre buffers' nets
twice the wire width and spacing, reads the constraints again on the
extracted wires in the post-route repair, and sets the transition target
of every repair to the base's 84 ps.
