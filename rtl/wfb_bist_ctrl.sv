// March C- sequencer for every macro of the buffer.
module wfb_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        idle,
  output logic        running,
  output logic        done,
  output logic        pass,
  output logic        refused,
  input  logic [31:0] fail_slice,
  input  logic [2:0]  fail_top,
  output logic        bist_active,
  output logic [1:0]  bist_op,
  output logic [7:0]  bist_addr,
  output logic        bist_data
);

  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // The slices set their flags four edges after an operation leaves here, and the fail inputs
  // may be registered once more on the way, so eight cycles pass before the result is taken.
  localparam int DRAIN_CYCLES = 8;

  // SEQUENCE STATE
  // Elements 0 to 5 are w0, (r0 w1), (r1 w0), (r0 w1) down, (r1 w0) down and r0. The
  // second flag selects the write of a two-operation element.
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       clearing;
  logic       marching;
  logic [3:0] drain;

  logic       single;
  logic       downward;
  logic       step_write;
  logic       last_step;
  logic       last_address;
  logic [1:0] step_op;
  logic       step_data;
  logic       accept;

  assign single = element == 3'd0 || element == 3'd5;
  assign downward = element == 3'd3 || element == 3'd4;
  assign step_write = element == 3'd0 || (!single && second);
  assign last_step = single || second;
  assign last_address = downward ? address == 8'd0 : address == 8'd255;
  assign step_op = step_write ? OP_WRITE : OP_READ;
  assign step_data = step_write ? element == 3'd1 || element == 3'd3 : element == 3'd2 || element == 3'd4;
  assign accept = start && !running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      clearing <= 1'b0;
      marching <= 1'b0;
      drain <= 4'd0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (accept && idle) begin
      running <= 1'b1;
      clearing <= 1'b1;
    end else if (clearing) begin
      clearing <= 1'b0;
      marching <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (marching) begin
      second <= !last_step;
      if (last_step && last_address) begin
        address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
        element <= element + 3'd1;
        if (element == 3'd5) begin
          marching <= 1'b0;
          drain <= 4'(DRAIN_CYCLES);
        end
      end else if (last_step) begin
        address <= downward ? address - 8'd1 : address + 8'd1;
      end
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
      if (drain == 4'd1) begin
        running <= 1'b0;
      end
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_op <= OP_NONE;
    end else if (clearing) begin
      bist_op <= OP_CLEAR;
    end else if (marching) begin
      bist_op <= step_op;
    end else begin
      bist_op <= OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_data <= step_data;
  end

  assign bist_active = running;

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      pass <= 1'b0;
      refused <= 1'b0;
    end else if (accept && idle) begin
      done <= 1'b0;
      pass <= 1'b0;
      refused <= 1'b0;
    end else if (accept) begin
      refused <= 1'b1;
    end else if (drain == 4'd1) begin
      done <= 1'b1;
      pass <= fail_slice == 32'd0 && fail_top == 3'd0;
    end
  end

endmodule
