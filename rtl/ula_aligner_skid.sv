module ula_aligner_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  // in_ready comes from a flop so that the taker's late decisions stay local
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             refill;

  assign in_ready = ~spare_valid;
  assign push = in_valid & ~spare_valid;
  assign refill = out_take | ~out_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (refill) begin
      out_valid <= spare_valid | push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (push & ~refill) begin
      spare_data <= in_data;
    end
  end

endmodule
