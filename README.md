# Dubno-DIR

Dubno-DIR is one slice of the compressed coherence directory of a 48-core processor, in ASAP7 at 800 MHz. The slice
keeps the state (I, S, X) and the sharers of every line that the cores' L2 caches hold for its 48th of the address space,
in four banks of 256 sets by 8 ways and an overflow store of 1,024 full sharer vectors. It answers each request from its
mesh stop with a grant or a retry, and sends invalidations, forwards, recalls and Put acknowledgements to the cores. It is
built as three levels: the top `dir_slice`, the bank partition `dir_bank` placed four times, and the overflow partition
`dir_overflow`.

![slice with its routed partitions](runs/dir_slice_place.png)

The picture is the placed slice of run r10, 511.92 x 258.93 um, with the routed partitions of run r09 drawn into their
outlines (`make runs-pictures`).

## Targets and results

Figures come from the runs recorded up to commit 209e620; each row names its run in `runs/`. The partitions are
routed and have been through the full `signoff run`. The slice has its clock tree and a partial detailed route
(run r10), so its rows rest on the tree with placement parasitics and are not sign-off figures.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at SS | 1.25 ns, with extracted parasitics | bank -20.2 ps (127 endpoints), overflow +18.5 ps; slice -0.17 ps after its tree | r09 sign-off, r10 |
| Hold at FF | 8 ps uncertainty | bank +2.7 ps, overflow +0.5 ps; slice +9.83 ps after its tree | r09 sign-off, r10 |
| Ring clock, asynchronous | 10 ns, 5 ns port delays | constrained; crossings pass at both partitions | r09 sign-off |
| Throughput | at least 0.99 requests a cycle | 0.9953 | testbench, workload run |
| Uncontended latency | 9 cycles, 13 with a vector | 9 and 13 | testbench, latency run |
| Grow round trip | 9 cycles | assertion in `dir_bank`, never fired in the twelve runs | testbench |
| Clock insertion | 595 ps | 646 ps (not met) | `make flat-clocks`, r10 |
| Skew | 80 ps in a partition, 100 ps across the slice | bank 65 ps, overflow 65 ps (88 ps flat); slice 129 ps (not met) | r09 sign-off, `make flat-clocks` |
| Partition clock budgets | one per partition | bank 310 ps (routed 229 to 309), overflow 260 ps (160 to 255) | r09, plan (RTL freeze) |
| Hold buffers | under 10% of cell area | bank 6.08%, overflow 4.74% | `make final-checks`, r09 |
| SLVT | at most 35% of cells | bank 14.5%, overflow 25.5% | `make final-checks`, r09 |
| Outline | about 2:1, long edge north | 511.92 x 258.93 um (1.98:1) | r10 |
| Partition starting utilization | 53% | bank 52.9%, overflow 44.7% (width set by its pins) | r06, r04 |
| Channels | at most 12 um | 6.048 um between partitions, 0.288 to 0.528 um at the SRAMs | `make final-checks` |
| Pins | mesh north in the written order, west and east lists | floorplan check passes at every level | `make final-checks`, r10 |
| Layers | partitions M1 to M6, top M7, power M8 and M9 | no partition wire above M6 | `make final-checks`, r09 sign-off |
| Static IR drop | 2% (0.5% a partition, 1.5% top) | bank 0.12%, overflow 0.13% | r09 sign-off |
| DRC and LVS | no class of error beyond a stock block's | both partitions: 0 violations, LVS pass | r09 sign-off |
| Scan | every chain shifts | all 22 chains, flat: the routed partitions with the slice after its tree and global route | `make scan-sim` |
| Reset | no control output unknown after reset | 0 unknown bits in 800 samples, gate level, same netlists | `make reset-sim` |
| Size | about 120,000 cells | slice 37,191 synthesized cells against its bar of 33,000 (not met) | r10 |
| Function checks | bench, coverage 90%, mutants 85% and 70% | pass at every level; slice 27/30 and 19/20 mutants, 99.68% lines and 98.82% branches | r08, r09 sign-off |
| Protocol models | no error, under 5 minutes each | message 112 s, pipeline 250 s, no error | `make model`, r08 |

## Status

The design is not signed off. `signoff run` gives OPEN for the overflow (one listed clock slew) and FAIL for the bank;
the slice has not reached the command yet. Every miss stands in `signoff/pending` with its figure.

Closed:

- specification (`doc/interface.rst`, `doc/plan.rst`), the review table and the two protocol models
- RTL of all three levels with a self-checking testbench of twelve runs; function checks, coverage and mutants pass at
  every level and run in CI
- the top's placed timing (run r08: the in-flight compare in a cycle of its own, +9.36 ps)
- both partitions through clock tree, routing, fill and GDS, and through the full `signoff run` (run r09)
- the project's own checks, each seen to fail on a bad input: scan shift simulation (`make scan-sim`), four-state reset
  simulation (`make reset-sim`), floorplan, scan, hold-buffer and SLVT checks (`make final-checks`), flat timing and
  the flat clock report (`make flat-timing`, `make flat-clocks`)
- RTL freeze (plan, RTL freeze): the mesh stop pin order, the partitions' clock latency budgets and the outlines

Open:

- The slice's routing: global routing overflows on M6 beside the overflow partition even with a taller strip
  (run r10). The route goes on with the congestion left to the detailed router, which had 8,186 violations after its
  third iteration when the session ended; the slice has no routed database, GDS, own views or sign-off run yet. The
  fix in view is to let the top use M6 over the partitions.
- Clock insertion (646 ps against 595 ps) and slice skew (129 ps against 100 ps): the trunk to the farthest bank is
  about 480 um of wire from the west pin.
- Bank: setup -20.2 ps after routing, 62 pins over the 0.32 ns slew limit, and 44 victim-list registers that the
  `rtl` check cannot match by name. Overflow: one gated clock branch at 107.8 ps slew against 60 ps at TT. Both want
  an ECO on the routed database, which is not written yet.
- Slice size: 37,191 synthesized cells against 33,000.
- Hand-off views: the partitions' LEF, Liberty (one corner a session), netlist and SPEF are written by
  `make slice-parts`; the slice's own views and its assembled GDS wait for its routing.
- The ORFS stages rebuild on file dates, not on the content of their inputs; a fresh checkout rebuilds everything.
- Known weaknesses of the testbench, from mutants that survive (each run's mutants report lists them): the used-bit
  rule of way 4, the victim list's window counter at one cycle alignment, the stored copy of an overflow answer that
  is never used, which in-flight table entry records a victim line, and the bank's write-word and busy conditions
  named in run r09's mutant notes. At a release the overflow's own bench alone must catch 85% of the mutants.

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
