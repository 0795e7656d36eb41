// Input queue of 64 bins from fe_clk to clk. Bins are written straight into a register
// memory, and the Gray write and read pointers cross through two-stage synchronizers.
// Either reset runs a handshake through write_busy and read_busy, in which each side
// clears its pointer only while the other side ignores it. The read side presents the
// head entry from a register and shows the handshake to the demapper as frontend_reset.

module plrx_bin_fifo (
    // front end
    input  logic        fe_clk,
    input  logic        fe_rst_n,
    input  logic        scan_mode,
    input  logic        bin_valid,
    input  logic [31:0] bin_data,
    output logic        bin_ready,

    // core
    input  logic        clk,
    input  logic        reset_n,
    output logic        queue_valid,
    output logic [31:0] queue_data,
    input  logic        queue_pop,
    output logic [6:0]  queue_level,
    output logic        frontend_reset
);

    // Gray conversions
    function automatic logic [6:0] binary_to_gray(input logic [6:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
        logic [6:0] binary;
        binary[6] = gray[6];
        for (int position = 5; position >= 0; position--) begin
            binary[position] = binary[position + 1] ^ gray[position];
        end
        return binary;
    endfunction

    logic [31:0] memory [64];

    logic        fe_reset_n_seen;
    logic [6:0]  read_gray_seen;
    logic        read_busy_seen;
    logic        write_reset;
    logic        write_accept;
    logic [6:0]  write_binary;
    logic [6:0]  write_binary_next;
    logic [6:0]  write_gray;
    logic [6:0]  write_gray_next;
    logic [6:0]  full_gray;
    logic        write_busy;

    logic [6:0]  write_gray_seen;
    logic        write_busy_seen;
    logic [6:0]  write_binary_seen;
    logic [6:0]  read_binary;
    logic [6:0]  read_binary_step;
    logic [5:0]  read_slot_after_next;
    logic [6:0]  read_gray;
    logic        read_busy;
    logic [6:0]  level_seen;
    logic        level_above_one;
    logic [5:0]  fetch_slot;
    logic        head_load;
    logic [31:0] head_data;

    // Write side
    plrx_sync u_write_reset_sync (
        .clk      (fe_clk),
        .reset_n  (1'b1),
        .data_in  (fe_rst_n),
        .data_out (fe_reset_n_seen)
    );

    plrx_sync #(
        .WIDTH (7)
    ) u_read_gray_sync (
        .clk      (fe_clk),
        .reset_n  (1'b1),
        .data_in  (read_gray),
        .data_out (read_gray_seen)
    );

    plrx_sync u_read_busy_sync (
        .clk      (fe_clk),
        .reset_n  (1'b1),
        .data_in  (read_busy),
        .data_out (read_busy_seen)
    );

    // The write side has no asynchronous reset, so that its pointer only moves at fe_clk
    // edges while the read side samples it. In scan mode the raw reset is used directly.
    assign write_reset = scan_mode ? !fe_rst_n : !fe_reset_n_seen;

    // A bin offered on the edge at which the reset is first seen is taken and discarded.
    assign write_accept = bin_valid && bin_ready && !write_reset;
    assign write_binary_next = write_accept ? write_binary + 7'd1 : write_binary;
    assign write_gray_next = binary_to_gray(write_binary_next);
    assign full_gray = {~read_gray_seen[6:5], read_gray_seen[4:0]};

    // Write pointer and ready
    always_ff @(posedge fe_clk) begin
        write_busy <= write_reset;
        bin_ready <= !write_reset && !read_busy_seen && write_gray_next != full_gray;
        if (read_busy_seen) begin
            write_binary <= '0;
            write_gray <= '0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
        end
    end

    // Memory write
    always_ff @(posedge fe_clk) begin
        if (write_accept) begin
            memory[write_binary[5:0]] <= bin_data;
        end
    end

    // Read side
    plrx_sync #(
        .WIDTH (7)
    ) u_write_gray_sync (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (write_gray),
        .data_out (write_gray_seen)
    );

    // Reset to busy, so that read_busy stays high after a core reset until the write
    // side has really been sampled.
    plrx_sync #(
        .RESET_VALUE (1'b1)
    ) u_write_busy_sync (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (write_busy),
        .data_out (write_busy_seen)
    );

    // Everything is worked out for both outcomes, so that queue_pop, which arrives late
    // from the demapper, only drives the last mux.
    assign write_binary_seen = gray_to_binary(write_gray_seen);
    assign read_binary_step = read_binary + 7'd1;
    assign read_slot_after_next = read_binary[5:0] + 6'd2;
    assign level_seen = write_binary_seen - read_binary;
    assign level_above_one = level_seen > 7'd1;

    // Read pointer and level
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_busy <= 1'b1;
            read_binary <= '0;
            read_gray <= '0;
            queue_valid <= 1'b0;
            queue_level <= '0;
            fetch_slot <= '0;
        end else begin
            read_busy <= write_busy_seen;
            if (write_busy_seen) begin
                read_binary <= '0;
                read_gray <= '0;
                queue_valid <= 1'b0;
                queue_level <= '0;
                fetch_slot <= '0;
            end else if (queue_pop) begin
                read_binary <= read_binary_step;
                read_gray <= binary_to_gray(read_binary_step);
                queue_valid <= level_above_one;
                queue_level <= level_seen - 7'd1;
                fetch_slot <= level_above_one ? read_slot_after_next : read_binary_step[5:0];
            end else begin
                queue_valid <= level_seen != 7'd0;
                queue_level <= level_seen;
                fetch_slot <= (level_seen != 7'd0) ? read_binary_step[5:0] : read_binary[5:0];
            end
            assert (!queue_pop || queue_valid);
            assert (queue_level <= 7'd64);
        end
    end

    // Head register
    // fetch_slot is the entry after the head while the head is valid, and the head entry
    // itself otherwise. It is kept in a register so that the 64-way read mux starts from a flop.
    assign head_load = !write_busy_seen && (queue_pop ? level_above_one : (!queue_valid && level_seen != 7'd0));

    // head_data is only read while queue_valid is high
    always_ff @(posedge clk) begin
        if (head_load) begin
            head_data <= memory[fetch_slot];
        end
    end

    assign queue_data = head_data;
    assign frontend_reset = read_busy;

endmodule
