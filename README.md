# Dubno-DIR

Dubno-DIR is one slice of the compressed coherence directory of a 48-core processor, in ASAP7 at 800 MHz. The slice
keeps the state (I, S, X) and the sharers of every line that the cores' L2 caches hold for its 48th of the address space,
in four banks of 256 sets by 8 ways and an overflow store of 1,024 full sharer vectors. It answers each request from its
mesh stop with a grant or a retry, and sends invalidations, forwards, recalls and Put acknowledgements to the cores. It is
built as three levels: the top `dir_slice`, the bank partition `dir_bank` placed four times, and the overflow partition
`dir_overflow`.

![slice with its routed partitions](runs/dir_slice_place.png)

The picture is the routed slice of run r17, 511.92 x 269.19 um, with the routed partitions of run r16 drawn into their
outlines (`runs/runs.rst` says how it is drawn). The strip's east-west buses fill M6 (light blue) above the partitions.

## Targets and results

Figures come from run r13 (`runs/r13_partition_ecos_slice_route.rst`) unless a row names run r14
(`runs/r14_dr25_slice_eco_rounds.rst`) or r16a and r16b (`runs/r16_staged_slice_build.rst`, the partitions rebuilt with
the flow of commit c0d6d45). The partitions' ECO stages ran with the flow of commit e5148f1. The slice was
built with the RTL of commit 017dc88 and the flow of commit 8b3cb3f, and its sign-off run read the constraints, bench
and pending list of commit 541bddd. The ECO rounds of run r14 ran on a copy of that slice with the flow of commit
2e73b16. Both partitions are signed off. The recorded slice is routed without violations, fails slack and slew, and
predates the RTL's fix of DR-25 (commit cec12ca), so its `rtl` check now fails too.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS | 1.25 ns, with extracted parasitics | bank +2.4 ps (r16b), overflow +92.9 ps (r16a); slice -87.0 ps (109 endpoints), -91.3 ps flat; slice after three ECO rounds -6.7 ps (4 endpoints) | r13 sign-off, `make flat-timing`; r14 sign-off of slack and electrical only |
| Hold at FF | 8 ps uncertainty | bank +2.5 ps (r16b), overflow +8.4 ps (r16a); slice -21.4 ps (171 endpoints), -21.6 ps flat; slice after three ECO rounds -4.6 ps (1 endpoint) | r13 sign-off, `make flat-timing`; r14 sign-off of slack and electrical only |
| Ring clock, asynchronous | 10 ns, 5 ns port delays | constrained, crossings pass at every level | r13 sign-off |
| Throughput | at least 0.99 requests a cycle | 0.9953 | testbench, workload run |
| Uncontended latency | 9 cycles, 13 with a vector | 9 and 13 | testbench, latency run |
| Grow round trip | 9 cycles | assertion in `dir_bank`, never fired in the twelve runs | testbench |
| Clock insertion | 595 ps | 724.2 ps at SS (not met), 537.4 ps at FF | `make flat-clocks`, r13 |
| Skew | 80 ps in a partition, 100 ps across the slice | flat at SS: bank 72.2 ps, overflow 51.5 ps; slice 108.6 ps at SS and 126.8 ps at FF (not met) | `make flat-clocks`, r13 |
| Clock slew | 60 ps at TT | passes at every level | r13 sign-off |
| Partition clock budgets | bank 310 ps inside and 285 ps to its pin, overflow 260 ps and 355 ps | flat at SS: bank 316.8 ps inside (not met) and 351 to 370 ps to its pins (not met), overflow 229.0 ps and 438.0 ps (not met) | `make flat-clocks`, r13 |
| Hold buffers | under 10% of cell area | bank 8.79%, overflow 3.94%, slice 4.95% | `make final-checks`, r13 |
| SLVT | at most 35% of cells | bank 13.31%, overflow 26.42%, slice 14.18% | `make final-checks`, r13 |
| Outline | about 2:1, long edge north | 511.92 x 258.93 um (1.98:1) | `make final-checks`, r13 |
| Partition starting utilization | 53% | bank 52.9%, overflow 44.7% (width set by its pins) | r06, r04 |
| Channels | at most 12 um | 6.048 um between partitions, 0.288 to 0.528 um at the SRAMs | `make final-checks`, r13 |
| Pins | mesh north in the written order, west and east lists | floorplan check passes at every level | `make final-checks`, r13 |
| Layers | partitions' signals M2 to M5 and supply straps M6, top M7, power M8 and M9 | no partition wire above M6, no top wire above M7 | `make final-checks`, r13 |
| Static IR drop | 2% (0.5% a partition, 1.5% top) | bank 0.11%, overflow 0.11%, slice 0.49% on VDD and 0.86% on VSS (at the clock branch heads) | r13 sign-off |
| DRC and LVS | no class of error beyond a stock block's | 0 violations and LVS pass at every level | r13 sign-off |
| Scan | every chain shifts | all 22 chains, flat, on the routed levels of r13 | `make scan-sim` |
| Reset | no control output unknown after reset | 0 unknown bits in 800 samples, gate level, same netlists | `make reset-sim` |
| Size | about 120,000 cells | 184,657 cells over all levels; the slice's own 32,030, buffers and ties aside, within its bar of 33,000 | r13 sign-off |
| Function checks | bench, coverage 90%, mutants 85% and 70% | pass at every level | r13 sign-off |
| Protocol models | no error, under 5 minutes each | message 112 s, pipeline 250 s, no error | `make model`, r08 |

## Status

The partitions are signed off: `signoff run` gives SIGNOFF PASS for `dir_bank` (27 checks, run r16b) and
`dir_overflow` (28 checks, run r16a), both rebuilt from empty work folders. `runs/signoff.csv` holds their figures of
r16 and the slice's of r13. The slice is not: SIGNOFF OPEN (27 checks passed, recorded, run r13), with
slack and electrical open (setup, hold and 37 slew pins). Since the fix of DR-25 its `rtl` check fails as well,
because the slice was not placed and routed again: the rebuild of run r14 overflowed in global routing. Each miss is
a row of `signoff/pending` with its figure.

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

Closed:

- specification (`doc/interface.rst`, `doc/plan.rst`), the review table and the two protocol models
- RTL of all three levels with a self-checking testbench of twelve runs; function checks, coverage and mutants pass at
  every level and run in CI; `.ci/run` passed in a clean clone of commit 5515bdc with an empty HOME
- every level through clock tree, routing, fill and GDS, and through the full `signoff run` (runs r09, r12 and r13)
- both partitions signed off, after a scripted ECO stage on the routed database (`make bank-eco`, `make
  overflow-eco`): repair with the extracted wires and a new route of every net, then a slew repair by threshold voltage
  that needs no new routing (`flow/common/eco_vt.tcl`)
- the slice's routing: no global route overflow, and a detailed route with 0 violations (run r13); its sign-off passes
  size, crossings, macros, routing, LVS, DRC, clocks, power, IR drop and levels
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
- the slice's ECO stage (`make slice-eco`) routes only the nets that its repair changed and times them on estimates
  under the extracted parasitics; on the routed slice of r13 three rounds took setup from -87.0 to -6.7 ps at
  sign-off and cleared every slew miss (run r14)

Open:

- The slice must be placed and routed again with the RTL of DR-25. The rebuilds of runs r14 and r16 overflowed in
  global routing; in r16 the congestion iterations left 607 and wrecked timing (-668.9 ps on the guides). With the
  partition-to-partition buffers spread over the strip's height the first pass overflowed 3,602 (r16c), still highest
  at x = 200 to 240 um, y = 200 to 230 um, where the second bank's and the overflow partition's ports meet.
  With 20 congestion iterations on that placement M2 to M5 cleared, but 549 overflow stayed on M6 and M7, and
  setup on the guides fell to -257.5 ps. The congestion report lists only 10 of those gcells, all of no capacity
  just inside the partitions' north edge where nets reach partition pins; where the rest lies is not yet known.
- Slice timing on the recorded layout: setup -87.0 ps and hold -21.4 ps at sign-off, slew over the limit at 37 pins.
  ECO rounds on a copy reached -6.7 ps and -4.6 ps with no slew miss; a fourth round was worse (-14.5 ps), and the
  ECO's hold repair reads as met a path that sign-off reads at -4.6 ps. Those layouts carry the RTL before DR-25 and
  are not kept.
- Clock insertion (724.2 ps against 595 ps) and skew across the slice (108.6 ps at SS, 126.8 ps at FF, against 100 ps),
  flat on the routed levels of r13. The trunk reaches the bank clock pins at 351 to 370 ps against their 285 ps budget,
  and the bank's own tree takes 316.8 ps against 310. The new trunk (two stages, M6 and M7) reached the bank pins
  about 70 ps earlier at global route on r13's placement (run r14), but has not been through detailed routing.
- The bank's clock tree: in the placed bank of r16 its SRAM clock pins are the latest sinks (371.4 ps at placement
  parasitics, SS), and the register tree carries about 130 ps of delay stages that line it up with the gated
  branches. Stronger tree buffers and sink clusters gave 348 to 355 ps, a delay-buffer derate nothing (r16d); the
  310 ps budget is not met and no change was made.
- `make signoff` has not been run end to end as one command: r16 ran its steps one at a time, and the slice's stopped
  at global routing. Its two slice ECO rounds with a 20 ps margin have not been run as such.
- The ORFS stages rebuild on file dates, not on the content of their inputs; a fresh checkout rebuilds everything. The
  slice's steps after placement are called by name (`slice-route-staged`) and always run again.
- Known weaknesses of the testbench, from mutants that survive (each run's mutants report lists them): the used-bit
  rule of way 4, the victim list's window counter at one cycle alignment and its create condition, the stored copy of
  an overflow answer that is never used, which in-flight table entry records a victim line, the bank's write-word
  and busy conditions named in run r09's mutant notes, and the overflow port's `read_issue` condition of
  `answer_slot_next` (`rtl/dir_overflow_port.sv`, a survivor in the sign-off run of r16a). At a release the overflow's own bench alone must catch 85% of
  the mutants.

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
| `make slice-parts` | The partitions' views for the slice from their final databases: LEF, Liberty one corner a session, netlist, SPEF and GDS |
| `make signoff` | Every level to GDS from a clean checkout, the slice in step with the partitions and both through their ECO stages, then `signoff run` at every level and the project's own checks |
| `make final-checks`, `scan-sim`, `reset-sim`, `flat-timing`, `flat-clocks` | The project's own checks on the routed databases |
| `make cdc-sim` | The error counters' crossing simulation on the RTL, with a synchronizer model that can resolve a bit one cycle late |

Everything under `build/` is rebuilt from the committed files.
