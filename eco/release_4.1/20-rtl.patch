diff -ru a/rtl/ttd_packet_parser.sv b/rtl/ttd_packet_parser.sv
--- a/rtl/ttd_packet_parser.sv
+++ b/rtl/ttd_packet_parser.sv
@@ -21,6 +21,7 @@
   logic        is_header;
   logic [3:0]  packet_type;
   logic        addressed;
+  logic        row_header;
   logic [4:0]  ahead;
   logic [7:0]  slot_block;
   logic [7:0]  target_block;
@@ -47,8 +48,10 @@
 
   // Decode a header for this tile
   // A slot with blk_start high is the first slot of a block. Before the first
-  // block after reset no header is taken.
-  assign addressed = is_header && (port_data[27:24] == 4'd0) && (writing || blk_start);
+  // block after reset no header is taken. A delay or page header with bit 15
+  // set addresses every tile of the row, whatever its hop.
+  assign row_header = port_data[15] && ((packet_type == TYPE_DELAY) || (packet_type == TYPE_PAGE));
+  assign addressed = is_header && ((port_data[27:24] == 4'd0) || row_header) && (writing || blk_start);
   assign ahead = port_data[20:16];
   assign slot_block = !blk_start ? block_tag : (writing ? block_tag + 8'd1 : 8'd0);
   assign target_block = slot_block + {3'd0, ahead};
