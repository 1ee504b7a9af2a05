// Results that wait behind an older lookup of the bank, released to the result register in lookup order.
module dir_bank_result_order #(
    parameter int POINTER_BITS = 2,
    parameter int RESULT_BITS = 127
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   test_enable,
    input  logic                   reserve,        // a lookup parks, its result comes later
    input  logic                   complete,
    input  logic                   reloaded,       // the completing lookup holds a reserved entry
    input  logic [RESULT_BITS-1:0] complete_result,
    output logic                   direct,         // the completing result goes to the result register
    output logic                   release_valid,
    output logic [RESULT_BITS-1:0] release_result,
    output logic [POINTER_BITS:0]  used
);

    localparam int ENTRIES = 1 << POINTER_BITS;

    logic [ENTRIES-1:0]                  valid;
    logic [ENTRIES-1:0]                  filled;
    logic [ENTRIES-1:0][RESULT_BITS-1:0] result;
    logic [POINTER_BITS-1:0]             head;
    logic [POINTER_BITS-1:0]             tail;
    logic [ENTRIES-1:0][POINTER_BITS-1:0] age;
    logic [ENTRIES-1:0]                  reserved;
    logic [ENTRIES-1:0]                  oldest_reserved;
    logic                                empty;
    logic                                append;
    logic                                fill;
    logic                                pop;

    // ORDER
    // A lookup that completes after its park fills the oldest reserved entry, because the places give their
    // lookups back in the order in which they parked.
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            age[entry]      = POINTER_BITS'(entry) - head;
            reserved[entry] = valid[entry] && !filled[entry];
        end
        for (int entry = 0; entry < ENTRIES; entry++) begin
            oldest_reserved[entry] = reserved[entry];
            for (int other = 0; other < ENTRIES; other++) begin
                oldest_reserved[entry] = oldest_reserved[entry] && !(reserved[other] && (age[other] < age[entry]));
            end
        end
    end

    assign empty         = !valid[head];
    assign direct        = complete && (reloaded ? reserved[head] : empty);
    assign release_valid = valid[head] && filled[head];
    assign append        = reserve || (complete && !reloaded && !direct);
    assign fill          = complete && reloaded && !direct;
    assign pop           = release_valid || (direct && reloaded);

    // ENTRY STORAGE
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic                   load;
        logic                   gated_clk;
        logic [RESULT_BITS-1:0] stored;

        assign load = (append && !reserve && (tail == POINTER_BITS'(entry))) || (fill && oldest_reserved[entry]);

        dir_clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            stored <= complete_result;
        end

        assign result[entry] = stored;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid  <= '0;
            filled <= '0;
            head   <= '0;
            tail   <= '0;
            used   <= '0;
        end else begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (append && (tail == POINTER_BITS'(entry))) begin
                    valid[entry]  <= 1'b1;
                    filled[entry] <= !reserve;
                end else begin
                    if (pop && (head == POINTER_BITS'(entry))) begin
                        valid[entry] <= 1'b0;
                    end
                    if (fill && oldest_reserved[entry]) begin
                        filled[entry] <= 1'b1;
                    end
                end
            end
            if (append) begin
                tail <= tail + 1'b1;
            end
            if (pop) begin
                head <= head + 1'b1;
            end
            used <= used + {{POINTER_BITS{1'b0}}, append} - {{POINTER_BITS{1'b0}}, pop};
        end
    end

    assign release_result = result[head];

endmodule
