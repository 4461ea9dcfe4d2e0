diff -ruN a/rtl/appledore_nto.sv b/rtl/appledore_nto.sv
--- a/rtl/appledore_nto.sv
+++ b/rtl/appledore_nto.sv
@@ -380,6 +380,7 @@
     .cap_rsp_valid      (cap_rsp_valid),
     .cap_rsp_head       (cap_rsp_word[QPS_HEAD_LSB +: 16]),
     .cap_rsp_sqid       (cap_rsp_word[QPS_SQID_LSB +: 16]),
+    .cap_rsp_enable     (cap_rsp_word[QPS_ENABLE_BIT]),
     .lid_valid          (lid_valid),
     .lid                (lid),
     .lid_pop            (lid_pop),
diff -ruN a/rtl/nto_admission.sv b/rtl/nto_admission.sv
--- a/rtl/nto_admission.sv
+++ b/rtl/nto_admission.sv
@@ -24,6 +24,7 @@
   input  logic               cap_rsp_valid,
   input  logic [15:0]        cap_rsp_head,
   input  logic [15:0]        cap_rsp_sqid,
+  input  logic               cap_rsp_enable,
 
   // LID POOL
   input  logic               lid_valid,
@@ -104,8 +105,12 @@
   logic [LEN_W-1:0] block_bytes;
   logic [LEN_W-1:0] transfer_length;
   logic             over_length;
+  logic [15:0]      slot_blocks;
+  logic             over_slot;
 
+  logic        refuse_disabled;
   logic        refuse_field;
+  logic        refuse_slot;
   logic        refuse_length;
   logic        refuse;
   logic [14:0] refuse_status;
@@ -115,10 +120,12 @@
   logic        qp_held;
   logic [15:0] held_head;
   logic [15:0] held_sqid;
+  logic        held_enable;
   logic        qp_clk;
   logic        qp_ready;
   logic [15:0] qp_head;
   logic [15:0] qp_sqid;
+  logic        qp_enable;
 
   logic [1:0]  credits;
   logic        credit_free;
@@ -180,20 +187,40 @@
   assign transfer_length = counted ? block_bytes : sgl_length;
   assign over_length     = counted & ({8'd0, block_count} >= (sgl_length >> lba_shift));
 
+  // SLOT LIMIT
+  // A counted transfer overruns the slot when NLB reaches the slot's block count, which needs no
+  // shifted length wider than the 24-bit field. At a shift of 0 or 1 no count can overrun.
+  assign slot_blocks = (lba_shift <= 4'd1) ? 16'hFFFF : 16'(17'h1_0000 >> (lba_shift - 4'd1));
+  assign over_slot   = counted ? ((lba_shift > 4'd1) & (block_count >= slot_blocks))
+                               : (sgl_length > LEN_W'(1 << SLOT_SHIFT));
+
   // VERDICT
   // Every refusal cause joins here, beside the queue-pair word and the transfer length.
-  assign refuse_field  = direction == 2'b11;
-  assign refuse_length = (direction != 2'b00) & over_length;
-  assign refuse        = refuse_field | refuse_length;
-  assign refuse_status = refuse_field ? STATUS_INVALID_FIELD : STATUS_SGL_LENGTH;
-  assign wait_data     = ~refuse & (direction == 2'b01);
-  assign submit        = ~refuse & ~direction[0];
+  assign refuse_disabled = ~qp_enable;
+  assign refuse_field    = direction == 2'b11;
+  assign refuse_slot     = (direction != 2'b00) & over_slot;
+  assign refuse_length   = (direction != 2'b00) & over_length;
+  assign refuse          = refuse_disabled | refuse_field | refuse_slot | refuse_length;
+
+  always_comb begin
+    if (refuse_disabled) begin
+      refuse_status = STATUS_SEQUENCE;
+    end else if (refuse_field || refuse_slot) begin
+      refuse_status = STATUS_INVALID_FIELD;
+    end else begin
+      refuse_status = STATUS_SGL_LENGTH;
+    end
+  end
+
+  assign wait_data = ~refuse & (direction == 2'b01);
+  assign submit    = ~refuse & ~direction[0];
 
   // QUEUE-PAIR WORD
   // The word arrives two cycles after beat 0 and waits here if the capsule cannot leave yet.
-  assign qp_ready = qp_held | cap_rsp_valid;
-  assign qp_head  = qp_held ? held_head : cap_rsp_head;
-  assign qp_sqid  = qp_held ? held_sqid : cap_rsp_sqid;
+  assign qp_ready  = qp_held | cap_rsp_valid;
+  assign qp_head   = qp_held ? held_head : cap_rsp_head;
+  assign qp_sqid   = qp_held ? held_sqid : cap_rsp_sqid;
+  assign qp_enable = qp_held ? held_enable : cap_rsp_enable;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -214,8 +241,9 @@
   );
 
   always_ff @(posedge qp_clk) begin
-    held_head <= cap_rsp_head;
-    held_sqid <= cap_rsp_sqid;
+    held_head   <= cap_rsp_head;
+    held_sqid   <= cap_rsp_sqid;
+    held_enable <= cap_rsp_enable;
   end
 
   // TAKE
diff -ruN a/rtl/nto_pkg.sv b/rtl/nto_pkg.sv
--- a/rtl/nto_pkg.sv
+++ b/rtl/nto_pkg.sv
@@ -33,6 +33,7 @@
   localparam logic [14:0] STATUS_INVALID_FIELD  = 15'h4002;  // DNR, generic 02h
   localparam logic [14:0] STATUS_XFER_ERROR     = 15'h0004;  // generic 04h
   localparam logic [14:0] STATUS_SGL_LENGTH     = 15'h400F;  // DNR, generic 0Fh
+  localparam logic [14:0] STATUS_SEQUENCE       = 15'h400C;  // DNR, generic 0Ch
 
   // QUEUE-PAIR STATE WORD
   localparam int QPS_HEAD_LSB   = 0;       // 15:0
