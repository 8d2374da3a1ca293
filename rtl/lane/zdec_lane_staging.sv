module zdec_lane_staging (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        out_credit,
  output logic        header_valid,
  input  logic        header_take,
  output logic [31:0] header_index,
  output logic [12:0] header_length,
  output logic [11:0] header_minexp,
  output logic [6:0]  header_words,
  output logic        trailer_valid,
  input  logic        trailer_take,
  output logic        trailer_truncated,
  output logic        word_valid,
  input  logic        word_take,
  output logic [63:0] word_data
);

  import zdec_pkg::*;

  localparam int FIFO_DEPTH = 4;

  typedef enum logic [1:0] {
    READ_HEADER,
    PARSE_HEADER,
    READ_PAYLOAD,
    READ_TRAILER
  } read_state_t;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        words_stored;
  logic        read_issue;
  logic [63:0] read_data;
  read_state_t read_state;
  logic [6:0]  payload_left;
  logic        payload_pending;
  logic        trailer_pending;
  logic [2:0]  fifo_count;
  logic [63:0] fifo_data [FIFO_DEPTH];
  logic [12:0] length_field;

  // staging memory
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (in_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  zdec_staging_ram u_ram (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data),
    .write_enable  (in_valid),
    .write_address (write_pointer[6:0]),
    .write_data    (in_data)
  );

  // reads only words written at an earlier edge, so a read never meets a write of its address
  assign words_stored = write_pointer != read_pointer;

  always_comb begin
    case (read_state)
      READ_HEADER: read_issue = words_stored && !header_valid;
      READ_PAYLOAD: read_issue = words_stored && (fifo_count + {2'b00, payload_pending}) < 3'(FIFO_DEPTH);
      READ_TRAILER: read_issue = words_stored && !trailer_valid;
      default: read_issue = 1'b0;
    endcase
  end

  // word sequence of a block
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      read_state <= READ_HEADER;
      payload_pending <= 1'b0;
      trailer_pending <= 1'b0;
      out_credit <= 1'b0;
    end else begin
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      payload_pending <= read_issue && read_state == READ_PAYLOAD;
      trailer_pending <= read_issue && read_state == READ_TRAILER;
      out_credit <= read_issue;
      case (read_state)
        READ_HEADER: begin
          if (read_issue) begin
            read_state <= PARSE_HEADER;
          end
        end
        PARSE_HEADER: begin
          read_state <= READ_PAYLOAD;
        end
        READ_PAYLOAD: begin
          if (read_issue && payload_left == 7'd1) begin
            read_state <= READ_TRAILER;
          end
        end
        default: begin
          if (read_issue) begin
            read_state <= READ_HEADER;
          end
        end
      endcase
    end
  end

  assign length_field = read_data[LENGTH_LSB +: LENGTH_BITS];

  always_ff @(posedge clk) begin
    if (read_state == PARSE_HEADER) begin
      payload_left <= length_field[12:6] + 7'(length_field[5:0] != 6'd0);
    end else if (read_issue) begin
      payload_left <= payload_left - 7'd1;
    end
  end

  // header slot
  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
    end else if (read_state == PARSE_HEADER) begin
      header_valid <= 1'b1;
    end else if (header_take) begin
      header_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == PARSE_HEADER) begin
      header_index <= read_data[INDEX_LSB +: 32];
      header_length <= length_field;
      header_minexp <= read_data[MINEXP_LSB +: MINEXP_BITS];
      header_words <= length_field[12:6] + 7'(length_field[5:0] != 6'd0);
    end
  end

  // trailer slot
  always_ff @(posedge clk) begin
    if (reset) begin
      trailer_valid <= 1'b0;
    end else if (trailer_pending) begin
      trailer_valid <= 1'b1;
    end else if (trailer_take) begin
      trailer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trailer_pending) begin
      trailer_truncated <= read_data[0];
    end
  end

  // payload fifo, head always in entry 0
  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + {2'b00, payload_pending} - {2'b00, word_take};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (payload_pending && 3'(entry) == fifo_count - {2'b00, word_take}) begin
        fifo_data[entry] <= read_data;
      end else if (word_take && entry < FIFO_DEPTH - 1) begin
        fifo_data[entry] <= fifo_data[(entry + 1) % FIFO_DEPTH];
      end
    end
  end

  assign word_valid = fifo_count != 3'd0;
  assign word_data = fifo_data[0];

  // link checks
  trailer_format: assert property (@(posedge clk) disable iff (reset)
    in_valid && in_last |-> in_data[63:1] == 63'd0);
  no_overrun: assert property (@(posedge clk) disable iff (reset)
    in_valid |-> (write_pointer - read_pointer) < 8'(STAGING_WORDS));
  length_range: assert property (@(posedge clk) disable iff (reset)
    read_state == PARSE_HEADER |-> length_field != 13'd0 && length_field <= 13'(MAX_BLOCK_BITS));
  no_underflow: assert property (@(posedge clk) disable iff (reset)
    word_take |-> word_valid);

endmodule
