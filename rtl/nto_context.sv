// Command context store: four bank pairs interleaved by LID, with one write port and two read ports.
module nto_context
  import nto_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // WRITE FROM THE LANE
  input  logic              write_valid,
  input  logic [LID_W-1:0]  write_lid,
  input  logic [CTX_W-1:0]  write_data,

  // MATCHER READ
  input  logic              match_read_valid,
  output logic              match_read_ready,
  input  logic [LID_W-1:0]  match_read_lid,
  output logic              match_response_valid,

  // BUILDER READ
  input  logic              build_read_valid,
  output logic              build_read_ready,
  input  logic [LID_W-1:0]  build_read_lid,
  output logic              build_response_valid,

  output logic [CTX_W-1:0]  response_data
);

  localparam int BANKS  = 4;
  localparam int WIDE_W = 128;

  logic             pending_valid;
  logic [LID_W-1:0] pending_lid;
  logic [CTX_W-1:0] pending_data;
  logic             pending_clk;

  logic             match_accept;
  logic             build_accept;
  logic             read_accept;
  logic [LID_W-1:0] read_lid;

  logic             match_stage;
  logic             build_stage;
  logic [1:0]       read_bank;
  logic             response_clk;

  logic [CTX_W-1:0] bank_rdata [BANKS];

  // WRITE REGISTER
  nto_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (write_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_lid  <= write_lid;
    pending_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_valid;
    end
  end

  // READ ARBITRATION
  // A write takes its bank for the cycle, so a read of that bank waits and then sees the new
  // context. The builder reads only when the matcher does not, so one response register serves both.
  assign match_read_ready = ~(pending_valid & (pending_lid[1:0] == match_read_lid[1:0]));
  assign build_read_ready = ~match_read_valid & ~(pending_valid & (pending_lid[1:0] == build_read_lid[1:0]));

  assign match_accept = match_read_valid & match_read_ready;
  assign build_accept = build_read_valid & build_read_ready;
  assign read_accept  = match_accept | build_accept;
  assign read_lid     = match_read_valid ? match_read_lid : build_read_lid;

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                bank_write;
    logic                bank_enable;
    logic [7:0]          bank_addr;

    // A read that is held back always meets the write of its own bank, which enables the bank
    // anyway. The enable therefore needs no ready term, and the late matcher request passes two gates.
    assign bank_write  = pending_valid & (pending_lid[1:0] == 2'(b));
    assign bank_enable = bank_write
                       | (match_read_valid & (match_read_lid[1:0] == 2'(b)))
                       | (~match_read_valid & build_read_valid & (build_read_lid[1:0] == 2'(b)));
    assign bank_addr   = bank_write ? pending_lid[9:2] : read_lid[9:2];

    nto_sram_sp #(
      .DEPTH (256),
      .WIDTH (WIDE_W)
    ) u_ram_wide (
      .clk    (clk),
      .enable (bank_enable),
      .write  (bank_write),
      .addr   (bank_addr),
      .wdata  (pending_data[WIDE_W-1:0]),
      .rdata  (bank_rdata[b][WIDE_W-1:0])
    );

    nto_sram_sp #(
      .DEPTH (256),
      .WIDTH (CTX_W - WIDE_W)
    ) u_ram_narrow (
      .clk    (clk),
      .enable (bank_enable),
      .write  (bank_write),
      .addr   (bank_addr),
      .wdata  (pending_data[CTX_W-1:WIDE_W]),
      .rdata  (bank_rdata[b][CTX_W-1:WIDE_W])
    );
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      match_stage          <= 1'b0;
      build_stage          <= 1'b0;
      match_response_valid <= 1'b0;
      build_response_valid <= 1'b0;
    end else begin
      match_stage          <= match_accept;
      build_stage          <= build_accept;
      match_response_valid <= match_stage;
      build_response_valid <= build_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_bank <= read_lid[1:0];
    end
  end

  nto_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (match_stage | build_stage),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= bank_rdata[read_bank];
  end

endmodule
