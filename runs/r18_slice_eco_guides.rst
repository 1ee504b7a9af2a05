Run r18: the slice's ECO on kept guides
=======================================

The routed slice of r17c (``5_route``) was repaired by the ECO stage with the partitions' final views of r16. The
ECO of r17 routed only the touched nets and stopped with DRT-1231, so two ways of routing every net again were tried.
Both ran as ``make slice-eco NUM_CORES=12`` into ``build/dir_slice``.

New global route of every net (r18a, ``ECO_REROUTE=all``)
  The repair reached +21.1 ps of setup on its estimate (35 buffers, 188 cells resized, 150 of them to a faster Vt)
  and +10.0 ps of hold (105 hold buffers), after 64 slew buffers. Every signal net then lost its wires and was routed
  again: global route without overflow after 10 congestion iterations (698,616 um), detailed route 22,695, 5,617,
  3,990, 279, 4 and 0 violations in 78 minutes. Sign-off (``--only slack,electrical,parasitics``)::

     setup/func/SS   -197.8 ps at 497 of 13,963 endpoints, TNS -29.68 ns
     hold/FF         -5.5 ps at 3 endpoints (scan_in[2] to u_bank0/scan_in[2])
     slew/SS         42 pins over 0.32 ns, worst 0.430 ns (place7517/A)

  The worst path is r17c's (``u_inflight.busy[14]`` to ``u_dispatch.g_dispatch[3].tag[2]``), now with a wire of
  110 ps and 332 ps of slew after ``place9041``. The new global route moved the critical wires that the repair had
  timed on their extracted parasitics, so the repair was undone.

Route on kept guides (r18b, ``ECO_REROUTE=guides``)
  ``eco.tcl`` now has a third mode. The incremental global route gives the touched nets new guides, every other net
  keeps the guides of its first route (all 43,081 nets of ``5_route.odb`` carry them), and then every signal net
  loses its wires and is routed on those guides. The repair reached -1.94 ps on its estimate (56 buffers, 323 cells
  resized, 6 cloned) and +10.0 ps of hold (48 hold buffers), and touched 2,043 nets. Detailed route: 0 violations
  after five iterations, 607,994 um, about 60 minutes. Sign-off (``--only slack,electrical,parasitics``)::

                     r17c (no ECO)             r18a                      r18b
     setup/func/SS   -92.6 ps, 129 endpoints   -197.8 ps, 497            -55.5 ps, 49 (TNS -0.70 ns)
     hold/FF         -17.0 ps, 264 endpoints   -5.5 ps, 3                -0.6 ps, 1
     slew/SS         13 pins, worst 0.441 ns   42 pins, worst 0.430 ns   10 pins, worst 0.342 ns
     capacitance     1 pin                     pass                      pass

  The flow's final report agrees on setup (-55.46 ps, TNS -697 ps). The slice's ECO now uses the guides mode.

Flat timing and clocks (``make flat-timing``, ``make flat-clocks``, r16 partitions and the slice of r18b)
  Setup at SS -55.5 ps at 53 endpoints (TNS -733.5 ps), hold at FF -2.4 ps at 3 endpoints. Clocks at SS: insertion
  655.0 ps (late arrival) against 595, skew across the slice 91.5 ps, bank latency 313.5 to 314.8 ps against 310,
  bank pins 294.8 to 310.7 ps against 285, overflow 230.1 and 348.1 ps (pass). Every clock figure is within 2 ps of
  r17c's.

Not run or left open
  - The second ECO round on r18b (``ECO_INPUT=6_1_fill``) was not run, for lack of time in the session.
  - The drc check was not run on r18b. A second run of every other check (``--only`` with 24 checks, ``-j 10``, the
    testbench cases of commit 8fe94f6) passed all 23 that apply (antenna: the kit has no rules) in 26 minutes, lvs
    included. Its mutants check left two survivors, ``rtl/dir_bank_victim_list.sv:96`` and ``rtl/dir_bank.sv:514``,
    both listed in the README. No run of r18 was given ``--record``.
  - The repair's estimate of the guides mode (-1.94 ps) and the routed result (-55.5 ps) still differ by 53 ps on
    the same long cross-strip path.
