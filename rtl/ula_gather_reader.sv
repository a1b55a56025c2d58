module ula_gather_reader
  import ula_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // fragments from the walker
  input  logic                   frag_valid,
  output logic                   frag_ready,
  input  frag_cmd_t              frag,

  // read requests and data
  output logic                   ar_valid,
  input  logic                   ar_ready,
  output logic [3:0]             ar_id,
  output logic [39:0]            ar_addr,
  output logic [7:0]             ar_len,
  input  logic                   r_valid,
  input  logic [3:0]             r_id,
  input  logic [127:0]           r_data,
  input  logic [1:0]             r_resp,
  input  logic                   r_last,

  // placement records to the aligner
  output logic                   place_valid,
  input  logic                   place_ready,
  output placement_t             place,

  // burst state
  output logic [GATHER_TAGS-1:0] burst_done,
  output logic [GATHER_TAGS-1:0] burst_error,
  input  logic                   burst_release,
  input  logic [3:0]             burst_release_tag,

  // staging read port
  input  logic                   stage_read,
  input  logic [8:0]             stage_read_row,
  output logic                   stage_read_stall,
  output logic [127:0]           stage_data0,
  output logic [127:0]           stage_data1,

  output logic                   data_read_error,
  output logic                   idle
);

  // fragment being split
  logic        split_active;
  logic [39:0] split_addr;
  logic [15:0] split_left;
  logic        split_frag_last;

  // split_left holds the bytes still to read minus one
  logic [8:0] split_sum;
  logic [7:0] split_low_beats;
  logic       split_final;
  logic [7:0] split_end;
  logic [3:0] split_len;
  logic       split_step;

  assign split_sum = {1'b0, split_addr[7:0]} + {1'b0, split_left[7:0]};
  assign split_low_beats = {4'd0, split_addr[3:0]} + split_left[7:0];
  assign split_final = (split_left[15:8] == 8'd0) & ~split_sum[8];
  assign split_end = split_final ? split_sum[7:0] : 8'hff;
  assign split_len = split_final ? split_low_beats[7:4] : ~split_addr[7:4];

  logic unused;
  assign unused = ^{split_low_beats[3:0], split_end[7:4]};

  // burst waiting for a tag and rows
  logic        burst_valid;
  logic [39:4] burst_addr;
  logic [3:0]  burst_len;
  logic [3:0]  burst_first_lane;
  logic [3:0]  burst_last_lane;
  logic        burst_packet_end;

  // tag and row state
  logic [GATHER_TAGS-1:0] tag_busy;
  logic [3:0]             tag_next;
  logic [3:0]             tag_len [GATHER_TAGS];
  logic [8:0]             tag_row [GATHER_TAGS];
  logic [8:0]             row_next;
  logic [9:0]             rows_used;

  logic issue;
  logic rows_fit;

  // any burst fits while 16 rows are free, which keeps the adder out of the issue path
  assign rows_fit = rows_used <= 10'(STAGE_ROWS - 16);
  assign issue = burst_valid & ~tag_busy[tag_next] & rows_fit
               & (~ar_valid | ar_ready) & (~place_valid | place_ready);

  assign split_step = split_active & (~burst_valid | issue);
  assign frag_ready = ~split_active | (split_step & split_final);

  // splitting at 256-byte boundaries
  always_ff @(posedge clk) begin
    if (reset) begin
      split_active <= 1'b0;
    end else if (frag_valid & frag_ready) begin
      split_active <= 1'b1;
    end else if (split_step & split_final) begin
      split_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frag_valid & frag_ready) begin
      split_addr <= frag.addr;
      split_left <= frag.length - 16'd1;
      split_frag_last <= frag.last;
    end else if (split_step) begin
      split_addr <= {split_addr[39:8] + 32'd1, 8'd0};
      split_left <= {split_left[15:8] - {7'd0, ~split_sum[8]}, split_sum[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_valid <= 1'b0;
    end else if (split_step) begin
      burst_valid <= 1'b1;
    end else if (issue) begin
      burst_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (split_step) begin
      burst_addr <= split_addr[39:4];
      burst_len <= split_len;
      burst_first_lane <= split_addr[3:0];
      burst_last_lane <= split_end[3:0];
      burst_packet_end <= split_final & split_frag_last;
    end
  end

  // release is taken a cycle late to keep the table lookup off the aligner's path
  logic       release_pending;
  logic [3:0] release_tag;
  logic [3:0] release_len;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= burst_release;
    end
  end

  always_ff @(posedge clk) begin
    release_tag <= burst_release_tag;
  end

  assign release_len = tag_len[release_tag];

  // issue selects between two finished sums, late
  logic [9:0] rows_after_release;

  assign rows_after_release = rows_used - (release_pending ? {6'd0, release_len} + 10'd1 : 10'd0);

  // tag allocation, in order because releases come in issue order
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_busy <= '0;
      tag_next <= 4'd0;
      row_next <= 9'd0;
      rows_used <= 10'd0;
    end else begin
      if (release_pending) begin
        tag_busy[release_tag] <= 1'b0;
      end
      if (issue) begin
        tag_busy[tag_next] <= 1'b1;
        tag_next <= tag_next + 4'd1;
        row_next <= row_next + {5'd0, burst_len} + 9'd1;
      end
      rows_used <= issue ? rows_after_release + {6'd0, burst_len} + 10'd1 : rows_after_release;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_len[tag_next] <= burst_len;
    end
  end

  // ar register
  always_ff @(posedge clk) begin
    if (reset) begin
      ar_valid <= 1'b0;
    end else if (issue) begin
      ar_valid <= 1'b1;
    end else if (ar_ready) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ar_id <= tag_next;
      ar_addr <= {burst_addr, 4'd0};
      ar_len <= {4'd0, burst_len};
    end
  end

  // placement register, without the tag and row that the aligner counts for itself
  always_ff @(posedge clk) begin
    if (reset) begin
      place_valid <= 1'b0;
    end else if (issue) begin
      place_valid <= 1'b1;
    end else if (place_ready) begin
      place_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      place.last_beat <= burst_len;
      place.first_lane <= burst_first_lane;
      place.last_lane <= burst_last_lane;
      place.packet_end <= burst_packet_end;
    end
  end

  // r beat to its row
  logic         write_valid;
  logic [3:0]   write_tag;
  logic [8:0]   write_row;
  logic [127:0] write_data;
  logic         write_last;
  logic         write_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      data_read_error <= 1'b0;
    end else begin
      write_valid <= r_valid;
      data_read_error <= r_valid & (r_resp != RESP_OKAY);
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= r_id;
    write_row <= tag_row[r_id];
    write_data <= r_data;
    write_last <= r_last;
    write_error <= r_resp != RESP_OKAY;
  end

  // the first row is set at issue and every beat steps it, never both for one tag
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < GATHER_TAGS; tag++) begin
      if (issue && tag_next == 4'(tag)) begin
        tag_row[tag] <= row_next;
      end else if (r_valid && r_id == 4'(tag)) begin
        tag_row[tag] <= tag_row[tag] + 9'd1;
      end
    end
  end

  // burst status
  always_ff @(posedge clk) begin
    if (reset) begin
      burst_done <= '0;
      burst_error <= '0;
    end else begin
      if (release_pending) begin
        burst_done[release_tag] <= 1'b0;
        burst_error[release_tag] <= 1'b0;
      end
      if (write_valid) begin
        if (write_last) begin
          burst_done[write_tag] <= 1'b1;
        end
        if (write_error) begin
          burst_error[write_tag] <= 1'b1;
        end
      end
    end
  end

  // staging banks, bank = row[0]
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_addr [2];
  logic [127:0] bank_rdata [2];

  assign stage_read_stall = stage_read & write_valid & (write_row[0] == stage_read_row[0]);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_we[bank] = write_valid & (write_row[0] == 1'(bank));
    assign bank_ce[bank] = bank_we[bank] | (stage_read & (stage_read_row[0] == 1'(bank)));
    assign bank_addr[bank] = bank_we[bank] ? write_row[8:1] : stage_read_row[8:1];

    ula_sram_256x128 u_stage (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_addr[bank]),
      .wdata   (write_data),
      .rdata   (bank_rdata[bank])
    );
  end

  assign stage_data0 = bank_rdata[0];
  assign stage_data1 = bank_rdata[1];

  assign idle = ~split_active & ~burst_valid & ~(|tag_busy) & ~ar_valid & ~place_valid
              & ~write_valid & ~release_pending;

endmodule
