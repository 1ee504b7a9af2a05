Both partitions through routing and sign-off
============================================

Both partitions went from their r07 trees through global and detailed routing, fill and GDS with the committed flow
(4 threads), and ``signoff run`` ran in full on each routed database. The overflow is the r07 layout with its SRAMs on
the south edge; the bank is the r06 placement.

.. list-table::
   :header-rows: 1

   * - 
     - ``dir_bank``
     - ``dir_overflow``
   * - Detailed route
     - 0 violations after 5 iterations (19,229 after the first), about 2.5 hours
     - 0 violations, about 50 minutes
   * - Setup at SS (sign-off)
     - -20.2 ps, 127 of 13,490 endpoints, TNS -728 ps
     - +18.5 ps
   * - Hold at FF (sign-off)
     - +2.7 ps
     - +0.5 ps
   * - Clock (sign-off, SS)
     - mean register arrival 290 ps, skew 65 ps, slew 33 ps at TT
     - mean arrival 200 ps, skew 65 ps, slew 107.8 ps at TT (limit 60)
   * - Insertion of the timing view (SS)
     - 229 to 309 ps
     - 160 to 255 ps
   * - Cells, utilization
     - 44,324 placed, 56.1%
     - 16,461 placed, 46.1%
   * - Hold buffers, SLVT
     - 5,301 (6.08% of cell area), 14.5%
     - 1,446 (4.74%), 25.5%
   * - Static IR drop (sign-off)
     - 0.12%
     - 0.13%
   * - DRC, LVS
     - 0 violations, pass
     - 0 violations, pass
   * - Verdict
     - FAIL: slack, electrical, rtl
     - OPEN: clocks (listed)

The worst bank path runs from ``s5_allocate`` to the write-queue words::

     setup/func/SS -0.020164 ns (at least 0), s5_allocate$_DFF_P_/QN to g_sram[2].u_write_queue.g_entry[2].stored_word[41]$_DFF_P_/D; 127 of 13490 endpoints miss, by 0.7283 ns in all

It met at placement (+23.7 ps) and after the tree (+0.6 ps); the routed wires took the rest. Repair after the tree
also left 62 pins with a slew of up to 0.337 ns against 0.32 ns (``_52359_/A``), which the electrical check fails.

The overflow's only open item is one gated branch whose leaf buffer at y = 107 um drives twelve flip-flops beside it
and two (``op[0]``, ``op[1]``) at y = 189 um, 82 um away::

     slew/func/TT 107.8 ps (at most 60), g_port[2].u_port.g_entry[0].op[0]$_DFF_P_/CLK; 6 of 1979 pins over

The bank's ``rtl`` check matched 44 registers of the victim list to differently named netlist registers (the
netlist names entry 1 of its unpacked arrays as upper bits of entry 0), so their next states could not be proved;
every output was proved equal, and gate-level simulation of both netlists passed all 24 runs.

Gate-level simulation first failed at both levels: the bank's vector-answer assertion fired before reset had acted,
because the reset synchronizer starts arbitrary. The assertions now wait for a reset of four cycles, and the runs
pass. The project's floorplan and scan check (26 items) and the cell check (hold buffers, SLVT) pass on both routed
databases.

Not done here: an ECO for the bank's slack and slew and the overflow's clock slew.
