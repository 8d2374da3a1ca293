module zdec_link_credit
  import zdec_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [LANES-1:0] link_credit,
  input  logic [7:0]       need,
  input  logic [LANES-1:0] take,
  output logic [LANES-1:0] enough
);

  logic [LANES-1:0] returned;
  logic [7:0]       credits [LANES];

  // credit pulses from the lanes are registered here
  always_ff @(posedge clk) begin
    if (reset) begin
      returned <= '0;
    end else begin
      returned <= link_credit;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0] kept;
    logic [7:0] spent;

    // both sums are ready before the late take arrives
    assign kept = credits[l] + 8'(returned[l]);
    assign spent = kept - need;

    always_ff @(posedge clk) begin
      if (reset) begin
        credits[l] <= 8'(STAGING_WORDS);
      end else begin
        credits[l] <= take[l] ? spent : kept;
      end
    end

    assign enough[l] = credits[l] >= need;

    // disabled until the synchronized reset is known, because the state before it is not
    property credit_range;
      @(posedge clk) disable iff (reset !== 1'b0) credits[l] <= 8'(STAGING_WORDS);
    endproperty
    assert property (credit_range);
  end

endmodule
