module zdec_input_slice (
  input  logic         clk,
  input  logic         reset,
  input  logic         settings_valid,
  input  logic         stop,
  input  logic [11:0]  minexp,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [511:0] beat_data,
  output logic         beat_last,
  output logic         beat_user,
  output logic [11:0]  beat_minexp
);

  logic         accept;
  logic         take;
  logic         main_valid;
  logic [525:0] main_beat;
  logic         skid_valid;
  logic [525:0] skid_beat;
  logic         skid_valid_next;
  logic         between_chunks;
  logic         between_chunks_next;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign take = main_valid && beat_ready;
  assign skid_valid_next = main_valid && !take && (skid_valid || accept);
  assign between_chunks_next = accept ? s_axis_tlast : between_chunks;

  // ready is a flop, so a second beat may land while the first waits
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      between_chunks <= 1'b1;
      s_axis_tready <= 1'b0;
    end else begin
      main_valid <= (main_valid && !take) || skid_valid || accept;
      skid_valid <= skid_valid_next;
      between_chunks <= between_chunks_next;
      s_axis_tready <= !skid_valid_next && settings_valid && !(stop && between_chunks_next);
    end
  end

  // an empty slot loads whatever is on the port, so tvalid reaches only the control flops
  // minexp is sampled with each beat, so a header waiting here keeps the value in force when it was accepted
  always_ff @(posedge clk) begin
    if (!main_valid || take) begin
      main_beat <= skid_valid ? skid_beat : {minexp, s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
    if (!skid_valid) begin
      skid_beat <= {minexp, s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  assign beat_valid = main_valid;
  assign beat_data = main_beat[511:0];
  assign beat_last = main_beat[512];
  assign beat_user = main_beat[513];
  assign beat_minexp = main_beat[525:514];

endmodule
