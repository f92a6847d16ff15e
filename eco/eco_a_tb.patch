--- a/tb/tka_axi_memory.sv
+++ b/tb/tka_axi_memory.sv
@@ -103,11 +103,16 @@
       ar_held = axi_arvalid && !axi_arready;
       ar_payload = ar_payload_now;
 
+      // protection of every request
+      if (axi_arvalid && axi_arprot !== 3'b010) begin
+        fail($sformatf("read request with prot %03b, expected 010", axi_arprot));
+      end
+
       if (axi_arvalid && axi_arready) begin
         if (axi_arid != 0 || axi_arlen != 3 || axi_arsize != 5 || axi_arburst != 2'b01 || axi_arlock != 0 ||
-            axi_arcache != 4'b0010 || axi_arprot != 0) begin
-          fail($sformatf("read request fields id %0d len %0d size %0d burst %0d lock %0d cache %04b prot %03b",
-                         axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot));
+            axi_arcache != 4'b0010) begin
+          fail($sformatf("read request fields id %0d len %0d size %0d burst %0d lock %0d cache %04b",
+                         axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache));
         end
         if (axi_araddr[6:0] != 0) begin
           fail($sformatf("read address %010h is not vector aligned", axi_araddr));
--- a/tb/tka_tb.sv
+++ b/tb/tka_tb.sv
@@ -593,6 +593,9 @@
           if (!ahb_d.other && $isunknown(ahb_hrdata)) begin
             fail($sformatf("read of %03h returned unknown bits", ahb_d.address));
           end
+          if (!ahb_d.other && ahb_d.address[11:2] == ADDR_STATUS[11:2] && ahb_hrdata[2] !== irq) begin
+            fail($sformatf("STATUS reads %08h with irq %0b", ahb_hrdata, irq));
+          end
         end
         ahb_finished[ahb_d.id] = 1;
       end
@@ -766,6 +769,19 @@
     end
   endtask
 
+  // STATUS.IRQ once irq has settled
+  function automatic bit irq_expected();
+    return |(model.flags & irq_enable);
+  endfunction
+
+  task automatic check_status_irq(string where);
+    bit [31:0] status;
+    reg_read(ADDR_STATUS, status);
+    if (status[2] !== irq_expected()) begin
+      fail($sformatf("%s: STATUS %08h, IRQ %0b expected", where, status, irq_expected()));
+    end
+  endtask
+
   // sending records and queries
   function automatic void send_beat(bit [63:0] lane0, bit [63:0] lane1 = '0, bit [63:0] lane2 = '0,
                                     bit [63:0] lane3 = '0);
@@ -1914,14 +1930,19 @@
         if (irq !== (enable == flag)) begin
           fail($sformatf("error flag %0d alone: irq %0b with IRQ_ENABLE %04b", flag, irq, 4'(1 << enable)));
         end
+        check_status_irq($sformatf("error flag %0d alone with IRQ_ENABLE %04b", flag, 4'(1 << enable)));
       end
 
+      // the flag's own enable, so that its clear takes irq down
+      set_irq_enable(4'(1 << flag));
       reg_write(ADDR_ERR_CLEAR, ~(32'h1 << flag));
       wait_hclk(8);
-      reg_expect(ADDR_STATUS, 32'h3 | (32'h100 << flag), $sformatf("error flag %0d after the other clears", flag));
+      reg_expect(ADDR_STATUS, 32'h3 | (32'(irq_expected()) << 2) | (32'h100 << flag),
+                 $sformatf("error flag %0d after the other clears", flag));
       reg_write(ADDR_ERR_CLEAR, 32'h1 << flag);
       model.flags_cleared(4'(1 << flag));
       wait_status(32'hF00, 32'h0, 20, $sformatf("error flag %0d cleared by its own bit", flag));
+      check_status_irq($sformatf("error flag %0d after its clear", flag));
     end
     send_records('{done(12, 0), done(12, 1)});
     wait_sent();
@@ -2004,13 +2025,18 @@
     config_t saved;
     saved = settings;
     check_flags("before the resets");
-    pulse_ahb_reset();
+    assert_ahb_reset();
+    fork
+      check_status_irq("first access after an AHB reset");
+      release_ahb_reset();
+    join
     program_settings(saved);
     set_irq_enable(4'hF);
     enable_core();
     check_flags("after an AHB reset alone");
     check_stats("after an AHB reset alone");
     pulse_core_reset();
+    check_status_irq("first access after a core reset");
     wait_status(32'h3, 32'h3, 50, "configuration copy after the core reset");
     check_flags("after a core reset alone");
     check_stats("after a core reset alone");
@@ -2559,7 +2585,7 @@
     query = start_query(40);
     load_query(query);
     wait_cycles(300);
-    reg_expect(ADDR_STATUS, 32'h1, "STATUS with live slots after the toggle");
+    reg_expect(ADDR_STATUS, 32'h1 | (32'(irq_expected()) << 2), "STATUS with live slots after the toggle");
     if (qry_beats_taken - beats_before > 1) begin
       fail("a query load went on before the new configuration was copied");
     end
