module zdec_lane_schedule (
  input  logic            clk,
  input  logic            reset,

  input  logic            row_valid,
  input  logic            row_last,
  output logic            row_ready,
  output logic            row_accept,
  output logic [1:0]      fill_slot,

  input  logic            lift_claims_write,
  input  logic            lift_block_done,
  input  logic [1:0]      lift_block_slot,
  output logic            lift_issue,
  output logic [1:0]      lift_issue_rotation,
  output logic            lift_issue_last,

  input  logic            credit_available,
  output logic            beat_start,
  output logic            restore_issue,
  output logic [1:0]      restore_issue_bank,
  output logic [1:0]      restore_issue_slot,
  output logic            restore_issue_last,

  output logic [3:0]      tile_read_enable,
  output logic [3:0][5:0] tile_read_address
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLED = 2'd1;
  localparam logic [1:0] SLOT_LIFTED = 2'd2;

  localparam logic [1:0] PASS_Z = 2'd0;
  localparam logic [1:0] PASS_Y = 2'd1;
  localparam logic [1:0] PASS_X = 2'd2;

  // three idle cycles let the last write of a pass land before the next pass reads
  localparam logic [2:0] PASS_WAIT = 3'd3;

  logic [3:0][1:0] slot_state;

  logic [1:0] lift_slot;
  logic [1:0] lift_pass;
  logic [3:0] lift_step;
  logic [2:0] lift_wait;
  logic       lift_go;
  logic       lift_step_last;
  logic [1:0] lift_rotation;

  logic [1:0] restore_slot;
  logic [5:0] restore_value;
  logic       restore_go;
  logic       restore_block_end;
  logic [1:0] restore_bank;

  // row intake
  assign row_ready = (slot_state[fill_slot] == SLOT_FREE) && !lift_claims_write;
  assign row_accept = row_valid && row_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_slot <= '0;
    end else if (row_accept && row_last) begin
      fill_slot <= fill_slot + 2'd1;
    end
  end

  // a row reaches the banks three edges after it is taken, so the slot opens to the lift one edge late
  logic       fill_closing;
  logic [1:0] fill_closing_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_closing <= 1'b0;
    end else begin
      fill_closing <= row_accept && row_last;
    end
  end

  always_ff @(posedge clk) begin
    fill_closing_slot <= fill_slot;
  end

  // lift issue
  assign lift_go = (slot_state[lift_slot] == SLOT_FILLED) && (lift_wait == '0);
  assign lift_step_last = (lift_step == 4'd15);
  assign lift_rotation = lift_step[3:2] + lift_step[1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      lift_slot <= '0;
      lift_pass <= PASS_Z;
      lift_step <= '0;
      lift_wait <= '0;
    end else if (lift_go) begin
      lift_step <= lift_step + 4'd1;
      if (lift_step_last && lift_pass == PASS_X) begin
        lift_pass <= PASS_Z;
        lift_slot <= lift_slot + 2'd1;
      end else if (lift_step_last) begin
        lift_pass <= lift_pass + 2'd1;
        lift_wait <= PASS_WAIT;
      end
    end else if (lift_wait != '0) begin
      lift_wait <= lift_wait - 3'd1;
    end
  end

  // restore issue
  assign restore_block_end = (restore_value == 6'd63);
  assign restore_bank = restore_value[1:0] + restore_value[3:2] + restore_value[5:4];
  assign restore_go = (slot_state[restore_slot] == SLOT_LIFTED)
                    && !lift_go
                    && (restore_value[2:0] != '0 || credit_available);
  assign beat_start = restore_go && (restore_value[2:0] == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      restore_slot <= '0;
      restore_value <= '0;
    end else if (restore_go) begin
      restore_value <= restore_value + 6'd1;
      if (restore_block_end) begin
        restore_slot <= restore_slot + 2'd1;
      end
    end
  end

  // slot states
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_state <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (fill_closing && fill_closing_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_FILLED;
        end else if (lift_block_done && lift_block_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_LIFTED;
        end else if (restore_go && restore_block_end && restore_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_FREE;
        end
      end
    end
  end

  // read ports
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_read_enable <= '0;
      lift_issue <= 1'b0;
      restore_issue <= 1'b0;
    end else begin
      lift_issue <= lift_go;
      restore_issue <= restore_go;
      for (int bank = 0; bank < 4; bank++) begin
        tile_read_enable[bank] <= lift_go || (restore_go && restore_bank == 2'(bank));
      end
    end
  end

  // lift row words by bank
  logic [3:0][3:0] lift_word;

  for (genvar bank = 0; bank < 4; bank++) begin : g_word
    logic [1:0] element;

    assign element = 2'(bank) - lift_rotation;
    assign lift_word[bank] = (lift_pass == PASS_Z) ? {element, lift_step[3:2]}
                           : (lift_pass == PASS_Y) ? {lift_step[1:0], element}
                           : lift_step;
  end

  always_ff @(posedge clk) begin
    lift_issue_rotation <= lift_rotation;
    lift_issue_last <= lift_step_last && lift_pass == PASS_X;
    restore_issue_bank <= restore_bank;
    restore_issue_slot <= restore_slot;
    restore_issue_last <= restore_block_end;
    for (int bank = 0; bank < 4; bank++) begin
      if (lift_go) begin
        tile_read_address[bank] <= {lift_slot, lift_word[bank]};
      end else begin
        tile_read_address[bank] <= {restore_slot, restore_value[5:2]};
      end
    end
  end

  // one event per slot and cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(fill_closing && lift_block_done && fill_closing_slot == lift_block_slot));
      assert (!(lift_block_done && restore_go && restore_block_end && lift_block_slot == restore_slot));
    end
  end

endmodule
