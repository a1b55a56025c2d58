`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.9375;
  localparam realtime REG_PERIOD = 4.0;
  localparam int SETTLE_CYCLES = 6;
  localparam int RESET_CYCLES = 64;
  localparam int RUN_CYCLES = 256;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  logic        axi_rd_arready = 1'b0;
  logic        axi_rd_rvalid = 1'b0;
  logic        axi_rd_rlast = 1'b0;
  logic [127:0] axi_rd_rdata = '0;
  logic [4:0]  axi_rd_rid = '0;
  logic [1:0]  axi_rd_rresp = '0;
  wire         axi_rd_arvalid;
  wire         axi_rd_rready;
  wire  [39:0] axi_rd_araddr;
  wire  [4:0]  axi_rd_arid;
  wire  [7:0]  axi_rd_arlen;

  logic        axi_wr_awready = 1'b0;
  logic        axi_wr_wready = 1'b0;
  logic        axi_wr_bvalid = 1'b0;
  logic [1:0]  axi_wr_bresp = '0;
  wire         axi_wr_awvalid;
  wire         axi_wr_wvalid;
  wire         axi_wr_wlast;
  wire         axi_wr_bready;
  wire  [39:0] axi_wr_awaddr;
  wire  [7:0]  axi_wr_awlen;
  wire  [127:0] axi_wr_wdata;
  wire  [15:0] axi_wr_wstrb;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         irq;

  ula dut (.*);

  // reg_clk starts a third of a cycle late, so the two clocks do not share edges
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(REG_PERIOD / 3);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  wire [5:0] core_controls = {axi_rd_arvalid, axi_rd_rready, axi_wr_awvalid, axi_wr_wvalid, axi_wr_wlast,
                              axi_wr_bready};
  wire [1:0] reg_controls = {reg_ack, irq};
  localparam string CORE_NAMES [6] = '{"axi_rd_arvalid", "axi_rd_rready", "axi_wr_awvalid", "axi_wr_wvalid",
                                       "axi_wr_wlast", "axi_wr_bready"};
  localparam string REG_NAMES [2] = '{"reg_ack", "irq"};

  bit core_watch = 1'b0;
  bit reg_watch = 1'b0;
  bit core_released = 1'b0;
  bit reg_released = 1'b0;
  int core_samples = 0;
  int reg_samples = 0;
  int unknown [string];
  string first_seen [string];

  // outputs are sampled just before each rising edge of their own clock
  always @(negedge core_clk) begin
    if (core_watch) begin
      core_samples++;
      foreach (CORE_NAMES[bit_index]) begin
        if ($isunknown(core_controls[5 - bit_index])) begin
          note(CORE_NAMES[bit_index], core_released);
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_watch) begin
      reg_samples++;
      foreach (REG_NAMES[bit_index]) begin
        if ($isunknown(reg_controls[1 - bit_index])) begin
          note(REG_NAMES[bit_index], reg_released);
        end
      end
    end
  end

  function automatic void note(string name, bit released);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      first_seen[name] = $sformatf("%s at %0t ps", released ? "after release" : "in reset", $time);
    end
    unknown[name]++;
  endfunction

  initial begin
    automatic string list = "";

    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_watch = 1'b1;
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_released = 1'b1;
        repeat (RUN_CYCLES) @(posedge core_clk);
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge reg_clk);
        reg_watch = 1'b1;
        repeat (RESET_CYCLES / 4) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_released = 1'b1;
        repeat (RUN_CYCLES / 4) @(posedge reg_clk);
      end
    join

    foreach (unknown[name]) begin
      $display("%s unknown in %0d samples, first %s", name, unknown[name], first_seen[name]);
      list = {list, " ", name};
    end
    if (unknown.num() || core_samples == 0 || reg_samples == 0) begin
      $display("FAIL reset x: %0d of 8 control outputs unknown after %0d cycles of reset:%s", unknown.num(),
               SETTLE_CYCLES, list);
      $fatal(1);
    end
    $display("PASS reset x: 8 control outputs known from cycle %0d of reset on, %0d core_clk and %0d reg_clk samples",
             SETTLE_CYCLES, core_samples, reg_samples);
    $finish;
  end

endmodule
