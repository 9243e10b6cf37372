`timescale 1ns / 1ps

module tb_top_smoke;

  localparam real ADAPT_PERIOD = 7.692;
  localparam real SAMPLE_PERIOD = 8.138;

  logic        adapt_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        adapt_rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic [31:0] tx_tdata = '0;
  logic        tx_tvalid = 1'b0;
  logic [31:0] fb_tdata = '0;
  logic        fb_tvalid = 1'b0;
  logic [31:0] pkt_in_tdata = '0;
  logic        pkt_in_tvalid = 1'b0;
  logic        pkt_in_tlast = 1'b0;
  logic        pkt_in_tready;
  logic [31:0] pkt_out_tdata;
  logic        pkt_out_tvalid;
  logic        pkt_out_tlast;
  logic        pkt_out_tready = 1'b1;
  logic [63:0] coef_data;
  logic        coef_valid;
  logic        coef_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int errors = 0;

  always #(ADAPT_PERIOD / 2.0) adapt_clk = ~adapt_clk;

  initial begin
    #1.3;
    forever #(SAMPLE_PERIOD / 2.0) sample_clk = ~sample_clk;
  end

  santorini_dpd #(
    .LANES (4)
  ) dut (.*);

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  logic [31:0] received[$];

  always @(posedge adapt_clk) begin
    if (pkt_out_tvalid & pkt_out_tready) begin
      received.push_back(pkt_out_tdata);
    end
  end

  task automatic send(input logic [31:0] words[$]);
    int index;
    index = 0;
    while (index < words.size()) begin
      @(negedge adapt_clk);
      pkt_in_tvalid = 1'b1;
      pkt_in_tdata = words[index];
      pkt_in_tlast = (index == words.size() - 1);
      @(posedge adapt_clk);
      if (pkt_in_tready) begin
        index++;
      end
    end
    @(negedge adapt_clk);
    pkt_in_tvalid = 1'b0;
    pkt_in_tlast = 1'b0;
  endtask

  task automatic expect_words(input logic [31:0] words[$]);
    int timeout;
    timeout = 0;
    while (received.size() < words.size() & timeout < 200) begin
      @(posedge adapt_clk);
      timeout++;
    end
    if (received.size() != words.size()) begin
      fail($sformatf("%0d words received, expected %0d", received.size(), words.size()));
    end
    foreach (words[i]) begin
      if (i < received.size() & received[i] !== words[i]) begin
        fail($sformatf("word %0d is %08h, expected %08h", i, received[i], words[i]));
      end
    end
    received.delete();
  endtask

  int coef_beats = 0;

  always @(posedge adapt_clk) begin
    if (coef_valid & coef_ready) begin
      coef_beats++;
    end
  end

  // samples run continuously, with feedback a delayed copy of transmit
  logic [31:0] sample_history[0:63];
  int          sample_count = 0;

  always @(posedge sample_clk) begin
    logic [31:0] sample;
    sample = {16'($urandom_range(0, 8000) - 4000), 16'($urandom_range(0, 8000) - 4000)};
    for (int i = 63; i > 0; i--) begin
      sample_history[i] <= sample_history[i - 1];
    end
    sample_history[0] <= sample;
    tx_tdata <= sample;
    fb_tdata <= sample_history[12];
    tx_tvalid <= sample_rst_n;
    fb_tvalid <= sample_rst_n;
  end

  task automatic wait_run_done();
    int timeout;
    timeout = 0;
    while (received.size() < 2 & timeout < 40000) begin
      @(posedge adapt_clk);
      timeout++;
    end
    if (received.size() != 2 | received[0] !== 32'hA5E0_0101 | received[1][0] !== 1'b0 | received[1][4] !== 1'b1) begin
      fail($sformatf("no RUN_DONE event: %p after %0d cycles", received, timeout));
    end
    received.delete();
  endtask

  task automatic check_known();
    if ($isunknown({pkt_in_tready, pkt_out_tvalid, coef_valid, scan_out})) begin
      fail("control output unknown after reset");
    end
  endtask

  initial begin
    int edges;
    repeat (6) @(posedge sample_clk);
    if (pkt_in_tready !== 1'b0 | pkt_out_tvalid !== 1'b0 | coef_valid !== 1'b0) begin
      fail("port active in reset");
    end

    // first word offered at the release
    @(negedge adapt_clk);
    #1.0;
    adapt_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    pkt_in_tvalid = 1'b1;
    pkt_in_tdata = 32'hA521_1F01;
    pkt_in_tlast = 1'b1;
    edges = 0;
    while (1) begin
      @(posedge adapt_clk);
      edges++;
      if (pkt_in_tready | edges > 10) begin
        break;
      end
    end
    if (edges != 4) begin
      fail($sformatf("first word taken at edge %0d after the release, expected 4", edges));
    end
    @(negedge adapt_clk);
    pkt_in_tvalid = 1'b0;
    pkt_in_tlast = 1'b0;
    check_known();
    expect_words({32'hA5A1_0001, 32'h5344_5031});

    // write and read back
    send({32'hA513_0502, 32'h0000_1234, 32'h0003_ABCD});
    expect_words({32'hA593_0000});
    send({32'hA524_0502});
    expect_words({32'hA5A4_0002, 32'h0000_1234, 32'h0003_ABCD});

    // status after reset: idle, no factor, capture ready once the sample side is idle
    repeat (40) @(posedge adapt_clk);
    send({32'hA525_0101});
    expect_words({32'hA5A5_0001, 32'h0000_0020});
    check_known();

    // one short fresh run through every unit
    send({32'hA516_0701, 32'd8});
    expect_words({32'hA596_0000});
    send({32'hA517_0001, 32'h1});
    expect_words({32'hA597_0000});
    wait_run_done();
    send({32'hA528_1009});
    if (received.size() == 0) begin
      repeat (40) @(posedge adapt_clk);
    end
    if (received.size() < 10 | received[0] !== 32'hA5A8_0009 | received[1] !== 32'd13 | received[5] !== 32'd8
        | received[7] !== 32'd1) begin
      fail($sformatf("results after the run %p", received));
    end
    received.delete();
    if (coef_beats != 20) begin
      fail($sformatf("%0d coefficient beats, expected 20", coef_beats));
    end
    check_known();

    if (errors == 0) begin
      $display("PASS tb_top_smoke");
    end else begin
      $error("FAIL tb_top_smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "timeout");
  end

endmodule
