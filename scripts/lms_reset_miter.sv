// LMS unit against a copy whose reset differs, with every input shared and free.
module lms_reset_miter #(
    parameter int FIR_TAPS = 8
) (
    input logic                  clk,
    input logic                  rst_n,
    input logic                  reg_rst_n,
    input logic [5:0]            x0,
    input logic [5:0]            x1,
    input logic                  x_live,
    input logic                  x_replay_adapt,
    input logic [7:0]            y0,
    input logic [7:0]            y1,
    input logic                  fd0,
    input logic                  fd1,
    input logic                  adapt_live,
    input logic [19:0]           target,
    input logic                  lms_enable,
    input logic [2:0]            mu,
    input logic                  tap_write_toggle,
    input logic [3:0]            tap_write_index,
    input logic [15:0]           tap_write_data
);

    logic [FIR_TAPS*8-1:0]  taps_design;
    logic [FIR_TAPS*8-1:0]  taps_copy;
    logic [FIR_TAPS*16-1:0] accumulators_design;
    logic [FIR_TAPS*16-1:0] accumulators_copy;

    rdc_lms #(
        .FIR_TAPS (FIR_TAPS)
    ) u_design (
        .clk              (clk),
        .rst_n            (rst_n),
        .reg_rst_n        (reg_rst_n),
        .x0               (x0),
        .x1               (x1),
        .x_live           (x_live),
        .x_replay_adapt   (x_replay_adapt),
        .y0               (y0),
        .y1               (y1),
        .fd0              (fd0),
        .fd1              (fd1),
        .adapt_live       (adapt_live),
        .target           (target),
        .lms_enable       (lms_enable),
        .mu               (mu),
        .tap_write_toggle (tap_write_toggle),
        .tap_write_index  (tap_write_index),
        .tap_write_data   (tap_write_data),
        .taps             (taps_design),
        .tap_accumulators (accumulators_design)
    );

    rdc_lms_copy #(
        .FIR_TAPS (FIR_TAPS)
    ) u_copy (
        .clk              (clk),
        .rst_n            (rst_n),
        .reg_rst_n        (reg_rst_n),
        .x0               (x0),
        .x1               (x1),
        .x_live           (x_live),
        .x_replay_adapt   (x_replay_adapt),
        .y0               (y0),
        .y1               (y1),
        .fd0              (fd0),
        .fd1              (fd1),
        .adapt_live       (adapt_live),
        .target           (target),
        .lms_enable       (lms_enable),
        .mu               (mu),
        .tap_write_toggle (tap_write_toggle),
        .tap_write_index  (tap_write_index),
        .tap_write_data   (tap_write_data),
        .taps             (taps_copy),
        .tap_accumulators (accumulators_copy)
    );

    // POWER-UP
    // Both copies start from unknown flops, so the first edge applies both
    // resets, as at power-up. Later cycles leave both resets free.
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // OUTPUTS
    always_comb begin
        if (!started) begin
            assume (!rst_n && !reg_rst_n);
        end else begin
            assert (taps_design == taps_copy && accumulators_design == accumulators_copy);
        end
    end

endmodule
