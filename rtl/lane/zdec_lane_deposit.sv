module zdec_lane_deposit (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [5:0]  write_plane,
  input  logic [63:0] write_data,
  input  logic        mask_clear,
  input  logic [3:0]  read_row,
  output logic [63:0] read_data0,
  output logic [63:0] read_data1,
  output logic [63:0] read_data2,
  output logic [63:0] read_data3
);

  // spatial place x + 4y + 16z of each coefficient, in ZFP's sequency order (perm_3)
  localparam logic [5:0] ZFP_PLACE [64] = '{
     0,
     1,  4, 16,
    20, 17,  5,
     2,  8, 32,
    21,
     6, 18, 24,  9, 33, 36,
     3, 12, 48,
    22, 25, 37,
    40, 34, 10,
     7, 19, 28, 13, 49, 52,
    41, 38, 26,
    23, 29, 53,
    11, 35, 44, 14, 50, 56,
    42,
    27, 39, 45, 30, 54, 57,
    60, 51, 15,
    43, 46, 58,
    61, 55, 31,
    62, 59, 47,
    63
  };

  // bank b reads x = (b - y - z) mod 4 of the x-row y = row mod 4, z = row / 4
  function automatic int read_coefficient(input int bank, input int row);
    int y;
    int z;
    int x;
    y = row % 4;
    z = row / 4;
    x = (bank - y - z + 8) % 4;
    read_coefficient = 0;
    for (int coefficient = 0; coefficient < 64; coefficient++) begin
      if (int'(ZFP_PLACE[coefficient]) == x + 4 * y + 16 * z) begin
        read_coefficient = coefficient;
      end
    end
  endfunction

  logic [63:0] plane_enable;
  logic [63:0] plane_clock;
  logic [63:0] written;
  logic [63:0] coefficient_bits [64];
  logic [63:0] bank_candidates [4][16];
  logic [63:0] bank_data [4];

  // one gated column per plane
  for (genvar plane = 0; plane < 64; plane++) begin : g_plane
    assign plane_enable[plane] = write_valid && write_plane == 6'(plane);

    zdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (plane_enable[plane]),
      .test_enable (scan_en),
      .gated_clk   (plane_clock[plane])
    );

    logic [63:0] column;

    always_ff @(posedge plane_clock[plane]) begin
      column <= write_data;
    end
  end

  // planes written for the current block
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
    end else begin
      written <= (mask_clear ? 64'd0 : written) | plane_enable;
    end
  end

  // read ports
  for (genvar coefficient = 0; coefficient < 64; coefficient++) begin : g_coefficient
    for (genvar plane = 0; plane < 64; plane++) begin : g_bit
      assign coefficient_bits[coefficient][plane] = g_plane[plane].column[coefficient];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar row = 0; row < 16; row++) begin : g_row
      assign bank_candidates[bank][row] = coefficient_bits[read_coefficient(bank, row)];
    end
    assign bank_data[bank] = bank_candidates[bank][read_row] & written;
  end

  assign read_data0 = bank_data[0];
  assign read_data1 = bank_data[1];
  assign read_data2 = bank_data[2];
  assign read_data3 = bank_data[3];

endmodule
