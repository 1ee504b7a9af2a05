// Dispatch of requests and notices to the banks, with the in-flight check of each request.
module dir_slice_dispatch (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // Request buffer
    output logic             next_replay,  // the replay queue's head is compared
    input  logic             pick_valid,
    input  logic [7:0]       next_place,
    input  logic [2:0]       pick_opcode,
    input  logic [5:0]       pick_core,
    input  logic [8:0]       pick_transaction,
    input  logic [39:0]      pick_key,
    input  logic             pick_clear,
    input  logic             pick_pass,
    output logic [7:0]       candidate_place,
    output logic             candidate_blocked,
    output logic             request_take,
    output logic             entry_refused,  // the candidate stays for want of a free table entry
    output logic             replay_refused,  // the candidate stays for want of a replay queue place
    input  logic             buffer_full,
    output logic [3:0]       room,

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
    input  logic [3:0]       result_space_next,  // a place free after this edge
    input  logic [3:0]       result_pair_next,  // two places free after this edge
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
    logic [3:0][2:0] credit_next;
    logic [3:0]      credit_ready;
    logic [3:0]      bank_send;

    for (genvar b = 0; b < 4; b++) begin : g_credit
        assign credit_ready[b] = (bank_credit[b] != 3'd0);
        assign credit_next[b] = bank_credit[b] - {2'd0, bank_send[b]} + {2'd0, lookup_credit[b]};

        always_ff @(posedge clk) begin
            if (rst) begin
                bank_credit[b] <= 3'd4;
            end else begin
                bank_credit[b] <= credit_next[b];
            end
        end
    end

    // CANDIDATE
    // The request decided in a cycle was picked and compared against the in-flight table and the replay queue
    // in the cycle before, and is held in registers, so that the decision starts from flip-flops. It is the
    // replay queue's head or a request of the request buffer, which stays in its place until it is decided.
    logic       candidate_present;
    logic       candidate_replay;
    logic       candidate_clear;  // no older request or notice of its set waits
    logic       candidate_pass;  // it passes older requests of its set that wait for room
    logic       candidate_queued;  // its line waits in the replay queue
    logic       candidate_reserved;
    logic       candidate_valid;
    logic       candidate_passing;
    logic [1:0] candidate_bank;
    logic [3:0] bank_ready;

    assign bank_ready = credit_ready & result_space;
    assign candidate_bank = candidate_key[1:0];
    assign candidate_valid = candidate_present & candidate_clear & ~probe_void;
    assign candidate_passing = candidate_present & candidate_pass & ~probe_void;
    assign candidate_blocked = candidate_present & ~candidate_clear & ~candidate_pass;

    // REQUEST DECISION
    // A request for a busy line is answered Retry with no table entry, result place or bank port. While an earlier
    // request for its line is in a bank pipeline or the replay queue, it waits behind that one even on a busy line,
    // so that requests for one line are answered in the order of acceptance. A request that passes older requests
    // of its set is answered Retry or stays.
    //
    // A request that finds no free table entry or no replay queue place stays and is not picked again until one is
    // free, so that the requests behind it are decided meanwhile. Those bound for a Retry need neither, and their
    // Retries are what lets the cores send the notices that free the busy entries. A request that passed and is not
    // answered Retry waits for a table entry too. While the table has no free entry and every buffer place is
    // taken, a request that would stay is answered Retry instead, because waiting requests in all eight places would
    // keep out the requests whose Retries the cores wait for.
    logic       resources;
    logic       line_wait;
    logic       retry_bound;
    logic       entry_stay;  // it would wait for a table entry
    logic       replay_stay;  // it would wait for a replay queue place
    logic       no_room;
    logic       retry;
    logic       send;

    assign resources = bank_ready[candidate_bank] & free_valid;
    assign line_wait = probe_wait | (~candidate_replay & candidate_queued);
    assign retry_bound = candidate_reserved | (probe_busy & ~line_wait);
    assign entry_stay = ~candidate_replay
        & ((candidate_valid & ~candidate_reserved & ~probe_busy & ~line_wait & ~free_valid)
        | (candidate_passing & ~retry_bound));
    assign replay_stay = ~candidate_replay & candidate_valid & ~candidate_reserved & line_wait & replay_full;
    assign no_room = buffer_full & ~free_valid;
    assign retry = (((candidate_valid | candidate_passing) & retry_bound) | (no_room & (entry_stay | replay_stay)))
        & retry_space;
    assign send = candidate_valid & ~candidate_reserved & ~probe_busy & ~line_wait & resources;

    assign retry_push = retry;
    assign replay_push = ~candidate_replay & candidate_valid & ~candidate_reserved & line_wait & ~replay_full;
    assign replay_rewait = candidate_replay & candidate_valid & probe_wait;
    assign replay_pop = candidate_replay & (retry | send);
    assign request_take = ~candidate_replay & (retry | send | replay_push);
    assign allocate = send;

    // The replay head that finds no free table entry does not take the pick until one is free.
    logic head_refused;
    logic head_stalled;  // the replay head waits for a free table entry

    assign entry_refused = entry_stay & ~no_room;
    assign replay_refused = replay_stay & ~no_room;
    assign head_refused = candidate_replay & candidate_valid & ~probe_busy & ~probe_wait & ~free_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            head_stalled <= 1'b0;
        end else begin
            head_stalled <= head_refused | (head_stalled & ~free_valid);
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_allocate
        assign result_allocate[b] = send & (candidate_bank == 2'(b));
    end

    // NEXT CANDIDATE
    // Picked as if this cycle's candidate leaves: a ready replay head first, unless it waits for a table entry,
    // else the request buffer's pick. A void compare of the replay head is made again at once. A void request
    // stays in the buffer for a later pick, which keeps the candidate's own registers off the compare. The buffer
    // picks this cycle's candidate again only when nothing else is ready, and that pick is dropped at the edge if
    // the candidate leaves.
    logic next_pick;
    logic next_present;
    logic next_reserved;
    logic repick;  // the pick is this cycle's candidate
    logic same_line;

    assign next_replay = (replay_ready & ~head_stalled & ~candidate_replay)
        | (probe_void & candidate_present & candidate_replay);
    assign next_pick = ~next_replay & pick_valid;
    assign next_present = next_replay | next_pick;
    assign next_reserved = (pick_opcode > 3'd2) | (pick_core > 6'd47);
    assign repick = next_pick & ((next_place & candidate_place) != 8'd0);

    assign probe_key = next_replay ? replay_key : pick_key;

    // A line sent or put in the replay queue in this cycle is seen by the next candidate of the same line.
    assign same_line = (probe_key == candidate_key);
    assign allocate_probed = send & same_line;

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate_present <= 1'b0;
            candidate_replay <= 1'b0;
            candidate_place <= 8'd0;
            candidate_clear <= 1'b0;
            candidate_pass <= 1'b0;
            candidate_reserved <= 1'b0;
            candidate_queued <= 1'b0;
        end else begin
            candidate_present <= next_present & ~(repick & request_take);
            candidate_replay <= next_replay;
            candidate_place <= next_place;
            candidate_clear <= next_replay | pick_clear;
            candidate_pass <= next_pick & pick_pass;
            candidate_reserved <= next_pick & next_reserved;
            candidate_queued <= replay_queued | (replay_push & same_line);
        end
    end

    logic candidate_clk;

    dir_clock_gate u_candidate_gate (
        .clk         (clk),
        .enable      (next_replay | next_pick),
        .test_enable (scan_en),
        .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
        if (next_replay) begin
            candidate_key <= replay_key;
            candidate_core <= replay_core;
            candidate_transaction <= replay_transaction;
            candidate_opcode <= replay_opcode;
        end else begin
            candidate_key <= pick_key;
            candidate_core <= pick_core;
            candidate_transaction <= pick_transaction;
            candidate_opcode <= pick_opcode[1:0];
        end
    end

    // BANK ROOM
    // Whether each bank can take a request in the cycle after next, the next candidate's taken into account.
    // Requests of a bank without room are not picked, so that others can use the decision.
    logic [3:0] next_bank;

    for (genvar b = 0; b < 4; b++) begin : g_room
        logic credit_one;
        logic credit_two;

        assign next_bank[b] = next_present & (probe_key[1:0] == 2'(b));
        assign credit_one = (credit_next[b] != 3'd0);
        assign credit_two = (credit_next[b] > 3'd1);
        assign room[b] = (credit_two | (credit_one & ~next_bank[b]))
            & (result_pair_next[b] | (result_space_next[b] & ~next_bank[b]));
    end

    // NOTICE DECISION
    // Notices from cores 48 to 63 are dropped, DownDone and BackInvAck stay at the top. A PutS or PutX gives way
    // to a request that is dispatched to its bank in the same cycle, and leaves the bank's last credit to the
    // request picked for that bank in this cycle. Otherwise a run of notices for one bank takes each credit as it
    // comes back, and the request that the room prediction picked for it is refused every time.
    logic       notice_drop;
    logic       notice_put;
    logic [1:0] notice_bank;
    logic       notice_yield;
    logic       notice_send;

    assign notice_drop = (notice_core > 6'd47);
    assign notice_put = ~notice_kind[1];
    assign notice_bank = notice_key[1:0];
    assign notice_yield = next_bank[notice_bank] & (bank_credit[notice_bank] == 3'd1);
    assign notice_send = notice_valid & ~notice_drop & notice_put & credit_ready[notice_bank]
        & ~result_allocate[notice_bank] & ~notice_yield;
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
