// Capture of the ADC sample pair and the read gate at the input pins.
module rdc_sample_in (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [5:0] adc_sample0,
    input  logic [5:0] adc_sample1,
    input  logic       adc_read_gate,
    output logic [5:0] live_sample0,
    output logic [5:0] live_sample1,
    output logic       live_gate
);

    // EDGE 1
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live_sample0 <= '0;
            live_sample1 <= '0;
            live_gate <= 1'b0;
        end else begin
            live_sample0 <= adc_sample0;
            live_sample1 <= adc_sample1;
            live_gate <= adc_read_gate;
        end
    end

endmodule
