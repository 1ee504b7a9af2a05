# Dubno-DIR

Dubno-DIR is one slice of the compressed coherence directory of a 48-core processor, in ASAP7 at 800 MHz. The slice
keeps the state (I, S, X) and the sharers of every line that the cores' L2 caches hold for its 48th of the address space,
in four banks of 256 sets by 8 ways and an overflow store of 1,024 full sharer vectors. It answers each request from its
mesh stop with a grant or a retry, and sends invalidations, forwards, recalls and Put acknowledgements to the cores. It is
built as three levels: the top `dir_slice`, the bank partition `dir_bank` placed four times, and the overflow partition
`dir_overflow`.

![slice with its routed partitions](runs/dir_slice_place.png)

The picture is the routed slice of run r19a, 511.92 x 269.19 um, with the routed partitions of run r16 drawn into their
outlines (`runs/runs.rst` says how it is drawn). The strip's east-west buses fill M6 (light blue) above the partitions.

## Targets and results

Figures come from run r13 (`runs/r13_partition_ecos_slice_route.rst`) unless a row names run r16a and r16b
(`runs/r16_staged_slice_build.rst`, the partitions rebuilt with the flow of commit c0d6d45), r20a
(`runs/r20_make_signoff_rebuild.rst`: `make -j4 signoff` of commit db5917c from empty work folders, whose partitions
every later slice run uses), or r22 and r22d (`runs/r22_fitted_lane_balance.rst`: the slice of commit eb6c03a rebuilt
from synthesis on the partitions of r20a, its two repair rounds and the last ECO round of commit 54b0ab0, judged by
full sign-off runs and the own checks). Both partitions are signed off, again in r20a with the same figures.

Unless they name run r25, r26 or r27, these layout figures are of the RTL of commit 4f93053. The RTL has changed since
at every level (Status). Of the current RTL's layout both partitions are signed off (the layouts of run r26,
`runs/r26_wider_bank.rst`, with sign-off runs of commit eae64cd in run r27, `runs/r27_full_buffer_and_cell_bar.rst`),
and the slice's layout (r27) has not reached sign-off, so the design at this commit is not signed off. The rows
marked HEAD come from those sign-off runs and the slice's function checks of commit eae64cd, whose RTL and testbench
are those of this commit, and from the protocol models in `make model` of commit 8941936.

For every path that starts or ends at an SRAM, the setup figures at SS and the hold figures at FF of every level, and the
sign-off of every level that rests on them, are estimates. The kit's SRAM models (`fakeram_256x128`, `fakeram_256x64`)
have one operating condition (tt_1.0_25.0), so the constraints time them on it with their delays derated by 10%, early
and late, at both corners.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS | 1.25 ns, with extracted parasitics | bank +2.4 ps (r16b, r20a), overflow +92.9 ps (r16a, r20a); bank of the current RTL +2.7 ps (r26, r27), overflow of the current RTL +35.9 ps (r25, r26, r27); slice +2.15 ps at sign-off in func and shift (r22d), flat -1.9 ps at 1 endpoint (`u_bank0/result_valid` to `u_output.snoop_data[66]`, r22d, not met) | sign-off, `make flat-timing` |
| Hold at FF | 8 ps uncertainty | bank +2.5 ps (r16b, r20a), overflow +8.4 ps (r16a, r20a); bank of the current RTL +3.2 ps (r26, r27), overflow of the current RTL +9.7 ps (r25, r26, r27); slice +6.01 ps at sign-off in func and shift (r22d), flat +2.5 ps (r22d) | sign-off, `make flat-timing` |
| Ring clock, asynchronous | 10 ns, 5 ns port delays | constrained, crossings pass at every level | r13 sign-off |
| Throughput | at least 0.99 requests a cycle | 0.9998 on full sets with replacements and shared vectors, replacement window 1.0, vector window 0.9988 on vector-heavy traffic with each request's bank drawn at random, after 12,000 cycles of warm-up (HEAD) | testbench, workload run |
| Uncontended latency | 9 cycles, 13 with a vector | 9 and 13 (HEAD) | testbench, latency run |
| Grow round trip | 9 cycles | at most 7 cycles from the bank's request by the plan's count; the assertion in `dir_bank`, which counts from the request, never fired in the twelve runs (HEAD) | testbench |
| Clock insertion | 595 ps | 558.6 ps at SS (r22, r22d) | `make flat-clocks` |
| Skew | 80 ps in a partition, 100 ps across the slice | flat at SS (r22d): banks 65.9 to 66.1 ps, overflow 52.9 ps, across the slice 85.1 ps; at FF 78.7 ps across the slice, insertion 403.5 ps | `make flat-clocks` |
| Clock slew | 60 ps at TT | passes at every level | r13 sign-off |
| Partition clock budgets | bank 320 ps inside and 275 ps to its pin, overflow 260 ps and 345 ps (bank 310 and 285 ps, overflow 355 ps up to r20) | flat at SS (r22d): bank 314.4 to 314.9 ps inside and 207.1 to 220.1 ps to its pins, overflow 230.3 ps and 280.2 ps | `make flat-clocks` |
| Hold buffers | under 10% of cell area | bank 8.60%, overflow 3.97% (r16), slice 5.19% (4,569 buffers, 54 of them from the last ECO round) (r22d); overflow of the current RTL 4.51% (r25) | `make final-checks` |
| SLVT | at most 35% of cells | bank 13.32%, overflow 26.39% (r16), slice 14.27% (r22d); overflow of the current RTL 24.36% (r25) | `make final-checks` |
| Outline | about 2:1, long edge north | 549.936 x 269.19 um (2.04:1) in the floorplan of the current RTL; 511.92 x 269.19 um (1.90:1) for the slice of r22d | `make final-checks`, r17c |
| Partition starting utilization | 53% | bank of the current RTL 53.07% at the floorplan, 116.208 um wide (r26), overflow 47.2% (width set by its pins, r25) | `make bank-check`, `make overflow-check` |
| Channels | at most 12 um | 6.048 um between partitions, 0.288 to 0.528 um at the SRAMs | `make final-checks`, r13 |
| Pins | mesh north in the written order, west and east lists | floorplan check passes at every level | `make final-checks`, r13 |
| Layers | partitions' signals M2 to M5 and supply straps M6, top M7, power M8 and M9 | no partition wire above M6, no top wire above M7 | `make final-checks`, r13 |
| Static IR drop | 2% (0.5% a partition, 1.5% top) | bank 0.11%, overflow 0.11%, slice 0.49% on VDD and 0.86% on VSS (at the clock branch heads) | r13 sign-off |
| DRC and LVS | no class of error beyond a stock block's | 0 violations and LVS pass at every level (r13); the slice passes drc and lvs (r19a, r20a, r21b, r22b, r22d) | sign-off |
| Scan | every chain shifts | all 22 chains of the slice and 4 of each partition, flat, on the levels of r22d | `make scan-sim` |
| Reset | no control output unknown after reset | 0 unknown bits in 800 samples, gate level, on the netlists of r22d | `make reset-sim`, r22d |
| Size | about 120,000 cells | the slice's own 30,564 cells, buffers and ties aside, against its bar of 33,000 (synthesis of commit eae64cd, r27; 38,477 at commit 7a7dfe5); 32,030 in r22d, 184,657 over all levels in r13 | `signoff run --only size` |
| Function checks | bench, coverage 90%, mutants 85% and 70% | bench, coverage and mutants pass at every level (HEAD): bank 26 of 30 and 20 of 20 mutants, overflow 29 of 30 and 20 of 20 (r27 sign-off runs), slice 27 of 30 and 16 of 20 (function checks of commit eae64cd); coverage of lines 99.9% and of branches 99.5% at the slice | `signoff run`, `make function` |
| Protocol models | no error, under 5 minutes each | message 118 s (3,725,347 states), pipeline 184 s (2,550,434 states, with the waiting places, the result order and the vector port's send rule), both on 4 threads, no error (HEAD) | `make model` |

## Status

Figures below come from the runs that they name: the slice's sign-off figures from the run of commit e5b3684 on
r22d's results, the testbench's figures of the current RTL from the partitions' sign-off runs and the slice's
function checks of commit eae64cd (HEAD), and the partitions' sign-off figures from the runs with `--record` of
commit eae64cd on r26's layouts (run r27).

The design at this commit is not signed off. Its RTL differs from the signed-off layout's (commit 4f93053) at every
level:

- the bank parks a lookup that waits for its vector in one of two waiting places and lets later lookups go on, with
  its results in lookup order, and sends an allocation only when nothing of its bank ahead of it in the overflow can
  delay its answer;
- the overflow port has four request places per bank, and the top's result queue eight places per bank;
- a request waits behind every earlier request for its line, busy or not, and a replacement voids the in-flight
  compare only for its request's line and victim line;
- the slice's shift mode times `scan_en`, and a core that used the data of a GetS once sends PutS for the line;
- the top's request buffer has 8 places read in any order, and any stored request whose bank has room may be decided,
  oldest first, so a request that waits for its bank no longer stops the requests for the other banks. A request
  whose line is in a bank pipeline when it arrives is held in the buffer until that result, and is then decided once;
- while the in-flight table has no free entry and all eight places of the request buffer hold requests, a request
  that would wait for an entry or a replay queue place is answered Retry for want of room, so the buffer never stays
  full of waiting requests (DR-42);
- the four banks share two PutAck epochs, and the partitions' error reports are summed into a register ahead of the
  error counters.

A request refused for want of an in-flight table entry or a replay queue place otherwise waits in its place, marked,
while the requests behind it are decided, and a request for a busy line may pass marked requests of its set to be
answered Retry. A PutS or PutX leaves its bank's last credit to the request picked for that bank.

The workload run meets the throughput goal in each held window (HEAD): 0.9988 requests a cycle in the vector window,
whose traffic draws each request's bank at random and is measured after 12,000 cycles of warm-up, 0.9998 on full sets
with replacements and shared vectors, and 1.0 in the replacement window. The vector window read 0.9962 on the RTL of
commit 6eaec2d, and fails on that of commit 31e8139 (0.9858), whose request buffer decides a request that meets its
line in a bank pipeline twice, and on that of commit 3b4aeb5 (0.9732). The `buffer_full` run, eight GetX that need an
entry ahead of the owner's Upgrades while every entry is a busy line, stops at its watchdog on the RTL of commit
7a7dfe5 and passes at HEAD. The changed plan was reviewed again each time (`doc/design_review.rst`): DR-26 to DR-31,
the request buffer's change (DR-34 to DR-41), the mend of DR-42 (DR-43 to DR-47: no deadlock or order fault found,
DR-44 and DR-46 open as costs) and the shared PutAck epochs (DR-48 to DR-50, faults of the plan's wording).

The top's own cells are 30,564, buffers and ties aside, within the bar of 33,000 (synthesis of commit eae64cd, run
r27; 38,477 at commit 7a7dfe5). The result queue places are read through one-hot pointer copies held in flip-flops
and store no snoop requester, the banks share their PutAck epochs, and the in-flight table writes a victim tag as an
OR of its five sources. Every bench figure is the same as before.

The current layout is run r27 (`runs/r27_full_buffer_and_cell_bar.rst`), from the floorplan of commit ebc45f9: the
bank is 116.208 um wide, for 53.07% of starting utilization, and the slice 549.936 x 269.19 um.

- The partitions keep their layouts of r26, whose RTL is that of this commit. Their sign-off runs with `--record` of
  commit eae64cd give SIGNOFF PASS with 27 checks passed each, drc and lvs included: the bank with setup +2.7 ps and
  hold +3.2 ps, 7,792.4 um2 of cells and 44,516 cells from synthesis, the overflow partition with setup +35.9 ps and
  hold +9.7 ps. `runs/signoff.csv` holds their figures.
- The slice of commit eae64cd is routed with 0 violations (553,558 um, 1 h 10 min, no global route overflow). After
  its tree setup missed at one endpoint, `scan_out[3]` at -41.7 ps, with hold +9.95 ps, and after the global route's
  repair setup read -10.8 ps and hold +9.7 ps (flow's estimate). Its first ECO round, on the views of the routed
  partitions, read -34.6 ps and -7.9 ps on the extracted wires, and after its repair and a new route of every net
  (0 violations) the flow's final report read setup +0.96 ps and hold -0.88 ps at FF, with one slew violation.
  After the second round (0 violations, 553,993 um) it reads setup +16.60 ps and hold -1.91 ps at one endpoint, with
  no slew or capacitance violation. After the last round (`make slice-eco-fix`: 10 hold buffers, 1 slew buffer, 180
  nets routed again to 0 violations) the flow's final report reads setup +16.54 ps and hold +6.14 ps with no setup,
  hold, slew or capacitance violation. Its sign-off run, the own checks and the flat reports have not run.

Run r25 (`runs/r24_waiting_places.rst`, `make -j4 signoff` of commit 8f4d399) laid out the RTL of commit 3b4aeb5, whose
bank and overflow RTL are those of this commit, on the bank of 106.704 um:

- the bank is routed with 0 violations (348,800 um). Its ECO stage, which on the extracted wires read setup +8.5 ps
  and hold +1.1 ps, added 700 hold buffers to the 10 ps margin and routed every net again to 0 violations, and the
  flow's final report then reads setup -0.35 ps. Its sign-off run with `--record` fails slack: setup at SS misses by
  0.351 ps at 1 of 17,220 endpoints, from `s4_lookup[10]` to `u_vector_port.req_data[44]`, so the bank of that
  layout is not signed off (SIGNOFF FAIL). Its other 26 checks pass, drc and lvs included, with hold +1.5 ps at FF, 0 drc
  violations and 44,516 cells from synthesis. These figures are not in `runs/signoff.csv`, which holds r27's;
- the slice is routed on the views of the partitions' trees with 0 violations (663,722 um), after the global route's
  repair left setup at -35.4 ps and hold at +3.9 ps in the flow's estimate. Its first ECO round, on the views of the
  routed partitions, read setup -65.1 ps and hold -25.3 ps on the extracted wires, and after its repair and a new
  route (0 violations) the flow's final report reads setup -1.07 ps at one endpoint and hold -15.5 ps at FF at 36.
  That round ran by hand, with 4 threads, on a copy of the work folder with the `eco.tcl` of commit b0a5ce1. The
  slice's later ECO rounds, its sign-off run and the own checks have not run.

Up to that change, the slice was signed off in run r22d: its full sign-off run on commit e5b3684 gives SIGNOFF PASS, 29 checks passed (not
applicable: frozen, antenna, rebuilt, faults, record), and `runs/signoff.csv` holds its figures. Run r22
(`runs/r22_fitted_lane_balance.rst`) rebuilt the slice from synthesis with the flow of commit eb6c03a, on the
partitions of r20a, with the tree script's balance on clock wire settings fitted to r21b's routed slice. Flat at SS
every clock check passes: the skew across the slice is 85.2 ps (limit 100), insertion 558.6 ps, bank pins 207.1 to
220.1 ps. After its first ECO round sign-off read setup -28.7 ps and hold -12.2 ps. The second repair round (r22b) met
setup (+0.65 ps at sign-off) but left hold at -5.77 ps at 5 endpoints and one pin 0.47 fF over its capacitance limit,
since its route of every signal net moved short paths by up to 16 ps after its hold repair. A third repair round that
routes only the touched nets again stopped with RSZ-3006 (r22c). The last ECO round (`make slice-eco-fix`,
`flow/dir_slice/slice_eco_fix.tcl`, commit 54b0ab0) mends such misses cell by cell and routes only the nets of the
cells that it changes. On r22b it added 5 buffers for capacitance and slew and 54 hold buffers, routed 897 nets again
to 0 violations (r22d), and sign-off then read setup +2.15 ps and hold +6.01 ps in func and shift, with electrical,
drc and lvs passing. Of the own checks on r22d, the flat clock report passes at SS and FF (skew across the slice 85.1
ps at SS), and the floorplan, cell, scan and reset checks pass. Flat timing, across both levels with each level's
extracted wires, misses setup by 1.9 ps at one endpoint, from `u_bank0/result_valid` to `u_output.snoop_data[66]`,
where sign-off on the partitions' views reads it as met; flat hold passes (+2.5 ps).

Run r23 (`runs/r23_top_leaf_balance.rst`) tried the top's leaf balance (`TOP_LEAF_SPREAD=12`) with the top's
registers 35 ps after the partitions' on r22's placement. After one ECO round it missed setup by 49.5 ps in the flow's
report, 21 ps worse than r22 after the same round, and was stopped; the balance stays off.

The picture `runs/dir_slice_route.png` is r22d's routed slice, drawn from its GDS.

![routed slice of run r22d](runs/dir_slice_route.png)

Earlier runs, each with its record in `runs/`:

- r21 (`runs/r21_lane_trunk_default.rst`): the lane trunk as the slice's default, with a pin driver for every
  partition; r21b passed setup at sign-off (+7.77 ps) after one ECO round, missed hold by 0.58 ps at one endpoint,
  and missed the skew across the slice (116.2 ps), which r22's fitted balance then met.
- r20 (`runs/r20_make_signoff_rebuild.rst`): `make -j4 signoff` of commit db5917c from empty work folders; both
  partitions give SIGNOFF PASS with the figures of r16 to the last digit, and the slice with the trunk to the centre
  reached setup -6.8 ps and hold -0.6 ps after two ECO rounds, with 645.0 ps of clock insertion.
- r19 (`runs/r19_slice_eco_estimates.rst`): the ECO's estimates scaled to the extraction; 27 checks passed at sign-off
  with slack open (setup -12.6 ps, hold -0.2 ps).
- r15 to r17 (`runs/r15_partition_pin_nets.rst`, `runs/r16_staged_slice_build.rst`, `runs/r17_taller_strip.rst`):
  the partition pin nets buffered in the strip, the staged build of the slice with the partitions, and the strip of
  64.26 um that routes without overflow.

Closed:

- specification (`doc/interface.rst`, `doc/plan.rst`), the review table and the two protocol models
- RTL of all three levels with a self-checking testbench of twelve runs; function checks, coverage and mutants pass at
  every level and run in CI; `.ci/run` passed in a clean clone of commit d7e21af with an empty HOME (43.6 minutes)
- every level through clock tree, routing, fill and GDS, and through the full `signoff run` (runs r09, r12 and r13)
- both partitions signed off, after a scripted ECO stage on the routed database (`make bank-eco`, `make
  overflow-eco`): repair with the extracted wires and a new route of every net, then a slew repair by threshold voltage
  that needs no new routing (`flow/common/eco_vt.tcl`)
- the slice's routing with the RTL of DR-25: no global route overflow, and a detailed route with 0 violations (runs
  r17c, r20a, r21b)
- the slice's clock with the trunk along the north lane and the balance on fitted clock wire settings (r22, r22d,
  flat at SS): insertion 558.6 ps within 595 ps, skew across the slice 85.1 ps within 100 ps, every partition's
  latency budget and skew met in every placed position
- the slice signed off (r22d): SIGNOFF PASS with 29 checks passed, setup +2.15 ps and hold +6.01 ps in func and
  shift, drc and lvs included, on the routed partitions of r20a, which are signed off themselves
- the slice's last ECO round (`make slice-eco-fix`, r22d): hold and capacitance misses mended cell by cell on the
  extracted wires, with only the changed cells' nets and their neighbours' routed again
- the partitions' hand-off views (LEF with the partitions' own M6 shapes, Liberty one corner a session, netlist, SPEF,
  GDS) from the final databases (`make slice-parts`), and the slice's assembled GDS
- on the current RTL: requests for one line in acceptance order, also while the line is busy; the in-flight
  compare void only for the two lines that a replacement changes; bank lookups that pass a lookup waiting for its
  vector; the grow round trip counted from the bank's request; the core's PutS after a GetS's data used once, with
  the message model extended to the BackInv to all cores; `scan_en` timed in the slice's shift mode. Each has a
  testbench case or model check that fails on commit 4f93053 (`races`, the workload run's three windows, `ecc`, the
  message model's invariant), and all pass at commit 7739b94
- the request buffer never stays full of requests that wait for room (DR-42): the `buffer_full` run fails on commit
  7a7dfe5 and passes at HEAD, and the mend's review (DR-43 to DR-47) found no deadlock or order fault; DR-43, DR-45
  and DR-47 are mended
- the top's own cells within their bar: 30,564 against 33,000 (commit eae64cd, r27), with every bench figure the same
- a PutAck checked against the earlier snoops to its core for its line: the `putack` run has a phase in which the
  snoops wait behind results of their own and of other banks, and it fails on a scratch top that sends each PutAck at
  once
- the project's own checks, each seen to fail on a bad input: scan shift simulation (`make scan-sim`), four-state reset
  simulation (`make reset-sim`), the error counters' crossing simulation (`make cdc-sim`, also in CI), floorplan,
  scan, hold-buffer and SLVT checks (`make final-checks`), flat timing and the flat clock report (`make
  flat-timing`, `make flat-clocks`)
- RTL freeze (plan, RTL freeze): the mesh stop pin order, the partitions' clock latency budgets and the outlines. Three
  changes since, each with its reason: the victim list's registers (the bank's `rtl` failure of run r09), the core
  reset held for the ring node (DR-24, shown by a failing bench run) and the error counters' reads during a core
  reset (DR-25, shown by `make cdc-sim`, run r14)
- the slice's ECO stage (`make slice-eco`) repairs on the extracted parasitics, gives the changed nets new guides
  and routes every net again on the first route's guides (`ECO_REROUTE=guides`). One round took the slice of r17c
  from -92.6 to -55.5 ps of setup and from -17.0 to -0.6 ps of hold at sign-off (run r18b). A new global route of
  every net gave -197.8 ps (r18a), and a route of the touched nets alone stopped with DRT-1231 (r17)
- the ECO's estimates against the extraction (`make slice-eco-estimate`, `scripts/eco_estimate_check.py`): the nets
  of the failing paths extract 16% heavier than the estimate by global route, and the repair now scales the wire
  capacitance of its estimates by 1.16 (global route) and 1.36 (placement). The second round took the slice from
  -55.5 to -12.6 ps of setup, and its slew and capacitance pass at sign-off (run r19a)
- every stage, the slice's steps after placement and the ECO rounds rebuild when the content of what they read
  changes, not on file dates (`scripts/stage_stamps.py`), so a new checkout with an unchanged flow runs no stage again
  (shown on the overflow partition through placement: every stage current after every file was touched, and a
  changed pin script redid its floorplan and placement only); the trunk's settings (`SLICE_TRUNK`, `TRUNK_*`,
  `REGISTER_TREE_OFFSET`, `REGISTER_TREE_WIRE_LAYER`, `CLOCK_TRUNK_WIRE_RC`, `TOP_LEAF_SPREAD`) and both trunk
  scripts key the slice's tree stage, so that changing them redoes the tree and what follows only (shown on r21b's
  work folder: `SLICE_TRUNK=centre` leaves synthesis to placement current); the last ECO round's script keys its
  round (eco_3) alone

Open:

- The layout of the current RTL (run r27): the slice is through its three ECO rounds, and its sign-off run with
  `--record`, the own checks and the flat reports are still to run. Until they pass, the
  signed-off slice r22d is of commit 4f93053's RTL, and every slice layout figure above that does not name r25, r26
  or r27 is of that design.
- Of the full-buffer mend (DR-42), only the case of eight GetX for idle lines is a committed run (`buffer_full`). The
  same stop with one GetX marked for an entry and seven for its line behind it, and with a full replay queue whose
  head waits for an entry, were run only as scratch stimulus that checks that nothing stops, not the responses. The
  review's DR-44 (a request that passes marked ones is decided in every pick while the replay queue is full and the
  table is not) and DR-46 (nothing bounds how often a marked request loses a freed entry to the request being
  decided) are open as costs. The Murphi pipeline model does not have the rule.
- The vector window passes the throughput goal at 0.9988 (HEAD), and reads 0.9972, 0.9960 and 0.9980 with the
  generator's seeds 2 to 4, whose cases are not committed (scratch runs with `+verilator+seed+1`, in which seed 1
  also reads 0.9988). The traffic is 1,000 lines, 250 in each bank, whose entries hold vectors. Every request comes
  from a random core and a random line of the 1,000, GetS when the core holds nothing of the line, and a core that
  holds the line in S sends PutS one time in three before the next pair is drawn.
- The bank's bench catches 26 of 30 of its drawn mutants, the bar exactly (r27). Survivors 29 (the used-bit clear of
  the fifth way) and 95 (SRAM 3's write queue insert) are caught only by the replacement case's last phase, whose
  full write queue depends on the bank's exact timing (one lookup a cycle, queues of 8 words), so a timing change in
  the bank or the top can lose them without a failing run.The slice's survivors (function checks of commit eae64cd) are the notice rule's
  bank select (survivor 9), the tag write of a victim list entry (16), the replay queue's recheck of entry 3 (30), the
  void of a request that passes marked requests (90), the arrival follow of the line hold (94), the vector port's
  clear (96) and the result order's victim release (97); no run tells them apart.
- The bench has the twelve runs that the sign-off command allows, so the random run plays the generator's seeds 1 and
  2 with a core reset between them. Its runs take about 35 s of simulation together, against the 40 s that the
  sign-off command asks for; the `ecc` run uses a ring clock of 1.75 ns for that reason (the ring's function does not
  depend on its rate).
- The `putack` run's phase in which the order of a GetX and a PutS is open exercises its check only if the slice
  serves the GetX first, which the interface leaves free; the current RTL does. Since the banks share their PutAck
  epochs, every PutAck waits for all banks' earlier results, so the check's narrowing to the PutAck's own core and
  line was never seen to change a verdict; a top that sends each PutAck at once fails the run (a scratch copy).
- At a release the slice's bench alone must catch 85% of the overflow's mutants; it catches 73.3% and 80%. The
  overflow's own bench catches 96.7% and 100%, but counts only as an extra bench.
- Replacement traffic spread evenly over 60,000 lines, where nearly every request evicts, stopped the testbench's
  replacement window with no progress; the window now sends 85% of its requests to four lines of each set. Whether
  the slice or the bench's cores stopped was not found.
- The reference model takes an older vector free as made once 40 later requests of its bank have arrived. That bound
  is the model's, not the interface's.
- The pipeline model (`model/pipeline.m`) has no overflow queues or credits, so of the vector port's send rule it
  checks only the unanswered allocations and the open reads, and at its size an allocation never has two older reads
  open. It models one bank, so it cannot show whether a free still queued in the overflow (up to 17 cycles before its
  grant) lets another bank's grow, accepted after the free's response was sent, be answered full, which the
  interface's rule that a sent response has freed its vector would forbid. That case was found by reading and has not
  been run.
- The slice's placement reads setup -245.95 ps in r27 (r26's trials: -744.5 and -721.2 ps) on `scan_en` to
  `u_bank3/scan_en` in the merged capture and shift constraints, through the placer's chain of BUFx16f stages across
  the strip; the tree's repair clears it. After the tree one endpoint misses, `scan_out[3]` at -41.7 ps: bank 0's
  chain end drives a port on the east edge, 611 ps after the clock on the bank's view, against the 500 ps output
  delay that the capture constraints give every scan output. After the global route's repair r27 reads -10.8 ps.
- The slice's first and second ECO rounds in r27 leave hold at -0.88 and -1.91 ps at FF inside the top, from
  `u_input.req_port_data[4]` to `u_input.g_request_place[0].stored[50]`, whose clock passes its place's clock gate
  (r25's worst hold was on the same kind of path). Its hold repair took 546 endpoints to +10.0 ps on its own timer with 5 buffers, where r25's
  first round ended with RSZ-0064 and none. After its threshold-voltage step 25 input pins exceed 320 ps of slew on
  the extracted wires, partition pins among them (the worst 1,009.5 ps at `u_bank3/inject_position[3]`, a
  configuration bus to all five partitions; 992.9 ps in trial r27a), while the flow's final report counts one slew
  violation (375 ps). The partitions' timing views carry no slew limit (no `max_transition` in their Liberty), so
  neither the flow's repair nor sign-off's electrical check, which reads the Liberty and SDC limits, judges these
  pins; only the flat timing report sees their effect inside the partitions. With `set_max_transition 320
  [current_design]` ahead of the last ECO round's repair, a scratch run of that round on the first round's result
  found 16 slew violations and inserted 23 buffers in 16 nets, but its detailed route then stopped with DRT-1231 (no
  access point at a flip-flop's SE pin, on a neighbour's net that the round routes again), so the change is not
  committed. The last round has no answer to DRT-1231 yet.
- The bank's global route spent 72 minutes repairing 1,587 endpoints toward its 40 ps setup margin in r25 (10 minutes
  on the wider bank of r26), and its detailed routes take about two hours each on a loaded machine (M3 spacing), so
  `make -j4 signoff` no longer fits in one working session.
- A grow that parks, or holds E5 for a busy vector port, is answered later than 13 cycles; the interface counts that
  as contention (DR-28).
- `make -j4 signoff` with the slice's three ECO rounds has not run as one command: r22d's rounds ran by hand on r22's
  work folder (the second with `make slice-eco ECO_INPUT=6_1_fill`, the last with the steps of `make
  slice-eco-fix-steps`), and r22 itself was built from synthesis in its own checkout of commit eb6c03a. The last
  complete run of the command was r20a (commit db5917c, about 5 h 10 min to the end of the own checks, its sign-off
  runs started by hand); the mended rule (commit 07b757b) has not run.
- Flat timing of r22d misses setup by 1.9 ps at one endpoint (`u_bank0/result_valid` to `u_output.snoop_data[66]`,
  the library setup time there 34.3 ps), a path that sign-off on the partitions' views passes; flat hold passes. The
  last ECO round mends hold and capacitance only, so no round has been given to it (listed in `signoff/pending`).
- The repair rounds (`eco.tcl`) route every signal net again, which moved short paths by up to 16 ps at FF after the
  second round's hold repair (r22b: +10.0 ps on its timer, -5.8 ps routed). The last round mends what is left, so the
  slice's result depends on it.
- `ECO_REROUTE=touched` cannot be given to one later round: the setting keys the first round's stage too, so the stage
  keys refuse a third round with it. Run by hand (r22c), that round stopped in `repair_design` with RSZ-3006, on a
  load pin that its guard for nets with broken guides holds dont_touch. Not mended, since an edit to `eco.tcl`
  re-keys every level's ECO stage.
- The ECO's later rounds time their hold repair on the placement estimate scaled by 1.36 for setup, which makes short
  paths look slower than they route (r21c: +10.0 ps on the estimate, -6.9 ps routed). The scale should serve setup
  only (reasoned from r21c's figures, not tried).
- The first ECO round finds a wire on none of its touched nets with the lane trunk (FLW-0963: 0 of 2,285 in r22;
  816 of 948 with the trunk to the centre in r20a), while the second round found 450 of 586 (r22b). Every signal
  wire is removed and routed again on the guides anyway, and the routes ended with 0 violations; why was not found.
- The top's leaf balance (`TOP_LEAF_SPREAD`) with a later top lost setup after one ECO round (r23) and is off; whether
  a later top could be met with more rounds was not tried.
- Known weaknesses of the testbench, from mutants that survive (each run's mutants report lists them). The cases now
  catch the in-flight table's `hold` reset value, the ring node's `~core_rst_seen` term of the error count (a
  counter read past 16,384), the overflow arbiter's `ahead` term, the used-bit rule of way 4, the bank's write-word
  condition and its `is_request` term; each was seen to fail its run with the mutant applied by hand to a copy of
  the RTL. The survivors listed for the RTL of commit 4f93053 (the victim list's entries 6 and 7, the choice of `s5_full`,
  state code 11 of an entry, the bank's `busy` term, the overflow port's `read_issue` condition) were reasoned to be
  unreachable on that RTL and have not been looked at again on the current one, whose line numbers and result
  places differ. On the current RTL (`make function`, commit 7739b94) every level passes its mutant bars, and
  the survivors are in `rtl/dir_bank_match.sv` and `rtl/dir_bank_victim_list.sv` (bank), `rtl/dir_bank_victim_list.sv`
  and `rtl/dir_bank_vector_port.sv` (slice), and `rtl/dir_overflow_port.sv` (overflow: the slot field of read and
  full answers, which the plan leaves unspecified). They have not been reasoned through. Two weaknesses from run r09's mutant notes were not looked at again: the stored copy of an
  overflow answer that is never used, and which in-flight table entry records a victim line. The `held_injection`
  rounds of the ecc case depend on exact cycle alignment, so a pipeline change can make them miss the full-queue case
  without failing; with the waiting places that has not been checked.

## Documents

- `doc/interface.rst`: ports, messages, protocol, ordering, registers and resets of the slice, enough to verify from
- `doc/plan.rst`: the implementation specification: units, pipeline, partition ports and budgets, scan, floorplan,
  clocking and the RTL freeze
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `doc/models.rst`: the two protocol models, what they leave out and what they found
- `runs/`: the table of flow runs, a record of each run that decided something, and `signoff.csv`, the figures that
  `signoff run --record` wrote for each routed level (the partitions' of r27, on r26's layouts, and
  the slice's of r22d)

## Building and testing

The tools come with the machine image: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenSTA (`sta`), KLayout, and the sign-off command `signoff`, which is the project's sign-off
and is required. `make model` also needs Debian's `rumur`, and the layout pictures (`make bank-picture` and the
like) need `xvfb-run` from Debian's `xvfb`.

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs through `.ci/run`: the function checks of `signoff run` (lock, design, bench, coverage, mutants) at every level, in parallel with both partitions through placement, the floorplan and scan check, the slice's synthesis, `signoff run --early` at every level, and `make cdc-sim` |
| `make model` | The two protocol models (rumur), outside CI |
| `make bank-place`, `overflow-place`, `slice-place` | One level through placement (stages: synth, floorplan, place, cts, route, finish); the slice needs `make slice-parts` first |
| `make bank-eco`, `overflow-eco` | The ECO stage on a routed partition: repair with the extracted wires and a new route of every net, then the slew repair by threshold voltage (`make bank-eco-vt` alone) and a new final report and GDS |
| `make slice-place-staged`, `slice-route-staged` | The slice on the partitions' views of their placed and tree stages: placement, then tree, global route and detailed route (the order of `make signoff`) |
| `make bank-stages`, `bank-stamp STAMP_STAGES="finish eco"` | The state of each stage's key at one level; the results in place recorded as current up to the stages named, for a build made before the keys or by hand |
| `make slice-eco-fix` | The slice's last ECO round (stage key eco_3, after the two repair rounds): on the extracted wires of the second round's result, `repair_design` with a 5% capacitance margin, one hold buffer at each endpoint under 6 ps of hold at FF (endpoints with setup slack under 40 ps are left and reported), the new cells placed with all others locked, and only their nets and those of the cells beside them routed again (`flow/dir_slice/slice_eco_fix.tcl`) |
| `make slice-eco-estimate` | The slice's routed database timed on the ECO's estimates and on its extraction, with the ratio of their wire capacitance over all nets and over the failing paths' nets (`ESTIMATE_BY=placement` for the estimate of later rounds) |
| `make slice-parts` | The partitions' views for the slice from their final databases: LEF, Liberty one corner a session, netlist, SPEF and GDS |
| `make -j4 signoff` | Every level to GDS from a clean checkout, the slice in step with the partitions and all through their ECO stages (the slice's two repair rounds and its last round), then `signoff run` at every level and the project's own checks; the partitions route, are repaired and take their sign-off runs while the slice routes and is repaired |
| `make final-checks`, `scan-sim`, `reset-sim`, `flat-timing`, `flat-clocks` | The project's own checks on the routed databases |
| `make cdc-sim` | The error counters' crossing simulation on the RTL, with a synchronizer model that can resolve a bit one cycle late |

Everything under `build/` is rebuilt from the committed files. Each stage records in `build/dir_<level>/stamps/` a
key of what it read: the key of the stage before, the files of the level's flow folders that the stage reads first
(every file that no setting names counts as read by synthesis, with the RTL, the settings given on the command line
or in the environment, `NUM_CORES` included, and the ORFS scripts, platform and tool versions; an `ECO_*` setting
keys the first ECO round, and the trunk's settings the slice's tree stage), and for the slice the
partition views. A stage whose key holds keeps its results. The first stage whose key differs or is missing loses
its results with every later stage of its level and runs again. Runs repeat exactly only at one thread count, so each level keeps its own (`dir_bank` 8, `dir_overflow` 6,
`dir_slice` 8, set in the Makefile), and `NUM_CORES` given on the command line replaces them and rebuilds every
level from synthesis. A build folder from before the keys is taken over with `make
<level>-stamp`, or the next run rebuilds it. The slice's stages are recorded each on the views that they were made
with (`make slice-parts PARTITION_STAGE=3_place` before `make slice-stamp STAMP_STAGES=place`, and so on).
