diff -ruN a/rtl/data_memory.sv b/rtl/data_memory.sv
--- a/rtl/data_memory.sv
+++ b/rtl/data_memory.sv
@@ -18,7 +18,8 @@
 
   input  logic rd_valid,
   input  logic [9:0] rd_word,
-  output logic [31:0] rd_data
+  output logic [31:0] rd_data,
+  output logic rd_wait
 );
 
   // port 0 arbitration, the inbound write wins after losing three cycles running
@@ -30,7 +31,11 @@
   logic [9:0] port0_word;
   logic [31:0] port0_wdata;
 
-  assign ls_squash = ls_request && in_valid && lost_q == 2'd3;
+  // The outbound read's bound below also squashes a partial store, and that packet is replayed in its
+  // thread's next slot like one that loses port 0 to the inbound write.
+  logic read_squash;
+
+  assign ls_squash = (ls_request && in_valid && lost_q == 2'd3) || read_squash;
   assign ls_grant = ls_request && !ls_squash;
   assign in_accept = in_valid && !ls_grant && !rst;
   assign port0_write = ls_grant ? ls_write : 1'b1;
@@ -44,7 +49,7 @@
       lost_q <= lost_q + 2'd1;
   end
 
-  // a store selects only its own lanes, a load reads all four
+  // a store writes only its own lanes, a load reads the whole word
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
       if (rst)
@@ -57,13 +62,43 @@
     end
   end
 
+  // A bank reads a whole word whatever the mask, so a read that meets a partial write of its word at
+  // the same edge would return undefined bytes that forwarding cannot replace. Such a read is not issued,
+  // and the packer offers it again at the next edge. Full-word writes are forwarded.
+  localparam int BANK_BIT = 9;
+
+  logic port0_select;
+  logic port0_partial;
+  logic read_issue;
+
+  assign port0_select = |lane_enable;
+  assign port0_partial = port0_write && lane_enable != 4'hf;
+  assign rd_wait = rd_valid && port0_select && port0_partial && port0_word == rd_word;
+  assign read_issue = rd_valid && !rd_wait;
+
+  // A read that has waited two cycles running takes precedence over a partial store to its word, which is
+  // squashed, so that stores in every slot cannot hold the reply and the commands behind it for ever.
+  localparam logic [1:0] READ_WAIT_LIMIT = 2'd2;
+
+  logic [1:0] read_waits_q;
+
+  assign read_squash = rd_valid && read_waits_q == READ_WAIT_LIMIT && ls_request && ls_write
+                       && ls_lane_enable != 4'hf && ls_word == rd_word;
+
+  always_ff @(posedge clk) begin
+    if (rst || !rd_wait)
+      read_waits_q <= '0;
+    else
+      read_waits_q <= read_waits_q + 2'd1;
+  end
+
   // a read of a word that port 0 writes at the same edge takes the written lanes from here
   logic [3:0] forward_q;
   logic [31:0] forward_data_q;
 
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < 4; lane++)
-      forward_q[lane] <= rd_valid && lane_write[lane] && port0_word == rd_word;
+      forward_q[lane] <= read_issue && lane_write[lane] && port0_word == rd_word;
   end
 
   always_ff @(posedge clk) begin
@@ -71,70 +106,53 @@
       forward_data_q <= port0_wdata;
   end
 
-  // byte lanes
-  logic [3:0][7:0] rw_rdata;
-  logic [3:0][7:0] read_data;
+  // banks
+  logic [1:0][31:0] rw_rdata;
+  logic [1:0][31:0] read_data;
+  logic port0_bank_q;
+  logic read_bank_q;
 
-  sram_1024x8 u_lane0 (
+  sram_512x32_bank u_bank0 (
     .clk(clk),
     .scan_en(scan_en),
-    .rw_enable(lane_enable[0]),
+    .rw_enable(port0_select && !port0_word[BANK_BIT]),
     .rw_write(port0_write),
-    .rw_address(port0_word),
-    .rw_wdata(port0_wdata[7:0]),
+    .rw_mask(lane_enable),
+    .rw_address(port0_word[8:0]),
+    .rw_wdata(port0_wdata),
     .rw_rdata(rw_rdata[0]),
-    .read_enable(rd_valid),
-    .read_address(rd_word),
+    .read_enable(read_issue && !rd_word[BANK_BIT]),
+    .read_address(rd_word[8:0]),
     .read_data(read_data[0])
   );
 
-  sram_1024x8 u_lane1 (
+  sram_512x32_bank u_bank1 (
     .clk(clk),
     .scan_en(scan_en),
-    .rw_enable(lane_enable[1]),
+    .rw_enable(port0_select && port0_word[BANK_BIT]),
     .rw_write(port0_write),
-    .rw_address(port0_word),
-    .rw_wdata(port0_wdata[15:8]),
+    .rw_mask(lane_enable),
+    .rw_address(port0_word[8:0]),
+    .rw_wdata(port0_wdata),
     .rw_rdata(rw_rdata[1]),
-    .read_enable(rd_valid),
-    .read_address(rd_word),
+    .read_enable(read_issue && rd_word[BANK_BIT]),
+    .read_address(rd_word[8:0]),
     .read_data(read_data[1])
   );
 
-  sram_1024x8 u_lane2 (
-    .clk(clk),
-    .scan_en(scan_en),
-    .rw_enable(lane_enable[2]),
-    .rw_write(port0_write),
-    .rw_address(port0_word),
-    .rw_wdata(port0_wdata[23:16]),
-    .rw_rdata(rw_rdata[2]),
-    .read_enable(rd_valid),
-    .read_address(rd_word),
-    .read_data(read_data[2])
-  );
-
-  sram_1024x8 u_lane3 (
-    .clk(clk),
-    .scan_en(scan_en),
-    .rw_enable(lane_enable[3]),
-    .rw_write(port0_write),
-    .rw_address(port0_word),
-    .rw_wdata(port0_wdata[31:24]),
-    .rw_rdata(rw_rdata[3]),
-    .read_enable(rd_valid),
-    .read_address(rd_word),
-    .read_data(read_data[3])
-  );
+  // capture registers, behind each port's bank multiplexer
+  always_ff @(posedge clk) begin
+    port0_bank_q <= port0_word[BANK_BIT];
+    read_bank_q <= rd_word[BANK_BIT];
+  end
 
-  // capture registers right behind the macros
   always_ff @(posedge clk) begin
-    ls_rdata <= rw_rdata;
+    ls_rdata <= rw_rdata[port0_bank_q];
   end
 
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < 4; lane++)
-      rd_data[8*lane +: 8] <= forward_q[lane] ? forward_data_q[8*lane +: 8] : read_data[lane];
+      rd_data[8*lane +: 8] <= forward_q[lane] ? forward_data_q[8*lane +: 8] : read_data[read_bank_q][8*lane +: 8];
   end
 
 endmodule
diff -ruN a/rtl/maizuru_dsp.sv b/rtl/maizuru_dsp.sv
--- a/rtl/maizuru_dsp.sv
+++ b/rtl/maizuru_dsp.sv
@@ -296,6 +296,7 @@
   logic dmem_rd_valid;
   logic [DMEM_WORD_WIDTH-1:0] dmem_rd_word;
   logic [31:0] dmem_rd_data;
+  logic dmem_rd_wait;
 
   data_memory u_dmem (
     .clk(core_clk),
@@ -314,7 +315,8 @@
     .in_accept(dmem_in_accept),
     .rd_valid(dmem_rd_valid),
     .rd_word(dmem_rd_word),
-    .rd_data(dmem_rd_data)
+    .rd_data(dmem_rd_data),
+    .rd_wait(dmem_rd_wait)
   );
 
   // stream engine
@@ -347,6 +349,7 @@
     .dmem_rd_valid(dmem_rd_valid),
     .dmem_rd_word(dmem_rd_word),
     .dmem_rd_data(dmem_rd_data),
+    .dmem_rd_wait(dmem_rd_wait),
     .ctrl_valid(ctrl_valid),
     .ctrl_thread(ctrl_thread),
     .ctrl_pc(ctrl_pc),
diff -ruN a/rtl/sram_1024x8.sv b/rtl/sram_1024x8.sv
--- a/rtl/sram_1024x8.sv
+++ b/rtl/sram_1024x8.sv
@@ -1,59 +0,0 @@
-module sram_1024x8 (
-  input  logic clk,
-  input  logic scan_en,
-
-  input  logic rw_enable,
-  input  logic rw_write,
-  input  logic [9:0] rw_address,
-  input  logic [7:0] rw_wdata,
-  output logic [7:0] rw_rdata,
-
-  input  logic read_enable,
-  input  logic [9:0] read_address,
-  output logic [7:0] read_data
-);
-
-  // each port clock runs in a cycle that selects the port and in the one after it, so that an access
-  // is always followed by an edge with the port deselected, which ends it, before the clock stops
-  logic rw_enable_q;
-  logic read_enable_q;
-  logic rw_clk;
-  logic read_clk;
-
-  always_ff @(posedge clk) begin
-    rw_enable_q <= rw_enable;
-  end
-
-  always_ff @(posedge clk) begin
-    read_enable_q <= read_enable;
-  end
-
-  clock_gate u_rw_clock_gate (
-    .clk(clk),
-    .enable(rw_enable || rw_enable_q),
-    .test_enable(scan_en),
-    .gated_clk(rw_clk)
-  );
-
-  clock_gate u_read_clock_gate (
-    .clk(clk),
-    .enable(read_enable || read_enable_q),
-    .test_enable(scan_en),
-    .gated_clk(read_clk)
-  );
-
-  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
-    .clk0(rw_clk),
-    .csb0(!rw_enable),
-    .web0(!rw_write),
-    .wmask0(1'b1),
-    .addr0(rw_address),
-    .din0(rw_wdata),
-    .dout0(rw_rdata),
-    .clk1(read_clk),
-    .csb1(!read_enable),
-    .addr1(read_address),
-    .dout1(read_data)
-  );
-
-endmodule
diff -ruN a/rtl/sram_512x32_bank.sv b/rtl/sram_512x32_bank.sv
--- a/rtl/sram_512x32_bank.sv
+++ b/rtl/sram_512x32_bank.sv
@@ -0,0 +1,60 @@
+module sram_512x32_bank (
+  input  logic clk,
+  input  logic scan_en,
+
+  input  logic rw_enable,
+  input  logic rw_write,
+  input  logic [3:0] rw_mask,
+  input  logic [8:0] rw_address,
+  input  logic [31:0] rw_wdata,
+  output logic [31:0] rw_rdata,
+
+  input  logic read_enable,
+  input  logic [8:0] read_address,
+  output logic [31:0] read_data
+);
+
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
+  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
+    .clk0(rw_clk),
+    .csb0(!rw_enable),
+    .web0(!rw_write),
+    .wmask0(rw_mask),
+    .addr0(rw_address),
+    .din0(rw_wdata),
+    .dout0(rw_rdata),
+    .clk1(read_clk),
+    .csb1(!read_enable),
+    .addr1(read_address),
+    .dout1(read_data)
+  );
+
+endmodule
diff -ruN a/rtl/stream_engine.sv b/rtl/stream_engine.sv
--- a/rtl/stream_engine.sv
+++ b/rtl/stream_engine.sv
@@ -33,6 +33,7 @@
   output logic dmem_rd_valid,
   output logic [9:0] dmem_rd_word,
   input  logic [31:0] dmem_rd_data,
+  input  logic dmem_rd_wait,
 
   output logic ctrl_valid,
   output logic [$clog2(THREADS)-1:0] ctrl_thread,
@@ -202,6 +203,7 @@
     .dmem_rd_valid(dmem_rd_valid),
     .dmem_rd_word(dmem_rd_word),
     .dmem_rd_data(dmem_rd_data),
+    .dmem_rd_wait(dmem_rd_wait),
     .thread_enable(thread_enable),
     .thread_event(thread_event),
     .thread_cause(thread_cause),
diff -ruN a/rtl/stream_packer.sv b/rtl/stream_packer.sv
--- a/rtl/stream_packer.sv
+++ b/rtl/stream_packer.sv
@@ -20,6 +20,7 @@
   output logic dmem_rd_valid,
   output logic [9:0] dmem_rd_word,
   input  logic [31:0] dmem_rd_data,
+  input  logic dmem_rd_wait,
 
   input  logic [THREADS-1:0] thread_enable,
   input  logic [THREADS-1:0] thread_event,
@@ -62,6 +63,7 @@
   logic beat_start;
   logic issue_high;
   logic issue_last;
+  logic read_issued;
 
   // a beat starts only when the fifo has room for it behind every beat in flight, so returning
   // data never waits
@@ -71,6 +73,7 @@
   assign issue_high = issue_high_q && !hold;
   assign dmem_rd_valid = beat_start || issue_high;
   assign dmem_rd_word = issue_word_q;
+  assign read_issued = dmem_rd_valid && !dmem_rd_wait;
 
   // read data returns two cycles after the request
   logic [1:0] tag_valid_q;
@@ -82,7 +85,7 @@
     if (hold) begin
       tag_valid_q <= '0;
     end else begin
-      tag_valid_q <= {tag_valid_q[0], dmem_rd_valid};
+      tag_valid_q <= {tag_valid_q[0], read_issued};
     end
     tag_high_q <= {tag_high_q[0], issue_high};
     tag_last_q <= {tag_last_q[0], issue_last};
@@ -214,7 +217,7 @@
     if (reply_start) begin
       issue_word_q <= reply_word;
       issue_remaining_q <= reply_count;
-    end else if (dmem_rd_valid) begin
+    end else if (read_issued) begin
       issue_word_q <= issue_word_q + 10'd1;
       issue_remaining_q <= issue_remaining_q - 11'd1;
     end
@@ -224,14 +227,14 @@
     if (hold)
       issue_high_q <= 1'b0;
     else
-      issue_high_q <= beat_start && !issue_last;
+      issue_high_q <= (beat_start && !issue_last && !dmem_rd_wait) || (issue_high && dmem_rd_wait);
   end
 
   always_ff @(posedge clk) begin
     if (hold)
       inflight_q <= '0;
     else
-      inflight_q <= inflight_q + 2'(beat_start) - 2'(data_push);
+      inflight_q <= inflight_q + 2'(beat_start && !dmem_rd_wait) - 2'(data_push);
   end
 
   // message admission for the next cycle, from registers only
