module ula_aligner_keystream (
  input  logic         clk,
  input  logic         reset,
  input  logic         key_valid,
  output logic         key_pop,
  input  logic [127:0] key_data,
  input  logic         read_advance,
  input  logic         read_ciphered,
  input  logic         read_next_block,
  input  logic [1:0]   read_blocks_done,
  input  logic [3:0]   read_rotate,
  input  logic [15:0]  read_low_block_lanes,
  input  logic [15:0]  read_cipher_lanes,
  input  logic [71:0]  read_literal,
  output logic         key_missing,
  output logic [127:0] lane_key,
  output logic         empty
);

  // window0 and window1 feed the lanes, window2 is fetched ahead so that
  // key_pop never waits on this cycle's stall
  logic [127:0] window0;
  logic [127:0] window1;
  logic [127:0] window2;
  logic [1:0]   held;
  logic [1:0]   dropped;
  logic [1:0]   remain;
  logic [127:0] low_block;
  logic [127:0] high_block;
  logic [127:0] lane_stream;

  assign key_pop = key_valid & (held != 2'd3);
  assign key_missing = read_ciphered & ((held == 2'd0) | (read_next_block & (held == 2'd1)));
  assign dropped = read_advance ? read_blocks_done : 2'd0;
  assign remain = held - dropped;
  assign empty = (held == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 2'd0;
    end else begin
      held <= remain + {1'b0, key_pop};
    end
  end

  // shift out used blocks, append the new one
  always_ff @(posedge clk) begin
    if (remain == 2'd0) begin
      window0 <= key_data;
    end else if (dropped == 2'd1) begin
      window0 <= window1;
    end else if (dropped == 2'd2) begin
      window0 <= window2;
    end

    if (remain <= 2'd1) begin
      window1 <= key_data;
    end else if (dropped != 2'd0) begin
      window1 <= window2;
    end

    if (remain <= 2'd2) begin
      window2 <= key_data;
    end
  end

  // rotate to the beat's lanes
  function automatic logic [127:0] rotate_down(input logic [127:0] value, input logic [3:0] bytes);
    logic [127:0] result;
    result = value;
    for (int step = 0; step < 4; step++) begin
      if (bytes[step]) begin
        result = (result >> (8 << step)) | (result << (128 - (8 << step)));
      end
    end
    return result;
  endfunction

  assign low_block = rotate_down(window0, read_rotate);
  assign high_block = rotate_down(window1, read_rotate);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_stream[8*lane +: 8] = read_low_block_lanes[lane] ? low_block[8*lane +: 8] : high_block[8*lane +: 8];
      lane_stream[8*lane +: 8] &= {8{read_cipher_lanes[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    lane_key <= lane_stream | {56'd0, read_literal};
  end

endmodule
