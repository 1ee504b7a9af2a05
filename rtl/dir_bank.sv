// One directory bank: 256 sets of 8 ways in four SRAMs, with its lookup pipeline and write queues.
module dir_bank (
    input  logic         core_clk,
    input  logic         core_rst,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,  // chains are stitched in layout
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out,
    input  logic         lookup_valid,
    input  logic [2:0]   lookup_kind,
    input  logic [5:0]   lookup_core,
    input  logic [4:0]   lookup_entry,
    input  logic [7:0]   lookup_set,
    input  logic [29:0]  lookup_tag,
    output logic         lookup_credit,
    output logic         init_done,
    input  logic         vector_enable,
    input  logic         inject_single,
    input  logic         inject_double,
    input  logic [5:0]   inject_position,
    output logic         inject_armed,
    output logic         result_valid,
    output logic [4:0]   result_entry,
    output logic [1:0]   result_resp_op,
    output logic [5:0]   result_acks,
    output logic         result_owner_valid,
    output logic [5:0]   result_owner,
    output logic         result_snoop_valid,
    output logic [2:0]   result_snoop_op,
    output logic [47:0]  result_snoop_targets,
    output logic [5:0]   result_snoop_requester,
    output logic         result_victim,
    output logic [29:0]  result_victim_tag,
    output logic         result_busy_valid,
    output logic [5:0]   result_busy_count,
    output logic         notice_done,
    output logic [5:0]   notice_done_core,
    output logic [3:0]   err_corrected,
    output logic [3:0]   err_uncorrectable,
    output logic         vec_req_valid,
    output logic [1:0]   vec_req_op,
    output logic [11:0]  vec_req_slot,
    output logic [47:0]  vec_req_data,
    input  logic         vec_credit,
    input  logic         vec_resp_valid,
    input  logic [11:0]  vec_resp_slot,
    input  logic [47:0]  vec_resp_data,
    input  logic         vec_resp_full,
    input  logic         vec_resp_uncorrectable
);

    localparam logic [1:0] VECTOR_ALLOC = 2'd0;
    localparam logic [1:0] VECTOR_READ  = 2'd1;

    // A lookup is {kind, core, entry, set, tag}.
    localparam int KIND = 49;
    localparam int CORE = 43;
    localparam int ENTRY = 38;
    localparam int SET = 30;

    // Waiting places and the entries of the result order.
    localparam int PLACE_POINTER_BITS = 1;
    localparam int ORDER_POINTER_BITS = 2;
    localparam int ORDER_ENTRIES = 1 << ORDER_POINTER_BITS;
    localparam int FRAME_BITS = 590;

    // A result order entry is {fields, victim entry, notice core, notice, request}.
    localparam int RESULT_BITS = 127;
    localparam int NOTICE_CORE = 2;
    localparam int VICTIM_ENTRY = 8;
    localparam int FIELDS = 11;
    localparam int VICTIM_FLAG = 48;

    function automatic logic [3:0] count8(input logic [7:0] flags);
        logic [3:0] total;
        total = '0;
        for (int index = 0; index < 8; index++) begin
            total = total + {3'd0, flags[index]};
        end
        return total;
    endfunction

    // RESET AND SCAN
    logic rst;

    always_ff @(posedge core_clk) begin
        rst <= core_rst;
    end

    // Chains are stitched in layout, so the scan outputs are tied off here.
    assign scan_out = '0;

    // PIN REGISTERS
    logic        vector_enable_q;
    logic        inject_single_q;
    logic        inject_double_q;
    logic        vec_credit_q;
    logic        answer_valid;
    logic [11:0] answer_slot;
    logic [47:0] answer_data;
    logic        answer_full;
    logic        answer_error;

    always_ff @(posedge core_clk) begin
        if (rst) begin
            vector_enable_q <= 1'b0;
            inject_single_q <= 1'b0;
            inject_double_q <= 1'b0;
            vec_credit_q    <= 1'b0;
            answer_valid    <= 1'b0;
        end else begin
            vector_enable_q <= vector_enable;
            inject_single_q <= inject_single;
            inject_double_q <= inject_double;
            vec_credit_q    <= vec_credit;
            answer_valid    <= vec_resp_valid;
        end
    end

    always_ff @(posedge core_clk) begin
        answer_slot  <= vec_resp_slot;
        answer_data  <= vec_resp_data;
        answer_full  <= vec_resp_full;
        answer_error <= vec_resp_uncorrectable;
    end

    // INPUT QUEUE
    logic        accept;
    logic        arrived;  // accept, one cycle later
    logic [3:0][51:0] queue;
    logic [3:0]  queue_clk;
    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic [3:0]  queue_used;  // a flag for each place, not a count, to keep lookup_valid shallow
    logic [51:0] head;
    logic        issue;

    assign accept = lookup_valid && init_done;

    for (genvar place = 0; place < 4; place++) begin : g_queue
        dir_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (accept && (queue_tail == 2'(place))),
            .test_enable (scan_en),
            .gated_clk   (queue_clk[place])
        );

        logic [51:0] stored;

        always_ff @(posedge queue_clk[place]) begin
            stored <= {lookup_kind, lookup_core, lookup_entry, lookup_set, lookup_tag};
        end

        assign queue[place] = stored;
    end

    always_ff @(posedge core_clk) begin
        if (rst) begin
            queue_head    <= '0;
            queue_tail    <= '0;
            queue_used    <= '0;
            lookup_credit <= 1'b0;
            arrived       <= 1'b0;
        end else begin
            queue_head    <= queue_head + {1'b0, issue};
            queue_tail    <= queue_tail + {1'b0, accept};
            for (int place = 0; place < 4; place++) begin
                if (accept && (queue_tail == 2'(place))) begin
                    queue_used[place] <= 1'b1;
                end else if (issue && (queue_head == 2'(place))) begin
                    queue_used[place] <= 1'b0;
                end
            end
            lookup_credit <= issue;
            arrived       <= accept;
        end
    end

    assign head = queue[queue_head];

    // STAGE STATE
    logic              s3_valid;
    logic              s3_read;
    logic [51:0]       s3_lookup;
    logic              s4_valid;
    logic              s4_fresh;
    logic [51:0]       s4_lookup;
    logic [7:0][56:0]  s4_ways;
    logic [7:0]        s4_single;
    logic [7:0]        s4_double;
    logic              s5_valid;
    logic              s5_reloaded;  // back from a waiting place, its result entry reserved
    logic [51:0]       s5_lookup;
    logic              s5_hit;
    logic              s5_replace;
    logic              s5_race;
    logic [7:0]        s5_way_onehot;
    logic [1:0]        s5_state;
    logic [23:0]       s5_field;
    logic [29:0]       s5_tag;
    logic              s5_vector;
    logic              s5_grow;
    logic              s5_allocate;
    logic [3:0]        s5_need;
    logic [7:0][56:0]  s5_ways;
    logic [7:0]        s5_error_ways;
    logic              s5_wait;
    logic [47:0]       s5_old;
    logic              s5_listed;
    logic              s5_error;
    logic              s5_full;
    logic [11:0]       s5_slot;
    logic              s5_unsent;    // allocation not yet sent to the overflow

    // PIPELINE CONTROL
    // A lookup waits while an older lookup to its set has not yet put its words in the write queues.
    logic        s5_go;
    logic        s5_park;
    logic        s5_free;
    logic        answer_now;
    logic        s5_first;  // the next answer is for the lookup at E6
    logic        reload;
    logic        reload_early;
    logic        read_next;
    logic        place_open;
    logic        place_free;
    logic        place_ready;
    logic        place_waiting;
    logic        place_allocating;
    logic        place_same_set;
    logic        order_room;
    logic        order_admit;
    logic [ORDER_POINTER_BITS:0] order_used;
    logic        s4_move;
    logic        s4_accept;
    logic        s3_move;
    logic        replay;
    logic        same_set;
    logic        read;
    logic [7:0]  read_set;
    logic [3:0]  queue_full;
    logic        drain_first;
    logic [2:0]  vector_waiting;
    logic        vector_clear;
    logic        vector_idle;
    logic        s5_send;
    logic        sweeping;
    logic [7:0]  sweep_address;

    assign order_room = order_used != (ORDER_POINTER_BITS + 1)'(ORDER_ENTRIES);
    assign s5_go      = s5_valid && (!s5_wait || answer_now) && ((s5_need & queue_full) == 4'd0)
                     && (s5_reloaded || order_room);

    // A lookup that still waits for its vector at E6 parks in a waiting place when a later lookup or a parked
    // lookup wants E6. A parked lookup goes back to E6 ahead of the lookup at E5: a read one cycle before its
    // answer, when the credit of its read shows that the answer comes next, so that it completes as if it had
    // stayed, and any other lookup once its answer is in. A lookup back from a place is the oldest one that waits,
    // so it never parks again. An allocation not yet sent holds E6 and never parks.
    assign reload_early = place_open && read_next && (s5_first ? (s5_reloaded && answer_now) : !answer_valid);
    assign s5_park      = s5_valid && s5_wait && !s5_reloaded && !s5_unsent && !answer_now
                       && (s4_valid || place_ready || reload_early) && (place_free || place_ready || reload_early);
    assign s5_free      = !s5_valid || s5_go || s5_park;
    assign reload       = (place_ready || reload_early) && s5_free;

    // A lookup enters E6 only with a result entry to spare, so that it can always park or complete.
    assign order_admit = (order_used < (ORDER_POINTER_BITS + 1)'(ORDER_ENTRIES - 1))
                      || ((order_used == (ORDER_POINTER_BITS + 1)'(ORDER_ENTRIES - 1)) && (!s5_valid || s5_reloaded));
    assign s4_move     = s4_valid && s5_free && !reload && (vector_waiting <= 3'd1) && order_admit;
    assign s4_accept   = !s4_valid || s4_move;
    assign s3_move     = s3_valid && s3_read && s4_accept;

    // SRAM data is only there in the cycle after the read, so a lookup held at E3 reads its set again.
    assign replay = s3_valid && !s3_read && s4_accept && !drain_first;

    assign same_set = (s3_valid && (s3_lookup[SET +: 8] == head[SET +: 8]))
                   || (s4_valid && (s4_lookup[SET +: 8] == head[SET +: 8]))
                   || (s5_valid && (s5_lookup[SET +: 8] == head[SET +: 8]) && !s5_go)
                   || place_same_set;

    assign issue    = init_done && (queue_used != 4'd0) && (!s3_valid || s3_move) && !same_set && !drain_first;
    assign read     = issue || replay;
    assign read_set = replay ? s3_lookup[SET +: 8] : head[SET +: 8];

    // E3 SRAM READ
    always_ff @(posedge core_clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
            s3_read  <= 1'b0;
        end else begin
            s3_valid <= issue || (s3_valid && !s3_move);
            s3_read  <= read;
        end
    end

    always_ff @(posedge core_clk) begin
        if (issue) begin
            s3_lookup <= head;
        end
    end

    // SRAMS AND WRITE QUEUES
    logic [3:0][127:0] read_data;
    logic [3:0]        queued_hit;
    logic [3:0][113:0] queued_word;
    logic [3:0]        queue_insert;
    logic [3:0][113:0] insert_word;
    logic [3:0][3:0]   insert_inject;
    logic [3:0]        drain;
    logic [3:0]        drain_valid;
    logic [3:0][7:0]   drain_set;
    logic [3:0][113:0] drain_word;
    logic [3:0][3:0]   drain_inject;
    logic [3:0]        inject_held;
    logic [3:0]        injected_head;
    logic [63:0]       low_flip;
    logic [63:0]       high_flip;
    logic [3:0]        write_words;
    logic [3:0][113:0] new_words;

    for (genvar sram = 0; sram < 4; sram++) begin : g_sram
        logic [63:0]  low_code;
        logic [63:0]  high_code;
        logic [127:0] write_data;
        logic [7:0]   address;

        dir_bank_write_queue #(
            .POINTER_BITS (3)
        ) u_write_queue (
            .clk           (core_clk),
            .rst           (rst),
            .test_enable   (scan_en),
            .lookup_set    (s3_lookup[SET +: 8]),
            .lookup_hit    (queued_hit[sram]),
            .lookup_word   (queued_word[sram]),
            .insert        (queue_insert[sram]),
            .insert_set    (s5_lookup[SET +: 8]),
            .insert_word   (insert_word[sram]),
            .insert_inject (insert_inject[sram]),
            .drain         (drain[sram]),
            .head_valid    (drain_valid[sram]),
            .head_set      (drain_set[sram]),
            .head_word     (drain_word[sram]),
            .head_inject   (drain_inject[sram]),
            .inject_held   (inject_held[sram]),
            .full          (queue_full[sram])
        );

        // Queued words go to the SRAM in cycles without a lookup read. A word that carries an injection drains
        // alone, so that one pair of inversion masks serves all four SRAMs.
        assign injected_head[sram] = drain_valid[sram] && (drain_inject[sram] != 4'b0000);
        assign drain[sram] = !sweeping && !read && drain_valid[sram]
                           && (injected_head[sram] || (injected_head == 4'd0));

        dir_entry_ecc_encode u_encode_low (
            .data (drain_word[sram][56:0]),
            .code (low_code)
        );

        dir_entry_ecc_encode u_encode_high (
            .data (drain_word[sram][113:57]),
            .code (high_code)
        );

        assign write_data = sweeping ? 128'd0 : {high_code ^ high_flip, low_code ^ low_flip};
        assign address    = sweeping ? sweep_address : (read ? read_set : drain_set[sram]);

        dir_sram_256x128 u_sram (
            .clk        (core_clk),
            .enable     (sweeping || read || drain[sram]),
            .write      (sweeping || drain[sram]),
            .address    (address),
            .write_data (write_data),
            .read_data  (read_data[sram])
        );
    end

    // A full write queue takes the SRAMs from the lookups for one cycle, in which every queue drains a word.
    assign drain_first = queue_full != 4'd0;

    // CLEAR AFTER RESET
    always_ff @(posedge core_clk) begin
        if (rst) begin
            sweeping      <= 1'b1;
            sweep_address <= '0;
            init_done     <= 1'b0;
        end else if (sweeping) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'hFF) begin
                sweeping  <= 1'b0;
                init_done <= 1'b1;
            end
        end
    end

    // E4 CORRECTION AND MERGE
    logic [7:0][56:0] corrected;
    logic [7:0]       single;
    logic [7:0]       double;
    logic [7:0][56:0] merged;
    logic [7:0]       queued_ways;
    logic             s4_clk;

    for (genvar way = 0; way < 8; way++) begin : g_correct
        dir_entry_ecc_decode u_decode (
            .code         (read_data[way / 2][64 * (way % 2) +: 64]),
            .data         (corrected[way]),
            .single_error (single[way]),
            .double_error (double[way])
        );

        assign queued_ways[way] = queued_hit[way / 2];

        // A double-bit error makes the way invalid, and the zero entry is written back.
        assign merged[way] = queued_hit[way / 2] ? queued_word[way / 2][57 * (way % 2) +: 57]
                           : (double[way] ? 57'd0 : corrected[way]);
    end

    dir_clock_gate u_s4_gate (
        .clk         (core_clk),
        .enable      (s3_move),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    always_ff @(posedge s4_clk) begin
        s4_lookup <= s3_lookup;
        s4_ways   <= merged;
        s4_single <= single & ~queued_ways;
        s4_double <= double & ~queued_ways;
    end

    always_ff @(posedge core_clk) begin
        if (rst) begin
            s4_valid          <= 1'b0;
            s4_fresh          <= 1'b0;
            err_corrected     <= '0;
            err_uncorrectable <= '0;
        end else begin
            s4_valid          <= s3_move || (s4_valid && !s4_move);
            s4_fresh          <= s3_move;
            err_corrected     <= s4_fresh ? count8(s4_single) : 4'd0;
            err_uncorrectable <= s4_fresh ? count8(s4_double) : 4'd0;
        end
    end

    // E5 TAG COMPARE
    logic              race;
    logic              match_hit;
    logic              match_replace;
    logic [7:0]        match_way;
    logic [1:0]        match_state;
    logic [23:0]       match_field;
    logic [29:0]       match_tag;
    logic              match_vector;
    logic              match_listed;
    logic              match_grow;
    logic              match_allocate;
    logic              match_read;
    logic [47:0]       match_old;
    logic [47:0]       match_allocate_sharers;
    logic [3:0]        match_need;
    logic [2:0]        pending;
    logic [2:0]        pending_next;
    logic              victim_create;
    logic [2:0]        victim_entry;
    logic              order_direct;
    logic              release_victim;
    logic [RESULT_BITS-1:0] release_result;
    logic [FRAME_BITS-1:0]  s5_frame;
    logic [FRAME_BITS-1:0]  match_frame;
    logic [FRAME_BITS-1:0]  place_frame;
    logic [47:0]       place_old;
    logic              place_listed;
    logic              place_error;
    logic              place_full;
    logic [11:0]       place_slot;
    logic              s5_clk;

    dir_bank_match u_match (
        .kind             (s4_lookup[KIND +: 3]),
        .core             (s4_lookup[CORE +: 6]),
        .tag              (s4_lookup[29:0]),
        .ways             (s4_ways),
        .error_ways       (s4_single | s4_double),
        .race             (race),
        .vector_enable    (vector_enable_q),
        .hit              (match_hit),
        .replace          (match_replace),
        .way_onehot       (match_way),
        .select_state     (match_state),
        .select_field     (match_field),
        .select_tag       (match_tag),
        .select_vector    (match_vector),
        .listed           (match_listed),
        .grow             (match_grow),
        .allocate         (match_allocate),
        .read             (match_read),
        .old_sharers      (match_old),
        .allocate_sharers (match_allocate_sharers),
        .need_words       (match_need)
    );

    // Lookups between the bank input and tag compare, counted for the victim list. Arrivals are taken from a register
    // to keep the pin off the counters, so a lookup is counted one edge after it arrives.
    assign pending_next = pending + {2'd0, arrived} - {2'd0, s4_move};

    always_ff @(posedge core_clk) begin
        if (rst) begin
            pending <= '0;
        end else begin
            pending <= pending_next;
        end
    end

    dir_bank_victim_list u_victim_list (
        .clk          (core_clk),
        .rst          (rst),
        .create       (victim_create),
        .create_hold  (!order_direct),
        .create_set   (s5_lookup[SET +: 8]),
        .create_tag   (s5_tag),
        .create_entry (victim_entry),
        .open         (release_victim),
        .open_entry   (release_result[VICTIM_ENTRY +: 3]),
        .arrive       (arrived),
        .pass         (s4_move),
        .pending      (pending_next),
        .check_set    (s4_lookup[SET +: 8]),
        .check_tag    (s4_lookup[29:0]),
        .check_hit    (race)
    );

    dir_clock_gate u_s5_gate (
        .clk         (core_clk),
        .enable      (s4_move || reload),
        .test_enable (scan_en),
        .gated_clk   (s5_clk)
    );

    // The frame of a lookup at E6 starts with the lookup and its allocation flag, the order that the waiting
    // places expect.
    assign match_frame = {s4_ways, s4_single | s4_double, match_need, match_way, match_state, match_field, match_tag,
                          match_hit, match_replace, race, match_vector, match_grow, match_allocate, s4_lookup};
    assign s5_frame    = {s5_ways, s5_error_ways, s5_need, s5_way_onehot, s5_state, s5_field, s5_tag,
                          s5_hit, s5_replace, s5_race, s5_vector, s5_grow, s5_allocate, s5_lookup};

    always_ff @(posedge s5_clk) begin
        {s5_ways, s5_error_ways, s5_need, s5_way_onehot, s5_state, s5_field, s5_tag,
         s5_hit, s5_replace, s5_race, s5_vector, s5_grow, s5_allocate, s5_lookup} <= reload ? place_frame : match_frame;
    end

    // VECTOR ANSWER
    // Answers come in the order of the fetches. A parked lookup is older than a lookup that came to E6 from E5, so
    // an answer goes to the oldest open place first, unless E6 holds a lookup back from a place.
    logic [5:0]  s5_core;
    logic        answer_listed;
    logic [47:0] current_old;
    logic        current_listed;
    logic        current_error;
    logic        current_full;
    logic [11:0] current_slot;

    assign s5_core    = s5_lookup[CORE +: 6];
    assign s5_first   = s5_wait && (s5_reloaded || !place_waiting);
    assign answer_now = s5_first && answer_valid;

    always_comb begin
        answer_listed = 1'b0;
        for (int index = 0; index < 48; index++) begin
            answer_listed = answer_listed | (answer_data[index] && (s5_core == 6'(index)));
        end
    end

    assign current_old    = (answer_now && !s5_allocate) ? answer_data : s5_old;
    assign current_listed = (answer_now && !s5_allocate) ? answer_listed : s5_listed;
    assign current_error  = answer_now ? answer_error : s5_error;
    assign current_full   = answer_now ? answer_full : s5_full;
    assign current_slot   = answer_now ? answer_slot : s5_slot;

    // CHECK ENABLE
    // The assertions wait for a reset of four cycles, because every register is arbitrary until then and the
    // reset synchronizer's own two stages can show a short pulse. The counter and flag feed only assertions, so
    // synthesis removes them.
    logic [1:0] reset_length = 2'd0;
    logic       checking = 1'b0;

    always_ff @(posedge core_clk) begin
        if (!rst) begin
            reset_length <= 2'd0;
        end else if (reset_length != 2'd3) begin
            reset_length <= reset_length + 2'd1;
        end
        if (reset_length == 2'd3) begin
            checking <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (rst) begin
            s5_valid    <= 1'b0;
            s5_wait     <= 1'b0;
            s5_reloaded <= 1'b0;
            s5_unsent   <= 1'b0;
        end else begin
            s5_valid <= s4_move || reload || (s5_valid && !s5_go && !s5_park);
            if (reload) begin
                s5_wait <= !place_ready;
            end else if (s4_move) begin
                s5_wait <= match_read || match_allocate;
            end else if (answer_now) begin
                s5_wait <= 1'b0;
            end
            if (reload) begin
                s5_reloaded <= 1'b1;
            end else if (s4_move) begin
                s5_reloaded <= 1'b0;
            end
            if (reload) begin
                s5_unsent <= 1'b0;
            end else if (s4_move) begin
                s5_unsent <= match_allocate && !vector_idle;
            end else if (s5_send) begin
                s5_unsent <= 1'b0;
            end
        end
        if (!rst) begin
            assert (!checking || (!answer_valid || place_waiting || s5_first))
            else $error("vector answer without a waiting lookup");
            assert (!checking || !(s5_valid && s5_reloaded && s5_wait && !answer_valid))
            else $error("lookup back from a place without its answer");
            assert (!checking || !(s5_go && !s5_reloaded && !order_direct && !order_room))
            else $error("result order overflow");
            assert (!checking || !(answer_now && s5_unsent))
            else $error("vector answer for an allocation not yet sent");
            assert (!checking || !(s5_send && s4_move))
            else $error("allocation sent from E6 beside a fetch at E5");
        end
    end

    always_ff @(posedge core_clk) begin
        if (reload) begin
            s5_old    <= place_old;
            s5_listed <= place_listed;
            s5_error  <= place_error;
            s5_full   <= place_full;
            s5_slot   <= place_slot;
        end else if (s4_move) begin
            s5_old    <= match_old;
            s5_listed <= match_listed;
            s5_error  <= 1'b0;
            s5_full   <= 1'b0;
            s5_slot   <= '0;
        end else if (answer_now) begin
            s5_old    <= current_old;
            s5_listed <= current_listed;
            s5_error  <= answer_error;
            s5_full   <= answer_full;
            s5_slot   <= answer_slot;
        end
    end

    // WAITING PLACES
    dir_bank_vector_wait #(
        .POINTER_BITS (PLACE_POINTER_BITS),
        .FRAME_BITS   (FRAME_BITS)
    ) u_vector_wait (
        .clk          (core_clk),
        .rst          (rst),
        .test_enable  (scan_en),
        .park         (s5_park),
        .park_frame   (s5_frame),
        .park_old     (s5_old),
        .park_listed  (s5_listed),
        .answer       (answer_valid && !s5_first),
        .answer_slot  (answer_slot),
        .answer_data  (answer_data),
        .answer_full  (answer_full),
        .answer_error (answer_error),
        .reload       (reload),
        .check_set    (head[SET +: 8]),
        .check_hit    (place_same_set),
        .free         (place_free),
        .waiting      (place_waiting),
        .allocating   (place_allocating),
        .head_ready   (place_ready),
        .head_open    (place_open),
        .head_frame   (place_frame),
        .head_old     (place_old),
        .head_listed  (place_listed),
        .head_error   (place_error),
        .head_full    (place_full),
        .head_slot    (place_slot)
    );

    // VECTOR PORT
    // An allocation goes to the overflow only when it leaves at once and nothing of this bank ahead of it there
    // can delay its answer, so that the grow round trip is the slot claim and at most one read at the head of the
    // overflow queue. A grow that finds the port busy at E5 moves to E6 unsent, holds it, and sends its allocation
    // from there once the port is clear.
    logic        update_valid;
    logic [1:0]  update_op;
    logic [11:0] update_slot;
    logic [47:0] update_data;
    logic [47:0] s5_sharers;

    assign vector_idle = vector_clear && !place_allocating && !(s5_valid && s5_allocate && s5_wait && !s5_unsent);
    assign s5_send     = s5_unsent && vector_idle;

    always_comb begin
        for (int index = 0; index < 48; index++) begin
            s5_sharers[index] = s5_old[index] || (s5_core == 6'(index));
        end
    end

    dir_bank_vector_port u_vector_port (
        .clk          (core_clk),
        .rst          (rst),
        .credit       (vec_credit_q),
        .answer_valid (vec_resp_valid),
        .update_valid (s5_go && update_valid),
        .update_op    (update_op),
        .update_slot  (update_slot),
        .update_data  (update_data),
        .fetch_valid  (s5_send || (s4_move && (match_read || (match_allocate && vector_idle)))),
        .fetch_op     ((s5_unsent || match_allocate) ? VECTOR_ALLOC : VECTOR_READ),
        .fetch_slot   ((s5_unsent || match_allocate) ? 12'd0 : match_field[11:0]),
        .fetch_data   (s5_unsent ? s5_sharers : (match_allocate ? match_allocate_sharers : 48'd0)),
        .waiting      (vector_waiting),
        .clear        (vector_clear),
        .read_next    (read_next),
        .req_valid    (vec_req_valid),
        .req_op       (vec_req_op),
        .req_slot     (vec_req_slot),
        .req_data     (vec_req_data)
    );

    // E6 PROTOCOL ACTION
    logic [1:0]  action_resp_op;
    logic [5:0]  action_acks;
    logic        action_owner_valid;
    logic [5:0]  action_owner;
    logic        action_snoop_valid;
    logic [2:0]  action_snoop_op;
    logic [47:0] action_snoop_targets;
    logic [5:0]  action_snoop_requester;
    logic        action_victim;
    logic        action_busy_valid;
    logic [5:0]  action_busy_count;
    logic        s5_request;
    logic        s5_notice;

    dir_bank_action u_action (
        .kind            (s5_lookup[KIND +: 3]),
        .core            (s5_core),
        .tag             (s5_lookup[29:0]),
        .hit             (s5_hit),
        .replace         (s5_replace),
        .race            (s5_race),
        .way_onehot      (s5_way_onehot),
        .select_state    (s5_state),
        .select_field    (s5_field),
        .select_vector   (s5_vector),
        .listed          (current_listed),
        .grow            (s5_grow),
        .allocate        (s5_allocate),
        .old_sharers     (current_old),
        .vector_error    (s5_vector && current_error),
        .vector_full     (current_full),
        .vector_slot     (current_slot),
        .ways            (s5_ways),
        .error_ways      (s5_error_ways),
        .resp_op         (action_resp_op),
        .acks            (action_acks),
        .owner_valid     (action_owner_valid),
        .owner           (action_owner),
        .snoop_valid     (action_snoop_valid),
        .snoop_op        (action_snoop_op),
        .snoop_targets   (action_snoop_targets),
        .snoop_requester (action_snoop_requester),
        .victim          (action_victim),
        .busy_valid      (action_busy_valid),
        .busy_count      (action_busy_count),
        .write_words     (write_words),
        .words           (new_words),
        .update_valid    (update_valid),
        .update_op       (update_op),
        .update_slot     (update_slot),
        .update_data     (update_data)
    );

    assign s5_request    = s5_lookup[KIND +: 3] <= 3'd2;
    assign s5_notice     = (s5_lookup[KIND +: 3] == 3'd3) || (s5_lookup[KIND +: 3] == 3'd4);
    assign victim_create = s5_go && s5_request && action_victim;

    // WRITE QUEUE INSERT AND ERROR INJECTION
    // An armed injection goes with the entry that the lookup changes. A lookup that only rewrites words (used bits,
    // corrected errors) puts it into the low entry of the first word that it writes.
    logic [1:0] inject_mask;
    logic [3:0] changed_words;
    logic [3:0] inject_candidates;
    logic [3:0] inject_word;
    logic       inject_take;

    for (genvar word = 0; word < 4; word++) begin : g_changed
        assign changed_words[word] = s5_way_onehot[2 * word] | s5_way_onehot[2 * word + 1];
    end

    assign inject_candidates = ((write_words & changed_words) != 4'd0) ? (write_words & changed_words) : write_words;
    assign inject_word = inject_candidates & ~(inject_candidates - 4'd1);
    // One injection at a time sits in the write queues, since they share the position register
    assign inject_take = s5_go && (write_words != 4'd0) && (inject_mask != 2'b00) && (inject_held == 4'd0);

    for (genvar sram = 0; sram < 4; sram++) begin : g_insert
        logic high;

        assign high = changed_words[sram] && s5_way_onehot[2 * sram + 1];
        assign queue_insert[sram]  = s5_go && write_words[sram];
        assign insert_word[sram]   = new_words[sram];
        assign insert_inject[sram] = !(inject_take && inject_word[sram]) ? 4'b0000
                                   : (high ? {inject_mask, 2'b00} : {2'b00, inject_mask});
    end

    // INJECTION POSITION
    // The position is taken with the arm pulse and moves to the queued copy when the injection enters a write
    // queue, so a new arm cannot move an injection that is still queued.
    logic [5:0]  armed_position;
    logic [5:0]  queued_position;
    logic [63:0] first_bit;
    logic [63:0] second_bit;
    logic [1:0]  low_kind;
    logic [1:0]  high_kind;

    always_ff @(posedge core_clk) begin
        if (inject_single || inject_double) begin
            armed_position <= inject_position;
        end
        if (inject_take) begin
            queued_position <= armed_position;
        end
    end

    assign first_bit  = 64'd1 << queued_position;
    assign second_bit = {first_bit[62:0], first_bit[63]};

    always_comb begin
        low_kind  = 2'b00;
        high_kind = 2'b00;
        for (int sram = 0; sram < 4; sram++) begin
            low_kind  = low_kind | drain_inject[sram][1:0];
            high_kind = high_kind | drain_inject[sram][3:2];
        end
    end

    assign low_flip  = ({64{low_kind[0]}} & first_bit) | ({64{low_kind[1]}} & second_bit);
    assign high_flip = ({64{high_kind[0]}} & first_bit) | ({64{high_kind[1]}} & second_bit);

    always_ff @(posedge core_clk) begin
        if (rst) begin
            inject_mask  <= 2'b00;
            inject_armed <= 1'b0;
        end else begin
            if (inject_double_q) begin
                inject_mask <= 2'b11;
            end else if (inject_single_q) begin
                inject_mask <= 2'b01;
            end else if (inject_take) begin
                inject_mask <= 2'b00;
            end
            inject_armed <= (inject_mask != 2'b00) || inject_double_q || inject_single_q || (inject_held != 4'd0);
        end
    end

    // RESULT ORDER
    logic [115:0]           action_fields;
    logic [RESULT_BITS-1:0] complete_result;
    logic                   order_release;
    logic                   direct_request;
    logic                   direct_notice;
    logic                   release_request;
    logic                   release_notice;

    assign action_fields   = {s5_lookup[ENTRY +: 5], action_resp_op, action_acks, action_owner_valid, action_owner,
                              action_snoop_valid, action_snoop_op, action_snoop_targets, action_snoop_requester,
                              action_victim, action_victim ? s5_tag : 30'd0, action_busy_valid, action_busy_count};
    assign complete_result = {action_fields, victim_entry, s5_core, s5_notice, s5_request};

    dir_bank_result_order #(
        .POINTER_BITS (ORDER_POINTER_BITS),
        .RESULT_BITS  (RESULT_BITS)
    ) u_result_order (
        .clk             (core_clk),
        .rst             (rst),
        .test_enable     (scan_en),
        .reserve         (s5_park),
        .complete        (s5_go),
        .reloaded        (s5_reloaded),
        .complete_result (complete_result),
        .direct          (order_direct),
        .release_valid   (order_release),
        .release_result  (release_result),
        .used            (order_used)
    );

    assign direct_request  = order_direct && s5_request;
    assign direct_notice   = order_direct && s5_notice;
    assign release_request = order_release && release_result[0];
    assign release_notice  = order_release && release_result[1];
    assign release_victim  = release_request && release_result[VICTIM_FLAG];

    // E6 RESULT
    always_ff @(posedge core_clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            notice_done  <= 1'b0;
        end else begin
            result_valid <= direct_request || release_request;
            notice_done  <= direct_notice || release_notice;
        end
    end

    always_ff @(posedge core_clk) begin
        if (direct_request) begin
            {result_entry, result_resp_op, result_acks, result_owner_valid, result_owner, result_snoop_valid,
             result_snoop_op, result_snoop_targets, result_snoop_requester, result_victim, result_victim_tag,
             result_busy_valid, result_busy_count} <= action_fields;
        end else if (release_request) begin
            {result_entry, result_resp_op, result_acks, result_owner_valid, result_owner, result_snoop_valid,
             result_snoop_op, result_snoop_targets, result_snoop_requester, result_victim, result_victim_tag,
             result_busy_valid, result_busy_count} <= release_result[FIELDS +: 116];
        end else begin
            {result_entry, result_resp_op, result_acks, result_owner_valid, result_owner, result_snoop_valid,
             result_snoop_op, result_snoop_targets, result_snoop_requester, result_victim, result_victim_tag,
             result_busy_valid, result_busy_count} <= '0;
        end
        if (direct_notice) begin
            notice_done_core <= s5_core;
        end else if (release_notice) begin
            notice_done_core <= release_result[NOTICE_CORE +: 6];
        end else begin
            notice_done_core <= 6'd0;
        end
    end

endmodule
