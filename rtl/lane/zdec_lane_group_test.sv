module zdec_lane_group_test (
  input  logic        clk,
  input  logic        reset,
  input  logic        block_start,
  input  logic [6:0]  block_words,
  input  logic [11:0] block_minexp,
  input  logic        block_short,
  input  logic        planes_enable,
  input  logic        stop,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_take,
  output logic        idle,
  output logic [10:0] exponent,
  output logic        step_valid,
  output logic        step_exponent,
  output logic        step_full,
  output logic        step_group,
  output logic [5:0]  step_shift,
  output logic        step_implied,
  output logic        step_last,
  output logic        step_no_planes,
  output logic [63:0] step_window
);

  // window bit 0 is the next group-test bit, or the first bit of a plane once all 64 are significant
  logic [191:0] window;
  logic [7:0]   window_bits;
  logic [63:0]  thermo;
  logic [6:0]   words_left;
  logic [6:0]   planes_left;
  logic         last_plane;
  logic         exponent_pending;
  logic         running;

  logic         insert;
  logic [191:0] extended;
  logic         full;
  logic         group_bit;
  logic         step;
  logic [63:0]  lowest;
  logic [63:0]  search;
  logic [5:0]   run_shift;
  logic [5:0]   lowest_place;
  logic         implied;
  logic [5:0]   shift;
  logic [191:0] shift_stage [7];
  logic         plane_end;
  logic signed [12:0] span;
  logic [6:0]   precision;

  // word loading
  assign word_take = words_left != 7'd0 && word_valid && (!running || window_bits <= 8'd128);
  assign insert = word_take && running;
  assign extended = insert ? window | ({128'd0, word_data} << window_bits) : window;

  // thermo holds ones in bits 0 to 63-n, and none once all 64 coefficients are significant
  assign full = !thermo[0];
  assign group_bit = window[0];
  assign lowest = thermo & ~{1'b0, thermo[63:1]};
  assign search = {window[63:1], 1'b0} | lowest;
  assign implied = ~|(window[63:1] & thermo[63:1]);

  // trailing zeros of the search vector
  always_comb begin
    logic [63:0] any [7];
    logic [5:0]  count [7][64];
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      any[0][bit_index] = search[bit_index];
      count[0][bit_index] = '0;
    end
    for (int level = 1; level <= 6; level++) begin
      for (int group = 0; group < 64; group++) begin
        any[level][group] = 1'b0;
        count[level][group] = '0;
      end
      for (int group = 0; group < (64 >> level); group++) begin
        any[level][group] = any[level-1][2*group] | any[level-1][2*group+1];
        if (any[level-1][2*group]) begin
          count[level][group] = count[level-1][2*group];
        end else begin
          count[level][group] = count[level-1][2*group+1] | 6'(1 << (level - 1));
        end
      end
    end
    run_shift = count[6][0];
  end

  always_comb begin
    lowest_place = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (lowest[bit_index]) begin
        lowest_place = lowest_place | 6'(bit_index);
      end
    end
  end

  // a step consumes shift + 1 bits
  always_comb begin
    if (exponent_pending) begin
      shift = group_bit ? 6'd11 : 6'd0;
    end else if (full) begin
      shift = 6'd63;
    end else if (!group_bit) begin
      shift = ~lowest_place;
    end else begin
      shift = run_shift;
    end
  end

  // coarse stages first, because the search settles its high count bits first
  assign shift_stage[0] = {1'b0, extended[191:1]};
  for (genvar stage = 0; stage < 6; stage++) begin : g_shift
    assign shift_stage[stage+1] = shift[5-stage] ? shift_stage[stage] >> (32 >> stage) : shift_stage[stage];
  end

  assign step = running && !stop && (window_bits >= 8'd64 || words_left == 7'd0) && (exponent_pending || planes_enable);
  assign plane_end = step && !exponent_pending && (full || !group_bit || implied);

  // precision from the exponent
  assign span = $signed({2'b00, window[11:1]}) - 13'sd1015 - $signed({block_minexp[11], block_minexp});
  assign precision = span < 0 ? 7'd0 : (span > 13'sd64 ? 7'd64 : 7'(span));

  // loop state
  always_ff @(posedge clk) begin
    if (block_start) begin
      window <= '0;
      thermo <= '1;
    end else begin
      window <= step ? shift_stage[6] : extended;
      if (step && !exponent_pending && !full && group_bit) begin
        thermo <= implied ? '0 : thermo >> run_shift;
      end
    end
  end

  // the count goes below zero only after the last word, where it is no longer read
  always_ff @(posedge clk) begin
    if (block_start) begin
      window_bits <= '0;
    end else if (running) begin
      window_bits <= window_bits + (insert ? 8'd64 : 8'd0) - (step ? 8'(shift) + 8'd1 : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      words_left <= '0;
      running <= 1'b0;
      exponent_pending <= 1'b0;
    end else begin
      if (block_start) begin
        words_left <= block_words;
      end else if (word_take) begin
        words_left <= words_left - 7'd1;
      end
      if (block_start) begin
        exponent_pending <= 1'b1;
      end else if (step) begin
        exponent_pending <= 1'b0;
      end
      if (block_start) begin
        running <= 1'b1;
      end else if (stop) begin
        running <= 1'b0;
      end else if (step && exponent_pending && (!group_bit || block_short || precision == 7'd0)) begin
        running <= 1'b0;
      end else if (plane_end && last_plane) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && exponent_pending) begin
      planes_left <= precision;
      last_plane <= precision == 7'd1;
      exponent <= group_bit && !block_short ? window[11:1] : 11'd0;
    end else if (plane_end) begin
      planes_left <= planes_left - 7'd1;
      last_plane <= planes_left == 7'd2;
    end
  end

  assign idle = !running && words_left == 7'd0;

  // step record for the plane builder
  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      step_exponent <= exponent_pending;
      step_full <= full;
      step_group <= group_bit;
      step_shift <= shift;
      step_implied <= implied;
      step_last <= last_plane;
      step_no_planes <= precision == 7'd0;
      step_window <= window[63:0];
    end
  end

  window_fill: assert property (@(posedge clk) disable iff (reset)
    insert |-> window_bits <= 8'd128);

endmodule
