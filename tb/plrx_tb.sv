// plrx self-checking testbench
`timescale 1ns/1ps

module plrx_tb;

  localparam int EVENT_DEPTH = 1 << 20;
  localparam int EXPECT_DEPTH = 1 << 19;
  localparam int EPOCH_LIMIT = 64;
  localparam int FRAME_LIMIT = 16384;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int DRAIN_CYCLES = 256;
  localparam int PRINT_LIMIT = 8;
  // 84 carriers at one a cycle through 8 register stages
  localparam int DEMAP_LEAST_CYCLES = 92;
  // trellis steps of a DQPSK 3/4 symbol
  localparam int WORKLOAD_STEPS = 126;
  localparam realtime FRONTEND_HALF = 10.0;
  localparam realtime PRESET_FALL = 1.0;
  localparam realtime SETTLE_TIME = 200.0;
  localparam realtime POWER_UP_LENGTH = 504.0;

  // Ports
  logic        clk = 1'b0;
  logic        fe_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        fe_rst_n = 1'b1;
  logic        bin_valid = 1'b0;
  logic [31:0] bin_data = '0;
  logic        bin_ready;
  logic        cmd_valid = 1'b0;
  logic [15:0] cmd_data = '0;
  logic        cmd_ready;
  logic        dec_valid;
  logic [7:0]  dec_data;
  logic [1:0]  dec_tag;
  logic        dec_last;
  logic        dec_ready = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  plrx dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fe_clk    (fe_clk),
    .fe_rst_n  (fe_rst_n),
    .bin_valid (bin_valid),
    .bin_data  (bin_data),
    .bin_ready (bin_ready),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .cmd_ready (cmd_ready),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_tag   (dec_tag),
    .dec_last  (dec_last),
    .dec_ready (dec_ready),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks
  real clock_period = 12.5;

  initial begin
    if (!$value$plusargs("period_ns=%f", clock_period)) clock_period = 12.5;
    // clk starts 0.125 ns late. Every fe_clk edge and every reset edge then lies on a 0.5 ns grid that no clk
    // edge meets, so no build can order a clk edge and another change differently.
    #(clock_period / 2.0 + 0.125);
    forever begin
      clk = 1'b1;
      #(clock_period / 2.0);
      clk = 1'b0;
      #(clock_period / 2.0);
    end
  end

  initial begin
    forever begin
      #(FRONTEND_HALF);
      fe_clk = ~fe_clk;
    end
  end

  // Run state
  string   test_name = "";
  int      failures = 0;
  bit      checks_on = 1'b0;
  bit      streams_on = 1'b0;
  bit      finishing = 1'b0;
  longint  clock_cycles = 0;
  realtime time_limit = 0.0;

  function automatic void flag(string text);
    failures++;
    if (failures <= PRINT_LIMIT * 8)
      $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, clock_cycles, text);
    else if (failures == PRINT_LIMIT * 8 + 1)
      $display("ERROR at %0.3f ns (clk cycle %0d): further errors are counted, not printed", $realtime, clock_cycles);
  endfunction

  // Case files
  logic [63:0] events [EVENT_DEPTH];
  logic [11:0] expect0 [EXPECT_DEPTH];
  logic [11:0] expect1 [EXPECT_DEPTH];
  logic [11:0] expect2 [EXPECT_DEPTH];
  logic [11:0] expect3 [EXPECT_DEPTH];
  int event_count = 0;
  int core_resets = 0;
  int epoch_count = 0;
  int epoch_first [4][EPOCH_LIMIT];
  int epoch_length [4][EPOCH_LIMIT];

  function automatic logic [11:0] expected_line(int tag, int index);
    case (tag)
      0: return expect0[index];
      1: return expect1[index];
      2: return expect2[index];
      default: return expect3[index];
    endcase
  endfunction

  task automatic load_case();
    string folder;
    logic [63:0] word;
    logic [11:0] line;
    int markers;
    int part;
    int skip;
    real period;
    realtime budget;

    if (!$value$plusargs("test=%s", test_name)) begin
      flag("no +test=NAME given");
      conclude();
    end
    if (!$value$plusargs("period_ns=%f", period)) period = 12.5;
    folder = {"tests/cases/", test_name, "/"};

    // Sentinels show a missing or short file
    for (int index = 0; index < EVENT_DEPTH; index++) events[index] = {4'hF, 60'h0};
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expect0[index] = 12'h800;
      expect1[index] = 12'h800;
      expect2[index] = 12'h800;
      expect3[index] = 12'h800;
    end
    $readmemh({folder, "events.hex"}, events);
    $readmemh({folder, "exp_tag0.hex"}, expect0);
    $readmemh({folder, "exp_tag1.hex"}, expect1);
    $readmemh({folder, "exp_tag2.hex"}, expect2);
    $readmemh({folder, "exp_tag3.hex"}, expect3);

    // Events, core resets and a time limit
    budget = 1.0e6;
    event_count = -1;
    for (int index = 0; index < EVENT_DEPTH && event_count < 0; index++) begin
      word = events[index];
      case (word[63:60])
        4'd0: event_count = index;
        4'd1: budget += 100.0 * (real'(word[59:32]) + 1.0);
        4'd9: budget += 100.0 * real'(word[59:32]);
        4'd2, 4'd8, 4'd10: budget += 100.0 * period;
        4'd3: begin
          budget += 0.5 * real'(word[31:16]) + real'(word[15:0]) + 100.0;
          if (word[32]) core_resets++;
        end
        4'd4, 4'd7: budget += 2.0 * period * real'(word[59:32]);
        4'd5: budget += 40.0 * real'(word[59:32]);
        4'd6, 4'd11: ;
        default: begin
          flag($sformatf("%sevents.hex line %0d holds no known event (%016x)", folder, index + 1, word));
          conclude();
        end
      endcase
    end
    if (event_count < 0) begin
      flag($sformatf("%sevents.hex has no end event", folder));
      conclude();
    end
    time_limit = budget * 2.0;

    // Epochs of each tag's stream
    epoch_count = core_resets + 1;
    if (epoch_count > EPOCH_LIMIT) begin
      flag($sformatf("%0d core resets, the bench holds %0d epochs", core_resets, EPOCH_LIMIT));
      conclude();
    end
    for (int tag = 0; tag < 4; tag++) begin
      markers = 0;
      for (int index = 0; index < EXPECT_DEPTH; index++) begin
        line = expected_line(tag, index);
        if (line == 12'hFFF) break;
        if (line == 12'hE00) markers++;
        else if (line[11:9] != 3'd0) begin
          flag($sformatf("%sexp_tag%0d.hex line %0d is %03x (a missing file or no FFF line)", folder, tag, index + 1, line));
          conclude();
        end
      end
      // The power-up reset may or may not carry a marker of its own
      if (markers == core_resets) skip = 0;
      else if (markers == core_resets + 1 && expected_line(tag, 0) == 12'hE00) skip = 1;
      else begin
        flag($sformatf("%sexp_tag%0d.hex has %0d reset markers for %0d core resets", folder, tag, markers, core_resets));
        conclude();
      end
      if (expected_line(tag, EXPECT_DEPTH - 1) != 12'h800) begin
        flag($sformatf("%sexp_tag%0d.hex is longer than the bench holds (%0d lines)", folder, tag, EXPECT_DEPTH));
        conclude();
      end
      part = 0;
      epoch_first[tag][0] = skip;
      epoch_length[tag][0] = 0;
      for (int index = skip; expected_line(tag, index) != 12'hFFF; index++) begin
        if (expected_line(tag, index) == 12'hE00) begin
          part++;
          epoch_first[tag][part] = index + 1;
          epoch_length[tag][part] = 0;
        end
        else epoch_length[tag][part]++;
      end
    end
    $display("case %s: %0d events, %0d core resets, %0d %0d %0d %0d bytes of tags 0 to 3", test_name, event_count, core_resets,
             total_expected(0), total_expected(1), total_expected(2), total_expected(3));
  endtask

  function automatic int total_expected(int tag);
    int total = 0;
    for (int epoch = 0; epoch < epoch_count; epoch++) total += epoch_length[tag][epoch];
    return total;
  endfunction

  // Transfer signature, CRC-32 (reflected, 0xEDB88320)
  logic [31:0] signature = 32'hFFFFFFFF;

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic void sign_transfer(longint cycle, logic [1:0] tag, logic last, logic [7:0] data);
    logic [31:0] cycle_word = cycle[31:0];
    for (int lane = 0; lane < 4; lane++) signature = crc_byte(signature, cycle_word[8 * lane +: 8]);
    signature = crc_byte(signature, {5'b0, last, tag});
    signature = crc_byte(signature, data);
  endfunction

  // Frame tracking from the bins sent, for the order checks and the latency
  bit          frame_open = 1'b0;
  int          carrier = 0;
  int          symbol = 0;
  int          payload_symbols = 0;
  bit          frame_robo = 1'b0;
  int          frame_number = -1;
  int          frames_started = 0;
  int          words_made = 0;
  int          units_made = 0;
  bit          frame_closed [FRAME_LIMIT];
  int          frame_word [FRAME_LIMIT];
  int          frame_unit [FRAME_LIMIT];
  longint      frame_end_cycle [FRAME_LIMIT];
  int          unit_frame [FRAME_LIMIT];
  logic [15:0] mode_register = 16'h0000;
  logic [15:0] mode_staged = 16'h0000;
  int          packet_register = 0;
  int          packet_words_left = 0;
  bit          own_read = 1'b0;
  bit          readback_own [$];

  function automatic void close_frame(bit aborted, longint cycle);
    frame_closed[frame_number] = 1'b1;
    if (!aborted) frame_end_cycle[frame_number] = cycle;
    frame_open = 1'b0;
    carrier = 0;
  endfunction

  function automatic void track_bin(logic [31:0] data, longint cycle);
    int  index = int'(data[6:0]);
    bit  mark = data[7];

    if (index == 0 && mark) begin
      if (frame_open) close_frame(1'b1, cycle);
      if (frames_started >= FRAME_LIMIT) begin
        flag($sformatf("more than %0d frames in one epoch", FRAME_LIMIT));
        return;
      end
      frame_number = frames_started++;
      frame_closed[frame_number] = 1'b0;
      frame_word[frame_number] = -1;
      frame_unit[frame_number] = -1;
      frame_end_cycle[frame_number] = -1;
      frame_robo = mode_register[1:0] == 2'd2;
      frame_open = 1'b1;
      symbol = 0;
      payload_symbols = 0;
      carrier = 1;
    end
    else if (index == 0 && carrier != 0) begin
      if (frame_open) close_frame(1'b1, cycle);
      carrier = 0;
    end
    else if (frame_open && index == carrier) begin
      if (index < 83) carrier++;
      else begin
        carrier = 0;
        if (symbol == 4) frame_word[frame_number] = words_made++;
        if (symbol >= 5) payload_symbols++;
        if (frame_unit[frame_number] < 0 && (frame_robo ? payload_symbols >= 4 : payload_symbols >= 1)) begin
          frame_unit[frame_number] = units_made;
          unit_frame[units_made++] = frame_number;
        end
        if (mark && symbol >= 5) close_frame(1'b0, cycle);
        symbol++;
      end
    end
  endfunction

  function automatic void track_command(logic [15:0] word);
    if (packet_words_left == 0) begin
      if (word[15:12] == 4'd1 && word[7:0] != 8'd0) begin
        packet_register = int'(word[11:8]);
        packet_words_left = int'(word[7:0]);
        mode_staged = mode_register;
      end
      else if (word[15:12] == 4'd2) readback_own.push_back(own_read);
    end
    else begin
      if (packet_register == 0) mode_staged = word;
      packet_register++;
      packet_words_left--;
      if (packet_words_left == 0) mode_register = mode_staged;
    end
  endfunction

  function automatic void clear_tracking();
    frame_open = 1'b0;
    carrier = 0;
    frames_started = 0;
    words_made = 0;
    units_made = 0;
    mode_register = 16'h0000;
    packet_words_left = 0;
    readback_own.delete();
  endfunction

  // Output stream state of the current epoch
  int     epoch = 0;
  int     received [4] = '{0, 0, 0, 0};
  int     printed [4] = '{0, 0, 0, 0};
  int     words_done = 0;
  int     units_started = 0;
  int     units_done = 0;
  bit     unit_open = 1'b0;
  int     status_done = 0;
  longint latency_max = -1;
  bit     own_packet_done = 1'b0;
  bit     readback_late = 1'b0;
  int     captured = 0;
  logic [7:0] capture [8];

  function automatic void new_epoch();
    epoch++;
    received = '{0, 0, 0, 0};
    words_done = 0;
    units_started = 0;
    units_done = 0;
    unit_open = 1'b0;
    status_done = 0;
  endfunction

  function automatic bit streams_complete();
    for (int tag = 0; tag < 4; tag++) if (received[tag] < epoch_length[tag][epoch]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string stream_counts();
    return $sformatf("received %0d/%0d %0d/%0d %0d/%0d %0d/%0d bytes of tags 0 to 3 in epoch %0d",
                     received[0], epoch_length[0][epoch], received[1], epoch_length[1][epoch],
                     received[2], epoch_length[2][epoch], received[3], epoch_length[3][epoch], epoch);
  endfunction

  function automatic void check_order(int tag, bit last);
    int frame;
    case (tag)
      0: begin
        if (!unit_open) begin
          if (units_started >= units_made) flag($sformatf("payload unit %0d has no frame with payload", units_started));
          else begin
            frame = unit_frame[units_started];
            if (words_done <= frame_word[frame]) flag($sformatf("payload of frame %0d before its frame-control word", frame));
          end
          unit_open = 1'b1;
          units_started++;
        end
        if (last) begin
          unit_open = 1'b0;
          if (units_done < units_made) begin
            frame = unit_frame[units_done];
            if (frame_end_cycle[frame] >= 0 && clock_cycles - frame_end_cycle[frame] > latency_max)
              latency_max = clock_cycles - frame_end_cycle[frame];
          end
          units_done++;
        end
      end
      1: if (last) words_done++;
      3: begin
        frame = status_done++;
        if (frame >= frames_started) flag($sformatf("status byte %0d with only %0d frames started", frame, frames_started));
        else if (!frame_closed[frame]) flag($sformatf("status byte of frame %0d while the frame is open", frame));
        else if (frame_unit[frame] >= 0 && units_done <= frame_unit[frame])
          flag($sformatf("status byte of frame %0d before its last payload byte", frame));
      end
      default: ;
    endcase
  endfunction

  function automatic void take_byte(logic [1:0] tag, logic last, logic [7:0] data);
    int         index;
    logic [11:0] line;
    logic [11:0] seen = {3'b0, last, data};
    bit          own;

    sign_transfer(clock_cycles, tag, last, data);

    // Packets of the bench's own reads stay out of the tag 2 stream
    if (tag == 2'd2 && readback_own.size() != 0) begin
      own = readback_own[0];
      if (last) begin
        void'(readback_own.pop_front());
        readback_late = 1'b0;
      end
      if (own) begin
        if (captured < 8) capture[captured] = data;
        captured++;
        if (last) own_packet_done = 1'b1;
        return;
      end
    end

    index = received[tag]++;
    if (index < epoch_length[tag][epoch]) line = expected_line(int'(tag), epoch_first[tag][epoch] + index);
    else line = 12'hFFF;
    if (line != seen) begin
      if (printed[tag] < PRINT_LIMIT)
        flag($sformatf("MISMATCH tag %0d epoch %0d index %0d expected %s received %03x", tag, epoch, index,
                       line == 12'hFFF ? "none" : $sformatf("%03x", line), seen));
      else failures++;
      printed[tag]++;
    end
    check_order(int'(tag), last);
  endfunction

  // dec_ready requests
  int          hold_left = 0;
  int          hold_posted = 0;
  realtime     hold_post_time = 0.0;
  int          random_percent = 0;
  logic [31:0] random_state = 32'h0;
  bit          random_posted = 1'b0;
  int          random_post_percent = 0;
  logic [31:0] random_post_seed = 32'h0;
  realtime     random_post_time = 0.0;

  // Samples between the rising edges
  logic       bin_ready_seen = 1'b0;
  logic       cmd_ready_seen = 1'b0;
  logic       dec_valid_seen = 1'b0;
  logic [10:0] dec_word_seen = '0;
  bit         byte_waiting = 1'b0;
  logic [10:0] waiting_word = '0;

  // Reset bookkeeping for the ready checks
  bit reset_low = 1'b0;
  int frontend_edges_since_fall = 0;
  bit bin_ready_late = 1'b0;
  bit outputs_late = 1'b0;
  bit bin_rise_pending = 1'b0;
  int frontend_edges_since_release = 0;
  bit cmd_rise_pending = 1'b0;
  int core_edges_since_release = 0;
  int idle_cycles = 0;
  bit idle_wait = 1'b0;
  int bins_held = 0;
  int stall_bins_expected = -1;
  int stall_bins = 0;

  always @(negedge fe_clk) begin
    bin_ready_seen = bin_ready;
    // bin_ready falls at the third fe_clk edge after a reset falls, so edges from the fourth on must see it low
    if (checks_on && reset_low && frontend_edges_since_fall >= 3 && bin_ready_seen && !bin_ready_late) begin
      bin_ready_late = 1'b1;
      flag($sformatf("bin_ready still high after fe_clk edge %0d after a reset fell", frontend_edges_since_fall));
    end
    if (bin_rise_pending) begin
      if (bin_ready_seen) bin_rise_pending = 1'b0;
      else if (frontend_edges_since_release >= 16) begin
        bin_rise_pending = 1'b0;
        flag("bin_ready did not rise within 16 fe_clk cycles of a reset release");
      end
    end
  end

  always @(posedge fe_clk) begin
    if (reset_low) frontend_edges_since_fall++;
    if (bin_rise_pending) frontend_edges_since_release++;
    if (bin_valid && bin_ready_seen) idle_cycles = 0;
  end

  always @(negedge clk) begin
    if (checks_on && !rst_n && (cmd_ready || dec_valid) && !outputs_late) begin
      outputs_late = 1'b1;
      flag($sformatf("cmd_ready %0d and dec_valid %0d while rst_n is low", cmd_ready, dec_valid));
    end
    if (streams_on && rst_n && byte_waiting && !(dec_valid && {dec_tag, dec_last, dec_data} == waiting_word))
      flag($sformatf("dec_ changed from %03x to valid %0d %03x before the byte was taken", waiting_word, dec_valid,
                     {dec_tag, dec_last, dec_data}));
    // cmd_ready rises as the last byte of a readback packet enters the output stage, so it is high by the time
    // that byte is offered, unless a newer read header has been taken since.
    if (streams_on && rst_n && dec_valid && dec_tag == 2'd2 && dec_last && readback_own.size() == 1 && !cmd_ready
        && !readback_late) begin
      readback_late = 1'b1;
      flag("cmd_ready still low while the last byte of the readback packet is offered");
    end
    cmd_ready_seen = cmd_ready;
    dec_valid_seen = dec_valid;
    dec_word_seen = {dec_tag, dec_last, dec_data};
    if (cmd_rise_pending) begin
      if (cmd_ready_seen) cmd_rise_pending = 1'b0;
      else if (core_edges_since_release >= 4) begin
        cmd_rise_pending = 1'b0;
        flag("cmd_ready did not rise within 4 clk cycles of the rst_n release");
      end
    end
  end

  always @(posedge clk) begin
    clock_cycles++;
    if (cmd_rise_pending) core_edges_since_release++;
    byte_waiting = 1'b0;
    if (streams_on && rst_n) begin
      if (cmd_valid && cmd_ready_seen) idle_cycles = 0;
      if (dec_valid_seen && dec_ready) begin
        idle_cycles = 0;
        take_byte(dec_word_seen[10:9], dec_word_seen[8], dec_word_seen[7:0]);
      end
      else if (dec_valid_seen) begin
        byte_waiting = 1'b1;
        waiting_word = dec_word_seen;
      end
    end

    // Watchdog
    if (checks_on && !finishing) begin
      if (!idle_wait && hold_left == 0) idle_cycles++;
      if (idle_cycles >= WATCHDOG_CYCLES) begin
        flag($sformatf("watchdog: no port moved for %0d clk cycles; %s", WATCHDOG_CYCLES, stream_counts()));
        conclude();
      end
      if ($realtime > time_limit) begin
        flag($sformatf("watchdog: the run passed its time limit of %0.0f ns; %s", time_limit, stream_counts()));
        conclude();
      end
    end
  end

  // dec_ready, from holds and random toggling
  // A request takes effect at the first falling edge after the one at which it was posted, so the order of this
  // block and the sequencer within a time step never matters.
  always @(negedge clk) begin
    bit random_low;
    if (hold_posted != 0 && hold_post_time < $realtime) begin
      if (hold_posted > hold_left) hold_left = hold_posted;
      hold_posted = 0;
    end
    if (random_posted && random_post_time < $realtime) begin
      random_percent = random_post_percent;
      random_state = random_post_seed;
      random_posted = 1'b0;
    end
    random_low = 1'b0;
    if (random_percent != 0) begin
      random_state = random_state * 32'd1664525 + 32'd1013904223;
      random_low = int'({16'h0, random_state[31:16]} % 32'd100) < random_percent;
    end
    dec_ready = !(hold_left != 0 || random_low);
    if (hold_left != 0) hold_left--;
  end

  // Sequencer
  typedef enum logic [1:0] {DRIVE_LATER, DRIVE_FRONTEND, DRIVE_CORE, DRIVE_NOW} drive_point_t;
  drive_point_t drive_point = DRIVE_LATER;

  task automatic send_bin(int idle, logic [31:0] data);
    if (drive_point != DRIVE_FRONTEND && drive_point != DRIVE_NOW) @(negedge fe_clk);
    repeat (idle) @(negedge fe_clk);
    bin_data = data;
    bin_valid = 1'b1;
    @(posedge fe_clk);
    if (stall_bins_expected >= 0) begin
      if (bin_ready_seen) stall_bins++;
      else begin
        if (stall_bins != stall_bins_expected)
          flag($sformatf("bin_ready fell after %0d bins, %0d expected", stall_bins, stall_bins_expected));
        stall_bins_expected = -1;
      end
    end
    if (!bin_ready_seen) begin
      if (!bin_rise_pending) bins_held++;
      do @(posedge fe_clk); while (!bin_ready_seen);
    end
    track_bin(data, clock_cycles);
    @(negedge fe_clk);
    bin_valid = 1'b0;
    drive_point = DRIVE_FRONTEND;
  endtask

  task automatic send_command(logic [15:0] word, int edge_limit);
    int edges = 0;
    if (drive_point != DRIVE_CORE && drive_point != DRIVE_NOW) @(negedge clk);
    cmd_data = word;
    cmd_valid = 1'b1;
    do begin
      @(posedge clk);
      edges++;
    end while (!(cmd_ready_seen && rst_n));
    if (edge_limit > 0 && edges > edge_limit)
      flag($sformatf("command %04x offered at the reset release was taken only at clk edge %0d", word, edges));
    track_command(word);
    @(negedge clk);
    cmd_valid = 1'b0;
    drive_point = DRIVE_CORE;
  endtask

  function automatic longint picoseconds(realtime moment);
    return longint'(moment * 1000.0 + 0.5);
  endfunction

  // A reset edge exactly on a rising fe_clk edge is moved 0.25 ns later, so that the edge samples the old level in
  // the RTL and in every netlist alike.
  function automatic realtime clear_of_edges(realtime moment);
    longint period = picoseconds(2.0 * FRONTEND_HALF);
    if ((picoseconds(moment) - picoseconds(FRONTEND_HALF)) % period == 0) return 0.25;
    return 0.0;
  endfunction

  task automatic reset_fall(logic [1:0] which);
    if (which[0]) rst_n = 1'b0;
    if (which[1]) fe_rst_n = 1'b0;
    checks_on = 1'b1;
    reset_low = 1'b1;
    frontend_edges_since_fall = 0;
    bin_ready_late = 1'b0;
    outputs_late = 1'b0;
    bin_rise_pending = 1'b0;
    cmd_rise_pending = 1'b0;
    if (which[1] && !which[0] && frame_open) close_frame(1'b1, clock_cycles);
    if (which[1]) carrier = 0;
  endtask

  task automatic reset_release(logic [1:0] which);
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    streams_on = 1'b1;
    reset_low = 1'b0;
    bin_rise_pending = 1'b1;
    frontend_edges_since_release = 0;
    if (which[0]) begin
      cmd_rise_pending = 1'b1;
      core_edges_since_release = 0;
    end
    drive_point = DRIVE_NOW;
  endtask

  task automatic apply_reset(logic [1:0] which, int length, int offset);
    realtime delay;
    if (which == 2'b00) return;
    @(posedge fe_clk);
    delay = 0.5 * real'(offset);
    delay += clear_of_edges($realtime + delay);
    #(delay);
    reset_fall(which);
    delay = real'(length);
    delay += clear_of_edges($realtime + delay);
    #(delay);
    if (which[0]) begin
      clear_tracking();
      new_epoch();
    end
    reset_release(which);
  endtask

  task automatic wait_for_streams(int cycles, string what);
    int waited = 0;
    while (!streams_complete() && waited < cycles) begin
      @(negedge clk);
      waited++;
    end
    if (!streams_complete()) flag($sformatf("%s: bytes missing after %0d clk cycles; %s", what, cycles, stream_counts()));
    if (waited != 0) drive_point = DRIVE_CORE;
  endtask

  // Own reads, answered into capture[] and kept out of the tag 2 check
  task automatic read_own(logic [3:0] first, logic [7:0] count, output int bytes);
    int waited = 0;
    own_packet_done = 1'b0;
    captured = 0;
    own_read = 1'b1;
    send_command({4'd2, first, count}, 0);
    own_read = 1'b0;
    while (!own_packet_done && waited < WATCHDOG_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    bytes = captured;
  endtask

  task automatic check_register(logic [3:0] index, int minimum, int maximum);
    int bytes;
    int value;
    read_own(index, 8'd1, bytes);
    value = int'({capture[3], capture[2]});
    if (bytes != 4 || capture[0] != {4'd0, index} || capture[1] != 8'd1)
      flag($sformatf("readback of register %0d gave %0d bytes", index, bytes));
    else if (value < minimum || value > maximum)
      flag($sformatf("register %0d reads %0d, outside %0d to %0d", index, value, minimum, maximum));
  endtask

  task automatic read_figures();
    longint demap_cycles;
    longint decode_cycles;
    int bytes;
    read_own(4'd8, 8'd2, bytes);
    if (bytes != 6 || capture[0] != 8'd8 || capture[1] != 8'd2)
      flag($sformatf("readback of DEMAP_MAX and DECODE_MAX gave %0d bytes", bytes));
    demap_cycles = longint'({capture[3], capture[2]});
    decode_cycles = longint'({capture[5], capture[4]});
    $display("FIGURE demap_cycles %0d", demap_cycles);
    $display("FIGURE decode_cycles %0d", decode_cycles);
    $display("FIGURE latency_cycles %0d", latency_max < 0 ? 0 : latency_max);
    if (latency_max < 0) flag("no frame latency was measured");

    // Sustained DQPSK 3/4 at one symbol per 685 cycles
    if (demap_cycles < DEMAP_LEAST_CYCLES || demap_cycles >= 100)
      flag($sformatf("DEMAP_MAX is %0d, the workload needs %0d to 99", demap_cycles, DEMAP_LEAST_CYCLES));
    if (decode_cycles < WORKLOAD_STEPS || decode_cycles >= 200)
      flag($sformatf("DECODE_MAX is %0d, the workload needs %0d to 199", decode_cycles, WORKLOAD_STEPS));
    if (bins_held != 0) flag($sformatf("%0d bins of the workload waited for bin_ready outside a reset", bins_held));
  endtask

  task automatic conclude();
    finishing = 1'b1;
    $display("FIGURE transfer_signature %0d", ~signature);
    $display("run %s ended at %0.0f ns after %0d clk cycles", test_name, $realtime, clock_cycles);
    if (failures != 0) begin
      $display("%0d errors in run %s", failures, test_name);
      $display("BENCH FAIL");
      $error("plrx_tb run %s failed", test_name);
    end
    else $display("BENCH PASS");
    $finish;
    wait (1'b0);
  endtask

  initial begin : sequencer
    logic [63:0] word;

    load_case();

    // The resets are pulsed twice at power-up, and only the second pulse is judged. The first resets every register
    // whose reset net starts high. The second comes once every reset synchronizer has settled high, so it is a
    // falling edge for the rest too. A two-state simulation that starts at 0 would otherwise never reset a register
    // whose clock is gated off during reset.
    #(PRESET_FALL);
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    #(POWER_UP_LENGTH);
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    #(SETTLE_TIME);

    // Power-up, unless the case opens with a reset of both
    if (!(events[0][63:60] == 4'd3 && events[0][33:32] == 2'b11)) begin
      reset_fall(2'b11);
      #(POWER_UP_LENGTH);
      reset_release(2'b11);
    end

    for (int index = 0; index < event_count; index++) begin
      word = events[index];
      case (word[63:60])
        4'd1: send_bin(int'(word[59:32]), word[31:0]);
        4'd9: repeat (int'(word[59:32])) send_bin(0, word[31:0]);
        4'd2: send_command(word[15:0], 0);
        4'd3: apply_reset(word[33:32], int'(word[15:0]), int'(word[31:16]));
        4'd4: begin
          hold_posted = int'(word[59:32]);
          hold_post_time = $realtime;
        end
        4'd5: begin
          idle_wait = 1'b1;
          repeat (int'(word[59:32])) @(negedge fe_clk);
          idle_wait = 1'b0;
          if (word[59:32] != 0) drive_point = DRIVE_FRONTEND;
        end
        4'd6: begin
          random_post_percent = int'(word[59:32]);
          random_post_seed = word[31:0];
          random_post_time = $realtime;
          random_posted = 1'b1;
        end
        4'd7: wait_for_streams(int'(word[59:32]), $sformatf("event %0d", index + 1));
        4'd8: begin
          if (drive_point != DRIVE_NOW) flag($sformatf("event %0d offers a command after a reset, but no reset precedes it", index + 1));
          send_command(word[15:0], 5);
        end
        4'd10: check_register(word[35:32], int'(word[31:16]), int'(word[15:0]));
        4'd11: begin
          if (stall_bins_expected >= 0) flag($sformatf("event %0d: bin_ready did not fall since the last count", index + 1));
          stall_bins_expected = int'(word[59:32]);
          stall_bins = 0;
        end
        default: ;
      endcase
    end

    // End of the run
    if (stall_bins_expected >= 0) flag($sformatf("bin_ready did not fall within the last %0d bins", stall_bins));
    wait_for_streams(WATCHDOG_CYCLES, "end of the run");
    repeat (DRAIN_CYCLES) @(negedge clk);
    for (int tag = 0; tag < 4; tag++)
      if (received[tag] != epoch_length[tag][epoch])
        flag($sformatf("tag %0d ends with %0d of %0d expected bytes in the last epoch", tag, received[tag], epoch_length[tag][epoch]));
    if (test_name == "workload") read_figures();
    conclude();
  end

endmodule
