Run r23: the top's leaf balance and a later top
================================================

The slice's tree was built again on a copy of r22's placement (same synthesis and placement, commit 12349c1,
8 threads) with ``TOP_LEAF_SPREAD=12`` and ``REGISTER_TREE_OFFSET=35`` on the command line, then routed and given
one ECO round. No sign-off run was made: the run was judged against r22 at each stage, and stopped after its first
ECO round.

Why
  r22 met every flat clock check but lost setup on long paths from the banks into the top's result logic, with the
  top clocked about 20 ps earlier against the partitions than in r21b. A later top costs skew across the slice,
  since the top's own registers spread over about 76 ps. The leaf balance (commit 12349c1) hoists the late leaf
  nets of the top's tree one stage and delays the early ones, which narrows that spread so that the top can be
  clocked later.

Results
  - Tree (placement estimates): the partitions as in r22 (509.8 to 513.1 ps); leaf balance: median 485.1 ps, 68 of
    81 late leaves moved up a stage, 33 early leaves delayed, leaf means 473.4 to 509.2 ps (495 to 545 ps before);
    register chain 5 stages, mean 533.9 ps for a target of 534.6 ps (partitions plus 35 ps). After the tree's
    repair: setup -2.23 ps, hold +9.86 ps, 3,412 hold buffers (r22: -12.51 ps, +9.88 ps, 3,526).
  - Global route: the setup repair ended at -29.69 ps at 10 endpoints, and the hold repair (386 buffers) took it to
    -54.38 ps (TNS -866.23 ps), hold +10.01 ps (r22: -3.56 ps before its hold repair, -43.53 ps and TNS -80.67 ps
    after).
  - Both global-route databases timed in one sta session each on the same views (the partitions' tree views) with
    the placement estimate: r22 -38.64 ps (TNS -368.88 ps), r23 +5.03 ps (TNS 0). The two estimates rank the runs
    the other way round; the detailed route went ahead on the second reading.
  - Detailed route to 0 violations (the first attempt was stopped 9 minutes in, while the two estimates were
    compared, and run again from the global route, which gave the same figures).
  - ECO round 1, on the views of the routed partitions: the extracted slice read setup -101.05 ps (TNS
    -2,684.82 ps) and hold -11.79 ps (r22: -81.28 ps, TNS -3,314.82 ps, -15.07 ps); the repair ended at -57.66 ps on
    its estimate with 32 endpoints failing (r22: -61.04 ps, 19 endpoints).
  - The flow's final report after that round: setup -49.53 ps (TNS -300.56 ps, 23 endpoints), hold +1.21 ps (r22
    after its first round, at sign-off: -28.7 ps and -12.2 ps). The worst path runs from ``u_bank0/result_valid`` to
    ``u_output.snoop_data[64]``, whose clock came 460.4 ps after the edge, and its data arrived at 1,715.2 ps. On r22
    after its first round, sign-off's path from ``u_bank0`` to ``snoop_data[82]`` had its clock at 441.6 ps and its
    data at 1,653.4 ps.

What it decided
  The later top did reach the output registers about 19 ps later, but the data paths into them came out slower by
  more than that after the global route's hold repair and one ECO round. The run missed setup by 21 ps more than r22
  after the same round, so no further rounds were given to it. ``TOP_LEAF_SPREAD`` stays off and
  ``REGISTER_TREE_OFFSET`` stays at 20 ps. Its flat clock report was not made, so whether the leaf balance keeps
  the skew across the slice within 100 ps at this offset was not measured.
