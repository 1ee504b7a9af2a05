// Response and snoop arbitration, top retries, mesh output registers and output credits.
module dir_slice_output (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,
    input  logic            link_up,

    input  logic            resp_credit,
    input  logic            snoop_credit,

    input  logic [3:0]      bank_resp_valid,
    input  logic [3:0][31:0] bank_resp_message,
    output logic [3:0]      bank_resp_grant,
    input  logic [3:0]      bank_full,  // no free result place
    input  logic [3:0]       bank_snoop_valid,
    input  logic [3:0][2:0]  bank_snoop_op,
    input  logic [3:0][47:0] bank_snoop_targets,
    input  logic [3:0][5:0]  bank_snoop_requester,
    input  logic [3:0][31:0] bank_snoop_select,  // table entry of each candidate, one-hot
    input  logic [3:0]       bank_snoop_victim,
    input  logic [3:0][29:0] bank_victim_tag,
    output logic [3:0]       bank_snoop_grant,
    input  logic [31:0][39:0] entry_key,  // {tag, set, bank}

    input  logic            retry_push,
    input  logic [5:0]      retry_core,
    input  logic [8:0]      retry_transaction,
    output logic            retry_space,

    input  logic            putack_valid,
    input  logic [5:0]      putack_core,
    output logic            putack_grant,

    output logic            resp_valid,
    output logic [31:0]     resp_data,
    output logic            snoop_valid,
    output logic [99:0]     snoop_data
);

    // CREDIT PORT REGISTERS
    logic resp_credit_port;
    logic snoop_credit_port;

    always_ff @(posedge clk) begin
        if (rst) begin
            resp_credit_port <= 1'b0;
            snoop_credit_port <= 1'b0;
        end else begin
            resp_credit_port <= resp_credit;
            snoop_credit_port <= snoop_credit;
        end
    end

    // OUTPUT CREDITS
    logic [3:0] resp_credits;
    logic [3:0] snoop_credits;
    logic       resp_send;
    logic       snoop_send;
    logic       resp_return;
    logic       snoop_return;

    assign resp_return = resp_credit_port & link_up & (resp_credits != 4'd15);
    assign snoop_return = snoop_credit_port & link_up & (snoop_credits != 4'd15);

    always_ff @(posedge clk) begin
        if (rst) begin
            resp_credits <= 4'd0;
            snoop_credits <= 4'd0;
        end else begin
            resp_credits <= resp_credits + {3'd0, resp_return} - {3'd0, resp_send};
            snoop_credits <= snoop_credits + {3'd0, snoop_return} - {3'd0, snoop_send};
        end
    end

    // RETRY QUEUE
    // The head and tail are one-hot rings, so the head is read by AND-OR
    logic [3:0][14:0] retry_entry;  // {transaction, core}
    logic [2:0]       retry_count;
    logic [3:0]       retry_head;
    logic [3:0]       retry_tail;
    logic             retry_pop;
    logic [14:0]      retry_first;
    logic [31:0]      retry_message;

    assign retry_space = (retry_count != 3'd4);

    always_ff @(posedge clk) begin
        if (rst) begin
            retry_count <= 3'd0;
            retry_head <= 4'b0001;
            retry_tail <= 4'b0001;
        end else begin
            retry_count <= retry_count + {2'd0, retry_push} - {2'd0, retry_pop};
            if (retry_pop) begin
                retry_head <= {retry_head[2:0], retry_head[3]};
            end
            if (retry_push) begin
                retry_tail <= {retry_tail[2:0], retry_tail[3]};
            end
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_retry
        logic        gated_clk;
        logic [14:0] stored;

        dir_clock_gate u_gate (
            .clk         (clk),
            .enable      (retry_push & retry_tail[i]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= {retry_transaction, retry_core};
        end

        assign retry_entry[i] = stored;
    end

    always_comb begin
        retry_first = 15'd0;
        for (int i = 0; i < 4; i++) begin
            retry_first = retry_first | ({15{retry_head[i]}} & retry_entry[i]);
        end
    end

    assign retry_message = {14'd0, retry_first, 3'd3};

    // RESPONSE ARBITER
    logic [4:0]  resp_request;
    logic [4:0]  resp_grant;
    logic [31:0] resp_selected;

    // Full queues go first, since they hold back dispatch to their banks
    logic [4:0] resp_waiting;
    logic [4:0] resp_urgent;

    assign resp_waiting = {retry_count != 3'd0, bank_resp_valid};
    assign resp_urgent = resp_waiting & {retry_count == 3'd4, bank_full};
    assign resp_request = (resp_urgent != 5'd0) ? resp_urgent : resp_waiting;

    dir_slice_arbiter u_resp_arbiter (
        .clk     (clk),
        .rst     (rst),
        .request (resp_request),
        .enable  (resp_credits != 4'd0),
        .grant   (resp_grant)
    );

    assign bank_resp_grant = resp_grant[3:0];
    assign retry_pop = resp_grant[4];
    assign resp_send = (resp_grant != 5'd0);

    always_comb begin
        resp_selected = {32{resp_grant[4]}} & retry_message;
        for (int b = 0; b < 4; b++) begin
            resp_selected = resp_selected | ({32{resp_grant[b]}} & bank_resp_message[b]);
        end
    end

    // SNOOP ARBITER
    // PutAck carries no line and no requester.
    logic [4:0]  snoop_request;
    logic [4:0]  snoop_grant;
    logic [99:0] snoop_selected;

    assign snoop_request = {putack_valid, bank_snoop_valid};

    dir_slice_arbiter u_snoop_arbiter (
        .clk     (clk),
        .rst     (rst),
        .request (snoop_request),
        .enable  (snoop_credits != 4'd0),
        .grant   (snoop_grant)
    );

    assign bank_snoop_grant = snoop_grant[3:0];
    assign putack_grant = snoop_grant[4];
    assign snoop_send = (snoop_grant != 5'd0);

    // SNOOP LINE
    // The granted bank's table entry gives the line, read by AND-OR through the bank's one-hot select. A
    // victim result that goes out from the bank's pins has not yet rewritten its entry, so its tag comes from
    // the pins. The entries of a bank hold lines of that bank only, so the bank bits come from the grant.
    logic [2:0]  pick_op;
    logic [47:0] pick_targets;
    logic [5:0]  pick_requester;
    logic [31:0] pick_select;
    logic        pick_victim;
    logic [29:0] pick_victim_tag;
    logic [31:0] tag_select;
    logic [1:0]  pick_bank;
    logic [7:0]  pick_set;
    logic [29:0] snoop_tag;
    logic [39:0] snoop_line;

    always_comb begin
        pick_op = 3'd0;
        pick_targets = 48'd0;
        pick_requester = 6'd0;
        pick_select = 32'd0;
        pick_victim = 1'b0;
        pick_victim_tag = 30'd0;
        for (int b = 0; b < 4; b++) begin
            pick_op = pick_op | ({3{snoop_grant[b]}} & bank_snoop_op[b]);
            pick_targets = pick_targets | ({48{snoop_grant[b]}} & bank_snoop_targets[b]);
            pick_requester = pick_requester | ({6{snoop_grant[b]}} & bank_snoop_requester[b]);
            pick_select = pick_select | ({32{snoop_grant[b]}} & bank_snoop_select[b]);
            pick_victim = pick_victim | (snoop_grant[b] & bank_snoop_victim[b]);
            pick_victim_tag = pick_victim_tag | ({30{snoop_grant[b] & bank_snoop_victim[b]}} & bank_victim_tag[b]);
        end
    end

    assign tag_select = pick_victim ? 32'd0 : pick_select;
    assign pick_bank = {snoop_grant[3] | snoop_grant[2], snoop_grant[3] | snoop_grant[1]};

    always_comb begin
        pick_set = 8'd0;
        snoop_tag = pick_victim_tag;
        for (int e = 0; e < 32; e++) begin
            pick_set = pick_set | ({8{pick_select[e]}} & entry_key[e][9:2]);
            snoop_tag = snoop_tag | ({30{tag_select[e]}} & entry_key[e][39:10]);
        end
    end

    assign snoop_line = {snoop_tag, pick_set ^ snoop_tag[9:2], pick_bank ^ snoop_tag[1:0]};

    // Every picked field is zero without its grant, so the two sources are simply ORed
    logic [99:0] putack_message;

    assign putack_message = snoop_grant[4] ? {43'd0, 6'd0, 48'd1 << putack_core, 3'd5} : 100'd0;
    assign snoop_selected = putack_message | {3'd0, snoop_line, pick_requester, pick_targets, pick_op};

    // OUTPUT REGISTERS
    always_ff @(posedge clk) begin
        if (rst) begin
            resp_valid <= 1'b0;
            resp_data <= 32'd0;
            snoop_valid <= 1'b0;
            snoop_data <= 100'd0;
        end else begin
            resp_valid <= resp_send;
            resp_data <= resp_selected;
            snoop_valid <= snoop_send;
            snoop_data <= snoop_selected;
        end
    end

endmodule
