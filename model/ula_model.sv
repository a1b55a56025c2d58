package ula_model;

  typedef byte unsigned bytes_t[$];

  typedef struct {
    logic [127:0] key;
    logic [31:0]  count;
    logic [17:0]  rlc_sn;
    logic [4:0]   nea_bearer;
    logic [5:0]   lcid;
    logic [1:0]   rlc_mode;
    logic         pdcp_sn18;
    logic         cipher;
    logic         enable;
    logic [61:0]  reserved;
  } context_t;

  localparam logic [1:0] RLC_UM   = 2'd0;
  localparam logic [1:0] RLC_AM12 = 2'd1;
  localparam logic [1:0] RLC_AM18 = 2'd2;

  localparam byte unsigned MAC_PADDING = 8'h3F;

  // context row

  function automatic logic [255:0] context_pack(context_t c);
    logic [255:0] row;
    row[127:0]   = c.key;
    row[159:128] = c.count;
    row[177:160] = c.rlc_sn;
    row[182:178] = c.nea_bearer;
    row[188:183] = c.lcid;
    row[190:189] = c.rlc_mode;
    row[191]     = c.pdcp_sn18;
    row[192]     = c.cipher;
    row[193]     = c.enable;
    row[255:194] = c.reserved;
    return row;
  endfunction

  function automatic context_t context_unpack(logic [255:0] row);
    context_t c;
    c.key        = row[127:0];
    c.count      = row[159:128];
    c.rlc_sn     = row[177:160];
    c.nea_bearer = row[182:178];
    c.lcid       = row[188:183];
    c.rlc_mode   = row[190:189];
    c.pdcp_sn18  = row[191];
    c.cipher     = row[192];
    c.enable     = row[193];
    c.reserved   = row[255:194];
    return c;
  endfunction

  // gf(2^8) arithmetic

  function automatic byte unsigned gf_double(byte unsigned a);
    return a[7] ? byte'((a << 1) ^ 8'h1B) : byte'(a << 1);
  endfunction

  function automatic byte unsigned gf_multiply(byte unsigned a, byte unsigned b);
    byte unsigned product = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index])
        product ^= a;
      a = gf_double(a);
    end
    return product;
  endfunction

  function automatic byte unsigned gf_inverse(byte unsigned a);
    byte unsigned result = 1;
    byte unsigned power = a;
    int unsigned exponent = 254;

    // a^254 is the inverse, and maps 0 to 0 as the s-box requires
    while (exponent != 0) begin
      if (exponent[0])
        result = gf_multiply(result, power);
      power = gf_multiply(power, power);
      exponent >>= 1;
    end
    return result;
  endfunction

  // s-box

  typedef byte unsigned sbox_t[256];

  function automatic byte unsigned rotate_left(byte unsigned value, int unsigned amount);
    return byte'((value << amount) | (value >> (8 - amount)));
  endfunction

  function automatic sbox_t sbox_compute();
    sbox_t sbox;
    byte unsigned inverse;
    for (int value = 0; value < 256; value++) begin
      inverse = gf_inverse(byte'(value));
      sbox[value] = inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2)
                    ^ rotate_left(inverse, 3) ^ rotate_left(inverse, 4) ^ 8'h63;
    end
    return sbox;
  endfunction

  localparam sbox_t SBOX = sbox_compute();

  function automatic byte unsigned sub_byte(byte unsigned value);
    return SBOX[value];
  endfunction

  // aes-128

  typedef byte unsigned block_t[16];
  typedef byte unsigned round_keys_t[176];

  function automatic round_keys_t aes128_expand_key(logic [127:0] key);
    round_keys_t schedule;
    byte unsigned word[4];
    byte unsigned first;
    byte unsigned round_constant = 8'h01;

    for (int i = 0; i < 16; i++)
      schedule[i] = key[8*i +: 8];

    for (int w = 4; w < 44; w++) begin
      for (int i = 0; i < 4; i++)
        word[i] = schedule[4*(w-1) + i];

      if (w % 4 == 0) begin
        first = word[0];
        word[0] = sub_byte(word[1]) ^ round_constant;
        word[1] = sub_byte(word[2]);
        word[2] = sub_byte(word[3]);
        word[3] = sub_byte(first);
        round_constant = gf_double(round_constant);
      end

      for (int i = 0; i < 4; i++)
        schedule[4*w + i] = schedule[4*(w-4) + i] ^ word[i];
    end
    return schedule;
  endfunction

  // state byte r + 4c is row r of column c, the order of the input bytes
  function automatic void add_round_key(ref block_t state, input round_keys_t schedule, input int round);
    for (int i = 0; i < 16; i++)
      state[i] ^= schedule[16*round + i];
  endfunction

  function automatic void sub_bytes(ref block_t state);
    for (int i = 0; i < 16; i++)
      state[i] = sub_byte(state[i]);
  endfunction

  function automatic void shift_rows(ref block_t state);
    block_t previous = state;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++)
        state[r + 4*c] = previous[r + 4*((c + r) % 4)];
  endfunction

  function automatic void mix_columns(ref block_t state);
    byte unsigned a0, a1, a2, a3;
    for (int c = 0; c < 4; c++) begin
      a0 = state[4*c];
      a1 = state[4*c + 1];
      a2 = state[4*c + 2];
      a3 = state[4*c + 3];
      state[4*c]     = gf_double(a0) ^ gf_double(a1) ^ a1 ^ a2 ^ a3;
      state[4*c + 1] = a0 ^ gf_double(a1) ^ gf_double(a2) ^ a2 ^ a3;
      state[4*c + 2] = a0 ^ a1 ^ gf_double(a2) ^ gf_double(a3) ^ a3;
      state[4*c + 3] = gf_double(a0) ^ a0 ^ a1 ^ a2 ^ gf_double(a3);
    end
  endfunction

  function automatic logic [127:0] aes128_encrypt(logic [127:0] key, logic [127:0] plain);
    round_keys_t schedule = aes128_expand_key(key);
    block_t state;
    logic [127:0] cipher;

    for (int i = 0; i < 16; i++)
      state[i] = plain[8*i +: 8];

    add_round_key(state, schedule, 0);
    for (int round = 1; round < 10; round++) begin
      sub_bytes(state);
      shift_rows(state);
      mix_columns(state);
      add_round_key(state, schedule, round);
    end
    sub_bytes(state);
    shift_rows(state);
    add_round_key(state, schedule, 10);

    for (int i = 0; i < 16; i++)
      cipher[8*i +: 8] = state[i];
    return cipher;
  endfunction

  // 128-nea2

  function automatic logic [127:0] nea2_counter_block(logic [31:0] count, logic [4:0] bearer,
                                                      logic direction, logic [63:0] index);
    logic [127:0] block = '0;
    for (int i = 0; i < 4; i++)
      block[8*i +: 8] = count[8*(3-i) +: 8];
    block[39:32] = {bearer, direction, 2'b00};
    for (int i = 0; i < 8; i++)
      block[8*(8+i) +: 8] = index[8*(7-i) +: 8];
    return block;
  endfunction

  function automatic void nea2_apply(logic [127:0] key, logic [31:0] count, logic [4:0] bearer,
                                     logic direction, ref bytes_t data, input int unsigned from);
    logic [127:0] keystream;
    for (int unsigned k = 0; from + k < data.size(); k++) begin
      if (k % 16 == 0)
        keystream = aes128_encrypt(key, nea2_counter_block(count, bearer, direction, 64'(k / 16)));
      data[from + k] ^= keystream[8*(k % 16) +: 8];
    end
  endfunction

  // headers

  function automatic bytes_t mac_subheader(logic [5:0] lcid, int unsigned sdu_length);
    bytes_t header;
    if (sdu_length > 65535)
      $error("ula_model: MAC SDU length %0d does not fit the L field", sdu_length);
    if (sdu_length <= 255) begin
      header.push_back({2'b00, lcid});
    end else begin
      header.push_back({2'b01, lcid});
      header.push_back(sdu_length[15:8]);
    end
    header.push_back(sdu_length[7:0]);
    return header;
  endfunction

  function automatic bytes_t rlc_header(logic [1:0] mode, logic [17:0] sn, logic poll = 1'b0);
    bytes_t header;
    case (mode)
      RLC_UM:
        header.push_back(8'h00);
      RLC_AM12: begin
        header.push_back({1'b1, poll, 2'b00, sn[11:8]});
        header.push_back(sn[7:0]);
      end
      RLC_AM18, 2'd3: begin
        header.push_back({1'b1, poll, 4'b0000, sn[17:16]});
        header.push_back(sn[15:8]);
        header.push_back(sn[7:0]);
      end
    endcase
    return header;
  endfunction

  function automatic bytes_t pdcp_header(logic sn18, logic [31:0] count);
    bytes_t header;
    if (sn18) begin
      header.push_back({6'b100000, count[17:16]});
      header.push_back(count[15:8]);
    end else begin
      header.push_back({4'b1000, count[11:8]});
    end
    header.push_back(count[7:0]);
    return header;
  endfunction

  // subpdu and padding

  function automatic int unsigned subpdu_size(context_t ctx, int unsigned packet_length);
    int unsigned sdu_length;
    bytes_t rlc = rlc_header(ctx.rlc_mode, ctx.rlc_sn);
    bytes_t pdcp = pdcp_header(ctx.pdcp_sn18, ctx.count);
    sdu_length = rlc.size() + pdcp.size() + packet_length;
    return (sdu_length <= 255 ? 2 : 3) + sdu_length;
  endfunction

  function automatic void build_subpdu(ref context_t ctx, input bytes_t packet,
                                       input int unsigned cipher_offset, ref bytes_t out,
                                       input logic poll = 1'b0);
    bytes_t rlc = rlc_header(ctx.rlc_mode, ctx.rlc_sn, poll);
    bytes_t pdcp = pdcp_header(ctx.pdcp_sn18, ctx.count);
    bytes_t mac = mac_subheader(ctx.lcid, rlc.size() + pdcp.size() + packet.size());

    // uplink only, so the direction bit is 0
    if (ctx.cipher)
      nea2_apply(ctx.key, ctx.count, ctx.nea_bearer, 1'b0, packet, cipher_offset);

    foreach (mac[i])    out.push_back(mac[i]);
    foreach (rlc[i])    out.push_back(rlc[i]);
    foreach (pdcp[i])   out.push_back(pdcp[i]);
    foreach (packet[i]) out.push_back(packet[i]);

    // context update
    ctx.count = ctx.count + 1;
    case (ctx.rlc_mode)
      RLC_AM12: ctx.rlc_sn = {6'd0, 12'(ctx.rlc_sn[11:0] + 12'd1)};
      RLC_AM18, 2'd3: ctx.rlc_sn = ctx.rlc_sn + 18'd1;
      default: ;
    endcase
  endfunction

  function automatic void pad_block(ref bytes_t block, input int unsigned size);
    if (block.size() > size) begin
      $error("ula_model: block holds %0d bytes, more than its size %0d", block.size(), size);
      return;
    end
    if (block.size() == size)
      return;
    block.push_back(MAC_PADDING);
    while (block.size() < size)
      block.push_back(8'h00);
  endfunction

  // descriptor checks, as error causes

  localparam int unsigned CAUSE_NONE   = 0;
  localparam int unsigned CAUSE_KIND   = 4;
  localparam int unsigned CAUSE_LENGTH = 6;

  localparam longint unsigned ADDRESS_TOP = 64'd1 << 40;

  function automatic int unsigned block_cause(logic [63:0] word0, logic [63:0] word1);
    longint unsigned address = 64'(word1[39:0]);
    longint unsigned size = 64'(word0[27:8]);
    if (word0[1:0] != 2'd1 || word0[7:2] != 0 || word0[63:28] != 0 || word1[63:40] != 0)
      return CAUSE_KIND;
    if (size == 0 || address % 64 != 0 || address + size > ADDRESS_TOP)
      return CAUSE_KIND;
    return CAUSE_NONE;
  endfunction

  function automatic int unsigned fragment_cause(logic [63:0] word);
    longint unsigned address = 64'(word[39:0]);
    longint unsigned length = 64'(word[55:40]);
    if (length == 0 || address + length > ADDRESS_TOP)
      return CAUSE_LENGTH;
    return CAUSE_NONE;
  endfunction

endpackage
