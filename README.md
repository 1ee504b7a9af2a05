# Dubno-DIR

Dubno-DIR is one slice of the compressed coherence directory of a 48-core processor, in ASAP7 at 800 MHz. The slice
keeps the state (I, S, X) and the sharers of every line that the cores' L2 caches hold for its 48th of the address space,
in four banks of 256 sets by 8 ways and an overflow store of 1,024 full sharer vectors. It answers each request from its
mesh stop with a grant or a retry, and sends invalidations, forwards, recalls and Put acknowledgements to the cores. It is
built as three levels: the top `dir_slice`, the bank partition `dir_bank` placed four times, and the overflow partition
`dir_overflow`.

![routed slice](runs/dir_slice_route.png)

The picture is the routed slice of run r28, 549.936 x 269.19 um, drawn from its assembled GDS (M3 to M7): the four
banks and the overflow partition in a row under the north strip that holds the top's logic and its buses.

## Targets and results

The design at this commit is not signed off. The last signed-off slice is run r22d, whose RTL is that of commit
4f93053; the RTL has changed since at every level. Of the current RTL, both partitions are signed off (sign-off runs
with `--record` of commits eae64cd and 44d0220 on the layouts of runs r26 and r28). The slice's layout (r27, built
again in r28) fails sign-off on one path, `scan_en` to `u_bank3/scan_en` in shift mode, and the flat clock report's
skew across the slice; every other check and own check passes on it. The column of the current RTL gives the
figures of run r28, built from commit 44d0220 (the flow of this commit differs only in the slice's merged `scan_en`
constraint, below), and the last column those of the design of commit 4f93053.

Run records are in `runs/`: r22 (`runs/r22_fitted_lane_balance.rst`), r26 (`runs/r26_wider_bank.rst`), r27
(`runs/r27_full_buffer_and_cell_bar.rst`) and r28 (`runs/r28_rebuild.rst`). Figures of the testbench and the models
are of this commit (HEAD).

For every path that starts or ends at an SRAM, the setup figures at SS and the hold figures at FF of every level are
estimates: the kit's SRAM models (`fakeram_256x128`, `fakeram_256x64`) have one operating condition (tt_1.0_25.0), so
the constraints time them on it with their delays derated by 10%, early and late, at both corners.

| Target | Limit | Current RTL | Slice of commit 4f93053 (r22d, signed off) | Where |
|---|---|---|---|---|
| Setup at SS | 1.25 ns, extracted parasitics | bank +2.7 ps, overflow +35.9 ps (sign-off); slice +16.5 ps in func and -204.2 ps in shift at 1 endpoint, `scan_en` to `u_bank3/scan_en` (sign-off, not met); flat +5.0 ps | +2.15 ps in func and shift; flat -1.9 ps at 1 endpoint (not met) | sign-off, `make flat-timing` |
| Hold at FF | 8 ps uncertainty | bank +3.2 ps, overflow +9.7 ps (sign-off); slice +5.1 ps in func and +4.9 ps in shift (sign-off); flat +1.2 ps | +6.01 ps; flat +2.5 ps | sign-off, `make flat-timing` |
| Throughput | at least 0.99 requests a cycle | 0.9998 on full sets with replacements and shared vectors, 1.0 in the replacement window, 0.9988 in the vector window (bank of each request drawn at random, after 12,000 cycles of warm-up) | 0.9953 in its bench's workload run (sign-off of commit e5b3684) | testbench, workload run |
| Uncontended latency | 9 cycles, 13 with a vector | 9 and 13 | 9 and 13 | testbench, latency run |
| Grow round trip | 9 cycles | at most 7 cycles from the bank's request by the plan's count; the assertion in `dir_bank` never fired in the twelve runs | | testbench |
| Clock insertion | 595 ps | 558.5 ps at SS, 405.5 ps at FF | 558.6 ps at SS | `make flat-clocks` |
| Skew | 80 ps in a partition, 100 ps across the slice | banks 69.9 to 70.2 ps, overflow 73.7 ps, top 69.0 ps at SS; across the slice 122.5 ps at SS and 107.1 ps at FF (not met) | banks 65.9 to 66.1 ps, overflow 52.9 ps, across the slice 85.1 ps at SS; 78.7 ps across the slice at FF | `make flat-clocks` |
| Partition clock budgets | bank 320 ps inside and 275 ps to its pin, overflow 260 ps and 345 ps | bank 302.3 to 303.2 ps inside and 219.0 to 226.7 ps to its pins, overflow 247.9 ps and 273.7 ps | bank 314.4 to 314.9 ps inside and 207.1 to 220.1 ps to its pins, overflow 230.3 ps and 280.2 ps | `make flat-clocks` |
| Clock slew | 60 ps at TT | passes at every level | passes | sign-off |
| Hold buffers | under 10% of cell area | bank 6.95%, overflow 4.51%, slice 4.82% (r28) | slice 5.19% | `make final-checks` |
| SLVT | at most 35% of cells | bank 12.77%, overflow 24.36%, slice 16.11% (r28) | slice 14.27% | `make final-checks` |
| Outline | about 2:1, long edge north | 549.936 x 269.19 um (2.04:1), floorplan check passes (r28) | 511.92 x 269.19 um (1.90:1) | `make final-checks` |
| Partition starting utilization | 53% | bank 53.07% at the floorplan, 116.208 um wide; overflow 47.2%, its width set by its pins | | `make bank-check`, `make overflow-check` |
| Channels | at most 12 um | 6.048 um between partitions, 0.288 to 0.528 um at the SRAMs | the same | `make final-checks` |
| Layers | partitions' signals M2 to M5, supply straps M6; top M7; supply M8 and M9 | no partition wire above M6, no top wire above M7 | no top wire above M7 | `make final-checks`, sign-off |
| Static IR drop | 2% (0.5% a partition, 1.5% top) | bank 0.11%, overflow 0.12%, slice 0.42% on VDD and 0.41% on VSS (sign-off) | slice 0.49% on VDD, 0.86% on VSS | sign-off |
| DRC and LVS | no class of error beyond a stock block's | both pass in the partitions' sign-off; the slice passes drc and lvs | pass | sign-off |
| Scan | every chain shifts | all 22 chains of the slice and 4 of each partition | all 22 chains | `make scan-sim` |
| Reset | no control output unknown after reset | 0 unknown bits in 800 samples, gate level | 0 unknown bits in 800 samples, gate level | `make reset-sim` |
| Size | about 120,000 cells; the top's own under 33,000 | the top's own 30,564 cells, buffers and ties aside (synthesis of commit eae64cd); bank 44,516, overflow 16,631 from synthesis; placed and routed (r28): bank 54,283, overflow 18,933, top 40,619, 276,684 in the slice with its four banks | 32,030 | `signoff run --only size` |
| Function checks | bench, coverage 90%, mutants 85% and 70% | pass at every level: bank 26 of 30 and 20 of 20 mutants, overflow 29 of 30 and 20 of 20, slice 27 of 30 and 16 of 20; slice coverage 99.9% of lines and 99.5% of branches | passed | `signoff run`, `make function` |
| Protocol models | no error, under 5 minutes each | message 118 s (3,725,347 states), pipeline 184 s (2,550,434 states), 4 threads, no error | | `make model` |

## Status

Not signed off. These behaviours of the current RTL pass the project's runs at this commit, and none of them is yet in
a signed-off layout of the slice:

1. A request buffer whose eight places all hold requests that wait for an in-flight entry or a replay queue place
   answers one of them Retry for want of room instead of stopping the slice (DR-42); the `buffer_full` run stops at
   its watchdog on the RTL of commit 7a7dfe5.
2. Requests for one line are served in the order of acceptance also while the line is busy: a request is answered
   Retry for a busy line only when no earlier request for it waits in a bank pipeline or the replay queue (`races`).
3. Vector-heavy traffic with each request's bank drawn at random runs at 0.9988 requests a cycle (the workload run's
   vector window), with waiting places in the bank and a request buffer read in any order.
4. A replacement voids the in-flight compare only for its request's line and the victim line, and the replacement
   window runs at 1.0.
5. The slice's shift constraints time `scan_en` from the port, with the tester's input delay against both clocks,
   bounded to the 10 ns shift cycle; on r28's layout that path misses by 204.2 ps (below).

Where the layout stands (run r28, `runs/r28_rebuild.rst`): every level was built again from empty work folders at
commit 44d0220, with the floorplan of commit ebc45f9 (bank 116.208 um wide, slice 549.936 x 269.19 um), and every
figure that runs r26 and r27 report came out the same.

- Both partitions give SIGNOFF PASS with `--record` (27 checks each, drc and lvs included): the bank with setup
  +2.7 ps and hold +3.2 ps, 7,792.4 um2 of cells and 351,172 um of wire, the overflow partition with +35.9 ps and
  +9.7 ps. `runs/signoff.csv` holds their figures and the slice's below.
- The slice is routed with 0 violations (553,558 um) and has run its three ECO rounds; after the last, the flow's final
  report reads setup +16.54 ps and hold +6.14 ps with no violation. Its sign-off run with `--record` (`signoff run
  signoff/dir_slice.toml -j 12 --record`, commit 44d0220) gives SIGNOFF FAIL with 28 checks passed: the slack check
  fails on one endpoint, setup in shift mode at SS -204.2 ps from `scan_en` to `u_bank3/scan_en`, and every other check
  passes (func setup +16.5 ps at SS, hold +4.9 ps at FF, lvs, electrical, clocks, crossings, bench, coverage, mutants 27
  of 30 and 16 of 20, ir 0.42%, drc). The path runs through 55 buffers in series across the strip, which the placer's
  repair built on the `scan_en` net. The flow never saw the miss: the merged capture and shift constraints of commit 44d0220
  launched the port's 5 ns shift delay from `ring_clk`'s mean arrival (141.7 ps) where the shift mode launches it
  from `core_clk`'s (464.0 ps), so the flow read +118.1 ps on the same path.
- The own checks on r28's final databases: flat timing passes (setup +5.0 ps at SS, hold +1.2 ps at FF, across both
  levels with each level's extracted wires), and so do the floorplan, scan and cell checks, the scan shift of all 22
  chains, the reset simulation and the crossing simulation. The flat clock report fails one of its 17 checks at each
  corner: the skew across the slice is 122.5 ps at SS and 107.1 ps at FF against 100 ps, since the top's registers
  arrive at 398.1 to 467.1 ps and the partitions' at 442.3 to 520.7 ps (mid of early and late, SS); insertion
  (558.5 ps), the partitions' budgets and the skew in each level pass.
- So the slice of the current RTL is not signed off, and each of the five behaviours above is not in a signed-off
  layout. The two misses are listed in `signoff/pending`. Since r28 the flow's merged constraints give `scan_en` the
  shift mode's 5 ns after `core_clk`'s arrival (commit 7bf2048); on r28's database they read -204.0 ps on the failing
  path, as sign-off does. That change keys the slice's synthesis, so the slice of this commit's flow has not been built;
  the partitions' stages are unchanged. Both misses need that new slice build: the top's tree is balanced at its tree
  stage, where its estimate put the top's registers at a mean of 514.4 ps; routed they arrive at 465.1 ps, 49 ps earlier
  (the partitions' tree views agree with the routed partitions to 3 ps). Why the estimate is slow was not found.
- The hand-off views (`make handoff`) are written from r28's final databases.

Closed:

- the specification (`doc/interface.rst`, `doc/plan.rst`), the review (`doc/design_review.rst`) and the two protocol
  models (`doc/models.rst`)
- the RTL of all three levels and a self-checking testbench of twelve runs, which pass at every level with coverage
  and mutant bars met, in CI
- every level from synthesis through scan, floorplan, power grid, placement, clock tree, routing, ECO rounds and GDS by
  committed scripts, rebuilt from empty work folders by the steps of `make signoff` (r28), with stage keys on the
  content of what each stage reads
- the mends that the current RTL carries, each with the run of the project's testbench that fails without it: a
  request buffer that never stays full of requests waiting for room (`buffer_full`), requests for one line served in
  acceptance order while the line is busy (`races`), the throughput goal on vector-heavy and on replacement traffic
  (the workload run's vector and replacement windows); and `scan_en` timed in the slice's shift constraints
- the top's own cells within their bar (30,564 against 33,000)
- the project's own checks, each seen to fail on a bad input: scan shift simulation, four-state reset simulation, the
  error counters' crossing simulation, floorplan, scan, hold-buffer and SLVT checks, flat timing and the flat clock
  report
- flat timing across both levels of the current RTL's layout: setup +5.0 ps at SS and hold +1.2 ps at FF (r28)
- the hand-off views of every level (`make handoff`: GDS, netlist, SPEF, both modes' constraints, abstract LEF and a
  Liberty view a corner), written from r28's final databases

Open:

- The slice's sign-off: setup in shift mode misses by 204.2 ps at `u_bank3/scan_en`, and the flat clock report's skew
  across the slice by 22.5 ps at SS and 7.1 ps at FF (r28, above; `signoff/pending`). The slice of the current RTL
  is therefore not signed off; the last signed-off slice is r22d, of commit 4f93053's RTL.
- `make -j4 signoff` as one command, with the slice's three ECO rounds, has not run: r28 ran its steps in the same
  order from a script, so that the bank's steps could keep their cores. On this machine the bank's and the slice's
  detailed routes with the overflow partition's ECO route beside them ran out of memory (r28).
- Of the full-buffer rule (DR-42), only the case of eight GetX for idle lines is a run of the testbench
  (`buffer_full`); the same stop with requests for one line behind a marked one, and with a full replay queue whose
  head waits for an entry, ran only as scratch stimulus that checks that nothing stops. DR-44 (a request that passes
  marked ones is decided in every pick while the replay queue is full) and DR-46 (nothing bounds how often a marked
  request loses a freed entry) are open as costs, and the pipeline model (`model/pipeline.m`) does not have the rule.
- The pipeline model has no overflow queues or credits and one bank, so it cannot show whether a free still queued
  in the overflow lets another bank's grow be answered full after the free's response was sent, which the interface
  forbids. That case was found by reading and has not been run.
- The vector window reads 0.9988 with the committed seed, and 0.9972, 0.9960 and 0.9980 with seeds 2 to 4 in scratch
  runs that are not committed.
- The testbench: the bank's bench catches 26 of its 30 drawn mutants, the bar exactly, and two of those catches (29
  and 95) depend on the bank's exact timing in the replacement case's last phase. The slice's survivors (9, 16, 30,
  90, 94, 96, 97) are listed in its mutants report; no run tells them apart. At a release the slice's bench alone must
  catch 85% of the overflow's mutants, and it catches 73.3% and 80% (the overflow's own bench, 96.7% and 100%, counts
  only as an extra bench). The bench has the twelve runs that the sign-off command allows, so the random run plays two
  seeds with a core reset between them, and the `ecc` run uses a ring clock of 1.75 ns to keep the bench under its
  time. The `putack` run's phase in which the order of a GetX and a PutS is open exercises its check only if the slice
  serves the GetX first, as the current RTL does. Replacement traffic spread evenly over 60,000 lines stopped the
  replacement window with no progress, so the window sends 85% of its requests to four lines of each set; whether the
  slice or the bench's cores stopped was not found. The reference model takes an older vector free as made once 40
  later requests of its bank have arrived, a bound of the model's, not the interface's.
- The partitions' timing views carry no slew limit, so neither the slice's repair nor sign-off judges the slew at a
  partition's input pins: after the slice's second ECO round 24 of them are over 320 ps on the extracted wires (r27; the
  worst 1,030.3 ps at `u_bank3/inject_position[3]`, a configuration bus). A limit on them in the last ECO round buffers
  the slow configuration nets, but a scratch route of that round then stopped with DRT-1231 at a neighbour's pin, and
  the round has no answer to it.
- The repair rounds (`flow/common/eco.tcl`) route every signal net again, which moves short paths at FF by up to 16 ps,
  so the slice's hold result depends on the last round; the later rounds time hold on the placement estimate scaled
  for setup; `ECO_REROUTE=touched` cannot be given to a later round alone, since the setting keys the first round.
- The slice's placement reads setup -245.95 ps on `scan_en` to `u_bank3/scan_en` in the merged capture and shift
  constraints, through the placer's chain of buffers across the strip, which the tree's repair clears.
- The ECO's first round finds a wire on none of its touched nets with the lane trunk (FLW-0963), while the second
  finds most; every signal wire is routed again on the guides anyway, and why was not found. The top's leaf balance
  (`TOP_LEAF_SPREAD`) lost setup after one ECO round (r23) and is off; more rounds were not tried.
- Mutant survivors of the RTL of commit 4f93053 were reasoned to be unreachable on that RTL and not looked at again;
  those of the current RTL in `rtl/dir_bank_match.sv`, `rtl/dir_bank_victim_list.sv`, `rtl/dir_bank_vector_port.sv`
  and `rtl/dir_overflow_port.sv` (the slot field of read and full answers, which the plan leaves unspecified) have not
  been reasoned through. Not looked at again since run r09: the stored copy of an overflow answer that is never used,
  and which in-flight table entry records a victim line. The `ecc` run's `held_injection` rounds depend on exact cycle
  alignment, which the waiting places may have moved; not checked.
- A grow that parks, or holds E5 for a busy vector port, is answered later than 13 cycles; the interface counts that
  as contention (DR-28).

## Documents

- `doc/interface.rst`: ports, messages, protocol, ordering, registers and resets of the slice, enough to verify from
- `doc/plan.rst`: the implementation specification: units, pipeline, partition ports and budgets, scan, floorplan,
  clocking and the RTL freeze
- `doc/integration.rst`: the hand-off views, modes, clocks, supplies and scan chains as chip integration takes them
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `doc/models.rst`: the two protocol models, what they leave out and what they found
- `runs/`: the table of flow runs, a record of each run that decided something, and `signoff.csv`, the figures that
  `signoff run --record` wrote for each level in run r28 (the slice's from its failing run)

## Building and testing

The tools come with the machine image: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, OpenSTA (`sta`), KLayout, and the sign-off command `signoff`, which is the project's sign-off
and is required. `make model` also needs Debian's `rumur`, and the layout pictures (`make bank-picture` and the
like) need `xvfb-run` from Debian's `xvfb`.

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs through `.ci/run`: the function checks of `signoff run` (lock, design, bench, coverage, mutants) at every level, in parallel with both partitions through placement, the floorplan and scan check, the slice's synthesis, `signoff run --early` at every level, and `make cdc-sim` |
| `make -j4 signoff` | Every level to GDS from a clean checkout, the slice in step with the partitions and all through their ECO stages (the slice's two repair rounds and its last round), then `signoff run` at every level, the project's own checks and the hand-off views |
| `make handoff` | The hand-off views in `build/handoff/<level>`: GDS, netlist, SPEF, both modes' constraints, an abstract LEF and a Liberty view for each of the slow, typical and fast corners |
| `make model` | The two protocol models (rumur), outside CI |
| `make bank-place`, `overflow-place`, `slice-place` | One level through placement (stages: synth, floorplan, place, cts, route, finish); the slice needs `make slice-parts` first |
| `make bank-eco`, `overflow-eco` | The ECO stage on a routed partition: repair with the extracted wires and a new route of every net, then the slew repair by threshold voltage (`make bank-eco-vt` alone) and a new final report and GDS |
| `make slice-place-staged`, `slice-route-staged` | The slice on the partitions' views of their placed and tree stages: placement, then tree, global route and detailed route |
| `make slice-eco`, `make slice-eco ECO_INPUT=6_1_fill` | The slice's two repair rounds on the views of the routed partitions |
| `make slice-eco-fix` | The slice's last ECO round (stage key eco_3): on the extracted wires of the second round's result, `repair_design` with a 5% capacitance margin, one hold buffer at each endpoint under 6 ps of hold at FF (endpoints with setup slack under 40 ps are left and reported), the new cells placed with all others locked, and only their nets and those of the cells beside them routed again (`flow/dir_slice/slice_eco_fix.tcl`) |
| `make slice-parts` | The partitions' views for the slice from their final databases: LEF, Liberty one corner a session, netlist, SPEF and GDS |
| `make final-checks`, `scan-sim`, `reset-sim`, `flat-timing`, `flat-clocks` | The project's own checks on the routed databases |
| `make cdc-sim` | The error counters' crossing simulation on the RTL, with a synchronizer model that can resolve a bit one cycle late |
| `make bank-stages`, `bank-stamp STAMP_STAGES="finish eco"` | The state of each stage's key at one level; the results in place recorded as current up to the stages named |
| `make slice-eco-estimate` | The slice's routed database timed on the ECO's estimates and on its extraction, with the ratio of their wire capacitance |

Everything under `build/` is rebuilt from the committed files. Each stage records in `build/dir_<level>/stamps/` a key
of what it read: the key of the stage before, the files of the level's flow folders that the stage reads first (every
file that no setting names counts as read by synthesis, with the RTL, the settings given on the command line or in the
environment, `NUM_CORES` included, and the ORFS scripts, platform and tool versions; an `ECO_*` setting keys the first
ECO round, and the trunk's settings the slice's tree stage), and for the slice the partition views. A stage whose key
holds keeps its results; the first stage whose key differs or is missing loses its results with every later stage of its
level and runs again. Runs repeat exactly only at one thread count, so each level keeps its own (`dir_bank` 8,
`dir_overflow` 6, `dir_slice` 8, set in the Makefile); `NUM_CORES` given on the command line replaces them and rebuilds
every level from synthesis. From empty work folders the steps to the slice's last ECO round took 5 h 34 min in run r28
on 15 cores and 47 GB; the partitions' and the slice's detailed routes together need more memory than that if the
overflow partition's ECO route runs beside them (r28).
