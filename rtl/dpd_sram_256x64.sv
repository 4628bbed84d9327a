// Wrapper of the 256 x 64 single-port SRAM macro.
module dpd_sram_256x64 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata    // registered in the macro, one cycle after ce
);

  logic macro_ce;
  logic macro_we;

  // SHIFT PROTECTION
  assign macro_ce = ce & ~scan_mode;
  assign macro_we = we & ~scan_mode;

  // MACRO
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
