`timescale 1ns/1ps

interface santorini_dpd_tb_if;

  // signals written only from class code are public, or Verilator folds them to constants

  logic adapt_clk;
  logic adapt_rst_n /* verilator public_flat_rw */;
  logic sample_clk;
  logic sample_rst_n /* verilator public_flat_rw */;
  logic [31:0] tx_tdata /* verilator public_flat_rw */;
  logic tx_tvalid /* verilator public_flat_rw */;
  logic [31:0] fb_tdata /* verilator public_flat_rw */;
  logic fb_tvalid /* verilator public_flat_rw */;
  logic [31:0] pkt_in_tdata /* verilator public_flat_rw */;
  logic pkt_in_tvalid /* verilator public_flat_rw */;
  logic pkt_in_tlast /* verilator public_flat_rw */;
  logic pkt_in_tready;
  logic [31:0] pkt_out_tdata;
  logic pkt_out_tvalid;
  logic pkt_out_tlast;
  logic pkt_out_tready;
  logic [63:0] coef_data;
  logic coef_valid;
  logic coef_ready;
  logic scan_en /* verilator public_flat_rw */;
  logic test_mode /* verilator public_flat_rw */;
  logic [7:0] scan_in /* verilator public_flat_rw */;
  logic [7:0] scan_out;

  // clock control
  bit adapt_clock_on /* verilator public_flat_rw */;
  bit sample_clock_on /* verilator public_flat_rw */;
  real adapt_half /* verilator public_flat_rw */;
  real sample_half /* verilator public_flat_rw */;
  real sample_phase /* verilator public_flat_rw */;

  // handshake rules
  logic armed /* verilator public_flat_rw */;
  int pkt_in_errors;
  int pkt_out_errors;
  int coef_errors;

endinterface
