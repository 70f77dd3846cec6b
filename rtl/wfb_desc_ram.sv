// Descriptor store of 256 words of 64 bits with its BIST mux and compare.
module wfb_desc_ram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_active,
  input  logic [1:0]  bist_op,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  localparam logic [1:0] BIST_WRITE = 2'd1;
  localparam logic [1:0] BIST_READ  = 2'd2;
  localparam logic [1:0] BIST_CLEAR = 2'd3;

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic        check_q;
  logic        expect_q;
  logic        mismatch;

  // PORT MUX
  assign ram_ce = bist_active ? (bist_op == BIST_WRITE || bist_op == BIST_READ) : ce;
  assign ram_we = bist_active ? (bist_op == BIST_WRITE) : we;
  assign ram_addr = bist_active ? bist_addr : addr;
  assign ram_wdata = bist_active ? {64{bist_data}} : wdata;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  assign rdata = ram_rdata;

  // BIST COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      check_q <= bist_active && bist_op == BIST_READ;
      expect_q <= bist_data;
    end
  end

  assign mismatch = ram_rdata != {64{expect_q}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_active && bist_op == BIST_CLEAR) begin
      bist_fail <= 1'b0;
    end else if (check_q && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
