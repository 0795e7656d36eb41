// Reset synchronizer, asserted at once and released after two clock edges

module plrx_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic scan_mode,
    output logic reset_n_out
);

    logic stage1_reg;
    logic stage2_reg;

    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage1_reg <= 1'b0;
            stage2_reg <= 1'b0;
        end else begin
            stage1_reg <= 1'b1;
            stage2_reg <= stage1_reg;
        end
    end

    // Scan bypass
    assign reset_n_out = scan_mode ? reset_n_in : stage2_reg;

endmodule
