`timescale 1ns/1ps

module xprop_tb;

  logic          clk = 1'b0;
  logic          reg_clk = 1'b0;
  logic          rst_n;
  logic          reg_rst_n;

  logic          prod_valid;
  logic          prod_ready;
  logic [1023:0] prod_data;
  logic [31:0]   prod_mask;
  logic [23:0]   prod_tag;
  logic          cons_req_valid;
  logic          cons_req_ready;
  logic [7:0]    cons_req_slot;
  logic          cons_valid;
  logic          cons_ready;
  logic [1023:0] cons_data;
  logic [31:0]   cons_mask;
  logic [23:0]   cons_tag;
  logic [31:0]   cons_error;
  logic          launch_valid;
  logic          launch_ready;
  logic [63:0]   launch_data;
  logic          lsu_spill_valid;
  logic          lsu_spill_ready;
  logic [47:0]   lsu_spill_addr;
  logic [511:0]  lsu_spill_data;
  logic          lsu_spill_ack;
  logic          lsu_fill_req_valid;
  logic          lsu_fill_req_ready;
  logic [47:0]   lsu_fill_req_addr;
  logic          lsu_fill_valid;
  logic          lsu_fill_ready;
  logic [511:0]  lsu_fill_data;
  logic          reg_req;
  logic          reg_ack;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic [31:0]   reg_rdata;
  logic [40:0]   scan_out;

  // CLOCKS
  // 1.0 GHz core and 200 MHz register port, offset since they are asynchronous.
  always #0.5 clk = !clk;

  initial begin
    #0.37;
    forever #2.5 reg_clk = !reg_clk;
  end

  wfb_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .prod_valid         (prod_valid),
    .prod_ready         (prod_ready),
    .prod_data          (prod_data),
    .prod_mask          (prod_mask),
    .prod_tag           (prod_tag),
    .cons_req_valid     (cons_req_valid),
    .cons_req_ready     (cons_req_ready),
    .cons_req_slot      (cons_req_slot),
    .cons_valid         (cons_valid),
    .cons_ready         (cons_ready),
    .cons_data          (cons_data),
    .cons_mask          (cons_mask),
    .cons_tag           (cons_tag),
    .cons_error         (cons_error),
    .launch_valid       (launch_valid),
    .launch_ready       (launch_ready),
    .launch_data        (launch_data),
    .lsu_spill_valid    (lsu_spill_valid),
    .lsu_spill_ready    (lsu_spill_ready),
    .lsu_spill_addr     (lsu_spill_addr),
    .lsu_spill_data     (lsu_spill_data),
    .lsu_spill_ack      (lsu_spill_ack),
    .lsu_fill_req_valid (lsu_fill_req_valid),
    .lsu_fill_req_ready (lsu_fill_req_ready),
    .lsu_fill_req_addr  (lsu_fill_req_addr),
    .lsu_fill_valid     (lsu_fill_valid),
    .lsu_fill_ready     (lsu_fill_ready),
    .lsu_fill_data      (lsu_fill_data),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('x),
    .scan_out           (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 8;

  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  assign control = {reg_ack, lsu_fill_ready, lsu_fill_req_valid, lsu_spill_valid, launch_valid,
                    cons_valid, cons_req_ready, prod_ready};

  initial begin
    control_name[0] = "prod_ready";
    control_name[1] = "cons_req_ready";
    control_name[2] = "cons_valid";
    control_name[3] = "launch_valid";
    control_name[4] = "lsu_spill_valid";
    control_name[5] = "lsu_fill_req_valid";
    control_name[6] = "lsu_fill_ready";
    control_name[7] = "reg_ack";
  end

  // CHECKS
  int  failures = 0;
  int  checked_cycles = 0;
  bit  in_reset = 1'b0;
  bit  in_core_reset = 1'b0;
  bit  after_reset = 1'b0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 12) begin
      $display("%0.2f ns: %s", $realtime, text);
    end
  endtask

  function automatic bit known(input logic [1023:0] value);
    return ^value !== 1'bx;
  endfunction

  // Stored words of a spill image that lie above a slice's active lane count
  // carry no meaning, so only the words below it must be known.
  logic [511:0] spill_beat [64][2];

  function automatic int active_lanes(input logic [31:0] mask, input int slice);
    int count = 0;
    for (int lane = 0; lane < 8; lane++) begin
      count += mask[8 * slice + lane];
    end
    return count;
  endfunction

  task automatic check_image(input int image, input logic [511:0] meta);
    logic [31:0] mask;
    int          active;
    mask = meta[95:64];
    if (!known(meta[511:64])) begin
      fail($sformatf("spill image %0d: mask, tag or padding unknown", image));
      return;
    end
    for (int slice = 0; slice < 4; slice++) begin
      active = active_lanes(mask, slice);
      for (int word = 0; word < active; word++) begin
        if (!known(spill_beat[image][slice / 2][256 * (slice % 2) + 32 * word +: 32])
            || !known(meta[16 * slice + 2 * word +: 2])) begin
          fail($sformatf("spill image %0d: slice %0d word %0d unknown", image, slice, word));
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (in_core_reset) begin
      if (control[6:0] !== 7'd0) begin
        fail($sformatf("valid or ready output not low in core reset: %b", control[6:0]));
      end
    end
    if (in_reset) begin
      if (reg_ack !== 1'b0) begin
        fail("reg_ack not low in reset");
      end
    end
    if (after_reset) begin
      checked_cycles++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          fail($sformatf("%s is %b", control_name[index], control[index]));
        end
      end
      if (!known(reg_rdata)) begin
        fail($sformatf("reg_rdata is %h", reg_rdata));
      end
      if (launch_valid === 1'b1 && !known(launch_data)) begin
        fail($sformatf("launch_data is %h while launch_valid", launch_data));
      end
      if (cons_valid === 1'b1) begin
        if (!known(cons_data) || !known({cons_mask, cons_tag, cons_error})) begin
          fail("consumer response has unknown bits while cons_valid");
        end
      end
      if (lsu_fill_req_valid === 1'b1 && !known(lsu_fill_req_addr)) begin
        fail("lsu_fill_req_addr unknown while lsu_fill_req_valid");
      end
      if (lsu_spill_valid === 1'b1 && !known(lsu_spill_addr)) begin
        fail("lsu_spill_addr unknown while lsu_spill_valid");
      end
    end
  end

  // AGENTS
  // Inputs change at the falling edge. A transfer at the next rising edge is
  // decided there, from the valid and ready that both sides then hold.
  int           records_to_write = 0;
  bit           dispatcher_stalled = 1'b1;
  bit           reads_enabled = 1'b0;
  int           written = 0;
  int           launched = 0;
  int           requested = 0;
  int           responded = 0;
  int           spill_beats = 0;
  int           fill_requests = 0;
  int           fill_beats = 0;
  byte unsigned slots [$];
  logic [511:0] memory [256];       // one beat at each 64 bytes of the spill area
  longint       ack_due [$];
  int           fill_beat_address [$];
  longint       now = 0;

  bit prod_fire = 1'b0;
  bit launch_fire = 1'b0;
  bit request_fire = 1'b0;
  bit response_fire = 1'b0;
  bit spill_fire = 1'b0;
  bit fill_request_fire = 1'b0;
  bit fill_fire = 1'b0;

  function automatic logic [1023:0] random_record();
    logic [1023:0] data;
    for (int part = 0; part < 32; part++) begin
      data[32 * part +: 32] = $urandom;
    end
    return data;
  endfunction

  // Masks: every lane, alternate lanes, one lane per slice, none, and random.
  function automatic logic [31:0] record_mask(input int index);
    case (index % 5)
      0: return 32'hFFFF_FFFF;
      1: return 32'h5555_5555;
      2: return 32'h0101_0101;
      3: return 32'h0000_0000;
      default: return $urandom;
    endcase
  endfunction

  initial begin
    prod_valid = 1'b0;
    prod_data = 'x;
    prod_mask = 'x;
    prod_tag = 'x;
    cons_req_valid = 1'b0;
    cons_req_slot = 'x;
    cons_ready = 1'b1;
    launch_ready = 1'b0;
    lsu_spill_ready = 1'b1;
    lsu_spill_ack = 1'b0;
    lsu_fill_req_ready = 1'b1;
    lsu_fill_valid = 1'b0;
    lsu_fill_data = 'x;
  end

  always @(negedge clk) begin
    now++;

    // TRANSFERS AT THE EDGE JUST PASSED
    if (prod_fire) begin
      written++;
      prod_valid = 1'b0;
    end
    if (launch_fire) begin
      launched++;
      slots.push_back(launch_data[55:48]);
    end
    if (request_fire) begin
      requested++;
      cons_req_valid = 1'b0;
    end
    if (response_fire) begin
      responded++;
    end
    if (fill_request_fire) begin
      fill_requests++;
    end
    if (fill_fire) begin
      fill_beats++;
      lsu_fill_valid = 1'b0;
    end

    // PRODUCER
    if (!prod_valid && records_to_write > 0 && !in_reset && after_reset) begin
      records_to_write--;
      prod_valid = 1'b1;
      prod_data = random_record();
      prod_mask = record_mask(written);
      prod_tag = $urandom;
    end
    if (!prod_valid) begin
      prod_data = 'x;
      prod_mask = 'x;
      prod_tag = 'x;
    end

    // DISPATCHER AND CONSUMER
    launch_ready = !dispatcher_stalled;
    if (!cons_req_valid && reads_enabled && slots.size() > 0) begin
      cons_req_valid = 1'b1;
      cons_req_slot = slots.pop_front();
    end
    if (!cons_req_valid) begin
      cons_req_slot = 'x;
    end
    cons_ready = $urandom_range(3) != 0;

    // LOAD-STORE UNIT
    lsu_spill_ack = 1'b0;
    if (ack_due.size() > 0 && ack_due[0] <= now) begin
      void'(ack_due.pop_front());
      lsu_spill_ack = 1'b1;
    end
    if (!lsu_fill_valid && fill_beat_address.size() > 0) begin
      lsu_fill_valid = 1'b1;
      lsu_fill_data = memory[fill_beat_address[0]];
      void'(fill_beat_address.pop_front());
    end
    if (!lsu_fill_valid) begin
      lsu_fill_data = 'x;
    end

    // TRANSFERS AT THE NEXT EDGE
    prod_fire = prod_valid && prod_ready === 1'b1;
    launch_fire = launch_valid === 1'b1 && launch_ready;
    request_fire = cons_req_valid && cons_req_ready === 1'b1;
    response_fire = cons_valid === 1'b1 && cons_ready;
    spill_fire = lsu_spill_valid === 1'b1 && lsu_spill_ready;
    fill_request_fire = lsu_fill_req_valid === 1'b1 && lsu_fill_req_ready;
    fill_fire = lsu_fill_valid && lsu_fill_ready === 1'b1;

    if (spill_fire) begin
      spill_beats++;
      memory[lsu_spill_addr[13:6]] = lsu_spill_data;
      ack_due.push_back(now + 3);
      case (lsu_spill_addr[7:0])
        8'd0: spill_beat[lsu_spill_addr[13:8]][0] = lsu_spill_data;
        8'd64: spill_beat[lsu_spill_addr[13:8]][1] = lsu_spill_data;
        8'd128: check_image(lsu_spill_addr[13:8], lsu_spill_data);
        default: fail($sformatf("spill beat at %h", lsu_spill_addr));
      endcase
    end
    if (fill_request_fire) begin
      for (int beat = 0; beat < 3; beat++) begin
        fill_beat_address.push_back(lsu_fill_req_addr[13:6] + beat);
      end
    end
  end

  // REGISTER MASTER
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    @(negedge reg_clk);
    reg_req = 1'b1;
    do @(negedge reg_clk); while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack !== 1'b0);
    reg_write = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  // SEQUENCE
  string        resets;
  logic [31:0]  read_data;
  int           register_accesses = 0;

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    reg_req = 1'b0;
    reg_write = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    if (!$value$plusargs("resets=%s", resets)) begin
      resets = "both";
    end

    // RESETS AT THEIR MINIMUM LENGTHS
    // Both start unknown, as at power-up, and both resets clear them: a core
    // reset leaves the register port's reg_clk side running, so only
    // reg_rst_n clears that side. With resets=core a core reset alone follows
    // later (CORE RESET ALONE).
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    #3.3;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    @(negedge clk);
    in_reset = 1'b1;
    in_core_reset = 1'b1;
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        in_core_reset = 1'b0;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #1.1;
        reg_rst_n = 1'b1;
      end
    join
    in_reset = 1'b0;
    after_reset = 1'b1;

    // IDLE
    wait_cycles(200);

    // CORE RESET ALONE
    // rst_n low for its minimum of 16 cycles with reg_rst_n high. Every valid
    // and ready output must be low in it and reg_ack known in every cycle,
    // and a read of ID that the master raises in the reset is answered after
    // it ends.
    if (resets == "core") begin
      register_access(1'b0, 8'h00, 'x, read_data);
      // Asserted between edges, as at power-up, and judged from the next
      // falling edge on.
      @(negedge clk);
      #0.3;
      rst_n = 1'b0;
      @(negedge clk);
      in_core_reset = 1'b1;
      fork
        begin
          wait_cycles(2);
          register_access(1'b0, 8'h00, 'x, read_data);
        end
        begin
          repeat (16) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
          in_core_reset = 1'b0;
        end
      join
      if (read_data !== 32'h5746_4201) begin
        fail($sformatf("ID read across the core reset reads %h", read_data));
      end
      register_accesses += 2;
      wait_cycles(200);
    end

    // REGISTERS
    register_access(1'b0, 8'h00, 'x, read_data);
    if (read_data !== 32'h5746_4201) begin
      fail($sformatf("ID reads %h", read_data));
    end
    register_access(1'b1, 8'h02, 32'd2, read_data);
    register_access(1'b1, 8'h03, 32'd4, read_data);
    register_access(1'b1, 8'h04, 32'h0001_0000, read_data);
    register_access(1'b1, 8'h01, 32'd1, read_data);
    register_accesses += 5;

    // RECORDS WITH THE DISPATCHER STALLED
    // Four fill the launch queue and the rest wait, so the oldest waiting
    // ones spill.
    records_to_write = 12;
    fork
      begin
        wait (written == 12 && ack_due.size() == 0 && spill_beats >= 3);
      end
      begin
        wait_cycles(2000);
      end
    join_any
    disable fork;
    wait_cycles(20);

    // DISPATCHER AND CONSUMERS RESUME
    dispatcher_stalled = 1'b0;
    reads_enabled = 1'b1;
    fork
      begin
        wait (responded == 12);
      end
      begin
        wait_cycles(3000);
      end
    join_any
    disable fork;

    // IDLE AGAIN
    wait_cycles(200);
    register_access(1'b0, 8'h0C, 'x, read_data);
    register_access(1'b0, 8'h13, 'x, read_data);
    register_accesses += 2;
    wait_cycles(20);

    // RESULT
    if (written != 12 || launched != 12 || responded != 12) begin
      fail($sformatf("transfers incomplete: %0d written, %0d launched, %0d read", written, launched, responded));
    end
    if (spill_beats < 3 || fill_beats < 3) begin
      fail($sformatf("no spill and fill: %0d spill beats, %0d fill beats", spill_beats, fill_beats));
    end
    if (failures > 0) begin
      $display("XPROP FAIL: %0d unknown or missed values, resets=%s", failures, resets);
      $fatal(1, "four-state run failed");
    end
    $display("XPROP PASS: resets=%s, %0d control outputs known in %0d cycles after reset, %0d records written, launched and read, %0d spilled, %0d register accesses",
             resets, CONTROLS, checked_cycles, written, spill_beats / 3, register_accesses);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $display("XPROP FAIL: watchdog at %0.1f ns, resets=%s", $realtime, resets);
    $fatal(1, "four-state run hung");
  end

endmodule
