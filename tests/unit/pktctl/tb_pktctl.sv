`timescale 1ns / 1ps

module tb_pktctl;

  localparam real PERIOD = 7.692;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_WRITE_RESPONSE = 4'h9;
  localparam logic [3:0] OP_READ_RESPONSE = 4'hA;
  localparam logic [3:0] OP_EVENT = 4'hE;
  localparam logic [3:0] OP_ERROR = 4'hF;

  localparam logic [7:0] OK = 8'h00;
  localparam logic [7:0] BUSY = 8'h01;
  localparam logic [7:0] BAD_FRAME = 8'h02;
  localparam logic [7:0] BAD_ADDRESS = 8'h03;
  localparam logic [7:0] NOT_READY = 8'h04;
  localparam logic [7:0] NO_FACTOR = 8'h05;
  localparam logic [7:0] BAD_CONFIG = 8'h06;
  localparam logic [7:0] BAD_OPCODE = 8'h07;

  localparam logic [7:0] RUN_DONE = 8'h01;
  localparam logic [7:0] RUN_ABORTED = 8'h02;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic [31:0] pkt_in_tdata = '0;
  logic        pkt_in_tvalid = 1'b0;
  logic        pkt_in_tlast = 1'b0;
  logic        pkt_in_tready;
  logic [31:0] pkt_out_tdata;
  logic        pkt_out_tvalid;
  logic        pkt_out_tlast;
  logic        pkt_out_tready = 1'b1;

  logic [9:0]  cfg_delay_start;
  logic        cfg_delay_force;
  logic [12:0] cfg_corr_len;
  logic [15:0] cfg_fb_gain;
  logic [15:0] cfg_order_shift;
  logic [17:0] cfg_lambda_isqrt;
  logic [12:0] cfg_snap_interval;
  logic [15:0] cfg_init_mantissa;
  logic [5:0]  cfg_init_exponent;

  logic        capture_start;
  logic        capture_done;
  logic        capture_abort;
  logic        capture_ready = 1'b1;
  logic        capture_tx_dropped;
  logic        capture_fb_dropped;
  logic        align_start;
  logic        align_done;
  logic [9:0]  align_delay;
  logic [31:0] align_peak;
  logic [31:0] align_tx_power;
  logic [31:0] align_fb_power;
  logic        init_start;
  logic        init_done;
  logic        train_start;
  logic [12:0] train_updates;
  logic        train_done;
  logic        train_last_set;
  logic [15:0] train_discards;
  logic [15:0] train_sets;
  logic [31:0] train_cycles;
  logic        train_overflow;
  logic        enable_capture;
  logic        enable_sample;
  logic        enable_basis;
  logic        enable_lanes;
  logic        enable_rotparam;

  int errors = 0;

  always #(PERIOD / 2.0) clk = ~clk;

  dpd_pktctl dut (.*);

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // unit stubs

  int  capture_latency = 60;
  int  abort_after = -1;
  bit  stub_tx_dropped = 1'b0;
  bit  stub_fb_dropped = 1'b0;
  int  align_latency = 20;
  logic [9:0]  stub_delay = 10'd37;
  logic [31:0] stub_peak = 32'h1234_5678;
  logic [31:0] stub_tx_power = 32'h0BAD_CAFE;
  logic [31:0] stub_fb_power = 32'h0FEE_D00D;
  int  init_latency = 30;
  int  train_latency = 80;
  int  last_set_cycles = 20;
  logic [15:0] stub_discards = 16'd3;
  logic [15:0] stub_sets = 16'd5;
  logic [31:0] stub_cycles = 32'd4321;
  bit  stub_overflow = 1'b0;
  bit  hold_train = 1'b0;

  int capture_count;
  int align_count;
  int init_count;
  int train_count;
  bit capture_busy;
  bit align_busy;
  bit init_busy;
  bit train_busy;
  int capture_starts = 0;
  int align_starts = 0;
  int init_starts = 0;
  int train_starts = 0;
  logic [12:0] seen_updates;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_busy <= 1'b0;
      capture_done <= 1'b0;
      capture_abort <= 1'b0;
      capture_tx_dropped <= 1'b0;
      capture_fb_dropped <= 1'b0;
      capture_count <= 0;
    end else begin
      capture_done <= 1'b0;
      capture_abort <= 1'b0;
      if (capture_start) begin
        capture_busy <= 1'b1;
        capture_count <= (abort_after >= 0) ? abort_after : capture_latency;
        capture_starts <= capture_starts + 1;
      end else if (capture_busy) begin
        if (capture_count == 0) begin
          capture_busy <= 1'b0;
          if (abort_after >= 0) begin
            capture_abort <= 1'b1;
          end else begin
            capture_done <= 1'b1;
            capture_tx_dropped <= stub_tx_dropped;
            capture_fb_dropped <= stub_fb_dropped;
          end
        end else begin
          capture_count <= capture_count - 1;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_busy <= 1'b0;
      align_done <= 1'b0;
      align_count <= 0;
      align_delay <= '0;
      align_peak <= '0;
      align_tx_power <= '0;
      align_fb_power <= '0;
    end else begin
      align_done <= 1'b0;
      if (align_start) begin
        align_busy <= 1'b1;
        align_count <= align_latency;
        align_starts <= align_starts + 1;
      end else if (align_busy) begin
        if (align_count == 0) begin
          align_busy <= 1'b0;
          align_done <= 1'b1;
          align_delay <= stub_delay;
          align_peak <= stub_peak;
          align_tx_power <= stub_tx_power;
          align_fb_power <= stub_fb_power;
        end else begin
          align_count <= align_count - 1;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b0;
      init_done <= 1'b0;
      init_count <= 0;
    end else begin
      init_done <= 1'b0;
      if (init_start) begin
        init_busy <= 1'b1;
        init_count <= init_latency;
        init_starts <= init_starts + 1;
      end else if (init_busy) begin
        if (init_count == 0) begin
          init_busy <= 1'b0;
          init_done <= 1'b1;
        end else begin
          init_count <= init_count - 1;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_busy <= 1'b0;
      train_done <= 1'b0;
      train_last_set <= 1'b0;
      train_count <= 0;
      train_discards <= '0;
      train_sets <= '0;
      train_cycles <= '0;
      train_overflow <= 1'b0;
    end else begin
      train_done <= 1'b0;
      if (train_start) begin
        train_busy <= 1'b1;
        train_count <= train_latency;
        train_starts <= train_starts + 1;
        seen_updates <= train_updates;
      end else if (train_busy) begin
        train_last_set <= (train_count <= last_set_cycles);
        if (train_count == 0) begin
          if (!hold_train) begin
            train_busy <= 1'b0;
            train_last_set <= 1'b0;
            train_done <= 1'b1;
            train_discards <= stub_discards;
            train_sets <= stub_sets;
            train_cycles <= stub_cycles;
            train_overflow <= stub_overflow;
          end
        end else begin
          train_count <= train_count - 1;
        end
      end
    end
  end

  // sequencing rules

  logic enable_capture_q;
  logic enable_sample_q;
  logic enable_basis_q;
  logic enable_lanes_q;
  logic enable_rotparam_q;
  bit   capture_finished;
  bit   train_finished;
  bit   cfg_recorded;
  logic [108:0] cfg_at_start;
  logic [108:0] cfg_now;

  assign cfg_now = {cfg_delay_start, cfg_delay_force, cfg_corr_len, cfg_fb_gain, cfg_order_shift,
                    cfg_lambda_isqrt, cfg_snap_interval, cfg_init_mantissa, cfg_init_exponent};

  always @(posedge clk) begin
    enable_capture_q <= enable_capture;
    enable_sample_q <= enable_sample;
    enable_basis_q <= enable_basis;
    enable_lanes_q <= enable_lanes;
    enable_rotparam_q <= enable_rotparam;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (capture_start & ~(enable_capture & enable_capture_q & enable_sample & enable_sample_q)) begin
        fail("capture_start without its clock enables a cycle ahead");
      end
      if (align_start & ~(enable_capture & enable_capture_q)) begin
        fail("align_start without enable_capture");
      end
      if (init_start & ~(enable_lanes & enable_lanes_q & enable_rotparam & enable_rotparam_q)) begin
        fail("init_start without its clock enables a cycle ahead");
      end
      if (train_start & ~(enable_basis & enable_basis_q & enable_lanes & enable_lanes_q
                          & enable_rotparam & enable_rotparam_q & enable_capture)) begin
        fail("train_start without its clock enables a cycle ahead");
      end
      if (!dut.run_active & (enable_capture | enable_sample | enable_basis | enable_lanes | enable_rotparam)) begin
        fail("clock enable high between runs");
      end
      if (!dut.run_active & (capture_start | align_start | init_start | train_start)) begin
        fail("start pulse between runs");
      end
      if (enable_sample_q & ~enable_sample & ~capture_finished) begin
        fail("enable_sample dropped before the capture ended");
      end
      if (enable_sample & (align_busy | train_busy)) begin
        fail("enable_sample high after the capture");
      end
      if ((enable_lanes_q & ~enable_lanes | enable_rotparam_q & ~enable_rotparam) & (init_busy | train_busy)) begin
        fail("engine enable dropped while the engine was busy");
      end
      if (enable_capture_q & ~enable_capture & (capture_busy | align_busy | train_busy)) begin
        fail("enable_capture dropped while the capture unit was busy");
      end
      if (dut.run_active & cfg_recorded & (cfg_now !== cfg_at_start)) begin
        fail("shadowed configuration changed during a run");
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_finished <= 1'b0;
      train_finished <= 1'b0;
      cfg_recorded <= 1'b0;
    end else begin
      if (capture_start) begin
        capture_finished <= 1'b0;
        cfg_at_start <= cfg_now;
        cfg_recorded <= 1'b1;
      end
      if (!dut.run_active) begin
        cfg_recorded <= 1'b0;
      end
      if (capture_done | capture_abort) begin
        capture_finished <= 1'b1;
      end
      if (train_start) begin
        train_finished <= 1'b0;
      end
      if (train_done) begin
        train_finished <= 1'b1;
      end
    end
  end

  // packet output monitor

  typedef logic [31:0] word_queue_t[$];

  word_queue_t no_data;
  word_queue_t responses[$];
  word_queue_t events[$];
  logic [3:0]  packet_order[$];
  word_queue_t current;
  int          ready_mode = 0;
  logic [32:0] held_word;
  bit          held;

  always @(negedge clk) begin
    case (ready_mode)
      0: pkt_out_tready = 1'b1;
      1: pkt_out_tready = ($urandom_range(0, 2) != 0);
      default: pkt_out_tready = 1'b0;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current.delete();
      held = 1'b0;
    end else begin
      if (held & ~(pkt_out_tvalid & (({pkt_out_tlast, pkt_out_tdata}) === held_word))) begin
        fail("pkt_out word changed before it was taken");
      end
      held = pkt_out_tvalid & ~pkt_out_tready;
      held_word = {pkt_out_tlast, pkt_out_tdata};
      if (pkt_out_tvalid & pkt_out_tready) begin
        current.push_back(pkt_out_tdata);
        if (pkt_out_tlast) begin
          packet_order.push_back(current[0][23:20]);
          if (current[0][23:20] == OP_EVENT) begin
            events.push_back(current);
          end else begin
            responses.push_back(current);
          end
          current.delete();
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n & (pkt_in_tready | pkt_out_tvalid)) begin
      fail("packet port active in reset");
    end
  end

  // request driver

  int gap_percent = 0;

  task automatic send_packet(input word_queue_t words);
    int index;
    index = 0;
    while (index < words.size()) begin
      @(negedge clk);
      if (!rst_n) begin
        pkt_in_tvalid = 1'b0;
        return;
      end
      if ($urandom_range(0, 99) < gap_percent) begin
        pkt_in_tvalid = 1'b0;
        continue;
      end
      pkt_in_tvalid = 1'b1;
      pkt_in_tdata = words[index];
      pkt_in_tlast = (index == words.size() - 1);
      @(posedge clk);
      if (pkt_in_tready & rst_n) begin
        index++;
      end
    end
    @(negedge clk);
    pkt_in_tvalid = 1'b0;
    pkt_in_tlast = 1'b0;
  endtask

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [3:0] tag,
                                         input logic [7:0] address, input logic [7:0] count);
    return {8'hA5, opcode, tag, address, count};
  endfunction

  task automatic wait_response(output word_queue_t packet);
    int timeout;
    timeout = 0;
    while (responses.size() == 0) begin
      @(posedge clk);
      timeout++;
      if (timeout > 5000) begin
        fail("no response");
        packet = {};
        return;
      end
    end
    packet = responses.pop_front();
  endtask

  task automatic wait_event(output word_queue_t packet, input int limit);
    int timeout;
    timeout = 0;
    while (events.size() == 0) begin
      @(posedge clk);
      timeout++;
      if (timeout > limit) begin
        fail("no event");
        packet = {};
        return;
      end
    end
    packet = events.pop_front();
  endtask

  task automatic check_response(input word_queue_t packet, input logic [3:0] opcode, input logic [3:0] tag,
                                input logic [7:0] status, input word_queue_t data);
    logic [31:0] expected;
    expected = {8'hA5, opcode, tag, status, 8'(data.size())};
    if (packet.size() == 0) begin
      return;
    end
    if (packet[0] !== expected) begin
      fail($sformatf("response header %08h, expected %08h", packet[0], expected));
    end
    if (packet.size() != data.size() + 1) begin
      fail($sformatf("response of %0d words, expected %0d", packet.size(), data.size() + 1));
      return;
    end
    for (int i = 0; i < data.size(); i++) begin
      if (packet[i + 1] !== data[i]) begin
        fail($sformatf("response word %0d is %08h, expected %08h", i, packet[i + 1], data[i]));
      end
    end
  endtask

  task automatic check_event(input word_queue_t packet, input logic [7:0] code, input logic [31:0] data);
    if (packet.size() == 0) begin
      return;
    end
    if (packet.size() != 2 | packet[0] !== {8'hA5, OP_EVENT, 4'h0, code, 8'd1} | packet[1] !== data) begin
      fail($sformatf("event %08h %08h, expected code %02h data %08h", packet[0], packet[1], code, data));
    end
  endtask

  // register model

  logic [31:0] model[0:31];
  logic [31:0] write_mask[0:31];
  int          model_bad_packets;

  function automatic bit mapped(input int address);
    return (address <= 9) | (address >= 16 & address <= 24) | (address == 31);
  endfunction

  function automatic bit writable(input int address);
    return (address == 0) | (address >= 2 & address <= 9);
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 32; i++) begin
      model[i] = '0;
      write_mask[i] = '0;
    end
    model[3] = 32'd1024;
    model[4] = 32'h4000;
    model[6] = 32'h20000;
    model[9] = 32'h800;
    model[31] = 32'h5344_5031;
    write_mask[2] = 32'h0001_03FF;
    write_mask[3] = 32'h1FFF;
    write_mask[4] = 32'hFFFF;
    write_mask[5] = 32'hFFFF;
    write_mask[6] = 32'h3FFFF;
    write_mask[7] = 32'h1FFF;
    write_mask[8] = 32'h1FFF;
    write_mask[9] = 32'h3F_FFFF;
    model_bad_packets = 0;
  endtask

  function automatic logic [31:0] status_register(input bit active, input int phase);
    logic [31:0] value;
    value = model[1];
    value[0] = active;
    value[3:1] = 3'(phase);
    value[5] = capture_ready;
    value[4] = dut.factor_valid;
    return value;
  endfunction

  // expected response of a request while no run is active, with the model updated as the block should be
  task automatic model_request(input word_queue_t words, output word_queue_t expected);
    logic [7:0] address;
    logic [7:0] count;
    logic [3:0] opcode;
    logic [7:0] status;
    bit         frame_bad;
    bit         range_bad;
    expected = {};
    opcode = words[0][23:20];
    address = words[0][15:8];
    count = words[0][7:0];
    frame_bad = 1'b0;
    if (words[0][31:24] != 8'hA5) begin
      status = BAD_FRAME;
      frame_bad = 1'b1;
    end else if (opcode != OP_WRITE & opcode != OP_READ) begin
      status = BAD_OPCODE;
      frame_bad = 1'b1;
    end else if (count == 0 | count > 32 | words.size() != ((opcode == OP_WRITE) ? count + 1 : 1)) begin
      status = BAD_FRAME;
      frame_bad = 1'b1;
    end else begin
      range_bad = 1'b0;
      for (int i = 0; i < count; i++) begin
        if (opcode == OP_WRITE ? !writable(address + i) : !mapped(address + i)) begin
          range_bad = 1'b1;
        end
      end
      status = range_bad ? BAD_ADDRESS : OK;
      if (!range_bad & opcode == OP_WRITE & address == 0 & words[1][0]) begin
        fail("model_request cannot predict a start");
      end
    end
    if (frame_bad) begin
      model_bad_packets = (model_bad_packets == 16'hFFFF) ? model_bad_packets : model_bad_packets + 1;
      model[24] = 32'(model_bad_packets);
      expected.push_back({8'hA5, OP_ERROR, words[0][19:16], status, 8'd0});
      return;
    end
    if (opcode == OP_WRITE) begin
      expected.push_back({8'hA5, OP_WRITE_RESPONSE, words[0][19:16], status, 8'd0});
      if (status == OK) begin
        for (int i = 0; i < count; i++) begin
          model[address + i] = words[i + 1] & write_mask[address + i];
        end
      end
    end else if (status != OK) begin
      expected.push_back({8'hA5, OP_READ_RESPONSE, words[0][19:16], status, 8'd0});
    end else begin
      expected.push_back({8'hA5, OP_READ_RESPONSE, words[0][19:16], status, count});
      for (int i = 0; i < count; i++) begin
        expected.push_back((address + i == 1) ? status_register(1'b0, 0) : model[address + i]);
      end
    end
  endtask

  function automatic bit same(input word_queue_t left, input word_queue_t right);
    if (left.size() != right.size()) begin
      return 1'b0;
    end
    foreach (left[i]) begin
      if (left[i] !== right[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic transact(input word_queue_t words);
    word_queue_t expected;
    word_queue_t packet;
    model_request(words, expected);
    send_packet(words);
    wait_response(packet);
    if (!same(packet, expected)) begin
      fail($sformatf("request %08h: response %p, expected %p", words[0], packet, expected));
    end
  endtask

  task automatic request(input word_queue_t words, output word_queue_t packet);
    send_packet(words);
    wait_response(packet);
  endtask

  function automatic word_queue_t random_request();
    word_queue_t words;
    int kind;
    int address;
    int count;
    int length;
    logic [3:0] tag;
    words = {};
    tag = 4'($urandom);
    kind = $urandom_range(0, 11);
    case (kind)
      0, 1, 2: begin
        address = $urandom_range(2, 9);
        count = $urandom_range(1, 10 - address);
        words.push_back(header(OP_WRITE, tag, 8'(address), 8'(count)));
        for (int i = 0; i < count; i++) begin
          words.push_back($urandom);
        end
      end
      3, 4, 5: begin
        case ($urandom_range(0, 2))
          0: begin
            address = $urandom_range(0, 9);
            count = $urandom_range(1, 10 - address);
          end
          1: begin
            address = $urandom_range(16, 24);
            count = $urandom_range(1, 25 - address);
          end
          default: begin
            address = 31;
            count = 1;
          end
        endcase
        words.push_back(header(OP_READ, tag, 8'(address), 8'(count)));
      end
      6: begin
        address = $urandom_range(0, 255);
        count = $urandom_range(1, 32);
        words.push_back(header($urandom_range(0, 1) ? OP_READ : OP_WRITE, tag, 8'(address), 8'(count)));
        if (words[0][23:20] == OP_WRITE) begin
          for (int i = 0; i < count; i++) begin
            words.push_back($urandom & 32'hFFFF_FFFE);
          end
        end
      end
      7: begin
        count = $urandom_range(1, 8);
        words.push_back({8'($urandom_range(0, 254)), 24'($urandom)});
        if (words[0][31:24] == 8'hA5) begin
          words[0][31:24] = 8'h5A;
        end
        for (int i = 0; i < count - 1; i++) begin
          words.push_back($urandom);
        end
      end
      8: begin
        address = $urandom_range(2, 9);
        count = $urandom_range(1, 10 - address);
        length = count + int'($urandom_range(1, 3));
        if ($urandom_range(0, 1) == 0) begin
          length = count - int'($urandom_range(1, count));
        end
        words.push_back(header(OP_WRITE, tag, 8'(address), 8'(count)));
        for (int i = 0; i < length; i++) begin
          words.push_back($urandom);
        end
      end
      9: begin
        words.push_back(header(OP_READ, tag, 8'($urandom_range(0, 31)), 8'($urandom_range(0, 1) ? 0 : $urandom_range(33, 255))));
      end
      10: begin
        words.push_back(header(4'($urandom_range(3, 15)), tag, 8'($urandom), 8'($urandom)));
        for (int i = 0; i < $urandom_range(0, 3); i++) begin
          words.push_back($urandom);
        end
      end
      default: begin
        words.push_back(header(OP_READ, tag, 8'h1F, 8'd1));
        words.push_back($urandom);
      end
    endcase
    return words;
  endfunction

  // runs

  task automatic write_registers(input logic [7:0] address, input word_queue_t data);
    word_queue_t words;
    words = {header(OP_WRITE, 4'h3, address, 8'(data.size()))};
    foreach (data[i]) begin
      words.push_back(data[i]);
    end
    transact(words);
  endtask

  task automatic start_run(input bit continued, input logic [7:0] expected_status);
    word_queue_t packet;
    logic [31:0] ctrl;
    ctrl = 32'd1;
    ctrl[1] = continued;
    request({header(OP_WRITE, 4'h6, 8'h00, 8'd1), ctrl}, packet);
    check_response(packet, OP_WRITE_RESPONSE, 4'h6, expected_status, no_data);
  endtask

  function automatic logic [31:0] done_status(input logic [12:0] requested);
    logic [31:0] value;
    logic [12:0] window;
    window = 13'd4092 - 13'(stub_delay);
    value = '0;
    value[4] = 1'b1;
    value[5] = capture_ready;
    value[6] = stub_tx_dropped;
    value[7] = stub_fb_dropped;
    value[9] = requested > window;
    value[10] = stub_overflow;
    return value;
  endfunction

  task automatic run_once(input bit continued, input logic [12:0] requested);
    word_queue_t packet;
    logic [12:0] window;
    logic [12:0] expected_updates;
    int phase_seen[5];
    int timeout;
    window = 13'd4092 - 13'(stub_delay);
    expected_updates = (requested > window) ? window : requested;
    start_run(continued, OK);
    foreach (phase_seen[i]) begin
      phase_seen[i] = 0;
    end
    timeout = 0;
    while (events.size() == 0 & timeout < 20000) begin
      request({header(OP_READ, 4'h1, 8'h01, 8'd1)}, packet);
      if (packet.size() == 2) begin
        if (packet[1][0]) begin
          phase_seen[packet[1][3:1]]++;
        end
      end
      timeout++;
    end
    wait_event(packet, 1000);
    check_event(packet, RUN_DONE, done_status(requested));
    if (seen_updates !== expected_updates) begin
      fail($sformatf("train_updates %0d, expected %0d", seen_updates, expected_updates));
    end
    if (phase_seen[1] == 0 | phase_seen[2] == 0 | phase_seen[3] == 0 | phase_seen[4] == 0) begin
      fail($sformatf("phases seen %p", phase_seen));
    end
    model[1] = done_status(requested) & 32'h0000_07C0;
    model[16] = 32'(stub_delay);
    model[17] = stub_peak;
    model[18] = stub_tx_power;
    model[19] = stub_fb_power;
    model[20] = 32'(expected_updates);
    model[21] = 32'(stub_discards);
    model[22] = 32'(stub_sets);
    model[23] = stub_cycles;
    transact({header(OP_READ, 4'h2, 8'h10, 8'd9)});
    transact({header(OP_READ, 4'h2, 8'h01, 8'd1)});
  endtask

  task automatic adapter_reset(input int cycles);
    #(PERIOD * 0.3);
    rst_n = 1'b0;
    pkt_in_tvalid = 1'b0;
    repeat (cycles) @(posedge clk);
    #(PERIOD * 0.4);
    rst_n = 1'b1;
    model_reset();
  endtask

  // tests

  task automatic test_reset_values();
    transact({header(OP_READ, 4'h1, 8'h00, 8'd10)});
    transact({header(OP_READ, 4'h2, 8'h10, 8'd9)});
    transact({header(OP_READ, 4'h3, 8'h1F, 8'd1)});
  endtask

  task automatic test_registers();
    write_registers(8'h02, {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                            32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
    transact({header(OP_READ, 4'h4, 8'h02, 8'd8)});
    write_registers(8'h05, {32'h0000_4321});
    transact({header(OP_READ, 4'h5, 8'h00, 8'd10)});
    write_registers(8'h00, {32'h0000_0002});
    write_registers(8'h00, {32'h0000_0000});
  endtask

  task automatic test_errors();
    word_queue_t packet;
    logic [31:0] previous;
    // marker, length and count
    transact({32'h5A10_0201, 32'h1});
    transact({header(OP_WRITE, 4'h7, 8'h03, 8'd2), 32'd10});
    transact({header(OP_WRITE, 4'h7, 8'h03, 8'd1), 32'd10, 32'd12});
    transact({header(OP_WRITE, 4'h7, 8'h03, 8'd0)});
    transact({header(OP_WRITE, 4'h7, 8'h03, 8'd0), 32'd12});
    transact({header(OP_READ, 4'h7, 8'h03, 8'd33)});
    transact({header(OP_READ, 4'h7, 8'h03, 8'd1), 32'd0});
    transact({header(OP_WRITE, 4'h7, 8'h03, 8'd1)});
    transact({header(4'h3, 4'h8, 8'h03, 8'd1)});
    transact({header(4'h0, 4'h8, 8'h03, 8'd0), 32'h1, 32'h2});
    // address
    transact({header(OP_WRITE, 4'h9, 8'h01, 8'd1), 32'h0});
    transact({header(OP_WRITE, 4'h9, 8'h09, 8'd2), 32'h0, 32'h0});
    transact({header(OP_WRITE, 4'h9, 8'h1F, 8'd1), 32'h0});
    transact({header(OP_WRITE, 4'h9, 8'h00, 8'd3), 32'h0, 32'h0, 32'h1});
    transact({header(OP_READ, 4'h9, 8'h0A, 8'd1)});
    transact({header(OP_READ, 4'h9, 8'h18, 8'd2)});
    transact({header(OP_READ, 4'h9, 8'h00, 8'd32)});
    transact({header(OP_READ, 4'h9, 8'hF0, 8'd32)});
    // a refused write changes nothing
    previous = model[3];
    transact({header(OP_WRITE, 4'hA, 8'h03, 8'd8), 32'd2, 32'd3, 32'd4, 32'd5, 32'd6, 32'd7, 32'd8});
    transact({header(OP_READ, 4'hA, 8'h03, 8'd1)});
    if (model[3] != previous) begin
      fail("model changed by a bad write");
    end
    // the counter
    transact({header(OP_READ, 4'hB, 8'h18, 8'd1)});
    request({header(OP_READ, 4'hB, 8'h18, 8'd1)}, packet);
    check_response(packet, OP_READ_RESPONSE, 4'hB, OK, {32'(model_bad_packets)});
  endtask

  task automatic test_random(input int packets);
    word_queue_t words;
    for (int i = 0; i < packets; i++) begin
      words = random_request();
      transact(words);
    end
    transact({header(OP_READ, 4'h1, 8'h00, 8'd10)});
    transact({header(OP_READ, 4'h2, 8'h10, 8'd9)});
  endtask

  // requests back to back, answered in order
  task automatic test_pipelined(input int packets);
    word_queue_t words;
    word_queue_t expected[$];
    word_queue_t one;
    word_queue_t packet;
    for (int i = 0; i < packets; i++) begin
      words = random_request();
      model_request(words, one);
      expected.push_back(one);
      send_packet(words);
    end
    for (int i = 0; i < packets; i++) begin
      wait_response(packet);
      if (!same(packet, expected[i])) begin
        fail($sformatf("pipelined response %0d: %p, expected %p", i, packet, expected[i]));
      end
    end
  endtask

  task automatic test_start_checks();
    word_queue_t packet;
    // no factor before the first fresh run
    start_run(1'b1, NO_FACTOR);
    capture_ready = 1'b0;
    repeat (2) @(posedge clk);
    start_run(1'b0, NOT_READY);
    start_run(1'b1, NOT_READY);
    capture_ready = 1'b1;
    // corr_len odd, too small, too large, and the window past the capture
    write_registers(8'h03, {32'd1023});
    start_run(1'b0, BAD_CONFIG);
    write_registers(8'h03, {32'd0});
    start_run(1'b0, BAD_CONFIG);
    write_registers(8'h03, {32'd4034});
    start_run(1'b0, BAD_CONFIG);
    write_registers(8'h02, {32'd2});
    write_registers(8'h03, {32'd4032});
    start_run(1'b0, BAD_CONFIG);
    write_registers(8'h02, {32'h0001_0041});
    start_run(1'b0, BAD_CONFIG);
    write_registers(8'h02, {32'h0001_0042});
    write_registers(8'h03, {32'd4031});
    start_run(1'b0, BAD_CONFIG);
    if (capture_starts != 0) begin
      fail("a refused start reached the capture unit");
    end
    // a checked start in range: lag 1 plus 63 plus 4032 is 4096
    write_registers(8'h02, {32'd1});
    write_registers(8'h03, {32'd4032});
    request({header(OP_READ, 4'h1, 8'h00, 8'd1)}, packet);
    check_response(packet, OP_READ_RESPONSE, 4'h1, OK, {32'd0});
  endtask

  task automatic test_runs();
    word_queue_t packet;
    int starts;
    // fresh run with a clipped count
    write_registers(8'h07, {32'd4090});
    write_registers(8'h08, {32'd100});
    stub_tx_dropped = 1'b1;
    run_once(1'b0, 13'd4090);
    if (init_starts != 1) begin
      fail("fresh run did not write the factor");
    end
    // continued run, no clipping, a mantissa overflow
    starts = init_starts;
    write_registers(8'h07, {32'd4055});
    stub_tx_dropped = 1'b0;
    stub_fb_dropped = 1'b1;
    stub_overflow = 1'b1;
    stub_delay = 10'd37;
    run_once(1'b1, 13'd4055);
    if (init_starts != starts) begin
      fail("continued run wrote the factor");
    end
    // forced delay at the edge of the window
    stub_delay = 10'd1023;
    stub_fb_dropped = 1'b0;
    stub_overflow = 1'b0;
    write_registers(8'h02, {32'h0001_0042});
    write_registers(8'h03, {32'd4030});
    write_registers(8'h07, {32'd3070});
    run_once(1'b1, 13'd3070);
    write_registers(8'h02, {32'd0});
    write_registers(8'h03, {32'd1024});
    stub_delay = 10'd0;
    write_registers(8'h07, {32'd0});
    run_once(1'b0, 13'd0);
  endtask

  task automatic test_busy();
    word_queue_t packet;
    logic [31:0] value;
    train_latency = 400;
    write_registers(8'h07, {32'd100});
    start_run(1'b1, OK);
    request({header(OP_WRITE, 4'hC, 8'h00, 8'd1), 32'h1}, packet);
    check_response(packet, OP_WRITE_RESPONSE, 4'hC, BUSY, no_data);
    request({header(OP_WRITE, 4'hC, 8'h00, 8'd1), 32'h0}, packet);
    check_response(packet, OP_WRITE_RESPONSE, 4'hC, OK, no_data);
    request({header(OP_WRITE, 4'hC, 8'h04, 8'd1), 32'h1}, packet);
    check_response(packet, OP_WRITE_RESPONSE, 4'hC, BUSY, no_data);
    request({header(OP_WRITE, 4'hC, 8'h01, 8'd2), 32'h0, 32'h0}, packet);
    check_response(packet, OP_WRITE_RESPONSE, 4'hC, BUSY, no_data);
    request({header(OP_WRITE, 4'hC, 8'h09, 8'd2), 32'h0, 32'h0}, packet);
    check_response(packet, OP_WRITE_RESPONSE, 4'hC, BUSY, no_data);
    request({header(OP_WRITE, 4'hC, 8'h10, 8'd1), 32'h0}, packet);
    check_response(packet, OP_WRITE_RESPONSE, 4'hC, BAD_ADDRESS, no_data);
    request({header(OP_WRITE, 4'hC, 8'h04, 8'd2), 32'h1}, packet);
    check_response(packet, OP_ERROR, 4'hC, BAD_FRAME, no_data);
    model_bad_packets++;
    model[24] = 32'(model_bad_packets);
    // reads during the run see the old values
    transact({header(OP_READ, 4'hD, 8'h02, 8'd8)});
    wait_event(packet, 5000);
    check_event(packet, RUN_DONE, done_status(13'd100));
    model[1] = done_status(13'd100) & 32'h0000_07C0;
    model[20] = 32'd100;
    transact({header(OP_READ, 4'hD, 8'h01, 8'd1)});
    transact({header(OP_READ, 4'hD, 8'h14, 8'd1)});
    train_latency = 80;
  endtask

  task automatic test_abort();
    word_queue_t packet;
    int aligns;
    aligns = align_starts;
    abort_after = 5;
    init_latency = 50;
    start_run(1'b0, OK);
    wait_event(packet, 2000);
    check_event(packet, RUN_ABORTED, 32'h0000_0110 | (32'(capture_ready) << 5));
    if (align_starts != aligns) begin
      fail("alignment started after an abort");
    end
    if (init_busy) begin
      fail("run ended before the factor write finished");
    end
    model[1] = 32'h0000_0100;
    transact({header(OP_READ, 4'hE, 8'h01, 8'd1)});
    transact({header(OP_READ, 4'hE, 8'h10, 8'd9)});
    // continued run aborted with no factor write pending
    abort_after = 40;
    start_run(1'b1, OK);
    wait_event(packet, 2000);
    check_event(packet, RUN_ABORTED, 32'h0000_0110 | (32'(capture_ready) << 5));
    abort_after = -1;
    init_latency = 30;
    // the next capture clears the abort flag
    write_registers(8'h07, {32'd10});
    run_once(1'b1, 13'd10);
  endtask

  // an event goes ahead of a response waiting at the same boundary, and a repeated event is merged
  task automatic test_events();
    word_queue_t packet;
    int order_start;
    train_latency = 200;
    write_registers(8'h07, {32'd20});
    start_run(1'b1, OK);
    ready_mode = 2;
    send_packet({header(OP_READ, 4'h5, 8'h1F, 8'd1)});
    send_packet({header(OP_WRITE, 4'h5, 8'h00, 8'd1), 32'h0});
    while (dut.run_active) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    order_start = packet_order.size();
    ready_mode = 0;
    repeat (20) @(posedge clk);
    if (packet_order.size() - order_start != 3
        | packet_order[order_start] != OP_READ_RESPONSE
        | packet_order[order_start + 1] != OP_EVENT
        | packet_order[order_start + 2] != OP_WRITE_RESPONSE) begin
      fail($sformatf("packet order %p from %0d", packet_order, order_start));
    end
    wait_response(packet);
    check_response(packet, OP_READ_RESPONSE, 4'h5, OK, {32'h5344_5031});
    wait_response(packet);
    check_response(packet, OP_WRITE_RESPONSE, 4'h5, OK, no_data);
    wait_event(packet, 10);
    check_event(packet, RUN_DONE, done_status(13'd20));

    // merge: the first event's header is out and its data word waits when the second run ends
    train_latency = 60;
    stub_overflow = 1'b0;
    ready_mode = 2;
    @(negedge clk);
    write_registers_blocked();
    ready_mode = 0;
    train_latency = 80;
  endtask

  task automatic write_registers_blocked();
    word_queue_t packet;
    int event_count;
    stub_tx_dropped = 1'b0;
    send_packet({header(OP_WRITE, 4'h6, 8'h00, 8'd1), 32'h3});
    while (dut.run_active | ~dut.u_packet_tx.in_body) begin
      @(posedge clk);
    end
    stub_tx_dropped = 1'b1;
    send_packet({header(OP_WRITE, 4'h6, 8'h00, 8'd1), 32'h3});
    repeat (5) @(posedge clk);
    while (dut.run_active) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    ready_mode = 0;
    repeat (20) @(posedge clk);
    event_count = events.size();
    if (event_count != 1) begin
      fail($sformatf("%0d events after two runs, expected one merged event", event_count));
    end
    wait_event(packet, 10);
    check_event(packet, RUN_DONE, done_status(13'd20));
    wait_response(packet);
    check_response(packet, OP_WRITE_RESPONSE, 4'h6, OK, no_data);
    wait_response(packet);
    check_response(packet, OP_WRITE_RESPONSE, 4'h6, OK, no_data);
    model[1] = done_status(13'd20) & 32'h0000_07C0;
    stub_tx_dropped = 1'b0;
  endtask

  // a read taken before the end of a run returns the old results
  task automatic test_read_at_end();
    word_queue_t packet;
    logic [31:0] old_delay;
    old_delay = model[16];
    stub_delay = 10'd200;
    hold_train = 1'b1;
    write_registers(8'h07, {32'd20});
    start_run(1'b1, OK);
    while (~train_busy | train_count != 0) begin
      @(posedge clk);
    end
    ready_mode = 2;
    send_packet({header(OP_READ, 4'h4, 8'h10, 8'd1)});
    send_packet({header(OP_READ, 4'h4, 8'h10, 8'd1)});
    repeat (10) @(posedge clk);
    hold_train = 1'b0;
    repeat (30) @(posedge clk);
    if (!dut.run_active) begin
      fail("run ended while a read was waiting to leave");
    end
    ready_mode = 0;
    wait_response(packet);
    check_response(packet, OP_READ_RESPONSE, 4'h4, OK, {old_delay});
    wait_response(packet);
    check_response(packet, OP_READ_RESPONSE, 4'h4, OK, {old_delay});
    wait_event(packet, 100);
    check_event(packet, RUN_DONE, done_status(13'd20));
    request({header(OP_READ, 4'h4, 8'h10, 8'd1)}, packet);
    check_response(packet, OP_READ_RESPONSE, 4'h4, OK, {32'd200});
    model[1] = done_status(13'd20) & 32'h0000_07C0;
    model[16] = 32'd200;
    model[17] = stub_peak;
    model[18] = stub_tx_power;
    model[19] = stub_fb_power;
    model[20] = 32'd20;
    stub_delay = 10'd37;
  endtask

  // adapter reset in the middle of a packet and of a run
  task automatic test_resets();
    word_queue_t packet;
    word_queue_t words;
    // mid-packet, with output waiting
    ready_mode = 2;
    send_packet({header(OP_READ, 4'h1, 8'h02, 8'd8)});
    fork
      send_packet({header(OP_WRITE, 4'h2, 8'h02, 8'd8), 32'd1, 32'd2, 32'd3, 32'd4, 32'd5, 32'd6, 32'd7, 32'd8});
      begin
        repeat (4) @(posedge clk);
        adapter_reset(3);
      end
    join
    ready_mode = 0;
    // first word offered as the reset ends is taken at the second edge
    @(negedge clk);
    pkt_in_tvalid = 1'b1;
    pkt_in_tdata = header(OP_READ, 4'h3, 8'h1F, 8'd1);
    pkt_in_tlast = 1'b1;
    if (pkt_in_tready) begin
      fail("pkt_in_tready high in the first cycle after reset");
    end
    @(negedge clk);
    if (!pkt_in_tready) begin
      fail("pkt_in_tready low in the second cycle after reset");
    end
    @(negedge clk);
    pkt_in_tvalid = 1'b0;
    pkt_in_tlast = 1'b0;
    wait_response(packet);
    check_response(packet, OP_READ_RESPONSE, 4'h3, OK, {32'h5344_5031});
    if (responses.size() != 0 | events.size() != 0) begin
      fail("packets left from before the reset");
    end
    test_reset_values();
    // mid-run: the run ends silently, and the factor is lost
    start_run(1'b0, OK);
    repeat (100) @(posedge clk);
    if (!train_busy) begin
      fail("run not in training at the reset");
    end
    adapter_reset(2);
    repeat (2) @(posedge clk);
    start_run(1'b1, NO_FACTOR);
    repeat (3000) @(posedge clk);
    if (events.size() != 0) begin
      fail("event after an adapter reset");
    end
    test_reset_values();
  endtask

  // the counter of dropped packets saturates
  task automatic test_saturation();
    word_queue_t packet;
    int total;
    total = 16'hFFFF + 3 - model_bad_packets;
    for (int i = 0; i < total; i++) begin
      send_packet({32'h0000_0000});
      if (responses.size() > 0) begin
        void'(responses.pop_front());
      end
    end
    repeat (20) @(posedge clk);
    responses.delete();
    request({header(OP_READ, 4'h1, 8'h18, 8'd1)}, packet);
    check_response(packet, OP_READ_RESPONSE, 4'h1, OK, {32'h0000_FFFF});
  endtask

  initial begin
    model_reset();
    repeat (3) @(posedge clk);
    #(PERIOD * 0.4);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    test_reset_values();
    test_registers();
    test_errors();
    test_start_checks();
    test_runs();
    test_busy();
    test_abort();
    test_events();
    test_read_at_end();

    gap_percent = 30;
    ready_mode = 1;
    test_random(300);
    test_pipelined(100);
    ready_mode = 0;
    gap_percent = 0;

    test_resets();
    test_random(100);
    test_saturation();

    if (errors == 0) begin
      $display("PASS tb_pktctl");
    end else begin
      $error("FAIL tb_pktctl: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 2000000);
    $fatal(1, "timeout");
  end

endmodule
