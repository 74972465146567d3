========================
Sooke-FT Specification
========================

1. Function
===========

Sooke-FT is the flow-state exact-match table of one switch pipe. Each of the
chip's eight pipes serves 6x100GbE with one Sooke-FT. Minimum frames at that
line rate arrive at 893 Mpps, and about 5% more slots are kept for inserts and
table access, which sets the core clock at 940 MHz.

The table holds 1,024 flows in four ways of 256 entries. Every request from
the parser carries a 120-bit flow key, which is hashed to one index per way.
A request that finds its key counts one packet and its length in bytes on
that flow and clears the flow's age. A LEARN request that misses inserts the
key into an empty or aged way. A background scanner ages every flow, so that
flows that stop become candidates for replacement. Software reads statistics
and single entries, and writes entries, through AXI4-Lite.

The block sustains one lookup per cycle, less one slot per insert. The
result of every operation equals executing the operations one at a time in
admission order, even for back-to-back updates of one flow. Everything that
is seen at the ports and registers, including the outcome of every request,
the hash, the register map, the reset behaviour and each reset's minimum
length, is given in the Sooke-FT Interface Specification. This document gives
the design behind it.

The design is one flat level, with top module and sign-off name ``sooke_ft``.
There is no hierarchy of hardened blocks, so no flat timing across a
hierarchy is run.

2. Units
========

Each unit is a module of its own, and every SRAM, clock gate and macro sits
behind a wrapper module. The table below lists the units with their estimated
synthesized cells at ``SB_DEPTH`` = 16.

.. list-table::
   :header-rows: 1
   :widths: 22 26 40 12

   * - Unit
     - Module
     - Function
     - Cells
   * - Request port
     - ``request_port``
     - Two-entry skid register at the west edge
     - 2,000 with admission
   * - Admission
     - ``admission``
     - Slot arbitration, stalls, table clear engine, ``core_ready``
     - (above)
   * - Hash
     - ``h3_hash``
     - Four H3 indexes as 32 fixed XOR trees, generated at elaboration
     - 2,000
   * - Scoreboard
     - ``scoreboard``
     - In-flight operations, key and target compares, field forwarding
     - 13,000
   * - Ways
     - ``way_bank``, ``key_bank``, ``counter_bank``
     - Macro wrappers, read registers, per-way key compare
     - 3,000
   * - Match and update
     - ``match_select``, ``update_engine``
     - Hit way, field select, learn choice, counter update loop
     - 3,000
   * - Learn and aging
     - ``learn_unit``, ``aging_scanner``
     - Learn queue of 7 records, aging steps
     - 1,500
   * - Response port
     - ``response_port``
     - In-order response output from the scoreboard entries
     - 1,000
   * - Registers
     - ``axi_lite_regs``, ``table_access``
     - AXI4-Lite registers, indirect commands, statistics
     - 2,500
   * - Clock gates
     - ``clock_gate``
     - Wrapper of the kit's ICG cell
     - 100

The total is about 28,000 synthesized cells. The derivation of these figures
and of the die is in section 12.

3. Pipeline
===========

One operation enters the pipeline in each cycle. An operation is a request,
the key-bank slot of an insert or indirect write, an aging step, an indirect
read or write, or a step of the table clear. The table below gives the
stages. Edge ``eN`` is the edge that ends stage ``PN`` of one operation.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Stage
     - Edge
     - Work
   * - P0 accept
     - e0
     - Request captured in the two-entry skid register at the west edge
   * - P1 admit
     - e1
     - Slot arbitration and stalls, scoreboard entry written, request key
       compared with the key of every live entry, four H3 indexes
       registered
   * - P2 access
     - e2
     - Index registers drive all 12 macros, which sample at e2
   * - P3 read
     - e3
     - Read data registered beside each macro. Each way compares the read
       key with the operation's own key, which its P2 register holds while
       the macro reads, and registers the result beside the read data. Target compares and
       youngest-older picks against entries two to four ahead, registered
       as one-hot selects
   * - P4 match
     - e4
     - Target compare with the operation just ahead, field select, hit
       way, learn choice, next age, counter word select
   * - P5 update
     - e5
     - Forwarded-value select, packets + 1 and bytes + length with
       saturation, age cleared, write-back register
   * - P6 write
     - e6
     - Counter bank write, key bank write of an insert or indirect write,
       response and learn record registered

Up to two more stages may be added where timing needs them, as long as the
latency stays within 8 cycles. An added stage moves the edges on which the
ordering rules of section 4 rest, so the pipeline model must then be run
again with the new timing.

Aging steps and indirect commands take only slots that no request uses. The
line rate leaves about 5% of slots free. An indirect command that has waited
256 cycles takes the next slot from the requests. An insert, and an indirect
write, also leave one admission slot empty for the key-bank write (section
4.1, rule 6). One scoreboard entry is kept for aging steps and indirect
commands, so that they go on while requests are held by response or learn
back-pressure.

After a core reset the clear engine runs 256 steps. Step ``i`` writes key
word ``i`` to 0 in all four key banks and counter word ``i[7:1]`` to 0 in
counter bank ``i[0]`` of every way. ``core_ready`` and ``req_ready`` stay low
until the last step has been written.

4. Ordering rules
=================

4.1 Rules
---------

These rules make the result of every operation equal to executing the
operations one at a time in admission order. They are the ordering protocol
of the table, stated at the edges of section 3. An operation is admitted at
its e1. The distance from an older operation to a younger one is the number
of edges between their admissions, so the operation admitted at the edge
before has distance 1.

#. **Entry lifetime.** The scoreboard holds one entry for each admitted
   operation, written at e1. The entry holds the key, the four indexes, the
   opcode, the request's length and timestamp, and from P4 the target
   handle, the write decision and the next valid, key, age and counter word.
   An entry is an older writer under rule 3 from its P4 until its e8, the
   second edge after its bank write, whether or not its response has been
   taken. It is released at the later of e8 and the edge at which its
   response is taken, and in between it only holds the response. Every entry
   runs this one timer, aging steps and indirect commands included. No entry
   stops forwarding earlier because it has no response or because its
   response has left, so entries stop forwarding in admission order, which
   the youngest-older pick of rule 3 needs. A counter bank read on the edge
   of a write to the same word returns the old word. The operations that
   read on the write edge are at distance 4, and their P4 ends at the
   writer's e8. The key bank never meets the case (rule 6).
#. **Key compare.** At P1 the incoming key is compared with the key of every
   live entry, and the result travels with the operation. It serves as the
   precomputed key equality for a key that P4 takes from the scoreboard.
   Every entry that can supply a key at P4 was live at the operation's P1,
   so the result equals a compare made at P4.
#. **Field forwarding.** For each way, every field is taken from the
   youngest older writer of that field at that way's index. Two independent
   picks are made, and they may name different entries. Valid and key come
   from the youngest older insert or indirect write. Age and counter word
   come from the youngest older hit of a COUNT or LEARN, insert, aging step
   on a valid entry or indirect write. PEEKs, misses, failed learns,
   indirect reads and aging steps on an invalid entry write nothing, and
   aging steps write no valid or key, so an operation behind them sees
   through them. A field with no older writer comes from the bank's read
   data. The table below gives where a writer is found at each distance.

   .. list-table::
      :header-rows: 1
      :widths: 14 36 50

      * - Distance
        - Writer's bank write
        - Source of the writer's fields
      * - 1
        - At the operation's e5
        - Compared at P4. The counter word comes from the write-back
          register at P5 (rule 4)
      * - 2 to 4
        - At the operation's e4, e3 or e2, on or after its read
        - Picked at P3 from registered inputs, registered as one-hot
          selects
      * - 5 or more
        - At the operation's e1 or earlier, before its read
        - Never picked. The read data holds the written word

   A writer at distance 5 stops forwarding at the operation's e3, where P4
   begins, so a P3 pick of it would name an entry that may already hold a
   new operation (finding F-1, section 4.4). After an admission bubble the
   nearest older operation is at distance 2 or more, and P3 covers it.
#. **Update loop.** The operation just ahead is in P5 when an operation is
   in P4, so its counter word comes from the write-back register. The
   forwarded-value select, the 40-bit byte add and the write-back register
   form one single-cycle loop, which lets updates of one flow run in
   consecutive cycles. A PEEK hit and an indirect read take their counter
   word through the same P5 select. Each operation decides at its own P4
   whether it writes (a COUNT only on a hit, an aging step only when the
   forwarded valid bit is 1) and what its next age is (0 after a hit or
   insert, age + 1 up to 3 after an aging step of a valid entry, unchanged
   otherwise). Both are stored in its entry and used by every later P3 pick
   and P4 compare. Every forwarded field except the counter word at
   distance 1 is therefore taken at P4, the next age at distance 1 included,
   and the learn choice never waits for the loop.
#. **Hit way.** The hit way is a priority encode of the per-way matches
   after forwarding, and the lowest-numbered matching way wins for every
   opcode, also when an indirect write has made two valid copies. Only that
   way is reported and updated.
#. **Insert.** A LEARN that misses takes the lowest invalid way, else the
   lowest way with age 3, else it fails, all with the valid and age resolved
   by rule 3. Its write-back writes the word ``{0, 1, length}``. Nothing is
   admitted at the insert's e5, the edge after its P4, so no operation
   reaches P2 at e6 and the single-port key bank is written at e6.
   Operations admitted at the insert's e2 to e4 take valid and key from the
   scoreboard by rule 3, and operations admitted at its e6 or later read the
   new key from the bank. This admission bubble is the stall that the
   requirements ask for a request whose key has an insert in flight. No
   key-match stall is needed beyond it, because no operation can be
   admitted between the last one that forwards the key and the first one
   that reads it. Two key writers in consecutive slots cost two bubbles.
#. **Indirect access.** An indirect read returns valid, key, age and
   counters as resolved by rule 3. An indirect write reads nothing and
   writes every field at its target handle in both banks at its own P6,
   never earlier, so that bank writes stay in admission order. It blocks
   admission at its e5 like an insert.
#. **Admission limits.** Every limit is taken from registered state, so an
   entry released at the same edge is not yet free. An operation is
   admitted only under these conditions:

   * A request needs fewer than ``SB_DEPTH - 1`` live entries, which keeps
     one entry for aging steps and indirect commands.
   * An aging step or indirect command needs fewer than ``SB_DEPTH`` live
     entries.
   * A LEARN also needs the learn queue occupancy plus the LEARNs admitted
     and not yet past P6 to be below the queue depth. A LEARN that will hit
     is counted too, because its outcome is known only at P4. The learn
     queue is therefore lossless.
   * No operation is admitted at the e5 of an insert or indirect write
     (rule 6).

#. **Responses.** Responses are registered at P6 and leave one per edge,
   oldest first, at e7 or later. Aging steps and indirect commands never
   wait for the response port, so the entry kept for them is free again at
   its e8 under any response back-pressure.

4.2 Fixes folded into the rules
-------------------------------

The rules above include every fix from the review of the plan, whose table
is in the Sooke-FT Design Review, and the results of the models in section
4.4. Three fixes of the review changed a rule and are worth stating plainly.

* An entry that waits for its response no longer forwards once two edges
  have passed since its bank write (rule 1). Without this, an entry held by
  response back-pressure supplied its stale counter word to operations
  behind a newer indirect write whose own entry had already retired.
* Aging steps, PEEKs and indirect reads are transparent for valid and key
  (rule 3), so an aging step just ahead can no longer hide a live flow.
* When two ways hold the same key, which only an indirect write can cause,
  the lowest-numbered way wins for every opcode (rule 5).

4.3 Models
----------

The ordering rules are model-checked in Murphi by ``make model``, which
translates each model with rumur 2025.02.02, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads with a limit of 300 s. A run that
times out or ends without a verdict fails. Every operation is checked
against a sequential reference that executes it at admission, one at a time
in admission order. A cover property that is never reached counts as an
error, so every scenario named below is known to occur. The table below
gives the two models and their last runs.

.. list-table::
   :header-rows: 1
   :widths: 12 28 36 12 12

   * - Model
     - Form
     - Size
     - States
     - Run time
   * - ``entry.m``
     - One entry as message-passing processes (bank read port, bank write
       port, key-bank slot, response port) with any relative timing
     - One entry, keys K1 and K2 both hashing to it, 3 operations in flight
       and 4 in a run, age 0 to 2, count 0 to 3
     - 7,391,174
     - about 140 s, most of it in the liveness proof
   * - ``pipeline.m``
     - P1 to P6 edge by edge with the scoreboard, key and counter banks,
       learn queue and response port
     - 2 ways of 2 indexes, 3 keys, scoreboard depth 4 with one entry kept,
       learn queue of 2, at most 3 operations in a run from 8 chosen start
       tables, any idle gaps and any response and learn back-pressure
     - 8,368,969
     - about 185 s

Both models take COUNT, LEARN, PEEK, aging steps and indirect reads and
writes. In ``pipeline.m`` key 1 hashes to index 0 in both ways, key 2 to
index 0 in way 0 and index 1 in way 1, and key 3 to index 1 in way 0 and
index 0 in way 1. Keys 1 and 2 therefore meet at way 0, index 0 and keys 1
and 3 at way 1, index 0, so a LEARN of key 1 fails when keys 2 and 3 are
live and young there.

The table below gives what each model checks.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Property
     - ``entry.m``
     - ``pipeline.m``
   * - Data
     - Every lookup result, learn choice, counter word, aging result and
       indirect read equals the sequential one when it is resolved. The
       drained entry equals the reference
     - The same at P4 and P5. The drained table equals the reference
   * - Ownership
     - An insert is made only where the reference inserts
     - A key is valid in two ways only if the reference has it there (after
       an indirect write) or a writer of the key is still in flight
   * - Order
     - The response port takes a response only when every older one has
       been taken
     - Responses leave oldest first. Forwarding always names an older entry
       that is still present
   * - Deadlock
     - No stuck state, and the board can drain from every state
     - No stuck state. With every consumer ready, the distance to an empty
       machine shrinks at every edge. Requests never hold more than
       ``SB_DEPTH - 1`` entries
   * - Structure
     - A message that the receiving phase does not expect is an error
     - A key-bank read at a key-bank write edge, a P3 pick that is released
       by P4 and a learn queue overflow are errors

The covers reached in ``pipeline.m`` are a P3 pick at distance 4, valid and
key from one writer with the counter word from another, a learn over an aged
flow, a failed learn, a hit in way 0 on a key valid in both ways, admission
held for a key-bank write, a LEARN held by the learn queue, and a response
held after forwarding has ended. The covers reached in ``entry.m`` are a
resolution behind one and behind two older pending writes, a learn over an
aged flow and a failed learn.

4.4 Results
-----------

Both models pass with the rules of section 4.1. The rules of the review hold
with one correction (F-1), and the models fixed the points that the earlier
rules left open or stated wrongly. The table below lists those points with
the rule that now states each.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Point
     - Earlier rule
     - Rule now
   * - Forwarding window of an entry
     - Until the second edge after its bank write
     - Rule 1, from P4 to e8 on one timer for every entry
   * - P3 window
     - Every writer two or more ahead
     - Rule 3, writers at distance 2 to 4 only (F-1)
   * - P4 compare
     - The operation just ahead
     - Rule 3, exactly the operation at distance 1
   * - Pickers
     - One per field, not further stated
     - Rule 3, valid and key picked apart from age and counter word
   * - Write decisions
     - Not stated
     - Rule 4, at each operation's own P4
   * - Key-bank write of an insert
     - A stall slot after the decision, and a wait at admission for a
       request whose key has an insert in flight
     - Rule 6, a bubble at e5 and the write at e6, with no key-match
       stall (F-2)
   * - Indirect write
     - A key-bank stall slot
     - Rule 7, both banks at its own P6 and a bubble at e5
   * - Old word at a write edge
     - Covered by the two edges of rule 1
     - Rule 1 for the counter banks. The key bank never meets it
   * - Admission limits
     - A stall when the scoreboard is full
     - Rule 8, from registered occupancy
   * - Learn queue count
     - Room for a record from every LEARN in flight
     - Rule 8, LEARNs that will hit counted too

F-1 (high). Read plainly, "an entry forwards until two edges after its bank
write" lets P3 register a pick of an entry in its last forwarding cycle, and
P4 then reads an entry that has been released and may hold a new operation.
``pipeline.m`` with the P3 window widened to distance 5 fails on the case
below, from an empty table with the response port held. Edges are counted
from the first admission.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 0
     - LEARN of key 1 admitted, which inserts at way 0, index 0
   * - 1
     - COUNT of key 1 admitted, which hits through the scoreboard with
       packet count 2
   * - 4
     - No admission, the bubble of the LEARN
   * - 5
     - The LEARN writes both banks. COUNT R of key 1 admitted
   * - 6
     - R reads the banks and sees the insert
   * - 7
     - R's P3 picks the LEARN for valid and key (distance 5) and the COUNT
       for the counter word (distance 4). The LEARN stops forwarding
   * - 8
     - R's P4 finds the picked LEARN entry released, which is an error

With the response port ready, the LEARN's entry is also freed at edge 7 and
can be given to an operation admitted at that edge. COUNTs of a live flow at
edges 0 and 5 fail in the same way. The fix is the P3 window of rule 3.

F-2 (decision). The stall that the requirements ask for a request whose key
has an insert in flight is the admission bubble of rule 6. The model passes
without a separate key-match stall.

F-3 (decision). ``entry.m`` shows that a youngest-older pick is sound only
when it is limited to writers whose write was still pending at the read, or
when entries stop forwarding in admission order. The fixed timer of rule 1
gives both, so the RTL must not end the forwarding of an entry on any other
event.

No other fault was found in the rules of the review.

4.5 Deliberate faults
---------------------

Each fault below was put into a scratch copy of a model and was caught.
Edges are counted from the first admission of the case. The testbench run
``+test=findings`` must hold the directed test given for each case. The
testbench cannot place two aging steps on one handle a few cycles apart,
because the scanner visits a handle once in 1,024 steps, so where a model
used aging steps the test uses requests or indirect writes on the same path.
The table below gives the faults.

.. list-table::
   :header-rows: 1
   :widths: 18 10 38 34

   * - Fault
     - Model
     - Failing case
     - Directed test
   * - P3 picks the oldest older writer
     - ``pipeline.m``
     - Key 1 live at way 0, index 0 with age 1. COUNT of key 1 at edge 0,
       aging steps of that entry at edges 1 and 3. The second step takes
       age 0 from the COUNT instead of 1 from the first step and writes 1
       instead of 2
     - COUNT F at edges 0, 1 and 3, so the writers are at distances 1 and
       3. The packet count rises by 3. Also an indirect write of F's handle
       followed by COUNT F at distances 1 to 4
   * - An entry stops forwarding one edge early, at e7
     - ``pipeline.m``
     - Key 1 live at way 0, index 0 with age 1. COUNT of key 1 at edge 0,
       COUNT of key 2 (a miss) at edge 1, aging step of the entry at edge
       4. The step reads at edge 5, the COUNT's write edge, gets age 1 and
       writes 2 instead of 1
     - COUNT F, then COUNT F four cycles later, with and without response
       back-pressure. The packet count rises by 2
   * - P3 window to distance 5
     - ``pipeline.m``
     - F-1
     - ``m1_p3_window``. LEARN K into an empty table, COUNT K one cycle
       later and COUNT K five cycles after the LEARN, with requests of
       other keys in every free cycle so that entries are reused. The
       responses are learned with packet count 1, then hits with 2 and 3
   * - The learn choice ignores the next age of the operation just ahead
     - ``pipeline.m``
     - Key 2 at way 0, index 0 with age 2 (the maximum), key 3 at way 1,
       index 0 with age 1. COUNT of key 2 at edge 0, LEARN of key 1 at edge
       1. The LEARN evicts key 2 instead of failing
     - Indirect writes set flow X to age 3 in way 0 and young flows in the
       other ways at the indexes of key Y. COUNT X, then LEARN Y in the
       next cycle. The LEARN fails with learn status 2 and X stays. In the
       mirror case X starts at age 2, and an aging step of X just ahead of
       the LEARN lets it insert over X
   * - The pick takes the oldest pending writer
     - ``entry.m``
     - K1 live with count 1. COUNT K1, COUNT K1 and PEEK K1 all read before
       any write. The PEEK resolves with count 2 from the first COUNT
       instead of 3
     - PEEK F two cycles behind two COUNTs of F. The PEEK reports the
       packet count plus 2
   * - An entry stops forwarding as soon as its own write is done
     - ``entry.m``
     - K1 live with count 1. Two COUNTs of K1 both read. The first writes,
       its response is taken and it stops forwarding before the second
       resolves, which then writes 2 instead of 3
     - As for the early stop at e7

4.6 What the models leave out
-----------------------------

The models are cut down to finish within the limit of 300 s. They leave out
the following:

* Byte counts are folded into the counter word, because they move with the
  packet count on every path. The count saturates at 3 and the age at 2, so
  the saturating adds are checked at those widths and not at 22 and 40
  bits.
* ``pipeline.m`` starts from 8 chosen tables and runs at most 3 operations
  from each. The tables are the empty table, key 1 in way 0, key 1 in way 1
  behind key 2, key 1 blocked by an aged key 2 and a young key 3, key 1
  blocked by two young keys, key 1 in both ways, the index-1 entries of keys
  2 and 3 taken, and both index-0 entries aged. All 64 start tables at 3
  operations ran past 5 minutes.
* Indirect writes in ``pipeline.m`` write either a cleared entry or a key
  that hashes to the entry, at the maximum age and count 0.
* With 3 operations and depth 4 the requests never fill the scoreboard, so
  the full-scoreboard stall is not reached in ``pipeline.m``. The kept entry
  is covered by the invariant that requests hold at most ``SB_DEPTH - 1``
  entries and by the progress check.
* Aging steps and indirect commands take any handle in any free slot, which
  covers the scanner's order.
* ``entry.m`` has one way. A LEARN that finds the entry live and young fails
  there, and the way choice is left to ``pipeline.m``. It does not model the
  timing of the key-bank slot, only that the slot is granted before the key
  write.
* The clear engine, both resets, the AXI side, the P0 skid register and the
  learn sequence number are not modelled.

5. Clocks
=========

``clk`` and ``axi_clk`` arrive as ports from the pipe's clock generator. The
constraints define ``axi_clk`` as a clock generated from ``clk`` by two on its
port, so every transfer between the two domains is timed as a synchronous
path of one core cycle, and the two periods are exactly 2:1. The design has
no synchronizer and no asynchronous crossing.

The ``clk`` tree has one root near the centre of the north edge. Clock gates
sit high in the tree, one for each of these groups: the pipeline and
scoreboard, the learn unit and the statistics on ``clk``, and the AXI register
block on ``axi_clk``. The P0 skid register, the aging scanner and the table
access unit run on the free ``clk``. A gate is clocked about 260 ps before the
registers below it at SS, so its enable takes register outputs, and from
release 1.2 on also ``rst_n`` by a short path from its pin (section 6). The
pipeline gate opens for the reset, a clear in progress, a request in the
P0 head register or a stalled port, a live scoreboard entry, and a waiting
aging step or indirect command, so a request's valid opens it one cycle
after the request is taken. With requests idle for 1,000 cycles the gates hold
standard-cell power to at most 15% of full load. The registers of the update
loop and the scoreboard's word registers hang below one gate and are
balanced together, so the gate's latency does not enter the loop's skew.

Below the gates, the tree groups the registers into clusters of at most 24
within 40 um, each driven by one ``BUFx6f``. Its root buffer is a
``BUFx12``, its branches use ``BUFx4`` to ``BUFx12``, and it has no dummy
loads. The tree and the registers' clock pins draw most of the standard
cells' power in the workload, so the clusters are large. The tree builder's
stock clustering with ``BUFx12`` alone, about 11 registers on each, drew
about 4 mW more. The transition at a cluster's far register depends on the
cluster's width as well as on its buffer, which limits the width to 40 um
(runs r17 to r19).

The SRAM clock pins hang on an early branch of the tree, two branch levels
above the deepest, through a chain of ``BUFx12`` clock buffers. The chain
starts beside its branch buffer and has one buffer every 20 um at most on
the way to the macro, so that its last buffer drives at most 20 um of wire
to the macro's clock pins. The macros then see the clock before most of the
registers that drive them, which meets most of their 50 ps input hold
without delay cells. Hold repair buffers the rest.

The ``axi_clk`` tree is small, so its insertion delay is padded at its root to
meet the ``clk`` tree within 30 ps at the registers of the crossing.

In the shift mode both clocks run at 200 MHz in phase and ``scan_en`` is 1.
In the functional mode ``scan_en`` is held at 0 by case analysis.

6. Resets
=========

Both resets are active low and synchronous to their own clocks. Each reset is
ORed into the enable of every clock gate of its domain, so that it reaches
registers behind a closed gate. The reset fans out from its pin to the data
input of every flop of its domain within the 640 ps that its input budget
leaves. The pipeline and learn gates take ``rst_n`` from the pin as well as
through one register (``reset_registered``), so that every register behind
them resets from the first edge of the reset. The gates are clocked early,
about 260 ps ahead of the registers' mean arrival at SS, which leaves the
pin's path into their enables about 300 ps. The path is an inverter after
the pin's input buffer, a buffer, and one OR gate at each gate's enable
pin, and it takes 142 ps to the pipeline gate (run r22). The
statistics gate takes the reset through the register alone, so the
statistics reset from the second edge. Release 1.1 took the reset through
the register alone into every ``clk`` gate (Sooke-FT Interface
Specification, section 8.2). ``axi_rst_n``
enters its gate enable from the pin, which the 2,128 ps period allows. The minimum length of each reset,
and why it covers every gate latch, pipeline stage and handshake, is given
in the Sooke-FT Interface Specification, section 8.3. What each reset
clears is in section 8.1 of the same document.

A core reset clears every flop of the pipeline, scoreboard, queues and
statistics, and then the clear engine empties the table (section 3). The
macros keep their contents through the reset itself. An AXI reset clears the
register block and any command held on the AXI side. Each side samples the
other's reset at its own edges, which the synchronous clocks allow without a
synchronizer.

7. Indirect command protocol
============================

An indirect command crosses from the AXI register block (``axi_clk``) to the
table access unit (``clk``) by a four-phase handshake of two level signals,
a request from the AXI side and an acknowledge from the core side. The
command fields are held stable with the request, and the result fields with
the acknowledge. There is no tag.

The four phases are:

#. The AXI side raises the request while BUSY is 1, ``core_ready`` is 1,
   ``rst_n`` is high and the acknowledge is low.
#. The core takes the request while ``core_ready`` is 1, the acknowledge is
   low and no earlier command is still in its pipeline. It offers the
   command to admission, and when the result leaves P6 it registers the
   result and raises the acknowledge.
#. The AXI side sees the acknowledge, loads ``ENTRY_*`` for a read, sets
   RESULT to 1, clears BUSY and lowers the request, all at one edge.
#. The core sees the request low and lowers the acknowledge. The AXI side
   raises no new request until it sees the acknowledge low.

A reset of either side ends the exchange without a tag:

* The core samples ``axi_rst_n`` at every ``clk`` edge. While it is low, the
  core lowers the acknowledge and withdraws a command that admission has not
  yet taken. A command already in the pipeline is marked, so that its result
  is discarded when it leaves P6. The core takes no new request until that
  command has left. After the reset the AXI side sees the
  acknowledge low before it raises a new request, so an old result can never
  complete a new command.
* The AXI side samples ``rst_n`` at every ``axi_clk`` edge. When it sees the
  core reset while its request is up, it lowers the request and marks the
  command aborted. It completes the command with RESULT 2 at the edge at
  which it sees ``core_ready`` return. The core's acknowledge is cleared by its own
  reset, and the core takes no request before its clear has ended, by which
  time the aborted request is long gone.

The request, the acknowledge, their fields, ``core_ready``, the statistics,
``AGING_INTERVAL`` and the two resets are the only signals that cross between
the domains. Each is launched from a flop or, for a reset, from its pin, and
each path is timed as one ``clk`` cycle.

8. Memories
===========

Each way has one key bank and two counter banks. The simulation model of each
macro is the project's own. The table below gives the macros.

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 8 36

   * - Role
     - Macro
     - Size (um)
     - Count
     - Ports
   * - Key bank
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - Single port, 256 words of 128 bits
   * - Counter bank
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 8
     - One read and one write port, 128 words of 64 bits, bit write mask
       tied to all ones

All 12 macros have their pins on their left edge on M4 and a clock-to-output
of 218 ps. Their Liberty views are typical only, so a 10% derate applies and
every figure that rests on them is an estimate. A counter bank read on the
edge of a write to the same word returns the old word.

The key bank word at address ``index`` is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 127
     - valid
     - 1 for a live entry
   * - 126:120
     - unused
     - Written 0
   * - 119:0
     - key
     - Flow key

Entry index bit 0 selects counter bank 0 or 1 of the way, and bits 7:1 give
the word address. The counter word is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Content
   * - 63:62
     - age
     - 0 to 3
   * - 61:40
     - packets
     - Packet count, saturating
   * - 39:0
     - bytes
     - Byte count, saturating

9. Floorplan
============

The die is a rectangle 1.5 times as wide as it is tall, at 54% utilization
(cells, taps and macros over the core area). The first estimate is 198 x 132
um, derived in section 12. The flow sizes the die from the synthesized cell
area, with 20% growth allowed for repair, the clock tree and hold buffers. At
the first placement (run r02) this gave a die of 210.60 x 140.40 um and a core
of 206.28 x 136.08 um, filled to 52.7%.

The macros form a spine across the middle, facing the logic that reads them.
Key banks stand upright in the lower part of the spine in back-to-back pairs,
and each pair of counter banks sits above its key bank, back to back, with a
channel between pairs for their pins. The update engine and hit select sit in
the centre between KB1 and KB2, where all counter data converges. The request
port, hash, admission and scoreboard fill the west side and the response port
the east side. The registers and table access sit in the north-west corner
and the learn unit in the north-east corner, next to their pins. The table below gives the macro arrangement.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 48

   * - Macros
     - Orientation
     - Pins face
     - Place
   * - KB0, KB2
     - R0
     - west
     - Lower row, west of their pair partner
   * - KB1, KB3
     - MY
     - east
     - Lower row, back to back with KB0 and KB2
   * - CB0, CB1, CB2, CB3 (bank 0 of each way)
     - R0
     - west
     - Upper row, above their way's key bank
   * - CB0', CB1', CB2', CB3' (bank 1 of each way)
     - MY
     - east
     - Upper row, back to back with bank 0

Only R0, MY, MX and R180 are used. Channels in front of macro pins are at
least 12 um wide and carry soft blockages, so that the placer keeps them for
the wiring to the pins. The table below checks that the spine fits the
width of the first estimate, from west to east.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Band
     - Lower row (um)
     - Upper row (um)
   * - West logic
     - 24.0
     - 24.0
   * - Channel, pins of KB0 and CB0
     - 12.0
     - 12.0
   * - Ways 0 and 1 with their inner channels
     - 45.4 (KB0, KB1, channel)
     - 45.4 (two pairs, channel)
   * - Centre logic
     - 35.1
     - 11.1 between two channels of 12.0
   * - Ways 2 and 3, mirrored
     - 45.4
     - 45.4
   * - Channel, pins of KB3 and CB3'
     - 12.0
     - 12.0
   * - East logic
     - 24.0
     - 24.0

In height, a key bank (84.0 um) under a counter bank (33.6 um) takes 117.6
um of the 132 um. The other 14.4 um holds rows below and above the spine and
a small gap between its two rows.
Signals route on M2 to M7. M5 and above cross the macros, whose obstructions
stop at M4. Request pins are on the west edge, response pins on the east
edge, the learn stream, AXI4-Lite, clocks and resets on the north edge and
the scan ports on the south edge. Pins on the west and east edges are on M4,
and pins on the north and south edges on M5.

10. Power grid
==============

Standard-cell rails are on M1 and M2, straps on M5, M6 and M7, and a mesh on
M8 and M9 forms the block's supply pins. M5 and M6 run at a 5.4 um pitch,
and M7 to M9 at 10.8 um. M5 straps cross each macro to reach its M4 supply
pins. Static IR drop is within 2% of the supply per rail, measured from the
block's M9 pins, with 1.5 mW per key bank and 0.9 mW per counter bank. The
macros then draw 13.2 mW together (6.0 mW in key banks and 7.2 mW in counter
banks), and the standard cells draw the power of the sustained workload run.
The macro figures are assumptions of the plan, not results.

11. Scan
========

Full scan uses 16 chains of at most 1,000 flops, stitched by location, and
each chain holds flops of one clock only, so no lockup latch is needed. With
about 8,000 flops (section 12), 15 chains on ``clk`` and one on ``axi_clk``
hold about 500 flops each, within half the limit. Every flop is the scan flop
``SDFHx1``, which has only an inverting output, so the chains invert. The
port behaviour in the shift mode is in the Sooke-FT Interface Specification,
section 9.

12. Timing budget
=================

12.1 Register to register
-------------------------

At the slow corner (SS, 0.63 V, 100 C) a stage has one ``clk`` period. The
table below derives what is left for logic and wire with each threshold
voltage of ``SDFHx1``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item (ps)
     - SLVT
     - LVT
     - RVT
   * - Period
     - 1,063.8
     - 1,063.8
     - 1,063.8
   * - Setup uncertainty
     - 30
     - 30
     - 30
   * - OCV, 5% of data and unshared clock
     - about 60
     - about 60
     - about 60
   * - Clock-to-output plus setup
     - 86
     - 108
     - 143
   * - Left for logic and wire
     - 888
     - 866
     - 831

Flops and clock buffers are LVT, so every stage is planned to 860 ps of logic
and wire. The long paths are the P1 key compare against every live entry and
its stall, the P4 field select and the P5 loop. The stall does not gate the
scoreboard's allocation. An entry is written in every cycle and its live bit
is cleared on a stall, so the stall drives only a few enables. Moving the
picks against entries two to four ahead to P3 was planned to leave P4 at
about 690 ps of its 860 ps, but the first placement missed P4 by 4.3 ps (run
r02), so the estimate was about 170 ps low. The per-way key compare was then
moved to P3 as well. There it follows the macro's clock-to-output, which
gives P3 about 500 ps of logic and wire (an estimate, since the macro view is
typical-only). The P3 read registers sit beside their macros, whose 218 ps
clock-to-output becomes about 240 ps with the 10% derate. That figure rests
on a typical-only view and is an estimate. Hold is met at the fast and slow corners with 5 ps of
uncertainty, and the base build keeps margin beyond it for the next
stepping's 10 ps.

12.2 Ports
----------

Each port budget leaves the block the rest of the cycle. The table below
derives what is left for wire, buffering and any logic between the pin and
its flop, with an LVT flop of about 75 ps clock-to-output and 33 ps setup
(from the SS Liberty at a light load) and about 20 ps of OCV.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Path
     - Budget (ps)
     - Left (ps)
     - Use
   * - ``req_*`` in to the skid register
     - 425
     - about 555
     - West pins to the skid register beside them
   * - ``rsp_*`` out from their flops
     - 480
     - about 460
     - Response flops to the east pins
   * - ``lrn_*`` in and out
     - 585
     - about 395 in, 355 out
     - Learn flops to the north pins
   * - ``s_axi_*`` in and out
     - 1,064
     - about 980 in, 940 out
     - Register block under the north pins
   * - ``rst_n``, ``axi_rst_n`` in
     - 425
     - about 555
     - Reset registers and port handshake flops
   * - Crossings between ``clk`` and ``axi_clk``
     - one ``clk`` period
     - as a stage
     - Skew between the trees within 30 ps

13. Sizes and margins
=====================

13.1 Scoreboard
---------------

The table below gives the fields of one scoreboard entry.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Field
     - Flops
   * - Key
     - 120
   * - Four indexes
     - 32
   * - Opcode
     - 2
   * - Length and timestamp, for the update and the response
     - 30
   * - Target handle
     - 10
   * - Next valid and age
     - 3
   * - Next packets and bytes
     - 62
   * - Live, forwarding, response and outcome flags
     - 5
   * - Total
     - 264

The plan's figure of about 230 flops left out the 30 bits of length and
timestamp, which the entry holds so that the response port needs no queue of
its own. An entry costs 650 to 950 cells, because ASAP7 has neither an
enable flop nor a plain 2:1 mux, so every held bit costs a mux or a share of
a clock gate, and the entry adds a 120-bit key compare and its target
compares.

An entry lives from e1 to the second edge after its bank write at e6, which
is 7 cycles when the response is taken at once. At one operation per cycle
that needs 7 entries, plus the one kept for aging steps and indirect
commands, plus one for the cycle in which a freed entry is reused, so 9 is
the least depth at full rate. The planned 16 leaves 7 entries for response
back-pressure, and every depth from 12 to 24 gives the same throughput.

13.2 Learn queue
----------------

Up to 6 LEARNs can be in flight from P1 to P6, and one more record can sit in
the output register. The queue holds 7 records of 144 bits (six in a buffer
and one in the output register), so full-rate LEARN traffic never stalls
while ``lrn_ready`` is high.

13.3 Cells and die
------------------

The table below estimates the standard-cell area at ``SB_DEPTH`` = 16.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Cells
     - Count
     - um\ :sup:`2` each
     - um\ :sup:`2`
   * - Flops (``SDFHx1``, 1.35 x 0.27 um)
     - 8,000
     - 0.36
     - 2,920
   * - Other synthesized cells
     - 20,000
     - 0.10
     - 2,000
   * - Buffers, hold cells, clock tree and repair
     - 14,000
     - 0.095
     - 1,330
   * - Standard cells
     - 42,000
     -
     - 6,250

The 12 macros cover 7,865 um\ :sup:`2` (4 x 1,404.5 and 8 x 280.9). Cells
and macros together take 14,115 um\ :sup:`2`, which at 54% needs a core of
26,140 um\ :sup:`2`, so 198 x 132 um at 1.5:1. Each scoreboard entry adds
650 to 950 synthesized cells, so depth 24 gives about 52,000 placed
instances. The first synthesis counts the cells, and ``SB_DEPTH`` is then set
within 12 to 24 to come nearest 50,000 placed instances. If the design is
still off at the end of that range, the planned size is corrected to the
measured one. The die is sized from the measured cell area, not from this
table, and every figure in it is an estimate.

14. Sign-off levels
===================

Sooke-FT is hardened as one flat level, with no partition below it. Its own
sign-off run therefore times every path of the block, and there is no flat
timing across a hierarchy to run. The 2% IR-drop limit is the block's alone
here. At the chip level the grid's own drop down to the block's pins adds to
it, as the Sooke-FT Integration Notes say in their power section.

15. Next stepping
=================

The next stepping is made by an ECO on the routed database of the base
revision and signed off with tighter hold and transition limits, which
follow from test-chip correlation. The base revision tapes out on its own
limits, and both revisions are delivered. The table below gives the limits
of the next stepping against those of the base.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Limit
     - Base
     - Next stepping
   * - Hold uncertainty, every clock in both modes
     - 5 ps
     - 10 ps
   * - Maximum transition on signal nets
     - 120 ps
     - 90 ps
   * - Setup at 940 MHz, with 30 ps of uncertainty
     - met
     - met
   * - SLVT cells
     - at most 32%
     - at most 32%
   * - Hold buffers, share of the cell area
     - under 8%
     - under 8%
   * - Instances added or resized by the ECO
     -
     - at most 1,500

The function, the macros, the ports, the clock gates and the clock-tree
buffers are frozen. The ECO resizes cells and adds buffers and delay cells on
data nets only, and every cell of the base keeps its place. Fill is taken
out around a new or resized cell and put back afterwards.

From release 1.2 on, the base of both steppings is the changed base, which
adds the core reset to the enables of the pipeline and learn gates (section
6) by a functional ECO on the routed base. The change adds an
inverter, three OR gates and their buffers, removes no cell and moves
nothing. Both the functional ECO and the next stepping's repair route only
the nets whose pins changed and keep every other wire. The next stepping
also routes again the kept nets whose wire the base's router split inside
one of their own pins on the edge between two of its workers, since the
router cannot rip such a net up (run r24).

16. Speed grade of 1,000 MHz
============================

16.1 Limits
-----------

The speed grade ``sooke_ft_1000`` is a second part with the function of
release 1.3, closed at a 1,000 MHz core clock. It is a new implementation
from RTL, and a drop-in for the 940 MHz part: the outline, the ports, their
pins and their order, the 12 macros and ``SB_DEPTH`` are the same. It is
signed off on the next stepping's hold uncertainty and transition from the
start. The table below gives the limits that differ from the 940 MHz
part's. Every other limit is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Limit
     - 940 MHz part
     - Speed grade
   * - ``clk`` and ``axi_clk`` periods
     - 1,063.8 and 2,127.7 ps
     - 1,000 and 2,000 ps
   * - Hold uncertainty, SS and FF, both modes
     - 5 ps
     - 10 ps
   * - Maximum transition on signal nets
     - 120 ps
     - 90 ps
   * - Macro power for IR drop, key and counter bank
     - 1.5 and 0.9 mW
     - 1.60 and 0.96 mW
   * - Standard-cell power in the workload
     - not bounded
     - at most 29.0 mW

The port budgets stay the same in picoseconds, since the neighbours' launch
and wire times do not change with this block's clock. Each port path
therefore loses the whole 64 ps by which the period shrinks: a request
input keeps 545 ps and ``lrn_ready`` 385 ps after the budget and the setup
uncertainty, counted from the registers' mean clock arrival.

16.2 Port paths
---------------

Timed at 1,000 ps, release 1.2's changed base fails on three classes that
start at a port (run r27). The grade changes the RTL for each of them
before layout, as patches in ``grade/rtl`` on release 1.3's files.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Input
     - Release 1.2 at 1,000 ps, SS
     - Change
   * - ``lrn_ready``
     - 151 endpoints, -43.7 ps, into the learn output register's load
       select and the credit count
     - The learn output is a two-entry queue. A one-bit head register
       selects the entry that drives ``lrn_valid`` and the record, and
       ``lrn_ready`` reaches only that register and a register of the
       transfer. An entry sent at an edge is refilled, and its credit
       returns, from the registered transfer at the next edge. The credit
       grows from 7 to 8 and the buffer holds 6 records, so that LEARNs at
       full rate never wait on the credit.
   * - ``rsp_ready``
     - 116 endpoints, -26.0 ps, into the response buffer's write select
     - Every response is written into the buffer, and one that meets an
       empty buffer and a free output register leaves it at the same edge,
       as learn records do. ``rsp_ready`` reaches only the output register
       and the read side.
   * - ``rst_n``
     - 95 endpoints, -59.4 ps, into the synchronous reset of the core's
       registers
     - Each core unit takes the reset from a register of its own (section
       16.3).

The learn stream's data and valid now leave through a 2:1 select after
their registers, which the output budget of 585 ps allows. The stream
still carries one record in every cycle in which ``lrn_ready`` is high and
a record waits, and the bench's throughput and latency are unchanged (slot
use 1,000,155 ppm, 6 cycles, run r28). The locked bench does not measure
the learn stream's own rate, and the Murphi pipeline model keeps release
1.2's credit timing, so the later credit return was checked only by the
bench and by a random test of the learn unit outside the repository (run
r28).

16.3 Resets
-----------

In the grade, ``rst_n`` reaches only nine registers that copy it, one for
each core unit (``request_rst_n`` to ``access_rst_n``), the enables of the
``clk`` gates through ``reset_registered`` and the pin, the registers of
the control outputs, and the register block. Each copy is placed among its
unit's registers. The pin joins the pipeline and learn enables in a module
of its own (``reset_enable``), which synthesis maps apart from the rest of
the enable logic, so that the pin reaches each enable through one NAND2
and the buffers to the gate's copies. The pin arrives 425 ps into the
cycle, later than any other term of the enables, and the gates are clocked
about 150 ps ahead of the registers, which leaves its path about 340 ps at
SS. The table below gives the edges at which each group of registers takes
its reset value, counted from the first edge at which ``rst_n`` is low.
Edge n is the last edge at which it is low.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Registers
     - Reset value from edge
     - Last edge in reset
   * - ``req_ready`` and the request port's head and spare, ``rsp_valid``
       and the response queue, the learn unit with its entry valids, head
       and credit, ``core_ready`` (READY)
     - 1
     - n + 1
   * - Admission and the clear engine, scoreboard, P4 select, update
       engine, aging scanner, core side of the indirect command and the
       wait counter
     - 2
     - n + 1
   * - Statistics, behind the statistics gate
     - 2
     - n + 1
   * - Register block, at ``axi_clk`` edges, for commands
     - samples the pin itself
     -

Every core unit therefore leaves the reset at the same edge, one edge
later than in release 1.2, and the clear engine starts one edge later.
``req_ready`` still rises within the 256 to 264 cycles that the Sooke-FT
Interface Specification, section 8.2, gives. The port outputs of that
table, READY and the statistics behave as the table says, because every
register that it names takes the pin. The register block passes a command
only at an ``axi_clk`` edge at which the pin is high, and ends one as
aborted at an edge at which it is low, as before, so section 8.4 of the
same document holds without change. A unit that enters the reset one edge
late may still act on the edge between, which has no effect outside it,
since every port is held at its reset value from the first edge and the
memories are cleared afterwards.

16.4 Clock trees
----------------

The grade builds its ``clk`` and ``axi_clk`` trees by its own script
(``grade/clock_tree.tcl``) in place of the tree builder, whose H-tree
splits in two at every level. Each clock's registers are split into
regions of at most 960 registers, each the registers of one gate or free
registers. A region that would need more than four middle buffers, or
whose middle buffers lie more than 80 um apart, lies scattered and is
halved across its longer side until it does not. A gate with more than one
region is copied, one copy in the middle of each region, on the same
enable and test enable, so that every copy closes with the gate. The table
below gives the cells from the port to a register.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Cell and place
     - Load
   * - Root
     - BUFx24, three quarters of the way from the clock pin to the middle
       of the regions
     - four centre buffers
   * - Centre
     - BUFx24, a third of the way from the middle towards its regions
     - the branch buffers of its side
   * - Branch
     - BUFx16f, the first halfway from its centre buffer towards its
       regions, each further one halfway from the branch buffer before it
       towards its own
     - up to three regions within 60 um
   * - Padding
     - none, one or two BUFx12, in a region clocked ahead of the latest
       region of its clock by about one or two buffer delays
     - the gate
   * - Gate
     - ``ICGx1`` copy, or a BUFx12 for free registers, in the middle of
       its region
     - the gate buffer
   * - Gate buffer
     - BUFx24 beside the gate
     - up to four middle buffers
   * - Middle
     - BUFx16f, in the middle of its leaves
     - up to ten leaves within 50 um, and SRAM chains
   * - Leaf
     - BUFx6f, in the middle of its registers
     - up to 24 registers within 40 um

A register is therefore seven to nine cells from its port, with the gate
counted. The SRAM clock pins hang on chains of BUFx16f, one every 20 um, from the
nearest middle buffer of the net that they came from. The ``axi_clk`` tree
has the same levels, and its root is padded until the crossing registers
of the two clocks are clocked within 15 ps of each other, as in the 940 MHz
part.

16.5 Results
------------

The table below gives the grade's latest database, laid out from release
1.3's RTL and mended on the routed database by the transition ECO, against
the plan. The grade is not yet signed off: its standard-cell power is over
its goal, which stands in the open-items list.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan or limit
     - Run r43
   * - Setup at SS, TT and FF, both modes
     - met
     - met, +7.8 ps at SS
   * - Hold at SS, TT and FF, 10 ps uncertainty
     - met
     - met, +4.0 ps at FF
   * - Pins over 90 ps
     - none
     - none, worst 83.7 ps at SS
   * - ``clk`` levels, mean insertion and skew at SS
     - 8, 250 ps, 40 ps
     - 8, 278.7 ps, 46.2 ps
   * - Standard-cell power in the workload
     - at most 29.0 mW
     - 29.41 mW, 6.41 mW of it in the clock network
   * - Idle power, as a share of full load
     - at most 15%
     - 6.3%
   * - SLVT share and hold-buffer area
     - at most 32% and under 8%
     - 4.17% and 2.15%

Every long hop of the tree is slowed by its wire, so the mean insertion
stays near 280 ps, and the regions' arrivals still spread by up to 47 ps
after the padding of whole regions (run r43; 69 ps in run r38). Halving the scattered regions and the
branch level, which cured the transition misses of the tree's long nets,
added a level and about 0.5 mW of clock power (runs r34 and r38). Release
1.2's tree had 335.7 ps of mean insertion and 54.7 ps of skew.
