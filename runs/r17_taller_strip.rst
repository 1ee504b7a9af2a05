Run r17: a taller strip routes the slice
========================================

The work folders of run r16 were still in place, so the partitions were not built again: their placed, tree and
final databases of r16a and r16b give the slice's views. We located the slice's residual global-route overflow of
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

Not run or left open
  - The partitions were not built again; their r16 databases were reused.
