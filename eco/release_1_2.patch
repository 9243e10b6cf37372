Release 1.2: STATUS bit 11 (coefficient link held off) and ID 0x5344_5032, applied by make to a copy of rtl/ and tb/

diff --git a/rtl/dpd_packet_tx.sv b/rtl/dpd_packet_tx.sv
index 59a9e2d..946fd69 100644
--- a/rtl/dpd_packet_tx.sv
+++ b/rtl/dpd_packet_tx.sv
@@ -15,7 +15,7 @@ module dpd_packet_tx (
   // events
   input  logic        event_done,
   input  logic        event_aborted,
-  input  logic [10:0] event_status,
+  input  logic [11:0] event_status,
 
   // register read for response data
   output logic [4:0]  read_address,
@@ -48,7 +48,7 @@ module dpd_packet_tx (
 
   logic        done_pending;
   logic        aborted_pending;
-  logic [10:0] done_status;
+  logic [11:0] done_status;
   logic [10:0] aborted_status;
 
   logic       in_body;
@@ -83,7 +83,9 @@ module dpd_packet_tx (
       tx_valid = 1'b1;
       tx_last = body_last;
       case (kind)
-        SEND_DONE: tx_data = {21'd0, done_status};
+        SEND_DONE: tx_data = {20'd0, done_status};
+        // an aborted run ends in its capture, before any coefficient beat, and its capture start cleared the
+        // link flag (STATUS bit 11), so that bit of the RUN_ABORTED word is 0 and is not stored
         SEND_ABORTED: tx_data = {21'd0, aborted_status};
         default: tx_data = read_data;
       endcase
@@ -164,7 +166,7 @@ module dpd_packet_tx (
       aborted_status <= '0;
     end else if (event_aborted) begin
       aborted_pending <= 1'b1;
-      aborted_status <= event_status;
+      aborted_status <= event_status[10:0];
     end else if (packet_end & in_body & (kind == SEND_ABORTED)) begin
       aborted_pending <= 1'b0;
     end
diff --git a/rtl/dpd_pktctl.sv b/rtl/dpd_pktctl.sv
index 5c22755..ba27399 100644
--- a/rtl/dpd_pktctl.sv
+++ b/rtl/dpd_pktctl.sv
@@ -49,6 +49,9 @@ module dpd_pktctl (
   input  logic [31:0] train_cycles,
   input  logic        train_overflow,
 
+  // coefficient link held off in this or the last run (STATUS bit 11)
+  input  logic        coef_held,
+
   // root clock enables
   output logic        enable_capture,
   output logic        enable_sample,
@@ -90,7 +93,7 @@ module dpd_pktctl (
 
   logic [4:0]  read_address;
   logic [31:0] read_data;
-  logic [10:0] status_word;
+  logic [11:0] status_word;
 
   logic        run_active;
   logic [2:0]  run_phase;
@@ -184,6 +187,7 @@ module dpd_pktctl (
     .train_sets         (train_sets),
     .train_cycles       (train_cycles),
     .train_overflow     (train_overflow),
+    .coef_held          (coef_held),
     .status_word        (status_word),
     .read_address       (read_address),
     .read_data          (read_data),
diff --git a/rtl/dpd_registers.sv b/rtl/dpd_registers.sv
index bc70ddd..5429b4f 100644
--- a/rtl/dpd_registers.sv
+++ b/rtl/dpd_registers.sv
@@ -31,7 +31,8 @@ module dpd_registers (
   input  logic [15:0] train_sets,
   input  logic [31:0] train_cycles,
   input  logic        train_overflow,
-  output logic [10:0] status_word,
+  input  logic        coef_held,
+  output logic [11:0] status_word,
 
   // response data
   input  logic [4:0]  read_address,
@@ -50,7 +51,7 @@ module dpd_registers (
   output logic [5:0]  cfg_init_exponent
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5344_5031;
+  localparam logic [31:0] BLOCK_ID = 32'h5344_5032;
 
   localparam logic [12:0] CORR_LEN_RESET = 13'd1024;
   localparam logic [15:0] FB_GAIN_RESET = 16'h4000;
@@ -264,6 +265,7 @@ module dpd_registers (
   end
 
   assign status_word = {
+    coef_held,
     mantissa_overflow,
     update_clipped,
     capture_aborted,
@@ -279,7 +281,7 @@ module dpd_registers (
   always_comb begin
     read_data = '0;
     case (read_address)
-      5'h01: read_data = {21'd0, status_word};
+      5'h01: read_data = {20'd0, status_word};
       5'h02: read_data = {15'd0, delay_force, 6'd0, delay_start};
       5'h03: read_data = {19'd0, corr_len};
       5'h04: read_data = {16'd0, fb_gain};
diff --git a/rtl/santorini_dpd.sv b/rtl/santorini_dpd.sv
index 94505cf..b9be581 100644
--- a/rtl/santorini_dpd.sv
+++ b/rtl/santorini_dpd.sv
@@ -145,6 +145,7 @@ module santorini_dpd #(
   logic [15:0] train_sets;
   logic [31:0] train_cycles;
   logic        train_overflow;
+  logic        coef_held;
 
   // training data
   logic         block_start;
@@ -208,6 +209,7 @@ module santorini_dpd #(
     .train_sets         (train_sets),
     .train_cycles       (train_cycles),
     .train_overflow     (train_overflow),
+    .coef_held          (coef_held),
     .enable_capture     (enable_capture),
     .enable_sample      (enable_sample),
     .enable_basis       (enable_basis),
@@ -215,6 +217,27 @@ module santorini_dpd #(
     .enable_rotparam    (enable_rotparam)
   );
 
+  // coefficient link held off (STATUS bit 11)
+  // set at an edge at which a beat waits on the link, cleared when a run's capture starts. It is clocked by the
+  // capture unit's root gate, which is open from the second cycle of a run to its end (enable_capture), and so
+  // in every cycle in which the flag can change: capture_start comes in the run's third cycle, and a beat is
+  // offered only in training, before the run ends
+  always_ff @(posedge capture_clk or negedge adapt_reset_n) begin
+    if (!adapt_reset_n) begin
+      coef_held <= 1'b0;
+    end else if (capture_start) begin
+      coef_held <= 1'b0;
+    end else if (coef_valid & ~coef_ready) begin
+      coef_held <= 1'b1;
+    end
+  end
+
+  always @(posedge adapt_clk) begin
+    if (adapt_reset_n && (capture_start || (coef_valid && !coef_ready))) begin
+      assert (capture_gate_enable) else $error("coef_held must change only while the capture clock runs");
+    end
+  end
+
   dpd_capture u_capture (
     .adapt_clk          (adapt_clk),
     .capture_clk        (capture_clk),
