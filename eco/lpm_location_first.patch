--- a/rtl/lpm_regs.sv
+++ b/rtl/lpm_regs.sv
@@ -427,8 +427,12 @@
   logic        location_valid;
   logic [11:0] location;
   logic [11:0] location_next;
+  logic        location_clear;
   logic        location_clk;
 
+  // write-one-to-clear of ECC_LOCATION.valid
+  assign location_clear = write_low & (offset == ECC_LOCATION_OFFSET) & xfer_wdata[31];
+
   // lowest reporting level wins
   always_comb begin
     location_next = '0;
@@ -457,9 +461,11 @@
       uncorrectable_count <= uncorrectable_count + 32'(uncorrectable_levels);
   end
 
+  // The first location is held until a clear. A capture at the edge of a
+  // clear wins, a clear alone loads zero.
   lpm_clock_gate u_gate_location (
     .clk         (core_clk),
-    .enable      ((|ev_uncorrectable) | core_reset),
+    .enable      (((|ev_uncorrectable) & ~location_valid) | location_clear | core_reset),
     .test_enable (scan_en),
     .gated_clk   (location_clk)
   );
@@ -469,7 +475,7 @@
       location_valid <= 1'b0;
       location       <= '0;
     end else begin
-      location_valid <= 1'b1;
+      location_valid <= |ev_uncorrectable;
       location       <= location_next;
     end
   end
