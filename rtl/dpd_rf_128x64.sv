// Wrapper of the 128 x 64 register-file macro with one read and one write port.
module dpd_rf_128x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,    // one cycle after ren; old word on a same-cycle write
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic macro_ren;
  logic macro_wen;

  // SHIFT PROTECTION
  assign macro_ren = ren & ~scan_mode;
  assign macro_wen = wen & ~scan_mode;

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
