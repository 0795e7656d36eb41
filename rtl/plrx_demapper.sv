// Differential demapper. Bins are taken from the input queue under the bin acceptance
// rules, and each accepted bin runs through a fixed pipeline of eight registers that
// reads the previous bin and weight of its carrier from u_bin_memory, forms the
// differential product, weights, shifts and limits it into soft values, and writes the
// new bin and weight back at its end. The pipeline never stalls, so every wait (start
// threshold, start bin, symbol room, close) happens before a bin leaves the queue.

module plrx_demapper (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_enable,

    // input queue
    input  logic        queue_valid,
    input  logic [31:0] queue_data,
    output logic        queue_pop,
    input  logic [6:0]  queue_level,
    input  logic        frontend_reset,

    // settings and events
    input  logic [1:0]  setting_mode,
    input  logic        setting_rate,
    input  logic [83:0] setting_tonemap,
    input  logic [4:0]  setting_shift,
    output logic        event_dropped,
    output logic        event_frame_started,
    output logic        event_frame_aborted,
    output logic        demap_time_valid,
    output logic [15:0] demap_time,

    // frame-control decoder
    output logic        fc_valid,
    output logic [7:0]  fc_value,
    output logic        fc_abort,
    input  logic        fc_idle,

    // combiner
    output logic        soft_valid,
    output logic        soft_pair,
    output logic [7:0]  soft_value0,
    output logic [7:0]  soft_value1,
    output logic [7:0]  soft_slot,
    output logic        symbol_start,
    output logic        symbol_end,
    output logic [1:0]  symbol_mode,
    output logic        symbol_rate,
    output logic [1:0]  symbol_copy,
    output logic        symbol_first,
    input  logic        symbol_room,
    output logic        close_valid,
    output logic [7:0]  close_status,
    input  logic        close_ready
);

    typedef enum logic [1:0] {
        KIND_NONE,
        KIND_REFERENCE,
        KIND_CONTROL,
        KIND_PAYLOAD
    } entry_kind_t;

    typedef struct packed {
        logic [31:0] sum;
        logic [31:0] carry;
    } carry_save_t;

    // registers from the take to the output stage
    localparam int STAGES = 7;

    localparam logic [1:0] MODE_DBPSK = 2'd0;
    localparam logic [1:0] MODE_DQPSK = 2'd1;
    localparam logic [1:0] MODE_ROBO = 2'd2;
    localparam logic [1:0] MODE_SPARE = 2'd3;

    localparam logic [2:0] SYMBOL_REFERENCE = 3'd0;
    localparam logic [2:0] SYMBOL_FIRST_CONTROL = 3'd1;
    localparam logic [2:0] SYMBOL_PAYLOAD = 3'd5;
    localparam logic [6:0] LAST_CARRIER = 7'd83;

    localparam logic [6:0] START_LEVEL = 7'd40;
    localparam logic [4:0] QUIET_LIMIT = 5'd16;
    localparam logic [7:0] REFERENCE_WEIGHT = 8'd128;

    function automatic logic [15:0] count_up(input logic [15:0] count);
        return (count == 16'hFFFF) ? count : count + 16'd1;
    endfunction

    function automatic logic signed [23:0] join_digits(input logic signed [15:0] high, input logic signed [15:0] middle, input logic signed [15:0] low);
        return (24'(high) <<< 8) + (24'(middle) <<< 4) + 24'(low);
    endfunction

    function automatic carry_save_t compress(input logic [31:0] first, input logic [31:0] second, input logic [31:0] third);
        carry_save_t result;
        result.sum = first ^ second ^ third;
        result.carry = ((first & second) | (first & third) | (second & third)) << 1;
        return result;
    endfunction

    // z*w as two carry-save rows
    function automatic carry_save_t weight_rows(input logic signed [24:0] z, input logic [7:0] weight);
        logic [31:0] rows [8];
        carry_save_t level1_a;
        carry_save_t level1_b;
        carry_save_t level2_a;
        carry_save_t level2_b;
        carry_save_t level3;
        for (int row = 0; row < 8; row++) begin
            rows[row] = weight[row] ? 32'(z) << row : 32'd0;
        end
        level1_a = compress(rows[0], rows[1], rows[2]);
        level1_b = compress(rows[3], rows[4], rows[5]);
        level2_a = compress(level1_a.sum, level1_a.carry, level1_b.sum);
        level2_b = compress(level1_b.carry, rows[6], rows[7]);
        level3 = compress(level2_a.sum, level2_a.carry, level2_b.sum);
        return compress(level3.sum, level3.carry, level2_b.carry);
    endfunction

    function automatic logic [23:0] magnitude(input logic signed [24:0] value);
        return 24'((value < 0) ? -value : value);
    endfunction

    function automatic logic [7:0] soft_limit(input logic signed [31:0] weighted, input logic [4:0] shift);
        logic signed [31:0] scaled;
        scaled = weighted >>> shift;
        if (scaled > 32'sd127) begin
            return 8'd127;
        end
        if (scaled < -32'sd127) begin
            return 8'h81; // -127
        end
        return scaled[7:0];
    endfunction

    // Frame state
    logic        frame_open;
    logic [6:0]  expected_carrier;
    logic [2:0]  frame_symbol;
    logic        frame_dropped;
    logic        taking;
    logic [6:0]  previous_level;
    logic [4:0]  quiet_cycles;
    logic        close_pending;
    logic        close_fc_partial;
    logic        close_go;
    logic [15:0] symbol_time;
    logic [15:0] drain_time;
    logic [3:0]  frame_number;

    // Settings of the open frame
    logic        settings_clk;
    logic [1:0]  frame_mode;
    logic        frame_rate;
    logic [83:0] frame_tonemap;
    logic [4:0]  frame_shift;

    // Take decision
    logic [6:0]  head_carrier;
    logic        head_mark;
    logic        head_start;
    logic        head_restart;
    logic        head_expected;
    logic        head_ready;
    logic        room_wait;
    logic        start_close;
    logic        start_frame;
    logic        restart_drop;
    logic        closed_drop;
    logic        order_drop;
    logic        accept;
    logic        completes_symbol;
    logic        normal_close;
    logic        abort;
    logic        fc_partial;
    logic        level_grew;
    logic        threshold_met;
    logic        enter_pipeline;
    entry_kind_t take_kind;

    // Pipeline
    logic        pipeline_clk;
    logic        pipeline_busy;
    logic        pipeline_enable;
    entry_kind_t stage_kind [1:STAGES];
    logic [6:0]  stage_carrier [1:STAGES];
    logic signed [11:0] stage_bin_i [1:STAGES];
    logic signed [11:0] stage_bin_q [1:STAGES];
    logic [7:0]  stage_weight [3:STAGES];

    // Bin memory ports
    logic        bin_read;
    logic [31:0] bin_read_data;
    logic        bin_write;
    logic [6:0]  bin_write_carrier;
    logic [31:0] bin_write_data;

    // Products I*Ip, Q*Qp, Q*Ip and I*Qp by 4-bit digits
    logic signed [4:0]  previous_i_digit [3];
    logic signed [4:0]  previous_q_digit [3];
    logic signed [15:0] partial_ii [3];
    logic signed [15:0] partial_qq [3];
    logic signed [15:0] partial_qi [3];
    logic signed [15:0] partial_iq [3];
    logic signed [23:0] product_ii;
    logic signed [23:0] product_qq;
    logic signed [23:0] product_qi;
    logic signed [23:0] product_iq;
    logic signed [24:0] z_real;
    logic signed [24:0] z_imag;

    // Weighting, in carry-save form first
    carry_save_t        weighted_real_rows;
    carry_save_t        weighted_imag_rows;
    logic signed [31:0] weighted_real;
    logic signed [31:0] weighted_imag;

    // Weight update
    logic [23:0] magnitude_real;
    logic [23:0] magnitude_imag;
    logic        stage6_pair;
    logic [23:0] weight_error;
    logic [24:0] weight_size;
    logic        weight_falls;
    logic [7:0]  weight_fall;
    logic [7:0]  weight_rise;
    logic [7:0]  updated_weight;
    logic        erase;
    logic        last_value;

    // Head of the queue
    assign head_carrier = queue_data[6:0];
    assign head_mark = queue_data[7];
    assign head_start = head_carrier == 7'd0 && head_mark;
    assign head_restart = head_carrier == 7'd0 && !head_mark && expected_carrier != 7'd0;
    assign head_expected = head_carrier == expected_carrier;
    assign head_ready = taking && queue_valid && !close_pending && !close_valid && !frontend_reset;
    assign room_wait = frame_symbol == SYMBOL_PAYLOAD && expected_carrier == 7'd0 && !symbol_room;

    // Acceptance rules, in order
    assign start_close = head_ready && head_start && frame_open;
    assign start_frame = head_ready && head_start && !frame_open && fc_idle;
    assign restart_drop = head_ready && head_restart;
    assign closed_drop = head_ready && !head_start && !head_restart && !frame_open;
    assign accept = head_ready && !head_start && !head_restart && frame_open && head_expected && !room_wait;
    assign order_drop = head_ready && !head_start && !head_restart && frame_open && !head_expected;

    assign queue_pop = start_frame || restart_drop || closed_drop || accept || order_drop;
    assign enter_pipeline = start_frame || accept;
    assign completes_symbol = accept && expected_carrier == LAST_CARRIER;
    assign normal_close = completes_symbol && head_mark && frame_symbol == SYMBOL_PAYLOAD;
    assign abort = start_close || restart_drop || (frontend_reset && frame_open);

    // Some but not all frame-control values sent
    assign fc_partial = frame_symbol != SYMBOL_REFERENCE && frame_symbol != SYMBOL_PAYLOAD && (frame_symbol != SYMBOL_FIRST_CONTROL || expected_carrier != 7'd0);

    always_comb begin
        if (start_frame || frame_symbol == SYMBOL_REFERENCE) begin
            take_kind = KIND_REFERENCE;
        end else if (frame_symbol == SYMBOL_PAYLOAD) begin
            take_kind = KIND_PAYLOAD;
        end else begin
            take_kind = KIND_CONTROL;
        end
    end

    // Start threshold
    // The growth of this cycle counts too, or the first bin after a long gap would start a
    // symbol at once on a quiet count left over from the gap.
    assign level_grew = queue_level > previous_level;
    assign threshold_met = queue_level >= START_LEVEL || (queue_level != 7'd0 && !level_grew && quiet_cycles == QUIET_LIMIT);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            taking <= 1'b0;
            previous_level <= '0;
            quiet_cycles <= '0;
        end else begin
            previous_level <= queue_level;
            if (frontend_reset || start_close || restart_drop || completes_symbol) begin
                taking <= 1'b0;
            end else if (threshold_met) begin
                taking <= 1'b1;
            end
            if (taking || level_grew) begin
                quiet_cycles <= '0;
            end else if (quiet_cycles != QUIET_LIMIT) begin
                quiet_cycles <= quiet_cycles + 5'd1;
            end
        end
    end

    // Frame tracking
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_open <= 1'b0;
            expected_carrier <= '0;
            frame_symbol <= SYMBOL_REFERENCE;
            symbol_copy <= '0;
            symbol_first <= 1'b0;
            frame_dropped <= 1'b0;
        end else begin
            if (frontend_reset || start_close || restart_drop) begin
                frame_open <= 1'b0;
                expected_carrier <= '0;
            end else if (start_frame) begin
                frame_open <= 1'b1;
                expected_carrier <= 7'd1;
                frame_symbol <= SYMBOL_REFERENCE;
                symbol_copy <= '0;
                symbol_first <= 1'b1;
                frame_dropped <= 1'b0;
            end else if (completes_symbol) begin
                expected_carrier <= '0;
                if (frame_symbol == SYMBOL_PAYLOAD) begin
                    symbol_copy <= symbol_copy + 2'd1;
                    symbol_first <= 1'b0;
                end else begin
                    frame_symbol <= frame_symbol + 3'd1;
                end
                if (normal_close) begin
                    frame_open <= 1'b0;
                end
            end else if (accept) begin
                expected_carrier <= expected_carrier + 7'd1;
            end else if (order_drop) begin
                frame_dropped <= 1'b1;
            end
            assert (frame_open || expected_carrier == 7'd0);
            assert (!(close_pending || close_valid) || !frame_open);
        end
    end

    // Frame settings, latched with the start bin
    plrx_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (start_frame),
        .test_enable (test_enable),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_mode <= MODE_DBPSK;
            frame_rate <= 1'b0;
            frame_tonemap <= '0;
            frame_shift <= '0;
        end else begin
            frame_mode <= (setting_mode == MODE_SPARE) ? MODE_DBPSK : setting_mode;
            frame_rate <= setting_rate && setting_mode != MODE_ROBO;
            frame_tonemap <= setting_tonemap;
            frame_shift <= setting_shift;
        end
    end

    assign soft_pair = frame_mode == MODE_DQPSK;
    assign symbol_mode = frame_mode;
    assign symbol_rate = frame_rate;

    // Events and close
    // The frame number moves on when a frame closes, which always happens before the next
    // frame starts, so it numbers the open frame.
    // A close waits until the frame-control decoder has handed on the frame's word,
    // so that the status byte never leaves ahead of it.
    assign close_go = close_pending && !pipeline_busy && (close_fc_partial || fc_idle);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_number <= '0;
            event_dropped <= 1'b0;
            event_frame_started <= 1'b0;
            event_frame_aborted <= 1'b0;
            close_pending <= 1'b0;
            close_fc_partial <= 1'b0;
            close_valid <= 1'b0;
            close_status <= '0;
            fc_abort <= 1'b0;
        end else begin
            event_dropped <= restart_drop || closed_drop || order_drop;
            event_frame_started <= start_frame;
            event_frame_aborted <= abort;
            fc_abort <= close_go && close_fc_partial;
            if (abort || normal_close) begin
                frame_number <= frame_number + 4'd1;
                close_pending <= 1'b1;
                close_fc_partial <= abort && fc_partial;
                close_status <= {frame_number, 2'b00, frame_dropped, abort};
            end else if (close_go) begin
                close_pending <= 1'b0;
            end
            if (close_go) begin
                close_valid <= 1'b1;
            end else if (close_ready) begin
                close_valid <= 1'b0;
            end
        end
    end

    // Demapper time
    assign last_value = (stage_kind[STAGES] == KIND_CONTROL || stage_kind[STAGES] == KIND_PAYLOAD) && stage_carrier[STAGES] == LAST_CARRIER;

    // drain_time takes over from symbol_time at carrier 83, because the next symbol can
    // start before the last values of this one have left the pipeline.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            symbol_time <= '0;
            drain_time <= '0;
            demap_time_valid <= 1'b0;
            demap_time <= '0;
        end else begin
            if (accept && expected_carrier == 7'd0) begin
                symbol_time <= 16'd2;
            end else begin
                symbol_time <= count_up(symbol_time);
            end
            if (completes_symbol) begin
                drain_time <= count_up(symbol_time);
            end else begin
                drain_time <= count_up(drain_time);
            end
            demap_time_valid <= last_value;
            if (last_value) begin
                demap_time <= count_up(drain_time);
            end
        end
    end

    // Pipeline control
    always_comb begin
        pipeline_busy = 1'b0;
        for (int stage = 1; stage <= STAGES; stage++) begin
            pipeline_busy = pipeline_busy || stage_kind[stage] != KIND_NONE;
        end
    end

    assign pipeline_enable = enter_pipeline || pipeline_busy;

    plrx_clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (pipeline_enable),
        .test_enable (test_enable),
        .gated_clk   (pipeline_clk)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (int stage = 1; stage <= STAGES; stage++) begin
                stage_kind[stage] <= KIND_NONE;
            end
        end else begin
            if (enter_pipeline) begin
                stage_kind[1] <= take_kind;
            end else begin
                stage_kind[1] <= KIND_NONE;
            end
            for (int stage = 2; stage <= STAGES; stage++) begin
                stage_kind[stage] <= stage_kind[stage - 1];
            end
        end
    end

    // Bin memory
    // We read only for control and payload bins. A close always drains the pipeline
    // before the next bin is taken, so a symbol that restarts after a partial one never
    // reads a carrier whose write is still in flight.
    assign bin_read = accept && frame_symbol != SYMBOL_REFERENCE;

    plrx_sram_2p u_bin_memory (
        .clk           (clk),
        .reset_n       (reset_n),
        .write_enable  (bin_write),
        .write_address ({1'b0, bin_write_carrier}),
        .write_data    (bin_write_data),
        .write_mask    (4'b1111),
        .read_enable   (bin_read),
        .read_address  ({1'b0, expected_carrier}),
        .read_data     (bin_read_data)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bin_write <= 1'b0;
        end else begin
            bin_write <= stage_kind[STAGES] != KIND_NONE;
            if (bin_read) begin
                for (int stage = 1; stage <= STAGES; stage++) begin
                    assert (stage_kind[stage] == KIND_NONE || stage_carrier[stage] != expected_carrier);
                end
                assert (!bin_write || bin_write_carrier != expected_carrier);
            end
        end
    end

    // Carrier and bin
    always_ff @(posedge pipeline_clk) begin
        stage_carrier[1] <= expected_carrier;
        stage_bin_i[1] <= queue_data[31:20];
        stage_bin_q[1] <= queue_data[19:8];
        for (int stage = 2; stage <= STAGES; stage++) begin
            stage_carrier[stage] <= stage_carrier[stage - 1];
            stage_bin_i[stage] <= stage_bin_i[stage - 1];
            stage_bin_q[stage] <= stage_bin_q[stage - 1];
        end
    end

    // Stage 3, digit products
    // Only the top digit of Ip and Qp carries the sign.
    assign previous_i_digit[2] = {bin_read_data[31], bin_read_data[31:28]};
    assign previous_i_digit[1] = {1'b0, bin_read_data[27:24]};
    assign previous_i_digit[0] = {1'b0, bin_read_data[23:20]};
    assign previous_q_digit[2] = {bin_read_data[19], bin_read_data[19:16]};
    assign previous_q_digit[1] = {1'b0, bin_read_data[15:12]};
    assign previous_q_digit[0] = {1'b0, bin_read_data[11:8]};

    always_ff @(posedge pipeline_clk) begin
        for (int digit = 0; digit < 3; digit++) begin
            partial_ii[digit] <= stage_bin_i[2] * previous_i_digit[digit];
            partial_qq[digit] <= stage_bin_q[2] * previous_q_digit[digit];
            partial_qi[digit] <= stage_bin_q[2] * previous_i_digit[digit];
            partial_iq[digit] <= stage_bin_i[2] * previous_q_digit[digit];
        end
        stage_weight[3] <= bin_read_data[7:0];
        for (int stage = 4; stage <= STAGES; stage++) begin
            stage_weight[stage] <= stage_weight[stage - 1];
        end
    end

    // Stages 4 and 5, products and their sums
    always_ff @(posedge pipeline_clk) begin
        product_ii <= join_digits(partial_ii[2], partial_ii[1], partial_ii[0]);
        product_qq <= join_digits(partial_qq[2], partial_qq[1], partial_qq[0]);
        product_qi <= join_digits(partial_qi[2], partial_qi[1], partial_qi[0]);
        product_iq <= join_digits(partial_iq[2], partial_iq[1], partial_iq[0]);
        z_real <= 25'(product_ii) + 25'(product_qq);
        z_imag <= 25'(product_qi) - 25'(product_iq);
    end

    // Stages 6 and 7, weighting and weight error
    assign stage6_pair = stage_kind[6] == KIND_PAYLOAD && frame_mode == MODE_DQPSK;

    always_ff @(posedge pipeline_clk) begin
        weighted_real_rows <= weight_rows(z_real, stage_weight[5]);
        weighted_imag_rows <= weight_rows(z_imag, stage_weight[5]);
        magnitude_real <= magnitude(z_real);
        magnitude_imag <= magnitude(z_imag);
        weighted_real <= weighted_real_rows.sum + weighted_real_rows.carry;
        weighted_imag <= weighted_imag_rows.sum + weighted_imag_rows.carry;
        if (stage6_pair) begin
            weight_error <= (magnitude_real >= magnitude_imag) ? magnitude_real - magnitude_imag : magnitude_imag - magnitude_real;
            weight_size <= 25'(magnitude_real) + 25'(magnitude_imag);
        end else begin
            weight_error <= magnitude_imag;
            weight_size <= 25'(magnitude_real);
        end
    end

    // Output stage
    assign weight_falls = {weight_error, 2'b00} > {1'b0, weight_size};
    assign weight_fall = stage_weight[STAGES] - (stage_weight[STAGES] >> 3);
    assign weight_rise = stage_weight[STAGES] + ((8'd255 - stage_weight[STAGES]) >> 3);
    assign updated_weight = weight_falls ? weight_fall : weight_rise;
    assign erase = stage_kind[STAGES] == KIND_PAYLOAD && !frame_tonemap[stage_carrier[STAGES]];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            soft_valid <= 1'b0;
            fc_valid <= 1'b0;
            symbol_start <= 1'b0;
            symbol_end <= 1'b0;
        end else begin
            soft_valid <= stage_kind[STAGES] == KIND_PAYLOAD;
            fc_valid <= stage_kind[STAGES] == KIND_CONTROL;
            symbol_start <= stage_kind[STAGES] == KIND_PAYLOAD && stage_carrier[STAGES] == 7'd0;
            symbol_end <= stage_kind[STAGES] == KIND_PAYLOAD && stage_carrier[STAGES] == LAST_CARRIER;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        soft_value0 <= erase ? 8'd0 : soft_limit(weighted_real, frame_shift);
        soft_value1 <= erase ? 8'd0 : soft_limit(weighted_imag, frame_shift);
        soft_slot <= (frame_mode == MODE_DQPSK) ? {stage_carrier[STAGES], 1'b0} : {1'b0, stage_carrier[STAGES]};
        bin_write_carrier <= stage_carrier[STAGES];
        bin_write_data[31:20] <= stage_bin_i[STAGES];
        bin_write_data[19:8] <= stage_bin_q[STAGES];
        bin_write_data[7:0] <= (stage_kind[STAGES] == KIND_REFERENCE) ? REFERENCE_WEIGHT : updated_weight;
    end

    assign fc_value = soft_value0;

endmodule
