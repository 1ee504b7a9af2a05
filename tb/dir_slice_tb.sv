`timescale 1ns/1ps

module dir_slice_tb;

  localparam int        SLICE          = 21;
  localparam int        MESH_BUFFER    = 15;
  localparam int        SLICE_BUFFER   = 8;
  localparam int        CREDIT_WINDOW  = 600;
  localparam int        RESET_GRACE    = 3;
  localparam int        STALL_LIMIT    = 20000;
  localparam int        CYCLE_LIMIT    = 3000000;
  localparam int        LATENCY_LIMIT  = 9;
  localparam int        VECTOR_LIMIT   = 13;
  localparam int        AHEAD_LIMIT    = 256;
  localparam real       THROUGHPUT_GOAL = 0.99;
  localparam int        WORLD_LIMIT    = 32;
  localparam int        RETRY_DELAY    = 16;

  // CLOCKS
  real  core_period = 1.25;
  real  ring_period = 10.0;
  logic core_clk    = 1'b0;
  logic ring_clk    = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts off the core clock's edges, since 10 ns is a multiple of 1.25 ns. A run that is mostly ring
  // frames may take a shorter period (ring_period_ns). Its half period must be a multiple of 25 ps, so that the edges
  // still never meet the core clock's.
  initial begin
    if (!$value$plusargs("ring_period_ns=%f", ring_period))
      ring_period = 10.0;
    #0.37;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  logic        core_rst_n    = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic        req_valid     = 1'b0;
  logic [57:0] req_data      = '0;
  logic        evict_valid   = 1'b0;
  logic [47:0] evict_data    = '0;
  logic        resp_credit   = 1'b0;
  logic        snoop_credit  = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_data  = 1'b0;
  logic [5:0]  ring_node_id  = 6'(SLICE);
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [21:0] scan_in       = '0;
  wire         req_credit;
  wire         evict_credit;
  wire         resp_valid;
  wire  [31:0] resp_data;
  wire         snoop_valid;
  wire  [99:0] snoop_data;
  wire         ring_out_valid;
  wire         ring_out_data;
  wire  [21:0] scan_out;

  dir_slice dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .evict_valid    (evict_valid),
    .evict_data     (evict_data),
    .evict_credit   (evict_credit),
    .resp_valid     (resp_valid),
    .resp_data      (resp_data),
    .resp_credit    (resp_credit),
    .snoop_valid    (snoop_valid),
    .snoop_data     (snoop_data),
    .snoop_credit   (snoop_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PORT TIMING
  // Drives decided at a rising edge of core_clk go onto the ports at the next falling edge. Outputs are copied at that
  // falling edge too, before the new drives, and equal what the next rising edge samples. No bench access meets it.
  logic        drive_core_rst_n     = 1'b0;
  logic        drive_req_valid      = 1'b0;
  logic [57:0] drive_req_data       = '0;
  logic        drive_evict_valid    = 1'b0;
  logic [47:0] drive_evict_data     = '0;
  logic        drive_resp_credit    = 1'b0;
  logic        drive_snoop_credit   = 1'b0;
  logic        sampled_req_credit   = 1'b0;
  logic        sampled_evict_credit = 1'b0;
  logic        sampled_resp_valid   = 1'b0;
  logic [31:0] sampled_resp_data    = '0;
  logic        sampled_snoop_valid  = 1'b0;
  logic [99:0] sampled_snoop_data   = '0;

  always @(negedge core_clk) begin
    sampled_req_credit = req_credit;
    sampled_evict_credit = evict_credit;
    sampled_resp_valid = resp_valid;
    sampled_resp_data = resp_data;
    sampled_snoop_valid = snoop_valid;
    sampled_snoop_data = snoop_data;

    core_rst_n = drive_core_rst_n;
    req_valid = drive_req_valid;
    req_data = drive_req_data;
    evict_valid = drive_evict_valid;
    evict_data = drive_evict_data;
    resp_credit = drive_resp_credit;
    snoop_credit = drive_snoop_credit;
  end

  // ERRORS
  int errors = 0;
  int cycle  = 0;
  bit trace  = 1'b0;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $time, message);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // CASE RECORDS
  typedef struct {
    byte         code;            // Q N S P A D Y W E G H O L R X Z M T
    int          id;
    int          op;
    int          core;
    int          transaction;
    logic [39:0] line;
    int          expect_op;
    int          acks;
    int          owner;
    int          source;
    int          latency_class;
    int          dep0;
    int          dep1;
    int          dep2;
    logic [47:0] targets;
    int          requester;
    int          origin;
    int          ring_kind;       // 1 write, 2 read, 3 poll, 4 foreign
    int          arg0;
    int          arg1;
    int          arg2;
    int          order;           // decision that the record belongs to, -1 for every world
    int          order_mask;      // worlds of the decision that the record belongs to
    int          alternative_order; // decision under which a request's response can differ, else -1
    int          passed;          // latest request that a notice may pass, and the decision that settles it
    int          passed_order;
    bit          retry;           // a request that the slice may answer Retry, sent again until granted
  } record_t;

  // A measured window opens its warm-up at the first request after its M record and counts the requests sampled
  // in the cycles that follow the warm-up
  typedef struct {
    string name;                  // figure printed
    int    warmup;
    int    length;
    bit    held;                  // the bench fails below the throughput goal
    int    open;                  // first measured cycle
    int    last_request;
    int    requests;
    int    lacking_credit;
    int    idle_with_credit;
  } window_t;

  record_t records[$];
  window_t windows[$];
  int      last_id = -1;
  int      last_order = -1;
  string   case_name;

  function automatic record_t blank();
    record_t r;
    r.code = "?";
    r.id = -1;
    r.op = 0;
    r.core = 0;
    r.transaction = 0;
    r.line = '0;
    r.expect_op = 0;
    r.acks = 0;
    r.owner = 0;
    r.source = 0;
    r.latency_class = 0;
    r.dep0 = -1;
    r.dep1 = -1;
    r.dep2 = -1;
    r.targets = '0;
    r.requester = 0;
    r.origin = -1;
    r.ring_kind = 0;
    r.arg0 = 0;
    r.arg1 = 0;
    r.arg2 = 0;
    r.order = -1;
    r.order_mask = 0;
    r.alternative_order = -1;
    r.passed = -1;
    r.passed_order = -1;
    r.retry = 1'b0;
    return r;
  endfunction

  task automatic load_case(string path);
    int          fd;
    int          count;
    string       text;
    string       code;
    record_t     r;
    int          id;
    int          a;
    int          b;
    int          c;
    int          d;
    int          e;
    int          f;
    int          g;
    int          h;
    int          i;
    int          j;
    int          k;
    int          l;
    int          m;
    int          n;
    logic [39:0] line;
    logic [47:0] targets;
    string       label;
    int          index_of[int];
    int          notice_passed;
    int          notice_order;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      $finish;
    end
    while ($fgets(text, fd) > 0) begin
      if (text.len() < 2 || text.substr(0, 0) == "#")
        continue;
      r = blank();
      count = $sscanf(text, "%s", code);
      case (code)
        "Q": begin
          count = $sscanf(text, "%s %d %d %d %d %h %d %d %d %d %d %d %d %d %d %d", code, id, a, b, c, line, d, e, f, g, h, i,
                          j, k, m, n);
          r.code = "Q";
          if (count == 16) begin
            r.order = m;
            r.order_mask = n;
          end
          r.id = id;
          r.op = a;
          r.core = b;
          r.transaction = c;
          r.line = line;
          r.expect_op = d;
          r.acks = e;
          r.owner = f;
          r.source = g;
          r.latency_class = h;
          r.dep0 = i;
          r.dep1 = j;
          r.dep2 = k;
        end
        "N": begin
          c = -1;
          d = -1;
          count = $sscanf(text, "%s %d %d %h %d %d %d %d %d %d %d", code, a, b, line, i, j, k, c, d, m, n);
          r.code = "N";
          r.passed = c;
          r.passed_order = d;
          notice_passed = c;
          notice_order = d;
          if (count == 11) begin
            r.order = m;
            r.order_mask = n;
          end
          if (c >= 0 && d >= 0 && !world_request.exists(d * WORLD_LIMIT + 1))
            world_request[d * WORLD_LIMIT + 1] = c;
          r.op = a;
          r.core = b;
          r.line = line;
          r.dep0 = i;
          r.dep1 = j;
          r.dep2 = k;
        end
        "S": begin
          count = $sscanf(text, "%s %d %d %h %d %h %d %d %d", code, id, a, targets, b, line, c, m, n);
          r.code = "S";
          if (count == 9) begin
            r.order = m;
            r.order_mask = n;
          end
          r.id = id;
          r.op = a;
          r.targets = targets;
          r.requester = b;
          r.line = line;
          r.origin = c;
        end
        "P": begin
          count = $sscanf(text, "%s %d %d %h", code, id, a, line);
          r.code = "P";
          r.id = id;
          r.passed = notice_passed;
          r.passed_order = notice_order;
          r.op = 5;
          r.core = a;
          r.targets = 48'd1 << a;
          r.line = line;
        end
        "A": begin
          count = $sscanf(text, "%s %d %d %d %d %d %d %d", code, id, a, b, c, d, e, f);
          r.code = "A";
          records[index_of[id]].alternative_order = a;
          if (a > last_order)
            last_order = a;
          alternative_mask[id].push_back(b);
          alternative_response[id].push_back({1'b0, 1'(e), 6'(f), 6'(d), 15'd0, 3'(c)});
        end
        "D": begin
          count = $sscanf(text, "%s %d %d %d", code, a, b, c);
          r.code = "D";
          r.arg0 = a;
          world_request[a * WORLD_LIMIT + b] = c;
          if (!world_count.exists(a) || b + 1 > world_count[a])
            world_count[a] = b + 1;
          cut_decision[a] = 1'b1;
        end
        "M": begin
          count = $sscanf(text, "%s %s %d %d %d", code, label, a, b, c);
          r.code = "M";
          r.arg0 = windows.size();
          windows.push_back('{label, a, b, c != 0, -1, -1, 0, 0, 0});
        end
        "Y", "W", "O", "L", "T": begin
          count = $sscanf(text, "%s %d", code, a);
          r.code = code.getc(0);
          r.arg0 = a;
        end
        "H": begin
          count = $sscanf(text, "%s %d %d %d", code, a, b, c);
          r.code = "H";
          r.arg0 = a;
          r.arg1 = b;
          r.arg2 = c;
        end
        "X": begin
          count = $sscanf(text, "%s %d %d %d", code, a, b, c);
          r.code = "X";
          r.arg0 = a;
          r.arg1 = b;
          r.arg2 = count == 4 ? c : -1;
        end
        "K": begin
          count = $sscanf(text, "%s %d", code, a);
          records[index_of[a]].retry = 1'b1;
          continue;
        end
        "Z", "E", "G": begin
          count = $sscanf(text, "%s %d %d", code, a, b);
          r.code = code.getc(0);
          r.arg0 = a;
          r.arg1 = b;
        end
        "RW", "RR", "RP", "RF": begin
          count = $sscanf(text, "%s %h %h %h %d", code, a, b, c, d);
          r.code = "R";
          r.ring_kind = code == "RW" ? 1 : code == "RR" ? 2 : code == "RP" ? 3 : 4;
          r.arg0 = a;
          r.arg1 = b;
          r.arg2 = c;
          r.op = d;
        end
        default: fail($sformatf("unknown record in %s: %s", path, text));
      endcase
      if (r.id > last_id)
        last_id = r.id;
      if (r.passed_order > last_order)
        last_order = r.passed_order;
      if (r.order > last_order)
        last_order = r.order;
      if (r.code == "D" && r.arg0 > last_order)
        last_order = r.arg0;
      if (r.id >= 0)
        index_of[r.id] = records.size();
      records.push_back(r);
    end
    $fclose(fd);
  endtask

  // EXPECTED OUTPUTS
  // Every expected response, snoop and PutAck has an id. It is registered when the event that makes it is sent, and it is
  // seen, or cancelled by a core reset. Dependencies of later events name these ids.
  bit     registered[];
  bit     seen[];
  bit     cancelled[];
  int     record_of[];
  int     sent_cycle[];
  int     first_output[];
  bit     waiter[];
  int     open_outputs = 0;
  int     responses_seen = 0;
  int     snoops_seen = 0;
  int     retries_seen = 0;
  int     resend_queue[$];        // records of requests answered Retry, to be sent again
  int     resend_due[$];

  int     set_open[int];          // requests of a set not yet served
  int     line_open[longint];     // the same for a line
  int     pending_response[int];
  int     line_snoops[longint][$];
  int     putack_queue[64][$];
  int     line_requests[longint];
  int     line_waiters[longint];
  int     set_waiters[int];

  function automatic int bank_set(logic [39:0] line);
    logic [1:0] bank;
    logic [7:0] set_index;
    bank = line[1:0] ^ line[11:10];
    set_index = line[9:2] ^ line[19:12];
    return {bank, set_index};
  endfunction

  // ORDER DECISIONS
  // A notice may be served ahead of an earlier request of its set. Each such pair has a decision, open until an output
  // of the request shows the order. A notice sent after its request was served settles it at once. A DownDone or
  // BackInvAck that ends a busy state may instead pass several requests for its line, and its decision has a world for
  // each place that it can take. World w has the notice ahead of the last w requests, and world 0 keeps the order of
  // the case. The decision holds a mask of the worlds that the outputs still allow.
  int     possible[];             // worlds still allowed, bit w for world w
  int     world_count[int];       // worlds of a decision; two unless its D records give more
  int     world_request[int];     // decision * WORLD_LIMIT + world -> first request that the world's notice passes
  bit     cut_decision[int];      // the decision of a notice that may pass several requests for its line
  bit     notice_sent[];          // the notice has been sent
  int     alternative_mask[int][$];
  logic [31:0] alternative_response[int][$];
  int     early_snoop[$];         // snoop, open at a PutAck to one of its targets, whose order to it is not yet known
  int     early_putack[$];        // that PutAck

  function automatic bit done(int id);
    return id < 0 || seen[id] || cancelled[id];
  endfunction

  function automatic bit ready(record_t r);
    return done(r.dep0) && done(r.dep1) && done(r.dep2);
  endfunction

  bit passing = 1'b0;             // the case lets requests pass one that waits

  // A request that waits behind an earlier request for its line may be passed by later traffic, so while one may be
  // waiting the bench holds back everything else for that set, to keep the order of service equal to the order sent.
  // Cases whose outcome is the same in both orders turn this off.
  function automatic bit held_back(record_t r);
    int key;
    if (passing)
      return 1'b0;
    key = bank_set(r.line);
    if (!set_waiters.exists(key) || set_waiters[key] == 0)
      return 1'b0;
    if (r.code == "Q" && line_waiters.exists(longint'(r.line)) && line_waiters[longint'(r.line)] > 0)
      return 1'b0;
    if (r.code == "N" && r.passed_order >= 0 && cut_decision.exists(r.passed_order))
      return set_waiters[key] > open_passed(r, 1'b1);
    return 1'b1;
  endfunction

  // Requests that a cut notice may pass and that have not been served, all of them or the waiting ones
  function automatic int open_passed(record_t r, bit waiters_only);
    int count;
    int first;
    first = r.passed;
    for (int world = 1; world < WORLD_LIMIT; world++)
      if (world_request.exists(r.passed_order * WORLD_LIMIT + world))
        first = world_request[r.passed_order * WORLD_LIMIT + world];
    count = 0;
    for (int id = first; id <= r.passed; id++)
      if (registered[id] && !cancelled[id] && first_output[id] < 0 && records[record_of[id]].code == "Q" &&
          records[record_of[id]].line == r.line && (!waiters_only || waiter[id]))
        count++;
    return count;
  endfunction

  int last_progress = 0;

  function automatic bit other_order(record_t r);
    return r.order >= 0 && (possible[r.order] & r.order_mask) == 0;
  endfunction

  function automatic int all_worlds(int order);
    return (1 << (world_count.exists(order) ? world_count[order] : 2)) - 1;
  endfunction

  // Worlds in which the notice of a decision is applied ahead of a request
  function automatic int passing_worlds(int order, int request_id);
    int mask;
    mask = 0;
    for (int world = 1; world < WORLD_LIMIT; world++)
      if (world_request.exists(order * WORLD_LIMIT + world) && world_request[order * WORLD_LIMIT + world] <= request_id)
        mask |= 1 << world;
    return mask;
  endfunction

  // Worlds that the outputs of a request can show: one whose notice would pass it needs the notice to have been sent
  function automatic int reachable_worlds(int order, int request_id);
    if (notice_sent[order])
      return possible[order];
    return possible[order] & ~passing_worlds(order, request_id);
  endfunction

  function automatic void expect_output(int index);
    record_t r;
    r = records[index];
    if (other_order(r)) begin
      cancelled[r.id] = 1'b1;
      return;
    end
    registered[r.id] = 1'b1;
    record_of[r.id] = index;
    open_outputs++;
    if (r.code == "S")
      line_snoops[longint'(r.line)].push_back(r.id);
    else if (r.code == "P") begin
      putack_queue[r.core].push_back(r.id);
      sent_cycle[r.id] = cycle + 1;
    end
  endfunction

  function automatic void mark_seen(int id);
    seen[id] = 1'b1;
    open_outputs--;
    last_progress = cycle;
  endfunction

  function automatic void note_output(int request_id);
    int key;
    if (request_id < 0)
      return;
    if (first_output[request_id] < 0) begin
      key = bank_set(records[record_of[request_id]].line);
      set_open[key]--;
      line_open[longint'(records[record_of[request_id]].line)]--;
    end
    if (first_output[request_id] < 0 || cycle < first_output[request_id])
      first_output[request_id] = cycle;
  endfunction

  function automatic void drop_output(int id);
    record_t r;
    longint  line;
    r = records[record_of[id]];
    cancelled[id] = 1'b1;
    open_outputs--;
    if (r.code == "S") begin
      line = longint'(r.line);
      foreach (line_snoops[line][i])
        if (line_snoops[line][i] == id) begin
          line_snoops[line].delete(i);
          break;
        end
    end
  endfunction

  function automatic void decide(int order, int mask, string reason);
    if ((possible[order] & ~mask) == 0)
      return;
    if ((possible[order] & mask) == 0) begin
      fail($sformatf("%s contradicts the order already seen for decision %0d (worlds %b, shown %b)", reason, order,
                     possible[order], mask));
      return;
    end
    possible[order] &= mask;
    if (trace)
      $display("%0d decision %0d: worlds %b (%s)", cycle, order, possible[order], reason);
    for (int id = 0; id <= last_id; id++) begin
      if (!registered[id] || seen[id] || cancelled[id])
        continue;
      if (other_order(records[record_of[id]]))
        drop_output(id);
    end
    settle_putacks();
  endfunction

  function automatic void cancel_outputs();
    for (int id = 0; id <= last_id; id++)
      if (registered[id] && !seen[id])
        cancelled[id] = 1'b1;
    open_outputs = 0;
    pending_response.delete();
    line_snoops.delete();
    early_snoop.delete();
    early_putack.delete();
    for (int core = 0; core < 64; core++)
      putack_queue[core].delete();
    line_requests.delete();
    line_waiters.delete();
    set_waiters.delete();
    set_open.delete();
    line_open.delete();
    resend_queue.delete();
    resend_due.delete();
  endfunction

  // CHECKER
  function automatic string describe_snoop(logic [99:0] data);
    return $sformatf("op %0d targets %012h requester %0d line %010h", data[2:0], data[50:3], data[56:51], data[96:57]);
  endfunction

  function automatic void check_response(logic [31:0] data);
    int          key;
    int          id;
    record_t     r;
    logic [31:0] expected;
    logic [31:0] alternative;
    longint      line;
    int          order;
    int          allowed;
    int          shown;
    int          listed;
    string       others;

    key = int'(data[8:3]) * 512 + int'(data[17:9]);
    if (!pending_response.exists(key)) begin
      fail($sformatf("response %08h for core %0d transaction %0d, which has no open request", data, data[8:3], data[17:9]));
      return;
    end
    id = pending_response[key];
    r = records[record_of[id]];
    expected = {1'b0, 1'(r.owner), 6'(r.source), 6'(r.acks), 9'(r.transaction), 6'(r.core), 3'(r.expect_op)};
    if (r.retry && data === {14'd0, 9'(r.transaction), 6'(r.core), 3'd3}) begin
      pending_response.delete(key);
      retry_request(id);
      return;
    end
    if (r.alternative_order >= 0) begin
      order = r.alternative_order;
      allowed = reachable_worlds(order, id);
      listed = 0;
      shown = 0;
      others = "";
      foreach (alternative_mask[id][k]) begin
        alternative = alternative_response[id][k] | {14'd0, 9'(r.transaction), 6'(r.core), 3'd0};
        listed |= alternative_mask[id][k];
        if (data === alternative)
          shown |= alternative_mask[id][k];
        others = {others, $sformatf(", or op %0d acks %0d owner %0d source %0d in worlds %b", alternative[2:0],
                                    alternative[23:18], alternative[30], alternative[29:24], alternative_mask[id][k])};
      end
      if (data === expected)
        shown |= all_worlds(order) & ~listed;
      if ((shown & allowed) != 0)
        decide(order, shown & allowed, $sformatf("response to request %0d", id));
      else
        fail($sformatf("response for request %0d (op %0d core %0d line %010h): expected op %0d acks %0d owner %0d source %0d%s, with worlds %b of decision %0d open%s, got op %0d acks %0d owner %0d source %0d (%08h)",
                       id, r.op, r.core, r.line, r.expect_op, r.acks, r.owner, r.source, others, allowed, order,
                       notice_sent[order] ? "" : " and its notice not sent", data[2:0], data[23:18], data[30],
                       data[29:24], data));
    end else if (data !== expected)
      fail($sformatf("response for request %0d (op %0d core %0d line %010h): expected op %0d acks %0d owner %0d source %0d, got op %0d acks %0d owner %0d source %0d (%08h)",
                     id, r.op, r.core, r.line, r.expect_op, r.acks, r.owner, r.source, data[2:0], data[23:18], data[30],
                     data[29:24], data));
    pending_response.delete(key);
    responses_seen++;
    mark_seen(id);
    note_output(id);
    line = longint'(r.line);
    line_requests[line]--;
    if (waiter[id]) begin
      line_waiters[line]--;
      set_waiters[bank_set(r.line)]--;
    end
  endfunction

  // The attempt closes and the request goes back to its core, whose outputs stay expected. Neither counts as
  // progress, so that a slice that answers Retry forever still meets the watchdog.
  function automatic void retry_request(int id);
    record_t r;
    longint  line;
    int      key;
    r = records[record_of[id]];
    line = longint'(r.line);
    key = bank_set(r.line);
    set_open[key]--;
    line_open[line]--;
    line_requests[line]--;
    if (waiter[id]) begin
      line_waiters[line]--;
      set_waiters[key]--;
      waiter[id] = 1'b0;
    end
    retries_seen++;
    resend_queue.push_back(record_of[id]);
    resend_due.push_back(cycle + RETRY_DELAY);
  endfunction

  // PUTACK ORDER
  // A PutAck must follow every snoop to its core for its line that an earlier slice action made. A request sampled
  // after the PutS or PutX is served after it. One sampled before it, or in the same cycle, counts as served first,
  // unless it is the request that the notice's decision may pass. Only that request's outputs then show the order,
  // and the snoop stays open until they do. A victim's snoops belong to the request that chose the victim. A snoop of
  // one world of a decision counts once that world is known.
  localparam int NOT_OWED = 0;
  localparam int OWED     = 1;
  localparam int OPEN     = 2;

  function automatic int putack_owes(int snoop, int putack);
    record_t s;
    record_t p;
    int      ahead;
    int      status;
    s = records[record_of[snoop]];
    p = records[record_of[putack]];
    if (cancelled[snoop] || !s.targets[p.core] || s.origin < 0 || sent_cycle[s.origin] > sent_cycle[putack])
      return NOT_OWED;
    status = OWED;
    if (s.order >= 0) begin
      if ((possible[s.order] & s.order_mask) == 0)
        return NOT_OWED;
      if ((possible[s.order] & ~s.order_mask) != 0)
        status = OPEN;
    end
    if (p.passed_order >= 0 && s.origin == p.passed) begin
      ahead = possible[p.passed_order] & ~passing_worlds(p.passed_order, s.origin);
      if (ahead == 0)
        return NOT_OWED;
      if ((possible[p.passed_order] & ~ahead) != 0)
        status = OPEN;
    end
    return status;
  endfunction

  function automatic void putack_overtook(int snoop, int putack);
    record_t s;
    s = records[record_of[snoop]];
    fail($sformatf("PutAck to core %0d for line %010h ahead of snoop %0d (%s) made by request %0d, accepted %0d cycles before the notice",
                   records[record_of[putack]].core, s.line, snoop, describe_snoop(make_snoop(s)), s.origin,
                   sent_cycle[putack] - sent_cycle[s.origin]));
  endfunction

  // A snoop that was open at a PutAck and then proves owed came after it, whether or not it has been seen since
  function automatic void settle_putacks();
    int status;
    for (int i = early_snoop.size() - 1; i >= 0; i--) begin
      status = putack_owes(early_snoop[i], early_putack[i]);
      if (status == OPEN)
        continue;
      if (status == OWED)
        putack_overtook(early_snoop[i], early_putack[i]);
      early_snoop.delete(i);
      early_putack.delete(i);
    end
  endfunction

  function automatic void check_putack(logic [99:0] data);
    int      core;
    int      id;
    record_t r;
    longint  line;
    int      status;

    if (data[56:51] != 0 || data[96:57] != 0 || $countones(data[50:3]) != 1) begin
      fail($sformatf("PutAck with requester, line or several targets: %s", describe_snoop(data)));
      return;
    end
    core = 0;
    for (int i = 0; i < 48; i++)
      if (data[3 + i])
        core = i;
    if (putack_queue[core].size() == 0) begin
      fail($sformatf("PutAck to core %0d, which has no open PutS or PutX", core));
      return;
    end
    id = putack_queue[core].pop_front();
    r = records[record_of[id]];
    line = longint'(r.line);
    if (line_snoops.exists(line))
      foreach (line_snoops[line][i]) begin
        status = putack_owes(line_snoops[line][i], id);
        if (status == OWED)
          putack_overtook(line_snoops[line][i], id);
        if (status == OPEN) begin
          early_snoop.push_back(line_snoops[line][i]);
          early_putack.push_back(id);
        end
      end
    mark_seen(id);
  endfunction

  function automatic logic [99:0] make_snoop(record_t r);
    return {3'b000, r.line, 6'(r.requester), r.targets, 3'(r.op)};
  endfunction

  function automatic void check_snoop(logic [99:0] data);
    longint      line;
    int          match;
    logic [47:0] earlier;
    record_t     r;
    int          id;
    int          queue[$];

    if (data[99:97] != 0)
      fail($sformatf("snoop with reserved bits set: %s", describe_snoop(data)));
    if (data[2:0] == 3'd5) begin
      check_putack(data);
      return;
    end
    line = longint'(data[96:57]);
    if (!line_snoops.exists(line) || line_snoops[line].size() == 0) begin
      fail($sformatf("snoop that no event made: %s", describe_snoop(data)));
      return;
    end
    match = -1;
    earlier = '0;
    queue = line_snoops[line];
    foreach (queue[i]) begin
      r = records[record_of[queue[i]]];
      if (r.order >= 0 && (r.order_mask & reachable_worlds(r.order, r.origin)) == 0)
        continue;
      if (make_snoop(r) == data) begin
        match = i;
        break;
      end
      if (r.order < 0 || (possible[r.order] & ~r.order_mask) == 0)
        earlier |= r.targets;
    end
    if (match < 0) begin
      r = records[record_of[line_snoops[line][0]]];
      fail($sformatf("snoop %s, expected %s (made by request %0d)", describe_snoop(data), describe_snoop(make_snoop(r)),
                     r.origin));
      line_snoops[line].delete(0);
      mark_seen(r.id);
      return;
    end
    if ((earlier & data[50:3]) != 0)
      fail($sformatf("snoop %s overtakes an earlier snoop for the line to the same core", describe_snoop(data)));
    id = queue[match];
    r = records[record_of[id]];
    if (r.order >= 0)
      decide(r.order, r.order_mask & reachable_worlds(r.order, r.origin), $sformatf("snoop %0d", id));
    foreach (line_snoops[line][i])
      if (line_snoops[line][i] == id) begin
        line_snoops[line].delete(i);
        break;
      end
    snoops_seen++;
    mark_seen(id);
    note_output(records[record_of[id]].origin);
  endfunction

  // MESH STOP
  int  request_credits   = 0;
  int  notice_credits    = 0;
  int  response_held     = 0;
  int  snoop_held        = 0;
  int  response_owed     = 0;
  int  snoop_owed        = 0;
  bit  first_credit_seen = 1'b0;
  int  request_initial   = 0;
  int  notice_initial    = 0;
  int  last_request_credit;
  int  last_notice_credit;
  bit  hold_response     = 1'b0;
  bit  hold_snoop        = 1'b0;
  int  hold_until        = 0;
  bit  core_in_reset     = 1'b1;
  int  reset_assert      = 0;
  int  reset_release     = 0;
  int  reset_low         = 0;     // core_clk cycles that the case holds the reset low
  int  ring_edge_cycle   = 0;     // core_clk cycle of the latest ring_clk rising edge
  bit  jitter            = 1'b0;

  function automatic bit ignoring_outputs();
    return core_in_reset && cycle - reset_assert <= RESET_GRACE;
  endfunction

  function automatic bit outputs_quiet();
    return core_in_reset || !first_credit_seen;
  endfunction

  function automatic void sample_outputs();
    if (ignoring_outputs())
      return;

    if (sampled_resp_valid) begin
      if (outputs_quiet())
        fail($sformatf("resp_valid during reset or before the first req_credit (%08h)", sampled_resp_data));
      else if (response_held == 0)
        fail("resp_valid without a response credit");
      else begin
        response_held--;
        response_owed++;
        if (trace)
          $display("%0d response: op %0d core %0d transaction %0d acks %0d owner %0d source %0d", cycle,
                   sampled_resp_data[2:0], sampled_resp_data[8:3], sampled_resp_data[17:9], sampled_resp_data[23:18],
                   sampled_resp_data[30], sampled_resp_data[29:24]);
        check_response(sampled_resp_data);
      end
    end else if (sampled_resp_data != 0)
      fail($sformatf("resp_data %08h while resp_valid is low", sampled_resp_data));

    if (sampled_snoop_valid) begin
      if (outputs_quiet())
        fail($sformatf("snoop_valid during reset or before the first req_credit (%s)",
                       describe_snoop(sampled_snoop_data)));
      else if (snoop_held == 0)
        fail("snoop_valid without a snoop credit");
      else begin
        snoop_held--;
        snoop_owed++;
        if (trace)
          $display("%0d snoop: %s", cycle, describe_snoop(sampled_snoop_data));
        check_snoop(sampled_snoop_data);
      end
    end else if (sampled_snoop_data != 0)
      fail($sformatf("snoop_data %025h while snoop_valid is low", sampled_snoop_data));
  endfunction

  function automatic void sample_credits();
    if (ignoring_outputs())
      return;

    // Credits sampled at this edge are the mesh stop's own pulses from the last cycle
    if (resp_credit)
      response_held++;
    if (snoop_credit)
      snoop_held++;

    if (!core_in_reset && !first_credit_seen && !sampled_req_credit && cycle - reset_release == CREDIT_WINDOW + 1)
      fail($sformatf("no req_credit within %0d cycles of the reset", CREDIT_WINDOW));

    if (trace && (sampled_req_credit || sampled_evict_credit))
      $display("%0d credit: request %b notice %b", cycle, sampled_req_credit, sampled_evict_credit);

    if (sampled_req_credit) begin
      if (core_in_reset)
        fail("req_credit during reset");
      if (!first_credit_seen) begin
        first_credit_seen = 1'b1;
        response_owed = MESH_BUFFER;
        snoop_owed = MESH_BUFFER;
        if (cycle - reset_release > CREDIT_WINDOW)
          fail($sformatf("first req_credit %0d cycles after the reset, limit %0d", cycle - reset_release, CREDIT_WINDOW));
      end
      if (request_initial > 0 && request_initial < SLICE_BUFFER && cycle != last_request_credit + 1)
        fail("the first 8 req_credit pulses are not in consecutive cycles");
      if (request_initial < SLICE_BUFFER)
        request_initial++;
      last_request_credit = cycle;
      request_credits++;
      if (request_credits > SLICE_BUFFER)
        fail("more request credits than request buffer entries");
    end else if (request_initial > 0 && request_initial < SLICE_BUFFER)
      fail("the first 8 req_credit pulses are not in consecutive cycles");

    if (sampled_evict_credit) begin
      if (outputs_quiet())
        fail("evict_credit during reset or before the first req_credit");
      if (notice_initial > 0 && notice_initial < SLICE_BUFFER && cycle != last_notice_credit + 1)
        fail("the first 8 evict_credit pulses are not in consecutive cycles");
      if (notice_initial < SLICE_BUFFER)
        notice_initial++;
      last_notice_credit = cycle;
      notice_credits++;
      if (notice_credits > SLICE_BUFFER)
        fail("more notice credits than notice buffer entries");
    end else if (notice_initial > 0 && notice_initial < SLICE_BUFFER)
      fail("the first 8 evict_credit pulses are not in consecutive cycles");
  endfunction

  function automatic void return_credits();
    if ((hold_response || hold_snoop) && cycle >= hold_until) begin
      if (overtaking)
        check_overtaken();
      hold_response = 1'b0;
      hold_snoop = 1'b0;
    end
    drive_resp_credit = 1'b0;
    drive_snoop_credit = 1'b0;
    if (!first_credit_seen || core_in_reset)
      return;
    if (!hold_response && response_owed > 0 && (!jitter || $urandom_range(3) != 0)) begin
      drive_resp_credit = 1'b1;
      response_owed--;
    end
    if (!hold_snoop && snoop_owed > 0 && (!jitter || $urandom_range(3) != 0)) begin
      drive_snoop_credit = 1'b1;
      snoop_owed--;
    end
  endfunction

  function automatic void reset_mesh_stop();
    request_credits = 0;
    notice_credits = 0;
    response_held = 0;
    snoop_held = 0;
    response_owed = 0;
    snoop_owed = 0;
    first_credit_seen = 1'b0;
    request_initial = 0;
    notice_initial = 0;
  endfunction

  // PLAYBACK
  int  position      = 0;
  record_t ring_commands[$];      // ring accesses and ring resets for the ring master, in case order
  int  wait_until    = 0;
  bit  ring_started  = 1'b0;
  bit  ring_finished = 1'b0;
  int  window        = -1;      // window of the traffic being played
  int  accepted      = 0;
  bit  finishing     = 1'b0;
  int  finish_cycle  = 0;
  bit  overtaking    = 1'b0;
  bit  taken[];
  int  exact_cycle   = -1;      // cycle at which an E record places the next request
  int  exact_after   = -1;

  // Sends the next notice of the list ahead of requests that wait for a credit. With answers_only, outside the case's
  // overtaking sections, a DownDone or BackInvAck goes ahead of waiting requests and notices of other lines, whose
  // outcome it cannot change. Otherwise the notices that end busy lines could wait behind requests that wait for the
  // table entries of those lines.
  function automatic bit overtake(bit answers_only);
    longint  skipped[$];
    record_t r;
    bit      sendable;
    for (int next = position; next < records.size() && (!answers_only || next < position + AHEAD_LIMIT); next++) begin
      r = records[next];
      if (r.code == "S" || r.code == "P" || r.code == "A" || taken[next])
        continue;
      if (r.code != "Q" && r.code != "N")
        return 1'b0;
      if (answers_only && r.order >= 0)
        return 1'b0;
      sendable = r.code == "N" && ready(r) && !held_back(r) && !waits_for_order(next) && !notice_blocked(r) &&
                 notice_credits != 0;
      if (answers_only && sendable) begin
        sendable = r.op >= 2;
        foreach (skipped[i])
          if (skipped[i] == longint'(r.line))
            sendable = 1'b0;
      end
      if (sendable) begin
        send_notice(next);
        taken[next] = 1'b1;
        return 1'b1;
      end
      if (r.code == "N" && !answers_only)
        return 1'b0;
      skipped.push_back(longint'(r.line));
    end
    return 1'b0;
  endfunction

  function automatic void check_overtaken();
    for (int next = position; next < records.size() && records[next].code != "O"; next++)
      if (records[next].code == "N" && !taken[next] && ready(records[next])) begin
        fail($sformatf("notice at record %0d was still waiting when the credit hold ended", next));
        break;
      end
  endfunction

  function automatic bit output_record(int index);
    return records[index].code == "S" || records[index].code == "P" || records[index].code == "A";
  endfunction

  function automatic void expect_following(int index);
    for (int next = index + 1; next < records.size() && output_record(next); next++)
      if (records[next].code != "A")
        expect_output(next);
  endfunction

  // A notice waits until every earlier request of its set has been served, except the one that it may pass. A DownDone
  // or BackInvAck changes only the busy count of its own line, so it waits for the requests of that line alone. Holding
  // it for the whole set could fill the in-flight table with busy lines that nothing ends.
  function automatic bit notice_blocked(record_t r);
    int     key;
    int     open;
    longint line;
    bit     passed_open;
    if (r.core >= 48)
      return 1'b0;
    key = bank_set(r.line);
    line = longint'(r.line);
    passed_open = r.passed >= 0 && registered[r.passed] && !cancelled[r.passed] && first_output[r.passed] < 0;
    if (r.op >= 2 && r.passed_order >= 0 && cut_decision.exists(r.passed_order)) begin
      open = line_open.exists(line) ? line_open[line] : 0;
      return open > open_passed(r, 1'b0);
    end
    if (r.op >= 2) begin
      open = line_open.exists(line) ? line_open[line] : 0;
      if (passed_open && records[record_of[r.passed]].line == r.line)
        open--;
      return open > 0;
    end
    open = set_open.exists(key) ? set_open[key] : 0;
    if (passed_open)
      open--;
    return open > 0;
  endfunction

  // A record of one order waits until the order is known, and is dropped with its outputs under the other
  function automatic bit waits_for_order(int index);
    int order;
    order = records[index].order;
    return order >= 0 && (possible[order] & records[index].order_mask) != 0 &&
           (possible[order] & ~records[index].order_mask) != 0;
  endfunction

  function automatic bit skip_other_order(int index);
    if (!other_order(records[index]))
      return 1'b0;
    if (records[index].id >= 0)
      cancelled[records[index].id] = 1'b1;
    for (int next = index + 1; next < records.size() && output_record(next); next++)
      if (records[next].id >= 0)
        cancelled[records[next].id] = 1'b1;
    return 1'b1;
  endfunction

  function automatic void send_request(int index, bit again = 1'b0);
    record_t r;
    longint  line;
    int      key;
    r = records[index];
    line = longint'(r.line);
    key = bank_set(r.line);
    if (!set_open.exists(key))
      set_open[key] = 0;
    set_open[key]++;
    if (!line_open.exists(line))
      line_open[line] = 0;
    line_open[line]++;
    drive_req_valid = 1'b1;
    drive_req_data = {r.line, 9'(r.transaction), 6'(r.core), 3'(r.op)};
    request_credits--;
    if (trace)
      $display("%0d request %0d: op %0d core %0d transaction %0d line %010h%s", cycle + 1, r.id, r.op, r.core,
               r.transaction, r.line, again ? " again" : "");
    if (exact_cycle >= 0 && !again) begin
      if (cycle + 1 != exact_cycle)
        fail($sformatf("request %0d sampled %0d cycles after request %0d, the case asks for %0d", r.id,
                       cycle + 1 - sent_cycle[exact_after], exact_after, exact_cycle - sent_cycle[exact_after]));
      exact_cycle = -1;
    end
    accepted++;

    if (!again) begin
      registered[r.id] = 1'b1;
      record_of[r.id] = index;
      open_outputs++;
    end
    sent_cycle[r.id] = cycle + 1;
    key = r.core * 512 + r.transaction;
    if (pending_response.exists(key))
      fail($sformatf("case reuses transaction %0d of core %0d while it is open", r.transaction, r.core));
    pending_response[key] = r.id;
    if (!line_requests.exists(line))
      line_requests[line] = 0;
    if (line_requests[line] > 0) begin
      waiter[r.id] = 1'b1;
      if (!line_waiters.exists(line))
        line_waiters[line] = 0;
      line_waiters[line]++;
      if (!set_waiters.exists(bank_set(r.line)))
        set_waiters[bank_set(r.line)] = 0;
      set_waiters[bank_set(r.line)]++;
    end
    line_requests[line]++;
    if (!again)
      expect_following(index);

    if (window >= 0) begin
      if (windows[window].open < 0)
        windows[window].open = cycle + 1 + windows[window].warmup;
      if (measured_cycle(cycle + 1))
        windows[window].requests++;
      windows[window].last_request = cycle + 1;
    end
  endfunction

  function automatic void send_notice(int index);
    record_t r;
    int      passed;
    r = records[index];
    drive_evict_valid = 1'b1;
    drive_evict_data = {r.line, 6'(r.core), 2'(r.op)};
    notice_credits--;
    if (trace)
      $display("%0d notice: kind %0d core %0d line %010h", cycle + 1, r.op, r.core, r.line);
    if (r.passed_order >= 0) begin
      notice_sent[r.passed_order] = 1'b1;
      for (int world = 1; world < WORLD_LIMIT; world++) begin
        if (!world_request.exists(r.passed_order * WORLD_LIMIT + world))
          continue;
        passed = world_request[r.passed_order * WORLD_LIMIT + world];
        if (first_output[passed] >= 0 || !registered[passed] || cancelled[passed]) begin
          decide(r.passed_order, (1 << world) - 1, $sformatf("request %0d served before the notice was sent", passed));
          break;
        end
      end
    end
    expect_following(index);
  endfunction

  // Requests go ahead of records that cannot go yet, since the mesh stop's two channels are independent. A request of
  // a passed record's set waits, which keeps the case's order within every set.
  function automatic bit send_ahead(int notice_set);
    bit      waiting_sets[int];
    record_t r;
    if (request_credits == 0 || overtaking)
      return 1'b0;
    if (notice_set >= 0)
      waiting_sets[notice_set] = 1'b1;
    for (int next = position; next < records.size() && next < position + AHEAD_LIMIT; next++) begin
      r = records[next];
      if (taken[next] || output_record(next))
        continue;
      if (r.order >= 0 || (r.code != "N" && r.code != "Q"))
        return 1'b0;
      if (r.code == "N" || waiting_sets.exists(bank_set(r.line)) || !ready(r) || held_back(r)) begin
        waiting_sets[bank_set(r.line)] = 1'b1;
        continue;
      end
      if (jitter && $urandom_range(15) == 0)
        return 1'b0;
      send_request(next);
      taken[next] = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A request answered Retry goes again with its transaction number once RETRY_DELAY cycles have passed, in a
  // cycle in which the case's own stream sends no request
  function automatic bit send_again();
    if (resend_queue.size() == 0 || request_credits == 0 || cycle < resend_due[0] || core_in_reset)
      return 1'b0;
    send_request(resend_queue.pop_front(), 1'b1);
    void'(resend_due.pop_front());
    return 1'b1;
  endfunction

  function automatic void play();
    bit      sent_request;
    bit      sent_notice;
    bit      stuck;                // the record at the head waits for its dependencies, its set or a credit
    int      notice_set;
    record_t r;

    drive_req_valid = 1'b0;
    drive_req_data = '0;
    drive_evict_valid = 1'b0;
    drive_evict_data = '0;
    if (cycle < wait_until || finishing) begin
      void'(send_again());
      return;
    end

    sent_request = 1'b0;
    sent_notice = 1'b0;
    stuck = 1'b0;
    notice_set = -1;
    while (position < records.size()) begin
      r = records[position];
      if (taken[position]) begin
        position++;
      end else if ((r.code == "Q" || r.code == "N") && waits_for_order(position)) begin
        break;
      end else if ((r.code == "Q" || r.code == "N") && skip_other_order(position)) begin
        position++;
      end else if (r.code == "Q") begin
        if (overtaking && request_credits == 0 && !sent_notice && overtake(1'b0)) begin
          last_progress = cycle;
          break;
        end

        stuck = request_credits == 0 || !ready(r) || held_back(r);
        if (sent_request || request_credits == 0)
          break;

        // A request of the set of a notice sent in the same cycle would be free to go first
        if (bank_set(r.line) == notice_set || !ready(r) || held_back(r)) begin
          if (send_ahead(notice_set)) begin
            sent_request = 1'b1;
            last_progress = cycle;
          end
          break;
        end
        if (jitter && $urandom_range(15) == 0)
          break;
        send_request(position);
        sent_request = 1'b1;
        last_progress = cycle;
        position++;
      end else if (r.code == "N") begin
        if (sent_notice || notice_credits == 0 || !ready(r) || held_back(r) || notice_blocked(r)) begin
          stuck = !sent_notice && notice_credits != 0;
          if (!sent_request && send_ahead(notice_set)) begin
            sent_request = 1'b1;
            last_progress = cycle;
          end
          break;
        end
        send_notice(position);
        sent_notice = 1'b1;
        notice_set = bank_set(r.line);
        last_progress = cycle;
        position++;
      end else if (output_record(position)) begin
        position++;
      end else if (r.code == "Y") begin
        if (sent_request || sent_notice || open_outputs != 0 || ring_started)
          break;
        end_window();
        wait_until = cycle + r.arg0;
        last_progress = cycle;
        position++;
        break;
      end else if (r.code == "W") begin
        position++;
        last_progress = cycle;
        if (r.arg0 > 0) begin
          wait_until = cycle + r.arg0;
          break;
        end
        if (sent_request || sent_notice)
          break;
      end else if (r.code == "G") begin
        if (!registered[r.arg0] || cycle + 1 < sent_cycle[r.arg0] + r.arg1)
          break;
        last_progress = cycle;
        position++;
      end else if (r.code == "E") begin
        if (!registered[r.arg0] || cycle + 1 < sent_cycle[r.arg0] + r.arg1)
          break;
        exact_after = r.arg0;
        exact_cycle = sent_cycle[r.arg0] + r.arg1;
        last_progress = cycle;
        position++;
      end else if (r.code == "H") begin
        hold_response = r.arg0 != 0;
        hold_snoop = r.arg1 != 0;
        hold_until = cycle + r.arg2;
        position++;
      end else if (r.code == "M") begin
        end_window();
        window = r.arg0;
        position++;
      end else if (r.code == "O") begin
        overtaking = r.arg0 != 0;
        position++;
      end else if (r.code == "L") begin
        passing = r.arg0 != 0;
        position++;
      end else if (r.code == "T") begin
        if (ring_started || ring_busy || ring_commands.size() != 0)
          break;
        scan_mode = r.arg0 != 0;
        position++;
      end else if (r.code == "R") begin
        if (sent_request || sent_notice)
          break;
        if (!ring_started) begin
          ring_started = 1'b1;
          ring_finished = 1'b0;
          ring_commands.push_back(r);
          break;
        end
        if (!ring_finished)
          break;
        ring_started = 1'b0;
        last_progress = cycle;
        position++;
      end else if (r.code == "X") begin
        if (sent_request || sent_notice)
          break;
        if (r.arg0 != 0) begin
          if (r.arg2 >= 0 && cycle - ring_edge_cycle != r.arg2)
            break;
          start_core_reset();
          reset_low = r.arg1;
          position++;
        end else begin
          if (cycle - reset_assert + 1 < reset_low || ring_started)
            break;
          end_core_reset();
          position++;
        end
        break;
      end else if (r.code == "Z") begin
        ring_commands.push_back(r);
        position++;
      end else begin
        position++;
      end
    end

    if (stuck && !sent_notice && !overtaking && overtake(1'b1))
      last_progress = cycle;
    if (!sent_request)
      void'(send_again());

  endfunction

  // MEASURED WINDOWS
  function automatic bit measured_cycle(int sampled);
    return window >= 0 && windows[window].open >= 0 && sampled >= windows[window].open &&
           sampled < windows[window].open + windows[window].length;
  endfunction

  function automatic void count_idle();
    if (!measured_cycle(cycle + 1) || drive_req_valid)
      return;
    if (request_credits == 0)
      windows[window].lacking_credit++;
    else
      windows[window].idle_with_credit++;
  endfunction

  function automatic void end_window();
    if (window < 0)
      return;
    if (windows[window].open < 0 || windows[window].last_request < windows[window].open + windows[window].length - 1)
      fail($sformatf("the traffic of window %s ended before its %0d cycles were measured", windows[window].name,
                     windows[window].length));
    window = -1;
  endfunction

  // CORE RESET
  // A case can place the reset at a given core_clk edge after a ring_clk edge. The rising edges of the two clocks
  // never meet, so this reads a settled cycle count.
  always @(posedge ring_clk)
    ring_edge_cycle = cycle;

  function automatic void start_core_reset();
    drive_core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_assert = cycle + 1;
    cancel_outputs();
    reset_mesh_stop();
    last_progress = cycle;
  endfunction

  function automatic void end_core_reset();
    drive_core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    reset_release = cycle + 1;
    last_progress = cycle;
  endfunction

  // RING MASTER
  // Drives decided right after a rising edge of ring_clk go onto the ports at the next falling edge
  logic        drive_ring_rst_n     = 1'b0;
  logic        drive_ring_in_valid  = 1'b0;
  logic        drive_ring_in_data   = 1'b0;
  bit          ring_busy            = 1'b1;
  bit          ring_quiet           = 1'b1;
  int          ring_bits            = 0;
  logic [47:0] ring_frame           = '0;
  logic [47:0] ring_replies[$];
  int          ring_cycle           = 0;
  int          ring_reset_edge      = 0;

  function automatic logic [47:0] frame_of(int node, bit write, int address, logic [31:0] data);
    return {data, 8'(address), 1'b0, write, 6'(node)};
  endfunction

  // Starts and ends right after a rising edge. Bit i is sampled at the (i + 1)-th rising edge after the call.
  task automatic drive_frame(logic [47:0] frame, int bits);
    for (int i = 0; i < bits; i++) begin
      drive_ring_in_valid = 1'b1;
      drive_ring_in_data = frame[i];
      @(posedge ring_clk);
    end
    drive_ring_in_valid = 1'b0;
    drive_ring_in_data = 1'b0;
  endtask

  task automatic exchange(logic [47:0] frame, output logic [47:0] reply, output bit received);
    ring_replies.delete();
    drive_frame(frame, 48);
    received = 1'b0;
    repeat (3) begin
      @(posedge ring_clk);
      if (ring_replies.size() != 0) begin
        reply = ring_replies.pop_front();
        received = 1'b1;
        break;
      end
    end
    if (!received)
      fail($sformatf("no ring frame came back for frame %012h", frame));
    @(posedge ring_clk);
  endtask

  task automatic ring_access(int node, bit write, int address, logic [31:0] data, output logic [31:0] value,
                             output bit ok);
    logic [47:0] frame;
    logic [47:0] reply;
    logic [47:0] expected;
    bit          received;

    frame = frame_of(node, write, address, data);
    @(posedge ring_clk);
    exchange(frame, reply, received);
    ok = received;
    value = reply[47:16];
    if (!received)
      return;
    expected = frame;
    if (node == SLICE)
      expected[7] = 1'b1;
    if (node == SLICE && !write)
      expected[47:16] = reply[47:16];
    if (reply !== expected) begin
      fail($sformatf("ring frame %012h came back as %012h, expected %012h", frame, reply, expected));
      ok = 1'b0;
    end
  endtask

  task automatic ring_operation(record_t r);
    logic [31:0] value;
    bit          ok;
    logic [47:0] reply;
    bit          received;
    int          tries;

    case (r.ring_kind)
      1: ring_access(SLICE, 1'b1, r.arg0, 32'(r.arg1), value, ok);
      2: begin
        ring_access(SLICE, 1'b0, r.arg0, '0, value, ok);
        if (ok && (value & 32'(r.arg2)) != 32'(r.arg1))
          fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", r.arg0, value, r.arg1, r.arg2));
      end
      3: begin
        tries = 0;
        do begin
          ring_access(SLICE, 1'b0, r.arg0, '0, value, ok);
          tries++;
          if (ok && (value & 32'(r.arg2)) == 32'(r.arg1))
            break;
          repeat (8) @(posedge ring_clk);
        end while (tries < r.op);
        if (ok && (value & 32'(r.arg2)) != 32'(r.arg1))
          fail($sformatf("register %02h reads %08h after %0d reads, expected %08h under mask %08h", r.arg0, value,
                         tries, r.arg1, r.arg2));
      end
      4: begin
        ring_access(r.arg0, 1'b0, r.arg1, 32'h5a5a_0f0f, value, ok);
        ring_access(r.arg0, 1'b1, r.arg1, 32'h1234_5678, value, ok);

        // A frame for this node that another node has served passes unchanged
        @(posedge ring_clk);
        exchange(frame_of(SLICE, 1'b0, 0, 32'hdead_beef) | 48'h80, reply, received);
        if (received && reply !== (frame_of(SLICE, 1'b0, 0, 32'hdead_beef) | 48'h80))
          fail($sformatf("a served frame came back changed: %012h", reply));
      end
      default: fail("unknown ring operation");
    endcase
    ring_finished = 1'b1;
  endtask

  // Returns right after the fourth edge that follows the first edge sampling ring_rst_n high. A frame started then has
  // its first bit sampled at the fifth, which is the earliest that the interface allows.
  task automatic release_ring_reset();
    drive_ring_rst_n = 1'b1;
    @(posedge ring_clk);
    if (trace)
      $display("%0d ring reset sampled high", cycle);
    repeat (4) @(posedge ring_clk);
    ring_quiet = 1'b0;
  endtask

  task automatic ring_reset_sequence(int low_cycles, bit cut_frame);
    logic [47:0] frame;
    logic [47:0] reply;
    bit          received;

    // With a cut frame, the reset reaches the slice together with bit 20, and the frame runs on into the reset
    frame = frame_of(SLICE, 1'b1, 2, 32'h0);
    @(posedge ring_clk);
    if (cut_frame)
      drive_frame(frame, 20);
    drive_ring_rst_n = 1'b0;
    ring_quiet = 1'b1;
    ring_reset_edge = ring_cycle;
    if (trace)
      $display("%0d ring reset asserted", cycle);
    if (cut_frame)
      drive_frame(frame >> 20, low_cycles);
    else
      repeat (low_cycles) @(posedge ring_clk);
    release_ring_reset();

    ring_replies.delete();
    exchange(frame_of(SLICE, 1'b0, 0, '0), reply, received);
    if (received && reply !== {32'h0000_0100 | 32'(SLICE), 16'h0080 | 16'(SLICE)})
      fail($sformatf("first frame after the ring reset came back as %012h", reply));
  endtask

  // First reset, then the ring commands in case order
  initial begin
    record_t command;

    repeat (6) @(posedge ring_clk);
    release_ring_reset();
    ring_busy = 1'b0;
    forever begin
      @(posedge ring_clk);
      if (ring_commands.size() != 0) begin
        command = ring_commands.pop_front();
        ring_busy = 1'b1;
        if (command.code == "Z")
          ring_reset_sequence(command.arg0, command.arg1 != 0);
        else
          ring_operation(command);
        ring_busy = 1'b0;
      end
    end
  end

  // RING MONITOR
  // Runs at the falling edge, before the new drives go on. ring_out then holds what the next node samples at the coming
  // rising edge and ring_in what the slice sampled at the last one, so a delay of exactly one cycle makes them equal.
  always @(negedge ring_clk) begin
    ring_cycle++;
    if (!ring_quiet) begin
      if (ring_out_valid !== ring_in_valid)
        fail($sformatf("ring_out_valid is %b, but ring_in_valid was %b one ring_clk cycle earlier", ring_out_valid,
                       ring_in_valid));
      if (!ring_out_valid && ring_out_data !== 1'b0)
        fail("ring_out_data is not zero while ring_out_valid is low");
    end else if (!ring_rst_n && ring_cycle - ring_reset_edge > RESET_GRACE && ring_out_valid)
      fail("ring_out_valid while ring_rst_n is low");
    if (ring_out_valid && !ring_quiet) begin
      ring_frame[ring_bits] = ring_out_data;
      ring_bits++;
      if (ring_bits == 48) begin
        ring_replies.push_back(ring_frame);
        ring_bits = 0;
      end
    end else begin
      if (ring_bits != 0 && !ring_quiet)
        fail($sformatf("ring frame of %0d bits", ring_bits));
      ring_bits = 0;
    end

    ring_rst_n = drive_ring_rst_n;
    ring_in_valid = drive_ring_in_valid;
    ring_in_data = drive_ring_in_data;
  end

  // MAIN LOOP
  function automatic void report();
    int worst_plain;
    int worst_vector;
    int latency;
    real rate;
    record_t r;

    worst_plain = -1;
    worst_vector = -1;
    for (int id = 0; id <= last_id; id++) begin
      if (!registered[id] || cancelled[id] || first_output[id] < 0)
        continue;
      r = records[record_of[id]];
      if (r.code != "Q" || r.latency_class == 0)
        continue;
      latency = first_output[id] - sent_cycle[id];
      if (r.latency_class == 1 && latency > worst_plain)
        worst_plain = latency;
      if (r.latency_class == 2 && latency > worst_vector)
        worst_vector = latency;
      if (r.latency_class == 1 && latency > LATENCY_LIMIT)
        fail($sformatf("request %0d (op %0d line %010h) took %0d cycles, limit %0d", id, r.op, r.line, latency,
                       LATENCY_LIMIT));
      if (r.latency_class == 2 && latency > VECTOR_LIMIT)
        fail($sformatf("request %0d (op %0d line %010h, vector) took %0d cycles, limit %0d", id, r.op, r.line,
                       latency, VECTOR_LIMIT));
    end
    if (worst_plain >= 0)
      $display("FIGURE latency_cycles %0d", worst_plain);
    if (worst_vector >= 0)
      $display("FIGURE vector_latency_cycles %0d", worst_vector);
    end_window();
    foreach (windows[index]) begin
      rate = real'(windows[index].requests) / real'(windows[index].length);
      $display("FIGURE %s %0.4f", windows[index].name, rate);
      $display("%s: %0d requests in %0d cycles after %0d of warm-up; %0d cycles without a request credit, %0d with a credit and no request",
               windows[index].name, windows[index].requests, windows[index].length, windows[index].warmup,
               windows[index].lacking_credit, windows[index].idle_with_credit);
      if (windows[index].held && rate < THROUGHPUT_GOAL)
        fail($sformatf("%s is %0.4f, below the goal of %0.2f", windows[index].name, rate, THROUGHPUT_GOAL));
    end
    $display("%s: %0d requests, %0d responses and %0d snoops checked, %0d Retries sent again, %0d cycles", case_name,
             accepted, responses_seen, snoops_seen, retries_seen, cycle);
  endfunction

  function automatic void stall_report();
    int shown;
    shown = 0;
    fail($sformatf("no progress for %0d cycles at record %0d (code %s), %0d outputs open, %0d requests to send again, credits req %0d evict %0d resp %0d snoop %0d",
                   STALL_LIMIT, position, records[position].code, open_outputs, resend_queue.size(), request_credits,
                   notice_credits, response_held, snoop_held));
    for (int index = position; index < records.size(); index++)
      if (records[index].code == "N" && !taken[index]) begin
        $display("  first waiting notice: record %0d kind %0d core %0d line %010h, dependencies %0d %0d %0d%s",
                 index, records[index].op, records[index].core, records[index].line, records[index].dep0,
                 records[index].dep1, records[index].dep2, notice_blocked(records[index]) ? ", blocked by its set" : "");
        break;
      end
    for (int id = 0; id <= last_id && shown < 8; id++)
      if (registered[id] && !seen[id] && !cancelled[id]) begin
        $display("  open output %0d: record %0d code %s line %010h", id, record_of[id], records[record_of[id]].code,
                 records[record_of[id]].line);
        shown++;
      end
  endfunction

  initial begin
    string test;
    int    seed;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case_name = test;
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      jitter = 1'b1;
      void'($urandom(seed));
      case_name = $sformatf("%s_%0d", test, seed);
    end
    load_case({"tests/cases/", case_name, ".txt"});
    registered = new[last_id + 1];
    seen = new[last_id + 1];
    cancelled = new[last_id + 1];
    record_of = new[last_id + 1];
    sent_cycle = new[last_id + 1];
    first_output = new[last_id + 1];
    waiter = new[last_id + 1];
    taken = new[records.size()];
    foreach (first_output[id])
      first_output[id] = -1;
    possible = new[last_order + 1];
    notice_sent = new[last_order + 1];
    foreach (possible[order])
      possible[order] = all_worlds(order);

    // Both resets start together, and the core reset is released after the ring's first reset. Outputs are judged only
    // from cycle 9, so that a gate-level run from a random start has seen the reset through its synchronizer.
    reset_assert = 5;
  end

  always @(posedge core_clk) begin
    cycle++;
    sample_outputs();
    sample_credits();
    return_credits();
    if (core_in_reset && position == 0 && !ring_busy)
      end_core_reset();
    if (!core_in_reset || position > 0)
      play();
    count_idle();

    if (!finishing && position >= records.size() && open_outputs == 0 && !ring_started && !ring_busy &&
        ring_commands.size() == 0 && records.size() != 0) begin
      finishing = 1'b1;
      finish_cycle = cycle + 64;
    end
    if (finishing && cycle >= finish_cycle) begin
      report();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    if (cycle - last_progress > STALL_LIMIT && cycle > wait_until) begin
      stall_report();
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL: cycle limit %0d", CYCLE_LIMIT);
      $finish;
    end
  end

endmodule
