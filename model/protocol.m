-- SIZES AND SWITCHES
const
  FLOW_COUNT: 2;
  ENTRY_COUNT: 2;
  DESC_COUNT: 5;
  WAY_COUNT: 1;            -- one way, so the two flows evict each other
  PACKET_COUNT: 4;         -- per flow
  REINSTALL_COUNT: 1;      -- installs per flow without a miss
  LOOKUP_DEPTH: 2;
  INSTALL_DEPTH: 2;
  MESSAGE_DEPTH: 4;
  FREE_RECHECK: true;      -- the pending table refuses a free while the queue is not empty
  REINSTALL_UPDATES: true; -- an install to a draining entry replaces its verdict

type
  flow_t: 1..FLOW_COUNT;
  entry_t: 1..ENTRY_COUNT;
  desc_t: 1..DESC_COUNT;
  way_t: 1..WAY_COUNT;
  seq_t: 0..PACKET_COUNT-1;
  count_t: 0..PACKET_COUNT;
  gen_t: 0..PACKET_COUNT+REINSTALL_COUNT;   -- install number of a flow, stands for its verdict
  lookup_index_t: 0..LOOKUP_DEPTH;
  install_index_t: 0..INSTALL_DEPTH;
  message_index_t: 0..MESSAGE_DEPTH;

  entry_state_t: enum { FREE, WAITING, DRAINING };
  walk_state_t: enum { IDLE, WALKING, FREEING };
  message_kind_t: enum { RELEASE, RESUME, FREED };

  packet_t: record
    flow: flow_t;
    seq: seq_t;
    seen: gen_t;             -- latest install of the flow when the lookup was decided
  end;

  entry_rec: record
    state: entry_state_t;
    flow: flow_t;
    head: desc_t;
    tail: desc_t;
    verdict: gen_t;
  end;

  desc_rec: record
    free: boolean;
    owner: entry_t;
    written: boolean;
    packet: packet_t;
    next: desc_t;
  end;

  way_rec: record
    valid: boolean;
    flow: flow_t;
    verdict: gen_t;
  end;

  install_t: record
    flow: flow_t;
    verdict: gen_t;
  end;

  message_t: record
    kind: message_kind_t;
    entry: entry_t;
  end;

-- STATE
var
  entries: array [entry_t] of entry_rec;
  descs: array [desc_t] of desc_rec;
  cache: array [way_t] of way_rec;
  victim: way_t;

  lookups: array [0..LOOKUP_DEPTH-1] of packet_t;   -- lookup path to pending table
  lookup_count: lookup_index_t;
  owed: array [flow_t] of count_t;                  -- misses at the inspection engine
  installs: array [0..INSTALL_DEPTH-1] of install_t;
  install_count: install_index_t;
  to_release: array [0..MESSAGE_DEPTH-1] of message_t;
  to_release_count: message_index_t;
  free_requests: array [0..MESSAGE_DEPTH-1] of entry_t;
  free_request_count: message_index_t;
  walk: array [entry_t] of walk_state_t;

  -- checker
  issued_gen: array [flow_t] of gen_t;
  reinstalls: array [flow_t] of 0..REINSTALL_COUNT;
  latest_gen: array [flow_t] of gen_t;
  accepted: array [flow_t] of count_t;
  left: array [flow_t] of count_t;
  last_gen: array [flow_t] of gen_t;

-- HELPERS
function free_entries(): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = FREE then n := n + 1; endif;
  endfor;
  return n;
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

function first_free_desc(): desc_t;
begin
  for d: desc_t do
    if descs[d].free then return d; endif;
  endfor;
  error "no free descriptor";
end;

function live_entry(f: flow_t): 0..ENTRY_COUNT;
begin
  for e: entry_t do
    if entries[e].state != FREE & entries[e].flow = f then return e; endif;
  endfor;
  return 0;
end;

function on_list(e: entry_t; d: desc_t): boolean;
var p: desc_t;
begin
  p := entries[e].head;
  for step: 1..DESC_COUNT do
    if p = entries[e].tail then return false; endif;
    if p = d then return true; endif;
    p := descs[p].next;
  endfor;
  return false;
end;

function list_length(e: entry_t): 0..DESC_COUNT;
var p: desc_t; n: 0..DESC_COUNT;
begin
  p := entries[e].head;
  n := 0;
  for step: 1..DESC_COUNT do
    if p = entries[e].tail then return n; endif;
    if descs[p].free | descs[p].owner != e | !descs[p].written then return DESC_COUNT; endif;
    n := n + 1;
    p := descs[p].next;
  endfor;
  return DESC_COUNT;
end;

procedure take_desc(d: desc_t; e: entry_t);
begin
  assert descs[d].free "descriptor taken twice";
  descs[d].free := false;
  descs[d].owner := e;
  descs[d].written := false;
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
  assert p.seq != 0 | p.seen != 0 "first packet of a flow forwarded ahead of any install";
  assert verdict >= p.seen "packet judged by an install older than its lookup";
  assert verdict >= last_gen[p.flow] "verdict went back to an older install";
  last_gen[p.flow] := verdict;
  leave(p);
end;

procedure send_release(kind: message_kind_t; e: entry_t);
begin
  assert to_release_count < MESSAGE_DEPTH "release channel full";
  to_release[to_release_count].kind := kind;
  to_release[to_release_count].entry := e;
  to_release_count := to_release_count + 1;
end;

procedure pop_lookup();
begin
  for i: 1..LOOKUP_DEPTH-1 do
    if i < lookup_count then lookups[i-1] := lookups[i]; endif;
  endfor;
  lookup_count := lookup_count - 1;
  undefine lookups[lookup_count];
end;

procedure pop_install();
begin
  for i: 1..INSTALL_DEPTH-1 do
    if i < install_count then installs[i-1] := installs[i]; endif;
  endfor;
  install_count := install_count - 1;
  undefine installs[install_count];
end;

procedure pop_release();
begin
  for i: 1..MESSAGE_DEPTH-1 do
    if i < to_release_count then to_release[i-1] := to_release[i]; endif;
  endfor;
  to_release_count := to_release_count - 1;
  undefine to_release[to_release_count];
end;

procedure pop_free_request();
begin
  for i: 1..MESSAGE_DEPTH-1 do
    if i < free_request_count then free_requests[i-1] := free_requests[i]; endif;
  endfor;
  free_request_count := free_request_count - 1;
  undefine free_requests[free_request_count];
end;

-- LOOKUP PATH
-- A lookup is accepted only with a pending entry and a descriptor reserved for it and for every lookup ahead.
ruleset f: flow_t do
  rule "lookup"
    accepted[f] < PACKET_COUNT
    & lookup_count < LOOKUP_DEPTH
    & free_entries() > lookup_count
    & free_descs() > lookup_count
  ==>
  begin
    lookups[lookup_count].flow := f;
    lookups[lookup_count].seq := accepted[f];
    undefine lookups[lookup_count].seen;
    lookup_count := lookup_count + 1;
    accepted[f] := accepted[f] + 1;
  end;
endruleset;

-- PENDING TABLE
rule "decide"
  lookup_count > 0
==>
var p: packet_t; e: 0..ENTRY_COUNT; d: desc_t; hit: 0..WAY_COUNT;
begin
  p := lookups[0];
  pop_lookup();
  p.seen := latest_gen[p.flow];
  e := live_entry(p.flow);
  hit := 0;
  for w: way_t do
    if cache[w].valid & cache[w].flow = p.flow then hit := w; endif;
  endfor;

  if e != 0 then
    -- append into the empty tail
    d := first_free_desc();
    take_desc(d, e);
    descs[entries[e].tail].written := true;
    descs[entries[e].tail].packet := p;
    descs[entries[e].tail].next := d;
    entries[e].tail := d;
  elsif hit != 0 then
    forward(p, cache[hit].verdict);
  else
    e := 0;
    for i: entry_t do
      if e = 0 & entries[i].state = FREE then e := i; endif;
    endfor;
    if e = 0 then error "miss with no free pending entry"; endif;
    d := first_free_desc();
    take_desc(d, e);
    entries[e].state := WAITING;
    entries[e].flow := p.flow;
    entries[e].head := d;
    entries[e].tail := d;
    entries[e].verdict := 0;
    owed[p.flow] := owed[p.flow] + 1;
    cover "flow inspected again after an eviction" p.seq != 0;
    leave(p);
  endif;
end;

rule "install"
  install_count > 0
==>
var i: install_t; e: 0..ENTRY_COUNT; w: 0..WAY_COUNT;
begin
  i := installs[0];
  pop_install();
  assert i.verdict > latest_gen[i.flow] "installs arrived out of order";
  latest_gen[i.flow] := i.verdict;

  w := 0;
  for x: way_t do
    if cache[x].valid & cache[x].flow = i.flow then w := x; endif;
  endfor;
  if w = 0 then
    for x: way_t do
      if w = 0 & !cache[x].valid then w := x; endif;
    endfor;
  endif;
  if w = 0 then
    w := victim;
    victim := (victim % WAY_COUNT) + 1;
  endif;
  cover "install evicts the other flow" cache[w].valid & cache[w].flow != i.flow;
  cache[w].valid := true;
  cache[w].flow := i.flow;
  cache[w].verdict := i.verdict;

  e := live_entry(i.flow);
  if e != 0 then
    if entries[e].state = WAITING then
      entries[e].state := DRAINING;
      entries[e].verdict := i.verdict;
      send_release(RELEASE, e);
    elsif REINSTALL_UPDATES then
      cover "install to a draining entry" entries[e].head != entries[e].tail;
      entries[e].verdict := i.verdict;
    endif;
  endif;
end;

rule "free"
  free_request_count > 0
==>
var e: entry_t;
begin
  e := free_requests[0];
  pop_free_request();
  if entries[e].state != DRAINING then error "free request for an entry that is not draining"; endif;

  if FREE_RECHECK & entries[e].head != entries[e].tail then
    cover "free refused for a late append" true;
    send_release(RESUME, e);
  else
    give_desc(entries[e].tail);
    entries[e].state := FREE;
    undefine entries[e].flow;
    undefine entries[e].head;
    undefine entries[e].tail;
    undefine entries[e].verdict;
    send_release(FREED, e);
  endif;
end;

-- INSPECTION ENGINE
ruleset f: flow_t do
  rule "inspect"
    owed[f] > 0 & install_count < INSTALL_DEPTH
  ==>
  begin
    owed[f] := owed[f] - 1;
    issued_gen[f] := issued_gen[f] + 1;
    installs[install_count].flow := f;
    installs[install_count].verdict := issued_gen[f];
    install_count := install_count + 1;
  end;

  rule "reinstall"
    reinstalls[f] < REINSTALL_COUNT & install_count < INSTALL_DEPTH
  ==>
  begin
    reinstalls[f] := reinstalls[f] + 1;
    issued_gen[f] := issued_gen[f] + 1;
    installs[install_count].flow := f;
    installs[install_count].verdict := issued_gen[f];
    install_count := install_count + 1;
  end;
endruleset;

-- RELEASE ENGINE
rule "release message"
  to_release_count > 0
==>
var m: message_t;
begin
  m := to_release[0];
  pop_release();
  switch m.kind
  case RELEASE:
    if walk[m.entry] != IDLE then error "release for an entry already walked"; endif;
    walk[m.entry] := WALKING;
  case RESUME:
    if walk[m.entry] != FREEING then error "resume without a free request"; endif;
    walk[m.entry] := WALKING;
  case FREED:
    if walk[m.entry] != FREEING then error "freed without a free request"; endif;
    walk[m.entry] := IDLE;
  endswitch;
end;

ruleset e: entry_t do
  rule "release"
    walk[e] = WALKING & entries[e].state = DRAINING & entries[e].head != entries[e].tail
  ==>
  var d: desc_t;
  begin
    d := entries[e].head;
    if !descs[d].written | descs[d].owner != e then error "release read a descriptor off its list"; endif;
    forward(descs[d].packet, entries[e].verdict);
    entries[e].head := descs[d].next;
    give_desc(d);
  end;

  rule "request free"
    walk[e] = WALKING & entries[e].state = DRAINING & entries[e].head = entries[e].tail
    & free_request_count < MESSAGE_DEPTH
  ==>
  begin
    free_requests[free_request_count] := e;
    free_request_count := free_request_count + 1;
    walk[e] := FREEING;
  end;
endruleset;

-- END OF TRAFFIC
rule "quiet"
  forall f: flow_t do accepted[f] = PACKET_COUNT & left[f] = PACKET_COUNT endforall
  & lookup_count = 0 & install_count = 0 & to_release_count = 0 & free_request_count = 0
  & forall e: entry_t do entries[e].state = FREE endforall
==>
begin
end;

-- RESET
startstate
begin
  for e: entry_t do
    entries[e].state := FREE;
    undefine entries[e].flow;
    undefine entries[e].head;
    undefine entries[e].tail;
    undefine entries[e].verdict;
    walk[e] := IDLE;
  endfor;
  for d: desc_t do
    descs[d].free := true;
    descs[d].written := false;
    undefine descs[d].owner;
    undefine descs[d].packet;
    undefine descs[d].next;
  endfor;
  for w: way_t do
    cache[w].valid := false;
    undefine cache[w].flow;
    undefine cache[w].verdict;
  endfor;
  victim := 1;
  undefine lookups;
  lookup_count := 0;
  undefine installs;
  install_count := 0;
  undefine to_release;
  to_release_count := 0;
  undefine free_requests;
  free_request_count := 0;
  for f: flow_t do
    owed[f] := 0;
    issued_gen[f] := 0;
    reinstalls[f] := 0;
    latest_gen[f] := 0;
    accepted[f] := 0;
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
    entries[e].state != FREE ->
      (!descs[entries[e].tail].free & descs[entries[e].tail].owner = e & !descs[entries[e].tail].written
       & list_length(e) < DESC_COUNT)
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

invariant "entry walked only while draining"
  forall e: entry_t do
    walk[e] = WALKING -> entries[e].state = DRAINING
  endforall;

-- PROGRESS
liveness "every accepted packet leaves"
  forall f: flow_t do left[f] = accepted[f] endforall;

liveness "no entry stays draining"
  forall e: entry_t do entries[e].state != DRAINING endforall;
