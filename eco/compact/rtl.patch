diff -ru a/rtl/async_fifo.sv b/rtl/async_fifo.sv
--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -6,6 +6,7 @@
   input  logic wr_rst,
   input  logic wr_push,
   input  logic [WIDTH-1:0] wr_data,
+  input  logic wr_test_enable,
   output logic [$clog2(DEPTH):0] wr_level,
 
   input  logic rd_clk,
@@ -22,7 +23,7 @@
   logic [AW:0] wr_ptr_next;
   logic [AW:0] rd_ptr_gray_sync;
   logic [AW:0] rd_ptr_seen;
-  logic [WIDTH-1:0] storage_q [DEPTH];
+  logic [DEPTH-1:0][WIDTH-1:0] storage_q;
   logic [AW:0] rd_ptr_q;
   logic [AW:0] rd_ptr_gray_q;
   logic [AW:0] rd_ptr_next;
@@ -41,9 +42,23 @@
     end
   end
 
-  always_ff @(posedge wr_clk) begin
-    if (wr_push)
-      storage_q[wr_ptr_q[AW-1:0]] <= wr_data;
+  // each entry's clock runs only in the cycle that writes it
+  logic [DEPTH-1:0] entry_write;
+  logic [DEPTH-1:0] entry_clk;
+
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
+    assign entry_write[entry] = wr_push && wr_ptr_q[AW-1:0] == AW'(entry);
+
+    clock_gate u_clock_gate (
+      .clk(wr_clk),
+      .enable(entry_write[entry]),
+      .test_enable(wr_test_enable),
+      .gated_clk(entry_clk[entry])
+    );
+
+    always_ff @(posedge entry_clk[entry]) begin
+      storage_q[entry] <= wr_data;
+    end
   end
 
   sync_2ff #(
diff -ru a/rtl/data_memory.sv b/rtl/data_memory.sv
--- a/rtl/data_memory.sv
+++ b/rtl/data_memory.sv
@@ -1,6 +1,7 @@
 module data_memory (
   input  logic clk,
   input  logic rst,
+  input  logic scan_en,
 
   input  logic ls_request,
   input  logic ls_write,
@@ -76,6 +77,7 @@
 
   sram_1024x8 u_lane0 (
     .clk(clk),
+    .scan_en(scan_en),
     .rw_enable(lane_enable[0]),
     .rw_write(port0_write),
     .rw_address(port0_word),
@@ -88,6 +90,7 @@
 
   sram_1024x8 u_lane1 (
     .clk(clk),
+    .scan_en(scan_en),
     .rw_enable(lane_enable[1]),
     .rw_write(port0_write),
     .rw_address(port0_word),
@@ -100,6 +103,7 @@
 
   sram_1024x8 u_lane2 (
     .clk(clk),
+    .scan_en(scan_en),
     .rw_enable(lane_enable[2]),
     .rw_write(port0_write),
     .rw_address(port0_word),
@@ -112,6 +116,7 @@
 
   sram_1024x8 u_lane3 (
     .clk(clk),
+    .scan_en(scan_en),
     .rw_enable(lane_enable[3]),
     .rw_write(port0_write),
     .rw_address(port0_word),
diff -ru a/rtl/instruction_memory.sv b/rtl/instruction_memory.sv
--- a/rtl/instruction_memory.sv
+++ b/rtl/instruction_memory.sv
@@ -1,6 +1,7 @@
 module instruction_memory (
   input  logic clk,
   input  logic rst,
+  input  logic scan_en,
 
   input  logic fetch_enable,
   input  logic [8:0] fetch_packet,
@@ -60,6 +61,7 @@
 
   sram_512x32 u_slot0 (
     .clk(clk),
+    .scan_en(scan_en),
     .write_enable(slot_write[0]),
     .write_address(write_packet_q),
     .write_data(write_word_q),
@@ -70,6 +72,7 @@
 
   sram_512x32 u_slot1 (
     .clk(clk),
+    .scan_en(scan_en),
     .write_enable(slot_write[1]),
     .write_address(write_packet_q),
     .write_data(write_word_q),
@@ -80,6 +83,7 @@
 
   sram_512x32 u_slot2 (
     .clk(clk),
+    .scan_en(scan_en),
     .write_enable(slot_write[2]),
     .write_address(write_packet_q),
     .write_data(write_word_q),
diff -ru a/rtl/maizuru_dsp.sv b/rtl/maizuru_dsp.sv
--- a/rtl/maizuru_dsp.sv
+++ b/rtl/maizuru_dsp.sv
@@ -130,6 +130,7 @@
   instruction_memory u_imem (
     .clk(core_clk),
     .rst(core_rst),
+    .scan_en(scan_en),
     .fetch_enable(fetch_enable),
     .fetch_packet(fetch_packet),
     .fetch_words(fetch_words),
@@ -299,6 +300,7 @@
   data_memory u_dmem (
     .clk(core_clk),
     .rst(core_rst),
+    .scan_en(scan_en),
     .ls_request(ls_request),
     .ls_write(ex1_ls_store),
     .ls_lane_enable(ex1_lane_enable),
@@ -333,6 +335,7 @@
     .m_axis_tready(m_axis_tready),
     .core_clk(core_clk),
     .core_rst(core_rst),
+    .scan_en(scan_en),
     .imem_write_valid(imem_write_valid),
     .imem_write_slot(imem_write_slot),
     .imem_write_packet(imem_write_packet),
diff -ru a/rtl/sram_1024x8.sv b/rtl/sram_1024x8.sv
--- a/rtl/sram_1024x8.sv
+++ b/rtl/sram_1024x8.sv
@@ -1,5 +1,6 @@
 module sram_1024x8 (
   input  logic clk,
+  input  logic scan_en,
 
   input  logic rw_enable,
   input  logic rw_write,
@@ -12,15 +13,44 @@
   output logic [7:0] read_data
 );
 
+  // each port clock runs in a cycle that selects the port and in the one after it, so that an access
+  // is always followed by an edge with the port deselected, which ends it, before the clock stops
+  logic rw_enable_q;
+  logic read_enable_q;
+  logic rw_clk;
+  logic read_clk;
+
+  always_ff @(posedge clk) begin
+    rw_enable_q <= rw_enable;
+  end
+
+  always_ff @(posedge clk) begin
+    read_enable_q <= read_enable;
+  end
+
+  clock_gate u_rw_clock_gate (
+    .clk(clk),
+    .enable(rw_enable || rw_enable_q),
+    .test_enable(scan_en),
+    .gated_clk(rw_clk)
+  );
+
+  clock_gate u_read_clock_gate (
+    .clk(clk),
+    .enable(read_enable || read_enable_q),
+    .test_enable(scan_en),
+    .gated_clk(read_clk)
+  );
+
   sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
-    .clk0(clk),
+    .clk0(rw_clk),
     .csb0(!rw_enable),
     .web0(!rw_write),
     .wmask0(1'b1),
     .addr0(rw_address),
     .din0(rw_wdata),
     .dout0(rw_rdata),
-    .clk1(clk),
+    .clk1(read_clk),
     .csb1(!read_enable),
     .addr1(read_address),
     .dout1(read_data)
diff -ru a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -1,5 +1,6 @@
 module sram_512x32 (
   input  logic clk,
+  input  logic scan_en,
 
   input  logic write_enable,
   input  logic [8:0] write_address,
@@ -10,18 +11,47 @@
   output logic [31:0] read_data
 );
 
+  // each port clock runs in a cycle that selects the port and in the one after it, so that an access
+  // is always followed by an edge with the port deselected, which ends it, before the clock stops
+  logic write_enable_q;
+  logic read_enable_q;
+  logic write_clk;
+  logic read_clk;
+
+  always_ff @(posedge clk) begin
+    write_enable_q <= write_enable;
+  end
+
+  always_ff @(posedge clk) begin
+    read_enable_q <= read_enable;
+  end
+
+  clock_gate u_write_clock_gate (
+    .clk(clk),
+    .enable(write_enable || write_enable_q),
+    .test_enable(scan_en),
+    .gated_clk(write_clk)
+  );
+
+  clock_gate u_read_clock_gate (
+    .clk(clk),
+    .enable(read_enable || read_enable_q),
+    .test_enable(scan_en),
+    .gated_clk(read_clk)
+  );
+
   logic [31:0] unused_port0_data;
 
   // port 0 only writes whole words, port 1 only reads
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0(clk),
+    .clk0(write_clk),
     .csb0(!write_enable),
     .web0(1'b0),
     .wmask0(4'hf),
     .addr0(write_address),
     .din0(write_data),
     .dout0(unused_port0_data),
-    .clk1(clk),
+    .clk1(read_clk),
     .csb1(!read_enable),
     .addr1(read_address),
     .dout1(read_data)
diff -ru a/rtl/stream_engine.sv b/rtl/stream_engine.sv
--- a/rtl/stream_engine.sv
+++ b/rtl/stream_engine.sv
@@ -18,6 +18,7 @@
 
   input  logic core_clk,
   input  logic core_rst,
+  input  logic scan_en,
 
   output logic imem_write_valid,
   output logic [1:0] imem_write_slot,
@@ -130,6 +131,7 @@
     .wr_rst(pointer_reset_q),
     .wr_push(in_push),
     .wr_data({s_axis_tlast, s_axis_tdata}),
+    .wr_test_enable(scan_en),
     .wr_level(in_level),
     .rd_clk(core_clk),
     .rd_rst(stream_reset),
@@ -224,6 +226,7 @@
     .wr_rst(stream_reset),
     .wr_push(out_push),
     .wr_data(out_entry),
+    .wr_test_enable(scan_en),
     .wr_level(out_level),
     .rd_clk(fab_clk),
     .rd_rst(pointer_reset_q),
