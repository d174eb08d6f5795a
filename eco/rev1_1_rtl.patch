--- a/rtl/csr.v
+++ b/rtl/csr.v
@@ -45,7 +45,7 @@
   localparam [1:0] OKAY = 2'b00;
   localparam [1:0] SLVERR = 2'b10;
   localparam [1:0] DECERR = 2'b11;
-  localparam [31:0] IDENTITY = 32'h5041_0100 | LANES;
+  localparam [31:0] IDENTITY = 32'h5041_0200 | LANES;
   localparam [15:0] COUNTER_MAP = 16'h0007 | (((16'h0001 << (2 * LANES)) - 16'h0001) << 4);
 
   integer select_lane;
@@ -89,12 +89,14 @@
 
   wire lane_free = |(lane_select & ~commit_busy);
   wire table_allowed = (request_strobe == 4'hf) & (opcode != 2'd3) & lane_free;
+  wire clear_allowed = (request_strobe == 4'hf) & (opcode == 2'd3);
 
   // command start
   wire start = (request_toggle != acknowledge_toggle) & ~table_running & ~core_reset_hold & ~axi_reset;
   wire command_write = start & request_write & command_region;
   wire table_command = command_write & table_allowed & ~opcode[1];
   wire commit_command = command_write & table_allowed & opcode[1];
+  wire clear_command = command_write & clear_allowed;
   wire [LANES-1:0] commit_begin = lane_select & {LANES{commit_command}};
   wire table_finish = table_running & (|table_done) & ~table_abandoned;
   wire acknowledge = (start & ~table_command) | table_finish;
@@ -104,7 +106,7 @@
   always @(*) begin
     if (!mapped)
       code = DECERR;
-    else if (request_write & command_region & ~table_allowed)
+    else if (request_write & command_region & ~table_allowed & ~clear_allowed)
       code = SLVERR;
     else
       code = OKAY;
@@ -214,6 +216,14 @@
       miss_count <= 32'd0;
       probe_count <= {32*LANES{1'b0}};
       wasted_count <= {32*LANES{1'b0}};
+    end else if (clear_command) begin
+      key_count <= {31'd0, count_key};
+      hit_count <= {31'd0, count_hit};
+      miss_count <= {31'd0, count_miss};
+      for (count_lane = 0; count_lane < LANES; count_lane = count_lane + 1) begin
+        probe_count[32 * count_lane +: 32] <= {31'd0, count_probe[count_lane]};
+        wasted_count[32 * count_lane +: 32] <= {31'd0, count_wasted[count_lane]};
+      end
     end else begin
       if (count_key)
         key_count <= key_count + 32'd1;
