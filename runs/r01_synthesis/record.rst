========================================
r01 First Synthesis and Scoreboard Depth
========================================

1. Result
=========

The first full synthesis of the RTL at commit 4692e08 (flow at 55d5e49,
``make synth``) maps to 39,512 cells with 8,401 flip-flops and no latch.
Standard cells take 5,520 um2 and the twelve macros 7,705 um2 by their
Liberty areas. The count by module below comes from a hierarchical mapping
before flattening (``build/synth/module_cells.txt``), so its total of 42,370
is higher than the flat netlist's.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Plan estimate
   * - ``scoreboard``
     - 17,407
     - 13,000
   * - ``response_port``
     - 5,117
     - 1,000
   * - ``learn_unit`` with ``aging_scanner``
     - 5,411
     - 1,500
   * - ``match_select`` with ``update_engine``
     - 4,620
     - 3,000
   * - ``way_bank`` (four)
     - 2,740
     - 3,000
   * - ``axi_lite_regs`` with ``table_access``
     - 3,741
     - 2,500
   * - ``admission`` with ``request_port``
     - 2,391
     - 2,000
   * - ``h3_hash``
     - 918
     - 2,000

2. Diagnosis
============

The plan counted 28,000 cells. The response queue (15 entries of 64 bits)
and the learn queue (7 records of 144 bits) are flip-flops with a hold mux on
every bit, because ASAP7 has no enable flop, and they are the smallest depths
that cost no stall at full rate. Each scoreboard entry costs about 1,090
cells at depth 16 against the plan's 650 to 950.

3. Depth Choice
===============

``SB_DEPTH`` was varied in scratch copies of the RTL (the parameter's default
edited, the same synthesis script). The flat counts are below.

.. list-table::
   :header-rows: 1

   * - ``SB_DEPTH``
     - Flat cells
     - Placed cells, estimate
   * - 12
     - 34,057
     - 39,500
   * - 14
     - 36,921
     - 42,800
   * - 16
     - 39,512
     - 45,817 (measured, r02)
   * - 20
     - 45,178
     - 52,400

Placement at depth 16 (r02) gave 1.16 placed cells per synthesized cell
before the clock tree and hold repair. After the tree and its hold repair (r03)
there are 49,930 standard cells without taps, and 54,249 instances with taps
and macros. ``SB_DEPTH`` therefore stays at 16, the planned depth, which comes
nearest 50,000 placed cells.
