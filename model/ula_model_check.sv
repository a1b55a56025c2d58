module ula_model_check;
  import ula_model::*;

  int failures = 0;

  function automatic void report(bit ok, string what);
    $display("%s %s", ok ? "PASS" : "FAIL", what);
    if (!ok)
      failures++;
  endfunction

  function automatic string bytes_text(bytes_t data);
    string text = "";
    foreach (data[i])
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  function automatic string block_text(logic [127:0] block);
    string text = "";
    for (int i = 0; i < 16; i++)
      text = {text, $sformatf("%02x", block[8*i +: 8])};
    return text;
  endfunction

  // vector file parsing

  function automatic int hex_digit(int character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // a malformed string returns ok = 0 so that a damaged file fails
  function automatic bytes_t hex_bytes(string text, output bit ok);
    bytes_t data;
    int high, low;
    ok = text.len() > 0 && text.len() % 2 == 0;
    for (int i = 0; ok && i < text.len(); i += 2) begin
      high = hex_digit(int'(text[i]));
      low = hex_digit(int'(text[i+1]));
      ok = high >= 0 && low >= 0;
      data.push_back(byte'(16*high + low));
    end
    return data;
  endfunction

  function automatic logic [127:0] hex_block(string text, output bit ok);
    bytes_t data = hex_bytes(text, ok);
    logic [127:0] block = '0;
    ok = ok && data.size() == 16;
    for (int i = 0; ok && i < 16; i++)
      block[8*i +: 8] = data[i];
    return block;
  endfunction

  function automatic logic [31:0] hex_number(string text, int width, output bit ok);
    bytes_t data = hex_bytes(text, ok);
    logic [31:0] value = 0;
    foreach (data[i])
      value = {value[23:0], data[i]};
    ok = ok && data.size() <= 4 && 64'(value) < (64'd1 << width);
    return value;
  endfunction

  function automatic int open_vectors(string plusarg, string fallback, output string path);
    int fd;
    if (!$value$plusargs({plusarg, "=%s"}, path))
      path = fallback;
    fd = $fopen(path, "r");
    if (fd == 0)
      report(0, $sformatf("cannot open %s", path));
    return fd;
  endfunction

  // true for a "name value" line, false for a comment or a blank line
  function automatic bit next_field(int fd, output string name, output string value);
    string line;
    while ($fgets(line, fd) > 0) begin
      name = "";
      value = "";
      if ($sscanf(line, "%s %s", name, value) < 1 || name[0] == "#")
        continue;
      return 1;
    end
    return 0;
  endfunction

  // aes-128

  task automatic check_aes();
    string path, name, value;
    int fd;
    int vectors = 0;
    bit ok, fields_ok = 1, have_key = 0, have_plain = 0;
    logic [127:0] key, plain, expected, actual;

    fd = open_vectors("aes_vectors", "tests/cases/aes128_fips197.txt", path);
    if (fd == 0)
      return;

    while (next_field(fd, name, value)) begin
      case (name)
        "key":       begin key = hex_block(value, ok); have_key = 1; end
        "plaintext": begin plain = hex_block(value, ok); have_plain = 1; end
        "ciphertext": begin
          expected = hex_block(value, ok);
          vectors++;
          if (!(ok && fields_ok && have_key && have_plain)) begin
            report(0, $sformatf("aes vector %0d in %s is malformed", vectors, path));
          end else begin
            actual = aes128_encrypt(key, plain);
            report(actual === expected, $sformatf("aes vector %0d key %s got %s", vectors,
                                                  block_text(key), block_text(actual)));
          end
          fields_ok = 1;
          have_key = 0;
          have_plain = 0;
          continue;
        end
        default: ok = 0;
      endcase
      fields_ok &= ok;
    end
    $fclose(fd);

    if (vectors == 0)
      report(0, $sformatf("no aes vector in %s", path));
  endtask

  // 128-nea2

  // compare the leading length_bits bits only
  function automatic bit same_bits(bytes_t actual, bytes_t expected, int unsigned length_bits);
    int unsigned whole = length_bits / 8;
    int unsigned tail = length_bits % 8;
    byte unsigned mask = byte'(8'hFF << (8 - tail));
    if (actual.size() < (length_bits + 7) / 8 || expected.size() < (length_bits + 7) / 8)
      return 0;
    for (int unsigned i = 0; i < whole; i++)
      if (actual[i] !== expected[i])
        return 0;
    return tail == 0 || (actual[whole] & mask) === (expected[whole] & mask);
  endfunction

  function automatic void check_nea2_vector(string set, logic [127:0] key, logic [31:0] count,
                                            logic [4:0] bearer, logic direction, int unsigned length_bits,
                                            bytes_t plain, bytes_t expected);
    bytes_t prefix = '{8'hA5, 8'h5A, 8'h00, 8'hFF, 8'h3C};
    bytes_t packet = {prefix, plain};
    bytes_t data = plain;
    bytes_t subpdu;
    context_t ctx;
    int unsigned header_length;

    nea2_apply(key, count, bearer, direction, data, 0);
    report(same_bits(data, expected, length_bits),
           $sformatf("eea2 set %s length %0d got %s", set, length_bits, bytes_text(data)));

    // same keystream when ciphering starts after five clear bytes
    data = packet;
    nea2_apply(key, count, bearer, direction, data, prefix.size());
    report(data[0:prefix.size()-1] == prefix && same_bits(data[prefix.size():$], expected, length_bits),
           $sformatf("eea2 set %s from %0d", set, prefix.size()));

    // an uplink set also goes through a whole subPDU
    if (direction != 0)
      return;
    ctx = '{key: key, count: count, rlc_sn: 18'h3FFFF, nea_bearer: bearer, lcid: 6'd5,
            rlc_mode: RLC_AM18, pdcp_sn18: 1, cipher: 1, enable: 1, reserved: '0};
    build_subpdu(ctx, packet, prefix.size(), subpdu);
    header_length = 3 + 3 + (packet.size() + 6 <= 255 ? 2 : 3);
    report(subpdu.size() == header_length + packet.size()
           && subpdu[header_length:header_length + prefix.size() - 1] == prefix
           && same_bits(subpdu[header_length + prefix.size():$], expected, length_bits)
           && ctx.count == count + 1 && ctx.rlc_sn == 0,
           $sformatf("eea2 set %s through build_subpdu %s", set, bytes_text(subpdu)));
  endfunction

  task automatic check_nea2();
    string path, name, value;
    int fd;
    int vectors = 0;
    bit ok, fields_ok = 1;
    int seen = 0;
    string set = "?";
    logic [127:0] key;
    logic [31:0] count;
    logic [4:0] bearer;
    logic direction;
    int unsigned length_bits;
    bytes_t plain, expected;

    fd = open_vectors("eea2_vectors", "tests/cases/eea2_ts33401.txt", path);
    if (fd == 0)
      return;

    while (next_field(fd, name, value)) begin
      ok = 1;
      case (name)
        "set":        set = value;
        "key":        begin key = hex_block(value, ok); seen |= 1; end
        "count":      begin count = hex_number(value, 32, ok); seen |= 2; end
        "bearer":     begin bearer = 5'(hex_number(value, 5, ok)); seen |= 4; end
        "direction":  begin direction = 1'(hex_number({"0", value}, 1, ok)); seen |= 8; end
        "length":     begin ok = $sscanf(value, "%d", length_bits) == 1 && length_bits > 0; seen |= 16; end
        "plaintext":  begin plain = hex_bytes(value, ok); seen |= 32; end
        "ciphertext": begin
          expected = hex_bytes(value, ok);
          vectors++;
          fields_ok &= ok && seen == 63 && plain.size() == (length_bits + 7) / 8
                       && expected.size() == plain.size();
          if (!fields_ok)
            report(0, $sformatf("eea2 set %s in %s is malformed", set, path));
          else
            check_nea2_vector(set, key, count, bearer, direction, length_bits, plain, expected);
          fields_ok = 1;
          seen = 0;
          set = "?";
          continue;
        end
        default: ok = 0;
      endcase
      fields_ok &= ok;
    end
    $fclose(fd);

    if (vectors == 0)
      report(0, $sformatf("no eea2 vector in %s", path));
  endtask

  // header builders

  function automatic void check_bytes(string what, bytes_t actual, bytes_t expected);
    report(actual == expected, $sformatf("%s got %s expected %s", what, bytes_text(actual), bytes_text(expected)));
  endfunction

  function automatic void check_block(string what, logic [127:0] actual, string expected);
    report(block_text(actual) == expected, $sformatf("%s got %s", what, block_text(actual)));
  endfunction

  function automatic void check_headers();
    check_bytes("rlc um sn 3ffff", rlc_header(RLC_UM, 18'h3FFFF), '{8'h00});
    check_bytes("rlc am12 sn 123", rlc_header(RLC_AM12, 18'h00123), '{8'h81, 8'h23});
    check_bytes("rlc am18 sn 2abcd", rlc_header(RLC_AM18, 18'h2ABCD), '{8'h82, 8'hAB, 8'hCD});
    check_bytes("pdcp 12 count 12345abc", pdcp_header(0, 32'h1234_5ABC), '{8'h8A, 8'hBC});
    check_bytes("pdcp 18 count 00034567", pdcp_header(1, 32'h0003_4567), '{8'h83, 8'h45, 8'h67});
    check_bytes("mac lcid 4 length 20", mac_subheader(6'd4, 20), '{8'h04, 8'h14});
    check_bytes("mac lcid 32 length 255", mac_subheader(6'd32, 255), '{8'h20, 8'hFF});
    check_bytes("mac lcid 32 length 256", mac_subheader(6'd32, 256), '{8'h60, 8'h01, 8'h00});
    check_bytes("mac lcid 4 length 300", mac_subheader(6'd4, 300), '{8'h44, 8'h01, 8'h2C});
    check_bytes("mac lcid 1 length 65535", mac_subheader(6'd1, 65535), '{8'h41, 8'hFF, 8'hFF});

    // the vectors stop at block 7, so the upper index bytes are checked here
    check_block("nea2 counter block index 102", nea2_counter_block(32'h398A_59B4, 5'h15, 1, 64'h0102),
                "398a59b4ac0000000000000000000102");
    check_block("nea2 counter block index 0123456789abcdef",
                nea2_counter_block(32'hFFFF_FFFE, 5'h1F, 0, 64'h0123_4567_89AB_CDEF),
                "fffffffef80000000123456789abcdef");
  endfunction

  function automatic void check_subpdu();
    context_t ctx, previous;
    bytes_t out = '{8'hEE};
    bytes_t packet;
    logic [255:0] row;

    // am 12-bit sn and 12-bit pdcp sn both wrap, no ciphering
    ctx = '{key: '1, count: 32'h1000_0FFF, rlc_sn: 18'h00FFF, nea_bearer: 5'd3, lcid: 6'd4,
            rlc_mode: RLC_AM12, pdcp_sn18: 0, cipher: 0, enable: 1, reserved: '0};
    report(subpdu_size(ctx, 3) == 9, "subpdu_size am12 packet 3");
    build_subpdu(ctx, '{8'h01, 8'h02, 8'h03}, 0, out);
    check_bytes("subpdu am12 clear", out, '{8'hEE, 8'h04, 8'h07, 8'h8F, 8'hFF, 8'h8F, 8'hFF, 8'h01, 8'h02, 8'h03});
    report(ctx.count == 32'h1000_1000 && ctx.rlc_sn == 0, "subpdu am12 context update");

    // um keeps its sn, a long packet takes the 3-byte subheader
    ctx.rlc_mode = RLC_UM;
    ctx.rlc_sn = 18'h2_1234;
    ctx.pdcp_sn18 = 1;
    report(subpdu_size(ctx, 251) == 257 && subpdu_size(ctx, 252) == 259, "subpdu_size um around the f bit");
    out.delete();
    packet.delete();
    repeat (252) packet.push_back(8'h77);
    build_subpdu(ctx, packet, 0, out);
    report(out.size() == 259, "subpdu um 252 size");
    check_bytes("subpdu um 252 headers", out[0:6], '{8'h44, 8'h01, 8'h00, 8'h00, 8'h80, 8'h10, 8'h00});
    report(ctx.count == 32'h1000_1001 && ctx.rlc_sn == 18'h2_1234, "subpdu um context update");

    // am 18-bit sn wraps
    ctx.rlc_mode = RLC_AM18;
    ctx.rlc_sn = 18'h3FFFF;
    previous = ctx;
    out.delete();
    build_subpdu(ctx, '{8'h00}, 0, out);
    report(ctx.rlc_sn == 0 && ctx.count == previous.count + 1, "subpdu am18 sn wraps");

    // context row layout
    ctx = '{key: 128'h0F0E0D0C_0B0A0908_07060504_03020100, count: 32'hA1B2C3D4, rlc_sn: 18'h2ABCD,
            nea_bearer: 5'd21, lcid: 6'd33, rlc_mode: RLC_AM18, pdcp_sn18: 1, cipher: 1, enable: 0,
            reserved: 62'h2AAA_5555_0F0F_F0F0};
    row = context_pack(ctx);
    report(row[7:0] == 8'h00 && row[127:120] == 8'h0F && row[159:128] == 32'hA1B2C3D4
           && row[177:160] == 18'h2ABCD && row[182:178] == 5'd21 && row[188:183] == 6'd33
           && row[190:189] == 2'd2 && row[193:191] == 3'b011 && row[255:194] == 62'h2AAA_5555_0F0F_F0F0,
           $sformatf("context_pack %064x", row));
    report(context_pack(context_unpack(row)) === row, "context_unpack round trip");
  endfunction

  function automatic void check_padding();
    int unsigned tails[4] = '{0, 1, 2, 16};
    bytes_t block, expected;
    foreach (tails[t]) begin
      block = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05};
      expected = block;
      if (tails[t] > 0) begin
        expected.push_back(8'h3F);
        repeat (tails[t] - 1) expected.push_back(8'h00);
      end
      pad_block(block, 5 + tails[t]);
      check_bytes($sformatf("pad_block tail %0d", tails[t]), block, expected);
    end
  endfunction

  function automatic void check_block_cause(string what, logic [63:0] word0, logic [63:0] word1,
                                             int unsigned expected);
    int unsigned actual = block_cause(word0, word1);
    report(actual == expected, $sformatf("block %s cause %0d expected %0d", what, actual, expected));
  endfunction

  function automatic void check_fragment_cause(string what, logic [63:0] word, int unsigned expected);
    int unsigned actual = fragment_cause(word);
    report(actual == expected, $sformatf("fragment %s cause %0d expected %0d", what, actual, expected));
  endfunction

  function automatic logic [63:0] block_head(logic [19:0] size);
    return {36'd0, size, 8'h01};
  endfunction

  function automatic logic [63:0] fragment(logic [39:0] address, logic [15:0] length);
    return {8'd0, length, address};
  endfunction

  function automatic void check_descriptors();
    int unsigned reserved[4] = '{2, 7, 28, 63};

    check_block_cause("legal", block_head(20'd1000), 64'h80_0000_0040, CAUSE_NONE);
    check_block_cause("size 0", block_head(20'd0), 64'h80_0000_0040, CAUSE_KIND);
    check_block_cause("address 32 past a line", block_head(20'd1000), 64'h80_0000_0060, CAUSE_KIND);
    check_block_cause("kind 3", block_head(20'd1000) | 64'd2, 64'h80_0000_0040, CAUSE_KIND);

    // reserved bits, at each end of each field
    foreach (reserved[i])
      check_block_cause($sformatf("word 0 bit %0d", reserved[i]), block_head(20'd1000) | 64'd1 << reserved[i],
                        64'h80_0000_0040, CAUSE_KIND);
    check_block_cause("word 1 bit 40", block_head(20'd1000), 64'h80_0000_0040 | 64'd1 << 40, CAUSE_KIND);
    check_block_cause("word 1 bit 63", block_head(20'd1000), 64'h80_0000_0040 | 64'd1 << 63, CAUSE_KIND);

    // buffers at the top of the address space
    check_block_cause("ending at 2^40", block_head(20'd1024), 64'hFF_FFFF_FC00, CAUSE_NONE);
    check_block_cause("one byte past 2^40", block_head(20'd1025), 64'hFF_FFFF_FC00, CAUSE_KIND);
    check_block_cause("last line", block_head(20'd64), 64'hFF_FFFF_FFC0, CAUSE_NONE);
    check_block_cause("last line and a byte", block_head(20'd65), 64'hFF_FFFF_FFC0, CAUSE_KIND);
    check_block_cause("largest below the top", block_head(20'hFFFFF), 64'hFF_FFF0_0000, CAUSE_NONE);
    check_block_cause("largest across the top", block_head(20'hFFFFF), 64'hFF_FFF0_0040, CAUSE_KIND);
    check_block_cause("largest across 2^39", block_head(20'hFFFFF), 64'h7F_FFFF_FFC0, CAUSE_NONE);

    check_fragment_cause("legal", fragment(40'h12_3456_789A, 16'd1500), CAUSE_NONE);
    check_fragment_cause("length 0", fragment(40'h12_3456_789A, 16'd0), CAUSE_LENGTH);
    check_fragment_cause("ignored bits", fragment(40'h12_3456_789A, 16'd1500) | 64'hFF << 56, CAUSE_NONE);
    check_fragment_cause("last byte", fragment(40'hFF_FFFF_FFFF, 16'd1), CAUSE_NONE);
    check_fragment_cause("last byte and one past", fragment(40'hFF_FFFF_FFFF, 16'd2), CAUSE_LENGTH);
    check_fragment_cause("ending at 2^40", fragment(40'hFF_FFFF_FF9C, 16'd100), CAUSE_NONE);
    check_fragment_cause("one byte past 2^40", fragment(40'hFF_FFFF_FF9C, 16'd101), CAUSE_LENGTH);
    check_fragment_cause("longest ending at 2^40", fragment(40'hFF_FFFF_0001, 16'hFFFF), CAUSE_NONE);
    check_fragment_cause("longest one past", fragment(40'hFF_FFFF_0002, 16'hFFFF), CAUSE_LENGTH);
    check_fragment_cause("longest, high bits not all ones", fragment(40'hFE_FFFF_FFFF, 16'hFFFF), CAUSE_NONE);
  endfunction

  initial begin
    check_aes();
    check_nea2();
    check_headers();
    check_subpdu();
    check_padding();
    check_descriptors();

    if (failures == 0) begin
      $display("MODEL PASS");
      $finish;
    end else begin
      $display("%0d checks failed", failures);
      $fatal(1, "MODEL FAIL");
    end
  end

endmodule
