// Detector front end of one hard-disk read channel.
module rdc #(
    parameter int FIR_TAPS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_clk_phase,
    input  logic [5:0]  adc_sample0,
    input  logic [5:0]  adc_sample1,
    input  logic        adc_read_gate,
    output logic [7:0]  phy_phase,
    output logic [5:0]  phy_gain,
    output logic        ldpc_valid,
    output logic        ldpc_last,
    output logic        ldpc_abort,
    output logic [1:0]  ldpc_decision,
    output logic [7:0]  ldpc_reliability,
    input  logic        axi_aresetn,
    input  logic        axi_awvalid,
    output logic        axi_awready,
    input  logic [11:0] axi_awaddr,
    input  logic        axi_wvalid,
    output logic        axi_wready,
    input  logic [31:0] axi_wdata,
    input  logic [3:0]  axi_wstrb,
    output logic        axi_bvalid,
    input  logic        axi_bready,
    output logic [1:0]  axi_bresp,
    input  logic        axi_arvalid,
    output logic        axi_arready,
    input  logic [11:0] axi_araddr,
    output logic        axi_rvalid,
    input  logic        axi_rready,
    output logic [31:0] axi_rdata,
    output logic [1:0]  axi_rresp,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // SCAN
    // The chains are stitched after placement, and the last flop of each
    // chain then drives its scan_out bit.
    assign scan_out = 8'd0;

    // CLOCKS AND RESETS
    logic       reg_clk;
    logic [6:0] core_rst_n;
    logic       stream_rst_n;
    logic       reg_rst_n;
    logic       reg_rst_hold;
    logic       core_rst_hold;

    rdc_clock_reset u_clock_reset (
        .clk           (clk),
        .rst_n         (rst_n),
        .axi_aresetn   (axi_aresetn),
        .reg_clk_phase (reg_clk_phase),
        .test_mode     (test_mode),
        .reg_clk       (reg_clk),
        .core_rst_n    (core_rst_n),
        .stream_rst_n  (stream_rst_n),
        .reg_rst_n     (reg_rst_n),
        .reg_rst_hold  (reg_rst_hold),
        .core_rst_hold (core_rst_hold)
    );

    // SAMPLE INPUT
    logic [5:0] live_sample0;
    logic [5:0] live_sample1;
    logic       live_gate;
    logic       gate_pin;
    logic       replaying;
    logic       replay_start;

    rdc_sample_in u_sample_in (
        .clk           (clk),
        .rst_n         (core_rst_n[0]),
        .adc_sample0   (adc_sample0),
        .adc_sample1   (adc_sample1),
        .adc_read_gate (adc_read_gate),
        .replaying     (replaying),
        .replay_start  (replay_start),
        .live_sample0  (live_sample0),
        .live_sample1  (live_sample1),
        .live_gate     (live_gate),
        .gate_pin      (gate_pin)
    );

    // RETRY BUFFER
    logic        record_enable;
    logic        replay_toggle;
    logic        status_clear_toggle;
    logic [1:0]  status_clear_mask;
    logic [5:0]  replay_sample0;
    logic [5:0]  replay_sample1;
    logic        replay_valid;
    logic        replay_adapt;
    logic        adapt_live;
    logic        recording;
    logic        buffer_full;
    logic        replay_refused;
    logic [11:0] buffer_words;
    logic [14:0] buffer_length;

    rdc_retry_buffer u_retry_buffer (
        .clk                 (clk),
        .rst_n               (core_rst_n[6]),
        .reg_rst_n           (reg_rst_n),
        .live_sample0        (live_sample0),
        .live_sample1        (live_sample1),
        .live_gate           (live_gate),
        .gate_pin            (gate_pin),
        .adapt_live          (adapt_live),
        .record_enable       (record_enable),
        .replay_toggle       (replay_toggle),
        .status_clear_toggle (status_clear_toggle),
        .status_clear_mask   (status_clear_mask),
        .replay_sample0      (replay_sample0),
        .replay_sample1      (replay_sample1),
        .replay_valid        (replay_valid),
        .replay_adapt        (replay_adapt),
        .replay_start        (replay_start),
        .recording           (recording),
        .replaying           (replaying),
        .full                (buffer_full),
        .refused             (replay_refused),
        .words               (buffer_words),
        .length              (buffer_length)
    );

    // FIR
    logic [FIR_TAPS*8-1:0] taps;
    logic [7:0]            y0;
    logic [7:0]            y1;
    logic                  y_live;
    logic                  y_replay;
    logic [5:0]            x0;
    logic [5:0]            x1;
    logic                  x_live;
    logic                  x_replay;
    logic                  x_replay_adapt;

    rdc_fir #(
        .FIR_TAPS (FIR_TAPS)
    ) u_fir (
        .clk            (clk),
        .rst_n          (core_rst_n[1]),
        .live_sample0   (live_sample0),
        .live_sample1   (live_sample1),
        .live_gate      (live_gate),
        .replay_sample0 (replay_sample0),
        .replay_sample1 (replay_sample1),
        .replay_valid   (replay_valid),
        .replay_adapt   (replay_adapt),
        .replay_active  (replaying),
        .taps           (taps),
        .y0             (y0),
        .y1             (y1),
        .y_live         (y_live),
        .y_replay       (y_replay),
        .x0             (x0),
        .x1             (x1),
        .x_live         (x_live),
        .x_replay       (x_replay),
        .x_replay_adapt (x_replay_adapt)
    );

    // TENTATIVE DETECTOR
    logic td0;
    logic td1;

    rdc_tentative_vd u_tentative_vd (
        .clk   (clk),
        .rst_n (core_rst_n[3]),
        .y0    (y0),
        .y1    (y1),
        .td0   (td0),
        .td1   (td1)
    );

    // TIMING AND GAIN LOOP
    logic [19:0] target;
    logic [31:0] loop_acq;
    logic [31:0] loop_track;
    logic [31:0] loop_time;
    logic [1:0]  loop_state;

    rdc_timing_loop u_timing_loop (
        .clk        (clk),
        .rst_n      (core_rst_n[4]),
        .y0         (y0),
        .y1         (y1),
        .y_live     (y_live),
        .td0        (td0),
        .td1        (td1),
        .target     (target),
        .loop_acq   (loop_acq),
        .loop_track (loop_track),
        .loop_time  (loop_time),
        .phy_phase  (phy_phase),
        .phy_gain   (phy_gain),
        .loop_state (loop_state),
        .adapt_live (adapt_live)
    );

    // FINAL DETECTOR
    logic       fd0;
    logic       fd1;
    logic [3:0] rel0;
    logic [3:0] rel1;
    logic       fd_live;
    logic       fd_replay;
    logic       fd_valid_next;

    rdc_final_vd u_final_vd (
        .clk           (clk),
        .rst_n         (core_rst_n[5]),
        .y0            (y0),
        .y1            (y1),
        .y_live        (y_live),
        .y_replay      (y_replay),
        .target        (target),
        .fd0           (fd0),
        .fd1           (fd1),
        .rel0          (rel0),
        .rel1          (rel1),
        .fd_live       (fd_live),
        .fd_replay     (fd_replay),
        .fd_valid_next (fd_valid_next)
    );

    // OUTPUT STREAM
    rdc_ldpc_out u_ldpc_out (
        .clk              (clk),
        .rst_n            (stream_rst_n),
        .fd0              (fd0),
        .fd1              (fd1),
        .rel0             (rel0),
        .rel1             (rel1),
        .fd_valid         (fd_live | fd_replay),
        .fd_valid_next    (fd_valid_next),
        .ldpc_valid       (ldpc_valid),
        .ldpc_last        (ldpc_last),
        .ldpc_abort       (ldpc_abort),
        .ldpc_decision    (ldpc_decision),
        .ldpc_reliability (ldpc_reliability)
    );

    // LMS
    logic                   lms_enable;
    logic [2:0]             mu;
    logic                   tap_write_toggle;
    logic [3:0]             tap_write_index;
    logic [15:0]            tap_write_data;
    logic [FIR_TAPS*16-1:0] tap_accumulators;

    rdc_lms #(
        .FIR_TAPS (FIR_TAPS)
    ) u_lms (
        .clk              (clk),
        .rst_n            (core_rst_n[2]),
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
        .taps             (taps),
        .tap_accumulators (tap_accumulators)
    );

    // REGISTERS
    rdc_regs #(
        .FIR_TAPS (FIR_TAPS)
    ) u_regs (
        .reg_clk             (reg_clk),
        .reg_rst_n           (reg_rst_n),
        .reg_rst_hold        (reg_rst_hold),
        .core_rst_hold       (core_rst_hold),
        .axi_awvalid         (axi_awvalid),
        .axi_awready         (axi_awready),
        .axi_awaddr          (axi_awaddr),
        .axi_wvalid          (axi_wvalid),
        .axi_wready          (axi_wready),
        .axi_wdata           (axi_wdata),
        .axi_wstrb           (axi_wstrb),
        .axi_bvalid          (axi_bvalid),
        .axi_bready          (axi_bready),
        .axi_bresp           (axi_bresp),
        .axi_arvalid         (axi_arvalid),
        .axi_arready         (axi_arready),
        .axi_araddr          (axi_araddr),
        .axi_rvalid          (axi_rvalid),
        .axi_rready          (axi_rready),
        .axi_rdata           (axi_rdata),
        .axi_rresp           (axi_rresp),
        .recording           (recording),
        .replaying           (replaying),
        .full                (buffer_full),
        .refused             (replay_refused),
        .words               (buffer_words),
        .length              (buffer_length),
        .phy_phase           (phy_phase),
        .phy_gain            (phy_gain),
        .loop_state          (loop_state),
        .tap_accumulators    (tap_accumulators),
        .record_enable       (record_enable),
        .lms_enable          (lms_enable),
        .replay_toggle       (replay_toggle),
        .status_clear_toggle (status_clear_toggle),
        .status_clear_mask   (status_clear_mask),
        .target              (target),
        .loop_acq            (loop_acq),
        .loop_track          (loop_track),
        .loop_time           (loop_time),
        .mu                  (mu),
        .tap_write_toggle    (tap_write_toggle),
        .tap_write_index     (tap_write_index),
        .tap_write_data      (tap_write_data)
    );

endmodule
