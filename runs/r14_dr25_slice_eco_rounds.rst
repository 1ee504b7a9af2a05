DR-25, slice ECO rounds, a faster trunk, and a slice rebuild that did not route
==============================================================================

This run fixed DR-25 in the RTL, found why the slice's ECOs of run r13 fell back after routing, and made the slice's ECO
route only the nets it changes. Three rounds of it on the routed slice of r13 took setup from -87.0 ps to -6.7 ps,
which sign-off confirmed, and a fourth round made it -14.5 ps. A new trunk reached the banks' clock pins about 70 ps earlier at global route. The slice was then
rebuilt from synthesis with both changes, and its global route overflowed, so no new slice layout stands and the
slice's layout still predates the RTL change. Threads: ECO rounds 6 or 8, rebuild 6.

DR-25
  ``make cdc-sim`` simulates the ring node and the four error counters (Icarus, four seeds of 24 core resets each)
  with a synchronizer model that lets a bit resolve one ``ring_clk`` late when it changed less than one core cycle
  before the edge. Every counter value read over the ring must be one that the counter held within the read's lag::

     RTL before the fix   1,053 reads, 96 across a core reset, 13 failures (4 of 4 seeds)
                          FAIL 1727.751 ns address 0x07 read 0x00b8 allowed 0x00aa 0x0000 (across a core reset)
     extra stage only     12 failures          read 0 under reset only   8 failures
     the fix              0 failures

  With the jitter turned off the old RTL passes, so the model is what exposes the fault; a run that checks no reads
  across a reset fails on its minimum count, and a time-out, a missing source and a syntax error each fail the
  check. The slice's function checks (lock, design, bench, coverage, mutants) pass on the new RTL.

Why the ECOs of r13 fell back
  The ECO read the extracted parasitics alone, so every net that the repair changed was timed with wire load models
  (EST-0027, three times in the log). The repair of r13f read +0.46 ps and the route gave -106.5 ps; the same
  repair on the same database with only the touched nets routed again (r14b below) gave -74.5 ps. The full new
  route was not what undid the repair.

Slice ECO rounds on the routed slice of r13 (r14b to r14f)
  ``eco.tcl`` now reads the extracted parasitics over a global-route estimate (a placement estimate from the second
  round on, whose database keeps no guides for the nets routed again: RSZ-0074), locks the unchanged cells while
  it legalizes, and routes again only the touched nets. Global routing in the middle of the session cannot be
  followed by ``global_connect`` (EST-0104), so supplies are connected after the route. All rounds ran on r13's
  placement and RTL (before DR-25), in a copy of its work folder, with the flow's final report::

     round                        repair reads   touched nets   detailed route       setup (ps)   TNS (ps)   hold   slew
     r13d, before any ECO         -              -              -                    -86.95       -3,979     171*   37*
     r14b  WLM estimate           +0.46          1,598          17 min, 0 viol.      -74.54 (96)  -3,143     0      1
     r14c  round 1, margin 0      -3.46          1,571          22 min, 0 viol.      -55.43 (78)  -1,567     1      0
     r14d  round 2, margin 20     +16.08         409            21 min, 0 viol.      -24.82 (9)   -80        1      0
     r14e  round 3, margin 20     +9.02          54             14 min, 0 viol.      -6.66 (4)    -19        1      0
     r14f  round 4, margin 20     +11.44         15             17 min, 0 viol.      -14.49 (4)   -33        1      0

  Hold and slew are counts of violations (* sign-off's counts for r13d). ``signoff run --only slack,electrical`` on
  a copy of round 3's database (a copy of the slice's configuration pointing at it) read the same setup, -6.66 ps at
  4 of 13,835 endpoints (``u_bank1/result_valid`` to ``u_output.snoop_data[65]``), no slew, capacitance or fanout
  miss, and hold at FF -4.6 ps at one endpoint, from ``u_config.bank_inject_double[0]`` into ``u_bank0``, where the
  flow's report read -0.2 ps and the ECO's hold repair read the path as met. That difference was not explained. The
  fourth round touched 15 nets and came out 7.8 ps worse, so the rounds do not converge by themselves; the
  remaining setup paths start at the banks' result outputs, which r13's late trunk delays (next section). ``make
  signoff`` now runs two rounds with a margin of 20 ps; the first round with that margin has not been run.

Trunk (r14t)
  On r13's placement the tree was built again with two trunk stages in place of three, branch stages of up to 120 um
  in place of 80, and every clock net that drives no register held to M6 and M7, with clock wires estimated on M6.
  At global route (slow corner, late arrival, estimated from the guides)::

                          r13d     r14t
     u_bank0 pin          382.9    300.5
     u_bank1 pin          389.9    321.7
     u_bank2 pin          388.8    303.7
     u_bank3 pin          367.3    286.9
     u_overflow pin       476.4    377.9
     branch heads' slew   153 ps   97 ps

  The buffers, not the wires, take most of the trunk's delay (about 30 ps a BUFx24 stage against 7 to 10 ps of wire
  between stages), so fewer stages on the lower-resistance layers pay. Global routing had no overflow after 9
  congestion iterations. This trunk has not been through detailed routing.

Slice rebuilt from synthesis (r14g), not routed
  The RTL of DR-25 with the new trunk: synthesis, placement and the tree ran (partitions' registers at 548.6 ps on the
  mean, r13 631.2), but placement gave 490,248 um of wire against r13's 456,574, and global routing overflowed on M6::

     50 congestion iterations (44 min)   M6 41,549, total 41,944, setup -559 ps with the guides
     no congestion iterations            M6 56,843, total 59,433
     same, clock nets from M4 as in r13  M6 56,264, total 58,688

  The last row rules out the new trunk's layers. The first pass overflows on r13's placement with the new trunk too (M6 54,927), but
  there the iterations cleared it in 9 passes; on this placement the two-dimensional overflow came down to 12 gcell
  edges beside the overflow partition (x 203 to 247 um) and the layer assignment still put 41,549 on M6. The cells
  lie in the strip much as in r13 (within 11% in every 25 um column from x = 100 to 400 um), and both netlists have the same 508 nets that
  join partition pins only (66,021 um), which can use only M5 to M7. Run r12 failed the same way at 483,444 um. The
  slice's routing thus depends on the placement, and the strip beside the overflow partition is the limit. One
  more placement of the same netlist at a target density of 0.45 (r14h) gave 520,467 um of wire and M6 42,841
  after 50 congestion iterations. Both runs were stopped there; the slice's layout is r13d's.

Not run or left open
  - No slice layout with the RTL of DR-25. ``signoff run --only rtl`` on the recorded slice now fails: 54 of
    6,286 registers' next states differ from the RTL (``u_ring.read_bits`` and others) and 248 registers of the
    RTL have no partner. ``equiv`` (netlist against layout) still passes. The row stands in ``signoff/pending``.
  - The first ECO round with the 20 ps margin, and two rounds from a new route, as ``make signoff`` runs them.
  - ``make signoff`` from a clean checkout.
