module zdec #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic [511:0]         s_axis_tdata,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tuser,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic [511:0]         m_axis_tdata,
  output logic                 m_axis_tlast,
  output logic [2:0]           m_axis_tid,
  output logic [35:0]          m_axis_tuser,
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [11:0]          paddr,
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,
  input  logic                 scan_en,
  input  logic [4*LANES+3:0]   scan_in,
  output logic [4*LANES+3:0]   scan_out
);

  // resets
  logic core_reset_n;
  logic core_reset;
  logic apb_reset_n;
  logic apb_start_allowed;

  zdec_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_n    (core_reset_n)
  );

  zdec_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset_n    (apb_reset_n)
  );

  // the APB side starts no settings handshake while presetn is low, from power-on on
  zdec_start_guard u_apb_start_guard (
    .clk        (pclk),
    .reset_n_in (presetn),
    .allowed    (apb_start_allowed)
  );

  assign core_reset = !core_reset_n;

  // settings and events
  logic        settings_valid;
  logic        stop;
  logic [11:0] minexp;
  logic        event_chunk;
  logic        event_block_in;
  logic        event_block_out;
  logic        event_header_error;
  logic        event_truncated;
  logic        event_overlong;
  logic        event_decode_error;
  logic        event_beat_discarded;

  zdec_control u_control (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .pclk                 (pclk),
    .apb_reset_n          (apb_reset_n),
    .apb_start_allowed    (apb_start_allowed),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .paddr                (paddr),
    .pwdata               (pwdata),
    .prdata               (prdata),
    .pready               (pready),
    .pslverr              (pslverr),
    .settings_valid       (settings_valid),
    .stop                 (stop),
    .minexp               (minexp),
    .event_chunk          (event_chunk),
    .event_block_in       (event_block_in),
    .event_block_out      (event_block_out),
    .event_header_error   (event_header_error),
    .event_truncated      (event_truncated),
    .event_overlong       (event_overlong),
    .event_decode_error   (event_decode_error),
    .event_beat_discarded (event_beat_discarded)
  );

  // lane links, registered inside dispatch, collect and the lanes
  logic [LANES-1:0]       link_valid;
  logic [LANES-1:0]       link_last;
  logic [LANES-1:0][63:0] link_data;
  logic [LANES-1:0]       link_credit;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_last;
  logic [LANES-1:0]       lane_error;
  logic [LANES-1:0][31:0] lane_index;
  logic [LANES-1:0][63:0] lane_data;
  logic [LANES-1:0]       lane_credit;

  zdec_dispatch #(.LANES(LANES)) u_dispatch (
    .clk                  (clk),
    .reset                (core_reset),
    .settings_valid       (settings_valid),
    .stop                 (stop),
    .minexp               (minexp),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .link_valid           (link_valid),
    .link_last            (link_last),
    .link_data            (link_data),
    .link_credit          (link_credit),
    .event_chunk          (event_chunk),
    .event_block_in       (event_block_in),
    .event_header_error   (event_header_error),
    .event_truncated      (event_truncated),
    .event_overlong       (event_overlong),
    .event_beat_discarded (event_beat_discarded)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    zdec_lane u_lane (
      .clk        (clk),
      .rst_n      (core_reset_n),
      .in_valid   (link_valid[lane]),
      .in_last    (link_last[lane]),
      .in_data    (link_data[lane]),
      .out_credit (link_credit[lane]),
      .out_valid  (lane_valid[lane]),
      .out_last   (lane_last[lane]),
      .out_error  (lane_error[lane]),
      .out_index  (lane_index[lane]),
      .out_data   (lane_data[lane]),
      .in_credit  (lane_credit[lane]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[4*lane+3:4*lane]),
      .scan_out   (scan_out[4*lane+3:4*lane])
    );
  end

  zdec_collect #(.LANES(LANES)) u_collect (
    .clk                (clk),
    .reset              (core_reset),
    .lane_valid         (lane_valid),
    .lane_last          (lane_last),
    .lane_error         (lane_error),
    .lane_index         (lane_index),
    .lane_data          (lane_data),
    .lane_credit        (lane_credit),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tid         (m_axis_tid),
    .m_axis_tuser       (m_axis_tuser),
    .event_block_out    (event_block_out),
    .event_decode_error (event_decode_error)
  );

  // the top chains are stitched after placement
  assign scan_out[4*LANES+3:4*LANES] = '0;

endmodule
