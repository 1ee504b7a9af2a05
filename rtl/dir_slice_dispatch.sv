// Dispatch of requests and notices to the banks, with the in-flight check of each request.
module dir_slice_dispatch (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // Request buffer head
    input  logic             request_present,
    input  logic             request_valid,
    input  logic [2:0]       request_opcode,
    input  logic [5:0]       request_core,
    input  logic [8:0]       request_transaction,
    input  logic [39:0]      request_key,
    output logic             request_take,
    input  logic             arrival,
    input  logic [39:0]      arrival_key,

    // Oldest request behind the head
    input  logic             second_present,
    input  logic             second_valid,
    input  logic [2:0]       second_opcode,
    input  logic [5:0]       second_core,
    input  logic [8:0]       second_transaction,
    input  logic [39:0]      second_key,
    output logic             second_take,

    // Replay queue
    input  logic             replay_ready,
    input  logic [1:0]       replay_opcode,
    input  logic [5:0]       replay_core,
    input  logic [8:0]       replay_transaction,
    input  logic [39:0]      replay_key,
    input  logic             replay_full,
    input  logic             replay_queued,  // the probed line waits there
    output logic             replay_push,
    output logic             replay_pop,
    output logic             replay_rewait,

    // In-flight table
    output logic [39:0]      probe_key,
    input  logic             probe_wait,
    input  logic             probe_busy,
    input  logic             probe_void,
    output logic [39:0]      candidate_key,
    output logic [5:0]       candidate_core,
    output logic [8:0]       candidate_transaction,
    output logic [1:0]       candidate_opcode,
    input  logic             free_valid,
    input  logic [4:0]       free_index,
    output logic             allocate,
    output logic             allocate_probed,

    // Result queues and top retries
    input  logic [3:0]       result_space,
    input  logic             output_moving,  // the slice holds response and snoop credits
    output logic [3:0]       result_allocate,
    input  logic             retry_space,
    output logic             retry_push,

    // Notice buffer head
    input  logic             notice_valid,
    input  logic [1:0]       notice_kind,
    input  logic [5:0]       notice_core,
    input  logic [39:0]      notice_key,
    output logic             notice_take,
    output logic             notice_apply,

    // Bank lookup ports
    input  logic [3:0]       lookup_credit,
    output logic [3:0]       lookup_valid,
    output logic [3:0][2:0]  lookup_kind,
    output logic [3:0][5:0]  lookup_core,
    output logic [3:0][4:0]  lookup_entry,
    output logic [3:0][7:0]  lookup_set,
    output logic [3:0][29:0] lookup_tag
);

    // BANK CREDITS
    logic [3:0][2:0] bank_credit;
    logic [3:0]      credit_ready;
    logic [3:0]      bank_send;

    for (genvar b = 0; b < 4; b++) begin : g_credit
        assign credit_ready[b] = (bank_credit[b] != 3'd0);

        always_ff @(posedge clk) begin
            if (rst) begin
                bank_credit[b] <= 3'd4;
            end else begin
                bank_credit[b] <= bank_credit[b] - {2'd0, bank_send[b]} + {2'd0, lookup_credit[b]};
            end
        end
    end

    // CANDIDATE
    // The request decided in a cycle was picked and compared against the in-flight table in the cycle before,
    // so that the table compare and the decision fall in different cycles. It is the replay queue's head, the
    // request buffer's head or the request behind the head, and it is still there, because only a decision
    // takes a request out. The request behind the head may pass it only when it fits (another set, no
    // stored notice for its set, a bank credit and a result place).
    logic       candidate_replay;
    logic       candidate_head;
    logic       candidate_second;
    logic       candidate_queued;  // its line waits in the replay queue
    logic       candidate_valid;
    logic       head_reserved;
    logic       head_stuck;
    logic       head_waited;
    logic       second_fits;
    logic       reserved;
    logic [1:0] candidate_bank;
    logic [3:0] bank_ready;

    assign bank_ready = credit_ready & result_space;
    assign head_reserved = (request_opcode > 3'd2) | (request_core > 6'd47);
    assign second_fits = second_valid & (second_opcode <= 3'd2) & (second_core <= 6'd47)
        & bank_ready[second_key[1:0]];

    assign candidate_valid = ~probe_void
        & (candidate_replay | (candidate_second & second_fits) | (candidate_head & request_valid));

    always_comb begin
        if (candidate_replay) begin
            candidate_key = replay_key;
            candidate_core = replay_core;
            candidate_transaction = replay_transaction;
            candidate_opcode = replay_opcode;
        end else if (candidate_second) begin
            candidate_key = second_key;
            candidate_core = second_core;
            candidate_transaction = second_transaction;
            candidate_opcode = second_opcode[1:0];
        end else begin
            candidate_key = request_key;
            candidate_core = request_core;
            candidate_transaction = request_transaction;
            candidate_opcode = request_opcode[1:0];
        end
    end

    assign reserved = candidate_head & head_reserved;
    assign candidate_bank = candidate_key[1:0];

    // REQUEST DECISION
    // A request for a busy line is answered Retry with no table entry, result place or bank port. While an earlier
    // request for its line is in a bank pipeline or the replay queue, it waits behind that one even on a busy line,
    // so that requests for one line are answered in the order of acceptance.
    logic       resources;
    logic       line_wait;
    logic       retry;
    logic       send;

    assign resources = bank_ready[candidate_bank] & free_valid;
    assign line_wait = probe_wait | (~candidate_replay & candidate_queued);
    assign retry = candidate_valid & (reserved | (probe_busy & ~line_wait)) & retry_space;
    assign send = candidate_valid & ~reserved & ~probe_busy & ~line_wait & resources;

    assign retry_push = retry;
    assign replay_push = ~candidate_replay & candidate_valid & ~reserved & line_wait & ~replay_full;
    assign replay_rewait = candidate_replay & candidate_valid & probe_wait;
    assign replay_pop = candidate_replay & (retry | send);
    assign request_take = candidate_head & (retry | send | replay_push);
    assign second_take = candidate_second & (retry | send | replay_push);
    assign allocate = send;

    for (genvar b = 0; b < 4; b++) begin : g_allocate
        assign result_allocate[b] = send & (candidate_bank == 2'(b));
    end

    // NEXT CANDIDATE
    // Picked as if this cycle's candidate leaves, so after the head comes the request behind it. A ready
    // replay head goes first. The request behind the head is tried after a cycle in which the head could not
    // go for a bank credit, a notice for its set, or a full result queue while both output channels hold
    // credits. A void probe is made again.
    logic next_keep;
    logic next_replay;
    logic next_after_head;
    logic next_second;
    logic next_head;
    logic next_present;
    logic same_line;

    assign head_stuck = ~request_valid
        | (~head_reserved & ~(credit_ready[request_key[1:0]] & (result_space[request_key[1:0]] | ~output_moving)));

    always_ff @(posedge clk) begin
        if (rst) begin
            head_waited <= 1'b0;
        end else begin
            head_waited <= head_stuck;
        end
    end

    assign next_keep = probe_void & (candidate_replay | candidate_head | candidate_second);
    assign next_replay = next_keep ? candidate_replay : (replay_ready & ~candidate_replay);
    assign next_after_head = ~next_keep & ~next_replay & candidate_head;
    assign next_second = next_keep ? candidate_second
        : (~next_replay & ~candidate_head & ~candidate_second & head_waited & second_present);
    assign next_head = next_keep ? candidate_head : (~next_replay & ~next_after_head & ~next_second);
    assign next_present = second_present | arrival;

    assign probe_key = ({40{next_replay}} & replay_key)
        | ({40{(next_after_head & second_present) | next_second}} & second_key)
        | ({40{next_after_head & ~second_present}} & arrival_key)
        | ({40{next_head}} & request_key);

    // A line sent or put in the replay queue in this cycle is seen by the next candidate of the same line.
    assign same_line = (probe_key == candidate_key);
    assign allocate_probed = send & same_line;

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate_replay <= 1'b0;
            candidate_head <= 1'b0;
            candidate_second <= 1'b0;
            candidate_queued <= 1'b0;
        end else begin
            candidate_replay <= next_replay;
            candidate_head <= (next_after_head & next_present & request_take) | (next_head & request_present);
            candidate_second <= (next_after_head & next_present & ~request_take & head_stuck) | next_second;
            candidate_queued <= replay_queued | (replay_push & same_line);
        end
    end

    // NOTICE DECISION
    // Notices from cores 48 to 63 are dropped, DownDone and BackInvAck stay at the top. A PutS or PutX only
    // gives way to a request that is dispatched to its bank in the same cycle.
    logic       notice_drop;
    logic       notice_put;
    logic [1:0] notice_bank;
    logic       notice_send;

    assign notice_drop = (notice_core > 6'd47);
    assign notice_put = ~notice_kind[1];
    assign notice_bank = notice_key[1:0];
    assign notice_send = notice_valid & ~notice_drop & notice_put & credit_ready[notice_bank]
        & ~result_allocate[notice_bank];
    assign notice_apply = notice_valid & ~notice_drop & ~notice_put;
    assign notice_take = notice_send | notice_apply | (notice_valid & notice_drop);

    // DISPATCH REGISTERS
    for (genvar b = 0; b < 4; b++) begin : g_dispatch
        logic notice_here;
        logic gated_clk;

        assign notice_here = notice_send & (notice_bank == 2'(b));
        assign bank_send[b] = result_allocate[b] | notice_here;

        dir_clock_gate u_gate (
            .clk         (clk),
            .enable      (bank_send[b]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        logic [2:0]  kind;
        logic [5:0]  core;
        logic [4:0]  entry;
        logic [7:0]  set;
        logic [29:0] tag;

        always_ff @(posedge gated_clk) begin
            if (result_allocate[b]) begin
                kind <= {1'b0, candidate_opcode};
                core <= candidate_core;
                entry <= free_index;
                set <= candidate_key[9:2];
                tag <= candidate_key[39:10];
            end else begin
                kind <= {1'b0, notice_kind} + 3'd3;
                core <= notice_core;
                entry <= 5'd0;
                set <= notice_key[9:2];
                tag <= notice_key[39:10];
            end
        end

        assign lookup_kind[b] = kind;
        assign lookup_core[b] = core;
        assign lookup_entry[b] = entry;
        assign lookup_set[b] = set;
        assign lookup_tag[b] = tag;

        always_ff @(posedge clk) begin
            if (rst) begin
                lookup_valid[b] <= 1'b0;
            end else begin
                lookup_valid[b] <= bank_send[b];
            end
        end
    end

endmodule
