`timescale 1ns/1ps

module scan_top_tb;

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          start = 1'b0;
  logic [63:0]   chain_in;
  logic [63:0]   chain_out;
  logic          done;
  logic          failed;

  logic [40:0]   scan_out;
  logic          prod_valid;
  logic [1023:0] prod_data;
  logic [31:0]   prod_mask;
  logic [23:0]   prod_tag;
  logic          cons_req_valid;
  logic [7:0]    cons_req_slot;
  logic          cons_ready;
  logic          launch_ready;
  logic          lsu_spill_ready;
  logic          lsu_spill_ack;
  logic          lsu_fill_req_ready;
  logic          lsu_fill_valid;
  logic [511:0]  lsu_fill_data;
  logic          reg_req;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;

  // Both clocks shift at 10 ns. The register port clock is offset by 3 ns,
  // since the two are asynchronous.
  always #5 clk = !clk;

  initial begin
    #3;
    forever #5 reg_clk = !reg_clk;
  end

  wfb_top dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .prod_valid         (prod_valid),
    .prod_ready         (),
    .prod_data          (prod_data),
    .prod_mask          (prod_mask),
    .prod_tag           (prod_tag),
    .cons_req_valid     (cons_req_valid),
    .cons_req_ready     (),
    .cons_req_slot      (cons_req_slot),
    .cons_valid         (),
    .cons_ready         (cons_ready),
    .cons_data          (),
    .cons_mask          (),
    .cons_tag           (),
    .cons_error         (),
    .launch_valid       (),
    .launch_ready       (launch_ready),
    .launch_data        (),
    .lsu_spill_valid    (),
    .lsu_spill_ready    (lsu_spill_ready),
    .lsu_spill_addr     (),
    .lsu_spill_data     (),
    .lsu_spill_ack      (lsu_spill_ack),
    .lsu_fill_req_valid (),
    .lsu_fill_req_ready (lsu_fill_req_ready),
    .lsu_fill_req_addr  (),
    .lsu_fill_valid     (lsu_fill_valid),
    .lsu_fill_ready     (),
    .lsu_fill_data      (lsu_fill_data),
    .reg_clk            (reg_clk),
    .reg_rst_n          (1'b1),
    .reg_req            (reg_req),
    .reg_ack            (),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (chain_in[40:0]),
    .scan_out           (scan_out)
  );

  assign chain_out = {23'd0, scan_out};

  scan_checker u_checker (
    .clk        (clk),
    .second_clk (reg_clk),
    .start      (start),
    .scan_in    (chain_in),
    .scan_out   (chain_out),
    .done       (done),
    .failed     (failed)
  );

  // FUNCTIONAL INPUTS
  // They change every cycle, so any flop that takes D instead of SI corrupts
  // its chain.
  function automatic logic [1023:0] random_word();
    logic [1023:0] word;
    for (int part = 0; part < 32; part++) begin
      word[32*part +: 32] = $urandom;
    end
    return word;
  endfunction

  always @(negedge clk) begin
    prod_data <= random_word();
    lsu_fill_data <= random_word();
    {prod_valid, prod_mask, prod_tag, cons_req_valid, cons_req_slot, cons_ready} <= {$urandom, $urandom, $urandom};
    {launch_ready, lsu_spill_ready, lsu_spill_ack, lsu_fill_req_ready, lsu_fill_valid} <= $urandom;
  end

  always @(negedge reg_clk) begin
    {reg_req, reg_write, reg_addr, reg_wdata} <= {$urandom, $urandom};
  end

  // The reset synchronizers are off the chains, and with rst_n high they
  // release after two edges.
  initial begin
    repeat (4) @(posedge clk);
    start = 1'b1;
    wait (done);
    #1;
    if (failed) begin
      $fatal(1, "scan shift of wfb_top failed");
    end
    $finish;
  end

endmodule
