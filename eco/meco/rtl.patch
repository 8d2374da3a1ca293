--- a/rtl/top/zdec.sv
+++ b/rtl/top/zdec.sv
@@ -68,6 +68,7 @@
   logic        event_overlong;
   logic        event_decode_error;
   logic        event_beat_discarded;
+  logic        input_idle;
 
   zdec_control u_control (
     .clk                  (clk),
@@ -86,6 +87,7 @@
     .settings_valid       (settings_valid),
     .stop                 (stop),
     .minexp               (minexp),
+    .input_idle           (input_idle),
     .event_chunk          (event_chunk),
     .event_block_in       (event_block_in),
     .event_block_out      (event_block_out),
@@ -128,7 +130,8 @@
     .event_header_error   (event_header_error),
     .event_truncated      (event_truncated),
     .event_overlong       (event_overlong),
-    .event_beat_discarded (event_beat_discarded)
+    .event_beat_discarded (event_beat_discarded),
+    .input_idle           (input_idle)
   );
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
--- a/rtl/top/zdec_apb_regs.sv
+++ b/rtl/top/zdec_apb_regs.sv
@@ -18,6 +18,7 @@
   input  logic                        settings_acknowledged,
   input  logic                        settings_busy,
   input  logic                        core_ready,
+  input  logic                        stopped,
   output logic                        snap_req,
   input  logic                        snap_ack,
   input  logic                        snap_loaded,
@@ -48,6 +49,7 @@
   logic         write_done;
   logic         ack_seen;
   logic         snap_done;
+  logic         stopped_sync;
 
   // address decode
   assign access = psel && penable;
@@ -110,6 +112,13 @@
     end
   end
 
+  // stop flag from the core
+  zdec_sync #(.WIDTH(1)) u_stopped_sync (
+    .clk (pclk),
+    .d   (stopped),
+    .q   (stopped_sync)
+  );
+
   // counter snapshot request
   zdec_sync #(.WIDTH(1)) u_snap_ack_sync (
     .clk (pclk),
@@ -160,7 +169,7 @@
         prdata = {{20{minexp[11]}}, minexp};
       end
       if (is_status) begin
-        prdata = {30'd0, settings_busy, core_ready};
+        prdata = {29'd0, stopped_sync, settings_busy, core_ready};
       end
       if (is_counter && snap_done) begin
         prdata = snapshot[counter_index];
--- a/rtl/top/zdec_chunk_parser.sv
+++ b/rtl/top/zdec_chunk_parser.sv
@@ -26,7 +26,8 @@
   output logic         event_header_error,
   output logic         event_truncated,
   output logic         event_overlong,
-  output logic         event_beat_discarded
+  output logic         event_beat_discarded,
+  output logic         idle
 );
 
   typedef enum logic [2:0] {
@@ -275,6 +276,7 @@
 
   assign beat_ready = take;
   assign table_beat = index_beat;
+  assign idle = state == HEADER;
 
   always_ff @(posedge clk) begin
     if (reset) begin
--- a/rtl/top/zdec_control.sv
+++ b/rtl/top/zdec_control.sv
@@ -17,6 +17,7 @@
   output logic        settings_valid,
   output logic        stop,
   output logic [11:0] minexp,
+  input  logic        input_idle,
   input  logic        event_chunk,
   input  logic        event_block_in,
   input  logic        event_block_out,
@@ -38,6 +39,7 @@
   logic                      settings_ack;
   logic [12:0]               settings_word;
   logic                      fetch_request;
+  logic                      stopped;
   logic                      snap_req;
   logic                      snap_ack;
   logic                      snap_loaded;
@@ -64,6 +66,7 @@
     .settings_acknowledged (settings_acknowledged),
     .settings_busy         (settings_busy),
     .core_ready            (core_ready),
+    .stopped               (stopped),
     .snap_req              (snap_req),
     .snap_ack              (snap_ack),
     .snap_loaded           (snap_loaded),
@@ -100,6 +103,15 @@
     .minexp         (minexp)
   );
 
+  zdec_stop_flag u_stop_flag (
+    .clk            (clk),
+    .reset_n        (core_reset_n),
+    .settings_valid (settings_valid),
+    .stop           (stop),
+    .input_idle     (input_idle),
+    .stopped        (stopped)
+  );
+
   assign events = {
     event_beat_discarded,
     event_decode_error,
--- a/rtl/top/zdec_dispatch.sv
+++ b/rtl/top/zdec_dispatch.sv
@@ -20,7 +20,8 @@
   output logic                   event_header_error,
   output logic                   event_truncated,
   output logic                   event_overlong,
-  output logic                   event_beat_discarded
+  output logic                   event_beat_discarded,
+  output logic                   input_idle
 );
 
   logic         beat_valid;
@@ -29,6 +30,8 @@
   logic         beat_last;
   logic         beat_user;
   logic [11:0]  beat_minexp;
+  logic         slice_between_chunks;
+  logic         slice_empty;
 
   zdec_input_slice u_input_slice (
     .clk            (clk),
@@ -46,7 +49,9 @@
     .beat_data      (beat_data),
     .beat_last      (beat_last),
     .beat_user      (beat_user),
-    .beat_minexp    (beat_minexp)
+    .beat_minexp    (beat_minexp),
+    .between_chunks (slice_between_chunks),
+    .empty          (slice_empty)
   );
 
   logic        table_write;
@@ -64,6 +69,7 @@
   logic        payload_push;
   logic        payload_end;
   logic        end_push;
+  logic        parser_idle;
 
   zdec_chunk_parser u_chunk_parser (
     .clk                  (clk),
@@ -91,7 +97,8 @@
     .event_header_error   (event_header_error),
     .event_truncated      (event_truncated),
     .event_overlong       (event_overlong),
-    .event_beat_discarded (event_beat_discarded)
+    .event_beat_discarded (event_beat_discarded),
+    .idle                 (parser_idle)
   );
 
   zdec_offset_table u_offset_table (
@@ -142,4 +149,11 @@
     .event_block_in     (event_block_in)
   );
 
+  // input side at rest, for the stop flag
+  assign input_idle = slice_between_chunks
+                   && !s_axis_tready
+                   && slice_empty
+                   && parser_idle
+                   && cutter_idle;
+
 endmodule
--- a/rtl/top/zdec_input_slice.sv
+++ b/rtl/top/zdec_input_slice.sv
@@ -14,7 +14,9 @@
   output logic [511:0] beat_data,
   output logic         beat_last,
   output logic         beat_user,
-  output logic [11:0]  beat_minexp
+  output logic [11:0]  beat_minexp,
+  output logic         between_chunks,
+  output logic         empty
 );
 
   logic         accept;
@@ -24,7 +26,6 @@
   logic         skid_valid;
   logic [525:0] skid_beat;
   logic         skid_valid_next;
-  logic         between_chunks;
   logic         between_chunks_next;
 
   assign accept = s_axis_tvalid && s_axis_tready;
@@ -63,5 +64,6 @@
   assign beat_last = main_beat[512];
   assign beat_user = main_beat[513];
   assign beat_minexp = main_beat[525:514];
+  assign empty = !main_valid && !skid_valid;
 
 endmodule
--- /dev/null
+++ b/rtl/top/zdec_stop_flag.sv
@@ -0,0 +1,18 @@
+module zdec_stop_flag (
+  input  logic clk,
+  input  logic reset_n,
+  input  logic settings_valid,
+  input  logic stop,
+  input  logic input_idle,
+  output logic stopped
+);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      stopped <= 1'b0;
+    end else begin
+      stopped <= settings_valid && stop && input_idle;
+    end
+  end
+
+endmodule
