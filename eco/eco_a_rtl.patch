--- a/rtl/tka_regs.sv
+++ b/rtl/tka_regs.sv
@@ -199,6 +199,7 @@
       ADDR_STATUS[11:2]: begin
         ahb_hrdata[0] = enable_seen;
         ahb_hrdata[1] = config_taken;
+        ahb_hrdata[2] = irq;
         ahb_hrdata[8 +: ERR_FLAGS] = err_flags;
       end
       default: begin
--- a/rtl/tka_rerank.sv
+++ b/rtl/tka_rerank.sv
@@ -270,7 +270,7 @@
   assign axi_arburst = 2'd1;
   assign axi_arlock = 1'b0;
   assign axi_arcache = 4'b0010;
-  assign axi_arprot = 3'd0;
+  assign axi_arprot = 3'b010;
 
   // reads in flight, in issue order
   always_ff @(posedge clk) begin
