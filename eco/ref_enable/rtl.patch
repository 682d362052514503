diff --git a/rtl/irkut_cms.sv b/rtl/irkut_cms.sv
--- a/rtl/irkut_cms.sv
+++ b/rtl/irkut_cms.sv
@@ -59,6 +59,7 @@
 
     logic [3:0]                 cfg_hint_bits;
     logic                       cfg_dist_en;
+    logic [6:0]                 cfg_ref_enable;
     logic [23:0]                cfg_lambda;
     logic [7:0]                 cfg_cur_hint;
     logic [55:0]                cfg_ref_hint;
@@ -118,6 +119,7 @@
     logic                       op_weighting;
     logic [3:0]                 op_w0;
     logic                       op_dist_en;
+    logic                       op_enabled;
     logic                       op_block_end;
 
     logic                       blk_start;
@@ -133,6 +135,7 @@
     logic                       cand_side;
     logic                       cand_weighting;
     logic                       cand_dist_en;
+    logic                       cand_enabled;
     logic                       cand_block_end;
     logic [NUM_PIPES-1:0][21:0] cand_satd;
     logic                       product_advance;
@@ -185,6 +188,7 @@
         .axi_rresp     (axi_rresp),
         .cfg_hint_bits (cfg_hint_bits),
         .cfg_dist_en   (cfg_dist_en),
+        .cfg_ref_enable (cfg_ref_enable),
         .cfg_lambda    (cfg_lambda),
         .cfg_cur_hint  (cfg_cur_hint),
         .cfg_ref_hint  (cfg_ref_hint),
@@ -304,6 +308,7 @@
         .wr_apply        (wr_apply),
         .cfg_hint_bits   (cfg_hint_bits),
         .cfg_dist_en     (cfg_dist_en),
+        .cfg_ref_enable  (cfg_ref_enable),
         .pair_w0         (pair_w0),
         .read_banks      (read_banks),
         .read_prediction (read_prediction),
@@ -321,6 +326,7 @@
         .op_weighting    (op_weighting),
         .op_w0           (op_w0),
         .op_dist_en      (op_dist_en),
+        .op_enabled      (op_enabled),
         .op_block_end    (op_block_end),
         .blk_start       (blk_start),
         .blk_cmd         (blk_cmd),
@@ -389,6 +395,7 @@
         .op_weighting   (op_weighting),
         .op_w0          (op_w0),
         .op_dist_en     (op_dist_en),
+        .op_enabled     (op_enabled),
         .op_block_end   (op_block_end),
         .op_p0          (op_p0),
         .op_p1          (op_p1),
@@ -399,6 +406,7 @@
         .cand_side      (cand_side),
         .cand_weighting (cand_weighting),
         .cand_dist_en   (cand_dist_en),
+        .cand_enabled   (cand_enabled),
         .cand_block_end (cand_block_end),
         .cand_satd      (cand_satd)
     );
@@ -437,6 +445,7 @@
         .cand_side       (cand_side),
         .cand_weighting  (cand_weighting),
         .cand_dist_en    (cand_dist_en),
+        .cand_enabled    (cand_enabled),
         .cand_block_end  (cand_block_end),
         .cand_satd       (cand_satd),
         .mode_product    (mode_product),
diff --git a/rtl/irkut_config.sv b/rtl/irkut_config.sv
--- a/rtl/irkut_config.sv
+++ b/rtl/irkut_config.sv
@@ -26,6 +26,7 @@
 
     output logic [3:0]  cfg_hint_bits,
     output logic        cfg_dist_en,
+    output logic [6:0]  cfg_ref_enable,
     output logic [23:0] cfg_lambda,
     output logic [7:0]  cfg_cur_hint,
     output logic [55:0] cfg_ref_hint,
@@ -109,6 +110,8 @@
     select_t     write_select;
     select_t     read_select;
     logic        register_clk;
+    logic        write_target;
+    logic        read_target;
 
     irkut_axi_slave slave (
         .axi_clk       (axi_clk),
@@ -142,9 +145,21 @@
         .read_data     (read_data)
     );
 
+    // REF_ENABLE at 0x01C
+    // Its address is compared as the slave takes it, into a flag of its own,
+    // so that the address registers, whose paths into the configuration
+    // registers are short of slack at 1.25 GHz, take no new load.
+    always_ff @(posedge axi_clk) begin
+        if (axi_awvalid && axi_awready)
+            write_target <= axi_awaddr == 12'h01C;
+        if (axi_arvalid && axi_arready)
+            read_target <= axi_araddr == 12'h01C;
+    end
+
     // pending write
     assign write_select = decode(write_address);
-    assign write_error = (write_select == SELECT_ID) | (write_select == SELECT_STATUS) | (write_select == SELECT_NONE);
+    assign write_error = ((write_select == SELECT_ID) | (write_select == SELECT_STATUS) | (write_select == SELECT_NONE))
+                         & ~write_target;
 
     // an apply ends on an axi_clk edge, at which the slave drops its request
     assign write_applied = wr_apply;
@@ -170,6 +185,7 @@
             cfg_lambda <= 24'd0;
             cfg_cur_hint <= 8'd0;
             cfg_ref_hint <= 56'd0;
+            cfg_ref_enable <= 7'h7F;
         end else if (wr_apply) begin
             case (write_select)
                 SELECT_CONTROL: begin
@@ -202,6 +218,8 @@
                 end
                 default: ;
             endcase
+            if (write_target && write_strobe[0])
+                cfg_ref_enable <= write_data[6:0];
         end
     end
 
@@ -227,8 +245,10 @@
             SELECT_REF_HINT_0: read_data = cfg_ref_hint[31:0];
             SELECT_REF_HINT_1: read_data = {8'd0, cfg_ref_hint[55:32]};
             SELECT_TABLE: read_data = {20'd0, tbl_rdata};
-            default: read_error = 1'b1;
+            default: read_error = ~read_target;
         endcase
+        if (read_target)
+            read_data[6:0] = read_data[6:0] | cfg_ref_enable;
     end
 
 endmodule
diff --git a/rtl/irkut_lane.sv b/rtl/irkut_lane.sv
--- a/rtl/irkut_lane.sv
+++ b/rtl/irkut_lane.sv
@@ -12,6 +12,7 @@
     input  logic                         op_weighting,
     input  logic [3:0]                   op_w0,
     input  logic                         op_dist_en,
+    input  logic                         op_enabled,
     input  logic                         op_block_end,
     input  logic [255:0]                 op_p0,
     input  logic [255:0]                 op_p1,
@@ -22,6 +23,7 @@
     output logic                         cand_side,
     output logic                         cand_weighting,
     output logic                         cand_dist_en,
+    output logic                         cand_enabled,
     output logic                         cand_block_end,
     output logic [NUM_PIPES-1:0][21:0]   cand_satd
 );
@@ -47,6 +49,7 @@
     logic [DEPTH-1:0]   valid_chain;
     job_tag_t           job_tag;
     job_tag_t           tag_chain [DEPTH];
+    logic [DEPTH-1:0]   enabled_chain;
     logic [16*18-1:0]   difference;
     logic [16*17-1:0]   base;
     logic [3:0]         w0;
@@ -79,6 +82,7 @@
         tag_chain[0] <= job_tag;
         for (int k = 1; k < DEPTH; k++)
             tag_chain[k] <= tag_chain[k-1];
+        enabled_chain <= {enabled_chain[DEPTH-2:0], op_enabled};
     end
 
     // blend stage 1, shared by the pipes
@@ -142,6 +146,7 @@
     assign cand_side = tag_chain[DEPTH-1].side;
     assign cand_weighting = tag_chain[DEPTH-1].weighting;
     assign cand_dist_en = tag_chain[DEPTH-1].dist_en;
+    assign cand_enabled = enabled_chain[DEPTH-1];
     assign cand_block_end = tag_chain[DEPTH-1].block_end;
 
 endmodule
diff --git a/rtl/irkut_select.sv b/rtl/irkut_select.sv
--- a/rtl/irkut_select.sv
+++ b/rtl/irkut_select.sv
@@ -10,6 +10,7 @@
     input  logic                         cand_side,
     input  logic                         cand_weighting,
     input  logic                         cand_dist_en,
+    input  logic                         cand_enabled,
     input  logic                         cand_block_end,
     input  logic [NUM_PIPES-1:0][21:0]   cand_satd,
     input  logic [1:0][35:0]             mode_product,
@@ -62,7 +63,7 @@
 
         assign weighting = NUM_PIPES == 2 ? k == 1 : cand_weighting;
         assign cost = {10'd0, cand_satd[k], 8'd0};
-        assign masked = weighting & ~cand_dist_en;
+        assign masked = (weighting & ~cand_dist_en) | ~cand_enabled;
 
         always_ff @(posedge select_clk) begin
             cost_key[k] <= masked ? NONE : {cost
diff --git a/rtl/irkut_sequencer.sv b/rtl/irkut_sequencer.sv
--- a/rtl/irkut_sequencer.sv
+++ b/rtl/irkut_sequencer.sv
@@ -17,6 +17,7 @@
     output logic        wr_apply,
     input  logic [3:0]  cfg_hint_bits,
     input  logic        cfg_dist_en,
+    input  logic [6:0]  cfg_ref_enable,
     input  logic [63:0] pair_w0,
     output logic [6:0]  read_banks,
     output logic [13:0] read_prediction,
@@ -34,6 +35,7 @@
     output logic        op_weighting,
     output logic [3:0]  op_w0,
     output logic        op_dist_en,
+    output logic        op_enabled,
     output logic        op_block_end,
     output logic        blk_start,
     output logic [63:0] blk_cmd,
@@ -68,6 +70,8 @@
     logic [6:0]           walk_second;
     logic [1:0]           walk_p0_prediction;
     logic [1:0]           walk_p1_prediction;
+    logic [6:0]           walk_banks;
+    logic [6:0]           blk_ref_enable;
 
     logic                 decode_valid;
     logic [6:0]           decode_first;
@@ -77,6 +81,7 @@
     logic [2:0]           decode_mode;
     logic                 decode_weighting;
     logic                 decode_dist_en;
+    logic                 decode_enabled;
     logic                 decode_block_first;
     logic                 decode_block_last;
     logic                 decode_couple_first;
@@ -91,6 +96,10 @@
     logic                 select_valid;
     logic [JOB_BITS-1:0]  select_job;
     logic [JOB_BITS-1:0]  operand_job;
+    logic                 issue_enabled;
+    logic                 cross_enabled;
+    logic                 select_enabled;
+    logic                 operand_enabled;
 
     // walk fields
     assign walk_couple = walk[WALK_BITS-1 -: 3];
@@ -142,6 +151,7 @@
     always_ff @(posedge block_clk) begin
         blk_cmd <= head_command;
         blk_dist_en <= cfg_dist_en & (cfg_hint_bits != 4'd0);
+        blk_ref_enable <= cfg_ref_enable;
     end
 
     // pair, banks and predictions
@@ -151,6 +161,9 @@
     assign walk_p0_prediction = p0_prediction(walk_mode);
     assign walk_p1_prediction = p1_prediction(walk_mode);
 
+    // the banks that the next read opens, zero in reset
+    assign walk_banks = rst ? 7'd0 : {7{walk_valid}} & (walk_first | walk_second);
+
     assign pipeline_active = walk_valid | decode_valid | issue_valid | cross_valid | select_valid;
 
     irkut_clock_gate job_gate (
@@ -167,7 +180,7 @@
             source_read <= 1'b0;
         end else begin
             decode_valid <= walk_valid;
-            read_banks <= {7{walk_valid}} & (walk_first | walk_second);
+            read_banks <= walk_banks;
             source_read <= walk_valid & (walk[WALK_BITS-8:0] == 4);
         end
     end
@@ -185,6 +198,7 @@
         decode_mode <= walk_mode;
         decode_weighting <= walk_weighting;
         decode_dist_en <= blk_dist_en;
+        decode_enabled <= ~|(walk_banks & ~blk_ref_enable);
         decode_block_first <= walk == '0;
         decode_block_last <= walk_last;
         decode_couple_first <= walk[WALK_BITS-4:0] == '0;
@@ -224,12 +238,17 @@
         cross_job <= issue_job;
         select_job <= cross_job;
         operand_job <= select_job;
+        issue_enabled <= decode_enabled;
+        cross_enabled <= issue_enabled;
+        select_enabled <= cross_enabled;
+        operand_enabled <= select_enabled;
     end
 
     // crossbar takes its selects at the end of the read cycle
     assign xbar_valid = cross_valid;
 
     assign {op_pair, op_side, op_mode, op_group, op_weighting, op_w0, op_dist_en, op_block_end} = operand_job;
+    assign op_enabled = operand_enabled;
 
     function automatic logic [3:0] couple_pair(input logic [2:0] couple, input logic side);
         case ({couple, side})
