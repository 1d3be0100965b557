// Difference of two candidate metrics of the final detector, formed from their four operands.
module rdc_final_compare (
    input  logic [13:0] earlier_metric,
    input  logic [10:0] earlier_branch,
    input  logic [13:0] later_metric,
    input  logic [10:0] later_branch,
    output logic [13:0] difference  // later candidate minus earlier, modulo 2**14
);

    // CARRY-SAVE
    // later_metric + later_branch + ~earlier_metric + ~earlier_branch + 2,
    // with the two ones entering at the free low bits of the carry words.
    logic [13:0] later_extended;
    logic [13:0] earlier_inverted;
    logic [13:0] earlier_branch_inverted;
    logic [13:0] first_sum;
    logic [13:0] first_carry;
    logic [13:0] second_sum;
    logic [13:0] second_carry;

    assign later_extended = {3'd0, later_branch};
    assign earlier_inverted = ~earlier_metric;
    assign earlier_branch_inverted = ~{3'd0, earlier_branch};

    assign first_sum = later_metric ^ later_extended ^ earlier_inverted;
    assign first_carry = {(later_metric[12:0] & later_extended[12:0]) | (later_metric[12:0] & earlier_inverted[12:0]) | (later_extended[12:0] & earlier_inverted[12:0]), 1'b1};
    assign second_sum = first_sum ^ first_carry ^ earlier_branch_inverted;
    assign second_carry = {(first_sum[12:0] & first_carry[12:0]) | (first_sum[12:0] & earlier_branch_inverted[12:0]) | (first_carry[12:0] & earlier_branch_inverted[12:0]), 1'b1};

    // CARRY PROPAGATE
    rdc_final_adder u_adder (
        .a(second_sum),
        .b(second_carry),
        .sum(difference)
    );

endmodule
