module dpd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_first;
  logic stage_last;

  // the fault: the synchronizer has lost its asynchronous clear
  always_ff @(posedge clk) begin
    stage_first <= 1'b1;
    stage_last <= stage_first;
  end

  assign rst_n_out = test_mode ? rst_n : stage_last;

endmodule
