// Recent victim lines, held until every lookup that may have passed the busy check has been compared.
module dir_bank_victim_list #(
    parameter int ENTRIES = 8
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        create,
    input  logic [7:0]  create_set,
    input  logic [29:0] create_tag,
    input  logic        arrive,
    input  logic        pass,
    input  logic [2:0]  pending,
    input  logic [7:0]  check_set,
    input  logic [29:0] check_tag,
    output logic        check_hit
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

    logic [ENTRIES-1:0] valid;
    logic [7:0]         set       [ENTRIES];
    logic [29:0]        tag       [ENTRIES];
    logic [3:0]         remaining [ENTRIES];
    logic [1:0]         window    [ENTRIES];
    logic [ENTRIES-1:0] free;
    logic [ENTRIES-1:0] place;
    logic [ENTRIES-1:0] hits;
    logic [3:0]         remaining_next [ENTRIES];
    logic [1:0]         window_next    [ENTRIES];

    // COMPARE
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_compare
        assign hits[entry] = valid[entry] && (remaining[entry] != 4'd0) && (set[entry] == check_set)
                           && (tag[entry] == check_tag);
    end

    assign check_hit = |hits;

    // PLACE FOR A NEW VICTIM
    assign free  = ~valid;
    assign place = free & ~(free - 1'b1);

    // LIFETIME
    // An entry counts the lookups between the bank input and tag compare, and for three edges also the arrivals. The
    // arrivals come one cycle late, so these are the lookups that reach the bank up to two edges after the entry.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_count
        assign remaining_next[entry] = remaining[entry] + {3'd0, arrive && (window[entry] != 2'd0)} - {3'd0, pass};
        assign window_next[entry]    = (window[entry] != 2'd0) ? window[entry] - 2'd1 : 2'd0;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
        end else begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (create && place[entry]) begin
                    valid[entry] <= 1'b1;
                end else if ((remaining_next[entry] == 4'd0) && (window_next[entry] == 2'd0)) begin
                    valid[entry] <= 1'b0;
                end
            end
            if (create) begin
                assert (!checking || (free != '0))
                else $error("victim list overflow");
            end
        end
    end

    // ENTRY STORAGE
    // Each entry's fields are registers of their own in a generate block, as in the write queue, so that the
    // netlist names every register after its entry. Written as one loop over the arrays, synthesis named the
    // second entry's registers as bits of the first.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic [7:0]  stored_set;
        logic [29:0] stored_tag;
        logic [3:0]  stored_remaining;
        logic [1:0]  stored_window;

        always_ff @(posedge clk) begin
            if (create && place[entry]) begin
                stored_set       <= create_set;
                stored_tag       <= create_tag;
                stored_remaining <= {1'b0, pending};
                stored_window    <= 2'd3;
            end else if (valid[entry]) begin
                stored_remaining <= remaining_next[entry];
                stored_window    <= window_next[entry];
            end
        end

        assign set[entry]       = stored_set;
        assign tag[entry]       = stored_tag;
        assign remaining[entry] = stored_remaining;
        assign window[entry]    = stored_window;
    end

endmodule
