Run r22: the lane balance on fitted clock wire estimates
========================================================

The slice was built again from synthesis (commit eb6c03a, 8 threads) on the partitions of r20a, routed, given one ECO
round, judged by the own checks and by a full sign-off run (``signoff run signoff/dir_slice.toml -j 7 --record`` in
the run's own checkout). No second ECO round was run.

Why
  - On r21b's tree database against its routed and extracted slice (SS, late), the balance's single clock wire
    setting (M6) timed the trunk 8 to 26 ps slow, the farthest partition the most, and the top's register tree 49 ps
    fast (registers' mean 486.7 ps estimated, 535.9 ps routed). Bank 0 came 31.7 ps after bank 3 where the balance
    had counted 13.7 ps. With M6's resistance and 0.13 fF/um the estimate put every partition within 3.5 ps of its
    routed lead over bank 3, and on M3 the top's mean read 539.7 ps (sta sessions on r21b's databases).
  - The tree script now counts the trunk on the fitted setting (``CLOCK_TRUNK_WIRE_RC``) and the top's registers on
    M3 (``REGISTER_TREE_WIRE_LAYER``), gives the far partition a pin driver too, counts every delay chain again from its
    estimated effect, trims chains by resizing their inner stages, and aims the top's mean ``REGISTER_TREE_OFFSET`` =
    20 ps after the partitions' registers by their views.

Results
  - Tree (placement estimates): partitions' registers at 509.8 to 513.1 ps (bank 0 six delay stages, bank 1 three,
    bank 2 one, the overflow six, bank 3 none); the register chain needed two counts, four stages, mean 519.8 ps for a
    target of 519.7 ps. After the tree's repair: setup -12.51 ps, hold +9.88 ps, 3,526 hold buffers.
  - Global route: the repair ended at setup -43.53 ps (TNS -80.67 ps) and hold +9.66 ps. Detailed route to
    0 violations.
  - ECO round 1, on the views of the routed partitions of r20a: the extracted slice read setup -81.28 ps (TNS
    -3,314.82 ps) and hold -15.07 ps; the repair ended at -61.04 ps on its estimate with 19 endpoints failing.
  - Flat clocks at SS: every check passes. Skew across the slice 85.2 ps (100), insertion 558.6 ps (595), bank pins
    207.1 to 220.1 ps (275), inside the banks 314.4 to 314.9 ps (320), overflow 230.3 ps inside and 280.5 ps to its
    pin (260, 345), skew in each partition 52.9 to 66.1 ps (80).
  - Flat timing: setup -33.3 ps at 3 endpoints, hold -12.2 ps at 21 endpoints. Floorplan, cell, scan, reset and
    crossing checks pass.
  - Sign-off: SIGNOFF OPEN, 28 checks passed, slack open with setup -28.7 ps and hold -12.2 ps. Its figures are in
    ``runs/signoff.csv``.
  - The worst setup path at the start of the ECO runs from ``u_bank1/result_snoop_valid`` (450.9 ps clock to output)
    through about 1,000 ps of the top's result logic to ``u_output.snoop_data[61]``. With the top clocked about 20 ps
    earlier against the partitions than in r21b, such paths lose that much.

What it decided
  The fitted balance lines up the partitions and meets the skew across the slice, and stays the default. Setup and hold
  are worse than r21b's (+7.77 ps and -0.58 ps at sign-off). The top's own registers spread over about 76 ps, so a
  later top costs skew. A leaf balance of the top's tree (``TOP_LEAF_SPREAD``, commit 12349c1) was tried on r22's
  placement only on estimates, with ``REGISTER_TREE_OFFSET=35``. There the leaf means went from 495-545 ps to
  473-509 ps. Its run (r23) was stopped in its tree stage when the session ran out of time, so it has no routed result.
