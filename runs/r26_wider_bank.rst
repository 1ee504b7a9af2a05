Run r26: the wider bank and the request buffer read in any order
===============================================================

Two changes since run r25 touch what the layout is built from:

- the bank's outline grows from 106.704 to 116.208 um, so that it starts at 53% utilization again (r25 placed it at
  58.1%), and the slice from 511.92 to 549.936 um at the same height;
- the top's request buffer has 8 places read in any order, a request that waits for its bank is passed by requests
  for other banks, and a request whose line is in a bank pipeline when it arrives waits in the buffer (commits
  575137c and ec063b4).

The overflow partition's RTL did not change, but the ECO script did (commit b0a5ce1, the far clock sink split), so
its ECO stage and its sign-off run again. The levels keep their pinned thread counts (bank 8, overflow 6, slice 8).

Floorplan
  The floorplan check used to read utilization on the placed database with a window of 48 to 60%, so it passed the
  bank of r25. It now reads the floorplan database (cells after the scan swap, taps and SRAMs, before any repair
  buffer), and fails unless no width a step of 0.432 um wider or narrower comes closer to 53%. A first try at
  117.072 um, sized with r25's placed cell area, started at 52.68% and placed at 53.36%, since placement added 165
  um2 of buffers where r25's added 72. The check fails it::

    FAIL utilization: 52.68% at the floorplan, 52.48% a width step wider, 52.87% narrower (target 53%, pins need 41.040 um)

  At 116.208 um (commit ebc45f9) it passes, with 26 items::

    PASS utilization: 53.07% at the floorplan, 52.87% a width step wider, 53.27% narrower (target 53%, pins need 41.040 um)

  The bank of r25 fails it too (58.09%), and the overflow partition, whose width its pins set, passes at 47.2%.

Bank (``make bank-finish`` of commit ebc45f9, then ``make bank-eco`` of commit 4688306)
  .. list-table::
     :header-rows: 1

     * - Stage
       - r25, 106.704 um
       - r26, 116.208 um
     * - placement, setup WNS (ideal clocks)
       - 
       - -34.7 ps
     * - tree, after repair (setup, hold)
       - 
       - +42.4 ps, +9.6 ps
     * - global route repair
       - 72 min, 1,587 endpoints
       - 9.5 min
     * - global route, setup WNS, overflow
       - +25.9 ps, 0
       - +39.6 ps, 0
     * - detailed route
       - 2 h 07 min, 348,800 um, 0 violations
       - 2 h 00 min, 353,098 um, 0 violations
     * - extracted wires before the ECO (setup, hold)
       - +8.5 ps, +1.1 ps
       - +20.6 ps, +3.0 ps
     * - ECO repair
       - 700 hold buffers
       - 5 slew buffers, 741 hold buffers, 2,523 nets touched

  The bank's ECO now aims 15 ps above zero in setup (``ECO_SETUP_MARGIN``), since r25's route of every net lost 8.9
  ps. On the wider bank setup on the extracted wires is above that margin, so the repair had no setup path to mend.
  Its route of every net again ended with 0 violations, and the flow's final report read setup +2.7 ps, so the new
  route lost 17.9 ps. The threshold-voltage step left no pin over 320 ps of slew (worst 271.5 ps). Sign-off with
  ``--record`` (commit 4688306)::

    SIGNOFF PASS dir_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  with setup +2.7 ps at SS, hold +3.2 ps at FF, 43,201 timed endpoints, 7,792.4 um2 of cells and 351,170 um of
  wire.

Slice trials
  The slice was placed and given its tree on the views of r26's placed and tree-built bank, first with the RTL of
  commit 31e8139 (the buffer read in any order, without the arrival compare). Placement read setup -744.5 ps, on
  ``scan_en`` to ``u_bank3/scan_en`` in the merged capture and shift constraints: the placer's repair had buffered
  ``scan_en`` as a chain of about 60 BUFx16f stages across the strip, each driving 14 to 26 scan enables, 3.7 ns in
  all against the 3 ns that the shift budget leaves beside the bank pin's 1.93 ns setup. The tree stage's report,
  written before the tree script's own repair, read +17.95 ps as its worst setup slack, with ``scan_en`` at the latest
  ring flip-flop at 5,832 ps. After that repair setup read -20.8 ps and hold +9.9 ps in the flow's estimate, against
  -12.0 ps and +9.7 ps in r25. The reports of this trial were overwritten by the second one.

  A second trial with the RTL of commit 6eaec2d (the arrival compare) placed at -721.2 ps on the same ``scan_en``
  path. After the tree it was routed globally with no overflow (699,645 um). Before the global route's repair setup
  read -71.1 ps and hold +4.4 ps, after it -30.2 ps and +9.6 ps (r25: -35.4 ps and +3.9 ps). Its detailed route was
  stopped, since the request path's RTL changed again and the bank's ECO needed the cores.

Overflow partition (``make overflow-eco`` and ``signoff run --record`` of commit 4688306)
  The far-sink mend splits no net of the overflow partition, so its ECO stage, run again because the script changed,
  gave the figures of r25 to the last digit: setup +29.5 ps and hold +4.1 ps on the extracted wires, 60 hold
  buffers, every net routed again, and at sign-off setup +35.9 ps, hold +9.7 ps and 2,599.85 um2 of cells. Sign-off
  gives SIGNOFF PASS with 27 checks passed, drc and lvs included::

    SIGNOFF PASS dir_overflow: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  Only its bench figures moved in ``runs/signoff.csv``, to those of that commit's testbench.

Not run
  The slice's layout on the final RTL, its ECO rounds and sign-off, and the own checks. The slice of the final RTL was
  placed and given its tree at the end of the session (setup -41.3 ps, hold +9.6 ps after the tree's repair, and -40.1
  ps and +10.0 ps after the global route's repair), and its detailed route did not finish.
