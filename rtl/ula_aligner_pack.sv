module ula_aligner_pack (
  input  logic         clk,
  input  logic         reset,
  input  logic         chunk_valid,
  input  logic [127:0] chunk_data,
  input  logic [4:0]   chunk_count,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         empty
);

  // the chunk arrives packed at lane 0, so this loop only rotates and merges
  logic [3:0]   fill;
  logic [127:0] residual;
  logic [127:0] placed;
  logic [4:0]   total;
  logic [15:0]  kept;

  always_comb begin
    placed = chunk_data;
    for (int step = 0; step < 4; step++) begin
      if (fill[step]) begin
        placed = (placed << (8 << step)) | (placed >> (128 - (8 << step)));
      end
    end
  end

  assign total = {1'b0, fill} + chunk_count;
  assign beat_valid = chunk_valid & total[4];
  assign empty = (fill == 4'd0);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      kept[lane] = (4'(lane) < fill);
      beat_data[8*lane +: 8] = kept[lane] ? residual[8*lane +: 8] : placed[8*lane +: 8];
    end
  end

  // residual and fill count
  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 4'd0;
    end else if (chunk_valid) begin
      fill <= total[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (~kept[lane] | total[4]) begin
          residual[8*lane +: 8] <= placed[8*lane +: 8];
        end
      end
    end
  end

endmodule
