--- a/tb/zdec_tb.sv
+++ b/tb/zdec_tb.sv
@@ -509,6 +509,8 @@
   event apb_setup;
   longint apb_setup_cycle = 0;
   longint apb_done_cycle = 0;
+  real apb_setup_time = 0.0;
+  real apb_done_time = 0.0;
 
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output logic error, output bit completed);
@@ -525,6 +527,7 @@
       apb_busy = 1'b0;
       return;
     end
+    apb_setup_time = $realtime;
     #0.0011;
     psel = 1'b1;
     penable = 1'b0;
@@ -557,6 +560,7 @@
       end
     end
     apb_done_cycle = cycle;
+    apb_done_time = $realtime;
     #0.0011;
     psel = 1'b0;
     penable = 1'b0;
@@ -1668,7 +1672,8 @@
     if (header_beats != headers_seen) begin
       fail("a chunk header was taken while STOP was set");
     end
-    apb_read(REG_STATUS, 32'd1, 1'b0);
+    // STOP is in force and the input side is idle, so STOPPED reads 1 with CORE_READY
+    apb_read(REG_STATUS, 32'd5, 1'b0);
     apb_write(REG_CONTROL, 32'd0, 1'b0);
     wait_drain();
     check_counters("counters after STOP");
@@ -1709,6 +1714,869 @@
     $display("check registers: STATUS, counter snapshot and settings write during a core reset");
   endtask
 
+  // stop runs
+  localparam int STOP_POLLS = 60;
+  localparam real PCLK_NS = 10.0;
+
+  real last_clk_edge = 0.0;
+  real ready_fall_edge = -1.0;
+  real ready_rise_edge = -1.0;
+  real tlast_edges[$];
+  real header_edges[$];
+  logic ready_sampled = 1'b0;
+  bit hold_stopped = 1'b0;
+
+  // a sample at a clk edge shows the cycle before it, so a change of s_axis_tready belongs to the previous edge
+  always @(posedge clk) begin : stop_watch
+    if (s_axis_tready === 1'b0 && ready_sampled === 1'b1) begin
+      ready_fall_edge = last_clk_edge;
+    end
+    if (s_axis_tready === 1'b1 && ready_sampled !== 1'b1) begin
+      ready_rise_edge = last_clk_edge;
+    end
+    ready_sampled = s_axis_tready;
+    if (hold_stopped && s_axis_tready !== 1'b0) begin
+      fail("s_axis_tready rose after STOPPED read 1, with STOP still set");
+    end
+    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
+      if (s_axis_tuser) begin
+        header_edges.push_back($realtime);
+      end
+      if (s_axis_tlast) begin
+        tlast_edges.push_back($realtime);
+      end
+    end
+    last_clk_edge = $realtime;
+  end
+
+  // status reads
+  real status_times[$];
+  logic [31:0] status_values[$];
+  bit burst_running = 1'b0;
+  bit burst_stop = 1'b0;
+  real lead_done_time = 0.0;
+
+  function automatic void keep_status(logic [31:0] value, logic error);
+    if (error !== 1'b0 || $isunknown(value)) begin
+      fail($sformatf("STATUS read returned %08h with pslverr %b", value, error));
+    end
+    if (value[31:3] !== '0) begin
+      fail($sformatf("STATUS reads %08h, bits 31:3 set", value));
+    end
+    status_times.push_back(apb_done_time);
+    status_values.push_back(value);
+  endfunction
+
+  task automatic read_status(output logic [31:0] value);
+    logic error;
+    bit completed;
+    apb_transfer(1'b0, REG_STATUS, '0, value, error, completed);
+    if (!completed) begin
+      fail("STATUS read abandoned");
+    end
+    keep_status(value, error);
+  endtask
+
+  // psel stays high from one read to the next, so a read completes at every second pclk edge; a CONTROL write
+  // may lead, and the first read then completes two edges after it
+  task automatic status_burst(int limit, bit lead_write, logic [31:0] control);
+    int reads;
+    int waits;
+    while (apb_busy) begin
+      @(posedge pclk);
+    end
+    apb_busy = 1'b1;
+    burst_running = 1'b1;
+    reads = 0;
+    @(posedge pclk);
+    apb_setup_time = $realtime;
+    #0.0011;
+    psel = 1'b1;
+    penable = 1'b0;
+    pwrite = lead_write;
+    paddr = lead_write ? REG_CONTROL : REG_STATUS;
+    pwdata = control;
+    apb_setup_cycle = cycle;
+    ->apb_setup;
+    forever begin
+      @(posedge pclk);
+      #0.0011;
+      penable = 1'b1;
+      waits = 0;
+      do begin
+        @(posedge pclk);
+        waits++;
+        if (waits > 3000) begin
+          fail("STATUS burst stalled");
+        end
+      end while (pready !== 1'b1);
+      apb_done_time = $realtime;
+      apb_done_cycle = cycle;
+      if (pwrite) begin
+        if (pslverr !== 1'b0) begin
+          fail($sformatf("CONTROL write of %08h: pslverr %b", control, pslverr));
+        end
+        lead_done_time = $realtime;
+      end else begin
+        keep_status(prdata, pslverr);
+        reads++;
+      end
+      if (reads >= limit || (burst_stop && reads > 0)) begin
+        break;
+      end
+      #0.0011;
+      penable = 1'b0;
+      pwrite = 1'b0;
+      paddr = REG_STATUS;
+    end
+    #0.0011;
+    psel = 1'b0;
+    penable = 1'b0;
+    burst_stop = 1'b0;
+    burst_running = 1'b0;
+    apb_busy = 1'b0;
+  endtask
+
+  task automatic wait_stopped(logic value, int limit, string what);
+    logic [31:0] status;
+    int polls;
+    polls = 0;
+    do begin
+      read_status(status);
+      polls++;
+      if (polls > limit && status[2] !== value) begin
+        fail($sformatf("%s: STOPPED still reads %b after %0d STATUS reads", what, status[2], polls));
+      end
+    end while (status[2] !== value);
+  endtask
+
+  task automatic wait_dispatched();
+    logic [31:0] value;
+    logic error;
+    int reads;
+    reads = 0;
+    do begin
+      read_counter(BLOCKS_IN, value, error);
+      reads++;
+      if (reads > 200) begin
+        fail($sformatf("BLOCKS_IN stays at %0d, %0d blocks taken", value, model[BLOCKS_IN]));
+      end
+    end while (error !== 1'b0 || value !== model[BLOCKS_IN]);
+  endtask
+
+  // pclk edges after a clk edge up to a read's completing edge, 0 or less for a read that completed before it
+  function automatic int pclk_edges_since(real change, real read_time);
+    if (read_time < change) begin
+      return -int'($floor((change - read_time) / PCLK_NS));
+    end
+    return int'($floor((read_time - change) / PCLK_NS)) + 1;
+  endfunction
+
+  // the flag changes at a clk edge between earliest and latest and reaches STATUS at the second or third pclk edge
+  // after it; a read sees the synchronizer as it was just before its completing edge, so a read completing at the
+  // second edge after earliest must show the old value and one completing at the fourth edge after latest the new
+  function automatic void check_stopped_reads(int first, logic old_value, real earliest, real latest, string what);
+    bit moved;
+    real read_time;
+    moved = 1'b0;
+    for (int read = first; read < status_values.size(); read++) begin
+      read_time = status_times[read];
+      if (status_values[read][2] !== old_value) begin
+        if (pclk_edges_since(earliest, read_time) <= 2) begin
+          fail($sformatf("%s: STOPPED read %b at %0.3f ns, %0d pclk edges after the earliest change", what,
+                         status_values[read][2], read_time, pclk_edges_since(earliest, read_time)));
+        end
+        moved = 1'b1;
+      end else if (moved) begin
+        fail($sformatf("%s: STOPPED went back to %b at %0.3f ns", what, old_value, read_time));
+      end else if (pclk_edges_since(latest, read_time) >= 4) begin
+        fail($sformatf("%s: STOPPED still read %b at %0.3f ns, %0d pclk edges after the change", what, old_value,
+                       read_time, pclk_edges_since(latest, read_time)));
+      end
+    end
+  endfunction
+
+  function automatic void check_other_bits(int first, logic [1:0] expected, real cutoff, string what);
+    for (int read = first; read < status_values.size() && status_times[read] < cutoff; read++) begin
+      if (status_values[read][1:0] !== expected) begin
+        fail($sformatf("%s: STATUS read %08h at %0.3f ns, bits 1:0 expected %b", what, status_values[read],
+                       status_times[read], expected));
+      end
+    end
+  endfunction
+
+  // CORE_READY falls once, and no later than the released bench's read nine pclk edges into a core reset;
+  // SETTINGS_BUSY is left alone, because the APB side goes on sending while the core acknowledges from reset
+  function automatic void check_ready_falls(int first, real fallen, string what);
+    bit gone;
+    gone = 1'b0;
+    for (int read = first; read < status_values.size(); read++) begin
+      if (status_times[read] < fallen) begin
+        continue;
+      end
+      if (status_values[read][0] === 1'b0) begin
+        gone = 1'b1;
+      end else if (gone) begin
+        fail($sformatf("%s: CORE_READY read 1 again at %0.3f ns", what, status_times[read]));
+      end else if (pclk_edges_since(fallen, status_times[read]) >= 9) begin
+        fail($sformatf("%s: CORE_READY still read 1 %0d pclk edges into the core reset", what,
+                       pclk_edges_since(fallen, status_times[read])));
+      end
+    end
+  endfunction
+
+  int rise_hits [12];
+  int fall_hits [12];
+
+  // reads by pclk edges after a change of STOPPED, from -3 to 8
+  function automatic void count_edges(int first, real change, bit rising);
+    int edges;
+    for (int read = first; read < status_values.size(); read++) begin
+      edges = pclk_edges_since(change, status_times[read]);
+      if (edges >= -3 && edges <= 8) begin
+        if (rising) begin
+          rise_hits[edges + 3]++;
+        end else begin
+          fall_hits[edges + 3]++;
+        end
+      end
+    end
+  endfunction
+
+  function automatic real next_clk_edge(real after);
+    return last_clk_edge + $ceil((after - 0.01 - last_clk_edge) / period_ns) * period_ns;
+  endfunction
+
+  // chunk A and chunk B back to back, with the STOP write timed so that A's tlast comes offset clk cycles after the
+  // first clk edge at which s_axis_tready could fall on an idle stream
+  int held_at [25];
+  int taken_at [25];
+  int a_held = 0;
+  int back_to_back = 0;
+
+  task automatic boundary_try(real offset, real fall_low, real fall_high);
+    real earliest_fall;
+    real latest_fall;
+    real release_at;
+    real write_setup;
+    real write_done;
+    real a_tlast;
+    int beats_a;
+    int beats_b;
+    int first_beat;
+    int distance;
+    bit taken;
+    logic [31:0] value;
+    logic error;
+    source_hold = 1'b1;
+    tlast_edges.delete();
+    header_edges.delete();
+    first_beat = input_beats;
+    void'(queue_chunk(between(4, 10), MODE_GENERAL, -20, -20, random32()));
+    beats_a = source_beats.size();
+    void'(queue_chunk(between(1, 3), MODE_GENERAL, -20, -20, random32()));
+    beats_b = source_beats.size() - beats_a;
+
+    // the write's setup edge is the next pclk edge, and A's first beat goes two clk edges after the release
+    @(posedge pclk);
+    earliest_fall = next_clk_edge($realtime + PCLK_NS + fall_low * period_ns);
+    latest_fall = next_clk_edge($realtime + PCLK_NS + fall_high * period_ns);
+    release_at = earliest_fall + (offset - beats_a - 1.5) * period_ns;
+    fork
+      apb_write(REG_CONTROL, 32'd1, 1'b0);
+      begin
+        if (release_at > $realtime) begin
+          #(release_at - $realtime);
+        end
+        @(posedge clk);
+        #0.0011;
+        source_hold = 1'b0;
+      end
+    join
+    write_setup = apb_setup_time;
+    write_done = apb_done_time;
+    wait_stopped(1'b1, STOP_POLLS, "STOP at a chunk boundary");
+    hold_stopped = 1'b1;
+
+    if (header_edges.size() == 0) begin
+      // the update landed ahead of A's header
+      if (input_beats != first_beat) begin
+        fail($sformatf("%0d beats taken though chunk A's header was held back", input_beats - first_beat));
+      end
+      a_held++;
+    end else begin
+      if (tlast_edges.size() == 0) begin
+        fail("STOPPED read 1 before chunk A was taken to its end");
+      end
+      a_tlast = tlast_edges[0];
+      taken = header_edges.size() > 1;
+      if (taken && write_done < a_tlast) begin
+        fail($sformatf("chunk B's header was taken though the STOP write completed %0.3f ns before chunk A's tlast",
+                       a_tlast - write_done));
+      end
+      // the update is in force by the latest fall edge; one cycle more allows for a phase the calibration missed
+      if (taken && a_tlast > latest_fall + 1.5 * period_ns) begin
+        fail($sformatf("chunk B's header was taken though chunk A's tlast came %0.0f clk cycles after s_axis_tready would have fallen",
+                       (a_tlast - latest_fall) / period_ns));
+      end
+      if (input_beats - first_beat != beats_a + (taken ? beats_b : 0)) begin
+        fail($sformatf("%0d beats taken by the time STOPPED read 1, chunk A has %0d and chunk B %0d (B's header %0d times)",
+                       input_beats - first_beat, beats_a, beats_b, header_edges.size() - 1));
+      end
+      if (taken && header_edges[1] - a_tlast < 1.5 * period_ns) begin
+        back_to_back++;
+      end
+      distance = int'($floor((a_tlast - earliest_fall) / period_ns + 0.5));
+      if (distance >= -12 && distance <= 12) begin
+        if (taken) begin
+          taken_at[distance + 12]++;
+        end else begin
+          held_at[distance + 12]++;
+        end
+      end
+    end
+
+    // stays stopped, with every block dispatched
+    read_counter(BLOCKS_IN, value, error);
+    if (error !== 1'b0 || value !== model[BLOCKS_IN]) begin
+      fail($sformatf("BLOCKS_IN reads %0d (pslverr %b) once STOPPED reads 1, %0d blocks taken", value, error,
+                     model[BLOCKS_IN]));
+    end
+    repeat (3) begin
+      read_status(value);
+      if (value[2] !== 1'b1) begin
+        fail("STOPPED fell with STOP still set");
+      end
+    end
+
+    hold_stopped = 1'b0;
+    apb_write(REG_CONTROL, 32'd0, 1'b0);
+    wait_drain();
+  endtask
+
+  task automatic test_stop_boundary();
+    real fall_low;
+    real fall_high;
+    real latency;
+    int retries;
+    string line;
+    sink_random = 1'b0;
+    source_gap_pct = 0;
+    set_minexp(-20);
+
+    // write to tready fall, idle
+    fall_low = 1.0e9;
+    fall_high = -1.0e9;
+    for (int round = 0; round < 12; round++) begin
+      #(async_offset() + 0.001 * below(10000));
+      apb_write(REG_CONTROL, 32'd1, 1'b0);
+      if (s_axis_tready !== 1'b0 || ready_fall_edge < apb_setup_time) begin
+        fail("s_axis_tready did not fall while STOP was written on an idle stream");
+      end
+      latency = (ready_fall_edge - apb_setup_time) / period_ns;
+      fall_low = latency < fall_low ? latency : fall_low;
+      fall_high = latency > fall_high ? latency : fall_high;
+      apb_write(REG_CONTROL, 32'd0, 1'b0);
+      if (s_axis_tready !== 1'b1) begin
+        fail("s_axis_tready still 0 once the write that cleared STOP completed");
+      end
+    end
+    $display("check stop at a chunk boundary: s_axis_tready falls %0.1f to %0.1f clk cycles after the STOP write's setup edge",
+             fall_low, fall_high);
+
+    // sweep, then retry the distances at which chunk A was held back
+    foreach (held_at[slot]) begin
+      held_at[slot] = 0;
+      taken_at[slot] = 0;
+    end
+    for (int offset = -12; offset <= 5; offset += sweep_step) begin
+      boundary_try(real'(offset), fall_low, fall_high);
+    end
+    retries = 0;
+    for (int distance = -6; distance <= 2; distance++) begin
+      while (held_at[distance + 12] + taken_at[distance + 12] == 0 && retries < 24) begin
+        boundary_try(real'(distance), fall_low, fall_high);
+        retries++;
+      end
+    end
+    check_counters("counters after the boundary sweep");
+
+    // coverage
+    line = "";
+    for (int slot = 0; slot < 25; slot++) begin
+      if (held_at[slot] + taken_at[slot] > 0) begin
+        line = {line, $sformatf(" %0d:%0d/%0d", slot - 12, held_at[slot], taken_at[slot])};
+      end
+    end
+    $display("check stop at a chunk boundary: chunk A's tlast in clk cycles after the earliest fall of s_axis_tready, B held/taken:%s",
+             line);
+    for (int slot = 12 - 6; slot <= 12 + 2; slot++) begin
+      if (held_at[slot] + taken_at[slot] == 0) begin
+        fail($sformatf("the sweep put no chunk boundary %0d clk cycles from the update", slot - 12));
+      end
+    end
+    if (held_at.sum() == 0 || taken_at.sum() == 0) begin
+      fail($sformatf("the sweep held back %0d headers and let %0d through, both outcomes expected", held_at.sum(),
+                     taken_at.sum()));
+    end
+    $display("check stop at a chunk boundary: chunk B held back %0d times and taken %0d times (%0d back to back), chunk A held back %0d times, %0d retries, every chunk decoded",
+             held_at.sum(), taken_at.sum(), back_to_back, a_held, retries);
+  endtask
+
+  task automatic test_stop_idle();
+    int first;
+    int rise_read;
+    int beats;
+    real change;
+    logic [31:0] value;
+    sink_random = 1'b1;
+    source_gap_pct = 20;
+    for (int round = 0; round < 6; round++) begin
+      // round 0 has taken no beat since power-on, round 1 none since a core reset
+      if (round == 1) begin
+        core_reset(8);
+        wait_core_ready();
+      end else if (round > 1) begin
+        set_minexp(between(-60, 60));
+        queue_chunks(between(1, 4), MODE_GENERAL, minexp_now, minexp_now, 24);
+        wait_source_idle();
+        wait_dispatched();
+        wait_cycles(below(300));
+      end
+
+      first = status_values.size();
+      status_burst(8, 1'b1, 32'd1);
+      if (ready_fall_edge < apb_setup_time || ready_fall_edge > lead_done_time) begin
+        fail("s_axis_tready did not fall while STOP was written on an idle stream");
+      end
+      change = ready_fall_edge + period_ns;
+      check_stopped_reads(first, 1'b0, change, change, "STOP on an idle stream");
+      rise_read = first;
+      while (rise_read < status_values.size() && status_values[rise_read][2] !== 1'b1) begin
+        rise_read++;
+      end
+      check_other_bits(first, 2'b01, 1.0e12, "STOP on an idle stream");
+      if (status_values[status_values.size()-1][2] !== 1'b1) begin
+        fail("STOPPED did not read 1 after STOP was written on an idle stream");
+      end
+      hold_stopped = 1'b1;
+
+      // a header waits
+      beats = input_beats;
+      void'(queue_chunk(between(1, 4), MODE_GENERAL, minexp_now, minexp_now, random32()));
+      wait_cycles(between(100, 400));
+      read_status(value);
+      if (value[2] !== 1'b1 || input_beats != beats) begin
+        fail($sformatf("STOPPED reads %b and %0d beats were taken while STOP was set", value[2], input_beats - beats));
+      end
+
+      hold_stopped = 1'b0;
+      first = status_values.size();
+      status_burst(8, 1'b1, 32'd0);
+      if (ready_rise_edge < apb_setup_time || ready_rise_edge > lead_done_time) begin
+        fail("s_axis_tready did not rise while STOP was cleared");
+      end
+      check_stopped_reads(first, 1'b1, ready_rise_edge, ready_rise_edge, "STOP cleared on an idle stream");
+      check_other_bits(first, 2'b01, 1.0e12, "STOP cleared on an idle stream");
+      wait_drain();
+      check_counters("counters after STOP on an idle stream");
+      $display("check stop on an idle stream, round %0d: STOPPED first read 1 %0d pclk edges after the flag rose, no beat taken",
+               round, pclk_edges_since(change, status_times[rise_read]));
+    end
+  endtask
+
+  task automatic test_stop_drain();
+    logic [31:0] blocks_in;
+    logic [31:0] blocks_out;
+    logic error;
+    int lost;
+    int reads;
+    int held_reads;
+    held_reads = 0;
+    sink_random = 1'b1;
+    for (int round = 0; round < 4; round++) begin
+      source_gap_pct = between(0, 30);
+      set_minexp(between(-60, 60));
+      queue_chunks(between(3, 6), MODE_GENERAL, minexp_now, minexp_now, 64);
+      wait_cycles(between(50, 600));
+      if (round == 1) begin
+        sink_stall = between(1500, 3000);
+      end
+
+      // stop
+      apb_write(REG_CONTROL, 32'd1, 1'b0);
+      wait_stopped(1'b1, 400, "drain");
+      hold_stopped = 1'b1;
+      if (round >= 2) begin
+        sink_stall = between(1500, 3000);
+      end
+
+      // drain
+      read_counter(BLOCKS_IN, blocks_in, error);
+      if (error !== 1'b0 || blocks_in !== model[BLOCKS_IN]) begin
+        fail($sformatf("BLOCKS_IN reads %0d (pslverr %b) once STOPPED reads 1, %0d blocks taken", blocks_in, error,
+                       model[BLOCKS_IN]));
+      end
+      reads = 0;
+      forever begin
+        read_counter(BLOCKS_OUT, blocks_out, error);
+        if (error !== 1'b0 || blocks_out > blocks_in) begin
+          fail($sformatf("BLOCKS_OUT reads %0d (pslverr %b) against BLOCKS_IN %0d", blocks_out, error, blocks_in));
+        end
+        if (blocks_out == blocks_in) begin
+          break;
+        end
+        if (sink_stall > 0) begin
+          held_reads++;
+        end
+        reads++;
+        if (reads > 2000) begin
+          fail($sformatf("BLOCKS_OUT stays at %0d against BLOCKS_IN %0d", blocks_out, blocks_in));
+        end
+      end
+      if (outstanding != 0) begin
+        fail($sformatf("BLOCKS_OUT equals BLOCKS_IN with %0d blocks still to come out", outstanding));
+      end
+
+      // core reset, still stopped
+      lost = dropped;
+      core_reset(between(8, 40));
+      wait_cycles(10);
+      if (dropped != lost) begin
+        fail($sformatf("the core reset after the drain dropped %0d blocks", dropped - lost));
+      end
+      wait_stopped(1'b1, STOP_POLLS, "after the core reset");
+      check_counters("counters after the drain and the core reset");
+
+      // resume
+      hold_stopped = 1'b0;
+      apb_write(REG_CONTROL, 32'd0, 1'b0);
+      wait_drain();
+      check_counters("counters after the drained stream resumed");
+      $display("check drain, round %0d: %0d blocks out before the core reset, %0d counter reads", round, blocks_in,
+               reads + 1);
+    end
+    if (held_reads == 0) begin
+      fail("no BLOCKS_OUT read fell while m_axis_tready was held low");
+    end
+    $display("check drain: %0d BLOCKS_OUT reads behind BLOCKS_IN while m_axis_tready was held low", held_reads);
+  endtask
+
+  task automatic test_stop_apb_reset();
+    int old_minexp;
+    int offered;
+    int first;
+    int late;
+    real start;
+    sink_random = 1'b1;
+    for (int round = 0; round < 3; round++) begin
+      source_gap_pct = between(0, 40);
+      old_minexp = between(-40, 40);
+      set_minexp(old_minexp);
+      queue_chunks(between(2, 4), MODE_INVARIANT, old_minexp, MINEXP_RESET, 24);
+      wait_cycles(between(20, 300));
+      apb_write(REG_CONTROL, 32'd1, 1'b0);
+      wait_stopped(1'b1, 400, "APB reset");
+      hold_stopped = 1'b1;
+
+      // what waits is taken after the reset, under the reset value of MINEXP
+      void'(queue_chunk(between(2, 6), MODE_PROBE, MINEXP_RESET, old_minexp, random32()));
+      wait_cycles(between(20, 200));
+      offered = input_beats + source_beats.size() + (s_axis_tvalid === 1'b1 ? 1 : 0);
+
+      hold_stopped = 1'b0;
+      start = $realtime;
+      apb_reset(between(4, 7));
+      minexp_now = MINEXP_RESET;
+      first = status_values.size();
+      status_burst(12, 1'b0, '0);
+      if (ready_rise_edge < start) begin
+        fail("s_axis_tready did not rise after the APB reset");
+      end
+      late = 0;
+      for (int read = first; read < status_values.size(); read++) begin
+        if (pclk_edges_since(ready_rise_edge, status_times[read]) >= 4) begin
+          late++;
+          if (status_values[read][2] !== 1'b0) begin
+            fail($sformatf("STOPPED still reads 1 %0d pclk edges after s_axis_tready rose",
+                           pclk_edges_since(ready_rise_edge, status_times[read])));
+          end
+        end
+      end
+      if (late == 0) begin
+        fail("no STATUS read came after s_axis_tready rose");
+      end
+      apb_read(REG_CONTROL, 32'd0, 1'b0);
+      apb_read(REG_MINEXP, MINEXP_RESET_VALUE, 1'b0);
+
+      wait_drain();
+      if (input_beats != offered) begin
+        fail($sformatf("%0d beats taken across the APB reset, %0d offered", input_beats, offered));
+      end
+      check_counters("counters across the APB reset with STOP set");
+      $display("check APB reset with STOPPED 1, round %0d: STOP cleared, the stream resumed with every beat taken once",
+               round);
+    end
+  endtask
+
+  task automatic test_stop_core_reset();
+    int lengths [4];
+    int old_minexp;
+    int first;
+    int late;
+    real fallen;
+    real reached;
+    real released;
+    logic [31:0] previous;
+    logic [31:0] value;
+    logic error;
+    bit completed;
+    string access;
+    lengths = '{300, 8, 160, 12};
+    sink_random = 1'b1;
+    source_gap_pct = 20;
+    for (int round = 0; round < 4; round++) begin
+      queue_chunks(between(1, 3), MODE_GENERAL, minexp_now, minexp_now, 24);
+      wait_cycles(between(20, 300));
+      apb_write(REG_CONTROL, 32'd1, 1'b0);
+      wait_stopped(1'b1, 400, "core reset");
+      hold_stopped = 1'b1;
+      void'(queue_chunk(between(1, 4), MODE_GENERAL, minexp_now, minexp_now, random32()));
+      read_counter(BLOCKS_IN, previous, error);
+
+      // the reset, with STATUS read through it when it is long
+      first = status_values.size();
+      fork
+        if (lengths[round] > 100) begin
+          status_burst(1000, 1'b0, '0);
+        end
+        begin
+          @(posedge clk);
+          #(async_offset());
+          rst_n = 1'b0;
+          fallen = $realtime;
+          @(posedge clk);
+          @(posedge clk);
+          reached = $realtime;
+          if (fallen + lengths[round] * period_ns > $realtime) begin
+            #(fallen + lengths[round] * period_ns - $realtime);
+          end
+          if (burst_running) begin
+            burst_stop = 1'b1;
+            while (burst_running) begin
+              @(posedge pclk);
+            end
+          end
+          @(posedge pclk);
+          #(async_offset());
+          rst_n = 1'b1;
+          released = $realtime;
+
+          // first pclk cycle after the release
+          case (round)
+            0: begin
+              read_status(value);
+              if (value[2] !== 1'b0) begin
+                fail("STOPPED reads 1 in the first pclk cycle after a long core reset");
+              end
+            end
+            1: begin
+              apb_transfer(1'b1, REG_CONTROL, 32'd1, value, error, completed);
+              if (!completed || error !== 1'b0) begin
+                fail($sformatf("CONTROL write in the first pclk cycle after the core reset: completed %b pslverr %b",
+                               completed, error));
+              end
+            end
+            2: begin
+              read_counter(BLOCKS_IN, value, error);
+              if (!(error === 1'b0 && value === '0) && !(error === 1'b1 && value === previous)) begin
+                fail($sformatf("BLOCKS_IN read in the first pclk cycle after the core reset: %08h with pslverr %b (0 or snapshot %08h)",
+                               value, error, previous));
+              end
+            end
+            default: apb_read(REG_CONTROL, 32'd1, 1'b0);
+          endcase
+        end
+      join
+      if (lengths[round] > 100) begin
+        check_stopped_reads(first, 1'b1, fallen, reached + period_ns, "STATUS through a core reset with STOP set");
+        late = 0;
+        for (int read = first; read < status_values.size(); read++) begin
+          if (status_times[read] < released && pclk_edges_since(reached + period_ns, status_times[read]) >= 4) begin
+            late++;
+          end
+        end
+        if (late == 0) begin
+          fail("no STATUS read came late enough in the core reset to show STOPPED at 0");
+        end
+      end
+
+      // still stopped
+      wait_stopped(1'b1, STOP_POLLS, "after the core reset with STOP set");
+      wait_cycles(between(50, 300));
+      read_status(value);
+      if (value !== 32'd5) begin
+        fail($sformatf("STATUS reads %08h after the core reset with STOP set, expected 00000005", value));
+      end
+      check_counters("counters after the core reset with STOP set");
+      hold_stopped = 1'b0;
+      apb_write(REG_CONTROL, 32'd0, 1'b0);
+      wait_drain();
+      check_counters("counters after STOP was cleared");
+      $display("check core reset of %0d cycles with STOP set: STOPPED fell and rose again, the stream stayed stopped",
+               lengths[round]);
+    end
+
+    // APB reset alone, with an access in the first pclk cycle after it
+    for (int round = 0; round < 2; round++) begin
+      old_minexp = between(-40, 40);
+      set_minexp(old_minexp);
+      apb_write(REG_CONTROL, 32'd1, 1'b0);
+      wait_stopped(1'b1, 400, "APB reset");
+      hold_stopped = 1'b1;
+      queue_chunks(2, MODE_INVARIANT, old_minexp, MINEXP_RESET, 16);
+      wait_cycles(between(20, 200));
+      hold_stopped = 1'b0;
+      apb_reset(between(4, 7));
+      minexp_now = MINEXP_RESET;
+      if (round == 0) begin
+        access = "write";
+        apb_transfer(1'b1, REG_CONTROL, 32'd1, value, error, completed);
+        if (!completed || error !== 1'b0) begin
+          fail($sformatf("CONTROL write in the first pclk cycle after the APB reset: completed %b pslverr %b",
+                         completed, error));
+        end
+        apb_read(REG_CONTROL, 32'd1, 1'b0);
+        wait_stopped(1'b1, 400, "STOP written just after the APB reset");
+        hold_stopped = 1'b1;
+        wait_cycles(between(50, 200));
+        hold_stopped = 1'b0;
+        apb_write(REG_CONTROL, 32'd0, 1'b0);
+      end else begin
+        access = "read";
+        apb_read(REG_CONTROL, 32'd0, 1'b0);
+        apb_read(REG_MINEXP, MINEXP_RESET_VALUE, 1'b0);
+        wait_stopped(1'b0, STOP_POLLS, "APB reset with STOP set");
+      end
+      wait_drain();
+      check_counters("counters after the APB reset with STOP set");
+      $display("check APB reset with STOP set, round %0d: CONTROL %s in the first pclk cycle after it", round,
+               access);
+    end
+  endtask
+
+  task automatic test_stop_status();
+    int first;
+    int last_tag;
+    logic [513:0] last_beat;
+    real earliest;
+    real fallen;
+    real reached;
+    string line;
+    foreach (rise_hits[slot]) begin
+      rise_hits[slot] = 0;
+      fall_hits[slot] = 0;
+    end
+    sink_random = 1'b0;
+    source_gap_pct = 0;
+    set_minexp(-12);
+    for (int round = 0; round < 8; round++) begin
+      // rise at the end of a chunk, its last beat held back until reads are under way
+      void'(queue_chunk(between(1, 4), MODE_GENERAL, -12, -12, random32()));
+      last_beat = source_beats.pop_back();
+      last_tag = source_tags.pop_back();
+      wait_source_idle();
+      apb_write(REG_CONTROL, 32'd1, 1'b0);
+      tlast_edges.delete();
+      first = status_values.size();
+      fork
+        status_burst(24, 1'b0, '0);
+        begin
+          while (status_values.size() < first + 3) begin
+            @(posedge pclk);
+          end
+          #((round % 2) * PCLK_NS + 0.001 * below(9500) + async_offset());
+          source_beats.push_back(last_beat);
+          source_tags.push_back(last_tag);
+        end
+      join
+      if (tlast_edges.size() != 1) begin
+        fail("the chunk's last beat was not taken with STOP set");
+      end
+      earliest = tlast_edges[0] + period_ns;
+      check_stopped_reads(first, 1'b0, earliest, 1.0e12, "STOPPED rising at the end of a chunk");
+      check_other_bits(first, 2'b01, 1.0e12, "STOPPED rising at the end of a chunk");
+      if (status_values[status_values.size()-1][2] !== 1'b1) begin
+        fail("STOPPED did not read 1 within 24 reads of the chunk's end");
+      end
+      count_edges(first, earliest, 1'b1);
+
+      // fall as STOP is cleared
+      first = status_values.size();
+      status_burst(6, 1'b1, 32'd0);
+      if (ready_rise_edge < apb_setup_time || ready_rise_edge > lead_done_time) begin
+        fail("s_axis_tready did not rise while STOP was cleared");
+      end
+      check_stopped_reads(first, 1'b1, ready_rise_edge, ready_rise_edge, "STOPPED falling as STOP is cleared");
+      check_other_bits(first, 2'b01, 1.0e12, "STOPPED falling as STOP is cleared");
+      wait_drain();
+
+      // rise as STOP is set on the idle stream
+      first = status_values.size();
+      status_burst(6, 1'b1, 32'd1);
+      if (ready_fall_edge < apb_setup_time || ready_fall_edge > lead_done_time) begin
+        fail("s_axis_tready did not fall while STOP was written on an idle stream");
+      end
+      check_stopped_reads(first, 1'b0, ready_fall_edge + period_ns, ready_fall_edge + period_ns,
+                          "STOPPED rising as STOP is set on an idle stream");
+      check_other_bits(first, 2'b01, 1.0e12, "STOPPED rising as STOP is set on an idle stream");
+      hold_stopped = 1'b1;
+
+      // fall at a core reset
+      first = status_values.size();
+      fork
+        status_burst(14, 1'b0, '0);
+        begin
+          while (status_values.size() < first + 3) begin
+            @(posedge pclk);
+          end
+          #((round % 2) * PCLK_NS + 0.001 * below(9500) + async_offset());
+          rst_n = 1'b0;
+          fallen = $realtime;
+          @(posedge clk);
+          @(posedge clk);
+          reached = $realtime;
+          while (burst_running) begin
+            @(posedge pclk);
+          end
+          #(async_offset());
+          rst_n = 1'b1;
+        end
+      join
+      check_stopped_reads(first, 1'b1, fallen, reached + period_ns, "STOPPED falling at a core reset");
+      check_ready_falls(first, fallen, "STOPPED falling at a core reset");
+      check_other_bits(first, 2'b01, fallen, "STOPPED before a core reset");
+      count_edges(first, reached + period_ns, 1'b0);
+      wait_stopped(1'b1, STOP_POLLS, "after the core reset with STOP set");
+      hold_stopped = 1'b0;
+      apb_write(REG_CONTROL, 32'd0, 1'b0);
+      wait_drain();
+    end
+    check_counters("counters after the STATUS sweeps");
+
+    // coverage
+    line = "";
+    for (int slot = 0; slot < 12; slot++) begin
+      line = {line, $sformatf(" %0d:%0d/%0d", slot - 3, rise_hits[slot], fall_hits[slot])};
+    end
+    $display("check STATUS around STOPPED: reads by pclk edge after the change, rising/falling:%s", line);
+    for (int edges = -1; edges <= 5; edges++) begin
+      if (rise_hits[edges + 3] == 0 || fall_hits[edges + 3] == 0) begin
+        fail($sformatf("no STATUS read completed %0d pclk edges after a change of STOPPED", edges));
+      end
+    end
+  endtask
+
   task automatic finish_run();
     wait_drain();
     wait_cycles(300);
@@ -1752,6 +2620,22 @@
       "crossing": test_crossing();
       "settings_race": test_settings_race();
       "registers": test_registers();
+      "stop_boundary": test_stop_boundary();
+      "stop_idle": test_stop_idle();
+      "stop_drain": test_stop_drain();
+      "stop_apb_reset": test_stop_apb_reset();
+      "stop_core_reset": test_stop_core_reset();
+      "stop_status": test_stop_status();
+      "stop_input": begin
+        test_stop_idle();
+        test_stop_boundary();
+        test_stop_status();
+      end
+      "stop_resets": begin
+        test_stop_drain();
+        test_stop_apb_reset();
+        test_stop_core_reset();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
