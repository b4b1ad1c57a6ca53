--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -29,6 +29,7 @@
   input  logic         core_reset,          // core reset seen on this side
   input  logic         core_ready,          // link to the core side up
   input  logic         core_released,       // core reset pin seen high
+  input  logic         core_mode,           // mode of the core's current epoch
   output logic         command_send,
   output logic [48:0]  command_data,        // {write, address, data}
   input  logic         command_busy,
@@ -56,6 +57,7 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
+  localparam logic [3:0] REVISION = 4'd1;    // metal revision of the base layers
 
   typedef enum logic [2:0] {
     IDLE,
@@ -93,10 +95,10 @@
   logic [31:0] fabric_read;
 
   // FABRIC REGISTERS
-  logic [4:0]  irq_status;
-  logic [4:0]  irq_enable;
-  logic [4:0]  irq_events;
-  logic [4:0]  irq_clear;
+  logic [5:0]  irq_status;
+  logic [5:0]  irq_enable;
+  logic [5:0]  irq_events;
+  logic [5:0]  irq_clear;
   logic        run;
   logic [3:0]  tag_latency;
   logic [2:0]  last_slot;
@@ -105,6 +107,9 @@
   logic        overflow;
   logic [15:0] drops;
   logic        core_link_was_up;
+  logic        mode_synced;
+  logic [1:0]  mode_seen;
+  logic        mode_change;
   logic        schedule_pending;
   logic        clear_pending;
   logic        schedule_write;
@@ -153,9 +158,9 @@
       fabric_read = {16'd0, slots[request_addr[4:2]][13:6], slots[request_addr[4:2]][5:2], 2'd0, slots[request_addr[4:2]][1:0]};
     end else begin
       case (request_addr[4:2])
-        3'd0: fabric_read = {24'hCED0C0, 4'd0, 4'(TAPS)};
-        3'd1: fabric_read = {27'd0, irq_status};
-        3'd2: fabric_read = {27'd0, irq_enable};
+        3'd0: fabric_read = {24'hCED0C0, REVISION, 4'(TAPS)};
+        3'd1: fabric_read = {26'd0, irq_status};
+        3'd2: fabric_read = {26'd0, irq_enable};
         3'd3: fabric_read = {15'd0, ~core_ready, 6'd0, stream_level};
         3'd4: fabric_read = {21'd0, last_slot, tag_latency, 3'd0, run};
         3'd5: fabric_read = {drops, 7'd0, overflow, 1'b0, high_water};
@@ -297,11 +302,11 @@
   end
 
   // FABRIC REGISTER WRITES
-  assign irq_clear = (state == EXECUTE && request_write && is_fabric && full_word && request_addr == 16'h0004) ? request_data[4:0] : 5'd0;
+  assign irq_clear = (state == EXECUTE && request_write && is_fabric && full_word && request_addr == 16'h0004) ? request_data[5:0] : 6'd0;
 
   always_ff @(posedge clk_fab or negedge rst_fab_n) begin
     if (!rst_fab_n) begin
-      irq_enable <= 5'd0;
+      irq_enable <= 6'd0;
       run <= 1'b0;
       tag_latency <= 4'd0;
       last_slot <= 3'd0;
@@ -310,7 +315,7 @@
       end
     end else if (state == EXECUTE && request_write && is_fabric && full_word) begin
       if (request_addr == 16'h0008) begin
-        irq_enable <= request_data[4:0];
+        irq_enable <= request_data[5:0];
       end
       if (request_addr == 16'h0010 && !schedule_stall) begin
         run <= request_data[0];
@@ -374,7 +379,32 @@
     end
   end
 
-  assign irq_events = {core_reset && core_link_was_up,
+  // MODE CHANGE
+  // The current epoch's mode crosses from the core through a two-flop
+  // synchronizer and two more stages. A change counts only while the link
+  // to the core is up and was up a cycle before: the stages restart at 0
+  // after a fabric reset, which would read as a change in F2, and the link
+  // goes down no later than the extra stage passes on the mode that a core
+  // reset clears.
+  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_mode_sync (
+    .clk   (clk_fab),
+    .rst_n (rst_fab_n),
+    .d     (core_mode),
+    .q     (mode_synced)
+  );
+
+  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
+    if (!rst_fab_n) begin
+      mode_seen <= 2'b00;
+    end else begin
+      mode_seen <= {mode_seen[0], mode_synced};
+    end
+  end
+
+  assign mode_change = (mode_seen[0] != mode_seen[1]) && core_ready && core_link_was_up;
+
+  assign irq_events = {mode_change,
+                       core_reset && core_link_was_up,
                        event_request && event_data[1],
                        status_request && status_data[24],
                        event_request && event_data[0],
@@ -382,7 +412,7 @@
 
   always_ff @(posedge clk_fab or negedge rst_fab_n) begin
     if (!rst_fab_n) begin
-      irq_status <= 5'd0;
+      irq_status <= 6'd0;
       irq <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_events;
--- a/rtl/cedrela_corr.sv
+++ b/rtl/cedrela_corr.sv
@@ -247,6 +247,7 @@
 
   // REGISTER PATHS
   logic         core_released;
+  logic         status_mode;
 
   // The core reset pin as a level, to tell a reset from the link coming back
   sync_2ff #(.WIDTH(1)) u_core_pin_sync (
@@ -308,6 +309,7 @@
     .core_reset      (fab_core_reset),
     .core_ready      (fab_core_ready),
     .core_released   (core_released),
+    .core_mode       (status_mode),
     .command_send    (command_send),
     .command_data    (command_data),
     .command_busy    (command_busy),
@@ -413,7 +415,6 @@
   logic        ctrl_mode;
   logic [1:0]  ctrl_ref_antenna;
   logic        restart;
-  logic        status_mode;
   logic        status_waiting;
   logic [15:0] status_epoch;
   logic [3:0]  cfg_valid;
