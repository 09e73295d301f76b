--- rtl/pce_regs.sv
+++ rtl/pce_regs.sv
@@ -1,4 +1,4 @@
-// Register bank
+// Register bank, revision 2 (ECO 1: SAT and SINGULAR interrupt enables)
 
 module pce_regs (
   input  logic        clk,
@@ -33,7 +33,7 @@
   output logic        irq_level
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5043_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5043_4502;
   localparam logic [7:0]  COUNT_RESET = 8'h7F;
   localparam logic [23:0] ORDER_RESET = 24'hFA_C688;
 
@@ -53,7 +53,7 @@
   logic        write_access;
   logic        config_write;
   logic        config_clk;
-  logic [2:1]  irq_enable;
+  logic [4:1]  irq_enable;
   logic        status_done;
   logic        status_frame_error;
   logic        status_sat;
@@ -71,7 +71,7 @@
       WORD_ID: access_read_data = ID_VALUE;
       WORD_CTRL: access_read_data = {21'd0, scale, 6'd0, mode, 1'b0};
       WORD_STATUS: access_read_data = {27'd0, status_singular, status_sat, status_frame_error, status_done, busy};
-      WORD_IRQ_ENABLE: access_read_data = {29'd0, irq_enable, 1'b0};
+      WORD_IRQ_ENABLE: access_read_data = {27'd0, irq_enable, 1'b0};
       WORD_COUNT: access_read_data = {24'd0, count};
       WORD_ORDER: access_read_data = {8'd0, order};
       WORD_BATCHES_DONE: access_read_data = {23'd0, batches_done};
@@ -109,7 +109,7 @@
         scale <= access_write_data[10:8];
       end
       if (word == WORD_IRQ_ENABLE && access_strobe[0]) begin
-        irq_enable <= access_write_data[2:1];
+        irq_enable <= access_write_data[4:1];
       end
       if (word == WORD_COUNT && access_strobe[0]) begin
         count <= access_write_data[7:0];
@@ -150,12 +150,13 @@
     end
   end
 
-  // register the interrupt level for its synchronizer
+  // Register the interrupt level for its synchronizer: each STATUS flag
+  // (DONE, FRAME_ERR, SAT, SINGULAR) ANDed with its enable, then ORed.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_level <= 1'b0;
     end else begin
-      irq_level <= (status_done & irq_enable[1]) | (status_frame_error & irq_enable[2]);
+      irq_level <= |({status_singular, status_sat, status_frame_error, status_done} & irq_enable);
     end
   end
 
