// Work-request FIFO in one 64x256 macro for admission beats and completion responses.
module nto_wr_fifo
  import nto_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [63:27]         slot_base,

  // ADMISSION
  input  logic                 adm_wr_valid,
  output logic                 adm_wr_ready,
  input  logic [255:0]         adm_wr_data,       // RDMA READ or refusal SEND beat

  // MATCHER
  output logic                 resp_room,
  input  logic                 resp_valid,        // always taken
  input  logic                 resp_write,
  input  logic [QP_W-1:0]      resp_qp,
  input  logic [CID_W-1:0]     resp_tag,
  input  logic [RBUF_W-1:0]    resp_rbuf,
  input  logic [31:0]          resp_dword0,
  input  logic [CID_W-1:0]     resp_cid,
  input  logic [15:0]          resp_head,
  input  logic [15:0]          resp_sqid,
  input  logic [14:0]          resp_status,
  input  logic [63:0]          resp_addr,
  input  logic [31:0]          resp_key,
  input  logic [LEN_W-1:0]     resp_length,

  // TRANSPORT
  output logic                 tp_wr_valid,
  input  logic                 tp_wr_ready,
  output logic [255:0]         tp_wr_data,

  // EVENTS
  output logic                 ev_response
);

  localparam int DEPTH = 64;
  localparam int STORE_W = 250;          // a word without bits 7:2, which are zero in every format

  // Admission leaves the last two words to the matcher. The matcher checks resp_room before each
  // context read and has at most two responses on their way, so each of them finds a word even
  // though resp_room is registered and one cycle old.
  localparam int ADMISSION_LIMIT = DEPTH - 2;

  // RESPONSE WORDS
  // A response with an RDMA WRITE is stored as one word under the WRITE opcode, holding the
  // WRITE fields in place and the SEND fields in the WRITE's local address and upper bits.
  // Its status is zero by definition, and the local address is rebuilt from the tag at the output.
  logic [255:0] send_word;
  logic [255:0] pair_word;
  logic [255:0] resp_word;

  assign send_word = {resp_status, 1'b0, resp_cid, resp_sqid, resp_head, 32'd0, resp_dword0,
                      84'd0, resp_rbuf, resp_tag, resp_qp, 6'd0, WR_SEND};
  assign pair_word = {8'd0, resp_sqid, resp_head, resp_length, resp_key, resp_addr,
                      4'd0, resp_cid, resp_rbuf, resp_dword0, resp_tag, resp_qp, 6'd0, WR_RDMA_WRITE};
  assign resp_word = resp_write ? pair_word : send_word;

  // STATE
  logic [5:0]         write_pointer;
  logic [5:0]         read_pointer;
  logic [6:0]         stored;            // words in the macro not yet read
  logic               read_pending;      // the macro delivers a word this cycle
  logic               head_valid;
  logic               head_phase;        // the WRITE of a pair has left
  logic [STORE_W-1:0] head_store;
  logic               next_valid;
  logic [STORE_W-1:0] next_store;

  // PORT CHOICE
  // The matcher's response cannot wait, so it owns the port in its cycle. A refill read comes next
  // and admission takes what is left. Refills use at most two cycles in three and responses one,
  // so admission waits only while the macro drains.
  logic [1:0]   queue_level;
  logic         bypass_open;
  logic         read_wanted;
  logic         resp_to_ram;
  logic         adm_take;
  logic         ram_read;
  logic         ram_write;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;
  logic         insert;
  logic [255:0] insert_word;

  assign queue_level = 2'(head_valid) + 2'(next_valid) + 2'(read_pending);
  assign bypass_open = (stored == '0) & ~read_pending & ~next_valid;
  assign read_wanted = (stored != '0) & (queue_level < 2'd2);

  assign adm_wr_ready = ~rst & ~resp_valid & ~read_wanted & (stored < 7'(ADMISSION_LIMIT));
  assign adm_take     = adm_wr_valid & adm_wr_ready;

  assign resp_to_ram = resp_valid & ~bypass_open;
  assign ram_read    = read_wanted & ~resp_to_ram;
  assign ram_write   = resp_to_ram | (adm_take & ~bypass_open);
  assign ram_addr    = ram_write ? write_pointer : read_pointer;
  assign ram_wdata   = resp_valid ? resp_word : adm_wr_data;

  assign insert      = read_pending | (bypass_open & (resp_valid | adm_take));
  assign insert_word = read_pending ? ram_rdata : ram_wdata;

  nto_sram_sp #(
    .DEPTH (DEPTH),
    .WIDTH (256)
  ) u_ram (
    .clk    (clk),
    .enable (ram_read | ram_write),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  ({ram_wdata[255:8], 6'd0, ram_wdata[1:0]}),
    .rdata  (ram_rdata)
  );

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
    end else begin
      if (ram_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (ram_read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (ram_write) begin
        stored <= stored + 7'd1;
      end else if (ram_read) begin
        stored <= stored - 7'd1;
      end
      read_pending <= ram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_room <= 1'b0;
    end else begin
      resp_room <= stored < 7'(ADMISSION_LIMIT);
    end
  end

  // OUTPUT QUEUE
  // Two words deep, so that a read issued with room for its word lands whatever the transport does.
  logic head_pair;
  logic beat_taken;
  logic head_done;
  logic head_load;
  logic next_load;
  logic head_clk;
  logic next_clk;

  assign head_pair  = head_store[1:0] == WR_RDMA_WRITE;
  assign beat_taken = head_valid & tp_wr_ready;
  assign head_done  = beat_taken & (~head_pair | head_phase);
  assign head_load  = (~head_valid | head_done) & (next_valid | insert);
  assign next_load  = insert & head_valid & (~head_done | next_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_phase <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_done) begin
        head_valid <= 1'b0;
      end
      if (head_load | head_done) begin
        head_phase <= 1'b0;
      end else if (beat_taken) begin
        head_phase <= 1'b1;
      end
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (head_done) begin
        next_valid <= 1'b0;
      end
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
    head_store <= next_valid ? next_store : {insert_word[255:8], insert_word[1:0]};
  end

  nto_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_store <= {insert_word[255:8], insert_word[1:0]};
  end

  // BEAT FORMATS
  logic [255:0] head_word;
  logic [255:0] write_beat;
  logic [255:0] send_beat;

  assign head_word  = {head_store[STORE_W-1:2], 6'd0, head_store[1:0]};
  assign write_beat = {40'd0, head_word[215:96], slot_base, head_word[25:16], 17'd0,
                       head_word[31:8], 6'd0, WR_RDMA_WRITE};
  assign send_beat  = {16'd0, head_word[91:76], head_word[247:232], head_word[231:216], 32'd0,
                       head_word[63:32], 84'd0, head_word[75:64], head_word[31:8], 6'd0, WR_SEND};

  assign tp_wr_valid = head_valid;
  assign tp_wr_data  = ~head_pair ? head_word : head_phase ? send_beat : write_beat;

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_response <= 1'b0;
    end else begin
      ev_response <= beat_taken & ((head_store[1:0] == WR_SEND) | (head_pair & head_phase));
    end
  end

endmodule
