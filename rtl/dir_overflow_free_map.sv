// Free rows of one vector SRAM, with one free row held ready for the next allocation.
module dir_overflow_free_map (
    input  logic       clk,
    input  logic       rst,
    input  logic       test_enable,
    input  logic       free_valid,      // a FREE of this SRAM is served
    input  logic [7:0] free_row,
    input  logic       take,            // the ready row goes to a port
    output logic       ready_valid,
    output logic [7:0] ready_row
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

    // Row 0 leaves reset as the ready row, so its bit starts clear.
    localparam logic [255:0] RESET_BITS = {{255{1'b1}}, 1'b0};

    logic [255:0] free_bits;            // free and not held ready
    logic [255:0] free_bits_next;
    logic [15:0]  group_any;
    logic [15:0]  group_first;
    logic [15:0]  group_bits;
    logic [15:0][15:0] free_columns;    // free_columns[position][group]
    logic [15:0]  row_first;
    logic         found;
    logic [7:0]   found_row;
    logic         refill;
    logic         load_found;
    logic         load_free;
    logic         set_free;
    logic [15:0]  clear_group;
    logic [15:0]  set_group;
    logic [15:0]  set_position;
    logic         bits_enable;
    logic         bits_clk;

    // The helpers below build every output bit as its own OR tree, which keeps the search logarithmic in depth.
    function automatic logic [15:0] lowest(input logic [15:0] bits);
        logic [15:0] result;
        for (int position = 0; position < 16; position++) begin
            result[position] = bits[position] & ~|(bits & ((16'd1 << position) - 16'd1));
        end
        return result;
    endfunction

    function automatic logic [3:0] encode(input logic [15:0] one_hot);
        logic [3:0]  index;
        logic [15:0] mask;
        for (int index_bit = 0; index_bit < 4; index_bit++) begin
            for (int position = 0; position < 16; position++) begin
                mask[position] = ((position >> index_bit) & 1) == 1;
            end
            index[index_bit] = |(one_hot & mask);
        end
        return index;
    endfunction

    function automatic logic [15:0] decode(input logic [3:0] index);
        return 16'd1 << index;
    endfunction

    // LOWEST FREE ROW
    always_comb begin
        for (int group = 0; group < 16; group++) begin
            group_any[group] = |free_bits[16 * group +: 16];
        end
    end

    assign group_first = lowest(group_any);

    for (genvar position = 0; position < 16; position++) begin : g_position
        for (genvar group = 0; group < 16; group++) begin : g_group
            assign free_columns[position][group] = free_bits[16 * group + position];
        end

        assign group_bits[position] = |(free_columns[position] & group_first);
    end

    assign row_first = lowest(group_bits);
    assign found = |group_any;
    assign found_row = {encode(group_first), encode(row_first)};

    // READY ROW
    // An empty ready register takes a row being freed directly, so that a free row is always ready.
    assign refill = ~ready_valid | take;
    assign load_found = refill & found;
    assign load_free = refill & ~found & free_valid;
    assign set_free = free_valid & ~load_free;

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_valid <= 1'b1;
            ready_row <= '0;
        end else begin
            ready_valid <= (ready_valid & ~take) | found | free_valid;
            if (load_found) begin
                ready_row <= found_row;
            end else if (load_free) begin
                ready_row <= free_row;
            end
        end
    end

    // FREE BITS
    assign clear_group = group_first & {16{load_found}};
    assign set_group = decode(free_row[7:4]) & {16{set_free}};
    assign set_position = decode(free_row[3:0]);

    always_comb begin
        for (int group = 0; group < 16; group++) begin
            for (int position = 0; position < 16; position++) begin
                free_bits_next[16 * group + position] =
                    (free_bits[16 * group + position] & ~(clear_group[group] & row_first[position]))
                    | (set_group[group] & set_position[position]);
            end
        end
    end

    assign bits_enable = rst | load_found | set_free;

    dir_clock_gate u_bits_gate (
        .clk         (clk),
        .enable      (bits_enable),
        .test_enable (test_enable),
        .gated_clk   (bits_clk)
    );

    always_ff @(posedge bits_clk) begin
        if (rst) begin
            free_bits <= RESET_BITS;
        end else begin
            free_bits <= free_bits_next;
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (!rst && free_valid) begin
            assert (!checking || (!free_bits[free_row] && !(ready_valid && ready_row == free_row)))
            else $error("dir_overflow_free_map: row %0d freed twice", free_row);
        end
    end

endmodule
