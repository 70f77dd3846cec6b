// Response buffer of mask and tag that stays in step with the slices' return buffers.
module wfb_return_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        write,          // entry written two edges after the grant
  input  logic [31:0] write_mask,
  input  logic [23:0] write_tag,
  input  logic        commit,         // entry becomes visible with the slices' data

  output logic        cons_valid,
  input  logic        cons_ready,
  output logic [31:0] cons_mask,
  output logic [23:0] cons_tag
);

  import wfb_pkg::*;

  localparam int POINTER_BITS = $clog2(RETURN_DEPTH);

  logic [31:0]             mask_q [RETURN_DEPTH];
  logic [23:0]             tag_q [RETURN_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   count_q;
  logic [POINTER_BITS:0]   count_next;
  logic                    pop;

  assign pop = cons_valid && cons_ready;

  // ENTRIES
  // Credits bound the entries in use, so a write never meets an unread entry.
  for (genvar entry = 0; entry < RETURN_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] mask;
    logic [23:0] tag;

    wfb_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_pointer_q == POINTER_BITS'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mask <= write_mask;
      tag <= write_tag;
    end

    assign mask_q[entry] = mask;
    assign tag_q[entry] = tag;
  end

  // POINTERS AND COUNT
  always_comb begin
    count_next = count_q;
    if (commit && !pop) begin
      count_next = count_q + 1'b1;
    end else if (pop && !commit) begin
      count_next = count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      cons_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_next;
      cons_valid <= count_next != '0;
    end
  end

  assign cons_mask = mask_q[read_pointer_q];
  assign cons_tag = tag_q[read_pointer_q];

endmodule
