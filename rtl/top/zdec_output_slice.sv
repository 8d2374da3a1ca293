module zdec_output_slice #(
  parameter int WIDTH = 552
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_beat,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_beat
);

  logic             accept;
  logic             take;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_beat;

  assign accept = in_valid && in_ready;
  assign take = out_valid && out_ready;
  assign skid_valid_next = out_valid && !take && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= (out_valid && !take) || skid_valid || accept;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // an empty slot loads whatever is offered, so only the output register waits for tready
  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      out_beat <= skid_valid ? skid_beat : in_beat;
    end
    if (!skid_valid) begin
      skid_beat <= in_beat;
    end
  end

endmodule
