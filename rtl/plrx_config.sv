// The configuration handler parses command packets, keeps the registers and
// event counters, and answers read packets with readback bytes. Each command
// word is classified as it is taken, which lets cmd_ready fall right behind a
// read header, and is then handled a cycle later from the capture register. A
// write packet collects its words in a staging file and commits them all with
// its last word.
module plrx_config (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        cmd_valid,
  input  logic [15:0] cmd_data,
  output logic        cmd_ready,
  output logic [1:0]  setting_mode,
  output logic        setting_rate,
  output logic [83:0] setting_tonemap,
  output logic [4:0]  setting_shift,
  input  logic        event_dropped,
  input  logic        event_frame_started,
  input  logic        event_frame_aborted,
  input  logic        demap_time_valid,
  input  logic [15:0] demap_time,
  input  logic        decode_time_valid,
  input  logic [15:0] decode_time,
  output logic        readback_valid,
  output logic [7:0]  readback_data,
  output logic        readback_last,
  input  logic        readback_ready
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;

  localparam logic [15:0] REGISTER_RESET [8] = '{
    16'h0000,
    16'hFFFF,
    16'hFFFF,
    16'hFFFF,
    16'hFFFF,
    16'hFFFF,
    16'hFFFF,
    16'h0014
  };

  typedef enum logic [2:0] {
    READBACK_IDLE,
    READBACK_FIRST,
    READBACK_COUNT,
    READBACK_LOW,
    READBACK_HIGH
  } readback_phase_t;

  logic        command_taken;
  logic        header_expected;
  logic        read_header_taken;
  logic [7:0]  data_words_left;

  logic [15:0] command_word;
  logic        command_write_header;
  logic        command_read_header;
  logic        command_data;
  logic        command_last;

  logic [3:0]  write_index;
  logic        write_kept;
  logic        commit;
  logic [7:0]  dirty;
  logic [15:0] committed [8];

  logic [15:0] demap_max;
  logic [15:0] decode_max;
  logic [15:0] dropped_count;
  logic [15:0] abort_count;
  logic [15:0] frame_count;

  readback_phase_t readback_phase;
  logic [7:0]  read_remaining;
  logic [4:0]  read_index;
  logic [7:0]  read_high_byte;
  logic [15:0] read_value;
  logic [7:0]  readback_byte;
  logic        readback_byte_last;
  logic        readback_advance;
  logic        readback_done;
  logic        readback_idle;

  // Packet framing at the port
  assign command_taken = cmd_valid && cmd_ready;
  assign header_expected = (data_words_left == 8'd0);
  assign read_header_taken = command_taken && header_expected && (cmd_data[15:12] == OPCODE_READ);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      data_words_left <= 8'd0;
    end
    else if (command_taken) begin
      if (!header_expected)
        data_words_left <= data_words_left - 8'd1;
      else if (cmd_data[15:12] == OPCODE_WRITE)
        data_words_left <= cmd_data[7:0];
    end

  // Capture register
  always_ff @(posedge clk)
    if (command_taken)
      command_word <= cmd_data;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      command_write_header <= 1'b0;
      command_read_header <= 1'b0;
      command_data <= 1'b0;
      command_last <= 1'b0;
    end
    else begin
      command_write_header <= command_taken && header_expected && (cmd_data[15:12] == OPCODE_WRITE);
      command_read_header <= read_header_taken;
      command_data <= command_taken && !header_expected;
      command_last <= command_taken && (data_words_left == 8'd1);
    end

  // Write packets
  // The index stops at 8 to keep long packets from wrapping onto the real registers.
  assign write_kept = command_data && !write_index[3];
  assign commit = command_data && command_last;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      write_index <= 4'd0;
      dirty <= 8'd0;
    end
    else begin
      if (command_write_header)
        write_index <= command_word[11:8];
      else if (write_kept)
        write_index <= write_index + 4'd1;

      if (commit)
        dirty <= 8'd0;
      else if (write_kept)
        dirty[write_index[2:0]] <= 1'b1;
    end

  // Register file
  for (genvar index = 0; index < 8; index++) begin : register_slot
    logic current;
    logic stage_enable;
    logic commit_enable;
    logic staged_clock;
    logic committed_clock;
    logic [15:0] staged_word;
    logic [15:0] committed_word;

    assign current = write_kept && (write_index[2:0] == index);
    assign stage_enable = current && !command_last;
    assign commit_enable = commit && (current || dirty[index]);

    plrx_clock_gate u_staged_gate (
      .clk,
      .enable(stage_enable),
      .test_enable,
      .gated_clk(staged_clock)
    );

    plrx_clock_gate u_committed_gate (
      .clk,
      .enable(commit_enable),
      .test_enable,
      .gated_clk(committed_clock)
    );

    // Staged words are read only behind their dirty bit.
    always_ff @(posedge staged_clock)
      staged_word <= command_word;

    always_ff @(posedge committed_clock or negedge reset_n)
      if (!reset_n)
        committed_word <= REGISTER_RESET[index];
      else if (current)
        committed_word <= command_word;
      else
        committed_word <= staged_word;

    assign committed[index] = committed_word;
  end

  assign setting_mode = committed[0][1:0];
  assign setting_rate = committed[0][4];
  assign setting_tonemap = {committed[6][3:0], committed[5], committed[4], committed[3], committed[2], committed[1]};
  assign setting_shift = committed[7][4:0];

  // Read-only counters
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      demap_max <= 16'd0;
      decode_max <= 16'd0;
      dropped_count <= 16'd0;
      abort_count <= 16'd0;
      frame_count <= 16'd0;
    end
    else begin
      if (demap_time_valid && (demap_time > demap_max))
        demap_max <= demap_time;
      if (decode_time_valid && (decode_time > decode_max))
        decode_max <= decode_time;
      if (event_dropped && (dropped_count != 16'hFFFF))
        dropped_count <= dropped_count + 16'd1;
      if (event_frame_aborted && (abort_count != 16'hFFFF))
        abort_count <= abort_count + 16'd1;
      if (event_frame_started)
        frame_count <= frame_count + 16'd1;
    end

  // Register read
  always_comb
    case (read_index)
      5'd0: read_value = committed[0];
      5'd1: read_value = committed[1];
      5'd2: read_value = committed[2];
      5'd3: read_value = committed[3];
      5'd4: read_value = committed[4];
      5'd5: read_value = committed[5];
      5'd6: read_value = committed[6];
      5'd7: read_value = committed[7];
      5'd8: read_value = demap_max;
      5'd9: read_value = decode_max;
      5'd10: read_value = dropped_count;
      5'd11: read_value = abort_count;
      5'd12: read_value = frame_count;
      default: read_value = 16'd0;
    endcase

  // Readback packet
  assign readback_advance = !readback_valid || readback_ready;
  assign readback_done = readback_valid && readback_ready && readback_last;
  assign readback_idle = !command_read_header && (readback_phase == READBACK_IDLE) && !readback_valid;

  // The header stays in the capture register for the whole answer, since no
  // command is taken until it ends.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      readback_phase <= READBACK_IDLE;
      read_remaining <= 8'd0;
      read_index <= 5'd0;
    end
    else if (command_read_header) begin
      readback_phase <= READBACK_FIRST;
      read_remaining <= command_word[7:0];
      read_index <= {1'b0, command_word[11:8]};
    end
    else if (readback_advance) begin
      case (readback_phase)
        READBACK_FIRST:
          readback_phase <= READBACK_COUNT;
        READBACK_COUNT:
          readback_phase <= (read_remaining == 8'd0) ? READBACK_IDLE : READBACK_LOW;
        READBACK_LOW:
          readback_phase <= READBACK_HIGH;
        READBACK_HIGH: begin
          readback_phase <= (read_remaining == 8'd1) ? READBACK_IDLE : READBACK_LOW;
          read_remaining <= read_remaining - 8'd1;
          if (!read_index[4])
            read_index <= read_index + 5'd1;
        end
        default:
          readback_phase <= READBACK_IDLE;
      endcase
    end

  always_comb
    case (readback_phase)
      READBACK_FIRST: begin
        readback_byte = {4'd0, command_word[11:8]};
        readback_byte_last = 1'b0;
      end
      READBACK_COUNT: begin
        readback_byte = command_word[7:0];
        readback_byte_last = (command_word[7:0] == 8'd0);
      end
      READBACK_LOW: begin
        readback_byte = read_value[7:0];
        readback_byte_last = 1'b0;
      end
      READBACK_HIGH: begin
        readback_byte = read_high_byte;
        readback_byte_last = (read_remaining == 8'd1);
      end
      default: begin
        readback_byte = readback_data;
        readback_byte_last = readback_last;
      end
    endcase

  // Hold the high byte from the low byte's cycle, to avoid a torn read of a
  // counter that moves in between.
  always_ff @(posedge clk)
    if (readback_advance && (readback_phase == READBACK_LOW))
      read_high_byte <= read_value[15:8];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      readback_valid <= 1'b0;
      readback_data <= 8'd0;
      readback_last <= 1'b0;
    end
    else if (readback_advance) begin
      readback_valid <= (readback_phase != READBACK_IDLE);
      readback_data <= readback_byte;
      readback_last <= readback_byte_last;
    end

  // Command flow control
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      cmd_ready <= 1'b0;
    else if (read_header_taken)
      cmd_ready <= 1'b0;
    else if (readback_idle || readback_done)
      cmd_ready <= 1'b1;

endmodule
