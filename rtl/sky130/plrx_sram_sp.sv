// Single-port SRAM on sky130_sram_1kbyte_1rw1r_32x256_8, port 0 only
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
  logic        port1_select_n;
  logic [7:0]  port1_address;

  assign port1_select_n = 1'b1;
  assign port1_address = 8'h00;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!request),
    .web0   (!write),
    .wmask0 (write_mask),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_data),
    .clk1   (clk),
    .csb1   (port1_select_n),
    .addr1  (port1_address),
    .dout1  ()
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
      read_pending <= request && !write;
      if (read_pending)
        read_data <= macro_data;
    end
  end

endmodule
