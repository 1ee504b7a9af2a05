Run r17: a taller strip routes the slice
========================================

The work folders of run r16 were still in place, so the partitions were not built again: their placed, tree and
final databases of r16a and r16b give the slice's views. This run located the slice's residual global-route overflow of
r16e, gave the strip more height, and took the slice through global and detailed routing with the RTL of DR-25.

Where the overflow of r16e lay
  The 20-iteration global route of r16e was run again on its tree database (4 threads, 716,764 um, the same 549
  overflow) and its guides were written. Counting the guides' M6 runs over each gcell edge (0.57 um gcells) shows
  the strip's M6 in use on most edges from x = 160 to 320 um and from the partitions' edge to the die's, at about 90%
  of what 8.9 tracks a gcell row give after the 15% derating, while M6 over the partitions carried almost nothing::

     y band (um)       M6 guide length (um)
     150 to 200        170 to 361 a band (the clock trunk)
     200 to 210        19,622
     210 to 220        26,517
     220 to 230        22,035
     230 to 240        18,839

  M7 carried 0.6% of its resources. The strip itself is full: the router keeps the buses near their bounding boxes
  (plan, Sizes), and the congestion iterations can only trade one full edge for another. A heat map dumped from the
  router (``gui::dump_heatmap Routing`` under ``xvfb-run``) did not separate the layers, so per-layer figures come
  from the guides only.

Strip height (r17a, r17b)
  The slice's synthesized netlist of r16 was placed again with a taller strip on the placed partitions' views, given
  its tree on the views of their trees, and routed globally with up to 20 congestion iterations (``exp`` runs, 4
  threads each, side by side)::

     strip     outline            HPWL (um)   after tree (ps)   overflow, iterations   wire (um)   setup on guides (ps)
     54 um     511.92 x 258.93    498,467     -71.2             549 after 20           716,764     -257.5 (r16e)
     59.4 um   511.92 x 264.33    497,850     +0.9              0 after 10             706,223     -184.9
     64.8 um   511.92 x 269.73    494,102     +3.7              0 after 10             695,791     -145.1

  64.8 um gives an outline of 1.898:1, just outside the floorplan check's 1.9:1 to 2.1:1, so the strip is now
  64.26 um (238 rows): 511.92 x 269.19 um, 1.90:1. The outline frozen at RTL freeze changes with it (plan, RTL
  freeze).

The slice with the 64.26 um strip (r17c)
  Built with the flow of commit f6b0b12 into ``build/dir_slice`` in the order of ``make signoff``: placed on the
  placed partitions' views, tree on the views of their trees (4 threads). After the tree: setup +1.25 ps, hold
  +9.92 ps (placement parasitics). The flow's global route step (4 threads): no overflow after 9 congestion
  iterations (4 min 22 s), 694,374 um; on the guides setup -181.5 ps (TNS -24,341 ps) and hold -13.7 ps. The slew
  repair added 109 buffers on 65 nets, the timing repair reached +0.26 ps (74 buffers, 281 cells resized, 5 cloned)
  and the hold repair added 371 buffers. After the incremental route, still without overflow (695,865 um): setup
  -9.63 ps (TNS -61.2 ps), hold +10.0 ps, and 10 pins over the slew limit (the worst 427.4 ps against 320 ps, at
  ``u_dispatch.g_dispatch[3].kind[1]``).

  Detailed route (12 threads): 22,431 violations after the first iteration, then 5,282, 4,015, 288, 18, 2, 2 and
  0, in 55 minutes with a peak of 18.0 GB; 607,670 um of wire and 584,386 vias. The partitions' views were then
  taken from their final databases of r16 (``make slice-parts``, written into a folder of its own while the route
  ran and put in place after it). With the extracted wires and those views the flow's final report read setup
  -92.58 ps (TNS -2,704 ps), hold -18.42 ps, and slew 121 ps over the limit at the worst pin; 103,666 um2 of cells
  and macros, 75% of the die.

ECO, first round
  ``make slice-eco`` (8 threads): the repair reached -1.94 ps of setup (56 buffers, 323 cells resized, 6 cloned,
  RSZ-0062) and +10.0 ps of hold (48 hold buffers), and touched 2,043 nets. The route of those nets stopped 12
  minutes in, at 70% of its first iteration, with DRT-1231: the pin ``u_inflight.g_entry[22].place[6]$_DFF_P_/D``
  had no access point. No database was written. The ECO now routes again the nets of every unchanged cell within
  0.5 um of a changed one as well (``ECO_NEIGHBOUR_REACH``), and adds them to the incremental global route.

ECO with neighbouring nets (``exp``, 6 threads)
  The same repair on a copy of the routed slice, with the nets of unchanged cells within 0.5 um of a changed cell
  added: 11,570 more nets, 13,613 routed again in all (11,457 had wires). The detailed route's first iteration
  passed the point where the first round stopped, and ended without DRT-1231 at 32,987 violations (the full route
  of r17c: 22,431). The second iteration stood at 40% with 22,336 violations after 17 minutes when the run was
  stopped, to land this record; whether it converges, and at what slack, is not known. A reach that takes only the
  abutting cells would route far fewer nets; it has not been tried.

Sign-off of the routed slice before its ECO
  For a full sign-off run the routed slice was finished by the platform's own steps (``do-finish``, ``do-gds``, 8
  threads): fill, final report and the assembled GDS. ``signoff run signoff/dir_slice.toml -j 8``::

     rtl          6 of 7: the netlist now matches the RTL of DR-25; the one failure says that the pending
                  row dir_slice:rtl has nothing left to cover, so the row is removed
     slack        OPEN: setup/func/SS -92.6 ps at 129 of 13,963 endpoints (u_inflight.busy[14] to
                  u_dispatch.g_dispatch[3].tag[2]); hold/FF -17.0 ps at 264 endpoints, hold/TT -4.1 ps at 7
     electrical   OPEN: 13 pins over the slew limit at SS (worst 0.441 ns at u_dispatch.g_dispatch[3].kind[1]/D),
                  one over capacitance (_37486_/Y, 25.5 fF against 23.04 fF)
     mutants      pass; survivors of this draw include rtl/dir_slice_inflight.sv:192, dir_slice_ring.sv:121,
                  dir_overflow_arbiter.sv:44 and dir_bank.sv:514 (listed in the README)

  Every other check up to lvs passed (size, placement, structure, design, crossings, equiv, parasitics, corners,
  grid, bench, coverage, macros, power, exceptions, constrained, clocks, routing, sdc, gatesim, ir, lvs).
  The drc check, the last, had finished 126 of the deck's 281 windows after 47 minutes when this record was
  written, so the run has no verdict here and its DRC result is not known.

Flat timing and clocks (``make flat-timing``, ``make flat-clocks``, r16 partitions and this slice)
  Setup at SS -92.6 ps at 131 endpoints, hold at FF -17.0 ps at 266 endpoints. Clocks at SS::

     check                                   r13            r17c           limit
     insertion, late arrival                 724.2          656.3          595
     skew across the slice                   108.6          93.1           100
     bank latency (four instances)           316.8          313.5-314.8    310
     top latency to the bank pins            351-370        294.3-311.8    285
     overflow latency / to its pin           229.0 / 438.0  230.1 / 347.7  260 / 355

  At FF every clock check passes (insertion 470.7 ps, skew 77.9 ps). The two-stage trunk of r14 thus takes about
  60 ps off the bank pins; the trunk and the bank's own tree are each still over their budgets at SS.

Own checks
  ``make final-checks`` on the final databases (r16 partitions, this slice): every item passes at every level (26,
  26 and 23 floorplan items, 3 cell items each). The slice: outline 511.92 x 269.19 um, 1.90:1; strip 64.26 um;
  its cells fill 19.8% of the strip's rows; hold buffers 4.34% of the cell area; SLVT 13.25% of 42,357 cells.
  ``make scan-sim``: all 22 chains shift. ``make reset-sim``: 0 unknown bits in 800 samples after reset (Icarus,
  gate level).

Not run or left open
  - The partitions were not built again; their r16 databases were reused.
  - The slice's ECO rounds did not complete, so its sign-off run is on the routed slice before any ECO.
  - ``--record`` was not given, so ``runs/signoff.csv`` still holds the slice's figures of r13.
