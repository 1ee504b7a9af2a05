// In-flight table of the lines in the bank pipelines and of the busy lines.
module dir_slice_inflight (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    input  logic [39:0]      probe_key,  // {tag, set, bank}, decided in the next cycle
    output logic             probe_wait,
    output logic [4:0]       probe_wait_entry,
    output logic             probe_busy,
    output logic             probe_void,

    input  logic [9:0]       arrival_key,  // {set, bank} of the request stored at this edge
    output logic             arrival_line_wait,
    output logic [4:0]       arrival_entry,

    input  logic             allocate,
    input  logic [39:0]      allocate_key,
    input  logic             allocate_probed,  // the allocated line is the probed line
    output logic             free_valid,
    output logic [4:0]       free_index,
    output logic [31:0]      free_select,  // free_index, one-hot

    input  logic             notice_apply,  // DownDone or BackInvAck
    input  logic [39:0]      notice_key,

    input  logic [3:0]       result_valid,
    input  logic [3:0][4:0]  result_entry,
    input  logic [3:0]       result_busy_valid,
    input  logic [3:0][5:0]  result_busy_count,
    input  logic [3:0]       result_victim,
    input  logic [3:0][29:0] result_victim_tag,

    input  logic [3:0]       pop,
    input  logic [3:0][4:0]  pop_entry,

    output logic [31:0][39:0] entry_key
);

    localparam int ENTRIES = 32;

    // ENTRY STATE
    // An entry is held from dispatch until its result queue place pops, so that the snoop can read the line.
    logic [31:0] pipeline;
    logic [3:0]  pipeline_bank [ENTRIES];  // bank that holds the entry in its pipeline, one-hot
    logic [3:0]  pipeline_bank_n [ENTRIES];  // stored inverted
    logic [31:0] busy;
    logic [31:0] hold;
    logic [31:0][5:0] count;  // notices still awaited

    // FREE ENTRY
    logic [31:0] free;
    logic [31:0] free_first;  // lowest free entry, one-hot

    assign free = ~(hold | busy);
    assign free_valid = (free != 32'd0);
    assign free_first = free & (~free + 32'd1);
    assign free_select = free_first;

    always_comb begin
        free_index = 5'd0;
        for (int e = 0; e < ENTRIES; e++) begin
            free_index = free_index | ({5{free_first[e]}} & 5'(e));
        end
    end

    // RESULT AND POP DECODE
    logic [3:0][31:0] result_hit;
    logic [3:0][31:0] pop_hit;

    for (genvar b = 0; b < 4; b++) begin : g_decode
        assign result_hit[b] = (result_valid[b] ? 32'd1 : 32'd0) << result_entry[b];
        assign pop_hit[b] = (pop[b] ? 32'd1 : 32'd0) << pop_entry[b];
    end

    // NOTICE MATCH
    // A victim line that is busy already gets a second busy entry. A notice takes one count from the
    // lowest-numbered of them, so the line stays busy until every notice has come.
    logic [31:0] notice_match;
    logic [31:0] notice_first;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_notice
        assign notice_match[e] = busy[e] & (entry_key[e] == notice_key);
    end

    assign notice_first = notice_apply ? (notice_match & (~notice_match + 32'd1)) : 32'd0;

    // PROBE
    // The line to be decided in the next cycle is compared now, against the table as this edge leaves it, so
    // that the compare stays off the dispatch decision. Two changes at this edge are not in the compare, so a
    // probe that they concern is void and is made again. A result that makes its victim busy moves its entry to
    // the victim line while the compare still sees the request's line there, so a probe for either line is
    // void. A notice applied at this edge can end a busy state, so a probe in its set is void.
    logic [31:0] place_match;
    logic [31:0] probe_match;
    logic [31:0] wait_next;
    logic [31:0] busy_result;  // busy after this edge's results
    logic [31:0] result_here;
    logic [31:0] renamed;  // moves to its victim line at this edge
    logic [3:0]  victim_busy;
    logic [3:0]  bank_busy;  // the result makes its line busy
    logic [3:0]  victim_probed;  // the probe is for the victim line of this bank's result
    logic [4:0]  wait_entry_next;
    logic        void_next;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_probe
        assign place_match[e] = (entry_key[e][9:0] == probe_key[9:0]);
        assign probe_match[e] = place_match[e] & (entry_key[e][39:10] == probe_key[39:10]);
        assign wait_next[e] = probe_match[e] & pipeline[e] & ~result_here[e];
    end

    // A victim has the set and bank of its request's line, so the entry gives the place and the result the tag
    for (genvar b = 0; b < 4; b++) begin : g_victim
        assign bank_busy[b] = result_busy_valid[b] & (result_busy_count[b] != 6'd0);
        assign victim_busy[b] = result_valid[b] & result_victim[b] & result_busy_valid[b];
        assign victim_probed[b] = victim_busy[b] & (result_victim_tag[b] == probe_key[39:10])
            & ((result_hit[b] & place_match) != 32'd0);
    end

    always_comb begin
        wait_entry_next = {5{allocate_probed}} & free_index;
        for (int e = 0; e < ENTRIES; e++) begin
            wait_entry_next = wait_entry_next | ({5{wait_next[e]}} & 5'(e));
        end
    end

    assign void_next = (notice_apply & (notice_key[9:0] == probe_key[9:0])) | ((renamed & probe_match) != 32'd0)
        | (victim_probed != 4'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            probe_wait <= 1'b0;
            probe_busy <= 1'b0;
            probe_void <= 1'b0;
        end else begin
            probe_wait <= (wait_next != 32'd0) | allocate_probed;
            probe_busy <= ((probe_match & busy_result) != 32'd0);
            probe_void <= void_next;
        end
    end

    always_ff @(posedge clk) begin
        probe_wait_entry <= wait_entry_next;
    end

    // ARRIVAL COMPARE
    // Against the lines that stay in a bank pipeline after this edge. Only the pipeline state is read, and the
    // void cases of the probe do not change it. The compare only holds a request back, and the probe decides on
    // the whole line, so it reads the set and bank alone. Another line of the set can then match too, and the
    // lowest matching entry is recorded so that the hold always ends with a bank result.
    logic [31:0] arrival_match;
    logic [31:0] arrival_first;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_arrival
        assign arrival_match[e] = (entry_key[e][9:0] == arrival_key) & pipeline[e] & ~result_here[e];
    end

    assign arrival_line_wait = (arrival_match != 32'd0);
    assign arrival_first = arrival_match & (~arrival_match + 32'd1);

    always_comb begin
        arrival_entry = 5'd0;
        for (int e = 0; e < ENTRIES; e++) begin
            arrival_entry = arrival_entry | ({5{arrival_first[e]}} & 5'(e));
        end
    end

    // ENTRY UPDATE
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic        allocate_here;
        logic [3:0]  hit_bank;
        logic        busy_here;
        logic [5:0]  count_here;
        logic        victim_here;
        logic [29:0] victim_tag;
        logic        release_here;
        logic        tag_clk;
        logic        place_clk;
        logic        count_clk;
        logic [29:0] tag;
        logic [9:0]  place;

        assign allocate_here = allocate & free_first[e];
        assign hit_bank = {result_hit[3][e], result_hit[2][e], result_hit[1][e], result_hit[0][e]};
        assign result_here[e] = pipeline[e] & (hit_bank != 4'd0);
        assign renamed[e] = pipeline[e] & ((hit_bank & victim_busy) != 4'd0);
        assign release_here = (pop_hit[0][e] | pop_hit[1][e] | pop_hit[2][e] | pop_hit[3][e]);

        // Only the bank whose pipeline holds the entry can report it, so the registered bank bit picks the
        // fields. Selects straight from flip-flops keep the decode of result_entry out of every data bit.
        always_comb begin
            busy_here = 1'b0;
            count_here = 6'd0;
            victim_here = 1'b0;
            victim_tag = 30'd0;
            for (int b = 0; b < 4; b++) begin
                busy_here = busy_here | (pipeline_bank[e][b] & bank_busy[b]);
                count_here = count_here | ({6{pipeline_bank[e][b]}} & result_busy_count[b]);
                victim_here = victim_here | (pipeline_bank[e][b] & result_victim[b]);
                victim_tag = victim_tag | ({30{pipeline_bank[e][b]}} & result_victim_tag[b]);
            end
        end

        // Key storage; the tag is rewritten with the victim's when a replacement makes the victim busy. A free
        // entry has no hold and no pipeline bank, so the five sources are simply ORed and the table check
        // reaches only the gate. An OR of one-hot terms maps to about half the cells of a two-way select.
        dir_clock_gate u_tag_gate (
            .clk         (clk),
            .enable      (allocate_here | (result_here[e] & victim_here)),
            .test_enable (scan_en),
            .gated_clk   (tag_clk)
        );

        dir_clock_gate u_place_gate (
            .clk         (clk),
            .enable      (allocate_here),
            .test_enable (scan_en),
            .gated_clk   (place_clk)
        );

        always_ff @(posedge tag_clk) begin
            tag <= victim_tag | ({30{~hold[e]}} & allocate_key[39:10]);
        end

        always_ff @(posedge place_clk) begin
            place <= allocate_key[9:0];
        end

        assign entry_key[e] = {tag, place};

        // State and count
        // A free entry has no result, release or notice, so an allocation needs no priority over them.
        always_ff @(posedge clk) begin
            if (rst) begin
                pipeline_bank_n[e] <= 4'hf;
                hold[e] <= 1'b0;
            end else begin
                for (int b = 0; b < 4; b++) begin
                    pipeline_bank_n[e][b] <= ~((allocate_here & (allocate_key[1:0] == 2'(b)))
                        | (pipeline_bank[e][b] & ~result_here[e]));
                end
                hold[e] <= allocate_here | (hold[e] & ~release_here);
            end
        end

        // The bank bits are kept inverted, so that the selects above take the flip-flops' inverted outputs
        // without an inverter each.
        assign pipeline_bank[e] = ~pipeline_bank_n[e];
        assign pipeline[e] = (pipeline_bank[e] != 4'd0);

        // A result and a notice never meet in one entry, since one needs it in the pipeline and the other busy
        assign busy_result[e] = result_here[e] ? busy_here : busy[e];

        always_ff @(posedge clk) begin
            if (rst) begin
                busy[e] <= 1'b0;
            end else begin
                busy[e] <= notice_first[e] ? (count[e] != 6'd1) : busy_result[e];
            end
        end

        // The count is read only while the entry is busy, so it has no reset. A busy entry is out of the
        // pipeline, so the busy bit and the bank bits select the data as one OR.
        dir_clock_gate u_count_gate (
            .clk         (clk),
            .enable      (result_here[e] | notice_first[e]),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk) begin
            count[e] <= count_here | ({6{busy[e]}} & (count[e] - 6'd1));
        end
    end

endmodule
