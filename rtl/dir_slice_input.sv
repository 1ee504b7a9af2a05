// Request and notice input buffers, kept in the order in which the mesh delivered them.
module dir_slice_input (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        link_up,

    input  logic        req_valid,
    input  logic [57:0] req_data,
    input  logic        evict_valid,
    input  logic [47:0] evict_data,

    output logic        request_present,  // at the head or arriving, blocked or not
    output logic        request_valid,
    output logic [2:0]  request_opcode,
    output logic [5:0]  request_core,
    output logic [8:0]  request_transaction,
    output logic [39:0] request_key,  // {tag, set, bank}
    input  logic        request_take,
    output logic        arrival,
    output logic [39:0] arrival_key,

    // Oldest stored request behind the head, offered when it may pass the head
    output logic        second_present,  // stored, whether or not it may pass
    output logic        second_valid,
    output logic [2:0]  second_opcode,
    output logic [5:0]  second_core,
    output logic [8:0]  second_transaction,
    output logic [39:0] second_key,
    input  logic        second_take,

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

    localparam int DEPTH = 8;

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

    // BUFFER STATE
    // Each buffer is a head register in front of seven places used in a ring. An arrival goes to the head when
    // that is free, else to the ring, so every place is written from the port alone.
    localparam int PLACES = DEPTH - 1;

    logic       request_head_valid;
    request_t   request_head;
    logic [6:0] request_used;
    request_t   request_place [PLACES];
    logic [2:0] request_read;
    logic [2:0] request_write;
    logic       notice_head_valid;
    notice_t    notice_head;
    logic [6:0] notice_used;
    notice_t    notice_place [PLACES];
    logic [2:0] notice_read;
    logic [2:0] notice_write;

    function automatic logic [2:0] next_place(input logic [2:0] place);
        return (place == 3'(PLACES - 1)) ? 3'd0 : place + 3'd1;
    endfunction

    // REQUEST CANDIDATE
    logic [7:0] request_blocked;

    assign request_opcode = request_head_valid ? request_head.opcode : req_port.opcode;
    assign request_core = request_head_valid ? request_head.core : req_port.core;
    assign request_transaction = request_head_valid ? request_head.transaction : req_port.transaction;
    assign request_key = request_head_valid ? request_head.key : req_port.key;

    // A request waits while a stored notice is for its set. Every notice accepted before the request is among
    // them, and waiting for a later one is allowed, since notices never wait for requests.
    assign request_blocked[7] = notice_head_valid & (notice_head.key[9:0] == request_key[9:0]);

    for (genvar i = 0; i < PLACES; i++) begin : g_request_order
        assign request_blocked[i] = notice_used[i] & (notice_place[i].key[9:0] == request_key[9:0]);
    end

    assign request_present = request_head_valid | req_arrival;
    assign request_valid = request_present & (request_blocked == 8'd0);
    assign arrival = req_arrival;
    assign arrival_key = req_port.key;

    // SECOND CANDIDATE
    // The request behind the head may pass it only for another set, and only when no stored notice is for its
    // own set.
    request_t   second;
    logic [7:0] second_blocked;

    assign second = request_place[request_read];
    assign second_blocked[7] = notice_head_valid & (notice_head.key[9:0] == second.key[9:0]);

    for (genvar i = 0; i < PLACES; i++) begin : g_second_order
        assign second_blocked[i] = notice_used[i] & (notice_place[i].key[9:0] == second.key[9:0]);
    end

    assign second_present = request_used[request_read];
    assign second_valid = second_present & (request_head.key[9:0] != second.key[9:0]) & (second_blocked == 8'd0);
    assign second_opcode = second.opcode;
    assign second_core = second.core;
    assign second_transaction = second.transaction;
    assign second_key = second.key;

    // NOTICE CANDIDATE
    assign notice_kind = notice_head_valid ? notice_head.kind : evict_port.kind;
    assign notice_core = notice_head_valid ? notice_head.core : evict_port.core;
    assign notice_key = notice_head_valid ? notice_head.key : evict_port.key;
    assign notice_valid = notice_head_valid | evict_arrival;

    // REQUEST BUFFER UPDATE
    logic request_refill;
    logic request_head_load;
    logic request_store;
    logic request_advance;

    assign request_refill = request_take & request_head_valid & (request_used != 7'd0);
    assign request_advance = request_refill | second_take;
    assign request_head_load = request_refill | (req_arrival & (~request_head_valid | request_take));
    assign request_store = req_arrival & request_head_valid & ((request_used != 7'd0) | ~request_take);

    for (genvar i = 0; i < PLACES; i++) begin : g_request_place
        logic     gated_clk;
        request_t stored;

        dir_clock_gate u_gate (
            .clk         (clk),
            .enable      (request_store & (request_write == 3'(i))),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= req_port;
        end

        assign request_place[i] = stored;
    end

    logic request_head_clk;

    dir_clock_gate u_request_head_gate (
        .clk         (clk),
        .enable      (request_head_load),
        .test_enable (scan_en),
        .gated_clk   (request_head_clk)
    );

    always_ff @(posedge request_head_clk) begin
        request_head <= request_refill ? request_place[request_read] : req_port;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            request_head_valid <= 1'b0;
            request_used <= 7'd0;
            request_read <= 3'd0;
            request_write <= 3'd0;
        end else begin
            request_head_valid <= request_head_load | (request_head_valid & ~request_take);
            request_used <= (request_used & ~({6'd0, request_advance} << request_read))
                | ({6'd0, request_store} << request_write);
            if (request_advance) begin
                request_read <= next_place(request_read);
            end
            if (request_store) begin
                request_write <= next_place(request_write);
            end
            assert (!checking || (!(request_store & request_used[request_write])))
                else $error("request buffer overflow");
            assert (!checking || (!(request_take & ~request_head_valid)))
                else $error("request taken before it reached the head register");
        end
    end

    // NOTICE BUFFER UPDATE
    logic notice_refill;
    logic notice_head_load;
    logic notice_store;

    assign notice_refill = notice_take & notice_head_valid & (notice_used != 7'd0);
    assign notice_head_load = notice_refill | (evict_arrival & (notice_head_valid ? notice_take : ~notice_take));
    assign notice_store = evict_arrival & notice_head_valid & ((notice_used != 7'd0) | ~notice_take);

    for (genvar i = 0; i < PLACES; i++) begin : g_notice_place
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
                notice_read <= next_place(notice_read);
            end
            if (notice_store) begin
                notice_write <= next_place(notice_write);
            end
            assert (!checking || (!(notice_store & notice_used[notice_write])))
                else $error("notice buffer overflow");
        end
    end

endmodule
