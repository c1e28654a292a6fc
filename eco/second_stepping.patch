Saloum-DET second stepping: rounded feedback word and sticky overrun bit

diff -ru a/rtl/align_ctrl.sv b/rtl/align_ctrl.sv
--- a/rtl/align_ctrl.sv
+++ b/rtl/align_ctrl.sv
@@ -39,7 +39,8 @@
 
   output logic        status_running,
   output logic        status_waiting,
-  output logic        status_draining
+  output logic        status_draining,
+  output logic        overrun_event
 );
 
   localparam logic [10:0] DRAIN_STEPS = 11'd1600;
@@ -285,7 +286,7 @@
     end
   end
 
-  // Overrun event for the second stepping
+  // Overrun event for the sticky status bit
   (* keep *) logic overrun_event_q;
 
   always_ff @(posedge clk) begin
@@ -296,4 +297,6 @@
     end
   end
 
+  assign overrun_event = overrun_event_q;
+
 endmodule
diff -ru a/rtl/coef_unit.sv b/rtl/coef_unit.sv
--- a/rtl/coef_unit.sv
+++ b/rtl/coef_unit.sv
@@ -351,6 +351,19 @@
 
   assign trunc_value = trunc_value_q;
 
+  // Round the table word by the half bit, one ripple stage per bit
+  // The saturation leaves the top code with a zero half bit, so the carry never leaves the word.
+  logic [11:0] table_word;
+  logic [11:0] round_carry;
+
+  assign round_carry[0] = trunc_value_q[0];
+  assign table_word[0] = trunc_value_q[1] ^ round_carry[0];
+
+  for (genvar position = 1; position < 12; position++) begin : g_round
+    assign round_carry[position] = trunc_value_q[position] & round_carry[position - 1];
+    assign table_word[position] = trunc_value_q[position + 1] ^ round_carry[position];
+  end
+
   // Write the sets through their clock gates
   logic [1:0] write_group;
 
@@ -457,7 +470,7 @@
       );
 
       always_ff @(posedge group_clock) begin
-        word_q <= trunc_value_q[12:1];
+        word_q <= table_word;
       end
 
       for (genvar history = 0; history < 4; history++) begin : g_entry
diff -ru a/rtl/csr_regs.sv b/rtl/csr_regs.sv
--- a/rtl/csr_regs.sv
+++ b/rtl/csr_regs.sv
@@ -20,6 +20,7 @@
   input  logic        status_running,
   input  logic        status_waiting,
   input  logic        status_draining,
+  input  logic        overrun_event,
   input  logic [12:0] trunc_value,
 
   output logic [9:0]  drain_idle
@@ -114,6 +115,21 @@
     end
   end
 
+  // Record an overrun until a write of one clears it
+  // An overrun in the cycle of the clearing write is kept, so none is lost.
+  logic overrun_sticky;
+  logic overrun_clear;
+
+  assign overrun_clear = write && (core_addr == 8'h02) && core_wdata[0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overrun_sticky <= 1'b0;
+    end else begin
+      overrun_sticky <= overrun_event || (overrun_sticky && !overrun_clear);
+    end
+  end
+
   // Read the addressed register
   logic [31:0] read_value;
 
@@ -121,7 +137,7 @@
     case (core_addr)
       8'h00: read_value = IDENTIFIER;
       8'h01: read_value = {16'd0, drain_idle, 6'd0};
-      8'h02: read_value = {28'd0, status_draining, status_waiting, status_running, 1'b0};
+      8'h02: read_value = {28'd0, status_draining, status_waiting, status_running, overrun_sticky};
       8'h03: read_value = {16'd0, frames};
       8'h04: read_value = {16'd0, discards};
       8'h05: read_value = {16'd0, mismatches};
diff -ru a/rtl/saloum_det.sv b/rtl/saloum_det.sv
--- a/rtl/saloum_det.sv
+++ b/rtl/saloum_det.sv
@@ -232,6 +232,7 @@
   logic        status_running;
   logic        status_waiting;
   logic        status_draining;
+  logic        overrun_event;
 
   align_ctrl u_align_ctrl (
     .clk(clk_core),
@@ -266,7 +267,8 @@
     .step_frame_start(step_frame_start),
     .status_running(status_running),
     .status_waiting(status_waiting),
-    .status_draining(status_draining)
+    .status_draining(status_draining),
+    .overrun_event(overrun_event)
   );
 
   // Branch metrics
@@ -422,6 +424,7 @@
     .status_running(status_running),
     .status_waiting(status_waiting),
     .status_draining(status_draining),
+    .overrun_event(overrun_event),
     .trunc_value(trunc_value),
     .drain_idle(drain_idle)
   );
diff -ru a/tb/saloum_det_tb.sv b/tb/saloum_det_tb.sv
--- a/tb/saloum_det_tb.sv
+++ b/tb/saloum_det_tb.sv
@@ -45,6 +45,9 @@
   localparam int CSR_PHASES = 5;
   localparam real BOUND_MARGIN_NS = 1.0;
   localparam int MAX_FOLLOWING = 2;
+  localparam real CSR_ALIGN_NS = 2.0;
+  localparam int OWN_FRAME_BEATS = 512;
+  localparam int POLL_GUARD = 200;
 
   // Estimate link sources
   localparam int SOURCE_NONE = 0;
@@ -112,7 +115,8 @@
   bit settings_ready = 1'b0;
 
   // Case contents
-  localparam int PARAM_LINES = 12;
+  localparam int PARAM_LINES = 13;
+  localparam int BASE_PARAM_LINES = 12;
   logic [31:0] params [0:PARAM_LINES-1];
   logic [91:0] sample_line [0:MAX_CYCLES-1];
   logic [99:0] estimate_line [0:MAX_BEATS-1];
@@ -153,6 +157,17 @@
   logic [63:0] inject_data = 64'h0;
   int inject_accept_edge = 0;
 
+  // Sample beats that the bench sends itself after the case
+  int own_pending = 0;
+  bit own_start = 1'b0;
+  logic [7:0] own_tag = 8'hC0;
+  int own_last_edge = 0;
+
+  // Register clock alignment for one request
+  bit align_next_request = 1'b0;
+  bit csr_align = 1'b0;
+  realtime csr_request_time = 0.0;
+
   // Byte monitor
   bit compare_bytes = 1'b1;
   int byte_count = 0;
@@ -199,6 +214,9 @@
   bit frame_resolved [0:MAX_FRAMES-1];
   bit frame_dropped [0:MAX_FRAMES-1];
   int frame_overrun_edge [0:MAX_FRAMES-1];
+  int first_drop_edge = -1;
+  int drop_count = 0;
+  logic last_overrun_bit = 1'b0;
   int discard_total = 0;
   int discard_edge [0:MAX_DISCARDS-1];
   int packet_beats = 0;
@@ -226,10 +244,17 @@
     end
   end
 
+  // A request marked for alignment rises CSR_ALIGN_NS after a clk_core edge, so its timing in core cycles
+  // repeats exactly from one request to the next.
   initial begin
     #(CSR_PHASE_NS);
     forever begin
       #(CSR_PERIOD_NS / 2.0);
+      if (!clk_csr && csr_align) begin
+        @(posedge clk_core);
+        #(CSR_ALIGN_NS);
+        csr_align = 1'b0;
+      end
       clk_csr = ~clk_csr;
     end
   end
@@ -328,6 +353,8 @@
     computed_total = 0;
     coef_idle_edge = 0;
     tracker_uncertain = 1'b0;
+    first_drop_edge = -1;
+    drop_count = 0;
     first_packet_edge = -1;
     bytes_since_reset = 0;
     injected_since_reset = 0;
@@ -363,6 +390,10 @@
         frame_overrun_edge[i] = edge_number;
         if (!(frame_paired[i] && frame_ready_edge[i] < edge_number)) begin
           frame_dropped[i] = 1'b1;
+          if (first_drop_edge < 0) begin
+            first_drop_edge = edge_number;
+          end
+          drop_count++;
           note($sformatf("frame with tag %02h overruns and is dropped", frame_tag[i]));
         end
       end
@@ -633,6 +664,17 @@
       smp_tvalid <= line[89];
       smp_tuser <= line[88:80];
       smp_tdata <= line[79:0];
+    end else if (own_pending > 0) begin
+      file_reset_n = 1'b1;
+      smp_tvalid <= 1'b1;
+      smp_tuser <= own_start ? {1'b1, own_tag} : {1'b0, 8'($urandom)};
+      smp_tdata <= {16'($urandom), $urandom, $urandom};
+      if (own_start) begin
+        own_tag = own_tag + 8'h01;
+      end
+      own_start = 1'b0;
+      own_pending--;
+      own_last_edge = core_edge;
     end else begin
       file_reset_n = 1'b1;
       smp_tvalid <= 1'b0;
@@ -721,6 +763,10 @@
   task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
     int waited;
     @(negedge clk_csr);
+    if (align_next_request) begin
+      csr_align = 1'b1;
+      align_next_request = 1'b0;
+    end
     drive_csr_we = write;
     drive_csr_addr = address;
     drive_csr_wdata = data;
@@ -801,7 +847,7 @@
     end
     $readmemh({folder, "/params.hex"}, params);
     for (int i = 0; i < PARAM_LINES; i++) begin
-      if (params[i] === 32'hFFFF_FFFF || $isunknown(params[i])) begin
+      if ((i < BASE_PARAM_LINES || params[4] == 32'd1) && (params[i] === 32'hFFFF_FFFF || $isunknown(params[i]))) begin
         fail($sformatf("%s/params.hex has no line %0d", folder, i));
         finish_run();
       end
@@ -914,6 +960,31 @@
     last_discards = discards[15:0];
   endtask
 
+  // STATUS bit 0 must read 1 once a drop since the last core reset is certainly recorded, and 0 while none is
+  task automatic check_overrun_bit(input logic value, input int request_edge, input int ack_edge, input int resets, input string label);
+    if (resets != core_reset_count || access_reset_count != core_reset_count) begin
+      return;
+    end
+    if (first_drop_edge >= 0 && first_drop_edge + COUNTER_SLACK < request_edge && value !== 1'b1) begin
+      fail($sformatf("%s: STATUS bit 0 reads %b, but a frame was dropped at core edge %0d, before the request at %0d", label, value, first_drop_edge, request_edge));
+    end
+    if ((first_drop_edge < 0 || first_drop_edge > ack_edge) && value !== 1'b0) begin
+      fail($sformatf("%s: STATUS bit 0 reads %b, but no frame was dropped since the core reset", label, value));
+    end
+  endtask
+
+  task automatic poll_overrun_bit(input string label);
+    logic [31:0] data;
+    int resets;
+    resets = core_reset_count;
+    csr_read(REG_STATUS, data);
+    check_overrun_bit(data[0], access_request_edge, access_ack_edge, resets, label);
+    if (data[0] !== last_overrun_bit) begin
+      note($sformatf("%s: STATUS bit 0 reads %b", label, data[0]));
+    end
+    last_overrun_bit = data[0];
+  endtask
+
   task automatic check_truncation_register(input string label);
     logic [31:0] data;
     csr_read(REG_FB_LAST, data);
@@ -931,7 +1002,7 @@
   task automatic final_checks();
     logic [31:0] data;
     note("final register checks");
-    csr_expect(REG_STATUS, 32'h0000_0001, 32'h0, "STATUS bit 0 after the run");
+    poll_overrun_bit("STATUS bit 0 after the run");
     csr_expect(REG_BYTES, 32'h0000_FFFF, bytes_since_reset, "BYTES after the run");
     check_frame_counters("after the run");
     check_truncation_register("after the run");
@@ -975,6 +1046,14 @@
         note($sformatf("%s reads %0d as the model gives", names[i], data));
       end
     end
+    if (params[4] == 32'd1) begin
+      csr_read(REG_STATUS, data);
+      if (data[0] !== params[12][0]) begin
+        fail($sformatf("STATUS bit 0 reads %b after the run, the model gives %b", data[0], params[12][0]));
+      end else begin
+        note($sformatf("STATUS bit 0 reads %b as the model gives", data[0]));
+      end
+    end
   endtask
 
   task automatic report_throughput();
@@ -1020,9 +1099,27 @@
   endtask
 
   // Counter polling while the case plays
+  // Leave the register port to the reset handler around a core reset that the case drives
+  function automatic bit case_reset_near(input int window);
+    for (int c = cycle; c < cycle + window && c < sample_count; c++) begin
+      if (sample_line[c][90] == 1'b0) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   task automatic poll_counters();
+    int target;
     while (!play_done) begin
-      check_frame_counters("during the run");
+      if (case_reset_near(POLL_GUARD)) begin
+        target = cycle + POLL_GUARD;
+        wait (cycle >= target || play_done);
+        wait (!reset_handler_active);
+      end else begin
+        check_frame_counters("during the run");
+        poll_overrun_bit("during the run");
+      end
     end
   endtask
 
@@ -1091,14 +1188,14 @@
     logic [31:0] last_bytes;
     bit [3:0] seen;
     int bytes_at_request;
+    int resets;
     seen = 4'b0000;
     last_bytes = 32'h0;
     while (!play_done) begin
+      resets = core_reset_count;
       csr_read(REG_STATUS, data);
       seen = seen | data[3:0];
-      if (data[0] !== 1'b0) begin
-        fail($sformatf("STATUS reads %08h, bit 0 set", data));
-      end
+      check_overrun_bit(data[0], access_request_edge, access_ack_edge, resets, "while polling");
       check_frame_counters("while polling");
       bytes_at_request = bytes_since_reset;
       csr_read(REG_BYTES, data);
@@ -1581,6 +1678,202 @@
     repeat (4) @(posedge clk_core);
   endtask
 
+  // Sample beats of the bench's own after the case, the first a frame start when asked
+  // The bench's frames get no estimate, so each one is dropped on its 257th beat.
+  task automatic own_beats(input int count, input bit start);
+    @(negedge clk_core);
+    own_start = start;
+    own_pending = count;
+    wait (own_pending == 0);
+    @(negedge clk_core);
+  endtask
+
+  // Second stepping: STATUS bit 0 records overruns until a write of one clears it
+  task automatic sticky_tests();
+    int drops;
+    note("sticky overrun bit: writes of zero and one");
+    csr_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS bit 0 after the case's last overrun");
+    csr_write(REG_STATUS, 32'h0000_0000);
+    csr_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS bit 0 after a write of zero");
+    csr_write(REG_STATUS, 32'hFFFF_FFFE);
+    csr_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS bit 0 after a write of ones to bits 31:1");
+    csr_write(REG_STATUS, 32'h0000_0001);
+    csr_expect(REG_STATUS, 32'h0000_0001, 32'h0, "STATUS bit 0 after a write of one");
+
+    note("sticky overrun bit: an overrun of the bench's own frame");
+    drops = drop_count;
+    own_beats(OVERRUN_BEAT + 1, 1'b1);
+    repeat (COUNTER_SLACK) @(posedge clk_core);
+    if (drop_count != drops + 1) begin
+      fail("the bench's own frame was not dropped on its 257th beat");
+    end
+    csr_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS bit 0 after an overrun");
+    own_beats(OWN_FRAME_BEATS - OVERRUN_BEAT - 1, 1'b0);
+    csr_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS bit 0 some cycles after the overrun");
+    csr_write(REG_STATUS, 32'h0000_0001);
+    csr_expect(REG_STATUS, 32'h0000_0001, 32'h0, "STATUS bit 0 after a write of one");
+
+    sticky_collision();
+    sticky_resets();
+  endtask
+
+  // The bench cannot see the core cycle in which an access is served, but a read and a write are served at
+  // the same point of the handshake. Every request here is aligned to clk_core, and the overrun is swept
+  // across it one core cycle at a time, each offset once under a read and once under a write of one. The
+  // read shows whether the overrun came before the serving cycle, and the write whether the bit survives
+  // the clear, so exactly one of the two must read 1. The first offset whose read gives 0 puts the overrun
+  // in the cycle of the clear, where the bit must stay set.
+  task automatic sticky_collision();
+    logic [31:0] data;
+    int latency;
+    bit read_bit;
+    bit write_bit;
+    bit seen_before;
+    bit seen_with;
+    int read_edge;
+    int write_edge;
+    note("sticky overrun bit: an overrun swept across a clearing write");
+    csr_read(REG_STATUS, data);
+    latency = access_ack_edge - access_request_edge;
+    seen_before = 1'b0;
+    seen_with = 1'b0;
+    for (int offset = 0; offset <= latency; offset++) begin
+      sticky_trial(1'b0, offset, read_bit, read_edge);
+      sticky_trial(1'b1, offset, write_bit, write_edge);
+      note($sformatf("overrun beat taken %0d core cycles after an aligned request: a read gives %b, a write of one leaves %b", write_edge, read_bit, write_bit));
+      if (read_edge != write_edge) begin
+        fail($sformatf("the overrun beat came %0d cycles after the read's request and %0d after the write's", read_edge, write_edge));
+      end
+      if (read_bit == write_bit) begin
+        fail($sformatf("overrun beat %0d cycles after the request: a read gives %b and a write of one leaves %b, so the overrun %s", write_edge, read_bit, write_bit, choose(write_bit, "is counted twice", "in the cycle of the clear was lost")));
+      end
+      if (read_bit) begin
+        seen_before = 1'b1;
+      end else if (!seen_with) begin
+        seen_with = 1'b1;
+        note($sformatf("the overrun beat %0d cycles after the request meets the clear, and the bit stays set", write_edge));
+      end
+    end
+    if (!seen_before || !seen_with) begin
+      fail("the sweep did not straddle the serving cycle of the access");
+    end
+  endtask
+
+  task automatic sticky_trial(input bit write, input int offset, output bit outcome, output int beat_edge);
+    logic [31:0] data;
+    int drops;
+    int request_edge;
+
+    // Send all but the 257th beat of a frame
+    own_beats(OVERRUN_BEAT, 1'b1);
+    drops = drop_count;
+
+    // Take the 257th beat offset core cycles after the aligned request rises
+    align_next_request = 1'b1;
+    fork
+      csr_access(write, REG_STATUS, write ? 32'h0000_0001 : 32'h0, data);
+      begin
+        @(posedge csr_req);
+        request_edge = core_edge;
+        repeat (offset) @(posedge clk_core);
+        @(negedge clk_core);
+        own_start = 1'b0;
+        own_pending = 1;
+        wait (own_pending == 0);
+        @(negedge clk_core);
+        beat_edge = core_edge - request_edge;
+      end
+    join
+    if (write) begin
+      repeat (COUNTER_SLACK) @(posedge clk_core);
+      csr_read(REG_STATUS, data);
+    end
+    outcome = data[0];
+
+    // Finish the frame and clear the bit
+    own_beats(OWN_FRAME_BEATS - OVERRUN_BEAT - 1, 1'b0);
+    if (drop_count != drops + 1) begin
+      fail("the bench's own frame was not dropped on its 257th beat");
+    end
+    csr_write(REG_STATUS, 32'h0000_0001);
+    csr_expect(REG_STATUS, 32'h0000_0001, 32'h0, "STATUS bit 0 cleared between trials");
+  endtask
+
+  // Each reset alone in the middle of the bench's own traffic, with the bit set
+  task automatic sticky_resets();
+    logic [31:0] data;
+    bit read_done;
+    realtime release_time;
+
+    // The register port reset leaves the bit, which is held in the core
+    note("sticky overrun bit: register port reset in the middle of traffic");
+    own_beats(OVERRUN_BEAT + 1, 1'b1);
+    csr_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS bit 0 before the register port reset");
+    fork
+      own_beats(OWN_FRAME_BEATS - OVERRUN_BEAT - 1, 1'b0);
+      begin
+        repeat (4) @(negedge clk_csr);
+        drive_rst_csr_n = 1'b0;
+        repeat (CSR_RESET_HOLD) @(negedge clk_csr);
+        drive_rst_csr_n = 1'b1;
+        @(negedge clk_csr);
+        csr_read(REG_STATUS, data);
+        if (own_pending == 0) begin
+          fail("the bench's traffic ended before the read after the register port reset");
+        end
+        if (data[0] !== 1'b1) begin
+          fail("STATUS bit 0 reads 0 in the first cycle after a register port reset");
+        end else begin
+          note("STATUS bit 0 reads 1 in the first cycle after the register port reset");
+        end
+      end
+    join
+
+    // The core reset clears it, and a request made during the reset is served after it
+    note("sticky overrun bit: core reset in the middle of traffic");
+    csr_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS bit 0 before the core reset");
+    fork
+      own_beats(OWN_FRAME_BEATS, 1'b1);
+      begin
+        repeat (40) @(posedge clk_core);
+        @(negedge clk_core);
+        bench_core_reset = 1'b1;
+        repeat (CORE_RESET_HOLD) @(posedge clk_core);
+        read_done = 1'b0;
+        fork
+          begin
+            csr_read(REG_STATUS, data);
+            read_done = 1'b1;
+          end
+        join_none
+        repeat (3) @(posedge clk_csr);
+        @(negedge clk_core);
+        first_cycle_access = 1'b1;
+        bench_core_reset = 1'b0;
+        release_time = $realtime;
+        wait (read_done);
+        if (access_ack_time <= release_time) begin
+          fail("a register request made during a core reset was acknowledged before the reset ended");
+        end
+        if (data[0] !== 1'b0) begin
+          fail("STATUS bit 0 reads 1 when requested during a core reset and served after it");
+        end else begin
+          note("STATUS bit 0 reads 0 when requested during the core reset and served after it");
+        end
+      end
+    join
+
+    // The write side counts from zero again, so a new frame overruns as before
+    note("sticky overrun bit: an overrun after the core reset");
+    own_beats(OVERRUN_BEAT + 1, 1'b1);
+    repeat (COUNTER_SLACK) @(posedge clk_core);
+    if (drop_count != 1) begin
+      fail($sformatf("%0d frames dropped since the core reset, expected 1", drop_count));
+    end
+    csr_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS bit 0 after an overrun that follows the core reset");
+    own_beats(OWN_FRAME_BEATS - OVERRUN_BEAT - 1, 1'b0);
+  endtask
+
   // Core resets that the case drives
   task automatic handle_case_reset();
     logic [31:0] data;
@@ -1624,6 +1917,8 @@
     $display("[0.0 ns] Saloum-DET bench, test %s, clk_core %0.4f ns, clk_csr %0.1f ns", test_name, core_period, CSR_PERIOD_NS);
     if (test_name == "workload" || test_name == "gaps" || test_name == "est_late" || test_name == "overrun" || test_name == "mistag" || test_name == "drain" || test_name == "topcode") begin
       case_name = test_name;
+    end else if (test_name == "topcode_rounded" || test_name == "sticky") begin
+      case_name = test_name;
     end else if (test_name == "core_reset_frame" || test_name == "core_reset_packet") begin
       case_name = test_name;
     end else if (test_name == "drain_events" || test_name == "drain_frames") begin
@@ -1637,7 +1932,7 @@
       finish_run();
     end
     load_case(case_name);
-    check_case_first_cycle = (test_name == "core_reset_frame" || test_name == "core_reset_packet");
+    check_case_first_cycle = (test_name == "core_reset_frame" || test_name == "core_reset_packet" || test_name == "sticky");
 
     // Play the cases that fill the step event queue after the drain case
     if (test_name == "drain") begin
@@ -1655,9 +1950,9 @@
 
     if (test_name == "regs") begin
       poll_status();
-    end else if (test_name == "overrun" || test_name == "mistag") begin
+    end else if (test_name == "overrun" || test_name == "mistag" || test_name == "sticky") begin
       poll_counters();
-    end else if (test_name == "topcode") begin
+    end else if (test_name == "topcode" || test_name == "topcode_rounded") begin
       poll_truncation_register();
     end else if (test_name == "csr_reset") begin
       csr_reset_trials();
@@ -1692,6 +1987,9 @@
     if (test_name == "workload") begin
       report_throughput();
     end
+    if (test_name == "sticky") begin
+      sticky_tests();
+    end
     finish_run();
   end
 
