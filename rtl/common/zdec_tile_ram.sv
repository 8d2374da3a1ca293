module zdec_tile_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  sram2p_64x64 u_ram (
    .clk    (clk),
    .r_ce   (read_enable),
    .r_addr (read_address),
    .r_data (read_data),
    .w_ce   (write_enable),
    .w_addr (write_address),
    .w_data (write_data)
  );

endmodule
