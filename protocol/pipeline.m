-- ----------------------------------------------------------------------------
-- pipeline.m : lookup lane, write buffer, tracker and serializer
-- ----------------------------------------------------------------------------

const
  LINE_COUNT      : 3;
  REQUESTER_COUNT : 2;
  ENTRY_COUNT     : 2;
  SLOT_COUNT      : 2;
  RESERVATIONS    : 4;
  BUFFER_DEPTH    : 2;
  SKID_DEPTH      : 2;
  GENERATIONS     : 4;
  HOST_BUDGET     : 3;
  BI_BUDGET       : 1;
  BOGUS_BUDGET    : 1;

  -- The progress check is run at a smaller host budget, because its proof
  -- pass grows much faster than the search.
  PROGRESS_CHECK  : true;

  -- list index of the wait list
  WAIT_LIST       : ENTRY_COUNT;

  -- events of one cycle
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
  ListId      : 0..ENTRY_COUNT;
  Generation  : 0..GENERATIONS-1;
  Event       : 0..EVENT_COUNT-1;
  Holding     : enum {HOLD_I, HOLD_A};
  Kind        : enum {KIND_REQ, KIND_WB, KIND_CONFLICT, KIND_BIRSP};
  Outcome     : enum {OUT_NONE, OUT_PASS, OUT_DROP, OUT_PARK, OUT_WAIT};
  EntryState  : enum {FREE, ALLOCATED, ISSUED, ANSWERED};
  EntrySet    : array [EntryId] of boolean;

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

  -- The decision fields are those of the E5 register, which acts on the
  -- tracker and the serializer one edge after the decision.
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
    outcome       : Outcome;
    write         : boolean;
    write_way     : Way;
    write_content : WayContent;
    target        : EntryOrNone;
    alloc         : EntryOrNone;
    alloc_line    : Line;
    supersede     : EntrySet;
    record_to     : EntryOrNone;
    held          : WayContent;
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
    held             : WayContent;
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

  Replay : record
    valid   : boolean;
    list    : ListId;
    request : Request;
  end;

var
  -- west
  req_skid       : array [0..SKID_DEPTH-1] of Request;
  req_count      : 0..SKID_DEPTH;
  rwd_skid       : array [0..SKID_DEPTH-1] of Request;
  rwd_count      : 0..SKID_DEPTH;
  birsp_skid     : array [0..SKID_DEPTH-1] of Answer;
  birsp_count    : 0..SKID_DEPTH;
  last_rwd       : boolean;

  -- lane
  l1, l2, l3, l4, e5 : Stage;

  -- bank
  macro          : SetContent;
  buffer         : array [0..BUFFER_DEPTH-1] of BufferEntry;
  buffer_count   : 0..BUFFER_DEPTH;
  bank_count     : 0..RESERVATIONS;
  drained        : BufferEntry;
  drained_valid  : boolean;
  drained_age    : 0..2;

  -- tracker and BI path
  tracker        : array [EntryId] of Entry;
  issue_order    : array [0..ENTRY_COUNT-1] of EntryId;
  issue_count    : 0..ENTRY_COUNT;
  bisnp_valid    : boolean;
  bisnp_entry    : EntryId;
  b0, b1         : BiStage;
  bireq_open     : boolean;
  entry_free     : boolean;

  -- serializer
  wait_list      : array [0..SLOT_COUNT-1] of Request;
  wait_count     : 0..SLOT_COUNT;
  wait_busy      : boolean;
  last_list      : ListId;
  pick           : Replay;
  head           : Replay;
  data_read      : boolean;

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

function live(e : EntryId) : boolean;
begin
  return tracker[e].state != FREE & !tracker[e].superseded;
end;

function is_request(s : Stage) : boolean;
begin
  return s.valid & s.kind != KIND_BIRSP;
end;

function match(line : Line; own : EntryOrNone) : EntryOrNone;
begin
  for e : EntryId do
    if live(e) & tracker[e].line = line & e != own then
      return e;
    endif;
  endfor;
  return -1;
end;

function pending_match(line : Line) : EntryOrNone;
begin
  for e : EntryId do
    if live(e) & pending(tracker[e].state) & tracker[e].line = line then
      return e;
    endif;
  endfor;
  return -1;
end;

-- free and not held by the E5 register
function available(e : EntryId) : boolean;
begin
  return tracker[e].state = FREE & !(e5.valid & e5.alloc = e);
end;

function available_count() : 0..ENTRY_COUNT;
var n : 0..ENTRY_COUNT;
begin
  n := 0;
  for e : EntryId do
    if available(e) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function lowest_available() : EntryOrNone;
begin
  for e : EntryId do
    if available(e) then
      return e;
    endif;
  endfor;
  return -1;
end;

function highest_available() : EntryOrNone;
var h : EntryOrNone;
begin
  h := -1;
  for e : EntryId do
    if available(e) then
      h := e;
    endif;
  endfor;
  return h;
end;

function list_count(l : ListId) : 0..SLOT_COUNT;
begin
  if l = WAIT_LIST then
    return wait_count;
  endif;
  return tracker[l].count;
end;

function slots_used() : 0..SLOT_COUNT * (ENTRY_COUNT + 1) + 2;
var n : 0..SLOT_COUNT * (ENTRY_COUNT + 1) + 2;
begin
  n := wait_count;
  for e : EntryId do
    n := n + tracker[e].count;
  endfor;
  if pick.valid then n := n + 1; endif;
  if head.valid then n := n + 1; endif;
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

-- One handshake per edge here, so one slot in hand is the plain rule.
function west_ready() : boolean;
begin
  return host_used < HOST_BUDGET
         & slots_used() + requests_in_flight() < SLOT_COUNT;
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

function busy(e : EntryId; s : Stage) : boolean;
begin
  return s.valid & (s.match = e | s.own = e);
end;

function replay_busy(e : EntryId; r : Replay) : boolean;
begin
  return r.valid & r.list = e;
end;

procedure clear_stage(var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_replay(var r : Replay);
begin
  undefine r;
  r.valid := false;
end;

procedure set_write(var s : Stage; view : SetContent; w : Way; c : WayContent);
begin
  if !same(view[w], c) then
    s.write := true;
    s.write_way := w;
    s.write_content := c;
  endif;
end;

procedure apply(var view : SetContent; w : Way; c : WayContent);
begin
  view[w] := c;
end;

-- ----------------------------------------------------------------------------
-- Decision in the cycle before the E5 edge
-- ----------------------------------------------------------------------------

-- m, m_state and m_record are the match as the checker sees it, late
-- matches and a record moved from the E5 register at this edge included.
procedure decide(var s : Stage; view : SetContent; m : EntryOrNone;
                 m_state : EntryState; m_record : boolean; m_content : WayContent;
                 b2_entry : EntryOrNone; b2_line : Line; spare : EntryOrNone);
var w     : WayOrNone;
    v     : Way;
    owner : boolean;
begin
  s.outcome := OUT_NONE;
  s.write := false;
  s.target := -1;
  s.alloc := -1;
  s.record_to := -1;

  if s.kind = KIND_BIRSP then
    if !s.has_record then
      w := hit_way(view, s.line);
      if w != -1 then
        set_write(s, view, w, empty_way());
      endif;
    endif;
    return;
  endif;

  if s.kind = KIND_CONFLICT then
    s.outcome := OUT_PASS;
    return;
  endif;

  w := hit_way(view, s.line);

  -- replayed write-back
  if s.kind = KIND_WB & s.own != -1 then
    if m != -1 & m_state = ANSWERED then
      s.outcome := OUT_PARK;
      s.target := m;
    else
      s.outcome := OUT_PASS;
    endif;
    return;
  endif;

  -- host write-back
  if s.kind = KIND_WB then
    if m != -1 & m_record & m_state != ANSWERED then
      owner := m_content.state = HOLD_A & m_content.requester = s.requester;
    else
      owner := w != -1 & view[w].state = HOLD_A & view[w].requester = s.requester;
    endif;
    if !owner then
      s.outcome := OUT_DROP;
    elsif m != -1 & m_state != ANSWERED then
      s.outcome := OUT_PASS;
    elsif m != -1 then
      s.outcome := OUT_PARK;
      s.target := m;
    else
      s.outcome := OUT_PASS;
      set_write(s, view, w, empty_way());
    endif;
    return;
  endif;

  -- Req and Req replay
  if m != -1 then
    s.outcome := OUT_PARK;
    s.target := m;

  elsif w != -1 & view[w].requester = s.requester then
    s.outcome := OUT_PASS;
    if s.meta = HOLD_I then
      set_write(s, view, w, empty_way());
    else
      set_write(s, view, w, owned_way(s.line, s.requester));
    endif;

  elsif w != -1 then
    -- holder recall
    if spare = -1 then
      s.outcome := OUT_WAIT;
    else
      s.outcome := OUT_PARK;
      s.target := spare;
      s.alloc := spare;
      s.alloc_line := s.line;
      for e : EntryId do
        s.supersede[e] := s.own = e;
      endfor;
      s.record_to := spare;
      s.held := view[w];
      set_write(s, view, w, empty_way());
    endif;

  elsif s.meta = HOLD_I then
    s.outcome := OUT_PASS;

  elsif view[0].state = HOLD_I | view[1].state = HOLD_I then
    s.outcome := OUT_PASS;
    if view[0].state = HOLD_I then
      set_write(s, view, 0, owned_way(s.line, s.requester));
    else
      set_write(s, view, 1, owned_way(s.line, s.requester));
    endif;

  else
    -- victim way is bit 0 of the request tag
    v := s.line % 2;
    s.held := view[v];
    s.record_to := pending_match(view[v].line);
    if s.record_to = -1 & b2_entry != -1 & b2_line = view[v].line then
      s.record_to := b2_entry;
    endif;
    if s.record_to = -1 & spare != -1 then
      s.alloc := spare;
      s.alloc_line := view[v].line;
      for e : EntryId do
        s.supersede[e] := live(e) & tracker[e].line = view[v].line;
      endfor;
      s.record_to := spare;
    endif;
    if s.record_to = -1 then
      s.outcome := OUT_WAIT;
      undefine s.held;
    else
      s.outcome := OUT_PASS;
      set_write(s, view, v, owned_way(s.line, s.requester));
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Tracker and serializer updates
-- ----------------------------------------------------------------------------

procedure allocate(e : EntryId; line : Line);
begin
  tracker[e].state := ALLOCATED;
  tracker[e].line := line;
  tracker[e].generation := (tracker[e].generation + 1) % GENERATIONS;
  tracker[e].superseded := false;
  tracker[e].record_valid := false;
  undefine tracker[e].held;
  tracker[e].has_bireq := false;
  tracker[e].snooped := false;
  tracker[e].host_answered := false;
end;

procedure release(e : EntryId);
begin
  tracker[e].state := FREE;
  undefine tracker[e].line;
  tracker[e].superseded := false;
  tracker[e].record_valid := false;
  undefine tracker[e].held;
  tracker[e].has_bireq := false;
  tracker[e].snooped := false;
  tracker[e].host_answered := false;
end;

procedure late_match(e : EntryId; line : Line; var s : Stage);
begin
  if is_request(s) & s.line = line then
    s.match := e;
  endif;
end;

function request_of(s : Stage) : Request;
var r : Request;
begin
  r.kind := s.kind;
  r.line := s.line;
  r.requester := s.requester;
  r.meta := s.meta;
  return r;
end;

procedure append(e : EntryId; r : Request);
begin
  assert tracker[e].count < SLOT_COUNT "serializer slot overflow";
  tracker[e].list[tracker[e].count] := r;
  tracker[e].count := tracker[e].count + 1;
end;

procedure append_wait(r : Request; front : boolean);
begin
  assert wait_count < SLOT_COUNT "serializer slot overflow";
  if front then
    for i : 0..SLOT_COUNT-2 do
      if SLOT_COUNT - 2 - i < wait_count then
        wait_list[SLOT_COUNT - 1 - i] := wait_list[SLOT_COUNT - 2 - i];
      endif;
    endfor;
    wait_list[0] := r;
  else
    wait_list[wait_count] := r;
  endif;
  wait_count := wait_count + 1;
end;

procedure pop_list(l : ListId; var r : Request);
begin
  if l = WAIT_LIST then
    r := wait_list[0];
    for i : 0..SLOT_COUNT-2 do
      if i + 1 < wait_count then
        wait_list[i] := wait_list[i+1];
      endif;
    endfor;
    undefine wait_list[wait_count - 1];
    wait_count := wait_count - 1;
  else
    alias t : tracker[l] do
      r := t.list[0];
      for i : 0..SLOT_COUNT-2 do
        if i + 1 < t.count then
          t.list[i] := t.list[i+1];
        endif;
      endfor;
      undefine t.list[t.count - 1];
      t.count := t.count - 1;
    endalias;
  endif;
end;

-- ----------------------------------------------------------------------------
-- One core_clk edge
-- ----------------------------------------------------------------------------

procedure clock(event : Event; bisnp_ready : boolean);
var view         : SetContent;
    merged       : SetContent;
    incoming     : Stage;
    decided      : Stage;
    b2_entry     : EntryOrNone;
    b2_merge     : EntryOrNone;
    b1_leave     : boolean;
    b2_supersede : EntrySet;
    freeing      : EntryOrNone;
    eligible     : boolean;
    expected     : EntryOrNone;
    m            : EntryOrNone;
    m_state      : EntryState;
    m_record     : boolean;
    m_content    : WayContent;
    spare        : EntryOrNone;
    free_any     : boolean;
    open_next    : boolean;
    bank_read    : boolean;
    drain        : boolean;
    enters       : boolean;
    accept       : boolean;
    consume      : boolean;
    answer_entry : EntryOrNone;
    take_rwd     : boolean;
    grant_replay : boolean;
    head_ready   : boolean;
    head_load    : boolean;
    pick_fire    : boolean;
    chosen       : ListId;
    found        : boolean;
    park_write   : boolean;
    macro_read   : boolean;
    out_load     : boolean;
    e5_alloc     : EntryOrNone;
    k            : 0..EVENT_COUNT;
    request      : Request;
    answer       : Answer;
begin
  -- Values of the cycle before the edge

  if e5.valid then
    e5_alloc := e5.alloc;
  else
    e5_alloc := -1;
  endif;
  free_any := available_count() > 0;

  -- B2 match, merge or allocation
  b2_entry := -1;
  b2_merge := -1;
  b1_leave := false;
  for e : EntryId do
    b2_supersede[e] := false;
  endfor;
  if b1.valid then
    b2_merge := pending_match(b1.line);
    if b2_merge = -1 & e5_alloc != -1 & e5.alloc_line = b1.line then
      b2_merge := e5_alloc;
    endif;
    if b2_merge != -1 & tracker[b2_merge].has_bireq then
      b2_merge := -1;
    elsif b2_merge = -1 & free_any then
      b2_entry := lowest_available();
      for e : EntryId do
        b2_supersede[e] := live(e) & tracker[e].line = b1.line;
      endfor;
    endif;
    b1_leave := b2_merge != -1 | b2_entry != -1;
  endif;
  open_next := !(b1.valid & !b1_leave)
               & available_count() > (b0.valid ? 1 : 0) + (b1.valid ? 1 : 0);

  -- entry that frees at this edge, lowest first
  freeing := -1;
  for e : EntryId do
    eligible := tracker[e].state = ANSWERED & tracker[e].count = 0
                & !busy(e, l1) & !busy(e, l2) & !busy(e, l3) & !busy(e, l4)
                & !busy(e, e5) & !replay_busy(e, pick) & !replay_busy(e, head);
    if freeing = -1 & eligible then
      freeing := e;
    endif;
  endfor;

  -- decision with the E5 merge
  clear_stage(decided);
  if l4.valid then
    decided := l4;
    undefine decided.view;
    view := l4.view;
    if e5.valid & e5.write then
      apply(view, e5.write_way, e5.write_content);
    endif;
    m := l4.match;
    m_state := FREE;
    m_record := false;
    undefine m_content;
    if is_request(l4) then
      assert same_set(view, reference) "lookup decides on stale table content";
      if b2_entry != -1 & b1.line = l4.line then
        expected := b2_entry;
      elsif e5_alloc != -1 & e5.alloc_line = l4.line then
        expected := e5_alloc;
      else
        expected := match(l4.line, l4.own);
      endif;
      if b2_entry != -1 & b1.line = l4.line then
        m := b2_entry;
        m_state := ALLOCATED;
      elsif e5_alloc != -1 & e5.alloc_line = l4.line then
        m := e5_alloc;
        m_state := ALLOCATED;
        m_record := true;
        m_content := e5.held;
      elsif m != -1 then
        m_state := tracker[m].state;
        m_record := tracker[m].record_valid;
        if m_record then
          m_content := tracker[m].held;
        endif;
        if e5.valid & e5.record_to = m then
          m_record := true;
          m_content := e5.held;
        endif;
      endif;
      assert m = expected "match differs from the tracker";
      decided.match := m;
    endif;
    if available_count() >= 2 | (available_count() = 1 & b2_entry = -1) then
      spare := highest_available();
    else
      spare := -1;
    endif;
    decide(decided, view, m, m_state, m_record, m_content, b2_entry, b1.line, spare);
    if decided.outcome = OUT_PARK then
      assert decided.target != l4.own "replay parks again on its own entry";
    endif;
    if decided.write then
      apply(reference, decided.write_way, decided.write_content);
    endif;
  endif;

  -- BIRsp at the skid head
  accept := false;
  consume := false;
  answer_entry := -1;
  undefine incoming;
  incoming.valid := false;
  enters := false;
  bank_read := l1.valid;
  if birsp_count > 0 then
    answer := birsp_skid[0];
    accept := tracker[answer.entry].state = ISSUED
              & tracker[answer.entry].generation = answer.generation;
    if accept then
      assert answer.honest "BIRsp accepted before its BISnp or twice";
    else
      assert !answer.honest "host answer dropped";
    endif;
    if !accept | tracker[answer.entry].record_valid then
      consume := true;
      if accept then
        answer_entry := answer.entry;
      endif;
    elsif bank_count < RESERVATIONS then
      consume := true;
      answer_entry := answer.entry;
      enters := true;
      incoming.valid := true;
      incoming.kind := KIND_BIRSP;
      incoming.line := tracker[answer.entry].line;
      incoming.entry := answer.entry;
      incoming.has_record := false;
      incoming.own := -1;
      incoming.from_wait := false;
      incoming.match := answer.entry;
    endif;
  endif;

  -- lookup candidate, chosen without the bank room
  head_ready := head.valid & (head.request.kind != KIND_WB | data_read);
  grant_replay := false;
  take_rwd := false;
  if !incoming.valid & !(birsp_count > 0 & !consume) then
    if head_ready then
      if bank_count < RESERVATIONS then
        grant_replay := true;
        enters := true;
        request := head.request;
        incoming.valid := true;
        if head.list = WAIT_LIST then
          incoming.own := -1;
        else
          incoming.own := head.list;
        endif;
        incoming.from_wait := head.list = WAIT_LIST;
      endif;
    elsif req_count + rwd_count > 0 & bank_count < RESERVATIONS then
      enters := true;
      take_rwd := rwd_count > 0 & (req_count = 0 | !last_rwd);
      if take_rwd then
        request := rwd_skid[0];
      else
        request := req_skid[0];
      endif;
      incoming.valid := true;
      incoming.own := -1;
      incoming.from_wait := false;
    endif;
    if incoming.valid then
      incoming.kind := request.kind;
      incoming.line := request.line;
      incoming.requester := request.requester;
      incoming.meta := request.meta;
      if b2_entry != -1 & b1.line = incoming.line then
        incoming.match := b2_entry;
      elsif e5_alloc != -1 & e5.alloc_line = incoming.line then
        incoming.match := e5_alloc;
      else
        incoming.match := -1;
        for e : EntryId do
          if live(e) & tracker[e].line = incoming.line & e != freeing
             & e != incoming.own then
            incoming.match := e;
          endif;
        endfor;
      endif;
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

  -- replay pick and head
  park_write := e5.valid & (e5.outcome = OUT_PARK | e5.outcome = OUT_WAIT)
                & e5.kind = KIND_WB;
  head_load := pick.valid & (!head.valid | grant_replay)
               & (pick.request.kind != KIND_WB | !park_write);
  macro_read := (head_load & pick.request.kind = KIND_WB)
                | (head.valid & head.request.kind = KIND_WB & !grant_replay & !park_write);
  pick_fire := false;
  chosen := 0;
  if !pick.valid | head_load then
    found := false;
    for l : ListId do
      if !found & l > last_list & list_count(l) > 0
         & (l = WAIT_LIST ? entry_free & !wait_busy : tracker[l].state = ANSWERED) then
        found := true;
        chosen := l;
      endif;
    endfor;
    for l : ListId do
      if !found & list_count(l) > 0
         & (l = WAIT_LIST ? entry_free & !wait_busy : tracker[l].state = ANSWERED) then
        found := true;
        chosen := l;
      endif;
    endfor;
    pick_fire := found;
  endif;

  out_load := issue_count > 0 & (!bisnp_valid | bisnp_ready);

  -- Edge

  -- drain or read, write from E6, reservations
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
  elsif e5.valid then
    bank_count := bank_count - 1;
  endif;
  if enters then
    bank_count := bank_count + 1;
  endif;
  assert buffer_count <= bank_count "write without a reservation";

  -- BISnp handshake, answer, free
  if bisnp_valid & bisnp_ready then
    tracker[bisnp_entry].state := ISSUED;
    tracker[bisnp_entry].snooped := true;
  endif;
  if answer_entry != -1 then
    tracker[answer_entry].state := ANSWERED;
  endif;
  if consume then
    for i : 0..SKID_DEPTH-2 do
      if i + 1 < birsp_count then
        birsp_skid[i] := birsp_skid[i+1];
      endif;
    endfor;
    undefine birsp_skid[birsp_count - 1];
    birsp_count := birsp_count - 1;
  endif;
  if freeing != -1 then
    release(freeing);
  endif;

  -- E5 register acts on the tracker, then B2
  if e5_alloc != -1 then
    assert tracker[e5_alloc].state = FREE "E5 allocates an entry that is not free";
    for e : EntryId do
      if e5.supersede[e] & e != b2_entry & e != e5_alloc then
        tracker[e].superseded := true;
      endif;
    endfor;
    allocate(e5_alloc, e5.alloc_line);
  endif;
  if e5.valid & e5.record_to != -1 then
    tracker[e5.record_to].record_valid := true;
    tracker[e5.record_to].held := e5.held;
  endif;
  if b2_merge != -1 then
    tracker[b2_merge].has_bireq := true;
  elsif b2_entry != -1 then
    assert tracker[b2_entry].state = FREE & b2_entry != e5_alloc
      "B2 allocates an entry that is not free";
    for e : EntryId do
      if b2_supersede[e] then
        tracker[e].superseded := true;
      endif;
    endfor;
    allocate(b2_entry, b1.line);
    tracker[b2_entry].has_bireq := true;
  endif;

  -- late match in L1 to L3
  if b2_entry != -1 then
    late_match(b2_entry, b1.line, l1);
    late_match(b2_entry, b1.line, l2);
    late_match(b2_entry, b1.line, l3);
  endif;
  if e5_alloc != -1 then
    if !(b2_entry != -1 & b1.line = e5.alloc_line) then
      late_match(e5_alloc, e5.alloc_line, l1);
      late_match(e5_alloc, e5.alloc_line, l2);
      late_match(e5_alloc, e5.alloc_line, l3);
    endif;
  endif;

  -- pick, then the park from the E5 register
  if pick_fire then
    last_list := chosen;
    if chosen = WAIT_LIST then
      wait_busy := true;
    endif;
  elsif e5.valid & e5.from_wait then
    wait_busy := false;
  endif;
  if head_load then
    head := pick;
  elsif grant_replay then
    clear_replay(head);
  endif;
  if pick_fire then
    pick.valid := true;
    pick.list := chosen;
    pop_list(chosen, pick.request);
  elsif head_load then
    clear_replay(pick);
  endif;
  data_read := macro_read;
  if e5.valid & e5.outcome = OUT_PARK then
    assert tracker[e5.target].state != FREE "park on a free entry";
    append(e5.target, request_of(e5));
  elsif e5.valid & e5.outcome = OUT_WAIT then
    append_wait(request_of(e5), e5.from_wait);
  endif;
  assert slots_used() <= SLOT_COUNT "serializer slot overflow";

  -- west skids give up their head
  if enters & !grant_replay & incoming.kind != KIND_BIRSP then
    if take_rwd then
      for i : 0..SKID_DEPTH-2 do
        if i + 1 < rwd_count then
          rwd_skid[i] := rwd_skid[i+1];
        endif;
      endfor;
      undefine rwd_skid[rwd_count - 1];
      rwd_count := rwd_count - 1;
    else
      for i : 0..SKID_DEPTH-2 do
        if i + 1 < req_count then
          req_skid[i] := req_skid[i+1];
        endif;
      endfor;
      undefine req_skid[req_count - 1];
      req_count := req_count - 1;
    endif;
    last_rwd := take_rwd;
  endif;

  -- BISnp output register, loaded from entries in the FIFO before the edge
  if out_load then
    bisnp_valid := true;
    bisnp_entry := issue_order[0];
    for i : 0..ENTRY_COUNT-2 do
      if i + 1 < issue_count then
        issue_order[i] := issue_order[i+1];
      endif;
    endfor;
    undefine issue_order[issue_count - 1];
    issue_count := issue_count - 1;
  elsif bisnp_valid & bisnp_ready then
    bisnp_valid := false;
    undefine bisnp_entry;
  endif;
  if e5_alloc != -1 then
    issue_order[issue_count] := e5_alloc;
    issue_count := issue_count + 1;
  endif;
  if b2_entry != -1 then
    issue_order[issue_count] := b2_entry;
    issue_count := issue_count + 1;
  endif;

  -- lane shift
  e5 := decided;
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
  if b1.valid & !b1_leave then
  elsif !b1.valid & b0.valid then
    b1 := b0;
    undefine b0;
    b0.valid := false;
  else
    undefine b1;
    b1.valid := false;
  endif;
  bireq_open := open_next;
  entry_free := free_any;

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
  else
    return bi_used < BI_BUDGET & bireq_open & (!b0.valid | !b1.valid);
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
  last_rwd := false;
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
    tracker[e].generation := 0;
    tracker[e].count := 0;
    release(e);
  endfor;
  undefine issue_order;
  issue_count := 0;
  bisnp_valid := false;
  undefine bisnp_entry;
  undefine b0;
  b0.valid := false;
  undefine b1;
  b1.valid := false;
  bireq_open := true;
  entry_free := true;
  undefine wait_list;
  wait_count := 0;
  wait_busy := false;
  last_list := 0;
  clear_replay(pick);
  clear_replay(head);
  data_read := false;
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
      e = f | !live(e) | !live(f) | tracker[e].line != tracker[f].line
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

invariant "lists only on live entries"
  forall e : EntryId do
    tracker[e].state != FREE | tracker[e].count = 0
  endforall;

liveness "every entry frees and the lane empties"
  !PROGRESS_CHECK
  | !l1.valid & !l2.valid & !l3.valid & !l4.valid & !e5.valid
  & req_count = 0 & rwd_count = 0 & birsp_count = 0
  & !b0.valid & !b1.valid & !bisnp_valid & issue_count = 0
  & wait_count = 0 & !pick.valid & !head.valid
  & (forall e : EntryId do tracker[e].state = FREE endforall);
