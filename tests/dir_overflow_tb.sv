`timescale 1ns/1ps

module dir_overflow_tb;

  localparam int SLOTS         = 1024;
  localparam int PORTS         = 4;
  localparam int PLACES        = 4;
  localparam int CODE_BITS     = 55;
  localparam int ALLOC_LIMIT   = 8;
  localparam int ALONE_LIMIT   = 3;   // request at E6 of the bank's pipeline, answer back at E9
  localparam int ALONE_GAP     = 4;
  localparam int ANSWER_LIMIT  = 400;
  localparam int SETTLE_LIMIT  = 4000;
  localparam int SETTLE_TAIL   = 12;
  localparam int ARM_LIMIT     = 12;
  localparam int CYCLE_LIMIT   = 60000;
  localparam int QUIET_SAMPLES = 2;

  localparam logic [1:0] ALLOC = 2'd0;
  localparam logic [1:0] READ  = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;
  localparam logic [1:0] FREE  = 2'd3;

  // slot states
  localparam int VACANT   = 0;
  localparam int TAKEN    = 1;
  localparam int RELEASED = 2;  // FREE sent, its effect not yet proven by a later answer on that port

  // stored errors
  localparam int CLEAN  = 0;
  localparam int SINGLE = 1;
  localparam int DOUBLE = 2;

  // injection states
  localparam int IDLE   = 0;
  localparam int ARMING = 1;
  localparam int ARMED  = 2;
  localparam int MAKING = 3;

  // CLOCK
  real  period   = 1.25;
  logic core_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.25;
    forever #(period / 2.0) core_clk = ~core_clk;
  end

  // DEVICE UNDER TEST
  logic        core_rst        = 1'b0;
  logic        scan_en         = 1'b0;
  logic [3:0]  scan_in         = '0;
  logic [3:0]  req_valid       = '0;
  logic [1:0]  req_op          [PORTS];
  logic [11:0] req_slot        [PORTS];
  logic [47:0] req_data        [PORTS];
  logic        inject_single   = 1'b0;
  logic        inject_double   = 1'b0;
  logic [5:0]  inject_position = '0;
  wire  [3:0]  scan_out;
  wire  [3:0]  credit;
  wire  [3:0]  resp_valid;
  wire  [11:0] resp_slot       [PORTS];
  wire  [47:0] resp_data       [PORTS];
  wire  [3:0]  resp_full;
  wire  [3:0]  resp_uncorrectable;
  wire         inject_armed;
  wire  [2:0]  err_corrected;
  wire  [2:0]  err_uncorrectable;

  dir_overflow dut (
    .core_clk                (core_clk),
    .core_rst                (core_rst),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in),
    .scan_out                (scan_out),
    .vec0_req_valid          (req_valid[0]),
    .vec0_req_op             (req_op[0]),
    .vec0_req_slot           (req_slot[0]),
    .vec0_req_data           (req_data[0]),
    .vec0_credit             (credit[0]),
    .vec0_resp_valid         (resp_valid[0]),
    .vec0_resp_slot          (resp_slot[0]),
    .vec0_resp_data          (resp_data[0]),
    .vec0_resp_full          (resp_full[0]),
    .vec0_resp_uncorrectable (resp_uncorrectable[0]),
    .vec1_req_valid          (req_valid[1]),
    .vec1_req_op             (req_op[1]),
    .vec1_req_slot           (req_slot[1]),
    .vec1_req_data           (req_data[1]),
    .vec1_credit             (credit[1]),
    .vec1_resp_valid         (resp_valid[1]),
    .vec1_resp_slot          (resp_slot[1]),
    .vec1_resp_data          (resp_data[1]),
    .vec1_resp_full          (resp_full[1]),
    .vec1_resp_uncorrectable (resp_uncorrectable[1]),
    .vec2_req_valid          (req_valid[2]),
    .vec2_req_op             (req_op[2]),
    .vec2_req_slot           (req_slot[2]),
    .vec2_req_data           (req_data[2]),
    .vec2_credit             (credit[2]),
    .vec2_resp_valid         (resp_valid[2]),
    .vec2_resp_slot          (resp_slot[2]),
    .vec2_resp_data          (resp_data[2]),
    .vec2_resp_full          (resp_full[2]),
    .vec2_resp_uncorrectable (resp_uncorrectable[2]),
    .vec3_req_valid          (req_valid[3]),
    .vec3_req_op             (req_op[3]),
    .vec3_req_slot           (req_slot[3]),
    .vec3_req_data           (req_data[3]),
    .vec3_credit             (credit[3]),
    .vec3_resp_valid         (resp_valid[3]),
    .vec3_resp_slot          (resp_slot[3]),
    .vec3_resp_data          (resp_data[3]),
    .vec3_resp_full          (resp_full[3]),
    .vec3_resp_uncorrectable (resp_uncorrectable[3]),
    .inject_single           (inject_single),
    .inject_double           (inject_double),
    .inject_position         (inject_position),
    .inject_armed            (inject_armed),
    .err_corrected           (err_corrected),
    .err_uncorrectable       (err_uncorrectable)
  );

  // FAILURE
  int tick = 0;  // number of the next rising edge

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d: %s", tick, message);
    $finish;
  endtask

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [47:0] random48();
    logic [31:0] low;
    logic [31:0] high;
    low = random32();
    high = random32();
    return {high[15:0], low};
  endfunction

  function automatic logic [47:0] pattern();
    case (below(8))
      0: return '0;
      1: return '1;
      2: return 48'd1 << below(48);
      3: return ~(48'd1 << below(48));
      default: return random48();
    endcase
  endfunction

  // MODEL
  typedef struct {
    logic [1:0]  op;
    int          slot;
    logic [47:0] data;
    int          want_slot;  // -1 any
    int          want_full;  // -1 either, 0 a slot, 1 full
  } request_t;

  typedef struct {
    logic [1:0]  op;
    int          slot;
    logic [47:0] data;
    int          fault;
    int          sent;       // edge that sampled the request
    bit          timed;      // no answer of the port was open
    bit          alone;      // no other request could delay it
    int          want_slot;
    int          want_full;
  } answer_t;

  request_t    waiting       [PORTS][$];
  answer_t     expected      [PORTS][$];
  int          credits       [PORTS];
  int          owned         [PORTS][$];
  int          released      [PORTS][$];
  int          released_sent [PORTS][$];
  int          recent        [PORTS];
  int          slot_state    [SLOTS];
  int          slot_owner    [SLOTS];
  logic [47:0] slot_data     [SLOTS];
  int          slot_fault    [SLOTS];
  int          free_since    [SLOTS];
  bit          slot_given    [SLOTS];

  // injection
  int arm_kind      = 0;
  int arm_position  = 0;
  int inject_fault  = CLEAN;
  bit inject_ready  = 1'b0;
  int armed_state   = IDLE;
  int armed_timer   = 0;
  int inject_port   = -1;

  // error counts
  int corrected_seen         = 0;
  int corrected_expected     = 0;
  int uncorrectable_seen     = 0;
  int uncorrectable_expected = 0;

  // statistics and recent requests
  int alloc_latency_max = 0;
  int read_latency_max  = 0;
  int answers           = 0;
  int full_answers      = 0;
  int alone_latency_max = 0;
  int last_issue        = -10;
  int last_alloc        [PORTS];
  int last_op           [PORTS];
  int last_sent         [PORTS];
  bit pair_seen         [4][4];
  int sent_count        [PORTS];  // requests since reset, to steer a request into a chosen place
  int deepest           [PORTS];  // most places in use at once
  bit free_queued       [PORTS];  // a FREE may still be in the port's queue
  logic [1:0] placed    [PORTS][$];  // operations holding a place, oldest first
  int read_due          [PORTS];  // sample that must show the answer of a READ whose place was freed
  int port_fulls        [PORTS];

  // reset and random traffic, set by the test program
  bit started       = 1'b0;
  int reset_cycles  = 0;
  bit reset_noise   = 1'b0;
  int quiet         = 0;
  bit random_mode   = 1'b0;
  int random_load   = 90;
  int alloc_weight  = 30;
  int read_weight   = 30;
  int write_weight  = 20;
  int free_weight   = 20;

  function automatic int fault_of(int kind, int position);
    int seen;
    seen = 0;
    if (position < CODE_BITS)
      seen++;
    if (kind == DOUBLE && (position + 1) % 64 < CODE_BITS)
      seen++;
    return seen;
  endfunction

  function automatic int taken_count();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (slot_state[s] == TAKEN)
        count++;
    return count;
  endfunction

  task automatic clear_model();
    for (int p = 0; p < PORTS; p++) begin
      expected[p].delete();
      owned[p].delete();
      released[p].delete();
      released_sent[p].delete();
      credits[p] = PLACES;
      recent[p] = -1;
      last_sent[p] = -10;
      last_alloc[p] = -10;
      sent_count[p] = 0;
      free_queued[p] = 1'b0;
      placed[p].delete();
      read_due[p] = -1;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_state[s] = VACANT;
      slot_owner[s] = -1;
      slot_data[s] = '0;
      slot_fault[s] = CLEAN;
      free_since[s] = tick;
    end
    inject_ready = 1'b0;
    armed_state = IDLE;
    corrected_seen = 0;
    corrected_expected = 0;
    uncorrectable_seen = 0;
    uncorrectable_expected = 0;
  endtask

  task automatic drop_owned(int port, int slot);
    foreach (owned[port][i])
      if (owned[port][i] == slot) begin
        owned[port].delete(i);
        return;
      end
  endtask

  task automatic drop_released(int slot);
    for (int p = 0; p < PORTS; p++)
      foreach (released[p][i])
        if (released[p][i] == slot) begin
          released[p].delete(i);
          released_sent[p].delete(i);
          return;
        end
  endtask

  // A FREE has taken effect once a later request of its port has been answered.
  task automatic confirm_released(int port, int sent);
    while (released[port].size() > 0 && released_sent[port][0] < sent) begin
      if (slot_state[released[port][0]] == RELEASED) begin
        slot_state[released[port][0]] = VACANT;
        free_since[released[port][0]] = tick;
      end
      void'(released[port].pop_front());
      void'(released_sent[port].pop_front());
    end
  endtask

  function automatic int take_injection(int port);
    if (!inject_ready)
      return CLEAN;
    inject_ready = 1'b0;
    inject_port = port;
    armed_state = MAKING;
    armed_timer = 0;
    return inject_fault;
  endfunction

  // DRIVE
  function automatic int choose_slot(int port);
    int r;
    r = recent[port];
    if (r >= 0 && slot_state[r] == TAKEN && slot_owner[r] == port && below(2) == 0)
      return r;
    return owned[port][below(owned[port].size())];
  endfunction

  function automatic bit generate_request(int port, output request_t request);
    int pick;
    request.op = ALLOC;
    request.slot = below(4096);
    request.data = pattern();
    request.want_slot = -1;
    request.want_full = -1;
    if (below(100) >= random_load)
      return 1'b0;
    if (owned[port].size() == 0)
      return 1'b1;
    pick = below(alloc_weight + read_weight + write_weight + free_weight);
    if (pick < alloc_weight)
      return 1'b1;
    if (pick < alloc_weight + read_weight)
      request.op = READ;
    else if (pick < alloc_weight + read_weight + write_weight)
      request.op = WRITE;
    else
      request.op = FREE;
    request.slot = choose_slot(port);
    return 1'b1;
  endfunction

  task automatic check_owned(int port, int slot);
    if (slot < 0 || slot >= SLOTS || slot_state[slot] != TAKEN || slot_owner[slot] != port)
      fail($sformatf("stimulus: port %0d does not hold slot %0d", port, slot));
  endtask

  task automatic issue(int port, request_t request);
    answer_t answer;
    answer.op = request.op;
    answer.slot = request.slot;
    answer.data = request.data;
    answer.fault = CLEAN;
    answer.sent = tick;
    answer.timed = expected[port].size() == 0;
    answer.alone = 1'b0;
    answer.want_slot = request.want_slot;
    answer.want_full = request.want_full;
    credits[port]--;
    sent_count[port]++;
    placed[port].push_back(request.op);
    if (PLACES - credits[port] > deepest[port])
      deepest[port] = PLACES - credits[port];
    req_valid[port] = 1'b1;
    req_op[port] = request.op;
    req_slot[port] = 12'(request.slot);
    req_data[port] = request.data;
    if (last_sent[port] == tick - 1)
      pair_seen[last_op[port]][request.op] = 1'b1;
    last_sent[port] = tick;
    last_op[port] = request.op;
    case (request.op)
      ALLOC: begin
        last_alloc[port] = tick;
        answer.fault = take_injection(port);
        expected[port].push_back(answer);
      end
      READ: begin
        check_owned(port, request.slot);
        answer.data = slot_data[request.slot];
        answer.fault = slot_fault[request.slot];
        expected[port].push_back(answer);
        recent[port] = request.slot;
      end
      WRITE: begin
        check_owned(port, request.slot);
        slot_data[request.slot] = request.data;
        slot_fault[request.slot] = take_injection(port);
        recent[port] = request.slot;
      end
      default: begin
        check_owned(port, request.slot);
        slot_state[request.slot] = RELEASED;
        drop_owned(port, request.slot);
        released[port].push_back(request.slot);
        released_sent[port].push_back(tick);
        free_queued[port] = 1'b1;
      end
    endcase
  endtask

  task automatic drive();
    request_t request;
    bit       idle;
    bit       clear;
    int       sent;
    int       last_port;
    inject_single = 1'b0;
    inject_double = 1'b0;
    inject_position = 6'(below(64));
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_op[p] = 2'(below(4));
      req_slot[p] = 12'(below(4096));
      req_data[p] = random48();
    end

    // reset, with requests that must be dropped
    if (reset_cycles > 0) begin
      if (!core_rst) begin
        quiet = QUIET_SAMPLES;
        clear_model();
      end
      started = 1'b1;
      core_rst = 1'b1;
      reset_cycles--;
      // Requests without credit start once the partition's own reset register has taken the reset.
      for (int p = 0; p < PORTS; p++)
        req_valid[p] = reset_noise && quiet == 0 && below(2) == 0;
      return;
    end
    // The partition registers its reset once more, so the first edge with core_rst low still resets it and the
    // first request goes to the edge after.
    if (core_rst) begin
      core_rst = 1'b0;
      clear_model();
      return;
    end

    // injection arm pulse
    if (arm_kind != 0) begin
      inject_single = arm_kind == SINGLE;
      inject_double = arm_kind == DOUBLE;
      inject_position = 6'(arm_position);
      inject_fault = fault_of(arm_kind, arm_position);
      inject_ready = 1'b1;
      armed_state = ARMING;
      armed_timer = 0;
      arm_kind = 0;
    end

    // requests
    idle = tick - last_issue > ALONE_GAP;
    for (int p = 0; p < PORTS; p++)
      if (expected[p].size() > 0 || credits[p] != PLACES)
        idle = 1'b0;
    sent = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (credits[p] == 0)
        continue;
      if (waiting[p].size() > 0) begin
        issue(p, waiting[p].pop_front());
        sent++;
        last_port = p;
      end else if (random_mode && generate_request(p, request)) begin
        issue(p, request);
        sent++;
        last_port = p;
      end
    end
    if (sent > 0)
      last_issue = tick;
    if (idle && sent == 1 && expected[last_port].size() > 0 && expected[last_port][0].sent == tick)
      expected[last_port][0].alone = 1'b1;

    // An ALLOC is a register read: only ALLOCs of other ports, an open answer of its own port, or a FREE of its
    // own port ahead of it, may delay it.
    for (int p = 0; p < PORTS; p++) begin
      if (last_alloc[p] != tick || expected[p].size() != 1 || free_queued[p])
        continue;
      clear = 1'b1;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p && tick - last_alloc[q] <= ALONE_GAP)
          clear = 1'b0;
        if (q != p)
          foreach (expected[q][i])
            if (expected[q][i].op == ALLOC)
              clear = 1'b0;
      end
      if (clear)
        expected[p][0].alone = 1'b1;
    end
  endtask

  // SAMPLE
  task automatic check_full(answer_t answer);
    int vacant;
    int others;
    vacant = 0;
    others = 0;
    for (int s = 0; s < SLOTS; s++)
      if (slot_state[s] == VACANT && free_since[s] <= answer.sent)
        vacant++;
    for (int p = 0; p < PORTS; p++)
      foreach (expected[p][i])
        if (expected[p][i].op == ALLOC)
          others++;
    if (vacant > others)
      fail($sformatf("ALLOC sent at %0d answered full with %0d slots free and %0d other ALLOCs open",
                     answer.sent, vacant, others));
  endtask

  task automatic take_answer(int port);
    answer_t answer;
    int      slot;
    int      latency;
    if (expected[port].size() == 0)
      fail($sformatf("port %0d answered with no ALLOC or READ open", port));
    answer = expected[port].pop_front();
    latency = tick - answer.sent;
    answers++;
    confirm_released(port, answer.sent);
    if (answer.alone && latency > alone_latency_max)
      alone_latency_max = latency;
    if (answer.alone && latency > ALONE_LIMIT)
      fail($sformatf("port %0d %s sent at %0d with nothing to wait for, answered after %0d cycles",
                     port, answer.op == ALLOC ? "ALLOC" : "READ", answer.sent, latency));
    if (answer.op == ALLOC) begin
      if (answer.timed && latency > alloc_latency_max)
        alloc_latency_max = latency;
      if (answer.timed && latency > ALLOC_LIMIT)
        fail($sformatf("port %0d ALLOC sent at %0d answered after %0d cycles", port, answer.sent, latency));
      if (resp_uncorrectable[port])
        fail($sformatf("port %0d ALLOC answer flagged uncorrectable", port));
      if (resp_full[port]) begin
        full_answers++;
        port_fulls[port]++;
        if (answer.want_full == 0)
          fail($sformatf("port %0d ALLOC sent at %0d answered full, a slot was freed ahead of it", port, answer.sent));
        check_full(answer);
        if (answer.fault != CLEAN)
          fail("stimulus: an injection was bound to an ALLOC that found the store full");
        return;
      end
      slot = int'(resp_slot[port]);
      if (answer.want_full == 1)
        fail($sformatf("port %0d ALLOC answered slot %0d while no slot was free", port, slot));
      if (slot >= SLOTS)
        fail($sformatf("port %0d ALLOC answered slot %0d, beyond the store", port, slot));
      if (answer.want_slot >= 0 && slot != answer.want_slot)
        fail($sformatf("port %0d ALLOC answered slot %0d, the only free slot is %0d", port, slot, answer.want_slot));
      if (slot_state[slot] == TAKEN)
        fail($sformatf("port %0d ALLOC answered slot %0d, which port %0d holds", port, slot, slot_owner[slot]));
      if (slot_state[slot] == RELEASED)
        drop_released(slot);
      slot_state[slot] = TAKEN;
      slot_owner[slot] = port;
      slot_data[slot] = answer.data;
      slot_fault[slot] = answer.fault;
      slot_given[slot] = 1'b1;
      owned[port].push_back(slot);
      recent[port] = slot;
    end else begin
      if (latency > read_latency_max)
        read_latency_max = latency;
      if (resp_full[port])
        fail($sformatf("port %0d READ of slot %0d answered full", port, answer.slot));
      if (answer.fault == DOUBLE) begin
        uncorrectable_expected++;
        if (!resp_uncorrectable[port])
          fail($sformatf("port %0d READ of slot %0d with a double-bit error not flagged", port, answer.slot));
      end else begin
        if (answer.fault == SINGLE)
          corrected_expected++;
        if (resp_uncorrectable[port])
          fail($sformatf("port %0d READ of slot %0d flagged uncorrectable", port, answer.slot));
        if (resp_data[port] !== answer.data)
          fail($sformatf("port %0d READ of slot %0d sent at %0d: expected %012h, got %012h",
                         port, answer.slot, answer.sent, answer.data, resp_data[port]));
      end
    end
  endtask

  task automatic check_armed();
    armed_timer++;
    case (armed_state)
      IDLE:
        if (inject_armed !== 1'b0)
          fail("inject_armed high with no injection armed");
      ARMING:
        if (inject_armed === 1'b1)
          armed_state = ARMED;
        else if (armed_timer > ARM_LIMIT)
          fail("inject_armed did not rise after the arm pulse");
      ARMED:
        if (inject_armed !== 1'b1)
          fail("inject_armed fell before any vector was written");
      default:
        if (inject_armed === 1'b0)
          armed_state = IDLE;
        else if (armed_timer > ANSWER_LIMIT)
          fail("inject_armed stayed high after the write");
    endcase
  endtask

  task automatic sample();
    if (!started)
      return;
    if (quiet > 0) begin
      quiet--;
      return;
    end
    if (core_rst) begin
      if (resp_valid !== 4'b0 || credit !== 4'b0)
        fail($sformatf("answer %b or credit %b in reset", resp_valid, credit));
      return;
    end
    // Places are freed in request order, and a READ's answer follows its credit by exactly one cycle.
    for (int p = 0; p < PORTS; p++) begin
      if (read_due[p] == tick && !(resp_valid[p] === 1'b1 && expected[p].size() > 0 && expected[p][0].op == READ))
        fail($sformatf("port %0d READ not answered in the cycle after its credit", p));
      if (resp_valid[p] === 1'b1 && read_due[p] != tick && expected[p].size() > 0 && expected[p][0].op == READ)
        fail($sformatf("port %0d READ sent at %0d answered without its credit in the cycle before", p,
                       expected[p][0].sent));
      if (resp_valid[p] === 1'b1)
        take_answer(p);
      else if (resp_valid[p] !== 1'b0)
        fail($sformatf("port %0d answer valid unknown", p));
      if (credit[p] === 1'b1) begin
        credits[p]++;
        if (credits[p] > PLACES || placed[p].size() == 0)
          fail($sformatf("port %0d credit beyond its %0d places", p, PLACES));
        if (placed[p].pop_front() == READ)
          read_due[p] = tick + 1;
        if (credits[p] == PLACES)
          free_queued[p] = 1'b0;
      end else if (credit[p] !== 1'b0) begin
        fail($sformatf("port %0d credit unknown", p));
      end
      if (expected[p].size() > 0 && tick - expected[p][0].sent > ANSWER_LIMIT)
        fail($sformatf("port %0d request sent at %0d not answered", p, expected[p][0].sent));
    end
    corrected_seen += int'(err_corrected);
    uncorrectable_seen += int'(err_uncorrectable);
    check_armed();
  endtask

  // ENGINE
  // Inputs change at the falling edge, and outputs are sampled 25 ps before the rising edge.
  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_op[p] = '0;
      req_slot[p] = '0;
      req_data[p] = '0;
    end
    clear_model();
    forever begin
      @(negedge core_clk);
      drive();
      #(period / 2.0 - 0.025);
      sample();
      tick++;
      if (tick > CYCLE_LIMIT)
        fail("watchdog: cycle limit");
    end
  end

  // TEST STEPS
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic send(int port, logic [1:0] op, int slot, logic [47:0] data);
    request_t request;
    request.op = op;
    request.slot = slot;
    request.data = data;
    request.want_slot = -1;
    request.want_full = -1;
    if (op == FREE)
      drop_owned(port, slot);
    waiting[port].push_back(request);
  endtask

  task automatic send_alloc(int port, logic [47:0] data, int want_slot, int want_full);
    request_t request;
    request.op = ALLOC;
    request.slot = below(4096);
    request.data = data;
    request.want_slot = want_slot;
    request.want_full = want_full;
    waiting[port].push_back(request);
  endtask

  function automatic bit busy();
    if (armed_state == ARMING || armed_state == MAKING)
      return 1'b1;
    for (int p = 0; p < PORTS; p++)
      if (waiting[p].size() > 0 || expected[p].size() > 0 || credits[p] != PLACES)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic settle();
    int waited;
    waited = 0;
    while (busy() || core_rst) begin
      cycles(1);
      waited++;
      if (waited > SETTLE_LIMIT)
        fail("requests still open or credits missing");
    end
    cycles(SETTLE_TAIL);
    if (busy())
      fail("credit or answer after the partition went idle");
    if (corrected_seen != corrected_expected)
      fail($sformatf("err_corrected counted %0d, expected %0d", corrected_seen, corrected_expected));
    if (uncorrectable_seen != uncorrectable_expected)
      fail($sformatf("err_uncorrectable counted %0d, expected %0d", uncorrectable_seen, uncorrectable_expected));
  endtask

  task automatic reset_start(int length, bit noise);
    for (int p = 0; p < PORTS; p++)
      waiting[p].delete();
    reset_noise = noise;
    reset_cycles = length;
    while (reset_cycles > 0)
      cycles(1);
  endtask

  task automatic reset(int length, bit noise);
    reset_start(length, noise);
    while (core_rst)
      cycles(1);
  endtask

  task automatic arm(int kind, int position);
    arm_kind = kind;
    arm_position = position;
    while (armed_state != ARMED) begin
      cycles(1);
      if (armed_state == IDLE && arm_kind == 0)
        fail("injection lost before it was armed");
    end
  endtask

  function automatic int slot_in(int port, int sram);
    foreach (owned[port][i])
      if (owned[port][i] / 256 == sram)
        return owned[port][i];
    return -1;
  endfunction

  function automatic int any_slot(int port);
    if (owned[port].size() == 0)
      return -1;
    return owned[port][below(owned[port].size())];
  endfunction

  task automatic top_up(int count);
    for (int p = 0; p < PORTS; p++)
      for (int i = owned[p].size(); i < count; i++)
        send_alloc(p, pattern(), -1, 0);
    settle();
  endtask

  task automatic read_all();
    for (int p = 0; p < PORTS; p++)
      foreach (owned[p][i])
        send(p, READ, owned[p][i], '0);
    settle();
  endtask

  task automatic fill(int per_port);
    int held;
    int fulls;
    settle();
    held = taken_count();
    fulls = full_answers;
    for (int s = 0; s < SLOTS; s++)
      slot_given[s] = 1'b0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < per_port; i++)
        send_alloc(p, random48(), -1, -1);
    settle();
    if (taken_count() != SLOTS)
      fail($sformatf("store holds %0d slots after filling, expected %0d", taken_count(), SLOTS));
    if (full_answers - fulls != PORTS * per_port - (SLOTS - held))
      fail($sformatf("%0d full answers, expected %0d", full_answers - fulls, PORTS * per_port - (SLOTS - held)));
    for (int s = 0; s < SLOTS; s++)
      if (slot_state[s] == TAKEN && !slot_given[s] && held == 0)
        fail($sformatf("slot %0d (SRAM %0d, row %0d) held but never given", s, s / 256, s % 256));
  endtask

  // Every port comes to hold slots in every SRAM: a port frees part of one SRAM and another port, whose own
  // choice of SRAM is taken, allocates them. The READ behind the FREEs proves that they have taken effect.
  task automatic mix(int count);
    int list [$];
    int taker;
    for (int shift = 1; shift < PORTS; shift++)
      for (int p = 0; p < PORTS; p++) begin
        taker = (p + shift) % PORTS;
        list = owned[p];
        for (int i = 0; i < count && i < list.size(); i++)
          send(p, FREE, list[i], '0);
        send(p, READ, any_slot(p), '0);
        settle();
        for (int i = 0; i < count; i++)
          send_alloc(taker, pattern(), -1, 0);
        settle();
      end
  endtask

  task automatic free_some(int keep);
    int list [$];
    for (int p = 0; p < PORTS; p++) begin
      list = owned[p];
      for (int i = keep; i < list.size(); i++) begin
        if (below(2) == 0)
          send(p, READ, list[i], '0);
        send(p, FREE, list[i], '0);
      end
    end
    settle();
  endtask

  task automatic empty_all();
    free_some(0);
  endtask

  // Each port sends the pair of operations, back to back, on slots that it holds.
  task automatic send_pair(int port, int first, int second);
    int a;
    int b;
    a = owned[port][0];
    b = owned[port][1];
    if (first == ALLOC)
      send_alloc(port, pattern(), -1, 0);
    else
      send(port, 2'(first), a, pattern());
    if (second == ALLOC)
      send_alloc(port, pattern(), -1, 0);
    else
      send(port, 2'(second), first == FREE ? b : a, pattern());
  endtask

  task automatic check_pairs();
    for (int a = 0; a < 4; a++)
      for (int b = 0; b < 4; b++)
        if (!pair_seen[a][b])
          fail($sformatf("stimulus: operations %0d and %0d never sent back to back", a, b));
  endtask

  // QUEUE CASES
  // The other ports read one SRAM in every cycle, so that a port's request to it waits at the head of its queue
  // while the port's later requests fill the places behind.
  task automatic crowd(int port, int sram, int count);
    int slot;
    for (int q = 0; q < PORTS; q++) begin
      slot = slot_in(q, sram);
      if (q != port && slot >= 0)
        for (int i = 0; i < count; i++)
          send(q, READ, slot, '0);
    end
    cycles(1);
  endtask

  // The queue's places are used in turn, so the next request of the port goes into the given place.
  task automatic align(int port, int place);
    while ((sent_count[port] + waiting[port].size()) % PLACES != place)
      send(port, READ, any_slot(port), '0);
    settle();
  endtask

  function automatic int other_slot(int port, int slot);
    int found;
    found = slot_in(port, (slot / 256 + 1) % 4);
    if (found >= 0)
      return found;
    foreach (owned[port][i])
      if (owned[port][i] != slot)
        return owned[port][i];
    return -1;
  endfunction

  function automatic logic [47:0] marked();
    return pattern() | 48'h8000_0000_0001;
  endfunction

  task automatic store_full();
    int count;
    count = SLOTS - taken_count();
    for (int i = 0; i < count; i++)
      send_alloc(i % PORTS, pattern(), -1, 0);
    settle();
    if (taken_count() != SLOTS)
      fail("store not full again");
  endtask

  task automatic check_deepest();
    for (int p = 0; p < PORTS; p++)
      if (deepest[p] != PLACES)
        fail($sformatf("stimulus: port %0d never had %0d requests open", p, PLACES));
  endtask

  // The store is full. A FREE waits for its SRAM behind a READ of its port, with up to two WRITEs and then an
  // ALLOC behind it. The ALLOC must get the freed slot.
  task automatic free_ahead_full();
    int slot;
    int other;
    for (int p = 0; p < PORTS; p++)
      for (int place = 0; place < PLACES; place++)
        for (int gap = 0; gap < 3; gap++) begin
          align(p, place);
          slot = any_slot(p);
          other = other_slot(p, slot);
          crowd(p, slot / 256, 8);
          send(p, READ, slot, '0);
          send(p, FREE, slot, '0);
          for (int i = 0; i < gap; i++)
            send(p, WRITE, other, pattern());
          send_alloc(p, pattern(), slot, 0);
          settle();
        end
  endtask

  // The store is full and no FREE is ahead of the ALLOC in its port: it is answered full in time, whichever
  // place holds a FREE that was served before. An ALLOC with a FREE of its port behind it may be answered
  // either way, but in time.
  task automatic no_free_ahead_full();
    int slot;
    for (int p = 0; p < PORTS; p++)
      for (int place = 0; place < PLACES; place++)
        for (int distance = 1; distance < PLACES; distance++) begin
          align(p, place);
          slot = any_slot(p);
          send(p, FREE, slot, '0);
          settle();
          send_alloc((p + distance) % PORTS, pattern(), slot, 0);
          settle();
          for (int i = 1; i < distance; i++)
            send(p, READ, any_slot(p), '0);
          send_alloc(p, pattern(), -1, 1);
          settle();
          align(p, place);
          for (int i = 1; i < distance; i++)
            send(p, READ, any_slot(p), '0);
          send_alloc(p, pattern(), -1, -1);
          send(p, FREE, any_slot(p), '0);
          settle();
          store_full();
        end
  endtask

  // A READ waits for its SRAM with WRITEs or ALLOCs of its port behind it, and then an ALLOC that has its answer
  // at once: the answers still come in request order. The READs carry data that no ALLOC answer can show.
  task automatic read_ahead(bit full);
    int slot;
    int other;
    int held;
    for (int p = 0; p < PORTS; p++)
      for (int place = 0; place < PLACES; place++)
        for (int gap = 0; gap < 5; gap++) begin
          held = owned[p].size();
          slot = any_slot(p);
          other = other_slot(p, slot);
          send(p, WRITE, slot, marked());
          align(p, place);
          crowd(p, slot / 256, 8);
          send(p, READ, slot, '0);
          for (int i = 0; i < gap; i++)
            if (gap < 3 || i == 1)
              send(p, WRITE, other, pattern());
            else
              send_alloc(p, pattern(), -1, full ? 1 : 0);
          send_alloc(p, pattern(), -1, full ? 1 : 0);
          settle();
          for (int i = held; i < owned[p].size(); i++)
            send(p, READ, owned[p][i], '0);
          while (owned[p].size() > held)
            send(p, FREE, owned[p][owned[p].size() - 1], '0);
        end
    settle();
  endtask

  // READs behind WRITEs of the same slot, four requests open on every port, all ports on one SRAM
  task automatic read_behind_write();
    int slots [PORTS];
    for (int sram = 0; sram < 4; sram++)
      for (int round = 0; round < 8; round++) begin
        for (int p = 0; p < PORTS; p++) begin
          slots[p] = slot_in(p, sram);
          if (slots[p] < 0)
            slots[p] = any_slot(p);
        end
        for (int p = 0; p < PORTS; p++)
          case ((round + p) % 4)
            0: begin
              send(p, WRITE, slots[p], marked());
              send(p, READ, slots[p], '0);
              send(p, WRITE, slots[p], marked());
              send(p, READ, slots[p], '0);
            end
            1: begin
              send(p, READ, slots[p], '0);
              send(p, WRITE, slots[p], marked());
              send(p, WRITE, slots[p], marked());
              send(p, READ, slots[p], '0);
            end
            2: begin
              send(p, WRITE, slots[p], marked());
              send(p, READ, other_slot(p, slots[p]), '0);
              send(p, READ, slots[p], '0);
              send(p, READ, slots[p], '0);
            end
            default: begin
              send(p, WRITE, slots[p], marked());
              send_alloc(p, pattern(), -1, -1);
              send(p, READ, slots[p], '0);
              send(p, WRITE, slots[p], marked());
            end
          endcase
        settle();
      end
  endtask

  // Every port sends four of READ on a shared SRAM, READ on its own SRAM and ALLOC, in every order, behind the
  // FREEs of its previous round.
  task automatic answer_order();
    int code;
    int kind;
    int held [PORTS];
    int shared_slot [PORTS];
    int own_slot [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      held[p] = owned[p].size();
      shared_slot[p] = slot_in(p, 0);
      own_slot[p] = slot_in(p, 1 + p % 3);
      if (shared_slot[p] < 0 || own_slot[p] < 0)
        fail("stimulus: port without slots in the SRAMs of the order test");
      send(p, WRITE, shared_slot[p], marked());
      send(p, WRITE, own_slot[p], marked());
    end
    for (int round = 0; round < 81; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        code = (round + 27 * p) % 81;
        for (int i = 0; i < 4; i++) begin
          kind = code % 3;
          code /= 3;
          if (kind == 0)
            send(p, READ, shared_slot[p], '0);
          else if (kind == 1)
            send(p, READ, own_slot[p], '0);
          else
            send_alloc(p, pattern(), -1, 0);
        end
      end
      cycles(8);
      for (int p = 0; p < PORTS; p++)
        while (owned[p].size() > held[p])
          send(p, FREE, owned[p][owned[p].size() - 1], '0);
    end
    settle();
  endtask

  // The store is full. Ports free a slot and allocate, some behind a READ that waits, while others only
  // allocate, so that the freed slots are the only ones to be had. An ALLOC waits for the FREE ahead of it in its
  // port, so when it is answered full, another port's ALLOC has taken the freed slot.
  task automatic near_full();
    int role [PORTS];
    int freed [PORTS];
    int fulls [PORTS];
    int slot;
    for (int round = 0; round < 64; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        role[p] = below(4);
        freed[p] = -1;
        fulls[p] = port_fulls[p];
      end
      crowd(-1, below(4), 2);
      for (int p = 0; p < PORTS; p++) begin
        slot = any_slot(p);
        if (role[p] == 3)
          send(p, READ, slot, '0);
        if (role[p] == 1 || role[p] == 3) begin
          send(p, FREE, slot, '0);
          send_alloc(p, pattern(), -1, -1);
          freed[p] = slot;
        end
        if (role[p] == 2)
          send_alloc(p, pattern(), -1, -1);
      end
      settle();
      for (int p = 0; p < PORTS; p++)
        if (freed[p] >= 0 && port_fulls[p] != fulls[p] && slot_state[freed[p]] != TAKEN)
          fail($sformatf("port %0d ALLOC behind its FREE of slot %0d answered full, and no port took the slot",
                         p, freed[p]));
      store_full();
    end
  endtask

  task automatic thin(int keep);
    int list [$];
    int kept [4];
    for (int p = 0; p < PORTS; p++) begin
      list = owned[p];
      kept = '{0, 0, 0, 0};
      foreach (list[i])
        if (kept[list[i] / 256] < keep)
          kept[list[i] / 256]++;
        else
          send(p, FREE, list[i], '0);
    end
    settle();
  endtask

  task automatic queue_cases();
    // store full, every port with slots in every SRAM
    fill(270);
    mix(40);
    free_ahead_full();
    no_free_ahead_full();
    read_ahead(1'b1);
    near_full();

    // store mostly free
    thin(24);
    read_ahead(1'b0);
    read_behind_write();
    answer_order();
    read_all();
    check_deepest();
  endtask

  // TESTS
  task automatic test_basic();
    int slot;

    // lone ALLOC on each port, then on all four at once
    for (int p = 0; p < PORTS; p++) begin
      send_alloc(p, '1, -1, 0);
      settle();
    end
    for (int p = 0; p < PORTS; p++)
      send_alloc(p, '0, -1, 0);
    settle();
    read_all();

    // walking ones and zeros through one slot of each port
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      for (int p = 0; p < PORTS; p++) begin
        slot = owned[p][0];
        send(p, WRITE, slot, p[0] ? ~(48'd1 << bit_index) : 48'd1 << bit_index);
        send(p, READ, slot, '0);
      end
      cycles(2);
    end
    settle();

    // WRITE then READ of one slot, a few cycles apart
    for (int gap = 0; gap < 7; gap++) begin
      for (int p = 0; p < PORTS; p++)
        send(p, WRITE, owned[p][0], pattern());
      cycles(gap);
      for (int p = 0; p < PORTS; p++)
        send(p, READ, owned[p][0], '0);
      settle();
    end

    // every pair of operations, each port on its own pair
    for (int round = 0; round < 16; round++) begin
      top_up(4);
      for (int p = 0; p < PORTS; p++)
        send_pair(p, ((round + 5 * p) % 16) / 4, (round + 5 * p) % 4);
      settle();
    end

    // every pair of operations, all ports on the same pair
    for (int round = 0; round < 16; round++) begin
      top_up(4);
      for (int p = 0; p < PORTS; p++)
        send_pair(p, round / 4, round % 4);
      settle();
    end
    read_all();

    // a READ, WRITE and READ of one slot around new ALLOCs
    for (int p = 0; p < PORTS; p++) begin
      slot = any_slot(p);
      send(p, READ, slot, '0);
      send_alloc(p, pattern(), -1, 0);
      send(p, WRITE, slot, pattern());
      send(p, READ, slot, '0);
      send_alloc(p, pattern(), -1, 0);
    end
    settle();
    read_all();
    check_pairs();
    empty_all();
    top_up(2);
    read_all();
  endtask

  task automatic test_fill();
    int slot;
    int other;
    int port;
    int taker;
    int row;

    // fill from all ports at once, every slot exactly once
    fill(300);
    read_all();
    mix(48);
    read_all();

    // all ports on one SRAM
    for (int sram = 0; sram < 4; sram++) begin
      for (int p = 0; p < PORTS; p++) begin
        slot = slot_in(p, sram);
        if (slot >= 0) begin
          send(p, READ, slot, '0);
          send(p, WRITE, slot, pattern());
          send(p, READ, slot, '0);
        end
      end
      settle();
    end

    // one row in every SRAM at once
    for (int round = 0; round < 8; round++) begin
      row = below(256);
      for (int sram = 0; sram < 4; sram++) begin
        slot = sram * 256 + row;
        send(slot_owner[slot], WRITE, slot, pattern());
      end
      for (int sram = 0; sram < 4; sram++) begin
        slot = sram * 256 + row;
        send(slot_owner[slot], READ, slot, '0);
      end
      settle();
    end

    // ALLOC with the store full
    for (int p = 0; p < PORTS; p++) begin
      send_alloc(p, pattern(), -1, 1);
      settle();
    end
    for (int p = 0; p < PORTS; p++)
      send_alloc(p, pattern(), -1, 1);
    settle();

    // ALLOC behind a WRITE that waits while the other ports read its SRAM, the store full
    for (int sram = 0; sram < 4; sram++)
      for (int lag = 0; lag < 2; lag++)
        for (int p = 0; p < PORTS; p++) begin
          for (int q = 0; q < PORTS; q++) begin
            other = slot_in(q, sram);
            if (q != p && other >= 0) begin
              send(q, READ, other, '0);
              send(q, READ, other, '0);
            end
          end
          cycles(lag);
          slot = slot_in(p, sram);
          if (slot >= 0)
            send(p, WRITE, slot, pattern());
          send_alloc(p, pattern(), -1, 1);
          settle();
        end

    // FREE then ALLOC on one port gets that slot
    for (int p = 0; p < PORTS; p++) begin
      slot = any_slot(p);
      send(p, FREE, slot, '0);
      send_alloc(p, pattern(), slot, 0);
      settle();
      send(p, READ, slot, '0);
      settle();
    end
    for (int gap = 1; gap < 7; gap++)
      for (int p = 0; p < PORTS; p++) begin
        slot = any_slot(p);
        send(p, FREE, slot, '0);
        cycles(gap);
        send_alloc(p, pattern(), slot, 0);
        settle();
      end
    for (int p = 0; p < PORTS; p++) begin
      send(p, FREE, any_slot(p), '0);
      send_alloc(p, pattern(), -1, 0);
    end
    settle();
    if (taken_count() != SLOTS)
      fail("store not full again after FREE and ALLOC on every port");

    // READ or WRITE then FREE on one port, ALLOC on another right after
    for (int round = 0; round < 16; round++) begin
      port = round % 4;
      taker = (port + 1 + round / 4 % 3) % 4;
      slot = any_slot(port);
      if (round % 2 == 0)
        send(port, READ, slot, '0);
      else
        send(port, WRITE, slot, pattern());
      send(port, FREE, slot, '0);
      cycles(round / 4);
      send_alloc(taker, pattern(), -1, -1);
      settle();
      if (slot_state[slot] == TAKEN)
        send(taker, READ, slot, '0);
      else
        send_alloc(port, pattern(), slot, 0);
      settle();
      send(slot_owner[slot], READ, slot, '0);
      settle();
    end

    // FREE and ALLOC on all ports in every cycle with the store full
    for (int round = 0; round < 40; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (below(2) == 0)
          send(p, READ, any_slot(p), '0);
        send(p, FREE, any_slot(p), '0);
      end
      cycles(1);
      for (int p = 0; p < PORTS; p++)
        send_alloc(p, pattern(), -1, -1);
      cycles(1);
    end
    fill(16);
    for (int p = 0; p < PORTS; p++) begin
      send(p, READ, any_slot(p), '0);
      send_alloc(p, pattern(), -1, 1);
    end
    settle();
    read_all();

    // ALLOC behind WRITEs that wait for one SRAM
    free_some(200);
    for (int sram = 0; sram < 4; sram++) begin
      for (int round = 0; round < 4; round++)
        for (int p = 0; p < PORTS; p++) begin
          slot = slot_in(p, sram);
          if (slot >= 0)
            send(p, WRITE, slot, pattern());
          send_alloc(p, pattern(), -1, 0);
        end
      settle();
    end
    read_all();

    // empty from all ports at once, then refill
    empty_all();
    for (int p = 0; p < PORTS; p++)
      send_alloc(p, pattern(), -1, 0);
    settle();
    empty_all();
    queue_cases();
    empty_all();
  endtask

  // The injection is armed, then carried by a WRITE or an ALLOC while another port reads.
  task automatic inject(int kind, int position, int port, bit by_alloc, output int slot);
    int reader;
    arm(kind, position);
    reader = (port + 1) % PORTS;
    send(reader, READ, any_slot(reader), '0);
    cycles(3);
    if (by_alloc) begin
      send_alloc(port, pattern(), -1, 0);
      settle();
      slot = recent[port];
    end else begin
      slot = slot_in(port, (port + position) % 4);
      if (slot < 0)
        slot = any_slot(port);
      send(port, WRITE, slot, pattern());
      settle();
    end
    if (inject_port != port)
      fail("stimulus: injection bound to another port");
  endtask

  task automatic test_ecc();
    int slots [PORTS];
    int first;

    fill(270);
    mix(40);
    free_some(160);

    // one error of each kind at each position for every port, found by reads on all ports at once
    for (int position = 0; position < 64; position++)
      for (int kind = SINGLE; kind <= DOUBLE; kind++) begin
        for (int p = 0; p < PORTS; p++)
          inject(kind, position, p, (position + kind + p) % 3 == 0, slots[p]);
        for (int p = 0; p < PORTS; p++)
          send(p, READ, slots[p], '0);
        settle();
        for (int p = 0; p < PORTS; p++)
          if (slot_fault[slots[p]] == DOUBLE) begin
            send(p, FREE, slots[p], '0);
          end else begin
            send(p, WRITE, slots[p], pattern());
            send(p, READ, slots[p], '0);
          end
        settle();
      end

    // writes on several ports in one cycle: the lowest-numbered port takes the injection
    for (int round = 0; round < 6; round++) begin
      first = round % 3;
      arm(SINGLE, below(CODE_BITS));
      for (int p = first; p < PORTS; p++) begin
        slots[p] = any_slot(p);
        send(p, WRITE, slots[p], pattern());
      end
      settle();
      if (inject_port != first)
        fail("stimulus: injection not bound to the lowest port");
      for (int p = first; p < PORTS; p++) begin
        send(p, READ, slots[p], '0);
        send(p, WRITE, slots[p], pattern());
        send(p, READ, slots[p], '0);
      end
      settle();
    end

    empty_all();
    top_up(4);
    read_all();
  endtask

  task automatic random_phase(int length);
    for (int step = 0; step < length; step += 250) begin
      case (below(4))
        0: begin
          alloc_weight = 60;
          free_weight = 5;
        end
        1: begin
          alloc_weight = 5;
          free_weight = 45;
        end
        default: begin
          alloc_weight = 25;
          free_weight = 20;
        end
      endcase
      read_weight = 20 + below(30);
      write_weight = 10 + below(20);
      random_load = 50 + below(51);
      cycles(250);
    end
  endtask

  task automatic test_random(int length);
    random_mode = 1'b1;
    alloc_weight = 80;
    free_weight = 2;
    random_load = 100;
    cycles(400);
    random_phase(length);
    random_mode = 1'b0;
    settle();
    read_all();
    check_pairs();
  endtask

  task automatic test_reset();
    int lengths [4] = '{3, 4, 6, 9};

    // resets in mid traffic, with requests driven in reset and in the first cycle after
    for (int round = 0; round < 4; round++) begin
      random_mode = 1'b1;
      alloc_weight = 40;
      free_weight = 10;
      random_load = 100;
      cycles(300 + below(100));
      reset(lengths[round], 1'b1);
      random_mode = 1'b1;
      cycles(300);
      random_mode = 1'b0;
      settle();
      read_all();
    end

    // reset with the store full, then every slot again
    fill(270);
    for (int p = 0; p < PORTS; p++)
      send(p, READ, any_slot(p), '0);
    cycles(2);
    reset_start(4, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      send_alloc(p, pattern(), -1, 0);
      send_alloc(p, pattern(), -1, 0);
    end
    settle();
    fill(270);
    read_all();

    // an armed injection does not outlive a reset
    arm(DOUBLE, 3);
    reset(4, 1'b0);
    top_up(2);
    read_all();

    // reset in the middle of reads that find errors
    for (int p = 0; p < PORTS; p++) begin
      arm(SINGLE, 5 + p);
      send(p, WRITE, owned[p][0], pattern());
      settle();
    end
    for (int p = 0; p < PORTS; p++)
      send(p, READ, owned[p][0], '0);
    cycles(1);
    reset(3, 1'b1);
    top_up(2);
    read_all();
  endtask

  // PROGRAM
  initial begin
    string name;
    int    seed;
    if (!$value$plusargs("test=%s", name))
      name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    reset(5, 1'b0);

    case (name)
      "basic":  test_basic();
      "fill":   test_fill();
      "ecc":    test_ecc();
      "reset":  test_reset();
      "random": test_random(6000);
      default:  fail($sformatf("unknown test %s", name));
    endcase

    settle();
    $display("%0d answers, %0d full, latency at most %0d cycles alone, ALLOC %0d, READ %0d",
             answers, full_answers, alone_latency_max, alloc_latency_max, read_latency_max);
    $display("BENCH PASS");
    $finish;
  end

endmodule
