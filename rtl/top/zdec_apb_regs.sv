module zdec_apb_regs
  import zdec_pkg::*;
(
  input  logic                        pclk,
  input  logic                        reset_n,
  input  logic                        psel,
  input  logic                        penable,
  input  logic                        pwrite,
  input  logic [11:0]                 paddr,
  input  logic [31:0]                 pwdata,
  output logic [31:0]                 prdata,
  output logic                        pready,
  output logic                        pslverr,
  output logic                        stop,
  output logic [11:0]                 minexp,
  output logic                        settings_changed,
  input  logic                        settings_started,
  input  logic                        settings_acknowledged,
  input  logic                        settings_busy,
  input  logic                        core_ready,
  output logic                        snap_req,
  input  logic                        snap_ack,
  input  logic                        snap_loaded,
  input  logic [COUNTERS-1:0][31:0]   snapshot
);

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_QUEUED,
    WRITE_SENT
  } write_state_t;

  localparam logic [11:0] ADDR_LAST_COUNTER = ADDR_COUNTERS + 12'(4 * (COUNTERS - 1));

  logic         access;
  logic         aligned;
  logic         is_id;
  logic         is_control;
  logic         is_minexp;
  logic         is_status;
  logic         is_counter;
  logic         settings_write;
  logic         counter_read;
  logic         plain_read;
  logic [11:0]  counter_offset;
  logic [2:0]   counter_index;
  write_state_t write_state;
  logic         write_done;
  logic         ack_seen;
  logic         snap_done;

  // address decode
  assign access = psel && penable;
  assign aligned = paddr[1:0] == 2'b00;
  assign is_id = paddr == ADDR_ID;
  assign is_control = paddr == ADDR_CONTROL;
  assign is_minexp = paddr == ADDR_MINEXP;
  assign is_status = paddr == ADDR_STATUS;
  assign is_counter = aligned && paddr >= ADDR_COUNTERS && paddr <= ADDR_LAST_COUNTER;
  assign counter_offset = paddr - ADDR_COUNTERS;
  assign counter_index = counter_offset[4:2];

  assign settings_write = pwrite && (is_control || is_minexp);
  assign counter_read = !pwrite && is_counter;
  assign plain_read = !pwrite && (is_id || is_control || is_minexp || is_status);

  // settings write
  assign settings_changed = access && settings_write && write_state == WRITE_IDLE;
  assign write_done = write_state == WRITE_SENT && settings_acknowledged;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      stop <= 1'b0;
      minexp <= MINEXP_RESET;
    end else if (settings_changed) begin
      if (is_control) begin
        stop <= pwdata[0];
      end
      if (is_minexp) begin
        minexp <= pwdata[11:0];
      end
    end
  end

  // a handshake that starts in the cycle of the write still carries the old values
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      write_state <= WRITE_IDLE;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (settings_changed) begin
            write_state <= WRITE_QUEUED;
          end
        end
        WRITE_QUEUED: begin
          if (settings_started) begin
            write_state <= WRITE_SENT;
          end
        end
        WRITE_SENT: begin
          if (settings_acknowledged) begin
            write_state <= WRITE_IDLE;
          end
        end
        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  // counter snapshot request
  zdec_sync #(.WIDTH(1)) u_snap_ack_sync (
    .clk (pclk),
    .d   (snap_ack),
    .q   (ack_seen)
  );

  assign snap_done = snap_req && ack_seen;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      snap_req <= 1'b0;
    end else if (snap_done) begin
      snap_req <= 1'b0;
    end else if (psel && counter_read && !ack_seen) begin
      snap_req <= 1'b1;
    end
  end

  // completion
  always_comb begin
    pready = 1'b0;
    pslverr = 1'b0;
    if (access && reset_n) begin
      if (settings_write) begin
        pready = write_done;
      end else if (counter_read) begin
        pready = snap_done;
        pslverr = snap_done && !snap_loaded;
      end else begin
        pready = 1'b1;
        pslverr = !plain_read;
      end
    end
  end

  // read data
  always_comb begin
    prdata = '0;
    if (!pwrite) begin
      if (is_id) begin
        prdata = ID_VALUE;
      end
      if (is_control) begin
        prdata = {31'd0, stop};
      end
      if (is_minexp) begin
        prdata = {{20{minexp[11]}}, minexp};
      end
      if (is_status) begin
        prdata = {30'd0, settings_busy, core_ready};
      end
      if (is_counter && snap_done) begin
        prdata = snapshot[counter_index];
      end
    end
  end

endmodule
