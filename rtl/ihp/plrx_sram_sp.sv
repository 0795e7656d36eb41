// Single-port SRAM on RM_IHPSG13_1P_256x32_c2_bm_bist
module plrx_sram_sp (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_mask,
  output logic [31:0] read_data
);

  logic        read_pending;
  logic [31:0] macro_data;
  logic [31:0] bit_mask;

  assign bit_mask = {{8{write_mask[3]}}, {8{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}};

  // A_REN stays low on writes, so a write never passes through to A_DOUT.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (request),
    .A_WEN       (request && write),
    .A_REN       (request && !write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h00000000),
    .A_BIST_BM   (32'h00000000)
  );

  // The macro holds A_DOUT between reads, but the register still loads only
  // in the cycle after a read to match the sky130 build in every cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_data <= 32'h00000000;
    end else begin
      read_pending <= request && !write;
      if (read_pending)
        read_data <= macro_data;
    end
  end

endmodule
