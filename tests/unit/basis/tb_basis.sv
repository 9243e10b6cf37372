`timescale 1ps / 1ps

module tb_basis;

  localparam int SAMPLES = 4096;
  localparam int HALF = 3846;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic [15:0]  cfg_order_shift = '0;
  logic         block_start = 1'b0;
  logic [2:0]   block_index = '0;
  logic         block_done;
  logic         y_request;
  logic [11:0]  y_first;
  logic [9:0]   y_count;
  logic         y_valid = 1'b0;
  logic         y_ready;
  logic [31:0]  y_data = '0;
  logic         shift_clear = 1'b0;
  logic         shift_valid = 1'b0;
  logic [11:0]  shift_index = '0;
  logic         shift_done;
  logic [639:0] regressor;

  int failures = 0;
  int checks = 0;

  always #HALF clk = ~clk;

  dpd_basis dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .cfg_order_shift(cfg_order_shift),
    .block_start    (block_start),
    .block_index    (block_index),
    .block_done     (block_done),
    .y_request      (y_request),
    .y_first        (y_first),
    .y_count        (y_count),
    .y_valid        (y_valid),
    .y_ready        (y_ready),
    .y_data         (y_data),
    .shift_clear    (shift_clear),
    .shift_valid    (shift_valid),
    .shift_index    (shift_index),
    .shift_done     (shift_done),
    .regressor      (regressor)
  );

  string        vectors;
  logic [31:0]  samples [SAMPLES];
  logic [639:0] expected [SAMPLES];

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s", what);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // no unknown output once out of reset
  bit reset_done = 1'b0;

  always @(negedge clk) begin
    if (reset_done && rst_n === 1'b1 && $isunknown({block_done, y_request, y_first, y_count, y_ready, shift_done, regressor})) begin
      failures++;
      $error("unknown output");
    end
  end

  // aligned sample source with gaps, one request at a time
  int source_gap_percent = 30;

  initial begin
    forever begin
      int first;
      int count;
      int sent;
      bit pending;
      @(negedge clk);
      if (reset_done && y_request === 1'b1) begin
        first = int'(y_first);
        count = (y_count == 10'd0) ? 512 : int'(y_count);
        sent = 0;
        pending = 1'b0;
        while (sent < count) begin
          if (!pending)
            pending = $urandom_range(99) >= source_gap_percent;
          y_valid = pending;
          y_data = pending ? samples[first + sent] : $urandom;
          if (pending && y_ready === 1'b1) begin
            sent++;
            pending = 1'b0;
          end
          @(negedge clk);
        end
        y_valid = 1'b0;
      end
    end
  end

  // one block of terms
  task automatic run_block(input int block);
    int waited = 0;
    block_index = 3'(block);
    block_start = 1'b1;
    @(negedge clk);
    block_start = 1'b0;
    @(negedge clk);
    check(y_first === 12'(512 * block) && y_count === 10'd0, $sformatf("block %0d request", block));
    while (block_done !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 4000)
        $fatal(1, "block_done missing");
    end
    $display("block %0d: %0d cycles from start to done", block, waited + 2);
  endtask

  // shifts of one pass with random spacing
  task automatic run_shifts(input int first, input int count);
    shift_clear = 1'b1;
    @(negedge clk);
    shift_clear = 1'b0;
    check(regressor === '0, "regressor after a clear");
    for (int n = first; n < first + count; n++) begin
      int waited = 0;
      logic [639:0] previous;
      if ((n % 512) == 0)
        run_block(n / 512);
      previous = regressor;
      shift_valid = 1'b1;
      shift_index = 12'(n);
      @(negedge clk);
      shift_valid = 1'b0;
      while (shift_done !== 1'b1) begin
        check(regressor === previous, "regressor changed before shift_done");
        @(negedge clk);
        waited++;
        if (waited > 10)
          $fatal(1, "shift_done missing");
      end
      check(waited == 3, $sformatf("shift latency %0d", waited + 1));
      check(regressor === expected[n - first], $sformatf("regressor after sample %0d", n));
      cycles($urandom_range(2));
    end
  endtask

  initial begin
    int file;
    int number;
    int order_shift;
    int first;
    int count;

    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/capture/basis";
    $readmemh({vectors, "/y.hex"}, samples);

    $assertoff(0, dut);
    cycles(2);
    rst_n = 1'b0;
    cycles(3);
    rst_n = 1'b1;
    $asserton(0, dut);
    reset_done = 1'b1;
    cycles(2);
    check(regressor === '0 && block_done === 1'b0 && shift_done === 1'b0 && y_request === 1'b0,
          "outputs after reset");

    file = $fopen({vectors, "/passes.txt"}, "r");
    if (file == 0)
      $fatal(1, "no pass file in %s", vectors);
    while ($fscanf(file, "%d %d %d %d", number, order_shift, first, count) == 4) begin
      cfg_order_shift = 16'(order_shift);
      $readmemh($sformatf("%s/regressor_%0d.hex", vectors, number), expected, 0, count - 1);
      source_gap_percent = number == 0 ? 0 : 30;
      run_shifts(first, count);
    end
    $fclose(file);

    // reset between shifts clears the regressor
    rst_n = 1'b0;
    cycles(1);
    check(regressor === '0, "regressor in reset");
    rst_n = 1'b1;
    cycles(2);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "basis testbench failed");
    $finish;
  end

endmodule
