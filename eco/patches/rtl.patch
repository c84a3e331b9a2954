diff -ruN a/rtl/crr_ingress.sv b/rtl/crr_ingress.sv
--- a/rtl/crr_ingress.sv
+++ b/rtl/crr_ingress.sv
@@ -236,9 +236,11 @@
     assign credit_reserve = accept && request_first && !host_in_reset;
     assign packet_credit = credit_reserve;
 
-    // Receive ready looks two beats ahead, because a beat can arrive at the edge that computes rx_ready and another
-    // at the next one. Two first beats can take two tags but only one read credit, since a request is eight beats.
+    // Receive ready looks ahead over the beats that can come before it takes effect: the beat at the next edge, which
+    // the present rx_ready admits, or the beat held in the input register, and then the beat that the new value admits.
+    // Two first beats can take two tags but only one read credit, since a request is eight beats.
     logic [3:0]                remaining;
+    logic                      ahead;
     logic [SEQUENCE_WIDTH-1:0] tail_next;
     logic [SEQUENCE_WIDTH-1:0] tags_used;
     logic                      tags_one;
@@ -258,6 +260,7 @@
         end
     end
 
+    assign ahead = rx_ready || hold;
     assign tail_next = tag_tail + (accept && takes_tag);
     assign tags_used = tail_next - tag_head;
     assign tags_one = tags_used < TAGS;
@@ -265,9 +268,9 @@
     assign credit_left = host_in_reset || read_credits > {2'b00, credit_reserve};
 
     always_comb begin
-        if (remaining >= 4'd2) begin
+        if (remaining >= 4'd2 || (remaining == 4'd1 && !ahead)) begin
             ready_next = 1'b1;
-        end else if (remaining == 4'd1) begin
+        end else if (remaining == 4'd1 || !ahead) begin
             ready_next = tags_one && credit_left;
         end else begin
             ready_next = tags_two && credit_left;
diff -ruN a/rtl/crr_int64_alu.sv b/rtl/crr_int64_alu.sv
--- a/rtl/crr_int64_alu.sv
+++ b/rtl/crr_int64_alu.sv
@@ -1,4 +1,4 @@
-// INT64 sum, min and max
+// INT64 sum, min and max, FP64 min and max
 
 module crr_int64_alu #(
     parameter int STAGES = 4
@@ -7,19 +7,34 @@
     input  logic [63:0]     operand_a,
     input  logic [63:0]     operand_b,
     input  logic [1:0]      operation,
+    input  logic            fp64,
     output logic [63:0]     result
 );
 
+    localparam logic [63:0] QUIET_NAN = 64'h7FF8_0000_0000_0000;
+
     logic signed [63:0] a_value;
     logic signed [63:0] b_value;
     logic [63:0] total;
     logic        a_less;
     logic        take_b;
+    logic        a_nan;
+    logic        b_nan;
+    logic        any_nan;
+
+    // order FP64 operands as signed integers
+    // Inverting the magnitude of a negative FP64 value makes a signed compare follow IEEE 754 order, with -0 below +0.
+    assign a_value = {operand_a[63], operand_a[62:0] ^ {63{operand_a[63] & fp64}}};
+    assign b_value = {operand_b[63], operand_b[62:0] ^ {63{operand_b[63] & fp64}}};
+
+    // detect FP64 NaN operands
+    // An INT64 operand can carry a NaN's bit pattern, so the flags are qualified by the datatype.
+    assign a_nan = fp64 && operand_a[62:52] == 11'h7FF && operand_a[51:0] != 52'd0;
+    assign b_nan = fp64 && operand_b[62:52] == 11'h7FF && operand_b[51:0] != 52'd0;
+    assign any_nan = a_nan || b_nan;
 
     // Operation codes 0 and 3 both give the sum.
     always_comb begin
-        a_value = operand_a;
-        b_value = operand_b;
         total = operand_a + operand_b;
         a_less = a_value < b_value;
         case (operation)
@@ -31,14 +46,16 @@
 
     // Register both candidates and select one stage later, so the
     // compare does not drive 64 multiplexers in the cycle it settles.
+    // A NaN operand loads the canonical NaN as the second candidate, so the first, which holds the sum, is left as it
+    // was.
     logic [63:0] first;
     logic [63:0] second;
     logic        second_taken;
 
     always_ff @(posedge stage_clk[1]) begin
         first <= (operation == 2'd1 || operation == 2'd2) ? operand_a : total;
-        second <= operand_b;
-        second_taken <= take_b;
+        second <= any_nan ? QUIET_NAN : operand_b;
+        second_taken <= take_b || any_nan;
     end
 
     // pad to the adder's last stage
diff -ruN a/rtl/crr_lane.sv b/rtl/crr_lane.sv
--- a/rtl/crr_lane.sv
+++ b/rtl/crr_lane.sv
@@ -1,6 +1,8 @@
 // Reduction lane
 
-module crr_lane #(
+module crr_lane
+    import crr_pkg::*;
+#(
     parameter int INFO_WIDTH = 1
 ) (
     input  logic                  clk,
@@ -72,7 +74,9 @@
         end
     end
 
-    // datatype up to the last stage, where it selects the result
+    // datatype, then the integer path, up to the last stage, where it selects the result
+    // Stage 0 holds the datatype, which the ALU's order key and NaN flags need. From stage 1 on the register is set for
+    // INT64 and for FP64 minimum and maximum, which both take the ALU's result.
     for (genvar k = 0; k < LATENCY - 1; k++) begin : g_dtype
         logic dtype;
 
@@ -80,6 +84,10 @@
             always_ff @(posedge stage_clk[k]) begin
                 dtype <= in_dtype;
             end
+        end else if (k == 1) begin : g_path
+            always_ff @(posedge stage_clk[k]) begin
+                dtype <= g_dtype[0].dtype == DTYPE_INT64 || operation == OPERATOR_MIN || operation == OPERATOR_MAX;
+            end
         end else begin : g_next
             always_ff @(posedge stage_clk[k]) begin
                 dtype <= g_dtype[k-1].dtype;
@@ -88,6 +96,13 @@
     end
 
     // arithmetic
+    // stage-0 datatype for the ALU's order key and NaN flags
+    // A named signal: Icarus Verilog held a port expression that reads a generate block's register at X, which the
+    // four-state reset simulation then saw on tx_data.
+    logic fp64;
+
+    assign fp64 = g_dtype[0].dtype == DTYPE_FP64;
+
     logic [63:0] int_result;
 
     // The INT64 result is delayed one stage less than the adder, whose last register it shares.
@@ -98,6 +113,7 @@
         .operand_a (host),
         .operand_b (peer),
         .operation (operation),
+        .fp64      (fp64),
         .result    (int_result)
     );
 
diff -ruN a/rtl/crr_match.sv b/rtl/crr_match.sv
--- a/rtl/crr_match.sv
+++ b/rtl/crr_match.sv
@@ -189,17 +189,14 @@
 
     // check the configuration write
     logic [6:0] new_count;
-    logic       new_dtype;
     logic [1:0] new_operator;
     logic       read_config_valid;
 
     assign new_count = read_payload[WORD_COUNT +: 7];
-    assign new_dtype = read_payload[WORD_DTYPE];
     assign new_operator = read_payload[WORD_OPERATOR +: 2];
     assign read_config_valid = read_payload[7:0] == 8'd0
                             && new_count <= 7'd64
-                            && new_operator != 2'd3
-                            && !(new_dtype == DTYPE_FP64 && new_operator != OPERATOR_SUM);
+                            && new_operator != 2'd3;
 
     // check the words a stage early
     logic [255:0] armed;
