// Squared errors of one sample against the 32 ideal levels of the final detector.
module rdc_final_step_metrics (
    input  logic [7:0] sample,
    input  logic [15:0][6:0] level,  // target sum of pattern {1, q}, one unit is 16 LSB
    output logic [31:0][9:0] metric  // index is the pattern {b, s}
);

    // ERROR TABLE
    // Every ideal is a multiple of 16, so the error is 16 * coarse plus the
    // low four sample bits. For coarse in -4..3 the error lies in -64..63 and
    // its metric depends on the sample alone, so eight metrics are formed
    // once here and shared by all patterns. Outside that range the error
    // clips to 63 in magnitude.
    localparam logic [9:0] CLIPPED = 10'd992;

    logic [7:0][9:0] fine_metric;  // index is coarse[2:0]

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            logic signed [6:0] error;
            logic [6:0] magnitude;
            logic [13:0] square;
            error = {index[2:0], sample[3:0]};
            if (error[6]) begin
                magnitude = -error;
            end else begin
                magnitude = error;
            end
            if (magnitude > 7'd63) begin
                magnitude = 7'd63;
            end
            square = {7'd0, magnitude} * {7'd0, magnitude};
            fine_metric[index] = square[11:2];
        end
    end

    // PATTERNS
    // The pattern {1, q} has the ideal 16 * level[q], and the pattern {0, q}
    // has -16 * level[~q].
    logic signed [6:0] sample_high;

    assign sample_high = {{3{sample[7]}}, sample[7:4]};

    always_comb begin
        for (int pattern = 0; pattern < 32; pattern++) begin
            logic [6:0] coarse;
            if (pattern >= 16) begin
                coarse = sample_high - level[pattern % 16];
            end else begin
                coarse = sample_high + level[15 - pattern];
            end
            if (coarse[6:2] == 5'b00000 || coarse[6:2] == 5'b11111) begin
                metric[pattern] = fine_metric[coarse[2:0]];
            end else begin
                metric[pattern] = CLIPPED;
            end
        end
    end

endmodule
