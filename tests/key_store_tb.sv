module key_store_tb;
  import ula_pkg::*;

  localparam int ROWS = 12;
  localparam int FIFO_DEPTH = 16;
  localparam int ROUNDS = 4;
  localparam int ROUND_COMMANDS = 5000;
  localparam int PHASE_CYCLES = 300;
  localparam int RESET_CYCLES = 4;
  localparam int FILL_CYCLES = 20000;
  localparam int LIMIT_CYCLES = 1000000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         commit = 1'b0;
  logic         post_valid = 1'b0;
  logic         post_ready;
  ks_post_t     post = '0;
  logic         cmd_valid;
  logic         cmd_ready = 1'b1;
  ks_cmd_t      cmd;
  logic [2:0]   use_slot = '0;
  logic         use_last = 1'b0;
  logic [127:0] use_key;
  logic [4:0]   use_bearer;

  ula_key_store dut (.*);

  always #5 clk = ~clk;

  typedef struct {
    int           number;
    logic [127:0] key;
    logic [4:0]   bearer;
    logic [2:0]   slot;
    int           blocks;
  } command_t;

  // rows and their keys
  logic [127:0] row_key [ROWS];
  logic [4:0]   row_bearer [ROWS];
  int           epoch = 0;

  // walker
  bit pending = 1'b0;
  int post_row;
  int post_epoch;
  bit post_waited;
  bit must_accept;
  int burst [$];

  // keystream fifo and unit
  command_t queue [$];
  command_t current;
  bit       busy = 1'b0;
  bit       hold_unit = 1'b0;
  int       issued;

  // slot contents: the row and the key's epoch, -1 when cleared by reset
  int slot_row [KEY_SLOTS];
  int slot_epoch [KEY_SLOTS];

  // traffic of the current phase
  int rows = ROWS;
  int post_percent = 50;
  int issue_percent = 50;
  int most_blocks = 4;
  int commit_per_mille = 10;
  bit traffic = 1'b1;
  bit commits_on = 1'b1;

  // figures
  int commands = 0;
  int hits = 0;
  int waits = 0;
  int commits = 0;
  int stale_posts = 0;
  int resets = 0;
  int cycles = 0;

  function automatic void fail(string message);
    $display("FAIL key store: %s", message);
    $fatal(1);
  endfunction

  function automatic void new_keys();
    for (int row = 0; row < ROWS; row++) begin
      row_key[row] = {32'(epoch), 32'(row), $urandom, $urandom};
      row_bearer[row] = 5'($urandom);
    end
  endfunction

  function automatic int users(int slot);
    int count = 0;
    foreach (queue[index]) begin
      if (queue[index].slot == 3'(slot)) begin
        count++;
      end
    end
    if (busy && current.slot == 3'(slot)) begin
      count++;
    end
    return count;
  endfunction

  // a command posted with another key or bearer that still holds the slot
  function automatic int other_holder(logic [2:0] slot, logic [127:0] key, logic [4:0] bearer);
    foreach (queue[index]) begin
      if (queue[index].slot == slot && (queue[index].key != key || queue[index].bearer != bearer)) begin
        return queue[index].number;
      end
    end
    if (busy && current.slot == slot && (current.key != key || current.bearer != bearer)) begin
      return current.number;
    end
    return -1;
  endfunction

  // a slot may be shared only by commands that read their key after the last commit
  function automatic int matching_slot();
    for (int slot = 0; slot < KEY_SLOTS; slot++) begin
      if (slot_row[slot] == post_row && slot_epoch[slot] == epoch && post_epoch == epoch) begin
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic int free_slot();
    for (int slot = 0; slot < KEY_SLOTS; slot++) begin
      if (users(slot) == 0) begin
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic int held_slots();
    int count = 0;
    for (int slot = 0; slot < KEY_SLOTS; slot++) begin
      if (users(slot) > 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // held slots that a post of their row may still share
  function automatic int shared_slots();
    int count = 0;
    for (int slot = 0; slot < KEY_SLOTS; slot++) begin
      if (users(slot) > 0 && slot_epoch[slot] == epoch) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void new_phase();
    rows = $urandom_range(3) == 0 ? $urandom_range(ROWS, 1) : $urandom_range(ROWS, 9);
    post_percent = $urandom_range(100, 20);
    issue_percent = $urandom_range(100, 10);
    most_blocks = $urandom_range(8, 1);
    commit_per_mille = $urandom_range(30, 2);
  endfunction

  task automatic cycle();
    bit issue;
    bit last;
    bit take;
    bit store_wait;
    int match;
    int free;
    int holder;

    @(negedge clk);
    cycles++;
    if (cycles > LIMIT_CYCLES) begin
      fail($sformatf("time-out after %0d cycles, %0d commands", cycles, commands));
    end

    // keystream unit
    issue = busy && !hold_unit && $urandom_range(99) < issue_percent;
    last = issue && issued + 1 == current.blocks;
    if (busy) begin
      use_slot = current.slot;
    end
    use_last = last;

    // walker reads the key when the descriptor reaches dispatch
    if (!pending && (burst.size() > 0 || (traffic && $urandom_range(99) < post_percent))) begin
      must_accept = burst.size() > 0;
      post_row = must_accept ? burst.pop_front() : $urandom_range(rows - 1);
      pending = 1'b1;
      post_epoch = epoch;
      post_waited = 1'b0;
      post.row = 6'(post_row);
      post.key = row_key[post_row];
      post.bearer = row_bearer[post_row];
      post.count = $urandom;
      post.blocks = 12'($urandom_range(most_blocks, 1));
    end
    post_valid = pending;

    commit = commits_on && $urandom_range(999) < commit_per_mille;
    cmd_ready = queue.size() < FIFO_DEPTH;
    #1;

    // key and bearer of the command in progress
    if (issue && (use_key !== current.key || use_bearer !== current.bearer)) begin
      fail($sformatf("command %0d read key %h bearer %0d from slot %0d, posted with key %h bearer %0d",
                     current.number, use_key, use_bearer, current.slot, current.key, current.bearer));
    end

    // users
    for (int slot = 0; slot < KEY_SLOTS; slot++) begin
      if (dut.slot_users[slot] !== 5'(users(slot))) begin
        fail($sformatf("slot %0d counts %0d users, %0d commands hold it", slot, dut.slot_users[slot],
                       users(slot)));
      end
    end

    // post
    take = post_valid && post_ready;
    if ((cmd_valid && cmd_ready) != take) begin
      fail($sformatf("command pushed %0b, post taken %0b", cmd_valid && cmd_ready, take));
    end
    match = post_valid ? matching_slot() : -1;
    free = free_slot();
    if (take) begin
      holder = other_holder(cmd.slot, post.key, post.bearer);
      if (holder >= 0) begin
        fail($sformatf("command %0d took slot %0d, held by command %0d of another key", commands, cmd.slot,
                       holder));
      end
      if (match < 0 && free < 0) begin
        fail($sformatf("command %0d taken with every slot held and none matching", commands));
      end
      if (match >= 0 && cmd.slot != 3'(match)) begin
        fail($sformatf("command %0d of row %0d took slot %0d, its row holds slot %0d", commands, post_row,
                       cmd.slot, match));
      end
      if (cmd.count != post.count || cmd.blocks != post.blocks) begin
        fail($sformatf("command %0d carries count %h blocks %0d, posted %h %0d", commands, cmd.count,
                       cmd.blocks, post.count, post.blocks));
      end
    end else if (post_valid) begin
      if (must_accept) begin
        fail($sformatf("row %0d waited in the burst after reset %0d, %0d slots held", post_row, resets,
                       held_slots()));
      end
      store_wait = cmd_ready;
      if (store_wait && match >= 0) begin
        fail($sformatf("row %0d waited with slot %0d matching", post_row, match));
      end
      if (store_wait && free >= 0) begin
        fail($sformatf("row %0d waited with slot %0d free", post_row, free));
      end
      if (store_wait && !post_waited) begin
        waits++;
        post_waited = 1'b1;
      end
      if (commit) begin
        stale_posts++;
      end
    end

    // keystream unit takes the fifo head as its last block issues
    if (issue) begin
      issued++;
    end
    if (last) begin
      busy = 1'b0;
    end
    if (!busy && queue.size() > 0 && $urandom_range(99) < issue_percent + 20) begin
      current = queue.pop_front();
      busy = 1'b1;
      issued = 0;
    end

    // fifo write and slot fill
    if (take) begin
      queue.push_back('{commands, post.key, post.bearer, cmd.slot, int'(post.blocks)});
      if (match < 0) begin
        slot_row[cmd.slot] = post_row;
        slot_epoch[cmd.slot] = post_epoch;
      end else begin
        hits++;
      end
      commands++;
      pending = 1'b0;
    end

    if (commit) begin
      commits++;
      epoch++;
      new_keys();
    end
  endtask

  // core reset with traffic in flight, then eight rows that must take the eight slots at once and
  // share them when posted again
  task automatic core_reset();
    bit chosen [ROWS];
    int rest [$];
    int order [$];
    int again [$];

    // the post in flight, then the rows the store holds, shared ones first
    order.push_back(post_row);
    for (int slot = 0; slot < KEY_SLOTS; slot++) begin
      if (users(slot) > 0 && slot_epoch[slot] == epoch) begin
        order.push_back(slot_row[slot]);
      end
    end
    for (int slot = 0; slot < KEY_SLOTS; slot++) begin
      if (users(slot) > 0) begin
        order.push_back(slot_row[slot]);
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      rest.push_back(row);
    end
    rest.shuffle();
    order = {order, rest};

    // The walker's post and the unit's last block stay up through the reset, since the store must
    // come out empty whatever its ports saw while in reset. The last reset cycle fills a slot on
    // even resets and brings a commit with the post held off on odd ones. The cycle before it
    // takes nothing, so the post cannot share a slot filled in reset.
    for (int index = 0; index < RESET_CYCLES; index++) begin
      @(negedge clk);
      reset = 1'b1;
      post_valid = 1'b1;
      use_slot = 3'($urandom);
      use_last = 1'b1;
      if (index < RESET_CYCLES - 2) begin
        cmd_ready = $urandom_range(1);
      end else begin
        cmd_ready = index == RESET_CYCLES - 1 && resets % 2 == 0;
      end
      commit = index == RESET_CYCLES - 1 && resets % 2 == 1;
    end
    @(negedge clk);
    reset = 1'b0;
    post_valid = 1'b0;
    use_last = 1'b0;
    commit = 1'b0;
    pending = 1'b0;
    queue.delete();
    busy = 1'b0;
    for (int slot = 0; slot < KEY_SLOTS; slot++) begin
      slot_row[slot] = -1;
      slot_epoch[slot] = -1;
    end
    resets++;

    // Every row takes a new key, as if its context had been committed during the reset. A slot
    // kept from before the reset then returns a key that no command was posted with.
    epoch++;
    new_keys();

    // eight rows, then the same rows again, while the unit releases nothing
    foreach (order[index]) begin
      if (!chosen[order[index]] && burst.size() < KEY_SLOTS) begin
        chosen[order[index]] = 1'b1;
        burst.push_back(order[index]);
      end
    end
    again = burst;
    again.shuffle();
    burst = {burst, again};
    traffic = 1'b0;
    commits_on = 1'b0;
    hold_unit = 1'b1;
    while (burst.size() > 0 || pending) begin
      cycle();
    end
    if (held_slots() != KEY_SLOTS) begin
      fail($sformatf("%0d slots held after the rows of reset %0d", held_slots(), resets));
    end
    hold_unit = 1'b0;
    traffic = 1'b1;
    commits_on = 1'b1;
  endtask

  initial begin
    new_keys();
    for (int slot = 0; slot < KEY_SLOTS; slot++) begin
      slot_row[slot] = -1;
      slot_epoch[slot] = -1;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    for (int round = 0; round < ROUNDS; round++) begin
      automatic int target = commands + ROUND_COMMANDS;
      automatic int waited = 0;

      // random traffic
      while (commands < target) begin
        if (cycles % PHASE_CYCLES == 0) begin
          new_phase();
        end
        cycle();
      end

      // many rows and a slow unit until every slot is held, one of them still shared, and a post
      // waits
      rows = ROWS;
      post_percent = 100;
      issue_percent = 10;
      most_blocks = 8;
      while (!(held_slots() == KEY_SLOTS && shared_slots() > 0 && pending && queue.size() > 0)) begin
        waited++;
        if (waited > FILL_CYCLES) begin
          fail($sformatf("store not full after %0d cycles of round %0d", FILL_CYCLES, round));
        end
        cycle();
      end
      core_reset();
    end

    // drain
    traffic = 1'b0;
    commits_on = 1'b0;
    while (pending || busy || queue.size() > 0) begin
      cycle();
    end
    @(negedge clk);
    for (int slot = 0; slot < KEY_SLOTS; slot++) begin
      if (dut.slot_users[slot] !== '0) begin
        fail($sformatf("slot %0d counts %0d users after the last command", slot, dut.slot_users[slot]));
      end
    end

    if (waits == 0 || stale_posts == 0 || hits == 0 || resets == 0) begin
      fail($sformatf("traffic too thin: %0d waits, %0d posts waiting at a commit, %0d hits, %0d resets", waits,
                     stale_posts, hits, resets));
    end
    $display("PASS key store: %0d commands, %0d hits, %0d waits, %0d commits", commands, hits, waits, commits);
    $finish;
  end

endmodule
