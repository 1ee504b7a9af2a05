`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SLICE
  localparam int          CHAINS     = 22;
  localparam logic [21:0] RING_CHAINS = 22'h200000;  // chain 21
`else
  localparam int          CHAINS     = 4;
  localparam logic [3:0]  RING_CHAINS = 4'h0;
`endif

  // The two clocks run at different periods, so that a flop clocked from the wrong domain changes a
  // chain's measured length.
  localparam real CORE_PERIOD = 10.0;
  localparam real RING_PERIOD = 13.0;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SLICE
  dir_slice u_dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (1'b1),
    .ring_rst_n    (1'b1),
    .req_valid     (1'b0),
    .req_data      (58'd0),
    .req_credit    (),
    .evict_valid   (1'b0),
    .evict_data    (48'd0),
    .evict_credit  (),
    .resp_valid    (),
    .resp_data     (),
    .resp_credit   (1'b0),
    .snoop_valid   (),
    .snoop_data    (),
    .snoop_credit  (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  (1'b0),
    .ring_out_valid(),
    .ring_out_data (),
    .ring_node_id  (6'd0),
    .scan_en       (scan_en),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  // Functional inputs are left open: with scan_en high every flop takes SI, whatever D is.
  `PARTITION u_dut (
    .core_clk (core_clk),
    .core_rst (1'b0),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // PATTERNS
  // Each chain has its own 32-bit LFSR, so that a pattern that arrives at another chain's output is seen.
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  logic [31:0] pattern [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      pattern[chain] = 32'h1357_9bdf ^ (32'h9e37_79b1 * (chain + 1));
  end

  // SHIFT
  // Every cycle of a chain's clock, at the falling edge, scan_out is sampled and the next scan_in bit is
  // driven. A trace line holds both, so a chain of N flops shows a bit at scan_out N lines after it entered.
  int core_cycles = 0;
  int ring_cycles = 0;
  int trace;
  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  task automatic shift_cycle(bit ring, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (RING_CHAINS[chain] == ring) begin
        logic seen;
        seen = scan_out[chain];
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = lfsr_step(pattern[chain]);
        $fwrite(trace, "%0d %0d %b %b\n", chain, cycle, scan_in[chain], seen);
      end
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path))
      path = "scan_trace.txt";
    if (!$value$plusargs("core_cycles=%d", core_cycles) || !$value$plusargs("ring_cycles=%d", ring_cycles))
      $fatal(1, "core_cycles and ring_cycles must be given");
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", path);
  end

  initial begin
    @(negedge core_clk);
    for (int cycle = 0; cycle <= core_cycles; cycle++) begin
      shift_cycle(1'b0, cycle);
      @(negedge core_clk);
    end
    core_done = 1'b1;
  end

  initial begin
    if (RING_CHAINS != '0) begin
      @(negedge ring_clk);
      for (int cycle = 0; cycle <= ring_cycles; cycle++) begin
        shift_cycle(1'b1, cycle);
        @(negedge ring_clk);
      end
    end
    ring_done = 1'b1;
  end

  initial begin
    wait (core_done && ring_done);
    $fclose(trace);
    $display("shift done: %0d core_clk and %0d ring_clk cycles", core_cycles, ring_cycles);
    $finish;
  end

endmodule
