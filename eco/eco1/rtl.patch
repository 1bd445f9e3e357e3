--- a/rtl/part/rsd_mbist.sv
+++ b/rtl/part/rsd_mbist.sv
@@ -1,5 +1,5 @@
 // Memory self-test controller. We run March C- at a solid and an alternating background, a
-// bit-mask element and a short pass through the functional port over all seven SRAMs at once,
+// bit-mask element and a short march through the functional port over all seven SRAMs at once,
 // one operation per cycle. One 9-bit step counter serves every memory: the event buffer takes
 // every step and a ring bank only the steps whose low bit is its number. Each SRAM's compare
 // returns a fail flag four cycles after the read was issued, so the element and step of every
@@ -84,18 +84,25 @@
       4'd2, 4'd4, 4'd9, 4'd11: begin
         value = !operation[0];
       end
-      4'd6, 4'd13, 4'd14: begin
+      4'd6: begin
         last_operation = 2'd3;
         write          = !operation[0];
         value          = operation[1];
       end
+      // Up r0 r0 w1 r1, then down r1 r1 w0 r0, through the functional port. A stuck
+      // functional address bit makes the higher of two words read what the lower one wrote.
+      4'd13, 4'd14: begin
+        last_operation = 2'd3;
+        write          = operation == 2'd2;
+        value          = operation[1] ^ (element == 4'd14);
+      end
       default: begin
       end
     endcase
   end
 
-  assign down        = element == 4'd3 || element == 4'd4 || element == 4'd10 || element == 4'd11;
-  assign alternating = element >= 4'd7 && element != 4'd13;
+  assign down        = element == 4'd3 || element == 4'd4 || element == 4'd10 || element == 4'd11 || element == 4'd14;
+  assign alternating = element >= 4'd7;
   assign pattern     = {value, value ^ alternating};
 
   // Element 6 writes all ones through M = 0x5555.. and then through its complement
--- a/rtl/top/rsd_apb_bridge.sv
+++ b/rtl/top/rsd_apb_bridge.sv
@@ -27,7 +27,7 @@
   input  logic        access_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h52534401;
+  localparam logic [31:0] ID_VALUE = 32'h52534402;
 
   typedef enum logic [1:0] {
     APB_IDLE,
