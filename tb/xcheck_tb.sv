`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLOCK_PERIOD = 1.111ns;
  localparam int RESET_EDGES = 12;       // core edges with both resets low
  localparam int RUN_EDGES = 60;
  localparam int RESET_STAGES = 3;       // a reset acts this many of its clock edges after the pin

  // PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk_phase = 1'b1;
  logic [5:0]  adc_sample0 = '0;
  logic [5:0]  adc_sample1 = '0;
  logic        adc_read_gate = 1'b0;
  logic        axi_aresetn = 1'b0;
  logic        axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bready = 1'b0;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_rready = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  logic [7:0]  phy_phase;
  logic [5:0]  phy_gain;
  logic        ldpc_valid;
  logic        ldpc_last;
  logic        ldpc_abort;
  logic [1:0]  ldpc_decision;
  logic [7:0]  ldpc_reliability;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [7:0]  scan_out;

  rdc dut (.*);

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  // CLOCK EDGES
  // The register clock rises at core edge k + 1 exactly when reg_clk_phase
  // was 1 at core edge k. The bench drives the phase like the chip's divider
  // and counts the register clock edges from it.
  int core_edge = 0;
  int reg_edge = 0;
  int first_reg_edge_core = 0;
  int reg_act_core_edge = 0;
  logic phase_at_last_edge = 1'b0;

  always @(posedge clk) begin
    core_edge = core_edge + 1;
    if (core_edge > 1 && phase_at_last_edge) begin
      reg_edge = reg_edge + 1;
      if (reg_edge == 1 + RESET_STAGES) begin
        reg_act_core_edge = core_edge;
      end
    end
    phase_at_last_edge = reg_clk_phase;
    reg_clk_phase <= ~reg_clk_phase;
    if (core_edge == RESET_EDGES) begin
      rst_n <= 1'b1;
      axi_aresetn <= 1'b1;
    end
  end

  // CHECKS
  // rst_n is low at core edge 1, so the core outputs are known from edge
  // 1 + 3. axi_aresetn is low at the first register clock edge, so the AXI
  // outputs are known from the third register clock edge after it.
  localparam int CORE_ACT_EDGE = 1 + RESET_STAGES;
  int failures = 0;
  int core_checks = 0;
  int reg_checks = 0;

  task automatic report_unknown(string name, string value, int edge_number);
    failures = failures + 1;
    if (failures <= 20) begin
      $error("%s is unknown (%s) after core edge %0d", name, value, edge_number);
    end
  endtask

  always @(negedge clk) begin
    if (core_edge >= CORE_ACT_EDGE) begin
      core_checks = core_checks + 1;
      if ($isunknown(ldpc_valid)) report_unknown("ldpc_valid", $sformatf("%b", ldpc_valid), core_edge);
      if ($isunknown(ldpc_last)) report_unknown("ldpc_last", $sformatf("%b", ldpc_last), core_edge);
      if ($isunknown(ldpc_abort)) report_unknown("ldpc_abort", $sformatf("%b", ldpc_abort), core_edge);
      if ($isunknown(phy_phase)) report_unknown("phy_phase", $sformatf("%b", phy_phase), core_edge);
      if ($isunknown(phy_gain)) report_unknown("phy_gain", $sformatf("%b", phy_gain), core_edge);
    end
    if (reg_act_core_edge != 0 && core_edge >= reg_act_core_edge) begin
      reg_checks = reg_checks + 1;
      if ($isunknown(axi_awready)) report_unknown("axi_awready", $sformatf("%b", axi_awready), core_edge);
      if ($isunknown(axi_wready)) report_unknown("axi_wready", $sformatf("%b", axi_wready), core_edge);
      if ($isunknown(axi_bvalid)) report_unknown("axi_bvalid", $sformatf("%b", axi_bvalid), core_edge);
      if ($isunknown(axi_arready)) report_unknown("axi_arready", $sformatf("%b", axi_arready), core_edge);
      if ($isunknown(axi_rvalid)) report_unknown("axi_rvalid", $sformatf("%b", axi_rvalid), core_edge);
    end
  end

  initial begin
    wait (core_edge == RUN_EDGES);
    @(negedge clk);
    $display("core outputs checked from core edge %0d in %0d cycles, AXI outputs from core edge %0d in %0d cycles",
             CORE_ACT_EDGE, core_checks, reg_act_core_edge, reg_checks);
    if (core_checks == 0 || reg_checks == 0) begin
      $error("the checks did not run");
      failures = failures + 1;
    end
    if (failures != 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
