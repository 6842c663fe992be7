diff -ruN a/rtl/hb_argmax.sv b/rtl/hb_argmax.sv
--- a/rtl/hb_argmax.sv
+++ b/rtl/hb_argmax.sv
@@ -4,7 +4,9 @@
 // first two levels run on the offered set in the cycle it is taken and leave
 // four candidates in a register, and the last two levels fill the output
 // register. At every node the upper class wins only when its logit is
-// strictly greater, which keeps the lowest class on a tie.
+// strictly greater, which keeps the lowest class on a tie. Each node also
+// flags a tie for its winning logit: its two inputs are equal, or the side
+// that it keeps already holds a tie.
 module hb_argmax (
   input  logic         clk,
   input  logic         rst_n,
@@ -18,7 +20,8 @@
   input  logic         arg_ready,
   output logic [3:0]   arg_class,
   output logic [31:0]  arg_logit,
-  output logic [15:0]  arg_tag
+  output logic [15:0]  arg_tag,
+  output logic         arg_tie
 );
 
   // handshakes
@@ -49,12 +52,14 @@
   // level 1, pairs
   logic [7:0]       pair_upper;
   logic [7:0][31:0] pair_logit;
+  logic [7:0]       pair_tie;
 
   for (genvar pair = 0; pair < 8; pair++) begin : g_pair
     hb_compare u_compare (
       .candidate (logit_data[64*pair+32 +: 32]),
       .incumbent (logit_data[64*pair +: 32]),
-      .greater   (pair_upper[pair])
+      .greater   (pair_upper[pair]),
+      .equal     (pair_tie[pair])
     );
 
     assign pair_logit[pair] = pair_upper[pair] ? logit_data[64*pair+32 +: 32] : logit_data[64*pair +: 32];
@@ -62,56 +67,68 @@
 
   // level 2, groups of four
   logic [3:0]       quad_upper;
+  logic [3:0]       quad_equal;
   logic [3:0][31:0] quad_next_logit;
   logic [3:0][1:0]  quad_next_class;
+  logic [3:0]       quad_next_tie;
 
   for (genvar quad = 0; quad < 4; quad++) begin : g_quad
     hb_compare u_compare (
       .candidate (pair_logit[2*quad+1]),
       .incumbent (pair_logit[2*quad]),
-      .greater   (quad_upper[quad])
+      .greater   (quad_upper[quad]),
+      .equal     (quad_equal[quad])
     );
 
     assign quad_next_logit[quad] = quad_upper[quad] ? pair_logit[2*quad+1] : pair_logit[2*quad];
     assign quad_next_class[quad] = quad_upper[quad] ? {1'b1, pair_upper[2*quad+1]} : {1'b0, pair_upper[2*quad]};
+    assign quad_next_tie[quad] = quad_equal[quad] | (quad_upper[quad] ? pair_tie[2*quad+1] : pair_tie[2*quad]);
   end
 
   // candidate register
   logic [3:0][31:0] quad_logit;
   logic [3:0][1:0]  quad_class;
+  logic [3:0]       quad_tie;
   logic [15:0]      quad_tag;
 
   always_ff @(posedge clk) begin
     if (logit_valid && logit_ready) begin
       quad_logit <= quad_next_logit;
       quad_class <= quad_next_class;
+      quad_tie <= quad_next_tie;
       quad_tag <= logit_tag;
     end
   end
 
   // level 3, halves
   logic [1:0]       half_upper;
+  logic [1:0]       half_equal;
   logic [1:0][31:0] half_logit;
   logic [1:0][2:0]  half_class;
+  logic [1:0]       half_tie;
 
   for (genvar half = 0; half < 2; half++) begin : g_half
     hb_compare u_compare (
       .candidate (quad_logit[2*half+1]),
       .incumbent (quad_logit[2*half]),
-      .greater   (half_upper[half])
+      .greater   (half_upper[half]),
+      .equal     (half_equal[half])
     );
 
     assign half_logit[half] = half_upper[half] ? quad_logit[2*half+1] : quad_logit[2*half];
     assign half_class[half] = half_upper[half] ? {1'b1, quad_class[2*half+1]} : {1'b0, quad_class[2*half]};
+    assign half_tie[half] = half_equal[half] | (half_upper[half] ? quad_tie[2*half+1] : quad_tie[2*half]);
   end
 
   // level 4, winner
   logic final_upper;
+  logic final_equal;
 
   hb_compare u_compare (
     .candidate (half_logit[1]),
     .incumbent (half_logit[0]),
-    .greater   (final_upper)
+    .greater   (final_upper),
+    .equal     (final_equal)
   );
 
   always_ff @(posedge clk) begin
@@ -119,6 +136,7 @@
       arg_logit <= final_upper ? half_logit[1] : half_logit[0];
       arg_class <= final_upper ? {1'b1, half_class[1]} : {1'b0, half_class[0]};
       arg_tag <= quad_tag;
+      arg_tie <= final_equal | (final_upper ? half_tie[1] : half_tie[0]);
     end
   end
 
diff -ruN a/rtl/hb_compare.sv b/rtl/hb_compare.sv
--- a/rtl/hb_compare.sv
+++ b/rtl/hb_compare.sv
@@ -1,15 +1,18 @@
-// Signed 32-bit greater-than as the carry out of a prefix tree.
+// Signed 32-bit greater-than as the carry out of a prefix tree, and equality.
 //
 // candidate > incumbent exactly when candidate + ~incumbent carries out of
 // bit 31, once both sign bits are flipped. We need only that carry, so this
 // is the generate and propagate up-tree of a radix-2 tree adder with no
 // carry-down tree ("Lecture 4: Adders", Stanford Computer Systems
 // Laboratory, sections "Tree Logic For Logarithm Time Adders" and "Tree
-// Adders: Radix 2").
+// Adders: Radix 2"). The operands are equal exactly when every bit
+// propagates and none carries out, so equality reuses the tree's group
+// propagates and costs a few gates.
 module hb_compare (
   input  logic [31:0] candidate,
   input  logic [31:0] incumbent,
-  output logic        greater
+  output logic        greater,
+  output logic        equal
 );
 
   // operands of the carry
@@ -78,4 +81,8 @@
     greater = generate_16[1] | propagate_16 & generate_16[0];
   end
 
+  // A generate under an unbroken propagate would carry out.
+  assign equal = propagate_16 & propagate_8[1] & propagate_4[1] & propagate_2[1] & propagate_1[1]
+               & (augend[0] | addend[0]) & ~greater;
+
 endmodule
diff -ruN a/rtl/hb_res_tx.sv b/rtl/hb_res_tx.sv
--- a/rtl/hb_res_tx.sv
+++ b/rtl/hb_res_tx.sv
@@ -8,6 +8,7 @@
   input  logic [3:0]  arg_class,
   input  logic [31:0] arg_logit,
   input  logic [15:0] arg_tag,
+  input  logic        arg_tie,
 
   output logic        res_valid,
   input  logic        res_ready,
@@ -19,9 +20,11 @@
   logic [51:0] out_result;
   logic [51:0] skid_result;
   logic        skid_valid;
+  logic        out_tie;
+  logic        skid_tie;
 
   assign arg_result = {arg_tag, arg_class, arg_logit};
-  assign res_data = {out_result[51:36], 12'd0, out_result[35:0]};
+  assign res_data = {out_result[51:36], 11'd0, out_tie, out_result[35:0]};
 
   // The skid register takes the one result that can arrive in the cycle the
   // host stops, which keeps arg_ready on a register.
@@ -53,16 +56,20 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_result <= '0;
+      out_tie <= 1'b0;
     end else if (out_free && skid_valid) begin
       out_result <= skid_result;
+      out_tie <= skid_tie;
     end else if (out_free && arg_take) begin
       out_result <= arg_result;
+      out_tie <= arg_tie;
     end
   end
 
   always_ff @(posedge clk) begin
     if (arg_take && !out_free) begin
       skid_result <= arg_result;
+      skid_tie <= arg_tie;
     end
   end
 
diff -ruN a/rtl/hornbill_occ.sv b/rtl/hornbill_occ.sv
--- a/rtl/hornbill_occ.sv
+++ b/rtl/hornbill_occ.sv
@@ -116,6 +116,7 @@
   logic [3:0]   arg_class;
   logic [31:0]  arg_logit;
   logic [15:0]  arg_tag;
+  logic         arg_tie;
 
   logic         pkt_qry_ready;
   logic         loader_tex_ready;
@@ -299,7 +300,8 @@
     .arg_ready   (arg_ready),
     .arg_class   (arg_class),
     .arg_logit   (arg_logit),
-    .arg_tag     (arg_tag)
+    .arg_tag     (arg_tag),
+    .arg_tie     (arg_tie)
   );
 
   hb_res_tx u_res_tx (
@@ -310,6 +312,7 @@
     .arg_class (arg_class),
     .arg_logit (arg_logit),
     .arg_tag   (arg_tag),
+    .arg_tie   (arg_tie),
     .res_valid (sender_res_valid),
     .res_ready (res_ready),
     .res_data  (res_data)
