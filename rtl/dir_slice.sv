// Top level of the Dubno-DIR directory slice.
module dir_slice (
    input  logic         core_clk,
    input  logic         ring_clk,
    input  logic         core_rst_n,
    input  logic         ring_rst_n,

    input  logic         req_valid,
    input  logic [57:0]  req_data,
    output logic         req_credit,
    input  logic         evict_valid,
    input  logic [47:0]  evict_data,
    output logic         evict_credit,
    output logic         resp_valid,
    output logic [31:0]  resp_data,
    input  logic         resp_credit,
    output logic         snoop_valid,
    output logic [99:0]  snoop_data,
    input  logic         snoop_credit,

    input  logic         ring_in_valid,
    input  logic         ring_in_data,
    output logic         ring_out_valid,
    output logic         ring_out_data,
    input  logic [5:0]   ring_node_id,

    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [21:0]  scan_in,  // chains 20 and 21 are stitched in layout
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [21:0]  scan_out
);

    // RESETS
    // The partitions take the synchronized core reset through one more register at the top.
    logic core_rst_sync;
    logic core_rst;
    logic ring_rst;

    dir_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_pin (core_rst_n),
        .scan_mode (scan_mode),
        .rst       (core_rst_sync)
    );

    dir_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_pin (ring_rst_n),
        .scan_mode (scan_mode),
        .rst       (ring_rst)
    );

    always_ff @(posedge core_clk) begin
        core_rst <= core_rst_sync;
    end

    // The ring node samples the core reset every 10 ns, and a reset of 4 core_clk cycles can fall between two of its
    // edges. The copy sent to the ring stays high for 32 core_clk cycles (40 ns) after core_rst falls, so it is
    // always seen. It comes straight from a register because it feeds a synchronizer.
    logic [4:0] stretch_count;
    logic       core_rst_stretched;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            stretch_count <= 5'd31;
            core_rst_stretched <= 1'b1;
        end else begin
            if (stretch_count != 5'd0) begin
                stretch_count <= stretch_count - 5'd1;
            end
            core_rst_stretched <= (stretch_count != 5'd0);
        end
    end

    // SCAN
    // The top's own chains (20 for core_clk, 21 for ring_clk) are stitched in layout.
    assign scan_out[21:20] = 2'd0;

    // BANK PORTS
    logic [3:0]       lookup_valid;
    logic [3:0][2:0]  lookup_kind;
    logic [3:0][5:0]  lookup_core;
    logic [3:0][4:0]  lookup_entry;
    logic [3:0][7:0]  lookup_set;
    logic [3:0][29:0] lookup_tag;
    logic [3:0]       lookup_credit;
    logic [3:0]       init_done;
    logic             vector_enable;
    logic [3:0]       bank_inject_single;
    logic [3:0]       bank_inject_double;
    logic [3:0]       bank_inject_armed;
    logic [3:0]       result_valid;
    logic [3:0][4:0]  result_entry;
    logic [3:0][1:0]  result_resp_op;
    logic [3:0][5:0]  result_acks;
    logic [3:0]       result_owner_valid;
    logic [3:0][5:0]  result_owner;
    logic [3:0]       result_snoop_valid;
    logic [3:0][2:0]  result_snoop_op;
    logic [3:0][47:0] result_snoop_targets;
    logic [3:0][5:0]  result_snoop_requester;
    logic [3:0]       result_victim;
    logic [3:0][29:0] result_victim_tag;
    logic [3:0]       result_busy_valid;
    logic [3:0][5:0]  result_busy_count;
    logic [3:0]       notice_done;
    logic [3:0][5:0]  notice_done_core;
    logic [3:0][3:0]  bank_err_corrected;
    logic [3:0][3:0]  bank_err_uncorrectable;

    // VECTOR PORTS
    logic [3:0]       vec_req_valid;
    logic [3:0][1:0]  vec_req_op;
    logic [3:0][11:0] vec_req_slot;
    logic [3:0][47:0] vec_req_data;
    logic [3:0]       vec_credit;
    logic [3:0]       vec_resp_valid;
    logic [3:0][11:0] vec_resp_slot;
    logic [3:0][47:0] vec_resp_data;
    logic [3:0]       vec_resp_full;
    logic [3:0]       vec_resp_uncorrectable;
    logic             vector_inject_single;
    logic             vector_inject_double;
    logic             vector_inject_armed;
    logic [5:0]       inject_position;
    logic [2:0]       vector_err_corrected;
    logic [2:0]       vector_err_uncorrectable;

    // PARTITIONS
    dir_bank u_bank0 (
        .core_clk               (core_clk),
        .core_rst               (core_rst),
        .scan_en                (scan_en),
        .scan_in                (scan_in[3:0]),
        .scan_out               (scan_out[3:0]),
        .lookup_valid           (lookup_valid[0]),
        .lookup_kind            (lookup_kind[0]),
        .lookup_core            (lookup_core[0]),
        .lookup_entry           (lookup_entry[0]),
        .lookup_set             (lookup_set[0]),
        .lookup_tag             (lookup_tag[0]),
        .lookup_credit          (lookup_credit[0]),
        .init_done              (init_done[0]),
        .vector_enable          (vector_enable),
        .inject_single          (bank_inject_single[0]),
        .inject_double          (bank_inject_double[0]),
        .inject_position        (inject_position),
        .inject_armed           (bank_inject_armed[0]),
        .result_valid           (result_valid[0]),
        .result_entry           (result_entry[0]),
        .result_resp_op         (result_resp_op[0]),
        .result_acks            (result_acks[0]),
        .result_owner_valid     (result_owner_valid[0]),
        .result_owner           (result_owner[0]),
        .result_snoop_valid     (result_snoop_valid[0]),
        .result_snoop_op        (result_snoop_op[0]),
        .result_snoop_targets   (result_snoop_targets[0]),
        .result_snoop_requester (result_snoop_requester[0]),
        .result_victim          (result_victim[0]),
        .result_victim_tag      (result_victim_tag[0]),
        .result_busy_valid      (result_busy_valid[0]),
        .result_busy_count      (result_busy_count[0]),
        .notice_done            (notice_done[0]),
        .notice_done_core       (notice_done_core[0]),
        .err_corrected          (bank_err_corrected[0]),
        .err_uncorrectable      (bank_err_uncorrectable[0]),
        .vec_req_valid          (vec_req_valid[0]),
        .vec_req_op             (vec_req_op[0]),
        .vec_req_slot           (vec_req_slot[0]),
        .vec_req_data           (vec_req_data[0]),
        .vec_credit             (vec_credit[0]),
        .vec_resp_valid         (vec_resp_valid[0]),
        .vec_resp_slot          (vec_resp_slot[0]),
        .vec_resp_data          (vec_resp_data[0]),
        .vec_resp_full          (vec_resp_full[0]),
        .vec_resp_uncorrectable (vec_resp_uncorrectable[0])
    );

    dir_bank u_bank1 (
        .core_clk               (core_clk),
        .core_rst               (core_rst),
        .scan_en                (scan_en),
        .scan_in                (scan_in[7:4]),
        .scan_out               (scan_out[7:4]),
        .lookup_valid           (lookup_valid[1]),
        .lookup_kind            (lookup_kind[1]),
        .lookup_core            (lookup_core[1]),
        .lookup_entry           (lookup_entry[1]),
        .lookup_set             (lookup_set[1]),
        .lookup_tag             (lookup_tag[1]),
        .lookup_credit          (lookup_credit[1]),
        .init_done              (init_done[1]),
        .vector_enable          (vector_enable),
        .inject_single          (bank_inject_single[1]),
        .inject_double          (bank_inject_double[1]),
        .inject_position        (inject_position),
        .inject_armed           (bank_inject_armed[1]),
        .result_valid           (result_valid[1]),
        .result_entry           (result_entry[1]),
        .result_resp_op         (result_resp_op[1]),
        .result_acks            (result_acks[1]),
        .result_owner_valid     (result_owner_valid[1]),
        .result_owner           (result_owner[1]),
        .result_snoop_valid     (result_snoop_valid[1]),
        .result_snoop_op        (result_snoop_op[1]),
        .result_snoop_targets   (result_snoop_targets[1]),
        .result_snoop_requester (result_snoop_requester[1]),
        .result_victim          (result_victim[1]),
        .result_victim_tag      (result_victim_tag[1]),
        .result_busy_valid      (result_busy_valid[1]),
        .result_busy_count      (result_busy_count[1]),
        .notice_done            (notice_done[1]),
        .notice_done_core       (notice_done_core[1]),
        .err_corrected          (bank_err_corrected[1]),
        .err_uncorrectable      (bank_err_uncorrectable[1]),
        .vec_req_valid          (vec_req_valid[1]),
        .vec_req_op             (vec_req_op[1]),
        .vec_req_slot           (vec_req_slot[1]),
        .vec_req_data           (vec_req_data[1]),
        .vec_credit             (vec_credit[1]),
        .vec_resp_valid         (vec_resp_valid[1]),
        .vec_resp_slot          (vec_resp_slot[1]),
        .vec_resp_data          (vec_resp_data[1]),
        .vec_resp_full          (vec_resp_full[1]),
        .vec_resp_uncorrectable (vec_resp_uncorrectable[1])
    );

    dir_bank u_bank2 (
        .core_clk               (core_clk),
        .core_rst               (core_rst),
        .scan_en                (scan_en),
        .scan_in                (scan_in[11:8]),
        .scan_out               (scan_out[11:8]),
        .lookup_valid           (lookup_valid[2]),
        .lookup_kind            (lookup_kind[2]),
        .lookup_core            (lookup_core[2]),
        .lookup_entry           (lookup_entry[2]),
        .lookup_set             (lookup_set[2]),
        .lookup_tag             (lookup_tag[2]),
        .lookup_credit          (lookup_credit[2]),
        .init_done              (init_done[2]),
        .vector_enable          (vector_enable),
        .inject_single          (bank_inject_single[2]),
        .inject_double          (bank_inject_double[2]),
        .inject_position        (inject_position),
        .inject_armed           (bank_inject_armed[2]),
        .result_valid           (result_valid[2]),
        .result_entry           (result_entry[2]),
        .result_resp_op         (result_resp_op[2]),
        .result_acks            (result_acks[2]),
        .result_owner_valid     (result_owner_valid[2]),
        .result_owner           (result_owner[2]),
        .result_snoop_valid     (result_snoop_valid[2]),
        .result_snoop_op        (result_snoop_op[2]),
        .result_snoop_targets   (result_snoop_targets[2]),
        .result_snoop_requester (result_snoop_requester[2]),
        .result_victim          (result_victim[2]),
        .result_victim_tag      (result_victim_tag[2]),
        .result_busy_valid      (result_busy_valid[2]),
        .result_busy_count      (result_busy_count[2]),
        .notice_done            (notice_done[2]),
        .notice_done_core       (notice_done_core[2]),
        .err_corrected          (bank_err_corrected[2]),
        .err_uncorrectable      (bank_err_uncorrectable[2]),
        .vec_req_valid          (vec_req_valid[2]),
        .vec_req_op             (vec_req_op[2]),
        .vec_req_slot           (vec_req_slot[2]),
        .vec_req_data           (vec_req_data[2]),
        .vec_credit             (vec_credit[2]),
        .vec_resp_valid         (vec_resp_valid[2]),
        .vec_resp_slot          (vec_resp_slot[2]),
        .vec_resp_data          (vec_resp_data[2]),
        .vec_resp_full          (vec_resp_full[2]),
        .vec_resp_uncorrectable (vec_resp_uncorrectable[2])
    );

    dir_bank u_bank3 (
        .core_clk               (core_clk),
        .core_rst               (core_rst),
        .scan_en                (scan_en),
        .scan_in                (scan_in[15:12]),
        .scan_out               (scan_out[15:12]),
        .lookup_valid           (lookup_valid[3]),
        .lookup_kind            (lookup_kind[3]),
        .lookup_core            (lookup_core[3]),
        .lookup_entry           (lookup_entry[3]),
        .lookup_set             (lookup_set[3]),
        .lookup_tag             (lookup_tag[3]),
        .lookup_credit          (lookup_credit[3]),
        .init_done              (init_done[3]),
        .vector_enable          (vector_enable),
        .inject_single          (bank_inject_single[3]),
        .inject_double          (bank_inject_double[3]),
        .inject_position        (inject_position),
        .inject_armed           (bank_inject_armed[3]),
        .result_valid           (result_valid[3]),
        .result_entry           (result_entry[3]),
        .result_resp_op         (result_resp_op[3]),
        .result_acks            (result_acks[3]),
        .result_owner_valid     (result_owner_valid[3]),
        .result_owner           (result_owner[3]),
        .result_snoop_valid     (result_snoop_valid[3]),
        .result_snoop_op        (result_snoop_op[3]),
        .result_snoop_targets   (result_snoop_targets[3]),
        .result_snoop_requester (result_snoop_requester[3]),
        .result_victim          (result_victim[3]),
        .result_victim_tag      (result_victim_tag[3]),
        .result_busy_valid      (result_busy_valid[3]),
        .result_busy_count      (result_busy_count[3]),
        .notice_done            (notice_done[3]),
        .notice_done_core       (notice_done_core[3]),
        .err_corrected          (bank_err_corrected[3]),
        .err_uncorrectable      (bank_err_uncorrectable[3]),
        .vec_req_valid          (vec_req_valid[3]),
        .vec_req_op             (vec_req_op[3]),
        .vec_req_slot           (vec_req_slot[3]),
        .vec_req_data           (vec_req_data[3]),
        .vec_credit             (vec_credit[3]),
        .vec_resp_valid         (vec_resp_valid[3]),
        .vec_resp_slot          (vec_resp_slot[3]),
        .vec_resp_data          (vec_resp_data[3]),
        .vec_resp_full          (vec_resp_full[3]),
        .vec_resp_uncorrectable (vec_resp_uncorrectable[3])
    );

    dir_overflow u_overflow (
        .core_clk                (core_clk),
        .core_rst                (core_rst),
        .scan_en                 (scan_en),
        .scan_in                 (scan_in[19:16]),
        .scan_out                (scan_out[19:16]),
        .vec0_req_valid          (vec_req_valid[0]),
        .vec0_req_op             (vec_req_op[0]),
        .vec0_req_slot           (vec_req_slot[0]),
        .vec0_req_data           (vec_req_data[0]),
        .vec0_credit             (vec_credit[0]),
        .vec0_resp_valid         (vec_resp_valid[0]),
        .vec0_resp_slot          (vec_resp_slot[0]),
        .vec0_resp_data          (vec_resp_data[0]),
        .vec0_resp_full          (vec_resp_full[0]),
        .vec0_resp_uncorrectable (vec_resp_uncorrectable[0]),
        .vec1_req_valid          (vec_req_valid[1]),
        .vec1_req_op             (vec_req_op[1]),
        .vec1_req_slot           (vec_req_slot[1]),
        .vec1_req_data           (vec_req_data[1]),
        .vec1_credit             (vec_credit[1]),
        .vec1_resp_valid         (vec_resp_valid[1]),
        .vec1_resp_slot          (vec_resp_slot[1]),
        .vec1_resp_data          (vec_resp_data[1]),
        .vec1_resp_full          (vec_resp_full[1]),
        .vec1_resp_uncorrectable (vec_resp_uncorrectable[1]),
        .vec2_req_valid          (vec_req_valid[2]),
        .vec2_req_op             (vec_req_op[2]),
        .vec2_req_slot           (vec_req_slot[2]),
        .vec2_req_data           (vec_req_data[2]),
        .vec2_credit             (vec_credit[2]),
        .vec2_resp_valid         (vec_resp_valid[2]),
        .vec2_resp_slot          (vec_resp_slot[2]),
        .vec2_resp_data          (vec_resp_data[2]),
        .vec2_resp_full          (vec_resp_full[2]),
        .vec2_resp_uncorrectable (vec_resp_uncorrectable[2]),
        .vec3_req_valid          (vec_req_valid[3]),
        .vec3_req_op             (vec_req_op[3]),
        .vec3_req_slot           (vec_req_slot[3]),
        .vec3_req_data           (vec_req_data[3]),
        .vec3_credit             (vec_credit[3]),
        .vec3_resp_valid         (vec_resp_valid[3]),
        .vec3_resp_slot          (vec_resp_slot[3]),
        .vec3_resp_data          (vec_resp_data[3]),
        .vec3_resp_full          (vec_resp_full[3]),
        .vec3_resp_uncorrectable (vec_resp_uncorrectable[3]),
        .inject_single           (vector_inject_single),
        .inject_double           (vector_inject_double),
        .inject_position         (inject_position),
        .inject_armed            (vector_inject_armed),
        .err_corrected           (vector_err_corrected),
        .err_uncorrectable       (vector_err_uncorrectable)
    );

    // READY AND CREDITS
    logic link_up;
    logic config_ready;
    logic slice_ready;
    logic request_take;
    logic notice_take;

    assign slice_ready = (init_done == 4'hf) & config_ready;

    dir_slice_credit u_credit (
        .clk          (core_clk),
        .rst          (core_rst),
        .ready        (slice_ready),
        .request_take (request_take),
        .notice_take  (notice_take),
        .link_up      (link_up),
        .req_credit   (req_credit),
        .evict_credit (evict_credit)
    );

    // INPUT BUFFERS
    logic        next_replay;
    logic        pick_valid;
    logic [2:0]  pick_opcode;
    logic [5:0]  pick_core;
    logic [8:0]  pick_transaction;
    logic [39:0] pick_key;
    logic        pick_clear;
    logic        pick_pass;
    logic [7:0]  candidate_place;
    logic        candidate_blocked;
    logic [7:0]  next_place;
    logic [3:0]  room;
    logic        entry_refused;
    logic        replay_refused;
    logic        buffer_full;
    logic        free_valid;
    logic        replay_full;
    logic        notice_valid;
    logic [1:0]  notice_kind;
    logic [5:0]  notice_core;
    logic [39:0] notice_key;
    logic [9:0]  arrival_key;
    logic        arrival_line_wait;
    logic [4:0]  arrival_entry;
    logic        allocate;
    logic [4:0]  free_index;

    dir_slice_input u_input (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .link_up           (link_up),
        .req_valid         (req_valid),
        .req_data          (req_data),
        .evict_valid       (evict_valid),
        .evict_data        (evict_data),
        .replay_pick       (next_replay),
        .pick_valid        (pick_valid),
        .next_place        (next_place),
        .pick_opcode       (pick_opcode),
        .pick_core         (pick_core),
        .pick_transaction  (pick_transaction),
        .pick_key          (pick_key),
        .pick_clear        (pick_clear),
        .pick_pass         (pick_pass),
        .candidate_place   (candidate_place),
        .candidate_blocked (candidate_blocked),
        .request_take      (request_take),
        .entry_refused     (entry_refused),
        .replay_refused    (replay_refused),
        .entry_free        (free_valid),
        .replay_space      (~replay_full),
        .buffer_full       (buffer_full),
        .room              (room),
        .arrival_key       (arrival_key),
        .arrival_line_wait (arrival_line_wait),
        .arrival_entry     (arrival_entry),
        .allocate          (allocate),
        .allocate_entry    (free_index),
        .result_valid      (result_valid),
        .result_entry      (result_entry),
        .notice_valid      (notice_valid),
        .notice_kind       (notice_kind),
        .notice_core       (notice_core),
        .notice_key        (notice_key),
        .notice_take       (notice_take)
    );

    // IN-FLIGHT TABLE
    logic [39:0]       probe_key;
    logic              probe_wait;
    logic [4:0]        probe_wait_entry;
    logic              probe_busy;
    logic              probe_void;
    logic [39:0]       candidate_key;
    logic [5:0]        candidate_core;
    logic [8:0]        candidate_transaction;
    logic [1:0]        candidate_opcode;
    logic              allocate_probed;
    logic [31:0]       free_select;
    logic              notice_apply;
    logic [3:0]        queue_pop;
    logic [3:0][4:0]   queue_pop_entry;
    logic [31:0][39:0] entry_key;

    dir_slice_inflight u_inflight (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .probe_key         (probe_key),
        .probe_wait        (probe_wait),
        .probe_wait_entry  (probe_wait_entry),
        .probe_busy        (probe_busy),
        .probe_void        (probe_void),
        .arrival_key       (arrival_key),
        .arrival_line_wait (arrival_line_wait),
        .arrival_entry     (arrival_entry),
        .allocate          (allocate),
        .allocate_key      (candidate_key),
        .allocate_probed   (allocate_probed),
        .free_valid        (free_valid),
        .free_index        (free_index),
        .free_select       (free_select),
        .notice_apply      (notice_apply),
        .notice_key        (notice_key),
        .result_valid      (result_valid),
        .result_entry      (result_entry),
        .result_busy_valid (result_busy_valid),
        .result_busy_count (result_busy_count),
        .result_victim     (result_victim),
        .result_victim_tag (result_victim_tag),
        .pop               (queue_pop),
        .pop_entry         (queue_pop_entry),
        .entry_key         (entry_key)
    );

    // REPLAY QUEUE
    logic        replay_push;
    logic        replay_pop;
    logic        replay_rewait;
    logic        replay_queued;
    logic        replay_ready;
    logic [1:0]  replay_opcode;
    logic [5:0]  replay_core;
    logic [8:0]  replay_transaction;
    logic [39:0] replay_key;

    dir_slice_replay u_replay (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .push             (replay_push),
        .push_opcode      (candidate_opcode),
        .push_core        (candidate_core),
        .push_transaction (candidate_transaction),
        .push_key         (candidate_key),
        .push_waiting     (probe_wait),
        .push_entry       (probe_wait_entry),
        .pop              (replay_pop),
        .rewait           (replay_rewait),
        .result_valid     (result_valid),
        .result_entry     (result_entry),
        .probe_key        (probe_key),
        .probe_queued     (replay_queued),
        .head_ready       (replay_ready),
        .head_opcode      (replay_opcode),
        .head_core        (replay_core),
        .head_transaction (replay_transaction),
        .head_key         (replay_key),
        .full             (replay_full)
    );

    // DISPATCH
    logic [3:0] result_space;
    logic [3:0] result_space_next;
    logic [3:0] result_pair_next;
    logic [3:0] result_allocate;
    logic       retry_space;
    logic       retry_push;

    dir_slice_dispatch u_dispatch (
        .clk                   (core_clk),
        .rst                   (core_rst),
        .scan_en               (scan_en),
        .next_replay           (next_replay),
        .pick_valid            (pick_valid),
        .next_place            (next_place),
        .pick_opcode           (pick_opcode),
        .pick_core             (pick_core),
        .pick_transaction      (pick_transaction),
        .pick_key              (pick_key),
        .pick_clear            (pick_clear),
        .pick_pass             (pick_pass),
        .candidate_place       (candidate_place),
        .candidate_blocked     (candidate_blocked),
        .request_take          (request_take),
        .entry_refused         (entry_refused),
        .replay_refused        (replay_refused),
        .buffer_full           (buffer_full),
        .room                  (room),
        .replay_ready          (replay_ready),
        .replay_opcode         (replay_opcode),
        .replay_core           (replay_core),
        .replay_transaction    (replay_transaction),
        .replay_key            (replay_key),
        .replay_full           (replay_full),
        .replay_queued         (replay_queued),
        .replay_push           (replay_push),
        .replay_pop            (replay_pop),
        .replay_rewait         (replay_rewait),
        .probe_key             (probe_key),
        .probe_wait            (probe_wait),
        .probe_busy            (probe_busy),
        .probe_void            (probe_void),
        .candidate_key         (candidate_key),
        .candidate_core        (candidate_core),
        .candidate_transaction (candidate_transaction),
        .candidate_opcode      (candidate_opcode),
        .free_valid            (free_valid),
        .free_index            (free_index),
        .allocate              (allocate),
        .allocate_probed       (allocate_probed),
        .result_space          (result_space),
        .result_space_next     (result_space_next),
        .result_pair_next      (result_pair_next),
        .result_allocate       (result_allocate),
        .retry_space           (retry_space),
        .retry_push            (retry_push),
        .notice_valid          (notice_valid),
        .notice_kind           (notice_kind),
        .notice_core           (notice_core),
        .notice_key            (notice_key),
        .notice_take           (notice_take),
        .notice_apply          (notice_apply),
        .lookup_credit         (lookup_credit),
        .lookup_valid          (lookup_valid),
        .lookup_kind           (lookup_kind),
        .lookup_core           (lookup_core),
        .lookup_entry          (lookup_entry),
        .lookup_set            (lookup_set),
        .lookup_tag            (lookup_tag)
    );

    // RESULT QUEUES
    logic [3:0]       bank_resp_valid;
    logic [3:0][31:0] bank_resp_message;
    logic [3:0]       bank_resp_grant;
    logic [3:0]       bank_snoop_valid;
    logic [3:0][2:0]  bank_snoop_op;
    logic [3:0][47:0] bank_snoop_targets;
    logic [3:0][5:0]  bank_snoop_requester;
    logic [3:0][31:0] bank_snoop_select;
    logic [3:0]       bank_snoop_victim;
    logic [3:0]       bank_snoop_grant;
    logic [3:0][3:0]  queue_head;
    logic [3:0][3:0]  queue_fill_mark;

    for (genvar b = 0; b < 4; b++) begin : g_result
        dir_slice_result_queue u_queue (
            .clk                    (core_clk),
            .rst                    (core_rst),
            .scan_en                (scan_en),
            .allocate               (result_allocate[b]),
            .allocate_core          (candidate_core),
            .allocate_transaction   (candidate_transaction),
            .allocate_entry         (free_index),
            .allocate_select        (free_select),
            .space                  (result_space[b]),
            .space_next             (result_space_next[b]),
            .pair_next              (result_pair_next[b]),
            .result_valid           (result_valid[b]),
            .result_resp_op         (result_resp_op[b]),
            .result_acks            (result_acks[b]),
            .result_owner_valid     (result_owner_valid[b]),
            .result_owner           (result_owner[b]),
            .result_snoop_valid     (result_snoop_valid[b]),
            .result_snoop_op        (result_snoop_op[b]),
            .result_snoop_targets   (result_snoop_targets[b]),
            .result_snoop_requester (result_snoop_requester[b]),
            .result_victim          (result_victim[b]),
            .resp_valid             (bank_resp_valid[b]),
            .resp_message           (bank_resp_message[b]),
            .resp_grant             (bank_resp_grant[b]),
            .snoop_valid            (bank_snoop_valid[b]),
            .snoop_op               (bank_snoop_op[b]),
            .snoop_targets          (bank_snoop_targets[b]),
            .snoop_requester        (bank_snoop_requester[b]),
            .snoop_select           (bank_snoop_select[b]),
            .snoop_victim           (bank_snoop_victim[b]),
            .snoop_grant            (bank_snoop_grant[b]),
            .pop                    (queue_pop[b]),
            .pop_entry              (queue_pop_entry[b]),
            .head                   (queue_head[b]),
            .fill_mark              (queue_fill_mark[b])
        );
    end

    // PUTACK
    logic       putack_valid;
    logic [5:0] putack_core;
    logic       putack_grant;

    dir_slice_putack u_putack (
        .clk              (core_clk),
        .rst              (core_rst),
        .notice_done      (notice_done),
        .notice_done_core (notice_done_core),
        .queue_head       (queue_head),
        .queue_fill_mark  (queue_fill_mark),
        .grant            (putack_grant),
        .pick_valid       (putack_valid),
        .pick_core        (putack_core)
    );

    // OUTPUT
    dir_slice_output u_output (
        .clk                (core_clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .link_up            (link_up),
        .resp_credit        (resp_credit),
        .snoop_credit       (snoop_credit),
        .bank_resp_valid    (bank_resp_valid),
        .bank_resp_message  (bank_resp_message),
        .bank_resp_grant    (bank_resp_grant),
        .bank_full          (~result_space),
        .bank_snoop_valid     (bank_snoop_valid),
        .bank_snoop_op        (bank_snoop_op),
        .bank_snoop_targets   (bank_snoop_targets),
        .bank_snoop_requester (bank_snoop_requester),
        .bank_snoop_select    (bank_snoop_select),
        .bank_snoop_victim    (bank_snoop_victim),
        .bank_victim_tag      (result_victim_tag),
        .bank_snoop_grant     (bank_snoop_grant),
        .entry_key            (entry_key),
        .retry_push         (retry_push),
        .retry_core         (candidate_core),
        .retry_transaction  (candidate_transaction),
        .retry_space        (retry_space),
        .putack_valid       (putack_valid),
        .putack_core        (putack_core),
        .putack_grant       (putack_grant),
        .resp_valid         (resp_valid),
        .resp_data          (resp_data),
        .snoop_valid        (snoop_valid),
        .snoop_data         (snoop_data)
    );

    // CONFIGURATION
    logic        update_toggle;
    logic        hold_vector_enable;
    logic [10:0] hold_inject;
    logic        hold_arm;
    logic        ack_toggle;
    logic        core_armed;

    dir_slice_config u_config (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .update_toggle        (update_toggle),
        .hold_vector_enable   (hold_vector_enable),
        .hold_inject          (hold_inject),
        .hold_arm             (hold_arm),
        .ring_rst             (ring_rst),
        .ack_toggle           (ack_toggle),
        .vector_enable        (vector_enable),
        .config_ready         (config_ready),
        .bank_inject_single   (bank_inject_single),
        .bank_inject_double   (bank_inject_double),
        .vector_inject_single (vector_inject_single),
        .vector_inject_double (vector_inject_double),
        .inject_position      (inject_position),
        .bank_inject_armed    (bank_inject_armed),
        .vector_inject_armed  (vector_inject_armed),
        .armed                (core_armed)
    );

    // ERROR COUNTERS
    // The partitions' error counts are summed into a register first, because the sum and the counter's carry add
    // behind a partition pin missed the cycle by 40 ps at global route (run r27a).
    logic [3:0][15:0] error_gray;
    logic [3:0][5:0]  error_found;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            error_found <= '0;
        end else begin
            error_found[0] <= {2'd0, bank_err_corrected[0]} + {2'd0, bank_err_corrected[1]}
                + {2'd0, bank_err_corrected[2]} + {2'd0, bank_err_corrected[3]};
            error_found[1] <= {2'd0, bank_err_uncorrectable[0]} + {2'd0, bank_err_uncorrectable[1]}
                + {2'd0, bank_err_uncorrectable[2]} + {2'd0, bank_err_uncorrectable[3]};
            error_found[2] <= {3'd0, vector_err_corrected};
            error_found[3] <= {3'd0, vector_err_uncorrectable};
        end
    end

    for (genvar n = 0; n < 4; n++) begin : g_error
        dir_slice_error_counter u_counter (
            .clk   (core_clk),
            .rst   (core_rst),
            .found (error_found[n]),
            .gray  (error_gray[n])
        );
    end

    // REGISTER RING NODE
    dir_slice_ring u_ring (
        .ring_clk           (ring_clk),
        .ring_rst           (ring_rst),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_node_id       (ring_node_id),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .core_rst           (core_rst_stretched),
        .core_ready         (link_up),
        .core_armed         (core_armed),
        .ack_toggle         (ack_toggle),
        .error_gray         (error_gray),
        .update_toggle      (update_toggle),
        .hold_vector_enable (hold_vector_enable),
        .hold_inject        (hold_inject),
        .hold_arm           (hold_arm)
    );

endmodule
