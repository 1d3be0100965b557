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

    // Pair counts of the zero-phase start after the window: load, last
    // iteration, difference, frequency preset, step and end of the coast.
    localparam logic [4:0] STAGE_LOAD = 5'd0;
    localparam logic [4:0] STAGE_LAST_ITERATION = 5'd12;
    localparam logic [4:0] STAGE_DIFFERENCE = 5'd13;
    localparam logic [4:0] STAGE_FREQUENCY = 5'd14;
    localparam logic [4:0] STAGE_STEP = 5'd15;
    localparam int SKIP = 4;
    localparam int START_EXTRA = 36;

    // CORDIC ARCTANGENTS
    // atan(2**-i) in units of P, where 2**20 is one bit
    function automatic logic [19:0] arctangent_of(input logic [3:0] index);
        case (index)
            4'd0: return 20'd524288;
            4'd1: return 20'd309505;
            4'd2: return 20'd163534;
            4'd3: return 20'd83012;
            4'd4: return 20'd41667;
            4'd5: return 20'd20854;
            4'd6: return 20'd10430;
            4'd7: return 20'd5215;
            4'd8: return 20'd2608;
            4'd9: return 20'd1304;
            4'd10: return 20'd652;
            4'd11: return 20'd326;
            default: return 20'd0;
        endcase
    endfunction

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

    logic [4:0]        history_q; // b[2c-1] in bit 0 to b[2c-5] in bit 4
    logic signed [7:0] sample0;
    logic signed [7:0] sample1;
    logic signed [7:0] sample0_q; // y[2c] of the pair at edge 11
    logic signed [7:0] sample1_q; // y[2c+1] at edge 11, y[2c-1] at edge 10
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
        phase_error0 = 15'(sample1_q) * 15'(ideal0) - 15'(sample0) * 15'(ideal_previous);
        phase_error1 = 15'(sample0) * 15'(ideal1) - 15'(sample1) * 15'(ideal0);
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
            sample0_q <= '0;
            sample1_q <= '0;
            phase_error0_q <= '0;
            phase_error1_q <= '0;
            gain_error0_q <= '0;
            gain_error1_q <= '0;
            live10_q <= 1'b0;
        end else begin
            history_q <= {history_q[2:0], td0, td1};
            sample0_q <= sample0;
            sample1_q <= sample1;
            phase_error0_q <= phase_error0;
            phase_error1_q <= phase_error1;
            gain_error0_q <= gain_error0;
            gain_error1_q <= gain_error1;
            live10_q <= live_delay[ALIGN-1];
        end
    end

    // EDGE 11: WINDOW SIZE
    // The window is the highest power of two in Z, and Z below 2 turns the
    // zero-phase start off.
    logic [7:0]  zero_field;
    logic        zero_enable;
    logic [2:0]  half_shift;
    logic [7:0]  window;
    logic [16:0] zero_length;
    logic [16:0] acquisition_end;

    assign zero_field = loop_time[7:0];
    assign zero_enable = zero_field[7:1] != 7'd0;

    always_comb begin
        half_shift = 3'd0;
        for (int k = 2; k < 8; k++) begin
            if (zero_field[k]) begin
                half_shift = 3'(k - 1);
            end
        end
    end

    assign window = 8'd2 << half_shift;
    assign zero_length = zero_enable ? 17'(window) + 17'(START_EXTRA) : 17'd0;
    assign acquisition_end = zero_length + 17'(loop_time[23:8]);

    // EDGE 11: LOOP STATE
    // The count of a pair is count_q, which restarts at 0 after a pair
    // without the live flag and stops once tracking is reached.
    logic [16:0] count_q;
    logic [16:0] count_next;
    logic [16:0] count_tail;
    logic        after_window;
    logic        in_window;
    logic [4:0]  stage;
    logic [1:0]  state_next;
    logic        advance_next;
    logic        advance_q;

    assign count_tail = count_q - (17'(window) + 17'(SKIP));
    assign after_window = count_q >= 17'(window) + 17'(SKIP);
    assign in_window = (count_q >= 17'(SKIP)) & !after_window;
    assign stage = count_tail[4:0];

    always_comb begin
        if (!live10_q) begin
            count_next = '0;
        end else if (count_q >= acquisition_end) begin
            count_next = acquisition_end;
        end else begin
            count_next = count_q + 17'd1;
        end
        if (!live10_q) begin
            state_next = IDLE;
        end else if (count_q < zero_length) begin
            state_next = ZERO_PHASE;
        end else if (count_q < acquisition_end) begin
            state_next = ACQUISITION;
        end else begin
            state_next = TRACKING;
        end
        if (state_next == ZERO_PHASE) begin
            advance_next = after_window & (stage >= STAGE_STEP);
        end else begin
            advance_next = state_next != IDLE;
        end
    end

    // EDGE 11: ZERO-PHASE SUMS
    // Each half sums (-1)**t * y over its pairs, and its first pair loads.
    logic               half_index;
    logic               half_first;
    logic [6:0]         half_mask;
    logic [16:0]        window_offset;
    logic signed [15:0] in_phase_term;
    logic signed [15:0] quadrature_term;
    logic signed [15:0] in_phase_sum_q [2];
    logic signed [15:0] quadrature_sum_q [2];
    logic signed [15:0] in_phase_base;
    logic signed [15:0] quadrature_base;

    assign window_offset = count_q - 17'(SKIP);
    assign half_mask = 7'((8'd1 << half_shift) - 8'd1);
    assign half_index = (window_offset[7:0] & (8'd1 << half_shift)) != 8'd0;
    assign half_first = (window_offset[6:0] & half_mask) == 7'd0;

    always_comb begin
        if (window_offset[0]) begin
            in_phase_term = -16'(sample0_q);
            quadrature_term = -16'(sample1_q);
        end else begin
            in_phase_term = 16'(sample0_q);
            quadrature_term = 16'(sample1_q);
        end
        if (half_first) begin
            in_phase_base = '0;
            quadrature_base = '0;
        end else begin
            in_phase_base = in_phase_sum_q[half_index];
            quadrature_base = quadrature_sum_q[half_index];
        end
    end

    logic zero_active;

    assign zero_active = state_next == ZERO_PHASE;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int h = 0; h < 2; h++) begin
                in_phase_sum_q[h] <= '0;
                quadrature_sum_q[h] <= '0;
            end
        end else if (zero_active & in_window) begin
            in_phase_sum_q[half_index] <= in_phase_base + in_phase_term;
            quadrature_sum_q[half_index] <= quadrature_base + quadrature_term;
        end
    end

    // EDGE 11: CORDIC
    // One vectoring step a cycle for both halves. The load turns each vector
    // by whole quarter turns into the first quadrant, which moves its angle
    // by whole bits only, so the turn is not recorded.
    logic               cordic_load;
    logic               cordic_step;
    logic [3:0]         cordic_index_q;
    logic signed [19:0] cordic_x_q [2];
    logic signed [19:0] cordic_y_q [2];
    logic [19:0]        cordic_z_q [2];
    logic signed [19:0] load_x [2];
    logic signed [19:0] load_y [2];
    logic signed [19:0] rotated_x [2];
    logic signed [19:0] rotated_y [2];
    logic signed [19:0] shifted_x [2];
    logic signed [19:0] shifted_y [2];
    logic signed [19:0] step_x [2];
    logic signed [19:0] step_y [2];
    logic [19:0]        step_z [2];
    logic [19:0]        arctangent;

    assign cordic_load = zero_active & after_window & (stage == STAGE_LOAD);
    assign cordic_step = zero_active & after_window & (stage != STAGE_LOAD) & (stage <= STAGE_LAST_ITERATION);
    assign arctangent = arctangent_of(cordic_index_q);

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            load_x[h] = 20'(in_phase_sum_q[h]) <<< 4;
            load_y[h] = -(20'(quadrature_sum_q[h]) <<< 4);
            if (load_x[h] < 0 && load_y[h] >= 0) begin
                rotated_x[h] = load_y[h];
                rotated_y[h] = -load_x[h];
            end else if (load_x[h] < 0) begin
                rotated_x[h] = -load_x[h];
                rotated_y[h] = -load_y[h];
            end else if (load_y[h] < 0) begin
                rotated_x[h] = -load_y[h];
                rotated_y[h] = load_x[h];
            end else begin
                rotated_x[h] = load_x[h];
                rotated_y[h] = load_y[h];
            end
            shifted_x[h] = cordic_x_q[h] >>> cordic_index_q;
            shifted_y[h] = cordic_y_q[h] >>> cordic_index_q;
            if (cordic_y_q[h] >= 0) begin
                step_x[h] = cordic_x_q[h] + shifted_y[h];
                step_y[h] = cordic_y_q[h] - shifted_x[h];
                step_z[h] = cordic_z_q[h] + arctangent;
            end else begin
                step_x[h] = cordic_x_q[h] - shifted_y[h];
                step_y[h] = cordic_y_q[h] + shifted_x[h];
                step_z[h] = cordic_z_q[h] - arctangent;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cordic_index_q <= '0;
            for (int h = 0; h < 2; h++) begin
                cordic_x_q[h] <= '0;
                cordic_y_q[h] <= '0;
                cordic_z_q[h] <= '0;
            end
        end else if (cordic_load) begin
            cordic_index_q <= '0;
            for (int h = 0; h < 2; h++) begin
                cordic_x_q[h] <= rotated_x[h];
                cordic_y_q[h] <= rotated_y[h];
                cordic_z_q[h] <= '0;
            end
        end else if (cordic_step) begin
            cordic_index_q <= cordic_index_q + 4'd1;
            for (int h = 0; h < 2; h++) begin
                cordic_x_q[h] <= step_x[h];
                cordic_y_q[h] <= step_y[h];
                cordic_z_q[h] <= step_z[h];
            end
        end
    end

    // EDGE 11: FREQUENCY PRESET AND STEP
    // D is the drift over one half, F = D / H the drift per pair, and the
    // step carries the second half's angle forward by D / 2 + 31 * F.
    logic               take_difference;
    logic               take_frequency;
    logic               take_step;
    logic signed [19:0] difference_q;
    logic [19:0]        angle_q;
    logic signed [19:0] difference_half;
    logic signed [20:0] difference_rounded;
    logic signed [19:0] frequency_preset;
    logic [19:0]        step_total;
    logic signed [19:0] frequency_q;

    assign take_difference = zero_active & after_window & (stage == STAGE_DIFFERENCE);
    assign take_frequency = zero_active & after_window & (stage == STAGE_FREQUENCY);
    assign take_step = zero_active & after_window & (stage == STAGE_STEP);

    always_comb begin
        difference_half = 20'((21'(difference_q) + 21'sd1) >>> 1);
        if (half_shift == 3'd0) begin
            difference_rounded = 21'(difference_q);
        end else begin
            difference_rounded = (21'(difference_q) + (21'sd1 <<< (half_shift - 3'd1))) >>> half_shift;
        end
        frequency_preset = difference_rounded[19:0];
        step_total = angle_q + (20'(frequency_q) << 5) - 20'(frequency_q);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            difference_q <= '0;
            angle_q <= '0;
        end else if (take_difference) begin
            difference_q <= cordic_z_q[1] - cordic_z_q[0];
            angle_q <= cordic_z_q[1];
        end else if (take_frequency) begin
            angle_q <= angle_q + 20'(difference_half);
        end
    end

    // EDGE 11: ERROR SUMS, PROPORTIONAL TERM AND FREQUENCY
    // A rounded shift is the floor shift plus the bit below the cut.
    logic signed [15:0] phase_sum;
    logic signed [11:0] gain_sum;
    logic [3:0]         proportional_shift;
    logic [3:0]         integral_shift;
    logic [30:0]        proportional_scaled;
    logic [30:0]        integral_scaled;
    logic signed [25:0] frequency_wide;
    logic signed [19:0] frequency_next;
    logic [19:0]        proportional_next;
    logic               loop_active;
    logic signed [11:0] gain_sum_q;
    logic [19:0]        proportional_q;

    assign loop_active = state_next == ACQUISITION || state_next == TRACKING;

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
        frequency_wide = 26'(frequency_q) + 26'($signed(integral_scaled[30:6])) + 26'(integral_scaled[5]);
        if (frequency_wide > 26'sd524287) begin
            frequency_next = 20'sd524287;
        end else if (frequency_wide < -26'sd524288) begin
            frequency_next = -20'sd524288;
        end else begin
            frequency_next = frequency_wide[19:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_q <= '0;
            loop_state <= IDLE;
            advance_q <= 1'b0;
            adapt_live <= 1'b0;
            gain_sum_q <= '0;
            proportional_q <= '0;
            frequency_q <= '0;
        end else begin
            count_q <= count_next;
            loop_state <= state_next;
            advance_q <= advance_next;
            adapt_live <= state_next == TRACKING;
            gain_sum_q <= gain_sum;
            if (loop_active) begin
                proportional_q <= proportional_next;
                frequency_q <= frequency_next;
            end else if (take_frequency) begin
                frequency_q <= frequency_preset;
            end else if (take_step) begin
                proportional_q <= step_total;
            end else if (advance_next) begin
                proportional_q <= '0;
            end
        end
    end

    // EDGE 12: PHASE AND GAIN ACCUMULATORS
    // The phase moves from the step on, the gain only in acquisition and
    // tracking.
    logic [3:0]         gain_shift;
    logic [26:0]        gain_scaled;
    logic signed [22:0] gain_wide;
    logic [13:0]        gain_next;
    logic [19:0]        phase_q;
    logic [13:0]        gain_q;

    always_comb begin
        if (loop_state == TRACKING) begin
            gain_shift = loop_track[19:16];
        end else begin
            gain_shift = loop_acq[19:16];
        end
        gain_scaled = 27'(gain_sum_q) << gain_shift;
        gain_wide = 23'({1'b0, gain_q}) - 23'($signed(gain_scaled[26:6])) - 23'(gain_scaled[5]);
        if (gain_wide < 0) begin
            gain_next = '0;
        end else if (gain_wide > 23'sd16383) begin
            gain_next = 14'd16383;
        end else begin
            gain_next = gain_wide[13:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_q <= '0;
            gain_q <= GAIN_RESET;
        end else begin
            if (advance_q) begin
                phase_q <= phase_q - proportional_q - 20'(frequency_q);
            end
            if (loop_state == ACQUISITION || loop_state == TRACKING) begin
                gain_q <= gain_next;
            end
        end
    end

    assign phy_phase = phase_q[19:12];
    assign phy_gain = gain_q[13:8];

endmodule
