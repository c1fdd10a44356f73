diff -ruN a/rtl/burst_record.sv b/rtl/burst_record.sv
--- a/rtl/burst_record.sv
+++ b/rtl/burst_record.sv
@@ -14,6 +14,10 @@
   input  logic        command_clear,
   output logic [31:0] bursts,
 
+  // BURST IN PROGRESS
+  output logic        burst_open,
+  output logic [15:0] burst_length,
+
   // RING READS
   input  logic        read_request,
   input  logic [7:0]  read_index,
@@ -38,6 +42,9 @@
   logic [23:0] errors_next;
   logic        saturates;
 
+  assign burst_open = open;
+  assign burst_length = length;
+
   assign begins = finish_valid & finish_failed & ~open;
   assign continues = finish_valid & finish_failed & open;
   assign ends = finish_valid & ~finish_failed & open;
diff -ruN a/rtl/decision_checker.sv b/rtl/decision_checker.sv
--- a/rtl/decision_checker.sv
+++ b/rtl/decision_checker.sv
@@ -18,10 +18,15 @@
 
   // CONTROL
   input  logic        freeze_on_failure,
+  input  logic [15:0] freeze_length,
   input  logic        command_freeze,
   input  logic        command_rearm,
   input  logic        command_clear,
 
+  // BURST IN PROGRESS
+  input  logic        burst_open,
+  input  logic [15:0] burst_length,
+
   // STATUS AND COUNTERS
   output logic        frozen,
   output logic [15:0] frozen_position,
@@ -136,9 +141,20 @@
   // the same cycle as either acts after it, so the freeze is at the failure.
   logic [15:0] last_decided;
   logic        frozen_after_rearm;
+  logic [15:0] length_with_position;
+  logic [15:0] length_threshold;
+  logic        length_reached;
 
   assign frozen_after_rearm = frozen & ~command_rearm;
 
+  // The burst ring has not yet counted the position that finishes now, so it is
+  // added here, saturating as the ring does. A threshold of 0 acts as 1.
+  assign length_with_position = ~burst_open ? 16'd1
+                              : (burst_length == 16'hFFFF) ? burst_length
+                              : burst_length + 16'd1;
+  assign length_threshold = (freeze_length == 16'd0) ? 16'd1 : freeze_length;
+  assign length_reached = length_with_position >= length_threshold;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       frozen <= 1'b0;
@@ -149,7 +165,7 @@
         last_decided <= finish_index;
       end
 
-      if (finish_failed & freeze_on_failure & ~frozen_after_rearm) begin
+      if (finish_failed & freeze_on_failure & length_reached & ~frozen_after_rearm) begin
         frozen <= 1'b1;
         frozen_position <= finish_index;
       end else if (command_freeze & ~frozen_after_rearm) begin
diff -ruN a/rtl/ldpc_cluster.sv b/rtl/ldpc_cluster.sv
--- a/rtl/ldpc_cluster.sv
+++ b/rtl/ldpc_cluster.sv
@@ -260,6 +260,7 @@
 
   // CONFIGURATION STATIONS
   logic [3:0]   offset;
+  logic [15:0]  freeze_length;
   logic         freeze_on_failure;
   logic         frozen;
   logic [3:0]   ring_read;
@@ -471,6 +472,8 @@
   logic [31:0] failed_positions;
   logic [31:0] bit_errors;
   logic [31:0] bursts;
+  logic        burst_open;
+  logic [15:0] burst_length;
 
   decision_checker u_decision_checker (
     .clk               (clk),
@@ -485,9 +488,12 @@
     .finish_errors     (finish_errors),
     .finish_index      (finish_index),
     .freeze_on_failure (freeze_on_failure),
+    .freeze_length     (freeze_length),
     .command_freeze    (command_freeze),
     .command_rearm     (command_rearm),
     .command_clear     (command_clear),
+    .burst_open        (burst_open),
+    .burst_length      (burst_length),
     .frozen            (frozen),
     .frozen_position   (frozen_position),
     .positions         (positions),
@@ -510,6 +516,8 @@
     .finish_index  (finish_index),
     .command_clear (command_clear),
     .bursts        (bursts),
+    .burst_open    (burst_open),
+    .burst_length  (burst_length),
     .read_request  (burst_read),
     .read_index    (burst_index),
     .read_valid    (burst_valid),
@@ -549,6 +557,7 @@
     .s_axi_rresp       (s_axi_rresp),
     .freeze_on_failure (freeze_on_failure),
     .offset            (offset),
+    .freeze_length     (freeze_length),
     .request_toggle    (request_toggle),
     .request_address   (request_address),
     .request_command   (request_command),
diff -ruN a/rtl/register_block.sv b/rtl/register_block.sv
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -29,6 +29,7 @@
   // LOCAL REGISTERS
   output logic        freeze_on_failure,
   output logic [3:0]  offset,
+  output logic [15:0] freeze_length,
 
   // CORE REQUESTS
   output logic        request_toggle,
@@ -59,11 +60,11 @@
 
   // ADDRESS MAP (word addresses)
   function automatic logic local_read(logic [13:0] word);
-    return word <= 14'h0002;
+    return (word <= 14'h0002) | (word == 14'h0006);
   endfunction
 
   function automatic logic local_write(logic [13:0] word);
-    return (word == 14'h0001) | (word == 14'h0002);
+    return (word == 14'h0001) | (word == 14'h0002) | (word == 14'h0006);
   endfunction
 
   function automatic logic burst_entry(logic [13:9] word_high);
@@ -93,13 +94,15 @@
   assign s_axi_rvalid = rvalid_q & ~output_hold;
 
   // HELD ADDRESS AND DATA
-  // Only byte 0 holds writable bits, so only wdata[3:0] and wstrb[0] are kept.
+  // Only bytes 0 and 1 hold writable bits, so only wdata[15:0] and wstrb[1:0] are kept.
   logic        write_address_held;
   logic        write_data_held;
   logic        read_address_held;
   logic [13:0] write_word;
   logic [3:0]  write_bits;
+  logic [15:4] write_upper_bits;
   logic        write_byte0;
+  logic        write_byte1;
   logic [13:0] read_word;
 
   // SERVICE STATE
@@ -142,12 +145,17 @@
   assign complete = busy & response_arrived;
   assign abandon = busy & core_reset;
 
+  // Word 6 shares its low address bits with OFFSET, so it is decoded first.
   always_comb begin
-    case (read_word[1:0])
-      2'd0:    local_value = ID;
-      2'd1:    local_value = {31'd0, freeze_on_failure};
-      default: local_value = {28'd0, offset};
-    endcase
+    if (read_word == 14'h0006) begin
+      local_value = {16'd0, freeze_length};
+    end else begin
+      case (read_word[1:0])
+        2'd0:    local_value = ID;
+        2'd1:    local_value = {31'd0, freeze_on_failure};
+        default: local_value = {28'd0, offset};
+      endcase
+    end
   end
 
   assign write_handshake = s_axi_bvalid & s_axi_bready;
@@ -197,7 +205,9 @@
     end
     if (s_axi_wvalid & s_axi_wready) begin
       write_bits <= s_axi_wdata[3:0];
+      write_upper_bits <= s_axi_wdata[15:4];
       write_byte0 <= s_axi_wstrb[0];
+      write_byte1 <= s_axi_wstrb[1];
     end
     if (s_axi_arvalid & s_axi_arready) begin
       read_word <= s_axi_araddr[15:2];
@@ -218,6 +228,19 @@
       end
     end
   end
+
+  always_ff @(posedge axi_clk) begin
+    if (axi_reset) begin
+      freeze_length <= 16'd0;
+    end else if (serve_write & (write_word == 14'h0006)) begin
+      if (write_byte0) begin
+        freeze_length[7:0] <= {write_upper_bits[7:4], write_bits};
+      end
+      if (write_byte1) begin
+        freeze_length[15:8] <= write_upper_bits[15:8];
+      end
+    end
+  end
 
   // CORE REQUESTS
   // The request registers stay unchanged while a request is in service, so the
