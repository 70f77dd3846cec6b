// Slice BIST collar comparing lane store words with the data background.
module wfb_slice_bist
  import wfb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   op_bist_read,   // BIST_READ in the command register
  input  logic                   background,     // background bit in the command register
  input  logic                   clear,          // BIST_CLEAR on the command bus
  input  logic [SPINE_BITS-1:0]  stored_word,
  output logic [SLICE_LANES-1:0] fail
);

  // COMPARE PIPELINE
  logic read_access;
  logic compare;
  logic access_background;
  logic expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      compare <= 1'b0;
    end else begin
      read_access <= op_bist_read;
      compare <= read_access;
    end
  end

  always_ff @(posedge clk) begin
    access_background <= background;
    expected <= access_background;
  end

  // STICKY FAIL FLAGS
  // A clear on the command bus wins over a compare that completes at the same edge.
  logic [SLICE_LANES-1:0] mismatch;

  always_comb begin
    for (int store = 0; store < SLICE_LANES; store++) begin
      mismatch[store] = stored_word[WORD_BITS*store +: WORD_BITS] != {WORD_BITS{expected}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (clear) begin
      fail <= '0;
    end else if (compare) begin
      fail <= fail | mismatch;
    end
  end

endmodule
