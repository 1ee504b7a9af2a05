Dubno-DIR implementation plan
=============================

Dubno-DIR is one slice of the compressed coherence directory of a 48-core processor, built in ASAP7 for 800 MHz. The slice
keeps the state and sharers of every line that the cores' L2 caches hold for its share of the address space, and answers
the mesh with grants, retries and snoops. What is seen at its ports and registers is given in the interface note
(*Dubno-DIR slice interface*). This plan is the specification of how it is built: the units, the pipeline, the partitions and
their ports, the floorplan and the clocking.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``dir_slice``
     - 1
     - Input buffers, in-flight table, replay queue, steering, result queues, output arbiters, credit counters, PutAck
       tracking, register ring node, reset synchronizers
   * - bank partition
     - ``dir_bank``
     - ``u_bank0`` to ``u_bank3``
     - 256 sets of 8 ways in four ``fakeram_256x128``, ECC, lookup pipeline, write queues, vector port
   * - overflow partition
     - ``dir_overflow``
     - ``u_overflow``
     - ``VECTOR_ENTRIES`` vectors in ``VECTOR_ENTRIES / 256`` ``fakeram_256x64``, free-slot bitmap, crossbar from the
       four banks, ECC

The clocks are ``core_clk`` (1.25 ns) and ``ring_clk`` (10 ns, asynchronous). The partitions have ``core_clk`` only. The
ring node and its registers are the only ``ring_clk`` logic, and they sit at the top. The modes are ``func`` and ``shift``
(scan shift, both clocks at 10 ns, with ``scan_en`` left free so that the shift and the capture paths are both timed).

``VECTOR_ENTRIES`` (1,024 to 3,072 in steps of 512) sizes the overflow. It was to be set after the first synthesis to
bring the slice nearest 120,000 cells. The first synthesis of every level (ORFS, slow corner, the RTL of that day) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - SRAMs
   * - ``dir_bank`` (each of four)
     - 28,214
     - 4,364
     - 4
   * - ``dir_overflow``, 2,048 vectors
     - 21,638
     - 3,069
     - 8
   * - ``dir_overflow``, 1,024 vectors
     - 14,538
     - 1,969
     - 4
   * - ``dir_slice``, own logic
     - 40,796
     - 6,327
     - none

The slice comes to 175,290 cells with 2,048 vectors and 168,190 with 1,024, so ``VECTOR_ENTRIES`` is 1,024, the
nearest. Both are far above 120,000. The gap is in the top (the 32-entry in-flight table, the result queues and the
PutAck tracking) and in the banks (eight-way SEC-DED, the write queues and the victim list), not in the vectors, and no
function was cut to close it. The top was reduced to about 28,000 cells afterwards by storing each line once. With
1,024 vectors the overflow holds four SRAMs in two columns of two, and the slice 20 SRAMs instead of 24. Any other value
needs the overflow floorplan redrawn. Throughput and latency do not depend on it.

Entries and vectors
-------------------

A directory entry is 64 bits, and two entries fill one 128-bit SRAM word. Way 2k is bits 63:0 and way 2k+1 bits 127:64 of
SRAM k (k = 0 to 3) of the bank, at the set's address. All four SRAMs are read together, so one lookup sees all eight ways.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
     - Values
   * - 29:0
     - tag
     - line[39:10]
   * - 31:30
     - state
     - 00 I, 01 S, 10 X. 11 is never written and reads as I.
   * - 55:32
     - sharers
     - See below. All zero in I.
   * - 56
     - used
     - Not-recently-used bit: set when the way is hit or allocated
   * - 63:57
     - check
     - SEC-DED check bits over bits 56:0 (extended Hamming, six Hamming bits and an overall parity bit)

The all-zero word is a valid code word with state I, so the SRAM sweep after reset writes zeros.

.. list-table::
   :header-rows: 1

   * - Sharer bits
     - Format
     - Payload
   * - 23:22 = 00
     - pointers
     - [6:0], [13:7], [20:14]: three pointers, each {valid, core[5:0]}, valid ones first and in ascending core order
   * - 23:22 = 01
     - delta mask
     - [5:0] base core, [21:6] mask: bit i is core (base + i) modulo 48. Base is the lowest sharer from which all others
       lie within 15 steps upwards (modulo 48).
   * - 23:22 = 10
     - vector
     - [11:0] slot in the overflow: [11:8] SRAM, [7:0] row
   * - 23:22 = 11
     - never written
     - read as no sharers

In X the field holds one pointer, the owner. After every change the entry takes the first format that holds its sharers:
pointers for up to three, the delta mask for more if they fit one window, otherwise a vector. A vector word is 64 bits:
[47:0] sharers, [54:48] SEC-DED check bits over [47:0], [63:55] zero.

Pipeline
--------

Edges are numbered from E0, the rising edge at which the top registers a request's in-flight compare. The request was
sampled at the port (``req_valid`` high) one edge earlier, at E-1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Step
   * - E-1
     - top
     - Request captured at the port
   * - E0
     - top
     - Bank select and set hash, in-flight and replay queue compare registered
   * - E1
     - top
     - Dispatch decision on the registered compare, dispatch register
   * - E2
     - bank
     - Bank input register
   * - E3
     - bank
     - SRAM read of all four SRAMs at the set's address
   * - E4
     - bank
     - SEC-DED correction of the eight ways, merge of a queued write to the set
   * - E5
     - bank
     - Tag compare, victim choice, sharer decode; vector port request
   * - E6
     - bank
     - Protocol action, new entry, write queue, bank result register
   * - E7
     - top
     - Result captured, in-flight table updated, arbitration, output register
   * - E8
     - mesh
     - ``resp_valid`` or ``snoop_valid`` sampled by the mesh stop

The uncontended latency is therefore 9 cycles (E-1 to E8), the limit. A lookup that needs its vector issues a vector read
at E5, gets the data back at the bank four edges later (E9), and produces its result at E10, so the response is sampled at
E12, 13 cycles after the request, the limit. A grow issues its allocation at E5 and has the slot back by E9, within the
limit of 9 cycles.

The in-flight compare has its own cycle because the table spreads over about 100 um of the strip, and a compare and a
dispatch decision in one cycle crossed the strip twice.

Top (dir_slice)
---------------

Request path
  Requests enter the request buffer and notices the notice buffer. The notice buffer is a head register in front of a
  7-place ring (8 entries) and keeps the mesh order. The request buffer has 8 places, each written from the port and
  read in any order, and keeps for every pair of places which request is older and whether the two are for one set and
  for one line. Here and below, one set means one set of one bank, the 10 bits of set and bank. Each cycle the top
  dispatches at most one request and one notice. A request is dispatched only when its bank has an input queue credit,
  its bank's result queue has a free place (reserved at dispatch), and the in-flight table has a free entry. A PutS or
  PutX gives way to a request dispatched to the same bank in the same cycle. It also leaves the bank's last credit to
  the request picked for that bank in the same cycle, which is decided in the next, because the room prediction below
  counted that credit for it. Otherwise a run of notices for one bank takes each credit as it comes back, and the
  request picked for it is refused every time. A notice never waits for a request that is waiting.

  A stored request is ready when no older stored request is for its set, the notices of its set that were stored when
  it arrived have all been dispatched, its line is not held (below), it is not marked as waiting for table or replay
  room (below), and its bank is predicted to have a credit and a result place when it is decided. A DownDone or
  BackInvAck counts as dispatched at the edge at which it is applied to the table. The prediction takes the credits
  and free places after the current edge and counts one of each for the request decided in the next cycle. The buffer
  offers the oldest ready request, else the arrival, else the oldest request that waits only for its bank's room,
  which can be the current candidate again. The arrival is offered without the prediction, and its set is checked at
  the decision. So a request that waits for its bank is passed by the requests for other banks, a request passes an
  older one of its set only for a Retry (below), and every earlier notice of its set is served first. An arrival whose
  set still has older requests in the buffer would be picked to no use, so after a candidate that had to wait for an
  older request or notice of its set, a waiting request goes ahead of the arrival.

  A request that is refused because the in-flight table has no free entry, or because it would wait in the replay
  queue and the queue is full, is marked in its place. A marked request is not ready until the table has a free entry
  or the replay queue a free place, whichever refused it, so the requests behind it are decided in the meantime. A
  request may pass older requests of its set when every one of them is marked and none is for its line. It is then
  answered Retry if its line is busy or its opcode or core is reserved, and is marked itself otherwise. Only a notice
  ends a busy state, so the Retry is the answer that the request would get in the order of acceptance. The replay head
  that is refused for want of a table entry does not take the pick until an entry is free. These rules matter when
  the table is full of busy lines whose owners defer their forwards behind their own open requests: those requests
  are answered Retry, which lets the owners answer and frees the entries.

  Marked requests must never hold the whole buffer, because a place frees only when its request leaves and the mesh
  stop holds one credit a place, so the requests that the owners wait for could not arrive. Marked requests are not
  the only ones held: a request behind a marked one for its own line is never ready, nor are the later requests of
  its set behind that one. Two rules keep a place moving:

  - While the table has no free entry and all eight places hold requests, a request that would be marked is answered
    Retry instead, from the top and without an entry, like a request for a busy line.
  - When the table has no free entry, all eight places hold requests and none of them is ready, waiting or being
    decided, every mark is dropped. The marked requests are then decided again, and the first rule answers them
    Retry while the table and the buffer are still full. With a free entry no drop is needed, since the marks for an
    entry then end and the replay queue drains without any notice.

  A request that would be answered Retry for want of room while the queue of top responses is full stays in its
  place unmarked and is decided again, as after a void compare.

  This Retry for want of room has no effect and does not depend on the line, so the request could get it in the
  order of acceptance wherever it is given, also ahead of an earlier request for its line in a bank pipeline or the
  replay queue. The replay head that waits for an entry needs no rule of its own. Once the buffer keeps taking
  requests, a line stays busy for good only if the request that its core defers its answer behind is held for good
  in the buffer or the replay queue. Those hold at most 12 requests, which keep at most 24 entries busy (a line has
  two at most), so at least 8 entries of a full table free in time.

  A request whose line is in a bank pipeline is held in the buffer until the bank's result for that line, so that it
  is picked and decided once rather than decided into the replay queue and out of it again. Each place records
  whether its line is held and the table entry that holds it:

  - When a request is stored, its set and bank are compared against the in-flight table's pipeline entries (the
    arrival compare). The request is held on the lowest-numbered entry of its set that is in the pipeline after that
    edge. An entry whose result arrives at that edge has left the pipeline, so a result at the edge of the compare is
    never missed. The entry can be for another line of the set, which only delays the request. If an older stored
    request for the line is sent from the buffer at that edge, the line is held on the entry that the older request
    takes. A replay head for the line sent at that edge is not seen, and the request is then not held. The registered
    compare finds the line in the pipeline, and the request goes through the replay queue.
  - When an older stored request for its line is sent later, a stored request is held on the entry that the older
    request takes. In the cycles in which that request is picked and decided, the stored request is not ready either,
    because the entry is not yet known.
  - The hold ends at the edge at which a bank's result for the recorded entry arrives.

  The arrival compare reads only the pipeline state, so it needs no void: a result that moves its entry to a victim
  line ends the entry's pipeline state at the same edge, and a DownDone or BackInvAck changes only busy lines. The
  hold only keeps a request from being picked, and the registered compare still decides with the whole line. The
  arrival compare ends late in the cycle, so it is left out of the arrival's own readiness, and an arrival that it
  holds is struck from the oldest ready and oldest waiting request as they are registered. That is exact because the
  arrival is the youngest request in the buffer.

Registered compare
  A request is compared against the in-flight table and the replay queue in the cycle before it is decided, so the
  decision reads only registers. The compare sees the table and the replay queue as the edge between the two cycles
  leaves them, with the entry allocated to a request sent in the same cycle, the results that end a pipeline state or
  make a line busy, and the replay queue's push and pop. Two changes at that edge are not in the compare, and a
  compare that they concern is void. A result that makes its victim busy moves its table entry from the request's line
  to the victim line, so a compare for either of these two lines is void. A DownDone or BackInvAck applied at that
  edge voids a compare for any line of its set. A void replay head is compared again in the next cycle, and a void
  request stays in the request buffer for a later pick. The next request to be decided is picked as if the current one
  leaves: a ready replay head that is not waiting for a table entry first, else the request buffer's pick. The
  buffer's pick is the current candidate only when nothing else is ready. If the current candidate then leaves at the
  edge (sent, answered Retry or put in the replay queue), that pick is dropped and the next cycle has no candidate,
  so a request is never decided twice. The buffer works out at each edge which requests are ready and which of them
  is oldest, so the pick and the compare behind it start from flip-flops, and the picked request's fields are
  registered for the decision.

In-flight table
  32 entries. A request's line enters the table when the request is dispatched. The entry leaves the pipeline state when
  the bank's result arrives and is held until the result's place in the result queue has been sent, so that the snoop can
  take its line from the entry. If the result makes a line busy, the entry stays as the busy entry of that line (the
  request's line, or the victim line of a replacement) with a count of the DownDone and BackInvAck notices that it waits
  for. If the victim line already has a busy entry, the line then has two. A DownDone or BackInvAck takes one count from
  the lowest-numbered busy entry of its line, so the line stays busy until the sum of the counts has arrived. This saves a
  second line compare on the result path. DownDone and BackInvAck are applied at the top and never go to a bank.

Replay queue
  A request whose line has a table entry in the pipeline when it is decided waits in a 4-entry replay queue, recording
  that entry, and is decided, oldest first, once the line has left. Later requests for other lines pass it. A request
  for a line that is in the replay queue joins it behind. The request buffer holds most such requests back (Request
  path), so the queue takes only an arrival that is picked in the cycle in which it arrives, and a request whose
  earlier request for the line waits in the replay queue or was sent from it. While the replay queue is full, a
  request that would wait stays in the request buffer, marked as described under Request path. A request whose line
  is busy is answered Retry from the top without a table entry or a result place, as are requests with a reserved
  opcode or core number. These top responses go through a 4-entry queue of their own. A request that has an earlier
  request for its line in the pipeline or in the replay queue waits behind it in the replay queue even when the line
  is busy, and is answered Retry only if the line is still busy when it reaches the head, so requests for one line are
  served in the order of acceptance.

Notices
  PutS and PutX are dispatched to the bank without a table entry. The bank serves them among its lookups, so they never
  wait for a busy line. They need no result queue place either: when the bank has served one, it reports the core,
  and the top sets that core's PutAck pending bit. A PutAck must follow every earlier snoop for its line, so the banks
  share two epochs. A PutAck joins the open epoch, and the core records which of the two that is. In that epoch its
  bank's mark is set to the bank's fill position after the report, and a report at the edge at which the open epoch
  closes joins the closing epoch with its mark. A mark is met when the bank's head, the place that pops once its
  response and its snoop have both left, reaches it, so a mark set on an empty queue is met at once. When every mark
  of the closed epoch is met, its PutAcks become eligible and the open epoch closes. A PutAck can then wait for the
  results of other banks as well, including a response that waits for response credits, and in return no core needs
  to record its bank. A core has at most one PutAck pending (interface rule), so 48 pending bits suffice. The eligible
  PutAcks are picked round-robin over the cores, and the pick is the snoop arbiter's fifth round-robin requester.

Output
  Each bank has an 8-entry result queue. A place holds the core, transaction and table entry of its request, the
  response fields and the snoop fields, but no line. It holds no snoop requester either, because the bank gives the
  request's core for Inv and the forwards and zero for BackInv and Recall, and the owner and the acks share one field,
  because a response with an owner has no acks. The response, snoop and head pointers each have a one-hot copy in
  flip-flops, and the places are read by an AND-OR of it. A mux tree on a binary pointer maps to about three cells a
  level in this library, whose flip-flops have only an inverted output. Each queue keeps the table entry of its next
  snoop as a registered one-hot select, so the line is read from the table by an AND-OR after the snoop arbiter's
  four-way bank select. The state of its next response and its full flag are registers too, so the response arbiter and
  the dispatch decision start from flip-flops. The response arbiter and the snoop arbiter each take the oldest part of
  one queue in round-robin order, and PutAcks share the snoop arbiter. The response arbiter serves full result queues,
  and a full retry queue, first. A result whose queue is empty and whose channel is free goes straight to the output
  register.

Register ring node and configuration
  The node, its registers and the ring side of the configuration update are in the ``ring_clk`` domain. ``CONTROL`` and
  ``INJECT`` are copied into the core domain by a toggle handshake: the ring side holds the data stable, toggles a request
  flag that crosses through a two-stage synchronizer, and the core side loads the data and returns the toggle. Error counters
  are kept in the core domain as 16-bit Gray counts that step by at most one a cycle (further increments wait in a carry
  count) and each bit crosses through a two-stage synchronizer. The errors that the partitions report in a cycle are
  summed into a register, and the counters take the sum one cycle later.

Bank partition (dir_bank)
-------------------------

The bank starts its lookups in order, one a cycle.

- Lookups wait in a 4-entry input queue. The top holds one credit for each place.
- A lookup waits while an older lookup to the same set has not yet put its new word into the write queues, including one
  that waits for the overflow in a waiting place, and then merges the queued words.
- Each SRAM has a write queue. Queued writes go to the SRAMs in cycles without a read, up to four at once (one for each
  SRAM), and a lookup merges any queued write to its set.
- A lookup that needs its vector sends its read at E5, or its allocation at E5 when the vector port is clear, and waits
  at E5 for the answer. When the lookup behind it reaches tag compare, or a parked lookup is due back, a lookup whose
  request has been sent parks in one of two waiting places, which keep its E5 registers and its answer (653 bits), and
  the lookups behind it go on. Answers come in the order of the requests and go to the oldest lookup that waits.
- An allocation is sent only when it leaves at once and nothing of the bank ahead of it in the overflow can delay its
  answer: a credit is held, no request waits in the vector port, no allocation of the bank waits for its answer, no
  FREE of the bank holds an overflow place, and no read holds one unless it is the oldest request out. A grow that finds
  the port not clear moves into the E5 registers unsent, holds them without parking, and sends its allocation in the
  first clear cycle. Parked lookups ahead of it take their answers in their places and go back after it completes.
- A parked read goes back to the E5 registers in the cycle before its answer, because its credit reaches the bank one
  cycle ahead of the answer, so it completes at E10 as if it had stayed. A parked allocation goes back once its answer
  has arrived. A lookup back from a place goes ahead of the lookup at tag compare and never parks again.
- Results and the reports of PutS and PutX leave the bank in lookup order. A parked lookup reserves one of 4
  result-order entries, later results wait behind it, and waiting results go to the result register one a cycle. A
  lookup moves into the E5 registers only while an entry is left for it.
- After a replacement, the bank keeps the victim's tag and set until every lookup that can have been dispatched before the
  top marked the victim busy has passed tag compare. Those are the lookups that have arrived at the bank (entered its input
  queue) up to two edges after the edge at which the replacement's result was loaded into the result register (for a
  result that waited in the result order, the edge at which it left it), including lookups that were already queued. A
  request among them for the victim line is answered Retry. The victim is entered when the replacement writes its
  words, so that the later lookups of its set see it.
- Each SRAM's write queue holds 8 words. A new word for a set that is already queued replaces the queued one. A lookup
  waits at E5 while a queue that it may write is full. When a write queue is full, the lookups give up the SRAMs for one
  cycle and every queue drains one word.
- Reads go to the overflow at E5 and allocations at E5 or from the held E5 registers, writes and frees at E6, behind
  any request still queued for a credit. A read or allocation leaves ahead of a write or free made in the same cycle,
  which is for another set, because a lookup never meets an older lookup of its set at E5 and E6. A read or allocation
  can also leave ahead of the write or free of an older lookup in a waiting place, which is for another set.
- A victim list of 8 entries holds the victims of the replacement race. An entry lives until its window has closed
  and every lookup that it counts has passed tag compare. Lookups pass tag compare in arrival order, so a replacement
  whose entry is alive has its result still in the bank, or loaded it into the result register no more than two edges
  before the oldest lookup still ahead of tag compare arrived (with none there, in the last two edges). A result place
  in the top is freed two edges after its result at the earliest, so all these replacements hold result places at one
  time, and the bank's eight result places bound the list at eight. An assertion flags a replacement that finds the
  list full.
- The entry code places data bit i at the i-th Hamming position that is not a power of two. Bits 62:57 are the six
  Hamming bits and bit 63 is even parity over bits 62:0. The vector code is a Hsiao code over 48 bits, whose parity trees
  are shallower.
- An armed injection is held with its position. A word that carries it drains alone, and a newly armed injection waits
  to enter the write queues until the queued one has been written.
- After reset the bank writes zeros to every address of its four SRAMs (256 cycles) and then raises ``init_done``.
- The grow round trip is at most 7 cycles from the bank's request. The request reaches the overflow queue 2 cycles
  later, a read at the head of that queue is granted meanwhile, the slot claim loses to each other port at most once,
  and the answer reaches the bank 2 cycles after the claim. An assertion holds it to 9 cycles from the allocation's
  entry into the vector port. A grow that holds or parks completes later than 13 cycles after its request, which
  happens only with another lookup in its bank.

Overflow partition (dir_overflow)
---------------------------------

- Four bank ports, each with a 4-entry request queue and one credit for each place. A read is served from the head of
  its queue and frees its place as its answer starts, so its credit reaches the bank one cycle before the answer, which
  the bank relies on. Allocations are answered in request order with the reads.
- A crossbar from the ports to the SRAMs, with one access per SRAM per cycle and round-robin arbitration between ports.
- One free-slot bit for each vector, and one ready slot per SRAM found in advance, so that an allocation is a register read.
  An allocation answers "full" only when no slot is free at all.
- SEC-DED on every vector, corrected on read. The error counts go to the top.
- An armed injection goes into the waiting write of the lowest-numbered port, ahead of the crossbar.
- Every port's allocation taken 17 cycles after a FREE or later sees the freed slot. The slot returns at the edge at
  which the crossbar grants the FREE, 1 cycle after the FREE is taken when its port queue and its SRAM are otherwise
  idle. Each claim and each SRAM access can find the other three ports ahead of it, so it takes at most 4 cycles. A FREE
  queued behind three allocations of its own port is granted within 17 cycles of being taken: the first allocation has
  its slot 1 cycle after the FREE is taken at the latest, and then the three writes and the FREE take at most 4 cycles
  each, while the later claims are made. An allocation taken before the grant can be answered full, so near a full store
  the order between ports is free. An ALLOC queued behind a FREE of its own port waits for that FREE, but another
  port's waiting allocation can claim the freed slot first.
- The partition registers ``core_rst`` once more, so it takes its first request at the second edge after ``core_rst``
  is sampled low.

Partition ports
---------------

Every partition input is registered near its pin, and every partition output comes from a register, so every path between
levels is register to register. The partitions' reset is the top's synchronized ``core_clk`` reset, registered again inside
each partition.

``dir_bank``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``, ``core_rst``
     - in
     - Clock; synchronous reset, active high
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Four scan chains
   * - ``lookup_valid``
     - in
     - A lookup is sent
   * - ``lookup_kind[2:0]``
     - in
     - 0 GetS, 1 GetX, 2 Upgrade, 3 PutS, 4 PutX
   * - ``lookup_core[5:0]``
     - in
     - Requesting or notifying core
   * - ``lookup_entry[4:0]``
     - in
     - In-flight table entry of a request, returned in its result
   * - ``lookup_set[7:0]``, ``lookup_tag[29:0]``
     - in
     - Hashed set and tag of the line
   * - ``lookup_credit``
     - out
     - One pulse for each lookup that leaves the input queue
   * - ``init_done``
     - out
     - The SRAM sweep has ended
   * - ``vector_enable``
     - in
     - ``CONTROL.vector_enable``, static
   * - ``inject_single``, ``inject_double``
     - in
     - One-cycle pulse: arm one entry error injection in this bank
   * - ``inject_position[5:0]``
     - in
     - First inverted bit of the stored word (``INJECT.position``), taken with the arm pulse
   * - ``inject_armed``
     - out
     - An injection is armed and not yet made
   * - ``result_valid``, ``result_entry[4:0]``
     - out
     - A request's result and its table entry
   * - ``result_resp_op[1:0]``, ``result_acks[5:0]``, ``result_owner_valid``, ``result_owner[5:0]``
     - out
     - Response fields: opcode (as in the response message), acks, data from the owner and which core
   * - ``result_snoop_valid``, ``result_snoop_op[2:0]``, ``result_snoop_targets[47:0]``, ``result_snoop_requester[5:0]``
     - out
     - The snoop of the result, if any
   * - ``result_victim``, ``result_victim_tag[29:0]``
     - out
     - The snoop and the busy state concern the victim line (tag given; set as the request's) and not the request's line
   * - ``result_busy_valid``, ``result_busy_count[5:0]``
     - out
     - The line becomes busy and waits for this many DownDone and BackInvAck notices
   * - ``notice_done``, ``notice_done_core[5:0]``
     - out
     - A PutS or PutX has been served; its PutAck may be sent
   * - ``err_corrected[3:0]``, ``err_uncorrectable[3:0]``
     - out
     - Entries found with an error this cycle
   * - ``vec_req_valid``, ``vec_req_op[1:0]``, ``vec_req_slot[11:0]``, ``vec_req_data[47:0]``
     - out
     - Vector request: 0 allocate (with the initial vector), 1 read, 2 write, 3 free
   * - ``vec_credit``
     - in
     - One pulse for each place freed in the overflow port's queue (four places)
   * - ``vec_resp_valid``, ``vec_resp_slot[11:0]``, ``vec_resp_data[47:0]``, ``vec_resp_full``, ``vec_resp_uncorrectable``
     - in
     - Answer to an allocate (slot, or full) or a read (corrected data, or a double-bit error), in request order

``dir_overflow`` has ``core_clk``, ``core_rst``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``, the four ports
``vec0_*`` to ``vec3_*`` with the same names after the prefix as the bank's vector ports, ``inject_single``,
``inject_double``, ``inject_position[5:0]`` and ``inject_armed`` for vector injections, and ``err_corrected[2:0]`` and
``err_uncorrectable[2:0]``, the number of vectors found with an error in the cycle.
The allocation answer carries the slot in ``vecN_resp_slot``; a read answer carries the corrected vector in
``vecN_resp_data``. Answers come in the order of the port's requests, and a write or free has no answer.

Partition port budgets
----------------------

Partition ports are timed against the mean clock arrival at the partition's registers (``at_mean_arrival core_clk``).
Every partition input is registered near its pin and every output comes from a register, so each partition gets 500 ps
of the 1,250 ps cycle on each side, 470 ps after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Mode
     - Input delay (max / min)
     - Output delay (max / min)
   * - ``func``
     - 750 / 0 ps
     - 750 / -50 ps
   * - ``shift``
     - 6,000 / 0 ps
     - 6,000 / -50 ps

- A path from one partition to another (bank to overflow and back) keeps 1,250 - 2 x 500 = 250 ps for the wire across the
  strip. A path between a top register and a partition keeps 750 ps at the top.
- Outputs hold 50 ps past the mean clock, which covers up to 50 ps of difference between the partitions' mean clock
  arrivals at the top. The inputs' minimum of 0 puts input hold inside the receiving partition.
- All four bank instances share one budget, and one layout.

Scan chains
-----------

Chains never cross a partition or a clock domain. ``scan_in[i]`` and ``scan_out[i]`` serve chain i.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
   * - 0 to 15
     - ``u_bank0`` to ``u_bank3``, four each (bank b has chains 4b to 4b+3)
   * - 16 to 19
     - ``u_overflow``
   * - 20
     - top, ``core_clk`` registers
   * - 21
     - top, ``ring_clk`` registers

Flip-flops are swapped to scan flip-flops after synthesis and stitched by location after global placement. No chain ends on
the first stage of a synchronizer.

Throughput workload
-------------------

The testbench's workload run measures the rate in three windows. Each counts the requests taken in its cycles after a
warm-up that starts with its first request. A request is offered in every cycle in which the mesh stop holds a credit,
and the mesh stop holds 15 response and 15 snoop buffers and returns each credit in the cycle after its transfer. Each
window is held to 0.99 requests a cycle.

.. list-table::
   :header-rows: 1

   * - Window (figure)
     - Traffic
     - Warm-up
     - Cycles
   * - ``vector_requests_per_cycle``
     - 1,000 lines whose entries hold vectors, 250 in each bank. Every request comes from a random core and a random
       line of the 1,000, GetS when the core holds nothing of the line. A core that holds the line in S sends PutS
       one time in three, and another pair is drawn. Each request's bank is random, and every lookup reads a vector
     - 12,000
     - 4,000
   * - ``replacement_requests_per_cycle``
     - GetS and GetX, three to one, from all 48 cores to 60,000 lines, with every set full so that every miss replaces
       a victim; four lines of each set take 85% of the requests
     - 1,000
     - 4,000
   * - ``requests_per_cycle``
     - On the full sets, a fifth of the requests are GetS to 256 lines that many cores read, so that their sharers sit
       in vectors; the rest are GetS and GetX three to one, Upgrade for lines held in S, and PutS and PutX from every
       core, with a notice at half of the requests
     - 1,000
     - 4,000

The vector window opens after 12,000 cycles, once the drawn sharers have built up in the vectors and PutS comes more
often, which lowers the rate that the slice takes. The last window gives the throughput figure of the targets.

Scan and reset simulations
--------------------------

Sign-off does not trace the scan chains or look for unknown outputs after reset, so the project's scripts check both on the gate
netlists that the flow writes (``make scan-sim`` and ``make reset-sim``). Both read one stage of every level,
``6_final`` unless ``CHECK_STAGE`` names another, and write their reports under ``build/checks/``.

Scan shift
  Each chain is first traced in the database from its ``scan_in`` port through buffers, inverters and scan
  flip-flops. A partition is entered at its ``scan_in[j]`` and left at its ``scan_out[j]``, and its flip-flops
  are counted in its own database. The trace fails on a chain that forks, loops or reaches another chain's
  ``scan_out``, on a scan flip-flop that is on no chain, on a scan flip-flop or clock gate whose SE does not
  come from ``scan_en``, and on any input pin without a driver.

  The simulation then holds ``scan_en`` at 1 and gives every chain its own 32-bit LFSR sequence, 64 bits
  longer than twice the longest chain of its clock. A chain's measured length is the delay after which
  ``scan_out`` repeats ``scan_in`` to the end of the run. It must equal the number of scan flip-flops stitched
  on the chain, and the polarity must follow the chain's count of inversions (every SDFH inverts, since it has
  only QN). An X or Z at ``scan_out`` after the chain's length fails. ``ring_clk`` runs at 13 ns and
  ``core_clk`` at 10 ns, so a flip-flop on the wrong clock changes its chain's length.

  Cell models are written at run time from the platform's slow Liberty by Yosys. Yosys leaves out the ICG
  cells, which get a latch model of the project's, and the SRAMs, which are on no chain, get a stub. The
  partitions run in Icarus with four states. The slice runs flat, its netlist with both partitions'
  netlists and all 22 chains, in Verilator, because Icarus would need about an hour for it. Verilator has
  only two states and reads an open pin as a constant, so for the slice the trace's check of undriven pins
  stands in for the X check.

Reset
  The whole slice is simulated at gate level in Icarus with four states, using the same cell models and an
  SRAM model whose read word is X after a cycle without a read. Every input is held at a known value, all
  zero except ``ring_node_id`` (21). Both resets are low from time 0. Each is released between clock edges
  after 4 rising edges of its own clock, the shortest reset that the interface allows. From the first
  falling edge after its reset ends, every output bit of that domain is sampled at each falling edge, for
  128 ``core_clk`` and 16 ``ring_clk`` cycles, and must be 0 or 1. The core side is ``req_credit``,
  ``evict_credit``, ``resp_valid``, ``resp_data``, ``snoop_valid`` and ``snoop_data``, and the ring side is
  ``ring_out_valid`` and ``ring_out_data``. The data outputs are included because the interface makes them
  zero while their valid is low. ``scan_out`` is not checked: with ``scan_en`` low it shows the last
  flip-flop of each chain, which need not be reset.

Results on the placed databases (``3_place``) are below. On the routed partitions, with the slice after its tree and
global route (``5_1_grt``), all 22 chains shifted at their stitched lengths and the reset simulation again found no
unknown bit in 800 samples.

.. list-table::
   :header-rows: 1

   * - Check
     - Chains or outputs
     - Result
     - Time
   * - Scan, ``dir_bank`` (Icarus)
     - 4 chains of 1,612, 1,613, 1,612 and 1,613
     - every length and polarity as stitched, no X
     - 4.3 minutes
   * - Scan, ``dir_overflow`` (Icarus)
     - 4 chains of 494, 495, 495 and 495
     - every length and polarity as stitched, no X
     - 0.5 minutes
   * - Scan, ``dir_slice`` flat (Verilator)
     - 20 partition chains as above, chain 20 of 6,206 (``core_clk``), chain 21 of 218 (``ring_clk``)
     - every length and polarity as stitched
     - 3 minutes, almost all of it the build
   * - Reset, ``dir_slice`` flat (Icarus)
     - 8 outputs, 800 samples
     - no unknown bit from the first cycle after either reset
     - 1.5 minutes

Floorplan
---------

The slice is a row of five partitions under a north strip that holds the top's logic and carries the buses between the
banks, the overflow and the mesh pins. From west to east the row holds ``u_bank0``, ``u_bank1``, ``u_overflow``,
``u_bank2`` and ``u_bank3``, so the overflow sits in the middle, nearest all four banks. Partitions are unmirrored and have
all their pins on their north edges, facing the strip, so the four banks are one layout.

.. code-block:: text

    north edge: req, evict, resp and snoop pins in the mesh stop's order
   +-------------------------------------------------------------------+
   | strip: input buffers, in-flight table, result queues, arbiters,   |
   | ring node                                                         |
   +-------------+-------------+----------+-------------+-------------+
   | u_bank0     | u_bank1     |u_overflow| u_bank2     | u_bank3     |
   |S   logic   S|S   logic   S|S logic  S|S   logic   S|S   logic   S|
   +-------------+-------------+----------+-------------+-------------+
    west: clocks, resets, ring in, scan in        east: ring out, scan out
    S: SRAM column, pin edge facing the logic

Sizes
  - Every partition is sized for a starting utilization of 53% (cells after the scan swap, taps and SRAMs over the core).
    The bank needs about 23,400 um2 of core and the overflow about 9,200 um2 (its width is set by its 536 pins, two M5
    tracks each, rather than by its cells).
  - All partitions share one height h so that the row lines up. With W = 4 x 21,300 / h + 9,800 / h + 30 um of channels
    and edges, and H = h + 48 um (strip and south margin), an outline of 2:1 needs h of about 202 um. The partitions are 201.96 um
    (748 rows). The height was set with the bank of 21,300 um2 that the first RTL needed. The bank's waiting places and
    result order made it 23,400 um2, which widens the bank and the slice at the same height.
  - Channels between partitions are 6.048 um (at most 12), with half a channel at each end, so slices abut in the tile
    row. Channels hold no logic.
  - In both partitions the SRAM columns stand on the south edge with their pin edges facing the logic between them, so
    that the port logic sits under the north pins. With the overflow's SRAMs at the north edge, every port wire ran past
    them to logic in the south half, and global routing overflowed on M3 and M5.
  - The strip is 64.26 um high (238 rows), so the outline is 549.936 x 269.19 um (2.04:1). Each cut beside
    ``u_overflow`` carries the vector ports of two banks (about 270 wires) and the lookup and result buses of two banks
    to the top's logic, on the strip's east-west layers M2, M4 and M6. The top may also route east-west on M6 over
    the partitions, between their straps, but the global router keeps each net near its bounding box, so few wires
    take that room. Nets that join partition pins only get a buffer each in the strip (run r15), because the router
    gives a net with pins on M5 alone no layer below M5, so that its east-west run could take only M6.
  - The strip's height is set by global routing. With 54 um the tree database still overflowed on M6 and M7 after 20
    congestion iterations (549, run r16), with the strip's M6 about 90% full between x = 160 and 320 um. With 64.8 um
    10 iterations cleared it (run r17).

Pins
  - North: 246 mesh pins on M5, grouped request, eviction notice, response and snoop, each as valid, data from bit 0
    upwards, credit. The written order is ``flow/dir_slice/pin_order.txt``; it is the mesh stop's order.
  - West: ``core_clk`` (in the middle of the strip's height), ``ring_clk``, both resets, ``ring_in_*``, ``ring_node_id``,
    ``scan_in``, ``scan_en``, ``scan_mode``. East: ``ring_out_*``, ``scan_out``.
  - Partition pins are on their north edges on M5, ordered by bus so that each bus runs straight up into the strip, with
    ``core_clk`` in the middle of the edge.

Layers and power
  - Partitions route their signals on M2 to M5 and own M1 to M5 under their outlines; their M6 holds only their
    supply straps. The top's signals use M2 to M7 in the strip, M6 between the partitions' straps over the row, and
    M7 over the whole slice. M8 and M9 carry power. (Until run r12 the partitions also routed on M6, which the top
    then could not use over them.)
  - Partition grids: M1 and M2 rails, M5 and M6 straps; the M6 straps are the partition's supply pins, which the top
    reaches from M7. The top's grid has M5 and M6 straps in the strip and M7, M8 and M9 over the whole slice, M9 being
    the slice's supply pins.
  - Static IR drop is shared out: 0.5% inside each partition and 1.5% at the top, 2% in all. Each 256x128 SRAM counts
    2.0 mW and each 256x64 SRAM 1.2 mW.

Clocking
--------

``core_clk`` enters on the west edge in the middle of the strip's height. The top carries it to the partitions in a
trunk of its own: a BUFx24 at the pin and two more every 85 um along the middle of the strip. At the strip's centre
each partition's branch starts at a BUFx24 of its own, and goes on in BUFx24 stages at most 120 um apart to the
partition's clock pin (the middle of its north edge). The trunk and branch nets route on M6 and M7 only, where a
BUFx24 stage costs more than the wire it drives; with a stage every 64 to 80 um on M4 and M5 (run r13) the banks'
pins were reached 70 ps later. After placement the flow adds BUFx12 delay stages ahead of the
earlier pins, so that each partition's pin arrival plus the mean insertion of its timing view comes out the same for
all five, and the registers of all five partitions are clocked together. The top's own registers and clock gates get a
tree from the clock tree tool, which hangs on the pin's buffer behind a chain of BUFx12 stages sized to the same
arrival (``slice_cts_post.tcl``). The delay stages are counted from estimates with M6's resistance.

Inside each partition the tree is built by the clock tree tool from SLVT buffers, with every clock gate upsized to
ICGx5 before the tree. The SRAM clock pins are taken off the clock net for the tree and then each gets a buffer of its
own, driven from the net one level above the nearest leaf, so that an SRAM is clocked at the depth of the registers
around it.

The budgets are set at the slow corner. Each partition's budget is the latest arrival at its registers and SRAMs,
counted from its own clock pin, and holds for the four banks alike because they are one layout.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Basis
   * - Slice clock pin to any flip-flop or SRAM clock pin
     - at most 595 ps
     - the core tile's tree
   * - Bank: its clock pin to its registers and SRAMs, driven from beside its pin
     - 320 ps (310 ps up to run r20)
     - routed bank: 229 to 309 ps from an ideal edge; 314.8 to 315.4 ps flat, driven by a BUFx12 beside its pin
       (run r20b)
   * - Overflow: its clock pin to its registers and SRAMs
     - 260 ps
     - routed overflow: 160 to 255 ps
   * - Top: slice pin to each bank's clock pin
     - 275 ps, the rest of the 595 ps (285 ps up to run r20)
     - trunk of about 480 um to the farthest bank
   * - Top: slice pin to the overflow's clock pin
     - the banks' arrival plus 50 to 70 ps
     - the difference of the partitions' mean insertion
   * - Skew within a partition
     - 80 ps
     -
   * - Skew across the slice, SRAM clock pins included
     - 100 ps
     -

The bank's budget was first its own routed tree's latest arrival, which the partition's run times from an ideal
edge at its clock pin. In the slice the pin has a driver: the pin's net runs 11 ps of wire inside the bank to the
tree's root, where a BUFx12 beside the pin gives it 55 ps of slew (run r20b, flat at SS). The banks driven so took
314.8 to 315.4 ps, and bank 2, then driven over the 60 um from the trunk's lane, 321.6 ps with 96 ps of slew at the
root. The bank's budget is therefore 320 ps from a driver beside its pin, every partition's pin gets one, and the
top's budget to the banks' pins falls by the same 10 ps to 275 ps (345 ps to the overflow's), so that the sums are
unchanged.

The budgets leave no margin inside the 595 ps. The farthest bank's clock pin is about 480 um of wire from the slice
pin. In the flat clock report of run r10 (routed partitions, the top after its tree with placement parasitics) the
trunk reached the banks' pins at 284 to 314 ps and the latest register at 646 ps, so the slice misses the insertion
limit until the trunk is made faster.

The routed slice of run r18b shows where the trunk's time goes. To bank 3 it takes 304 ps, 192 ps of it in six
BUFx24 stages (the cell's small input stage costs about 23 ps before any load) and 112 ps in wire. The trunk's last
stage drives the five branch heads at the centre over a net with 42.8 ps of wire delay and 131 ps of slew, and the
global router detoured it by 54 um on M7. The middle of the strip is 45 to 70% full on M6, so long branches route 35 to
45 ps later than their placement estimate, while short ones do not. This is why banks 1 and 2 got about 17 ps too
many delay stages. A trunk of INVx13 stages 89 um apart along a lane 7 um below the north edge, straight to above
bank 3 and tapped by the other partitions above their pins, reached the banks' pins at 221 to 242 ps at global route
of the tree database (305 to 322 ps with the trunk to the centre) and gave an insertion estimate of 572 ps (649 ps). It
is built with ``SLICE_TRUNK=lane`` (``slice_cts_post_lane.tcl``). Routed (run r20b) and judged flat with the
routed partitions at SS, it reached the banks' pins at 192 to 209 ps and gave 571.3 ps of insertion, but the top's
registers, balanced to the partitions' view estimates, arrived 40 to 50 ps after the banks' and the skew across the
slice was 106.9 ps. With one register-tree delay stage removed by the ECO round, insertion was 556.4 ps and skew
96.3 ps, both passing, and the bank pins stayed within their 285 ps. The trunk to the centre gave 645.0 ps and
84.2 ps on the same partitions (run r20a). The lane trunk is the default from run r21, with two changes from
r20b: the register tree's delay chain aims REGISTER_TREE_LEAD (20 ps; 40 ps in run r21a gave -46.56 ps of setup at
global route) before the partitions' registers, and every
partition pin that the trunk does not end at gets a BUFx12 beside it. Routed and repaired once (run r21b, flat at SS),
it gave 581.1 ps of insertion, the banks inside at 314.1 to 315.4 ps and their pins at 192.3 to 229.2 ps, but 116.2 ps
of skew across the slice: the pin drivers added 16 to 21 ps to the banks that the trunk passes, which the balance on
placement estimates did not show, so bank 0 came 37 ps after bank 3. On placement estimates at
the fast corner its bank pins spread over 151 to 185 ps (194 to 201 ps with the trunk to the centre), because the
near banks are then reached through delay cells and bank 3 through wire. Wider trunk wires give nothing at sign-off,
because the extraction rules hold one width a layer: a 0.16 um wide M6 wire extracts as a 0.032 um one. M7 runs north
and south in this kit, so an east-west trunk cannot stay on it.

The budgets are judged midway between the early and late arrivals, where the constraints' 5% derates cancel, but
the insertion limit is judged on the late arrival. The two do not add up. In the flat clock report of run r17c the
latest SRAM clock pin arrives at 616 ps midway and at 656 ps late, so budgets met exactly would still give about
630 ps late, and the 595 ps limit needs the partition and trunk budgets together to stay under about 560 ps.

``ring_clk`` reaches only the top's ring node and registers, which sit at the west end of the strip.

RTL freeze
----------

The RTL is frozen as of commit 64dc68c. From here on an RTL change needs a reason from a report, a review or a failing
test, and is recorded with it in ``runs/``. Three things are frozen with it.

Mesh stop pin order
  The 246 mesh pins stand on the north edge on M5, from west to east in this order, each bus from bit 0 upwards. The
  pin-by-pin list is ``flow/dir_slice/pin_order.txt``, and the floorplan check holds the layout to it.

  .. list-table::
     :header-rows: 1

     * - Group
       - Pins, west to east
     * - Request
       - ``req_valid``, ``req_data[0]`` to ``req_data[57]``, ``req_credit``
     * - Eviction notice
       - ``evict_valid``, ``evict_data[0]`` to ``evict_data[47]``, ``evict_credit``
     * - Response
       - ``resp_valid``, ``resp_data[0]`` to ``resp_data[31]``, ``resp_credit``
     * - Snoop
       - ``snoop_valid``, ``snoop_data[0]`` to ``snoop_data[99]``, ``snoop_credit``

Clock latency budgets
  One budget per partition, from its clock pin to its registers and SRAMs at SS: 320 ps for the bank (all four
  instances), driven from beside its pin, and 260 ps for the overflow. The top brings ``core_clk`` to the banks'
  pins within 275 ps and to the overflow's pin 50 to 70 ps later (Clocking). The bank's budget was 310 ps and the
  top's 285 ps at the freeze; the flat clock report of run r20b gave the reason for the change (Clocking).

Outlines
  The bank is 116.208 x 201.96 um, the outline that a starting utilization of 53% gives (53.06%, from the cell area
  of run r25 after the scan swap). The overflow is 54.864 x 201.96 um, set by its 534 pins. The slice is 549.936 x 269.19 um
  (2.04:1). It was 511.92 x 258.93 um (1.98:1) at the freeze. The strip grew in run r17 because global routing still
  overflowed in it, and the banks grew with the RTL of the waiting places and the result order (Sizes).
