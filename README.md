# Dubno-DIR

Dubno-DIR is one slice of the compressed coherence directory of a 48-core processor, in ASAP7 at 800 MHz. The slice
keeps the state (I, S, X) and the sharers of every line that the cores' L2 caches hold for its 48th of the address space,
in four banks of 256 sets by 8 ways and an overflow store of 1,024 full sharer vectors. It answers each request from its
mesh stop with a grant or a retry, and sends invalidations, forwards, recalls and Put acknowledgements to the cores. It is
built as three levels: the top `dir_slice`, the bank partition `dir_bank` placed four times, and the overflow partition
`dir_overflow`.

![slice with its routed partitions](runs/dir_slice_place.png)

The picture is the routed slice of run r12, 511.92 x 258.93 um, with its routed partitions drawn into their outlines
(`runs/runs.rst` says how it is drawn). The strip's east-west buses fill M6 (light blue) above the partitions.

## Targets and results

Figures come from run r12 (`runs/r12_partitions_on_m5_slice_m6.rst`), made with the flow of commit 1ea5401 and, for
the overflow's ECO, of commit 79ed641. Every level has been through routing, GDS and the full
`signoff run`. The slice's detailed route is unfinished (422 violations), and it holds the bank of r12a and the
overflow after its first ECO (the second, which added one slew buffer and routed every net again, is not yet in the
slice), so its rows are first figures, not sign-off.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS | 1.25 ns, with extracted parasitics | bank +22.9 ps, overflow +93 ps; slice -257.5 ps (887 endpoints, not repaired after global routing), -260.9 ps flat | r12 sign-off, `make flat-timing` |
| Hold at FF | 8 ps uncertainty | bank -5.7 ps (25 outputs), overflow +0.9 ps; slice -38.0 ps (392 endpoints), -35.4 ps flat | r12 sign-off, `make flat-timing` |
| Ring clock, asynchronous | 10 ns, 5 ns port delays | constrained; slice crossings listed, one chain end on a synchronizer open | r12 sign-off |
| Throughput | at least 0.99 requests a cycle | 0.9953 | testbench, workload run |
| Uncontended latency | 9 cycles, 13 with a vector | 9 and 13 | testbench, latency run |
| Grow round trip | 9 cycles | assertion in `dir_bank`, never fired in the twelve runs | testbench |
| Clock insertion | 595 ps | 714.9 ps at SS (not met), 526.2 ps at FF | `make flat-clocks`, r12 |
| Skew | 80 ps in a partition, 100 ps across the slice | flat at SS: bank 79.0 ps, overflow 51.5 ps; slice 186.9 ps (not met) | `make flat-clocks`, r12 |
| Clock slew | 60 ps at TT | bank 29 ps, overflow 22 ps; slice 103 ps at 6 flops (not met) | r12 sign-off |
| Partition clock budgets | bank 310 ps inside and 285 ps to its pin, overflow 260 ps and 355 ps | flat at SS: bank 332.5 ps inside (not met) and 323 to 352 ps to its pins (not met), overflow 228.2 ps and 309.2 ps | `make flat-clocks`, r12 |
| Hold buffers | under 10% of cell area | bank 8.11%, overflow 3.94%, slice 4.38% | `make final-checks`, r12 |
| SLVT | at most 35% of cells | bank 13.45%, overflow 26.41%, slice 13.61% | `make final-checks`, r12 |
| Outline | about 2:1, long edge north | 511.92 x 258.93 um (1.98:1) | `make final-checks`, r12 |
| Partition starting utilization | 53% | bank 52.9%, overflow 44.7% (width set by its pins) | r06, r04 |
| Channels | at most 12 um | 6.048 um between partitions, 0.288 to 0.528 um at the SRAMs | `make final-checks`, r12 |
| Pins | mesh north in the written order, west and east lists | floorplan check passes at every level | `make final-checks`, r12 |
| Layers | partitions' signals M2 to M5 and supply straps M6, top M7, power M8 and M9 | no partition wire above M6, no top wire above M7 | `make final-checks`, r12 |
| Static IR drop | 2% (0.5% a partition, 1.5% top) | bank 0.11%, overflow 0.11%, slice 0.49% | r12 sign-off |
| DRC and LVS | no class of error beyond a stock block's | partitions: 0 violations, LVS pass; slice: 422 routing violations, 37 shorts, 45 deck markers on M4 and V4 | r12 sign-off |
| Scan | every chain shifts | all 22 chains, flat, on the routed levels of r12 (bank r12a, overflow r12c, slice r12d) | `make scan-sim` |
| Reset | no control output unknown after reset | 0 unknown bits in 800 samples, gate level, same netlists | `make reset-sim` |
| Size | about 120,000 cells | slice 33,505 cells, buffers and ties aside, against its bar of 33,000 (not met) | r12 sign-off |
| Function checks | bench, coverage 90%, mutants 85% and 70% | pass at every level | r12 sign-off |
| Protocol models | no error, under 5 minutes each | message 112 s, pipeline 250 s, no error | `make model`, r08 |

## Status

The design is not signed off. `signoff run` gives OPEN at every level: the bank for its output hold, the overflow for
one slew, and the slice for size, crossings, macros, routing, DRC, LVS, slack, clocks, electrical and levels (19
checks pass). Every miss stands in `signoff/pending` with its figure, and each level's figures are recorded in
`runs/signoff.csv`.

Closed:

- specification (`doc/interface.rst`, `doc/plan.rst`), the review table and the two protocol models
- RTL of all three levels with a self-checking testbench of twelve runs; function checks, coverage and mutants pass at
  every level and run in CI
- the top's placed timing (run r08: the in-flight compare in a cycle of its own, +9.36 ps)
- every level through clock tree, routing, fill and GDS, and through the full `signoff run` (runs r09 and r12)
- the partitions' hand-off views (LEF with the partitions' own M6 shapes, Liberty one corner a session, netlist, SPEF,
  GDS) from the routed databases (`make slice-parts`), and the slice's assembled GDS
- the project's own checks, each seen to fail on a bad input: scan shift simulation (`make scan-sim`), four-state reset
  simulation (`make reset-sim`), floorplan, scan, hold-buffer and SLVT checks (`make final-checks`), flat timing and
  the flat clock report (`make flat-timing`, `make flat-clocks`)
- RTL freeze (plan, RTL freeze): the mesh stop pin order, the partitions' clock latency budgets and the outlines; the
  one change since, in the victim list, has the bank's `rtl` sign-off failure of run r09 as its reason
- a scripted ECO stage on the routed database (`make bank-eco`, `make overflow-eco`), which routes every net again; it
  took the overflow from -10.9 ps of hold to +0.9 ps with 0 routing violations (run r12)

Open:

- The slice's routing. Global routing overflows on M6 in the strip beside the overflow partition (47,922), also with
  M6 over the partitions open to the top, since the nets that cross there stay in the strip. The detailed route, capped
  at its iteration 3, left 422 violations and 37 shorts, and the slice was not repaired after global routing, so its
  setup is -257.5 ps. The fix in view is to put the partitions' vector port pins on the edges that face the overflow,
  with banks 2 and 3 mirrored, so that those wires route over the partitions (plan, Sizes).
- Clock insertion (714.9 ps against 595 ps) and skew across the slice (186.9 ps against 100 ps) at SS, flat on the
  routed levels of r12. The trunk reaches the bank clock pins at 323 to 352 ps against their 285 ps budget, and the
  bank's own tree takes 332.5 ps against 310.
- Bank: output hold -5.7 ps at 25 outputs. Overflow: one scan-out pin 3.4 ps over the slew limit. Both are ECO work.
- Slice: scan chain 21 ends on a synchronizer's first stage (the stitching is mended, and takes effect at the slice's
  next placement), slew at 408 pins and clock slew at 6 flops, shift-mode paths from the reset pins, and its
  macro views differ from those it was routed with (a subset of the M6 obstructions).
- Slice size: 33,505 cells against 33,000.
- `make signoff` has not been run end to end from a clean checkout.
- The ORFS stages rebuild on file dates, not on the content of their inputs; a fresh checkout rebuilds everything.
- A weakness found by reading the RTL (DR-25, not simulated): a core reset clears a Gray error count in one cycle, so a
  ring read at that moment can return a mix of old and zero bits.
- Known weaknesses of the testbench, from mutants that survive (each run's mutants report lists them): the used-bit
  rule of way 4, the victim list's window counter at one cycle alignment and its create condition, the stored copy of
  an overflow answer that is never used, which in-flight table entry records a victim line, and the bank's write-word
  and busy conditions named in run r09's mutant notes. At a release the overflow's own bench alone must catch 85% of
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
and is required. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs through `.ci/run`: the function checks of `signoff run` (lock, design, bench, coverage, mutants) at every level, in parallel with both partitions through placement, the floorplan and scan check, the slice's synthesis and `signoff run --early` at every level |
| `make model` | The two protocol models (rumur), outside CI |
| `make bank-place`, `overflow-place`, `slice-place` | One level through placement (stages: synth, floorplan, place, cts, route, finish); the slice needs `make slice-parts` first |
| `make slice-parts` | The partitions' views for the slice from their routed databases: LEF, Liberty one corner a session, netlist, SPEF and GDS |
| `make signoff` | Every level to GDS from a clean checkout, then `signoff run` at every level and the project's own checks |
| `make final-checks`, `scan-sim`, `reset-sim`, `flat-timing`, `flat-clocks` | The project's own checks on the routed databases |

Everything under `build/` is rebuilt from the committed files.
