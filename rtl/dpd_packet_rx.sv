module dpd_packet_rx (
  input  logic        clk,
  input  logic        rst_n,

  // request words from the input skid buffer
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  input  logic        rx_last,

  // state seen by the checks
  input  logic        run_active,
  input  logic        capture_ready,
  input  logic        factor_valid,
  input  logic        config_ok,
  input  logic        response_busy,

  // write data as it arrives, committed by mask at the last word
  output logic        stage_write,
  output logic [3:0]  stage_address,
  output logic [21:0] stage_data,
  output logic [9:2]  commit_mask,

  output logic        start,
  output logic        start_fresh,
  output logic        bad_packet,

  // response descriptor
  output logic        response_write,
  output logic [3:0]  response_opcode,
  output logic [3:0]  response_tag,
  output logic [7:0]  response_status,
  output logic [4:0]  response_address,
  output logic [5:0]  response_count
);

  localparam logic [7:0] MARKER = 8'hA5;

  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_READ = 4'h2;
  localparam logic [3:0] OPCODE_WRITE_RESPONSE = 4'h9;
  localparam logic [3:0] OPCODE_READ_RESPONSE = 4'hA;
  localparam logic [3:0] OPCODE_ERROR = 4'hF;

  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_BUSY = 8'h01;
  localparam logic [7:0] STATUS_BAD_FRAME = 8'h02;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h03;
  localparam logic [7:0] STATUS_NOT_READY = 8'h04;
  localparam logic [7:0] STATUS_NO_FACTOR = 8'h05;
  localparam logic [7:0] STATUS_BAD_CONFIG = 8'h06;
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'h07;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_BODY,
    PARSE_CHECK
  } parse_state_t;

  parse_state_t state;

  logic       header_marker;
  logic       header_write;
  logic       header_read;
  logic [3:0] header_tag;
  logic [7:0] header_address;
  logic [7:0] header_count;
  logic [5:0] data_words;
  logic [8:0] word_address;
  logic       ctrl_start;
  logic       ctrl_continue;

  logic       range_writable;
  logic       range_readable;
  logic       range_training;
  logic [9:2] range_mask;

  logic       accept;
  logic       header_accept;
  logic       body_accept;

  // header decode
  logic [7:0] incoming_address;
  logic [7:0] incoming_count;
  logic [8:0] incoming_last;
  logic [9:2] incoming_mask;

  assign rx_ready = (state != PARSE_CHECK);
  assign accept = rx_valid & rx_ready;
  assign header_accept = accept & (state == PARSE_HEADER);
  assign body_accept = accept & (state == PARSE_BODY);

  assign incoming_address = rx_data[15:8];
  assign incoming_count = rx_data[7:0];
  assign incoming_last = {1'b0, incoming_address} + {1'b0, incoming_count} - 9'd1;

  always_comb begin
    for (int i = 2; i <= 9; i++) begin
      incoming_mask[i] = ({1'b0, incoming_address} <= 9'(i)) & (incoming_last >= 9'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PARSE_HEADER;
    end else begin
      case (state)
        PARSE_HEADER: begin
          if (accept) begin
            state <= rx_last ? PARSE_CHECK : PARSE_BODY;
          end
        end
        PARSE_BODY: begin
          if (accept & rx_last) begin
            state <= PARSE_CHECK;
          end
        end
        default: begin
          if (!response_busy) begin
            state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // header fields and address range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_marker <= 1'b0;
      header_write <= 1'b0;
      header_read <= 1'b0;
      header_tag <= '0;
      header_address <= '0;
      header_count <= '0;
      range_writable <= 1'b0;
      range_readable <= 1'b0;
      range_training <= 1'b0;
      range_mask <= '0;
    end else if (header_accept) begin
      header_marker <= (rx_data[31:24] == MARKER);
      header_write <= (rx_data[23:20] == OPCODE_WRITE);
      header_read <= (rx_data[23:20] == OPCODE_READ);
      header_tag <= rx_data[19:16];
      header_address <= incoming_address;
      header_count <= incoming_count;
      range_writable <= ((incoming_address == 8'h00) & (incoming_count == 8'd1))
                        | ((incoming_address >= 8'h02) & (incoming_last <= 9'h009));
      range_readable <= (incoming_last <= 9'h009)
                        | ((incoming_address >= 8'h10) & (incoming_last <= 9'h018))
                        | ((incoming_address == 8'h1F) & (incoming_count == 8'd1));
      range_training <= (incoming_address <= 8'h09) & (incoming_last >= 9'h002);
      range_mask <= incoming_mask;
    end
  end

  // data words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_words <= '0;
      word_address <= '0;
      ctrl_start <= 1'b0;
      ctrl_continue <= 1'b0;
    end else if (header_accept) begin
      data_words <= '0;
      word_address <= {1'b0, incoming_address};
    end else if (body_accept) begin
      if (data_words != 6'h3F) begin
        data_words <= data_words + 6'd1;
      end
      word_address <= word_address + 9'd1;
      if (word_address == 9'h000) begin
        ctrl_start <= rx_data[0];
        ctrl_continue <= rx_data[1];
      end
    end
  end

  assign stage_write = body_accept & header_write & (word_address >= 9'h002) & (word_address <= 9'h009);
  assign stage_address = word_address[3:0];
  assign stage_data = rx_data[21:0];

  // checks at the last word
  logic commit;
  logic count_bad;
  logic length_bad;
  logic start_request;
  logic [7:0] status;
  logic fault_frame;

  assign commit = (state == PARSE_CHECK) & ~response_busy;
  assign count_bad = (header_count == 8'd0) | (header_count > 8'd32);
  assign length_bad = header_write ? (data_words != header_count[5:0]) : (data_words != 6'd0);
  assign start_request = header_write & range_writable & (header_address == 8'h00) & ctrl_start;

  always_comb begin
    fault_frame = 1'b0;
    if (!header_marker) begin
      status = STATUS_BAD_FRAME;
      fault_frame = 1'b1;
    end else if (!(header_write | header_read)) begin
      status = STATUS_BAD_OPCODE;
      fault_frame = 1'b1;
    end else if (count_bad | length_bad) begin
      status = STATUS_BAD_FRAME;
      fault_frame = 1'b1;
    end else if (header_write & run_active & (range_training | ((header_address == 8'h00) & ctrl_start))) begin
      status = STATUS_BUSY;
    end else if (header_write ? ~range_writable : ~range_readable) begin
      status = STATUS_BAD_ADDRESS;
    end else if (start_request & ~capture_ready) begin
      status = STATUS_NOT_READY;
    end else if (start_request & ctrl_continue & ~factor_valid) begin
      status = STATUS_NO_FACTOR;
    end else if (start_request & ~config_ok) begin
      status = STATUS_BAD_CONFIG;
    end else begin
      status = STATUS_OK;
    end
  end

  assign bad_packet = commit & fault_frame;
  assign start = commit & start_request & (status == STATUS_OK);
  assign start_fresh = ~ctrl_continue;
  assign commit_mask = (commit & header_write & (status == STATUS_OK)) ? range_mask : '0;

  assign response_write = commit;
  assign response_tag = header_tag;
  assign response_status = status;
  assign response_address = header_address[4:0];

  always_comb begin
    if (fault_frame) begin
      response_opcode = OPCODE_ERROR;
    end else if (header_write) begin
      response_opcode = OPCODE_WRITE_RESPONSE;
    end else begin
      response_opcode = OPCODE_READ_RESPONSE;
    end
  end

  assign response_count = (header_read & (status == STATUS_OK)) ? header_count[5:0] : 6'd0;

endmodule
