module dpd_pktctl (
  input  logic        clk,
  input  logic        rst_n,

  // packet ports
  input  logic [31:0] pkt_in_tdata,
  input  logic        pkt_in_tvalid,
  input  logic        pkt_in_tlast,
  output logic        pkt_in_tready,
  output logic [31:0] pkt_out_tdata,
  output logic        pkt_out_tvalid,
  output logic        pkt_out_tlast,
  input  logic        pkt_out_tready,

  // training registers, stable during a run
  output logic [9:0]  cfg_delay_start,
  output logic        cfg_delay_force,
  output logic [12:0] cfg_corr_len,
  output logic [15:0] cfg_fb_gain,
  output logic [15:0] cfg_order_shift,
  output logic [17:0] cfg_lambda_isqrt,
  output logic [12:0] cfg_snap_interval,
  output logic [15:0] cfg_init_mantissa,
  output logic [5:0]  cfg_init_exponent,

  // capture
  output logic        capture_start,
  input  logic        capture_done,
  input  logic        capture_abort,
  input  logic        capture_ready,
  input  logic        capture_tx_dropped,
  input  logic        capture_fb_dropped,
  output logic        align_start,
  input  logic        align_done,
  input  logic [10:0] align_delay,
  input  logic [31:0] align_peak,
  input  logic [31:0] align_tx_power,
  input  logic [31:0] align_fb_power,

  // training
  output logic        init_start,
  input  logic        init_done,
  output logic        train_start,
  output logic [12:0] train_updates,
  input  logic        train_done,
  input  logic        train_last_set,
  input  logic [15:0] train_discards,
  input  logic [15:0] train_sets,
  input  logic [31:0] train_cycles,
  input  logic        train_overflow,

  // root clock enables
  output logic        enable_capture,
  output logic        enable_sample,
  output logic        enable_basis,
  output logic        enable_lanes,
  output logic        enable_rotparam
);

  logic        rx_valid;
  logic        rx_ready;
  logic [31:0] rx_data;
  logic        rx_last;

  logic        tx_valid;
  logic        tx_ready;
  logic [31:0] tx_data;
  logic        tx_last;

  logic        stage_write;
  logic [3:0]  stage_address;
  logic [21:0] stage_data;
  logic [9:2]  commit_mask;
  logic        start;
  logic        start_fresh;
  logic        bad_packet;
  logic        config_ok;
  logic        factor_valid;

  logic        response_write;
  logic [3:0]  response_opcode;
  logic [3:0]  response_tag;
  logic [7:0]  response_status;
  logic [4:0]  response_address;
  logic [5:0]  response_count;
  logic        response_busy;
  logic        run_finishing;
  logic        check_hold;
  logic        response_has_data;

  logic [4:0]  read_address;
  logic [31:0] read_data;
  logic [10:0] status_word;

  logic        run_active;
  logic [2:0]  run_phase;
  logic        capture_complete;
  logic        run_done;
  logic        run_aborted;
  logic        event_done;
  logic        event_aborted;
  logic        train_clipped;
  logic [12:0] cfg_update_count;

  dpd_skid_buffer #(
    .WIDTH (33)
  ) u_in_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pkt_in_tvalid),
    .in_ready  (pkt_in_tready),
    .in_data   ({pkt_in_tlast, pkt_in_tdata}),
    .out_valid (rx_valid),
    .out_ready (rx_ready),
    .out_data  ({rx_last, rx_data})
  );

  dpd_skid_buffer #(
    .WIDTH (33)
  ) u_out_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tx_valid),
    .in_ready  (tx_ready),
    .in_data   ({tx_last, tx_data}),
    .out_valid (pkt_out_tvalid),
    .out_ready (pkt_out_tready),
    .out_data  ({pkt_out_tlast, pkt_out_tdata})
  );

  dpd_packet_rx u_packet_rx (
    .clk              (clk),
    .rst_n            (rst_n),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_data          (rx_data),
    .rx_last          (rx_last),
    .run_active       (run_active),
    .capture_ready    (capture_ready),
    .factor_valid     (factor_valid),
    .config_ok        (config_ok),
    .response_busy    (check_hold),
    .stage_write      (stage_write),
    .stage_address    (stage_address),
    .stage_data       (stage_data),
    .commit_mask      (commit_mask),
    .start            (start),
    .start_fresh      (start_fresh),
    .bad_packet       (bad_packet),
    .response_write   (response_write),
    .response_opcode  (response_opcode),
    .response_tag     (response_tag),
    .response_status  (response_status),
    .response_address (response_address),
    .response_count   (response_count)
  );

  dpd_registers u_registers (
    .clk                (clk),
    .rst_n              (rst_n),
    .stage_write        (stage_write),
    .stage_address      (stage_address),
    .stage_data         (stage_data),
    .commit_mask        (commit_mask),
    .bad_packet         (bad_packet),
    .config_ok          (config_ok),
    .factor_valid       (factor_valid),
    .run_active         (run_active),
    .run_phase          (run_phase),
    .capture_ready      (capture_ready),
    .init_done          (init_done),
    .capture_complete   (capture_complete),
    .capture_tx_dropped (capture_tx_dropped),
    .capture_fb_dropped (capture_fb_dropped),
    .run_done           (run_done),
    .run_aborted        (run_aborted),
    .align_delay        (align_delay),
    .align_peak         (align_peak),
    .align_tx_power     (align_tx_power),
    .align_fb_power     (align_fb_power),
    .train_updates      (train_updates),
    .train_clipped      (train_clipped),
    .train_discards     (train_discards),
    .train_sets         (train_sets),
    .train_cycles       (train_cycles),
    .train_overflow     (train_overflow),
    .status_word        (status_word),
    .read_address       (read_address),
    .read_data          (read_data),
    .cfg_delay_start    (cfg_delay_start),
    .cfg_delay_force    (cfg_delay_force),
    .cfg_corr_len       (cfg_corr_len),
    .cfg_fb_gain        (cfg_fb_gain),
    .cfg_order_shift    (cfg_order_shift),
    .cfg_lambda_isqrt   (cfg_lambda_isqrt),
    .cfg_update_count   (cfg_update_count),
    .cfg_snap_interval  (cfg_snap_interval),
    .cfg_init_mantissa  (cfg_init_mantissa),
    .cfg_init_exponent  (cfg_init_exponent)
  );

  assign check_hold = response_busy | run_finishing;

  dpd_run_ctl u_run_ctl (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .start_fresh       (start_fresh),
    .update_count      (cfg_update_count),
    .response_has_data (response_has_data),
    .run_finishing     (run_finishing),
    .capture_start     (capture_start),
    .capture_done      (capture_done),
    .capture_abort     (capture_abort),
    .align_start       (align_start),
    .align_done        (align_done),
    .align_delay       (align_delay),
    .init_start        (init_start),
    .init_done         (init_done),
    .train_start       (train_start),
    .train_updates     (train_updates),
    .train_clipped     (train_clipped),
    .train_done        (train_done),
    .train_last_set    (train_last_set),
    .enable_capture    (enable_capture),
    .enable_sample     (enable_sample),
    .enable_basis      (enable_basis),
    .enable_lanes      (enable_lanes),
    .enable_rotparam   (enable_rotparam),
    .run_active        (run_active),
    .run_phase         (run_phase),
    .capture_complete  (capture_complete),
    .run_done          (run_done),
    .run_aborted       (run_aborted),
    .event_done        (event_done),
    .event_aborted     (event_aborted)
  );

  dpd_packet_tx u_packet_tx (
    .clk               (clk),
    .rst_n             (rst_n),
    .response_write    (response_write),
    .response_opcode   (response_opcode),
    .response_tag      (response_tag),
    .response_status   (response_status),
    .response_address  (response_address),
    .response_count    (response_count),
    .response_busy     (response_busy),
    .response_has_data (response_has_data),
    .event_done        (event_done),
    .event_aborted     (event_aborted),
    .event_status      (status_word),
    .read_address      (read_address),
    .read_data         (read_data),
    .tx_valid          (tx_valid),
    .tx_ready          (tx_ready),
    .tx_data           (tx_data),
    .tx_last           (tx_last)
  );

endmodule
