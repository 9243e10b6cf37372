module dpd_rotparam #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [17:0]         cfg_lambda_isqrt,
  input  logic [12:0]         cfg_snap_interval,
  input  logic                init_start,
  output logic                init_done,
  input  logic                train_start,
  input  logic [12:0]         train_updates,
  output logic                train_done,
  output logic                train_last_set,
  output logic [15:0]         train_discards,
  output logic [15:0]         train_sets,
  output logic [31:0]         train_cycles,
  output logic                train_overflow,
  output logic                block_start,
  output logic [2:0]          block_index,
  input  logic                block_done,
  output logic                shift_clear,
  output logic                shift_valid,
  output logic [11:0]         shift_index,
  input  logic                shift_done,
  output logic                desired_request,
  output logic [11:0]         desired_index,
  input  logic                desired_valid,
  input  logic [31:0]         desired_data,
  output logic [63:0]         coef_data,
  output logic                coef_valid,
  input  logic                coef_ready,
  output logic                bus_valid,
  output logic [7:0]          bus_slot,
  output logic                bus_init,
  output logic                bus_load,
  output logic [17:0]         bus_c,
  output logic [17:0]         bus_s_real,
  output logic [17:0]         bus_s_imag,
  output logic [17:0]         bus_cl,
  output logic [17:0]         bus_sl_real,
  output logic [17:0]         bus_sl_imag,
  output logic [19:0]         bus_dither,
  input  logic [LANES-1:0]    sum_valid,
  input  logic [LANES-1:0]    sum_error,
  input  logic [LANES-1:0]    sum_clamped,
  input  logic [LANES*53-1:0] sum_real,
  input  logic [LANES*53-1:0] sum_imag,
  input  logic [LANES-1:0]    weight_valid,
  input  logic [LANES*32-1:0] weight_data,
  input  logic [LANES-1:0]    lane_overflow
);

  import dpd_sched_pkg::*;

  localparam int SUM_WIDTH = 53;
  localparam int TERMS = 20;
  localparam int WEIGHT_START = weight_start(LANES);

  localparam logic [17:0] ONE = 18'h2_0000;
  localparam logic [17:0] HALF = 18'h1_0000;

  // sequencer

  logic        next_final;
  logic        next_saturated;
  logic [19:0] column_ready;
  logic        eps_ready;
  logic        set_busy;
  logic        set_idle;
  logic        set_sent;
  logic        set_captured;
  logic        last_weight;
  logic        issue_valid;
  logic [7:0]  issue_slot;
  logic        issue_init;
  logic        issue_load;
  logic        issue_prologue;
  logic        issue_discard;
  logic        issue_snapshot;
  logic        issue_last;
  logic        pass_start;

  dpd_train_ctl #(.LANES(LANES)) u_train_ctl (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_snap_interval(cfg_snap_interval),
    .init_start       (init_start),
    .init_done        (init_done),
    .train_start      (train_start),
    .train_updates    (train_updates),
    .train_done       (train_done),
    .train_last_set   (train_last_set),
    .train_cycles     (train_cycles),
    .block_start      (block_start),
    .block_index      (block_index),
    .block_done       (block_done),
    .shift_clear      (shift_clear),
    .shift_valid      (shift_valid),
    .shift_index      (shift_index),
    .shift_done       (shift_done),
    .desired_request  (desired_request),
    .desired_index    (desired_index),
    .next_final       (next_final),
    .next_discard     (next_saturated),
    .column_ready     (column_ready),
    .eps_ready        (eps_ready),
    .set_busy         (set_busy),
    .set_idle         (set_idle),
    .last_weight      (last_weight),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .issue_init       (issue_init),
    .issue_load       (issue_load),
    .issue_prologue   (issue_prologue),
    .issue_discard    (issue_discard),
    .issue_snapshot   (issue_snapshot),
    .issue_last       (issue_last),
    .pass_start       (pass_start)
  );

  // eps of the pass, taken when its first weight slot issues

  logic               weight_issue;
  logic signed [17:0] weight_s_real;
  logic signed [17:0] weight_s_imag;
  logic signed [17:0] next_eps_real;
  logic signed [17:0] next_eps_imag;

  assign weight_issue = issue_valid && !issue_init && issue_slot == 8'(WEIGHT_START);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_s_real <= '0;
      weight_s_imag <= '0;
      train_discards <= '0;
      train_sets <= '0;
      train_overflow <= 1'b0;
    end else begin
      if (weight_issue) begin
        if (issue_prologue || issue_discard) begin
          weight_s_real <= '0;
          weight_s_imag <= '0;
        end else begin
          weight_s_real <= next_eps_real;
          weight_s_imag <= -next_eps_imag;
        end
      end
      if (train_start) begin
        train_discards <= '0;
        train_sets <= '0;
        train_overflow <= 1'b0;
      end else begin
        if (pass_start && issue_discard && train_discards != 16'hffff) train_discards <= train_discards + 16'd1;
        if (set_sent) train_sets <= train_sets + 16'd1;
        if (|lane_overflow) train_overflow <= 1'b1;
      end
    end
  end

  // parameter table, single-buffered. a column of the next update is written
  // only after the current pass has read it, and read only once written.

  logic [17:0]        c_table [TERMS];
  logic signed [17:0] s_real_table [TERMS];
  logic signed [17:0] s_imag_table [TERMS];

  // command bus, parameters trail the slot by three cycles and cl, sl by four

  typedef struct packed {
    logic       valid;
    logic       prologue;
    logic       fixed;
    logic       weight;
    logic       span_last;
    logic [4:0] column;
  } issued_t;

  issued_t issued [1:4];
  logic [1:0] issue_span;

  assign issue_span = slot_span(LANES, issue_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n <= 4; n++) issued[n] <= '0;
    end else begin
      issued[1].valid <= issue_valid & ~issue_init;
      issued[1].prologue <= issue_prologue;
      issued[1].fixed <= issue_prologue | issue_discard;
      issued[1].weight <= issue_slot >= 8'(WEIGHT_START);
      issued[1].span_last <= issue_span[0];
      issued[1].column <= slot_column(LANES, issue_slot);
      for (int n = 2; n <= 4; n++) issued[n] <= issued[n-1];
    end
  end

  // stochastic rounding, one step of the generator at the start of every pass. the new value
  // reaches the lanes while the previous pass is still in its weight slots, which take no dither.

  localparam logic [31:0] DITHER_SEED = 32'h5EED_1234;
  localparam logic [31:0] DITHER_TAPS = 32'h8020_0003;

  logic [31:0] dither_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither_state <= DITHER_SEED;
      bus_dither <= '0;
    end else begin
      if (train_start) dither_state <= DITHER_SEED;
      else if (pass_start) dither_state <= (dither_state >> 1) ^ (dither_state[0] ? DITHER_TAPS : 32'd0);
      bus_dither <= dither_state[19:0];
    end
  end

  logic [4:0] read_column;

  assign read_column = (issued[3].column == 5'd0) ? 5'd0 : issued[3].column - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_slot <= '0;
      bus_init <= 1'b0;
      bus_load <= 1'b0;
      bus_c <= '0;
      bus_s_real <= '0;
      bus_s_imag <= '0;
    end else begin
      bus_valid <= issue_valid;
      bus_slot <= issue_slot;
      bus_init <= issue_init;
      bus_load <= issue_load;
      if (issued[3].weight) begin
        bus_c <= '0;
        bus_s_real <= weight_s_real;
        bus_s_imag <= weight_s_imag;
      end else if (issued[3].fixed) begin
        bus_c <= issued[3].prologue ? ONE : HALF;
        bus_s_real <= '0;
        bus_s_imag <= '0;
      end else begin
        bus_c <= c_table[read_column];
        bus_s_real <= s_real_table[read_column];
        bus_s_imag <= s_imag_table[read_column];
      end
    end
  end

  logic signed [18:0] lambda;
  logic signed [36:0] cl_product;
  logic signed [36:0] sl_product_real;
  logic signed [36:0] sl_product_imag;
  logic signed [19:0] sl_full_real;
  logic signed [19:0] sl_full_imag;

  // local copy of the shadowed forgetting factor, which is steady during a run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lambda <= '0;
    else lambda <= {1'b0, cfg_lambda_isqrt};
  end

  assign cl_product = signed'({1'b0, bus_c}) * lambda;
  assign sl_product_real = signed'(bus_s_real) * lambda;
  assign sl_product_imag = signed'(bus_s_imag) * lambda;
  assign sl_full_real = 20'((sl_product_real + 37'sd65536) >>> 17);
  assign sl_full_imag = 20'((sl_product_imag + 37'sd65536) >>> 17);

  function automatic logic [17:0] saturate18(input logic signed [19:0] value);
    if (value > 20'sd131071) return 18'h1_ffff;
    if (value < -20'sd131072) return 18'h2_0000;
    return value[17:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_cl <= '0;
      bus_sl_real <= '0;
      bus_sl_imag <= '0;
    end else if (issued[4].fixed) begin
      bus_cl <= issued[4].prologue ? ONE : HALF;
      bus_sl_real <= '0;
      bus_sl_imag <= '0;
    end else begin
      bus_cl <= 18'((cl_product + 37'sd65536) >>> 17);
      bus_sl_real <= saturate18(sl_full_real);
      bus_sl_imag <= saturate18(sl_full_imag);
    end
  end

  // lane partial sums, adder tree, held between columns

  localparam int PAIRS = (LANES + 1) / 2;

  logic signed [SUM_WIDTH-1:0] pair_real [PAIRS];
  logic signed [SUM_WIDTH-1:0] pair_imag [PAIRS];
  logic                        pair_valid;
  logic                        pair_error;
  logic                        pair_clamped;
  logic signed [SUM_WIDTH-1:0] total_real;
  logic signed [SUM_WIDTH-1:0] total_imag;
  logic                        total_valid;
  logic                        total_error;
  logic                        total_clamped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_real[p] <= '0;
        pair_imag[p] <= '0;
      end
      pair_valid <= 1'b0;
      pair_error <= 1'b0;
      pair_clamped <= 1'b0;
    end else begin
      if (sum_valid[0]) begin
        for (int p = 0; p < PAIRS; p++) begin
          if (2 * p + 1 < LANES) begin
            pair_real[p] <= signed'(sum_real[SUM_WIDTH*2*p +: SUM_WIDTH]) + signed'(sum_real[SUM_WIDTH*(2*p+1) +: SUM_WIDTH]);
            pair_imag[p] <= signed'(sum_imag[SUM_WIDTH*2*p +: SUM_WIDTH]) + signed'(sum_imag[SUM_WIDTH*(2*p+1) +: SUM_WIDTH]);
          end else begin
            pair_real[p] <= signed'(sum_real[SUM_WIDTH*2*p +: SUM_WIDTH]);
            pair_imag[p] <= signed'(sum_imag[SUM_WIDTH*2*p +: SUM_WIDTH]);
          end
        end
      end
      pair_valid <= sum_valid[0];
      pair_error <= sum_error[0];
      pair_clamped <= |sum_clamped;
    end
  end

  if (PAIRS == 1) begin : g_single_pair
    assign total_real = pair_real[0];
    assign total_imag = pair_imag[0];
    assign total_valid = pair_valid;
    assign total_error = pair_error;
    assign total_clamped = pair_clamped;
  end else begin : g_pair_tree
    logic signed [SUM_WIDTH-1:0] tree_real;
    logic signed [SUM_WIDTH-1:0] tree_imag;

    always_comb begin
      tree_real = '0;
      tree_imag = '0;
      for (int p = 0; p < PAIRS; p++) begin
        tree_real = tree_real + pair_real[p];
        tree_imag = tree_imag + pair_imag[p];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        total_real <= '0;
        total_imag <= '0;
        total_valid <= 1'b0;
        total_error <= 1'b0;
        total_clamped <= 1'b0;
      end else begin
        if (pair_valid) begin
          total_real <= tree_real;
          total_imag <= tree_imag;
        end
        total_valid <= pair_valid;
        total_error <= pair_error;
        total_clamped <= pair_clamped;
      end
    end
  end

  // a(j) = rnd(A L, 29), clamped to 18 bits. the sums come in column order and then the error,
  // at least three cycles apart, so one pair of multipliers takes the real part and then the imaginary.

  logic               a_start;
  logic               imag_turn;
  logic signed [22:0] a_high;
  logic signed [22:0] a_low;

  assign a_start = total_valid & ~total_error;
  assign a_high = imag_turn ? total_imag[44:22] : total_real[44:22];
  assign a_low = {1'b0, imag_turn ? total_imag[21:0] : total_real[21:0]};

  logic signed [41:0] high_product;
  logic signed [41:0] low_product;
  logic               product_real_valid;
  logic               product_imag_valid;
  logic               product_clamped;
  logic [4:0]         product_column;
  logic [4:0]         column_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imag_turn <= 1'b0;
      high_product <= '0;
      low_product <= '0;
      product_real_valid <= 1'b0;
      product_imag_valid <= 1'b0;
      product_clamped <= 1'b0;
      product_column <= '0;
      column_count <= 5'd20;
    end else begin
      imag_turn <= a_start;
      high_product <= a_high * lambda;
      low_product <= a_low * lambda;
      product_real_valid <= a_start;
      product_imag_valid <= imag_turn;
      if (a_start) begin
        product_clamped <= total_clamped;
        product_column <= column_count;
      end
      if (train_start) column_count <= 5'd20;
      else if (total_valid && total_error) column_count <= 5'd20;
      else if (total_valid) column_count <= column_count - 5'd1;
    end
  end

  function automatic logic [18:0] round_a(input logic signed [41:0] high, input logic signed [41:0] low);
    logic signed [63:0] full;
    full = ((64'(high) <<< 22) + low + 64'sd268435456) >>> 29;
    if (full > 64'sd131071) return {1'b1, 18'h1_ffff};
    if (full < -64'sd131072) return {1'b1, 18'h2_0000};
    return {1'b0, full[17:0]};
  endfunction

  logic [18:0]        rounded;
  logic signed [17:0] a_real;
  logic signed [17:0] a_imag;
  logic               real_clamped;
  logic               a_valid;
  logic               a_clamped;
  logic [4:0]         a_column;

  assign rounded = round_a(high_product, low_product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_real <= '0;
      a_imag <= '0;
      real_clamped <= 1'b0;
      a_valid <= 1'b0;
      a_clamped <= 1'b0;
      a_column <= '0;
    end else begin
      if (product_real_valid) begin
        a_real <= rounded[17:0];
        real_clamped <= rounded[18];
      end
      if (product_imag_valid) a_imag <= rounded[17:0];
      a_valid <= product_imag_valid;
      a_clamped <= product_imag_valid & (product_clamped | real_clamped | rounded[18]);
      a_column <= product_column;
    end
  end

  // running sum S(j) = S(j + 1) + |a(j)|^2 from S(21) = 2^24, saturating at 2^32 - 1.
  // one squarer takes a_r in the cycle before a(j) is complete and a_i with it.

  localparam logic [31:0] SUM_START = 32'h0100_0000;

  logic signed [17:0] square_operand;
  logic [35:0] square_product;
  logic [35:0] square_held;
  logic        square_valid;
  logic        square_clamped;
  logic [4:0]  square_column;
  logic [31:0] running;
  logic [31:0] running_base;
  logic        saturated_base;
  logic        running_valid;
  logic [4:0]  running_column;
  logic [36:0] running_next;

  assign square_operand = a_valid ? a_imag : a_real;
  assign running_base = (square_column == 5'd20) ? SUM_START : running;
  assign saturated_base = (square_column == 5'd20) ? 1'b0 : next_saturated;
  assign running_next = 37'(running_base) + 37'(square_held) + 37'(square_product);

  // next_final marks the saturation flag of the next update as decided, until its pass starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_product <= '0;
      square_held <= '0;
      square_valid <= 1'b0;
      square_clamped <= 1'b0;
      square_column <= '0;
      running <= SUM_START;
      running_valid <= 1'b0;
      running_column <= '0;
      next_saturated <= 1'b0;
      next_final <= 1'b0;
    end else begin
      square_product <= 36'(square_operand * square_operand);
      if (a_valid) square_held <= square_product;
      square_valid <= a_valid;
      square_clamped <= a_clamped;
      square_column <= a_column;
      running_valid <= square_valid;
      running_column <= square_column;
      if (square_valid) begin
        if (running_next > 37'h0_ffff_ffff) running <= 32'hffff_ffff;
        else running <= running_next[31:0];
        next_saturated <= saturated_base | square_clamped | (running_next > 37'h0_ffff_ffff);
      end
      if (train_start) next_final <= 1'b0;
      else if (square_valid && square_column == 5'd1) next_final <= 1'b1;
      else if (pass_start && !issue_prologue) next_final <= 1'b0;
    end
  end

  // R(j) and q(j)

  logic        root_valid;
  logic [15:0] root;
  logic [4:0]  root_column;
  logic        inverse_valid;
  logic [17:0] inverse;
  logic [15:0] inverse_root;
  logic [4:0]  inverse_column;

  dpd_isqrt #(.TAG_WIDTH(5)) u_isqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (running_valid),
    .in_value (running),
    .in_tag   (running_column),
    .out_valid(root_valid),
    .out_root (root),
    .out_tag  (root_column)
  );

  dpd_reciprocal #(.TAG_WIDTH(5)) u_reciprocal (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (root_valid),
    .in_divisor  (root),
    .in_tag      (root_column),
    .out_valid   (inverse_valid),
    .out_quotient(inverse),
    .out_divisor (inverse_root),
    .out_tag     (inverse_column)
  );

  // c(j), s(j), and eps = conj(e) r1 on the same multipliers once column 1 is done

  logic signed [17:0] error_real;
  logic signed [17:0] error_imag;
  logic               error_valid;
  logic [17:0]        r1;
  logic               r1_valid;
  logic [15:0]        root_previous;
  logic               eps_step;

  logic signed [17:0] multiplier_a_real;
  logic signed [17:0] multiplier_a_imag;
  logic signed [18:0] multiplier_q;
  logic [4:0]         a_index;
  logic               eps_phase;

  assign eps_step = ~inverse_valid & r1_valid & error_valid & ~eps_ready & ~eps_phase;
  assign a_index = (inverse_column == 5'd0) ? 5'd0 : inverse_column - 5'd1;
  assign multiplier_a_real = eps_step ? error_real : s_real_table[a_index];
  assign multiplier_a_imag = eps_step ? error_imag : s_imag_table[a_index];
  assign multiplier_q = {1'b0, eps_step ? r1 : inverse};

  logic [33:0]        c_product;
  logic signed [36:0] s_product_real;
  logic signed [36:0] s_product_imag;
  logic               cs_valid;
  logic [4:0]         cs_column;

  // R(21) = 2^12 leads every update, so the root is reset after column 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_product <= '0;
      s_product_real <= '0;
      s_product_imag <= '0;
      cs_valid <= 1'b0;
      cs_column <= '0;
      eps_phase <= 1'b0;
      root_previous <= 16'd4096;
      r1 <= '0;
      r1_valid <= 1'b0;
    end else begin
      c_product <= root_previous * inverse;
      s_product_real <= multiplier_a_real * multiplier_q;
      s_product_imag <= multiplier_a_imag * multiplier_q;
      cs_valid <= inverse_valid;
      cs_column <= inverse_column;
      eps_phase <= eps_step;
      if (train_start) begin
        root_previous <= 16'd4096;
        r1_valid <= 1'b0;
      end else if (inverse_valid) begin
        root_previous <= (inverse_column == 5'd1) ? 16'd4096 : inverse_root;
        if (inverse_column == 5'd1) begin
          r1 <= inverse;
          r1_valid <= 1'b1;
        end
      end else if (eps_step) begin
        r1_valid <= 1'b0;
      end
    end
  end

  function automatic logic [17:0] round_s(input logic signed [36:0] value, input int shift, input logic negate);
    logic signed [37:0] full;
    if (negate) full = (38'sd1 <<< (shift - 1)) - value;
    else full = value + (38'sd1 <<< (shift - 1));
    full = full >>> shift;
    if (full > 38'sd131071) return 18'h1_ffff;
    if (full < -38'sd131072) return 18'h2_0000;
    return full[17:0];
  endfunction

  logic [21:0] c_rounded;
  logic [4:0]  consumed_column;
  logic        consumed;

  assign c_rounded = 22'((c_product + 34'd2048) >> 12);

  // a column is taken by its pass when the last slot of its span reads the table
  assign consumed = issued[3].valid && !issued[3].prologue && !issued[3].weight && issued[3].span_last;
  assign consumed_column = read_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TERMS; k++) begin
        c_table[k] <= '0;
        s_real_table[k] <= '0;
        s_imag_table[k] <= '0;
      end
      column_ready <= '0;
      next_eps_real <= '0;
      next_eps_imag <= '0;
      eps_ready <= 1'b0;
    end else begin
      if (a_valid) begin
        s_real_table[a_column - 5'd1] <= a_real;
        s_imag_table[a_column - 5'd1] <= a_imag;
      end
      if (train_start) begin
        column_ready <= '0;
      end else begin
        if (consumed) column_ready[consumed_column] <= 1'b0;
        if (cs_valid) column_ready[cs_column - 5'd1] <= 1'b1;
      end
      if (cs_valid) begin
        c_table[cs_column - 5'd1] <= (c_rounded > 22'(ONE)) ? ONE : c_rounded[17:0];
        s_real_table[cs_column - 5'd1] <= round_s(s_product_real, 13, 1'b0);
        s_imag_table[cs_column - 5'd1] <= round_s(s_product_imag, 13, 1'b0);
      end
      if (train_start) begin
        eps_ready <= 1'b0;
      end else if (eps_phase) begin
        next_eps_real <= round_s(s_product_real, 17, 1'b0);
        next_eps_imag <= round_s(s_product_imag, 17, 1'b1);
        eps_ready <= 1'b1;
      end else if (weight_issue && !issue_prologue) begin
        eps_ready <= 1'b0;
      end
    end
  end

  // error e = sat(rnd((d << 24) - Y, 24), 18)

  logic signed [15:0] desired_real;
  logic signed [15:0] desired_imag;

  function automatic logic [17:0] round_error(input logic signed [15:0] desired, input logic signed [SUM_WIDTH-1:0] sum);
    logic signed [55:0] full;
    full = ((56'(desired) <<< 24) - sum + 56'sd8388608) >>> 24;
    if (full > 56'sd131071) return 18'h1_ffff;
    if (full < -56'sd131072) return 18'h2_0000;
    return full[17:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desired_real <= '0;
      desired_imag <= '0;
      error_real <= '0;
      error_imag <= '0;
      error_valid <= 1'b0;
    end else begin
      if (desired_valid) begin
        desired_real <= desired_data[15:0];
        desired_imag <= desired_data[31:16];
      end
      if (train_start) begin
        error_valid <= 1'b0;
      end else if (total_valid && total_error) begin
        error_real <= round_error(desired_real, total_real);
        error_imag <= round_error(desired_imag, total_imag);
        error_valid <= 1'b1;
      end else if (eps_step) begin
        error_valid <= 1'b0;
      end
    end
  end

  // snapshot buffer and coefficient beats, reserved by the first weight slot of a snapshot pass

  logic reserve;
  logic reserved_last;

  assign reserve = weight_issue & issue_snapshot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reserved_last <= 1'b0;
    else if (reserve) reserved_last <= issue_last;
  end

  dpd_coef_out #(.LANES(LANES)) u_coef_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .reserve   (reserve),
    .word_valid(weight_valid[0]),
    .word_data (weight_data),
    .busy      (set_busy),
    .idle      (set_idle),
    .set_sent  (set_sent),
    .captured  (set_captured),
    .coef_data (coef_data),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready)
  );

  assign last_weight = set_captured & reserved_last;

  // ordering of the overlapped passes

  logic desired_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) desired_held <= 1'b0;
    else if (desired_valid) desired_held <= 1'b1;
    else if (total_valid && total_error) desired_held <= 1'b0;
  end

  // the lanes stall together, so their sums leave in the same cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    sum_valid != '0 |-> sum_valid == '1 && (sum_error == '0 || sum_error == '1));

  // a column is read only after its parameters are in, and rewritten only after it has been read
  assert property (@(posedge clk) disable iff (!rst_n)
    issued[3].valid && !issued[3].prologue && !issued[3].weight |-> column_ready[read_column]);
  assert property (@(posedge clk) disable iff (!rst_n)
    a_valid |-> !column_ready[a_column - 5'd1]);
  assert property (@(posedge clk) disable iff (!rst_n)
    cs_valid |-> !column_ready[cs_column - 5'd1]);

  // the flag of an update is taken by its pass before the next one starts to collect
  assert property (@(posedge clk) disable iff (!rst_n)
    square_valid && square_column == 5'd20 |-> !next_final);
  assert property (@(posedge clk) disable iff (!rst_n)
    pass_start && !issue_prologue |-> next_final);

  // eps, r1, the error and the desired sample are each taken before they are rewritten
  assert property (@(posedge clk) disable iff (!rst_n)
    weight_issue && !issue_prologue |-> eps_ready);
  assert property (@(posedge clk) disable iff (!rst_n)
    eps_phase |-> !eps_ready);
  assert property (@(posedge clk) disable iff (!rst_n)
    inverse_valid && inverse_column == 5'd1 |-> !r1_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    total_valid && total_error |-> !error_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    desired_valid |-> !desired_held);

  // the sums arrive at least three cycles apart, the spacing that the stages above rely on
  assert property (@(posedge clk) disable iff (!rst_n)
    total_valid |-> !$past(total_valid) && !$past(total_valid, 2));

  // a set is reserved only when the previous one has left
  assert property (@(posedge clk) disable iff (!rst_n)
    reserve |-> !set_busy);

endmodule
