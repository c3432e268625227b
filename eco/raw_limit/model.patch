diff -ruN a/model/cmp_model_pkg.sv b/model/cmp_model_pkg.sv
--- a/model/cmp_model_pkg.sv
+++ b/model/cmp_model_pkg.sv
@@ -214,10 +214,16 @@
       return code_bits <= CODED_BITS_MAX;
     endfunction
 
+    // Coded length in bytes, once encode has run
+    function int coded_length();
+      return (code_bits + 7) / 8;
+    endfunction
+
     // Raw flag and LENGTH, once encode has run
-    function void choose(bit force_raw);
-      raw = force_raw || !fits();
-      length = raw ? PAGE_BYTES : (code_bits + 7) / 8;
+    // A page whose coded length is strictly greater than the raw limit goes raw.
+    function void choose(bit force_raw, int raw_limit = PAGE_BYTES);
+      raw = force_raw || !fits() || coded_length() > raw_limit;
+      length = raw ? PAGE_BYTES : coded_length();
     endfunction
 
     function int payload_beats();
