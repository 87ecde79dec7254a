--- a/model/pfe_model_pkg.sv
+++ b/model/pfe_model_pkg.sv
@@ -84,6 +84,11 @@
     return (comparator % 4) + 4 * int'(select);
   endfunction
 
+  // Match field of a result
+  function automatic bit [7:0] match_field(int filter);
+    return (filter < 0) ? 8'h00 : {1'b1, 7'(filter)};
+  endfunction
+
   function automatic bit compare(comparator_t c, bit [15:0] slice);
     bit [15:0] x;
     bit test;
@@ -260,8 +265,12 @@
       return -1;
     endfunction
 
+    // The stored bits [23:16] of an entry or the default are not returned
     function bit [63:0] result_of(int filter);
-      return (filter < 0) ? default_action : action[filter];
+      bit [63:0] result;
+      result = (filter < 0) ? default_action : action[filter];
+      result[23:16] = match_field(filter);
+      return result;
     endfunction
 
     function bit [63:0] lookup(bit [511:0] key, bit isolated = 0);
