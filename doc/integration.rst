===============================
Sooke-FT Integration Notes
===============================

1. Block
========

Sooke-FT is one flat hard block, ``sooke_ft``, in ASAP7. Each switch pipe
holds one. It is a rectangle 1.5 times as wide as it is tall, first
estimated at 198 x 132 um. The routed block has a die of 210.60 x 140.40 um
and a core of 206.28 x 136.08 um (runs r04 and r05), which the hand-off LEF
gives.
Every port and register, and the behaviour behind them, is specified in the
Sooke-FT Interface Specification. These notes give what the chip's top level
must provide and what it receives.

2. Ports and budgets
====================

The table below summarizes the interfaces. Budgets are input and output
delays for the logic outside the block, counted from the mean clock arrival
at the block's registers, with minimum delays of 0 ps. The full port list is
in section 2 of the Sooke-FT Interface Specification.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 18 34

   * - Interface
     - Side
     - Clock
     - Budget (ps)
     - Neighbour
   * - ``req_*``
     - west
     - ``clk``
     - 425 in, 480 out
     - Parser
   * - ``rsp_*``
     - east
     - ``clk``
     - 425 in, 480 out
     - Action stage
   * - ``lrn_*``
     - north
     - ``clk``
     - 585 in, 585 out
     - Control-plane queue, 10 fF load
   * - ``s_axi_*``
     - north
     - ``axi_clk``
     - 1,064 in, 1,064 out
     - Control-plane AXI4-Lite interconnect
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - north
     - own
     - 425 in for the resets
     - Pipe clock generator and reset control
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - both
     - 2,000 in and out, shift mode only
     - Chip test controller

The budgets assume a ``BUFx4_ASAP7_75t_R`` driver on every input and 5 fF on
every output except the learn stream. Every valid and ready output leaves
the block from a flop, and every valid and ready input enters one, so no
combinational path crosses the block from pin to pin.

3. Clocks
=========

``axi_clk`` must be ``clk`` divided by two in the pipe's clock generator,
with rising edges aligned. The block has no synchronizer. Its constraints
define ``axi_clk`` as a clock generated from ``clk`` on its own port, so
every path between the two is timed as one ``clk`` cycle. The two pins must
arrive at the block with their rising edges aligned, because any skew
between them at the pins counts in full against those paths. Inside, the
block pads the ``axi_clk`` tree to meet the ``clk`` tree within 30 ps.

In the shift mode both clocks run at 200 MHz in phase and ``scan_en`` is 1.
In the functional mode ``scan_en`` must be held at 0.

4. Resets
=========

``rst_n`` is synchronous to ``clk`` and ``axi_rst_n`` to ``axi_clk``, and both
are active low. Either may be asserted alone. The minimum lengths, what each
reset clears, and the port behaviour during and after each are in section 8
of the Sooke-FT Interface Specification. No transfer takes place on a port
at an edge at which its reset is low, so the parser, the action stage and
the control-plane queue must treat such edges in the same way, which is
simplest when they share ``rst_n``. After a core reset the block clears its
table before it takes requests.

5. Hand-off views
=================

``make handoff`` builds the views below into ``build/handoff/`` from the
finished database. Each timing view is written in an OpenROAD session that
loads only its own corner, with ideal clock ports, so that neither the fast
view takes the slow corner's delays nor every arc carries the clock port's
driver. The views of the ECO revision do not exist yet. The table below
lists the views.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Full layout. The macros are empty cells of their names, because the
       kit's memory views have no layout
   * - LEF abstract
     - Outline, signal pins on M4 (west and east) and M5 (north and south),
       supply pins on M8 and M9, and obstructions over the layers that the
       block uses (``write_abstract_lef -bloat_occupied_layers``)
   * - Liberty
     - Timing model of the routed block with its extracted parasitics, at
       the SS and FF corners
   * - Netlist
     - Final Verilog netlist, with scan
   * - SPEF
     - Extracted parasitics of the final routed block
   * - SDC
     - The ``func`` constraints as the finishing session read them, with the
       port budgets resolved to numbers

6. Power
========

``VDD`` and ``VSS`` are the block's only supply pins. They are the M8 and M9
mesh of the block, and the chip grid connects to them on the same layers
over the whole block area. The top level routes no signal over the block, whose
signals use M1 to M7 and whose mesh takes M8 and M9.

The block holds its static IR drop within 2% of the supply per rail,
measured from its own M9 pins down to every cell and macro. The drop of the
chip grid down to those pins adds to it, so the top level must keep its own
share within what is left of the chip's limit. The block's figure assumes
1.5 mW per key bank and 0.9 mW per counter bank (13.2 mW for the 12
macros) and the standard-cell power of the sustained workload run.

7. Estimates
============

These figures are estimates and are marked so wherever they appear:

* every timing figure on a path through a macro, because the macros have
  only typical Liberty views, to which a 10% derate is applied;
* the macro powers of 1.5 and 0.9 mW, which are assumptions of the plan;
* the sign-off power and IR drop, which add those macro powers to the power
  tables of the macros' typical-only views (2.7 mW a key bank and 5.2 mW a
  counter bank in the workload, run r04);
* the cell counts before the first synthesis.
