class ula_tb_read_state;

  int unsigned error_count = 0;

  function void fail(string text);
    error_count++;
    $error("%s", text);
  endfunction

  typedef struct {
    longint unsigned serial;
    logic [4:0]      id;
    longint unsigned address;
    int unsigned     beats;
    int unsigned     sent;
    longint unsigned due;
  } burst_t;

  typedef struct {
    logic [4:0]      id;
    longint unsigned address;
    int unsigned     beats;
    longint unsigned cycle;
  } request_t;

  localparam longint unsigned ADDRESS_TOP = 64'h100_0000_0000;

  // settings
  int unsigned latency_min = 8;
  int unsigned latency_max = 200;
  int unsigned ar_ready_pct = 80;
  int unsigned r_valid_pct = 85;

  longint unsigned error_low[$];
  longint unsigned error_high[$];
  logic [1:0]      error_resp[$];

  // ring window for fetch checks
  longint unsigned ring_base = 0;
  int unsigned     ring_slots = 0;
  bit              slot_posted[int unsigned];

  // sparse memory in 16-byte lines
  logic [127:0] memory[longint unsigned];

  burst_t          pending[$];
  request_t        request_log[$];
  longint unsigned cycle = 0;
  longint unsigned serial = 0;
  longint unsigned current = 0;


  function logic [127:0] filler(longint unsigned line);
    logic [127:0] value;
    for (int i = 0; i < 4; i++)
      value[32*i +: 32] = 32'(line * 32'h9E3779B1) ^ 32'(i * 32'h85EBCA6B) ^ 32'h5A5A0F0F;
    return value;
  endfunction

  function void write_byte(longint unsigned address, byte unsigned value);
    longint unsigned line = address >> 4;
    logic [127:0] data;
    if (memory.exists(line))
      data = memory[line];
    else
      data = filler(line);
    data[8*(address & 15) +: 8] = value;
    memory[line] = data;
  endfunction

  function void write_word(longint unsigned address, logic [63:0] value);
    for (int i = 0; i < 8; i++)
      write_byte(address + i, value[8*i +: 8]);
  endfunction

  function logic [127:0] read_line(longint unsigned line);
    if (memory.exists(line))
      return memory[line];
    return filler(line);
  endfunction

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

  function int unsigned id_outstanding(logic [4:0] id);
    int unsigned count = 0;
    foreach (pending[i])
      if (pending[i].id == id)
        count++;
    return count;
  endfunction

  function int unsigned outstanding();
    return pending.size();
  endfunction

  function void check_request(logic [4:0] id, logic [39:0] address, logic [7:0] len);
    int unsigned beats = int'(len) + 1;
    if (address[3:0] != 0)
      fail($sformatf("axi read: araddr 0x%010h is not a multiple of 16", address));
    if (len > 15)
      fail($sformatf("axi read: arlen %0d above 15", len));
    if (int'(address[7:0]) + 16 * beats > 256)
      fail($sformatf("axi read: burst at 0x%010h of %0d beats crosses 256 bytes", address, beats));
    if (longint'(address) + 16 * beats > ADDRESS_TOP)
      fail($sformatf("axi read: burst at 0x%010h of %0d beats wraps past the top of the address space", address, beats));
    if (id > 16)
      fail($sformatf("axi read: arid %0d out of range", id));
    if (id < 16 && id_outstanding(id) != 0)
      fail($sformatf("axi read: arid %0d issued while outstanding", id));
    if (id == 16 && id_outstanding(id) >= 8)
      fail($sformatf("axi read: a ninth ring fetch issued"));
    if (id == 16) begin
      longint unsigned first = (longint'(address) - ring_base) >> 4;
      if (beats > 4)
        fail($sformatf("axi read: ring fetch of %0d beats", beats));
      if (longint'(address) < ring_base || first + beats > ring_slots)
        fail($sformatf("axi read: ring fetch at 0x%010h of %0d beats outside the ring", address, beats));
      else
        for (int unsigned k = 0; k < beats; k++)
          if (!slot_posted.exists(int'(first) + k))
            fail($sformatf("axi read: ring fetch reads slot %0d that is not posted", first + k));
    end
  endfunction

endclass

module ula_tb_axi_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [4:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  ula_tb_read_state state = new;
  bit               trace = 0;

  initial trace = $test$plusargs("trace");

  bit              ar_held = 0;
  logic [4:0]      ar_held_id;
  logic [39:0]     ar_held_address;
  logic [7:0]      ar_held_len;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state.pending.delete();
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
      rid <= '0;
      rresp <= '0;
      rdata <= '0;
      ar_held <= 0;
    end else begin
      state.cycle++;

      // ar channel
      if (ar_held && (!arvalid || arid != ar_held_id || araddr != ar_held_address || arlen != ar_held_len))
        state.fail($sformatf("axi read: AR changed before its handshake"));
      if (arvalid && arready) begin
        ula_tb_read_state::burst_t burst;
        if (trace)
          $display("%0t axi read: AR id %0d address 0x%010h beats %0d", $time, arid, araddr, arlen + 1);
        state.check_request(arid, araddr, arlen);
        burst.serial = state.serial;
        burst.id = arid;
        burst.address = longint'(araddr);
        burst.beats = int'(arlen) + 1;
        burst.sent = 0;
        burst.due = state.cycle + longint'($urandom_range(state.latency_max, state.latency_min));
        state.pending.push_back(burst);
        state.request_log.push_back('{arid, longint'(araddr), int'(arlen) + 1, state.cycle});
        state.serial++;
        ar_held <= 0;
      end else begin
        ar_held <= arvalid;
      end
      ar_held_id <= arid;
      ar_held_address <= araddr;
      ar_held_len <= arlen;
      arready <= ($urandom_range(99) < state.ar_ready_pct) && state.pending.size() < 24;

      // r channel
      if (rvalid && !rready)
        state.fail($sformatf("axi read: rready low while rvalid is high"));
      if (rvalid && rready) begin
        foreach (state.pending[i])
          if (state.pending[i].serial == state.current) begin
            state.pending[i].sent++;
            if (state.pending[i].sent == state.pending[i].beats)
              state.pending.delete(i);
            break;
          end
      end
      if (!rvalid || rready) begin
        automatic int unsigned choice[$];
        automatic bit seen[int unsigned];
        rvalid <= 0;
        foreach (state.pending[i])
          if (!seen.exists(state.pending[i].id)) begin
            seen[state.pending[i].id] = 1;
            if (state.pending[i].due <= state.cycle)
              choice.push_back(i);
          end
        if (choice.size() > 0 && $urandom_range(99) < state.r_valid_pct) begin
          automatic int unsigned pick = choice[$urandom_range(choice.size() - 1)];
          automatic ula_tb_read_state::burst_t burst = state.pending[pick];
          automatic int unsigned beat = burst.sent;
          automatic longint unsigned address = burst.address + 16 * beat;
          if (trace)
            $display("%0t axi read: R id %0d beat %0d of %0d", $time, burst.id, beat, burst.beats);
          rvalid <= 1;
          rid <= burst.id;
          rdata <= state.read_line(address >> 4);
          rresp <= state.beat_resp(address);
          rlast <= (beat + 1 == burst.beats);
          state.current = burst.serial;
        end
      end
    end
  end

endmodule
