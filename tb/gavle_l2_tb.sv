`timescale 1ns / 1ps

module gavle_l2_tb;

  import l2_ref_model::*;

  // clocks and resets
  real  period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // crossbar port
  logic         xbar_req_valid;
  logic         xbar_req_ready;
  logic         xbar_req_write;
  logic [47:0]  xbar_req_addr;
  logic [5:0]   xbar_req_id;
  logic         xbar_req_last;
  logic [255:0] xbar_req_wdata;
  logic [31:0]  xbar_req_wmask;
  logic         xbar_rsp_valid;
  logic         xbar_rsp_ready;
  logic [5:0]   xbar_rsp_id;
  logic         xbar_rsp_last;
  logic         xbar_rsp_error;
  logic [255:0] xbar_rsp_rdata;

  // memory port
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic [38:0]  mem_req_line;
  logic [3:0]   mem_req_id;
  logic         mem_req_last;
  logic         mem_req_victim;
  logic [38:0]  mem_req_victim_line;
  logic [255:0] mem_req_wdata;
  logic         mem_req_poison;
  logic         mem_fill_valid;
  logic         mem_fill_ready;
  logic [3:0]   mem_fill_id;
  logic         mem_fill_last;
  logic [255:0] mem_fill_data;
  logic         mem_fill_poison;

  // ring and scan
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  gavle_l2 dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .xbar_req_valid      (xbar_req_valid),
    .xbar_req_ready      (xbar_req_ready),
    .xbar_req_write      (xbar_req_write),
    .xbar_req_addr       (xbar_req_addr),
    .xbar_req_id         (xbar_req_id),
    .xbar_req_last       (xbar_req_last),
    .xbar_req_wdata      (xbar_req_wdata),
    .xbar_req_wmask      (xbar_req_wmask),
    .xbar_rsp_valid      (xbar_rsp_valid),
    .xbar_rsp_ready      (xbar_rsp_ready),
    .xbar_rsp_id         (xbar_rsp_id),
    .xbar_rsp_last       (xbar_rsp_last),
    .xbar_rsp_error      (xbar_rsp_error),
    .xbar_rsp_rdata      (xbar_rsp_rdata),
    .mem_req_valid       (mem_req_valid),
    .mem_req_ready       (mem_req_ready),
    .mem_req_line        (mem_req_line),
    .mem_req_id          (mem_req_id),
    .mem_req_last        (mem_req_last),
    .mem_req_victim      (mem_req_victim),
    .mem_req_victim_line (mem_req_victim_line),
    .mem_req_wdata       (mem_req_wdata),
    .mem_req_poison      (mem_req_poison),
    .mem_fill_valid      (mem_fill_valid),
    .mem_fill_ready      (mem_fill_ready),
    .mem_fill_id         (mem_fill_id),
    .mem_fill_last       (mem_fill_last),
    .mem_fill_data       (mem_fill_data),
    .mem_fill_poison     (mem_fill_poison),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  slice_model model;
  string      test_name;
  int         seed;
  int         failures;
  longint     cycle;
  longint     ring_cycle;
  bit         finished;
  bit         trace;

  // limits
  localparam int FAIL_LIMIT = 25;
  localparam longint RUN_CYCLE_LIMIT = 400000;
  localparam int HANG_CYCLES = 20000;
  localparam int COPY_DELAY_NS = 160;

  // reporting
  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, text, cycle);
    if (failures >= FAIL_LIMIT) begin
      finish_run();
    end
  endfunction

  function automatic void note(string text);
    $display("note %s: %s (cycle %0d)", test_name, text, cycle);
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    end
    $finish;
  endfunction

  // pseudo-random numbers
  random_source random;

  function automatic bit [31:0] random32();
    return random.next();
  endfunction

  function automatic int random_range(int low, int high);
    return random.range(low, high);
  endfunction

  function automatic line_data_t random_line();
    return random.line();
  endfunction

  function automatic bit [63:0] random_mask();
    return random.mask();
  endfunction

  // clocks
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // crossbar master
  typedef struct {
    bit         write;
    bit [47:0]  address;
    int         id;
    line_data_t data;
    bit [63:0]  mask;
    longint     not_before;
    int         gap;
    int         stream;
  } request_t;

  request_t   request_queue [$];
  int         request_beat;
  int         request_gap_left;
  bit         id_taken [64];
  int         id_stream [64];
  int         id_latency [64];
  longint     id_accept_cycle [64];
  int         id_next;
  int         last_id;
  int         write_gap_max;
  longint     last_accept_cycle;
  int         accepted_since_reset;

  // ready knobs: 0 always ready, 1 random, 2 long stretches low, 3 held low,
  // 4 (memory side) low for MEM_PAUSE_CYCLES after the last beat of each command
  int         rsp_ready_mode;
  int         rsp_stretch_left;
  bit         rsp_open;
  int         rsp_open_id;
  bit         previous_rsp_valid;
  bit         previous_rsp_ready;
  bit [5:0]   previous_rsp_id;
  bit         previous_rsp_last;
  bit         previous_rsp_error;
  bit [255:0] previous_rsp_rdata;

  // memory model
  typedef struct {
    int         id;
    line_t      line;
    line_data_t data;
    bit         poison;
    longint     due;
    bit         stray;
  } fill_t;

  fill_t      fill_queue [$];
  bit         fill_active;
  fill_t      fill_current;
  int         fill_beat;
  int         fill_gap_left;
  int         fill_latency;
  int         fill_latency_max;
  int         fill_gap_min;
  int         fill_gap_max;
  bit         fill_reorder;
  bit         fill_hold;
  int         poison_beats;
  int         mem_ready_mode;
  int         mem_stretch_left;
  localparam int MEM_PAUSE_CYCLES = 12;
  bit         tracker_active [16];
  line_t      tracker_line [16];
  int         tracker_stream [16];
  bit         command_open;
  bit [3:0]   command_id;
  line_t      command_line;
  line_t      command_victim_line;
  bit         command_poison;
  bit [255:0] command_lower;
  bit         previous_req_valid;
  bit         previous_req_ready;
  bit [3:0]   previous_req_id;
  line_t      previous_req_line;
  bit         previous_req_last;
  bit         previous_req_victim;
  line_t      previous_req_victim_line;
  bit [255:0] previous_req_wdata;
  bit         previous_req_poison;
  int         commands_for_line [line_t];
  int         victims_for_line [line_t];
  int         command_count;
  int         victim_command_count;
  longint     command_beat_cycles [$];
  longint     stray_beat_cycles [$];
  longint     fill_end_cycle [16];

  // stream figures
  localparam int STREAMS = 8;
  longint     stream_first [STREAMS];
  longint     stream_last [STREAMS];
  int         stream_beats [STREAMS];
  int         stream_kind [STREAMS];
  int         line_stream [line_t];

  localparam int KIND_RESPONSE = 0;
  localparam int KIND_REQUEST = 1;
  localparam int KIND_FILL = 2;
  localparam int KIND_VICTIM = 3;

  // reset tracking
  int         core_edge;
  int         reset_edges;
  int         first_ready_edge;
  int         first_fill_ready_edge;
  bit         valid_at_edge0;
  longint     last_activity;
  int         fill_ready_low_cycles;
  int         req_ready_low_cycles;

  function automatic void stream_clear(int stream, int kind);
    stream_first[stream] = -1;
    stream_last[stream] = -1;
    stream_beats[stream] = 0;
    stream_kind[stream] = kind;
  endfunction

  function automatic void stream_count(int stream, int kind);
    if (stream <= 0 || stream >= STREAMS || stream_kind[stream] != kind) begin
      return;
    end
    if (stream_first[stream] < 0) begin
      stream_first[stream] = cycle;
    end
    stream_last[stream] = cycle;
    stream_beats[stream]++;
  endfunction

  function automatic int stream_rate(int stream);
    longint span;
    span = stream_last[stream] - stream_first[stream] + 1;
    if (stream_first[stream] < 0 || span <= 0) begin
      return 0;
    end
    return int'((longint'(stream_beats[stream]) * 1000) / span);
  endfunction

  function automatic int stream_cycles(int stream);
    if (stream_first[stream] < 0) begin
      return 0;
    end
    return int'(stream_last[stream] - stream_first[stream] + 1);
  endfunction

  function automatic int free_id();
    for (int step = 0; step < 64; step++) begin
      int candidate;
      candidate = (id_next + step) % 64;
      if (!id_taken[candidate]) begin
        id_next = (candidate + 1) % 64;
        return candidate;
      end
    end
    return -1;
  endfunction

  // The stretch count is passed by reference, because Verilator loses the copy back of an inout
  // argument from this function, and no long stretch ever starts there.
  function automatic bit ready_value(int mode, ref int stretch_left);
    case (mode)
      0: return 1'b1;
      1: return random_range(0, 3) != 0;
      3: return 1'b0;
      4: begin
        if (stretch_left > 0) begin
          stretch_left--;
          return 1'b0;
        end
        return 1'b1;
      end
      default: begin
        if (stretch_left > 0) begin
          stretch_left--;
          return 1'b0;
        end
        if (random_range(0, 59) == 0) begin
          stretch_left = random_range(100, 400);
          return 1'b0;
        end
        return 1'b1;
      end
    endcase
  endfunction

  // reset of the bench's own port ends, together with the core
  function automatic void port_ends_reset();
    request_queue.delete();
    request_beat = 0;
    request_gap_left = 0;
    for (int id = 0; id < 64; id++) begin
      id_taken[id] = 1'b0;
    end
    rsp_open = 1'b0;
    fill_queue.delete();
    fill_active = 1'b0;
    fill_beat = 0;
    fill_gap_left = 0;
    command_open = 1'b0;
    for (int id = 0; id < 16; id++) begin
      tracker_active[id] = 1'b0;
    end
    model.core_reset();
    previous_rsp_valid = 1'b0;
    previous_req_valid = 1'b0;
    accepted_since_reset = 0;
  endfunction

  always @(negedge rst_n) begin
    xbar_req_valid <= 1'b0;
    xbar_rsp_ready <= 1'b0;
    mem_req_ready <= 1'b0;
    mem_fill_valid <= 1'b0;
    if (model != null) begin
      port_ends_reset();
    end
    reset_edges = 0;
  end

  always @(posedge rst_n) begin
    if (model != null) begin
      drive_request();
    end
  end

  // core clock edge: monitors first, then the drivers for the next cycle
  always @(posedge clk) begin
    cycle++;
    check_static_outputs();
    if (rst_n !== 1'b1) begin
      reset_edges++;
      core_edge = -1;
      if (reset_edges > 3) begin
        if (xbar_req_ready !== 1'b0 || xbar_rsp_valid !== 1'b0 || mem_req_valid !== 1'b0 || mem_fill_ready !== 1'b0) begin
          fail($sformatf("port active during core reset: req_ready=%b rsp_valid=%b mem_req_valid=%b fill_ready=%b",
                         xbar_req_ready, xbar_rsp_valid, mem_req_valid, mem_fill_ready));
        end
      end
      xbar_req_valid <= 1'b0;
      xbar_rsp_ready <= 1'b0;
      mem_req_ready <= 1'b0;
      mem_fill_valid <= 1'b0;
    end else if (model != null) begin
      reset_edges = 0;
      core_edge++;
      check_sweep();
      monitor_response();
      monitor_command();
      monitor_fill();
      monitor_request();
      drive_request();
      drive_fill();
      xbar_rsp_ready <= ready_value(rsp_ready_mode, rsp_stretch_left);
      mem_req_ready <= ready_value(mem_ready_mode, mem_stretch_left);
      check_hang();
    end
    if (cycle > RUN_CYCLE_LIMIT) begin
      fail("watchdog: run cycle limit reached");
      finish_run();
    end
  end

  function automatic void check_static_outputs();
    if (rst_n === 1'b1 && core_edge >= 0) begin
      if ($isunknown({xbar_req_ready, xbar_rsp_valid, mem_req_valid, mem_fill_ready})) begin
        fail("unknown value on a core handshake output after reset");
      end
    end
  endfunction

  // after edge 0 the tag sweep holds both ready outputs low; the first high edge lies in 64..72
  function automatic void check_sweep();
    if (core_edge == 0) begin
      first_ready_edge = -1;
      first_fill_ready_edge = -1;
      valid_at_edge0 = (xbar_req_valid === 1'b1);
    end
    if (first_ready_edge < 0) begin
      if (xbar_req_ready === 1'b1) begin
        first_ready_edge = core_edge;
        if (core_edge < 64 || core_edge > 72) begin
          fail($sformatf("xbar_req_ready first high at edge %0d after reset, expected 64 to 72", core_edge));
        end
      end else if (core_edge > 72) begin
        fail("xbar_req_ready still low at edge 73 after reset");
        first_ready_edge = core_edge;
      end
    end
    if (first_fill_ready_edge < 0) begin
      if (mem_fill_ready === 1'b1) begin
        first_fill_ready_edge = core_edge;
        if (core_edge < 64 || core_edge > 72) begin
          fail($sformatf("mem_fill_ready first high at edge %0d after reset, expected 64 to 72", core_edge));
        end
      end else if (core_edge > 72) begin
        fail("mem_fill_ready still low at edge 73 after reset");
        first_fill_ready_edge = core_edge;
      end
    end
    if (accepted_since_reset == 0 && xbar_rsp_valid === 1'b1) begin
      fail("xbar_rsp_valid high before any request was accepted after reset");
    end
    if (accepted_since_reset == 0 && mem_req_valid === 1'b1) begin
      fail("mem_req_valid high before any request was accepted after reset");
    end
  endfunction

  function automatic void check_hang();
    bit busy;
    busy = request_queue.size() > 0 || model.pending_count > 0 || fill_queue.size() > 0 || fill_active;
    if (!busy || (xbar_req_valid && xbar_req_ready) || (xbar_rsp_valid && xbar_rsp_ready)
        || (mem_req_valid && mem_req_ready) || (mem_fill_valid && mem_fill_ready) || fill_hold) begin
      last_activity = cycle;
    end else if (cycle - last_activity > HANG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles with %0d requests queued and %0d outstanding",
                     HANG_CYCLES, request_queue.size(), model.pending_count));
      finish_run();
    end
  endfunction

  // crossbar responses
  function automatic void monitor_response();
    string text;
    int    id;
    if (previous_rsp_valid && !previous_rsp_ready) begin
      if (xbar_rsp_valid !== 1'b1) begin
        fail("xbar_rsp_valid dropped before its beat was taken");
      end else if (xbar_rsp_id !== previous_rsp_id || xbar_rsp_last !== previous_rsp_last
                   || xbar_rsp_error !== previous_rsp_error || xbar_rsp_rdata !== previous_rsp_rdata) begin
        fail($sformatf("response id %0d changed while waiting for xbar_rsp_ready", previous_rsp_id));
      end
    end
    previous_rsp_valid = (xbar_rsp_valid === 1'b1);
    previous_rsp_ready = (xbar_rsp_ready === 1'b1);
    previous_rsp_id = xbar_rsp_id;
    previous_rsp_last = xbar_rsp_last;
    previous_rsp_error = xbar_rsp_error;
    previous_rsp_rdata = xbar_rsp_rdata;
    if (xbar_rsp_valid !== 1'b1) begin
      return;
    end
    id = int'(xbar_rsp_id);
    if ($isunknown({xbar_rsp_id, xbar_rsp_last, xbar_rsp_error})) begin
      fail("unknown id, last or error on a response beat");
      return;
    end
    if (!model.pending[id].active) begin
      fail($sformatf("xbar_rsp_valid with id %0d, which is not outstanding", id));
      return;
    end
    if (xbar_rsp_ready !== 1'b1) begin
      return;
    end
    if (rsp_open && id != rsp_open_id) begin
      fail($sformatf("response beat of id %0d between the two beats of read id %0d", id, rsp_open_id));
    end
    if (model.pending[id].beats == 0) begin
      id_latency[id] = int'(cycle - model.pending[id].accept_cycle);
    end
    if (trace) begin
      $display("trace %0d response id %0d last %b error %b", cycle, id, xbar_rsp_last, xbar_rsp_error);
    end
    stream_count(id_stream[id], KIND_RESPONSE);
    text = model.response(id, xbar_rsp_last, xbar_rsp_error, xbar_rsp_rdata, cycle);
    if (text != "") begin
      fail(text);
    end
    rsp_open = !xbar_rsp_last;
    rsp_open_id = id;
    if (!model.pending[id].active) begin
      id_taken[id] = 1'b0;
    end
  endfunction

  // memory commands
  function automatic void monitor_command();
    if (previous_req_valid && !previous_req_ready) begin
      if (mem_req_valid !== 1'b1) begin
        fail("mem_req_valid dropped before its beat was taken");
      end else if (mem_req_id !== previous_req_id || mem_req_line !== previous_req_line
                   || mem_req_last !== previous_req_last || mem_req_victim !== previous_req_victim
                   || (previous_req_victim && (mem_req_victim_line !== previous_req_victim_line
                       || mem_req_wdata !== previous_req_wdata || mem_req_poison !== previous_req_poison))) begin
        fail($sformatf("command for tracker %0d changed while waiting for mem_req_ready", previous_req_id));
      end
    end
    previous_req_valid = (mem_req_valid === 1'b1);
    previous_req_ready = (mem_req_ready === 1'b1);
    previous_req_id = mem_req_id;
    previous_req_line = mem_req_line;
    previous_req_last = mem_req_last;
    previous_req_victim = mem_req_victim;
    previous_req_victim_line = mem_req_victim_line;
    previous_req_wdata = mem_req_wdata;
    previous_req_poison = mem_req_poison;
    if (mem_req_valid !== 1'b1 || mem_req_ready !== 1'b1) begin
      return;
    end
    if ($isunknown({mem_req_id, mem_req_line, mem_req_last, mem_req_victim})) begin
      fail("unknown field on a command beat");
      return;
    end
    command_beat_cycles.push_back(cycle);
    if (mem_ready_mode == 4 && mem_req_last) begin
      mem_stretch_left = MEM_PAUSE_CYCLES;
    end
    if (trace) begin
      $display("trace %0d command tracker %0d line %h last %b victim %b victim_line %h poison %b",
               cycle, mem_req_id, mem_req_line, mem_req_last, mem_req_victim, mem_req_victim_line, mem_req_poison);
    end
    if (mem_req_victim) begin
      stream_count(line_stream.exists(mem_req_line) ? line_stream[mem_req_line] : 0, KIND_VICTIM);
    end
    if (!command_open) begin
      if (mem_req_victim && mem_req_last) begin
        fail($sformatf("write-back-and-read command for line %h in one beat", mem_req_line));
      end
      if (!mem_req_victim && !mem_req_last) begin
        fail($sformatf("read command for line %h with last=0", mem_req_line));
      end
      command_id = mem_req_id;
      command_line = mem_req_line;
      command_victim_line = mem_req_victim_line;
      command_poison = mem_req_poison;
      command_lower = mem_req_wdata;
      if (mem_req_victim) begin
        command_open = 1'b1;
      end else begin
        complete_command(1'b0, '0);
      end
    end else begin
      if (!mem_req_victim || !mem_req_last || mem_req_id !== command_id || mem_req_line !== command_line
          || mem_req_victim_line !== command_victim_line || mem_req_poison !== command_poison) begin
        fail($sformatf("second beat of the command for line %h does not repeat its first (victim=%b last=%b id=%0d line=%h victim_line=%h poison=%b)",
                       command_line, mem_req_victim, mem_req_last, mem_req_id, mem_req_line,
                       mem_req_victim_line, mem_req_poison));
      end
      command_open = 1'b0;
      complete_command(1'b1, {mem_req_wdata, command_lower});
    end
  endfunction

  function automatic void complete_command(bit victim, line_data_t victim_data);
    string text;
    fill_t fill;
    int    bank;
    int    same_set;
    int    same_bank;
    bank = int'(command_line[0]);
    command_count++;
    if (command_id > 11) begin
      fail($sformatf("command with tracker number %0d", command_id));
      return;
    end
    if (command_id / 6 != bank) begin
      fail($sformatf("tracker %0d used for line %h of bank %0d", command_id, command_line, bank));
    end
    if (tracker_active[command_id]) begin
      fail($sformatf("tracker %0d used again before its fill (line %h, still busy with %h)",
                     command_id, command_line, tracker_line[command_id]));
    end
    same_set = 0;
    same_bank = 0;
    for (int id = 0; id < 12; id++) begin
      if (tracker_active[id] && tracker_line[id] == command_line) begin
        fail($sformatf("second command for line %h while tracker %0d has its fill outstanding", command_line, id));
      end
      if (tracker_active[id] && tracker_line[id][6:0] == command_line[6:0]) begin
        same_set++;
      end
      if (tracker_active[id] && tracker_line[id][0] == command_line[0]) begin
        same_bank++;
      end
    end
    if (same_set >= 4) begin
      fail($sformatf("fifth outstanding fill in the set of line %h", command_line));
    end
    if (same_bank >= 6) begin
      fail($sformatf("seventh outstanding fill in bank %0d", bank));
    end
    if (commands_for_line.exists(command_line)) begin
      commands_for_line[command_line]++;
    end else begin
      commands_for_line[command_line] = 1;
    end
    if (victim) begin
      victim_command_count++;
      if (command_victim_line[6:0] != command_line[6:0]) begin
        fail($sformatf("victim line %h is not in the set of line %h", command_victim_line, command_line));
      end
      if (command_victim_line == command_line) begin
        fail($sformatf("victim line %h equals the line it reads", command_line));
      end
      if (victims_for_line.exists(command_victim_line)) begin
        victims_for_line[command_victim_line]++;
      end else begin
        victims_for_line[command_victim_line] = 1;
      end
      text = model.victim(command_victim_line, victim_data, command_poison);
      if (text != "") begin
        fail(text);
      end
    end
    text = model.line_read(command_line);
    if (text != "") begin
      fail(text);
    end
    tracker_active[command_id] = 1'b1;
    tracker_line[command_id] = command_line;
    tracker_stream[command_id] = line_stream.exists(command_line) ? line_stream[command_line] : 0;
    fill.id = command_id;
    fill.line = command_line;
    fill.data = model.memory_value(command_line);
    fill.poison = model.memory_poisoned(command_line);
    fill.due = cycle + (fill_latency_max > fill_latency ? random_range(fill_latency, fill_latency_max) : fill_latency);
    fill.stray = 1'b0;
    fill_queue.push_back(fill);
  endfunction

  // memory fills
  function automatic void monitor_fill();
    if (fill_beat == 1 && mem_fill_ready !== 1'b1) begin
      fail($sformatf("mem_fill_ready %b between the beats of the fill for tracker %0d", mem_fill_ready, fill_current.id));
    end
    if (mem_fill_valid !== 1'b1 || mem_fill_ready !== 1'b1) begin
      if (mem_fill_valid === 1'b1) begin
        fill_ready_low_cycles++;
      end
      return;
    end
    if (trace) begin
      $display("trace %0d fill tracker %0d beat %0d line %h poison %b", cycle, fill_current.id, fill_beat,
               fill_current.line, mem_fill_poison);
    end
    if (!fill_current.stray) begin
      stream_count(tracker_stream[fill_current.id], KIND_FILL);
    end else begin
      stray_beat_cycles.push_back(cycle);
    end
    if (fill_beat == 0) begin
      fill_beat = 1;
      fill_gap_left = (fill_gap_max > 0) ? random_range(fill_gap_min, fill_gap_max) : 0;
    end else begin
      fill_beat = 0;
      fill_active = 1'b0;
      if (!fill_current.stray) begin
        tracker_active[fill_current.id] = 1'b0;
        fill_end_cycle[fill_current.id] = cycle;
      end
    end
  endfunction

  task automatic drive_fill();
    if (!fill_active && !fill_hold && fill_queue.size() > 0) begin
      int pick;
      pick = -1;
      for (int index = 0; index < fill_queue.size(); index++) begin
        if (fill_queue[index].due <= cycle + 1) begin
          if (pick < 0 || (fill_reorder && random_range(0, 1) == 1)) begin
            pick = index;
          end
          if (!fill_reorder) begin
            break;
          end
        end
      end
      if (pick >= 0) begin
        fill_current = fill_queue[pick];
        fill_queue.delete(pick);
        fill_active = 1'b1;
        fill_beat = 0;
      end
    end
    if (fill_active && fill_gap_left == 0) begin
      bit poison;
      case (poison_beats)
        1: poison = fill_current.poison && fill_beat == 0;
        2: poison = fill_current.poison && fill_beat == 1;
        default: poison = fill_current.poison;
      endcase
      mem_fill_valid <= 1'b1;
      mem_fill_id <= fill_current.id[3:0];
      mem_fill_last <= (fill_beat == 1);
      mem_fill_data <= fill_current.data[256*fill_beat +: 256];
      mem_fill_poison <= poison;
    end else begin
      if (fill_gap_left > 0) begin
        fill_gap_left--;
      end
      mem_fill_valid <= 1'b0;
      mem_fill_id <= random32();
      mem_fill_last <= random32();
      mem_fill_data <= {8{random32()}};
      mem_fill_poison <= random32();
    end
  endtask

  // crossbar requests
  function automatic void monitor_request();
    request_t request;
    string    text;
    if (!(xbar_req_valid === 1'b1 && xbar_req_ready === 1'b1)) begin
      if (xbar_req_valid === 1'b1) begin
        req_ready_low_cycles++;
      end
      return;
    end
    request = request_queue[0];
    if (accepted_since_reset == 0 && request_beat == 0 && valid_at_edge0 && core_edge != first_ready_edge) begin
      fail($sformatf("request held valid from edge 0 taken at edge %0d, xbar_req_ready first high at edge %0d",
                     core_edge, first_ready_edge));
    end
    stream_count(request.stream, KIND_REQUEST);
    if (request.write && request_beat == 0) begin
      request_beat = 1;
      request_gap_left = request.gap;
      return;
    end
    request_queue.pop_front();
    request_beat = 0;
    request_gap_left = 0;
    last_accept_cycle = cycle;
    accepted_since_reset++;
    id_stream[request.id] = request.stream;
    id_accept_cycle[request.id] = cycle;
    if (request.stream > 0) begin
      line_stream[line_of(request.address)] = request.stream;
    end
    if (trace) begin
      $display("trace %0d accept id %0d %s line %h", cycle, request.id, request.write ? "write" : "read",
               line_of(request.address));
    end
    text = model.accept(request.id, request.write, request.address, request.data, request.mask, cycle);
    if (text != "") begin
      fail(text);
    end
  endfunction

  task automatic drive_request();
    request_t request;
    if (request_queue.size() > 0 && request_gap_left == 0 && (request_beat == 1 || request_queue[0].not_before <= cycle + 1)) begin
      request = request_queue[0];
      xbar_req_valid <= 1'b1;
      xbar_req_last <= !request.write || request_beat == 1;
      xbar_req_wdata <= request.data[256*request_beat +: 256];
      xbar_req_wmask <= request.mask[32*request_beat +: 32];
      if (request_beat == 0) begin
        xbar_req_write <= request.write;
        xbar_req_addr <= request.address;
        xbar_req_id <= request.id[5:0];
      end else begin
        xbar_req_write <= random32();
        xbar_req_addr <= {random32(), random32()};
        xbar_req_id <= random32();
      end
      if (!request.write) begin
        xbar_req_wdata <= {8{random32()}};
        xbar_req_wmask <= random32();
      end
    end else begin
      if (request_gap_left > 0) begin
        request_gap_left--;
      end
      xbar_req_valid <= 1'b0;
      xbar_req_write <= random32();
      xbar_req_addr <= {random32(), random32()};
      xbar_req_id <= random32();
      xbar_req_last <= random32();
      xbar_req_wdata <= {8{random32()}};
      xbar_req_wmask <= random32();
    end
  endtask

  // register ring: master, predictor and monitor on ring_clk
  typedef struct {
    bit [7:0] data;
    int       frame;
    int       cut;
  } ring_byte_t;

  ring_byte_t ring_send_queue [$];
  int         ring_frames;
  bit [31:0]  ring_reply [int];
  bit [7:0]   ring_reply_header [int];
  bit         ring_reply_done [int];
  realtime    ring_sample_time [int];
  int         ring_edge;
  int         ring_reset_edges;
  bit         ring_driven_valid;
  int         ring_driven_frame;
  bit         ring_inject_in_reset;
  // predictor state: the byte the slice must put out after the byte it samples now
  int         predict_position;
  int         predict_kind;
  int         predict_frame;
  bit         predict_write;
  bit [7:0]   predict_address;
  bit [31:0]  predict_value;
  bit         predict_exact;
  bit [31:0]  predict_data;
  bit         expect_valid;
  bit [7:0]   expect_data;
  bit         expect_known;
  int         expect_frame;
  int         expect_position;
  bit         ring_checking;

  localparam int RING_PASS = 0;
  localparam int RING_TAKE = 1;

  function automatic bit [7:0] config_after_write_byte(bit [7:0] address, int position, bit [7:0] data);
    case (address)
      REG_SCRUB_CTRL: return (position == 2) ? (data & 8'h01) : 8'h00;
      REG_SCRUB_INTERVAL: return (position <= 3) ? data : 8'h00;
      default: return 8'h00;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n !== 1'b1) begin
      ring_reset_edges++;
      ring_edge = -1;
      if (ring_reset_edges > 3 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high during ring reset");
      end
      ring_checking = 1'b0;
      predict_position = 0;
      expect_valid = 1'b0;
      if (model != null) begin
        model.ring_reset();
      end
      if (!ring_inject_in_reset) begin
        ring_send_queue.delete();
      end
      if (ring_inject_in_reset && ring_send_queue.size() > 0 && ring_reset_edges > 3) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_send_queue[0].data;
        void'(ring_send_queue.pop_front());
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= random32();
      end
    end else if (model != null) begin
      ring_edge++;
      ring_reset_edges = 0;
      ring_check_output();
      ring_predict();
      ring_drive();
    end
  end

  function automatic void ring_check_output();
    if (!ring_checking) begin
      if (ring_edge >= 1 && ring_edge <= 3 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high right after ring reset with no input");
      end
      return;
    end
    if (ring_out_valid !== expect_valid) begin
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_valid));
      return;
    end
    if (!expect_valid) begin
      return;
    end
    if (expect_known && ring_out_data !== expect_data) begin
      fail($sformatf("ring frame %0d byte %0d: ring_out_data %h, expected %h",
                     expect_frame, expect_position, ring_out_data, expect_data));
    end
    if (expect_frame >= 0) begin
      if (expect_position == 0) begin
        ring_reply_header[expect_frame] = ring_out_data;
        ring_reply[expect_frame] = '0;
      end else if (expect_position >= 2) begin
        ring_reply[expect_frame][8*(expect_position - 2) +: 8] = ring_out_data;
      end
      if (expect_position == 5) begin
        ring_reply_done[expect_frame] = 1'b1;
      end
    end
  endfunction

  // the slice's output one cycle after the byte sampled at this edge
  function automatic void ring_predict();
    bit [7:0] data;
    bit       exact;
    if (ring_edge < 3) begin
      ring_checking = 1'b0;
      return;
    end
    ring_checking = 1'b1;
    expect_valid = (ring_in_valid === 1'b1);
    expect_known = 1'b1;
    expect_frame = ring_driven_frame;
    expect_position = predict_position;
    if (ring_driven_frame < 0) begin
      expect_known = 1'b0;
    end
    if (!expect_valid) begin
      predict_position = 0;
      expect_frame = -1;
      return;
    end
    data = ring_in_data;
    case (predict_position)
      0: begin
        predict_frame = ring_driven_frame;
        predict_write = data[6];
        if (data[7]) begin
          predict_kind = RING_PASS;
          expect_data = data;
        end else if (data[2:0] != 0) begin
          predict_kind = RING_PASS;
          expect_data = data - 8'd1;
        end else begin
          predict_kind = RING_TAKE;
          expect_data = {1'b1, data[6], 6'd0};
        end
      end
      1: begin
        expect_data = data;
        predict_address = data;
        if (predict_frame >= 0) begin
          ring_sample_time[predict_frame] = $realtime;
        end
        if (predict_kind == RING_TAKE) begin
          predict_value = model.register_after(1'b0, data, '0, exact);
          predict_exact = exact;
        end
      end
      default: begin
        if (predict_kind == RING_PASS) begin
          expect_data = data;
        end else begin
          predict_data[8*(predict_position - 2) +: 8] = data;
          if (predict_write && !is_status_register(predict_address)) begin
            expect_data = config_after_write_byte(predict_address, predict_position, data);
          end else begin
            expect_data = predict_value[8*(predict_position - 2) +: 8];
            expect_known = predict_exact;
          end
          if (predict_position == 5 && predict_write) begin
            void'(model.register_after(1'b1, predict_address, predict_data, exact));
          end
        end
      end
    endcase
    predict_position = (predict_position + 1) % 6;
  endfunction

  task automatic ring_drive();
    if (ring_edge >= 2 && ring_send_queue.size() > 0 && !ring_inject_in_reset) begin
      ring_byte_t item;
      item = ring_send_queue[0];
      if (item.cut > 0) begin
        ring_send_queue[0].cut = item.cut - 1;
        ring_in_valid <= 1'b0;
        ring_in_data <= random32();
        ring_driven_frame = -1;
        return;
      end
      void'(ring_send_queue.pop_front());
      ring_in_valid <= 1'b1;
      ring_in_data <= item.data;
      ring_driven_frame = item.frame;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= random32();
      ring_driven_frame = -1;
    end
  endtask

  // ring frame tasks
  task automatic ring_queue_frame(bit [7:0] header, bit [7:0] address, bit [31:0] data, int gap, output int frame);
    ring_byte_t item;
    frame = ring_frames;
    ring_frames++;
    for (int position = 0; position < 6; position++) begin
      item.frame = frame;
      item.cut = (position == 0) ? gap : 0;
      case (position)
        0: item.data = header;
        1: item.data = address;
        default: item.data = data[8*(position - 2) +: 8];
      endcase
      ring_send_queue.push_back(item);
    end
  endtask

  task automatic ring_wait(int frame, output bit [31:0] value);
    longint start;
    start = ring_cycle;
    while (!ring_reply_done.exists(frame)) begin
      @(negedge ring_clk);
      if (ring_cycle - start > 2000) begin
        fail($sformatf("ring frame %0d got no reply", frame));
        value = '0;
        return;
      end
    end
    value = ring_reply[frame];
  endtask

  // heavy tasks run in one service process each, so that their code exists once
  bit        ring_call_go;
  int        ring_call_hop;
  bit        ring_call_write;
  bit [7:0]  ring_call_address;
  bit [31:0] ring_call_data;
  bit [31:0] ring_call_value;

  initial begin
    int frame;
    ring_call_go = 1'b0;
    forever begin
      wait (ring_call_go);
      ring_queue_frame({1'b0, ring_call_write, 3'b000, ring_call_hop[2:0]}, ring_call_address, ring_call_data, 0, frame);
      ring_wait(frame, ring_call_value);
      if (ring_reply_header[frame] !== (ring_call_hop == 0 ? {1'b1, ring_call_write, 6'd0}
                                        : {1'b0, ring_call_write, 3'b000, 3'(ring_call_hop - 1)})) begin
        fail($sformatf("ring frame %0d header %h", frame, ring_reply_header[frame]));
      end
      ring_call_go = 1'b0;
    end
  end

  task automatic ring_access(int hop, bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] value);
    wait (!ring_call_go);
    ring_call_hop = hop;
    ring_call_write = write;
    ring_call_address = address;
    ring_call_data = data;
    ring_call_go = 1'b1;
    wait (!ring_call_go);
    value = ring_call_value;
  endtask

  task automatic ring_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] value;
    ring_access(0, 1'b1, address, data, value);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [31:0] value);
    ring_access(0, 1'b0, address, '0, value);
  endtask

  task automatic ring_expect(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // waits
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // From a falling edge of clk the delay alone would end on the clock's own toggle, and whether the
  // wait below takes that edge would depend on which process runs first.
  task automatic wait_ns(int nanoseconds);
    #(nanoseconds * 1.0 - period_ns / 4.0);
    @(negedge clk);
  endtask

  task automatic wait_idle();
    longint start;
    start = cycle;
    @(negedge clk);
    while (request_queue.size() > 0 || model.pending_count > 0 || fill_queue.size() > 0 || fill_active || command_open) begin
      @(negedge clk);
      if (cycle - start > 100000) begin
        fail("wait_idle: traffic never finished");
        finish_run();
      end
    end
    cycles(4);
  endtask

  // status registers, after the core has settled and the copy delay has passed
  task automatic settle();
    wait_idle();
    cycles(40);
    wait_ns(2 * COPY_DELAY_NS + 40);
  endtask

  bit    status_call_go;
  string status_call_what;

  initial begin
    bit [31:0] value;
    bit [7:0]  addresses [7];
    status_call_go = 1'b0;
    addresses = '{REG_CORR_DATA_B0, REG_CORR_DATA_B1, REG_CORR_TAG_B0, REG_CORR_TAG_B1,
                  REG_UNCORR_B0, REG_UNCORR_B1, REG_LAST_ERROR};
    forever begin
      wait (status_call_go);
      settle();
      foreach (addresses[index]) begin
        ring_read(addresses[index], value);
        if (value !== model.status_value(addresses[index])) begin
          fail($sformatf("%s: status register %h reads %h, expected %h",
                         status_call_what, addresses[index], value, model.status_value(addresses[index])));
          model.adopt_status(addresses[index], value);
        end
      end
      status_call_go = 1'b0;
    end
  end

  task automatic check_status(string what);
    wait (!status_call_go);
    status_call_what = what;
    status_call_go = 1'b1;
    wait (!status_call_go);
  endtask

  task automatic error_clear();
    ring_write(REG_ERR_CLEAR, 32'd1);
    model.clear_status();
    wait_ns(2 * COPY_DELAY_NS + 40);
  endtask

  task automatic scrub_config(bit enable, int interval);
    ring_write(REG_SCRUB_INTERVAL, interval);
    ring_write(REG_SCRUB_CTRL, {31'd0, enable});
    wait_ns(COPY_DELAY_NS + 40);
    cycles(64);
  endtask

  // crossbar requests from the test thread
  bit         send_call_go;
  bit         send_call_write;
  line_t      send_call_line;
  line_data_t send_call_data;
  bit [63:0]  send_call_mask;
  int         send_call_stream;
  longint     send_call_not_before;

  initial begin
    request_t request;
    int       id;
    bit [2:0] slice;
    bit [5:0] offset;
    send_call_go = 1'b0;
    forever begin
      wait (send_call_go);
      id = free_id();
      while (id < 0) begin
        @(negedge clk);
        id = free_id();
      end
      id_taken[id] = 1'b1;
      last_id = id;
      request.write = send_call_write;
      slice = random32();
      offset = random32();
      request.address = address_of(send_call_line, slice, offset);
      request.id = id;
      // The draws for a read stand in an if statement, because a conditional operator of this width
      // has both its operands evaluated in Verilator, so a write would draw them too.
      if (send_call_write) begin
        request.data = send_call_data;
        request.mask = send_call_mask;
      end else begin
        request.data = random_line();
        request.mask = {random32(), random32()};
      end
      request.not_before = send_call_not_before;
      request.gap = (write_gap_max > 0) ? random_range(0, write_gap_max) : 0;
      request.stream = send_call_stream;
      request_queue.push_back(request);
      send_call_go = 1'b0;
    end
  end

  task automatic send(bit write, line_t line, line_data_t data, bit [63:0] mask, int stream, longint not_before);
    wait (!send_call_go);
    send_call_write = write;
    send_call_line = line;
    send_call_data = data;
    send_call_mask = mask;
    send_call_stream = stream;
    send_call_not_before = not_before;
    send_call_go = 1'b1;
    wait (!send_call_go);
  endtask

  task automatic read(line_t line, int stream = 0, longint not_before = 0);
    send(1'b0, line, '0, '0, stream, not_before);
  endtask

  task automatic write(line_t line, line_data_t data, bit [63:0] mask, int stream = 0, longint not_before = 0);
    send(1'b1, line, data, mask, stream, not_before);
  endtask

  // The order in which a call's arguments are evaluated is not defined, so each draw is its own statement.
  task automatic write_random(line_t line, int stream = 0);
    line_data_t data;
    bit [63:0]  mask;
    data = random_line();
    mask = random_mask();
    send(1'b1, line, data, mask, stream, 0);
  endtask

  task automatic write_random_bytes(line_t line, int stream = 0, longint not_before = 0);
    line_data_t data;
    bit [63:0]  mask;
    data = random_line();
    mask = {random32(), random32()};
    send(1'b1, line, data, mask, stream, not_before);
  endtask

  function automatic int commands_of(line_t line);
    return commands_for_line.exists(line) ? commands_for_line[line] : 0;
  endfunction

  function automatic int victims_of(line_t line);
    return victims_for_line.exists(line) ? victims_for_line[line] : 0;
  endfunction

  // fault injection
  task automatic flip_data(int bank, int set, int way, int word, int position);
    l2_fault_pkg::flip_bit(0, bank, word / 2, 4 * set + way, 64 * (word % 2) + position);
  endtask

  task automatic flip_check(int bank, int set, int way, int word, int position);
    l2_fault_pkg::flip_bit(1, bank, word / 2, 4 * set + way, 32 * (word % 2) + position);
  endtask

  task automatic flip_tag(int bank, int set, int way, int position);
    l2_fault_pkg::flip_bit(2, bank, 0, set, 64 * way + position);
  endtask

  task automatic flips_settle();
    cycles(2);
  endtask

  // the way of a line that is the only one read in its set: word w of way w gets one upset
  bit    way_call_go;
  line_t way_call_line;
  int    way_call_way;

  initial begin
    way_call_go = 1'b0;
    forever begin
      wait (way_call_go);
      find_way_body(way_call_line, way_call_way);
      way_call_go = 1'b0;
    end
  end

  task automatic find_way(line_t line, output int way);
    wait (!way_call_go);
    way_call_line = line;
    way_call_go = 1'b1;
    wait (!way_call_go);
    way = way_call_way;
  endtask

  task automatic find_way_body(line_t line, output int way);
    bit [31:0] value;
    int        bank;
    int        set;
    bank = bank_of(line);
    set = set_of(line);
    wait_idle();
    for (int candidate = 0; candidate < 4; candidate++) begin
      flip_data(bank, set, candidate, candidate, 11);
    end
    flips_settle();
    read(line);
    wait_idle();
    model.corr_data[bank]++;
    settle();
    ring_read(REG_LAST_ERROR, value);
    way = int'(value[11:10]);
    if (value[0] !== 1'b1 || value[1] !== 1'b0 || value[2] !== 1'b0 || value[3] !== bank[0]
        || value[9:4] !== set[5:0] || value[14:12] !== way[2:0] || value[31:15] !== 0) begin
      fail($sformatf("LAST_ERROR %h after one corrected word in line %h (bank %0d set %0d)", value, line, bank, set));
    end
    model.last_error = last_error_value(1'b0, 1'b0, bank, set, way, way);
    for (int candidate = 0; candidate < 4; candidate++) begin
      flip_data(bank, set, candidate, candidate, 11);
    end
    flips_settle();
  endtask

  // fresh lines: every test takes lines from its own tag range
  int tag_next;

  function automatic line_t fresh_line(int set, int bank);
    tag_next++;
    return make_line(32'h0100_0000 + tag_next, set, bank);
  endfunction

  function automatic line_t random_fresh_line();
    int set;
    int bank;
    set = random_range(0, 63);
    bank = random_range(0, 1);
    return fresh_line(set, bank);
  endfunction

  // core reset pulse at a time that is not aligned to clk
  task automatic core_reset(int low_cycles, real offset_ns);
    #(offset_ns);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (!(rst_n === 1'b1 && core_edge > 0 && first_ready_edge >= 0)) begin
      @(negedge clk);
    end
    cycles(2);
  endtask

  task automatic ring_reset(int low_cycles, real offset_ns, bit inject);
    int frame;
    #(offset_ns);
    ring_rst_n = 1'b0;

    // The ring driver reads its queue and the inject flag at each rising edge of ring_clk, so both
    // change at a falling edge, where no other process runs.
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    if (inject) begin
      ring_inject_in_reset = 1'b1;
      ring_queue_frame(8'h40, REG_SCRUB_INTERVAL, 32'h0000_5555, 0, frame);
      while (ring_send_queue.size() > 0) begin
        @(negedge ring_clk);
      end
      @(posedge ring_clk);
      @(negedge ring_clk);
      ring_inject_in_reset = 1'b0;
    end
    @(posedge ring_clk);
    repeat (low_cycles) @(posedge ring_clk);
    #(3.1);
    ring_rst_n = 1'b1;
  endtask

  // tasks shared by the runs
  task automatic wait_commands(int count, int limit);
    longint start;
    start = cycle;
    while (command_count < count && cycle - start < limit) begin
      @(negedge clk);
    end
  endtask

  // lets the fill of one line through while the others stay held
  task automatic release_fill(line_t line);
    longint start;
    int     found;
    fill_t  entry;
    bit     reorder;
    start = cycle;
    found = -1;
    while (found < 0 && cycle - start < 400) begin
      foreach (fill_queue[index]) begin
        if (found < 0 && fill_queue[index].line == line) begin
          found = index;
        end
      end
      if (found < 0) begin
        @(negedge clk);
      end
    end
    if (found < 0) begin
      fail($sformatf("release_fill: no command for line %h", line));
      return;
    end
    entry = fill_queue[found];
    entry.due = 0;
    fill_queue.delete(found);
    fill_queue.push_front(entry);
    reorder = fill_reorder;
    fill_reorder = 1'b0;
    fill_hold = 1'b0;
    while (!(fill_active && fill_current.line == line)) begin
      @(negedge clk);
    end
    fill_hold = 1'b1;
    fill_reorder = reorder;
    while (fill_active) begin
      @(negedge clk);
    end
    cycles(20);
  endtask

  task automatic expect_commands(line_t line, int count, string what);
    if (commands_of(line) != count) begin
      fail($sformatf("%s: %0d commands for line %h, expected %0d", what, commands_of(line), line, count));
    end
  endtask

  // read misses to fresh lines until a set has turned over
  task automatic turn_over(int set, int bank, int count);
    for (int index = 0; index < count; index++) begin
      read(fresh_line(set, bank));
    end
    wait_idle();
  endtask

  // random traffic over a pool of lines
  line_t pool [$];

  task automatic make_pool(int count, int sets, int bank_mask);
    pool.delete();
    for (int index = 0; index < count; index++) begin
      int bank;
      int tag;
      int set;
      bank = (bank_mask == 3) ? random_range(0, 1) : (bank_mask == 2 ? 1 : 0);
      tag = random_range(0, 7);
      set = random_range(0, sets - 1);
      pool.push_back(make_line(32'h0200_0000 + tag, set, bank));
    end
  endtask

  task automatic random_traffic(int count);
    for (int index = 0; index < count && rst_n === 1'b1; index++) begin
      line_t line;
      line = pool[random_range(0, pool.size() - 1)];
      if (random_range(0, 9) < 6) begin
        read(line);
      end else begin
        write_random(line);
      end
    end
  endtask

  task automatic read_pool();
    foreach (pool[index]) begin
      read(pool[index]);
    end
    wait_idle();
  endtask

  // workload: latency and the four streams
  localparam int STREAM_LINES = 2048;

  task automatic test_workload();
    line_t     latency_lines [8];
    line_t     miss_base;
    line_t     hit_base;
    line_t     dirty_base;
    int        latency_max;
    int        commands_before;
    int        victims_before;
    int        one_bank_rate;

    // latency of read hits sent one at a time
    for (int index = 0; index < 8; index++) begin
      latency_lines[index] = make_line(32'h0030_0000, index / 2, index % 2);
      read(latency_lines[index]);
    end
    wait_idle();
    commands_before = command_count;
    latency_max = 0;
    for (int index = 0; index < 64; index++) begin
      read(latency_lines[index % 8]);
      wait_idle();
      if (id_latency[last_id] > latency_max) begin
        latency_max = id_latency[last_id];
      end
    end
    if (command_count != commands_before) begin
      fail("read hits for the latency figure sent commands");
    end

    // miss stream: read misses to consecutive lines that evict no dirty line
    miss_base = make_line(32'h0040_0000, 0, 0);
    stream_clear(1, KIND_FILL);
    commands_before = command_count;
    victims_before = victim_command_count;
    for (int index = 0; index < STREAM_LINES; index++) begin
      read(miss_base + index, 1);
    end
    wait_idle();
    if (command_count - commands_before != STREAM_LINES) begin
      fail($sformatf("miss stream of %0d reads sent %0d commands", STREAM_LINES, command_count - commands_before));
    end
    if (victim_command_count != victims_before) begin
      fail("miss stream of clean lines wrote back a victim");
    end

    // read-hit stream over the last 512 lines
    hit_base = miss_base + STREAM_LINES - 512;
    stream_clear(2, KIND_RESPONSE);
    commands_before = command_count;
    for (int index = 0; index < STREAM_LINES; index++) begin
      read(hit_base + (index % 512), 2);
    end
    wait_idle();
    if (command_count != commands_before) begin
      fail($sformatf("read-hit stream over 512 resident lines sent %0d commands", command_count - commands_before));
    end

    // one-bank read-hit stream at 1 KB stride
    stream_clear(3, KIND_RESPONSE);
    for (int index = 0; index < 1024; index++) begin
      read(hit_base + 2 * (index % 256), 3);
    end
    wait_idle();
    one_bank_rate = stream_rate(3);

    // write-hit stream over the same lines
    stream_clear(4, KIND_REQUEST);
    commands_before = command_count;
    for (int index = 0; index < STREAM_LINES; index++) begin
      write_random(hit_base + (index % 512), 4);
    end
    wait_idle();
    if (command_count != commands_before) begin
      fail($sformatf("write-hit stream over 512 resident lines sent %0d commands", command_count - commands_before));
    end

    // dirty-miss stream: every miss evicts a dirty line
    dirty_base = make_line(32'h0050_0000, 0, 0);
    stream_clear(5, KIND_VICTIM);
    commands_before = command_count;
    victims_before = victim_command_count;
    for (int index = 0; index < STREAM_LINES; index++) begin
      write(dirty_base + index, random_line(), '1, 5);
    end
    wait_idle();
    if (victim_command_count - victims_before != STREAM_LINES) begin
      fail($sformatf("dirty-miss stream: %0d of %0d misses wrote back a victim",
                     victim_command_count - victims_before, STREAM_LINES));
    end

    // read misses that each evict a dirty line: the cache holds only 512, so this stream is short
    stream_clear(7, KIND_VICTIM);
    victims_before = victim_command_count;
    for (int index = 0; index < 512; index++) begin
      read(dirty_base + STREAM_LINES + index, 7);
    end
    wait_idle();
    if (victim_command_count - victims_before != 512) begin
      fail($sformatf("read misses over 512 dirty lines wrote back %0d victims", victim_command_count - victims_before));
    end

    // a sample of the merged lines reads back
    for (int index = 0; index < 512; index += 7) begin
      read(dirty_base + STREAM_LINES - 1024 + index);
    end
    wait_idle();

    for (int stream = 1; stream <= 5; stream++) begin
      if (stream != 3 && stream_cycles(stream) < 4000) begin
        fail($sformatf("stream %0d ran only %0d cycles", stream, stream_cycles(stream)));
      end
    end
    $display("note workload: miss stream %0d fill beats in %0d cycles", stream_beats[1], stream_cycles(1));
    $display("note workload: read-hit stream %0d beats in %0d cycles", stream_beats[2], stream_cycles(2));
    $display("note workload: one-bank read-hit stream %0d beats in %0d cycles, %0d per kcycle",
             stream_beats[3], stream_cycles(3), one_bank_rate);
    $display("note workload: write-hit stream %0d beats in %0d cycles", stream_beats[4], stream_cycles(4));
    $display("note workload: dirty-miss stream %0d victim beats in %0d cycles", stream_beats[5], stream_cycles(5));
    $display("note workload: read misses evicting 512 dirty lines, %0d victim beats in %0d cycles, %0d per kcycle",
             stream_beats[7], stream_cycles(7), stream_rate(7));
    $display("FIGURE read_hit_latency_cycles %0d", latency_max);
    $display("FIGURE xbar_read_beats_per_kcycle %0d", stream_rate(2));
    $display("FIGURE xbar_write_beats_per_kcycle %0d", stream_rate(4));
    $display("FIGURE mem_fill_beats_per_kcycle %0d", stream_rate(1));
    $display("FIGURE mem_victim_beats_per_kcycle %0d", stream_rate(5));
    if (latency_max > 8) begin
      fail($sformatf("read hit latency %0d cycles, target at most 8", latency_max));
    end
    if (stream_rate(2) < 990 || stream_rate(4) < 990 || stream_rate(1) < 990 || stream_rate(5) < 990) begin
      fail("a stream figure is below its target of 990 beats per 1000 cycles");
    end
  endtask

  int stray_ids [4] = '{13, 2, 15, 9};

  // basic function
  task automatic test_basic();
    line_t a;
    line_t b;
    line_t c;
    line_t z;
    fill_t stray;
    int    count_before;

    // a read miss, then hits
    a = fresh_line(3, 0);
    read(a);
    wait_idle();
    expect_commands(a, 1, "first read");
    read(a);
    read(a);
    wait_idle();
    expect_commands(a, 1, "read hits");

    // every kind of byte mask
    write(a, random_line(), '1);
    read(a);
    write(a, random_line(), '0);
    read(a);
    write(a, random_line(), 64'h0000_0000_0010_0000);
    read(a);
    write(a, random_line(), {32'd0, 32'hffff_ffff});
    read(a);
    write(a, random_line(), {32'hffff_ffff, 32'd0});
    read(a);
    for (int index = 0; index < 8; index++) begin
      write_random_bytes(a);
      read(a);
    end
    wait_idle();
    expect_commands(a, 1, "write hits");

    // a write miss merges its bytes into the fill
    b = fresh_line(3, 1);
    write_random_bytes(b);
    read(b);
    wait_idle();
    expect_commands(b, 1, "write miss");

    // requests to one line back to back
    c = fresh_line(17, 0);
    read(c);
    write_random_bytes(c);
    read(c);
    write_random_bytes(c);
    write_random_bytes(c);
    read(c);
    read(c);
    write(c, random_line(), '1);
    read(c);
    wait_idle();
    expect_commands(c, 1, "requests to one line");

    // idle cycles between write beats and between fill beats
    write_gap_max = 3;
    fill_gap_max = 4;
    for (int index = 0; index < 24; index++) begin
      line_t line;
      line = random_fresh_line();
      write_random_bytes(line);
      read(line);
      write_random(line);
      read(line);
    end
    wait_idle();
    write_gap_max = 0;
    fill_gap_max = 0;

    // fills naming inactive trackers are taken and dropped
    count_before = command_count;
    stray.line = '0;
    stray.data = random_line();
    stray.poison = 1'b0;
    stray.stray = 1'b1;
    foreach (stray_ids[index]) begin
      stray.id = stray_ids[index];
      stray.due = cycle + 2;
      fill_queue.push_back(stray);
    end
    wait_idle();
    if (command_count != count_before) begin
      fail("fills for inactive trackers caused a command");
    end
    read(a);
    read(fresh_line(3, 0));
    wait_idle();

    // a zero-mask write miss allocates a dirty line
    z = fresh_line(40, 1);
    write(z, random_line(), '0);
    wait_idle();
    expect_commands(z, 1, "zero-mask write miss");
    turn_over(40, 1, 8);
    if (victims_of(z) != 1) begin
      fail($sformatf("line %h written with an empty mask left %0d times as a victim, expected once", z, victims_of(z)));
    end
    read(z);
    wait_idle();

    // every set of both banks
    for (int set = 0; set < 64; set++) begin
      for (int bank = 0; bank < 2; bank++) begin
        line_t line;
        line = fresh_line(set, bank);
        if ((set + bank) % 2 == 0) begin
          read(line);
        end else begin
          write_random_bytes(line);
        end
        read(line);
      end
    end
    wait_idle();
  endtask

  // data code: 1, 2 and 3 errors in data and check bits
  task automatic inject_word(line_t line, int way, int word, int data_bits [$], int check_bits [$]);
    foreach (data_bits[index]) begin
      flip_data(bank_of(line), set_of(line), way, word, data_bits[index]);
    end
    foreach (check_bits[index]) begin
      flip_check(bank_of(line), set_of(line), way, word, check_bits[index]);
    end
  endtask

  function automatic outcome_t pattern_outcome(int data_bits [$], int check_bits [$]);
    bit [63:0] data_error;
    bit [31:0] check_error;
    data_error = '0;
    check_error = '0;
    foreach (data_bits[index]) begin
      data_error[data_bits[index]] = ~data_error[data_bits[index]];
    end
    foreach (check_bits[index]) begin
      check_error[check_bits[index]] = ~check_error[check_bits[index]];
    end
    return data_outcome(data_error, check_error);
  endfunction

  // inject, read twice, check, and take the pattern out again (reads never write the line back)
  bit    word_call_go;
  line_t word_call_line;
  int    word_call_way;
  int    word_call_word;
  int    word_call_data [$];
  int    word_call_check [$];
  string word_call_what;

  initial begin
    word_call_go = 1'b0;
    forever begin
      wait (word_call_go);
      word_case_body(word_call_line, word_call_way, word_call_word, word_call_data, word_call_check, word_call_what);
      word_call_go = 1'b0;
    end
  end

  task automatic word_case(line_t line, int way, int word, int data_bits [$], int check_bits [$], string what);
    wait (!word_call_go);
    word_call_line = line;
    word_call_way = way;
    word_call_word = word;
    word_call_data = data_bits;
    word_call_check = check_bits;
    word_call_what = what;
    word_call_go = 1'b1;
    wait (!word_call_go);
  endtask

  task automatic word_case_body(line_t line, int way, int word, int data_bits [$], int check_bits [$], string what);
    outcome_t outcome;
    int       bank;
    outcome = pattern_outcome(data_bits, check_bits);
    bank = bank_of(line);
    inject_word(line, way, word, data_bits, check_bits);
    flips_settle();
    if (outcome == OUTCOME_UNCORRECTABLE) begin
      model.mark_words(line, 8'(1 << word), 8'h00);
    end
    read(line);
    read(line);
    wait_idle();
    if (outcome == OUTCOME_UNCORRECTABLE) begin
      model.uncorr[bank] += 2;
    end else begin
      model.corr_data[bank] += 2;
    end
    model.last_error = last_error_value(outcome == OUTCOME_UNCORRECTABLE, 1'b0, bank, set_of(line), way, word);
    check_status(what);
    inject_word(line, way, word, data_bits, check_bits);
    flips_settle();
    model.clear_marks(line);
  endtask

  task automatic test_ecc_data();
    line_t x;
    line_t y;
    line_t z;
    int    way;
    int    way_y;
    int    way_z;

    scrub_config(1'b0, 64);
    x = fresh_line(10, 0);
    read(x);
    wait_idle();
    find_way(x, way);
    check_status("way of a line");

    // single errors
    word_case(x, way, 2, '{17}, '{}, "one data bit");
    word_case(x, way, 7, '{63}, '{}, "one data bit in the last word");
    word_case(x, way, 0, '{}, '{5}, "one check bit");
    word_case(x, way, 4, '{}, '{31}, "one square check bit");

    // double errors are corrected and never flagged
    word_case(x, way, 0, '{0, 9}, '{}, "data bits (0,0) and (1,1)");
    word_case(x, way, 5, '{3, 60}, '{}, "two data bits");
    word_case(x, way, 7, '{40, 47}, '{}, "two data bits in one byte");
    word_case(x, way, 1, '{33}, '{12}, "a data bit and a check bit");
    word_case(x, way, 6, '{}, '{0, 31}, "two check bits");
    word_case(x, way, 3, '{8, 17}, '{}, "two data bits sharing a square");

    // triple errors that the decode flags
    word_case(x, way, 4, '{17, 20, 22}, '{}, "three data bits in one byte");
    word_case(x, way, 2, '{}, '{0, 1, 2}, "three row check bits");

    // two words at once: both counted, the lowest word recorded
    inject_word(x, way, 1, '{30}, '{});
    inject_word(x, way, 6, '{2, 50}, '{});
    flips_settle();
    read(x);
    wait_idle();
    model.corr_data[0] += 2;
    model.last_error = last_error_value(1'b0, 1'b0, 0, 10, way, 1);
    check_status("two corrected words");
    inject_word(x, way, 0, '{61}, '{});
    inject_word(x, way, 3, '{40, 41, 42}, '{});
    model.mark_words(x, 8'h08, 8'h00);
    flips_settle();
    read(x);
    wait_idle();
    model.corr_data[0] += 3;
    model.uncorr[0] += 1;
    model.last_error = last_error_value(1'b1, 1'b0, 0, 10, way, 3);
    check_status("a corrected and an uncorrectable word");
    inject_word(x, way, 1, '{30}, '{});
    inject_word(x, way, 6, '{2, 50}, '{});
    inject_word(x, way, 0, '{61}, '{});
    inject_word(x, way, 3, '{40, 41, 42}, '{});
    flips_settle();
    model.clear_marks(x);

    // a triple error, then a partial write: the word stays flagged
    inject_word(x, way, 3, '{25, 26, 29}, '{});
    flips_settle();
    model.mark_words(x, 8'h08, 8'h00);
    write(x, random_line(), 64'h0000_0000_0000_00ff);
    wait_idle();
    model.uncorr[0] += 1;
    read(x);
    wait_idle();
    model.uncorr[0] += 1;
    model.last_error = last_error_value(1'b1, 1'b0, 0, 10, way, 3);
    check_status("triple error kept through a partial write");
    write(x, random_line(), 64'h0000_0000_ff00_0000);
    read(x);
    wait_idle();
    model.uncorr[0] += 1;
    check_status("poisoned word fully overwritten");

    // bank 1
    y = fresh_line(33, 1);
    read(y);
    wait_idle();
    find_way(y, way_y);
    word_case(y, way_y, 6, '{44}, '{}, "one data bit in bank 1");
    word_case(y, way_y, 1, '{}, '{20, 21}, "two check bits in bank 1");
    word_case(y, way_y, 5, '{0, 1, 2}, '{}, "three data bits in bank 1");

    // a clean line with an uncorrectable word is dropped on eviction; memory keeps the good copy
    z = fresh_line(50, 1);
    read(z);
    wait_idle();
    find_way(z, way_z);
    inject_word(z, way_z, 2, '{9, 10, 11}, '{});
    flips_settle();
    model.mark_words(z, 8'h04, 8'h00);
    read(z);
    wait_idle();
    model.uncorr[1] += 1;
    model.last_error = last_error_value(1'b1, 1'b0, 1, 50, way_z, 2);
    turn_over(50, 1, 8);
    read(z);
    wait_idle();
    expect_commands(z, 2, "clean line with an uncorrectable word, evicted and read again");
    check_status("clean uncorrectable line evicted");
    ecc_sweep();
  endtask

  // every bit position of every word and tag entry of both banks
  // One line is read into each set of both banks, and each round puts an upset pattern into every word
  // of every way, or into every tag entry, at a position that moves with the set, so that over the 64
  // sets each word slot and each way sees every position.
  line_t sweep_lines [2][64];

  task automatic sweep_flips(int kind, bit tag);
    for (int bank = 0; bank < 2; bank++) begin
      for (int set = 0; set < 64; set++) begin
        for (int way = 0; way < 4; way++) begin
          if (tag) begin
            int position;
            position = (set + 15 * way) % 60;
            flip_tag(bank, set, way, position);
            if (kind == 1) begin
              flip_tag(bank, set, way, (position + 31) % 60);
            end
          end else begin
            for (int word = 0; word < 8; word++) begin
              case (kind)
                0: flip_data(bank, set, way, word, (set + 8 * word) % 64);
                1: begin
                  flip_data(bank, set, way, word, (set + 8 * word) % 64);
                  flip_data(bank, set, way, word, (set + 8 * word + 27) % 64);
                end
                2: flip_check(bank, set, way, word, (set + 4 * word) % 32);
                default: begin
                  flip_data(bank, set, way, word, (set + 8 * word) % 64);
                  flip_check(bank, set, way, word, (set + 4 * word + 17) % 32);
                end
              endcase
            end
          end
        end
      end
    end
    flips_settle();
  endtask

  task automatic sweep_round(int kind, bit tag, string what);
    bit [31:0] value;
    sweep_flips(kind, tag);
    for (int set = 0; set < 64; set++) begin
      for (int bank = 0; bank < 2; bank++) begin
        read(sweep_lines[bank][set]);
      end
    end
    wait_idle();
    sweep_flips(kind, tag);
    for (int bank = 0; bank < 2; bank++) begin
      if (tag) begin
        model.corr_tag[bank] += 4 * 64;
      end else begin
        model.corr_data[bank] += 8 * 64;
      end
    end
    settle();
    ring_read(REG_LAST_ERROR, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0 || value[2] !== tag || value[3] !== 1'b1 || value[9:4] !== 6'd63) begin
      fail($sformatf("%s: LAST_ERROR %h, expected a corrected %s finding in bank 1 set 63", what, value, tag ? "tag" : "data"));
    end
    model.last_error = value;
    check_status(what);
  endtask

  // three data bits in one byte of every word, where the code flags the pattern
  task automatic sweep_uncorrectable();
    bit [31:0] value;
    bit [7:0]  bad [2][64];
    for (int pass = 0; pass < 2; pass++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int set = 0; set < 64; set++) begin
          for (int word = 0; word < 8; word++) begin
            int        first;
            bit [63:0] error;
            first = 8 * ((set + word) % 8) + (set / 8) % 6;
            error = 64'h7 << first;
            if (pass == 0) begin
              bad[bank][set][word] = (data_outcome(error, '0) == OUTCOME_UNCORRECTABLE);
            end
            if (bad[bank][set][word]) begin
              for (int way = 0; way < 4; way++) begin
                for (int bit_index = 0; bit_index < 3; bit_index++) begin
                  flip_data(bank, set, way, word, first + bit_index);
                end
              end
            end
          end
          if (pass == 0) begin
            model.mark_words(sweep_lines[bank][set], bad[bank][set], 8'h00);
          end
        end
      end
      flips_settle();
      if (pass == 0) begin
        for (int set = 0; set < 64; set++) begin
          for (int bank = 0; bank < 2; bank++) begin
            read(sweep_lines[bank][set]);
            model.uncorr[bank] += $countones(bad[bank][set]);
          end
        end
        wait_idle();
      end
    end
    for (int set = 0; set < 64; set++) begin
      for (int bank = 0; bank < 2; bank++) begin
        model.clear_marks(sweep_lines[bank][set]);
      end
    end
    settle();
    ring_read(REG_LAST_ERROR, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b1 || value[2] !== 1'b0 || value[3] !== 1'b1 || value[9:4] !== 6'd63) begin
      fail($sformatf("sweep of three bits in one byte: LAST_ERROR %h, expected an uncorrectable data finding in bank 1 set 63",
                     value));
    end
    model.last_error = value;
    check_status("sweep of three data bits in one byte of every word");
  endtask

  task automatic ecc_sweep();
    for (int set = 0; set < 64; set++) begin
      for (int bank = 0; bank < 2; bank++) begin
        sweep_lines[bank][set] = fresh_line(set, bank);
        read(sweep_lines[bank][set]);
      end
    end
    wait_idle();
    check_status("lines for the code sweep");
    sweep_round(0, 1'b0, "sweep of one data bit in every word");
    sweep_round(1, 1'b0, "sweep of two data bits in every word");
    sweep_round(2, 1'b0, "sweep of one check bit in every word");
    sweep_round(3, 1'b0, "sweep of a data bit and a check bit in every word");
    sweep_uncorrectable();
    sweep_round(0, 1'b1, "sweep of one bit in every tag entry");
    sweep_round(1, 1'b1, "sweep of two bits in every tag entry");

    // dirty lines in every way of two sets of each bank, then evicted: each way's victim read
    for (int bank = 0; bank < 2; bank++) begin
      for (int set = 20; set < 22; set++) begin
        for (int index = 0; index < 4; index++) begin
          write(fresh_line(set, bank), random_line(), '1);
        end
        wait_idle();
        turn_over(set, bank, 8);
      end
    end
    check_status("dirty lines of every way evicted");
  endtask

  // tag code
  bit    tag_call_go;
  line_t tag_call_line;
  int    tag_call_ways [$];
  int    tag_call_positions [$];
  int    tag_call_corrected;
  int    tag_call_way;
  string tag_call_what;

  initial begin
    tag_call_go = 1'b0;
    forever begin
      wait (tag_call_go);
      tag_case_body(tag_call_line, tag_call_ways, tag_call_positions, tag_call_corrected, tag_call_way, tag_call_what);
      tag_call_go = 1'b0;
    end
  end

  task automatic tag_case(line_t line, int ways [$], int positions [$], int corrected, int expected_way, string what);
    wait (!tag_call_go);
    tag_call_line = line;
    tag_call_ways = ways;
    tag_call_positions = positions;
    tag_call_corrected = corrected;
    tag_call_way = expected_way;
    tag_call_what = what;
    tag_call_go = 1'b1;
    wait (!tag_call_go);
  endtask

  // each case takes a line of its own in an empty set, which lands in way 0 (the lowest invalid way)
  task automatic tag_case_body(line_t line, int ways [$], int positions [$], int corrected, int expected_way, string what);
    int bank;
    int count_before;
    bank = bank_of(line);
    read(line);
    wait_idle();
    foreach (positions[index]) begin
      flip_tag(bank, set_of(line), ways[index], positions[index]);
    end
    flips_settle();
    count_before = commands_of(line);
    read(line);
    read(line);
    wait_idle();
    expect_commands(line, count_before, what);
    model.corr_tag[bank] += 2 * corrected;
    model.last_error = last_error_value(1'b0, 1'b1, bank, set_of(line), expected_way, 0);
    check_status(what);
  endtask

  task automatic test_ecc_tag();
    line_t x;
    line_t p;
    line_t q;
    line_t z;
    int    way;
    int    other;
    int    way_p;
    int    way_q;
    bit [31:0] value;

    scrub_config(1'b0, 64);
    x = fresh_line(20, 1);
    read(x);
    wait_idle();
    find_way(x, way);
    if (way != 0) begin
      fail($sformatf("the only line of an empty set is in way %0d, expected the lowest invalid way 0", way));
    end
    way = 0;
    other = 1;

    // single and double errors in the entry of a valid line: corrected, the line still hits
    tag_case(fresh_line(0, 1), '{0}, '{5}, 1, 0, "one tag bit");
    tag_case(fresh_line(1, 1), '{0}, '{32}, 1, 0, "the valid bit");
    tag_case(fresh_line(2, 1), '{0}, '{33}, 1, 0, "the dirty bit");
    tag_case(fresh_line(3, 1), '{0}, '{43}, 1, 0, "one tag check bit");
    tag_case(fresh_line(4, 0), '{0, 0}, '{0, 7}, 1, 0, "two tag bits sharing a check");
    tag_case(fresh_line(5, 0), '{0, 0}, '{31, 59}, 1, 0, "a tag bit and a check bit");
    tag_case(fresh_line(6, 0), '{0, 0}, '{34, 35}, 1, 0, "both reserved state bits");

    // entries of other ways count too, valid or not
    tag_case(fresh_line(7, 1), '{1}, '{3}, 1, 1, "an invalid entry");
    tag_case(fresh_line(8, 1), '{0, 2}, '{12, 40}, 2, 0, "two entries");

    // findings of two reads in one cycle: the tag entry (S3) of a read two cycles behind a data word (S5)
    begin
      line_t  with_word;
      line_t  with_tag;
      longint start;
      with_word = fresh_line(30, 0);
      with_tag = fresh_line(31, 0);
      read(with_word);
      read(with_tag);
      wait_idle();
      flip_data(0, 30, 0, 2, 5);
      flip_tag(0, 31, 0, 3);
      flips_settle();
      for (int round = 0; round < 3; round++) begin
        if (round == 2) begin
          flip_data(0, 30, 0, 2, 6);
          flip_data(0, 30, 0, 2, 7);
          flips_settle();
          model.mark_words(with_word, 8'h04, 8'h00);
        end
        start = cycle + 6;
        read(with_word, 0, start);
        read(with_tag, 0, start + ((round == 1) ? 3 : 2));
        wait_idle();
        if (round == 2) begin
          model.uncorr[0] += 1;
          model.last_error = last_error_value(1'b1, 1'b0, 0, 30, 0, 2);
        end else begin
          model.corr_data[0] += 1;
          model.last_error = last_error_value(1'b0, 1'b1, 0, 31, 0, 0);
        end
        model.corr_tag[0] += 1;
        check_status($sformatf("a data and a tag finding %0d cycles apart", (round == 1) ? 3 : 2));
      end
    end

    // a dirty line with a corrected tag leaves for its own address
    write(x, random_line(), '1);
    wait_idle();
    flip_tag(1, 20, way, 9);
    flips_settle();
    turn_over(20, 1, 8);
    if (victims_of(x) != 1) begin
      fail($sformatf("dirty line %h with a corrected tag left %0d times as a victim", x, victims_of(x)));
    end
    model.corr_tag[1] += 1;
    model.last_error = last_error_value(1'b0, 1'b1, 1, 20, way, 0);
    check_status("corrected tag of a dirty victim");

    // an uncorrectable tag entry: never hit, never evicted, never rewritten
    p = fresh_line(45, 0);
    read(p);
    wait_idle();
    find_way(p, way_p);
    q = fresh_line(45, 0);
    read(q);
    wait_idle();
    find_way(q, way_q);
    if (way_q == way_p) begin
      fail("two lines of one set share a way");
    end
    write(p, random_line(), '1);
    wait_idle();
    flip_tag(0, 45, way_p, 0);
    flip_tag(0, 45, way_p, 1);
    flip_tag(0, 45, way_p, 2);
    flips_settle();
    model.flag_set(p);
    model.keep_hitting(q);
    z = fresh_line(45, 0);
    read(p);
    read(q);
    read(z);
    write(z, random_line(), '1);
    write_random_bytes(q);
    read(p);
    read(q);
    read(z);
    wait_idle();
    model.uncorr[0] += 8;
    model.last_error = last_error_value(1'b1, 1'b1, 0, 45, way_p, 0);
    check_status("uncorrectable tag entry");
    expect_commands(p, 1, "line behind an uncorrectable tag entry");
    expect_commands(z, 0, "miss in a set with an uncorrectable tag entry");

    // an entry flagged through its check bits alone still matches its tag, and must not hit either
    begin
      line_t flagged;
      flagged = fresh_line(46, 0);
      read(flagged);
      wait_idle();
      flip_tag(0, 46, 0, 36);
      flip_tag(0, 46, 0, 37);
      flip_tag(0, 46, 0, 38);
      flips_settle();
      model.flag_set(flagged);
      read(flagged);
      write(flagged, random_line(), '1);
      wait_idle();
      model.uncorr[0] += 2;
      model.last_error = last_error_value(1'b1, 1'b1, 0, 46, 0, 0);
      check_status("uncorrectable check bits of an entry that matches");
      expect_commands(flagged, 1, "line behind an entry with uncorrectable check bits");
    end

    // the scrubber corrects the row around the flagged entry and leaves that entry unchanged
    flip_tag(0, 45, way_q, 20);
    flips_settle();
    scrub_config(1'b1, 8);
    cycles(256 * (8 + 16) + 500);
    scrub_config(1'b0, 8);
    error_clear();
    read(q);
    read(p);
    read(z);
    wait_idle();
    model.uncorr[0] += 3;
    model.last_error = last_error_value(1'b1, 1'b1, 0, 45, way_p, 0);
    check_status("row rewritten by the scrubber");
    expect_commands(z, 0, "miss in a set with an uncorrectable tag entry after scrubbing");

    // only a core reset brings the way back
    core_reset(5, 0.3);
    wait_core_ready();
    read(p);
    read(z);
    wait_idle();
    expect_commands(p, 2, "line read after the core reset");
    expect_commands(z, 1, "miss after the core reset");
    ring_read(REG_SCRUB_CTRL, value);
  endtask

  // hazards
  task automatic test_hazard();
    line_t a;
    line_t b;
    line_t lines [5];
    line_t held;
    line_t victims [4];
    line_t m;
    line_t x;
    line_t w [3];
    line_t f;
    line_t g [5];
    line_t h1;
    line_t h2;
    line_t j;
    longint start;
    int     victims_before;
    int     trial;
    int     write_id;
    int     fill_id;
    int     offsets [$];
    line_t  written [$];

    // R2: a read miss, then a write to the same line at once
    a = fresh_line(5, 0);
    read(a);
    write(a, random_line(), '1);
    read(a);
    wait_idle();
    expect_commands(a, 1, "read miss then write");
    b = fresh_line(6, 1);
    write_random_bytes(b);
    read(b);
    write_random_bytes(b);
    read(b);
    wait_idle();
    expect_commands(b, 1, "write miss then read and write");

    // R2: five misses to one set, back to back
    for (int index = 0; index < 5; index++) begin
      lines[index] = fresh_line(7, 1);
      read(lines[index]);
    end
    for (int index = 0; index < 5; index++) begin
      read(lines[index]);
    end
    wait_idle();
    for (int index = 0; index < 5; index++) begin
      lines[index] = fresh_line(8, 0);
      write_random_bytes(lines[index]);
    end
    for (int index = 0; index < 5; index++) begin
      read(lines[index]);
    end
    wait_idle();

    // four fills outstanding in one set: a fifth miss waits
    fill_hold = 1'b1;
    for (int index = 0; index < 5; index++) begin
      lines[index] = fresh_line(9, 0);
      read(lines[index]);
    end
    cycles(150);
    for (int index = 0; index < 4; index++) begin
      expect_commands(lines[index], 1, "four misses to one set held");
    end
    expect_commands(lines[4], 0, "fifth miss to a set with four fills outstanding");
    fill_hold = 1'b0;
    wait_idle();
    expect_commands(lines[4], 1, "fifth miss after a fill");

    // requests to a line whose fill is held
    fill_hold = 1'b1;
    held = fresh_line(40, 1);
    read(held);
    write_random_bytes(held);
    read(held);
    write(held, random_line(), '1);
    read(held);
    cycles(80);
    fill_hold = 1'b0;
    wait_idle();
    expect_commands(held, 1, "requests to a line with its fill outstanding");

    // R3: reads and writes of a line during its eviction, dirty victims then clean ones
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 4; index++) begin
        victims[index] = fresh_line(11 + round, 0);
        read(victims[index]);
        if (round != 1) begin
          write_random_bytes(victims[index]);
        end
      end
      wait_idle();
      victims_before = victim_command_count;
      m = fresh_line(11 + round, 0);
      if (round == 2) begin
        write_random_bytes(m);
      end else begin
        read(m);
      end
      for (int index = 0; index < 4; index++) begin
        read(victims[index]);
        write_random_bytes(victims[index]);
        read(victims[index]);
      end
      read(m);
      wait_idle();
      if (round != 1 && victim_command_count == victims_before) begin
        fail("a miss in a set of four dirty lines wrote back no victim");
      end
    end

    // S1: a fill and a write hit in one set, the write swept across the fill
    for (int offset = -2; offset <= 26; offset++) begin
      int set;
      int bank;
      trial = offset + 2;
      set = 16 + trial % 32;
      bank = trial % 2;
      for (int index = 0; index < 3; index++) begin
        w[index] = fresh_line(set, bank);
        read(w[index]);
      end
      x = fresh_line(set, bank);
      read(x);
      wait_idle();
      f = fresh_line(set, bank);
      start = cycle + 10;
      if (offset < 0) begin
        write_random_bytes(x, 0, start + offset);
        write_id = last_id;
        read(f, 0, start);
        fill_id = last_id;
      end else begin
        read(f, 0, start);
        fill_id = last_id;
        write_random_bytes(x, 0, start + offset + 1);
        write_id = last_id;
      end
      for (int index = 0; index < 3; index++) begin
        read(w[index]);
      end
      read(x);
      read(f);
      wait_idle();
      written.push_back(x);
      offsets.push_back(int'(id_accept_cycle[write_id] - id_accept_cycle[fill_id]));
    end
    for (int offset = -2; offset <= 26; offset++) begin
      int set;
      int bank;
      trial = offset + 2;
      set = 16 + trial % 32;
      bank = trial % 2;
      turn_over(set, bank, 8);
      if (victims_of(written[trial]) != 1) begin
        fail($sformatf("line %h written while a fill was pending in its set left %0d times as a victim",
                       written[trial], victims_of(written[trial])));
      end
      read(written[trial]);
    end
    wait_idle();
    begin
      string text;
      text = "";
      foreach (offsets[index]) begin
        text = {text, $sformatf(" %0d", offsets[index])};
      end
      $display("note hazard: write-hit acceptance offsets from the miss:%s", text);
    end

    // S2: back-to-back misses in one bank with five trackers busy
    for (int round = 0; round < 2; round++) begin
      int count_before;
      fill_hold = 1'b1;
      count_before = command_count;
      for (int index = 0; index < 5; index++) begin
        g[index] = fresh_line(20 + index, 0);
        read(g[index]);
      end
      wait_commands(count_before + 5, 300);
      h1 = fresh_line(30, 0);
      h2 = fresh_line(31, 0);
      j = fresh_line(30, 1);
      start = cycle + 4;
      if (round == 0) begin
        read(h1, 0, start);
        read(h2, 0, start + 1);
      end else begin
        write_random_bytes(h1, 0, start);
        write_random_bytes(h2, 0, start + 2);
      end
      read(j);
      cycles(150);
      expect_commands(h1, 1, "miss taking the last tracker");
      expect_commands(h2, 0, "miss with no tracker free");
      fill_hold = 1'b0;
      wait_idle();
      expect_commands(h2, 1, "miss after a tracker was freed");
      read(h1);
      read(h2);
      read(j);
      wait_idle();
    end

    // fills whose first beat meets a write hit, some with idle cycles between their beats, written
    // while every tracker of the other bank is held and a miss waits for one
    begin
      line_t hot [2][4];
      for (int bank = 0; bank < 2; bank++) begin
        for (int index = 0; index < 4; index++) begin
          hot[bank][index] = fresh_line(60 + index, bank);
          read(hot[bank][index]);
        end
      end
      wait_idle();
      fill_gap_min = 0;
      fill_gap_max = 3;
      fill_reorder = 1'b1;
      fill_latency_max = 60;
      for (int round = 0; round < 4; round++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int index = 0; index < 3; index++) begin
            read(fresh_line(40 + index, 1 - bank));
          end
          for (int index = 0; index < 8; index++) begin
            read(fresh_line(8 * round + index, bank));
            write_random_bytes(hot[bank][index % 4]);
            write_random_bytes(hot[bank][(index + 1) % 4]);
          end
        end
      end
      wait_idle();
      foreach (hot[bank, index]) begin
        read(hot[bank][index]);
      end
      wait_idle();
    end

    // four fills outstanding in one set on other tracker numbers of both banks: a fifth miss waits,
    // in the last order with a tracker of another set freed so that only the reserved ways hold it
    for (int bank = 0; bank < 2; bank++) begin
      for (int order = 0; order < 4; order++) begin
        line_t set_lines [5];
        line_t other [2];
        int    set;
        set = 40 + 4 * bank + order;
        foreach (set_lines[index]) begin
          set_lines[index] = fresh_line(set, bank);
        end
        other[0] = fresh_line(set + 8, bank);
        other[1] = fresh_line(set + 16, bank);
        fill_hold = 1'b1;
        case (order)
          0: begin
            for (int index = 0; index < 4; index++) begin
              read(set_lines[index]);
            end
          end
          1: begin
            read(other[0]);
            read(other[1]);
            for (int index = 0; index < 4; index++) begin
              read(set_lines[index]);
            end
          end
          default: begin
            read(set_lines[0]);
            read(set_lines[1]);
            read(other[0]);
            read(other[1]);
            read(set_lines[2]);
            read(set_lines[3]);
          end
        endcase
        if (order == 3) begin
          release_fill(other[1]);
        end
        read(set_lines[4]);
        cycles(150);
        for (int index = 0; index < 4; index++) begin
          expect_commands(set_lines[index], 1, $sformatf("four misses to one set held (bank %0d, order %0d)", bank, order));
        end
        expect_commands(set_lines[4], 0, $sformatf("fifth miss to a set with four fills outstanding (bank %0d, order %0d)",
                                                   bank, order));
        fill_hold = 1'b0;
        wait_idle();
        expect_commands(set_lines[4], 1, "fifth miss after a fill");
      end
    end
    fill_gap_min = 0;
    fill_gap_max = 0;
    fill_reorder = 1'b0;
    fill_latency_max = 0;
  endtask

  // scrubbing
  localparam int R6_PROBES = 240;

  task automatic test_scrub();
    line_t     lines [256];
    int        way;
    int        way_check;
    bit [31:0] value;
    longint    observed;
    int        observed_location;
    longint    start;
    int        probe_ids [$];
    int        found;
    int        count_before;

    // allocation way of an empty set, seen twice
    scrub_config(1'b0, 64);
    lines[0] = fresh_line(0, 0);
    read(lines[0]);
    wait_idle();
    find_way(lines[0], way);
    lines[4] = fresh_line(1, 0);
    read(lines[4]);
    wait_idle();
    find_way(lines[4], way_check);
    if (way != 0 || way_check != 0) begin
      fail($sformatf("the only lines of two empty sets are in ways %0d and %0d, expected the lowest invalid way 0",
                     way, way_check));
    end

    // every location of bank 0 valid: an empty set takes its lines in ways 0 to 3
    for (int location = 0; location < 256; location++) begin
      if (location != 0 && location != 4) begin
        lines[location] = fresh_line(location / 4, 0);
      end
      if (location % 4 != 0 || location >= 8) begin
        read(lines[location]);
      end
      if (location % 4 == 3) begin
        wait_idle();
      end
    end

    // R6: a demand write in the cycle after a scrub read of the same line with one upset
    for (int location = 0; location < 256; location++) begin
      flip_data(0, location / 4, location % 4, 0, 3);
    end
    flips_settle();
    scrub_config(1'b1, 16);
    wait_ns(400);
    ring_read(REG_LAST_ERROR, value);
    observed = cycle - 50;
    observed_location = 4 * int'(value[9:4]) + int'(value[11:10]);
    if (value[0] !== 1'b1 || value[2] !== 1'b0 || value[3] !== 1'b0 || value[14:12] !== 3'd0) begin
      fail($sformatf("LAST_ERROR %h while the scrubber corrects word 0 of bank 0", value));
    end
    // probe k writes the line that the scrubber reads 12+k locations later, one cycle earlier each time
    start = observed + 16 * 12 + 20;
    for (int probe = 0; probe < R6_PROBES; probe++) begin
      write_random_bytes(lines[(observed_location + 12 + probe) % 256], 0, start + 15 * probe);
    end
    wait_idle();
    scrub_config(1'b0, 16);
    foreach (lines[location]) begin
      read(lines[location]);
    end
    wait_idle();
    $display("note scrub: R6 sweep of %0d probe writes from location %0d, each one cycle earlier against the scrub read",
             R6_PROBES, (observed_location + 12) % 256);
    foreach (lines[location]) begin
      write(lines[location], random_line(), '1);
    end
    wait_idle();

    // R10: a full pass counts every corrected word of a valid line once, and nothing in invalid ways
    error_clear();
    for (int set = 0; set < 64; set++) begin
      for (int candidate = 0; candidate < 4; candidate++) begin
        flip_data(0, set, candidate, 5, 40);
        flip_data(1, set, candidate, 1, 2);
        flip_data(1, set, candidate, 6, 8);
        flip_data(1, set, candidate, 6, 9);
        flip_data(1, set, candidate, 6, 10);
      end
      flip_tag(0, set, (way + 1) % 4, 50);
      if (set < 16) begin
        flip_tag(0, set, way, 4);
      end
      if (set < 32) begin
        flip_tag(1, set, 2, 17);
      end
    end
    flips_settle();
    scrub_config(1'b1, 16);
    cycles(256 * (16 + 16) + 2000);
    scrub_config(1'b0, 16);
    model.corr_data[0] = 256;
    model.corr_tag[0] = 64 + 16;
    model.corr_tag[1] = 32;
    settle();
    ring_read(REG_LAST_ERROR, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0) begin
      fail($sformatf("LAST_ERROR %h after a pass with only correctable errors", value));
    end
    model.last_error = value;
    check_status("counters after a full pass");
    foreach (lines[set]) begin
      read(lines[set]);
    end
    wait_idle();
    check_status("reads after the pass find every line written back");

    // one scrub read every SCRUB_INTERVAL cycles: bank 1 is idle and every row of it holds one upset
    error_clear();
    for (int set = 0; set < 64; set++) begin
      flip_tag(1, set, 3, 11);
    end
    flips_settle();
    scrub_config(1'b1, 16);
    begin
      bit [31:0] first;
      bit [31:0] second;
      longint    first_cycle;
      ring_read(REG_CORR_TAG_B1, first);
      first_cycle = cycle;
      cycles(2560);
      ring_read(REG_CORR_TAG_B1, second);
      if (second - first < 36 || second - first > 44) begin
        fail($sformatf("scrub rate: %0d rows of bank 1 corrected in %0d cycles at interval 16, expected 40",
                       second - first, cycle - first_cycle));
      end
    end
    scrub_config(1'b0, 16);

    // S4: a one-bank write stream at 1 KB stride must not starve the scrubber or a fill
    error_clear();
    // tag upsets outside the streamed sets: only the scrubber looks those rows up
    for (int set = 16; set < 64; set++) begin
      flip_tag(0, set, 0, 9);
    end
    count_before = command_count;
    flips_settle();
    scrub_config(1'b1, 8);
    stream_clear(6, KIND_REQUEST);
    fork
      begin
        for (int index = 0; index < 2000; index++) begin
          write(lines[4 * (index % 16)], random_line(), '1, 6);
          if (index % 64 == 32) begin
            read(fresh_line((index / 64) % 16, 0));
            probe_ids.push_back(last_id);
          end
        end
      end
      begin
        cycles(3600);
        ring_read(REG_CORR_TAG_B0, value);
        found = int'(value);
      end
    join
    wait_idle();
    scrub_config(1'b0, 8);
    if (found < 8) begin
      fail($sformatf("one-bank write stream: the scrubber corrected only %0d tag rows in 3600 cycles", found));
    end
    foreach (probe_ids[index]) begin
      if (id_latency[probe_ids[index]] > 300) begin
        fail($sformatf("read miss during the one-bank write stream waited %0d cycles", id_latency[probe_ids[index]]));
      end
    end
    probe_ids.delete();
    $display("note scrub: one-bank write stream %0d beats in %0d cycles, %0d tag rows corrected meanwhile",
             stream_beats[6], stream_cycles(6), found);

    // interval 0 acts as 1, and an uncorrectable word is written back poisoned
    for (int location = 160; location < 164; location++) begin
      read(lines[location]);
    end
    wait_idle();
    error_clear();
    ring_write(REG_SCRUB_INTERVAL, 0);
    ring_expect(REG_SCRUB_INTERVAL, 0, "interval 0");
    for (int set = 0; set < 16; set++) begin
      for (int candidate = 0; candidate < 4; candidate++) begin
        flip_data(0, set, candidate, 7, 1);
      end
    end
    for (int candidate = 0; candidate < 4; candidate++) begin
      flip_data(0, 40, candidate, 4, 56);
      flip_data(0, 40, candidate, 4, 57);
      flip_data(0, 40, candidate, 4, 58);
    end
    flips_settle();
    scrub_config(1'b1, 0);
    cycles(256 * (1 + 16) + 800);
    scrub_config(1'b0, 64);
    settle();
    ring_read(REG_CORR_DATA_B0, value);
    if (value < 64) begin
      fail($sformatf("interval 0: only %0d corrected words after a pass", value));
    end
    model.corr_data[0] = int'(value);
    ring_read(REG_UNCORR_B0, value);
    if (value < 1) begin
      fail("interval 0: the uncorrectable word was not counted");
    end
    model.uncorr[0] = int'(value);
    ring_read(REG_LAST_ERROR, value);
    model.last_error = value;
    ring_read(REG_CORR_DATA_B1, value);
    model.corr_data[1] = int'(value);
    ring_read(REG_CORR_TAG_B0, value);
    model.corr_tag[0] = int'(value);
    ring_read(REG_CORR_TAG_B1, value);
    model.corr_tag[1] = int'(value);
    for (int location = 160; location < 164; location++) begin
      model.mark_words(lines[location], 8'h10, 8'h00);
    end
    for (int location = 0; location < 64; location++) begin
      read(lines[location]);
    end
    read(lines[160]);
    wait_idle();
    model.uncorr[0] += 1;
    settle();
    ring_read(REG_LAST_ERROR, value);
    if (value[2:0] !== 3'b011 || value[3] !== 1'b0 || value[9:4] !== 6'd40 || value[14:12] !== 3'd4) begin
      fail($sformatf("LAST_ERROR %h after reading a line written back poisoned by the scrubber", value));
    end
    model.last_error = value;
    check_status("lines after a pass at interval 0");
    write(lines[160], random_line(), 64'h0000_00ff_0000_0000);
    read(lines[160]);
    wait_idle();

    // a fill whose second beat comes 40 cycles late holds its bank, and the scrub read waiting there
    // outlasts its urgency count; the pass still ends and every line reads back as written
    for (int location = 64; location < 128; location++) begin
      flip_data(0, location / 4, location % 4, 3, 20);
    end
    flips_settle();
    ring_read(REG_CORR_DATA_B0, value);
    count_before = int'(value);
    scrub_config(1'b1, 1);
    fill_gap_min = 40;
    fill_gap_max = 40;
    for (int index = 0; index < 4; index++) begin
      read(fresh_line(index, index / 3));
      probe_ids.push_back(last_id);
    end
    wait_idle();
    fill_gap_min = 0;
    fill_gap_max = 0;
    foreach (probe_ids[index]) begin
      if (id_latency[probe_ids[index]] < fill_latency + 40) begin
        fail($sformatf("read miss answered %0d cycles after acceptance, before its late second fill beat",
                       id_latency[probe_ids[index]]));
      end
    end
    probe_ids.delete();
    cycles(256 * (1 + 16) + 800);
    scrub_config(1'b0, 64);
    settle();
    ring_read(REG_CORR_DATA_B0, value);
    if (int'(value) < count_before + 64) begin
      fail($sformatf("late fill beats: the scrub pass corrected %0d words, expected at least 64",
                     int'(value) - count_before));
    end
    model.corr_data[0] = int'(value);
    ring_read(REG_CORR_DATA_B1, value);
    model.corr_data[1] = int'(value);
    ring_read(REG_CORR_TAG_B0, value);
    model.corr_tag[0] = int'(value);
    ring_read(REG_CORR_TAG_B1, value);
    model.corr_tag[1] = int'(value);
    ring_read(REG_UNCORR_B0, value);
    model.uncorr[0] = int'(value);
    ring_read(REG_UNCORR_B1, value);
    model.uncorr[1] = int'(value);
    ring_read(REG_LAST_ERROR, value);
    model.last_error = value;
    for (int location = 64; location < 128; location++) begin
      read(lines[location]);
    end
    wait_idle();
    check_status("reads of lines that the scrubber rewrote after late fill beats");
  endtask

  // eviction and poison
  task automatic test_evict();
    line_t set_lines [4];
    line_t flood [32];
    line_t m;
    line_t u;
    line_t p1;
    line_t p2;
    line_t wline;
    int    way;
    int    count_before;

    scrub_config(1'b0, 64);

    // R7: dirty misses under a write-hit flood to the same bank
    for (int index = 0; index < 32; index++) begin
      flood[index] = fresh_line(20 + index, 1);
      read(flood[index]);
    end
    for (int index = 0; index < 4; index++) begin
      set_lines[index] = fresh_line(12, 1);
      read(set_lines[index]);
      write(set_lines[index], random_line(), '1);
    end
    wait_idle();
    count_before = victim_command_count;
    for (int index = 0; index < 1200; index++) begin
      write_random_bytes(flood[index % 32]);
      if (index % 150 == 75) begin
        m = fresh_line(12, 1);
        read(m);
      end
    end
    wait_idle();
    if (victim_command_count - count_before < 4) begin
      fail($sformatf("eight misses in a set of dirty lines under a write flood wrote back %0d victims",
                     victim_command_count - count_before));
    end
    for (int index = 0; index < 4; index++) begin
      read(set_lines[index]);
    end
    wait_idle();

    // a dirty line with an uncorrectable word leaves poisoned, and its poisoned fill reads with an error
    u = fresh_line(30, 0);
    write(u, random_line(), '1);
    wait_idle();
    for (int candidate = 0; candidate < 4; candidate++) begin
      flip_data(0, 30, candidate, 6, 3);
      flip_data(0, 30, candidate, 6, 4);
      flip_data(0, 30, candidate, 6, 5);
    end
    flips_settle();
    model.mark_words(u, 8'h40, 8'h00);
    count_before = victims_of(u);
    turn_over(30, 0, 8);
    if (victims_of(u) != count_before + 1) begin
      fail("dirty line with an uncorrectable word did not leave as a victim");
    end
    model.uncorr[0] += 1;
    read(u);
    read(u);
    wait_idle();
    model.uncorr[0] += 8;
    model.last_error = last_error_value(1'b1, 1'b0, 0, 30, 0, 0);
    settle();
    begin
      bit [31:0] value;
      ring_read(REG_LAST_ERROR, value);
      if (value[0] !== 1'b1 || value[1] !== 1'b1 || value[2] !== 1'b0 || value[9:4] !== 6'd30 || value[14:12] !== 3'd0) begin
        fail($sformatf("LAST_ERROR %h after reading a poisoned line", value));
      end
      model.last_error = value;
    end
    check_status("poisoned victim and its fill");

    // a write to a poisoned line clears the words it fully overwrites
    write(u, random_line(), 64'h0000_0000_00ff_0000);
    read(u);
    write(u, random_line(), '1);
    read(u);
    wait_idle();
    turn_over(30, 0, 8);
    read(u);
    wait_idle();
    error_clear();

    // poisoned fills: on either beat, answered with an error, counted only when read again
    for (int beats = 0; beats < 3; beats++) begin
      poison_beats = beats;
      p1 = fresh_line(35 + beats, 0);
      model.memory_poison[p1] = 1'b1;
      read(p1);
      wait_idle();
      check_status("poisoned fill is not counted when it arrives");
      read(p1);
      wait_idle();
      model.uncorr[0] += 8;
      model.last_error = last_error_value(1'b1, 1'b0, 0, 35 + beats, 0, 0);
      settle();
      begin
        bit [31:0] value;
        ring_read(REG_LAST_ERROR, value);
        model.last_error = value;
      end
      check_status("poisoned line read again");
    end
    poison_beats = 0;

    // a write miss into a poisoned fill keeps poison outside the fully written words
    p2 = fresh_line(56, 1);
    model.memory_poison[p2] = 1'b1;
    write(p2, random_line(), {32'h0000_00ff, 32'hffff_ffff});
    read(p2);
    write(p2, random_line(), {32'hffff_ff00, 32'd0});
    read(p2);
    wait_idle();
    turn_over(56, 1, 8);
    read(p2);
    wait_idle();
    error_clear();

    // a dirty victim with a corrected word leaves corrected and is counted
    wline = fresh_line(60, 1);
    write(wline, random_line(), '1);
    wait_idle();
    for (int candidate = 0; candidate < 4; candidate++) begin
      flip_data(1, 60, candidate, 4, 19);
    end
    flips_settle();
    turn_over(60, 1, 8);
    model.corr_data[1] += 1;
    settle();
    begin
      bit [31:0] value;
      ring_read(REG_LAST_ERROR, value);
      if (value[1:0] !== 2'b01 || value[3] !== 1'b1 || value[9:4] !== 6'd60 || value[14:12] !== 3'd4) begin
        fail($sformatf("LAST_ERROR %h after a victim with a corrected word", value));
      end
      model.last_error = value;
    end
    check_status("victim with a corrected word");
    read(wline);
    wait_idle();
  endtask

  // core reset inside a ring reset
  // The ring holds scrubbing off. The core leaves its reset while the ring domain is still in reset, so no
  // copy of the ring's configuration can arrive, and the core must scrub on the defaults (enabled, 64
  // cycles). One pass bound corrects the tag upset put into every set of bank 0.
  task automatic core_reset_in_ring_reset();
    bit [31:0] value;

    ring_expect(REG_SCRUB_CTRL, 0, "scrubbing off before the ring and core resets");
    #(2.3);
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    core_reset(6, 0.53);
    wait_core_ready();
    for (int set = 0; set < 64; set++) begin
      flip_tag(0, set, 1, 17);
    end
    flips_settle();
    cycles(257 * (64 + 16) + 200);

    // the ring's first status copy after its reset shows the core's count
    #(1.7);
    ring_rst_n = 1'b1;
    wait_ns(COPY_DELAY_NS + 40);
    ring_read(REG_CORR_TAG_B0, value);
    if (value !== 32'd64) begin
      fail($sformatf("core reset inside a ring reset: CORR_TAG_B0 reads %0d after a scrub pass bound, expected 64 from scrubbing on the default configuration",
                     value));
    end
    scrub_config(1'b0, 16);
    model.corr_tag[0] = 64;
    ring_read(REG_LAST_ERROR, value);
    model.last_error = value;
    check_status("core reset inside a ring reset");
  endtask

  // the shortest core reset during the status copy, with ring reads of the status registers around it
  localparam int SHORT_RESET_PHASES = 12;
  localparam int SHORT_RESET_FRAMES = 9;

  int short_reset_inside;
  int short_reset_window_reads;
  int short_reset_window_before;

  task automatic short_reset_case(int phase);
    bit [7:0]  addresses [7];
    bit [31:0] previous [7];
    int        frames [SHORT_RESET_FRAMES];
    line_t     data_line;
    line_t     tag_line;
    bit [31:0] value;
    bit [31:0] expected;
    realtime   reset_fall;
    realtime   edge0;
    realtime   sample;
    longint    ring_cycle_fall;

    addresses = '{REG_CORR_DATA_B0, REG_CORR_DATA_B1, REG_CORR_TAG_B0, REG_CORR_TAG_B1,
                  REG_UNCORR_B0, REG_UNCORR_B1, REG_LAST_ERROR};

    // counters above 255 and an error record with bits in both bytes
    // Both lines land in way 0 of sets that the last reset emptied.
    data_line = fresh_line(40, 0);
    tag_line = fresh_line(45, 1);
    read(data_line);
    read(tag_line);
    wait_idle();
    for (int word = 0; word < 8; word++) begin
      flip_data(0, 40, 0, word, (5 + 7 * word) % 64);
    end
    for (int way = 0; way < 4; way++) begin
      flip_tag(1, 45, way, 3 + 11 * way);
    end
    flips_settle();
    repeat (36) read(data_line);
    wait_idle();
    repeat (70) read(tag_line);
    wait_idle();
    model.corr_data[0] += 8 * 36;
    model.corr_tag[1] += 4 * 70;
    model.last_error = last_error_value(1'b0, 1'b1, 1, 45, 0, 0);
    check_status($sformatf("before the 4-cycle core reset at phase %0d", phase));
    foreach (addresses[index]) begin
      previous[index] = model.status_value(addresses[index]);
    end

    // The status handshake repeats every few ring_clk cycles, so whole ring cycles of delay move the
    // reset through its steps, and the remainder moves it within one ring_clk period. The status check
    // returns at a falling edge of ring_clk, and the frames are queued at a falling edge because the
    // ring driver reads its queue at the rising edge.
    repeat (phase) @(negedge ring_clk);

    // status reads back to back, the first address byte near the reset
    for (int index = 0; index < SHORT_RESET_FRAMES; index++) begin
      ring_queue_frame(8'h00, addresses[(index + phase) % 7], '0, 0, frames[index]);
    end
    repeat (2) @(posedge ring_clk);
    // 10 ps before the tenth of a nanosecond, so that no phase puts a reset edge on a clk edge
    #(0.59 + (37 * phase % 90) / 10.0);
    reset_fall = $realtime;
    ring_cycle_fall = ring_cycle;
    rst_n = 1'b0;
    #(4.0 * period_ns);
    rst_n = 1'b1;
    if (ring_cycle == ring_cycle_fall) begin
      short_reset_inside++;
    end
    @(posedge clk);
    edge0 = $realtime;

    // Nothing counts after the reset, so the core's value since the reset is 0.
    foreach (frames[index]) begin
      ring_wait(frames[index], value);
      expected = previous[(index + phase) % 7];
      if (!ring_sample_time.exists(frames[index])) begin
        fail($sformatf("phase %0d: ring frame %0d has no address sample", phase, frames[index]));
        continue;
      end
      sample = ring_sample_time[frames[index]];
      if (sample < reset_fall) begin
        if (value !== expected) begin
          fail($sformatf("phase %0d: register %h read before the core reset gives %h, expected %h",
                         phase, addresses[(index + phase) % 7], value, expected));
        end
      end else if (sample <= edge0 + COPY_DELAY_NS) begin
        short_reset_window_reads++;
        if (value === expected && expected != 0) begin
          short_reset_window_before++;
        end
        if (value !== expected && value !== 0) begin
          fail($sformatf("phase %0d: register %h read %0.1f ns after the core reset fell gives %h, neither %h nor 0",
                         phase, addresses[(index + phase) % 7], sample - reset_fall, value, expected));
        end
      end else if (value !== 0) begin
        fail($sformatf("phase %0d: register %h read %0.1f ns after edge 0 gives %h, expected 0",
                       phase, addresses[(index + phase) % 7], sample - edge0, value));
      end
    end
    wait_core_ready();
    check_status($sformatf("settled after the 4-cycle core reset at phase %0d", phase));
  endtask

  // core reset alone in mid-traffic
  task automatic test_reset_core();
    line_t a;
    line_t dirty;
    line_t early;
    int    way;
    bit [31:0] value;
    bit [31:0] before_interval;

    // the ring holds a configuration the core does not reset to
    scrub_config(1'b0, 16);
    a = fresh_line(2, 0);
    read(a);
    wait_idle();
    find_way(a, way);
    check_status("before the core reset");

    dirty = fresh_line(3, 1);
    write(dirty, random_line(), '1);
    wait_idle();

    // traffic with misses, victims and fills in flight, then the reset
    make_pool(120, 6, 3);
    rsp_ready_mode = 1;
    fill_reorder = 1'b1;
    fill_latency_max = 40;
    fork
      random_traffic(3000);
      begin
        cycles(1500);
        for (int wait_cycles = 0; wait_cycles < 2000 && (model.pending_count < 4 || fill_queue.size() == 0); wait_cycles++) begin
          @(negedge clk);
        end
        core_reset(6, 0.41);
      end
    join
    rsp_ready_mode = 0;
    fill_reorder = 1'b0;
    fill_latency_max = 0;

    // a request held valid from edge 0 on
    early = dirty;
    read(early);
    wait_idle();
    expect_commands(early, 2, "first read after the core reset");
    wait_core_ready();

    // every line was dropped: lines read before the reset miss again
    begin
      int count_before;
      count_before = command_count;
      read(a);
      wait_idle();
      if (command_count != count_before + 1) begin
        fail("line held before the core reset hit after the sweep");
      end
    end
    read_pool();

    // counters are 0 again; the ring keeps its configuration and the core gets it back
    model.clear_status();
    check_status("counters after the core reset");
    ring_expect(REG_SCRUB_CTRL, 0, "scrub enable kept by the ring");
    ring_expect(REG_SCRUB_INTERVAL, 16, "scrub interval kept by the ring");
    for (int set = 0; set < 64; set++) begin
      flip_tag(1, set, 3, 10);
    end
    flips_settle();
    cycles(3000);
    check_status("scrubbing stays off after the core reset");
    ring_write(REG_SCRUB_CTRL, 1);
    cycles(256 * (16 + 16) + 1500);
    scrub_config(1'b0, 16);
    model.corr_tag[1] = 64;
    settle();
    ring_read(REG_LAST_ERROR, value);
    model.last_error = value;
    check_status("one pass at the ring's interval after the core reset");

    // a short reset with responses backed up, then a write held from edge 0
    make_pool(60, 4, 3);
    rsp_ready_mode = 3;
    fork
      random_traffic(200);
      begin
        cycles(300);
        core_reset(4, 0.77);
      end
    join
    rsp_ready_mode = 0;
    write_random_bytes(fresh_line(9, 0));
    wait_idle();
    read_pool();

    // both copies run again after the short reset: counters read 0, and scrubbing stays off
    model.clear_status();
    check_status("counters after a short core reset");
    for (int set = 0; set < 64; set++) begin
      flip_tag(1, set, 2, 21);
    end
    flips_settle();
    cycles(3000);
    check_status("scrubbing stays off after a short core reset");
    for (int set = 0; set < 64; set++) begin
      flip_tag(1, set, 2, 21);
    end
    flips_settle();
    core_reset_in_ring_reset();

    // 4-cycle core resets at twelve phases against ring_clk and the status handshake
    short_reset_inside = 0;
    short_reset_window_reads = 0;
    short_reset_window_before = 0;
    for (int phase = 0; phase < SHORT_RESET_PHASES; phase++) begin
      short_reset_case(phase);
    end
    note($sformatf("4-cycle core resets: %0d of %0d between two ring_clk edges, %0d status reads within the copy delay (%0d gave the value before the reset)",
                   short_reset_inside, SHORT_RESET_PHASES, short_reset_window_reads, short_reset_window_before));
    if (short_reset_inside == 0) begin
      fail("no 4-cycle core reset fell between two ring_clk edges");
    end
    if (short_reset_window_reads == 0) begin
      fail("no status read fell within the copy delay of a 4-cycle core reset");
    end
  endtask

  // ring reset alone in mid-traffic
  task automatic test_reset_ring();
    line_t y;
    int    way;
    int    frame;
    bit [31:0] value;

    scrub_config(1'b0, 16'h1234);
    ring_expect(REG_SCRUB_INTERVAL, 16'h1234, "interval before the ring reset");
    y = fresh_line(4, 1);
    read(y);
    wait_idle();
    find_way(y, way);
    check_status("before the ring reset");

    // core traffic in bank 0 goes on while ring frames are cut by the ring reset
    make_pool(80, 8, 1);
    fork
      random_traffic(2500);
      begin
        for (int index = 0; index < 30; index++) begin
          ring_queue_frame(8'h00, REG_SCRUB_INTERVAL, '0, 0, frame);
        end
        repeat (50) @(posedge ring_clk);
        ring_reset(6, 2.7, 1'b1);
        ring_expect(REG_SCRUB_INTERVAL, 32'h40, "interval in the first frame after the ring reset");
        ring_expect(REG_SCRUB_CTRL, 32'h1, "scrub enable after the ring reset");
      end
    join
    wait_idle();

    // counters survive a ring reset, and the core receives the default configuration
    check_status("counters after the ring reset");
    for (int set = 0; set < 64; set++) begin
      flip_tag(1, set, 1, 22);
    end
    flips_settle();
    begin
      longint start;
      start = cycle;
      value = 0;
      while (value < 3 && cycle - start < 3000) begin
        ring_read(REG_CORR_TAG_B1, value);
      end
      if (value < 3) begin
        fail($sformatf("core scrubbing did not resume after the ring reset (CORR_TAG_B1 %0d)", value));
      end
    end
    read_pool();
  endtask

  localparam int SATURATION_READS = 8200;

  // register ring
  task automatic test_ring();
    bit [7:0]  addresses [$];
    bit [31:0] value;
    int        frame;
    line_t     a;
    line_t     b;
    int        way_a;
    int        way_b;

    // reset values
    addresses = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0a, 8'h0b,
                  8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h10, 8'h3f, 8'h80, 8'hfe, 8'hff};
    foreach (addresses[index]) begin
      bit exact;
      ring_expect(addresses[index], model.register_after(1'b0, addresses[index], '0, exact), "reset value");
    end

    // read-write registers keep only their own bits
    ring_write(REG_SCRUB_CTRL, 32'hffff_ffff);
    ring_expect(REG_SCRUB_CTRL, 32'h1, "scrub enable written with ones");
    ring_write(REG_SCRUB_CTRL, 32'hffff_fffe);
    ring_expect(REG_SCRUB_CTRL, 32'h0, "scrub enable cleared");
    ring_write(REG_SCRUB_INTERVAL, 32'hffff_ffff);
    ring_expect(REG_SCRUB_INTERVAL, 32'hffff, "interval written with ones");
    ring_write(REG_SCRUB_INTERVAL, 32'ha5a5_5a5a);
    ring_expect(REG_SCRUB_INTERVAL, 32'h5a5a, "interval pattern");
    ring_write(REG_SCRUB_INTERVAL, 32'h0000_a5a5);
    ring_expect(REG_SCRUB_INTERVAL, 32'ha5a5, "interval inverse pattern");

    // read-only registers and unknown addresses ignore writes
    foreach (addresses[index]) begin
      if (addresses[index] > 8'h02) begin
        ring_write(addresses[index], 32'hffff_ffff);
        ring_expect(addresses[index], 32'h0, "register after a write of ones");
      end
    end
    ring_expect(REG_SCRUB_CTRL, 32'h0, "scrub enable after writes elsewhere");
    ring_expect(REG_SCRUB_INTERVAL, 32'ha5a5, "interval after writes elsewhere");

    // requests for other slices pass with one hop less, replies pass unchanged
    for (int hop = 1; hop < 8; hop++) begin
      ring_access(hop, 1'b1, REG_SCRUB_INTERVAL, 32'h1111 * hop, value);
      if (value !== 32'h1111 * hop) begin
        fail($sformatf("forwarded write data %h, expected %h", value, 32'h1111 * hop));
      end
      ring_access(hop, 1'b0, REG_SCRUB_CTRL, 32'hdead_beef, value);
    end
    ring_expect(REG_SCRUB_INTERVAL, 32'ha5a5, "interval after forwarded writes");
    ring_queue_frame(8'h80, 8'h01, 32'h1234_5678, 0, frame);
    ring_queue_frame(8'hc0, 8'h00, 32'hffff_ffff, 0, frame);
    ring_queue_frame(8'h87, 8'hff, 32'h0000_0001, 0, frame);
    ring_queue_frame(8'hf8, 8'h02, 32'h0000_0001, 0, frame);
    ring_wait(frame, value);

    // frames back to back, with gaps, and one cut short
    for (int index = 0; index < 12; index++) begin
      ring_queue_frame({1'b0, index[0], 3'b000, 3'(index % 3)}, 8'(index % 3), random32(), 0, frame);
    end
    ring_wait(frame, value);
    begin
      ring_byte_t item;
      item.frame = -1;
      item.cut = 0;
      item.data = 8'h40;
      ring_send_queue.push_back(item);
      item.data = REG_SCRUB_CTRL;
      ring_send_queue.push_back(item);
      item.data = 8'h01;
      ring_send_queue.push_back(item);
    end
    ring_queue_frame(8'h00, REG_SCRUB_INTERVAL, '0, 3, frame);
    ring_wait(frame, value);
    ring_queue_frame(8'h40, REG_SCRUB_CTRL, 32'h1, 5, frame);
    ring_wait(frame, value);
    ring_expect(REG_SCRUB_CTRL, 32'h1, "write after a gap");
    ring_write(REG_SCRUB_INTERVAL, 32'h40);

    // counters and LAST_ERROR with exact values, then ERR_CLEAR
    scrub_config(1'b0, 64);
    a = fresh_line(2, 0);
    read(a);
    wait_idle();
    find_way(a, way_a);
    b = fresh_line(2, 1);
    read(b);
    wait_idle();
    find_way(b, way_b);
    check_status("after finding two ways");
    flip_tag(1, 2, way_b, 8);
    flip_data(1, 2, way_b, 3, 1);
    flip_data(1, 2, way_b, 3, 2);
    flip_data(1, 2, way_b, 3, 3);
    flips_settle();
    model.mark_words(b, 8'h08, 8'h00);
    read(b);
    wait_idle();
    model.corr_tag[1] += 1;
    model.uncorr[1] += 1;
    model.last_error = last_error_value(1'b1, 1'b0, 1, 2, way_b, 3);
    check_status("tag and data findings in one read");
    ring_write(REG_ERR_CLEAR, 32'hffff_fffe);
    check_status("ERR_CLEAR with bit 0 low");
    error_clear();
    check_status("after ERR_CLEAR");
    ring_expect(REG_ERR_CLEAR, 32'h0, "ERR_CLEAR reads 0");

    // counters stop at 0xffff
    for (int word = 0; word < 8; word++) begin
      flip_data(0, 2, way_a, word, word * 7);
      flip_data(1, 2, way_b, word, 20);
      flip_data(1, 2, way_b, word, 21);
      flip_data(1, 2, way_b, word, 22);
    end
    flip_data(1, 2, way_b, 3, 1);
    flip_data(1, 2, way_b, 3, 2);
    flip_data(1, 2, way_b, 3, 3);
    for (int entry = 0; entry < 4; entry++) begin
      flip_tag(0, 2, entry, 30);
    end
    flips_settle();
    model.mark_words(b, 8'hff, 8'h00);
    for (int index = 0; index < SATURATION_READS; index++) begin
      read(a);
      read(b);
    end
    wait_idle();
    model.corr_data[0] = 8 * SATURATION_READS;
    model.uncorr[1] = 8 * SATURATION_READS;
    model.corr_tag[0] = 4 * SATURATION_READS;
    model.corr_tag[1] = 1 * SATURATION_READS;
    settle();
    ring_read(REG_LAST_ERROR, value);
    model.last_error = value;
    check_status("saturated counters");
  endtask

  // long back-pressure on every channel
  task automatic test_backpressure();
    line_t hits [10];
    line_t misses [3];
    int    hit_ids [$];
    longint stall_end;

    victim_entries_case(0);
    victim_entries_case(1);
    victim_flag_case(0);
    victim_flag_case(1);

    rsp_ready_mode = 2;
    mem_ready_mode = 2;
    fill_gap_max = 3;
    fill_latency_max = 60;
    fill_reorder = 1'b1;
    write_gap_max = 2;
    make_pool(160, 10, 3);
    random_traffic(2500);
    wait_idle();

    // responses held back: requests stop, read-miss fills wait
    rsp_ready_mode = 3;
    for (int index = 0; index < 60; index++) begin
      read(random_fresh_line());
    end
    cycles(1500);
    rsp_ready_mode = 0;
    wait_idle();

    // commands held back: hits go on until a miss finds no tracker
    mem_ready_mode = 0;
    for (int index = 0; index < 10; index++) begin
      hits[index] = pool[index];
      read(hits[index]);
    end
    wait_idle();
    mem_ready_mode = 3;
    stall_end = cycle + 600;
    for (int index = 0; index < 3; index++) begin
      misses[index] = fresh_line(50 + index, 0);
      read(misses[index]);
    end
    for (int index = 0; index < 10; index++) begin
      read(hits[index]);
      hit_ids.push_back(last_id);
    end
    cycles(600);
    foreach (hit_ids[index]) begin
      if (id_taken[hit_ids[index]]) begin
        fail("a read hit waited behind commands held by mem_req_ready");
      end
    end
    mem_ready_mode = 2;
    random_traffic(1500);
    wait_idle();
    rsp_ready_mode = 0;
    mem_ready_mode = 0;
    read_pool();

    // dirty victims of every way of both banks, read a second time while commands are held
    begin
      line_t dirty [$];
      for (int bank = 0; bank < 2; bank++) begin
        for (int set = 24; set < 28; set++) begin
          for (int index = 0; index < 4; index++) begin
            dirty.push_back(fresh_line(set, bank));
            write(dirty[$], random_line(), '1);
          end
        end
      end
      wait_idle();
      mem_ready_mode = 3;
      for (int set = 24; set < 28; set++) begin
        for (int index = 0; index < 4; index++) begin
          for (int bank = 0; bank < 2; bank++) begin
            read(fresh_line(set, bank));
          end
        end
      end
      cycles(300);
      mem_ready_mode = 0;
      wait_idle();
      foreach (dirty[index]) begin
        read(dirty[index]);
      end
      wait_idle();
    end

    // last, so that the random traffic above stays as it was
    victim_reserve_case(0);
    victim_reserve_case(1);
    for (int offset = 0; offset < 8; offset++) begin
      victim_arrival_case(0, offset);
    end
    for (int offset = 0; offset < 8; offset++) begin
      victim_arrival_case(1, offset);
    end
    for (int bank = 0; bank < 2; bank++) begin
      stray_fill_case(bank, 1'b0);
      stray_fill_case(bank, 1'b1);
    end
    $display("note backpressure: mem_fill_ready low under a fill for %0d cycles, xbar_req_ready low under a request for %0d cycles",
             fill_ready_low_cycles, req_ready_low_cycles);
  endtask

  // two dirty misses of one bank while commands are held
  // Both victims wait in the bank's two victim buffer entries, so both commands are ready when
  // mem_req_ready rises, and their four beats leave in four consecutive cycles.
  task automatic victim_entries_case(int bank);
    line_t dirty [8];
    string beats;

    for (int index = 0; index < 8; index++) begin
      dirty[index] = fresh_line(40 + 2 * bank + index / 4, bank);
      write(dirty[index], random_line(), '1);
    end
    wait_idle();
    mem_ready_mode = 3;
    cycles(2);
    command_beat_cycles.delete();
    read(fresh_line(40 + 2 * bank, bank));
    read(fresh_line(41 + 2 * bank, bank));
    cycles(40);
    mem_ready_mode = 0;
    wait_idle();
    beats = "";
    foreach (command_beat_cycles[index]) begin
      beats = $sformatf("%s %0d", beats, command_beat_cycles[index]);
    end
    if (command_beat_cycles.size() != 4 || command_beat_cycles[3] - command_beat_cycles[0] != 3) begin
      fail($sformatf("two dirty misses of bank %0d held by mem_req_ready: command beats at cycles%s, expected four consecutive cycles",
                     bank, beats));
    end
    foreach (dirty[index]) begin
      read(dirty[index]);
    end
    wait_idle();
  endtask

  // a dirty miss on the last free tracker of a bank, then a miss of the bank with no victim
  // Five clean misses of the bank hold five trackers with their fills held, and a miss in a set of four
  // dirty lines takes the sixth tracker. One fill is let through and a miss to a set with invalid ways
  // takes that tracker. (A) With a clean miss of the other bank holding the command output under
  // mem_req_ready low, the dirty miss must still leave as a write-back-and-read command. (B) With its
  // command sent at once, a read of its victim line must wait until its fill is written, whatever the
  // later miss's victim was.
  task automatic victim_flag_case(int bank);
    line_t dirty [4];
    line_t clean [5];
    line_t miss;
    line_t later;
    line_t victim;
    int    written_back;
    int    tracker;
    int    count_before;

    for (int index = 0; index < 4; index++) begin
      dirty[index] = fresh_line(44, bank);
      write(dirty[index], random_line(), '1);
    end
    wait_idle();
    fill_hold = 1'b1;
    for (int index = 0; index < 5; index++) begin
      clean[index] = fresh_line(45 + index, bank);
      read(clean[index]);
    end
    cycles(40);
    mem_ready_mode = 3;
    cycles(2);
    read(fresh_line(44, 1 - bank));
    cycles(20);
    miss = fresh_line(44, bank);
    read(miss);
    cycles(20);
    release_fill(clean[0]);
    later = fresh_line(50, bank);
    read(later);
    cycles(20);
    mem_ready_mode = 0;
    cycles(40);
    written_back = 0;
    foreach (dirty[index]) begin
      written_back += victims_of(dirty[index]);
    end
    tracker = -1;
    for (int id = 0; id < 12; id++) begin
      if (tracker_active[id] && tracker_line[id] == miss) begin
        tracker = id;
      end
    end
    note($sformatf("victim flag case of bank %0d: the dirty miss took tracker %0d", bank, tracker));
    if (commands_of(miss) != 1 || written_back != 1) begin
      fail($sformatf("dirty miss of line %h (tracker %0d) held by mem_req_ready while a later miss of bank %0d with no victim was allocated: commands for it %0d, write-backs of its set's four dirty lines %0d, expected 1 and 1",
                     miss, tracker, bank, commands_of(miss), written_back));
    end
    fill_hold = 1'b0;
    wait_idle();
    foreach (dirty[index]) begin
      read(dirty[index]);
    end
    read(miss);
    read(later);
    wait_idle();

    // (B) the victim line of the dirty miss, with its fill held
    for (int index = 0; index < 4; index++) begin
      dirty[index] = fresh_line(51, bank);
      write(dirty[index], random_line(), '1);
    end
    wait_idle();
    fill_hold = 1'b1;
    for (int index = 0; index < 5; index++) begin
      clean[index] = fresh_line(52 + index, bank);
      read(clean[index]);
    end
    cycles(40);
    miss = fresh_line(51, bank);
    read(miss);
    cycles(40);
    victim = '0;
    written_back = 0;
    count_before = -1;
    foreach (dirty[index]) begin
      if (victims_of(dirty[index]) > 0) begin
        victim = dirty[index];
        written_back += victims_of(dirty[index]);
      end
    end
    tracker = -1;
    for (int id = 0; id < 12; id++) begin
      if (tracker_active[id] && tracker_line[id] == miss) begin
        tracker = id;
      end
    end
    if (commands_of(miss) != 1 || written_back != 1) begin
      fail($sformatf("dirty miss of line %h (tracker %0d) in bank %0d with commands flowing: commands for it %0d, write-backs of its set's four dirty lines %0d, expected 1 and 1",
                     miss, tracker, bank, commands_of(miss), written_back));
    end else begin
      release_fill(clean[0]);
      later = fresh_line(57, bank);
      read(later);
      cycles(20);
      release_fill(clean[1]);
      count_before = commands_of(victim);
      read(victim);
      cycles(60);
      if (commands_of(victim) != count_before) begin
        fail($sformatf("read of victim line %h of the dirty miss of line %h (tracker %0d, fill held) sent a command before that fill was written, after a later miss of bank %0d with no victim",
                       victim, miss, tracker, bank));
      end
    end
    fill_hold = 1'b0;
    wait_idle();
    if (count_before >= 0 && commands_of(victim) != count_before + 1) begin
      fail($sformatf("read of victim line %h after the fill of line %h: %0d commands for it, expected %0d (a miss that reads memory)",
                     victim, miss, commands_of(victim), count_before + 1));
    end
    foreach (dirty[index]) begin
      read(dirty[index]);
    end
    read(miss);
    read(later);
    wait_idle();
  endtask

  // a fourth dirty miss of a set whose victim reaches S5 after a victim read was granted
  // Three dirty write misses of one set wait behind mem_req_ready low: two victims fill both entries of
  // the bank's victim buffer and the third is read again later. A read miss of the set then passes S1,
  // and the memory takes the first command OFFSET cycles after the read is issued and pauses. The
  // third victim's read is granted as soon as the first command frees its entry. At offsets 1 to 3 the
  // read miss is in S2 to S4 at that grant, so the fourth victim leaves S5 before the read's line; at 5
  // to 7 it has fallen back too and two reads are granted back to back. Every victim must reach memory
  // once, with its own data.
  task automatic victim_arrival_case(int bank, int offset);
    line_t dirty [4];
    line_t miss [4];

    note($sformatf("victim arrival case of bank %0d at offset %0d: four dirty misses of set %0d", bank, offset, 60 + bank));
    for (int index = 0; index < 4; index++) begin
      dirty[index] = fresh_line(60 + bank, bank);
      write(dirty[index], random_line(), '1);
    end
    wait_idle();
    mem_ready_mode = 3;
    cycles(2);
    for (int index = 0; index < 3; index++) begin
      miss[index] = fresh_line(60 + bank, bank);
      write(miss[index], random_line(), '1);
    end
    cycles(40);
    miss[3] = fresh_line(60 + bank, bank);
    read(miss[3]);
    cycles(offset);
    mem_stretch_left = 0;
    mem_ready_mode = 4;
    wait_idle();
    mem_ready_mode = 0;
    foreach (dirty[index]) begin
      if (victims_of(dirty[index]) != 1) begin
        fail($sformatf("victim arrival case of bank %0d at offset %0d: %0d write-backs of dirty line %h, expected 1",
                       bank, offset, victims_of(dirty[index]), dirty[index]));
      end
    end
    foreach (miss[index]) begin
      expect_commands(miss[index], 1, $sformatf("victim arrival case of bank %0d at offset %0d", bank, offset));
    end
    foreach (dirty[index]) begin
      read(dirty[index]);
    end
    foreach (miss[index]) begin
      read(miss[index]);
    end
    wait_idle();
  endtask

  // a victim read granted while entry 0 of the bank's victim buffer holds a line and entry 1 is free
  // Four dirty misses of one set wait behind mem_req_ready low. The first command takes the output with
  // its victim in entry 0, the second victim fills entry 1, and the last two victims find both entries
  // taken and are read again later. The memory then pauses after each command, so the third victim is
  // in entry 0 while the second command waits, and the fourth victim's read is granted once that
  // command has freed entry 1. Every victim must reach memory once, with its own data.
  task automatic victim_reserve_case(int bank);
    line_t dirty [4];
    line_t miss [4];

    note($sformatf("victim reserve case of bank %0d: four dirty misses of set %0d", bank, 58 + bank));
    for (int index = 0; index < 4; index++) begin
      dirty[index] = fresh_line(58 + bank, bank);
      write(dirty[index], random_line(), '1);
    end
    wait_idle();
    mem_ready_mode = 3;
    cycles(2);
    for (int index = 0; index < 4; index++) begin
      miss[index] = fresh_line(58 + bank, bank);
      read(miss[index]);
    end
    cycles(60);
    mem_stretch_left = 0;
    mem_ready_mode = 4;
    wait_idle();
    mem_ready_mode = 0;
    foreach (dirty[index]) begin
      if (victims_of(dirty[index]) != 1) begin
        fail($sformatf("four dirty misses of one set of bank %0d with the memory pausing after each command: %0d write-backs of dirty line %h, expected 1",
                       bank, victims_of(dirty[index]), dirty[index]));
      end
    end
    foreach (miss[index]) begin
      expect_commands(miss[index], 1, $sformatf("four dirty misses of one set of bank %0d", bank));
    end
    foreach (dirty[index]) begin
      read(dirty[index]);
    end
    foreach (miss[index]) begin
      read(miss[index]);
    end
    wait_idle();
  endtask

  // a fill naming a tracker whose command has not been sent
  // A fill whose id names a tracker that is not waiting for its fill is taken and dropped, and a tracker
  // waits for its fill only once the last beat of its command has been transferred. The set is first
  // turned over with four clean lines (DIRTY: four written lines), and the bank's trackers are all free.
  // With mem_req_ready low a read miss of the set takes the bank's lowest tracker, and its command waits
  // at the port (DIRTY: a write-back-and-read, whose first beat the memory takes at once and whose second
  // beat then waits). 20 and 21 cycles after the read's acceptance the memory sends a fill naming the
  // tracker, with other data, which must be taken in both beats and dropped. 40 cycles later the memory
  // takes the command and sends the line's fill 16 cycles after it. The read must be answered only after
  // that fill, with the memory's data, and the line must read back the same.
  localparam int STRAY_FILL_DELAY = 20;
  localparam int STRAY_HOLD_CYCLES = 40;

  task automatic stray_fill_case(int bank, bit dirty);
    line_t  line;
    line_t  setup [4];
    string  what;
    fill_t  stray;
    int     set;
    int     tracker;
    int     id;
    int     saved_gap_max;
    int     saved_latency;
    int     saved_latency_max;
    bit     saved_reorder;
    longint start;
    longint accept;
    longint offered;
    longint transfer;
    longint response;
    string  beats;

    set = dirty ? 63 : 62;
    tracker = 6 * bank;
    // string literals of a conditional operator are padded to one width in Verilator
    if (dirty) begin
      what = $sformatf("stray fill case of bank %0d (write-back-and-read, second command beat held)", bank);
    end else begin
      what = $sformatf("stray fill case of bank %0d (clean miss, command held)", bank);
    end
    saved_gap_max = fill_gap_max;
    saved_latency = fill_latency;
    saved_latency_max = fill_latency_max;
    saved_reorder = fill_reorder;
    fill_gap_max = 0;
    fill_latency = 16;
    fill_latency_max = 0;
    fill_reorder = 1'b0;
    mem_ready_mode = 0;
    for (int index = 0; index < 4; index++) begin
      setup[index] = fresh_line(set, bank);
      if (dirty) begin
        write(setup[index], random_line(), '1);
      end else begin
        read(setup[index]);
      end
    end
    wait_idle();

    // the read miss, with commands held
    mem_ready_mode = 3;
    cycles(2);
    command_beat_cycles.delete();
    stray_beat_cycles.delete();
    line = fresh_line(set, bank);
    read(line);
    id = last_id;
    start = cycle;
    while (!model.pending[id].active && cycle - start < 200) begin
      @(negedge clk);
    end
    if (!model.pending[id].active) begin
      fail($sformatf("%s: read of line %h not accepted", what, line));
      mem_ready_mode = 0;
      wait_idle();
      return;
    end
    accept = id_accept_cycle[id];
    id_latency[id] = -1;
    note($sformatf("%s: read id %0d of line %h accepted", what, id, line));

    // the stray fill, sent by the memory model at accept + 20 and + 21
    stray.id = tracker;
    stray.line = '0;
    stray.data = random_line();
    stray.poison = 1'b0;
    stray.stray = 1'b1;
    stray.due = accept + STRAY_FILL_DELAY;
    fill_queue.push_back(stray);

    // the command is offered; of a write-back-and-read the memory takes the first beat in a one-cycle
    // mem_req_ready pulse, and the second beat then waits
    offered = -1;
    while (cycle < accept + STRAY_FILL_DELAY + 1) begin
      if (offered < 0 && mem_req_valid === 1'b1) begin
        offered = cycle;
        if (dirty) begin
          mem_ready_mode = 0;
          @(negedge clk);
          mem_ready_mode = 3;
        end
      end
      @(negedge clk);
    end
    beats = "";
    foreach (stray_beat_cycles[index]) begin
      beats = $sformatf("%s %0d", beats, stray_beat_cycles[index]);
    end
    if (offered < 0 || offered > accept + STRAY_FILL_DELAY - 1 || command_beat_cycles.size() != int'(dirty)
        || mem_req_valid !== 1'b1 || mem_req_id !== tracker[3:0] || mem_req_line !== line
        || mem_req_victim !== dirty || mem_req_last !== 1'b1) begin
      fail($sformatf("%s: the command for line %h is not offered as expected by cycle %0d (offered from cycle %0d, beats transferred %0d, now valid=%b id=%0d line=%h victim=%b last=%b; expected tracker %0d, beats transferred %0d)",
                     what, line, accept + STRAY_FILL_DELAY - 1, offered, command_beat_cycles.size(), mem_req_valid,
                     mem_req_id, mem_req_line, mem_req_victim, mem_req_last, tracker, int'(dirty)));
    end
    if (stray_beat_cycles.size() != 2 || stray_beat_cycles[0] != accept + STRAY_FILL_DELAY
        || stray_beat_cycles[1] != accept + STRAY_FILL_DELAY + 1) begin
      fail($sformatf("%s: the fill for tracker %0d sent while its command waited was not taken at cycles %0d and %0d (beats taken at cycles%s)",
                     what, tracker, accept + STRAY_FILL_DELAY, accept + STRAY_FILL_DELAY + 1, beats));
    end

    // the memory takes the command some 40 cycles later and sends the line's fill
    while (cycle < accept + STRAY_FILL_DELAY + 1 + STRAY_HOLD_CYCLES) begin
      @(negedge clk);
    end
    mem_ready_mode = 0;
    start = cycle;
    while ((commands_of(line) == 0 || tracker_active[tracker] || model.pending[id].active) && cycle - start < 400) begin
      @(negedge clk);
    end
    transfer = command_beat_cycles.size() > 0 ? command_beat_cycles[$] : -1;
    response = (id_latency[id] >= 0) ? accept + id_latency[id] : -1;
    if (commands_of(line) != 1 || tracker_active[tracker]) begin
      fail($sformatf("%s: the command for line %h was not taken and filled within 400 cycles of mem_req_ready rising (%0d commands)",
                     what, line, commands_of(line)));
    end else if (response < 0) begin
      fail($sformatf("%s: read id %0d of line %h not answered within 400 cycles of mem_req_ready rising", what, id, line));
    end else if (response <= fill_end_cycle[tracker]) begin
      fail($sformatf("%s: read id %0d of line %h answered at cycle %0d, before its own fill (command's last beat transferred at cycle %0d, fill complete at cycle %0d): the fill for tracker %0d taken at cycles%s while its command waited was used as its fill",
                     what, id, line, response, transfer, fill_end_cycle[tracker], tracker, beats));
    end
    wait_idle();

    // the line, and the set's written lines, read back
    read(line);
    if (dirty) begin
      foreach (setup[index]) begin
        read(setup[index]);
      end
    end
    wait_idle();
    fill_gap_max = saved_gap_max;
    fill_latency = saved_latency;
    fill_latency_max = saved_latency_max;
    fill_reorder = saved_reorder;
  endtask

  // random traffic with single upsets
  bit upset_used [string];

  task automatic random_upset();
    int    kind;
    int    bank;
    int    set;
    int    way;
    int    word;
    string key;
    kind = random_range(0, 2);
    bank = random_range(0, 1);
    set = random_range(0, 15);
    way = random_range(0, 3);
    word = random_range(0, 7);
    key = (kind == 2) ? $sformatf("t%0d.%0d.%0d", bank, set, way) : $sformatf("d%0d.%0d.%0d.%0d", bank, set, way, word);
    if (upset_used.exists(key)) begin
      return;
    end
    upset_used[key] = 1'b1;
    case (kind)
      0: flip_data(bank, set, way, word, random_range(0, 63));
      1: flip_check(bank, set, way, word, random_range(0, 31));
      default: flip_tag(bank, set, way, random_range(0, 59));
    endcase
  endtask

  task automatic test_random();
    int        frame;
    bit [31:0] value;
    bit [7:0]  address;
    int        gap;

    ring_write(REG_SCRUB_INTERVAL, random_range(8, 40));
    rsp_ready_mode = 1;
    mem_ready_mode = 1;
    fill_reorder = 1'b1;
    fill_latency_max = 40;
    fill_gap_max = 1;
    write_gap_max = 1;
    make_pool(200, 16, 3);
    for (int round = 0; round < 40; round++) begin
      random_traffic(100);
      random_upset();
      if (round % 8 == 0) begin
        address = random_range(0, 12);
        gap = random_range(0, 3);
        ring_queue_frame(8'h00, address, '0, gap, frame);
      end
      if (round == 20) begin
        rsp_ready_mode = 2;
      end
    end
    wait_idle();
    rsp_ready_mode = 0;
    mem_ready_mode = 0;
    read_pool();
    ring_read(REG_SCRUB_CTRL, value);
  endtask

  // run
  initial begin
    string plus_test;
    failures = 0;
    finished = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    core_edge = -1;
    ring_edge = -1;
    seed = 1;
    if (!$value$plusargs("test=%s", plus_test)) begin
      plus_test = "basic";
    end
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    test_name = plus_test;
    random = new(seed);
    model = new();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    xbar_req_valid = 1'b0;
    xbar_rsp_ready = 1'b0;
    mem_req_ready = 1'b0;
    mem_fill_valid = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    id_next = 0;
    tag_next = 0;
    write_gap_max = 0;
    rsp_ready_mode = 0;
    mem_ready_mode = 0;
    fill_latency = 16;
    fill_latency_max = 0;
    fill_gap_min = 0;
    fill_gap_max = 0;
    fill_reorder = 1'b0;
    fill_hold = 1'b0;
    poison_beats = 0;
    command_count = 0;
    victim_command_count = 0;
    ring_frames = 0;
    ring_inject_in_reset = 1'b0;
    ring_checking = 1'b0;
    predict_position = 0;
    first_ready_edge = -1;
    first_fill_ready_edge = -1;
    fill_ready_low_cycles = 0;
    req_ready_low_cycles = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_clear(stream, -1);
    end
    port_ends_reset();
    #(period_ns * 10.3);
    ring_rst_n = 1'b1;
    #(period_ns * 50.7);
    rst_n = 1'b1;
    wait_core_ready();
    while (ring_edge < 4) begin
      @(negedge ring_clk);
    end
    case (plus_test)
      "workload": test_workload();
      "basic": test_basic();
      "ecc_data": test_ecc_data();
      "ecc_tag": test_ecc_tag();
      "hazard": test_hazard();
      "scrub": test_scrub();
      "evict": test_evict();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "ring": test_ring();
      "backpressure": test_backpressure();
      "random": test_random();
      default: fail($sformatf("unknown test %s", plus_test));
    endcase
    wait_idle();
    if (ring_send_queue.size() > 0) begin
      fail("ring frames left unsent");
    end
    $display("note %s: %0d cycles, %0d commands (%0d with a victim)", test_name, cycle, command_count, victim_command_count);
    finish_run();
  end

endmodule
