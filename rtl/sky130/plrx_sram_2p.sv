// Two-port SRAM on sky130_sram_1kbyte_1rw1r_32x256_8, writes on port 0 and reads on port 1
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

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (macro_data)
  );

  // The macro drives unknown data after every rising edge, so the data
  // register loads only in the cycle after a read and keeps its value
  // otherwise. It sits at the macro pins with nothing but the load enable in
  // front, because the read data arrives late in the second half-cycle.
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

  // Read and write of one address
  always @(posedge clk) begin
    if (write_enable && read_enable)
      assert (write_address != read_address);
  end

endmodule
