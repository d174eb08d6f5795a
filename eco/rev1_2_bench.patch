--- a/tb/perlite_tb.sv
+++ b/tb/perlite_tb.sv
@@ -235,6 +235,11 @@
   longint       axi_stop_edge;
   int           core_reset_count;
   int           reset_ident;
+  bit           reset_overlap;
+  int           reset_aclk_edges;
+  int           reset_ready_checks;
+  bit [2:0]     reset_low_history;
+  int           reset_hold_checks;
 
   // throughput measurement
   bit           measure_active;
@@ -392,6 +397,12 @@
     if (axi_resume_worst > 0) begin
       $display("first AXI transfer after a reset ended: at most %0d cycles", axi_resume_worst);
     end
+    if (reset_ready_checks > 0) begin
+      $display("AXI readies low at %0d aclk edges inside core resets", reset_ready_checks);
+    end
+    if (reset_hold_checks > 0) begin
+      $display("AXI readies low at %0d aclk edges after core resets, with the hold flag set", reset_hold_checks);
+    end
     if (latency_checks > 0) begin
       $display("table writes under traffic: %0d, longest %0d cycles", latency_checks, latency_worst);
     end
@@ -838,7 +849,7 @@
         if (verbose) begin
           $display("cycle %0d: core reset starts, aclk edge %0d", cycle, s_axi_aclk);
         end
-        axi_stop_edge = cycle + (s_axi_aclk ? 2 : 1);
+        axi_stop_edge = cycle + (s_axi_aclk ? 0 : 1);
         if (reset_ident != NONE) begin
           command_start[reset_ident] = cycle;
           command_response[reset_ident] = cycle;
@@ -866,12 +877,13 @@
       end
     end else if (!previous_rst_n) begin
       core_reset_end = cycle;
-      if (flood_writes || flood_reads) begin
+      if (flood_writes || flood_reads || reset_overlap) begin
         axi_access_deadline = cycle + 8;
         axi_access_start = cycle;
-        axi_write_since = !flood_writes;
-        axi_read_since = !flood_reads;
+        axi_write_since = !flood_writes && !(reset_overlap && write_present);
+        axi_read_since = !flood_reads && !(reset_overlap && read_present);
       end
+      reset_overlap = 1'b0;
     end
   endfunction
 
@@ -1302,6 +1314,30 @@
       return;
     end
 
+    // readies inside a core reset
+    if (rst_n) begin
+      reset_aclk_edges = 0;
+    end else begin
+      reset_aclk_edges++;
+    end
+    if (checks_enabled && reset_aclk_edges >= 2) begin
+      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
+        fail($sformatf("awready %0d, wready %0d, arready %0d at aclk edge %0d of a core reset", s_axi_awready,
+                       s_axi_wready, s_axi_arready, reset_aclk_edges));
+      end else begin
+        reset_ready_checks++;
+      end
+
+    // the hold flag is set at the aclk edge after a clk edge with rst_n low, so the readies drop there too
+    end else if (checks_enabled && (reset_low_history[1] || reset_low_history[2])) begin
+      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
+        fail($sformatf("awready %0d, wready %0d, arready %0d at the aclk edge after a core reset's hold flag was set",
+                       s_axi_awready, s_axi_wready, s_axi_arready));
+      end else begin
+        reset_hold_checks++;
+      end
+    end
+
     address_handshake = s_axi_awvalid && s_axi_awready;
     data_handshake = s_axi_wvalid && s_axi_wready;
     read_handshake = s_axi_arvalid && s_axi_arready;
@@ -1440,6 +1476,7 @@
     key_step();
     reset_step();
     previous_rst_n = rst_n;
+    reset_low_history = {reset_low_history[1:0], !rst_n};
   end
 
   // program thread; it acts between clk edges
@@ -1668,7 +1705,9 @@
 
   // align 1 puts the first reset edge on an aclk edge and 2 between them; 3 puts it on an AXI handshake,
   // and 4 on the clk edge before one, so that the handshake falls on the next, inside the reset
-  task automatic core_reset(int cycles, int align, int ident);
+  // with overlap the program goes on while rst_n is low, so that the transfers it requests next are offered
+  // from the reset's first aclk edge
+  task automatic core_reset(int cycles, int align, int ident, bit overlap);
     longint limit;
 
     limit = cycle + 4000;
@@ -1682,6 +1721,17 @@
                || (align == 4 && (!s_axi_aclk || !handshake_pending())));
     reset_ident = ident;
     rst_n = 1'b0;
+    if (overlap) begin
+      reset_overlap = 1'b1;
+      fork
+        end_core_reset(cycles);
+      join_none
+    end else begin
+      end_core_reset(cycles);
+    end
+  endtask
+
+  task automatic end_core_reset(int cycles);
     repeat (cycles) @(posedge clk);
     settle();
     rst_n = 1'b1;
@@ -1821,7 +1871,7 @@
           ready_parameter = int'(b);
         end
         OP_WAIT_CYCLES: wait_cycles(longint'(a));
-        OP_CORE_RESET: core_reset(int'(a), int'(b), ident);
+        OP_CORE_RESET: core_reset(int'(a), int'(b), ident, flags[0]);
         OP_AXI_RESET: axi_reset(int'(a), b[0], b[1]);
         OP_CHECK_COUNTERS: check_counters(flags[0], a);
         OP_PROBES_DONE: begin
@@ -1921,6 +1971,11 @@
     axi_stop_edge = NEVER;
     core_reset_count = 0;
     reset_ident = NONE;
+    reset_overlap = 1'b0;
+    reset_aclk_edges = 0;
+    reset_ready_checks = 0;
+    reset_low_history = '0;
+    reset_hold_checks = 0;
     measure_active = 1'b0;
     measure_first = 0;
     measure_last = 0;
