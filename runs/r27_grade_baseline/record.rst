=====================================================
r27 Speed Grade Baseline: Changed Base at 1,000 MHz
=====================================================

1. Aim
======

The 1,000 MHz speed grade starts from release 1.2's function. Before any
change, the changed base of release 1.2, as built by run r26, was timed as
it is under the grade's functional constraints: the base's SDC with the
next stepping's patches (10 ps hold uncertainty, 90 ps transition) and the
1,000 ps period. Each failing endpoint was put in a class by the start and
end of its worst path, so that every change of the grade answers a class.

2. Method
=========

``make report-grade-baseline`` runs ``scripts/grade_baseline.tcl`` once for
each of SS, TT and FF, each in a session with only its own corner loaded,
on ``build/fix/sooke_ft.odb`` and its SPEF. No flow stage ran and the
database was not written. The plan's four classes are named; any other
failing path takes the class of its start and end register groups. The
class files beside this record are the script's output.

3. Results
==========

Only SS fails. TT and FF have no failing setup or hold endpoint, and hold
at SS passes with the 10 ps uncertainty. The table gives the setup classes
at SS in the order of their total negative slack. Latency is the clock's
arrival at the worst path's launching and capturing register. A port path
is launched from the registers' mean arrival, 336 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - WNS (ps)
     - TNS (ps)
     - Launch / capture latency (ps)
   * - ``lrn_ready`` into the learn output register and its credit count
     - 151
     - -43.7
     - -3,843.5
     - port / 360.1
   * - ``board.pending`` to ``board.key`` (scoreboard allocation)
     - 105
     - -55.8
     - -1,579.6
     - 351.0 / 338.8
   * - ``rst_n`` to the registers' synchronous reset
     - 95
     - -59.4
     - -1,539.5
     - port / 359.6
   * - ``rsp_ready`` into the response buffer
     - 116
     - -26.0
     - -1,153.8
     - port / 343.7
   * - Scoreboard compare into the arbiter's key register
     - 25
     - -59.9
     - -448.5
     - 351.0 / 340.3
   * - ``match.p4_target`` to ``match.p4_counters`` (P4 forward select)
     - 20
     - -52.4
     - -297.9
     - 351.5 / 346.2
   * - Three single paths into ``board.counters``, ``board.word_age`` and
       ``access.count_inserts``
     - 3
     - -19.6
     - -29.3
     - about 352 / 345 to 352

In all, 515 endpoints fail with -8,892.1 ps of TNS. The P5 update loop
passes at SS with +38.4 ps (``update.wb_word[47]``), and at TT and FF by
more than 300 ps.

4. Findings
===========

Three classes start at a port, so no clock tree or threshold voltage can
recover them. ``rsp_ready`` was not in the plan's table: it reaches the 70
data registers of the response buffer through the bypass and write
selects, as ``lrn_ready`` did in the learn unit before release 1.0 wrote
every record into its buffer. ``rst_n`` reaches 95 failing registers,
among them the indirect-command wait counter and, at the ``axi_clk`` edge
one ``clk`` period after a reset edge, the register block's ``ENTRY_*``
load. Those three classes get RTL changes before layout (run r28). The
internal classes, the scoreboard allocation and compare and the P4 select,
are left to the grade's own synthesis and repair at 1,000 ps, its clock
tree and SLVT cells.
