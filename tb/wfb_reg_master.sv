module wfb_reg_master
  import wfb_model::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam int TIMEOUT = 400;     // reg_clk cycles

  logic request = 0;
  bit busy = 0;
  bit rdata_known = 1;
  logic [31:0] rdata_last = '0;
  realtime ack_time = 0;
  realtime start_time = 0;
  int accesses = 0;

  // The master is held in reset with the port, so the request drops at once.
  assign reg_req = request && reg_rst_n;

  initial begin
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Returns 0 when reg_rst_n cut the access short.
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit completed);
    int waited = 0;
    completed = 0;
    rdata = '0;
    @(negedge reg_clk);
    while (!reg_rst_n || reg_ack)
      @(negedge reg_clk);
    busy = 1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    request = 1;
    start_time = $realtime;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        request = 0;
        busy = 0;
        return;
      end
      if (reg_ack)
        break;
      waited++;
      if (waited > TIMEOUT)
        fail($sformatf("register port: no acknowledge within %0d reg_clk cycles for %s of index %02h",
                       TIMEOUT, write ? "write" : "read", addr));
    end
    ack_time = $realtime;
    if (!write) begin
      rdata = reg_rdata;
      rdata_last = reg_rdata;
      rdata_known = 1;
    end
    request = 0;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n || !reg_ack)
        break;
      waited++;
      if (waited > TIMEOUT)
        fail("register port: reg_ack stayed high after reg_req fell");
    end
    completed = 1;
    accesses++;
    busy = 0;
  endtask

  // PROTOCOL CHECKS
  logic ack_before = 0;

  int reset_samples = 0;

  // reg_ack falls with the reset itself; reg_rdata is judged from the second sample, after a reg_clk edge.
  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_samples++;
      if (reg_ack)
        fail("register port: reg_ack high while reg_rst_n is low");
      if (reset_samples >= 2 && reg_rdata != '0)
        fail($sformatf("register port: reg_rdata %08h while reg_rst_n is low, expected zero", reg_rdata));
      rdata_last = '0;
      rdata_known = 1;
    end else begin
      reset_samples = 0;
      if (reg_ack && !ack_before && !busy)
        fail("register port: reg_ack rose with no request");
      if (!rst_n && reg_ack)
        fail("register port: reg_ack high while rst_n is low");
      if (!rst_n)
        rdata_known = 0;
      if (rdata_known && !(busy && !reg_write) && reg_rdata != rdata_last)
        fail($sformatf("register port: reg_rdata changed from %08h to %08h between reads",
                       rdata_last, reg_rdata));
    end
    ack_before = reg_ack;
  end

endmodule
