`timescale 1ns/1ps

module scan_slice_tb;

  logic         clk = 1'b0;
  logic         start = 1'b0;
  logic [63:0]  chain_in;
  logic [63:0]  chain_out;
  logic         done;
  logic         failed;

  logic [7:0]   scan_out;
  logic [255:0] prod_data;
  logic         cons_ready;
  logic         cmd_accept;
  logic [7:0]   cmd_accept_mask;
  logic [3:0]   cmd_inject;
  logic [2:0]   cmd_op;
  logic [7:0]   cmd_addr;
  logic         cmd_bist_data;
  logic [7:0]   cmd_read_mask;
  logic         cmd_read_bad;
  logic [271:0] spine_fill;
  logic [271:0] feed_fill_in;
  logic [271:0] feed_spill_in;

  always #5 clk = !clk;

  wfb_slice dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (chain_in[7:0]),
    .scan_out         (scan_out),
    .prod_data        (prod_data),
    .cons_data        (),
    .cons_error       (),
    .cons_ready       (cons_ready),
    .cmd_accept       (cmd_accept),
    .cmd_accept_mask  (cmd_accept_mask),
    .cmd_inject       (cmd_inject),
    .cmd_op           (cmd_op),
    .cmd_addr         (cmd_addr),
    .cmd_bist_data    (cmd_bist_data),
    .cmd_read_mask    (cmd_read_mask),
    .cmd_read_bad     (cmd_read_bad),
    .stat_lane_error  (),
    .stat_error_valid (),
    .stat_bist_fail   (),
    .spine_fill       (spine_fill),
    .spine_spill      (),
    .feed_fill_in     (feed_fill_in),
    .feed_fill_out    (),
    .feed_spill_in    (feed_spill_in),
    .feed_spill_out   ()
  );

  assign chain_out = {56'd0, scan_out};

  scan_checker u_checker (
    .clk        (clk),
    .second_clk (1'b0),
    .start      (start),
    .scan_in    (chain_in),
    .scan_out   (chain_out),
    .done       (done),
    .failed     (failed)
  );

  // FUNCTIONAL INPUTS
  // They change every cycle, so any flop that takes D instead of SI corrupts
  // its chain.
  function automatic logic [271:0] random_word();
    logic [287:0] word;
    for (int part = 0; part < 9; part++) begin
      word[32*part +: 32] = $urandom;
    end
    return word[271:0];
  endfunction

  always @(negedge clk) begin
    prod_data <= random_word();
    spine_fill <= random_word();
    feed_fill_in <= random_word();
    feed_spill_in <= random_word();
    {cons_ready, cmd_accept, cmd_accept_mask, cmd_inject, cmd_op, cmd_addr, cmd_bist_data,
     cmd_read_mask, cmd_read_bad} <= {$urandom, $urandom};
  end

  initial begin
    repeat (4) @(posedge clk);
    start = 1'b1;
    wait (done);
    #1;
    if (failed) begin
      $fatal(1, "scan shift of wfb_slice failed");
    end
    $finish;
  end

endmodule
