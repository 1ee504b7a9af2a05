// ECC error counter whose Gray code steps by at most one a cycle.
module dir_slice_error_counter (
    input  logic        clk,
    input  logic        rst,
    input  logic [5:0]  found,  // errors reported this cycle
    output logic [15:0] gray
);

    logic [15:0] count;
    logic [7:0]  carry;  // errors not yet counted
    logic [8:0]  total;
    logic        step;
    logic [15:0] count_next;
    logic [8:0]  carry_next;

    // Errors beyond one a cycle wait in the carry, which saturates far above any real error rate. The step is
    // taken from the carry and the input rather than from their sum, which keeps it off the adder.
    assign total = {1'b0, carry} + {3'd0, found};
    assign step = (carry != 8'd0) | (found != 6'd0);
    assign count_next = count + {15'd0, step};
    assign carry_next = total - {8'd0, step};

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= 16'd0;
            carry <= 8'd0;
            gray <= 16'd0;
        end else begin
            count <= count_next;
            carry <= carry_next[7:0] | {8{carry_next[8]}};
            gray <= count_next ^ {1'b0, count_next[15:1]};
        end
    end

endmodule
