diff -ruN a/rtl/appledore_nto.sv b/rtl/appledore_nto.sv
--- a/rtl/appledore_nto.sv
+++ b/rtl/appledore_nto.sv
@@ -64,6 +64,16 @@
   logic             ring_rst_synced;
   logic [GEN_W-1:0] generation;
 
+  // HANDSHAKE OUTPUTS BEFORE THE RESET GATES
+  logic             tp_cap_ready_q;
+  logic             tp_wr_valid_q;
+  logic             tp_wc_ready_q;
+  logic             nq_sqe_valid_q;
+  logic             nq_cqe_ready_q;
+  logic             nq_prp_req_ready_q;
+  logic             nq_prp_rsp_valid_q;
+  logic             ring_out_valid_q;
+
   // CONFIGURATION
   logic                  core_ready;
   logic [3:0]            lba_shift;
@@ -226,6 +236,19 @@
     .generation      (generation)
   );
 
+  // RESET GATES
+  // The flops behind these outputs clear only at the next clock edge, while each reset synchronizer
+  // asserts as soon as its pin falls. Gating with the synchronizer's output holds every handshake
+  // output low from that moment, also at power-up before the first edge.
+  assign tp_cap_ready     = tp_cap_ready_q & ~core_rst;
+  assign tp_wr_valid      = tp_wr_valid_q & ~core_rst;
+  assign tp_wc_ready      = tp_wc_ready_q & ~core_rst;
+  assign nq_sqe_valid     = nq_sqe_valid_q & ~core_rst;
+  assign nq_cqe_ready     = nq_cqe_ready_q & ~core_rst;
+  assign nq_prp_req_ready = nq_prp_req_ready_q & ~core_rst;
+  assign nq_prp_rsp_valid = nq_prp_rsp_valid_q & ~core_rst;
+  assign ring_out_valid   = ring_out_valid_q & ~ring_rst;
+
   // CORE READY
   // Every stream stays closed until the pool fill and the queue-pair clear have both ended.
   always_ff @(posedge clk) begin
@@ -249,7 +272,7 @@
     .ring_rst_synced   (ring_rst_synced),
     .ring_in_valid     (ring_in_valid),
     .ring_in_data      (ring_in_data),
-    .ring_out_valid    (ring_out_valid),
+    .ring_out_valid    (ring_out_valid_q),
     .ring_out_data     (ring_out_data),
     .core_ready        (core_ready),
     .generation        (generation),
@@ -312,7 +335,7 @@
     .scan_en           (scan_en),
     .core_ready        (core_ready),
     .tp_cap_valid      (tp_cap_valid),
-    .tp_cap_ready      (tp_cap_ready),
+    .tp_cap_ready      (tp_cap_ready_q),
     .tp_cap_data       (tp_cap_data),
     .tp_cap_last       (tp_cap_last),
     .tp_cap_qp         (tp_cap_qp),
@@ -510,7 +533,7 @@
     .sqe_ready     (sqe_ready),
     .sqe_data      (sqe_data),
     .sqe_sq        (sqe_sq),
-    .nq_sqe_valid  (nq_sqe_valid),
+    .nq_sqe_valid  (nq_sqe_valid_q),
     .nq_sqe_ready  (nq_sqe_ready),
     .nq_sqe_data   (nq_sqe_data),
     .nq_sqe_sq     (nq_sqe_sq),
@@ -524,9 +547,9 @@
     .slot_base        (slot_base),
     .prp_list_base    (prp_list_base),
     .nq_prp_req_valid (nq_prp_req_valid),
-    .nq_prp_req_ready (nq_prp_req_ready),
+    .nq_prp_req_ready (nq_prp_req_ready_q),
     .nq_prp_req_addr  (nq_prp_req_addr),
-    .nq_prp_rsp_valid (nq_prp_rsp_valid),
+    .nq_prp_rsp_valid (nq_prp_rsp_valid_q),
     .nq_prp_rsp_ready (nq_prp_rsp_ready),
     .nq_prp_rsp_data  (nq_prp_rsp_data),
     .nq_prp_rsp_error (nq_prp_rsp_error),
@@ -539,7 +562,7 @@
     .scan_en      (scan_en),
     .core_ready   (core_ready),
     .nq_cqe_valid (nq_cqe_valid),
-    .nq_cqe_ready (nq_cqe_ready),
+    .nq_cqe_ready (nq_cqe_ready_q),
     .nq_cqe_data  (nq_cqe_data),
     .cqe_valid    (cqe_valid),
     .cqe_ready    (cqe_ready),
@@ -611,7 +634,7 @@
     .resp_addr    (resp_addr),
     .resp_key     (resp_key),
     .resp_length  (resp_length),
-    .tp_wr_valid  (tp_wr_valid),
+    .tp_wr_valid  (tp_wr_valid_q),
     .tp_wr_ready  (tp_wr_ready),
     .tp_wr_data   (tp_wr_data),
     .ev_response  (ev_response)
@@ -623,7 +646,7 @@
     .core_ready      (core_ready),
     .generation      (generation),
     .tp_wc_valid     (tp_wc_valid),
-    .tp_wc_ready     (tp_wc_ready),
+    .tp_wc_ready     (tp_wc_ready_q),
     .tp_wc_tag       (tp_wc_tag),
     .tp_wc_kind      (tp_wc_kind),
     .tp_wc_error     (tp_wc_error),
diff -ruN a/rtl/nto_admission.sv b/rtl/nto_admission.sv
--- a/rtl/nto_admission.sv
+++ b/rtl/nto_admission.sv
@@ -77,7 +77,7 @@
   output logic               ev_refusal
 );
 
-  localparam logic [1:0] LANE_CREDITS = 2'd2;    // builder records
+  localparam logic [1:0] LANE_CREDITS = 2'd3;    // builder records
 
   typedef enum logic [2:0] {
     RESUME_IDLE   = 3'd0,
@@ -129,6 +129,7 @@
 
   logic [1:0]  credits;
   logic        credit_free;
+  logic        resume_credit;
   logic        credit_use;
   logic        request_free;
   logic        lane_busy;
@@ -248,7 +249,10 @@
 
   // TAKE
   // A submission needs a builder record, a READ or a refusal needs the work-request register.
-  assign credit_free  = credits != 2'd0;
+  // A resumed write leaves the last credit to capsule intake, so that resumed writes alone never hold
+  // every builder record.
+  assign credit_free   = credits != 2'd0;
+  assign resume_credit = credits[1];
   assign request_free = ~adm_wr_valid;
   assign lane_busy    = resume_read | (resume_state == RESUME_LOAD);
   assign capsule_take = capsule_valid & qp_ready & lid_valid & ~lane_busy & (submit ? credit_free : request_free);
@@ -411,7 +415,7 @@
   assign xfer_error_fire    = xfer_error_valid & xfer_error_ready;
   assign error_release      = xfer_error_fire;
   assign error_release_slot = done_slot;
-  assign resume_read        = (resume_state == RESUME_READ) & credit_free & ~store_due;
+  assign resume_read        = (resume_state == RESUME_READ) & resume_credit & ~store_due;
   assign load_valid         = resume_read;
   assign load_slot          = done_slot;
 
diff -ruN a/rtl/nto_builder.sv b/rtl/nto_builder.sv
--- a/rtl/nto_builder.sv
+++ b/rtl/nto_builder.sv
@@ -59,20 +59,27 @@
   logic [63:0] dwords23;
   logic        dwords23_clk;
 
-  record_t     incoming;
-  record_t     head;
-  record_t     second;
-  record_t     head_next;
-  record_t     second_next;
-  logic        head_valid;
-  logic        second_valid;
-  logic        head_load;
-  logic        second_load;
-  logic        head_clk;
-  logic        second_clk;
+  localparam int RECORDS = 3;
+  localparam int WAITING = 2;                // the records that can hold a resumed write
 
-  logic        entry_fire;
-  logic        read_issued;
+  record_t            incoming;
+  record_t            head;
+  logic               head_valid;
+  record_t [RECORDS-1:0] records;
+  record_t [RECORDS-1:0] records_next;
+  logic [RECORDS-1:0] filled;
+  logic [RECORDS-1:0] filled_next;
+  logic [WAITING-1:0] asked;                 // context read issued, response still to come
+  logic [WAITING-1:0] asked_next;
+  logic [RECORDS-1:0] record_load;
+  logic [RECORDS-1:0] record_clk;
+  logic [RECORDS-1:0] arrival;               // where the incoming record is written
+  logic [WAITING-1:0] read_select;
+  logic [WAITING-1:0] response_target;
+  logic [WAITING-1:0] response_place;
+
+  logic               entry_fire;
+  logic               read_accept;
 
   logic             entry_ready;
   logic             committed;
@@ -116,84 +123,111 @@
   end
 
   // RECORD QUEUE
-  // Two records, matching the two lane credits that admission starts with.
-  assign entry_fire     = sqe_valid & sqe_ready;
+  // Three records, matching the three lane credits that admission starts with. Records leave from
+  // index 0 and the rest move down, so a lower index always holds an older record.
+  assign entry_fire = sqe_valid & sqe_ready;
+  assign head       = records[0];
+  assign head_valid = filled[0];
 
   always_comb begin
-    head_next   = head;
-    second_next = second;
-    head_load   = 1'b0;
-    second_load = 1'b0;
-    if (entry_fire) begin
-      head_next = second_valid ? second : incoming;
-      head_load = second_valid | lane_word_valid;
-      if (second_valid) begin
-        second_next = incoming;
-        second_load = lane_word_valid;
-      end
-    end else if (!head_valid) begin
-      head_next = incoming;
-      head_load = lane_word_valid;
-    end else begin
-      second_next = incoming;
-      second_load = lane_word_valid;
-    end
-    if (context_response_valid) begin
-      head_next.dwords23  = context_response_address;
-      head_next.one_page  = within_one_page(context_response_length);
-      head_next.two_pages = within_two_pages(context_response_length);
-      head_next.waiting   = 1'b0;
-      head_load           = 1'b1;
+    for (int i = 0; i < RECORDS; i++) begin
+      if (entry_fire) begin
+        arrival[i] = lane_word_valid & filled[i] & ((i == RECORDS - 1) || !filled[i + 1]);
+      end else begin
+        arrival[i] = lane_word_valid & ~filled[i] & ((i == 0) || filled[i - 1]);
+      end
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      head_valid   <= 1'b0;
-      second_valid <= 1'b0;
-    end else begin
-      head_valid   <= entry_fire ? (second_valid | lane_word_valid) : (head_valid | lane_word_valid);
-      second_valid <= entry_fire ? (second_valid & lane_word_valid) : (second_valid | (head_valid & lane_word_valid));
+  // CONTEXT READ
+  // A resumed write reads its context as soon as it holds a record, oldest first, so that a run of
+  // resumed writes does not wait for one read after another. Responses return in the order of the
+  // reads, so each belongs to the oldest record with a read outstanding. Admission hands a resumed
+  // write a credit only while two are free, so at most one record is older than it, and only the
+  // two oldest records ever wait for a read.
+  always_comb begin
+    read_select     = '0;
+    response_target = '0;
+    for (int i = WAITING - 1; i >= 0; i--) begin
+      if (filled[i] && records[i].waiting && !asked[i]) begin
+        read_select = WAITING'(1) << i;
+      end
+      if (asked[i]) begin
+        response_target = WAITING'(1) << i;
+      end
     end
   end
 
-  nto_clock_gate u_head_gate (
-    .clk         (clk),
-    .enable      (head_load),
-    .reset       (rst),
-    .test_enable (scan_en),
-    .gated_clk   (head_clk)
-  );
+  assign context_read_valid = read_select != '0;
+  assign read_accept        = context_read_valid & context_read_ready;
 
-  always_ff @(posedge head_clk) begin
-    head <= head_next;
-  end
+  assign context_read_lid = read_select[1] ? records[1].lid : records[0].lid;
 
-  nto_clock_gate u_second_gate (
-    .clk         (clk),
-    .enable      (second_load),
-    .reset       (rst),
-    .test_enable (scan_en),
-    .gated_clk   (second_clk)
-  );
+  // The head is never waiting when it leaves, so a response then belongs to a record that moves down.
+  assign response_place = context_response_valid ? (entry_fire ? response_target >> 1 : response_target) : '0;
 
-  always_ff @(posedge second_clk) begin
-    second <= second_next;
+  always_comb begin
+    for (int i = 0; i < RECORDS; i++) begin
+      records_next[i] = records[i];
+      record_load[i]  = arrival[i];
+      if (entry_fire && i < RECORDS - 1 && filled[i + 1]) begin
+        records_next[i] = records[i + 1];
+        record_load[i]  = 1'b1;
+      end
+      if (arrival[i]) begin
+        records_next[i] = incoming;
+      end
+    end
+    for (int i = 0; i < WAITING; i++) begin
+      if (response_place[i]) begin
+        records_next[i].dwords23  = context_response_address;
+        records_next[i].one_page  = within_one_page(context_response_length);
+        records_next[i].two_pages = within_two_pages(context_response_length);
+        records_next[i].waiting   = 1'b0;
+        record_load[i]            = 1'b1;
+      end
+    end
   end
 
-  // CONTEXT READ
-  // A resumed write reads its context only at the head, so the response always fills the head.
-  assign context_read_valid = head_valid & head.waiting & ~read_issued;
-  assign context_read_lid   = head.lid;
+  always_comb begin
+    asked_next = asked | (read_accept ? read_select : '0);
+    if (context_response_valid) begin
+      asked_next = asked_next & ~response_target;
+    end
+    filled_next = filled;
+    if (entry_fire) begin
+      asked_next  = asked_next >> 1;
+      filled_next = filled >> 1;
+    end
+    filled_next = filled_next | arrival;
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      read_issued <= 1'b0;
-    end else if (context_response_valid) begin
-      read_issued <= 1'b0;
-    end else if (context_read_valid && context_read_ready) begin
-      read_issued <= 1'b1;
+      filled <= '0;
+      asked  <= '0;
+    end else begin
+      filled <= filled_next;
+      asked  <= asked_next;
+    end
+  end
+
+  for (genvar i = 0; i < RECORDS; i++) begin : g_record
+    nto_clock_gate u_record_gate (
+      .clk         (clk),
+      .enable      (record_load[i]),
+      .reset       (rst),
+      .test_enable (scan_en),
+      .gated_clk   (record_clk[i])
+    );
+
+    record_t held;
+
+    always_ff @(posedge record_clk[i]) begin
+      held <= records_next[i];
     end
+
+    assign records[i] = held;
   end
 
   // ENTRY
diff -ruN a/rtl/nto_config.sv b/rtl/nto_config.sv
--- a/rtl/nto_config.sv
+++ b/rtl/nto_config.sv
@@ -64,6 +64,7 @@
   logic [11:0] request_addr;
   logic        request_write;
   logic [31:0] request_wdata;
+  logic        request_epoch;
   logic        acknowledge_toggle;
   logic        core_busy;
   logic        core_error;
@@ -101,6 +102,7 @@
     .request_addr       (request_addr),
     .request_write      (request_write),
     .request_wdata      (request_wdata),
+    .request_epoch      (request_epoch),
     .acknowledge_toggle (acknowledge_toggle),
     .core_busy          (core_busy),
     .core_error         (core_error),
@@ -125,6 +127,8 @@
     .request_addr       (request_addr),
     .request_write      (request_write),
     .request_wdata      (request_wdata),
+    .request_epoch      (request_epoch),
+    .core_epoch         (generation[0]),
     .acknowledge_toggle (acknowledge_toggle),
     .busy               (core_busy),
     .response_error     (core_error),
diff -ruN a/rtl/nto_core_bridge.sv b/rtl/nto_core_bridge.sv
--- a/rtl/nto_core_bridge.sv
+++ b/rtl/nto_core_bridge.sv
@@ -10,6 +10,8 @@
   input  logic [11:0] request_addr,        // ring_clk domain, held
   input  logic        request_write,       // ring_clk domain, held
   input  logic [31:0] request_wdata,       // ring_clk domain, held
+  input  logic        request_epoch,       // ring_clk domain, held
+  input  logic        core_epoch,          // generation bit 0
   output logic        acknowledge_toggle,
   output logic        busy,
   output logic        response_error,      // held from the acknowledge to the next capture
@@ -45,7 +47,8 @@
 
   // CAPTURE AND FINISH
   // A request found pending in the first cycle after a core reset may have started before it,
-  // so it is answered with an error and not performed.
+  // so it is answered with an error and not performed. So is one that the ring side handed over
+  // with the epoch from before a core reset, because the ring side answers it with an error too.
   logic after_reset;
   logic stale;
   logic capture;
@@ -69,7 +72,7 @@
       end
     end else if (capture) begin
       busy  <= 1'b1;
-      stale <= after_reset;
+      stale <= after_reset | (request_epoch != core_epoch);
     end else if (finish) begin
       busy               <= 1'b0;
       acknowledge_toggle <= request_seen;
diff -ruN a/rtl/nto_reset_ctrl.sv b/rtl/nto_reset_ctrl.sv
--- a/rtl/nto_reset_ctrl.sv
+++ b/rtl/nto_reset_ctrl.sv
@@ -43,8 +43,9 @@
   );
 
   // GENERATION
-  // The generation advances in the first cycle of a core reset and clears while the ring reset
-  // is also seen. It has no reset of its own, so a power-on needs both pins low to define it.
+  // The generation advances in the first cycle of every core reset, also one that the ring reset
+  // overlaps, and nothing returns it to a fixed value, so a completion from before any reset stays
+  // stale for the next 63 core resets. It has no reset and powers up at an arbitrary value.
   logic core_rst_previous;
 
   always_ff @(posedge clk) begin
@@ -52,9 +53,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (core_rst && ring_rst_synced) begin
-      generation <= '0;
-    end else if (core_rst && !core_rst_previous) begin
+    if (core_rst && !core_rst_previous) begin
       generation <= generation + 1'b1;
     end
   end
diff -ruN a/rtl/nto_ring_bridge.sv b/rtl/nto_ring_bridge.sv
--- a/rtl/nto_ring_bridge.sv
+++ b/rtl/nto_ring_bridge.sv
@@ -18,6 +18,7 @@
   output logic [11:0] request_addr,        // held from the toggle until the core captures it
   output logic        request_write,
   output logic [31:0] request_wdata,
+  output logic        request_epoch,       // the epoch that the ring side saw at the hand-off
   input  logic        acknowledge_toggle,  // clk domain
   input  logic        core_busy,           // clk domain
   input  logic        core_error,          // clk domain, held from the acknowledge on
@@ -94,6 +95,7 @@
     request_addr  <= access_addr;
     request_write <= access_write;
     request_wdata <= access_wdata;
+    request_epoch <= epoch_synced;
   end
 
   // RESPONSE
diff -ruN a/rtl/nto_ring_node.sv b/rtl/nto_ring_node.sv
--- a/rtl/nto_ring_node.sv
+++ b/rtl/nto_ring_node.sv
@@ -60,11 +60,13 @@
   logic pass_data;
   logic start_response;
 
+  // The response header leaves in the cycle that the response arrives, unless a word arriving in that
+  // cycle must be passed on, and then in the first cycle without one.
   assign take_header    = request_here & (state == IDLE);
   assign take_data      = data_word & (state == TAKE_DATA);
   assign pass_header    = header_word & ~request_here & (state != SEND_DATA);
   assign pass_data      = data_word & data_pass;
-  assign start_response = (state == SEND_HEADER) & ~ring_in_valid;
+  assign start_response = ((state == SEND_HEADER) | ((state == ACCESS) & response_valid)) & ~ring_in_valid;
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
@@ -104,11 +106,15 @@
     access_write <= ring_in_data[WRITE_BIT];
   end
 
+  logic [31:0] held_wdata;
+
   always_ff @(posedge data_gated_clk) begin
-    access_wdata <= ring_in_data;
+    held_wdata <= ring_in_data;
   end
 
-  assign access_valid = (state == ACCESS);
+  // The access is offered in the cycle that its data word arrives, straight from the ring.
+  assign access_valid = take_data | (state == ACCESS);
+  assign access_wdata = take_data ? ring_in_data : held_wdata;
 
   // STATE
   always_ff @(posedge ring_clk) begin
@@ -123,14 +129,20 @@
           end
         end
         TAKE_DATA: begin
-          if (take_data) begin
+          if (take_data && response_valid) begin
+            state      <= SEND_HEADER;
+            error_flag <= response_error;
+          end else if (take_data) begin
             state <= ACCESS;
           end else begin
             state <= IDLE;
           end
         end
         ACCESS: begin
-          if (response_valid) begin
+          if (start_response) begin
+            state      <= SEND_DATA;
+            error_flag <= response_error;
+          end else if (response_valid) begin
             state      <= SEND_HEADER;
             error_flag <= response_error;
           end
@@ -159,7 +171,7 @@
     response_header                    = '0;
     response_header[31:TAG_LSB]        = request_tag;
     response_header[ADDR_MSB:ADDR_LSB] = access_addr;
-    response_header[ERROR_BIT]         = error_flag;
+    response_header[ERROR_BIT]         = (state == ACCESS) ? response_error : error_flag;
     response_header[RESPONSE_BIT]      = 1'b1;
     response_header[WRITE_BIT]         = access_write;
   end
