// Bank slice holding eight lanes of every ring record.
module wfb_slice
  import wfb_pkg::*;
#(
  parameter int STAGE_DEPTH = wfb_pkg::STAGE_DEPTH
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // test
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  // north data
  input  logic [255:0]          prod_data,
  output logic [255:0]          cons_data,
  output logic [7:0]            cons_error,
  input  logic                  cons_ready,

  // command bus
  input  logic                  cmd_accept,
  input  logic [7:0]            cmd_accept_mask,
  input  logic [3:0]            cmd_inject,
  input  logic [2:0]            cmd_op,
  input  logic [7:0]            cmd_addr,
  input  logic                  cmd_bist_data,
  input  logic [7:0]            cmd_read_mask,
  input  logic                  cmd_read_bad,

  // status bus
  output logic [7:0]            stat_lane_error,
  output logic                  stat_error_valid,
  output logic [7:0]            stat_bist_fail,

  // spine
  input  logic [SPINE_BITS-1:0] spine_fill,
  output logic [SPINE_BITS-1:0] spine_spill,
  input  logic [SPINE_BITS-1:0] feed_fill_in,
  output logic [SPINE_BITS-1:0] feed_fill_out,
  input  logic [SPINE_BITS-1:0] feed_spill_in,
  output logic [SPINE_BITS-1:0] feed_spill_out
);

  // COMMAND REGISTER
  logic       op_write;
  logic       op_read;
  logic       op_capture;   // any operation that reads all stores
  logic       op_fill;
  logic       op_bist_write;
  logic       op_bist_read;
  logic [7:0] store_address;
  logic       background;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_write <= 1'b0;
      op_read <= 1'b0;
      op_capture <= 1'b0;
      op_fill <= 1'b0;
      op_bist_write <= 1'b0;
      op_bist_read <= 1'b0;
    end else begin
      op_write <= cmd_op == OP_WRITE;
      op_read <= cmd_op == OP_READ;
      op_capture <= cmd_op == OP_READ || cmd_op == OP_SPILL || cmd_op == OP_BIST_READ;
      op_fill <= cmd_op == OP_FILL;
      op_bist_write <= cmd_op == OP_BIST_WRITE;
      op_bist_read <= cmd_op == OP_BIST_READ;
    end
  end

  always_ff @(posedge clk) begin
    store_address <= cmd_addr;
    background <= cmd_bist_data;
  end

  // WRITE PATH
  logic                  push;
  logic [SPINE_BITS-1:0] push_word;
  logic [7:0]            push_store_enable;
  logic [SPINE_BITS-1:0] head_word;
  logic [7:0]            head_store_enable;

  wfb_slice_write u_write (
    .clk               (clk),
    .rst_n             (rst_n),
    .prod_data         (prod_data),
    .cmd_accept        (cmd_accept),
    .cmd_accept_mask   (cmd_accept_mask),
    .cmd_inject        (cmd_inject),
    .push              (push),
    .push_word         (push_word),
    .push_store_enable (push_store_enable)
  );

  wfb_slice_fifo #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_fifo (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .push              (push),
    .push_word         (push_word),
    .push_store_enable (push_store_enable),
    .pop               (op_write),
    .head_word         (head_word),
    .head_store_enable (head_store_enable)
  );

  // LANE STORES
  logic [SPINE_BITS-1:0] store_data;

  for (genvar store = 0; store < SLICE_LANES; store++) begin : g_store
    logic                 write;
    logic [WORD_BITS-1:0] write_data;

    assign write = (op_write && head_store_enable[store]) || op_fill || op_bist_write;
    // AND-OR on the one-hot operation flags, so each flag drives its own select tree
    assign write_data = (head_word[WORD_BITS*store +: WORD_BITS] & {WORD_BITS{op_write}})
                      | (spine_fill[WORD_BITS*store +: WORD_BITS] & {WORD_BITS{op_fill}})
                      | {WORD_BITS{background && op_bist_write}};

    wfb_lane_ram u_ram (
      .clk        (clk),
      .enable     (write || op_capture),
      .write      (write),
      .address    (store_address),
      .write_data (write_data),
      .read_data  (store_data[WORD_BITS*store +: WORD_BITS])
    );
  end

  // READ PATH
  logic         lane_valid;
  logic [255:0] lane_data;
  logic [7:0]   lane_error;

  wfb_slice_read u_read (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .op_read       (op_read),
    .op_capture    (op_capture),
    .cmd_read_mask (cmd_read_mask),
    .cmd_read_bad  (cmd_read_bad),
    .store_data    (store_data),
    .stored_word   (spine_spill),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_error    (lane_error),
    .good_read     (stat_error_valid)
  );

  assign stat_lane_error = lane_error;

  wfb_slice_return u_return (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (lane_valid),
    .push_data  (lane_data),
    .push_error (lane_error),
    .cons_ready (cons_ready),
    .cons_data  (cons_data),
    .cons_error (cons_error)
  );

  // BIST COLLAR
  wfb_slice_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_bist_read (op_bist_read),
    .background   (background),
    .clear        (cmd_op == OP_BIST_CLEAR),
    .stored_word  (spine_spill),
    .fail         (stat_bist_fail)
  );

  // SPINE FEEDTHROUGH
  assign feed_fill_out = feed_fill_in;
  assign feed_spill_out = feed_spill_in;

  // Chains are stitched after synthesis, so scan_in and scan_en have no reader here.
  assign scan_out = '0;

endmodule
