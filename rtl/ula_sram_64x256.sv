module ula_sram_64x256 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [5:0]     addr,
  input  logic [255:0]   wdata,
  output logic [255:0]   rdata
);

  logic macro_clk;

  ula_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // no access while scan shifts, though the clock still runs
  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we & ~scan_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
