`timescale 1ns/1ps

module santorini_dpd_tb;

  import santorini_dpd_tb_pkg::*;

  santorini_dpd_tb_if bus ();

  santorini_dpd dut (
    .tx_tdata(bus.tx_tdata),
    .tx_tvalid(bus.tx_tvalid),
    .fb_tdata(bus.fb_tdata),
    .fb_tvalid(bus.fb_tvalid),
    .pkt_in_tdata(bus.pkt_in_tdata),
    .pkt_in_tvalid(bus.pkt_in_tvalid),
    .pkt_in_tlast(bus.pkt_in_tlast),
    .pkt_in_tready(bus.pkt_in_tready),
    .pkt_out_tdata(bus.pkt_out_tdata),
    .pkt_out_tvalid(bus.pkt_out_tvalid),
    .pkt_out_tlast(bus.pkt_out_tlast),
    .pkt_out_tready(bus.pkt_out_tready),
    .coef_data(bus.coef_data),
    .coef_valid(bus.coef_valid),
    .coef_ready(bus.coef_ready),
    .adapt_clk(bus.adapt_clk),
    .adapt_rst_n(bus.adapt_rst_n),
    .sample_clk(bus.sample_clk),
    .sample_rst_n(bus.sample_rst_n),
    .scan_en(bus.scan_en),
    .test_mode(bus.test_mode),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  // handshake rules
  wire handshake_enable = bus.armed === 1'b1 && bus.adapt_rst_n === 1'b1;

  santorini_dpd_tb_handshake #(.WIDTH(33), .NAME("pkt_in")) u_pkt_in_rule (
    .clk(bus.adapt_clk),
    .enable(handshake_enable),
    .valid(bus.pkt_in_tvalid),
    .ready(bus.pkt_in_tready),
    .data({bus.pkt_in_tlast, bus.pkt_in_tdata}),
    .errors(bus.pkt_in_errors)
  );

  santorini_dpd_tb_handshake #(.WIDTH(33), .NAME("pkt_out")) u_pkt_out_rule (
    .clk(bus.adapt_clk),
    .enable(handshake_enable),
    .valid(bus.pkt_out_tvalid),
    .ready(bus.pkt_out_tready),
    .data({bus.pkt_out_tlast, bus.pkt_out_tdata}),
    .errors(bus.pkt_out_errors)
  );

  santorini_dpd_tb_handshake #(.WIDTH(64), .NAME("coef")) u_coef_rule (
    .clk(bus.adapt_clk),
    .enable(handshake_enable),
    .valid(bus.coef_valid),
    .ready(bus.coef_ready),
    .data(bus.coef_data),
    .errors(bus.coef_errors)
  );

  bench testbench;

  // clocks start 1 ps in, once the bench has set their periods
  initial begin
    bus.adapt_clk = 1'b0;
    #0.001;
    forever begin
      #(bus.adapt_half);
      bus.adapt_clk = bus.adapt_clock_on ? ~bus.adapt_clk : 1'b0;
    end
  end

  initial begin
    bus.sample_clk = 1'b0;
    #0.001;
    #(bus.sample_phase);
    forever begin
      #(bus.sample_half);
      bus.sample_clk = bus.sample_clock_on ? ~bus.sample_clk : 1'b0;
    end
  end

  always @(posedge bus.adapt_clk) begin
    testbench.adapt_edge();
    bus.pkt_out_tready <= testbench.out_ready_next;
    bus.coef_ready <= testbench.coef_ready_next;
  end

  initial begin
    testbench = new(bus);
    testbench.run();
  end

endmodule
