Runs r24 and r25: the layout of the waiting places
==================================================

The RTL changed at all three levels after run r22d, which signed off the slice of commit 4f93053:

- the bank parks a lookup that waits for its vector in one of two waiting places, so that later lookups go on, and
  its results leave in lookup order through a 4-entry result order;
- the overflow port has four request places per bank (two before), each with one credit;
- the top's result queue has eight places per bank (six before), a request waits behind every earlier request for
  its line, busy or not, and a replacement voids the in-flight compare only for its request's line and victim line;
- the grow round trip is counted from the bank's request, and an allocation is sent only when nothing of its bank
  ahead of it in the overflow can delay its answer;
- the slice's shift mode times ``scan_en``.

So every level is laid out again. Both runs are ``make -j4 signoff`` from the checkout of their commit, with the
levels' pinned thread counts (bank 8, overflow 6, slice 8) and empty work folders for the bank and the slice.

r24 (commit 2f1afac)
  Started before the review of the waiting places. It was stopped after 1 h 48 min, when the review's grow
  round-trip fault (DR-27) changed the bank's RTL (commit 889cae0). The overflow partition, whose RTL did not change
  again, had been routed and finished, and its stages up to the route are current for r25. The figures are the
  flow's own reports (placement estimate, then global route):

  .. list-table::
     :header-rows: 1

     * - Level, stage
       - Setup WNS (ps)
       - Hold WNS (ps)
       - Cells
       - Cell area (um2)
       - Utilization
     * - ``dir_bank``, floorplan (synthesis)
       - +288.8
       - -20.4
       - 44,501
       - 6,112.6
       - 54.7%
     * - ``dir_bank``, placement
       - +23.5
       - -11.0
       - 46,526
       - 6,890.4
       - 58.3%
     * - ``dir_bank``, tree (after its repair, 40 ps setup margin)
       - +40.4
       - +9.7
       - 48,476
       - 7,260.9
       - 60.0%
     * - ``dir_bank``, global route
       - +38.9
       - +10.0
       - 55,715
       - 7,794.2
       - 62.5%
     * - ``dir_overflow``, global route
       - +28.6
       - +4.4
       - 20,782
       - 2,650.3
       - 49.5%
     * - ``dir_overflow``, detailed route
       - 
       - 
       - 
       - 
       - 0 violations
     * - ``dir_slice``, placement (on the partitions' placed views)
       - +32.9
       - -0.5
       - 45,120
       - 6,408.4
       - 75.4%
     * - ``dir_slice``, tree (after its repair)
       - -42.5
       - +9.9
       - 46,771
       - 6,712.8
       - 75.6%

  The bank's synthesis came to 44,501 cells, within its size bar of 66,000 (1.5 times the planned 44,000). Its
  cell area at global route is 7,794 um2, against 6,661 um2 in the signed-off bank of r20a after its ECO. The
  flow's report gives 54.7% utilization at the floorplan. On r25's placement of the same bank RTL with the grow
  fix, the floorplan check (``make bank-check``) passes its 26 items and reads 58.1% of the core with macros and
  taps (its window 48 to 60%), where the bank of r06 read 52.9%, so the bank now starts 5.2 points above the plan's
  53%.

r25 (commit 8f4d399)
  The same command on the final RTL, started at once after r24 was stopped. The stage keys kept the overflow
  partition's synthesis to route, and the bank and the slice were built again from synthesis. When this record was written, 59 minutes in, the overflow
  partition was in its ECO stage, the bank in its tree stage, and the slice in placement, where the placement
  repair left setup at -40.4 ps and hold at -0.2 ps (r24: +26.9 ps at the same step on the bank without the grow
  fix). Why the slice's placement lost 67 ps against r24 was not looked at: the paths were not read.

Not run
  No sign-off run, own check or flat report has been made on either run, so nothing of the layout at the current
  RTL is judged yet.
