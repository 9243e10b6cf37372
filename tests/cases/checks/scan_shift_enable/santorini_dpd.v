module santorini_dpd (
  input adapt_clk, adapt_rst_n, sample_clk, sample_rst_n,
  input [31:0] tx_tdata, input tx_tvalid, input [31:0] fb_tdata, input fb_tvalid,
  input [31:0] pkt_in_tdata, input pkt_in_tvalid, input pkt_in_tlast, output pkt_in_tready,
  output [31:0] pkt_out_tdata, output pkt_out_tvalid, output pkt_out_tlast, input pkt_out_tready,
  output [63:0] coef_data, output coef_valid, input coef_ready,
  input scan_en, input test_mode, input [7:0] scan_in, output [7:0] scan_out
);

  wire low, high, gated_clk;

  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_tiehi u_high (.L_HI(high));

  assign pkt_in_tready = low;
  assign pkt_out_tdata = {32{low}};
  assign pkt_out_tvalid = low;
  assign pkt_out_tlast = low;
  assign coef_data = {64{low}};
  assign coef_valid = low;

  sg13g2_slgcp_1 u_gate (.GATE(low), .SCE(scan_en), .CLK(adapt_clk), .GCLK(gated_clk));

  wire [3:0] chain0;
  sg13g2_sdfrbpq_1 u_c0_s0 (.CLK(sample_clk), .D(low), .RESET_B(high), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0[0]));
  sg13g2_sdfrbpq_1 u_c0_s1 (.CLK(sample_clk), .D(low), .RESET_B(high), .SCD(chain0[0]), .SCE(scan_en), .Q(chain0[1]));
  wire lockup_q;
  sg13g2_dllrq_1 u_lockup (.D(chain0[1]), .GATE_N(sample_clk), .RESET_B(high), .Q(lockup_q));
  sg13g2_sdfrbpq_1 u_c0_a0 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(lockup_q), .SCE(scan_en), .Q(chain0[2]));
  sg13g2_sdfrbpq_1 u_c0_a1 (.CLK(gated_clk), .D(low), .RESET_B(high), .SCD(chain0[2]), .SCE(scan_en), .Q(scan_out[0]));

  wire [3:0] chain1;
  sg13g2_sdfrbpq_1 u_c1_0 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1[0]));
  sg13g2_sdfrbpq_1 u_c1_1 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(chain1[0]), .SCE(scan_en), .Q(chain1[1]));
  sg13g2_sdfrbpq_1 u_c1_2 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(chain1[1]), .SCE(scan_en), .Q(scan_out[1]));

  wire [3:0] chain2;
  sg13g2_sdfrbpq_1 u_c2_0 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2[0]));
  sg13g2_sdfrbpq_1 u_c2_1 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(chain2[0]), .SCE(scan_en), .Q(chain2[1]));
  sg13g2_sdfrbpq_1 u_c2_2 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(chain2[1]), .SCE(scan_en), .Q(scan_out[2]));

  wire [3:0] chain3;
  sg13g2_sdfrbpq_1 u_c3_0 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3[0]));
  sg13g2_sdfrbpq_1 u_c3_1 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(chain3[0]), .SCE(scan_en), .Q(chain3[1]));
  sg13g2_sdfrbpq_1 u_c3_2 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(chain3[1]), .SCE(scan_en), .Q(scan_out[3]));

  wire [3:0] chain4;
  sg13g2_sdfrbpq_1 u_c4_0 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4[0]));
  sg13g2_sdfrbpq_1 u_c4_1 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(chain4[0]), .SCE(scan_en), .Q(chain4[1]));
  sg13g2_sdfrbpq_1 u_c4_2 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(chain4[1]), .SCE(scan_en), .Q(scan_out[4]));

  wire [3:0] chain5;
  sg13g2_sdfrbpq_1 u_c5_0 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5[0]));
  sg13g2_sdfrbpq_1 u_c5_1 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(chain5[0]), .SCE(low), .Q(chain5[1]));
  sg13g2_sdfrbpq_1 u_c5_2 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(chain5[1]), .SCE(scan_en), .Q(scan_out[5]));

  wire [3:0] chain6;
  sg13g2_sdfrbpq_1 u_c6_0 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6[0]));
  sg13g2_sdfrbpq_1 u_c6_1 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(chain6[0]), .SCE(scan_en), .Q(chain6[1]));
  sg13g2_sdfrbpq_1 u_c6_2 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(chain6[1]), .SCE(scan_en), .Q(scan_out[6]));

  wire [3:0] chain7;
  sg13g2_sdfrbpq_1 u_c7_0 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7[0]));
  sg13g2_sdfrbpq_1 u_c7_1 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(chain7[0]), .SCE(scan_en), .Q(chain7[1]));
  sg13g2_sdfrbpq_1 u_c7_2 (.CLK(adapt_clk), .D(low), .RESET_B(high), .SCD(chain7[1]), .SCE(scan_en), .Q(scan_out[7]));

endmodule
