--- a/tb/rdc_tb.sv
+++ b/tb/rdc_tb.sv
@@ -32,6 +32,7 @@
   localparam logic [31:0] STATUS_REPLAYING = 32'h0000_0002;
   localparam logic [31:0] STATUS_FULL      = 32'h0000_0004;
   localparam logic [31:0] STATUS_REFUSED   = 32'h0000_0008;
+  localparam logic [31:0] STATUS_CUT       = 32'h0000_0010;
 
   localparam int MAX_TAPS = 16;
   localparam int FULL_CYCLES = 21504;
@@ -1288,6 +1289,55 @@
     axi_write(ADDR_STATUS, STATUS_FULL);
     axi_read(ADDR_STATUS, data);
     check(!data[2], "STATUS.FULL not cleared by writing 1");
+    full_clear_race(-1, 1'b1);
+    full_clear_race(0, 1'b1);
+    full_clear_race(1, 1'b0);
+  endtask
+
+  // FULL CLEARED AROUND ITS SET
+  // A gate whose first pair is captured at edge c sets FULL at c + 21504, and
+  // a clear written at reg_clk edge E acts at core edge E + 1. Each case
+  // fills the buffer once, about 21,500 cycles.
+
+  task automatic full_clear_race(input int offset, input logic want);
+    logic [31:0] data;
+    longint first_edge;
+    longint clear_edge;
+    longint handshake_edge;
+    string what;
+    what = $sformatf("clear of FULL acting at c+%0d", FULL_CYCLES + offset);
+    axi_write(ADDR_CONTROL, CONTROL_RECORD);
+    source_reset(120 + offset);
+
+    // E = c + 21503 + offset must be a reg_clk edge
+    reg_align();
+    if (offset % 2 == 0)
+      @(posedge drive_clk);
+    first_edge = core_edge + 2;
+    clear_edge = first_edge + FULL_CYCLES + offset;
+    handshake_edge = -1;
+    fork
+      sector(FULL_CYCLES + 4);
+      begin
+        while (core_edge < clear_edge - 5)
+          @(posedge drive_clk);
+        axi_write_strobe(ADDR_STATUS, STATUS_FULL, 4'hF, handshake_edge);
+      end
+    join
+    check(sector_first_edge == first_edge && handshake_edge == clear_edge - 1,
+          $sformatf("%s: gate from edge %0d, clear taken at c+%0d", what, sector_first_edge,
+                    handshake_edge - sector_first_edge), "late schedule");
+    cycles(30);
+
+    axi_read(ADDR_STATUS, data);
+    check(data[2] == want && data[4:3] == 2'b00,
+          $sformatf("%s: STATUS 0x%08h, expected FULL %0d", what, data, want), "FULL clear race");
+    expect_register(ADDR_LENGTH, FULL_CYCLES, {what, ": LENGTH"});
+    if (data[2]) begin
+      axi_write(ADDR_STATUS, STATUS_FULL);
+      axi_read(ADDR_STATUS, data);
+      check(!data[2], {what, ": FULL not cleared by writing 1"});
+    end
   endtask
 
   // pairs of zero-phase start for a LOOP_TIME window field
@@ -2159,6 +2209,7 @@
     expect_register(ADDR_LOOP_TIME, 32'h0000_3333, "write accepted after the reset pulse");
     expect_register(ADDR_TARGET, TARGET_DEFAULT, "TARGET after the reset pulse");
 
+    cut_clears();
     test_detector_model();
     test_lms_after_reset();
   endtask
@@ -2683,6 +2734,353 @@
         pulse_with_owed_responses(widths[i], phase[0], 32'(7 - 2 * i - phase));
     replay_request_across_reset(1'b0);
     replay_request_across_reset(1'b1);
+    test_replay_cut();
+  endtask
+
+  // TEST: REPLAY CUT BY THE CORE RESET
+  // Offsets count from the edge S at which the core takes the replay request
+  // to the edge p at which rst_n is first captured low. Pair j of the replay
+  // leaves after edge S + 25 + j and the stream is cleared from edge p + 2.
+
+  task automatic record_gate(input int length, input int seed);
+    axi_write(ADDR_CONTROL, CONTROL_RECORD);
+    source_reset(seed);
+    sector(length);
+    cycles(24);
+    wait_frames_done(100);
+    expect_register(ADDR_LENGTH, 32'(length), $sformatf("LENGTH of a %0d-cycle gate to replay", length));
+  endtask
+
+  task automatic wait_edge_before(input longint edge_number, input string what);
+    check(core_edge < edge_number, $sformatf("%s: core edge %0d already passed", what, edge_number), "late schedule");
+    while (core_edge < edge_number - 1)
+      @(posedge drive_clk);
+  endtask
+
+  // rst_n is first captured low at the core edge before the write handshake,
+  // and STATUS is read in the first cycle after the pulse
+  task automatic write_into_core_reset(input logic [11:0] addr, input logic [31:0] data, input int width,
+                                       output longint handshake_edge, output longint pulse_start,
+                                       output logic [31:0] status);
+    fork
+      axi_write_strobe(addr, data, 4'hF, handshake_edge);
+      begin
+        do @(posedge drive_clk); while (!(axi_awvalid && axi_awready));
+        rst_n = 1'b0;
+        pulse_start = core_edge + 1;
+        cycles(width);
+        rst_n = 1'b1;
+        reg_align();
+        axi_read(ADDR_STATUS, status);
+      end
+    join
+    check(handshake_edge == pulse_start + 1,
+          $sformatf("write to 0x%03h taken at edge p+%0d, expected p+1", addr, handshake_edge - pulse_start));
+  endtask
+
+  task automatic clear_cut(input string what);
+    axi_write(ADDR_STATUS, STATUS_CUT);
+    expect_register(ADDR_STATUS, 32'h0, {what, ": STATUS after writing 1 to CUT"});
+  endtask
+
+  // frames, aborts and STATUS expected for one replay and one core reset
+  task automatic check_cut(input string what, input int length, input longint accept_edge, input longint pulse_start,
+                           input int frames_before, input int aborts_before, input logic [31:0] status_after);
+    longint offset;
+    bit begun;
+    bit closed;
+    int pairs;
+    int f;
+    logic [31:0] data;
+    offset = pulse_start - accept_edge;
+    begun = offset >= 24;
+    closed = offset >= length + 23;
+    pairs = closed ? length : int'(offset) - 23;
+    f = frames_before;
+    if (begun)
+      check(frame_count == frames_before + 1 && frame_start[f] == accept_edge + 25 && frame_length[f] == pairs
+            && frame_aborted[f] == !closed,
+            $sformatf("%s: %0d frames, the first of %0d pairs from edge S+%0d aborted %0d, expected %0d pairs from S+25 aborted %0d",
+                      what, frame_count - frames_before, frame_length[f], frame_start[f] - accept_edge,
+                      frame_aborted[f], pairs, !closed), "replay frame across rst_n");
+    else
+      check(frame_count == frames_before,
+            $sformatf("%s: %0d frames from a replay cut before its first pair", what, frame_count - frames_before),
+            "replay frame across rst_n");
+    check(abort_count == aborts_before + int'(begun && !closed),
+          $sformatf("%s: %0d aborts, expected %0d", what, abort_count - aborts_before, int'(begun && !closed)),
+          "abort of a cut replay");
+    check_value($sformatf("%s: STATUS in the first cycle after rst_n", what), status_after,
+                closed ? 32'h0 : STATUS_CUT);
+    axi_read(ADDR_STATUS, data);
+    check_value($sformatf("%s: STATUS well after rst_n", what), data, closed ? 32'h0 : STATUS_CUT);
+  endtask
+
+  task automatic replay_cut(input int length, input int offset, input int width, input string what);
+    logic [31:0] status;
+    longint accept_edge;
+    longint pulse_start;
+    int frames_before;
+    int aborts_before;
+    record_gate(length, 90 + offset);
+    frames_before = frame_count;
+    aborts_before = abort_count;
+    start_replay(CONTROL_RECORD, length);
+    accept_edge = replay_handshake_edge + 1;
+    pulse_start = accept_edge + offset;
+    wait_edge_before(pulse_start, what);
+    rst_n = 1'b0;
+    cycles(width);
+    rst_n = 1'b1;
+    reg_align();
+    axi_read(ADDR_STATUS, status);
+    cycles(length + 40);
+    replay_window = 1'b0;
+    check_cut(what, length, accept_edge, pulse_start, frames_before, aborts_before, status);
+    clear_cut(what);
+  endtask
+
+  // request taken at p + 1, the last edge before the hold
+  task automatic replay_into_core_reset(input int width);
+    logic [31:0] status;
+    longint handshake_edge;
+    longint pulse_start;
+    int frames_before;
+    int aborts_before;
+    string what;
+    what = $sformatf("replay taken at p+1 of a %0d-cycle rst_n", width);
+    record_gate(6, 96);
+    frames_before = frame_count;
+    aborts_before = abort_count;
+    replay_window = 1'b1;
+    replay_request_edge = core_edge;
+    write_into_core_reset(ADDR_CONTROL, CONTROL_RECORD | CONTROL_REPLAY, width, handshake_edge, pulse_start, status);
+    cycles(60);
+    replay_window = 1'b0;
+    check_cut(what, 6, handshake_edge + 1, pulse_start, frames_before, aborts_before, status);
+    clear_cut(what);
+  endtask
+
+  // the second request is taken after the first REPLAYING falls, and rst_n
+  // acts once the first frame has closed
+  task automatic two_replays_cut();
+    logic [31:0] data;
+    logic [31:0] status;
+    longint first_accept;
+    longint second_accept;
+    longint pulse_start;
+    int frames_before;
+    int aborts_before;
+    int f;
+    record_gate(4, 97);
+    frames_before = frame_count;
+    aborts_before = abort_count;
+    start_replay(CONTROL_RECORD, 4);
+    first_accept = replay_handshake_edge + 1;
+    while (core_edge < first_accept + 6)
+      @(posedge drive_clk);
+    start_replay(CONTROL_RECORD, 4);
+    second_accept = replay_handshake_edge + 1;
+    axi_read(ADDR_STATUS, data);
+    check(second_accept >= first_accept + 10 && data[1] && !data[3],
+          $sformatf("second replay taken at S+%0d of the first, STATUS 0x%08h", second_accept - first_accept, data),
+          "second replay in flight");
+    pulse_start = first_accept + 27;
+    wait_edge_before(pulse_start, "two replays in flight");
+    rst_n = 1'b0;
+    @(posedge drive_clk);
+    rst_n = 1'b1;
+    reg_align();
+    axi_read(ADDR_STATUS, status);
+    cycles(60);
+    replay_window = 1'b0;
+    f = frames_before;
+    check(frame_count == frames_before + 1 && frame_start[f] == first_accept + 25 && frame_length[f] == 4
+          && !frame_aborted[f],
+          $sformatf("two replays cut after the first closed: %0d frames, the first of %0d pairs aborted %0d",
+                    frame_count - frames_before, frame_length[f], frame_aborted[f]), "replay frame across rst_n");
+    check(abort_count == aborts_before, "two replays cut after the first closed: ldpc_abort", "abort of a cut replay");
+    check_value("second replay in flight: STATUS in the first cycle after rst_n", status, STATUS_CUT);
+    clear_cut("after two replays");
+  endtask
+
+  // the first frame is cut after two pairs with the second replay waiting
+  // behind it, so two replays are in flight
+  task automatic two_replays_open_cut();
+    logic [31:0] data;
+    logic [31:0] status;
+    longint first_accept;
+    longint second_accept;
+    longint pulse_start;
+    int frames_before;
+    int aborts_before;
+    record_gate(4, 103);
+    frames_before = frame_count;
+    aborts_before = abort_count;
+    start_replay(CONTROL_RECORD, 4);
+    first_accept = replay_handshake_edge + 1;
+    while (core_edge < first_accept + 6)
+      @(posedge drive_clk);
+    start_replay(CONTROL_RECORD, 4);
+    second_accept = replay_handshake_edge + 1;
+    axi_read(ADDR_STATUS, data);
+    check(data[1] && !data[3], $sformatf("second replay taken at S+%0d of the first, STATUS 0x%08h",
+                                         second_accept - first_accept, data), "second replay in flight");
+    pulse_start = first_accept + 25;
+    wait_edge_before(pulse_start, "two replays open");
+    rst_n = 1'b0;
+    @(posedge drive_clk);
+    rst_n = 1'b1;
+    reg_align();
+    axi_read(ADDR_STATUS, status);
+    cycles(60);
+    replay_window = 1'b0;
+    check_cut("two replays open at rst_n", 4, first_accept, pulse_start, frames_before, aborts_before, status);
+    clear_cut("after two open replays");
+  endtask
+
+  task automatic reset_without_replay();
+    logic [31:0] data;
+    record_gate(4, 98);
+    cycles(40);
+    core_reset(2);
+    reg_align();
+    axi_read(ADDR_STATUS, data);
+    check_value("STATUS in the first cycle after rst_n with no replay in flight", data, 32'h0);
+  endtask
+
+  task automatic test_replay_cut();
+    replay_into_core_reset(1);
+    reset_without_replay();
+    replay_into_core_reset(4);
+    replay_cut(4, 12, 1, "short replay cut after REPLAYING fell");
+    replay_cut(4, 23, 2, "short replay cut before its first pair left");
+    replay_cut(4, 24, 1, "short replay cut after its first pair");
+    replay_cut(20, 35, 1, "replay cut in its tail after REPLAYING fell");
+    replay_cut(60, 40, 3, "replay cut with REPLAYING high and its frame begun");
+    replay_cut(8, 30, 1, "replay cut one edge before its frame closed");
+    replay_cut(8, 31, 1, "replay closed at edge p+1");
+    two_replays_cut();
+    two_replays_open_cut();
+    reset_without_replay();
+  endtask
+
+  // CUT, CLEARS AND THE REGISTER RESET
+  // The core reset holds every handshake from edge p + 2, so a clear can act
+  // at p + 2 at the latest before CUT is set at p + 3, and next at the edge
+  // after the first handshake that the hold lets through.
+
+  task automatic cut_clears();
+    logic [31:0] data;
+    logic [31:0] status;
+    longint handshake_edge;
+    longint pulse_start;
+    longint accept_edge;
+    longint first_high_edge;
+    longint read_edge;
+
+    // clear one edge before the set
+    record_gate(4, 99);
+    start_replay(CONTROL_RECORD, 4);
+    accept_edge = replay_handshake_edge + 1;
+    write_into_core_reset(ADDR_STATUS, STATUS_CUT, 1, handshake_edge, pulse_start, status);
+    check(pulse_start - accept_edge < 23, "replay closed before the clear raced its cut", "late schedule");
+    cycles(40);
+    replay_window = 1'b0;
+    check_value("STATUS after a clear at edge p+2 and a cut at p+3", status, STATUS_CUT, "CUT lost to an early clear");
+
+    // clear written while the hold lasts, after the set
+    record_gate(4, 100);
+    start_replay(CONTROL_RECORD, 4);
+    accept_edge = replay_handshake_edge + 1;
+    wait_edge_before(accept_edge + 4, "clear after a cut");
+    rst_n = 1'b0;
+    pulse_start = core_edge + 1;
+    fork
+      begin
+        @(posedge drive_clk);
+        rst_n = 1'b1;
+      end
+      axi_write_strobe(ADDR_STATUS, STATUS_CUT, 4'hF, handshake_edge);
+    join
+    check(handshake_edge <= pulse_start + 6,
+          $sformatf("clear waiting through a one-cycle rst_n taken at edge p+%0d", handshake_edge - pulse_start));
+    cycles(40);
+    replay_window = 1'b0;
+    expect_register(ADDR_STATUS, 32'h0, "STATUS after a cut and a clear that waited through rst_n");
+
+    // writes that keep CUT
+    record_gate(4, 101);
+    start_replay(CONTROL_RECORD, 4);
+    accept_edge = replay_handshake_edge + 1;
+    wait_edge_before(accept_edge + 2, "cut to keep");
+    core_reset(1);
+    cycles(40);
+    replay_window = 1'b0;
+    expect_register(ADDR_STATUS, STATUS_CUT, "STATUS after a cut");
+    axi_write(ADDR_STATUS, 32'h0);
+    expect_register(ADDR_STATUS, STATUS_CUT, "CUT after writing 0 to STATUS");
+    axi_write(ADDR_STATUS, ~STATUS_CUT);
+    expect_register(ADDR_STATUS, STATUS_CUT, "CUT after writing 1 to every other STATUS bit");
+    axi_write_strobe(ADDR_STATUS, STATUS_CUT, 4'hE, handshake_edge);
+    expect_register(ADDR_STATUS, STATUS_CUT, "CUT after a W1C write without byte 0");
+
+    // register reset against a set CUT, read in the first cycle after it
+    reg_align();
+    axi_aresetn = 1'b0;
+    repeat (3) reg_wait();
+    axi_aresetn = 1'b1;
+    first_high_edge = core_edge + 2;
+    repeat (3) reg_wait();
+    axi_read_edge(ADDR_STATUS, data, read_edge);
+    check_value("STATUS right after axi_aresetn against a set CUT", data, 32'h0);
+    check(read_edge == first_high_edge + 8,
+          $sformatf("STATUS read after axi_aresetn completed %0d core edges after the pin was sampled high, expected 8",
+                    read_edge - first_high_edge));
+
+    // CUT set at the last sticky clear of a one-cycle axi_aresetn, then one edge later
+    cut_at_register_reset(6, 32'h0);
+    cut_at_register_reset(7, STATUS_CUT);
+    axi_write(ADDR_LOOP_TIME, 32'h0000_3333);
+  endtask
+
+  // With axi_aresetn sampled low at reg_clk edge R alone, the sticky bits are
+  // cleared at core edges R + 5 and R + 6. The core reset is timed so that it
+  // acts (p + 3) at R + set_offset on a replay in flight.
+  task automatic cut_at_register_reset(input int set_offset, input logic [31:0] want);
+    logic [31:0] data;
+    longint accept_edge;
+    longint reset_edge;
+    longint pulse_start;
+    int aborts_before;
+    string what;
+    what = $sformatf("CUT set at core edge R+%0d of a one-cycle axi_aresetn", set_offset);
+    record_gate(8, 102 + set_offset);
+    aborts_before = abort_count;
+    start_replay(CONTROL_RECORD, 8);
+    accept_edge = replay_handshake_edge + 1;
+
+    reg_align();
+    axi_aresetn = 1'b0;
+    reset_edge = core_edge + 2;
+    while (core_edge < reset_edge)
+      @(posedge drive_clk);
+    axi_aresetn = 1'b1;
+    while (core_edge < reset_edge + set_offset - 4)
+      @(posedge drive_clk);
+    rst_n = 1'b0;
+    pulse_start = core_edge + 1;
+    @(posedge drive_clk);
+    rst_n = 1'b1;
+    check(pulse_start + 3 - accept_edge < 25, $sformatf("%s: replay taken at p+3-%0d", what,
+                                                        pulse_start + 3 - accept_edge), "late schedule");
+    cycles(40);
+    replay_window = 1'b0;
+
+    check(abort_count == aborts_before, {what, ": ldpc_abort for a replay with no pair out"}, "abort of a cut replay");
+    expect_register(ADDR_STATUS, want, {what, ": STATUS"});
+    if (want != 32'h0)
+      clear_cut(what);
   endtask
 
   // MAIN
