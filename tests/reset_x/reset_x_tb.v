// Four-state check: no control output of plrx is unknown once the resets have acted
`timescale 1ns/1ps
module reset_x_tb;

    reg clk = 1'b0;
    reg fe_clk = 1'b0;
    reg rst_n = 1'b0;
    reg fe_rst_n = 1'b0;
    reg bin_valid = 1'b0;
    reg [31:0] bin_data = 32'd0;
    reg cmd_valid = 1'b0;
    reg [15:0] cmd_data = 16'd0;
    reg dec_ready = 1'b1;
    reg scan_mode = 1'b0;
    reg scan_en = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire bin_ready;
    wire cmd_ready;
    wire dec_valid;
    wire [7:0] dec_data;
    wire [1:0] dec_tag;
    wire dec_last;
    wire [7:0] scan_out;
    integer cycle;
    integer unknown;

    plrx dut (
        .clk(clk), .rst_n(rst_n), .fe_clk(fe_clk), .fe_rst_n(fe_rst_n),
        .bin_valid(bin_valid), .bin_data(bin_data), .bin_ready(bin_ready),
        .cmd_valid(cmd_valid), .cmd_data(cmd_data), .cmd_ready(cmd_ready),
        .dec_valid(dec_valid), .dec_data(dec_data), .dec_tag(dec_tag), .dec_last(dec_last), .dec_ready(dec_ready),
        .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    always #6.25 clk = !clk;
    always #10 fe_clk = !fe_clk;

    initial begin
        unknown = 0;

        // Both resets for the minimum length, unless the run leaves them out on purpose
        if ($test$plusargs("no_reset")) begin
            rst_n = 1'b1;
            fe_rst_n = 1'b1;
        end
        #400;
        rst_n = 1'b1;
        fe_rst_n = 1'b1;

        // Control outputs in every cycle after the release
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle >= 8 && ^{bin_ready, cmd_ready, dec_valid, dec_tag, dec_last} === 1'bx) begin
                if (unknown < 5)
                    $display("cycle %0d: bin_ready %b cmd_ready %b dec_valid %b dec_tag %b dec_last %b",
                             cycle, bin_ready, cmd_ready, dec_valid, dec_tag, dec_last);
                unknown = unknown + 1;
            end
        end
        if (unknown == 0) begin
            $display("RESET X PASS: no control output unknown in 192 cycles after the resets");
            $finish;
        end
        $display("RESET X FAIL: control outputs unknown in %0d cycles", unknown);
        $fatal(1);
    end

endmodule
