`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int EXTRA_CYCLES = 200;
  localparam int SHIFT_CYCLES = 2 * LONGEST_DELAY + EXTRA_CYCLES;

  // PINS
  logic        clk = 1'b1;
  logic        rst_n = 1'b0;
  logic        reg_clk_phase = 1'b0;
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
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;

  wire [7:0]  phy_phase;
  wire [5:0]  phy_gain;
  wire        ldpc_valid;
  wire        ldpc_last;
  wire        ldpc_abort;
  wire [1:0]  ldpc_decision;
  wire [7:0]  ldpc_reliability;
  wire        axi_awready;
  wire        axi_wready;
  wire        axi_bvalid;
  wire [1:0]  axi_bresp;
  wire        axi_arready;
  wire        axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire [7:0]  scan_out;

  rdc dut (.*);

  // PATTERN
  // Each chain gets its own 16-bit maximal-length sequence, so a chain that
  // picks up another chain's bits or loses a stage is told apart.
  logic [15:0] lfsr [CHAINS];
  logic pattern [CHAINS][SHIFT_CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'h1111 * (chain + 1));
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end
  end

  // SHIFT
  // Bit i goes onto scan_in a quarter period after rising edge i, and the
  // sample taken just before rising edge j is compared with bit j - delay.
  int mismatches [CHAINS];
  int compared [CHAINS];
  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SHIFT_PERIOD / 4);
      clk = 1'b0;
      #(SHIFT_PERIOD * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 - CHAIN_DELAY[chain] >= 0) begin
          logic expected;
          expected = pattern[chain][cycle + 1 - CHAIN_DELAY[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $error("chain %0d: scan_out %b before edge %0d, expected %b", chain, scan_out[chain], cycle + 1, expected);
            end
          end
        end
      end
      #(SHIFT_PERIOD * 0.1);
      clk = 1'b1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, delay %0d cycles, %s, %0d bits compared, %0d wrong",
               chain, CHAIN_LENGTH[chain], CHAIN_DELAY[chain], CHAIN_INVERTS[chain] ? "inverted" : "not inverted",
               compared[chain], mismatches[chain]);
      if (compared[chain] < EXTRA_CYCLES || mismatches[chain] != 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
