--- a/rtl/smd_bank.sv
+++ b/rtl/smd_bank.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_en,
   input  logic                 request_valid,
   input  logic [7:0]           request_address,
   input  logic [LANE_BITS-1:0] request_tag,
@@ -22,6 +23,9 @@
   logic [LANE_BITS-1:0] address_tag;
   logic                 sram_valid;
   logic [LANE_BITS-1:0] sram_tag;
+  logic                 sram_enable;
+  logic                 sram_write;
+  logic                 sram_clock;
   // Bits 63:42 of every word are written as zero and never read
   /* verilator lint_off UNUSEDSIGNAL */
   logic [63:0]          sram_data;
@@ -43,10 +47,25 @@
 
   // Table loads come only while the datapath is held, so they never meet a
   // lane request
+  assign sram_enable = address_valid | table_enable;
+  assign sram_write = table_enable & table_write;
+
+  // SRAM clock gate
+  // The SRAM's clock runs only on the edges where its chip enable is high, so
+  // an idle edge, which changes nothing in the SRAM, draws no clock power.
+  // Unlike the other gates, this enable carries no core reset: nothing behind
+  // the gate is reset, and the read data is used only after a read.
+  smd_clock_gate u_sram_clock_gate (
+    .clk         (clk),
+    .enable      (sram_enable),
+    .test_enable (scan_en),
+    .gated_clk   (sram_clock)
+  );
+
   smd_sram_256x64 u_sram (
-    .clk          (clk),
-    .chip_enable  (address_valid | table_enable),
-    .write_enable (table_enable & table_write),
+    .clk          (sram_clock),
+    .chip_enable  (sram_enable),
+    .write_enable (sram_write),
     .address      (table_enable ? table_word : address),
     .write_data   ({22'd0, table_data}),
     .read_data    (sram_data)
@@ -79,4 +98,31 @@
     read_data <= sram_data[41:0];
   end
 
+`ifndef SYNTHESIS
+  // Checks of the gated SRAM clock, in simulation only
+  // A read is an SRAM edge with the chip enable high and the write enable
+  // low. The read register's word is used only while read_select has a bit
+  // set, so that word must come from a read on the edge before the one that
+  // loaded it; a gated edge then changes nothing that is used. The enable
+  // must be known once the reset is through, or the gated clock is unknown.
+  // The checks start after the first cycle with the reset applied.
+  logic checks_armed;
+  logic sram_read_edge;
+  logic read_before_load;
+
+  initial checks_armed = 1'b0;
+
+  always @(posedge clk) begin
+    checks_armed <= checks_armed | ~rst_n;
+    sram_read_edge <= sram_enable & ~sram_write;
+    read_before_load <= sram_read_edge;
+    if (checks_armed && rst_n) begin
+      sram_enable_known : assert (!$isunknown(sram_enable));
+      if (|read_select) begin
+        read_data_after_read : assert (read_before_load);
+      end
+    end
+  end
+`endif
+
 endmodule
--- a/rtl/smd_slice.sv
+++ b/rtl/smd_slice.sv
@@ -234,6 +234,7 @@
     smd_bank #(.LANES(LANES)) u_bank (
       .clk             (clk_core),
       .rst_n           (core_rst_n),
+      .scan_en         (scan_en),
       .request_valid   (bank_valid[b]),
       .request_address (bank_address[b]),
       .request_tag     (bank_tag[b]),
