Run r22: the lane balance on fitted clock wire estimates
========================================================

The slice was built again from synthesis (commit eb6c03a, 8 threads) on the partitions of r20a, routed, given one ECO
round, judged by the own checks and by a full sign-off run (``signoff run signoff/dir_slice.toml -j 7 --record`` in
the run's own checkout). A second repair round (r22b), a third that stopped (r22c) and the last ECO round of
``slice_eco_fix.tcl`` (r22d) followed on the same work folder; r22b and r22d were each judged by a sign-off run.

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
  - Sign-off: SIGNOFF OPEN, 28 checks passed, slack open with setup -28.7 ps and hold -12.2 ps. Its figures stood in
    ``runs/signoff.csv`` until r22d's replaced them.
  - The worst setup path at the start of the ECO runs from ``u_bank1/result_snoop_valid`` (450.9 ps clock to output)
    through about 1,000 ps of the top's result logic to ``u_output.snoop_data[61]``. With the top clocked about 20 ps
    earlier against the partitions than in r21b, such paths lose that much.

Later ECO rounds (r22b to r22d)
  The rounds after the first ran later on the same work folder (built with commit eb6c03a), at 8 threads.

  - r22b, the second repair round (``make slice-eco ECO_INPUT=6_1_fill``, 56 minutes): it started from setup
    -28.70 ps and hold -11.19 ps on the extracted wires, ended its setup repair at -13.05 ps and its hold repair at
    +10.00 ps on its estimate (13 hold buffers), and routed every signal net again to 0 violations. The flow's final
    report read setup +0.65 ps and hold -5.80 ps at 8 endpoints. Its sign-off run gave SIGNOFF FAIL, 27 checks
    passed: setup passes in every mode and corner; slack is open with hold -5.77 ps at 5 of 13,889 endpoints in func
    and shift (the worst from ``u_output.snoop_data[13]`` QN straight into the SI of
    ``g_result[2].u_queue.g_entry[3].transaction[5]``); electrical fails on one pin, ``_37552_/Y`` (AOI21x1) at
    23.51 fF at FF and 23.13 fF at TT against a limit of 23.04 fF. The round's hold repair ended at +10.0 ps on its
    timer and the route that followed took the endpoint to -5.8 ps, so every net being routed again moves short
    paths by up to 16 ps.
  - r22c, a third repair round with only the touched nets routed again (``ECO_REROUTE=touched``): the stage keys
    refuse the setting for one round alone, since it keys the first round too, so its steps were run by hand. It
    stopped in ``repair_design`` with RSZ-3006: a load pin of a net that the round's guard for nets with broken
    guides (52 nets) holds dont_touch could not be buffered. The database was left as r22b made it.
  - r22d, the last ECO round of ``flow/dir_slice/slice_eco_fix.tcl`` (its steps run by hand as ``make
    slice-eco-fix-steps`` runs them, with the script of commit 54b0ab0 before two lines were wrapped, on r22b's
    result and its extraction): on
    the extracted wires ``repair_design`` with a 5% capacitance margin buffered 4 slew and 1 capacitance misses
    (5 buffers), and 54 endpoints under 6 ps of hold at FF got one BUFx2 (RVT) each, all with setup slack over
    40 ps; timing then read setup +0.65 ps and hold +6.04 ps. The 59 changed cells were placed with every other
    cell locked, and 897 nets (808 of them of neighbouring cells) routed again to 0 violations in 24 minutes. The
    flow's final report read setup +2.15 ps and hold +4.66 ps. Its sign-off run (in the run's checkout of commit
    eb6c03a, whose pending list still held the slack row of r21b) passed every check, drc and lvs among them, setup
    +2.15 ps and hold +6.01 ps in func and shift, and failed only on that row, under which nothing failed any more.
    With the row removed (commit e5b3684) the full sign-off run was made again on the same results:
    SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna, rebuilt, faults, record), with the same figures
    (setup +2.153 ps, hold +6.006 ps, cell area 6,416.7 um2), written to ``runs/signoff.csv``.
  - r22d's own checks (``make flat-clocks``, ``flat-timing``, ``final-checks``, ``scan-sim``, ``reset-sim`` with the
    scripts of commit 54b0ab0 on the run's work folder): flat clocks pass at SS (skew across the slice 85.1 ps,
    insertion 558.6 ps, bank pins 207.1 to 220.1 ps, inside the banks 314.4 to 314.9 ps, overflow 230.3 ps inside and
    280.2 ps to its pin) and at FF (78.7 ps, 403.5 ps). Flat timing misses setup by 1.9 ps at one endpoint, from
    ``u_bank0/result_valid`` to ``u_output.snoop_data[66]`` (library setup time 34.3 ps there), and passes hold
    (+2.5 ps). Floorplan, cells (43,449 cells of 6,416.7 um2; hold buffers 5.19%, SLVT 14.27%), all 22 scan chains of
    the slice and the four-state reset simulation (0 unknown bits in 800 samples) pass.

What it decided
  The fitted balance lines up the partitions and meets the skew across the slice, and stays the default. After one
  ECO round setup and hold were worse than r21b's (+7.77 ps and -0.58 ps at sign-off). The second repair round met
  setup, and its route of every net left hold misses, which a round that routes only the nets it changes mended: the last
  ECO round (``slice_eco_fix.tcl``) joins ``make signoff`` after the two repair rounds. With it the slice of r22d is signed off; flat timing still misses setup by 1.9 ps at one endpoint.
  The leaf balance of the top's tree was routed in r23 (``runs/r23_top_leaf_balance.rst``) and stays off.
