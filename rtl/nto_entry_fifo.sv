// Submission entry FIFO of 32 two-word entries in one 64x256 macro, bypassed when empty.
module nto_entry_fifo
  import nto_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // BUILDER
  input  logic             sqe_valid,
  output logic             sqe_ready,
  input  logic [511:0]     sqe_data,
  input  logic [LSQ_W-1:0] sqe_sq,

  // NVME QUEUE ENGINE
  output logic             nq_sqe_valid,
  input  logic             nq_sqe_ready,
  output logic [511:0]     nq_sqe_data,
  output logic [LSQ_W-1:0] nq_sqe_sq,

  // EVENTS
  output logic             ev_submission
);

  localparam int ENTRIES = 32;

  // Dwords 4 and 5 of an entry are always zero, so the macro keeps the queue number in dword 4
  // and the output register leaves both out.
  localparam int SQ_LSB = 128;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WRITE_HIGH,                     // low word written last cycle
    PORT_READ_HIGH                       // low word read last cycle
  } port_state_t;

  // STATE
  port_state_t      port_state;
  logic [4:0]       write_entry;
  logic [4:0]       read_entry;
  logic [5:0]       stored;              // complete entries in the macro not yet read
  logic             high_arriving;       // the macro delivers the high word this cycle
  logic             out_valid;
  logic [191:0]     out_low;             // dwords 0 to 3, 6 and 7
  logic [255:0]     out_high;            // dwords 8 to 15
  logic [LSQ_W-1:0] out_sq;

  // PORT CHOICE
  // An entry takes two consecutive port cycles either way. The builder keeps its entry stable
  // until ready, so the low word is written before the handshake and needs no input register.
  logic         bypass_open;
  logic         start_read;
  logic         start_write;
  logic         low_arriving;
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  assign low_arriving = port_state == PORT_READ_HIGH;

  assign bypass_open = ~out_valid & (stored == '0) & (port_state == PORT_IDLE) & ~high_arriving;
  assign start_read  = (port_state == PORT_IDLE) & ~out_valid & ~high_arriving & (stored != '0);
  assign start_write = (port_state == PORT_IDLE) & ~start_read & ~bypass_open & sqe_valid &
                       (stored < 6'(ENTRIES));

  assign sqe_ready = ~rst & (bypass_open | (port_state == PORT_WRITE_HIGH));

  assign ram_enable = start_read | start_write | (port_state != PORT_IDLE);
  assign ram_write  = start_write | (port_state == PORT_WRITE_HIGH);

  always_comb begin
    case (port_state)
      PORT_WRITE_HIGH: ram_addr = {write_entry, 1'b1};
      PORT_READ_HIGH:  ram_addr = {read_entry, 1'b1};
      default:         ram_addr = start_read ? {read_entry, 1'b0} : {write_entry, 1'b0};
    endcase
  end

  assign ram_wdata = (port_state == PORT_WRITE_HIGH) ? sqe_data[511:256] :
                     {sqe_data[255:192], 57'd0, sqe_sq, sqe_data[127:0]};

  nto_sram_sp #(
    .DEPTH (2 * ENTRIES),
    .WIDTH (256)
  ) u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  // SEQUENCING
  always_ff @(posedge clk) begin
    if (rst) begin
      port_state    <= PORT_IDLE;
      write_entry   <= '0;
      read_entry    <= '0;
      stored        <= '0;
      high_arriving <= 1'b0;
    end else begin
      case (port_state)
        PORT_WRITE_HIGH: begin
          port_state  <= PORT_IDLE;
          write_entry <= write_entry + 5'd1;
          stored      <= stored + 6'd1;
        end
        PORT_READ_HIGH: begin
          port_state <= PORT_IDLE;
          read_entry <= read_entry + 5'd1;
        end
        default: begin
          if (start_read) begin
            port_state <= PORT_READ_HIGH;
            stored     <= stored - 6'd1;
          end else if (start_write) begin
            port_state <= PORT_WRITE_HIGH;
          end
        end
      endcase
      high_arriving <= low_arriving;
    end
  end

  // OUTPUT REGISTER
  logic bypass;
  logic low_load;
  logic high_load;
  logic low_clk;
  logic high_clk;

  assign bypass    = bypass_open & sqe_valid;
  assign low_load  = bypass | low_arriving;
  assign high_load = bypass | high_arriving;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (bypass | high_arriving) begin
      out_valid <= 1'b1;
    end else if (nq_sqe_ready) begin
      out_valid <= 1'b0;
    end
  end

  nto_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (low_arriving) begin
      out_low <= {ram_rdata[255:192], ram_rdata[127:0]};
      out_sq  <= ram_rdata[SQ_LSB +: LSQ_W];
    end else begin
      out_low <= {sqe_data[255:192], sqe_data[127:0]};
      out_sq  <= sqe_sq;
    end
  end

  nto_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    out_high <= high_arriving ? ram_rdata : sqe_data[511:256];
  end

  assign nq_sqe_valid = out_valid;
  assign nq_sqe_data  = {out_high, out_low[191:128], 64'd0, out_low[127:0]};
  assign nq_sqe_sq    = out_sq;

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_submission <= 1'b0;
    end else begin
      ev_submission <= out_valid & nq_sqe_ready;
    end
  end

endmodule
