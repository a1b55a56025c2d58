module ula_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  ula_sync u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (reset)
  );

endmodule
