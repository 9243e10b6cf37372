module dpd_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        start,
  input  logic        capturing,
  output logic        complete,
  output logic        dropped,
  output logic        word_valid,
  output logic [63:0] word_data
);

  logic [31:0] pin_data;
  logic        pin_valid;
  logic [31:0] low_sample;
  logic [12:0] sample_count;
  logic        take;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
      pin_valid <= 1'b0;
    end else begin
      pin_data <= tdata;
      pin_valid <= tvalid;
    end
  end

  assign complete = sample_count[12];
  assign take = capturing & ~complete & pin_valid;

  // sample count, drop flag and word packing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      dropped <= 1'b0;
      low_sample <= '0;
    end else if (start) begin
      sample_count <= '0;
      dropped <= 1'b0;
    end else begin
      if (take)
        sample_count <= sample_count + 13'd1;
      // idle cycles ahead of the first sample are no drop
      if (capturing & ~complete & ~pin_valid & (sample_count != 13'd0))
        dropped <= 1'b1;
      if (take & ~sample_count[0])
        low_sample <= pin_data;
    end
  end

  assign word_valid = take & sample_count[0];
  assign word_data = {pin_data, low_sample};

endmodule
