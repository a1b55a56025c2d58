`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        scan_en = 1'b1;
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

  int length [CHAINS];
  int flops;
  int cycles;
  bit sent [CHAINS][];
  logic seen [CHAINS][];

  // both functional clock ports carry scan_clk (10 ns) in shift mode
  task automatic shift(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain][cycle] = $urandom_range(0, 1);
      scan_in[chain] = sent[chain][cycle];
    end
    #2.5;
    core_clk = 1'b1;
    reg_clk = 1'b1;
    #5.0;
    core_clk = 1'b0;
    reg_clk = 1'b0;
    #2.5;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][cycle] = scan_out[chain];
    end
  endtask

  initial begin
    automatic int longest = 0;
    automatic int total = 0;
    automatic int failures = 0;
    automatic string summary = "";

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("FAIL scan shift: no length for chain %0d", chain);
        $fatal(1);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      total += length[chain];
    end
    if (!$value$plusargs("flops=%d", flops) || flops != total) begin
      $display("FAIL scan shift: chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      $fatal(1);
    end

    cycles = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift(cycle);
    end

    // the first known bit at a scan output is the first bit shifted in, inverted or not
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int first = -1;
      automatic int wrong = 0;
      automatic bit inverted;
      for (int cycle = 0; cycle < cycles && first < 0; cycle++) begin
        if (!$isunknown(seen[chain][cycle])) begin
          first = cycle;
        end
      end
      if (first < 0) begin
        $display("chain %0d: scan_out[%0d] unknown for all %0d cycles", chain, chain, cycles);
        failures++;
        continue;
      end
      inverted = seen[chain][first] != sent[chain][0];
      for (int cycle = first; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - first] ^ inverted)) begin
          wrong++;
        end
      end
      $display("chain %0d: %0d shifts to scan_out[%0d], %0d expected, %s, %0d of %0d bits wrong",
               chain, first + 1, chain, length[chain], inverted ? "inverted" : "true", wrong, cycles - first);
      if (first + 1 != length[chain] || wrong != 0) begin
        failures++;
      end
      summary = {summary, $sformatf(" %0d%s", first + 1, inverted ? "~" : "")};
    end

    if (failures) begin
      $display("FAIL scan shift: %0d of %0d chains wrong, latencies%s", failures, CHAINS, summary);
      $fatal(1);
    end
    $display("PASS scan shift: %0d chains, %0d flops, latencies%s (~ inverted) equal to the chain lengths",
             CHAINS, flops, summary);
    $finish;
  end

endmodule
