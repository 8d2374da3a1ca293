module zdec_output_assembler (
  input  logic         clk,
  input  logic         reset,
  input  logic         lane_valid,
  input  logic         lane_last,
  input  logic         lane_error,
  input  logic [31:0]  lane_index,
  input  logic [63:0]  lane_data,
  output logic         lane_credit,
  output logic         beat_full,
  output logic [511:0] beat_data,
  output logic [31:0]  beat_index,
  output logic         beat_error,
  output logic [2:0]   beat_number,
  input  logic         beat_take
);

  // lane outputs land in flops first
  logic        in_valid;
  logic        in_last;
  logic        in_error;
  logic [31:0] in_index;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_last <= lane_last;
    in_error <= lane_error;
    in_index <= lane_index;
    in_data <= lane_data;
  end

  // two beat slots, filled and emptied in turn
  logic [511:0] slot_data [2];
  logic [31:0]  slot_index [2];
  logic         slot_error [2];
  logic [2:0]   slot_number [2];
  logic [1:0]   slot_full;
  logic         write_slot;
  logic [2:0]   write_word;
  logic         read_slot;
  logic [2:0]   beat_count;
  logic         beat_done;

  assign beat_done = in_valid && write_word == 3'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full <= '0;
      write_slot <= 1'b0;
      write_word <= '0;
      read_slot <= 1'b0;
      beat_count <= '0;
      lane_credit <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (beat_done && write_slot == 1'(s)) begin
          slot_full[s] <= 1'b1;
        end else if (beat_take && read_slot == 1'(s)) begin
          slot_full[s] <= 1'b0;
        end
      end
      if (in_valid) begin
        write_word <= write_word + 3'd1;
      end
      if (beat_done) begin
        write_slot <= !write_slot;
        beat_count <= beat_count + 3'd1;
      end
      if (beat_take) begin
        read_slot <= !read_slot;
      end
      lane_credit <= beat_take;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar w = 0; w < 8; w++) begin : g_word
      always_ff @(posedge clk) begin
        if (in_valid && write_slot == 1'(s) && write_word == 3'(w)) begin
          slot_data[s][64*w +: 64] <= in_data;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (beat_done && write_slot == 1'(s)) begin
        slot_index[s] <= in_index;
        slot_error[s] <= in_error;
        slot_number[s] <= beat_count;
      end
    end
  end

  assign beat_full = slot_full[read_slot];
  assign beat_data = slot_data[read_slot];
  assign beat_index = slot_index[read_slot];
  assign beat_error = slot_error[read_slot];
  assign beat_number = slot_number[read_slot];

  // the lane spends a beat credit before the first double of a beat
  property room_for_beat;
    @(posedge clk) disable iff (reset) in_valid && write_word == '0 |-> !slot_full[write_slot];
  endproperty
  assert property (room_for_beat);

  property last_on_double_63;
    @(posedge clk) disable iff (reset) in_valid |-> in_last == (beat_done && beat_count == 3'd7);
  endproperty
  assert property (last_on_double_63);

endmodule
