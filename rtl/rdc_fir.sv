// Two-phase FIR equalizer with rounding and saturation to 8 bits.
module rdc_fir #(
    parameter int FIR_TAPS = 10
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [5:0]            live_sample0,
    input  logic [5:0]            live_sample1,
    input  logic                  live_gate,
    input  logic [5:0]            replay_sample0,
    input  logic [5:0]            replay_sample1,
    input  logic                  replay_valid,
    input  logic                  replay_adapt,
    input  logic                  replay_active,
    input  logic [FIR_TAPS*8-1:0] taps,
    output logic [7:0]            y0,
    output logic [7:0]            y1,
    output logic                  y_live,
    output logic                  y_replay,
    output logic [5:0]            x0,
    output logic [5:0]            x1,
    output logic                  x_live,
    output logic                  x_replay,
    output logic                  x_replay_adapt
);

    // Products are below 2**12 in magnitude, so a sum of n of them fits in
    // 13 + clog2(n + 1) bits, rounding constant included.
    localparam int GROUP_SIZE = 5;
    localparam int GROUPS = (FIR_TAPS + GROUP_SIZE - 1) / GROUP_SIZE;
    localparam int OLDER = FIR_TAPS - 3;
    localparam int PRODUCT_WIDTH = 14;
    localparam int PARTIAL_WIDTH = 13 + $clog2(GROUP_SIZE + 1);
    localparam int SUM_WIDTH = 13 + $clog2(FIR_TAPS + 1);
    localparam int SHIFTED_WIDTH = SUM_WIDTH - 4;

    // INPUT SELECT
    logic [5:0] select_sample0;
    logic [5:0] select_sample1;
    logic       select_live;
    logic       select_replay;

    assign select_sample0 = replay_active ? replay_sample0 : live_sample0;
    assign select_sample1 = replay_active ? replay_sample1 : live_sample1;
    assign select_live = live_gate & ~replay_active;
    assign select_replay = replay_valid & replay_active;

    // SAMPLE WINDOW
    // Entry i holds x[2c+1-i] for the pair c being selected.
    logic [5:0] older_q [OLDER];
    logic signed [5:0] window [FIR_TAPS+1];

    always_comb begin
        window[0] = select_sample1;
        window[1] = select_sample0;
        window[2] = x1;
        window[3] = x0;
        for (int i = 4; i <= FIR_TAPS; i++) begin
            window[i] = older_q[i-4];
        end
    end

    // EDGE 2: DELAY LINE AND TAP PRODUCTS
    logic signed [PRODUCT_WIDTH-1:0] product0_q [FIR_TAPS];
    logic signed [PRODUCT_WIDTH-1:0] product1_q [FIR_TAPS];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            x0 <= '0;
            x1 <= '0;
            x_live <= 1'b0;
            x_replay <= 1'b0;
            x_replay_adapt <= 1'b0;
            for (int j = 0; j < OLDER; j++) begin
                older_q[j] <= '0;
            end
            for (int k = 0; k < FIR_TAPS; k++) begin
                product0_q[k] <= '0;
                product1_q[k] <= '0;
            end
        end else begin
            x0 <= select_sample0;
            x1 <= select_sample1;
            x_live <= select_live;
            x_replay <= select_replay;
            x_replay_adapt <= select_replay & replay_adapt;
            older_q[0] <= x1;
            older_q[1] <= x0;
            for (int j = 2; j < OLDER; j++) begin
                older_q[j] <= older_q[j-2];
            end
            for (int k = 0; k < FIR_TAPS; k++) begin
                product0_q[k] <= $signed(taps[8*k +: 8]) * window[k+1];
                product1_q[k] <= $signed(taps[8*k +: 8]) * window[k];
            end
        end
    end

    // EDGE 3: PARTIAL SUMS
    // The rounding constant of the final shift enters the first group here.
    logic signed [PARTIAL_WIDTH-1:0] partial0_next [GROUPS];
    logic signed [PARTIAL_WIDTH-1:0] partial1_next [GROUPS];
    logic signed [PARTIAL_WIDTH-1:0] partial0_q [GROUPS];
    logic signed [PARTIAL_WIDTH-1:0] partial1_q [GROUPS];
    logic                            live_q;
    logic                            replay_q;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            partial0_next[g] = '0;
            partial1_next[g] = '0;
        end
        partial0_next[0] = PARTIAL_WIDTH'(8);
        partial1_next[0] = PARTIAL_WIDTH'(8);
        for (int k = 0; k < FIR_TAPS; k++) begin
            partial0_next[k/GROUP_SIZE] = partial0_next[k/GROUP_SIZE] + PARTIAL_WIDTH'(product0_q[k]);
            partial1_next[k/GROUP_SIZE] = partial1_next[k/GROUP_SIZE] + PARTIAL_WIDTH'(product1_q[k]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live_q <= 1'b0;
            replay_q <= 1'b0;
            for (int g = 0; g < GROUPS; g++) begin
                partial0_q[g] <= '0;
                partial1_q[g] <= '0;
            end
        end else begin
            live_q <= x_live;
            replay_q <= x_replay;
            for (int g = 0; g < GROUPS; g++) begin
                partial0_q[g] <= partial0_next[g];
                partial1_q[g] <= partial1_next[g];
            end
        end
    end

    // EDGE 4: FINAL SUM, SHIFT AND SATURATION
    logic signed [SUM_WIDTH-1:0]     sum0;
    logic signed [SUM_WIDTH-1:0]     sum1;
    logic signed [SHIFTED_WIDTH-1:0] shifted0;
    logic signed [SHIFTED_WIDTH-1:0] shifted1;
    logic [7:0]                      saturated0;
    logic [7:0]                      saturated1;

    always_comb begin
        sum0 = '0;
        sum1 = '0;
        for (int g = 0; g < GROUPS; g++) begin
            sum0 = sum0 + SUM_WIDTH'(partial0_q[g]);
            sum1 = sum1 + SUM_WIDTH'(partial1_q[g]);
        end
        shifted0 = SHIFTED_WIDTH'(sum0 >>> 4);
        shifted1 = SHIFTED_WIDTH'(sum1 >>> 4);
        if (shifted0 > 127) begin
            saturated0 = 8'sd127;
        end else if (shifted0 < -128) begin
            saturated0 = -8'sd128;
        end else begin
            saturated0 = shifted0[7:0];
        end
        if (shifted1 > 127) begin
            saturated1 = 8'sd127;
        end else if (shifted1 < -128) begin
            saturated1 = -8'sd128;
        end else begin
            saturated1 = shifted1[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            y0 <= '0;
            y1 <= '0;
            y_live <= 1'b0;
            y_replay <= 1'b0;
        end else begin
            y0 <= saturated0;
            y1 <= saturated1;
            y_live <= live_q;
            y_replay <= replay_q;
        end
    end

endmodule
