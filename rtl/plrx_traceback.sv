// The traceback takes one job at a time and reads the survivor banks from the
// job's top step down, one step a cycle, following the trellis state from 0.
// The released bits are shifted into the reversal register with the oldest
// step in bit 0, and then leave as payload bytes, followed by the status byte
// when the job closes a frame. A job starts only after the bytes of the
// previous one have been handed on, and it then runs to its end without a
// stall.
module plrx_traceback (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,
    input  logic        job_valid,
    input  logic [8:0]  job_top,
    input  logic [6:0]  job_reads,
    input  logic        job_final,
    input  logic [7:0]  job_status,
    output logic        job_ready,
    output logic        read_enable,
    output logic [7:0]  read_address,
    input  logic [31:0] decisions_low,
    input  logic [31:0] decisions_high,
    output logic [8:0]  oldest_needed_step,
    output logic        payload_valid,
    output logic [7:0]  payload_data,
    output logic [1:0]  payload_tag,
    output logic        payload_last,
    input  logic        payload_ready
);

    typedef enum logic [1:0] {
        IDLE,
        TRACE,
        PAYLOAD,
        STATUS
    } phase_t;

    phase_t       phase;
    logic         clock_enable;
    logic         gated_clock;
    logic         job_taken;
    logic [6:0]   reads_left;
    logic [8:0]   next_needed;
    logic         final_job;
    logic [7:0]   status;
    logic         read_sent;
    logic         data_valid;
    logic         trace_done;
    logic [5:0]   trellis_state;
    logic [63:0]  decisions;
    logic         decision;
    logic [5:0]   skip_left;
    logic         release_bit;
    logic [127:0] reversal;
    logic [6:0]   bit_count;
    logic         last_byte;
    logic         output_free;
    logic         send_payload;
    logic         send_status;

    // clock gate
    assign clock_enable = phase != IDLE || job_valid || payload_valid;

    plrx_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clock)
    );

    // control
    assign job_ready = phase == IDLE;
    assign job_taken = job_valid && job_ready;
    assign trace_done = data_valid && !read_sent;
    assign last_byte = bit_count <= 7'd8;
    assign output_free = !payload_valid || payload_ready;
    assign send_payload = phase == PAYLOAD && output_free;
    assign send_status = phase == STATUS && output_free;

    always_ff @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE:
                    if (job_valid)
                        phase <= job_reads != 7'd0 ? TRACE : STATUS;
                TRACE:
                    if (trace_done)
                        phase <= PAYLOAD;
                PAYLOAD:
                    if (send_payload && last_byte)
                        phase <= final_job ? STATUS : IDLE;
                STATUS:
                    if (send_status)
                        phase <= IDLE;
            endcase
        end
    end

    // job fields, loaded when a job starts
    always_ff @(posedge gated_clock) begin
        if (job_taken) begin
            final_job <= job_final;
            status <= job_status;
            next_needed <= job_final ? job_top + 9'd1 : job_top - 9'd63;
        end
    end

    // survivor reads
    // The ring room is handed back with the last read. The step below it is
    // not read, and the read itself is taken at this clock edge.
    always_ff @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_enable <= 1'b0;
            read_address <= '0;
            reads_left <= '0;
            read_sent <= 1'b0;
            data_valid <= 1'b0;
            oldest_needed_step <= '0;
        end else begin
            if (job_taken) begin
                read_enable <= job_reads != 7'd0;
                read_address <= job_top[7:0];
                reads_left <= job_reads - 7'd1;
            end else if (read_enable && reads_left == 7'd0) begin
                read_enable <= 1'b0;
                oldest_needed_step <= next_needed;
            end else if (read_enable) begin
                read_address <= read_address - 8'd1;
                reads_left <= reads_left - 7'd1;
            end
            read_sent <= read_enable;
            data_valid <= read_sent;
        end
    end

    // state recursion
    // The bit of the step below the current one is bit 4 of the current state.
    // Each read then releases one bit, and the job's bottom step needs no read
    // of its own.
    assign decisions = {decisions_high, decisions_low};
    assign decision = decisions[trellis_state];
    assign release_bit = data_valid && skip_left == 6'd0;

    always_ff @(posedge gated_clock) begin
        if (job_taken) begin
            trellis_state <= '0;
            skip_left <= job_final ? 6'd5 : 6'd63;
        end else if (data_valid) begin
            trellis_state <= {trellis_state[4:0], decision};
            if (skip_left != 6'd0)
                skip_left <= skip_left - 6'd1;
        end
    end

    // reversal register
    // It drains to zero with every job, which also zero-pads the last byte.
    always_ff @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            reversal <= '0;
            bit_count <= '0;
        end else if (release_bit) begin
            reversal <= {reversal[126:0], trellis_state[4]};
            bit_count <= bit_count + 7'd1;
        end else if (send_payload) begin
            reversal <= {8'd0, reversal[127:8]};
            bit_count <= last_byte ? 7'd0 : bit_count - 7'd8;
        end
    end

    // output byte
    always_ff @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            payload_valid <= 1'b0;
            payload_data <= '0;
            payload_tag <= '0;
            payload_last <= 1'b0;
        end else if (send_payload) begin
            payload_valid <= 1'b1;
            payload_data <= reversal[7:0];
            payload_tag <= 2'd0;
            payload_last <= final_job && last_byte;
        end else if (send_status) begin
            payload_valid <= 1'b1;
            payload_data <= status;
            payload_tag <= 2'd3;
            payload_last <= 1'b1;
        end else if (payload_ready) begin
            payload_valid <= 1'b0;
        end
    end

endmodule
