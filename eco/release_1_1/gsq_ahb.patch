--- a/rtl/gsq_ahb.sv
+++ b/rtl/gsq_ahb.sv
@@ -31,7 +31,7 @@
     input  logic [15:0] latency_max
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h4753_5101;
+    localparam logic [31:0] BLOCK_ID = 32'h4753_5102;
 
     localparam logic [9:0] WORD_ID          = 10'h000;
     localparam logic [9:0] WORD_CTRL        = 10'h001;
@@ -46,6 +46,9 @@
     logic        data_write;
     logic        data_word;
     logic [9:0]  data_offset;
+    logic        data_unmapped;
+    logic        error_first;
+    logic        error_second;
     logic        register_write;
     logic        ctrl_enable;
     logic        ctrl_enable_next;
@@ -88,9 +91,6 @@
     // AHB-Lite slave
     // =========================================================================
 
-    assign hreadyout = 1'b1;
-    assign hresp     = 1'b0;
-
     // Address phase
     always_ff @(posedge hclk or negedge hresetn) begin
         if (!hresetn) begin
@@ -108,6 +108,23 @@
         end
     end
 
+    // Two-cycle ERROR response outside the register map. The first cycle
+    // holds hready low, so data_phase clears at its end and error_second
+    // marks the second cycle, which ends with the next address phase.
+    assign data_unmapped = data_offset > WORD_LAT_MAX;
+    assign error_first   = data_phase & data_unmapped;
+
+    always_ff @(posedge hclk or negedge hresetn) begin
+        if (!hresetn) begin
+            error_second <= 1'b0;
+        end else begin
+            error_second <= error_first;
+        end
+    end
+
+    assign hreadyout = ~error_first;
+    assign hresp     = error_first | error_second;
+
     // Data phase write
     assign register_write = data_phase & data_write & data_word;
 
