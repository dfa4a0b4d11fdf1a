Packet parser of release 1.1: a delay above 4096 sets 4096

--- a/rtl/ttd_packet_parser.sv
+++ b/rtl/ttd_packet_parser.sv
@@ -24,6 +24,7 @@
   logic [4:0]  ahead;
   logic [7:0]  slot_block;
   logic [7:0]  target_block;
+  logic [12:0] delay_value;
   logic        take_delay;
   logic        take_page;
   logic        take_coefficient;
@@ -51,10 +52,14 @@
   assign ahead = port_data[20:16];
   assign slot_block = !blk_start ? block_tag : (writing ? block_tag + 8'd1 : 8'd0);
   assign target_block = slot_block + {3'd0, ahead};
-  assign take_delay = addressed && (packet_type == TYPE_DELAY) && (ahead != '0) && (port_data[12:0] <= MAX_DELAY);
+  assign take_delay = addressed && (packet_type == TYPE_DELAY) && (ahead != '0);
   assign take_page = addressed && (packet_type == TYPE_PAGE) && (ahead != '0);
   assign take_coefficient = coefficient_pending && port_pkt;
 
+  // Limit the delay to 4096
+  // Bit 12 alone decides, because every field with it set is 4096 or more.
+  assign delay_value = port_data[12] ? MAX_DELAY : port_data[12:0];
+
   // Build the request
   // Fields: kind (44:43), all (42), channel (41:40), block or coefficient
   // address (39:32), and delay, page or coefficient data (31:0).
@@ -75,7 +80,7 @@
       if (take_coefficient) begin
         request <= {2'd3, coefficient_select, coefficient_address, port_data};
       end else if (take_delay) begin
-        request <= {2'd1, port_data[23:21], target_block, 19'd0, port_data[12:0]};
+        request <= {2'd1, port_data[23:21], target_block, 19'd0, delay_value};
       end else if (take_page) begin
         request <= {2'd2, port_data[23:21], target_block, 30'd0, port_data[1:0]};
       end
