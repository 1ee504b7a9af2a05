// Places for lookups that have left E6 to wait for their vector answer, in lookup order.
module dir_bank_vector_wait #(
    parameter int POINTER_BITS = 1,
    parameter int FRAME_BITS = 590
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  test_enable,
    input  logic                  park,
    input  logic [FRAME_BITS-1:0] park_frame,     // lookup in bits 51:0, allocation flag in bit 52
    input  logic [47:0]           park_old,
    input  logic                  park_listed,
    input  logic                  answer,
    input  logic [11:0]           answer_slot,
    input  logic [47:0]           answer_data,
    input  logic                  answer_full,
    input  logic                  answer_error,
    input  logic                  reload,
    input  logic [7:0]            check_set,
    output logic                  check_hit,
    output logic                  free,
    output logic                  waiting,
    output logic                  allocating,     // a parked allocation waits for its answer
    output logic                  head_ready,
    output logic                  head_open,      // the head is the oldest lookup whose answer is open
    output logic [FRAME_BITS-1:0] head_frame,
    output logic [47:0]           head_old,
    output logic                  head_listed,
    output logic                  head_error,
    output logic                  head_full,
    output logic [11:0]           head_slot
);

    localparam int PLACES = 1 << POINTER_BITS;
    localparam int SET = 30;
    localparam int CORE = 43;
    localparam int ALLOCATE = 52;

    logic [PLACES-1:0]                 valid;
    logic [PLACES-1:0]                 open;         // answer not yet in
    logic [PLACES-1:0][FRAME_BITS-1:0] frame;
    logic [PLACES-1:0][47:0]           old;
    logic [PLACES-1:0]                 listed;
    logic [PLACES-1:0]                 allocate;
    logic [PLACES-1:0]                 error;
    logic [PLACES-1:0]                 full;
    logic [PLACES-1:0][11:0]           slot;
    logic [POINTER_BITS-1:0]           head;
    logic [POINTER_BITS-1:0]           tail;
    logic [POINTER_BITS-1:0]           answer_place;  // oldest place whose answer is open
    logic [PLACES-1:0]                 same_set;
    logic [5:0]                        answer_core;
    logic                              answer_listed;
    logic                              answer_allocate;

    // ANSWER TARGET
    // Answers come in the order of the fetches, and every place opens with its answer outstanding, so the places
    // with an answer are the oldest ones.
    assign answer_core     = frame[answer_place][CORE +: 6];
    assign answer_allocate = frame[answer_place][ALLOCATE];

    always_comb begin
        answer_listed = 1'b0;
        for (int index = 0; index < 48; index++) begin
            answer_listed = answer_listed | (answer_data[index] && (answer_core == 6'(index)));
        end
    end

    // PLACE STORAGE
    for (genvar place = 0; place < PLACES; place++) begin : g_place
        logic                  park_here;
        logic                  answer_here;
        logic                  frame_clk;
        logic                  answer_clk;
        logic [FRAME_BITS-1:0] stored_frame;
        logic [47:0]           stored_old;
        logic                  stored_listed;
        logic                  stored_error;
        logic                  stored_full;
        logic [11:0]           stored_slot;

        assign park_here   = park && (tail == POINTER_BITS'(place));
        assign answer_here = answer && (answer_place == POINTER_BITS'(place));

        dir_clock_gate u_frame_gate (
            .clk         (clk),
            .enable      (park_here),
            .test_enable (test_enable),
            .gated_clk   (frame_clk)
        );

        dir_clock_gate u_answer_gate (
            .clk         (clk),
            .enable      (park_here || answer_here),
            .test_enable (test_enable),
            .gated_clk   (answer_clk)
        );

        always_ff @(posedge frame_clk) begin
            stored_frame <= park_frame;
        end

        // A place is parked while its answer is open, so the two loads never meet.
        always_ff @(posedge answer_clk) begin
            if (park_here) begin
                stored_old    <= park_old;
                stored_listed <= park_listed;
                stored_error  <= 1'b0;
                stored_full   <= 1'b0;
                stored_slot   <= '0;
            end else begin
                stored_old    <= answer_allocate ? stored_old : answer_data;
                stored_listed <= answer_allocate ? stored_listed : answer_listed;
                stored_error  <= answer_error;
                stored_full   <= answer_full;
                stored_slot   <= answer_slot;
            end
        end

        assign frame[place]  = stored_frame;
        assign old[place]    = stored_old;
        assign listed[place] = stored_listed;
        assign allocate[place] = stored_frame[ALLOCATE];
        assign error[place]  = stored_error;
        assign full[place]   = stored_full;
        assign slot[place]   = stored_slot;

        assign same_set[place] = valid[place] && (stored_frame[SET +: 8] == check_set);
    end

    // ORDER
    always_ff @(posedge clk) begin
        if (rst) begin
            valid        <= '0;
            open         <= '0;
            head         <= '0;
            tail         <= '0;
            answer_place <= '0;
        end else begin
            for (int place = 0; place < PLACES; place++) begin
                if (park && (tail == POINTER_BITS'(place))) begin
                    valid[place] <= 1'b1;
                    open[place]  <= 1'b1;
                end else begin
                    if (reload && (head == POINTER_BITS'(place))) begin
                        valid[place] <= 1'b0;
                    end
                    if (answer && (answer_place == POINTER_BITS'(place))) begin
                        open[place] <= 1'b0;
                    end
                end
            end
            if (park) begin
                tail <= tail + 1'b1;
            end
            if (reload) begin
                head <= head + 1'b1;
            end
            // A head that leaves before its answer takes that answer at E6.
            if (answer || (reload && open[head])) begin
                answer_place <= answer_place + 1'b1;
            end
        end
    end

    assign check_hit   = |same_set;
    assign free        = !valid[tail];
    assign waiting     = |(valid & open);
    assign allocating  = |(valid & open & allocate);
    assign head_ready  = valid[head] && !open[head];
    assign head_open   = valid[head] && open[head];
    assign head_frame  = frame[head];
    assign head_old    = old[head];
    assign head_listed = listed[head];
    assign head_error  = error[head];
    assign head_full   = full[head];
    assign head_slot   = slot[head];

endmodule
