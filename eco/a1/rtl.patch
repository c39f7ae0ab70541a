diff -ru a/rtl/data_memory.sv b/rtl/data_memory.sv
--- a/rtl/data_memory.sv
+++ b/rtl/data_memory.sv
@@ -8,6 +8,7 @@
   input  logic [9:0] ls_word,
   input  logic [31:0] ls_wdata,
   output logic [31:0] ls_rdata,
+  output logic ls_squash,
 
   input  logic in_valid,
   input  logic [9:0] in_word,
@@ -19,24 +20,35 @@
   output logic [31:0] rd_data
 );
 
-  // port 0 arbitration, the load/store slot always wins
+  // port 0 arbitration, the inbound write wins after losing three cycles running
+  logic [1:0] lost_q;
+  logic ls_grant;
   logic [3:0] lane_enable;
   logic [3:0] lane_write;
   logic port0_write;
   logic [9:0] port0_word;
   logic [31:0] port0_wdata;
 
-  assign in_accept = in_valid && !ls_request && !rst;
-  assign port0_write = ls_request ? ls_write : 1'b1;
-  assign port0_word = ls_request ? ls_word : in_word;
-  assign port0_wdata = ls_request ? ls_wdata : in_wdata;
+  assign ls_squash = ls_request && in_valid && lost_q == 2'd3;
+  assign ls_grant = ls_request && !ls_squash;
+  assign in_accept = in_valid && !ls_grant && !rst;
+  assign port0_write = ls_grant ? ls_write : 1'b1;
+  assign port0_word = ls_grant ? ls_word : in_word;
+  assign port0_wdata = ls_grant ? ls_wdata : in_wdata;
+
+  always_ff @(posedge clk) begin
+    if (rst || !in_valid || !ls_grant)
+      lost_q <= '0;
+    else
+      lost_q <= lost_q + 2'd1;
+  end
 
   // a store selects only its own lanes, a load reads all four
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
       if (rst)
         lane_enable[lane] = 1'b0;
-      else if (ls_request)
+      else if (ls_grant)
         lane_enable[lane] = !ls_write || ls_lane_enable[lane];
       else
         lane_enable[lane] = in_valid;
diff -ru a/rtl/maizuru_dsp.sv b/rtl/maizuru_dsp.sv
--- a/rtl/maizuru_dsp.sv
+++ b/rtl/maizuru_dsp.sv
@@ -80,6 +80,7 @@
   logic msg_ready;
   logic ex1_cancel;
   logic msg_push;
+  logic ls_squash;
   logic wb_valid;
   logic [TW-1:0] wb_thread;
 
@@ -108,6 +109,7 @@
     .target_pc(target_pc),
     .message_store(message_store),
     .msg_ready(msg_ready),
+    .ls_squash(ls_squash),
     .ex1_cancel(ex1_cancel),
     .msg_push(msg_push),
     .wb_valid(wb_valid),
@@ -303,6 +305,7 @@
     .ls_word(ex1_word),
     .ls_wdata(ex1_wdata),
     .ls_rdata(wb_rdata),
+    .ls_squash(ls_squash),
     .in_valid(dmem_in_valid),
     .in_word(dmem_in_word),
     .in_wdata(dmem_in_wdata),
@@ -352,7 +355,8 @@
     .msg_push(msg_push),
     .msg_thread(ex1_thread),
     .msg_offset(ex1_message_offset),
-    .msg_data(ex1_ls_data)
+    .msg_data(ex1_ls_data),
+    .replay_set(ls_squash)
   );
 
   // write-back pipeline
diff -ru a/rtl/stream_engine.sv b/rtl/stream_engine.sv
--- a/rtl/stream_engine.sv
+++ b/rtl/stream_engine.sv
@@ -46,7 +46,8 @@
   input  logic msg_push,
   input  logic [$clog2(THREADS)-1:0] msg_thread,
   input  logic [11:0] msg_offset,
-  input  logic [31:0] msg_data
+  input  logic [31:0] msg_data,
+  input  logic replay_set
 );
 
   localparam int DEPTH = 8;
@@ -206,7 +207,8 @@
     .msg_push(msg_push),
     .msg_thread(msg_thread),
     .msg_offset(msg_offset),
-    .msg_data(msg_data)
+    .msg_data(msg_data),
+    .replay_set(replay_set)
   );
 
   logic out_available;
diff -ru a/rtl/stream_packer.sv b/rtl/stream_packer.sv
--- a/rtl/stream_packer.sv
+++ b/rtl/stream_packer.sv
@@ -29,12 +29,13 @@
   input  logic msg_push,
   input  logic [$clog2(THREADS)-1:0] msg_thread,
   input  logic [11:0] msg_offset,
-  input  logic [31:0] msg_data
+  input  logic [31:0] msg_data,
+  input  logic replay_set
 );
 
   localparam int TW = $clog2(THREADS);
   localparam int LW = $clog2(DEPTH) + 1;
-  localparam logic [3:0] REVISION = 4'd0;
+  localparam logic [3:0] REVISION = 4'd1;
 
   logic hold;
   logic room;
@@ -118,6 +119,20 @@
     message_beat[31:0] = msg_data;
   end
 
+  // replay flags of the ex1 thread (msg_thread), cleared by the status reply that carries them
+  logic [THREADS-1:0] replay_q;
+
+  always_ff @(posedge clk) begin
+    for (int thread = 0; thread < THREADS; thread++) begin
+      if (core_rst)
+        replay_q[thread] <= 1'b0;
+      else if (replay_set && msg_thread == TW'(thread))
+        replay_q[thread] <= 1'b1;
+      else if (first_push && status_q)
+        replay_q[thread] <= 1'b0;
+    end
+  end
+
   // status is sampled in the cycle it enters the fifo
   always_comb begin
     status_beat = '0;
@@ -127,6 +142,7 @@
     for (int thread = 0; thread < THREADS; thread++) begin
       status_beat[thread] = thread_enable[thread];
       status_beat[8 + thread] = thread_event[thread];
+      status_beat[16 + thread] = replay_q[thread];
       status_beat[40 + 2*thread +: 2] = thread_cause[thread];
     end
   end
diff -ru a/rtl/thread_sequencer.sv b/rtl/thread_sequencer.sv
--- a/rtl/thread_sequencer.sv
+++ b/rtl/thread_sequencer.sv
@@ -29,6 +29,7 @@
   input  logic [PC_WIDTH-1:0] target_pc,
   input  logic message_store,
   input  logic msg_ready,
+  input  logic ls_squash,
   output logic ex1_cancel,
   output logic msg_push,
 
@@ -141,7 +142,7 @@
 
   assign ctrl_hit = ctrl_valid && ctrl_thread == ex1_thread;
   assign ex1_cancel = ex1_redirect || ctrl_hit;
-  assign squash = ex1_valid && (ex1_cancel || (message_store && !msg_ready));
+  assign squash = ex1_valid && (ex1_cancel || (message_store && !msg_ready) || ls_squash);
   assign ex1_commit = ex1_valid && !squash;
   assign stopping = ex1_commit && ex1_stop;
   assign advancing = ex1_commit && !ex1_stop;
