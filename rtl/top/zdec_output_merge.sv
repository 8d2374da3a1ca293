module zdec_output_merge #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic [LANES-1:0]        beat_full,
  input  logic [LANES-1:0][511:0] beat_data,
  input  logic [LANES-1:0][31:0]  beat_index,
  input  logic [LANES-1:0]        beat_error,
  input  logic [LANES-1:0][2:0]   beat_number,
  output logic [LANES-1:0]        beat_take,
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [551:0]            out_beat
);

  logic [LANES-1:0] last_grant;
  logic [LANES-1:0] later;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] grant;

  // round robin: lanes above the one served last come first
  assign later = beat_full & ~((last_grant << 1) - LANES'(1));
  assign candidates = later != '0 ? later : beat_full;
  assign grant = candidates & (~candidates + LANES'(1));

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= LANES'(1) << (LANES - 1);
    end else if (out_ready && out_valid) begin
      last_grant <= grant;
    end
  end

  assign out_valid = |beat_full;
  assign beat_take = out_ready ? grant : '0;

  always_comb begin
    out_beat = '0;
    for (int l = 0; l < LANES; l++) begin
      if (grant[l]) begin
        out_beat = out_beat | {beat_error[l], beat_number[l], beat_index[l], 3'(l), beat_number[l] == 3'd7, beat_data[l]};
      end
    end
  end

endmodule
