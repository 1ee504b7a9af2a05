Top: the in-flight compare in a cycle of its own
================================================

Runs r04 and r05 left the top 268.75 ps short at placement. The worst paths formed one loop: the replay head or the
request buffer picked the probe, the probe's line went through the 32-entry in-flight compare in the middle of the
strip, and the decision came back to the request buffer head and the result queues at the west end. Placement could
not bring the loop together, so the RTL was changed.

Run 1: the compare registered
  The request to be decided is picked and compared against the in-flight table and the replay queue one cycle
  earlier, and the result is registered. The registered result is corrected for what the edge between the two
  cycles changes (an entry allocated in the same cycle, results that end a pipeline state or make a line busy, the
  replay queue's push and pop). A victim tag written into the table, or a DownDone or BackInvAck applied to the same
  set, voids the compare, which is made again in the next cycle. A checker bound to the testbench in a scratch build
  compared the registered result with a direct compare at every decision of all 12 runs and found no difference. The
  uncontended latency went from 8 to 9 cycles and from 12 to 13 with a vector, both at their limits. The loop was gone
  and two other paths were left::

     g_result[0].u_queue.resp_pointer -> arbiter (x 328) -> grant back to x 118 -> u_output.resp_data[29]   -100.59
     u_input.notice_head_valid -> notice compare -> busy_next -> OR32 -> u_inflight.probe_busy                -32.41

Run 2: registered response state
  Each result queue keeps the state of its next response and its full flag in registers, as it already did for the
  next snoop, with assertions that compare them with the pointer compares. Stored notices leave ``probe_busy``; a
  DownDone or BackInvAck for the candidate's set voids the probe instead. The worst path is now the probe itself::

     u_replay.head[0] -> next-candidate select (x 157) -> XNOR2 (x 265) -> AND5/AND4 -> AO32 -> OR -> u_inflight.probe_busy   +9.36

.. list-table::
   :header-rows: 1

   * - Top, SS, ideal clocks
     - WNS (ps)
     - TNS (ps)
     - Placed cells (without taps)
   * - r04
     - -268.75
     - -65,735
     - 39,620
   * - Run 1
     - -100.59
     - -1,064
     - 37,184
   * - Run 2
     - +9.36
     - 0
     - 36,677

Both runs used the partition views of the placed partitions. With the final RTL, the bench passes (0.9953 requests per
cycle, latency 9 and 13), mutants 27 of 30 and 19 of 20, coverage 99.68% of lines and 98.82% of branches, and both
rumur models end without error (the pipeline model in 250 s, with 4,240,471 states). Synthesis gives 33,145 cells
without synthesis buffers, 145 over the 33,000 bar; two syntheses of nearly the same RTL differed by several hundred
cells. Hold, the clock tree and routing were not part of these runs.
