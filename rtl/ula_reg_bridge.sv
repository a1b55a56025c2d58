module ula_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        core_clk,
  input  logic        core_reset,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  input  logic        irq_level,
  output logic        irq,

  // register bank
  output logic        bus_req,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,
  input  logic        bus_ack
);

  // The core side reports its handshake state as a two-bit Gray code
  // (busy, then ack, then busy cleared, then ack cleared), so the reg side
  // can tell an access still running in the core from an idle core. After
  // its own reset the reg side takes a request only once both bits read 0.
  logic        request;
  logic        withdrawn;
  logic        core_busy;
  logic        core_ack;
  logic [1:0]  core_state;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_hold;

  // reg side
  logic accept;
  logic done;

  ula_sync #(
    .WIDTH (2)
  ) u_state_sync (
    .clk (reg_clk),
    .d   ({core_ack, core_busy}),
    .q   (core_state)
  );

  assign accept = ~reg_reset & reg_req & ~request & ~reg_ack & (core_state == 2'b00);
  assign done = request & core_state[1];

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
      withdrawn <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (done) begin
        request <= 1'b0;
      end else if (accept) begin
        request <= 1'b1;
      end
      // A request withdrawn before its answer gets no acknowledge, even if
      // the host raises a new one meanwhile. This covers a host that is
      // reset a cycle or two ahead of this side.
      if (accept) begin
        withdrawn <= 1'b0;
      end else if (request & ~reg_req) begin
        withdrawn <= 1'b1;
      end
      if (done) begin
        reg_ack <= reg_req & ~withdrawn;
      end else if (~reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
    if (done) begin
      reg_rdata <= read_hold;
    end
  end

  // interrupt
  logic irq_sync;

  ula_sync u_irq_sync (
    .clk (reg_clk),
    .d   (irq_level),
    .q   (irq_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // core side reset, held 16 cycles longer so that a request level from
  // before the reset has left the synchronizer
  logic [4:0] settle_count;
  logic       bridge_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      settle_count <= 5'd16;
    end else if (settle_count != 5'd0) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  assign bridge_reset = core_reset | (settle_count != 5'd0);

  // core side
  logic request_sync;

  ula_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (bridge_reset) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      bus_req <= 1'b0;
    end else begin
      bus_req <= 1'b0;
      case ({core_ack, core_busy})
        2'b00: begin
          if (request_sync) begin
            core_busy <= 1'b1;
            bus_req <= 1'b1;
          end
        end
        2'b01: begin
          if (bus_ack) begin
            core_ack <= 1'b1;
          end
        end
        2'b11: begin
          if (~request_sync) begin
            core_busy <= 1'b0;
          end
        end
        default: begin
          core_ack <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (bus_ack & core_busy & ~core_ack) begin
      read_hold <= bus_rdata;
    end
  end

  // the request fields stay still from before the request level rises
  // until the core state returns to idle
  assign bus_write = hold_write;
  assign bus_addr = hold_addr;
  assign bus_wdata = hold_wdata;

endmodule
