module ula_aes_unit (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         load,
  input  logic [127:0] key,
  input  logic [127:0] first_round_key,
  input  logic [127:0] block,
  output logic         ready,
  output logic         done,
  output logic [127:0] result
);

  logic         busy;
  logic [3:0]   round;
  logic         final_round;
  logic         gated_clk;
  logic [127:0] state;
  logic [127:0] round_key;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] next_round_key;
  logic [7:0]   round_constant;

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // round control
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      round <= 4'd0;
      final_round <= 1'b0;
      ready <= 1'b1;
    end else begin
      if (load) begin
        busy <= 1'b1;
        round <= 4'd1;
        final_round <= 1'b0;
      end else if (busy) begin
        busy <= !final_round;
        round <= round + 4'd1;
        final_round <= round == 4'd9;
      end
      ready <= !load && (!busy || final_round || round == 4'd9);
    end
  end

  assign done = final_round;

  // the state and key registers only clock while a block is in flight
  ula_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // sub bytes and shift rows, then mix columns
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [7:0] substituted [4];

    for (genvar row = 0; row < 4; row++) begin : g_row
      ula_aes_sbox u_sbox (
        .in_byte  (state[8 * (4 * ((column + row) % 4) + row) +: 8]),
        .out_byte (substituted[row])
      );
      assign shifted[8 * (4 * column + row) +: 8] = substituted[row];
    end

    for (genvar row = 0; row < 4; row++) begin : g_mix
      assign mixed[8 * (4 * column + row) +: 8] = xtime(substituted[row] ^ substituted[(row + 1) % 4])
                                                ^ substituted[(row + 1) % 4]
                                                ^ substituted[(row + 2) % 4]
                                                ^ substituted[(row + 3) % 4];
    end
  end

  assign result = shifted ^ round_key;

  // key schedule, one round ahead of the state
  always_comb begin
    case (round)
      4'd1: round_constant = 8'h02;
      4'd2: round_constant = 8'h04;
      4'd3: round_constant = 8'h08;
      4'd4: round_constant = 8'h10;
      4'd5: round_constant = 8'h20;
      4'd6: round_constant = 8'h40;
      4'd7: round_constant = 8'h80;
      4'd8: round_constant = 8'h1b;
      4'd9: round_constant = 8'h36;
      default: round_constant = 8'h00;
    endcase
  end

  ula_aes_key_step u_key_step (
    .round_key      (round_key),
    .round_constant (round_constant),
    .next_round_key (next_round_key)
  );

  // state and round key
  // Both load whenever the unit can take a block, so the issue decision stays off their data paths.
  // A load that does not happen is harmless: the registers are then idle or about to be reloaded.
  always_ff @(posedge gated_clk) begin
    if (ready) begin
      state <= block ^ key;
      round_key <= first_round_key;
    end else begin
      state <= mixed ^ round_key;
      round_key <= next_round_key;
    end
  end

endmodule
