diff --git a/rtl/pcl_ring_node.sv b/rtl/pcl_ring_node.sv
index cb53490..73e9973 100644
--- a/rtl/pcl_ring_node.sv
+++ b/rtl/pcl_ring_node.sv
@@ -1,9 +1,9 @@
-module pcl_ring_node #(
-  parameter logic [7:0] NODE_ID = 8'h01
-) (
+module pcl_ring_node (
   input  logic        clk,
   input  logic        rst_n,
 
+  input  logic [7:0]  node_address,
+
   input  logic        ring_in_valid,
   input  logic [7:0]  ring_in_data,
   output logic        ring_out_valid,
@@ -72,7 +72,7 @@ module pcl_ring_node #(
     if (!rst_n)
       addressed <= 1'b0;
     else if (first_byte)
-      addressed <= in_data == NODE_ID;
+      addressed <= in_data == node_address;
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/pcl_top.sv b/rtl/pcl_top.sv
index 20e99c7..3d7bfbe 100644
--- a/rtl/pcl_top.sv
+++ b/rtl/pcl_top.sv
@@ -1,6 +1,4 @@
-module pcl_top #(
-  parameter logic [7:0] NODE_ID = 8'h01
-) (
+module pcl_top (
   input  logic         clk,
   input  logic         rst_n,
 
@@ -23,6 +21,7 @@ module pcl_top #(
 
   input  logic         ring_clk,
   input  logic         ring_rst_n,
+  input  logic [7:0]   ring_node_address,
   input  logic         ring_in_valid,
   input  logic [7:0]   ring_in_data,
   output logic         ring_out_valid,
@@ -404,11 +403,10 @@ module pcl_top #(
   end
 
   // ring node
-  pcl_ring_node #(
-    .NODE_ID (NODE_ID)
-  ) u_ring_node (
+  pcl_ring_node u_ring_node (
     .clk                  (ring_clk),
     .rst_n                (ring_sync_rst_n),
+    .node_address         (ring_node_address),
     .ring_in_valid        (ring_in_valid),
     .ring_in_data         (ring_in_data),
     .ring_out_valid       (ring_out_valid),
