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
  // an edge, since the guard holds back the request and the pending flag's clear together. Its fall
  // comes without a clock, so it may meet a start at an edge: it reaches no flip-flop but the request,
  // the pending flag and the write state, which the synchronized reset sets two edges later, so the
  // core gets the previous settings word or the written one whole, and then the reset values.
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
