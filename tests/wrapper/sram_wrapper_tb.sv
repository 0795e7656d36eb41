// SRAM wrapper testbench, one kit per build
`timescale 1ns/1ps

module sram_wrapper_tb;

  localparam int FILL_CYCLES = 256;
  localparam int TRAFFIC_CYCLES = 40000;
  localparam int REPORTED_MISMATCHES = 8;

  logic        clk = 1'b0;
  logic        reset_n = 1'b1;
  int          cycle = 0;
  logic        running = 1'b0;

  logic        single_port_request = 1'b0;
  logic        single_port_write = 1'b0;
  logic [7:0]  single_port_address = 8'd0;
  logic [31:0] single_port_write_data = 32'd0;
  logic [3:0]  single_port_write_mask = 4'd0;
  logic [31:0] single_port_read_data;

  logic        two_port_write_enable = 1'b0;
  logic [7:0]  two_port_write_address = 8'd0;
  logic [31:0] two_port_write_data = 32'd0;
  logic [3:0]  two_port_write_mask = 4'd0;
  logic        two_port_read_enable = 1'b0;
  logic [7:0]  two_port_read_address = 8'd0;
  logic [31:0] two_port_read_data;

  always #6.25 clk = !clk;

  plrx_sram_sp u_sp (
    .clk,
    .reset_n,
    .request(single_port_request),
    .write(single_port_write),
    .address(single_port_address),
    .write_data(single_port_write_data),
    .write_mask(single_port_write_mask),
    .read_data(single_port_read_data)
  );

  plrx_sram_2p u_2p (
    .clk,
    .reset_n,
    .write_enable(two_port_write_enable),
    .write_address(two_port_write_address),
    .write_data(two_port_write_data),
    .write_mask(two_port_write_mask),
    .read_enable(two_port_read_enable),
    .read_address(two_port_read_address),
    .read_data(two_port_read_data)
  );

  // Traffic source
  // A private xorshift keeps the traffic identical in both builds, whatever
  // else draws on the simulator's own generator.
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_range(int low, int high);
    return low + int'(draw() % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_word, logic [31:0] new_word, logic [3:0] mask);
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane])
        old_word[8 * lane +: 8] = new_word[8 * lane +: 8];
    return old_word;
  endfunction

  // Each port runs a pattern for a few cycles: a burst of back-to-back reads,
  // one read followed by held cycles, masked writes, or a random mix. Half of
  // the patterns stay in a window of eight words, where reads hit fresh writes.
  typedef enum int {PATTERN_BURST, PATTERN_HOLD, PATTERN_WRITES, PATTERN_MIX} pattern_t;

  pattern_t    single_port_pattern;
  int          single_port_left = 0;
  logic [7:0]  single_port_window;
  logic        single_port_windowed;
  pattern_t    two_port_pattern;
  int          two_port_left = 0;
  logic [7:0]  two_port_window;
  logic        two_port_windowed;

  function automatic logic [7:0] pick_address(logic windowed, logic [7:0] window);
    if (windowed)
      return window + 8'(draw_range(0, 7));
    return 8'(draw());
  endfunction

  function automatic logic [3:0] pick_mask();
    case (draw_range(0, 3))
      0: return 4'b1111;
      1: return 4'b0000;
      default: return 4'(draw());
    endcase
  endfunction

  task automatic drive_fill(int index);
    single_port_request = 1'b1;
    single_port_write = 1'b1;
    single_port_address = 8'(index);
    single_port_write_data = draw();
    single_port_write_mask = 4'b1111;
    two_port_write_enable = 1'b1;
    two_port_write_address = 8'(index);
    two_port_write_data = draw();
    two_port_write_mask = 4'b1111;
    two_port_read_enable = 1'b0;
    two_port_read_address = 8'(draw());
  endtask

  task automatic drive_traffic();
    logic read_now;
    int   choice;

    if (single_port_left == 0) begin
      single_port_pattern = pattern_t'(draw_range(0, 3));
      single_port_left = draw_range(1, 10);
      single_port_window = 8'(draw());
      single_port_windowed = draw_range(0, 1) == 1;
    end
    single_port_left--;
    single_port_write_data = draw();
    single_port_write_mask = pick_mask();
    single_port_address = pick_address(single_port_windowed, single_port_window);
    case (single_port_pattern)
      PATTERN_BURST: begin
        single_port_request = 1'b1;
        single_port_write = 1'b0;
      end
      PATTERN_HOLD: begin
        single_port_request = (single_port_left == 0);
        single_port_write = 1'b0;
      end
      PATTERN_WRITES: begin
        single_port_request = 1'b1;
        single_port_write = 1'b1;
      end
      default: begin
        choice = draw_range(0, 2);
        single_port_request = (choice != 0);
        single_port_write = (choice == 2);
      end
    endcase

    if (two_port_left == 0) begin
      two_port_pattern = pattern_t'(draw_range(0, 3));
      two_port_left = draw_range(1, 10);
      two_port_window = 8'(draw());
      two_port_windowed = draw_range(0, 1) == 1;
    end
    two_port_left--;
    case (two_port_pattern)
      PATTERN_BURST: read_now = 1'b1;
      PATTERN_HOLD: read_now = (two_port_left == 0);
      PATTERN_WRITES: read_now = 1'b0;
      default: read_now = draw_range(0, 1) == 1;
    endcase
    two_port_read_enable = read_now;
    two_port_read_address = pick_address(two_port_windowed, two_port_window);
    two_port_write_enable = (two_port_pattern == PATTERN_WRITES) || (draw_range(0, 9) < 4);
    two_port_write_address = pick_address(two_port_windowed, two_port_window);
    two_port_write_data = draw();
    two_port_write_mask = pick_mask();
    // The contract rules out a read and a write of one address in one cycle.
    if (two_port_read_enable && two_port_write_enable && (two_port_write_address == two_port_read_address))
      two_port_write_address = two_port_write_address ^ 8'h01;
  endtask

  // Reference model
  // A read in cycle c shows in cycle c + 2 and stays until the next read's data.
  logic [31:0] single_port_memory [256];
  logic [31:0] two_port_memory [256];
  logic        single_port_stage_valid = 1'b0;
  logic [31:0] single_port_stage_data;
  logic        single_port_seen = 1'b0;
  logic [31:0] single_port_expected;
  logic        two_port_stage_valid = 1'b0;
  logic [31:0] two_port_stage_data;
  logic        two_port_seen = 1'b0;
  logic [31:0] two_port_expected;
  int          single_port_reads = 0;
  int          two_port_reads = 0;
  int          mismatches = 0;

  always @(posedge clk)
    if (running) begin
      if (single_port_stage_valid) begin
        single_port_expected <= single_port_stage_data;
        single_port_seen <= 1'b1;
      end
      single_port_stage_valid <= single_port_request && !single_port_write;
      single_port_stage_data <= single_port_memory[single_port_address];
      if (single_port_request && !single_port_write)
        single_port_reads <= single_port_reads + 1;
      if (single_port_request && single_port_write)
        single_port_memory[single_port_address] <= merge(single_port_memory[single_port_address], single_port_write_data, single_port_write_mask);

      if (two_port_stage_valid) begin
        two_port_expected <= two_port_stage_data;
        two_port_seen <= 1'b1;
      end
      two_port_stage_valid <= two_port_read_enable;
      two_port_stage_data <= two_port_memory[two_port_read_address];
      if (two_port_read_enable)
        two_port_reads <= two_port_reads + 1;
      if (two_port_write_enable)
        two_port_memory[two_port_write_address] <= merge(two_port_memory[two_port_write_address], two_port_write_data, two_port_write_mask);
    end

  // Checks and trace
  // Both ports are sampled in mid-cycle. The trace holds one line a cycle for a
  // line-by-line comparison of two builds.
  int trace_file = 0;
  string trace_name;
  int sample = 0;

  initial
    if ($value$plusargs("trace=%s", trace_name))
      trace_file = $fopen(trace_name, "w");

  always @(negedge clk)
    if (running) begin
      sample++;
      if (single_port_seen && (single_port_read_data !== single_port_expected)) begin
        if (mismatches < REPORTED_MISMATCHES)
          $display("MISMATCH cycle %0d plrx_sram_sp read_data %h expected %h", sample, single_port_read_data, single_port_expected);
        mismatches++;
      end
      if (two_port_seen && (two_port_read_data !== two_port_expected)) begin
        if (mismatches < REPORTED_MISMATCHES)
          $display("MISMATCH cycle %0d plrx_sram_2p read_data %h expected %h", sample, two_port_read_data, two_port_expected);
        mismatches++;
      end
      if (trace_file != 0)
        $fwrite(trace_file, "%0d sp %s 2p %s\n", sample,
                single_port_seen ? $sformatf("%h", single_port_read_data) : "--------",
                two_port_seen ? $sformatf("%h", two_port_read_data) : "--------");
    end

  // Sequence
  initial begin
    #1 reset_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    running = 1'b1;

    for (int index = 0; index < FILL_CYCLES; index++) begin
      drive_fill(index);
      @(negedge clk);
      cycle++;
    end
    for (int step = 0; step < TRAFFIC_CYCLES; step++) begin
      drive_traffic();
      @(negedge clk);
      cycle++;
    end

    if (trace_file != 0)
      $fclose(trace_file);
    $display("RESULT %0d cycles, %0d single-port reads, %0d two-port reads, %0d mismatches",
             cycle, single_port_reads, two_port_reads, mismatches);
    if (mismatches != 0)
      $fatal(1, "read_data differs from the contract");
    $finish;
  end

endmodule
