module ula_sram_256x64 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata
);

  logic macro_clk;

  ula_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // no access while scan shifts, though the clock still runs
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we & ~scan_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
