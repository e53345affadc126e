const
  SETS: 2;
  WAYS: 2;
  TAGS: 2;
  TRACKERS: 2;
  IDS: 2;

  -- the liveness pass is slow, so it runs on a smaller configuration of its own
  CHECK_LIVENESS: false;
  SCRUBBER: true;

  -- a reduced scrubber makes one access per run
  SCRUB_ONCE: false;

  -- scrub aging threshold in cycles, 16 in the design, kept short to bound the counter
  AGE_LIMIT: 2;
  PASS_LIMIT: 1;

  -- the pipeline as built; false gives the scheme of the specification
  AS_BUILT: true;
  FILL_BUFFERS: 2;
  VICTIM_ENTRIES: 1;
  WRITE_ACK_IN_S5: true;

  -- rules under test, switched off one at a time by make model
  TAG_WRITE_IN_PIPELINE: true;
  COUNT_S2_REQUEST: true;
  SCRUB_AGING: true;
  TRACKERS_BYPASS_S1: true;
  VICTIM_LINE_STALL: true;
  S2_SET_STALL_ON_SCRUB: true;
  VICTIM_BEFORE_FILL_REQUEST: true;
  FILL_CLAIM_STALL: true;
  FILL_AFTER_S3_WRITE_HIT: true;
  FILL_HOLD: true;
  BUFFER_RESERVES_WAY: true;
  REUSE_AFTER_SECOND_BEAT: true;
  VICTIM_ENTRY_RESERVED: true;
  VICTIM_READ_BEFORE_S1: true;

  -- cut-down start for the victim buffer: every way of every set holds a dirty line of its own
  DIRTY_START: false;

type
  Set: scalarset(SETS);
  Way: scalarset(WAYS);
  Tag: scalarset(TAGS);
  Tracker: scalarset(TRACKERS);
  Id: scalarset(IDS);
  Stage: 1..6;
  Count: 0..IDS;

  Data: record
    set: Set;
    tag: Tag;
    version: 0..1;
  end;

  Entry: record
    valid: boolean;
    dirty: boolean;
    tag: Tag;
  end;

  Row: array[Way] of Entry;

  Kind: enum { EMPTY, READ, WRITE, SCRUB, VICTIM };

  Slot: record
    kind: Kind;
    id: Id;
    set: Set;
    tag: Tag;
    way: Way;
    hit: boolean;
    check: boolean;
    row: Row;
    tag_write: boolean;
    data: Data;
    tracker: Tracker;
    victim: boolean;
  end;

  TrackerState: enum {
    T_FREE, T_VICTIM, T_SEND, T_FILL, T_WRITE, T_TAG_CORRECT, T_TAG_WRITE, T_VICTIM_LATE,
    T_VICTIM_WAIT, T_VICTIM_READ, T_REQUEST, T_SENT, T_FILLING
  };
  VictimState: enum { V_NONE, V_READ, V_SEND };

  FillTracker: record
    state: TrackerState;
    id: Id;
    write: boolean;
    set: Set;
    tag: Tag;
    way: Way;
    victim_valid: boolean;
    victim_tag: Tag;
    victim_dirty: boolean;
    victim_held: boolean;
    victim_state: VictimState;
    victim_data: Data;
    data: Data;
    row: Row;
    value: Data;
  end;

  Buffer: scalarset(FILL_BUFFERS);
  BufferState: enum { B_EMPTY, B_LOADING, B_EARLY, B_COMPLETE, B_GRANTED, B_WRITING };

  FillBuffer: record
    state: BufferState;
    tracker: Tracker;
    write: boolean;
    set: Set;
    tag: Tag;
    way: Way;
    data: Data;
    freed: boolean;
  end;

  VictimIndex: scalarset(VICTIM_ENTRIES);
  EntryState: enum { E_EMPTY, E_RESERVED, E_FULL };

  VictimEntry: record
    state: EntryState;
    owner: Tracker;
    data: Data;
  end;

  SlotGrant: record
    valid: boolean;
    buffer: Buffer;
  end;

  WriteBack: record
    valid: boolean;
    set: Set;
    way: Way;
    data: Data;
  end;

  BeatKind: enum { NO_BEAT, FIRST_BEAT, SECOND_BEAT };

  ScrubState: enum { S_IDLE, S_REQUEST, S_IN_S1, S_TAG, S_CHECK, S_WRITE_BACK };

  Scrubber: record
    state: ScrubState;
    set: Set;
    way: Way;
    tag: Tag;
    data: Data;
    age: 0..AGE_LIMIT;
    passed: 0..PASS_LIMIT;
  end;

  Offer: record
    valid: boolean;
    id: Id;
    write: boolean;
    set: Set;
    tag: Tag;
  end;

  Transaction: record
    valid: boolean;
    write: boolean;
    set: Set;
    tag: Tag;
    value: Data;
    ahead: Count;
  end;

  Operation: enum { OP_NONE, OP_FILL, OP_VICTIM, OP_SCRUB };

var
  -- bank
  tags: array[Set] of Row;
  lines: array[Set] of array[Way] of Data;
  pipe: array[Stage] of Slot;
  trackers: array[Tracker] of FillTracker;
  scrub: Scrubber;
  scrubbed: boolean;
  granted: Tracker;

  -- fill and victim path as built
  buffers: array[Buffer] of FillBuffer;
  entries: array[VictimIndex] of VictimEntry;
  fill_first: SlotGrant;
  fill_second: SlotGrant;
  fill_now: SlotGrant;
  writeback_first: WriteBack;
  writeback_now: WriteBack;
  beat: BeatKind;
  beat_tracker: Tracker;
  middle: boolean;
  current_tracker: Tracker;
  current_buffer: Buffer;

  -- crossbar port
  offer: Offer;
  second_beat: boolean;

  -- memory fabric
  memory: array[Set] of array[Tag] of Data;

  -- reference: last accepted write of each line
  accepted: array[Set] of array[Tag] of Data;
  transactions: array[Id] of Transaction;

function bumped(value: Data): Data;
var
  result: Data;
begin
  result := value;
  result.version := 1 - value.version;
  return result;
end;

-- versions count from the line's last performed write, which is version 0
function is_version(value: Data; s: Set; t: Tag; version: 0..1): boolean;
begin
  return value.set = s & value.tag = t & value.version = version;
end;

function demand(kind: Kind): boolean;
begin
  return kind = READ | kind = WRITE;
end;

function buffer_busy(e: Buffer): boolean;
begin
  return buffers[e].state != B_EMPTY & buffers[e].state != B_WRITING;
end;

function tracker_reserves(s: Set; w: Way): boolean;
begin
  return exists k: Tracker do
    trackers[k].state != T_FREE & trackers[k].set = s & trackers[k].way = w
  end;
end;

function buffer_reserves(s: Set; w: Way): boolean;
begin
  return exists e: Buffer do buffer_busy(e) & buffers[e].set = s & buffers[e].way = w end;
end;

function reserved(s: Set; w: Way): boolean;
begin
  return tracker_reserves(s, w) | buffer_reserves(s, w);
end;

-- reservation as seen by the victim choice and the S1 way count
function choice_reserved(s: Set; w: Way): boolean;
begin
  return tracker_reserves(s, w) | (BUFFER_RESERVES_WAY & buffer_reserves(s, w));
end;

-- a location whose data is not yet final, up to and including the fill write cycle
function held(s: Set; w: Way): boolean;
begin
  return tracker_reserves(s, w)
         | exists e: Buffer do buffers[e].state != B_EMPTY & buffers[e].set = s & buffers[e].way = w end;
end;

function free_trackers(): 0..TRACKERS;
var
  count: 0..TRACKERS;
begin
  count := 0;
  for k: Tracker do
    if trackers[k].state = T_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_ways(s: Set): 0..WAYS;
var
  count: 0..WAYS;
begin
  count := 0;
  for w: Way do
    if !choice_reserved(s, w) then
      count := count + 1;
    end;
  end;
  return count;
end;

function tracker_holds(s: Set; t: Tag): boolean;
begin
  return exists k: Tracker do
    trackers[k].state != T_FREE
    & trackers[k].set = s
    & (trackers[k].tag = t
       | (VICTIM_LINE_STALL & trackers[k].victim_valid & trackers[k].victim_tag = t))
  end;
end;

function scrub_holds_line(s: Set; t: Tag): boolean;
begin
  return (scrub.state = S_CHECK | scrub.state = S_WRITE_BACK) & scrub.set = s & scrub.tag = t;
end;

function scrub_holds_location(s: Set; w: Way): boolean;
begin
  return (scrub.state = S_TAG | scrub.state = S_CHECK | scrub.state = S_WRITE_BACK)
         & scrub.set = s & scrub.way = w;
end;

function write_hit(i: Stage): boolean;
begin
  return pipe[i].kind = WRITE & pipe[i].hit;
end;

function pipeline_tag_write(): boolean;
begin
  return pipe[3].kind != EMPTY & pipe[3].kind != VICTIM & pipe[3].tag_write;
end;

function fill_tag_write(): boolean;
begin
  return exists k: Tracker do trackers[k].state = T_TAG_WRITE end;
end;

-- data macro use claimed by the pipeline in this cycle
function slot_busy(): boolean;
begin
  return write_hit(6)
         | (demand(pipe[3].kind) & pipe[3].hit)
         | (pipe[3].kind = SCRUB & pipe[3].check);
end;

function fill_ready(k: Tracker): boolean;
begin
  return trackers[k].state = T_WRITE
         & !scrub_holds_location(trackers[k].set, trackers[k].way)
         & (TAG_WRITE_IN_PIPELINE | (!pipeline_tag_write() & !fill_tag_write()));
end;

function victim_ready(k: Tracker): boolean;
begin
  if VICTIM_BEFORE_FILL_REQUEST then
    return trackers[k].state = T_VICTIM;
  else
    return trackers[k].victim_state = V_READ;
  end;
end;

function scrub_urgent(): boolean;
begin
  return SCRUB_AGING
         & scrub.state = S_WRITE_BACK
         & (scrub.age = AGE_LIMIT
            | exists k: Tracker do
                trackers[k].state = T_WRITE & scrub_holds_location(trackers[k].set, trackers[k].way)
              end);
end;

function operations_allowed(): boolean;
begin
  return !slot_busy() & (TRACKERS_BYPASS_S1 | pipe[1].kind = EMPTY);
end;

-- the arbiter's highest class with a waiting request
function top_operation(): Operation;
begin
  if !operations_allowed() then
    return OP_NONE;
  end;
  if exists k: Tracker do fill_ready(k) end then
    return OP_FILL;
  end;
  if exists k: Tracker do victim_ready(k) end then
    return OP_VICTIM;
  end;
  if scrub.state = S_WRITE_BACK then
    return OP_SCRUB;
  end;
  return OP_NONE;
end;

function eligible(k: Tracker; operation: Operation): boolean;
begin
  return (operation = OP_FILL & fill_ready(k)) | (operation = OP_VICTIM & victim_ready(k));
end;

function candidates(operation: Operation): 0..TRACKERS;
var
  count: 0..TRACKERS;
begin
  count := 0;
  for k: Tracker do
    if eligible(k, operation) then
      count := count + 1;
    end;
  end;
  return count;
end;

function victim_choice_pending(): boolean;
begin
  return demand(pipe[2].kind) & !pipe[2].hit & isundefined(pipe[2].way) & free_ways(pipe[2].set) > 0;
end;

function writers(s: Set; t: Tag): 0..TRACKERS * 2 + FILL_BUFFERS + 6;
var
  count: 0..TRACKERS * 2 + FILL_BUFFERS + 6;
begin
  count := 0;
  for i: 2..6 do
    if write_hit(i) & pipe[i].set = s & pipe[i].tag = t then
      count := count + 1;
    end;
  end;
  for k: Tracker do
    if trackers[k].state != T_FREE & trackers[k].state != T_FILLING
       & trackers[k].set = s & trackers[k].tag = t then
      count := count + 1;
    end;
    if trackers[k].victim_held & trackers[k].set = s & trackers[k].victim_tag = t then
      count := count + 1;
    end;
  end;
  -- a buffer in its write cycle writes before any later read of the line
  for e: Buffer do
    if buffer_busy(e) & buffers[e].set = s & buffers[e].tag = t then
      count := count + 1;
    end;
  end;
  if scrub_holds_line(s, t) & !held(scrub.set, scrub.way) then
    count := count + 1;
  end;
  return count;
end;

function cached(s: Set; t: Tag): boolean;
begin
  return exists w: Way do tags[s][w].valid & tags[s][w].tag = t end;
end;

procedure clear_slot(i: Stage);
begin
  pipe[i].kind := EMPTY;
  undefine pipe[i].id;
  undefine pipe[i].set;
  undefine pipe[i].tag;
  undefine pipe[i].way;
  undefine pipe[i].hit;
  undefine pipe[i].check;
  undefine pipe[i].row;
  undefine pipe[i].tag_write;
  undefine pipe[i].data;
  undefine pipe[i].tracker;
  undefine pipe[i].victim;
end;

procedure clear_tracker(k: Tracker);
begin
  trackers[k].state := T_FREE;
  undefine trackers[k].id;
  undefine trackers[k].write;
  undefine trackers[k].set;
  undefine trackers[k].tag;
  undefine trackers[k].way;
  trackers[k].victim_valid := false;
  undefine trackers[k].victim_tag;
  undefine trackers[k].victim_dirty;
  trackers[k].victim_held := false;
  trackers[k].victim_state := V_NONE;
  undefine trackers[k].victim_data;
  undefine trackers[k].data;
  undefine trackers[k].row;
  undefine trackers[k].value;
end;

procedure clear_buffer(e: Buffer);
begin
  buffers[e].state := B_EMPTY;
  undefine buffers[e].tracker;
  undefine buffers[e].write;
  undefine buffers[e].set;
  undefine buffers[e].tag;
  undefine buffers[e].way;
  undefine buffers[e].data;
  undefine buffers[e].freed;
end;

procedure clear_entry(e: VictimIndex);
begin
  entries[e].state := E_EMPTY;
  undefine entries[e].owner;
  undefine entries[e].data;
end;

procedure clear_writeback(var writeback: WriteBack);
begin
  writeback.valid := false;
  undefine writeback.set;
  undefine writeback.way;
  undefine writeback.data;
end;

procedure clear_grant(var grant: SlotGrant);
begin
  grant.valid := false;
  undefine grant.buffer;
end;

procedure clear_scrub();
begin
  scrub.state := S_IDLE;
  undefine scrub.set;
  undefine scrub.way;
  undefine scrub.tag;
  undefine scrub.data;
  scrub.age := 0;
  scrub.passed := 0;
end;

-- the crossbar checks every response it receives
procedure respond(id: Id; value: Data);
var
  s: Set;
  t: Tag;
begin
  assert "response for an id that is not outstanding" transactions[id].valid;
  assert "response overtakes an earlier request to its line" transactions[id].ahead = 0;
  if !transactions[id].write then
    assert "read returns the last write accepted before it" value = transactions[id].value;
  end;
  s := transactions[id].set;
  t := transactions[id].tag;
  transactions[id].valid := false;
  undefine transactions[id].write;
  undefine transactions[id].set;
  undefine transactions[id].tag;
  undefine transactions[id].value;
  undefine transactions[id].ahead;
  for i: Id do
    if transactions[i].valid & transactions[i].set = s & transactions[i].tag = t then
      transactions[i].ahead := transactions[i].ahead - 1;
    end;
  end;
end;

procedure memory_write(s: Set; t: Tag; value: Data);
begin
  assert "victim data is the last write of its line" is_version(value, s, t, 0);
  memory[s][t] := value;
end;

procedure flip(var value: Data; s: Set; t: Tag);
begin
  if !isundefined(value.version) then
    if value.set = s & value.tag = t then
      value.version := 1 - value.version;
    end;
  end;
end;

-- a write performs: renumber every copy of the line so that it is version 0 again
procedure perform(s: Set; t: Tag; value: Data);
begin
  assert "write performs the next version of its line" is_version(value, s, t, 1);
  flip(memory[s][t], s, t);
  flip(accepted[s][t], s, t);
  for w: Way do
    flip(lines[s][w], s, t);
  end;
  for i: Stage do
    flip(pipe[i].data, s, t);
  end;
  for k: Tracker do
    flip(trackers[k].data, s, t);
    flip(trackers[k].victim_data, s, t);
    flip(trackers[k].value, s, t);
  end;
  for e: Buffer do
    flip(buffers[e].data, s, t);
  end;
  for e: VictimIndex do
    flip(entries[e].data, s, t);
  end;
  flip(writeback_first.data, s, t);
  flip(writeback_now.data, s, t);
  flip(scrub.data, s, t);
  for i: Id do
    flip(transactions[i].value, s, t);
  end;
end;

procedure allocate(s: Set; t: Tag; w: Way; id: Id; write: boolean; row: Row);
var
  found: boolean;
begin
  found := false;
  for k: Tracker do
    if !found & trackers[k].state = T_FREE then
      found := true;
      trackers[k].id := id;
      trackers[k].write := write;
      trackers[k].set := s;
      trackers[k].tag := t;
      trackers[k].way := w;
      trackers[k].victim_valid := row[w].valid;
      if row[w].valid then
        trackers[k].victim_tag := row[w].tag;
        trackers[k].victim_dirty := row[w].dirty;
        trackers[k].victim_held := row[w].dirty;
      end;
      if VICTIM_BEFORE_FILL_REQUEST & row[w].valid & row[w].dirty then
        trackers[k].state := T_VICTIM;
      else
        trackers[k].state := T_SEND;
        if row[w].valid & row[w].dirty then
          trackers[k].victim_state := V_READ;
        end;
      end;
    end;
  end;
  if !found then
    error "miss in S2 finds no free fill tracker";
  end;
end;

startstate
var
  placed: boolean;
begin
  for s: Set do
    for w: Way do
      tags[s][w].valid := false;
      tags[s][w].dirty := false;
      undefine tags[s][w].tag;
      undefine lines[s][w];
    end;
    for t: Tag do
      memory[s][t].set := s;
      memory[s][t].tag := t;
      memory[s][t].version := 0;
      accepted[s][t] := memory[s][t];
    end;
  end;

  -- dirty start: each way takes a line that no other way holds, and memory keeps the version
  -- before the line's last write
  if DIRTY_START then
    for s: Set do
      for w: Way do
        placed := false;
        for t: Tag do
          if !placed & !cached(s, t) then
            placed := true;
            tags[s][w].valid := true;
            tags[s][w].dirty := true;
            tags[s][w].tag := t;
            lines[s][w] := accepted[s][t];
            memory[s][t].version := 1;
          end;
        end;
      end;
    end;
  end;

  for i: Stage do
    clear_slot(i);
  end;
  for k: Tracker do
    clear_tracker(k);
  end;
  clear_scrub();
  scrubbed := false;
  for e: Buffer do
    clear_buffer(e);
  end;
  for e: VictimIndex do
    clear_entry(e);
  end;
  clear_grant(fill_first);
  clear_grant(fill_second);
  clear_grant(fill_now);
  clear_writeback(writeback_first);
  clear_writeback(writeback_now);
  beat := NO_BEAT;
  undefine beat_tracker;
  middle := false;
  undefine current_tracker;
  undefine current_buffer;
  undefine granted;
  offer.valid := false;
  undefine offer.id;
  undefine offer.write;
  undefine offer.set;
  undefine offer.tag;
  second_beat := false;
  for i: Id do
    transactions[i].valid := false;
    undefine transactions[i].write;
    undefine transactions[i].set;
    undefine transactions[i].tag;
    undefine transactions[i].value;
    undefine transactions[i].ahead;
  end;
end;

-- crossbar: the request is accepted in order, so its place in the line's order is fixed here
ruleset id: Id; s: Set; t: Tag; write: boolean do
  rule "crossbar offers a request"
    !offer.valid & !transactions[id].valid
  ==>
  var
    ahead: Count;
  begin
    ahead := 0;
    for i: Id do
      if transactions[i].valid & transactions[i].set = s & transactions[i].tag = t then
        ahead := ahead + 1;
      end;
    end;
    if write then
      accepted[s][t] := bumped(accepted[s][t]);
    end;
    transactions[id].valid := true;
    transactions[id].write := write;
    transactions[id].set := s;
    transactions[id].tag := t;
    transactions[id].value := accepted[s][t];
    transactions[id].ahead := ahead;
    offer.valid := true;
    offer.id := id;
    offer.write := write;
    offer.set := s;
    offer.tag := t;
  end;
end;

-- scrubber: the interval is left free
ruleset s: Set; w: Way do
  rule "scrubber asks for a scrub read"
    SCRUBBER & scrub.state = S_IDLE & !(SCRUB_ONCE & scrubbed)
  ==>
  begin
    scrubbed := SCRUB_ONCE;
    scrub.state := S_REQUEST;
    scrub.set := s;
    scrub.way := w;
    scrub.age := 0;
    scrub.passed := 0;
  end;
end;

-- pseudo-LRU is left free: any way that no fill reserves
ruleset w: Way do
  rule "S2 picks the victim way"
    victim_choice_pending() & !choice_reserved(pipe[2].set, w)
  ==>
  begin
    pipe[2].way := w;
  end;
end;

ruleset k: Tracker do
  rule "arbiter picks among equal trackers"
    !AS_BUILT
    & isundefined(granted)
    & candidates(top_operation()) > 1
    & eligible(k, top_operation())
  ==>
  begin
    granted := k;
  end;
end;

-- memory fabric
ruleset k: Tracker do
  rule "memory returns the fill"
    trackers[k].state = T_FILL
  ==>
  var
    id: Id;
  begin
    id := trackers[k].id;
    if trackers[k].write then
      assert "write miss merges into the last write of its line"
        bumped(trackers[k].data) = transactions[id].value;
      trackers[k].data := transactions[id].value;
    else
      respond(id, trackers[k].data);
    end;
    trackers[k].state := T_WRITE;
  end;
end;

-- one clock cycle of the bank
ruleset scrub_error: boolean; tag_error: boolean do
  rule "clock"
    !AS_BUILT
    & !victim_choice_pending()
    & (scrub_error -> (pipe[4].kind = SCRUB & pipe[4].check))
    & (tag_error -> pipe[2].kind = SCRUB)
    & (candidates(top_operation()) > 1 -> !isundefined(granted))
  ==>
  var
    operation: Operation;
    chosen: Tracker;
    leaves: boolean;
    request: Slot;
    free: 0..TRACKERS;
    ways: 0..WAYS;
    data_uses: 0..3;
    tag_uses: 0..3;
    accepted_request: boolean;
    scrub_waiting: boolean;
  begin
    -- memory request channel, always ready
    for k: Tracker do
      if trackers[k].state = T_SEND then
        if VICTIM_BEFORE_FILL_REQUEST & trackers[k].victim_held then
          memory_write(trackers[k].set, trackers[k].victim_tag, trackers[k].victim_data);
          trackers[k].victim_held := false;
        end;
        assert "memory reads the last write of the line"
          is_version(memory[trackers[k].set][trackers[k].tag], trackers[k].set, trackers[k].tag, 0);
        trackers[k].data := memory[trackers[k].set][trackers[k].tag];
        trackers[k].state := T_FILL;
      end;
      if !VICTIM_BEFORE_FILL_REQUEST & trackers[k].victim_state = V_SEND then
        memory_write(trackers[k].set, trackers[k].victim_tag, trackers[k].victim_data);
        trackers[k].victim_held := false;
        trackers[k].victim_state := V_NONE;
        if trackers[k].state = T_VICTIM_LATE then
          clear_tracker(k);
        end;
      end;
    end;

    -- arbiter
    operation := top_operation();
    if operation = OP_FILL | operation = OP_VICTIM then
      if isundefined(granted) then
        for k: Tracker do
          if eligible(k, operation) then
            chosen := k;
          end;
        end;
      else
        chosen := granted;
      end;
    end;
    undefine granted;

    -- S1 stall, from registered state only
    request := pipe[1];
    leaves := request.kind != EMPTY;
    if leaves then
      if pipe[2].kind != EMPTY & pipe[2].set = request.set
         & (pipe[2].kind != SCRUB | S2_SET_STALL_ON_SCRUB) then
        leaves := false;
      end;
      for i: 3..6 do
        if write_hit(i) & pipe[i].set = request.set then
          leaves := false;
        end;
      end;
      if pipeline_tag_write() then
        leaves := false;
      end;
      if !TAG_WRITE_IN_PIPELINE & ((operation = OP_FILL) | fill_tag_write()) then
        leaves := false;
      end;
      if write_hit(4) then
        leaves := false;
      end;
      if TRACKERS_BYPASS_S1 then
        if exists k: Tracker do fill_ready(k) & !(operation = OP_FILL & chosen = k) end then
          leaves := false;
        end;
        if VICTIM_BEFORE_FILL_REQUEST
           & exists k: Tracker do victim_ready(k) & !(operation = OP_VICTIM & chosen = k) end then
          leaves := false;
        end;
        if scrub_urgent() & operation != OP_SCRUB then
          leaves := false;
        end;
      end;
      if demand(request.kind) then
        if tracker_holds(request.set, request.tag) then
          leaves := false;
        end;
        free := free_trackers();
        ways := free_ways(request.set);
        if COUNT_S2_REQUEST & demand(pipe[2].kind) then
          if free > 0 then
            free := free - 1;
          end;
          if pipe[2].set = request.set & ways > 0 then
            ways := ways - 1;
          end;
        end;
        if free = 0 | ways = 0 then
          leaves := false;
        end;
        if request.kind = WRITE & scrub_holds_line(request.set, request.tag) then
          leaves := false;
        end;
      end;
    end;

    -- resource checks
    data_uses := 0;
    if slot_busy() then
      data_uses := data_uses + 1;
    end;
    if operation != OP_NONE then
      data_uses := data_uses + 1;
    end;
    assert "two data macro accesses in one cycle" data_uses <= 1;
    tag_uses := 0;
    if leaves then
      tag_uses := tag_uses + 1;
    end;
    if pipeline_tag_write() then
      tag_uses := tag_uses + 1;
    end;
    if fill_tag_write() then
      tag_uses := tag_uses + 1;
    end;
    if !TAG_WRITE_IN_PIPELINE & operation = OP_FILL then
      tag_uses := tag_uses + 1;
    end;
    assert "two tag macro accesses in one cycle" tag_uses <= 1;

    -- S6: response or merged-line write
    if pipe[6].kind = READ then
      respond(pipe[6].id, pipe[6].data);
    elsif pipe[6].kind = WRITE then
      lines[pipe[6].set][pipe[6].way] := pipe[6].data;
      perform(pipe[6].set, pipe[6].tag, pipe[6].data);
      respond(pipe[6].id, pipe[6].data);
    end;
    clear_slot(6);

    -- S5: byte merge
    if pipe[5].kind = WRITE then
      assert "write merges into the last write of its line"
        bumped(pipe[5].data) = transactions[pipe[5].id].value;
      pipe[5].data := transactions[pipe[5].id].value;
    end;
    pipe[6] := pipe[5];
    clear_slot(5);

    -- S4: correction, and the scrubber's verdict
    if pipe[4].kind = SCRUB then
      if scrub_error then
        scrub.state := S_WRITE_BACK;
        scrub.data := pipe[4].data;
        scrub.age := 0;
      else
        clear_scrub();
      end;
      clear_slot(4);
    end;
    pipe[5] := pipe[4];
    clear_slot(4);

    -- S3: tag write and data read
    if pipeline_tag_write() then
      tags[pipe[3].set] := pipe[3].row;
    end;
    undefine pipe[3].row;
    undefine pipe[3].tag_write;
    if (demand(pipe[3].kind) & pipe[3].hit) | (pipe[3].kind = SCRUB & pipe[3].check) then
      pipe[3].data := lines[pipe[3].set][pipe[3].way];
      pipe[4] := pipe[3];
    end;
    clear_slot(3);

    -- S2: hit, miss allocation and scrub tag check
    if demand(pipe[2].kind) then
      if pipe[2].hit then
        assert "hit on a way that a fill reserves" !reserved(pipe[2].set, pipe[2].way);
        pipe[2].tag_write := pipe[2].kind = WRITE & !pipe[2].row[pipe[2].way].dirty;
        if pipe[2].tag_write then
          pipe[2].row[pipe[2].way].dirty := true;
        end;
      else
        if isundefined(pipe[2].way) then
          error "miss in S2 finds every way of its set reserved";
        end;
        allocate(pipe[2].set, pipe[2].tag, pipe[2].way, pipe[2].id, pipe[2].kind = WRITE, pipe[2].row);
        pipe[2].tag_write := TAG_WRITE_IN_PIPELINE;
        if TAG_WRITE_IN_PIPELINE then
          pipe[2].row[pipe[2].way].valid := true;
          pipe[2].row[pipe[2].way].dirty := pipe[2].kind = WRITE;
          pipe[2].row[pipe[2].way].tag := pipe[2].tag;
        end;
      end;
    elsif pipe[2].kind = SCRUB then
      pipe[2].tag_write := tag_error;
      pipe[2].check := pipe[2].row[pipe[2].way].valid & !reserved(pipe[2].set, pipe[2].way);
      if pipe[2].check then
        scrub.tag := pipe[2].row[pipe[2].way].tag;
        scrub.state := S_CHECK;
      else
        clear_scrub();
      end;
    end;
    if pipe[2].kind != EMPTY & !pipe[2].tag_write then
      undefine pipe[2].row;
    end;
    pipe[3] := pipe[2];
    clear_slot(2);

    -- S1: tag read
    if leaves then
      pipe[2] := request;
      pipe[2].row := tags[request.set];
      if demand(request.kind) then
        pipe[2].hit := false;
        for w: Way do
          if tags[request.set][w].valid & tags[request.set][w].tag = request.tag then
            pipe[2].hit := true;
            pipe[2].way := w;
          end;
        end;
      else
        scrub.state := S_TAG;
      end;
      clear_slot(1);
    end;

    -- fill tag read-modify-write, when tags are not written in S3
    for k: Tracker do
      if trackers[k].state = T_TAG_WRITE then
        trackers[k].row[trackers[k].way].valid := true;
        trackers[k].row[trackers[k].way].dirty := trackers[k].write;
        trackers[k].row[trackers[k].way].tag := trackers[k].tag;
        tags[trackers[k].set] := trackers[k].row;
        if trackers[k].write then
          respond(trackers[k].id, trackers[k].data);
        end;
        clear_tracker(k);
      elsif trackers[k].state = T_TAG_CORRECT then
        trackers[k].state := T_TAG_WRITE;
      end;
    end;

    -- tracker operation on the data macros
    scrub_waiting := scrub.state = S_WRITE_BACK;
    if operation = OP_FILL then
      lines[trackers[chosen].set][trackers[chosen].way] := trackers[chosen].data;
      if trackers[chosen].write then
        perform(trackers[chosen].set, trackers[chosen].tag, trackers[chosen].data);
      end;
      if !TAG_WRITE_IN_PIPELINE then
        trackers[chosen].row := tags[trackers[chosen].set];
        trackers[chosen].state := T_TAG_CORRECT;
      else
        if trackers[chosen].write then
          respond(trackers[chosen].id, trackers[chosen].data);
        end;
        if trackers[chosen].victim_state != V_NONE then
          trackers[chosen].state := T_VICTIM_LATE;
        else
          clear_tracker(chosen);
        end;
      end;
    elsif operation = OP_VICTIM then
      trackers[chosen].victim_data := lines[trackers[chosen].set][trackers[chosen].way];
      if VICTIM_BEFORE_FILL_REQUEST then
        trackers[chosen].state := T_SEND;
      else
        trackers[chosen].victim_state := V_SEND;
      end;
    elsif operation = OP_SCRUB then
      lines[scrub.set][scrub.way] := scrub.data;
      clear_scrub();
      scrub_waiting := false;
    end;
    if scrub_waiting & scrub.age = AGE_LIMIT & leaves & demand(request.kind) then
      scrub.passed := scrub.passed + 1;
    end;

    -- port and scrub requests into S1
    accepted_request := false;
    if pipe[1].kind = EMPTY then
      if offer.valid & !second_beat
         & !(SCRUB_AGING & scrub.state = S_REQUEST & scrub.age = AGE_LIMIT) then
        pipe[1].kind := offer.write ? WRITE : READ;
        pipe[1].id := offer.id;
        pipe[1].set := offer.set;
        pipe[1].tag := offer.tag;
        offer.valid := false;
        undefine offer.id;
        undefine offer.write;
        undefine offer.set;
        undefine offer.tag;
        accepted_request := true;
        second_beat := pipe[1].kind = WRITE;
        if scrub.state = S_REQUEST & scrub.age = AGE_LIMIT then
          scrub.passed := scrub.passed + 1;
        end;
      elsif scrub.state = S_REQUEST then
        pipe[1].kind := SCRUB;
        pipe[1].set := scrub.set;
        pipe[1].way := scrub.way;
        scrub.state := S_IN_S1;
        scrub.age := 0;
      end;
    end;
    if !accepted_request then
      second_beat := false;
    end;

    -- scrub age
    if scrub.state = S_REQUEST | scrub.state = S_WRITE_BACK then
      if scrub.age < AGE_LIMIT then
        scrub.age := scrub.age + 1;
      end;
    else
      scrub.age := 0;
      scrub.passed := 0;
    end;
  end;
end;

-- memory fabric as built: commands taken in any order, fills in two beats
function fill_open(k: Tracker): boolean;
begin
  return middle & current_tracker = k & beat != SECOND_BEAT;
end;

function buffer_loadable(e: Buffer): boolean;
begin
  return buffers[e].state = B_EMPTY | buffers[e].state = B_WRITING;
end;

ruleset k: Tracker do
  rule "memory takes a command"
    AS_BUILT
    & trackers[k].state = T_REQUEST
    & (REUSE_AFTER_SECOND_BEAT -> !fill_open(k))
  ==>
  begin
    assert "command reuses a tracker number whose fill is still arriving" !fill_open(k);
    if trackers[k].victim_held then
      for e: VictimIndex do
        if entries[e].state = E_FULL & entries[e].owner = k then
          memory_write(trackers[k].set, trackers[k].victim_tag, entries[e].data);
          clear_entry(e);
          trackers[k].victim_held := false;
        end;
      end;
      assert "dirty command without its victim buffered" !trackers[k].victim_held;
    end;
    assert "memory reads the last write of the line"
      is_version(memory[trackers[k].set][trackers[k].tag], trackers[k].set, trackers[k].tag, 0);
    trackers[k].data := memory[trackers[k].set][trackers[k].tag];
    trackers[k].state := T_SENT;
  end;
end;

ruleset k: Tracker do
  rule "memory returns the first fill beat"
    AS_BUILT
    & beat = NO_BEAT
    & !middle
    & trackers[k].state = T_SENT
    & exists e: Buffer do buffer_loadable(e) end
  ==>
  begin
    beat := FIRST_BEAT;
    beat_tracker := k;
  end;
end;

rule "memory returns the second fill beat"
  AS_BUILT & beat = NO_BEAT & middle
==>
begin
  beat := SECOND_BEAT;
end;

function s3_read(): boolean;
begin
  return (demand(pipe[3].kind) & (pipe[3].hit | pipe[3].victim))
         | (pipe[3].kind = SCRUB & pipe[3].check)
         | pipe[3].kind = VICTIM;
end;

function bank_busy(s: Set): boolean;
begin
  return (pipe[2].kind != EMPTY & pipe[2].kind != VICTIM & pipe[2].set = s
          & (pipe[2].kind != SCRUB | S2_SET_STALL_ON_SCRUB))
         | (exists i: 3..6 do write_hit(i) & pipe[i].set = s end)
         | pipeline_tag_write();
end;

-- one clock cycle of the bank as built
ruleset scrub_error: boolean; tag_error: boolean do
  rule "clock as built"
    AS_BUILT
    & !victim_choice_pending()
    & (scrub_error -> (pipe[4].kind = SCRUB & pipe[4].check))
    & (tag_error -> pipe[2].kind = SCRUB)
  ==>
  var
    first: boolean;
    second: boolean;
    candidate_found: boolean;
    candidate: Buffer;
    early: boolean;
    loaded: Buffer;
    fill_pending: boolean;
    fill_set: Set;
    fill_way: Way;
    fill_blocked: boolean;
    fill_grant: boolean;
    cancel: boolean;
    fill_hold: boolean;
    freeing: 0..1;
    arrival: boolean;
    empty_entries: 0..VICTIM_ENTRIES;
    victim_free: boolean;
    victim_request: boolean;
    victim_grant: boolean;
    victim_tracker: Tracker;
    writeback_request: boolean;
    urgent: boolean;
    slot_blocked: boolean;
    leaves: boolean;
    request: Slot;
    free: 0..TRACKERS;
    held_ways: 0..TRACKERS + FILL_BUFFERS;
    s2_count: 0..1;
    writeback_grant: boolean;
    data_uses: 0..4;
    tag_uses: 0..2;
    accepted_request: boolean;
    scrub_waiting: boolean;
    allocated: boolean;
    stored: boolean;
    k: Tracker;
  begin
    first := beat = FIRST_BEAT;
    second := beat = SECOND_BEAT;

    -- fill request: a complete buffer, or the first beat itself
    candidate_found := false;
    for e: Buffer do
      if !candidate_found
         & (buffers[e].state = B_COMPLETE
            | (buffers[e].state = B_LOADING & second & current_buffer = e)) then
        candidate_found := true;
        candidate := e;
      end;
    end;
    if first then
      for e: Buffer do
        if isundefined(loaded) & buffer_loadable(e) then
          loaded := e;
        end;
      end;
    end;
    early := !candidate_found & first;
    fill_pending := candidate_found | early;
    if candidate_found then
      fill_set := buffers[candidate].set;
      fill_way := buffers[candidate].way;
    elsif early then
      fill_set := trackers[beat_tracker].set;
      fill_way := trackers[beat_tracker].way;
    end;
    fill_blocked := fill_pending & scrub_holds_location(fill_set, fill_way);
    fill_grant := fill_pending & !fill_blocked & !(FILL_AFTER_S3_WRITE_HIT & write_hit(3));

    -- an early grant whose second beat is late is cancelled
    cancel := false;
    fill_hold := false;
    for e: Buffer do
      if buffers[e].state = B_EARLY & !(second & current_buffer = e) then
        cancel := true;
        fill_hold := true;
      end;
      if !isundefined(buffers[e].freed) then
        if buffers[e].freed & (buffers[e].state = B_LOADING | buffers[e].state = B_COMPLETE) then
          fill_hold := true;
        end;
      end;
    end;
    freeing := 0;
    if fill_grant & (early | !buffers[candidate].freed) then
      freeing := 1;
    end;

    -- victim buffer and fallback read
    -- an arrival takes an empty entry: a miss's own victim, or without the reservation a
    -- fallback read as well
    arrival := (demand(pipe[5].kind) & pipe[5].victim) | (pipe[5].kind = VICTIM & !VICTIM_ENTRY_RESERVED);
    empty_entries := 0;
    for e: VictimIndex do
      if entries[e].state = E_EMPTY then
        empty_entries := empty_entries + 1;
      end;
    end;
    if arrival & empty_entries > 0 then
      victim_free := empty_entries > 1;
    else
      victim_free := empty_entries > 0;
    end;
    victim_request := false;
    for j: Tracker do
      if !victim_request & trackers[j].state = T_VICTIM_READ then
        victim_request := victim_free;
        victim_tracker := j;
      end;
    end;
    victim_grant := victim_request & !write_hit(4) & !fill_first.valid;

    -- scrub write-back
    writeback_request := scrub.state = S_WRITE_BACK;
    urgent := SCRUB_AGING & writeback_request & (scrub.age = AGE_LIMIT | fill_blocked);

    -- data slot of cycle t+2 taken
    slot_blocked := write_hit(4)
                    | (FILL_CLAIM_STALL & fill_first.valid)
                    | (FILL_HOLD & fill_hold)
                    | (VICTIM_READ_BEFORE_S1 & victim_request)
                    | (writeback_request & urgent);

    -- S1 stall, from registered state and this cycle's tracker frees
    request := pipe[1];
    leaves := request.kind != EMPTY & !slot_blocked & !bank_busy(request.set);
    if leaves & demand(request.kind) then
      if tracker_holds(request.set, request.tag) then
        leaves := false;
      end;
      if request.kind = WRITE & scrub_holds_line(request.set, request.tag) then
        leaves := false;
      end;
      free := free_trackers();
      s2_count := 0;
      if COUNT_S2_REQUEST & demand(pipe[2].kind) then
        s2_count := 1;
      end;
      if free + freeing <= s2_count then
        leaves := false;
      end;
      held_ways := 0;
      for j: Tracker do
        if trackers[j].state != T_FREE & trackers[j].set = request.set then
          held_ways := held_ways + 1;
        end;
      end;
      for e: Buffer do
        if BUFFER_RESERVES_WAY & buffer_busy(e) & buffers[e].set = request.set then
          held_ways := held_ways + 1;
        end;
      end;
      if held_ways >= WAYS then
        leaves := false;
      end;
    end;
    writeback_grant := writeback_request & !write_hit(4) & !fill_first.valid & !victim_request
                       & (urgent | !leaves);

    -- resource checks
    data_uses := 0;
    if s3_read() then
      data_uses := data_uses + 1;
    end;
    if write_hit(6) then
      data_uses := data_uses + 1;
    end;
    if fill_now.valid then
      data_uses := data_uses + 1;
    end;
    if writeback_now.valid then
      data_uses := data_uses + 1;
    end;
    assert "two data macro accesses in one cycle" data_uses <= 1;
    tag_uses := 0;
    if leaves then
      tag_uses := tag_uses + 1;
    end;
    if pipeline_tag_write() then
      tag_uses := tag_uses + 1;
    end;
    assert "two tag macro accesses in one cycle" tag_uses <= 1;

    -- fill write and scrub write-back granted earlier
    if fill_now.valid then
      assert "fill write from a buffer that is not writing" buffers[fill_now.buffer].state = B_WRITING;
      lines[buffers[fill_now.buffer].set][buffers[fill_now.buffer].way] := buffers[fill_now.buffer].data;
      if buffers[fill_now.buffer].write then
        perform(buffers[fill_now.buffer].set, buffers[fill_now.buffer].tag, buffers[fill_now.buffer].data);
      end;
      clear_buffer(fill_now.buffer);
    end;
    if writeback_now.valid then
      lines[writeback_now.set][writeback_now.way] := writeback_now.data;
    end;

    -- S6: response or merged-line write
    if pipe[6].kind = READ then
      respond(pipe[6].id, pipe[6].data);
    elsif pipe[6].kind = WRITE then
      lines[pipe[6].set][pipe[6].way] := pipe[6].data;
      perform(pipe[6].set, pipe[6].tag, pipe[6].data);
      respond(pipe[6].id, pipe[6].data);
    end;
    clear_slot(6);

    -- S5: byte merge, write-miss acknowledgement, victim buffer
    if write_hit(5) then
      assert "write merges into the last write of its line"
        bumped(pipe[5].data) = transactions[pipe[5].id].value;
      pipe[5].data := transactions[pipe[5].id].value;
    end;
    if pipe[5].kind = WRITE & !pipe[5].hit & WRITE_ACK_IN_S5 then
      respond(pipe[5].id, transactions[pipe[5].id].value);
    end;
    if (demand(pipe[5].kind) & pipe[5].victim) | pipe[5].kind = VICTIM then
      k := pipe[5].tracker;
      stored := false;
      for e: VictimIndex do
        if !stored & entries[e].state = E_RESERVED & entries[e].owner = k then
          stored := true;
          entries[e].state := E_FULL;
          entries[e].data := pipe[5].data;
        end;
      end;
      -- without the reservation a granted victim read takes any empty entry, and has no
      -- second try when none is left
      if pipe[5].kind = VICTIM & !stored
         & (VICTIM_ENTRY_RESERVED | !exists e: VictimIndex do entries[e].state = E_EMPTY end) then
        error "victim read finds no victim buffer entry reserved";
      end;
      for e: VictimIndex do
        if !stored & entries[e].state = E_EMPTY then
          stored := true;
          entries[e].state := E_FULL;
          entries[e].owner := k;
          entries[e].data := pipe[5].data;
        end;
      end;
      if stored then
        trackers[k].state := T_REQUEST;
      else
        trackers[k].state := T_VICTIM_READ;
      end;
    end;
    if demand(pipe[5].kind) & pipe[5].hit then
      pipe[6] := pipe[5];
    end;
    clear_slot(5);

    -- S4: the scrubber's verdict
    if pipe[4].kind = SCRUB then
      if scrub_error then
        scrub.state := S_WRITE_BACK;
        scrub.data := pipe[4].data;
        scrub.age := 0;
      else
        clear_scrub();
      end;
      clear_slot(4);
    end;
    pipe[5] := pipe[4];
    clear_slot(4);

    -- S3: outcome, tag write, data read, tracker allocation
    if pipe[3].kind = VICTIM then
      pipe[3].data := lines[pipe[3].set][pipe[3].way];
      pipe[4] := pipe[3];
    elsif demand(pipe[3].kind) & !pipe[3].hit then
      allocated := false;
      for j: Tracker do
        if !allocated & trackers[j].state = T_FREE then
          allocated := true;
          k := j;
        end;
      end;
      if !allocated then
        error "miss in S3 finds no free fill tracker";
      end;
      if pipe[3].kind = READ | !WRITE_ACK_IN_S5 then
        trackers[k].id := pipe[3].id;
      end;
      trackers[k].write := pipe[3].kind = WRITE;
      trackers[k].set := pipe[3].set;
      trackers[k].tag := pipe[3].tag;
      trackers[k].way := pipe[3].way;
      trackers[k].victim_valid := tags[pipe[3].set][pipe[3].way].valid;
      if trackers[k].victim_valid then
        trackers[k].victim_tag := tags[pipe[3].set][pipe[3].way].tag;
        trackers[k].victim_held := tags[pipe[3].set][pipe[3].way].dirty;
      end;
      if pipe[3].kind = WRITE then
        trackers[k].value := transactions[pipe[3].id].value;
      end;
      if pipe[3].victim then
        trackers[k].state := T_VICTIM_WAIT;
        pipe[3].data := lines[pipe[3].set][pipe[3].way];
      else
        trackers[k].state := T_REQUEST;
      end;
      pipe[3].tracker := k;
      if pipe[3].victim then
        pipe[4] := pipe[3];
      elsif pipe[3].kind = WRITE & WRITE_ACK_IN_S5 then
        -- the acknowledgement needs only the id
        pipe[4].kind := WRITE;
        pipe[4].id := pipe[3].id;
        pipe[4].hit := false;
        pipe[4].victim := false;
      end;
    elsif (demand(pipe[3].kind) & pipe[3].hit) | (pipe[3].kind = SCRUB & pipe[3].check) then
      pipe[3].data := lines[pipe[3].set][pipe[3].way];
      pipe[4] := pipe[3];
    end;
    if pipeline_tag_write() then
      tags[pipe[3].set] := pipe[3].row;
    end;
    undefine pipe[4].row;
    undefine pipe[4].tag_write;
    clear_slot(3);

    -- S2: hit or miss, victim way and scrub tag check
    if demand(pipe[2].kind) then
      if pipe[2].hit then
        assert "hit on a way that a fill reserves" !reserved(pipe[2].set, pipe[2].way);
        pipe[2].victim := false;
        pipe[2].tag_write := pipe[2].kind = WRITE & !pipe[2].row[pipe[2].way].dirty;
        if pipe[2].tag_write then
          pipe[2].row[pipe[2].way].dirty := true;
        end;
      else
        if isundefined(pipe[2].way) then
          error "miss in S2 finds every way of its set reserved";
        end;
        pipe[2].victim := pipe[2].row[pipe[2].way].valid & pipe[2].row[pipe[2].way].dirty;
        pipe[2].tag_write := true;
        pipe[2].row[pipe[2].way].valid := true;
        pipe[2].row[pipe[2].way].dirty := pipe[2].kind = WRITE;
        pipe[2].row[pipe[2].way].tag := pipe[2].tag;
      end;
    elsif pipe[2].kind = SCRUB then
      pipe[2].tag_write := tag_error;
      pipe[2].check := pipe[2].row[pipe[2].way].valid & !reserved(pipe[2].set, pipe[2].way);
      if pipe[2].check then
        scrub.tag := pipe[2].row[pipe[2].way].tag;
        scrub.state := S_CHECK;
      else
        clear_scrub();
      end;
    end;
    if pipe[2].kind != EMPTY & pipe[2].kind != VICTIM & !pipe[2].tag_write then
      undefine pipe[2].row;
    end;
    pipe[3] := pipe[2];
    clear_slot(2);

    -- S1: tag read
    if leaves then
      pipe[2] := request;
      pipe[2].row := tags[request.set];
      if demand(request.kind) then
        pipe[2].hit := false;
        for w: Way do
          if tags[request.set][w].valid & tags[request.set][w].tag = request.tag then
            pipe[2].hit := true;
            pipe[2].way := w;
          end;
        end;
      else
        scrub.state := S_TAG;
      end;
      clear_slot(1);
    end;

    -- fallback victim read granted for t+2, which no S1 candidate holds
    if victim_grant then
      assert "two data macro accesses in one cycle" pipe[2].kind = EMPTY;
      pipe[2].kind := VICTIM;
      pipe[2].set := trackers[victim_tracker].set;
      pipe[2].way := trackers[victim_tracker].way;
      pipe[2].tracker := victim_tracker;
      trackers[victim_tracker].state := T_VICTIM_WAIT;
      if VICTIM_ENTRY_RESERVED then
        stored := false;
        for e: VictimIndex do
          if !stored & entries[e].state = E_EMPTY then
            stored := true;
            entries[e].state := E_RESERVED;
            entries[e].owner := victim_tracker;
          end;
        end;
      end;
    end;

    -- scrub write-back granted for t+2
    scrub_waiting := writeback_request;
    writeback_now := writeback_first;
    clear_writeback(writeback_first);
    if writeback_grant then
      writeback_first.valid := true;
      writeback_first.set := scrub.set;
      writeback_first.way := scrub.way;
      writeback_first.data := scrub.data;
      clear_scrub();
      scrub_waiting := false;
    end;
    if scrub_waiting & scrub.age = AGE_LIMIT & leaves & demand(request.kind) then
      scrub.passed := scrub.passed + 1;
    end;

    -- fill buffers: write cycle, confirm or cancel, beats, grant for t+3
    for e: Buffer do
      if buffers[e].state = B_EARLY then
        if second & current_buffer = e then
          buffers[e].state := B_GRANTED;
        else
          buffers[e].state := B_LOADING;
        end;
      end;
    end;
    if fill_second.valid then
      buffers[fill_second.buffer].state := B_WRITING;
    end;
    fill_now := fill_second;
    if fill_first.valid & !cancel then
      fill_second := fill_first;
    else
      clear_grant(fill_second);
    end;
    clear_grant(fill_first);
    if second then
      if buffers[current_buffer].state = B_LOADING then
        buffers[current_buffer].state := B_COMPLETE;
      end;
      middle := false;
      undefine current_tracker;
      undefine current_buffer;
    end;
    if first then
      k := beat_tracker;
      assert "fill for a tracker that does not wait for one" trackers[k].state = T_SENT;
      buffers[loaded].state := B_LOADING;
      buffers[loaded].tracker := k;
      buffers[loaded].write := trackers[k].write;
      buffers[loaded].set := trackers[k].set;
      buffers[loaded].tag := trackers[k].tag;
      buffers[loaded].way := trackers[k].way;
      buffers[loaded].freed := false;
      if trackers[k].write then
        assert "write miss merges into the last write of its line"
          bumped(trackers[k].data) = trackers[k].value;
        buffers[loaded].data := trackers[k].value;
      else
        buffers[loaded].data := trackers[k].data;
        respond(trackers[k].id, trackers[k].data);
      end;
      trackers[k].state := T_FILLING;
      undefine trackers[k].id;
      undefine trackers[k].write;
      undefine trackers[k].data;
      undefine trackers[k].value;
      middle := true;
      current_tracker := k;
      current_buffer := loaded;
    end;
    if fill_grant then
      if early then
        buffers[loaded].state := B_EARLY;
        buffers[loaded].freed := true;
        undefine buffers[loaded].tracker;
        fill_first.buffer := loaded;
        clear_tracker(beat_tracker);
      else
        buffers[candidate].state := B_GRANTED;
        if !buffers[candidate].freed then
          clear_tracker(buffers[candidate].tracker);
          buffers[candidate].freed := true;
        end;
        undefine buffers[candidate].tracker;
        fill_first.buffer := candidate;
      end;
      fill_first.valid := true;
    end;
    beat := NO_BEAT;
    undefine beat_tracker;

    -- port and scrub requests into S1
    accepted_request := false;
    if pipe[1].kind = EMPTY then
      if offer.valid & !second_beat
         & !(SCRUB_AGING & scrub.state = S_REQUEST & scrub.age = AGE_LIMIT) then
        pipe[1].kind := offer.write ? WRITE : READ;
        pipe[1].id := offer.id;
        pipe[1].set := offer.set;
        pipe[1].tag := offer.tag;
        offer.valid := false;
        undefine offer.id;
        undefine offer.write;
        undefine offer.set;
        undefine offer.tag;
        accepted_request := true;
        second_beat := pipe[1].kind = WRITE;
        if scrub.state = S_REQUEST & scrub.age = AGE_LIMIT then
          scrub.passed := scrub.passed + 1;
        end;
      elsif scrub.state = S_REQUEST then
        pipe[1].kind := SCRUB;
        pipe[1].set := scrub.set;
        pipe[1].way := scrub.way;
        scrub.state := S_IN_S1;
        scrub.age := 0;
      end;
    end;
    if !accepted_request then
      second_beat := false;
    end;

    -- scrub age
    if scrub.state = S_REQUEST | scrub.state = S_WRITE_BACK then
      if scrub.age < AGE_LIMIT then
        scrub.age := scrub.age + 1;
      end;
    else
      scrub.age := 0;
      scrub.passed := 0;
    end;
  end;
end;

-- ownership
invariant "one writer per line"
  forall s: Set do
    forall t: Tag do
      writers(s, t) <= 1
    end
  end;

-- data
invariant "one copy per line"
  forall s: Set do
    forall v: Way do
      forall w: Way do
        (v != w & tags[s][v].valid & tags[s][w].valid) -> tags[s][v].tag != tags[s][w].tag
      end
    end
  end;

invariant "cached line holds its last write"
  forall s: Set do
    forall w: Way do
      (tags[s][w].valid & !held(s, w)) -> is_version(lines[s][w], s, tags[s][w].tag, 0)
    end
  end;

invariant "clean line matches memory"
  forall s: Set do
    forall w: Way do
      (tags[s][w].valid & !tags[s][w].dirty & !held(s, w))
      -> is_version(memory[s][tags[s][w].tag], s, tags[s][w].tag, 0)
    end
  end;

invariant "line held nowhere else is current in memory"
  forall s: Set do
    forall t: Tag do
      (!cached(s, t)
       & !(exists k: Tracker do
             trackers[k].state != T_FREE & trackers[k].set = s & trackers[k].tag = t
           end)
       & !(exists e: Buffer do
             buffers[e].state != B_EMPTY & buffers[e].set = s & buffers[e].tag = t
           end)
       & !(exists k: Tracker do
             trackers[k].victim_held & trackers[k].set = s & trackers[k].victim_tag = t
           end))
      -> is_version(memory[s][t], s, t, 0)
    end
  end;

-- starvation
invariant "demand traffic never passes an aged scrub access"
  scrub.passed < PASS_LIMIT;

-- deadlock
liveness "every transaction, tracker and scrub access can complete"
  !CHECK_LIVENESS
  | (forall i: Id do !transactions[i].valid end)
  & (forall k: Tracker do trackers[k].state = T_FREE end)
  & (forall e: Buffer do buffers[e].state = B_EMPTY end)
  & scrub.state = S_IDLE;
