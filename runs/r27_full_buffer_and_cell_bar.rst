Run r27: the full request buffer mended and the top within its cell bar
========================================================================

Three changes to the top's RTL since run r26, all before this layout:

- A request buffer whose eight places all hold requests that wait for an in-flight entry no longer stops the slice
  (DR-42, commit 8948a50, with DR-43's narrower drop of the marks in commit cdcb37c). The testbench's ``buffer_full``
  run stops at its watchdog on the RTL of commit 7a7dfe5 and passes on the mended RTL.
- The top's own cells are cut from 38,477 to 30,564 (below), without a new feature and with every bench figure the
  same.
- The partitions' error reports are summed into a register ahead of the error counters (commit 5efd051), since the
  sum behind a partition pin was the worst path of the trial below.

The bank and overflow RTL did not change, so the partitions keep their layouts of r26. Their sign-off runs again
with ``--record`` at commit eae64cd, because the bench, which runs the whole slice, changed. The levels keep their
pinned thread counts (bank 8, overflow 6, slice 8).

Size
  Each figure is ``make slice-synth`` and ``signoff run --only size`` of the whole top, cells of its own with buffers
  and ties aside. Changes that keep every port's behaviour cycle by cycle were checked by the bench's logs and, for
  the in-flight table, output and replay queue, by a scratch comparison of every mesh and ring output in all twelve
  runs (not committed).

  .. list-table::
     :header-rows: 1

     * - Change
       - Cells
       - Ports
     * - RTL of commit 7a7dfe5
       - 38,477
       - 
     * - result queue places without the snoop requester, one field for owner or acks
       - 37,829
       - same
     * - result queue places read by an AND-OR of one-hot pointer copies held in flip-flops
       - 34,597
       - same
     * - two PutAck epochs shared by the four banks, one epoch bit a core
       - 33,173
       - PutAcks may wait for other banks' results; every bench figure the same
     * - in-flight victim tag written as an OR of five sources with a registered one-hot bank, notice count behind a
         clock gate, snoop line read of 38 bits, replay queue and retry queue with one-hot heads, inverted storage of
         the bank bits and the ring's delayed Gray bits, prefix-OR arbiter
       - 36,000 alone on the RTL of commit 7a7dfe5
       - same
     * - commit eae64cd: all of the above, the full-buffer mend and the error report register
       - 30,564
       - 

  Measured and dropped: the ABC area script (39,229 on 7a7dfe5's RTL); result queues of six places (the vector
  window reads 0.9890 and the ``starvation`` run fails) and of seven (all runs pass, vector window 0.9972, but only
  244 cells once the reads were one-hot); an in-flight table of 24 entries (the workload windows keep their figures,
  but the ``latency``, ``races`` and ``replacement`` cases, built for 32 entries, stop at their watchdogs); one set of
  bank lookup registers shared by the four banks (95 cells, but each bank's inputs then come from one register across
  the strip); the notice buffer written from the pins (51 cells worse in the flat synthesis).

Trial r27a: the slice of commit 7a7dfe5
  The slice of commit 7a7dfe5's RTL had been placed and given its tree on r26's partition views (r26, slice trials).
  It was routed in a copy of the work folder while the RTL changes above were made, to see its paths and its ECO on
  the wider floorplan.

  .. list-table::
     :header-rows: 1

     * - Stage
       - Setup
       - Hold
       - Notes
     * - placement (ideal clocks)
       - +0.19 ps
       - 
       - 
     * - tree, after repair
       - -41.3 ps
       - +9.55 ps
       - 
     * - global route, after repair
       - -40.11 ps
       - +10.00 ps
       - 672,187 um, no overflow; 648 hold buffers
     * - detailed route
       - 
       - 
       - 1 h 18 min, 579,576 um, 0 violations
     * - first ECO round, extracted wires on the routed partitions' views, before repair
       - -47.92 ps
       - -2.27 ps
       - repair: 38 buffers in 28 nets, 5 slew buffers, 19 hold buffers (433 endpoints)
     * - first ECO round, after its route of every net (flow's final report)
       - -2.75 ps
       - +4.12 ps
       - 579,708 um, 0 violations; no slew or capacitance violation counted

  At global route the 35 worst endpoints were the uncorrectable-error counter: from ``u_bank3/err_uncorrectable[3]``
  (755 ps with the bank's clock-to-output) through the four-bank sum, the carry add and the count increment::

    u_bank3/err_uncorrectable[3] (dir_bank)       755.1
    g_error[1].u_counter.count[15]/D             1654.3   required 1614.2   -40.1 (VIOLATED)

  The next were ``scan_out[2]`` at -14.3 ps (bank 0's chain end, routed to the east edge), the output at -0.9 ps and
  the request buffer at -0.02 ps. Registering the sum (commit 5efd051) takes the counter off the pin path.

  After the first ECO round's threshold-voltage step, 24 input pins still exceed 320 ps of slew on the extracted
  wires, partition pins among them (the worst 992.9 ps at ``u_bank3/inject_position[0]``, a configuration bus that
  reaches all five partitions). The hold repair inserted buffers, where r25's first round had ended with RSZ-0064 and
  none. Its second ECO round was stopped in its detailed route, to leave the cores to the slice of commit eae64cd.

Slice of commit eae64cd (``make slice-place-staged``, ``make slice-route-staged``)
  .. list-table::
     :header-rows: 1

     * - Stage
       - Setup
       - Hold
       - Notes
     * - synthesis
       - 
       - 
       - 30,564 cells of its own, 7,272 registers
     * - placement (ideal clocks)
       - -245.95 ps
       - 
       - ``scan_en`` to ``u_bank3/scan_en`` in the merged capture and shift constraints, through the placer's
         chain of BUFx16f stages (r26 read -744.5 and -721.2 ps on the same path); the worst other path
         -0.36 ps at ``evict_data[38]``
     * - tree, after repair
       - -41.66 ps
       - +9.95 ps
       - one endpoint: ``scan_out[3]``, bank 0's chain end; every other path +0.58 ps or better; 3,540 hold
         buffers
     * - global route, before repair
       - -398.80 ps
       - -15.38 ps
       - 
     * - global route, after repair
       - -10.82 ps
       - +9.67 ps
       - 637,651 um, no overflow; 328 hold buffers; TNS -18.8 ps
     * - detailed route
       - 
       - 
       - 1 h 10 min, 553,558 um, 0 violations

  Against the trial every stage is better: the error counter is off the pin path, and the top has 7,900 fewer cells,
  so 8,700 fewer nets route. The one endpoint left after the tree is bank 0's scan chain end, which drives
  ``scan_out[3]`` on the east edge 611 ps after the clock on the bank's view, against the 500 ps output delay that
  the capture constraints give every scan output. Its ECO rounds follow on the views of the routed partitions
  (``make slice-parts``, ``make slice-eco``, ``make slice-eco ECO_INPUT=6_1_fill``, ``make slice-eco-fix``).

  The first ECO round read setup -34.57 ps (TNS -320.7 ps) and hold -7.93 ps on the extracted wires. Its setup repair
  started at -57.4 ps on ``u_bank3/scan_en`` in the merged constraints and ended at +20.0 ps on its own estimate with
  10 buffers and 113 resized cells, and its hold repair took 546 endpoints, most of them scan inputs, from -7.9 to
  +10.0 ps with 5 buffers. Its route of every net ended with 0 violations (553,778 um), and the flow's final report
  then reads setup +0.96 ps (TNS 0) and hold -0.88 ps at FF, with one slew violation (375 ps at ``_50167_/A``,
  limit 320 ps) and no capacitance violation. The worst hold is again inside the top, from
  ``u_input.req_port_data[4]`` to ``u_input.g_request_place[0].stored[50]``, whose clock passes its place's clock
  gate. After the threshold-voltage step 25 input pins exceed 320 ps of slew on the extracted wires (the worst
  1,009.5 ps at ``u_bank3/inject_position[3]``).

  The second round (``make slice-eco ECO_INPUT=6_1_fill``) started from setup +0.96 ps and hold -0.88 ps on the
  extracted wires, resized 14 cells and added 13 hold buffers (148 endpoints), and routed every net again to 0
  violations (553,993 um). The flow's final report then reads setup +16.60 ps (TNS 0) and hold -1.91 ps at one
  endpoint, the same request place as before, with no slew or capacitance violation; after its threshold-voltage
  step 24 input pins still exceed 320 ps of slew (worst 1,030.3 ps at ``u_bank3/inject_position[3]``). The last
  round (``make slice-eco-fix``) added 10 hold buffers and 1 slew buffer and routed 180 nets again to 0
  violations, and the flow's final report then reads setup +16.54 ps and hold +6.14 ps, with no setup, hold, slew or
  capacitance violation. The sign-off run with ``--record``, the own checks and the flat reports have not run.

  A scratch run of the last round on the first round's result, with ``set_max_transition 320 [current_design]``
  ahead of its repair so that the partitions' input pins have a limit, found 16 slew violations and inserted 23
  buffers in 16 nets, but its detailed route stopped with DRT-1231 (no access point at
  ``g_result[1].u_queue.entry[595]/SE``, on a net that the round routes again as a neighbour's). The change is not
  committed.

Partitions (``signoff run --record`` of commit eae64cd on r26's layouts)
  Both give SIGNOFF PASS with the figures of r26, and only their bench figures and power move in
  ``runs/signoff.csv``::

    SIGNOFF PASS dir_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS dir_overflow: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  The bank's bench catches 26 of 30 drawn mutants (bar 26) and 20 of 20 control mutants, with the replacement case's
  new phase; the overflow's 29 of 30 and 20 of 20. Coverage: bank 100% of lines and 99.3% of branches, overflow 100%
  and 100%.
