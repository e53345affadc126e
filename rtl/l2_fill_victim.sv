module l2_fill_victim
  import l2_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      sweep_done,

  output logic                                      mem_req_valid,
  input  logic                                      mem_req_ready,
  output logic [LINE_BITS-1:0]                      mem_req_line,
  output logic [TRACKER_BITS-1:0]                   mem_req_id,
  output logic                                      mem_req_last,
  output logic                                      mem_req_victim,
  output logic [LINE_BITS-1:0]                      mem_req_victim_line,
  output logic [BEAT_BITS-1:0]                      mem_req_wdata,
  output logic                                      mem_req_poison,

  input  logic                                      mem_fill_valid,
  output logic                                      mem_fill_ready,
  input  logic [TRACKER_BITS-1:0]                   mem_fill_id,
  input  logic                                      mem_fill_last,
  input  logic [BEAT_BITS-1:0]                      mem_fill_data,
  input  logic                                      mem_fill_poison,

  input  logic [TRACKERS-1:0]                       tracker_request,
  input  logic [TRACKERS-1:0]                       tracker_issued,
  input  logic [TRACKERS-1:0][LINE_BITS-1:0]        tracker_line,
  input  logic [TRACKERS-1:0][LINE_BITS-1:0]        tracker_victim_line,
  input  logic [TRACKERS-1:0]                       tracker_victim_dirty,
  input  logic [TRACKERS-1:0]                       tracker_write,
  input  logic [TRACKERS-1:0][ID_BITS-1:0]          tracker_id,
  input  logic [TRACKERS-1:0][SET_BITS-1:0]         tracker_set,
  input  logic [TRACKERS-1:0][WAY_BITS-1:0]         tracker_way,
  output logic                                      mem_issue,
  output logic [TRACKER_BITS-1:0]                   mem_issue_tracker,
  output logic                                      fill_start,
  output logic [TRACKER_BITS-1:0]                   fill_start_tracker,

  input  logic [BANKS-1:0]                          alloc_valid,
  input  logic [BANKS-1:0]                          alloc_write,
  input  logic [BANKS-1:0][TRACKER_INDEX_BITS-1:0]  alloc_index,
  input  logic [BANKS-1:0][DATA_BITS-1:0]           alloc_wdata,
  input  logic [BANKS-1:0][MASK_BITS-1:0]           alloc_wmask,

  input  logic [BANKS-1:0]                          victim_grant,
  input  logic [BANKS-1:0][TRACKER_INDEX_BITS-1:0]  victim_grant_index,
  input  logic [BANKS-1:0]                          victim_valid,
  input  logic [BANKS-1:0][TRACKER_INDEX_BITS-1:0]  victim_index,
  input  logic [BANKS-1:0]                          victim_poison,
  input  logic [BANKS-1:0][DATA_BITS-1:0]           victim_data,
  output logic [BANKS-1:0]                          victim_buffer_free,
  output logic [BANKS-1:0]                          victim_stored,

  output logic [BANKS-1:0]                          fill_pending,
  output logic [BANKS-1:0][SET_BITS-1:0]            fill_set,
  output logic [BANKS-1:0][WAY_BITS-1:0]            fill_way,
  output logic [BANKS-1:0]                          fill_cancel,
  output logic [BANKS-1:0]                          fill_hold,
  output logic [FILL_BUFFERS-1:0]                   buffer_busy,
  output logic [FILL_BUFFERS-1:0]                   buffer_bank_out,
  output logic [FILL_BUFFERS-1:0][SET_BITS-1:0]     buffer_set_out,
  output logic [FILL_BUFFERS-1:0][WAY_BITS-1:0]     buffer_way_out,
  output logic [FILL_BUFFERS-1:0]                   fill_free,
  output logic [FILL_BUFFERS-1:0]                   fill_free_bank,
  output logic [FILL_BUFFERS-1:0][TRACKER_INDEX_BITS-1:0] fill_free_index,
  output logic [BANKS-1:0][SET_BITS-1:0]            fill_write_set,
  output logic [BANKS-1:0][WAY_BITS-1:0]            fill_write_way,
  output logic [BANKS-1:0][DATA_BITS-1:0]           fill_data,
  output logic [BANKS-1:0][CHECK_BITS-1:0]          fill_check,
  input  logic [BANKS-1:0]                          fill_grant,

  input  logic                                      fill_credit_grant,
  output logic                                      fill_rsp_first,
  output logic                                      fill_rsp_last,
  output logic [ID_BITS-1:0]                        fill_rsp_id,
  output logic                                      fill_rsp_error,
  output logic [BEAT_BITS-1:0]                      fill_rsp_data
);

  localparam logic [2:0] FILL_EMPTY = 3'd0;
  localparam logic [2:0] FILL_LOADING = 3'd1;
  localparam logic [2:0] FILL_COMPLETE = 3'd2;
  localparam logic [2:0] FILL_GRANTED = 3'd3;
  localparam logic [2:0] FILL_EARLY = 3'd4;
  localparam logic [2:0] FILL_WRITING = 3'd5;
  localparam logic [1:0] BUFFER_EMPTY = 2'd0;
  localparam logic [1:0] BUFFER_RESERVED = 2'd1;
  localparam logic [1:0] BUFFER_FULL = 2'd2;

  // write-miss data held for each tracker
  logic [TRACKERS-1:0][DATA_BITS-1:0] miss_data;
  logic [TRACKERS-1:0][MASK_BITS-1:0] miss_mask;

  for (genvar k = 0; k < TRACKERS; k++) begin : g_miss
    localparam int B = k / TRACKERS_PER_BANK;
    localparam int I = k % TRACKERS_PER_BANK;
    logic                 miss_clk;
    logic [DATA_BITS-1:0] data_q;
    logic [MASK_BITS-1:0] mask_q;

    l2_clock_gate u_gate (
      .clk       (clk),
      .enable    (alloc_valid[B] & alloc_write[B] & (alloc_index[B] == TRACKER_INDEX_BITS'(I))),
      .scan_en   (scan_en),
      .gated_clk (miss_clk)
    );

    always_ff @(posedge miss_clk) begin
      data_q <= alloc_wdata[B];
      mask_q <= alloc_wmask[B];
    end

    assign miss_data[k] = data_q;
    assign miss_mask[k] = mask_q;
  end

  // fill beat register
  logic                    beat_valid;
  logic [TRACKER_BITS-1:0] beat_id;
  logic                    beat_last;
  logic                    beat_poison;
  logic [BEAT_BITS-1:0]    beat_data;
  logic                    fill_take;

  assign fill_take = mem_fill_valid & mem_fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_take;
    end
  end

  // the beat register takes the port pins, so it stays on the ungated clock
  always_ff @(posedge clk) begin
    if (fill_take) begin
      beat_id <= mem_fill_id;
      beat_last <= mem_fill_last;
      beat_poison <= mem_fill_poison;
      beat_data <= mem_fill_data;
    end
  end

  // fill in progress
  logic                    current_active;
  logic [TRACKER_BITS-1:0] current_tracker;
  logic                    first_beat;
  logic                    second_beat;
  logic [TRACKER_BITS-1:0] beat_tracker;
  logic                    beat_bank;
  logic                    beat_write;
  logic                    current_write;

  // A tracker's command is issued when it is loaded into the port registers,
  // and sent once its last beat is transferred, which is when the registers
  // no longer hold it (an issued tracker is never chosen again). Only a sent
  // tracker takes a first fill beat.
  logic beat_sent;
  assign beat_sent = tracker_issued[beat_id] & ~(mem_req_valid & (mem_req_id == beat_id));
  assign first_beat = beat_valid & ~beat_last & (beat_id < TRACKER_BITS'(TRACKERS)) & beat_sent;
  assign second_beat = beat_valid & beat_last & current_active;
  assign beat_tracker = beat_last ? current_tracker : beat_id;
  assign beat_bank = (beat_tracker >= TRACKER_BITS'(TRACKERS_PER_BANK));
  assign beat_write = beat_last ? current_write : tracker_write[beat_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_active <= 1'b0;
    end else if (beat_valid) begin
      current_active <= first_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      current_tracker <= beat_id;
      current_write <= tracker_write[beat_id];
    end
  end

  assign fill_start = first_beat;
  assign fill_start_tracker = beat_id;

  // merge and encode one half line
  logic [BEAT_BITS-1:0]                   half_write_data;
  logic [BEAT_MASK_BITS-1:0]              half_write_mask;
  logic [BEAT_BITS-1:0]                   half_data;
  logic [3:0]                             half_overwritten;
  logic [3:0][WORD_CHECK_BITS-1:0]        half_check;

  // the upper half of a write miss is kept from the first beat on, since its
  // tracker may be taken again before the second beat
  logic [BEAT_BITS-1:0]      current_upper_data;
  logic [BEAT_MASK_BITS-1:0] current_upper_mask;

  always_ff @(posedge clk) begin
    if (first_beat) begin
      current_upper_data <= miss_data[beat_id][DATA_BITS-1:BEAT_BITS];
      current_upper_mask <= miss_mask[beat_id][MASK_BITS-1:BEAT_MASK_BITS];
    end
  end

  assign half_write_data = beat_last ? current_upper_data : miss_data[beat_id][BEAT_BITS-1:0];
  assign half_write_mask = beat_last ? current_upper_mask : miss_mask[beat_id][BEAT_MASK_BITS-1:0];

  always_comb begin
    for (int b = 0; b < BEAT_MASK_BITS; b++) begin
      half_data[8 * b +: 8] = (beat_write & half_write_mask[b]) ? half_write_data[8 * b +: 8] : beat_data[8 * b +: 8];
    end
    for (int w = 0; w < 4; w++) begin
      half_overwritten[w] = beat_write & (&half_write_mask[8 * w +: 8]);
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_encode
    l2_data_encode u_encode (
      .data  (half_data[w * WORD_BITS +: WORD_BITS]),
      .check (half_check[w])
    );
  end

  // fill buffers, shared by both banks
  // Two buffers let fills to one bank arrive back to back, since a granted
  // buffer is read by its bank three cycles after the grant. A fill asks for
  // its data slot with its first beat. The write goes ahead when the second
  // beat follows in the next cycle, else it is cancelled and asked for again.
  logic [FILL_BUFFERS-1:0][2:0]                    buffer_state;
  logic [FILL_BUFFERS-1:0][2:0]                    buffer_state_next;
  logic [FILL_BUFFERS-1:0]                         buffer_bank;
  logic [FILL_BUFFERS-1:0][DATA_BITS-1:0]          buffer_data;
  logic [FILL_BUFFERS-1:0][CHECK_BITS-1:0]         buffer_check;
  logic [FILL_BUFFERS-1:0][SET_BITS-1:0]           buffer_set;
  logic [FILL_BUFFERS-1:0][WAY_BITS-1:0]           buffer_way;
  logic [FILL_BUFFERS-1:0][TRACKER_INDEX_BITS-1:0] buffer_index;
  logic [FILL_BUFFERS-1:0]                         load_lower;
  logic [FILL_BUFFERS-1:0]                         load_upper;
  logic [FILL_BUFFERS-1:0]                         buffer_free;
  logic [FILL_BUFFERS-1:0]                         confirm;
  logic [FILL_BUFFERS-1:0]                         cancel;
  logic                                            free_buffer;
  logic                                            current_buffer;
  logic                                            older_buffer;
  logic [BANKS-1:0]                                request_buffer;
  logic [BANKS-1:0][FILL_BUFFERS-1:0]              candidate;
  logic [BANKS-1:0]                                early;
  logic [BANKS-1:0]                                granted_first;
  logic [BANKS-1:0]                                granted_second;
  logic [BANKS-1:0]                                granted;
  logic [TRACKER_INDEX_BITS-1:0]                   beat_index;
  logic [FILL_BUFFERS-1:0]                         freed_early;

  assign beat_index = TRACKER_INDEX_BITS'(beat_bank ? beat_tracker - TRACKER_BITS'(TRACKERS_PER_BANK) : beat_tracker);

  always_comb begin
    for (int e = 0; e < FILL_BUFFERS; e++) begin
      buffer_free[e] = (buffer_state[e] == FILL_EMPTY);
    end
    free_buffer = ~buffer_free[0];
    for (int e = 0; e < FILL_BUFFERS; e++) begin
      load_lower[e] = first_beat & (free_buffer == e[0]);
      load_upper[e] = second_beat & (current_buffer == e[0]);
      confirm[e] = (buffer_state[e] == FILL_EARLY) & load_upper[e];
      cancel[e] = (buffer_state[e] == FILL_EARLY) & ~load_upper[e];
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < FILL_BUFFERS; e++) begin
        candidate[b][e] = ((buffer_state[e] == FILL_COMPLETE) | ((buffer_state[e] == FILL_LOADING) & load_upper[e]))
                        & (buffer_bank[e] == b[0]);
      end
      request_buffer[b] = candidate[b][older_buffer] ? older_buffer : ~older_buffer;
      early[b] = ~(|candidate[b]) & first_beat & (beat_bank == b[0]);
      fill_pending[b] = (|candidate[b]) | early[b];
      if (early[b]) begin
        fill_set[b] = tracker_set[beat_tracker];
        fill_way[b] = tracker_way[beat_tracker];
      end else begin
        fill_set[b] = buffer_set[request_buffer[b]];
        fill_way[b] = buffer_way[request_buffer[b]];
      end
      fill_cancel[b] = (cancel[0] & (buffer_bank[0] == b[0])) | (cancel[1] & (buffer_bank[1] == b[0]));
      // the tracker of a cancelled early grant is free already, so S1 holds
      // until the fill is granted again
      fill_hold[b] = 1'b0;
      for (int e = 0; e < FILL_BUFFERS; e++) begin
        fill_hold[b] = fill_hold[b]
                     | ((cancel[e]
                         | (freed_early[e] & ((buffer_state[e] == FILL_LOADING) | (buffer_state[e] == FILL_COMPLETE))))
                        & (buffer_bank[e] == b[0]));
      end
    end
    for (int e = 0; e < FILL_BUFFERS; e++) begin
      buffer_state_next[e] = buffer_state[e];
      if (buffer_state[e] == FILL_GRANTED) begin
        buffer_state_next[e] = FILL_WRITING;
      end
      if (buffer_state[e] == FILL_WRITING) begin
        buffer_state_next[e] = FILL_EMPTY;
      end
      if (load_lower[e]) begin
        buffer_state_next[e] = FILL_LOADING;
      end
      if (load_upper[e]) begin
        buffer_state_next[e] = FILL_COMPLETE;
      end
      if (confirm[e]) begin
        buffer_state_next[e] = FILL_WRITING;
      end
      if (cancel[e]) begin
        buffer_state_next[e] = FILL_LOADING;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (fill_grant[b] && !early[b] && request_buffer[b] == e[0]) begin
          buffer_state_next[e] = FILL_GRANTED;
        end
        if (fill_grant[b] && early[b] && free_buffer == e[0]) begin
          buffer_state_next[e] = FILL_EARLY;
        end
      end
    end
  end

  // a tracker is free once its fill write is certain
  // A miss frees its tracker when the first beat wins its data slot. If the
  // second beat is late, the bank's S1 holds until the fill is granted again,
  // so no request can read the line before the fill write.
  always_comb begin
    for (int e = 0; e < FILL_BUFFERS; e++) begin
      fill_free[e] = confirm[e] & ~freed_early[e];
      fill_free_bank[e] = buffer_bank[e];
      fill_free_index[e] = buffer_index[e];
    end
    for (int b = 0; b < BANKS; b++) begin
      if (fill_grant[b] && !early[b]) begin
        fill_free[request_buffer[b]] = ~freed_early[request_buffer[b]];
        fill_free_bank[request_buffer[b]] = b[0];
      end
      if (fill_grant[b] && early[b]) begin
        fill_free[free_buffer] = 1'b1;
        fill_free_bank[free_buffer] = b[0];
        fill_free_index[free_buffer] = beat_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_early <= '0;
    end else begin
      for (int e = 0; e < FILL_BUFFERS; e++) begin
        if (load_lower[e]) begin
          freed_early[e] <= fill_free[e];
        end
      end
    end
  end

  // a buffer keeps its way reserved until its write, since its tracker may
  // already be free
  always_comb begin
    for (int e = 0; e < FILL_BUFFERS; e++) begin
      buffer_busy[e] = (buffer_state[e] != FILL_EMPTY);
      buffer_bank_out[e] = buffer_bank[e];
      buffer_set_out[e] = buffer_set[e];
      buffer_way_out[e] = buffer_way[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state <= '0;
      current_buffer <= 1'b0;
      older_buffer <= 1'b0;
    end else begin
      buffer_state <= buffer_state_next;
      if (first_beat) begin
        current_buffer <= free_buffer;
        older_buffer <= ~free_buffer;
      end
    end
  end

  // buffer read by each bank three cycles after its grant
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (fill_grant[b]) begin
        granted_first[b] <= early[b] ? free_buffer : request_buffer[b];
      end
      granted_second[b] <= granted_first[b];
      granted[b] <= granted_second[b];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_data[b] = buffer_data[granted[b]];
      fill_check[b] = buffer_check[granted[b]];
      fill_write_set[b] = buffer_set[granted[b]];
      fill_write_way[b] = buffer_way[granted[b]];
    end
  end

  for (genvar e = 0; e < FILL_BUFFERS; e++) begin : g_buffer
    logic                          lower_clk;
    logic                          upper_clk;
    logic [BEAT_BITS-1:0]          data_lower;
    logic [BEAT_BITS-1:0]          data_upper;
    logic [CHECK_BITS/2-1:0]       check_lower;
    logic [CHECK_BITS/2-1:0]       check_upper;
    logic [3:0]                    overwritten_lower;
    logic [3:0]                    overwritten_upper;
    logic                          poison_lower;
    logic                          poison_upper;
    logic                          bank_q;
    logic [SET_BITS-1:0]           set_q;
    logic [WAY_BITS-1:0]           way_q;
    logic [TRACKER_INDEX_BITS-1:0] index_q;
    logic [CHECK_BITS-1:0]         check_clean;
    logic [WORDS-1:0]              overwritten;
    logic                          poison_line;

    l2_clock_gate u_lower_gate (
      .clk       (clk),
      .enable    (load_lower[e]),
      .scan_en   (scan_en),
      .gated_clk (lower_clk)
    );

    l2_clock_gate u_upper_gate (
      .clk       (clk),
      .enable    (load_upper[e]),
      .scan_en   (scan_en),
      .gated_clk (upper_clk)
    );

    always_ff @(posedge lower_clk) begin
      data_lower <= half_data;
      check_lower <= half_check;
      overwritten_lower <= half_overwritten;
      poison_lower <= beat_poison;
      bank_q <= beat_bank;
      set_q <= tracker_set[beat_tracker];
      way_q <= tracker_way[beat_tracker];
      index_q <= beat_index;
    end

    always_ff @(posedge upper_clk) begin
      data_upper <= half_data;
      check_upper <= half_check;
      overwritten_upper <= half_overwritten;
      poison_upper <= beat_poison;
    end

    assign buffer_data[e] = {data_upper, data_lower};
    assign buffer_bank[e] = bank_q;
    assign buffer_set[e] = set_q;
    assign buffer_way[e] = way_q;
    assign buffer_index[e] = index_q;
    assign check_clean = {check_upper, check_lower};
    assign overwritten = {overwritten_upper, overwritten_lower};

    // the line is poisoned when either beat was
    assign poison_line = poison_lower | poison_upper;

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic [WORD_CHECK_BITS-1:0] poisoned;

      l2_data_poison u_poison (
        .check    (check_clean[w * WORD_CHECK_BITS +: WORD_CHECK_BITS]),
        .poisoned (poisoned)
      );

      assign buffer_check[e][w * WORD_CHECK_BITS +: WORD_CHECK_BITS] =
        (poison_line & ~overwritten[w]) ? poisoned : check_clean[w * WORD_CHECK_BITS +: WORD_CHECK_BITS];
    end
  end

  // read-miss answers
  assign fill_rsp_first = first_beat & ~beat_write;
  assign fill_rsp_last = second_beat & ~beat_write;
  assign fill_rsp_id = tracker_id[beat_tracker];
  assign fill_rsp_error = beat_poison;
  assign fill_rsp_data = beat_data;

  // fill acceptance
  logic [1:0] fill_credits;
  logic [1:0] fill_credits_next;
  logic       middle;
  logic       middle_next;

  assign fill_credits_next = fill_credits + {1'b0, fill_credit_grant} - {1'b0, fill_rsp_first};
  assign middle_next = fill_take ? ~mem_fill_last : middle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credits <= '0;
      middle <= 1'b0;
      mem_fill_ready <= 1'b0;
    end else begin
      fill_credits <= fill_credits_next;
      middle <= middle_next;
      mem_fill_ready <= sweep_done
                      & (middle_next
                         | ((fill_credits_next != '0)
                            & ((buffer_state_next[0] == FILL_EMPTY) | (buffer_state_next[0] == FILL_WRITING)
                               | (buffer_state_next[1] == FILL_EMPTY) | (buffer_state_next[1] == FILL_WRITING))));
    end
  end

  // victim buffers, two for each bank
  logic [BANKS-1:0][VICTIM_ENTRIES-1:0][1:0]                    victim_state;
  logic [BANKS-1:0][VICTIM_ENTRIES-1:0][TRACKER_INDEX_BITS-1:0] victim_owner;
  logic [BANKS-1:0][VICTIM_ENTRIES-1:0][DATA_BITS-1:0]          victim_line_data;
  logic [BANKS-1:0][VICTIM_ENTRIES-1:0]                         victim_line_poison;
  logic [BANKS-1:0]                                             reserve;
  logic [BANKS-1:0][TRACKER_INDEX_BITS-1:0]                     reserve_owner;
  logic [BANKS-1:0]                                             reserve_entry;
  logic [BANKS-1:0][VICTIM_ENTRIES-1:0]                         load_entry;
  logic [BANKS-1:0][VICTIM_ENTRIES-1:0]                         release_entry;

  // A victim line leaving S5 takes an empty entry, or falls back to a later
  // read of its own when both are taken. A fallback read reserves its entry
  // when it is granted.
  logic [BANKS-1:0][VICTIM_ENTRIES-1:0]                         entry_empty;
  logic [BANKS-1:0][VICTIM_ENTRIES-1:0]                         fallback_hit;
  logic [BANKS-1:0]                                             arrival_takes;
  logic [BANKS-1:0]                                             arrival_entry;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < VICTIM_ENTRIES; e++) begin
        entry_empty[b][e] = (victim_state[b][e] == BUFFER_EMPTY);
        fallback_hit[b][e] = victim_valid[b] & (victim_state[b][e] == BUFFER_RESERVED) & (victim_owner[b][e] == victim_index[b]);
      end
      arrival_entry[b] = ~entry_empty[b][0];
      arrival_takes[b] = victim_valid[b] & ~(|fallback_hit[b]) & (|entry_empty[b]);
      victim_stored[b] = (|fallback_hit[b]) | arrival_takes[b];
      for (int e = 0; e < VICTIM_ENTRIES; e++) begin
        load_entry[b][e] = fallback_hit[b][e] | (arrival_takes[b] & (arrival_entry[b] == e[0]));
      end
      reserve[b] = victim_grant[b];
      reserve_owner[b] = victim_grant_index[b];
      reserve_entry[b] = arrival_takes[b] ? ~arrival_entry[b] : ~entry_empty[b][0];
      victim_buffer_free[b] = arrival_takes[b] ? (&entry_empty[b]) : (|entry_empty[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_state <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int e = 0; e < VICTIM_ENTRIES; e++) begin
          if (reserve[b] && reserve_entry[b] == e[0]) begin
            victim_state[b][e] <= BUFFER_RESERVED;
          end else if (load_entry[b][e]) begin
            victim_state[b][e] <= BUFFER_FULL;
          end else if (release_entry[b][e]) begin
            victim_state[b][e] <= BUFFER_EMPTY;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < VICTIM_ENTRIES; e++) begin
        if (reserve[b] && reserve_entry[b] == e[0]) begin
          victim_owner[b][e] <= reserve_owner[b];
        end
        if (arrival_takes[b] && arrival_entry[b] == e[0]) begin
          victim_owner[b][e] <= victim_index[b];
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_victim
    for (genvar e = 0; e < VICTIM_ENTRIES; e++) begin : g_entry
      logic                 victim_clk;
      logic [DATA_BITS-1:0] data_q;
      logic                 poison_q;

      l2_clock_gate u_gate (
        .clk       (clk),
        .enable    (load_entry[b][e]),
        .scan_en   (scan_en),
        .gated_clk (victim_clk)
      );

      always_ff @(posedge victim_clk) begin
        data_q <= victim_data[b];
        poison_q <= victim_poison[b];
      end

      assign victim_line_data[b][e] = data_q;
      assign victim_line_poison[b][e] = poison_q;
    end
  end

  logic advance;

  // memory command, round robin over trackers with a command ready
  // A dirty miss may also go out in the cycle its victim line leaves S5, with
  // the first half and the poison taken straight from the bank.
  logic                          second_pending;
  logic                          second_bank;
  logic                          second_entry;
  logic [TRACKER_BITS-1:0]       pointer;
  logic [TRACKERS-1:0]           arriving;
  logic [TRACKERS-1:0]           fill_open;
  logic                          found;
  logic [TRACKER_BITS-1:0]       chosen;
  logic                          chosen_bank;
  logic [TRACKER_INDEX_BITS-1:0] chosen_index;
  logic                          chosen_arriving;
  logic                          chosen_entry;
  logic                          chosen_dirty;
  logic                          chosen_poison;
  logic [BEAT_BITS-1:0]          chosen_lower;

  // A miss frees its tracker with its first fill beat, so a command that
  // reuses the number waits until that fill's second beat is in.
  always_comb begin
    for (int k = 0; k < TRACKERS; k++) begin
      int b;
      b = k / TRACKERS_PER_BANK;
      arriving[k] = arrival_takes[b] & (int'(victim_index[b]) == k % TRACKERS_PER_BANK);
      fill_open[k] = current_active & (current_tracker == TRACKER_BITS'(k)) & ~second_beat;
    end
    found = 1'b0;
    chosen = '0;
    for (int offset = TRACKERS - 1; offset >= 0; offset--) begin
      int k;
      k = int'(pointer) + offset;
      if (k >= TRACKERS) begin
        k = k - TRACKERS;
      end
      if ((tracker_request[k] || arriving[k]) && !fill_open[k]) begin
        found = 1'b1;
        chosen = TRACKER_BITS'(k);
      end
    end
    chosen_bank = (chosen >= TRACKER_BITS'(TRACKERS_PER_BANK));
    chosen_index = TRACKER_INDEX_BITS'(chosen_bank ? chosen - TRACKER_BITS'(TRACKERS_PER_BANK) : chosen);
    chosen_arriving = arriving[chosen];
    if (chosen_arriving) begin
      chosen_entry = load_entry[chosen_bank][1];
    end else begin
      chosen_entry = ~((victim_state[chosen_bank][0] == BUFFER_FULL) & (victim_owner[chosen_bank][0] == chosen_index));
    end
    chosen_dirty = tracker_victim_dirty[chosen];
    chosen_poison = chosen_arriving ? victim_poison[chosen_bank] : victim_line_poison[chosen_bank][chosen_entry];
    chosen_lower = chosen_arriving ? victim_data[chosen_bank][BEAT_BITS-1:0] : victim_line_data[chosen_bank][chosen_entry][BEAT_BITS-1:0];
  end

  assign advance = ~mem_req_valid | mem_req_ready;
  assign mem_issue = advance & ~second_pending & found;
  assign mem_issue_tracker = chosen;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < VICTIM_ENTRIES; e++) begin
        release_entry[b][e] = advance & second_pending & (second_bank == b[0]) & (second_entry == e[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      mem_req_id <= '0;
      mem_req_last <= 1'b0;
      mem_req_victim <= 1'b0;
      mem_req_poison <= 1'b0;
      second_pending <= 1'b0;
      second_bank <= 1'b0;
      second_entry <= 1'b0;
      pointer <= '0;
    end else if (advance) begin
      if (second_pending) begin
        mem_req_valid <= 1'b1;
        mem_req_last <= 1'b1;
        second_pending <= 1'b0;
      end else if (found) begin
        mem_req_valid <= 1'b1;
        mem_req_id <= chosen;
        mem_req_last <= ~chosen_dirty;
        mem_req_victim <= chosen_dirty;
        mem_req_poison <= chosen_dirty & chosen_poison;
        second_pending <= chosen_dirty;
        second_bank <= chosen_bank;
        second_entry <= chosen_entry;
        pointer <= (chosen == TRACKER_BITS'(TRACKERS - 1)) ? '0 : chosen + 1'b1;
      end else begin
        mem_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mem_issue) begin
      mem_req_line <= tracker_line[chosen];
      mem_req_victim_line <= tracker_victim_line[chosen];
    end
  end

  logic wdata_clk;

  l2_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (advance & (second_pending | (found & chosen_dirty))),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (second_pending) begin
      mem_req_wdata <= victim_line_data[second_bank][second_entry][DATA_BITS-1:BEAT_BITS];
    end else begin
      mem_req_wdata <= chosen_lower;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mem_issue && chosen_dirty |-> chosen_arriving || (victim_state[chosen_bank][chosen_entry] == BUFFER_FULL
                                                     && victim_owner[chosen_bank][chosen_entry] == chosen_index));
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      victim_stored[b] |-> $onehot(load_entry[b]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      reserve[b] |-> victim_buffer_free[b]);
  end
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill_rsp_first |-> fill_credits != '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) first_beat |-> buffer_free != '0);

endmodule
