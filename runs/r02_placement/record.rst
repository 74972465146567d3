===================================
r02 Placement at 940 MHz, SS Corner
===================================

1. Result
=========

``make place`` took the RTL of commit 4692e08 with the flow of commit 55d5e49
through synthesis, floorplan, power grid, global placement with scan
stitching, repair and detailed placement in about 10 minutes on 4 threads.
Timing is at the SS corner with ideal clocks, scan flops, clock gates, 5%
OCV, 10% on the macros and 30 ps of setup uncertainty. The summary
(``summary.txt``) is below.

::

   setup WNS                  -4.3 ps
   setup TNS                  -4.3 ps
   hold WNS                   25.9 ps
   cells                     45817
   SLVT share                  5.6 %
   utilization                52.7 %

The die is 210.60 x 140.40 um and the core 206.28 x 136.08 um. A trial
global route of the placed database used 20.9% of the routing resources with
a total overflow of 0 and a maximum overflow of 0 (``congestion.txt``). The
16 scan chains hold 538 or 539 flops on ``clk`` and 329 on ``axi_clk``. The
floorplan check and ``signoff run --early`` on the global placement passed.

.. image:: place.png

2. Stage Paths
==============

The plan review asked for the P1 and P4 paths (review cases R8 and R9). The
worst endpoint of each stage is below (``stage_paths.txt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoint
     - Arrival (ps)
     - Slack (ps)
   * - P1 key compare against 16 entries
     - ``board.p1_equal[15]``
     - 604.6
     - 400.4
   * - P1 admission registers
     - ``arbiter.p1_key[115]``
     - 902.8
     - 102.6
   * - P4 match and field select
     - ``match.p4_counters[42]``
     - 1,002.6
     - -4.3
   * - P5 counter loop
     - ``update.wb_word[33]``
     - 954.6
     - 47.9

3. Diagnosis
============

The one failing endpoint and the next nine, which meet by 0.1 to 2.5 ps,
start at ``match.p3_key[117]``. The path runs through the per-way key
compare of the registered bank word, the OR tree of the 120-bit equality, the
priority-encoded hit and the 4:1 counter-word select (``worst_path.txt``).
It is the P4 path of review case R8. The miss is within the 5% of the period
(53 ps) allowed at this stage, so no change was made in this run. The next
fix is to take the key equality of each way at P3, on the macro's read data,
and register one bit per way, so that P4 starts from the registered equality.

The path from ``lrn_ready`` to ``learn.outstanding`` meets by 2.1 ps and
shows that ``lrn_ready`` passes through logic before its first flop, against
the rule that every handshake input goes straight into a flop. It is listed
as open.

4. Not Checked
==============

No clock tree, routing, extraction, DRC, LVS or IR-drop analysis was run. Hold
is with ideal clocks and shows little.
