// Sixteen-state radix-4 soft-output Viterbi detector on the programmed target.
module rdc_final_vd (
    input  logic clk,
    input  logic rst_n,
    input  logic [7:0] y0,
    input  logic [7:0] y1,
    input  logic y_live,
    input  logic y_replay,
    input  logic [19:0] target,
    output logic fd0,
    output logic fd1,
    output logic [3:0] rel0,
    output logic [3:0] rel1,
    output logic fd_live,
    output logic fd_replay,
    output logic fd_valid_next
);

    localparam int STATES = 16;

    // IDEAL LEVELS
    // level[q] is the target sum of the pattern {1, q}. The pattern {0, q}
    // has the level -level[~q], so sixteen registers serve all 32 patterns.
    // The table follows TARGET one cycle behind, which keeps the target
    // adders out of the step metric path.
    logic signed [3:0] tap [5];
    logic [15:0][6:0] level_next;
    logic [15:0][6:0] level;

    always_comb begin
        for (int k = 0; k < 5; k++) begin
            tap[k] = target[4*k +: 4];
        end
    end

    always_comb begin
        for (int q = 0; q < STATES; q++) begin
            level_next[q] = {{3{tap[0][3]}}, tap[0]};
            for (int k = 1; k < 5; k++) begin
                if (q[4-k]) begin
                    level_next[q] = level_next[q] + {{3{tap[k][3]}}, tap[k]};
                end else begin
                    level_next[q] = level_next[q] - {{3{tap[k][3]}}, tap[k]};
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        level <= level_next;
    end

    // STEP METRICS (EDGE 5)
    // Pattern {b, s} gives the ideal of the step into new bit b from state s.
    logic [31:0][9:0] first_metric_next;   // sample 2c
    logic [31:0][9:0] second_metric_next;  // sample 2c+1
    logic [31:0][9:0] first_metric;
    logic [31:0][9:0] second_metric;

    rdc_final_step_metrics u_first_metrics (
        .sample(y0),
        .level(level),
        .metric(first_metric_next)
    );

    rdc_final_step_metrics u_second_metrics (
        .sample(y1),
        .level(level),
        .metric(second_metric_next)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_metric <= '0;
            second_metric <= '0;
        end else begin
            first_metric <= first_metric_next;
            second_metric <= second_metric_next;
        end
    end

    // RADIX-4 SUMS (EDGE 6)
    // branch_metric[s][{b1, b2}] covers the steps from state s with new bits
    // b1 (pattern {b1, s}) and b2 (pattern {b2, b1, s[3:1]}).
    logic [3:0][10:0] branch_metric [STATES];

    always_ff @(posedge clk) begin
        for (int state = 0; state < STATES; state++) begin
            for (int branch = 0; branch < 4; branch++) begin
                if (!rst_n) begin
                    branch_metric[state][branch] <= '0;
                end else begin
                    branch_metric[state][branch] <= {1'b0, first_metric[{branch[1], state[3:0]}]}
                        + {1'b0, second_metric[{branch[0], branch[1], state[3:1]}]};
                end
            end
        end
    end

    // ADD-COMPARE-SELECT (EDGE 7)
    // State t is reached from s = {t[1:0], x} with b1 = t[2] and b2 = t[3].
    logic [13:0] path_metric [STATES];
    logic [1:0] winner [STATES];
    logic [1:0] runner_up [STATES];
    logic [3:0] margin [STATES];

    for (genvar state = 0; state < STATES; state++) begin : g_acs
        logic [3:0][13:0] predecessor_metric;
        logic [3:0][10:0] candidate_branch;

        for (genvar x = 0; x < 4; x++) begin : g_predecessor
            localparam int PREDECESSOR = (state % 4) * 4 + x;
            localparam int BRANCH = ((state / 4) % 2) * 2 + state / 8;

            assign predecessor_metric[x] = path_metric[PREDECESSOR];
            assign candidate_branch[x] = branch_metric[PREDECESSOR][BRANCH];
        end

        rdc_final_acs u_acs (
            .clk(clk),
            .rst_n(rst_n),
            .predecessor_metric(predecessor_metric),
            .branch_metric(candidate_branch),
            .path_metric(path_metric[state]),
            .winner(winner[state]),
            .runner_up(runner_up[state]),
            .margin(margin[state])
        );
    end

    // SURVIVOR EXCHANGE (EDGES 8 TO 19)
    // Bit k of a survivor is the decision k steps back, with its reliability.
    // Bits 0 to 3 equal the state number and are not stored, so bits 4 and 5
    // enter from the winner. After reset the specified bits 0 to 3 read as
    // zero, which feeds zero bits and zero reliabilities into the first two
    // updates, and entry_ready reproduces that. Only state 0 reaches the
    // output, so bits 20 and 21 are kept for its predecessors 0 to 3 and bits
    // 22 and 23 for state 0 alone.
    logic [1:0] entry_ready;
    logic [19:4] decision [STATES];
    logic [19:4][3:0] reliability [STATES];
    logic [21:20] late_decision [4];
    logic [21:20][3:0] late_reliability [4];
    logic [23:22] last_decision;
    logic [23:22][3:0] last_reliability;

    logic [19:4] decision_next [STATES];
    logic [19:4][3:0] reliability_next [STATES];
    logic [21:20] late_decision_next [4];
    logic [21:20][3:0] late_reliability_next [4];
    logic [23:22] last_decision_next;
    logic [23:22][3:0] last_reliability_next;

    always_comb begin
        for (int state = 0; state < STATES; state++) begin
            logic [3:0] winner_state;
            logic [3:0] runner_state;
            winner_state = {state[1:0], winner[state]};
            runner_state = {state[1:0], runner_up[state]};

            for (int k = 4; k < 6; k++) begin
                if (!entry_ready[1]) begin
                    decision_next[state][k] = 1'b0;
                    reliability_next[state][k] = 4'd0;
                end else if (winner[state][5-k] != runner_up[state][5-k]) begin
                    decision_next[state][k] = winner[state][5-k];
                    reliability_next[state][k] = margin[state];
                end else begin
                    decision_next[state][k] = winner[state][5-k];
                    reliability_next[state][k] = 4'd15;
                end
            end

            for (int k = 6; k < 20; k++) begin
                decision_next[state][k] = decision[winner_state][k-2];
                if (decision[winner_state][k-2] != decision[runner_state][k-2] && margin[state] < reliability[winner_state][k-2]) begin
                    reliability_next[state][k] = margin[state];
                end else begin
                    reliability_next[state][k] = reliability[winner_state][k-2];
                end
            end
        end
    end

    always_comb begin
        for (int state = 0; state < 4; state++) begin
            logic [3:0] winner_state;
            logic [3:0] runner_state;
            winner_state = {state[1:0], winner[state]};
            runner_state = {state[1:0], runner_up[state]};

            for (int k = 20; k < 22; k++) begin
                late_decision_next[state][k] = decision[winner_state][k-2];
                if (decision[winner_state][k-2] != decision[runner_state][k-2] && margin[state] < reliability[winner_state][k-2]) begin
                    late_reliability_next[state][k] = margin[state];
                end else begin
                    late_reliability_next[state][k] = reliability[winner_state][k-2];
                end
            end
        end
    end

    always_comb begin
        for (int k = 22; k < 24; k++) begin
            last_decision_next[k] = late_decision[winner[0]][k-2];
            if (late_decision[winner[0]][k-2] != late_decision[runner_up[0]][k-2] && margin[0] < late_reliability[winner[0]][k-2]) begin
                last_reliability_next[k] = margin[0];
            end else begin
                last_reliability_next[k] = late_reliability[winner[0]][k-2];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_ready <= '0;
            for (int state = 0; state < STATES; state++) begin
                decision[state] <= '0;
                reliability[state] <= '0;
            end
            for (int state = 0; state < 4; state++) begin
                late_decision[state] <= '0;
                late_reliability[state] <= '0;
            end
            last_decision <= '0;
            last_reliability <= '0;
        end else begin
            entry_ready <= {entry_ready[0], 1'b1};
            decision <= decision_next;
            reliability <= reliability_next;
            late_decision <= late_decision_next;
            late_reliability <= late_reliability_next;
            last_decision <= last_decision_next;
            last_reliability <= last_reliability_next;
        end
    end

    // DECISIONS (EDGE 20)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fd0 <= 1'b0;
            fd1 <= 1'b0;
            rel0 <= '0;
            rel1 <= '0;
        end else begin
            fd0 <= last_decision[23];
            fd1 <= last_decision[22];
            rel0 <= last_reliability[23];
            rel1 <= last_reliability[22];
        end
    end

    // FLAGS (EDGES 5 TO 20)
    logic [20:5] live;
    logic [20:5] replay;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live <= '0;
            replay <= '0;
        end else begin
            live <= {live[19:5], y_live};
            replay <= {replay[19:5], y_replay};
        end
    end

    assign fd_live = live[20];
    assign fd_replay = replay[20];
    assign fd_valid_next = live[19] | replay[19];

endmodule
