module santorini_dpd #(
  parameter int LANES = 2
) (
  input  logic        adapt_clk,
  input  logic        adapt_rst_n,
  input  logic        sample_clk,
  input  logic        sample_rst_n,

  input  logic [31:0] tx_tdata,
  input  logic        tx_tvalid,
  input  logic [31:0] fb_tdata,
  input  logic        fb_tvalid,

  input  logic [31:0] pkt_in_tdata,
  input  logic        pkt_in_tvalid,
  input  logic        pkt_in_tlast,
  output logic        pkt_in_tready,
  output logic [31:0] pkt_out_tdata,
  output logic        pkt_out_tvalid,
  output logic        pkt_out_tlast,
  input  logic        pkt_out_tready,

  output logic [63:0] coef_data,
  output logic        coef_valid,
  input  logic        coef_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic adapt_reset_n;
  logic sample_reset_n;
  logic sample_reset_seen;
  logic capture_clear;

  dpd_reset_sync u_adapt_reset (
    .clk       (adapt_clk),
    .rst_n     (adapt_rst_n),
    .test_mode (test_mode),
    .rst_n_out (adapt_reset_n)
  );

  dpd_reset_sync u_sample_reset (
    .clk       (sample_clk),
    .rst_n     (adapt_rst_n & sample_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sample_reset_n)
  );

  dpd_sync #(
    .WIDTH (1)
  ) u_sample_reset_seen (
    .clk   (adapt_clk),
    .rst_n (adapt_reset_n),
    .d     (~sample_rst_n),
    .q     (sample_reset_seen)
  );

  assign capture_clear = sample_reset_seen & ~test_mode;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // root clock gates
  logic enable_capture;
  logic enable_sample;
  logic enable_basis;
  logic enable_lanes;
  logic enable_rotparam;
  logic capture_clk;
  logic basis_clk;
  logic rotparam_clk;

  // every root gate is open while the adapter reset is asserted, so that the gated registers see clock
  // edges in reset and no unit leaves it on the strength of an edge-triggered reset model alone.
  // the capture gate also opens for the synchronized sample reset, because its clear is synchronous
  // and must reach the FIFO read sides between runs as well
  logic in_reset;
  logic capture_gate_enable;
  logic basis_gate_enable;
  logic rotparam_gate_enable;
  logic lanes_gate_enable;

  assign in_reset = ~adapt_reset_n;
  assign capture_gate_enable = enable_capture | capture_clear | in_reset;
  assign basis_gate_enable = enable_basis | in_reset;
  assign rotparam_gate_enable = enable_rotparam | in_reset;
  assign lanes_gate_enable = enable_lanes | in_reset;

  dpd_clock_gate u_cg_capture (
    .clk         (adapt_clk),
    .enable      (capture_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  dpd_clock_gate u_cg_basis (
    .clk         (adapt_clk),
    .enable      (basis_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (basis_clk)
  );

  dpd_clock_gate u_cg_rotparam (
    .clk         (adapt_clk),
    .enable      (rotparam_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (rotparam_clk)
  );

  // configuration
  logic [9:0]  cfg_delay_start;
  logic        cfg_delay_force;
  logic [12:0] cfg_corr_len;
  logic [15:0] cfg_fb_gain;
  logic [15:0] cfg_order_shift;
  logic [17:0] cfg_lambda_isqrt;
  logic [12:0] cfg_snap_interval;
  logic [15:0] cfg_init_mantissa;
  logic [5:0]  cfg_init_exponent;

  // run control
  logic        capture_start;
  logic        capture_done;
  logic        capture_abort;
  logic        capture_ready;
  logic        capture_tx_dropped;
  logic        capture_fb_dropped;
  logic        align_start;
  logic        align_done;
  logic [10:0] align_delay;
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

  // training data
  logic         block_start;
  logic [2:0]   block_index;
  logic         block_done;
  logic         y_request;
  logic [11:0]  y_first;
  logic [9:0]   y_count;
  logic         y_valid;
  logic         y_ready;
  logic [31:0]  y_data;
  logic         shift_clear;
  logic         shift_valid;
  logic [11:0]  shift_index;
  logic         shift_done;
  logic [639:0] regressor;
  logic         desired_request;
  logic [11:0]  desired_index;
  logic         desired_valid;
  logic [31:0]  desired_data;

  dpd_pktctl u_pktctl (
    .clk                (adapt_clk),
    .rst_n              (adapt_reset_n),
    .pkt_in_tdata       (pkt_in_tdata),
    .pkt_in_tvalid      (pkt_in_tvalid),
    .pkt_in_tlast       (pkt_in_tlast),
    .pkt_in_tready      (pkt_in_tready),
    .pkt_out_tdata      (pkt_out_tdata),
    .pkt_out_tvalid     (pkt_out_tvalid),
    .pkt_out_tlast      (pkt_out_tlast),
    .pkt_out_tready     (pkt_out_tready),
    .cfg_delay_start    (cfg_delay_start),
    .cfg_delay_force    (cfg_delay_force),
    .cfg_corr_len       (cfg_corr_len),
    .cfg_fb_gain        (cfg_fb_gain),
    .cfg_order_shift    (cfg_order_shift),
    .cfg_lambda_isqrt   (cfg_lambda_isqrt),
    .cfg_snap_interval  (cfg_snap_interval),
    .cfg_init_mantissa  (cfg_init_mantissa),
    .cfg_init_exponent  (cfg_init_exponent),
    .capture_start      (capture_start),
    .capture_done       (capture_done),
    .capture_abort      (capture_abort),
    .capture_ready      (capture_ready),
    .capture_tx_dropped (capture_tx_dropped),
    .capture_fb_dropped (capture_fb_dropped),
    .align_start        (align_start),
    .align_done         (align_done),
    .align_delay        (align_delay),
    .align_peak         (align_peak),
    .align_tx_power     (align_tx_power),
    .align_fb_power     (align_fb_power),
    .init_start         (init_start),
    .init_done          (init_done),
    .train_start        (train_start),
    .train_updates      (train_updates),
    .train_done         (train_done),
    .train_last_set     (train_last_set),
    .train_discards     (train_discards),
    .train_sets         (train_sets),
    .train_cycles       (train_cycles),
    .train_overflow     (train_overflow),
    .enable_capture     (enable_capture),
    .enable_sample      (enable_sample),
    .enable_basis       (enable_basis),
    .enable_lanes       (enable_lanes),
    .enable_rotparam    (enable_rotparam)
  );

  dpd_capture u_capture (
    .adapt_clk          (adapt_clk),
    .capture_clk        (capture_clk),
    .rst_n              (adapt_reset_n),
    .capture_clear      (capture_clear),
    .sample_clk         (sample_clk),
    .sample_rst_n       (sample_reset_n),
    .enable_sample      (enable_sample),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .tx_tdata           (tx_tdata),
    .tx_tvalid          (tx_tvalid),
    .fb_tdata           (fb_tdata),
    .fb_tvalid          (fb_tvalid),
    .cfg_delay_start    (cfg_delay_start),
    .cfg_delay_force    (cfg_delay_force),
    .cfg_corr_len       (cfg_corr_len),
    .cfg_fb_gain        (cfg_fb_gain),
    .capture_start      (capture_start),
    .capture_done       (capture_done),
    .capture_abort      (capture_abort),
    .capture_ready      (capture_ready),
    .capture_tx_dropped (capture_tx_dropped),
    .capture_fb_dropped (capture_fb_dropped),
    .align_start        (align_start),
    .align_done         (align_done),
    .align_delay        (align_delay),
    .align_peak         (align_peak),
    .align_tx_power     (align_tx_power),
    .align_fb_power     (align_fb_power),
    .y_request          (y_request),
    .y_first            (y_first),
    .y_count            (y_count),
    .y_valid            (y_valid),
    .y_ready            (y_ready),
    .y_data             (y_data),
    .desired_request    (desired_request),
    .desired_index      (desired_index),
    .desired_valid      (desired_valid),
    .desired_data       (desired_data)
  );

  dpd_basis u_basis (
    .clk             (basis_clk),
    .rst_n           (adapt_reset_n),
    .test_mode       (test_mode),
    .cfg_order_shift (cfg_order_shift),
    .block_start     (block_start),
    .block_index     (block_index),
    .block_done      (block_done),
    .y_request       (y_request),
    .y_first         (y_first),
    .y_count         (y_count),
    .y_valid         (y_valid),
    .y_ready         (y_ready),
    .y_data          (y_data),
    .shift_clear     (shift_clear),
    .shift_valid     (shift_valid),
    .shift_index     (shift_index),
    .shift_done      (shift_done),
    .regressor       (regressor)
  );

  // rotation parameters and lanes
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

  dpd_rotparam #(
    .LANES (LANES)
  ) u_rotparam (
    .clk               (rotparam_clk),
    .rst_n             (adapt_reset_n),
    .test_mode         (test_mode),
    .cfg_lambda_isqrt  (cfg_lambda_isqrt),
    .cfg_snap_interval (cfg_snap_interval),
    .init_start        (init_start),
    .init_done         (init_done),
    .train_start       (train_start),
    .train_updates     (train_updates),
    .train_done        (train_done),
    .train_last_set    (train_last_set),
    .train_discards    (train_discards),
    .train_sets        (train_sets),
    .train_cycles      (train_cycles),
    .train_overflow    (train_overflow),
    .block_start       (block_start),
    .block_index       (block_index),
    .block_done        (block_done),
    .shift_clear       (shift_clear),
    .shift_valid       (shift_valid),
    .shift_index       (shift_index),
    .shift_done        (shift_done),
    .desired_request   (desired_request),
    .desired_index     (desired_index),
    .desired_valid     (desired_valid),
    .desired_data      (desired_data),
    .coef_data         (coef_data),
    .coef_valid        (coef_valid),
    .coef_ready        (coef_ready),
    .bus_valid         (bus_valid),
    .bus_slot          (bus_slot),
    .bus_init          (bus_init),
    .bus_load          (bus_load),
    .bus_c             (bus_c),
    .bus_s_real        (bus_s_real),
    .bus_s_imag        (bus_s_imag),
    .bus_cl            (bus_cl),
    .bus_sl_real       (bus_sl_real),
    .bus_sl_imag       (bus_sl_imag),
    .bus_dither        (bus_dither),
    .sum_valid         (sum_valid),
    .sum_error         (sum_error),
    .sum_clamped       (sum_clamped),
    .sum_real          (sum_real),
    .sum_imag          (sum_imag),
    .weight_valid      (weight_valid),
    .weight_data       (weight_data),
    .lane_overflow     (lane_overflow)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic lane_clk;

    dpd_clock_gate u_cg_lane (
      .clk         (adapt_clk),
      .enable      (lanes_gate_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    dpd_lane #(
      .LANES (LANES),
      .LANE  (k)
    ) u_lane (
      .clk               (lane_clk),
      .rst_n             (adapt_reset_n),
      .test_mode         (test_mode),
      .regressor         (regressor),
      .cfg_init_mantissa (cfg_init_mantissa),
      .cfg_init_exponent (cfg_init_exponent),
      .bus_valid         (bus_valid),
      .bus_slot          (bus_slot),
      .bus_init          (bus_init),
      .bus_load          (bus_load),
      .bus_c             (bus_c),
      .bus_s_real        (bus_s_real),
      .bus_s_imag        (bus_s_imag),
      .bus_cl            (bus_cl),
      .bus_sl_real       (bus_sl_real),
      .bus_sl_imag       (bus_sl_imag),
    .bus_dither        (bus_dither),
      .sum_valid         (sum_valid[k]),
      .sum_error         (sum_error[k]),
      .sum_clamped       (sum_clamped[k]),
      .sum_real          (sum_real[k*53 +: 53]),
      .sum_imag          (sum_imag[k*53 +: 53]),
      .weight_valid      (weight_valid[k]),
      .weight_data       (weight_data[k*32 +: 32]),
      .overflow          (lane_overflow[k])
    );
  end

endmodule
