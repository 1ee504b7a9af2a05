First synthesis and the vector count
====================================

Every level was synthesized with ORFS at the slow corner (CORNER WC, slang front end, LVT, RVT and SLVT) as soon as all
RTL units existed, to count cells and set ``VECTOR_ENTRIES``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - SRAMs
   * - ``dir_bank`` (each of four)
     - 28,214
     - 4,364
     - 4
   * - ``dir_overflow``, 2,048 vectors
     - 21,638
     - 3,069
     - 8
   * - ``dir_overflow``, 1,024 vectors
     - 14,538
     - 1,969
     - 4
   * - ``dir_slice``, own logic
     - 40,796
     - 6,327
     - none

The slice comes to 175,290 cells with 2,048 vectors and 168,190 with 1,024. The parameter is to bring the slice nearest
120,000 cells, so it is set to 1,024. Both figures are far above the plan. The difference is in the top and the banks:

- The top's own logic was 3.7 times its estimate. A trial mapping showed the in-flight table at 17,151 cells, because its
  key registers had hold multiplexers behind their clock gates and a four-way victim tag multiplexer per entry, and the
  result queues held each line a second time. Storing the line once and removing the hold multiplexers brought the top
  to 28,046 cells in the same mapping, and the flow's synthesis to 31,678 without synthesis buffers (35,035 with them),
  under the specification's bar of 33,000.
- The banks were 1.28 times their estimate, from SEC-DED on eight ways, the write queues and the victim list. Deepening
  the write queues to 8 words for throughput later took a bank to 37,073 cells (run r04).

No function was cut to reach a size. With 1,024 vectors the overflow has four SRAMs and the slice 20.
