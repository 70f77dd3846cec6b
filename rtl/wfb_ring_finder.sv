// Circular search for the first marked slot at or after a start slot.
module wfb_ring_finder (
  input  logic [255:0] marked,
  input  logic [7:0]   start,
  input  logic [7:0]   stop,            // first slot outside the search when bounded
  input  logic         bounded,
  output logic         found,
  output logic [7:0]   index
);

  logic         wraps;
  logic [255:0] upper;
  logic [255:0] lower;
  logic         upper_found;
  logic [7:0]   upper_index;
  logic         lower_found;
  logic [7:0]   lower_index;

  // SEARCH RANGE
  // Slots from the start to the top come first, then the slots below the start.
  assign wraps = start > stop;

  always_comb begin
    for (int slot = 0; slot < 256; slot++) begin
      upper[slot] = marked[slot] && slot >= start && (!bounded || wraps || slot < stop);
      lower[slot] = marked[slot] && (!bounded || (wraps && slot < stop));
    end
  end

  // The two regions are searched side by side, and the upper one wins.
  wfb_ring_lowest u_upper (
    .marked (upper),
    .found  (upper_found),
    .index  (upper_index)
  );

  wfb_ring_lowest u_lower (
    .marked (lower),
    .found  (lower_found),
    .index  (lower_index)
  );

  assign found = upper_found || lower_found;
  assign index = upper_found ? upper_index : lower_index;

endmodule
