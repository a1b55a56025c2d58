module ula_writer
  import ula_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // beats from the aligner
  input  logic         out_write,
  input  logic         out_bank,
  input  logic [7:0]   out_addr,
  input  logic [127:0] out_data,

  // filled banks
  input  logic         handoff_valid,
  output logic         handoff_ready,
  input  handoff_t     handoff,
  output logic [1:0]   bank_release,

  // completion
  output logic         block_done,
  output logic         block_failed,
  output logic         write_error,
  output logic         idle,

  // axi write master
  output logic [39:0]  axi_wr_awaddr,
  output logic [7:0]   axi_wr_awlen,
  output logic         axi_wr_awvalid,
  input  logic         axi_wr_awready,
  output logic [127:0] axi_wr_wdata,
  output logic [15:0]  axi_wr_wstrb,
  output logic         axi_wr_wlast,
  output logic         axi_wr_wvalid,
  input  logic         axi_wr_wready,
  input  logic [1:0]   axi_wr_bresp,
  input  logic         axi_wr_bvalid,
  output logic         axi_wr_bready
);

  localparam int OUTSTANDING = 32;
  localparam int COUNT_W = $clog2(OUTSTANDING + 1);
  localparam int POINTER_W = $clog2(OUTSTANDING);

  // aligner writes, registered before the macros
  logic         fill_valid;
  logic         fill_bank;
  logic [7:0]   fill_addr;
  logic [127:0] fill_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= out_write;
    end
  end

  always_ff @(posedge clk) begin
    fill_bank <= out_bank;
    fill_addr <= out_addr;
    fill_data <= out_data;
  end

  // beat sequencer state
  logic        send_bank;
  logic        send_zero;
  logic        bank;
  logic [7:0]  bank_addr;
  logic [8:0]  bank_left;
  logic        bank_last;
  logic [16:0] block_left;
  logic [3:0]  block_position;
  logic        block_fail;
  logic [15:0] block_strobe;

  // address sequencer state
  logic        aw_pending;
  logic [39:4] aw_pending_addr;
  logic [16:0] aw_pending_beats;
  logic        aw_active;
  logic [39:4] aw_addr;
  logic [16:0] aw_left;
  logic [COUNT_W-1:0] aw_count;

  // burst records for the b channel
  logic [COUNT_W-1:0]   record_count;
  logic [POINTER_W-1:0] record_write;
  logic [POINTER_W-1:0] record_read;
  logic                 record_last [OUTSTANDING];
  logic                 record_fail [OUTSTANDING];

  // handoff
  logic        take;
  logic [16:0] handoff_total;
  logic [15:0] handoff_strobe;
  logic [16:0] take_left;

  assign handoff_ready = ~send_bank & ~send_zero & ~aw_pending;
  assign take = handoff_valid & handoff_ready;

  assign handoff_total = {1'b0, handoff.block_size[19:4]} + {16'd0, handoff.block_size[3:0] != 4'd0};
  assign handoff_strobe = (handoff.block_size[3:0] == 4'd0) ? 16'hffff
                        : ((16'd1 << handoff.block_size[3:0]) - 16'd1);
  assign take_left = handoff.first ? handoff_total : block_left;

  // beat issue
  logic       d_valid;
  logic [1:0] skid_count;
  logic       credit;
  logic       beat_final;
  logic       beat_last;
  logic       bank_busy;
  logic       beat_issue;
  logic       bank_read;

  assign credit = (skid_count == 2'd0) | (skid_count == 2'd1 & ~d_valid);
  assign beat_final = block_left == 17'd1;
  assign beat_last = beat_final | (block_position == 4'hf);
  // a bank read waits a cycle while the registered aligner write holds the same macro
  assign bank_busy = fill_valid & (fill_bank == bank);
  assign beat_issue = credit & (send_zero | (send_bank & ~bank_busy))
                    & (~beat_last | (record_count != COUNT_W'(OUTSTANDING)));
  assign bank_read = beat_issue & send_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_bank <= 1'b0;
      send_zero <= 1'b0;
      bank_release <= 2'b00;
    end else begin
      bank_release <= 2'b00;
      if (take) begin
        if (handoff.beats != 9'd0) begin
          send_bank <= 1'b1;
        end else begin
          bank_release[handoff.bank] <= 1'b1;
          send_zero <= handoff.last & (take_left != 17'd0);
        end
      end else if (beat_issue) begin
        if (send_bank && bank_left == 9'd1) begin
          send_bank <= 1'b0;
          bank_release[bank] <= 1'b1;
          send_zero <= bank_last & ~beat_final;
        end else if (send_zero && beat_final) begin
          send_zero <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      bank <= handoff.bank;
      bank_addr <= 8'd0;
      bank_left <= handoff.beats;
      bank_last <= handoff.last;
    end else if (bank_read) begin
      bank_addr <= bank_addr + 8'd1;
      bank_left <= bank_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      block_left <= take_left;
      if (handoff.first) begin
        block_position <= handoff.block_addr[7:4];
        block_fail <= handoff.failed;
        block_strobe <= handoff_strobe;
      end else begin
        block_fail <= block_fail | handoff.failed;
      end
    end else if (beat_issue) begin
      block_left <= block_left - 17'd1;
      block_position <= block_position + 4'd1;
    end
  end

  // output staging banks
  logic [127:0] bank_rdata [2];

  for (genvar index = 0; index < 2; index++) begin : g_bank
    logic       fill;
    logic       read;
    logic [7:0] addr;

    assign fill = fill_valid & (fill_bank == 1'(index));
    assign read = bank_read & (bank == 1'(index));
    assign addr = fill ? fill_addr : bank_addr;

    ula_sram_256x128 u_stage (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (fill | read),
      .we      (fill),
      .addr    (addr),
      .wdata   (fill_data),
      .rdata   (bank_rdata[index])
    );
  end

  // macro read stage
  logic        d_zero;
  logic        d_bank;
  logic [15:0] d_strobe;
  logic        d_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= beat_issue;
    end
  end

  always_ff @(posedge clk) begin
    d_zero <= send_zero;
    d_bank <= bank;
    d_strobe <= beat_final ? block_strobe : 16'hffff;
    d_last <= beat_last;
  end

  // skid buffer and w slice
  logic [127:0] arrive_data;
  logic         w_load;
  logic         skid_pop;
  logic         skid_push;
  logic [127:0] skid_data [2];
  logic [15:0]  skid_strobe [2];
  logic         skid_last [2];

  assign arrive_data = d_zero ? 128'd0 : bank_rdata[d_bank];
  assign w_load = ~axi_wr_wvalid | axi_wr_wready;
  assign skid_pop = w_load & (skid_count != 2'd0);
  assign skid_push = d_valid & ~(w_load & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      axi_wr_wvalid <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (w_load) begin
        axi_wr_wvalid <= (skid_count != 2'd0) | d_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_data[0] <= skid_data[1];
      skid_strobe[0] <= skid_strobe[1];
      skid_last[0] <= skid_last[1];
    end
    if (skid_push) begin
      if (skid_count == 2'd0 || (skid_count == 2'd1 && skid_pop)) begin
        skid_data[0] <= arrive_data;
        skid_strobe[0] <= d_strobe;
        skid_last[0] <= d_last;
      end else begin
        skid_data[1] <= arrive_data;
        skid_strobe[1] <= d_strobe;
        skid_last[1] <= d_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      if (skid_count != 2'd0) begin
        axi_wr_wdata <= skid_data[0];
        axi_wr_wstrb <= skid_strobe[0];
      end else begin
        axi_wr_wdata <= arrive_data;
        axi_wr_wstrb <= d_strobe;
      end
    end
  end

  // wlast is a control output, so it is reset and low on idle cycles rather than left unknown
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_wr_wlast <= 1'b0;
    end else if (w_load) begin
      if (skid_count != 2'd0) begin
        axi_wr_wlast <= skid_last[0];
      end else begin
        axi_wr_wlast <= d_valid & d_last;
      end
    end
  end

  // burst addresses, split at 256-byte boundaries
  logic       aw_step;
  logic       aw_final;
  logic [4:0] aw_room;
  logic [3:0] aw_len;
  logic       b_take;
  logic [COUNT_W-1:0] aw_count_up;
  logic [COUNT_W-1:0] aw_count_down;

  assign aw_room = 5'd16 - {1'b0, aw_addr[7:4]};
  assign aw_final = aw_left <= {12'd0, aw_room};
  assign aw_len = aw_final ? aw_left[3:0] - 4'd1 : ~aw_addr[7:4];
  assign aw_step = aw_active & (~axi_wr_awvalid | axi_wr_awready)
                 & (aw_count != COUNT_W'(OUTSTANDING));

  // awready arrives late in the cycle, so both counts are formed from registers and it only selects
  assign aw_count_up = aw_count + COUNT_W'(1);
  assign aw_count_down = aw_count - COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_pending <= 1'b0;
      aw_active <= 1'b0;
      aw_count <= '0;
    end else begin
      if (take & handoff.first) begin
        aw_pending <= 1'b1;
      end else if (aw_pending & ~aw_active) begin
        aw_pending <= 1'b0;
      end
      if (aw_pending & ~aw_active) begin
        aw_active <= 1'b1;
      end else if (aw_step & aw_final) begin
        aw_active <= 1'b0;
      end
      if (aw_step & ~b_take) begin
        aw_count <= aw_count_up;
      end else if (b_take & ~aw_step) begin
        aw_count <= aw_count_down;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take & handoff.first) begin
      aw_pending_addr <= handoff.block_addr[39:4];
      aw_pending_beats <= handoff_total;
    end
    if (aw_pending & ~aw_active) begin
      aw_addr <= aw_pending_addr;
      aw_left <= aw_pending_beats;
    end else if (aw_step) begin
      aw_addr <= {aw_addr[39:8] + 32'd1, 4'd0};
      aw_left <= aw_left - {12'd0, aw_room};
    end
  end

  // aw slice
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_wr_awvalid <= 1'b0;
    end else if (aw_step) begin
      axi_wr_awvalid <= 1'b1;
    end else if (axi_wr_awready) begin
      axi_wr_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_step) begin
      axi_wr_awaddr <= {aw_addr, 4'd0};
      axi_wr_awlen <= {4'd0, aw_len};
    end
  end

  // one record a burst, taken when its last beat is issued
  logic record_push;

  assign record_push = beat_issue & beat_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_count <= '0;
      record_write <= '0;
      record_read <= '0;
    end else begin
      record_count <= record_count + COUNT_W'(record_push) - COUNT_W'(b_take);
      if (record_push) begin
        record_write <= record_write + 1'b1;
      end
      if (b_take) begin
        record_read <= record_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_last[record_write] <= beat_final;
      record_fail[record_write] <= block_fail;
    end
  end

  // b capture and completion
  logic       b_valid;
  logic [1:0] b_resp;
  logic       b_error;
  logic       block_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_wr_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      axi_wr_bready <= 1'b1;
      b_valid <= axi_wr_bvalid & axi_wr_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_wr_bvalid & axi_wr_bready) begin
      b_resp <= axi_wr_bresp;
    end
  end

  assign b_take = b_valid;
  assign b_error = b_resp != RESP_OKAY;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_error <= 1'b0;
      block_done <= 1'b0;
      block_failed <= 1'b0;
      write_error <= 1'b0;
    end else begin
      block_done <= b_take & record_last[record_read];
      block_failed <= b_take & record_last[record_read]
                    & (record_fail[record_read] | block_error | b_error);
      write_error <= b_take & b_error;
      if (b_take) begin
        block_error <= ~record_last[record_read] & (block_error | b_error);
      end
    end
  end

  assign idle = ~send_bank & ~send_zero & ~d_valid & (skid_count == 2'd0) & ~axi_wr_wvalid
              & ~aw_pending & ~aw_active & ~axi_wr_awvalid & (aw_count == '0)
              & (record_count == '0) & ~b_valid & ~fill_valid & ~block_done
              & (bank_release == 2'b00);

endmodule
