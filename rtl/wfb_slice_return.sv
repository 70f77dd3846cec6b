// Slice return buffer holding read responses until the consumer takes them.
module wfb_slice_return
  import wfb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic [7:0]   push_error,
  input  logic         cons_ready,
  output logic [255:0] cons_data,
  output logic [7:0]   cons_error
);

  // The head register drives the north edge, and the other entries queue behind it. The top
  // issues reads against RETURN_DEPTH credits, so the queue never overflows.
  localparam int ENTRY_BITS = 256 + SLICE_LANES;
  localparam int QUEUE_DEPTH = RETURN_DEPTH - 1;

  logic [ENTRY_BITS-1:0] push_entry;

  assign push_entry = {push_error, push_data};

  // CONTROL
  logic                   head_valid;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] write_slot;
  logic [QUEUE_DEPTH-1:0] read_slot;
  logic                   queue_busy;
  logic                   head_free;
  logic                   head_load;
  logic                   queue_push;
  logic                   queue_pop;

  assign queue_busy = |queue_valid;
  assign head_free = !head_valid || cons_ready;
  assign head_load = head_free && (queue_busy || push);
  assign queue_push = push && !(head_free && !queue_busy);
  assign queue_pop = head_free && queue_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      queue_valid <= '0;
      write_slot <= QUEUE_DEPTH'(1);
      read_slot <= QUEUE_DEPTH'(1);
    end else begin
      if (head_free) begin
        head_valid <= queue_busy || push;
      end
      queue_valid <= (queue_valid & ~({QUEUE_DEPTH{queue_pop}} & read_slot)) | ({QUEUE_DEPTH{queue_push}} & write_slot);
      if (queue_push) begin
        write_slot <= {write_slot[QUEUE_DEPTH-2:0], write_slot[QUEUE_DEPTH-1]};
      end
      if (queue_pop) begin
        read_slot <= {read_slot[QUEUE_DEPTH-2:0], read_slot[QUEUE_DEPTH-1]};
      end
    end
  end

  // QUEUE
  logic [ENTRY_BITS-1:0] entry [QUEUE_DEPTH];

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    // The gate opens on every push to the write slot, also when the push goes
    // straight to the head, so that cons_ready stays off the gate's enable. The
    // entry is then written but not marked valid.
    wfb_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_slot[slot]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign entry[slot] = value;
  end

  logic [ENTRY_BITS-1:0] queue_head;

  always_comb begin
    queue_head = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      queue_head |= entry[slot] & {ENTRY_BITS{read_slot[slot]}};
    end
  end

  // HEAD
  // The head takes cons_ready late in the cycle, after the top's crossing, so
  // it is loaded through a data enable on the free clock and not through a
  // clock gate, whose clock arrives ahead of the registers.
  logic [ENTRY_BITS-1:0] head;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= queue_busy ? queue_head : push_entry;
    end
  end

  assign cons_data = head[255:0];
  assign cons_error = head[ENTRY_BITS-1:256];

endmodule
