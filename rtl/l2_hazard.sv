module l2_hazard
  import l2_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          sweep_done,

  input  logic                                          head_write,
  input  logic                                          head_bank,
  input  logic [TAG_BITS-1:0]                           head_tag,
  input  logic [SET_BITS-1:0]                           head_set,
  input  logic                                          demand_credit,
  input  logic [BANKS-1:0][SET_BITS-1:0]                scrub_set,

  input  logic [BANKS-1:0]                              s2_valid,
  input  logic [BANKS-1:0]                              s2_demand,
  input  logic [BANKS-1:0][SET_BITS-1:0]                s2_set,
  input  logic [BANKS-1:0]                              s3_write_hit,
  input  logic [BANKS-1:0][SET_BITS-1:0]                s3_set,
  input  logic [BANKS-1:0]                              tag_write_now,
  input  logic [BANKS-1:0]                              s4_merge,
  input  logic [BANKS-1:0][SET_BITS-1:0]                s4_set,
  input  logic [BANKS-1:0]                              s5_merge,
  input  logic [BANKS-1:0][SET_BITS-1:0]                s5_set,
  input  logic [BANKS-1:0]                              s6_merge,
  input  logic [BANKS-1:0][SET_BITS-1:0]                s6_set,
  input  logic [BANKS-1:0]                              slot_blocked,
  input  logic [BANKS-1:0]                              write_entry_busy,

  output logic                                          stall_head,
  output logic [BANKS-1:0]                              stall_scrub,

  output logic [BANKS-1:0][WAYS-1:0]                    s2_reserved,

  input  logic [BANKS-1:0]                              alloc_valid,
  input  logic [BANKS-1:0][TAG_BITS-1:0]                alloc_tag,
  input  logic [BANKS-1:0][SET_BITS-1:0]                alloc_set,
  input  logic [BANKS-1:0][WAY_BITS-1:0]                alloc_way,
  input  logic [BANKS-1:0]                              alloc_write,
  input  logic [BANKS-1:0][ID_BITS-1:0]                 alloc_id,
  input  logic [BANKS-1:0]                              alloc_victim_valid,
  input  logic [BANKS-1:0]                              alloc_victim_dirty,
  input  logic [BANKS-1:0][TAG_BITS-1:0]                alloc_victim_tag,
  input  logic [BANKS-1:0]                              alloc_buffered,
  output logic [BANKS-1:0][TRACKER_INDEX_BITS-1:0]      alloc_index,

  input  logic [BANKS-1:0]                              victim_buffer_free,
  output logic [BANKS-1:0]                              victim_request,
  output logic [BANKS-1:0][TRACKER_INDEX_BITS-1:0]      victim_request_index,
  output logic [BANKS-1:0][SET_BITS-1:0]                victim_request_set,
  output logic [BANKS-1:0][WAY_BITS-1:0]                victim_request_way,
  input  logic [BANKS-1:0]                              victim_grant,
  input  logic [BANKS-1:0]                              victim_loaded,
  input  logic [BANKS-1:0]                              victim_stored,
  input  logic [BANKS-1:0][TRACKER_INDEX_BITS-1:0]      victim_loaded_index,

  output logic [TRACKERS-1:0]                           tracker_request,
  output logic [TRACKERS-1:0]                           tracker_issued,
  output logic [TRACKERS-1:0][LINE_BITS-1:0]            tracker_line,
  output logic [TRACKERS-1:0][LINE_BITS-1:0]            tracker_victim_line,
  output logic [TRACKERS-1:0]                           tracker_victim_dirty,
  output logic [TRACKERS-1:0]                           tracker_write,
  output logic [TRACKERS-1:0][ID_BITS-1:0]              tracker_id,
  output logic [TRACKERS-1:0][SET_BITS-1:0]             tracker_set,
  output logic [TRACKERS-1:0][WAY_BITS-1:0]             tracker_way,
  input  logic                                          mem_issue,
  input  logic [TRACKER_BITS-1:0]                       mem_issue_tracker,
  input  logic                                          fill_start,
  input  logic [TRACKER_BITS-1:0]                       fill_start_tracker,
  input  logic [FILL_BUFFERS-1:0]                       fill_free,
  input  logic [FILL_BUFFERS-1:0]                       fill_free_bank,
  input  logic [FILL_BUFFERS-1:0][TRACKER_INDEX_BITS-1:0] fill_free_index,

  input  logic [FILL_BUFFERS-1:0]                       buffer_busy,
  input  logic [FILL_BUFFERS-1:0]                       buffer_bank,
  input  logic [FILL_BUFFERS-1:0][SET_BITS-1:0]         buffer_set,
  input  logic [FILL_BUFFERS-1:0][WAY_BITS-1:0]         buffer_way,
  input  logic [BANKS-1:0]                              fill_pending,
  input  logic [BANKS-1:0][SET_BITS-1:0]                fill_set,
  input  logic [BANKS-1:0][WAY_BITS-1:0]                fill_way,
  output logic [BANKS-1:0]                              fill_blocked,

  input  logic [BANKS-1:0]                              scrub_start,
  input  logic [BANKS-1:0][WAY_BITS-1:0]                scrub_start_way,
  input  logic [BANKS-1:0]                              scrub_line_capture,
  input  logic [BANKS-1:0]                              scrub_line_valid,
  input  logic [BANKS-1:0][TAG_BITS-1:0]                scrub_line_tag,
  input  logic [BANKS-1:0]                              scrub_done,
  input  logic [BANKS-1:0]                              scrub_writeback,
  output logic [BANKS-1:0]                              scrub_idle,
  output logic [BANKS-1:0]                              scrub_wb_request,
  output logic [BANKS-1:0]                              scrub_wb_urgent,
  input  logic [BANKS-1:0]                              scrub_wb_grant
);

  // fill trackers
  logic [TRACKERS-1:0][2:0]            state;
  logic [TRACKERS-1:0][TAG_BITS-1:0]   line_tag;
  logic [TRACKERS-1:0][SET_BITS-1:0]   line_set;
  logic [TRACKERS-1:0][WAY_BITS-1:0]   line_way;
  logic [TRACKERS-1:0]                 victim_valid;
  logic [TRACKERS-1:0]                 victim_dirty;
  logic [TRACKERS-1:0][TAG_BITS-1:0]   victim_tag;
  logic [TRACKERS-1:0]                 miss_write;
  logic [TRACKERS-1:0][ID_BITS-1:0]    request_id;
  logic [TRACKERS-1:0]                 active;

  function automatic logic tracker_bank(input int k);
    return (k >= TRACKERS_PER_BANK);
  endfunction

  always_comb begin
    for (int k = 0; k < TRACKERS; k++) begin
      active[k] = (state[k] != TRACKER_FREE);
      tracker_request[k] = (state[k] == TRACKER_REQUEST);
      tracker_issued[k] = (state[k] == TRACKER_ISSUED);
      tracker_line[k] = {line_tag[k], line_set[k], tracker_bank(k)};
      tracker_victim_line[k] = {victim_tag[k], line_set[k], tracker_bank(k)};
      tracker_victim_dirty[k] = victim_valid[k] & victim_dirty[k];
      tracker_write[k] = miss_write[k];
      tracker_id[k] = request_id[k];
      tracker_set[k] = line_set[k];
      tracker_way[k] = line_way[k];
    end
  end

  // free tracker for each bank's next miss, lowest index first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      alloc_index[b] = '0;
      for (int i = TRACKERS_PER_BANK - 1; i >= 0; i--) begin
        if (!active[b * TRACKERS_PER_BANK + i]) begin
          alloc_index[b] = TRACKER_INDEX_BITS'(i);
        end
      end
    end
  end

  // victim read waiting for its bank's buffer
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic found;
      found = 1'b0;
      victim_request_index[b] = '0;
      for (int i = TRACKERS_PER_BANK - 1; i >= 0; i--) begin
        if (state[b * TRACKERS_PER_BANK + i] == TRACKER_VICTIM_READ) begin
          found = 1'b1;
          victim_request_index[b] = TRACKER_INDEX_BITS'(i);
        end
      end
      victim_request[b] = found & victim_buffer_free[b];
      victim_request_set[b] = line_set[b * TRACKERS_PER_BANK + int'(victim_request_index[b])];
      victim_request_way[b] = line_way[b * TRACKERS_PER_BANK + int'(victim_request_index[b])];
    end
  end

  // tracker state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      for (int k = 0; k < TRACKERS; k++) begin
        int b;
        int i;
        b = k / TRACKERS_PER_BANK;
        i = k % TRACKERS_PER_BANK;
        if (alloc_valid[b] && int'(alloc_index[b]) == i) begin
          if (alloc_buffered[b]) begin
            state[k] <= TRACKER_VICTIM_WAIT;
          end else begin
            state[k] <= TRACKER_REQUEST;
          end
        end else begin
          if (victim_grant[b] && int'(victim_request_index[b]) == i) begin
            state[k] <= TRACKER_VICTIM_WAIT;
          end
          if (victim_loaded[b] && int'(victim_loaded_index[b]) == i) begin
            state[k] <= victim_stored[b] ? TRACKER_REQUEST : TRACKER_VICTIM_READ;
          end
          if (mem_issue && mem_issue_tracker == TRACKER_BITS'(k)) begin
            state[k] <= TRACKER_ISSUED;
          end
          if (fill_start && fill_start_tracker == TRACKER_BITS'(k)) begin
            state[k] <= TRACKER_FILLING;
          end
          for (int e = 0; e < FILL_BUFFERS; e++) begin
            if (fill_free[e] && int'(fill_free_bank[e]) == b && int'(fill_free_index[e]) == i) begin
              state[k] <= TRACKER_FREE;
            end
          end
        end
      end
    end
  end

  // tracker contents
  always_ff @(posedge clk) begin
    for (int k = 0; k < TRACKERS; k++) begin
      int b;
      int i;
      b = k / TRACKERS_PER_BANK;
      i = k % TRACKERS_PER_BANK;
      if (alloc_valid[b] && int'(alloc_index[b]) == i) begin
        line_tag[k] <= alloc_tag[b];
        line_set[k] <= alloc_set[b];
        line_way[k] <= alloc_way[b];
        victim_valid[k] <= alloc_victim_valid[b];
        victim_dirty[k] <= alloc_victim_dirty[b];
        victim_tag[k] <= alloc_victim_tag[b];
        miss_write[k] <= alloc_write[b];
        request_id[k] <= alloc_id[b];
      end
    end
  end

  // ways of S2's set held by fills, by their trackers or their buffers
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      s2_reserved[b] = '0;
      for (int i = 0; i < TRACKERS_PER_BANK; i++) begin
        int k;
        k = b * TRACKERS_PER_BANK + i;
        if (active[k] && line_set[k] == s2_set[b]) begin
          s2_reserved[b][line_way[k]] = 1'b1;
        end
      end
      for (int e = 0; e < FILL_BUFFERS; e++) begin
        if (buffer_busy[e] && int'(buffer_bank[e]) == b && buffer_set[e] == s2_set[b]) begin
          s2_reserved[b][buffer_way[e]] = 1'b1;
        end
      end
    end
  end

  // scrub trackers
  logic [BANKS-1:0][1:0]            scrub_state;
  logic [BANKS-1:0][SET_BITS-1:0]   scrub_location_set;
  logic [BANKS-1:0][WAY_BITS-1:0]   scrub_location_way;
  logic [BANKS-1:0][TAG_BITS-1:0]   scrub_tag;
  logic [BANKS-1:0]                 scrub_tag_valid;
  logic [BANKS-1:0][4:0]            scrub_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_state <= '0;
      scrub_tag_valid <= '0;
      scrub_wait <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (scrub_start[b]) begin
          scrub_state[b] <= SCRUB_READ;
          scrub_tag_valid[b] <= 1'b0;
        end else if (scrub_done[b]) begin
          scrub_state[b] <= scrub_writeback[b] ? SCRUB_WRITEBACK : SCRUB_IDLE;
        end else if (scrub_wb_grant[b]) begin
          scrub_state[b] <= SCRUB_IDLE;
        end
        if (scrub_line_capture[b]) begin
          scrub_tag_valid[b] <= scrub_line_valid[b];
        end
        if (scrub_state[b] != SCRUB_WRITEBACK) begin
          scrub_wait[b] <= '0;
        end else if (scrub_wait[b] != 5'd31) begin
          scrub_wait[b] <= scrub_wait[b] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (scrub_start[b]) begin
        scrub_location_set[b] <= scrub_set[b];
        scrub_location_way[b] <= scrub_start_way[b];
      end
      if (scrub_line_capture[b]) begin
        scrub_tag[b] <= scrub_line_tag[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      scrub_idle[b] = (scrub_state[b] == SCRUB_IDLE);
      scrub_wb_request[b] = (scrub_state[b] == SCRUB_WRITEBACK);
      scrub_wb_urgent[b] = (scrub_wait[b] >= 5'(SCRUB_URGENT_CYCLES)) | fill_blocked[b];
    end
  end

  // line compares of the head against every tracker
  logic [TRACKERS-1:0] fill_line_match;
  logic [BANKS-1:0]    scrub_line_match;
  logic [BANKS-1:0][2:0] free_count;
  logic [BANKS-1:0][1:0] freeing;
  logic [3:0]          reserved_count;

  always_comb begin
    for (int k = 0; k < TRACKERS; k++) begin
      logic same_set;
      same_set = active[k] & (line_set[k] == head_set) & (tracker_bank(k) == head_bank);
      fill_line_match[k] = same_set & ((line_tag[k] == head_tag) | (victim_valid[k] & (victim_tag[k] == head_tag)));
    end
    for (int b = 0; b < BANKS; b++) begin
      scrub_line_match[b] = (scrub_state[b] != SCRUB_IDLE) & scrub_tag_valid[b] & (b == int'(head_bank))
                          & (scrub_location_set[b] == head_set) & (scrub_tag[b] == head_tag);
    end
    for (int b = 0; b < BANKS; b++) begin
      free_count[b] = '0;
      for (int i = 0; i < TRACKERS_PER_BANK; i++) begin
        free_count[b] = free_count[b] + {2'b0, ~active[b * TRACKERS_PER_BANK + i]};
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      freeing[b] = '0;
      for (int e = 0; e < FILL_BUFFERS; e++) begin
        freeing[b] = freeing[b] + {1'b0, fill_free[e] & (int'(fill_free_bank[e]) == b)};
      end
    end
    reserved_count = '0;
    for (int k = 0; k < TRACKERS; k++) begin
      reserved_count = reserved_count + {3'b0, active[k] & (line_set[k] == head_set) & (tracker_bank(k) == head_bank)};
    end
    for (int e = 0; e < FILL_BUFFERS; e++) begin
      reserved_count = reserved_count + {3'b0, buffer_busy[e] & (buffer_set[e] == head_set) & (buffer_bank[e] == head_bank)};
    end
  end

  function automatic logic bank_busy(input int b, input logic [SET_BITS-1:0] set);
    return (s2_valid[b] & (s2_set[b] == set))
         | (s3_write_hit[b] & (s3_set[b] == set))
         | (s4_merge[b] & (s4_set[b] == set))
         | (s5_merge[b] & (s5_set[b] == set))
         | (s6_merge[b] & (s6_set[b] == set))
         | tag_write_now[b]
         | slot_blocked[b];
  endfunction

  // s1 stall
  // Every term is a compare with registered state. A demand write waits for a
  // pending scrub write-back of its line, and a fill write waits for one at
  // its location.
  always_comb begin
    logic no_tracker;
    no_tracker = ({1'b0, free_count[head_bank]} + {2'b0, freeing[head_bank]}) <= {3'b0, s2_demand[head_bank]};
    stall_head = ~sweep_done
               | bank_busy(int'(head_bank), head_set)
               | (|fill_line_match)
               | (head_write & (|scrub_line_match))
               | (head_write & write_entry_busy[head_bank])
               | no_tracker
               | (reserved_count >= 4'(WAYS))
               | ~demand_credit;
    for (int b = 0; b < BANKS; b++) begin
      stall_scrub[b] = ~sweep_done | bank_busy(b, scrub_set[b]);
      fill_blocked[b] = fill_pending[b] & (scrub_state[b] != SCRUB_IDLE)
                      & (scrub_location_set[b] == fill_set[b]) & (scrub_location_way[b] == fill_way[b]);
    end
  end

  // checks
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      alloc_valid[b] |-> !active[b * TRACKERS_PER_BANK + int'(alloc_index[b])]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      scrub_start[b] |-> scrub_state[b] == SCRUB_IDLE);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      scrub_wb_grant[b] |-> scrub_state[b] == SCRUB_WRITEBACK);
  end
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mem_issue |-> state[mem_issue_tracker] == TRACKER_REQUEST || state[mem_issue_tracker] == TRACKER_VICTIM_WAIT);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fill_start |-> state[fill_start_tracker] == TRACKER_ISSUED);

endmodule
