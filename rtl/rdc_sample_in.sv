// Capture of the ADC sample pair and the read gate at the input pins.
module rdc_sample_in (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [5:0] adc_sample0,
    input  logic [5:0] adc_sample1,
    input  logic       adc_read_gate,
    input  logic       replaying,
    input  logic       replay_start,
    output logic [5:0] live_sample0,
    output logic [5:0] live_sample1,
    output logic       live_gate,
    output logic       gate_pin
);

    // EDGE 1
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live_sample0 <= '0;
            live_sample1 <= '0;
        end else begin
            live_sample0 <= adc_sample0;
            live_sample1 <= adc_sample1;
        end
    end

    // GATE QUALIFICATION
    // The pin copy is not reset, so that a gate already open when the core
    // reset ends is seen as open and is ignored until it falls. A gate that
    // rises while a replay runs or starts is ignored in the same way.
    always_ff @(posedge clk) begin
        gate_pin <= adc_read_gate;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live_gate <= 1'b0;
        end else begin
            live_gate <= adc_read_gate & (live_gate | (~gate_pin & ~replaying & ~replay_start));
        end
    end

endmodule
