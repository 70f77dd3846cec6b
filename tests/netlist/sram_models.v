// Lane store and descriptor macro models for the netlist simulations.

// The kit's models of these macros OR a write into the old word and use a
// specify path that Icarus rejects, so these are used instead. As there, a
// read returns the old word, an unknown write enable or address corrupts
// every word, and the output is unknown while the macro is disabled.
module fakeram7_256x34 (
  output reg [33:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [33:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [33:0] mem [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= 'x;
        end
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= 'x;
        end
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
