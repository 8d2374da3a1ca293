module zdec_settings_receiver (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        settings_req,
  input  logic [12:0] settings_word,
  output logic        settings_ack,
  output logic        fetch_request,
  output logic        settings_valid,
  output logic        stop,
  output logic [11:0] minexp
);

  logic req_seen;
  logic load;

  zdec_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (settings_req),
    .q   (req_seen)
  );

  assign load = req_seen && !settings_ack && reset_n;

  // in reset the ack still follows the request, so the pclk side never waits on the core
  always_ff @(posedge clk) begin
    settings_ack <= req_seen;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_request <= 1'b1;
    end else if (load) begin
      fetch_request <= 1'b0;
    end
  end

  // settings_word is stable from before the request until the ack, so it needs no synchronizer
  always_ff @(posedge clk) begin
    if (load) begin
      {stop, minexp} <= settings_word;
    end
  end

  assign settings_valid = !fetch_request;

endmodule
