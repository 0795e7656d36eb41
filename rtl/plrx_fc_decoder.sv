// The frame-control decoder sums the 13 copies of each code bit and runs four
// min-sum iterations over the 5 by 5 single-parity product code. The sums build
// up in a ring of 25 accumulators that turns once per value, which keeps the
// adder at the head of the ring. The iterations take one row or column a cycle
// through a six-stage pipeline, and a last pass over rows 0 to 3 decides the
// word 87 cycles after the last value.
module plrx_fc_decoder (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_enable,
  input  logic       fc_valid,
  input  logic [7:0] fc_value,
  input  logic       fc_abort,
  output logic       fc_idle,
  output logic       word_valid,
  output logic [7:0] word_data,
  output logic       word_last,
  input  logic       word_ready
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SUMMING,
    STATE_DECODING,
    STATE_SENDING
  } state_t;

  // Extrinsic values are kept as sign and magnitude. The minimum search then
  // needs no negation, and the adder takes a sign as inversion plus carry.
  typedef struct packed {
    logic       negative;
    logic [8:0] magnitude;
  } message_t;

  localparam logic [3:0] LAST_REPETITION = 4'd12;
  localparam logic [3:0] UNUSED_VALUES = 4'd13;
  localparam logic signed [11:0] CHANNEL_LIMIT = 12'sd511;

  state_t state;

  logic [4:0]  position;
  logic [3:0]  repetition;
  logic        value_taken;
  logic        accumulate;
  logic        sums_done;
  logic signed [11:0] partial_sum;
  logic signed [11:0] accumulator_next;
  logic        accumulator_clock;
  logic signed [11:0] channel [25];

  logic [1:0]  iteration;
  logic        column_pass;
  logic        decision_pass;
  logic [3:0]  step;
  logic        issue;
  logic        pass_end;
  logic        decode_done;
  logic [4:0]  issue_line;
  logic        first_iteration;

  message_t    row_message [25];
  message_t    column_message [25];

  logic signed [9:0] channel_select [5];
  message_t    message_select [5];
  message_t    extra_select [5];
  logic        operand_valid;
  logic [4:0]  operand_line;
  logic        operand_column;
  logic        operand_decision;
  logic signed [9:0] operand_channel [5];
  message_t    operand_message [5];
  message_t    operand_extra [5];

  logic [11:0] sum_next [5];
  logic        sum_valid;
  logic [4:0]  sum_line;
  logic        sum_column;
  logic        sum_decision;
  logic [11:0] sum_value [5];
  logic [3:0]  decided_bits;

  logic [11:0] absolute_sum [5];
  logic [8:0]  magnitude_next [5];
  logic        magnitude_valid;
  logic [4:0]  magnitude_line;
  logic        magnitude_column;
  logic [8:0]  magnitude_value [5];
  logic [4:0]  magnitude_negative;

  logic        pair_valid;
  logic [4:0]  pair_line;
  logic        pair_column;
  logic [8:0]  pair_low [2];
  logic [8:0]  pair_high [2];
  logic [1:0]  pair_upper;
  logic [8:0]  pair_single;
  logic [4:0]  pair_negative;

  logic [8:0]  second_with_low0;
  logic [8:0]  second_with_low1;
  logic        merge_valid;
  logic [4:0]  merge_line;
  logic        merge_column;
  logic [8:0]  merge_smallest;
  logic [8:0]  merge_second;
  logic [2:0]  merge_index;
  logic [8:0]  merge_single;
  logic [4:0]  merge_negative;

  logic [8:0]  final_smallest;
  logic [8:0]  final_second;
  logic [2:0]  final_index;
  logic        sign_product;
  message_t    message_out [5];
  logic [4:0]  row_write;
  logic [4:0]  column_write;

  logic [7:0]  word_high;
  logic        word_taken;

  // Control
  assign value_taken = fc_valid && !fc_abort && ((state == STATE_IDLE) || (state == STATE_SUMMING));
  assign accumulate = value_taken && (repetition != UNUSED_VALUES);
  assign sums_done = value_taken && (repetition == UNUSED_VALUES) && (position == 5'd10);
  assign word_taken = word_valid && word_ready;
  assign fc_idle = (state == STATE_IDLE);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      state <= STATE_IDLE;
    end
    else begin
      assert (!fc_valid || (state == STATE_IDLE) || (state == STATE_SUMMING));
      case (state)
        STATE_IDLE:
          if (value_taken)
            state <= STATE_SUMMING;
        STATE_SUMMING:
          if (fc_abort)
            state <= STATE_IDLE;
          else if (sums_done)
            state <= STATE_DECODING;
        STATE_DECODING:
          if (decode_done)
            state <= STATE_SENDING;
        STATE_SENDING:
          if (word_taken && word_last)
            state <= STATE_IDLE;
        default:
          state <= STATE_IDLE;
      endcase
    end

  // Repetition sums
  // Value t sits at position t mod 25 of repetition t div 25.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      position <= 5'd0;
      repetition <= 4'd0;
    end
    else if (fc_abort || sums_done) begin
      position <= 5'd0;
      repetition <= 4'd0;
    end
    else if (value_taken) begin
      if (position == 5'd24) begin
        position <= 5'd0;
        repetition <= repetition + 4'd1;
      end
      else begin
        position <= position + 5'd1;
      end
    end

  assign partial_sum = ((repetition == 4'd0) ? 12'sd0 : channel[0]) + {{4{fc_value[7]}}, fc_value};

  always_comb
    if (repetition != LAST_REPETITION)
      accumulator_next = partial_sum;
    else if (partial_sum > CHANNEL_LIMIT)
      accumulator_next = CHANNEL_LIMIT;
    else if (partial_sum < -CHANNEL_LIMIT)
      accumulator_next = -CHANNEL_LIMIT;
    else
      accumulator_next = partial_sum;

  plrx_clock_gate u_accumulator_gate (
    .clk,
    .enable(accumulate),
    .test_enable,
    .gated_clk(accumulator_clock)
  );

  // The ring has no reset because the first repetition starts from zero in
  // place of the old head.
  always_ff @(posedge accumulator_clock) begin
    for (int index = 0; index < 24; index++)
      channel[index] <= channel[index + 1];
    channel[24] <= accumulator_next;
  end

  // Pass sequencer
  // A pass issues its five lines in steps 0 to 4 and the last one is written
  // back at step 9, just before the next pass reads it. Keep this pace,
  // because the word must leave ahead of the frame's first payload byte, which
  // needs at least one more symbol and its traceback (over 170 cycles).
  assign issue = (state == STATE_DECODING) && (step < (decision_pass ? 4'd4 : 4'd5));
  assign pass_end = (state == STATE_DECODING) && (step == (decision_pass ? 4'd5 : 4'd9));
  assign decode_done = pass_end && decision_pass;
  assign issue_line = issue ? (5'b00001 << step[2:0]) : 5'b00000;
  assign first_iteration = (iteration == 2'd0) && !decision_pass;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      iteration <= 2'd0;
      column_pass <= 1'b0;
      decision_pass <= 1'b0;
      step <= 4'd0;
    end
    else if (pass_end) begin
      step <= 4'd0;
      if (decision_pass) begin
        decision_pass <= 1'b0;
      end
      else if (!column_pass) begin
        column_pass <= 1'b1;
      end
      else begin
        column_pass <= 1'b0;
        iteration <= iteration + 2'd1;
        decision_pass <= (iteration == 2'd3);
      end
    end
    else if (state == STATE_DECODING) begin
      step <= step + 4'd1;
    end

  // Operand select
  // Row line i holds elements 5i + lane, column line j holds 5 lane + j. The
  // decision pass runs over rows and brings the row messages in as a third term.
  always_comb
    for (int lane = 0; lane < 5; lane++) begin
      channel_select[lane] = '0;
      message_select[lane] = '0;
      extra_select[lane] = '0;
      for (int line = 0; line < 5; line++) begin
        if (column_pass) begin
          channel_select[lane] |= {10{issue_line[line]}} & channel[5 * lane + line][9:0];
          message_select[lane] |= {10{issue_line[line]}} & row_message[5 * lane + line];
        end
        else begin
          channel_select[lane] |= {10{issue_line[line]}} & channel[5 * line + lane][9:0];
          message_select[lane] |= {10{issue_line[line] && !first_iteration}} & column_message[5 * line + lane];
          extra_select[lane] |= {10{issue_line[line] && decision_pass}} & row_message[5 * line + lane];
        end
      end
    end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= issue;

  always_ff @(posedge clk) begin
    operand_line <= issue_line;
    operand_column <= column_pass;
    operand_decision <= decision_pass;
    operand_channel <= channel_select;
    operand_message <= message_select;
    operand_extra <= extra_select;
  end

  // Sum
  always_comb
    for (int lane = 0; lane < 5; lane++)
      sum_next[lane] = {{2{operand_channel[lane][9]}}, operand_channel[lane]}
                     + ({3'b000, operand_message[lane].magnitude} ^ {12{operand_message[lane].negative}})
                     + ({3'b000, operand_extra[lane].magnitude} ^ {12{operand_extra[lane].negative}})
                     + {11'd0, operand_message[lane].negative}
                     + {11'd0, operand_extra[lane].negative};

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= operand_valid;

  always_ff @(posedge clk) begin
    sum_line <= operand_line;
    sum_column <= operand_column;
    sum_decision <= operand_decision;
    sum_value <= sum_next;
  end

  // Decisions
  always_comb
    for (int lane = 0; lane < 4; lane++)
      decided_bits[lane] = sum_value[lane][11];

  always_ff @(posedge clk)
    if (sum_valid && sum_decision) begin
      if (sum_line[2])
        word_high[3:0] <= decided_bits;
      if (sum_line[3])
        word_high[7:4] <= decided_bits;
    end

  // Limit and magnitude
  always_comb
    for (int lane = 0; lane < 5; lane++) begin
      absolute_sum[lane] = (sum_value[lane] ^ {12{sum_value[lane][11]}}) + {11'd0, sum_value[lane][11]};
      magnitude_next[lane] = (absolute_sum[lane] > 12'd511) ? 9'd511 : absolute_sum[lane][8:0];
    end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= sum_valid && !sum_decision;

  always_ff @(posedge clk) begin
    magnitude_line <= sum_line;
    magnitude_column <= sum_column;
    magnitude_value <= magnitude_next;
    for (int lane = 0; lane < 5; lane++)
      magnitude_negative[lane] <= sum_value[lane][11];
  end

  // Pair sort
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= magnitude_valid;

  always_ff @(posedge clk) begin
    pair_line <= magnitude_line;
    pair_column <= magnitude_column;
    for (int pair = 0; pair < 2; pair++) begin
      if (magnitude_value[2 * pair + 1] < magnitude_value[2 * pair]) begin
        pair_low[pair] <= magnitude_value[2 * pair + 1];
        pair_high[pair] <= magnitude_value[2 * pair];
        pair_upper[pair] <= 1'b1;
      end
      else begin
        pair_low[pair] <= magnitude_value[2 * pair];
        pair_high[pair] <= magnitude_value[2 * pair + 1];
        pair_upper[pair] <= 1'b0;
      end
    end
    pair_single <= magnitude_value[4];
    pair_negative <= magnitude_negative;
  end

  // Merge of the two pairs
  assign second_with_low0 = (pair_high[0] < pair_low[1]) ? pair_high[0] : pair_low[1];
  assign second_with_low1 = (pair_high[1] < pair_low[0]) ? pair_high[1] : pair_low[0];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      merge_valid <= 1'b0;
    else
      merge_valid <= pair_valid;

  always_ff @(posedge clk) begin
    merge_line <= pair_line;
    merge_column <= pair_column;
    merge_single <= pair_single;
    merge_negative <= pair_negative;
    if (pair_low[1] < pair_low[0]) begin
      merge_smallest <= pair_low[1];
      merge_second <= second_with_low1;
      merge_index <= {2'b01, pair_upper[1]};
    end
    else begin
      merge_smallest <= pair_low[0];
      merge_second <= second_with_low0;
      merge_index <= {2'b00, pair_upper[0]};
    end
  end

  // Fifth value and new messages
  always_comb begin
    if (merge_single < merge_smallest) begin
      final_smallest = merge_single;
      final_second = merge_smallest;
      final_index = 3'd4;
    end
    else if (merge_single < merge_second) begin
      final_smallest = merge_smallest;
      final_second = merge_single;
      final_index = merge_index;
    end
    else begin
      final_smallest = merge_smallest;
      final_second = merge_second;
      final_index = merge_index;
    end

    sign_product = ^merge_negative;
    for (int lane = 0; lane < 5; lane++) begin
      message_out[lane].negative = sign_product ^ merge_negative[lane];
      message_out[lane].magnitude = (final_index == 3'(lane)) ? final_second : final_smallest;
    end
  end

  assign row_write = {5{merge_valid && !merge_column}} & merge_line;
  assign column_write = {5{merge_valid && merge_column}} & merge_line;

  // Message arrays
  // The arrays have no reset because every message is written before it is
  // read, and the first row pass masks the column messages.
  for (genvar line = 0; line < 5; line++) begin : message_line
    logic     row_clock;
    logic     column_clock;
    message_t row_storage [5];
    message_t column_storage [5];

    plrx_clock_gate u_row_gate (
      .clk,
      .enable(row_write[line]),
      .test_enable,
      .gated_clk(row_clock)
    );

    plrx_clock_gate u_column_gate (
      .clk,
      .enable(column_write[line]),
      .test_enable,
      .gated_clk(column_clock)
    );

    always_ff @(posedge row_clock)
      row_storage <= message_out;

    always_ff @(posedge column_clock)
      column_storage <= message_out;

    for (genvar lane = 0; lane < 5; lane++) begin : element
      assign row_message[5 * line + lane] = row_storage[lane];
      assign column_message[5 * lane + line] = column_storage[lane];
    end
  end

  // Word bytes
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_data <= 8'd0;
      word_last <= 1'b0;
    end
    else begin
      if (sum_valid && sum_decision) begin
        if (sum_line[0])
          word_data[3:0] <= decided_bits;
        if (sum_line[1])
          word_data[7:4] <= decided_bits;
      end

      if (decode_done) begin
        word_valid <= 1'b1;
      end
      else if (word_taken && word_last) begin
        word_valid <= 1'b0;
        word_last <= 1'b0;
      end
      else if (word_taken) begin
        word_data <= word_high;
        word_last <= 1'b1;
      end
    end

endmodule
