class ula_tb_reg_driver;

  virtual ula_tb_host host;
  int unsigned error_count = 0;
  int unsigned timeout_cycles = 4000;
  int unsigned accesses = 0;

  function new(virtual ula_tb_host host);
    this.host = host;
  endfunction

  function void fail(string text);
    error_count++;
    $error("%s", text);
  endfunction

  // The host behaves as reg_clk flops: inputs are looked at on the falling edge, which gives the value that the
  // next rising edge samples, and outputs change just after that rising edge.
  task after_edge();
    @(posedge host.reg_clk);
    #0.05;
  endtask

  task raise(input bit is_write, input logic [9:0] where, input logic [31:0] value);
    after_edge();
    host.req = 1;
    host.write = is_write;
    host.address = where;
    host.wdata = value;
  endtask

  task wait_ack(output logic [31:0] value, output bit ok);
    int unsigned count = 0;
    ok = 0;
    value = '0;
    while (count < timeout_cycles) begin
      @(negedge host.reg_clk);
      if (host.ack === 1'b1) begin
        value = host.rdata;
        ok = 1;
        return;
      end
      count++;
    end
    fail($sformatf("register port: no reg_ack for the access at 0x%03h", host.address));
  endtask

  task lower();
    after_edge();
    host.req = 0;
  endtask

  task wait_ack_low(output bit ok);
    int unsigned count = 0;
    ok = 0;
    while (count < timeout_cycles) begin
      @(negedge host.reg_clk);
      if (host.ack === 1'b0) begin
        ok = 1;
        return;
      end
      count++;
    end
    fail($sformatf("register port: reg_ack stays high after the access at 0x%03h", host.address));
  endtask

  // whole four-phase access; the next one starts in the cycle after reg_ack is sampled low
  task access(input bit is_write, input logic [9:0] where, input logic [31:0] value, output logic [31:0] result);
    bit ok;
    raise(is_write, where, value);
    wait_ack(result, ok);
    lower();
    if (ok)
      wait_ack_low(ok);
    accesses++;
  endtask

endclass
