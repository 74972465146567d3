==============================================
r22 Reset Checks of Release 1.2 on Release 1.1
==============================================

1. Aim
======

Release 1.2 requires ``rsp_valid`` and ``lrn_valid`` to read 0 at every
edge after the first edge at which ``rst_n`` is low, from any state. Before
the RTL patch existed, the two checks written for it were run on release
1.1, whose valids take the reset only from its second edge, to see that
each one fails there and why.

2. Checks
=========

The bench patch (``eco/sooke_ft_tb.sv.patch`` and
``eco/sooke_ft_sequences.svh.patch``) keeps every run and every check and
moves the valids' reset check from the second edge to the first. It counts
the resets whose first edge finds both valids 1 with both readies low, and
a new sequence at the end of ``test=resets``, ``core_reset_held_outputs``,
fails unless it reaches that case once.

The four-state reset check (``scripts/reset_xcheck.sh``,
``tests/reset_xcheck_tb.sv``) gains a directed case. After its traffic it
writes the held state into the flops between two edges: both valids 1 and
every term of the two gate enables 0 (``reset_registered``, the scoreboard's
busy bits, the request head, the scanner and indirect valids, the learn
count, and ``core_ready`` and ``req_ready`` at 1). It checks that both
ports read 1 and every enable pin of the pipeline and learn gates reads 0,
lowers ``rst_n``, and samples between the first and the second edge. Both
valids must read 0, and the register behind ``STATUS.READY`` must hold its
reset value. On a netlist the flops are found by their register names and
written through their cells' state.

3. Results
==========

The table below gives each check on release 1.1 and on the patched RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Patched RTL
   * - Bench, 12 runs (Verilator, also from random starts and all ones)
     - 12 of 12 pass
     - 12 of 12 pass
   * - Reset check, directed case, RTL
     - ``FAIL reset_xcheck held_valids rsp_valid 1 lrn_valid 1 after the
       first reset edge``
     - pass
   * - Reset check, directed case, final netlist of release 1.1
     - the same FAIL line (17 s)
     - not applicable
   * - Reset check, directed case, copy fixed at the learn gate only
     - ``rsp_valid 1 lrn_valid 0``, FAIL
     -
   * - Reset check, directed case, copy fixed at the pipeline gate only
     - ``rsp_valid 0 lrn_valid 1``, FAIL (RTL and netlist)
     -

The bench does not fail on release 1.1, and no change to it within the
bench rules of the sign-off command can make it fail there. In every state
that traffic reaches, a waiting response keeps its scoreboard entry busy
and a waiting learn record keeps the learn count above 0, so both gates are
open at the first edge of a reset and both valids clear there in release
1.1 too. Only a power-up or scan state closes a gate with a valid at 1, and
the bench may not write into the design. In gate-level simulation from a
random start the new check can meet the exception only when both gates
happen to be closed, about 2^-40 of starts. The directed case of the reset
check is therefore the check that holds the requirement.

The bench's new checks were seen to fail on bad inputs: a copy of the
response port whose reset acts one edge late gave ``BENCH FAIL rsp_valid is
not 0 from the first edge of the core reset`` in ``test=resets`` and in
``test=random +seed=1``, and a bench copy that keeps ``lrn_ready`` high gave
``BENCH FAIL no response and learn record held at the first edge of the
core reset``. The directed case was seen to fail on a copy that leaves
``aging_valid`` at 1 (``held_valids not set up``).

4. Follow-up
============

``make check-reset-case`` now also runs the directed case on the RTL of
release 1.1 and requires its FAIL line. The half fixes above were run by
hand on edited copies and are not part of a make target.
