Run r19: the slice's second and third ECO rounds
================================================

The routed slice of r18b still missed setup by 55.5 ps at sign-off, where the ECO's repair had reported -1.9 ps. This run
compared the repair's estimates with the extraction of r18b, scaled the estimates to match, and ran further ECO
rounds on the result (``ECO_INPUT=6_1_fill``, 12 threads): r19a with the flow of commit c5a15b8 and r19b with
that of commit 9ac1131.

Estimates against extraction (``make slice-eco-estimate``)
  The new target times the routed slice twice, on the repair's estimate and on the extracted parasitics, and
  ``scripts/eco_estimate_check.py`` compares the wire capacitance of every net and the worst paths. On r18b the
  estimate by global route agrees with the extraction over all nets (ratio 1.012) and, on the 400 worst paths, in
  the sum of their wire delays (ratio 1.000) and cell delays (0.974). The paths that fail are the exception, because the repair stopped where the
  estimate said they were fixed::

                                           route estimate   scaled 1.16   placement, scaled 1.16   scaled 1.36
     failing paths' nets over 5 fF         1.162            0.997         1.171                    0.996
     tag[2] endpoint, extracted -55.5 ps   +45.7 ps         -26.0 ps      +11.6 ps                 -67.1 ps

  The ratio is extracted over estimated wire capacitance (ratio of sums). The repair now reads the layers'
  capacitance scaled by ``ECO_WIRE_CAP_SCALE = 1.16`` for the estimate by global route (first round) and by
  ``ECO_PLACEMENT_CAP_SCALE = 1.36`` for the estimate by placement (later rounds). A second round by global route
  stopped with RSZ-0074: 46 nets of r18b have a pin outside their guides (EST-0026). Giving them new guides by an
  incremental route of those nets did not mend them, so later rounds keep the estimate by placement.

Second round (r19a)
  The repair started from -55.5 ps on the extracted wires and stopped at -18.6 ps on its estimate (100 buffers,
  496 cells resized, 344 of them to a faster Vt, 3 cloned, 29 hold buffers), touching 1,113 nets. Detailed route:
  23,412, 5,509, 4,316, 306, 40, 4, 4 and 0 violations in 56 minutes, 609,320 um. Five drivers were then swapped to
  SLVT for slew. The flow's final report read -12.56 ps (TNS -21.88 ps).

  A full sign-off run was started with ``--record`` and stopped after 24 checks to make room for the third round.
  Every check that had finished passed except these::

     slack        setup/func/SS -12.6 ps at 4 of 13,963 endpoints (u_bank1/result_valid to
                  u_output.snoop_data[61]), hold/func/FF and hold/shift/FF -0.2 ps at 1 endpoint
     electrical   every item passes; the check fails because the pending row dir_slice:electrical has nothing left
                  under it

  Flat timing (``make flat-timing``, r16 partitions): setup -16.2 ps at 5 endpoints (TNS -27.7 ps), hold -0.2 ps at
  2. Flat clocks at SS: insertion 656.2 ps against 595, skew across the slice 92.0 ps.

Bank clock delay stages
  The worst path left in r19a launches from bank 1, whose clock pin sees 322.5 ps (SS, late) against 304.3 ps at
  banks 0 and 3; bank 2 sees 321.4 ps. The tree counted its delay stages ahead of banks 1 and 2 from estimates.
  Taking out one stage of each, in a timing session of the routed r19a (extracted wires, the two changed nets on
  estimates, hold at the flow's fast corner), gave::

                          bank 1 pin   bank 2 pin   setup (WNS, TNS)      snoop_data[61]   hold (WNS)
     as routed            322.5 ps     321.4 ps     -12.56 ps, -21.88     -12.56 ps        -1.37 ps
     one stage less       302.1 ps     300.9 ps     -6.67 ps, -14.60      -5.28 ps         -1.37 ps

  Paths into banks 1 and 2 keep over 300 ps of setup slack. The ECO stage now removes the stages named in
  ``ECO_REMOVE_CLOCK_BUFFERS`` before its repair, and the slice names ``clock_u_bank1_delay_1`` and
  ``clock_u_bank2_delay_1``.

Third round (r19b)
  The third round removed the two stages and repaired from -6.7 ps, but its repair read -26.9 ps after its first
  114 moves and stopped at -28.3 ps (13 buffers, 161 cells resized, 4 pin swaps), and the routed result read
  -23.86 ps (TNS -259.9 ps) in the flow's final report. Each net that the repair changes is timed on the scaled
  placement estimate, which over all nets is heavier than the extraction (ratio 0.870 with the 1.36 scale), so with
  only a few picoseconds to gain its own moves made the paths look slower. r19a stayed the slice's result, and
  ``make signoff`` keeps two rounds.

  The round stopped three times before it ran through. With the stages removed after the estimates, the repair
  stopped with EST-0104. With them removed before the estimates, it stopped twice with GRT-0703, once with the
  removal before the incremental global route began and once after. It ran through once the 73 nets of r19a that
  have a pin outside their guides (EST-0026 from an estimate by global route) were kept as they are with their
  cells (FLW-0988). Which net the router stopped on was not found.

Trunk along the north lane (tree stage only)
  The slice's trunk was measured on copies of its tree database, with placement estimates and after a global route
  (SS, late). The trunk to the centre reached the banks' pins at 305.4 to 322.4 ps at global route, with an
  insertion estimate of 649 ps. A chain of INVx13 stages 89 um apart along a lane 7 um below the north edge, straight
  to above bank 3 and tapped by the other partitions, reached them at 220.9 to 242.3 ps (overflow 307.2 ps, latest
  top register 571.9 ps, insertion estimate 572 ps). It uses 32 trunk, tap and delay cells instead of 36. It is
  built with ``SLICE_TRUNK=lane`` and was not routed, extracted or timed for hold. At the fast corner, on placement
  estimates, its bank pins spread over 151 to 185 ps (194 to 201 ps with the trunk to the centre).

Sign-off of r19a
  r19a was given a full run (``signoff run signoff/dir_slice.toml -j 12 --record``, constraints,
  bench and pending list of commit 832bf69, 88 minutes). It passed 27 checks, drc (281 of 1,404 windows) and lvs
  included, and gave SIGNOFF FAIL::

     slack    setup/func/SS -12.6 ps at 4 of 13,963 endpoints, hold/func/FF and hold/shift/FF -0.2 ps at 1 (open)
     levels   dir_bank, dir_overflow: no run of its own has judged this GDS

  The partitions' runs of r16 that judged these GDS files were made in an earlier session, and the check reads
  them under ``build/signoff``, which this machine no longer holds. The check is listed as pending until the
  partitions' runs are made again. ``runs/signoff.csv`` now holds the slice's figures of this run.

Not run or left open
  - The third round's result (r19b) was not given to the sign-off command.
  - The partitions' sign-off runs were not made again in this session.
  - The estimate checks compare wire capacitance and path slack only. The wire resistance of the estimates was not
    compared with the extraction.
