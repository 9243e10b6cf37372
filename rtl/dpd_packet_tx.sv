module dpd_packet_tx (
  input  logic        clk,
  input  logic        rst_n,

  // response descriptor
  input  logic        response_write,
  input  logic [3:0]  response_opcode,
  input  logic [3:0]  response_tag,
  input  logic [7:0]  response_status,
  input  logic [4:0]  response_address,
  input  logic [5:0]  response_count,
  output logic        response_busy,
  output logic        response_has_data,

  // events
  input  logic        event_done,
  input  logic        event_aborted,
  input  logic [10:0] event_status,

  // register read for response data
  output logic [4:0]  read_address,
  input  logic [31:0] read_data,

  // words to the output skid buffer
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [31:0] tx_data,
  output logic        tx_last
);

  localparam logic [7:0] MARKER = 8'hA5;
  localparam logic [3:0] OPCODE_EVENT = 4'hE;
  localparam logic [7:0] EVENT_RUN_DONE = 8'h01;
  localparam logic [7:0] EVENT_RUN_ABORTED = 8'h02;

  typedef enum logic [1:0] {
    SEND_RESPONSE,
    SEND_DONE,
    SEND_ABORTED
  } send_kind_t;

  logic       desc_valid;
  logic [3:0] desc_opcode;
  logic [3:0] desc_tag;
  logic [7:0] desc_status;
  logic [4:0] desc_address;
  logic [5:0] desc_count;

  logic        done_pending;
  logic        aborted_pending;
  logic [10:0] done_status;
  logic [10:0] aborted_status;

  logic       in_body;
  send_kind_t kind;
  logic [4:0] index;

  send_kind_t next_kind;
  logic       accept;
  logic       body_last;
  logic       packet_end;

  assign response_busy = desc_valid;
  assign response_has_data = desc_valid & (desc_count != 6'd0);

  // a pending event goes ahead of a pending response when the next header is taken
  always_comb begin
    if (done_pending) begin
      next_kind = SEND_DONE;
    end else if (aborted_pending) begin
      next_kind = SEND_ABORTED;
    end else begin
      next_kind = SEND_RESPONSE;
    end
  end

  assign accept = tx_valid & tx_ready;
  assign body_last = (kind != SEND_RESPONSE) | ({1'b0, index} == desc_count - 6'd1);
  assign read_address = desc_address + index;

  always_comb begin
    if (in_body) begin
      tx_valid = 1'b1;
      tx_last = body_last;
      case (kind)
        SEND_DONE: tx_data = {21'd0, done_status};
        SEND_ABORTED: tx_data = {21'd0, aborted_status};
        default: tx_data = read_data;
      endcase
    end else begin
      tx_valid = done_pending | aborted_pending | desc_valid;
      case (next_kind)
        SEND_DONE: begin
          tx_data = {MARKER, OPCODE_EVENT, 4'd0, EVENT_RUN_DONE, 8'd1};
          tx_last = 1'b0;
        end
        SEND_ABORTED: begin
          tx_data = {MARKER, OPCODE_EVENT, 4'd0, EVENT_RUN_ABORTED, 8'd1};
          tx_last = 1'b0;
        end
        default: begin
          tx_data = {MARKER, desc_opcode, desc_tag, desc_status, 2'd0, desc_count};
          tx_last = (desc_count == 6'd0);
        end
      endcase
    end
  end

  assign packet_end = accept & tx_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_body <= 1'b0;
      kind <= SEND_RESPONSE;
      index <= '0;
    end else if (accept) begin
      if (!in_body) begin
        in_body <= ~tx_last;
        kind <= next_kind;
        index <= '0;
      end else begin
        in_body <= ~tx_last;
        index <= index + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_opcode <= '0;
      desc_tag <= '0;
      desc_status <= '0;
      desc_address <= '0;
      desc_count <= '0;
    end else if (response_write) begin
      desc_valid <= 1'b1;
      desc_opcode <= response_opcode;
      desc_tag <= response_tag;
      desc_status <= response_status;
      desc_address <= response_address;
      desc_count <= response_count;
    end else if (packet_end & (in_body ? (kind == SEND_RESPONSE) : (next_kind == SEND_RESPONSE))) begin
      desc_valid <= 1'b0;
    end
  end

  // one pending event of each code, a repeat replaces its data word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      done_status <= '0;
    end else if (event_done) begin
      done_pending <= 1'b1;
      done_status <= event_status;
    end else if (packet_end & in_body & (kind == SEND_DONE)) begin
      done_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted_pending <= 1'b0;
      aborted_status <= '0;
    end else if (event_aborted) begin
      aborted_pending <= 1'b1;
      aborted_status <= event_status;
    end else if (packet_end & in_body & (kind == SEND_ABORTED)) begin
      aborted_pending <= 1'b0;
    end
  end

endmodule
