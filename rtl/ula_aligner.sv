module ula_aligner
  import ula_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  align_cmd_t   cmd,

  input  logic         place_valid,
  output logic         place_ready,
  input  placement_t   place,
  input  logic [15:0]  burst_done,
  input  logic [15:0]  burst_error,
  output logic         burst_release,
  output logic [3:0]   burst_release_tag,

  output logic         stage_read,
  output logic [8:0]   stage_read_row,
  input  logic         stage_read_stall,
  input  logic [127:0] stage_data0,
  input  logic [127:0] stage_data1,

  input  logic         key_valid,
  output logic         key_pop,
  input  logic [127:0] key_data,

  output logic         out_write,
  output logic         out_bank,
  output logic [7:0]   out_addr,
  output logic [127:0] out_data,

  output logic         handoff_valid,
  input  logic         handoff_ready,
  output handoff_t     handoff,
  input  logic [1:0]   bank_release,

  output logic         idle
);

  // beat sequencer
  logic        claim;
  logic        claim_bank;
  logic        claim_first;
  logic [39:0] claim_addr;
  logic [19:0] claim_size;
  logic        key_missing;
  logic        read_advance;
  logic        read_ciphered;
  logic        read_next_block;
  logic [1:0]  read_blocks_done;
  logic [3:0]  read_rotate;
  logic [15:0] read_low_block_lanes;
  logic [15:0] read_cipher_lanes;
  logic [15:0] read_valid_lanes;
  logic [71:0] read_literal;
  logic [3:0]  read_low;
  logic [4:0]  read_count;
  logic        read_close;
  logic        read_failed;
  logic        sequencer_idle;

  ula_aligner_sequencer u_sequencer (
    .clk                  (clk),
    .reset                (reset),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd                  (cmd),
    .place_valid          (place_valid),
    .place_ready          (place_ready),
    .place                (place),
    .burst_done           (burst_done),
    .burst_error          (burst_error),
    .burst_release        (burst_release),
    .burst_release_tag    (burst_release_tag),
    .stage_read           (stage_read),
    .stage_read_row       (stage_read_row),
    .stage_read_stall     (stage_read_stall),
    .bank_release         (bank_release),
    .claim                (claim),
    .claim_bank           (claim_bank),
    .claim_first          (claim_first),
    .claim_addr           (claim_addr),
    .claim_size           (claim_size),
    .key_missing          (key_missing),
    .read_advance         (read_advance),
    .read_ciphered        (read_ciphered),
    .read_next_block      (read_next_block),
    .read_blocks_done     (read_blocks_done),
    .read_rotate          (read_rotate),
    .read_low_block_lanes (read_low_block_lanes),
    .read_cipher_lanes    (read_cipher_lanes),
    .read_valid_lanes     (read_valid_lanes),
    .read_literal         (read_literal),
    .read_low             (read_low),
    .read_count           (read_count),
    .read_close           (read_close),
    .read_failed          (read_failed),
    .idle                 (sequencer_idle)
  );

  // keystream window, placed one cycle ahead of the data
  logic [127:0] lane_key;
  logic         keystream_empty;

  ula_aligner_keystream u_keystream (
    .clk                  (clk),
    .reset                (reset),
    .key_valid            (key_valid),
    .key_pop              (key_pop),
    .key_data             (key_data),
    .read_advance         (read_advance),
    .read_ciphered        (read_ciphered),
    .read_next_block      (read_next_block),
    .read_blocks_done     (read_blocks_done),
    .read_rotate          (read_rotate),
    .read_low_block_lanes (read_low_block_lanes),
    .read_cipher_lanes    (read_cipher_lanes),
    .read_literal         (read_literal),
    .key_missing          (key_missing),
    .lane_key             (lane_key),
    .empty                (keystream_empty)
  );

  // macro read cycle
  logic        fetch_valid;
  logic        fetch_bank;
  logic [15:0] fetch_lanes;
  logic [3:0]  fetch_low;
  logic [4:0]  fetch_count;
  logic        fetch_close;
  logic        fetch_failed;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_advance;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= stage_read_row[0];
    fetch_lanes <= read_valid_lanes;
    fetch_low <= read_low;
    fetch_count <= read_count;
    fetch_close <= read_close;
    fetch_failed <= read_failed;
  end

  // bank mux and keystream into the input register
  logic [127:0] fetch_data;
  logic         input_valid;
  logic [127:0] input_data;
  logic [3:0]   input_low;
  logic [4:0]   input_count;
  logic         input_close;
  logic         input_failed;

  always_comb begin
    fetch_data = fetch_bank ? stage_data1 : stage_data0;
    for (int lane = 0; lane < 16; lane++) begin
      fetch_data[8*lane +: 8] &= {8{fetch_lanes[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= fetch_data ^ lane_key;
    input_low <= fetch_low;
    input_count <= fetch_count;
    input_close <= fetch_close;
    input_failed <= fetch_failed;
  end

  // move the valid bytes down to lane 0
  logic         chunk_valid;
  logic [127:0] chunk_data;
  logic [4:0]   chunk_count;
  logic         chunk_close;
  logic         chunk_failed;

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    chunk_data <= input_data >> {input_low, 3'd0};
    chunk_count <= input_count;
    chunk_close <= input_close;
    chunk_failed <= input_failed;
  end

  // packing network
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         pack_empty;

  ula_aligner_pack u_pack (
    .clk         (clk),
    .reset       (reset),
    .chunk_valid (chunk_valid),
    .chunk_data  (chunk_data),
    .chunk_count (chunk_count),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .empty       (pack_empty)
  );

  // output banks
  logic       current_bank;
  logic [8:0] bank_beats;
  logic       block_failed;
  logic       bank_full;
  logic       switch_bank;
  logic       write_bank;
  logic [8:0] beats_after;
  logic       failed_now;
  logic       closing;

  assign bank_full = bank_beats[8];
  assign switch_bank = beat_valid & bank_full;
  assign write_bank = current_bank ^ switch_bank;
  assign failed_now = block_failed | (chunk_valid & chunk_failed);
  assign closing = chunk_valid & chunk_close;

  always_comb begin
    beats_after = bank_beats;
    if (switch_bank) begin
      beats_after = 9'd1;
    end else if (beat_valid) begin
      beats_after = bank_beats + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_write <= 1'b0;
      current_bank <= 1'b0;
      bank_beats <= 9'd0;
      block_failed <= 1'b0;
    end else begin
      out_write <= beat_valid;
      current_bank <= write_bank ^ closing;
      bank_beats <= closing ? 9'd0 : beats_after;
      block_failed <= ~closing & failed_now;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      out_bank <= write_bank;
      out_addr <= switch_bank ? 8'd0 : bank_beats[7:0];
      out_data <= beat_data;
    end
  end

  // handoff slots, one a bank; banks are handed over alternately
  logic [1:0]  slot_valid;
  logic [1:0]  slot_armed;
  logic [8:0]  slot_beats [2];
  logic [1:0]  slot_first;
  logic [1:0]  slot_last;
  logic [1:0]  slot_failed;
  logic [39:0] slot_addr [2];
  logic [19:0] slot_size [2];
  logic        slot_head;
  logic        handoff_take;
  logic [1:0]  slot_fill;

  assign handoff_take = handoff_valid & handoff_ready;

  always_comb begin
    slot_fill = 2'b00;
    if (switch_bank) begin
      slot_fill[current_bank] = 1'b1;
    end
    if (closing) begin
      slot_fill[write_bank] = 1'b1;
    end
  end

  // armed a cycle after the fill, so the bank's last write lands first
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 2'b00;
      slot_armed <= 2'b00;
      slot_head <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (handoff_take && slot_head == 1'(bank)) begin
          slot_valid[bank] <= 1'b0;
          slot_armed[bank] <= 1'b0;
        end else begin
          slot_valid[bank] <= slot_valid[bank] | slot_fill[bank];
          slot_armed[bank] <= slot_valid[bank];
        end
      end
      if (handoff_take) begin
        slot_head <= ~slot_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (claim && claim_bank == 1'(bank)) begin
        slot_first[bank] <= claim_first;
        slot_addr[bank] <= claim_addr;
        slot_size[bank] <= claim_size;
      end
      if (slot_fill[bank]) begin
        slot_last[bank] <= closing && write_bank == 1'(bank);
        slot_beats[bank] <= (closing && write_bank == 1'(bank)) ? beats_after : 9'd256;
        slot_failed[bank] <= failed_now;
      end
    end
  end

  always_comb begin
    handoff_valid = slot_valid[slot_head] & slot_armed[slot_head];
    handoff.bank = slot_head;
    handoff.beats = slot_beats[slot_head];
    handoff.first = slot_first[slot_head];
    handoff.last = slot_last[slot_head];
    handoff.failed = slot_failed[slot_head];
    handoff.block_addr = slot_addr[slot_head];
    handoff.block_size = slot_size[slot_head];
  end

  // current state, as every other term of the block's idle
  assign idle = sequencer_idle & keystream_empty & pack_empty & ~fetch_valid & ~input_valid
              & ~chunk_valid & ~out_write & (slot_valid == 2'b00);

endmodule
