Release 1.2: STATUS bit 11 (coefficient link held off) and ID 0x5344_5032, and the testbench's checks of both, applied by make to a copy of rtl/ and tb/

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
diff --git a/tb/santorini_dpd_tb_pkg.sv b/tb/santorini_dpd_tb_pkg.sv
index d35ca77..dea73ff 100644
--- a/tb/santorini_dpd_tb_pkg.sv
+++ b/tb/santorini_dpd_tb_pkg.sv
@@ -50,7 +50,7 @@ package santorini_dpd_tb_pkg;
   localparam logic [7:0] A_BAD_PACKETS = 8'h18;
   localparam logic [7:0] A_ID = 8'h1F;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5344_5031;
+  localparam logic [31:0] BLOCK_ID = 32'h5344_5032;
 
   // STATUS fields
   localparam int S_ACTIVE = 0;
@@ -61,6 +61,7 @@ package santorini_dpd_tb_pkg;
   localparam int S_ABORTED = 8;
   localparam int S_CLIPPED = 9;
   localparam int S_SATURATED = 10;
+  localparam int S_LINK_HELD = 11;
 
   localparam int PHASE_IDLE = 0;
   localparam int PHASE_CAPTURE = 1;
@@ -96,7 +97,7 @@ package santorini_dpd_tb_pkg;
   function automatic logic [31:0] register_mask(logic [7:0] address);
     case (address)
       A_CTRL: return 32'h0000_0000;
-      A_STATUS: return 32'h0000_07FF;
+      A_STATUS: return 32'h0000_0FFF;
       A_DELAY_CFG: return 32'h0001_03FF;
       A_CORR_LEN: return 32'h0000_1FFF;
       A_FB_GAIN: return 32'h0000_FFFF;
@@ -161,9 +162,13 @@ package santorini_dpd_tb_pkg;
     bit lost;
     logic [7:0] status;
     string label;
+    longint last_edge;
+    longint word_edges[$];
+    bit start_noted;
 
     function new();
       expected_status = -1;
+      last_edge = -1;
       first_accept_edge = -1;
       output_index = -1;
       label = "";
@@ -227,6 +232,7 @@ package santorini_dpd_tb_pkg;
     bit pkt_out_hold_after_first;
     bit refusal_error_opcode;
     word_list_t out_words;
+    longint out_edges[$];
     int out_epoch;
     bit coef_valid_reported;
     logic out_ready_next;
@@ -285,6 +291,20 @@ package santorini_dpd_tb_pkg;
     bit sweep_reset_done;
     realtime adapt_start_time;
 
+    // coefficient link held off (STATUS bit 11), as the bench drove coef_ready
+    longint link_from[$];
+    longint link_until[$];
+    bit link_value[$];
+    longint link_held_edge;
+    bit link_end_value;
+    bit link_end_known;
+    bit link_before_start;
+    int link_reads;
+    int link_reads_exact;
+    int link_reads_set;
+    int link_words;
+    int link_aborts_after_held;
+
     // random numbers
     function int unsigned random_word();
       random_state ^= random_state << 13;
@@ -333,6 +353,7 @@ package santorini_dpd_tb_pkg;
         pass("every pkt_in, pkt_out and coef word was held unchanged until accepted");
       end
       $display("NOTE %0.3f ns: %0d output packets (%0d events), %0d coefficient sets checked", $realtime, output_packets, output_events, set_base);
+      $display("NOTE STATUS bit 11 checked in %0d read words (%0d with one value allowed, %0d set) and %0d event words", link_reads, link_reads_exact, link_reads_set, link_words);
       $display("checks: %0d passed, %0d failed", checks_passed, checks_failed);
       if (checks_failed == 0) begin
         $display("BENCH PASS");
@@ -352,6 +373,110 @@ package santorini_dpd_tb_pkg;
       repeat (count) @(posedge vif.adapt_clk);
     endtask
 
+    // number of the adapt_clk edge now, whether or not adapt_edge has run for it yet
+    function longint edge_now();
+      return last_adapt_edge == $realtime ? adapt_cycles : adapt_cycles + 1;
+    endfunction
+
+    // link flag model
+    // each entry is a value that takes effect in some cycle from link_from to link_until, counted as the
+    // number of the adapt_clk edge that begins the cycle
+    function void link_forget();
+      link_from.delete();
+      link_until.delete();
+      link_value.delete();
+      link_from.push_back(-1);
+      link_until.push_back(-1);
+      link_value.push_back(1'b0);
+      link_held_edge = -1;
+      link_end_known = 1'b0;
+    endfunction
+
+    function bit link_now();
+      return link_value[link_value.size() - 1];
+    endfunction
+
+    function void link_add(longint earliest, longint latest, bit value);
+      int at;
+      at = link_from.size();
+      while (at > 1 && link_from[at - 1] > earliest) begin
+        at--;
+      end
+      link_from.insert(at, earliest);
+      link_until.insert(at, latest);
+      link_value.insert(at, value);
+      while (link_from.size() > 16) begin
+        void'(link_from.pop_front());
+        void'(link_until.pop_front());
+        void'(link_value.pop_front());
+        link_from[0] = -1;
+        link_until[0] = -1;
+      end
+    endfunction
+
+    function void link_note_wait(longint held_edge);
+      if (!link_now()) begin
+        link_add(held_edge, held_edge, 1'b1);
+        link_held_edge = held_edge;
+      end
+    endfunction
+
+    // the start is checked in the first or second cycle after the edge that takes its last word, and the
+    // flag reads 0 from the fourth cycle of the run
+    function void link_note_start(longint start_edge);
+      link_before_start = link_now();
+      link_add(start_edge + 3, start_edge + 5, 1'b0);
+    endfunction
+
+    // values allowed in a window of cycles
+    function bit [1:0] link_allowed(longint first, longint last);
+      bit [1:0] allowed;
+      bit superseded;
+      allowed = 2'b00;
+      for (int i = 0; i < link_from.size(); i++) begin
+        if (link_from[i] > last) begin
+          break;
+        end
+        superseded = 1'b0;
+        for (int j = i + 1; j < link_from.size(); j++) begin
+          if (link_until[j] <= first) begin
+            superseded = 1'b1;
+          end
+        end
+        if (!superseded) begin
+          allowed[link_value[i]] = 1'b1;
+        end
+      end
+      return allowed;
+    endfunction
+
+    // a read word is formed after the check of its request and two edges before it is taken at pkt_out
+    function void check_link_read(logic [31:0] value, packet_record record, int index, string where);
+      longint first;
+      longint last;
+      bit [1:0] allowed;
+      if (record.last_edge < 0 || index >= record.word_edges.size()) begin
+        fail($sformatf("%s: no edge recorded for STATUS word %0d", where, index));
+        return;
+      end
+      first = record.last_edge + 1;
+      last = record.word_edges[index] - 2;
+      allowed = link_allowed(first, last);
+      link_reads++;
+      if (allowed != 2'b11) begin
+        link_reads_exact++;
+      end
+      if (value[S_LINK_HELD] === 1'b1) begin
+        link_reads_set++;
+      end
+      if ((value[S_LINK_HELD] !== 1'b0 && value[S_LINK_HELD] !== 1'b1) || !allowed[value[S_LINK_HELD]]) begin
+        fail($sformatf("%s: STATUS 0x%03h has bit 11 = %b, formed between edges %0d and %0d, where the link gives %0d", where, value, value[S_LINK_HELD],
+          first, last, allowed[1]));
+      end else begin
+        checks_passed++;
+      end
+    endfunction
+
     // one call for each rising edge of adapt_clk
     function void adapt_edge();
       adapt_cycles++;
@@ -379,6 +504,7 @@ package santorini_dpd_tb_pkg;
       coef_hold = 1'b0;
       results_pending = 1'b0;
       bad_packets_model = 0;
+      link_forget();
       for (int a = 0; a < 256; a++) begin
         shadow[a] = training_reset(8'(a));
         result_value[a] = 32'h0;
@@ -505,6 +631,10 @@ package santorini_dpd_tb_pkg;
       return KIND_BAD_OPCODE;
     endfunction
 
+    function bit is_start(packet_record record);
+      return record.kind == KIND_WRITE && record.request[0][15:8] == A_CTRL && record.request[1][0] === 1'b1;
+    endfunction
+
     task send_packet(input word_list_t words, input int expected_status, input string label, input bit immediate, output packet_record record);
       int epoch;
       int edges;
@@ -571,6 +701,13 @@ package santorini_dpd_tb_pkg;
           record.first_accept_edge = edges;
           header_accepts++;
         end
+        if (i == words.size() - 1) begin
+          record.last_edge = edge_now();
+          if (is_start(record) && expected_status == ST_OK) begin
+            link_note_start(record.last_edge);
+            record.start_noted = 1'b1;
+          end
+        end
         #0.001;
         if (epoch != reset_epoch) begin
           record.lost = 1'b1;
@@ -683,8 +820,8 @@ package santorini_dpd_tb_pkg;
     function void check_status_word(logic [31:0] value, string where);
       int phase;
       phase = int'(value[3:1]);
-      if (value[31:11] != 0 || phase > 4 || value[0] != (phase != 0)) begin
-        fail($sformatf("%s: STATUS 0x%08h is not a possible value (run-active bit, phase 0 to 4, bits 31:11 zero)", where, value));
+      if (value[31:12] != 0 || phase > 4 || value[0] != (phase != 0)) begin
+        fail($sformatf("%s: STATUS 0x%08h is not a possible value (run-active bit, phase 0 to 4, bits 31:12 zero)", where, value));
       end else begin
         checks_passed++;
       end
@@ -739,6 +876,7 @@ package santorini_dpd_tb_pkg;
         end
         if (register == A_STATUS) begin
           check_status_word(value, record.label);
+          check_link_read(value, record, 1 + i, record.label);
         end
         if (register >= A_DELAY && register <= A_TRAIN_CYCLES) begin
           check_result_value(register, value, record.label);
@@ -785,12 +923,20 @@ package santorini_dpd_tb_pkg;
           end
         end
         KIND_BAD_ADDRESS: begin
-          expect_header(record, refusal_opcode(ask[23:20]), ST_BAD_ADDRESS, 0);
+          if (status == ST_BUSY && ask[23:20] == OP_WRITE && refusal_possible(record, ST_BUSY)) begin
+            expect_header(record, refusal_opcode(OP_WRITE), ST_BUSY, 0);
+          end else begin
+            expect_header(record, refusal_opcode(ask[23:20]), ST_BAD_ADDRESS, 0);
+          end
         end
         KIND_WRITE: begin
           if (status == ST_OK) begin
             expect_header(record, OP_WRITE_RESPONSE, ST_OK, 0);
             apply_write(record);
+            if (is_start(record) && !record.start_noted) begin
+              link_note_start(record.last_edge);
+              record.start_noted = 1'b1;
+            end
           end else begin
             if (!refusal_possible(record, status)) begin
               fail($sformatf("%s: write 0x%08h answered %s, which no state allows for it", record.label, ask, status_name(status)));
@@ -816,7 +962,30 @@ package santorini_dpd_tb_pkg;
       end
     endfunction
 
-    function void take_output_packet(word_list_t words);
+    // event words
+    function void check_link_event(event_record happening);
+      string outcome;
+      outcome = link_end_value ? "held off a beat" : "held off no beat";
+      if (happening.code == EV_RUN_ABORTED) begin
+        link_words++;
+        if (happening.data[S_LINK_HELD] !== 1'b0) begin
+          fail($sformatf("RUN_ABORTED word 0x%03h has bit 11 = %b, an aborted capture holds off no beat", happening.data, happening.data[S_LINK_HELD]));
+        end else begin
+          checks_passed++;
+        end
+      end else if (!link_end_known) begin
+        $display("NOTE %0.3f ns: RUN_DONE word 0x%03h arrived with no run's last beat seen, bit 11 not checked", $realtime, happening.data);
+      end else begin
+        link_words++;
+        if (happening.data[S_LINK_HELD] !== link_end_value) begin
+          fail($sformatf("RUN_DONE word 0x%03h has bit 11 = %b, the run that ended last %s", happening.data, happening.data[S_LINK_HELD], outcome));
+        end else begin
+          checks_passed++;
+        end
+      end
+    endfunction
+
+    function void take_output_packet(word_list_t words, longint edges[$]);
       logic [31:0] head;
       event_record happening;
       packet_record pending;
@@ -839,6 +1008,7 @@ package santorini_dpd_tb_pkg;
         happening.output_index = output_packets;
         events.push_back(happening);
         check_status_word(words[1], "event data word");
+        check_link_event(happening);
         $display("NOTE %0.3f ns: event %s, STATUS 0x%03h", $realtime, head[15:8] == EV_RUN_DONE ? "RUN_DONE" : "RUN_ABORTED", words[1]);
         return;
       end
@@ -848,6 +1018,7 @@ package santorini_dpd_tb_pkg;
       end
       pending = outstanding.pop_front();
       pending.response = words;
+      pending.word_edges = edges;
       pending.output_index = output_packets;
       check_response(pending);
       pending.done = 1'b1;
@@ -856,20 +1027,24 @@ package santorini_dpd_tb_pkg;
     function void watch_packet_out();
       if (out_epoch != reset_epoch) begin
         out_words.delete();
+        out_edges.delete();
         out_epoch = reset_epoch;
       end
       if (vif.armed === 1'b1 && vif.adapt_rst_n === 1'b1 && vif.pkt_out_tvalid === 1'b1 && vif.pkt_out_tready === 1'b1) begin
         out_words.push_back(vif.pkt_out_tdata);
+        out_edges.push_back(adapt_cycles);
         if (out_words.size() == 1 && pkt_out_hold_after_first) begin
           pkt_out_hold = 1'b1;
           pkt_out_hold_after_first = 1'b0;
         end
         if (vif.pkt_out_tlast === 1'b1) begin
-          take_output_packet(out_words);
+          take_output_packet(out_words, out_edges);
           out_words.delete();
+          out_edges.delete();
         end else if (out_words.size() > 40) begin
           fail("output packet of over 40 words without tlast");
           out_words.delete();
+          out_edges.delete();
         end
       end
       if (pkt_out_hold) begin
@@ -946,10 +1121,17 @@ package santorini_dpd_tb_pkg;
       if (expected_beats.size() == 0 && results_pending && results_state == RESULTS_KNOWN) begin
         results_state = RESULTS_CHANGING;
       end
+      if (expected_beats.size() == 0) begin
+        link_end_value = link_now();
+        link_end_known = 1'b1;
+      end
     endfunction
 
     function void watch_coefficients();
       if (vif.armed === 1'b1 && vif.adapt_rst_n === 1'b1 && vif.coef_valid === 1'b1) begin
+        if (vif.coef_ready !== 1'b1) begin
+          link_note_wait(adapt_cycles);
+        end
         if (vif.coef_ready === 1'b1) begin
           take_beat(vif.coef_data);
         end else if (expected_beats.size() == 0 && !coef_valid_reported) begin
@@ -1301,9 +1483,11 @@ package santorini_dpd_tb_pkg;
       end
     endfunction
 
-    task start_case(string label, output logic [7:0] status);
+    task start_case(string label, output logic [7:0] status, input bit status_behind = 1'b0);
       logic [7:0] expected;
       word_list_t values;
+      packet_record start_record;
+      packet_record read_record;
       expected = expect_mem[0][7:0];
       wait_capture_ready(4000, {label, ": wait for capture ready"});
       if (events.size() != 0) begin
@@ -1316,7 +1500,20 @@ package santorini_dpd_tb_pkg;
         results_pending = 1'b1;
       end
       sample_reset_in_run = 1'b0;
-      write_registers(A_CTRL, single(config_mem[8][31:0]), expected, {label, ": start"}, status);
+      if (status_behind) begin
+        send_packet(write_words(A_CTRL, single(config_mem[8][31:0])), expected, {label, ": start"}, 1'b0, start_record);
+        send_packet(read_words(A_STATUS, 1), ST_OK, {label, ": STATUS read right behind the start"}, 1'b1, read_record);
+        wait_response(start_record, response_limit);
+        wait_response(read_record, response_limit);
+        status = start_record.done ? start_record.status : 8'hFF;
+        if (read_record.done && read_record.response.size() == 2) begin
+          $display("NOTE %0.3f ns: %s: STATUS 0x%03h read right behind the start, its word taken at pkt_out %0d edges after the start's last word (bit 11 values allowed: %b)",
+            $realtime, label, read_record.response[1], read_record.word_edges[1] - start_record.last_edge,
+            link_allowed(read_record.last_edge + 1, read_record.word_edges[1] - 2));
+        end
+      end else begin
+        write_registers(A_CTRL, single(config_mem[8][31:0]), expected, {label, ": start"}, status);
+      end
       if (status != ST_OK) begin
         expected_beats.delete();
         results_pending = 1'b0;
@@ -1339,12 +1536,30 @@ package santorini_dpd_tb_pkg;
       end
     endtask
 
+    // result registers
+    task check_results(string label, output word_list_t values, output int wrong);
+      string names [7] = '{"DELAY", "PEAK", "TX_POWER", "FB_POWER", "UPDATES", "DISCARDS", "SETS"};
+      read_registers(A_DELAY, 9, {label, ": result registers"}, values);
+      wrong = 0;
+      for (int i = 0; i < 7; i++) begin
+        if (values[i] !== expect_mem[1 + i][31:0]) begin
+          fail($sformatf("%s: %s reads 0x%08h (%0d), the model gives 0x%08h (%0d)", label, names[i], values[i], values[i], expect_mem[1 + i][31:0], expect_mem[1 + i][31:0]));
+          wrong++;
+        end
+      end
+      for (int i = 0; i < 8; i++) begin
+        result_value[A_DELAY + i] = values[i];
+        result_known[A_DELAY + i] = 1'b1;
+      end
+      results_state = RESULTS_KNOWN;
+      results_pending = 1'b0;
+    endtask
+
     task finish_case(string label, bit expect_event);
       event_record happening;
       word_list_t values;
       logic [31:0] status_value;
       int waited;
-      string names [7] = '{"DELAY", "PEAK", "TX_POWER", "FB_POWER", "UPDATES", "DISCARDS", "SETS"};
       int wrong;
       if (expect_event) begin
         wait_event(EV_RUN_DONE, run_cycle_limit(), label, happening);
@@ -1361,22 +1576,9 @@ package santorini_dpd_tb_pkg;
         cycles(1);
         waited++;
       end
-      read_registers(A_DELAY, 9, {label, ": result registers"}, values);
-      wrong = 0;
-      for (int i = 0; i < 7; i++) begin
-        if (values[i] !== expect_mem[1 + i][31:0]) begin
-          fail($sformatf("%s: %s reads 0x%08h (%0d), the model gives 0x%08h (%0d)", label, names[i], values[i], values[i], expect_mem[1 + i][31:0], expect_mem[1 + i][31:0]));
-          wrong++;
-        end
-      end
+      check_results(label, values, wrong);
       read_status({label, ": STATUS after the run"}, status_value);
       check_end_status(status_value, {label, ": STATUS after the run"});
-      for (int i = 0; i < 8; i++) begin
-        result_value[A_DELAY + i] = values[i];
-        result_known[A_DELAY + i] = 1'b1;
-      end
-      results_state = RESULTS_KNOWN;
-      results_pending = 1'b0;
       if (wrong == 0 && beat_mismatches == 0 && expected_beats.size() == 0) begin
         pass($sformatf("%s: %0d sets of %0d beats equal the model, DELAY %0d, PEAK 0x%08h, UPDATES %0d, DISCARDS %0d, STATUS 0x%03h, TRAIN_CYCLES %0d",
           label, case_beats / BEATS_PER_SET, BEATS_PER_SET, values[0], values[1], values[4], values[5], status_value, values[7]));
@@ -1739,8 +1941,8 @@ package santorini_dpd_tb_pkg;
       logic [31:0] value;
       wait_event(EV_RUN_ABORTED, 2000, label, happening);
       if (happening != null) begin
-        if (happening.data[S_ABORTED] !== 1'b1 || happening.data[S_ACTIVE] !== 1'b0) begin
-          fail($sformatf("%s: RUN_ABORTED carries STATUS 0x%03h, bit 8 set and no run expected", label, happening.data));
+        if (happening.data[S_ABORTED] !== 1'b1 || happening.data[S_ACTIVE] !== 1'b0 || happening.data[S_LINK_HELD] !== 1'b0) begin
+          fail($sformatf("%s: RUN_ABORTED carries STATUS 0x%03h, bit 8 set, bit 11 clear and no run expected", label, happening.data));
         end else begin
           checks_passed++;
         end
@@ -1753,10 +1955,15 @@ package santorini_dpd_tb_pkg;
       results_pending = 1'b0;
       results_state = RESULTS_UNKNOWN;
       read_status({label, ": STATUS after the abort"}, value);
-      if (value[S_ABORTED] !== 1'b1 || value[S_ACTIVE] !== 1'b0) begin
-        fail($sformatf("%s: STATUS 0x%03h after the abort, bit 8 set and no run expected", label, value));
+      if (value[S_ABORTED] !== 1'b1 || value[S_ACTIVE] !== 1'b0 || value[S_LINK_HELD] !== 1'b0) begin
+        fail($sformatf("%s: STATUS 0x%03h after the abort, bit 8 set, bit 11 clear and no run expected", label, value));
+      end else if (link_before_start) begin
+        pass($sformatf("%s: run aborted with RUN_ABORTED and STATUS bit 8, no coefficient set, bit 11 clear after a run that held off a beat", label));
       end else begin
-        pass($sformatf("%s: run aborted with RUN_ABORTED and STATUS bit 8, no coefficient set", label));
+        pass($sformatf("%s: run aborted with RUN_ABORTED and STATUS bit 8, no coefficient set, bit 11 clear", label));
+      end
+      if (link_before_start) begin
+        link_aborts_after_held++;
       end
     endtask
 
@@ -1785,6 +1992,7 @@ package santorini_dpd_tb_pkg;
       begin_stream();
       finish_case("workload", 1'b1);
       $display("FIGURE adapt_end_ns %0d", longint'($realtime));
+      expect_link_run("workload", 1'b0);
       updates = int'(result_value[A_UPDATES]);
       train_cycles = longint'(result_value[A_TRAIN_CYCLES]);
       if (updates > 0) begin
@@ -1829,6 +2037,7 @@ package santorini_dpd_tb_pkg;
       finish_case("run with requests", 1'b1);
       wait (!stream_busy);
       pipelined_requests();
+      pending_event_runs();
       drain("packets");
     endtask
 
@@ -1849,6 +2058,232 @@ package santorini_dpd_tb_pkg;
       end
     endtask
 
+    // coef_ready pattern of the run
+    function void expect_link_run(string label, bit held);
+      string outcome;
+      outcome = held ? "held off" : "never held off";
+      if (!link_end_known || link_end_value != held) begin
+        fail($sformatf("%s: the run was meant to have its coefficient link %s, and coef_ready did otherwise", label, outcome));
+      end else begin
+        pass($sformatf("%s: coefficient link %s, as the bench drove coef_ready", label, outcome));
+      end
+    endfunction
+
+    // STATUS reads around the first held beat
+    task link_probe(string label, int reads_after);
+      packet_record reads[$];
+      packet_record record;
+      longint begin_edge;
+      longint held_edge;
+      longint first;
+      longint last;
+      longint first_set_delay;
+      int sent_after;
+      int clear_reads;
+      int set_reads;
+      begin_edge = edge_now();
+      sent_after = 0;
+      while (sent_after < reads_after && edge_now() - begin_edge < run_cycle_limit()) begin
+        send_packet(read_words(A_STATUS, 1), ST_OK, {label, ": STATUS probe"}, 1'b0, record);
+        reads.push_back(record);
+        if (link_held_edge >= begin_edge) begin
+          sent_after++;
+        end
+        while (outstanding.size() > 2) begin
+          cycles(1);
+        end
+      end
+      foreach (reads[i]) begin
+        wait_response(reads[i], 2000);
+      end
+      held_edge = link_held_edge;
+      if (held_edge < begin_edge) begin
+        fail($sformatf("%s: no beat was held off within %0d cycles of the probe", label, run_cycle_limit()));
+        return;
+      end
+      clear_reads = 0;
+      set_reads = 0;
+      first_set_delay = -1;
+      foreach (reads[i]) begin
+        if (!reads[i].done || reads[i].response.size() != 2) begin
+          continue;
+        end
+        first = reads[i].last_edge + 1;
+        last = reads[i].word_edges[1] - 2;
+        if (last < held_edge && reads[i].response[1][S_LINK_HELD] === 1'b0) begin
+          clear_reads++;
+        end
+        if (first >= held_edge && reads[i].response[1][S_LINK_HELD] === 1'b1) begin
+          set_reads++;
+        end
+        if (first_set_delay < 0 && reads[i].response[1][S_LINK_HELD] === 1'b1) begin
+          first_set_delay = reads[i].word_edges[1] - held_edge;
+        end
+      end
+      if (clear_reads == 0 || set_reads == 0) begin
+        fail($sformatf("%s: of %0d probe reads, %0d were formed before the first held beat with bit 11 clear and %0d after it with bit 11 set", label, reads.size(), clear_reads, set_reads));
+      end else begin
+        pass($sformatf("%s: STATUS bit 11 clear in %0d reads formed before the first held beat (edge %0d), set in %0d formed from the next cycle on, the first set word taken %0d edges after it",
+          label, clear_reads, held_edge, set_reads, first_set_delay));
+      end
+    endtask
+
+    // a read of two registers, held after its header, fills the output buffer, so the next event waits in
+    // the packet controller with its data word not yet formed
+    task hold_output_behind_read(string label, output packet_record record);
+      int waited;
+      pkt_out_hold_after_first = 1'b1;
+      send_packet(read_words(A_DELAY, 2), ST_OK, label, 1'b0, record);
+      waited = 0;
+      while (!pkt_out_hold && waited < 2000) begin
+        cycles(1);
+        waited++;
+      end
+      cycles(10);
+    endtask
+
+    task wait_coef_hold(string label);
+      int waited;
+      waited = 0;
+      while (!coef_hold && waited < run_cycle_limit()) begin
+        cycles(1);
+        waited++;
+      end
+      if (!coef_hold) begin
+        fail($sformatf("%s: the set never reached the beat at which coef_ready is held", label));
+      end
+    endtask
+
+    task wait_last_beat(string label);
+      int waited;
+      waited = 0;
+      while (expected_beats.size() != 0 && waited < run_cycle_limit()) begin
+        cycles(1);
+        waited++;
+      end
+      if (expected_beats.size() != 0) begin
+        fail($sformatf("%s: %0d beats still to come", label, expected_beats.size()));
+      end
+    endtask
+
+    // run bookkeeping
+    function void close_run();
+      set_base = (set_base + case_beats / BEATS_PER_SET) % 2048;
+      expected_beats.delete();
+      stall_beats.delete();
+      stall_lengths.delete();
+      coef_hold_at = -1;
+    endfunction
+
+    function void open_run();
+      expect_case_beats();
+      expect_case_results();
+      results_pending = 1'b1;
+      sample_reset_in_run = 1'b0;
+    endfunction
+
+    // RUN_DONE waiting across the next start
+    task pending_event_runs();
+      packet_record held_read;
+      packet_record start_record;
+      event_record happening;
+      logic [31:0] value;
+      logic [7:0] status;
+      int events_before;
+      int waited;
+
+      // run A
+      configure_case();
+      stall_beats.push_back(9);
+      stall_lengths.push_back(6);
+      coef_hold_at = case_beats - 2;
+      start_case("run A", status);
+      if (status != ST_OK) begin
+        return;
+      end
+      begin_stream();
+      wait_phase(PHASE_TRAINING, run_cycle_limit(), "run A: wait for training");
+      link_probe("run A", 12);
+      status_writes("run A");
+      wait_coef_hold("run A");
+      hold_output_behind_read("read held across the end of run A", held_read);
+      coef_hold = 1'b0;
+      wait_last_beat("run A");
+      cycles(100);
+      expect_link_run("run A", 1'b1);
+      wait (!stream_busy);
+
+      // run B starts while the RUN_DONE of run A waits
+      close_run();
+      send_packet(write_words(A_CTRL, single(config_mem[8][31:0])), ST_OK, "run B: start while the RUN_DONE of run A waits", 1'b0, start_record);
+      open_run();
+      begin_stream();
+      cycles(40);
+      pkt_out_hold = 1'b0;
+      wait_response(held_read, 2000);
+      wait_event(EV_RUN_DONE, 2000, "run A", happening);
+      wait_response(start_record, 2000);
+      if (happening != null) begin
+        check_end_status(happening.data, "run A: RUN_DONE word sent after run B started");
+        check(happening.data[S_LINK_HELD] === 1'b1, $sformatf("run A: RUN_DONE word 0x%03h sent after run B started lost bit 11", happening.data));
+      end
+      read_status("run B: STATUS in the capture", value);
+      if (value[S_ACTIVE] !== 1'b1 || value[3:1] != PHASE_CAPTURE || value[S_LINK_HELD] !== 1'b0) begin
+        fail($sformatf("run B: STATUS 0x%03h in the capture, phase 1 with bit 11 clear expected", value));
+      end else begin
+        pass("run B: started while the RUN_DONE of run A waited, which kept bit 11 set, and STATUS bit 11 clear in the capture of run B");
+      end
+
+      // run C ends before the RUN_DONE of run B leaves
+      waited = 0;
+      while (beats_received == 0 && waited < run_cycle_limit()) begin
+        cycles(1);
+        waited++;
+      end
+      hold_output_behind_read("read held across the end of run B", held_read);
+      wait_last_beat("run B");
+      cycles(100);
+      expect_link_run("run B", 1'b0);
+      wait (!stream_busy);
+      close_run();
+      send_packet(write_words(A_CTRL, single(config_mem[8][31:0])), ST_OK, "run C: start while the RUN_DONE of run B waits", 1'b0, start_record);
+      open_run();
+      stall_beats.push_back(5);
+      stall_lengths.push_back(4);
+      begin_stream();
+      wait_last_beat("run C");
+      cycles(100);
+      expect_link_run("run C", 1'b1);
+      events_before = output_events;
+      pkt_out_hold = 1'b0;
+      wait_response(held_read, 2000);
+      wait_response(start_record, 2000);
+      finish_case("run C", 1'b1);
+      wait (!stream_busy);
+      expect_no_event(100, "RUN_DONE of runs B and C");
+      check(output_events == events_before + 1, $sformatf("runs B and C ended before the first RUN_DONE left, and gave %0d events", output_events - events_before));
+      status_writes("after run C");
+    endtask
+
+    // writes of STATUS
+    task status_writes(string label);
+      word_list_t values;
+      logic [31:0] value;
+      logic [31:0] after_writes;
+      read_status({label, ": STATUS before writes of STATUS"}, value);
+      expect_packet(write_words(A_STATUS, single(32'h0)), ST_BAD_ADDRESS, {label, ": write of zeros to STATUS"});
+      expect_packet(write_words(A_STATUS, single(32'hFFFF_FFFF)), ST_BAD_ADDRESS, {label, ": write of ones to STATUS"});
+      values.push_back(32'h0);
+      values.push_back(shadow[A_DELAY_CFG]);
+      expect_packet(write_words(A_STATUS, values), value[S_ACTIVE] ? ST_BUSY : ST_BAD_ADDRESS, {label, ": write of STATUS and DELAY_CFG"});
+      read_status({label, ": STATUS after writes of STATUS"}, after_writes);
+      if (after_writes[S_LINK_HELD] !== value[S_LINK_HELD]) begin
+        fail($sformatf("%s: STATUS 0x%03h after writes of STATUS, 0x%03h before", label, after_writes, value));
+      end else begin
+        pass($sformatf("%s: writes of STATUS refused, bit 11 stays %b", label, value[S_LINK_HELD]));
+      end
+    endtask
+
     task test_backpressure();
       bit ok;
       logic [7:0] status;
@@ -1953,10 +2388,125 @@ package santorini_dpd_tb_pkg;
       finish_case("run with a stalled link", 1'b1);
       wait (!stream_busy);
       drain("backpressure");
+      beat_held_across_training_end();
+      link_held_across_training_end();
+    endtask
+
+    // coef_ready falls with beats 18 and 19 of the first set inside the block, which then no longer holds
+    // training back, and beat 18 waits at the port while training runs to its end
+    task beat_held_across_training_end();
+      string label;
+      bit ok;
+      logic [7:0] status;
+      logic [31:0] in_training;
+      logic [31:0] in_last_set;
+      label = "beat held across the end of training";
+      load_named_case("continued", 0, ok);
+      if (!ok) begin
+        return;
+      end
+      if (case_beats < 2 * BEATS_PER_SET) begin
+        fail($sformatf("%s: the continued case sends %0d sets, two or more are needed", label, case_beats / BEATS_PER_SET));
+        return;
+      end
+      configure_case();
+      coef_hold_at = case_beats - BEATS_PER_SET - 2;
+      start_case(label, status);
+      if (status != ST_OK) begin
+        return;
+      end
+      begin_stream();
+      wait_coef_hold(label);
+      cycles(20);
+
+      // waiting in training
+      read_status({label, ": STATUS with the beat waiting in training"}, in_training);
+      if (vif.coef_valid !== 1'b1 || in_training[S_ACTIVE] !== 1'b1 || in_training[3:1] != PHASE_TRAINING || in_training[S_LINK_HELD] !== 1'b1) begin
+        fail($sformatf("%s: STATUS 0x%03h with coef_valid %b, a beat waiting in phase 3 with bit 11 set expected", label, in_training, vif.coef_valid));
+      end
+
+      // still waiting in phase 4
+      wait_phase(PHASE_LAST_SET, run_cycle_limit(), {label, ": wait for the end of training"});
+      cycles(50);
+      read_status({label, ": STATUS with the beat still waiting after training"}, in_last_set);
+      if (vif.coef_valid !== 1'b1 || beats_received != coef_hold_at || in_last_set[S_ACTIVE] !== 1'b1 || in_last_set[3:1] != PHASE_LAST_SET || in_last_set[S_LINK_HELD] !== 1'b1) begin
+        fail($sformatf("%s: STATUS 0x%03h with coef_valid %b after %0d beats, the same beat waiting in phase 4 with bit 11 set expected", label, in_last_set, vif.coef_valid, beats_received));
+      end else begin
+        pass($sformatf("%s: beat %0d waited from phase 3 (STATUS 0x%03h) into phase 4 (STATUS 0x%03h)", label, coef_hold_at, in_training, in_last_set));
+      end
+
+      coef_hold = 1'b0;
+      link_run_end(label);
+    endtask
+
+    // RUN_DONE and STATUS after a run whose link was held off
+    task link_run_end(string label);
+      event_record happening;
+      logic [31:0] value;
+      wait_event(EV_RUN_DONE, run_cycle_limit(), label, happening);
+      if (happening != null) begin
+        check_end_status(happening.data, {label, ": RUN_DONE data word"});
+        if (expected_beats.size() != 0 || happening.data[S_LINK_HELD] !== 1'b1) begin
+          fail($sformatf("%s: RUN_DONE word 0x%03h with %0d beats still to come, bit 11 set after the last beat expected", label, happening.data, expected_beats.size()));
+        end
+      end
+      finish_case(label, 1'b0);
+      expect_link_run(label, 1'b1);
+      read_status({label, ": STATUS between runs"}, value);
+      check(value[S_LINK_HELD] === 1'b1, $sformatf("%s: STATUS 0x%03h between runs lost bit 11", label, value));
+      wait (!stream_busy);
+    endtask
+
+    // coef_ready held low from training on, which makes the first beat of the last set the first to wait
+    task link_held_across_training_end();
+      string label;
+      bit ok;
+      int waited;
+      logic [7:0] status;
+      logic [31:0] value;
+      label = "link held low across the end of training";
+      load_named_case("short", 0, ok);
+      if (!ok) begin
+        return;
+      end
+      configure_case();
+      start_case(label, status);
+      if (status != ST_OK) begin
+        return;
+      end
+      begin_stream();
+      wait_phase(PHASE_TRAINING, run_cycle_limit(), {label, ": wait for training"});
+      coef_hold = 1'b1;
+      cycles(2);
+
+      // no beat offered yet
+      read_status({label, ": STATUS with coef_ready low and no beat offered"}, value);
+      if (vif.coef_valid !== 1'b0 || value[S_ACTIVE] !== 1'b1 || value[3:1] != PHASE_TRAINING || value[S_LINK_HELD] !== 1'b0) begin
+        fail($sformatf("%s: STATUS 0x%03h with coef_valid %b, training with bit 11 clear expected before any beat", label, value, vif.coef_valid));
+      end
+
+      // first beat waits
+      waited = 0;
+      while (vif.coef_valid !== 1'b1 && waited < run_cycle_limit()) begin
+        cycles(1);
+        waited++;
+      end
+      cycles(300);
+      read_status({label, ": STATUS with the first beat of the last set waiting"}, value);
+      if (vif.coef_valid !== 1'b1 || beats_received != 0 || value[S_ACTIVE] !== 1'b1 || value[3:1] != PHASE_LAST_SET || value[S_LINK_HELD] !== 1'b1) begin
+        fail($sformatf("%s: STATUS 0x%03h with coef_valid %b, the run held in phase 4 with bit 11 set expected", label, value, vif.coef_valid));
+      end else begin
+        pass($sformatf("%s: bit 11 clear in training, set once the first beat of the last set waited, run held in phase 4", label));
+      end
+
+      coef_hold = 1'b0;
+      link_run_end(label);
+      drain(label);
     endtask
 
     // every run of a case, after one adapter reset
     task run_case_runs(string name, string between);
+      logic [31:0] value;
       bit ok;
       int run;
       string label;
@@ -1977,6 +2527,12 @@ package santorini_dpd_tb_pkg;
           cycles(50);
           reset_mid_traffic(1'b0, 1'b1, "sample reset between runs");
           start_after_sample_reset("the sample reset between runs", config_mem[8][31:0], ST_NOT_READY);
+          read_status("STATUS after the sample reset between runs", value);
+          if (value[S_LINK_HELD] !== link_now()) begin
+            fail($sformatf("STATUS 0x%03h after the sample reset between runs, bit 11 of the run before is %b", value, link_now()));
+          end else begin
+            pass($sformatf("STATUS bit 11 (%b) of the run before kept across the sample reset between runs", value[S_LINK_HELD]));
+          end
         end
         run_case(label);
         run++;
@@ -2147,6 +2703,10 @@ package santorini_dpd_tb_pkg;
       if (status != ST_OK) begin
         return;
       end
+
+      // a completed run holds off one beat, so the first abort of the sweep follows a run that set STATUS bit 11
+      stall_beats.push_back(5);
+      stall_lengths.push_back(3);
       stream_phase = 4.8;
       begin_stream();
       wait (!stream_busy);
@@ -2298,9 +2858,17 @@ package santorini_dpd_tb_pkg;
       end
       cycles(30);
       check(vif.coef_valid === 1'b1, "a held set keeps coef_valid high");
+      read_status("STATUS while a set is held mid-set", value);
+      check(value[S_LINK_HELD] === 1'b1, $sformatf("STATUS 0x%03h while a set is held mid-set, bit 11 set expected", value));
       reset_mid_traffic(1'b1, 1'b0, "adapter reset with a set held mid-set");
       access_after_adapter_reset("an adapter reset mid-set");
       check_reset_state("after an adapter reset mid-set");
+      read_status("STATUS after an adapter reset mid-set", value);
+      if (value[S_LINK_HELD] !== 1'b0) begin
+        fail($sformatf("STATUS 0x%03h after an adapter reset mid-set, bit 11 clear expected", value));
+      end else begin
+        pass("STATUS bit 11 set while a set was held mid-set, and clear after the adapter reset");
+      end
       expect_no_event(300, "adapter reset mid-set");
       continued_refused("after an adapter reset mid-set");
       run_case("fresh run after an adapter reset mid-set");
@@ -2381,15 +2949,24 @@ package santorini_dpd_tb_pkg;
         results_pending = 1'b1;
         results_state = RESULTS_UNKNOWN;
         sample_reset_in_run = 1'b0;
+        stall_beats.push_back(5);
+        stall_lengths.push_back(4);
         begin_stream();
         finish_case("run started again after the abort", 1'b1);
+        expect_link_run("run started again after the abort", 1'b1);
         wait (!stream_busy);
       end
 
-      // mid-training
+      // mid-training, after a run that held off a beat
       configure_case();
-      start_case("run with a sample reset in training", status);
+      start_case("run with a sample reset in training", status, 1'b1);
       begin_stream();
+      read_status("STATUS in the capture of the run after one that held off a beat", value);
+      if (value[S_ACTIVE] !== 1'b1 || value[3:1] != PHASE_CAPTURE || value[S_LINK_HELD] !== 1'b0) begin
+        fail($sformatf("STATUS 0x%03h in the capture of the run after one that held off a beat, phase 1 with bit 11 clear expected", value));
+      end else begin
+        pass("STATUS bit 11 clear in the capture of the run after one that held off a beat");
+      end
       wait_phase(PHASE_TRAINING, run_cycle_limit(), "wait for training");
       cycles(random_below(300));
       reset_mid_traffic(1'b0, 1'b1, "sample reset mid-training");
@@ -2399,6 +2976,7 @@ package santorini_dpd_tb_pkg;
         fail($sformatf("STATUS 0x%03h right after a sample reset in training: the run must go on", record.response[1]));
       end
       finish_case("run with a sample reset in training", 1'b1);
+      expect_link_run("run with a sample reset in training", 1'b0);
       wait (!stream_busy);
 
       // idle
@@ -2447,6 +3025,11 @@ package santorini_dpd_tb_pkg;
       continued_refused("after power-up");
       configure_case();
       status_crossing_sweep(first, last, boundary);
+      if (link_aborts_after_held == 0) begin
+        fail("capture end sweep: no capture was aborted right after a run that held off a beat");
+      end else begin
+        pass($sformatf("capture end sweep: %0d captures aborted right after a run that held off a beat, bit 11 clear in their RUN_ABORTED words and STATUS", link_aborts_after_held));
+      end
       if (boundary > first) begin
         first_capture_end(boundary - 1, 1'b1);
         first_capture_end(boundary, 1'b0);
