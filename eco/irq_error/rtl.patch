diff -ru a/rtl/attn_pkg.sv b/rtl/attn_pkg.sv
--- a/rtl/attn_pkg.sv
+++ b/rtl/attn_pkg.sv
@@ -41,7 +41,7 @@
   localparam logic [11:0] REG_CYCLES = 12'h024;
   localparam logic [11:0] REG_TILE_COUNT = 12'h028;
 
-  localparam logic [31:0] ENGINE_ID = 32'h4154_4E01;
+  localparam logic [31:0] ENGINE_ID = 32'h4154_4E02;
   localparam logic [15:0] SCORE_SCALE_RESET = 16'h0100;
 
   // error causes
diff -ru a/rtl/attn_regs.sv b/rtl/attn_regs.sv
--- a/rtl/attn_regs.sv
+++ b/rtl/attn_regs.sv
@@ -57,6 +57,7 @@
   logic [ERR_COUNT-1:0] error_clear;
   logic [ERR_COUNT-1:0] error_set;
   logic                 irq_enable;
+  logic                 irq_error_enable;
   logic                 irq_done;
   logic [ERR_COUNT-1:0] errors;
 
@@ -125,6 +126,7 @@
       row_count <= 16'd0;
       score_scale <= SCORE_SCALE_RESET;
       irq_enable <= 1'b0;
+      irq_error_enable <= 1'b0;
       irq_done <= 1'b0;
       errors <= '0;
     end else begin
@@ -147,13 +149,14 @@
       end
       if (write_go & (aw_addr == REG_IRQ_ENABLE) & w_strb[0]) begin
         irq_enable <= w_data[0];
+        irq_error_enable <= w_data[1];
       end
       irq_done <= done_pulse | (irq_done & ~done_clear);
       errors <= error_set | (errors & ~error_clear);
     end
   end
 
-  assign irq = irq_done & irq_enable & accept;
+  assign irq = ((irq_done & irq_enable) | ((|errors) & irq_error_enable)) & accept;
 
   // read data is taken in the cycle the address is accepted
   always_comb begin
@@ -163,7 +166,7 @@
       REG_STATUS: read_value = {28'd0, core_rst, v_valid, k_valid, busy};
       REG_ROW_COUNT: read_value = {16'd0, row_count};
       REG_SCORE_SCALE: read_value = {16'd0, score_scale};
-      REG_IRQ_ENABLE: read_value = {31'd0, irq_enable};
+      REG_IRQ_ENABLE: read_value = {30'd0, irq_error_enable, irq_enable};
       REG_IRQ_STATUS: read_value = {31'd0, irq_done};
       REG_ERROR: read_value = {{(32 - ERR_COUNT){1'b0}}, errors};
       REG_CYCLES: read_value = cycles;
