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

    logic [61:0] queue [4];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [2:0]  credits;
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
    logic        allocate_open;
    logic [3:0]  allocate_age;

    assign update = {update_op, update_slot, update_data};
    assign fetch  = {fetch_op, fetch_slot, fetch_data};

    // SEND CHOICE
    // An update comes from the older lookup, so it goes out ahead of a fetch made in the same cycle.
    assign send        = credits != 3'd0;
    assign send_queue  = send && (waiting != 3'd0);
    assign send_update = send && (waiting == 3'd0) && update_valid;
    assign send_fetch  = send && (waiting == 3'd0) && !update_valid && fetch_valid;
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
            queue[tail] <= update;
        end
        if (push_fetch) begin
            queue[push_update ? tail + 2'd1 : tail] <= fetch;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head    <= '0;
            tail    <= '0;
            waiting <= '0;
            credits <= 3'd4;
        end else begin
            head    <= head + {1'b0, send_queue};
            tail    <= tail + pushes[1:0];
            waiting <= waiting + pushes - {2'b00, send_queue};
            credits <= credits + {2'b00, credit} - {2'b00, send_queue || send_update || send_fetch};
        end
    end

    // PORT REGISTER
    always_ff @(posedge clk) begin
        if (rst) begin
            req_valid <= 1'b0;
            req_op    <= '0;
            req_slot  <= '0;
            req_data  <= '0;
        end else begin
            req_valid <= send_queue || send_update || send_fetch;
            {req_op, req_slot, req_data} <= (send_queue || send_update || send_fetch) ? sent : '0;
        end
    end

    // ALLOCATION ROUND TRIP
    // The count starts with the bank's request, so that a wait in the queue or for a credit counts too. The lookup
    // waits at E5 for its answer, so the next answer after an allocation is its own.
    always_ff @(posedge clk) begin
        if (rst) begin
            allocate_open <= 1'b0;
            allocate_age  <= '0;
        end else if (fetch_valid && (fetch_op == VECTOR_ALLOC)) begin
            allocate_open <= 1'b1;
            allocate_age  <= 4'd1;
        end else if (allocate_open) begin
            if (answer_valid) begin
                allocate_open <= 1'b0;
            end
            if (allocate_age != 4'hF) begin
                allocate_age <= allocate_age + 4'd1;
            end
        end
        if (!rst && allocate_open && answer_valid) begin
            assert (!checking || (allocate_age <= 4'd9))
            else $error("vector allocation answered %0d cycles after its request", allocate_age);
        end
    end

endmodule
