Protocol models
===============

The directory protocol and the bank pipeline that serves it are each checked by a small Murphi model at the smallest
size at which requests collide. ``make model`` translates both with rumur, compiles them with ``cc -O2 -mcx16 -pthread``,
runs each on four threads under a five-minute limit, and fails when a model reports an error or does not finish. The
models run outside CI.

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - States
     - Rules fired
     - Run time
   * - Messages
     - ``model/message.m``
     - 3,725,347
     - 18,260,356
     - 124 s
   * - Bank pipeline
     - ``model/pipeline.m``
     - 2,550,434
     - 9,599,780
     - 190 s

Both models ran in one ``make model`` on four threads, on a shared machine at a load average of 19 to 23. Translation
and compilation add about a minute to each. Both runs report no error with the fixes below in place.

Message model
-------------

Three cores and two lines share one set. The slice takes each request or notice in one atomic step and follows the
directory protocol of the interface note: requests GetS, GetX and Upgrade, notices PutS, PutX, DownDone and BackInvAck,
snoops Inv, BackInv, Recall, FwdGetS, FwdGetX and PutAck, busy lines with counts, the Retry rules, replacement, PutAck
for every Put, and double-bit errors in a vector. The overflow has one vector. Three start states are checked:

- one way in service with ``vector_enable`` 0, so every miss on the other line replaces and every grow fails
- two ways with ``vector_enable`` 1, so both lines compete for the one vector and "no free vector" happens
- one line in one way with ``vector_enable`` 1, in which a lookup can find the vector bad

In the first two the entry holds two sharers, so a third sharer needs the vector. In the third it holds one, so that a
vector of two sharers leaves the third core unlisted. With two pointers every vector of three cores lists every core,
and the BackInv to all cores would reach no core that the entry leaves out. The change from X to S keeps owner and
reader without a vector in every start state, as the three-pointer entry does.

A double-bit error is chosen by the lookup that reads the vector, because until then it changes nothing. A request
that finds it is answered Retry, BackInv goes to all three cores, the vector is freed, the entry becomes invalid and
the line is busy until three BackInvAck have arrived. A request for a busy line is answered Retry without a lookup. A
PutS or PutX that finds the error changes nothing and gets its PutAck, and the error stays for the next lookup.

The cores follow "The core's side" of the interface note. Inv and BackInv are answered at once, also while the core's
own request for the line is open. A GetS that took one of them while open uses its data once and then sends PutS for
the line. Recall and forwards wait while the core's own request for the line is open. A forward for a dropped line
sends the requester to memory, every FwdGetS is answered with DownDone, a core has at most one Put without its PutAck,
and a core with a line in S uses Upgrade.

Channels:

- Puts, DownDone, BackInvAck, responses, data and acknowledgements are unordered (any message may be taken next)
- a GetS sent while a BackInv for its line is queued at its core waits until the slice takes it, and every other
  request is served as it is sent
- snoops go to each core through its own FIFO, and the core takes the first one that it need not defer

A core that sends GetS neither holds the line nor is listed, so the only snoop for the line that can reach it before
the slice takes the GetS is a BackInv to all cores. A GetS sent before that BackInv and taken after it behaves as one
sent just after it, and the model sends it then. Waiting changes nothing for a GetX, and an Upgrade that is invalidated
while it waits is served as GetX, as it is when its Inv is still queued.

Memory keeps a version per line, held as an age: 0 is the latest write and 1 is anything older. A message that a state
does not expect stops the run with an assertion.

The model checks:

- ownership: one core in M, or any number in S
- data: every copy in S or M, and memory while the line is neither in X nor busy, holds the latest version; a read that
  is used once returns no version older than the one at its grant
- every held copy is listed in the directory or has its Inv, BackInv, Recall or FwdGetX on the way
- every core that the directory lists holds the line or has a request or Put for it, unless the vector is bad (the next
  request for the line finds the error and frees the entry). A listed core that holds nothing would have every GetS
  answered Retry.
- snoop order: a PutAck follows every earlier snoop for its line
- deadlock: every rule except a new request or Put takes a message, so from any state a run of such rules ends in a
  state where nothing can be taken. There no request, Put, busy line or deferred snoop may remain. Rumur's deadlock
  check (no rule enabled) is on as well.

Left out, to stay within five minutes or because another check covers it:

- ECC errors other than a double-bit error in a vector, reserved opcodes and core numbers, credits and buffer limits
  (the slice never refuses a message)
- vector errors on two lines and in a victim, since the start state with errors has one line and never replaces. A bad
  victim sends the same BackInv to all cores, without the Retry.
- the delta-mask format and more than one vector
- a core has either one request or one Put outstanding, never both and never two requests. So the PutS after a read
  used once never waits for the PutAck of an earlier Put.
- a Retry is taken at once. A retried core holds no deferred snoop for the line, which the model asserts.
- every X grant writes once as it completes, instead of writing at any time while in M
- with ages 0 and 1, the read-once check is exact only when at most one write falls between the grant and the read
- the configurations one way with ``vector_enable`` 1 on two lines and two ways with ``vector_enable`` 0
- the used bits: with one way there is no choice, and two lines never fill two ways. Neither model covers the victim
  choice or the used-bit order of the Ordering row for lines of one set, so the testbench must.

Pipeline model
--------------

One bank and the top's side of it are modelled cycle by cycle from E-1 to E7, as the implementation plan gives them
under "Pipeline", "Top" and "Bank partition", with the bank's waiting places for lookups that wait for their vector.
The model contains:

- the request and notice buffers, the one request decided a cycle on the in-flight compare registered at the edge
  before, with its void, the in-flight table with its busy entries, the replay queue and the top's Retry place
- the dispatch register and the bank input queue with its credits
- the SRAM read (E3), read again when the lookup is held there, the merge of queued writes (E4), tag compare with the
  victim check (E5) and the protocol action into the result register or the result order (E6)
- the same-set wait, which covers the waiting places, and the write queue draining in cycles without a read
- the two waiting places and the result order of four entries
- the vector port's send rule. An allocation is sent at tag compare only when the port is clear, that is, no
  allocation of the bank waits for its answer and at most one read is out (sent, its credit not yet back). A grow that
  finds the port busy moves to E6 unsent, holds it without parking and sends its allocation in the first clear cycle.
- the victim tag kept after a replacement, with its window of arrivals counted from the edge at which its result is
  loaded into the result register
- the result queue with its reservation at dispatch

The overflow holds one vector. An allocation or a FREE takes effect when the bank sends it, so the overflow sees them in
port order, and answers come back in the order of the fetches at any later edge. A read or allocation leaves ahead of a
FREE made at the same edge, as in the vector port. A read's answer is announced by its credit one edge ahead, which is
what lets a parked read go back to E6 a cycle before its answer. The output channels drain at any edge. DownDone and
BackInvAck come only after the snoop that asks for them has left the result queue. A core has at most one request or
PutS for a line in the slice, and at most three requests and notices are in the slice at once.

Each set has one way. A second reader of an S line grows the entry, while an X to S change keeps owner and reader as
pointers, as the three-pointer entry does. Two start states are checked:

- one set holding lines A and B, so every miss on the other line replaces. Two cores send GetS, GetX, PutS, DownDone
  and BackInvAck.
- two sets, A and B in set 0 and C alone in set 1, so that a lookup can pass a lookup of the other set that waits for
  its vector. Every request is a GetS, and set 1 has one request at a time. Frees come from replacing a vector victim,
  and a grow finds the vector full while the other set holds it.

The model keeps an abstract directory, which takes each lookup at tag compare, where the bank keeps lookup order. A
grow gets the vector when the directory served in lookup order has it free, with one exception that the interface
allows. While an older lookup of another set has freed a vector and its response has not been sent, a grow may be
served ahead of that free and find no free vector. The abstract directory then takes the outcome that the overflow gives
when the allocation is sent (finding 7). Two grows, and a free and a grow of one set, keep lookup order. The model
checks:

- the word that a lookup acts on equals the abstract directory's entry, so no lookup sees a stale word
- each result and new entry equals the abstract directory's, where a request for a line that the abstract directory
  holds busy is answered Retry
- no request is granted for a busy or victimised line
- order: an item enters the bank, or is answered or applied at the top, after every earlier item of its set, except that
  a request in the replay queue may be passed by later requests for other lines and a notice may pass any request. A
  request is never answered Retry from the top, nor dispatched, while an earlier request for its line is still in the
  slice (finding 6).
- results leave the bank in lookup order, and every vector answer reaches the lookup that fetched it
- nothing of the bank is ahead of an allocation in the overflow except at most one read, so no unanswered allocation
  and no second read delays its answer
- the registered compare equals the in-flight table wherever it is not void
- every busy count equals the DownDone and BackInvAck notices still owed, queued or in the notice buffer
- deadlock: an edge that drains the outputs and takes every overflow answer that can come must change something while a
  request or notice is in the slice

Left out, to stay within five minutes:

- more banks, more ways, the used bits and victim choice, PutX and Upgrade (they act like PutS and GetX here), ECC and
  PutAck. The free of a PutS counts as made from the edge after the one at which its report leaves the bank, the
  earliest that its PutAck could follow.
- the overflow's request queues, credits and crossbar. Requests reach the overflow at the edge at which the bank makes
  them, so the stall at E5 for a full vector port is not modelled. Of the send rule the model keeps the unanswered
  allocations and the reads out. A FREE never holds an overflow place, and the credits and the port queue never keep
  the port from being clear.
- requests passing each other in the request buffer, which has one place here, and the delay of credits. The model
  also keeps a void candidate for the next cycle and never picks the request buffer in two cycles in a row, where the
  RTL leaves a void request in the buffer for a later pick and can pick the same waiting request again at once.
- the hold of a stored request whose line is in a bank pipeline (the arrival compare and the entry of an older request
  for the line sent from the buffer). Here every such request goes through the replay queue. The hold only keeps a
  request from being picked, and the registered compare still decides it.
- the marks of a request refused for want of a table entry or a replay queue place, the pass of marked requests of a
  set by a Retry for a busy line, the replay head that waits for a table entry, and the notice that leaves its bank's
  last credit to the request picked for that bank. With a request buffer of one place nothing can pass. The cores of
  this model send every DownDone and BackInvAck without waiting for their own requests, and the message model, whose
  cores defer forwards, has no table, so neither model can show a full table of busy lines stopping the slice.
- a second busy entry for a victim line that is already busy. The model adds the count to the existing entry.
- GetX and PutS in the two-set start state. Checked alone, that start state has 396,855 states, 6.9 million with PutS
  in set 0 (539 s), 3.4 million with GetX in set 0 and 1.0 million with GetX for C, each without error.

The sizes are a table of two entries, a replay queue, request buffer and notice buffer of one each, an input queue of two
places, a result queue of two, one kept victim, a write queue of one word for each set and a top Retry queue of one.
With two sets at most two lookups are past tag compare, so these paths of the bank are never taken: the second waiting
place, a lookup back from a place finding an older result ahead of its entry in the result order, the limit on result
order entries, a second word in the write queue, the SRAM read again at E3, and an allocation with two older reads
open.

Each rule below was broken on purpose once, and the model fails as listed, after exploring the number of states given
(on four threads, so it varies a little between runs) and on a trace of the number of edges given. Finding 6 gives the
case of the first row and finding 8 that of the victim window.

.. list-table::
   :header-rows: 1

   * - Rule broken
     - Check that fails
     - States
     - Edges
   * - busy tested ahead of the pipeline and replay queue at dispatch
     - Retry ahead of an earlier request for its line
     - 30,708
     - 14
   * - compare not void for the request's line of a replacement
     - registered compare differs from the in-flight table
     - 15,096
     - 12
   * - compare not void for the victim line
     - registered compare differs from the in-flight table
     - 11,917
     - 12
   * - compare not void for the set of a DownDone or BackInvAck applied at that edge
     - registered compare differs from the in-flight table
     - 67,894
     - 16
   * - allocation sent while the lookup at E6 waits for the answer to its allocation
     - allocation sent behind an unanswered allocation
     - 114,376
     - 18
   * - allocation sent while a parked allocation waits for its answer
     - allocation sent behind an unanswered allocation
     - 154,293
     - 19
   * - allocation sent at tag compare whatever the port holds
     - allocation sent behind an unanswered allocation
     - 97,099
     - 18
   * - a grow that finds the port busy never sends
     - a request or notice stays in the slice with nothing left to move it
     - 205,413
     - 20
   * - victim window counted from the replacement's completion
     - result differs from the directory served in order
     - 1,316,163
     - 36
   * - same-set wait without the waiting places
     - lookup acts on an old word of its set
     - 875,636
     - 29
   * - answer to the lookup at E6 even when an older one is parked
     - vector answer for an allocation not yet sent
     - 152,876
     - 19
   * - the same, but never to a grow not yet sent
     - vector answer taken by another lookup
     - 436,124
     - 24
   * - results to the result register as they complete
     - result leaves the bank ahead of an older lookup
     - 81,860
     - 17

Two parts of the send rule were broken as well without a failure, because this size never reaches the case that they
decide. Without the read term an allocation could go behind two open reads, but a grow with two older reads open needs
three sets. An unsent grow that is allowed to park would park only when a parked lookup is due back, and the answer that
makes that lookup due back also clears the port, so the grow sends at that same edge. Both runs end without an error
after about 2.55 million states.

Finding 4 needs four lookups in the bank, more than this size holds. It was found by a directed run of an earlier
version of the model with four items, four table entries and four result places, restricted to GetS, GetX and PutS with
the outputs always drained. ``make model`` does not repeat it.

Findings
--------

Each case below is a sequence that the testbench must run, at the full sizes and with the set filled so that the named
line is the victim.

1. BackInv overtakes a deferred FwdGetS (message model)

   #. Core 1 sends GetX for line A. A misses and is allocated X{1}, and GrantX (from memory) is on its way.
   #. Core 2 sends GetS for A. FwdGetS goes to core 1, the entry becomes S{1, 2}, A waits for one DownDone, and core 2
      gets GrantS from core 1.
   #. Core 0 sends GetS for line B, which replaces A. BackInv goes to cores 1 and 2, and A waits for two BackInvAck.
   #. Core 1 defers the FwdGetS because its GetX is open, and answers the BackInv at once.
   #. Core 1 takes GrantX and holds A in M, while the directory no longer lists A. It then answers the FwdGetS and keeps
      A in S, and a later GetX for A is granted from memory.

   This breaks the directory's record of every held line, and then single ownership. The cores must handle the snoops of
   one line in order: a snoop that arrives behind a deferred Recall or forward for the same line waits behind it.
   Inv and BackInv are answered at once only when no snoop for their line is deferred. The model's cores follow this
   rule. "The core's side" of the interface note must say so, and the testbench's core model must do the same.

2. A later request for another line passes a request in the replay queue (pipeline model)

   #. Cycle 0: GetS from core 0 for line A.
   #. Cycle 2: GetS from core 1 for A. A is in the in-flight table, so the request waits in the replay queue.
   #. Cycle 3: GetS for line B of the same set. It is dispatched at once and served before the GetS from cycle 2.

   The plan lets later requests for other lines pass a request in the replay queue, which the interface note's Ordering
   row for "Two requests or notices for lines of one set" does not allow. The row must add that a request waiting
   behind an earlier request for its own line may be passed by later requests and notices for other lines.

3. Notices and requests pass each other at dispatch (pipeline model)

   a. With ``resp_credit`` held low, the bank's result queue fills (model: one result and one reservation). A GetS for
      line B waits in the request buffer for a result place. A PutS for B, accepted in a later cycle, is dispatched and
      served first. This case is needed, because a notice must not wait for output credits (a request in the buffer
      may also wait for an in-flight entry). The interface note's row "A request and a notice for one line" must allow
      a notice, DownDone and BackInvAck included, to pass a request that waits for an in-flight entry or a result queue
      place.
   b. A PutS for line A waits in the notice buffer while a replayed request takes the dispatch slot. A GetS for line B
      of the same set, accepted one cycle after the PutS, is dispatched in the next cycle, again ahead of the PutS,
      because the plan gives the request first in every cycle. This breaks both Ordering rows. The plan now makes a
      request wait while any stored notice is for its set, and a PutS gives way only to a request sent to its bank in
      the same cycle. The model does the same, and the order checks pass.

4. A request for the victim line escapes the victim check (directed pipeline run)

   #. GetS from core 1 for line A allocates A.
   #. GetS from core 1 for line B replaces A. BackInv goes to core 1, and the top marks A busy when the result arrives.
   #. Two PutS from core 1 for B follow in consecutive cycles and wait at the input register behind each other (same
      set).
   #. GetS from core 1 for A is accepted in the cycle in which the replacement's result is loaded into the result
      register. It passes the in-flight match before A is marked busy, finds the input register holding the second
      PutS, and waits in the input queue. The input register captures it three edges after the replacement, outside the
      two-edge window. It misses, allocates A and is granted while A waits for core 1's BackInvAck.

   This breaks the Replacement rule of the interface note, which requires Retry for a request for the victim line that
   reaches the slice before the victim is marked busy. The plan's bank must keep the victim's tag until every lookup
   that has reached the bank up to two edges after the replacement's result was loaded has passed tag compare, counting
   lookups as they enter the input queue or the input register rather than when the input register captures them.
   Lookups already in the input queue at that edge count too. The model does this, and finding 8 covers a result that
   waits in the result order.

5. A core stays listed after it used the data of a GetS once (message model)

   #. Cores 1 and 2 send GetS for line A and are granted from memory. The second grows the entry to the vector.
   #. Core 0 sends GetS for A, and its lookup finds a double-bit error in the vector. Core 0 is answered Retry, BackInv
      goes to cores 0, 1 and 2, the entry becomes invalid and A is busy until three BackInvAck have arrived.
   #. Core 0 sends GetS for A again, and it waits for the slice. Core 0 answers its BackInv while the GetS is open, and
      cores 1 and 2 answer theirs.
   #. After the third BackInvAck the slice takes core 0's GetS, allocates A as S with core 0 and grants it from memory.
   #. Core 0 uses the data once and keeps nothing, while the entry lists it.

   From then on every GetS and GetX of core 0 for A is answered Retry, because core 0 is listed, until another core's
   request sends it an Inv or BackInv. On a line that the other cores only read, core 0 never gets it. The trace takes
   12 rules. Only the BackInv to all cores reaches a core that the entry does not list, and the first two start states
   hold the invariant without the fix. The fix is on the core's side: a core that used the data of a GetS once then
   sends PutS for the line. The slice removes the core if the entry lists it and otherwise finds the PutS stale, so the
   slice needs no change. "The core's side" of the interface note must say so, and the testbench's core model must do
   the same.

6. A later request for a line is answered Retry ahead of an earlier one (pipeline model, one set)

   #. Edge 0: GetS from core 1 for line A. It is dispatched at edge 2 and allocates A.
   #. Edge 4: GetS from core 1 for line B of the same set. It is dispatched at edge 6 and replaces A, and its result
      (BackInv to core 1) is loaded into the result register at edge 11.
   #. Edge 8: GetS from core 0 for A. It is dispatched at edge 10, inside the replacement's window, so the bank will
      answer it Retry.
   #. Edge 12: Upgrade from core 1 for A, which still holds A in S. At its decision (edge 14) A is busy and also in the
      pipeline.

   With the busy test ahead of the pipeline and replay queue tests, the top answers core 1 Retry at edge 14 while core
   0's request, accepted first, is still in the bank. The plan's rule, which the dispatch logic follows, puts core 1's
   request in the replay queue behind it, and it is answered Retry only if A is still busy when it reaches the head.
   The same fault shows when the earlier request waits in the replay queue: a request for a busy line that passes it is
   answered Retry, and the earlier one is granted after the busy state has ended. The model asserts at every Retry from
   the top that no earlier request for its line is still in the slice, and at every dispatch that none waits in the
   request buffer or the replay queue. With the old order the model fails after 30,708 states, on a trace of 14 edges.

7. An allocation overtakes the FREE of an older lookup of another set (pipeline model, two sets)

   #. Core 1 sends GetS for A and for C, and core 0 sends GetS for A, which grows A's entry to the one vector.
   #. GetS from core 0 for B misses and replaces A. Its lookup reads the victim's vector at tag compare and waits at E6.
   #. GetS from core 0 for C reaches tag compare at the edge at which the read's answer arrives. The port is clear, so
      the lookup for C sends its allocation at that edge, while the lookup for B completes and sends the FREE of A's
      vector.

   At the full size the overflow must hold no free vector but A's. The allocation leaves ahead of the FREE made in the
   same cycle and is answered full, so C's entry sends BackInv to core 1 where, served in lookup order, it would have
   had the vector. An allocation sent while the lookup for B is parked with its read open overtakes the FREE in the same
   way. The interface leaves this order free (Ordering, a request or notice that frees a vector and a later sharer add
   for another set), and the testbench's reference model accepts both outcomes. The abstract directory accepts both as
   well while the free's response has not been sent. Held to lookup order for this pair, the model fails after 24 edges
   (464,265 states).

8. A request for the victim line escapes the check while the replacement's result waits (pipeline model, two sets)

   #. GetS from core 0 for C grows C's entry and waits at E6 for the answer to its allocation.
   #. GetS for A, which replaces B, reaches E6. The lookup for C parks, and the one for A completes behind it, so its
      result waits in the result order.
   #. The answer comes, the lookup for C goes back to E6 and completes, and the replacement's result is loaded into the
      result register one edge later. The top marks B busy at the next edge.
   #. GetS from core 0 for B, decided on the compare before B was busy, is dispatched at that edge.

   If the victim's window is counted from the edge at which the replacement completes, it has closed before the result
   leaves the bank, and the GetS for B misses, allocates B and is granted while B waits for its BackInvAck. The bank
   makes the victim entry when the lookup completes, so that later lookups of its set see it, and starts its window of
   two edges when the result is loaded into the result register. The model fails without this after 36 edges.

Decisions
---------

These points are not settled by the interface note or the plan, and the models decide them as follows. The ones marked
for the specification should be written into it.

- A core that used the data of a GetS once sends PutS for the line whether or not the entry lists it, because it
  cannot tell whether the slice served its GetS before or after the BackInv. It must send that PutS before it requests
  the line again, or the PutS could remove a later, valid listing. (specification)
- A core listed in a bad vector is not locked out: its next request finds the error and is answered Retry, and the
  BackInv to all cores frees the entry. The lockout invariant therefore exempts a bad vector.
- A request from a listed core that finds a bad vector is handled as the error, not as a listed requester, and a
  request for a busy line never reads the vector, as in the slice's request decision.
- The used bit of an invalid way counts as clear when the other ways' bits are cleared. A PutS that empties a way leaves
  its used bit behind, and the interface note says nothing of it. (specification)
- A DownDone or BackInvAck for a line that is not busy is an error in the message model. The interface note drops it,
  which can only happen after an ECC error. It never occurred.
- An Upgrade whose line was invalidated before the slice took it is served as GetX. The core must accept GrantX, with
  data from memory or the owner, for an open Upgrade. (testbench core model)
- A younger lookup to the same set reads the SRAM at the edge at which the older one queues its word, and merges the
  queued word at the next edge. This is the earliest that the plan's same-set wait allows, and it passed.
- The bank takes one lookup a cycle, so a request and a notice for the same bank go in separate cycles.
- The abstract directory takes a lookup at tag compare, not when it completes, because lookups of different sets
  complete out of order once one has parked. A grow that may be served ahead of an older free takes the outcome of its
  allocation when the allocation is sent. No lookup passes tag compare in between, because a grow that is not sent at
  once holds E6.
- The window in which a grow may pass an older free of another set ends when the free's response has been sent, as
  the interface says. The bank makes the FREE before the lookup's result leaves it, so a grow that reaches tag compare
  after that response has been sent always finds the freed vector.
- The overflow applies allocations and FREEs in the order in which one bank sends them. With one bank this is exact,
  and the interface leaves the order between banks free near a full store.
- An allocation's answer may come at the edge after its request and a read's one edge later. The real round trip is
  longer, and shorter answers only add interleavings.
- A core has at most one request or PutS for a line in the slice. This is looser than the core's side of the interface
  note, which keeps the request open until its response has arrived, so it covers every legal sequence and some that
  are not.
