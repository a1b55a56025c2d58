module ula_regfile_128x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write,
  input  logic [6:0]   waddr,
  input  logic [127:0] wdata,
  input  logic         read,
  input  logic [6:0]   raddr,
  output logic [127:0] rdata
);

  logic macro_clk;
  logic write_enable;
  logic read_enable;

  ula_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write | read),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // no access while scan shifts, though the clock still runs
  assign write_enable = write & ~scan_en;
  assign read_enable = read & ~scan_en;

  // low half
  fakeregfile_128x64 u_macro_low (
    .wclk      (macro_clk),
    .rclk      (macro_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[63:0])
  );

  // high half
  fakeregfile_128x64 u_macro_high (
    .wclk      (macro_clk),
    .rclk      (macro_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata[127:64])
  );

endmodule
