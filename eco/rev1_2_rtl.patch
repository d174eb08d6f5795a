--- a/rtl/axi_front.v
+++ b/rtl/axi_front.v
@@ -34,6 +34,7 @@
   input      [1:0]  response_code,
 
   output reg        axi_reset,
+  input             rst_n,
   input             core_reset_hold,
   output reg        core_reset_seen
 );
@@ -95,6 +96,9 @@
   end
 
   // ready and valid registers
+  // The readies drop at the first aclk edge at which rst_n is low or the hold flag is set. The
+  // ready for an aclk edge is settled at the clk edge before it, so a transfer can still be taken
+  // at the first aclk edge at or after the reset's first clk edge; it is cut and answered SLVERR.
   always @(posedge s_axi_aclk) begin
     if (!s_axi_aresetn) begin
       s_axi_awready <= 1'b0;
@@ -103,9 +107,9 @@
       s_axi_bvalid <= 1'b0;
       s_axi_rvalid <= 1'b0;
     end else begin
-      s_axi_awready <= ~core_reset_hold & (axi_reset | ~write_address_held);
-      s_axi_wready <= ~core_reset_hold & (axi_reset | ~write_data_held);
-      s_axi_arready <= ~core_reset_hold & (axi_reset | ~read_held);
+      s_axi_awready <= rst_n & ~core_reset_hold & (axi_reset | ~write_address_held);
+      s_axi_wready <= rst_n & ~core_reset_hold & (axi_reset | ~write_data_held);
+      s_axi_arready <= rst_n & ~core_reset_hold & (axi_reset | ~read_held);
       s_axi_bvalid <= ~axi_reset & ((s_axi_bvalid & ~s_axi_bready) | write_answer | write_cut_answer);
       s_axi_rvalid <= ~axi_reset & ((s_axi_rvalid & ~s_axi_rready) | read_answer | read_cut_answer);
     end
--- a/rtl/perlite.v
+++ b/rtl/perlite.v
@@ -148,6 +148,7 @@
     .response_data      (response_data),
     .response_code      (response_code),
     .axi_reset          (axi_reset),
+    .rst_n              (rst_n),
     .core_reset_hold    (core_reset_hold),
     .core_reset_seen    (core_reset_seen)
   );
