// One bank port of the overflow partition, with its request queue, in-order answers and read correction.
module dir_overflow_port #(
    parameter int SRAMS = 8
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   test_enable,

    // BANK REQUEST
    input  logic                   req_valid,
    input  logic [1:0]             req_op,
    input  logic [11:0]            req_slot,
    input  logic [47:0]            req_data,
    output logic                   credit,

    // BANK ANSWER
    output logic                   resp_valid,
    output logic [11:0]            resp_slot,
    output logic [47:0]            resp_data,
    output logic                   resp_full,
    output logic                   resp_uncorrectable,

    // SRAM ACCESS
    output logic [SRAMS-1:0]       access_request, // one-hot SRAM of the head
    output logic                   access_write,
    output logic                   access_free,    // bitmap only, the SRAM stays idle
    output logic [7:0]             access_row,
    output logic [54:0]            access_word,
    input  logic                   access_grant,

    // SLOT CLAIM
    input  logic                   slot_available,
    output logic                   claim_want,
    input  logic                   claim_valid,
    input  logic [11:0]            claim_slot,

    // READ DATA
    input  logic [SRAMS-1:0][54:0] read_word,
    output logic                   read_corrected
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

    localparam logic [1:0] ALLOC = 2'd0;
    localparam logic [1:0] READ = 2'd1;
    localparam logic [1:0] WRITE = 2'd2;
    localparam logic [1:0] FREE = 2'd3;

    localparam int POINTER_BITS = 2;
    localparam int ENTRIES = 1 << POINTER_BITS;

    // REQUEST QUEUE
    logic [ENTRIES-1:0]             entry_valid;
    logic [ENTRIES-1:0][1:0]        entry_op;
    logic [ENTRIES-1:0][11:0]       entry_slot;     // for an allocation, the claimed slot
    logic [ENTRIES-1:0][47:0]       entry_data;
    logic [ENTRIES-1:0]             entry_claimed;  // allocation holds a slot
    logic [ENTRIES-1:0][SRAMS-1:0]  entry_request;
    logic [ENTRIES-1:0]             entry_full;     // allocation found no free slot
    logic [ENTRIES-1:0]             entry_answered;
    logic [ENTRIES-1:0]             entry_clk;
    logic [POINTER_BITS-1:0]        head;
    logic [POINTER_BITS-1:0]        tail;

    // HEAD AND CLAIMS
    logic                           head_valid;
    logic [1:0]                     head_op;
    logic [11:0]                    head_slot;
    logic [ENTRIES-1:0]             is_head;
    logic [ENTRIES-1:0][POINTER_BITS-1:0] age;            // places behind the head
    logic [ENTRIES-1:0][ENTRIES-1:0] older;         // older[entry][other]: other is ahead of entry
    logic [ENTRIES-1:0]             open;
    logic [ENTRIES-1:0]             candidate;
    logic [ENTRIES-1:0]             free_ahead;
    logic [ENTRIES-1:0]             claim_now;
    logic [ENTRIES-1:0]             full_now;
    logic [ENTRIES-1:0]             has_result;
    logic [ENTRIES-1:0]             blocked;
    logic [ENTRIES-1:0]             issue;
    logic                   read_issue;
    logic                   pop;
    logic [6:0]             check;

    // ANSWER STAGE
    logic                   answer_valid;
    logic                   answer_read;
    logic                   answer_full;
    logic [11:0]            answer_slot;
    logic [SRAMS-1:0]       answer_sram;
    logic                   answer_full_next;
    logic [11:0]            answer_slot_next;
    logic [54:0][SRAMS-1:0] read_column;
    logic [54:0]            selected_word;
    logic [47:0]            corrected_data;
    logic                   word_corrected;
    logic                   word_uncorrectable;
    logic                   resp_clk;

    // QUEUE STORAGE
    // The bank holds one credit for each entry, so the entry at the tail is always empty when a request arrives.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        dir_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (req_valid & (tail == POINTER_BITS'(entry))),
            .test_enable (test_enable),
            .gated_clk   (entry_clk[entry])
        );

        logic [1:0]  op;
        logic [47:0] data;

        always_ff @(posedge entry_clk[entry]) begin
            op <= req_op;
            data <= req_data;
        end

        assign entry_op[entry] = op;
        assign entry_data[entry] = data;
    end

    // HEAD
    assign head_valid = entry_valid[head];
    assign head_op = entry_op[head];
    assign head_slot = entry_slot[head];

    // ENTRY ORDER
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            is_head[entry] = (head == POINTER_BITS'(entry));
            age[entry] = POINTER_BITS'(entry) - head;
        end
        for (int entry = 0; entry < ENTRIES; entry++) begin
            for (int other = 0; other < ENTRIES; other++) begin
                older[entry][other] = entry_valid[other] & (age[other] < age[entry]);
            end
        end
    end

    // SLOT CLAIM
    // Only the oldest open allocation asks for a slot. Its full verdict waits for every older FREE of this port,
    // because such a FREE may release the last slot.
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            open[entry] = entry_valid[entry] & (entry_op[entry] == ALLOC) & ~entry_claimed[entry] & ~entry_full[entry];
        end
        for (int entry = 0; entry < ENTRIES; entry++) begin
            free_ahead[entry] = 1'b0;
            candidate[entry] = open[entry];
            for (int other = 0; other < ENTRIES; other++) begin
                free_ahead[entry] = free_ahead[entry] | (older[entry][other] & (entry_op[other] == FREE));
                candidate[entry] = candidate[entry] & ~(older[entry][other] & open[other]);
            end
            claim_now[entry] = candidate[entry] & claim_valid;
            full_now[entry] = candidate[entry] & ~slot_available & ~free_ahead[entry];
        end
    end

    assign claim_want = |candidate;

    // ANSWER ISSUE
    // An allocation answers as soon as it has its slot or its full verdict, unless an older READ or allocation of
    // this port has not answered yet. A READ answers only from the head, so at most one answer starts a cycle.
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            has_result[entry] = entry_claimed[entry] | entry_full[entry] | claim_now[entry] | full_now[entry];
            blocked[entry] = 1'b0;
            for (int other = 0; other < ENTRIES; other++) begin
                blocked[entry] = blocked[entry] | (older[entry][other] & ((entry_op[other] == READ)
                                 | ((entry_op[other] == ALLOC) & ~entry_answered[other])));
            end
            issue[entry] = entry_valid[entry] & (entry_op[entry] == ALLOC) & ~entry_answered[entry]
                           & has_result[entry] & ~blocked[entry];
        end
    end

    assign read_issue = head_valid & (head_op == READ) & access_grant;

    always_comb begin
        answer_full_next = 1'b0;
        answer_slot_next = read_issue ? head_slot : '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (issue[entry]) begin
                answer_full_next = entry_full[entry] | full_now[entry];
                if (entry_claimed[entry]) begin
                    answer_slot_next = entry_slot[entry];
                end else if (claim_now[entry]) begin
                    answer_slot_next = claim_slot;
                end
            end
        end
    end

    // SRAM ACCESS
    // Every entry decodes its SRAM before the head is chosen, to keep the path to the arbiters short.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_request
        for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
            assign entry_request[entry][sram] = entry_valid[entry]
                                                & ((entry_op[entry] != ALLOC) | entry_claimed[entry])
                                                & (entry_slot[entry][11:8] == 4'(sram));
        end
    end

    assign access_request = entry_request[head];
    assign access_row = head_slot[7:0];
    assign access_write = (head_op == ALLOC) | (head_op == WRITE);
    assign access_free = (head_op == FREE);

    dir_vector_ecc_encode u_encode (
        .data  (entry_data[head]),
        .check (check)
    );

    assign access_word = {check, entry_data[head]};

    // QUEUE CONTROL
    assign pop = head_valid & (access_grant | ((head_op == ALLOC) & (entry_full[head] | full_now[head])));

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= '0;
            entry_claimed <= '0;
            entry_full <= '0;
            entry_answered <= '0;
            head <= '0;
            tail <= '0;
            credit <= 1'b0;
        end else begin
            credit <= pop;
            if (pop) begin
                head <= head + 1'b1;
            end
            if (req_valid) begin
                tail <= tail + 1'b1;
            end
            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (req_valid && tail == POINTER_BITS'(entry)) begin
                    entry_valid[entry] <= 1'b1;
                    entry_claimed[entry] <= 1'b0;
                    entry_full[entry] <= 1'b0;
                    entry_answered[entry] <= 1'b0;
                end else begin
                    if (pop && is_head[entry]) begin
                        entry_valid[entry] <= 1'b0;
                    end
                    if (claim_now[entry]) begin
                        entry_claimed[entry] <= 1'b1;
                    end
                    if (full_now[entry]) begin
                        entry_full[entry] <= 1'b1;
                    end
                    if (issue[entry]) begin
                        entry_answered[entry] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (req_valid && tail == POINTER_BITS'(entry)) begin
                entry_slot[entry] <= req_slot;
            end else if (claim_now[entry]) begin
                entry_slot[entry] <= claim_slot;
            end
        end
    end

    // ANSWER STAGE
    always_ff @(posedge clk) begin
        if (rst) begin
            answer_valid <= 1'b0;
            answer_read <= 1'b0;
            answer_full <= 1'b0;
            answer_sram <= '0;
        end else begin
            answer_valid <= read_issue | |issue;
            answer_read <= read_issue;
            answer_full <= answer_full_next;
            for (int sram = 0; sram < SRAMS; sram++) begin
                answer_sram[sram] <= read_issue & (head_slot[11:8] == 4'(sram));
            end
        end
    end

    always_ff @(posedge clk) begin
        answer_slot <= answer_slot_next;
    end

    // READ CORRECTION
    for (genvar word_bit = 0; word_bit < 55; word_bit++) begin : g_word_bit
        for (genvar sram = 0; sram < SRAMS; sram++) begin : g_sram
            assign read_column[word_bit][sram] = answer_sram[sram] & read_word[sram][word_bit];
        end

        assign selected_word[word_bit] = |read_column[word_bit];
    end

    dir_vector_ecc_decode u_decode (
        .word          (selected_word),
        .data          (corrected_data),
        .corrected     (word_corrected),
        .uncorrectable (word_uncorrectable)
    );

    assign read_corrected = answer_read & word_corrected;

    // ANSWER REGISTERS
    always_ff @(posedge clk) begin
        if (rst) begin
            resp_valid <= 1'b0;
            resp_full <= 1'b0;
            resp_uncorrectable <= 1'b0;
        end else begin
            resp_valid <= answer_valid;
            resp_full <= answer_full;
            resp_uncorrectable <= answer_read & word_uncorrectable;
        end
    end

    dir_clock_gate u_resp_gate (
        .clk         (clk),
        .enable      (rst | answer_valid),
        .test_enable (test_enable),
        .gated_clk   (resp_clk)
    );

    always_ff @(posedge resp_clk) begin
        if (rst) begin
            resp_slot <= '0;
            resp_data <= '0;
        end else begin
            resp_slot <= answer_slot;
            resp_data <= {48{answer_read}} & corrected_data;
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!checking || (!(req_valid && entry_valid[tail])))
            else $error("dir_overflow_port: request without a credit");
            assert (!checking || (!(pop && head_op == ALLOC && !entry_answered[head] && !issue[head])))
            else $error("dir_overflow_port: allocation leaves the queue unanswered");
        end
    end

endmodule
