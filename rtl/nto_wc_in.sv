// Work completion input: generation check, LID release and RDMA READ results.
module nto_wc_in
  import nto_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             core_ready,
  input  logic [GEN_W-1:0] generation,

  // TRANSPORT
  input  logic             tp_wc_valid,
  output logic             tp_wc_ready,
  input  logic [CID_W-1:0] tp_wc_tag,
  input  logic             tp_wc_kind,        // 1 for a SEND
  input  logic             tp_wc_error,

  // LID POOL
  output logic             free_valid,
  output logic [LID_W-1:0] free_lid,

  // ADMISSION
  output logic             read_done_valid,
  input  logic             read_done_ready,
  output logic [LID_W-1:0] read_done_lid,
  output logic             read_done_error,

  // EVENTS
  output logic             ev_stale_wc,
  output logic             ev_wc_error
);

  // Frees never wait, and READ results wait in a queue of their own, so SEND completions
  // keep flowing while admission is busy.
  localparam int QUEUE_DEPTH = 4;

  // CAPTURE
  logic             taken_valid;
  logic [CID_W-1:0] taken_tag;
  logic             taken_kind;
  logic             taken_error;
  logic             taken_stale;
  logic             taken_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= tp_wc_valid & tp_wc_ready;
    end
  end

  always_ff @(posedge clk) begin
    taken_tag   <= tp_wc_tag;
    taken_kind  <= tp_wc_kind;
    taken_error <= tp_wc_error;
  end

  assign taken_stale = taken_tag[CID_W-1 -: GEN_W] != generation;
  assign taken_read  = taken_valid & ~taken_stale & ~taken_kind;

  // RELEASE
  assign free_valid = taken_valid & ~taken_stale & taken_kind;
  assign free_lid   = taken_tag[LID_W-1:0];

  // READ RESULT QUEUE
  logic [LID_W-1:0] queue_lid [QUEUE_DEPTH];
  logic             queue_error [QUEUE_DEPTH];
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_level;
  logic [2:0]       queue_level_next;
  logic             queue_pop;

  assign queue_pop = read_done_valid & read_done_ready;

  always_comb begin
    queue_level_next = queue_level;
    if (taken_read & ~queue_pop) begin
      queue_level_next = queue_level + 3'd1;
    end else if (queue_pop & ~taken_read) begin
      queue_level_next = queue_level - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_level <= '0;
    end else begin
      if (taken_read) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_level <= queue_level_next;
    end
  end

  always_ff @(posedge clk) begin
    if (taken_read) begin
      queue_lid[queue_write]   <= taken_tag[LID_W-1:0];
      queue_error[queue_write] <= taken_error;
    end
  end

  assign read_done_valid = queue_level != '0;
  assign read_done_lid   = queue_lid[queue_read];
  assign read_done_error = queue_error[queue_read];

  // READY
  // A completion taken next cycle enters the queue two cycles later, behind the one that
  // may be taken now, so ready needs two free places beyond those already in use.
  always_ff @(posedge clk) begin
    if (rst) begin
      tp_wc_ready <= 1'b0;
    end else begin
      tp_wc_ready <= core_ready & (queue_level_next + 3'(tp_wc_ready) < 3'(QUEUE_DEPTH));
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_stale_wc <= 1'b0;
      ev_wc_error <= 1'b0;
    end else begin
      ev_stale_wc <= taken_valid & taken_stale;
      ev_wc_error <= taken_valid & ~taken_stale & taken_error;
    end
  end

endmodule
