-- ----------------------------------------------------------------------------
-- messages.m : host, slice and memory-side message protocol
-- ----------------------------------------------------------------------------

const
  REQUESTER_COUNT      : 2;
  LINE_COUNT           : 2;
  WAY_COUNT            : 1;
  ENTRY_COUNT          : 2;
  SLOT_COUNT           : 3;
  REQ_BUDGET           : 3;
  BI_BUDGET            : 2;
  ROGUE_BUDGET         : 1;
  VERSION_MAX          : 2;

  -- Rules as built. The first rules were false, false and 0.
  -- RECORD_WHILE_PENDING: the owner test reads an entry's record only
  -- while the entry is allocated or issued.
  -- RWD_REPLAY_PASSES: a replayed write-back parks only on an answered entry.
  -- REQ_SLOT_RESERVE: serializer slots that a Req may not take.
  RECORD_WHILE_PENDING : true;
  RWD_REPLAY_PASSES    : true;
  REQ_SLOT_RESERVE     : 1;

  BIREQ_DEPTH          : BI_BUDGET + 1;

type
  Requester   : scalarset(REQUESTER_COUNT);
  Line        : scalarset(LINE_COUNT);
  Way         : 0..WAY_COUNT-1;
  WayOrNone   : -1..WAY_COUNT-1;
  EntryId     : 0..ENTRY_COUNT-1;
  EntryOrNone : -1..ENTRY_COUNT-1;
  Version     : 0..VERSION_MAX;
  BiId        : 0..BI_BUDGET-1;
  Holding     : enum {HOLD_I, HOLD_A};
  Kind        : enum {KIND_REQ, KIND_WB, KIND_CONFLICT, KIND_COMPLETION};
  EntryState  : enum {FREE, ALLOCATED, ISSUED, ANSWERED};

  Message : record
    kind      : Kind;
    line      : Line;
    requester : Requester;
    meta      : Holding;
    version   : Version;
    rogue     : boolean;
    bireq     : BiId;
  end;

  WayContent : record
    state     : Holding;
    line      : Line;
    requester : Requester;
  end;

  Entry : record
    state            : EntryState;
    line             : Line;
    superseded       : boolean;
    record_valid     : boolean;
    record_state     : Holding;
    record_requester : Requester;
    has_bireq        : boolean;
    bireq            : BiId;
    list             : array [0..SLOT_COUNT-1] of Message;
    count            : 0..SLOT_COUNT;
  end;

  -- Host state of one requester and line, with its messages on the link.
  -- Messages of different requesters and lines overtake one another freely.
  HostLine : record
    holding          : Holding;
    dirty            : boolean;
    req_pending      : boolean;
    wb_pending       : boolean;
    wb_version       : Version;
    conflict_needed  : boolean;
    conflict_pending : boolean;
    req_sent         : boolean;
    wb_sent          : boolean;
    conflict_sent    : boolean;
    data_ready       : boolean;
    ack_ready        : boolean;
  end;

  Snoop : record
    entry : EntryId;
    line  : Line;
  end;

var
  host           : array [Requester] of array [Line] of HostLine;
  snoop_active   : boolean;
  snoop          : Snoop;
  req_used       : 0..REQ_BUDGET;
  rogue_used     : 0..ROGUE_BUDGET;
  rogue_sent     : boolean;
  rogue_from     : Requester;
  rogue_line     : Line;

  birsp_channel  : array [0..ENTRY_COUNT-1] of EntryId;
  birsp_count    : 0..ENTRY_COUNT;
  bisnp_channel  : array [0..ENTRY_COUNT-1] of Snoop;
  bisnp_count    : 0..ENTRY_COUNT;

  ways           : array [Way] of WayContent;
  tracker        : array [EntryId] of Entry;
  issue_order    : array [0..ENTRY_COUNT-1] of EntryId;
  issue_count    : 0..ENTRY_COUNT;
  wait_list      : array [0..SLOT_COUNT-1] of Message;
  wait_count     : 0..SLOT_COUNT;

  bireq_channel  : array [0..BIREQ_DEPTH-1] of Message;
  bireq_count    : 0..BIREQ_DEPTH;
  memory_version : array [Line] of Version;
  newest         : array [Line] of Version;
  bi_used        : 0..BI_BUDGET;
  bi_open        : array [BiId] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function slots_used() : 0..SLOT_COUNT * (ENTRY_COUNT + 1);
var total : 0..SLOT_COUNT * (ENTRY_COUNT + 1);
begin
  total := wait_count;
  for e : EntryId do
    total := total + tracker[e].count;
  endfor;
  return total;
end;

function pending(s : EntryState) : boolean;
begin
  return s = ALLOCATED | s = ISSUED;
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

function hit(line : Line) : WayOrNone;
begin
  for w : Way do
    if ways[w].state != HOLD_I & ways[w].line = line then
      return w;
    endif;
  endfor;
  return -1;
end;

function free_way() : WayOrNone;
begin
  for w : Way do
    if ways[w].state = HOLD_I then
      return w;
    endif;
  endfor;
  return -1;
end;

function free_entry() : EntryOrNone;
begin
  for e : EntryId do
    if tracker[e].state = FREE then
      return e;
    endif;
  endfor;
  return -1;
end;

procedure clear_way(w : Way);
begin
  ways[w].state := HOLD_I;
  undefine ways[w].line;
  undefine ways[w].requester;
end;

procedure fill_way(w : Way; line : Line; state : Holding; requester : Requester);
begin
  if state = HOLD_I then
    clear_way(w);
  else
    ways[w].state := state;
    ways[w].line := line;
    ways[w].requester := requester;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Memory side
-- ----------------------------------------------------------------------------

-- The memory side takes every forwarded message in the cycle it leaves
-- east, so east order is the order of the decisions. A write-back
-- completion and a BIConflictAck reach the host at once, but an ack
-- never overtakes the data of an earlier Req of the same requester.
procedure send_east(m : Message);
begin
  if m.kind = KIND_COMPLETION then
    assert bi_open[m.bireq] "completion for a BI request that is not open";
    bi_open[m.bireq] := false;
    return;
  endif;

  alias h : host[m.requester][m.line] do
    switch m.kind
    case KIND_REQ:
      assert memory_version[m.line] = newest[m.line] "stale data forwarded";
      assert h.req_pending "data without a request";
      h.data_ready := true;
    case KIND_WB:
      assert !m.rogue "write-back passed from a requester that is not the owner";
      assert m.version >= memory_version[m.line] "older write-back after a newer one";
      memory_version[m.line] := m.version;
      assert h.wb_pending "completion without a write-back";
      h.wb_pending := false;
      undefine h.wb_version;
    case KIND_CONFLICT:
      assert h.conflict_pending "BIConflictAck without a BIConflict";
      if h.data_ready then
        h.ack_ready := true;
      else
        h.conflict_pending := false;
      endif;
    endswitch;
  endalias;
end;

ruleset x : Line do
  rule "memory BI request"
    bi_used < BI_BUDGET
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := KIND_COMPLETION;
    m.line := x;
    m.bireq := bi_used;
    bireq_channel[bireq_count] := m;
    bireq_count := bireq_count + 1;
    bi_open[bi_used] := true;
    bi_used := bi_used + 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Tracker and serializer
-- ----------------------------------------------------------------------------

procedure allocate(e : EntryId; line : Line);
begin
  for other : EntryId do
    if tracker[other].state != FREE & tracker[other].line = line then
      tracker[other].superseded := true;
    endif;
  endfor;
  tracker[e].state := ALLOCATED;
  tracker[e].line := line;
  tracker[e].superseded := false;
  tracker[e].record_valid := false;
  undefine tracker[e].record_state;
  undefine tracker[e].record_requester;
  tracker[e].has_bireq := false;
  undefine tracker[e].bireq;
  issue_order[issue_count] := e;
  issue_count := issue_count + 1;
end;

procedure store_record(e : EntryId; w : Way);
begin
  tracker[e].record_valid := true;
  tracker[e].record_state := ways[w].state;
  tracker[e].record_requester := ways[w].requester;
end;

procedure park(e : EntryId; m : Message);
begin
  assert tracker[e].count < SLOT_COUNT "entry list overflow";
  tracker[e].list[tracker[e].count] := m;
  tracker[e].count := tracker[e].count + 1;
end;

procedure park_waiting(m : Message);
begin
  assert wait_count < SLOT_COUNT "wait list overflow";
  wait_list[wait_count] := m;
  wait_count := wait_count + 1;
end;

-- An entry frees within a few cycles of its last replay, far sooner than
-- any host round trip, so it frees in the same step here.
procedure free_answered();
var m : Message;
begin
  for e : EntryId do
    if tracker[e].state = ANSWERED & tracker[e].count = 0 then
      if tracker[e].has_bireq then
        undefine m;
        m.kind := KIND_COMPLETION;
        m.line := tracker[e].line;
        m.bireq := tracker[e].bireq;
        send_east(m);
      endif;
      undefine tracker[e];
      tracker[e].state := FREE;
      tracker[e].count := 0;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Decision
-- ----------------------------------------------------------------------------

procedure decide_req(m : Message; own : EntryOrNone);
var e : EntryOrNone;
    w : WayOrNone;
    v : WayOrNone;
    victim : EntryOrNone;
begin
  e := match(m.line, own);
  w := hit(m.line);

  if e != -1 then
    park(e, m);

  elsif w != -1 & ways[w].requester = m.requester then
    fill_way(w, m.line, m.meta, m.requester);
    send_east(m);

  elsif w != -1 then
    e := free_entry();
    if e = -1 then
      park_waiting(m);
    else
      allocate(e, m.line);
      store_record(e, w);
      clear_way(w);
      park(e, m);
    endif;

  elsif free_way() != -1 then
    fill_way(free_way(), m.line, m.meta, m.requester);
    send_east(m);

  else
    -- One way per set here, so the victim is way 0.
    v := 0;
    victim := match(ways[v].line, -1);
    if victim != -1 & pending(tracker[victim].state) then
      store_record(victim, v);
      fill_way(v, m.line, m.meta, m.requester);
      send_east(m);
    else
      e := free_entry();
      if e = -1 then
        park_waiting(m);
      else
        allocate(e, ways[v].line);
        store_record(e, v);
        fill_way(v, m.line, m.meta, m.requester);
        send_east(m);
      endif;
    endif;
  endif;
end;

procedure drop(m : Message);
begin
  assert m.rogue "owner write-back dropped";
end;

procedure decide_rwd(m : Message);
var e : EntryOrNone;
    w : WayOrNone;
    owner : boolean;
begin
  e := match(m.line, -1);
  w := hit(m.line);

  if m.kind = KIND_CONFLICT then
    send_east(m);
    return;
  endif;

  if e != -1 & tracker[e].record_valid
     & (!RECORD_WHILE_PENDING | pending(tracker[e].state)) then
    owner := tracker[e].record_state = HOLD_A
             & tracker[e].record_requester = m.requester;
  else
    owner := w != -1 & ways[w].state = HOLD_A & ways[w].requester = m.requester;
  endif;

  if !owner then
    drop(m);
  elsif e != -1 & pending(tracker[e].state) then
    send_east(m);
  elsif e != -1 then
    park(e, m);
  else
    fill_way(w, m.line, m.meta, m.requester);
    send_east(m);
  endif;
end;

procedure replay_rwd(m : Message; own : EntryId);
var e : EntryOrNone;
begin
  e := match(m.line, own);
  if e != -1 & (!RWD_REPLAY_PASSES | tracker[e].state = ANSWERED) then
    park(e, m);
  else
    send_east(m);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for r : Requester do
    for x : Line do
      alias h : host[r][x] do
        h.holding := HOLD_I;
        h.dirty := false;
        h.req_pending := false;
        h.wb_pending := false;
        undefine h.wb_version;
        h.conflict_needed := false;
        h.conflict_pending := false;
        h.req_sent := false;
        h.wb_sent := false;
        h.conflict_sent := false;
        h.data_ready := false;
        h.ack_ready := false;
      endalias;
    endfor;
  endfor;
  snoop_active := false;
  undefine snoop;
  req_used := 0;
  rogue_used := 0;
  rogue_sent := false;
  undefine rogue_from;
  undefine rogue_line;

  undefine birsp_channel;
  birsp_count := 0;
  undefine bisnp_channel;
  bisnp_count := 0;

  for w : Way do
    clear_way(w);
  endfor;
  for e : EntryId do
    undefine tracker[e];
    tracker[e].state := FREE;
    tracker[e].count := 0;
  endfor;
  undefine issue_order;
  issue_count := 0;
  undefine wait_list;
  wait_count := 0;

  undefine bireq_channel;
  bireq_count := 0;
  for x : Line do
    memory_version[x] := 0;
    newest[x] := 0;
  endfor;
  bi_used := 0;
  for b : BiId do
    bi_open[b] := false;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------

function snooping(x : Line) : boolean;
begin
  return snoop_active & snoop.line = x;
end;

function filter_owner(r : Requester; x : Line) : boolean;
var w : WayOrNone;
begin
  w := hit(x);
  if w != -1 & ways[w].requester = r & ways[w].state = HOLD_A then
    return true;
  endif;
  return exists e : EntryId do
           pending(tracker[e].state) & tracker[e].line = x & tracker[e].record_valid
           & tracker[e].record_requester = r & tracker[e].record_state = HOLD_A
         endexists;
end;

-- A requester does not ask for a line while its own rogue write-back of
-- that line is on its way, or the write-back would meet it as the owner.
function idle(r : Requester; x : Line) : boolean;
begin
  return !host[r][x].req_pending & !host[r][x].wb_pending
         & !host[r][x].conflict_pending & !snooping(x)
         & !(rogue_sent & rogue_from = r & rogue_line = x);
end;

procedure start_write_back(r : Requester; x : Line);
begin
  host[r][x].holding := HOLD_I;
  host[r][x].dirty := false;
  host[r][x].wb_pending := true;
  host[r][x].wb_sent := true;
  host[r][x].wb_version := newest[x];
end;

function write_back(r : Requester; x : Line; version : Version; rogue : boolean) : Message;
var m : Message;
begin
  undefine m;
  m.kind := KIND_WB;
  m.line := x;
  m.requester := r;
  m.meta := HOLD_I;
  m.version := version;
  m.rogue := rogue;
  return m;
end;

ruleset r : Requester; x : Line do

  rule "host read owned"
    req_used < REQ_BUDGET & idle(r, x) & host[r][x].holding = HOLD_I
  ==>
  begin
    req_used := req_used + 1;
    host[r][x].req_pending := true;
    host[r][x].req_sent := true;
  end;

  rule "host write back"
    idle(r, x) & host[r][x].holding = HOLD_A
  ==>
  begin
    start_write_back(r, x);
  end;

  -- A rogue write-back comes from a requester that the filter does not
  -- take for the owner.
  rule "host rogue write back"
    rogue_used < ROGUE_BUDGET & idle(r, x)
    & host[r][x].holding = HOLD_I & !filter_owner(r, x)
  ==>
  begin
    rogue_used := rogue_used + 1;
    rogue_sent := true;
    rogue_from := r;
    rogue_line := x;
  end;

  -- Snoop handling
  rule "snoop write back"
    snooping(x) & host[r][x].holding = HOLD_A & host[r][x].dirty
    & !host[r][x].wb_pending
  ==>
  begin
    start_write_back(r, x);
  end;

  rule "snoop invalidate clean"
    snooping(x) & host[r][x].holding = HOLD_A & !host[r][x].dirty
  ==>
  begin
    host[r][x].holding := HOLD_I;
  end;

  rule "snoop send BIConflict"
    snooping(x) & host[r][x].conflict_needed & !host[r][x].conflict_pending
  ==>
  begin
    host[r][x].conflict_needed := false;
    host[r][x].conflict_pending := true;
    host[r][x].conflict_sent := true;
  end;

  -- Data reply, taken with or without a store to the line
  ruleset store : boolean do
    rule "host take data"
      host[r][x].data_ready & (!store | newest[x] < VERSION_MAX)
    ==>
    begin
      host[r][x].data_ready := false;
      host[r][x].req_pending := false;
      host[r][x].holding := HOLD_A;
      host[r][x].dirty := store;
      if store then
        newest[x] := newest[x] + 1;
      endif;
      if host[r][x].ack_ready then
        host[r][x].ack_ready := false;
        host[r][x].conflict_pending := false;
      endif;
    end;
  endruleset;

endruleset;

rule "host take BISnp"
  !snoop_active & bisnp_count > 0
==>
begin
  snoop := bisnp_channel[0];
  for i : 0..ENTRY_COUNT-2 do
    if i + 1 < bisnp_count then
      bisnp_channel[i] := bisnp_channel[i+1];
    endif;
  endfor;
  undefine bisnp_channel[bisnp_count - 1];
  bisnp_count := bisnp_count - 1;
  snoop_active := true;
  for r : Requester do
    host[r][snoop.line].conflict_needed := host[r][snoop.line].req_pending;
  endfor;
end;

-- The host answers only when no requester holds the line and every
-- write-back and BIConflict of the line has its completion.
rule "host send BIRsp"
  snoop_active
  & forall r : Requester do
      host[r][snoop.line].holding = HOLD_I & !host[r][snoop.line].wb_pending
      & !host[r][snoop.line].conflict_needed & !host[r][snoop.line].conflict_pending
    endforall
==>
begin
  birsp_channel[birsp_count] := snoop.entry;
  birsp_count := birsp_count + 1;
  snoop_active := false;
  undefine snoop;
end;

-- ----------------------------------------------------------------------------
-- Slice
-- ----------------------------------------------------------------------------

rule "slice BIRsp"
  birsp_count > 0
==>
var e : EntryId;
    w : WayOrNone;
begin
  e := birsp_channel[0];
  for i : 0..ENTRY_COUNT-2 do
    if i + 1 < birsp_count then
      birsp_channel[i] := birsp_channel[i+1];
    endif;
  endfor;
  undefine birsp_channel[birsp_count - 1];
  birsp_count := birsp_count - 1;

  assert tracker[e].state = ISSUED "BIRsp for an entry that is not issued";
  tracker[e].state := ANSWERED;
  if !tracker[e].record_valid then
    w := hit(tracker[e].line);
    if w != -1 then
      clear_way(w);
    endif;
  endif;
  free_answered();
end;

ruleset r : Requester; x : Line do

  rule "slice Req"
    host[r][x].req_sent & slots_used() + REQ_SLOT_RESERVE < SLOT_COUNT
  ==>
  var m : Message;
  begin
    host[r][x].req_sent := false;
    undefine m;
    m.kind := KIND_REQ;
    m.line := x;
    m.requester := r;
    m.meta := HOLD_A;
    m.rogue := false;
    decide_req(m, -1);
  end;

  rule "slice write-back"
    host[r][x].wb_sent & slots_used() < SLOT_COUNT
  ==>
  begin
    host[r][x].wb_sent := false;
    decide_rwd(write_back(r, x, host[r][x].wb_version, false));
  end;

  rule "slice BIConflict"
    host[r][x].conflict_sent & slots_used() < SLOT_COUNT
  ==>
  var m : Message;
  begin
    host[r][x].conflict_sent := false;
    undefine m;
    m.kind := KIND_CONFLICT;
    m.line := x;
    m.requester := r;
    m.rogue := false;
    decide_rwd(m);
  end;

endruleset;

rule "slice rogue write-back"
  rogue_sent & slots_used() < SLOT_COUNT
==>
begin
  rogue_sent := false;
  decide_rwd(write_back(rogue_from, rogue_line, 0, true));
  undefine rogue_from;
  undefine rogue_line;
end;

ruleset e : EntryId do

  rule "slice replay"
    tracker[e].state = ANSWERED & tracker[e].count > 0
  ==>
  var m : Message;
  begin
    m := tracker[e].list[0];
    for i : 0..SLOT_COUNT-2 do
      if i + 1 < tracker[e].count then
        tracker[e].list[i] := tracker[e].list[i+1];
      endif;
    endfor;
    undefine tracker[e].list[tracker[e].count - 1];
    tracker[e].count := tracker[e].count - 1;
    if m.kind = KIND_REQ then
      decide_req(m, e);
    else
      replay_rwd(m, e);
    endif;
    free_answered();
  end;

endruleset;

rule "slice wait-list replay"
  wait_count > 0 & free_entry() != -1
==>
var m : Message;
begin
  m := wait_list[0];
  for i : 0..SLOT_COUNT-2 do
    if i + 1 < wait_count then
      wait_list[i] := wait_list[i+1];
    endif;
  endfor;
  undefine wait_list[wait_count - 1];
  wait_count := wait_count - 1;
  decide_req(m, -1);
end;

rule "slice BISnp handshake"
  issue_count > 0 & bisnp_count < ENTRY_COUNT
==>
var e : EntryId;
begin
  e := issue_order[0];
  for i : 0..ENTRY_COUNT-2 do
    if i + 1 < issue_count then
      issue_order[i] := issue_order[i+1];
    endif;
  endfor;
  undefine issue_order[issue_count - 1];
  issue_count := issue_count - 1;

  assert tracker[e].state = ALLOCATED "BISnp for an entry that is not allocated";
  tracker[e].state := ISSUED;
  bisnp_channel[bisnp_count].entry := e;
  bisnp_channel[bisnp_count].line := tracker[e].line;
  bisnp_count := bisnp_count + 1;
end;

-- A BI request that meets a pending entry with a request already merged
-- waits at B2 until that entry is answered.
function bi_request_enters(line : Line) : boolean;
var e : EntryOrNone;
begin
  e := match(line, -1);
  if e != -1 & pending(tracker[e].state) then
    return !tracker[e].has_bireq;
  endif;
  return free_entry() != -1;
end;

rule "slice BI request"
  bireq_count > 0 & bi_request_enters(bireq_channel[0].line)
==>
var m : Message;
    e : EntryOrNone;
begin
  m := bireq_channel[0];
  for i : 0..BIREQ_DEPTH-2 do
    if i + 1 < bireq_count then
      bireq_channel[i] := bireq_channel[i+1];
    endif;
  endfor;
  undefine bireq_channel[bireq_count - 1];
  bireq_count := bireq_count - 1;

  e := match(m.line, -1);
  if e = -1 | !pending(tracker[e].state) then
    e := free_entry();
    allocate(e, m.line);
  endif;
  tracker[e].has_bireq := true;
  tracker[e].bireq := m.bireq;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no two requesters own a line"
  forall x : Line do
    forall r : Requester do
      forall s : Requester do
        r = s | host[r][x].holding = HOLD_I | host[s][x].holding = HOLD_I
      endforall
    endforall
  endforall;

invariant "table agrees with the host"
  forall r : Requester do
    forall x : Line do
      host[r][x].holding = HOLD_I | filter_owner(r, x)
    endforall
  endforall;

function write_back_in_flight(x : Line) : boolean;
begin
  return (exists r : Requester do host[r][x].wb_sent endexists)
       | (exists e : EntryId do
            exists i : 0..SLOT_COUNT-1 do
              i < tracker[e].count & tracker[e].list[i].line = x
              & tracker[e].list[i].kind = KIND_WB
            endexists
          endexists);
end;

invariant "memory holds the last write-back"
  forall x : Line do
    memory_version[x] = newest[x]
    | write_back_in_flight(x)
    | (exists r : Requester do host[r][x].dirty endexists)
  endforall;

invariant "entry lists only on live entries"
  forall e : EntryId do
    tracker[e].state != FREE | tracker[e].count = 0
  endforall;

liveness "every message and back-invalidate completes"
  birsp_count = 0 & bisnp_count = 0 & !snoop_active & bireq_count = 0
  & wait_count = 0 & issue_count = 0 & !rogue_sent
  & (forall e : EntryId do tracker[e].state = FREE endforall)
  & (forall r : Requester do
       forall x : Line do
         !host[r][x].req_pending & !host[r][x].wb_pending & !host[r][x].conflict_pending
       endforall
     endforall);
