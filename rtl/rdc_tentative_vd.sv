// Eight-state EPR4 radix-4 Viterbi detector that gives the timing loop its decisions.
module rdc_tentative_vd (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] y0,
    input  logic [7:0] y1,
    output logic       td0,
    output logic       td1
);

    // STEP METRICS
    // The EPR4 ideal of a step is 32 * (count - 2), where count is the number
    // of ones among the two positive taps' bits and zeros among the negative.
    function automatic logic [9:0] step_metric(input logic signed [7:0] sample, input int level);
        logic signed [8:0] error;
        logic [5:0]        magnitude;
        logic [11:0]       square;
        error = 9'(sample) - 9'(level);
        if (error > 63) begin
            magnitude = 6'd63;
        end else if (error < -63) begin
            magnitude = 6'd63;
        end else if (error < 0) begin
            magnitude = 6'(-error);
        end else begin
            magnitude = error[5:0];
        end
        square = 12'(magnitude) * 12'(magnitude);
        return square[11:2];
    endfunction

    logic [9:0] first_metric [5];
    logic [9:0] second_metric [5];

    always_comb begin
        for (int count = 0; count < 5; count++) begin
            first_metric[count] = step_metric(y0, 32 * (count - 2));
            second_metric[count] = step_metric(y1, 32 * (count - 2));
        end
    end

    // EDGE 5: BRANCH METRICS
    // Branch {s, b1, b2} leaves state s with b1 on sample 2c and b2 on 2c+1.
    logic [10:0] branch_next [32];
    logic [10:0] branch_q [32];

    always_comb begin
        for (int branch = 0; branch < 32; branch++) begin
            logic [2:0] state;
            logic       bit1;
            logic       bit2;
            logic [2:0] count1;
            logic [2:0] count2;
            state = 3'(branch >> 2);
            bit1 = branch[1];
            bit2 = branch[0];
            count1 = 3'(bit1) + 3'(state[2]) + 3'(!state[1]) + 3'(!state[0]);
            count2 = 3'(bit2) + 3'(bit1) + 3'(!state[2]) + 3'(!state[1]);
            branch_next[branch] = 11'(first_metric[count1]) + 11'(second_metric[count2]);
        end
    end

    always_ff @(posedge clk) begin
        for (int branch = 0; branch < 32; branch++) begin
            if (!rst_n) begin
                branch_q[branch] <= '0;
            end else begin
                branch_q[branch] <= branch_next[branch];
            end
        end
    end

    // EDGE 6: ADD-COMPARE-SELECT AND SURVIVOR EXCHANGE
    // Metrics wrap at 14 bits and compare through the sign of the difference.
    // The metric spread stays far below 2**13, so the comparison is a total
    // order and exactly one candidate wins.
    logic [13:0] metric_q [8];
    logic [5:0]  survivor_q [8];
    logic [13:0] metric_next [8];
    logic [5:0]  survivor_next [8];

    always_comb begin
        for (int next = 0; next < 8; next++) begin
            logic [13:0] candidate [4];
            logic [13:0] difference;
            logic        less [4][4];
            logic [3:0]  win;
            logic        bit1;
            logic        bit2;
            bit1 = next[1];
            bit2 = next[2];
            for (int x = 0; x < 4; x++) begin
                candidate[x] = metric_q[4*next[0]+x] + 14'(branch_q[{next[0], 2'(x), bit1, bit2}]);
            end
            for (int i = 0; i < 4; i++) begin
                for (int j = 0; j < 4; j++) begin
                    difference = candidate[i] - candidate[j];
                    less[i][j] = difference[13];
                end
            end
            for (int i = 0; i < 4; i++) begin
                win[i] = 1'b1;
                for (int j = 0; j < 4; j++) begin
                    if (j < i) begin
                        win[i] = win[i] & less[i][j];
                    end else if (j > i) begin
                        win[i] = win[i] & !less[j][i];
                    end
                end
            end
            metric_next[next] = '0;
            survivor_next[next] = '0;
            for (int x = 0; x < 4; x++) begin
                if (win[x]) begin
                    metric_next[next] = metric_next[next] | candidate[x];
                    survivor_next[next] = survivor_next[next] | {survivor_q[4*next[0]+x][3:0], bit1, bit2};
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int state = 0; state < 8; state++) begin
            if (!rst_n) begin
                metric_q[state] <= '0;
                survivor_q[state] <= '0;
            end else begin
                metric_q[state] <= metric_next[state];
                survivor_q[state] <= survivor_next[state];
            end
        end
    end

    // EDGE 9: DECISIONS FROM THE BEST STATE
    logic [7:0] best;
    logic       decision0;
    logic       decision1;

    always_comb begin
        logic [13:0] difference;
        logic        less [8][8];
        for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
                difference = metric_q[i] - metric_q[j];
                less[i][j] = difference[13];
            end
        end
        for (int i = 0; i < 8; i++) begin
            best[i] = 1'b1;
            for (int j = 0; j < 8; j++) begin
                if (j < i) begin
                    best[i] = best[i] & less[i][j];
                end else if (j > i) begin
                    best[i] = best[i] & !less[j][i];
                end
            end
        end
        decision0 = 1'b0;
        decision1 = 1'b0;
        for (int state = 0; state < 8; state++) begin
            decision0 = decision0 | (best[state] & survivor_q[state][5]);
            decision1 = decision1 | (best[state] & survivor_q[state][4]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            td0 <= 1'b0;
            td1 <= 1'b0;
        end else begin
            td0 <= decision0;
            td1 <= decision1;
        end
    end

endmodule
