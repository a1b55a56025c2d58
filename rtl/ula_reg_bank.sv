module ula_reg_bank (
  input  logic         clk,
  input  logic         reset,

  // bus from the bridge
  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [9:0]   bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic [31:0]  bus_rdata,
  output logic         bus_ack,
  output logic         irq_level,

  // ring control
  output logic         enable,
  output logic [39:4]  ring_base,
  output logic [15:0]  ring_slots,
  output logic [15:0]  ring_posted,
  output logic         ring_next_write,
  output logic [15:0]  ring_next_wdata,
  input  logic [15:0]  ring_next,
  input  logic         system_idle,
  input  logic         stopped,
  input  logic [3:0]   error_cause,
  input  logic [15:0]  error_slot,
  output logic         error_clear,

  // context port
  output logic         ctx_cmd_valid,
  output logic         ctx_cmd_write,
  output logic [5:0]   ctx_cmd_index,
  output logic [255:0] ctx_wdata,
  input  logic [255:0] ctx_rdata,
  input  logic         ctx_done,
  input  logic         ctx_refused,

  // completions
  input  logic         block_done,
  input  logic         block_failed
);

  // word addresses
  localparam logic [7:0] WORD_ID            = 8'h00;
  localparam logic [7:0] WORD_CONTROL       = 8'h01;
  localparam logic [7:0] WORD_STATUS        = 8'h02;
  localparam logic [7:0] WORD_IRQ_STATUS    = 8'h03;
  localparam logic [7:0] WORD_IRQ_ENABLE    = 8'h04;
  localparam logic [7:0] WORD_RING_BASE_LO  = 8'h05;
  localparam logic [7:0] WORD_RING_BASE_HI  = 8'h06;
  localparam logic [7:0] WORD_RING_SLOTS    = 8'h07;
  localparam logic [7:0] WORD_RING_POSTED   = 8'h08;
  localparam logic [7:0] WORD_RING_NEXT     = 8'h09;
  localparam logic [7:0] WORD_BLOCKS_DONE   = 8'h0A;
  localparam logic [7:0] WORD_BLOCKS_FAILED = 8'h0B;
  localparam logic [7:0] WORD_ERROR_CAUSE   = 8'h0C;
  localparam logic [7:0] WORD_ERROR_SLOT    = 8'h0D;
  localparam logic [7:0] WORD_ERROR_BLOCK   = 8'h0E;
  localparam logic [7:0] WORD_CTX_DATA      = 8'h10;
  localparam logic [7:0] WORD_CTX_COMMAND   = 8'h18;

  localparam logic [31:0] ID_VALUE = 32'h554C_4103;

  logic [7:0] word;
  logic       write_strobe;

  // byte lanes within a word are ignored
  logic [1:0] unused_byte_address;

  assign word = bus_addr[9:2];
  assign unused_byte_address = bus_addr[1:0];
  assign write_strobe = bus_req & bus_write;

  logic [1:0]       irq_status;
  logic [1:0]       irq_enable;
  logic [31:0]      blocks_done;
  logic [31:0]      blocks_failed;
  logic [31:0]      error_block;
  logic             failure_seen;
  logic             stopped_last;
  logic [7:0][31:0] ctx_data;
  logic             ctx_busy;
  logic             ctx_refused_flag;
  logic             ctx_stale;

  logic control_write;
  logic clear_errors;
  logic command_write;
  logic ctx_data_write;
  logic ctx_data_load;
  logic ctx_refuse;

  assign control_write = write_strobe & (word == WORD_CONTROL);
  assign clear_errors = control_write & ~bus_wdata[0];
  assign command_write = write_strobe & (word == WORD_CTX_COMMAND) & ~ctx_busy;

  // The staging words are stale from a core reset until software writes any of them or a context
  // read loads them. A commit from stale words is refused here: nothing goes to the context port,
  // CTX_BUSY stays 0 and CTX_REFUSED is set until the next command.
  assign ctx_data_write = write_strobe & (word[7:3] == WORD_CTX_DATA[7:3]);
  assign ctx_data_load = ctx_busy & ctx_done & ~ctx_cmd_write;
  assign ctx_refuse = command_write & bus_wdata[8] & ctx_stale;

  // bus answer
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (word)
      WORD_ID:            read_value = ID_VALUE;
      WORD_CONTROL:       read_value[0] = enable;
      WORD_STATUS:        read_value[3:0] = {ctx_refused_flag, ctx_busy, stopped, system_idle};
      WORD_IRQ_STATUS:    read_value[1:0] = irq_status;
      WORD_IRQ_ENABLE:    read_value[1:0] = irq_enable;
      WORD_RING_BASE_LO:  read_value[31:4] = ring_base[31:4];
      WORD_RING_BASE_HI:  read_value[7:0] = ring_base[39:32];
      WORD_RING_SLOTS:    read_value[15:0] = ring_slots;
      WORD_RING_POSTED:   read_value[15:0] = ring_posted;
      WORD_RING_NEXT:     read_value[15:0] = ring_next;
      WORD_BLOCKS_DONE:   read_value = blocks_done;
      WORD_BLOCKS_FAILED: read_value = blocks_failed;
      WORD_ERROR_CAUSE:   read_value[3:0] = error_cause;
      WORD_ERROR_SLOT:    read_value[15:0] = error_slot;
      WORD_ERROR_BLOCK:   read_value = error_block;
      default: begin
        if (word[7:3] == WORD_CTX_DATA[7:3]) begin
          read_value = ctx_data[word[2:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_ack <= 1'b0;
    end else begin
      bus_ack <= bus_req;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_req) begin
      bus_rdata <= read_value;
    end
  end

  // control and ring registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      error_clear <= 1'b0;
      irq_enable <= 2'd0;
      ring_base <= '0;
      ring_slots <= 16'd0;
      ring_posted <= 16'd0;
      ring_next_write <= 1'b0;
    end else begin
      error_clear <= clear_errors;
      ring_next_write <= 1'b0;

      // enable cannot be set while stopped
      if (control_write) begin
        if (~bus_wdata[0]) begin
          enable <= 1'b0;
        end else if (~stopped) begin
          enable <= 1'b1;
        end
      end

      if (write_strobe) begin
        case (word)
          WORD_IRQ_ENABLE:   irq_enable <= bus_wdata[1:0];
          WORD_RING_BASE_LO: ring_base[31:4] <= bus_wdata[31:4];
          WORD_RING_BASE_HI: ring_base[39:32] <= bus_wdata[7:0];
          WORD_RING_SLOTS:   ring_slots <= bus_wdata[15:0];
          WORD_RING_POSTED:  ring_posted <= bus_wdata[15:0];
          WORD_RING_NEXT:    ring_next_write <= ~enable & system_idle;
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_strobe & (word == WORD_RING_NEXT)) begin
      ring_next_wdata <= bus_wdata[15:0];
    end
  end

  // interrupt and completion counters
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= 2'd0;
      irq_level <= 1'b0;
      stopped_last <= 1'b0;
      blocks_done <= 32'd0;
      blocks_failed <= 32'd0;
      error_block <= 32'd0;
      failure_seen <= 1'b0;
    end else begin
      stopped_last <= stopped;
      irq_level <= |(irq_status & irq_enable);

      // a new event wins over a clear in the same cycle
      if (write_strobe & (word == WORD_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~bus_wdata[1:0]) | {stopped & ~stopped_last, block_done};
      end else begin
        irq_status <= irq_status | {stopped & ~stopped_last, block_done};
      end

      if (clear_errors) begin
        failure_seen <= 1'b0;
      end
      if (block_done) begin
        blocks_done <= blocks_done + 32'd1;
        if (block_failed) begin
          blocks_failed <= blocks_failed + 32'd1;
          if (~failure_seen) begin
            error_block <= blocks_done;
            failure_seen <= 1'b1;
          end
        end
      end
    end
  end

  // context staging and command
  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_data <= '0;
      ctx_busy <= 1'b0;
      ctx_refused_flag <= 1'b0;
      ctx_cmd_valid <= 1'b0;
      ctx_stale <= 1'b1;
    end else begin
      ctx_cmd_valid <= command_write & ~ctx_refuse;
      if (command_write) begin
        ctx_busy <= ~ctx_refuse;
        ctx_refused_flag <= ctx_refuse;
      end else if (ctx_busy & ctx_done) begin
        ctx_busy <= 1'b0;
        ctx_refused_flag <= ctx_refused;
      end

      if (ctx_data_load) begin
        ctx_data <= ctx_rdata;
      end else if (ctx_data_write) begin
        ctx_data[word[2:0]] <= bus_wdata;
      end

      if (ctx_data_load | ctx_data_write) begin
        ctx_stale <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_write) begin
      ctx_cmd_write <= bus_wdata[8];
      ctx_cmd_index <= bus_wdata[5:0];
    end
  end

  assign ctx_wdata = ctx_data;

endmodule
