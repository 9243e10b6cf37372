module dpd_coef_out #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reserve,
  input  logic                  word_valid,
  input  logic [LANES*32-1:0]   word_data,
  output logic                  busy,
  output logic                  idle,
  output logic                  set_sent,
  output logic                  captured,
  output logic [63:0]           coef_data,
  output logic                  coef_valid,
  input  logic                  coef_ready
);

  import dpd_sched_pkg::*;

  localparam int TERMS = 20;
  localparam int WORDS = 2 * max_rows(LANES);

  // beat parts of each lane's word: rnd(w, 4) for a real word, rnd(-w, 4) for an imaginary one

  logic [4:0]  word_count;
  logic        capturing;
  logic [23:0] part_value [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [32:0] word;
      logic signed [32:0] rounded;
      word = signed'(word_data[32*l +: 32]);
      rounded = word_count[0] ? (33'sd8 - word) >>> 4 : (word + 33'sd8) >>> 4;
      if (rounded > 33'sd8388607) part_value[l] = 24'h7f_ffff;
      else if (rounded < -33'sd8388608) part_value[l] = 24'h80_0000;
      else part_value[l] = rounded[23:0];
    end
  end

  // snapshot buffer, coefficient k is row k + 1

  logic [23:0] real_part [TERMS];
  logic [23:0] imag_part [TERMS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TERMS; k++) begin
        real_part[k] <= '0;
        imag_part[k] <= '0;
      end
    end else if (capturing && word_valid) begin
      for (int k = 0; k < TERMS; k++) begin
        if (word_count == 5'(2 * row_rank(LANES, k + 1)))
          real_part[k] <= part_value[row_lane(LANES, k + 1)];
        if (word_count == 5'(2 * row_rank(LANES, k + 1) + 1))
          imag_part[k] <= part_value[row_lane(LANES, k + 1)];
      end
    end
  end

  // beats

  logic        sending;
  logic [4:0]  beat_index;
  logic [10:0] set_number;
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;

  assign beat_valid = sending;
  assign beat_data = {set_number, beat_index, imag_part[beat_index], real_part[beat_index]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      capturing <= 1'b0;
      sending <= 1'b0;
      word_count <= '0;
      beat_index <= '0;
      set_number <= '0;
      set_sent <= 1'b0;
      captured <= 1'b0;
    end else begin
      set_sent <= 1'b0;
      captured <= 1'b0;
      if (reserve) begin
        busy <= 1'b1;
        capturing <= 1'b1;
        word_count <= '0;
      end else if (capturing && word_valid) begin
        word_count <= word_count + 5'd1;
        if (word_count == 5'(WORDS - 1)) begin
          capturing <= 1'b0;
          captured <= 1'b1;
          sending <= 1'b1;
          beat_index <= '0;
        end
      end
      if (sending && beat_ready) begin
        if (beat_index == 5'(TERMS - 1)) begin
          sending <= 1'b0;
          busy <= 1'b0;
          set_sent <= 1'b1;
          set_number <= set_number + 11'd1;
        end else begin
          beat_index <= beat_index + 5'd1;
        end
      end
    end
  end

  assign idle = ~busy & ~coef_valid;

  dpd_skid_buffer #(.WIDTH(64)) u_coef_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (beat_valid),
    .in_ready (beat_ready),
    .in_data  (beat_data),
    .out_valid(coef_valid),
    .out_ready(coef_ready),
    .out_data (coef_data)
  );

endmodule
