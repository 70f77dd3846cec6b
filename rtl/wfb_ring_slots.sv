// Slot states of the ring with the allocation, fill and launch pointers.
module wfb_ring_slots (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       transfer,          // producer takes allocate_slot at this edge
  input  logic       producer_ready,    // a transfer may happen at this edge
  input  logic       fill_pending,      // the fill may take fill_slot at this edge
  input  logic       fill_grant,
  input  logic       unlaunched,        // some record is pending or waiting

  input  logic [7:0] ring_slot,
  input  logic       ring_free,
  input  logic       ring_wait,
  input  logic       ring_queue,
  input  logic       launch_leaves,     // the record at launch_slot stops being pending or waiting

  input  logic [7:0] read_slot,
  output logic       read_queued,

  output logic [7:0] allocate_slot,
  output logic       allocate_found_next,
  output logic [7:0] fill_slot,
  output logic       fill_found,
  output logic [7:0] launch_slot
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;
  localparam logic [1:0] QUEUED  = 2'd3;

  logic [1:0]   state_q [256];
  logic [255:0] free;
  logic [255:0] unannounced;
  logic [255:0] queued;
  logic [255:0] ring_hit;
  logic [255:0] allocate_hit;
  logic [255:0] fill_hit;
  logic [255:0] launch_hit;
  logic [255:0] fill_mark;
  logic [255:0] producer_mark;
  logic [255:0] allocate_mark;
  logic [255:0] next_marked;
  logic [255:0] fill_marked;
  logic [255:0] launch_marked;
  logic [1:0]   ring_state;
  logic         ring_change;
  logic         allocate_valid_q;
  logic         allocate_taken;
  logic         allocate_kept;
  logic [7:0]   next_start;
  logic         next_found;
  logic [7:0]   next_index;
  logic         lowest_found;
  logic [7:0]   lowest_index;
  logic         after_found;
  logic [7:0]   after_index;
  logic [7:0]   allocate_pointer_q;   // slot after the latest allocation

  // SLOT VIEWS
  always_comb begin
    for (int slot = 0; slot < 256; slot++) begin
      free[slot] = state_q[slot] == FREE;
      unannounced[slot] = state_q[slot] == PENDING || state_q[slot] == WAITING;
      queued[slot] = state_q[slot] == QUEUED;
      ring_hit[slot] = ring_slot == 8'(slot);
      allocate_hit[slot] = allocate_slot == 8'(slot);
      fill_hit[slot] = fill_slot == 8'(slot);
      launch_hit[slot] = launch_slot == 8'(slot);
    end
  end

  assign read_queued = queued[read_slot];

  // STATE UPDATE
  assign ring_change = ring_free || ring_wait || ring_queue;
  assign ring_state = ring_queue ? QUEUED : ring_wait ? WAITING : FREE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 256; slot++) begin
        state_q[slot] <= FREE;
      end
    end else begin
      for (int slot = 0; slot < 256; slot++) begin
        if (ring_change && ring_hit[slot]) begin
          state_q[slot] <= ring_state;
        end else if (transfer && allocate_hit[slot]) begin
          state_q[slot] <= PENDING;
        end
      end
    end
  end

  // SEARCH VECTORS
  // Searches see the states before this edge, so the slots that this edge may
  // take (the allocation and the fill candidates) are removed from them.
  assign fill_mark = fill_pending ? fill_hit : '0;
  assign allocate_mark = allocate_valid_q ? allocate_hit : '0;
  assign producer_mark = producer_ready ? allocate_hit : '0;
  assign next_marked = free & ~fill_mark & ~allocate_mark;
  assign fill_marked = free & ~fill_mark & ~producer_mark;
  assign launch_marked = unannounced & ~launch_hit;

  // ALLOCATION SEARCH
  // The candidate is kept until a producer or a fill takes it, and the search
  // runs from it for the next one. It stops short of the launch pointer while
  // records are unannounced.
  assign next_start = allocate_valid_q ? allocate_slot : allocate_pointer_q;

  wfb_ring_finder u_next (
    .marked  (next_marked),
    .start   (next_start),
    .stop    (launch_slot),
    .bounded (unlaunched),
    .found   (next_found),
    .index   (next_index)
  );

  assign allocate_taken = transfer || (fill_grant && fill_slot == allocate_slot);
  assign allocate_kept = allocate_valid_q && !allocate_taken;
  assign allocate_found_next = allocate_kept || next_found;

  // FILL SEARCH
  // A fill may take any free slot, in or out of the allocation range.
  wfb_ring_lowest u_fill (
    .marked (fill_marked),
    .found  (lowest_found),
    .index  (lowest_index)
  );

  // LAUNCH SEARCH
  wfb_ring_finder u_launch (
    .marked  (launch_marked),
    .start   (launch_slot),
    .stop    (8'd0),
    .bounded (1'b0),
    .found   (after_found),
    .index   (after_index)
  );

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_slot <= '0;
      allocate_valid_q <= 1'b0;
      allocate_pointer_q <= '0;
      fill_slot <= '0;
      fill_found <= 1'b0;
      launch_slot <= '0;
    end else begin
      allocate_valid_q <= allocate_found_next;
      if (!allocate_kept) begin
        allocate_slot <= next_index;
      end
      if (transfer) begin
        allocate_pointer_q <= allocate_slot + 1'b1;
      end
      fill_slot <= lowest_index;
      fill_found <= lowest_found;
      if (launch_leaves) begin
        launch_slot <= after_found ? after_index : transfer ? allocate_slot : allocate_pointer_q;
      end else if (!unlaunched && transfer) begin
        launch_slot <= allocate_slot;
      end
    end
  end

endmodule
