===============================
r03 Clock Tree and Global Route
===============================

1. Result
=========

The clock tree, its repair and the global route of commit aaee72c ran on the
placed database of r02, stage by stage with the Makefile's commands, on 8
threads. The clock tree took 11 minutes and the global route with its repair
14 minutes. Timing uses estimated parasitics with SS and FF loaded together.
The summaries are in ``cts_summary.txt`` and ``route_summary.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
   * - Setup WNS / TNS at SS (ps)
     - -31.9 / -32.6
     - -26.4 / -49.5
   * - Setup WNS at FF (ps)
     - 161.2
     - 137.3
   * - Hold WNS at SS / FF (ps)
     - 10.3 / 10.0
     - 17.5 / 9.9
   * - Overflow total / maximum
     - not routed
     - 0 / 0
   * - Instances (with taps and macros)
     - 54,249
     - 54,249 plus 422 buffers and 155 hold buffers (``route_repair.txt``)

After the tree the standard cells number 49,930 without taps, with 5.99% SLVT
and 2,547 hold buffers taking 2.56% of the cell area (``make check-cells``).
The tree has 895 buffers. Insertion delay on ``clk`` runs from 168 ps (SRAM
clock pins) to 448 ps, and on ``axi_clk`` from 198 to 402 ps. Two padding
buffers at the ``axi_clk`` root bring its crossing registers within 0.3 ps
of ``clk``'s (``clock_latency.txt``).

.. image:: layout.png

2. Diagnosis
============

The worst setup path runs from ``rst_n`` through the enable logic into the
``pipeline_gate`` clock gate (``worst_path_SS.txt``). The port's 425 ps budget
counts from the mean clock arrival at the registers (409 ps), while the gate,
high in the tree, is clocked at 96 ps and needs 61 ps of setup on its enable.
The fix belongs in the RTL: register the reset, and the request valid, before
they enter the gate enable. The specification's minimum reset length leaves
room for that one stage. The P4 path of r02 now misses by 0.6 ps.

The electrical report lists 214 slew violations, 175 of them on the inputs of
clock leaf buffers (180 to 206 ps). The tree builder placed the west
quadrant's branch buffers east of key bank KB1, which leaves clock nets of
about 90 um. The tree must be rebuilt with the branch points kept on the side
of their sinks before routing is judged. The SRAM clock branch did not leave
the macros' 50 ps input hold at FF, so hold buffers went onto macro inputs.

3. Not Checked
==============

Detailed routing was started and had not finished when this record was
written, so there is no DRC count, no extraction and no GDS. No sign-off
timing was run. The figures above rest on estimated parasitics.
