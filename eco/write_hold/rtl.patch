diff --git a/rtl/irkut_axi_slave.sv b/rtl/irkut_axi_slave.sv
--- a/rtl/irkut_axi_slave.sv
+++ b/rtl/irkut_axi_slave.sv
@@ -25,6 +25,7 @@ module irkut_axi_slave (
     output logic [31:0] write_data,
     output logic [3:0]  write_strobe,
     output logic        write_request,
+    output logic        write_held,
     input  logic        write_error,
     input  logic        write_applied,
 
@@ -92,6 +93,17 @@ module irkut_axi_slave (
         end
     end
 
+    // Both halves held and not yet answered, from the edge that accepts the
+    // write. The block start reads this copy, placed beside it, rather than
+    // the three registers by the AXI pins.
+    always_ff @(posedge axi_clk) begin
+        if (axi_rst)
+            write_held <= 1'b0;
+        else
+            write_held <= (address_full | address_taken) & (data_full | data_taken) & ~response_valid
+                          & ~(write_decide & write_error) & ~(write_request & write_applied);
+    end
+
     always_ff @(posedge axi_clk) begin
         if (address_taken)
             write_address <= axi_awaddr;
diff --git a/rtl/irkut_cms.sv b/rtl/irkut_cms.sv
--- a/rtl/irkut_cms.sv
+++ b/rtl/irkut_cms.sv
@@ -71,6 +71,7 @@ module irkut_cms #(
     logic [11:0]                tbl_rdata;
     logic [3:0]                 status;
     logic                       wr_pending;
+    logic                       wr_hold;
     logic                       wr_apply;
     logic [63:0]                pair_w0;
     logic [15:0]                pair_equal_dist;
@@ -200,6 +201,7 @@ module irkut_cms #(
         .tbl_rdata     (tbl_rdata),
         .status        (status),
         .wr_pending    (wr_pending),
+        .wr_hold       (wr_hold),
         .wr_apply      (wr_apply)
     );
 
@@ -305,6 +307,7 @@ module irkut_cms #(
         .scoring         (scoring),
         .axi_edge        (axi_edge),
         .wr_pending      (wr_pending),
+        .wr_hold         (wr_hold),
         .wr_apply        (wr_apply),
         .cfg_hint_bits   (cfg_hint_bits),
         .cfg_dist_en     (cfg_dist_en),
diff --git a/rtl/irkut_config.sv b/rtl/irkut_config.sv
--- a/rtl/irkut_config.sv
+++ b/rtl/irkut_config.sv
@@ -41,6 +41,7 @@ module irkut_config (
     input  logic [3:0]  status,
 
     output logic        wr_pending,
+    output logic        wr_hold,
     input  logic        wr_apply
 );
 
@@ -102,6 +103,7 @@ module irkut_config (
     logic [31:0] write_data;
     logic [3:0]  write_strobe;
     logic        write_request;
+    logic        write_held;
     logic        write_error;
     logic        write_applied;
     logic [11:0] read_address;
@@ -138,6 +140,7 @@ module irkut_config (
         .write_data    (write_data),
         .write_strobe  (write_strobe),
         .write_request (write_request),
+        .write_held    (write_held),
         .write_error   (write_error),
         .write_applied (write_applied),
         .read_address  (read_address),
@@ -165,6 +168,11 @@ module irkut_config (
     assign write_applied = wr_apply;
     assign wr_pending = write_request & ~axi_rst;
 
+    // A write holds block starts from the edge that accepts it, two core
+    // cycles before its request. One that gets SLVERR holds them until its
+    // response.
+    assign wr_hold = write_held & ~axi_rst;
+
     // The rate tables' paths from the slave's write registers and into its read
     // data are timed over two core cycles, which holds only while every apply
     // ends on an axi_clk edge.
diff --git a/rtl/irkut_sequencer.sv b/rtl/irkut_sequencer.sv
--- a/rtl/irkut_sequencer.sv
+++ b/rtl/irkut_sequencer.sv
@@ -14,6 +14,7 @@ module irkut_sequencer #(
     output logic        scoring,
     input  logic        axi_edge,
     input  logic        wr_pending,
+    input  logic        wr_hold,
     output logic        wr_apply,
     input  logic [3:0]  cfg_hint_bits,
     input  logic        cfg_dist_en,
@@ -112,7 +113,7 @@ module irkut_sequencer #(
     // block start
     assign credit = ({1'b0, result_count} + {1'b0, in_flight}) < 3'd2;
     assign settled = settle == 3'd0;
-    assign start = (~walk_valid | walk_last) & head_loaded & credit & ~wr_pending & settled;
+    assign start = (~walk_valid | walk_last) & head_loaded & credit & ~wr_hold & settled;
     assign pop = start;
 
     // configuration writes land between blocks, once no job still reads the weights,
