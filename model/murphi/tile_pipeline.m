-- QUEUE PIPELINE OF ONE TILE QUEUE, CYCLE BY CYCLE

const
  DESCS       : 10;
  QUEUE_DEPTH : 4;   -- SRAM ring entries
  DISP_DEPTH  : 4;   -- dispatch buffer entries
  MIN_COUNT   : 2;   -- victim floor, max(THRESHOLD, 2), at THRESHOLD 1 or 2

  -- Steal timing in cycles after the grant is computed at the top
  VICTIM_DECIDE  : 2;   -- request in the tile's input flops
  VICTIM_CAPTURE : 5;   -- answer in the top's capture flops
  THIEF_ARRIVE   : 7;   -- stolen descriptor in the thief tile's input flops
  THIEF_HELD     : 8;   -- refused thief that was never freed, faults only

  -- Fault switches, 0 in the checked model. make model-faults sets one at a time.
  FAULT_BYPASS      : 0;   -- steal reads the old tail while the enqueue writes
  FAULT_PRIORITY    : 0;   -- head read is not held off by a steal read
  FAULT_THIEF_ISSUE : 0;   -- top keeps issuing to a thief with a steal in flight
  FAULT_EARLY_COUNT : 0;   -- count rises in the write cycle
  FAULT_THIEF_PICK  : 0;   -- thief test ignores the pick that S1 makes in the same cycle
  FAULT_SPACE       : 0;   -- S1 space test ignores the pick held in S2
  FAULT_KEEP_THIEF  : 0;   -- a refusal does not free the thief
  CHECK_IDLE_THIEF  : 1;   -- 0 leaves only the full-buffer check at a stolen arrival

type
  desc_t  : 0..DESCS-1;
  slot_t  : 0..QUEUE_DEPTH-1;
  count_t : 0..QUEUE_DEPTH;
  pend_t  : 0..QUEUE_DEPTH+DISP_DEPTH+4;

var
  -- TOP, THIS QUEUE'S COUNTERS AND PIPELINES
  next_desc    : 0..DESCS;
  s2_pick      : boolean;
  entries      : 0..QUEUE_DEPTH+2;     -- room to overshoot, caught at the ring
  pending      : pend_t;
  issue_valid  : boolean;             -- issue flops driving enq_*
  issue_desc   : desc_t;
  head_report  : array [0..1] of boolean;   -- stat flop, top capture flop
  take_report  : array [0..1] of boolean;
  victim_stage : 0..VICTIM_CAPTURE;   -- 0 when no steal on this queue
  victim_ok    : boolean;
  victim_desc  : desc_t;
  thief_stage  : 0..THIEF_HELD;       -- 0 when this queue is not a thief
  thief_desc   : desc_t;

  -- TILE
  enq_valid  : boolean;               -- input flops, SRAM write this cycle
  enq_desc   : desc_t;
  ring       : array [slot_t] of desc_t;
  head       : slot_t;
  count      : count_t;
  read_valid : boolean;               -- head read at the SRAM output
  read_desc  : desc_t;
  buffer     : array [0..DISP_DEPTH-1] of desc_t;
  buffered   : 0..DISP_DEPTH;

  -- CHECKER STATE
  done       : array [desc_t] of boolean;   -- dispatched here or stolen away
  stolen_in  : array [desc_t] of boolean;
  last_taken : 0..DESCS;                    -- DESCS before the first take

function slot(i : 0..3*QUEUE_DEPTH) : slot_t;
begin
  return i % QUEUE_DEPTH;
end;

function in_ring(s : slot_t) : boolean;
begin
  return (s + QUEUE_DEPTH - head) % QUEUE_DEPTH < count;
end;

function copies(d : desc_t) : 0..16;
var n : 0..16;
begin
  n := 0;
  if d >= next_desc then return 1; endif;
  if done[d] then n := n + 1; endif;
  if issue_valid then if issue_desc = d then n := n + 1; endif; endif;
  if enq_valid then if enq_desc = d then n := n + 1; endif; endif;
  for s : slot_t do
    if in_ring(s) & !isundefined(ring[s]) then
      if ring[s] = d then n := n + 1; endif;
    endif;
  endfor;
  if read_valid then if read_desc = d then n := n + 1; endif; endif;
  for i : 0..DISP_DEPTH-1 do
    if i < buffered then if buffer[i] = d then n := n + 1; endif; endif;
  endfor;
  if victim_stage > VICTIM_DECIDE then
    if victim_ok then if victim_desc = d then n := n + 1; endif; endif;
  endif;
  if thief_stage > VICTIM_CAPTURE & thief_stage <= THIEF_ARRIVE then
    if thief_desc = d then n := n + 1; endif;
  endif;
  return n;
end;

-- ONE CORE CYCLE

ruleset pick : boolean; issue : boolean; ready : boolean;
        grant_victim : boolean; grant_thief : boolean; thief_ok : boolean do
  rule "cycle"
    -- top select and arbiter, with the contract's conditions
    (pick -> ((FAULT_THIEF_ISSUE = 1 | thief_stage = 0
               | (thief_stage > VICTIM_CAPTURE & thief_stage <= THIEF_ARRIVE))
              & entries + (s2_pick & FAULT_SPACE = 0 ? 1 : 0) < QUEUE_DEPTH))
    & (issue -> (s2_pick & next_desc < DESCS))
    & (grant_victim -> (victim_stage = 0 & entries >= MIN_COUNT))
    & (grant_thief -> (pending = 0 & (!pick | FAULT_THIEF_PICK = 1) & !s2_pick
                       & thief_stage = 0))
    & (thief_ok -> (thief_stage = VICTIM_CAPTURE & next_desc + (issue ? 1 : 0) < DESCS))
    & (ready -> buffered > 0)
  ==>
  var
    steal_decide : boolean;   -- request decided this cycle
    steal_ok     : boolean;
    bypass       : boolean;
    steal_read   : boolean;
    head_read    : boolean;
    write        : boolean;
    tail         : 0..2*QUEUE_DEPTH;
    write_slot   : slot_t;
    new_read     : desc_t;
    arrive       : boolean;
    taken        : desc_t;
  begin
    undefine new_read;

    -- TILE, STEAL DECISION
    steal_decide := victim_stage = VICTIM_DECIDE;
    steal_ok := steal_decide & count >= MIN_COUNT;
    bypass := steal_ok & enq_valid & FAULT_BYPASS = 0;
    steal_read := steal_ok & !bypass;
    write := enq_valid & !bypass;
    tail := head + count;
    write_slot := slot(tail);

    -- TILE, HEAD READ
    head_read := count > 0 & (!steal_read | FAULT_PRIORITY = 1)
                 & buffered + (read_valid ? 1 : 0) < DISP_DEPTH;
    if FAULT_EARLY_COUNT = 1 & write & count = 0 & buffered + (read_valid ? 1 : 0) < DISP_DEPTH then
      head_read := true;
    endif;
    assert !(head_read & steal_read) "two reads on one SRAM port";
    if head_read then
      assert !(write & head = write_slot) "head read of the entry being written";
      assert !isundefined(ring[head]) "head read of an empty entry";
      new_read := ring[head];
    endif;

    -- TILE, STEAL READ OR BYPASS
    if steal_decide then
      victim_ok := steal_ok;
      if bypass then
        victim_desc := enq_desc;
      elsif steal_read then
        assert !(write & slot(tail + QUEUE_DEPTH - 1) = write_slot) "steal read of the entry being written";
        assert !isundefined(ring[slot(tail + QUEUE_DEPTH - 1)]) "steal read of an empty entry";
        victim_desc := ring[slot(tail + QUEUE_DEPTH - 1)];
        for i : slot_t do
          if i + 1 < count then
            assert ring[slot(head + i)] < victim_desc "steal did not take the newest entry";
          endif;
        endfor;
      endif;
    endif;

    -- TILE, DISPATCH PORT
    if ready then
      taken := buffer[0];
      for i : 0..DISP_DEPTH-2 do
        if i + 1 < buffered then buffer[i] := buffer[i+1]; endif;
      endfor;
      buffered := buffered - 1;
      undefine buffer[buffered];
      assert !done[taken] "descriptor dispatched twice";
      if !stolen_in[taken] then
        assert last_taken = DESCS | last_taken < taken "dispatch out of issue order";
        last_taken := taken;
      endif;
      done[taken] := true;
      stolen_in[taken] := false;
    endif;

    if read_valid then
      assert buffered < DISP_DEPTH "head read meets a full dispatch buffer";
      buffer[buffered] := read_desc;
      buffered := buffered + 1;
    endif;

    arrive := thief_stage = THIEF_ARRIVE;
    if arrive then
      assert buffered < DISP_DEPTH "stolen descriptor meets a full dispatch buffer";
      assert CHECK_IDLE_THIEF = 0
             | (buffered = 0 & count = 0 & !enq_valid & !read_valid & !issue_valid)
        "stolen descriptor meets a busy thief";
      buffer[buffered] := thief_desc;
      buffered := buffered + 1;
      stolen_in[thief_desc] := true;
      undefine thief_desc;
    endif;

    -- TILE, RING UPDATE
    if steal_read then
      undefine ring[slot(tail + QUEUE_DEPTH - 1)];
    endif;
    if head_read then
      undefine ring[head];
      head := slot(head + 1);
    endif;
    if write then
      assert count < QUEUE_DEPTH "enqueue into a full queue";
      assert isundefined(ring[write_slot]) "enqueue overwrites a live entry";
      ring[write_slot] := enq_desc;
    endif;
    count := count + (write ? 1 : 0) - (head_read ? 1 : 0) - (steal_read ? 1 : 0);

    read_valid := head_read;
    if head_read then read_desc := new_read; else undefine read_desc; endif;

    -- TOP COUNTERS
    if issue then
      entries := entries + 1;
      pending := pending + 1;
    endif;
    if head_report[1] then
      assert entries > 0 "head read report with no entries";
      entries := entries - 1;
    endif;
    if take_report[1] then
      assert pending > 0 "take report with nothing pending";
      pending := pending - 1;
    endif;
    if victim_stage = VICTIM_CAPTURE & victim_ok then
      assert entries > 0 & pending > 0 "steal answer from an empty queue";
      entries := entries - 1;
      pending := pending - 1;
      done[victim_desc] := true;
    endif;

    -- REPORT AND LINK FLOPS
    head_report[1] := head_report[0];
    head_report[0] := head_read;
    take_report[1] := take_report[0];
    take_report[0] := ready;

    enq_valid := issue_valid;
    if issue_valid then enq_desc := issue_desc; else undefine enq_desc; endif;
    issue_valid := issue;
    if issue then
      issue_desc := next_desc;
      next_desc := next_desc + 1;
    else
      undefine issue_desc;
    endif;
    s2_pick := pick;

    -- STEAL STAGES
    if victim_stage = VICTIM_CAPTURE then
      victim_stage := 0;
      undefine victim_ok;
      undefine victim_desc;
    elsif victim_stage > 0 then
      victim_stage := victim_stage + 1;
    elsif grant_victim then
      victim_stage := 1;
    endif;

    if thief_stage = VICTIM_CAPTURE then
      if thief_ok then
        thief_desc := next_desc;
        next_desc := next_desc + 1;
        pending := pending + 1;
        thief_stage := thief_stage + 1;
      elsif FAULT_KEEP_THIEF = 1 then
        thief_stage := THIEF_HELD;
      else
        thief_stage := 0;
      endif;
    elsif thief_stage = THIEF_ARRIVE then
      thief_stage := 0;
    elsif thief_stage > 0 & thief_stage < THIEF_ARRIVE then
      thief_stage := thief_stage + 1;
    elsif grant_thief then
      thief_stage := 1;
    endif;
  endrule;
endruleset;

startstate
begin
  undefine issue_desc;
  undefine victim_ok;
  undefine victim_desc;
  undefine thief_desc;
  undefine enq_desc;
  undefine ring;
  undefine read_desc;
  undefine buffer;
  next_desc := 0;
  s2_pick := false;
  entries := 0;
  pending := 0;
  issue_valid := false;
  head_report[0] := false;
  head_report[1] := false;
  take_report[0] := false;
  take_report[1] := false;
  victim_stage := 0;
  thief_stage := 0;
  enq_valid := false;
  head := 0;
  count := 0;
  read_valid := false;
  buffered := 0;
  last_taken := DESCS;
  for d : desc_t do
    done[d] := false;
    stolen_in[d] := false;
  endfor;
end;

-- PROPERTIES

invariant "every descriptor has exactly one owner"
  forall d : desc_t do copies(d) = 1 endforall;

invariant "free ring entries hold no data"
  forall s : slot_t do in_ring(s) = !isundefined(ring[s]) endforall;

invariant "top entries cover the ring"
  count <= entries;

liveness "every descriptor is dispatched or stolen"
  forall d : desc_t do done[d] endforall;
