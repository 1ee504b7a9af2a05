First ECO on the routed bank
============================

``make bank-eco`` (``flow/common/eco.tcl``) stands in for the fill stage of the routed bank (r09). It extracts the
routed wires, repairs slew, setup and hold with those parasitics, gives a far clock sink a buffer of its own, and
routes again the nets of every new, resized or moved instance.

The repair did what was asked of it::

     worst slack max -20.16        (extracted, before repair; sign-off read -20.2 ps)
     [INFO RSZ-0051] Resized 16 instances: 6 up, 0 up match, 0 down, 10 VT
         final |       0 |      16 |        0 |      0 |     0 |    +0.0% |    0.253 | ... stored_word\[41\]$_DFF_P_/D
     [INFO RSZ-0032] Inserted 374 hold buffers.
     [INFO FLW-0961] clknet_leaf_17_s4_clk: 1 far sinks moved behind eco_clock_1
     [INFO FLW-0962] 2047 nets routed again

The detailed route that followed did not converge. Its first iteration reported 619,166 violations at 30%, against
19,229 at the end of the first iteration of the bank's full route, so it was stopped after 13 minutes and the
routed bank of r09 stands unchanged. The incremental global route gave guides only to the nets that had lost their
wires, and the router treated the rest of the routed design as obstacles without guides. The next attempt keeps the
guides of every net (destroy every signal wire, route in full from the guides), which takes about as long as the
bank's first detailed route.

The hold repair found 347 endpoints at FF with extracted parasitics that the flow's own hold repair had met with its
estimates; sign-off read +2.7 ps worst hold on the same database, so these are within the 10 ps margin that the flow
keeps and not sign-off misses.
