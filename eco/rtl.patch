diff -ruN a/rtl/ch_ingress.sv b/rtl/ch_ingress.sv
--- a/rtl/ch_ingress.sv
+++ b/rtl/ch_ingress.sv
@@ -15,6 +15,7 @@
   input  logic        ch_axis_tlast,
 
   input  logic [2:0]  slot_free,
+  input  logic        unknown_write,
 
   output logic        beat_valid,
   output logic [1:0]  beat_slot,
@@ -28,6 +29,7 @@
 
   output logic        open_valid,
   output logic [1:0]  open_slot,
+  output logic        config_dropped,
 
   output logic        close_valid,
   output logic [1:0]  close_slot,
@@ -244,6 +246,20 @@
     end
   end
 
+  // Dropped configuration write
+  // The flag is set by a write to an unknown address and cleared by the next opening, which the slot takes it with.
+  // A write and an opening come from different beats, so the two never meet in one cycle. The framing clock runs for
+  // both, so the flag needs no gate of its own.
+  always_ff @(posedge frame_clk) begin
+    if (rst) begin
+      config_dropped <= 1'b0;
+    end else if (unknown_write) begin
+      config_dropped <= 1'b1;
+    end else if (open_valid) begin
+      config_dropped <= 1'b0;
+    end
+  end
+
   // Packet type, column and codeword slot need no reset
   always_ff @(posedge frame_clk) begin
     if (take & first_beat) begin
diff -ruN a/rtl/decoder_config.sv b/rtl/decoder_config.sv
--- a/rtl/decoder_config.sv
+++ b/rtl/decoder_config.sv
@@ -1,4 +1,5 @@
-// Decoder configuration registers, the copy that each slot takes when its codeword opens, and the sequence restart
+// Decoder configuration registers, the copy that each slot takes when its codeword opens, the sequence restart and
+// the decode of a write to an unknown address
 module decoder_config (
   input  logic        clk,
   input  logic        rst,
@@ -13,7 +14,8 @@
 
   output logic [41:0] slot_config,
   output logic [71:0] slot_read_table,
-  output logic        sequence_restart
+  output logic        sequence_restart,
+  output logic        unknown_write
 );
 
   localparam logic [7:0] READ_TABLE_ADDRESS = 8'h00;
@@ -26,6 +28,9 @@
   // Sequence restart, a write with no stored value
   assign sequence_restart = config_write & config_address == SEQUENCE_RESTART_ADDRESS;
 
+  // Write to an address above the table, which is dropped
+  assign unknown_write = config_write & config_address > SEQUENCE_RESTART_ADDRESS;
+
   // Registers in force
   logic [23:0] read_table;
   logic [4:0]  first_threshold;
diff -ruN a/rtl/ldpc_decoder.sv b/rtl/ldpc_decoder.sv
--- a/rtl/ldpc_decoder.sv
+++ b/rtl/ldpc_decoder.sv
@@ -43,6 +43,8 @@
   logic [23:0] config_value;
   logic        open_valid;
   logic [1:0]  open_slot;
+  logic        config_dropped;
+  logic        unknown_write;
   logic        close_valid;
   logic [1:0]  close_slot;
   logic [4:0]  close_flags;
@@ -58,6 +60,7 @@
     .ch_axis_tuser  (ch_axis_tuser),
     .ch_axis_tlast  (ch_axis_tlast),
     .slot_free      (slot_free),
+    .unknown_write  (unknown_write),
     .beat_valid     (beat_valid),
     .beat_slot      (beat_slot),
     .beat_page      (beat_page),
@@ -68,6 +71,7 @@
     .config_value   (config_value),
     .open_valid     (open_valid),
     .open_slot      (open_slot),
+    .config_dropped (config_dropped),
     .close_valid    (close_valid),
     .close_slot     (close_slot),
     .close_flags    (close_flags)
@@ -89,7 +93,8 @@
     .open_slot       (open_slot),
     .slot_config     (slot_config),
     .slot_read_table (slot_read_table),
-    .sequence_restart (sequence_restart)
+    .sequence_restart (sequence_restart),
+    .unknown_write   (unknown_write)
   );
 
   // Load
@@ -159,6 +164,7 @@
     .scan_en          (scan_en),
     .open_valid       (open_valid),
     .open_slot        (open_slot),
+    .open_dropped     (config_dropped),
     .sequence_restart (sequence_restart),
     .close_valid      (close_valid),
     .close_slot       (close_slot),
diff -ruN a/rtl/slot_control.sv b/rtl/slot_control.sv
--- a/rtl/slot_control.sv
+++ b/rtl/slot_control.sv
@@ -1,7 +1,7 @@
 // Slot control keeps the state of the three codeword slots and moves each one through free, loading, loaded,
 // decoding, decoded and draining on the events of the ingress, the load unit, the decode core and the drain. It
-// gives every codeword its sequence number when it opens, keeps its error flags when it closes and its decode
-// status when the core ends it, and forms the status word for the drain.
+// gives every codeword its sequence number and dropped-write flag when it opens, keeps its error flags when it
+// closes and its decode status when the core ends it, and forms the status word for the drain.
 module slot_control (
   input  logic        clk,
   input  logic        rst,
@@ -10,6 +10,7 @@
 
   input  logic        open_valid,
   input  logic [1:0]  open_slot,
+  input  logic        open_dropped,
   input  logic        sequence_restart,
   input  logic        close_valid,
   input  logic [1:0]  close_slot,
@@ -80,6 +81,7 @@
   for (genvar s = 0; s < 3; s++) begin : g_slot
     logic [2:0]  state;
     logic [15:0] sequence_number;
+    logic        dropped;
     logic [4:0]  flags;
     logic        converged;
     logic [3:0]  passes;
@@ -154,6 +156,7 @@
     // Sequence number, flags and decode status
     always_ff @(posedge sequence_clk) begin
       sequence_number <= next_sequence;
+      dropped <= open_dropped;
     end
 
     always_ff @(posedge flags_clk) begin
@@ -177,7 +180,7 @@
     assign slot_decoded[s] = state == DECODED;
     assign slot_draining[s] = state == DRAINING;
     assign slot_malformed[s] = flags != 5'd0;
-    assign slot_status[s] = {11'd0, flags, 6'd0, flips, passes, 3'd0, converged, sequence_number};
+    assign slot_status[s] = {10'd0, dropped, flags, 6'd0, flips, passes, 3'd0, converged, sequence_number};
 
     // Events only in their own states
     // The checks wait for the reset pin as well, because the synchronized reset is itself unknown until the pin
