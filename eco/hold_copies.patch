diff --git a/rtl/pcl_ring_node.sv b/rtl/pcl_ring_node.sv
index f480ed3..04a87af 100644
--- a/rtl/pcl_ring_node.sv
+++ b/rtl/pcl_ring_node.sv
@@ -27,7 +27,7 @@ module pcl_ring_node (
   localparam logic [5:0] STATUS_ADDRESS = 6'h02;
   localparam logic [5:0] ERRORS_ADDRESS = 6'h03;
   localparam logic [5:0] LAST_ADDRESS = 6'h0B;
-  localparam logic [7:0] ID_VALUE = 8'hC5;
+  localparam logic [7:0] ID_VALUE = 8'hC6;
 
   localparam logic [7:0] STATUS_DONE = 8'h01;
   localparam logic [7:0] STATUS_BUSY = 8'h03;
@@ -119,6 +119,7 @@ module pcl_ring_node (
   // status copies
   logic       copy_request_sync;
   logic       copy_enable;
+  logic       hold_copies;
   logic [3:0] status_copy;
   logic [63:0] counts_copy;
 
@@ -138,7 +139,8 @@ module pcl_ring_node (
       snapshot_acknowledge <= copy_request_sync;
   end
 
-  assign copy_enable = copy_request_sync & ~snapshot_acknowledge;
+  // the handshake runs on while the copies are held, so the core never waits for the ring
+  assign copy_enable = copy_request_sync & ~snapshot_acknowledge & ~hold_copies;
 
   // the copies take the reset, so they stay on the free-running clock
   always_ff @(posedge clk or negedge rst_n) begin
@@ -196,6 +198,20 @@ module pcl_ring_node (
     end
   end
 
+  // copy hold
+  // reserved bits 3:2 of the data force a clear, so that writes of 0xFE and 0xFF from older
+  // software never hold the copies
+  logic control_write;
+
+  assign control_write = write_accept & (register_address == CONTROL_ADDRESS);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      hold_copies <= 1'b0;
+    else if (control_write)
+      hold_copies <= frame_data[1] & ~frame_data[2] & ~frame_data[3];
+  end
+
   // sticky errors
   logic ring_busy;
   logic core_reset_access;
@@ -244,7 +260,7 @@ module pcl_ring_node (
   always_comb begin
     case (register_address)
       ID_ADDRESS:      read_value = id_value;
-      CONTROL_ADDRESS: read_value = {7'd0, status_copy[2]};
+      CONTROL_ADDRESS: read_value = {6'd0, hold_copies, status_copy[2]};
       STATUS_ADDRESS:  read_value = {4'd0, ~core_running, status_copy[2:0]};
       ERRORS_ADDRESS:  read_value = {4'd0, bad_register, status_copy[3], core_reset_access, ring_busy};
       6'h04:           read_value = counts_copy[7:0];
