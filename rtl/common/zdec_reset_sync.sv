module zdec_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n
);

  // assertion is synchronized too, so that every synchronous reset sees it at a clock edge
  zdec_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (reset_n_in),
    .q   (reset_n)
  );

endmodule
