Flow runs
=========

Every run is at the slow corner (ASAP7 SS) with scan flip-flops, clock gates, 5% derates and 30 ps setup uncertainty, 4
threads unless noted. WNS and TNS are setup slack with ideal clocks at placement, with the built tree at a clock tree
stage, and the sign-off command's figures for a routed level (GDS), whose hold is at FF. DRC is the sign-off command's
count on the GDS; earlier runs did not run it. Area is standard-cell area without SRAMs or taps; the records give the
outlines.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - GR overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - all
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 175,290 (slice, 2,048 vectors)
     - 
   * - r02a
     - ``dir_bank``, 88 x 178.2
     - placement
     - +27
     - 0
     - 
     - not run
     - not run
     - 28,048
     - 4,161
   * - r02b
     - ``dir_overflow``, 2,048 vectors
     - placement
     - +156
     - 0
     - 
     - not run
     - not run
     - 22,015
     - 2,996
   * - r02c
     - ``dir_bank``, 88 x 178.2
     - first clock tree
     - +0.7
     - 0
     - +9.6 (3,766 hold buffers)
     - not run
     - not run
     - 32,762
     - 
   * - r02d
     - ``dir_bank``, 120.528 x 178.2
     - placement
     - -24.5
     - -71.4
     - 
     - not run
     - not run
     - 37,121
     - 5,643
   * - r02e
     - ``dir_overflow``, 54.864 x 178.2
     - placement
     - +83.9
     - 0
     - 
     - not run
     - not run
     - 14,684
     - 2,019
   * - r03
     - ``dir_slice``, 470.88 x 226.26
     - placement
     - -150.7
     - -14,500
     - 
     - 0 (trial)
     - not run
     - 35,557
     - 5,541
   * - r04a
     - ``dir_bank``, 106.704 x 201.96
     - placement
     - -10.2
     - -34.4
     - -10.6
     - not run
     - not run
     - 37,076
     - 5,645
   * - r04b
     - ``dir_overflow``, 54.864 x 201.96
     - placement
     - +85.6
     - 0
     - -9.6
     - not run
     - not run
     - 14,823
     - 2,064
   * - r04c
     - ``dir_slice``, 511.92 x 250.02
     - placement
     - -268.75
     - -65,735
     - -0.4
     - not run
     - not run
     - 39,620
     - 5,961

   * - r05a
     - ``dir_slice``, mesh request pins in the middle
     - placement
     - -366.14
     - -119,470
     - 
     - not run
     - not run
     - 
     - 
   * - r05b
     - ``dir_slice``, region for the loop's flip-flops
     - global placement failed (GPL-0305)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r05c
     - ``dir_bank``, registered victim-list input, CI trial, 6 threads
     - placement
     - +23.67 (worst)
     - 0
     - 
     - not run
     - not run
     - 
     - 

   * - r06
     - ``dir_bank``, 106.704 x 201.96, registered victim-list input, 8 threads
     - placement
     - +23.67 (worst)
     - 0
     - 
     - not run
     - not run
     - 
     - 

   * - r07a
     - ``dir_bank``, tree study (no repair), stock LVT tree
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r07b
     - ``dir_bank``, SLVT tree, ICGx5, SRAM clock buffers
     - clock tree
     - +0.61 (worst)
     - 0
     - +9.73
     - 0
     - not run
     - 43,579
     - 
   * - r07c
     - ``dir_overflow``, SRAMs on the south edge
     - clock tree
     - +28.39 (worst)
     - 0
     - +10.04
     - 0 (north SRAMs: 5,158)
     - not run
     - 16,070
     - 
   * - r08
     - ``dir_slice``, registered in-flight compare (two runs)
     - placement
     - +9.36 (worst)
     - 0
     - -0.44
     - not run
     - not run
     - 36,677
     - 
   * - r09a
     - ``dir_bank``, routed, sign-off
     - GDS
     - -20.2
     - -728
     - +2.7 (FF)
     - 0
     - 0
     - 44,324
     - 6,353
   * - r09b
     - ``dir_overflow``, routed, sign-off
     - GDS
     - +18.5
     - 0
     - +0.5 (FF)
     - 0
     - 0
     - 16,461
     - 2,225
   * - r10a
     - ``dir_slice``, 511.92 x 258.93, clock trunk
     - clock tree
     - -0.17 (worst)
     - -0.17
     - +9.83
     - 49,843 (M6)
     - 
     - 
     - 
   * - r10b
     - ``dir_slice``, global and detailed route (iterations 0 to 3)
     - detailed route, stopped in its last iteration by the end of the session
     - -124.5 (global route, no repair)
     - -14,744
     - -8.3
     - 49,843 (M6)
     - 8,186 after the third iteration
     - 
     - 
   * - r11
     - ``dir_bank``, ECO on the routed database
     - detailed route stopped (619,166 violations at 30% of its first iteration)
     - +0.25 (repaired, before routing)
     - 0
     - 
     - 
     - 
     - 
     - 
   * - r12a
     - ``dir_bank``, victim list per entry, signals M2 to M5, 40 ps setup margin, 5 threads
     - GDS, sign-off
     - +22.9
     - 0
     - -5.7 (FF, 25 outputs)
     - 0
     - 0
     - 46,959
     - 6,625
   * - r12b
     - ``dir_overflow``, signals M2 to M5, 3 threads
     - GDS, sign-off
     - +96.8
     - 0
     - -10.9 (FF, scan_in[3])
     - 0
     - 0
     - 16,034
     - 2,174
   * - r12c
     - ``dir_overflow``, ECO (hold repair, full route), then again with a 15% slew margin
     - GDS, sign-off
     - +93.4
     - 0
     - +0.9 (FF)
     - 0
     - 0
     - 16,034
     - 2,178
   * - r12d
     - ``dir_slice``, M6 over the partitions, 7 threads
     - GDS, sign-off; detailed route capped at iteration 3
     - -257.5
     - -39,006 (flow)
     - -38.0 (FF)
     - 47,922 (M6)
     - 422 (routing), 37 shorts
     - 42,709
     - 6,271
   * - r13a
     - ``dir_bank``, ECO of r12a alone (hold repair, full route, SLVT swap), 8 threads
     - GDS, sign-off
     - +25.2
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 47,450
     - 6,675
   * - r13b
     - ``dir_overflow``, r12c with the SLVT swap step
     - GDS, sign-off
     - +94.7
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 16,034
     - 2,179
   * - r13c
     - ``dir_slice``, r12d's tree, global route without clock rules, 50 iterations
     - global route
     - -829 (flow)
     - 
     - -125 (flow)
     - 41,958 (M6 41,767)
     - not run
     - 
     - 
   * - r13d
     - ``dir_slice`` from synthesis: DR-24, r12 abstracts, branch heads, repair after global routing, 6 threads
     - GDS, sign-off
     - -87.0
     - -3,979 (flow)
     - -21.4 (FF)
     - 0
     - 0
     - 41,239
     - 6,164
   * - r13e
     - ``dir_slice``, ECO of r13d without the list of cells not to use, 10 threads
     - GDS (flow report only)
     - -295.7 (flow)
     - -25,162 (flow)
     - 
     - 0
     - not run
     - 
     - 
   * - r13f
     - ``dir_slice``, ECO of r13d with the list of cells not to use, 6 threads
     - GDS (flow report only)
     - -106.5 (flow)
     - -3,662 (flow)
     - 
     - 0
     - not run
     - 
     - 
   * - r14b
     - ``dir_slice``, ECO of r13d routing only touched nets, extracted parasitics alone, 8 threads
     - GDS (flow report only)
     - -74.5 (flow)
     - -3,143 (flow)
     - 0 violations (flow)
     - 0
     - not run
     - 
     - 
   * - r14c
     - ``dir_slice``, ECO round 1 on r13d with estimates under the extracted parasitics, 6 threads
     - GDS (flow report only)
     - -55.4 (flow)
     - -1,567 (flow)
     - 1 violation (flow)
     - 1 (incremental)
     - not run
     - 
     - 
   * - r14d
     - ``dir_slice``, ECO round 2 on r14c, 20 ps margin, 6 threads
     - GDS (flow report only)
     - -24.8 (flow)
     - -80 (flow)
     - -0.2 (flow)
     - 0
     - not run
     - 
     - 
   * - r14e
     - ``dir_slice``, ECO round 3 on r14d, 8 threads
     - GDS, sign-off slack and electrical only
     - -6.7
     - -18.5
     - -4.6 (FF)
     - 0
     - not run
     - 
     - 
   * - r14f
     - ``dir_slice``, ECO round 4 on r14e, 6 threads
     - GDS (flow report only)
     - -14.5 (flow)
     - -33 (flow)
     - 1 violation (flow)
     - 0
     - not run
     - 
     - 
   * - r14t
     - ``dir_slice``, r13d's placement, trunk of two stages on M6 and M7, 4 threads
     - global route
     - +0.7 (flow)
     - 0 (flow)
     - +9.1 (flow)
     - 0
     - not run
     - 
     - 
   * - r14g
     - ``dir_slice`` from synthesis with DR-25 and the new trunk, 6 threads
     - global route, stopped
     - -559 (flow)
     - 
     - -426 (flow)
     - 41,944 (M6 41,549)
     - not run
     - 
     - 
   * - r14h
     - ``dir_slice``, r14g's netlist placed at density 0.45, 6 threads
     - global route, stopped
     - 
     - 
     - 
     - 43,421 (M6 42,841)
     - not run
     - 
     - 

   * - r15a
     - ``dir_overflow`` rebuilt from a clean work folder with the flow of commit fe632c7 through its ECO, 6 threads
     - sign-off
     - +92.9
     - 
     - +8.4
     - 0
     - 0 judged (SIGNOFF PASS, 28 checks)
     - 
     - 2,182.3
   * - r15b
     - ``dir_slice`` placed on the partitions' placed abstracts (3_place), DR-25 RTL; first pass of global routing
       without and with the partition-to-partition buffers, 2 threads
     - global route, first pass
     - 
     - 
     - 
     - 57,657 (M6 55,446); with buffers 6,144 (M6 1,154), 0 after 30 congestion iterations
     - not run
     - 
     - 
   * - r16a
     - ``dir_overflow`` rebuilt from empty work folders with the flow of commit c0d6d45 through its ECO, 6 threads
     - sign-off
     - +92.9
     - 
     - +8.4
     - 0
     - 0 judged (SIGNOFF PASS, 28 checks)
     - 
     - 2,182.3
   * - r16b
     - ``dir_bank`` rebuilt from empty work folders with the flow of commit c0d6d45, 8 threads
     - sign-off
     - +2.4
     - 
     - +2.5
     - 0
     - 0 judged (SIGNOFF PASS, 27 checks)
     - 
     - 6,661.4
   * - r16c
     - ``dir_slice``, staged: placed on the placed partitions' views, tree on the views of their trees, 4 threads
     - global route (50 congestion iterations), stopped in timing repair
     - -74.1 after the tree; -668.9 on the guides
     - -874.8 after the tree
     - 
     - 607 (M6 322, M7 285); first pass 9,046
     - not run
     - 
     - 
   * - r16e
     - ``dir_slice``, r16c with the partition-to-partition buffers spread over 40 um; detailed placement and tree
       redone from r16c's global placement; global route first pass, then 20 congestion iterations, 4 threads
     - global route (experiment)
     - -71.2 after the tree; -82.6 after the first pass; -257.5 after 20 iterations
     - -682.5 after the tree
     - 
     - first pass 3,602; 549 after 20 iterations (M6 298, M7 251)
     - not run
     - 
     - 
   * - r16d
     - ``dir_bank``, tree stage alone on r16b's placement: stronger buffers, sink clusters, delay-buffer derate
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r17a
     - ``dir_slice``, strip 64.8 um (511.92 x 269.73 um): r16's netlist placed on the placed partitions' views, tree
       on the views of their trees, global route with up to 20 congestion iterations, 4 threads
     - global route (experiment)
     - +3.7 after the tree; -145.1 on the guides
     - -12,849 on the guides
     - 
     - 0 after 10 iterations
     - not run
     - 
     - 
   * - r17b
     - ``dir_slice``, as r17a with a strip of 59.4 um (511.92 x 264.33 um)
     - global route (experiment)
     - +0.9 after the tree; -184.9 on the guides
     - -16,246 on the guides
     - 
     - 0 after 10 iterations
     - not run
     - 
     - 
   * - r17c
     - ``dir_slice``, strip 64.26 um (511.92 x 269.19 um), flow of commit f6b0b12, staged on the r16 partitions;
       tree and global route 4 threads, detailed route 12
     - detailed route and platform finish; sign-off run without a verdict (its drc check unfinished)
     - -9.63 on the guides after repair; -92.6 at sign-off
     - -61.2 on the guides; -2,704 at sign-off
     - -17.0 at sign-off
     - 0 after 9 iterations
     - 0 (detailed router, 8 iterations)
     - 
     - 
   * - r18a
     - ``dir_slice``, ECO of r17c, new global route of every net, 12 threads
     - ECO, detailed route (no drc check)
     - +21.1 on the repair's estimate; -197.8 at sign-off
     - -29,680 at sign-off
     - -5.5 at sign-off
     - 0 after 10 iterations
     - 0 (detailed router, 6 iterations)
     - 
     - 
   * - r18b
     - ``dir_slice``, ECO of r17c on kept guides, 12 threads
     - ECO, detailed route (no drc check)
     - -1.94 on the repair's estimate; -55.5 at sign-off
     - -697 at sign-off
     - -0.6 at sign-off
     - incremental
     - 0 (detailed router, 5 iterations)
     - 
     - 
   * - r19a
     - ``dir_slice``, second ECO round on r18b, scaled estimates, 12 threads
     - ECO, full sign-off
     - -18.6 on the repair's estimate; -12.6 at sign-off
     - -21.9 at sign-off
     - -0.2 at sign-off
     - incremental
     - 0 (detailed router, 8 iterations)
     - 
     - 
   * - r19b
     - ``dir_slice``, third ECO round on r19a, two clock delay stages removed, 12 threads
     - ECO, final report (not kept)
     - -28.3 on the repair's estimate; -23.9 in the final report
     - -260 in the final report
     - 
     - incremental
     - 0 (detailed router)
     - 
     - 
   * - r20a
     - ``dir_overflow``, ``make -j4 signoff`` from empty folders, 6 threads
     - GDS, sign-off
     - +92.9
     - 0
     - +8.4
     - 0
     - pass
     - 
     - 2,182.3
   * - r20a
     - ``dir_bank``, ``make -j4 signoff`` from empty folders, 8 threads
     - GDS, sign-off
     - +2.4
     - 0
     - +2.5
     - 0
     - pass
     - 
     - 6,661.4
   * - r20a
     - ``dir_slice``, ``make -j4 signoff``, two ECO rounds, 8 threads
     - ECO, sign-off run: 28 checks passed, slack open, record failed (power)
     - -6.8 (sign-off slack check); flat -10.7
     - -9.2
     - -0.6 (sign-off slack check); flat -0.6
     - 0
     - pass
     - 43,193 (own check)
     - 6,392.1
   * - r20b
     - ``dir_slice``, lane trunk, one ECO round with one register-tree delay stage removed, 8 threads
     - ECO, final report
     - -5.52 in the final report; flat -18.6
     - -9.06 in the final report
     - -6.26 in the final report; flat -4.7
     - 0 (3 in the ECO's incremental route)
     - not run
     - 
     - 
   * - r21a
     - ``dir_slice``, lane trunk as default, ``REGISTER_TREE_LEAD=40``, from synthesis, 8 threads
     - global route (detailed route stopped)
     - -46.56 after the global-route repair
     - -679.06
     - -17.98
     - 0
     - 
     - 
     - 
   * - r21b
     - ``dir_slice``, lane trunk, ``REGISTER_TREE_LEAD=20``, one ECO round, 8 threads
     - ECO, sign-off run: 28 checks passed, slack open (hold)
     - +7.8 (sign-off slack check); flat +2.4
     - 0
     - -0.58 (sign-off slack check); flat -0.6
     - 0
     - pass
     - 43,002 (own check)
     - 6,372.7
   * - r21c
     - ``dir_slice``, second ECO round on a copy of r21b, one register-chain and one bank 0 delay stage removed
     - ECO, sign-off run: 28 checks passed, slack open (hold)
     - +13.5 (sign-off slack check); flat +2.4
     - 0
     - -5.21 at 10 endpoints (sign-off slack check); flat -5.2
     - 0
     - pass
     - 
     - 
   * - r22
     - ``dir_slice``, fitted lane balance (commit eb6c03a), from synthesis, one ECO round, 8 threads
     - ECO, sign-off run: 28 checks passed, slack open (setup and hold)
     - -28.7 (sign-off slack check); flat -33.3 at 3 endpoints
     - -52.7 (flat)
     - -12.2 (sign-off slack check); flat -12.2 at 21 endpoints
     - 0
     - pass
     - 
     - 6,399.3 (sign-off)
   * - r22b
     - ``dir_slice``, r22 with its second ECO round, 8 threads
     - ECO, sign-off run: 27 checks passed, electrical failed (one pin 0.47 fF over), slack open (hold)
     - +0.65 (sign-off slack check)
     - 0
     - -5.77 (sign-off slack check, 5 endpoints)
     - 0
     - pass
     - 
     - 6,411.5 (sign-off)
   * - r22d
     - ``dir_slice``, r22b with the last ECO round of ``slice_eco_fix.tcl``, 8 threads
     - ECO, sign-off run: SIGNOFF PASS, 29 checks passed
     - +2.15 (sign-off slack check); flat -1.9 at 1 endpoint
     - -1.9 (flat)
     - +6.01 (sign-off slack check); flat +2.5
     - 0
     - pass
     - 
     - 6,416.7 (sign-off)
   * - r23
     - ``dir_slice``, r22's placement, ``TOP_LEAF_SPREAD=12``, ``REGISTER_TREE_OFFSET=35`` (commit 12349c1), 8 threads
     - ECO round 1, flow's final report (stopped there)
     - -49.53 (flow, 23 endpoints)
     - -300.56 (flow)
     - +1.21 (flow)
     - 0
     - not run
     - 
     - 
   * - r24
     - ``dir_bank``, waiting places (commit 2f1afac), ``make -j4 signoff``, 8 threads
     - global route (stopped in detailed route)
     - +38.9 (flow, global route)
     - 0
     - +10.0 (flow)
     - 
     - not run
     - 55,715
     - 7,794.2
   * - r24
     - ``dir_overflow``, four places a port (commit 2f1afac), 6 threads
     - detailed route, finish
     - +28.6 (flow, global route)
     - 0
     - +4.4 (flow)
     - 
     - 0 (router)
     - 20,782
     - 2,650.3
   * - r24
     - ``dir_slice``, on the partitions' views of r24 (commit 2f1afac), 8 threads
     - tree (stopped in global route)
     - -42.5 (flow, after the tree's repair)
     - 
     - +9.9 (flow)
     - 
     - not run
     - 46,771
     - 6,712.8
   * - r25
     - ``dir_overflow``, four places a port (commit 8f4d399, kept from r24 up to its route), 6 threads
     - ECO, sign-off run with ``--record``: SIGNOFF PASS, 27 checks passed
     - +35.9 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 
     - 0 (sign-off)
     - 16,631 (synthesis)
     - 2,599.8 (sign-off)
   * - r25
     - ``dir_bank``, waiting places with the grow fix (commit 8f4d399), ``make -j4 signoff``, 8 threads
     - ECO, sign-off run with ``--record``: SIGNOFF FAIL, slack failed (setup), 26 checks passed
     - -0.351 (sign-off, 1 endpoint)
     - -0.351 (sign-off)
     - +1.5 (sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - 44,516 (synthesis)
     - 7,684.4 (sign-off)
   * - r25
     - ``dir_slice``, on the partitions' views of r25 (commit 8f4d399), 8 threads
     - first ECO round, stopped with EST-0104 before its repair (-65.1 ps setup, -25.3 ps hold on the routed partitions' views)
     - -35.4 (flow, global route)
     - 
     - +3.9 (flow, global route)
     - 0
     - 0 (router)
     - 
     - 
   * - r25
     - ``dir_slice``, first ECO round again with the far-sink mend (commit b0a5ce1), by hand on a copy of the work folder
     - first ECO round, routed (-65.1 ps setup, -25.3 ps hold on the extracted wires before its repair)
     - -1.07 (flow, final report)
     - -1.07 (flow, final report)
     - -15.5 (flow, final report, 36 endpoints)
     - 2 (incremental)
     - 0 (router)
     - 
     - 

   * - r26
     - ``dir_bank``, 116.208 x 201.96 um (commit ebc45f9, ECO and sign-off of commit 4688306), 8 threads
     - ECO, sign-off run with ``--record``: SIGNOFF PASS, 27 checks passed
     - +2.7 (sign-off)
     - 0
     - +3.2 (sign-off)
     - 0 (global route)
     - 0 (sign-off)
     - 44,516 (synthesis)
     - 7,792.4 (sign-off)
   * - r26
     - ``dir_overflow``, ECO again for the far-sink mend (commit 4688306), 6 threads
     - ECO, sign-off run with ``--record``: SIGNOFF PASS, 27 checks passed
     - +35.9 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 
     - 0 (sign-off)
     - 16,631 (synthesis)
     - 2,599.8 (sign-off)
   * - r26
     - ``dir_slice`` trial, 549.936 x 269.19 um, RTL of commit 6eaec2d on r26's partition views, 8 threads
     - global route (detailed route stopped)
     - -30.2 (flow, global route)
     - 
     - +9.6 (flow, global route)
     - 0
     - 
     - 
     - 
   * - r27
     - ``dir_bank`` and ``dir_overflow``, r26's layouts, sign-off runs of commit eae64cd
     - sign-off runs with ``--record``: SIGNOFF PASS, 27 checks passed each
     - +2.7 and +35.9 (sign-off)
     - 0
     - +3.2 and +9.7 (sign-off)
     - 
     - 0 (sign-off)
     - 44,516 and 16,631 (synthesis)
     - 7,792.4 and 2,599.8 (sign-off)
   * - r27a
     - ``dir_slice`` trial, 549.936 x 269.19 um, RTL of commit 7a7dfe5 on r26's partition views, 8 threads
     - first ECO round
     - -2.75 (flow, final report)
     - -4.0
     - +4.1 (flow, final report)
     - 0
     - 0 (router)
     - 38,477 (synthesis)
     - 
   * - r27
     - ``dir_slice``, 549.936 x 269.19 um, RTL of commit eae64cd on r26's partitions, 8 threads
     - last ECO round (sign-off not run)
     - +16.54 (flow, final report)
     - 0
     - +6.14 (flow, final report)
     - 0
     - 0 (router)
     - 30,564 (synthesis)
     - 
   * - r28
     - ``dir_bank`` and ``dir_overflow`` from empty work folders, commit 44d0220, 8 and 6 threads
     - ECO, sign-off runs with ``--record``: SIGNOFF PASS, 27 checks passed each
     - +2.7 and +35.9 (sign-off)
     - 0
     - +3.2 and +9.7 (sign-off)
     - 0
     - 0 (sign-off)
     - 44,516 and 16,631 (synthesis)
     - 7,792.4 and 2,599.8 (sign-off)
   * - r28
     - ``dir_slice`` from empty work folders, commit 44d0220, 549.936 x 269.19 um, 8 threads
     - GDS, sign-off run with ``--record``: SIGNOFF FAIL, 28 checks passed, slack failed (``scan_en`` in shift)
     - -204.2 (sign-off, shift); +16.5 in func
     - -204.2
     - +4.9 (sign-off)
     - 0
     - 0 (sign-off)
     - 30,564 (synthesis)
     - 6,616.2 (``make final-checks``)

Runs r01 to r05 and r07 to r28 each have a record (r24 and r25 share one) beside this table; r06 repeats the bank of r05c from the committed flow and gave the
same slack, 52.9% utilization and a clean floorplan check (25 items). The pictures ``dir_bank_place.png``, ``dir_overflow_place.png`` and ``dir_slice_place.png`` are
drawn by ``scripts/layout_picture.tcl`` from the final databases of the bank of r16b, the overflow of r16a and the
routed slice of r19a after its second ECO round (``LAYOUT_ODB`` set to each ``6_final.odb``, the slice at ``LAYOUT_WIDTH=2400``) and scaled by ``scripts/runs_pictures.sh``, which also draws the partitions into the slice's
picture. ``dir_slice_route.png`` is drawn from the assembled GDS of run r28's slice by ``make slice-route-picture``
(``scripts/layout_picture_gds.py``, layers M3 to M7).
