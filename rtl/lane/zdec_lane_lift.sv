module zdec_lane_lift (
  input  logic             clk,
  input  logic             reset,

  input  logic             lift_issue,
  input  logic [1:0]       lift_issue_rotation,
  input  logic             lift_issue_last,
  input  logic [3:0]       tile_read_enable,
  input  logic [3:0][5:0]  tile_read_address,
  input  logic [3:0][63:0] tile_read_data,

  output logic             lift_claims_write,
  output logic             lift_block_done,
  output logic [1:0]       lift_block_slot,

  output logic             lift_write,
  output logic [3:0][5:0]  lift_write_address,
  output logic [3:0][63:0] lift_write_data,

  input  logic             tile_write_enable,
  input  logic [3:0][5:0]  tile_write_address
);

  logic            read_valid;
  logic [1:0]      read_rotation;
  logic            read_last;
  logic [3:0][5:0] read_address;

  logic            first_valid;
  logic [1:0]      first_rotation;
  logic            first_last;
  logic [3:0][5:0] first_address;
  logic [63:0]     first_x;
  logic [63:0]     first_y;
  logic [63:0]     first_z;
  logic [63:0]     first_w;

  // pipeline control
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      first_valid <= 1'b0;
    end else begin
      read_valid <= lift_issue;
      first_valid <= read_valid;
    end
  end

  assign lift_claims_write = read_valid;
  assign lift_block_done = first_valid && first_last;
  assign lift_block_slot = first_address[0][5:4];

  // read: element k of the row lies in bank (rotation + k) mod 4
  logic [63:0] read_x;
  logic [63:0] read_y;
  logic [63:0] read_z;
  logic [63:0] read_w;

  always_ff @(posedge clk) begin
    read_rotation <= lift_issue_rotation;
    read_last <= lift_issue_last;
    read_address <= tile_read_address;
  end

  assign read_x = tile_read_data[read_rotation];
  assign read_y = tile_read_data[read_rotation + 2'd1];
  assign read_z = tile_read_data[read_rotation + 2'd2];
  assign read_w = tile_read_data[read_rotation + 2'd3];

  // first stage
  always_ff @(posedge clk) begin
    first_rotation <= read_rotation;
    first_last <= read_last;
    first_address <= read_address;
    first_y <= read_y + {read_w[63], read_w[63:1]};
    first_w <= read_w;
    first_z <= read_z + read_x;
    first_x <= read_x - read_z;
  end

  // last stage: the remaining ten steps folded into one sum of four terms for each output
  logic [63:0]      first_half;
  logic [3:0][63:0] result;

  assign first_half = {first_y[63], first_y[63:1]};
  assign result[0] = first_x - first_w + first_half + first_y;
  assign result[1] = first_z + first_y + first_w - first_half;
  assign result[2] = first_z - first_y - first_w + first_half;
  assign result[3] = first_x + first_w - first_half - first_y;

  assign lift_write = first_valid;
  assign lift_write_address = first_address;

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    assign lift_write_data[bank] = result[2'(bank) - first_rotation];
  end

  // no read may reach a word whose write has not landed
  for (genvar bank = 0; bank < 4; bank++) begin : g_hazard
    assert property (@(posedge clk) disable iff (reset)
      tile_read_enable[bank] |->
        !(read_valid && read_address[bank] == tile_read_address[bank])
        && !(first_valid && first_address[bank] == tile_read_address[bank])
        && !(tile_write_enable && tile_write_address[bank] == tile_read_address[bank]));
  end

endmodule
