module dpd_basis (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [15:0]  cfg_order_shift,
  input  logic         block_start,
  input  logic [2:0]   block_index,
  output logic         block_done,
  output logic         y_request,
  output logic [11:0]  y_first,
  output logic [9:0]   y_count,
  input  logic         y_valid,
  output logic         y_ready,
  input  logic [31:0]  y_data,
  input  logic         shift_clear,
  input  logic         shift_valid,
  input  logic [11:0]  shift_index,
  output logic         shift_done,
  output logic [639:0] regressor
);

  // block control
  logic       accepting;
  logic [9:0] accept_count;
  logic       take;

  // term pipeline, one stage per product or rounding
  logic [8:0]  stage_valid;
  logic [9:0]  stage_last;
  logic [8:0]  stage_index [9];

  logic signed [15:0] v1_real [5];
  logic signed [15:0] v1_imag [5];
  logic [30:0]        square_real;
  logic [30:0]        square_imag;
  logic [16:0]        power [3:7];
  logic signed [33:0] product3_real;
  logic signed [33:0] product3_imag;
  logic signed [18:0] v3_real;
  logic signed [18:0] v3_imag;
  logic signed [36:0] product5_real;
  logic signed [36:0] product5_imag;
  logic signed [19:0] v5_real;
  logic signed [19:0] v5_imag;
  logic signed [38:0] product7_real;
  logic signed [38:0] product7_imag;
  logic signed [20:0] v7_real;
  logic signed [20:0] v7_imag;
  logic [31:0]        t5 [2];

  // banks
  logic        low_enable;
  logic        low_write;
  logic [8:0]  low_address;
  logic [63:0] low_write_data;
  logic [63:0] low_read;
  logic [63:0] low_read_register;
  logic        high_enable;
  logic        high_write;
  logic [8:0]  high_address;
  logic [63:0] high_write_data;
  logic [63:0] high_read;
  logic [63:0] high_read_register;
  logic [2:0]  shift_pending;

  function automatic logic [15:0] shift_saturate(input logic signed [20:0] value, input logic [3:0] shift);
    logic signed [36:0] shifted;
    shifted = 37'(value) <<< shift;
    if (shifted > 37'sd32767)
      return 16'h7fff;
    else if (shifted < -37'sd32768)
      return 16'h8000;
    else
      return shifted[15:0];
  endfunction

  function automatic logic signed [20:0] round_15(input logic signed [38:0] value);
    logic signed [38:0] rounded;
    rounded = (value + 39'sd16384) >>> 15;
    return rounded[20:0];
  endfunction

  // block requests
  assign y_count = 10'd0;
  assign y_ready = accepting;
  assign take = y_valid & accepting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_request <= 1'b0;
      y_first <= '0;
      accepting <= 1'b0;
      accept_count <= '0;
    end else begin
      y_request <= block_start;
      if (block_start) begin
        y_first <= {block_index, 9'd0};
        accepting <= 1'b1;
        accept_count <= '0;
      end else if (take) begin
        accept_count <= accept_count + 10'd1;
        if (accept_count == 10'd511)
          accepting <= 1'b0;
      end
    end
  end

  // stage flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      for (int k = 0; k < 9; k++)
        stage_index[k] <= '0;
    end else begin
      stage_valid <= {stage_valid[7:0], take};
      stage_last <= {stage_last[8:0], take && accept_count == 10'd511};
      stage_index[0] <= accept_count[8:0];
      for (int k = 1; k < 9; k++)
        stage_index[k] <= stage_index[k - 1];
    end
  end

  // y, its power and the odd orders
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 5; k++) begin
        v1_real[k] <= '0;
        v1_imag[k] <= '0;
      end
      square_real <= '0;
      square_imag <= '0;
      for (int k = 3; k <= 7; k++)
        power[k] <= '0;
      product3_real <= '0;
      product3_imag <= '0;
      v3_real <= '0;
      v3_imag <= '0;
      product5_real <= '0;
      product5_imag <= '0;
      v5_real <= '0;
      v5_imag <= '0;
      product7_real <= '0;
      product7_imag <= '0;
      v7_real <= '0;
      v7_imag <= '0;
      t5[0] <= '0;
      t5[1] <= '0;
    end else begin
      if (take) begin
        v1_real[0] <= y_data[15:0];
        v1_imag[0] <= y_data[31:16];
      end
      for (int k = 1; k < 5; k++) begin
        v1_real[k] <= v1_real[k - 1];
        v1_imag[k] <= v1_imag[k - 1];
      end

      square_real <= 31'(v1_real[0] * v1_real[0]);
      square_imag <= 31'(v1_imag[0] * v1_imag[0]);

      power[3] <= 17'((32'(square_real) + 32'(square_imag) + 32'd16384) >> 15);
      for (int k = 4; k <= 7; k++)
        power[k] <= power[k - 1];

      product3_real <= v1_real[2] * $signed({1'b0, power[3]});
      product3_imag <= v1_imag[2] * $signed({1'b0, power[3]});

      v3_real <= 19'(round_15(39'(product3_real)));
      v3_imag <= 19'(round_15(39'(product3_imag)));

      product5_real <= v3_real * $signed({1'b0, power[5]});
      product5_imag <= v3_imag * $signed({1'b0, power[5]});

      v5_real <= 20'(round_15(39'(product5_real)));
      v5_imag <= 20'(round_15(39'(product5_imag)));

      product7_real <= v5_real * $signed({1'b0, power[7]});
      product7_imag <= v5_imag * $signed({1'b0, power[7]});
      t5[0] <= {shift_saturate(21'(v5_imag), cfg_order_shift[11:8]), shift_saturate(21'(v5_real), cfg_order_shift[11:8])};

      v7_real <= round_15(product7_real);
      v7_imag <= round_15(product7_imag);
      t5[1] <= t5[0];
    end
  end

  // bank pin registers, shared by the term writes and the regressor reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_enable <= 1'b0;
      low_write <= 1'b0;
      low_address <= '0;
      low_write_data <= '0;
      high_enable <= 1'b0;
      high_write <= 1'b0;
      high_address <= '0;
      high_write_data <= '0;
    end else begin
      low_enable <= shift_valid | stage_valid[4];
      high_enable <= shift_valid | stage_valid[8];
      if (shift_valid) begin
        low_write <= 1'b0;
        low_address <= shift_index[8:0];
        high_write <= 1'b0;
        high_address <= shift_index[8:0];
      end else begin
        if (stage_valid[4]) begin
          low_write <= 1'b1;
          low_address <= stage_index[4];
          low_write_data <= {shift_saturate(21'(v3_imag), cfg_order_shift[7:4]),
                             shift_saturate(21'(v3_real), cfg_order_shift[7:4]),
                             shift_saturate(21'(v1_imag[4]), cfg_order_shift[3:0]),
                             shift_saturate(21'(v1_real[4]), cfg_order_shift[3:0])};
        end
        if (stage_valid[8]) begin
          high_write <= 1'b1;
          high_address <= stage_index[8];
          high_write_data <= {shift_saturate(v7_imag, cfg_order_shift[15:12]),
                              shift_saturate(v7_real, cfg_order_shift[15:12]),
                              t5[1]};
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) shift_valid |-> !(stage_valid[4] || stage_valid[8]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_done <= 1'b0;
    else
      block_done <= stage_last[9];
  end

  dpd_sram_512x64 u_low_bank (
    .clk       (clk),
    .enable    (low_enable),
    .write     (low_write),
    .address   (low_address),
    .write_data(low_write_data),
    .read_data (low_read),
    .test_mode (test_mode)
  );

  dpd_sram_512x64 u_high_bank (
    .clk       (clk),
    .enable    (high_enable),
    .write     (high_write),
    .address   (high_address),
    .write_data(high_write_data),
    .read_data (high_read),
    .test_mode (test_mode)
  );

  // read registers at the macro outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_read_register <= '0;
      high_read_register <= '0;
    end else begin
      low_read_register <= low_read;
      high_read_register <= high_read;
    end
  end

  // regressor, entry 5o + m + 1 holds order o at tap m
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_pending <= '0;
      shift_done <= 1'b0;
      regressor <= '0;
    end else begin
      shift_pending <= {shift_pending[1:0], shift_valid};
      shift_done <= shift_pending[2];
      if (shift_clear) begin
        regressor <= '0;
      end else if (shift_pending[2]) begin
        for (int o = 0; o < 4; o++) begin
          for (int m = 4; m > 0; m--)
            regressor[32 * (5 * o + m) +: 32] <= regressor[32 * (5 * o + m - 1) +: 32];
        end
        regressor[31:0] <= low_read_register[31:0];
        regressor[191:160] <= low_read_register[63:32];
        regressor[351:320] <= high_read_register[31:0];
        regressor[511:480] <= high_read_register[63:32];
      end
    end
  end

endmodule
