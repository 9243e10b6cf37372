module dpd_reciprocal #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [15:0]          in_divisor,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [17:0]          out_quotient,
  output logic [15:0]          out_divisor,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // floor(2^29 / divisor) for a divisor of at least 2^12, two quotient bits a stage
  localparam int STAGES = 9;

  function automatic logic [17:0] divide_steps(input logic [15:0] remainder, input logic [15:0] divisor);
    logic [16:0] partial;
    logic [1:0]  bits;
    partial = 17'(remainder);
    for (int i = 0; i < 2; i++) begin
      partial = {partial[15:0], 1'b0};
      if (partial >= 17'(divisor)) begin
        partial = partial - 17'(divisor);
        bits[1-i] = 1'b1;
      end else begin
        bits[1-i] = 1'b0;
      end
    end
    return {bits, partial[15:0]};
  endfunction

  logic [STAGES-1:0]    valid;
  logic [TAG_WIDTH-1:0] tag [STAGES];
  logic [15:0]          divisor [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      for (int s = 0; s < STAGES; s++) begin
        tag[s] <= '0;
        divisor[s] <= '0;
      end
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
      tag[0] <= in_tag;
      divisor[0] <= in_divisor;
      for (int s = 1; s < STAGES; s++) begin
        tag[s] <= tag[s-1];
        divisor[s] <= divisor[s-1];
      end
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int QUOTIENT_BITS = 2 * s + 2;

    logic [15:0]              remainder_in;
    logic [15:0]              divisor_in;
    logic [17:0]              step;
    logic [QUOTIENT_BITS-1:0] quotient;

    if (s == 0) begin : g_input
      assign remainder_in = 16'd2048;
      assign divisor_in = in_divisor;
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) quotient <= '0;
        else quotient <= step[17:16];
      end
    end else begin : g_chain
      assign remainder_in = g_stage[s-1].g_remainder.remainder;
      assign divisor_in = divisor[s-1];
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) quotient <= '0;
        else quotient <= {g_stage[s-1].quotient, step[17:16]};
      end
    end

    assign step = divide_steps(remainder_in, divisor_in);

    if (s < STAGES - 1) begin : g_remainder
      logic [15:0] remainder;
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) remainder <= '0;
        else remainder <= step[15:0];
      end
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_quotient = g_stage[STAGES-1].quotient;
  assign out_divisor = divisor[STAGES-1];
  assign out_tag = tag[STAGES-1];

endmodule
