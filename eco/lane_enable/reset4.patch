--- a/tests/reset4/reset4_tb.sv
+++ b/tests/reset4/reset4_tb.sv
@@ -7,7 +7,7 @@
   localparam real REG_CLK_PERIOD = 20.0;
   localparam real RESET_LENGTH = 80.0;
   localparam int RESULT_TIMEOUT = 20000;
-  localparam logic [31:0] IDENTIFICATION = 32'h4D55_4401;
+  localparam logic [31:0] IDENTIFICATION = 32'h4D55_4402;
 
   logic clk = 1'b0;
   logic reg_clk = 1'b0;
@@ -192,9 +192,14 @@
 
     // Registers: identification, then a zero threshold so that every window reports
     check_read(16'h0000, IDENTIFICATION);
+    check_read(16'h0018, 32'h0000_000F);
     write_register(16'h0008, 32'd0);
     check_read(16'h0008, 32'd0);
 
+    // Lanes 0 and 2 only, so that rst_n alone must enable every lane again
+    write_register(16'h0018, 32'h0000_0005);
+    check_read(16'h0018, 32'h0000_0005);
+
     // A window through a lane, the matcher and the result FIFO
     $display("reset4: window 1 sent at %0.1f ns", $realtime);
     send_window(16'd1);
@@ -214,6 +219,8 @@
     win_valid <= 1'b0;
     repeat (40) @(posedge clk);
     check_read(16'h0008, 32'h0000_0400);
+    check_read(16'h0018, 32'h0000_000F);
+    write_register(16'h0018, 32'h0000_000A);
 
     // reg_rst_n alone, while a read is in flight
     fork
@@ -231,6 +238,7 @@
     join
     repeat (10) @(posedge reg_clk);
     check_read(16'h0000, IDENTIFICATION);
+    check_read(16'h0018, 32'h0000_000A);
 
     // A last window after both resets
     write_register(16'h0008, 32'd0);
