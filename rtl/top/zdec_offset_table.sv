module zdec_offset_table (
  input  logic         clk,
  input  logic         write,
  input  logic [1:0]   write_beat,
  input  logic [511:0] write_data,
  input  logic         shift,
  output logic [18:0]  head
);

  // entry m holds offset m+1, the end of block m; offset 0 is always 0
  logic [18:0] entries [63];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 63; m++) begin
      if (write && write_beat == 2'((m + 1) / 16)) begin
        entries[m] <= write_data[32*((m + 1) % 16) +: 19];
      end else if (shift && m < 62) begin
        entries[m] <= entries[m + 1];
      end
    end
  end

  assign head = entries[0];

endmodule
