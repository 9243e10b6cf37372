module dpd_capture (
  input  logic        adapt_clk,
  input  logic        capture_clk,
  input  logic        rst_n,
  input  logic        capture_clear,
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        enable_sample,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] tx_tdata,
  input  logic        tx_tvalid,
  input  logic [31:0] fb_tdata,
  input  logic        fb_tvalid,
  input  logic [9:0]  cfg_delay_start,
  input  logic        cfg_delay_force,
  input  logic [12:0] cfg_corr_len,
  input  logic [15:0] cfg_fb_gain,
  input  logic        capture_start,
  output logic        capture_done,
  output logic        capture_abort,
  output logic        capture_ready,
  output logic        capture_tx_dropped,
  output logic        capture_fb_dropped,
  input  logic        align_start,
  output logic        align_done,
  output logic [10:0] align_delay,
  output logic [31:0] align_peak,
  output logic [31:0] align_tx_power,
  output logic [31:0] align_fb_power,
  input  logic        y_request,
  input  logic [11:0] y_first,
  input  logic [9:0]  y_count,
  output logic        y_valid,
  input  logic        y_ready,
  output logic [31:0] y_data,
  input  logic        desired_request,
  input  logic [11:0] desired_index,
  output logic        desired_valid,
  output logic [31:0] desired_data
);

  typedef enum logic [1:0] {
    SAMPLE_IDLE,
    SAMPLE_CAPTURE,
    SAMPLE_DONE
  } sample_state_t;

  typedef enum logic [2:0] {
    CAPTURE_IDLE,
    CAPTURE_REQUEST,
    CAPTURE_RELEASE,
    CAPTURE_RUN,
    CAPTURE_FINISH
  } capture_state_t;

  localparam logic [3:0] Y_SLOTS = 4'd9;

  // sample side
  logic          sample_gated_clk;
  logic          sample_gate_enable;
  logic          enable_sample_synced;
  logic          request_synced;
  sample_state_t sample_state;
  logic          sample_start;
  logic          sample_ack;
  logic          sample_status_valid;
  logic          sample_ready;
  logic          tx_complete;
  logic          fb_complete;
  logic          tx_dropped;
  logic          fb_dropped;
  logic          tx_word_valid;
  logic          fb_word_valid;
  logic [63:0]   tx_word_data;
  logic [63:0]   fb_word_data;
  logic          tx_write_empty;
  logic          fb_write_empty;

  // adapter side
  capture_state_t capture_state;
  logic           capture_request;
  logic           ack_synced;
  logic           ready_synced;
  logic           status_synced;
  logic           status_seen;
  logic           finish_wait;
  logic           capture_active;
  logic           tx_take;
  logic           fb_take;
  logic [63:0]    tx_fifo_data;
  logic [63:0]    fb_fifo_data;
  logic [11:0]    tx_word_count;
  logic [11:0]    fb_word_count;
  logic           tx_capture_write;
  logic           fb_capture_write;

  // bank ports
  logic        tx_port_valid;
  logic        tx_port_write;
  logic [10:0] tx_port_address;
  logic        fb_port_valid;
  logic        fb_port_write;
  logic [10:0] fb_port_address;
  logic [3:0]  tx_bank_enable;
  logic [3:0]  tx_bank_write;
  logic [8:0]  tx_bank_address [4];
  logic [3:0]  fb_bank_enable;
  logic [3:0]  fb_bank_write;
  logic [8:0]  fb_bank_address [4];
  logic [63:0] tx_bank_read [4];
  logic [63:0] fb_bank_read [4];
  logic [63:0] tx_read_register [4];
  logic [63:0] fb_read_register [4];
  logic [1:0]  tx_read_bank [3];
  logic [1:0]  fb_read_bank [3];
  logic [63:0] tx_word;
  logic [63:0] fb_word;

  // alignment
  logic        align_read_valid;
  logic [10:0] align_tx_address;
  logic [10:0] align_fb_address;
  logic [10:0] delay;

  // desired samples
  logic [2:0]  desired_pending;
  logic [2:0]  desired_half;

  // aligned feedback stream
  logic        y_active;
  logic [12:0] y_index;
  logic [9:0]  y_left;
  logic [3:0]  y_outstanding;
  logic        y_issue;
  logic        y_read;
  logic        y_take;
  logic [2:0]  y_pending;
  logic [2:0]  y_half;
  logic [2:0]  y_zero;
  logic        y_sample_valid;
  logic signed [15:0] y_sample_real;
  logic signed [15:0] y_sample_imag;
  logic        y_product_valid;
  logic signed [32:0] y_product_real;
  logic signed [32:0] y_product_imag;
  logic signed [18:0] y_rounded_real;
  logic signed [18:0] y_rounded_imag;
  logic        y_result_valid;
  logic [31:0] y_result;
  logic [31:0] y_buffer [8];
  logic [2:0]  y_buffer_write;
  logic [2:0]  y_buffer_read;
  logic [3:0]  y_buffer_count;
  logic        y_buffer_pop;

  // sample gate and synchronizers
  dpd_sync u_enable_sample_sync (
    .clk  (sample_clk),
    .rst_n(sample_rst_n),
    .d    (enable_sample),
    .q    (enable_sample_synced)
  );

  dpd_sync u_request_sync (
    .clk  (sample_clk),
    .rst_n(sample_rst_n),
    .d    (capture_request),
    .q    (request_synced)
  );

  // the gate stays open until the sample side has reported idle and empty, so the
  // ready level is always computed on a live clock
  assign sample_gate_enable = enable_sample_synced | request_synced | ~sample_ready;

  dpd_clock_gate u_sample_gate (
    .clk        (sample_clk),
    .enable     (sample_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (sample_gated_clk)
  );

  // sample-side capture state
  assign sample_start = request_synced & ~sample_ack & (sample_state != SAMPLE_CAPTURE);

  always_ff @(posedge sample_gated_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      sample_state <= SAMPLE_IDLE;
      sample_ack <= 1'b0;
      sample_status_valid <= 1'b0;
      sample_ready <= 1'b0;
    end else begin
      if (sample_start) begin
        sample_state <= SAMPLE_CAPTURE;
        sample_ack <= 1'b1;
      end else begin
        if (!request_synced)
          sample_ack <= 1'b0;
        if (sample_state == SAMPLE_CAPTURE && tx_complete && fb_complete)
          sample_state <= SAMPLE_DONE;
      end
      sample_status_valid <= sample_state == SAMPLE_DONE;
      sample_ready <= sample_state != SAMPLE_CAPTURE && !request_synced && !sample_ack
                      && tx_write_empty && fb_write_empty;
    end
  end

  dpd_stream_in u_tx_stream (
    .clk       (sample_gated_clk),
    .rst_n     (sample_rst_n),
    .tdata     (tx_tdata),
    .tvalid    (tx_tvalid),
    .start     (sample_start),
    .capturing (sample_state == SAMPLE_CAPTURE),
    .complete  (tx_complete),
    .dropped   (tx_dropped),
    .word_valid(tx_word_valid),
    .word_data (tx_word_data)
  );

  dpd_stream_in u_fb_stream (
    .clk       (sample_gated_clk),
    .rst_n     (sample_rst_n),
    .tdata     (fb_tdata),
    .tvalid    (fb_tvalid),
    .start     (sample_start),
    .capturing (sample_state == SAMPLE_CAPTURE),
    .complete  (fb_complete),
    .dropped   (fb_dropped),
    .word_valid(fb_word_valid),
    .word_data (fb_word_data)
  );

  // stream fifos
  dpd_async_fifo #(.WIDTH(64)) u_tx_fifo (
    .write_clk     (sample_gated_clk),
    .write_sync_clk(sample_clk),
    .write_rst_n   (sample_rst_n),
    .write_enable  (tx_word_valid),
    .write_data    (tx_word_data),
    .write_empty   (tx_write_empty),
    .read_clk      (capture_clk),
    .read_sync_clk (adapt_clk),
    .read_rst_n    (rst_n),
    .read_clear    (capture_clear),
    .read_take     (tx_take),
    .read_data     (tx_fifo_data)
  );

  dpd_async_fifo #(.WIDTH(64)) u_fb_fifo (
    .write_clk     (sample_gated_clk),
    .write_sync_clk(sample_clk),
    .write_rst_n   (sample_rst_n),
    .write_enable  (fb_word_valid),
    .write_data    (fb_word_data),
    .write_empty   (fb_write_empty),
    .read_clk      (capture_clk),
    .read_sync_clk (adapt_clk),
    .read_rst_n    (rst_n),
    .read_clear    (capture_clear),
    .read_take     (fb_take),
    .read_data     (fb_fifo_data)
  );

  // handshake and status synchronizers
  dpd_sync u_ack_sync (
    .clk  (adapt_clk),
    .rst_n(rst_n),
    .d    (sample_ack),
    .q    (ack_synced)
  );

  dpd_sync u_ready_sync (
    .clk  (adapt_clk),
    .rst_n(rst_n),
    .d    (sample_ready),
    .q    (ready_synced)
  );

  dpd_sync u_status_sync (
    .clk  (adapt_clk),
    .rst_n(rst_n),
    .d    (sample_status_valid),
    .q    (status_synced)
  );

  always_ff @(posedge adapt_clk or negedge rst_n) begin
    if (!rst_n)
      capture_ready <= 1'b0;
    else
      capture_ready <= ready_synced & ~capture_clear & ~capture_start & (capture_state == CAPTURE_IDLE);
  end

  // capture sequencer
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_state <= CAPTURE_IDLE;
      capture_request <= 1'b0;
      status_seen <= 1'b0;
      finish_wait <= 1'b0;
      capture_done <= 1'b0;
      capture_abort <= 1'b0;
      capture_tx_dropped <= 1'b0;
      capture_fb_dropped <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      capture_abort <= 1'b0;
      if (capture_clear) begin
        capture_state <= CAPTURE_IDLE;
        capture_request <= 1'b0;
        capture_abort <= capture_start | (capture_state != CAPTURE_IDLE);
      end else begin
        case (capture_state)
          CAPTURE_IDLE: begin
            if (capture_start) begin
              capture_request <= ready_synced;
              status_seen <= 1'b0;
              capture_tx_dropped <= 1'b0;
              capture_fb_dropped <= 1'b0;
              capture_state <= CAPTURE_REQUEST;
            end
          end
          CAPTURE_REQUEST: begin
            // the request waits for the ready level, which only a sample reset
            // can take away here, and that reset ends the capture as an abort
            if (ack_synced) begin
              capture_request <= 1'b0;
              capture_state <= CAPTURE_RELEASE;
            end else if (ready_synced) begin
              capture_request <= 1'b1;
            end
          end
          CAPTURE_RELEASE: begin
            if (!ack_synced)
              capture_state <= CAPTURE_RUN;
          end
          CAPTURE_RUN: begin
            // the dropped flags are held on the sample side while its valid is high
            if (status_synced && !status_seen) begin
              status_seen <= 1'b1;
              capture_tx_dropped <= tx_dropped;
              capture_fb_dropped <= fb_dropped;
            end
            finish_wait <= 1'b0;
            if (status_seen && tx_word_count[11] && fb_word_count[11])
              capture_state <= CAPTURE_FINISH;
          end
          CAPTURE_FINISH: begin
            // two cycles of grace let a sample reset that races the last word reach
            // capture_clear first and end the capture as an abort
            finish_wait <= 1'b1;
            if (finish_wait) begin
              capture_done <= 1'b1;
              capture_state <= CAPTURE_IDLE;
            end
          end
          default: capture_state <= CAPTURE_IDLE;
        endcase
      end
    end
  end

  assert property (@(posedge capture_clk) disable iff (rst_n !== 1'b1)
                   capture_start |-> capture_state == CAPTURE_IDLE);

  // bank write counts
  assign capture_active = capture_state != CAPTURE_IDLE && capture_state != CAPTURE_FINISH;
  assign tx_capture_write = tx_take & capture_active & ~tx_word_count[11];
  assign fb_capture_write = fb_take & capture_active & ~fb_word_count[11];

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_word_count <= '0;
      fb_word_count <= '0;
    end else if (capture_clear || (capture_start && capture_state == CAPTURE_IDLE)) begin
      tx_word_count <= '0;
      fb_word_count <= '0;
    end else begin
      if (tx_capture_write)
        tx_word_count <= tx_word_count + 12'd1;
      if (fb_capture_write)
        fb_word_count <= fb_word_count + 12'd1;
    end
  end

  // bank port requests, one source at a time
  always_comb begin
    tx_port_valid = 1'b1;
    tx_port_write = 1'b0;
    if (tx_capture_write) begin
      tx_port_write = 1'b1;
      tx_port_address = tx_word_count[10:0];
    end else if (align_read_valid) begin
      tx_port_address = align_tx_address;
    end else begin
      tx_port_valid = desired_request;
      tx_port_address = desired_index[11:1];
    end
  end

  always_comb begin
    fb_port_valid = 1'b1;
    fb_port_write = 1'b0;
    if (fb_capture_write) begin
      fb_port_write = 1'b1;
      fb_port_address = fb_word_count[10:0];
    end else if (align_read_valid) begin
      fb_port_address = align_fb_address;
    end else begin
      fb_port_valid = y_read;
      fb_port_address = y_index[11:1];
    end
  end

  assert property (@(posedge capture_clk) disable iff (rst_n !== 1'b1)
                   !(align_read_valid && (tx_capture_write || fb_capture_write)));
  assert property (@(posedge capture_clk) disable iff (rst_n !== 1'b1)
                   !(desired_request && (align_read_valid || tx_capture_write)));
  assert property (@(posedge capture_clk) disable iff (rst_n !== 1'b1)
                   !(y_read && (align_read_valid || fb_capture_write)));

  // bank pin registers
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_bank_enable <= '0;
      fb_bank_enable <= '0;
      tx_bank_write <= '0;
      fb_bank_write <= '0;
      for (int b = 0; b < 4; b++) begin
        tx_bank_address[b] <= '0;
        fb_bank_address[b] <= '0;
      end
      for (int k = 0; k < 3; k++) begin
        tx_read_bank[k] <= '0;
        fb_read_bank[k] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        tx_bank_enable[b] <= tx_port_valid && tx_port_address[10:9] == 2'(b);
        fb_bank_enable[b] <= fb_port_valid && fb_port_address[10:9] == 2'(b);
        if (tx_port_valid && tx_port_address[10:9] == 2'(b)) begin
          tx_bank_write[b] <= tx_port_write;
          tx_bank_address[b] <= tx_port_address[8:0];
        end
        if (fb_port_valid && fb_port_address[10:9] == 2'(b)) begin
          fb_bank_write[b] <= fb_port_write;
          fb_bank_address[b] <= fb_port_address[8:0];
        end
      end
      tx_read_bank[0] <= tx_port_address[10:9];
      fb_read_bank[0] <= fb_port_address[10:9];
      for (int k = 1; k < 3; k++) begin
        tx_read_bank[k] <= tx_read_bank[k - 1];
        fb_read_bank[k] <= fb_read_bank[k - 1];
      end
    end
  end

  // capture banks
  dpd_sram_512x64 u_tx_bank_0 (
    .clk       (capture_clk),
    .enable    (tx_bank_enable[0]),
    .write     (tx_bank_write[0]),
    .address   (tx_bank_address[0]),
    .write_data(tx_fifo_data),
    .read_data (tx_bank_read[0]),
    .test_mode (test_mode)
  );

  dpd_sram_512x64 u_tx_bank_1 (
    .clk       (capture_clk),
    .enable    (tx_bank_enable[1]),
    .write     (tx_bank_write[1]),
    .address   (tx_bank_address[1]),
    .write_data(tx_fifo_data),
    .read_data (tx_bank_read[1]),
    .test_mode (test_mode)
  );

  dpd_sram_512x64 u_tx_bank_2 (
    .clk       (capture_clk),
    .enable    (tx_bank_enable[2]),
    .write     (tx_bank_write[2]),
    .address   (tx_bank_address[2]),
    .write_data(tx_fifo_data),
    .read_data (tx_bank_read[2]),
    .test_mode (test_mode)
  );

  dpd_sram_512x64 u_tx_bank_3 (
    .clk       (capture_clk),
    .enable    (tx_bank_enable[3]),
    .write     (tx_bank_write[3]),
    .address   (tx_bank_address[3]),
    .write_data(tx_fifo_data),
    .read_data (tx_bank_read[3]),
    .test_mode (test_mode)
  );

  dpd_sram_512x64 u_fb_bank_0 (
    .clk       (capture_clk),
    .enable    (fb_bank_enable[0]),
    .write     (fb_bank_write[0]),
    .address   (fb_bank_address[0]),
    .write_data(fb_fifo_data),
    .read_data (fb_bank_read[0]),
    .test_mode (test_mode)
  );

  dpd_sram_512x64 u_fb_bank_1 (
    .clk       (capture_clk),
    .enable    (fb_bank_enable[1]),
    .write     (fb_bank_write[1]),
    .address   (fb_bank_address[1]),
    .write_data(fb_fifo_data),
    .read_data (fb_bank_read[1]),
    .test_mode (test_mode)
  );

  dpd_sram_512x64 u_fb_bank_2 (
    .clk       (capture_clk),
    .enable    (fb_bank_enable[2]),
    .write     (fb_bank_write[2]),
    .address   (fb_bank_address[2]),
    .write_data(fb_fifo_data),
    .read_data (fb_bank_read[2]),
    .test_mode (test_mode)
  );

  dpd_sram_512x64 u_fb_bank_3 (
    .clk       (capture_clk),
    .enable    (fb_bank_enable[3]),
    .write     (fb_bank_write[3]),
    .address   (fb_bank_address[3]),
    .write_data(fb_fifo_data),
    .read_data (fb_bank_read[3]),
    .test_mode (test_mode)
  );

  // read registers at the macro outputs, loaded every cycle because the
  // read path has no room for an enable
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        tx_read_register[b] <= '0;
        fb_read_register[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        tx_read_register[b] <= tx_bank_read[b];
        fb_read_register[b] <= fb_bank_read[b];
      end
    end
  end

  assign tx_word = tx_read_register[tx_read_bank[2]];
  assign fb_word = fb_read_register[fb_read_bank[2]];

  // delay search and energies
  dpd_align u_align (
    .clk            (capture_clk),
    .rst_n          (rst_n),
    .cfg_delay_start(cfg_delay_start),
    .cfg_delay_force(cfg_delay_force),
    .cfg_corr_len   (cfg_corr_len),
    .start          (align_start),
    .done           (align_done),
    .delay          (delay),
    .peak           (align_peak),
    .tx_power       (align_tx_power),
    .fb_power       (align_fb_power),
    .read_valid     (align_read_valid),
    .tx_word_address(align_tx_address),
    .fb_word_address(align_fb_address),
    .tx_word        (tx_word),
    .fb_word        (fb_word)
  );

  assign align_delay = delay;

  // desired samples
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      desired_pending <= '0;
      desired_half <= '0;
      desired_valid <= 1'b0;
      desired_data <= '0;
    end else begin
      desired_pending <= {desired_pending[1:0], desired_request};
      desired_half <= {desired_half[1:0], desired_index[0]};
      desired_valid <= desired_pending[2];
      if (desired_pending[2])
        desired_data <= desired_half[2] ? tx_word[63:32] : tx_word[31:0];
    end
  end

  // aligned feedback requests, issued against free output slots
  assign y_issue = y_active && y_outstanding != Y_SLOTS;
  assign y_read = y_issue & ~y_index[12];
  assign y_take = y_valid & y_ready;

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_active <= 1'b0;
      y_index <= '0;
      y_left <= '0;
      y_outstanding <= '0;
    end else begin
      if (y_request) begin
        y_active <= 1'b1;
        y_index <= 13'(y_first) + 13'(delay);
        y_left <= (y_count == 10'd0) ? 10'd511 : y_count - 10'd1;
      end else if (y_issue) begin
        y_index <= y_index + 13'd1;
        y_left <= y_left - 10'd1;
        if (y_left == 10'd0)
          y_active <= 1'b0;
      end
      y_outstanding <= y_outstanding + 4'(y_issue) - 4'(y_take);
    end
  end

  assert property (@(posedge capture_clk) disable iff (rst_n !== 1'b1) y_request |-> !y_active);

  // aligned feedback pipeline
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_pending <= '0;
      y_half <= '0;
      y_zero <= '0;
      y_sample_valid <= 1'b0;
      y_sample_real <= '0;
      y_sample_imag <= '0;
      y_product_valid <= 1'b0;
      y_product_real <= '0;
      y_product_imag <= '0;
      y_result_valid <= 1'b0;
      y_result <= '0;
    end else begin
      y_pending <= {y_pending[1:0], y_issue};
      y_half <= {y_half[1:0], y_index[0]};
      y_zero <= {y_zero[1:0], y_index[12]};

      y_sample_valid <= y_pending[2];
      if (y_pending[2]) begin
        if (y_zero[2]) begin
          y_sample_real <= '0;
          y_sample_imag <= '0;
        end else if (y_half[2]) begin
          y_sample_real <= fb_word[47:32];
          y_sample_imag <= fb_word[63:48];
        end else begin
          y_sample_real <= fb_word[15:0];
          y_sample_imag <= fb_word[31:16];
        end
      end

      y_product_valid <= y_sample_valid;
      if (y_sample_valid) begin
        y_product_real <= y_sample_real * $signed({1'b0, cfg_fb_gain});
        y_product_imag <= y_sample_imag * $signed({1'b0, cfg_fb_gain});
      end

      y_result_valid <= y_product_valid;
      if (y_product_valid)
        y_result <= {saturate_16(y_rounded_imag), saturate_16(y_rounded_real)};
    end
  end

  assign y_rounded_real = 19'((y_product_real + 33'sd8192) >>> 14);
  assign y_rounded_imag = 19'((y_product_imag + 33'sd8192) >>> 14);

  function automatic logic [15:0] saturate_16(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'h7fff;
    else if (value < -19'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // output buffer behind the registered y port
  assign y_buffer_pop = y_buffer_count != 4'd0 && (!y_valid || y_ready);

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++)
        y_buffer[k] <= '0;
      y_buffer_write <= '0;
      y_buffer_read <= '0;
      y_buffer_count <= '0;
      y_valid <= 1'b0;
      y_data <= '0;
    end else begin
      if (y_result_valid) begin
        y_buffer[y_buffer_write] <= y_result;
        y_buffer_write <= y_buffer_write + 3'd1;
      end
      if (y_buffer_pop) begin
        y_buffer_read <= y_buffer_read + 3'd1;
        y_data <= y_buffer[y_buffer_read];
        y_valid <= 1'b1;
      end else if (y_ready) begin
        y_valid <= 1'b0;
      end
      y_buffer_count <= y_buffer_count + 4'(y_result_valid) - 4'(y_buffer_pop);
    end
  end

endmodule
