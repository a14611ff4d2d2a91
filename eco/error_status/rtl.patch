diff -ru a/rtl/attn_metal_revision.sv b/rtl/attn_metal_revision.sv
--- a/rtl/attn_metal_revision.sv
+++ b/rtl/attn_metal_revision.sv
@@ -23,9 +23,9 @@
   TIEHIx1_ASAP7_75t_R u_high_7 (.H(high[7]));
   TIELOx1_ASAP7_75t_R u_low_7 (.L(low[7]));
 
-  // Revision 2. A metal-only change of revision moves a bit's connection to
+  // Revision 3. A metal-only change of revision moves a bit's connection to
   // the other cell of its pair.
-  assign revision[0] = low[0];
+  assign revision[0] = high[0];
   assign revision[1] = high[1];
   assign revision[2] = low[2];
   assign revision[3] = low[3];
diff -ru a/rtl/attn_regs.sv b/rtl/attn_regs.sv
--- a/rtl/attn_regs.sv
+++ b/rtl/attn_regs.sv
@@ -173,7 +173,7 @@
       REG_ROW_COUNT: read_value = {16'd0, row_count};
       REG_SCORE_SCALE: read_value = {16'd0, score_scale};
       REG_IRQ_ENABLE: read_value = {30'd0, irq_error_enable, irq_enable};
-      REG_IRQ_STATUS: read_value = {31'd0, irq_done};
+      REG_IRQ_STATUS: read_value = {30'd0, |errors, irq_done};
       REG_ERROR: read_value = {{(32 - ERR_COUNT){1'b0}}, errors};
       REG_CYCLES: read_value = cycles;
       REG_TILE_COUNT: read_value = {v_tiles, k_tiles};
