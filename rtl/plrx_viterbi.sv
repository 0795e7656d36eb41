// The Viterbi decoder queues the combiner's groups, depunctures the coded
// values into one (a, b) pair a trellis step and runs one step a cycle on 64
// ACS units. Each step's decisions are written to the survivor banks at the
// step number modulo 256, and finished chunks and frame ends become jobs for
// the traceback, which sends the payload and status bytes. We stall only in
// the depuncturer, when the ring or the job queue is full, and the stages
// after it run without a stall.
module plrx_viterbi (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,
    input  logic        group_valid,
    input  logic [2:0]  group_count,
    input  logic [31:0] group_values,
    input  logic        group_first,
    input  logic        group_slot_start,
    input  logic        group_slot_end,
    input  logic        group_rate,
    input  logic        group_close,
    input  logic [7:0]  group_status,
    output logic [3:0]  group_space,
    output logic        payload_valid,
    output logic [7:0]  payload_data,
    output logic [1:0]  payload_tag,
    output logic        payload_last,
    input  logic        payload_ready,
    output logic        decode_time_valid,
    output logic [15:0] decode_time
);

    localparam int N_ACS = 64;
    localparam int QUEUE_DEPTH = 8;
    localparam int BUFFER_DEPTH = 6;
    localparam int JOB_DEPTH = 4;

    // input queue
    logic [31:0] queue_values [QUEUE_DEPTH];
    logic [2:0]  queue_counts [QUEUE_DEPTH];
    logic        queue_first [QUEUE_DEPTH];
    logic        queue_slot_end [QUEUE_DEPTH];
    logic        queue_rate [QUEUE_DEPTH];
    logic        queue_close [QUEUE_DEPTH];
    logic [2:0]  queue_write_pointer;
    logic [2:0]  queue_read_pointer;
    logic [3:0]  free_entries;
    logic        queue_pop;
    logic        head_valid;
    logic [31:0] head_values;
    logic [2:0]  head_count;
    logic        head_first;
    logic        head_slot_end;
    logic        head_rate;
    logic        head_close;

    // depuncturer
    logic [8*BUFFER_DEPTH-1:0] buffer_values;
    logic [BUFFER_DEPTH-1:0]   buffer_ends;
    logic [2:0]                buffer_count;
    logic                      buffer_empty;
    logic                      frame_rate;
    logic [1:0]                puncture_phase;
    logic [1:0]                values_needed;
    logic                      enough_values;
    logic [1:0]                consumed;
    logic [2:0]                remaining;
    logic                      take_values;
    logic                      start_frame;
    logic                      close_frame;
    logic [8*BUFFER_DEPTH-1:0] shifted_values;
    logic [BUFFER_DEPTH-1:0]   shifted_ends;
    logic [8*BUFFER_DEPTH-1:0] incoming_values;
    logic [BUFFER_DEPTH-1:0]   incoming_ends;
    logic [3:0]                group_ends;
    logic [8*BUFFER_DEPTH-1:0] next_values;
    logic [BUFFER_DEPTH-1:0]   next_ends;
    logic [7:0]                step_a;
    logic [7:0]                step_b;
    logic                      step_slot_end;

    // step numbers and chunks
    logic [8:0] step_number;
    logic [8:0] release_step;
    logic [5:0] frame_step_low;
    logic       frame_long;
    logic       frame_empty;
    logic [8:0] oldest_needed_step;
    logic [8:0] step_distance;
    logic       ring_room;
    logic       chunk_end;
    logic       issue_step;

    // job queue
    logic [8:0] job_tops [JOB_DEPTH];
    logic [6:0] job_read_counts [JOB_DEPTH];
    logic       job_finals [JOB_DEPTH];
    logic [7:0] job_statuses [JOB_DEPTH];
    logic [1:0] job_write_pointer;
    logic [1:0] job_read_pointer;
    logic [2:0] job_entries;
    logic [2:0] job_ready_entries;
    logic       job_space;
    logic       job_push;
    logic       job_valid;
    logic       job_ready;
    logic       job_taken;

    // step pipeline
    logic        depunctured_step;
    logic        depunctured_init;
    logic        depunctured_job;
    logic        depunctured_slot_end;
    logic [7:0]  depunctured_a;
    logic [7:0]  depunctured_b;
    logic [9:0]  value_sum;
    logic [9:0]  value_difference;
    logic        branch_step;
    logic        branch_init;
    logic        branch_job;
    logic        branch_slot_end;
    logic [8:0]  branch_metrics [4];
    logic [9:0]  branch_gaps [4];
    logic        acs_enable;
    logic        acs_clock;
    logic [13:0] path_metrics [N_ACS];
    logic [N_ACS-1:0] decisions;
    logic        decided_step;
    logic        decided_job;
    logic        decided_slot_end;
    logic [8:0]  write_step;

    // survivor reads
    logic        read_enable;
    logic [7:0]  read_address;
    logic [31:0] decisions_low;
    logic [31:0] decisions_high;

    // decoder time
    logic        slot_started;
    logic        slot_written;
    logic [15:0] slot_timers [2];
    logic [1:0]  timer_active;
    logic        free_timer;
    logic        oldest_timer;

    // queue entries
    // A close has no values, which leaves room for its status byte in the
    // value field.
    always_ff @(posedge clk) begin
        if (group_valid) begin
            queue_values[queue_write_pointer] <= {group_values[31:8], group_close ? group_status : group_values[7:0]};
            queue_counts[queue_write_pointer] <= group_count;
            queue_first[queue_write_pointer] <= group_first;
            queue_slot_end[queue_write_pointer] <= group_slot_end;
            queue_rate[queue_write_pointer] <= group_rate;
            queue_close[queue_write_pointer] <= group_close;
        end
    end

    // queue pointers and credit
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_write_pointer <= '0;
            queue_read_pointer <= '0;
            free_entries <= 4'(QUEUE_DEPTH);
        end else begin
            assert (!group_valid || free_entries != 4'd0);
            if (group_valid)
                queue_write_pointer <= queue_write_pointer + 3'd1;
            if (queue_pop)
                queue_read_pointer <= queue_read_pointer + 3'd1;
            free_entries <= free_entries - {3'd0, group_valid} + {3'd0, queue_pop};
        end
    end

    assign group_space = free_entries;
    assign head_valid = !free_entries[3];
    assign head_values = queue_values[queue_read_pointer];
    assign head_count = queue_counts[queue_read_pointer];
    assign head_first = queue_first[queue_read_pointer];
    assign head_slot_end = queue_slot_end[queue_read_pointer];
    assign head_rate = queue_rate[queue_read_pointer];
    assign head_close = queue_close[queue_read_pointer];

    // ring room
    // The test is registered a cycle ahead and uses the oldest needed step of
    // that cycle. Because that step only grows, a late test can hold a step
    // back but cannot let one through early. Step numbers are kept modulo 512,
    // as they lead the oldest needed step by 256 at most.
    assign step_distance = step_number - oldest_needed_step;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            ring_room <= 1'b1;
        else
            ring_room <= issue_step ? step_distance < 9'd255 : step_distance < 9'd256;
    end

    // step issue
    // A frame's first group and its close wait for an empty buffer, which
    // keeps every step inside one frame.
    assign values_needed = (frame_rate && puncture_phase != 2'd0) ? 2'd1 : 2'd2;
    assign enough_values = buffer_count >= {1'b0, values_needed};
    assign buffer_empty = buffer_count == 3'd0;
    assign job_space = job_entries != 3'(JOB_DEPTH);
    assign chunk_end = frame_long && frame_step_low == 6'd63;
    assign issue_step = enough_values && ring_room && (job_space || !chunk_end);
    assign consumed = issue_step ? values_needed : 2'd0;
    assign remaining = buffer_count - {1'b0, consumed};
    assign take_values = head_valid && !head_close && (head_first ? buffer_empty : remaining <= 3'd2);
    assign start_frame = take_values && head_first;
    assign close_frame = head_valid && head_close && buffer_empty && job_space;
    assign queue_pop = take_values || close_frame;

    // value buffer
    assign group_ends = head_slot_end ? 4'd1 << (head_count - 3'd1) : 4'd0;

    always_comb begin
        shifted_values = buffer_values >> {consumed, 3'd0};
        shifted_ends = buffer_ends >> consumed;
        incoming_values = {16'd0, head_values} << {remaining, 3'd0};
        incoming_ends = {2'd0, group_ends} << remaining;
        for (int index = 0; index < BUFFER_DEPTH; index++) begin
            if (take_values && 3'(index) >= remaining) begin
                next_values[8*index +: 8] = incoming_values[8*index +: 8];
                next_ends[index] = incoming_ends[index];
            end else begin
                next_values[8*index +: 8] = shifted_values[8*index +: 8];
                next_ends[index] = shifted_ends[index];
            end
        end
    end

    // no reset, entries at buffer_count and above are not read
    always_ff @(posedge clk) begin
        buffer_values <= next_values;
        buffer_ends <= next_ends;
    end

    // depunctured pair
    always_comb begin
        step_a = buffer_values[7:0];
        step_b = buffer_values[15:8];
        if (frame_rate && puncture_phase == 2'd1)
            step_b = 8'd0;
        if (frame_rate && puncture_phase == 2'd2) begin
            step_a = 8'd0;
            step_b = buffer_values[7:0];
        end
    end

    assign step_slot_end = buffer_ends[0] || (values_needed == 2'd2 && buffer_ends[1]);

    // frame and step counters
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            buffer_count <= '0;
            frame_rate <= 1'b0;
            puncture_phase <= '0;
            step_number <= '0;
            release_step <= '0;
            frame_step_low <= '0;
            frame_long <= 1'b0;
        end else begin
            buffer_count <= remaining + (take_values ? head_count : 3'd0);
            if (start_frame) begin
                frame_rate <= head_rate;
                puncture_phase <= 2'd0;
            end else if (issue_step && frame_rate) begin
                puncture_phase <= puncture_phase == 2'd2 ? 2'd0 : puncture_phase + 2'd1;
            end
            if (issue_step) begin
                step_number <= step_number + 9'd1;
                frame_step_low <= frame_step_low + 6'd1;
            end
            if (issue_step && frame_step_low == 6'd63)
                frame_long <= 1'b1;
            if (issue_step && chunk_end)
                release_step <= release_step + 9'd64;
            if (close_frame) begin
                release_step <= step_number;
                frame_step_low <= '0;
                frame_long <= 1'b0;
            end
        end
    end

    // job queue
    // A chunk job reads 127 steps down from its top. A final job starts at the
    // frame's last step and reads down to one above the release start, and an
    // empty frame gives a job without reads that only sends the status byte.
    // The traceback sees a job once its top step is written.
    assign frame_empty = !frame_long && frame_step_low == 6'd0;
    assign job_push = (issue_step && chunk_end) || close_frame;

    always_ff @(posedge clk) begin
        if (job_push) begin
            job_tops[job_write_pointer] <= close_frame ? step_number - 9'd1 : step_number;
            job_read_counts[job_write_pointer] <= close_frame ? (frame_empty ? 7'd0 : step_number[6:0] - release_step[6:0] - 7'd1) : 7'd127;
            job_finals[job_write_pointer] <= close_frame;
            job_statuses[job_write_pointer] <= head_values[7:0];
        end
    end

    assign job_valid = job_ready_entries != 3'd0;
    assign job_taken = job_valid && job_ready;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            job_write_pointer <= '0;
            job_read_pointer <= '0;
            job_entries <= '0;
            job_ready_entries <= '0;
        end else begin
            if (job_push)
                job_write_pointer <= job_write_pointer + 2'd1;
            if (job_taken)
                job_read_pointer <= job_read_pointer + 2'd1;
            job_entries <= job_entries + {2'd0, job_push} - {2'd0, job_taken};
            job_ready_entries <= job_ready_entries + {2'd0, decided_job} - {2'd0, job_taken};
        end
    end

    // depunctured stage
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            depunctured_step <= 1'b0;
            depunctured_init <= 1'b0;
            depunctured_job <= 1'b0;
            depunctured_slot_end <= 1'b0;
        end else begin
            depunctured_step <= issue_step;
            depunctured_init <= start_frame;
            depunctured_job <= job_push;
            depunctured_slot_end <= issue_step && step_slot_end;
        end
    end

    always_ff @(posedge clk) begin
        depunctured_a <= step_a;
        depunctured_b <= step_b;
    end

    // branch metrics and gaps
    // Index e0 * 2 + e1. Both branches into a state expect complementary bits,
    // and the gap of index i is metric i minus metric 3 - i.
    assign value_sum = {{2{depunctured_a[7]}}, depunctured_a} + {{2{depunctured_b[7]}}, depunctured_b};
    assign value_difference = {{2{depunctured_a[7]}}, depunctured_a} - {{2{depunctured_b[7]}}, depunctured_b};

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            branch_step <= 1'b0;
            branch_init <= 1'b0;
            branch_job <= 1'b0;
            branch_slot_end <= 1'b0;
        end else begin
            branch_step <= depunctured_step;
            branch_init <= depunctured_init;
            branch_job <= depunctured_job;
            branch_slot_end <= depunctured_slot_end;
        end
    end

    always_ff @(posedge clk) begin
        branch_metrics[0] <= 9'(10'd254 - value_sum);
        branch_metrics[1] <= 9'(10'd254 - value_difference);
        branch_metrics[2] <= 9'(10'd254 + value_difference);
        branch_metrics[3] <= 9'(10'd254 + value_sum);
        branch_gaps[0] <= -{value_sum[8:0], 1'b0};
        branch_gaps[1] <= -{value_difference[8:0], 1'b0};
        branch_gaps[2] <= {value_difference[8:0], 1'b0};
        branch_gaps[3] <= {value_sum[8:0], 1'b0};
    end

    // ACS array
    assign acs_enable = branch_step || branch_init;

    plrx_clock_gate u_acs_clock_gate (
        .clk         (clk),
        .enable      (acs_enable),
        .test_enable (test_enable),
        .gated_clk   (acs_clock)
    );

    for (genvar state = 0; state < N_ACS; state++) begin : g_acs
        localparam int EVEN = (state % (N_ACS / 2)) * 2;
        localparam logic [6:0] ENCODER_REGISTER = 7'((state / (N_ACS / 2)) * 64 + EVEN);
        localparam int BRANCH = (^(ENCODER_REGISTER & 7'o133)) * 2 + (^(ENCODER_REGISTER & 7'o171));

        plrx_acs u_acs (
            .clk            (acs_clock),
            .reset_n        (reset_n),
            .initialize     (branch_init),
            .initial_metric (state == 0 ? 14'd0 : 14'd1024),
            .metric_even    (path_metrics[EVEN]),
            .metric_odd     (path_metrics[EVEN + 1]),
            .branch_even    (branch_metrics[BRANCH]),
            .branch_odd     (branch_metrics[3 - BRANCH]),
            .branch_gap     (branch_gaps[BRANCH]),
            .metric         (path_metrics[state]),
            .decision       (decisions[state])
        );
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            decided_step <= 1'b0;
            decided_job <= 1'b0;
            decided_slot_end <= 1'b0;
        end else begin
            decided_step <= branch_step;
            decided_job <= branch_job;
            decided_slot_end <= branch_slot_end;
        end
    end

    // survivor writes
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_step <= '0;
        end else begin
            assert (!decided_step || (write_step - oldest_needed_step) < 9'd256);
            assert (!(decided_step && read_enable && write_step[7:0] == read_address));
            if (decided_step)
                write_step <= write_step + 9'd1;
        end
    end

    plrx_sram_2p u_survivor_low (
        .clk           (clk),
        .reset_n       (reset_n),
        .write_enable  (decided_step),
        .write_address (write_step[7:0]),
        .write_data    (decisions[N_ACS/2-1:0]),
        .write_mask    (4'b1111),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (decisions_low)
    );

    plrx_sram_2p u_survivor_high (
        .clk           (clk),
        .reset_n       (reset_n),
        .write_enable  (decided_step),
        .write_address (write_step[7:0]),
        .write_data    (decisions[N_ACS-1:N_ACS/2]),
        .write_mask    (4'b1111),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (decisions_high)
    );

    // traceback
    plrx_traceback u_traceback (
        .clk                (clk),
        .reset_n            (reset_n),
        .test_enable        (test_enable),
        .job_valid          (job_valid),
        .job_top            (job_tops[job_read_pointer]),
        .job_reads          (job_read_counts[job_read_pointer]),
        .job_final          (job_finals[job_read_pointer]),
        .job_status         (job_statuses[job_read_pointer]),
        .job_ready          (job_ready),
        .read_enable        (read_enable),
        .read_address       (read_address),
        .decisions_low      (decisions_low),
        .decisions_high     (decisions_high),
        .oldest_needed_step (oldest_needed_step),
        .payload_valid      (payload_valid),
        .payload_data       (payload_data),
        .payload_tag        (payload_tag),
        .payload_last       (payload_last),
        .payload_ready      (payload_ready)
    );

    // decoder time of a slot
    // Two timers are enough because a slot is much longer than the queue and
    // the buffer together, and at most one slot can start before the previous
    // one ends. A timer counts the cycles so far, the current one included.
    assign slot_started = group_valid && group_slot_start;
    assign slot_written = decided_slot_end;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot_timers[0] <= '0;
            slot_timers[1] <= '0;
            timer_active <= '0;
            free_timer <= 1'b0;
            oldest_timer <= 1'b0;
            decode_time_valid <= 1'b0;
            decode_time <= '0;
        end else begin
            assert (!slot_started || !timer_active[free_timer] || (slot_written && oldest_timer == free_timer));
            for (int timer = 0; timer < 2; timer++) begin
                if (slot_started && free_timer == 1'(timer))
                    slot_timers[timer] <= 16'd2;
                else if (timer_active[timer] && slot_timers[timer] != 16'hFFFF)
                    slot_timers[timer] <= slot_timers[timer] + 16'd1;
                if (slot_started && free_timer == 1'(timer))
                    timer_active[timer] <= 1'b1;
                else if (slot_written && oldest_timer == 1'(timer))
                    timer_active[timer] <= 1'b0;
            end
            if (slot_started)
                free_timer <= !free_timer;
            if (slot_written)
                oldest_timer <= !oldest_timer;
            decode_time_valid <= slot_written;
            if (slot_written)
                decode_time <= slot_timers[oldest_timer];
        end
    end

endmodule
