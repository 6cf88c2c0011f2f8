--- a/rtl/ulbf_round_saturate.v
+++ b/rtl/ulbf_round_saturate.v
@@ -8,10 +8,11 @@
     // is one increment away
     wire [20:0] rounded = shifted[21:1] + {20'd0, shifted[0]};
 
-    // Saturate
+    // Saturate symmetrically to [-32767, 32767], so that -32768 becomes
+    // -32767 too and every sample can be negated
     wire above = !rounded[20] && (rounded[19:15] != 5'b00000);
-    wire below = rounded[20] && (rounded[19:15] != 5'b11111);
+    wire below = rounded[20] && ((rounded[19:15] != 5'b11111) || (rounded[14:0] == 15'd0));
 
-    assign result = above ? 16'h7fff : below ? 16'h8000 : rounded[15:0];
+    assign result = above ? 16'h7fff : below ? 16'h8001 : rounded[15:0];
 
 endmodule
--- a/tb/amalthea_ulbf_tb.sv
+++ b/tb/amalthea_ulbf_tb.sv
@@ -214,7 +214,7 @@
         $readmemh(hex_file(name, "parts.hex"), part_words);
         $readmemh(hex_file(name, "antenna.hex"), antenna_beats);
         $readmemh(hex_file(name, "descriptor.hex"), descriptor_beats);
-        $readmemh(hex_file(name, "expected.hex"), expected_beats);
+        $readmemh(hex_file(name, "expected_1_1.hex"), expected_beats);
 
         // Word counts against what was read
         if (case_words[9] === '1 || case_words[10] !== '1)
@@ -331,8 +331,9 @@
         int rounded = shift > 0 ? (value + (1 << (shift - 1))) >>> shift : value;
         if (rounded > 32767)
             return 16'h7fff;
-        if (rounded < -32768)
-            return 16'h8000;
+        // -32768 saturates as well, to -32767
+        if (rounded < -32767)
+            return 16'h8001;
         return 16'(rounded);
     endfunction
 
