module zdec_start_guard (
  input  logic clk,
  input  logic reset_n_in,
  output logic allowed
);

  // Low from the moment the reset input falls, also at power-on before the clock has run, and high
  // again two clock edges after it rises. It gates only the start of the settings handshake, so that
  // the APB side starts none from its power-on state in the clock edges before its synchronized reset
  // acts. Every register of the domain still takes its reset from zdec_reset_sync, whose assertion is
  // synchronous. Its release may come one edge before or after that reset's, and a start then only waits
  // an edge, since the guard holds back the whole start: request, word and pending flag alike.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign allowed = stage2;

endmodule
