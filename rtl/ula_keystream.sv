module ula_keystream
  import ula_pkg::*;
#(
  parameter int AES_UNITS = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  ks_cmd_t      cmd,
  output logic [2:0]   key_slot,
  output logic         key_last,
  input  logic [127:0] key,
  input  logic [4:0]   bearer,
  output logic         out_valid,
  input  logic         out_pop,
  output logic [127:0] out_data,
  output logic         idle
);

  localparam int UNIT_W = AES_UNITS > 1 ? $clog2(AES_UNITS) : 1;

  // command in progress
  logic         active;
  logic [31:0]  count;
  logic [11:0]  index;
  logic [11:0]  last_index;
  logic         issue;
  logic         issue_last;
  logic [127:0] counter_block;
  logic [127:0] first_round_key;

  assign issue_last = issue && index == last_index;
  assign cmd_ready = !active || issue_last;
  assign key_last = issue_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (cmd_ready) begin
      active <= cmd_valid;
    end
  end

  // The key and bearer are read from the key store by slot. The units take the key at load only,
  // so the slot is released as soon as the last block issues.
  // A block count of 0 is taken as 4096, which a packet of 65521 bytes or more needs.
  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      key_slot <= cmd.slot;
      count <= cmd.count;
      last_index <= cmd.blocks - 12'd1;
      index <= '0;
    end else if (issue) begin
      index <= index + 12'd1;
    end
  end

  // counter block, direction 0 (uplink)
  assign counter_block = {index[7:0], 4'h0, index[11:8], 72'h0, bearer, 3'b000,
                          count[7:0], count[15:8], count[23:16], count[31:24]};

  // first round key, shared by the units
  ula_aes_key_step u_first_key (
    .round_key      (key),
    .round_constant (8'h01),
    .next_round_key (first_round_key)
  );

  // round-robin issue, after a fifo entry is reserved
  logic [7:0]           reserved;
  logic [UNIT_W-1:0]    next_unit;
  logic [AES_UNITS-1:0] unit_ready;
  logic [AES_UNITS-1:0] unit_done;
  logic [127:0]         unit_result [AES_UNITS];

  assign issue = active && !reserved[7] && unit_ready[next_unit];

  always_ff @(posedge clk) begin
    if (reset) begin
      next_unit <= '0;
    end else if (issue) begin
      next_unit <= next_unit == UNIT_W'(AES_UNITS - 1) ? '0 : next_unit + 1'b1;
    end
  end

  for (genvar unit = 0; unit < AES_UNITS; unit++) begin : g_unit
    ula_aes_unit u_aes (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .load            (issue && next_unit == UNIT_W'(unit)),
      .key             (key),
      .first_round_key (first_round_key),
      .block           (counter_block),
      .ready           (unit_ready[unit]),
      .done            (unit_done[unit]),
      .result          (unit_result[unit])
    );
  end

  // fifo write, in issue order because every unit takes the same number of cycles
  logic         fifo_write;
  logic [127:0] fifo_wdata;
  logic [127:0] done_data;
  logic [6:0]   write_addr;

  always_comb begin
    done_data = '0;
    for (int unit = 0; unit < AES_UNITS; unit++) begin
      done_data |= {128{unit_done[unit]}} & unit_result[unit];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= 1'b0;
      write_addr <= '0;
    end else begin
      fifo_write <= |unit_done;
      write_addr <= write_addr + 7'(fifo_write);
    end
  end

  always_ff @(posedge clk) begin
    fifo_wdata <= done_data;
  end

  // fifo read into a three-entry output queue
  // Reads are decided from registers alone, so the consumer's pop never reaches the macro pins.
  // Three entries cover the read latency and still allow a pop every cycle.
  logic [7:0]   stored;
  logic [6:0]   read_addr;
  logic         fifo_read;
  logic [127:0] fifo_rdata;
  logic         read_pending;
  logic         pop;
  logic [2:0]   slot_valid;
  logic [2:0]   kept_valid;
  logic [127:0] slot_data [1:2];

  assign fifo_read = stored != '0 && !slot_valid[2] && !(slot_valid[1] && read_pending);

  ula_regfile_128x128 u_fifo (
    .clk     (clk),
    .scan_en (scan_en),
    .write   (fifo_write),
    .waddr   (write_addr),
    .wdata   (fifo_wdata),
    .read    (fifo_read),
    .raddr   (read_addr),
    .rdata   (fifo_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      stored <= '0;
      read_addr <= '0;
      read_pending <= 1'b0;
    end else begin
      reserved <= reserved + 8'(issue) - 8'(fifo_read);
      stored <= stored + 8'(fifo_write) - 8'(fifo_read);
      read_addr <= read_addr + 7'(fifo_read);
      read_pending <= fifo_read;
    end
  end

  assign out_valid = slot_valid[0];
  assign pop = out_pop && out_valid;
  assign kept_valid = pop ? {1'b0, slot_valid[2:1]} : slot_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else if (read_pending) begin
      slot_valid <= {kept_valid[1:0], 1'b1};
    end else begin
      slot_valid <= kept_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && !kept_valid[0]) begin
      out_data <= fifo_rdata;
    end else if (pop) begin
      out_data <= slot_data[1];
    end

    if (read_pending && kept_valid[0] && !kept_valid[1]) begin
      slot_data[1] <= fifo_rdata;
    end else if (pop) begin
      slot_data[1] <= slot_data[2];
    end

    if (read_pending && kept_valid[1] && !kept_valid[2]) begin
      slot_data[2] <= fifo_rdata;
    end
  end

  assign idle = !active && reserved == '0 && !read_pending && !slot_valid[0];

endmodule
