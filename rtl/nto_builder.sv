// Submission entry builder at the east end of the north lane.
module nto_builder
  import nto_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // CONFIGURATION
  input  logic [GEN_W-1:0]   generation,
  input  logic [63:27]       slot_base,
  input  logic [63:18]       prp_list_base,

  // NORTH LANE
  input  logic               lane_context_valid,
  input  logic               lane_word_valid,
  input  logic [255:0]       lane_data,
  input  logic [LID_W-1:0]   lane_lid,
  input  logic [SLOT_W-1:0]  lane_slot,
  input  logic [LEN_W-1:0]   lane_length,
  input  logic               lane_resume,

  // CONTEXT READ FOR RESUMED WRITES
  output logic               context_read_valid,
  input  logic               context_read_ready,
  output logic [LID_W-1:0]   context_read_lid,
  input  logic               context_response_valid,
  input  logic [63:0]        context_response_address,   // dwords 3 and 2 of a write
  input  logic [LEN_W-1:0]   context_response_length,

  // QUEUE CHOICE
  input  logic               choice_valid,
  input  logic [LSQ_W-1:0]   choice,
  output logic               choice_take,

  // ENTRY FIFO
  output logic               sqe_valid,
  input  logic               sqe_ready,
  output logic [511:0]       sqe_data,
  output logic [LSQ_W-1:0]   sqe_sq,

  // SLOT RELEASE AND LANE CREDIT
  output logic               release_valid,
  output logic [SLOT_W-1:0]  release_slot,
  output logic               release_write
);

  typedef struct packed {
    logic [239:0]       word;         // dword 0 bits 15:0, NSID, dwords 10 to 15
    logic [63:0]        dwords23;
    logic [LID_W-1:0]   lid;
    logic [SLOT_W-1:0]  slot;
    logic               one_page;     // transfer length up to 4 KB
    logic               two_pages;    // up to 8 KB
    logic               resume;       // a write submitted after its READ
    logic               waiting;      // dwords 2 and 3 still to come from the context
  } record_t;

  logic [63:0] dwords23;
  logic        dwords23_clk;

  record_t     incoming;
  record_t     head;
  record_t     second;
  record_t     head_next;
  record_t     second_next;
  logic        head_valid;
  logic        second_valid;
  logic        head_load;
  logic        second_load;
  logic        head_clk;
  logic        second_clk;

  logic        entry_fire;
  logic        read_issued;

  logic             entry_ready;
  logic             committed;
  logic [LSQ_W-1:0] committed_sq;

  logic [63:0]      prp1;
  logic [63:0]      prp2;

  function automatic logic within_one_page(input logic [LEN_W-1:0] length);
    return (length[LEN_W-1:13] == '0) & (~length[12] | (length[11:0] == '0));
  endfunction

  function automatic logic within_two_pages(input logic [LEN_W-1:0] length);
    return (length[LEN_W-1:14] == '0) & (~length[13] | (length[12:0] == '0));
  endfunction

  // DWORDS 2 AND 3
  // They ride in the spare bits of the context transfer, one cycle ahead of the capsule word.
  nto_clock_gate u_dwords23_gate (
    .clk         (clk),
    .enable      (lane_context_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (dwords23_clk)
  );

  always_ff @(posedge dwords23_clk) begin
    dwords23 <= lane_data[255:192];
  end

  // INCOMING RECORD
  always_comb begin
    incoming.word      = lane_data[239:0];
    incoming.dwords23  = dwords23;
    incoming.lid       = lane_lid;
    incoming.slot      = lane_slot;
    incoming.one_page  = within_one_page(lane_length);
    incoming.two_pages = within_two_pages(lane_length);
    incoming.resume    = lane_resume;
    incoming.waiting   = lane_resume;
  end

  // RECORD QUEUE
  // Two records, matching the two lane credits that admission starts with.
  assign entry_fire     = sqe_valid & sqe_ready;

  always_comb begin
    head_next   = head;
    second_next = second;
    head_load   = 1'b0;
    second_load = 1'b0;
    if (entry_fire) begin
      head_next = second_valid ? second : incoming;
      head_load = second_valid | lane_word_valid;
      if (second_valid) begin
        second_next = incoming;
        second_load = lane_word_valid;
      end
    end else if (!head_valid) begin
      head_next = incoming;
      head_load = lane_word_valid;
    end else begin
      second_next = incoming;
      second_load = lane_word_valid;
    end
    if (context_response_valid) begin
      head_next.dwords23  = context_response_address;
      head_next.one_page  = within_one_page(context_response_length);
      head_next.two_pages = within_two_pages(context_response_length);
      head_next.waiting   = 1'b0;
      head_load           = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid   <= entry_fire ? (second_valid | lane_word_valid) : (head_valid | lane_word_valid);
      second_valid <= entry_fire ? (second_valid & lane_word_valid) : (second_valid | (head_valid & lane_word_valid));
    end
  end

  nto_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  nto_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second <= second_next;
  end

  // CONTEXT READ
  // A resumed write reads its context only at the head, so the response always fills the head.
  assign context_read_valid = head_valid & head.waiting & ~read_issued;
  assign context_read_lid   = head.lid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
    end else if (context_response_valid) begin
      read_issued <= 1'b0;
    end else if (context_read_valid && context_read_ready) begin
      read_issued <= 1'b1;
    end
  end

  // ENTRY
  assign prp1 = {slot_base, head.lid, 17'd0};

  always_comb begin
    if (head.one_page) begin
      prp2 = '0;
    end else if (head.two_pages) begin
      prp2 = {slot_base, head.lid, 17'h01000};
    end else begin
      prp2 = {prp_list_base, head.lid, 8'd0};
    end
  end

  // QUEUE COMMITMENT
  // The head entry takes the scheduler's choice in the first cycle that it is offered and keeps that
  // queue number until the handshake. The entry FIFO stores the number before its ready rises, and
  // the scheduler counts the queue at the take, so both always see the same queue.
  assign entry_ready = head_valid & ~head.waiting;
  assign choice_take = entry_ready & choice_valid & ~committed;
  assign sqe_valid   = entry_ready & (choice_valid | committed);
  assign sqe_sq      = committed ? committed_sq : choice;

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= 1'b0;
    end else if (entry_fire) begin
      committed <= 1'b0;
    end else if (choice_take) begin
      committed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (choice_take) begin
      committed_sq <= choice;
    end
  end

  assign sqe_data = {
    head.word[239:48],                                 // dwords 15 to 10
    prp2,                                              // dwords 9 and 8
    prp1,                                              // dwords 7 and 6
    64'd0,                                             // dwords 5 and 4
    head.dwords23,                                     // dwords 3 and 2
    head.word[47:16],                                  // dword 1
    generation, head.lid, 2'b00, head.word[13:0]       // dword 0
  };

  // RELEASE
  // The slot is freed only once the entry has left, never earlier, so no later capsule can
  // overwrite it while the entry still waits here.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= entry_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_fire) begin
      release_slot  <= head.slot;
      release_write <= head.resume;
    end
  end

endmodule
