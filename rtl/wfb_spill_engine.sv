// Spill and fill engine moving whole records between the spine and the load-store unit.
module wfb_spill_engine
  import wfb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic [47:8]                  spill_base,

  // RING SIDE
  output logic                         spill_room,
  input  logic                         spill_capture,
  input  logic [SLICES*SPINE_BITS-1:0] spill_words,
  input  logic [LANES-1:0]             spill_mask,
  input  logic [23:0]                  spill_tag,
  output logic                         fill_pending,
  output logic [SLICES*SPINE_BITS-1:0] fill_words,
  output logic [LANES-1:0]             fill_mask,
  output logic [23:0]                  fill_tag,
  output logic [5:0]                   fill_index,
  input  logic                         fill_grant,
  input  logic                         fill_enable,
  output logic [6:0]                   spilled_count,
  output logic                         spill_busy,
  output logic                         ev_spill,
  output logic                         ev_fill,
  output logic                         lsu_error,

  // LOAD-STORE UNIT
  output logic                         lsu_spill_valid,
  input  logic                         lsu_spill_ready,
  output logic [47:0]                  lsu_spill_addr,
  output logic [511:0]                 lsu_spill_data,
  input  logic                         lsu_spill_ack,
  output logic                         lsu_fill_req_valid,
  input  logic                         lsu_fill_req_ready,
  output logic [47:0]                  lsu_fill_req_addr,
  input  logic                         lsu_fill_valid,
  output logic                         lsu_fill_ready,
  input  logic [511:0]                 lsu_fill_data,

  // BIST
  input  logic                         bist_active,
  input  logic [1:0]                   bist_op,
  input  logic [7:0]                   bist_addr,
  input  logic                         bist_data,
  output logic [1:0]                   bist_fail
);

  // The engine sees no spill grant, only the capture. A record granted in a room cycle must
  // therefore be captured within this many cycles, and room is not offered again before it
  // has been counted.
  localparam int CAPTURE_WINDOW = 6;

  localparam int META_BITS = 120;                     // parity, mask and tag of beat 2

  // BEAT LAYOUT
  // Beats 0 and 1 carry the data bits of slices 0 and 1, then 2 and 3. Beat 2 carries parity
  // pairs in 63:0, the mask in 95:64 and the tag in 119:96.
  logic [511:0]         spine_beat0;
  logic [511:0]         spine_beat1;
  logic [META_BITS-1:0] spine_meta;
  logic [511:0]         fill_beat0;
  logic [511:0]         fill_beat1;
  logic [META_BITS-1:0] fill_meta;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    for (genvar word = 0; word < SLICE_LANES; word++) begin : g_word
      localparam int SPINE_AT = SPINE_BITS * slice + WORD_BITS * word;
      localparam int DATA_AT = 256 * (slice % 2) + 32 * word;
      localparam int PARITY_AT = 16 * slice + 2 * word;

      if (slice < 2) begin : g_low
        assign spine_beat0[DATA_AT +: 32] = spill_words[SPINE_AT +: 32];
        assign fill_words[SPINE_AT +: 32] = fill_beat0[DATA_AT +: 32];
      end else begin : g_high
        assign spine_beat1[DATA_AT +: 32] = spill_words[SPINE_AT +: 32];
        assign fill_words[SPINE_AT +: 32] = fill_beat1[DATA_AT +: 32];
      end

      assign spine_meta[PARITY_AT +: 2] = spill_words[SPINE_AT + 32 +: 2];
      assign fill_words[SPINE_AT + 32 +: 2] = fill_meta[PARITY_AT +: 2];
    end
  end

  assign spine_meta[95:64] = spill_mask;
  assign spine_meta[119:96] = spill_tag;
  assign fill_mask = fill_meta[95:64];
  assign fill_tag = fill_meta[119:96];

  // CAPTURE REGISTER
  logic                 capture_clk;
  logic [511:0]         capture_beat0;
  logic [511:0]         capture_beat1;
  logic [META_BITS-1:0] capture_meta;

  wfb_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (spill_capture),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_beat0 <= spine_beat0;
    capture_beat1 <= spine_beat1;
    capture_meta <= spine_meta;
  end

  // IMAGE COUNTERS
  // Spill images pass through capture, staging write and readout in order, so counts modulo 16
  // track the eight spill buffers. The readout count also gives the image index.
  logic [3:0] capture_count;
  logic [3:0] written_count;
  logic [1:0] capture_beat;
  logic [5:0] readout_count;
  logic [1:0] readout_beat;
  logic [3:0] spill_buffers_used;
  logic       capture_waiting;

  assign spill_buffers_used = capture_count - readout_count[3:0];
  assign capture_waiting = capture_count != written_count;

  // SPILL ROOM
  logic [2:0] room_timer;
  logic       room_next;

  assign room_next = !spill_room && room_timer == 3'd0 && !capture_waiting && spill_buffers_used < 4'd8
                     && !spilled_count[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_room <= 1'b0;
      room_timer <= 3'd0;
    end else begin
      spill_room <= room_next;
      if (spill_room) begin
        room_timer <= 3'(CAPTURE_WINDOW);
      end else if (room_timer != 3'd0) begin
        room_timer <= room_timer - 3'd1;
      end
    end
  end

  // STAGING ACCESS REQUESTS
  // The buffer has one port. A fill beat is written in the cycle after it arrives, always, so
  // lsu_fill_ready never has to look ahead. Fill reads come next because a consumer waits on
  // them, then spill readout, then the staging of a captured record.
  logic       fill_beat_valid;
  logic [1:0] received_beat;
  logic [3:0] received_count;
  logic [5:0] loaded_count;
  logic [1:0] load_beat;
  logic       fill_full;
  logic       spill_inflight;
  logic       fill_read_request;
  logic       spill_read_request;
  logic       fill_read_go;
  logic       spill_read_go;
  logic       capture_write_go;

  assign fill_read_request = received_count != loaded_count[3:0] && !fill_full;
  assign spill_read_request = readout_count[3:0] != written_count && !lsu_spill_valid && !spill_inflight;

  assign fill_read_go = fill_read_request && !fill_beat_valid;
  assign spill_read_go = spill_read_request && !fill_beat_valid && !fill_read_request;
  assign capture_write_go = capture_waiting && !fill_beat_valid && !fill_read_request && !spill_read_request;

  // STAGING SRAMS
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [511:0] ram_write_data;
  logic [511:0] ram_read_data;
  logic [511:0] fill_beat_data;
  logic [511:0] capture_word;

  always_comb begin
    if (fill_beat_valid) begin
      ram_address = {1'b1, received_count[2:0], received_beat};
    end else if (fill_read_request) begin
      ram_address = {1'b1, loaded_count[2:0], load_beat};
    end else if (spill_read_request) begin
      ram_address = {1'b0, readout_count[2:0], readout_beat};
    end else begin
      ram_address = {1'b0, written_count[2:0], capture_beat};
    end
  end

  always_comb begin
    case (capture_beat)
      2'd0:    capture_word = capture_beat0;
      2'd1:    capture_word = capture_beat1;
      default: capture_word = {{(512 - META_BITS){1'b0}}, capture_meta};
    endcase
  end

  assign ram_enable = fill_beat_valid || fill_read_request || spill_read_request || capture_waiting;
  assign ram_write = fill_beat_valid || capture_write_go;
  assign ram_write_data = fill_beat_valid ? fill_beat_data : capture_word;

  wfb_stage_ram u_stage_low (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (ram_enable),
    .write       (ram_write),
    .address     (ram_address),
    .write_data  (ram_write_data[255:0]),
    .read_data   (ram_read_data[255:0]),
    .bist_active (bist_active),
    .bist_op     (bist_op),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail[0])
  );

  wfb_stage_ram u_stage_high (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (ram_enable),
    .write       (ram_write),
    .address     (ram_address),
    .write_data  (ram_write_data[511:256]),
    .read_data   (ram_read_data[511:256]),
    .bist_active (bist_active),
    .bist_op     (bist_op),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail[1])
  );

  // CAPTURE AND STAGING WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_count <= 4'd0;
      written_count <= 4'd0;
      capture_beat <= 2'd0;
    end else begin
      if (spill_capture) begin
        capture_count <= capture_count + 4'd1;
      end
      if (capture_write_go) begin
        if (capture_beat == 2'd2) begin
          capture_beat <= 2'd0;
          written_count <= written_count + 4'd1;
        end else begin
          capture_beat <= capture_beat + 2'd1;
        end
      end
    end
  end

  // SPILL READOUT
  // A beat is read only when the output register is empty and no read is in flight. That gives
  // one beat every three cycles, which is still faster than the staging port allows, since a
  // record's round trip takes twelve staging accesses.
  logic [1:0] inflight_beat;
  logic [5:0] inflight_index;
  logic [6:0] request_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_count <= 6'd0;
      readout_beat <= 2'd0;
      spill_inflight <= 1'b0;
    end else begin
      spill_inflight <= spill_read_go;
      if (spill_read_go) begin
        if (readout_beat == 2'd2) begin
          readout_beat <= 2'd0;
          readout_count <= readout_count + 6'd1;
        end else begin
          readout_beat <= readout_beat + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spill_read_go) begin
      inflight_beat <= readout_beat;
      inflight_index <= readout_count;
    end
  end

  // IMAGE ADDRESSES
  // An image lies at base + 256 * index. The index only reaches bits 13:8, so the upper bits
  // take the base or the base plus one, and no long carry follows the index.
  logic [47:14] base_high_next;
  logic [6:0]   spill_image_sum;
  logic [6:0]   fill_image_sum;

  assign base_high_next = spill_base[47:14] + 34'd1;
  assign spill_image_sum = {1'b0, spill_base[13:8]} + {1'b0, inflight_index};
  assign fill_image_sum = {1'b0, spill_base[13:8]} + {1'b0, request_count[5:0]};

  // SPILL BEAT OUTPUT
  logic spill_out_clk;

  wfb_clock_gate u_spill_out_gate (
    .clk       (clk),
    .enable    (spill_inflight),
    .test_mode (test_mode),
    .gated_clk (spill_out_clk)
  );

  always_ff @(posedge spill_out_clk) begin
    lsu_spill_data <= ram_read_data;
    lsu_spill_addr <= {spill_image_sum[6] ? base_high_next : spill_base[47:14], spill_image_sum[5:0], inflight_beat, 6'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lsu_spill_valid <= 1'b0;
    end else if (spill_inflight) begin
      lsu_spill_valid <= 1'b1;
    end else if (lsu_spill_ready) begin
      lsu_spill_valid <= 1'b0;
    end
  end

  // SPILL ACKNOWLEDGES
  // The transfer and the acknowledge are both registered before counting, so an acknowledge in
  // the cycle of its own beat's transfer still finds nothing outstanding and is an error.
  logic       spill_sent;
  logic       ack_seen;
  logic       ack_taken;
  logic [7:0] unacked;
  logic [1:0] acked_beat;
  logic [6:0] acked_count;

  assign ack_taken = ack_seen && unacked != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_sent <= 1'b0;
      ack_seen <= 1'b0;
      unacked <= 8'd0;
      acked_beat <= 2'd0;
      acked_count <= 7'd0;
    end else begin
      spill_sent <= lsu_spill_valid && lsu_spill_ready;
      ack_seen <= lsu_spill_ack;
      if (spill_sent && !ack_taken) begin
        unacked <= unacked + 8'd1;
      end else if (!spill_sent && ack_taken) begin
        unacked <= unacked - 8'd1;
      end
      if (ack_taken) begin
        if (acked_beat == 2'd2) begin
          acked_beat <= 2'd0;
          acked_count <= acked_count + 7'd1;
        end else begin
          acked_beat <= acked_beat + 2'd1;
        end
      end
    end
  end

  // FILL REQUESTS
  // Requests follow spill order, and the request count is the image index. The counts are
  // seven bits wide so that 64 acknowledged images waiting for fills differ from none.
  logic [3:0] fill_buffers_used;
  logic       fill_issue;
  logic       request_clk;

  assign fill_buffers_used = request_count[3:0] - loaded_count[3:0];
  assign fill_issue = !lsu_fill_req_valid && acked_count != request_count && fill_enable
                      && fill_buffers_used < 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= 7'd0;
      lsu_fill_req_valid <= 1'b0;
    end else begin
      if (fill_issue) begin
        request_count <= request_count + 7'd1;
        lsu_fill_req_valid <= 1'b1;
      end else if (lsu_fill_req_ready) begin
        lsu_fill_req_valid <= 1'b0;
      end
    end
  end

  wfb_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (fill_issue),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    lsu_fill_req_addr <= {fill_image_sum[6] ? base_high_next : spill_base[47:14], fill_image_sum[5:0], 8'd0};
  end

  // FILL BEATS
  // Three beats are expected for each request taken. The count is settled from registered
  // events, so the late port inputs only reach lsu_fill_ready, which is the registered form of
  // "a beat is expected". A beat that arrives while it is low is unexpected.
  logic       request_taken;
  logic       request_seen;
  logic       beat_taken;
  logic [4:0] expected_beats;
  logic [4:0] expected_settled;
  logic       fill_in_clk;

  assign request_taken = lsu_fill_req_valid && lsu_fill_req_ready;
  assign beat_taken = lsu_fill_valid && lsu_fill_ready;
  assign expected_settled = expected_beats + (request_seen ? 5'd3 : 5'd0) - (fill_beat_valid ? 5'd1 : 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      expected_beats <= 5'd0;
      lsu_fill_ready <= 1'b0;
      fill_beat_valid <= 1'b0;
      received_beat <= 2'd0;
      received_count <= 4'd0;
    end else begin
      request_seen <= request_taken;
      expected_beats <= expected_settled;
      lsu_fill_ready <= request_taken || expected_settled[4:1] != 4'd0 || (expected_settled[0] && !beat_taken);
      fill_beat_valid <= beat_taken;
      if (fill_beat_valid) begin
        if (received_beat == 2'd2) begin
          received_beat <= 2'd0;
          received_count <= received_count + 4'd1;
        end else begin
          received_beat <= received_beat + 2'd1;
        end
      end
    end
  end

  wfb_clock_gate u_fill_in_gate (
    .clk       (clk),
    .enable    (lsu_fill_ready),
    .test_mode (test_mode),
    .gated_clk (fill_in_clk)
  );

  always_ff @(posedge fill_in_clk) begin
    fill_beat_data <= lsu_fill_data;
  end

  // FILL REGISTER LOAD
  // The three reads of the next image start two cycles after a grant, so the fill register
  // holds its words for the three cycles that the ring's fill write needs them.
  logic       fill_inflight;
  logic [1:0] fill_inflight_beat;
  logic       fill_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_count <= 6'd0;
      load_beat <= 2'd0;
      fill_inflight <= 1'b0;
      fill_full <= 1'b0;
      fill_pending <= 1'b0;
      fill_hold <= 1'b0;
    end else begin
      fill_inflight <= fill_read_go;
      fill_hold <= fill_grant;
      if (fill_read_go) begin
        if (load_beat == 2'd2) begin
          load_beat <= 2'd0;
          loaded_count <= loaded_count + 6'd1;
        end else begin
          load_beat <= load_beat + 2'd1;
        end
      end
      if (fill_read_go && load_beat == 2'd2) begin
        fill_full <= 1'b1;
      end else if (fill_hold) begin
        fill_full <= 1'b0;
      end
      if (fill_inflight && fill_inflight_beat == 2'd2) begin
        fill_pending <= 1'b1;
      end else if (fill_grant) begin
        fill_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_read_go) begin
      fill_inflight_beat <= load_beat;
    end
    if (fill_read_go && load_beat == 2'd2) begin
      fill_index <= loaded_count;
    end
  end

  // FILL REGISTER
  logic [2:0] fill_section_clk;

  for (genvar beat = 0; beat < 3; beat++) begin : g_fill_gate
    wfb_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_inflight && fill_inflight_beat == 2'(beat)),
      .test_mode (test_mode),
      .gated_clk (fill_section_clk[beat])
    );
  end

  always_ff @(posedge fill_section_clk[0]) begin
    fill_beat0 <= ram_read_data;
  end

  always_ff @(posedge fill_section_clk[1]) begin
    fill_beat1 <= ram_read_data;
  end

  always_ff @(posedge fill_section_clk[2]) begin
    fill_meta <= ram_read_data[META_BITS-1:0];
  end

  // RECORD COUNT AND STATUS
  // Every beat, acknowledge and fill belongs to a record that is still counted here, so the
  // count alone tells whether the engine is busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spilled_count <= 7'd0;
    end else if (spill_capture && !fill_grant) begin
      spilled_count <= spilled_count + 7'd1;
    end else if (!spill_capture && fill_grant) begin
      spilled_count <= spilled_count - 7'd1;
    end
  end

  assign spill_busy = spilled_count != 7'd0;
  assign ev_spill = spill_capture;
  assign ev_fill = fill_grant;

  // PROTOCOL ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lsu_error <= 1'b0;
    end else begin
      lsu_error <= (ack_seen && unacked == 8'd0) || (lsu_fill_valid && !lsu_fill_ready);
    end
  end

endmodule
