// Register file in the core clock: control, bases, queue-pair access, counters and local queues.
module nto_registers
  import nto_pkg::*;
#(
  parameter int NUM_LSQ = 64
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // ACCESS
  input  logic                 access_valid,
  input  logic [11:0]          access_addr,
  input  logic                 access_write,
  input  logic [31:0]          access_wdata,
  output logic                 access_done,
  output logic                 access_error,
  output logic [31:0]          access_rdata,

  // STATUS INPUTS
  input  logic                 core_ready,
  input  logic [GEN_W-1:0]     generation,
  input  logic [10:0]          pool_level,
  input  logic [NUM_LSQ*11-1:0] lsq_occupancy,

  // EVENTS
  input  logic                 ev_capsule,
  input  logic                 ev_submission,
  input  logic                 ev_completion,
  input  logic                 ev_response,
  input  logic                 ev_stale_cqe,
  input  logic                 ev_stale_wc,
  input  logic                 ev_refusal,
  input  logic                 ev_prp_error,
  input  logic                 ev_protocol_error,
  input  logic                 ev_wc_error,

  // CONFIGURATION
  output logic [3:0]           lba_shift,
  output logic [63:27]         slot_base,
  output logic [63:18]         prp_list_base,
  output logic [NUM_LSQ*11-1:0] lsq_depth,
  output logic [NUM_LSQ-1:0]   lsq_enable,

  // QUEUE-PAIR STATE
  output logic                 cfg_req_valid,
  input  logic                 cfg_req_ready,
  output logic [QP_W-1:0]      cfg_req_qp,
  output logic                 cfg_req_write,
  output logic [3:0]           cfg_req_mask,
  output logic [63:0]          cfg_req_word,
  input  logic                 cfg_rsp_valid,
  input  logic [63:0]          cfg_rsp_word
);

  localparam int LSQ_INDEX_W = $clog2(NUM_LSQ);
  localparam logic [31:0] ID_VALUE = 32'h4E54_4F01;

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID              = 10'h000;
  localparam logic [9:0] ADDR_CONTROL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS          = 10'h002;
  localparam logic [9:0] ADDR_GENERATION      = 10'h003;
  localparam logic [9:0] ADDR_SLOT_BASE_LO    = 10'h004;
  localparam logic [9:0] ADDR_SLOT_BASE_HI    = 10'h005;
  localparam logic [9:0] ADDR_PRP_BASE_LO     = 10'h006;
  localparam logic [9:0] ADDR_PRP_BASE_HI     = 10'h007;
  localparam logic [9:0] ADDR_QP_COMMAND      = 10'h008;
  localparam logic [9:0] ADDR_QP_DATA_LO      = 10'h009;
  localparam logic [9:0] ADDR_QP_DATA_HI      = 10'h00A;
  localparam logic [9:0] ADDR_COUNTER_FIRST   = 10'h00C;
  localparam logic [9:0] ADDR_LSQ_FIRST       = 10'h040;

  localparam int NUM_COUNTERS = 9;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    QP_REQUEST,
    QP_WAIT,
    DONE
  } state_t;

  state_t state;

  // DECODE
  logic [9:0]             word;
  logic                   aligned;
  logic                   lsq_hit;
  logic [LSQ_INDEX_W-1:0] lsq_index;
  logic [9:0]             lsq_offset;
  logic                   counter_hit;
  logic [9:0]             counter_offset;
  logic                   readable;
  logic                   writable;

  assign word           = access_addr[11:2];
  assign aligned        = (access_addr[1:0] == 2'd0);
  assign lsq_offset     = word - ADDR_LSQ_FIRST;
  assign lsq_hit        = aligned & (word >= ADDR_LSQ_FIRST) & (lsq_offset < 10'(NUM_LSQ));
  assign lsq_index      = lsq_offset[LSQ_INDEX_W-1:0];
  assign counter_offset = word - ADDR_COUNTER_FIRST;
  assign counter_hit    = aligned & (word >= ADDR_COUNTER_FIRST) & (counter_offset < 10'(NUM_COUNTERS));

  always_comb begin
    writable = 1'b0;
    if (aligned) begin
      case (word)
        ADDR_CONTROL, ADDR_SLOT_BASE_LO, ADDR_SLOT_BASE_HI, ADDR_PRP_BASE_LO, ADDR_PRP_BASE_HI,
        ADDR_QP_COMMAND, ADDR_QP_DATA_LO, ADDR_QP_DATA_HI: writable = 1'b1;
        default: writable = lsq_hit;
      endcase
    end
  end

  always_comb begin
    readable = writable | counter_hit;
    if (aligned) begin
      case (word)
        ADDR_ID, ADDR_STATUS, ADDR_GENERATION: readable = 1'b1;
        default: ;
      endcase
    end
  end

  // ACCESS SEQUENCE
  logic start;
  logic write_strobe;
  logic qp_start;

  assign start        = access_valid & core_ready & (state == IDLE);
  assign write_strobe = start & access_write & writable;
  assign qp_start     = write_strobe & (word == ADDR_QP_COMMAND);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (qp_start) begin
            state <= QP_REQUEST;
          end else if (start) begin
            state <= READ;
          end
        end
        READ: begin
          state <= DONE;
        end
        QP_REQUEST: begin
          if (cfg_req_ready) begin
            state <= QP_WAIT;
          end
        end
        QP_WAIT: begin
          if (cfg_rsp_valid) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign access_done  = (state == DONE);
  assign access_error = access_write ? ~writable : ~readable;

  // CONTROL AND BASES
  logic [4:0]  slot_base_lo;
  logic [31:0] slot_base_hi;
  logic [13:0] prp_base_lo;
  logic [31:0] prp_base_hi;

  always_ff @(posedge clk) begin
    if (rst) begin
      lba_shift    <= 4'd9;
      slot_base_lo <= '0;
    end else begin
      if (write_strobe && word == ADDR_CONTROL) begin
        lba_shift <= access_wdata[3:0];
      end
      if (write_strobe && word == ADDR_SLOT_BASE_LO) begin
        slot_base_lo <= access_wdata[31:27];
      end
    end
  end

  logic slot_hi_gated_clk;
  logic prp_lo_gated_clk;
  logic prp_hi_gated_clk;

  nto_clock_gate u_gate_slot_hi (
    .clk         (clk),
    .enable      (write_strobe & (word == ADDR_SLOT_BASE_HI)),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (slot_hi_gated_clk)
  );

  nto_clock_gate u_gate_prp_lo (
    .clk         (clk),
    .enable      (write_strobe & (word == ADDR_PRP_BASE_LO)),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (prp_lo_gated_clk)
  );

  nto_clock_gate u_gate_prp_hi (
    .clk         (clk),
    .enable      (write_strobe & (word == ADDR_PRP_BASE_HI)),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (prp_hi_gated_clk)
  );

  always_ff @(posedge slot_hi_gated_clk) begin
    if (rst) begin
      slot_base_hi <= '0;
    end else begin
      slot_base_hi <= access_wdata;
    end
  end

  always_ff @(posedge prp_lo_gated_clk) begin
    if (rst) begin
      prp_base_lo <= '0;
    end else begin
      prp_base_lo <= access_wdata[31:18];
    end
  end

  always_ff @(posedge prp_hi_gated_clk) begin
    if (rst) begin
      prp_base_hi <= '0;
    end else begin
      prp_base_hi <= access_wdata;
    end
  end

  assign slot_base     = {slot_base_hi, slot_base_lo};
  assign prp_list_base = {prp_base_hi, prp_base_lo};

  // QUEUE-PAIR COMMAND AND DATA
  // The command and data registers stay unchanged from the request to the response, so they
  // drive the queue-pair port directly.
  logic [12:0] qp_command;
  logic [31:0] qp_data_lo;
  logic [16:0] qp_data_hi;
  logic        command_gated_clk;
  logic        data_lo_gated_clk;
  logic        data_hi_gated_clk;
  logic        qp_response;

  assign qp_response = (state == QP_WAIT) & cfg_rsp_valid;

  nto_clock_gate u_gate_qp_command (
    .clk         (clk),
    .enable      (qp_start),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (command_gated_clk)
  );

  nto_clock_gate u_gate_qp_data_lo (
    .clk         (clk),
    .enable      (qp_response | (write_strobe & (word == ADDR_QP_DATA_LO))),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (data_lo_gated_clk)
  );

  nto_clock_gate u_gate_qp_data_hi (
    .clk         (clk),
    .enable      (qp_response | (write_strobe & (word == ADDR_QP_DATA_HI))),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (data_hi_gated_clk)
  );

  always_ff @(posedge command_gated_clk) begin
    if (rst) begin
      qp_command <= '0;
    end else begin
      qp_command <= access_wdata[12:0];
    end
  end

  always_ff @(posedge data_lo_gated_clk) begin
    if (rst) begin
      qp_data_lo <= '0;
    end else if (qp_response) begin
      qp_data_lo <= {cfg_rsp_word[QPS_SIZE_LSB+15:QPS_SIZE_LSB], cfg_rsp_word[QPS_HEAD_LSB+15:QPS_HEAD_LSB]};
    end else begin
      qp_data_lo <= access_wdata;
    end
  end

  always_ff @(posedge data_hi_gated_clk) begin
    if (rst) begin
      qp_data_hi <= '0;
    end else if (qp_response) begin
      qp_data_hi <= {cfg_rsp_word[QPS_ENABLE_BIT], cfg_rsp_word[QPS_SQID_LSB+15:QPS_SQID_LSB]};
    end else begin
      qp_data_hi <= access_wdata[16:0];
    end
  end

  always_comb begin
    cfg_req_word = '0;
    cfg_req_word[QPS_HEAD_LSB+15:QPS_HEAD_LSB] = qp_data_lo[15:0];
    cfg_req_word[QPS_SIZE_LSB+15:QPS_SIZE_LSB] = qp_data_lo[31:16];
    cfg_req_word[QPS_SQID_LSB+15:QPS_SQID_LSB] = qp_data_hi[15:0];
    cfg_req_word[QPS_ENABLE_BIT]               = qp_data_hi[16];
  end

  assign cfg_req_valid = (state == QP_REQUEST);
  assign cfg_req_qp    = qp_command[7:0];
  assign cfg_req_write = qp_command[8];
  assign cfg_req_mask  = qp_command[12:9];

  // LOCAL SUBMISSION QUEUES
  for (genvar i = 0; i < NUM_LSQ; i++) begin : g_lsq
    logic        gated_clk;
    logic [10:0] depth;
    logic        enable;

    nto_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_strobe & lsq_hit & (lsq_index == LSQ_INDEX_W'(i))),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        depth  <= '0;
        enable <= 1'b0;
      end else begin
        depth  <= access_wdata[10:0];
        enable <= access_wdata[15];
      end
    end

    assign lsq_depth[11*i +: 11] = depth;
    assign lsq_enable[i]         = enable;
  end

  // COUNTERS
  // Events are registered first, because their sources are spread over the die.
  logic [NUM_COUNTERS-1:0] event_seen;
  logic                    stale_second;
  logic [NUM_COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_seen   <= '0;
      stale_second <= 1'b0;
    end else begin
      event_seen[0] <= ev_capsule;
      event_seen[1] <= ev_submission;
      event_seen[2] <= ev_completion;
      event_seen[3] <= ev_response;
      event_seen[4] <= ev_stale_cqe | ev_stale_wc;
      event_seen[5] <= ev_refusal;
      event_seen[6] <= ev_prp_error;
      event_seen[7] <= ev_protocol_error;
      event_seen[8] <= ev_wc_error;
      stale_second  <= ev_stale_cqe & ev_stale_wc;
    end
  end

  for (genvar k = 0; k < NUM_COUNTERS; k++) begin : g_counter
    logic        gated_clk;
    logic [1:0]  step;
    logic [31:0] value;
    logic [3:1]  carry;

    assign step = (k == 4) ? {stale_second, ~stale_second} : 2'd1;

    // Each byte takes its carry from the registered bytes below it, so the four 8-bit increments
    // run side by side instead of as one 32-bit chain.
    for (genvar b = 1; b < 4; b++) begin : g_carry
      assign carry[b] = step[1] ? &value[8*b-1:1] : &value[8*b-1:0];
    end

    nto_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_seen[k]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        value <= '0;
      end else begin
        value[7:0]   <= value[7:0] + 8'(step);
        value[15:8]  <= value[15:8] + 8'(carry[1]);
        value[23:16] <= value[23:16] + 8'(carry[2]);
        value[31:24] <= value[31:24] + 8'(carry[3]);
      end
    end

    assign counter[k] = value;
  end

  // READ DATA
  // The wide selections are registered in the READ cycle and used in the next, which keeps the
  // 128-way queue multiplexer off the response path. A read returns the values of the READ cycle.
  logic [31:0] lsq_word;
  logic [31:0] counter_word;
  logic [31:0] lsq_word_read;
  logic [31:0] counter_word_read;
  logic        read_gated_clk;

  always_comb begin
    lsq_word = '0;
    for (int i = 0; i < NUM_LSQ; i++) begin
      if (lsq_index == LSQ_INDEX_W'(i)) begin
        lsq_word = {5'd0, lsq_occupancy[11*i +: 11], lsq_enable[i], 4'd0, lsq_depth[11*i +: 11]};
      end
    end
  end

  always_comb begin
    counter_word = '0;
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      if (counter_offset == 10'(k)) begin
        counter_word = counter[k];
      end
    end
  end

  nto_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (state == READ),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    lsq_word_read     <= lsq_word;
    counter_word_read <= counter_word;
  end

  always_comb begin
    access_rdata = '0;
    if (!access_write && readable) begin
      if (lsq_hit) begin
        access_rdata = lsq_word_read;
      end else if (counter_hit) begin
        access_rdata = counter_word_read;
      end else begin
        case (word)
          ADDR_ID:           access_rdata = ID_VALUE;
          ADDR_CONTROL:      access_rdata = {28'd0, lba_shift};
          ADDR_STATUS:       access_rdata = {5'd0, pool_level, 15'd0, core_ready};
          ADDR_GENERATION:   access_rdata = {26'd0, generation};
          ADDR_SLOT_BASE_LO: access_rdata = {slot_base_lo, 27'd0};
          ADDR_SLOT_BASE_HI: access_rdata = slot_base_hi;
          ADDR_PRP_BASE_LO:  access_rdata = {prp_base_lo, 18'd0};
          ADDR_PRP_BASE_HI:  access_rdata = prp_base_hi;
          ADDR_QP_COMMAND:   access_rdata = {19'd0, qp_command};
          ADDR_QP_DATA_LO:   access_rdata = qp_data_lo;
          ADDR_QP_DATA_HI:   access_rdata = {15'd0, qp_data_hi};
          default:           access_rdata = '0;
        endcase
      end
    end
  end

endmodule
