The slice: clock trunk, taller strip, congested route
====================================================

The top was placed again from the RTL of r08 with views of the partitions (the overflow routed, the bank after global
routing), then taken through its clock tree and routing.

Clock tree
  With the partitions' clock pins on the stock tree (early views, strip of 45.09 um), the tree treated the five
  partitions and the top's 136 clock gates as one macro branch and delayed every top register to the partitions'
  insertion, through 143 delay buffers::

     STUDY u_bank0 core_clk 337.2        STUDY u_overflow core_clk 409.4
     STUDY flop     n= 6448 min=150.5 p10=664.5 med=695.5 p90=725.5 max=738.0

  The flow now builds the partitions' trunk itself (``slice_cts_post.tcl``) and hangs the top's register tree behind
  a delay chain. In this run::

     [INFO FLW-0953] u_overflow clocked over 6 branch stages, view insertion 160.25226 254.95503 ps
     [INFO FLW-0954] register tree behind 7 delay stages: mean register arrival 571.6 ps, partitions' registers 572.4 ps

  After repair the tree met setup at -0.17 ps and hold at +9.83 ps (10 ps margin) with 3,586 hold buffers, against
  6,218 with the stock tree.

Flat clocks (routed partitions, the top after its tree with placement parasitics)
  The flat clock report put the banks' clock pins at 284 to 314 ps, the latest register at 646 ps against the
  595 ps limit, and the skew across the slice at 129 ps against 100 ps (105 ps at FF). The overflow's own skew read
  88 ps flat against 80 ps. The trunk to the farthest bank is about 480 um of wire, eight BUFx24 stages of 32 to 42 ps
  each.

Global routing
  Both strips overflowed on M6 next to the overflow partition, where two banks' vector ports and their lookup and
  result buses meet the overflow's 534 pins:

  .. list-table::
     :header-rows: 1

     * - Strip
       - M6 derating
       - M6 overflow
       - Hot spot
     * - 45.09 um
       - 25%
       - 58,861
       - x 256 to 320 um
     * - 45.09 um
       - 5%
       - 44,104
       - x 272 to 304 um
     * - 54 um
       - 15%
       - 53,463 (first pass), 49,843 (final)
       - x 192 to 240 um

  The hot spot moves with the placement from one side of the overflow to the other, and a fifth more rows did not
  remove it, so the strip's east-west layers (M2, M4 and M6) are short of tracks there. The route goes on with
  ``-allow_congestion`` and without repair after global routing, whose incremental route repeated the congestion
  iterations for over half an hour.

Detailed routing
  With the global route's congestion, setup read -124.5 ps and hold -8.3 ps on global-route parasitics, without
  repair. The detailed route was capped at iteration 3 (four iterations): 63,747 violations after the first (22.5
  minutes on 12 threads), 10,519 after the second and 8,186 after the third. The fourth was still running when the
  session ended, so the slice has no routed database, final report, GDS or sign-off run yet.

Placement on the 54 um strip gave -21.91 ps (one endpoint) with ideal clocks. Synthesis of this RTL gave 37,191 cells,
of which about 3,680 are buffers, against the size bar of 33,000.

Next: let the top route east-west on M6 over the partitions (they use 2% of their M6) with an abstract that blocks
only their own M6 shapes, which gives each cut about 200 um more of east-west tracks; then a faster trunk.
