--- a/rtl/pfe_action_table.sv
+++ b/rtl/pfe_action_table.sv
@@ -5,6 +5,12 @@
 // written at edge 11 as well, and the result register at edge 12 takes the
 // entry or the default. The memory test has the port while the pipeline is
 // empty.
+// ECO 1: bits [23:16] of the result carry the match. Bit 23 is set when a
+// filter matched, and bits [22:16] give its number, which the stage 11
+// register takes from the table port's address: at a lookup that address is
+// the encoded filter number, since an entry write or the memory test never
+// shares a lookup's slot. Entries and the default action still store their
+// bits [23:16], which the result no longer returns.
 module pfe_action_table (
   input  logic        clk,
   input  logic        rst,
@@ -33,6 +39,7 @@
   logic        lookup_q;
   logic        hit_q;
   logic [31:0] tag_q;
+  logic [6:0]  filter_q;
   logic [63:0] default_action;
   logic [63:0] action;
   logic        stage11_clk;
@@ -82,6 +89,7 @@
   always_ff @(posedge stage11_clk) begin
     hit_q <= hit;
     tag_q <= payload[31:0];
+    filter_q <= ram_addr;
   end
 
   // Default action
@@ -100,8 +108,9 @@
     end
   end
 
-  // Result, zero between results
-  assign action = hit_q ? ram_rdata : default_action;
+  // Result, zero between results. Bits [23:16] are the match field.
+  assign action = hit_q ? {ram_rdata[63:24], 1'b1, filter_q, ram_rdata[15:0]}
+                        : {default_action[63:24], 8'h00, default_action[15:0]};
 
   always_ff @(posedge clk) begin
     if (rst) begin
