// Scan shift through every chain of a stitched plrx netlist, both clocks at 50 ns
`timescale 1ns/1ps
module scan_shift_tb;

    reg clk = 1'b0;
    reg fe_clk = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;
    wire bin_ready;
    wire cmd_ready;
    wire dec_valid;
    wire [7:0] dec_data;
    wire [1:0] dec_tag;
    wire dec_last;
    integer length [0:7];
    integer given;
    integer longest;
    integer chain;
    integer cycle;
    integer errors;
    integer checked;
    reg [8191:0] history [0:7];
    reg [31:0] lfsr [0:7];

    plrx dut (
        .clk(clk), .rst_n(1'b1), .fe_clk(fe_clk), .fe_rst_n(1'b1),
        .bin_valid(1'b0), .bin_data(32'd0), .bin_ready(bin_ready),
        .cmd_valid(1'b0), .cmd_data(16'd0), .cmd_ready(cmd_ready),
        .dec_valid(dec_valid), .dec_data(dec_data), .dec_tag(dec_tag), .dec_last(dec_last), .dec_ready(1'b1),
        .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );

    always #25 clk = !clk;
    always #25 fe_clk = !fe_clk;

    initial begin
        longest = 0;
        for (chain = 0; chain < 8; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
                $display("SCAN FAIL: no +length%0d", chain);
                $fatal(1);
            end
            length[chain] = given;
            if (length[chain] > longest) longest = length[chain];
            lfsr[chain] = 32'h1234_5678 + chain;
            history[chain] = 0;
        end
        errors = 0;
        checked = 0;

        // A pseudo-random bit a cycle into each chain; the bit that went in LENGTH cycles earlier must come out
        for (cycle = 0; cycle < longest + 200; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < 8; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    checked = checked + 1;
                    if (scan_out[chain] !== history[chain][length[chain] - 1]) begin
                        if (errors < 8)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                                     history[chain][length[chain] - 1]);
                        errors = errors + 1;
                    end
                end
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
                history[chain] = {history[chain][8190:0], lfsr[chain][0]};
            end
        end
        if (errors == 0) begin
            $display("SCAN PASS: 8 chains, %0d bits checked", checked);
            $finish;
        end
        $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
        $fatal(1);
    end

endmodule
