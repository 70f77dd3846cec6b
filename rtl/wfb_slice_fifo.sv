// Write staging FIFO of compacted words waiting for their ring write.
module wfb_slice_fifo
  import wfb_pkg::*;
#(
  parameter int STAGE_DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  push,
  input  logic [SPINE_BITS-1:0] push_word,
  input  logic [7:0]            push_store_enable,
  input  logic                  pop,
  output logic [SPINE_BITS-1:0] head_word,
  output logic [7:0]            head_store_enable
);

  localparam int ENTRY_BITS = SPINE_BITS + SLICE_LANES;

  // POINTERS
  // One-hot pointers select entries directly. Occupancy is tracked by the top, which keeps
  // every slice FIFO in step and never pushes a full one or pops an empty one.
  logic [STAGE_DEPTH-1:0] write_slot;
  logic [STAGE_DEPTH-1:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= STAGE_DEPTH'(1);
      read_slot <= STAGE_DEPTH'(1);
    end else begin
      if (push) begin
        write_slot <= {write_slot[STAGE_DEPTH-2:0], write_slot[STAGE_DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[STAGE_DEPTH-2:0], read_slot[STAGE_DEPTH-1]};
      end
    end
  end

  // ENTRIES
  logic [ENTRY_BITS-1:0] entry [STAGE_DEPTH];

  for (genvar slot = 0; slot < STAGE_DEPTH; slot++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    wfb_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_slot[slot]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {push_store_enable, push_word};
    end

    assign entry[slot] = value;
  end

  // HEAD
  logic [ENTRY_BITS-1:0] head;

  always_comb begin
    head = '0;
    for (int slot = 0; slot < STAGE_DEPTH; slot++) begin
      head |= entry[slot] & {ENTRY_BITS{read_slot[slot]}};
    end
  end

  assign head_word = head[SPINE_BITS-1:0];
  assign head_store_enable = head[ENTRY_BITS-1:SPINE_BITS];

endmodule
