module zdec_control
  import zdec_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        apb_start_allowed,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        settings_valid,
  output logic        stop,
  output logic [11:0] minexp,
  input  logic        event_chunk,
  input  logic        event_block_in,
  input  logic        event_block_out,
  input  logic        event_header_error,
  input  logic        event_truncated,
  input  logic        event_overlong,
  input  logic        event_decode_error,
  input  logic        event_beat_discarded
);

  logic                      register_stop;
  logic [11:0]               register_minexp;
  logic                      settings_changed;
  logic                      settings_started;
  logic                      settings_acknowledged;
  logic                      settings_busy;
  logic                      core_ready;
  logic                      settings_req;
  logic                      settings_ack;
  logic [12:0]               settings_word;
  logic                      fetch_request;
  logic                      snap_req;
  logic                      snap_ack;
  logic                      snap_loaded;
  logic [COUNTERS-1:0][31:0] snapshot;
  logic [COUNTERS-1:0][31:0] counts;
  logic [COUNTERS-1:0]       events;

  // pclk domain
  zdec_apb_regs u_apb_regs (
    .pclk                  (pclk),
    .reset_n               (apb_reset_n),
    .psel                  (psel),
    .penable               (penable),
    .pwrite                (pwrite),
    .paddr                 (paddr),
    .pwdata                (pwdata),
    .prdata                (prdata),
    .pready                (pready),
    .pslverr               (pslverr),
    .stop                  (register_stop),
    .minexp                (register_minexp),
    .settings_changed      (settings_changed),
    .settings_started      (settings_started),
    .settings_acknowledged (settings_acknowledged),
    .settings_busy         (settings_busy),
    .core_ready            (core_ready),
    .snap_req              (snap_req),
    .snap_ack              (snap_ack),
    .snap_loaded           (snap_loaded),
    .snapshot              (snapshot)
  );

  zdec_settings_sender u_settings_sender (
    .pclk             (pclk),
    .reset_n          (apb_reset_n),
    .start_allowed    (apb_start_allowed),
    .settings_changed (settings_changed),
    .stop             (register_stop),
    .minexp           (register_minexp),
    .settings_ack     (settings_ack),
    .fetch_request    (fetch_request),
    .settings_req     (settings_req),
    .settings_word    (settings_word),
    .started          (settings_started),
    .acknowledged     (settings_acknowledged),
    .busy             (settings_busy),
    .core_ready       (core_ready)
  );

  // clk domain
  zdec_settings_receiver u_settings_receiver (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .settings_req   (settings_req),
    .settings_word  (settings_word),
    .settings_ack   (settings_ack),
    .fetch_request  (fetch_request),
    .settings_valid (settings_valid),
    .stop           (stop),
    .minexp         (minexp)
  );

  assign events = {
    event_beat_discarded,
    event_decode_error,
    event_overlong,
    event_truncated,
    event_header_error,
    event_block_out,
    event_block_in,
    event_chunk
  };

  zdec_counters u_counters (
    .clk     (clk),
    .reset_n (core_reset_n),
    .events  (events),
    .counts  (counts)
  );

  zdec_snapshot u_snapshot (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .counts      (counts),
    .snap_req    (snap_req),
    .snap_ack    (snap_ack),
    .snap_loaded (snap_loaded),
    .snapshot    (snapshot)
  );

endmodule
