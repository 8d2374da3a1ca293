module zdec_lane_tiles (
  input  logic             clk,
  input  logic             reset,

  input  logic             row_accept,
  input  logic [1:0]       fill_slot,
  input  logic [3:0]       row_number,
  input  logic [3:0][63:0] row_data,

  input  logic             lift_write,
  input  logic [3:0][5:0]  lift_write_address,
  input  logic [3:0][63:0] lift_write_data,

  input  logic [3:0]       tile_read_enable,
  input  logic [3:0][5:0]  tile_read_address,
  output logic [3:0][63:0] tile_read_data,

  output logic             tile_write_enable,
  output logic [3:0][5:0]  tile_write_address
);

  localparam logic [63:0] NEGABINARY_MASK = 64'hAAAA_AAAA_AAAA_AAAA;

  logic             fill_valid;
  logic [5:0]       fill_address;
  logic [3:0][63:0] fill_data;

  // captured row
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= row_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (row_accept) begin
      fill_address <= {fill_slot, row_number};
      fill_data <= row_data;
    end
  end

  // write ports, shared by the lift and the rows
  logic [3:0][63:0] tile_write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_write_enable <= 1'b0;
    end else begin
      tile_write_enable <= lift_write || fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (lift_write) begin
        tile_write_address[bank] <= lift_write_address[bank];
        tile_write_data[bank] <= lift_write_data[bank];
      end else begin
        tile_write_address[bank] <= fill_address;
        tile_write_data[bank] <= (fill_data[bank] ^ NEGABINARY_MASK) - NEGABINARY_MASK;
      end
    end
  end

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    zdec_tile_ram u_ram (
      .clk           (clk),
      .read_enable   (tile_read_enable[bank]),
      .read_address  (tile_read_address[bank]),
      .read_data     (tile_read_data[bank]),
      .write_enable  (tile_write_enable),
      .write_address (tile_write_address[bank]),
      .write_data    (tile_write_data[bank])
    );
  end

  // the schedule holds rows back while the lift owns the write ports
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(lift_write && fill_valid));
    end
  end

endmodule
