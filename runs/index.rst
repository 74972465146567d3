==============
Sooke-FT Runs
==============

1. Run Table
============

Each run that decided something has a record in this folder. The table
gives the figures of each run at the stage that it reached, from the
sign-off command where it ran. Setup and hold are at the SS corner (0.63 V, 100 C) with 5% OCV and 30 ps and 5 ps of
uncertainty. Overflow is the global router's total and maximum overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow total / max
     - DRC
     - Cell area (um2)
     - Cells
   * - r01
     - 4692e08
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 5,520
     - 39,512
   * - r02
     - 55d5e49
     - detailed placement
     - -4.3
     - -4.3
     - 25.9 (ideal clocks)
     - 0 / 0
     - not run
     - 6,809
     - 45,817
   * - r03
     - aaee72c
     - clock tree, global route (detailed route not finished)
     - -26.4
     - -49.5
     - 17.5 (SS), 9.9 (FF)
     - 0 / 0
     - not run
     - 7,255 (after the tree)
     - 49,930 after the tree

   * - r04
     - 403716f, 03613fd
     - GDS and sign-off run
     - +20.4
     - 0.0
     - +22.6 (SS), +3.9 (FF)
     - 0 / 0
     - 0
     - 7,315
     - 49,781
   * - r05
     - 571c225
     - make signoff from a clean checkout
     - +4.4
     - 0.0
     - +18.8 (SS), +6.9 (FF)
     - 0 / 0
     - 0
     - 7,440
     - 51,313
   * - r06
     - 62be0a3
     - sign-off run, figures recorded
     - -1.7
     - -4.0
     - +15.6 (SS), +4.6 (FF)
     - 0 / 0
     - 0
     - 7,409
     - 50,905
   * - r07
     - fcb5da5
     - global route, stopped in detailed routing
     - -9.2 (global route)
     - -264.9
     - +22.8 (SS), +7.7 (FF)
     - 0 / 0
     - not run
     - not measured
     - not measured
   * - r08
     - eed72bb
     - ECO plan on the r06 database
     - not timed
     - not timed
     - -0.4 (FF, 10 ps uncertainty)
     - not routed
     - not run
     - not measured
     - not measured
   * - r09
     - b69c097 to c9b90a4
     - post-route trials on the r06 database, stopped in detailed routing
     - not timed
     - not timed
     - not timed
     - not measured
     - 1,918,417 to about 2,000 (first pass)
     - not measured
     - not measured
   * - r10
     - b69c097
     - global route, stopped in repair
     - -109.1 (global route)
     - not measured
     - -42.1 (FF, global route)
     - not measured
     - not run
     - not measured
     - not measured
   * - r11
     - 381d4ac (sign-off at 4b5a3ee)
     - base revision, GDS and sign-off run, SIGNOFF PASS
     - +9.5
     - 0.0
     - +18.5 (SS), +5.6 (FF)
     - 0 / 0
     - 0
     - 7,382
     - 50,691
   * - r12
     - 4b5a3ee
     - ECO revision, GDS and sign-off run, not signed off
     - -24.8
     - -194.7
     - +13.3 (SS), +2.3 (FF), 10 ps uncertainty
     - 0 / 0
     - 0
     - 7,423
     - 51,208
   * - r13
     - 9d4d0f9
     - clean ``make signoff``, both revisions: base SIGNOFF PASS, ECO SIGNOFF OPEN (repeats r11 and r12)
     - +9.5 (base), -24.8 (ECO)
     - 0.0 (base), -194.7 (ECO)
     - +5.6 (base, FF), +2.3 (ECO, FF, 10 ps uncertainty)
     - 0 / 0
     - 0
     - 7,382 (base), 7,423 (ECO)
     - 50,691 (base), 51,208 (ECO)
   * - r14
     - 9d4d0f9 with ``trial.patch``
     - ECO repair and router trials of the changed nets alone; no trial finished detailed routing
     - not timed
     - not timed
     - not timed
     - not measured
     - not reached
     - not measured
     - 517 added, 25 resized
   * - r15
     - 2282188
     - ECO repair on wire estimates with clock wires kept, then threshold swaps; SIGNOFF PASS sooke_ft_eco on the warm build
     - +3.5 (ECO)
     - 0.0 (ECO)
     - +0.9 (ECO, FF, 10 ps uncertainty)
     - 0 / 0
     - 0
     - 7,432 (ECO)
     - 51,214 (ECO)
   * - r16
     - 2282188
     - release 1.0: clean ``make signoff`` with the release bars, both revisions SIGNOFF PASS
     - +9.5 (base), +3.5 (ECO)
     - 0.0 (base), 0.0 (ECO)
     - +5.6 (base, FF), +0.9 (ECO, FF, 10 ps uncertainty)
     - 0 / 0
     - 0
     - 7,382 (base), 7,432 (ECO)
     - 50,691 (base), 51,214 (ECO)
   * - r17
     - 3ec4767
     - power breakdown of release 1.0; three clock-tree trials at the tree stage
     - +2.9 (t2, tree stage)
     - 0.0
     - +9.3 (t2, FF, tree stage)
     - not routed
     - not run
     - 7,053 (t2, tree stage)
     - not counted
   * - r18
     - ab42f47
     - base with BUFx4 leaves to GDS; sign-off failed clock transition at TT (33 pins); its ECO routed, then killed for memory
     - +6.6 (base)
     - 0.0
     - +0.2 (base, FF)
     - 0 / 0
     - 0
     - 7,193 (base)
     - 49,606 (base)
   * - r19
     - a32bb85
     - base with BUFx6f leaves and its ECO to GDS, both SIGNOFF PASS without the release bars; figures recorded
     - +4.0 (base), +9.7 (ECO)
     - 0.0 (base), 0.0 (ECO)
     - +6.5 (base, FF), +1.8 (ECO, FF, 10 ps uncertainty)
     - 0 / 0
     - 0
     - 7,209 (base), 7,262 (ECO)
     - 49,695 (base), 50,246 (ECO)
   * - r20
     - a6e0b7d
     - trial: ECO route with the unchanged wires kept (958 nets), on r18's base; stopped on DRT-1231 after two passes
     - not timed
     - not timed
     - not timed
     - not routed
     - not reached
     - not counted
     - not counted
   * - r21
     - aaade45
     - release 1.1: clean ``make signoff`` with the release bars, both revisions SIGNOFF PASS
     - +4.0 (base), +9.7 (ECO)
     - 0.0 (base), 0.0 (ECO)
     - +6.5 (base, FF), +1.8 (ECO, FF, 10 ps uncertainty)
     - 0 / 0
     - 0
     - 7,209 (base), 7,262 (ECO)
     - 49,695 (base), 50,246 (ECO)
   * - r22
     - b169372
     - checks of release 1.2 run on release 1.1: the patched bench passes, the directed reset case fails on RTL and netlist
     - not timed
     - not timed
     - not timed
     - not routed
     - not reached
     - not counted
     - not counted
   * - r23
     - b169372
     - functional ECO of the base (changed base): 7 cells added, 11 nets routed with every other wire kept; sign-off failed on equivalence against a full synthesis of the patched RTL, passed against the base's synthesis with the patched enables
     - +3.9
     - 0.0
     - +6.4 (FF)
     - 0 / 0
     - 0
     - 7,210
     - 49,702
   * - r24
     - b169372
     - next stepping's revision from the changed base, changed nets routed (1,017 nets, 71 of them split at worker edges), no DRT-1231
     - +2.3
     - 0.0
     - +0.6 (FF, 10 ps uncertainty)
     - 0 / 0
     - 0
     - 7,263
     - 50,255
   * - r25
     - b169372
     - trial: next stepping's revision from the changed base with every signal net routed (49,997 nets), SIGNOFF PASS with 38,597 nets rerouted; not kept
     - +5.8
     - 0.0
     - +1.8 (FF, 10 ps uncertainty)
     - 0 / 0
     - 0
     - 7,263
     - 50,255
   * - r26
     - bc284ec
     - release 1.2: clean ``make -j2 signoff`` with the release bars, base, changed base and next stepping SIGNOFF PASS
     - +4.0 (base), +3.9 (changed base), +2.3 (ECO)
     - 0.0
     - +6.5 (base, FF), +6.4 (changed base, FF), +0.6 (ECO, FF, 10 ps uncertainty)
     - 0 / 0
     - 0
     - 7,209 (base), 7,210 (changed base), 7,263 (ECO)
     - 49,695 (base), 49,702 (changed base), 50,255 (ECO)

   * - r27
     - 3c423f9
     - speed grade baseline: release 1.2's changed base (r26's build) timed under the grade's constraints, 515 failing endpoints at SS in six classes, three of them at ports
     - -59.9 (1,000 ps)
     - -8,892.1
     - no failing endpoint at SS, TT or FF (10 ps uncertainty)
     - 0 / 0
     - 0
     - 7,210
     - 49,702
   * - r28
     - 32cf4e8
     - speed grade RTL: learn output as two entries, response buffer written without ``rsp_ready``, registered reset copies; bench, coverage, mutants and reset check pass
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - not placed
   * - r29
     - 32cf4e8
     - speed grade, first implementation with the designed tree: routed and repaired, 6 clock-net transition misses and setup misses at SS; swap stage crashed
     - -11.3
     - -170.8
     - +3.9 (FF)
     - 0 / 0
     - 0
     - 7,687
     - 53,761
   * - r30
     - 26947f6
     - speed grade, second implementation: setup and hold met, SIGNOFF FAIL on ``frozen`` (die one step larger), one clock pin at 91.3 ps and power 29.20 mW
     - +7.3
     - 0.0
     - +1.8 (FF, 10 ps uncertainty)
     - 0 / 0
     - 0
     - 7,618
     - 52,811
   * - r31
     - beb2b3c
     - speed grade, third implementation on the 940 MHz part's die: ``frozen``, ``clocks`` and ``power`` pass, 4 clock pins over 90 ps, power 28.97 mW, setup -0.9 ps
     - -0.9
     - -1.0
     - +4.0 (FF, 10 ps uncertainty)
     - 0 / 0
     - 0
     - 7,554
     - 52,627
   * - r32
     - 9e17494
     - speed grade, fourth implementation: ``slack`` passes all 36 items, 16 clock pins over 90 ps, power 29.29 mW
     - +6.8
     - 0.0
     - +3.9 (FF, 10 ps uncertainty)
     - 0 / 0
     - 0
     - 7,591
     - 53,040
   * - r33
     - 5789f8f
     - speed grade with repeaters on clock wires over 45 um: 21 clock pins over 90 ps after detailed routing; repair not finished at the record
     - +0.4 (routed, before repair)
     - 0.0
     - -5.4 (FF, before repair)
     - 0 / 0
     - 0
     - not measured
     - not measured
   * - r34
     - 3243875 with the tree script and settings of the next commit, less its wide clock wires, transition target and constraints read after extraction
     - speed grade with compact regions and branch buffers: 2 clock pins over 90 ps (root's net), hold -2.3 ps at FF, power 29.72 mW
     - +6.2
     - 0.0
     - -2.3 (FF, 10 ps uncertainty)
     - 0 / 0
     - 0
     - 7,587
     - 52,762
   * - r35
     - aa8296f
     - speed grade with wide root and centre wires: detailed routing stopped after 55 minutes with 15 ``Rect Only`` violations of the wide wires
     - +8.1 (clock tree)
     - 0.0
     - +4.0 (FF, clock tree)
     - 0 / 0
     - 15 (stopped)
     - 7,411 (clock tree)
     - not measured
   * - r36
     - 843f851
     - speed grade with the root moved: no clock pin over 90 ps after routing, 6 data pins 1.4 to 3.5 ps over after the post-route repair; not signed off in development
     - +9.3 (flow)
     - 0.0
     - +4.0 (FF, flow)
     - 0 / 0
     - 0
     - not measured
     - not measured
   * - r37
     - 843f851 with the second post-route round of the next commit, without its settings file
     - speed grade, second post-route round with start cells kept: the same 6 data pins over 90 ps, worst 92.9 ps; not signed off
     - +13.1 (flow)
     - 0.0
     - +4.1 (FF, flow)
     - 0 / 0
     - 0
     - not measured
     - not measured
   * - r38
     - 0b4db9a
     - speed grade, second post-route round with resized cells freed: ``frozen``, ``slack``, ``clocks`` and ``power`` pass; 1 data pin at 91.4 ps; power 29.54 mW against the 29.0 mW goal
     - +15.0
     - 0.0
     - +3.9 (FF, 10 ps uncertainty)
     - 0 / 0
     - 0
     - 7,527
     - 52,152
   * - r39
     - 843f851
     - release run, release bars: ``sooke_ft``, ``sooke_ft_fix`` and ``sooke_ft_eco`` SIGNOFF PASS with every recorded figure repeated; ``sooke_ft_1000`` (r36's database) SIGNOFF FAIL on electrical (6 pins), goals (29.54 mW) and record; grade idle power 43.9%; 171.7 minutes
     - +9.3 (grade)
     - 0.0
     - +3.7 (grade, FF)
     - 0 / 0
     - 0
     - 7,527 (grade)
     - 52,149 (grade)
   * - r40
     - 16cd370
     - 940 MHz part laid out again from RTL with the full-rank hash: ``sooke_ft``, ``sooke_ft_fix`` and ``sooke_ft_eco`` SIGNOFF PASS without the release bars, figures recorded; 123 minutes
     - +5.0 (changed base)
     - 0.0
     - +4.5 (changed base, FF)
     - 0 / 0
     - 0
     - 7,224 (changed base)
     - 49,950 (changed base)
   * - r41
     - a3fc03d
     - release 1.3, release bars: ``sooke_ft``, ``sooke_ft_fix`` and ``sooke_ft_eco`` SIGNOFF PASS with every figure of r40 repeated; 121 minutes
     - +5.0 (changed base)
     - 0.0
     - +4.5 (changed base, FF)
     - 0 / 0
     - 0
     - 7,224 (changed base)
     - 49,950 (changed base)
   * - r42
     - 83bbf2c
     - speed grade laid out from release 1.3's RTL with ``rst_n`` through one NAND2 into the gate enables; ``sooke_ft_1000`` SIGNOFF OPEN (transition and power listed), the 940 MHz part SIGNOFF PASS; grade figures recorded
     - +14.0 (grade)
     - 0.0
     - +4.0 (grade, FF)
     - 0 / 0
     - 0
     - 7,609 (grade)
     - 52,784 (grade)
   * - r43
     - 48b7d1e
     - speed grade: transition ECO on r42's routed database and a third post-route round; ``sooke_ft_1000`` SIGNOFF OPEN on its power goal alone, no pin over 90 ps; grade figures recorded
     - +7.8 (grade)
     - 0.0
     - +4.0 (grade, FF)
     - 0 / 0
     - 0
     - 7,612 (grade)
     - 52,825 (grade)

Cell area counts standard cells without taps. The macros add 7,865 um2
(LEF outlines). Figures that involve the macros rest on their typical-only
Liberty views and are estimates.
