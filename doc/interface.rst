Dubno-DIR slice interface
=========================

The slice is the home directory for one 48th of the line addresses of a 48-core processor. It holds no data. For each line
that a core's private L2 cache holds, it records the state and the sharers, answers every request with a grant or a retry,
and sends snoops to the cores that must forward, invalidate or write back. This note gives everything that is seen at the
slice's ports and registers. A testbench can be written from it alone.

The directory states follow the directory organization described in *Tera-scale Computing* (Intel Technology Journal,
volume 11, issue 3), section "Cache Coherency": I, S, and X for a line that one cache may hold in M, E or S, with the
sharers kept as limited pointers, a coarse map or a full bit map. The trade between full sharer vectors and encoded ones
is discussed in *ReDirect: Reconfigurable Directories for Multicore Architectures*, section "Introduction". Where this
note differs from them, this note holds.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.25 ns (800 MHz). Every mesh port is sampled and driven on its rising edge.
   * - ``ring_clk``
     - in
     - Register ring clock, 10 ns, asynchronous to ``core_clk``. The ring ports are sampled and driven on its rising edge.
   * - ``core_rst_n``
     - in
     - Core domain reset, active low, asynchronous to both clocks. Must be held low for at least 4 ``core_clk`` cycles.
   * - ``ring_rst_n``
     - in
     - Ring domain reset, active low, asynchronous to both clocks. Must be held low for at least 4 ``ring_clk`` cycles.

Each reset goes through a two-stage synchronizer in its own domain. Either reset may be asserted alone, at any time, also in
the middle of traffic.

``ring_clk`` may stop while the slice runs, and the mesh channels go on without it. The ring then passes no frames, and
the configuration update after a core reset waits for it, so the credits after that reset wait too. The update starts
when the ring sees the core reset end, so ``ring_clk`` must run from the time ``core_rst_n`` falls until the first
``req_credit`` after it.

Mesh channels
-------------

All four mesh channels are credit based and sampled on the rising edge of ``core_clk``. A transfer is one cycle with
``*_valid`` high. A credit is a one-cycle pulse of ``*_credit`` and returns one buffer entry. Several credits are several
pulses, at most one a cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req_valid``
     - in
     - Request transfer
   * - ``req_data[57:0]``
     - in
     - Request message
   * - ``req_credit``
     - out
     - Returns one request buffer entry to the mesh stop
   * - ``evict_valid``
     - in
     - Notice transfer
   * - ``evict_data[47:0]``
     - in
     - Notice message
   * - ``evict_credit``
     - out
     - Returns one notice buffer entry to the mesh stop
   * - ``resp_valid``
     - out
     - Response transfer
   * - ``resp_data[31:0]``
     - out
     - Response message. All zero while ``resp_valid`` is low.
   * - ``resp_credit``
     - in
     - Returns one response buffer entry of the mesh stop
   * - ``snoop_valid``
     - out
     - Snoop transfer
   * - ``snoop_data[99:0]``
     - out
     - Snoop message. All zero while ``snoop_valid`` is low.
   * - ``snoop_credit``
     - in
     - Returns one snoop buffer entry of the mesh stop

The slice has 8 request buffer entries and 8 notice buffer entries. It returns them to the mesh stop as credits once it is
out of reset, its SRAMs are cleared and its configuration has been loaded: 8 pulses of ``req_credit`` and 8 of
``evict_credit`` in consecutive cycles, the first of them at most 600 ``core_clk`` cycles after ``core_rst_n`` rises (with
``ring_clk`` running). While the ring is in reset, its reset values count as loaded, so the credits come within the
same 600 cycles. After that, the slice returns one credit for each transfer that it takes out of a buffer. The mesh stop
sends only while it holds a credit. A transfer without a credit is a protocol error of the mesh stop, and its outcome is not
defined. The mesh stop sends the requests that wait in it in a fair order (oldest first, for example), so that a request
that is answered Retry and sent again never keeps the requests of other cores out for good (Latency and throughput).

The slice starts with no response or snoop credits. The mesh stop may hold up to 15 buffer entries of each channel for the
slice. It sends its first ``resp_credit`` and ``snoop_credit`` pulses only after it has seen the slice's first ``req_credit``
pulse after a reset, at the earliest in the next cycle. The slice sends on ``resp_valid`` or ``snoop_valid`` only while it
holds a credit of that channel.

Request message (``req_data``)
  .. list-table::
     :header-rows: 1

     * - Bits
       - Field
       - Values
     * - 2:0
       - opcode
       - 0 GetS, 1 GetX, 2 Upgrade. Codes 3 to 7 are reserved and answered Retry without any other effect.
     * - 8:3
       - core
       - Requesting core, 0 to 47. A request from core 48 to 63 is answered Retry without any other effect.
     * - 17:9
       - transaction
       - Returned unchanged in the response
     * - 57:18
       - line
       - Line address (byte address bits 45:6)

Notice message (``evict_data``)
  .. list-table::
     :header-rows: 1

     * - Bits
       - Field
       - Values
     * - 1:0
       - kind
       - 0 PutS, 1 PutX, 2 DownDone, 3 BackInvAck
     * - 7:2
       - core
       - Sending core, 0 to 47. A notice from core 48 to 63 is dropped without any effect.
     * - 47:8
       - line
       - Line address

Response message (``resp_data``)
  .. list-table::
     :header-rows: 1

     * - Bits
       - Field
       - Values
     * - 2:0
       - opcode
       - 0 GrantS, 1 GrantX, 2 UpgradeAck, 3 Retry. Codes 4 to 7 are never sent.
     * - 8:3
       - core
       - Destination: the requesting core
     * - 17:9
       - transaction
       - The request's transaction number
     * - 23:18
       - acks
       - Number of invalidation acknowledgements that the requester must collect, 0 to 47. Zero for GrantS and Retry.
     * - 29:24
       - source
       - Core that sends the data when ``owner`` is 1, otherwise zero
     * - 30
       - owner
       - 1: the data comes from core ``source``. 0: the data comes from memory (GrantS, GrantX), or there is no data
         (UpgradeAck, Retry).
     * - 31
       - reserved
       - Always zero

Snoop message (``snoop_data``)
  .. list-table::
     :header-rows: 1

     * - Bits
       - Field
       - Values
     * - 2:0
       - opcode
       - 0 Inv, 1 BackInv, 2 Recall, 3 FwdGetS, 4 FwdGetX, 5 PutAck. Codes 6 and 7 are never sent.
     * - 50:3
       - targets
       - Bit *i* set: the snoop goes to core *i*. At least one bit is set.
     * - 56:51
       - requester
       - Inv: the core that collects the acknowledgements. FwdGetS and FwdGetX: the core that gets the data. Zero for BackInv,
         Recall and PutAck.
     * - 96:57
       - line
       - Line address. Zero for PutAck.
     * - 99:97
       - reserved
       - Always zero

The mesh stop delivers the snoops of this slice to each core in the order in which the slice sends them.

Directory protocol
------------------

Memory is current whenever a line is in I or S. X means that exactly one core, the owner, may hold the line in M, E or S. A
read miss is granted S, so X is reached only by GetX or Upgrade. The requester collects the invalidation acknowledgements, and
data always comes from memory or from the owner, never from the slice.

Requests
  .. list-table::
     :header-rows: 1

     * - Request
       - Directory entry
       - Slice action
       - Response
     * - any
       - line busy (see below)
       - none
       - Retry
     * - any
       - the requester is listed as a sharer or owner (except Upgrade from a listed sharer)
       - none
       - Retry
     * - any
       - any, while the slice has no room for the request (Latency and throughput)
       - none
       - Retry
     * - GetS
       - I or no entry
       - allocate, S with the requester
       - GrantS, from memory, 0 acks
     * - GetS
       - S
       - add the requester
       - GrantS, from memory, 0 acks
     * - GetS
       - X, other owner
       - FwdGetS to the owner, S with owner and requester, line busy until the owner's DownDone
       - GrantS, from the owner
     * - GetX
       - I or no entry
       - allocate, X with the requester
       - GrantX, from memory, 0 acks
     * - GetX
       - S
       - Inv to all sharers, X with the requester
       - GrantX, from memory, acks = number of sharers
     * - GetX
       - X, other owner
       - FwdGetX to the owner, X with the requester
       - GrantX, from the owner, 0 acks
     * - Upgrade
       - S, requester listed
       - Inv to the other sharers, X with the requester
       - UpgradeAck, acks = number of other sharers
     * - Upgrade
       - requester not listed
       - as GetX
       - as GetX

Allocation in a full set replaces a victim (see Replacement). A sharer add that needs an overflow vector when none is free, or
when ``CONTROL.vector_enable`` is 0, sends BackInv to the current sharers, keeps the requester as the only sharer and makes
the line busy until every BackInvAck has arrived. The requester still gets GrantS, from memory, 0 acks.

Notices
  .. list-table::
     :header-rows: 1

     * - Notice
       - Meaning
       - Slice action
     * - PutS
       - The core dropped a clean copy, or used the data of a GetS once.
       - Remove the core from the entry if listed. The entry goes to I when no sharer is left. PutAck to the core.
     * - PutX
       - The owner dropped the line after memory acknowledged its writeback.
       - As PutS.
     * - DownDone
       - The owner's answer to a FwdGetS, sent after its writeback, if any, is acknowledged.
       - Counts towards the end of the line's busy state.
     * - BackInvAck
       - The answer to a BackInv or a Recall, sent whether or not the core held the line.
       - Counts towards the end of the line's busy state.

A PutS or PutX from a core that the entry does not list is stale. It changes nothing, and its PutAck is still sent. A
DownDone or BackInvAck for a line that is not busy is dropped. Notices produce no response.

Busy lines
  A line is busy from the slice action that sends FwdGetS, BackInv or Recall for it until the last awaited DownDone or
  BackInvAck has arrived: one DownDone for a FwdGetS, and one BackInvAck from every core that the BackInv or Recall went to.
  If a second such action meets a busy line, the notices that it awaits are added. Every request for a busy line is answered
  Retry. Notices for a busy line are applied as usual.

Replacement
  A set holds 8 ways. A miss takes the lowest-numbered invalid way. In a full set the victim is the lowest-numbered S way whose
  used bit is clear, else the lowest-numbered S way, else the lowest-numbered X way whose used bit is clear, else way 0. An S
  victim's sharers get BackInv. An X victim's owner gets Recall. The victim's vector slot, if any, is freed at once and the
  victim line is busy until every BackInvAck has arrived. A request that is not answered Retry sets the used bit of the way
  that it hits or allocates, and clears the other ways' used bits when all eight would be set. An invalid way keeps its
  used bit, and the rule counts all eight ways. Notices leave the used bits alone. A request for the victim line that reaches the slice before the
  victim is marked busy is answered Retry too.

Sharer formats and overflow vectors
  The sharer field holds at most three core pointers, or a base core with a 16-bit mask of cores base to base+15 (modulo 48),
  or the number of a 48-bit vector in the overflow partition. An entry always uses the first of these that can hold its
  sharers. The overflow holds 1,024 vectors. A sharer add that needs a vector takes a free one, and an entry that no longer
  needs its vector frees it at once.

ECC errors
  Entries and vectors are protected by SEC-DED. A single-bit error is corrected, counted and written back corrected. A
  double-bit error in an entry is counted, and the way is treated as invalid and written back as the all-zero word (state
  I, used bit clear). Its line is lost, the cores that held it are not told, and a vector that the entry held stays
  allocated until the next core reset. A double-bit error in the vector of a request's line is counted. BackInv then goes
  to all 48 cores, the vector is freed, the entry becomes invalid, the line is busy until 48 BackInvAck have arrived, and
  the request is answered Retry. A notice that finds a double-bit error in a vector counts it and changes nothing else
  (its PutAck is sent). A victim's double-bit vector error is counted and its BackInv goes to all 48 cores.

Slice selection and banks
  The chip sends each line to slice (line modulo 48). Inside the slice, lines are spread over four banks of 256 sets by

  - bank = line[1:0] XOR line[11:10]
  - set = line[9:2] XOR line[19:12]

  so that the constant low bits of one slice's lines still reach every bank and set. The tag is line[39:10].

The core's side
---------------

The slice relies on the cores (behind the mesh stop) to follow these rules. The testbench's core model follows them too.

- A core answers Inv (with an acknowledgement to the requester) and BackInv (with BackInvAck) at once, also while its own
  request for the line is open. If it then gets the data of an open GetS, it uses the data once, does not keep the line, and
  sends PutS for the line before it requests the line again. The slice removes the core if the entry lists it, which
  happens when a BackInv to all 48 cores reached the core before the slice served its GetS, and otherwise finds the PutS
  stale.
- A core defers Recall, FwdGetS and FwdGetX for a line while its own request for that line is open. It answers them once the
  request has completed or been retried. For Recall it writes back dirty data, drops the line and sends BackInvAck.
- A core handles the snoops of one line in the order in which they arrive. A snoop behind a deferred Recall or forward
  for the same line waits behind it, also an Inv or BackInv.
- A core that gets a forward for a line that it no longer holds tells the requester to read memory. Every FwdGetS is
  answered with DownDone.
- A core has at most one PutS or PutX to the slice without its PutAck, and it does not request that line again before the
  PutAck has arrived.
- A core sends no PutS or PutX for a line while its own request for that line is open.
- A core uses Upgrade, not GetX, for a line that it holds in S. A core that is answered Retry may send the request again at
  any later time.

Ordering
--------

Wherever requests and notices can meet, the outcome is as below. Lines of one set are lines with the same bank and set
(Slice selection and banks). Notices never wait for a request that waits, because a notice held behind a request that
waits for output room could close a loop through the cores (a core that cannot send its BackInvAck stops taking
snoops). So the order of a request and a later notice is free.

.. list-table::
   :header-rows: 1

   * - Where they meet
     - Outcome
   * - Two requests for one line
     - Served in the order of acceptance. The second sees the first's effect, or is answered Retry if the first made the
       line busy. A Retry for want of room has no effect, and either of the two may get one, the second also before the
       first is served.
   * - A notice, and a request accepted after it, for lines of one set
     - The notice is served first. A DownDone or BackInvAck is applied before the request is checked against the busy
       lines.
   * - A request, and a notice accepted after it or in the same cycle, for lines of one set
     - Order free. A request for a busy line may be answered Retry, or served after a later notice that ends the busy
       state. A PutS or PutX may be applied before or after an earlier request for its set.
   * - Two requests for different lines of one set
     - Served in the order of acceptance, except that a request that waits for an earlier request for its own line may be
       passed by later requests for other lines. A request for a busy line may also be answered Retry before an earlier
       request for another line that waits for an in-flight table entry, and a Retry for want of room can come ahead
       of any earlier request of the set. Only notices end a busy state, and a Retry for want of room has no effect, so
       the outcome is that of the order of acceptance.
   * - Two notices
     - Served in the order of acceptance.
   * - Requests for different sets
     - Order free. Responses to different lines can leave in any order.
   * - A request, and the replacement that evicts its line
     - A request that the slice serves after the victim choice is answered Retry until the line's busy state ends.
   * - Two sharer adds that need a vector, one free vector left
     - The first served gets the vector, the other is handled as with no free vector.
   * - A request or notice that frees a vector, and a later sharer add for another set that needs one, no other vector
       free
     - Order free, also within one bank. The add may be handled as with no free vector. A request or notice whose
       response or PutAck has been sent has freed its vector.
   * - The response and the snoops of one request
     - Order free between the two channels.
   * - Snoops to one core for one line
     - Sent in the order of the slice actions that made them. PutAck follows every snoop to that core for the line that
       an earlier slice action made.
   * - Results waiting for one output channel
     - Order free between banks; in order within a bank. The Retries that the top gives without a lookup (busy line,
       reserved opcode or core, want of room) keep no order with bank results.

Latency and throughput
----------------------

A request is accepted in the cycle in which ``req_valid`` is sampled high. Uncontended (credits held, and no other
request or notice in the slice), the response and the first snoop are each driven at most 9 cycles later, or at most 13
cycles when the lookup reads a vector or asks the overflow for one. Other traffic can delay them: a bank's results leave
in lookup order, so a result waits for those of earlier lookups of its bank that wait for their vectors, and each output
channel takes one result a cycle from the four banks. The slice takes a request in every cycle, and a notice alongside,
while the mesh stop holds credits, the responses and snoops can leave, the requests spread over the four banks and the
32-entry in-flight table has room. Requests for a bank that cannot take them wait in the request buffer while later
requests for other banks pass them, so a run of requests to one bank stops the others only once it fills the buffer. A
request whose line is still in a bank pipeline waits in the request buffer until the bank's result for that line and is
then decided once, like any other request. It is decided twice, into the replay queue and out of it, only when it is
picked in the cycle in which it arrives, which happens only when no stored request can be decided, or when an earlier
request for its line is served through the replay queue. The table holds every request from dispatch until its result
has been sent, and every busy line until its last DownDone or BackInvAck, so slow answers from a few cores can stop the
requests for every bank. While the table has no free entry, requests that need one wait in the request buffer, and
the requests for busy lines behind them are still answered Retry.

The request buffer must not fill up with waiting requests, because a place frees only when its request leaves, and a
core may hold back the DownDone or BackInvAck that ends a busy state until its own request for the line, which can
still be in the mesh stop, has been answered (The core's side). So a request that would wait for a table entry, or for
a place in the replay queue, is answered Retry for want of room instead, without any other effect, when at its
decision the table has no free entry and all eight places of the request buffer hold requests. A waiting request is
decided again once an entry or a replay queue place frees, and also when the buffer is full and none of its requests
can go ahead, so the rule then reaches the waiting requests too.

One bank takes at most one request a cycle. Its eight result places keep up with that, because each is reserved at
dispatch and can be reserved again 8 cycles later. Its SRAMs are single-ported and every lookup reads all four, so
queued writes go in cycles without a read, one to each SRAM. When every lookup writes an entry, a bank therefore takes
about 0.7 requests a cycle with the writes spread over its four SRAMs, and 0.5 with all of them in one. A lookup that
reads a vector is passed by the next lookup while it waits, and it then takes the bank's last stage twice, so a bank
whose every lookup reads a vector takes at most 0.5 requests a cycle. When every lookup also writes its vector, it takes
0.4, because each lookup then sends two requests to the overflow and the bank's four credits for them each come back 5
cycles after use. All lines of one slice have the same line[1:0], so the slice's lines in one aligned block of 1,024
lines (64 KB) share a bank.

Register ring
-------------

The ring is serial. A frame is 48 bits, least significant bit first, one bit a ``ring_clk`` cycle, with ``*_valid`` high for
each of its bits. Frames are separated by at least one cycle with ``ring_in_valid`` low.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - Frame bits from the previous ring node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - Frame bits to the next ring node. ``ring_out_data`` is zero while ``ring_out_valid`` is low.
   * - ``ring_node_id[5:0]``
     - in
     - This node's number, a strap that never changes while the slice runs

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Field
     - Description
   * - 5:0
     - node
     - Node addressed
   * - 6
     - write
     - 1 write, 0 read
   * - 7
     - done
     - 0 from the ring master. Set to 1 by the node that served the frame.
   * - 15:8
     - address
     - Register address
   * - 47:16
     - data
     - Write data. In a read, replaced with the register's value by the node that serves it.

Every frame passes from ``ring_in`` to ``ring_out`` with a delay of exactly one ``ring_clk`` cycle. The node serves a frame
whose node field equals ``ring_node_id`` and whose done bit is 0: it sets the done bit, and replaces the data field with the
register's value (read) or writes the data into the register after the last bit (write; the data is passed on unchanged).
Other frames pass unchanged. Unused addresses read zero, and writes to them or to read-only fields are ignored (the frame is
still marked done). Bits that no field names read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x0000_01nn
     - [5:0] ``ring_node_id``, [15:8] version 1
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - [0] core domain ready: out of reset, SRAMs cleared, configuration loaded. Read through a synchronizer, it reads 0
       from within 4 ``ring_clk`` cycles after ``core_rst_n`` falls, and 1 from within 3 ``ring_clk`` cycles after the
       first ``req_credit``, not before it. [1] an error injection is armed.
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - [0] ``vector_enable``: 0 handles every sharer add that needs a new vector as with no free vector
   * - 0x03
     - ``INJECT``
     - RW
     - 0
     - [1:0] kind: 0 none, 1 single-bit, 2 double-bit, 3 none. [2] target: 0 entry, 1 vector. [4:3] bank, for entries.
       [10:5] position: the first inverted bit of the stored word.
   * - 0x04
     - ``ERR_ENTRY_CORRECTED``
     - RO
     - 0
     - [15:0] entries with a corrected single-bit error
   * - 0x05
     - ``ERR_ENTRY_UNCORRECTABLE``
     - RO
     - 0
     - [15:0] entries with a double-bit error
   * - 0x06
     - ``ERR_VECTOR_CORRECTED``
     - RO
     - 0
     - [15:0] vectors with a corrected single-bit error
   * - 0x07
     - ``ERR_VECTOR_UNCORRECTABLE``
     - RO
     - 0
     - [15:0] vectors with a double-bit error

Configuration
  ``CONTROL`` and ``INJECT`` are kept in the ring domain. Every write to them, and the end of either reset, starts an
  update that copies both into the core domain. An update takes at most 4 ``ring_clk`` cycles plus 4 ``core_clk`` cycles.
  After a core reset it starts 32 ``core_clk`` cycles later, because the ring sees a copy of the core reset that is held
  that much longer. A write to ``INJECT`` with kind 1 or 2 arms one injection (an update after a ``CONTROL`` write or a
  reset arms none and, like a ring reset, leaves an armed injection armed): the entry that the next changing request or
  notice in the chosen bank writes (target 0; a lookup that waits for its vector writes after the later lookups that pass
  it, so among lookups that are in the bank together, which one takes the injection is free), or the next vector written to an overflow SRAM (target 1), is stored with
  one bit (single) or two adjacent bits (double) of its 64-bit stored word inverted, starting at ``INJECT.position`` (the
  second bit is position + 1, modulo 64). An entry's stored word is its code word. A vector's stored word holds the code
  word in bits 54:0, and an inversion of bits 63:55 is not seen by the code. A lookup that only rewrites used bits or
  corrected words takes the injection into the even entry of the first SRAM word that it writes. The error is seen by the
  next read of that word from its SRAM. A word that is written again before such a read (a lookup of the same set that
  merged the queued clean copy) loses the error unseen. A new arm replaces an armed injection of the same target (the same
  bank, or the vectors) that no write has taken yet, and leaves one of another target armed. A core reset clears every
  armed injection. ``STATUS[1]`` is set from the update until every armed injection has been made.

Error counters
  The counters are kept in the core domain and read through synchronizers, so a read can lag by 4 ``ring_clk`` cycles. They
  count every error found, wrap at 2^16, and are cleared by a core reset. They read 0 from within 4 ``ring_clk`` cycles after
  ``core_rst_n`` falls until 2 to 3 ``ring_clk`` cycles after the ring's copy of the reset ends, which stays high for 32
  ``core_clk`` cycles after the core reset. A read never returns a mix of the count before a reset and zeros.

Resets of one domain
--------------------

Core reset alone
  Every core-domain state is cleared: the directory contents (the SRAMs are swept to invalid after the reset), lines in
  flight, busy lines, buffers, credits and error counters. The mesh stop must be reset with the slice, because the credit
  counts restart on both sides. The first four ``core_clk`` edges at which ``core_rst_n`` is sampled low pass through the
  reset synchronizer, the ``core_rst`` register and the output registers, and the outputs may still show traffic there.
  From the fifth until the first ``req_credit`` after the reset, no mesh input is taken and no mesh output is driven. The ring keeps running:
  ``STATUS[0]`` reads 0, the error counters read 0, and ring accesses are answered without waiting for the core domain.
  The configuration is copied into the core domain again before the credits return.

Ring reset alone
  ``CONTROL`` and ``INJECT`` return to their reset values, and an update copies them into the core domain. Mesh traffic
  goes on. From the third ``ring_clk`` edge at which ``ring_rst_n`` is sampled low until the reset ends,
  ``ring_out_valid`` is driven low and ring input is ignored (the first two edges pass through the reset synchronizer).
  After ``ring_rst_n`` rises, the ring master must keep ``ring_in_valid`` low for 4 ``ring_clk`` cycles: the first frame
  bit may be sampled at the fifth rising edge after the first edge at which ``ring_rst_n`` is sampled high.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - 1 in every test mode: each reset synchronizer passes its reset pin straight through, so that resets are controllable.
   * - ``scan_in[21:0]``
     - in
     - Scan chain inputs
   * - ``scan_out[21:0]``
     - out
     - Scan chain outputs

Both are 0 in functional operation. There are 22 chains: 4 in each bank partition, 4 in the overflow partition, one for the
top's ``core_clk`` registers and one for its ``ring_clk`` registers. Chains are stitched in layout, so the order of the
flip-flops on each is that of the final netlist; the lengths and inversions are listed in the integration notes
(*Dubno-DIR integration notes*, Scan chains).
