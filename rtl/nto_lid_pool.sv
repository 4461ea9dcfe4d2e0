// Free LID pool: a first-in first-out list in two register files, read through a four-entry prefetch.
module nto_lid_pool
  import nto_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  output logic              pool_fill_done,
  output logic [LID_W:0]    pool_level,       // free LIDs, 0 to 1024

  // HAND-OUT
  output logic              lid_valid,
  output logic [LID_W-1:0]  lid,
  input  logic              lid_pop,

  // RETURN
  input  logic              free_valid,
  input  logic [LID_W-1:0]  free_lid
);

  localparam int ROWS    = 128;
  localparam int ROW_W   = 7;
  localparam int LANES   = 4;
  localparam int PTR_W   = LID_W + 1;        // one lap bit above the entry index

  // Entry p lives in lane p[1:0] of word p[9:2], and even words sit in u_ram_even.
  logic [PTR_W-1:0] tail;
  logic [PTR_W-1:0] fetch_pointer;
  logic [PTR_W-1:0] tail_after_push;
  logic [PTR_W-1:0] stored;
  logic [PTR_W-1:0] stored_after_push;

  logic             filling;
  logic [ROW_W-1:0] fill_row;

  logic             push;
  logic [63:0]      push_mask;
  logic [63:0]      push_word;

  logic             fetch;
  logic [1:0]       fetch_lane;
  logic [2:0]       fetch_room;
  logic [2:0]       fetch_count;
  logic             forward;
  logic             fetch_clk;

  logic             arriving;
  logic             arriving_odd;
  logic [1:0]       arriving_lane;
  logic [2:0]       arriving_count;
  logic             forwarded;
  logic [1:0]       forward_lane;
  logic [LID_W-1:0] forward_lid;

  logic [63:0]      even_rdata;
  logic [63:0]      odd_rdata;
  logic [63:0]      fetched_word;
  logic [LID_W-1:0] fetched [LANES];

  logic [LID_W-1:0] prefetch [LANES];
  logic [LID_W-1:0] prefetch_next [LANES];
  logic [2:0]       prefetch_count;
  logic [2:0]       kept;
  logic [2:0]       prefetch_count_next;
  logic             prefetch_clk;

  logic             even_read;
  logic             odd_read;
  logic             even_write;
  logic             odd_write;
  logic [ROW_W-1:0] even_write_row;
  logic [ROW_W-1:0] odd_write_row;
  logic [63:0]      even_wmask;
  logic [63:0]      odd_wmask;
  logic [63:0]      even_wdata;
  logic [63:0]      odd_wdata;

  // FILL AFTER RESET
  // Row r of the even macro holds LIDs 8r to 8r+3, the odd macro 8r+4 to 8r+7.
  always_ff @(posedge clk) begin
    if (rst) begin
      filling  <= 1'b1;
      fill_row <= '0;
    end else if (filling) begin
      fill_row <= fill_row + 1'b1;
      if (fill_row == ROW_W'(ROWS - 1)) begin
        filling <= 1'b0;
      end
    end
  end

  assign pool_fill_done = ~filling;

  // PUSH
  assign push            = free_valid & ~filling;
  assign push_mask       = 64'hFFFF << (16 * tail[1:0]);
  assign push_word       = {LANES{{(16 - LID_W){1'b0}}, free_lid}};
  assign tail_after_push = tail + PTR_W'(push);

  // FETCH
  // Only lanes below the tail are taken, because the upper lanes of a word can still hold LIDs of
  // the previous lap. A push into the fetched word in the same cycle is forwarded, since the
  // register file returns the old word.
  assign stored            = tail - fetch_pointer;
  assign stored_after_push = tail_after_push - fetch_pointer;
  assign fetch_lane        = fetch_pointer[1:0];
  assign fetch_room        = 3'd4 - {1'b0, fetch_lane};
  assign fetch             = ~filling & ~arriving & (prefetch_count <= {1'b0, fetch_lane}) & (stored != '0);
  assign fetch_count       = (stored_after_push < PTR_W'(fetch_room)) ? stored_after_push[2:0] : fetch_room;
  assign forward           = push & (stored < PTR_W'(fetch_room));

  always_ff @(posedge clk) begin
    if (rst) begin
      tail          <= PTR_W'(NUM_LID);
      fetch_pointer <= '0;
      arriving      <= 1'b0;
    end else begin
      tail          <= tail_after_push;
      fetch_pointer <= fetch ? fetch_pointer + PTR_W'(fetch_count) : fetch_pointer;
      arriving      <= fetch;
    end
  end

  nto_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    arriving_odd   <= fetch_pointer[2];
    arriving_lane  <= fetch_lane;
    arriving_count <= fetch_count;
    forwarded      <= forward;
    forward_lane   <= tail[1:0];
    forward_lid    <= free_lid;
  end

  // REGISTER FILES
  assign even_read  = fetch & ~fetch_pointer[2];
  assign odd_read   = fetch & fetch_pointer[2];
  assign even_write = filling | (push & ~tail[2]);
  assign odd_write  = filling | (push & tail[2]);

  assign even_write_row = filling ? fill_row : tail[9:3];
  assign odd_write_row  = filling ? fill_row : tail[9:3];
  assign even_wmask     = filling ? '1 : push_mask;
  assign odd_wmask      = filling ? '1 : push_mask;

  always_comb begin
    even_wdata = push_word;
    odd_wdata  = push_word;
    if (filling) begin
      for (int j = 0; j < LANES; j++) begin
        even_wdata[16*j +: 16] = 16'({fill_row, 1'b0, 2'(j)});
        odd_wdata[16*j +: 16]  = 16'({fill_row, 1'b1, 2'(j)});
      end
    end
  end

  nto_sram_tp u_ram_even (
    .clk        (clk),
    .read       (even_read),
    .read_addr  (fetch_pointer[9:3]),
    .rdata      (even_rdata),
    .write      (even_write),
    .write_addr (even_write_row),
    .wmask      (even_wmask),
    .wdata      (even_wdata)
  );

  nto_sram_tp u_ram_odd (
    .clk        (clk),
    .read       (odd_read),
    .read_addr  (fetch_pointer[9:3]),
    .rdata      (odd_rdata),
    .write      (odd_write),
    .write_addr (odd_write_row),
    .wmask      (odd_wmask),
    .wdata      (odd_wdata)
  );

  // FETCHED LANES
  assign fetched_word = arriving_odd ? odd_rdata : even_rdata;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      fetched[j] = fetched_word[16*j +: LID_W];
      if (forwarded && forward_lane == 2'(j)) begin
        fetched[j] = forward_lid;
      end
    end
  end

  // PREFETCH
  assign kept                = prefetch_count - 3'(lid_pop);
  assign prefetch_count_next = kept + (arriving ? arriving_count : 3'd0);

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      prefetch_next[j] = prefetch[j];
      if (3'(j) < kept) begin
        if (lid_pop && j < LANES - 1) begin
          prefetch_next[j] = prefetch[j + 1];
        end
      end else if (arriving) begin
        prefetch_next[j] = fetched[2'(arriving_lane + 2'(3'(j) - kept))];
      end
    end
  end

  nto_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (lid_pop | arriving),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    for (int j = 0; j < LANES; j++) begin
      prefetch[j] <= prefetch_next[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_count <= '0;
    end else begin
      prefetch_count <= prefetch_count_next;
    end
  end

  assign lid_valid = prefetch_count != '0;
  assign lid       = prefetch[0];

  // LEVEL
  always_ff @(posedge clk) begin
    if (rst) begin
      pool_level <= (LID_W + 1)'(NUM_LID);
    end else begin
      pool_level <= pool_level + (LID_W + 1)'(push) - (LID_W + 1)'(lid_pop);
    end
  end

endmodule
