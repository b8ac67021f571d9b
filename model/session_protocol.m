-- PFCP requests and responses of one session as the N4 tap sees them

const
  ENTRIES: 4;
  REQUESTS: 4;
  WINDOW: 2;
  RETRIES: 2;
  LOSSES: 2;
  DEPTH: 3;

  -- Design choices, each set to the specified behaviour
  KEEP_COMMITTED: true;
  EARLY_RELEASE: false;
  REPORT_ORDER: true;

  -- The engine's own rule, kept off here: a Modification or Deletion not newer than the
  -- session's last commit is dropped on arrival
  NEWEST_COMMITTED: false;

type
  Seq: 1..REQUESTS;
  Entry: 0..ENTRIES-1;
  Count: 0..REQUESTS;
  Hop: enum { SMF_TAP, TAP_UPF, UPF_TAP, TAP_SMF };

  Message: record
    seq: Seq;
    accepted: boolean;
  end;

  Queue: record
    count: 0..DEPTH;
    item: array [0..DEPTH-1] of Message;
  end;

  History: record
    count: Count;
    seq: array [Count] of Seq;
  end;

  SmfState: enum { UNSENT, OUTSTANDING, ACCEPTED, REJECTED };
  EntryState: enum { PENDING, COMMITTED };
  Cached: enum { NONE, SENT_ACCEPT, SENT_REJECT };

var
  link: array [Hop] of Queue;
  lost: 0..LOSSES;

  -- SMF
  smf: array [Seq] of SmfState;
  tries: array [Seq] of 0..RETRIES;

  -- UPF
  upf_exists: boolean;
  upf_cache: array [Seq] of Cached;
  upf_history: History;

  -- Mirror in the tap
  table_count: 0..ENTRIES;
  entry_state: array [Entry] of EntryState;
  entry_seq: array [Entry] of Seq;
  mirror_exists: boolean;
  mirror_history: History;
  reported: boolean;

-- Sequence number 1 is the Establishment, 2 and 3 Modifications, 4 the Deletion
function is_establishment(s: Seq): boolean;
begin
  return s = 1;
end;

function is_deletion(s: Seq): boolean;
begin
  return s = REQUESTS;
end;

-- Queues
procedure push(h: Hop; s: Seq; accepted: boolean);
begin
  if link[h].count = DEPTH then
    error "link overflow, raise DEPTH";
  end;
  link[h].item[link[h].count].seq := s;
  if h = SMF_TAP | h = TAP_UPF then
    undefine link[h].item[link[h].count].accepted;
  else
    link[h].item[link[h].count].accepted := accepted;
  end;
  link[h].count := link[h].count + 1;
end;

procedure pop(h: Hop);
begin
  for i := 0 to DEPTH-2 do
    if i + 1 < link[h].count then
      link[h].item[i] := link[h].item[i + 1];
    end;
  end;
  link[h].count := link[h].count - 1;
  undefine link[h].item[link[h].count];
end;

function in_flight(s: Seq): boolean;
begin
  for h: Hop do
    for i := 0 to DEPTH-1 do
      if i < link[h].count then
        if link[h].item[i].seq = s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function quiet(): boolean;
begin
  for h: Hop do
    if link[h].count != 0 then
      return false;
    end;
  end;
  for s: Seq do
    if smf[s] = OUTSTANDING then
      return false;
    end;
  end;
  for e: Entry do
    if e < table_count then
      if entry_state[e] = PENDING then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Histories
function applied(h: History; s: Seq): boolean;
begin
  for i := 0 to REQUESTS-1 do
    if i < h.count then
      if h.seq[i] = s then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure append(var h: History; s: Seq);
begin
  if h.count = REQUESTS then
    error "history overflow";
  end;
  h.seq[h.count] := s;
  h.count := h.count + 1;
end;

-- Mirror order must be a subsequence of the UPF order
function in_upf_order(): boolean;
var
  j: Count;
  found: boolean;
begin
  j := 0;
  for i := 0 to REQUESTS-1 do
    if i < mirror_history.count then
      found := false;
      while j < upf_history.count & !found do
        if upf_history.seq[j] = mirror_history.seq[i] then
          found := true;
        end;
        j := j + 1;
      end;
      if !found then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Mirror behaviour at the tap. The table is kept in allocation order.
procedure release(e: Entry);
begin
  for i := 0 to ENTRIES-2 do
    if i >= e & i + 1 < table_count then
      entry_state[i] := entry_state[i + 1];
      entry_seq[i] := entry_seq[i + 1];
    end;
  end;
  table_count := table_count - 1;
  undefine entry_state[table_count];
  undefine entry_seq[table_count];
end;

function younger(e: Entry): boolean;
begin
  for o: Entry do
    if o > e & o < table_count then
      if entry_state[o] = PENDING then
        return true;
      end;
    end;
  end;
  return false;
end;

function committed_since(s: Seq): boolean;
begin
  for i: Count do
    if i < mirror_history.count then
      if mirror_history.seq[i] >= s then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure mirror_request(s: Seq);
var
  others: boolean;
begin
  if NEWEST_COMMITTED & !is_establishment(s) & mirror_exists & committed_since(s) then
    return;
  end;

  others := false;
  for e: Entry do
    if e < table_count then
      if entry_seq[e] != s & entry_state[e] = PENDING then
        others := true;
      end;
    end;
  end;

  for e: Entry do
    if e < table_count then
      if entry_seq[e] = s then
        -- Retransmission, first copy kept. With another request pending, a loss may
        -- have swapped the two at the UPF without any other trace at the tap.
        if entry_state[e] = PENDING & others & REPORT_ORDER then
          reported := true;
        end;
        cover "retransmission after commit absorbed" entry_state[e] = COMMITTED;
        return;
      end;
    end;
  end;

  if table_count = ENTRIES then
    reported := true;
    return;
  end;
  entry_state[table_count] := PENDING;
  entry_seq[table_count] := s;
  table_count := table_count + 1;
end;

procedure mirror_commit(s: Seq);
begin
  if is_establishment(s) & mirror_exists then
    -- UP F-SEID already present, discarded as a retransmission
    return;
  end;
  if applied(mirror_history, s) then
    error "mirror applied one request twice";
  end;
  if !mirror_exists & !is_establishment(s) then
    -- session no longer held, dropped and reported
    reported := true;
    return;
  end;
  append(mirror_history, s);
  if is_establishment(s) then
    mirror_exists := true;
  end;
  if is_deletion(s) then
    mirror_exists := false;
  end;
end;

procedure mirror_response(s: Seq; accepted: boolean);
var
  older: boolean;
begin
  older := false;
  for e: Entry do
    if e < table_count then
      if entry_seq[e] = s then
        if entry_state[e] = COMMITTED then
          -- duplicate response
          cover "duplicate response absorbed" true;
          return;
        end;

        if accepted then
          -- An older entry still pending means the UPF may have applied the two in the other order
          if older & REPORT_ORDER then
            reported := true;
          end;
          cover "commit with a later request pending" !older & younger(e);
          mirror_commit(s);
          if KEEP_COMMITTED then
            entry_state[e] := COMMITTED;
          else
            release(e);
          end;
        else
          release(e);
        end;
        return;
      end;
      if entry_state[e] = PENDING then
        older := true;
      end;
    end;
  end;

  -- A response matching no entry is dropped. It repeats one already handled, or its
  -- request was dropped and reported, and the invariants catch any other case.
end;

-- Each hop buffers at most DEPTH messages and a full hop holds back its sender
function room(h: Hop): boolean;
begin
  return link[h].count < DEPTH;
end;

function queued(h: Hop; s: Seq): boolean;
begin
  for i := 0 to DEPTH-1 do
    if i < link[h].count then
      if link[h].item[i].seq = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function outstanding(): Count;
var
  n: Count;
begin
  n := 0;
  for s: Seq do
    if smf[s] = OUTSTANDING then
      n := n + 1;
    end;
  end;
  return n;
end;

-- SMF
ruleset s: Seq do
  rule "SMF sends request"
    smf[s] = UNSENT
    & (s = 1 | (smf[1] = ACCEPTED & smf[s - 1] != UNSENT))
    & outstanding() < WINDOW
    & room(SMF_TAP)
  ==>
  begin
    smf[s] := OUTSTANDING;
    push(SMF_TAP, s, false);
  end;

  -- T1 is taken to be longer than the hop to the tap
  rule "SMF retransmits request"
    smf[s] = OUTSTANDING & tries[s] < RETRIES & !queued(SMF_TAP, s)
    & room(SMF_TAP)
  ==>
  begin
    tries[s] := tries[s] + 1;
    push(SMF_TAP, s, false);
  end;
end;

rule "SMF receives response"
  link[TAP_SMF].count > 0
==>
var
  m: Message;
begin
  m := link[TAP_SMF].item[0];
  pop(TAP_SMF);
  switch smf[m.seq]
  case OUTSTANDING:
    if m.accepted then
      smf[m.seq] := ACCEPTED;
    else
      smf[m.seq] := REJECTED;
    end;
  case ACCEPTED, REJECTED:
    -- answer to a spurious retransmission
    if m.accepted != (smf[m.seq] = ACCEPTED) then
      error "UPF answered one request two ways";
    end;
  else
    error "SMF got a response to a request it never sent";
  end;
end;

-- UPF, applying each new request once and answering repeats from its cache
ruleset accept: boolean do
  rule "UPF handles request"
    link[TAP_UPF].count > 0 & room(UPF_TAP)
    & (upf_cache[link[TAP_UPF].item[0].seq] = NONE
       -> (accept -> (is_establishment(link[TAP_UPF].item[0].seq) = !upf_exists)))
    & (upf_cache[link[TAP_UPF].item[0].seq] != NONE -> !accept)
  ==>
  var
    s: Seq;
  begin
    s := link[TAP_UPF].item[0].seq;
    pop(TAP_UPF);
    switch upf_cache[s]
    case NONE:
      if accept then
        upf_cache[s] := SENT_ACCEPT;
        append(upf_history, s);
        if is_establishment(s) then
          upf_exists := true;
        end;
        if is_deletion(s) then
          upf_exists := false;
        end;
      else
        upf_cache[s] := SENT_REJECT;
      end;
    else
    end;
    push(UPF_TAP, s, upf_cache[s] = SENT_ACCEPT);
  end;
end;

-- Tap
rule "request passes the tap"
  link[SMF_TAP].count > 0 & room(TAP_UPF)
==>
var
  s: Seq;
begin
  s := link[SMF_TAP].item[0].seq;
  pop(SMF_TAP);
  mirror_request(s);
  push(TAP_UPF, s, false);
end;

rule "response passes the tap"
  link[UPF_TAP].count > 0 & room(TAP_SMF)
==>
var
  m: Message;
begin
  m := link[UPF_TAP].item[0];
  pop(UPF_TAP);
  mirror_response(m.seq, m.accepted);
  push(TAP_SMF, m.seq, m.accepted);
end;

-- Losses on any hop
ruleset h: Hop do
  rule "message lost"
    link[h].count > 0 & lost < LOSSES
  ==>
  begin
    lost := lost + 1;
    pop(h);
  end;
end;

-- Entries released when no copy of their request or response can still arrive,
-- which the transaction timeout must guarantee
ruleset e: Entry do
  rule "entry released"
    e < table_count
    & (EARLY_RELEASE | (!in_flight(entry_seq[e]) & smf[entry_seq[e]] != OUTSTANDING))
  ==>
  begin
    if entry_state[e] = PENDING then
      reported := true;
    end;
    release(e);
  end;
end;

rule "run complete"
  quiet()
  & (forall s: Seq do smf[s] != UNSENT | smf[1] != ACCEPTED end)
  & table_count = 0
==>
begin
end;

startstate
begin
  for h: Hop do
    link[h].count := 0;
    undefine link[h].item;
  end;
  lost := 0;
  for s: Seq do
    smf[s] := UNSENT;
    tries[s] := 0;
    upf_cache[s] := NONE;
  end;
  upf_exists := false;
  upf_history.count := 0;
  undefine upf_history.seq;
  table_count := 0;
  undefine entry_state;
  undefine entry_seq;
  mirror_exists := false;
  mirror_history.count := 0;
  undefine mirror_history.seq;
  reported := false;
end;

-- Checks
invariant "mirror commits in the UPF order"
  reported | in_upf_order();

invariant "mirror equals the UPF when nothing is pending"
  (quiet() & !reported)
  -> (mirror_history = upf_history & mirror_exists = upf_exists);

cover "pipelined run ends with the mirror exact and nothing reported"
  quiet() & !reported & mirror_history.count = REQUESTS;
