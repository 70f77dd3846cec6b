// Shared sizes and command codes of the wave forwarding buffer.
package wfb_pkg;

  // SIZES
  localparam int SLOTS = 256;
  localparam int LANES = 32;
  localparam int SLICES = 4;
  localparam int SLICE_LANES = 8;
  localparam int WORD_BITS = 34;                      // lane data and two parity bits
  localparam int SPINE_BITS = SLICE_LANES * WORD_BITS;
  localparam int RETURN_DEPTH = 8;
  localparam int LAUNCH_DEPTH = 4;
  localparam int FILL_RESERVE = 4;
  localparam int IMAGES = 64;
  localparam int STAGE_DEPTH = 8;                     // staging FIFO records, 2 to 8

  // SLICE RING OPERATIONS
  typedef enum logic [2:0] {
    OP_NOP        = 3'd0,
    OP_WRITE      = 3'd1,
    OP_READ       = 3'd2,
    OP_SPILL      = 3'd3,
    OP_FILL       = 3'd4,
    OP_BIST_WRITE = 3'd5,
    OP_BIST_READ  = 3'd6,
    OP_BIST_CLEAR = 3'd7
  } slice_op_t;

  // ACTIVE LANE COUNT
  // Returns a one-hot count of the set bits of a slice mask (bit k set for exactly k ones).
  // Pairs, then quads, then the whole byte are merged as one-hot counts, which keeps the rank
  // logic of compaction and expansion to a few AND-OR levels with no carry chain.
  function automatic logic [8:0] count_onehot(input logic [7:0] bits);
    logic [2:0] pair [4];
    logic [4:0] quad [2];
    logic [8:0] total;

    for (int k = 0; k < 4; k++) begin
      pair[k] = {bits[2*k] & bits[2*k+1], bits[2*k] ^ bits[2*k+1], !(bits[2*k] | bits[2*k+1])};
    end

    for (int k = 0; k < 2; k++) begin
      quad[k] = '0;
      for (int low = 0; low < 3; low++) begin
        for (int high = 0; high < 3; high++) begin
          quad[k][low+high] |= pair[2*k][low] & pair[2*k+1][high];
        end
      end
    end

    total = '0;
    for (int low = 0; low < 5; low++) begin
      for (int high = 0; high < 5; high++) begin
        total[low+high] |= quad[0][low] & quad[1][high];
      end
    end

    return total;
  endfunction

endpackage
