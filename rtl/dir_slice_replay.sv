// Replay queue for requests whose line is still in a bank pipeline.
module dir_slice_replay (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        push,
    input  logic [1:0]  push_opcode,
    input  logic [5:0]  push_core,
    input  logic [8:0]  push_transaction,
    input  logic [39:0] push_key,
    input  logic        push_waiting,  // the line is in a bank pipeline
    input  logic [4:0]  push_entry,  // table entry that holds it

    input  logic        pop,
    input  logic        rewait,

    input  logic [3:0]      result_valid,
    input  logic [3:0][4:0] result_entry,

    input  logic [39:0] probe_key,
    output logic        probe_queued,  // the line waits here after this edge's pop

    output logic        head_ready,
    output logic [1:0]  head_opcode,
    output logic [5:0]  head_core,
    output logic [8:0]  head_transaction,
    output logic [39:0] head_key,
    output logic        full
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

    localparam int DEPTH = 4;

    typedef struct packed {
        logic [1:0]  opcode;
        logic [5:0]  core;
        logic [8:0]  transaction;
        logic [39:0] key;
    } replay_t;

    replay_t     entry [DEPTH];
    logic [3:0][4:0] wait_entry;
    logic [3:0]  waiting;
    logic [3:0]  valid;
    logic [3:0]  head;  // one-hot
    logic [3:0]  tail;  // one-hot

    assign full = (valid == 4'hf);

    // RELEASE
    // Only one table entry holds a line in the pipeline, and it leaves with its bank result.
    function automatic logic released(input logic [4:0] table_entry);
        logic hit;
        hit = 1'b0;
        for (int b = 0; b < 4; b++) begin
            hit = hit | (result_valid[b] & (result_entry[b] == table_entry));
        end
        return hit;
    endfunction

    // HEAD
    // Read by AND-OR through the one-hot head pointer
    replay_t head_entry;

    always_comb begin
        head_entry = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head_entry = head_entry | ({$bits(replay_t){head[i]}} & entry[i]);
        end
    end

    assign head_ready = ((head & valid & ~waiting) != 4'd0);
    assign head_opcode = head_entry.opcode;
    assign head_core = head_entry.core;
    assign head_transaction = head_entry.transaction;
    assign head_key = head_entry.key;

    // LINE CHECK
    logic [3:0] queued;

    for (genvar i = 0; i < DEPTH; i++) begin : g_check
        assign queued[i] = valid[i] & (entry[i].key == probe_key) & ~(pop & head[i]);
    end

    assign probe_queued = (queued != 4'd0);

    // QUEUE UPDATE
    // The places are used in a ring. Only one of push, pop and rewait happens in a cycle, because one request
    // is decided a cycle.
    logic push_released;  // the pushed request's line leaves the pipeline at this edge

    assign push_released = released(push_entry);

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic       here;
        logic       leave;
        logic       recheck;
        logic       gated_clk;
        logic       wait_clk;
        replay_t    stored;

        assign here = push & tail[i];
        assign leave = pop & head[i];
        assign recheck = rewait & head[i];

        dir_clock_gate u_gate (
            .clk         (clk),
            .enable      (here),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= '{push_opcode, push_core, push_transaction, push_key};
        end

        assign entry[i] = stored;

        // The table entry is read only while the place waits, so it has no reset
        dir_clock_gate u_wait_gate (
            .clk         (clk),
            .enable      (here | recheck),
            .test_enable (scan_en),
            .gated_clk   (wait_clk)
        );

        always_ff @(posedge wait_clk) begin
            wait_entry[i] <= push_entry;
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                waiting[i] <= 1'b0;
                valid[i] <= 1'b0;
            end else begin
                if (here | recheck) begin
                    waiting[i] <= push_waiting & ~push_released;
                end else begin
                    waiting[i] <= waiting[i] & ~released(wait_entry[i]);
                end
                valid[i] <= here | (valid[i] & ~leave);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head <= 4'b0001;
            tail <= 4'b0001;
        end else begin
            if (pop) begin
                head <= {head[2:0], head[3]};
            end
            if (push) begin
                tail <= {tail[2:0], tail[3]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!checking || ({1'b0, push} + {1'b0, pop} + {1'b0, rewait} < 2'd2))
                else $error("replay queue push, pop and rewait together");
            assert (!checking || (!(push & full)))
                else $error("replay queue overflow");
        end
    end

endmodule
