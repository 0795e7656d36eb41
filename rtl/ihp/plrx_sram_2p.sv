// Two-port SRAM on RM_IHPSG13_2P_256x32_c2_bm_bist, writes on port A and reads on port B
module plrx_sram_2p (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_mask,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        read_pending;
  logic [31:0] macro_data;
  logic [31:0] bit_mask;

  assign bit_mask = {{8{write_mask[3]}}, {8{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}};

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h00000000),
    .A_BIST_BM   (32'h00000000),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (32'h00000000),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data),
    .B_BM        (32'h00000000),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h00000000),
    .B_BIST_BM   (32'h00000000)
  );

  // The macro holds B_DOUT between reads, but the register still loads only
  // in the cycle after a read to match the sky130 build in every cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_data <= 32'h00000000;
    end else begin
      read_pending <= read_enable;
      if (read_pending)
        read_data <= macro_data;
    end
  end

endmodule
