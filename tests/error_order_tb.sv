`timescale 1ns / 1fs

module error_order_tb;

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h004;
  localparam logic [9:0] STATUS = 10'h008;
  localparam logic [9:0] IRQ_STATUS = 10'h00C;
  localparam logic [9:0] IRQ_ENABLE = 10'h010;
  localparam logic [9:0] RING_BASE_LO = 10'h014;
  localparam logic [9:0] RING_BASE_HI = 10'h018;
  localparam logic [9:0] RING_SLOTS = 10'h01C;
  localparam logic [9:0] RING_POSTED = 10'h020;
  localparam logic [9:0] RING_NEXT = 10'h024;
  localparam logic [9:0] BLOCKS_DONE = 10'h028;
  localparam logic [9:0] BLOCKS_FAILED = 10'h02C;
  localparam logic [9:0] ERROR_CAUSE = 10'h030;
  localparam logic [9:0] ERROR_SLOT = 10'h034;
  localparam logic [9:0] CTX_DATA0 = 10'h040;
  localparam logic [9:0] CTX_COMMAND = 10'h060;

  localparam int KIND = 4;
  localparam int FRAGMENTS = 5;
  localparam int LENGTH = 6;
  localparam int OFFSET = 7;
  localparam int SPACE = 8;
  localparam int BEARER = 9;
  localparam int COUNT = 10;
  localparam int SEQUENCE = 11;

  // context rows
  localparam int FILL = 9;
  localparam int GOOD = 17;
  localparam int SPENT = 33;
  localparam int DISABLED = 46;
  localparam int DISABLED_SPENT = 63;

  localparam logic [39:0] RING_BASE = 40'h12_3400_0100;
  localparam int SLOTS = 64;
  localparam logic [39:0] BUFFER_BASE = 40'h20_0000_0000;
  localparam logic [39:0] FRAGMENT_BASE = 40'h30_0000_0013;
  localparam int CASES = 35;

  localparam int ACK_LIMIT = 200;
  localparam realtime STOP_LIMIT = 20us;
  localparam realtime IDLE_LIMIT = 40us;
  localparam realtime RUN_LIMIT = 3ms;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic [4:0]   axi_rd_arid;
  logic [39:0]  axi_rd_araddr;
  logic [7:0]   axi_rd_arlen;
  logic         axi_rd_arvalid;
  logic         axi_rd_arready = 1'b0;
  logic [4:0]   axi_rd_rid = '0;
  logic [127:0] axi_rd_rdata = '0;
  logic [1:0]   axi_rd_rresp = '0;
  logic         axi_rd_rlast = 1'b0;
  logic         axi_rd_rvalid = 1'b0;
  logic         axi_rd_rready;

  logic [39:0]  axi_wr_awaddr;
  logic [7:0]   axi_wr_awlen;
  logic         axi_wr_awvalid;
  logic         axi_wr_awready = 1'b0;
  logic [127:0] axi_wr_wdata;
  logic [15:0]  axi_wr_wstrb;
  logic         axi_wr_wlast;
  logic         axi_wr_wvalid;
  logic         axi_wr_wready = 1'b0;
  logic [1:0]   axi_wr_bresp = '0;
  logic         axi_wr_bvalid = 1'b0;
  logic         axi_wr_bready;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         irq;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  ula dut (.*);

  // clocks
  realtime core_period = 0.9375ns;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2) core_clk = ~core_clk;
    end
  end

  // reg_clk starts at an odd offset so that the two clocks drift against each other
  initial begin
    #1.7ns;
    forever begin
      #2ns reg_clk = ~reg_clk;
    end
  end

  // case bookkeeping
  typedef struct {
    string name;
    int    cause;
    int    slot;
    int    done;
    int    failed;
  } expect_t;

  typedef struct {
    logic [39:0] address;
    int          length;
  } range_t;

  expect_t expected;
  string   problems [$];
  bit      dead = 1'b0;
  int      case_index = -1;

  function automatic void problem(string message);
    problems.push_back(message);
    $error("case %0d: %s", case_index, message);
  endfunction

  function automatic string pad(string text, int width);
    string padded = text;

    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic string cause_name(int cause);
    case (cause)
      0: return "none";
      1: return "RING_READ";
      2: return "DATA_READ";
      3: return "WRITE";
      4: return "KIND";
      5: return "FRAGMENTS";
      6: return "LENGTH";
      7: return "OFFSET";
      8: return "SPACE";
      9: return "BEARER";
      10: return "COUNT";
      11: return "SEQUENCE";
      default: return "?";
    endcase
  endfunction

  // memory of 16-byte lines, where an unwritten line reads as a pattern of its address
  logic [127:0] memory [logic [35:0]];

  function automatic logic [127:0] read_line(logic [35:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return {line[31:0] ^ 32'hA5A5_0000, ~line[31:0], line[31:0], 32'h0BAD_F00D};
  endfunction

  // ring layout
  int     first_slot;
  int     next_slot;
  range_t forbidden [$];
  range_t last_fragments [$];
  logic [39:0] fragment_next;

  function automatic void put_word(int slot, int word, logic [63:0] value);
    logic [35:0] line = RING_BASE[39:4] + 36'((slot + word / 2) % SLOTS);
    logic [127:0] data = memory.exists(line) ? memory[line] : '0;

    if (word % 2 == 0) begin
      data[63:0] = value;
    end else begin
      data[127:64] = value;
    end
    memory[line] = data;
  endfunction

  function automatic int put_descriptor(logic [63:0] words [$]);
    int slot = next_slot;

    last_fragments.delete();
    foreach (words[index]) begin
      put_word(slot, index, words[index]);
    end
    next_slot += (words.size() + 1) / 2;
    return slot;
  endfunction

  function automatic int block(int size, logic [39:0] address, logic [63:0] reserved = '0);
    logic [63:0] words [$];

    words.push_back(64'h1 | (64'(size) << 8) | reserved);
    words.push_back(64'(address));
    return put_descriptor(words);
  endfunction

  function automatic int open_block(int size);
    return block(size, BUFFER_BASE + 40'(case_index) * 40'h20_0000);
  endfunction

  function automatic logic [63:0] fragment(logic [39:0] address, int length);
    return {8'h00, 16'(length), address};
  endfunction

  function automatic int subpdu_words(bit last, int row, int offset, logic [63:0] fragments [$]);
    logic [63:0] words [$];
    range_t      ranges [$];
    int          slot;

    words.push_back({32'h0, 16'(offset), 2'b00, 6'(row), 1'b0, 1'b0, 3'(fragments.size()), last, 2'b00});
    foreach (fragments[index]) begin
      words.push_back(fragments[index]);
      ranges.push_back('{fragments[index][39:0], int'(fragments[index][55:40])});
    end
    slot = put_descriptor(words);
    last_fragments = ranges;
    return slot;
  endfunction

  function automatic int subpdu(bit last, int row, int offset, int lengths [$]);
    logic [63:0] fragments [$];

    foreach (lengths[index]) begin
      fragments.push_back(fragment(fragment_next, lengths[index]));
      fragment_next += 40'(lengths[index]) + 40'h31;
    end
    return subpdu_words(last, row, offset, fragments);
  endfunction

  // the descriptor that stops the ring, whose fragments must never be read
  function automatic void fault(int slot);
    expected.slot = slot;
    forbidden = last_fragments;
  endfunction

  function automatic void fill();
    void'(subpdu(1'b0, FILL, 0, {100}));
  endfunction

  // a block of 128 bytes that holds 105 (subheader 2, RLC 1, PDCP 2, packet 100), leaving 23
  function automatic void small_block();
    void'(open_block(128));
    fill();
  endfunction

  function automatic void expect_case(string name, int cause, int done, int failed);
    expected.name = name;
    expected.cause = cause;
    expected.done = done;
    expected.failed = failed;
  endfunction

  function automatic void build(int index);
    memory.delete();
    forbidden.delete();
    first_slot = (index * 7) % 48;
    next_slot = first_slot;
    fragment_next = FRAGMENT_BASE;
    case_index = index;

    case (index)
      0: begin
        expect_case("SPACE + COUNT", SPACE, 1, 1);
        small_block();
        fault(subpdu(1'b1, SPENT, 0, {40}));
      end
      1: begin
        expect_case("COUNT alone", COUNT, 1, 1);
        small_block();
        fault(subpdu(1'b1, SPENT, 0, {10}));
      end
      2: begin
        expect_case("SPACE alone", SPACE, 1, 1);
        small_block();
        fault(subpdu(1'b1, GOOD, 0, {40}));
      end
      3: begin
        expect_case("SPACE short by one byte + COUNT", SPACE, 1, 1);
        small_block();
        fault(subpdu(1'b1, SPENT, 0, {19}));
      end
      4: begin
        expect_case("exact fit + COUNT", COUNT, 1, 1);
        small_block();
        fault(subpdu(1'b1, SPENT, 0, {18}));
      end
      5: begin
        expect_case("BEARER + SPACE", BEARER, 1, 1);
        small_block();
        fault(subpdu(1'b1, DISABLED, 0, {40}));
      end
      6: begin
        expect_case("BEARER + COUNT", BEARER, 1, 1);
        small_block();
        fault(subpdu(1'b1, DISABLED_SPENT, 0, {10}));
      end
      7: begin
        expect_case("BEARER + LENGTH (MAC SDU) + SPACE", BEARER, 1, 1);
        small_block();
        fault(subpdu(1'b1, DISABLED, 0, {32768, 32768}));
      end
      8: begin
        expect_case("OFFSET + COUNT", OFFSET, 1, 1);
        small_block();
        fault(subpdu(1'b1, SPENT, 200, {10}));
      end
      9: begin
        expect_case("OFFSET + BEARER", OFFSET, 1, 1);
        small_block();
        fault(subpdu(1'b1, DISABLED, 200, {10}));
      end
      10: begin
        expect_case("OFFSET + SPACE", OFFSET, 1, 1);
        small_block();
        fault(subpdu(1'b1, GOOD, 200, {40}));
      end
      11: begin
        expect_case("OFFSET + BEARER + SPACE + COUNT", OFFSET, 1, 1);
        small_block();
        fault(subpdu(1'b1, DISABLED_SPENT, 200, {40}));
      end
      12: begin
        expect_case("OFFSET + LENGTH (MAC SDU 65,536) + SPACE", OFFSET, 1, 1);
        small_block();
        fault(subpdu(1'b1, GOOD, 65535, {65533}));
      end
      13: begin
        expect_case("OFFSET equal to the packet length", OFFSET, 1, 1);
        small_block();
        fault(subpdu(1'b1, GOOD, 10, {10}));
      end
      14: begin
        expect_case("OFFSET equal to the packet length, ciphering off", OFFSET, 1, 1);
        small_block();
        fault(subpdu(1'b1, FILL, 10, {10}));
      end
      15: begin
        expect_case("OFFSET with no open block", OFFSET, 0, 0);
        fault(subpdu(1'b1, GOOD, 200, {10}));
      end
      16: begin
        expect_case("SEQUENCE (no open block) + BEARER", SEQUENCE, 0, 0);
        fault(subpdu(1'b1, DISABLED, 0, {10}));
      end
      17: begin
        expect_case("SEQUENCE (no open block) + COUNT", SEQUENCE, 0, 0);
        fault(subpdu(1'b1, SPENT, 0, {10}));
      end
      18: begin
        expect_case("SEQUENCE (no open block) + LENGTH (MAC SDU)", SEQUENCE, 0, 0);
        fault(subpdu(1'b1, GOOD, 0, {32768, 32768}));
      end
      19: begin
        expect_case("SEQUENCE after a closed block + BEARER", SEQUENCE, 1, 0);
        void'(open_block(128));
        void'(subpdu(1'b1, FILL, 0, {100}));
        fault(subpdu(1'b1, DISABLED, 0, {10}));
      end
      20: begin
        expect_case("LENGTH (MAC SDU 65,539) + SPACE", LENGTH, 1, 1);
        small_block();
        fault(subpdu(1'b1, GOOD, 0, {32768, 32768}));
      end
      21: begin
        expect_case("LENGTH (MAC SDU 65,536) + SPACE", LENGTH, 1, 1);
        small_block();
        fault(subpdu(1'b1, GOOD, 0, {65533}));
      end
      22: begin
        expect_case("LENGTH (MAC SDU 65,539) + COUNT", LENGTH, 1, 1);
        void'(open_block(70000));
        fill();
        fault(subpdu(1'b1, SPENT, 0, {32768, 32768}));
      end
      23: begin
        expect_case("LENGTH (fragment of 0) + OFFSET", LENGTH, 1, 1);
        small_block();
        fault(subpdu(1'b1, GOOD, 200, {10, 0}));
      end
      24: begin
        expect_case("LENGTH (fragment of 0) + SEQUENCE + BEARER", LENGTH, 0, 0);
        fault(subpdu(1'b1, DISABLED, 0, {10, 0, 10}));
      end
      25: begin
        expect_case("LENGTH (fragment past the top) + SPACE + COUNT", LENGTH, 1, 1);
        small_block();
        fault(subpdu_words(1'b1, SPENT, 0, {fragment(40'hFF_FFFF_FFF0, 40)}));
      end
      26: begin
        expect_case("FRAGMENTS + SEQUENCE + OFFSET", FRAGMENTS, 0, 0);
        fault(subpdu(1'b1, GOOD, 0, {}));
      end
      27: begin
        expect_case("FRAGMENTS + BEARER + OFFSET", FRAGMENTS, 1, 1);
        small_block();
        fault(subpdu(1'b1, DISABLED, 0, {}));
      end
      28: begin
        expect_case("block while a block is open", SEQUENCE, 1, 1);
        small_block();
        fault(block(128, BUFFER_BASE + 40'h1000_0000));
      end
      29: begin
        expect_case("block at 32 bytes past 64 while open (KIND + SEQUENCE)", KIND, 1, 1);
        small_block();
        fault(block(128, BUFFER_BASE + 40'h1000_0020));
      end
      30: begin
        expect_case("block of size 0 while open (KIND + SEQUENCE)", KIND, 1, 1);
        small_block();
        fault(block(0, BUFFER_BASE + 40'h1000_0000));
      end
      31: begin
        expect_case("block with a reserved bit while open (KIND + SEQUENCE)", KIND, 1, 1);
        small_block();
        fault(block(128, BUFFER_BASE + 40'h1000_0000, 64'h1 << 40));
      end
      32: begin
        expect_case("block past the top while open (KIND + SEQUENCE)", KIND, 1, 1);
        small_block();
        fault(block(128, 40'hFF_FFFF_FFC0));
      end
      33: begin
        expect_case("kind 3 while a block is open", KIND, 1, 1);
        small_block();
        fault(put_descriptor({64'h3, 64'h0}));
      end
      34: begin
        expect_case("kind 2 with no open block", KIND, 0, 0);
        fault(put_descriptor({64'h2, 64'h0}));
      end
      default: begin
        $fatal(1, "no case %0d", index);
      end
    endcase

    // a good subPDU after the fault, which must never be dispatched
    void'(subpdu(1'b1, GOOD, 0, {10}));
  endfunction

  // axi read slave, one burst at a time in AR order
  typedef struct {
    logic [4:0]  id;
    logic [35:0] line;
    int          beats;
    longint      due;
  } burst_t;

  burst_t read_bursts [$];
  int     read_beat = 0;
  longint core_cycles = 0;

  function automatic void check_read(logic [4:0] id, logic [39:0] address, logic [7:0] length);
    longint first = address;
    longint last = longint'(address) + 16 * (longint'(length) + 1) - 1;

    if (id > 16) begin
      problem($sformatf("AR with ID %0d", id));
    end
    if (address[3:0] != 4'h0 || length > 15 || address[39:8] != 32'(last >> 8) || last >= 64'h100_0000_0000) begin
      problem($sformatf("AR at %h with length %0d", address, length));
    end
    if (id == 16) begin
      if (first < RING_BASE + 16 * first_slot || last >= RING_BASE + 16 * next_slot) begin
        problem($sformatf("ring fetch at %h, %0d beats, outside the posted slots %0d to %0d", address,
                          length + 1, first_slot, next_slot - 1));
      end
    end else begin
      foreach (forbidden[index]) begin
        if (forbidden[index].length > 0 && first < forbidden[index].address + forbidden[index].length &&
            last >= forbidden[index].address) begin
          problem($sformatf("gather read at %h of the stopped descriptor's fragment at %h", address,
                            forbidden[index].address));
        end
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_bursts.delete();
      read_beat = 0;
      axi_rd_arready <= 1'b0;
      axi_rd_rvalid <= 1'b0;
      axi_rd_rlast <= 1'b0;
    end else begin
      core_cycles++;
      if (axi_rd_arvalid === 1'b1 && axi_rd_arready) begin
        check_read(axi_rd_arid, axi_rd_araddr, axi_rd_arlen);
        read_bursts.push_back('{axi_rd_arid, axi_rd_araddr[39:4], int'(axi_rd_arlen) + 1,
                                core_cycles + $urandom_range(24, 8)});
      end

      if (axi_rd_rvalid && axi_rd_rready === 1'b1) begin
        read_beat++;
        if (read_beat == read_bursts[0].beats) begin
          void'(read_bursts.pop_front());
          read_beat = 0;
        end
      end

      axi_rd_arready <= 1'b1;
      if (read_bursts.size() > 0 && read_bursts[0].due <= core_cycles) begin
        axi_rd_rvalid <= 1'b1;
        axi_rd_rid <= read_bursts[0].id;
        axi_rd_rdata <= read_line(read_bursts[0].line + 36'(read_beat));
        axi_rd_rresp <= 2'b00;
        axi_rd_rlast <= read_beat + 1 == read_bursts[0].beats;
      end else begin
        axi_rd_rvalid <= 1'b0;
        axi_rd_rlast <= 1'b0;
      end
    end
  end

  // axi write slave, with B in order once both AW and the last W are in
  int write_bursts = 0;
  int write_lasts = 0;
  int write_responses = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_bursts = 0;
      write_lasts = 0;
      write_responses = 0;
      axi_wr_awready <= 1'b0;
      axi_wr_wready <= 1'b0;
      axi_wr_bvalid <= 1'b0;
    end else begin
      if (axi_wr_awvalid === 1'b1 && axi_wr_awready) begin
        if (axi_wr_awaddr[3:0] != 4'h0 || axi_wr_awlen > 15 ||
            axi_wr_awaddr[39:8] != 32'((longint'(axi_wr_awaddr) + 16 * longint'(axi_wr_awlen)) >> 8)) begin
          problem($sformatf("AW at %h with length %0d", axi_wr_awaddr, axi_wr_awlen));
        end
        write_bursts++;
      end
      if (axi_wr_wvalid === 1'b1 && axi_wr_wready && axi_wr_wlast === 1'b1) begin
        write_lasts++;
      end
      if (axi_wr_bvalid && axi_wr_bready === 1'b1) begin
        write_responses++;
      end

      axi_wr_awready <= 1'b1;
      axi_wr_wready <= 1'b1;
      axi_wr_bresp <= 2'b00;
      axi_wr_bvalid <= write_responses < (write_bursts < write_lasts ? write_bursts : write_lasts);
    end
  end

  // register port, driven and sampled on the falling edge of reg_clk
  task automatic access(bit write, logic [9:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;

    read_data = 'x;
    if (dead) begin
      return;
    end
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1) begin
      problem($sformatf("no acknowledge in %0d reg_clk cycles for %s at %h", ACK_LIMIT, write ? "write" : "read",
                        address));
      reg_req = 1'b0;
      dead = 1'b1;
      return;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0) begin
      problem($sformatf("acknowledge held for %0d reg_clk cycles after the request fell", ACK_LIMIT));
      dead = 1'b1;
    end
  endtask

  task automatic write_register(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;

    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [9:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic check_register(logic [9:0] address, logic [31:0] want, string name);
    logic [31:0] value;

    read_register(address, value);
    if (!dead && value !== want) begin
      problem($sformatf("%s reads %h, expected %h", name, value, want));
    end
  endtask

  task automatic wait_context(string what);
    logic [31:0] status;
    int polls = 0;

    do begin
      read_register(STATUS, status);
      polls++;
    end while (!dead && status[2] !== 1'b0 && polls < 20);
    if (!dead && status[3:2] !== 2'b00) begin
      problem($sformatf("%s: STATUS %h, CTX_BUSY or CTX_REFUSED set", what, status));
    end
  endtask

  // a bearer in unacknowledged mode with a 12-bit PDCP SN, so each subPDU carries 3 header bytes
  task automatic program_bearer(int row, logic [31:0] count, bit enabled, bit cipher);
    logic [31:0] words [8];
    logic [31:0] value;
    logic [4:0]  bearer = 5'(row);
    logic [5:0]  channel = 6'(row % 32 + 1);

    words[0] = 32'h0011_2233 ^ row;
    words[1] = 32'h4455_6677;
    words[2] = 32'h8899_AABB;
    words[3] = 32'hCCDD_EEFF;
    words[4] = count;
    words[5] = {1'b0, 2'd0, channel, bearer, 18'(row * 5)};
    words[6] = {30'h0, enabled, cipher};
    words[7] = '0;
    for (int index = 0; index < 8; index++) begin
      write_register(CTX_DATA0 + 10'(4 * index), words[index]);
    end
    write_register(CTX_COMMAND, 32'h100 | row);
    wait_context($sformatf("commit of row %0d", row));

    // read back through cleared staging words
    for (int index = 4; index < 7; index++) begin
      write_register(CTX_DATA0 + 10'(4 * index), '0);
    end
    write_register(CTX_COMMAND, row);
    wait_context($sformatf("read of row %0d", row));
    for (int index = 4; index < 7; index++) begin
      read_register(CTX_DATA0 + 10'(4 * index), value);
      if (!dead && value !== words[index]) begin
        problem($sformatf("row %0d word %0d reads %h after its commit of %h", row, index, value, words[index]));
      end
    end
  endtask

  task automatic reset_block();
    reg_req = 1'b0;
    reg_write = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(negedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    dead = 1'b0;
  endtask

  task automatic wait_status(int bit_index, realtime limit, output bit reached);
    logic [31:0] status;
    realtime start = $realtime;

    reached = 1'b0;
    while (!dead && $realtime - start < limit) begin
      read_register(STATUS, status);
      if (status[bit_index] === 1'b1) begin
        reached = 1'b1;
        return;
      end
    end
  endtask

  int passed = 0;
  string failures = "";

  task automatic run_case(int index);
    logic [31:0] value;
    logic [31:0] cause;
    logic [31:0] slot;
    logic [31:0] done;
    logic [31:0] failed;
    bit stopped;
    bit idle;
    bit raised = 1'b0;
    string line;

    problems.delete();
    reset_block();
    build(index);

    program_bearer(FILL, 32'h0000_1000, 1'b1, 1'b0);
    program_bearer(GOOD, 32'h0000_2000, 1'b1, 1'b1);
    program_bearer(SPENT, 32'hFFFF_FFFF, 1'b1, 1'b1);
    program_bearer(DISABLED, 32'h0000_4000, 1'b0, 1'b1);
    program_bearer(DISABLED_SPENT, 32'hFFFF_FFFF, 1'b0, 1'b1);

    write_register(RING_BASE_LO, RING_BASE[31:0]);
    write_register(RING_BASE_HI, 32'(RING_BASE[39:32]));
    write_register(RING_SLOTS, SLOTS);
    write_register(RING_NEXT, first_slot);
    write_register(RING_POSTED, next_slot % SLOTS);
    write_register(IRQ_ENABLE, 32'h2);
    check_register(RING_NEXT, first_slot, "RING_NEXT");
    check_register(STATUS, 32'h1, "STATUS before ENABLE");
    if (irq !== 1'b0) begin
      problem($sformatf("irq %b before ENABLE", irq));
    end

    // run to the stop
    write_register(CONTROL, 32'h1);
    wait_status(1, STOP_LIMIT, stopped);
    if (!stopped) begin
      problem($sformatf("STOPPED not set within %0t", STOP_LIMIT));
    end
    read_register(ERROR_CAUSE, cause);
    read_register(ERROR_SLOT, slot);
    if (stopped && (cause !== expected.cause || slot !== expected.slot)) begin
      problem($sformatf("stopped with %s (%0d) at slot %0d, expected %s (%0d) at slot %0d", cause_name(cause),
                        cause, slot, cause_name(expected.cause), expected.cause, expected.slot));
    end

    if (stopped) begin
      for (int cycle = 0; cycle < 8 && !raised; cycle++) begin
        @(negedge reg_clk);
        raised = irq === 1'b1;
      end
      if (!raised) begin
        problem("irq low after the stop with IRQ_ENABLE.ERROR set");
      end
      read_register(IRQ_STATUS, value);
      if (!dead && value[1] !== 1'b1) begin
        problem($sformatf("IRQ_STATUS %h after the stop", value));
      end
    end

    // the open block is closed and completes as failed
    wait_status(0, IDLE_LIMIT, idle);
    if (stopped && !idle) begin
      problem($sformatf("IDLE not set within %0t of the stop", IDLE_LIMIT));
    end
    read_register(BLOCKS_DONE, done);
    read_register(BLOCKS_FAILED, failed);
    if (stopped && idle && (done !== expected.done || failed !== expected.failed)) begin
      problem($sformatf("BLOCKS_DONE %0d and BLOCKS_FAILED %0d, expected %0d and %0d", done, failed, expected.done,
                        expected.failed));
    end
    if (stopped && idle) begin
      check_register(STATUS, 32'h3, "STATUS after the stop");
      check_register(IRQ_STATUS, expected.done > 0 ? 32'h3 : 32'h2, "IRQ_STATUS after the stop");
      check_register(ERROR_CAUSE, expected.cause, "ERROR_CAUSE once idle");
      check_register(ERROR_SLOT, expected.slot, "ERROR_SLOT once idle");
    end

    line = $sformatf("case %2d %s expect %s slot %2d, read %s slot %2d, blocks %0d/%0d", index,
                     pad(expected.name, 55), pad(cause_name(expected.cause), 9), expected.slot,
                     pad(cause_name(cause), 9), slot, done, failed);
    if (problems.size() == 0) begin
      passed++;
      $display("%s: ok", line);
    end else begin
      failures = {failures, $sformatf(" %0d", index)};
      $display("%s: failed", line);
      foreach (problems[number]) begin
        $display("  case %0d: %s", index, problems[number]);
      end
    end
  endtask

  initial begin
    #RUN_LIMIT;
    $display("FAIL error_order: time-out at %0t in case %0d", $realtime, case_index);
    $fatal(1);
  end

  initial begin
    logic [31:0] value;

    $timeformat(-9, 1, " ns", 0);
    reset_block();
    read_register(ID, value);
    if (value[31:8] !== 24'h554C41) begin
      $error("ID reads %h", value);
      $display("FAIL error_order: ID reads %h, no register port", value);
      $finish;
    end

    for (int index = 0; index < CASES; index++) begin
      run_case(index);
    end

    if (passed == CASES) begin
      $display("PASS error_order: %0d cases", CASES);
    end else begin
      $display("FAIL error_order: %0d of %0d cases failed (cases%s)", CASES - passed, CASES, failures);
    end
    $finish;
  end

endmodule
