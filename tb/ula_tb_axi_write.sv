class ula_tb_write_state;

  int unsigned error_count = 0;

  function void fail(string text);
    error_count++;
    $error("%s", text);
  endfunction

  typedef struct {
    longint unsigned address;
    int unsigned     beats;
    int unsigned     done;
    bit              error;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct {
    longint unsigned address;
    int unsigned     beats;
    logic [1:0]      resp;
    longint unsigned due;
  } response_t;

  // transport block regions
  typedef struct {
    longint unsigned address;
    int unsigned     size;
    int unsigned     total;
    int unsigned     written;
    int unsigned     acked;
    longint unsigned next_address;
    longint unsigned done_cycle;
    bit              live;
  } region_t;

  localparam longint unsigned ADDRESS_TOP = 64'h100_0000_0000;

  // settings
  int unsigned aw_ready_pct = 80;
  int unsigned w_ready_pct = 85;
  int unsigned b_delay_max = 40;
  int unsigned b_hold_last = 0;

  longint unsigned error_low[$];
  longint unsigned error_high[$];
  logic [1:0]      error_resp[$];

  logic [127:0] memory[longint unsigned];
  logic [15:0]  written[longint unsigned];

  region_t         regions[$];
  burst_t          address_queue[$];
  beat_t           data_queue[$];
  response_t       response_queue[$];
  longint unsigned cycle = 0;
  int unsigned     blocks_acked = 0;
  int unsigned     beats_taken = 0;
  longint unsigned last_b_cycle = 0;


  function void add_error(longint unsigned low, longint unsigned high, logic [1:0] resp);
    error_low.push_back(low);
    error_high.push_back(high);
    error_resp.push_back(resp);
  endfunction

  function void clear_errors();
    error_low.delete();
    error_high.delete();
    error_resp.delete();
  endfunction

  function logic [1:0] beat_resp(longint unsigned address);
    foreach (error_low[i])
      if (address + 15 >= error_low[i] && address <= error_high[i])
        return error_resp[i];
    return 2'd0;
  endfunction

  // region bookkeeping
  function void add_region(longint unsigned address, int unsigned size);
    region_t region;
    region.address = address;
    region.size = size;
    region.total = (size + 15) / 16;
    region.written = 0;
    region.acked = 0;
    region.next_address = address;
    region.done_cycle = 0;
    region.live = 1;
    foreach (regions[i])
      if (regions[i].live && address < regions[i].address + regions[i].size && regions[i].address < address + size)
        fail($sformatf("axi write: region 0x%010h overlaps a live region", address));
    regions.push_back(region);
  endfunction

  function void drop_region(longint unsigned address);
    foreach (regions[i])
      if (regions[i].live && regions[i].address == address)
        regions[i].live = 0;
  endfunction

  function void drop_all_regions();
    regions.delete();
  endfunction

  function int find_region(longint unsigned address);
    foreach (regions[i])
      if (regions[i].live && address >= regions[i].address && address < regions[i].address + 16 * regions[i].total)
        return i;
    return -1;
  endfunction

  function bit region_acked(longint unsigned address);
    int index = find_region(address);
    return index >= 0 && regions[index].acked == regions[index].total;
  endfunction

  function void clear_memory(longint unsigned address, int unsigned size);
    for (longint unsigned line = address >> 4; line < (address + size + 15) >> 4; line++) begin
      memory.delete(line);
      written.delete(line);
    end
  endfunction

  function bit read_byte(longint unsigned address, output byte unsigned value);
    longint unsigned line = address >> 4;
    int lane = int'(address & 15);
    value = 8'h00;
    if (!written.exists(line) || !written[line][lane])
      return 0;
    value = memory[line][8*lane +: 8];
    return 1;
  endfunction

  function bit touched(longint unsigned address, int unsigned size);
    for (longint unsigned line = address >> 4; line < (address + size + 15) >> 4; line++)
      if (written.exists(line))
        return 1;
    return 0;
  endfunction

  // one beat into memory
  function void store_beat(longint unsigned address, beat_t beat);
    int index = find_region(address);
    logic [15:0] expected;
    if (index < 0) begin
      fail($sformatf("axi write: beat at 0x%010h is outside every transport block", address));
      return;
    end
    for (int lane = 0; lane < 16; lane++)
      expected[lane] = address + lane < regions[index].address + regions[index].size;
    if (beat.strobe != expected)
      fail($sformatf("axi write: wstrb 0x%04h at 0x%010h, expected 0x%04h", beat.strobe, address, expected));
    regions[index].written++;
    if (regions[index].written > regions[index].total)
      fail($sformatf("axi write: block at 0x%010h takes more than its %0d beats", regions[index].address, regions[index].total));
    if (!memory.exists(address >> 4)) begin
      memory[address >> 4] = '0;
      written[address >> 4] = '0;
    end
    for (int lane = 0; lane < 16; lane++)
      if (beat.strobe[lane]) begin
        memory[address >> 4][8*lane +: 8] = beat.data[8*lane +: 8];
        written[address >> 4][lane] = 1;
      end
  endfunction

  function void check_burst(logic [39:0] address, logic [7:0] len);
    int unsigned beats = int'(len) + 1;
    int index = find_region(longint'(address));
    if (address[3:0] != 0)
      fail($sformatf("axi write: awaddr 0x%010h is not a multiple of 16", address));
    if (len > 15)
      fail($sformatf("axi write: awlen %0d above 15", len));
    if (int'(address[7:0]) + 16 * beats > 256)
      fail($sformatf("axi write: burst at 0x%010h of %0d beats crosses 256 bytes", address, beats));
    if (longint'(address) + 16 * beats > ADDRESS_TOP)
      fail($sformatf("axi write: burst at 0x%010h of %0d beats wraps past the top of the address space", address, beats));
    if (index < 0) begin
      fail($sformatf("axi write: burst at 0x%010h is outside every transport block", address));
      return;
    end
    if (longint'(address) != regions[index].next_address)
      fail($sformatf("axi write: burst at 0x%010h out of address order, expected 0x%010h", address, regions[index].next_address));
    regions[index].next_address = longint'(address) + 16 * beats;
  endfunction

endclass

module ula_tb_axi_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  ula_tb_write_state state = new;

  bit          aw_held = 0;
  logic [39:0] aw_held_address;
  logic [7:0]  aw_held_len;
  bit          w_held = 0;
  logic [127:0] w_held_data;
  logic [15:0] w_held_strobe;
  logic        w_held_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state.address_queue.delete();
      state.data_queue.delete();
      state.response_queue.delete();
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      bresp <= '0;
      aw_held <= 0;
      w_held <= 0;
    end else begin
      state.cycle++;

      // aw and w channels
      if (aw_held && (!awvalid || awaddr != aw_held_address || awlen != aw_held_len))
        state.fail($sformatf("axi write: AW changed before its handshake"));
      if (w_held && (!wvalid || wdata != w_held_data || wstrb != w_held_strobe || wlast != w_held_last))
        state.fail($sformatf("axi write: W changed before its handshake"));
      if (awvalid && awready) begin
        state.check_burst(awaddr, awlen);
        state.address_queue.push_back('{longint'(awaddr), int'(awlen) + 1, 0, 0});
      end
      if (wvalid && wready) begin
        state.data_queue.push_back('{wdata, wstrb, wlast});
        state.beats_taken++;
      end
      aw_held <= awvalid && !awready;
      aw_held_address <= awaddr;
      aw_held_len <= awlen;
      w_held <= wvalid && !wready;
      w_held_data <= wdata;
      w_held_strobe <= wstrb;
      w_held_last <= wlast;
      awready <= ($urandom_range(99) < state.aw_ready_pct) && state.address_queue.size() < 8;
      wready <= ($urandom_range(99) < state.w_ready_pct) && state.data_queue.size() < 48;

      // pair beats with bursts
      while (state.address_queue.size() > 0 && state.data_queue.size() > 0) begin
        automatic ula_tb_write_state::beat_t beat = state.data_queue.pop_front();
        automatic longint unsigned address = state.address_queue[0].address + 16 * state.address_queue[0].done;
        if (beat.last != (state.address_queue[0].done + 1 == state.address_queue[0].beats))
          state.fail($sformatf("axi write: wlast %0d on beat %0d of a %0d-beat burst at 0x%010h", beat.last,
                 state.address_queue[0].done, state.address_queue[0].beats, state.address_queue[0].address));
        state.store_beat(address, beat);
        if (state.beat_resp(address) != 0)
          state.address_queue[0].error = 1;
        state.address_queue[0].done++;
        if (state.address_queue[0].done == state.address_queue[0].beats) begin
          automatic ula_tb_write_state::burst_t burst = state.address_queue.pop_front();
          automatic longint unsigned delay = longint'($urandom_range(state.b_delay_max, 1));
          automatic int index = state.find_region(burst.address);
          automatic logic [1:0] resp = 2'd0;
          for (int unsigned k = 0; k < burst.beats; k++)
            if (state.beat_resp(burst.address + 16 * k) != 0)
              resp = state.beat_resp(burst.address + 16 * k);
          if (index >= 0 && burst.address + 16 * burst.beats == state.regions[index].address + 16 * state.regions[index].total)
            delay += state.b_hold_last;
          if (state.response_queue.size() > 0 && state.response_queue[$].due > state.cycle + delay)
            delay = state.response_queue[$].due - state.cycle;
          state.response_queue.push_back('{burst.address, burst.beats, resp, state.cycle + delay});
        end
      end

      // b channel
      if (bvalid && bready) begin
        automatic ula_tb_write_state::response_t response = state.response_queue.pop_front();
        automatic int index = state.find_region(response.address);
        if (index >= 0) begin
          state.regions[index].acked += response.beats;
          if (state.regions[index].acked == state.regions[index].total) begin
            state.regions[index].done_cycle = state.cycle;
            state.blocks_acked++;
          end
        end
        state.last_b_cycle = state.cycle;
      end
      if (!bvalid || bready) begin
        if (state.response_queue.size() > 0 && state.response_queue[0].due <= state.cycle) begin
          bvalid <= 1;
          bresp <= state.response_queue[0].resp;
        end else begin
          bvalid <= 0;
        end
      end
    end
  end

endmodule
