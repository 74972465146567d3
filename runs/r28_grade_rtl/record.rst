=========================================
r28 Speed Grade RTL: Port Paths and Reset
=========================================

1. Aim
======

Run r27 found three failing classes that start at a port of release 1.2's
changed base timed at 1,000 ps: ``lrn_ready``, ``rsp_ready`` and ``rst_n``.
No layout recovers a port path, since the port budgets count from the
registers' mean clock arrival. This run records the RTL changes that
answer them, each a patch in ``grade/rtl`` on release 1.2's RTL, and the
function checks on the grade's RTL.

2. Changes
==========

.. list-table::
   :header-rows: 1

   * - Patch
     - Class of run r27
     - Change
   * - ``learn_unit.sv.patch``
     - ``lrn_ready``, 151 endpoints, -43.7 ps
     - Two output entries and a head register that selects one of them
       onto the stream. ``lrn_ready`` reaches ``head`` and ``transferred``
       only (after synthesis also a copy of ``head`` that Yosys made for the
       entry read), through one to three cells, against 157 registers
       through up to seven cells before. The credit returns from
       ``transferred``, one edge later, so it grows from 7 to 8 and the
       buffer stays at 6 records.
   * - ``response_port.sv.patch``
     - ``rsp_ready``, 116 endpoints, -26.0 ps
     - Every response is written into the buffer, so the buffer's write
       select no longer depends on ``rsp_ready``.
   * - ``sooke_ft.sv.patch``, ``admission.sv.patch``
     - ``rst_n``, 95 endpoints, -59.4 ps
     - Nine registered copies of ``rst_n``, one for each core unit, kept
       apart in synthesis. The request, response and learn ports take the
       pin and their copy, READY (``core_ready``) takes the pin as well,
       and the register block keeps the pin, because it passes and ends
       indirect commands at the ``axi_clk`` edges at which the pin is high.

A first version gave the register block a copy too. The bench then failed
in ``test=commands``: a command written 11 cycles before a core reset was
passed at the edge at which the pin was low and came back aborted (RESULT
2), where the Sooke-FT Interface Specification, section 7.3, passes a
command only at an edge at which ``rst_n`` is high. The register block
takes the pin again, and its ``ENTRY_*`` load keeps a path from the pin,
which placement and repair close (run r29).

3. Function checks
==================

The bench is release 1.2's, locked and unchanged, run by ``signoff run
signoff/sooke_ft_1000.toml`` at the grade's periods (1.000 and 2.000 ns),
which ``grade/design.py`` writes into the grade's design description.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2's RTL at 1,000 MHz
     - Grade RTL
   * - Bench, 12 runs
     - pass
     - pass
   * - Slot use, latency
     - 1,000,155 ppm, 6 cycles
     - 1,000,155 ppm, 6 cycles
   * - Line and branch coverage
     - 100% (627 of 627), 99.3% (290 of 292)
     - 100% (639 of 639), 99.3% (296 of 298)
   * - Mutants, all and control logic
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20, the same three survivors, none in the learn
       unit, whose four mutants were all caught
   * - Four-state reset check with the directed case
     - pass
     - pass, with the grade's held registers (``grade/reset_held.txt``)

The directed case of the reset check names the registers that hold the
valids and the gate enables. In the grade, ``lrn_valid`` is a select of two
entry valids and the credit has four bits, so the grade's list holds
``learn.entry_valid`` and a four-bit ``learn.outstanding``
(``HELD_REGISTERS``). ``make check-reset-grade-case`` shows the check
failing once the learn unit takes the reset from its copy alone, with
``lrn_valid`` still 1 after the first edge.

Icarus refused the first learn patch, whose outputs were continuous
assignments to output variables that the top level passes on to its own
ports. The select is written as an ``always_comb`` block instead, which
Yosys maps to the same logic.

4. Not checked
==============

The locked bench does not measure the learn stream's own rate. A variant
that frees an entry one edge later (two records in three cycles) and one
with 7 credits both pass it. A random test of the learn unit alone, four
seeds of 200,000 cycles with random ``lrn_ready``, skips and resets, found
no loss, repeat or reordering and one record per cycle with ``lrn_ready``
held high, and caught four planted faults. That test and a bounded proof
of the same properties, stopped at 19 cycles after 30 minutes, were run
outside the repository and are not kept. The Murphi pipeline model keeps
release 1.2's credit timing.
