module ula_aligner_sequencer
  import ula_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  align_cmd_t  cmd,

  input  logic        place_valid,
  output logic        place_ready,
  input  placement_t  place,
  input  logic [15:0] burst_done,
  input  logic [15:0] burst_error,
  output logic        burst_release,
  output logic [3:0]  burst_release_tag,

  output logic        stage_read,
  output logic [8:0]  stage_read_row,
  input  logic        stage_read_stall,

  input  logic [1:0]  bank_release,
  output logic        claim,
  output logic        claim_bank,
  output logic        claim_first,
  output logic [39:0] claim_addr,
  output logic [19:0] claim_size,

  input  logic        key_missing,
  output logic        read_advance,
  output logic        read_ciphered,
  output logic        read_next_block,
  output logic [1:0]  read_blocks_done,
  output logic [3:0]  read_rotate,
  output logic [15:0] read_low_block_lanes,
  output logic [15:0] read_cipher_lanes,
  output logic [15:0] read_valid_lanes,
  output logic [71:0] read_literal,
  output logic [3:0]  read_low,
  output logic [4:0]  read_count,
  output logic        read_close,
  output logic        read_failed,

  output logic        idle
);

  localparam logic [12:0] BANK_BYTES = 13'd4096;

  typedef struct packed {
    placement_t place;
    logic [4:0] single_count;
    logic [4:0] first_count;
    logic [4:0] last_count;
  } burst_t;

  // command register
  logic        cmd_held;
  align_cmd_t  cmd_q;
  logic        cmd_take;
  logic [33:0] cmd_block_addr;
  logic [19:0] cmd_block_size;
  logic        cmd_failed;

  assign cmd_ready = ~cmd_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_held <= 1'b0;
    end else if (cmd_take) begin
      cmd_held <= 1'b0;
    end else if (cmd_valid) begin
      cmd_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~cmd_held) begin
      cmd_q <= cmd;
    end
  end

  assign cmd_block_addr = cmd_q.data[33:0];
  assign cmd_block_size = cmd_q.data[53:34];
  assign cmd_failed = cmd_q.data[0];

  // placement records, with lane counts worked out on the way in
  burst_t burst_in;
  burst_t head;
  logic   head_valid;
  logic   head_take;

  always_comb begin
    burst_in.place = place;
    burst_in.single_count = {1'b0, place.last_lane} - {1'b0, place.first_lane} + 5'd1;
    burst_in.first_count = 5'd16 - {1'b0, place.first_lane};
    burst_in.last_count = {1'b0, place.last_lane} + 5'd1;
  end

  ula_aligner_skid #(
    .WIDTH ($bits(burst_t))
  ) u_burst_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (place_valid),
    .in_ready  (place_ready),
    .in_data   (burst_in),
    .out_valid (head_valid),
    .out_data  (head),
    .out_take  (head_take)
  );

  // tag and first row of the head burst, taken in the reader's issue order
  logic [3:0]  burst_tag;
  logic [8:0]  burst_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_tag <= 4'd0;
      burst_row <= 9'd0;
    end else if (head_take) begin
      burst_tag <= burst_tag + 4'd1;
      burst_row <= burst_row + {5'd0, head.place.last_beat} + 9'd1;
    end
  end

  // sequencer state
  logic        in_packet;
  logic [4:0]  beat_index;
  logic        cipher_on;
  logic [15:0] clear_left;
  logic [3:0]  key_position;
  logic [19:0] block_left;
  logic [12:0] bank_room;
  logic [3:0]  fill;
  logic [39:6] block_addr;
  logic [19:0] block_size;
  logic        first_claim;
  logic        next_bank;
  logic [1:0]  bank_busy;

  // current beat
  logic        head_first;
  logic        head_last;
  logic [4:0]  beat_count;
  logic [3:0]  beat_low;
  logic [3:0]  beat_high;
  logic [16:0] clear_difference;
  logic        clear_covers;
  logic [4:0]  beat_cipher_count;
  logic [4:0]  beat_cipher_lane;

  assign head_first = (beat_index == 5'd0);
  assign head_last = (beat_index == {1'b0, head.place.last_beat});
  assign beat_low = head_first ? head.place.first_lane : 4'd0;
  assign beat_high = head_last ? head.place.last_lane : 4'd15;

  always_comb begin
    case ({head_first, head_last})
      2'b11:   beat_count = head.single_count;
      2'b10:   beat_count = head.first_count;
      2'b01:   beat_count = head.last_count;
      default: beat_count = 5'd16;
    endcase
  end

  assign clear_difference = {1'b0, clear_left} - {12'd0, beat_count};
  assign clear_covers = ~cipher_on | ~clear_difference[16];
  assign beat_cipher_count = clear_covers ? 5'd0 : beat_count - clear_left[4:0];
  assign beat_cipher_lane = {1'b0, beat_low} + clear_left[4:0];

  // padding at close
  logic       pad_needed;
  logic [4:0] pad_count;
  logic [7:0] pad_byte;

  assign pad_needed = (block_left != 20'd0) | (fill != 4'd0);
  assign pad_count = pad_needed ? 5'd16 - {1'b0, fill} : 5'd0;
  assign pad_byte = (block_left != 20'd0) ? 8'h3F : 8'h00;

  // item selection
  logic       plan_valid;
  logic       plan_take;
  logic       read_valid;
  logic       read_take;
  logic       want_open;
  logic       want_header;
  logic       want_close;
  logic       want_beat;
  logic [4:0] item_count;
  logic       need_bank;
  logic       bank_ok;
  logic       issue;

  assign want_open = ~in_packet & cmd_held & (cmd_q.kind == ALIGN_OPEN);
  assign want_header = ~in_packet & cmd_held & (cmd_q.kind == ALIGN_SUBPDU);
  assign want_close = ~in_packet & cmd_held & (cmd_q.kind != ALIGN_OPEN) & (cmd_q.kind != ALIGN_SUBPDU);
  assign want_beat = in_packet & head_valid & burst_done[burst_tag];

  always_comb begin
    if (in_packet) begin
      item_count = beat_count;
    end else if (want_header) begin
      item_count = {1'b0, cmd_q.header_length};
    end else begin
      item_count = pad_count;
    end
  end

  assign need_bank = ({8'd0, item_count} > bank_room);
  assign bank_ok = ~need_bank | ~bank_busy[next_bank];
  assign plan_take = ~plan_valid | read_take;
  assign issue = plan_take & bank_ok & (want_header | want_close | want_beat);
  assign cmd_take = want_open | (issue & ~in_packet);
  assign head_take = issue & in_packet & head_last;
  assign claim = issue & need_bank;
  assign claim_bank = next_bank;
  assign claim_first = first_claim;
  assign claim_addr = {block_addr, 6'd0};
  assign claim_size = block_size;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      beat_index <= 5'd0;
      next_bank <= 1'b0;
      bank_busy <= 2'b00;
      first_claim <= 1'b0;
    end else begin
      bank_busy <= bank_busy & ~bank_release;
      if (claim) begin
        bank_busy[next_bank] <= 1'b1;
        next_bank <= ~next_bank;
        first_claim <= 1'b0;
      end
      if (want_open) begin
        first_claim <= 1'b1;
      end
      if (issue & want_header) begin
        in_packet <= 1'b1;
      end
      if (issue & in_packet) begin
        beat_index <= head_last ? 5'd0 : beat_index + 5'd1;
        if (head_last & head.place.packet_end) begin
          in_packet <= 1'b0;
        end
      end
    end
  end

  // byte and keystream positions
  always_ff @(posedge clk) begin
    if (want_open) begin
      block_addr <= cmd_block_addr;
      block_size <= cmd_block_size;
      block_left <= cmd_block_size;
      bank_room <= 13'd0;
      fill <= 4'd0;
    end
    if (issue) begin
      block_left <= block_left - {15'd0, item_count};
      bank_room <= (need_bank ? bank_room + BANK_BYTES : bank_room) - {8'd0, item_count};
      fill <= fill + item_count[3:0];
    end
    if (issue & want_header) begin
      cipher_on <= cmd_q.cipher;
      clear_left <= cmd_q.cipher_offset;
      key_position <= 4'd0;
    end
    if (issue & in_packet) begin
      clear_left <= clear_covers ? clear_difference[15:0] : 16'd0;
      key_position <= key_position + beat_cipher_count[3:0];
    end
  end

  // planned item
  logic [8:0]  plan_row;
  logic [3:0]  plan_tag;
  logic        plan_stage;
  logic [3:0]  plan_low;
  logic [3:0]  plan_high;
  logic [4:0]  plan_count;
  logic [4:0]  plan_cipher_count;
  logic [4:0]  plan_cipher_lane;
  logic [3:0]  plan_key_position;
  logic        plan_packet_last;
  logic        plan_burst_last;
  logic [71:0] plan_literal;
  logic        plan_close;
  logic        plan_failed;

  always_ff @(posedge clk) begin
    if (reset) begin
      plan_valid <= 1'b0;
    end else if (plan_take) begin
      plan_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_take) begin
      plan_row <= burst_row + {4'd0, beat_index};
      plan_tag <= burst_tag;
      plan_stage <= in_packet;
      plan_low <= in_packet ? beat_low : 4'd0;
      plan_high <= beat_high;
      plan_count <= item_count;
      plan_cipher_count <= in_packet ? beat_cipher_count : 5'd0;
      plan_cipher_lane <= beat_cipher_lane;
      plan_key_position <= key_position;
      plan_packet_last <= head_last & head.place.packet_end;
      plan_burst_last <= head_last;
      if (in_packet) begin
        plan_literal <= 72'd0;
      end else if (want_header) begin
        plan_literal <= cmd_q.data;
      end else begin
        plan_literal <= {64'd0, pad_byte};
      end
      plan_close <= ~in_packet & want_close;
      plan_failed <= in_packet ? burst_error[burst_tag] : (want_close & cmd_failed);
    end
  end

  // lane masks and keystream placement for the read stage
  logic        plan_ciphered;
  logic [4:0]  key_end;
  logic [5:0]  low_limit;
  logic [15:0] valid_lanes;
  logic [15:0] cipher_lanes;
  logic [15:0] low_block_lanes;
  logic [1:0]  blocks_done;

  assign plan_ciphered = (plan_cipher_count != 5'd0);
  assign key_end = {1'b0, plan_key_position} + plan_cipher_count;
  assign low_limit = {1'b0, plan_cipher_lane} + 6'd16 - {2'd0, plan_key_position};

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      valid_lanes[lane] = plan_stage & (4'(lane) >= plan_low) & (4'(lane) <= plan_high);
      cipher_lanes[lane] = plan_ciphered & (5'(lane) >= plan_cipher_lane) & (4'(lane) <= plan_high);
      low_block_lanes[lane] = (6'(lane) < low_limit);
    end
  end

  always_comb begin
    blocks_done = 2'd0;
    if (plan_ciphered) begin
      blocks_done = {1'b0, key_end[4]} + {1'b0, plan_packet_last & (key_end[3:0] != 4'd0)};
    end
  end

  // read stage
  logic [3:0] read_tag;
  logic       read_burst_last;

  assign read_advance = read_valid & ~(stage_read & (stage_read_stall | key_missing));
  assign read_take = ~read_valid | read_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      stage_read <= 1'b0;
    end else if (read_take) begin
      read_valid <= plan_valid;
      stage_read <= plan_valid & plan_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      stage_read_row <= plan_row;
      read_tag <= plan_tag;
      read_burst_last <= plan_burst_last;
      read_ciphered <= plan_ciphered;
      read_next_block <= plan_ciphered & (key_end > 5'd16);
      read_blocks_done <= blocks_done;
      read_rotate <= plan_key_position - plan_cipher_lane[3:0];
      read_low_block_lanes <= low_block_lanes;
      read_cipher_lanes <= cipher_lanes;
      read_valid_lanes <= valid_lanes;
      read_literal <= plan_literal;
      read_low <= plan_low;
      read_count <= plan_count;
      read_close <= plan_close;
      read_failed <= plan_failed;
    end
  end

  // a burst is freed once its last row has been read
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_release <= 1'b0;
    end else begin
      burst_release <= read_advance & stage_read & read_burst_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_advance) begin
      burst_release_tag <= read_tag;
    end
  end

  // current state, so that a command or record shows in the cycle it arrives
  assign idle = ~cmd_held & ~in_packet & ~plan_valid & ~read_valid & ~head_valid
              & (bank_busy == 2'b00) & ~burst_release;

endmodule
