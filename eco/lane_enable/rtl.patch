diff -u a/rtl/mud_dispatch.sv b/rtl/mud_dispatch.sv
--- a/rtl/mud_dispatch.sv
+++ b/rtl/mud_dispatch.sv
@@ -11,6 +11,7 @@
   output logic             win_ready,
 
   input  logic [19:0]      chan_freq [CHANNELS],
+  input  logic [LANES-1:0] lane_enable,
 
   input  logic [LANES-1:0] lane_ready,
   input  logic [LANES-1:0] lane_busy,
@@ -49,6 +50,7 @@
   // Lane choice: an idle lane, the lowest first, otherwise the lane with a
   // free window memory whose last window was dispatched earliest
   logic [LANES-1:0] claimed;
+  logic [LANES-1:0] enabled;
   logic [LANES-1:0] free;
   logic [LANES-1:0] idle;
   logic [LANES-1:0] earlier [LANES];
@@ -57,7 +59,7 @@
   logic [1:0]       chosen;
 
   always_comb begin
-    free = lane_ready & ~claimed;
+    free = lane_ready & ~claimed & enabled;
     idle = free & ~lane_busy;
     any_free = |free;
     for (int lane = 0; lane < LANES; lane++) begin
@@ -119,7 +121,10 @@
     end
   end
 
-  assign hold_next = (beat_free ? accept && win_first : descriptor) && remaining_next == 10'd0 && !any_free;
+  logic next_descriptor;
+
+  assign next_descriptor = beat_free ? accept && win_first : descriptor;
+  assign hold_next = next_descriptor && remaining_next == 10'd0 && !any_free;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -158,6 +163,19 @@
     end
   end
 
+  // Lanes open to dispatch follow LANE_ENABLE a cycle late. A cleared bit
+  // waits one more cycle where a descriptor that will need a lane was let in
+  // on a free lane count, so that the lane it was counted on stays free.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enabled <= '1;
+    end else if (next_descriptor && remaining_next == 10'd0 && any_free) begin
+      enabled <= enabled | lane_enable;
+    end else begin
+      enabled <= lane_enable;
+    end
+  end
+
   // Beats to the lanes, descriptors with the buffer tag and F[c]
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -u a/rtl/mud_regs.sv b/rtl/mud_regs.sv
--- a/rtl/mud_regs.sv
+++ b/rtl/mud_regs.sv
@@ -18,6 +18,7 @@
   output logic [3:0]  cfg_gain_timing,
   output logic [3:0]  cfg_gain_freq,
   output logic [19:0] chan_freq [CHANNELS],
+  output logic [LANES-1:0] lane_enable,
 
   input  logic [15:0] lane_windows [LANES],
   input  logic [15:0] lane_cycles [LANES],
@@ -35,7 +36,7 @@
   input  logic [31:0] us_rdata
 );
 
-  localparam logic [31:0] IDENTIFICATION = 32'h4D55_4401;
+  localparam logic [31:0] IDENTIFICATION = 32'h4D55_4402;
   localparam logic [31:0] PARAMETERS = {8'd0, 8'(USERS), 8'(LANES), 6'd0, 2'(BINS_PER_CYCLE)};
 
   // Address decode
@@ -55,6 +56,7 @@
       users_raw <= 3'd4;
       cfg_tolerance <= 8'h18;
       loop_gains <= 8'h31;
+      lane_enable <= '1;
       for (int channel = 0; channel < CHANNELS; channel++) begin
         chan_freq[channel] <= '0;
       end
@@ -64,6 +66,7 @@
         16'h000C: users_raw <= access_wdata[2:0];
         16'h0010: cfg_tolerance <= access_wdata[7:0];
         16'h0014: loop_gains <= access_wdata[7:0];
+        16'h0018: lane_enable <= access_wdata[LANES-1:0];
         default: begin
           if (byte_addr[15:5] == 11'h008) begin
             chan_freq[byte_addr[4:2]] <= access_wdata[19:0];
@@ -99,6 +102,7 @@
       16'h000C: local_rdata = {29'd0, users_raw};
       16'h0010: local_rdata = {24'd0, cfg_tolerance};
       16'h0014: local_rdata = {24'd0, loop_gains};
+      16'h0018: local_rdata = {28'd0, lane_enable};
       default: begin
         if (byte_addr[15:6] == 10'h001) begin
           case (byte_addr[3:2])
diff -u a/rtl/mud_top.sv b/rtl/mud_top.sv
--- a/rtl/mud_top.sv
+++ b/rtl/mud_top.sv
@@ -55,6 +55,7 @@
   logic [3:0]  cfg_gain_timing;
   logic [3:0]  cfg_gain_freq;
   logic [19:0] chan_freq [CHANNELS];
+  logic [LANES-1:0] lane_enable;
 
   // Dispatcher to lanes, at the elbow
   logic [LANES-1:0] dispatch_lane_valid;
@@ -167,6 +168,7 @@
     .win_data(win_data),
     .win_ready(win_ready),
     .chan_freq(chan_freq),
+    .lane_enable(lane_enable),
     .lane_ready(lane_ready),
     .lane_busy(lane_busy),
     .lane_valid(dispatch_lane_valid),
@@ -364,6 +366,7 @@
     .cfg_gain_timing(cfg_gain_timing),
     .cfg_gain_freq(cfg_gain_freq),
     .chan_freq(chan_freq),
+    .lane_enable(lane_enable),
     .lane_windows(lane_windows),
     .lane_cycles(lane_cycles),
     .lane_trip(lane_trip),
