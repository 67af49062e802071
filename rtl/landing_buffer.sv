// Landing buffer: 32 lines of 64 B in four 64 x 64 banks, written on far_clk, read on core_clk.
// Word 2l+b holds far beat b of line l, 64 bits of it in each bank.
module landing_buffer (
  input  logic         wclk,
  input  logic         wen,
  input  logic [5:0]   waddr,
  input  logic [255:0] wdata,
  input  logic         rclk,
  input  logic         ren,
  input  logic [5:0]   raddr,
  output logic [255:0] rdata
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_regfile_64x64 u_bank (
      .wclk  (wclk),
      .wen   (wen),
      .waddr (waddr),
      .wdata (wdata[64*bank +: 64]),
      .wmask ({64{1'b1}}),
      .rclk  (rclk),
      .ren   (ren),
      .raddr (raddr),
      .rdata (rdata[64*bank +: 64])
    );
  end

endmodule
