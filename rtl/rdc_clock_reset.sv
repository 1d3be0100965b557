// Register clock divider gate and the synchronous reset trees of both clocks.
module rdc_clock_reset (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       axi_aresetn,
    input  logic       reg_clk_phase,
    input  logic       test_mode,
    output logic       reg_clk,
    output logic [6:0] core_rst_n,
    output logic       stream_rst_n,
    output logic       reg_rst_n,
    output logic       reg_rst_hold,
    output logic       core_rst_hold
);

    // REGISTER CLOCK
    // The phase flop is never reset, so the register clock keeps the phase
    // of the chip's divider through both resets.
    logic phase_q;

    always_ff @(posedge clk) begin
        phase_q <= reg_clk_phase;
    end

    rdc_clock_gate u_reg_clk_gate (
        .clk         (clk),
        .enable      (phase_q),
        .test_enable (test_mode),
        .gated_clk   (reg_clk)
    );

    // CORE RESET
    // The output stream is held from one edge ahead of the rest of the core
    // until the core releases. Its registers are then known before the first
    // edge at which the abort flop reads them after power-up, and a pair left
    // in the pipeline by a short reset cannot follow the abort.
    logic core_port_q;
    logic core_stage2_q;

    always_ff @(posedge clk) begin
        core_port_q <= rst_n;
        core_stage2_q <= core_port_q;
        stream_rst_n <= core_port_q & core_stage2_q;
        core_rst_n <= {7{core_stage2_q}};
    end

    // REGISTER RESET
    logic axi_port_q;
    logic axi_stage2_q;

    always_ff @(posedge reg_clk) begin
        axi_port_q <= axi_aresetn;
        axi_stage2_q <= axi_port_q;
        reg_rst_n <= axi_stage2_q;
    end

    // The hold flop takes the next values of the three stages, so it is high
    // exactly while any stage is low.
    always_ff @(posedge reg_clk) begin
        reg_rst_hold <= ~(axi_aresetn & axi_port_q & axi_stage2_q);
    end

    // CORE RESET SEEN BY THE REGISTERS
    // The AXI readies are held while the core is in reset. The hold flop runs
    // on the register clock and takes the pin and the next values of the core
    // stages, so a request accepted at a register edge always reaches a core
    // that is out of reset at the next core edge.
    always_ff @(posedge reg_clk) begin
        core_rst_hold <= ~(rst_n & core_port_q & core_stage2_q);
    end

endmodule
