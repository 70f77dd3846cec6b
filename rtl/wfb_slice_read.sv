// Slice read path from the lane stores to the checked and expanded lanes.
module wfb_slice_read
  import wfb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  op_read,         // READ in the command register
  input  logic                  op_capture,      // READ, SPILL or BIST_READ in the command register
  input  logic [7:0]            cmd_read_mask,
  input  logic                  cmd_read_bad,
  input  logic [SPINE_BITS-1:0] store_data,
  output logic [SPINE_BITS-1:0] stored_word,
  output logic                  lane_valid,
  output logic [255:0]          lane_data,
  output logic [7:0]            lane_error,
  output logic                  good_read
);

  // STORE ACCESS STAGE
  logic       read_access;
  logic       capture_access;
  logic [7:0] read_mask;
  logic       read_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      capture_access <= 1'b0;
    end else begin
      read_access <= op_read;
      capture_access <= op_capture;
    end
  end

  always_ff @(posedge clk) begin
    read_mask <= cmd_read_mask;
    read_bad <= cmd_read_bad;
  end

  // STORE DATA STAGE
  logic read_data_valid;
  logic data_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_access;
    end
  end

  always_ff @(posedge clk) begin
    data_bad <= read_bad;
  end

  // macro data registers, placed beside each macro pair
  logic [SLICE_LANES-1:0] parity_error;

  for (genvar store = 0; store < SLICE_LANES; store++) begin : g_store
    logic                 store_clk;
    logic [WORD_BITS-1:0] word;

    wfb_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture_access),
      .test_mode (test_mode),
      .gated_clk (store_clk)
    );

    always_ff @(posedge store_clk) begin
      word <= store_data[WORD_BITS*store +: WORD_BITS];
    end

    assign stored_word[WORD_BITS*store +: WORD_BITS] = word;
    assign parity_error[store] = (^word[15:0] ^ word[32]) | (^word[31:16] ^ word[33]);
  end

  // EXPANSION
  // Lane i takes stored word popcount(mask[i-1:0]) when mask[i] is set. The one-hot source of
  // each lane is registered with the store data, so the expansion stage is a single AND-OR.
  for (genvar lane = 0; lane < SLICE_LANES; lane++) begin : g_lane
    logic [SLICE_LANES:0] rank;
    logic [lane:0]        source_next;
    logic [lane:0]        source;
    logic [31:0]          expand_data;
    logic                 expand_error;
    logic                 lane_clk;
    logic [31:0]          data;
    logic                 error;

    assign rank = count_onehot(read_mask & 8'((1 << lane) - 1));

    always_comb begin
      for (int store = 0; store <= lane; store++) begin
        source_next[store] = read_mask[lane] && !read_bad && rank[store];
      end
    end

    always_ff @(posedge clk) begin
      source <= source_next;
    end

    always_comb begin
      expand_data = '0;
      expand_error = data_bad;
      for (int store = 0; store <= lane; store++) begin
        expand_data |= stored_word[WORD_BITS*store +: 32] & {32{source[store]}};
        expand_error |= source[store] & parity_error[store];
      end
    end

    wfb_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_data_valid),
      .test_mode (test_mode),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= expand_data;
      error <= expand_error;
    end

    assign lane_data[32*lane +: 32] = data;
    assign lane_error[lane] = error;
  end

  // LANE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      good_read <= 1'b0;
    end else begin
      lane_valid <= read_data_valid;
      good_read <= read_data_valid && !data_bad;
    end
  end

endmodule
