module zdec_snapshot
  import zdec_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic [COUNTERS-1:0][31:0]   counts,
  input  logic                        snap_req,
  output logic                        snap_ack,
  output logic                        snap_loaded,
  output logic [COUNTERS-1:0][31:0]   snapshot
);

  logic req_seen;
  logic take;

  zdec_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (req_seen)
  );

  assign take = req_seen && !snap_ack;

  // ack follows the request in and out of reset, so it needs no reset of its own
  always_ff @(posedge clk) begin
    snap_ack <= req_seen;
  end

  // snap_loaded and snapshot are read in pclk without a synchronizer, because
  // they hold from the ack edge until the next request
  always_ff @(posedge clk) begin
    if (take) begin
      snap_loaded <= reset_n;
    end
  end

  always_ff @(posedge clk) begin
    if (take && reset_n) begin
      snapshot <= counts;
    end
  end

endmodule
