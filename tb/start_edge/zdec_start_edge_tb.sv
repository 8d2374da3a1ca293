module zdec_start_edge_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import zdec_pkg::*;

  localparam int LANES = 8;
  localparam int SCAN_WIDTH = 4 * LANES + 4;
  localparam real CLK_PERIOD = 0.952;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.137;
  localparam real APB_DELAY = 2.0;
  localparam real RELEASE_DELAY = 5.0;

  localparam int CORE_RESET_CYCLES = 20;
  localparam int APB_RESET_CYCLES = 5;
  localparam int IDLE_CYCLES = 6;
  localparam int WAIT_LIMIT = 100;

  // words as {stop, minexp}; the previous minexp differs from the written one in every bit but bit 2,
  // where both differ from the reset value, so that every mix shows and none can pass for the reset word
  localparam logic [11:0] PREVIOUS_MINEXP = 12'h019;
  localparam logic [11:0] WRITTEN_MINEXP = 12'hFE2;
  localparam logic [12:0] PREVIOUS_WORD = {1'b0, PREVIOUS_MINEXP};
  localparam logic [12:0] WRITTEN_WORD = {1'b0, WRITTEN_MINEXP};
  localparam logic [12:0] RESET_WORD = {1'b0, MINEXP_RESET};
  localparam logic [1:0] WRITE_QUEUED = 2'd1;

  // d is how long before the start edge presetn falls
  real step_ps = 0.5;
  real locate_ps = 2.0;
  real early_ps = -1500.0;
  real late_ps = 3000.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [511:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [2:0] m_axis_tid;
  logic [35:0] m_axis_tuser;
  logic [SCAN_WIDTH-1:0] scan_out;

  zdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata('0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // netlist registers
  logic [12:0] receiver_word;
  logic receiver_clock;
  logic request_seen;
  logic receiver_ack;
  logic core_reset_n;
  logic sender_request;
  logic sender_unsent;
  logic sender_ack_seen;
  logic [12:0] sender_word;
  logic [1:0] write_state;
  logic apb_reset_n;
  logic start_allowed;

  `include "start_edge_probes.svh"

  // clocks
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin : watchdog
    #2ms;
    $error("START EDGE FAIL: watchdog expired at %0.3f ns", $realtime);
    $finish;
  end

  function automatic void stop_run(string reason);
    $error("START EDGE FAIL: %s (at %0.3f ns)", reason, $realtime);
    $finish;
  endfunction

  // loads of the core's receiver, sampled mid-cycle at its own clock pin
  logic [12:0] loads [$];
  logic load_pending = 1'b0;

  always @(negedge receiver_clock) begin
    if (load_pending === 1'b1) begin
      loads.push_back(receiver_word);
    end
    load_pending = request_seen && !receiver_ack && core_reset_n;
  end

  function automatic string word_list(logic [12:0] words [$]);
    string text;
    text = "";
    foreach (words[index]) begin
      text = {text, $sformatf(" 0x%04h", words[index])};
    end
    return words.size() == 0 ? " none" : text;
  endfunction

  // apb
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(posedge pclk);
    #(APB_DELAY);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #(APB_DELAY);
    penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        stop_run($sformatf("no pready for 0x%03h", address));
      end
    end while (pready !== 1'b1);
    if (pslverr !== 1'b0) begin
      stop_run($sformatf("pslverr on 0x%03h", address));
    end
    read_data = prdata;
    #(APB_DELAY);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) begin
      @(posedge pclk);
    end
  endtask

  task automatic wait_settled();
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, '0, status);
      reads++;
      if (reads > WAIT_LIMIT) begin
        stop_run("settings still busy");
      end
    end while (status[1] !== 1'b0);
    wait_pclk(IDLE_CYCLES);
  endtask

  task automatic wait_reset_word();
    int cycles;
    cycles = 0;
    while (loads.size() == 0 || loads[$] !== RESET_WORD) begin
      @(posedge pclk);
      cycles++;
      if (cycles > WAIT_LIMIT) begin
        stop_run($sformatf("the reset word never reached the core, loads%s", word_list(loads)));
      end
    end
  endtask

  // one sequence: the previous word, then the write whose start meets the fall of presetn
  typedef struct {
    logic [16:0] taken;
    logic [12:0] word;
    logic request;
  } step_t;

  int steps = 0;
  int bad_steps = 0;
  real bad_low;
  real bad_high;
  logic [12:0] bad_words [$];
  logic [16:0] reference_taken;
  logic [16:0] reference_held;
  logic [16:0] sensitive;

  function automatic int taken_count(logic [16:0] sample);
    return $countones(~(sample ^ reference_taken) & sensitive);
  endfunction

  task automatic run_step(input string kind, input real d_ps, output step_t result);
    logic [31:0] ignored;
    logic [12:0] setup_loads [$];
    real start_edge;
    bit bad;
    string verdict;

    loads.delete();
    apb_access(1'b1, ADDR_MINEXP, 32'(signed'(PREVIOUS_MINEXP)), ignored);
    wait_settled();
    setup_loads = loads;
    if (setup_loads.size() != 1 || setup_loads[0] !== PREVIOUS_WORD) begin
      stop_run($sformatf("the previous word loaded as%s", word_list(setup_loads)));
    end

    loads.delete();
    @(posedge pclk);
    #(APB_DELAY);
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = ADDR_MINEXP;
    pwdata = 32'(signed'(WRITTEN_MINEXP));
    @(posedge pclk);
    #(APB_DELAY);
    penable = 1'b1;

    // the write lands at this edge, and the handshake starts at the next
    @(posedge pclk);
    start_edge = $realtime + PCLK_PERIOD;
    #(APB_DELAY);
    if (!(sender_unsent === 1'b1 && sender_request === 1'b0 && sender_ack_seen === 1'b0 && apb_reset_n === 1'b1 &&
          start_allowed === 1'b1 && write_state === WRITE_QUEUED && sender_word === PREVIOUS_WORD)) begin
      stop_run($sformatf("no start due at the edge: unsent %b request %b ack %b reset_n %b allowed %b state %0d word 0x%04h",
                         sender_unsent, sender_request, sender_ack_seen, apb_reset_n, start_allowed, write_state,
                         sender_word));
    end

    fork
      begin
        #(start_edge - d_ps / 1000.0 - $realtime);
        presetn = 1'b0;
      end
      begin
        @(posedge pclk);
        #(APB_DELAY);
        result.taken = {sender_request, sender_unsent, write_state, sender_word};
        result.word = sender_word;
        result.request = sender_request;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
      end
    join

    wait_pclk(APB_RESET_CYCLES);
    #(RELEASE_DELAY);
    presetn = 1'b1;
    wait_reset_word();
    wait_settled();

    // every load is a word that was written or the reset word, and the reset word comes last
    bad = 1'b0;
    foreach (loads[index]) begin
      if (!(loads[index] inside {PREVIOUS_WORD, WRITTEN_WORD, RESET_WORD})) begin
        bad = 1'b1;
      end
    end
    if (loads[$] !== RESET_WORD) begin
      bad = 1'b1;
    end
    steps++;
    verdict = bad ? "MIXED" : "ok";
    if (bad) begin
      if (bad_steps == 0 || d_ps < bad_low) bad_low = d_ps;
      if (bad_steps == 0 || d_ps > bad_high) bad_high = d_ps;
      bad_steps++;
      foreach (loads[index]) begin
        if (!(loads[index] inside {PREVIOUS_WORD, WRITTEN_WORD, RESET_WORD, bad_words})) begin
          bad_words.push_back(loads[index]);
        end
      end
    end
    $display("step %3d %s d %7.1f ps  request %b  sender word 0x%04h  sender flops %05h  core loaded%s  %s",
             steps, kind, d_ps, result.request, result.word, result.taken, word_list(loads), verdict);
  endtask

  // bring-up
  task automatic bring_up();
    fork
      begin
        repeat (CORE_RESET_CYCLES) begin
          @(posedge clk);
        end
        #(CLK_PERIOD / 4.0);
        rst_n = 1'b1;
      end
      begin
        wait_pclk(APB_RESET_CYCLES);
        #(RELEASE_DELAY);
        presetn = 1'b1;
      end
    join
    wait_reset_word();
    wait_settled();
    if (loads.size() != 1) begin
      stop_run($sformatf("bring-up loaded%s", word_list(loads)));
    end
    $display("bring-up: core loaded%s", word_list(loads));
  endtask

  function automatic real on_grid(real value, real origin);
    return origin + $floor((value - origin) / step_ps + 0.5) * step_ps;
  endfunction

  initial begin
    step_t early;
    step_t late;
    step_t probe;
    real full_ps;
    real part_ps;
    real empty_ps;
    real low;
    real high;
    real d;
    int sweep_steps;
    int first_count;
    int last_count;

    void'($value$plusargs("step_ps=%f", step_ps));
    void'($value$plusargs("locate_ps=%f", locate_ps));
    void'($value$plusargs("early_ps=%f", early_ps));
    void'($value$plusargs("late_ps=%f", late_ps));
    // presetn falls after the edge at which the write lands and before the testbench samples the start
    if (step_ps <= 0.0 || locate_ps < 2.0 * step_ps || early_ps < -1000.0 * APB_DELAY + 100.0 ||
        late_ps > 1000.0 * (PCLK_PERIOD - APB_DELAY) - 100.0 || early_ps >= late_ps) begin
      stop_run("step, locate, early or late out of range");
    end
    bring_up();

    // the start taken whole and held back whole
    run_step("early ", early_ps, early);
    run_step("late  ", late_ps, late);
    reference_taken = early.taken;
    reference_held = late.taken;
    sensitive = reference_taken ^ reference_held;
    if (early.request !== 1'b1 || early.word !== WRITTEN_WORD || late.request !== 1'b0) begin
      stop_run("the reference steps did not take the start whole and hold it back whole");
    end
    $display("start flops: %05h of {request, unsent, write_state, word} take the start at the edge", sensitive);

    // bisect for the last d with every flop taking the start and the first with none
    low = early_ps;
    high = late_ps;
    while (high - low > locate_ps) begin
      d = on_grid((low + high) / 2.0, early_ps);
      run_step("locate", d, probe);
      if (taken_count(probe.taken) == $countones(sensitive)) low = d; else high = d;
    end
    full_ps = low;
    part_ps = high;
    low = full_ps;
    high = late_ps;
    while (high - low > locate_ps) begin
      d = on_grid((low + high) / 2.0, early_ps);
      run_step("locate", d, probe);
      if (taken_count(probe.taken) == 0) high = d; else low = d;
    end
    empty_ps = high;
    $display("window: every flop takes the start at d %0.1f ps, the first misses it at %0.1f ps, none takes it from %0.1f ps",
             full_ps, part_ps, empty_ps);

    // sweep from a whole start to none
    sweep_steps = int'((empty_ps - full_ps) / step_ps) + 1;
    for (int index = 0; index < sweep_steps; index++) begin
      run_step("sweep ", full_ps + index * step_ps, probe);
      last_count = taken_count(probe.taken);
      if (index == 0) first_count = last_count;
    end
    if (first_count != $countones(sensitive) || last_count != 0) begin
      stop_run($sformatf("the sweep did not cross the window: %0d and %0d flops took the start at its ends",
                         first_count, last_count));
    end

    if (bad_steps != 0) begin
      $error("START EDGE FAIL: %0d of %0d steps from d %0.1f to %0.1f ps loaded words never written:%s",
             bad_steps, steps, bad_low, bad_high, word_list(bad_words));
    end else begin
      $display("START EDGE PASS: %0d steps, %0d in the sweep from d %0.1f to %0.1f ps at %0.1f ps",
               steps, sweep_steps, full_ps, empty_ps, step_ps);
    end
    $finish;
  end

endmodule
