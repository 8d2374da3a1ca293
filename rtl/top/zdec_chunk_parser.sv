module zdec_chunk_parser
  import zdec_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [511:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_user,
  input  logic [11:0]  beat_minexp,
  output logic         table_write,
  output logic [1:0]   table_beat,
  input  logic         table_free,
  input  logic         cutter_idle,
  input  logic         cutter_room,
  output logic         chunk_start,
  output logic [6:0]   chunk_count,
  output logic [18:0]  chunk_payload_bits,
  output logic [31:0]  chunk_first_index,
  output logic [11:0]  chunk_minexp,
  output logic         payload_push,
  output logic         payload_end,
  output logic         end_push,
  output logic         event_chunk,
  output logic         event_header_error,
  output logic         event_truncated,
  output logic         event_overlong,
  output logic         event_beat_discarded
);

  typedef enum logic [2:0] {
    HEADER,
    INDEX,
    CHECK,
    HANDOVER,
    PAYLOAD,
    DISCARD
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  index_left;
  logic [1:0]  index_beat;
  logic        index_last;
  logic [9:0]  payload_left;
  logic        take;

  logic        found_chunk;
  logic        found_header_error;
  logic        found_truncated;
  logic        found_overlong;
  logic        found_discard;

  // header fields
  logic [6:0]  header_count;
  logic [31:0] header_payload_bits;
  logic        header_good;

  assign header_count = beat_data[22:16];
  assign header_payload_bits = beat_data[95:64];
  assign header_good = beat_data[15:0] == CHUNK_MAGIC
                    && beat_data[31:23] == '0
                    && beat_data[511:96] == '0
                    && header_count != '0
                    && header_count <= 7'(MAX_BLOCKS)
                    && header_payload_bits != '0
                    && header_payload_bits <= 32'(MAX_PAYLOAD_BITS);

  // index checks, stage one: each entry less its neighbour
  // only the low 13 bits are subtracted, because a step that fits leaves the upper bits equal,
  // or one higher where the low part borrowed, and that test needs no carry chain
  logic [31:0] previous_offset;
  logic [15:0] step_fits;
  logic [15:0] step_fits_q;
  logic [12:0] step_low_q [16];
  logic [13:0] step_low [16];
  logic [31:0] tail_offset;
  logic [18:0] tail_offset_q;
  logic        tail_high_q;
  logic        first_bad_q;
  logic        check_valid_q;
  logic        check_last_q;
  logic [1:0]  check_beat_q;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [31:0] lower;
      logic [18:0] upper;
      logic [18:0] upper_lower;
      logic [18:0] upper_change;
      logic        upper_same;
      logic        upper_next;
      lower = (j == 0) ? previous_offset : beat_data[32*j-32 +: 32];
      upper = beat_data[32*j+13 +: 19];
      upper_lower = lower[31:13];
      step_low[j] = {1'b0, beat_data[32*j +: 13]} - {1'b0, lower[12:0]};
      upper_change = upper ^ upper_lower;
      upper_same = upper_change == '0;
      upper_next = upper_change != '0
                && ((upper_change >> 1) & ~upper_change) == '0
                && (upper & upper_change) == (upper_change ^ (upper_change >> 1));
      step_fits[j] = step_low[j][13] ? upper_next : upper_same;
    end
  end

  logic [6:0] last_entry;
  assign last_entry = chunk_count - 7'd1;
  assign tail_offset = beat_data[32*last_entry[3:0] +: 32];

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid_q <= 1'b0;
    end else begin
      check_valid_q <= state == INDEX && take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      previous_offset <= beat_data[511:480];
    end
    for (int j = 0; j < 16; j++) begin
      step_low_q[j] <= step_low[j][12:0];
    end
    step_fits_q <= step_fits;
    tail_offset_q <= tail_offset[18:0];
    tail_high_q <= tail_offset[31:19] != '0;
    first_bad_q <= beat_data[31:0] != '0;
    check_last_q <= index_left == 3'd1;
    check_beat_q <= index_beat;
  end

  // index checks, stage two: bound the steps, mask by the block count and gather
  logic        check_bad;
  logic        check_done;
  logic        beat_bad;
  logic [15:0] order_bad;
  logic [19:0] tail_room;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      order_bad[j] = !step_fits_q[j] || step_low_q[j] == '0 || step_low_q[j] > 13'(MAX_BLOCK_BITS);
    end
  end

  assign tail_room = {1'b0, chunk_payload_bits} - {1'b0, tail_offset_q};

  always_comb begin
    beat_bad = check_beat_q == 2'd0 && first_bad_q;
    for (int j = 0; j < 16; j++) begin
      logic [6:0] entry;
      entry = {1'b0, check_beat_q, 4'(j)};
      if (entry != '0 && entry < chunk_count && order_bad[j]) begin
        beat_bad = 1'b1;
      end
    end
    if (check_beat_q == last_entry[5:4]) begin
      if (tail_high_q || tail_room[19] || tail_room[18:0] == '0 || tail_room[18:0] > 19'(MAX_BLOCK_BITS)) begin
        beat_bad = 1'b1;
      end
    end
  end

  // the header clear wins over a late result of an abandoned index
  always_ff @(posedge clk) begin
    if (reset) begin
      check_bad <= 1'b0;
      check_done <= 1'b0;
    end else if (state == HEADER) begin
      check_bad <= 1'b0;
      check_done <= 1'b0;
    end else if (check_valid_q) begin
      check_bad <= check_bad || beat_bad;
      check_done <= check_last_q;
    end
  end

  // chunk state
  always_comb begin
    state_next = state;
    take = 1'b0;
    table_write = 1'b0;
    chunk_start = 1'b0;
    payload_push = 1'b0;
    payload_end = beat_last || payload_left == 10'd1;
    end_push = 1'b0;
    found_chunk = 1'b0;
    found_header_error = 1'b0;
    found_truncated = 1'b0;
    found_overlong = 1'b0;
    found_discard = 1'b0;
    case (state)
      HEADER: begin
        take = beat_valid;
        if (beat_valid) begin
          if (!beat_user) begin
            found_discard = 1'b1;
          end else if (!header_good) begin
            found_header_error = 1'b1;
            state_next = beat_last ? HEADER : DISCARD;
          end else if (beat_last) begin
            found_truncated = 1'b1;
          end else begin
            state_next = INDEX;
          end
        end
      end
      INDEX: begin
        if (beat_valid && beat_user) begin
          found_truncated = 1'b1;
          state_next = HEADER;
        end else if (beat_valid && table_free) begin
          take = 1'b1;
          table_write = 1'b1;
          if (index_left == 3'd1) begin
            state_next = CHECK;
          end else if (beat_last) begin
            found_truncated = 1'b1;
            state_next = HEADER;
          end
        end
      end
      CHECK: begin
        if (check_done) begin
          if (check_bad) begin
            found_header_error = 1'b1;
            state_next = index_last ? HEADER : DISCARD;
          end else begin
            found_chunk = 1'b1;
            found_truncated = index_last;
            state_next = index_last ? HEADER : HANDOVER;
          end
        end
      end
      HANDOVER: begin
        if (cutter_idle) begin
          chunk_start = 1'b1;
          state_next = PAYLOAD;
        end
      end
      PAYLOAD: begin
        if (beat_valid && beat_user) begin
          end_push = 1'b1;
          found_truncated = 1'b1;
          state_next = HEADER;
        end else if (beat_valid && cutter_room) begin
          take = 1'b1;
          payload_push = 1'b1;
          if (payload_left == 10'd1) begin
            found_overlong = !beat_last;
            state_next = beat_last ? HEADER : DISCARD;
          end else if (beat_last) begin
            found_truncated = 1'b1;
            state_next = HEADER;
          end
        end
      end
      DISCARD: begin
        if (beat_valid && beat_user) begin
          state_next = HEADER;
        end else if (beat_valid) begin
          take = 1'b1;
          found_discard = 1'b1;
          if (beat_last) begin
            state_next = HEADER;
          end
        end
      end
      default: begin
        state_next = HEADER;
      end
    endcase
  end

  assign beat_ready = take;
  assign table_beat = index_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HEADER;
      event_chunk <= 1'b0;
      event_header_error <= 1'b0;
      event_truncated <= 1'b0;
      event_overlong <= 1'b0;
      event_beat_discarded <= 1'b0;
    end else begin
      state <= state_next;
      event_chunk <= found_chunk;
      event_header_error <= found_header_error;
      event_truncated <= found_truncated;
      event_overlong <= found_overlong;
      event_beat_discarded <= found_discard;
    end
  end

  // chunk fields, taken with a good header
  always_ff @(posedge clk) begin
    if (state == HEADER && take && beat_user && header_good) begin
      chunk_count <= header_count;
      chunk_payload_bits <= header_payload_bits[18:0];
      chunk_first_index <= beat_data[63:32];
      chunk_minexp <= beat_minexp;
      index_left <= 3'((header_count + 7'd15) >> 4);
      index_beat <= 2'd0;
      payload_left <= 10'((header_payload_bits[18:0] + 19'd511) >> 9);
    end
    if (state == INDEX && take) begin
      index_left <= index_left - 3'd1;
      index_beat <= index_beat + 2'd1;
      index_last <= beat_last;
    end
    if (payload_push) begin
      payload_left <= payload_left - 10'd1;
    end
  end

endmodule
