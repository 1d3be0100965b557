// Sign-sign LMS adaptation of the FIR taps against the final decisions.
module rdc_lms #(
    parameter int FIR_TAPS = 10
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   reg_rst_n,
    input  logic [5:0]             x0,
    input  logic [5:0]             x1,
    input  logic                   x_live,
    input  logic                   x_replay_adapt,
    input  logic [7:0]             y0,
    input  logic [7:0]             y1,
    input  logic                   fd0,
    input  logic                   fd1,
    input  logic                   adapt_live,
    input  logic [19:0]            target,
    input  logic                   lms_enable,
    input  logic [2:0]             mu,
    input  logic                   tap_write_toggle,
    input  logic [3:0]             tap_write_index,
    input  logic [15:0]            tap_write_data,
    output logic [FIR_TAPS*8-1:0]  taps,
    output logic [FIR_TAPS*16-1:0] tap_accumulators
);

    // The pair's live flag is already part of adapt_live, so x_live has no
    // use here.
    localparam int MAIN = FIR_TAPS / 2 - 1;
    localparam int SAMPLE_DELAY = 16;
    localparam int SIGN_DELAY = 18;
    localparam int ADAPT_DELAY = 9;
    localparam int SIGN_LINE = 2 * SIGN_DELAY + FIR_TAPS - 1;
    localparam logic [15:0] MAIN_DEFAULT = 16'h4000;

    // INPUT SIGNS
    // A sign is kept as a 2-bit signed value (1, 0 or -1). Entry i of the
    // line holds x[2c+35-i] for the pair c at the final decisions, so
    // x[2c-k] sits in entry 35 + k.
    function automatic logic signed [1:0] sign_of(input logic signed [7:0] value);
        if (value > 0) begin
            return 2'sd1;
        end else if (value < 0) begin
            return -2'sd1;
        end else begin
            return 2'sd0;
        end
    endfunction

    logic signed [1:0] sign_line [SIGN_LINE];
    logic              replay_delay [SIGN_DELAY];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < SIGN_LINE; i++) begin
                sign_line[i] <= '0;
            end
            for (int i = 0; i < SIGN_DELAY; i++) begin
                replay_delay[i] <= 1'b0;
            end
        end else begin
            sign_line[0] <= sign_of(8'(signed'(x1)));
            sign_line[1] <= sign_of(8'(signed'(x0)));
            for (int i = 2; i < SIGN_LINE; i++) begin
                sign_line[i] <= sign_line[i-2];
            end
            replay_delay[0] <= x_replay_adapt;
            for (int i = 1; i < SIGN_DELAY; i++) begin
                replay_delay[i] <= replay_delay[i-1];
            end
        end
    end

    // SAMPLE AND FLAG ALIGNMENT
    logic [7:0] y0_delay [SAMPLE_DELAY];
    logic [7:0] y1_delay [SAMPLE_DELAY];
    logic       adapt_delay [ADAPT_DELAY];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < SAMPLE_DELAY; i++) begin
                y0_delay[i] <= '0;
                y1_delay[i] <= '0;
            end
            for (int i = 0; i < ADAPT_DELAY; i++) begin
                adapt_delay[i] <= 1'b0;
            end
        end else begin
            y0_delay[0] <= y0;
            y1_delay[0] <= y1;
            for (int i = 1; i < SAMPLE_DELAY; i++) begin
                y0_delay[i] <= y0_delay[i-1];
                y1_delay[i] <= y1_delay[i-1];
            end
            adapt_delay[0] <= adapt_live;
            for (int i = 1; i < ADAPT_DELAY; i++) begin
                adapt_delay[i] <= adapt_delay[i-1];
            end
        end
    end

    // IDEAL SAMPLES OF THE FINAL DECISIONS
    // Bit k of decisions is b[n-k].
    function automatic logic signed [6:0] ideal(input logic [19:0] taps_of_target, input logic [4:0] decisions);
        logic signed [6:0] sum;
        logic signed [3:0] tap;
        sum = '0;
        for (int k = 0; k < 5; k++) begin
            tap = taps_of_target[4*k +: 4];
            if (decisions[k]) begin
                sum = sum + 7'(tap);
            end else begin
                sum = sum - 7'(tap);
            end
        end
        return sum;
    endfunction

    logic [3:0]         history_q;  // bF[2c-1] in bit 0 to bF[2c-4] in bit 3
    logic signed [6:0]  ideal0;
    logic signed [6:0]  ideal1;
    logic signed [10:0] error0;
    logic signed [10:0] error1;
    logic signed [1:0]  error_sign0;
    logic signed [1:0]  error_sign1;

    always_comb begin
        ideal0 = ideal(target, {history_q, fd0});
        ideal1 = ideal(target, {history_q[2:0], fd0, fd1});
        error0 = 11'(signed'(y0_delay[SAMPLE_DELAY-1])) - 16 * 11'(ideal0);
        error1 = 11'(signed'(y1_delay[SAMPLE_DELAY-1])) - 16 * 11'(ideal1);
        if (error0 > 0) begin
            error_sign0 = 2'sd1;
        end else if (error0 < 0) begin
            error_sign0 = -2'sd1;
        end else begin
            error_sign0 = 2'sd0;
        end
        if (error1 > 0) begin
            error_sign1 = 2'sd1;
        end else if (error1 < 0) begin
            error_sign1 = -2'sd1;
        end else begin
            error_sign1 = 2'sd0;
        end
    end

    // EDGE 21: UPDATE DIRECTIONS
    // The taps beside the main one share one direction, so that their
    // difference stays as programmed.
    logic signed [2:0] direction [FIR_TAPS];
    logic signed [3:0] direction_next [FIR_TAPS];
    logic signed [3:0] direction_q [FIR_TAPS];
    logic              adapt_q;

    always_comb begin
        for (int k = 0; k < FIR_TAPS; k++) begin
            direction[k] = 3'(error_sign0 * sign_line[35+k]) + 3'(error_sign1 * sign_line[34+k]);
        end
        for (int k = 0; k < FIR_TAPS; k++) begin
            direction_next[k] = 4'(direction[k]);
        end
        direction_next[MAIN-1] = 4'(direction[MAIN-1]) + 4'(direction[MAIN+1]);
        direction_next[MAIN+1] = 4'(direction[MAIN-1]) + 4'(direction[MAIN+1]);
        direction_next[MAIN] = '0;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            history_q <= '0;
            adapt_q <= 1'b0;
            for (int k = 0; k < FIR_TAPS; k++) begin
                direction_q[k] <= '0;
            end
        end else begin
            history_q <= {history_q[1:0], fd0, fd1};
            adapt_q <= adapt_delay[ADAPT_DELAY-1] | replay_delay[SIGN_DELAY-1];
            for (int k = 0; k < FIR_TAPS; k++) begin
                if (k != MAIN && k != MAIN + 1) begin
                    direction_q[k] <= direction_next[k];
                end
            end
        end
    end

    // TAP WRITE DETECTION
    // The toggle and its payload come from the register clock, whose edges
    // are core edges, and a change acts at the second core edge.
    logic toggle_seen_q;
    logic toggle_previous_q;
    logic write_now;

    always_ff @(posedge clk) begin
        if (!reg_rst_n) begin
            toggle_seen_q <= 1'b0;
            toggle_previous_q <= 1'b0;
        end else begin
            toggle_seen_q <= tap_write_toggle;
            toggle_previous_q <= toggle_seen_q;
        end
    end

    assign write_now = toggle_seen_q ^ toggle_previous_q;

    // EDGE 22: ACCUMULATORS
    // An update pending at a core reset is dropped with the rest of the
    // pipeline.
    logic               update;
    logic signed [15:0] accumulator_q [FIR_TAPS];
    logic signed [16:0] accumulator_wide [FIR_TAPS];
    logic signed [15:0] accumulator_next [FIR_TAPS];

    assign update = rst_n & lms_enable & adapt_q;

    always_comb begin
        for (int k = 0; k < FIR_TAPS; k++) begin
            logic signed [3:0] stored;
            if (k == MAIN) begin
                stored = '0;
            end else if (k == MAIN + 1) begin
                stored = direction_q[MAIN-1];
            end else begin
                stored = direction_q[k];
            end
            accumulator_wide[k] = 17'(accumulator_q[k]) - (17'(stored) <<< mu);
            if (accumulator_wide[k] > 17'sd32767) begin
                accumulator_next[k] = 16'sh7fff;
            end else if (accumulator_wide[k] < -17'sd32768) begin
                accumulator_next[k] = 16'sh8000;
            end else begin
                accumulator_next[k] = accumulator_wide[k][15:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < FIR_TAPS; k++) begin
            if (!reg_rst_n) begin
                accumulator_q[k] <= (k == MAIN) ? MAIN_DEFAULT : 16'h0000;
            end else if (write_now && tap_write_index == 4'(k)) begin
                accumulator_q[k] <= tap_write_data;
            end else if (update && k != MAIN) begin
                accumulator_q[k] <= accumulator_next[k];
            end
        end
    end

    // TAP OUTPUTS
    always_comb begin
        for (int k = 0; k < FIR_TAPS; k++) begin
            taps[8*k +: 8] = accumulator_q[k][15:8];
            tap_accumulators[16*k +: 16] = accumulator_q[k];
        end
    end

endmodule
