module dpd_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [639:0] regressor,
  input  logic [15:0]  cfg_init_mantissa,
  input  logic [5:0]   cfg_init_exponent,
  input  logic         bus_valid,
  input  logic [7:0]   bus_slot,
  input  logic         bus_init,
  input  logic         bus_load,
  input  logic [17:0]  bus_c,
  input  logic [17:0]  bus_s_real,
  input  logic [17:0]  bus_s_imag,
  input  logic [17:0]  bus_cl,
  input  logic [17:0]  bus_sl_real,
  input  logic [17:0]  bus_sl_imag,
  input  logic [19:0]  bus_dither,
  output logic         sum_valid,
  output logic         sum_error,
  output logic         sum_clamped,
  output logic [52:0]  sum_real,
  output logic [52:0]  sum_imag,
  output logic         weight_valid,
  output logic [31:0]  weight_data,
  output logic         overflow
);

  import dpd_sched_pkg::*;

  localparam int ROWS = lane_rows(LANES, LANE);
  localparam int SUM_WIDTH = 53;

  typedef struct packed {
    logic                  active;
    logic                  init;
    logic                  load;
    logic                  valid;
    logic                  weight;
    logic                  part;
    logic                  first;
    logic                  last;
    logic                  span_first;
    logic                  span_last;
    logic                  error;
    logic [RANK_WIDTH-1:0] rank;
  } step_t;

  function automatic logic signed [15:0] pending_shift(input logic signed [15:0] value,
                                                       input logic signed [4:0] amount);
    logic signed [31:0] wide;
    logic [4:0] distance;
    wide = value;
    if (amount > 0) begin
      distance = amount;
      wide = (wide + (32'sd1 <<< (distance - 5'd1))) >>> distance;
    end else begin
      distance = -amount;
      wide = wide <<< distance;
    end
    return wide[15:0];
  endfunction

  function automatic logic [4:0] bit_length(input logic [15:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) length = 5'(b + 1);
    end
    return length;
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  function automatic logic signed [4:0] next_shift(input logic [4:0] length,
                                                   input logic signed [5:0] row_exponent);
    logic signed [7:0] shift;
    logic signed [7:0] lowest;
    logic signed [7:0] highest;
    shift = (length == 5'd0) ? 8'sd0 : 8'(signed'({3'b000, length}) - 8'sd12);
    lowest = -8'sd32 - 8'(row_exponent);
    highest = 8'sd31 - 8'(row_exponent);
    if (shift < lowest) shift = lowest;
    if (shift > highest) shift = highest;
    return shift[4:0];
  endfunction

  // command register

  logic                  command_valid;
  logic [SLOT_WIDTH-1:0] command_slot;
  logic                  command_init;
  logic                  command_load;
  logic signed [18:0]    command_c;
  logic signed [17:0]    command_s_real;
  logic signed [17:0]    command_s_imag;
  logic signed [18:0]    command_cl;
  logic signed [17:0]    command_sl_real;
  logic signed [17:0]    command_sl_imag;
  logic [19:0]           command_dither;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_slot <= '0;
      command_init <= 1'b0;
      command_load <= 1'b0;
      command_c <= '0;
      command_s_real <= '0;
      command_s_imag <= '0;
      command_cl <= '0;
      command_sl_real <= '0;
      command_sl_imag <= '0;
      command_dither <= '0;
    end else begin
      command_valid <= bus_valid;
      command_slot <= bus_slot;
      command_init <= bus_init;
      command_load <= bus_load;
      command_c <= {1'b0, bus_c};
      command_s_real <= bus_s_real;
      command_s_imag <= bus_s_imag;
      command_cl <= {1'b0, bus_cl};
      command_sl_real <= bus_sl_real;
      command_sl_imag <= bus_sl_imag;
      command_dither <= bus_dither;
    end
  end

  // slot decode

  logic [ENTRY_WIDTH-1:0] entry;
  logic [1:0]             span;
  step_t                  step0;

  assign entry = lane_entry(LANES, LANE, command_slot);
  assign span = slot_span(LANES, command_slot);

  always_comb begin
    step0.active = command_valid;
    step0.init = command_init;
    step0.load = command_load;
    step0.valid = command_valid & entry[16];
    step0.weight = entry[15];
    step0.part = entry[14];
    step0.first = entry[13];
    step0.last = entry[12];
    step0.rank = entry[11:8];
    step0.span_first = span[1];
    step0.span_last = span[0];
    step0.error = command_slot >= SLOT_WIDTH'(weight_start(LANES));
  end

  step_t                    step [1:9];
  logic [ADDRESS_WIDTH-1:0] address [1:5];
  logic [4:0]               column [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n <= 9; n++) step[n] <= '0;
      for (int n = 1; n <= 5; n++) address[n] <= '0;
      for (int n = 1; n <= 3; n++) column[n] <= '0;
    end else begin
      step[1] <= step0;
      for (int n = 2; n <= 9; n++) step[n] <= step[n-1];
      address[1] <= entry[ADDRESS_WIDTH-1:0];
      for (int n = 2; n <= 5; n++) address[n] <= address[n-1];
      column[1] <= slot_column(LANES, command_slot);
      for (int n = 2; n <= 3; n++) column[n] <= column[n-1];
    end
  end

  // dither of the entry: G + K(i, j), K being bits 26:7 of i 2654435761 + j 40503

  logic [26:0] row_key [ROWS];
  logic [26:0] entry_key;
  logic [19:0] key4;
  logic [19:0] dither5;

  always_comb begin
    for (int r = 0; r < ROWS; r++) row_key[r] = 27'(lane_row(LANES, LANE, r) * 64'd2654435761);
  end

  assign entry_key = row_key[step[3].rank] + 27'(column[3]) * 27'd40503;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key4 <= '0;
      dither5 <= '0;
    end else begin
      key4 <= entry_key[26:7];
      dither5 <= command_dither + key4;
    end
  end

  // own regressor entries, taken when slot 0 reaches the projection so that the
  // previous pass, which may still be in the pipeline, keeps its own

  logic signed [15:0] entry_u_real [ROWS];
  logic signed [15:0] entry_u_imag [ROWS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < ROWS; r++) begin
        entry_u_real[r] <= '0;
        entry_u_imag[r] <= '0;
      end
    end else if (step[4].load) begin
      for (int r = 0; r < ROWS; r++) begin
        entry_u_real[r] <= regressor[32*lane_row(LANES, LANE, r)-17 -: 16];
        entry_u_imag[r] <= regressor[32*lane_row(LANES, LANE, r)-1 -: 16];
      end
    end
  end

  // bank

  logic                     read_enable;
  logic [31:0]              read_data;
  logic                     write_enable;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [31:0]              write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_enable <= 1'b0;
    else read_enable <= step0.valid & ~step0.init;
  end

  dpd_sram_256x32 u_bank (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (address[1]),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .test_mode    (test_mode)
  );

  // per row state

  logic signed [19:0] x_real [ROWS];
  logic signed [19:0] x_imag [ROWS];
  logic signed [5:0]  exponent [ROWS];
  logic signed [4:0]  pending [ROWS];
  logic [4:0]         longest [ROWS];

  // read register and pending shift

  logic [31:0]        stored;
  logic signed [4:0]  read_shift;
  logic signed [19:0] x_operand_real;
  logic signed [19:0] x_operand_imag;
  logic signed [19:0] x_next_real;
  logic signed [19:0] x_next_imag;
  logic               x_bypass;

  // the row's previous entry may be rounding in this cycle, three slots ahead
  assign x_bypass = step[5].valid && !step[5].init && !step[5].weight && step[5].rank == step[2].rank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      read_shift <= '0;
      x_operand_real <= '0;
      x_operand_imag <= '0;
    end else begin
      stored <= read_data;
      read_shift <= pending[step[2].rank];
      if (step[2].first) begin
        x_operand_real <= '0;
        x_operand_imag <= '0;
      end else if (x_bypass) begin
        x_operand_real <= x_next_real;
        x_operand_imag <= x_next_imag;
      end else begin
        x_operand_real <= x_real[step[2].rank];
        x_operand_imag <= x_imag[step[2].rank];
      end
    end
  end

  // stage 1: gain accumulator products

  logic signed [15:0] shifted_real;
  logic signed [15:0] shifted_imag;
  logic signed [5:0]  weight_exponent;

  assign shifted_real = pending_shift(stored[15:0], read_shift);
  assign shifted_imag = pending_shift(stored[31:16], read_shift);
  assign weight_exponent = exponent[step[3].rank];

  logic signed [38:0] cx_real4;
  logic signed [38:0] cx_imag4;
  logic signed [38:0] sum_x_real;
  logic signed [38:0] sum_x_imag;
  logic [31:0]        data4;
  logic               weight_round4;
  logic [4:0]         weight_left4;
  logic [5:0]         weight_right4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cx_real4 <= '0;
      cx_imag4 <= '0;
      sum_x_real <= '0;
      sum_x_imag <= '0;
      data4 <= '0;
      weight_round4 <= 1'b0;
      weight_left4 <= '0;
      weight_right4 <= '0;
    end else begin
      cx_real4 <= command_c * x_operand_real;
      cx_imag4 <= command_c * x_operand_imag;
      sum_x_real <= command_s_real * x_operand_real + command_s_imag * x_operand_imag;
      sum_x_imag <= command_s_real * x_operand_imag - command_s_imag * x_operand_real;
      data4 <= step[3].weight ? stored : {shifted_imag, shifted_real};
      weight_round4 <= weight_exponent < 6'sd7;
      weight_left4 <= (weight_exponent < 6'sd7) ? 5'd0 : 5'(weight_exponent - 6'sd7);
      weight_right4 <= (weight_exponent < 6'sd7) ? 6'(6'sd6 - weight_exponent) : 6'd0;
    end
  end

  // stage 2: mantissa products, gain terms of the mantissa

  logic signed [15:0] m_real4;
  logic signed [15:0] m_imag4;
  logic signed [38:0] weight_z;
  logic signed [63:0] weight_wide;
  logic signed [35:0] weight_shifted;

  assign m_real4 = data4[15:0];
  assign m_imag4 = data4[31:16];
  assign weight_z = step[4].part ? sum_x_imag : sum_x_real;

  // the weight step is shifted one place short of its rounding, finished in stage 3
  always_comb begin
    weight_wide = weight_z;
    if (weight_round4) weight_wide = weight_wide >>> weight_right4;
    else weight_wide = weight_wide <<< weight_left4;
    if (weight_wide > 64'sd34359738367) weight_shifted = 36'sh7_ffff_ffff;
    else if (weight_wide < -64'sd34359738368) weight_shifted = -36'sh8_0000_0000;
    else weight_shifted = weight_wide[35:0];
  end

  logic signed [38:0] cx_real5;
  logic signed [38:0] cx_imag5;
  logic signed [38:0] t_real5;
  logic signed [38:0] t_imag5;
  logic signed [34:0] clm_real5;
  logic signed [34:0] clm_imag5;
  logic signed [34:0] slm_real5;
  logic signed [34:0] slm_imag5;
  logic [31:0]        data5;
  logic               weight_round5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cx_real5 <= '0;
      cx_imag5 <= '0;
      t_real5 <= '0;
      t_imag5 <= '0;
      clm_real5 <= '0;
      clm_imag5 <= '0;
      slm_real5 <= '0;
      slm_imag5 <= '0;
      data5 <= '0;
      weight_round5 <= 1'b0;
    end else begin
      cx_real5 <= cx_real4;
      cx_imag5 <= cx_imag4;
      t_real5 <= step[4].weight ? 39'(weight_shifted) : sum_x_real;
      t_imag5 <= sum_x_imag;
      clm_real5 <= command_cl * m_real4;
      clm_imag5 <= command_cl * m_imag4;
      slm_real5 <= command_sl_real * m_real4 - command_sl_imag * m_imag4;
      slm_imag5 <= command_sl_real * m_imag4 + command_sl_imag * m_real4;
      data5 <= data4;
      weight_round5 <= weight_round4;
    end
  end

  // stage 3: rounding and saturation

  logic signed [40:0] x_full_real;
  logic signed [40:0] x_full_imag;
  logic signed [40:0] m_full_real;
  logic signed [40:0] m_full_imag;
  logic signed [15:0] m_next_real;
  logic signed [15:0] m_next_imag;
  logic               m_saturated;
  logic signed [36:0] weight_held;
  logic signed [36:0] weight_step;
  logic signed [36:0] weight_full;
  logic signed [31:0] weight_old;
  logic signed [31:0] weight_next;
  logic [31:0]        init_word;
  logic [31:0]        next_word;

  always_comb begin
    x_full_real = (cx_real5 + (slm_real5 <<< 5) + 41'sd65536) >>> 17;
    x_full_imag = (cx_imag5 + (slm_imag5 <<< 5) + 41'sd65536) >>> 17;
    m_full_real = ((clm_real5 <<< 3) - t_real5 + signed'({21'd0, dither5})) >>> 20;
    m_full_imag = ((clm_imag5 <<< 3) - t_imag5 + signed'({21'd0, ~dither5[19], dither5[18:0]})) >>> 20;

    if (x_full_real > 41'sd524287) x_next_real = 20'sd524287;
    else if (x_full_real < -41'sd524288) x_next_real = -20'sd524288;
    else x_next_real = x_full_real[19:0];
    if (x_full_imag > 41'sd524287) x_next_imag = 20'sd524287;
    else if (x_full_imag < -41'sd524288) x_next_imag = -20'sd524288;
    else x_next_imag = x_full_imag[19:0];

    m_saturated = 1'b0;
    if (m_full_real > 41'sd32767) begin
      m_next_real = 16'sd32767;
      m_saturated = 1'b1;
    end else if (m_full_real < -41'sd32768) begin
      m_next_real = -16'sd32768;
      m_saturated = 1'b1;
    end else begin
      m_next_real = m_full_real[15:0];
    end
    if (m_full_imag > 41'sd32767) begin
      m_next_imag = 16'sd32767;
      m_saturated = 1'b1;
    end else if (m_full_imag < -41'sd32768) begin
      m_next_imag = -16'sd32768;
      m_saturated = 1'b1;
    end else begin
      m_next_imag = m_full_imag[15:0];
    end

    weight_held = 36'(t_real5);
    weight_step = weight_round5 ? (weight_held + 37'sd1) >>> 1 : weight_held;
    weight_old = data5;
    weight_full = weight_old + weight_step;
    if (weight_full > 37'sd2147483647) weight_next = 32'sh7fff_ffff;
    else if (weight_full < -37'sd2147483648) weight_next = -32'sh8000_0000;
    else weight_next = weight_full[31:0];

    init_word = (step[5].first & ~step[5].weight) ? {16'd0, cfg_init_mantissa} : 32'd0;
    if (step[5].init) next_word = init_word;
    else if (step[5].weight) next_word = weight_next;
    else next_word = {m_next_imag, m_next_real};
  end

  // write register, accumulators and row exponents

  logic saturated6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      saturated6 <= 1'b0;
    end else begin
      write_enable <= step[5].valid;
      write_address <= address[5];
      write_data <= next_word;
      saturated6 <= step[5].valid & ~step[5].init & ~step[5].weight & m_saturated;
    end
  end

  // stalls only spread the entries of a row, and a bank word is read only after its write-back has landed

  logic accumulator_hazard;
  logic read_hazard;

  always_comb begin
    accumulator_hazard = 1'b0;
    for (int n = 3; n <= 4; n++) begin
      if (step[n].valid && !step[n].init && !step[n].weight && step[n].rank == step[2].rank)
        accumulator_hazard = 1'b1;
    end
    read_hazard = write_enable && write_address == address[1];
    for (int n = 2; n <= 5; n++) begin
      if (step[n].valid && address[n] == address[1]) read_hazard = 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    step[2].valid && !step[2].init |-> !accumulator_hazard);
  assert property (@(posedge clk) disable iff (!rst_n)
    read_enable |-> !read_hazard);

  // only a row held at the top exponent can outgrow its guard bits
  always @(posedge clk) begin
    if (rst_n) assert (!saturated6 || exponent[step[6].rank] == 6'sd31);
  end

  logic [4:0]  written_length;
  logic [4:0]  length7;
  logic [4:0]  row_longest;

  assign written_length = bit_length(magnitude(write_data[15:0]) | magnitude(write_data[31:16]));
  assign row_longest = (step[7].first || length7 > longest[step[7].rank]) ? length7 : longest[step[7].rank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length7 <= '0;
      for (int r = 0; r < ROWS; r++) begin
        x_real[r] <= '0;
        x_imag[r] <= '0;
        exponent[r] <= '0;
        pending[r] <= '0;
        longest[r] <= '0;
      end
    end else begin
      length7 <= written_length;
      if (step[5].valid && !step[5].init && !step[5].weight) begin
        x_real[step[5].rank] <= x_next_real;
        x_imag[step[5].rank] <= x_next_imag;
      end
      if (step[3].valid && step[3].first && !step[3].weight) begin
        if (step[3].init) begin
          exponent[step[3].rank] <= cfg_init_exponent;
          pending[step[3].rank] <= '0;
        end else begin
          exponent[step[3].rank] <= exponent[step[3].rank] + 6'(read_shift);
        end
      end
      if (step[7].valid && !step[7].init && !step[7].weight) begin
        longest[step[7].rank] <= row_longest;
        if (step[7].last) pending[step[7].rank] <= next_shift(row_longest, exponent[step[7].rank]);
      end
    end
  end

  // projection and error products from the write stage

  logic signed [15:0] u_real6;
  logic signed [15:0] u_imag6;
  logic signed [15:0] operand_a;
  logic signed [16:0] operand_b;

  assign operand_a = step[6].weight ? write_data[31:16] : write_data[15:0];
  assign operand_b = step[6].weight ? {1'b0, write_data[15:0]} : {write_data[31], write_data[31:16]};

  logic signed [31:0] product_1;
  logic signed [32:0] product_2;
  logic signed [31:0] product_3;
  logic signed [32:0] product_4;
  logic signed [5:0]  term_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_real6 <= '0;
      u_imag6 <= '0;
      product_1 <= '0;
      product_2 <= '0;
      product_3 <= '0;
      product_4 <= '0;
      weight_valid <= 1'b0;
      weight_data <= '0;
      overflow <= 1'b0;
      term_exponent <= '0;
    end else begin
      u_real6 <= entry_u_real[step[5].rank];
      u_imag6 <= entry_u_imag[step[5].rank];
      product_1 <= operand_a * u_real6;
      product_2 <= operand_b * u_imag6;
      product_3 <= operand_a * u_imag6;
      product_4 <= operand_b * u_real6;
      weight_valid <= step[6].valid & step[6].weight & ~step[6].init;
      weight_data <= write_data;
      overflow <= saturated6;
      term_exponent <= exponent[step[7].rank];
    end
  end

  // combine: projection t, or w u_r and w u_i of a weight word

  logic signed [48:0] combined_a;
  logic signed [48:0] combined_b;
  logic signed [48:0] combined_a8;
  logic signed [48:0] combined_b8;

  always_comb begin
    if (step[7].weight) begin
      combined_a = (49'(product_1) <<< 16) + product_4;
      combined_b = (49'(product_3) <<< 16) + product_2;
    end else begin
      combined_a = product_1 + product_2;
      combined_b = product_3 - product_4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_a8 <= '0;
      combined_b8 <= '0;
    end else begin
      combined_a8 <= combined_a;
      combined_b8 <= combined_b;
    end
  end

  // projection term shift and clamp

  function automatic logic signed [40:0] scale_term(input logic signed [33:0] value,
                                                    input logic signed [5:0] row_exponent);
    logic signed [63:0] wide;
    logic clamped;
    wide = value;
    if (row_exponent >= 6'sd3) wide = wide <<< 6'(row_exponent - 6'sd3);
    else wide = wide >>> 6'(6'sd3 - row_exponent);
    clamped = 1'b1;
    if (wide > 64'sd549755813887) wide = 64'sd549755813887;
    else if (wide < -64'sd549755813888) wide = -64'sd549755813888;
    else clamped = 1'b0;
    return {clamped, wide[39:0]};
  endfunction

  logic [40:0]        scaled_real;
  logic [40:0]        scaled_imag;
  logic signed [39:0] term_real;
  logic signed [39:0] term_imag;
  logic signed [SUM_WIDTH-1:0] term_real9;
  logic signed [SUM_WIDTH-1:0] term_imag9;
  logic                        term_negate9;
  logic                        term_clamped9;

  assign scaled_real = scale_term(combined_a8[33:0], term_exponent);
  assign scaled_imag = scale_term(combined_b8[33:0], term_exponent);
  assign term_real = scaled_real[39:0];
  assign term_imag = scaled_imag[39:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_real9 <= '0;
      term_imag9 <= '0;
      term_negate9 <= 1'b0;
      term_clamped9 <= 1'b0;
    end else if (!step[8].valid) begin
      term_real9 <= '0;
      term_imag9 <= '0;
      term_negate9 <= 1'b0;
      term_clamped9 <= 1'b0;
    end else if (step[8].weight) begin
      term_real9 <= step[8].part ? combined_b8 : combined_a8;
      term_imag9 <= step[8].part ? combined_a8 : combined_b8;
      term_negate9 <= step[8].part;
      term_clamped9 <= 1'b0;
    end else begin
      term_real9 <= term_real;
      term_imag9 <= term_imag;
      term_negate9 <= 1'b0;
      term_clamped9 <= scaled_real[40] | scaled_imag[40];
    end
  end

  // partial sum of the column, or of the error; the accumulator holds a finished sum for one cycle

  logic signed [SUM_WIDTH-1:0] accumulator_real;
  logic signed [SUM_WIDTH-1:0] accumulator_imag;
  logic                        accumulator_clamped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_real <= '0;
      accumulator_imag <= '0;
      accumulator_clamped <= 1'b0;
      sum_valid <= 1'b0;
      sum_error <= 1'b0;
    end else begin
      if (step[9].active) begin
        accumulator_real <= (step[9].span_first ? '0 : accumulator_real) + term_real9;
        if (term_negate9) accumulator_imag <= (step[9].span_first ? '0 : accumulator_imag) - term_imag9;
        else accumulator_imag <= (step[9].span_first ? '0 : accumulator_imag) + term_imag9;
        accumulator_clamped <= (step[9].span_first ? 1'b0 : accumulator_clamped) | term_clamped9;
      end
      sum_valid <= step[9].active & step[9].span_last & ~step[9].init;
      sum_error <= step[9].error;
    end
  end

  assign sum_real = accumulator_real;
  assign sum_imag = accumulator_imag;
  assign sum_clamped = accumulator_clamped;

endmodule
