// Sizes and field positions shared by the Appledore-NTO units.
package nto_pkg;

  // IDENTIFIERS
  localparam int LID_W  = 10;              // local identifier
  localparam int GEN_W  = 6;               // reset generation in CID 15:10
  localparam int CID_W  = 16;
  localparam int QP_W   = 8;
  localparam int RBUF_W = 12;
  localparam int SLOT_W = 6;               // capsule buffer slot
  localparam int LSQ_W  = 7;               // nq_sqe_sq width for every NUM_LSQ

  localparam int NUM_LID   = 1 << LID_W;
  localparam int NUM_QP    = 1 << QP_W;
  localparam int NUM_SLOT  = 1 << SLOT_W;
  localparam int READ_RESERVED_SLOTS = 8;  // slots that writes waiting for data never take

  // STAGING MEMORY
  localparam int SLOT_SHIFT = 17;          // 128 KB staging slot per LID
  localparam int PAGE_SHIFT = 12;          // 4 KB pages
  localparam int PRP_LIST_SHIFT = 8;       // 256-byte PRP list per LID

  // KEYED SGL AND LENGTHS
  localparam int LEN_W = 24;

  // WORK REQUEST OPCODES (tp_wr_data 1:0)
  localparam logic [1:0] WR_RDMA_READ  = 2'd1;
  localparam logic [1:0] WR_RDMA_WRITE = 2'd2;
  localparam logic [1:0] WR_SEND       = 2'd3;

  // NVME STATUS FIELD (CQE dword 3 bits 31:17)
  localparam logic [14:0] STATUS_SUCCESS        = 15'h0000;
  localparam logic [14:0] STATUS_INVALID_FIELD  = 15'h4002;  // DNR, generic 02h
  localparam logic [14:0] STATUS_XFER_ERROR     = 15'h0004;  // generic 04h
  localparam logic [14:0] STATUS_SGL_LENGTH     = 15'h400F;  // DNR, generic 0Fh

  // QUEUE-PAIR STATE WORD
  localparam int QPS_HEAD_LSB   = 0;       // 15:0
  localparam int QPS_SIZE_LSB   = 16;      // 31:16
  localparam int QPS_SQID_LSB   = 32;      // 47:32
  localparam int QPS_ENABLE_BIT = 48;

  // CONTEXT WORD, one per LID
  localparam int CTX_W        = 192;
  localparam int CTX_CID_LSB  = 0;         // 15:0 remote CID
  localparam int CTX_QP_LSB   = 16;        // 23:16
  localparam int CTX_RBUF_LSB = 24;        // 35:24
  localparam int CTX_ADDR_LSB = 36;        // 99:36 SGL address for reads, dwords 3:2 otherwise
  localparam int CTX_KEY_LSB  = 100;       // 131:100
  localparam int CTX_LEN_LSB  = 132;       // 155:132 transfer length
  localparam int CTX_DIR_LSB  = 156;       // 157:156 opcode bits 1:0
  localparam int CTX_SLOT_LSB = 158;       // 163:158 capsule slot

  // FIXED LATENCIES BETWEEN UNITS
  localparam int QP_RSP_LATENCY  = 2;      // request accepted in cycle t, response registered in t+2
  localparam int CTX_RSP_LATENCY = 2;

endpackage
