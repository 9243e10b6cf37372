module dpd_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             load_out;
  logic             accept;
  logic             skid_valid_next;

  assign load_out = out_ready | ~out_valid;
  assign accept = in_valid & in_ready;
  assign skid_valid_next = ~load_out & (skid_valid | accept);

  // the skid register samples the input whenever it is empty, so its enable comes from a flop only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (in_ready) begin
      skid_data <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (load_out) begin
      out_valid <= skid_valid | accept;
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
