// Single-port SRAM wrapper around the kit's fakeram macros.
module nto_sram_sp #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              enable,      // read or write this cycle
  input  logic              write,
  input  logic [ADDR_W-1:0] addr,
  input  logic [WIDTH-1:0]  wdata,
  output logic [WIDTH-1:0]  rdata        // valid in the cycle after a read only
);

  // Read data is undefined in any other cycle, so every user registers it at once.
  generate
    if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
      fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else if (DEPTH == 64 && WIDTH == 256) begin : g_64x256
      fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end
  endgenerate

endmodule
