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

  // reset and link inputs
  logic        reset_n;
  logic        reset;
  logic        link_valid;
  logic        link_last;
  logic [63:0] link_data;
  logic        credit_return;
  logic        front_credit;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = !reset_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
      credit_return <= 1'b0;
      out_credit <= 1'b0;
    end else begin
      link_valid <= in_valid;
      credit_return <= in_credit;
      out_credit <= front_credit;
    end
  end

  always_ff @(posedge clk) begin
    link_last <= in_last;
    link_data <= in_data;
  end

  // front end
  logic             row_valid;
  logic             row_ready;
  logic [3:0]       row_number;
  logic [3:0][63:0] row_data;
  logic             row_last;
  logic [31:0]      block_index;
  logic [10:0]      block_exponent;
  logic             block_error;

  zdec_lane_front u_front (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid       (link_valid),
    .in_last        (link_last),
    .in_data        (link_data),
    .out_credit     (front_credit),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_number     (row_number),
    .row_data0      (row_data[0]),
    .row_data1      (row_data[1]),
    .row_data2      (row_data[2]),
    .row_data3      (row_data[3]),
    .row_last       (row_last),
    .block_index    (block_index),
    .block_exponent (block_exponent),
    .block_error    (block_error)
  );

  // schedule
  logic             row_accept;
  logic [1:0]       fill_slot;
  logic             lift_claims_write;
  logic             lift_block_done;
  logic [1:0]       lift_block_slot;
  logic             lift_issue;
  logic [1:0]       lift_issue_rotation;
  logic             lift_issue_last;
  logic             credit_available;
  logic             beat_start;
  logic             restore_issue;
  logic [1:0]       restore_issue_bank;
  logic [1:0]       restore_issue_slot;
  logic             restore_issue_last;
  logic [3:0]       tile_read_enable;
  logic [3:0][5:0]  tile_read_address;
  logic [3:0][63:0] tile_read_data;

  zdec_lane_schedule u_schedule (
    .clk                 (clk),
    .reset               (reset),
    .row_valid           (row_valid),
    .row_last            (row_last),
    .row_ready           (row_ready),
    .row_accept          (row_accept),
    .fill_slot           (fill_slot),
    .lift_claims_write   (lift_claims_write),
    .lift_block_done     (lift_block_done),
    .lift_block_slot     (lift_block_slot),
    .lift_issue          (lift_issue),
    .lift_issue_rotation (lift_issue_rotation),
    .lift_issue_last     (lift_issue_last),
    .credit_available    (credit_available),
    .beat_start          (beat_start),
    .restore_issue       (restore_issue),
    .restore_issue_bank  (restore_issue_bank),
    .restore_issue_slot  (restore_issue_slot),
    .restore_issue_last  (restore_issue_last),
    .tile_read_enable    (tile_read_enable),
    .tile_read_address   (tile_read_address)
  );

  // tile banks
  logic             lift_write;
  logic [3:0][5:0]  lift_write_address;
  logic [3:0][63:0] lift_write_data;
  logic             tile_write_enable;
  logic [3:0][5:0]  tile_write_address;

  zdec_lane_tiles u_tiles (
    .clk                (clk),
    .reset              (reset),
    .row_accept         (row_accept),
    .fill_slot          (fill_slot),
    .row_number         (row_number),
    .row_data           (row_data),
    .lift_write         (lift_write),
    .lift_write_address (lift_write_address),
    .lift_write_data    (lift_write_data),
    .tile_read_enable   (tile_read_enable),
    .tile_read_address  (tile_read_address),
    .tile_read_data     (tile_read_data),
    .tile_write_enable  (tile_write_enable),
    .tile_write_address (tile_write_address)
  );

  // inverse lift
  zdec_lane_lift u_lift (
    .clk                 (clk),
    .reset               (reset),
    .lift_issue          (lift_issue),
    .lift_issue_rotation (lift_issue_rotation),
    .lift_issue_last     (lift_issue_last),
    .tile_read_enable    (tile_read_enable),
    .tile_read_address   (tile_read_address),
    .tile_read_data      (tile_read_data),
    .lift_claims_write   (lift_claims_write),
    .lift_block_done     (lift_block_done),
    .lift_block_slot     (lift_block_slot),
    .lift_write          (lift_write),
    .lift_write_address  (lift_write_address),
    .lift_write_data     (lift_write_data),
    .tile_write_enable   (tile_write_enable),
    .tile_write_address  (tile_write_address)
  );

  // restore
  logic        restore_valid;
  logic        restore_last;
  logic        restore_error;
  logic [31:0] restore_index;
  logic [63:0] restore_data;

  zdec_lane_restore u_restore (
    .clk                (clk),
    .reset              (reset),
    .info_write         (row_accept && row_last),
    .info_slot          (fill_slot),
    .info_index         (block_index),
    .info_exponent      (block_exponent),
    .info_error         (block_error),
    .restore_issue      (restore_issue),
    .restore_issue_bank (restore_issue_bank),
    .restore_issue_slot (restore_issue_slot),
    .restore_issue_last (restore_issue_last),
    .tile_read_data     (tile_read_data),
    .restore_valid      (restore_valid),
    .restore_last       (restore_last),
    .restore_error      (restore_error),
    .restore_index      (restore_index),
    .restore_data       (restore_data)
  );

  // output link
  zdec_lane_output u_output (
    .clk              (clk),
    .reset            (reset),
    .beat_start       (beat_start),
    .credit_return    (credit_return),
    .credit_available (credit_available),
    .restore_valid    (restore_valid),
    .restore_last     (restore_last),
    .restore_error    (restore_error),
    .restore_index    (restore_index),
    .restore_data     (restore_data),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_error        (out_error),
    .out_index        (out_index),
    .out_data         (out_data)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
