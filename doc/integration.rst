===============================
Sooke-FT Integration Notes
===============================

1. Block
========

Sooke-FT (``sooke_ft``) is the flow-state exact-match table of one switch
pipe, and each of the chip's eight pipes holds one. It takes requests from
the parser on its west edge and sends responses to the action stage on its
east edge. Learn records leave for the control-plane queue on the north
edge, where the AXI4-Lite port, the clocks and the resets also enter. It is
one flat hard block in ASAP7 with 12 SRAM macros. The ports and registers,
and the behaviour behind them, are specified in the Sooke-FT Interface
Specification. These notes give what the chip's top level must provide and
what it receives.

Two revisions are delivered, and from release 1.2 on both carry its
functional change, which clears the response and learn valids from the
first edge of a core reset (section 6). The current stepping tapes out on
the changed base, which is the signed-off base with an inverter, three OR
gates and three buffers added by a script on its routed database. In
release 1.3 the base was laid out again from RTL for the hash's new way 3
rows (Sooke-FT Interface Specification, section 4.2), and both revisions
were made from it by the same scripts (runs r40 and r41). The ECO revision serves the next stepping, which signs off with
tighter hold and transition limits (Sooke-FT Specification, section 15). It
is made by a script on the routed database of the changed base that only
adds buffers and resizes cells. The function, the macros, the ports, the clock
gates and the clock-tree buffers are frozen, and every cell of the base
keeps its place. The outline and pins of section 3 therefore serve both
revisions. Section 8 gives what differs between them.

2. Hand-off views
=================

``make handoff`` writes one set of views for each revision that tapes out,
those of the changed base into ``build/handoff/base/`` and those of the ECO
revision into ``build/handoff/eco/``. The base views come from the final
database of the changed base and the base's functional constraints. The ECO views come from the final
database of the ECO and the next stepping's functional constraints, and the
ECO database is built first where it is missing. One script writes the
timing and abstract views of both revisions. The table below lists the
files of one revision.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - View
     - File
     - Content
   * - GDS
     - ``sooke_ft.gds``
     - Full layout, streamed from the final database with the kit's cell
       layouts. The macros are empty cells of their names
       (``fakeram_256x128``, ``fakeregfile_128x64``), because the kit has
       no layout for them.
   * - LEF abstract
     - ``sooke_ft.lef``
     - Outline (``CLASS BLOCK``), signal pins on M4 (west and east) and M5
       (north and south), supply pins on M8 and M9, and obstructions over
       every layer that the block occupies
       (``write_abstract_lef -bloat_occupied_layers``). It is written in the
       SS session.
   * - Liberty, SS
     - ``sooke_ft_SS.lib``
     - Timing model of the routed block with its extracted parasitics at
       the slow corner (SS, 0.63 V, 100 C), library ``sooke_ft_SS``
   * - Liberty, FF
     - ``sooke_ft_FF.lib``
     - The same at the fast corner, library ``sooke_ft_FF``
   * - Netlist
     - ``sooke_ft.v``
     - Final Verilog netlist, with scan
   * - SPEF
     - ``sooke_ft.spef``
     - Parasitics extracted from the final database with the kit's one set
       of rules, which serves both corners
   * - SDC
     - ``sooke_ft.sdc``
     - The functional constraints as the finishing session read them

Each Liberty view is written in an OpenROAD session that loads only its own
corner, because with both corners loaded the fast view would take the slow
corner's clock-to-output and hide hold misses at the top. For these sessions
the functional constraints leave the clock ports ideal, with no driving cell
and a transition of 0 ps, since a timing model would otherwise count the
clock driver into every arc. Data inputs keep the driver of section 4. The
views of both revisions have the same library and cell names, so a timing
run at the top must read the views of one revision only.

The SDC view is written by the finishing session, with propagated clocks,
and differs from the sign-off constraints where the flow changes them.
``scan_en`` is left free, with its setup paths false, in place of the
functional mode's case analysis, and a fanout limit of 24 is added. Each
port budget is written against the clock pin of one register at the mean
clock arrival (``-reference_pin``), so the file serves a timing run of the
block's netlist and SPEF, not a run of the top. The Liberty views are
written with ``scan_en`` free in the same way, so that pin carries hold arcs
only, and the top must hold it at 0 by case analysis in the functional
mode.

3. Outline and pins
===================

3.1 Outline
-----------

The die is 210.60 x 140.40 um with its lower-left corner at (0, 0). The core
is 206.28 x 136.08 um, inset by 2.16 um on each side. All figures in this
section were measured on the placed database of the current flow. Pins and
outline are set at the floorplan stage and do not move afterwards, and the
ECO's sign-off configuration holds the ports, pins, pin order and outline
to those of the base.

3.2 Signal pins
---------------

The block has 509 signal pins on the die boundary. Each is 0.024 um wide
along its edge and 0.5 um deep. The pins of one group are spread evenly over
their span of the edge, each on the nearest routing track of its layer
(0.048 um), so the pitch alternates between two values one track apart.
Positions are pin centres, counted from the south end of the west and east
edges and from the west end of the north and south edges. The LEF abstract
gives the position of each pin.

The west edge holds the request port, in order from the south:
``req_valid``, ``req_ready``, ``req_opcode``, ``req_length``,
``req_timestamp`` and ``req_key``, each bus with bit 0 first. The table below
gives its pins.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 28 22

   * - Interface
     - Pins
     - Layer
     - Span (um)
     - Pitch (um)
   * - ``req_*``
     - 154
     - M4
     - 7.452 to 132.972
     - 0.816 or 0.864

The east edge holds the response port, in order from the south:
``rsp_valid``, ``rsp_ready``, ``rsp_hit``, ``rsp_learned``, ``rsp_handle``,
``rsp_packets``, ``rsp_timestamp`` and ``rsp_length``. The table below gives
its pins.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 28 22

   * - Interface
     - Pins
     - Layer
     - Span (um)
     - Pitch (um)
   * - ``rsp_*``
     - 66
     - M4
     - 14.892 to 125.532
     - 1.680 or 1.728

The north edge holds three groups. From the west they are the AXI4-Lite port
(write address, write data, write response, read address and read data
channels), the clocks and resets, and the learn stream (``lrn_valid``,
``lrn_ready``, ``lrn_status``, ``lrn_handle``, ``lrn_sequence`` and
``lrn_key``). The table below gives their pins.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 28 22

   * - Interface
     - Pins
     - Layer
     - Span (um)
     - Pitch (um)
   * - ``s_axi_*``
     - 106
     - M5
     - 6.732 to 96.444
     - 0.816 or 0.864
   * - ``axi_rst_n``, ``axi_clk``, ``clk``, ``rst_n``
     - 4
     - M5
     - 100.572 to 110.028
     - 3.120 or 3.168
   * - ``lrn_*``
     - 146
     - M5
     - 114.012 to 203.964
     - 0.576 or 0.624

The clock and reset pins lie near the middle of the north edge, above the
root of the ``clk`` tree. From the west, ``axi_rst_n`` is at 100.572 um,
``axi_clk`` at 103.740 um, ``clk`` at 106.860 um and ``rst_n`` at
110.028 um.

The south edge holds the scan ports. From the west, ``scan_in[15]`` and
``scan_out[15]`` of the ``axi_clk`` chain come first, then ``scan_en``, then
``scan_in`` and ``scan_out`` of chains 0 to 14 in pairs. The table below
gives their pins.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 28 22

   * - Interface
     - Pins
     - Layer
     - Span (um)
     - Pitch (um)
   * - ``scan_*``
     - 33
     - M5
     - 13.404 to 197.196
     - 5.712 or 5.760

3.3 Supply pins
---------------

``VDD`` and ``VSS`` are the block's only supply pins. They are the M8 and M9
stripes of its power mesh, 1.6 um wide at a pitch of 10.8 um for each net,
and each ``VDD`` stripe lies 2.0 um north or east of a ``VSS`` stripe. The M8
stripes run across the core width (x from 2.16 to 208.44 um) and the M9
stripes across its height (y from 2.151 to 138.249 um). The table below
gives the stripes, measured on the same database.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 14 42

   * - Net
     - Layer
     - Direction
     - Stripes
     - Centres (um)
   * - ``VDD``
     - M8
     - horizontal
     - 12
     - y from 9.56 to 128.36
   * - ``VSS``
     - M8
     - horizontal
     - 13
     - y from 7.56 to 137.16
   * - ``VDD``
     - M9
     - vertical
     - 19
     - x from 9.56 to 203.96
   * - ``VSS``
     - M9
     - vertical
     - 19
     - x from 7.56 to 201.96

4. Port budgets
===============

The budgets are input and output delays for the logic outside the block,
counted from the mean clock arrival at the block's registers (section 5.2).
The block uses the rest of the period. Minimum input and output delays are
0 ps, so an input must not change before that mean arrival, and an output
holds its value only until the mean arrival of the edge that changes it.
The table below gives the budgets of each interface. The full port list is
in the Sooke-FT Interface Specification, section 2, and the budgets are
derived in the Sooke-FT Specification, section 12.2.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 28 28

   * - Interface
     - Edge
     - Clock
     - Budget (ps)
     - Neighbour
   * - ``req_*``
     - west
     - ``clk``
     - 425 in, 480 out (``req_ready``)
     - Parser
   * - ``rsp_*``
     - east
     - ``clk``
     - 425 in (``rsp_ready``), 480 out
     - Action stage
   * - ``lrn_*``
     - north
     - ``clk``
     - 585 in and out
     - Control-plane queue
   * - ``s_axi_*``
     - north
     - ``axi_clk``
     - 1,064 in and out
     - Control-plane AXI4-Lite interconnect
   * - ``rst_n``
     - north
     - ``clk``
     - 425 in
     - Pipe reset control
   * - ``axi_rst_n``
     - north
     - ``axi_clk``
     - 425 in
     - Pipe reset control
   * - ``clk``, ``axi_clk``
     - north
     - own
     - none
     - Pipe clock generator
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - ``clk``, and ``axi_clk`` for chain 15
     - 425 in, 480 out in the functional mode, 2,000 in and out in the
       shift mode
     - Chip test controller

The budgets assume a ``BUFx4_ASAP7_75t_R`` driver on every input and a load
of 5 fF on each output, or 10 fF on the ``lrn_*`` outputs, whose receiver is
farther away. The maximum transition on signal nets is the specification's
limit of each revision (section 8). Every valid and ready output leaves the
block from a flop, except in the speed grade, whose ``lrn_valid`` and learn
record leave through a 2:1 select of two flops (Sooke-FT Specification,
section 16.2). Inputs may pass through logic before their first flop,
within their budgets. No combinational path crosses the block from pin to
pin, so the Liberty views carry no arc from an input to an output.

5. Clocks
=========

5.1 Clock relation
------------------

``axi_clk`` must be ``clk`` divided by two in the pipe's clock generator,
with rising edges aligned. The block has no synchronizer. Its constraints
define ``axi_clk`` as a clock generated from ``clk`` by two on its own port,
so each path between the two domains is timed as one ``clk`` cycle. The two
pins must therefore see their rising edges aligned, because any skew between
them at the pins counts in full against those paths. Inside, the ``axi_clk``
tree is padded at its root to meet the ``clk`` tree within 30 ps at the
registers of the crossing (Sooke-FT Specification, section 5).

In the shift mode both clocks run at 200 MHz in phase and ``scan_en`` is 1.
In the functional mode ``scan_en`` must be held at 0.

5.2 Clock arrival in the timing views
-------------------------------------

The Liberty views are written with ideal clock ports and with the block's
clock trees propagated over the extracted parasitics. Each setup, hold and
clock-to-output arc in them is counted from the ``clk`` or ``axi_clk`` pin,
so it already contains the block's insertion delay from that pin to its
registers, and the top must not add that insertion again. Each clock pin
also carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, the
shortest and longest insertion inside the block, for balancing the top's
clock tree against the block.

The top must add what lies outside the views. That is its own clock latency
from the clock generator to the block's ``clk`` and ``axi_clk`` pins, and the
delay that a real transition at those pins adds in the first stage of the
block's trees, since the views assume 0 ps there. The port budgets of
section 4 count from the mean arrival at the block's registers, which is the
top's arrival at the clock pin plus the block's insertion.

The table below gives the block's clock insertion from each clock pin to its
registers in the base revision, as the mean and the range over the
registers, without derates (run r40, repeated by the release run r41,
measured by the project's clock tree report on the changed base's final
database and its extracted parasitics).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Insertion at registers, SS (ps)
     - FF (ps)
   * - ``clk``
     - 333.9 (299.3 to 353.8)
     - 198.5 (178.3 to 215.0)
   * - ``axi_clk``
     - 339.3 (324.4 to 343.7)
     - 197.3 (187.9 to 200.6)

5.3 Hold margin inside the block
--------------------------------

The block's own sign-off meets hold at FF with +4.5 ps beyond the 5 ps
uncertainty in the changed base and with +1.7 ps beyond the 10 ps
uncertainty in the ECO revision (runs r40 and r41). A flat timing run of a top with
its blocks' netlists and parasitics can read hold inside a block a few
picoseconds worse than the block's own run, since the top's clock tree and
its derates reach the block's registers. The ECO revision therefore has no
margin for that beyond its uncertainty, and the changed base little. A
top that times this block flat, or that adds clock uncertainty of its own
at the block's registers, must check hold inside the block at FF and
leave the block's registers out of any hold relaxation.

6. Resets
=========

``rst_n`` is synchronous to ``clk`` and ``axi_rst_n`` to ``axi_clk``, and
both are active low. Either may be asserted alone. What each reset clears,
the port behaviour during and after each, and the minimum lengths are given
in the Sooke-FT Interface Specification, sections 8.1 to 8.3. No transfer
takes place on a port at an edge at which its reset is low. The parser, the
action stage and the control-plane queue must treat such edges in the same
way, which is simplest when they share ``rst_n``. After a core reset the
block clears its table before it takes requests.

From release 1.2 on, ``rsp_valid`` and ``lrn_valid`` are 0 at every edge
after the first edge at which ``rst_n`` is low, from any state, so a
four-state simulation of a core reset sees neither unknown after that edge.
A response or learn record that waits at the first edge is still presented
there and discarded, so the rule above stays. In release 1.1 both valids
were 0 only from the second edge, and after power-up the first could leave
a stale 1.

7. Power
========

7.1 Grid connection
-------------------

The chip grid connects to the block's ``VDD`` and ``VSS`` stripes of
section 3.3 on M8 and M9 over the whole block area. The block's IR drop was
computed with ideal supplies at all 19 M9 stripes of each net, so the top
must feed all of them. A stripe left unfed makes the block's drop larger
than the figure in section 7.2. The block's signals use the layers up
to M7 and its mesh takes M8 and M9, so the top routes no signal over the
block. The abstract obstructs M1 to M9 over the whole block.

7.2 IR drop
-----------

The chip's limit is a static drop of 2% of the supply per rail, from the
chip's supply down to the cells. The drop of the chip grid down to the
block's M9 pins and the block's drop from those pins down to its cells and
macros add, so the limit is shared between the two levels. The block is
signed off against the whole limit (Sooke-FT Specification, section 14), so
the top must budget its grid from the block's measured drop, not from the
limit. The table below gives the block's drop in the base revision, its
share of the chip's limit and what is left for the chip grid. The figures
rest on the power of section 7.3 and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Rail
     - Drop from the M9 pins (% of supply)
     - Share of the chip's limit (%)
     - Left for the chip grid (% of supply)
   * - ``VDD``
     - 1.02
     - 51
     - 0.98
   * - ``VSS``
     - 1.01
     - 51
     - 0.99

7.3 Power
---------

The block's power is an estimate. Sign-off reads the macros' views without
their power tables, so each macro draws the specification's assumed figure.
The standard cells draw the power of the testbench's sustained workload run,
computed on the final netlist with extracted parasitics. The table below
gives the power of the changed base from its sign-off (runs r40 and r41).
The ECO revision draws 39.15 mW. Sign-off counted 13.4 mW for the macros,
against the specification's 13.2 mW, and the difference was not traced.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Power (mW)
   * - Key banks, 4 at 1.5 mW
     - 6.0
   * - Counter banks, 8 at 0.9 mW
     - 7.2
   * - Macros together
     - 13.2
   * - Standard cells, sustained workload
     - 25.6
   * - Block, as sign-off counts it
     - 39.1

8. Revisions
============

The two revisions differ only in the limits that they sign
off against and in the cells that the ECO adds or resizes, of which there
may be at most 1,500. The ECO's sign-off configuration holds the ports,
pins, pin order, outline, logic, clock tree and placement of the changed
base. Fill is taken out and put back around the new cells, which the
frozen check does not count as a change. Only the nets whose pins changed,
and the few kept nets that the router could not rip up at their own pins,
are routed again. Every other wire, the clock nets' too, is kept. After routing, a few cells
take their twin of a faster threshold voltage, with the same outline and
pins, to mend the last transition misses. The GDS, netlist, SPEF and Liberty views therefore differ between
the revisions, while the outline, pins and supply pins do not. The table
below compares the two, with the figures of the development run r40, which
the release run r41 repeated.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Changed base
     - ECO revision
   * - Stepping
     - current
     - next
   * - Start database
     - base
     - changed base
   * - Hold uncertainty, every clock in both modes
     - 5 ps
     - 10 ps
   * - Maximum transition on signal nets
     - 120 ps
     - 90 ps
   * - Cells added
     - 7
     - 540
   * - Cells resized, threshold swaps among them
     - none
     - 18, 3 of them threshold swaps
   * - Signal nets routed again by the stage, and rerouted as sign-off counts
       them with the neighbours that the router moved
     - 11 and 67
     - 976 and 1,160
   * - Hold slack at FF, against the uncertainty above
     - +4.5 ps
     - +1.7 ps
   * - Sign-off verdict
     - SIGNOFF PASS under the release bars
     - SIGNOFF PASS under the release bars

8.1 Speed grade
---------------

The 1,000 MHz speed grade ``sooke_ft_1000`` is a separate implementation of
release 1.3's function, a drop-in for the 940 MHz part. ``make
grade-handoff`` writes its views into ``build/handoff/grade/``, in the same
files and by the same script as in section 2, from the grade's final
database and its own functional constraints. Its outline, signal pins, pin
order and supply pins are those of the changed base, which its sign-off
checks (``frozen``), so one LEF footprint serves both parts. Its library
and cell names are those of the 940 MHz part, so a timing run at the top
reads the views of one part only.

The grade is timed at 1,000 ps for ``clk`` and 2,000 ps for ``axi_clk``,
with 10 ps of hold uncertainty and a 90 ps transition limit from the start.
The port budgets of section 4 are unchanged in picoseconds. Its clock trees
are its own (Sooke-FT Specification, section 16.4), so the clock latency
that its timing views give differs from the 940 MHz part's, and a top that
balances its own clocks to the block's must use the grade's views. Every
core unit takes ``rst_n`` through a register of its own and leaves the
reset one edge later than in the 940 MHz part. At the ports this shows only
as ``req_ready`` rising one cycle later, within the same bounds (Sooke-FT
Interface Specification, section 8.3).

9. Not checked
==============

The items below were not checked, or rest on estimates. The top owner must
allow for each of them.

* The kit has no LVS deck. LVS holds each cell's layout to its library's
  and traces the GDS's metal and vias to the cell pins, supplies included,
  but it extracts no device.
* The macros are black boxes. The GDS holds them as empty cells, and DRC
  and LVS see only their LEF pins and obstructions. Their Liberty views are
  typical only, with a 10% derate in place of slow and fast views, so each
  timing figure on a path through a macro is an estimate. So are the power
  and the IR drop, which take the macros at the specification's assumed
  figures.
* The kit has no sign-off DRC deck. DRC runs the flow's KLayout deck on a
  sample of the die's windows (66 of 330 in run r11), and markers of rules
  that stock blocks also break are not judged (39,923 markers in 16 such
  rules in run r11).
* The kit has no antenna rules, so no antenna check was made inside the
  block or at its pins, and the abstract gives the top no antenna data.
* No flat timing with the top was run. The block is one flat level and the
  top is not part of this repository. The top is timed through the Liberty
  views, which leave out the paths inside the block, and no comparison of
  the views with a timing run of the block's netlist and SPEF is recorded.
* No run record reports the views read back by another tool, such as the
  top's timer or a LEF reader.
* The ECO revision's views were written by the same script as the base's
  and were not checked apart from it.
* Liberty views exist for the SS and FF corners of the functional mode
  only. No view covers the typical corner or the shift mode, so scan shift
  at the top rests on the block's sign-off of the shift mode with its
  2,000 ps budgets.
* The views assume a ``BUFx4_ASAP7_75t_R`` driver on every data input and
  0 ps of transition at the clock pins. A weaker driver or a slower clock
  transition at the top is not modelled.
* One set of RC rules serves the slow and the fast corner, in the SPEF and
  in the views.
* The IR drop is static, with ideal supplies at the M9 pins. Dynamic drop
  and current density were not judged. The power leaves out glitches,
  because its activity comes from a simulation without cell delays.
* Clock insertion is given for the changed base only. The ECO revision
  keeps its clock tree and placement, but its insertion is not in these
  notes.
