-- ----------------------------------------------------------------------------
-- pipeline.m : lookup lane, write buffer, tracker and serializer
-- ----------------------------------------------------------------------------

const
  LINE_COUNT      : 3;
  REQUESTER_COUNT : 2;
  ENTRY_COUNT     : 2;
  SLOT_COUNT      : 2;
  BUFFER_DEPTH    : 4;
  SKID_DEPTH      : 2;
  GENERATIONS     : 4;
  HOST_BUDGET     : 3;
  BI_BUDGET       : 1;
  BOGUS_BUDGET    : 1;

  -- The progress check is run at a smaller host budget, because its proof
  -- pass grows much faster than the search.
  PROGRESS_CHECK  : true;

  -- Proposed rule changes, all off for the rules as decided.
  -- SAME_EDGE_ORDER: the E5 decision sees the entry that B2 allocates at
  -- the same edge, both as the match of its own line and as the target
  -- of a victim match.
  SAME_EDGE_ORDER : false;
  -- FREE_SEES_L1_MATCH: an entry does not free at an edge where the request
  -- entering L1 matches it.
  FREE_SEES_L1_MATCH : false;
  -- E5_LEAVES_BI_ENTRIES: e_bireq_ready also keeps one free entry for E5,
  -- and an E5 allocation leaves one free entry for each BI request in B0
  -- and B1.
  E5_LEAVES_BI_ENTRIES : false;

  -- Events of one cycle
  EVENT_IDLE      : 0;
  EVENT_REQ       : 1;
  EVENT_WB        : EVENT_REQ + LINE_COUNT * REQUESTER_COUNT * 2;
  EVENT_CONFLICT  : EVENT_WB + LINE_COUNT * REQUESTER_COUNT;
  EVENT_BIRSP     : EVENT_CONFLICT + 1;
  EVENT_BIREQ     : EVENT_BIRSP + ENTRY_COUNT * 2;
  EVENT_COUNT     : EVENT_BIREQ + LINE_COUNT;

type
  Line        : 0..LINE_COUNT-1;
  Requester   : 0..REQUESTER_COUNT-1;
  Way         : 0..1;
  WayOrNone   : -1..1;
  EntryId     : 0..ENTRY_COUNT-1;
  EntryOrNone : -1..ENTRY_COUNT-1;
  Generation  : 0..GENERATIONS-1;
  Event       : 0..EVENT_COUNT-1;
  Holding     : enum {HOLD_I, HOLD_A};
  Kind        : enum {KIND_REQ, KIND_WB, KIND_CONFLICT, KIND_BIRSP};
  Outcome     : enum {OUT_NONE, OUT_PASS, OUT_DROP, OUT_PARK, OUT_WAIT};
  EntryState  : enum {FREE, ALLOCATED, ISSUED, ANSWERED};

  WayContent : record
    state     : Holding;
    line      : Line;
    requester : Requester;
  end;

  SetContent : array [Way] of WayContent;

  Request : record
    kind      : Kind;
    line      : Line;
    requester : Requester;
    meta      : Holding;
  end;

  Stage : record
    valid         : boolean;
    kind          : Kind;
    line          : Line;
    requester     : Requester;
    meta          : Holding;
    own           : EntryOrNone;
    from_wait     : boolean;
    entry         : EntryId;
    has_record    : boolean;
    match         : EntryOrNone;
    view          : SetContent;
    write         : boolean;
    write_way     : Way;
    write_content : WayContent;
    parks         : boolean;
  end;

  BufferEntry : record
    way     : Way;
    content : WayContent;
  end;

  Entry : record
    state            : EntryState;
    line             : Line;
    generation       : Generation;
    superseded       : boolean;
    record_valid     : boolean;
    record_state     : Holding;
    record_requester : Requester;
    has_bireq        : boolean;
    list             : array [0..SLOT_COUNT-1] of Request;
    count            : 0..SLOT_COUNT;
    snooped          : boolean;
    host_answered    : boolean;
  end;

  Answer : record
    entry      : EntryId;
    generation : Generation;
    honest     : boolean;
  end;

  BiStage : record
    valid : boolean;
    line  : Line;
  end;

  Decision : record
    outcome       : Outcome;
    target        : EntryOrNone;
    write         : boolean;
    write_way     : Way;
    write_content : WayContent;
    alloc         : EntryOrNone;
    alloc_line    : Line;
    move          : EntryOrNone;
    victim        : WayContent;
  end;

var
  -- west
  req_skid       : array [0..SKID_DEPTH-1] of Request;
  req_count      : 0..SKID_DEPTH;
  rwd_skid       : array [0..SKID_DEPTH-1] of Request;
  rwd_count      : 0..SKID_DEPTH;
  birsp_skid     : array [0..SKID_DEPTH-1] of Answer;
  birsp_count    : 0..SKID_DEPTH;
  prefer_rwd     : boolean;

  -- lane
  l1, l2, l3, l4, e5 : Stage;

  -- bank
  macro          : SetContent;
  buffer         : array [0..BUFFER_DEPTH-1] of BufferEntry;
  buffer_count   : 0..BUFFER_DEPTH;
  bank_count     : 0..BUFFER_DEPTH;
  drained        : BufferEntry;
  drained_valid  : boolean;
  drained_age    : 0..2;

  -- tracker, serializer and BI path
  tracker        : array [EntryId] of Entry;
  issue_order    : array [0..ENTRY_COUNT-1] of EntryId;
  issue_count    : 0..ENTRY_COUNT;
  bisnp_valid    : boolean;
  bisnp_entry    : EntryId;
  wait_list      : array [0..SLOT_COUNT-1] of Request;
  wait_count     : 0..SLOT_COUNT;
  wait_busy      : boolean;
  replay_valid   : boolean;
  replay_source  : EntryOrNone;
  b0, b1         : BiStage;

  -- sequential reference and budgets
  reference      : SetContent;
  host_used      : 0..HOST_BUDGET;
  bi_used        : 0..BI_BUDGET;
  bogus_used     : 0..BOGUS_BUDGET;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function pending(s : EntryState) : boolean;
begin
  return s = ALLOCATED | s = ISSUED;
end;

function is_request(s : Stage) : boolean;
begin
  return s.valid & s.kind != KIND_BIRSP;
end;

function match(line : Line; own : EntryOrNone) : EntryOrNone;
begin
  for e : EntryId do
    if tracker[e].state != FREE & !tracker[e].superseded
       & tracker[e].line = line & e != own then
      return e;
    endif;
  endfor;
  return -1;
end;

function pending_match(line : Line) : EntryOrNone;
var e : EntryOrNone;
begin
  e := match(line, -1);
  if e != -1 & pending(tracker[e].state) then
    return e;
  endif;
  return -1;
end;

function free_entry(taken : EntryOrNone) : EntryOrNone;
begin
  for e : EntryId do
    if tracker[e].state = FREE & e != taken then
      return e;
    endif;
  endfor;
  return -1;
end;

function free_entries() : 0..ENTRY_COUNT;
var n : 0..ENTRY_COUNT;
begin
  n := 0;
  for e : EntryId do
    if tracker[e].state = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function slots_used() : 0..SLOT_COUNT * (ENTRY_COUNT + 1);
var n : 0..SLOT_COUNT * (ENTRY_COUNT + 1);
begin
  n := wait_count;
  for e : EntryId do
    n := n + tracker[e].count;
  endfor;
  return n;
end;

function requests_in_flight() : 0..2 * SKID_DEPTH + 5;
var n : 0..2 * SKID_DEPTH + 5;
begin
  n := req_count + rwd_count;
  if is_request(l1) then n := n + 1; endif;
  if is_request(l2) then n := n + 1; endif;
  if is_request(l3) then n := n + 1; endif;
  if is_request(l4) then n := n + 1; endif;
  if is_request(e5) then n := n + 1; endif;
  return n;
end;

function west_ready() : boolean;
begin
  return host_used < HOST_BUDGET
         & SLOT_COUNT - slots_used() > requests_in_flight();
end;

function hit_way(view : SetContent; line : Line) : WayOrNone;
begin
  for w : Way do
    if view[w].state != HOLD_I & view[w].line = line then
      return w;
    endif;
  endfor;
  return -1;
end;

function same(a : WayContent; b : WayContent) : boolean;
begin
  if a.state = HOLD_I | b.state = HOLD_I then
    return a.state = b.state;
  endif;
  return a.line = b.line & a.requester = b.requester;
end;

function same_set(a : SetContent; b : SetContent) : boolean;
begin
  return same(a[0], b[0]) & same(a[1], b[1]);
end;

function empty_way() : WayContent;
var c : WayContent;
begin
  undefine c;
  c.state := HOLD_I;
  return c;
end;

function owned_way(line : Line; requester : Requester) : WayContent;
var c : WayContent;
begin
  c.state := HOLD_A;
  c.line := line;
  c.requester := requester;
  return c;
end;

procedure clear_stage(var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure set_write(var d : Decision; view : SetContent; w : Way; c : WayContent);
begin
  if !same(view[w], c) then
    d.write := true;
    d.write_way := w;
    d.write_content := c;
  endif;
end;

function e5_free_entry(b2_entry : EntryOrNone) : EntryOrNone;
var spare : 0..ENTRY_COUNT;
    held  : 0..2;
begin
  spare := free_entries();
  if b2_entry != -1 then
    spare := spare - 1;
  endif;
  held := 0;
  if b0.valid then
    held := held + 1;
  endif;
  if b1.valid & b2_entry = -1 then
    held := held + 1;
  endif;
  if E5_LEAVES_BI_ENTRIES & spare <= held then
    return -1;
  endif;
  return free_entry(b2_entry);
end;

-- ----------------------------------------------------------------------------
-- Decision at E5
-- ----------------------------------------------------------------------------

procedure decide(s : Stage; view : SetContent; b2_entry : EntryOrNone; var d : Decision);
var m : EntryOrNone;
    w : WayOrNone;
    v : Way;
    owner : boolean;
begin
  undefine d;
  d.outcome := OUT_NONE;
  d.target := -1;
  d.write := false;
  d.alloc := -1;
  d.move := -1;
  m := s.match;

  if s.kind = KIND_BIRSP then
    if !s.has_record then
      w := hit_way(view, s.line);
      if w != -1 then
        set_write(d, view, w, empty_way());
      endif;
    endif;
    return;
  endif;

  if s.kind = KIND_CONFLICT then
    d.outcome := OUT_PASS;
    return;
  endif;

  w := hit_way(view, s.line);

  if s.kind = KIND_WB & (s.own != -1) then
    if m != -1 then
      d.outcome := OUT_PARK;
      d.target := m;
    else
      d.outcome := OUT_PASS;
    endif;
    return;
  endif;

  if s.kind = KIND_WB then
    if m != -1 & tracker[m].record_valid then
      owner := tracker[m].record_state = HOLD_A & tracker[m].record_requester = s.requester;
    else
      owner := w != -1 & view[w].state = HOLD_A & view[w].requester = s.requester;
    endif;
    if !owner then
      d.outcome := OUT_DROP;
    elsif m != -1 & pending(tracker[m].state) then
      d.outcome := OUT_PASS;
    elsif m != -1 then
      d.outcome := OUT_PARK;
      d.target := m;
    else
      d.outcome := OUT_PASS;
      set_write(d, view, w, empty_way());
    endif;
    return;
  endif;

  -- Req and Req replay
  if m != -1 then
    d.outcome := OUT_PARK;
    d.target := m;

  elsif w != -1 & view[w].requester = s.requester then
    d.outcome := OUT_PASS;
    if s.meta = HOLD_I then
      set_write(d, view, w, empty_way());
    else
      set_write(d, view, w, owned_way(s.line, s.requester));
    endif;

  elsif w != -1 then
    d.alloc := e5_free_entry(b2_entry);
    if d.alloc = -1 then
      d.outcome := OUT_WAIT;
    else
      d.outcome := OUT_PARK;
      d.target := d.alloc;
      d.alloc_line := s.line;
      d.victim := view[w];
      set_write(d, view, w, empty_way());
    endif;

  elsif s.meta = HOLD_I then
    d.outcome := OUT_PASS;

  elsif view[0].state = HOLD_I | view[1].state = HOLD_I then
    d.outcome := OUT_PASS;
    if view[0].state = HOLD_I then
      set_write(d, view, 0, owned_way(s.line, s.requester));
    else
      set_write(d, view, 1, owned_way(s.line, s.requester));
    endif;

  else
    -- Victim way is bit 0 of the request tag.
    v := s.line % 2;
    d.victim := view[v];
    d.move := pending_match(view[v].line);
    if SAME_EDGE_ORDER & d.move = -1 & b2_entry != -1 & b1.line = view[v].line then
      d.move := b2_entry;
    endif;
    if d.move = -1 then
      d.alloc := e5_free_entry(b2_entry);
      d.alloc_line := view[v].line;
    endif;
    if d.move = -1 & d.alloc = -1 then
      d.outcome := OUT_WAIT;
    else
      d.outcome := OUT_PASS;
      set_write(d, view, v, owned_way(s.line, s.requester));
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Tracker updates
-- ----------------------------------------------------------------------------

procedure allocate(e : EntryId; line : Line; var superseding : array [EntryId] of boolean);
begin
  for other : EntryId do
    if superseding[other] then
      tracker[other].superseded := true;
    endif;
  endfor;
  tracker[e].state := ALLOCATED;
  tracker[e].line := line;
  tracker[e].generation := (tracker[e].generation + 1) % GENERATIONS;
  tracker[e].superseded := false;
  tracker[e].record_valid := false;
  undefine tracker[e].record_state;
  undefine tracker[e].record_requester;
  tracker[e].has_bireq := false;
  tracker[e].snooped := false;
  tracker[e].host_answered := false;
  issue_order[issue_count] := e;
  issue_count := issue_count + 1;
end;

procedure late_match(e : EntryId; line : Line; var s : Stage);
begin
  if is_request(s) & s.line = line then
    s.match := e;
  endif;
end;

procedure append(e : EntryId; s : Stage);
begin
  assert tracker[e].count < SLOT_COUNT "serializer slot overflow";
  tracker[e].list[tracker[e].count].kind := s.kind;
  tracker[e].list[tracker[e].count].line := s.line;
  tracker[e].list[tracker[e].count].requester := s.requester;
  tracker[e].list[tracker[e].count].meta := s.meta;
  tracker[e].count := tracker[e].count + 1;
end;

procedure apply(var view : SetContent; w : Way; c : WayContent);
begin
  view[w] := c;
end;

-- ----------------------------------------------------------------------------
-- One core_clk edge
-- ----------------------------------------------------------------------------

procedure clock(event : Event; bisnp_ready : boolean);
var d            : Decision;
    view         : SetContent;
    merged       : SetContent;
    incoming     : Stage;
    b2_entry     : EntryOrNone;
    b2_merge     : EntryOrNone;
    b1_stall     : boolean;
    free_now     : array [EntryId] of boolean;
    old_state    : array [EntryId] of EntryState;
    old_line     : array [EntryId] of Line;
    superseding  : array [EntryId] of boolean;
    bank_read    : boolean;
    drain        : boolean;
    enters       : boolean;
    accept       : boolean;
    take_rwd     : boolean;
    load_replay  : boolean;
    source       : EntryOrNone;
    k            : 0..EVENT_COUNT;
    request      : Request;
    answer       : Answer;
begin
  -- entries that free at this edge
  for e : EntryId do
    old_state[e] := tracker[e].state;
    if tracker[e].state != FREE then
      old_line[e] := tracker[e].line;
    else
      undefine old_line[e];
    endif;
    free_now[e] := tracker[e].state = ANSWERED & tracker[e].count = 0
                   & !(replay_valid & replay_source = e);
    if (is_request(l1) & (l1.match = e | l1.own = e))
       | (is_request(l2) & (l2.match = e | l2.own = e))
       | (is_request(l3) & (l3.match = e | l3.own = e))
       | (is_request(l4) & (l4.match = e | l4.own = e))
       | (is_request(e5) & (e5.match = e | e5.own = e)) then
      free_now[e] := false;
    endif;
  endfor;

  -- B2 match and allocation
  b2_entry := -1;
  b2_merge := -1;
  b1_stall := false;
  if b1.valid then
    b2_merge := pending_match(b1.line);
    if b2_merge != -1 & tracker[b2_merge].has_bireq then
      b1_stall := true;
      b2_merge := -1;
    elsif b2_merge = -1 then
      b2_entry := free_entry(-1);
      assert b2_entry != -1 "BI request finds no free entry";
    endif;
  endif;

  -- E5 decision with the E5 merge
  undefine d;
  d.outcome := OUT_NONE;
  d.write := false;
  d.alloc := -1;
  d.move := -1;
  d.target := -1;
  if l4.valid then
    view := l4.view;
    if e5.valid & e5.write then
      apply(view, e5.write_way, e5.write_content);
    endif;
    if is_request(l4) then
      assert same_set(view, reference) "lookup decides on stale table content";
      if !SAME_EDGE_ORDER | b2_entry = -1 | b1.line != l4.line then
        assert l4.match = match(l4.line, l4.own) "match differs from the tracker";
      endif;
    endif;
    if SAME_EDGE_ORDER & b2_entry != -1 & is_request(l4) & b1.line = l4.line then
      l4.match := b2_entry;
    endif;
    decide(l4, view, b2_entry, d);
    if d.outcome = OUT_PARK then
      assert d.target != l4.own "replay parks again on its own entry";
      assert d.alloc = d.target | d.target = b2_entry | tracker[d.target].state != FREE
        "park on a free entry";
    endif;
    if l4.kind = KIND_REQ & l4.match = -1 & d.outcome = OUT_WAIT then
      assert e5_free_entry(b2_entry) = -1 "miss parks while an entry is free";
    endif;
    if d.write then
      apply(reference, d.write_way, d.write_content);
    endif;
  endif;

  -- L1 arbitration
  undefine incoming;
  incoming.valid := false;
  enters := false;
  accept := false;
  bank_read := l1.valid;
  if birsp_count > 0 then
    answer := birsp_skid[0];
    accept := tracker[answer.entry].state = ISSUED
              & tracker[answer.entry].generation = answer.generation;
    if accept then
      assert answer.honest "BIRsp accepted before its BISnp or twice";
      if bank_count < BUFFER_DEPTH then
        enters := true;
        incoming.valid := true;
        incoming.kind := KIND_BIRSP;
        incoming.line := tracker[answer.entry].line;
        incoming.entry := answer.entry;
        incoming.has_record := tracker[answer.entry].record_valid;
        incoming.own := -1;
        incoming.from_wait := false;
        incoming.match := -1;
      endif;
    else
      assert !answer.honest "host answer dropped";
    endif;
  elsif replay_valid & bank_count < BUFFER_DEPTH then
    enters := true;
    if replay_source = -1 then
      request := wait_list[0];
    else
      request := tracker[replay_source].list[0];
    endif;
    incoming.valid := true;
    incoming.kind := request.kind;
    incoming.line := request.line;
    incoming.requester := request.requester;
    incoming.meta := request.meta;
    incoming.own := replay_source;
    incoming.from_wait := replay_source = -1;
  elsif req_count + rwd_count > 0 & bank_count < BUFFER_DEPTH then
    enters := true;
    take_rwd := rwd_count > 0 & (req_count = 0 | prefer_rwd);
    if take_rwd then
      request := rwd_skid[0];
    else
      request := req_skid[0];
    endif;
    incoming.valid := true;
    incoming.kind := request.kind;
    incoming.line := request.line;
    incoming.requester := request.requester;
    incoming.meta := request.meta;
    incoming.own := -1;
    incoming.from_wait := false;
  endif;
  if is_request(incoming) then
    incoming.match := match(incoming.line, incoming.own);
    if FREE_SEES_L1_MATCH & incoming.match != -1 then
      free_now[incoming.match] := false;
    endif;
  endif;

  -- L4 merge for the lookup in L3
  if l3.valid then
    merged := l3.view;
    if drained_valid & drained_age <= 1 then
      apply(merged, drained.way, drained.content);
    endif;
    for i : 0..BUFFER_DEPTH-1 do
      if i < buffer_count then
        apply(merged, buffer[i].way, buffer[i].content);
      endif;
    endfor;
    if e5.valid & e5.write then
      apply(merged, e5.write_way, e5.write_content);
    endif;
  endif;

  -- Replay head read
  load_replay := false;
  source := -1;
  if !replay_valid & !(e5.valid & e5.parks) then
    for e : EntryId do
      if !load_replay & tracker[e].state = ANSWERED & tracker[e].count > 0 then
        load_replay := true;
        source := e;
      endif;
    endfor;
    if !load_replay & wait_count > 0 & free_entries() > 0 & !wait_busy then
      load_replay := true;
      source := -1;
    endif;
  endif;

  -- Edge

  -- Drain or read, buffer entry from E6, reservations
  drain := !bank_read & buffer_count > 0;
  if drain then
    drained := buffer[0];
    drained_valid := true;
    drained_age := 0;
    apply(macro, buffer[0].way, buffer[0].content);
    for i : 0..BUFFER_DEPTH-2 do
      if i + 1 < buffer_count then
        buffer[i] := buffer[i+1];
      endif;
    endfor;
    undefine buffer[buffer_count - 1];
    buffer_count := buffer_count - 1;
    bank_count := bank_count - 1;
  elsif drained_age < 2 then
    drained_age := drained_age + 1;
  endif;
  if e5.valid & e5.write then
    assert buffer_count < BUFFER_DEPTH "write buffer overflow";
    buffer[buffer_count].way := e5.write_way;
    buffer[buffer_count].content := e5.write_content;
    buffer_count := buffer_count + 1;
  endif;
  if l4.valid & !d.write then
    bank_count := bank_count - 1;
  endif;
  if enters then
    bank_count := bank_count + 1;
  endif;
  assert buffer_count <= bank_count "write without a reservation";

  -- Handshake, answer and free
  if bisnp_valid & bisnp_ready then
    tracker[bisnp_entry].state := ISSUED;
    tracker[bisnp_entry].snooped := true;
    bisnp_valid := false;
    undefine bisnp_entry;
  endif;
  if birsp_count > 0 & (!accept | enters) then
    if accept then
      tracker[answer.entry].state := ANSWERED;
    endif;
    for i : 0..SKID_DEPTH-2 do
      if i + 1 < birsp_count then
        birsp_skid[i] := birsp_skid[i+1];
      endif;
    endfor;
    undefine birsp_skid[birsp_count - 1];
    birsp_count := birsp_count - 1;
  endif;
  for e : EntryId do
    if free_now[e] then
      tracker[e].state := FREE;
      undefine tracker[e].line;
      tracker[e].superseded := false;
      tracker[e].record_valid := false;
      undefine tracker[e].record_state;
      undefine tracker[e].record_requester;
      tracker[e].has_bireq := false;
      tracker[e].snooped := false;
      tracker[e].host_answered := false;
    endif;
  endfor;

  -- B2 allocation or merge, then the E5 allocation
  for e : EntryId do
    superseding[e] := old_state[e] != FREE & b1.valid & !b1_stall
                      & b2_merge = -1 & old_line[e] = b1.line;
  endfor;
  if b2_merge != -1 then
    tracker[b2_merge].has_bireq := true;
  elsif b2_entry != -1 then
    allocate(b2_entry, b1.line, superseding);
    tracker[b2_entry].has_bireq := true;
    late_match(b2_entry, b1.line, incoming);
    late_match(b2_entry, b1.line, l1);
    late_match(b2_entry, b1.line, l2);
    late_match(b2_entry, b1.line, l3);
  endif;
  if d.move != -1 then
    tracker[d.move].record_valid := true;
    tracker[d.move].record_state := d.victim.state;
    tracker[d.move].record_requester := d.victim.requester;
  endif;
  if d.alloc != -1 then
    for e : EntryId do
      superseding[e] := old_state[e] != FREE & old_line[e] = d.alloc_line;
    endfor;
    allocate(d.alloc, d.alloc_line, superseding);
    tracker[d.alloc].record_valid := true;
    tracker[d.alloc].record_state := d.victim.state;
    tracker[d.alloc].record_requester := d.victim.requester;
    late_match(d.alloc, d.alloc_line, incoming);
    late_match(d.alloc, d.alloc_line, l1);
    late_match(d.alloc, d.alloc_line, l2);
    late_match(d.alloc, d.alloc_line, l3);
  endif;

  -- parks
  if d.outcome = OUT_PARK then
    append(d.target, l4);
  elsif d.outcome = OUT_WAIT then
    assert wait_count < SLOT_COUNT "serializer slot overflow";
    wait_list[wait_count].kind := l4.kind;
    wait_list[wait_count].line := l4.line;
    wait_list[wait_count].requester := l4.requester;
    wait_list[wait_count].meta := l4.meta;
    wait_count := wait_count + 1;
  endif;
  if l4.valid & l4.from_wait then
    wait_busy := false;
  endif;

  -- west skids and replay sources give up their head
  if enters & incoming.kind != KIND_BIRSP then
    if incoming.own != -1 | incoming.from_wait then
      if incoming.from_wait then
        for i : 0..SLOT_COUNT-2 do
          if i + 1 < wait_count then
            wait_list[i] := wait_list[i+1];
          endif;
        endfor;
        undefine wait_list[wait_count - 1];
        wait_count := wait_count - 1;
        wait_busy := true;
      else
        alias t : tracker[incoming.own] do
          for i : 0..SLOT_COUNT-2 do
            if i + 1 < t.count then
              t.list[i] := t.list[i+1];
            endif;
          endfor;
          undefine t.list[t.count - 1];
          t.count := t.count - 1;
        endalias;
      endif;
      replay_valid := false;
      undefine replay_source;
    elsif take_rwd then
      for i : 0..SKID_DEPTH-2 do
        if i + 1 < rwd_count then
          rwd_skid[i] := rwd_skid[i+1];
        endif;
      endfor;
      undefine rwd_skid[rwd_count - 1];
      rwd_count := rwd_count - 1;
      prefer_rwd := false;
    else
      for i : 0..SKID_DEPTH-2 do
        if i + 1 < req_count then
          req_skid[i] := req_skid[i+1];
        endif;
      endfor;
      undefine req_skid[req_count - 1];
      req_count := req_count - 1;
      prefer_rwd := true;
    endif;
  endif;
  if load_replay then
    replay_valid := true;
    replay_source := source;
  endif;

  -- BISnp output register
  if !bisnp_valid & issue_count > 0 then
    bisnp_valid := true;
    bisnp_entry := issue_order[0];
    for i : 0..ENTRY_COUNT-2 do
      if i + 1 < issue_count then
        issue_order[i] := issue_order[i+1];
      endif;
    endfor;
    undefine issue_order[issue_count - 1];
    issue_count := issue_count - 1;
  endif;

  -- lane shift
  e5 := l4;
  if l4.valid then
    e5.write := d.write;
    if d.write then
      e5.write_way := d.write_way;
      e5.write_content := d.write_content;
    else
      undefine e5.write_way;
      undefine e5.write_content;
    endif;
    e5.parks := d.outcome = OUT_PARK | d.outcome = OUT_WAIT;
    undefine e5.view;
  endif;
  l4 := l3;
  if l3.valid then
    l4.view := merged;
  endif;
  l3 := l2;
  l2 := l1;
  if l1.valid then
    l2.view := macro;
  endif;
  l1 := incoming;
  if drain & l2.valid then
    error "macro read and written at one edge";
  endif;

  -- BI path
  if !b1_stall then
    b1 := b0;
    undefine b0;
    b0.valid := false;
  endif;

  -- new west and east inputs
  if event >= EVENT_REQ & event < EVENT_WB then
    k := event - EVENT_REQ;
    req_skid[req_count].kind := KIND_REQ;
    req_skid[req_count].line := k / (REQUESTER_COUNT * 2);
    req_skid[req_count].requester := (k / 2) % REQUESTER_COUNT;
    if k % 2 = 0 then
      req_skid[req_count].meta := HOLD_I;
    else
      req_skid[req_count].meta := HOLD_A;
    endif;
    req_count := req_count + 1;
    host_used := host_used + 1;
  elsif event >= EVENT_WB & event < EVENT_BIRSP then
    if event = EVENT_CONFLICT then
      rwd_skid[rwd_count].kind := KIND_CONFLICT;
      rwd_skid[rwd_count].line := 0;
      rwd_skid[rwd_count].requester := 0;
      rwd_skid[rwd_count].meta := HOLD_I;
    else
      k := event - EVENT_WB;
      rwd_skid[rwd_count].kind := KIND_WB;
      rwd_skid[rwd_count].line := k / REQUESTER_COUNT;
      rwd_skid[rwd_count].requester := k % REQUESTER_COUNT;
      rwd_skid[rwd_count].meta := HOLD_I;
    endif;
    rwd_count := rwd_count + 1;
    host_used := host_used + 1;
  elsif event >= EVENT_BIRSP & event < EVENT_BIREQ then
    k := event - EVENT_BIRSP;
    alias t : tracker[k / 2] do
      birsp_skid[birsp_count].entry := k / 2;
      if k % 2 = 0 then
        birsp_skid[birsp_count].generation := t.generation;
      else
        birsp_skid[birsp_count].generation := (t.generation + GENERATIONS - 1) % GENERATIONS;
      endif;
      birsp_skid[birsp_count].honest := k % 2 = 0 & t.snooped & !t.host_answered;
      if birsp_skid[birsp_count].honest then
        t.host_answered := true;
      else
        bogus_used := bogus_used + 1;
      endif;
    endalias;
    birsp_count := birsp_count + 1;
  elsif event >= EVENT_BIREQ then
    b0.valid := true;
    b0.line := event - EVENT_BIREQ;
    bi_used := bi_used + 1;
  endif;
end;

function event_allowed(event : Event) : boolean;
var k : 0..EVENT_COUNT;
begin
  if event = EVENT_IDLE then
    return true;
  elsif event < EVENT_WB then
    return west_ready() & req_count < SKID_DEPTH;
  elsif event < EVENT_BIRSP then
    return west_ready() & rwd_count < SKID_DEPTH;
  elsif event < EVENT_BIREQ then
    k := event - EVENT_BIRSP;
    if birsp_count >= SKID_DEPTH then
      return false;
    endif;
    if k % 2 = 0 & tracker[k / 2].snooped & !tracker[k / 2].host_answered then
      return true;
    endif;
    return bogus_used < BOGUS_BUDGET;
  elsif E5_LEAVES_BI_ENTRIES then
    return bi_used < BI_BUDGET & !b0.valid
           & free_entries() > (b1.valid ? 1 : 0) + 1;
  else
    return bi_used < BI_BUDGET & !b0.valid
           & free_entries() > (b1.valid ? 1 : 0);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start and clock
-- ----------------------------------------------------------------------------

startstate
begin
  undefine req_skid;
  req_count := 0;
  undefine rwd_skid;
  rwd_count := 0;
  undefine birsp_skid;
  birsp_count := 0;
  prefer_rwd := false;
  clear_stage(l1);
  clear_stage(l2);
  clear_stage(l3);
  clear_stage(l4);
  clear_stage(e5);
  for w : Way do
    macro[w] := empty_way();
    reference[w] := empty_way();
  endfor;
  undefine buffer;
  buffer_count := 0;
  bank_count := 0;
  undefine drained;
  drained_valid := false;
  drained_age := 2;
  for e : EntryId do
    undefine tracker[e];
    tracker[e].state := FREE;
    tracker[e].generation := 0;
    tracker[e].superseded := false;
    tracker[e].record_valid := false;
    tracker[e].has_bireq := false;
    tracker[e].count := 0;
    tracker[e].snooped := false;
    tracker[e].host_answered := false;
  endfor;
  undefine issue_order;
  issue_count := 0;
  bisnp_valid := false;
  undefine bisnp_entry;
  undefine wait_list;
  wait_count := 0;
  wait_busy := false;
  replay_valid := false;
  undefine replay_source;
  undefine b0;
  b0.valid := false;
  undefine b1;
  b1.valid := false;
  host_used := 0;
  bi_used := 0;
  bogus_used := 0;
end;

ruleset event : Event; bisnp_ready : boolean do
  rule "clock"
    event_allowed(event) & (bisnp_ready | bisnp_valid)
  ==>
  begin
    clock(event, bisnp_ready);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one live entry per line"
  forall e : EntryId do
    forall f : EntryId do
      e = f | tracker[e].state = FREE | tracker[f].state = FREE
      | tracker[e].superseded | tracker[f].superseded
      | tracker[e].line != tracker[f].line
    endforall
  endforall;

function table_matches_reference() : boolean;
var t : SetContent;
begin
  t := macro;
  for i : 0..BUFFER_DEPTH-1 do
    if i < buffer_count then
      apply(t, buffer[i].way, buffer[i].content);
    endif;
  endfor;
  if e5.valid & e5.write then
    apply(t, e5.write_way, e5.write_content);
  endif;
  return same_set(t, reference);
end;

invariant "table writes never lost"
  table_matches_reference();

invariant "lists only on answered or pending entries"
  forall e : EntryId do
    tracker[e].state != FREE | tracker[e].count = 0
  endforall;

liveness "every entry frees and the lane empties"
  !PROGRESS_CHECK
  | !l1.valid & !l2.valid & !l3.valid & !l4.valid & !e5.valid
  & req_count = 0 & rwd_count = 0 & birsp_count = 0
  & !b0.valid & !b1.valid & !bisnp_valid & issue_count = 0
  & wait_count = 0 & !replay_valid
  & (forall e : EntryId do tracker[e].state = FREE endforall);
