// The output stage picks one byte a cycle for dec_, readback first, then
// frame-control words, then payload and status bytes. dec_ready only drives the
// load enables of the output and skid registers, and the sources see a
// registered ready that falls while the skid register holds the byte that was
// in flight when the MAC stopped.
module plrx_output (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       readback_valid,
  input  logic [7:0] readback_data,
  input  logic       readback_last,
  output logic       readback_ready,
  input  logic       word_valid,
  input  logic [7:0] word_data,
  input  logic       word_last,
  output logic       word_ready,
  input  logic       payload_valid,
  input  logic [7:0] payload_data,
  input  logic [1:0] payload_tag,
  input  logic       payload_last,
  output logic       payload_ready,
  output logic       dec_valid,
  output logic [7:0] dec_data,
  output logic [1:0] dec_tag,
  output logic       dec_last,
  input  logic       dec_ready
);

  localparam logic [1:0] TAG_WORD = 2'd1;
  localparam logic [1:0] TAG_READBACK = 2'd2;

  logic       accept;
  logic       offer_valid;
  logic [7:0] offer_data;
  logic [1:0] offer_tag;
  logic       offer_last;
  logic       output_free;

  logic       skid_valid;
  logic [7:0] skid_data;
  logic [1:0] skid_tag;
  logic       skid_last;

  // Fixed priority
  assign accept = !skid_valid;
  assign readback_ready = accept;
  assign word_ready = accept && !readback_valid;
  assign payload_ready = accept && !readback_valid && !word_valid;

  assign offer_valid = accept && (readback_valid || word_valid || payload_valid);

  always_comb
    if (readback_valid) begin
      offer_data = readback_data;
      offer_tag = TAG_READBACK;
      offer_last = readback_last;
    end
    else if (word_valid) begin
      offer_data = word_data;
      offer_tag = TAG_WORD;
      offer_last = word_last;
    end
    else begin
      offer_data = payload_data;
      offer_tag = payload_tag;
      offer_last = payload_last;
    end

  // Output and skid registers
  assign output_free = !dec_valid || dec_ready;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      dec_valid <= 1'b0;
      dec_data <= 8'd0;
      dec_tag <= 2'd0;
      dec_last <= 1'b0;
    end
    else if (output_free) begin
      if (skid_valid) begin
        dec_valid <= 1'b1;
        dec_data <= skid_data;
        dec_tag <= skid_tag;
        dec_last <= skid_last;
      end
      else begin
        dec_valid <= offer_valid;
        if (offer_valid) begin
          dec_data <= offer_data;
          dec_tag <= offer_tag;
          dec_last <= offer_last;
        end
      end
    end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      skid_valid <= 1'b0;
    else if (output_free)
      skid_valid <= 1'b0;
    else if (offer_valid)
      skid_valid <= 1'b1;

  // Read only behind skid_valid
  always_ff @(posedge clk)
    if (!output_free && offer_valid) begin
      skid_data <= offer_data;
      skid_tag <= offer_tag;
      skid_last <= offer_last;
    end

endmodule
