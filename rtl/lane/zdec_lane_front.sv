module zdec_lane_front (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        out_credit,
  output logic        row_valid,
  input  logic        row_ready,
  output logic [3:0]  row_number,
  output logic [63:0] row_data0,
  output logic [63:0] row_data1,
  output logic [63:0] row_data2,
  output logic [63:0] row_data3,
  output logic        row_last,
  output logic [31:0] block_index,
  output logic [10:0] block_exponent,
  output logic        block_error
);

  logic        header_valid;
  logic        header_take;
  logic [31:0] header_index;
  logic [12:0] header_length;
  logic [11:0] header_minexp;
  logic [6:0]  header_words;
  logic        trailer_valid;
  logic        trailer_take;
  logic        trailer_truncated;
  logic        word_valid;
  logic        word_take;
  logic [63:0] word_data;

  logic        decoding;
  logic [31:0] decode_index;
  logic [12:0] decode_length;
  logic [11:0] decode_minexp;
  logic        block_start;
  logic        handoff;

  logic        loop_idle;
  logic [10:0] exponent;
  logic        step_valid;
  logic        step_exponent;
  logic        step_full;
  logic        step_group;
  logic [5:0]  step_shift;
  logic        step_implied;
  logic        step_last;
  logic        step_no_planes;
  logic [63:0] step_window;

  logic        build_done;
  logic        build_error;
  logic        build_settled;
  logic        write_valid;
  logic [5:0]  write_plane;
  logic [63:0] write_data;

  logic        readout_busy;
  logic [3:0]  readout_row;
  logic        row_load;
  logic        first_row;
  logic        mask_clear;
  logic [63:0] read_data [4];

  zdec_lane_staging u_staging (
    .clk               (clk),
    .reset             (reset),
    .in_valid          (in_valid),
    .in_last           (in_last),
    .in_data           (in_data),
    .out_credit        (out_credit),
    .header_valid      (header_valid),
    .header_take       (header_take),
    .header_index      (header_index),
    .header_length     (header_length),
    .header_minexp     (header_minexp),
    .header_words      (header_words),
    .trailer_valid     (trailer_valid),
    .trailer_take      (trailer_take),
    .trailer_truncated (trailer_truncated),
    .word_valid        (word_valid),
    .word_take         (word_take),
    .word_data         (word_data)
  );

  // block in the decoder
  assign first_row = readout_busy && readout_row == 4'd0;
  assign block_start = !decoding && header_valid && !first_row;
  assign header_take = block_start;
  assign handoff = decoding && build_settled && loop_idle && trailer_valid && !readout_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      decoding <= 1'b0;
    end else if (block_start) begin
      decoding <= 1'b1;
    end else if (handoff) begin
      decoding <= 1'b0;
    end
  end

  // held until the block's first row has left, which is before the next block starts
  always_ff @(posedge clk) begin
    if (block_start) begin
      decode_index <= header_index;
      decode_length <= header_length;
      decode_minexp <= header_minexp;
    end
  end

  zdec_lane_group_test u_group_test (
    .clk            (clk),
    .reset          (reset),
    .block_start    (block_start),
    .block_words    (header_words),
    .block_minexp   (decode_minexp),
    .block_short    (decode_length < 13'd12),
    .planes_enable  (!readout_busy),
    .stop           (build_done),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_take      (word_take),
    .idle           (loop_idle),
    .exponent       (exponent),
    .step_valid     (step_valid),
    .step_exponent  (step_exponent),
    .step_full      (step_full),
    .step_group     (step_group),
    .step_shift     (step_shift),
    .step_implied   (step_implied),
    .step_last      (step_last),
    .step_no_planes (step_no_planes),
    .step_window    (step_window)
  );

  zdec_lane_plane_build u_plane_build (
    .clk            (clk),
    .reset          (reset),
    .block_start    (block_start),
    .block_length   (decode_length),
    .step_valid     (step_valid),
    .step_exponent  (step_exponent),
    .step_full      (step_full),
    .step_group     (step_group),
    .step_shift     (step_shift),
    .step_implied   (step_implied),
    .step_last      (step_last),
    .step_no_planes (step_no_planes),
    .step_window    (step_window),
    .done           (build_done),
    .error          (build_error),
    .settled        (build_settled),
    .write_valid    (write_valid),
    .write_plane    (write_plane),
    .write_data     (write_data)
  );

  zdec_lane_deposit u_deposit (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_plane (write_plane),
    .write_data  (write_data),
    .mask_clear  (mask_clear),
    .read_row    (readout_row),
    .read_data0  (read_data[0]),
    .read_data1  (read_data[1]),
    .read_data2  (read_data[2]),
    .read_data3  (read_data[3])
  );

  // readout
  assign row_load = readout_busy && (!row_valid || row_ready);
  assign trailer_take = row_load && readout_row == 4'd0;
  assign mask_clear = row_load && readout_row == 4'd15;

  always_ff @(posedge clk) begin
    if (reset) begin
      readout_busy <= 1'b0;
      readout_row <= '0;
      row_valid <= 1'b0;
    end else begin
      if (handoff) begin
        readout_busy <= 1'b1;
      end else if (mask_clear) begin
        readout_busy <= 1'b0;
      end
      if (row_load) begin
        readout_row <= readout_row + 4'd1;
      end
      if (row_load) begin
        row_valid <= 1'b1;
      end else if (row_ready) begin
        row_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_number <= readout_row;
      row_last <= readout_row == 4'd15;
      row_data0 <= read_data[0];
      row_data1 <= read_data[1];
      row_data2 <= read_data[2];
      row_data3 <= read_data[3];
    end
    if (trailer_take) begin
      block_index <= decode_index;
      block_exponent <= exponent;
      block_error <= build_error || trailer_truncated;
    end
  end

  no_early_write: assert property (@(posedge clk) disable iff (reset)
    write_valid |-> !readout_busy);

endmodule
