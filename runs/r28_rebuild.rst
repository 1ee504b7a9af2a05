Run r28: every level rebuilt from empty work folders
====================================================

The machine's build folder was empty at the start of this run, so the databases of runs r26 and r27 were gone. Every
level was built again from a clean checkout of commit 44d0220, whose RTL, testbench, constraints and flow are those of
commit eae64cd (r27), with the steps of ``make signoff``, each level at its pinned thread count (bank 8, overflow 6,
slice 8). A script started the steps in the order of the Makefile's sign-off steps: both partitions through
placement, the slice placed on their placed views, both partitions' trees, the slice's tree and route on the views of
their trees, the partitions' route, fill, final report and ECO stage, the views of the routed partitions (``make
slice-parts``), the slice's three ECO rounds, then ``signoff run --record`` at every level and the own checks. The
bank's steps ran at nice 0 and the others at nice 10, so that the bank, whose two detailed routes are the longest
steps, kept its eight cores.

Times (UTC, from 22:21 on 2026-12-26)
  .. list-table::
     :header-rows: 1

     * - Step
       - Ended
       - Took
     * - ``dir_overflow`` through placement, tree, route and fill
       - 23:00
       - 39 min
     * - ``dir_bank`` through placement
       - 22:34
       - 12 min
     * - ``dir_slice`` through placement (on the placed views)
       - 22:49
       - 15 min
     * - ``dir_bank`` tree
       - 22:47
       - 13 min
     * - ``dir_overflow`` ECO stage
       - 23:56
       - 56 min
     * - ``dir_slice`` tree, global route and detailed route (57 min, 16.3 GB at its peak)
       - 23:59
       - 71 min
     * - ``dir_overflow`` sign-off run (``-j 3``)
       - 00:15
       - 19 min
     * - ``dir_bank`` route and fill, second start (detailed route 55 min, 21.6 GB at its peak)
       - 01:16
       - 69 min
     * - ``dir_bank`` ECO stage
       - 02:14
       - 59 min
     * - views of the routed partitions (``make slice-parts``)
       - 02:17
       - 2 min
     * - ``dir_bank`` sign-off run (``-j 4``)
       - 02:40
       - 26 min
     * - ``dir_slice`` first ECO round
       - 02:58
       - 41 min
     * - ``dir_slice`` second ECO round
       - 03:35
       - 37 min
     * - ``dir_slice`` last ECO round (``make slice-eco-fix``)
       - 03:55
       - 21 min
     * - own checks (beside the slice's sign-off run)
       - 04:19
       - 24 min
     * - ``dir_slice`` sign-off run (``-j 12``)
       - 04:33
       - 38 min

The bank's first route stage was killed by the kernel's out-of-memory handler at 23:52, 55 minutes into its detailed
route, at 80% of the route's fourth iteration (21.4 GB), while the slice's detailed route and the overflow partition's
ECO route ran beside it on the machine's 47 GB. Its route stage was started again alone at 00:07 (``make bank-finish``),
from the same tree. ``make -j4 signoff`` runs these three steps side by side too, so on this machine it can meet the
same limit; not mended.

Repeat of r26 and r27
  Every figure that both runs report is the same:

  - ``dir_overflow``: sign-off with ``--record`` (``signoff run signoff/dir_overflow.toml -j 3 --record``) gives
    SIGNOFF PASS, 27 checks passed, with setup +35.9 ps, hold +9.7 ps, 2,599.8 um2 of cells and 171,341 um of wire,
    and writes the figures that ``runs/signoff.csv`` held from r27 unchanged. Static drop 0.121% on VDD and 0.123% on
    VSS.
  - ``dir_bank``: tree +42.42 ps and +9.57 ps; on the extracted wires before its ECO stage +20.60 ps and +2.97 ps;
    the ECO added 5 buffers in 4 nets for slew and 741 hold buffers, as in r26, and after its route of every net the
    final report reads setup +2.73 ps with 351,171 um of wire (r27's sign-off: +2.7 ps, 351,172 um). Its detailed
    route ends at 350,368 um; r26's record gives 353,098 um there, a figure that no step of this run's logs shows.
  - ``dir_slice``: placement -245.95 ps (``scan_en`` in the merged constraints), tree -41.66 ps and +9.95 ps, global
    route after its repair -10.82 ps and +9.67 ps with 637,651 um, detailed route 0 violations and 553,558 um.
  - ``dir_bank`` sign-off with ``--record`` (``-j 4``): SIGNOFF PASS, 27 checks passed, setup +2.7 ps, hold +3.2 ps,
    7,792.4 um2 of cells, 351,172 um of wire, static drop 0.106% on VDD and 0.084% on VSS; ``runs/signoff.csv``
    unchanged.
  - ``dir_slice`` ECO rounds: the first read setup -34.57 ps and hold -7.93 ps on the extracted wires, inserted 35
    buffers in 25 nets for slew, 10 buffers for setup and 5 hold buffers (546 endpoints), and its route of every net
    ended with the flow's final report at setup +0.96 ps; the second at +16.60 ps (553,993 um); the last changed 11
    cells (10 hold buffers and 1 slew buffer) and routed 180 nets again, and the flow's final report reads setup
    +16.54 ps and hold +6.14 ps with no setup, hold, slew or capacitance violation.

Own checks
  ``make final-checks`` on the final databases: floorplan and scan checks pass at every level (bank 26 items, overflow
  26, slice 23: chain 20 of 6,990 flip-flops on ``core_clk``, chain 21 of 282 on ``ring_clk``, every scan flip-flop on a
  chain, no wire above M7), and the cell checks:

  .. list-table::
     :header-rows: 1

     * - Level
       - Cells
       - Area (um2)
       - Hold buffers
       - SLVT
     * - ``dir_bank``
       - 54,283
       - 7,792.4
       - 7,432, 6.95% of the area
       - 12.77%
     * - ``dir_overflow``
       - 18,933
       - 2,599.8
       - 1,608, 4.51%
       - 24.36%
     * - ``dir_slice`` (top)
       - 40,619
       - 6,616.2
       - 4,370, 4.82%
       - 16.11%

  ``make scan-sim``: all 22 chains of the slice and the four of each partition shift at their stitched lengths and
  polarities (bank chains of 2,077 and 2,078 flip-flops, overflow 628 and 629, top 6,990 and 282). ``make reset-sim``:
  0 unknown bits in 800 samples. ``make cdc-sim``: 1,053 reads over 4 seeds, 0 failures.

  ``make flat-timing`` passes with 0 failing endpoints: setup +5.0 ps at SS inside bank 0 (``match_frame[397]`` to
  ``u_vector_port.req_data[34]``, +2.7 ps in the bank's own sign-off), hold +1.2 ps at FF from
  ``u_config.bank_inject_double[1]`` to ``u_bank1/inject_double_q``. r22d's miss of 1.9 ps is gone, and its row leaves
  ``signoff/pending``.

  ``make flat-clocks`` fails one check of 17 at each corner, the skew across the slice: 122.5 ps at SS and 107.1 ps
  at FF against 100 ps. At SS (mid of early and late arrival) the top's 6,990 registers arrive at 398.1 to 467.1 ps,
  the banks' sinks at 442.3 to 520.7 ps and the overflow's at 446.7 to 520.5 ps, so the top is about 45 ps early
  against the partitions, where r22d's balance put it 20 ps late by the views. Insertion 558.5 ps (595), bank pins
  219.0 to 226.7 ps (275), inside the banks 302.3 to 303.2 ps (320), overflow 247.9 ps inside (260) and 273.7 ps to
  its pin (345), skew in each level 69.0 to 73.7 ps (80). The tree stage put the top's register tree behind 4
  delay stages at a mean late arrival of 514.4 ps once trimmed, for a target of 518.4 ps (the partitions' registers
  by their views plus 20 ps); routed, the top's registers arrive at a mean of 465.1 ps late, 49 ps earlier than that
  estimate, and the partitions' at 493.0 to 511.7 ps. The partitions' views are not the cause: the bank's view
  written from its tree database (a scratch run, not committed) gives clock tree paths of 229.7 to 299.5 ps, the
  routed bank's 227.2 to 302.7 ps. The top's own tree is estimated 49 ps slow at the tree stage; why was not found.

Slice sign-off (``signoff run signoff/dir_slice.toml -j 12 --record``, 03:55 to 04:33)
  ::

    SIGNOFF FAIL dir_slice (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/shift/SS: -0.20416 ns (at least 0), scan_en to u_bank3/scan_en; 1 of 22996 endpoints miss, by 0.2042 ns in all

  Every other check passes: drc (38 min) and lvs, electrical, clocks, crossings, equiv, rtl, gatesim, levels (both
  partitions' runs PASS), goals, bench, coverage, mutants (27 of 30 and 16 of 20; survivors 9, 16, 30, 90, 94, 96,
  97), ir (0.42% on VDD, 0.41% on VSS). Worst slack of the other modes and corners: setup +16.5 ps in func at SS,
  hold +5.1 ps in func and +4.9 ps in shift at FF. The run wrote its figures to ``runs/signoff.csv`` (power 116.84
  mW, 6,616.2 um2 of the top's cells, 554,022 um of wire, 33,830 cells from synthesis).

  The failing path starts at the port with the shift mode's 5 ns input delay after ``core_clk``'s mean arrival
  (464.0 ps), runs through 55 buffers in series across the strip (BUFx16f and BUFx24 stages, each driving 5 to 54
  scan enables, 2.98 ns in all) and reaches ``u_bank3/scan_en`` at 8,442.7 ps, against 8,238.5 ps required by the
  10 ns bound, the bank pin's clock and its 1,919.6 ps setup in the bank's view. A scratch timing of the same database
  in the flow's own constraints (``scratch_scanen``, not committed) launches that delay from ``ring_clk``'s mean
  arrival (141.7 ps) and reads +118.1 ps: the merged capture and shift constraints
  (``flow/constraints/dir_slice.func.sdc`` with ``FLOW_MERGED_MODES``) give ``scan_en`` 5 ns against ``ring_clk``
  and only 450 ps against ``core_clk`` with an 8-cycle multicycle, so no repair saw the shift-mode budget.

After the run
  Commit 7bf2048 gives ``scan_en`` the shift mode's 5 ns after ``core_clk``'s arrival in the flow's merged
  constraints. A scratch timing of r28's final database with those constraints, read after the clocks were propagated
  (not committed), reads -204.0 ps at ``u_bank3/scan_en``, where the constraints of commit 44d0220 read +118.1 ps.

  A slice build of commit bbe7416 (run r29) was started at 04:36 on r28's partitions, in a build folder of its own.
  Its placement read -245.95 ps and its tree stage -41.66 ps and +9.95 ps after repair, r28's figures to the digit:
  so the change acted neither in placement, where both clocks are ideal and their mean arrival is 0, nor in the tree
  stage's repair. Which step first reads the constraints with propagated clocks, as the scratch timing above did, was
  not traced. Its route had not ended when this record was written.

What it decided The build repeats from empty work folders to the last reported digit at the pinned thread counts, and
the layout of the current RTL is now judged: it is not signed off, on two items, both listed in ``signoff/pending``. The
``scan_en`` miss needs the flow's merged constraints to launch the shift delay from ``core_clk``'s arrival too, which
keys the slice's synthesis, and a distribution of ``scan_en`` that reaches the partition pins in time; the skew across
the slice needs the top's tree balanced against the routed partitions. Both mean a new slice build. The hand-off views
were written from these databases (``make handoff``, 1.5 min) and the layout picture from the slice's GDS.
