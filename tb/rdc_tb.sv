`timescale 1ns/1ps

module rdc_tb;

  // REGISTER MAP

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_LENGTH     = 12'h00C;
  localparam logic [11:0] ADDR_TARGET     = 12'h010;
  localparam logic [11:0] ADDR_LOOP_ACQ   = 12'h014;
  localparam logic [11:0] ADDR_LOOP_TRACK = 12'h018;
  localparam logic [11:0] ADDR_LOOP_TIME  = 12'h01C;
  localparam logic [11:0] ADDR_LMS        = 12'h020;
  localparam logic [11:0] ADDR_LOOP_STATE = 12'h024;
  localparam logic [11:0] ADDR_TAP0       = 12'h100;

  localparam logic [31:0] ID_VALUE           = 32'h5244_4331;
  localparam logic [31:0] CONTROL_DEFAULT    = 32'h0000_0001;
  localparam logic [31:0] TARGET_DEFAULT     = 32'h0000_FF11;
  localparam logic [31:0] LOOP_ACQ_DEFAULT   = 32'h0008_040B;
  localparam logic [31:0] LOOP_TRACK_DEFAULT = 32'h0004_010A;
  localparam logic [31:0] LOOP_TIME_DEFAULT  = 32'h0000_C020;
  localparam logic [31:0] LOOP_STATE_RESET   = 32'h0000_2000;
  localparam logic [31:0] MAIN_TAP_DEFAULT   = 32'h0000_4000;

  localparam logic [31:0] CONTROL_RECORD = 32'h0000_0001;
  localparam logic [31:0] CONTROL_LMS    = 32'h0000_0002;
  localparam logic [31:0] CONTROL_REPLAY = 32'h0000_0100;
  localparam logic [31:0] STATUS_RECORDING = 32'h0000_0001;
  localparam logic [31:0] STATUS_REPLAYING = 32'h0000_0002;
  localparam logic [31:0] STATUS_FULL      = 32'h0000_0004;
  localparam logic [31:0] STATUS_REFUSED   = 32'h0000_0008;

  localparam int MAX_TAPS = 16;
  localparam int FULL_CYCLES = 21504;

  // SIZES
  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_FRAMES = 256;
  localparam int HISTORY = 64;
  localparam int WATCHDOG_EDGES = 160000;
  localparam int REPORT_LIMIT = 40;

  // PINS

  logic        clk = 1'b0;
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
  logic        axi_bready = 1'b1;
  logic        axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_rready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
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

  rdc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk_phase    (reg_clk_phase),
    .adc_sample0      (adc_sample0),
    .adc_sample1      (adc_sample1),
    .adc_read_gate    (adc_read_gate),
    .phy_phase        (phy_phase),
    .phy_gain         (phy_gain),
    .ldpc_valid       (ldpc_valid),
    .ldpc_last        (ldpc_last),
    .ldpc_abort       (ldpc_abort),
    .ldpc_decision    (ldpc_decision),
    .ldpc_reliability (ldpc_reliability),
    .axi_aresetn      (axi_aresetn),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RESULTS

  string test_name = "workload";
  int fail_count = 0;
  int check_count = 0;

  int fail_kinds [string];

  // every kind of failure is printed a few times, then only counted
  task automatic fail(input string why, input string kind = "");
    string key;
    key = (kind == "") ? why : kind;
    fail_count = fail_count + 1;
    if (!fail_kinds.exists(key))
      fail_kinds[key] = 0;
    fail_kinds[key] = fail_kinds[key] + 1;
    if (fail_kinds[key] <= 3 && fail_count <= REPORT_LIMIT)
      $display("BENCH FAIL %s (core edge %0d)", why, core_edge);
  endtask

  task automatic check(input bit ok, input string why, input string kind = "");
    check_count = check_count + 1;
    if (!ok)
      fail(why, kind);
  endtask

  task automatic check_value(input string what, input logic [31:0] got, input logic [31:0] want, input string kind = "");
    check(got === want, $sformatf("%s: read 0x%08h, expected 0x%08h", what, got, want), kind);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_edge);
    foreach (fail_kinds[key])
      $display("failed %0d times: %s", fail_kinds[key], key);
    $display("%0d checks, %0d failed", check_count, fail_count);
    if (fail_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      if (check_count == 0)
        $display("BENCH FAIL no check was made");
      $display("BENCH FAIL %s", test_name);
    end
    $finish;
  endtask

  task automatic stop_run(input string why);
    fail_count = fail_count + 1;
    $display("BENCH FAIL %s (core edge %0d)", why, core_edge);
    finish_run();
  endtask

  // CLOCKS
  // The bench drives every input and samples every output a quarter period
  // after the core edge (drive_clk), so no input changes near a clock edge.
  // reg_clk_phase toggles every core cycle, so reg_clk rises at every other
  // core edge, and the AXI master moves only after those edges.

  real period_ns = 1.111;
  logic drive_clk = 1'b0;
  longint core_edge = 0;
  bit reg_edge = 1'b0;
  bit phase_seen = 1'b0;
  realtime reg_drive_time = -1.0;

  initial begin : clock_generator
    int period_ps;
    int high_ps;
    int quarter_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = (period_ps + 1) / 2;
    quarter_ps = (period_ps + 2) / 4;
    forever begin
      #((period_ps - high_ps - quarter_ps) / 1000.0);
      clk = 1'b1;
      core_edge = core_edge + 1;
      reg_edge = phase_seen;
      phase_seen = reg_clk_phase;
      #(quarter_ps / 1000.0);
      if (reg_edge)
        reg_drive_time = $realtime;
      reg_clk_phase = ~reg_clk_phase;
      drive_clk = 1'b1;
      #((high_ps - quarter_ps) / 1000.0);
      clk = 1'b0;
      #(quarter_ps / 1000.0);
      drive_clk = 1'b0;
    end
  end

  initial begin : watchdog
    repeat (WATCHDOG_EDGES) @(posedge clk);
    stop_run("watchdog: the run did not finish");
  end

  task automatic cycles(input int n);
    repeat (n) @(posedge drive_clk);
  endtask

  task automatic reg_wait();
    do @(posedge drive_clk); while (!reg_edge);
  endtask

  task automatic reg_align();
    if ($realtime != reg_drive_time)
      reg_wait();
  endtask

  // AXI MASTER

  bit write_busy = 1'b0;
  bit read_busy = 1'b0;

  task automatic axi_write_strobe(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                  output longint handshake_edge);
    int waited;
    while (write_busy) @(posedge drive_clk);
    write_busy = 1'b1;
    reg_align();
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    forever begin
      @(negedge clk);
      if (axi_awready && axi_wready)
        break;
      waited = waited + 1;
      if (waited > 64)
        stop_run($sformatf("AXI write to 0x%03h was never accepted", addr));
      reg_wait();
    end
    handshake_edge = core_edge + 2;
    reg_wait();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk);
      if (axi_bvalid && axi_bready)
        break;
      waited = waited + 1;
      if (waited > 256)
        stop_run($sformatf("AXI write to 0x%03h got no response", addr));
      reg_wait();
    end
    reg_wait();
    write_busy = 1'b0;
  endtask

  task automatic axi_read_edge(input logic [11:0] addr, output logic [31:0] data, output longint handshake_edge);
    int waited;
    while (read_busy) @(posedge drive_clk);
    read_busy = 1'b1;
    reg_align();
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(negedge clk);
      if (axi_arready)
        break;
      waited = waited + 1;
      if (waited > 64)
        stop_run($sformatf("AXI read of 0x%03h was never accepted", addr));
      reg_wait();
    end
    handshake_edge = core_edge + 2;
    reg_wait();
    axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk);
      if (axi_rvalid && axi_rready)
        break;
      waited = waited + 1;
      if (waited > 256)
        stop_run($sformatf("AXI read of 0x%03h got no data", addr));
      reg_wait();
    end
    data = axi_rdata;
    reg_wait();
    read_busy = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    longint handshake_edge;
    axi_write_strobe(addr, data, 4'hF, handshake_edge);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    longint handshake_edge;
    axi_read_edge(addr, data, handshake_edge);
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    axi_read(addr, data);
    check_value($sformatf("%s (0x%03h)", what, addr), data, want);
  endtask

  // AXI RULES
  // Checked once per reg_clk cycle, in the middle of its first core cycle.
  // The reset stages are followed from the pin as the register domain sees it.
  // rst_n holds the ready outputs until two core edges after its last low
  // sample, and a request that waits through that hold is due at once.

  // ready is registered: it rises in the cycle after the request is seen
  localparam int ACCEPT_LATENCY = 1;

  bit monitors_on = 1'b0;
  int write_waiting = 0;
  int read_waiting = 0;
  bit axi_awready_seen = 1'b0;
  bit axi_arready_seen = 1'b0;
  bit reset_pin_seen = 1'b0;
  bit [2:0] reset_stage = 3'b000;
  bit reset_hold = 1'b1;
  bit [2:0] core_reset_samples = 3'b111;  // rst_n low at the last three core edges, newest in bit 0
  bit core_hold = 1'b1;
  bit last_aw_handshake = 1'b0;
  bit last_write_request = 1'b0;
  bit last_read_request = 1'b0;
  bit last_ar_handshake = 1'b0;
  bit last_bvalid = 1'b0;
  bit last_bready = 1'b0;
  bit last_rvalid = 1'b0;
  bit last_rready = 1'b0;
  logic [31:0] last_rdata = '0;

  always @(negedge clk) begin
    if (reg_edge) begin
      reset_stage = {reset_stage[1:0], reset_pin_seen};
      reset_pin_seen = axi_aresetn;
      reset_hold = (reset_stage != 3'b111);
      core_hold = |core_reset_samples;
      if (monitors_on) begin
        if (reset_hold)
          check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid,
                "AXI ready or valid output high while a register reset stage holds");
        if (core_hold && (axi_awready || axi_wready || axi_arready))
          fail("AXI ready high in a reg_clk cycle that the core reset holds", "ready in core reset hold");
        if (axi_awready != axi_wready)
          fail("axi_awready and axi_wready differ");
        if (axi_awready && !last_write_request)
          fail("axi_awready high before the write request was seen");
        if (axi_arready && !last_read_request)
          fail("axi_arready high before the read request was seen");
        if (axi_awready && axi_bvalid)
          fail("write accepted while its response is pending");
        if (axi_arready && axi_rvalid)
          fail("read accepted while its response is pending");
        if (!reset_hold && axi_awvalid && axi_wvalid && !axi_bvalid && !axi_awready) begin
          if (write_waiting >= ACCEPT_LATENCY && !core_hold)
            fail("write not accepted in the cycle with both valids high and no response pending");
          write_waiting = write_waiting + 1;
        end else begin
          write_waiting = 0;
        end
        if (!reset_hold && axi_arvalid && !axi_rvalid && !axi_arready) begin
          if (read_waiting >= ACCEPT_LATENCY && !core_hold)
            fail("read not accepted in the cycle with axi_arvalid high and no response pending");
          read_waiting = read_waiting + 1;
        end else begin
          read_waiting = 0;
        end
        if (!reset_hold && last_aw_handshake && !axi_bvalid)
          fail("axi_bvalid did not rise in the cycle after the write handshake");
        if (!last_aw_handshake && axi_bvalid && !(last_bvalid && !last_bready))
          fail("axi_bvalid high with no write to answer");
        if (!reset_hold && last_bvalid && !last_bready && !axi_bvalid)
          fail("axi_bvalid fell before axi_bready");
        if (!reset_hold && last_ar_handshake && !axi_rvalid)
          fail("axi_rvalid did not rise in the cycle after the read handshake");
        if (!last_ar_handshake && axi_rvalid && !(last_rvalid && !last_rready))
          fail("axi_rvalid high with no read to answer");
        if (!reset_hold && last_rvalid && !last_rready && !axi_rvalid)
          fail("axi_rvalid fell before axi_rready");
        if (last_rvalid && !last_rready && axi_rvalid && axi_rdata !== last_rdata)
          fail("axi_rdata changed while waiting for axi_rready");
        if (axi_bvalid && axi_bresp != 2'b00)
          fail("axi_bresp is not OKAY");
        if (axi_rvalid && axi_rresp != 2'b00)
          fail("axi_rresp is not OKAY");
      end
      last_write_request = axi_awvalid && axi_wvalid;
      last_read_request = axi_arvalid;
      last_aw_handshake = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
      last_ar_handshake = axi_arvalid && axi_arready;
      axi_awready_seen = last_aw_handshake;
      axi_arready_seen = last_ar_handshake;
      last_bvalid = axi_bvalid;
      last_bready = axi_bready;
      last_rvalid = axi_rvalid;
      last_rready = axi_rready;
      last_rdata = axi_rdata;
    end
    core_reset_samples = {core_reset_samples[1:0], !rst_n};
  end

  // STREAM RULES
  // Without a replay the outputs follow from the pins alone: a pair sampled at
  // edge k with the gate high leaves after edge k + 20 and moves the PHY codes
  // after edge k + 11. rst_n sampled low at edge k clears the core at edge
  // k + 3 and the output stream at edges k + 2 and k + 3, so a longer pulse
  // holds the stream from one edge ahead of the core until the core's last
  // clear. A pair is lost when the core is cleared while it is inside, or the
  // stream when it arrives. A gate that is high when the core reset ends, or
  // that rises during a replay, is ignored until the pin falls.

  bit gate_at [HISTORY];
  bit gate_open_at [HISTORY];
  bit reset_at [HISTORY];
  bit gate_open = 1'b0;
  bit gate_ignored = 1'b0;
  longint last_reset_edge = 0;
  bit replay_window = 1'b0;
  longint replay_request_edge = -1;
  longint replay_busy_from = -1;
  longint replay_busy_to = -1;
  longint valid_cycles = 0;
  longint phy_moves = 0;
  logic [7:0] last_phase = '0;
  logic [5:0] last_gain = '0;
  bit last_valid = 1'b0;
  bit last_last = 1'b0;

  // frames seen on the stream
  longint frame_start [MAX_FRAMES];
  longint frame_end [MAX_FRAMES];
  int frame_length [MAX_FRAMES];
  bit frame_aborted [MAX_FRAMES];
  int frame_offset [MAX_FRAMES];
  bit frame_phy_moved [MAX_FRAMES];
  logic [13:0] frame_phy [MAX_FRAMES];
  int frame_count = 0;
  bit frame_open = 1'b0;
  logic [9:0] pair_store [MAX_CYCLES];
  int pair_count = 0;
  int abort_count = 0;

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      gate_at[i] = 1'b0;
      gate_open_at[i] = 1'b0;
      reset_at[i] = 1'b1;
    end
  end

  function automatic int slot(input longint e);
    return int'(((e % HISTORY) + HISTORY) % HISTORY);
  endfunction

  function automatic bit gate_sampled(input longint e);
    return gate_at[slot(e)];
  endfunction

  function automatic bit gate_live(input longint e);
    return gate_open_at[slot(e)];
  endfunction

  function automatic bit replay_busy(input longint e);
    return e >= replay_busy_from && e <= replay_busy_to;
  endfunction

  function automatic bit reset_acts(input longint e);
    return reset_at[slot(e - 3)];
  endfunction

  function automatic bit stream_reset_acts(input longint e);
    return reset_at[slot(e - 2)] || reset_at[slot(e - 3)];
  endfunction

  always @(negedge clk) begin
    bit live;
    bit core_resetting;
    bit stream_resetting;
    logic [13:0] phy;
    gate_at[slot(core_edge + 1)] = adc_read_gate;
    reset_at[slot(core_edge + 1)] = !rst_n;
    core_resetting = reset_acts(core_edge);
    stream_resetting = stream_reset_acts(core_edge);
    phy = {phy_phase, phy_gain};

    if (core_resetting) begin
      gate_open = 1'b0;
      gate_ignored = gate_sampled(core_edge);
    end else if (!gate_sampled(core_edge)) begin
      gate_open = 1'b0;
      gate_ignored = 1'b0;
    end else if (!gate_open && !gate_ignored) begin
      if (gate_sampled(core_edge - 1) || replay_busy(core_edge))
        gate_ignored = 1'b1;
      else
        gate_open = 1'b1;
    end
    gate_open_at[slot(core_edge)] = gate_open;
    if (ldpc_valid)
      valid_cycles = valid_cycles + 1;
    if (phy != {last_phase, last_gain})
      phy_moves = phy_moves + 1;

    if (monitors_on) begin
      live = gate_live(core_edge - 20) && (last_reset_edge < core_edge - 20) && !stream_resetting;
      if (stream_resetting) begin
        if (ldpc_valid || ldpc_last)
          fail("ldpc_valid or ldpc_last high while the core reset acts on the stream");
        if (ldpc_abort != (last_valid && !last_last))
          fail($sformatf("ldpc_abort is %0d when the core reset reaches the stream, open frame %0d",
                         ldpc_abort, last_valid && !last_last), "abort rule");
      end else begin
        if (ldpc_abort)
          fail("ldpc_abort high with no core reset");
        if (live && !ldpc_valid)
          fail("live pair missing on the stream (gate sampled 20 edges earlier)");
        if (ldpc_valid && !live && !(replay_window && !gate_live(core_edge - 20)))
          fail("ldpc_valid high with no live pair 20 edges earlier and no replay running");
        if (live && ldpc_last != !gate_live(core_edge - 19))
          fail($sformatf("ldpc_last is %0d on a live pair, the gate closed: %0d", ldpc_last,
                         !gate_live(core_edge - 19)), "last rule");
        if (ldpc_last && !ldpc_valid)
          fail("ldpc_last without ldpc_valid");
      end
      if (!ldpc_valid && (ldpc_decision != 2'b00 || ldpc_reliability != 8'h00))
        fail("ldpc_decision or ldpc_reliability not zero with ldpc_valid low");
      if (core_resetting) begin
        if (phy_phase != 8'd0 || phy_gain != 6'd32)
          fail($sformatf("PHY codes %0d/%0d while the core reset acts, expected 0/32", phy_phase, phy_gain), "phy in reset");
      end else if (phy != {last_phase, last_gain}
                   && !(gate_live(core_edge - 11) && last_reset_edge < core_edge - 11)) begin
        fail("PHY code moved with no live pair at pipeline edge 12");
      end
      // frame records
      if (ldpc_valid) begin
        if (!frame_open) begin
          if (frame_count >= MAX_FRAMES)
            stop_run("too many frames");
          frame_open = 1'b1;
          frame_start[frame_count] = core_edge;
          frame_length[frame_count] = 0;
          frame_offset[frame_count] = pair_count;
          frame_aborted[frame_count] = 1'b0;
          frame_phy_moved[frame_count] = 1'b0;
          frame_phy[frame_count] = {last_phase, last_gain};
        end
        if (phy != frame_phy[frame_count])
          frame_phy_moved[frame_count] = 1'b1;
        if (pair_count < MAX_CYCLES)
          pair_store[pair_count] = {ldpc_decision, ldpc_reliability};
        pair_count = pair_count + 1;
        frame_length[frame_count] = frame_length[frame_count] + 1;
        if (ldpc_last) begin
          frame_open = 1'b0;
          frame_end[frame_count] = core_edge;
          if (replay_window && frame_start[frame_count] > replay_request_edge)
            replay_window = 1'b0;
          frame_count = frame_count + 1;
        end
      end else if (frame_open) begin
        frame_open = 1'b0;
        frame_end[frame_count] = core_edge - 1;
        if (ldpc_abort) begin
          frame_aborted[frame_count] = 1'b1;
          abort_count = abort_count + 1;
        end else begin
          fail("frame ended without ldpc_last or ldpc_abort");
        end
        frame_count = frame_count + 1;
      end
    end
    if (core_resetting)
      last_reset_edge = core_edge;
    last_phase = phy_phase;
    last_gain = phy_gain;
    last_valid = ldpc_valid;
    last_last = ldpc_last;
  end

  // first frame that starts after the given edge, or -1
  function automatic int frame_after(input longint e);
    for (int i = 0; i < frame_count; i++)
      if (frame_start[i] > e)
        return i;
    return -1;
  endfunction

  task automatic wait_frames_done(input int limit);
    int n;
    n = 0;
    while ((frame_open || replay_window) && n < limit) begin
      @(posedge drive_clk);
      n = n + 1;
    end
    check(!frame_open && !replay_window, "stream still busy when it should be idle");
  endtask

  // FINAL DETECTOR MODEL
  // Follows the FIR and the final detector from the pins while a test holds
  // the taps and the target fixed with LMS off, so that every decision and
  // reliability on the stream can be compared. It starts at a core clear.
  // After the clear at edge R the add-compare-select of edges R + 1 and
  // R + 2 sees the cleared radix-4 sums, and every sample captured up to
  // edge R counts as zero.

  bit model_tracking = 1'b0;
  bit model_ready = 1'b0;
  longint model_clear_edge = 0;
  logic [5:0] model_x0 [HISTORY];
  logic [5:0] model_x1 [HISTORY];
  logic signed [7:0] model_taps [MAX_TAPS];
  logic [19:0] model_target = TARGET_DEFAULT[19:0];
  logic [13:0] model_metric [16];
  logic [1:0] model_winner [16];
  logic [1:0] model_runner_up [16];
  logic [3:0] model_margin [16];
  logic [23:0] model_bits [16];
  logic [95:0] model_rel [16];
  logic [9:0] model_pair [HISTORY];
  int model_compared = 0;
  int model_wrong = 0;

  function automatic int model_sample(input longint n);
    longint capture;
    capture = (n - (n & 1)) / 2;
    if (capture <= model_clear_edge)
      return 0;
    return (n & 1) ? int'($signed(model_x1[slot(capture)])) : int'($signed(model_x0[slot(capture)]));
  endfunction

  function automatic int model_fir(input longint n);
    int sum;
    sum = 0;
    for (int k = 0; k < fir_taps; k++)
      sum = sum + int'(model_taps[k]) * model_sample(n - k);
    sum = (sum + 8) >>> 4;
    if (sum > 127)
      return 127;
    if (sum < -128)
      return -128;
    return sum;
  endfunction

  // pattern bit 4 is the newest decision
  function automatic int model_ideal(input logic [4:0] pattern);
    int u;
    u = 0;
    for (int i = 0; i < 5; i++)
      u = u + int'($signed(model_target[4 * i +: 4])) * (pattern[4 - i] ? 1 : -1);
    return 16 * u;
  endfunction

  function automatic int model_step_metric(input int y, input int ideal);
    int e;
    e = y - ideal;
    if (e > 63)
      e = 63;
    if (e < -63)
      e = -63;
    return (e * e) >> 2;
  endfunction

  function automatic bit model_less(input logic [13:0] p, input logic [13:0] q);
    logic [13:0] difference;
    difference = p - q;
    return difference[13];
  endfunction

  task automatic model_clear(input longint e);
    for (int s = 0; s < 16; s++) begin
      model_metric[s] = '0;
      model_winner[s] = '0;
      model_runner_up[s] = '0;
      model_margin[s] = '0;
      model_bits[s] = '0;
      model_rel[s] = '0;
    end
    model_clear_edge = e;
    model_ready = 1'b1;
  endtask

  task automatic model_edge(input longint e);
    logic [13:0] metric_next [16];
    logic [23:0] bits_next [16];
    logic [95:0] rel_next [16];
    logic [13:0] candidate [4];
    logic [3:0] predecessor;
    logic [3:0] winner_state;
    logic [3:0] runner_state;
    logic [3:0] reliability;
    int y0;
    int y1;
    int w;
    int r;
    int spread;
    bit zero_sums;

    // decision register of pipeline edge 20
    model_pair[slot(e - 19)] = {model_bits[0][22], model_bits[0][23], model_rel[0][91:88], model_rel[0][95:92]};

    // survivor and reliability exchange with the registered winners
    for (int s = 0; s < 16; s++) begin
      winner_state = {s[1:0], model_winner[s]};
      runner_state = {s[1:0], model_runner_up[s]};
      bits_next[s] = {model_bits[winner_state][21:0], s[2], s[3]};
      rel_next[s] = {model_rel[winner_state][87:0], 8'hFF};
      for (int k = 2; k < 24; k++) begin
        reliability = model_rel[winner_state][4 * (k - 2) +: 4];
        if (model_bits[winner_state][k - 2] != model_bits[runner_state][k - 2] && model_margin[s] < reliability)
          reliability = model_margin[s];
        rel_next[s][4 * k +: 4] = reliability;
      end
    end

    // add-compare-select on the pair captured six edges earlier
    zero_sums = e <= model_clear_edge + 2;
    y0 = model_fir(2 * (e - 6));
    y1 = model_fir(2 * (e - 6) + 1);
    for (int s = 0; s < 16; s++) begin
      for (int x = 0; x < 4; x++) begin
        predecessor = {s[1:0], x[1:0]};
        candidate[x] = model_metric[predecessor];
        if (!zero_sums)
          candidate[x] = candidate[x]
                         + 14'(model_step_metric(y0, model_ideal({s[2], predecessor})))
                         + 14'(model_step_metric(y1, model_ideal({s[3], s[2], predecessor[3:1]})));
      end
      w = 0;
      for (int x = 1; x < 4; x++)
        if (model_less(candidate[x], candidate[w]))
          w = x;
      r = (w == 0) ? 1 : 0;
      for (int x = 0; x < 4; x++)
        if (x != w && model_less(candidate[x], candidate[r]))
          r = x;
      spread = int'(14'(candidate[r] - candidate[w])) >> 6;
      metric_next[s] = candidate[w];
      model_winner[s] = w[1:0];
      model_runner_up[s] = r[1:0];
      model_margin[s] = (spread > 15) ? 4'd15 : 4'(spread);
    end
    for (int s = 0; s < 16; s++) begin
      model_metric[s] = metric_next[s];
      model_bits[s] = bits_next[s];
      model_rel[s] = rel_next[s];
    end
  endtask

  always @(negedge clk) begin
    logic [9:0] got;
    model_x0[slot(core_edge + 1)] = adc_sample0;
    model_x1[slot(core_edge + 1)] = adc_sample1;
    if (!model_tracking) begin
      model_ready = 1'b0;
    end else if (reset_acts(core_edge)) begin
      model_clear(core_edge);
    end else if (model_ready) begin
      model_edge(core_edge);
      if (ldpc_valid && core_edge - 20 > model_clear_edge) begin
        got = {ldpc_decision, ldpc_reliability};
        model_compared = model_compared + 1;
        if (got !== model_pair[slot(core_edge - 20)]) begin
          model_wrong = model_wrong + 1;
          fail($sformatf("pair captured at edge %0d: decision/reliability %0d/%02h, detector model %0d/%02h",
                         core_edge - 20, got[9:8], got[7:0], model_pair[slot(core_edge - 20)][9:8],
                         model_pair[slot(core_edge - 20)][7:0]), "stream differs from the detector model");
        end
      end
    end
  end

  // STARTUP

  task automatic power_up();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    repeat (6) reg_wait();
    axi_aresetn = 1'b1;
    repeat (4) reg_wait();
    monitors_on = 1'b1;
  endtask

  task automatic release_core_reset();
    @(posedge drive_clk);
    rst_n = 1'b1;
    cycles(4);
  endtask

  task automatic core_reset(input int low_cycles);
    @(posedge drive_clk);
    rst_n = 1'b0;
    cycles(low_cycles);
    rst_n = 1'b1;
  endtask

  // SECTOR SOURCE
  // EPR4 samples from a PRBS, four ADC steps per target unit, so that with the
  // default taps y = 16 u, plus up to one ADC step of noise.

  logic [14:0] prbs = 15'h1;
  logic [16:0] noise_prbs = 17'h1;
  int source_noise = 1;
  int source_scale = 4;
  bit [3:0] past_bits = '0;
  int sector_u [2 * 512];
  longint sector_first_edge = 0;

  task automatic source_reset(input int seed);
    prbs = seed[14:0] | 15'h1;
    noise_prbs = {seed[7:0], 9'h1};
    past_bits = '0;
  endtask

  task automatic source_sample(output logic [5:0] sample, output int u);
    bit b;
    int noise;
    noise = 0;
    repeat (2) noise_prbs = {noise_prbs[15:0], noise_prbs[16] ^ noise_prbs[13]};
    if (noise_prbs[0])
      noise = noise_prbs[1] ? source_noise : -source_noise;
    b = prbs[14] ^ prbs[13];
    prbs = {prbs[13:0], b};
    u = (b ? 1 : -1) + (past_bits[0] ? 1 : -1) - (past_bits[1] ? 1 : -1) - (past_bits[2] ? 1 : -1);
    past_bits = {past_bits[2:0], b};
    sample = 6'(source_scale * u + noise);
  endtask

  // one gate of len pairs; sample 2*inject_at gets inject_delta added
  task automatic sector(input int len, input int inject_at = -1, input int inject_delta = 0);
    logic [5:0] s0;
    logic [5:0] s1;
    int u0;
    int u1;
    for (int i = 0; i < len; i++) begin
      @(posedge drive_clk);
      source_sample(s0, u0);
      source_sample(s1, u1);
      if (2 * i + 1 < $size(sector_u)) begin
        sector_u[2 * i] = u0;
        sector_u[2 * i + 1] = u1;
      end
      if (i == inject_at)
        s0 = s0 + 6'(inject_delta);
      adc_sample0 = s0;
      adc_sample1 = s1;
      adc_read_gate = 1'b1;
      if (i == 0)
        sector_first_edge = core_edge + 1;
    end
    @(posedge drive_clk);
    adc_read_gate = 1'b0;
    adc_sample0 = '0;
    adc_sample1 = '0;
  endtask

  // MODEL CASES

  logic [31:0] header_mem [3];
  logic [43:0] regs_mem [256];
  logic [15:0] stim_mem [MAX_CYCLES];
  logic [27:0] expect_mem [MAX_CYCLES];
  logic [11:0] replay_mem [MAX_CYCLES];
  logic [16:0] taps_mem [MAX_TAPS];
  int case_cycles = 0;
  int case_replay_pairs = 0;
  int case_writes = 0;
  int case_taps = 0;
  longint case_edge0 = 0;
  int case_request_cycle = -1;
  logic [31:0] control_programmed = CONTROL_DEFAULT;
  logic [31:0] loop_time_programmed = LOOP_TIME_DEFAULT;
  logic [15:0] taps_programmed [MAX_TAPS];
  bit case_running = 1'b0;
  int case_mismatches = 0;
  longint replay_handshake_edge = -1;
  int fir_taps = 10;

  task automatic need_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      stop_run($sformatf("case file %s is missing", path));
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    need_file({dir, "header.hex"});
    need_file({dir, "regs.hex"});
    need_file({dir, "stim.hex"});
    need_file({dir, "expect.hex"});
    need_file({dir, "replay.hex"});
    need_file({dir, "taps_end.hex"});
    for (int i = 0; i < MAX_TAPS; i++)
      taps_mem[i] = 17'h1_0000;
    $readmemh({dir, "header.hex"}, header_mem);
    case_cycles = header_mem[0];
    case_replay_pairs = header_mem[1];
    case_writes = header_mem[2];
    if (case_cycles <= 0 || case_cycles > MAX_CYCLES || case_replay_pairs > MAX_CYCLES || case_writes > 256)
      stop_run($sformatf("case %s: header out of range", name));
    if (case_writes > 0)
      $readmemh({dir, "regs.hex"}, regs_mem);
    $readmemh({dir, "stim.hex"}, stim_mem);
    $readmemh({dir, "expect.hex"}, expect_mem);
    if (case_replay_pairs > 0)
      $readmemh({dir, "replay.hex"}, replay_mem);
    $readmemh({dir, "taps_end.hex"}, taps_mem);
    case_taps = 0;
    while (case_taps < MAX_TAPS && !taps_mem[case_taps][16])
      case_taps = case_taps + 1;
    check(case_taps >= 2 && case_taps % 2 == 0, $sformatf("case %s: %0d taps in taps_end.hex", name, case_taps));
    fir_taps = case_taps;
    case_request_cycle = -1;
    for (int c = 0; c < case_cycles; c++)
      if (stim_mem[c][13] && case_request_cycle < 0)
        case_request_cycle = c;
    check(case_replay_pairs == 0 || case_request_cycle >= 0,
          $sformatf("case %s has replay pairs but no replay request", name));
  endtask

  task automatic program_case();
    logic [11:0] addr;
    logic [31:0] data;
    control_programmed = CONTROL_DEFAULT;
    loop_time_programmed = LOOP_TIME_DEFAULT;
    for (int k = 0; k < MAX_TAPS; k++)
      taps_programmed[k] = (k == fir_taps / 2 - 1) ? 16'h4000 : 16'h0000;
    for (int i = 0; i < case_writes; i++) begin
      addr = regs_mem[i][43:32];
      data = regs_mem[i][31:0];
      axi_write(addr, data);
      if (addr == ADDR_CONTROL)
        control_programmed = data;
      if (addr == ADDR_LOOP_TIME)
        loop_time_programmed = data;
      if (addr >= ADDR_TAP0 && addr < ADDR_TAP0 + 4 * fir_taps && addr[1:0] == 2'b00)
        taps_programmed[(addr - ADDR_TAP0) / 4] = data[15:0];
    end
  endtask

  function automatic logic [26:0] stream_word();
    return {phy_phase, phy_gain, ldpc_valid, ldpc_last, ldpc_abort, ldpc_decision, ldpc_reliability};
  endfunction

  function automatic string describe(input logic [26:0] got, input logic [26:0] want);
    string s;
    s = "";
    if (got[26:19] != want[26:19]) s = {s, $sformatf(" phy_phase %0d/%0d", got[26:19], want[26:19])};
    if (got[18:13] != want[18:13]) s = {s, $sformatf(" phy_gain %0d/%0d", got[18:13], want[18:13])};
    if (got[12] != want[12]) s = {s, $sformatf(" ldpc_valid %0d/%0d", got[12], want[12])};
    if (got[11] != want[11]) s = {s, $sformatf(" ldpc_last %0d/%0d", got[11], want[11])};
    if (got[10] != want[10]) s = {s, $sformatf(" ldpc_abort %0d/%0d", got[10], want[10])};
    if (got[9:8] != want[9:8]) s = {s, $sformatf(" ldpc_decision %0d/%0d", got[9:8], want[9:8])};
    if (got[7:0] != want[7:0]) s = {s, $sformatf(" ldpc_reliability %02h/%02h", got[7:0], want[7:0])};
    return s;
  endfunction

  task automatic start_replay(input logic [31:0] control, input int length);
    longint handshake_edge;
    replay_window = 1'b1;
    replay_request_edge = core_edge;
    axi_write_strobe(ADDR_CONTROL, control | CONTROL_REPLAY, 4'hF, handshake_edge);
    replay_handshake_edge = handshake_edge;
    replay_busy_from = handshake_edge + 1;
    replay_busy_to = handshake_edge + 5 + length;
  endtask

  task automatic replay_request();
    start_replay(control_programmed & (CONTROL_RECORD | CONTROL_LMS), case_replay_pairs);
  endtask

  // Stim line k is captured at edge k of the case, and expect line k holds
  // the outputs after edge k + 1. Expect lines are compared up to the first
  // replay request. After the last line the inputs rest at zero.
  task automatic play_case();
    logic [26:0] got;
    logic [26:0] want;
    int compare_end;
    int k;
    int phy_mismatches;
    int stream_mismatches;
    phy_mismatches = 0;
    stream_mismatches = 0;
    compare_end = (case_request_cycle >= 0) ? case_request_cycle : case_cycles;
    case_mismatches = 0;
    @(posedge drive_clk);
    case_edge0 = core_edge + 1;
    case_running = 1'b1;
    for (int c = 0; c <= case_cycles + 1; c++) begin
      k = c - 2;
      if (k >= 0 && k < compare_end) begin
        got = stream_word();
        want = expect_mem[k][26:0];
        check_count = check_count + 1;
        if (got[26:13] !== want[26:13])
          phy_mismatches = phy_mismatches + 1;
        if (got[12:0] !== want[12:0])
          stream_mismatches = stream_mismatches + 1;
        if (got !== want) begin
          case_mismatches = case_mismatches + 1;
          if (case_mismatches <= 8)
            fail($sformatf("cycle %0d, got/expected:%s", k, describe(got, want)));
        end
      end
      if (c < case_cycles) begin
        adc_sample0 = stim_mem[c][5:0];
        adc_sample1 = stim_mem[c][11:6];
        adc_read_gate = stim_mem[c][12];
        rst_n = stim_mem[c][14];
        if (stim_mem[c][13])
          fork
            replay_request();
          join_none
      end else begin
        adc_sample0 = '0;
        adc_sample1 = '0;
        adc_read_gate = 1'b0;
        rst_n = 1'b1;
      end
      if (c <= case_cycles)
        @(posedge drive_clk);
    end
    case_running = 1'b0;
    if (case_mismatches > 0)
      fail($sformatf("%0d of %0d compared cycles differ from the model (PHY codes in %0d, LDPC stream in %0d)",
                     case_mismatches, compare_end, phy_mismatches, stream_mismatches));
  endtask

  task automatic check_case_taps();
    logic [31:0] data;
    for (int k = 0; k < case_taps; k++) begin
      axi_read(ADDR_TAP0 + 12'(4 * k), data);
      check_value($sformatf("TAP%0d after the case", k), data, {16'h0000, taps_mem[k][15:0]});
    end
  endtask

  // replay frame against replay.hex; returns the frame index or -1
  task automatic check_replay_frame(output int index);
    int f;
    int wrong;
    logic [26:0] held;
    index = -1;
    if (case_request_cycle < 0)
      return;
    wait_frames_done(FULL_CYCLES + 400);
    f = frame_after(replay_request_edge);
    if (f < 0) begin
      fail("no replay frame after the replay request");
      return;
    end
    index = f;
    check(!frame_aborted[f], "replay frame aborted");
    check(frame_start[f] == replay_handshake_edge + 26,
          $sformatf("first replayed pair %0d core edges after the REPLAY handshake, expected 26",
                    frame_start[f] - replay_handshake_edge));
    check(frame_length[f] == case_replay_pairs,
          $sformatf("replay frame has %0d pairs, the model %0d", frame_length[f], case_replay_pairs));
    wrong = 0;
    for (int i = 0; i < frame_length[f] && i < case_replay_pairs; i++) begin
      if (pair_store[frame_offset[f] + i] !== replay_mem[i][9:0]) begin
        wrong = wrong + 1;
        if (wrong <= 6)
          fail($sformatf("replay pair %0d: decision/reliability %0d/%02h, model %0d/%02h", i,
                         pair_store[frame_offset[f] + i][9:8], pair_store[frame_offset[f] + i][7:0],
                         replay_mem[i][9:8], replay_mem[i][7:0]));
      end
    end
    check(wrong == 0, $sformatf("%0d replayed pairs differ from the model", wrong));
    check(!frame_phy_moved[f], "PHY codes moved during the replay");
    held = expect_mem[case_request_cycle > 0 ? case_request_cycle - 1 : 0][26:0];
    check(frame_phy[f] == held[26:13],
          $sformatf("PHY codes during the replay %0d/%0d, before the request %0d/%0d",
                    frame_phy[f][13:6], frame_phy[f][5:0], held[26:19], held[18:13]));
  endtask

  task automatic check_case_fits();
    find_taps();
    check(design_taps == case_taps, $sformatf("the design has %0d taps, the case %0d", design_taps, case_taps));
  endtask

  // The slave takes no request while rst_n is low, so a case is programmed
  // with the core running and the core is then held in reset until cycle 0.
  task automatic hold_core_reset();
    @(posedge drive_clk);
    rst_n = 1'b0;
    cycles(8);
  endtask

  task automatic run_case(input string name, output int replay_frame);
    load_case(name);
    power_up();
    release_core_reset();
    check_case_fits();
    program_case();
    hold_core_reset();
    play_case();
    check_replay_frame(replay_frame);
    cycles(4);
    check_case_taps();
  endtask

  // stim cycles of the first gate, and its first cycle
  task automatic first_gate(output int first, output int length);
    first = -1;
    length = 0;
    for (int c = 0; c < case_cycles; c++) begin
      if (stim_mem[c][12]) begin
        if (first < 0)
          first = c;
        if (first >= 0 && c == first + length)
          length = length + 1;
      end
    end
  endtask

  // first frame that is live (starts before the replay request)
  function automatic int live_frame();
    for (int i = 0; i < frame_count; i++)
      if (!frame_aborted[i] && (replay_request_edge < 0 || frame_start[i] < replay_request_edge))
        return i;
    return -1;
  endfunction

  task automatic print_rate(input string figure, input int f);
    real rate;
    rate = 2.0 * frame_length[f] / real'(frame_end[f] - frame_start[f] + 1);
    $display("FIGURE %s %0.3f", figure, rate);
  endtask

  // LOOP LATENCY
  // Only tap 0 is set, so y[n] = 4 x[n] with no FIR delay, and the source is
  // noise free, so the phase error is zero. One sample of pair X is raised
  // by one ADC step, which changes the phase error of pair X alone (by
  // 4 (u[2X+1] - u[2X-1])) and cannot flip a decision. The zero-phase start
  // is off and kp = 15, so the phase accumulator moves by a whole code, and
  // the first PHY code that differs from an undisturbed run gives the latency.

  logic [7:0] trace_reference [256];
  logic [7:0] trace_disturbed [256];

  task automatic trace_sector(input int inject_at, input bit reference);
    core_reset(6);
    cycles(12);
    source_reset(77);
    fork
      sector(80, inject_at, 1);
      begin
        @(posedge drive_clk);
        @(posedge drive_clk);
        for (int i = 0; i < 120; i++) begin
          if (reference)
            trace_reference[i] = phy_phase;
          else
            trace_disturbed[i] = phy_phase;
          @(posedge drive_clk);
        end
      end
    join
  endtask

  task automatic measure_loop_latency(output int latency);
    int found;
    int first_change;
    latency = 1000;
    source_noise = 0;
    axi_write(ADDR_CONTROL, 32'h0);
    for (int k = 0; k < fir_taps; k++)
      axi_write(ADDR_TAP0 + 12'(4 * k), k == 0 ? 32'h4000 : 32'h0);
    axi_write(ADDR_LOOP_TIME, 32'h0000_C800);
    axi_write(ADDR_LOOP_ACQ, 32'h0000_000F);
    trace_sector(-1, 1'b1);
    found = 0;
    for (int x = 20; x < 60 && found < 3; x++) begin
      if (sector_u[2 * x - 1] - sector_u[2 * x + 1] >= 4 || sector_u[2 * x + 1] - sector_u[2 * x - 1] >= 4) begin
        found = found + 1;
        trace_sector(x, 1'b0);
        first_change = -1;
        for (int i = 0; i < 120 && first_change < 0; i++)
          if (trace_disturbed[i] != trace_reference[i])
            first_change = i;
        check(first_change >= 0, $sformatf("a disturbed pair %0d never moved phy_phase", x));
        if (first_change >= 0 && first_change - x + 1 < latency)
          latency = first_change - x + 1;
      end
    end
    check(found == 3, "no pair found to disturb");
  endtask

  // TEST: WORKLOAD

  task automatic test_workload();
    int live;
    int replayed;
    int latency;
    run_case("workload", replayed);
    live = live_frame();
    check(live >= 0, "no live frame");
    check(replayed >= 0, "no replay frame");
    if (live >= 0)
      print_rate("decisions_per_cycle", live);
    if (replayed >= 0)
      print_rate("replay_decisions_per_cycle", replayed);
    if (live >= 0 && replayed >= 0)
      check(frame_length[live] == frame_length[replayed],
            $sformatf("live frame %0d pairs, replay %0d", frame_length[live], frame_length[replayed]));
    measure_loop_latency(latency);
    $display("FIGURE loop_latency_cycles %0d", latency);
    check(latency == 12, $sformatf("loop latency %0d cycles, the pipeline gives 12", latency));
  endtask

  // TEST: MODEL CASES WITH OWN CHECKS

  task automatic test_exact(input string name);
    int replayed;
    logic [31:0] target;
    run_case(name, replayed);
    if (name == "target") begin
      target = TARGET_DEFAULT;
      for (int i = 0; i < case_writes; i++)
        if (regs_mem[i][43:32] == ADDR_TARGET)
          target = regs_mem[i][31:0];
      check(target != TARGET_DEFAULT, "target case keeps the default target");
      expect_register(ADDR_TARGET, target, "TARGET of the target case");
    end
  endtask

  task automatic test_partial();
    int replayed;
    int live;
    int first;
    int length;
    logic [31:0] data;
    run_case("partial", replayed);
    first_gate(first, length);
    check(length > 0 && length % 21 != 0, $sformatf("partial case gate of %0d cycles", length));
    live = live_frame();
    check(live >= 0 && replayed >= 0, "partial case needs a live and a replay frame");
    if (live >= 0 && replayed >= 0) begin
      check(frame_length[live] == length, $sformatf("live frame %0d pairs for a gate of %0d", frame_length[live], length));
      check(frame_length[replayed] == frame_length[live],
            $sformatf("replay frame %0d pairs, live frame %0d", frame_length[replayed], frame_length[live]));
      check(!frame_aborted[live] && !frame_aborted[replayed], "partial case frame aborted");
    end
    expect_register(ADDR_LENGTH, 32'(length), "LENGTH after a partial sector");
    axi_read(ADDR_STATUS, data);
    check(!data[2], "STATUS.FULL set after a partial sector");
  endtask

  task automatic test_full();
    int replayed;
    int first;
    int length;
    logic [31:0] data;
    run_case("full", replayed);
    first_gate(first, length);
    check(length > FULL_CYCLES, $sformatf("full case gate of %0d cycles", length));
    axi_read(ADDR_STATUS, data);
    check(data[2], $sformatf("STATUS.FULL not set, STATUS 0x%08h", data));
    check(data[3] == 1'b0, "STATUS.REFUSED set by the full case");
    expect_register(ADDR_LENGTH, FULL_CYCLES, "LENGTH after a full recording");
    check(replayed >= 0 && frame_length[replayed] == FULL_CYCLES,
          $sformatf("replay of a full buffer is not %0d pairs", FULL_CYCLES));
    axi_write(ADDR_STATUS, STATUS_FULL);
    axi_read(ADDR_STATUS, data);
    check(!data[2], "STATUS.FULL not cleared by writing 1");
  endtask

  // pairs of zero-phase start for a LOOP_TIME window field
  function automatic int start_length(input logic [7:0] window);
    int w;
    if (window < 2)
      return 0;
    w = 1;
    while (2 * w <= window)
      w = 2 * w;
    return w + 36;
  endfunction

  task automatic lms_tap_reads();
    int first;
    int length;
    int z;
    int a;
    int frozen_end;
    int k;
    int reads;
    int reads_in_gate;
    int main_reads;
    int main_tap;
    logic [31:0] data;
    longint handshake_edge;
    first_gate(first, length);
    z = start_length(loop_time_programmed[7:0]);
    a = loop_time_programmed[23:8];
    main_tap = fir_taps / 2 - 1;
    // the first tracking pair reaches the tap update 21 edges after its pin cycle
    frozen_end = first + z + a + 21 - 3;
    wait (case_running);
    k = 0;
    reads = 0;
    reads_in_gate = 0;
    main_reads = 0;
    while (case_running && core_edge - case_edge0 + 12 < frozen_end) begin
      axi_read_edge(ADDR_TAP0 + 12'(4 * k), data, handshake_edge);
      if (handshake_edge - case_edge0 <= frozen_end) begin
        check_value($sformatf("TAP%0d before tracking", k), data, {16'h0, taps_programmed[k]}, "tap moved before tracking");
        reads = reads + 1;
        if (handshake_edge - case_edge0 >= first)
          reads_in_gate = reads_in_gate + 1;
      end
      k = (k + 1) % fir_taps;
    end
    check(reads_in_gate >= fir_taps, $sformatf("only %0d tap reads in zero-phase start and acquisition", reads_in_gate));
    while (case_running) begin
      axi_read(ADDR_TAP0 + 12'(4 * main_tap), data);
      check_value("main tap during tracking", data, {16'h0, taps_programmed[main_tap]}, "main tap moved");
      main_reads = main_reads + 1;
      cycles(20);
    end
    check(main_reads > 0, "main tap never read during tracking");
  endtask

  task automatic test_lms();
    int replayed;
    load_case("lms");
    check(control_bits_of_case() != 0, "lms case does not enable LMS");
    power_up();
    release_core_reset();
    check_case_fits();
    program_case();
    hold_core_reset();
    fork
      play_case();
      lms_tap_reads();
    join
    check_replay_frame(replayed);
    cycles(4);
    check_case_taps();
    check(taps_mem[fir_taps / 2 - 1][15:0] == taps_programmed[fir_taps / 2 - 1], "the model moved the main tap");
  endtask

  function automatic bit control_bits_of_case();
    bit lms;
    lms = 1'b0;
    for (int i = 0; i < case_writes; i++)
      if (regs_mem[i][43:32] == ADDR_CONTROL)
        lms = regs_mem[i][1];
    return lms;
  endfunction

  task automatic test_rstmid();
    int replayed;
    int aborted;
    int after;
    run_case("rstmid", replayed);
    aborted = -1;
    for (int i = 0; i < frame_count; i++)
      if (frame_aborted[i] && aborted < 0)
        aborted = i;
    check(abort_count == 1, $sformatf("%0d aborted frames, the case cuts one", abort_count));
    after = aborted + 1;
    check(aborted >= 0 && after < frame_count, "no frame after the aborted one");
    if (aborted >= 0 && after < frame_count)
      check(!frame_aborted[after] && frame_length[after] > 0, "the frame after the abort is not clean");
  endtask

  // TEST: AXI

  int main_tap = 4;
  int design_taps = 10;

  task automatic check_defaults(input bit with_status);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONTROL, CONTROL_DEFAULT, "CONTROL default");
    if (with_status) begin
      expect_register(ADDR_STATUS, 32'h0, "STATUS default");
      expect_register(ADDR_LENGTH, 32'h0, "LENGTH default");
      expect_register(ADDR_LOOP_STATE, LOOP_STATE_RESET, "LOOP_STATE default");
    end
    expect_register(ADDR_TARGET, TARGET_DEFAULT, "TARGET default");
    expect_register(ADDR_LOOP_ACQ, LOOP_ACQ_DEFAULT, "LOOP_ACQ default");
    expect_register(ADDR_LOOP_TRACK, LOOP_TRACK_DEFAULT, "LOOP_TRACK default");
    expect_register(ADDR_LOOP_TIME, LOOP_TIME_DEFAULT, "LOOP_TIME default");
    expect_register(ADDR_LMS, 32'h0, "LMS default");
    for (int k = 0; k < fir_taps; k++)
      expect_register(ADDR_TAP0 + 12'(4 * k), k == main_tap ? MAIN_TAP_DEFAULT : 32'h0, $sformatf("TAP%0d default", k));
  endtask

  task automatic find_taps();
    logic [31:0] data;
    int found;
    found = -1;
    for (int k = 0; k < MAX_TAPS; k++) begin
      axi_read(ADDR_TAP0 + 12'(4 * k), data);
      if (data == MAIN_TAP_DEFAULT && found < 0)
        found = k;
      else
        check_value($sformatf("TAP%0d after reset", k), data, 32'h0);
    end
    check(found >= 0, "no tap reads 0x4000 after reset");
    if (found >= 0) begin
      main_tap = found;
      design_taps = 2 * (found + 1);
    end
    $display("main tap %0d of %0d", main_tap, design_taps);
  endtask

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic check_rw_register(input logic [11:0] addr, input logic [31:0] fields, input string name);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] pattern;
    logic [3:0] strobes [7];
    longint handshake_edge;
    strobes = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h5, 4'hA, 4'h0};
    axi_write(addr, 32'hFFFF_FFFF);
    expect_register(addr, fields, {name, " all ones"});
    axi_write(addr, 32'h0);
    expect_register(addr, 32'h0, {name, " all zeros"});
    value = 32'h0;
    for (int i = 0; i < 7; i++) begin
      pattern = 32'hA5C3_5A3C ^ (32'h1111_1111 * i);
      axi_write_strobe(addr, pattern, strobes[i], handshake_edge);
      value = ((value & ~byte_mask(strobes[i])) | (pattern & byte_mask(strobes[i]))) & fields;
      axi_read(addr, data);
      check_value($sformatf("%s after strobe %b", name, strobes[i]), data, value);
    end
  endtask

  task automatic check_status_w1c();
    logic [31:0] data;
    longint handshake_edge;
    axi_write(ADDR_STATUS, STATUS_REFUSED);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing REFUSED");
    // REPLAY sits in byte 1: a write without that strobe requests nothing
    axi_write_strobe(ADDR_CONTROL, CONTROL_REPLAY | CONTROL_RECORD, 4'h1, handshake_edge);
    cycles(6);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after REPLAY written without its byte strobe");
    axi_write_strobe(ADDR_CONTROL, CONTROL_REPLAY | CONTROL_RECORD, 4'h2, handshake_edge);
    cycles(6);
    expect_register(ADDR_STATUS, STATUS_REFUSED, "STATUS after a replay request with LENGTH zero");
    expect_register(ADDR_CONTROL, CONTROL_RECORD, "CONTROL reads REPLAY as zero");
    axi_write(ADDR_STATUS, 32'h0);
    expect_register(ADDR_STATUS, STATUS_REFUSED, "REFUSED after writing 0 to STATUS");
    axi_write(ADDR_STATUS, STATUS_FULL | STATUS_RECORDING | STATUS_REPLAYING);
    expect_register(ADDR_STATUS, STATUS_REFUSED, "REFUSED after writing other STATUS bits");
    axi_write_strobe(ADDR_STATUS, STATUS_REFUSED, 4'h2, handshake_edge);
    expect_register(ADDR_STATUS, STATUS_REFUSED, "REFUSED after a W1C write without byte 0");
    axi_write_strobe(ADDR_STATUS, STATUS_REFUSED, 4'h1, handshake_edge);
    expect_register(ADDR_STATUS, 32'h0, "REFUSED after writing 1");
  endtask

  task automatic check_read_only();
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_LENGTH, 32'hFFFF_FFFF);
    axi_write(ADDR_LOOP_STATE, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_LENGTH, 32'h0, "LENGTH after a write");
    expect_register(ADDR_LOOP_STATE, LOOP_STATE_RESET, "LOOP_STATE after a write");
  endtask

  // address bits 1:0 are ignored
  task automatic check_byte_addresses();
    expect_register(ADDR_ID | 12'h003, ID_VALUE, "ID at byte address 3");
    axi_write(ADDR_LMS | 12'h002, 32'h0000_0005);
    expect_register(ADDR_LMS | 12'h001, 32'h0000_0005, "LMS written and read at unaligned addresses");
    axi_write(ADDR_LMS, 32'h0);
  endtask

  task automatic check_unmapped();
    logic [11:0] unmapped [10];
    unmapped = '{12'h028, 12'h02C, 12'h040, 12'h0FC, ADDR_TAP0 + 12'(4 * fir_taps), 12'h1FC,
                 12'h200, 12'h404, 12'h810, 12'hFFC};
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'h1234_5678);
      expect_register(unmapped[i], 32'h0, "unmapped address");
    end
    // writes above must not reach a register through an alias
    check_defaults(1'b1);
  endtask

  task automatic check_same_edge(input logic [11:0] addr, input logic [31:0] new_value, input string name);
    logic [31:0] old_value;
    logic [31:0] data;
    longint write_edge;
    longint read_edge;
    axi_read(addr, old_value);
    fork
      axi_write_strobe(addr, new_value, 4'hF, write_edge);
      axi_read_edge(addr, data, read_edge);
    join
    check(write_edge == read_edge, $sformatf("%s: write and read accepted at edges %0d and %0d", name, write_edge, read_edge));
    check_value({name, ": read accepted with the write"}, data, old_value);
    expect_register(addr, new_value, {name, ": read after the write"});
  endtask

  task automatic expect_refused(input string when);
    logic [31:0] data;
    axi_read(ADDR_STATUS, data);
    check(data[3], $sformatf("replay request %s not refused, STATUS 0x%08h", when, data));
    axi_write(ADDR_STATUS, STATUS_REFUSED);
  endtask

  task automatic loop_state_watch(input int reads, output int states_seen);
    logic [31:0] data;
    int previous;
    states_seen = 0;
    previous = 0;
    repeat (reads) begin
      axi_read(ADDR_LOOP_STATE, data);
      check(data[31:18] == 0 && data[15:14] == 0, $sformatf("LOOP_STATE unused bits set: 0x%08h", data));
      if (data[17:16] != 0) begin
        check(int'(data[17:16]) >= previous, $sformatf("loop state went back from %0d to %0d", previous, data[17:16]));
        states_seen = states_seen | (1 << data[17:16]);
        previous = data[17:16];
      end
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] taps_before [MAX_TAPS];
    logic [31:0] written;
    int states_seen;
    int moved;
    int side_low;
    int side_high;
    int far_tap;
    bit refused_during_replay;
    power_up();
    release_core_reset();

    // defaults, taps and the map
    find_taps();
    fir_taps = design_taps;
    check_defaults(1'b1);
    check_unmapped();
    check_byte_addresses();
    check_read_only();

    // read/write fields and byte strobes
    check_rw_register(ADDR_CONTROL, 32'h0000_0003, "CONTROL");
    check_rw_register(ADDR_TARGET, 32'h000F_FFFF, "TARGET");
    check_rw_register(ADDR_LOOP_ACQ, 32'h000F_0F0F, "LOOP_ACQ");
    check_rw_register(ADDR_LOOP_TRACK, 32'h000F_0F0F, "LOOP_TRACK");
    check_rw_register(ADDR_LOOP_TIME, 32'h00FF_FFFF, "LOOP_TIME");
    check_rw_register(ADDR_LMS, 32'h0000_0007, "LMS");
    for (int k = 0; k < fir_taps; k++)
      check_rw_register(ADDR_TAP0 + 12'(4 * k), 32'h0000_FFFF, $sformatf("TAP%0d", k));
    check_status_w1c();

    // read and write of one register at one edge
    check_same_edge(ADDR_LOOP_TIME, 32'h0000_1404, "LOOP_TIME");
    check_same_edge(ADDR_TAP0 + 12'(4 * (main_tap + 2)), 32'h0000_0321, "tap");

    // back to the defaults for the sectors
    axi_write(ADDR_TAP0 + 12'(4 * (main_tap + 2)), 32'h0);
    axi_write(ADDR_TAP0 + 12'(4 * main_tap), MAIN_TAP_DEFAULT);
    for (int k = 0; k < fir_taps; k++)
      if (k != main_tap)
        axi_write(ADDR_TAP0 + 12'(4 * k), 32'h0);
    axi_write(ADDR_TARGET, TARGET_DEFAULT);
    axi_write(ADDR_LOOP_ACQ, LOOP_ACQ_DEFAULT);
    axi_write(ADDR_LOOP_TRACK, LOOP_TRACK_DEFAULT);
    axi_write(ADDR_LMS, 32'h0);
    axi_write(ADDR_LOOP_TIME, 32'h0000_1404);
    axi_write(ADDR_CONTROL, CONTROL_RECORD);

    // recorded sector: refused request while recording, writes during the sector
    source_reset(11);
    fork
      sector(300);
      begin
        loop_state_watch(30, states_seen);
        check(states_seen[3], "tracking state never read during the sector");
      end
      begin
        cycles(40);
        axi_read(ADDR_STATUS, data);
        check(data[3:0] == 4'b0001, $sformatf("STATUS while recording: 0x%08h", data));
        axi_write(ADDR_CONTROL, CONTROL_RECORD | CONTROL_REPLAY);
        expect_refused("while recording");
        axi_write(ADDR_LOOP_TRACK, 32'h0003_0108);
        axi_write(ADDR_CONTROL, 32'h0);
        axi_write(ADDR_TARGET, 32'h0000_FF11);
        axi_write(ADDR_LOOP_ACQ, 32'h0006_070C);
      end
    join
    wait_frames_done(100);
    expect_register(ADDR_LENGTH, 32'd300, "LENGTH after a 300-cycle gate with RECORD cleared in it");
    axi_read(ADDR_STATUS, data);
    check(data[3:0] == 4'b0000, $sformatf("STATUS after recording: 0x%08h", data));
    expect_register(ADDR_LOOP_TRACK, 32'h0003_0108, "LOOP_TRACK written during a sector");

    // live read without recording: refused request, nothing recorded
    axi_write(ADDR_CONTROL, 32'h0);
    fork
      sector(120);
      begin
        cycles(30);
        axi_write(ADDR_CONTROL, CONTROL_REPLAY);
        expect_refused("while a gate is active");
      end
    join
    wait_frames_done(100);
    expect_register(ADDR_LENGTH, 32'd300, "LENGTH after a gate without RECORD");

    // replay, and a second request while it runs
    replay_window = 1'b1;
    replay_request_edge = core_edge;
    axi_write_strobe(ADDR_CONTROL, CONTROL_REPLAY, 4'hF, replay_handshake_edge);
    axi_read(ADDR_STATUS, data);
    check(data[1] && !data[3], $sformatf("STATUS after an accepted replay request: 0x%08h", data));
    axi_write(ADDR_CONTROL, CONTROL_REPLAY);
    axi_read(ADDR_STATUS, data);
    refused_during_replay = data[3];
    check(data[1], "replay ended too early to test a second request");
    check(refused_during_replay, $sformatf("replay request while replaying not refused, STATUS 0x%08h", data));
    axi_write(ADDR_STATUS, STATUS_REFUSED);
    wait_frames_done(400);
    begin
      int f;
      f = frame_after(replay_request_edge);
      check(f >= 0 && frame_length[f] == 300 && !frame_aborted[f],
            $sformatf("replay frame of %0d pairs for LENGTH 300", f >= 0 ? frame_length[f] : -1));
      check(f >= 0 && frame_start[f] == replay_handshake_edge + 26,
            "first replayed pair not 26 core edges after the REPLAY handshake");
      check(f >= 0 && !frame_phy_moved[f], "PHY codes moved during the replay");
      check(f >= 0 && frame_after(frame_start[f]) < 0, "more than one frame from the replay");
    end
    axi_read(ADDR_STATUS, data);
    check(data[3:0] == 4'b0000, $sformatf("STATUS after the replay: 0x%08h", data));

    // tap write during LMS updates
    side_low = main_tap - 1;
    side_high = main_tap + 1;
    far_tap = main_tap + 2;
    axi_write(ADDR_TAP0 + 12'(4 * side_low), 32'h0000_0800);
    axi_write(ADDR_TAP0 + 12'(4 * side_high), 32'h0000_F800);
    axi_write(ADDR_LMS, 32'h0);
    axi_write(ADDR_CONTROL, CONTROL_LMS);
    source_reset(23);
    fork
      sector(360);
      begin
        cycles(120);
        for (int k = 0; k < fir_taps; k++)
          axi_read(ADDR_TAP0 + 12'(4 * k), taps_before[k]);
        axi_read(ADDR_TAP0 + 12'(4 * far_tap), data);
        written = {16'h0, data[15:0] ^ 16'h2000};
        axi_write(ADDR_TAP0 + 12'(4 * far_tap), written);
        axi_read(ADDR_TAP0 + 12'(4 * far_tap), data);
        check(int'($signed(data[15:0])) - int'($signed(written[15:0])) <= 64
              && int'($signed(written[15:0])) - int'($signed(data[15:0])) <= 64,
              $sformatf("tap write during LMS updates: read 0x%04h soon after writing 0x%04h", data[15:0], written[15:0]));
        cycles(60);
        moved = 0;
        for (int k = 0; k < fir_taps; k++) begin
          axi_read(ADDR_TAP0 + 12'(4 * k), data);
          if (k == main_tap)
            check_value("main tap under LMS", data, MAIN_TAP_DEFAULT);
          else if (data != taps_before[k])
            moved = moved + 1;
        end
        check(moved > 0, "no tap moved under LMS in tracking");
      end
    join
    wait_frames_done(100);
    begin
      logic [31:0] low;
      logic [31:0] high;
      axi_read(ADDR_TAP0 + 12'(4 * side_low), low);
      axi_read(ADDR_TAP0 + 12'(4 * side_high), high);
      check(low != 32'h0800 || taps_before[side_low] != 32'h0800, "tap beside the main tap never adapted");
      check(16'(high[15:0] - low[15:0]) == 16'hF000,
            $sformatf("taps beside the main tap 0x%04h and 0x%04h lost their programmed difference", low[15:0], high[15:0]));
    end

    lms_saturation();
    gain_clamp();
  endtask

  // LMS SATURATION
  // Full-scale samples of alternating sign, x[n] = 31 (-1)**n, and taps whose
  // alternating sum is far below zero drive the FIR output to its limits with
  // the sign of -(-1)**n. Every error then has that sign, so v[k] is
  // -2 (-1)**k on every pair: even taps rise and odd taps fall by 2**(mu+1).
  // Tap 0 starts one step below the top and the last tap one step above the
  // bottom, so both must stop at the limits.

  task automatic lms_saturation();
    logic [15:0] preset [MAX_TAPS];
    int expected [MAX_TAPS];
    int step;
    int last_tap;
    int gate_pairs;
    logic [31:0] data;
    last_tap = fir_taps - 1;
    gate_pairs = 8;
    for (int k = 0; k < fir_taps; k++) begin
      if (k == main_tap)
        preset[k] = 16'h4000;
      else if (k == 0)
        preset[k] = 16'h7F01;
      else if (k == last_tap)
        preset[k] = 16'h80FF;
      else if (k % 2 == 1)
        preset[k] = 16'h7F00;
      else
        preset[k] = 16'h8000;
    end
    axi_write(ADDR_CONTROL, 32'h0);
    axi_write(ADDR_TARGET, TARGET_DEFAULT);
    axi_write(ADDR_LOOP_TIME, 32'h0);
    axi_write(ADDR_LMS, 32'h0000_0007);
    for (int k = 0; k < fir_taps; k++)
      axi_write(ADDR_TAP0 + 12'(4 * k), {16'h0, preset[k]});
    axi_write(ADDR_CONTROL, CONTROL_LMS);

    // expected accumulators, saturated after every pair
    for (int k = 0; k < fir_taps; k++)
      expected[k] = int'($signed(preset[k]));
    for (int pair = 0; pair < gate_pairs; pair++) begin
      for (int k = 0; k < fir_taps; k++) begin
        if (k == main_tap)
          continue;
        if (k == main_tap - 1 || k == main_tap + 1)
          step = -2 * ((main_tap - 1) % 2 == 0 ? 1 : -1) - 2 * ((main_tap + 1) % 2 == 0 ? 1 : -1);
        else
          step = -2 * (k % 2 == 0 ? 1 : -1);
        expected[k] = expected[k] - step * 128;
        if (expected[k] > 32767)
          expected[k] = 32767;
        if (expected[k] < -32768)
          expected[k] = -32768;
      end
    end

    @(posedge drive_clk);
    adc_sample0 = 6'd31;
    adc_sample1 = 6'h21;
    cycles(24);
    adc_read_gate = 1'b1;
    cycles(gate_pairs);
    adc_read_gate = 1'b0;
    cycles(4);
    adc_sample0 = '0;
    adc_sample1 = '0;
    wait_frames_done(100);
    cycles(8);
    for (int k = 0; k < fir_taps; k++) begin
      axi_read(ADDR_TAP0 + 12'(4 * k), data);
      check_value($sformatf("TAP%0d after %0d pairs that push it one way", k, gate_pairs), data,
                  {16'h0, 16'(expected[k])});
    end
    axi_write(ADDR_CONTROL, 32'h0);
    axi_write(ADDR_LMS, 32'h0);
    for (int k = 0; k < fir_taps; k++)
      axi_write(ADDR_TAP0 + 12'(4 * k), k == main_tap ? MAIN_TAP_DEFAULT : 32'h0);
  endtask

  // GAIN CLAMP
  // Noise-free samples 1.25 times the size that the target expects give the
  // gain error 4 |u| on every sample, so with the largest kg the gain
  // accumulator falls on every pair until it stops at 0.

  task automatic gain_clamp();
    int previous;
    bit rose;
    axi_write(ADDR_LOOP_TIME, 32'h0000_FF00);
    axi_write(ADDR_LOOP_ACQ, 32'h000F_0000);
    core_reset(2);
    cycles(8);
    check(phy_gain == 6'd32, $sformatf("phy_gain %0d after rst_n, expected 32", phy_gain));
    source_noise = 0;
    source_scale = 5;
    source_reset(31);
    rose = 1'b0;
    fork
      sector(160);
      begin
        previous = phy_gain;
        repeat (200) begin
          @(posedge drive_clk);
          if (phy_gain > previous)
            rose = 1'b1;
          previous = phy_gain;
        end
      end
    join
    check(!rose, "phy_gain rose while every gain error was positive");
    check(phy_gain == 6'd0, $sformatf("phy_gain %0d after a long gate of oversized samples, expected 0", phy_gain));
    wait_frames_done(100);
    source_noise = 1;
    source_scale = 4;
    axi_write(ADDR_LOOP_ACQ, LOOP_ACQ_DEFAULT);
    axi_write(ADDR_LOOP_TIME, LOOP_TIME_DEFAULT);
  endtask

  // DETECTOR AGAINST THE MODEL
  // Each sector starts from a core reset with the settings held, so the model
  // starts with the core. The samples are either the EPR4 source with noise
  // or uniform within an amplitude, which gives close and tied metrics.

  logic [31:0] random_state = 32'h0000_0003;

  // uniform in -amplitude .. amplitude, or over the whole ADC range from 32
  function automatic logic [5:0] random_sample(input int amplitude);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (amplitude >= 32)
      return random_state[5:0];
    return 6'(int'(random_state[15:0] % (2 * amplitude + 1)) - amplitude);
  endfunction

  task automatic random_pairs(input int len, input int amplitude);
    for (int i = 0; i < len; i++) begin
      @(posedge drive_clk);
      adc_sample0 = random_sample(amplitude);
      adc_sample1 = random_sample(amplitude);
      adc_read_gate = 1'b1;
    end
    @(posedge drive_clk);
    adc_read_gate = 1'b0;
    adc_sample0 = '0;
    adc_sample1 = '0;
  endtask

  task automatic model_settings(input logic [31:0] target, input int taps [MAX_TAPS]);
    axi_write(ADDR_TARGET, target);
    for (int k = 0; k < fir_taps; k++)
      axi_write(ADDR_TAP0 + 12'(4 * k), {16'h0, 8'(taps[k]), 8'h00});
    model_target = target[19:0];
    for (int k = 0; k < fir_taps; k++)
      model_taps[k] = 8'(taps[k]);
    cycles(4);
    core_reset(2);
    cycles(8);
  endtask

  task automatic test_detector_model();
    int taps [MAX_TAPS];
    int compared_before;
    int aborts_before;
    axi_write(ADDR_CONTROL, 32'h0);
    model_tracking = 1'b1;

    // EPR4 target and main tap only, noisy EPR4 samples
    foreach (taps[k])
      taps[k] = (k == main_tap) ? 64 : 0;
    model_settings(TARGET_DEFAULT, taps);
    source_noise = 3;
    source_reset(41);
    sector(2000);
    wait_frames_done(100);

    // target 1 2 -2 -1 0 with its fitted taps, samples within +-16, and a
    // core reset in the middle of the gate, whose rest is ignored. Many
    // candidates then lie within a few units of each other.
    taps = '{1, -11, -33, 127, -33, -11, 2, -2, 0, 0, 0, 0, 0, 0, 0, 0};
    if (fir_taps != 8)
      foreach (taps[k])
        taps[k] = (k == main_tap) ? 127 : ((k == main_tap + 1) ? -33 : 0);
    model_settings(32'h0000_FE21, taps);
    aborts_before = abort_count;
    fork
      random_pairs(3000, 16);
      begin
        cycles(1500);
        core_reset(1);
      end
    join
    wait_frames_done(100);
    check(abort_count == aborts_before + 1, "core reset in a uniform-sample gate did not abort its frame");

    // large taps that drive the FIR into saturation at both ends
    foreach (taps[k])
      taps[k] = 0;
    taps[main_tap] = 127;
    taps[main_tap - 1] = -128;
    taps[main_tap + 1] = 100;
    model_settings(32'h0000_FF11, taps);
    random_pairs(800, 32);
    wait_frames_done(100);

    model_tracking = 1'b0;
    $display("%0d pairs compared with the detector model", model_compared);
    check(model_compared >= 4000, $sformatf("only %0d pairs compared with the detector model", model_compared));
    foreach (taps[k])
      taps[k] = (k == main_tap) ? 64 : 0;
    model_settings(TARGET_DEFAULT, taps);
    source_noise = 1;
  endtask

  // LMS AFTER A SHORT CORE RESET
  // rst_n clears the input signs that LMS keeps, so a pair that adapts right
  // after a one-cycle reset sees zero for the samples captured before it. The
  // gate's own samples are zero, so no tap may move. The target 1 0 0 0 0 has
  // no zero level, so the error is never zero and each update has a sign.

  task automatic test_lms_after_reset();
    logic [31:0] taps_before [MAX_TAPS];
    logic [31:0] data;
    axi_write(ADDR_TARGET, 32'h0000_0001);
    axi_write(ADDR_LOOP_TIME, 32'h0);
    axi_write(ADDR_LMS, 32'h0000_0004);
    axi_write(ADDR_CONTROL, CONTROL_LMS);
    for (int k = 0; k < fir_taps; k++)
      axi_read(ADDR_TAP0 + 12'(4 * k), taps_before[k]);
    @(posedge drive_clk);
    adc_sample0 = 6'd21;
    adc_sample1 = 6'd13;
    cycles(10);
    // rst_n sampled low at edge k clears the core at edge k + 3; the samples
    // of edges k + 1 and k + 2 are the last ones before the clear
    rst_n = 1'b0;
    @(posedge drive_clk);
    rst_n = 1'b1;
    cycles(2);
    adc_sample0 = '0;
    adc_sample1 = '0;
    @(posedge drive_clk);
    adc_read_gate = 1'b1;
    cycles(40);
    adc_read_gate = 1'b0;
    wait_frames_done(100);
    cycles(8);
    for (int k = 0; k < fir_taps; k++) begin
      axi_read(ADDR_TAP0 + 12'(4 * k), data);
      check_value($sformatf("TAP%0d after zero samples that follow a one-cycle rst_n", k), data, taps_before[k]);
    end
    axi_write(ADDR_CONTROL, 32'h0);
    axi_write(ADDR_LMS, 32'h0);
    axi_write(ADDR_TARGET, TARGET_DEFAULT);
  endtask

  // TEST: RESETS

  logic [31:0] settings [6];
  logic [11:0] settings_addr [6];

  task automatic program_settings();
    settings_addr = '{ADDR_TARGET, ADDR_LOOP_ACQ, ADDR_LOOP_TRACK, ADDR_LOOP_TIME, ADDR_LMS, ADDR_TAP0 + 12'h004};
    settings = '{32'h0000_FF21, 32'h0006_050C, 32'h0003_0108, 32'h0000_1804, 32'h0000_0002, 32'h0000_0300};
    foreach (settings[i])
      axi_write(settings_addr[i], settings[i]);
  endtask

  task automatic check_settings(input string when);
    foreach (settings[i])
      expect_register(settings_addr[i], settings[i], $sformatf("setting %0d %s", i, when));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int aborts_before;
    int frames_before;
    int f;
    longint write_edge;
    int waited;
    power_up();
    release_core_reset();
    find_taps();
    fir_taps = design_taps;
    program_settings();

    // recorded sector, then rst_n alone in a second one
    source_reset(5);
    sector(120);
    wait_frames_done(100);
    expect_register(ADDR_LENGTH, 32'd120, "LENGTH after a 120-cycle gate");
    axi_write(ADDR_CONTROL, 32'h0);
    aborts_before = abort_count;
    frames_before = frame_count;
    fork
      sector(150);
      begin
        cycles(70);
        core_reset(4);
        // an access in the first cycle after the reset ends
        reg_align();
        expect_register(ADDR_TARGET, 32'h0000_FF21, "TARGET read right after rst_n");
      end
      begin
        cycles(60);
        repeat (4)
          axi_write(ADDR_LOOP_TIME, 32'h0000_1804);
      end
    join
    wait_frames_done(100);
    check(abort_count == aborts_before + 1, "rst_n in a sector did not abort exactly one frame");
    check(frame_count == frames_before + 1, "a frame came from the rest of a gate cut by rst_n");
    sector(80);
    wait_frames_done(100);
    f = frame_count - 1;
    check(f > frames_before && !frame_aborted[f] && frame_length[f] == 80, "no clean frame after the core reset");
    check_settings("after rst_n");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after rst_n");
    expect_register(ADDR_LENGTH, 32'h0, "LENGTH after rst_n");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after rst_n");
    for (int k = 0; k < fir_taps; k++)
      if (k != 1)
        expect_register(ADDR_TAP0 + 12'(4 * k), k == main_tap ? MAIN_TAP_DEFAULT : 32'h0, $sformatf("TAP%0d after rst_n", k));

    // core reset with no frame open: no abort, codes back to 0/32
    source_reset(6);
    sector(60);
    wait_frames_done(100);
    aborts_before = abort_count;
    core_reset(3);
    cycles(8);
    check(abort_count == aborts_before, "ldpc_abort with no open frame");
    expect_register(ADDR_LOOP_STATE, LOOP_STATE_RESET, "LOOP_STATE after rst_n");

    // one-cycle rst_n pulse in an open frame
    aborts_before = abort_count;
    source_reset(8);
    fork
      sector(100);
      begin
        cycles(60);
        core_reset(1);
      end
    join
    wait_frames_done(100);
    check(abort_count == aborts_before + 1, "a one-cycle rst_n in a frame did not abort it once");

    // axi_aresetn alone in a sector: registers to defaults, the stream goes on
    axi_write(ADDR_CONTROL, CONTROL_RECORD);
    program_settings();
    frames_before = frame_count;
    aborts_before = abort_count;
    source_reset(7);
    fork
      sector(200);
      begin
        longint first_high_edge;
        longint read_edge;
        cycles(30);
        axi_write(ADDR_CONTROL, CONTROL_RECORD | CONTROL_REPLAY);
        axi_read(ADDR_STATUS, data);
        check(data[3], "replay request during a gate not refused");
        cycles(20);
        reg_align();
        axi_aresetn = 1'b0;
        repeat (3) reg_wait();
        axi_aresetn = 1'b1;
        first_high_edge = core_edge + 2;
        // a read valid in the first cycle after the reset ends
        repeat (3) reg_wait();
        axi_read_edge(ADDR_TARGET, data, read_edge);
        check_value("TARGET read right after axi_aresetn", data, TARGET_DEFAULT);
        check(read_edge == first_high_edge + 8,
              $sformatf("read after axi_aresetn completed %0d core edges after the pin was sampled high, expected 8",
                        read_edge - first_high_edge));
        axi_read(ADDR_STATUS, data);
        check(data[3:2] == 2'b00, $sformatf("axi_aresetn left FULL or REFUSED set: STATUS 0x%08h", data));
      end
    join
    wait_frames_done(100);
    check(abort_count == aborts_before, "axi_aresetn aborted a frame");
    check(frame_count == frames_before + 1 && frame_length[frame_count - 1] == 200,
          "the sector across axi_aresetn did not give one frame of 200 pairs");
    expect_register(ADDR_LENGTH, 32'd200, "LENGTH recorded across axi_aresetn");
    check_defaults(1'b0);

    // one-cycle axi_aresetn pulse with a write and a read answered and two more waiting
    program_settings();
    reg_align();
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = ADDR_LOOP_TIME;
    axi_wdata = 32'h0000_2222;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = ADDR_TARGET;
    axi_arvalid = 1'b1;
    begin
      bit write_taken;
      bit read_taken;
      write_taken = 1'b0;
      read_taken = 1'b0;
      waited = 0;
      while (!(write_taken && read_taken) && waited < 10) begin
        @(negedge clk);
        reg_wait();
        if (axi_awready_seen && !write_taken) begin
          write_taken = 1'b1;
          axi_wdata = 32'h0000_3333;
        end
        if (axi_arready_seen && !read_taken) begin
          read_taken = 1'b1;
          axi_araddr = ADDR_LOOP_TIME;
        end
        waited = waited + 1;
      end
      check(write_taken && read_taken, "first write and read never accepted");
    end
    repeat (2) reg_wait();
    @(negedge clk);
    check(axi_bvalid && axi_rvalid, "responses not pending before the reset pulse");
    check_value("read answered before the reset pulse", axi_rdata, 32'h0000_FF21);
    reg_wait();
    axi_aresetn = 1'b0;
    reg_wait();
    axi_aresetn = 1'b1;
    // the waiting write and read go through once every stage has released
    waited = 0;
    forever begin
      @(negedge clk);
      if (axi_awready || axi_arready || waited > 10)
        break;
      waited = waited + 1;
      reg_wait();
    end
    check(axi_awready && axi_arready, "waiting write and read not accepted together after the reset pulse");
    check(waited == 3 + ACCEPT_LATENCY,
          $sformatf("accepted %0d reg_clk cycles after the pin rose, expected %0d", waited, 3 + ACCEPT_LATENCY));
    reg_wait();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    @(negedge clk);
    check(axi_bvalid && axi_rvalid, "no response after the reset pulse");
    check_value("read accepted with the write after the reset pulse", axi_rdata, LOOP_TIME_DEFAULT);
    reg_wait();
    expect_register(ADDR_LOOP_TIME, 32'h0000_3333, "write accepted after the reset pulse");
    expect_register(ADDR_TARGET, TARGET_DEFAULT, "TARGET after the reset pulse");

    test_detector_model();
    test_lms_after_reset();
  endtask

  // TEST: GATES

  task automatic read_taps(output logic [31:0] taps [MAX_TAPS]);
    for (int k = 0; k < fir_taps; k++)
      axi_read(ADDR_TAP0 + 12'(4 * k), taps[k]);
  endtask

  task automatic expect_gate_ignored(input string when, input logic [11:0] words, input logic [31:0] length,
                                     input logic [13:0] codes);
    logic [31:0] data;
    axi_read(ADDR_STATUS, data);
    check(!data[0], $sformatf("STATUS.RECORDING set %s: STATUS 0x%08h", when, data), "ignored gate recorded");
    check(data[27:16] == words, $sformatf("STATUS.WORDS %0d %s, expected %0d", data[27:16], when, words),
          "ignored gate recorded");
    axi_read(ADDR_LENGTH, data);
    check_value($sformatf("LENGTH %s", when), data, length, "ignored gate recorded");
    axi_read(ADDR_LOOP_STATE, data);
    check_value($sformatf("LOOP_STATE %s", when), data, {18'h0, codes}, "loops ran on an ignored gate");
  endtask

  task automatic gate_across_core_reset();
    logic [31:0] taps_before [MAX_TAPS];
    logic [31:0] taps_after [MAX_TAPS];
    logic [31:0] data;
    longint valid_before;
    longint moves_before;
    int frames_before;
    int aborts_before;
    int f;
    axi_write(ADDR_LMS, 32'h0000_0007);
    axi_write(ADDR_CONTROL, CONTROL_RECORD | CONTROL_LMS);
    read_taps(taps_before);
    frames_before = frame_count;
    aborts_before = abort_count;
    source_reset(51);
    fork
      sector(700);
      begin
        cycles(150);
        core_reset(2);
        cycles(4);
        valid_before = valid_cycles;
        moves_before = phy_moves;
        check(phy_phase == 8'd0 && phy_gain == 6'd32,
              $sformatf("PHY codes %0d/%0d after rst_n in a gate, expected 0/32", phy_phase, phy_gain));
        repeat (4) begin
          cycles(80);
          expect_gate_ignored("in a gate that stayed high through rst_n", 12'h0, 32'h0, 14'h2000);
        end
        check(adc_read_gate, "the gate fell before its ignored rest was checked");
      end
    join
    cycles(40);
    check(valid_cycles == valid_before,
          $sformatf("%0d ldpc_valid cycles from a gate that stayed high through rst_n", valid_cycles - valid_before),
          "stream from an ignored gate");
    check(phy_moves == moves_before && phy_phase == 8'd0 && phy_gain == 6'd32,
          $sformatf("PHY codes moved %0d times in a gate that stayed high through rst_n, now %0d/%0d",
                    phy_moves - moves_before, phy_phase, phy_gain), "loops ran on an ignored gate");
    check(frame_count == frames_before + 1 && abort_count == aborts_before + 1,
          $sformatf("%0d frames and %0d aborts from a gate cut by rst_n, expected one aborted frame",
                    frame_count - frames_before, abort_count - aborts_before), "stream from an ignored gate");
    expect_gate_ignored("after the ignored gate fell", 12'h0, 32'h0, 14'h2000);
    read_taps(taps_after);
    for (int k = 0; k < fir_taps; k++)
      check_value($sformatf("TAP%0d after a gate that stayed high through rst_n, with LMS on", k),
                  taps_after[k], taps_before[k], "LMS adapted on an ignored gate");

    axi_write(ADDR_CONTROL, CONTROL_RECORD);
    fork
      sector(300);
      begin
        cycles(120);
        axi_read(ADDR_STATUS, data);
        check(data[0], $sformatf("STATUS.RECORDING clear in the gate after an ignored one: 0x%08h", data));
        axi_read(ADDR_LOOP_STATE, data);
        check(data[17:16] != 2'd0, "loops idle in the gate after an ignored one");
      end
    join
    wait_frames_done(100);
    f = frame_count - 1;
    check(frame_count == frames_before + 2 && !frame_aborted[f] && frame_length[f] == 300
          && frame_start[f] == sector_first_edge + 20,
          $sformatf("the gate after an ignored one gave %0d frames, the last of %0d pairs",
                    frame_count - frames_before - 1, frame_length[f]));
    check(frame_phy_moved[f], "PHY codes held through the gate after an ignored one");
    expect_register(ADDR_LENGTH, 32'd300, "LENGTH after the gate that follows an ignored one");
  endtask

  task automatic gate_during_replay();
    logic [31:0] data;
    logic [31:0] status_before;
    logic [13:0] codes;
    longint moves_before;
    int frames_before;
    int f;
    int polls;
    bit replay_ended;
    axi_write(ADDR_CONTROL, CONTROL_RECORD);
    source_reset(52);
    sector(300);
    wait_frames_done(100);
    expect_register(ADDR_LENGTH, 32'd300, "LENGTH of the gate to replay");
    axi_read(ADDR_STATUS, status_before);
    codes = {phy_gain, phy_phase};
    moves_before = phy_moves;
    frames_before = frame_count;
    start_replay(CONTROL_RECORD, 300);
    fork
      begin
        cycles(60);
        source_reset(53);
        sector(900);
      end
      begin
        replay_ended = 1'b0;
        polls = 0;
        while (!replay_ended && polls < 40) begin
          cycles(20);
          axi_read(ADDR_STATUS, data);
          replay_ended = !data[1];
          polls = polls + 1;
        end
        check(replay_ended && adc_read_gate, "the replay did not end while the later gate was high");
        expect_gate_ignored("in a gate that rose during a replay", status_before[27:16], 32'd300, codes);
        axi_write(ADDR_CONTROL, CONTROL_RECORD | CONTROL_REPLAY);
        axi_read(ADDR_STATUS, data);
        check(data[3] && !data[1],
              $sformatf("replay request while an ignored gate is high not refused, STATUS 0x%08h", data));
        axi_write(ADDR_STATUS, STATUS_REFUSED);
        cycles(200);
        expect_gate_ignored("late in a gate that rose during a replay", status_before[27:16], 32'd300, codes);
        check(adc_read_gate, "the gate that rose during the replay fell too early");
      end
    join
    cycles(40);
    f = frames_before;
    check(frame_count == frames_before + 1,
          $sformatf("%0d frames from a replay and a gate that rose during it, expected the replay's only",
                    frame_count - frames_before), "stream from an ignored gate");
    check(frame_count > f && !frame_aborted[f] && frame_length[f] == 300 && frame_start[f] == replay_handshake_edge + 26,
          $sformatf("replay frame of %0d pairs from edge %0d, expected 300 from edge %0d", frame_length[f],
                    frame_start[f], replay_handshake_edge + 26));
    check(phy_moves == moves_before && {phy_gain, phy_phase} == codes,
          $sformatf("PHY codes moved %0d times during a replay and the gate that rose in it",
                    phy_moves - moves_before), "loops ran on an ignored gate");
    expect_gate_ignored("after the gate that rose during a replay", status_before[27:16], 32'd300, codes);

    source_reset(54);
    sector(200);
    wait_frames_done(100);
    f = frame_count - 1;
    check(frame_count == frames_before + 2 && !frame_aborted[f] && frame_length[f] == 200
          && frame_start[f] == sector_first_edge + 20,
          $sformatf("the gate after an ignored one gave %0d frames, the last of %0d pairs",
                    frame_count - frames_before - 1, frame_length[f]));
    expect_register(ADDR_LENGTH, 32'd200, "LENGTH after the gate that follows an ignored one");
  endtask

  task automatic replay_after_gate_fall();
    logic [31:0] data;
    longint handshake_edge;
    longint fall_edge;
    int gate_length;
    int frames_before;
    int live;
    int replayed;
    bit refused;
    bit last_refused;
    bit refused_with_gate_high;
    gate_length = 120;
    refused_with_gate_high = 1'b0;
    last_refused = 1'b1;
    axi_write(ADDR_CONTROL, CONTROL_RECORD);
    for (int i = 0; i < 18; i++) begin
      frames_before = frame_count;
      source_reset(60 + i);
      if (i % 2 == 1)
        @(posedge drive_clk);
      fork
        sector(gate_length);
        begin
          cycles(gate_length - 6 + 2 * (i / 2));
          replay_window = 1'b1;
          replay_request_edge = core_edge;
          axi_write_strobe(ADDR_CONTROL, CONTROL_RECORD | CONTROL_REPLAY, 4'hF, handshake_edge);
          replay_handshake_edge = handshake_edge;
        end
      join
      fall_edge = sector_first_edge + gate_length;
      cycles(gate_length + 60);
      axi_read(ADDR_STATUS, data);
      refused = data[3];
      if (refused)
        replay_window = 1'b0;
      wait_frames_done(100);
      if (refused)
        $display("replay request taken %0d core edges after the gate fell: refused", handshake_edge - fall_edge);
      else
        $display("replay request taken %0d core edges after the gate fell: accepted", handshake_edge - fall_edge);
      live = frames_before;
      check(frame_count > live && !frame_aborted[live] && frame_length[live] == gate_length
            && frame_start[live] == sector_first_edge + 20 && frame_end[live] == fall_edge + 19,
            $sformatf("live frame of %0d pairs ending at edge %0d, expected %0d ending at edge %0d",
                      frame_length[live], frame_end[live], gate_length, fall_edge + 19), "live frame joined by a replay");
      if (handshake_edge + 1 < fall_edge) begin
        check(refused, "replay request seen with the gate high not refused");
        refused_with_gate_high = 1'b1;
      end
      if (refused) begin
        check(frame_count == live + 1, "a refused replay request gave a frame");
      end else begin
        replayed = live + 1;
        check(frame_count == live + 2, $sformatf("%0d frames after an accepted replay request, expected 2",
                                                 frame_count - frames_before));
        check(frame_count > replayed && frame_start[replayed] > frame_end[live] + 1,
              "replay frame follows the live frame with no idle cycle", "live frame joined by a replay");
        check(frame_count > replayed && !frame_aborted[replayed] && frame_length[replayed] == gate_length
              && frame_start[replayed] == handshake_edge + 26,
              $sformatf("replay frame of %0d pairs from %0d edges after the handshake, expected %0d from 26",
                        frame_length[replayed], frame_start[replayed] - handshake_edge, gate_length),
              "live frame joined by a replay");
      end
      expect_register(ADDR_LENGTH, 32'(gate_length), "LENGTH after a gate with a replay request at its end");
      axi_write(ADDR_STATUS, STATUS_REFUSED);
      last_refused = refused;
    end
    check(refused_with_gate_high, "no replay request was seen with the gate high");
    check(!last_refused, $sformatf("replay request taken %0d core edges after the gate fell was refused",
                                   handshake_edge - fall_edge));
  endtask

  task automatic test_gates();
    power_up();
    release_core_reset();
    find_taps();
    fir_taps = design_taps;
    gate_across_core_reset();
    gate_during_replay();
    replay_after_gate_fall();
  endtask

  // TEST: REPLAY WITH LMS
  // With the default loop times the live gate reaches tracking at pair 260.

  task automatic replay_with_lms(input int gate_length, input int seed, input bit tracking);
    logic [31:0] taps_before [MAX_TAPS];
    logic [31:0] taps_after [MAX_TAPS];
    int frames_before;
    int side_moved;
    int f;
    axi_write(ADDR_CONTROL, CONTROL_RECORD);
    read_taps(taps_before);
    source_reset(seed);
    sector(gate_length);
    wait_frames_done(100);
    expect_register(ADDR_LENGTH, 32'(gate_length), "LENGTH of the gate to replay with LMS");
    read_taps(taps_after);
    for (int k = 0; k < fir_taps; k++)
      check_value($sformatf("TAP%0d after a live gate with LMS off", k), taps_after[k], taps_before[k]);
    axi_write(ADDR_CONTROL, CONTROL_LMS);
    frames_before = frame_count;
    start_replay(CONTROL_LMS, gate_length);
    wait_frames_done(gate_length + 200);
    f = frames_before;
    check(frame_count == frames_before + 1 && !frame_aborted[f] && frame_length[f] == gate_length,
          $sformatf("replay with LMS on gave %0d frames, the first of %0d pairs, expected one of %0d",
                    frame_count - frames_before, frame_length[f], gate_length));
    axi_write(ADDR_CONTROL, CONTROL_RECORD);
    read_taps(taps_after);
    check_value("main tap after a replay with LMS on", taps_after[main_tap], taps_before[main_tap]);
    if (tracking) begin
      side_moved = 0;
      if (taps_after[main_tap - 1] != taps_before[main_tap - 1])
        side_moved = side_moved + 1;
      if (taps_after[main_tap + 1] != taps_before[main_tap + 1])
        side_moved = side_moved + 1;
      check(side_moved > 0, $sformatf("no side tap moved in an LMS replay of a %0d-cycle gate that reached tracking",
                                      gate_length), "LMS idle in a replay after tracking");
    end else begin
      for (int k = 0; k < fir_taps; k++)
        check_value($sformatf("TAP%0d after an LMS replay of a %0d-cycle gate that never reached tracking", k,
                              gate_length), taps_after[k], taps_before[k], "LMS adapted in a replay before tracking");
    end
  endtask

  task automatic test_replay_lms();
    power_up();
    release_core_reset();
    find_taps();
    fir_taps = design_taps;
    axi_write(ADDR_LMS, 32'h0000_0007);
    replay_with_lms(200, 71, 1'b0);
    replay_with_lms(3000, 72, 1'b1);
  endtask

  // TEST: CORE RESET AT THE AXI PORT

  task automatic owe_responses(input logic [11:0] write_addr, input logic [31:0] write_data,
                               input logic [11:0] read_addr);
    bit write_taken;
    bit read_taken;
    int waited;
    reg_align();
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = write_addr;
    axi_wdata = write_data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = read_addr;
    axi_arvalid = 1'b1;
    write_taken = 1'b0;
    read_taken = 1'b0;
    waited = 0;
    while (!(write_taken && read_taken) && waited < 10) begin
      reg_wait();
      if (axi_awvalid && axi_awready_seen) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        write_taken = 1'b1;
      end
      if (axi_arvalid && axi_arready_seen) begin
        axi_arvalid = 1'b0;
        read_taken = 1'b1;
      end
      waited = waited + 1;
    end
    check(write_taken && read_taken, "write and read to be answered later were never accepted");
  endtask

  function automatic string pulse_name(input int width, input bit on_reg_edge);
    if (on_reg_edge)
      return $sformatf("%0d-cycle rst_n pulse starting at a reg_clk edge", width);
    return $sformatf("%0d-cycle rst_n pulse starting between reg_clk edges", width);
  endfunction

  function automatic bit in_hold_window(input longint e, input longint pulse_start, input int width);
    return e >= pulse_start + 2 && e <= pulse_start + width + 3;
  endfunction

  // The owed responses are taken at the first reg_clk edge of the pulse, so
  // from then on only the core reset holds the waiting write and read.
  task automatic pulse_with_waiting(input int width, input bit on_reg_edge, input logic [11:0] write_addr,
                                    input logic [31:0] write_data, input logic [31:0] read_back);
    logic [31:0] target;
    logic [31:0] read_data;
    longint reg_edge_before;
    longint pulse_start;
    longint first_free;
    longint write_edge;
    longint read_edge;
    string pulse;
    int waited;
    pulse = pulse_name(width, on_reg_edge);
    axi_read(ADDR_TARGET, target);
    owe_responses(ADDR_LMS, 32'h0, ADDR_ID);
    axi_awaddr = write_addr;
    axi_wdata = write_data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = ADDR_TARGET;
    axi_arvalid = 1'b1;
    repeat (2) reg_wait();
    @(negedge clk);
    check(axi_bvalid && axi_rvalid && axi_rdata === ID_VALUE && !axi_awready && !axi_arready,
          $sformatf("responses not owed before the %s", pulse));
    reg_wait();
    reg_edge_before = core_edge;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    if (on_reg_edge)
      cycles(1);
    rst_n = 1'b0;
    pulse_start = core_edge + 1;
    first_free = reg_edge_before;
    while (first_free < pulse_start + width + 2)
      first_free = first_free + 2;
    write_edge = -1;
    read_edge = -1;
    fork
      begin
        cycles(width);
        rst_n = 1'b1;
      end
      begin
        waited = 0;
        while ((write_edge < 0 || read_edge < 0) && waited < 20) begin
          reg_wait();
          if (axi_awvalid && axi_awready_seen) begin
            write_edge = core_edge;
            axi_awvalid = 1'b0;
            axi_wvalid = 1'b0;
            check(!in_hold_window(core_edge, pulse_start, width),
                  $sformatf("write handshake at edge p+%0d in the %s", core_edge - pulse_start, pulse),
                  "handshake in core reset hold");
          end
          if (axi_arvalid && axi_arready_seen) begin
            read_edge = core_edge;
            axi_arvalid = 1'b0;
            read_data = axi_rdata;
            check(axi_rvalid, $sformatf("no read data after the read handshake in the %s", pulse));
            check(!in_hold_window(core_edge, pulse_start, width),
                  $sformatf("read handshake at edge p+%0d in the %s", core_edge - pulse_start, pulse),
                  "handshake in core reset hold");
          end
          waited = waited + 1;
        end
      end
    join
    repeat (2) reg_wait();
    check(write_edge == first_free + 2 && read_edge == first_free + 2,
          $sformatf("waiting write and read taken at edges p+%0d and p+%0d across a %s, expected p+%0d",
                    write_edge - pulse_start, read_edge - pulse_start, pulse, first_free + 2 - pulse_start),
          "waiting request after core reset");
    check_value($sformatf("read taken after a %s", pulse), read_data, target);
    check(!axi_bvalid && !axi_rvalid, $sformatf("responses still owed well after the %s", pulse));
    if (write_addr != ADDR_CONTROL)
      expect_register(write_addr, read_back, $sformatf("register written after a %s", pulse));
  endtask

  task automatic pulse_with_owed_responses(input int width, input bit on_reg_edge, input logic [31:0] write_data);
    logic [31:0] target;
    longint pulse_start;
    string pulse;
    bit write_answered;
    bit read_answered;
    int waited;
    pulse = pulse_name(width, on_reg_edge);
    axi_read(ADDR_TARGET, target);
    owe_responses(ADDR_LMS, write_data, ADDR_TARGET);
    reg_wait();
    if (on_reg_edge)
      cycles(1);
    rst_n = 1'b0;
    pulse_start = core_edge + 1;
    write_answered = 1'b0;
    read_answered = 1'b0;
    fork
      begin
        cycles(width);
        rst_n = 1'b1;
      end
      begin
        waited = 0;
        while (!(write_answered && read_answered) && waited < 20) begin
          reg_wait();
          if (!write_answered) begin
            if (axi_bready) begin
              check(!axi_bvalid, "axi_bvalid high after its handshake");
              write_answered = 1'b1;
            end else begin
              check(axi_bvalid, $sformatf("owed write response dropped at edge p+%0d of a %s",
                                          core_edge - pulse_start, pulse), "response held by core reset");
              if (core_edge + 2 >= pulse_start + 3)
                axi_bready = 1'b1;
            end
          end
          if (!read_answered) begin
            if (axi_rready) begin
              check(!axi_rvalid, "axi_rvalid high after its handshake");
              read_answered = 1'b1;
            end else begin
              check(axi_rvalid && axi_rdata === target,
                    $sformatf("owed read data %0d/0x%08h at edge p+%0d of a %s, expected 1/0x%08h", axi_rvalid,
                              axi_rdata, core_edge - pulse_start, pulse, target), "response held by core reset");
              if (core_edge + 2 >= pulse_start + width + 4)
                axi_rready = 1'b1;
            end
          end
          waited = waited + 1;
        end
      end
    join
    check(write_answered && read_answered, $sformatf("owed responses never completed after a %s", pulse));
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    expect_register(ADDR_LMS, write_data, $sformatf("register written before a %s", pulse));
  endtask

  task automatic replay_request_across_reset(input bit on_reg_edge);
    logic [31:0] data;
    bit ran;
    axi_write(ADDR_CONTROL, CONTROL_RECORD);
    source_reset(81);
    sector(100);
    wait_frames_done(100);
    expect_register(ADDR_LENGTH, 32'd100, "LENGTH before a replay request across rst_n");
    axi_write(ADDR_STATUS, STATUS_REFUSED);
    replay_window = 1'b1;
    replay_request_edge = core_edge;
    pulse_with_waiting(4, on_reg_edge, ADDR_CONTROL, CONTROL_RECORD | CONTROL_REPLAY, CONTROL_RECORD);
    cycles(60);
    axi_read(ADDR_STATUS, data);
    ran = frame_after(replay_request_edge) >= 0;
    check(ran || data[3], $sformatf("replay request held across a %s was lost: no replay, STATUS 0x%08h",
                                    pulse_name(4, on_reg_edge), data), "replay request lost in core reset");
    if (!ran)
      replay_window = 1'b0;
    wait_frames_done(200);
    axi_write(ADDR_STATUS, STATUS_REFUSED);
  endtask

  task automatic test_core_axi();
    int widths [3];
    widths = '{1, 2, 4};
    power_up();
    release_core_reset();
    find_taps();
    fir_taps = design_taps;
    foreach (widths[i])
      for (int phase = 0; phase < 2; phase++)
        pulse_with_waiting(widths[i], phase[0], ADDR_LMS, 32'(2 * i + phase + 1), 32'(2 * i + phase + 1));
    foreach (widths[i])
      for (int phase = 0; phase < 2; phase++)
        pulse_with_owed_responses(widths[i], phase[0], 32'(7 - 2 * i - phase));
    replay_request_across_reset(1'b0);
    replay_request_across_reset(1'b1);
  endtask

  // MAIN

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    case (test_name)
      "workload": test_workload();
      "acquire":  test_exact("acquire");
      "target":   test_exact("target");
      "partial":  test_partial();
      "full":     test_full();
      "lms":      test_lms();
      "rstmid":   test_rstmid();
      "axi":      test_axi();
      "resets":   test_resets();
      "gates":    test_gates();
      "replay_lms": test_replay_lms();
      "core_axi": test_core_axi();
      default:    stop_run($sformatf("unknown test %s", test_name));
    endcase
    cycles(30);
    finish_run();
  end

endmodule
