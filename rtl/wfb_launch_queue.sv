// Four-word launch queue to the dispatcher, with its head in the output register.
module wfb_launch_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        reserve,        // an entry is claimed at the ring grant
  input  logic        write,          // its word arrives one cycle later
  input  logic [63:0] word,
  output logic        room,
  output logic        empty,

  output logic        launch_valid,
  input  logic        launch_ready,
  output logic [63:0] launch_data,
  output logic        taken
);

  import wfb_pkg::*;

  localparam int BUFFER_DEPTH = LAUNCH_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);
  localparam int COUNT_BITS = $clog2(LAUNCH_DEPTH + 1);

  logic [63:0]             buffer_q [BUFFER_DEPTH];
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [POINTER_BITS:0]   buffered_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic                    pop;
  logic                    output_free;
  logic                    buffer_empty;
  logic                    load_word;
  logic                    load_buffer;
  logic                    push;

  assign pop = launch_valid && launch_ready;
  assign output_free = !launch_valid || pop;
  assign buffer_empty = buffered_q == '0;

  // ROUTING
  // A word goes straight to the output register only when nothing older is buffered.
  assign load_word = write && output_free && buffer_empty;
  assign load_buffer = output_free && !buffer_empty;
  assign push = write && !load_word;

  // BUFFER
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] value;

    wfb_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && tail_q == POINTER_BITS'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= word;
    end

    assign buffer_q[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      buffered_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q == POINTER_BITS'(BUFFER_DEPTH - 1) ? '0 : tail_q + 1'b1;
      end
      if (load_buffer) begin
        head_q <= head_q == POINTER_BITS'(BUFFER_DEPTH - 1) ? '0 : head_q + 1'b1;
      end
      if (push && !load_buffer) begin
        buffered_q <= buffered_q + 1'b1;
      end else if (load_buffer && !push) begin
        buffered_q <= buffered_q - 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
    end else if (load_word || load_buffer) begin
      launch_valid <= 1'b1;
    end else if (pop) begin
      launch_valid <= 1'b0;
    end
  end

  logic output_clk;

  wfb_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_word || load_buffer),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    launch_data <= load_buffer ? buffer_q[head_q] : word;
  end

  // OCCUPANCY
  // Reserved entries count from the grant, so room never overstates the free words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      if (reserve && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !reserve) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  assign taken = pop;
  assign room = count_q != COUNT_BITS'(LAUNCH_DEPTH);
  assign empty = count_q == '0;

endmodule
