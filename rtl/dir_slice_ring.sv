// Register ring node with the configuration registers and the ring side of the core update.
module dir_slice_ring (
    input  logic            ring_clk,
    input  logic            ring_rst,

    input  logic            ring_in_valid,
    input  logic            ring_in_data,
    input  logic [5:0]      ring_node_id,  // strap
    output logic            ring_out_valid,
    output logic            ring_out_data,

    // Core domain
    input  logic            core_rst,
    input  logic            core_ready,
    input  logic            core_armed,
    input  logic            ack_toggle,
    input  logic [3:0][15:0] error_gray,

    output logic            update_toggle,
    output logic            hold_vector_enable,
    output logic [10:0]     hold_inject,
    output logic            hold_arm
);

    // SYNCHRONIZERS
    logic            core_rst_seen;
    logic            ready_seen;
    logic            armed_seen;
    logic            ack_seen;
    logic [3:0][15:0] error_seen;

    dir_sync u_core_rst_sync (
        .clk (ring_clk),
        .d   (core_rst),
        .q   (core_rst_seen)
    );

    dir_sync u_ready_sync (
        .clk (ring_clk),
        .d   (core_ready),
        .q   (ready_seen)
    );

    dir_sync u_armed_sync (
        .clk (ring_clk),
        .d   (core_armed),
        .q   (armed_seen)
    );

    dir_sync u_ack_sync (
        .clk (ring_clk),
        .d   (ack_toggle),
        .q   (ack_seen)
    );

    // Gray coding changes one bit a step, so each bit is synchronized alone
    for (genvar n = 0; n < 4; n++) begin : g_counter
        for (genvar i = 0; i < 16; i++) begin : g_bit
            dir_sync u_error_sync (
                .clk (ring_clk),
                .d   (error_gray[n][i]),
                .q   (error_seen[n][i])
            );
        end
    end

    // FRAME POSITION
    logic [5:0]  bit_index;
    logic [6:0]  header;  // node and write
    logic [7:0]  address;
    logic        node_match;
    logic        serving;
    logic        last_bit;
    logic [10:0] write_bits;
    logic [31:0] read_bits;

    assign node_match = (header[5:0] == ring_node_id);
    assign last_bit = ring_in_valid & (bit_index == 6'd47);

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            bit_index <= 6'd0;
            serving <= 1'b0;
        end else if (ring_in_valid) begin
            bit_index <= last_bit ? 6'd0 : bit_index + 6'd1;
            if (bit_index == 6'd7) begin
                serving <= node_match & ~ring_in_data;
            end
        end else begin
            bit_index <= 6'd0;
            serving <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_in_valid & (bit_index < 6'd7)) begin
            header[bit_index[2:0]] <= ring_in_data;
        end
        if (ring_in_valid & (bit_index >= 6'd8) & (bit_index < 6'd16)) begin
            address[bit_index[2:0]] <= ring_in_data;
        end
        if (ring_in_valid & (bit_index >= 6'd16) & (bit_index < 6'd27)) begin
            write_bits[4'(bit_index - 6'd16)] <= ring_in_data;
        end
    end

    // READ VALUE
    // A core reset clears every Gray bit at once, and the bits' synchronizers can resolve a cycle apart. The bits
    // wait one more cycle, so that the synchronized reset always comes first, and the counters read 0 while it is
    // seen. The delayed bits are stored inverted, so that each takes its synchronizer's inverted output without
    // an inverter, and the parity below absorbs the inversion.
    logic [31:0]      read_value;
    logic [3:0][15:0] error_held_n;
    logic [3:0][15:0] error_count;

    always_ff @(posedge ring_clk) begin
        error_held_n <= ~error_seen;
    end

    for (genvar n = 0; n < 4; n++) begin : g_gray
        for (genvar i = 0; i < 16; i++) begin : g_bit
            assign error_count[n][i] = ~core_rst_seen & (^(~error_held_n[n][15:i]));
        end
    end

    logic        control_enable;
    logic [10:0] inject;
    logic        arm_wanted;
    logic        armed_tail;  // bridges the edge at which the acknowledge is seen before the armed flag
    logic        update_open;

    assign update_open = (update_toggle != ack_seen);

    always_comb begin
        case (address)
            8'h00: read_value = {16'd0, 8'h01, 2'd0, ring_node_id};
            8'h01: read_value = {30'd0, armed_seen | arm_wanted | (update_open & hold_arm) | armed_tail, ready_seen};
            8'h02: read_value = {31'd0, control_enable};
            8'h03: read_value = {21'd0, inject};
            8'h04: read_value = {16'd0, error_count[0]};
            8'h05: read_value = {16'd0, error_count[1]};
            8'h06: read_value = {16'd0, error_count[2]};
            8'h07: read_value = {16'd0, error_count[3]};
            default: read_value = 32'd0;
        endcase
    end

    // The value is taken when the first data bit arrives and leaves one bit a cycle
    always_ff @(posedge ring_clk) begin
        if (ring_in_valid & (bit_index == 6'd16)) begin
            read_bits <= {1'b0, read_value[31:1]};
        end else begin
            read_bits <= {1'b0, read_bits[31:1]};
        end
    end

    // RING OUTPUT
    logic reading;
    logic out_bit;

    assign reading = serving & ~header[6] & (bit_index >= 6'd16);

    always_comb begin
        out_bit = ring_in_data;
        if (bit_index == 6'd7) begin
            out_bit = ring_in_data | node_match;
        end else if (reading & (bit_index == 6'd16)) begin
            out_bit = read_value[0];
        end else if (reading) begin
            out_bit = read_bits[0];
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 1'b0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data <= ring_in_valid & out_bit;
        end
    end

    // REGISTERS
    logic write_now;

    assign write_now = last_bit & serving & header[6];

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            control_enable <= 1'b1;
            inject <= 11'd0;
        end else if (write_now & (address == 8'h02)) begin
            control_enable <= write_bits[0];
        end else if (write_now & (address == 8'h03)) begin
            inject <= write_bits;
        end
    end

    // CORE UPDATE
    // The held copy stays stable until the core domain returns the toggle. A write during an open update,
    // or the end of a core reset, waits and starts the next one.
    logic configured;
    logic arming;
    logic core_rst_last;
    logic update_wanted;
    logic launch;

    assign configured = write_now & ((address == 8'h02) | (address == 8'h03));
    assign arming = write_now & (address == 8'h03) & ((write_bits[1:0] == 2'd1) | (write_bits[1:0] == 2'd2));
    assign launch = update_wanted & ~update_open;

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            core_rst_last <= 1'b0;
            update_wanted <= 1'b1;
            arm_wanted <= 1'b0;
            armed_tail <= 1'b0;
            update_toggle <= 1'b0;
            hold_vector_enable <= 1'b1;
            hold_inject <= 11'd0;
            hold_arm <= 1'b0;
        end else begin
            core_rst_last <= core_rst_seen;
            armed_tail <= update_open & hold_arm;
            update_wanted <= (update_wanted & ~launch) | configured | (core_rst_last & ~core_rst_seen);
            arm_wanted <= (arm_wanted & ~launch) | arming;
            if (launch) begin
                update_toggle <= ~update_toggle;
                hold_vector_enable <= control_enable;
                hold_inject <= inject;
                hold_arm <= arm_wanted & ((inject[1:0] == 2'd1) | (inject[1:0] == 2'd2));
            end
        end
    end

endmodule
