// Add-compare-select of one final detector state with its runner-up margin.
module rdc_final_acs (
    input  logic clk,
    input  logic rst_n,
    input  logic [3:0][13:0] predecessor_metric,  // index is the predecessor's low two bits
    input  logic [3:0][10:0] branch_metric,
    output logic [13:0] path_metric,
    output logic [1:0] winner,
    output logic [1:0] runner_up,
    output logic [3:0] margin
);

    // CANDIDATES
    logic [3:0][13:0] candidate;

    for (genvar x = 0; x < 4; x++) begin : g_candidate
        rdc_final_adder u_adder (
            .a(predecessor_metric[x]),
            .b({3'd0, branch_metric[x]}),
            .sum(candidate[x])
        );
    end

    // PAIRWISE COMPARISONS
    // For i < j, candidate j is smaller when bit 13 of its modulo difference
    // from candidate i is set, and a tie goes to candidate i. All six
    // differences are formed in parallel from the four operands, with one
    // carry tree each, rather than from the candidate sums.
    logic [13:0] difference [4][4];  // candidate j minus candidate i, for i < j
    logic [3:0][3:0] beats;          // beats[i][j]: candidate i ranks before j

    for (genvar i = 0; i < 4; i++) begin : g_earlier
        for (genvar j = 0; j < 4; j++) begin : g_later
            if (i < j) begin : g_pair
                rdc_final_compare u_compare (
                    .earlier_metric(predecessor_metric[i]),
                    .earlier_branch(branch_metric[i]),
                    .later_metric(predecessor_metric[j]),
                    .later_branch(branch_metric[j]),
                    .difference(difference[i][j])
                );
            end else begin : g_unused
                assign difference[i][j] = '0;
            end
        end
    end

    always_comb begin
        beats = '0;
        for (int i = 0; i < 3; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                beats[i][j] = ~difference[i][j][13];
                beats[j][i] = difference[i][j][13];
            end
        end
    end

    // RANKS
    // The winner beats the other three and the runner-up beats exactly two.
    // Candidates of one state never lie more than 5,952 apart (two radix-4
    // branch metrics of spread among the path metrics, plus one), well
    // below 2**13, so the modulo comparisons always give a strict order.
    logic [3:0][2:0] beat_count;
    logic [3:0] is_winner;
    logic [3:0] is_runner_up;

    always_comb begin
        for (int x = 0; x < 4; x++) begin
            beat_count[x] = {2'd0, beats[x][0]} + {2'd0, beats[x][1]} + {2'd0, beats[x][2]} + {2'd0, beats[x][3]};
            is_winner[x] = beat_count[x] == 3'd3;
            is_runner_up[x] = beat_count[x] == 3'd2;
        end
    end

    // SELECT
    logic [13:0] path_metric_next;
    logic [1:0] winner_next;
    logic [1:0] runner_up_next;

    always_comb begin
        path_metric_next = '0;
        for (int x = 0; x < 4; x++) begin
            path_metric_next = path_metric_next | ({14{is_winner[x]}} & candidate[x]);
        end
    end

    assign winner_next = {is_winner[3] | is_winner[2], is_winner[3] | is_winner[1]};
    assign runner_up_next = {is_runner_up[3] | is_runner_up[2], is_runner_up[3] | is_runner_up[1]};

    // MARGIN
    // The margin is the runner-up minus the winner, in steps of 64 and
    // limited to 15. Where the later candidate of a pair wins, the negated
    // difference is needed. Its bits 13:6 are the complement of the
    // difference's bits 13:6, plus one when bits 5:0 are zero, so only a
    // four-bit increment is formed.
    logic [3:0] margin_forward [4][4];   // earlier candidate of the pair wins
    logic [3:0] margin_backward [4][4];  // later candidate of the pair wins
    logic [3:0] margin_next;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                margin_forward[i][j] = '0;
                margin_backward[i][j] = '0;
            end
        end
        for (int i = 0; i < 3; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                logic [7:0] coarse_inverted;
                logic low_zero;
                coarse_inverted = ~difference[i][j][13:6];
                low_zero = difference[i][j][5:0] == 6'd0;
                if (difference[i][j][13:10] != 4'd0) begin
                    margin_forward[i][j] = 4'd15;
                end else begin
                    margin_forward[i][j] = difference[i][j][9:6];
                end
                if (!low_zero) begin
                    if (coarse_inverted[7:4] != 4'd0) begin
                        margin_backward[i][j] = 4'd15;
                    end else begin
                        margin_backward[i][j] = coarse_inverted[3:0];
                    end
                end else if (coarse_inverted == 8'hFF) begin
                    margin_backward[i][j] = 4'd0;
                end else if (coarse_inverted[7:4] != 4'd0 || coarse_inverted[3:0] == 4'd15) begin
                    margin_backward[i][j] = 4'd15;
                end else begin
                    margin_backward[i][j] = coarse_inverted[3:0] + 4'd1;
                end
            end
        end
    end

    // The winner and the runner-up are the two candidates that both beat
    // the other two, so the pair is found without the ranks, and the order
    // within the pair picks the forward or backward margin.
    always_comb begin
        margin_next = '0;
        for (int i = 0; i < 3; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                logic leading_pair;
                leading_pair = 1'b1;
                for (int k = 0; k < 4; k++) begin
                    if (k != i && k != j) begin
                        leading_pair = leading_pair & beats[i][k] & beats[j][k];
                    end
                end
                if (leading_pair && beats[i][j]) begin
                    margin_next = margin_next | margin_forward[i][j];
                end
                if (leading_pair && !beats[i][j]) begin
                    margin_next = margin_next | margin_backward[i][j];
                end
            end
        end
    end

    // REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            path_metric <= '0;
            winner <= '0;
            runner_up <= '0;
            margin <= '0;
        end else begin
            path_metric <= path_metric_next;
            winner <= winner_next;
            runner_up <= runner_up_next;
            margin <= margin_next;
        end
    end

endmodule
