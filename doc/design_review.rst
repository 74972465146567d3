=========================
Sooke-FT Design Review
=========================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. The table below keeps every fault that was shown, with its
failing case, its severity, the fix now in the Sooke-FT Specification, and
the test or run that covers it. A bench test is named by the testbench run
that holds it, selected with ``+test=NAME``, and by its sequence within that
run. Case F-1 was found by model checking the ordering rules (Sooke-FT
Specification, section 4.4). Cases C-1 to C-3 come from a second review of
four changes made after the first layout runs: the registered reset in the
gate enables, the P0 skid register on the free clock, the key compare at P3
and the learn buffer writes. The review worked resets at their minimum
length alone and together, requests after a long idle, back-to-back updates
across the P3 compare, indirect writes followed by requests, the learn queue
under toggling ``lrn_ready``, and the latency and throughput figures, and
found no other fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An aging step for a live flow F is admitted one slot before COUNT F.
       The step, as the youngest older entry at F's place, supplies key
       match false, so F misses and a LEARN inserts it into a second way.
     - High
     - Forwarding is per field. Aging steps, PEEKs and indirect reads write
       no valid or key, so requests see through them (rule 3).
     - ``test=aging``, sequence ``r1_aging_seethrough``, pipeline model
   * - R2
     - COUNT X and COUNT R on one flow, four slots apart. X frees its entry
       when its response leaves, but R read the bank on X's write edge and
       got the old word, so X's packet is lost.
     - High
     - An entry lives until two edges after its bank write. A read on a
       write edge returns the old word (rule 1).
     - ``test=ordering``, sequence ``r2_entry_lifetime``
   * - R3
     - COUNT F hits an entry of age 3 and LEARN G follows on the same entry
       one slot later. G sees the old age and evicts F. An aging step from 2
       to 3 just ahead makes a learn fail wrongly.
     - Medium
     - Each operation decides its next age at its own P4 and stores it in
       its entry (rule 4).
     - ``test=ordering`` and ``test=aging``, sequence ``r3_next_age``,
       pipeline model
   * - R4
     - An indirect read of an entry that a LEARN is replacing returns the
       old key with the new counters.
     - Low
     - An indirect read takes every field as resolved by forwarding, the
       key included (rule 7).
     - ``test=ordering``, sequence ``r4_indirect_replace``
   * - R5
     - After 1,000 idle cycles the statistics gate is closed, and a core
       reset of minimum length leaves the statistics and the record number
       unchanged. In a four-state simulation the outputs stay unknown.
     - Medium
     - Each reset is ORed into every gate enable of its domain, and the
       minimum length covers the gate latch.
     - ``test=resets``, sequence ``r5_reset_idle``, four-state reset
       simulation
   * - R6
     - An AXI reset during an indirect read of A, then a read of B, returns
       A's data as B's. A core reset alone leaves the AXI side waiting for
       ever, and response back-pressure can starve the command.
     - Medium
     - A core reset completes the command as aborted, and one scoreboard
       entry is kept for aging steps and indirect commands. The tag of the
       first fix is replaced by the fix of S2.
     - ``test=commands``, sequence ``r6_reset_command``
   * - R7
     - ``axi_clk`` declared as a second clock of 2,127.7 ps is not exactly
       twice 1,063.8 ps, so edges 0.1 ps apart are compared.
     - Low
     - ``axi_clk`` is a clock generated from ``clk`` by two on its port.
     - First early sign-off of the constraints
   * - R8
     - P4 held the target compares, the youngest-older pick over 16
       entries, a 16:1 mux, 90 um of wire and the hit check, about
       1,110 ps against about 974 ps at SS.
     - High
     - The compares and picks against entries two or more ahead move to
       P3 as registered one-hot selects. P4 is about 690 ps.
     - Placed timing at SS, P4 paths in its run record
   * - R9
     - A budget of 80 ps for clock-to-output and setup fits no ASAP7 scan
       flop at SS, and the P1 stall path came to 835 to 895 ps in LVT.
     - Medium
     - The window is given per threshold voltage and stages are planned to
       860 ps in LVT. The stall no longer gates scoreboard allocation.
     - Placed timing at SS, P1 paths
   * - R10
     - At 600 cells an entry the design could not reach about 50,000 placed
       instances even at depth 24, and the die was sized for 50,000.
     - Medium
     - The count is 650 to 950 cells an entry and about 28,000 synthesized
       cells at depth 16. The die is sized from the measured area, and the
       first count sets ``SB_DEPTH``.
     - First synthesis cell count
   * - S1
     - A COUNT entry held by response back-pressure still forwards its
       counter word after a newer indirect write to the same entry has
       retired, so a later request reads the stale count.
     - High
     - An entry stops forwarding two edges after its bank write, and then
       only holds its response (rule 1).
     - ``test=indirect``, sequence ``s1_stale_forward``
   * - S2
     - The indirect-command tag fails after a reset of one domain alone. An
       AXI reset restarts the AXI tag at the value that the command still in
       the core may carry, so the old result completes the first new
       command.
     - High
     - No tag. Each side observes the other's reset, and the four-phase
       handshake discards old commands and results. Commands cut by a core
       reset complete as aborted.
     - ``test=commands``, sequence ``s2_reset_handshake``
   * - S3
     - An indirect write puts a key that is live in one way into a second
       way, and a later request finds two matching ways with no defined
       result.
     - Medium
     - The lowest-numbered matching way wins for every opcode, and only it
       is updated (rule 5).
     - ``test=indirect``, sequence ``s3_duplicate_key``
   * - F-1
     - LEARN K at edge 0, COUNT K at edge 1 and COUNT K at edge 5. The last
       COUNT's P3 picks the LEARN, which is five slots ahead and in its last
       forwarding cycle, and its P4 then reads an entry that has been
       released and may hold a new operation.
     - High
     - P3 considers only older writers two to four slots ahead. A writer
       five or more ahead has written its bank before the read (rule 3).
     - ``test=findings``, sequence ``m1_p3_window``, pipeline model
   * - C-1
     - With every ``clk`` gate closed, software reads ``STATUS`` or a
       statistic, and ``rst_n`` falls at the ``clk`` edge just before the
       ``axi_clk`` edge that registers the read data. The gated core
       registers see the reset only from its second edge, so the read
       returns READY 1 and the count from before the reset.
     - Low
     - Stated in the Sooke-FT Interface Specification, sections 7.4 and
       8.2: READY and the statistics read 0 from the second ``clk`` edge of
       a core reset. The read path is not masked, because a read that meets
       the reset's first edge races it either way. From release 1.2 on,
       READY reads 0 in every read registered after the first edge.
     - Not covered by a bench sequence
   * - C-2
     - The P3 compare was described as against the P2 key, which read
       literally is the next operation's key, so COUNT A then COUNT B in
       consecutive cycles would compare A's read data with B's key.
     - Low
     - Wording only: the specification names the operation's own key, held
       by its P2 register while the macro reads.
     - Every bench run with back-to-back hits, for example ``test=workload``
   * - C-3
     - Section 12.1 kept the planned P4 figure of 690 ps after the first
       placement had shown P4 at about 865 ps, and gave no figure for the
       new P3 compare path.
     - Low
     - The section now gives the miss that moved the compare and the P3
       estimate.
     - Runs r02 and r04

2. Functional ECO of release 1.2
================================

The plan of the functional ECO, which makes ``rsp_valid`` and ``lrn_valid``
0 from the first edge of a core reset, was reviewed against the
requirements and release 1.1. The table below keeps its findings in the
form of section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A patch that fixes only the learn gate passes the bench on RTL and
       netlists, the mutants, equivalence and the four-state check. The
       stale ``rsp_valid`` needs the pipeline gate closed with all 32
       scoreboard busy bits 0 at the first edge, about 2^-38 of random
       starts, while the stale ``lrn_valid`` shows in about 3% of them. The
       four-state model of the gate also turns an unknown enable into an
       edge.
     - High
     - The four-state reset check gains a directed case that sets both
       valids to 1 behind both gates closed, with known values, and needs
       both at 0 after the first edge. It runs on the patched RTL and on
       the changed base's netlist.
     - ``make check-reset`` and ``check-reset-netlist``. ``make
       check-reset-case`` shows it failing on release 1.1. Copies fixed at
       one gate only failed it (run r22)
   * - E2
     - A goal on ``nets_rerouted`` at the plan's figure would fail the
       release bars in the fallback that routes every signal net after
       DRT-1231, because the release bars allow nothing open.
     - High
     - Goals bound the change's cells and power only. ``nets_rerouted`` is
       recorded for each routing method that was run.
     - Sign-off configurations of the changed base and the next stepping,
       runs r23 to r25
   * - E3
     - The ``[frozen]`` clock-tree item fails on any added flop, and the
       plan allowed exceptions only for removed or moved items.
     - Medium
     - ``except`` names each removed cell, added flop and moved clock
       sink, with its reason. The change as made has none of them.
     - ``frozen`` in the sign-off of the changed base, run r23
   * - E4
     - The plan's reason said that a receiver with a reset of its own
       could then stop sharing ``rst_n``. A response waiting at the first
       edge of a reset is still presented and discarded at that edge.
     - Medium
     - The gain is stated as both valids reading 0 at every edge after the
       first, with no unknown in a four-state reset simulation. The rule
       that no transfer takes place at an edge at which ``rst_n`` is low
       stays.
     - Sooke-FT Interface Specification, section 8.2, and Sooke-FT
       Integration Notes, section 6
   * - E5
     - The valids at 0 in scan shift too cannot be met. With ``scan_en``
       the gates are open and the valid flops load chain data, and only a
       path from ``rst_n`` to the output ports would force 0, which the
       interface forbids and the learn budget of about 24 ps cannot carry.
     - Medium
     - The requirement holds in the functional mode from any state,
       including one that a shift leaves. The shift mode keeps its chains
       and its timing.
     - ``make check-scan`` and the shift mode's timing in sign-off, runs
       r23 and r24


3. Speed grade of 1,000 MHz
===========================

The plan of the 1,000 MHz speed grade (Sooke-FT Specification, section 16)
was reviewed against the requirements, its locked limits and release 1.2.
Every locked limit was found right. The table below keeps the findings in
the form of section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Two port classes lose the whole 64 ps, and no clock tree or
       threshold voltage recovers them, because port budgets count from the
       registers' mean clock arrival. ``lrn_ready`` met by 4.6 ps at 940 MHz
       and has 385 ps at 1,000 MHz. ``rst_n`` takes 604 ps of path and setup
       into every register, about -59 ps at 1,000 MHz, and the first plan
       did not list it.
     - High
     - Both classes are in the plan, and their RTL comes first, before any
       layout: the learn output as two entries with a head register, and
       the reset pin kept only on the gate enables, the control outputs,
       READY and the register block, every core unit taking a registered
       copy. A third port class, ``rsp_ready``, was found by the baseline
       and changed the same way.
     - Baseline r27 lists all three classes. Bench, coverage, mutants and
       the reset check with its directed case on the grade's RTL (r28).
       The reset check on the grade's netlist, which did not build in r30,
       passed with its directed case in the release run r39 (r36's
       database)
   * - G2
     - Constraints that differ from the 940 MHz part's by the periods alone
       keep 5 ps of hold uncertainty and 120 ps of transition, so every
       repair stage would close to the wrong values, and a design
       description with 1.064 ns runs the workload at 940 MHz.
     - Medium
     - The grade's constraints are the base's with both of the next
       stepping's patches and then the new period (``grade/grade.mk``), and
       its design description gives 1.000 and 2.000 ns
       (``grade/design.py``).
     - ``sdc`` and ``period`` items of the grade's sign-off (r30, r32); the
       bench runs at 1.000 ns (r28)
   * - G3
     - Splitting the scoreboard compare changes the ordering protocol: a
       key-match vector registered before an indirect write of the same key
       leaves the write out of the result of a COUNT waiting in the skid
       register.
     - Medium
     - A change to admission or the scoreboard goes into the Murphi
       pipeline model first, with an early compare recomputed in every held
       cycle. The grade closed without one: its only change to admission is
       the reset of ``core_ready``, and the scoreboard is release 1.2's.
     - The grade's RTL patches (``grade/rtl``); no model change was needed
   * - G4
     - Starting a second router when the first prints its summary let the
       r18 run exceed memory, because the first session still held 21 GB
       through extraction. With four routed databases in one release
       build, a grade routed at a summary line would exceed 47 GB.
     - Medium
     - Every stage that routes runs in a session that holds the build's
       routing lock for its whole life (``scripts/route_session.sh``), and
       in a sign-off build the grade's routing waits for the next
       stepping's routing stage to end.
     - The lock log of the development runs r29 to r38
       (``build/route.lock.log``), and of the release run r39 of commit
       843f851, whose record gives each session's start and end: the
       grade's routing began one second after the next stepping's session
       ended, and no two sessions overlapped
   * - G5
     - Synthesized from the grade's RTL, the pin's term of the pipeline
       and learn enables can enter the head of the enable's gate chain,
       since the delay mapper takes every input as early. With release
       1.3's hash rows, ``rst_n`` passed an AND2, three AND5 and an
       inverter before the buffers to the gate copies, and the clock tree
       stage missed setup by 88.6 ps on ten copies' enables at SS.
     - High
     - The pin joins each enable in a module that synthesis maps on its
       own (``reset_enable``) and the flat netlist then takes in, so that
       the pin reaches each enable through one NAND2.
     - Setup at the clock tree and in sign-off (r42); the reset check's
       case ``check-reset-grade-enable-case``

Case G5 was shown after the review, by the first layout of the grade from
release 1.3's RTL.

4. Hash rows of release 1.3
===========================

One fault of the plan was shown after releases 1.0 to 1.2 had signed off.
The table below keeps it in the form of section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The four indexes are to be independent, but the rows from the seeds
       0x9E3779B9, 0x7F4A7C15, 0x85EBCA6B and 0xC2B2AE35 give the 32 index
       bits rank 31 over GF(2). Every key's packed indexes ANDed with
       0xA65F5722 have even parity (key 1 packs to 0x6F385119), so half of
       the index combinations never occur and any three indexes leave the
       fourth 128 of its 256 values. Lookups stay correct.
     - Medium
     - Way 3's seed is 0xCC9E2D51, which gives rank 32, in the RTL, the
       reference model and the Sooke-FT Interface Specification, section
       4.2, with its check values. The 940 MHz part was laid out again.
     - ``make check-hash``, which computes the rank of the rows that the
       RTL elaborates. ``make check-hash-case`` shows it failing with rank
       31 on the old seed. Runs r40 and r41
