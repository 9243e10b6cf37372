module dpd_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  cfg_delay_start,
  input  logic        cfg_delay_force,
  input  logic [12:0] cfg_corr_len,
  input  logic        start,
  output logic        done,
  output logic [10:0] delay,
  output logic [31:0] peak,
  output logic [31:0] tx_power,
  output logic [31:0] fb_power,
  output logic        read_valid,
  output logic [10:0] tx_word_address,
  output logic [10:0] fb_word_address,
  input  logic [63:0] tx_word,
  input  logic [63:0] fb_word
);

  typedef enum logic [2:0] {
    IDLE,
    SWEEP,
    DRAIN,
    RANK,
    FINISH
  } state_t;

  state_t state;

  logic [10:0] lag;
  logic [5:0]  lag_index;
  logic        energy_mode;
  logic [10:0] step;
  logic [10:0] half_length;
  logic [2:0]  rank_step;

  logic [2:0]  return_valid;
  logic        return_first;
  logic [2:0]  first_delay;
  logic [63:0] fb_previous;
  logic        operand_valid;
  logic        product_valid;
  logic        sum_valid;
  logic        pipeline_busy;

  logic signed [15:0] tx_real [2];
  logic signed [15:0] tx_imag [2];
  logic signed [15:0] fb_real [2];
  logic signed [15:0] fb_imag [2];
  logic signed [15:0] operand_a [2][4];
  logic signed [15:0] operand_b [2][4];
  logic signed [31:0] product [2][4];
  logic signed [33:0] sum_a;
  logic signed [33:0] sum_b;
  logic signed [44:0] accumulator_a;
  logic signed [44:0] accumulator_b;
  logic [44:0]        magnitude_a;
  logic [44:0]        magnitude_b;
  logic [45:0]        metric;
  logic [45:0]        best_metric;
  logic [10:0]        best_lag;

  assign half_length = cfg_corr_len[11:1];
  assign pipeline_busy = |return_valid | operand_valid | product_valid | sum_valid;

  // sweep sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lag <= '0;
      lag_index <= '0;
      energy_mode <= 1'b0;
      step <= '0;
      rank_step <= '0;
      best_metric <= '0;
      best_lag <= '0;
      done <= 1'b0;
      delay <= '0;
      peak <= '0;
      tx_power <= '0;
      fb_power <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            lag <= {1'b0, cfg_delay_start};
            lag_index <= '0;
            energy_mode <= cfg_delay_force;
            step <= '0;
            best_metric <= '0;
            best_lag <= {1'b0, cfg_delay_start};
            state <= SWEEP;
          end
        end
        SWEEP: begin
          step <= step + 11'd1;
          if (step == half_length)
            state <= DRAIN;
        end
        DRAIN: begin
          rank_step <= '0;
          if (!pipeline_busy)
            state <= energy_mode ? FINISH : RANK;
        end
        RANK: begin
          rank_step <= rank_step + 3'd1;
          if (rank_step == 3'd2) begin
            if (lag_index == 6'd0 || metric > best_metric) begin
              best_metric <= metric;
              best_lag <= lag;
            end
          end
          if (rank_step == 3'd3) begin
            step <= '0;
            if (lag_index == 6'd63) begin
              lag <= best_lag;
              energy_mode <= 1'b1;
            end else begin
              lag <= lag + 11'd1;
              lag_index <= lag_index + 6'd1;
            end
            state <= SWEEP;
          end
        end
        FINISH: begin
          delay <= lag;
          peak <= cfg_delay_force ? 32'd0 : best_metric[44:13];
          tx_power <= accumulator_a[43:12];
          fb_power <= accumulator_b[43:12];
          done <= 1'b1;
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // bank reads, tx one word behind fb
  assign read_valid = state == SWEEP;
  assign fb_word_address = {1'b0, lag[10:1]} + step;
  assign tx_word_address = step - 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      first_delay <= '0;
      fb_previous <= '0;
    end else begin
      return_valid <= {return_valid[1:0], read_valid};
      first_delay <= {first_delay[1:0], read_valid && step == 11'd0};
      if (return_valid[2])
        fb_previous <= fb_word;
    end
  end

  assign return_first = first_delay[2];

  // sample pair of the step
  always_comb begin
    tx_real[0] = tx_word[15:0];
    tx_imag[0] = tx_word[31:16];
    tx_real[1] = tx_word[47:32];
    tx_imag[1] = tx_word[63:48];
    if (lag[0]) begin
      fb_real[0] = fb_previous[47:32];
      fb_imag[0] = fb_previous[63:48];
      fb_real[1] = fb_word[15:0];
      fb_imag[1] = fb_word[31:16];
    end else begin
      fb_real[0] = fb_previous[15:0];
      fb_imag[0] = fb_previous[31:16];
      fb_real[1] = fb_previous[47:32];
      fb_imag[1] = fb_previous[63:48];
    end
  end

  // operands: correlation terms, or squares in the energy sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        for (int m = 0; m < 4; m++) begin
          operand_a[s][m] <= '0;
          operand_b[s][m] <= '0;
        end
      end
    end else begin
      operand_valid <= return_valid[2] & ~return_first;
      if (return_valid[2] & ~return_first) begin
        for (int s = 0; s < 2; s++) begin
          operand_a[s][0] <= energy_mode ? tx_real[s] : fb_real[s];
          operand_b[s][0] <= tx_real[s];
          operand_a[s][1] <= energy_mode ? tx_imag[s] : fb_imag[s];
          operand_b[s][1] <= tx_imag[s];
          operand_a[s][2] <= fb_imag[s];
          operand_b[s][2] <= energy_mode ? fb_imag[s] : tx_real[s];
          operand_a[s][3] <= fb_real[s];
          operand_b[s][3] <= energy_mode ? fb_real[s] : tx_imag[s];
        end
      end
    end
  end

  // products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        for (int m = 0; m < 4; m++)
          product[s][m] <= '0;
      end
    end else begin
      product_valid <= operand_valid;
      if (operand_valid) begin
        for (int s = 0; s < 2; s++) begin
          for (int m = 0; m < 4; m++)
            product[s][m] <= operand_a[s][m] * operand_b[s][m];
        end
      end
    end
  end

  // step sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_a <= '0;
      sum_b <= '0;
    end else begin
      sum_valid <= product_valid;
      if (product_valid) begin
        sum_a <= 34'(product[0][0]) + 34'(product[0][1]) + 34'(product[1][0]) + 34'(product[1][1]);
        if (energy_mode)
          sum_b <= 34'(product[0][2]) + 34'(product[1][2]) + 34'(product[0][3]) + 34'(product[1][3]);
        else
          sum_b <= 34'(product[0][2]) + 34'(product[1][2]) - 34'(product[0][3]) - 34'(product[1][3]);
      end
    end
  end

  // sweep accumulators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_a <= '0;
      accumulator_b <= '0;
    end else if (state == SWEEP && step == 11'd0) begin
      accumulator_a <= '0;
      accumulator_b <= '0;
    end else if (sum_valid) begin
      accumulator_a <= accumulator_a + 45'(sum_a);
      accumulator_b <= accumulator_b + 45'(sum_b);
    end
  end

  // metric of the lag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_a <= '0;
      magnitude_b <= '0;
      metric <= '0;
    end else if (state == RANK) begin
      magnitude_a <= accumulator_a[44] ? 45'(-accumulator_a) : 45'(accumulator_a);
      magnitude_b <= accumulator_b[44] ? 45'(-accumulator_b) : 45'(accumulator_b);
      metric <= 46'(magnitude_a) + 46'(magnitude_b);
    end
  end

endmodule
