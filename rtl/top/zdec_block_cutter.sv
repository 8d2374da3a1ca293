module zdec_block_cutter
  import zdec_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   chunk_start,
  input  logic [6:0]             chunk_count,
  input  logic [18:0]            chunk_payload_bits,
  input  logic [31:0]            chunk_first_index,
  input  logic [11:0]            chunk_minexp,
  output logic                   cutter_idle,
  output logic                   cutter_room,
  output logic                   table_free,
  input  logic [18:0]            table_head,
  output logic                   table_shift,
  input  logic                   payload_push,
  input  logic                   payload_end,
  input  logic                   end_push,
  input  logic [511:0]           payload_data,
  output logic [7:0]             credit_need,
  output logic [LANES-1:0]       credit_take,
  input  logic [LANES-1:0]       credit_enough,
  output logic [LANES-1:0]       link_valid,
  output logic [LANES-1:0]       link_last,
  output logic [LANES-1:0][63:0] link_data,
  output logic                   event_block_in
);

  // chunk
  logic        chunk_active;
  logic [6:0]  block_count;
  logic [18:0] payload_bits;
  logic [11:0] block_minexp;
  logic        chunk_done;

  // block descriptors, up to two ahead of the engine
  logic [6:0]  gen_block;
  logic [18:0] gen_start;
  logic [13:0] gen_start_less;
  logic [31:0] gen_index;
  logic        gen_done;
  logic        gen_final;
  logic [18:0] gen_end;
  logic [18:0] gen_length;
  logic [7:0]  gen_need;
  logic        gen_load;

  logic        desc_valid;
  logic [18:0] desc_start;
  logic [12:0] desc_length;
  logic [7:0]  desc_need;
  logic [31:0] desc_index;
  logic        desc_last;
  logic        issued_all;

  // a spare slot keeps the late issue off the table shift, because the generator then runs on registers alone
  logic        spare_valid;
  logic [18:0] spare_start;
  logic [12:0] spare_length;
  logic [7:0]  spare_need;
  logic [31:0] spare_index;
  logic        spare_last;

  assign gen_done = gen_block == block_count;
  assign gen_end = gen_final ? payload_bits : table_head;
  assign gen_length = gen_end - gen_start;
  // the need subtracts a start already lowered by 191, to keep the add off this path
  // this equals the rounded length only because the parser passes no block longer than 8064 bits
  assign gen_need = 8'((gen_end[13:0] - gen_start_less) >> 6);

  // engine and beat window
  logic             active;
  logic [LANES-1:0] lane;
  logic [12:0]      bits_left;
  logic             block_truncated;
  logic [18:0]      position;
  logic [18:0]      position_next;
  logic             cur_valid;
  logic             nxt_valid;
  logic [511:0]     cur_beat;
  logic [511:0]     nxt_beat;
  logic             ended;
  logic [9:0]       received;
  logic [LANES-1:0] next_lane;

  logic [2:0]  word_offset;
  logic [5:0]  bit_offset;
  logic [6:0]  word_bits;
  logic [6:0]  word_end;
  logic        straddle;
  logic        crossing;
  logic        go;
  logic        word_missing;
  logic        last_word;
  logic        finishing;
  logic        head_done;
  logic        cur_kept;
  logic [9:0]  start_beat;
  logic        start_ready;
  logic        issue;
  logic        skip;

  assign word_offset = position[8:6];
  assign bit_offset = position[5:0];
  assign word_bits = bits_left > 13'd64 ? 7'd64 : bits_left[6:0];
  assign word_end = {1'b0, bit_offset} + word_bits;
  assign straddle = word_offset == 3'd7 && word_end > 7'd64;
  assign crossing = word_offset == 3'd7 && word_end[6];
  assign go = active && (cur_valid || ended) && (!straddle || nxt_valid || ended);
  assign word_missing = !cur_valid || (straddle && !nxt_valid);
  assign last_word = bits_left <= 13'd64;
  assign finishing = go && last_word;
  assign position_next = position + 19'(word_bits);
  assign head_done = go && cur_valid && crossing;
  assign cur_kept = head_done ? nxt_valid : cur_valid;

  // a block goes out when its first beat is here, or when the chunk ended at its first bit
  assign start_beat = desc_start[18:9];
  assign start_ready = start_beat < received
                    || (ended && received != '0 && start_beat == received && desc_start[8:0] == '0);
  assign issue = desc_valid && (!active || finishing) && start_ready && |(next_lane & credit_enough);
  assign skip = desc_valid && !active && ended && !start_ready;
  assign chunk_done = chunk_active && ((issued_all && !active) || skip);
  assign gen_load = chunk_active && !gen_done && !spare_valid && !chunk_done;

  assign cutter_idle = !chunk_active;
  assign cutter_room = chunk_active && !ended && !nxt_valid;
  assign table_free = !chunk_active || gen_done;
  assign table_shift = gen_load;
  assign credit_need = desc_need;
  assign credit_take = issue ? next_lane : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_active <= 1'b0;
      gen_block <= '0;
      desc_valid <= 1'b0;
      spare_valid <= 1'b0;
      issued_all <= 1'b0;
      active <= 1'b0;
      cur_valid <= 1'b0;
      nxt_valid <= 1'b0;
      ended <= 1'b0;
      received <= '0;
      next_lane <= LANES'(1);
      event_block_in <= 1'b0;
    end else begin
      if (chunk_start) begin
        chunk_active <= 1'b1;
        gen_block <= '0;
        desc_valid <= 1'b0;
        spare_valid <= 1'b0;
        issued_all <= 1'b0;
      end else if (chunk_done) begin
        chunk_active <= 1'b0;
        desc_valid <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        if (gen_load) begin
          gen_block <= gen_block + 7'd1;
        end
        desc_valid <= spare_valid || gen_load || (desc_valid && !issue);
        spare_valid <= desc_valid && !issue && (spare_valid || gen_load);
        issued_all <= issued_all || (issue && desc_last);
      end

      if (issue) begin
        active <= 1'b1;
        next_lane <= {next_lane[LANES-2:0], next_lane[LANES-1]};
      end else if (finishing) begin
        active <= 1'b0;
      end

      if (chunk_done) begin
        cur_valid <= 1'b0;
        nxt_valid <= 1'b0;
        ended <= 1'b0;
        received <= '0;
      end else begin
        cur_valid <= cur_kept || payload_push;
        nxt_valid <= (nxt_valid && !head_done) || (payload_push && cur_kept);
        ended <= ended || (payload_push && payload_end) || end_push;
        received <= received + 10'(payload_push);
      end

      event_block_in <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_start) begin
      block_count <= chunk_count;
      payload_bits <= chunk_payload_bits;
      block_minexp <= chunk_minexp;
      gen_start <= '0;
      gen_start_less <= -14'd191;
      gen_index <= chunk_first_index;
      gen_final <= chunk_count == 7'd1;
      position <= '0;
    end else begin
      if (gen_load) begin
        gen_start <= gen_end;
        gen_start_less <= gen_end[13:0] - 14'd191;
        gen_index <= gen_index + 32'd1;
        gen_final <= gen_block + 7'd2 == block_count;
      end
      if (go) begin
        position <= position_next;
      end
    end

    if (gen_load) begin
      spare_start <= gen_start;
      spare_length <= gen_length[12:0];
      spare_need <= gen_need;
      spare_index <= gen_index;
      spare_last <= gen_final;
    end

    if (issue || !desc_valid) begin
      desc_start <= spare_valid ? spare_start : gen_start;
      desc_length <= spare_valid ? spare_length : gen_length[12:0];
      desc_need <= spare_valid ? spare_need : gen_need;
      desc_index <= spare_valid ? spare_index : gen_index;
      desc_last <= spare_valid ? spare_last : gen_final;
    end

    if (issue) begin
      lane <= next_lane;
      bits_left <= desc_length;
      block_truncated <= 1'b0;
    end else if (go) begin
      bits_left <= bits_left - 13'd64;
      block_truncated <= block_truncated || word_missing;
    end

    if (head_done || !cur_valid) begin
      cur_beat <= (head_done && nxt_valid) ? nxt_beat : payload_data;
    end
    if (!nxt_valid) begin
      nxt_beat <= payload_data;
    end
  end

  // funnel, stage one: pick the two words that hold the bit range
  logic             f1_valid;
  logic [LANES-1:0] f1_lane;
  logic             f1_last;
  logic             f1_truncated;
  logic [127:0]     f1_pair;
  logic [5:0]       f1_shift;
  logic [63:0]      f1_mask;
  logic [575:0]     window;
  logic [127:0]     pair;

  assign window = {nxt_beat[63:0], cur_beat};
  assign pair = window[64*word_offset +: 128];

  always_ff @(posedge clk) begin
    if (reset) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    f1_lane <= lane;
    f1_last <= last_word;
    f1_truncated <= block_truncated || word_missing;
    f1_pair[63:0] <= cur_valid ? pair[63:0] : '0;
    f1_pair[127:64] <= (word_offset == 3'd7 ? nxt_valid : cur_valid) ? pair[127:64] : '0;
    f1_shift <= bit_offset;
    f1_mask <= ~({64{1'b1}} << word_bits);
  end

  // funnel, stage two: align to bit 0 and clear past the length
  logic             f2_valid;
  logic [LANES-1:0] f2_lane;
  logic             f2_last;
  logic             f2_truncated;
  logic [63:0]      f2_word;
  logic [127:0]     aligned;

  assign aligned = f1_pair >> f1_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    f2_lane <= f1_lane;
    f2_last <= f1_last;
    f2_truncated <= f1_truncated;
    f2_word <= aligned[63:0] & f1_mask;
  end

  // header and trailer words, beside the payload
  logic             header_valid;
  logic [LANES-1:0] header_lane;
  logic [63:0]      header_word;
  logic             trailer_valid;
  logic [LANES-1:0] trailer_lane;
  logic             trailer_truncated;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
      trailer_valid <= 1'b0;
    end else begin
      header_valid <= issue;
      trailer_valid <= f2_valid && f2_last;
    end
  end

  always_ff @(posedge clk) begin
    header_lane <= next_lane;
    header_word <= {7'd0, block_minexp, desc_length, desc_index};
    trailer_lane <= f2_lane;
    trailer_truncated <= f2_truncated;
  end

  // link registers
  for (genvar l = 0; l < LANES; l++) begin : g_link
    logic send_payload;
    logic send_header;
    logic send_trailer;

    assign send_payload = f2_valid && f2_lane[l];
    assign send_header = header_valid && header_lane[l];
    assign send_trailer = trailer_valid && trailer_lane[l];

    always_ff @(posedge clk) begin
      if (reset) begin
        link_valid[l] <= 1'b0;
        link_last[l] <= 1'b0;
      end else begin
        link_valid[l] <= send_payload || send_header || send_trailer;
        link_last[l] <= send_trailer;
      end
    end

    always_ff @(posedge clk) begin
      if (send_header) begin
        link_data[l] <= header_word;
      end else if (send_trailer) begin
        link_data[l] <= {63'd0, trailer_truncated};
      end else begin
        link_data[l] <= f2_word;
      end
    end

    property one_source;
      @(posedge clk) disable iff (reset) $onehot0({send_payload, send_header, send_trailer});
    endproperty
    assert property (one_source);
  end

  // a new block starts where the previous one ended
  property contiguous;
    @(posedge clk) disable iff (reset) issue |-> (active ? position_next : position) == desc_start;
  endproperty
  assert property (contiguous);

  property length_bound;
    @(posedge clk) disable iff (reset) gen_load |-> gen_length <= 19'(MAX_BLOCK_BITS);
  endproperty
  assert property (length_bound);

  property done_after_end;
    @(posedge clk) disable iff (reset) chunk_done |-> ended;
  endproperty
  assert property (done_after_end);

  // a trailer and the header LANES-1 blocks later must not meet on one link
  property enough_lanes;
    @(posedge clk) LANES >= 4;
  endproperty
  assert property (enough_lanes);

endmodule
