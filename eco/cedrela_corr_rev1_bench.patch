--- a/tb/cedrela_tb.sv
+++ b/tb/cedrela_tb.sv
@@ -169,6 +169,7 @@
   int          figure_last = -1;
   int          file_counts[string];      // frames, words, runs, samples as the generator wrote them
   int          optional_frames[$];
+  int          min_same_cycle_clears = 0; // irq events whose clearing write must meet the event's own rise
   real         watchdog_us = 1500.0;
   bit          watchdog_armed = 0;
   bit          test_mode_run = 0;        // end with the sequencer on scan_clk
@@ -197,6 +198,18 @@
     return "";
   endfunction
 
+  // The cases lie beside the bench's own folder, so that a patched copy of
+  // the project finds its own cases when it is run from the project's root.
+  function automatic string cases_root();
+    string path = `__FILE__;
+    int    slashes = 0;
+    for (int index = path.len() - 1; index >= 0; index--) begin
+      if (path[index] == "/") slashes++;
+      if (slashes == 2) return {path.substr(0, index), "tests/cases/"};
+    end
+    return "tests/cases/";
+  endfunction
+
   // Plain "key value" lines. The file is optional.
   function automatic void load_expect(string path);
     int    fd;
@@ -228,6 +241,7 @@
         "figure_last_frame":      figure_last = value.atoi();
         "figure_channel_samples": ;     // the frame pairs give their own
         "optional_frame":         optional_frames.push_back(value.atoi());
+        "min_same_cycle_clears":  min_same_cycle_clears = value.atoi();
         "frames", "words", "runs", "samples": file_counts[key] = value.atoi();
         default:          $display("note: expect.txt key %s is not used by this bench", key);
       endcase
@@ -374,6 +388,113 @@
                            response));
   endtask
 
+  // INTERRUPT LINE
+  // IRQ_STATUS takes an event at a clk_fab rise and irq follows at the next.
+  // Each rise samples irq as the rise before left it, so that the count of
+  // rises and the edges of irq come from one process.
+  localparam int WRITE_ACTS = 2;         // rises from a write's AW and W handshake to its register update
+  longint      fab_rises = 0;
+  longint      irq_rise = -1;            // the rise that set irq last
+  int          irq_rises = 0;
+  bit          irq_was_high = 0;
+
+  always @(posedge clk_fab) begin
+    if (irq === 1'b1 && !irq_was_high) begin
+      irq_rise = fab_rises;
+      irq_rises++;
+    end
+    irq_was_high = irq === 1'b1;
+    fab_rises++;
+  end
+
+  task automatic check_irq_high(logic [31:0] data, int index);
+    if ((data & irq_enable) == 0) return;
+    // the bits stay set until written, so irq must be up a few cycles on
+    repeat (3) @(negedge clk_fab);
+    if (irq !== 1'b1)
+      bench_fail($sformatf("%s: IRQ_STATUS %08h with IRQ_ENABLE %08h, but irq is low", op_text(index), data, irq_enable));
+  endtask
+
+  // IRQ EVENTS
+  // The op waits for the irq of an event whose bits are set in IRQ_ENABLE,
+  // with nothing else enabled pending. From the delay that the last event of
+  // the same key showed, it aims a write of 1 to those bits at the rise that
+  // sets them, where the event must win. The event's rise is taken from irq
+  // and not from the aim, because the synchronizer in front of it may
+  // resolve a cycle late, so a write that acts before the event leaves the
+  // bits set and one that acts after clears them.
+  longint      event_delay[int];         // rises from the op's start to irq, by key
+  int          event_count = 0;
+  int          early_clears = 0;
+  int          same_cycle_clears = 0;
+  int          late_clears = 0;
+
+  task automatic irq_event(logic [31:0] bits, int key, int limit, int index);
+    longint      start = fab_rises;
+    int          rises = irq_rises;
+    longint      acted = -1;             // the rise at which the aimed write acted
+    longint      event_at;
+    bit          kept = 1;
+    logic [31:0] data;
+    logic [1:0]  response;
+
+    if (irq === 1'b1) bench_fail($sformatf("%s: irq is high before the event", op_text(index)));
+    if ((irq_enable & bits) != bits)
+      bench_fail($sformatf("%s: IRQ_ENABLE %08h leaves the event's bits off", op_text(index), irq_enable));
+
+    // aimed clear
+    if (event_delay.exists(key)) begin
+      longint aim = start + event_delay[key] - 1;
+      longint lead = u_axil.writes % 3 == 0 ? 4 : 6;   // rises from the write's first drive to its update
+      while (fab_rises < aim - lead - 1 && irq_rises == rises) @(negedge clk_fab);
+      if (irq_rises == rises) begin
+        u_axil.write(16'h0004, bits, 4'hf, response);
+        if (response !== 2'b00) bench_fail($sformatf("%s: clearing write answered %0d", op_text(index), response));
+        acted = u_axil.write_taken + WRITE_ACTS;
+      end
+    end
+
+    // the event
+    while (irq_rises == rises && !failed) begin
+      if (fab_rises - start > limit)
+        bench_fail($sformatf("%s: no irq within %0d clk_fab cycles%s", op_text(index), limit,
+                             acted >= 0 ? $sformatf(", after a clearing write at rise %0d", acted) : ""));
+      @(negedge clk_fab);
+    end
+    event_at = irq_rise - 1;
+    event_delay[key] = irq_rise - start;
+    event_count++;
+    if (acted >= 0) begin
+      kept = acted <= event_at;
+      if (acted < event_at) early_clears++;
+      else if (acted == event_at) same_cycle_clears++;
+      else late_clears++;
+      while (fab_rises < (acted > irq_rise ? acted : irq_rise) + 2) @(negedge clk_fab);
+      if (kept && irq !== 1'b1)
+        bench_fail($sformatf("%s: a write of %08h at rise %0d cleared the event of rise %0d", op_text(index), bits, acted,
+                             event_at));
+      if (!kept && irq !== 1'b0)
+        bench_fail($sformatf("%s: irq still high after a write of %08h at rise %0d, past the event of rise %0d",
+                             op_text(index), bits, acted, event_at));
+    end
+
+    // read, clear and read again
+    u_axil.read(16'h0004, data, response);
+    if (response !== 2'b00 || (data & bits) !== (kept ? bits : 32'd0))
+      bench_fail($sformatf("%s: IRQ_STATUS %08h (response %0d) after the event, bits %08h expected %s", op_text(index), data,
+                           response, bits, kept ? "set" : "clear"));
+    if (kept) begin
+      u_axil.write(16'h0004, bits, 4'hf, response);
+      u_axil.read(16'h0004, data, response);
+      if (response !== 2'b00 || (data & bits) != 0)
+        bench_fail($sformatf("%s: IRQ_STATUS %08h after writing %08h to it", op_text(index), data, bits));
+    end
+    if ((irq_enable & ~bits) == 0) begin
+      repeat (2) @(negedge clk_fab);
+      if (irq !== 1'b0) bench_fail($sformatf("%s: irq high with the event's bits cleared", op_text(index)));
+    end
+  endtask
+
   // OPERATIONS
   task automatic run_op(int index, output bit last);
     logic [7:0]  kind = op_kind[index];
@@ -400,12 +521,7 @@
           bench_fail($sformatf("%s: read returned %08h, expected %08h", op_text(index), data, b));
         if (a[15:0] == 16'h0014 && response == 2'b00) check_status(data);
         if (c[6]) check_steady(index);
-        if (a[15:0] == 16'h0004 && response == 2'b00 && (data & irq_enable) != 0) begin
-          // the bits stay set until written, so irq must be up a few cycles on
-          repeat (3) @(negedge clk_fab);
-          if (irq !== 1'b1)
-            bench_fail($sformatf("%s: IRQ_STATUS %08h with IRQ_ENABLE %08h, but irq is low", op_text(index), data, irq_enable));
-        end
+        if (a[15:0] == 16'h0004 && response == 2'b00) check_irq_high(data, index);
       end
       8'h03: u_front_end.wait_sample(int'(a));
       8'h04: repeat (a) @(posedge clk_fab);
@@ -414,6 +530,16 @@
       8'h07: wait (u_sink.words_taken >= int'(a));
       8'h08: u_front_end.arm_next();
       8'h09: read_across_core_reset(a[15:0], real'(b), int'(c));
+      8'h0a: begin
+        // C is the mask of the bits that the model predicts
+        u_axil.read(a[15:0], data, response);
+        if (response !== 2'b00)
+          bench_fail($sformatf("%s: read answered %0d, expected 0", op_text(index), response));
+        if ((data & c) !== (b & c))
+          bench_fail($sformatf("%s: read returned %08h, expected %08h in the bits of %08h", op_text(index), data, b, c));
+        if (a[15:0] == 16'h0004) check_irq_high(data, index);
+      end
+      8'h0b: irq_event(a, int'(b), int'(c), index);
       8'h0f: begin
         realtime deadline = $realtime + real'(a) * 1000.0;
         while (!u_sink.frames.all_received() && $realtime < deadline) @(negedge clk_fab);
@@ -477,7 +603,7 @@
     real   msps;
 
     if (!$value$plusargs("case=%s", case_name)) bench_fail("no +case=NAME given");
-    case_folder = {"tests/cases/", case_name, "/"};
+    case_folder = {cases_root(), case_name, "/"};
     load_expect({case_folder, "expect.txt"});
     error = load_ops({case_folder, "ops.hex"});
     if (error == "") error = u_front_end.load({case_folder, "samples.hex"});
@@ -521,6 +647,12 @@
       verdict = $sformatf("%0d lost flags, at most %0d expected", u_sink.frames.lost_flags, max_lost);
     if (verdict == "" && core_resets >= 0 && core_pulses != core_resets)
       verdict = $sformatf("the program pulsed rst_core_n %0d times, expect.txt gives %0d", core_pulses, core_resets);
+    if (event_count > 0)
+      $display("note: %0d irq events, clearing writes %0d before, %0d in and %0d after the event's cycle", event_count,
+               early_clears, same_cycle_clears, late_clears);
+    if (verdict == "" && same_cycle_clears < min_same_cycle_clears)
+      verdict = $sformatf("%0d clearing writes met their event's cycle, at least %0d expected", same_cycle_clears,
+                          min_same_cycle_clears);
     if (verdict != "") bench_fail(verdict);
     if (verdict == "" && test_mode_run) check_test_mode();
     while (failed) @(negedge clk_fab);
--- a/tb/switch_tb.sv
+++ b/tb/switch_tb.sv
@@ -3,9 +3,11 @@
 // CLOCK PINS
 // The RTL names the mux output net and the slice's port. A gate-level run
 // defines both for its own netlist, where the mux output is the X pin of the
-// test mux cell under an escaped name.
+// test mux cell under an escaped name. Only the RTL names the core's mode
+// register, so the delay of the mode interrupt is checked on RTL alone.
 `ifndef MUX_CLOCK_PIN
 `define MUX_CLOCK_PIN u_bench.dut.clk_core
+`define CORE_MODE u_bench.dut.status_mode
 `endif
 `ifndef SLICE_CLOCK_PIN
 `define SLICE_CLOCK_PIN u_bench.dut.u_slice0.clk_core
@@ -166,6 +168,37 @@
     regime = now;
   endfunction
 
+`ifdef CORE_MODE
+  // MODE INTERRUPT DELAY
+  // IRQ_STATUS.mode takes a change of the core's mode at the 4th clk_fab rise
+  // after it, or the 5th if the synchronizer resolves late, and irq follows
+  // one rise later. A change under rst_core_n must not raise irq. Changes
+  // are judged while the mode bit is the only one enabled and irq is low.
+  int mode_changes = 0;
+
+  always @(`CORE_MODE) begin
+    if (watching && u_bench.irq_enable == 32'h20 && u_bench.irq !== 1'b1) judge_mode_change();
+  end
+
+  task automatic judge_mode_change();
+    longint changed = u_bench.fab_rises;
+    int     rises = u_bench.irq_rises;
+    bit     in_reset = u_bench.rst_core_n !== 1'b1;
+
+    // the rise count leads irq_rise by one rise
+    while (u_bench.fab_rises < changed + 8 && u_bench.irq_rises == rises) @(negedge u_bench.clk_fab);
+    if (in_reset) begin
+      if (u_bench.irq_rises != rises)
+        bench_fail($sformatf("irq rose at clk_fab rise %0d after the mode changed under rst_core_n at rise %0d",
+                             u_bench.irq_rise, changed));
+    end else if (u_bench.irq_rises == rises || u_bench.irq_rise < changed + 5 || u_bench.irq_rise > changed + 6) begin
+      bench_fail($sformatf("the mode changed at clk_fab rise %0d, irq %s", changed,
+                           u_bench.irq_rises == rises ? "did not rise" : $sformatf("rose at rise %0d", u_bench.irq_rise)));
+    end
+    mode_changes++;
+  endtask
+`endif
+
   // VERDICT
   initial begin
     longint best = -1;
@@ -205,6 +238,12 @@
     $display("CLOCK %s", u_slice_phases.summary());
     $display("%0d core clock switches, closest %0d within %0d core cycles, %0d mode changes in the stream",
              toggle_cycle.size(), TOGGLES, best, stream_toggles);
+`ifdef CORE_MODE
+    $display("%0d mode changes of the core judged against the mode interrupt", mode_changes);
+    if (problem == "" && mode_changes < u_bench.toggles)
+      problem = $sformatf("%0d mode changes judged against the mode interrupt, at least %0d expected", mode_changes,
+                          u_bench.toggles);
+`endif
     if (problem == "") problem = u_mux_phases.shortfall();
     if (problem == "") problem = u_slice_phases.shortfall();
     if (problem != "") begin
--- a/tb/tb_axil_master.sv
+++ b/tb/tb_axil_master.sv
@@ -31,6 +31,10 @@
   int read_cycles = 0;                   // clk_fab cycles from the last read's address handshake to rvalid
   int responses = 0;                     // sets the back-pressure on each response
   int writes = 0;                        // sets the order of AW and W on each write
+  longint cycle = 0;                     // clk_fab rises so far
+  longint write_taken = -1;              // the rise whose awready and wready took the last write
+
+  always @(posedge clk_fab) cycle++;
 
   initial begin
     awaddr = '0;
@@ -79,6 +83,7 @@
       @(negedge clk_fab);
       address_take = awvalid && awready;
       data_take = wvalid && wready;
+      if (address_take) write_taken = cycle;
       if (awready !== wready) bench_fail($sformatf("AXI write to 0x%04h: awready and wready differ", address));
       if (bvalid) bench_fail($sformatf("AXI write to 0x%04h answered before its address and data were taken", address));
       @(posedge clk_fab);
