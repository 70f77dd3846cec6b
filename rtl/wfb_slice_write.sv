// Slice write path from the north port to the staging FIFO input.
module wfb_slice_write
  import wfb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [255:0]          prod_data,
  input  logic                  cmd_accept,
  input  logic [7:0]            cmd_accept_mask,
  input  logic [3:0]            cmd_inject,
  output logic                  push,
  output logic [SPINE_BITS-1:0] push_word,
  output logic [7:0]            push_store_enable  // stores below the active count
);

  // NORTH REGISTERS
  logic [255:0]          north_data;
  logic [SPINE_BITS-1:0] coded_word;
  logic [SPINE_BITS-1:0] lane_word;

  always_ff @(posedge clk) begin
    north_data <= prod_data;
  end

  // even parity per half lane
  always_comb begin
    for (int lane = 0; lane < SLICE_LANES; lane++) begin
      coded_word[WORD_BITS*lane +: 32] = north_data[32*lane +: 32];
      coded_word[WORD_BITS*lane + 32] = ^north_data[32*lane +: 16];
      coded_word[WORD_BITS*lane + 33] = ^north_data[32*lane + 16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    lane_word <= coded_word;
  end

  // ACCEPT COMMAND
  logic       accepted;
  logic [7:0] accept_mask;
  logic [3:0] inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= cmd_accept;
    end
  end

  always_ff @(posedge clk) begin
    accept_mask <= cmd_accept_mask;
    inject <= cmd_inject;
  end

  // PARITY INJECTION
  logic [SPINE_BITS-1:0] injected_word;

  always_comb begin
    injected_word = lane_word;
    for (int lane = 0; lane < SLICE_LANES; lane++) begin
      injected_word[WORD_BITS*lane + 32] = lane_word[WORD_BITS*lane + 32] ^ (inject[3] && inject[2:0] == 3'(lane));
    end
  end

  // COMPACTION
  // Store j takes the lane whose mask bit is set with exactly j set bits below it.
  always_comb begin
    push_word = '0;
    push_store_enable = '0;
    for (int lane = 0; lane < SLICE_LANES; lane++) begin
      logic [SLICE_LANES:0] rank;
      logic                 select;
      rank = count_onehot(accept_mask & 8'((1 << lane) - 1));
      for (int store = 0; store < SLICE_LANES; store++) begin
        select = store <= lane && accept_mask[lane] && rank[store];
        push_word[WORD_BITS*store +: WORD_BITS] |= injected_word[WORD_BITS*lane +: WORD_BITS] & {WORD_BITS{select}};
        push_store_enable[store] |= select;
      end
    end
  end

  assign push = accepted;

endmodule
