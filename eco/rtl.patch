diff --git a/rtl/rdc.sv b/rtl/rdc.sv
index 5106c45..8c19b23 100644
--- a/rtl/rdc.sv
+++ b/rtl/rdc.sv
@@ -92,7 +92,7 @@ module rdc #(
     logic        record_enable;
     logic        replay_toggle;
     logic        status_clear_toggle;
-    logic [1:0]  status_clear_mask;
+    logic [2:0]  status_clear_mask;
     logic [5:0]  replay_sample0;
     logic [5:0]  replay_sample1;
     logic        replay_valid;
@@ -101,6 +101,9 @@ module rdc #(
     logic        recording;
     logic        buffer_full;
     logic        replay_refused;
+    logic        replay_cut;
+    logic        fd_replay;
+    logic        fd_valid_next;
     logic [11:0] buffer_words;
     logic [14:0] buffer_length;
 
@@ -117,6 +120,9 @@ module rdc #(
         .replay_toggle       (replay_toggle),
         .status_clear_toggle (status_clear_toggle),
         .status_clear_mask   (status_clear_mask),
+        .stream_rst_n        (stream_rst_n),
+        .fd_replay           (fd_replay),
+        .fd_valid_next       (fd_valid_next),
         .replay_sample0      (replay_sample0),
         .replay_sample1      (replay_sample1),
         .replay_valid        (replay_valid),
@@ -126,6 +132,7 @@ module rdc #(
         .replaying           (replaying),
         .full                (buffer_full),
         .refused             (replay_refused),
+        .cut                 (replay_cut),
         .words               (buffer_words),
         .length              (buffer_length)
     );
@@ -211,8 +218,6 @@ module rdc #(
     logic [3:0] rel0;
     logic [3:0] rel1;
     logic       fd_live;
-    logic       fd_replay;
-    logic       fd_valid_next;
 
     rdc_final_vd u_final_vd (
         .clk           (clk),
@@ -310,6 +315,7 @@ module rdc #(
         .replaying           (replaying),
         .full                (buffer_full),
         .refused             (replay_refused),
+        .cut                 (replay_cut),
         .words               (buffer_words),
         .length              (buffer_length),
         .phy_phase           (phy_phase),
diff --git a/rtl/rdc_regs.sv b/rtl/rdc_regs.sv
index 56f0531..37d3295 100644
--- a/rtl/rdc_regs.sv
+++ b/rtl/rdc_regs.sv
@@ -27,6 +27,7 @@ module rdc_regs #(
     input  logic                   replaying,
     input  logic                   full,
     input  logic                   refused,
+    input  logic                   cut,
     input  logic [11:0]            words,
     input  logic [14:0]            length,
     input  logic [7:0]             phy_phase,
@@ -37,7 +38,7 @@ module rdc_regs #(
     output logic                   lms_enable,
     output logic                   replay_toggle,
     output logic                   status_clear_toggle,
-    output logic [1:0]             status_clear_mask,
+    output logic [2:0]             status_clear_mask,
     output logic [19:0]            target,
     output logic [31:0]            loop_acq,
     output logic [31:0]            loop_track,
@@ -231,14 +232,14 @@ module rdc_regs #(
     logic tap_write;
 
     assign replay_write = write_fire & (write_address == ADDRESS_CONTROL) & axi_wstrb[1] & axi_wdata[8];
-    assign clear_write = write_fire & (write_address == ADDRESS_STATUS) & axi_wstrb[0] & (axi_wdata[2] | axi_wdata[3]);
+    assign clear_write = write_fire & (write_address == ADDRESS_STATUS) & axi_wstrb[0] & (axi_wdata[2] | axi_wdata[3] | axi_wdata[4]);
     assign tap_write = write_fire & write_tap & (axi_wstrb[1:0] != 2'b00);
 
     always_ff @(posedge reg_clk) begin
         if (!reg_rst_n) begin
             replay_toggle <= 1'b0;
             status_clear_toggle <= 1'b0;
-            status_clear_mask <= 2'b00;
+            status_clear_mask <= 3'b000;
             tap_write_toggle <= 1'b0;
             tap_write_index <= 4'd0;
             tap_write_data <= 16'd0;
@@ -248,7 +249,7 @@ module rdc_regs #(
             end
             if (clear_write) begin
                 status_clear_toggle <= ~status_clear_toggle;
-                status_clear_mask <= axi_wdata[3:2];
+                status_clear_mask <= axi_wdata[4:2];
             end
             if (tap_write) begin
                 tap_write_toggle <= ~tap_write_toggle;
@@ -268,7 +269,7 @@ module rdc_regs #(
         case (read_address)
             ADDRESS_ID: read_value = ID_VALUE;
             ADDRESS_CONTROL: read_value = {30'd0, lms_enable, record_enable};
-            ADDRESS_STATUS: read_value = {4'd0, words, 12'd0, refused, full, replaying, recording};
+            ADDRESS_STATUS: read_value = {4'd0, words, 11'd0, cut, refused, full, replaying, recording};
             ADDRESS_LENGTH: read_value = {17'd0, length};
             ADDRESS_TARGET: read_value = target_image;
             ADDRESS_LOOP_ACQ: read_value = loop_acq_image;
diff --git a/rtl/rdc_retry_buffer.sv b/rtl/rdc_retry_buffer.sv
index e91da67..1750403 100644
--- a/rtl/rdc_retry_buffer.sv
+++ b/rtl/rdc_retry_buffer.sv
@@ -11,7 +11,10 @@ module rdc_retry_buffer (
     input  logic        record_enable,
     input  logic        replay_toggle,
     input  logic        status_clear_toggle,
-    input  logic [1:0]  status_clear_mask,    // bit 0 FULL, bit 1 REFUSED
+    input  logic [2:0]  status_clear_mask,    // bit 0 FULL, bit 1 REFUSED, bit 2 CUT
+    input  logic        stream_rst_n,         // output stream reset, one edge ahead of rst_n
+    input  logic        fd_replay,            // replayed pair at the output registers' input
+    input  logic        fd_valid_next,
     output logic [5:0]  replay_sample0,
     output logic [5:0]  replay_sample1,
     output logic        replay_valid,
@@ -21,6 +24,7 @@ module rdc_retry_buffer (
     output logic        replaying,
     output logic        full,
     output logic        refused,
+    output logic        cut,
     output logic [11:0] words,
     output logic [14:0] length
 );
@@ -254,6 +258,45 @@ module rdc_retry_buffer (
         end
     end
 
+    // REPLAYS IN FLIGHT
+    // A replay is in flight from the edge that accepts it until the edge that
+    // registers its frame's last pair at the LDPC outputs, about 20 edges
+    // after REPLAYING falls. A short recording can be replayed again before
+    // the frame of the last replay has left, so the open replays are counted.
+    // With one accept every seven edges at most, no more than four are open.
+    logic [2:0] replays_open_q;
+    logic       replay_last;
+    logic       replay_in_flight;
+
+    assign replay_last = stream_rst_n & fd_replay & ~fd_valid_next;
+    assign replay_in_flight = replays_open_q != 3'd0;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            replays_open_q <= 3'd0;
+        end else begin
+            replays_open_q <= replays_open_q + 3'(replay_accept) - 3'(replay_last);
+        end
+    end
+
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(replay_last & ~replay_accept & (replays_open_q == 3'd0)))
+        else $error("retry buffer closed a replayed frame with no replay open");
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) replays_open_q <= 3'd4)
+        else $error("retry buffer has %0d replays open", replays_open_q);
+
+    // CUT is set at the edge at which the core reset acts on a replay in
+    // flight. It lives on the register reset alone, so it outlasts the core
+    // reset that it reports. A set at the edge of a clear wins.
+    always_ff @(posedge clk) begin
+        if (!reg_rst_n) begin
+            cut <= 1'b0;
+        end else if (!rst_n & replay_in_flight) begin
+            cut <= 1'b1;
+        end else if (clear_request & status_clear_mask[2]) begin
+            cut <= 1'b0;
+        end
+    end
+
     // MEMORY COMMANDS
     // Each pair of macros has its own command registers, placed in the
     // channel between the two, so the half-cycle path into the wrappers'
