// Two-port SRAM wrapper around the kit's 128x64 register file, with a bit write mask.
module nto_sram_tp (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_addr,
  output logic [63:0] rdata,             // valid in the cycle after a read only
  input  logic        write,
  input  logic [6:0]  write_addr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata
);

  // A read and a write of one word in the same cycle return the old word.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wmask_in  (wmask),
    .wdata_in  (wdata)
  );

endmodule
