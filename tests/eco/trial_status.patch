Trial change for the metal-only ECO stage: the ring node's rejected status becomes 8'h03, which flips bit 0 of the reply status when a request is rejected.

--- a/rtl/npe_ring_node.sv
+++ b/rtl/npe_ring_node.sv
@@ -32,7 +32,7 @@
   localparam logic [7:0] COMMAND_REMOVE_HEAD = 8'h04;
   localparam logic [7:0] COMMAND_SET_ENABLE = 8'h05;
 
-  localparam logic [7:0] STATUS_REJECTED = 8'h02;
+  localparam logic [7:0] STATUS_REJECTED = 8'h03;
   localparam logic [15:0] LAST_INDEX = 16'd650;
   localparam logic [7:0] LAST_COUNTER = 8'd9;
 
