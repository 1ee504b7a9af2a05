`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD  = 1.25;
  localparam real RING_PERIOD  = 10.0;
  localparam int  RESET_CYCLES = 4;    // shortest reset of either domain
  localparam int  CORE_CHECKS  = 128;
  localparam int  RING_CHECKS  = 16;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  // Every input is known from time zero, and the mesh stop never sends and never returns a credit.
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  wire         req_credit;
  wire         evict_credit;
  wire         resp_valid;
  wire  [31:0] resp_data;
  wire         snoop_valid;
  wire  [99:0] snoop_data;
  wire         ring_out_valid;
  wire         ring_out_data;
  wire  [21:0] scan_out;

  dir_slice u_dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .req_valid     (1'b0),
    .req_data      (58'd0),
    .req_credit    (req_credit),
    .evict_valid   (1'b0),
    .evict_data    (48'd0),
    .evict_credit  (evict_credit),
    .resp_valid    (resp_valid),
    .resp_data     (resp_data),
    .resp_credit   (1'b0),
    .snoop_valid   (snoop_valid),
    .snoop_data    (snoop_data),
    .snoop_credit  (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  (1'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .ring_node_id  (6'd21),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (22'd0),
    .scan_out      (scan_out)
  );

  // RESETS
  // Each reset is held for the shortest time allowed and released between clock edges, since both are
  // asynchronous.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    $display("core_rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
    $display("ring_rst_n released at %0.3f ns", $realtime);
  end

  // CHECKS
  // Outputs are sampled at the falling edge of their domain's clock, from the first cycle after the reset.
  int unknown = 0;
  int samples = 0;

  task automatic check(string name, logic [99:0] value, int width);
    samples++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
        if (unknown <= 10)
          $display("UNKNOWN %s[%0d] = %b at %0.3f ns", name, bit_index, value[bit_index], $realtime);
      end
    end
  endtask

  // Before the release only the last cycle with an unknown output is noted, which shows that the outputs
  // start unknown and that reset, not the initial state, makes them known.
  realtime last_unknown = -1.0;

  always @(negedge core_clk)
    if (!core_rst_n && $isunknown({req_credit, evict_credit, resp_valid, resp_data, snoop_valid, snoop_data}))
      last_unknown = $realtime;

  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  initial begin
    wait (core_rst_n);
    for (int cycle = 0; cycle < CORE_CHECKS; cycle++) begin
      @(negedge core_clk);
      check("req_credit", 100'(req_credit), 1);
      check("evict_credit", 100'(evict_credit), 1);
      check("resp_valid", 100'(resp_valid), 1);
      check("resp_data", 100'(resp_data), 32);
      check("snoop_valid", 100'(snoop_valid), 1);
      check("snoop_data", snoop_data, 100);
    end
    core_done = 1'b1;
  end

  initial begin
    wait (ring_rst_n);
    for (int cycle = 0; cycle < RING_CHECKS; cycle++) begin
      @(negedge ring_clk);
      check("ring_out_valid", 100'(ring_out_valid), 1);
      check("ring_out_data", 100'(ring_out_data), 1);
    end
    ring_done = 1'b1;
  end

  initial begin
    wait (core_done && ring_done);
    $display("%0d core_clk and %0d ring_clk cycles after reset, %0d samples, %0d unknown bits",
             CORE_CHECKS, RING_CHECKS, samples, unknown);
    if (last_unknown < 0.0)
      $display("core outputs never unknown");
    else
      $display("core outputs last unknown at %0.3f ns, in reset", last_unknown);
    $display("scan_out after reset: %b (not checked)", scan_out);
    if (unknown != 0)
      $fatal(1, "RESET CHECK FAILED");
    $display("RESET CHECK PASSED");
    $finish;
  end

endmodule
