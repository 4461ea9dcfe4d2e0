`timescale 1ns/1ps

// Event log of every register access through the ring node, the crossing and the register file.
module nto_ring_probe (
  input logic        ring_clk,
  input logic        clk,
  input logic        ring_rst,
  input logic        core_rst,
  input logic        ring_in_valid,
  input logic [31:0] ring_in_data,
  input logic        ring_out_valid,
  input logic [31:0] ring_out_data,
  input logic        node_access_valid,
  input logic        request_toggle,
  input logic        acknowledge_synced,
  input logic        request_seen,
  input logic        acknowledge_toggle,
  input logic        core_busy,
  input logic        access_valid,
  input logic        access_done,
  input logic [11:0] access_addr,
  input logic        cfg_req_valid,
  input logic        cfg_req_ready,
  input logic        cfg_rsp_valid,
  input logic        ev_capsule
);

  longint ring_cycle = 0;
  longint core_cycle = 0;
  longint capsules = 0;
  logic   data_phase = 1'b0;
  logic   response_data_next = 1'b0;
  logic   last_toggle = 1'b0;
  logic   last_ack_synced = 1'b0;
  logic   last_seen = 1'b0;
  logic   last_ack = 1'b0;
  logic   last_busy = 1'b0;
  logic   last_cfg_valid = 1'b0;

  // RING CLOCK
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_in_valid && !data_phase && !ring_in_data[9] && ring_in_data[7:0] == 8'd0) begin
      $display("PROBE %0t ring %0d core %0d caps %0d request addr %h write %0d", $realtime, ring_cycle, core_cycle,
               capsules, ring_in_data[23:12], ring_in_data[8]);
    end
    data_phase <= ring_in_valid & ~data_phase;
    if (request_toggle != last_toggle) begin
      $display("PROBE %0t ring %0d core %0d caps %0d issue", $realtime, ring_cycle, core_cycle, capsules);
    end
    last_toggle <= request_toggle;
    if (acknowledge_synced != last_ack_synced) begin
      $display("PROBE %0t ring %0d core %0d caps %0d ack_synced", $realtime, ring_cycle, core_cycle, capsules);
    end
    last_ack_synced <= acknowledge_synced;
    if (ring_out_valid && ring_out_data[9] && !response_data_next) begin
      $display("PROBE %0t ring %0d core %0d caps %0d response_header", $realtime, ring_cycle, core_cycle, capsules);
      response_data_next <= 1'b1;
    end else begin
      if (response_data_next) begin
        $display("PROBE %0t ring %0d core %0d caps %0d response_data", $realtime, ring_cycle, core_cycle, capsules);
      end
      response_data_next <= 1'b0;
    end
  end

  // CORE CLOCK
  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (ev_capsule) begin
      capsules <= capsules + 1;
      $display("PROBE %0t ring %0d core %0d caps %0d capsule", $realtime, ring_cycle, core_cycle, capsules);
    end
    if (request_seen != last_seen) begin
      $display("PROBE %0t ring %0d core %0d caps %0d seen", $realtime, ring_cycle, core_cycle, capsules);
    end
    last_seen <= request_seen;
    if (core_busy && !last_busy) begin
      $display("PROBE %0t ring %0d core %0d caps %0d capture addr %h", $realtime, ring_cycle, core_cycle, capsules,
               access_addr);
    end
    last_busy <= core_busy;
    if (cfg_req_valid && !last_cfg_valid) begin
      $display("PROBE %0t ring %0d core %0d caps %0d qp_request", $realtime, ring_cycle, core_cycle, capsules);
    end
    if (cfg_req_valid && cfg_req_ready) begin
      $display("PROBE %0t ring %0d core %0d caps %0d qp_granted", $realtime, ring_cycle, core_cycle, capsules);
    end
    last_cfg_valid <= cfg_req_valid & ~cfg_req_ready;
    if (access_valid && access_done) begin
      $display("PROBE %0t ring %0d core %0d caps %0d access_done", $realtime, ring_cycle, core_cycle, capsules);
    end
    if (acknowledge_toggle != last_ack) begin
      $display("PROBE %0t ring %0d core %0d caps %0d acknowledge", $realtime, ring_cycle, core_cycle, capsules);
    end
    last_ack <= acknowledge_toggle;
  end

endmodule

bind nto_config nto_ring_probe u_ring_probe (
  .ring_clk           (ring_clk),
  .clk                (clk),
  .ring_rst           (ring_rst),
  .core_rst           (core_rst),
  .ring_in_valid      (ring_in_valid),
  .ring_in_data       (ring_in_data),
  .ring_out_valid     (ring_out_valid),
  .ring_out_data      (ring_out_data),
  .node_access_valid  (node_access_valid),
  .request_toggle     (request_toggle),
  .acknowledge_synced (u_ring_bridge.acknowledge_synced),
  .request_seen       (u_core_bridge.request_seen),
  .acknowledge_toggle (acknowledge_toggle),
  .core_busy          (core_busy),
  .access_valid       (access_valid),
  .access_done        (access_done),
  .access_addr        (access_addr),
  .cfg_req_valid      (cfg_req_valid),
  .cfg_req_ready      (cfg_req_ready),
  .cfg_rsp_valid      (cfg_rsp_valid),
  .ev_capsule         (ev_capsule)
);
