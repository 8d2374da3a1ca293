module zdec_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,
  output logic        out_credit,
  output logic        out_valid,
  output logic        out_last,
  output logic        out_error,
  output logic [31:0] out_index,
  output logic [63:0] out_data,
  input  logic        in_credit,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // the settings path runs outside the lanes, so they take nothing and send nothing
  assign out_credit = 1'b0;
  assign out_valid = 1'b0;
  assign out_last = 1'b0;
  assign out_error = 1'b0;
  assign out_index = '0;
  assign out_data = '0;
  assign scan_out = '0;

endmodule
