Release 1.3: the run phase reads 4, not 3, in the cycle between the training controller's return to idle and the
run controller's move to RUN_FINISH, and the testbench's check of the phase across the end of runs, applied by make
after release 1.2's patch

diff --git a/rtl/dpd_run_ctl.sv b/rtl/dpd_run_ctl.sv
--- a/rtl/dpd_run_ctl.sv
+++ b/rtl/dpd_run_ctl.sv
@@ -213,11 +213,13 @@
     end
   end
 
+  // the training controller leaves its last state one cycle before this one leaves RUN_TRAIN, and its done pulse
+  // covers that cycle, so that the phase never steps back from 4
   always_comb begin
     case (state)
       RUN_LAUNCH, RUN_CAPTURE: run_phase = 3'd1;
       RUN_ALIGN, RUN_PREPARE: run_phase = 3'd2;
-      RUN_TRAIN: run_phase = train_last_set ? 3'd4 : 3'd3;
+      RUN_TRAIN: run_phase = (train_last_set | train_done) ? 3'd4 : 3'd3;
       RUN_FINISH: run_phase = aborted ? 3'd1 : 3'd4;
       default: run_phase = 3'd0;
     endcase

diff --git a/tb/santorini_dpd_tb_pkg.sv b/tb/santorini_dpd_tb_pkg.sv
--- a/tb/santorini_dpd_tb_pkg.sv
+++ b/tb/santorini_dpd_tb_pkg.sv
@@ -74,6 +74,10 @@
   localparam int MAX_BEATS = 4100 * BEATS_PER_SET;
   localparam int EXPECT_WORDS = 10 + 2 * MAX_BEATS;
 
+  // offsets of the run end sweep, and the cycles that coef_ready holds its first beat
+  localparam int RUN_END_OFFSETS = 4;
+  localparam int RUN_END_HOLD = 16;
+
   function automatic logic [31:0] header(logic [3:0] opcode, logic [3:0] tag, logic [7:0] address, logic [7:0] count);
     return {MARKER, opcode, tag, address, count};
   endfunction
@@ -305,6 +309,23 @@
     int link_words;
     int link_aborts_after_held;
 
+    // phase order of STATUS read words
+    int run_phase_read;
+    logic [31:0] run_phase_word;
+    bit run_end_read;
+    int phase_words;
+
+    // STATUS read back to back
+    bit status_stream_on;
+    bit status_stream_busy;
+    packet_record status_stream_reads[$];
+    longint first_beat_edge;
+    longint last_beat_edge;
+    bit run_end_covered[int];
+    int run_end_first;
+    int run_end_last;
+    int run_end_words;
+
     // random numbers
     function int unsigned random_word();
       random_state ^= random_state << 13;
@@ -354,6 +375,7 @@
       end
       $display("NOTE %0.3f ns: %0d output packets (%0d events), %0d coefficient sets checked", $realtime, output_packets, output_events, set_base);
       $display("NOTE STATUS bit 11 checked in %0d read words (%0d with one value allowed, %0d set) and %0d event words", link_reads, link_reads_exact, link_reads_set, link_words);
+      $display("NOTE STATUS phase order checked in %0d read words", phase_words);
       $display("checks: %0d passed, %0d failed", checks_passed, checks_failed);
       if (checks_failed == 0) begin
         $display("BENCH PASS");
@@ -505,6 +527,7 @@
       results_pending = 1'b0;
       bad_packets_model = 0;
       link_forget();
+      phase_order_forget();
       for (int a = 0; a < 256; a++) begin
         shadow[a] = training_reset(8'(a));
         result_value[a] = 32'h0;
@@ -827,6 +850,36 @@
       end
     endfunction
 
+    // phase order
+    // the phase of a run falls only to 0, at its end, and only an accepted start raises it from 0
+    function void phase_order_forget();
+      run_phase_read = 0;
+      run_phase_word = 32'h0;
+      run_end_read = 1'b0;
+    endfunction
+
+    function void check_phase_order(logic [31:0] value, string where);
+      int phase;
+      if ($isunknown(value[3:1])) begin
+        return;
+      end
+      phase = int'(value[3:1]);
+      phase_words++;
+      if (phase != 0 && phase < run_phase_read) begin
+        fail($sformatf("%s: STATUS 0x%03h shows phase %0d after 0x%03h showed phase %0d in the same run, and a phase only goes back to 0 when the run ends",
+          where, value, phase, run_phase_word, run_phase_read));
+      end else if (phase != 0 && run_end_read) begin
+        fail($sformatf("%s: STATUS 0x%03h shows phase %0d after 0x%03h showed the end of the run, with no start between", where, value, phase, run_phase_word));
+      end else begin
+        checks_passed++;
+      end
+      if (phase == 0) begin
+        run_end_read = run_end_read || run_phase_read != 0;
+      end
+      run_phase_read = phase;
+      run_phase_word = value;
+    endfunction
+
     function void check_result_value(logic [7:0] address, logic [31:0] value, string where);
       bit old_matches;
       bit new_matches;
@@ -876,6 +929,7 @@
         end
         if (register == A_STATUS) begin
           check_status_word(value, record.label);
+          check_phase_order(value, record.label);
           check_link_read(value, record, 1 + i, record.label);
         end
         if (register >= A_DELAY && register <= A_TRAIN_CYCLES) begin
@@ -937,6 +991,9 @@
               link_note_start(record.last_edge);
               record.start_noted = 1'b1;
             end
+            if (is_start(record)) begin
+              phase_order_forget();
+            end
           end else begin
             if (!refusal_possible(record, status)) begin
               fail($sformatf("%s: write 0x%08h answered %s, which no state allows for it", record.label, ask, status_name(status)));
@@ -1096,6 +1153,9 @@
         return;
       end
       want = expected_beats.pop_front();
+      if (beats_received == 0) begin
+        first_beat_edge = adapt_cycles;
+      end
       if (data !== want) begin
         beat_mismatches++;
         if (beat_mismatches <= 6) begin
@@ -1124,6 +1184,7 @@
       if (expected_beats.size() == 0) begin
         link_end_value = link_now();
         link_end_known = 1'b1;
+        last_beat_edge = adapt_cycles;
       end
     endfunction
 
@@ -2038,6 +2099,7 @@
       wait (!stream_busy);
       pipelined_requests();
       pending_event_runs();
+      run_end_status_sweep();
       drain("packets");
     endtask
 
@@ -2265,6 +2327,133 @@
       status_writes("after run C");
     endtask
 
+    // STATUS read back to back
+    task status_stream(string label);
+      packet_record record;
+      status_stream_busy = 1'b1;
+      while (status_stream_on) begin
+        send_packet(read_words(A_STATUS, 1), ST_OK, $sformatf("%s: STATUS read %0d", label, status_stream_reads.size() + 1), 1'b1, record);
+        status_stream_reads.push_back(record);
+      end
+      status_stream_busy = 1'b0;
+    endtask
+
+    // coef_ready holds the first beat of the set for a fixed time, and the reads start offset cycles after
+    // that beat first waits, so that each offset takes STATUS words at another phase of the read cadence
+    task run_end_status_step(int offset);
+      string label;
+      string taken;
+      logic [7:0] status;
+      longint begin_edge;
+      int waited;
+      int from_last;
+      bit end_read;
+      label = $sformatf("run end sweep, offset %0d", offset);
+      status_stream_reads.delete();
+      start_case(label, status);
+      if (status != ST_OK) begin
+        return;
+      end
+      begin_edge = edge_now();
+      coef_hold = 1'b1;
+      begin_stream();
+      waited = 0;
+      while (link_held_edge < begin_edge && waited < run_cycle_limit()) begin
+        cycles(1);
+        waited++;
+      end
+      if (link_held_edge < begin_edge) begin
+        fail($sformatf("%s: no beat waited on coef_ready within %0d cycles", label, run_cycle_limit()));
+      end
+      cycles(offset);
+      status_stream_on = 1'b1;
+      fork
+        status_stream(label);
+      join_none
+      cycles(RUN_END_HOLD - offset);
+      coef_hold = 1'b0;
+      waited = 0;
+      while (events.size() == 0 && waited < 2000) begin
+        cycles(1);
+        waited++;
+      end
+      cycles(4);
+      status_stream_on = 1'b0;
+      wait (!status_stream_busy);
+      foreach (status_stream_reads[i]) begin
+        wait_response(status_stream_reads[i], 2000);
+      end
+      finish_case(label, 1'b1);
+      expect_link_run(label, 1'b1);
+      wait (!stream_busy);
+
+      // edges from the one that took the last beat
+      taken = "";
+      end_read = 1'b0;
+      if (first_beat_edge - last_beat_edge > run_end_first) begin
+        run_end_first = int'(first_beat_edge - last_beat_edge);
+      end
+      foreach (status_stream_reads[i]) begin
+        if (status_stream_reads[i].done && status_stream_reads[i].response.size() == 2) begin
+          from_last = int'(status_stream_reads[i].word_edges[1] - last_beat_edge);
+          run_end_words++;
+          if (status_stream_reads[i].response[1][3:1] != 0) begin
+            run_end_covered[from_last] = 1'b1;
+            if (from_last > run_end_last) begin
+              run_end_last = from_last;
+            end
+          end else begin
+            end_read = 1'b1;
+          end
+          taken = {taken, $sformatf(" %0d:%0d", from_last, status_stream_reads[i].response[1][3:1])};
+        end
+      end
+      $display("NOTE %s: STATUS words as edge from the last beat:phase%s", label, taken);
+      check(end_read, $sformatf("%s: no STATUS word read after the end of the run", label));
+    endtask
+
+    // a wrong phase can last a single cycle, and one read of STATUS takes a word every few cycles, so the
+    // sweep passes only if its runs together took a word of the run at every edge from the first beat of the
+    // set to the last word before the end
+    task run_end_status_sweep();
+      bit ok;
+      int saved_out;
+      int saved_gap;
+      string missed;
+      load_named_case("nofactor", 2, ok);
+      if (!ok) begin
+        return;
+      end
+      saved_out = pkt_out_ready_percent;
+      saved_gap = pkt_in_gap_percent;
+      pkt_out_ready_percent = 100;
+      pkt_in_gap_percent = 0;
+      configure_case();
+      run_end_covered.delete();
+      run_end_first = -SAMPLES;
+      run_end_last = -SAMPLES;
+      run_end_words = 0;
+      for (int offset = 0; offset < RUN_END_OFFSETS; offset++) begin
+        run_end_status_step(offset);
+      end
+      pkt_out_ready_percent = saved_out;
+      pkt_in_gap_percent = saved_gap;
+      missed = "";
+      for (int edge_offset = run_end_first; edge_offset <= run_end_last; edge_offset++) begin
+        if (!run_end_covered.exists(edge_offset)) begin
+          missed = {missed, $sformatf(" %0d", edge_offset)};
+        end
+      end
+      if (run_end_last < 0) begin
+        fail($sformatf("run end sweep: no STATUS word of a run was taken after its last beat, in %0d runs", RUN_END_OFFSETS));
+      end else if (missed != "") begin
+        fail($sformatf("run end sweep: no STATUS word of a run was taken at edges%s from the last beat, so the sweep of %0d offsets misses cycles before the end", missed, RUN_END_OFFSETS));
+      end else begin
+        pass($sformatf("run end sweep: %0d STATUS words read back to back over %0d runs, a word of the run taken at every edge from the first beat of the set (%0d) to %0d after the last",
+          run_end_words, RUN_END_OFFSETS, run_end_first, run_end_last));
+      end
+    endtask
+
     // writes of STATUS
     task status_writes(string label);
       word_list_t values;
@@ -3124,6 +3313,7 @@
       finished = 1'b0;
       checks_passed = 0;
       checks_failed = 0;
+      phase_words = 0;
       adapt_cycles = 0;
       last_adapt_edge = 0;
       vif.adapt_clock_on = 1'b0;
@@ -3163,6 +3353,8 @@
       streamed = 0;
       sample_reset_in_run = 1'b0;
       traffic_on = 1'b0;
+      status_stream_on = 1'b0;
+      status_stream_busy = 1'b0;
       sweep_offset = 0;
       sweep_reset_done = 1'b0;
       adapt_start_time = 0;
