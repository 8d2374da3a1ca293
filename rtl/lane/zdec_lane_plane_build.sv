module zdec_lane_plane_build (
  input  logic        clk,
  input  logic        reset,
  input  logic        block_start,
  input  logic [12:0] block_length,
  input  logic        step_valid,
  input  logic        step_exponent,
  input  logic        step_full,
  input  logic        step_group,
  input  logic [5:0]  step_shift,
  input  logic        step_implied,
  input  logic        step_last,
  input  logic        step_no_planes,
  input  logic [63:0] step_window,
  output logic        done,
  output logic        error,
  output logic        settled,
  output logic        write_valid,
  output logic [5:0]  write_plane,
  output logic [63:0] write_data
);

  logic signed [13:0] remaining;
  logic [6:0]  count;
  logic [5:0]  plane;
  logic [63:0] partial;
  logic        flush;

  logic        accept;
  logic        run;
  logic        ending;
  logic [6:0]  consumed;
  logic signed [13:0] remaining_next;
  logic        exhausted;
  logic        run_cut;
  logic [5:0]  set_place;
  logic [63:0] grown;
  logic [63:0] verbatim;
  logic [63:0] plane_bits;
  logic        finished;
  logic        stop_now;
  logic        write_now;
  logic [63:0] write_value;
  logic        zero_block;

  assign accept = step_valid && !done && !step_exponent;
  assign run = !step_full && step_group;
  assign ending = !step_full && !step_group;
  assign zero_block = !step_window[0];

  // bits of this step
  always_comb begin
    if (step_full) begin
      consumed = 7'd64;
    end else if (run) begin
      consumed = {1'b0, step_shift} + 7'd1;
    end else if (step_last) begin
      consumed = 7'd1;
    end else begin
      consumed = count + 7'd1;
    end
  end

  assign remaining_next = remaining - 14'(consumed);
  assign exhausted = remaining_next <= 0;

  // a run cut by the budget still sets the coefficient where the budget ended
  assign run_cut = remaining <= $signed({8'd0, step_shift});

  always_comb begin
    if (run_cut) begin
      set_place = count[5:0] + remaining[5:0] - 6'd1;
    end else if (step_implied) begin
      set_place = 6'd63;
    end else begin
      set_place = count[5:0] + step_shift - 6'd1;
    end
  end

  assign grown = partial | (64'd1 << set_place);

  // bits past the budget never reach a plane
  function automatic logic [63:0] budget_mask(input logic signed [13:0] bits);
    if (bits >= 14'sd64) begin
      budget_mask = '1;
    end else if (bits <= 14'sd0) begin
      budget_mask = '0;
    end else begin
      budget_mask = (64'd1 << bits[5:0]) - 64'd1;
    end
  endfunction

  assign verbatim = {1'b0, step_window[63:1]} & ((64'd1 << count[5:0]) - 64'd1) & budget_mask(remaining - 14'sd1);
  assign plane_bits = step_window & budget_mask(remaining);

  assign finished = step_full || ending || (step_implied && !run_cut);
  assign stop_now = exhausted || (step_last && finished);
  assign write_now = step_full || ending || step_implied || exhausted;

  always_comb begin
    if (step_full) begin
      write_value = plane_bits;
    end else if (run) begin
      write_value = grown;
    end else begin
      write_value = partial;
    end
  end

  // block state
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      error <= 1'b0;
      flush <= 1'b0;
    end else if (block_start) begin
      done <= 1'b0;
      error <= 1'b0;
      flush <= 1'b0;
    end else if (step_valid && !done && step_exponent) begin
      if (zero_block) begin
        done <= 1'b1;
        error <= block_length != 13'd1;
      end else if (block_length < 13'd12) begin
        done <= 1'b1;
        error <= 1'b1;
      end else if (step_no_planes || block_length == 13'd12) begin
        done <= 1'b1;
        error <= !step_no_planes || block_length != 13'd12;
      end
    end else if (accept) begin
      if (stop_now) begin
        done <= 1'b1;
        error <= !(step_last && finished && remaining_next == 14'sd0);
        flush <= ending && !step_last;
      end
    end else begin
      flush <= 1'b0;
    end
  end

  assign settled = done && !flush;

  always_ff @(posedge clk) begin
    if (step_valid && !done && step_exponent) begin
      remaining <= $signed({1'b0, block_length}) - 14'sd12;
      count <= '0;
      plane <= 6'd63;
      partial <= '0;
    end else if (accept) begin
      remaining <= remaining_next;
      if (run && !step_implied) begin
        partial <= grown;
        count <= count + 7'(step_shift);
      end else if (run) begin
        partial <= '0;
        count <= 7'd64;
        plane <= plane - 6'd1;
      end else if (ending) begin
        partial <= verbatim;
        plane <= plane - 6'd1;
      end else begin
        plane <= plane - 6'd1;
      end
    end
  end

  // plane writes
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= (accept && write_now) || flush;
    end
  end

  always_ff @(posedge clk) begin
    if (accept || flush) begin
      write_plane <= plane;
      write_data <= flush ? partial : write_value;
    end
  end

endmodule
