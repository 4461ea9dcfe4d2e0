`timescale 1ns/1ps

package nto_tb_pkg;

  // SIZES
  localparam int NUM_LID        = 1024;
  localparam int NUM_QP         = 256;
  localparam int MAX_LSQ        = 128;
  localparam int WRITE_SLOTS    = 56;      // capsule slots that commands with host data can take
  localparam int FILL_CYCLES    = 256;     // queue-pair clear after a core reset
  localparam int SLOT_BYTES     = 131072;
  localparam logic [31:0] ID_VALUE = 32'h4E54_4F01;

  // REGISTER ADDRESSES
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_GENERATION    = 12'h00C;
  localparam logic [11:0] REG_SLOT_BASE_LO  = 12'h010;
  localparam logic [11:0] REG_SLOT_BASE_HI  = 12'h014;
  localparam logic [11:0] REG_PRP_BASE_LO   = 12'h018;
  localparam logic [11:0] REG_PRP_BASE_HI   = 12'h01C;
  localparam logic [11:0] REG_QP_COMMAND    = 12'h020;
  localparam logic [11:0] REG_QP_DATA_LO    = 12'h024;
  localparam logic [11:0] REG_QP_DATA_HI    = 12'h028;
  localparam logic [11:0] REG_CAPSULES      = 12'h030;
  localparam logic [11:0] REG_SUBMISSIONS   = 12'h034;
  localparam logic [11:0] REG_COMPLETIONS   = 12'h038;
  localparam logic [11:0] REG_RESPONSES     = 12'h03C;
  localparam logic [11:0] REG_STALE_DROPS   = 12'h040;
  localparam logic [11:0] REG_REFUSALS      = 12'h044;
  localparam logic [11:0] REG_PRP_ERRORS    = 12'h048;
  localparam logic [11:0] REG_PROTOCOL_ERRS = 12'h04C;
  localparam logic [11:0] REG_WC_ERRORS     = 12'h050;
  localparam logic [11:0] REG_LSQ_CONFIG    = 12'h100;

  // QUEUE-PAIR COMMAND MASK BITS
  localparam logic [3:0] QP_MASK_HEAD   = 4'b0001;
  localparam logic [3:0] QP_MASK_SIZE   = 4'b0010;
  localparam logic [3:0] QP_MASK_SQID   = 4'b0100;
  localparam logic [3:0] QP_MASK_ENABLE = 4'b1000;

  // STATUS FIELDS
  localparam logic [14:0] ST_SUCCESS       = 15'h0000;
  localparam logic [14:0] ST_INVALID_FIELD = 15'h4002;
  localparam logic [14:0] ST_XFER_ERROR    = 15'h0004;
  localparam logic [14:0] ST_SGL_LENGTH    = 15'h400F;

  // WORK REQUEST OPCODES
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_SEND  = 2'd3;

  // BENCH RECORDS
  localparam logic [1:0] FRAME_NORMAL    = 2'd0;
  localparam logic [1:0] FRAME_LONE_LAST = 2'd1;   // beat 0 with last high
  localparam logic [1:0] FRAME_LONG      = 2'd2;   // beat 1 without last, then extra beats

  typedef struct packed {
    logic [511:0] sqe;
    logic [7:0]   qp;
    logic [11:0]  rbuf;
    logic [1:0]   framing;
    logic [3:0]   extra;                 // beats after a long capsule, the last with last high
    logic [7:0]   gap;                   // idle cycles before the first beat
  } capsule_t;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [7:0]   qp;
    logic [11:0]  rbuf;
  } beat_t;

  typedef struct packed {
    logic [63:0]  due;
    logic [15:0]  tag;
    logic         kind;
    logic         error;
  } completion_t;

  typedef struct packed {
    logic [63:0]  due;
    logic [127:0] data;
  } cqe_t;

  typedef struct packed {
    logic         valid;
    logic [31:0]  data;
  } ring_word_t;

  // PORTS AS SAMPLED AT A CLOCK EDGE
  typedef struct packed {
    logic         rst_n;
    logic         ring_rst_n;
    logic         tp_cap_valid;
    logic         tp_cap_ready;
    logic [255:0] tp_cap_data;
    logic         tp_cap_last;
    logic [7:0]   tp_cap_qp;
    logic [11:0]  tp_cap_rbuf;
    logic         tp_wr_valid;
    logic         tp_wr_ready;
    logic [255:0] tp_wr_data;
    logic         tp_wc_valid;
    logic         tp_wc_ready;
    logic [15:0]  tp_wc_tag;
    logic         tp_wc_kind;
    logic         tp_wc_error;
    logic         nq_sqe_valid;
    logic         nq_sqe_ready;
    logic [511:0] nq_sqe_data;
    logic [6:0]   nq_sqe_sq;
    logic         nq_cqe_valid;
    logic         nq_cqe_ready;
    logic [127:0] nq_cqe_data;
    logic         nq_prp_req_valid;
    logic         nq_prp_req_ready;
    logic [63:0]  nq_prp_req_addr;
    logic         nq_prp_rsp_valid;
    logic         nq_prp_rsp_ready;
    logic [255:0] nq_prp_rsp_data;
    logic         nq_prp_rsp_error;
  } core_port_t;

  typedef struct packed {
    logic         ring_rst_n;
    logic         ring_in_valid;
    logic [31:0]  ring_in_data;
    logic         ring_out_valid;
    logic [31:0]  ring_out_data;
  } ring_port_t;

  // BENCH-DRIVEN INPUTS
  typedef struct packed {
    logic         tp_cap_valid;
    logic [255:0] tp_cap_data;
    logic         tp_cap_last;
    logic [7:0]   tp_cap_qp;
    logic [11:0]  tp_cap_rbuf;
    logic         tp_wr_ready;
    logic         tp_wc_valid;
    logic [15:0]  tp_wc_tag;
    logic         tp_wc_kind;
    logic         tp_wc_error;
    logic         nq_sqe_ready;
    logic         nq_cqe_valid;
    logic [127:0] nq_cqe_data;
    logic         nq_prp_req_valid;
    logic [63:0]  nq_prp_req_addr;
    logic         nq_prp_rsp_ready;
    logic [11:0]  scan_in;
    logic         ring_in_valid;
    logic [31:0]  ring_in_data;
  } drive_t;

  // CAPSULE FIELDS
  function automatic logic [31:0] dword(input logic [511:0] sqe, input int k);
    return sqe[32*k +: 32];
  endfunction

  function automatic logic [7:0] opcode_of(input logic [511:0] sqe);
    return sqe[7:0];
  endfunction

  function automatic logic [15:0] remote_cid_of(input logic [511:0] sqe);
    return sqe[31:16];
  endfunction

  function automatic logic [63:0] sgl_address_of(input logic [511:0] sqe);
    return sqe[6*32 +: 64];
  endfunction

  function automatic logic [23:0] sgl_length_of(input logic [511:0] sqe);
    return sqe[8*32 +: 24];
  endfunction

  function automatic logic [31:0] sgl_key_of(input logic [511:0] sqe);
    return {sqe[9*32 +: 24], sqe[8*32+24 +: 8]};
  endfunction

  // Transfer length as a 64-bit count, so that (NLB + 1) << 15 cannot wrap.
  function automatic longint transfer_length_of(input logic [511:0] sqe, input int lba_shift);
    logic [7:0] opcode;
    longint blocks;
    opcode = opcode_of(sqe);
    blocks = longint'(sqe[12*32 +: 16]) + 1;
    if (opcode == 8'h01 || opcode == 8'h02 || opcode == 8'h05) begin
      return blocks << lba_shift;
    end
    return longint'(sgl_length_of(sqe));
  endfunction

  // STAGING ADDRESSES
  function automatic logic [63:0] prp1_of(input logic [63:0] slot_base, input int lid);
    return {slot_base[63:27], 10'(lid), 17'b0};
  endfunction

  function automatic logic [63:0] prp_list_of(input logic [63:0] list_base, input int lid);
    return {list_base[63:18], 10'(lid), 8'b0};
  endfunction

  function automatic logic [63:0] prp2_of(input logic [63:0] slot_base, input logic [63:0] list_base,
                                          input int lid, input longint length);
    if (length <= 4096) begin
      return 64'd0;
    end
    if (length <= 8192) begin
      return prp1_of(slot_base, lid) + 64'd4096;
    end
    return prp_list_of(list_base, lid);
  endfunction

  function automatic logic [511:0] entry_of(input logic [511:0] sqe, input logic [5:0] generation,
                                            input int lid, input logic [63:0] slot_base,
                                            input logic [63:0] list_base, input longint length);
    logic [511:0] entry;
    entry = sqe;
    entry[15:14] = 2'b00;
    entry[31:16] = {generation, 10'(lid)};
    entry[4*32 +: 64] = 64'd0;
    entry[6*32 +: 64] = prp1_of(slot_base, lid);
    entry[8*32 +: 64] = prp2_of(slot_base, list_base, lid, length);
    return entry;
  endfunction

  // PRP list data for a request address, error flag in bit 256
  function automatic logic [256:0] prp_response_of(input logic [63:0] address, input logic [63:0] slot_base,
                                                   input logic [63:0] list_base);
    logic [256:0] response;
    int lid;
    int first;
    response = '0;
    if (address[63:18] != list_base[63:18] || address[4:0] != 5'd0) begin
      response[256] = 1'b1;
      return response;
    end
    lid = int'(address[17:8]);
    first = 4 * int'(address[7:5]);
    for (int j = 0; j < 4; j++) begin
      if (first + j <= 30) begin
        response[64*j +: 64] = prp1_of(slot_base, lid) + 64'(first + j + 1) * 64'd4096;
      end
    end
    return response;
  endfunction

  // WORK REQUESTS
  function automatic logic [255:0] rdma_request(input logic [1:0] op, input logic [7:0] qp, input logic [15:0] tag,
                                                input logic [63:0] local_address, input logic [63:0] remote_address,
                                                input logic [31:0] key, input longint length);
    logic [255:0] request;
    request = '0;
    request[1:0] = op;
    request[15:8] = qp;
    request[31:16] = tag;
    request[95:32] = local_address;
    request[159:96] = remote_address;
    request[191:160] = key;
    request[215:192] = 24'(length);
    return request;
  endfunction

  // Head and SQID (bits 223:192) are left zero and checked apart.
  function automatic logic [255:0] send_request(input logic [7:0] qp, input logic [15:0] tag, input logic [11:0] rbuf,
                                                input logic [31:0] dword0, input logic [15:0] remote_cid,
                                                input logic [14:0] status);
    logic [255:0] request;
    request = '0;
    request[1:0] = OP_SEND;
    request[15:8] = qp;
    request[31:16] = tag;
    request[43:32] = rbuf;
    request[159:128] = dword0;
    request[239:224] = remote_cid;
    request[255:241] = status;
    return request;
  endfunction

  // QUEUE-PAIR WORD
  function automatic logic [63:0] qp_advance(input logic [63:0] word);
    logic [16:0] next;
    logic [16:0] size;
    next = 17'(word[15:0]) + 17'd1;
    size = (word[31:16] == 16'd0) ? 17'h10000 : 17'(word[31:16]);
    word[15:0] = (next == size) ? 16'd0 : next[15:0];
    return word;
  endfunction

  function automatic logic [63:0] qp_apply(input logic [63:0] word, input logic [3:0] mask,
                                           input logic [31:0] data_lo, input logic [31:0] data_hi);
    logic enabled;
    enabled = word[48];
    if (mask[0] && !enabled) word[15:0] = data_lo[15:0];
    if (mask[1] && !enabled) word[31:16] = data_lo[31:16];
    if (mask[2]) word[47:32] = data_hi[15:0];
    if (mask[3]) word[48] = data_hi[16];
    return word;
  endfunction

  // RING HEADER
  function automatic logic [31:0] ring_header(input logic [7:0] hops, input bit write, input bit response,
                                              input bit error, input logic [11:0] address, input logic [7:0] tag);
    return {tag, address, 1'b0, error, response, write, hops};
  endfunction

endpackage
