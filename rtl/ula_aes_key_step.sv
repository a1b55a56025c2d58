module ula_aes_key_step (
  input  logic [127:0] round_key,
  input  logic [7:0]   round_constant,
  output logic [127:0] next_round_key
);

  logic [31:0] substituted;

  // rot word and sub word of the last word
  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_sbox
    ula_aes_sbox u_sbox (
      .in_byte  (round_key[96 + 8 * ((byte_index + 1) % 4) +: 8]),
      .out_byte (substituted[8 * byte_index +: 8])
    );
  end

  // each word takes the running xor of the words up to it, so the s-box output passes one xor
  for (genvar word = 0; word < 4; word++) begin : g_word
    logic [31:0] prefix;

    always_comb begin
      prefix = {24'h0, round_constant};
      for (int lower = 0; lower <= word; lower++) begin
        prefix ^= round_key[32 * lower +: 32];
      end
    end

    assign next_round_key[32 * word +: 32] = prefix ^ substituted;
  end

endmodule
