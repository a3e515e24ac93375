-- SIZES AND SWITCHES
const
  FLOW_COUNT: 2;           -- both flows map to the one modelled set
  ENTRY_COUNT: 3;
  DESC_COUNT: 5;
  WAY_COUNT: 2;
  SLOT_COUNT: 2;           -- open installs: waiting for the write slot or still in the window
  PACKET_COUNT: 4;         -- per flow
  REINSTALL_COUNT: 1;      -- installs per flow without a miss
  DRAIN_MARK: 2;
  RELEASE_WAIT: 1;         -- most cycles in a row without a release read while packets are queued
  WINDOW_HOLD: 1;          -- cycles the install window stays after the write slot
  ONE_INSTALL: true;       -- no install read while an earlier install's write is outstanding
  REINSTALL_UPDATES: true; -- an install to a draining entry replaces its verdict
  LATE_FREE: false;        -- a free may be put off, to cover any later free that still meets the conditions

type
  flow_t: 1..FLOW_COUNT;
  entry_t: 1..ENTRY_COUNT;
  desc_t: 1..DESC_COUNT;
  way_t: 1..WAY_COUNT;
  slot_t: 1..SLOT_COUNT;
  seq_t: 0..PACKET_COUNT-1;
  count_t: 0..PACKET_COUNT;
  gen_t: 0..PACKET_COUNT+REINSTALL_COUNT;   -- install number of a flow, stands for its verdict
  choice_t: 0..FLOW_COUNT+1+SLOT_COUNT;      -- idle, lookup of a flow, install read, install write

  op_t: enum { NONE, LOOKUP, INSTALL };
  action_t: enum { HIT, APPEND, MISS };
  entry_state_t: enum { FREE, WAITING, DRAINING };
  slot_state_t: enum { EMPTY, UNWRITTEN, SETTLING };

  packet_t: record
    flow: flow_t;
    seq: seq_t;
    floor: gen_t;            -- newest install of the flow whose read issued ahead of this lookup
  end;

  row_t: array [way_t] of gen_t;

  stage_t: record
    op: op_t;
    packet: packet_t;        -- lookup; packet.flow is also the install's flow
    gen: gen_t;              -- install verdict
    cache_gen: gen_t;        -- lookup read: verdict word of the hit way, 0 on a miss
    way: way_t;              -- install read: hit way or victim
    row: row_t;              -- install read: whole verdict row
    cam: 0..ENTRY_COUNT;     -- S2 match
    same_as_ahead: boolean;  -- S2 compare against the lookup one ahead
    action: action_t;        -- S3 decision
    entry: 0..ENTRY_COUNT;
    verdict: gen_t;
    allocated: boolean;
  end;

  entry_rec: record
    state: entry_state_t;
    flow: flow_t;
    head: desc_t;
    tail: desc_t;
    verdict: gen_t;
    written: boolean;        -- an install write for this flow has issued since allocation
  end;

  desc_rec: record
    free: boolean;
    owner: entry_t;
    written: boolean;
    packet: packet_t;
    next: desc_t;
  end;

  slot_rec: record
    state: slot_state_t;
    flow: flow_t;
    gen: gen_t;
    way: way_t;
    row: row_t;
    hold: 0..WINDOW_HOLD;
    behind: boolean;         -- filled while an older install was unwritten
  end;

-- STATE
var
  stage2: stage_t;
  stage3: stage_t;
  stage4: stage_t;
  entries: array [entry_t] of entry_rec;
  descs: array [desc_t] of desc_rec;
  tags: array [way_t] of record valid: boolean; flow: flow_t; end;
  row: row_t;
  slots: array [slot_t] of slot_rec;
  freed_last: array [entry_t] of boolean;
  release_last: entry_t;
  drain_stop: boolean;
  release_wait: 0..RELEASE_WAIT;

  install_valid: boolean;  -- install queue, one place
  install_flow: flow_t;
  install_gen: gen_t;

  -- checker
  owed: array [flow_t] of count_t;
  issued_gen: array [flow_t] of gen_t;
  reinstalls: array [flow_t] of 0..REINSTALL_COUNT;
  read_gen: array [flow_t] of gen_t;
  cache_gen: array [flow_t] of gen_t;
  issued: array [flow_t] of count_t;
  left: array [flow_t] of count_t;
  last_gen: array [flow_t] of gen_t;

-- HELPERS
procedure clear_stage(var s: stage_t);
begin
  s.op := NONE;
  undefine s.packet;
  undefine s.gen;
  undefine s.cache_gen;
  undefine s.way;
  undefine s.row;
  undefine s.cam;
  undefine s.same_as_ahead;
  undefine s.action;
  undefine s.entry;
  undefine s.verdict;
  undefine s.allocated;
end;

function free_descs(): 0..DESC_COUNT;
var n: 0..DESC_COUNT;
begin
  n := 0;
  for d: desc_t do
    if descs[d].free then n := n + 1; endif;
  endfor;
  return n;
end;

function free_entries(): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function lookups_after_s1(last: 2..4): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage2.op = LOOKUP then n := n + 1; endif;
  if last >= 3 & stage3.op = LOOKUP then n := n + 1; endif;
  if last >= 4 & stage4.op = LOOKUP then n := n + 1; endif;
  return n;
end;

function drained(e: entry_t): boolean;
begin
  return entries[e].state = DRAINING & entries[e].head = entries[e].tail;
end;

function queued(e: entry_t): boolean;
begin
  return entries[e].state = DRAINING & entries[e].head != entries[e].tail;
end;

function open_slots(): 0..SLOT_COUNT+2;
var n: 0..SLOT_COUNT+2;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state != EMPTY then n := n + 1; endif;
  endfor;
  if stage2.op = INSTALL then n := n + 1; endif;
  if stage3.op = INSTALL then n := n + 1; endif;
  return n;
end;

function unwritten(): boolean;
begin
  return stage2.op = INSTALL | stage3.op = INSTALL
       | exists s: slot_t do slots[s].state = UNWRITTEN endexists;
end;

function can_issue(c: choice_t): boolean;
begin
  if c = 0 then return true; endif;
  if c <= FLOW_COUNT then
    return !drain_stop
         & issued[c] < PACKET_COUNT
         & free_descs() > lookups_after_s1(4)
         & free_entries() > lookups_after_s1(3);
  endif;
  if c = FLOW_COUNT + 1 then
    return install_valid
         & open_slots() < SLOT_COUNT
         & (!ONE_INSTALL | !unwritten());
  endif;
  return slots[c - FLOW_COUNT - 1].state = UNWRITTEN & !slots[c - FLOW_COUNT - 1].behind;
end;

function on_list(e: entry_t; d: desc_t): boolean;
var p: desc_t;
begin
  if isundefined(entries[e].tail) then return false; endif;
  p := entries[e].head;
  for step: 1..DESC_COUNT do
    if p = entries[e].tail then return false; endif;
    if p = d then return true; endif;
    p := descs[p].next;
  endfor;
  return false;
end;

function list_ok(e: entry_t): boolean;
var p: desc_t;
begin
  if isundefined(entries[e].tail) then return entries[e].state = WAITING; endif;
  if descs[entries[e].tail].free | descs[entries[e].tail].owner != e | descs[entries[e].tail].written then
    return false;
  endif;
  p := entries[e].head;
  for step: 1..DESC_COUNT do
    if p = entries[e].tail then return true; endif;
    if descs[p].free | descs[p].owner != e | !descs[p].written then return false; endif;
    p := descs[p].next;
  endfor;
  return false;
end;

function take_desc(e: entry_t): desc_t;
begin
  for d: desc_t do
    if descs[d].free then
      descs[d].free := false;
      descs[d].owner := e;
      descs[d].written := false;
      return d;
    endif;
  endfor;
  error "no free descriptor at S4";
end;

procedure give_desc(d: desc_t);
begin
  assert !descs[d].free "descriptor freed twice";
  descs[d].free := true;
  descs[d].written := false;
  undefine descs[d].owner;
  undefine descs[d].packet;
  undefine descs[d].next;
end;

procedure leave(p: packet_t);
begin
  assert p.seq = left[p.flow] "packet out of order";
  left[p.flow] := left[p.flow] + 1;
end;

procedure forward(p: packet_t; verdict: gen_t);
begin
  assert verdict != 0 "packet forwarded without a verdict";
  assert p.seq != 0 | p.floor != 0 "first packet of a flow forwarded ahead of any install";
  assert verdict >= p.floor "packet behind an install missed its verdict";
  assert verdict >= last_gen[p.flow] "verdict went back to an older install";
  last_gen[p.flow] := verdict;
  leave(p);
end;

function live_entry(f: flow_t): 0..ENTRY_COUNT;
begin
  for e: entry_t do
    if entries[e].state != FREE & entries[e].flow = f then return e; endif;
  endfor;
  return 0;
end;

-- INSPECTION ENGINE
ruleset f: flow_t do
  rule "install arrives"
    !install_valid & owed[f] > 0
  ==>
  begin
    owed[f] := owed[f] - 1;
    issued_gen[f] := issued_gen[f] + 1;
    install_valid := true;
    install_flow := f;
    install_gen := issued_gen[f];
  end;

  rule "reinstall arrives"
    !install_valid & reinstalls[f] < REINSTALL_COUNT
  ==>
  begin
    reinstalls[f] := reinstalls[f] + 1;
    issued_gen[f] := issued_gen[f] + 1;
    install_valid := true;
    install_flow := f;
    install_gen := issued_gen[f];
  end;
endruleset;

-- SLICE CYCLE
ruleset c: choice_t; late: boolean do
  rule "cycle"
    can_issue(c) & (!late | LATE_FREE & exists i: entry_t do drained(i) endexists)
  ==>
  var
    s2: stage_t;
    s3: stage_t;
    s4: stage_t;
    next: stage_t;
    match: 0..ENTRY_COUNT;
    cam: 0..ENTRY_COUNT;
    window: gen_t;
    appending: boolean;
    freed_now: array [entry_t] of boolean;
    pick: 0..ENTRY_COUNT;
    slot: 0..SLOT_COUNT;
    d: desc_t;
    e: entry_t;
    way: 0..WAY_COUNT;
    any_queued: boolean;
    released: 0..FLOW_COUNT;
  begin
    s2 := stage2;
    s3 := stage3;
    s4 := stage4;
    clear_stage(next);
    for i: entry_t do freed_now[i] := false; endfor;

    -- S2 match against the table as it stands
    cam := 0;
    if s2.op != NONE then
      cam := live_entry(s2.packet.flow);
    endif;

    -- S3 match with the allocate bypass and the free mask
    match := 0;
    if s3.op != NONE then
      if s3.cam != 0 & !freed_last[s3.cam] then match := s3.cam; endif;
      if s4.op = LOOKUP & s4.allocated & s3.same_as_ahead then
        match := s4.entry;
        cover "allocate bypass" s3.op = LOOKUP;
        cover "install drains an entry allocated one cycle earlier" s3.op = INSTALL;
      endif;
      cover "match masked by a free" s3.cam != 0 & freed_last[s3.cam];
    endif;

    window := 0;
    if s3.op = LOOKUP then
      for s: slot_t do
        if slots[s].state != EMPTY & slots[s].flow = s3.packet.flow & slots[s].gen > window then
          window := slots[s].gen;
        endif;
      endfor;
    endif;

    appending := s4.op = LOOKUP & s4.action = APPEND;
    any_queued := exists i: entry_t do queued(i) endexists;
    cover "lookups in S2, S3 and S4" s2.op = LOOKUP & s3.op = LOOKUP & s4.op = LOOKUP;

    -- RELEASE ENGINE
    -- Reads only in cycles without an append write, and finished packets leave ahead of the S4 result.
    pick := 0;
    released := 0;
    if !appending then
      for k: entry_t do
        e := ((release_last + k - 1) % ENTRY_COUNT) + 1;
        if pick = 0 & queued(e) then pick := e; endif;
      endfor;
      if pick != 0 then
        d := entries[pick].head;
        released := entries[pick].flow;
        if !descs[d].written | descs[d].owner != pick then error "release read a descriptor off its list"; endif;
        forward(descs[d].packet, entries[pick].verdict);
        entries[pick].head := descs[d].next;
        give_desc(d);
        release_last := pick;
      endif;
    endif;

    if any_queued & (appending | pick = 0) then
      assert release_wait < RELEASE_WAIT "held packets starved of release reads";
      release_wait := release_wait + 1;
    else
      release_wait := 0;
    endif;

    -- FREE
    for i: entry_t do
      if !late
         & entries[i].state = DRAINING
         & entries[i].head = entries[i].tail
         & entries[i].written
         & !(appending & s4.entry = i)
         & !(s3.op != NONE & match = i)
      then
        assert !(s3.op = LOOKUP & s3.packet.flow = entries[i].flow) "entry freed with a lookup of its flow in S3";
        assert !(s4.op = LOOKUP & s4.action != HIT & s4.entry = i) "entry freed with a lookup holding it in S4";
        freed_now[i] := true;
        cover "free with a lookup of the flow in S2" s2.op = LOOKUP & s2.packet.flow = entries[i].flow;
      endif;
      cover "free held off by an append in S4" drained(i) & appending & s4.entry = i;
      cover "free held off by a match in S3" drained(i) & s3.op = LOOKUP & match = i;
    endfor;

    -- S4
    if s4.op = LOOKUP then
      switch s4.action
      case HIT:
        assert released != s4.packet.flow "hit and release of one flow in one cycle";
        forward(s4.packet, s4.verdict);
      case APPEND:
        e := s4.entry;
        assert entries[e].state != FREE "append to a free entry";
        d := take_desc(e);
        descs[entries[e].tail].written := true;
        descs[entries[e].tail].packet := s4.packet;
        descs[entries[e].tail].next := d;
        entries[e].tail := d;
      case MISS:
        e := s4.entry;
        d := take_desc(e);
        entries[e].head := d;
        entries[e].tail := d;
        owed[s4.packet.flow] := owed[s4.packet.flow] + 1;
        leave(s4.packet);
      endswitch;
    endif;

    for i: entry_t do
      if freed_now[i] then
        give_desc(entries[i].tail);
        entries[i].state := FREE;
        undefine entries[i].flow;
        undefine entries[i].head;
        undefine entries[i].tail;
        undefine entries[i].verdict;
        undefine entries[i].written;
      endif;
    endfor;

    -- S3 decision
    if s3.op = LOOKUP then
      s3.allocated := false;
      if match != 0 then
        assert entries[match].state != FREE "lookup matched a free entry";
        s3.action := APPEND;
        s3.entry := match;
      elsif window != 0 then
        cover "install window gives the verdict" window > s3.cache_gen;
        s3.action := HIT;
        s3.verdict := window;
      elsif s3.cache_gen != 0 then
        s3.action := HIT;
        s3.verdict := s3.cache_gen;
      else
        assert s3.packet.floor = 0 "lookup behind an install sent to inspection";
        pick := 0;
        for i: entry_t do
          if pick = 0 & entries[i].state = FREE & !freed_now[i] then pick := i; endif;
        endfor;
        if pick = 0 then error "miss with no free pending entry"; endif;
        if live_entry(s3.packet.flow) != 0 then error "second inspection while the flow's entry lives"; endif;
        cover "entry reused the cycle after its free" freed_last[pick];
        entries[pick].state := WAITING;
        entries[pick].flow := s3.packet.flow;
        entries[pick].verdict := 0;
        entries[pick].written := false;
        s3.action := MISS;
        s3.entry := pick;
        s3.allocated := true;
      endif;
    elsif s3.op = INSTALL then
      slot := 0;
      for s: slot_t do
        if slot = 0 & slots[s].state = EMPTY then slot := s; endif;
      endfor;
      if slot = 0 then error "no install slot"; endif;
      slots[slot].behind := exists s: slot_t do slots[s].state = UNWRITTEN endexists;
      slots[slot].state := UNWRITTEN;
      slots[slot].flow := s3.packet.flow;
      slots[slot].gen := s3.gen;
      slots[slot].way := s3.way;
      slots[slot].row := s3.row;
      slots[slot].row[s3.way] := s3.gen;
      slots[slot].hold := WINDOW_HOLD;
      if match != 0 then
        assert entries[match].state != FREE "install matched a free entry";
        if entries[match].state = WAITING then
          entries[match].state := DRAINING;
          entries[match].verdict := s3.gen;
        elsif REINSTALL_UPDATES then
          cover "install to a draining entry" entries[match].head != entries[match].tail;
          entries[match].verdict := s3.gen;
        endif;
      endif;
    endif;

    -- S2 compare
    if s2.op != NONE then
      s2.cam := cam;
      s2.same_as_ahead := s3.op = LOOKUP & s3.packet.flow = s2.packet.flow;
    endif;

    -- SETTLING WINDOWS
    for s: slot_t do
      if slots[s].state = SETTLING then
        if slots[s].hold <= 1 then
          slots[s].state := EMPTY;
          undefine slots[s];
          slots[s].state := EMPTY;
        else
          slots[s].hold := slots[s].hold - 1;
        endif;
      endif;
    endfor;

    -- S1 issue
    if c >= 1 & c <= FLOW_COUNT then
      next.op := LOOKUP;
      next.packet.flow := c;
      next.packet.seq := issued[c];
      next.packet.floor := read_gen[c];
      issued[c] := issued[c] + 1;
      next.cache_gen := 0;
      for w: way_t do
        if next.cache_gen = 0 & tags[w].valid & tags[w].flow = c then next.cache_gen := row[w]; endif;
      endfor;
    elsif c = FLOW_COUNT + 1 then
      next.op := INSTALL;
      next.packet.flow := install_flow;
      undefine next.packet.seq;
      undefine next.packet.floor;
      next.gen := install_gen;
      read_gen[install_flow] := install_gen;
      install_valid := false;
      undefine install_flow;
      undefine install_gen;
      way := 0;
      for w: way_t do
        if way = 0 & tags[w].valid & tags[w].flow = next.packet.flow then way := w; endif;
      endfor;
      for w: way_t do
        if way = 0 & !tags[w].valid then way := w; endif;
      endfor;
      if way = 0 then error "no victim way with two flows in two ways"; endif;
      next.way := way;
      next.row := row;
    elsif c > FLOW_COUNT + 1 then
      slot := c - FLOW_COUNT - 1;
      tags[slots[slot].way].valid := true;
      tags[slots[slot].way].flow := slots[slot].flow;
      row := slots[slot].row;
      for f: flow_t do
        for w: way_t do
          if tags[w].valid & tags[w].flow = f then
            assert row[w] >= cache_gen[f] "install write restored an older verdict";
            cache_gen[f] := row[w];
          endif;
        endfor;
      endfor;
      for i: entry_t do
        if entries[i].state != FREE & entries[i].flow = slots[slot].flow then entries[i].written := true; endif;
      endfor;
      slots[slot].state := SETTLING;
      if WINDOW_HOLD = 0 then
        undefine slots[slot];
        slots[slot].state := EMPTY;
      endif;
      for s: slot_t do
        if slots[s].state = UNWRITTEN then slots[s].behind := false; endif;
      endfor;
    endif;

    -- ADVANCE
    for i: entry_t do freed_last[i] := freed_now[i]; endfor;
    stage2 := next;
    stage3 := s2;
    if s3.op = LOOKUP then
      stage4 := s3;
    else
      clear_stage(stage4);
    endif;

    drain_stop := (exists i: entry_t do queued(i) endexists) & (drain_stop | free_descs() < DRAIN_MARK);
    cover "lookups stopped for a drain" drain_stop;
  end;
endruleset;

-- RESET
startstate
begin
  clear_stage(stage2);
  clear_stage(stage3);
  clear_stage(stage4);
  for e: entry_t do
    entries[e].state := FREE;
    undefine entries[e].flow;
    undefine entries[e].head;
    undefine entries[e].tail;
    undefine entries[e].verdict;
    undefine entries[e].written;
    freed_last[e] := false;
  endfor;
  for d: desc_t do
    descs[d].free := true;
    descs[d].written := false;
    undefine descs[d].owner;
    undefine descs[d].packet;
    undefine descs[d].next;
  endfor;
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].flow;
    row[w] := 0;
  endfor;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := EMPTY;
  endfor;
  release_last := ENTRY_COUNT;
  drain_stop := false;
  release_wait := 0;
  install_valid := false;
  undefine install_flow;
  undefine install_gen;
  for f: flow_t do
    owed[f] := 0;
    issued_gen[f] := 0;
    reinstalls[f] := 0;
    read_gen[f] := 0;
    cache_gen[f] := 0;
    issued[f] := 0;
    left[f] := 0;
    last_gen[f] := 0;
  endfor;
end;

-- OWNERSHIP
invariant "one live entry per flow"
  forall a: entry_t do forall b: entry_t do
    (a != b & entries[a].state != FREE & entries[b].state != FREE) -> entries[a].flow != entries[b].flow
  endforall endforall;

invariant "live lists well formed"
  forall e: entry_t do
    entries[e].state != FREE -> list_ok(e)
  endforall;

invariant "every owned descriptor on its list"
  forall d: desc_t do
    !descs[d].free ->
      (entries[descs[d].owner].state != FREE
       & (on_list(descs[d].owner, d) | entries[descs[d].owner].tail = d))
  endforall;

invariant "every written descriptor on a live list"
  forall d: desc_t do
    descs[d].written -> (!descs[d].free & entries[descs[d].owner].state != FREE & on_list(descs[d].owner, d))
  endforall;

invariant "one way per flow"
  forall a: way_t do forall b: way_t do
    (a != b & tags[a].valid & tags[b].valid) -> tags[a].flow != tags[b].flow
  endforall endforall;

-- PROGRESS
liveness "every issued packet leaves"
  forall f: flow_t do left[f] = issued[f] endforall;

liveness "no entry stays draining"
  forall e: entry_t do entries[e].state != DRAINING endforall;
