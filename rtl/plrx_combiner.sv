// The combiner keeps payload soft values in four copy banks between the
// demapper and the Viterbi decoder, and half h of the banks forms slot h, so
// the demapper can fill one slot while we read the other. DBPSK and DQPSK
// values are written at their deinterleaved position and ROBO copy c goes to
// bank c. Full slots and frame closes leave in order through a descriptor
// queue, and a slot is read out as groups of coded values only when the
// Viterbi input queue has room for every group in flight.
module plrx_combiner (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        soft_valid,
  input  logic        soft_pair,
  input  logic [7:0]  soft_value0,
  input  logic [7:0]  soft_value1,
  input  logic [7:0]  soft_slot,
  input  logic        symbol_start,
  input  logic        symbol_end,
  input  logic [1:0]  symbol_mode,
  input  logic        symbol_rate,
  input  logic [1:0]  symbol_copy,
  input  logic        symbol_first,
  output logic        symbol_room,
  input  logic        close_valid,
  input  logic [7:0]  close_status,
  output logic        close_ready,

  output logic        group_valid,
  output logic [2:0]  group_count,
  output logic [31:0] group_values,
  output logic        group_first,
  output logic        group_slot_start,
  output logic        group_slot_end,
  output logic        group_rate,
  output logic        group_close,
  output logic [7:0]  group_status,
  input  logic [3:0]  group_space
);

  typedef struct packed {
    logic       close;
    logic       half;
    logic       robo;
    logic       dqpsk;
    logic       rate;
    logic       first;
    logic [7:0] status;
  } descriptor_t;

  typedef struct packed {
    logic robo;
    logic first;
    logic slot_start;
    logic slot_end;
    logic rate;
  } group_flags_t;

  // Input stage
  logic [6:0] soft_carrier;
  logic [3:0] soft_column;
  logic [2:0] soft_row;

  logic       input_valid;
  logic       input_start;
  logic       input_end;
  logic       input_close;
  logic       input_pair;
  logic [7:0] input_value0;
  logic [7:0] input_value1;
  logic [6:0] input_slot;
  logic [3:0] input_row;
  logic [3:0] input_column;
  logic [7:0] input_status;
  logic       input_robo;
  logic       input_dqpsk;
  logic       input_rate;
  logic [1:0] input_copy;
  logic       input_first;

  assign soft_carrier = soft_pair ? soft_slot[7:1] : soft_slot[6:0];
  assign soft_column = 4'(soft_carrier / 7'd7);
  assign soft_row = 3'(soft_carrier % 7'd7);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
      input_end <= 1'b0;
      input_close <= 1'b0;
      input_robo <= 1'b0;
      input_dqpsk <= 1'b0;
      input_rate <= 1'b0;
      input_copy <= 2'd0;
      input_first <= 1'b0;
    end else begin
      input_valid <= soft_valid;
      input_start <= soft_valid && symbol_start;
      input_end <= soft_valid && symbol_end;
      input_close <= close_valid && close_ready;
      // The descriptor is held until the next symbol_start, because it is
      // valid only with the first values and every value needs it here.
      if (soft_valid && symbol_start) begin
        input_robo <= symbol_mode == 2'd2;
        input_dqpsk <= symbol_mode == 2'd1;
        input_rate <= symbol_rate;
        input_copy <= symbol_copy;
        input_first <= symbol_first;
      end
    end
  end

  // datapath, no reset
  always_ff @(posedge clk) begin
    input_pair <= soft_pair;
    input_value0 <= soft_value0;
    input_value1 <= soft_value1;
    input_slot <= soft_slot[6:0];
    input_row <= soft_pair ? {soft_row, 1'b0} : {1'b0, soft_row};
    input_column <= soft_column;
    input_status <= close_status;
  end

  // Bank mapping
  logic [5:0] first_index;
  logic [5:0] second_index;
  logic [1:0] first_bank;
  logic [1:0] second_bank;
  logic [3:0] write_hit;
  logic [4:0] write_word [4];
  logic [1:0] write_lane [4];
  logic [7:0] write_value [4];

  assign first_index = {2'b00, input_row} * 6'd3 + {4'b0000, input_column[3:2]};
  assign second_index = first_index + 6'd3;
  assign first_bank = input_row[1:0] + input_column[1:0];
  assign second_bank = first_bank + 2'd1;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (input_robo) begin
        write_hit[bank] = input_valid && input_copy == 2'(bank);
        write_word[bank] = input_slot[6:2];
        write_lane[bank] = input_slot[1:0];
        write_value[bank] = input_value0;
      end else if (input_pair && second_bank == 2'(bank)) begin
        write_hit[bank] = input_valid;
        write_word[bank] = {1'b0, second_index[5:2]};
        write_lane[bank] = second_index[1:0];
        write_value[bank] = input_value1;
      end else begin
        write_hit[bank] = input_valid && first_bank == 2'(bank);
        write_word[bank] = {1'b0, first_index[5:2]};
        write_lane[bank] = first_index[1:0];
        write_value[bank] = input_value0;
      end
    end
  end

  // Slot filling
  logic       fill_active;
  logic       fill_slot;
  logic       fill_robo;
  logic       fill_dqpsk;
  logic       fill_rate;
  logic       fill_first;
  logic [1:0] fill_copy;
  logic       fill_copy_done;
  logic [1:0] slot_queued;

  logic       new_fill;
  logic       next_copy;
  logic       fill_done;
  logic       copy_done;
  logic       robo_partial;
  logic       new_slot;
  logic       write_slot;

  logic       fill_active_next;
  logic       fill_robo_next;
  logic [1:0] fill_copy_next;
  logic [1:0] slot_queued_next;

  logic       slot_pop;
  logic       queue_pop;
  descriptor_t head;

  assign new_fill = input_start && !(input_robo && input_copy != 2'd0);
  assign next_copy = input_start && input_robo && input_copy != 2'd0;
  assign fill_done = input_end && (!input_robo || input_copy == 2'd3);
  assign copy_done = input_end && input_robo && input_copy != 2'd3;
  assign robo_partial = fill_active && fill_robo && !fill_done && (fill_copy_done || copy_done);
  assign new_slot = slot_queued[0];
  assign write_slot = new_fill ? new_slot : fill_slot;

  always_comb begin
    fill_active_next = (fill_active || new_fill) && !fill_done && !input_close;
    fill_robo_next = new_fill ? input_robo : fill_robo;
    fill_copy_next = input_start ? input_copy : fill_copy;
    slot_queued_next = slot_queued;
    if (fill_done)
      slot_queued_next[fill_slot] = 1'b1;
    if (slot_pop)
      slot_queued_next[head.half] = 1'b0;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_active <= 1'b0;
      fill_slot <= 1'b0;
      fill_robo <= 1'b0;
      fill_dqpsk <= 1'b0;
      fill_rate <= 1'b0;
      fill_first <= 1'b0;
      fill_copy <= 2'd0;
      fill_copy_done <= 1'b0;
      slot_queued <= 2'b00;
    end else begin
      fill_active <= fill_active_next;
      fill_slot <= write_slot;
      fill_robo <= fill_robo_next;
      fill_copy <= fill_copy_next;
      slot_queued <= slot_queued_next;
      if (new_fill) begin
        fill_dqpsk <= input_dqpsk;
        fill_rate <= input_rate && !input_robo;
        fill_first <= input_first;
      end
      if (new_fill || input_close)
        fill_copy_done <= 1'b0;
      else if (copy_done)
        fill_copy_done <= 1'b1;
    end
  end

  // Descriptor queue
  descriptor_t descriptor_queue [4];
  descriptor_t slot_entry;
  descriptor_t close_entry;
  logic [1:0]  queue_head;
  logic [2:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic [1:0]  slot_tail;
  logic [1:0]  close_tail;

  always_comb begin
    slot_entry = '0;
    slot_entry.half = fill_slot;
    slot_entry.robo = fill_robo;
    slot_entry.dqpsk = fill_dqpsk;
    slot_entry.rate = fill_rate;
    slot_entry.first = fill_first;
    close_entry = '0;
    close_entry.close = 1'b1;
    close_entry.status = input_status | {5'b00000, robo_partial, 2'b00};
  end

  assign slot_tail = queue_head + queue_count[1:0];
  assign close_tail = slot_tail + {1'b0, fill_done};
  assign queue_count_next = {1'b0, queue_count} + {3'b000, fill_done} + {3'b000, input_close} - {3'b000, queue_pop};
  assign head = descriptor_queue[queue_head];

  // no reset, read below queue_count
  always_ff @(posedge clk) begin
    if (fill_done)
      descriptor_queue[slot_tail] <= slot_entry;
    if (input_close)
      descriptor_queue[close_tail] <= close_entry;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_head <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_head <= queue_head + {1'b0, queue_pop};
      queue_count <= queue_count_next[2:0];
    end
  end

  // Room for the demapper
  logic [3:0] reserved_entries;
  logic [1:0] slot_taken;
  logic       slot_free;
  logic       queue_room;

  // A fill that has started holds a queue entry for its descriptor, and a
  // close taken in this cycle is pushed in the next one. This cycle's pop is
  // left out to keep the read side off this path, so room and close_ready
  // rise one cycle after a pop.
  assign reserved_entries = {1'b0, queue_count} + {3'b000, fill_done} + {3'b000, input_close}
                            + {3'b000, fill_active_next} + {3'b000, close_valid && close_ready};
  assign queue_room = reserved_entries <= 4'd3;

  always_comb begin
    slot_taken = slot_queued;
    if (fill_done)
      slot_taken[fill_slot] = 1'b1;
    if (fill_active_next)
      slot_taken[write_slot] = 1'b1;
  end

  assign slot_free = slot_taken != 2'b11;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      symbol_room <= 1'b0;
      close_ready <= 1'b0;
    end else begin
      symbol_room <= (queue_room && slot_free) || (fill_active_next && fill_robo_next && fill_copy_next != 2'd3);
      close_ready <= queue_room;
    end
  end

  // Read cursor
  logic [6:0] read_group;
  logic [1:0] read_phase;
  logic [1:0] read_turn;
  logic [3:0] read_column;
  logic [2:0] read_row;
  logic [6:0] read_base;
  logic [6:0] last_group;
  logic       read_last;
  logic [6:0] copy_slot [4];
  logic [4:0] read_word [4];
  logic [7:0] read_lanes;
  group_flags_t read_flags;

  logic       group_credit;
  logic       pipeline_empty;
  logic       read_issue;
  logic       close_issue;
  logic [2:0] groups_in_flight;
  logic       address_valid;
  logic       macro_valid;
  logic       data_valid;
  logic       sum_valid;

  // Slots of the four ROBO copies
  for (genvar copy = 0; copy < 4; copy++) begin : g_copy_slot
    logic [7:0] moved;

    assign moved = {1'b0, read_base} + 8'(21 * copy);
    assign copy_slot[copy] = moved >= 8'd84 ? 7'(moved - 8'd84) : moved[6:0];
  end

  assign last_group = head.robo ? 7'd83 : head.dqpsk ? 7'd41 : 7'd20;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_word[bank] = head.robo ? copy_slot[bank][6:2] : read_group[6:2];
      read_lanes[2 * bank +: 2] = head.robo ? copy_slot[bank][1:0] : read_group[1:0];
    end
    read_flags.robo = head.robo;
    read_flags.first = head.first && read_group == 7'd0;
    read_flags.slot_start = read_group == 7'd0;
    read_flags.slot_end = read_last;
    read_flags.rate = head.rate;
  end

  // A group counts against group_space from its issue to the cycle after it
  // leaves, so group_space may come from a register behind the Viterbi queue
  // count.
  assign group_credit = group_space > {1'b0, groups_in_flight};
  assign pipeline_empty = !(address_valid || macro_valid || data_valid || sum_valid);
  assign read_issue = queue_count != 3'd0 && !head.close && group_credit && !input_valid;
  assign close_issue = queue_count != 3'd0 && head.close && group_credit && pipeline_empty;
  assign slot_pop = read_issue && read_last;
  assign queue_pop = slot_pop || close_issue;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_group <= 7'd0;
      read_phase <= 2'd0;
      read_turn <= 2'd0;
      read_column <= 4'd0;
      read_row <= 3'd0;
      read_base <= 7'd0;
      read_last <= 1'b0;
    end else if (slot_pop) begin
      read_group <= 7'd0;
      read_phase <= 2'd0;
      read_turn <= 2'd0;
      read_column <= 4'd0;
      read_row <= 3'd0;
      read_base <= 7'd0;
      read_last <= 1'b0;
    end else if (read_issue) begin
      read_group <= read_group + 7'd1;
      read_phase <= read_phase == 2'd2 ? 2'd0 : read_phase + 2'd1;
      read_turn <= read_phase == 2'd2 ? read_turn + 2'd1 : read_turn;
      read_column <= read_column == 4'd11 ? 4'd0 : read_column + 4'd1;
      read_row <= read_column == 4'd11 ? read_row + 3'd1 : read_row;
      read_base <= read_column == 4'd11 ? {4'd0, read_row} + 7'd1 : read_base + 7'd7;
      read_last <= read_group + 7'd1 == last_group;
    end
  end

  // Datapath clock
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = input_valid || read_issue || close_issue || !pipeline_empty;

  plrx_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Bank requests
  logic [3:0]  bank_request;
  logic [3:0]  bank_write;
  logic [5:0]  bank_word [4];
  logic [3:0]  bank_mask [4];
  logic [7:0]  bank_value [4];
  logic [31:0] bank_read_data [4];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_request <= 4'b0000;
      bank_write <= 4'b0000;
    end else begin
      bank_request <= write_hit | {4{read_issue}};
      bank_write <= write_hit;
    end
  end

  // datapath, no reset
  always_ff @(posedge datapath_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_word[bank] <= input_valid ? {write_slot, write_word[bank]} : {head.half, read_word[bank]};
      bank_mask[bank] <= 4'b0001 << write_lane[bank];
      bank_value[bank] <= write_value[bank];
    end
  end

  plrx_sram_sp u_bank0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (bank_request[0]),
    .write      (bank_write[0]),
    .address    ({bank_word[0][5], 2'b00, bank_word[0][4:0]}),
    .write_data ({4{bank_value[0]}}),
    .write_mask (bank_mask[0]),
    .read_data  (bank_read_data[0])
  );

  plrx_sram_sp u_bank1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (bank_request[1]),
    .write      (bank_write[1]),
    .address    ({bank_word[1][5], 2'b00, bank_word[1][4:0]}),
    .write_data ({4{bank_value[1]}}),
    .write_mask (bank_mask[1]),
    .read_data  (bank_read_data[1])
  );

  plrx_sram_sp u_bank2 (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (bank_request[2]),
    .write      (bank_write[2]),
    .address    ({bank_word[2][5], 2'b00, bank_word[2][4:0]}),
    .write_data ({4{bank_value[2]}}),
    .write_mask (bank_mask[2]),
    .read_data  (bank_read_data[2])
  );

  plrx_sram_sp u_bank3 (
    .clk        (clk),
    .reset_n    (reset_n),
    .request    (bank_request[3]),
    .write      (bank_write[3]),
    .address    ({bank_word[3][5], 2'b00, bank_word[3][4:0]}),
    .write_data ({4{bank_value[3]}}),
    .write_mask (bank_mask[3]),
    .read_data  (bank_read_data[3])
  );

  // Read pipeline
  group_flags_t      address_flags;
  group_flags_t      macro_flags;
  group_flags_t      data_flags;
  group_flags_t      sum_flags;
  logic [7:0]        address_lanes;
  logic [7:0]        macro_lanes;
  logic [7:0]        data_lanes;
  logic [1:0]        address_turn;
  logic [1:0]        macro_turn;
  logic [1:0]        data_turn;
  logic [7:0]        lane_value [4];
  logic [9:0]        lane_extended [4];
  logic [31:0]       turned_values;
  logic [31:0]       sum_values;
  logic signed [9:0] sum_total;
  logic [7:0]        robo_value;
  logic              delivered;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lane_value[bank] = bank_read_data[bank][8 * data_lanes[2 * bank +: 2] +: 8];
      lane_extended[bank] = {{2{lane_value[bank][7]}}, lane_value[bank]};
    end
    for (int value = 0; value < 4; value++) begin
      turned_values[8 * value +: 8] = lane_value[2'(data_turn + 2'(value))];
    end
  end

  always_comb begin
    if (sum_total > 10'sd127)
      robo_value = 8'd127;
    else if (sum_total < -10'sd127)
      robo_value = 8'h81;
    else
      robo_value = sum_total[7:0];
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
      sum_valid <= 1'b0;
      group_valid <= 1'b0;
      delivered <= 1'b0;
      groups_in_flight <= 3'd0;
    end else begin
      address_valid <= read_issue;
      macro_valid <= address_valid;
      data_valid <= macro_valid;
      sum_valid <= data_valid;
      group_valid <= sum_valid || close_issue;
      delivered <= group_valid;
      groups_in_flight <= groups_in_flight + {2'b00, read_issue || close_issue} - {2'b00, delivered};
    end
  end

  // datapath, no reset
  always_ff @(posedge datapath_clk) begin
    address_flags <= read_flags;
    address_lanes <= read_lanes;
    address_turn <= read_turn;
    macro_flags <= address_flags;
    macro_lanes <= address_lanes;
    macro_turn <= address_turn;
    data_flags <= macro_flags;
    data_lanes <= macro_lanes;
    data_turn <= macro_turn;
    sum_flags <= data_flags;
    sum_values <= turned_values;
    sum_total <= (lane_extended[0] + lane_extended[1]) + (lane_extended[2] + lane_extended[3]);
    group_count <= close_issue ? 3'd0 : sum_flags.robo ? 3'd1 : 3'd4;
    group_values <= sum_flags.robo ? {24'h000000, robo_value} : sum_values;
    group_first <= sum_flags.first && !close_issue;
    group_slot_start <= sum_flags.slot_start && !close_issue;
    group_slot_end <= sum_flags.slot_end && !close_issue;
    group_rate <= sum_flags.rate;
    group_close <= close_issue;
    group_status <= head.status;
  end

  // Checks
  always @(posedge clk) begin
    if (input_valid)
      assert (!slot_queued[write_slot]);
    if (input_valid)
      assert (new_fill || fill_active);
    if (new_fill)
      assert (!fill_active);
    if (next_copy)
      assert (fill_active && fill_robo && input_copy == fill_copy + 2'd1);
    if (fill_done || input_close)
      assert (queue_count_next <= 4'd4);
  end

endmodule
