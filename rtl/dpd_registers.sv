module dpd_registers (
  input  logic        clk,
  input  logic        rst_n,

  // writes from the request parser
  input  logic        stage_write,
  input  logic [3:0]  stage_address,
  input  logic [21:0] stage_data,
  input  logic [9:2]  commit_mask,
  input  logic        bad_packet,
  output logic        config_ok,
  output logic        factor_valid,

  // run state and results
  input  logic        run_active,
  input  logic [2:0]  run_phase,
  input  logic        capture_ready,
  input  logic        init_done,
  input  logic        capture_complete,
  input  logic        capture_tx_dropped,
  input  logic        capture_fb_dropped,
  input  logic        run_done,
  input  logic        run_aborted,
  input  logic [10:0] align_delay,
  input  logic [31:0] align_peak,
  input  logic [31:0] align_tx_power,
  input  logic [31:0] align_fb_power,
  input  logic [12:0] train_updates,
  input  logic        train_clipped,
  input  logic [15:0] train_discards,
  input  logic [15:0] train_sets,
  input  logic [31:0] train_cycles,
  input  logic        train_overflow,
  output logic [10:0] status_word,

  // response data
  input  logic [4:0]  read_address,
  output logic [31:0] read_data,

  // training registers
  output logic [9:0]  cfg_delay_start,
  output logic        cfg_delay_force,
  output logic [12:0] cfg_corr_len,
  output logic [15:0] cfg_fb_gain,
  output logic [15:0] cfg_order_shift,
  output logic [17:0] cfg_lambda_isqrt,
  output logic [12:0] cfg_update_count,
  output logic [12:0] cfg_snap_interval,
  output logic [15:0] cfg_init_mantissa,
  output logic [5:0]  cfg_init_exponent
);

  localparam logic [31:0] BLOCK_ID = 32'h5344_5031;

  localparam logic [12:0] CORR_LEN_RESET = 13'd1024;
  localparam logic [15:0] FB_GAIN_RESET = 16'h4000;
  localparam logic [17:0] LAMBDA_ISQRT_RESET = 18'h20000;
  localparam logic [15:0] INIT_MANTISSA_RESET = 16'h0800;

  // training registers
  logic [9:0]  delay_start;
  logic        delay_force;
  logic [12:0] corr_len;
  logic [15:0] fb_gain;
  logic [15:0] order_shift;
  logic [17:0] lambda_isqrt;
  logic [12:0] update_count;
  logic [12:0] snap_interval;
  logic [15:0] init_mantissa;
  logic [5:0]  init_exponent;

  // write data held until the last word
  logic [9:0]  stage_delay_start;
  logic        stage_delay_force;
  logic [12:0] stage_corr_len;
  logic [15:0] stage_fb_gain;
  logic [15:0] stage_order_shift;
  logic [17:0] stage_lambda_isqrt;
  logic [12:0] stage_update_count;
  logic [12:0] stage_snap_interval;
  logic [15:0] stage_init_mantissa;
  logic [5:0]  stage_init_exponent;

  // results of the last run
  logic [10:0] result_delay;
  logic [31:0] result_peak;
  logic [31:0] result_tx_power;
  logic [31:0] result_fb_power;
  logic [12:0] result_updates;
  logic [15:0] result_discards;
  logic [15:0] result_sets;
  logic [31:0] result_train_cycles;
  logic [15:0] bad_packets;
  logic        tx_dropped;
  logic        fb_dropped;
  logic        capture_aborted;
  logic        update_clipped;
  logic        mantissa_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_delay_start <= '0;
      stage_delay_force <= 1'b0;
      stage_corr_len <= '0;
      stage_fb_gain <= '0;
      stage_order_shift <= '0;
      stage_lambda_isqrt <= '0;
      stage_update_count <= '0;
      stage_snap_interval <= '0;
      stage_init_mantissa <= '0;
      stage_init_exponent <= '0;
    end else if (stage_write) begin
      case (stage_address)
        4'h2: begin
          stage_delay_start <= stage_data[9:0];
          stage_delay_force <= stage_data[16];
        end
        4'h3: stage_corr_len <= stage_data[12:0];
        4'h4: stage_fb_gain <= stage_data[15:0];
        4'h5: stage_order_shift <= stage_data[15:0];
        4'h6: stage_lambda_isqrt <= stage_data[17:0];
        4'h7: stage_update_count <= stage_data[12:0];
        4'h8: stage_snap_interval <= stage_data[12:0];
        4'h9: begin
          stage_init_mantissa <= stage_data[15:0];
          stage_init_exponent <= stage_data[21:16];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_start <= '0;
      delay_force <= 1'b0;
      corr_len <= CORR_LEN_RESET;
      fb_gain <= FB_GAIN_RESET;
      order_shift <= '0;
      lambda_isqrt <= LAMBDA_ISQRT_RESET;
      update_count <= '0;
      snap_interval <= '0;
      init_mantissa <= INIT_MANTISSA_RESET;
      init_exponent <= '0;
    end else begin
      if (commit_mask[2]) begin
        delay_start <= stage_delay_start;
        delay_force <= stage_delay_force;
      end
      if (commit_mask[3]) begin
        corr_len <= stage_corr_len;
      end
      if (commit_mask[4]) begin
        fb_gain <= stage_fb_gain;
      end
      if (commit_mask[5]) begin
        order_shift <= stage_order_shift;
      end
      if (commit_mask[6]) begin
        lambda_isqrt <= stage_lambda_isqrt;
      end
      if (commit_mask[7]) begin
        update_count <= stage_update_count;
      end
      if (commit_mask[8]) begin
        snap_interval <= stage_snap_interval;
      end
      if (commit_mask[9]) begin
        init_mantissa <= stage_init_mantissa;
        init_exponent <= stage_init_exponent;
      end
    end
  end

  // the training registers can only change while no run is active, so they drive the units directly
  assign cfg_delay_start = delay_start;
  assign cfg_delay_force = delay_force;
  assign cfg_corr_len = corr_len;
  assign cfg_fb_gain = fb_gain;
  assign cfg_order_shift = order_shift;
  assign cfg_lambda_isqrt = lambda_isqrt;
  assign cfg_update_count = update_count;
  assign cfg_snap_interval = snap_interval;
  assign cfg_init_mantissa = init_mantissa;
  assign cfg_init_exponent = init_exponent;

  // start configuration check
  logic        corr_len_ok;
  logic [13:0] window_end;

  assign corr_len_ok = ~corr_len[0] & (corr_len >= 13'd2) & (corr_len <= 13'd4032);
  assign window_end = {4'd0, delay_start} + {1'b0, corr_len} + (delay_force ? 14'd0 : 14'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ok <= 1'b0;
    end else begin
      config_ok <= corr_len_ok & (window_end <= 14'd4096);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
    end else if (init_done) begin
      factor_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_packets <= '0;
    end else if (bad_packet & (bad_packets != 16'hFFFF)) begin
      bad_packets <= bad_packets + 16'd1;
    end
  end

  // capture flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_dropped <= 1'b0;
      fb_dropped <= 1'b0;
      capture_aborted <= 1'b0;
    end else if (capture_complete) begin
      tx_dropped <= capture_tx_dropped;
      fb_dropped <= capture_fb_dropped;
      capture_aborted <= 1'b0;
    end else if (run_aborted) begin
      tx_dropped <= 1'b0;
      fb_dropped <= 1'b0;
      capture_aborted <= 1'b1;
    end
  end

  // run results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_delay <= '0;
      result_peak <= '0;
      result_tx_power <= '0;
      result_fb_power <= '0;
      result_updates <= '0;
      result_discards <= '0;
      result_sets <= '0;
      result_train_cycles <= '0;
      update_clipped <= 1'b0;
      mantissa_overflow <= 1'b0;
    end else if (run_done) begin
      result_delay <= align_delay;
      result_peak <= align_peak;
      result_tx_power <= align_tx_power;
      result_fb_power <= align_fb_power;
      result_updates <= train_updates;
      result_discards <= train_discards;
      result_sets <= train_sets;
      result_train_cycles <= train_cycles;
      update_clipped <= train_clipped;
      mantissa_overflow <= train_overflow;
    end else if (run_aborted) begin
      update_clipped <= 1'b0;
      mantissa_overflow <= 1'b0;
    end
  end

  assign status_word = {
    mantissa_overflow,
    update_clipped,
    capture_aborted,
    fb_dropped,
    tx_dropped,
    capture_ready,
    factor_valid,
    run_phase,
    run_active
  };

  // register read
  always_comb begin
    read_data = '0;
    case (read_address)
      5'h01: read_data = {21'd0, status_word};
      5'h02: read_data = {15'd0, delay_force, 6'd0, delay_start};
      5'h03: read_data = {19'd0, corr_len};
      5'h04: read_data = {16'd0, fb_gain};
      5'h05: read_data = {16'd0, order_shift};
      5'h06: read_data = {14'd0, lambda_isqrt};
      5'h07: read_data = {19'd0, update_count};
      5'h08: read_data = {19'd0, snap_interval};
      5'h09: read_data = {10'd0, init_exponent, init_mantissa};
      5'h10: read_data = {21'd0, result_delay};
      5'h11: read_data = result_peak;
      5'h12: read_data = result_tx_power;
      5'h13: read_data = result_fb_power;
      5'h14: read_data = {19'd0, result_updates};
      5'h15: read_data = {16'd0, result_discards};
      5'h16: read_data = {16'd0, result_sets};
      5'h17: read_data = result_train_cycles;
      5'h18: read_data = {16'd0, bad_packets};
      5'h1F: read_data = BLOCK_ID;
      default: read_data = '0;
    endcase
  end

endmodule
