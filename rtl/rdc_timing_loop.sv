// Timing and gain loop that drives the PHY phase and gain codes.
module rdc_timing_loop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  y0,
    input  logic [7:0]  y1,
    input  logic        y_live,
    input  logic        td0,
    input  logic        td1,
    input  logic [19:0] target,
    input  logic [31:0] loop_acq,
    input  logic [31:0] loop_track,
    input  logic [31:0] loop_time,
    output logic [7:0]  phy_phase,
    output logic [5:0]  phy_gain,
    output logic [1:0]  loop_state,
    output logic        adapt_live
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] ZERO_PHASE = 2'd1;
    localparam logic [1:0] ACQUISITION = 2'd2;
    localparam logic [1:0] TRACKING = 2'd3;
    localparam int ALIGN = 5;
    localparam logic [13:0] GAIN_RESET = 14'd8192;

    // SAMPLE ALIGNMENT
    // The samples and their live flag wait for the decisions of edge 9.
    logic [7:0] y0_delay [ALIGN];
    logic [7:0] y1_delay [ALIGN];
    logic       live_delay [ALIGN];

    always_ff @(posedge clk) begin
        for (int i = 0; i < ALIGN; i++) begin
            if (!rst_n) begin
                y0_delay[i] <= '0;
                y1_delay[i] <= '0;
                live_delay[i] <= 1'b0;
            end else if (i == 0) begin
                y0_delay[i] <= y0;
                y1_delay[i] <= y1;
                live_delay[i] <= y_live;
            end else begin
                y0_delay[i] <= y0_delay[i-1];
                y1_delay[i] <= y1_delay[i-1];
                live_delay[i] <= live_delay[i-1];
            end
        end
    end

    // IDEAL SAMPLES
    // Bit k of decisions is b[n-k].
    function automatic logic signed [6:0] ideal(input logic [19:0] taps, input logic [4:0] decisions);
        logic signed [6:0] sum;
        logic signed [3:0] tap;
        sum = '0;
        for (int k = 0; k < 5; k++) begin
            tap = taps[4*k +: 4];
            if (decisions[k]) begin
                sum = sum + 7'(tap);
            end else begin
                sum = sum - 7'(tap);
            end
        end
        return sum;
    endfunction

    logic [4:0]        history_q;         // b[2c-1] in bit 0 to b[2c-5] in bit 4
    logic signed [7:0] sample_previous_q; // y[2c-1]
    logic signed [7:0] sample0;
    logic signed [7:0] sample1;
    logic signed [6:0] ideal_previous;
    logic signed [6:0] ideal0;
    logic signed [6:0] ideal1;

    assign sample0 = y0_delay[ALIGN-1];
    assign sample1 = y1_delay[ALIGN-1];
    assign ideal_previous = ideal(target, history_q);
    assign ideal0 = ideal(target, {history_q[3:0], td0});
    assign ideal1 = ideal(target, {history_q[2:0], td0, td1});

    // EDGE 10: PHASE AND GAIN ERROR TERMS
    logic signed [14:0] phase_error0;
    logic signed [14:0] phase_error1;
    logic signed [10:0] level_error0;
    logic signed [10:0] level_error1;
    logic signed [10:0] gain_error0;
    logic signed [10:0] gain_error1;
    logic signed [14:0] phase_error0_q;
    logic signed [14:0] phase_error1_q;
    logic signed [10:0] gain_error0_q;
    logic signed [10:0] gain_error1_q;
    logic               live10_q;

    always_comb begin
        phase_error0 = 15'(sample0) * 15'(ideal_previous) - 15'(sample_previous_q) * 15'(ideal0);
        phase_error1 = 15'(sample1) * 15'(ideal0) - 15'(sample0) * 15'(ideal1);
        level_error0 = 11'(sample0) - 16 * 11'(ideal0);
        level_error1 = 11'(sample1) - 16 * 11'(ideal1);
        if (ideal0 > 0) begin
            gain_error0 = level_error0;
        end else if (ideal0 < 0) begin
            gain_error0 = -level_error0;
        end else begin
            gain_error0 = '0;
        end
        if (ideal1 > 0) begin
            gain_error1 = level_error1;
        end else if (ideal1 < 0) begin
            gain_error1 = -level_error1;
        end else begin
            gain_error1 = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            history_q <= '0;
            sample_previous_q <= '0;
            phase_error0_q <= '0;
            phase_error1_q <= '0;
            gain_error0_q <= '0;
            gain_error1_q <= '0;
            live10_q <= 1'b0;
        end else begin
            history_q <= {history_q[2:0], td0, td1};
            sample_previous_q <= sample1;
            phase_error0_q <= phase_error0;
            phase_error1_q <= phase_error1;
            gain_error0_q <= gain_error0;
            gain_error1_q <= gain_error1;
            live10_q <= live_delay[ALIGN-1];
        end
    end

    // EDGE 11: LOOP STATE
    // The count starts at 0 with the first live pair and stops once
    // tracking is reached.
    logic [7:0]  zero_length;
    logic [16:0] acquisition_end;
    logic        live11_q;
    logic [16:0] count_q;
    logic        step_q;
    logic        rising;
    logic [16:0] count_next;
    logic [1:0]  state_next;
    logic        step_next;

    assign zero_length = loop_time[7:0];
    assign acquisition_end = 17'(zero_length) + 17'(loop_time[23:8]);
    assign rising = live10_q & !live11_q;

    always_comb begin
        if (!live10_q) begin
            count_next = count_q;
        end else if (rising) begin
            count_next = '0;
        end else if (count_q <= acquisition_end) begin
            count_next = count_q + 17'd1;
        end else begin
            count_next = count_q;
        end
        step_next = live10_q && (count_next == 17'(zero_length));
        if (!live10_q) begin
            state_next = IDLE;
        end else if (count_next <= 17'(zero_length)) begin
            state_next = ZERO_PHASE;
        end else if (count_next <= acquisition_end) begin
            state_next = ACQUISITION;
        end else begin
            state_next = TRACKING;
        end
    end

    // EDGE 11: ERROR SUMS, PROPORTIONAL TERM AND FREQUENCY
    // A rounded shift is the floor shift plus the bit below the cut, which
    // enters the subtraction as its carry.
    logic signed [15:0] phase_sum;
    logic signed [11:0] gain_sum;
    logic [3:0]         proportional_shift;
    logic [3:0]         integral_shift;
    logic [30:0]        proportional_scaled;
    logic [30:0]        integral_scaled;
    logic signed [25:0] frequency_wide;
    logic signed [19:0] frequency_next;
    logic [19:0]        proportional_next;
    logic signed [23:0] zero_sum_base;
    logic signed [23:0] zero_sum_next;
    logic               adapt_next;
    logic signed [11:0] gain_sum_q;
    logic [19:0]        proportional_q;
    logic signed [19:0] frequency_q;
    logic signed [23:0] zero_sum_q;

    always_comb begin
        phase_sum = 16'(phase_error0_q) + 16'(phase_error1_q);
        gain_sum = 12'(gain_error0_q) + 12'(gain_error1_q);
        if (state_next == TRACKING) begin
            proportional_shift = loop_track[3:0];
            integral_shift = loop_track[11:8];
        end else begin
            proportional_shift = loop_acq[3:0];
            integral_shift = loop_acq[11:8];
        end
        proportional_scaled = 31'(phase_sum) << proportional_shift;
        integral_scaled = 31'(phase_sum) << integral_shift;
        proportional_next = proportional_scaled[25:6] + 20'(proportional_scaled[5]);
        frequency_wide = 26'(frequency_q) - 26'($signed(integral_scaled[30:6])) - 26'(integral_scaled[5]);
        if (frequency_wide > 26'sd524287) begin
            frequency_next = 20'sd524287;
        end else if (frequency_wide < -26'sd524288) begin
            frequency_next = -20'sd524288;
        end else begin
            frequency_next = frequency_wide[19:0];
        end
        zero_sum_base = rising ? 24'sd0 : zero_sum_q;
        if (state_next == ZERO_PHASE && !step_next) begin
            zero_sum_next = zero_sum_base + 24'(phase_sum);
        end else begin
            zero_sum_next = zero_sum_base;
        end
        adapt_next = state_next == TRACKING;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live11_q <= 1'b0;
            count_q <= '0;
            loop_state <= IDLE;
            step_q <= 1'b0;
            adapt_live <= 1'b0;
            gain_sum_q <= '0;
            proportional_q <= '0;
            frequency_q <= '0;
            zero_sum_q <= '0;
        end else begin
            live11_q <= live10_q;
            count_q <= count_next;
            loop_state <= state_next;
            step_q <= step_next;
            adapt_live <= adapt_next;
            gain_sum_q <= gain_sum;
            proportional_q <= proportional_next;
            zero_sum_q <= zero_sum_next;
            if (state_next == ACQUISITION || state_next == TRACKING) begin
                frequency_q <= frequency_next;
            end
        end
    end

    // EDGE 12: PHASE AND GAIN ACCUMULATORS
    logic [3:0]         gain_shift;
    logic [3:0]         zero_shift;
    logic [26:0]        gain_scaled;
    logic [39:0]        zero_scaled;
    logic signed [22:0] gain_wide;
    logic [13:0]        gain_next;
    logic [19:0]        phase_loop_next;
    logic [19:0]        phase_step_next;
    logic [19:0]        phase_q;
    logic [13:0]        gain_q;

    always_comb begin
        if (loop_state == TRACKING) begin
            gain_shift = loop_track[19:16];
        end else begin
            gain_shift = loop_acq[19:16];
        end
        zero_shift = loop_acq[27:24];
        gain_scaled = 27'(gain_sum_q) << gain_shift;
        zero_scaled = 40'(zero_sum_q) << zero_shift;
        gain_wide = 23'({1'b0, gain_q}) - 23'($signed(gain_scaled[26:6])) - 23'(gain_scaled[5]);
        if (gain_wide < 0) begin
            gain_next = '0;
        end else if (gain_wide > 23'sd16383) begin
            gain_next = 14'd16383;
        end else begin
            gain_next = gain_wide[13:0];
        end
        phase_loop_next = phase_q - proportional_q - 20'(frequency_q);
        phase_step_next = phase_q - zero_scaled[25:6] - 20'(zero_scaled[5]);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_q <= '0;
            gain_q <= GAIN_RESET;
        end else if (loop_state == ACQUISITION || loop_state == TRACKING) begin
            phase_q <= phase_loop_next;
            gain_q <= gain_next;
        end else if (step_q) begin
            phase_q <= phase_step_next;
        end
    end

    assign phy_phase = phase_q[19:12];
    assign phy_gain = gain_q[13:8];

endmodule
