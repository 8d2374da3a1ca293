module zdec_collect #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0]       lane_last,
  input  logic [LANES-1:0]       lane_error,
  input  logic [LANES-1:0][31:0] lane_index,
  input  logic [LANES-1:0][63:0] lane_data,
  output logic [LANES-1:0]       lane_credit,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic [511:0]           m_axis_tdata,
  output logic                   m_axis_tlast,
  output logic [2:0]             m_axis_tid,
  output logic [35:0]            m_axis_tuser,
  output logic                   event_block_out,
  output logic                   event_decode_error
);

  logic [LANES-1:0]        beat_full;
  logic [LANES-1:0][511:0] beat_data;
  logic [LANES-1:0][31:0]  beat_index;
  logic [LANES-1:0]        beat_error;
  logic [LANES-1:0][2:0]   beat_number;
  logic [LANES-1:0]        beat_take;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    zdec_output_assembler u_output_assembler (
      .clk         (clk),
      .reset       (reset),
      .lane_valid  (lane_valid[l]),
      .lane_last   (lane_last[l]),
      .lane_error  (lane_error[l]),
      .lane_index  (lane_index[l]),
      .lane_data   (lane_data[l]),
      .lane_credit (lane_credit[l]),
      .beat_full   (beat_full[l]),
      .beat_data   (beat_data[l]),
      .beat_index  (beat_index[l]),
      .beat_error  (beat_error[l]),
      .beat_number (beat_number[l]),
      .beat_take   (beat_take[l])
    );
  end

  logic         merged_valid;
  logic         merged_ready;
  logic [551:0] merged_beat;

  zdec_output_merge #(.LANES(LANES)) u_output_merge (
    .clk         (clk),
    .reset       (reset),
    .beat_full   (beat_full),
    .beat_data   (beat_data),
    .beat_index  (beat_index),
    .beat_error  (beat_error),
    .beat_number (beat_number),
    .beat_take   (beat_take),
    .out_valid   (merged_valid),
    .out_ready   (merged_ready),
    .out_beat    (merged_beat)
  );

  zdec_output_slice #(.WIDTH(552)) u_output_slice (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (merged_valid),
    .in_ready  (merged_ready),
    .in_beat   (merged_beat),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_beat  ({m_axis_tuser, m_axis_tid, m_axis_tlast, m_axis_tdata})
  );

  // counted one cycle after the transfer, away from the port timing
  always_ff @(posedge clk) begin
    if (reset) begin
      event_block_out <= 1'b0;
      event_decode_error <= 1'b0;
    end else begin
      event_block_out <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      event_decode_error <= m_axis_tvalid && m_axis_tready && m_axis_tlast && m_axis_tuser[35];
    end
  end

endmodule
