// PutAck tracking with one pending bit per core.
module dir_slice_putack (
    input  logic            clk,
    input  logic            rst,

    input  logic [3:0]      notice_done,
    input  logic [3:0][5:0] notice_done_core,
    input  logic [3:0][3:0] queue_head,
    input  logic [3:0][3:0] queue_fill_mark,

    input  logic            grant,
    output logic            pick_valid,
    output logic [5:0]      pick_core
);

    localparam int CORES = 48;

    // QUEUE EPOCHS
    // The banks share two epochs. PutAcks join the open epoch, whose mark in each bank follows that bank's last
    // filled result. The closed epoch's PutAcks become eligible when the head of every bank that has a mark in it
    // has reached that mark, and then the open epoch closes. The head steps one place at a time, so a mark that
    // it reaches is seen.
    logic                 open;  // epoch that takes new PutAcks
    logic [1:0][3:0]      used;
    logic [1:0][3:0]      reached;
    logic [1:0][3:0]      waiting;
    logic [3:0][1:0][3:0] mark;
    logic [1:0]           complete;
    logic                 flip;

    for (genvar b = 0; b < 4; b++) begin : g_bank
        for (genvar k = 0; k < 2; k++) begin : g_epoch
            logic at_mark;

            assign at_mark = (queue_head[b] == mark[b][k]);
            assign waiting[k][b] = used[k][b] & ~reached[k][b] & ~at_mark;

            always_ff @(posedge clk) begin
                if (rst) begin
                    used[k][b] <= 1'b0;
                    reached[k][b] <= 1'b0;
                end else if (notice_done[b] & (open == 1'(k))) begin
                    used[k][b] <= 1'b1;
                    reached[k][b] <= 1'b0;
                end else if (complete[k]) begin
                    used[k][b] <= 1'b0;
                    reached[k][b] <= 1'b0;
                end else begin
                    reached[k][b] <= reached[k][b] | at_mark;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (notice_done[b]) begin
                mark[b][open] <= queue_fill_mark[b];
            end
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_complete
        assign complete[k] = (open != 1'(k)) & (used[k] != 4'd0) & (waiting[k] == 4'd0);
    end

    assign flip = ((used[open] != 4'd0) | (notice_done != 4'd0)) & ~((used[~open] != 4'd0) & ~complete[~open]);

    always_ff @(posedge clk) begin
        if (rst) begin
            open <= 1'b0;
        end else if (flip) begin
            open <= ~open;
        end
    end

    // PENDING BITS
    logic [47:0] pending;
    logic [47:0] eligible;
    logic [47:0] sent;
    logic [47:0] done_decode [4];

    assign sent = (grant ? 48'd1 : 48'd0) << pick_core;

    for (genvar b = 0; b < 4; b++) begin : g_decode
        assign done_decode[b] = (notice_done[b] ? 48'd1 : 48'd0) << notice_done_core[b];
    end

    for (genvar c = 0; c < CORES; c++) begin : g_core
        logic [3:0] done_here;
        logic       epoch;

        assign done_here = {done_decode[3][c], done_decode[2][c], done_decode[1][c], done_decode[0][c]};

        always_ff @(posedge clk) begin
            if (rst) begin
                pending[c] <= 1'b0;
                eligible[c] <= 1'b0;
                epoch <= 1'b0;
            end else if (done_here != 4'd0) begin
                pending[c] <= 1'b1;
                eligible[c] <= 1'b0;
                epoch <= open;
            end else begin
                if (sent[c]) begin
                    pending[c] <= 1'b0;
                end
                eligible[c] <= eligible[c] | (pending[c] & complete[epoch]);
            end
        end
    end

    // ROUND-ROBIN PICK
    // The pick is registered to keep the 48-way search off the snoop arbiter's path.
    logic [47:0] candidates;
    logic [47:0] above;
    logic [47:0] masked;
    logic [5:0]  last;
    logic [5:0]  first_masked;
    logic [5:0]  first_any;

    assign candidates = pending & eligible & ~sent;
    assign above = ~((48'd2 << last) - 48'd1);
    assign masked = candidates & above;

    always_comb begin
        first_masked = 6'd0;
        first_any = 6'd0;
        for (int c = CORES - 1; c >= 0; c--) begin
            if (masked[c]) begin
                first_masked = 6'(c);
            end
            if (candidates[c]) begin
                first_any = 6'(c);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pick_valid <= 1'b0;
            pick_core <= 6'd0;
            last <= 6'd47;
        end else begin
            pick_valid <= (candidates != 48'd0);
            pick_core <= (masked != 48'd0) ? first_masked : first_any;
            if (grant) begin
                last <= pick_core;
            end
        end
    end

endmodule
