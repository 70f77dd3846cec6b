// Half of the spill staging buffer, a 64-word by 256-bit macro with its BIST mux and compare.
module wfb_stage_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,
  input  logic         bist_active,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_fail
);

  // BIST MUX
  // The macro has 64 words, so BIST operations above address 63 leave it alone.
  logic         bist_in_range;
  logic         bist_write;
  logic         bist_read;
  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_data;

  assign bist_in_range = bist_addr[7:6] == 2'd0;
  assign bist_write = bist_op == 2'd1 && bist_in_range;
  assign bist_read = bist_op == 2'd2 && bist_in_range;

  assign macro_enable = bist_active ? bist_write || bist_read : enable;
  assign macro_write = bist_active ? bist_write : write;
  assign macro_address = bist_active ? bist_addr[5:0] : address;
  assign macro_data = bist_active ? {256{bist_data}} : write_data;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

  // COMPARE
  logic check;
  logic expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    expected <= bist_data;
  end

  // STICKY FAIL FLAG
  // The controller holds bist_op at zero outside BIST, so the clear needs no further qualifier.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_op == 2'd3) begin
      bist_fail <= 1'b0;
    end else if (check && read_data != {256{expected}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
