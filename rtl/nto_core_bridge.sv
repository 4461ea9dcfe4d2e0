// Core side of the register access crossing: capture, busy level and acknowledge toggle.
module nto_core_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ring_rst_synced,

  // CROSSING
  input  logic        request_toggle,      // ring_clk domain
  input  logic [11:0] request_addr,        // ring_clk domain, held
  input  logic        request_write,       // ring_clk domain, held
  input  logic [31:0] request_wdata,       // ring_clk domain, held
  output logic        acknowledge_toggle,
  output logic        busy,
  output logic        response_error,      // held from the acknowledge to the next capture
  output logic [31:0] response_rdata,      // held from the acknowledge to the next capture

  // REGISTER FILE
  output logic        access_valid,        // held until access_done
  output logic [11:0] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  // REQUEST TOGGLE
  // The toggle is followed through a core reset, so that the first cycle after it compares the
  // real toggle with the acknowledge. One stage beyond the synchronizer makes a ring reset, which
  // asserts before the ring side clears its toggle, always arrive here first.
  logic request_synced;
  logic request_seen;

  nto_sync u_sync_request (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_synced;
  end

  // CAPTURE AND FINISH
  // A request found pending in the first cycle after a core reset may have started before it,
  // so it is answered with an error and not performed.
  logic after_reset;
  logic stale;
  logic capture;
  logic finish;

  assign capture = ~busy & ~ring_rst_synced & (request_seen != acknowledge_toggle);
  assign finish  = busy & (stale | access_done);

  always_ff @(posedge clk) begin
    after_reset <= rst;
  end

  // While the ring side is in reset its toggle is cleared, and the acknowledge follows it without
  // an access. This also gives both toggles a known value after a reset of both domains.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      stale <= 1'b0;
      if (ring_rst_synced) begin
        acknowledge_toggle <= request_seen;
      end
    end else if (capture) begin
      busy  <= 1'b1;
      stale <= after_reset;
    end else if (finish) begin
      busy               <= 1'b0;
      acknowledge_toggle <= request_seen;
    end else if (!busy && ring_rst_synced) begin
      acknowledge_toggle <= request_seen;
    end
  end

  logic capture_gated_clk;

  nto_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (capture_gated_clk)
  );

  always_ff @(posedge capture_gated_clk) begin
    access_addr  <= request_addr;
    access_write <= request_write;
    access_wdata <= request_wdata;
  end

  assign access_valid = busy & ~stale;

  // RESPONSE
  // The response is held through a core reset, because the ring side may still be sending it.
  logic response_gated_clk;

  nto_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (finish),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (response_gated_clk)
  );

  always_ff @(posedge response_gated_clk) begin
    response_error <= stale | access_error;
    response_rdata <= stale ? 32'd0 : access_rdata;
  end

endmodule
