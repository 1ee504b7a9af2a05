// Recent victim lines, held until every lookup that may have passed the busy check has been compared.
module dir_bank_victim_list #(
    parameter int ENTRIES = 8
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        create,
    input  logic        create_hold,  // result held behind an older lookup
    input  logic [7:0]  create_set,
    input  logic [29:0] create_tag,
    output logic [2:0]  create_entry,
    input  logic        open,         // held result released
    input  logic [2:0]  open_entry,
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
    logic [ENTRIES-1:0] held;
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

    always_comb begin
        create_entry = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            create_entry = create_entry | ({3{place[entry]}} & 3'(entry));
        end
    end

    // LIFETIME
    // An entry counts the lookups between the bank input and tag compare, and for three edges also the arrivals. The
    // arrivals come one cycle late, so these are the lookups that reach the bank up to two edges after the entry.
    // While its result is held the window stays open, so the three edges start when the result is released.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_count
        assign remaining_next[entry] = remaining[entry] + {3'd0, arrive && (window[entry] != 2'd0)} - {3'd0, pass};
        assign window_next[entry]    = held[entry] ? window[entry]
                                     : ((window[entry] != 2'd0) ? window[entry] - 2'd1 : 2'd0);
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
            if (open) begin
                assert (!checking || (valid[open_entry] && held[open_entry]))
                else $error("victim list release of an entry that is not held");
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
        logic        stored_held;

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

        always_ff @(posedge clk) begin
            if (rst) begin
                stored_held <= 1'b0;
            end else if (create && place[entry]) begin
                stored_held <= create_hold;
            end else if (open && (open_entry == 3'(entry))) begin
                stored_held <= 1'b0;
            end
        end

        assign set[entry]       = stored_set;
        assign tag[entry]       = stored_tag;
        assign remaining[entry] = stored_remaining;
        assign window[entry]    = stored_window;
        assign held[entry]      = stored_held;
    end

endmodule
