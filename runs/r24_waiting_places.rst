Runs r24 and r25: the layout of the waiting places
==================================================

The RTL changed at all three levels after run r22d, which signed off the slice of commit 4f93053:

- the bank parks a lookup that waits for its vector in one of two waiting places, so that later lookups go on, and
  its results leave in lookup order through a 4-entry result order;
- the overflow port has four request places per bank (two before), each with one credit;
- the top's result queue has eight places per bank (six before), a request waits behind every earlier request for
  its line, busy or not, and a replacement voids the in-flight compare only for its request's line and victim line;
- the grow round trip is counted from the bank's request, and an allocation is sent only when nothing of its bank
  ahead of it in the overflow can delay its answer;
- the slice's shift mode times ``scan_en``.

So every level is laid out again. Both runs are ``make -j4 signoff`` from the checkout of their commit, with the
levels' pinned thread counts (bank 8, overflow 6, slice 8) and empty work folders for the bank and the slice.

r24 (commit 2f1afac)
  Started before the review of the waiting places. It was stopped after 1 h 48 min, when the review's grow
  round-trip fault (DR-27) changed the bank's RTL (commit 889cae0). The overflow partition, whose RTL did not change
  again, had been routed and finished, and its stages up to the route are current for r25. The figures are the
  flow's own reports (placement estimate, then global route):

  .. list-table::
     :header-rows: 1

     * - Level, stage
       - Setup WNS (ps)
       - Hold WNS (ps)
       - Cells
       - Cell area (um2)
       - Utilization
     * - ``dir_bank``, floorplan (synthesis)
       - +288.8
       - -20.4
       - 44,501
       - 6,112.6
       - 54.7%
     * - ``dir_bank``, placement
       - +23.5
       - -11.0
       - 46,526
       - 6,890.4
       - 58.3%
     * - ``dir_bank``, tree (after its repair, 40 ps setup margin)
       - +40.4
       - +9.7
       - 48,476
       - 7,260.9
       - 60.0%
     * - ``dir_bank``, global route
       - +38.9
       - +10.0
       - 55,715
       - 7,794.2
       - 62.5%
     * - ``dir_overflow``, global route
       - +28.6
       - +4.4
       - 20,782
       - 2,650.3
       - 49.5%
     * - ``dir_overflow``, detailed route
       - 
       - 
       - 
       - 
       - 0 violations
     * - ``dir_slice``, placement (on the partitions' placed views)
       - +32.9
       - -0.5
       - 45,120
       - 6,408.4
       - 75.4%
     * - ``dir_slice``, tree (after its repair)
       - -42.5
       - +9.9
       - 46,771
       - 6,712.8
       - 75.6%

  The bank's synthesis came to 44,501 cells, within its size bar of 66,000 (1.5 times the planned 44,000). Its
  cell area at global route is 7,794 um2, against 6,661 um2 in the signed-off bank of r20a after its ECO. The
  flow's report gives 54.7% utilization at the floorplan. On r25's placement of the same bank RTL with the grow
  fix, the floorplan check (``make bank-check``) passes its 26 items and reads 58.1% of the core with macros and
  taps (its window 48 to 60%), where the bank of r06 read 52.9%, so the bank now starts 5.2 points above the plan's
  53%.

r25 (commit 8f4d399)
  The same command on the final RTL, started at once after r24 was stopped. The stage keys kept the overflow
  partition's synthesis to route, and the bank and the slice were built again from synthesis. The command was stopped
  by the end of a working session during the bank's global route and the slice's global route, and started again in
  the same checkout and work folders: every stage whose key held was kept, and the bank's global route, its repair
  and the slice's route ran again from their start. The figures are the flow's reports and, for the overflow
  partition, its sign-off run:

  .. list-table::
     :header-rows: 1

     * - Level, stage
       - Setup WNS (ps)
       - Hold WNS (ps)
       - Cells
       - Notes
     * - ``dir_overflow``, sign-off (after its ECO stage)
       - +35.9 (SS)
       - +9.7 (FF)
       - 16,631 (synthesis)
       - SIGNOFF PASS, 27 checks passed, drc and lvs included
     * - ``dir_bank``, tree (after its repair)
       - +39.4
       - +9.9
       - 52,332
       - 
     * - ``dir_bank``, global route (after its repair)
       - +25.9
       - +10.0
       - 53,221
       - repair to a 40 ps margin took 72 minutes on 1,587 endpoints; 750 hold buffers
     * - ``dir_bank``, detailed route
       - 
       - 
       - 
       - 0 violations after 2 h 07 min, 348,800 um; M3 spacing held 1,666 of 4,320 violations after the second pass
     * - ``dir_bank``, ECO stage, on the extracted wires of the route
       - +8.5
       - +1.1
       - 53,937
       - 700 hold buffers to the 10 ps margin, every net routed again
     * - ``dir_bank``, after its ECO stage (the flow's final report)
       - -0.35
       - 
       - 
       - worst path ``s4_lookup[10]`` to ``u_vector_port.req_data[44]``; the new route ended with 0 violations
     * - ``dir_bank``, sign-off run with ``--record``
       - -0.351 (SS, 1 of 17,220 endpoints)
       - +1.5 (FF)
       - 44,516 (synthesis)
       - SIGNOFF FAIL: slack fails on the same path, 26 checks passed, drc and lvs included
     * - ``dir_slice``, placement (on the partitions' placed views)
       - -42.6
       - 
       - 
       - 
     * - ``dir_slice``, tree (after its repair)
       - -12.0
       - +9.7
       - 48,730
       - r24: -42.5
     * - ``dir_slice``, global route (after its repair)
       - -35.4
       - +3.9
       - 
       - 91 endpoints repaired, 33 hold buffers, no overflow
     * - ``dir_slice``, detailed route
       - 
       - 
       - 
       - 0 violations after 2 h 03 min, 663,722 um
     * - ``dir_slice``, first ECO round, on the views of the routed partitions and its extracted wires
       - -65.1
       - -25.3
       - 
       - stopped with EST-0104 before its repair

  The slice's worst path at placement runs inside the top, from the result queue of bank 0
  (``g_result[0].u_queue.snoop_allocated``) through 20 cells, six of them placement buffers, to
  ``u_output.snoop_data[58]``. The tree's repair took the slice from -52.0 ps (the tree stage's report, from before
  the repair) to -12.0 ps, so the placement figure did not carry forward. After the global route the worst endpoints
  are the in-flight compare's ``probe_busy`` and ``probe_void``, whose void now compares the request's line and the
  victim line, and the result queue of bank 1.

  The bank's miss is one path of 26 cells from the lookup register through the tag match and the vector port's send
  decision to its request register. It holds RVT cells (an ``XOR2x2_ASAP7_75t_R`` of 126 ps, ``OR4x1``, ``AND2x2``
  and ``AO21x1``), so a threshold-voltage swap needs no new route. The ECO stage found no setup violation at +8.5 ps
  on the extracted wires, and its route of every net again lost 8.9 ps, so the bank's ECO repair needs a setup margin
  as the slice's has (``ECO_SETUP_MARGIN`` of 20 ps).

  The run with ``--record`` wrote the failing bank's figures into the checkout that it ran in. They were not
  committed, so ``runs/signoff.csv`` keeps the signed-off bank's figures of r20a.

  Both partitions' sign-off runs were run with ``--record`` in a checkout of the current commit, on the same work
  folder, in place of those of the command, whose record check fails on figures that the RTL change moved (the
  overflow partition's run of the command passed every other check). ``runs/signoff.csv`` holds their figures.

The slice's first ECO round
  The round split one clock net, ``far_clock_3_net``, whose two sinks lie more than 40 um from its buffer
  (``FLW-0961``), and ``repair_design`` then stopped::

    [INFO FLW-0961] far_clock_3_net: 2 far sinks moved behind eco_clock_1
    [ERROR EST-0104] inconsistent parasitics state

  The split edits the netlist in the database after the estimates and the extracted wires have been loaded, and the
  estimator is not told. On a copy of the work folder, the split moved ahead of
  the estimates stops instead with ``EST-0005`` (no global route for the estimate), since the new net has none. The
  resizer's ``insert_buffer -load_pins`` after the estimates, tried the same way, passes the point of failure but
  crashes with SIGFPE in ``dpl::Opendp::pointOffMacro``, called from ``insertBufferPostProcess``, with and without
  ``-location``. The
  make command ended there, so the slice's later rounds, the sign-off runs of the command and the own checks did not
  run.

  In the mended ECO script (commit b0a5ce1) a leaf keeps its far sinks when none of its loads lies within reach of its
  driver, since a buffer beside that driver would drive the same wire one stage later. A split is made after the
  incremental route has begun and before the estimates, the router reads the first route's guides before it, and
  the split nets are estimated by placement once the extracted wires are read. The round was run again on a copy of
  the work folder (``make slice-eco-steps NUM_CORES=4``, so no stage key was written)::

    [INFO FLW-0960] far_clock_3_net: 2 far sinks and no load within reach, not split

  The split itself was tried on a scratch copy with ``ECO_CLOCK_REACH=20``: 126 leaves split, ``repair_design`` ran,
  and the incremental route gave every split net its guides. Without the guide read it stopped with ``EST-0005``,
  and without the estimate of the split nets the new nets had no wire capacitance.

  .. list-table::
     :header-rows: 1

     * - Point of the round
       - Setup WNS (ps)
       - Setup TNS (ps)
       - Hold WNS (ps)
       - Notes
     * - extracted wires, before repair
       - -65.1
       - -703.5
       - -25.3
       - 
     * - after repair, on its own timer
       - +20.1
       - 0
       - +8.4
       - 143 slew buffers; 39 setup buffers, 241 cells resized; no hold buffer (RSZ-0064)
     * - routed, flow's final report (extracted)
       - -1.07
       - -1.07
       - -15.5 (FF)
       - 1 setup and 36 hold endpoints, 0 router violations, 663,793 um

  The round took 2 h 53 min with 4 threads, 2 h 25 min of it in the detailed route (27,310 violations after the first
  pass). The worst hold path is inside the top: ``u_input.req_port_data[10]``, clocked at 240 ps, to
  ``u_input.g_request_place[2].stored[41]``, whose clock passes its place's clock gate and arrives at 339 ps (FF).
  The threshold-voltage step swapped 25 drivers and left 27 input pins over 320 ps of slew, the worst 856 ps at
  ``u_bank3/inject_position[4]``. The later rounds and the sign-off run were not run. The edit re-keys every level's
  ECO stage, so the partitions' ECO stages of r25 are no longer current either.

Not run
  The slice's later ECO rounds, its sign-off run, the own checks and the flat reports have not run on the current
  RTL, so the slice of the current RTL is not judged.
