// Four-phase register port carrying accesses from reg_clk into the core clock domain.
module wfb_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  logic        clk,
  input  logic        core_rst_n,

  // REGISTER PORT
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // ACCESS PORT
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_done
);

  // REGISTER CLOCK SIDE RESET
  // A core reset also holds this side, so no acknowledge is given for an access that the core
  // has dropped. The acknowledge output is gated at once, not at the next reg_clk edge.
  logic reg_side_rst_n;

  wfb_reset_sync u_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n && rst_n),
    .rst_sync_n (reg_side_rst_n)
  );

  // PORT REGISTERS
  // Every pin is registered in reg_clk first, so the port budget ends at a reg_clk register and
  // only register-to-register paths cross into the core.
  logic        request_held;
  logic        write_held;
  logic [7:0]  addr_held;
  logic [31:0] wdata_held;

  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      request_held <= 1'b0;
    end else begin
      request_held <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_held <= reg_write;
    addr_held <= reg_addr;
    wdata_held <= reg_wdata;
  end

  // CORE SIDE
  // The master holds write, address and data from before the request until the acknowledge,
  // so their registered copies are sampled without synchronizers once the synchronized request
  // is seen.
  logic request;
  logic busy;
  logic core_ack;
  logic start;

  wfb_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_held),
    .q     (request)
  );

  assign start = request && !busy && !core_ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acc_valid <= 1'b0;
      busy <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      acc_valid <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (acc_done) begin
        busy <= 1'b0;
      end
      if (acc_done) begin
        core_ack <= 1'b1;
      end else if (!request) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      acc_write <= write_held;
      acc_addr <= addr_held;
      acc_wdata <= wdata_held;
    end
  end

  // ACKNOWLEDGE AND READ DATA
  logic ack_synced;
  logic ack_held;
  logic ack_rise;

  wfb_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_side_rst_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  assign ack_rise = ack_synced && !ack_held;

  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      ack_held <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      ack_held <= ack_synced;
      if (ack_rise && !write_held) begin
        reg_rdata <= acc_rdata;
      end
    end
  end

  assign reg_ack = ack_held && reg_side_rst_n;

endmodule
