module gavle_l2
  import l2_pkg::*;
#(
  parameter int WORDS_PER_CYCLE = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  input  logic                      xbar_req_valid,
  output logic                      xbar_req_ready,
  input  logic                      xbar_req_write,
  input  logic [47:0]               xbar_req_addr,
  input  logic [5:0]                xbar_req_id,
  input  logic                      xbar_req_last,
  input  logic [255:0]              xbar_req_wdata,
  input  logic [31:0]               xbar_req_wmask,
  output logic                      xbar_rsp_valid,
  input  logic                      xbar_rsp_ready,
  output logic [5:0]                xbar_rsp_id,
  output logic                      xbar_rsp_last,
  output logic                      xbar_rsp_error,
  output logic [255:0]              xbar_rsp_rdata,

  output logic                      mem_req_valid,
  input  logic                      mem_req_ready,
  output logic [38:0]               mem_req_line,
  output logic [3:0]                mem_req_id,
  output logic                      mem_req_last,
  output logic                      mem_req_victim,
  output logic [38:0]               mem_req_victim_line,
  output logic [255:0]              mem_req_wdata,
  output logic                      mem_req_poison,
  input  logic                      mem_fill_valid,
  output logic                      mem_fill_ready,
  input  logic [3:0]                mem_fill_id,
  input  logic                      mem_fill_last,
  input  logic [255:0]              mem_fill_data,
  input  logic                      mem_fill_poison,

  input  logic                      ring_in_valid,
  input  logic [7:0]                ring_in_data,
  output logic                      ring_out_valid,
  output logic [7:0]                ring_out_data,

  input  logic                      scan_en,
  input  logic                      scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]               scan_out
);

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // resets, synchronized and held inactive in scan mode
  logic core_reset_sync;
  logic ring_reset_sync;
  logic core_rst_n;
  logic ring_domain_rst_n;

  l2_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_reset_sync)
  );

  l2_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_reset_sync)
  );

  assign core_rst_n = core_reset_sync | scan_mode;
  assign ring_domain_rst_n = ring_reset_sync | scan_mode;

  // crossbar port
  logic                                   head_valid;
  logic                                   head_write;
  logic [ID_BITS-1:0]                     head_id;
  logic [TAG_BITS-1:0]                    head_tag;
  logic [SET_BITS-1:0]                    head_set;
  logic                                   head_bank;
  logic [DATA_BITS-1:0]                   head_wdata;
  logic [MASK_BITS-1:0]                   head_wmask;
  logic                                   head_accept;
  logic                                   demand_credit;
  logic                                   fill_credit_grant;
  logic                                   fill_rsp_first;
  logic                                   fill_rsp_last;
  logic [ID_BITS-1:0]                     fill_rsp_id;
  logic                                   fill_rsp_error;
  logic [BEAT_BITS-1:0]                   fill_rsp_data;
  logic                                   sweep_done;
  logic [BANKS-1:0]                       sweep_done_bank;

  assign sweep_done = &sweep_done_bank;

  // S1
  logic [BANKS-1:0]                       candidate_valid;
  logic [BANKS-1:0][SET_BITS-1:0]         candidate_set;
  logic [BANKS-1:0]                       s1_pass;
  logic [BANKS-1:0]                       s1_scrub;
  logic [BANKS-1:0]                       s1_write;
  logic [BANKS-1:0][ID_BITS-1:0]          s1_id;
  logic [BANKS-1:0][TAG_BITS-1:0]         s1_tag;
  logic [BANKS-1:0][WAY_BITS-1:0]         s1_scrub_way;
  logic                                   stall_head;
  logic [BANKS-1:0]                       stall_scrub;

  // scrub requests
  logic [BANKS-1:0]                       scrub_request;
  logic [BANKS-1:0]                       scrub_urgent;
  logic [BANKS-1:0][SET_BITS-1:0]         scrub_set;
  logic [BANKS-1:0][WAY_BITS-1:0]         scrub_way;
  logic [BANKS-1:0]                       scrub_accept;
  logic [BANKS-1:0]                       scrub_idle;

  // bank pipeline state
  logic [BANKS-1:0]                       s2_valid;
  logic [BANKS-1:0]                       s2_demand;
  logic [BANKS-1:0][SET_BITS-1:0]         s2_set;
  logic [BANKS-1:0][WAYS-1:0]             s2_reserved;
  logic [BANKS-1:0]                       s3_write_hit;
  logic [BANKS-1:0][SET_BITS-1:0]         s3_set;
  logic [BANKS-1:0]                       tag_write_now;
  logic [BANKS-1:0]                       s4_merge;
  logic [BANKS-1:0][SET_BITS-1:0]         s4_set;
  logic [BANKS-1:0]                       s5_merge;
  logic [BANKS-1:0][SET_BITS-1:0]         s5_set;
  logic [BANKS-1:0]                       s6_merge;
  logic [BANKS-1:0][SET_BITS-1:0]         s6_set;
  logic [BANKS-1:0]                       slot_blocked;
  logic [BANKS-1:0]                       write_entry_busy;
  logic [BANKS-1:0]                       victim_stored;
  logic [BANKS-1:0]                       scrub_line_capture;
  logic [BANKS-1:0]                       scrub_line_valid;
  logic [BANKS-1:0][TAG_BITS-1:0]         scrub_line_tag;

  // fill tracker allocation
  logic [BANKS-1:0][TRACKER_INDEX_BITS-1:0] alloc_index;
  logic [BANKS-1:0]                       victim_buffer_free;
  logic [BANKS-1:0]                       alloc_valid;
  logic [BANKS-1:0][TAG_BITS-1:0]         alloc_tag;
  logic [BANKS-1:0][WAY_BITS-1:0]         alloc_way;
  logic [BANKS-1:0]                       alloc_write;
  logic [BANKS-1:0][ID_BITS-1:0]          alloc_id;
  logic [BANKS-1:0]                       alloc_victim_valid;
  logic [BANKS-1:0]                       alloc_victim_dirty;
  logic [BANKS-1:0][TAG_BITS-1:0]         alloc_victim_tag;
  logic [BANKS-1:0]                       alloc_buffered;
  logic [BANKS-1:0][DATA_BITS-1:0]        alloc_wdata;
  logic [BANKS-1:0][MASK_BITS-1:0]        alloc_wmask;
  logic [BANKS-1:0]                       miss_release;

  // bank arbiter requests
  logic [BANKS-1:0]                       fill_pending;
  logic [BANKS-1:0]                       fill_blocked;
  logic [BANKS-1:0]                       fill_request;
  logic [BANKS-1:0][SET_BITS-1:0]         fill_set;
  logic [BANKS-1:0][WAY_BITS-1:0]         fill_way;
  logic [BANKS-1:0]                       fill_cancel;
  logic [BANKS-1:0]                       fill_hold;
  logic [FILL_BUFFERS-1:0]                buffer_busy;
  logic [FILL_BUFFERS-1:0]                buffer_bank;
  logic [FILL_BUFFERS-1:0][SET_BITS-1:0]  buffer_set;
  logic [FILL_BUFFERS-1:0][WAY_BITS-1:0]  buffer_way;
  logic [FILL_BUFFERS-1:0]                fill_free;
  logic [FILL_BUFFERS-1:0]                fill_free_bank;
  logic [FILL_BUFFERS-1:0][TRACKER_INDEX_BITS-1:0] fill_free_index;
  logic [BANKS-1:0][SET_BITS-1:0]         fill_write_set;
  logic [BANKS-1:0][WAY_BITS-1:0]         fill_write_way;
  logic [BANKS-1:0][DATA_BITS-1:0]        fill_data;
  logic [BANKS-1:0][CHECK_BITS-1:0]       fill_check;
  logic [BANKS-1:0]                       fill_grant;
  logic [BANKS-1:0]                       victim_request;
  logic [BANKS-1:0][SET_BITS-1:0]         victim_request_set;
  logic [BANKS-1:0][WAY_BITS-1:0]         victim_request_way;
  logic [BANKS-1:0][TRACKER_INDEX_BITS-1:0] victim_request_index;
  logic [BANKS-1:0]                       victim_grant;
  logic [BANKS-1:0]                       scrub_wb_request;
  logic [BANKS-1:0]                       scrub_wb_urgent;
  logic [BANKS-1:0]                       scrub_wb_grant;

  assign fill_request = fill_pending & ~fill_blocked;

  // bank results
  logic [BANKS-1:0]                       rsp_valid;
  logic [BANKS-1:0]                       rsp_read;
  logic [BANKS-1:0]                       rsp_error;
  logic [BANKS-1:0][ID_BITS-1:0]          rsp_id;
  logic [BANKS-1:0][DATA_BITS-1:0]        rsp_data;
  logic [BANKS-1:0]                       victim_valid;
  logic [BANKS-1:0][TRACKER_INDEX_BITS-1:0] victim_index;
  logic [BANKS-1:0]                       victim_poison;
  logic [BANKS-1:0][DATA_BITS-1:0]        victim_data;
  logic [BANKS-1:0]                       scrub_done;
  logic [BANKS-1:0]                       scrub_writeback;

  // findings
  logic [BANKS-1:0][2:0]                  tag_corrected_count;
  logic [BANKS-1:0][2:0]                  tag_uncorrectable_count;
  logic [BANKS-1:0]                       tag_error_valid;
  logic [BANKS-1:0]                       tag_error_uncorrectable;
  logic [BANKS-1:0][WAY_BITS-1:0]         tag_error_way;
  logic [BANKS-1:0][3:0]                  data_corrected_count;
  logic [BANKS-1:0][3:0]                  data_uncorrectable_count;
  logic [BANKS-1:0]                       data_error_valid;
  logic [BANKS-1:0]                       data_error_uncorrectable;
  logic [BANKS-1:0][SET_BITS-1:0]         data_error_set;
  logic [BANKS-1:0][WAY_BITS-1:0]         data_error_way;
  logic [BANKS-1:0][2:0]                  data_error_word;

  // memory side trackers
  logic [TRACKERS-1:0]                    tracker_request;
  logic [TRACKERS-1:0]                    tracker_issued;
  logic [TRACKERS-1:0][LINE_BITS-1:0]     tracker_line;
  logic [TRACKERS-1:0][LINE_BITS-1:0]     tracker_victim_line;
  logic [TRACKERS-1:0]                    tracker_victim_dirty;
  logic [TRACKERS-1:0]                    tracker_write;
  logic [TRACKERS-1:0][ID_BITS-1:0]       tracker_id;
  logic [TRACKERS-1:0][SET_BITS-1:0]      tracker_set;
  logic [TRACKERS-1:0][WAY_BITS-1:0]      tracker_way;
  logic                                   mem_issue;
  logic [TRACKER_BITS-1:0]                mem_issue_tracker;
  logic                                   fill_start;
  logic [TRACKER_BITS-1:0]                fill_start_tracker;

  // ring
  logic                                   scrub_enable;
  logic [15:0]                            scrub_interval;
  logic [BANKS-1:0][3:0]                  corr_data_count;
  logic [BANKS-1:0][2:0]                  corr_tag_count;
  logic [BANKS-1:0][3:0]                  uncorr_count;
  logic [BANKS-1:0]                       error_valid;
  logic [BANKS-1:0]                       error_uncorrectable;
  logic [BANKS-1:0]                       error_tag;
  logic [BANKS-1:0][5:0]                  error_set;
  logic [BANKS-1:0][1:0]                  error_way;
  logic [BANKS-1:0][2:0]                  error_word;

  l2_xbar_port u_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .sweep_done        (sweep_done),
    .xbar_req_valid    (xbar_req_valid),
    .xbar_req_ready    (xbar_req_ready),
    .xbar_req_write    (xbar_req_write),
    .xbar_req_addr     (xbar_req_addr),
    .xbar_req_id       (xbar_req_id),
    .xbar_req_last     (xbar_req_last),
    .xbar_req_wdata    (xbar_req_wdata),
    .xbar_req_wmask    (xbar_req_wmask),
    .xbar_rsp_valid    (xbar_rsp_valid),
    .xbar_rsp_ready    (xbar_rsp_ready),
    .xbar_rsp_id       (xbar_rsp_id),
    .xbar_rsp_last     (xbar_rsp_last),
    .xbar_rsp_error    (xbar_rsp_error),
    .xbar_rsp_rdata    (xbar_rsp_rdata),
    .head_valid        (head_valid),
    .head_write        (head_write),
    .head_id           (head_id),
    .head_tag          (head_tag),
    .head_set          (head_set),
    .head_bank         (head_bank),
    .head_wdata        (head_wdata),
    .head_wmask        (head_wmask),
    .head_accept       (head_accept),
    .demand_credit     (demand_credit),
    .bank_rsp_valid    (rsp_valid),
    .bank_rsp_read     (rsp_read),
    .bank_rsp_error    (rsp_error),
    .bank_rsp_id       (rsp_id),
    .bank_rsp_data     (rsp_data),
    .bank_miss_release (miss_release),
    .fill_credit_grant (fill_credit_grant),
    .fill_rsp_first    (fill_rsp_first),
    .fill_rsp_last     (fill_rsp_last),
    .fill_rsp_id       (fill_rsp_id),
    .fill_rsp_error    (fill_rsp_error),
    .fill_rsp_data     (fill_rsp_data)
  );

  l2_steer u_steer (
    .head_valid      (head_valid),
    .head_write      (head_write),
    .head_id         (head_id),
    .head_tag        (head_tag),
    .head_set        (head_set),
    .head_bank       (head_bank),
    .head_accept     (head_accept),
    .scrub_request   (scrub_request),
    .scrub_urgent    (scrub_urgent),
    .scrub_set       (scrub_set),
    .scrub_way       (scrub_way),
    .scrub_accept    (scrub_accept),
    .stall_head      (stall_head),
    .stall_scrub     (stall_scrub),
    .candidate_valid (candidate_valid),
    .candidate_set   (candidate_set),
    .s1_pass         (s1_pass),
    .s1_scrub        (s1_scrub),
    .s1_write        (s1_write),
    .s1_id           (s1_id),
    .s1_tag          (s1_tag),
    .s1_scrub_way    (s1_scrub_way)
  );

  l2_hazard u_hazard (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .sweep_done           (sweep_done),
    .head_write           (head_write),
    .head_bank            (head_bank),
    .head_tag             (head_tag),
    .head_set             (head_set),
    .demand_credit        (demand_credit),
    .scrub_set            (scrub_set),
    .s2_valid             (s2_valid),
    .s2_demand            (s2_demand),
    .s2_set               (s2_set),
    .s3_write_hit         (s3_write_hit),
    .s3_set               (s3_set),
    .tag_write_now        (tag_write_now),
    .s4_merge             (s4_merge),
    .s4_set               (s4_set),
    .s5_merge             (s5_merge),
    .s5_set               (s5_set),
    .s6_merge             (s6_merge),
    .s6_set               (s6_set),
    .slot_blocked         (slot_blocked),
    .write_entry_busy     (write_entry_busy),
    .stall_head           (stall_head),
    .stall_scrub          (stall_scrub),
    .s2_reserved          (s2_reserved),
    .alloc_valid          (alloc_valid),
    .alloc_tag            (alloc_tag),
    .alloc_set            (s3_set),
    .alloc_way            (alloc_way),
    .alloc_write          (alloc_write),
    .alloc_id             (alloc_id),
    .alloc_victim_valid   (alloc_victim_valid),
    .alloc_victim_dirty   (alloc_victim_dirty),
    .alloc_victim_tag     (alloc_victim_tag),
    .alloc_buffered       (alloc_buffered),
    .alloc_index          (alloc_index),
    .victim_buffer_free   (victim_buffer_free),
    .victim_request       (victim_request),
    .victim_request_index (victim_request_index),
    .victim_request_set   (victim_request_set),
    .victim_request_way   (victim_request_way),
    .victim_grant         (victim_grant),
    .victim_loaded        (victim_valid),
    .victim_stored        (victim_stored),
    .victim_loaded_index  (victim_index),
    .tracker_request      (tracker_request),
    .tracker_issued       (tracker_issued),
    .tracker_line         (tracker_line),
    .tracker_victim_line  (tracker_victim_line),
    .tracker_victim_dirty (tracker_victim_dirty),
    .tracker_write        (tracker_write),
    .tracker_id           (tracker_id),
    .tracker_set          (tracker_set),
    .tracker_way          (tracker_way),
    .mem_issue            (mem_issue),
    .mem_issue_tracker    (mem_issue_tracker),
    .fill_start           (fill_start),
    .fill_start_tracker   (fill_start_tracker),
    .fill_free            (fill_free),
    .fill_free_bank       (fill_free_bank),
    .fill_free_index      (fill_free_index),
    .buffer_busy          (buffer_busy),
    .buffer_bank          (buffer_bank),
    .buffer_set           (buffer_set),
    .buffer_way           (buffer_way),
    .fill_pending         (fill_pending),
    .fill_set             (fill_set),
    .fill_way             (fill_way),
    .fill_blocked         (fill_blocked),
    .scrub_start          (scrub_accept),
    .scrub_start_way      (scrub_way),
    .scrub_line_capture   (scrub_line_capture),
    .scrub_line_valid     (scrub_line_valid),
    .scrub_line_tag       (scrub_line_tag),
    .scrub_done           (scrub_done),
    .scrub_writeback      (scrub_writeback),
    .scrub_idle           (scrub_idle),
    .scrub_wb_request     (scrub_wb_request),
    .scrub_wb_urgent      (scrub_wb_urgent),
    .scrub_wb_grant       (scrub_wb_grant)
  );

  l2_bank #(
    .WORDS_PER_CYCLE (WORDS_PER_CYCLE)
  ) u_bank0 (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .sweep_done               (sweep_done_bank[0]),
    .candidate_valid          (candidate_valid[0]),
    .candidate_set            (candidate_set[0]),
    .s1_pass                  (s1_pass[0]),
    .s1_scrub                 (s1_scrub[0]),
    .s1_write                 (s1_write[0]),
    .s1_id                    (s1_id[0]),
    .s1_tag                   (s1_tag[0]),
    .s1_scrub_way             (s1_scrub_way[0]),
    .s1_wdata                 (head_wdata),
    .s1_wmask                 (head_wmask),
    .s2_valid                 (s2_valid[0]),
    .s2_demand                (s2_demand[0]),
    .s2_set                   (s2_set[0]),
    .s2_reserved              (s2_reserved[0]),
    .s3_write_hit             (s3_write_hit[0]),
    .s3_set                   (s3_set[0]),
    .tag_write_now            (tag_write_now[0]),
    .s4_merge                 (s4_merge[0]),
    .s4_set                   (s4_set[0]),
    .s5_merge                 (s5_merge[0]),
    .s5_set                   (s5_set[0]),
    .s6_merge                 (s6_merge[0]),
    .s6_set                   (s6_set[0]),
    .slot_blocked             (slot_blocked[0]),
    .write_entry_busy         (write_entry_busy[0]),
    .scrub_line_capture       (scrub_line_capture[0]),
    .scrub_line_valid         (scrub_line_valid[0]),
    .scrub_line_tag           (scrub_line_tag[0]),
    .alloc_index              (alloc_index[0]),
    .alloc_valid              (alloc_valid[0]),
    .alloc_tag                (alloc_tag[0]),
    .alloc_way                (alloc_way[0]),
    .alloc_write              (alloc_write[0]),
    .alloc_id                 (alloc_id[0]),
    .alloc_victim_valid       (alloc_victim_valid[0]),
    .alloc_victim_dirty       (alloc_victim_dirty[0]),
    .alloc_victim_tag         (alloc_victim_tag[0]),
    .alloc_buffered           (alloc_buffered[0]),
    .alloc_wdata              (alloc_wdata[0]),
    .alloc_wmask              (alloc_wmask[0]),
    .miss_release             (miss_release[0]),
    .fill_request             (fill_request[0]),
    .fill_set                 (fill_write_set[0]),
    .fill_way                 (fill_write_way[0]),
    .fill_data                (fill_data[0]),
    .fill_check               (fill_check[0]),
    .fill_grant               (fill_grant[0]),
    .fill_cancel              (fill_cancel[0]),
    .fill_hold                (fill_hold[0]),
    .victim_request           (victim_request[0]),
    .victim_request_set       (victim_request_set[0]),
    .victim_request_way       (victim_request_way[0]),
    .victim_request_index     (victim_request_index[0]),
    .victim_grant             (victim_grant[0]),
    .scrub_wb_request         (scrub_wb_request[0]),
    .scrub_wb_urgent          (scrub_wb_urgent[0]),
    .scrub_wb_grant           (scrub_wb_grant[0]),
    .rsp_valid                (rsp_valid[0]),
    .rsp_read                 (rsp_read[0]),
    .rsp_error                (rsp_error[0]),
    .rsp_id                   (rsp_id[0]),
    .rsp_data                 (rsp_data[0]),
    .victim_valid             (victim_valid[0]),
    .victim_index             (victim_index[0]),
    .victim_poison            (victim_poison[0]),
    .victim_data              (victim_data[0]),
    .scrub_done               (scrub_done[0]),
    .scrub_writeback          (scrub_writeback[0]),
    .tag_corrected_count      (tag_corrected_count[0]),
    .tag_uncorrectable_count  (tag_uncorrectable_count[0]),
    .tag_error_valid          (tag_error_valid[0]),
    .tag_error_uncorrectable  (tag_error_uncorrectable[0]),
    .tag_error_way            (tag_error_way[0]),
    .data_corrected_count     (data_corrected_count[0]),
    .data_uncorrectable_count (data_uncorrectable_count[0]),
    .data_error_valid         (data_error_valid[0]),
    .data_error_uncorrectable (data_error_uncorrectable[0]),
    .data_error_set           (data_error_set[0]),
    .data_error_way           (data_error_way[0]),
    .data_error_word          (data_error_word[0])
  );

  l2_bank #(
    .WORDS_PER_CYCLE (WORDS_PER_CYCLE)
  ) u_bank1 (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .sweep_done               (sweep_done_bank[1]),
    .candidate_valid          (candidate_valid[1]),
    .candidate_set            (candidate_set[1]),
    .s1_pass                  (s1_pass[1]),
    .s1_scrub                 (s1_scrub[1]),
    .s1_write                 (s1_write[1]),
    .s1_id                    (s1_id[1]),
    .s1_tag                   (s1_tag[1]),
    .s1_scrub_way             (s1_scrub_way[1]),
    .s1_wdata                 (head_wdata),
    .s1_wmask                 (head_wmask),
    .s2_valid                 (s2_valid[1]),
    .s2_demand                (s2_demand[1]),
    .s2_set                   (s2_set[1]),
    .s2_reserved              (s2_reserved[1]),
    .s3_write_hit             (s3_write_hit[1]),
    .s3_set                   (s3_set[1]),
    .tag_write_now            (tag_write_now[1]),
    .s4_merge                 (s4_merge[1]),
    .s4_set                   (s4_set[1]),
    .s5_merge                 (s5_merge[1]),
    .s5_set                   (s5_set[1]),
    .s6_merge                 (s6_merge[1]),
    .s6_set                   (s6_set[1]),
    .slot_blocked             (slot_blocked[1]),
    .write_entry_busy         (write_entry_busy[1]),
    .scrub_line_capture       (scrub_line_capture[1]),
    .scrub_line_valid         (scrub_line_valid[1]),
    .scrub_line_tag           (scrub_line_tag[1]),
    .alloc_index              (alloc_index[1]),
    .alloc_valid              (alloc_valid[1]),
    .alloc_tag                (alloc_tag[1]),
    .alloc_way                (alloc_way[1]),
    .alloc_write              (alloc_write[1]),
    .alloc_id                 (alloc_id[1]),
    .alloc_victim_valid       (alloc_victim_valid[1]),
    .alloc_victim_dirty       (alloc_victim_dirty[1]),
    .alloc_victim_tag         (alloc_victim_tag[1]),
    .alloc_buffered           (alloc_buffered[1]),
    .alloc_wdata              (alloc_wdata[1]),
    .alloc_wmask              (alloc_wmask[1]),
    .miss_release             (miss_release[1]),
    .fill_request             (fill_request[1]),
    .fill_set                 (fill_write_set[1]),
    .fill_way                 (fill_write_way[1]),
    .fill_data                (fill_data[1]),
    .fill_check               (fill_check[1]),
    .fill_grant               (fill_grant[1]),
    .fill_cancel              (fill_cancel[1]),
    .fill_hold                (fill_hold[1]),
    .victim_request           (victim_request[1]),
    .victim_request_set       (victim_request_set[1]),
    .victim_request_way       (victim_request_way[1]),
    .victim_request_index     (victim_request_index[1]),
    .victim_grant             (victim_grant[1]),
    .scrub_wb_request         (scrub_wb_request[1]),
    .scrub_wb_urgent          (scrub_wb_urgent[1]),
    .scrub_wb_grant           (scrub_wb_grant[1]),
    .rsp_valid                (rsp_valid[1]),
    .rsp_read                 (rsp_read[1]),
    .rsp_error                (rsp_error[1]),
    .rsp_id                   (rsp_id[1]),
    .rsp_data                 (rsp_data[1]),
    .victim_valid             (victim_valid[1]),
    .victim_index             (victim_index[1]),
    .victim_poison            (victim_poison[1]),
    .victim_data              (victim_data[1]),
    .scrub_done               (scrub_done[1]),
    .scrub_writeback          (scrub_writeback[1]),
    .tag_corrected_count      (tag_corrected_count[1]),
    .tag_uncorrectable_count  (tag_uncorrectable_count[1]),
    .tag_error_valid          (tag_error_valid[1]),
    .tag_error_uncorrectable  (tag_error_uncorrectable[1]),
    .tag_error_way            (tag_error_way[1]),
    .data_corrected_count     (data_corrected_count[1]),
    .data_uncorrectable_count (data_uncorrectable_count[1]),
    .data_error_valid         (data_error_valid[1]),
    .data_error_uncorrectable (data_error_uncorrectable[1]),
    .data_error_set           (data_error_set[1]),
    .data_error_way           (data_error_way[1]),
    .data_error_word          (data_error_word[1])
  );

  l2_fill_victim u_fill (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .sweep_done           (sweep_done),
    .mem_req_valid        (mem_req_valid),
    .mem_req_ready        (mem_req_ready),
    .mem_req_line         (mem_req_line),
    .mem_req_id           (mem_req_id),
    .mem_req_last         (mem_req_last),
    .mem_req_victim       (mem_req_victim),
    .mem_req_victim_line  (mem_req_victim_line),
    .mem_req_wdata        (mem_req_wdata),
    .mem_req_poison       (mem_req_poison),
    .mem_fill_valid       (mem_fill_valid),
    .mem_fill_ready       (mem_fill_ready),
    .mem_fill_id          (mem_fill_id),
    .mem_fill_last        (mem_fill_last),
    .mem_fill_data        (mem_fill_data),
    .mem_fill_poison      (mem_fill_poison),
    .tracker_request      (tracker_request),
    .tracker_issued       (tracker_issued),
    .tracker_line         (tracker_line),
    .tracker_victim_line  (tracker_victim_line),
    .tracker_victim_dirty (tracker_victim_dirty),
    .tracker_write        (tracker_write),
    .tracker_id           (tracker_id),
    .tracker_set          (tracker_set),
    .tracker_way          (tracker_way),
    .mem_issue            (mem_issue),
    .mem_issue_tracker    (mem_issue_tracker),
    .fill_start           (fill_start),
    .fill_start_tracker   (fill_start_tracker),
    .alloc_valid          (alloc_valid),
    .alloc_write          (alloc_write),
    .alloc_index          (alloc_index),
    .alloc_wdata          (alloc_wdata),
    .alloc_wmask          (alloc_wmask),
    .victim_grant         (victim_grant),
    .victim_grant_index   (victim_request_index),
    .victim_valid         (victim_valid),
    .victim_index         (victim_index),
    .victim_poison        (victim_poison),
    .victim_data          (victim_data),
    .victim_buffer_free   (victim_buffer_free),
    .victim_stored        (victim_stored),
    .fill_pending         (fill_pending),
    .fill_set             (fill_set),
    .fill_way             (fill_way),
    .fill_cancel          (fill_cancel),
    .fill_hold            (fill_hold),
    .buffer_busy          (buffer_busy),
    .buffer_bank_out      (buffer_bank),
    .buffer_set_out       (buffer_set),
    .buffer_way_out       (buffer_way),
    .fill_free            (fill_free),
    .fill_free_bank       (fill_free_bank),
    .fill_free_index      (fill_free_index),
    .fill_write_set       (fill_write_set),
    .fill_write_way       (fill_write_way),
    .fill_data            (fill_data),
    .fill_check           (fill_check),
    .fill_grant           (fill_grant),
    .fill_credit_grant    (fill_credit_grant),
    .fill_rsp_first       (fill_rsp_first),
    .fill_rsp_last        (fill_rsp_last),
    .fill_rsp_id          (fill_rsp_id),
    .fill_rsp_error       (fill_rsp_error),
    .fill_rsp_data        (fill_rsp_data)
  );

  l2_scrub u_scrub (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .sweep_done               (sweep_done),
    .scrub_enable             (scrub_enable),
    .scrub_interval           (scrub_interval),
    .scrub_idle               (scrub_idle),
    .scrub_accept             (scrub_accept),
    .scrub_request            (scrub_request),
    .scrub_urgent             (scrub_urgent),
    .scrub_set                (scrub_set),
    .scrub_way                (scrub_way),
    .tag_corrected_count      (tag_corrected_count),
    .tag_uncorrectable_count  (tag_uncorrectable_count),
    .tag_error_valid          (tag_error_valid),
    .tag_error_uncorrectable  (tag_error_uncorrectable),
    .tag_error_set            (s3_set),
    .tag_error_way            (tag_error_way),
    .data_corrected_count     (data_corrected_count),
    .data_uncorrectable_count (data_uncorrectable_count),
    .data_error_valid         (data_error_valid),
    .data_error_uncorrectable (data_error_uncorrectable),
    .data_error_set           (data_error_set),
    .data_error_way           (data_error_way),
    .data_error_word          (data_error_word),
    .corr_data_count          (corr_data_count),
    .corr_tag_count           (corr_tag_count),
    .uncorr_count             (uncorr_count),
    .error_valid              (error_valid),
    .error_uncorrectable      (error_uncorrectable),
    .error_tag                (error_tag),
    .error_set                (error_set),
    .error_way                (error_way),
    .error_word               (error_word)
  );

  l2_ring u_ring (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_domain_rst_n),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scrub_enable        (scrub_enable),
    .scrub_interval      (scrub_interval),
    .corr_data_count     (corr_data_count),
    .corr_tag_count      (corr_tag_count),
    .uncorr_count        (uncorr_count),
    .error_valid         (error_valid),
    .error_uncorrectable (error_uncorrectable),
    .error_tag           (error_tag),
    .error_set           (error_set),
    .error_way           (error_way),
    .error_word          (error_word)
  );

endmodule
