// Round-robin arbiter over five requesters.
module dir_slice_arbiter (
    input  logic       clk,
    input  logic       rst,
    input  logic [4:0] request,
    input  logic       enable,  // a credit is held
    output logic [4:0] grant
);

    logic [3:0] last;  // one-hot, last requester granted; zero after requester 4
    logic [4:0] above;
    logic [4:0] masked;
    logic [4:0] candidates;
    logic [4:0] lower;  // a candidate below
    logic [4:0] pick;

    // Requesters above the last one granted come first, and the lowest candidate is picked
    assign above[0] = 1'b0;
    assign lower[0] = 1'b0;

    for (genvar i = 1; i < 5; i++) begin : g_prefix
        assign above[i] = (last[i - 1:0] != '0);
        assign lower[i] = (candidates[i - 1:0] != '0);
    end

    assign masked = request & above;
    assign candidates = (masked != 5'd0) ? masked : request;
    assign pick = candidates & ~lower;

    assign grant = enable ? pick : 5'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            last <= 4'd0;
        end else if (grant != 5'd0) begin
            last <= grant[3:0];
        end
    end

endmodule
