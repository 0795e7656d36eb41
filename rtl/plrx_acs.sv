// Add-compare-select unit of one trellis state
module plrx_acs (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        initialize,
    input  logic [13:0] initial_metric,
    input  logic [13:0] metric_even,
    input  logic [13:0] metric_odd,
    input  logic [8:0]  branch_even,
    input  logic [8:0]  branch_odd,
    input  logic [9:0]  branch_gap,
    output logic [13:0] metric,
    output logic        decision
);

    logic [13:0] sum_even;
    logic [13:0] sum_odd;
    logic [13:0] candidate_even;
    logic [13:0] candidate_odd;
    logic [13:0] gap_extended;
    logic [13:0] partial_sum;
    logic [13:0] partial_carry;
    logic signed [13:0] difference;
    logic        choose_odd;

    // candidate metrics
    assign sum_even = metric_even + {5'd0, branch_even};
    assign sum_odd = metric_odd + {5'd0, branch_odd};

    // compare on the metric difference
    // We test sum_even - sum_odd - 1 for a clear sign bit, which is the rule
    // sum_even - sum_odd > 0. The -1 cancels the +1 of the two's complement of
    // metric_odd, and one carry-save stage and one carry chain give the sign
    // without waiting for the sums. The metric spread stays under 4600, which
    // keeps the 14-bit difference from wrapping.
    assign gap_extended = {{4{branch_gap[9]}}, branch_gap};
    assign partial_sum = metric_even ^ ~metric_odd ^ gap_extended;
    assign partial_carry = {(metric_even[12:0] & ~metric_odd[12:0]) | (metric_even[12:0] & gap_extended[12:0]) | (~metric_odd[12:0] & gap_extended[12:0]), 1'b0};
    assign difference = partial_sum + partial_carry;
    assign choose_odd = difference >= 14'sd0;

    // select
    // Initialization is applied to both candidates, which settle well before
    // the decision, to keep the select a single 2:1 mux.
    assign candidate_even = initialize ? initial_metric : sum_even;
    assign candidate_odd = initialize ? initial_metric : sum_odd;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            metric <= '0;
            decision <= 1'b0;
        end else begin
            metric <= choose_odd ? candidate_odd : candidate_even;
            decision <= choose_odd;
        end
    end

endmodule
