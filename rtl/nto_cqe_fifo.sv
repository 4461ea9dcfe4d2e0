// Completion entry FIFO in one 256x128 macro, bypassed when empty.
module nto_cqe_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         core_ready,

  // NVME QUEUE ENGINE
  input  logic         nq_cqe_valid,
  output logic         nq_cqe_ready,
  input  logic [127:0] nq_cqe_data,

  // MATCHER
  output logic         cqe_valid,
  input  logic         cqe_ready,
  output logic [127:0] cqe_data
);

  localparam int DEPTH = 256;

  // STATE
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   stored;                  // entries in the macro not yet read
  logic         read_pending;            // the macro delivers a word this cycle
  logic         head_valid;
  logic [127:0] head_data;

  logic         push;
  logic         pop;
  logic         bypass;
  logic         ram_write;
  logic         ram_read;
  logic [7:0]   ram_addr;
  logic [127:0] ram_rdata;
  logic         head_load;
  logic         head_clk;

  // HANDSHAKES
  assign push = nq_cqe_valid & nq_cqe_ready;
  assign pop  = head_valid & cqe_ready;

  // PORT CHOICE
  // Refills use only cycles in which ready is low, so the engine's valid, which arrives late in
  // the cycle, reaches no macro pin but the enable. The bypass and the refill both wait for an
  // empty head register, and one entry every third cycle still leaves the macro.
  assign bypass    = push & ~head_valid & (stored == '0) & ~read_pending;
  assign ram_write = push & ~bypass;
  assign ram_read  = ~nq_cqe_ready & ~head_valid & (stored != '0) & ~read_pending;
  assign ram_addr  = nq_cqe_ready ? write_pointer : read_pointer;

  nto_sram_sp #(
    .DEPTH (DEPTH),
    .WIDTH (128)
  ) u_ram (
    .clk    (clk),
    .enable (ram_write | ram_read),
    .write  (nq_cqe_ready),
    .addr   (ram_addr),
    .wdata  (nq_cqe_data),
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
        write_pointer <= write_pointer + 8'd1;
      end
      if (ram_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (ram_write) begin
        stored <= stored + 9'd1;
      end else if (ram_read) begin
        stored <= stored - 9'd1;
      end
      read_pending <= ram_read;
    end
  end

  // READY
  // Ready is registered, so it looks one write ahead and leaves the last macro word unused.
  // It drops for a cycle after each pop that leaves entries in the macro, to free the port for
  // the refill. The head register is never empty otherwise while the macro holds entries.
  logic read_due;

  assign read_due = pop & ((stored != '0) | ram_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      nq_cqe_ready <= 1'b0;
    end else begin
      nq_cqe_ready <= core_ready & (stored < 9'(DEPTH - 1)) & ~read_due;
    end
  end

  // HEAD REGISTER
  assign head_load = bypass | read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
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
    head_data <= read_pending ? ram_rdata : nq_cqe_data;
  end

  assign cqe_valid = head_valid;
  assign cqe_data  = head_data;

endmodule
