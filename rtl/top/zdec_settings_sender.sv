module zdec_settings_sender (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        start_allowed,
  input  logic        settings_changed,
  input  logic        stop,
  input  logic [11:0] minexp,
  input  logic        settings_ack,
  input  logic        fetch_request,
  output logic        settings_req,
  output logic [12:0] settings_word,
  output logic        started,
  output logic        acknowledged,
  output logic        busy,
  output logic        core_ready
);

  logic ack_seen;
  logic fetch_seen;
  logic unsent;

  zdec_sync #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (settings_ack),
    .q   (ack_seen)
  );

  zdec_sync #(.WIDTH(1)) u_fetch_sync (
    .clk (pclk),
    .d   (fetch_request),
    .q   (fetch_seen)
  );

  // ready only out of reset and with no handshake open, so that the word never changes while the core
  // may sample it; started also needs the start guard high, so that no start comes from the power-on
  // state. The guard falls without a clock, so it reaches only the request's set term, the pending
  // flag's clear term and the write state's step (zdec_apb_regs), which the synchronized reset sets
  // two edges later whichever way each resolves; the word loads on start_ready alone, whole.
  logic start_ready;

  assign start_ready = reset_n && !settings_req && !ack_seen && (unsent || fetch_seen);
  assign started = start_ready && start_allowed;
  assign acknowledged = settings_req && ack_seen;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      settings_req <= 1'b0;
    end else if (started) begin
      settings_req <= 1'b1;
    end else if (acknowledged) begin
      settings_req <= 1'b0;
    end
  end

  // set by reset, so that the reset values reach the core as an ordinary update
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      unsent <= 1'b1;
    end else if (settings_changed) begin
      unsent <= 1'b1;
    end else if (started) begin
      unsent <= 1'b0;
    end
  end

  // no reset: loaded while a handshake may start, so it holds the registers' values whole when one
  // starts, and stays put from then until the handshake has closed
  always_ff @(posedge pclk) begin
    if (start_ready) begin
      settings_word <= {stop, minexp};
    end
  end

  // the return to zero after the ack carries nothing, so it does not count as busy
  assign busy = unsent || (settings_req && !ack_seen);
  assign core_ready = !fetch_seen;

endmodule
