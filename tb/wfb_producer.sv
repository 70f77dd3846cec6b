module wfb_producer
  import wfb_model::*;
(
  input  logic          rst_n,
  input  logic          sample_tick,
  input  logic          drive_tick,
  input  logic          prod_ready,
  output logic          prod_valid,
  output logic [1023:0] prod_data,
  output logic [31:0]   prod_mask,
  output logic [23:0]   prod_tag
);

  // POLICY
  int offer_percent = 0;
  int offer_parity = -1;            // offers only at drive ticks of this parity, negative for any
  int mask_mode = 0;                // 0 all lanes, 1 random, 2 sparse with empty masks
  bit toggle_data = 0;
  bit hold_in_reset = 0;
  int limit = -1;                   // records still to offer, negative for no limit
  logic [31:0] mask_queue[$];       // masks for the next records, ahead of mask_mode

  int serial = 0;
  int sent = 0;
  bit taken = 0;
  longint ticks = 0;
  logic [1023:0] last_data = '0;

  initial begin
    prod_valid = 0;
    prod_data = '0;
    prod_mask = '0;
    prod_tag = '0;
  end

  function automatic logic [31:0] next_mask();
    if (mask_queue.size() > 0)
      return mask_queue.pop_front();
    case (mask_mode)
      0: return '1;
      1: return random32();
      default: begin
        if (chance(10))
          return '0;
        return random32() & random32() & random32();
      end
    endcase
  endfunction

  function automatic logic [1023:0] next_data();
    logic [1023:0] data;
    if (toggle_data) begin
      data = ~last_data;
      data[32 * (serial % 32) +: 32] ^= random32();
    end else begin
      for (int lane = 0; lane < 32; lane++)
        data[32 * lane +: 32] = random32();
    end
    last_data = data;
    return data;
  endfunction

  function automatic bit idle();
    return !prod_valid;
  endfunction

  // SAMPLE
  always @(posedge sample_tick)
    taken = rst_n && prod_valid && prod_ready;

  // DRIVE
  always @(posedge drive_tick) begin
    ticks++;
    if (taken) begin
      prod_valid = 0;
      sent++;
      taken = 0;
    end
    if (!rst_n && !hold_in_reset)
      prod_valid = 0;
    if (!prod_valid && offer_percent > 0 && limit != 0 && (offer_parity < 0 || ticks % 2 == offer_parity) &&
        chance(offer_percent)) begin
      prod_data = next_data();
      prod_mask = next_mask();
      prod_tag = {8'(random32()), 16'(serial)};
      serial++;
      if (limit > 0)
        limit--;
      prod_valid = 1;
    end
  end

endmodule
