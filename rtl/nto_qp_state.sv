// Queue-pair state: one read-update-write pipeline over two duplicate 256x64 macros.
module nto_qp_state
  import nto_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  output logic              qp_fill_done,

  // CAPSULE PORT
  input  logic              cap_req_valid,
  output logic              cap_req_ready,
  input  logic [QP_W-1:0]   cap_req_qp,
  output logic              cap_rsp_valid,
  output logic [63:0]       cap_rsp_word,      // word after the head advance

  // COMPLETION PORT
  input  logic              cpl_req_valid,
  output logic              cpl_req_ready,
  input  logic [QP_W-1:0]   cpl_req_qp,
  output logic              cpl_rsp_valid,
  output logic [63:0]       cpl_rsp_word,

  // CONFIGURATION PORT
  input  logic              cfg_req_valid,
  output logic              cfg_req_ready,
  input  logic [QP_W-1:0]   cfg_req_qp,
  input  logic              cfg_req_write,     // held until the response
  input  logic [3:0]        cfg_req_mask,      // head in bit 0 up to enable in bit 3, held
  input  logic [63:0]       cfg_req_word,      // held until the response
  output logic              cfg_rsp_valid,
  output logic [63:0]       cfg_rsp_word
);

  localparam int HEAD_MSB = QPS_HEAD_LSB + 15;
  localparam int SIZE_MSB = QPS_SIZE_LSB + 15;
  localparam int SQID_MSB = QPS_SQID_LSB + 15;

  // RESET CLEAR
  logic [QP_W-1:0] fill_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_index   <= '0;
      qp_fill_done <= 1'b0;
    end else if (!qp_fill_done) begin
      fill_index <= fill_index + 1'b1;
      if (fill_index == '1) begin
        qp_fill_done <= 1'b1;
      end
    end
  end

  // ARBITRATION
  // A write-back takes both copies for its cycle. A configuration request that lost copy A to a
  // capsule gets the next free cycle, so that back-to-back capsules cannot starve it.
  logic writeback_valid;
  logic writeback_next;
  logic ports_open;                        // fill done and no write-back in this cycle
  logic config_turn;
  logic cap_accept;
  logic cpl_accept;
  logic cfg_accept;

  // The readiness has its own flop, because it selects the macro address late in the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= (qp_fill_done | (fill_index == '1)) & ~writeback_next;
    end
  end

  assign cap_req_ready = ports_open & ~config_turn;
  assign cpl_req_ready = ports_open;
  assign cfg_req_ready = ports_open & (config_turn | ~cap_req_valid);

  assign cap_accept = cap_req_valid & cap_req_ready;
  assign cpl_accept = cpl_req_valid & cpl_req_ready;
  assign cfg_accept = cfg_req_valid & cfg_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_turn <= 1'b0;
    end else if (cfg_accept) begin
      config_turn <= 1'b0;
    end else if (cfg_req_valid && cap_accept) begin
      config_turn <= 1'b1;
    end
  end

  // MACROS
  // The capsule address comes from another unit and is chosen last.
  logic [QP_W-1:0] writeback_qp;
  logic [63:0]     writeback_word;
  logic            ram_a_enable;
  logic            ram_b_enable;
  logic            ram_write;
  logic [QP_W-1:0] own_addr;
  logic [QP_W-1:0] ram_a_addr;
  logic [QP_W-1:0] ram_b_addr;
  logic [63:0]     ram_wdata;
  logic [63:0]     ram_a_rdata;
  logic [63:0]     ram_b_rdata;

  assign ram_write    = ~qp_fill_done | writeback_valid;
  assign ram_wdata    = qp_fill_done ? writeback_word : 64'd0;
  assign ram_a_enable = ram_write | cap_accept | cfg_accept;
  assign ram_b_enable = ram_write | cpl_accept;

  always_comb begin
    if (!qp_fill_done) begin
      own_addr = fill_index;
    end else if (writeback_valid) begin
      own_addr = writeback_qp;
    end else begin
      own_addr = cfg_req_qp;
    end
  end

  assign ram_a_addr = cap_accept ? cap_req_qp : own_addr;
  assign ram_b_addr = cpl_accept ? cpl_req_qp : own_addr;

  nto_sram_sp #(.DEPTH(NUM_QP), .WIDTH(64)) u_ram_a (
    .clk    (clk),
    .enable (ram_a_enable),
    .write  (ram_write),
    .addr   (ram_a_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_a_rdata)
  );

  nto_sram_sp #(.DEPTH(NUM_QP), .WIDTH(64)) u_ram_b (
    .clk    (clk),
    .enable (ram_b_enable),
    .write  (ram_write),
    .addr   (ram_b_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_b_rdata)
  );

  // READ STAGE
  logic            read_cap_valid;
  logic            read_cpl_valid;
  logic            read_cfg_valid;
  logic [QP_W-1:0] read_cap_qp;
  logic [QP_W-1:0] read_cfg_qp;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_cap_valid <= 1'b0;
      read_cpl_valid <= 1'b0;
      read_cfg_valid <= 1'b0;
    end else begin
      read_cap_valid <= cap_accept;
      read_cpl_valid <= cpl_accept;
      read_cfg_valid <= cfg_accept;
    end
  end

  always_ff @(posedge clk) begin
    read_cap_qp <= cap_req_qp;
    read_cfg_qp <= cfg_req_qp;
  end

  // FORWARD
  // The macro output arrives late in the cycle after the read, so the forward selects are
  // compared at acceptance and registered. A request forwards from the access one stage ahead,
  // whose word is then in write-back, straight from the response register that holds it. Two
  // configuration accesses are never one cycle apart, because their fields stay until the response.
  logic        cap_from_cap;
  logic        cap_from_cfg;
  logic        cpl_from_cap;
  logic        cpl_from_cfg;
  logic        cfg_from_cap;
  logic        cpl_hit_capsule;
  logic        cfg_writing;
  logic [63:0] cap_current;
  logic [63:0] cpl_current;
  logic [63:0] cfg_current;

  assign cfg_writing = read_cfg_valid & cfg_req_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_from_cap    <= 1'b0;
      cap_from_cfg    <= 1'b0;
      cpl_from_cap    <= 1'b0;
      cpl_from_cfg    <= 1'b0;
      cfg_from_cap    <= 1'b0;
      cpl_hit_capsule <= 1'b0;
    end else begin
      cap_from_cap    <= read_cap_valid & (read_cap_qp == cap_req_qp);
      cap_from_cfg    <= cfg_writing & (read_cfg_qp == cap_req_qp);
      cpl_from_cap    <= read_cap_valid & (read_cap_qp == cpl_req_qp);
      cpl_from_cfg    <= cfg_writing & (read_cfg_qp == cpl_req_qp);
      cfg_from_cap    <= read_cap_valid & (read_cap_qp == cfg_req_qp);
      cpl_hit_capsule <= cap_accept & (cap_req_qp == cpl_req_qp);
    end
  end

  assign cap_current = ({64{cap_from_cap}} & cap_rsp_word)
                     | ({64{cap_from_cfg}} & cfg_rsp_word)
                     | ({64{~cap_from_cap & ~cap_from_cfg}} & ram_a_rdata);
  assign cpl_current = ({64{cpl_from_cap}} & cap_rsp_word)
                     | ({64{cpl_from_cfg}} & cfg_rsp_word)
                     | ({64{~cpl_from_cap & ~cpl_from_cfg}} & ram_b_rdata);
  assign cfg_current = cfg_from_cap ? cap_rsp_word : ram_a_rdata;

  // HEAD ADVANCE
  // SIZE 0 stands for 65,536 entries, which the 16-bit wrap of the sum already gives.
  logic [15:0] head_next;
  logic [63:0] cap_updated;

  assign head_next = cap_current[HEAD_MSB:QPS_HEAD_LSB] + 16'd1;

  always_comb begin
    cap_updated = cap_current;
    if (head_next == cap_current[SIZE_MSB:QPS_SIZE_LSB]) begin
      cap_updated[HEAD_MSB:QPS_HEAD_LSB] = 16'd0;
    end else begin
      cap_updated[HEAD_MSB:QPS_HEAD_LSB] = head_next;
    end
  end

  // A completion read in the same cycle as a capsule on its queue pair comes after it.
  logic [63:0] cpl_updated;

  assign cpl_updated = cpl_hit_capsule ? cap_updated : cpl_current;

  // CONFIGURATION UPDATE
  logic        head_size_open;
  logic [63:0] cfg_updated;

  assign head_size_open = ~cfg_current[QPS_ENABLE_BIT];

  always_comb begin
    cfg_updated = cfg_current;
    if (cfg_req_write) begin
      if (cfg_req_mask[0] && head_size_open) begin
        cfg_updated[HEAD_MSB:QPS_HEAD_LSB] = cfg_req_word[HEAD_MSB:QPS_HEAD_LSB];
      end
      if (cfg_req_mask[1] && head_size_open) begin
        cfg_updated[SIZE_MSB:QPS_SIZE_LSB] = cfg_req_word[SIZE_MSB:QPS_SIZE_LSB];
      end
      if (cfg_req_mask[2]) begin
        cfg_updated[SQID_MSB:QPS_SQID_LSB] = cfg_req_word[SQID_MSB:QPS_SQID_LSB];
      end
      if (cfg_req_mask[3]) begin
        cfg_updated[QPS_ENABLE_BIT] = cfg_req_word[QPS_ENABLE_BIT];
      end
    end
  end

  // RESPONSE AND WRITE-BACK STAGE
  logic cap_gated_clk;
  logic cpl_gated_clk;
  logic cfg_gated_clk;

  nto_clock_gate u_gate_cap (
    .clk         (clk),
    .enable      (read_cap_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (cap_gated_clk)
  );

  nto_clock_gate u_gate_cpl (
    .clk         (clk),
    .enable      (read_cpl_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (cpl_gated_clk)
  );

  nto_clock_gate u_gate_cfg (
    .clk         (clk),
    .enable      (read_cfg_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (cfg_gated_clk)
  );

  always_ff @(posedge cap_gated_clk) begin
    cap_rsp_word <= cap_updated;
  end

  always_ff @(posedge cpl_gated_clk) begin
    cpl_rsp_word <= cpl_updated;
  end

  always_ff @(posedge cfg_gated_clk) begin
    cfg_rsp_word <= cfg_updated;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_rsp_valid   <= 1'b0;
      cpl_rsp_valid   <= 1'b0;
      cfg_rsp_valid   <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      cap_rsp_valid   <= read_cap_valid;
      cpl_rsp_valid   <= read_cpl_valid;
      cfg_rsp_valid   <= read_cfg_valid;
      writeback_valid <= writeback_next;
    end
  end

  assign writeback_next = read_cap_valid | cfg_writing;

  always_ff @(posedge clk) begin
    writeback_qp <= read_cap_valid ? read_cap_qp : read_cfg_qp;
  end

  // Capsule and configuration never share a cycle on copy A, so one of the two response
  // registers always holds the word to write back.
  assign writeback_word = cap_rsp_valid ? cap_rsp_word : cfg_rsp_word;

endmodule
