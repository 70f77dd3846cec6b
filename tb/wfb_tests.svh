// WORKLOAD
// Every lane is written and read on alternate cycles with toggling data. The dispatcher stalls once a period,
// so records wait and spill through both staging SRAMs, and the producer then pauses while they refill.
task automatic workload_pattern(int period, int stall, int pause, longint end_edge);
  while (scoreboard.next_edge < end_edge) begin
    dispatcher.stall = 1;
    wait_edges(stall);
    dispatcher.stall = 0;
    producer.offer_percent = 0;
    wait_edges(pause);
    producer.offer_percent = 100;
    wait_edges(period - stall - pause);
  end
endtask

task automatic test_workload();
  longint window = 3200;
  longint records;
  int high_water = 40;
  int delay = 4;
  int period = 1600;
  int stall = 60;
  int pause = 400;
  if ($value$plusargs("high_water=%d", high_water))
    ;
  if ($value$plusargs("spill_delay=%d", delay))
    ;
  if ($value$plusargs("stall_period=%d", period))
    ;
  if ($value$plusargs("stall_length=%d", stall))
    ;
  if ($value$plusargs("pause=%d", pause))
    ;
  start();
  write_register(REG_SPILL_BASE_LO, 32'h3C5A_9600);
  write_register(REG_SPILL_BASE_HI, 32'h0000_00A5);
  configure_spill(high_water, delay, 1);
  ports_open();
  lsu.ack_delay_max = 2;
  lsu.fill_delay_max = 2;
  producer.mask_mode = 0;
  producer.toggle_data = 1;
  producer.offer_percent = 100;
  consumer.request_percent = 100;
  consumer.ready_percent = 100;
  wait_edges(period);
  scoreboard.window_from = scoreboard.next_edge + 1;
  scoreboard.window_to = scoreboard.window_from + window;
  $display("FIGURE window_start_ns %0d", longint'($realtime));
  workload_pattern(period, stall, pause, scoreboard.window_to);
  $display("FIGURE window_end_ns %0d", longint'($realtime));
  records = scoreboard.window_accepts + scoreboard.window_reads + scoreboard.window_spills +
            scoreboard.window_fills;
  note($sformatf("window of %0d cycles: %0d producer records, %0d reads, %0d spills, %0d fills", window,
                 scoreboard.window_accepts, scoreboard.window_reads, scoreboard.window_spills,
                 scoreboard.window_fills));
  $display("FIGURE ring_records_per_kcycle %0d", records * 1000 / window);
  if (scoreboard.window_spills == 0 || scoreboard.window_fills == 0)
    fail("workload: no spill or no fill inside the measured window");
  traffic_off();
endtask

// LATENCY
task automatic test_latency();
  int refused_before;
  start();
  ports_open();
  producer.mask_mode = 1;
  produce_wait(64, 2000, "latency setup");
  wait_launched(2000, "latency setup");

  // single reads, one at a time
  scoreboard.expect_latency = 7;
  for (int i = 0; i < 16; i++) begin
    int slot = consumer.pick_good();
    read_slot(slot);
    wait_quiet(12, 200, "single read");
  end

  // back to back, eight credits keep one read per cycle
  refused_before = consumer.refused;
  for (int i = 0; i < 24; i++) begin
    int slot = -1;
    foreach (model.readable[candidate])
      if (slot < 0 && !(candidate inside {consumer.forced_slots}))
        slot = candidate;
    consumer.forced_slots.push_back(slot);
  end
  while (!consumer.idle())
    @(posedge drive_tick);
  wait_quiet(12, 200, "burst read");
  if (consumer.refused != refused_before)
    fail($sformatf("cons_req_ready fell %0d times during back-to-back reads with cons_ready high",
                   consumer.refused - refused_before));

  // reads under full producer traffic keep their latency
  producer.offer_percent = 100;
  producer.limit = -1;
  consumer.request_percent = 60;
  wait_edges(600);
  traffic_off();
  wait_quiet(12, 400, "reads under producer traffic");
  scoreboard.expect_latency = 0;
  $display("FIGURE read_latency_cycles %0d", scoreboard.worst_latency);
  if (scoreboard.worst_latency > 8)
    fail($sformatf("worst uncontended read latency %0d cycles, the limit is 8", scoreboard.worst_latency));
endtask

// SPILL AND FILL
task automatic test_spill();
  logic [31:0] value;
  start();
  write_register(REG_SPILL_BASE_LO, 32'h5A5A_5A00);
  write_register(REG_SPILL_BASE_HI, 32'h0000_0012);
  configure_spill(8, 4, 1);

  // long stall with back-pressure on every port
  note("spill: dispatcher stalled, back-pressure on every port");
  back_pressure(60);
  dispatcher.stall = 1;
  producer.mask_mode = 1;
  produce(48, 70);
  wait_produced(48, 4000, "stalled spill");
  wait_quiet(80, 4000, "stalled spill");
  if (model.total_spills <= 4)
    fail($sformatf("spill: only %0d records spilled under a long stall with HIGH_WATER 8", model.total_spills));
  if (scoreboard.spills_under_stall == 0)
    fail("spill: no spill happened while launch_valid was held against launch_ready low");
  if (model.unlaunched.size() - model.spilled_records() - QUEUE_WORDS != 7)
    fail($sformatf("spill: %0d records left waiting at rest, expected HIGH_WATER - 1 = 7",
                   model.unlaunched.size() - model.spilled_records() - QUEUE_WORDS));
  check_register(REG_STATUS, "with records spilled under a stall");
  check_register(REG_COUNT_SPILLS);
  note($sformatf("spill: %0d records spilled, %0d of them with a launch word held on the port",
                 model.total_spills, scoreboard.spills_under_stall));

  // the dispatcher resumes and spilled records refill in arrival order
  dispatcher.stall = 0;
  consumer.request_percent = 80;
  consumer.random_pick = 1;
  wait_edges(400);
  drain(6000, "spill resume");
  consumer.random_pick = 0;
  check_all_registers("after the first spill drain");

  // sixty-four images outstanding
  note("spill: filling all 64 images");
  configure_spill(4, 2, 1);
  ports_open();
  lsu.ack_delay_max = 3;
  dispatcher.stall = 1;
  produce_wait(100, 4000, "image limit");
  wait_quiet(80, 4000, "image limit");
  if (model.spilled_records() != IMAGES)
    fail($sformatf("spill: %0d records spilled at the image limit, expected 64", model.spilled_records()));
  check_register(REG_STATUS, "with 64 images outstanding");

  // base writes are ignored while SPILL_EN is set or spill is busy
  write_register(REG_SPILL_BASE_LO, 32'hFFFF_FF00);
  check_register(REG_SPILL_BASE_LO, "after a base write with SPILL_EN set");
  check_register(REG_ERROR, "after a base write with SPILL_EN set");
  write_register(REG_ERROR, 32'h2);
  check_register(REG_ERROR, "after clearing BASE_IGNORED");
  write_register(REG_CTRL, 32'h0);
  write_register(REG_SPILL_BASE_HI, 32'h0000_FFFF);
  check_register(REG_SPILL_BASE_HI, "after a base write while spill is busy");
  check_register(REG_ERROR, "after a base write while spill is busy");
  write_register(REG_CTRL, 32'h1);

  dispatcher.stall = 0;
  back_pressure(70);
  consumer.request_percent = 90;
  wait_edges(300);
  drain(8000, "image limit resume");
  write_register(REG_CTRL, 32'h0);
  write_register(REG_SPILL_BASE_LO, 32'h0001_0000);
  write_register(REG_SPILL_BASE_HI, 32'h0000_0003);
  check_all_registers("after the image limit drain and a new base");
  write_register(REG_ERROR, 32'h7);

  // a full ring with spilled records must not deadlock
  note("spill: full ring with HIGH_WATER 248");
  configure_spill(248, 4, 1);
  dispatcher.stall = 1;
  producer.mask_mode = 2;
  produce(270);
  wait_edges(1400);
  wait_quiet(80, 4000, "full ring");
  if (model.total_spills == 0)
    fail("spill: no spill with the ring full");
  check_register(REG_STATUS, "with the ring full and records spilled");
  dispatcher.stall = 0;
  back_pressure(80);
  consumer.request_percent = 100;
  consumer.random_pick = 1;
  wait_produced(270, 6000, "full ring resume");
  drain(8000, "full ring resume");
  consumer.random_pick = 0;

  // a backlog drains and the ring returns to one access per cycle
  note("spill: backlog after a stall without spilling");
  write_register(REG_CTRL, 32'h0);
  producer.mask_mode = 0;
  dispatcher.stall = 1;
  produce_wait(120, 2000, "backlog");
  wait_quiet(40, 2000, "backlog");
  ports_open();
  producer.limit = -1;
  producer.offer_percent = 100;
  consumer.request_percent = 100;
  begin
    int waited = 0;
    while (model.unlaunched.size() > 8) begin
      @(posedge drive_tick);
      waited++;
      if (waited > 3000)
        fail("spill: the backlog did not drain within 3,000 cycles");
    end
    note($sformatf("spill: backlog of 120 records drained after %0d cycles", waited));
  end
  wait_edges(100);
  scoreboard.window_accepts = 0;
  scoreboard.window_reads = 0;
  scoreboard.window_from = scoreboard.next_edge + 1;
  scoreboard.window_to = scoreboard.window_from + 1000;
  wait_edges(1001);
  begin
    longint records = scoreboard.window_accepts + scoreboard.window_reads;
    $display("FIGURE drained_records_per_kcycle %0d", records);
    if (records < 980)
      fail($sformatf("spill: %0d record writes and reads in 1,000 cycles after the backlog drained, expected one per cycle",
                     records));
  end
  traffic_off();
endtask

// BIST
task automatic test_bist();
  start();
  bist_start(1, "BIST from reset");

  // refused with a record in the ring
  ports_open();
  dispatcher.stall = 1;
  produce_wait(3, 200, "BIST with traffic");
  wait_quiet(20, 400, "BIST with traffic");
  bist_start(0, "BIST with records in the ring");
  drain(2000, "BIST with traffic");

  // refused with spilled records and acknowledgements outstanding
  configure_spill(1, 1, 1);
  write_register(REG_BIST_CTRL, 32'h0);
  dispatcher.stall = 1;
  lsu.hold_acks = 1;
  produce_wait(10, 400, "BIST with spilled records");
  wait_quiet(40, 1000, "BIST with spilled records");
  if (model.total_spills == 0)
    fail("BIST: no record spilled before the refused start");
  bist_start(0, "BIST with spilled records and acknowledgements outstanding");
  lsu.hold_acks = 0;
  wait_quiet(40, 1000, "BIST with spilled records");
  bist_start(0, "BIST with spilled records");

  // spilled records survive the refused start
  drain(4000, "BIST with spilled records");
  write_register(REG_CTRL, 32'h0);
  bist_start(1, "BIST after the drain");
  write_register(REG_HIGH_WATER, 32'd192);

  // the buffer works after BIST
  producer.mask_mode = 1;
  consumer.request_percent = 100;
  produce_wait(40, 1000, "traffic after BIST");
endtask

// REGISTERS
task automatic test_registers();
  logic [7:0] writable[] = '{REG_CTRL, REG_HIGH_WATER, REG_SPILL_DELAY, REG_SPILL_BASE_LO,
                             REG_SPILL_BASE_HI, REG_PARITY_INJECT};
  logic [7:0] unmapped[] = '{8'h0E, 8'h0F, 8'h16, 8'h17, 8'h1F, 8'h20, 8'h55, 8'h80, 8'hAA, 8'hFF};
  logic [7:0] counters[] = '{REG_COUNT_WRITES, REG_COUNT_READS, REG_COUNT_LAUNCHES, REG_COUNT_SPILLS,
                             REG_COUNT_FILLS, REG_COUNT_PARITY};
  logic [31:0] patterns[] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
  start();
  check_all_registers("after reset");

  // read and write
  foreach (writable[i]) begin
    foreach (patterns[j]) begin
      write_register(writable[i], patterns[j] & (writable[i] == REG_PARITY_INJECT ? 32'hFFFF_FEFF : 32'hFFFF_FFFF));
      check_register(writable[i], "after a pattern write");
    end
  end
  write_register(REG_CTRL, 32'h0);
  write_register(REG_HIGH_WATER, 32'd192);
  write_register(REG_SPILL_DELAY, 32'd256);
  write_register(REG_SPILL_BASE_LO, 32'h0);
  write_register(REG_SPILL_BASE_HI, 32'h0);
  write_register(REG_PARITY_INJECT, 32'h0);

  // read-only registers ignore writes
  write_register(REG_ID, 32'h0);
  write_register(REG_BIST_STATUS, 32'hF);
  write_register(REG_BIST_FAIL_SLICE, 32'hFFFF_FFFF);
  write_register(REG_BIST_FAIL_TOP, 32'h7);
  write_register(REG_STATUS, 32'hFFFF_FFFF);
  check_all_registers("after writes to read-only registers");

  // unmapped indices
  foreach (unmapped[i]) begin
    write_register(unmapped[i], 32'hFFFF_FFFF);
    check_register(unmapped[i], "unmapped index");
  end
  check_all_registers("after writes to unmapped indices");

  // counters and status under traffic
  ports_open();
  producer.mask_mode = 1;
  produce_wait(30, 400, "counters");
  wait_launched(400, "counters");
  for (int i = 0; i < 20; i++)
    read_slot(consumer.pick_good());
  wait_quiet(20, 400, "counters");
  bad_read((model.pointer + 100) % SLOTS);
  wait_quiet(20, 400, "bad read");
  check_all_registers("after 30 records, 20 reads and a bad read");
  write_register(REG_ERROR, 32'h1);
  check_register(REG_ERROR, "after clearing BAD_READ");
  dispatcher.stall = 1;
  produce_wait(12, 400, "status");
  wait_quiet(20, 400, "status");
  check_register(REG_STATUS, "with records waiting behind a stalled dispatcher");
  foreach (counters[i]) begin
    write_register(counters[i], 32'h1234_5678);
    check_register(counters[i], "after a write clears the counter");
  end
  dispatcher.stall = 0;
  drain(2000, "counters");
  check_all_registers("after the counter drain");

  // LSU protocol errors
  lsu.stray_ack = 1;
  wait_edges(10);
  model.lsu_protocol = 1;
  check_register(REG_ERROR, "after an acknowledgement with no beat outstanding");
  write_register(REG_ERROR, 32'h4);
  check_register(REG_ERROR, "after clearing LSU_PROTOCOL");
  lsu.stray_fill = 1;
  wait_edges(10);
  model.lsu_protocol = 1;
  check_register(REG_ERROR, "after a fill beat with no request outstanding");
  write_register(REG_ERROR, 32'h4);

  // base writes with SPILL_EN set
  write_register(REG_CTRL, 32'h1);
  write_register(REG_SPILL_BASE_LO, 32'h1234_5600);
  write_register(REG_SPILL_BASE_HI, 32'h0000_7777);
  check_all_registers("after base writes with SPILL_EN set");
  write_register(REG_ERROR, 32'h2);
  write_register(REG_CTRL, 32'h0);
  write_register(REG_SPILL_BASE_LO, 32'h1234_5600);
  write_register(REG_SPILL_BASE_HI, 32'h0000_7777);
  check_all_registers("after base writes with spilling idle");
endtask

// PARITY
task automatic test_parity();
  start();
  ports_open();

  // an active lane reports its error
  write_register(REG_PARITY_INJECT, 32'h105);
  check_register(REG_PARITY_INJECT, "armed");
  producer.mask_queue.push_back(32'hFFFF_FFFF);
  produce_wait(1, 200, "parity lane 5");
  check_register(REG_PARITY_INJECT, "after the armed record was accepted");
  wait_launched(200, "parity lane 5");
  read_slot(consumer.pick_good());
  wait_quiet(20, 200, "parity lane 5");
  check_all_registers("after a read with an error on lane 5");

  // an inactive lane loses the injection
  write_register(REG_PARITY_INJECT, 32'h103);
  producer.mask_queue.push_back(32'hFFFF_FFF7);
  produce_wait(1, 200, "parity inactive lane");
  wait_launched(200, "parity inactive lane");
  read_slot(consumer.pick_good());
  wait_quiet(20, 200, "parity inactive lane");
  check_all_registers("after an injection into an inactive lane");
  write_register(REG_PARITY_LOG, 32'h0000_0020);
  check_register(REG_PARITY_LOG, "after clearing lane 5");

  // injected records that spill and refill keep their error
  write_register(REG_SPILL_BASE_LO, 32'h0000_4000);
  configure_spill(1, 1, 1);
  dispatcher.stall = 1;
  producer.mask_mode = 0;
  produce_wait(4, 200, "parity spill");
  for (int i = 0; i < 6; i++) begin
    int lane = (i * 13 + 9) % 32;
    write_register(REG_PARITY_INJECT, 32'h100 | 32'(lane));
    producer.mask_queue.push_back(i % 2 == 0 ? 32'hFFFF_FFFF : 32'(random32()) | (32'h1 << lane));
    produce_wait(1, 200, "parity spill");
    wait_quiet(20, 400, "parity spill");
  end
  if (model.total_spills < 6)
    fail($sformatf("parity: %0d records spilled, expected the six injected ones", model.total_spills));
  dispatcher.stall = 0;
  drain(2000, "parity spill");
  check_all_registers("after injected records spilled and refilled");

  // random masks and lanes, with and without spilling
  producer.mask_mode = 2;
  for (int i = 0; i < 12; i++) begin
    write_register(REG_CTRL, {31'b0, i >= 6});
    write_register(REG_PARITY_INJECT, 32'h100 | 32'(random_below(32)));
    produce_wait(1 + random_below(3), 200, "parity random");
    dispatcher.stall = (i % 3 == 0);
    wait_quiet(20, 400, "parity random");
    dispatcher.stall = 0;
  end
  drain(2000, "parity random");
  check_all_registers("after random injections");
  write_register(REG_PARITY_LOG, 32'hFFFF_FFFF);
  check_register(REG_PARITY_LOG, "after clearing every lane");
endtask

// RESETS
// Spilling traffic with back-pressure, in which the agents keep their requests across a reset.
task automatic reset_traffic();
  configure_spill(4, 2, 1);
  back_pressure(60);
  dispatcher.stall_period = 90;
  dispatcher.stall_length = 40;
  producer.mask_mode = 1;
  producer.limit = -1;
  producer.offer_percent = 80;
  consumer.request_percent = 70;
  consumer.random_pick = 1;
endtask

// A register access with rst_n asserted a given number of clk cycles after reg_req rises.
task automatic register_access_under_reset(bit write, int offset);
  logic [31:0] seen;
  logic [31:0] want;
  bit completed;
  realtime fall;
  fork
    master.access(write, REG_HIGH_WATER, 32'(100 + offset), seen, completed);
    begin
      while (!reg_req)
        @(posedge drive_tick);
      repeat (offset) @(posedge drive_tick);
      core_reset(16, 0.3);
    end
  join
  fall = reset_fall;
  if (!completed)
    fail("register access under a core reset was cut short");
  wait_reset_done();
  // performed before the reset only when the acknowledge came back first
  if (master.ack_time < fall) begin
    want = 32'd192;
    if (!write)
      want = 32'd50;
  end else begin
    want = write ? 32'(100 + offset) : 32'd192;
  end
  if (!write && seen != want)
    fail($sformatf("register read with rst_n asserted %0d cycles after reg_req returned %0d, expected %0d",
                   offset, seen, want));
  model.high_water = 9'(write ? want : 192);
  check_register(REG_HIGH_WATER, $sformatf("after a %s with rst_n asserted %0d cycles after reg_req",
                                      write ? "write" : "read", offset));
endtask

task automatic test_reset_core();
  start(0);
  producer.hold_in_reset = 1;
  consumer.hold_in_reset = 1;

  // mid-traffic at eight phases of the cycle
  for (int i = 0; i < 8; i++) begin
    reset_traffic();
    lsu.hold_acks = (i % 4 == 3);
    wait_edges(150 + random_below(100));
    note($sformatf("reset_core: rst_n at phase %0d/8 with %0d records live", i, model.live_records()));
    core_reset(16, (i + 0.5) / 8.0);
    lsu.hold_acks = 0;
    wait_reset_done();
    check_static_registers("in the first accesses after a core reset");
  end
  drain(4000, "reset_core traffic");

  // in each cycle of a register transfer
  for (int offset = 0; offset < 28; offset++)
    register_access_under_reset(1, offset);
  for (int offset = 0; offset < 28; offset++) begin
    write_register(REG_HIGH_WATER, 32'd50);
    register_access_under_reset(0, offset);
  end

  // at the minimum length with traffic on every port
  reset_traffic();
  wait_edges(300);
  core_reset(16, 0.9);
  wait_reset_done();
  producer.hold_in_reset = 0;
  consumer.hold_in_reset = 0;
endtask

task automatic test_reset_reg();
  logic [31:0] seen;
  logic [31:0] previous;
  bit completed;
  start();
  reset_traffic();
  write_register(REG_CTRL, 32'h0);

  // in each half reg_clk cycle of a register transfer, with core traffic running
  for (int offset = 0; offset < 10; offset++) begin
    logic [31:0] value = 32'(1000 + offset);
    previous = {16'b0, model.spill_delay};
    fork
      master.access(1, REG_SPILL_DELAY, value, seen, completed);
      begin
        while (!reg_req)
          #(0.1);
        reg_reset(4, offset * reg_period_ns / 2 + 0.7);
      end
    join
    // the first access after the reset
    read_register(REG_SPILL_DELAY, seen);
    if (seen != previous && seen != value)
      fail($sformatf("SPILL_DELAY read %0d after reg_rst_n cut a write of %0d short, expected %0d or %0d",
                     seen, value, previous, value));
    model.spill_delay = seen[15:0];
    check_register(REG_ID, "after a register port reset");
  end

  // reset alone, while idle
  for (int i = 0; i < 4; i++) begin
    reg_reset(4, reg_period_ns * random_below(5) + 0.3);
    check_register(REG_ID, "directly after a register port reset");
    check_register(REG_HIGH_WATER, "directly after a register port reset");
  end
  traffic_off();
  drain(4000, "reset_reg traffic");
  check_all_registers("after register port resets with core traffic");
endtask

task automatic test_reset_both();
  logic [31:0] seen;
  bit completed;
  start();
  producer.hold_in_reset = 1;
  consumer.hold_in_reset = 1;

  // both at their minimum lengths, together, in mid-traffic
  for (int i = 0; i < 4; i++) begin
    reset_traffic();
    wait_edges(200 + random_below(100));
    fork
      core_reset(16, (i + 0.25) / 4.0);
      reg_reset(4, 0.2);
    join
    wait_reset_done();
    check_static_registers("after both resets together");
  end

  // both during a register write
  for (int offset = 0; offset < 4; offset++) begin
    fork
      master.access(1, REG_HIGH_WATER, 32'd300, seen, completed);
      begin
        while (!reg_req)
          #(0.1);
        #(offset * reg_period_ns / 2 + 0.3);
        fork
          core_reset(16, 0.5);
          reg_reset(4, 0.0);
        join
      end
    join
    wait_reset_done();
    read_register(REG_HIGH_WATER, seen);
    if (seen != 192 && seen != 300)
      fail($sformatf("HIGH_WATER read %0d after both resets cut a write short, expected 192 or 300", seen));
    model.high_water = seen[8:0];
    check_static_registers("after both resets during a register write");
  end

  // the core reset alone, then the register port reset alone
  reset_traffic();
  wait_edges(200);
  core_reset(16, 0.6);
  wait_reset_done();
  reset_traffic();
  wait_edges(100);
  reg_reset(4, 1.1);
  check_static_registers("after a register port reset in traffic");
  producer.hold_in_reset = 0;
  consumer.hold_in_reset = 0;
endtask

// RANDOM TRAFFIC
// All slots launched with the dispatcher stalled; consumers free slots 10 and 20, then 15.
task automatic wraparound_case();
  int base;
  note("random: wraparound with slots 10, 20 and 15 freed out of order");
  ports_open();
  producer.mask_mode = 1;
  produce_wait(252, 2000, "wraparound");
  wait_launched(2000, "wraparound");
  dispatcher.stall = 1;
  produce_wait(4, 200, "wraparound");
  wait_quiet(20, 400, "wraparound");

  // the ring is full, so the pointer is back at the slot of the first record
  base = -1;
  foreach (model.readable[slot])
    if (model.readable[slot].id == 0)
      base = slot;
  read_slot((base + 10) % SLOTS);
  read_slot((base + 20) % SLOTS);
  wait_quiet(20, 400, "wraparound");
  produce_wait(2, 200, "wraparound");
  wait_quiet(20, 400, "wraparound");
  read_slot((base + 15) % SLOTS);
  produce(1);
  wait_quiet(40, 400, "wraparound");
  if (producer.sent != 258)
    fail("random: a record was accepted while the only free slot lay behind an older waiting record");
  dispatcher.stall = 0;
  wait_produced(259, 400, "wraparound");
  wait_launched(400, "wraparound");
  drain(4000, "wraparound");
endtask

task automatic test_random();
  start();
  if (seed % 2 == 0)
    wraparound_case();
  for (int phase = 0; phase < 10; phase++) begin
    int high_water = 2 + random_below(24);
    configure_spill(high_water, random_below(12), chance(60));
    back_pressure(40 + random_below(61));
    dispatcher.stall_period = chance(50) ? 60 + random_below(200) : 0;
    dispatcher.stall_length = 10 + random_below(50);
    producer.mask_mode = random_below(3);
    producer.toggle_data = chance(30);
    producer.limit = -1;
    producer.offer_percent = 20 + random_below(81);
    consumer.request_percent = 20 + random_below(81);
    consumer.bad_percent = random_below(15);
    consumer.random_pick = chance(50);
    consumer.newest_first = chance(50);
    note($sformatf("random: phase %0d high water %0d producer %0d%% consumer %0d%% bad %0d%%", phase,
                   high_water, producer.offer_percent, consumer.request_percent, consumer.bad_percent));
    wait_edges(500);
    if (phase % 3 == 2) begin
      // reads every cycle while producers write
      ports_open();
      write_register(REG_CTRL, 32'h0);
      producer.offer_percent = 100;
      consumer.request_percent = 100;
      consumer.bad_percent = 0;
      consumer.newest_first = 1;
      consumer.random_pick = 0;
      wait_edges(400);
    end
    if (phase % 4 == 3) begin
      drain(6000, "random phase");
      check_all_registers("after a random phase");
    end
  end
  consumer.newest_first = 0;
  consumer.random_pick = 0;
endtask
