======================================================
r23 Functional ECO of the Base: Valids at the First Edge
======================================================

1. Aim
======

In release 1.1, ``rsp_valid`` and ``lrn_valid`` read 0 only from the second
edge at which ``rst_n`` is low, because their registers sit behind the
pipeline and learn clock gates, whose enables take the reset through
``reset_registered`` alone. Release 1.2 makes them 0 from the first edge by
a functional ECO on the signed-off base database of release 1.1, without a
new run of the flow from RTL.

2. Plan
=======

The RTL patch (``eco/sooke_ft.sv.patch``) adds ``!rst_n`` to
``pipeline_enable`` and ``learn_enable``. Every flop behind the two gates
then loads its reset value at the first edge, the valids among them. The
patched RTL was synthesised (``make fix-synth``). Its cones of the two
enables hold the same 37 and 7 flops as release 1.1's, plus ``rst_n``, in
22 and 4 cells against 20 and 4. Copying those cones into the routed
database would add 26 cells and sweep 24 cells of the base together with
the repair buffers on their nets. The smallest circuit with the patched
function keeps each cone as it is and ORs the asserted reset into its
output at each gate, so no start cell is removed or moved, no flop is added
and no clock sink moves. The tree builder had cloned the learn gate
(``clone_1_learn_gate.gate``), so three gates take the new term.

.. list-table::
   :header-rows: 1

   * - New cell
     - Inputs
     - Drives
   * - ``first_edge_reset_inverter``, placed at the port's input buffer
     - ``rst_n`` after its input buffer (``hold24444``)
     - net ``first_edge_reset``
   * - ``first_edge_pipeline_gate_or``, at the gate
     - old ENA net of ``pipeline_gate.gate``, ``first_edge_reset``
     - ENA of ``pipeline_gate.gate``
   * - ``first_edge_learn_gate_or``, at the gate
     - old ENA net of ``learn_gate.gate``, ``first_edge_reset``
     - ENA of ``learn_gate.gate``
   * - ``first_edge_clone_1_learn_gate_or``, at the gate
     - old ENA net of ``clone_1_learn_gate.gate``, ``first_edge_reset``
     - ENA of ``clone_1_learn_gate.gate``

Timing was planned from the base's routed database. ``rst_n`` arrives at
the port 425 ps after the registers' mean clock arrival (353 ps at SS), at
778 ps. The pipeline gate's clock pin sees the edge at 93 ps, about 260 ps
ahead of the registers, so its enable is required at 1,080 ps with 30 ps of
uncertainty and 46 ps of setup, which leaves the new path 302 ps at SS. The
learn gate and its clone are clocked later (253 and 193 ps) and have more.
At FF the path starts at least at the registers' mean arrival, which is
later than the gates' clock, so hold is not at risk. No path from an input
to an output is made, since the new nets end at clock-gate enables. The
goals of ``signoff/sooke_ft_fix.toml`` were written from this plan: four
gates and up to four buffers on the reset's new net, which spans the die,
so at most 12 cells added with half again as margin, none removed and none
resized.

3. Stage
========

``eco/fix.tcl`` (``make fix``) reads the base's final database and SPEF,
removes the fill, locks every start cell, finds the gates whose ENA pin
reaches ``pipeline_enable`` or ``learn_enable`` through buffers, and makes
the cells above. The new nets are timed on Steiner-tree estimates and every
start net keeps its extracted parasitics. Design and timing repair run with
zero margins, so that only what the change breaks is repaired. The new
cells are legalized with the start cells locked. Only the nets whose pins
changed lose their wires; every other wire, the clock tree's too, is kept.
The stage then routes, writes the database, extracts, and times the result.
The finish stage of the flow adds fill and writes the GDS, netlist, SPEF and
picture.

A first session estimated every net's parasitics from placement after the
edit, which discarded the base's extracted parasitics and showed false hold
misses on the ``axi_clk`` tree (-8.4 ps at FF). The stage now times the
start nets on their SPEF alone.

4. Result
=========

``build/fix/change/change.txt``:

.. code-block:: text

   before setup WNS SS                     4.0 ps
   before hold WNS FF                      6.5 ps
   clock gates changed                       3
   cells added                               7
   cells removed                             0
   cells resized                             0
   start cells moved                         0
   nets routed                              11
   DRC markers                               0
   after setup WNS SS                      3.9 ps
   after hold WNS SS                      21.6 ps
   after setup WNS FF                    192.7 ps
   after hold WNS FF                       6.4 ps
   after slew violations                     0

Design repair added three buffers on ``first_edge_reset`` (``BUFx12f``
near the port, two ``BUFx6f`` on the way to the learn gates) and sized the
inverter up to ``INVx6``. The router kept every other wire and routed the 11
nets in 14.5 minutes on 8 threads: 178, 131 and 129 markers after its first
three passes, 2 after the fourth and none after the fifth. Check_antennas
found no violation.

The new paths from ``rst_n`` (``build/fix/change/reset_paths_SS.txt``) have
+160.6 ps of setup slack to the pipeline gate, +226.1 ps to the learn gate's
clone and +282.1 ps to the learn gate at SS, and at least +186.9 ps of hold
slack.

.. code-block:: text

                      425.0  778.0 v input external delay
     1    0.7   15.0    1.4  779.4 v rst_n (in)
     2    4.5   30.5   42.0  821.5 v hold24444/Y (BUFx2_ASAP7_75t_R)
     1    6.4   26.1   19.4  840.8 ^ first_edge_reset_inverter/Y (INVx6_ASAP7_75t_R)
     3   11.3   23.7   37.4  878.2 ^ wire25797/Y (BUFx12f_ASAP7_75t_R)
     1    0.4   11.6   41.6  919.8 ^ first_edge_pipeline_gate_or/Y (OR2x2_ASAP7_75t_R)
                11.6    0.0  919.8 ^ pipeline_gate.gate/ENA (ICGx1_ASAP7_75t_L)
                            1080.4   data required time
                             160.6   slack (MET)

5. Sign-off
==========

``signoff run signoff/sooke_ft_fix.toml -j 6 --record`` on this database
passed every check but one (28 passed):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 127 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  gatesim      24 of 24 items passed, 903 s
   PASS  rtl          7 of 7 items passed, 860 s
   ERROR equiv        5 of 6 items passed, 846 s
           error registers: 27 of 8408 registers' next states are undecided:
           arbiter.p1_index[0]_reg, arbiter.p1_index[10]_reg, ... and 22 more
   SIGNOFF FAIL sooke_ft_fix (not signed off): 28 passed; failed: equiv

The equivalence reference was then a full synthesis of the patched RTL
(``make fix-synth``). Synthesis maps the flattened design in one pass, so
the one changed enable moved the mapping of the hash's XOR trees as well,
and the proof could not match the routed base's trees with the new ones.
The reference is now the base's own synthesis with the patched enables
(``scripts/fix_netlist.py``, ``make fix-reference``): an inverter on
``rst_n`` and an OR gate behind each enable's old cone. A run of the
equivalence check alone against it passed (``SIGNOFF PARTIAL``, 1 passed).
That the reference, and so the changed base, implements the patched RTL
rests on the ``rtl`` check, which compares the final netlist with the
patched RTL and passed, with 32 of 27,211 compare points of the hash
resting on 20,000 random cycles, as in release 1.1.

Other figures of this run: power 38.97 mW in the workload (goal at most
39.07), IR drop 1.02% on VDD and 1.01% on VSS, 7 cells added, 0 removed, 0
resized, 0 changes in each frozen item, coverage 100% of lines and 99.3% of
branches, 28 of 30 mutants caught and 19 of 20 in control logic. The
control survivor inverts ``reset_registered`` in the new ``learn_enable``,
which only keeps the learn gate open while idle, like release 1.1's
survivor in the same enable.

The own reset check passed on the patched RTL and on this netlist
(``make check-reset``, ``make check-reset-netlist``), with both valids 0
and the ``STATUS.READY`` register at its reset value after the first edge.
