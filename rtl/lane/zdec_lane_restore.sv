module zdec_lane_restore (
  input  logic             clk,
  input  logic             reset,

  input  logic             info_write,
  input  logic [1:0]       info_slot,
  input  logic [31:0]      info_index,
  input  logic [10:0]      info_exponent,
  input  logic             info_error,

  input  logic             restore_issue,
  input  logic [1:0]       restore_issue_bank,
  input  logic [1:0]       restore_issue_slot,
  input  logic             restore_issue_last,
  input  logic [3:0][63:0] tile_read_data,

  output logic             restore_valid,
  output logic             restore_last,
  output logic             restore_error,
  output logic [31:0]      restore_index,
  output logic [63:0]      restore_data
);

  // smallest biased exponent whose scale 2^(e - 1085) is not zero
  localparam logic [10:0] SCALE_MIN_EXPONENT = 11'd11;

  // block info by slot
  logic [3:0][31:0] block_index;
  logic [3:0][10:0] block_exponent;
  logic [3:0]       block_error;

  always_ff @(posedge clk) begin
    if (info_write) begin
      block_index[info_slot] <= info_index;
      block_exponent[info_slot] <= info_exponent;
      block_error[info_slot] <= info_error;
    end
  end

  logic        read_valid;
  logic [1:0]  read_bank;
  logic [1:0]  read_slot;
  logic        read_last;

  logic        magnitude_valid;
  logic [1:0]  magnitude_slot;
  logic        magnitude_last;
  logic        magnitude_sign;
  logic [63:0] magnitude;

  logic        normal_valid;
  logic [1:0]  normal_slot;
  logic        normal_last;
  logic        normal_sign;
  logic        normal_zero;
  logic [5:0]  normal_position;
  logic [62:0] normal_fraction;

  logic        rounded_valid;
  logic [1:0]  rounded_slot;
  logic        rounded_last;
  logic        rounded_sign;
  logic        rounded_zero;
  logic        rounded_scale_zero;
  logic [11:0] rounded_total;
  logic [51:0] rounded_fraction;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      normal_valid <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      read_valid <= restore_issue;
      magnitude_valid <= read_valid;
      normal_valid <= magnitude_valid;
      rounded_valid <= normal_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= restore_issue_bank;
    read_slot <= restore_issue_slot;
    read_last <= restore_issue_last;
    magnitude_slot <= read_slot;
    magnitude_last <= read_last;
    normal_slot <= magnitude_slot;
    normal_last <= magnitude_last;
    rounded_slot <= normal_slot;
    rounded_last <= normal_last;
  end

  // sign and magnitude
  logic [63:0] read_value;

  assign read_value = tile_read_data[read_bank];

  always_ff @(posedge clk) begin
    magnitude_sign <= read_value[63];
    magnitude <= read_value[63] ? -read_value : read_value;
  end

  // normalize
  logic [63:0] shifted;
  logic [5:0]  leading_zeros;
  logic [63:0] shifted_32;
  logic [63:0] shifted_16;
  logic [63:0] shifted_8;
  logic [63:0] shifted_4;
  logic [63:0] shifted_2;

  assign leading_zeros[5] = (magnitude[63:32] == '0);
  assign shifted_32 = leading_zeros[5] ? {magnitude[31:0], 32'b0} : magnitude;
  assign leading_zeros[4] = (shifted_32[63:48] == '0);
  assign shifted_16 = leading_zeros[4] ? {shifted_32[47:0], 16'b0} : shifted_32;
  assign leading_zeros[3] = (shifted_16[63:56] == '0);
  assign shifted_8 = leading_zeros[3] ? {shifted_16[55:0], 8'b0} : shifted_16;
  assign leading_zeros[2] = (shifted_8[63:60] == '0);
  assign shifted_4 = leading_zeros[2] ? {shifted_8[59:0], 4'b0} : shifted_8;
  assign leading_zeros[1] = (shifted_4[63:62] == '0);
  assign shifted_2 = leading_zeros[1] ? {shifted_4[61:0], 2'b0} : shifted_4;
  assign leading_zeros[0] = !shifted_2[63];
  assign shifted = leading_zeros[0] ? {shifted_2[62:0], 1'b0} : shifted_2;

  always_ff @(posedge clk) begin
    normal_sign <= magnitude_sign;
    normal_zero <= !shifted[63];
    normal_position <= ~leading_zeros;
    normal_fraction <= shifted[62:0];
  end

  // round to 53 bits and add the block exponent
  logic        round_up;
  logic [52:0] fraction_sum;
  logic [10:0] exponent;

  assign round_up = normal_fraction[10] && (normal_fraction[11] || normal_fraction[9:0] != '0);
  assign fraction_sum = {1'b0, normal_fraction[62:11]} + 53'(round_up);
  assign exponent = block_exponent[normal_slot];

  always_ff @(posedge clk) begin
    rounded_sign <= normal_sign;
    rounded_zero <= normal_zero;
    rounded_scale_zero <= exponent < SCALE_MIN_EXPONENT;
    rounded_total <= 12'(normal_position) + 12'(fraction_sum[52]) + 12'(exponent);
    rounded_fraction <= fraction_sum[51:0];
  end

  // scale: rounded_total is the unbiased result exponent plus 1085 - 1023 = 62
  logic        result_normal;
  logic        result_overflow;
  logic [10:0] result_exponent;
  logic [5:0]  subnormal_shift;
  logic [52:0] subnormal_fraction;
  logic [62:0] result_bits;

  assign result_normal = rounded_total >= 12'd63;
  assign result_overflow = rounded_total >= 12'd2109;
  assign result_exponent = 11'(rounded_total - 12'd62);
  assign subnormal_shift = 6'(12'd63 - rounded_total);
  assign subnormal_fraction = {1'b1, rounded_fraction} >> subnormal_shift;

  always_comb begin
    if (rounded_zero || rounded_scale_zero) begin
      result_bits = '0;
    end else if (result_overflow) begin
      result_bits = {11'h7FF, 52'b0};
    end else if (result_normal) begin
      result_bits = {result_exponent, rounded_fraction};
    end else begin
      result_bits = {10'b0, subnormal_fraction};
    end
  end

  assign restore_valid = rounded_valid;
  assign restore_last = rounded_last;
  assign restore_error = block_error[rounded_slot];
  assign restore_index = block_index[rounded_slot];
  assign restore_data = {rounded_sign && !rounded_zero, result_bits};

  // an integer times a scale of at least 2^-1074 is a whole number of subnormal steps, so the product never rounds
  always_ff @(posedge clk) begin
    if (!reset && rounded_valid && !rounded_zero && !rounded_scale_zero && !result_normal) begin
      assert ((({1'b1, rounded_fraction, 53'b0} >> subnormal_shift) & {53'b0, {53{1'b1}}}) == '0);
    end
  end

  // block info stays until the slot has left the pipeline
  always_ff @(posedge clk) begin
    if (!reset && info_write) begin
      assert (!(read_valid && read_slot == info_slot));
      assert (!(magnitude_valid && magnitude_slot == info_slot));
      assert (!(normal_valid && normal_slot == info_slot));
      assert (!(rounded_valid && rounded_slot == info_slot));
    end
  end

endmodule
