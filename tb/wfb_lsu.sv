module wfb_lsu
  import wfb_model::*;
(
  input  logic         rst_n,
  input  logic         sample_tick,
  input  logic         drive_tick,
  input  logic         lsu_spill_valid,
  output logic         lsu_spill_ready,
  input  logic [47:0]  lsu_spill_addr,
  input  logic [511:0] lsu_spill_data,
  output logic         lsu_spill_ack,
  input  logic         lsu_fill_req_valid,
  output logic         lsu_fill_req_ready,
  input  logic [47:0]  lsu_fill_req_addr,
  output logic         lsu_fill_valid,
  input  logic         lsu_fill_ready,
  output logic [511:0] lsu_fill_data
);

  // POLICY
  int spill_ready_percent = 100;
  int ack_delay_max = 4;
  bit hold_acks = 0;
  int fill_req_ready_percent = 100;
  int fill_delay_max = 8;
  int fill_valid_percent = 100;
  bit hold_fills = 0;
  int fill_beat_budget = -1;        // fill beats still to send, negative for no limit
  bit stray_ack = 0;                // one acknowledgement with no beat outstanding
  bit stray_fill = 0;               // one fill beat with no request outstanding

  logic [511:0] memory[longint];
  longint ack_due[$];
  logic [47:0] fill_beat_addr[$];
  longint fill_beat_due[$];
  longint now = 0;
  bit spill_taken = 0;
  bit fill_req_taken = 0;
  bit fill_taken = 0;
  bit stray_fill_on = 0;

  initial begin
    lsu_spill_ready = 0;
    lsu_spill_ack = 0;
    lsu_fill_req_ready = 0;
    lsu_fill_valid = 0;
    lsu_fill_data = '0;
  end

  function automatic bit idle();
    return ack_due.size() == 0 && fill_beat_addr.size() == 0 && !lsu_fill_valid;
  endfunction

  // SAMPLE
  always @(posedge sample_tick) begin
    now++;
    spill_taken = rst_n && lsu_spill_valid && lsu_spill_ready;
    fill_req_taken = rst_n && lsu_fill_req_valid && lsu_fill_req_ready;
    fill_taken = rst_n && lsu_fill_valid && lsu_fill_ready && !stray_fill_on;
    if (spill_taken) begin
      memory[longint'(lsu_spill_addr)] = lsu_spill_data;
      ack_due.push_back(now + 1 + random_below(ack_delay_max + 1));
    end
    if (fill_req_taken) begin
      automatic longint due = now + 1 + random_below(fill_delay_max + 1);
      for (int beat = 0; beat < 3; beat++) begin
        fill_beat_addr.push_back(lsu_fill_req_addr + 48'(64 * beat));
        fill_beat_due.push_back(due);
      end
    end
  end

  // DRIVE
  // On a core reset the unit drops every transaction of this buffer, as the reset rule requires.
  always @(posedge drive_tick) begin
    if (!rst_n) begin
      ack_due.delete();
      fill_beat_addr.delete();
      fill_beat_due.delete();
      lsu_spill_ack = 0;
      lsu_fill_valid = 0;
      stray_fill_on = 0;
      lsu_spill_ready = chance(spill_ready_percent);
      lsu_fill_req_ready = chance(fill_req_ready_percent);
    end else begin
      lsu_spill_ready = chance(spill_ready_percent);
      lsu_fill_req_ready = chance(fill_req_ready_percent);

      lsu_spill_ack = 0;
      if (stray_ack) begin
        lsu_spill_ack = 1;
        stray_ack = 0;
      end else if (!hold_acks && ack_due.size() > 0 && ack_due[0] <= now + 1) begin
        void'(ack_due.pop_front());
        lsu_spill_ack = 1;
      end

      if (fill_taken) begin
        if (fill_beat_budget > 0)
          fill_beat_budget--;
        void'(fill_beat_addr.pop_front());
        void'(fill_beat_due.pop_front());
        lsu_fill_valid = 0;
        fill_taken = 0;
      end
      if (stray_fill_on) begin
        lsu_fill_valid = 0;
        stray_fill_on = 0;
      end
      if (!lsu_fill_valid) begin
        if (stray_fill && fill_beat_addr.size() == 0) begin
          lsu_fill_data = {16{32'hDEAD_BEEF}};
          lsu_fill_valid = 1;
          stray_fill_on = 1;
          stray_fill = 0;
        end else if (!hold_fills && fill_beat_budget != 0 && fill_beat_addr.size() > 0 && fill_beat_due[0] <= now + 1 &&
                     chance(fill_valid_percent)) begin
          automatic longint addr = longint'(fill_beat_addr[0]);
          lsu_fill_data = memory.exists(addr) ? memory[addr] : '0;
          lsu_fill_valid = 1;
        end
      end
    end
  end

endmodule
