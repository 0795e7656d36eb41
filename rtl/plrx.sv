// plrx top level
module plrx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        bin_valid,
  input  logic [31:0] bin_data,
  output logic        bin_ready,
  input  logic        cmd_valid,
  input  logic [15:0] cmd_data,
  output logic        cmd_ready,
  output logic        dec_valid,
  output logic [7:0]  dec_data,
  output logic [1:0]  dec_tag,
  output logic        dec_last,
  input  logic        dec_ready,
  input  logic        scan_mode,
  input  logic        scan_en,
  // scan_in has no reader until the chains are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic        core_reset_n;

  logic        queue_valid;
  logic [31:0] queue_data;
  logic        queue_pop;
  logic [6:0]  queue_level;
  logic        frontend_reset;

  logic [1:0]  setting_mode;
  logic        setting_rate;
  logic [83:0] setting_tonemap;
  logic [4:0]  setting_shift;
  logic        event_dropped;
  logic        event_frame_started;
  logic        event_frame_aborted;
  logic        demap_time_valid;
  logic [15:0] demap_time;
  logic        decode_time_valid;
  logic [15:0] decode_time;

  logic        fc_valid;
  logic [7:0]  fc_value;
  logic        fc_abort;
  logic        fc_idle;

  logic        soft_valid;
  logic        soft_pair;
  logic [7:0]  soft_value0;
  logic [7:0]  soft_value1;
  logic [7:0]  soft_slot;
  logic        symbol_start;
  logic        symbol_end;
  logic [1:0]  symbol_mode;
  logic        symbol_rate;
  logic [1:0]  symbol_copy;
  logic        symbol_first;
  logic        symbol_room;
  logic        close_valid;
  logic [7:0]  close_status;
  logic        close_ready;

  logic        group_valid;
  logic [2:0]  group_count;
  logic [31:0] group_values;
  logic        group_first;
  logic        group_slot_start;
  logic        group_slot_end;
  logic        group_rate;
  logic        group_close;
  logic [7:0]  group_status;
  logic [3:0]  group_space;

  logic        readback_valid;
  logic [7:0]  readback_data;
  logic        readback_last;
  logic        readback_ready;
  logic        word_valid;
  logic [7:0]  word_data;
  logic        word_last;
  logic        word_ready;
  logic        payload_valid;
  logic [7:0]  payload_data;
  logic [1:0]  payload_tag;
  logic        payload_last;
  logic        payload_ready;

  assign scan_out = 8'd0;

  // Core reset
  plrx_reset_sync u_core_reset (
    .clk,
    .reset_n_in(rst_n),
    .scan_mode,
    .reset_n_out(core_reset_n)
  );

  // Input queue
  plrx_bin_fifo u_bin_fifo (
    .fe_clk,
    .fe_rst_n,
    .scan_mode,
    .bin_valid,
    .bin_data,
    .bin_ready,
    .clk,
    .reset_n(core_reset_n),
    .queue_valid,
    .queue_data,
    .queue_pop,
    .queue_level,
    .frontend_reset
  );

  // Demapper
  plrx_demapper u_demapper (
    .clk,
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .queue_valid,
    .queue_data,
    .queue_pop,
    .queue_level,
    .frontend_reset,
    .setting_mode,
    .setting_rate,
    .setting_tonemap,
    .setting_shift,
    .event_dropped,
    .event_frame_started,
    .event_frame_aborted,
    .demap_time_valid,
    .demap_time,
    .fc_valid,
    .fc_value,
    .fc_abort,
    .fc_idle,
    .soft_valid,
    .soft_pair,
    .soft_value0,
    .soft_value1,
    .soft_slot,
    .symbol_start,
    .symbol_end,
    .symbol_mode,
    .symbol_rate,
    .symbol_copy,
    .symbol_first,
    .symbol_room,
    .close_valid,
    .close_status,
    .close_ready
  );

  // Copy combiner
  plrx_combiner u_combiner (
    .clk,
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .soft_valid,
    .soft_pair,
    .soft_value0,
    .soft_value1,
    .soft_slot,
    .symbol_start,
    .symbol_end,
    .symbol_mode,
    .symbol_rate,
    .symbol_copy,
    .symbol_first,
    .symbol_room,
    .close_valid,
    .close_status,
    .close_ready,
    .group_valid,
    .group_count,
    .group_values,
    .group_first,
    .group_slot_start,
    .group_slot_end,
    .group_rate,
    .group_close,
    .group_status,
    .group_space
  );

  // Viterbi decoder
  plrx_viterbi u_viterbi (
    .clk,
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .group_valid,
    .group_count,
    .group_values,
    .group_first,
    .group_slot_start,
    .group_slot_end,
    .group_rate,
    .group_close,
    .group_status,
    .group_space,
    .payload_valid,
    .payload_data,
    .payload_tag,
    .payload_last,
    .payload_ready,
    .decode_time_valid,
    .decode_time
  );

  // Frame-control decoder
  plrx_fc_decoder u_fc_decoder (
    .clk,
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .fc_valid,
    .fc_value,
    .fc_abort,
    .fc_idle,
    .word_valid,
    .word_data,
    .word_last,
    .word_ready
  );

  // Configuration
  plrx_config u_config (
    .clk,
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .cmd_valid,
    .cmd_data,
    .cmd_ready,
    .setting_mode,
    .setting_rate,
    .setting_tonemap,
    .setting_shift,
    .event_dropped,
    .event_frame_started,
    .event_frame_aborted,
    .demap_time_valid,
    .demap_time,
    .decode_time_valid,
    .decode_time,
    .readback_valid,
    .readback_data,
    .readback_last,
    .readback_ready
  );

  // Output stage
  plrx_output u_output (
    .clk,
    .reset_n(core_reset_n),
    .readback_valid,
    .readback_data,
    .readback_last,
    .readback_ready,
    .word_valid,
    .word_data,
    .word_last,
    .word_ready,
    .payload_valid,
    .payload_data,
    .payload_tag,
    .payload_last,
    .payload_ready,
    .dec_valid,
    .dec_data,
    .dec_tag,
    .dec_last,
    .dec_ready
  );

endmodule
