Run r20: make signoff from empty work folders, and the lane trunk routed
========================================================================

The machine's build folder was empty at the start of this run. ``make -j4 signoff`` (the flow of commit db5917c, from a
clean checkout of it) built every level again, with each level's pinned thread count: ``dir_bank`` 8,
``dir_overflow`` 6, ``dir_slice`` 8. Beside it, a copy of the slice's placement was given the trunk along the north
lane (``SLICE_TRUNK=lane``), routed and repaired by one ECO round (r20b).

r20a, ``make -j4 signoff``
  Started 20:39, the partitions placed by 20:55, the overflow's ECO stage ended at 21:49, the slice routed at 22:33,
  the bank's ECO stage ended at 23:46, the slice's two ECO rounds at 00:40 and 01:45, the project's own checks at
  01:50 (times UTC).

  - In commit db5917c the three sign-off steps had no recipe: a phony target gets no pattern rule, so make took them
    as made. The partitions' sign-off runs were started by hand with the commands that the step gives (``signoff run
    signoff/dir_overflow.toml -j 3``, ``signoff run signoff/dir_bank.toml -j 4``) once their ECO stages had ended,
    and the slice's after its second round. Commit 07b757b makes them a static pattern rule; that form has not yet
    run.
  - ``dir_overflow``: SIGNOFF PASS, 28 checks. Setup +92.9 ps, hold +8.4 ps, 2,182.3 um2, 166,350 um: the figures of
    r16a to the last digit.
  - ``dir_bank``: SIGNOFF PASS, 28 checks. Setup +2.4 ps, hold +2.5 ps, 6,661.4 um2, 330,160 um: the figures of
    r16b to the last digit. Its detailed route took 74 minutes, its global route 25.
  - The slice repeated r17c: after the tree +1.25 ps on placement parasitics; after its global-route repair -9.63 ps
    with no overflow; detailed route to 0 violations in 55 minutes, 584,386 vias.
  - First ECO round, with the flow's current settings (estimates by global route scaled by 1.16, the delay stages
    ``clock_u_bank1_delay_1`` and ``clock_u_bank2_delay_1`` removed): the flow's final report read setup -11.16 ps
    (TNS -11.84 ps) and hold -1.52 ps. Run r18b's first round, without the scale and the removal, had read -55.5 ps at
    sign-off.
  - Second round (estimates by placement scaled by 1.36): the repair started from the extracted -11.16 ps and
    stopped at -31.4 ps on its own estimate (22 buffers, 300 cells resized, 17 hold buffers, 948 nets touched), as in
    r19b. Routed, the final report read setup -6.79 ps (TNS -9.16 ps) and hold -1.52 ps.
  - Own checks on the result (``make signoff`` ran them): floorplan, scan and cell checks pass at every level (slice:
    hold buffers 5.00% of cell area, SLVT 14.68%); scan shift: 22 of 22 chains of the slice and 4 of 4 of each
    partition; reset: 800 samples, 0 unknown bits; crossing simulation: 1,053 reads, 0 failures. Flat timing: setup
    -10.7 ps at 3 endpoints (TNS -20.5 ps), hold -0.6 ps at 1. Flat clocks at SS: insertion 645.0 ps against 595,
    bank pins 291.5 to 296.5 ps against 285, inside the banks 313.5 to 314.8 ps against 310, skew across the slice
    84.2 ps.
  - The slice's sign-off run (``signoff run signoff/dir_slice.toml -j 12``) started at 01:50 and had not ended
    when this record was written. Its slack check: setup at SS -6.8 ps at 2 of 13,963 endpoints (TNS -9.2 ps,
    ``u_bank0/result_valid`` to ``u_output.snoop_data[57]``), hold at FF -0.6 ps at 1 endpoint in func and shift
    (``u_output.snoop_data[14]`` to ``g_result[2].u_queue.g_entry[4].core[5]``, a scan input). Electrical,
    parasitics, corners, equiv, crossings, structure, design, grid, placement, size, lock and bench had passed;
    by 02:15 coverage, power, gatesim, routing, ir, mutants, rtl and lvs had passed too; drc and the checks after it
    were still running. The run read the pending list as it stood before this record.
  - ``signoff run signoff/dir_slice.toml --only levels`` on the slice of the first round: both partitions' runs say
    PASS; the check failed only because the pending row ``dir_slice:levels`` had nothing under it. The row is
    removed.

r20b, the lane trunk (``exp``, 8 threads)
  The slice's placement of r20a was copied and given the tree with ``SLICE_TRUNK=lane`` on the views of the
  partitions' trees, its global route and detailed route, the flow's fill and final report, then one ECO round on
  the views of the routed partitions of r20a with ``ECO_REMOVE_CLOCK_BUFFERS=clock_registers_delay_1``. Its steps
  were run by hand without stage keys: the keys count the trunk script that the setting leaves unused as read by
  synthesis, so the setting changes synthesis's key (a weakness of ``scripts/stage_stamps.py``, not mended).

  - Tree: the trunk reaches bank 3 in 6 stages over 534.4 um; the register tree stands behind 6 delay stages (mean
    register arrival 506.8 ps on placement estimates). After its global-route repair: setup -14.85 ps, hold
    +9.19 ps, no overflow. Detailed route: 22,105 violations after the first iteration, 0 after ten, in 45 minutes.
  - Routed, before the ECO, with the routed partitions (flat, SS late): insertion 571.3 ps (passes 595), bank pins
    192.3 to 208.5 ps (285), skew across the slice 106.9 ps (fails 100): the top's registers arrive at 477.7 to 537.6
    ps midway and the banks' at 430.8 to 507.2 ps. Flat setup -71.0 ps at 122 endpoints, hold -16.5 ps.
  - The ECO round therefore took one stage out of the register tree (about 18 ps). Its repair stopped at -14.1 ps on
    its estimate; routed, the final report read setup -5.52 ps (TNS -9.06 ps) and hold -6.26 ps (TNS -79.7 ps).
  - Flat clocks after the round at SS: insertion 556.4 ps, bank pins 187.6 to 208.4 ps, overflow pin 255.9 ps, skew
    across the slice 96.3 ps, all passing; inside the banks 314.8 to 321.6 ps against 310, failing as before. At FF
    every clock check passes (insertion 391.8 ps, skew 66.9 ps).
  - Flat timing after the round: setup -18.6 ps at 6 endpoints (TNS -33.4 ps), hold -4.7 ps at 36 endpoints (TNS
    -65.1 ps).
  - Its incremental global route gave 0 of the 1,840 touched nets a wire to remove (FLW-0963; the centre trunk's
    round: 816 of 948) and ended with 3 overflow on M2; why was not found. The detailed route still reached 0
    violations.

The slice's sign-off run, again
  The first run was stopped by the end of the session during drc. It was started again on the same databases, from a
  clean checkout of commit 89da60f (``signoff run signoff/dir_slice.toml -j 6``, 63 minutes, while run r21 placed
  the slice in another work folder). Verdict SIGNOFF FAIL: 28 checks passed, drc (281 of the 1,404 windows, the 18
  rules that stock blocks break too aside) and lvs among them; slack open with the figures above; record failed,
  because ``power_mw`` read 117.08 mW against the 9.65 mW that ``runs/signoff.csv`` holds from r19a, whose run
  could not count the partitions' own runs (each bank now counts with its 23.1 mW, the overflow with 15.03 mW).
  The run was not given ``--record``, so ``runs/signoff.csv`` still holds r19a's figures.

What it decided
  ``make signoff`` rebuilds the partitions exactly and the slice's route exactly at pinned thread counts. The lane
  trunk meets the insertion and skew limits that the centre trunk misses by 50 ps, at the cost of 8 ps of flat
  setup and 4 ps of flat hold after one round. It is the next default, with one register-tree delay stage fewer;
  that needs the slice's tree, route and ECO rounds again, and ``stage_stamps.py`` to count both trunk scripts as
  read by the tree stage. The bank's own tree is over its 310 ps budget by 4 to 12 ps in both.
