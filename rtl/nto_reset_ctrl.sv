// Reset synchronizers for both clocks, the cross-domain views of each reset and the reset generation.
module nto_reset_ctrl
  import nto_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic             core_rst,          // clk domain
  output logic             ring_rst,          // ring_clk domain
  output logic             core_rst_synced,   // core reset seen in ring_clk
  output logic             ring_rst_synced,   // ring reset seen in clk
  output logic [GEN_W-1:0] generation
);

  // OWN DOMAINS
  nto_reset_sync u_reset_sync_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .reset    (core_rst)
  );

  nto_reset_sync u_reset_sync_ring (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .reset    (ring_rst)
  );

  // OTHER DOMAINS
  // These two are never reset: each must show the other side's reset while its own is asserted.
  nto_sync u_sync_ring_reset (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (ring_rst),
    .sync_out (ring_rst_synced)
  );

  nto_sync u_sync_core_reset (
    .clk      (ring_clk),
    .reset    (1'b0),
    .async_in (core_rst),
    .sync_out (core_rst_synced)
  );

  // GENERATION
  // The generation advances in the first cycle of a core reset and clears while the ring reset
  // is also seen. It has no reset of its own, so a power-on needs both pins low to define it.
  logic core_rst_previous;

  always_ff @(posedge clk) begin
    core_rst_previous <= core_rst;
  end

  always_ff @(posedge clk) begin
    if (core_rst && ring_rst_synced) begin
      generation <= '0;
    end else if (core_rst && !core_rst_previous) begin
      generation <= generation + 1'b1;
    end
  end

endmodule
