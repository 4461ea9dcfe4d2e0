// Ring side of the register access crossing: request toggle, held request and acknowledge check.
module nto_ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  input  logic        core_rst_synced,

  // NODE
  input  logic        access_valid,
  input  logic [11:0] access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        response_valid,      // one cycle
  output logic        response_error,

  // CROSSING
  output logic        request_toggle,
  output logic [11:0] request_addr,        // held from the toggle until the core captures it
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,  // clk domain
  input  logic        core_busy,           // clk domain
  input  logic        core_error,          // clk domain, held from the acknowledge on
  input  logic        core_epoch           // clk domain, generation bit 0
);

  // SYNCHRONIZERS
  logic acknowledge_synced;
  logic busy_synced;
  logic epoch_synced;

  nto_sync u_sync_acknowledge (
    .clk      (ring_clk),
    .reset    (ring_rst),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_synced)
  );

  // Busy resets high, so no request leaves before the core's real state has come through.
  nto_sync #(.RESET_VALUE(1'b1)) u_sync_busy (
    .clk      (ring_clk),
    .reset    (ring_rst),
    .async_in (core_busy),
    .sync_out (busy_synced)
  );

  nto_sync u_sync_epoch (
    .clk      (ring_clk),
    .reset    (ring_rst),
    .async_in (core_epoch),
    .sync_out (epoch_synced)
  );

  // ISSUE
  logic waiting;
  logic issue_epoch;
  logic crossing_idle;
  logic issue;
  logic acknowledged;

  assign crossing_idle = ~busy_synced & (acknowledge_synced == request_toggle);
  assign issue         = access_valid & ~waiting & ~core_rst_synced & crossing_idle & ~ring_rst;
  assign acknowledged  = waiting & (acknowledge_synced == request_toggle);

  // The toggle restarts from 0 on a ring reset. The core keeps its acknowledge equal to the
  // synchronized toggle while it sees the ring reset, so the cleared toggle starts no access.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
      issue_epoch    <= 1'b0;
    end else if (issue) begin
      request_toggle <= ~request_toggle;
      waiting        <= 1'b1;
      issue_epoch    <= epoch_synced;
    end else if (waiting && (core_rst_synced || acknowledged)) begin
      waiting <= 1'b0;
    end
  end

  // The held request has no reset and must not change in a ring reset while the core may still
  // capture it, so its gate leaves the reset out.
  logic held_gated_clk;

  nto_clock_gate u_gate_held (
    .clk         (ring_clk),
    .enable      (issue),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (held_gated_clk)
  );

  always_ff @(posedge held_gated_clk) begin
    request_addr  <= access_addr;
    request_write <= access_write;
    request_wdata <= access_wdata;
  end

  // RESPONSE
  // A core reset seen while the access waits, or one that changed the epoch unseen, fails it.
  assign response_valid = access_valid & (core_rst_synced | acknowledged);
  assign response_error = core_rst_synced | core_error | (epoch_synced != issue_epoch);

endmodule
