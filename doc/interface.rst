================================
Sooke-FT Interface Specification
================================

1. Design
=========

Sooke-FT is the flow-state table of one switch pipe. It holds 1,024 flows in
four hashed ways of 256 entries. It counts packets and bytes for every flow
that a request finds, inserts a flow that a LEARN request does not find, and
ages flows that stop. Requests arrive from the parser on the west edge, at most
one per ``clk`` cycle, and each accepted request gets exactly one response on
the east edge, in request order. A LEARN that inserts a flow, or fails to,
also sends a record to the control-plane queue on the north edge. Software
reads statistics and reads or writes single entries through AXI4-Lite
registers.

An entry is named by its 10-bit handle ``{way[1:0], index[7:0]}``. Each entry
holds a valid bit, a 120-bit key, a 2-bit age, a 22-bit packet count and a
40-bit byte count.

The block has two clocks. ``clk`` runs at 940 MHz (1,063.8 ps) and
``axi_clk`` at 470 MHz (2,127.7 ps). ``axi_clk`` is ``clk`` divided by two
outside the block, with rising edges aligned, so every ``axi_clk`` rising edge
is also a ``clk`` rising edge. The request, response and learn ports are
synchronous to ``clk`` and the AXI4-Lite port to ``axi_clk``. No input is
asynchronous. In this document an edge is a rising edge, and a cycle of a
clock is the time between two of its edges.

2. Ports
========

Each table below gives one interface. The budget is the input or output delay
that the outside logic uses, counted from the mean clock arrival at the
block's registers. The block uses the rest of the period. Minimum input and
output delays are 0 ps. Outside drivers are ``BUFx4_ASAP7_75t_R``, and each
output drives 5 fF (10 fF on ``lrn_*``, whose receiver is farther away).

2.1 Clocks and resets
---------------------

The clock and reset pins are on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Description
   * - ``clk``
     - in
     - 1
     - own
     -
     - Core clock, 940 MHz
   * - ``axi_clk``
     - in
     - 1
     - own
     -
     - AXI4-Lite clock, ``clk`` / 2, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 425
     - Core reset, active low, synchronous
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - 425
     - AXI4-Lite reset, active low, synchronous

2.2 Request port
----------------

The request port is on the west edge. The request link is 152 bits of data.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Description
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - 425
     - Request present
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - 480
     - Block can take a request
   * - ``req_key``
     - in
     - 120
     - ``clk``
     - 425
     - Flow key
   * - ``req_length``
     - in
     - 14
     - ``clk``
     - 425
     - Packet length in bytes
   * - ``req_timestamp``
     - in
     - 16
     - ``clk``
     - 425
     - Timestamp, returned unchanged in the response
   * - ``req_opcode``
     - in
     - 2
     - ``clk``
     - 425
     - Operation (section 4.1)

2.3 Response port
-----------------

The response port is on the east edge. The response link is 64 bits of data.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Description
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - 480
     - Response present
   * - ``rsp_ready``
     - in
     - 1
     - ``clk``
     - 425
     - Action stage can take a response
   * - ``rsp_hit``
     - out
     - 1
     - ``clk``
     - 480
     - The key was found
   * - ``rsp_learned``
     - out
     - 1
     - ``clk``
     - 480
     - The key was inserted by this request
   * - ``rsp_handle``
     - out
     - 10
     - ``clk``
     - 480
     - Handle of the entry found or inserted
   * - ``rsp_packets``
     - out
     - 22
     - ``clk``
     - 480
     - Packet count of that entry after the request
   * - ``rsp_timestamp``
     - out
     - 16
     - ``clk``
     - 480
     - ``req_timestamp`` of the request
   * - ``rsp_length``
     - out
     - 14
     - ``clk``
     - 480
     - ``req_length`` of the request

2.4 Learn stream
----------------

The learn stream is on the north edge. A learn record is 144 bits of data.
Its budget is 585 ps in both directions because the receiver is farther away.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Description
   * - ``lrn_valid``
     - out
     - 1
     - ``clk``
     - 585
     - Record present
   * - ``lrn_ready``
     - in
     - 1
     - ``clk``
     - 585
     - Control-plane queue can take a record
   * - ``lrn_key``
     - out
     - 120
     - ``clk``
     - 585
     - Key of the LEARN request
   * - ``lrn_handle``
     - out
     - 10
     - ``clk``
     - 585
     - Handle of the inserted entry, 0 for a failed learn
   * - ``lrn_status``
     - out
     - 2
     - ``clk``
     - 585
     - Outcome (section 4.4)
   * - ``lrn_sequence``
     - out
     - 12
     - ``clk``
     - 585
     - Record number, 0 for the first record after a core reset, then 1
       more for each record, wrapping from 4,095 to 0

2.5 AXI4-Lite port
------------------

The AXI4-Lite port is on the north edge. It has a 12-bit byte address and
32-bit data, and no protection signals.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Description
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - 1,064
     - Write address present
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - 1,064
     - Write address taken
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - 1,064
     - Write byte address
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - 1,064
     - Write data present
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - 1,064
     - Write data taken
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - 1,064
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - 1,064
     - Byte strobes
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - 1,064
     - Write response present
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - 1,064
     - Write response taken
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - 1,064
     - Write response, OKAY (0) or SLVERR (2)
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - 1,064
     - Read address present
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - 1,064
     - Read address taken
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - 1,064
     - Read byte address
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - 1,064
     - Read data present
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - 1,064
     - Read data taken
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - 1,064
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - 1,064
     - Read response, always OKAY (0)

2.6 Scan ports
--------------

The scan ports are on the south edge. In the functional mode ``scan_en`` is
held at 0 and the other two are ignored. Their use in the shift mode is given
in section 9.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 10 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Description
   * - ``scan_en``
     - in
     - 1
     - both
     - 2,000 in shift
     - Shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - 2,000 in shift
     - Chain inputs, one per chain
   * - ``scan_out``
     - out
     - 16
     - both
     - 2,000 in shift
     - Chain outputs, one per chain

3. Handshakes
=============

The request, response and learn ports use valid and ready. A transfer takes
place at an edge of ``clk`` at which valid and ready are both high and
``rst_n`` is high. The AXI4-Lite channels follow the AXI4-Lite protocol of
the AMBA AXI and ACE Protocol Specification, with transfers on ``axi_clk``
edges at which ``axi_rst_n`` is high.

The block keeps these rules on every port:

* Once the block raises a valid, it holds valid and the data stable until the
  transfer. Only a reset withdraws them.
* The block raises or lowers a ready whether the matching valid is high or
  not.
* The block does not need its sources to hold valid. A request withdrawn
  before a transfer is not taken.
* Every valid and ready output comes from a flop, except in the 1,000 MHz
  speed grade, whose ``lrn_valid`` and learn record leave through a 2:1
  select of two flops (Sooke-FT Specification, section 16.2). Inputs may
  pass through logic before their first flop, within the budgets of
  section 2. No combinational path runs from an input port to an output
  port.

4. Requests and responses
=========================

4.1 Opcodes
-----------

The opcode selects what the block does with the entry that the key finds.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - ``req_opcode``
     - Name
     - Operation
   * - 0
     - COUNT
     - On a hit, update the entry's counters and clear its age
   * - 1
     - LEARN
     - On a hit, as COUNT. On a miss, insert the key
   * - 2
     - PEEK
     - Read the entry's packet count, write nothing
   * - 3
     - reserved
     - Exactly as PEEK, including the statistics

4.2 Lookup
----------

The key is hashed to one index per way. Way ``w`` matches when its entry at
``(w, index_w)`` is valid and holds exactly the request key. When more than
one way matches, the lowest-numbered matching way wins for every opcode: its
handle is reported and only it is updated. An entry whose key does not hash
to its own index (which only an indirect write can create) is never matched.

The index of way ``w`` is an H3 hash of the key. Its rows are generated as
follows, with 32-bit unsigned arithmetic:

#. Start with ``x`` equal to the seed of the way: ``0x9E3779B9`` for way 0,
   ``0x7F4A7C15`` for way 1, ``0x85EBCA6B`` for way 2, ``0xCC9E2D51`` for
   way 3.
#. For each key bit ``k`` from 0 to 119 in order, apply the xorshift step
   ``x ^= x << 13``, then ``x ^= x >> 17``, then ``x ^= x << 5``, and take
   ``row[w][k] = x[7:0]``.
#. ``index_w`` is the XOR of ``row[w][k]`` over every ``k`` at which
   ``req_key[k]`` is 1. The key 0 hashes to index 0 in every way.

The 32 index bits ``{index_3, index_2, index_1, index_0}`` have full rank over
GF(2) as functions of the key, so every combination of four indexes is reached
by some key.

The check values below can be used to confirm a hash model.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 12

   * - Key (hexadecimal)
     - Way 0
     - Way 1
     - Way 2
     - Way 3
   * - ``000000000000000000000000000001``
     - 0x19
     - 0x51
     - 0x38
     - 0xAB
   * - ``800000000000000000000000000000``
     - 0x8F
     - 0x20
     - 0x5A
     - 0x08
   * - ``FFFFFFFFFFFFFFFFFFFFFFFFFFFFFF``
     - 0x36
     - 0x40
     - 0x06
     - 0xD0
   * - ``0123456789ABCDEF0123456789ABCD``
     - 0xB5
     - 0xCC
     - 0x1B
     - 0x37
   * - ``00112233445566778899AABBCCDDEE``
     - 0xEC
     - 0xBC
     - 0xCE
     - 0xD1

4.3 Update and insert
---------------------

A hit of COUNT or LEARN adds 1 to the packet count and ``req_length`` to the
byte count, and sets the age to 0. Each count saturates at all ones
(4,194,303 packets and 1,099,511,627,775 bytes) and the two saturate
independently.

A LEARN that misses inserts its key into the lowest-numbered way whose entry
at the key's index is invalid. If all four are valid, it takes the
lowest-numbered way whose entry has age 3, and the flow held there is
overwritten without a record. If no way qualifies, the learn fails and
nothing is written. An insert writes valid 1, the key, age 0, packet count 1
and byte count ``req_length``.

4.4 Outcomes
------------

The table below gives every outcome of a request. Every response also carries
``rsp_timestamp`` and ``rsp_length`` equal to the request's. A dash means that
no learn record is sent.

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 11 18 18 19

   * - Case
     - ``rsp_hit``
     - ``rsp_learned``
     - ``rsp_handle``
     - ``rsp_packets``
     - Learn record (``lrn_status``, ``lrn_handle``)
     - Statistics counted
   * - COUNT or LEARN, hit
     - 1
     - 0
     - entry found
     - count after the update
     - ``-``
     - REQUESTS, HITS
   * - PEEK or opcode 3, hit
     - 1
     - 0
     - entry found
     - current count
     - ``-``
     - REQUESTS, HITS
   * - COUNT, PEEK or opcode 3, miss
     - 0
     - 0
     - 0
     - 0
     - ``-``
     - REQUESTS
   * - LEARN, inserted into an invalid entry
     - 0
     - 1
     - new entry
     - 1
     - 0, new entry
     - REQUESTS, INSERTS
   * - LEARN, inserted over an entry of age 3
     - 0
     - 1
     - new entry
     - 1
     - 1, new entry
     - REQUESTS, INSERTS
   * - LEARN, failed (four valid ways, none of age 3)
     - 0
     - 0
     - 0
     - 0
     - 2, 0
     - REQUESTS, LEARN_FAILS

Every learn record carries ``lrn_key`` equal to the request key and the next
``lrn_sequence``. ``lrn_status`` 3 is never sent.

4.5 Aging
---------

The aging scanner steps through the handles 0 to 1,023 in order and wraps.
It issues one step every ``AGING_INTERVAL`` ``clk`` cycles (section 7.2), and
a value of 0 stops it. A write keeps the count of cycles since the last
step, and the next step is issued once the count reaches the new value, at
once if it already has. Writing 0 clears the count. A step on a valid entry
sets its age to the smaller of age + 1 and 3. A step on an invalid entry
changes nothing. A step waits for a slot that no request uses and is never
skipped. A core reset returns the scanner to handle 0, and an AXI reset
alone stops it at its current handle.

The cycle at which a step takes effect is not visible at the ports. With
requests idle and no indirect command, step ``n`` (counted from 1) is
admitted ``n`` × ``AGING_INTERVAL`` + 1 ``clk`` cycles after the edge at
which the write from 0 takes effect. Under traffic the cycle is not
specified. A test that depends on ages should set them by indirect write
with the scanner stopped, or run the scanner with requests idle.

5. Ordering
===========

The result of every operation equals executing the operations one at a time
in the order in which they are admitted to the pipeline. The operations are
requests, aging steps and indirect reads and writes. Requests are admitted in
the order in which they are accepted at the port. Responses leave in the same
order, exactly one for each accepted request, and learn records leave in the
order of their requests. The response stream and the learn stream are not
ordered against each other. A learn record is offered no later than its
response, unless an older record is still waiting.

An indirect command takes effect at one point of that order, atomically on
the whole entry. That point comes after every request whose response was
taken before the ``COMMAND`` write took effect, and before every request
accepted at or after the edge at which ``STATUS.BUSY`` fell. A request
between those two bounds may fall on either side. Aging steps are ordered in
the same way but without a visible bound.

The table below gives the outcome wherever two operations can meet on one
entry or one resource. Where it says that the order is free, the testbench
must accept the result of either serial order and no other.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Requests for one flow at any distance, including consecutive cycles
     - Each response shows the count after every earlier request for that
       flow. Two COUNTs in consecutive cycles return ``n + 1`` and ``n + 2``.
   * - Two LEARNs of one missing key, at any distance
     - The first inserts (``rsp_learned`` 1, one learn record). The second
       hits the new entry and returns packet count 2, and the byte count
       holds both lengths. If the first fails, the second fails too unless
       one of the key's four entries became invalid or reached age 3 in
       between, and each failure sends a record.
   * - COUNT or PEEK at any distance behind a LEARN that inserts the same
       key
     - Hit on the new entry with packet count 2 (COUNT) or 1 (PEEK). The
       request does not wait for the insert, and only the one slot of
       section 6 is lost.
   * - LEARN and an indirect write to the entry it would use
     - Order free. If the write comes first, the LEARN sees the written
       entry. If the LEARN comes first, the write overwrites the inserted
       entry.
   * - Aging step and a hit on one entry
     - Order free. The age ends at 0 if the step comes first and at 1 if
       the hit comes first. The counts and the response are the same in
       both orders.
   * - Aging step and a LEARN that may evict the entry
     - Order free. The LEARN takes the entry only if its age is 3 at the
       LEARN's point in the order.
   * - Indirect read of an entry that a LEARN is replacing
     - Order free. The read returns the whole old entry or the whole new
       entry, never the new counts with the old key.
   * - Indirect write that puts a key already valid in another way
     - Both entries stay. Lookups of the key report and update only the
       lower-numbered way. The other entry is aged, can be replaced by an
       insert, and is returned as written by an indirect read.
   * - Learn stream not ready (``lrn_ready`` low)
     - Records wait in order and none is lost. A LEARN waits at admission
       while the learn queue lacks room for a record from every LEARN in
       flight, including LEARNs that will hit and send no record, and every
       request behind it waits too, so ``req_ready`` falls once the input
       registers are full. A LEARN can therefore wait even when it hits.
       Requests ahead of it are answered normally. Aging steps and indirect
       commands go on.
   * - Response back-pressure (``rsp_ready`` low)
     - Responses wait in order and none is lost. With ``lrn_ready`` high,
       exactly ``SB_DEPTH`` + 1 requests (17 at the built depth of 16) are
       accepted beyond the responses taken, and ``req_ready`` then stays
       low until a response is taken. The figure also holds after either
       reset or both. Aging steps and indirect commands go on, through a
       scoreboard entry kept for them. The last of those requests can wait
       until no aging step or indirect command is in flight. With
       ``AGING_INTERVAL`` from 1 to 7 the steps overlap, so it can wait for
       as long as the scanner runs.
   * - AXI write and read in the same cycle
     - Both are served. A read whose ``s_axi_rvalid`` rises at the same
       edge as a write's ``s_axi_bvalid`` returns the value before the
       write (section 7.1).
   * - ``COMMAND`` write while ``STATUS.BUSY`` is 1
     - Ignored and answered SLVERR. The command in progress is unaffected.
   * - Write to ``ENTRY_*`` while ``STATUS.BUSY`` is 1
     - Ignored and answered OKAY.
   * - Indirect commands across a reset of either side
     - Section 8.4.

6. Throughput and latency
=========================

The table below gives the figures that the testbench checks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Condition
   * - Requests accepted
     - 1 per cycle
     - Response and learn ports ready, no insert in flight
   * - Slots lost per insert
     - 1
     - The insert's key-bank write takes one admission slot
   * - Slots lost per aging step
     - 0
     - Steps run only in slots that no request uses
   * - Slots lost per indirect read
     - 0, or 1 for a command that has waited 256 cycles
     - Commands run in slots that no request uses until they have waited
       256 cycles
   * - Slots lost per indirect write
     - 1, or 2 for a command that has waited 256 cycles
     - The key-bank write takes one extra slot
   * - Slots lost per hit, miss or failed learn
     - 0
     -
   * - Latency
     - 6 cycles
     - ``rsp_valid`` rises at edge ``n`` + 6 for a request transferred at
       edge ``n``, with no older operation in flight, or in a stream that no
       insert slot, command slot or back-pressure has stalled
   * - Latency limit
     - 8 cycles
     - The same condition, in any later build
   * - Table clear after a core reset
     - 256 cycles
     - Section 8.2
   * - Indirect command completion
     - at most 150 ``axi_clk`` cycles
     - From the ``COMMAND`` write to ``STATUS.BUSY`` falling, with
       ``STATUS.READY`` at 1 throughout, under any request traffic and any
       back-pressure. After an AXI reset that left a command in the core,
       the bound doubles.

The sustained-workload run of the testbench prints two figures:

* ``slot_use_ppm`` is 1,000,000 times the sum of requests accepted and
  inserts, divided by the sum of requests accepted and cycles in which
  ``req_valid`` is high and ``req_ready`` is low. All are counted over the
  sustained phase, in which ``req_valid`` is high in every cycle, learning
  is on, ``rsp_ready`` and ``lrn_ready`` are high, aging is stopped and no
  AXI command runs. The requirement is 1,000,000.
* ``latency_cycles`` is the latency as defined in the table, measured on a
  request that meets an empty pipeline. The requirement is at most 8.

7. AXI4-Lite registers
======================

7.1 Access
----------

Registers are 32 bits wide and word aligned. An address whose bits 1:0 are
not 0 is unmapped. Only one write and one read are handled at a time, and the two are
handled independently.

Every valid input is sampled into a flop before the block answers it. Each
ready is a pulse of one cycle, raised at the edge after the one at which the
block first samples the matching valid high, so the transfer takes place at
the following edge. The master must hold valid until the transfer, as the
protocol requires. A write takes its address and its data in either order or
together. At the edge after the later of the two transfers, the write takes
effect and ``s_axi_bvalid`` rises. A new address or data transfer is taken
only after the write response has transferred.

A read works in the same way. At the edge after the address transfer,
``s_axi_rvalid`` rises with the register values held just before that edge.
A new read address is taken only after the read data have transferred.

Byte strobes apply to the RW registers. A write to an unmapped or read-only
address is ignored and answered OKAY. A read of an unmapped address returns 0
with OKAY. Bits that the map does not name read 0 and ignore writes. The only
SLVERR is for a ``COMMAND`` write while BUSY is 1 (section 7.3).

7.2 Register map
----------------

The table below gives every register. Offsets are byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 9 19 7 13 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``VERSION``
     - RO
     - 0x0001_0000
     - Design version
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] READY: core out of reset and table clear done.
       [1] BUSY: an indirect command is outstanding.
       [3:2] RESULT of the last command: 0 none since the AXI reset,
       1 done, 2 aborted by a core reset, 3 never used
   * - 0x008
     - ``AGING_INTERVAL``
     - RW
     - 0
     - [23:0] ``clk`` cycles between two aging steps, 0 stops the scanner
   * - 0x00C
     - ``COMMAND``
     - RW
     - 0
     - [9:0] HANDLE. [16] WRITE: 1 writes the entry, 0 reads it
   * - 0x010
     - ``ENTRY_FLAGS``
     - RW
     - 0
     - [0] VALID. [5:4] AGE
   * - 0x014
     - ``ENTRY_PACKETS``
     - RW
     - 0
     - [21:0] packet count
   * - 0x018
     - ``ENTRY_BYTES_LO``
     - RW
     - 0
     - [31:0] byte count bits 31:0
   * - 0x01C
     - ``ENTRY_BYTES_HI``
     - RW
     - 0
     - [7:0] byte count bits 39:32
   * - 0x020
     - ``ENTRY_KEY0``
     - RW
     - 0
     - [31:0] key bits 31:0
   * - 0x024
     - ``ENTRY_KEY1``
     - RW
     - 0
     - [31:0] key bits 63:32
   * - 0x028
     - ``ENTRY_KEY2``
     - RW
     - 0
     - [31:0] key bits 95:64
   * - 0x02C
     - ``ENTRY_KEY3``
     - RW
     - 0
     - [23:0] key bits 119:96
   * - 0x040
     - ``STAT_REQUESTS``
     - RO
     - 0
     - [31:0] requests accepted
   * - 0x044
     - ``STAT_HITS``
     - RO
     - 0
     - [31:0] requests that hit
   * - 0x048
     - ``STAT_INSERTS``
     - RO
     - 0
     - [31:0] LEARNs that inserted
   * - 0x04C
     - ``STAT_LEARN_FAILS``
     - RO
     - 0
     - [31:0] LEARNs that failed

The reset values apply after an AXI reset, except those of ``STATUS.READY``
and the statistics, which follow the core (section 8).

7.3 Indirect access
-------------------

An indirect command reads or writes one entry by handle. It does not check
the hash, so a write can place any key at any handle.

To write an entry, software fills ``ENTRY_*`` and then writes ``COMMAND``
with WRITE 1. The command writes every field (valid, key, age, packet count
and byte count) in one operation. To read an entry, software writes
``COMMAND`` with WRITE 0. The entry is read as the ordering rules resolve it
(section 5), so it shows every older operation, even one that has not yet
reached the memory.

A ``COMMAND`` write starts a command when BUSY is 0, using the register
value after the strobes are applied. BUSY reads 1 from the edge at which the
write takes effect. At completion, RESULT is set
to 1, a read loads ``ENTRY_*`` with the entry, and BUSY falls, all at the
same ``axi_clk`` edge. A read of ``STATUS`` that shows BUSY 0 after a read
command is therefore followed by ``ENTRY_*`` reads that return the entry.
While BUSY is 1, writes to ``ENTRY_*`` and ``COMMAND`` are ignored, and a
``COMMAND`` write is answered SLVERR. A write that takes effect at the edge
at which BUSY falls still meets BUSY 1 and is treated in the same way.
RESULT keeps its value while a command runs and changes only at completion.

The command is passed to the core at the first later ``axi_clk`` edge at
which READY is 1 and ``rst_n`` is high, once the core has finished any
command left in it by an AXI reset. A command written while READY is 0
therefore waits, and runs once the table clear has ended.

7.4 Statistics
--------------

The four statistics count the events of section 4.4. Each is a 32-bit
counter that wraps, is cleared only by a core reset, and reads 0 after the
second ``clk`` edge of a core reset (section 8.2). They are counted in the
``clk`` domain. ``STAT_REQUESTS`` counts a request at its acceptance, and
the other three count it at its lookup. A read returns the exact count when
no request has been accepted, answered or held at admission in the 8
``clk`` cycles before its address transfers. During traffic the value read
may lag by those cycles.

8. Resets
=========

8.1 Reset contents
------------------

The two resets are independent. Each is synchronous to its own clock, and
each side observes the other's reset directly because the clocks are
synchronous. The table below gives what each reset clears. Both together
clear the union.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - State
     - ``rst_n``
     - ``axi_rst_n``
   * - Pipeline, scoreboard, requests and responses in flight
     - cleared
     - kept
   * - Response queue and learn queue
     - cleared
     - kept
   * - Table entries (by the table clear, all valid 0, keys and counts 0)
     - cleared
     - kept
   * - Statistics and ``lrn_sequence``
     - cleared
     - kept
   * - Aging scanner position
     - handle 0
     - kept
   * - ``AGING_INTERVAL``, ``COMMAND``, ``ENTRY_*``
     - kept
     - cleared
   * - ``STATUS.BUSY`` and ``STATUS.RESULT``
     - section 8.4
     - cleared
   * - AXI transfers in progress
     - kept
     - dropped
   * - Indirect command in the core
     - dropped
     - finished, result discarded

8.2 Ports during and after each reset
-------------------------------------

No transfer takes place on a port at an edge at which that port's reset is
low, whatever valid and ready show. Every request, response or learn record
that has not transferred by the first edge at which ``rst_n`` is low is
discarded, and every AXI transfer that has not completed by the first edge
at which ``axi_rst_n`` is low is dropped. The table below gives the port
outputs.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - During the reset
     - After the reset
   * - ``req_ready``
     - 0 from the first edge at which ``rst_n`` is low
     - 0 while the table clear runs. It rises at least 256 and at most 264
       cycles after the first edge at which ``rst_n`` is high
   * - ``rsp_valid``, ``lrn_valid``
     - 0 from the first edge at which ``rst_n`` is low
     - 0 until a response or record exists
   * - ``STATUS.READY``
     - 0 in every read whose data is registered after the first edge at
       which ``rst_n`` is low
     - 0 until the table clear has ended. It rises one ``clk`` edge before
       ``req_ready``
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - 0 from the first edge at which ``axi_rst_n`` is low
     - 0 until a valid is sampled high (section 7.1)
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - 0 from the first edge at which ``axi_rst_n`` is low
     - 0 until a write or read has been taken

Release 1.1 behaves otherwise in two rows. Its ``rsp_valid`` and
``lrn_valid`` are 0 only from the second edge at which ``rst_n`` is low, and
after power-up the first edge can leave a stale 1 on either, on which no
transfer takes place. Its ``STATUS.READY`` reads 0 only in reads registered
after the second edge. Both follow from the reset entering the ``clk`` gate
enables through one register alone (section 8.3).

A request offered in the first cycle after ``rst_n`` rises is taken once the
clear has ended and sees an empty table. An AXI access offered in the first
cycle after ``axi_rst_n`` rises is sampled at the next edge and taken by the
handshake of section 7.1. While only ``rst_n`` is low, the AXI port works
normally. READY reads 0 as the table above gives, and the statistics read 0
in every read registered after the second ``clk`` edge of the reset,
because the statistics gate still takes the reset through one register
stage (section 8.3). A read whose data is registered at the first edge
returns the values from just before the reset, and a read registered at the
second edge returns either those values or 0. While only ``axi_rst_n`` is
low, the request, response and learn ports work normally. ``AGING_INTERVAL``
is then 0, so the scanner issues no new step, though a step already waiting
for a slot may still be applied.

8.3 Minimum lengths
-------------------

``rst_n`` must be low for at least 4 consecutive ``clk`` edges and
``axi_rst_n`` for at least 2 consecutive ``axi_clk`` edges. Shorter pulses
are not allowed and their effect is not specified.

Each reset is ORed into the enable of every clock gate of its domain. The
gate's latch passes the enable in the low phase before an edge. ``rst_n``
enters the enables of the pipeline and learn gates from the pin and again
through one register, which holds them open at the first edge after the
reset. Every flop behind those gates therefore loads its reset value from
the first edge of the reset, even after a long idle period with the gates
closed, as the request port does on the free clock. The statistics gate
takes ``rst_n`` through the register alone, so the statistics load their
reset value from the second edge. In release 1.1 the pipeline and learn
gates also took it through the register alone, and a gate could then be
closed at the first edge when nothing was in flight behind it. All
pipeline, scoreboard and queue flops reset together, and none takes its
reset value from an earlier stage, so one edge clears every operation in
flight. The memories are
rewritten by the table clear afterwards. The command handshake needs the
other side to sample the reset at one of its own edges. Four ``clk`` edges
always contain two ``axi_clk`` edges, and two ``axi_clk`` edges always
contain four ``clk`` edges. Each minimum therefore gives every gated
register at least three edges of ``clk`` in reset, and every pipeline stage
and handshake at least two edges of its own clock, where one is needed.

In the 1,000 MHz speed grade (Sooke-FT Specification, section 16.3) every
core unit takes ``rst_n`` through a register of its own, so it enters and
leaves the reset one edge after the pin and still stays in it for at least
four edges. The registers of the port outputs, READY and the register
block take the pin itself, so the ports, READY and the statistics behave
as the table of section 8.2 gives, and ``req_ready`` rises one cycle later
within the same bounds.

8.4 Indirect commands across resets
-----------------------------------

A command passes between the two clock domains by a four-phase handshake of
level signals, and neither side keeps a tag. A command has been passed to
the core once it has met the condition of section 7.3. The table below gives
the outcome of a reset during a command.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``rst_n`` is low at an ``axi_clk`` edge after the command has been
       passed and before it completes
     - The command is aborted. BUSY stays 1 until the first ``axi_clk``
       edge at which READY is 1 again, where BUSY falls and RESULT becomes
       2. A ``STATUS`` read taken at that edge can show READY 1 with BUSY
       still 1. ``ENTRY_*`` is not loaded. A write may or may not have
       reached the table before the reset, and the clear removes it in
       either case.
   * - ``rst_n`` is low at the edge at which the result would complete the
       command
     - Aborted, as above. A core reset wins over a completion at the same
       edge.
   * - A command written while READY is 0 (during a core reset or the table
       clear)
     - It has not been passed, so it waits and runs after the clear, with
       RESULT 1.
   * - ``axi_rst_n`` falls while a command is outstanding
     - BUSY and RESULT read 0 after the reset and ``ENTRY_*`` is cleared. An
       indirect write is either applied whole or not at all, and the order
       is free. Any result of the command is discarded.
   * - A ``COMMAND`` write in the first cycle after ``axi_rst_n`` rises, with
       the old command still in the core
     - BUSY is 1. The new command is passed after the old one has left the
       core, and it completes with RESULT 1 and its own data. The old result
       is never loaded.
   * - Both resets overlap
     - After both end, BUSY and RESULT read 0 and the table is clear. A
       command written after ``axi_rst_n`` rises and while READY is 0 waits
       and runs after the clear.

9. Scan
=======

In the shift mode ``scan_en`` is 1 and both clocks run at 200 MHz in phase.
The design has 16 chains of at most 1,000 flops, chain ``c`` running from
``scan_in[c]`` to ``scan_out[c]``, and each chain holds flops of one clock
only. The scan flop has only an inverting output, so each flop inverts the
chain data: a bit shifted into a chain of ``L`` flops appears at
``scan_out`` after ``L`` shifts, inverted when ``L`` is odd. The chain
lengths are fixed by the flow and given in its scan report.
