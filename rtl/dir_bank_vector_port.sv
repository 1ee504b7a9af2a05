// Vector requests of one bank to the overflow partition, in lookup order and under credit.
module dir_bank_vector_port (
    input  logic        clk,
    input  logic        rst,
    input  logic        credit,
    input  logic        answer_valid,
    input  logic        update_valid,
    input  logic [1:0]  update_op,
    input  logic [11:0] update_slot,
    input  logic [47:0] update_data,
    input  logic        fetch_valid,
    input  logic [1:0]  fetch_op,
    input  logic [11:0] fetch_slot,
    input  logic [47:0] fetch_data,
    output logic [2:0]  waiting,
    output logic        clear,      // a fetch sent now has nothing of this bank ahead that delays its answer
    output logic        read_next,  // the answer register holds a read answer in the next cycle
    output logic        req_valid,
    output logic [1:0]  req_op,
    output logic [11:0] req_slot,
    output logic [47:0] req_data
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

    localparam logic [1:0] VECTOR_ALLOC = 2'd0;
    localparam logic [1:0] VECTOR_READ  = 2'd1;
    localparam logic [1:0] VECTOR_FREE  = 2'd3;

    // One credit for each place of the overflow port's request queue.
    localparam int CREDIT_BITS = 2;
    localparam int CREDITS = 1 << CREDIT_BITS;

    logic [61:0] queue [4];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [CREDIT_BITS:0] credits;
    logic        send;
    logic        send_queue;
    logic        send_update;
    logic        send_fetch;
    logic [61:0] update;
    logic [61:0] fetch;
    logic [61:0] sent;
    logic        push_update;
    logic        push_fetch;
    logic [2:0]  pushes;
    logic        req_next;

    assign update = {update_op, update_slot, update_data};
    assign fetch  = {fetch_op, fetch_slot, fetch_data};

    // SEND CHOICE
    // A fetch goes out ahead of an update made in the same cycle. The update comes from an older lookup of another
    // set, because a lookup never meets an older one of its set at E5 and E6, and the bank sends an allocation only
    // when nothing of its own is ahead in the overflow.
    assign send        = credits != '0;
    assign send_queue  = send && (waiting != 3'd0);
    assign send_update = send && (waiting == 3'd0) && update_valid && !fetch_valid;
    assign send_fetch  = send && (waiting == 3'd0) && fetch_valid;
    assign req_next    = send_queue || send_update || send_fetch;
    assign push_update = update_valid && !send_update;
    assign push_fetch  = fetch_valid && !send_fetch;
    assign pushes      = {2'b00, push_update} + {2'b00, push_fetch};

    always_comb begin
        if (send_queue) begin
            sent = queue[head];
        end else if (send_update) begin
            sent = update;
        end else begin
            sent = fetch;
        end
    end

    // QUEUE
    always_ff @(posedge clk) begin
        if (push_update) begin
            queue[push_fetch ? tail + 2'd1 : tail] <= update;
        end
        if (push_fetch) begin
            queue[tail] <= fetch;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head    <= '0;
            tail    <= '0;
            waiting <= '0;
            credits <= (CREDIT_BITS + 1)'(CREDITS);
        end else begin
            head    <= head + {1'b0, send_queue};
            tail    <= tail + pushes[1:0];
            waiting <= waiting + pushes - {2'b00, send_queue};
            credits <= credits + (CREDIT_BITS + 1)'(credit) - (CREDIT_BITS + 1)'(req_next);
        end
    end

    // SENT READS AND FREES
    // The overflow frees its places in the order of the requests, and a read frees its place as it starts its
    // answer, which reaches the answer register one cycle after the credit register. One flag for each credit
    // out marks the reads, another the frees.
    logic [CREDITS-1:0]     sent_read;
    logic [CREDITS-1:0]     sent_free;
    logic [CREDIT_BITS-1:0] sent_head;
    logic [CREDIT_BITS-1:0] sent_tail;
    logic [CREDIT_BITS:0]   held;  // reads and frees out

    always_ff @(posedge clk) begin
        if (req_next) begin
            sent_read[sent_tail] <= sent[61:60] == VECTOR_READ;
            sent_free[sent_tail] <= sent[61:60] == VECTOR_FREE;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sent_head <= '0;
            sent_tail <= '0;
            held      <= '0;
        end else begin
            sent_head <= sent_head + CREDIT_BITS'(credit);
            sent_tail <= sent_tail + CREDIT_BITS'(req_next);
            // READ and FREE are the ops with bit 0 set
            held      <= held + (CREDIT_BITS + 1)'(req_next && sent[60])
                       - (CREDIT_BITS + 1)'(credit && (sent_read[sent_head] || sent_free[sent_head]));
        end
    end

    assign read_next = credit && sent_read[sent_head];

    // An allocation's answer waits for every older read and unanswered allocation of its port, and its full
    // verdict for every older FREE, while older writes delay neither. So a fetch is clear when it leaves at once
    // with no read or FREE out, or only one read that is the oldest request out and so stands at the head of the
    // overflow queue. The bank checks for unanswered allocations itself.
    assign clear = send && (waiting == 3'd0)
                && ((held == '0) || ((held == (CREDIT_BITS + 1)'(1)) && sent_read[sent_head]));

    // PORT REGISTER
    always_ff @(posedge clk) begin
        if (rst) begin
            req_valid <= 1'b0;
            req_op    <= '0;
            req_slot  <= '0;
            req_data  <= '0;
        end else begin
            req_valid <= req_next;
            {req_op, req_slot, req_data} <= req_next ? sent : '0;
        end
    end

    // ALLOCATION ROUND TRIP
    // The count starts with the bank's request, so that a wait in the queue or for a credit counts too. Answers
    // come in the order of the fetches, so each fetch keeps its age in a ring until its answer. The ring feeds only
    // the assertion, so synthesis removes it.
    logic [7:0]      open_fetch;
    logic [7:0]      open_allocate;
    logic [7:0][3:0] open_age;
    logic [2:0]      fetch_head;
    logic [2:0]      fetch_tail;

    always_ff @(posedge clk) begin
        if (rst) begin
            open_fetch    <= '0;
            open_allocate <= '0;
            fetch_head    <= '0;
            fetch_tail    <= '0;
        end else begin
            for (int place = 0; place < 8; place++) begin
                if (fetch_valid && (fetch_tail == 3'(place))) begin
                    open_fetch[place]    <= 1'b1;
                    open_allocate[place] <= fetch_op == VECTOR_ALLOC;
                    open_age[place]      <= 4'd1;
                end else begin
                    if (answer_valid && (fetch_head == 3'(place))) begin
                        open_fetch[place] <= 1'b0;
                    end
                    if (open_age[place] != 4'hF) begin
                        open_age[place] <= open_age[place] + 4'd1;
                    end
                end
            end
            fetch_head <= fetch_head + {2'd0, answer_valid};
            fetch_tail <= fetch_tail + {2'd0, fetch_valid};
        end
        if (!rst && answer_valid) begin
            assert (!checking || open_fetch[fetch_head])
            else $error("vector answer without an open fetch");
            assert (!checking || !open_allocate[fetch_head] || (open_age[fetch_head] <= 4'd9))
            else $error("vector allocation answered %0d cycles after its request", open_age[fetch_head]);
        end
        if (!rst && fetch_valid) begin
            assert (!checking || !open_fetch[fetch_tail] || (answer_valid && (fetch_head == fetch_tail)))
            else $error("more than eight vector fetches open");
        end
    end

endmodule
