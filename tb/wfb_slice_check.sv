module wfb_slice_check
  import wfb_model::*;
(
  input logic clk,
  input logic sample_tick,
  input logic drive_tick
);

  // SLICE OPERATIONS
  localparam logic [2:0] NOP = 3'd0;
  localparam logic [2:0] WRITE = 3'd1;
  localparam logic [2:0] READ = 3'd2;
  localparam logic [2:0] SPILL = 3'd3;
  localparam logic [2:0] FILL = 3'd4;
  localparam logic [2:0] BIST_WRITE = 3'd5;
  localparam logic [2:0] BIST_READ = 3'd6;
  localparam logic [2:0] BIST_CLEAR = 3'd7;
  localparam int WORD_BITS = 34;
  localparam int SPINE_BITS = SLICE_LANES * WORD_BITS;

  // CLOCK
  // The copy's clock stops when its checks end, so it costs nothing for the rest of the run.
  bit running = 1;
  bit clock_on = 1;
  bit done = 0;
  logic slice_clk;

  always @(negedge clk)
    clock_on <= running;

  assign slice_clk = clk && clock_on;

  // SLICE
  logic                  rst_n = 0;
  logic [255:0]          prod_data = '0;
  logic                  cmd_accept = 0;
  logic [7:0]            cmd_accept_mask = '0;
  logic [3:0]            cmd_inject = '0;
  logic [2:0]            cmd_op = NOP;
  logic [7:0]            cmd_addr = '0;
  logic                  cmd_bist_data = 0;
  logic [7:0]            cmd_read_mask = '0;
  logic                  cmd_read_bad = 0;
  logic [SPINE_BITS-1:0] spine_fill = '0;
  logic [SPINE_BITS-1:0] feed_fill_in = '0;
  logic [SPINE_BITS-1:0] feed_spill_in = '0;
  logic [255:0]          cons_data;
  logic [7:0]            cons_error;
  logic [7:0]            stat_lane_error;
  logic                  stat_error_valid;
  logic [7:0]            stat_bist_fail;
  logic [SPINE_BITS-1:0] spine_spill;
  logic [SPINE_BITS-1:0] feed_fill_out;
  logic [SPINE_BITS-1:0] feed_spill_out;
  logic [7:0]            scan_out;

  wfb_slice slice (
    .clk              (slice_clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .prod_data        (prod_data),
    .cons_data        (cons_data),
    .cons_error       (cons_error),
    .cons_ready       (1'b1),
    .cmd_accept       (cmd_accept),
    .cmd_accept_mask  (cmd_accept_mask),
    .cmd_inject       (cmd_inject),
    .cmd_op           (cmd_op),
    .cmd_addr         (cmd_addr),
    .cmd_bist_data    (cmd_bist_data),
    .cmd_read_mask    (cmd_read_mask),
    .cmd_read_bad     (cmd_read_bad),
    .stat_lane_error  (stat_lane_error),
    .stat_error_valid (stat_error_valid),
    .stat_bist_fail   (stat_bist_fail),
    .spine_fill       (spine_fill),
    .spine_spill      (spine_spill),
    .feed_fill_in     (feed_fill_in),
    .feed_fill_out    (feed_fill_out),
    .feed_spill_in    (feed_spill_in),
    .feed_spill_out   (feed_spill_out)
  );

  // RANDOM SOURCE
  // A generator of its own, so that the copy leaves the run's traffic as it was.
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] next32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic logic [255:0] random_lanes();
    logic [255:0] value;
    for (int lane = 0; lane < SLICE_LANES; lane++)
      value[32*lane +: 32] = next32();
    return value;
  endfunction

  function automatic logic [SPINE_BITS-1:0] random_spine();
    logic [SPINE_BITS-1:0] value;
    for (int word = 0; word < SLICE_LANES; word++)
      value[WORD_BITS*word +: WORD_BITS] = {next32(), next32()};
    return value;
  endfunction

  // REFERENCE
  typedef enum int {PUSH, STORE_WRITE, STORE_FILL, STORE_BACKGROUND, STORE_READ, CAPTURE, STATUS, RESPONSE,
                    COMPARE} event_kind_t;

  typedef struct {
    longint                edge_number;
    event_kind_t           kind;
    logic [7:0]            addr;
    logic [SPINE_BITS-1:0] words;
    int                    count;
    bit                    known;
    bit                    is_read;
    bit                    is_bist;
    bit                    background;
    logic [7:0]            mask;
    bit                    bad;
  } slice_event_t;

  typedef struct {
    logic [SPINE_BITS-1:0] words;
    int                    count;
  } staged_t;

  logic [WORD_BITS-1:0]  stores [SLICE_LANES][256];
  bit                    known [SLICE_LANES][256];
  slice_event_t          events[$];
  staged_t               staged[$];
  logic [255:0]          north_data;
  longint                now = 0;
  bit                    armed = 0;
  logic [SPINE_BITS-1:0] spill_words;
  bit                    spill_known = 0;
  logic [7:0]            fail_flags = '0;
  bit                    status_valid = 0;
  logic [7:0]            status_errors;
  bit                    response_due = 0;
  logic [255:0]          response_data;
  logic [7:0]            response_errors;
  int                    responses = 0;
  int                    spills = 0;

  function automatic bit parity_bad(logic [WORD_BITS-1:0] word);
    return ((^word[15:0]) != word[32]) || ((^word[31:16]) != word[33]);
  endfunction

  // Active lanes in lane order from store 0 up, as the producer record is compacted.
  function automatic staged_t compact(logic [255:0] data, logic [7:0] mask, logic [3:0] inject);
    staged_t record;
    record.words = '0;
    record.count = 0;
    for (int lane = 0; lane < SLICE_LANES; lane++) begin
      if (mask[lane]) begin
        record.words[WORD_BITS*record.count +: WORD_BITS] =
          stored_word(data[32*lane +: 32], inject[3] && inject[2:0] == 3'(lane));
        record.count++;
      end
    end
    return record;
  endfunction

  function automatic slice_event_t new_event(event_kind_t kind, longint edge_number);
    slice_event_t item;
    item = '{edge_number: edge_number, kind: kind, addr: '0, words: '0, count: 0, known: 0, is_read: 0,
             is_bist: 0, background: 0, mask: '0, bad: 0};
    return item;
  endfunction

  function automatic void expand(slice_event_t read);
    int rank = 0;
    response_data = '0;
    response_errors = '0;
    if (read.bad) begin
      response_errors = '1;
      return;
    end
    for (int lane = 0; lane < SLICE_LANES; lane++) begin
      if (read.mask[lane]) begin
        logic [WORD_BITS-1:0] word = read.words[WORD_BITS*rank +: WORD_BITS];
        response_data[32*lane +: 32] = word[31:0];
        response_errors[lane] = parity_bad(word);
        rank++;
      end
    end
  endfunction

  function automatic void apply(slice_event_t item);
    slice_event_t next;
    case (item.kind)
      PUSH: begin
        staged_t record;
        record.words = item.words;
        record.count = item.count;
        staged.push_back(record);
      end
      STORE_WRITE: begin
        staged_t head;
        if (staged.size() == 0)
          fail("slice check: bench error, WRITE with an empty staging FIFO");
        head = staged.pop_front();
        for (int store = 0; store < head.count; store++) begin
          stores[store][item.addr] = head.words[WORD_BITS*store +: WORD_BITS];
          known[store][item.addr] = 1;
        end
      end
      STORE_FILL:
        for (int store = 0; store < SLICE_LANES; store++) begin
          stores[store][item.addr] = spine_fill[WORD_BITS*store +: WORD_BITS];
          known[store][item.addr] = 1;
        end
      STORE_BACKGROUND:
        for (int store = 0; store < SLICE_LANES; store++) begin
          stores[store][item.addr] = {WORD_BITS{item.background}};
          known[store][item.addr] = 1;
        end
      STORE_READ: begin
        next = item;
        next.kind = CAPTURE;
        next.edge_number = item.edge_number + 1;
        next.known = 1;
        for (int store = 0; store < SLICE_LANES; store++) begin
          next.words[WORD_BITS*store +: WORD_BITS] = stores[store][item.addr];
          next.known &= known[store][item.addr];
        end
        if (item.is_read) begin
          next.mask = cmd_read_mask;
          next.bad = cmd_read_bad;
        end
        events.push_back(next);
        if (item.is_read) begin
          next.kind = STATUS;
          next.edge_number = item.edge_number + 2;
          events.push_back(next);
          next.kind = RESPONSE;
          next.edge_number = item.edge_number + 3;
          events.push_back(next);
        end
        if (item.is_bist) begin
          next.kind = COMPARE;
          next.edge_number = item.edge_number + 2;
          events.push_back(next);
        end
      end
      CAPTURE: begin
        spill_words = item.words;
        spill_known = item.known;
      end
      STATUS:
        if (!item.bad) begin
          expand(item);
          status_valid = 1;
          status_errors = response_errors;
        end
      RESPONSE: begin
        if (!item.known && !item.bad)
          fail("slice check: bench error, read of a word that was never written");
        expand(item);
        response_due = 1;
      end
      COMPARE:
        for (int store = 0; store < SLICE_LANES; store++)
          if (item.words[WORD_BITS*store +: WORD_BITS] != {WORD_BITS{item.background}})
            fail_flags[store] = 1;
      default: ;
    endcase
  endfunction

  // One edge of the slice, from the inputs that it samples there.
  function automatic void step();
    slice_event_t due[$];
    slice_event_t item;
    status_valid = 0;
    response_due = 0;

    // earlier operations
    due = events.find(entry) with (entry.edge_number == now);
    events = events.find(entry) with (entry.edge_number != now);
    foreach (due[i])
      apply(due[i]);

    if (!rst_n) begin
      if (events.size() != 0)
        fail("slice check: bench error, reset with operations in flight");
      staged.delete();
      fail_flags = '0;
      armed = 1;
    end else begin
      if (cmd_accept) begin
        staged_t record = compact(north_data, cmd_accept_mask, cmd_inject);
        item = new_event(PUSH, now + 1);
        item.words = record.words;
        item.count = record.count;
        events.push_back(item);
      end
      item = new_event(STORE_READ, now + 1);
      item.addr = cmd_addr;
      item.background = cmd_bist_data;
      case (cmd_op)
        WRITE: begin
          item.kind = STORE_WRITE;
          events.push_back(item);
        end
        READ: begin
          item.is_read = 1;
          events.push_back(item);
        end
        SPILL:
          events.push_back(item);
        FILL: begin
          item.kind = STORE_FILL;
          events.push_back(item);
        end
        BIST_WRITE: begin
          item.kind = STORE_BACKGROUND;
          events.push_back(item);
        end
        BIST_READ: begin
          item.is_bist = 1;
          events.push_back(item);
        end
        BIST_CLEAR:
          fail_flags = '0;
        default: ;
      endcase
    end

    // the north port registers its data at every edge
    north_data = prod_data;
  endfunction

  // OUTPUTS
  // spine_spill is compared in every cycle, because the store data registers load only at E+2 of an
  // operation that reads the stores.
  task automatic check_outputs();
    if (feed_fill_out !== feed_fill_in || feed_spill_out !== feed_spill_in)
      fail("slice check: a spine feedthrough output differs from its input");
    if (!armed)
      return;
    if (spill_known && spine_spill !== spill_words)
      fail($sformatf("slice check: spine_spill after edge %0d is %h, expected %h", now, spine_spill, spill_words));
    if (stat_bist_fail !== fail_flags)
      fail($sformatf("slice check: stat_bist_fail after edge %0d is %b, expected %b", now, stat_bist_fail,
                     fail_flags));
    if (stat_error_valid !== status_valid)
      fail($sformatf("slice check: stat_error_valid after edge %0d is %b, expected %b", now, stat_error_valid,
                     status_valid));
    if (status_valid && stat_lane_error !== status_errors)
      fail($sformatf("slice check: stat_lane_error after edge %0d is %b, expected %b", now, stat_lane_error,
                     status_errors));
    if (response_due) begin
      if (cons_data !== response_data || cons_error !== response_errors)
        fail($sformatf("slice check: response after edge %0d has data %h and errors %b, expected %h and %b",
                       now, cons_data, cons_error, response_data, response_errors));
      responses++;
    end
    if (spill_known)
      spills++;
  endtask

  always @(posedge sample_tick)
    if (clock_on) begin
      check_outputs();
      now++;
      step();
    end

  // STIMULUS
  task automatic tick();
    @(posedge drive_tick);
    cmd_op = NOP;
    cmd_accept = 0;
    cmd_inject = '0;
    cmd_read_mask = '0;
    cmd_read_bad = 0;
    prod_data = random_lanes();
    feed_fill_in = random_spine();
    feed_spill_in = random_spine();
  endtask

  task automatic idle(int edges);
    repeat (edges)
      tick();
  endtask

  task automatic operation(logic [2:0] op, int addr, bit background = 0);
    cmd_op = op;
    cmd_addr = 8'(addr);
    cmd_bist_data = background;
    tick();
  endtask

  // cmd_read_mask and cmd_read_bad follow one cycle after the READ
  task automatic read(int addr, logic [7:0] mask, bit bad);
    operation(READ, addr);
    cmd_read_mask = mask;
    cmd_read_bad = bad;
    tick();
  endtask

  // spine_fill is held from the FILL until after the following edge
  task automatic fill(int addr, logic [SPINE_BITS-1:0] words);
    cmd_op = FILL;
    cmd_addr = 8'(addr);
    spine_fill = words;
    tick();
    spine_fill = words;
    tick();
  endtask

  // Records follow on consecutive edges, each accepted an edge after its data, and are written to
  // the stores in order from the edge after the last accept. Record i goes to address i.
  logic [7:0] masks [12] = '{8'h00, 8'h10, 8'h81, 8'h2A, 8'h0F, 8'hF0, 8'h5B, 8'hFE, 8'hFF, 8'h00, 8'h00, 8'h00};
  logic [3:0] injects [12] = '{4'h0, 4'h0, 4'hF, 4'h0, 4'h0, 4'hE, 4'h0, 4'h0, 4'hC, 4'h0, 4'h0, 4'h0};

  task automatic write_records(int first, int count);
    for (int i = 0; i <= count; i++) begin
      if (i > 0) begin
        cmd_accept = 1;
        cmd_accept_mask = masks[first+i-1];
        cmd_inject = injects[first+i-1];
      end
      tick();
    end
    for (int i = 0; i < count; i++)
      operation(WRITE, first + i);
  endtask

  task automatic slice_reset(logic [2:0] op_in_reset, int addr);
    rst_n = 0;
    repeat (16) begin
      cmd_op = op_in_reset;
      cmd_addr = 8'(addr);
      tick();
    end
    rst_n = 1;
  endtask

  // SEQUENCE
  initial begin
    int seed = 1;
    logic [SPINE_BITS-1:0] fill_words;

    if ($value$plusargs("seed=%d", seed))
      ;
    random_state ^= longint'(seed) * 64'h9E37_79B9_7F4A_7C15;
    for (int i = 9; i < 12; i++)
      masks[i] = 8'(next32());

    // reset at the core reset's minimum length
    slice_reset(NOP, 0);
    idle(2);

    // both backgrounds, read back raw and compared
    for (int addr = 0; addr < 16; addr++)
      operation(BIST_WRITE, addr, 1);
    operation(BIST_WRITE, 32, 0);
    operation(SPILL, 5);
    operation(SPILL, 32);
    operation(BIST_READ, 5, 1);
    operation(BIST_READ, 32, 0);
    idle(4);
    operation(BIST_READ, 5, 0);
    idle(4);
    operation(BIST_CLEAR, 0);
    operation(BIST_READ, 32, 1);
    idle(2);
    operation(BIST_CLEAR, 0);
    idle(4);

    // records over the all-ones background, so that stores above each active count must keep it
    write_records(0, 4);
    write_records(4, 4);
    write_records(8, 4);
    for (int addr = 0; addr < 12; addr++)
      operation(SPILL, addr);
    idle(2);
    for (int addr = 0; addr < 12; addr++)
      read(addr, masks[addr], 0);

    // Bad reads, also with masks, which the top never sends with one. The masks give every lane each
    // rank that it can have.
    read(8, 8'h00, 1);
    for (int shift = 0; shift < SLICE_LANES; shift++)
      read(8, 8'hFF << shift, 1);
    idle(4);

    // raw words from the fill side, with a parity error in lane 3
    for (int word = 0; word < SLICE_LANES; word++)
      fill_words[WORD_BITS*word +: WORD_BITS] = stored_word(next32(), word == 3);
    fill(40, fill_words);
    spine_fill = random_spine();
    operation(SPILL, 40);
    idle(2);
    read(40, 8'hFF, 0);
    read(40, 8'h3C, 0);
    idle(6);

    // an operation on the bus through a reset is not performed, and the reset clears the fail flags
    operation(BIST_READ, 5, 0);
    idle(3);
    operation(SPILL, 5);
    idle(4);
    slice_reset(SPILL, 40);
    idle(8);
    operation(SPILL, 40);
    idle(4);

    if (responses != 23 || spills < 100)
      fail($sformatf("slice check: bench error, %0d responses and %0d cycles with spine_spill checked", responses,
                     spills));
    $display("[%0t] slice check: %0d edges, %0d responses, spine_spill checked in %0d cycles", $time, now,
             responses, spills);
    running = 0;
    @(posedge drive_tick);
    done = 1;
  end

endmodule
