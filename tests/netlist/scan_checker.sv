module scan_checker (
  input  logic        clk,
  input  logic        second_clk,
  input  logic        start,
  output logic [63:0] scan_in,
  input  logic [63:0] scan_out,
  output logic        done,
  output logic        failed
);

  `include "scan_chains.svh"

  // Each chain gets a random phase, then all zeros, all ones, alternating
  // bits and a second random phase, each longer than the longest chain.
  localparam int PHASE = LONGEST + 16;
  localparam int SHIFTS = 5 * PHASE + LONGEST + 16;

  localparam logic FIRST_USED = ~&SECOND_CLOCK;
  localparam logic SECOND_USED = |SECOND_CLOCK;

  logic pattern [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];
  int   misses [CHAINS];
  int   shift_count [2];
  int   seed;

  function automatic int chain_length(input int chain);
    return int'(LENGTHS[chain*16 +: 16]);
  endfunction

  function automatic string polarity(input logic inverted);
    if (inverted) begin
      return "inverting";
    end
    return "non-inverting";
  endfunction

  // PATTERNS
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      misses[chain] = 0;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        case (shift / PHASE)
          1: pattern[chain][shift] = 1'b0;
          2: pattern[chain][shift] = 1'b1;
          3: pattern[chain][shift] = shift[0];
          default: pattern[chain][shift] = 1'($urandom_range(1));
        endcase
      end
    end
    scan_in = '0;
    shift_count[0] = 0;
    shift_count[1] = 0;
    done = 1'b0;
    failed = 1'b0;
  end

  // SHIFT AND COMPARE
  // A bit driven at falling edge k is taken at the next rising edge, and
  // after a chain of length L it is at the scan output at falling edge k + L.
  task automatic step(input int domain);
    int   shift;
    int   length;
    logic expected;
    shift = shift_count[domain];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (SECOND_CLOCK[chain] != domain) begin
        continue;
      end
      length = chain_length(chain);
      seen[chain][shift] = scan_out[chain];
      if (shift >= length) begin
        expected = pattern[chain][shift - length] ^ INVERTED[chain];
        if (scan_out[chain] !== expected) begin
          if (misses[chain] < 2) begin
            $display("chain %0d: shift %0d gives %b, expected %b (bit %0d of phase %0d)",
                     chain, shift, scan_out[chain], expected, (shift - length) % PHASE, (shift - length) / PHASE);
          end
          misses[chain]++;
        end
      end
      scan_in[chain] = pattern[chain][shift];
    end
    shift_count[domain] = shift + 1;
  endtask

  always @(negedge clk) begin
    if (start && shift_count[0] < SHIFTS) begin
      step(0);
    end
  end

  always @(negedge second_clk) begin
    if (start && shift_count[1] < SHIFTS) begin
      step(1);
    end
  end

  // WHAT A FAILING CHAIN DOES
  // Its output is matched against every input of its clock at every delay
  // up to twice the longest chain.
  function automatic bit fits(input int chain, input int source, input int delay, input logic inverted);
    for (int shift = delay; shift < SHIFTS; shift++) begin
      if (seen[chain][shift] !== (pattern[source][shift - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string measure(input int chain);
    for (int source = 0; source < CHAINS; source++) begin
      if (SECOND_CLOCK[source] != SECOND_CLOCK[chain]) begin
        continue;
      end
      for (int delay = 1; delay <= 2 * LONGEST; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (fits(chain, source, delay, 1'(inverted))) begin
            return $sformatf("it shifts scan_in[%0d] through %0d flops, %s", source, delay,
                             polarity(1'(inverted)));
          end
        end
      end
    end
    return "its output follows no scan input";
  endfunction

  // RESULT
  initial begin
    int failing;
    int flops;
    int shortest;
    wait ((!FIRST_USED || shift_count[0] == SHIFTS) && (!SECOND_USED || shift_count[1] == SHIFTS));
    failing = 0;
    flops = 0;
    shortest = LONGEST;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += chain_length(chain);
      if (chain_length(chain) < shortest) begin
        shortest = chain_length(chain);
      end
      if (misses[chain] > 0) begin
        failing++;
        if (failing <= 4) begin
          $display("chain %0d: %0d misses, expected %0d flops %s, but %s", chain, misses[chain],
                   chain_length(chain), polarity(INVERTED[chain]), measure(chain));
        end
      end
    end
    failed = failing > 0;
    done = 1'b1;
    if (failed) begin
      $display("SCAN FAIL: %0d of %0d chains miss", failing, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d flops, lengths %0d to %0d, %0d shifts each",
               CHAINS, flops, shortest, LONGEST, SHIFTS);
    end
  end

endmodule
