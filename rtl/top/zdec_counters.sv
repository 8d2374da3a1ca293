module zdec_counters
  import zdec_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic [COUNTERS-1:0]         events,
  output logic [COUNTERS-1:0][31:0]   counts
);

  // events arrive from deep in the dispatch and collect logic, so they are registered before the adders
  logic [COUNTERS-1:0] event_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= events;
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_count
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        counts[index] <= '0;
      end else if (event_seen[index]) begin
        counts[index] <= counts[index] + 32'd1;
      end
    end
  end

endmodule
