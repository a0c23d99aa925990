diff -ruN a/rtl/decoder_config.sv b/rtl/decoder_config.sv
--- a/rtl/decoder_config.sv
+++ b/rtl/decoder_config.sv
@@ -1,4 +1,4 @@
-// Decoder configuration registers and the copy that each slot takes when its codeword opens
+// Decoder configuration registers, the copy that each slot takes when its codeword opens, and the sequence restart
 module decoder_config (
   input  logic        clk,
   input  logic        rst,
@@ -12,7 +12,8 @@
   input  logic [1:0]  open_slot,
 
   output logic [41:0] slot_config,
-  output logic [71:0] slot_read_table
+  output logic [71:0] slot_read_table,
+  output logic        sequence_restart
 );
 
   localparam logic [7:0] READ_TABLE_ADDRESS = 8'h00;
@@ -20,6 +21,10 @@
   localparam logic [7:0] THRESHOLD_STEP_ADDRESS = 8'h02;
   localparam logic [7:0] FLIP_MAGNITUDE_ADDRESS = 8'h03;
   localparam logic [7:0] MAX_PASSES_ADDRESS = 8'h04;
+  localparam logic [7:0] SEQUENCE_RESTART_ADDRESS = 8'h05;
+
+  // Sequence restart, a write with no stored value
+  assign sequence_restart = config_write & config_address == SEQUENCE_RESTART_ADDRESS;
 
   // Registers in force
   logic [23:0] read_table;
diff -ruN a/rtl/ldpc_decoder.sv b/rtl/ldpc_decoder.sv
--- a/rtl/ldpc_decoder.sv
+++ b/rtl/ldpc_decoder.sv
@@ -76,6 +76,7 @@
   // Configuration
   logic [41:0] slot_config;
   logic [71:0] slot_read_table;
+  logic        sequence_restart;
 
   decoder_config u_decoder_config (
     .clk             (clk),
@@ -87,7 +88,8 @@
     .open_valid      (open_valid),
     .open_slot       (open_slot),
     .slot_config     (slot_config),
-    .slot_read_table (slot_read_table)
+    .slot_read_table (slot_read_table),
+    .sequence_restart (sequence_restart)
   );
 
   // Load
@@ -157,6 +159,7 @@
     .scan_en          (scan_en),
     .open_valid       (open_valid),
     .open_slot        (open_slot),
+    .sequence_restart (sequence_restart),
     .close_valid      (close_valid),
     .close_slot       (close_slot),
     .close_flags      (close_flags),
diff -ruN a/rtl/slot_control.sv b/rtl/slot_control.sv
--- a/rtl/slot_control.sv
+++ b/rtl/slot_control.sv
@@ -10,6 +10,7 @@
 
   input  logic        open_valid,
   input  logic [1:0]  open_slot,
+  input  logic        sequence_restart,
   input  logic        close_valid,
   input  logic [1:0]  close_slot,
   input  logic [4:0]  close_flags,
@@ -47,24 +48,32 @@
   localparam logic [2:0] DRAINING = 3'd5;
 
   // Sequence counter
+  // A restart clears the counter for the next opening. It comes from a configuration beat and an opening from a page
+  // beat, so the two never meet in one cycle.
   logic [15:0] next_sequence;
   logic        counter_clk;
 
   clock_gate u_counter_gate (
     .clk         (clk),
-    .enable      (open_valid | rst),
+    .enable      (open_valid | sequence_restart | rst),
     .test_enable (scan_en),
     .gated_clk   (counter_clk)
   );
 
   always_ff @(posedge counter_clk) begin
-    if (rst) begin
+    if (rst | sequence_restart) begin
       next_sequence <= '0;
     end else begin
       next_sequence <= next_sequence + 16'd1;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst_n && !rst) begin
+      assert (!(open_valid && sequence_restart)) else $error("slot_control: sequence restart and opening in one cycle");
+    end
+  end
+
   // Slots
   logic [63:0] slot_status [3];
 
