Run r21: the lane trunk as the slice's default
===============================================

The slice was built again from synthesis with the trunk along the north lane as its default (commit 8fb3204), on the
partitions of r20a (their views regenerated at each stage, placed, tree and routed, in work folders of the run's
own), with 8 threads. Two changes from r20b went into the tree script (``slice_cts_post_lane.tcl``): the top's
register delay chain aims ``REGISTER_TREE_LEAD`` ps before the partitions' registers, and every partition pin that the
trunk does not end at gets a BUFx12 beside it.

Why
  - r20b: routed, the top's registers were clocked 40 to 50 ps after the partitions' (flat, SS, midway), and the skew
    across the slice (106.9 ps) failed until an ECO round took one of the chain's six stages out.
  - r20b: bank 2, driven over the 60 um from the lane by its tap, had 68 ps of slew at its first clock buffer and
    96 ps at its tree's root, against 29 to 33 ps and 55 to 56 ps for the banks driven from beside their pins
    (an sta session on r20b's flat netlists with extracted parasitics), and its registers came 6.5 ps later after
    their pin (321.6 ps against 314.8 to 315.4 ps).
  - The bank's 310 ps budget was its own routed tree's latest arrival from an ideal edge. Driven from beside its pin,
    the bank takes about 315 ps: the pin's net runs 11 ps of wire inside the bank to the tree's root. The budget is
    now 320 ps from such a driver, and the top's to the banks' pins 275 ps (plan, Clocking).

r21a, ``REGISTER_TREE_LEAD=40`` (the value of commit 8fb3204)
  Synthesis, floorplan and placement from empty work folders (12 minutes), then the tree.

  - Tree: the trunk reaches bank 3 in 6 stages over 534.4 um; delay stages at the pins: bank 0 six, bank 1 three,
    the overflow six, bank 2 none. The register chain got 4 stages (mean register arrival 466.5 ps on placement
    estimates, target 483.6 ps). After the tree's repair: setup -21.16 ps (TNS -33.27 ps), hold +9.92 ps.
  - Global route, no overflow. Its repair ended at setup -46.56 ps (TNS -679.06 ps; the worst endpoint a clock gate's
    enable in ``u_dispatch``) and hold -17.98 ps at ``u_inflight.g_entry[29].tag[21]``'s scan input, which the hold
    repair left unchanged over 580 iterations. On placement parasitics the same database met setup (+0.7 ps worst) and
    that hold path (+18.4 ps).
  - Detailed route stopped by hand in its second optimization pass, once r21b's global route had been read.

r21b, ``REGISTER_TREE_LEAD=20``
  The placement of r21a was copied and the tree stage run with the setting on the command line, which now keys the
  tree stage alone (``scripts/stage_stamps.py``).

  - Tree: the same trunk and partition delay stages; the register chain got 5 stages, one fewer than r20b's six
    (mean register arrival 486.7 ps, target 503.6 ps). After the tree's repair: setup -1.05 ps (TNS -2.30 ps), hold
    +9.82 ps, 3,435 hold buffers.
  - Global route, no overflow (M6 at 14.75%). Its repair ended at setup -16.98 ps (TNS -90.71 ps) and hold +9.69 ps.
  - Detailed route: 22,297 violations after the first pass, 0 after the last, in 44 minutes; 587,209 vias, 608,307 um
    of wire.
  - First ECO round, on the views of the routed partitions of r20a: the extracted slice read setup -82.21 ps (TNS
    -1,493.18 ps) and hold -13.23 ps. The repair ended at +5.01 ps on its scaled estimate (3 buffers removed, 457
    cells resized, 91 buffers inserted, 3 clones, 68 pin swaps, 7 hold buffers), touching 2,085 nets; 27 nets with a
    pin outside their guides were kept as they were. As in r20b, the incremental route found a wire on none of the
    touched nets (FLW-0963). The threshold-voltage pass swapped 28 drivers. The flow's final report: setup +7.77 ps,
    TNS 0, hold -2.25 ps (``u_input.evict_port_data[4]`` to ``u_input.g_notice_place[1].stored[42]``), no slew or
    capacitance violation.
  - Own checks on the result (the partitions of r20a): floorplan, scan and cell checks pass at every level (slice:
    43,002 cells of 6,372.7 um2, hold buffers 4.78% of cell area, SLVT 13.87%); scan shift: 22 of 22 chains of the
    slice and 4 of 4 of each partition; reset: 800 samples, 0 unknown bits; crossing simulation: 1,053 reads, 0
    failures. Flat timing: setup +2.4 ps, TNS 0 (the worst inside the banks); hold -0.6 ps at 1 endpoint. Flat clocks
    at SS: insertion 581.1 ps (595), bank pins 192.3 to 229.2 ps (275), inside the banks 314.1 to 315.4 ps (320),
    overflow 230.0 ps inside and 278.4 ps to its pin (260, 345), skew in each partition 52.9 to 66.4 ps (80), all
    passing; skew across the slice 116.2 ps, failing (100): the top's registers arrive at 471.0 to 546.9 ps midway and
    bank 3's at 430.7 to 497.1 ps. At FF every clock check passes (insertion 400.6 ps, skew 69.4 ps).
  - The banks' pins came at 229.2, 210.1, 203.7 and 192.3 ps (banks 0 to 3), where r20b's, with the same delay stages
    and no pin drivers, came at 208.4, 189.4, 187.6 and 188.8 ps: the drivers added 16 to 21 ps to the banks that
    the trunk passes. The tree script's balance, on placement estimates, gave bank 0 the same deficit as in r20b
    (118.4 ps against 118.7 ps), so the drivers' delay did not show in it; why was not looked into.
  - Sign-off run (``signoff run signoff/dir_slice.toml -j 7 --record``, from a clean checkout of commit 8fb3204 with
    the results above in its build folder, 63 minutes): SIGNOFF OPEN, 28 checks passed, drc (281 of the 1,404
    windows, the 18 rules that stock blocks break too aside) and lvs among them; slack open: setup +7.77 ps in every
    mode and corner, hold -0.58 ps at 1 of 13,889 endpoints in func and shift (``u_input.evict_port_data[4]`` to
    ``u_input.g_notice_place[1].stored[42]``). Power 116.85 mW with the partitions' own runs. Its figures are in
    ``runs/signoff.csv``.

r21c, a second ECO round on a copy of r21b
  ``make slice-eco-steps ECO_INPUT=6_1_fill ECO_REMOVE_CLOCK_BUFFERS="clock_registers_delay_1 clock_u_bank0_delay_1"``,
  run without stage keys (an ``ECO_*`` setting keys the first round, which would then run again). By r21b's
  arrivals, one stage out of the top's register chain and one out of bank 0's would take the skew across the slice
  to about 98 ps.

  - The repair, on the placement estimate scaled by 1.36, started at -6.22 ps after the two stages were removed and
    ended at -7.69 ps on that estimate, with hold +10.0 ps (97 cells resized, 17 buffers, 15 hold buffers); 296 of
    the 381 touched nets had wires to remove. Detailed route to 0 violations; 3 drivers swapped by threshold voltage.
    The flow's final report: setup +13.49 ps, hold -6.90 ps.
  - Flat clocks at SS: insertion 565.3 ps, bank pins 192.6 to 211.1 ps, every partition budget and skew passing;
    skew across the slice 100.9 ps, failing by 0.9 ps. The two stages moved the top's latest register by 15 ps only
    (546.9 to 531.9 ps midway), and bank 3's earliest stayed at 431.1 ps. The top's own registers spread over 453.8 to
    531.9 ps, the latest behind the in-flight table's tag clock gates. At FF every clock check passes (64.1 ps).
  - Flat timing: setup +2.4 ps; hold -5.2 ps at 10 endpoints (TNS -26.3 ps), most of them in ``u_input``'s notice
    places. Sign-off run (``signoff run signoff/dir_slice.toml -j 8 --record`` in the copy's own checkout; its
    figures were not taken into ``runs/signoff.csv``): slack check hold -5.21 ps at 10 of 13,889 endpoints in func
    and shift, setup passing. Verdict SIGNOFF OPEN: 28 checks passed, drc and lvs among them, slack open.
  - The hold repair of later rounds times on the placement estimate scaled by 1.36 for setup, which makes short
    paths look slower than they route: it ended at +10.0 ps and the routed result read -6.9 ps. That scale is a
    setup margin and is wrong for hold (reasoned from these figures, not tried).

What it decided
  The lane trunk stays the default, with ``REGISTER_TREE_LEAD=20``: after one ECO round the slice meets setup at
  sign-off and flat and the clock insertion limit, and every partition meets its budget, bank 2 included now that its
  pin has a driver beside it. What is left is 0.58 ps of hold at one endpoint and the skew across the slice, which
  the pin drivers' unbalanced delay took from r20b's 96.3 ps to 116.2 ps. Taking delay stages out by ECO (r21c)
  brought the skew to 100.9 ps but cost 4.6 ps of hold, so r21b stays the recorded result. The top's own register
  spread (78 ps) is now what sets the skew: its gated branches come last.
