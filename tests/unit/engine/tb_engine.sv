module tb_engine;

  parameter int LANES = 4;
  parameter int BLOCK_CYCLES = 530;

  localparam int SAMPLES = 4096;
  localparam int MAX_RUNS = 8;
  localparam int MAX_BEATS = 4096;
  localparam int STATE_WORDS = 290;
  localparam int RUN_WORDS = 11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // stimulus from engine_vectors.py

  logic [31:0] terms [SAMPLES * 4];
  logic [31:0] tx [SAMPLES];
  logic [31:0] runs [1 + RUN_WORDS * MAX_RUNS];
  logic [63:0] beats [MAX_BEATS];
  logic [31:0] state [STATE_WORDS * MAX_RUNS];
  string       vectors;

  // unit under test

  logic [17:0]  cfg_lambda_isqrt;
  logic [12:0]  cfg_snap_interval;
  logic [15:0]  cfg_init_mantissa;
  logic [5:0]   cfg_init_exponent;
  logic         init_start = 1'b0;
  logic         init_done;
  logic         train_start = 1'b0;
  logic [12:0]  train_updates;
  logic         train_done;
  logic [15:0]  train_discards;
  logic [15:0]  train_sets;
  logic [31:0]  train_cycles;
  logic         train_overflow;
  logic         block_start;
  logic [2:0]   block_index;
  logic         block_done = 1'b0;
  logic         shift_clear;
  logic         shift_valid;
  logic [11:0]  shift_index;
  logic         shift_done = 1'b0;
  logic         desired_request;
  logic [11:0]  desired_index;
  logic         desired_valid = 1'b0;
  logic [31:0]  desired_data = '0;
  logic [63:0]  coef_data;
  logic         coef_valid;
  logic         coef_ready = 1'b0;
  logic [639:0] regressor = '0;

  logic                bus_valid;
  logic [7:0]          bus_slot;
  logic                bus_init;
  logic                bus_load;
  logic [17:0]         bus_c;
  logic [17:0]         bus_s_real;
  logic [17:0]         bus_s_imag;
  logic [17:0]         bus_cl;
  logic [17:0]         bus_sl_real;
  logic [17:0]         bus_sl_imag;
  logic [19:0]         bus_dither;
  logic [LANES-1:0]    sum_valid;
  logic [LANES-1:0]    sum_error;
  logic [LANES-1:0]    sum_clamped;
  logic [LANES*53-1:0] sum_real;
  logic [LANES*53-1:0] sum_imag;
  logic [LANES-1:0]    weight_valid;
  logic [LANES*32-1:0] weight_data;
  logic [LANES-1:0]    lane_overflow;

  dpd_rotparam #(.LANES(LANES)) u_rotparam (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .cfg_lambda_isqrt (cfg_lambda_isqrt),
    .cfg_snap_interval(cfg_snap_interval),
    .init_start       (init_start),
    .init_done        (init_done),
    .train_start      (train_start),
    .train_updates    (train_updates),
    .train_done       (train_done),
    .train_discards   (train_discards),
    .train_sets       (train_sets),
    .train_cycles     (train_cycles),
    .train_overflow   (train_overflow),
    .block_start      (block_start),
    .block_index      (block_index),
    .block_done       (block_done),
    .shift_clear      (shift_clear),
    .shift_valid      (shift_valid),
    .shift_index      (shift_index),
    .shift_done       (shift_done),
    .desired_request  (desired_request),
    .desired_index    (desired_index),
    .desired_valid    (desired_valid),
    .desired_data     (desired_data),
    .coef_data        (coef_data),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .bus_valid        (bus_valid),
    .bus_slot         (bus_slot),
    .bus_init         (bus_init),
    .bus_load         (bus_load),
    .bus_c            (bus_c),
    .bus_s_real       (bus_s_real),
    .bus_s_imag       (bus_s_imag),
    .bus_cl           (bus_cl),
    .bus_sl_real      (bus_sl_real),
    .bus_sl_imag      (bus_sl_imag),
    .bus_dither       (bus_dither),
    .sum_valid        (sum_valid),
    .sum_error        (sum_error),
    .sum_clamped      (sum_clamped),
    .sum_real         (sum_real),
    .sum_imag         (sum_imag),
    .weight_valid     (weight_valid),
    .weight_data      (weight_data),
    .lane_overflow    (lane_overflow)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    dpd_lane #(.LANES(LANES), .LANE(k)) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_mode        (1'b0),
      .regressor        (regressor),
      .cfg_init_mantissa(cfg_init_mantissa),
      .cfg_init_exponent(cfg_init_exponent),
      .bus_valid        (bus_valid),
      .bus_slot         (bus_slot),
      .bus_init         (bus_init),
      .bus_load         (bus_load),
      .bus_c            (bus_c),
      .bus_s_real       (bus_s_real),
      .bus_s_imag       (bus_s_imag),
      .bus_cl           (bus_cl),
      .bus_sl_real      (bus_sl_real),
      .bus_sl_imag      (bus_sl_imag),
      .bus_dither       (bus_dither),
      .sum_valid        (sum_valid[k]),
      .sum_error        (sum_error[k]),
      .sum_clamped      (sum_clamped[k]),
      .sum_real         (sum_real[53*k +: 53]),
      .sum_imag         (sum_imag[53*k +: 53]),
      .weight_valid     (weight_valid[k]),
      .weight_data      (weight_data[32*k +: 32]),
      .overflow         (lane_overflow[k])
    );
  end

  // stored state against the model: every bank word and each row's exponent and pending shift

  event check_state;
  int   state_run = 0;
  int   state_errors = 0;
  int   state_checked = 0;

  function automatic int state_base(int row);
    int base;
    base = 0;
    for (int r = 1; r < row; r++) base += r + 4;
    return base;
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : g_check
    always @(check_state) begin
      for (int slot = 0; slot < dpd_sched_pkg::pass_slots(LANES); slot++) begin
        logic [dpd_sched_pkg::ENTRY_WIDTH-1:0] entry;
        int rank;
        int row;
        int base;
        logic [31:0] expected;
        logic [31:0] stored;
        entry = dpd_sched_pkg::lane_entry(LANES, k, 8'(slot));
        if (entry[16]) begin
          rank = entry[11:8];
          row = dpd_sched_pkg::lane_row(LANES, k, rank);
          base = STATE_WORDS * state_run + state_base(row);
          if (entry[15]) expected = state[base + row + 2 + entry[14]];
          else expected = state[base + dpd_sched_pkg::slot_column(LANES, 8'(slot)) - 1];
          stored = g_lane[k].u_lane.u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[entry[7:0]];
          state_checked++;
          if (stored !== expected) begin
            state_errors++;
            if (state_errors < 10)
              $display("run %0d lane %0d slot %0d row %0d: bank holds %08h, model %08h", state_run, k, slot, row, stored, expected);
          end
          if (entry[13] && !entry[15]) begin
            if (6'(g_lane[k].u_lane.exponent[rank]) !== state[base + row][5:0] ||
                5'(g_lane[k].u_lane.pending[rank]) !== state[base + row + 1][4:0]) begin
              state_errors++;
              $display("run %0d row %0d: exponent %0d pending %0d differ from the model", state_run, row,
                       g_lane[k].u_lane.exponent[rank], g_lane[k].u_lane.pending[rank]);
            end
          end
        end
      end
    end
  end

  // basis generator stand-in: block generation, regressor shifts three cycles after the request

  logic silent = 1'b0;
  logic slow_link = 1'b0;
  int   generated_block = -1;
  int  block_timer = 0;
  int  shift_timer = 0;
  int  shift_sample = 0;
  int  errors = 0;

  always @(posedge clk) begin
    block_done <= 1'b0;
    shift_done <= 1'b0;
    if (block_start) begin
      if (block_timer != 0 || shift_timer != 0) begin
        errors++;
        $display("block %0d requested while the basis is busy", block_index);
      end
      block_timer <= BLOCK_CYCLES;
      generated_block <= -1;
    end else if (block_timer == 1) begin
      block_done <= 1'b1;
      block_timer <= 0;
      generated_block <= block_index;
    end else if (block_timer > 1) begin
      block_timer <= block_timer - 1;
    end
    if (shift_clear) regressor <= '0;
    if (shift_valid) begin
      if (block_timer != 0 || generated_block != int'(shift_index >> 9)) begin
        errors++;
        $display("sample %0d shifted before its block was generated", shift_index);
      end
      shift_timer <= 3;
      shift_sample <= shift_index;
    end else if (shift_timer == 1) begin
      shift_timer <= 0;
      shift_done <= 1'b1;
      for (int o = 0; o < 4; o++) begin
        for (int m = 4; m > 0; m--) regressor[32*(5*o+m) +: 32] <= regressor[32*(5*o+m-1) +: 32];
        regressor[32*(5*o) +: 32] <= silent ? 32'd0 : terms[4*shift_sample + o];
      end
    end else if (shift_timer > 1) begin
      shift_timer <= shift_timer - 1;
    end
  end

  // desired samples, four cycles after the request

  logic [3:0]  desired_pipe = '0;
  logic [11:0] desired_at [4];

  always @(posedge clk) begin
    desired_pipe <= {desired_pipe[2:0], desired_request};
    desired_at[0] <= desired_index;
    for (int n = 1; n < 4; n++) desired_at[n] <= desired_at[n-1];
    desired_valid <= desired_pipe[2];
    desired_data <= !desired_pipe[2] ? 32'hxxxx_xxxx : silent ? 32'd0 : tx[desired_at[2]];
  end

  // coefficient link with backpressure

  int beat_count = 0;
  int beat_errors = 0;

  always @(posedge clk) begin
    coef_ready <= slow_link ? ($urandom % 8) == 0 : ($urandom % 8) != 0;
    if (coef_valid && coef_ready) begin
      if (coef_data !== beats[beat_count]) begin
        beat_errors++;
        if (beat_errors < 10)
          $display("beat %0d: got %016h, expected %016h", beat_count, coef_data, beats[beat_count]);
      end
      beat_count++;
    end
  end

  // runs

  initial begin
    int run_count;
    int expected_beats;
    real total_cycles;
    int total_updates;

    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/engine/vectors";
    $readmemh({vectors, "/terms.hex"}, terms);
    $readmemh({vectors, "/tx.hex"}, tx);
    $readmemh({vectors, "/runs.hex"}, runs);
    $readmemh({vectors, "/beats.hex"}, beats);
    $readmemh({vectors, "/state.hex"}, state);
    run_count = runs[0];
    expected_beats = 0;
    total_cycles = 0.0;
    total_updates = 0;

    cfg_lambda_isqrt = '0;
    cfg_snap_interval = '0;
    cfg_init_mantissa = '0;
    cfg_init_exponent = '0;
    train_updates = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    for (int r = 0; r < run_count; r++) begin
      logic fresh;
      int   base;
      base = 1 + RUN_WORDS * r;
      fresh = runs[base][0];
      train_updates = runs[base + 1];
      cfg_snap_interval = runs[base + 2];
      cfg_lambda_isqrt = runs[base + 3];
      cfg_init_mantissa = runs[base + 4];
      cfg_init_exponent = runs[base + 5];
      expected_beats += runs[base + 9];
      silent = runs[base + 10][0];
      slow_link = runs[base + 10][1];

      if (fresh) begin
        @(negedge clk);
        init_start = 1'b1;
        @(negedge clk);
        init_start = 1'b0;
        wait (init_done);
      end
      @(negedge clk);
      train_start = 1'b1;
      @(negedge clk);
      train_start = 1'b0;
      wait (train_done);
      @(negedge clk);

      $display("run %0d: updates %0d, cycles %0d, discards %0d/%0d, sets %0d/%0d, overflow %0d/%0d",
               r, train_updates, train_cycles, train_discards, runs[base + 6], train_sets, runs[base + 7],
               train_overflow, runs[base + 8]);
      if (train_updates != 0)
        $display("FIGURE update_cycles_run%0d %0.2f", r, real'(train_cycles) / real'(train_updates));
      if (train_discards != runs[base + 6][15:0] || train_sets != runs[base + 7][15:0] ||
          train_overflow != runs[base + 8][0]) begin
        errors++;
        $display("run %0d counters differ from the model", r);
      end
      if (beat_count != expected_beats) begin
        errors++;
        $display("run %0d: %0d beats, expected %0d", r, beat_count, expected_beats);
      end
      state_run = r;
      -> check_state;
      @(negedge clk);
      if (train_updates >= 100) begin
        total_cycles += real'(train_cycles);
        total_updates += train_updates;
      end
      repeat (20) @(posedge clk);
    end

    $display("FIGURE update_cycles %0.2f", total_cycles / real'(total_updates));
    $display("%0d beats compared, %0d beat errors, %0d bank words compared, %0d state errors, %0d other errors",
             beat_count, beat_errors, state_checked, state_errors, errors);
    if (beat_errors != 0 || state_errors != 0 || errors != 0 || state_checked != 250 * run_count)
      $fatal(1, "engine test failed");
    $display("1 passed, 0 failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "engine test timed out");
  end

endmodule
