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
(`runs/r16_staged_slice_build.rst`, the partitions rebuilt with the flow of commit c0d6d45), r19a
(`runs/r19_slice_eco_estimates.rst`), r20a and r20b (`runs/r20_make_signoff_rebuild.rst`: `make -j4 signoff` of
commit db5917c from empty work folders, and the lane trunk routed on a copy), or r21b (`runs/r21_lane_trunk_default.rst`:
the slice of commit 8fb3204, with the lane trunk as default and `REGISTER_TREE_LEAD=20`, rebuilt from synthesis on the
partitions of r20a, routed and repaired by one ECO round, judged by its full sign-off run and the own checks). Both
partitions are signed off, again in r20a with the same figures. The slice of r21b passes setup at sign-off and flat,
and misses hold by 0.6 ps at one endpoint and the skew across the slice by 16.2 ps.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS | 1.25 ns, with extracted parasitics | bank +2.4 ps (r16b, r20a), overflow +92.9 ps (r16a, r20a); slice -6.8 ps (2 endpoints), flat -10.7 ps (r20a); slice passes at sign-off, flat +2.4 ps (r21b) | sign-off, `make flat-timing` |
| Hold at FF | 8 ps uncertainty | bank +2.5 ps (r16b, r20a), overflow +8.4 ps (r16a, r20a); slice -0.6 ps (1 endpoint), flat -0.6 ps (r20a); slice -0.58 ps at 1 endpoint in func and shift, flat -0.6 ps at 1 (r21b) | sign-off, `make flat-timing` |
| Ring clock, asynchronous | 10 ns, 5 ns port delays | constrained, crossings pass at every level | r13 sign-off |
| Throughput | at least 0.99 requests a cycle | 0.9953 | testbench, workload run |
| Uncontended latency | 9 cycles, 13 with a vector | 9 and 13 | testbench, latency run |
| Grow round trip | 9 cycles | assertion in `dir_bank`, never fired in the twelve runs | testbench |
| Clock insertion | 595 ps | 645.0 ps at SS (not met, r20a, trunk to the centre); 581.1 ps at SS and 400.6 ps at FF (r21b, lane trunk) | `make flat-clocks` |
| Skew | 80 ps in a partition, 100 ps across the slice | flat at SS (r21b): banks 65.9 to 66.4 ps, overflow 52.9 ps; across the slice 116.2 ps at SS (not met) and 69.4 ps at FF; 84.2 ps at SS with the trunk to the centre (r20a) | `make flat-clocks` |
| Clock slew | 60 ps at TT | passes at every level | r13 sign-off |
| Partition clock budgets | bank 320 ps inside and 275 ps to its pin, overflow 260 ps and 345 ps (bank 310 and 285 ps, overflow 355 ps up to r20) | flat at SS (r21b): bank 314.1 to 315.4 ps inside and 192.3 to 229.2 ps to its pins, overflow 230.0 ps and 278.4 ps | `make flat-clocks` |
| Hold buffers | under 10% of cell area | bank 8.60%, overflow 3.97% (r16), slice 4.78% (r21b) | `make final-checks` |
| SLVT | at most 35% of cells | bank 13.32%, overflow 26.39% (r16), slice 13.87% (r21b) | `make final-checks` |
| Outline | about 2:1, long edge north | 511.92 x 269.19 um (1.90:1) | `make final-checks`, r17c |
| Partition starting utilization | 53% | bank 52.9%, overflow 44.7% (width set by its pins) | r06, r04 |
| Channels | at most 12 um | 6.048 um between partitions, 0.288 to 0.528 um at the SRAMs | `make final-checks`, r13 |
| Pins | mesh north in the written order, west and east lists | floorplan check passes at every level | `make final-checks`, r13 |
| Layers | partitions' signals M2 to M5 and supply straps M6, top M7, power M8 and M9 | no partition wire above M6, no top wire above M7 | `make final-checks`, r13 |
| Static IR drop | 2% (0.5% a partition, 1.5% top) | bank 0.11%, overflow 0.11%, slice 0.49% on VDD and 0.86% on VSS (at the clock branch heads) | r13 sign-off |
| DRC and LVS | no class of error beyond a stock block's | 0 violations and LVS pass at every level (r13); the slice passes drc and lvs (r19a, r20a, r21b) | sign-off |
| Scan | every chain shifts | all 22 chains of the slice and 4 of each partition, flat, on the levels of r21b | `make scan-sim` |
| Reset | no control output unknown after reset | 0 unknown bits in 800 samples, gate level, same netlists | `make reset-sim`, r21b |
| Size | about 120,000 cells | 184,657 cells over all levels; the slice's own 32,030, buffers and ties aside, within its bar of 33,000 | r13 sign-off |
| Function checks | bench, coverage 90%, mutants 85% and 70% | pass at every level | r13 sign-off |
| Protocol models | no error, under 5 minutes each | message 112 s, pipeline 250 s, no error | `make model`, r08 |

## Status

Run r22 (`runs/r22_fitted_lane_balance.rst`) rebuilt the slice from synthesis with the flow of commit eb6c03a, on the
partitions of r20a, with one ECO round. The tree script now times the trunk and the top's register tree on clock wire
settings fitted to r21b's routed slice, and counts its delay chains again from their estimated effect. Flat at SS,
every clock check passes: the skew across the slice is 85.2 ps (limit 100), insertion 558.6 ps, bank pins 207.1 to
220.1 ps. Timing got worse: its sign-off run gives SIGNOFF OPEN, with 28 checks passed and slack open at setup -28.7 ps
and hold -12.2 ps. Flat timing reads setup -33.3 ps at 3 endpoints and hold -12.2 ps at 21. `runs/signoff.csv` holds
r22's figures, since r22 is what the committed flow builds. The top is now clocked about 20 ps earlier against the
partitions than in r21b, and long bank-to-top result paths lose that much. A leaf balance for the top's own tree
(`TOP_LEAF_SPREAD`, off by default, commit 12349c1) has been tried on placement estimates only. Its routed run (r23)
was stopped in its tree stage. The table's r21b figures (setup +7.77 ps, hold -0.58 ps, skew across the slice
116.2 ps) come from the flow before commit 0efc1c8. The layout picture `runs/dir_slice_route.png` is r22's routed
slice, drawn from its GDS.

![routed slice of run r22](runs/dir_slice_route.png)

Run r21 (`runs/r21_lane_trunk_default.rst`) made the trunk along the north lane the slice's default and rebuilt the
slice from synthesis on the partitions of r20a. Every partition pin now has a driver beside it, which took bank 2's
latency from 321.6 to 314.1 ps, and the bank's budget is 320 ps from such a driver (it was 310 ps from an ideal edge;
plan, Clocking). The top's register tree aims `REGISTER_TREE_LEAD` ps before the partitions' registers: 40 ps (r21a)
ended the global-route repair at -46.56 ps setup and -17.98 ps hold and was stopped; 20 ps (r21b) ended it at
-16.98 ps and +9.69 ps. r21b routed to 0 violations in 44 minutes and one ECO round took it to +7.77 ps setup and
-2.25 ps hold in the flow's final report. Its full sign-off run gives SIGNOFF OPEN: 28 checks pass, drc and lvs among
them, and slack is open, with setup +7.77 ps in every mode and corner and hold 0.58 ps short at one endpoint (func and
shift); flat timing reads +2.4 ps setup and -0.6 ps hold. The flat clock report
at SS passes insertion (581.1 ps), every partition budget and every partition's skew, and fails the skew across the
slice: 116.2 ps against 100, between the top's latest register (546.9 ps midway) and bank 3's earliest (430.7 ps).
The pin drivers added 16 to 21 ps to the banks that the trunk passes, which the balance on placement estimates did
not show, so bank 0's pin came at 229.2 ps against bank 3's 192.3 ps. At FF every clock check passes. A second ECO
round on a copy, which also took one delay stage from the top's register chain and one from bank 0 (r21c), brought
the skew to 100.9 ps (still 0.9 ps over) and insertion to 565.3 ps, but its hold repair, on the placement estimate
scaled for setup, left hold at -5.21 ps at 10 endpoints at sign-off; r21b stays the recorded result.

Run r20 (`runs/r20_make_signoff_rebuild.rst`) rebuilt every level from an empty build folder with `make -j4 signoff`
of commit db5917c: both partitions give SIGNOFF PASS again with the figures of r16 to the last digit (`dir_bank` 28
checks, setup +2.4 ps, hold +2.5 ps; `dir_overflow` 28 checks, +92.9 ps, +8.4 ps), and the slice with the trunk to
the centre reached setup -6.8 ps and hold -0.6 ps at sign-off after two ECO rounds, with 645.0 ps of clock insertion.
Its sign-off run, started again and run to its end, passed 28 checks, drc and lvs among them, and
failed record on the power figure, which now counts the partitions' own runs.

Earlier status (r16 to r19): the partitions were signed off in r16; the slice of r19a (the route of r17c, strip of 64.26 um, outline 511.92 x 269.19 um, and two ECO rounds)
was given a full `signoff run` with `--record`: 27 checks passed, drc (281 of 1,404 windows) and lvs included, with
slack open (setup -12.6 ps at 4 endpoints, hold -0.2 ps at one) and levels failing for want of the partitions' runs
on that machine.

Run r15 (`runs/r15_partition_pin_nets.rst`) found why the slice's global route overflowed on M6: the router kept
the 508 nets that join partition pins only on M5 to M7. The slice now buffers each of them in the strip before
detailed placement.

Run r16 (`runs/r16_staged_slice_build.rst`) built every level again from empty work folders with the flow of commit
c0d6d45. The overflow partition gives SIGNOFF PASS with the figures of r15 to the last digit (setup +92.9 ps, hold
+8.4 ps). The bank partition, rebuilt through its ECO stage on 8 threads, gives SIGNOFF PASS (setup +2.4 ps,
hold +2.5 ps; r13 read +25.2 ps and +2.0 ps). The slice was built in step with the partitions (placed on their placed views, its tree on
the views of their trees), which `make signoff` now follows. Its global route did not converge: 607 overflow left
after 50 congestion iterations, whose detours took setup on the guides to -668.9 ps, against -89.2 ps after the
first pass alone (9,046 overflow). The first pass's overflow lies in the band along the partitions' north edge,
where the 508 buffers stood at one height; spread over 40 um of the strip, the first pass overflowed 3,602 and read
-82.6 ps. The slice is not yet routed with the RTL of DR-25.

Run r17 (`runs/r17_taller_strip.rst`) found the strip itself full: the guides of r16's route put the strip's M6
at about 90% of its tracks from x = 160 to 320 um, while M6 over the partitions carried almost nothing. Strips of
59.4 and 64.8 um both routed without overflow after 10 congestion iterations. The strip is now 64.26 um, the tallest
that keeps the outline at 1.9:1. The slice then routed without overflow after 9 iterations, read -9.6 ps after its
global-route repair, and reached 0 detailed-route violations in 55 minutes (12 threads). With the partitions' final
views and extracted wires it reads -92.6 ps setup and -17.0 ps hold. Its first ECO round stopped in detailed routing
with DRT-1231 (a pin beside a changed cell with no access point).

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
- the slice's clock with the trunk along the north lane (r21b, flat at SS): insertion 581.1 ps within 595 ps, every
  partition's latency budget and skew met in every placed position; setup met at sign-off and flat
- the partitions' hand-off views (LEF with the partitions' own M6 shapes, Liberty one corner a session, netlist, SPEF,
  GDS) from the final databases (`make slice-parts`), and the slice's assembled GDS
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
  `REGISTER_TREE_LEAD`) and both trunk scripts key the slice's tree stage, so that changing them redoes the tree and
  what follows only (shown on r21b's work folder: `SLICE_TRUNK=centre` leaves synthesis to placement current)

Open:

- The slice's hold: -0.58 ps at one endpoint in func and shift at sign-off (r21b, after one ECO round), from
  `u_input.evict_port_data[4]` to `u_input.g_notice_place[1].stored[42]`; flat -0.6 ps at the same endpoint.
- Skew across the slice at SS: 116.2 ps against 100 ps (r21b). The banks' pins spread over 192.3 to 229.2 ps, because
  the tree script's balance on placement estimates did not show the new pin drivers' delay, and the top's
  registers span 471.0 to 546.9 ps midway. Taking one delay stage from bank 0 and one from the top's register chain
  by ECO (r21c) gave 100.9 ps: the top's own registers then spread over 453.8 to 531.9 ps, the latest behind the
  in-flight table's tag clock gates. Next: count the pin drivers in the tree script's balance, and bring the top's
  gated branches in line with its free ones.
- The ECO's later rounds time their hold repair on the placement estimate scaled by 1.36 for setup, which makes short
  paths look slower than they route (r21c: +10.0 ps on the estimate, -6.9 ps routed). The scale should serve setup
  only (reasoned from r21c's figures, not tried).
- `make -j4 signoff` has run as one command from empty folders (r20a, about 5 h 10 min to the end of the own checks),
  but with its sign-off runs started by hand; the mended rule (commit 07b757b) has not run, and the slice's default
  of two ECO rounds has not run with the lane trunk (r21b was signed off after one round).
- The ECO's incremental route found a wire on none of the touched nets with the lane trunk (FLW-0963: 0 of 1,840 in
  r20b, 0 of 2,085 in r21b; 816 of 948 with the trunk to the centre in r20a). Every signal wire is removed and routed
  again on the guides anyway, and both routes ended with 0 violations; why was not found.
- The second ECO round repairs on the scaled placement estimate, from which its own moves look like losses (r19b,
  r20a: -11.16 ps extracted read as -31.4 ps); it still gained 4.4 ps in r20a.
- `runs/signoff.csv` holds the slice's figures of r21b's sign-off run (`--record`); its record check failed in r20a
  only because the power figure now counts the partitions' own runs.
- Known weaknesses of the testbench, from mutants that survive (each run's mutants report lists them). The cases now
  catch the in-flight table's `hold` reset value, the ring node's `~core_rst_seen` term of the error count (a
  counter read past 16,384), the overflow arbiter's `ahead` term, the used-bit rule of way 4, the bank's write-word
  condition and its `is_request` term; each was seen to fail its run with the mutant applied by hand to a copy of
  the RTL. These survivors are left, each because no input sequence reaches it (reasoned from the RTL, not proved by
  a tool): the victim list's entries 6 and 7 (`rtl/dir_bank_victim_list.sv:96`; at most 6 entries of a bank are ever
  valid, bounded by the 6-place result queue), the choice of `s5_full` for `current_full` and the stored `s5_error`
  (`rtl/dir_bank.sv:514`; the write queue is never full when an allocating lookup's answer arrives), state code 11
  of an entry (never written, and SEC-DED corrects or zeroes every error), the bank's `busy` term (a count of 0
  that the top ignores) and the overflow port's `read_issue` condition of `answer_slot_next` (a slot number that no
  bank reads). Two weaknesses from run r09's mutant notes were not looked at again: the stored copy of an
  overflow answer that is never used, and which in-flight table entry records a victim line. The `held_injection` rounds of the ecc case depend on exact cycle alignment, so a pipeline change
  can make them miss the full-queue case without failing. The bench's twelve runs took 43 s together in the sign-off run of
  r19a, over the 40 s that the sign-off command asks for, on a machine busy with other runs. At a release the overflow's own bench alone must catch 85% of the
  mutants.

## Documents

- `doc/interface.rst`: ports, messages, protocol, ordering, registers and resets of the slice, enough to verify from
- `doc/plan.rst`: the implementation specification: units, pipeline, partition ports and budgets, scan, floorplan,
  clocking and the RTL freeze
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `doc/models.rst`: the two protocol models, what they leave out and what they found
- `runs/`: the table of flow runs, a record of each run that decided something, and `signoff.csv`, the figures that
  `signoff run --record` wrote for the routed partitions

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
| `make slice-eco-estimate` | The slice's routed database timed on the ECO's estimates and on its extraction, with the ratio of their wire capacitance over all nets and over the failing paths' nets (`ESTIMATE_BY=placement` for the estimate of later rounds) |
| `make slice-parts` | The partitions' views for the slice from their final databases: LEF, Liberty one corner a session, netlist, SPEF and GDS |
| `make -j4 signoff` | Every level to GDS from a clean checkout, the slice in step with the partitions and both through their ECO stages, then `signoff run` at every level and the project's own checks; the partitions route, are repaired and take their sign-off runs while the slice routes and is repaired |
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
