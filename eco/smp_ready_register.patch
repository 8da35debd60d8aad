--- a/rtl/beat_fifo.sv
+++ b/rtl/beat_fifo.sv
@@ -13,7 +13,8 @@
   output logic [127:0] head_data,
   output logic [2:0]   head_unit,
   output logic         head_last,
-  output logic         stall
+  output logic         stall,
+  output logic         stall_next
 );
 
   // 17 entries hold the 17-beat end burst of four aligned lanes without a stall
@@ -74,13 +75,18 @@
       write_pointer <= 5'd0;
       read_pointer <= 5'd0;
       count <= 5'd0;
-      stall <= 1'b0;
     end else begin
       write_pointer <= step(write_pointer, writes);
       read_pointer <= step(read_pointer, {1'b0, pop});
       count <= count_next;
-      stall <= (count_next > 5'(DEPTH - 2));
     end
   end
 
+  // the lane input's ready register loads from stall_next as well
+  assign stall_next = ~rst & (count_next > 5'(DEPTH - 2));
+
+  always_ff @(posedge clk) begin
+    stall <= stall_next;
+  end
+
 endmodule
--- a/rtl/eukelade.sv
+++ b/rtl/eukelade.sv
@@ -45,6 +45,7 @@
 
   logic              rst_n_sync;
   logic [LEAVES-1:0] rst;
+  logic [LEAVES-1:0] rst_next;
 
   reset_sync u_reset_sync (
     .clk        (clk),
@@ -58,7 +59,8 @@
     .clk        (clk),
     .rst_n_sync (rst_n_sync),
     .test_mode  (test_mode),
-    .rst        (rst)
+    .rst        (rst),
+    .rst_next   (rst_next)
   );
 
   // configuration transfer
@@ -109,31 +111,32 @@
 
   for (genvar i = 0; i < LANES; i++) begin : g_lane
     lane u_lane (
-      .clk         (clk),
-      .rst_front   (rst[4*i]),
-      .rst_coder   (rst[4*i+1]),
-      .rst_packer  (rst[4*i+2]),
-      .rst_fifo    (rst[4*i+3]),
-      .scan_en     (scan_en),
-      .cfg_weights (cfg_weights),
-      .cfg_bound   (cfg_bound),
-      .cfg_number  (cfg_number),
-      .probe       (probe),
-      .number_used (number_used[i]),
-      .smp_data    (smp_data[10*i +: 10]),
-      .smp_unit    (smp_unit[3*i +: 3]),
-      .smp_comp    (smp_comp[2*i +: 2]),
-      .smp_valid   (smp_valid[i]),
-      .smp_ready   (smp_ready[i]),
-      .rec_data    (rec_data[10*i +: 10]),
-      .rec_valid   (rec_valid[i]),
-      .active      (active[i]),
-      .tag_gray    (tag_gray[3*i +: 3]),
-      .beat_valid  (beat_valid[i]),
-      .beat_data   (beat_data[128*i +: 128]),
-      .beat_unit   (beat_unit[3*i +: 3]),
-      .beat_last   (beat_last[i]),
-      .beat_pop    (beat_pop[i])
+      .clk            (clk),
+      .rst_front      (rst[4*i]),
+      .rst_front_next (rst_next[4*i]),
+      .rst_coder      (rst[4*i+1]),
+      .rst_packer     (rst[4*i+2]),
+      .rst_fifo       (rst[4*i+3]),
+      .scan_en        (scan_en),
+      .cfg_weights    (cfg_weights),
+      .cfg_bound      (cfg_bound),
+      .cfg_number     (cfg_number),
+      .probe          (probe),
+      .number_used    (number_used[i]),
+      .smp_data       (smp_data[10*i +: 10]),
+      .smp_unit       (smp_unit[3*i +: 3]),
+      .smp_comp       (smp_comp[2*i +: 2]),
+      .smp_valid      (smp_valid[i]),
+      .smp_ready      (smp_ready[i]),
+      .rec_data       (rec_data[10*i +: 10]),
+      .rec_valid      (rec_valid[i]),
+      .active         (active[i]),
+      .tag_gray       (tag_gray[3*i +: 3]),
+      .beat_valid     (beat_valid[i]),
+      .beat_data      (beat_data[128*i +: 128]),
+      .beat_unit      (beat_unit[3*i +: 3]),
+      .beat_last      (beat_last[i]),
+      .beat_pop       (beat_pop[i])
     );
   end
 
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -1,6 +1,7 @@
 module lane (
   input  logic         clk,
   input  logic         rst_front,
+  input  logic         rst_front_next,
   input  logic         rst_coder,
   input  logic         rst_packer,
   input  logic         rst_fifo,
@@ -27,6 +28,7 @@
 );
 
   logic        stall;
+  logic        stall_next;
   logic        tag_error;
   logic        code_valid;
   logic [10:0] code_index;
@@ -39,6 +41,7 @@
   lane_front u_front (
     .clk          (clk),
     .rst          (rst_front),
+    .rst_next     (rst_front_next),
     .scan_en      (scan_en),
     .cfg_weights  (cfg_weights),
     .cfg_bound    (cfg_bound),
@@ -61,7 +64,8 @@
     .code_ctu_end (code_ctu_end),
     .code_number  (code_number),
     .number_used  (number_used),
-    .stall        (stall)
+    .stall        (stall),
+    .stall_next   (stall_next)
   );
 
   lane_back u_back (
@@ -79,6 +83,7 @@
     .code_number  (code_number),
     .tag_error    (tag_error),
     .stall        (stall),
+    .stall_next   (stall_next),
     .tag_gray     (tag_gray),
     .beat_valid   (beat_valid),
     .beat_data    (beat_data),
--- a/rtl/lane_back.sv
+++ b/rtl/lane_back.sv
@@ -13,6 +13,7 @@
   input  logic [7:0]   code_number,
   input  logic         tag_error,
   output logic         stall,
+  output logic         stall_next,
   output logic [2:0]   tag_gray,
   output logic         beat_valid,
   output logic [127:0] beat_data,
@@ -96,7 +97,8 @@
     .head_data    (beat_data),
     .head_unit    (beat_unit),
     .head_last    (beat_last),
-    .stall        (stall)
+    .stall        (stall),
+    .stall_next   (stall_next)
   );
 
   // tag error count in gray code for the hclk side
--- a/rtl/lane_front.sv
+++ b/rtl/lane_front.sv
@@ -1,6 +1,7 @@
 module lane_front (
   input  logic         clk,
   input  logic         rst,
+  input  logic         rst_next,
   input  logic         scan_en,
   input  logic [125:0] cfg_weights,
   input  logic [11:0]  cfg_bound,
@@ -23,7 +24,8 @@
   output logic         code_ctu_end,
   output logic [7:0]   code_number,
   output logic         number_used,
-  input  logic         stall
+  input  logic         stall,
+  input  logic         stall_next
 );
 
   logic         advance;
@@ -60,8 +62,10 @@
   lane_input input_stage (
     .clk(clk),
     .rst(rst),
+    .rst_next(rst_next),
     .scan_en(scan_en),
     .stall(stall),
+    .stall_next(stall_next),
     .cfg_weights(cfg_weights),
     .cfg_bound(cfg_bound),
     .cfg_number(cfg_number),
--- a/rtl/lane_input.sv
+++ b/rtl/lane_input.sv
@@ -1,8 +1,10 @@
 module lane_input (
   input  logic         clk,
   input  logic         rst,
+  input  logic         rst_next,
   input  logic         scan_en,
   input  logic         stall,
+  input  logic         stall_next,
   input  logic [125:0] cfg_weights,
   input  logic [11:0]  cfg_bound,
   input  logic [7:0]   cfg_number,
@@ -43,9 +45,15 @@
   logic        last_position;
   logic [3:0]  bound;
 
-  // both terms are registers, the lane back's stall and the leaf reset
-  assign smp_ready = ~(stall | rst);
-  assign accept = smp_valid & smp_ready;
+  // smp_ready is a register of its own. It loads the next states of the stall
+  // register and of the leaf reset, so it equals ~(stall | rst) in every cycle.
+  // The lane still accepts by the two registers themselves, as the layout's
+  // ECO leaves that logic as it was.
+  always_ff @(posedge clk) begin
+    smp_ready <= ~(stall_next | rst_next);
+  end
+
+  assign accept = smp_valid & ~(stall | rst);
 
   assign ctu_start = (comp == 2'd0) & (row == 3'd0) & (column == 6'd0) & (unit == 3'd0);
   assign last_column = (comp == 2'd0) ? (column == 6'd63) : (column == 6'd31);
--- a/rtl/reset_tree.sv
+++ b/rtl/reset_tree.sv
@@ -4,7 +4,8 @@
   input  logic              clk,
   input  logic              rst_n_sync,
   input  logic              test_mode,
-  output logic [LEAVES-1:0] rst
+  output logic [LEAVES-1:0] rst,
+  output logic [LEAVES-1:0] rst_next
 );
 
   localparam int FANOUT = 24;
@@ -21,8 +22,10 @@
   end
 
   for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
+    assign rst_next[i] = branch[i / FANOUT];
+
     always_ff @(posedge clk) begin
-      rst[i] <= branch[i / FANOUT];
+      rst[i] <= rst_next[i];
     end
   end
 
