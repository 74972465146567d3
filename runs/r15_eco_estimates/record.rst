=====================================================
r15 ECO Repair on Wire Estimates, and Threshold Swaps
=====================================================

1. Cause and change
===================

The ECO revision of runs r12 and r13 missed setup at SS by 24.8 ps and
left 29 pins over 90 ps. Run r12 found two causes: every net that the
repair made was timed without wire (EST-0027), so its buffers were sized
for their pin load alone, and routing every net again, the clock nets
among them, slowed the clock branches above the worst path by about 13 ps.

Three changes to the post-route stage and the ECO, each set in
``eco/repair.tcl`` and off for the base:

* ``new_net_parasitics placement``: after the extracted parasitics are
  read, ``est::set_parasitics_src placement`` gives each net that the
  repair makes or changes a Steiner-tree estimate, while every other net
  keeps its extracted parasitics. EST-0027 no longer appears.
* ``keep_clock_wires 1``: the 932 clock nets keep their routed wires, and
  only the signal nets are routed again from their guides.
* A new stage, ``eco/swap.tcl`` (``make eco`` runs it between the repair and
  the finish stage), reads the routed database and its extracted parasitics,
  gives the driver of each pin over 90 ps its twin of a faster threshold
  voltage (RVT to LVT, LVT to SLVT), and then runs ``repair_timing -setup
  -sequence vt_swap`` with 2 ps of margin. A twin has the same outline,
  pins and routing obstructions as the cell it replaces (the kit's LEF
  views differ only in the threshold layer), so no wire changes and the
  parasitics stay valid. Nothing is added, moved or routed.

2. Trials
=========

Every trial started from the base's final database of run r11 (equal to
that of r13) and its SPEF, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells added / resized
     - Setup WNS at SS after routing (ps)
     - Hold WNS at FF (ps)
     - Pins over 90 ps at SS
   * - r12 (as before)
     - none
     - 517 / 25
     - -24.8
     - +2.3
     - 29
   * - P
     - estimates, clock wires kept, 10% transition margin
     - 523 / 25
     - +3.5
     - +0.9
     - 5
   * - P2
     - as P, 15% margin, and a second design repair around each resize taken back
     - 1,288 / 57
     - -2.9
     - +1.4
     - 3
   * - P, then threshold swaps
     - three drivers swapped
     - 523 / 28
     - +3.5
     - +0.9
     - 0

Hold slack is against the next stepping's 10 ps of uncertainty. The figures
are the stage's own, on its extraction (``repair_summary.txt``,
``trial_p2_summary.txt``, ``swap_summary.txt``).

* Trial P's sign-off run (``trial_p_signoff.txt``) passed slack and left
  five pins over 90 ps at SS and in the shift mode, as the stage counted.
* A trial as P with the clock nets routed again was stopped by the machine's
  memory guard while trial P routed beside it; its result is not known.
* ``est::set_parasitics_src global_routing`` stopped the repair with
  RSZ-0074 (no global routes to build a tree from), since a routed
  database holds only guides.
* Trial P2 spent 2.4 times the cells of P and ended with a setup miss. Its
  second design repair, with the restored cells kept from resizing, found
  two pins and inserted no buffer (a repair-only run of the same script at
  10% margin). P2's stage stopped after its last timing summary with a Tcl
  error, because its script file was changed while it ran; its figures
  above come from that summary, which it wrote before the error. It was not
  taken further.

3. Why pins end over 90 ps after routing
========================================

``slew_growth.py`` compares the transitions at SS over 70 ps on the base
and on trial P (``slew_growth.txt``, from reports written by
``slew70.tcl``). Routing every signal net again moved the transition of
pins on unchanged nets by a median of -0.3 ps and by up to +12.4 ps. Of the
five pins over 90 ps in trial P, two are one net whose driver
(``_49681_``, AO21x1) the repair had upsized and then took back, because the
larger cell overlapped a locked neighbour (90.8 ps in the base, 99.3 ps
after). The other three were between 78.8 and 80.7 ps in the base, under
the 81 ps to which the repair works, and grew by 11.6 to 12.4 ps.

A wider margin before routing (trial P2) costs cells and setup and still
leaves pins over. The stage after routing mends them where the wires are
known: on trial P, three drivers took their faster twin and no pin was
left over 90 ps, with setup and hold unchanged to 0.1 ps.

4. Sign-off
===========

With P's repair and the swap stage in the flow (the repair stage's result
is trial P's, the swap stage and the finish stage ran from ``make eco``),
``signoff run signoff/sooke_ft_eco.toml --record`` gave ``SIGNOFF PASS
sooke_ft_eco: 29 passed`` (``signoff.txt``) and wrote its figures to
``runs/signoff.csv``. The ECO rows of ``signoff/pending`` were removed before
that run, since trial P's sign-off found nothing failing under the setup
row. Setup +3.5 ps at SS, hold +0.9 ps at FF against 10 ps of uncertainty,
no pin over 90 ps, 551 cells added or resized (``eco_cells``), frozen
passed (no start cell moved or removed, clock tree kept).

The same build's base database, judged with ``signoff run
signoff/sooke_ft.toml --release``, gave ``SIGNOFF PASS sooke_ft: 29
passed`` under the release bars.

The clean run of the whole flow that follows (run r16) is the revision's
figure of record.
