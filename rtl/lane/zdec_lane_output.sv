module zdec_lane_output
  import zdec_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        beat_start,
  input  logic        credit_return,
  output logic        credit_available,

  input  logic        restore_valid,
  input  logic        restore_last,
  input  logic        restore_error,
  input  logic [31:0] restore_index,
  input  logic [63:0] restore_data,

  output logic        out_valid,
  output logic        out_last,
  output logic        out_error,
  output logic [31:0] out_index,
  output logic [63:0] out_data
);

  localparam int CREDIT_BITS = $clog2(OUTPUT_BEATS + 1);

  // free beats in the assembler, taken when restore issues the first value of a beat
  logic [CREDIT_BITS-1:0] credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(OUTPUT_BEATS);
    end else if (credit_return && !beat_start) begin
      credits <= credits + 1'b1;
    end else if (beat_start && !credit_return) begin
      credits <= credits - 1'b1;
    end
  end

  assign credit_available = (credits != '0) || credit_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= restore_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_last <= restore_last;
    out_error <= restore_error;
    out_index <= restore_index;
    out_data <= restore_data;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(beat_start && credits == '0 && !credit_return));
      assert (!(credit_return && !beat_start && credits == CREDIT_BITS'(OUTPUT_BEATS)));
    end
  end

endmodule
