// Request and notice input buffers: notices kept in mesh order, requests taken in any order that their sets allow.
module dir_slice_input (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        link_up,

    input  logic        req_valid,
    input  logic [57:0] req_data,
    input  logic        evict_valid,
    input  logic [47:0] evict_data,

    // Request for the next cycle's decision: the oldest stored one that may go, else the arrival
    input  logic        replay_pick,  // the replay queue's head is compared instead
    output logic        pick_valid,
    output logic [7:0]  next_place,  // next candidate's place, one-hot, the arrival's new place included
    output logic [2:0]  pick_opcode,
    output logic [5:0]  pick_core,
    output logic [8:0]  pick_transaction,
    output logic [39:0] pick_key,  // {tag, set, bank}
    output logic        pick_clear,  // nothing older of its set left after this edge
    output logic        pick_pass,  // only requests for other lines that wait for room are older in its set
    input  logic [7:0]  candidate_place,  // request decided in this cycle, one-hot
    input  logic        candidate_blocked,  // it waits for an older request or notice of its set
    input  logic        request_take,
    input  logic        entry_refused,  // the candidate stays for want of a free table entry
    input  logic        replay_refused,  // the candidate stays for want of a replay queue place
    input  logic        entry_free,
    input  logic        replay_space,
    output logic        buffer_full,  // every place holds a request
    input  logic [3:0]  room,  // banks predicted to take a request two cycles on

    // Lines in the bank pipelines
    output logic [9:0]  arrival_key,  // {set, bank}
    input  logic        arrival_line_wait,  // the arrival's line stays in a bank pipeline
    input  logic [4:0]  arrival_entry,
    input  logic        allocate,  // the candidate is sent at this edge
    input  logic [4:0]  allocate_entry,
    input  logic [3:0]      result_valid,
    input  logic [3:0][4:0] result_entry,

    output logic        notice_valid,
    output logic [1:0]  notice_kind,
    output logic [5:0]  notice_core,
    output logic [39:0] notice_key,
    input  logic        notice_take
);

    // CHECK ENABLE
    // The assertions wait for a reset of four cycles, because every register is arbitrary until then and the
    // reset synchronizer's own two stages can show a short pulse. The counter and flag feed only assertions, so
    // synthesis removes them.
    logic [1:0] reset_length = 2'd0;
    logic       checking = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst) begin
            reset_length <= 2'd0;
        end else if (reset_length != 2'd3) begin
            reset_length <= reset_length + 2'd1;
        end
        if (reset_length == 2'd3) begin
            checking <= 1'b1;
        end
    end

    localparam int PLACES = 8;
    localparam int NOTICE_PLACES = 7;

    typedef struct packed {
        logic [2:0]  opcode;
        logic [5:0]  core;
        logic [8:0]  transaction;
        logic [39:0] key;
    } request_t;

    typedef struct packed {
        logic [1:0]  kind;
        logic [5:0]  core;
        logic [39:0] key;
    } notice_t;

    // PORT REGISTERS
    logic        req_port_valid;
    logic [57:0] req_port_data;
    logic        evict_port_valid;
    logic [47:0] evict_port_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            req_port_valid <= 1'b0;
            evict_port_valid <= 1'b0;
        end else begin
            req_port_valid <= req_valid;
            evict_port_valid <= evict_valid;
        end
    end

    always_ff @(posedge clk) begin
        req_port_data <= req_data;
        evict_port_data <= evict_data;
    end

    // BANK AND SET HASH
    logic     req_arrival;
    logic     evict_arrival;
    request_t req_port;
    notice_t  evict_port;

    assign req_arrival = req_port_valid & link_up;
    assign evict_arrival = evict_port_valid & link_up;

    assign req_port.opcode = req_port_data[2:0];
    assign req_port.core = req_port_data[8:3];
    assign req_port.transaction = req_port_data[17:9];
    assign req_port.key[39:10] = req_port_data[57:28];
    assign req_port.key[9:2] = req_port_data[27:20] ^ req_port_data[37:30];
    assign req_port.key[1:0] = req_port_data[19:18] ^ req_port_data[29:28];

    assign evict_port.kind = evict_port_data[1:0];
    assign evict_port.core = evict_port_data[7:2];
    assign evict_port.key[39:10] = evict_port_data[47:18];
    assign evict_port.key[9:2] = evict_port_data[17:10] ^ evict_port_data[27:20];
    assign evict_port.key[1:0] = evict_port_data[9:8] ^ evict_port_data[19:18];

    // NOTICE BUFFER STATE
    // A head register in front of seven places used in a ring. An arrival goes to the head when that is free,
    // else to the ring, so every place is written from the port alone.
    logic       notice_head_valid;
    notice_t    notice_head;
    logic [6:0] notice_used;
    notice_t    notice_place [NOTICE_PLACES];
    logic [2:0] notice_read;
    logic [2:0] notice_write;
    logic       notice_leave;  // a stored notice leaves at this edge

    function automatic logic [2:0] next_notice_place(input logic [2:0] place);
        return (place == 3'(NOTICE_PLACES - 1)) ? 3'd0 : place + 3'd1;
    endfunction

    assign notice_leave = notice_take & notice_head_valid;

    // REQUEST BUFFER STATE
    // Eight places, each written from the port alone and read in any order. Every pair of places keeps which
    // of the two is older and whether the two are for one set.
    logic [7:0] request_valid;
    request_t   request_place [PLACES];
    logic [7:0] older [PLACES];  // older[i][j]: place i holds the older request of the two
    logic [7:0] same_set [PLACES];
    logic [7:0] same_line [PLACES];
    logic [7:0] line_wait;  // its line is in a bank pipeline
    logic [7:0] entry_wait;  // refused for want of a free table entry
    logic [7:0] replay_wait;  // refused for want of a replay queue place
    logic [4:0] line_entry [PLACES];  // table entry that holds the line there
    logic [3:0] notice_wait [PLACES];  // stored notices up to the last one of its set
    logic       ready_any;  // a request may be decided two cycles on
    logic       waiting_any;  // one would be, but for its bank's room or its decision in the next cycle
    logic [7:0] oldest_ready;  // one-hot
    logic [7:0] oldest_either;  // the oldest ready one, else the oldest waiting one
    logic [7:0] behind_next;  // waits only for the request decided in this cycle
    logic [7:0] passing;  // the older requests of its set that are left all wait for room, none for its line

    // ARRIVAL PLACE
    // The mesh holds one credit for each place, so a place is free whenever a request arrives.
    logic [7:0] free;
    logic [7:0] write_place;
    logic [7:0] request_write;
    logic [7:0] request_leave;
    logic [7:0] valid_next;

    assign free = ~request_valid;
    assign write_place = free & (~free + 8'd1);
    assign request_write = {8{req_arrival}} & write_place;
    assign request_leave = {8{request_take}} & candidate_place;
    assign valid_next = request_write | (request_valid & ~request_leave);

    // ARRIVAL COMPARE
    // Against the stored requests for the pairs, and against the stored notices for the notices that it waits
    // for. The last notice of its set is found by its position in the notice ring, counted from the head.
    logic [7:0] arrival_same;
    logic [7:0] arrival_line;
    logic       head_match;
    logic [6:0] ring_match;
    logic [6:0] ring_order;  // ring_match from the oldest ring place on
    logic [3:0] arrival_wait;
    logic [3:0] arrival_wait_next;

    for (genvar i = 0; i < PLACES; i++) begin : g_arrival_same
        assign arrival_same[i] = (request_place[i].key[9:0] == req_port.key[9:0]);
        assign arrival_line[i] = arrival_same[i] & (request_place[i].key[39:10] == req_port.key[39:10]);
    end

    assign arrival_key = req_port.key[9:0];

    assign head_match = notice_head_valid & (notice_head.key[9:0] == req_port.key[9:0]);

    for (genvar i = 0; i < NOTICE_PLACES; i++) begin : g_ring_match
        assign ring_match[i] = notice_used[i] & (notice_place[i].key[9:0] == req_port.key[9:0]);
    end

    always_comb begin
        ring_order = 7'd0;
        for (int k = 0; k < NOTICE_PLACES; k++) begin
            for (int i = 0; i < NOTICE_PLACES; i++) begin
                if ((int'(notice_read) + k) % NOTICE_PLACES == i) begin
                    ring_order[k] = ring_match[i];
                end
            end
        end
    end

    always_comb begin
        arrival_wait = {3'd0, head_match};
        for (int k = 0; k < NOTICE_PLACES; k++) begin
            if (ring_order[k]) begin
                arrival_wait = 4'(k + 2);
            end
        end
    end

    assign arrival_wait_next = arrival_wait - {3'd0, notice_leave & (arrival_wait != 4'd0)};

    // PICK
    // The oldest ready request, else the arrival, else the oldest waiting one, which can be the request decided
    // in this cycle. An arrival of a set that waits behind stored requests is picked to no use, so after a
    // blocked candidate the waiting request goes before the arrival. The oldest requests were found at the last
    // edge, so the pick, and the in-flight compare behind it, start from flip-flops.
    logic       arrival_first;
    logic       stored_pick;
    logic       arrival_pick;
    logic [7:0] stored_select;
    logic       stored_behind;
    logic       stored_passing;
    logic       stored_clear;
    logic       arrival_clear;
    request_t   pick;

    assign arrival_first = req_arrival & ~(candidate_blocked & waiting_any);
    assign stored_pick = ready_any | (~arrival_first & waiting_any);
    assign arrival_pick = ~ready_any & arrival_first;
    assign stored_select = arrival_first ? oldest_ready : oldest_either;
    assign pick_valid = stored_pick | req_arrival;

    always_comb begin
        pick = arrival_pick ? req_port : '0;
        for (int i = 0; i < PLACES; i++) begin
            pick = pick | ({$bits(request_t){stored_select[i]}} & request_place[i]);
        end
    end

    assign next_place = {8{~replay_pick}} & (stored_select | ({8{arrival_pick}} & request_write));

    assign pick_opcode = pick.opcode;
    assign pick_core = pick.core;
    assign pick_transaction = pick.transaction;
    assign pick_key = pick.key;

    // A ready pick has no older request of its set left unless the current one stays or it passes requests
    // that wait for room, a waiting pick none at all. The arrival waits for every stored request of its set
    // that stays and for the notices of its set.
    assign stored_behind = ((stored_select & behind_next) != 8'd0) & ~request_take;
    assign stored_passing = ((stored_select & passing) != 8'd0);
    assign stored_clear = ~stored_behind & ~stored_passing;
    assign arrival_clear = ((arrival_same & request_valid & ~request_leave) == 8'd0) & (arrival_wait_next == 4'd0);
    assign pick_clear = stored_pick ? stored_clear : arrival_clear;
    assign pick_pass = stored_pick & ~stored_behind & stored_passing;

    // LINE WAIT
    // A request whose line is in a bank pipeline is held back until the bank's result for that table entry,
    // so that it is decided once. The entry is found by the arrival compare, or is the one taken by an older
    // request for the line that is sent from the buffer. An older request for the line that is decided in this
    // cycle or the next holds it back too, since its entry is not known yet.
    logic       arrival_follow;  // the arrival's line is sent from the buffer at this edge
    logic [7:0] released;
    logic [7:0] line_hold;
    logic [7:0] line_wait_next;

    assign arrival_follow = allocate & ((arrival_line & candidate_place) != 8'd0);

    for (genvar i = 0; i < PLACES; i++) begin : g_line
        logic [3:0] result_hit;
        logic [7:0] line_ahead;  // older requests for its line
        logic       follow;  // an older request for its line is sent at this edge

        for (genvar b = 0; b < 4; b++) begin : g_result
            assign result_hit[b] = result_valid[b] & (result_entry[b] == line_entry[i]);
        end

        for (genvar j = 0; j < PLACES; j++) begin : g_ahead
            assign line_ahead[j] = request_valid[j]
                & (request_write[i] ? arrival_line[j] : (same_line[i][j] & older[j][i]));
        end

        assign released[i] = (result_hit != 4'd0);
        assign follow = allocate & ((same_line[i] & candidate_place) != 8'd0);
        assign line_hold[i] = (~request_write[i] & line_wait[i] & ~released[i])
            | ((line_ahead & (next_place | candidate_place)) != 8'd0);
        assign line_wait_next[i] = request_write[i] ? (arrival_line_wait | arrival_follow)
            : ((line_wait[i] & ~released[i]) | follow);

        always_ff @(posedge clk) begin
            if (rst) begin
                line_wait[i] <= 1'b0;
            end else begin
                line_wait[i] <= line_wait_next[i];
            end
        end

        always_ff @(posedge clk) begin
            if (request_write[i] & ~arrival_follow) begin
                line_entry[i] <= arrival_entry;
            end else if (request_write[i] | follow) begin
                line_entry[i] <= allocate_entry;
            end
        end
    end

    // TABLE AND REPLAY ROOM
    // A request refused for want of a table entry or a replay queue place is left out of the pick until one is
    // free, like a request whose bank has no room, so that the others are decided in the meantime.
    //
    // The requests behind a marked one for its own line are never ready either, so with the marked ones they can
    // take every place. A full buffer in which nothing can be picked while the table is full therefore drops the
    // marks, and the marked requests are decided again, which answers them Retry.
    logic       buffer_stalled;
    logic [7:0] room_wait_next;

    assign buffer_full = (request_valid == 8'hff);
    assign buffer_stalled = buffer_full & ~entry_free & ~ready_any & ~waiting_any & (candidate_place == 8'd0);

    for (genvar i = 0; i < PLACES; i++) begin : g_room_wait
        logic entry_wait_next;
        logic replay_wait_next;

        assign entry_wait_next = ~request_write[i]
            & ((entry_wait[i] & ~entry_free & ~buffer_stalled) | (entry_refused & candidate_place[i]));
        assign replay_wait_next = ~request_write[i]
            & ((replay_wait[i] & ~replay_space & ~buffer_stalled) | (replay_refused & candidate_place[i]));
        assign room_wait_next[i] = entry_wait_next | replay_wait_next;

        always_ff @(posedge clk) begin
            if (rst) begin
                entry_wait[i] <= 1'b0;
                replay_wait[i] <= 1'b0;
            end else begin
                entry_wait[i] <= entry_wait_next;
                replay_wait[i] <= replay_wait_next;
            end
        end
    end

    // READINESS FOR THE NEXT CYCLE
    // A request is ready when it is stored and not decided in the next cycle, no stored notice of its set was
    // there before it, and every older request of its set is gone, is decided in the next cycle, which then
    // leaves it as the pick's only blocker, or waits for room and is for another line. Its bank must be
    // predicted to have room, the table and the replay queue must not have refused it since they last had
    // room, and its line must not be held. A request that is ready but for its bank's room or for its own
    // decision in the next cycle, with no older request of its set at all, waits.
    //
    // A request that passes older requests of its set may only be answered Retry. A busy line stays busy
    // whatever the requests for other lines do, so Retry is also the answer that it would get in order.
    logic [7:0] ahead_next [PLACES];  // older requests of its set that stay after this edge
    logic [7:0] older_next [PLACES];
    logic [3:0] wait_next [PLACES];
    logic [7:0] ready_next;
    logic [7:0] waiting_next;

    for (genvar i = 0; i < PLACES; i++) begin : g_ready
        logic [1:0] bank;
        logic [7:0] passable;  // older requests of its set that it may pass

        for (genvar j = 0; j < PLACES; j++) begin : g_pair
            if (i == j) begin : g_self
                assign ahead_next[i][j] = 1'b0;
                assign older_next[i][j] = 1'b0;
                assign passable[j] = 1'b0;
            end else begin : g_other
                assign ahead_next[i][j] = valid_next[j] & ~request_write[j]
                    & (request_write[i] ? arrival_same[j] : (same_set[i][j] & older[j][i]));
                assign older_next[i][j] = request_write[j] | (~request_write[i] & older[i][j]);
                assign passable[j] = room_wait_next[j] & ~(request_write[i] ? arrival_line[j] : same_line[i][j]);
            end
        end

        assign wait_next[i] = request_write[i] ? arrival_wait_next
            : notice_wait[i] - {3'd0, notice_leave & (notice_wait[i] != 4'd0)};
        assign bank = request_write[i] ? req_port.key[1:0] : request_place[i].key[1:0];

        assign ready_next[i] = valid_next[i] & ~next_place[i] & (wait_next[i] == 4'd0)
            & ((ahead_next[i] & ~next_place & ~passable) == 8'd0) & ~line_hold[i] & ~room_wait_next[i] & room[bank];
        assign waiting_next[i] = valid_next[i] & (wait_next[i] == 4'd0) & (ahead_next[i] == 8'd0) & ~line_hold[i]
            & ~room_wait_next[i];

        always_ff @(posedge clk) begin
            if (rst) begin
                behind_next[i] <= 1'b0;
                passing[i] <= 1'b0;
            end else begin
                behind_next[i] <= valid_next[i] & ((ahead_next[i] & next_place) != 8'd0);
                passing[i] <= valid_next[i] & ((ahead_next[i] & ~next_place & passable) != 8'd0);
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                notice_wait[i] <= 4'd0;
            end else begin
                notice_wait[i] <= wait_next[i];
            end
        end
    end

    // Oldest of each kind, for the next cycle's pick
    logic [7:0] oldest_ready_next;
    logic [7:0] oldest_waiting_next;

    for (genvar i = 0; i < PLACES; i++) begin : g_oldest
        logic [7:0] ready_older;
        logic [7:0] waiting_older;

        for (genvar j = 0; j < PLACES; j++) begin : g_older
            assign ready_older[j] = ready_next[j] & older_next[j][i];
            assign waiting_older[j] = waiting_next[j] & older_next[j][i];
        end

        assign oldest_ready_next[i] = ready_next[i] & (ready_older == 8'd0);
        assign oldest_waiting_next[i] = waiting_next[i] & (waiting_older == 8'd0);
    end

    // The arrival compare ends late in the cycle, so it is left out of the readiness above and struck out
    // here, close to the registers. The arrival is the youngest request, so it is the oldest of a kind only
    // when it is the only one of that kind.
    logic [7:0] arrival_held;
    logic       ready_kept;
    logic       waiting_kept;

    assign arrival_held = {8{arrival_line_wait}} & request_write;
    assign ready_kept = ((ready_next & ~request_write) != 8'd0)
        | (((ready_next & request_write) != 8'd0) & ~arrival_line_wait);
    assign waiting_kept = ((waiting_next & ~request_write) != 8'd0)
        | (((waiting_next & request_write) != 8'd0) & ~arrival_line_wait);

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_any <= 1'b0;
            waiting_any <= 1'b0;
            oldest_ready <= 8'd0;
            oldest_either <= 8'd0;
        end else begin
            ready_any <= ready_kept;
            waiting_any <= waiting_kept;
            oldest_ready <= oldest_ready_next & ~arrival_held;
            oldest_either <= (ready_kept ? oldest_ready_next : oldest_waiting_next) & ~arrival_held;
        end
    end

    // REQUEST BUFFER UPDATE
    for (genvar i = 0; i < PLACES; i++) begin : g_request_place
        logic     gated_clk;
        request_t stored;

        dir_clock_gate u_gate (
            .clk         (clk),
            .enable      (request_write[i]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= req_port;
        end

        assign request_place[i] = stored;
    end

    // Pair state, one register a pair, rewritten when either place takes an arrival
    for (genvar i = 0; i < PLACES; i++) begin : g_pair_row
        assign older[i][i] = 1'b0;
        assign same_set[i][i] = 1'b0;
        assign same_line[i][i] = 1'b0;

        for (genvar j = i + 1; j < PLACES; j++) begin : g_pair_column
            logic first_older;
            logic pair_same;
            logic pair_line;

            always_ff @(posedge clk) begin
                if (request_write[i] | request_write[j]) begin
                    first_older <= request_write[j];
                    pair_same <= request_write[i] ? arrival_same[j] : arrival_same[i];
                    pair_line <= request_write[i] ? arrival_line[j] : arrival_line[i];
                end
            end

            assign older[i][j] = first_older;
            assign older[j][i] = ~first_older;
            assign same_set[i][j] = pair_same;
            assign same_set[j][i] = pair_same;
            assign same_line[i][j] = pair_line;
            assign same_line[j][i] = pair_line;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            request_valid <= 8'd0;
        end else begin
            request_valid <= valid_next;
            assert (!checking || (!(req_arrival & (request_valid == 8'hff))))
                else $error("request buffer overflow");
            assert (!checking || (!(request_take & ((candidate_place & request_valid) == 8'd0))))
                else $error("request taken from an empty place");
        end
    end

    // NOTICE CANDIDATE
    assign notice_kind = notice_head_valid ? notice_head.kind : evict_port.kind;
    assign notice_core = notice_head_valid ? notice_head.core : evict_port.core;
    assign notice_key = notice_head_valid ? notice_head.key : evict_port.key;
    assign notice_valid = notice_head_valid | evict_arrival;

    // NOTICE BUFFER UPDATE
    logic notice_refill;
    logic notice_head_load;
    logic notice_store;

    assign notice_refill = notice_take & notice_head_valid & (notice_used != 7'd0);
    assign notice_head_load = notice_refill | (evict_arrival & (notice_head_valid ? notice_take : ~notice_take));
    assign notice_store = evict_arrival & notice_head_valid & ((notice_used != 7'd0) | ~notice_take);

    for (genvar i = 0; i < NOTICE_PLACES; i++) begin : g_notice_place
        logic    gated_clk;
        notice_t stored;

        dir_clock_gate u_gate (
            .clk         (clk),
            .enable      (notice_store & (notice_write == 3'(i))),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= evict_port;
        end

        assign notice_place[i] = stored;
    end

    logic notice_head_clk;

    dir_clock_gate u_notice_head_gate (
        .clk         (clk),
        .enable      (notice_head_load),
        .test_enable (scan_en),
        .gated_clk   (notice_head_clk)
    );

    always_ff @(posedge notice_head_clk) begin
        notice_head <= notice_refill ? notice_place[notice_read] : evict_port;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            notice_head_valid <= 1'b0;
            notice_used <= 7'd0;
            notice_read <= 3'd0;
            notice_write <= 3'd0;
        end else begin
            notice_head_valid <= notice_head_load | (notice_head_valid & ~notice_take);
            notice_used <= (notice_used & ~({6'd0, notice_refill} << notice_read))
                | ({6'd0, notice_store} << notice_write);
            if (notice_refill) begin
                notice_read <= next_notice_place(notice_read);
            end
            if (notice_store) begin
                notice_write <= next_notice_place(notice_write);
            end
            assert (!checking || (!(notice_store & notice_used[notice_write])))
                else $error("notice buffer overflow");
        end
    end

endmodule
