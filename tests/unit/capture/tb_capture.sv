`timescale 1ps / 1ps

module tb_capture;

  localparam int SAMPLES = 4096;
  localparam int ADAPT_HALF = 3846;
  localparam int SAMPLE_HALF = 4069;
  localparam int RESET_LENGTH = 4 * 2 * SAMPLE_HALF;

  logic adapt_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic adapt_rst_n = 1'b1;
  logic sample_rst_n = 1'b1;

  logic adapt_reset_n;
  logic sample_reset_n;
  logic sample_reset_seen;
  logic capture_clk;

  logic        enable_capture = 1'b0;
  logic        enable_sample = 1'b0;
  logic [31:0] tx_tdata = '0;
  logic        tx_tvalid = 1'b0;
  logic [31:0] fb_tdata = '0;
  logic        fb_tvalid = 1'b0;
  logic [9:0]  cfg_delay_start = '0;
  logic        cfg_delay_force = 1'b0;
  logic [12:0] cfg_corr_len = 13'd1024;
  logic [15:0] cfg_fb_gain = 16'h4000;
  logic        capture_start = 1'b0;
  logic        capture_done;
  logic        capture_abort;
  logic        capture_ready;
  logic        capture_tx_dropped;
  logic        capture_fb_dropped;
  logic        align_start = 1'b0;
  logic        align_done;
  logic [9:0]  align_delay;
  logic [31:0] align_peak;
  logic [31:0] align_tx_power;
  logic [31:0] align_fb_power;
  logic        y_request = 1'b0;
  logic [11:0] y_first = '0;
  logic [9:0]  y_count = '0;
  logic        y_valid;
  logic        y_ready = 1'b0;
  logic [31:0] y_data;
  logic        desired_request = 1'b0;
  logic [11:0] desired_index = '0;
  logic        desired_valid;
  logic [31:0] desired_data;

  logic         capture_y_request;
  logic [11:0]  capture_y_first;
  logic [9:0]   capture_y_count;
  logic         capture_y_ready;
  logic         block_start = 1'b0;
  logic [2:0]   block_index = '0;
  logic         block_done;
  logic         basis_y_request;
  logic [11:0]  basis_y_first;
  logic [9:0]   basis_y_count;
  logic         basis_y_ready;
  logic         shift_clear = 1'b0;
  logic         shift_valid = 1'b0;
  logic [11:0]  shift_index = '0;
  logic         shift_done;
  logic [639:0] regressor;

  int failures = 0;
  int checks = 0;

  // clocks with a random phase between them
  initial begin
    #($urandom_range(2 * SAMPLE_HALF));
    forever #SAMPLE_HALF sample_clk = ~sample_clk;
  end

  always #ADAPT_HALF adapt_clk = ~adapt_clk;

  // reset and clock structure of the top level
  dpd_reset_sync u_adapt_reset (
    .clk      (adapt_clk),
    .rst_n    (adapt_rst_n),
    .test_mode(1'b0),
    .rst_n_out(adapt_reset_n)
  );

  dpd_reset_sync u_sample_reset (
    .clk      (sample_clk),
    .rst_n    (adapt_rst_n & sample_rst_n),
    .test_mode(1'b0),
    .rst_n_out(sample_reset_n)
  );

  dpd_sync u_sample_reset_seen (
    .clk  (adapt_clk),
    .rst_n(adapt_reset_n),
    .d    (~sample_rst_n),
    .q    (sample_reset_seen)
  );

  dpd_clock_gate u_cg_capture (
    .clk        (adapt_clk),
    .enable     (enable_capture),
    .test_enable(1'b0),
    .gated_clk  (capture_clk)
  );

  dpd_capture dut (
    .adapt_clk         (adapt_clk),
    .capture_clk       (capture_clk),
    .rst_n             (adapt_reset_n),
    .capture_clear     (sample_reset_seen),
    .sample_clk        (sample_clk),
    .sample_rst_n      (sample_reset_n),
    .enable_sample     (enable_sample),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .tx_tdata          (tx_tdata),
    .tx_tvalid         (tx_tvalid),
    .fb_tdata          (fb_tdata),
    .fb_tvalid         (fb_tvalid),
    .cfg_delay_start   (cfg_delay_start),
    .cfg_delay_force   (cfg_delay_force),
    .cfg_corr_len      (cfg_corr_len),
    .cfg_fb_gain       (cfg_fb_gain),
    .capture_start     (capture_start),
    .capture_done      (capture_done),
    .capture_abort     (capture_abort),
    .capture_ready     (capture_ready),
    .capture_tx_dropped(capture_tx_dropped),
    .capture_fb_dropped(capture_fb_dropped),
    .align_start       (align_start),
    .align_done        (align_done),
    .align_delay       (align_delay),
    .align_peak        (align_peak),
    .align_tx_power    (align_tx_power),
    .align_fb_power    (align_fb_power),
    .y_request         (capture_y_request),
    .y_first           (capture_y_first),
    .y_count           (capture_y_count),
    .y_valid           (y_valid),
    .y_ready           (capture_y_ready),
    .y_data            (y_data),
    .desired_request   (desired_request),
    .desired_index     (desired_index),
    .desired_valid     (desired_valid),
    .desired_data      (desired_data)
  );

  // the basis generator shares the aligned stream with the testbench reader
  assign capture_y_request = y_request | basis_y_request;
  assign capture_y_first = basis_y_request ? basis_y_first : y_first;
  assign capture_y_count = basis_y_request ? basis_y_count : y_count;
  assign capture_y_ready = y_ready | basis_y_ready;

  dpd_basis u_basis (
    .clk            (capture_clk),
    .rst_n          (adapt_reset_n),
    .test_mode      (1'b0),
    .cfg_order_shift(16'h2101),
    .block_start    (block_start),
    .block_index    (block_index),
    .block_done     (block_done),
    .y_request      (basis_y_request),
    .y_first        (basis_y_first),
    .y_count        (basis_y_count),
    .y_valid        (y_valid),
    .y_ready        (basis_y_ready),
    .y_data         (y_data),
    .shift_clear    (shift_clear),
    .shift_valid    (shift_valid),
    .shift_index    (shift_index),
    .shift_done     (shift_done),
    .regressor      (regressor)
  );

  // vectors
  string      vectors;
  logic [31:0] stream_tx [2 * SAMPLES];
  logic [31:0] stream_fb [2 * SAMPLES];
  logic [31:0] expected_y [SAMPLES];
  logic [639:0] expected_regressor [512];
  int          stored = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s", what);
    end
  endtask

  // stream drivers, started when the sample side sees the request
  bit feeding = 1'b0;
  int feed_capture = 0;
  int tx_drop_percent = 0;
  int fb_drop_percent = 0;
  int tx_index = 0;
  int fb_index = 0;
  bit tx_expect_dropped = 1'b0;
  bit fb_expect_dropped = 1'b0;
  bit feed_armed = 1'b0;

  always @(negedge sample_clk) begin
    if (feed_armed && !feeding && dut.request_synced) begin
      feeding = 1'b1;
      tx_index = 0;
      fb_index = 0;
      tx_expect_dropped = 1'b0;
      fb_expect_dropped = 1'b0;
    end
    // half the samples drop once a stream is complete
    tx_tvalid = $urandom_range(99) >= (tx_index < SAMPLES ? tx_drop_percent : 50);
    fb_tvalid = $urandom_range(99) >= (fb_index < SAMPLES ? fb_drop_percent : 50);
    tx_tdata = $urandom;
    fb_tdata = $urandom;
    if (feeding) begin
      if (tx_index < SAMPLES) begin
        if (tx_tvalid) begin
          tx_tdata = stream_tx[SAMPLES * feed_capture + tx_index];
          tx_index++;
        end else if (tx_index > 0) begin
          tx_expect_dropped = 1'b1;
        end
      end
      if (fb_index < SAMPLES) begin
        if (fb_tvalid) begin
          fb_tdata = stream_fb[SAMPLES * feed_capture + fb_index];
          fb_index++;
        end else if (fb_index > 0) begin
          fb_expect_dropped = 1'b1;
        end
      end
    end
  end

  // done and abort pulses
  int done_count = 0;
  int abort_count = 0;

  always @(posedge adapt_clk) begin
    if (capture_done)
      done_count++;
    if (capture_abort)
      abort_count++;
  end

  // no unknown output once out of reset
  bit reset_done = 1'b0;

  always @(negedge adapt_clk) begin
    if (reset_done && adapt_reset_n === 1'b1 && $isunknown({capture_done, capture_abort, capture_ready, capture_tx_dropped,
                                              capture_fb_dropped, align_done, align_delay, align_peak,
                                              align_tx_power, align_fb_power, y_valid, y_data, desired_valid,
                                              desired_data})) begin
      failures++;
      $error("unknown output");
    end
  end

  // desired read monitor, four cycles of latency
  logic [3:0]  desired_history = '0;
  logic [11:0] desired_index_history [4];

  always @(posedge adapt_clk) begin
    if (enable_capture) begin
      if (desired_valid !== desired_history[3])
        check(1'b0, "desired_valid not four cycles after its request");
      else if (desired_valid)
        check(desired_data === stream_tx[SAMPLES * stored + int'(desired_index_history[3])],
              $sformatf("desired sample %0d: %08x", desired_index_history[3], desired_data));
      desired_history <= {desired_history[2:0], desired_request};
      desired_index_history[0] <= desired_index;
      for (int k = 1; k < 4; k++)
        desired_index_history[k] <= desired_index_history[k - 1];
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge adapt_clk);
  endtask

  task automatic wait_ready(input int limit);
    int waited = 0;
    while (capture_ready !== 1'b1) begin
      @(negedge adapt_clk);
      waited++;
      if (waited > limit)
        $fatal(1, "capture_ready did not rise");
    end
  endtask

  task automatic pulse_start();
    capture_start = 1'b1;
    @(negedge adapt_clk);
    capture_start = 1'b0;
  endtask

  task automatic sample_reset_pulse();
    sample_rst_n = 1'b0;
    #(RESET_LENGTH);
    sample_rst_n = 1'b1;
  endtask

  task automatic adapt_reset_pulse();
    adapt_rst_n = 1'b0;
    enable_capture = 1'b0;
    enable_sample = 1'b0;
    capture_start = 1'b0;
    #(RESET_LENGTH);
    adapt_rst_n = 1'b1;
  endtask

  // one capture, as the packet controller runs it
  task automatic run_capture(input int capture, input int tx_drops, input int fb_drops);
    int waited = 0;
    int done_before = done_count;
    time started;
    feed_capture = capture;
    tx_drop_percent = tx_drops;
    fb_drop_percent = fb_drops;
    feeding = 1'b0;
    feed_armed = 1'b1;
    enable_capture = 1'b1;
    enable_sample = 1'b1;
    cycles(2);
    wait_ready(100);
    started = $time;
    pulse_start();
    while (done_count == done_before) begin
      @(negedge adapt_clk);
      waited++;
      if (waited > 3 * SAMPLES * 2)
        $fatal(1, "capture_done missing");
    end
    $display("capture %0d: %0d adapter cycles from start to done", capture, ($time - started) / (2 * ADAPT_HALF));
    check(capture_tx_dropped === tx_expect_dropped, "transmit dropped flag");
    check(capture_fb_dropped === fb_expect_dropped, "feedback dropped flag");
    feed_armed = 1'b0;
    feeding = 1'b0;
    enable_sample = 1'b0;
    stored = capture;
  endtask

  // one alignment case with its streams
  task automatic run_case(input int number, input int first_lag, input int force_delay, input int length,
                          input int gain, input int delay, input logic [31:0] peak,
                          input logic [31:0] tx_power, input logic [31:0] fb_power, input bit desired);
    int waited = 0;
    cfg_delay_start = 10'(first_lag);
    cfg_delay_force = force_delay[0];
    cfg_corr_len = 13'(length);
    cfg_fb_gain = 16'(gain);
    $readmemh($sformatf("%s/y_%0d.hex", vectors, number), expected_y);
    cycles(2);
    align_start = 1'b1;
    @(negedge adapt_clk);
    align_start = 1'b0;
    while (align_done !== 1'b1) begin
      @(negedge adapt_clk);
      waited++;
      if (waited > 200000)
        $fatal(1, "align_done missing");
    end
    $display("case %0d: lag %0d, length %0d, alignment %0d cycles", number, first_lag, length, waited + 1);
    cycles(1);
    check(align_delay === 10'(delay), $sformatf("case %0d delay %0d, expected %0d", number, align_delay, delay));
    check(align_peak === peak, $sformatf("case %0d peak %0d, expected %0d", number, align_peak, peak));
    check(align_tx_power === tx_power, $sformatf("case %0d tx power %0d, expected %0d", number, align_tx_power, tx_power));
    check(align_fb_power === fb_power, $sformatf("case %0d fb power %0d, expected %0d", number, align_fb_power, fb_power));
    fork
      read_y(number);
      if (desired) read_desired(600);
    join
  endtask

  task automatic read_y(input int number);
    for (int block = 0; block < 8; block++) begin
      int taken = 0;
      int waited = 0;
      y_first = 12'(512 * block);
      y_count = 10'd0;
      y_request = 1'b1;
      @(negedge adapt_clk);
      y_request = 1'b0;
      while (taken < 512) begin
        y_ready = $urandom_range(9) < 7;
        if (y_valid === 1'b1 && y_ready === 1'b1) begin
          check(y_data === expected_y[512 * block + taken],
                $sformatf("case %0d y(%0d) %08x, expected %08x", number, 512 * block + taken, y_data,
                          expected_y[512 * block + taken]));
          taken++;
        end
        @(negedge adapt_clk);
        waited++;
        if (waited > 5000)
          $fatal(1, "y stream stalled");
      end
      y_ready = 1'b0;
      repeat (12) begin
        @(negedge adapt_clk);
        check(y_valid !== 1'b1, "y sample beyond the request");
      end
    end
    y_ready = 1'b0;
  endtask

  task automatic read_desired(input int count);
    for (int k = 0; k < count; k++) begin
      desired_request = $urandom_range(3) != 0;
      desired_index = 12'($urandom_range(SAMPLES - 1));
      @(negedge adapt_clk);
    end
    desired_request = 1'b0;
    cycles(6);
  endtask

  int          case_total = 0;
  int          case_capture [16];
  int          case_first_lag [16];
  int          case_force [16];
  int          case_length [16];
  int          case_gain [16];
  int          case_delay [16];
  logic [31:0] case_peak [16];
  logic [31:0] case_tx_power [16];
  logic [31:0] case_fb_power [16];

  task automatic read_cases();
    int file;
    int number;
    file = $fopen({vectors, "/cases.txt"}, "r");
    if (file == 0)
      $fatal(1, "no case file in %s", vectors);
    while ($fscanf(file, "%d %d %d %d %d %d %d %d %d %d", number, case_capture[case_total],
                   case_first_lag[case_total], case_force[case_total], case_length[case_total],
                   case_gain[case_total], case_delay[case_total], case_peak[case_total],
                   case_tx_power[case_total], case_fb_power[case_total]) == 10)
      case_total++;
    $fclose(file);
  endtask

  task automatic run_numbered(input int number, input bit desired);
    run_case(number, case_first_lag[number], case_force[number], case_length[number], case_gain[number],
             case_delay[number], case_peak[number], case_tx_power[number], case_fb_power[number], desired);
  endtask

  task automatic run_cases(input int capture);
    for (int number = 0; number < case_total; number++) begin
      if (case_capture[number] == capture)
        run_numbered(number, number == 0);
    end
  endtask

  // basis of one block from the aligned stream, then its 512 shifts
  task automatic run_basis(input int block);
    int waited = 0;
    $readmemh($sformatf("%s/regressor_%0d.hex", vectors, block), expected_regressor);
    block_index = 3'(block);
    block_start = 1'b1;
    @(negedge adapt_clk);
    block_start = 1'b0;
    while (block_done !== 1'b1) begin
      @(negedge adapt_clk);
      waited++;
      if (waited > 2000)
        $fatal(1, "block_done missing");
    end
    $display("basis block %0d: %0d cycles from start to done", block, waited + 1);
    shift_clear = 1'b1;
    @(negedge adapt_clk);
    shift_clear = 1'b0;
    for (int n = 0; n < 512; n++) begin
      shift_valid = 1'b1;
      shift_index = 12'(512 * block + n);
      @(negedge adapt_clk);
      shift_valid = 1'b0;
      while (shift_done !== 1'b1)
        @(negedge adapt_clk);
      check(regressor === expected_regressor[n], $sformatf("regressor after sample %0d", 512 * block + n));
    end
  endtask

  // sample reset k cycles into a start, with the start while the clear arrives at k < 0
  task automatic start_then_sample_reset(input int offset);
    int aborts = abort_count;
    int dones = done_count;
    enable_capture = 1'b1;
    enable_sample = 1'b1;
    wait_ready(100);
    pulse_start();
    cycles(offset);
    sample_reset_pulse();
    cycles(6);
    check(abort_count == aborts + 1, $sformatf("abort after a sample reset %0d cycles into a start", offset));
    check(done_count == dones, "done after a sample reset");
    wait_ready(100);
  endtask

  task automatic start_then_adapt_reset(input int offset);
    int aborts = abort_count;
    int dones = done_count;
    enable_capture = 1'b1;
    enable_sample = 1'b1;
    wait_ready(100);
    pulse_start();
    cycles(offset);
    adapt_reset_pulse();
    check(capture_ready === 1'b0, "capture_ready in adapter reset");
    cycles(2);
    check(abort_count == aborts && done_count == dones, "pulse after an adapter reset");
    enable_capture = 1'b1;
    enable_sample = 1'b1;
    wait_ready(100);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/capture/vectors";
    $readmemh({vectors, "/main_tx.hex"}, stream_tx, 0, SAMPLES - 1);
    $readmemh({vectors, "/main_fb.hex"}, stream_fb, 0, SAMPLES - 1);
    $readmemh({vectors, "/silent_tx.hex"}, stream_tx, SAMPLES, 2 * SAMPLES - 1);
    $readmemh({vectors, "/silent_fb.hex"}, stream_fb, SAMPLES, 2 * SAMPLES - 1);
    read_cases();

    // run from the start state until the reset synchronizers release, then reset,
    // so that every reset input sees a falling edge
    $assertoff(0, dut);
    #(3 * 2 * SAMPLE_HALF);
    adapt_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    #(RESET_LENGTH);
    adapt_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    $asserton(0, dut);
    done_count = 0;
    abort_count = 0;
    reset_done = 1'b1;

    // ready after reset with the sample gate closed
    wait_ready(100);
    check(dut.sample_gate_enable === 1'b0, "sample gate open while idle");

    // capture with feedback drops, then every case on it
    run_capture(0, 0, 3);
    run_cases(0);

    // a sample reset during the alignment leaves it alone
    fork
      run_numbered(0, 1'b0);
      begin
        cycles(500);
        sample_reset_pulse();
        cycles(3);
        check(capture_ready === 1'b0, "capture_ready during a sample reset");
      end
    join
    check(abort_count == 0, "abort outside a capture");
    wait_ready(100);

    // sample reset at each point of the handshake and once mid-capture
    for (int offset = 0; offset < 14; offset++)
      start_then_sample_reset(offset);
    feed_armed = 1'b1;
    feed_capture = 1;
    start_then_sample_reset(3000);
    feed_armed = 1'b0;

    // start in the cycle the synchronized sample reset arrives
    begin
      automatic int aborts = abort_count;
      wait_ready(100);
      fork
        sample_reset_pulse();
        begin
          while (sample_reset_seen !== 1'b1)
            @(negedge adapt_clk);
          check(capture_ready === 1'b1, "capture_ready one cycle after the clear");
          pulse_start();
        end
      join
      cycles(4);
      check(abort_count == aborts + 1, $sformatf("abort of a start that meets the clear (%0d)", abort_count - aborts));
      wait_ready(100);
    end

    // adapter reset at each point of the handshake and once mid-capture
    for (int offset = 0; offset < 14; offset++)
      start_then_adapt_reset(offset);
    start_then_adapt_reset(3000);

    // both resets together
    begin
      enable_capture = 1'b1;
      enable_sample = 1'b1;
      wait_ready(100);
      pulse_start();
      cycles(40);
      fork
        sample_reset_pulse();
        adapt_reset_pulse();
      join
      enable_capture = 1'b1;
      enable_sample = 1'b1;
      wait_ready(100);
    end

    // a clean capture afterwards, drops on both streams, and the tie case
    run_capture(1, 2, 2);
    run_cases(1);
    run_capture(0, 3, 0);
    run_numbered(0, 1'b1);

    // basis blocks on the stream of case 0, with desired reads alongside
    fork
      begin
        run_basis(0);
        run_basis(7);
      end
      read_desired(1500);
    join

    enable_capture = 1'b0;
    cycles(20);
    check(dut.sample_gate_enable === 1'b0, "sample gate open after the last capture");
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "capture testbench failed");
    $finish;
  end

endmodule
