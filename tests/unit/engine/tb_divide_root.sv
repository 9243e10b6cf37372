module tb_divide_root;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] value = '0;
  logic [15:0] divisor = 16'd4096;
  logic        root_valid;
  logic [15:0] root;
  logic [31:0] root_tag;
  logic        quotient_valid;
  logic [17:0] quotient;
  logic [15:0] quotient_divisor;
  logic [15:0] quotient_tag;
  int          errors = 0;
  int          checked = 0;

  always #5 clk = ~clk;

  dpd_isqrt #(.TAG_WIDTH(32)) u_root (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_value(value), .in_tag(value),
    .out_valid(root_valid), .out_root(root), .out_tag(root_tag));

  dpd_reciprocal #(.TAG_WIDTH(16)) u_divide (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_divisor(divisor), .in_tag(divisor),
    .out_valid(quotient_valid), .out_quotient(quotient), .out_divisor(quotient_divisor), .out_tag(quotient_tag));

  always @(posedge clk) begin
    if (root_valid) begin
      longint r;
      r = root;
      checked++;
      if (!(r * r <= longint'(root_tag) && (r + 1) * (r + 1) > longint'(root_tag))) begin
        errors++;
        $display("root of %0d gave %0d", root_tag, root);
      end
    end
    if (quotient_valid) begin
      longint q;
      q = quotient;
      if (quotient_divisor != quotient_tag || !(q * quotient_tag <= (64'd1 << 29) && (q + 1) * quotient_tag > (64'd1 << 29))) begin
        errors++;
        $display("2^29 / %0d gave %0d", quotient_tag, quotient);
      end
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < 70000; n++) begin
      @(negedge clk);
      in_valid = 1'b1;
      case (n % 4)
        0: value = $urandom;
        1: value = 32'hffff_ffff - n;
        2: value = (n * n) + (n % 3) - 1;
        default: value = $urandom >> (n % 32);
      endcase
      divisor = (n < 61440) ? 16'(4096 + n) : 16'($urandom | 16'h1000);
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (20) @(posedge clk);
    $display("%0d checked, %0d errors", checked, errors);
    if (errors != 0 || checked != 70000) $fatal(1, "divide and root check failed");
    $finish;
  end

endmodule
