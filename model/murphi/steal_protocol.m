-- STEAL PROTOCOL BETWEEN TOP AND QUEUE TILES

const
  CLUSTERS    : 3;   -- clusters 0 and 1 on tile 0, cluster 2 on tile 1
  TILES       : 2;
  DESCS       : 4;
  QUEUE_DEPTH : 2;   -- SRAM entries per queue
  DISP_DEPTH  : 2;   -- dispatch buffer entries per queue
  LINK_DEPTH  : 2;   -- messages in flight on one link
  MIN_COUNT   : 2;   -- victim floor, max(THRESHOLD, 2), at THRESHOLD 1 or 2

  -- Fault switches, 0 in the checked model. make model-faults sets one at a time.
  CHECK_IDLE_THIEF  : 1;   -- 0 leaves only the full-buffer check at a stolen arrival
  FAULT_THIEF_ISSUE : 0;   -- thief keeps taking issues while its steal is in flight
  FAULT_THIEF_PICK  : 0;   -- thief test ignores the pick that S1 makes in the same cycle
  FAULT_REFUSAL     : 0;   -- victim does not refuse, steals even its last entry

type
  cluster_t : 0..CLUSTERS-1;
  pick_t    : 0..CLUSTERS;          -- CLUSTERS means no pick
  tile_t    : 0..TILES-1;
  desc_t    : 0..DESCS-1;
  slot_t    : 0..QUEUE_DEPTH-1;
  count_t   : 0..QUEUE_DEPTH;
  buffer_t  : 0..DISP_DEPTH;
  link_t    : 0..LINK_DEPTH;
  pending_t : 0..QUEUE_DEPTH+DISP_DEPTH+LINK_DEPTH;

  kind_t : enum { ENQ, STEAL_REQ, STEAL_IN, TAKE, HEAD_READ, ANSWER };

  message_t : record
    kind    : kind_t;
    cluster : cluster_t;   -- queue the message is about
    ok      : boolean;     -- ANSWER only
    desc    : desc_t;      -- ENQ, STEAL_IN and ANSWER with ok
  end;

  link : record
    count : link_t;
    items : array [0..LINK_DEPTH-1] of message_t;
  end;

  queue : record
    head    : slot_t;
    count   : count_t;
    ring    : array [slot_t] of desc_t;
    buffer  : array [0..DISP_DEPTH-1] of desc_t;
    buffered : buffer_t;
  end;

var
  -- TOP
  next_desc  : 0..DESCS;              -- window issues descriptors in id order
  s2_pick    : pick_t;
  entries    : array [cluster_t] of count_t;
  pending    : array [cluster_t] of pending_t;
  thief_busy : array [cluster_t] of boolean;   -- steal in flight as thief
  victim_busy : array [cluster_t] of boolean;  -- steal in flight as victim
  thief_of   : array [cluster_t] of cluster_t; -- indexed by victim

  -- LINKS
  down : array [tile_t] of link;      -- top to tile
  up   : array [tile_t] of link;      -- tile to top

  -- TILES AND CLUSTERS
  queues     : array [cluster_t] of queue;
  dispatched : array [desc_t] of boolean;
  last_taken : array [cluster_t] of 0..DESCS;   -- DESCS before the first take
  stolen     : array [desc_t] of boolean;

function tile_of(c : cluster_t) : tile_t;
begin
  if c < 2 then return 0; else return 1; endif;
end;

function max_pending() : pending_t;
begin
  return QUEUE_DEPTH+DISP_DEPTH+LINK_DEPTH;
end;

-- LINK HELPERS

function link_free(l : link) : boolean;
begin
  return l.count < LINK_DEPTH;
end;

procedure send(var l : link; m : message_t);
begin
  assert l.count < LINK_DEPTH "link overflow";
  l.items[l.count] := m;
  l.count := l.count + 1;
end;

procedure pop(var l : link);
begin
  for i : 0..LINK_DEPTH-2 do
    if i+1 < l.count then
      l.items[i] := l.items[i+1];
    endif;
  endfor;
  l.count := l.count - 1;
  undefine l.items[l.count];
end;

procedure send_simple(var l : link; k : kind_t; c : cluster_t);
var m : message_t;
begin
  undefine m;
  m.kind := k;
  m.cluster := c;
  send(l, m);
end;

procedure send_desc(var l : link; k : kind_t; c : cluster_t; d : desc_t);
var m : message_t;
begin
  undefine m;
  m.kind := k;
  m.cluster := c;
  m.desc := d;
  send(l, m);
end;

-- OWNERSHIP

function copies(d : desc_t) : 0..DESCS*8;
var n : 0..DESCS*8;
begin
  n := 0;
  if d >= next_desc then n := n + 1; endif;
  if dispatched[d] then n := n + 1; endif;
  for t : tile_t do
    for i : 0..LINK_DEPTH-1 do
      if i < down[t].count then
        if (down[t].items[i].kind = ENQ | down[t].items[i].kind = STEAL_IN)
           & down[t].items[i].desc = d then n := n + 1; endif;
      endif;
      if i < up[t].count then
        if up[t].items[i].kind = ANSWER then
          if up[t].items[i].ok then
            if up[t].items[i].desc = d then n := n + 1; endif;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  for c : cluster_t do
    for i : 0..QUEUE_DEPTH-1 do
      if i < queues[c].count then
        if queues[c].ring[(queues[c].head + i) % QUEUE_DEPTH] = d then n := n + 1; endif;
      endif;
    endfor;
    for i : 0..DISP_DEPTH-1 do
      if i < queues[c].buffered then
        if queues[c].buffer[i] = d then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- TOP CYCLE

-- One core cycle of the select pipeline and the steal arbiter. S1 picks any
-- candidate (the least-key rule is left free), S2 issues its pick or drops it.
ruleset pick : pick_t; issue : boolean; thief : pick_t; victim : cluster_t do
  rule "top cycle"
    (pick = CLUSTERS |
      ((FAULT_THIEF_ISSUE = 1 | !thief_busy[pick])
       & entries[pick] + (s2_pick = pick ? 1 : 0) < QUEUE_DEPTH))
    & (issue -> (s2_pick != CLUSTERS & next_desc < DESCS
                 & link_free(down[tile_of(s2_pick)])))
    & (thief = CLUSTERS |
        (pending[thief] = 0 & !thief_busy[thief]
         & (FAULT_THIEF_PICK = 1 | pick != thief) & s2_pick != thief
         & !victim_busy[victim] & victim != thief & entries[victim] >= MIN_COUNT
         & down[tile_of(victim)].count
           + (issue & tile_of(s2_pick) = tile_of(victim) ? 1 : 0) < LINK_DEPTH))
    & (thief = CLUSTERS -> victim = 0)
  ==>
  begin
    if issue then
      send_desc(down[tile_of(s2_pick)], ENQ, s2_pick, next_desc);
      next_desc := next_desc + 1;
      entries[s2_pick] := entries[s2_pick] + 1;
      assert pending[s2_pick] < max_pending() "pending overflow";
      pending[s2_pick] := pending[s2_pick] + 1;
    endif;
    s2_pick := pick;

    if thief != CLUSTERS then
      thief_busy[thief] := true;
      victim_busy[victim] := true;
      thief_of[victim] := thief;
      send_simple(down[tile_of(victim)], STEAL_REQ, victim);
    endif;
  endrule;
endruleset;

-- TOP RECEIVES

ruleset t : tile_t do
  rule "top receives"
    up[t].count > 0
    & (up[t].items[0].kind = ANSWER & up[t].items[0].ok
       -> link_free(down[tile_of(thief_of[up[t].items[0].cluster])]))
  ==>
  var m : message_t;
      thief : cluster_t;
  begin
    m := up[t].items[0];
    assert tile_of(m.cluster) = t "report from the wrong tile";
    switch m.kind
    case TAKE:
      assert pending[m.cluster] > 0 "take report with nothing pending";
      pending[m.cluster] := pending[m.cluster] - 1;
    case HEAD_READ:
      assert entries[m.cluster] > 0 "head read report with no entries";
      entries[m.cluster] := entries[m.cluster] - 1;
    case ANSWER:
      assert victim_busy[m.cluster] "answer with no steal in flight";
      thief := thief_of[m.cluster];
      assert thief_busy[thief] "answer for a thief with no steal in flight";
      if m.ok then
        assert entries[m.cluster] > 0 & pending[m.cluster] > 0 "steal from an empty queue";
        entries[m.cluster] := entries[m.cluster] - 1;
        pending[m.cluster] := pending[m.cluster] - 1;
        pending[thief] := pending[thief] + 1;
        send_desc(down[tile_of(thief)], STEAL_IN, thief, m.desc);
      endif;
      victim_busy[m.cluster] := false;
      thief_busy[thief] := false;
      undefine thief_of[m.cluster];
    else
      error "unexpected message at the top";
    endswitch;
    pop(up[t]);
  endrule;
endruleset;

-- TILE RECEIVES

ruleset t : tile_t do
  rule "tile receives"
    down[t].count > 0
    & (down[t].items[0].kind = STEAL_REQ -> link_free(up[t]))
  ==>
  var m : message_t;
      tail : slot_t;
      d : desc_t;
  begin
    m := down[t].items[0];
    assert tile_of(m.cluster) = t "message for the wrong tile";
    alias q : queues[m.cluster] do
      switch m.kind
      case ENQ:
        assert q.count < QUEUE_DEPTH "enqueue into a full queue";
        q.ring[(q.head + q.count) % QUEUE_DEPTH] := m.desc;
        q.count := q.count + 1;
      case STEAL_REQ:
        if q.count < MIN_COUNT & !(FAULT_REFUSAL = 1 & q.count > 0) then
          m.kind := ANSWER;
          m.ok := false;
          send(up[t], m);
        else
          tail := (q.head + q.count - 1) % QUEUE_DEPTH;
          d := q.ring[tail];
          for i : slot_t do
            if i < q.count - 1 then
              assert q.ring[(q.head + i) % QUEUE_DEPTH] < d "tail is not the newest entry";
            endif;
          endfor;
          undefine q.ring[tail];
          q.count := q.count - 1;
          m.kind := ANSWER;
          m.ok := true;
          m.desc := d;
          send(up[t], m);
        endif;
      case STEAL_IN:
        assert q.buffered < DISP_DEPTH "stolen descriptor meets a full dispatch buffer";
        assert CHECK_IDLE_THIEF = 0 | (q.buffered = 0 & q.count = 0)
          "stolen descriptor meets a busy thief";
        q.buffer[q.buffered] := m.desc;
        q.buffered := q.buffered + 1;
        stolen[m.desc] := true;
      else
        error "unexpected message at a tile";
      endswitch;
    endalias;
    pop(down[t]);
  endrule;
endruleset;

-- HEAD READ INTO THE DISPATCH BUFFER

ruleset c : cluster_t do
  rule "head read"
    queues[c].count > 0 & queues[c].buffered < DISP_DEPTH & link_free(up[tile_of(c)])
  ==>
  begin
    alias q : queues[c] do
      q.buffer[q.buffered] := q.ring[q.head];
      q.buffered := q.buffered + 1;
      undefine q.ring[q.head];
      q.head := (q.head + 1) % QUEUE_DEPTH;
      q.count := q.count - 1;
    endalias;
    send_simple(up[tile_of(c)], HEAD_READ, c);
  endrule;
endruleset;

-- CLUSTER TAKES AT THE DISPATCH PORT

ruleset c : cluster_t do
  rule "take"
    queues[c].buffered > 0 & link_free(up[tile_of(c)])
  ==>
  var d : desc_t;
  begin
    alias q : queues[c] do
      d := q.buffer[0];
      for i : 0..DISP_DEPTH-2 do
        if i+1 < q.buffered then q.buffer[i] := q.buffer[i+1]; endif;
      endfor;
      q.buffered := q.buffered - 1;
      undefine q.buffer[q.buffered];
    endalias;
    assert !dispatched[d] "descriptor dispatched twice";
    dispatched[d] := true;
    if !stolen[d] then
      assert last_taken[c] = DESCS | last_taken[c] < d "dispatch out of issue order";
      last_taken[c] := d;
    endif;
    stolen[d] := false;
    send_simple(up[tile_of(c)], TAKE, c);
  endrule;
endruleset;

startstate
begin
  undefine down;
  undefine up;
  undefine queues;
  undefine thief_of;
  next_desc := 0;
  s2_pick := CLUSTERS;
  for c : cluster_t do
    entries[c] := 0;
    pending[c] := 0;
    thief_busy[c] := false;
    victim_busy[c] := false;
    queues[c].head := 0;
    queues[c].count := 0;
    queues[c].buffered := 0;
    last_taken[c] := DESCS;
  endfor;
  for t : tile_t do
    down[t].count := 0;
    up[t].count := 0;
  endfor;
  for d : desc_t do
    dispatched[d] := false;
    stolen[d] := false;
  endfor;
end;

-- PROPERTIES

invariant "every descriptor has exactly one owner"
  forall d : desc_t do copies(d) = 1 endforall;

invariant "top entries cover the queue"
  forall c : cluster_t do queues[c].count <= entries[c] endforall;

invariant "thief and victim flags agree"
  forall c : cluster_t do
    victim_busy[c] -> thief_busy[thief_of[c]]
  endforall;

liveness "every descriptor is dispatched"
  forall d : desc_t do dispatched[d] endforall;
