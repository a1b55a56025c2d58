module ula_key_store
  import ula_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // context commit from the register port
  input  logic         commit,

  // commands from the walker
  input  logic         post_valid,
  output logic         post_ready,
  input  ks_post_t     post,

  // commands to the keystream fifo
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output ks_cmd_t      cmd,

  // keystream unit
  input  logic [2:0]   use_slot,
  input  logic         use_last,
  output logic [127:0] use_key,
  output logic [4:0]   use_bearer
);

  logic [127:0] slot_key [KEY_SLOTS];
  logic [4:0]   slot_bearer [KEY_SLOTS];
  logic [5:0]   slot_row [KEY_SLOTS];
  logic [KEY_SLOTS-1:0] slot_match;
  logic [4:0]   slot_users [KEY_SLOTS];
  logic [KEY_SLOTS-1:0] slot_free;

  // lookup
  logic [KEY_SLOTS-1:0] hit;
  logic       found_hit;
  logic       found_free;
  logic [2:0] hit_slot;
  logic [2:0] free_slot;

  // a row matches at most one slot, since a slot is filled only when none matches
  always_comb begin
    hit_slot = '0;
    free_slot = '0;
    for (int slot = KEY_SLOTS - 1; slot >= 0; slot--) begin
      hit[slot] = slot_match[slot] & (slot_row[slot] == post.row);
      slot_free[slot] = (slot_users[slot] == 5'd0);
      hit_slot |= hit[slot] ? 3'(slot) : 3'd0;
      if (slot_free[slot]) begin
        free_slot = 3'(slot);
      end
    end
  end

  assign found_hit = |hit;
  assign found_free = |slot_free;

  assign cmd_valid = post_valid & (found_hit | found_free);
  assign post_ready = cmd_ready & (found_hit | found_free);
  assign cmd.count = post.count;
  assign cmd.blocks = post.blocks;
  assign cmd.slot = found_hit ? hit_slot : free_slot;

  // A command still waiting at a commit was read before it, so it takes a slot that no later
  // command may share.
  logic take;
  logic fill;
  logic stale;

  assign take = post_valid & post_ready;
  assign fill = take & ~found_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      stale <= 1'b0;
    end else if (take) begin
      stale <= 1'b0;
    end else if (commit & post_valid) begin
      stale <= 1'b1;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_match <= '0;
    end else if (commit) begin
      slot_match <= '0;
    end else if (fill) begin
      slot_match[free_slot] <= ~stale;
    end
  end

  for (genvar slot = 0; slot < KEY_SLOTS; slot++) begin : g_users
    logic taken;
    logic released;

    assign taken = take & (cmd.slot == 3'(slot));
    assign released = use_last & (use_slot == 3'(slot));

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_users[slot] <= '0;
      end else if (taken & ~released) begin
        slot_users[slot] <= slot_users[slot] + 5'd1;
      end else if (released & ~taken) begin
        slot_users[slot] <= slot_users[slot] - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      slot_key[free_slot] <= post.key;
      slot_bearer[free_slot] <= post.bearer;
      slot_row[free_slot] <= post.row;
    end
  end

  assign use_key = slot_key[use_slot];
  assign use_bearer = slot_bearer[use_slot];

endmodule
