typedef class ula_tb_read_state;
typedef class ula_tb_write_state;
typedef class ula_tb_reg_driver;

interface ula_tb_host (
  input logic core_clk,
  input logic reg_clk
);
  logic            core_rst_n = 0;
  logic            reg_rst_n = 0;
  logic            req = 0;
  logic            write = 0;
  logic [9:0]      address = '0;
  logic [31:0]     wdata = '0;
  logic [31:0]     rdata;
  logic            ack;
  logic            irq;
  longint unsigned cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;
endinterface

import ula_model::*;

// The sequences live in a class because the simulator copies a module task into every caller, which grows the
// generated code past what the compiler can build; class methods stay single functions.
class ula_tb_bench;

  localparam logic [9:0] REG_ID            = 10'h000;
  localparam logic [9:0] REG_CONTROL       = 10'h004;
  localparam logic [9:0] REG_STATUS        = 10'h008;
  localparam logic [9:0] REG_IRQ_STATUS    = 10'h00C;
  localparam logic [9:0] REG_IRQ_ENABLE    = 10'h010;
  localparam logic [9:0] REG_RING_BASE_LO  = 10'h014;
  localparam logic [9:0] REG_RING_BASE_HI  = 10'h018;
  localparam logic [9:0] REG_RING_SLOTS    = 10'h01C;
  localparam logic [9:0] REG_RING_POSTED   = 10'h020;
  localparam logic [9:0] REG_RING_NEXT     = 10'h024;
  localparam logic [9:0] REG_BLOCKS_DONE   = 10'h028;
  localparam logic [9:0] REG_BLOCKS_FAILED = 10'h02C;
  localparam logic [9:0] REG_ERROR_CAUSE   = 10'h030;
  localparam logic [9:0] REG_ERROR_SLOT    = 10'h034;
  localparam logic [9:0] REG_ERROR_BLOCK   = 10'h038;
  localparam logic [9:0] REG_CTX_DATA0     = 10'h040;
  localparam logic [9:0] REG_CTX_COMMAND   = 10'h060;

  localparam logic [31:0] ID_VALUE = 32'h554C4102;

  localparam longint unsigned ADDRESS_TOP = 64'h100_0000_0000;

  localparam int unsigned CAUSE_RING_READ = 1;
  localparam int unsigned CAUSE_DATA_READ = 2;
  localparam int unsigned CAUSE_WRITE     = 3;
  localparam int unsigned CAUSE_KIND      = 4;
  localparam int unsigned CAUSE_FRAGMENTS = 5;
  localparam int unsigned CAUSE_LENGTH    = 6;
  localparam int unsigned CAUSE_OFFSET    = 7;
  localparam int unsigned CAUSE_SPACE     = 8;
  localparam int unsigned CAUSE_BEARER    = 9;
  localparam int unsigned CAUSE_COUNT     = 10;
  localparam int unsigned CAUSE_SEQUENCE  = 11;

  virtual ula_tb_host host;
  ula_tb_read_state   rd;
  ula_tb_write_state  wr;
  ula_tb_reg_driver   port;
  real                core_period = 0.9375;
  int unsigned        errors = 0;
  longint unsigned    watchdog_cycles = 400000;
  longint unsigned    watchdog_start = 0;
  bit                 irq_done_only = 0;
  int unsigned        acked_at_clear = 0;
  int unsigned        irq_rises = 0;
  bit                 trace = 0;

  function new(virtual ula_tb_host host, ula_tb_read_state rd, ula_tb_write_state wr);
    this.host = host;
    this.rd = rd;
    this.wr = wr;
    port = new(host);
  endfunction

  function void fail(string text);
    errors++;
    $error("%s", text);
  endfunction

  // register access
  task reg_write_word(input logic [9:0] address, input logic [31:0] value);
    logic [31:0] unused;
    if (trace)
      $display("%0t register write 0x%03h 0x%08h", $time, address, value);
    port.access(1, address, value, unused);
  endtask

  // reg_wdata carries a changing pattern on reads, because a read must ignore it
  task reg_read_word(input logic [9:0] address, output logic [31:0] value);
    port.access(0, address, 32'h5A5A_A5A5 ^ 32'(port.accesses), value);
  endtask

  task reg_expect(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // scoreboard state
  typedef struct {
    bit               block;
    bit               placed;
    bit               registered;
    bit               inject;
    int unsigned      slots;
    int unsigned      slot;
    longint unsigned  position;
    int unsigned      number;
    longint unsigned  address;
    int unsigned      size;
    bit               last;
    int unsigned      bearer;
    int unsigned      offset;
    logic [7:0][63:0] words;
  } entry_t;

  entry_t          plan[$];
  bytes_t          packets[int];
  context_t        shadow[64];
  context_t        replay_shadow[64];
  bit              bearer_used[64];

  longint unsigned ring_base = 0;
  int unsigned     ring_slots = 16;
  longint unsigned tail = 0;
  longint unsigned posted_position = 0;
  longint unsigned held_position[$];
  int unsigned     held_number[$];
  int unsigned     blocks_seen = 0;
  int unsigned     next_number = 0;
  int unsigned     current_number = 0;

  int unsigned     done_total = 0;
  int unsigned     failed_total = 0;
  bit              failure_since_reset = 0;
  bit              failure_since_clear = 0;
  int unsigned     error_block_reset = 0;
  int unsigned     error_block_clear = 0;
  int unsigned     acked_base = 0;
  logic [31:0]     irq_enable_value = 0;
  bit              verify_contexts = 1;

  longint unsigned fragment_next = 40'hA0_0000_0000;
  longint unsigned block_next = 40'hC0_0000_0000;
  int unsigned     fragment_gap_min = 0;
  int unsigned     fragment_gap_max = 48;
  int unsigned     poll_percent = 0;

  // context rows
  function context_t random_context(logic [1:0] mode, logic sn18, logic cipher);
    context_t c;
    c.key = {$urandom, $urandom, $urandom, $urandom};
    c.count = $urandom_range(32'h7FFF_FFFF);
    c.rlc_sn = mode == 2'd2 ? 18'($urandom) : mode == 2'd1 ? 18'($urandom_range(4095)) : 18'd0;
    c.nea_bearer = 5'($urandom);
    c.lcid = 6'($urandom_range(32, 1));
    c.rlc_mode = mode;
    c.pdcp_sn18 = sn18;
    c.cipher = cipher;
    c.enable = 1;
    c.reserved = {$urandom, $urandom};
    return c;
  endfunction

  task ctx_wait(output logic [31:0] status);
    int unsigned polls = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      polls++;
    end while (status[2] && polls < 20);
    if (status[2])
      fail("CTX_BUSY stays set");
  endtask

  task ctx_commit(input int unsigned bearer, input logic [255:0] row, output bit refused);
    logic [31:0] status;
    for (int n = 0; n < 8; n++)
      reg_write_word(REG_CTX_DATA0 + 10'(4 * n), row[32*n +: 32]);
    reg_write_word(REG_CTX_COMMAND, 32'h100 | bearer);
    ctx_wait(status);
    refused = status[3];
  endtask

  task ctx_read(input int unsigned bearer, output logic [255:0] row);
    logic [31:0] status;
    reg_write_word(REG_CTX_COMMAND, bearer);
    ctx_wait(status);
    if (status[3])
      fail("CTX_REFUSED set after a context read");
    for (int n = 0; n < 8; n++)
      reg_read_word(REG_CTX_DATA0 + 10'(4 * n), row[32*n +: 32]);
  endtask

  task setup_bearer(input int unsigned bearer, input context_t c);
    bit refused;
    ctx_commit(bearer, context_pack(c), refused);
    if (refused)
      fail($sformatf("commit of bearer %0d refused", bearer));
    shadow[bearer] = c;
    bearer_used[bearer] = 1;
  endtask

  task check_contexts();
    logic [255:0] row;
    if (!verify_contexts)
      return;
    for (int b = 0; b < 64; b++)
      if (bearer_used[b]) begin
        ctx_read(b, row);
        if (row !== context_pack(shadow[b]))
          fail($sformatf("bearer %0d context: count 0x%08h sn 0x%05h, expected count 0x%08h sn 0x%05h (row %064h)",
                         b, row[159:128], row[177:160], shadow[b].count, shadow[b].rlc_sn, row));
      end
  endtask

  // after a core reset the walker may have consumed any number of the posted descriptors
  task resync_contexts(input int unsigned limit);
    logic [255:0] row;
    for (int b = 0; b < 64; b++)
      if (bearer_used[b]) begin
        context_t c;
        int unsigned delta;
        ctx_read(b, row);
        c = context_unpack(row);
        delta = c.count - shadow[b].count;
        if (c.key !== shadow[b].key || c.lcid !== shadow[b].lcid || c.rlc_mode !== shadow[b].rlc_mode ||
            c.pdcp_sn18 !== shadow[b].pdcp_sn18 || c.cipher !== shadow[b].cipher || c.enable !== shadow[b].enable ||
            c.nea_bearer !== shadow[b].nea_bearer || c.reserved !== shadow[b].reserved)
          fail($sformatf("bearer %0d context changed across core reset: %064h", b, row));
        if (delta > limit)
          fail($sformatf("bearer %0d COUNT moved by %0d across core reset", b, delta));
        if (c.rlc_mode == 2'd1 && c.rlc_sn[11:0] !== 12'(shadow[b].rlc_sn + delta))
          fail($sformatf("bearer %0d SN does not follow COUNT across core reset", b));
        if (c.rlc_mode == 2'd2 && c.rlc_sn !== 18'(shadow[b].rlc_sn + delta))
          fail($sformatf("bearer %0d SN does not follow COUNT across core reset", b));
        shadow[b] = c;
      end
  endtask

  // memory allocation
  function longint unsigned new_fragment_address(int unsigned length, int unsigned placement);
    longint unsigned address = fragment_next + $urandom_range(fragment_gap_max, fragment_gap_min);
    case (placement)
      1: if (length > 1) begin
        longint unsigned boundary = ((address >> 12) + 1) << 12;
        int unsigned ahead = $urandom_range(length - 1, 1);
        while (boundary - ahead < address)
          boundary += 4096;
        address = boundary - ahead;
      end
      2: address = address | 15;
      3: address = (address + 15) & ~longint'(15);
      4: address = ((address + 255) & ~longint'(255)) + $urandom_range(256 - length);
      default: ;
    endcase
    fragment_next = address + length;
    return address;
  endfunction

  function longint unsigned new_block_address(int unsigned size);
    longint unsigned address = block_next;
    block_next += 64 * ((longint'(size) + 63) / 64) + 64 * $urandom_range(3);
    return address;
  endfunction

  // descriptors
  function int add_raw(logic [7:0][63:0] words, int unsigned slots);
    entry_t e;
    e = '{default: 0};
    e.slots = slots;
    e.words = words;
    plan.push_back(e);
    return plan.size() - 1;
  endfunction

  function int add_block(longint unsigned address, int unsigned size);
    entry_t e;
    e = '{default: 0};
    e.block = 1;
    e.slots = 1;
    e.address = address;
    e.size = size;
    e.words[0] = 64'd1 | (64'(size) << 8);
    e.words[1] = 64'(address);
    plan.push_back(e);
    return plan.size() - 1;
  endfunction

  function int unsigned random_offset(int unsigned length);
    int unsigned pick = $urandom_range(99);
    if (pick < 40)
      return 0;
    if (pick < 50)
      return length - 1;
    if (pick < 60 && length > 20)
      return 20;
    return $urandom_range(length - 1);
  endfunction

  function int unsigned random_placement();
    int unsigned pick = $urandom_range(99);
    return pick < 60 ? 0 : pick < 75 ? 1 : pick < 90 ? 2 : 3;
  endfunction

  function int add_subpdu(int unsigned bearer, int unsigned length, int unsigned fragments,
                                    int unsigned offset, bit last, int placement);
    entry_t      e;
    bytes_t      packet;
    int unsigned lengths[7];
    int unsigned start = 0;
    if (fragments > length)
      fragments = length;
    for (int k = 0; k < 7; k++)
      lengths[k] = 0;
    for (int k = 0; k < int'(fragments); k++)
      lengths[k] = 1;
    for (int unsigned n = fragments; n < length; n++)
      lengths[$urandom_range(fragments - 1)]++;
    for (int unsigned n = 0; n < length; n++)
      packet.push_back(8'($urandom));

    e = '{default: 0};
    e.bearer = bearer;
    e.offset = offset;
    e.last = last;
    e.slots = (fragments + 2) / 2;
    for (int w = 0; w < 8; w++)
      e.words[w] = {$urandom, $urandom};
    e.words[0] = 64'(last) << 2 | 64'(fragments) << 3 | 64'(bearer) << 8 | 64'(offset) << 16;
    if (poll_percent > 0)
      e.words[0][6] = $urandom_range(99) < poll_percent;
    for (int k = 0; k < int'(fragments); k++) begin
      longint unsigned address = new_fragment_address(lengths[k], placement < 0 ? random_placement() : placement);
      for (int unsigned n = 0; n < lengths[k]; n++)
        rd.write_byte(address + n, packet[start + n]);
      start += lengths[k];
      e.words[k + 1] = 64'(address) & 64'hFF_FFFF_FFFF | 64'(lengths[k]) << 40;
    end
    plan.push_back(e);
    packets[plan.size() - 1] = packet;
    return plan.size() - 1;
  endfunction

  // one block of random subPDUs; returns the block entry
  function int fill_block(int unsigned size, int unsigned min_length, int unsigned max_length,
                                    int unsigned max_fragments, int unsigned bearers[$], int unsigned most);
    int unsigned plan_bearer[$];
    int unsigned plan_length[$];
    int unsigned used = 0;
    int          block = add_block(new_block_address(size), size);
    while (plan_bearer.size() < most) begin
      int unsigned bearer = bearers[$urandom_range(bearers.size() - 1)];
      int unsigned length = $urandom_range(max_length, min_length);
      int unsigned room = size - used;
      if (subpdu_size(shadow[bearer], 1) > room)
        break;
      if (subpdu_size(shadow[bearer], length) > room) begin
        length = room - (subpdu_size(shadow[bearer], 1) - 1);
        while (length > 1 && subpdu_size(shadow[bearer], length) > room)
          length--;
      end
      plan_bearer.push_back(bearer);
      plan_length.push_back(length);
      used += subpdu_size(shadow[bearer], length);
    end
    foreach (plan_bearer[j])
      void'(add_subpdu(plan_bearer[j], plan_length[j], $urandom_range(max_fragments, 1),
                       random_offset(plan_length[j]), j == plan_bearer.size() - 1, -1));
    return block;
  endfunction

  // a block whose subPDUs take exactly payload bytes
  function int exact_block(int unsigned payload, int unsigned padding, int unsigned bearers[$]);
    int          block = add_block(new_block_address(payload + padding), payload + padding);
    int unsigned used = 0;
    int unsigned plan_bearer[$];
    int unsigned plan_length[$];
    while (payload - used > 400) begin
      int unsigned bearer = bearers[$urandom_range(bearers.size() - 1)];
      int unsigned length = $urandom_range(300, 20);
      plan_bearer.push_back(bearer);
      plan_length.push_back(length);
      used += subpdu_size(shadow[bearer], length);
    end
    begin
      int unsigned bearer = bearers[$urandom_range(bearers.size() - 1)];
      int unsigned room = payload - used;
      int unsigned length = room - (subpdu_size(shadow[bearer], 1) - 1);
      if (subpdu_size(shadow[bearer], length) > room)
        length--;
      if (length == 0 || subpdu_size(shadow[bearer], length) != room)
        fail($sformatf("bench: no packet fills %0d bytes", room));
      plan_bearer.push_back(bearer);
      plan_length.push_back(length);
    end
    foreach (plan_bearer[j])
      void'(add_subpdu(plan_bearer[j], plan_length[j], $urandom_range(3, 1), random_offset(plan_length[j]),
                       j == plan_bearer.size() - 1, -1));
    return block;
  endfunction

  // ring
  task program_ring(input longint unsigned base, input int unsigned slots);
    clear_control();
    ring_base = base;
    ring_slots = slots;
    tail = 0;
    posted_position = 0;
    held_position.delete();
    held_number.delete();
    rd.ring_base = base;
    rd.ring_slots = slots;
    rd.slot_posted.delete();
    reg_write_word(REG_RING_BASE_LO, base[31:0]);
    reg_write_word(REG_RING_BASE_HI, 32'(base[39:32]));
    reg_write_word(REG_RING_SLOTS, slots);
    reg_write_word(REG_RING_NEXT, 0);
    reg_write_word(REG_RING_POSTED, 0);
    reg_expect(REG_RING_NEXT, 0, "ring setup");
  endtask

  function void place(int index);
    int unsigned words = 2 * plan[index].slots;
    if (plan[index].block) begin
      current_number = next_number;
      next_number++;
      if (!plan[index].registered && plan[index].size > 0 && plan[index].address % 64 == 0) begin
        wr.clear_memory(plan[index].address, plan[index].size);
        wr.add_region(plan[index].address, plan[index].size);
        plan[index].registered = 1;
      end
    end
    plan[index].number = current_number;
    plan[index].slot = int'(tail % ring_slots);
    plan[index].position = tail;
    plan[index].placed = 1;
    for (int unsigned k = 0; k < plan[index].slots; k++)
      rd.slot_posted.delete(int'((tail + k) % ring_slots));
    for (int unsigned w = 0; w < words; w++)
      rd.write_word(ring_base + 16 * ((tail + w / 2) % ring_slots) + 8 * (w % 2), plan[index].words[w]);
    held_position.push_back(tail);
    held_number.push_back(current_number);
    tail += plan[index].slots;
  endfunction

  task publish(input longint unsigned upto);
    for (longint unsigned p = posted_position; p < upto; p++)
      rd.slot_posted[int'(p % ring_slots)] = 1;
    reg_write_word(REG_RING_POSTED, 32'(upto % ring_slots));
    posted_position = upto;
  endtask

  function void check_done_bound(logic [31:0] done);
    if (done > wr.blocks_acked - acked_base)
      fail($sformatf("BLOCKS_DONE reads %0d with only %0d blocks fully acknowledged", done,
                     wr.blocks_acked - acked_base));
  endfunction

  task refresh_done();
    logic [31:0] done;
    reg_read_word(REG_BLOCKS_DONE, done);
    check_done_bound(done);
    blocks_seen = done;
  endtask

  function longint unsigned frontier();
    while (held_number.size() > 0 && held_number[0] < blocks_seen) begin
      void'(held_number.pop_front());
      void'(held_position.pop_front());
    end
    return held_position.size() > 0 ? held_position[0] : tail;
  endfunction

  // writes descriptors into the ring as slots free up, posting every batch descriptors (0: at the end)
  task post(input int first, input int finish, input int unsigned batch);
    int unsigned pending = 0;
    for (int i = first; i < finish; i++) begin
      if (!plan[i].placed) begin
        while (tail + plan[i].slots - frontier() > ring_slots - 1) begin
          if (pending > 0) begin
            publish(tail);
            pending = 0;
          end
          refresh_done();
        end
        place(i);
        pending++;
        if (batch != 0 && pending >= batch) begin
          publish(tail);
          pending = 0;
        end
      end
    end
    if (pending > 0)
      publish(tail);
  endtask

  task enable();
    reg_write_word(REG_CONTROL, 1);
  endtask

  task clear_control();
    reg_write_word(REG_CONTROL, 0);
    failure_since_clear = 0;
  endtask

  task set_irq_enable(input logic [31:0] value);
    irq_enable_value = value & 3;
    irq_done_only = irq_enable_value == 1;
    reg_write_word(REG_IRQ_ENABLE, value);
  endtask

  task clear_irq();
    acked_at_clear = wr.blocks_acked;
    reg_write_word(REG_IRQ_STATUS, 32'h3);
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after clear");
    repeat (6) @(posedge host.reg_clk);
    if (host.irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");
  endtask

  // waits for IDLE with every block done, or for a stop on an error
  task settle(input int unsigned target, input longint unsigned limit, output bit stopped);
    longint unsigned start = host.cycle;
    logic [31:0] status;
    logic [31:0] done;
    stopped = 0;
    forever begin
      reg_read_word(REG_BLOCKS_DONE, done);
      check_done_bound(done);
      blocks_seen = done;
      reg_read_word(REG_STATUS, status);
      if (status[1] && status[0]) begin
        stopped = 1;
        return;
      end
      if (done == target && status[0])
        return;
      if (host.cycle - start > limit) begin
        fail($sformatf("timeout: BLOCKS_DONE %0d of %0d, STATUS 0x%0h after %0d cycles", done, target, status, limit));
        return;
      end
    end
  endtask

  function int unsigned count_blocks(int first, int finish);
    int unsigned n = 0;
    for (int i = first; i < finish; i++)
      n += plan[i].block;
    return n;
  endfunction

  // transport block content
  function void compare_block(int index, bytes_t expected);
    longint unsigned address = plan[index].address;
    int unsigned     wrong = 0;
    if (expected.size() != plan[index].size)
      fail($sformatf("bench: expected block at 0x%010h holds %0d bytes, not %0d", address, expected.size(),
                     plan[index].size));
    if (!wr.region_acked(address))
      fail($sformatf("block at 0x%010h: not every beat has its B response", address));
    for (int unsigned k = 0; k < expected.size(); k++) begin
      byte unsigned value;
      if (!wr.read_byte(address + k, value)) begin
        if (wrong < 4)
          fail($sformatf("block at 0x%010h: byte %0d of %0d never written", address, k, expected.size()));
        wrong++;
      end else if (value != expected[k]) begin
        if (wrong < 4)
          fail($sformatf("block at 0x%010h: byte %0d is 0x%02h, expected 0x%02h", address, k, value, expected[k]));
        wrong++;
      end
    end
    if (wrong > 0)
      fail($sformatf("block at 0x%010h: %0d of %0d bytes wrong", address, wrong, expected.size()));
    wr.drop_region(address);
    plan[index].registered = 0;
  endfunction

  function void check_untouched(int index);
    if (plan[index].registered && wr.touched(plan[index].address, plan[index].size))
      fail($sformatf("block at 0x%010h written although its descriptor was not dispatched", plan[index].address));
    if (plan[index].registered)
      wr.drop_region(plan[index].address);
    plan[index].registered = 0;
  endfunction

  // model of the dispatched descriptors [first, stop); returns completions
  function void expect_range(int first, int stop, int finish, bit stopped,
                                       output int unsigned done, output int unsigned failed, output int first_failed);
    bytes_t expected;
    int     open = -1;
    done = 0;
    failed = 0;
    first_failed = -1;
    for (int i = first; i < stop; i++) begin
      if (plan[i].block) begin
        open = i;
        expected.delete();
        if (plan[i].inject)
          replay_shadow = shadow;
      end else if (open >= 0) begin
        context_t context_row = shadow[plan[i].bearer];
        build_subpdu(context_row, packets[i], plan[i].offset, expected, plan[i].words[0][6]);
        shadow[plan[i].bearer] = context_row;
        if (plan[i].last) begin
          pad_block(expected, plan[open].size);
          compare_block(open, expected);
          if (plan[open].inject) begin
            failed++;
            if (first_failed < 0)
              first_failed = done;
          end
          done++;
          open = -1;
        end
      end else begin
        fail($sformatf("bench: subPDU entry %0d dispatched with no block", i));
      end
    end
    if (open >= 0) begin
      if (!stopped)
        fail($sformatf("block at 0x%010h still open at the end of the run", plan[open].address));
      pad_block(expected, plan[open].size);
      compare_block(open, expected);
      failed++;
      if (first_failed < 0)
        first_failed = done;
      done++;
    end
    for (int i = stop; i < finish; i++)
      if (plan[i].block && i != open)
        check_untouched(i);
  endfunction

  // checks a settled run of entries; cause 0 for none, expected_stop the bad entry or -1 with after as a bound
  task check_segment(input int first, input int finish, input int unsigned cause, input int expected_stop,
                               input int after);
    logic [31:0] status;
    logic [31:0] value;
    int          stop = finish;
    int unsigned done;
    int unsigned failed;
    int          first_failed;
    reg_read_word(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS 0x%0h: not idle at the end of a run", status));
    if (cause == 0) begin
      if (status[1] !== 1'b0)
        fail("STOPPED set with no error");
      reg_expect(REG_ERROR_CAUSE, 0, "no error");
    end else begin
      if (status[1] !== 1'b1)
        fail($sformatf("STOPPED clear after an error of cause %0d", cause));
      reg_expect(REG_ERROR_CAUSE, cause, "error cause");
      reg_read_word(REG_ERROR_SLOT, value);
      stop = -1;
      for (int i = first; i < finish; i++)
        if (plan[i].placed && plan[i].slot == value) begin
          stop = i;
          break;
        end
      if (stop < 0 && value == tail % ring_slots)
        stop = finish;
      if (stop < 0) begin
        fail($sformatf("ERROR_SLOT %0d names no descriptor", value));
        stop = expected_stop >= 0 ? expected_stop : finish;
      end
      if (expected_stop >= 0 && stop != expected_stop)
        fail($sformatf("ERROR_SLOT %0d, expected %0d", value, plan[expected_stop].slot));
      if (expected_stop < 0 && stop <= after)
        fail($sformatf("ERROR_SLOT %0d lies before the descriptor that failed", value));
    end

    expect_range(first, stop, finish, cause != 0, done, failed, first_failed);
    reg_expect(REG_BLOCKS_DONE, done_total + done, "BLOCKS_DONE");
    reg_expect(REG_BLOCKS_FAILED, failed_total + failed, "BLOCKS_FAILED");
    if (first_failed >= 0) begin
      if (!failure_since_reset)
        error_block_reset = done_total + first_failed;
      if (!failure_since_clear)
        error_block_clear = done_total + first_failed;
      failure_since_reset = 1;
      failure_since_clear = 1;
    end

    // the first failure since reset, or since the last clear of CONTROL: the interface leaves this open
    reg_read_word(REG_ERROR_BLOCK, value);
    if (!failure_since_reset && value != 0)
      fail($sformatf("ERROR_BLOCK %0d with no failed block", value));
    if (failure_since_reset && value != error_block_reset && value != error_block_clear)
      fail($sformatf("ERROR_BLOCK %0d, expected %0d", value, error_block_reset));

    reg_read_word(REG_IRQ_STATUS, value);
    if (value[0] !== (done > 0) || value[1] !== (cause != 0))
      fail($sformatf("IRQ_STATUS 0x%0h after %0d completions and cause %0d", value, done, cause));
    repeat (6) @(posedge host.reg_clk);
    if (host.irq !== |(value[1:0] & irq_enable_value[1:0]))
      fail($sformatf("irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", host.irq, value, irq_enable_value));
    clear_irq();

    done_total += done;
    failed_total += failed;
    next_number = done_total;
    check_contexts();
  endtask

  // reset bookkeeping
  function void forget_traffic();
    wr.drop_all_regions();
    foreach (plan[i])
      plan[i].registered = 0;
    done_total = 0;
    failed_total = 0;
    failure_since_reset = 0;
    failure_since_clear = 0;
    next_number = 0;
    blocks_seen = 0;
    acked_base = wr.blocks_acked;
    acked_at_clear = wr.blocks_acked;
    irq_enable_value = 0;
    irq_done_only = 0;
  endfunction

  time     reset_release_time = 0;
  realtime reset_fall_time = 0;
  realtime reset_rise_time = 0;

  task core_reset_pulse(input int unsigned cycles);
    #(core_period * $urandom_range(99) / 100.0);
    host.core_rst_n = 0;
    reset_fall_time = $realtime;
    repeat (cycles) @(posedge host.core_clk);
    #(core_period * $urandom_range(99) / 100.0);
    host.core_rst_n = 1;
    reset_release_time = $time;
    reset_rise_time = $realtime;
  endtask

  task reg_reset_pulse(input int unsigned cycles);
    #(4.0 * $urandom_range(99) / 100.0);
    host.reg_rst_n = 0;
    repeat (cycles) @(posedge host.reg_clk);
    #(4.0 * $urandom_range(99) / 100.0);
    host.reg_rst_n = 1;
  endtask

  task check_reset_values(input bit skip_base);
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, 0, "CONTROL reset");
    reg_expect(REG_STATUS, 1, "STATUS reset");
    reg_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS reset");
    reg_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE reset");
    if (!skip_base)
      reg_expect(REG_RING_BASE_LO, 0, "RING_BASE_LO reset");
    reg_expect(REG_RING_BASE_HI, 0, "RING_BASE_HI reset");
    reg_expect(REG_RING_SLOTS, 0, "RING_SLOTS reset");
    reg_expect(REG_RING_POSTED, 0, "RING_POSTED reset");
    reg_expect(REG_RING_NEXT, 0, "RING_NEXT reset");
    reg_expect(REG_BLOCKS_DONE, 0, "BLOCKS_DONE reset");
    reg_expect(REG_BLOCKS_FAILED, 0, "BLOCKS_FAILED reset");
    reg_expect(REG_ERROR_CAUSE, 0, "ERROR_CAUSE reset");
    reg_expect(REG_ERROR_SLOT, 0, "ERROR_SLOT reset");
    reg_expect(REG_ERROR_BLOCK, 0, "ERROR_BLOCK reset");
    for (int n = 0; n < 8; n++)
      reg_expect(REG_CTX_DATA0 + 10'(4 * n), 0, "CTX_DATA reset");
  endtask

  task check_register_map();
    reg_write_word(REG_RING_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_RING_BASE_LO, 32'hFFFF_FFF0, "RING_BASE_LO bits 3:0");
    reg_write_word(REG_RING_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_RING_BASE_HI, 32'h0000_00FF, "RING_BASE_HI reserved bits");
    reg_write_word(REG_RING_SLOTS, 32'hFFFF_FFFF);
    reg_expect(REG_RING_SLOTS, 32'h0000_FFFF, "RING_SLOTS reserved bits");
    reg_write_word(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_0003, "IRQ_ENABLE reserved bits");
    reg_write_word(REG_IRQ_ENABLE, 0);
    reg_write_word(10'h03C, 32'hFFFF_FFFF);
    reg_expect(10'h03C, 0, "unmapped address 0x03C");
    reg_write_word(10'h3FC, 32'hFFFF_FFFF);
    reg_expect(10'h3FF, 0, "unmapped address 0x3FC, low bits ignored");
    reg_write_word(REG_CTX_DATA0 + 10'd3, 32'hA5A5_5A5A);
    reg_expect(REG_CTX_DATA0, 32'hA5A5_5A5A, "CTX_DATA0 through an address with bits 1:0 set");
    reg_expect(REG_ID + 10'd2, ID_VALUE, "ID through an address with bits 1:0 set");
    reg_write_word(REG_ID, 0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write_word(REG_BLOCKS_DONE, 32'h55);
    reg_expect(REG_BLOCKS_DONE, done_total, "BLOCKS_DONE after a write");
    reg_expect(REG_CTX_COMMAND, 0, "CTX_COMMAND reads 0");
  endtask

  task set_memory_timing(input int unsigned latency_min, input int unsigned latency_max,
                                   input int unsigned ar_pct, input int unsigned r_pct,
                                   input int unsigned aw_pct, input int unsigned w_pct, input int unsigned b_max);
    rd.latency_min = latency_min;
    rd.latency_max = latency_max;
    rd.ar_ready_pct = ar_pct;
    rd.r_valid_pct = r_pct;
    wr.aw_ready_pct = aw_pct;
    wr.w_ready_pct = w_pct;
    wr.b_delay_max = b_max;
  endtask

  function int index_of_slot(int first, int finish, int unsigned slot);
    for (int i = first; i < finish; i++)
      if (plan[i].placed && plan[i].slot == slot)
        return i;
    return -1;
  endfunction

  // bytes of a fragment past the top count as read at address 0 and up
  function bit fragments_read(int index, int unsigned since = 0);
    for (int k = 1; k <= int'(plan[index].words[0][5:3]); k++) begin
      longint unsigned address = plan[index].words[k][39:0];
      longint unsigned length = plan[index].words[k][55:40];
      longint unsigned wrapped = address + length > ADDRESS_TOP ? address + length - ADDRESS_TOP : 0;
      for (int unsigned r = since; r < rd.request_log.size(); r++)
        if (rd.request_log[r].id != 16 &&
            (rd.request_log[r].address < address + length &&
             address < rd.request_log[r].address + 16 * rd.request_log[r].beats ||
             rd.request_log[r].address < wrapped))
          return 1;
    end
    return 0;
  endfunction

  // moves fragment k of a subPDU so that its bytes end at the given address
  function void move_fragment(int index, int k, longint unsigned finish);
    longint unsigned length = plan[index].words[k][55:40];
    longint unsigned address = finish - length;
    int unsigned     start = 0;
    for (int j = 1; j < k; j++)
      start += plan[index].words[j][55:40];
    for (int unsigned n = 0; n < length; n++)
      if (address + n < ADDRESS_TOP)
        rd.write_byte(address + n, packets[index][start + n]);
    plan[index].words[k][39:0] = address[39:0];
  endfunction

  function int longest_fragment(int index);
    int longest = 1;
    for (int k = 2; k <= int'(plan[index].words[0][5:3]); k++)
      if (plan[index].words[k][55:40] > plan[index].words[longest][55:40])
        longest = k;
    return longest;
  endfunction

  function void move_block(int index, longint unsigned address);
    plan[index].address = address;
    plan[index].words[1] = 64'(address[39:0]);
  endfunction

  task wait_writes(input int unsigned beats);
    int unsigned start = wr.beats_taken;
    while (wr.beats_taken < start + beats)
      @(posedge host.core_clk);
  endtask

  task wait_core(input int unsigned cycles);
    repeat (cycles) @(posedge host.core_clk);
  endtask

  task run_and_check(input int first, input int unsigned limit);
    bit stopped;
    settle(done_total + count_blocks(first, plan.size()), limit, stopped);
    check_segment(first, plan.size(), 0, -1, -1);
  endtask

  // orderly stop; returns the entry at RING_NEXT
  task stop_and_wait(input int first, input int finish, output int resume);
    logic [31:0] status;
    logic [31:0] next;
    int unsigned polls = 0;
    clear_control();
    do begin
      reg_read_word(REG_STATUS, status);
      polls++;
    end while (!status[0] && polls < 2000);
    if (!status[0])
      fail("IDLE never set after ENABLE was cleared");
    reg_read_word(REG_RING_NEXT, next);
    resume = index_of_slot(first, finish, next);
    if (resume < 0 && next == tail % ring_slots)
      resume = finish;
    if (resume < 0) begin
      fail($sformatf("RING_NEXT %0d after an orderly stop names no descriptor", next));
      resume = finish;
    end else if (resume < finish && !plan[resume].block)
      fail($sformatf("orderly stop ended before a subPDU descriptor (slot %0d)", next));
  endtask

  // tests

  task bearers_mixed(input int unsigned base);
    setup_bearer(base + 0, random_context(2'd2, 1, 1));
    setup_bearer(base + 1, random_context(2'd1, 0, 1));
    setup_bearer(base + 2, random_context(2'd0, 0, 1));
    setup_bearer(base + 3, random_context(2'd2, 0, 0));
    setup_bearer(base + 4, random_context(2'd1, 1, 0));
    setup_bearer(base + 5, random_context(2'd0, 1, 1));
  endtask

  task test_workload();
    int          first;
    int unsigned used = 0;
    int unsigned n = 0;
    int unsigned size = 163840;
    int unsigned bearers[$] = '{0, 1, 2, 3};
    int unsigned count;
    longint unsigned start;
    longint unsigned cycles;
    bit stopped;
    watchdog_cycles = 300000;
    setup_bearer(0, random_context(2'd2, 1, 1));
    setup_bearer(1, random_context(2'd1, 0, 1));
    setup_bearer(2, random_context(2'd0, 0, 1));
    setup_bearer(3, random_context(2'd1, 1, 1));
    program_ring(40'h80_0000_1000, 256);
    set_irq_enable(1);
    set_memory_timing(16, 200, 85, 90, 90, 95, 30);

    first = plan.size();
    void'(add_block(new_block_address(size), size));
    while (used + subpdu_size(shadow[bearers[n % 4]], 1500) <= size) begin
      used += subpdu_size(shadow[bearers[n % 4]], 1500);
      n++;
    end
    count = n;
    for (int unsigned j = 0; j < count; j++)
      void'(add_subpdu(bearers[j % 4], 1500, 1, 0, j + 1 == count, 0));
    post(first, plan.size(), 0);

    start = wr.cycle;
    enable();
    settle(done_total + 1, 250000, stopped);
    cycles = wr.last_b_cycle > start ? wr.last_b_cycle - start : 0;
    $display("FIGURE throughput_bytes_per_kcycle %0d", cycles > 0 ? longint'(size) * 1000 / cycles : 0);
    $display("FIGURE cycles %0d", cycles);
    $display("workload: %0d subPDUs of 1500-byte packets, %0d bytes of padding", count, size - used);
    check_segment(first, plan.size(), 0, -1, -1);
  endtask

  task test_small();
    int first;
    int unsigned bearers[$] = '{0, 1, 2, 3, 4, 5};
    longint unsigned start;
    longint unsigned cycles;
    bit stopped;
    watchdog_cycles = 300000;
    bearers_mixed(0);
    program_ring(40'h80_0000_2000, 512);
    set_irq_enable(1);
    set_memory_timing(16, 200, 85, 90, 90, 95, 30);
    first = plan.size();
    void'(fill_block(8192, 40, 80, 2, bearers, 1000));
    void'(fill_block(8192, 40, 80, 2, bearers, 1000));
    post(first, plan.size(), 0);
    start = wr.cycle;
    enable();
    settle(done_total + 2, 250000, stopped);
    cycles = wr.last_b_cycle > start ? wr.last_b_cycle - start : 0;
    $display("FIGURE small_bytes_per_kcycle %0d", cycles > 0 ? longint'(16384) * 1000 / cycles : 0);
    $display("small: %0d descriptors in %0d cycles", plan.size() - first - 2, cycles);
    check_segment(first, plan.size(), 0, -1, -1);
  endtask

  task test_fragments();
    int first;
    int unsigned bearers[$] = '{8, 9, 10, 11, 12, 13};
    watchdog_cycles = 400000;
    bearers_mixed(8);
    program_ring(40'h80_0000_3F80, 40);
    set_irq_enable(1);
    set_memory_timing(4, 250, 70, 75, 70, 75, 60);
    wr.b_hold_last = 150;
    fragment_gap_max = 40;
    enable();
    for (int round = 0; round < 2; round++) begin
      first = plan.size();
      for (int b = 0; b < 5; b++)
        void'(fill_block($urandom_range(3000, 100), 1, $urandom_range(700, 16), 7, bearers, $urandom_range(8, 1)));
      post(first, plan.size(), $urandom_range(4, 1));
      run_and_check(first, 200000);
    end
    wr.b_hold_last = 0;
  endtask

  task test_padding();
    int first;
    int unsigned bearers[$] = '{20, 21, 22};
    int unsigned payloads[$] = '{1600, 1203, 1405, 999, 2000, 3200, 1775, 6, 16, 48};
    int unsigned paddings[$] = '{0, 0, 1, 2, 16, 16, 3, 2, 0, 1};
    watchdog_cycles = 300000;
    setup_bearer(20, random_context(2'd0, 0, 1));
    setup_bearer(21, random_context(2'd1, 1, 1));
    setup_bearer(22, random_context(2'd2, 1, 0));
    program_ring(40'h80_0000_4000, 64);
    set_irq_enable(1);
    set_memory_timing(8, 120, 85, 90, 80, 85, 40);
    wr.b_hold_last = 200;
    enable();

    // one completion alone must raise irq
    first = plan.size();
    void'(exact_block(640, 0, '{20}));
    post(first, plan.size(), 0);
    run_and_check(first, 100000);
    if (irq_rises == 0)
      fail("a single completion did not raise irq");

    first = plan.size();
    foreach (payloads[i])
      if (payloads[i] < 20)
        void'(exact_block(payloads[i], paddings[i], '{20}));
      else
        void'(exact_block(payloads[i], paddings[i], bearers));
    post(first, plan.size(), 3);
    run_and_check(first, 200000);
    wr.b_hold_last = 0;
  endtask

  task test_count_wrap();
    int first;
    int stop_entry;
    bit stopped;
    bit refused;
    context_t c;
    watchdog_cycles = 300000;
    c = random_context(2'd1, 1, 1);
    c.count = 32'hFFFF_FFFE;
    c.rlc_sn = 18'hFFF;
    setup_bearer(5, c);
    c = random_context(2'd2, 0, 1);
    c.count = 32'h0000_0FFE;
    c.rlc_sn = 18'h3FFFE;
    setup_bearer(6, c);
    program_ring(40'h80_0000_5000, 64);
    set_irq_enable(3);
    set_memory_timing(8, 150, 85, 90, 85, 90, 30);
    enable();

    // two back to back: the second sees COUNT 0xFFFFFFFF through the bypass
    first = plan.size();
    void'(add_block(new_block_address(2000), 2000));
    void'(add_subpdu(6, 100, 2, 0, 0, -1));
    void'(add_subpdu(6, 90, 1, 5, 0, -1));
    void'(add_subpdu(5, 200, 3, 10, 0, -1));
    stop_entry = add_subpdu(5, 150, 1, 0, 0, -1);
    void'(add_subpdu(6, 120, 1, 0, 1, -1));
    post(first, plan.size(), 0);
    settle(32'hFFFF_FFFF, 100000, stopped);
    check_segment(first, plan.size(), CAUSE_COUNT, stop_entry, -1);

    // recovery, then one between: COUNT 0xFFFFFFFD, FD and FE back to back, another bearer, then FF
    clear_control();
    reg_expect(REG_STATUS, 1, "STATUS after clearing the error");
    reg_expect(REG_ERROR_CAUSE, 0, "ERROR_CAUSE after clearing");
    reg_write_word(REG_RING_NEXT, 32'(tail % ring_slots));
    reg_expect(REG_RING_NEXT, 32'(tail % ring_slots), "RING_NEXT written while stopped and idle");
    c = shadow[5];
    c.count = 32'hFFFF_FFFD;
    setup_bearer(5, c);
    enable();
    first = plan.size();
    void'(add_block(new_block_address(1500), 1500));
    void'(add_subpdu(5, 300, 2, 0, 0, -1));
    void'(add_subpdu(5, 20, 1, 19, 0, -1));
    void'(add_subpdu(6, 260, 4, 0, 0, -1));
    stop_entry = add_subpdu(5, 40, 1, 0, 1, -1);
    post(first, plan.size(), 0);
    settle(32'hFFFF_FFFF, 100000, stopped);
    check_segment(first, plan.size(), CAUSE_COUNT, stop_entry, -1);

    // back to normal
    clear_control();
    reg_write_word(REG_RING_NEXT, 32'(tail % ring_slots));
    c = shadow[5];
    c.count = 32'h0003_FFFF;
    setup_bearer(5, c);
    set_irq_enable(1);
    enable();
    first = plan.size();
    void'(fill_block(1800, 30, 400, 3, '{5, 6}, 8));
    post(first, plan.size(), 0);
    run_and_check(first, 100000);
  endtask

  task test_context();
    int first;
    int finish;
    int resume;
    int unsigned a_descriptors = 0;
    logic [255:0] row;
    logic [31:0] status_before;
    logic [31:0] status_after;
    context_t c;
    context_t start_a;
    bit refused;
    bit stopped;
    watchdog_cycles = 400000;
    check_register_map();
    setup_bearer(30, random_context(2'd1, 0, 1));
    setup_bearer(31, random_context(2'd0, 1, 1));
    c = random_context(2'd2, 1, 1);
    c.enable = 0;
    setup_bearer(40, c);
    c = random_context(2'd0, 0, 1);
    c.enable = 0;
    setup_bearer(41, c);
    bearer_used[40] = 0;
    bearer_used[41] = 0;
    program_ring(40'h80_0000_6000, 128);
    set_irq_enable(1);
    set_memory_timing(100, 250, 70, 70, 80, 80, 40);
    // hold each block's last B response so that IDLE stays 0 across the commits below
    wr.b_hold_last = 1500;
    enable();

    // traffic on 30 and 31 while the port reads and commits
    first = plan.size();
    for (int b = 0; b < 3; b++)
      void'(fill_block(5000, 300, 1400, 2, '{30, 31}, 100));
    for (int i = first; i < plan.size(); i++)
      a_descriptors += !plan[i].block && plan[i].bearer == 30;
    start_a = shadow[30];
    post(first, plan.size(), 0);
    wait_writes(1);

    // a commit that enables a disabled row while running
    c = random_context(2'd0, 0, 1);
    reg_read_word(REG_STATUS, status_before);
    ctx_commit(41, context_pack(c), refused);
    reg_read_word(REG_STATUS, status_after);
    if (refused)
      fail("commit enabling a disabled bearer refused while running");
    if (status_before[0] || status_after[0])
      fail("traffic was idle around the commit enabling bearer 41; the check did not run");
    shadow[41] = c;
    bearer_used[41] = 1;

    for (int round = 0; round < 3; round++) begin
      int unsigned delta;
      ctx_read(30, row);
      c = context_unpack(row);
      delta = c.count - start_a.count;
      if (c.key !== start_a.key || c.lcid !== start_a.lcid || c.reserved !== start_a.reserved || c.enable !== 1'b1)
        fail($sformatf("bearer 30 snapshot during traffic has changed fields: %064h", row));
      if (delta > a_descriptors || c.rlc_sn[11:0] !== 12'(start_a.rlc_sn + delta))
        fail($sformatf("bearer 30 snapshot during traffic is not consistent: count +%0d sn 0x%0h", delta, c.rlc_sn));
    end

    // commit to an enabled row while busy is refused and writes nothing
    reg_read_word(REG_STATUS, status_before);
    c = start_a;
    c.key = ~start_a.key;
    ctx_commit(30, context_pack(c), refused);
    reg_read_word(REG_STATUS, status_after);
    if (!status_before[0] && !status_after[0] && !refused)
      fail("commit to an enabled bearer while not idle was not refused");
    if (!status_before[0] && !status_after[0]) begin
      ctx_read(30, row);
      if (row[127:0] !== start_a.key)
        fail("refused commit changed the key of bearer 30");
      reg_read_word(REG_STATUS, status_after);
      if (status_after[3])
        fail("CTX_REFUSED still set after the next command");
    end else begin
      fail("traffic was idle around the refused-commit check; the check did not run");
    end

    // disabled rows may be committed at any time
    c = random_context(2'd2, 1, 1);
    c.enable = 0;
    ctx_commit(40, context_pack(c), refused);
    if (refused)
      fail("commit to a disabled bearer refused while running");
    shadow[40] = c;
    ctx_read(40, row);
    if (row !== context_pack(c))
      fail("disabled bearer 40 reads back wrong after commit");

    settle(done_total + 3, 300000, stopped);
    wr.b_hold_last = 0;
    check_segment(first, plan.size(), 0, -1, -1);

    // idle: commits succeed; new keys apply to later packets only
    c = shadow[30];
    c.key = {$urandom, $urandom, $urandom, $urandom};
    setup_bearer(30, c);
    c = shadow[40];
    c.enable = 1;
    setup_bearer(40, c);
    set_memory_timing(16, 200, 85, 85, 85, 85, 30);
    first = plan.size();
    for (int b = 0; b < 3; b++)
      void'(fill_block(3000, 100, 700, 3, '{30, 40, 41}, 100));
    finish = plan.size();
    post(first, finish, 0);
    wait_writes(1);
    stop_and_wait(first, finish, resume);
    check_segment(first, resume, 0, -1, -1);
    c = shadow[30];
    c.key = {$urandom, $urandom, $urandom, $urandom};
    setup_bearer(30, c);
    c = shadow[41];
    c.key = ~c.key;
    setup_bearer(41, c);
    enable();
    settle(done_total + count_blocks(resume, finish), 200000, stopped);
    check_segment(resume, finish, 0, -1, -1);
  endtask

  task test_stop();
    int first;
    int finish;
    int resume;
    int partial;
    logic [31:0] value;
    longint unsigned reads;
    bit stopped;
    int unsigned saved_gap;
    watchdog_cycles = 400000;
    bearers_mixed(50);
    set_irq_enable(1);

    // small ring across a 256-byte and 4 KB boundary, slots reused as blocks complete
    program_ring(40'h80_0000_7FA0, 13);
    set_memory_timing(8, 200, 80, 80, 80, 80, 40);
    enable();
    first = plan.size();
    for (int b = 0; b < 6; b++)
      void'(fill_block($urandom_range(1500, 300), 1, 300, 5, '{50, 51, 52, 53}, 3));
    post(first, plan.size(), 1);
    run_and_check(first, 200000);

    // orderly stop inside a block, then resume at RING_NEXT
    program_ring(40'h80_0000_8000, 64);
    set_memory_timing(50, 250, 80, 80, 80, 80, 40);
    enable();
    first = plan.size();
    for (int b = 0; b < 4; b++)
      void'(fill_block(3000, 200, 900, 3, '{50, 51, 54, 55}, 100));
    finish = plan.size();
    post(first, finish, 0);
    wait_writes(1);
    stop_and_wait(first, finish, resume);
    if (resume == first)
      fail("orderly stop dispatched nothing of the open block");
    check_segment(first, resume, 0, -1, -1);
    wait_core(500);
    reg_expect(REG_BLOCKS_DONE, done_total, "BLOCKS_DONE while stopped");
    enable();
    settle(done_total + count_blocks(resume, finish), 200000, stopped);
    check_segment(resume, finish, 0, -1, -1);

    // RING_NEXT written only while disabled and idle
    reg_write_word(REG_RING_NEXT, 32'((tail + 5) % ring_slots));
    reg_expect(REG_RING_NEXT, 32'(tail % ring_slots), "RING_NEXT write ignored while enabled");
    clear_control();
    reg_write_word(REG_RING_NEXT, 32'((tail + 5) % ring_slots));
    reg_expect(REG_RING_NEXT, 32'((tail + 5) % ring_slots), "RING_NEXT write while disabled and idle");
    reg_write_word(REG_RING_NEXT, 32'(tail % ring_slots));
    reg_expect(REG_RING_NEXT, 32'(tail % ring_slots), "RING_NEXT restored");

    // RING_POSTED inside a descriptor, and a stop that waits for the rest of the block
    enable();
    set_memory_timing(8, 120, 85, 85, 85, 85, 30);
    first = plan.size();
    // fragments of this block share no 16-byte line, so a read is seen for the right descriptor
    saved_gap = fragment_gap_min;
    fragment_gap_min = 32;
    void'(add_block(new_block_address(2000), 2000));
    void'(add_subpdu(50, 300, 1, 0, 0, -1));
    partial = add_subpdu(51, 500, 5, 7, 0, -1);
    void'(add_subpdu(52, 400, 2, 0, 1, -1));
    fragment_gap_min = saved_gap;
    finish = plan.size();
    post(first, partial, 0);
    place(partial);
    place(partial + 1);
    publish(plan[partial].position + 1);

    // the block must be open before ENABLE is cleared, or the stop comes before its block descriptor
    reads = 0;
    while (!fragments_read(partial - 1) && reads < 20000) begin
      @(posedge host.core_clk);
      reads++;
    end
    if (reads >= 20000)
      fail("first subPDU of the half-posted block never read");
    clear_control();
    wait_core(3000);
    if (fragments_read(partial))
      fail("a descriptor read before all of its slots were posted");
    reg_expect(REG_RING_NEXT, plan[partial].slot, "RING_NEXT with a descriptor half posted");

    // a read of RING_POSTED with a later slot on reg_wdata must not post that slot
    port.access(0, REG_RING_POSTED, 32'((plan[partial].position + 3) % ring_slots), value);
    if (value != 32'((plan[partial].position + 1) % ring_slots))
      fail($sformatf("RING_POSTED reads %0d, expected %0d", value, (plan[partial].position + 1) % ring_slots));
    wait_core(1500);
    if (fragments_read(partial))
      fail("a descriptor read after a read of RING_POSTED");
    reg_expect(REG_RING_POSTED, 32'((plan[partial].position + 1) % ring_slots), "RING_POSTED after a read");
    reg_expect(REG_BLOCKS_DONE, done_total, "BLOCKS_DONE with the block still open");
    publish(tail);
    settle(done_total + 1, 100000, stopped);
    check_segment(first, finish, 0, -1, -1);

    // while disabled a new block is not started
    first = plan.size();
    void'(fill_block(800, 50, 300, 2, '{53}, 4));
    post(first, plan.size(), 0);
    wait_core(2000);
    reg_expect(REG_RING_NEXT, plan[first].slot, "RING_NEXT while disabled");
    reg_expect(REG_BLOCKS_DONE, done_total, "BLOCKS_DONE while disabled");
    enable();
    run_and_check(first, 100000);

    // full prefetch under long latency
    program_ring(40'h80_0000_9000, 200);
    set_memory_timing(150, 256, 60, 70, 85, 85, 30);
    enable();
    first = plan.size();
    for (int b = 0; b < 3; b++)
      void'(fill_block(3000, 40, 100, 2, '{50, 52, 54}, 60));
    post(first, plan.size(), 0);
    run_and_check(first, 200000);
  endtask

  bit reset_busy = 0;

  // register access with a core reset at one handshake phase
  task core_reset_during_access(input int unsigned phase, input bit is_write, input logic [9:0] address,
                                 input logic [31:0] value, output logic [31:0] result, output bit pending);
    bit  ok;
    time ack_time = 0;
    port.raise(is_write, address, value);
    if (phase < 3) begin
      repeat (phase) @(posedge host.reg_clk);
      reset_busy = 1;
      fork
        begin
          core_reset_pulse(12);
          reset_busy = 0;
        end
      join_none
      port.wait_ack(result, ok);
      ack_time = $time;
      port.lower();
      port.wait_ack_low(ok);
    end else if (phase == 5) begin
      port.wait_ack(result, ok);
      port.lower();
      port.wait_ack_low(ok);
      @(posedge host.reg_clk);
      reset_busy = 1;
      fork
        begin
          core_reset_pulse(12);
          reset_busy = 0;
        end
      join_none
    end else begin
      port.wait_ack(result, ok);
      if (phase == 3) begin
        reset_busy = 1;
        fork
          begin
            core_reset_pulse(12);
            reset_busy = 0;
          end
        join_none
        repeat (2) @(posedge host.reg_clk);
        port.lower();
      end else begin
        port.lower();
        @(posedge host.reg_clk);
        reset_busy = 1;
        fork
          begin
            core_reset_pulse(12);
            reset_busy = 0;
          end
        join_none
      end
      port.wait_ack_low(ok);
    end
    while (reset_busy)
      @(posedge host.reg_clk);
    pending = ack_time > reset_release_time;
    forget_traffic();
  endtask

  // reg_rdata against the read value at every reg_clk edge while reg_ack is high
  bit          read_watch = 0;
  logic [31:0] read_watch_value = 0;
  logic [31:0] read_watch_seen = 0;
  int unsigned read_watch_misses = 0;
  int unsigned ack_rises = 0;
  realtime     ack_rise_time = 0;

  task watch_read_data();
    logic    ack_before = 0;
    realtime edge_time;
    while (read_watch) begin
      @(posedge host.reg_clk);
      edge_time = $realtime;
      @(negedge host.reg_clk);
      if (host.ack === 1'b1 && ack_before !== 1'b1) begin
        if (ack_rises == 0)
          ack_rise_time = edge_time;
        ack_rises++;
      end
      if (host.ack === 1'b1 && host.rdata !== read_watch_value) begin
        if (read_watch_misses == 0)
          read_watch_seen = host.rdata;
        read_watch_misses++;
      end
      ack_before = host.ack;
    end
  endtask

  // where the reset fell: before reg_ack and repeated after it, before reg_ack with the acknowledge under way,
  // with reg_ack and reg_req high, after reg_req fell
  int unsigned ack_phase_hits[4];

  // read of ID with a core reset delay core_clk cycles after reg_req, which is held hold cycles past reg_ack
  task core_reset_around_ack(input int unsigned delay, input int unsigned hold);
    bit          ok;
    logic [31:0] value;
    realtime     lower_time;
    real         distance;
    string       where;
    ack_rises = 0;
    read_watch_misses = 0;
    read_watch_value = ID_VALUE;
    port.raise(0, REG_ID, 32'h5A5A_A5A5 ^ 32'(port.accesses));
    reset_busy = 1;
    fork
      begin
        repeat (delay) @(posedge host.core_clk);
        core_reset_pulse(12);
        reset_busy = 0;
      end
    join_none
    port.wait_ack(value, ok);
    repeat (hold) @(posedge host.reg_clk);
    port.lower();
    lower_time = $realtime;
    if (ok)
      port.wait_ack_low(ok);
    port.accesses++;
    while (reset_busy)
      @(posedge host.reg_clk);
    repeat (2) @(posedge host.reg_clk);
    forget_traffic();

    if (reset_fall_time < ack_rise_time)
      ack_phase_hits[ack_rise_time > reset_rise_time ? 0 : 1]++;
    else
      ack_phase_hits[reset_fall_time < lower_time ? 2 : 3]++;
    distance = (reset_fall_time - ack_rise_time) / core_period;
    where = $sformatf("%0.1f core_clk cycles %s reg_ack rose, reg_req held %0d cycles",
                      distance < 0 ? -distance : distance, distance < 0 ? "before" : "after", hold);
    if (ok && value !== ID_VALUE)
      fail($sformatf("read of ID with core reset %s: returns 0x%08h", where, value));
    if (read_watch_misses > 0)
      fail($sformatf("read of ID with core reset %s: reg_rdata 0x%08h at %0d reg_clk edges while reg_ack is high",
                     where, read_watch_seen, read_watch_misses));
  endtask

  task test_core_reset();
    int unsigned strict = 0;
    int first;
    int finish;
    int resume;
    int unsigned limit;
    int unsigned polls = 0;
    logic [31:0] value;
    bit ok;
    bit stopped;
    watchdog_cycles = 500000;
    bearers_mixed(0);
    program_ring(40'h80_0000_A000, 128);
    set_irq_enable(1);
    set_memory_timing(30, 200, 80, 80, 80, 40, 40);
    enable();

    // reset with a write burst half sent and reads outstanding
    first = plan.size();
    for (int b = 0; b < 3; b++)
      void'(fill_block(5000, 200, 1400, 3, '{0, 1, 2, 3}, 100));
    limit = plan.size() - first;
    post(first, plan.size(), 0);
    while (!(wr.address_queue.size() > 0 && wr.address_queue[0].beats >= 4 &&
             wr.address_queue[0].done > 0 && wr.address_queue[0].done < wr.address_queue[0].beats &&
             rd.outstanding() > 0) && polls < 60000) begin
      @(posedge host.core_clk);
      polls++;
    end
    if (polls >= 60000)
      fail("no half-sent write burst with reads outstanding was seen");
    core_reset_pulse(12);
    forget_traffic();

    // an access in the first cycle after the reset
    port.raise(1, REG_RING_BASE_LO, 32'h1234_5670);
    port.wait_ack(value, ok);
    port.lower();
    port.wait_ack_low(ok);
    reg_expect(REG_RING_BASE_LO, 32'h1234_5670, "access in the first cycle after core reset");
    check_reset_values(1);
    resync_contexts(limit);

    program_ring(40'h80_0000_A800, 128);
    set_irq_enable(1);
    set_memory_timing(16, 200, 80, 80, 80, 80, 40);
    enable();
    first = plan.size();
    for (int b = 0; b < 2; b++)
      void'(fill_block(2500, 40, 600, 4, '{0, 1, 2, 3, 4, 5}, 100));
    post(first, plan.size(), 0);
    run_and_check(first, 200000);

    // reset at each phase of a register write and a read
    for (int phase = 0; phase < 6; phase++) begin
      logic [31:0] written = 32'h100 + phase;
      bit          pending;
      core_reset_during_access(phase, 1, REG_RING_SLOTS, written, value, pending);
      // first cycle after the reset ends
      port.raise(0, REG_RING_SLOTS, 0);
      port.wait_ack(value, ok);
      port.lower();
      port.wait_ack_low(ok);
      // an acknowledge already on its way when the reset came leaves either value
      if (pending && value !== written)
        fail($sformatf("write under way at core reset phase %0d: RING_SLOTS reads 0x%0h", phase, value));
      strict += pending;
      if (!pending && phase < 5 && value !== written && value !== 0)
        fail($sformatf("write at core reset phase %0d: RING_SLOTS reads 0x%0h", phase, value));
      if (phase == 5 && value !== 0)
        fail($sformatf("RING_SLOTS 0x%0h after a core reset", value));

      core_reset_during_access(phase, 0, REG_ID, 0, value, pending);
      if (value !== ID_VALUE)
        fail($sformatf("read of ID with core reset at phase %0d returns 0x%08h", phase, value));
    end

    $display("core_reset: %0d of 6 writes were still waiting for reg_ack when the reset ended", strict);
    if (strict < 2)
      fail("core reset phases: too few writes were caught before their acknowledge");

    // core reset swept across reg_ack of a read
    begin
      int unsigned latency = 1000;
      for (int n = 0; n < 4; n++) begin
        longint unsigned start;
        port.raise(0, REG_ID, 0);
        start = host.cycle;
        port.wait_ack(value, ok);
        if (host.cycle - start < latency)
          latency = host.cycle - start;
        port.lower();
        port.wait_ack_low(ok);
        port.accesses++;
        if (value !== ID_VALUE)
          fail($sformatf("read of ID before the reset sweep returns 0x%08h", value));
      end
      ack_phase_hits = '{0, 0, 0, 0};
      read_watch = 1;
      fork
        watch_read_data();
      join_none
      for (int delay = latency - 12; delay <= latency + 44; delay++) begin
        core_reset_around_ack(delay, 8);
        if (delay <= latency + 12)
          core_reset_around_ack(delay, 0);
      end
      read_watch = 0;
      $display("core_reset: reads with the reset before reg_ack %0d (acknowledged during the reset %0d), %s %0d, %s %0d",
               ack_phase_hits[0] + ack_phase_hits[1], ack_phase_hits[1], "with reg_ack and reg_req high",
               ack_phase_hits[2], "after reg_req fell", ack_phase_hits[3]);
      if (ack_phase_hits[1] < 8 || ack_phase_hits[2] < 20)
        fail("core reset around reg_ack: too few reads with the reset just before reg_ack or inside it");
    end

    // a request first made during the reset waits for its end
    #1.7;
    host.core_rst_n = 0;
    repeat (3) @(posedge host.reg_clk);
    port.raise(0, REG_ID, 0);
    repeat (30) @(posedge host.reg_clk);
    if (host.ack !== 1'b0)
      fail("reg_ack during core reset");
    host.core_rst_n = 1;
    forget_traffic();
    port.wait_ack(value, ok);
    port.lower();
    port.wait_ack_low(ok);
    if (value !== ID_VALUE)
      fail($sformatf("read made during core reset returns 0x%08h", value));

    // orderly stop, then a reset: contexts survive and the rest runs from RING_NEXT
    program_ring(40'h80_0000_B000, 128);
    set_irq_enable(1);
    enable();
    first = plan.size();
    for (int b = 0; b < 4; b++)
      void'(fill_block(2000, 100, 600, 2, '{0, 2, 4}, 100));
    finish = plan.size();
    post(first, finish, 0);
    wait_writes(1);
    stop_and_wait(first, finish, resume);
    check_segment(first, resume, 0, -1, -1);
    core_reset_pulse(10);
    forget_traffic();
    check_reset_values(0);
    check_contexts();
    program_ring(40'h80_0000_B800, 128);
    set_irq_enable(1);
    enable();
    for (int i = resume; i < finish; i++)
      plan[i].placed = 0;
    post(resume, finish, 0);
    settle(count_blocks(resume, finish), 200000, stopped);
    check_segment(resume, finish, 0, -1, -1);
  endtask

  // register access with a register reset at one handshake phase; the request is held across it
  task reg_reset_during_access(input int unsigned phase, input bit is_write, input logic [9:0] address,
                                         input logic [31:0] value, output logic [31:0] result);
    bit ok;
    port.raise(is_write, address, value);
    if (phase < 2) begin
      repeat (phase == 0 ? 0 : 4) @(posedge host.reg_clk);
      reg_reset_pulse(6);
      port.wait_ack(result, ok);
      port.lower();
      port.wait_ack_low(ok);
    end else if (phase == 2) begin
      port.wait_ack(result, ok);
      reg_reset_pulse(6);
      port.wait_ack(result, ok);
      port.lower();
      port.wait_ack_low(ok);
    end else begin
      port.wait_ack(result, ok);
      port.lower();
      reg_reset_pulse(6);
      // first cycle after the reset
      port.raise(is_write, address, value);
      port.wait_ack(result, ok);
      port.lower();
      port.wait_ack_low(ok);
    end
  endtask

  task test_reg_reset();
    int first;
    logic [31:0] value;
    bit stopped;
    watchdog_cycles = 400000;
    bearers_mixed(10);
    program_ring(40'h80_0000_C000, 128);
    set_irq_enable(1);
    set_memory_timing(16, 200, 80, 80, 80, 80, 40);
    enable();

    // one block done so that irq is high through the resets
    first = plan.size();
    void'(fill_block(700, 40, 200, 2, '{10, 11}, 10));
    post(first, plan.size(), 0);
    while (blocks_seen < done_total + 1)
      refresh_done();
    repeat (8) @(posedge host.reg_clk);
    if (host.irq !== 1'b1)
      fail("irq low after a completion");

    // long traffic while the register side is reset
    for (int b = 0; b < 3; b++)
      void'(fill_block(6000, 100, 1400, 3, '{10, 11, 12, 13, 14, 15}, 100));
    post(first, plan.size(), 0);
    for (int phase = 0; phase < 4; phase++) begin
      logic [31:0] written = {$urandom} | 32'h1;
      reg_reset_during_access(phase, 1, REG_CTX_DATA0 + 10'(4 * phase), written, value);
      repeat (8) @(posedge host.reg_clk);
      if (host.irq !== 1'b1)
        fail($sformatf("irq not restored after register reset at phase %0d", phase));
      reg_expect(REG_CTX_DATA0 + 10'(4 * phase), written, $sformatf("write with register reset at phase %0d", phase));
      reg_reset_during_access(phase, 0, REG_ID, 0, value);
      if (value !== ID_VALUE)
        fail($sformatf("read of ID with register reset at phase %0d returns 0x%08h", phase, value));
    end
    reg_reset_pulse(6);
    settle(done_total + count_blocks(first, plan.size()), 300000, stopped);
    check_segment(first, plan.size(), 0, -1, -1);
  endtask

  // one error scenario from a fresh core reset
  task error_scenario(input int unsigned kind, input logic [1:0] resp, input int unsigned detail = 0);
    int first;
    int finish;
    int block;
    int opening;
    int unsigned size;
    int bad = -1;
    int after = -1;
    int unsigned cause;
    int unsigned bearers[$] = '{60, 61};
    longint unsigned bad_line = 0;
    int unsigned log_start = 0;
    logic [7:0][63:0] words;
    logic [31:0] value;
    bit stopped;
    bit replay = 0;

    core_reset_pulse(10);
    forget_traffic();
    rd.clear_errors();
    wr.clear_errors();
    program_ring(40'h80_0000_D000 + 40'(kind) * 40'h1000, 64);
    set_irq_enable(3);
    enable();

    // a good block first, at the top of the address space for the address cases
    first = plan.size();
    size = kind == 19 ? 64 * $urandom_range(14, 9) : 700;
    opening = fill_block(size, 40, 250, 3, bearers, 4);
    if (kind == 19)
      move_block(opening, ADDRESS_TOP - size);
    if (kind == 20)
      move_fragment(opening + 1, int'(plan[opening + 1].words[0][5:3]), ADDRESS_TOP);
    post(first, plan.size(), 0);
    run_and_check(first, 100000);

    first = plan.size();
    case (kind)
      0: begin
        cause = CAUSE_RING_READ;
        rd.add_error(ring_base + 16 * (tail % ring_slots), ring_base + 16 * (tail % ring_slots) + 15, resp);
        bad = fill_block(900, 40, 250, 3, bearers, 3);
        void'(fill_block(600, 40, 250, 3, bearers, 3));
      end
      1: begin
        cause = CAUSE_RING_READ;
        void'(add_block(new_block_address(1200), 1200));
        void'(add_subpdu(60, 200, 2, 0, 0, -1));
        post(first, plan.size(), 0);
        wait_core(3000);
        rd.add_error(ring_base + 16 * (tail % ring_slots), ring_base + 16 * (tail % ring_slots) + 15, resp);
        bad = add_subpdu(61, 300, 3, 0, 1, -1);
        void'(fill_block(600, 40, 250, 3, bearers, 3));
      end
      17: begin
        // long read latency fills the command FIFOs, so the walker parses far behind its ring fetches
        cause = CAUSE_RING_READ;
        set_memory_timing(200, 256, 85, 90, 85, 90, 30);
        block = fill_block(8000, 40, 120, 1, bearers, 46);
        bad_line = ring_base + 16 * ((tail + 40) % ring_slots);
        rd.add_error(bad_line, bad_line + 15, resp);
        void'(fill_block(600, 40, 250, 3, bearers, 3));
        log_start = rd.request_log.size();
      end
      2: begin
        cause = CAUSE_DATA_READ;
        block = fill_block(1500, 100, 400, 3, bearers, 4);
        plan[block].inject = 1;
        after = block + 2;
        rd.add_error(plan[after].words[1][39:0], plan[after].words[1][39:0], resp);
        void'(fill_block(1000, 40, 300, 3, bearers, 4));
        void'(fill_block(1000, 40, 300, 3, bearers, 4));
        replay = 1;
      end
      3: begin
        cause = CAUSE_WRITE;
        block = fill_block(1500, 100, 400, 3, bearers, 4);
        plan[block].inject = 1;
        for (int i = block + 1; i < plan.size(); i++)
          after = i;
        wr.add_error(plan[block].address + 256, plan[block].address + 256, resp);
        void'(fill_block(1000, 40, 300, 3, bearers, 4));
        void'(fill_block(1000, 40, 300, 3, bearers, 4));
        replay = 1;
      end
      default: begin
        if (kind != 14 && kind != 6 && kind != 7 && kind != 18 && kind != 19)
          void'(fill_block(kind == 10 ? 70000 : 500, 40, 200, 2, bearers, 2));
        if (plan.size() > first)
          plan[plan.size() - 1].last = 0;
        if (plan.size() > first)
          plan[plan.size() - 1].words[0][2] = 0;
        case (kind)
          4: begin
            cause = CAUSE_KIND;
            words = '{default: 64'h0};
            words[0] = 64'h2 | 64'(61) << 8 | 64'd1 << 3;
            bad = add_raw(words, 1);
          end
          5: begin
            cause = CAUSE_KIND;
            words = '{default: 64'h0};
            words[0] = 64'h3 | 64'd1 << 3 | 64'd1 << 2;
            bad = add_raw(words, 1);
          end
          6: begin
            cause = CAUSE_KIND;
            bad = add_block(new_block_address(64), 0);
          end
          7: begin
            cause = CAUSE_KIND;
            bad = add_block(new_block_address(600) + 32, 500);
          end
          8: begin
            cause = CAUSE_FRAGMENTS;
            words = '{default: 64'h0};
            words[0] = 64'd1 << 2 | 64'(60) << 8;
            bad = add_raw(words, 1);
          end
          9: begin
            cause = CAUSE_LENGTH;
            bad = add_subpdu(60, 100, 3, 0, 1, -1);
            plan[bad].words[2][55:40] = 0;
          end
          10: begin
            cause = CAUSE_LENGTH;
            words = '{default: 64'h0};
            words[0] = 64'd1 << 2 | 64'd2 << 3 | 64'(62) << 8;
            words[1] = 64'(new_fragment_address(32765, 0)) | 64'd32765 << 40;
            words[2] = 64'(new_fragment_address(32765, 0)) | 64'd32765 << 40;
            bad = add_raw(words, 2);
          end
          11: begin
            cause = CAUSE_OFFSET;
            bad = add_subpdu(60, 100, 2, 0, 1, -1);
            plan[bad].words[0][31:16] = 100;
          end
          12: begin
            cause = CAUSE_SPACE;
            bad = add_subpdu(61, 700, 2, 0, 1, -1);
          end
          13: begin
            cause = CAUSE_BEARER;
            bad = add_subpdu(63, 100, 1, 0, 1, -1);
          end
          14: begin
            cause = CAUSE_SEQUENCE;
            bad = add_subpdu(60, 100, 1, 0, 1, -1);
          end
          15: begin
            cause = CAUSE_SEQUENCE;
            bad = add_block(new_block_address(500), 500);
          end
          16: begin
            cause = CAUSE_COUNT;
            bad = add_subpdu(59, 100, 1, 0, 1, -1);
          end
          18: begin
            cause = CAUSE_KIND;
            bad = add_block(new_block_address(500), 500);
            plan[bad].words[detail / 64][detail % 64] = 1'b1;
          end
          19: begin
            cause = CAUSE_KIND;
            size = 64 * $urandom_range(20, 2);
            bad = add_block(ADDRESS_TOP - size, size + 1);
          end
          20: begin
            cause = CAUSE_LENGTH;
            bad = add_subpdu(60, 100, 3, 0, 1, -1);
            move_fragment(bad, longest_fragment(bad), ADDRESS_TOP + 1);
            log_start = rd.request_log.size();
          end
          default: ;
        endcase
        void'(fill_block(600, 40, 250, 2, bearers, 3));
      end
    endcase
    finish = plan.size();
    post(first, finish, 0);
    settle(32'hFFFF_FFFF, 150000, stopped);
    if (!stopped)
      fail($sformatf("no stop for error cause %0d", cause));

    // dispatch stops at the first slot of the failing fetch
    if (kind == 17) begin
      for (int r = log_start; r < rd.request_log.size(); r++)
        if (rd.request_log[r].id == 16 && rd.request_log[r].address <= bad_line &&
            bad_line < rd.request_log[r].address + 16 * rd.request_log[r].beats) begin
          bad = index_of_slot(first, finish, int'((rd.request_log[r].address - ring_base) / 16));
          break;
        end
      if (bad < 0 || bad <= block + 30)
        fail($sformatf("bench: ring fetch of slot %0d not found or too early", (bad_line - ring_base) / 16));
      set_memory_timing(8, 150, 85, 90, 85, 90, 30);
    end
    check_segment(first, finish, cause, bad, after);
    if (kind == 20 && fragments_read(bad, log_start))
      fail("a read was issued for a subPDU whose fragment runs past the top of the address space");

    // setting ENABLE while stopped does nothing
    enable();
    wait_core(600);
    reg_read_word(REG_STATUS, value);
    if (value[1] !== 1'b1)
      fail("STOPPED cleared by setting ENABLE");
    reg_expect(REG_BLOCKS_DONE, done_total, "BLOCKS_DONE after ENABLE while stopped");

    // recovery
    rd.clear_errors();
    wr.clear_errors();
    clear_control();
    reg_expect(REG_STATUS, 1, "STATUS after clearing the error");
    reg_expect(REG_ERROR_CAUSE, 0, "ERROR_CAUSE after clearing");
    if (replay) begin
      for (int b = 0; b < 64; b++)
        if (bearer_used[b] && b != 59 && b != 63) begin
          logic [255:0] row = context_pack(replay_shadow[b]);
          bit refused;
          ctx_commit(b, row, refused);
          if (refused)
            fail("commit refused while idle and disabled");
          shadow[b] = replay_shadow[b];
        end
      for (int i = block; i < finish; i++)
        plan[i].inject = 0;
      for (int i = block; i < finish; i++)
        if (plan[i].block && !plan[i].registered) begin
          wr.clear_memory(plan[i].address, plan[i].size);
          wr.add_region(plan[i].address, plan[i].size);
          plan[i].registered = 1;
        end
      reg_write_word(REG_RING_NEXT, plan[block].slot);
      enable();
      settle(done_total + count_blocks(block, finish), 150000, stopped);
      check_segment(block, finish, 0, -1, -1);
    end else begin
      reg_write_word(REG_RING_NEXT, 32'(tail % ring_slots));
      enable();
    end
    first = plan.size();
    void'(fill_block(600, 40, 250, 3, bearers, 4));
    post(first, plan.size(), 0);
    run_and_check(first, 100000);
  endtask

  task test_errors();
    context_t c;
    int unsigned reserved[$] = '{2, $urandom_range(6, 3), 7, 28, $urandom_range(62, 29), 63,
                                 64 + 40, 64 + $urandom_range(62, 41), 64 + 63};
    watchdog_cycles = 900000;
    fragment_gap_min = 32;
    setup_bearer(60, random_context(2'd1, 0, 1));
    setup_bearer(61, random_context(2'd2, 1, 1));
    c = random_context(2'd2, 1, 1);
    setup_bearer(62, c);
    c = random_context(2'd0, 0, 1);
    c.enable = 0;
    setup_bearer(63, c);
    c = random_context(2'd0, 0, 1);
    c.count = 32'hFFFF_FFFF;
    setup_bearer(59, c);
    bearer_used[62] = 0;
    set_memory_timing(8, 150, 85, 90, 85, 90, 30);
    verify_contexts = 0;
    for (int resp = 1; resp < 4; resp++) begin
      error_scenario(resp == 2 ? 1 : 0, 2'(resp));
      error_scenario(2, 2'(resp));
      error_scenario(3, 2'(resp));
    end
    for (int kind = 4; kind <= 16; kind++)
      error_scenario(kind, 2'd0);
    error_scenario(17, 2'd2);

    // reserved bits of a block descriptor: word 0 bits 7:2 and 63:28, word 1 bits 63:40
    foreach (reserved[i])
      error_scenario(18, 2'd0, reserved[i]);
    error_scenario(19, 2'd0);
    error_scenario(20, 2'd0);
    verify_contexts = 1;
    check_contexts();
  endtask

  // the ARs of a subPDU's fragments, each inside one 256-byte block, on consecutive cycles
  function void check_ar_rate(int index, int unsigned since);
    longint unsigned previous = 0;
    for (int k = 1; k <= int'(plan[index].words[0][5:3]); k++) begin
      longint unsigned address = plan[index].words[k][39:0];
      longint unsigned length = plan[index].words[k][55:40];
      int unsigned     hits[$];
      for (int unsigned r = since; r < rd.request_log.size(); r++)
        if (rd.request_log[r].id != 16 && rd.request_log[r].address < address + length &&
            address < rd.request_log[r].address + 16 * rd.request_log[r].beats)
          hits.push_back(r);
      if (hits.size() != 1) begin
        fail($sformatf("ar rate: fragment %0d at 0x%010h of the subPDU at slot %0d read by %0d bursts, expected one",
                       k, address, plan[index].slot, hits.size()));
        return;
      end
      if (k > 1)
        assert (rd.request_log[hits[0]].cycle == previous + 1)
        else fail($sformatf("ar rate: AR of fragment %0d of the subPDU at slot %0d came %0d cycles after the previous one",
                            k, plan[index].slot, longint'(rd.request_log[hits[0]].cycle) - longint'(previous)));
      previous = rd.request_log[hits[0]].cycle;
    end
  endfunction

  function int unsigned gather_requests(int unsigned since);
    int unsigned count = 0;
    for (int unsigned r = since; r < rd.request_log.size(); r++)
      count += rd.request_log[r].id != 16;
    return count;
  endfunction

  task test_ar_rate();
    int          first;
    int          entries[$];
    int unsigned lengths[$];
    int unsigned bearers[$] = '{16, 17};
    int unsigned subpdus = 5;
    int unsigned used = 0;
    int unsigned size;
    int unsigned since;
    int unsigned expected_id = 0;
    longint unsigned waited;
    bit stopped;
    watchdog_cycles = 100000;
    setup_bearer(16, random_context(2'd1, 0, 1));
    setup_bearer(17, random_context(2'd2, 1, 1));
    program_ring(40'h80_0001_0000, 64);
    set_irq_enable(1);
    set_memory_timing(8, 60, 100, 90, 90, 90, 30);

    // seven fragments a subPDU, each in its own 256-byte block
    for (int unsigned s = 0; s < subpdus; s++) begin
      lengths.push_back($urandom_range(112, 7));
      used += subpdu_size(shadow[bearers[s % 2]], lengths[s]);
    end
    size = used + $urandom_range(20);
    first = plan.size();
    void'(add_block(new_block_address(size), size));
    for (int unsigned s = 0; s < subpdus; s++)
      entries.push_back(add_subpdu(bearers[s % 2], lengths[s], 7, random_offset(lengths[s]), s + 1 == subpdus, 4));

    // each subPDU is posted alone once the one before has been read, so its IDs are free and no ring fetch waits
    since = rd.request_log.size();
    post(first, entries[0] + 1, 0);
    enable();
    foreach (entries[s]) begin
      if (s > 0)
        post(entries[s], entries[s] + 1, 0);
      waited = 0;
      while ((gather_requests(since) < 7 * (s + 1) || rd.outstanding() > 0) && waited < 20000) begin
        @(posedge host.core_clk);
        waited++;
      end
      if (waited >= 20000)
        fail($sformatf("ar rate: the reads of subPDU %0d never completed", s));
      check_ar_rate(entries[s], since);
      wait_core(300);
    end

    // ids in turn from 0
    for (int unsigned r = since; r < rd.request_log.size(); r++)
      if (rd.request_log[r].id != 16) begin
        if (rd.request_log[r].id != expected_id)
          fail($sformatf("ar rate: gather AR with ID %0d, expected %0d", rd.request_log[r].id, expected_id));
        expected_id = (expected_id + 1) % 16;
      end

    settle(done_total + 1, 50000, stopped);
    check_segment(first, plan.size(), 0, -1, -1);
  endtask

  task test_key_slots();
    int first;
    int unsigned bearers[$] = '{50, 51, 52, 53, 54, 55, 56, 57, 58, 59};
    logic [31:0] status_before;
    logic [31:0] status_after;
    context_t c;
    bit stopped;
    watchdog_cycles = 300000;
    foreach (bearers[b])
      setup_bearer(bearers[b], random_context(2'(b % 3), 1'(b % 2), 1));
    c = random_context(2'd1, 0, 1);
    c.enable = 0;
    setup_bearer(60, c);
    program_ring(40'h80_0000_8000, 512);
    set_irq_enable(1);
    set_memory_timing(100, 150, 85, 90, 90, 95, 30);

    // ten rows in turn, more than the key store has slots
    first = plan.size();
    for (int b = 0; b < 2; b++) begin
      int unsigned lengths[$];
      int unsigned used = 0;
      int unsigned length = $urandom_range(80, 40);
      void'(add_block(new_block_address(8192), 8192));
      while (used + subpdu_size(shadow[bearers[lengths.size() % 10]], length) <= 8192) begin
        used += subpdu_size(shadow[bearers[lengths.size() % 10]], length);
        lengths.push_back(length);
        length = $urandom_range(80, 40);
      end
      foreach (lengths[j])
        void'(add_subpdu(bearers[j % 10], lengths[j], $urandom_range(2, 1), 0, j + 1 == lengths.size(), -1));
    end
    post(first, plan.size(), 0);
    enable();

    // The keystream unit limits this traffic at this read latency, so dispatch mostly waits on a full
    // key store and these commits land during such waits.
    for (int n = 0; n < 6; n++) begin
      reg_read_word(REG_STATUS, status_before);
      c.key = {$urandom, $urandom, $urandom, $urandom};
      setup_bearer(60, c);
      reg_read_word(REG_STATUS, status_after);
      if (status_before[0] || status_after[0])
        fail("traffic was idle around a commit to disabled bearer 60; the check did not run");
    end

    settle(done_total + 2, 250000, stopped);
    $display("key_slots: %0d descriptors in %0d cycles", plan.size() - first - 2, host.cycle - watchdog_start);
    check_segment(first, plan.size(), 0, -1, -1);
  endtask

  int unsigned poll_hits[string];

  // subPDUs with P set in a checked run of entries, by header form and by case
  function void tally_polls(int first, int finish, string group);
    string forms[4] = '{"um", "am12", "am18", "mode 3"};
    for (int i = first; i < finish; i++) begin
      context_t c = shadow[plan[i].bearer];
      if (plan[i].block)
        continue;
      if (i > first && !plan[i - 1].block && plan[i - 1].bearer == plan[i].bearer &&
          plan[i - 1].words[0][6] != plan[i].words[0][6])
        poll_hits["alternating on one bearer"]++;
      if (!plan[i].words[0][6])
        continue;
      poll_hits[forms[c.rlc_mode]]++;
      poll_hits[$sformatf("%s %0d-byte", forms[c.rlc_mode], subpdu_size(c, packets[i].size()) > 257 ? 3 : 2)]++;
      if (plan[i].last)
        poll_hits["last of a block"]++;
      if (group != "")
        poll_hits[group]++;
    end
  endfunction

  // a subPDU with P set stops the ring (disabled bearer or zero-length fragment), and once mended its block
  // runs again from the block descriptor
  task poll_replay(input bit zero_length);
    int first;
    int finish;
    int bad;
    int unsigned length;
    context_t c;
    bit stopped;
    first = fill_block(2000, 40, 300, 2, '{40, 41, 42, 43, 44}, 3);
    plan[plan.size() - 1].last = 0;
    plan[plan.size() - 1].words[0][2] = 0;
    bad = add_subpdu(zero_length ? 43 : 45, 150, 3, 0, 0, -1);
    plan[bad].words[0][6] = 1;
    length = plan[bad].words[2][55:40];
    if (zero_length)
      plan[bad].words[2][55:40] = 0;
    void'(add_subpdu(41, 100, 1, 0, 1, -1));
    finish = plan.size();
    post(first, finish, 0);
    settle(32'hFFFF_FFFF, 100000, stopped);
    if (!stopped)
      fail("poll: no stop on the subPDU with P set");
    check_segment(first, finish, zero_length ? CAUSE_LENGTH : CAUSE_BEARER, bad, -1);

    clear_control();
    if (zero_length) begin
      plan[bad].words[2][55:40] = length;
      rd.write_word(ring_base + 16 * ((plan[bad].position + 1) % ring_slots), plan[bad].words[2]);
    end else begin
      c = shadow[45];
      c.enable = 1;
      setup_bearer(45, c);
    end
    wr.clear_memory(plan[first].address, plan[first].size);
    wr.add_region(plan[first].address, plan[first].size);
    plan[first].registered = 1;
    reg_write_word(REG_RING_NEXT, plan[first].slot);
    enable();
    settle(done_total + 1, 100000, stopped);
    check_segment(first, finish, 0, -1, -1);
    tally_polls(first, finish, "stop and replay");
  endtask

  task test_poll();
    int first;
    int finish;
    int entry;
    int unsigned bearers[$] = '{40, 41, 42, 43, 44};
    int unsigned used;
    string cases[$] = '{"um", "am12 2-byte", "am12 3-byte", "am18 2-byte", "am18 3-byte", "mode 3",
                        "alternating on one bearer", "last of a block", "stop and replay", "core reset",
                        "full queue"};
    string summary = "";
    context_t c;
    watchdog_cycles = 600000;
    setup_bearer(40, random_context(2'd0, 0, 1));
    setup_bearer(41, random_context(2'd1, 0, 1));
    setup_bearer(42, random_context(2'd1, 1, 0));
    setup_bearer(43, random_context(2'd2, 1, 1));
    c = random_context(2'd3, 0, 1);
    c.rlc_sn = 18'($urandom);
    setup_bearer(44, c);
    c = random_context(2'd2, 0, 1);
    c.enable = 0;
    setup_bearer(45, c);
    program_ring(40'h80_0001_1000, 128);
    set_irq_enable(3);
    set_memory_timing(16, 200, 85, 90, 85, 90, 30);
    enable();

    // each bearer alone in a block, P alternating from 0 over 2- and 3-byte MAC subheaders
    first = plan.size();
    foreach (bearers[b]) begin
      int unsigned lengths[6];
      used = 0;
      foreach (lengths[j]) begin
        lengths[j] = j == 2 || j == 3 || j == 5 ? $urandom_range(700, 260) : $urandom_range(200, 1);
        used += subpdu_size(shadow[bearers[b]], lengths[j]);
      end
      void'(add_block(new_block_address(used + 20), used + $urandom_range(20)));
      foreach (lengths[j]) begin
        entry = add_subpdu(bearers[b], lengths[j], $urandom_range(3, 1), random_offset(lengths[j]), j == 5, -1);
        plan[entry].words[0][6] = j % 2;
      end
    end
    post(first, plan.size(), 0);
    run_and_check(first, 200000);
    tally_polls(first, plan.size(), "");

    // P at random from here on
    poll_percent = 50;
    first = plan.size();
    for (int b = 0; b < 2; b++)
      void'(fill_block(3000, 1, 600, 3, bearers, 100));
    post(first, plan.size(), 0);
    run_and_check(first, 200000);
    tally_polls(first, plan.size(), "");

    poll_replay(0);
    poll_replay(1);

    // core reset with P set on descriptors in flight, then the same descriptors again on a new ring
    first = plan.size();
    for (int b = 0; b < 3; b++)
      void'(fill_block(3000, 40, 600, 3, bearers, 100));
    finish = plan.size();
    post(first, finish, 0);
    wait_writes(6);
    core_reset_pulse(12);
    forget_traffic();
    check_reset_values(0);
    resync_contexts(finish - first);
    program_ring(40'h80_0001_2000, 128);
    set_irq_enable(1);
    enable();
    for (int i = first; i < finish; i++)
      plan[i].placed = 0;
    post(first, finish, 0);
    run_and_check(first, 200000);
    tally_polls(first, finish, "core reset");

    // slow reads back dispatch up behind many short subPDUs, so parsed descriptors wait in a full queue
    set_memory_timing(150, 256, 60, 70, 85, 85, 30);
    first = plan.size();
    for (int b = 0; b < 2; b++)
      void'(fill_block(3000, 1, 60, 1, bearers, 80));
    post(first, plan.size(), 0);
    run_and_check(first, 200000);
    tally_polls(first, plan.size(), "full queue");

    foreach (cases[k]) begin
      if (!poll_hits.exists(cases[k]))
        poll_hits[cases[k]] = 0;
      summary = {summary, $sformatf(", %s %0d", cases[k], poll_hits[cases[k]])};
    end
    $display("poll: P set on %0d AM and %0d UM subPDUs%s", poll_hits["am12"] + poll_hits["am18"] + poll_hits["mode 3"],
             poll_hits["um"], summary);
    foreach (cases[k])
      if (poll_hits[cases[k]] == 0)
        fail($sformatf("poll: no subPDU with P set for case %s", cases[k]));
  endtask

  task run_sequence(input string test);
    case (test)
      "workload":   test_workload();
      "small":      test_small();
      "fragments":  test_fragments();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "errors":     test_errors();
      "count_wrap": test_count_wrap();
      "padding":    test_padding();
      "context":    test_context();
      "stop":       test_stop();
      "ar_rate":    test_ar_rate();
      "key_slots":  test_key_slots();
      "poll":       test_poll();
      default:      fail($sformatf("unknown test %s", test));
    endcase
  endtask

  // several sequences joined by + run in turn, each after the first from a core reset
  task run(input string tests);
    string names[$];
    int    start = 0;
    for (int i = 0; i <= tests.len(); i++)
      if (i == tests.len() || tests[i] == "+") begin
        names.push_back(tests.substr(start, i - 1));
        start = i + 1;
      end

    // power-on reset of both domains
    repeat (20) @(posedge host.core_clk);
    #0.3;
    host.core_rst_n = 1;
    repeat (2) @(posedge host.reg_clk);
    #1.1;
    host.reg_rst_n = 1;
    repeat (4) @(posedge host.reg_clk);
    check_reset_values(0);

    foreach (names[i]) begin
      if (i > 0) begin
        core_reset_pulse(10);
        forget_traffic();
        rd.clear_errors();
        wr.clear_errors();
        irq_rises = 0;
        check_reset_values(0);
      end
      watchdog_start = host.cycle;
      run_sequence(names[i]);
    end
  endtask

endclass

module ula_tb;

  // clocks
  real  core_period = 0.9375;
  logic core_clk = 0;
  logic reg_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // reg_clk starts at an offset that no multiple of the core period hits
  initial begin
    #1.3;
    forever #2.0 reg_clk = ~reg_clk;
  end

  ula_tb_host host (
    .core_clk (core_clk),
    .reg_clk  (reg_clk)
  );

  logic [4:0]   axi_rd_arid;
  logic [39:0]  axi_rd_araddr;
  logic [7:0]   axi_rd_arlen;
  logic         axi_rd_arvalid;
  logic         axi_rd_arready;
  logic [4:0]   axi_rd_rid;
  logic [127:0] axi_rd_rdata;
  logic [1:0]   axi_rd_rresp;
  logic         axi_rd_rlast;
  logic         axi_rd_rvalid;
  logic         axi_rd_rready;
  logic [39:0]  axi_wr_awaddr;
  logic [7:0]   axi_wr_awlen;
  logic         axi_wr_awvalid;
  logic         axi_wr_awready;
  logic [127:0] axi_wr_wdata;
  logic [15:0]  axi_wr_wstrb;
  logic         axi_wr_wlast;
  logic         axi_wr_wvalid;
  logic         axi_wr_wready;
  logic [1:0]   axi_wr_bresp;
  logic         axi_wr_bvalid;
  logic         axi_wr_bready;
  logic [7:0]   scan_out;

  ula dut (
    .core_clk       (core_clk),
    .core_rst_n     (host.core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (host.reg_rst_n),
    .axi_rd_arid    (axi_rd_arid),
    .axi_rd_araddr  (axi_rd_araddr),
    .axi_rd_arlen   (axi_rd_arlen),
    .axi_rd_arvalid (axi_rd_arvalid),
    .axi_rd_arready (axi_rd_arready),
    .axi_rd_rid     (axi_rd_rid),
    .axi_rd_rdata   (axi_rd_rdata),
    .axi_rd_rresp   (axi_rd_rresp),
    .axi_rd_rlast   (axi_rd_rlast),
    .axi_rd_rvalid  (axi_rd_rvalid),
    .axi_rd_rready  (axi_rd_rready),
    .axi_wr_awaddr  (axi_wr_awaddr),
    .axi_wr_awlen   (axi_wr_awlen),
    .axi_wr_awvalid (axi_wr_awvalid),
    .axi_wr_awready (axi_wr_awready),
    .axi_wr_wdata   (axi_wr_wdata),
    .axi_wr_wstrb   (axi_wr_wstrb),
    .axi_wr_wlast   (axi_wr_wlast),
    .axi_wr_wvalid  (axi_wr_wvalid),
    .axi_wr_wready  (axi_wr_wready),
    .axi_wr_bresp   (axi_wr_bresp),
    .axi_wr_bvalid  (axi_wr_bvalid),
    .axi_wr_bready  (axi_wr_bready),
    .reg_req        (host.req),
    .reg_write      (host.write),
    .reg_addr       (host.address),
    .reg_wdata      (host.wdata),
    .reg_rdata      (host.rdata),
    .reg_ack        (host.ack),
    .irq            (host.irq),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  ula_tb_axi_read u_read (
    .clk     (core_clk),
    .rst_n   (host.core_rst_n),
    .arid    (axi_rd_arid),
    .araddr  (axi_rd_araddr),
    .arlen   (axi_rd_arlen),
    .arvalid (axi_rd_arvalid),
    .arready (axi_rd_arready),
    .rid     (axi_rd_rid),
    .rdata   (axi_rd_rdata),
    .rresp   (axi_rd_rresp),
    .rlast   (axi_rd_rlast),
    .rvalid  (axi_rd_rvalid),
    .rready  (axi_rd_rready)
  );

  ula_tb_axi_write u_write (
    .clk     (core_clk),
    .rst_n   (host.core_rst_n),
    .awaddr  (axi_wr_awaddr),
    .awlen   (axi_wr_awlen),
    .awvalid (axi_wr_awvalid),
    .awready (axi_wr_awready),
    .wdata   (axi_wr_wdata),
    .wstrb   (axi_wr_wstrb),
    .wlast   (axi_wr_wlast),
    .wvalid  (axi_wr_wvalid),
    .wready  (axi_wr_wready),
    .bresp   (axi_wr_bresp),
    .bvalid  (axi_wr_bvalid),
    .bready  (axi_wr_bready)
  );

  ula_tb_bench bench;
  int unsigned errors = 0;

  function automatic void fail(string text);
    errors++;
    $error("%s", text);
  endfunction

  always @(posedge core_clk)
    if (host.cycle - bench.watchdog_start == bench.watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core_clk cycles", host.cycle));
      $display("BENCH FAIL watchdog");
      $finish;
    end

  // axi outputs around a core reset
  int unsigned reset_low_cycles = 0;
  int unsigned reset_high_cycles = 100;

  always @(posedge core_clk) begin
    logic active;
    active = axi_rd_arvalid | axi_rd_rready | axi_wr_awvalid | axi_wr_wvalid | axi_wr_bready;
    if (!host.core_rst_n) begin
      reset_low_cycles <= reset_low_cycles + 1;
      reset_high_cycles <= 0;
      if (reset_low_cycles >= 4 && active === 1'b1)
        fail($sformatf("AXI valid or ready high %0d cycles into core reset", reset_low_cycles));
    end else begin
      reset_low_cycles <= 0;
      if (reset_high_cycles < 100)
        reset_high_cycles <= reset_high_cycles + 1;
      if (reset_high_cycles < 2 && active === 1'b1)
        fail("AXI valid or ready high within three cycles of core reset release");
    end
  end

  // register port and irq
  int unsigned core_reset_reg_cycles = 0;
  int unsigned reg_reset_cycles = 0;
  logic        reg_ack_previous = 0;
  logic        irq_previous = 0;

  always @(posedge reg_clk) begin
    core_reset_reg_cycles <= host.core_rst_n ? 0 : core_reset_reg_cycles + 1;
    reg_reset_cycles <= host.reg_rst_n ? 0 : reg_reset_cycles + 1;
    if (core_reset_reg_cycles > 4 && host.ack === 1'b1 && reg_ack_previous === 1'b0)
      fail("reg_ack rose during core reset");
    if (reg_reset_cycles >= 3 && (host.ack !== 1'b0 || host.irq !== 1'b0))
      fail($sformatf("reg_ack %b irq %b during register reset", host.ack, host.irq));
    if (host.reg_rst_n && host.irq === 1'b1 && irq_previous === 1'b0) begin
      bench.irq_rises++;
      if (bench.irq_done_only && u_write.state.blocks_acked == bench.acked_at_clear)
        fail("irq rose before any transport block had all its B responses");
    end
    reg_ack_previous <= host.ack;
    irq_previous <= host.irq;
  end

  initial begin
    automatic string       test = "workload";
    automatic int unsigned seed = 1;
    int unsigned total;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bench = new(host, u_read.state, u_write.state);
    bench.core_period = core_period;
    bench.trace = $test$plusargs("trace");
    bench.run(test);
    total = errors + bench.errors + u_read.state.error_count + u_write.state.error_count + bench.port.error_count;
    $display("%s: %0d register accesses, %0d core_clk cycles", test, bench.port.accesses, host.cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", total);
    $finish;
  end

endmodule
