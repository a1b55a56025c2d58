module ula_walker
  import ula_pkg::*;
#(
  parameter int FETCHES    = 8,
  parameter int HOLD_WORDS = 32
)
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         enable,
  input  logic [39:4]  ring_base,
  input  logic [15:0]  ring_slots,
  input  logic [15:0]  ring_posted,
  input  logic         ring_next_write,
  input  logic [15:0]  ring_next_wdata,
  output logic [15:0]  ring_next,
  output logic         walker_idle,
  input  logic         system_idle,
  output logic         stopped,
  output logic [3:0]   error_cause,
  output logic [15:0]  error_slot,
  input  logic         error_clear,
  input  logic         data_read_error,
  input  logic         write_error,

  input  logic         ctx_cmd_valid,
  input  logic         ctx_cmd_write,
  input  logic [5:0]   ctx_cmd_index,
  input  logic [255:0] ctx_wdata,
  output logic [255:0] ctx_rdata,
  output logic         ctx_done,
  output logic         ctx_refused,
  output logic         ctx_commit,

  output logic         ring_ar_valid,
  input  logic         ring_ar_ready,
  output logic [39:0]  ring_ar_addr,
  output logic [7:0]   ring_ar_len,
  input  logic         ring_r_valid,
  input  logic [127:0] ring_r_data,
  input  logic [1:0]   ring_r_resp,
  input  logic         ring_r_last,

  output logic         frag_valid,
  input  logic         frag_ready,
  output frag_cmd_t    frag,
  output logic         ks_valid,
  input  logic         ks_ready,
  output ks_post_t     ks,
  output logic         align_valid,
  input  logic         align_ready,
  output align_cmd_t   align
);

  typedef enum logic [1:0] {
    MODE_HALT  = 2'd0,
    MODE_RUN   = 2'd1,
    MODE_DRAIN = 2'd2
  } mode_t;

  typedef enum logic [1:0] {
    FETCH_CALC  = 2'd0,
    FETCH_CLAMP = 2'd1,
    FETCH_PICK  = 2'd2,
    FETCH_ADDR  = 2'd3
  } fetch_state_t;

  typedef enum logic [2:0] {
    PARSE_HEAD  = 3'd0,
    PARSE_FRAG  = 3'd1,
    PARSE_BLOCK = 3'd2,
    PARSE_SKIP  = 3'd3,
    PARSE_DEAD  = 3'd4
  } parse_state_t;

  typedef enum logic [2:0] {
    PORT_IDLE   = 3'd0,
    PORT_WAIT   = 3'd1,
    PORT_READ   = 3'd2,
    PORT_WRITE  = 3'd3,
    PORT_REFUSE = 3'd4
  } port_state_t;

  typedef enum logic [1:0] {
    STEP_COMMIT = 2'd0,
    STEP_HALT   = 2'd1,
    STEP_STOP   = 2'd2
  } step_t;

  // one parsed descriptor
  typedef struct packed {
    logic        poll;
    logic        block;
    cause_t      cause;
    logic        last;
    logic [2:0]  frags;
    logic [5:0]  bearer;
    logic [15:0] offset;
    logic [18:0] length;
    logic [19:0] block_size;
    logic [39:6] block_addr;
    logic [15:0] next_slot;
    logic [7:0]  last_pos;
  } record_t;

  localparam int FETCH_BITS = $clog2(FETCHES + 1);
  localparam int HOLD_BITS  = $clog2(HOLD_WORDS);

  function automatic logic [15:0] slot_after(input logic [15:0] slot, input logic [15:0] slots);
    logic [15:0] next;
    next = slot + 16'd1;
    return (next == slots) ? 16'd0 : next;
  endfunction

  mode_t        mode;
  logic         running;
  fetch_state_t fetch_state;
  logic [HOLD_BITS:0] hold_count;
  logic [8:0]   write_word;
  logic [8:0]   read_word;
  logic         ring_error;
  logic [7:0]   ring_error_pos;
  logic [1:0]   queue_count;
  logic [3:0]   stage_count;
  logic [3:0]   released;
  logic [2:0]   release_frags;
  logic         b_valid;
  logic         c_valid;
  logic         c_move;
  logic         w_valid;
  logic         w_done;
  logic         rmw_write;
  port_state_t  port_state;
  logic [63:0]  buffer_rdata;
  logic [255:0] ctx_mem_rdata;

  assign running = (mode == MODE_RUN);

  // ring fetch address and size
  logic [15:0] fetch_slot;
  logic [16:0] posted_ahead;
  logic [16:0] posted_wrapped;
  logic [16:0] posted_count;
  logic [16:0] slots_to_end;
  logic [4:0]  slots_to_bound;
  logic [35:0] fetch_line;
  logic [7:0]  buffer_free;
  logic [2:0]  limit_posted;
  logic [2:0]  limit_end;
  logic [2:0]  limit_bound;
  logic        end_near;
  logic [2:0]  beats_pick;
  logic        fetch_go;
  logic [2:0]  fetch_beats;
  logic        fetch_wrap;
  logic [7:0]  reserve_pos;
  logic [FETCH_BITS-1:0] fetches_out;
  logic [HOLD_BITS:0]    pending_beats;
  logic [HOLD_BITS+1:0]  hold_load;
  logic [HOLD_BITS+1:0]  hold_claim;
  logic        hold_full;

  always_ff @(posedge clk) begin
    posted_ahead   <= {1'b0, ring_posted} - {1'b0, fetch_slot};
    posted_wrapped <= {1'b0, ring_posted} + {1'b0, ring_slots} - {1'b0, fetch_slot};
    slots_to_end   <= {1'b0, ring_slots} - {1'b0, fetch_slot};
    slots_to_bound <= 5'd16 - {1'b0, ring_base[7:4] + fetch_slot[3:0]};
    fetch_line     <= ring_base + {20'd0, fetch_slot};
    buffer_free    <= 8'd128 - (reserve_pos - read_word[8:1]);
  end

  assign posted_count = posted_ahead[16] ? posted_wrapped : posted_ahead;

  always_ff @(posedge clk) begin
    limit_posted <= (posted_count[16:2] != '0) ? 3'd4 : {1'b0, posted_count[1:0]};
    limit_end    <= (slots_to_end[16:2] != '0) ? 3'd4 : {1'b0, slots_to_end[1:0]};
    end_near     <= (slots_to_end <= 17'd4);
    limit_bound  <= (slots_to_bound[4:2] != '0) ? 3'd4 : {1'b0, slots_to_bound[1:0]};
  end

  always_comb begin
    beats_pick = limit_posted;
    if (limit_end < beats_pick) beats_pick = limit_end;
    if (limit_bound < beats_pick) beats_pick = limit_bound;
  end

  // each beat still to come can add one word to the holding register, since a word leaves in
  // every cycle that one arrives once it is full, and a beat of this cycle may not be drained
  assign hold_claim = hold_load + (HOLD_BITS+2)'(beats_pick);
  assign hold_full  = (hold_load >= (HOLD_BITS+2)'(HOLD_WORDS));

  assign fetch_go = running & !ring_error & (beats_pick != 3'd0)
                  & ({5'd0, beats_pick} <= buffer_free)
                  & (fetches_out != FETCH_BITS'(FETCHES))
                  & (hold_claim < (HOLD_BITS+2)'(HOLD_WORDS));

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_state   <= FETCH_CALC;
      ring_ar_valid <= 1'b0;
      fetch_slot    <= '0;
      reserve_pos   <= '0;
    end else begin
      case (fetch_state)
        FETCH_CALC:  fetch_state <= FETCH_CLAMP;
        FETCH_CLAMP: fetch_state <= FETCH_PICK;
        FETCH_PICK: begin
          if (fetch_go) begin
            ring_ar_valid <= 1'b1;
            reserve_pos   <= reserve_pos + {5'd0, beats_pick};
            fetch_state   <= FETCH_ADDR;
          end else begin
            fetch_state <= FETCH_CALC;
          end
        end
        default: begin
          if (ring_ar_ready) begin
            ring_ar_valid <= 1'b0;
            fetch_slot    <= fetch_wrap ? '0 : fetch_slot + {13'd0, fetch_beats};
            fetch_state   <= FETCH_CALC;
          end
        end
      endcase
      if (!running) begin
        reserve_pos <= '0;
        if (mode == MODE_HALT) fetch_slot <= ring_next;
        if (fetch_state != FETCH_ADDR) fetch_state <= FETCH_CALC;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_PICK && fetch_go) begin
      ring_ar_addr <= {fetch_line, 4'd0};
      ring_ar_len  <= {5'd0, beats_pick - 3'd1};
      fetch_beats  <= beats_pick;
      fetch_wrap   <= end_near && (beats_pick == limit_end);
    end
  end

  // fetches in flight, counted from reservation to last beat, also while draining after a stop
  logic                 reserve;
  logic [HOLD_BITS:0]   hold_next;
  logic [HOLD_BITS:0]   pending_next;

  assign reserve = (fetch_state == FETCH_PICK) & fetch_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetches_out   <= '0;
      pending_beats <= '0;
      hold_load     <= '0;
    end else begin
      fetches_out   <= fetches_out + FETCH_BITS'(reserve) - FETCH_BITS'(ring_r_valid & ring_r_last);
      pending_beats <= pending_next;
      hold_load     <= {1'b0, hold_next} + {1'b0, pending_next};
    end
  end

  // ring read errors name the first slot of the fetch that returned them
  logic [7:0] arrive_pos;
  logic [7:0] arrive_fetch_pos;

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      arrive_pos       <= '0;
      arrive_fetch_pos <= '0;
    end else if (ring_r_valid) begin
      arrive_pos <= arrive_pos + 8'd1;
      if (ring_r_last) arrive_fetch_pos <= arrive_pos + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      ring_error <= 1'b0;
    end else if (ring_r_valid && ring_r_resp != RESP_OKAY && !ring_error) begin
      ring_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (running && ring_r_valid && ring_r_resp != RESP_OKAY && !ring_error) begin
      ring_error_pos <= arrive_fetch_pos;
    end
  end

  // holding register, passed straight to the parse skid once the buffer has no unread word
  logic [63:0]          hold_word [HOLD_WORDS];
  logic [HOLD_BITS-1:0] hold_read;
  logic [HOLD_BITS-1:0] hold_write;
  logic                 beat_in;
  logic                 head_valid;
  logic [63:0]          head_word;
  logic                 caught_up;
  logic                 skid_room;
  logic                 forced;
  logic                 bypass;
  logic                 drain;
  logic                 buffer_write;
  logic                 buffer_read;
  logic                 read_pending;

  assign beat_in    = ring_r_valid & running;
  assign head_valid = running & ((hold_count != '0) | ring_r_valid);
  assign head_word  = (hold_count != '0) ? hold_word[hold_read] : ring_r_data[63:0];
  assign caught_up  = (read_word == write_word) & !read_pending;
  assign forced     = beat_in & hold_full;
  assign bypass     = head_valid & caught_up & skid_room;

  // words stay in the holding register until parse takes them, and are written into the buffer
  // only when a beat would otherwise overfill it, because a buffered word costs a write and a read
  assign buffer_read  = running & (read_word != write_word) & skid_room & !forced;
  assign buffer_write = forced & !bypass;
  assign drain        = bypass | buffer_write;

  assign hold_next    = !running ? '0 : hold_count + (HOLD_BITS+1)'({beat_in, 1'b0}) - (HOLD_BITS+1)'(drain);
  assign pending_next = pending_beats + (reserve ? (HOLD_BITS+1)'(beats_pick) : '0)
                      - (HOLD_BITS+1)'(ring_r_valid);

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      hold_read  <= '0;
      hold_write <= '0;
      hold_count <= '0;
      write_word <= '0;
    end else begin
      hold_count <= hold_next;
      if (drain) write_word <= write_word + 9'd1;
      if (drain && hold_count != '0) hold_read <= hold_read + 1'b1;
      if (beat_in) hold_write <= hold_write + ((hold_count == '0 && drain) ? HOLD_BITS'(1) : HOLD_BITS'(2));
    end
  end

  always_ff @(posedge clk) begin
    if (beat_in) begin
      if (hold_count == '0 && drain) begin
        hold_word[hold_write] <= ring_r_data[127:64];
      end else begin
        hold_word[hold_write]        <= ring_r_data[63:0];
        hold_word[hold_write + 1'b1] <= ring_r_data[127:64];
      end
    end
  end

  // buffer reads and bypassed words into a three-word skid
  logic [63:0] skid_word [3];
  logic [1:0]  skid_read;
  logic [1:0]  skid_write;
  logic [1:0]  skid_count;
  logic        skid_push;
  logic        parse_take;

  assign skid_room = ({1'b0, skid_count} + {2'b0, read_pending} <= 3'd2);
  assign skid_push = read_pending | bypass;

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      read_word    <= '0;
      read_pending <= 1'b0;
      skid_read    <= '0;
      skid_write   <= '0;
      skid_count   <= '0;
    end else begin
      read_pending <= buffer_read;
      if (buffer_read || bypass) read_word <= read_word + 9'd1;
      if (skid_push) skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
      if (parse_take) skid_read <= (skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1;
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, parse_take};
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) skid_word[skid_write] <= read_pending ? buffer_rdata : head_word;
  end

  // descriptor parse, one word a cycle
  parse_state_t parse_state;
  logic [15:0]  parse_slot_next;
  logic [7:0]   parse_pos;
  logic         parse_odd;
  logic [2:0]   parse_left;
  logic [18:0]  parse_length;
  logic         parse_zero;
  logic         parse_far;
  logic         parse_reserved;
  logic         parse_last;
  logic         parse_poll;
  logic [2:0]   parse_frags;
  logic [5:0]   parse_bearer;
  logic [15:0]  parse_offset;
  logic [19:0]  parse_size;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  word_length;
  logic [18:0]  length_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   parse_delta;
  logic [17:0]  frag_top;
  logic [21:0]  block_top;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         frag_zero;
  logic         frag_far;
  logic         block_bad;
  logic         block_far;
  logic         ring_hit;
  logic         parse_completes;
  logic         parse_stages;
  logic         queue_push;
  record_t      parse_record;

  assign word        = skid_word[skid_read];
  assign word_length = word[55:40];
  assign length_sum  = parse_length + {3'd0, word_length};
  assign parse_delta = parse_pos - ring_error_pos;
  assign ring_hit    = ring_error & !parse_delta[7];

  // low address bits plus length above 2^16 is the carry out of address + length + 0xffff, summed
  // in carry-save form so that one carry chain does both the add and the compare
  assign frag_zero = (word_length == 16'd0);
  assign frag_top  = {2'd0, ~(word[15:0] ^ word_length)} + {1'b0, word[15:0] | word_length, 1'b0};
  assign frag_far  = (&word[39:16]) & frag_top[17];

  // the same for a block buffer, on the low 20 address bits and the size from word 0
  assign block_bad = (parse_size == 20'd0) | (word[5:0] != 6'd0) | (word[63:40] != 24'd0) | parse_reserved;
  assign block_top = {2'd0, ~(word[19:0] ^ parse_size)} + {1'b0, word[19:0] | parse_size, 1'b0};
  assign block_far = (&word[39:20]) & block_top[21];

  always_comb begin
    parse_completes = 1'b0;
    parse_stages    = 1'b0;
    case (parse_state)
      PARSE_HEAD:  parse_completes = ring_hit | word[1] | (!word[0] & (word[5:3] == 3'd0));
      PARSE_FRAG: begin
        parse_completes = ring_hit | (parse_left == 3'd1);
        parse_stages    = !ring_hit;
      end
      PARSE_BLOCK: parse_completes = 1'b1;
      default: ;
    endcase
  end

  assign parse_take = (skid_count != 2'd0) & (parse_state != PARSE_DEAD)
                    & (!parse_completes | (queue_count != 2'd2))
                    & (!parse_stages | (stage_count != 4'd8));
  assign queue_push = parse_take & parse_completes;

  always_comb begin
    parse_record            = '0;
    parse_record.poll       = parse_poll;
    parse_record.last       = parse_last;
    parse_record.frags      = parse_frags;
    parse_record.bearer     = parse_bearer;
    parse_record.offset     = parse_offset;
    parse_record.length     = length_sum;
    parse_record.block_size = parse_size;
    parse_record.block_addr = word[39:6];
    parse_record.next_slot  = parse_slot_next;
    parse_record.last_pos   = parse_pos;
    case (parse_state)
      PARSE_HEAD: begin
        if (ring_hit) parse_record.cause = CAUSE_RING_READ;
        else if (word[1]) parse_record.cause = CAUSE_KIND;
        else parse_record.cause = CAUSE_FRAGMENTS;
      end
      PARSE_FRAG: begin
        if (ring_hit) parse_record.cause = CAUSE_RING_READ;
        else if (parse_zero || frag_zero || parse_far || frag_far) parse_record.cause = CAUSE_LENGTH;
      end
      PARSE_BLOCK: begin
        parse_record.block = 1'b1;
        if (ring_hit) parse_record.cause = CAUSE_RING_READ;
        else if (block_bad || block_far) parse_record.cause = CAUSE_KIND;
      end
      default: ;
    endcase
  end

  // a block or fragment past the top of the address space leaves the parse running, to keep the
  // carry chains off the parse state; its record still stops the ring at the check
  always_ff @(posedge clk) begin
    if (reset || !running) begin
      parse_state     <= PARSE_HEAD;
      parse_pos       <= '0;
      parse_odd       <= 1'b0;
      parse_slot_next <= slot_after(ring_next, ring_slots);
    end else if (parse_take) begin
      parse_odd <= !parse_odd;
      if (parse_odd) begin
        parse_pos       <= parse_pos + 8'd1;
        parse_slot_next <= slot_after(parse_slot_next, ring_slots);
      end
      case (parse_state)
        PARSE_HEAD: begin
          if (parse_completes) parse_state <= PARSE_DEAD;
          else if (word[0]) parse_state <= PARSE_BLOCK;
          else parse_state <= PARSE_FRAG;
        end
        PARSE_FRAG: begin
          if (parse_completes) begin
            if (ring_hit || parse_zero || frag_zero) parse_state <= PARSE_DEAD;
            else parse_state <= parse_odd ? PARSE_HEAD : PARSE_SKIP;
          end
        end
        PARSE_BLOCK: parse_state <= (ring_hit || block_bad) ? PARSE_DEAD : PARSE_HEAD;
        PARSE_SKIP:  parse_state <= PARSE_HEAD;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (parse_take) begin
      if (parse_state == PARSE_HEAD) begin
        parse_last       <= word[2];
        parse_poll       <= word[6];
        parse_frags      <= word[5:3];
        parse_left       <= word[5:3];
        parse_bearer     <= word[13:8];
        parse_offset     <= word[31:16];
        parse_size       <= word[27:8];
        parse_reserved   <= (word[7:2] != 6'd0) | (word[63:28] != 36'd0);
        parse_length     <= '0;
        parse_zero       <= 1'b0;
        parse_far        <= 1'b0;
      end else if (parse_state == PARSE_FRAG) begin
        parse_left       <= parse_left - 3'd1;
        parse_length     <= length_sum;
        parse_zero       <= parse_zero | frag_zero;
        parse_far        <= parse_far | frag_far;
      end
    end
  end

  // fragments wait here until their descriptor commits
  logic [39:0] stage_addr [8];
  logic [15:0] stage_length [8];
  logic [7:0]  stage_last;
  logic [3:0]  stage_write;
  logic [3:0]  stage_read;
  logic        stage_push;
  logic        stage_pop;

  assign stage_count = stage_write - stage_read;
  assign stage_push  = parse_take & parse_stages;
  assign stage_pop   = (released != 4'd0) & (!frag_valid | frag_ready);

  always_ff @(posedge clk) begin
    if (reset || mode == MODE_HALT) begin
      stage_write <= '0;
      stage_read  <= '0;
    end else begin
      if (stage_push) stage_write <= stage_write + 4'd1;
      if (stage_pop) stage_read <= stage_read + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      released <= '0;
    end else begin
      released <= released + {1'b0, release_frags} - {3'd0, stage_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_push) begin
      stage_addr[stage_write[2:0]]   <= word[39:0];
      stage_length[stage_write[2:0]] <= word_length;
      stage_last[stage_write[2:0]]   <= (parse_left == 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frag_valid <= 1'b0;
    end else if (stage_pop) begin
      frag_valid <= 1'b1;
    end else if (frag_ready) begin
      frag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_pop) begin
      frag.addr   <= stage_addr[stage_read[2:0]];
      frag.length <= stage_length[stage_read[2:0]];
      frag.last   <= stage_last[stage_read[2:0]];
    end
  end

  // parsed descriptors
  record_t queue [2];
  logic    queue_head;
  logic    queue_tail;
  logic    queue_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  record_t head;
  record_t issue_record;
  /* verilator lint_on UNUSEDSIGNAL */

  assign queue_pop    = c_valid & c_move;
  assign head         = queue[queue_head];
  assign issue_record = queue[c_valid ? !queue_head : queue_head];

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_push) queue_tail <= !queue_tail;
      if (queue_pop) queue_head <= !queue_head;
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) queue[queue_tail] <= parse_record;
  end

  // context read: the queue head is the descriptor in the read or check stage
  logic        issue_have;
  logic        issue;
  logic [18:0] b_length [4];
  logic [3:0]  b_big;
  logic        b_offset_bad;
  logic [18:0] b_remain;

  assign issue_have = c_valid ? (queue_count == 2'd2) : (queue_count != 2'd0);
  assign issue = running & !b_valid & issue_have & (!c_valid | c_move) & !rmw_write
               & (port_state == PORT_IDLE);

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= issue;
    end
  end

  // packet length plus 3 to 6 header bytes, for each RLC and PDCP form
  always_ff @(posedge clk) begin
    if (issue) begin
      for (int h = 0; h < 4; h++) begin
        b_length[h] <= issue_record.length + 19'(h + 3);
        b_big[h]    <= issue_record.length > 19'(252 - h);
      end
      b_offset_bad <= {3'd0, issue_record.offset} >= issue_record.length;
      b_remain     <= issue_record.length - {3'd0, issue_record.offset};
    end
  end

  // context data, forwarded from the row being written
  logic [255:0] w_row;
  logic [5:0]   w_bearer;
  logic         w_forward;
  logic [255:0] b_row;
  logic [19:0]  remaining;
  logic         block_open;
  logic [255:0] c_row;
  context_t     c_fields;
  logic         c_count_max;
  logic [20:0]  c_room [4];
  logic [15:0]  c_length [4];
  logic [3:0]   c_big;
  logic [3:0]   c_long;
  logic [11:0]  c_blocks;
  logic         c_offset_bad;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0]  remain_round;
  /* verilator lint_on UNUSEDSIGNAL */

  assign b_row        = (w_forward && w_bearer == head.bearer) ? w_row : ctx_mem_rdata;
  assign remain_round = b_remain + 19'd15;

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_row       <= b_row;
      c_count_max <= &b_row[159:128];
      for (int h = 0; h < 4; h++) begin
        c_room[h]   <= {1'b0, remaining} - {2'd0, b_length[h]} - {20'd0, b_big[h]} - 21'd2;
        c_length[h] <= b_length[h][15:0];
        c_big[h]    <= b_big[h];
        c_long[h]   <= b_length[h][18:16] != 3'd0;
      end
      c_blocks      <= remain_round[15:4];
      c_offset_bad  <= b_offset_bad;
    end
  end

  // check, build the headers and the updated row
  logic         ext_pending;
  cause_t       ext_cause;
  logic         halt_cond;
  logic         c_go;
  logic         squash;
  logic         rlc_wide;
  logic         rlc_short;
  logic [1:0]   hsel;
  logic         mac_long;
  logic [15:0]  sdu_length;
  logic [1:0]   mac_bytes;
  logic [1:0]   rlc_bytes;
  logic [1:0]   pdcp_bytes;
  logic [23:0]  mac_header;
  logic [23:0]  rlc_header;
  logic [23:0]  pdcp_header;
  logic [71:0]  c_header;
  logic [3:0]   c_header_length;
  context_t     new_fields;
  logic [255:0] new_row;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   late_delta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         ring_late;
  step_t        step;
  cause_t       cause;

  // the row is wider than the field layout; bits above it are carried unchanged
  assign c_fields  = c_row[$bits(context_t)-1:0];
  assign rlc_wide  = c_fields.rlc_mode[1];
  assign rlc_short = (c_fields.rlc_mode == RLC_AM12);
  assign hsel      = (rlc_wide ? 2'd2 : (rlc_short ? 2'd1 : 2'd0)) + {1'b0, c_fields.pdcp_sn18};
  assign mac_long  = c_big[hsel];
  assign sdu_length = c_length[hsel];

  assign mac_bytes  = mac_long ? 2'd3 : 2'd2;
  assign rlc_bytes  = rlc_wide ? 2'd3 : (rlc_short ? 2'd2 : 2'd1);
  assign pdcp_bytes = c_fields.pdcp_sn18 ? 2'd3 : 2'd2;

  assign mac_header = mac_long ? {sdu_length[7:0], sdu_length[15:8], 2'b01, c_fields.lcid}
                               : {8'd0, sdu_length[7:0], 2'b00, c_fields.lcid};
  assign rlc_header = rlc_wide  ? {c_fields.rlc_sn[7:0], c_fields.rlc_sn[15:8], 1'b1, head.poll, 4'b0000, c_fields.rlc_sn[17:16]} :
                      rlc_short ? {8'd0, c_fields.rlc_sn[7:0], 1'b1, head.poll, 2'b00, c_fields.rlc_sn[11:8]} :
                                  24'd0;
  assign pdcp_header = c_fields.pdcp_sn18 ? {c_fields.count[7:0], c_fields.count[15:8], 6'b100000, c_fields.count[17:16]}
                                       : {8'd0, c_fields.count[7:0], 4'b1000, c_fields.count[11:8]};

  assign c_header = {48'd0, mac_header}
                  | ({48'd0, rlc_header} << {mac_bytes, 3'd0})
                  | ({48'd0, pdcp_header} << {{1'b0, mac_bytes} + {1'b0, rlc_bytes}, 3'd0});
  assign c_header_length = {2'd0, mac_bytes} + {2'd0, rlc_bytes} + {2'd0, pdcp_bytes};

  always_comb begin
    new_fields       = c_fields;
    new_fields.count = c_fields.count + 32'd1;
    if (rlc_wide) new_fields.rlc_sn = c_fields.rlc_sn + 18'd1;
    else if (rlc_short) new_fields.rlc_sn = {6'd0, c_fields.rlc_sn[11:0] + 12'd1};
    new_row = c_row;
    new_row[$bits(context_t)-1:0] = new_fields;
  end

  assign late_delta = head.last_pos - ring_error_pos;
  assign ring_late  = ring_error & !late_delta[7];

  assign halt_cond = !enable & !block_open;
  assign c_go      = c_valid | ext_pending | halt_cond;
  assign c_move    = running & c_go & (!w_valid | w_done);
  assign squash    = (port_state == PORT_WAIT) & c_valid & !c_move;

  always_comb begin
    step  = STEP_COMMIT;
    cause = CAUSE_NONE;
    if (ext_pending) begin
      step  = STEP_STOP;
      cause = ext_cause;
    end else if (halt_cond) begin
      step = STEP_HALT;
    end else if (ring_late) begin
      step  = STEP_STOP;
      cause = CAUSE_RING_READ;
    end else if (head.cause != CAUSE_NONE) begin
      step  = STEP_STOP;
      cause = head.cause;
    end else if (head.block) begin
      if (block_open) begin
        step  = STEP_STOP;
        cause = CAUSE_SEQUENCE;
      end
    end else if (c_offset_bad) begin
      step  = STEP_STOP;
      cause = CAUSE_OFFSET;
    end else if (!block_open) begin
      step  = STEP_STOP;
      cause = CAUSE_SEQUENCE;
    end else if (!c_fields.enable) begin
      step  = STEP_STOP;
      cause = CAUSE_BEARER;
    end else if (c_long[hsel]) begin
      step  = STEP_STOP;
      cause = CAUSE_LENGTH;
    end else if (c_room[hsel][20]) begin
      step  = STEP_STOP;
      cause = CAUSE_SPACE;
    end else if (c_count_max) begin
      step  = STEP_STOP;
      cause = CAUSE_COUNT;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !running) begin
      c_valid <= 1'b0;
    end else if (b_valid) begin
      c_valid <= 1'b1;
    end else if (c_move || squash) begin
      c_valid <= 1'b0;
    end
  end

  // block state, updated even on a failing step because a stop clears it
  always_ff @(posedge clk) begin
    if (reset || !running) begin
      block_open <= 1'b0;
    end else if (queue_pop) begin
      if (head.block) block_open <= 1'b1;
      else if (head.last) block_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) remaining <= head.block ? head.block_size : c_room[hsel][19:0];
  end

  // context write and command dispatch
  step_t        w_step;
  logic         w_first;
  logic         w_block;
  logic         w_ks_pending;
  logic         w_align_pending;
  logic         w_close_pending;
  logic         w_close_failed;
  align_kind_t  w_kind;
  logic [31:0]  w_count;
  logic [11:0]  w_blocks;
  logic [71:0]  w_data;
  logic [3:0]   w_header_length;
  logic [15:0]  w_offset;
  logic         w_cipher;
  logic [15:0]  w_next_slot;
  logic [2:0]   w_frags;
  logic         commit;
  logic         w_commit;

  assign commit    = c_valid & (step == STEP_COMMIT);
  assign w_commit  = w_valid & w_first & (w_step == STEP_COMMIT);
  assign rmw_write = w_commit & !w_block;
  assign ks_valid    = w_valid & w_ks_pending;
  assign align_valid = w_valid & (w_align_pending | w_close_pending);
  assign w_done = (!w_ks_pending | ks_ready)
                & !(w_align_pending & w_close_pending)
                & (!(w_align_pending | w_close_pending) | align_ready);
  assign release_frags = rmw_write ? w_frags : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid         <= 1'b0;
      w_first         <= 1'b0;
      w_step          <= STEP_COMMIT;
      w_block         <= 1'b0;
      w_ks_pending    <= 1'b0;
      w_align_pending <= 1'b0;
      w_close_pending <= 1'b0;
    end else begin
      if (w_valid) begin
        w_first <= 1'b0;
        if (ks_valid && ks_ready) w_ks_pending <= 1'b0;
        if (align_valid && align_ready) begin
          if (w_align_pending) w_align_pending <= 1'b0;
          else w_close_pending <= 1'b0;
        end
        if (w_done) w_valid <= 1'b0;
      end
      if (c_move) begin
        w_valid         <= 1'b1;
        w_first         <= 1'b1;
        w_step          <= step;
        w_block         <= head.block;
        w_ks_pending    <= commit & !head.block & c_fields.cipher;
        w_align_pending <= commit;
        w_close_pending <= (commit & !head.block & head.last) | ((step == STEP_STOP) & block_open);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_move) begin
      w_close_failed  <= (step == STEP_STOP);
      w_kind          <= head.block ? ALIGN_OPEN : ALIGN_SUBPDU;
      w_count         <= c_fields.count;
      w_blocks        <= c_blocks;
      w_data          <= head.block ? {18'd0, head.block_size, head.block_addr} : c_header;
      w_header_length <= c_header_length;
      w_offset        <= head.offset;
      w_cipher        <= c_fields.cipher;
      w_next_slot     <= head.next_slot;
      w_frags         <= head.frags;
    end
    if (c_move && c_valid && !head.block) begin
      w_row    <= new_row;
      w_bearer <= head.bearer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !running || port_state == PORT_WRITE) begin
      w_forward <= 1'b0;
    end else if (c_move && c_valid && !head.block) begin
      w_forward <= 1'b1;
    end
  end

  assign ks.key    = w_row[127:0];
  assign ks.bearer = w_row[182:178];
  assign ks.row    = w_bearer;
  assign ks.count  = w_count;
  assign ks.blocks = w_blocks;

  // a close sends only its failed flag
  assign align.kind          = w_align_pending ? w_kind : ALIGN_CLOSE;
  assign align.data          = w_align_pending ? w_data : {71'd0, w_close_failed};
  assign align.header_length = w_header_length;
  assign align.cipher_offset = w_offset;
  assign align.cipher        = w_cipher;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_next <= '0;
    end else if (mode == MODE_HALT && ring_next_write) begin
      ring_next <= ring_next_wdata;
    end else if (w_commit) begin
      ring_next <= w_next_slot;
    end
  end

  // run, drain and halt
  logic   ext_hit;
  cause_t ext_now;
  logic   drain_done;

  assign ext_hit    = data_read_error | write_error;
  assign ext_now    = data_read_error ? CAUSE_DATA_READ : CAUSE_WRITE;
  assign drain_done = !w_valid & (released == 4'd0) & (fetches_out == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      mode        <= MODE_HALT;
      stopped     <= 1'b0;
      error_cause <= CAUSE_NONE;
      error_slot  <= '0;
      ext_pending <= 1'b0;
      ext_cause   <= CAUSE_NONE;
    end else begin
      case (mode)
        MODE_HALT:  if (enable && !stopped && !ring_next_write && !ext_hit) mode <= MODE_RUN;
        MODE_RUN:   if (c_move && step != STEP_COMMIT) mode <= MODE_DRAIN;
        MODE_DRAIN: if (drain_done) mode <= MODE_HALT;
        default:    mode <= MODE_HALT;
      endcase

      if (error_clear) begin
        stopped     <= 1'b0;
        error_cause <= CAUSE_NONE;
      end

      // the slot still to be taken by a commit in its first write cycle counts as passed
      if (running) begin
        if (ext_hit && !ext_pending) begin
          ext_pending <= 1'b1;
          ext_cause   <= ext_now;
        end
        if (c_move && step == STEP_STOP) begin
          stopped     <= 1'b1;
          error_cause <= cause;
          error_slot  <= w_commit ? w_next_slot : ring_next;
        end
      end else begin
        ext_pending <= 1'b0;
        if ((ext_hit || ext_pending) && !stopped) begin
          stopped     <= 1'b1;
          error_cause <= ext_pending ? ext_cause : ext_now;
          error_slot  <= ring_next;
        end
      end
    end
  end

  // register port context access, between two read-modify-writes
  logic       port_write;
  logic [5:0] port_index;
  logic       port_free;
  logic       port_read;
  logic       port_commit;

  assign port_free   = !b_valid & !c_valid & !rmw_write;
  assign port_read   = (port_state == PORT_WAIT) & port_free;
  assign port_commit = (port_state == PORT_WRITE);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_state <= PORT_IDLE;
    end else begin
      case (port_state)
        PORT_IDLE:  if (ctx_cmd_valid) port_state <= PORT_WAIT;
        PORT_WAIT:  if (port_free) port_state <= PORT_READ;
        PORT_READ: begin
          if (!port_write) port_state <= PORT_IDLE;
          else if (ctx_mem_rdata[193] && !system_idle) port_state <= PORT_REFUSE;
          else port_state <= PORT_WRITE;
        end
        default:    port_state <= PORT_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (port_state == PORT_IDLE && ctx_cmd_valid) begin
      port_write <= ctx_cmd_write;
      port_index <= ctx_cmd_index;
    end
  end

  assign ctx_done    = ((port_state == PORT_READ) & !port_write)
                     | (port_state == PORT_WRITE) | (port_state == PORT_REFUSE);
  assign ctx_refused = (port_state == PORT_REFUSE);
  assign ctx_commit  = port_commit;
  assign ctx_rdata   = ctx_mem_rdata;

  // context memory
  logic         ctx_mem_ce;
  logic         ctx_mem_we;
  logic [5:0]   ctx_mem_addr;
  logic [255:0] ctx_mem_wdata;

  assign ctx_mem_ce    = (issue & !issue_record.block) | rmw_write | port_read | port_commit;
  assign ctx_mem_we    = rmw_write | port_commit;
  assign ctx_mem_addr  = rmw_write ? w_bearer :
                         (port_read | port_commit) ? port_index : issue_record.bearer;
  assign ctx_mem_wdata = rmw_write ? w_row : ctx_wdata;

  ula_sram_64x256 u_context (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ctx_mem_ce),
    .we      (ctx_mem_we),
    .addr    (ctx_mem_addr),
    .wdata   (ctx_mem_wdata),
    .rdata   (ctx_mem_rdata)
  );

  // descriptor buffer
  ula_sram_256x64 u_descriptors (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_write | buffer_read),
    .we      (buffer_write),
    .addr    (buffer_write ? write_word[7:0] : read_word[7:0]),
    .wdata   (head_word),
    .rdata   (buffer_rdata)
  );

  assign walker_idle = (mode != MODE_DRAIN) & !block_open
                     & (fetches_out == '0)
                     & (hold_count == '0) & (write_word == read_word) & !read_pending
                     & (skid_count == 2'd0) & (parse_state == PARSE_HEAD) & !parse_odd
                     & (queue_count == 2'd0) & !b_valid & !c_valid & !w_valid
                     & (stage_count == 4'd0) & !frag_valid;

endmodule
