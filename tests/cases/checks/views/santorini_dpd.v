module santorini_dpd (adapt_clk,
    coef_valid,
    scan_en,
    tx_tdata);
 input adapt_clk;
 output coef_valid;
 input scan_en;
 input [1:0] tx_tdata;

 sg13g2_buf_1 output1 (.A(adapt_clk),
    .X(coef_valid));
endmodule
