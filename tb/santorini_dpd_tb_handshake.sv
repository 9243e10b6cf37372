`timescale 1ns/1ps

module santorini_dpd_tb_handshake #(
  parameter int WIDTH = 32,
  parameter string NAME = "stream"
) (
  input logic clk,
  input logic enable,
  input logic valid,
  input logic ready,
  input logic [WIDTH-1:0] data,
  output int errors
);

  logic waiting;
  logic [WIDTH-1:0] held_data;

  initial errors = 0;

  // a word offered and not taken must stay, unchanged, until taken
  always @(posedge clk or negedge enable) begin
    if (!enable) begin
      waiting <= 1'b0;
    end else begin
      if (waiting && valid !== 1'b1) begin
        errors <= errors + 1;
        $display("CHECK FAIL %0.3f ns: %s valid fell before its word was accepted", $realtime, NAME);
      end
      if (waiting && valid === 1'b1 && data !== held_data) begin
        errors <= errors + 1;
        $display("CHECK FAIL %0.3f ns: %s word changed while waiting (%h, then %h)", $realtime, NAME, held_data, data);
      end
      if (valid !== 1'b0 && valid !== 1'b1) begin
        errors <= errors + 1;
        $display("CHECK FAIL %0.3f ns: %s valid is unknown", $realtime, NAME);
      end
      waiting <= valid === 1'b1 && ready !== 1'b1;
      held_data <= data;
    end
  end

endmodule
