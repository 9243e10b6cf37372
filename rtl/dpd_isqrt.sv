module dpd_isqrt #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [31:0]          in_value,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_root,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int STAGES = 8;

  // two root bits a stage, restoring
  function automatic logic [37:0] root_steps(input logic [17:0] root, input logic [18:0] remainder,
                                             input logic [3:0] bits);
    logic [19:0] partial;
    logic [19:0] trial;
    logic [17:0] result;
    result = root;
    partial = 20'(remainder);
    for (int i = 0; i < 2; i++) begin
      partial = {partial[17:0], bits[3-2*i -: 2]};
      trial = {result, 2'b01};
      if (partial >= trial) begin
        partial = partial - trial;
        result = {result[16:0], 1'b1};
      end else begin
        result = {result[16:0], 1'b0};
      end
    end
    return {result, 1'b0, partial[18:0]};
  endfunction

  logic [STAGES-1:0]    valid;
  logic [TAG_WIDTH-1:0] tag [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      for (int s = 0; s < STAGES; s++) tag[s] <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
      tag[0] <= in_tag;
      for (int s = 1; s < STAGES; s++) tag[s] <= tag[s-1];
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int ROOT_BITS = 2 * s + 2;
    localparam int REST_BITS = 28 - 4 * s;

    logic [17:0]          root_in;
    logic [18:0]          remainder_in;
    logic [3:0]           bits_in;
    logic [37:0]          step;
    logic [ROOT_BITS-1:0] root;

    if (s == 0) begin : g_input
      assign root_in = '0;
      assign remainder_in = '0;
      assign bits_in = in_value[31:28];
    end else begin : g_chain
      assign root_in = 18'(g_stage[s-1].root);
      assign remainder_in = 19'(g_stage[s-1].g_remainder.remainder);
      assign bits_in = g_stage[s-1].g_rest.rest[REST_BITS+3 -: 4];
    end

    assign step = root_steps(root_in, remainder_in, bits_in);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) root <= '0;
      else root <= step[20 +: ROOT_BITS];
    end

    if (s < STAGES - 1) begin : g_remainder
      logic [ROOT_BITS:0] remainder;
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) remainder <= '0;
        else remainder <= step[ROOT_BITS:0];
      end
    end

    if (REST_BITS > 0) begin : g_rest
      logic [REST_BITS-1:0] rest;
      if (s == 0) begin : g_load
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) rest <= '0;
          else rest <= in_value[REST_BITS-1:0];
        end
      end else begin : g_pass
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) rest <= '0;
          else rest <= g_stage[s-1].g_rest.rest[REST_BITS-1:0];
        end
      end
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_root = g_stage[STAGES-1].root;
  assign out_tag = tag[STAGES-1];

endmodule
