Partition clock trees and the overflow's SRAM edge
==================================================

The first tree of the placed bank (r06 placement, stock LVT buffers, SRAM clock pins hung on the nearest leaf net)
spread its arrivals far beyond the 80 ps skew limit, and post-tree hold repair stalled on one scan input::

     2900 |       0 |    3841 |            0 |    +2.4% | -17.494 | -1226.056 | g_sram[1].u_write_queue.g_entry[7].stored_word[84]$_DFF_P_/SI

That run was stopped. The tree was built alone on the same placement, without repair, and the arrival read at every
clock pin at SS with clock wires estimated on M5. Each variant took about two minutes.

.. list-table::
   :header-rows: 1

   * - Bank tree
     - Flip-flops (ps)
     - Clock gates (ps)
     - SRAM clock pins (ps)
   * - Stock: LVT buffers, ICGx2, SRAM on a leaf net
     - 339 to 406
     - 167 to 272
     - 364 to 447
   * - SLVT buffers
     - 298 to 370
     - 149 to 240
     - 331 to 410
   * - SLVT buffers, ICGx5 gates
     - 290 to 350
     - 149 to 242
     - 311 to 390
   * - Same, clusters of 30 within 80 um
     - 282 to 375
     - 149 to 237
     - 320 to 394
   * - Same, a buffer every 40 um
     - 286 to 352
     - 148 to 238
     - 325 to 393
   * - SLVT buffers, ICGx5 gates, one buffer per SRAM pin
     - 291 to 356
     - 149 to 242
     - 308 to 367

The gated branches of up to 256 flip-flops sat about 50 ps behind their ICGx2, and each SRAM's long clock wire from a
leaf driver made it 40 ps later than the latest flip-flop. The flow now uses SLVT tree buffers, upsizes every clock gate
to ICGx5 in SLVT before the tree, and gives each SRAM clock pin a buffer of its own, driven from the net one level above
the nearest leaf. That leaves the bank at 76 ps of skew, SRAMs included, and the overflow at 234 to 275 ps (41 ps). The
other two variants were not kept. The bank's arrivals are about 100 ps over the 260 ps that the plan had set for a
partition, which the clocking budget in the plan now takes up.

With that tree, repair after the tree met setup (+0.61 ps) and hold (+9.73 ps against a 10 ps margin) with 4,594 hold
buffers, and the global route added 707 more with no overflow (M3 at 48.6%). Hold buffers are 6.1% of the bank's cell
area and SLVT 14.5% of its cells (``5_1_grt.odb``).

The overflow's SRAM edge
  The first global route of the overflow, SRAMs at the north edge as in r04, overflowed on the vertical layers and was
  still iterating after 25 minutes::

     M3              246132        116234           47.22%             0 /  4 / 2670
     M5              187087         67899           36.29%             0 /  5 / 2410

  The picture of r04 shows why. The SRAM columns filled the north half, so every port wire from the north pins ran
  down the 15 um channel between them to the logic in the south half. With the SRAMs on the south edge, like the
  bank's, the same netlist placed at +143 ps (r04: +85.6 ps), met setup after the tree at +28.4 ps, and routed
  globally with no overflow (M3 50.1%, M5 44.5%).

.. list-table::
   :header-rows: 1

   * - Overflow
     - Placed WNS (ps)
     - After the tree (ps)
     - Global route overflow
   * - SRAMs north (r04)
     - +85.6
     - -2.97
     - 5,158
   * - SRAMs south
     - +143.0
     - +28.4
     - 0

Not checked here: the trees at the fast corner, and any arrival with extracted parasitics.
