`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  logic clock;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  santorini_dpd dut (
    .adapt_clk      (clock),
    .adapt_rst_n    (1'b1),
    .sample_clk     (clock),
    .sample_rst_n   (1'b1),
    .tx_tdata       (32'h0),
    .tx_tvalid      (1'b0),
    .fb_tdata       (32'h0),
    .fb_tvalid      (1'b0),
    .pkt_in_tdata   (32'h0),
    .pkt_in_tvalid  (1'b0),
    .pkt_in_tlast   (1'b0),
    .pkt_in_tready  (),
    .pkt_out_tdata  (),
    .pkt_out_tvalid (),
    .pkt_out_tlast  (),
    .pkt_out_tready (1'b0),
    .coef_data      (),
    .coef_valid     (),
    .coef_ready     (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];
  logic [31:0] lfsr [CHAINS];

  // chain lengths as the database gives them
  task automatic read_chains(string path);
    int file;
    int chain;
    int cells;
    int lockups;
    int inversions;
    string start;
    string stop;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan shift: cannot open %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "chain %d start %s end %s length %d lockups %d inversions %d\n",
                  chain, start, stop, cells, lockups, inversions) != 6 || chain != line)
        $fatal(1, "scan shift: %s line %0d unreadable", path, line + 1);
      length[chain] = cells;
      invert[chain] = inversions[0];
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int longest;
    int cycles;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan shift: no +chains=FILE");
    read_chains(path);
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'hACE1_0000 ^ (32'(chain + 1) * 32'h9E37_79B9);
    end
    cycles = longest + 256;

    clock = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // outputs settle after the rising edge, so compare and drive at the falling edge
      #(PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (pattern[chain].size() >= length[chain]) begin
          logic expected;
          expected = pattern[chain].pop_front() ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("scan shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        pattern[chain].push_back(lfsr[chain][0]);
      end
      clock = 1'b0;
      #(PERIOD / 2.0);
      clock = 1'b1;
    end
    #(PERIOD / 2.0);

    foreach (length[chain]) begin
      if (errors[chain] == 0 && compared[chain] > 0)
        $display("scan shift: chain %0d length %0d bits %0d ok", chain, length[chain], compared[chain]);
      else
        $error("scan shift: chain %0d length %0d bits %0d errors %0d", chain, length[chain], compared[chain], errors[chain]);
    end
    $finish;
  end

endmodule
