module zdec_dispatch #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   settings_valid,
  input  logic                   stop,
  input  logic [11:0]            minexp,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic [511:0]           s_axis_tdata,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tuser,
  output logic [LANES-1:0]       link_valid,
  output logic [LANES-1:0]       link_last,
  output logic [LANES-1:0][63:0] link_data,
  input  logic [LANES-1:0]       link_credit,
  output logic                   event_chunk,
  output logic                   event_block_in,
  output logic                   event_header_error,
  output logic                   event_truncated,
  output logic                   event_overlong,
  output logic                   event_beat_discarded
);

  logic         beat_valid;
  logic         beat_ready;
  logic [511:0] beat_data;
  logic         beat_last;
  logic         beat_user;
  logic [11:0]  beat_minexp;

  zdec_input_slice u_input_slice (
    .clk            (clk),
    .reset          (reset),
    .settings_valid (settings_valid),
    .stop           (stop),
    .minexp         (minexp),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_user      (beat_user),
    .beat_minexp    (beat_minexp)
  );

  logic        table_write;
  logic [1:0]  table_beat;
  logic        table_free;
  logic        table_shift;
  logic [18:0] table_head;
  logic        cutter_idle;
  logic        cutter_room;
  logic        chunk_start;
  logic [6:0]  chunk_count;
  logic [18:0] chunk_payload_bits;
  logic [31:0] chunk_first_index;
  logic [11:0] chunk_minexp;
  logic        payload_push;
  logic        payload_end;
  logic        end_push;

  zdec_chunk_parser u_chunk_parser (
    .clk                  (clk),
    .reset                (reset),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .beat_user            (beat_user),
    .beat_minexp          (beat_minexp),
    .table_write          (table_write),
    .table_beat           (table_beat),
    .table_free           (table_free),
    .cutter_idle          (cutter_idle),
    .cutter_room          (cutter_room),
    .chunk_start          (chunk_start),
    .chunk_count          (chunk_count),
    .chunk_payload_bits   (chunk_payload_bits),
    .chunk_first_index    (chunk_first_index),
    .chunk_minexp         (chunk_minexp),
    .payload_push         (payload_push),
    .payload_end          (payload_end),
    .end_push             (end_push),
    .event_chunk          (event_chunk),
    .event_header_error   (event_header_error),
    .event_truncated      (event_truncated),
    .event_overlong       (event_overlong),
    .event_beat_discarded (event_beat_discarded)
  );

  zdec_offset_table u_offset_table (
    .clk        (clk),
    .write      (table_write),
    .write_beat (table_beat),
    .write_data (beat_data),
    .shift      (table_shift),
    .head       (table_head)
  );

  logic [7:0]       credit_need;
  logic [LANES-1:0] credit_take;
  logic [LANES-1:0] credit_enough;

  zdec_link_credit #(.LANES(LANES)) u_link_credit (
    .clk         (clk),
    .reset       (reset),
    .link_credit (link_credit),
    .need        (credit_need),
    .take        (credit_take),
    .enough      (credit_enough)
  );

  zdec_block_cutter #(.LANES(LANES)) u_block_cutter (
    .clk                (clk),
    .reset              (reset),
    .chunk_start        (chunk_start),
    .chunk_count        (chunk_count),
    .chunk_payload_bits (chunk_payload_bits),
    .chunk_first_index  (chunk_first_index),
    .chunk_minexp       (chunk_minexp),
    .cutter_idle        (cutter_idle),
    .cutter_room        (cutter_room),
    .table_free         (table_free),
    .table_head         (table_head),
    .table_shift        (table_shift),
    .payload_push       (payload_push),
    .payload_end        (payload_end),
    .end_push           (end_push),
    .payload_data       (beat_data),
    .credit_need        (credit_need),
    .credit_take        (credit_take),
    .credit_enough      (credit_enough),
    .link_valid         (link_valid),
    .link_last          (link_last),
    .link_data          (link_data),
    .event_block_in     (event_block_in)
  );

endmodule
