--- a/rtl/top/marne_apb.v
+++ b/rtl/top/marne_apb.v
@@ -58,6 +58,8 @@
     wire       discard_rise;
     wire       status_write;
     wire       enable_write;
+    wire       set_register;
+    wire       set_write;
     wire [7:0] revision;
     reg [31:0] local_value;
 
@@ -97,6 +99,7 @@
     assign template_register = (word[9:7] == 3'b010);
     assign core_register     = (word <= 10'h004) || template_register;
     assign local_register    = (word == 10'h008) || (word == 10'h009) || (word == 10'h00A) || (word == 10'h00B);
+    assign set_register      = (word == 10'h00C);
     assign refused           = !(core_register || local_register)
                             || (core_register && !core_ready_sync)
                             || (template_register && pwrite && (pstrb != 4'hF));
@@ -124,9 +127,12 @@
             prdata  <= 32'd0;
             case (state)
                 STATE_IDLE: begin
+                    // IRQ_SET stays outside the local decode, so a read returns 0 and a write
+                    // acts only through its own strobe. Masking its error alone keeps the metal
+                    // change to a few gates.
                     if (start && (refused || local_register)) begin
                         pready  <= 1'b1;
-                        pslverr <= refused;
+                        pslverr <= refused && !set_register;
                         prdata  <= (refused || pwrite) ? 32'd0 : local_value;
                     end else if (start) begin
                         state <= STATE_PEND;
@@ -183,6 +189,7 @@
     assign discard_rise = discard_sync && !discard_ack;
     assign status_write = state == STATE_IDLE && start && pwrite && !refused && (word == 10'h008) && pstrb[0];
     assign enable_write = state == STATE_IDLE && start && pwrite && !refused && (word == 10'h009) && pstrb[0];
+    assign set_write    = state == STATE_IDLE && start && pwrite && set_register && pstrb[0];
 
     always @(posedge pclk) begin
         if (!preset_n) begin
@@ -192,12 +199,12 @@
             discard_enable <= 1'b0;
             irq            <= 1'b0;
         end else begin
-            if (bank_done_rise) begin
+            if (bank_done_rise || (set_write && pwdata[0])) begin
                 irq_status <= 1'b1;
             end else if (status_write && pwdata[0]) begin
                 irq_status <= 1'b0;
             end
-            if (discard_rise) begin
+            if (discard_rise || (set_write && pwdata[1])) begin
                 discard_status <= 1'b1;
             end else if (status_write && pwdata[1]) begin
                 discard_status <= 1'b0;
--- a/rtl/top/marne_revision.v
+++ b/rtl/top/marne_revision.v
@@ -89,7 +89,7 @@
     );
 
     // Read path
-    assign revision[0] = low_0;
+    assign revision[0] = high_0;
     assign revision[1] = low_1;
     assign revision[2] = low_2;
     assign revision[3] = low_3;
