// Result queue of one bank, with places reserved at dispatch and filled in lookup order.
module dir_slice_result_queue #(
    parameter int DEPTH = 8
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         allocate,
    input  logic [5:0]   allocate_core,
    input  logic [8:0]   allocate_transaction,
    input  logic [4:0]   allocate_entry,
    input  logic [31:0]  allocate_select,  // allocate_entry, one-hot
    output logic         space,
    output logic         space_next,  // a place free after this edge
    output logic         pair_next,  // two places free after this edge

    input  logic         result_valid,
    input  logic [1:0]   result_resp_op,
    input  logic [5:0]   result_acks,
    input  logic         result_owner_valid,
    input  logic [5:0]   result_owner,
    input  logic         result_snoop_valid,
    input  logic [2:0]   result_snoop_op,
    input  logic [47:0]  result_snoop_targets,
    input  logic [5:0]   result_snoop_requester,
    input  logic         result_victim,

    output logic         resp_valid,
    output logic [31:0]  resp_message,
    input  logic         resp_grant,

    output logic         snoop_valid,
    output logic [2:0]   snoop_op,
    output logic [47:0]  snoop_targets,
    output logic [5:0]   snoop_requester,
    output logic [31:0]  snoop_select,  // table entry that holds the line, one-hot
    output logic         snoop_victim,  // victim tag still only on the bank's pins
    input  logic         snoop_grant,

    output logic         pop,
    output logic [4:0]   pop_entry,

    output logic [3:0]   head,
    output logic [3:0]   fill_mark  // position after the last result filled, this edge included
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

    typedef struct packed {
        logic [1:0]  resp_op;
        logic        owner_valid;
        logic [5:0]  owner_or_acks;
        logic        snoop_valid;
        logic [2:0]  snoop_op;
        logic [47:0] snoop_targets;
    } result_t;

    typedef struct packed {
        logic [5:0] core;
        logic [8:0] transaction;
        logic [4:0] table_entry;
        result_t    result;
    } place_t;

    // Positions are {wrap, place}; the place counts modulo DEPTH
    function automatic logic [3:0] step(input logic [3:0] position, input logic advance);
        logic [3:0] next;
        next = position;
        if (advance) begin
            if (position[2:0] == 3'(DEPTH - 1)) begin
                next = {~position[3], 3'd0};
            end else begin
                next = {position[3], position[2:0] + 3'd1};
            end
        end
        return next;
    endfunction

    function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] select, input logic advance);
        return advance ? {select[DEPTH-2:0], select[DEPTH-1]} : select;
    endfunction

    // Places are read by an AND-OR of one-hot selects taken from flip-flops. A mux tree on the pointer maps to
    // about three cells a level, because the flip-flops have only an inverted output.
    function automatic place_t read_place(input place_t [DEPTH-1:0] places, input logic [DEPTH-1:0] select);
        place_t value;
        value = '0;
        for (int i = 0; i < DEPTH; i++) begin
            value = value | (places[i] & {$bits(place_t){select[i]}});
        end
        return value;
    endfunction

    // STORAGE
    place_t [DEPTH-1:0] entry;

    // POINTERS
    // Responses and snoops leave in order, and the head pops once both have passed it.
    logic [3:0] alloc_pointer;
    logic [3:0] fill_pointer;
    logic [3:0] resp_pointer;
    logic [3:0] snoop_pointer;
    logic [3:0] head_pointer;
    logic [DEPTH-1:0] resp_place;  // resp_pointer, one-hot
    logic [DEPTH-1:0] snoop_place;  // snoop_pointer, one-hot
    logic [DEPTH-1:0] head_place;  // head_pointer, one-hot
    place_t     head_entry;
    logic       snoop_skip;
    logic       snoop_advance;
    logic [3:0] alloc_following;
    logic [3:0] fill_next;
    logic [3:0] head_next;

    assign pop = (head_pointer != resp_pointer) & (head_pointer != snoop_pointer);
    assign head_entry = read_place(entry, head_place);
    assign pop_entry = head_entry.table_entry;
    assign head = head_pointer;
    assign fill_mark = step(fill_pointer, result_valid);
    assign snoop_advance = snoop_grant | snoop_skip;
    assign alloc_following = step(alloc_pointer, 1'b1);
    assign fill_next = step(fill_pointer, result_valid);
    assign head_next = step(head_pointer, pop);

    always_ff @(posedge clk) begin
        if (rst) begin
            alloc_pointer <= 4'd0;
            fill_pointer <= 4'd0;
            resp_pointer <= 4'd0;
            snoop_pointer <= 4'd0;
            head_pointer <= 4'd0;
            resp_place <= DEPTH'(1);
            snoop_place <= DEPTH'(1);
            head_place <= DEPTH'(1);
        end else begin
            alloc_pointer <= step(alloc_pointer, allocate);
            fill_pointer <= step(fill_pointer, result_valid);
            resp_pointer <= step(resp_pointer, resp_grant);
            snoop_pointer <= step(snoop_pointer, snoop_advance);
            head_pointer <= step(head_pointer, pop);
            resp_place <= rotate(resp_place, resp_grant);
            snoop_place <= rotate(snoop_place, snoop_advance);
            head_place <= rotate(head_place, pop);
            assert (!checking || (!(result_valid & (fill_pointer == alloc_pointer))))
                else $error("bank result without a reserved place");
            assert (!checking || (resp_place == DEPTH'(1) << resp_pointer[2:0]))
                else $error("response place out of step");
            assert (!checking || (snoop_place == DEPTH'(1) << snoop_pointer[2:0]))
                else $error("snoop place out of step");
            assert (!checking || (head_place == DEPTH'(1) << head_pointer[2:0]))
                else $error("head place out of step");
        end
    end

    // ENTRY WRITES
    // A response with an owner has no acks, because the bank counts acks only for a line in S, so one field holds
    // either.
    logic [5:0] result_owner_or_acks;

    assign result_owner_or_acks = result_owner_valid ? result_owner : result_acks;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic allocate_here;
        logic fill_here;
        logic request_clk;
        logic result_clk;

        assign allocate_here = allocate & (alloc_pointer[2:0] == 3'(i));
        assign fill_here = result_valid & (fill_pointer[2:0] == 3'(i));

        dir_clock_gate u_request_gate (
            .clk         (clk),
            .enable      (allocate_here),
            .test_enable (scan_en),
            .gated_clk   (request_clk)
        );

        dir_clock_gate u_result_gate (
            .clk         (clk),
            .enable      (fill_here),
            .test_enable (scan_en),
            .gated_clk   (result_clk)
        );

        logic [5:0] core;
        logic [8:0] transaction;
        logic [4:0] table_entry;
        result_t    result;

        always_ff @(posedge request_clk) begin
            core <= allocate_core;
            transaction <= allocate_transaction;
            table_entry <= allocate_entry;
        end

        always_ff @(posedge result_clk) begin
            result <= '{
                result_resp_op,
                result_owner_valid,
                result_owner_or_acks,
                result_snoop_valid,
                result_snoop_op,
                result_snoop_targets
            };
        end

        assign entry[i] = {core, transaction, table_entry, result};
    end

    // RESPONSE CANDIDATE STATE AND SPACE
    // Kept in registers, with the next values prepared for both outcomes of the grant and the allocation, so
    // that the response arbiter and the dispatch decision start from flip-flops.
    logic       resp_allocated;  // resp_pointer != alloc_pointer
    logic       resp_stored;  // resp_pointer != fill_pointer
    logic [3:0] resp_following;
    logic       resp_allocated_stay;
    logic       resp_allocated_step;
    logic       full;
    logic       full_stay;
    logic       full_step;
    logic       last_step;  // one place left after this edge and an allocation

    assign resp_following = step(resp_pointer, 1'b1);
    assign resp_allocated_stay = allocate ? (resp_pointer != alloc_following) : resp_allocated;
    assign resp_allocated_step = allocate ? (resp_following != alloc_following) : (resp_following != alloc_pointer);
    assign full_stay = (alloc_pointer == {~head_next[3], head_next[2:0]});
    assign full_step = (alloc_following == {~head_next[3], head_next[2:0]});
    assign last_step = (step(alloc_following, 1'b1) == {~head_next[3], head_next[2:0]});
    assign space = ~full;
    assign space_next = ~(allocate ? full_step : full_stay);
    assign pair_next = space_next & ~(allocate ? last_step : full_step);

    always_ff @(posedge clk) begin
        if (rst) begin
            resp_allocated <= 1'b0;
            resp_stored <= 1'b0;
            full <= 1'b0;
        end else begin
            resp_allocated <= resp_grant ? resp_allocated_step : resp_allocated_stay;
            resp_stored <= resp_grant ? (resp_following != fill_next) : (resp_pointer != fill_next);
            full <= allocate ? full_step : full_stay;
        end
        if (!rst) begin
            assert (!checking || (resp_allocated == (resp_pointer != alloc_pointer)))
                else $error("response candidate allocation flag out of step");
            assert (!checking || (resp_stored == (resp_pointer != fill_pointer)))
                else $error("response candidate fill flag out of step");
            assert (!checking || (full == (alloc_pointer == {~head_pointer[3], head_pointer[2:0]})))
                else $error("result queue full flag out of step");
        end
    end

    // RESPONSE CANDIDATE
    // A result that arrives for the oldest unsent response goes out from the bank's pins directly.
    logic [1:0] resp_op;
    logic [5:0] resp_acks;
    logic       resp_owner_valid;
    logic [5:0] resp_owner;
    place_t     resp_entry;

    assign resp_valid = resp_allocated & (resp_stored | result_valid);
    assign resp_entry = read_place(entry, resp_place);

    always_comb begin
        if (resp_stored) begin
            resp_op = resp_entry.result.resp_op;
            resp_acks = resp_entry.result.owner_valid ? 6'd0 : resp_entry.result.owner_or_acks;
            resp_owner_valid = resp_entry.result.owner_valid;
            resp_owner = resp_entry.result.owner_valid ? resp_entry.result.owner_or_acks : 6'd0;
        end else begin
            resp_op = result_resp_op;
            resp_acks = result_acks;
            resp_owner_valid = result_owner_valid;
            resp_owner = result_owner;
        end
    end

    // The bank drives a zero owner without owner_valid.
    assign resp_message = {
        1'b0,
        resp_owner_valid,
        resp_owner,
        resp_acks,
        resp_entry.transaction,
        resp_entry.core,
        1'b0,
        resp_op
    };

    // SNOOP CANDIDATE
    // Results without a snoop are stepped over, one a cycle. The line stays in the table entry until the pop.
    // The candidate's place state and table entry are registered, the entry one-hot, so that the snoop
    // arbiter and the line read in the output start from flip-flops.
    logic        snoop_allocated;  // snoop_pointer != alloc_pointer
    logic        snoop_stored;  // snoop_pointer != fill_pointer
    logic        snoop_stored_wanted;
    logic        snoop_present;
    logic        snoop_wanted;
    place_t      snoop_entry;
    logic [5:0]  stored_requester;

    assign snoop_present = snoop_allocated & (snoop_stored | result_valid);

    // The bank's requester is the request's core for Inv and the forwards and zero for BackInv and Recall, so a
    // place does not store it.
    assign snoop_entry = read_place(entry, snoop_place);
    assign stored_requester = (snoop_entry.result.snoop_op == 3'd1) | (snoop_entry.result.snoop_op == 3'd2) ? 6'd0
        : snoop_entry.core;

    always_comb begin
        if (snoop_stored) begin
            snoop_wanted = snoop_stored_wanted;
            snoop_op = snoop_entry.result.snoop_op;
            snoop_targets = snoop_entry.result.snoop_targets;
            snoop_requester = stored_requester;
            snoop_victim = 1'b0;
        end else begin
            snoop_wanted = result_snoop_valid;
            snoop_op = result_snoop_op;
            snoop_targets = result_snoop_targets;
            snoop_requester = result_snoop_requester;
            snoop_victim = result_victim;
        end
    end

    assign snoop_valid = snoop_present & snoop_wanted;
    assign snoop_skip = snoop_present & ~snoop_wanted;

    // SNOOP CANDIDATE STATE
    // Both outcomes of the arbitration and of the dispatch are prepared, so that the grant and the allocation
    // only pick one at the register.
    logic [3:0]  snoop_following;
    place_t      following_entry;
    logic [31:0] following_select;
    logic        stay_allocated;
    logic        stay_stored;
    logic        stay_wanted;
    logic        step_allocated;
    logic        step_stored;
    logic        step_wanted;
    logic        stay_allocate;  // the stay outcome takes the allocated entry
    logic        step_allocate;  // the step outcome takes the allocated entry
    logic        take_allocate;
    logic        take_following;
    logic        keep_select;

    assign snoop_following = step(snoop_pointer, 1'b1);
    assign following_entry = read_place(entry, rotate(snoop_place, 1'b1));
    assign following_select = 32'd1 << following_entry.table_entry;

    assign stay_allocated = allocate ? (snoop_pointer != alloc_following) : snoop_allocated;
    assign stay_stored = (snoop_pointer != fill_next);
    assign stay_wanted = snoop_stored ? snoop_stored_wanted : result_snoop_valid;
    assign stay_allocate = allocate & ~snoop_allocated;

    assign step_allocated = allocate ? (snoop_following != alloc_following) : (snoop_following != alloc_pointer);
    assign step_stored = (snoop_following != fill_next);
    assign step_wanted = (result_valid & (fill_pointer == snoop_following)) ? result_snoop_valid
        : following_entry.result.snoop_valid;
    assign step_allocate = allocate & (alloc_pointer == snoop_following);

    always_ff @(posedge clk) begin
        if (rst) begin
            snoop_allocated <= 1'b0;
            snoop_stored <= 1'b0;
            snoop_stored_wanted <= 1'b0;
        end else if (snoop_advance) begin
            snoop_allocated <= step_allocated;
            snoop_stored <= step_stored;
            snoop_stored_wanted <= step_wanted;
        end else begin
            snoop_allocated <= stay_allocated;
            snoop_stored <= stay_stored;
            snoop_stored_wanted <= stay_wanted;
        end
        if (!rst) begin
            assert (!checking || (snoop_allocated == (snoop_pointer != alloc_pointer)))
                else $error("snoop candidate allocation flag out of step");
            assert (!checking || (snoop_stored == (snoop_pointer != fill_pointer)))
                else $error("snoop candidate fill flag out of step");
        end
    end

    // One of three sources, as an AND-OR
    assign take_allocate = snoop_advance ? step_allocate : stay_allocate;
    assign take_following = snoop_advance & ~step_allocate;
    assign keep_select = ~snoop_advance & ~stay_allocate;

    always_ff @(posedge clk) begin
        snoop_select <= ({32{take_allocate}} & allocate_select) | ({32{take_following}} & following_select)
            | ({32{keep_select}} & snoop_select);
    end

endmodule
