--- tb/pce_tb_pkg.sv
+++ tb/pce_tb_pkg.sv
@@ -50,11 +50,11 @@
   localparam logic [11:0] ADDR_DISCARDS = 12'h01C;
   localparam logic [11:0] ADDR_STROBE_MISSES = 12'h020;
 
-  localparam logic [31:0] ID_VALUE = 32'h5043_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5043_4502;
   localparam logic [31:0] COUNT_RESET = 32'h0000_007F;
   localparam logic [31:0] ORDER_RESET = 32'h00FA_C688;
   localparam logic [31:0] CTRL_MASK = 32'h0000_0702;
-  localparam logic [31:0] IRQ_ENABLE_MASK = 32'h0000_0006;
+  localparam logic [31:0] IRQ_ENABLE_MASK = 32'h0000_001E;
   localparam logic [31:0] COUNT_MASK = 32'h0000_00FF;
   localparam logic [31:0] ORDER_MASK = 32'h00FF_FFFF;
 
--- tb/pce_top_tb.sv
+++ tb/pce_top_tb.sv
@@ -1437,10 +1437,19 @@
 
   // framing: est_last and est_first out of place
 
+  // irq against the test's expectation and against STATUS and IRQ_ENABLE as read
   task automatic check_irq_settled(bit expected, string what);
 
+    logic [31:0] status;
+    logic [31:0] enable;
+    bit model;
+    reg_read(ADDR_STATUS, status);
+    reg_read(ADDR_IRQ_ENABLE, enable);
+    model = |(status & enable & IRQ_ENABLE_MASK);
     aclk_cycles(4);
     if (irq !== expected) fail(IRQ, $sformatf("%s: irq %b, expected %b", what, irq, expected));
+    if (irq !== model)
+      fail(IRQ, $sformatf("%s: irq %b, but STATUS %h and IRQ_ENABLE %h give %b", what, irq, status, enable, model));
   endtask
 
   task automatic test_framing();
@@ -1641,6 +1650,28 @@
     reg_expect(ADDR_COUNT, shadow_count, "first access after a release_at", RESET);
   endtask
 
+  // IRQ_ENABLE, then ID, read from the first aclk edge after a release; call it at the release
+  task automatic read_after_release(string what);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit completed;
+    fork
+      axi_read(ADDR_IRQ_ENABLE, data, response, completed);
+      begin
+        @(posedge aclk);
+        #(INPUT_SKEW + 0.1);
+        if (s_axi_arvalid !== 1'b1 || s_axi_araddr !== ADDR_IRQ_ENABLE)
+          fail(RESET, $sformatf("%s: no read presented in the first aclk cycle after the release", what));
+      end
+    join
+    if (!completed || response !== RESP_OKAY || data !== shadow_irq_enable)
+      fail(RESET, $sformatf("%s: IRQ_ENABLE in the first cycle reads %h (response %b), expected %h",
+                            what, data, response, shadow_irq_enable));
+    axi_read(ADDR_ID, data, response, completed);
+    if (!completed || response !== RESP_OKAY || data !== ID_VALUE)
+      fail(RESET, $sformatf("%s: ID just after the release reads %h (response %b), expected %h", what, data, response, ID_VALUE));
+  endtask
+
   task automatic expect_idle_core(string what);
 
     reg_expect(ADDR_STATUS, 32'h0, what, RESET);
@@ -1777,8 +1808,13 @@
       #(rng_range(0, 13000) / 1000.0);
       core_reset(80.0);
       shadow_reset();
-      @(posedge aclk);
-      access_after_release(32'h0000_0011 + i);
+      fork
+        read_after_release("after rst_n alone following a START");
+        begin
+          @(posedge aclk);
+          access_after_release(32'h0000_0011 + i);
+        end
+      join
       expect_idle_core("after rst_n following a START");
     end
     note("START replay checks done");
@@ -1834,8 +1870,13 @@
     aresetn = 1'b1;
     axi_reset_rise = $realtime;
     release_cycle = clk_cycle;
-    @(posedge aclk);
-    access_after_release(32'h1);
+    fork
+      read_after_release("after aresetn alone in mid-traffic");
+      begin
+        @(posedge aclk);
+        access_after_release(32'h1);
+      end
+    join
     reg_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE kept through aresetn", RESET);
     reg_expect(ADDR_ORDER, {8'h0, update_config[update].order}, "ORDER kept through aresetn", RESET);
     wait (drain_start_cycle.size() > drains + 1);
@@ -1880,8 +1921,13 @@
       end
     join
     shadow_reset();
-    @(posedge aclk);
-    access_after_release(32'h0);
+    fork
+      read_after_release("after rst_n alone in mid-traffic");
+      begin
+        @(posedge aclk);
+        access_after_release(32'h0);
+      end
+    join
 
     // strobes now find nothing to drain, and each is counted
     drains = strobes_given;
@@ -1919,8 +1965,13 @@
       end
     join
     shadow_reset();
-    @(posedge aclk);
-    access_after_release(32'h3);
+    fork
+      read_after_release("after both resets in mid-traffic");
+      begin
+        @(posedge aclk);
+        access_after_release(32'h3);
+      end
+    join
     reg_expect(ADDR_STATUS, 32'h0, "STATUS after both resets", RESET);
     reg_expect(ADDR_STROBE_MISSES, 32'h0, "STROBE_MISSES after both resets", RESET);
     strobe_mode = STROBE_RANDOM;
@@ -1952,25 +2003,49 @@
     aresetn = 1'b1;
     core_reset_rise = $realtime;
     axi_reset_rise = $realtime;
-    @(posedge aclk);
-    access_after_release(count_value);
+    fork
+      read_after_release("after the power-on reset");
+      begin
+        @(posedge aclk);
+        access_after_release(count_value);
+      end
+    join
     check_registers("after the power-on reset", 1'b1);
     expect_idle_core("after the power-on reset");
 
-    // each reset alone and both together, with an access in the first cycle after each release
+    // Each reset alone and both together, with accesses in the first cycle
+    // after each release. Every IRQ_ENABLE bit is set first, so that its
+    // reset value or the kept value can be told apart.
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
     core_reset(80.0);
     shadow_reset();
-    @(posedge aclk);
-    access_after_release(count_value ^ 32'h55);
+    fork
+      read_after_release("after rst_n alone");
+      begin
+        @(posedge aclk);
+        access_after_release(count_value ^ 32'h55);
+      end
+    join
     check_registers("after rst_n alone", 1'b1);
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
     axi_reset(80.0);
-    @(posedge aclk);
-    access_after_release(count_value ^ 32'hAA);
+    fork
+      read_after_release("after aresetn alone");
+      begin
+        @(posedge aclk);
+        access_after_release(count_value ^ 32'hAA);
+      end
+    join
     check_registers("after aresetn alone", 1'b0);
     both_resets(80.0);
     shadow_reset();
-    @(posedge aclk);
-    access_after_release(count_value ^ 32'hFF);
+    fork
+      read_after_release("after both resets");
+      begin
+        @(posedge aclk);
+        access_after_release(count_value ^ 32'hFF);
+      end
+    join
     check_registers("after both resets", 1'b1);
     note("resets from the random start done");
 
@@ -1991,21 +2066,44 @@
     strobe_percent = 5;
     check_irq_settled(1'b0, "after reset");
 
-    // SAT and SINGULAR are no interrupt sources, DONE is not enabled
-    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF9);
+    // only unlisted bits written
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFE1);
     reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE with only unlisted bits");
+
+    // SAT enabled alone, set by the first tone of a running update
+    reg_write(ADDR_IRQ_ENABLE, 32'h8);
+    check_irq_settled(1'b0, "SAT enabled, nothing set");
     update = new_update(make_config(1'b1, 0, ORDER_RESET[23:0], 1));
     kinds_dominant();
-    tone_kind[2] = TONE_SMALL_DIAGONAL;
+    tone_kind[0] = TONE_SMALL_DIAGONAL;
+    tone_kind[5] = TONE_ZERO;
     stage_batch(update, 0, 1'b1);
+    if (update_flags[update] !== 2'b11)
+      fail(FLAGS, $sformatf("model flags of the SAT and SINGULAR update %b, expected 11", update_flags[update]));
     program_update(update);
     start_update(update);
+    forever begin
+      reg_read(ADDR_STATUS, status);
+      if (status[STATUS_SAT]) break;
+      if (irq_rise_time > 0.0 && irq_rise_time < read_accept_time && irq === 1'b1)
+        fail(IRQ, "irq rose before STATUS.SAT was set");
+      if (!status[STATUS_BUSY]) break;
+    end
+    if (status[STATUS_BUSY]) check_irq_settled(1'b1, "SAT set during the update and enabled");
+    else fail(FLAGS, $sformatf("STATUS.SAT not set while the update ran, STATUS %h", status));
     wait_not_busy(6 * BATCH_TONES * pce_pkg::SLOT_CYCLES);
-    check_irq_settled(1'b0, "DONE and SAT set, nothing enabled");
+    reg_expect(ADDR_STATUS, 32'h1A, "STATUS after the SAT and SINGULAR update", FLAGS);
 
-    // enabling DONE raises irq, disabling it lowers it
+    // every source but FRAME_ERR set: each enable alone
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    check_irq_settled(1'b0, "DONE, SAT and SINGULAR set, nothing enabled");
+    reg_write(ADDR_IRQ_ENABLE, 32'h10);
+    check_irq_settled(1'b1, "SINGULAR enabled");
+    reg_write(ADDR_IRQ_ENABLE, 32'h8);
+    check_irq_settled(1'b1, "SAT enabled");
     reg_write(ADDR_IRQ_ENABLE, 32'h2);
     check_irq_settled(1'b1, "DONE enabled");
+    reg_write(ADDR_IRQ_ENABLE, 32'h12);
 
     // drop irq with aresetn alone, then see it return from the kept registers
     #(rng_range(0, 13000) / 1000.0);
@@ -2017,18 +2115,28 @@
     aresetn = 1'b1;
     axi_reset_rise = $realtime;
     aclk_cycles(4);
-    check_irq_settled(1'b1, "DONE enabled, after aresetn");
-    reg_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE kept through aresetn", RESET);
+    check_irq_settled(1'b1, "DONE and SINGULAR enabled, after aresetn");
+    reg_expect(ADDR_IRQ_ENABLE, 32'h12, "IRQ_ENABLE kept through aresetn", RESET);
     note("irq through aresetn done");
 
     reg_write(ADDR_IRQ_ENABLE, 32'h4);
     check_irq_settled(1'b0, "only FRAME_ERR enabled");
     reg_write(ADDR_IRQ_ENABLE, 32'h6);
-    check_irq_settled(1'b1, "both enabled");
-    reg_write(ADDR_STATUS, 32'h0000_0018);
-    check_irq_settled(1'b1, "SAT cleared, DONE still set");
+    check_irq_settled(1'b1, "DONE and FRAME_ERR enabled");
+
+    // clear each flag in turn with its enable on and the others' off
     reg_write(ADDR_STATUS, 32'h0000_0002);
-    check_irq_settled(1'b0, "DONE cleared");
+    check_irq_settled(1'b0, "DONE cleared, SAT and SINGULAR not enabled");
+    reg_write(ADDR_IRQ_ENABLE, 32'h8);
+    check_irq_settled(1'b1, "SAT enabled again");
+    reg_write(ADDR_STATUS, 32'h0000_0008);
+    check_irq_settled(1'b0, "SAT cleared, SINGULAR set and not enabled");
+    reg_expect(ADDR_STATUS, 32'h10, "STATUS after clearing SAT");
+    reg_write(ADDR_IRQ_ENABLE, 32'h18);
+    check_irq_settled(1'b1, "SINGULAR set, SAT and SINGULAR enabled");
+    reg_write(ADDR_STATUS, 32'h0000_0010);
+    check_irq_settled(1'b0, "SINGULAR cleared");
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing SINGULAR");
     wait_drained(20000);
 
     // DONE of a running update: irq low while BUSY, high once DONE reads 1
@@ -2069,8 +2177,8 @@
     check_irq_settled(1'b1, "FRAME_ERR cleared, DONE still set");
     reg_write(ADDR_STATUS, 32'h0000_0002);
     check_irq_settled(1'b0, "both cleared");
-    reg_write(ADDR_IRQ_ENABLE, 32'h6);
-    check_irq_settled(1'b0, "both enabled, none set");
+    reg_write(ADDR_IRQ_ENABLE, 32'h1E);
+    check_irq_settled(1'b0, "every source enabled, none set");
     reg_expect(ADDR_DISCARDS, BATCH_BEATS - 101, "DISCARDS after est_first on beat 100", FRAMING);
   endtask
 
