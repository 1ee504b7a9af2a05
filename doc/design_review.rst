Design review
=============

The plan was reviewed twice before the RTL was written, each time by reading it against the requirements and working
concrete cases through it. Every finding of the reviews and of the protocol models was shown by a failing case. The table gives the case, its severity, the fix
now in the specification (or the reason for none), and the testbench run or flow run that covers it. The runs are the
``+test=`` entries of the top testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two GetS for one line reach a bank in consecutive cycles. The second reads the SRAMs before the first has queued
       its new word and overwrites it, so a sharer is lost. Two misses to one set take the same free way.
     - serious
     - A lookup waits while an older lookup to the same set has not queued its new word, then merges the queued word.
     - pipeline model; ``races`` (same-set hits and misses in consecutive cycles)
   * - DR-2
     - A PutX one cycle behind a GetS that makes the line busy passes the in-flight table before the busy state exists and
       is dropped, so the line waits for ever.
     - serious
     - The in-flight table is the ordering point for requests. PutS and PutX go to the bank, which serves them in order
       with the lookups of their set, so they never need the busy state to be visible at the top.
     - pipeline model; ``races`` (notice and request one cycle behind a request that makes the line busy)
   * - DR-3
     - With snoop credits at zero, result queues fill, the bank stops, notices stop behind it, and the BackInvAck that
       would free the mesh never arrives.
     - serious
     - A request is dispatched only with room reserved in its bank's result queue, nothing in a bank waits for output
       credits, and notices need no result queue room.
     - message model (deadlock); ``starvation``
   * - DR-4
     - Two Upgrades to one line: each core defers the other's snoop while its own request is open.
     - serious
     - Cores answer Inv and BackInv at once and defer only Recall and forwards.
     - message model; ``races`` (two Upgrades in consecutive cycles)
   * - DR-5
     - A FwdGetS reaches an owner whose PutX is in flight, and the requester never gets data.
     - serious
     - A core answers a forward for a dropped line by telling the requester to read memory, and answers every FwdGetS
       with DownDone.
     - message model; ``races`` (PutX from the owner just after another core's GetS)
   * - DR-6
     - The overflow is full when a fourth scattered sharer is added. Inv acknowledgements go to a requester that expects
       none, and the line stays busy.
     - serious
     - BackInv to the current sharers, busy until every BackInvAck, GrantS with 0 acks.
     - ``overflow`` (all vector slots filled, then one more grow; also with ``vector_enable`` at 0)
   * - DR-7
     - A double-bit error in a vector reads as all 48 cores, so every requester is listed and gets Retry for ever.
     - serious
     - BackInv to all 48 cores, free the slot, invalidate the entry, answer Retry, busy until 48 BackInvAck.
     - ``ecc`` (double-bit injection into a vector)
   * - DR-8
     - A 25 um north strip has 683 usable M4 and M6 tracks against about 750 wires across the cut between ``u_bank1``
       and ``u_overflow``.
     - serious
     - A 45 um strip, partitions of about 88 x 178 um, a slice of about 470 x 225 um.
     - runs r03 and r05 (global routing of the first top placement found no overflow)
   * - DR-9
     - Steps of 256 in ``VECTOR_ENTRIES`` give odd SRAM counts that do not form two columns.
     - minor
     - Steps of 512. Any value other than 2,048 needs the overflow floorplan redrawn.
     - the overflow floorplan redrawn for 1,024 vectors (run r02)
   * - DR-10
     - After a core reset alone, the core domain's copy of the configuration is at its defaults while the ring registers
       read otherwise.
     - minor
     - The configuration update runs after a core reset, before the credits return.
     - ``core_reset``
   * - DR-11
     - A Gray-coded error counter that adds two in one cycle can be read as a value that it never held.
     - minor
     - Counters step by at most one a cycle and carry the rest.
     - ``ecc`` (several errors in one cycle, counters read over the ring)
   * - DR-12
     - A ring frame in the first ring cycles after a ring reset has no defined outcome.
     - minor
     - The ring master keeps the ring idle for 4 cycles after the reset; the interface states it.
     - ``ring_reset``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - A miss replaces a dirty X line V, and a GetX for V accepted one cycle later misses in the merged word. It is granted
       stale memory data while V's owner still holds the only copy.
     - serious
     - The bank answers Retry to every request for the victim line that the top dispatched before it marked the victim
       busy. The replacing request's table entry becomes the victim's busy entry. A victim that is already busy gets a
       second busy entry, and the line stays busy until both counts have arrived.
     - pipeline model; ``replacement`` (a request for the victim line offered 1 to 10 cycles after the replacing request)
   * - DR-14
     - A core re-requests a line while its PutX is in flight. The old PutX then arrives after the core is owner again and
       clears the entry, or the two cores defer each other's forwards.
     - serious
     - Every PutS and PutX is answered with a PutAck snoop, sent after every earlier snoop for the line. A core has at
       most one Put without its PutAck and does not request that line before it arrives.
     - message model; ``putack`` (PutS and PutX served while the earlier snoops for their lines wait in the result
       queues)
   * - DR-15
     - A Recall-type BackInv answered at once by a core whose GetX is granted but not yet complete leaves two owners.
     - serious
     - The BackInv of an X entry is a separate snoop, Recall, which the owner defers until its own request has completed
       and then answers after writing back. Sharers still answer BackInv at once and use the data of an open GetS once.
     - message model; ``replacement`` (Recall to an owner with an open GetX)
   * - DR-16
     - PutS notices that wait at the top for a busy line fill the notice buffer, and the BackInvAcks behind them never
       arrive.
     - serious
     - PutS and PutX never wait at the top: the bank serves them in order with the lookups of their set (see DR-2), so a busy line holds back only
       requests.
     - ``putack`` (many PutS to a line that awaits BackInvAck)
   * - DR-17
     - With lines interleaved modulo 48 over the slices, one slice's lines all share line[3:0], so a plain bit slice uses
       one bank and a sixteenth of the sets.
     - serious
     - Bank and set are XOR hashes of low and high line bits, and the tag stays line[39:10] so that a victim's line can be
       rebuilt.
     - ``workload`` (lines of one slice under modulo-48 interleaving)
   * - DR-18
     - The mesh stop returns its response credits in the first cycles after reset, while the slice's counters are still
       held in reset, and they are lost.
     - serious
     - The mesh stop sends its first response and snoop credits only after the slice's first request credit.
     - every run: the testbench's mesh stop sends its first response and snoop credits in the cycle after the slice's first request credit

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - A sharer answers a BackInv at once while its GetS is open, then installs the data that arrives, so it keeps a copy
       that the directory no longer lists.
     - serious
     - A core that answered Inv or BackInv while its GetS was open uses the data once and does not keep the line.
     - message model; ``replacement``
   * - DR-20
     - A notice finds a double-bit error in a vector. Handling it like a request would need a table entry and result queue
       room, which notices never take.
     - minor
     - The notice counts the error and changes nothing. The next request for the line handles the error as in DR-7.
     - ``ecc``

Found by the protocol models
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - A core defers a FwdGetS while its GetX is open, then answers a BackInv for the same line at once. When its GrantX
       arrives it holds the line in M, which the directory no longer lists.
     - serious
     - A core handles the snoops of one line in order; a snoop behind a deferred one waits.
     - message model; ``replacement``
   * - DR-22
     - A request for the victim line waits in the bank's input queue behind two PutS of its set and reaches tag compare
       three edges after the replacement, outside a window counted by capture, and is granted.
     - serious
     - The window counts lookups by their arrival at the bank, those already queued included.
     - pipeline model (a directed run of four lookups); ``replacement``
   * - DR-23
     - A later request for another line of one set passes a request that waits in the replay queue, and a notice passes a
       request that waits for a result place, which the ordering table did not allow.
     - minor
     - Both orders are allowed in the interface's ordering table; a request never passes an earlier notice of its set.
     - pipeline model; ``races``

Found by reading the RTL for the slice's clock crossings
--------------------------------------------------------

These two were found by reading the RTL while the slice's crossings were listed for sign-off (run r12). DR-24 was then
reproduced in simulation and fixed. DR-25 was reproduced in run r14 by a simulation whose synchronizer model lets each
bit resolve one ``ring_clk`` cycle late (``make cdc-sim``), and then fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - A core reset of four core cycles holds the registered core reset high for about 5 ns, and the ring node samples it
       once every 10 ns, so it can miss it. The ring then starts no configuration update, the core side never sees the
       configuration loaded, and the slice returns no credits until a ring write or a ring reset.
     - serious
     - Fixed. The ring takes a registered copy of the core reset that stays high for 32 core cycles (40 ns) after
       ``core_rst`` falls, so its synchronizer sees every core reset. The core domain's own reset is unchanged.
     - ``core_reset``, whose last part gives resets of exactly 4 core cycles in mid traffic, one at each core edge of
       a ring cycle. Before the fix it failed there with no ``req_credit`` within 600 cycles of a reset.
   * - DR-25
     - A core reset clears a Gray error count in one cycle, so several bits change at once, and a ring read at that
       moment can return a mix of old bits and zeros. The interface says the counters read 0 during a core reset.
     - minor
     - Fixed. The synchronized Gray bits pass one more ``ring_clk`` register before they are decoded, so that the
       ring's synchronized core reset always comes first, and the counters read 0 while it is high.
     - ``make cdc-sim``: four seeds, 1,053 reads, 96 of them across a core reset. Before the fix 13 reads returned a
       mix (for example 0x00b8 where 0x00aa or 0 were allowed), and with only one half of the fix 8 or 12 did.

Review of the waiting places
----------------------------

The bank was changed so that a lookup that waits for its vector no longer stops the bank: it parks in a waiting place,
results leave through a result order, the overflow port has four places, the top's result queue eight, and a request
waits behind every earlier request for its line. The changed plan was reviewed against the requirements in the same
way, and the message model was extended to the BackInv to all cores. DR-26 comes from the model, the others from the
review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - A double-bit vector error sends BackInv to every core. A core whose GetS the mesh stop still holds answers it,
       and the slice then serves the GetS from memory and lists the core, which uses the data once and keeps nothing.
       Every later GetS of that core for the line is answered Retry, since a listed requester is.
     - serious
     - A core that used the data of a GetS once sends PutS for the line before it requests it again. The slice removes
       the listed core or finds the PutS stale.
     - message model (its invariant fails without the rule); ``ecc`` (a held GetS meets the broadcast BackInv)
   * - DR-27
     - Three lookups of one bank in consecutive cycles: two vector reads of one SRAM and then a grow. With the other
       banks queued on that SRAM, the grow's allocation waits behind both reads in the overflow port and is answered
       10 cycles after the bank's request, over the 9 of the requirement.
     - serious
     - An allocation is sent only when nothing of its bank ahead of it in the overflow can delay its answer. A grow
       that finds the port busy holds E5 unsent until then. The round trip is at most 7 cycles.
     - assertion in ``dir_bank`` (9 cycles from the request), every run
   * - DR-28
     - A grow that parks goes back only after its answer has arrived, so with another lookup behind it its response
       comes 15 cycles after the request, over 13.
     - minor
     - None in the RTL: parking needs another lookup in the bank, which is contention (DR-29). Grows that could not
       park kept the workload under 0.99 requests a cycle.
     - ``latency`` (13 cycles uncontended)
   * - DR-29
     - A request behind a vector lookup of its bank waits for that result in the result order, and two banks' results
       can meet at one output, so "no conflict in the table or the set" does not give 9 or 13 cycles.
     - minor
     - The interface's uncontended latency is for a slice with no other traffic, and it says what delays a result.
     - ``latency``
   * - DR-30
     - An entry injection is armed, then a vector lookup and a lookup of another set follow. The second passes the
       first and takes the injection, where "the next changing request" reads as the first.
     - minor
     - The interface leaves free which of the lookups in a bank together takes the injection.
     - ``ecc``
   * - DR-31
     - The store is full. A FREE of port 0 is granted, and another port's waiting allocation claims the slot before
       port 0's allocation behind the FREE, which is answered full.
     - minor
     - The plan says that another port's allocation can claim a freed slot first. Banks are order free.
     - overflow bench, ``fill`` (near-full store)

Request passing in the request buffer
-------------------------------------

The request buffer was changed so that any stored request whose bank has room can be decided, oldest first, with the
requests of one set kept in order, and so that a request whose line is in a bank pipeline waits there until the line
has left the pipeline. DR-32 and DR-33 are the throughput faults that led to the change. The changed plan was then
reviewed against the requirements in the same way as before, by working cases through the request path, and DR-34 to
DR-41 are its findings. DR-42 was found while DR-34 was mended, with a variant of its testbench case. The mend of
DR-42 was reviewed in the same way, against the requirements and the changed plan only, and DR-43 to DR-47 are its
findings. It found no deadlock and no break of the order rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-32
     - Vector-heavy traffic with each request's bank drawn at random. Every lookup adds a sharer to a vector, so a bank
       takes at most 0.4 of them a cycle. A run of requests to one bank fills its input queue, the request buffer's head
       waits for that bank's credit, and only the request behind the head may pass it, so the requests for every bank
       stop and the slice takes under 0.99 requests a cycle.
     - serious
     - A stored request is decided when its bank is predicted to have room, the oldest such request first. A request
       never passes an older one of its set and waits for the notices of its set stored before it.
     - ``workload`` (vector window)
   * - DR-33
     - The traffic of DR-32 after its fix. About 1% of the requests find their line still in a bank pipeline, and each
       is decided into the replay queue and again out of it. The top decides one request a cycle, so each of them
       costs a request cycle, and the slice takes 0.987 to 0.990 requests a cycle.
     - serious
     - A request's line is compared against the in-flight table when the request is stored. A request whose line is in
       a pipeline, or whose older request for the line is sent from the buffer, is held there until the bank's result
       for that line and is then decided once. The replay queue keeps the requests that the buffer does not hold.
     - ``workload`` (vector window)
   * - DR-34
     - All 32 in-flight entries hold lines in X that wait for their owner's DownDone after a FwdGetS. The owner holds the
       lines in S and sent an Upgrade for each before the forward reached it, so it defers every forward. A GetX for an
       idle line needs an entry and is refused, but it stays ready and is picked again, taking every decision together
       with a replay head that also needs an entry. With the GetX in the set of seven of the lines, their Upgrades fill
       the buffer behind it and may never pass it. Either way the Upgrades, which the top would answer Retry without an
       entry, are never answered, and the slice stops.
     - serious
     - A request refused for want of a table entry or a replay queue place is marked and is not ready until that room
       is free. A request may pass marked requests of its set for other lines, but only to be answered Retry. The
       replay head that waits for an entry does not take the pick. The marks alone do not mend the second case.
     - ``races`` (Upgrades on 32 busy lines, with the GetX in another set and in the set of seven of the lines)
   * - DR-35
     - The notice buffer is full of PutS for bank 0, and a request for bank 0 is older than requests for banks 1 to 3.
       A returning credit makes the request ready, the notice takes the credit in the cycle between, since a notice
       gave way only to a request dispatched in the same cycle, and the request is refused. This repeats with every
       credit, so the request starves and every other decision is lost.
     - minor
     - A PutS or PutX leaves its bank's last credit to the request picked for that bank in the same cycle.
     - ``workload`` (vector window: 0.9962 before the fix, 0.9988 after)
   * - DR-36
     - The arrival compare records entry e0, and e0's result arrives at the edge of the compare. If the hold were set
       after the release, the request and every later request of its set would wait until e0 is used again.
     - minor
     - None needed. The arrival compare reads the pipeline state after the edge, so an entry whose result arrives at
       that edge does not match. The plan now says so.
     - ``workload``, ``races``
   * - DR-37
     - The plan did not say whether a replay head for the arrival's line sent at the edge of the arrival compare is
       covered.
     - minor
     - It is not. The arrival is not held, the registered compare finds its line in the pipeline, and it goes through
       the replay queue. The plan says so.
     - read in the RTL only; no run is known to reach it
   * - DR-38
     - The next candidate is picked as if the current one leaves, but the buffer's pick can be the current candidate
       again, and the plan did not say what cancels the second decision when the first succeeds.
     - minor
     - The pick is dropped at the edge at which the current candidate leaves, so the next cycle has no candidate. The
       plan says so.
     - every run
   * - DR-39
     - The plan did not say whether the arrival is offered subject to the bank-room prediction.
     - minor
     - It is not. Its set is checked at the decision. The plan says so.
     - every run
   * - DR-40
     - The plan did not say whether "one set" includes the bank number.
     - minor
     - It does: one set is the 10 bits of set and bank. The plan and the interface say so.
     - ``races`` (same-set cases)
   * - DR-41
     - The plan did not say when a DownDone or BackInvAck counts as dispatched for the requests of its set that wait
       for it.
     - minor
     - At the edge at which it is applied to the table. The plan says so.
     - ``races``
   * - DR-42
     - As DR-34, but eight requests that need an entry (GetX from eight cores for idle lines) arrive before the owner's
       Upgrades and fill the request buffer. None of them can be answered, no Upgrade can enter, and the slice stops.
       Seven such requests leave one place, through which the Upgrades pass. The buffer stops in the same way with one
       GetX marked for an entry and seven GetX for its line behind it, which are never ready, and with a full replay
       queue whose head waits for an entry while a request marked for a replay place and the requests for its line
       behind it fill the buffer.
     - serious
     - While the table has no free entry and all eight places of the request buffer hold requests, a request that
       would be marked for want of a table entry or a replay queue place is answered Retry from the top. A full buffer
       in which no request can be picked drops every mark, so that the marked requests are decided again and answered
       Retry by the same rule. *Dubno-DIR slice interface* (Latency and throughput) gives this Retry for want of room,
       which has no effect, so it is an answer in any order.
     - ``buffer_full`` (eight GetX for idle lines); the other two cases by scratch stimulus only, not committed
   * - DR-43
     - The marks are dropped in a full buffer in which nothing can be picked, also while the table has free entries.
       With the replay queue full of requests for one hot line, one request for that line marked for a replay place
       and seven requests of another set held on their set's pipeline entry, the marked request is decided again every
       few cycles, marked again, and takes the pick ahead of a request whose hold has just ended.
     - minor
     - The marks are dropped only while the table has no free entry. With a free entry the marks for an entry end by
       themselves and the replay queue drains without any notice, so no stop needs the drop then.
     - ``buffer_full``; the case itself is reached by no run
   * - DR-44
     - A request that passes marked older requests of its set and is not answered Retry is marked as waiting for an
       entry. If the table has a free entry and the older request waits for a replay place, the mark ends at once, and
       the request passes and is marked again in every pick until the older request leaves.
     - minor
     - None in this layout. It costs decisions only while the replay queue is full and the table is not, and the
       throughput windows do not reach that state. A mark that ends only when an older request of the set leaves would
       remove it.
     - none (open)
   * - DR-45
     - The rules need the mesh stop to let every waiting request enter in time. A mesh stop that gives each freed credit
       to a core whose request was answered Retry for want of room and that sends it again at once keeps out the
       requests whose answers let the owners send their notices, and the slice answers Retry for ever.
     - minor as a plan gap, serious if the mesh stop lacked it
     - *Dubno-DIR slice interface* (Mesh channels) requires the mesh stop to send its waiting requests in a fair
       order. The testbench's mesh stop sends a request that was answered Retry again after 16 cycles, and only in a
       cycle in which its own stream sends none.
     - ``buffer_full``
   * - DR-46
     - An entry that frees goes to the request that is being decided at that edge, which may be an arrival, and a
       marked request that becomes ready a cycle later finds the table full again and is marked again. Nothing bounds
       how often this repeats for one request or for the replay head that waits for an entry.
     - minor
     - None in this layout. No case was found in which it repeats for good, and the other requests keep moving. A
       table that counts as full for unmarked requests while any request waits for an entry would give a freed entry
       to the oldest waiter.
     - none (open)
   * - DR-47
     - The plan did not say what a decision does when the Retry for want of room meets a full queue of top responses.
     - minor
     - The request stays in its place unmarked and is decided again, as after a void compare. The plan says so.
     - read in the RTL only

PutAck epochs shared by the banks
---------------------------------

To bring the top within its cell bar, the PutAck tracking keeps two epochs shared by the four banks instead of two a
bank, and a result queue place keeps no snoop requester and one field for the owner or the acks. The changed plan was
reviewed against the requirements and the plan only, by working cases through the Notices and Output sections. It
found the order of one bank's snoops and its PutAcks kept, no wait that lasts for ever, and the combined field sound
with its owner-valid bit. DR-48 to DR-50 are its findings, all in the plan's wording.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-48
     - The plan said that no core records its epoch. With one pending bit a core, core 5's PutAck in the closed epoch
       and core 9's in the open one look alike, so when the closed epoch's marks are met both become eligible, and core
       9's PutAck can pass an Inv to core 9 for its line that bank 2 still holds.
     - serious as written
     - Each core records the epoch that its PutAck joined (one bit), as the RTL does. The plan says so.
     - ``putack``
   * - DR-49
     - The plan did not say which epoch takes a report at the edge at which the open epoch closes, nor when a mark is
       met. A report whose pending bit joins the closing epoch while its mark goes into the new one would release its
       PutAck ahead of a snoop still in its bank's queue.
     - minor
     - The report joins the closing epoch with its mark, and a mark is met when the bank's head reaches it. The plan
       says so, and that a response waiting for response credits then holds back the PutAcks of every bank.
     - ``putack``
   * - DR-50
     - The plan did not say how PutAcks take the snoop channel. If they went only when no queue has a snoop, a stream of
       results with snoops would hold a PutAck back for ever, and a fixed pick over the cores would let low-numbered
       cores pass core 47 at every close.
     - minor
     - The eligible PutAcks are picked round-robin over the cores, and the pick is the snoop arbiter's fifth
       round-robin requester. The plan says so.
     - ``putack``, ``workload``
