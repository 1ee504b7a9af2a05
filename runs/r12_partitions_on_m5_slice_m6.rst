Partitions again, on M2 to M5; the slice routed over them on M6
=================================================================

Both partitions were built again from synthesis with the committed flow, and the slice from its floorplan, with the
partitions' views of run r09. Threads: bank 5, overflow 3, slice 7, side by side.

Changes and their reasons
  - Victim list (RTL): each entry's registers in a generate block of their own. In r09 synthesis named the second
    entry's registers as bits of the first, and the sign-off ``rtl`` check failed on 410 registers. With the change
    it passes 7 of 7 items (265 s, on the new netlist).
  - Partitions route their signals on M2 to M5; M6 holds only their supply straps. The slice's abstracts of the
    partitions (``flow/common/partition_abstract.tcl``) obstruct M1 to M5 over the outline and list the partition's
    own M6 shapes, and the slice's M6 obstruction over the partition row goes once its grid is built
    (``flow/dir_slice/slice_pdn_post.tcl``). The routed partitions of r09 used 2% of their M6. The abstract script
    stops with an error on a partition without M6 shapes; it did so on the overflow's floorplan before its grid.
  - Far clock flops: after the tree, a flop more than 40 um from its leaf driver moves to a buffer of its own at the
    centre of the far flops, driven from the level above (``flow/common/cts_post.tcl``). In r09 a leaf of one
    clock gate drove two flops 82 um away (107.8 ps of clock slew at TT against 60). In this run the tree left no
    such flop in either partition, and the rule moved none.
  - Bank repair: ``SETUP_SLACK_MARGIN = 40`` and ``SLEW_MARGIN = 15``. In r09 placement parasitics read setup 113 ps
    better than global routing did on the write-queue paths (+0.6 ps after the tree, -112.9 ps at global route),
    repair after global routing stopped at -17.4 ps, and 62 pins ended at 0.337 ns of slew against 0.32.
  - ECO (``flow/common/eco.tcl``): every signal net loses its wires and is routed again from a new global route of
    the repaired placement, in place of r11's incremental route of the touched nets, which diverged.

Bank
  After the tree +41.0 ps (placement parasitics, 40 ps margin), hold +9.87 ps. After global routing and its repair
  +32.3 ps (r09: -17.4 ps); the repair took 31 minutes. Global routing: no overflow, M5 at 30.6% (r09: M6 2.0%, M5
  26.9%). Detailed route: 20,309 violations after the first iteration, 4,314 and 3,787 after the next two.

Overflow
  After the tree +94.9 ps, hold +9.81 ps; global routing without overflow; detailed route 0 violations (54 minutes on
  3 threads). The flow's final report read setup +86.6 ps. The first ``signoff run`` on it (r12b) failed on hold
  only: scan_in[3] to the first flop of chain 3, -7.0 ps at SS and -10.9 ps at FF. The port's hold budget
  starts at the mean arrival of the register tree (126.5 ps at FF), and that flop's gated branch is clocked at
  141.7 ps; the flow's estimate had it at -3.9 ps, under the 10 ps margin. The clock slew row of r09 no longer
  fails. The ECO stage (``make overflow-eco``) then repaired hold to +10.0 ps with extracted parasitics, and its
  full route of 16,280 nets reached 0 violations after four iterations (7,158, 1,471, 10, 10, 0), in 51 minutes on
  3 threads; the final report read setup +86.05 ps. Sign-off then passed hold (+0.9 ps) and failed one slew: the
  input of scan_out[2]'s port buffer at 0.3209 ns against 0.32. The last flop of chain 2 (SDFHx1) drives its own
  loads and 116 um of wire to that buffer. A second ECO with repair 15% under the limit (r12c, 52 minutes) inserted
  one buffer on another net and did not see this one, which sign-off read at 0.3234 ns; it stays open. The ECO's hold
  repair used 51 HB4xp67 delay cells, which the flow's list of cells not to use bars, because ``eco.tcl`` does not
  apply that list; they routed clean and sign-off passed them.

Slice: global routing
  M6 over the partition row doubled the top's M6 resources in global routing (548,427 to 1,154,082 after
  derating), and the top's M7 rose from 572,937 to 1,480,030. The overflow stayed where it was::

     r10  M6  548427  259767  47.37%   20 / 0 / 49843
     r12  M6 1154082  261945  22.70%   19 / 0 / 47922

  The congestion report lists 362 cells (r10: 334), all in the strip between x = 180 and 250 um, beside the west
  edge of the overflow partition. The guides of the 2,232 nets that cross the strip at x = 220 um were counted by
  layer: 846 on M2, 780 on M4, 771 on M6, and 21 nets took M6 over the row. Of these nets, 254 are the vector ports
  of ``u_bank0`` and ``u_bank1`` to ``u_overflow`` (partition pin to partition pin), and the rest are the top's own
  logic around the centre (about 360 nets of unnamed cells and 220 of the in-flight table in the largest groups).
  The global router keeps each net near its bounding box, which lies in the strip, so the row's M6 stays unused.
  A second global route with 30 congestion iterations in place of 2 restarted its iterations each time it took a
  clock net's non-default rule off, and was stopped after 36 iterations in 25 minutes.

  The next step is to put each partition's vector port pins on the edge that faces the overflow, with banks 2 and 3
  placed mirrored, so that those wires have their bounding boxes in the row and route there on M6.

Slice: detailed route
  The route went on with the congestion, capped at iteration 3 as in r10: 59,545 violations after the first
  iteration (r10: 63,747), 9,675 after the second (10,519) and 7,463 after the third (8,186).
  The route took 2 h 14 min on 7 threads. The slice was finished (fill, report, GDS) with the bank of r12a and the
  overflow after its first ECO in ``build/slice_parts``.

Slice: sign-off (r12d)
  ``signoff run`` in full. The slice's own misses, each now a row of ``signoff/pending``:

  .. list-table::
     :header-rows: 1

     * - Check
       - Result
     * - slack
       - setup at SS -257.5 ps at 887 of 13,823 endpoints (u_bank0/result_snoop_valid to u_output.snoop_data[86]);
         hold at FF -38.0 ps at 392 endpoints (scan_in[1] to u_bank0/scan_in[1]); shift mode: -4.12 ns setup from
         ring_rst_n into u_config's ring reset synchronizer
     * - electrical
       - 408 pins over the 0.32 ns slew limit at SS, worst 0.479 ns at the result queue's scan enables
     * - clocks
       - clock slew 103.4 ps at TT against 60 at 6 flops
     * - routing, lvs
       - 422 violations of the detailed route, 37 shorts
     * - crossings, structure
       - no entries yet in this run; the entries committed after it pass structure and 9 of 10 crossings items (chain
         21 ends on a synchronizer's first stage)
     * - macros
       - the partitions' M6 obstructions differ from those the slice was routed with (a subset)
     * - size
       - 33,505 cells, buffers and ties aside, against 33,000

  The flow's final report gives the cause of the setup miss: the trunk's last stage drives five branches over 64 fF,
  and its wire to the first branch stage of ``u_bank0`` has 47.7 ps of delay and 147 ps of slew after routing, so the
  bank's clock pin is reached at 359 ps against its 285 ps budget, and the path from the bank's result outputs
  through the top's logic misses. Static IR drop passed (0.43% VDD, 0.49% VSS), as did power, grid, equivalence,
  the bench, gate-level simulation, coverage and mutants.

The project's own checks on r12
  ``make final-checks`` passed at every level (hold buffers bank 8.11%, overflow 3.94%, slice 4.38%; SLVT 13.45%,
  26.41% and 13.61%). ``make scan-sim`` shifted all 22 chains flat, and ``make reset-sim`` found 0 unknown bits in 800
  samples. ``make flat-timing`` read setup -260.9 ps at SS (907 endpoints) and hold -35.4 ps at FF (1,050 endpoints).
  ``make flat-clocks`` failed 10 of 17 checks at SS and 1 at FF::

     partition latency, u_bank0                          332.5      310.0  FAIL
     top latency to the u_bank0 clock pin                352.2      285.0  FAIL
     partition latency, u_overflow                       228.2      260.0  PASS
     top latency to the u_overflow clock pin             309.2      355.0  PASS
     insertion, late arrival                             714.9      595.0  FAIL
     skew across the slice                               186.9      100.0  FAIL

  The bank's own tree is now 332.5 ps at SS flat (229 to 309 ps in r09's views), so the bank's budget of 310 ps is
  missed inside the partition as well as on the trunk.

Verdicts
  - Overflow after both ECOs, recorded: SIGNOFF OPEN, 26 passed, open only the listed slew.
  - Bank (r12a), recorded: SIGNOFF OPEN, 26 passed, open only the listed output hold. Its first run had failed on the
    stale rows of r09 (electrical and rtl now pass) and on the figures recorded in r09.
  - Slice: SIGNOFF FAIL in its first run (structure, crossings, macros, routing, drc, lvs, slack, clocks, electrical,
    levels, record; size open). DRC ran on 271 of 1,352 windows and found 45 markers in four rules on M4 and V4 in the
    congested strip. Run again with the crossing and constant-output entries and a row of ``signoff/pending`` for each
    miss, and recorded: SIGNOFF OPEN, 19 passed, open size, crossings, macros, routing, drc, lvs, slack, clocks,
    electrical and levels, with the same figures. The levels check read the bank's first r12 run (FAIL on its stale
    rows) rather than its recorded run (OPEN).

Not done in this run
  - The slice was not repaired after global routing, and its detailed route stopped at its cap with 422 violations.
  - The bank's ECO for its output hold (``make bank-eco``, 6 threads) repaired 606 hold endpoints with 488 buffers and
    began its full route (19,949 violations after the first iteration), but the kernel stopped it out of memory
    (OpenROAD at 19.7 GB) in the second iteration, while the slice's sign-off shared the machine. The bank of r12a
    stands.
  - ``make signoff`` was not run from a clean checkout.
