module dpd_async_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             write_clk,
  input  logic             write_sync_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_empty,
  input  logic             read_clk,
  input  logic             read_sync_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  output logic             read_take,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [3:0]       write_binary;
  logic [3:0]       write_gray;
  logic [3:0]       write_binary_next;
  logic [3:0]       read_gray_synced;
  logic [3:0]       read_binary;
  logic [3:0]       read_gray;
  logic [3:0]       read_binary_next;
  logic [3:0]       write_gray_synced;

  // write side
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int i = 0; i < DEPTH; i++)
        memory[i] <= '0;
    end else if (write_enable) begin
      memory[write_binary[2:0]] <= write_data;
    end
  end

  dpd_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk  (write_sync_clk),
    .rst_n(write_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  assign write_empty = write_gray == read_gray_synced;

  assert property (@(posedge write_clk) disable iff (write_rst_n !== 1'b1)
                   write_enable |-> write_gray != {~read_gray_synced[3:2], read_gray_synced[1:0]});

  // read side
  dpd_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk  (read_sync_clk),
    .rst_n(read_rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  assign read_take = (read_gray != write_gray_synced) & ~read_clear;
  assign read_binary_next = read_binary + 4'd1;

  // a word is taken only once the synchronized pointer shows it written, so its
  // data lines have been stable for at least two read clock cycles
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_data <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_take) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      read_data <= memory[read_binary[2:0]];
    end
  end

endmodule
