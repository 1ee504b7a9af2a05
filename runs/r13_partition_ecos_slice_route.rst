Partition ECOs, and the slice routed on the partitions' own abstracts
======================================================================

The bank's ECO stage ran alone this time, and the ECO stage got a second step that repairs slew by threshold voltage
on the routed wires. The slice was built again from synthesis with the change of DR-24, the partitions' abstracts of
run r12, a new clock trunk, and repair after global routing. Threads: bank ECO 8, overflow 3, slice 6.

RTL change
  ``dir_slice`` sends the ring node a copy of the core reset that stays high for 32 core cycles after the reset
  (DR-24 of the design review). The bench's ``core_reset`` run now ends with resets of exactly 4 core cycles at each
  core edge of a ring cycle; on the RTL before the change it fails with no ``req_credit`` within 600 cycles of a
  reset, and after it all twelve runs pass.

Bank ECO (r13a)
  ``make bank-eco`` on the routed bank of r12a, with nothing else on the machine but the slice's experiments. With
  the routed wires extracted it read setup +22.91 ps and hold -6.04 ps, and its repair inserted 488 hold buffers
  (HB4xp67) at 606 endpoints and 3 buffers on 2 slew nets. The new route of all 47,180 signal nets went from 19,949
  violations after its first iteration to 4,327, 3,762, 131, 6, 1, 1 and 0, in 60 minutes with a peak of 20.5 GB. In
  r12 the same stage was killed by the kernel at 19.7 GB while the slice's sign-off shared the machine. The final
  report read setup +25.21 ps and no hold violation. ``eco_vt.tcl`` then swapped one BUFx2 to SLVT (273.6 ps against
  272 ps, 15% under the limit). Hold buffers are now 8.79% of the cell area, SLVT 13.31% (``make bank-cells``).

Overflow ECO step (r13b)
  The open slew of r12c (0.3234 ns at scan_out[2]'s port buffer) came from the last flop of scan chain 2, an LVT
  SDFHx1, which drives three loads and 116 um of wire to the buffer. Its SLVT twin reads 0.283 ns there with the
  sign-off parasitics, and the hold of its paths at FF stays at +54.8 ps (from +60.8). The new step
  (``flow/common/eco_vt.tcl``) swaps such drivers on the routed database, where the twin's identical outline needs no
  new routing. It swapped that flop and one AO21 (297.9 ps).

  The first version wrote the database from the session in which it had extracted the wires. Sign-off then failed on
  routing, DRC and LVS (7,596 M2 minimum-area markers, 122 M2 corner spacings, two wires missing from the GDS): the
  extraction reorders each net's wire in the database, and the written copy had lost the detailed router's patches.
  The step now finds the drivers in one session and swaps them in another that never extracts. The overflow then
  passed every check: SIGNOFF PASS, 27 passed (recorded).

Slice: the congestion of r12 (r13c)
  r12's database was taken from its tree through a global route with the clock nets' non-default rules taken off and
  50 congestion iterations in place of 2. It took 54 minutes and still overflowed (M6 41,767 of 41,958). The guides
  that cross x = 215 um, beside the overflow partition, were counted by layer: 1,372 on M2, 976 on M4 and 775 on M6 in
  the strip, and 43 on M6 over the partition row. With gcells of 0.54 um, the router's search for a net stays within a
  few microns of its bounding box, so the nets of the strip never reach the row's M6.

Slice: run r13d
  The slice was built again from synthesis: the RTL of DR-24, the abstracts of the partitions of r12 (M6 straps only),
  the stitching fix of the chain ends, the new trunk and repair after global routing. Synthesis gave 35,472 cells
  (r12: 37,191), and placement 37,831 instances with 448,060 um of half-perimeter wire (r12: 39,806 and 483,444).

  Trunk: each partition's branch now starts at a BUFx24 of its own at the centre, and delay stages line up the
  partitions' register arrivals as measured after placement. After the tree, with placement parasitics, the banks'
  pins are reached at 319.6 to 335.2 ps (r12: 288.5 to 319.2 ps, unbalanced), the overflow's at 432.9 ps behind 10
  delay stages, and the five branch heads see 66 to 67 ps of input slew, where r12's first branch stages saw 60 ps at
  this estimate and 147 ps routed. The partitions' registers come out at 631.2 ps on the mean of the views'
  insertion, and the insertion limit of 595 ps stays out of reach.

  Global route: no overflow, in 3 minutes (651,942 um). The repair then inserted 76 buffers on 52 slew nets, 7 for
  setup and 570 hold buffers, and took setup from -161.2 ps to +0.47 ps and hold from -20.2 ps to +9.75 ps, still
  without overflow::

     r12  M6 1154082  261945  22.70%   19 / 0 / 47922
     r13  M6 1198867  206755  17.25%    0 / 0 / 0

  Which of the two differences cleared the strip was not separated by a run: r12's database carried the
  obstructions of the r09 abstracts, which held the partitions' own M6 signal wires of r09, and its placement had
  5% more instances and 8% more wire.

  Detailed route, no longer capped: 21,073 violations after the first iteration (r12: 59,545), then 4,718, 212, 6 and
  0, in 52 minutes on 6 threads (14.8 GB). The partitions' views were then taken again from their final databases
  (``make slice-parts``; the abstracts came out identical) and the slice finished with them.

  The flow's final report read setup -86.95 ps at 109 endpoints and hold -21.7 ps. Setup was lost in the trunk. Its
  third stage reaches the five branch heads over a wire that the router took up to the strip's north edge on M4 and
  M5 (116 um for 64 um of distance), with 47.4 ps of delay and 144 ps of slew at the heads. u_bank0's clock pin is
  reached at 385 ps routed against 324 ps after the tree, and the paths from the banks' result outputs through the
  top's logic miss by up to 87 ps.

Slice ECO (r13e), not kept
  ``make slice-eco`` repaired setup to +0.97 ps and hold to +10.0 ps with the routed wires extracted, and its new route
  reached 0 violations in about 35 minutes on 10 threads. The final report then read setup -295.7 ps at 218 endpoints
  and 56 slew violations: ``repair_design`` had repeated long wires with HB1xp67 delay cells, two of them on the path
  to scan_out[3] with 478 and 508 ps of slew. ``eco.tcl`` did not apply the flow's list of cells not to use, which
  bars them. The routed slice from before the ECO was put back for sign-off, and ``eco.tcl`` now sets the list before
  its repair. The partitions' ECOs above ran before that change: the bank's 488 and the overflow's 51 HB4xp67 hold
  cells stand in their signed-off layouts, and a rebuild gives other hold buffers.

Slice ECO with the list (r13f), not kept
  The ECO ran again on the routed slice of r13d, in a work folder of its own, with the list set. Its repair reached
  setup +0.46 ps and hold +10.0 ps with the routed wires extracted (65 slew buffers, 552 hold buffers), and the new route
  reached 0 violations in 50 minutes on 6 threads. The final report then read setup -106.5 ps at 116 endpoints, 27 hold
  and 48 slew violations (the worst 0.450 ns at the D pins of the result queue's entries), so the new route undid the
  repair, as in r13e. The SLVT swap step counted 290 pins over the limit in its own session where the final report
  counts 48; that difference was not looked into. Neither ECO is kept: the slice stands as routed in r13d. An ECO that
  keeps the routed wires and routes only the touched nets again, on the guides of the first route, is the next thing
  to try, with the trunk routed first.

Slice sign-off (r13d, before the ECO)
  ``signoff run`` in full on the routed slice with the final partition views, ``-j 8``. Everything that r12 failed on
  passes except slack and electrical: size, crossings (chain 21 no longer ends on a synchronizer's first stage),
  macros, routing, LVS, DRC (0 violations; the deck took 46 minutes), clocks and levels (both partitions signed off on
  the same GDS). Static IR drop is 0.49% on VDD and 0.86% on VSS, the worst at the clock branch heads. The verdict is
  SIGNOFF OPEN, 27 passed (recorded). The two open checks, now rows of ``signoff/pending``::

     setup/func/SS   -86.9 ps at 109 of 13,835 endpoints, u_bank0/result_snoop_valid to u_output.snoop_data[81]
     hold/func/FF    -21.4 ps at 171 endpoints, mostly scan inputs of the top's registers
     slew/func/SS    37 pins over 0.32 ns, worst 0.389 ns on the net from u_bank0's result_snoop_valid

  The shift mode's setup and hold from the reset pins, open in r12, pass with the new constraints.

The project's own checks on r13 (partitions r13a and r13b, slice r13d)
  ``make final-checks``: every level passes (hold buffers bank 8.79%, overflow 3.94%, slice 4.95%; SLVT 13.31%,
  26.42% and 14.18%). ``make scan-sim``: 22 of 22 chains shift. ``make reset-sim``: 0 unknown bits in 800 samples.
  ``make flat-timing``: setup -91.3 ps at SS (117 endpoints), hold -21.6 ps at FF (207 endpoints). ``make flat-clocks``
  fails 11 of 17 checks at SS and 2 at FF::

     partition latency, u_bank0                  316.8   310.0  FAIL   (r12: 332.5)
     top latency to the u_bank0 clock pin        370.2   285.0  FAIL   (r12: 352.2)
     top latency to the u_overflow clock pin     438.0   355.0  FAIL   (r12: 309.2)
     insertion, late arrival                     724.2   595.0  FAIL   (r12: 714.9)
     skew across the slice                       108.6   100.0  FAIL   (r12: 186.9)
     skew across the slice, FF                   126.8   100.0  FAIL   (r12: 164.8)

  The measured balance took the skew across the slice from 186.9 to 108.6 ps. The overflow's pin now comes late by
  design (its tree is 90 ps shorter than the banks'), so its budget row fails with the banks'.

Not run or left open
  - ``make signoff`` from a clean checkout was not run; each stage above was run on its own.
  - The trunk's routed wires: the next step is to route the trunk and branch nets first, on M6 and M7 with a wide
    rule, so that the router cannot detour them through the crowded middle of the strip.
  - The bank's own tree (316.8 ps against 310) and the insertion limit.
