// Register file of the buffer in the core clock domain.
module wfb_regs (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS PORT
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        acc_done,

  // CONFIGURATION
  output logic        spill_en,
  output logic [8:0]  high_water,
  output logic [15:0] spill_delay,
  output logic [47:8] spill_base,
  output logic        inject_arm,
  output logic [4:0]  inject_lane,
  output logic        bist_start,
  input  logic        inject_used,

  // STATUS
  input  logic [8:0]  free_count,
  input  logic [8:0]  waiting_count,
  input  logic [6:0]  spilled_count,
  input  logic        spill_busy,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic        bist_refused,
  input  logic [31:0] fail_slice,
  input  logic [2:0]  fail_top,

  // EVENTS
  input  logic        ev_write,
  input  logic        ev_read,
  input  logic        ev_launch,
  input  logic        ev_spill,
  input  logic        ev_fill,
  input  logic        ev_parity,
  input  logic [31:0] parity_lanes,
  input  logic        parity_valid,
  input  logic        bad_read,
  input  logic [7:0]  bad_slot,
  input  logic        lsu_error
);

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CTRL          = 8'h01;
  localparam logic [7:0] ADDR_HIGH_WATER    = 8'h02;
  localparam logic [7:0] ADDR_SPILL_DELAY   = 8'h03;
  localparam logic [7:0] ADDR_SPILL_BASE_LO = 8'h04;
  localparam logic [7:0] ADDR_SPILL_BASE_HI = 8'h05;
  localparam logic [7:0] ADDR_BIST_CTRL     = 8'h06;
  localparam logic [7:0] ADDR_BIST_STATUS   = 8'h07;
  localparam logic [7:0] ADDR_FAIL_SLICE    = 8'h08;
  localparam logic [7:0] ADDR_FAIL_TOP      = 8'h09;
  localparam logic [7:0] ADDR_PARITY_LOG    = 8'h0A;
  localparam logic [7:0] ADDR_PARITY_INJECT = 8'h0B;
  localparam logic [7:0] ADDR_STATUS        = 8'h0C;
  localparam logic [7:0] ADDR_ERROR         = 8'h0D;
  localparam logic [7:0] ADDR_COUNT_FIRST   = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h5746_4201;
  localparam int COUNTERS = 6;

  // WRITE DECODE
  logic write_access;
  logic base_open;
  logic base_write;

  assign write_access = acc_valid && acc_write;
  assign base_open = !spill_en && !spill_busy;
  assign base_write = write_access && (acc_addr == ADDR_SPILL_BASE_LO || acc_addr == ADDR_SPILL_BASE_HI);

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_en <= 1'b0;
      high_water <= 9'd192;
      spill_delay <= 16'd256;
      spill_base <= 40'd0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_access && acc_addr == ADDR_BIST_CTRL && acc_wdata[0];
      if (write_access && acc_addr == ADDR_CTRL) begin
        spill_en <= acc_wdata[0];
      end
      if (write_access && acc_addr == ADDR_HIGH_WATER) begin
        high_water <= acc_wdata[8:0];
      end
      if (write_access && acc_addr == ADDR_SPILL_DELAY) begin
        spill_delay <= acc_wdata[15:0];
      end
      if (base_open && write_access && acc_addr == ADDR_SPILL_BASE_LO) begin
        spill_base[31:8] <= acc_wdata[31:8];
      end
      if (base_open && write_access && acc_addr == ADDR_SPILL_BASE_HI) begin
        spill_base[47:32] <= acc_wdata[15:0];
      end
    end
  end

  // PARITY INJECTION
  // A write that arms again in the cycle when the previous injection is used wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
      inject_lane <= 5'd0;
    end else if (write_access && acc_addr == ADDR_PARITY_INJECT) begin
      inject_arm <= acc_wdata[8];
      inject_lane <= acc_wdata[4:0];
    end else if (inject_used) begin
      inject_arm <= 1'b0;
    end
  end

  // PARITY LOG AND ERRORS
  // New errors are set after the write-one-to-clear, so an error that arrives with the clear
  // is kept.
  logic [31:0] parity_log;
  logic        error_bad_read;
  logic        error_base_ignored;
  logic        error_lsu;
  logic [7:0]  error_slot;
  logic [31:0] parity_clear;
  logic [2:0]  error_clear;

  assign parity_clear = write_access && acc_addr == ADDR_PARITY_LOG ? acc_wdata : 32'd0;
  assign error_clear = write_access && acc_addr == ADDR_ERROR ? acc_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_log <= 32'd0;
      error_bad_read <= 1'b0;
      error_base_ignored <= 1'b0;
      error_lsu <= 1'b0;
      error_slot <= 8'd0;
    end else begin
      parity_log <= (parity_log & ~parity_clear) | (parity_valid ? parity_lanes : 32'd0);
      error_bad_read <= (error_bad_read && !error_clear[0]) || bad_read;
      error_base_ignored <= (error_base_ignored && !error_clear[1]) || (base_write && !base_open);
      error_lsu <= (error_lsu && !error_clear[2]) || lsu_error;
      if (bad_read) begin
        error_slot <= bad_slot;
      end
    end
  end

  // EVENT COUNTERS
  // Events are registered first because some come from port handshakes late in the cycle. A
  // write clears the counter and wins over an event in the same cycle.
  logic [COUNTERS-1:0] events;
  logic [31:0]         count [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {ev_parity, ev_fill, ev_spill, ev_launch, ev_read, ev_write};
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n || (write_access && acc_addr == ADDR_COUNT_FIRST + 8'(index))) begin
        count[index] <= 32'd0;
      end else if (events[index]) begin
        count[index] <= count[index] + 32'd1;
      end
    end
  end

  // READ DATA
  // The value is held until the next access, so it stays stable while the acknowledge
  // crosses to the register port clock.
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (acc_addr)
      ADDR_ID:                   read_value = ID_VALUE;
      ADDR_CTRL:                 read_value[0] = spill_en;
      ADDR_HIGH_WATER:           read_value[8:0] = high_water;
      ADDR_SPILL_DELAY:          read_value[15:0] = spill_delay;
      ADDR_SPILL_BASE_LO:        read_value[31:8] = spill_base[31:8];
      ADDR_SPILL_BASE_HI:        read_value[15:0] = spill_base[47:32];
      ADDR_BIST_STATUS:          read_value[3:0] = {bist_refused, bist_pass, bist_done, bist_running};
      ADDR_FAIL_SLICE:           read_value = fail_slice;
      ADDR_FAIL_TOP:             read_value[2:0] = fail_top;
      ADDR_PARITY_LOG:           read_value = parity_log;
      ADDR_PARITY_INJECT:        read_value[8:0] = {inject_arm, 3'd0, inject_lane};
      ADDR_STATUS:               read_value[26:0] = {bist_running, spill_busy, spilled_count, waiting_count, free_count};
      ADDR_ERROR:                read_value[15:0] = {error_slot, 5'd0, error_lsu, error_base_ignored, error_bad_read};
      ADDR_COUNT_FIRST + 8'd0:   read_value = count[0];
      ADDR_COUNT_FIRST + 8'd1:   read_value = count[1];
      ADDR_COUNT_FIRST + 8'd2:   read_value = count[2];
      ADDR_COUNT_FIRST + 8'd3:   read_value = count[3];
      ADDR_COUNT_FIRST + 8'd4:   read_value = count[4];
      ADDR_COUNT_FIRST + 8'd5:   read_value = count[5];
      default:                   read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      acc_rdata <= read_value;
    end
  end

endmodule
