`timescale 1ns/1ps

module reset_x_tb;

  localparam real ADAPT_PERIOD = 7.692;
  localparam real SAMPLE_PERIOD = 8.138;
  localparam real RESET_LENGTH = 4.0 * SAMPLE_PERIOD;
  localparam int SETTLE_CYCLES = 400;

  logic adapt_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic adapt_rst_n;
  logic sample_rst_n;
  logic [31:0] tx_tdata;
  logic tx_tvalid;
  logic [31:0] fb_tdata;
  logic fb_tvalid;

  wire pkt_in_tready;
  wire [31:0] pkt_out_tdata;
  wire pkt_out_tvalid;
  wire pkt_out_tlast;
  wire [63:0] coef_data;
  wire coef_valid;
  wire [7:0] scan_out;

  santorini_dpd dut (
    .adapt_clk      (adapt_clk),
    .adapt_rst_n    (adapt_rst_n),
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .tx_tdata       (tx_tdata),
    .tx_tvalid      (tx_tvalid),
    .fb_tdata       (fb_tdata),
    .fb_tvalid      (fb_tvalid),
    .pkt_in_tdata   (32'h0),
    .pkt_in_tvalid  (1'b0),
    .pkt_in_tlast   (1'b0),
    .pkt_in_tready  (pkt_in_tready),
    .pkt_out_tdata  (pkt_out_tdata),
    .pkt_out_tvalid (pkt_out_tvalid),
    .pkt_out_tlast  (pkt_out_tlast),
    .pkt_out_tready (1'b1),
    .coef_data      (coef_data),
    .coef_valid     (coef_valid),
    .coef_ready     (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  // the sample clock runs off the adapter clock's grid, so the releases fall at changing phases
  always #(ADAPT_PERIOD / 2.0) adapt_clk = ~adapt_clk;
  initial begin
    #(0.37 * SAMPLE_PERIOD);
    forever #(SAMPLE_PERIOD / 2.0) sample_clk = ~sample_clk;
  end

  // sample streams keep running through every reset
  int unsigned noise = 32'h1234_5678;
  always @(posedge sample_clk) begin
    noise = noise * 1664525 + 1013904223;
    tx_tdata <= noise;
    fb_tdata <= ~noise;
    tx_tvalid <= 1'b1;
    fb_tvalid <= noise[31];
  end

  int failures;
  bit in_reset;
  string phase;

  function automatic bit known(logic [7:0] value);
    return !$isunknown(value);
  endfunction

  // every adapter cycle: no control output unknown, and the handshakes low in an adapter reset
  always @(negedge adapt_clk) begin
    if (phase != "") begin
      if (!known({pkt_in_tready, pkt_out_tvalid, pkt_out_tlast, coef_valid}) || !known(scan_out)) begin
        if (failures < 8)
          $display("reset x: %s at %0.3f ns: pkt_in_tready %b pkt_out_tvalid %b pkt_out_tlast %b coef_valid %b scan_out %b",
                   phase, $realtime, pkt_in_tready, pkt_out_tvalid, pkt_out_tlast, coef_valid, scan_out);
        failures++;
      end else if (in_reset && {pkt_in_tready, pkt_out_tvalid, coef_valid} != 3'b000) begin
        if (failures < 8)
          $display("reset x: %s at %0.3f ns: a handshake output is high in reset", phase, $realtime);
        failures++;
      end
    end
  end

  task automatic pulse(bit adapt, bit sample, string label);
    @(posedge adapt_clk);
    #1.3;
    if (adapt) adapt_rst_n = 1'b0;
    if (sample) sample_rst_n = 1'b0;
    // the first check waits one cycle for the asynchronous clear to reach the outputs
    @(negedge adapt_clk);
    in_reset = adapt;
    phase = {label, ", in reset"};
    #(RESET_LENGTH - (ADAPT_PERIOD / 2.0 - 1.3));
    adapt_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    in_reset = 1'b0;
    phase = {label, ", after release"};
    repeat (SETTLE_CYCLES) @(posedge adapt_clk);
    $display("reset x: %s, %0d cycles after release", label, SETTLE_CYCLES);
  endtask

  initial begin
    string resets;
    if (!$value$plusargs("resets=%s", resets)) resets = "both";
    failures = 0;
    in_reset = 1'b0;
    phase = "";
    adapt_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    tx_tvalid = 1'b0;
    fb_tvalid = 1'b0;
    tx_tdata = '0;
    fb_tdata = '0;

    case (resets)
      "both": pulse(1'b1, 1'b1, "both resets from X");
      "adapt": pulse(1'b1, 1'b0, "adapter reset alone from X");
      // the sample reset keeps the adapter registers, so the block first leaves X by an adapter reset
      "sample": begin
        pulse(1'b1, 1'b0, "adapter reset alone from X");
        pulse(1'b0, 1'b1, "sample reset alone");
      end
      default: $fatal(1, "reset x: unknown +resets=%s", resets);
    endcase

    if (failures == 0)
      $display("reset x: %s: no control output unknown", resets);
    else
      $error("reset x: %s: %0d cycles with a control output unknown or high in reset", resets, failures);
    $finish;
  end

endmodule
