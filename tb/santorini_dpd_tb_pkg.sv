`timescale 1ns/1ps

package santorini_dpd_tb_pkg;

  typedef logic [31:0] word_list_t[$];

  // header fields
  localparam logic [7:0] MARKER = 8'hA5;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_WRITE_RESPONSE = 4'h9;
  localparam logic [3:0] OP_READ_RESPONSE = 4'hA;
  localparam logic [3:0] OP_EVENT = 4'hE;
  localparam logic [3:0] OP_ERROR = 4'hF;

  // status codes
  localparam logic [7:0] ST_OK = 8'h00;
  localparam logic [7:0] ST_BUSY = 8'h01;
  localparam logic [7:0] ST_BAD_FRAME = 8'h02;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'h03;
  localparam logic [7:0] ST_NOT_READY = 8'h04;
  localparam logic [7:0] ST_NO_FACTOR = 8'h05;
  localparam logic [7:0] ST_BAD_CONFIG = 8'h06;
  localparam logic [7:0] ST_BAD_OPCODE = 8'h07;

  // event codes
  localparam logic [7:0] EV_RUN_DONE = 8'h01;
  localparam logic [7:0] EV_RUN_ABORTED = 8'h02;

  // register map
  localparam logic [7:0] A_CTRL = 8'h00;
  localparam logic [7:0] A_STATUS = 8'h01;
  localparam logic [7:0] A_DELAY_CFG = 8'h02;
  localparam logic [7:0] A_CORR_LEN = 8'h03;
  localparam logic [7:0] A_FB_GAIN = 8'h04;
  localparam logic [7:0] A_ORDER_SHIFT = 8'h05;
  localparam logic [7:0] A_LAMBDA_ISQRT = 8'h06;
  localparam logic [7:0] A_UPDATE_COUNT = 8'h07;
  localparam logic [7:0] A_SNAP_INTERVAL = 8'h08;
  localparam logic [7:0] A_INIT_FACTOR = 8'h09;
  localparam logic [7:0] A_DELAY = 8'h10;
  localparam logic [7:0] A_PEAK = 8'h11;
  localparam logic [7:0] A_TX_POWER = 8'h12;
  localparam logic [7:0] A_FB_POWER = 8'h13;
  localparam logic [7:0] A_UPDATES = 8'h14;
  localparam logic [7:0] A_DISCARDS = 8'h15;
  localparam logic [7:0] A_SETS = 8'h16;
  localparam logic [7:0] A_TRAIN_CYCLES = 8'h17;
  localparam logic [7:0] A_BAD_PACKETS = 8'h18;
  localparam logic [7:0] A_ID = 8'h1F;

  localparam logic [31:0] BLOCK_ID = 32'h5344_5031;

  // STATUS fields
  localparam int S_ACTIVE = 0;
  localparam int S_FACTOR_VALID = 4;
  localparam int S_CAPTURE_READY = 5;
  localparam int S_TX_DROPPED = 6;
  localparam int S_FB_DROPPED = 7;
  localparam int S_ABORTED = 8;
  localparam int S_CLIPPED = 9;
  localparam int S_SATURATED = 10;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_CAPTURE = 1;
  localparam int PHASE_ALIGNMENT = 2;
  localparam int PHASE_TRAINING = 3;
  localparam int PHASE_LAST_SET = 4;

  localparam int SAMPLES = 4096;
  localparam int BEATS_PER_SET = 20;
  localparam int MAX_BEATS = 4100 * BEATS_PER_SET;
  localparam int EXPECT_WORDS = 10 + 2 * MAX_BEATS;

  function automatic logic [31:0] header(logic [3:0] opcode, logic [3:0] tag, logic [7:0] address, logic [7:0] count);
    return {MARKER, opcode, tag, address, count};
  endfunction

  function automatic bit is_training(logic [7:0] address);
    return address >= A_DELAY_CFG && address <= A_INIT_FACTOR;
  endfunction

  function automatic bit is_result(logic [7:0] address);
    return address >= A_DELAY && address <= A_BAD_PACKETS;
  endfunction

  function automatic bit is_mapped(logic [7:0] address);
    return address <= A_INIT_FACTOR || is_result(address) || address == A_ID;
  endfunction

  function automatic bit is_writable(logic [7:0] address);
    return address == A_CTRL || is_training(address);
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      A_CTRL: return 32'h0000_0000;
      A_STATUS: return 32'h0000_07FF;
      A_DELAY_CFG: return 32'h0001_03FF;
      A_CORR_LEN: return 32'h0000_1FFF;
      A_FB_GAIN: return 32'h0000_FFFF;
      A_ORDER_SHIFT: return 32'h0000_FFFF;
      A_LAMBDA_ISQRT: return 32'h0003_FFFF;
      A_UPDATE_COUNT: return 32'h0000_1FFF;
      A_SNAP_INTERVAL: return 32'h0000_1FFF;
      A_INIT_FACTOR: return 32'h003F_FFFF;
      A_DELAY: return 32'h0000_03FF;
      A_UPDATES: return 32'h0000_1FFF;
      A_DISCARDS: return 32'h0000_FFFF;
      A_SETS: return 32'h0000_FFFF;
      A_BAD_PACKETS: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] training_reset(logic [7:0] address);
    case (address)
      A_CORR_LEN: return 32'd1024;
      A_FB_GAIN: return 32'h0000_4000;
      A_LAMBDA_ISQRT: return 32'h0002_0000;
      A_INIT_FACTOR: return 32'h0000_0800;
      default: return 32'h0;
    endcase
  endfunction

  // outcome of a request that its own words decide
  typedef enum int {
    KIND_WRITE,
    KIND_READ,
    KIND_BAD_FRAME,
    KIND_BAD_OPCODE,
    KIND_BAD_ADDRESS
  } request_kind_t;

  function automatic string status_name(logic [7:0] status);
    case (status)
      ST_OK: return "OK";
      ST_BUSY: return "BUSY";
      ST_BAD_FRAME: return "BAD_FRAME";
      ST_BAD_ADDRESS: return "BAD_ADDRESS";
      ST_NOT_READY: return "NOT_READY";
      ST_NO_FACTOR: return "NO_FACTOR";
      ST_BAD_CONFIG: return "BAD_CONFIG";
      ST_BAD_OPCODE: return "BAD_OPCODE";
      default: return $sformatf("0x%02h", status);
    endcase
  endfunction

  class packet_record;
    int serial;
    int epoch;
    logic [31:0] request[$];
    logic [31:0] response[$];
    request_kind_t kind;
    int expected_status;
    int output_index;
    int first_accept_edge;
    bit sent;
    bit done;
    bit lost;
    logic [7:0] status;
    string label;

    function new();
      expected_status = -1;
      first_accept_edge = -1;
      output_index = -1;
      label = "";
    endfunction
  endclass

  class event_record;
    logic [7:0] code;
    logic [31:0] data;
    realtime at;
    int output_index;
  endclass

  typedef enum int {
    RESULTS_UNKNOWN,
    RESULTS_KNOWN,
    RESULTS_CHANGING
  } results_state_t;

  localparam logic [35:0] UNREAD = 36'hF_0000_0000;

  class bench;

    virtual santorini_dpd_tb_if vif;

    function new(virtual santorini_dpd_tb_if bus);
      vif = bus;
    endfunction

    // settings
    string test_name;
    string case_name;
    int seed;
    real adapt_period;
    real sample_period;
    real sample_phase;
    real reset_length;
    real watchdog_us;
    int response_limit;

    // run state
    longint adapt_cycles;
    int unsigned random_state;
    int checks_passed;
    int checks_failed;
    bit finished;

    // packet layer
    int reset_epoch;
    bit driver_busy;
    int next_sequence;
    int next_tag;
    int header_accepts;
    int output_packets;
    int output_events;
    packet_record outstanding[$];
    event_record events[$];
    int pkt_out_ready_percent;
    int pkt_in_gap_percent;
    bit pkt_out_hold;
    bit pkt_out_hold_after_first;
    bit refusal_error_opcode;
    word_list_t out_words;
    int out_epoch;
    bit coef_valid_reported;
    logic out_ready_next;
    logic coef_ready_next;

    // register model
    logic [31:0] shadow [0:255];
    int bad_packets_model;
    results_state_t results_state;
    logic [31:0] result_value [0:255];
    bit result_known [0:255];
    logic [31:0] result_next [0:255];
    bit result_next_known [0:255];
    bit result_seen_next [0:255];
    bit results_pending;

    // coefficient link
    logic [63:0] expected_beats[$];
    int beats_received;
    int beat_mismatches;
    int unexpected_beats;
    int coef_ready_percent;
    bit coef_hold;
    int stall_beats[$];
    int stall_lengths[$];
    int coef_stall_cycles;
    int coef_stall_left;
    int coef_hold_at;
    int set_base;

    // case data
    logic [35:0] tx_mem [0:SAMPLES-1];
    logic [35:0] fb_mem [0:SAMPLES-1];
    logic [35:0] gap_mem [0:SAMPLES-1];
    logic [35:0] config_mem [0:8];
    logic [35:0] expect_mem [0:EXPECT_WORDS-1];
    bit case_gaps;
    int case_beats;

    // sample streams
    bit stream_busy;
    bit stream_stop;
    int streamed;
    int stream_hold;
    int stream_tail;
    real stream_phase;
    bit sample_reset_in_run;
    realtime last_adapt_edge;

    // background requests
    bit traffic_on;

    // sweep control
    packet_record boundary_second;
    int sweep_offset;
    bit sweep_reset_done;
    realtime adapt_start_time;

    // random numbers
    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random_word() % int'(limit));
    endfunction

    // verdicts
    function void fail(string message);
      checks_failed++;
      $display("CHECK FAIL %0.3f ns: %s", $realtime, message);
      if (checks_failed == 30) begin
        $display("NOTE %0.3f ns: too many failures, run stopped", $realtime);
        finish_run();
      end
    endfunction

    function void pass(string message);
      checks_passed++;
      $display("CHECK ok: %s", message);
    endfunction

    function void check(bit condition, string message);
      if (condition) begin
        checks_passed++;
      end else begin
        fail(message);
      end
    endfunction

    function void finish_run();
      int handshake_errors;
      if (finished) begin
        return;
      end
      finished = 1'b1;
      handshake_errors = vif.pkt_in_errors + vif.pkt_out_errors + vif.coef_errors;
      if (handshake_errors > 0) begin
        checks_failed += handshake_errors;
      end else begin
        pass("every pkt_in, pkt_out and coef word was held unchanged until accepted");
      end
      $display("NOTE %0.3f ns: %0d output packets (%0d events), %0d coefficient sets checked", $realtime, output_packets, output_events, set_base);
      $display("checks: %0d passed, %0d failed", checks_passed, checks_failed);
      if (checks_failed == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    task watchdog();
      #(watchdog_us * 1000.0);
      fail($sformatf("watchdog: the run did not end within %0.0f us of simulated time", watchdog_us));
      finish_run();
    endtask

    task cycles(int count);
      repeat (count) @(posedge vif.adapt_clk);
    endtask

    // one call for each rising edge of adapt_clk
    function void adapt_edge();
      adapt_cycles++;
      last_adapt_edge = $realtime;
      watch_packet_out();
      watch_coefficients();
    endfunction

    // reset model
    function void forget_adapter_state();
      reset_epoch++;
      foreach (outstanding[i]) begin
        outstanding[i].lost = 1'b1;
      end
      outstanding.delete();
      driver_busy = 1'b0;
      vif.pkt_in_tvalid = 1'b0;
      vif.pkt_in_tlast = 1'b0;
      expected_beats.delete();
      set_base = 0;
      coef_stall_left = 0;
      stall_beats.delete();
      stall_lengths.delete();
      coef_hold_at = -1;
      coef_hold = 1'b0;
      results_pending = 1'b0;
      bad_packets_model = 0;
      for (int a = 0; a < 256; a++) begin
        shadow[a] = training_reset(8'(a));
        result_value[a] = 32'h0;
        result_known[a] = 1'b1;
        result_next_known[a] = 1'b0;
        result_seen_next[a] = 1'b0;
      end
      results_state = RESULTS_KNOWN;
    endfunction

    task apply_reset(bit adapter, bit sample, real length, string label, bit power_up);
      realtime release_at;
      longint first_cycle;
      bit reported;
      first_cycle = adapt_cycles;
      reported = 1'b0;
      if (adapter) begin
        vif.adapt_rst_n = 1'b0;
        forget_adapter_state();
      end
      if (sample) begin
        vif.sample_rst_n = 1'b0;
        sample_reset_in_run = 1'b1;
      end
      release_at = $realtime + length;
      #0.001;
      while (release_at - $realtime >= 0.001) begin
        if (adapter && !reported && (!power_up || adapt_cycles > first_cycle)) begin
          if (vif.pkt_in_tready !== 1'b0 || vif.pkt_out_tvalid !== 1'b0 || vif.coef_valid !== 1'b0) begin
            fail($sformatf("%s: pkt_in_tready %b, pkt_out_tvalid %b, coef_valid %b while the adapter is in reset", label, vif.pkt_in_tready, vif.pkt_out_tvalid, vif.coef_valid));
            reported = 1'b1;
          end
        end
        if (release_at - $realtime > 0.5) begin
          #0.5;
        end else begin
          #(release_at - $realtime);
        end
      end
      if (adapter && !reported) begin
        checks_passed++;
      end
      if (adapter) begin
        vif.adapt_rst_n = 1'b1;
      end
      if (sample) begin
        vif.sample_rst_n = 1'b1;
      end
      $display("NOTE %0.3f ns: %s released after %0.3f ns", $realtime, label, length);
    endtask

    task power_up(bit adapter, bit sample, real length);
      // assert the resets 1 ps in, as a falling edge: a reset low from time 0 never reaches flops filled with random values
      #0.001;
      vif.armed = 1'b1;
      vif.adapt_rst_n = 1'b0;
      vif.sample_rst_n = sample ? 1'b0 : 1'b1;
      vif.adapt_clock_on = 1'b1;
      vif.sample_clock_on = 1'b1;
      apply_reset(adapter, sample, length, $sformatf("power-up reset (%s%s%s)", adapter ? "adapter" : "", adapter && sample ? " and " : "", sample ? "sample" : ""), 1'b1);
    endtask

    // packets
    function logic [3:0] take_tag();
      logic [3:0] tag;
      tag = 4'(next_tag);
      next_tag = (next_tag + 1) % 16;
      return tag;
    endfunction

    function word_list_t write_words(logic [7:0] address, word_list_t data);
      word_list_t words;
      words.push_back(header(OP_WRITE, take_tag(), address, 8'(data.size())));
      foreach (data[i]) begin
        words.push_back(data[i]);
      end
      return words;
    endfunction

    function word_list_t read_words(logic [7:0] address, int count);
      word_list_t words;
      words.push_back(header(OP_READ, take_tag(), address, 8'(count)));
      return words;
    endfunction

    function word_list_t single(logic [31:0] value);
      word_list_t words;
      words.push_back(value);
      return words;
    endfunction

    function request_kind_t classify(word_list_t words);
      logic [31:0] head;
      int count;
      int address;
      head = words[0];
      count = int'(head[7:0]);
      address = int'(head[15:8]);
      if (head[31:24] != MARKER || count == 0 || count > 32) begin
        return KIND_BAD_FRAME;
      end
      if (head[23:20] == OP_WRITE) begin
        if (words.size() != count + 1) begin
          return KIND_BAD_FRAME;
        end
        for (int a = address; a < address + count; a++) begin
          if (a > 255 || !is_writable(8'(a))) begin
            return KIND_BAD_ADDRESS;
          end
        end
        return KIND_WRITE;
      end
      if (head[23:20] == OP_READ) begin
        if (words.size() != 1) begin
          return KIND_BAD_FRAME;
        end
        for (int a = address; a < address + count; a++) begin
          if (a > 255 || !is_mapped(8'(a))) begin
            return KIND_BAD_ADDRESS;
          end
        end
        return KIND_READ;
      end
      return KIND_BAD_OPCODE;
    endfunction

    task send_packet(input word_list_t words, input int expected_status, input string label, input bit immediate, output packet_record record);
      int epoch;
      int edges;
      bit accepted;
      record = new();
      record.request = words;
      record.kind = classify(words);
      record.expected_status = expected_status;
      record.label = label;
      while (driver_busy) begin
        @(posedge vif.adapt_clk);
      end
      driver_busy = 1'b1;
      epoch = reset_epoch;
      record.epoch = epoch;
      record.serial = next_sequence;
      next_sequence++;
      outstanding.push_back(record);
      edges = 0;

      // inputs change 1 ps after an edge, so that blocking writes never race the sampling edge
      #0.001;
      if (epoch != reset_epoch) begin
        record.lost = 1'b1;
        return;
      end
      for (int i = 0; i < words.size(); i++) begin
        if (!(immediate && i == 0)) begin
          while (pkt_in_gap_percent > 0 && random_below(100) < pkt_in_gap_percent) begin
            vif.pkt_in_tvalid = 1'b0;
            vif.pkt_in_tlast = 1'b0;
            @(posedge vif.adapt_clk);
            edges++;
            #0.001;
            if (epoch != reset_epoch) begin
              record.lost = 1'b1;
              return;
            end
          end
        end
        vif.pkt_in_tdata = words[i];
        vif.pkt_in_tlast = i == words.size() - 1;
        vif.pkt_in_tvalid = 1'b1;
        accepted = 1'b0;
        while (!accepted) begin
          @(posedge vif.adapt_clk);
          edges++;
          if (epoch != reset_epoch) begin
            record.lost = 1'b1;
            return;
          end
          accepted = vif.pkt_in_tready === 1'b1;
          if (!accepted && edges > response_limit) begin
            fail($sformatf("%s: word %0d of request 0x%08h not accepted within %0d cycles", label, i, words[0], response_limit));
            vif.pkt_in_tvalid = 1'b0;
            vif.pkt_in_tlast = 1'b0;
            outstanding.delete();
            record.lost = 1'b1;
            driver_busy = 1'b0;
            return;
          end
        end
        if (i == 0) begin
          record.first_accept_edge = edges;
          header_accepts++;
        end
        #0.001;
        if (epoch != reset_epoch) begin
          record.lost = 1'b1;
          return;
        end
      end
      vif.pkt_in_tvalid = 1'b0;
      vif.pkt_in_tlast = 1'b0;
      record.sent = 1'b1;
      driver_busy = 1'b0;
    endtask

    task wait_response(packet_record record, int limit);
      int waited;
      waited = 0;
      while (!record.done && !record.lost) begin
        @(posedge vif.adapt_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("no response to %s (request 0x%08h) within %0d cycles", record.label, record.request[0], limit));
          record.lost = 1'b1;
          return;
        end
      end
    endtask

    task request(input word_list_t words, input int expected_status, input string label, output packet_record record);
      send_packet(words, expected_status, label, 1'b0, record);
      wait_response(record, response_limit);
    endtask

    task write_registers(logic [7:0] address, word_list_t values, int expected_status, string label, output logic [7:0] status);
      packet_record record;
      request(write_words(address, values), expected_status, label, record);
      status = record.done ? record.status : 8'hFF;
    endtask

    task write_register(logic [7:0] address, logic [31:0] value, int expected_status, string label);
      logic [7:0] status;
      write_registers(address, single(value), expected_status, label, status);
    endtask

    task read_registers(logic [7:0] address, int count, string label, output word_list_t values);
      packet_record record;
      values.delete();
      request(read_words(address, count), ST_OK, label, record);
      if (record.done && record.status == ST_OK && record.response.size() == count + 1) begin
        for (int i = 1; i <= count; i++) begin
          values.push_back(record.response[i]);
        end
      end else begin
        for (int i = 0; i < count; i++) begin
          values.push_back(32'hDEAD_DEAD);
        end
      end
    endtask

    task read_register(logic [7:0] address, string label, output logic [31:0] value);
      word_list_t values;
      read_registers(address, 1, label, values);
      value = values[0];
    endtask

    task read_status(string label, output logic [31:0] value);
      read_register(A_STATUS, label, value);
    endtask

    // response rules
    function logic [3:0] refusal_opcode(logic [3:0] request_opcode);
      if (refusal_error_opcode) begin
        return OP_ERROR;
      end
      return request_opcode == OP_WRITE ? OP_WRITE_RESPONSE : OP_READ_RESPONSE;
    endfunction

    function void expect_header(packet_record record, logic [3:0] opcode, logic [7:0] status, int count);
      logic [31:0] head;
      head = record.response[0];
      if (head[23:20] != opcode || head[15:8] != status || int'(head[7:0]) != count || record.response.size() != count + 1) begin
        fail($sformatf("%s: request 0x%08h answered 0x%08h with %0d words, expected opcode 0x%h, status %s, count %0d", record.label, record.request[0], head, record.response.size(), opcode, status_name(status), count));
      end else begin
        checks_passed++;
      end
    endfunction

    function bit refusal_possible(packet_record record, logic [7:0] status);
      logic [31:0] head;
      logic [7:0] address;
      int count;
      bit start;
      bit training;
      head = record.request[0];
      address = head[15:8];
      count = int'(head[7:0]);
      start = address == A_CTRL && record.request[1][0];
      training = 1'b0;
      for (int a = int'(address); a < int'(address) + count; a++) begin
        if (is_training(8'(a))) begin
          training = 1'b1;
        end
      end
      case (status)
        ST_BUSY: return start || training;
        ST_NOT_READY, ST_BAD_CONFIG: return start && count == 1;
        ST_NO_FACTOR: return start && count == 1 && record.request[1][1];
        default: return 1'b0;
      endcase
    endfunction

    function void check_status_word(logic [31:0] value, string where);
      int phase;
      phase = int'(value[3:1]);
      if (value[31:11] != 0 || phase > 4 || value[0] != (phase != 0)) begin
        fail($sformatf("%s: STATUS 0x%08h is not a possible value (run-active bit, phase 0 to 4, bits 31:11 zero)", where, value));
      end else begin
        checks_passed++;
      end
    endfunction

    function void check_result_value(logic [7:0] address, logic [31:0] value, string where);
      bit old_matches;
      bit new_matches;
      old_matches = !result_known[address] || value == result_value[address];
      new_matches = !result_next_known[address] || value == result_next[address];
      case (results_state)
        RESULTS_KNOWN: begin
          if (!old_matches) begin
            fail($sformatf("%s: register 0x%02h reads 0x%08h, but holds 0x%08h until the run ends", where, address, value, result_value[address]));
          end
        end
        RESULTS_CHANGING: begin
          if (!old_matches && !new_matches) begin
            fail($sformatf("%s: register 0x%02h reads 0x%08h, neither the old 0x%08h nor the new 0x%08h", where, address, value, result_value[address], result_next[address]));
          end else if (result_seen_next[address] && !new_matches) begin
            fail($sformatf("%s: register 0x%02h went back to 0x%08h after showing the new value", where, address, value));
          end else if (new_matches && !old_matches) begin
            result_seen_next[address] = 1'b1;
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void check_read_values(packet_record record);
      logic [7:0] address;
      logic [7:0] register;
      logic [31:0] value;
      int count;
      address = record.request[0][15:8];
      count = int'(record.request[0][7:0]);
      for (int i = 0; i < count; i++) begin
        register = address + 8'(i);
        value = record.response[1 + i];
        if ((value & ~register_mask(register)) != 0) begin
          fail($sformatf("%s: register 0x%02h reads 0x%08h, with unused bits set", record.label, register, value));
        end
        if (is_training(register) && value !== shadow[register]) begin
          fail($sformatf("%s: training register 0x%02h reads 0x%08h, last written 0x%08h", record.label, register, value, shadow[register]));
        end
        if (register == A_ID && value !== BLOCK_ID) begin
          fail($sformatf("%s: ID reads 0x%08h", record.label, value));
        end
        if (register == A_BAD_PACKETS && value !== 32'(bad_packets_model)) begin
          fail($sformatf("%s: BAD_PACKETS reads %0d, %0d packets were dropped since the adapter reset", record.label, value, bad_packets_model));
        end
        if (register == A_STATUS) begin
          check_status_word(value, record.label);
        end
        if (register >= A_DELAY && register <= A_TRAIN_CYCLES) begin
          check_result_value(register, value, record.label);
        end
      end
    endfunction

    function void apply_write(packet_record record);
      logic [7:0] address;
      logic [7:0] register;
      int count;
      address = record.request[0][15:8];
      count = int'(record.request[0][7:0]);
      for (int i = 0; i < count; i++) begin
        register = address + 8'(i);
        if (is_training(register)) begin
          shadow[register] = record.request[1 + i] & register_mask(register);
        end
      end
    endfunction

    function void check_response(packet_record record);
      logic [31:0] head;
      logic [31:0] ask;
      logic [7:0] status;
      head = record.response[0];
      ask = record.request[0];
      status = head[15:8];
      record.status = status;
      if (head[19:16] != ask[19:16]) begin
        fail($sformatf("%s: response 0x%08h carries tag %0d, the oldest request 0x%08h has tag %0d (order or tag lost)", record.label, head, head[19:16], ask, ask[19:16]));
      end
      case (record.kind)
        KIND_BAD_FRAME: begin
          expect_header(record, OP_ERROR, ST_BAD_FRAME, 0);
          if (bad_packets_model < 16'hFFFF) begin
            bad_packets_model++;
          end
        end
        KIND_BAD_OPCODE: begin
          expect_header(record, OP_ERROR, ST_BAD_OPCODE, 0);
          if (bad_packets_model < 16'hFFFF) begin
            bad_packets_model++;
          end
        end
        KIND_BAD_ADDRESS: begin
          expect_header(record, refusal_opcode(ask[23:20]), ST_BAD_ADDRESS, 0);
        end
        KIND_WRITE: begin
          if (status == ST_OK) begin
            expect_header(record, OP_WRITE_RESPONSE, ST_OK, 0);
            apply_write(record);
          end else begin
            if (!refusal_possible(record, status)) begin
              fail($sformatf("%s: write 0x%08h answered %s, which no state allows for it", record.label, ask, status_name(status)));
            end
            expect_header(record, refusal_opcode(OP_WRITE), status, 0);
          end
        end
        KIND_READ: begin
          if (status != ST_OK) begin
            fail($sformatf("%s: read 0x%08h of mapped registers answered %s", record.label, ask, status_name(status)));
          end else begin
            expect_header(record, OP_READ_RESPONSE, ST_OK, int'(ask[7:0]));
            if (record.response.size() == int'(ask[7:0]) + 1) begin
              check_read_values(record);
            end
          end
        end
        default: begin
        end
      endcase
      if (record.expected_status >= 0 && status != 8'(record.expected_status)) begin
        fail($sformatf("%s: answered %s, expected %s", record.label, status_name(status), status_name(8'(record.expected_status))));
      end
    endfunction

    function void take_output_packet(word_list_t words);
      logic [31:0] head;
      event_record happening;
      packet_record pending;
      head = words[0];
      output_packets++;
      if (head[31:24] != MARKER) begin
        fail($sformatf("output packet 0x%08h (%0d words) lacks the marker", head, words.size()));
        return;
      end
      if (head[23:20] == OP_EVENT) begin
        output_events++;
        if (head[19:16] != 0 || head[7:0] != 1 || words.size() != 2 || (head[15:8] != EV_RUN_DONE && head[15:8] != EV_RUN_ABORTED)) begin
          fail($sformatf("event packet 0x%08h with %0d words is malformed", head, words.size()));
          return;
        end
        happening = new();
        happening.code = head[15:8];
        happening.data = words[1];
        happening.at = $realtime;
        happening.output_index = output_packets;
        events.push_back(happening);
        check_status_word(words[1], "event data word");
        $display("NOTE %0.3f ns: event %s, STATUS 0x%03h", $realtime, head[15:8] == EV_RUN_DONE ? "RUN_DONE" : "RUN_ABORTED", words[1]);
        return;
      end
      if (outstanding.size() == 0) begin
        fail($sformatf("response 0x%08h (%0d words) arrived with no request outstanding", head, words.size()));
        return;
      end
      pending = outstanding.pop_front();
      pending.response = words;
      pending.output_index = output_packets;
      check_response(pending);
      pending.done = 1'b1;
    endfunction

    function void watch_packet_out();
      if (out_epoch != reset_epoch) begin
        out_words.delete();
        out_epoch = reset_epoch;
      end
      if (vif.armed === 1'b1 && vif.adapt_rst_n === 1'b1 && vif.pkt_out_tvalid === 1'b1 && vif.pkt_out_tready === 1'b1) begin
        out_words.push_back(vif.pkt_out_tdata);
        if (out_words.size() == 1 && pkt_out_hold_after_first) begin
          pkt_out_hold = 1'b1;
          pkt_out_hold_after_first = 1'b0;
        end
        if (vif.pkt_out_tlast === 1'b1) begin
          take_output_packet(out_words);
          out_words.delete();
        end else if (out_words.size() > 40) begin
          fail("output packet of over 40 words without tlast");
          out_words.delete();
        end
      end
      if (pkt_out_hold) begin
        out_ready_next = 1'b0;
      end else if (pkt_out_ready_percent >= 100) begin
        out_ready_next = 1'b1;
      end else begin
        out_ready_next = random_below(100) < pkt_out_ready_percent;
      end
    endfunction

    // events
    task wait_event(logic [7:0] code, int limit, string label, output event_record happening);
      int waited;
      waited = 0;
      happening = null;
      while (events.size() == 0) begin
        @(posedge vif.adapt_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: no %s event within %0d cycles", label, code == EV_RUN_DONE ? "RUN_DONE" : "RUN_ABORTED", limit));
          return;
        end
      end
      happening = events.pop_front();
      if (happening.code != code) begin
        fail($sformatf("%s: event 0x%02h arrived where %s was expected", label, happening.code, code == EV_RUN_DONE ? "RUN_DONE" : "RUN_ABORTED"));
      end
    endtask

    task expect_no_event(int count, string label);
      cycles(count);
      if (events.size() != 0) begin
        fail($sformatf("%s: unexpected event 0x%02h (STATUS 0x%03h)", label, events[0].code, events[0].data));
        events.delete();
      end else begin
        checks_passed++;
      end
    endtask

    // coefficient link
    function void take_beat(logic [63:0] data);
      logic [63:0] want;
      if (expected_beats.size() == 0) begin
        unexpected_beats++;
        if (unexpected_beats <= 3) begin
          fail($sformatf("coefficient beat 0x%016h arrived with no set expected", data));
        end
        return;
      end
      want = expected_beats.pop_front();
      if (data !== want) begin
        beat_mismatches++;
        if (beat_mismatches <= 6) begin
          fail($sformatf("set %0d beat %0d: 0x%016h (set %0d, k %0d, re %0d, im %0d), expected 0x%016h (set %0d, k %0d, re %0d, im %0d)",
            beats_received / BEATS_PER_SET, beats_received % BEATS_PER_SET,
            data, data[63:53], data[52:48], $signed(data[23:0]), $signed(data[47:24]),
            want, want[63:53], want[52:48], $signed(want[23:0]), $signed(want[47:24])));
        end
      end else begin
        checks_passed++;
      end
      beats_received++;
      if (stall_beats.size() != 0 && beats_received == stall_beats[0]) begin
        coef_stall_left = stall_lengths[0];
        void'(stall_beats.pop_front());
        void'(stall_lengths.pop_front());
        $display("NOTE %0.3f ns: coef_ready held low for %0d cycles after beat %0d", $realtime, coef_stall_left, beats_received);
      end
      if (beats_received == coef_hold_at) begin
        coef_hold = 1'b1;
        $display("NOTE %0.3f ns: coef_ready held low after beat %0d", $realtime, beats_received);
      end
      if (expected_beats.size() == 0 && results_pending && results_state == RESULTS_KNOWN) begin
        results_state = RESULTS_CHANGING;
      end
    endfunction

    function void watch_coefficients();
      if (vif.armed === 1'b1 && vif.adapt_rst_n === 1'b1 && vif.coef_valid === 1'b1) begin
        if (vif.coef_ready === 1'b1) begin
          take_beat(vif.coef_data);
        end else if (expected_beats.size() == 0 && !coef_valid_reported) begin
          fail($sformatf("coef_valid high with beat 0x%016h while no set is expected", vif.coef_data));
          coef_valid_reported = 1'b1;
        end
      end
      if (coef_stall_left > 0) begin
        coef_stall_left--;
        coef_ready_next = 1'b0;
      end else if (coef_hold) begin
        coef_ready_next = 1'b0;
      end else if (coef_ready_percent >= 100) begin
        coef_ready_next = 1'b1;
      end else begin
        coef_ready_next = random_below(100) < coef_ready_percent;
      end
    endfunction

    // sample streams
    task sample_step();
      @(posedge vif.sample_clk);
      #0.001;
    endtask

    function void drive_idle_samples();
      vif.tx_tvalid = 1'b0;
      vif.fb_tvalid = 1'b0;
      vif.tx_tdata = random_word();
      vif.fb_tdata = random_word();
    endfunction

    function int gap_before(int index, bit feedback);
      if (!case_gaps || index >= SAMPLES) begin
        return 0;
      end
      return feedback ? int'(gap_mem[index][31:16]) : int'(gap_mem[index][15:0]);
    endfunction

    // sample_clk edges from the one before the first sample to the one that takes the last
    function int stream_edges();
      int tx_total;
      int fb_total;
      tx_total = SAMPLES;
      fb_total = SAMPLES;
      for (int i = 0; i < SAMPLES; i++) begin
        tx_total += gap_before(i, 1'b0);
        fb_total += gap_before(i, 1'b1);
      end
      return tx_total > fb_total ? tx_total : fb_total;
    endfunction

    // time from the edge that takes the last sample to the next adapt_clk edge, if the stream began now
    function real end_lead(int length);
      real after;
      after = $realtime - 0.001 + real'(length) * sample_period - last_adapt_edge;
      return adapt_period - (after - adapt_period * $floor(after / adapt_period));
    endfunction

    // each stream keeps its own gaps, so the two may drift apart
    task stream_samples();
      int tx_index;
      int fb_index;
      int tx_wait;
      int fb_wait;
      int length;
      real lead;
      stream_busy = 1'b1;
      streamed = 0;
      sample_step();
      for (int c = 0; c < stream_hold && !stream_stop; c++) begin
        drive_idle_samples();
        sample_step();
      end

      // each idle cycle moves the end by the difference of the two periods, 0.446 ns
      if (stream_phase >= 0.0) begin
        length = stream_edges();
        lead = end_lead(length);
        for (int c = 0; c < 40 && !stream_stop && !(lead >= stream_phase && lead < stream_phase + 0.45); c++) begin
          drive_idle_samples();
          sample_step();
          lead = end_lead(length);
        end
      end
      tx_index = 0;
      fb_index = 0;
      tx_wait = gap_before(0, 1'b0);
      fb_wait = gap_before(0, 1'b1);
      while ((tx_index < SAMPLES || fb_index < SAMPLES) && !stream_stop) begin
        if (tx_index < SAMPLES && tx_wait == 0) begin
          vif.tx_tdata = tx_mem[tx_index][31:0];
          vif.tx_tvalid = 1'b1;
          tx_index++;
          tx_wait = gap_before(tx_index, 1'b0);
        end else begin
          vif.tx_tdata = random_word();
          vif.tx_tvalid = 1'b0;
          if (tx_wait > 0) begin
            tx_wait--;
          end
        end
        if (fb_index < SAMPLES && fb_wait == 0) begin
          vif.fb_tdata = fb_mem[fb_index][31:0];
          vif.fb_tvalid = 1'b1;
          fb_index++;
          fb_wait = gap_before(fb_index, 1'b1);
        end else begin
          vif.fb_tdata = random_word();
          vif.fb_tvalid = 1'b0;
          if (fb_wait > 0) begin
            fb_wait--;
          end
        end
        sample_step();
        streamed = tx_index < fb_index ? tx_index : fb_index;
      end
      for (int t = 0; t < stream_tail && !stream_stop; t++) begin
        vif.tx_tdata = random_word();
        vif.fb_tdata = random_word();
        vif.tx_tvalid = 1'b1;
        vif.fb_tvalid = 1'b1;
        sample_step();
      end
      drive_idle_samples();
      stream_stop = 1'b0;
      stream_busy = 1'b0;
    endtask

    // the flag is set here, before the thread runs, so that a wait on it cannot pass early
    task begin_stream();
      stream_busy = 1'b1;
      fork
        stream_samples();
      join_none
    endtask

    task stop_stream();
      if (stream_busy) begin
        stream_stop = 1'b1;
        wait (!stream_busy);
      end
    endtask

    // background reads
    task traffic_loop();
      packet_record record;
      logic [7:0] address;
      while (traffic_on) begin
        if (vif.adapt_rst_n === 1'b1 && !driver_busy) begin
          case (random_below(5))
            0: address = A_ID;
            1: address = A_CORR_LEN;
            2: address = A_BAD_PACKETS;
            3: address = A_DELAY;
            default: address = A_STATUS;
          endcase
          send_packet(read_words(address, 1), ST_OK, "background read", 1'b0, record);
        end
        cycles(3 + random_below(5));
      end
    endtask

    // case files
    function bit file_exists(string path);
      int descriptor;
      descriptor = $fopen(path, "r");
      if (descriptor == 0) begin
        return 1'b0;
      end
      $fclose(descriptor);
      return 1'b1;
    endfunction

    function string case_run_dir(string name, int run);
      string base;
      base = {"tests/cases/", name};
      if (file_exists({base, "/config.hex"})) begin
        return run == 0 ? base : "";
      end
      if (file_exists($sformatf("%s/run%0d/config.hex", base, run))) begin
        return $sformatf("%s/run%0d", base, run);
      end
      return "";
    endfunction

    task load_case(string directory, output bit ok);
      string missing;
      ok = 1'b1;
      missing = "";
      if (!file_exists({directory, "/tx.hex"})) missing = {missing, " tx.hex"};
      if (!file_exists({directory, "/fb.hex"})) missing = {missing, " fb.hex"};
      if (!file_exists({directory, "/config.hex"})) missing = {missing, " config.hex"};
      if (!file_exists({directory, "/expect.hex"})) missing = {missing, " expect.hex"};
      if (missing != "") begin
        fail($sformatf("case %s lacks%s", directory, missing));
        ok = 1'b0;
        return;
      end
      for (int i = 0; i < SAMPLES; i++) begin
        tx_mem[i] = UNREAD;
        fb_mem[i] = UNREAD;
        gap_mem[i] = UNREAD;
      end
      for (int i = 0; i < 9; i++) begin
        config_mem[i] = UNREAD;
      end
      for (int i = 0; i < EXPECT_WORDS; i++) begin
        expect_mem[i] = UNREAD;
      end
      $readmemh({directory, "/tx.hex"}, tx_mem);
      $readmemh({directory, "/fb.hex"}, fb_mem);
      $readmemh({directory, "/config.hex"}, config_mem);
      $readmemh({directory, "/expect.hex"}, expect_mem);
      case_gaps = file_exists({directory, "/gaps.hex"});
      if (case_gaps) begin
        $readmemh({directory, "/gaps.hex"}, gap_mem);
      end
      for (int i = 0; i < SAMPLES; i++) begin
        if (tx_mem[i][35:32] != 0 || fb_mem[i][35:32] != 0 || (case_gaps && gap_mem[i][35:32] != 0)) begin
          fail($sformatf("case %s: sample file ends before word %0d of %0d", directory, i, SAMPLES));
          ok = 1'b0;
          return;
        end
      end
      for (int i = 0; i < 9; i++) begin
        if (config_mem[i][35:32] != 0) begin
          fail($sformatf("case %s: config.hex ends before word %0d of 9", directory, i));
          ok = 1'b0;
          return;
        end
      end
      for (int i = 0; i < 10; i++) begin
        if (expect_mem[i][35:32] != 0) begin
          fail($sformatf("case %s: expect.hex ends before word %0d", directory, i));
          ok = 1'b0;
          return;
        end
      end
      case_beats = int'(expect_mem[9][31:0]);
      if (case_beats > MAX_BEATS || case_beats % BEATS_PER_SET != 0) begin
        fail($sformatf("case %s: expect.hex gives %0d beats, not a whole number of sets", directory, case_beats));
        ok = 1'b0;
        return;
      end
      for (int i = 10; i < 10 + 2 * case_beats; i++) begin
        if (expect_mem[i][35:32] != 0) begin
          fail($sformatf("case %s: expect.hex ends at word %0d, %0d beats need %0d words", directory, i, case_beats, 10 + 2 * case_beats));
          ok = 1'b0;
          return;
        end
      end
      if (10 + 2 * case_beats < EXPECT_WORDS && expect_mem[10 + 2 * case_beats][35:32] == 0) begin
        fail($sformatf("case %s: expect.hex holds more words than its %0d beats", directory, case_beats));
        ok = 1'b0;
        return;
      end
      $display("NOTE case %s: DELAY_CFG 0x%05h CORR_LEN %0d UPDATE_COUNT %0d SNAP_INTERVAL %0d CTRL %0d, start %s, %0d sets%s",
        directory, config_mem[0][31:0], config_mem[1][31:0], config_mem[5][31:0], config_mem[6][31:0], config_mem[8][31:0],
        status_name(expect_mem[0][7:0]), case_beats / BEATS_PER_SET, case_gaps ? ", with gaps" : "");
    endtask

    task load_named_case(string name, int run, output bit ok);
      string directory;
      directory = case_run_dir(name, run);
      if (directory == "") begin
        fail($sformatf("case %s run %0d has no config.hex under tests/cases", name, run));
        ok = 1'b0;
        return;
      end
      load_case(directory, ok);
    endtask

    // run steps
    function int case_update_count();
      return int'(config_mem[5][12:0]);
    endfunction

    function int run_cycle_limit();
      return 400000 + 800 * case_update_count() + coef_stall_cycles;
    endfunction

    task configure_case();
      word_list_t values;
      logic [7:0] status;
      for (int i = 0; i < 8; i++) begin
        values.push_back(config_mem[i][31:0]);
      end
      write_registers(A_DELAY_CFG, values, ST_OK, "write of the case's training registers", status);
      read_registers(A_DELAY_CFG, 8, "read-back of the training registers", values);
    endtask

    task wait_capture_ready(int limit, string label);
      logic [31:0] value;
      int waited;
      waited = 0;
      forever begin
        read_status(label, value);
        if (value[S_CAPTURE_READY] === 1'b1) begin
          return;
        end
        cycles(4);
        waited += 8;
        if (waited > limit) begin
          fail($sformatf("%s: capture ready did not rise within %0d cycles", label, limit));
          return;
        end
      end
    endtask

    task wait_phase(int phase, int limit, string label);
      logic [31:0] value;
      int waited;
      waited = 0;
      forever begin
        read_status(label, value);
        if (int'(value[3:1]) == phase) begin
          return;
        end
        cycles(10);
        waited += 14;
        if (waited > limit) begin
          fail($sformatf("%s: phase %0d not reached within %0d cycles (STATUS 0x%03h)", label, phase, limit, value));
          return;
        end
      end
    endtask

    function void expect_case_beats();
      logic [63:0] beat;
      expected_beats.delete();
      for (int b = 0; b < case_beats; b++) begin
        beat = {expect_mem[11 + 2 * b][31:0], expect_mem[10 + 2 * b][31:0]};
        beat[63:53] = 11'((set_base + b / BEATS_PER_SET) % 2048);
        expected_beats.push_back(beat);
      end
      beats_received = 0;
      beat_mismatches = 0;
    endfunction

    function void expect_case_results();
      for (int a = 0; a < 256; a++) begin
        result_next_known[a] = 1'b0;
        result_seen_next[a] = 1'b0;
      end
      for (int i = 0; i < 7; i++) begin
        result_next[A_DELAY + i] = expect_mem[1 + i][31:0];
        result_next_known[A_DELAY + i] = 1'b1;
      end
    endfunction

    task start_case(string label, output logic [7:0] status);
      logic [7:0] expected;
      word_list_t values;
      expected = expect_mem[0][7:0];
      wait_capture_ready(4000, {label, ": wait for capture ready"});
      if (events.size() != 0) begin
        fail($sformatf("%s: event 0x%02h pending before the start", label, events[0].code));
        events.delete();
      end
      if (expected == ST_OK) begin
        expect_case_beats();
        expect_case_results();
        results_pending = 1'b1;
      end
      sample_reset_in_run = 1'b0;
      write_registers(A_CTRL, single(config_mem[8][31:0]), expected, {label, ": start"}, status);
      if (status != ST_OK) begin
        expected_beats.delete();
        results_pending = 1'b0;
      end else begin
        adapt_start_time = $realtime;
      end
    endtask

    task check_end_status(logic [31:0] value, string where);
      logic [31:0] flags;
      flags = expect_mem[8][31:0];
      if ((value & 32'h7C0) != flags) begin
        fail($sformatf("%s: STATUS 0x%03h has bits 10:6 = 0x%03h, the model gives 0x%03h", where, value, value & 32'h7C0, flags));
      end else if (value[S_ACTIVE] !== 1'b0 || value[3:1] != 0 || value[S_FACTOR_VALID] !== 1'b1) begin
        fail($sformatf("%s: STATUS 0x%03h after the run is not idle with factor valid", where, value));
      end else if (!sample_reset_in_run && value[S_CAPTURE_READY] !== 1'b1) begin
        fail($sformatf("%s: STATUS 0x%03h after the run lacks capture ready", where, value));
      end else begin
        checks_passed++;
      end
    endtask

    task finish_case(string label, bit expect_event);
      event_record happening;
      word_list_t values;
      logic [31:0] status_value;
      int waited;
      string names [7] = '{"DELAY", "PEAK", "TX_POWER", "FB_POWER", "UPDATES", "DISCARDS", "SETS"};
      int wrong;
      if (expect_event) begin
        wait_event(EV_RUN_DONE, run_cycle_limit(), label, happening);
        if (happening == null) begin
          return;
        end
        if (expected_beats.size() != 0) begin
          fail($sformatf("%s: RUN_DONE arrived with %0d of %0d beats still to come", label, expected_beats.size(), case_beats));
        end
        check_end_status(happening.data, {label, ": RUN_DONE data word"});
      end
      waited = 0;
      while (expected_beats.size() != 0 && waited < 5000) begin
        cycles(1);
        waited++;
      end
      read_registers(A_DELAY, 9, {label, ": result registers"}, values);
      wrong = 0;
      for (int i = 0; i < 7; i++) begin
        if (values[i] !== expect_mem[1 + i][31:0]) begin
          fail($sformatf("%s: %s reads 0x%08h (%0d), the model gives 0x%08h (%0d)", label, names[i], values[i], values[i], expect_mem[1 + i][31:0], expect_mem[1 + i][31:0]));
          wrong++;
        end
      end
      read_status({label, ": STATUS after the run"}, status_value);
      check_end_status(status_value, {label, ": STATUS after the run"});
      for (int i = 0; i < 8; i++) begin
        result_value[A_DELAY + i] = values[i];
        result_known[A_DELAY + i] = 1'b1;
      end
      results_state = RESULTS_KNOWN;
      results_pending = 1'b0;
      if (wrong == 0 && beat_mismatches == 0 && expected_beats.size() == 0) begin
        pass($sformatf("%s: %0d sets of %0d beats equal the model, DELAY %0d, PEAK 0x%08h, UPDATES %0d, DISCARDS %0d, STATUS 0x%03h, TRAIN_CYCLES %0d",
          label, case_beats / BEATS_PER_SET, BEATS_PER_SET, values[0], values[1], values[4], values[5], status_value, values[7]));
      end
      set_base = (set_base + case_beats / BEATS_PER_SET) % 2048;
      expected_beats.delete();
      stall_beats.delete();
      stall_lengths.delete();
      coef_hold_at = -1;
    endtask

    task finish_refused_case(string label);
      word_list_t values;
      logic [31:0] status_value;
      string names [7] = '{"DELAY", "PEAK", "TX_POWER", "FB_POWER", "UPDATES", "DISCARDS", "SETS"};
      expect_no_event(300, {label, ": refused start"});
      read_registers(A_DELAY, 7, {label, ": result registers"}, values);
      for (int i = 0; i < 7; i++) begin
        if (values[i] !== expect_mem[1 + i][31:0]) begin
          fail($sformatf("%s: %s reads 0x%08h, the model gives 0x%08h", label, names[i], values[i], expect_mem[1 + i][31:0]));
        end
      end
      read_status({label, ": STATUS after the refused start"}, status_value);
      if ((status_value & 32'h7C0) != expect_mem[8][31:0] || status_value[S_ACTIVE] !== 1'b0) begin
        fail($sformatf("%s: STATUS 0x%03h after the refused start, the model gives bits 10:6 = 0x%03h and no run", label, status_value, expect_mem[8][31:0]));
      end else begin
        pass($sformatf("%s: start refused with %s, registers and STATUS as the model gives", label, status_name(expect_mem[0][7:0])));
      end
    endtask

    task run_case(string label);
      logic [7:0] status;
      configure_case();
      start_case(label, status);
      if (status == ST_OK) begin
        begin_stream();
        finish_case(label, 1'b1);
        wait (!stream_busy);
      end else begin
        finish_refused_case(label);
      end
    endtask

    task continued_refused(string label);
      wait_capture_ready(4000, {label, ": wait for capture ready"});
      write_register(A_CTRL, 32'h3, ST_NO_FACTOR, {"continued start ", label});
      expect_no_event(40, {"continued start ", label});
    endtask

    task access_after_adapter_reset(string label);
      packet_record record;
      send_packet(read_words(A_ID, 1), ST_OK, {"read of ID in the first cycle after ", label}, 1'b1, record);
      wait_response(record, 400);
      if (!record.done) begin
        return;
      end
      if (record.first_accept_edge < 3 || record.first_accept_edge > 4) begin
        fail($sformatf("%s: the first request word was taken at adapt_clk edge %0d after the release, the third cycle is expected", label, record.first_accept_edge));
      end else begin
        pass($sformatf("%s: first request word taken at edge %0d after the release and answered", label, record.first_accept_edge));
      end
    endtask

    task check_reset_state(string label);
      word_list_t values;
      logic [31:0] value;
      read_registers(A_CTRL, 10, {label, ": control and training registers"}, values);
      read_registers(A_DELAY, 9, {label, ": result registers"}, values);
      read_register(A_ID, {label, ": ID"}, value);
      read_status({label, ": STATUS"}, value);
      if ((value & ~(32'h1 << S_CAPTURE_READY)) != 0) begin
        fail($sformatf("%s: STATUS 0x%03h after the adapter reset, only capture ready may be set", label, value));
      end else begin
        pass($sformatf("%s: every register back at its reset value", label));
      end
    endtask

    task drain(string label);
      int waited;
      traffic_on = 1'b0;
      waited = 0;
      while ((outstanding.size() != 0 || driver_busy) && waited < 8000) begin
        cycles(1);
        waited++;
      end
      if (outstanding.size() != 0) begin
        fail($sformatf("%s: %0d requests were never answered, the first 0x%08h (%s)", label, outstanding.size(), outstanding[0].request[0], outstanding[0].label));
      end
      cycles(60);
      if (events.size() != 0) begin
        fail($sformatf("%s: unexpected event 0x%02h with STATUS 0x%03h", label, events[0].code, events[0].data));
      end
      if (expected_beats.size() != 0) begin
        fail($sformatf("%s: %0d coefficient beats never arrived", label, expected_beats.size()));
      end
      if (unexpected_beats == 0 && outstanding.size() == 0 && events.size() == 0) begin
        pass($sformatf("%s: every request answered once and in order, no stray event or beat", label));
      end
    endtask

    // packet error suite
    task expect_packet(word_list_t words, int status, string label);
      packet_record record;
      request(words, status, label, record);
    endtask

    function word_list_t raw(logic [31:0] head, int data_words);
      word_list_t words;
      words.push_back(head);
      for (int i = 0; i < data_words; i++) begin
        words.push_back(random_word());
      end
      return words;
    endfunction

    task packet_errors_idle();
      word_list_t values;
      word_list_t words;
      logic [31:0] value;
      logic [7:0] status;
      int dropped_before;
      int dropped;
      dropped_before = bad_packets_model;

      // framing
      expect_packet(raw(header(OP_WRITE, take_tag(), A_SNAP_INTERVAL, 8'd3), 2), ST_BAD_FRAME, "write of 3 words truncated after 2");
      read_register(A_SNAP_INTERVAL, "read right after a truncated write", value);
      expect_packet(raw(header(OP_WRITE, take_tag(), A_DELAY_CFG, 8'd8), 1), ST_BAD_FRAME, "write of 8 words truncated after 1");
      expect_packet(raw(header(OP_WRITE, take_tag(), A_UPDATE_COUNT, 8'd1), 0), ST_BAD_FRAME, "write header alone");
      expect_packet(raw(header(OP_WRITE, take_tag(), A_UPDATE_COUNT, 8'd1), 2), ST_BAD_FRAME, "write of 1 word carrying 2");
      expect_packet(raw(header(OP_WRITE, take_tag(), A_DELAY_CFG, 8'd2), 9), ST_BAD_FRAME, "write of 2 words carrying 9");
      expect_packet(raw(header(OP_READ, take_tag(), A_ID, 8'd1), 1), ST_BAD_FRAME, "read with a data word");
      expect_packet(raw(header(OP_READ, take_tag(), A_STATUS, 8'd1), 5), ST_BAD_FRAME, "read with five data words");
      expect_packet(raw(32'h5A21_1F01, 0), ST_BAD_FRAME, "read without the marker");
      expect_packet(raw(32'h0017_0701, 1), ST_BAD_FRAME, "write without the marker");
      expect_packet(raw(32'hA4_1_3_08_01, 1), ST_BAD_FRAME, "write with a marker one bit off");
      expect_packet(raw(32'h1234_5678, 39), ST_BAD_FRAME, "40 words of noise");
      expect_packet(raw(header(OP_WRITE, take_tag(), A_UPDATE_COUNT, 8'd0), 0), ST_BAD_FRAME, "write of count 0");
      expect_packet(raw(header(OP_READ, take_tag(), A_CTRL, 8'd0), 0), ST_BAD_FRAME, "read of count 0");
      expect_packet(raw(header(OP_READ, take_tag(), A_CTRL, 8'd33), 0), ST_BAD_FRAME, "read of count 33");
      expect_packet(raw(header(OP_WRITE, take_tag(), A_CTRL, 8'd33), 33), ST_BAD_FRAME, "write of count 33 with 33 words");
      expect_packet(raw(header(OP_READ, take_tag(), A_CTRL, 8'd255), 0), ST_BAD_FRAME, "read of count 255");

      // opcodes
      expect_packet(raw(header(4'h0, take_tag(), A_ID, 8'd1), 0), ST_BAD_OPCODE, "opcode 0x0");
      expect_packet(raw(header(4'h3, take_tag(), A_SNAP_INTERVAL, 8'd1), 1), ST_BAD_OPCODE, "opcode 0x3 with a data word");
      expect_packet(raw(header(OP_READ_RESPONSE, take_tag(), A_ID, 8'd1), 1), ST_BAD_OPCODE, "opcode 0xA, a response");
      expect_packet(raw(header(OP_EVENT, take_tag(), A_STATUS, 8'd1), 1), ST_BAD_OPCODE, "opcode 0xE, an event");
      expect_packet(raw(header(OP_ERROR, take_tag(), A_ID, 8'd2), 0), ST_BAD_OPCODE, "opcode 0xF");

      // addresses
      expect_packet(read_words(8'h0A, 1), ST_BAD_ADDRESS, "read of unmapped 0x0A");
      expect_packet(read_words(8'h0F, 1), ST_BAD_ADDRESS, "read of unmapped 0x0F");
      expect_packet(read_words(8'h19, 1), ST_BAD_ADDRESS, "read of unmapped 0x19");
      expect_packet(read_words(8'h1E, 1), ST_BAD_ADDRESS, "read of unmapped 0x1E");
      expect_packet(read_words(8'h20, 1), ST_BAD_ADDRESS, "read of unmapped 0x20");
      expect_packet(read_words(8'hFF, 1), ST_BAD_ADDRESS, "read of unmapped 0xFF");
      expect_packet(read_words(A_INIT_FACTOR, 2), ST_BAD_ADDRESS, "read of 0x09 and 0x0A");
      expect_packet(read_words(8'h0E, 4), ST_BAD_ADDRESS, "read of 0x0E to 0x11");
      expect_packet(read_words(A_BAD_PACKETS, 8), ST_BAD_ADDRESS, "read of 0x18 to 0x1F");
      expect_packet(read_words(A_ID, 2), ST_BAD_ADDRESS, "read of 0x1F and 0x20");
      expect_packet(read_words(A_CTRL, 32), ST_BAD_ADDRESS, "read of 0x00 to 0x1F");
      expect_packet(write_words(8'h0A, single(32'h1)), ST_BAD_ADDRESS, "write of unmapped 0x0A");
      values.delete();
      values.push_back(32'h0000_1234);
      values.push_back(32'h0000_0001);
      expect_packet(write_words(A_INIT_FACTOR, values), ST_BAD_ADDRESS, "write of INIT_FACTOR and unmapped 0x0A");
      expect_packet(write_words(A_STATUS, single(32'h0)), ST_BAD_ADDRESS, "write of read-only STATUS");
      expect_packet(write_words(A_DELAY, single(32'h5)), ST_BAD_ADDRESS, "write of read-only DELAY");
      expect_packet(write_words(A_SETS, single(32'h5)), ST_BAD_ADDRESS, "write of read-only SETS");
      expect_packet(write_words(A_TRAIN_CYCLES, single(32'h5)), ST_BAD_ADDRESS, "write of read-only TRAIN_CYCLES");
      expect_packet(write_words(A_BAD_PACKETS, single(32'h0)), ST_BAD_ADDRESS, "write of read-only BAD_PACKETS");
      expect_packet(write_words(A_ID, single(32'h0)), ST_BAD_ADDRESS, "write of read-only ID");
      values.delete();
      values.push_back(32'h1);
      values.push_back(32'h0);
      expect_packet(write_words(A_CTRL, values), ST_BAD_ADDRESS, "write of CTRL (start) and STATUS");
      values.delete();
      for (int i = 0; i < 9; i++) begin
        values.push_back(32'h1);
      end
      expect_packet(write_words(A_DELAY_CFG, values), ST_BAD_ADDRESS, "write of 0x02 to 0x0A");
      expect_no_event(30, "refused start by an address error");
      read_status("STATUS after the refused packets", value);
      check(value[S_ACTIVE] === 1'b0, "a start inside a refused packet must not start a run");

      // unused bits and legal writes
      for (int a = A_DELAY_CFG; a <= A_INIT_FACTOR; a++) begin
        write_register(8'(a), 32'hFFFF_FFFF, ST_OK, $sformatf("write of ones to training register 0x%02h", a));
      end
      read_registers(A_CTRL, 10, "read of 0x00 to 0x09 after writes of ones", values);
      values.delete();
      for (int a = A_DELAY_CFG; a <= A_INIT_FACTOR; a++) begin
        values.push_back(training_reset(8'(a)));
      end
      write_registers(A_DELAY_CFG, values, ST_OK, "write of the reset values to all training registers", status);
      write_register(A_CTRL, 32'h0, ST_OK, "write of CTRL without start");
      write_register(A_CTRL, 32'hFFFF_FFFE, ST_OK, "write of CTRL with every bit but start");
      expect_no_event(30, "CTRL written without start");
      read_registers(A_CTRL, 10, "read of 0x00 to 0x09", values);
      read_registers(A_DELAY, 9, "read of 0x10 to 0x18", values);
      read_registers(A_PEAK, 8, "read of 0x11 to 0x18", values);
      read_registers(A_ID, 1, "read of ID", values);
      read_register(A_BAD_PACKETS, "read of BAD_PACKETS", value);
      dropped = bad_packets_model - dropped_before;
      check(dropped == 21 && value == 32'(bad_packets_model), $sformatf("BAD_PACKETS counted %0d of the 21 dropped packets", value - dropped_before));
      pass($sformatf("framing, opcode and address errors answered, %0d packets dropped and counted, nothing written", dropped));
    endtask

    task busy_requests(string label, int phase);
      logic [31:0] value;
      word_list_t values;
      write_register(A_CTRL, 32'h1, ST_BUSY, {"fresh start during ", label});
      write_register(A_CTRL, 32'h3, ST_BUSY, {"continued start during ", label});
      write_register(A_SNAP_INTERVAL, 32'h7, ST_BUSY, {"write of SNAP_INTERVAL during ", label});
      write_register(A_LAMBDA_ISQRT, 32'h1_0000, ST_BUSY, {"write of LAMBDA_ISQRT during ", label});
      values.delete();
      for (int i = 0; i < 8; i++) begin
        values.push_back(32'h3);
      end
      expect_packet(write_words(A_DELAY_CFG, values), ST_BUSY, {"write of all training registers during ", label});
      expect_packet(raw(header(OP_WRITE, take_tag(), A_SNAP_INTERVAL, 8'd1), 2), ST_BAD_FRAME, {"over-long write of a training register during ", label});
      expect_packet(write_words(A_DELAY, single(32'h1)), ST_BAD_ADDRESS, {"write of read-only DELAY during ", label});
      write_register(A_CTRL, 32'h0, ST_OK, {"write of CTRL without start during ", label});
      read_registers(A_CTRL, 10, {"read of 0x00 to 0x09 during ", label}, values);
      read_registers(A_DELAY, 9, {"read of the result registers during ", label}, values);
      read_status({"STATUS during ", label}, value);
      if (value[S_ACTIVE] !== 1'b1 || (phase >= 0 && int'(value[3:1]) != phase)) begin
        fail($sformatf("STATUS 0x%03h during %s, run active in phase %0d expected", value, label, phase));
      end else begin
        pass($sformatf("starts and training writes refused with BUSY during %s, nothing written", label));
      end
    endtask

    task pipelined_requests();
      packet_record records[$];
      packet_record record;
      word_list_t values;
      int saved_out;
      int saved_gap;
      saved_out = pkt_out_ready_percent;
      saved_gap = pkt_in_gap_percent;
      pkt_out_ready_percent = 35;
      pkt_in_gap_percent = 30;
      for (int i = 0; i < 40; i++) begin
        case (i % 8)
          0: send_packet(read_words(A_CTRL, 10), ST_OK, "pipelined read of 0x00 to 0x09", 1'b0, record);
          1: send_packet(write_words(A_SNAP_INTERVAL, single(32'(i))), ST_OK, "pipelined write of SNAP_INTERVAL", 1'b0, record);
          2: send_packet(read_words(A_SNAP_INTERVAL, 1), ST_OK, "pipelined read of SNAP_INTERVAL", 1'b0, record);
          3: send_packet(raw(header(OP_READ, take_tag(), A_ID, 8'd1), 2), ST_BAD_FRAME, "pipelined over-long read", 1'b0, record);
          4: send_packet(read_words(A_BAD_PACKETS, 1), ST_OK, "pipelined read of BAD_PACKETS", 1'b0, record);
          5: send_packet(read_words(8'h30, 1), ST_BAD_ADDRESS, "pipelined read of unmapped 0x30", 1'b0, record);
          6: send_packet(raw(header(4'h7, take_tag(), A_ID, 8'd1), 0), ST_BAD_OPCODE, "pipelined opcode 0x7", 1'b0, record);
          default: send_packet(read_words(A_DELAY, 9), ST_OK, "pipelined read of 0x10 to 0x18", 1'b0, record);
        endcase
        records.push_back(record);
      end
      pkt_out_hold = 1'b1;
      for (int i = 0; i < 12; i++) begin
        fork
          begin
            packet_record late;
            send_packet(read_words(A_ID, 1), ST_OK, "read sent while pkt_out_tready is held low", 1'b0, late);
          end
        join_none
      end
      cycles(400);
      pkt_out_hold = 1'b0;
      foreach (records[i]) begin
        wait_response(records[i], 4000);
      end
      pkt_out_ready_percent = saved_out;
      pkt_in_gap_percent = saved_gap;
      drain("pipelined requests");
      pass("40 pipelined requests and 12 behind a held pkt_out_tready answered in order");
    endtask

    task end_of_run_requests(string label);
      packet_record writes[$];
      packet_record record;
      int waited;
      int busy;
      int ok;
      bit order_broken;
      waited = 0;
      while (expected_beats.size() > 6 && waited < run_cycle_limit()) begin
        cycles(1);
        waited++;
      end
      for (int i = 0; i < 40; i++) begin
        send_packet(write_words(A_SNAP_INTERVAL, single(32'(300 + i))), -1, {"write of SNAP_INTERVAL at the end of ", label}, 1'b0, record);
        writes.push_back(record);
        send_packet(read_words(A_SETS, 1), ST_OK, {"read of SETS at the end of ", label}, 1'b0, record);
        send_packet(read_words(A_UPDATES, 2), ST_OK, {"read of UPDATES at the end of ", label}, 1'b0, record);
      end
      busy = 0;
      ok = 0;
      order_broken = 1'b0;
      foreach (writes[i]) begin
        wait_response(writes[i], 4000);
        if (writes[i].status == ST_BUSY) begin
          busy++;
          if (ok != 0) begin
            order_broken = 1'b1;
          end
        end else if (writes[i].status == ST_OK) begin
          ok++;
        end
      end
      if (order_broken || busy == 0 || ok == 0 || busy + ok != writes.size()) begin
        fail($sformatf("%s: training writes across the end of the run gave %0d BUSY and %0d OK%s", label, busy, ok, order_broken ? ", with BUSY after OK" : ""));
      end else begin
        pass($sformatf("%s: training writes across the end of the run: %0d BUSY, then %0d OK", label, busy, ok));
      end
    endtask

    // reset helpers
    task reset_mid_traffic(bit adapter, bit sample, string label);
      #(adapt_period * real'(random_below(1000)) / 1000.0);
      traffic_on = 1'b1;
      fork
        traffic_loop();
      join_none
      cycles(6 + random_below(10));
      #(adapt_period * real'(random_below(1000)) / 1000.0);
      if (sample && !adapter) begin
        traffic_on = 1'b0;
      end
      apply_reset(adapter, sample, reset_length, label, 1'b0);
      traffic_on = 1'b0;
    endtask

    task start_after_sample_reset(string label, logic [31:0] ctrl, int expected);
      packet_record record;
      send_packet(write_words(A_CTRL, single(ctrl)), expected, {"start in the first cycle after ", label}, 1'b1, record);
      wait_response(record, 400);
    endtask

    task start_until_ready(string label, output logic [7:0] status);
      int tries;
      tries = 0;
      do begin
        write_registers(A_CTRL, single(config_mem[8][31:0]), -1, {label, ": repeated start"}, status);
        tries++;
        if (status != ST_OK && status != ST_NOT_READY) begin
          fail($sformatf("%s: repeated start answered %s", label, status_name(status)));
          return;
        end
      end while (status == ST_NOT_READY && tries < 200);
      if (status == ST_OK) begin
        pass($sformatf("%s: start refused with NOT_READY %0d times, then accepted", label, tries - 1));
        adapt_start_time = $realtime;
      end else begin
        fail($sformatf("%s: start still NOT_READY after %0d tries", label, tries));
      end
    endtask

    task abort_expected(string label);
      event_record happening;
      logic [31:0] value;
      wait_event(EV_RUN_ABORTED, 2000, label, happening);
      if (happening != null) begin
        if (happening.data[S_ABORTED] !== 1'b1 || happening.data[S_ACTIVE] !== 1'b0) begin
          fail($sformatf("%s: RUN_ABORTED carries STATUS 0x%03h, bit 8 set and no run expected", label, happening.data));
        end else begin
          checks_passed++;
        end
      end
      expected_beats.delete();
      stall_beats.delete();
      stall_lengths.delete();
      coef_hold_at = -1;
      coef_hold = 1'b0;
      results_pending = 1'b0;
      results_state = RESULTS_UNKNOWN;
      read_status({label, ": STATUS after the abort"}, value);
      if (value[S_ABORTED] !== 1'b1 || value[S_ACTIVE] !== 1'b0) begin
        fail($sformatf("%s: STATUS 0x%03h after the abort, bit 8 set and no run expected", label, value));
      end else begin
        pass($sformatf("%s: run aborted with RUN_ABORTED and STATUS bit 8, no coefficient set", label));
      end
    endtask

    // tests
    task test_workload();
      bit ok;
      logic [7:0] status;
      int updates;
      longint train_cycles;
      realtime idle_start;
      realtime settled;
      logic [31:0] value;
      power_up(1'b1, 1'b1, 100.0);
      access_after_adapter_reset("the power-up reset");
      load_named_case(case_name, 0, ok);
      if (!ok) begin
        return;
      end
      continued_refused("after power-up");
      configure_case();
      start_case("workload", status);
      if (status != ST_OK) begin
        return;
      end
      $display("FIGURE adapt_start_ns %0d", longint'(adapt_start_time));
      begin_stream();
      finish_case("workload", 1'b1);
      $display("FIGURE adapt_end_ns %0d", longint'($realtime));
      updates = int'(result_value[A_UPDATES]);
      train_cycles = longint'(result_value[A_TRAIN_CYCLES]);
      if (updates > 0) begin
        $display("FIGURE update_cycles %0d", (train_cycles + updates - 1) / updates);
      end else begin
        fail("workload ran no updates, so no update_cycles figure");
      end
      wait (!stream_busy);
      drain("workload");

      // idle window
      cycles(100);
      idle_start = $realtime;
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      #21000.0;
      settled = $realtime;
      $display("FIGURE idle_end_ns %0d", longint'(settled));
      read_status("STATUS after the idle window", value);
      check(value[S_ACTIVE] === 1'b0, $sformatf("STATUS 0x%03h after the idle window", value));
    endtask

    task test_packets();
      bit ok;
      logic [7:0] status;
      power_up(1'b1, 1'b1, 100.0);
      load_named_case(case_name, 0, ok);
      if (!ok) begin
        return;
      end
      continued_refused("after power-up");
      packet_errors_idle();
      configure_case();
      start_case("run with requests", status);
      if (status != ST_OK) begin
        return;
      end
      busy_requests("the capture", PHASE_CAPTURE);
      begin_stream();
      wait_phase(PHASE_TRAINING, run_cycle_limit(), "wait for training");
      busy_requests("training", -1);
      end_of_run_requests("run with requests");
      finish_case("run with requests", 1'b1);
      wait (!stream_busy);
      pipelined_requests();
      drain("packets");
    endtask

    task wait_stall(string label);
      logic [31:0] value;
      int waited;
      waited = 0;
      while (coef_stall_left == 0 && waited < run_cycle_limit()) begin
        cycles(1);
        waited++;
      end
      cycles(coef_stall_left - 200);
      read_status({"STATUS while ", label}, value);
      if (value[S_ACTIVE] !== 1'b1 || (value[3:1] != PHASE_TRAINING && value[3:1] != PHASE_LAST_SET)) begin
        fail($sformatf("STATUS 0x%03h while %s, the run must wait in training", value, label));
      end else begin
        pass($sformatf("run waits in training while %s", label));
      end
    endtask

    task test_backpressure();
      bit ok;
      logic [7:0] status;
      logic [31:0] value;
      packet_record first;
      packet_record second;
      event_record happening;
      int sets;
      int waited;
      power_up(1'b1, 1'b0, reset_length);
      access_after_adapter_reset("the power-up reset");
      load_named_case(case_name, 0, ok);
      if (!ok) begin
        return;
      end
      continued_refused("after power-up");
      sets = case_beats / BEATS_PER_SET;
      if (sets < 6) begin
        fail($sformatf("case %s sends %0d sets, the stall test needs six or more", case_name, sets));
        return;
      end
      configure_case();

      // a stall within one interval, and one longer than an interval, both mid-set
      stall_beats.push_back(BEATS_PER_SET + 7);
      stall_lengths.push_back(2000);
      stall_beats.push_back(4 * BEATS_PER_SET + 12);
      stall_lengths.push_back(2 * int'(config_mem[6][12:0]) * 150);
      coef_stall_cycles = stall_lengths[0] + stall_lengths[1];
      coef_hold_at = case_beats - BEATS_PER_SET + 11;
      start_case("run with a stalled link", status);
      if (status != ST_OK) begin
        return;
      end
      begin_stream();
      wait_stall("coef_ready is low for 2000 cycles mid-set");
      wait_stall("coef_ready is low mid-set for longer than a snapshot interval");

      // hold in the last set
      waited = 0;
      while (!coef_hold && waited < run_cycle_limit()) begin
        cycles(1);
        waited++;
      end
      cycles(300);
      read_status("STATUS while the last set is held", value);
      if (value[S_ACTIVE] !== 1'b1 || value[3:1] != PHASE_LAST_SET) begin
        fail($sformatf("STATUS 0x%03h while the last set is held, phase 4 expected", value));
      end else begin
        pass("run stays active in phase 4 while the last set is held");
      end

      // event and response at one boundary
      pkt_out_hold_after_first = 1'b1;
      send_packet(read_words(A_CTRL, 10), ST_OK, "read held mid-packet across the end of the run", 1'b0, first);
      waited = 0;
      while (!pkt_out_hold && waited < 2000) begin
        cycles(1);
        waited++;
      end
      boundary_second = null;
      fork
        begin
          packet_record queued;
          send_packet(read_words(A_ID, 1), ST_OK, "read queued behind the held response", 1'b0, queued);
          boundary_second = queued;
        end
      join_none
      cycles(20);
      coef_hold = 1'b0;
      waited = 0;
      while (expected_beats.size() != 0 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      cycles(200);
      pkt_out_hold = 1'b0;
      wait_response(first, 2000);
      waited = 0;
      while ((boundary_second == null || !boundary_second.done) && waited < 2000) begin
        cycles(1);
        waited++;
      end
      second = boundary_second;
      waited = 0;
      while (events.size() == 0 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      if (events.size() == 0 || second == null || !second.done || !first.done) begin
        fail($sformatf("event and response at one boundary: held response %s, queued response %s, RUN_DONE %s",
          first.done ? "arrived" : "missing", second != null && second.done ? "arrived" : "missing", events.size() != 0 ? "arrived" : "missing"));
      end else begin
        happening = events[0];
        if (!(first.output_index < happening.output_index && happening.output_index < second.output_index)) begin
          fail($sformatf("event and response at one boundary: output order response %0d, event %0d, response %0d; the event must go first at the boundary",
            first.output_index, happening.output_index, second.output_index));
        end else begin
          pass("RUN_DONE left between packets and ahead of the response pending at the same boundary");
        end
      end
      finish_case("run with a stalled link", 1'b1);
      wait (!stream_busy);
      drain("backpressure");
    endtask

    // every run of a case, after one adapter reset
    task run_case_runs(string name, string between);
      bit ok;
      int run;
      string label;
      run = 0;
      forever begin
        if (case_run_dir(name, run) == "") begin
          break;
        end
        load_named_case(name, run, ok);
        if (!ok) begin
          return;
        end
        label = $sformatf("%s run %0d", name, run);
        if (run == 0 && config_mem[8][1] == 1'b0) begin
          continued_refused("after the adapter reset");
        end
        if (run > 0 && between == "sample") begin
          cycles(50);
          reset_mid_traffic(1'b0, 1'b1, "sample reset between runs");
          start_after_sample_reset("the sample reset between runs", config_mem[8][31:0], ST_NOT_READY);
        end
        run_case(label);
        run++;
      end
      if (run == 0) begin
        fail($sformatf("case %s not found under tests/cases", name));
      end
    endtask

    // cases named in +case, split at commas
    function void split_names(string list, ref string names[$]);
      int first;
      names.delete();
      first = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          if (i > first) begin
            names.push_back(list.substr(first, i - 1));
          end
          first = i + 1;
        end
      end
    endfunction

    // each case starts after an adapter reset of its own, as the model's runs do
    task test_model();
      string between;
      string names[$];
      if (!$value$plusargs("between=%s", between)) begin
        between = "";
      end
      split_names(case_name, names);
      if (names.size() == 0) begin
        fail("+test=model needs +case");
        return;
      end
      power_up(1'b1, 1'b1, reset_length);
      access_after_adapter_reset("the power-up reset");
      foreach (names[i]) begin
        if (i > 0) begin
          apply_reset(1'b1, 1'b0, reset_length, $sformatf("adapter reset before the %s case", names[i]), 1'b0);
          access_after_adapter_reset($sformatf("the adapter reset before the %s case", names[i]));
        end
        run_case_runs(names[i], between);
      end
      drain(case_name);
    endtask

    task config_start(logic [31:0] delay_cfg, logic [31:0] corr_len, logic [31:0] ctrl, int expected, string label);
      logic [7:0] status;
      word_list_t values;
      values.push_back(delay_cfg);
      values.push_back(corr_len);
      write_registers(A_DELAY_CFG, values, ST_OK, {label, ": training registers"}, status);
      wait_capture_ready(4000, {label, ": wait for capture ready"});
      write_registers(A_CTRL, single(ctrl), expected, label, status);
      if (status == ST_OK) begin
        cycles(40);
        apply_reset(1'b0, 1'b1, reset_length, {label, ": sample reset to end the run"}, 1'b0);
        abort_expected(label);
      end else begin
        expect_no_event(30, label);
      end
    endtask

    task test_config();
      logic [31:0] value;
      logic [31:0] flags;
      power_up(1'b1, 1'b1, 100.0);
      access_after_adapter_reset("the power-up reset");

      // order of the start checks
      config_start(32'h0, 32'd1023, 32'h3, ST_NO_FACTOR, "continued start with an odd CORR_LEN and no factor");
      apply_reset(1'b0, 1'b1, reset_length, "sample reset before a start with a bad configuration", 1'b0);
      start_after_sample_reset("a sample reset, with an odd CORR_LEN", 32'h1, ST_NOT_READY);
      read_status("STATUS before the range checks", flags);

      // CORR_LEN and lag range
      config_start(32'h0, 32'd1023, 32'h1, ST_BAD_CONFIG, "odd CORR_LEN");
      config_start(32'h0, 32'd0, 32'h1, ST_BAD_CONFIG, "CORR_LEN 0");
      config_start(32'h0, 32'd1, 32'h1, ST_BAD_CONFIG, "CORR_LEN 1");
      config_start(32'h0, 32'd4034, 32'h1, ST_BAD_CONFIG, "CORR_LEN 4034");
      config_start(32'h0, 32'd8190, 32'h1, ST_BAD_CONFIG, "CORR_LEN 8190");
      config_start(32'd2, 32'd4032, 32'h1, ST_BAD_CONFIG, "searched lags 2 to 65 with CORR_LEN 4032 (4097)");
      config_start(32'd1023, 32'd3012, 32'h1, ST_BAD_CONFIG, "searched lags 1023 to 1086 with CORR_LEN 3012 (4098)");
      config_start(32'h1_0000 | 32'd65, 32'd4032, 32'h1, ST_BAD_CONFIG, "forced delay 65 with CORR_LEN 4032 (4097)");
      config_start(32'h1_0000 | 32'd1023, 32'd3074, 32'h1, ST_BAD_CONFIG, "forced delay 1023 with CORR_LEN 3074 (4097)");
      read_status("STATUS after the refused starts", value);
      check((value & 32'h7C0) == (flags & 32'h7C0), $sformatf("refused starts changed STATUS from 0x%03h to 0x%03h", flags, value));
      config_start(32'd1, 32'd4032, 32'h1, ST_OK, "searched lags 1 to 64 with CORR_LEN 4032 (4096)");
      config_start(32'd1023, 32'd3010, 32'h1, ST_OK, "searched lags 1023 to 1086 with CORR_LEN 3010 (4096)");
      config_start(32'h1_0000 | 32'd64, 32'd4032, 32'h1, ST_OK, "forced delay 64 with CORR_LEN 4032 (4096)");
      config_start(32'h1_0000 | 32'd1023, 32'd3072, 32'h1, ST_OK, "forced delay 1023 with CORR_LEN 3072 (4095)");
      config_start(32'h0, 32'd2, 32'h1, ST_OK, "CORR_LEN 2");

      // refused and empty runs of the model
      apply_reset(1'b1, 1'b0, reset_length, "adapter reset before the nofactor case", 1'b0);
      access_after_adapter_reset("the adapter reset before the nofactor case");
      run_case_runs("nofactor", "");
      read_status("STATUS after the nofactor case", value);
      check(value[S_FACTOR_VALID] === 1'b1, $sformatf("STATUS 0x%03h: a fresh run of no updates leaves the factor valid", value));
      config_start(32'h0, 32'd1023, 32'h3, ST_BAD_CONFIG, "continued start with an odd CORR_LEN once a factor is stored");
      apply_reset(1'b1, 1'b0, reset_length, "adapter reset before the badconfig case", 1'b0);
      access_after_adapter_reset("the adapter reset before the badconfig case");
      run_case_runs("badconfig", "");
      pass("start checks made in the order BUSY, NOT_READY, NO_FACTOR, BAD_CONFIG, with the range limits exact");
      drain("config");
    endtask

    task sample_reset_sweep_thread(int lead);
      cycles(lead + sweep_offset);
      #(adapt_period * (0.15 + 0.7 * real'(random_below(100)) / 100.0));
      apply_reset(1'b0, 1'b1, reset_length, $sformatf("sample reset at offset %0d", sweep_offset), 1'b0);
      sweep_reset_done = 1'b1;
    endtask

    task start_handshake_sweep(int first, int last);
      packet_record record;
      int accepted;
      int refused;
      bit order_broken;
      string outcomes;
      accepted = 0;
      refused = 0;
      order_broken = 1'b0;
      outcomes = "";
      for (int offset = first; offset <= last; offset++) begin
        wait_capture_ready(4000, "sweep: wait for capture ready");
        cycles(1);
        sweep_offset = offset;
        sweep_reset_done = 1'b0;
        fork
          sample_reset_sweep_thread(4);
        join_none
        cycles(4);
        send_packet(write_words(A_CTRL, single(32'h1)), -1, $sformatf("start with a sample reset at offset %0d", offset), 1'b0, record);
        wait_response(record, 400);
        wait (sweep_reset_done);
        if (record.status == ST_NOT_READY) begin
          refused++;
          if (accepted != 0) begin
            order_broken = 1'b1;
          end
          expect_no_event(60, $sformatf("refused start at offset %0d", offset));
          outcomes = {outcomes, "R"};
        end else if (record.status == ST_OK) begin
          accepted++;
          abort_expected($sformatf("start with a sample reset at offset %0d", offset));
          outcomes = {outcomes, "A"};
        end else begin
          fail($sformatf("start with a sample reset at offset %0d answered %s", offset, status_name(record.status)));
        end
      end
      $display("NOTE start handshake sweep, offsets %0d to %0d: %s (R refused NOT_READY, A accepted and aborted)", first, last, outcomes);
      if (order_broken || accepted == 0 || refused == 0) begin
        fail($sformatf("start handshake sweep: %0d refused, %0d accepted%s; both outcomes, refusals first, expected", refused, accepted, order_broken ? ", a refusal after an acceptance" : ""));
      end else begin
        pass($sformatf("sample reset swept over %0d cycles of the start handshake: %0d refused, %0d aborted", last - first + 1, refused, accepted));
      end
    endtask

    // the last sample is taken 4.8 to 5.25 ns ahead of an adapt_clk edge, and the reset comes mid-cycle,
    // so that every capture meets the same order of edges at its end
    task capture_end_reset(int offset, string label, output bit aborted);
      logic [7:0] status;
      aborted = 1'b0;
      start_case(label, status);
      if (status != ST_OK) begin
        return;
      end
      stream_phase = 4.8;
      begin_stream();
      wait (!stream_busy);
      stream_phase = -1.0;
      @(posedge vif.adapt_clk);
      cycles(offset);
      #(adapt_period / 2.0);
      apply_reset(1'b0, 1'b1, reset_length, $sformatf("sample reset %0d adapt_clk cycles after the last sample", offset), 1'b0);
      cycles(1);
      while (events.size() == 0 && expected_beats.size() == case_beats) begin
        cycles(1);
      end
      aborted = events.size() != 0 && events[0].code == EV_RUN_ABORTED;
      if (aborted) begin
        abort_expected(label);
      end else begin
        finish_case(label, 1'b1);
      end
    endtask

    // from the latest offset down, so that every capture of the sweep follows one that completed
    task status_crossing_sweep(int first, int last, output int boundary);
      bit aborted;
      int aborts;
      int completions;
      bit order_broken;
      string outcomes;
      aborts = 0;
      completions = 0;
      order_broken = 1'b0;
      outcomes = "";
      boundary = -1;
      for (int offset = last; offset >= first; offset--) begin
        capture_end_reset(offset, $sformatf("sample reset at cycle offset %0d after the capture", offset), aborted);
        if (aborted) begin
          aborts++;
          outcomes = {"A", outcomes};
        end else begin
          completions++;
          if (aborts != 0) begin
            order_broken = 1'b1;
          end
          boundary = offset;
          outcomes = {"C", outcomes};
        end
      end
      $display("NOTE capture end sweep, cycle offsets %0d to %0d: %s (A aborted, C completed and equal to the model)", first, last, outcomes);
      if (order_broken || aborts == 0 || completions == 0) begin
        fail($sformatf("capture end sweep: %0d aborted, %0d completed%s; both outcomes, aborts first, expected", aborts, completions, order_broken ? ", an abort after a completed run" : ""));
      end else begin
        pass($sformatf("sample reset swept over the capture status crossing: %0d aborted, %0d completed", aborts, completions));
      end
    endtask

    // the first capture after an adapter reset must end as the captures of the sweep did
    task first_capture_end(int offset, bit expect_abort);
      bit aborted;
      string label;
      label = $sformatf("first capture after an adapter reset, sample reset at cycle offset %0d", offset);
      apply_reset(1'b1, 1'b0, reset_length, "adapter reset before a capture end race", 1'b0);
      access_after_adapter_reset("the adapter reset before a capture end race");
      configure_case();
      capture_end_reset(offset, label, aborted);
      if (aborted && !expect_abort) begin
        fail($sformatf("%s: aborted, where the sweep completed; the outcome must not depend on earlier captures", label));
      end else if (!aborted && expect_abort) begin
        fail($sformatf("%s: completed, where the sweep aborted; the outcome must not depend on earlier captures", label));
      end else begin
        pass($sformatf("%s: ended as in the sweep", label));
      end
    endtask

    // exactly count rising edges of sample_clk, which is low before and after
    task sample_edges(int count);
      vif.sample_clock_on = 1'b1;
      repeat (count) @(posedge vif.sample_clk);
      vif.sample_clock_on = 1'b0;
      wait (vif.sample_clk === 1'b0);
    endtask

    // the sample side leaves reset on the second sample_clk edge after the release, so it can report idle
    // on the third at the earliest
    task ready_by_single_edges(string label);
      logic [31:0] value;
      int edges;
      edges = 0;
      do begin
        sample_edges(1);
        edges++;
        cycles(40);
        read_status($sformatf("%s: STATUS after %0d sample_clk edges", label, edges), value);
      end while (value[S_CAPTURE_READY] !== 1'b1 && edges < 8);
      if (value[S_CAPTURE_READY] !== 1'b1) begin
        fail($sformatf("%s: capture ready still low after %0d single sample_clk edges", label, edges));
      end else if (edges <= 2) begin
        fail($sformatf("%s: capture ready rose after %0d sample_clk edges, while the sample side is held in reset for two", label, edges));
      end else begin
        pass($sformatf("%s: capture ready rose after %0d single sample_clk edges, none within the two of the reset synchronizer", label, edges));
      end
    endtask

    task test_reset_adapter();
      bit ok;
      logic [7:0] status;
      logic [31:0] value;
      int waited;
      power_up(1'b1, 1'b0, reset_length);
      access_after_adapter_reset("the power-up adapter reset");
      load_named_case(case_name, 0, ok);
      if (!ok) begin
        return;
      end
      continued_refused("after power-up");

      // mid-capture
      configure_case();
      start_case("run cut by an adapter reset in the capture", status);
      begin_stream();
      wait (streamed >= 1000);
      reset_mid_traffic(1'b1, 1'b0, "adapter reset mid-capture");
      access_after_adapter_reset("an adapter reset mid-capture");
      wait (!stream_busy);
      check_reset_state("after an adapter reset mid-capture");
      expect_no_event(300, "adapter reset mid-capture");
      continued_refused("after an adapter reset mid-capture");
      run_case("fresh run after an adapter reset mid-capture");

      // mid-training
      configure_case();
      start_case("run cut by an adapter reset in training", status);
      begin_stream();
      wait_phase(PHASE_TRAINING, run_cycle_limit(), "wait for training");
      cycles(random_below(400));
      reset_mid_traffic(1'b1, 1'b0, "adapter reset mid-training");
      access_after_adapter_reset("an adapter reset mid-training");
      check_reset_state("after an adapter reset mid-training");
      expect_no_event(300, "adapter reset mid-training");
      continued_refused("after an adapter reset mid-training");

      // mid-set
      configure_case();
      coef_hold_at = 7;
      start_case("run cut by an adapter reset mid-set", status);
      begin_stream();
      waited = 0;
      while (!coef_hold && waited < run_cycle_limit()) begin
        cycles(1);
        waited++;
      end
      cycles(30);
      check(vif.coef_valid === 1'b1, "a held set keeps coef_valid high");
      reset_mid_traffic(1'b1, 1'b0, "adapter reset with a set held mid-set");
      access_after_adapter_reset("an adapter reset mid-set");
      check_reset_state("after an adapter reset mid-set");
      expect_no_event(300, "adapter reset mid-set");
      continued_refused("after an adapter reset mid-set");
      run_case("fresh run after an adapter reset mid-set");

      // sample_clk stopped
      cycles(20);
      vif.sample_clock_on = 1'b0;
      #50.0;
      apply_reset(1'b1, 1'b0, reset_length, "adapter reset with sample_clk stopped", 1'b0);
      access_after_adapter_reset("an adapter reset with sample_clk stopped");
      write_register(A_CTRL, 32'h1, ST_NOT_READY, "start while sample_clk is stopped");
      cycles(300);
      read_status("STATUS while sample_clk is stopped", value);
      check(value[S_CAPTURE_READY] === 1'b0, $sformatf("STATUS 0x%03h: capture ready set while the sample side has had no clock since the reset", value));
      write_register(A_CTRL, 32'h1, ST_NOT_READY, "start while sample_clk is still stopped");
      ready_by_single_edges("adapter reset with sample_clk stopped");
      vif.sample_clock_on = 1'b1;
      waited = 0;
      do begin
        read_status("STATUS after sample_clk restarts", value);
        waited++;
      end while (value[S_CAPTURE_READY] !== 1'b1 && waited < 100);
      check(value[S_CAPTURE_READY] === 1'b1, "capture ready rises once sample_clk runs again");
      pass($sformatf("adapter side answered with sample_clk stopped, capture ready rose %0d reads after the clock restarted", waited));
      check_reset_state("after an adapter reset with sample_clk stopped");
      continued_refused("after an adapter reset with sample_clk stopped");

      // adapt_clk stopped
      cycles(20);
      vif.adapt_clock_on = 1'b0;
      #50.0;
      apply_reset(1'b1, 1'b0, reset_length, "adapter reset with adapt_clk stopped", 1'b0);
      #100.0;
      vif.adapt_clock_on = 1'b1;
      access_after_adapter_reset("an adapter reset with adapt_clk stopped");
      check_reset_state("after an adapter reset with adapt_clk stopped");
      continued_refused("after an adapter reset with adapt_clk stopped");
      run_case("fresh run after the adapter resets with a clock stopped");
      drain("adapter resets");
    endtask

    task test_reset_sample();
      bit ok;
      logic [7:0] status;
      logic [31:0] value;
      packet_record record;
      word_list_t values;
      int first;
      int last;
      if (!$value$plusargs("sweep_first=%d", first)) begin
        first = -3;
      end
      if (!$value$plusargs("sweep_last=%d", last)) begin
        last = 14;
      end
      power_up(1'b1, 1'b1, reset_length);
      access_after_adapter_reset("the power-up resets");
      load_named_case(case_name, 0, ok);
      if (!ok) begin
        return;
      end
      continued_refused("after power-up");

      // mid-capture
      configure_case();
      start_case("run cut by a sample reset in the capture", status);
      begin_stream();
      wait (streamed >= 1500);
      reset_mid_traffic(1'b0, 1'b1, "sample reset mid-capture");
      start_after_sample_reset("a sample reset mid-capture", 32'h1, ST_NOT_READY);
      abort_expected("sample reset mid-capture");
      stop_stream();
      read_registers(A_CTRL, 10, "training registers after the abort", values);
      start_until_ready("after the abort", status);
      if (status == ST_OK) begin
        expect_case_beats();
        expect_case_results();
        results_pending = 1'b1;
        results_state = RESULTS_UNKNOWN;
        sample_reset_in_run = 1'b0;
        begin_stream();
        finish_case("run started again after the abort", 1'b1);
        wait (!stream_busy);
      end

      // mid-training
      configure_case();
      start_case("run with a sample reset in training", status);
      begin_stream();
      wait_phase(PHASE_TRAINING, run_cycle_limit(), "wait for training");
      cycles(random_below(300));
      reset_mid_traffic(1'b0, 1'b1, "sample reset mid-training");
      send_packet(read_words(A_STATUS, 1), ST_OK, "read of STATUS in the first cycle after a sample reset mid-training", 1'b1, record);
      wait_response(record, 400);
      if (record.done && (record.response[1][S_ACTIVE] !== 1'b1 || record.response[1][S_ABORTED] !== 1'b0)) begin
        fail($sformatf("STATUS 0x%03h right after a sample reset in training: the run must go on", record.response[1]));
      end
      finish_case("run with a sample reset in training", 1'b1);
      wait (!stream_busy);

      // idle
      cycles(100);
      reset_mid_traffic(1'b0, 1'b1, "sample reset while idle");
      start_after_sample_reset("a sample reset while idle", 32'h1, ST_NOT_READY);
      wait_capture_ready(2000, "capture ready after a sample reset while idle");
      read_status("STATUS after a sample reset while idle", value);
      check(value[S_ABORTED] === 1'b0 && value[S_FACTOR_VALID] === 1'b1, $sformatf("STATUS 0x%03h after a sample reset while idle", value));

      // sample_clk stopped
      cycles(20);
      vif.sample_clock_on = 1'b0;
      #50.0;
      apply_reset(1'b0, 1'b1, reset_length, "sample reset with sample_clk stopped", 1'b0);
      start_after_sample_reset("a sample reset with sample_clk stopped", 32'h1, ST_NOT_READY);
      cycles(100);
      read_status("STATUS while sample_clk is stopped", value);
      check(value[S_CAPTURE_READY] === 1'b0, $sformatf("STATUS 0x%03h: capture ready set while the sample side has had no clock since the reset", value));
      ready_by_single_edges("sample reset with sample_clk stopped");
      vif.sample_clock_on = 1'b1;

      start_handshake_sweep(first, last);
      run_case("fresh run after the start handshake sweep");
      drain("sample resets");
    endtask

    task test_reset_sweep();
      bit ok;
      logic [7:0] status;
      int first;
      int last;
      int boundary;
      if (!$value$plusargs("sweep_first=%d", first) || first < 0) begin
        first = 0;
      end
      if (!$value$plusargs("sweep_last=%d", last)) begin
        last = 16;
      end
      power_up(1'b1, 1'b1, reset_length);
      access_after_adapter_reset("the power-up resets");
      load_named_case(case_name, 0, ok);
      if (!ok) begin
        return;
      end
      continued_refused("after power-up");
      configure_case();
      status_crossing_sweep(first, last, boundary);
      if (boundary > first) begin
        first_capture_end(boundary - 1, 1'b1);
        first_capture_end(boundary, 1'b0);
      end

      // both resets mid-capture
      start_case("run cut by both resets in the capture", status);
      begin_stream();
      wait (streamed >= 2500);
      reset_mid_traffic(1'b1, 1'b1, "both resets mid-capture");
      access_after_adapter_reset("both resets mid-capture");
      wait (!stream_busy);
      check_reset_state("after both resets mid-capture");
      expect_no_event(300, "both resets mid-capture");
      continued_refused("after both resets mid-capture");
      run_case("fresh run after both resets");
      drain("reset sweep");
    endtask

    task test_random_start();
      bit ok;
      bit both;
      logic [7:0] status;
      both = $test$plusargs("power_both");
      power_up(1'b1, both, reset_length);
      access_after_adapter_reset(both ? "both resets from a random state" : "an adapter reset from a random state");
      load_named_case(case_name, 0, ok);
      if (!ok) begin
        return;
      end
      continued_refused("after an adapter reset from a random state");
      run_case("fresh run from a random start state");

      // both resets mid-training
      configure_case();
      start_case("run cut by both resets in training", status);
      begin_stream();
      wait_phase(PHASE_TRAINING, run_cycle_limit(), "wait for training");
      cycles(random_below(500));
      reset_mid_traffic(1'b1, 1'b1, "both resets mid-training");
      access_after_adapter_reset("both resets mid-training");
      wait (!stream_busy);
      check_reset_state("after both resets mid-training");
      expect_no_event(300, "both resets mid-training");
      continued_refused("after both resets mid-training");
      run_case("fresh run after both resets mid-training");
      drain("random start");
    endtask

    // settings and start
    task setup();
      int value;
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "";
      end
      if (!$value$plusargs("case=%s", case_name)) begin
        case_name = "";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      if (!$value$plusargs("period_ns=%f", adapt_period)) begin
        adapt_period = 7.692;
      end
      if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
        watchdog_us = 20000.0;
      end
      sample_period = 8.138;
      reset_length = 4.0 * sample_period;
      random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
      if (random_state == 0) begin
        random_state = 1;
      end
      repeat (4) begin
        void'(random_word());
      end
      sample_phase = sample_period * real'(random_below(1000)) / 1000.0;
      vif.adapt_half = adapt_period / 2.0;
      vif.sample_half = sample_period / 2.0;
      vif.sample_phase = sample_phase;
      response_limit = 6000;

      pkt_out_ready_percent = $value$plusargs("out_ready=%d", value) ? value : 100;
      pkt_in_gap_percent = $value$plusargs("in_gap=%d", value) ? value : 0;
      coef_ready_percent = $value$plusargs("coef_ready=%d", value) ? value : 100;
      stream_hold = $value$plusargs("stream_hold=%d", value) ? value : 32;
      stream_tail = $value$plusargs("stream_tail=%d", value) ? value : 0;
      stream_phase = -1.0;
      refusal_error_opcode = $test$plusargs("refusal_error_opcode");

      vif.armed = 1'b0;
      finished = 1'b0;
      checks_passed = 0;
      checks_failed = 0;
      adapt_cycles = 0;
      last_adapt_edge = 0;
      vif.adapt_clock_on = 1'b0;
      vif.sample_clock_on = 1'b0;
      vif.adapt_rst_n = 1'b1;
      vif.sample_rst_n = 1'b1;
      vif.tx_tdata = 32'h0;
      vif.fb_tdata = 32'h0;
      vif.tx_tvalid = 1'b0;
      vif.fb_tvalid = 1'b0;
      vif.pkt_in_tdata = 32'h0;
      vif.pkt_in_tvalid = 1'b0;
      vif.pkt_in_tlast = 1'b0;
      vif.pkt_out_tready = 1'b0;
      vif.coef_ready = 1'b0;
      out_ready_next = 1'b0;
      coef_ready_next = 1'b0;
      vif.scan_en = 1'b0;
      vif.test_mode = 1'b0;
      vif.scan_in = 8'h0;
      reset_epoch = 0;
      next_sequence = 0;
      next_tag = 0;
      header_accepts = 0;
      output_packets = 0;
      output_events = 0;
      outstanding.delete();
      events.delete();
      pkt_out_hold = 1'b0;
      pkt_out_hold_after_first = 1'b0;
      beats_received = 0;
      beat_mismatches = 0;
      unexpected_beats = 0;
      coef_stall_cycles = 0;
      stream_busy = 1'b0;
      stream_stop = 1'b0;
      streamed = 0;
      sample_reset_in_run = 1'b0;
      traffic_on = 1'b0;
      sweep_offset = 0;
      sweep_reset_done = 1'b0;
      adapt_start_time = 0;
      forget_adapter_state();
      $display("NOTE run %s, case %s, seed %0d: adapt_clk %0.3f ns, sample_clk %0.3f ns from %0.3f ns, resets %0.3f ns",
        test_name, case_name, seed, adapt_period, sample_period, sample_phase, reset_length);
    endtask

    task run();
      setup();
      fork
        watchdog();
      join_none
      case (test_name)
        "workload": test_workload();
        "packets": test_packets();
        "backpressure": test_backpressure();
        "model": test_model();
        "config": test_config();
        "reset_adapter": test_reset_adapter();
        "reset_sample": test_reset_sample();
        "reset_sweep": test_reset_sweep();
        "random_start": test_random_start();
        default: fail($sformatf("unknown run +test=%s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
