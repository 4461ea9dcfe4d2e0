// Capsule slots: the capsule buffer, its free-slot list and the table of writes waiting for data.
module nto_capsule_buf
  import nto_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // ALLOCATION
  output logic [SLOT_W-1:0]   free_slot,        // a free slot, taken by alloc_valid
  output logic                slot_free,        // one slot or more
  output logic                slot_free_two,    // two slots or more
  output logic                write_slot_free,  // a slot that a write may take
  input  logic                alloc_valid,
  input  logic                alloc_write,

  // STORE AND LOAD
  input  logic                store_valid,
  input  logic [SLOT_W-1:0]   store_slot,
  input  logic [LID_W-1:0]    store_lid,
  input  logic [255:0]        store_word,
  input  logic                load_valid,
  input  logic [SLOT_W-1:0]   load_slot,
  output logic [255:0]        load_word,        // valid in the cycle after load_valid only

  // SLOT TABLE SEARCH
  input  logic [LID_W-1:0]    search_lid,
  output logic                search_hit,
  output logic [SLOT_W-1:0]   search_slot,
  input  logic                search_clear,

  // RELEASES
  input  logic                release_valid,    // entry left the builder
  input  logic [SLOT_W-1:0]   release_slot,
  input  logic                release_write,
  input  logic                error_release,    // failed READ answered
  input  logic [SLOT_W-1:0]   error_release_slot
);

  localparam int WRITE_SLOTS = NUM_SLOT - READ_RESERVED_SLOTS;

  logic [NUM_SLOT-1:0] free_map;
  logic [NUM_SLOT-1:0] free_map_next;
  logic [NUM_SLOT-1:0] alloc_map;
  logic [NUM_SLOT-1:0] release_map;
  logic [NUM_SLOT-1:0] error_map;

  logic [SLOT_W:0] free_count;
  logic [SLOT_W:0] free_count_next;
  logic [SLOT_W:0] write_count;
  logic [SLOT_W:0] write_count_next;

  logic [NUM_SLOT-1:0] table_valid;
  logic [NUM_SLOT-1:0] match;

  logic                ram_enable;
  logic [SLOT_W-1:0]   ram_addr;

  // LOWEST SET BIT
  function automatic logic [NUM_SLOT-1:0] first_onehot(input logic [NUM_SLOT-1:0] bits);
    logic [NUM_SLOT-1:0] below;
    below = bits << 1;
    for (int span = 1; span < NUM_SLOT; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  function automatic logic [SLOT_W-1:0] encode(input logic [NUM_SLOT-1:0] onehot);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = 0; i < NUM_SLOT; i++) begin
      if (onehot[i]) begin
        index = index | SLOT_W'(i);
      end
    end
    return index;
  endfunction

  // FREE-SLOT LIST
  // The lowest free slot is searched in the registered map and registered in turn, a cycle behind
  // the map. That is safe because two allocations are at least three cycles apart: the next capsule
  // still has both beats to pass after a take.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_slot <= '0;
    end else begin
      free_slot <= encode(first_onehot(free_map));
    end
  end

  assign alloc_map   = alloc_valid ? (NUM_SLOT'(1) << free_slot) : '0;
  assign release_map = release_valid ? (NUM_SLOT'(1) << release_slot) : '0;
  assign error_map   = error_release ? (NUM_SLOT'(1) << error_release_slot) : '0;

  assign free_map_next = (free_map & ~alloc_map) | release_map | error_map;

  // SLOT COUNTS
  // Both release sources can land in one cycle, so the counts move by up to two.
  always_comb begin
    free_count_next  = free_count;
    write_count_next = write_count;
    if (alloc_valid) begin
      free_count_next = free_count_next - 1'b1;
    end
    if (release_valid) begin
      free_count_next = free_count_next + 1'b1;
    end
    if (error_release) begin
      free_count_next = free_count_next + 1'b1;
    end
    if (alloc_valid && alloc_write) begin
      write_count_next = write_count_next + 1'b1;
    end
    if (release_valid && release_write) begin
      write_count_next = write_count_next - 1'b1;
    end
    if (error_release) begin
      write_count_next = write_count_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map        <= '1;
      free_count      <= (SLOT_W + 1)'(NUM_SLOT);
      write_count     <= '0;
      slot_free       <= 1'b1;
      slot_free_two   <= 1'b1;
      write_slot_free <= 1'b1;
    end else begin
      free_map        <= free_map_next;
      free_count      <= free_count_next;
      write_count     <= write_count_next;
      slot_free       <= free_count_next != '0;
      slot_free_two   <= free_count_next > (SLOT_W + 1)'(1);
      write_slot_free <= (free_count_next != '0) & (write_count_next < (SLOT_W + 1)'(WRITE_SLOTS));
    end
  end

  // SLOT TABLE
  assign search_hit  = |match;
  assign search_slot = encode(match);

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= '0;
    end else begin
      for (int i = 0; i < NUM_SLOT; i++) begin
        if (store_valid && store_slot == SLOT_W'(i)) begin
          table_valid[i] <= 1'b1;
        end else if (search_clear && match[i]) begin
          table_valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < NUM_SLOT; i++) begin : g_entry
    logic             entry_clk;
    logic [LID_W-1:0] entry_lid;

    nto_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_valid & (store_slot == SLOT_W'(i))),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_lid <= store_lid;
    end

    assign match[i] = table_valid[i] & (entry_lid == search_lid);
  end

  // CAPSULE WORDS
  // Stores and loads never meet: admission holds a load back in the cycle of a store.
  assign ram_enable = store_valid | load_valid;
  assign ram_addr   = store_valid ? store_slot : load_slot;

  nto_sram_sp #(
    .DEPTH (NUM_SLOT),
    .WIDTH (256)
  ) u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (store_valid),
    .addr   (ram_addr),
    .wdata  (store_word),
    .rdata  (load_word)
  );

endmodule
