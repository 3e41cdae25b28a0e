const
  WB_DEPTH: 5;          -- least depth at which a read meets two P5 entries
  RC_ENTRIES: 2;
  AGE_OLD: WB_DEPTH;    -- this age or older

type
  cluster_t: 0..1;
  unit_t: 0..1;         -- units of cluster 0

  -- A P5 value is held as its age, the number of newer P5 results, so states
  -- that differ only in absolute values are one state. Every read must
  -- return age 0, because R2 forbids a new P5 result while a read of P5 is in
  -- flight and R3 forbids a cluster 1 reader in the cycle of the result. Ages
  -- in the buffer and the macro go up to AGE_OLD to check write order.
  -- Elsewhere every stale value is age 1.
  age_t: 0..AGE_OLD;
  register_t: enum { P5, P9 };
  entry_index_t: 0..RC_ENTRIES-1;
  wb_index_t: 0..WB_DEPTH-1;
  wb_count_t: 0..WB_DEPTH;
  slack_t: 0..2;

  result_t: record
    valid: boolean;
    tag: register_t;
    age: age_t;           -- P5 only
  end;

  cache_entry_t: record
    valid: boolean;
    tag: register_t;
    age: age_t;
  end;

  wb_entry_t: record
    tag: register_t;
    age: age_t;
  end;

  reader_state_t: enum { IDLE, SENT, WAITING, GRANTED };

  reader_t: record
    state: reader_state_t;
    slack: slack_t;
  end;

  result_choice_t: enum { NONE, WRITE_P5, WRITE_P9 };
  config_t: enum { KEEP, TOGGLE_RC_ENABLE, CLOSE_GATE, OPEN_GATE };
  phase_t: enum { ISSUE, EDGE };

-- Cluster 0 owns slice 0 and writes P5 and P9. Both clusters read P5.
-- Cluster 0 keeps rc_enable low, so only the cache of cluster 1 is held.
var
  phase: phase_t;
  res: array[unit_t] of result_t;        -- arriving this cycle
  bcast: array[unit_t] of result_t;      -- results of the previous cycle
  rc: array[entry_index_t] of cache_entry_t;   -- cluster 1
  rc_enable: boolean;                    -- cluster 1
  gated: boolean;                        -- cluster 1 root gate closed
  selected: boolean;                     -- cluster 1 has a CR this cycle
  wb: array[wb_index_t] of wb_entry_t;   -- slice 0, oldest at 0
  wb_count: wb_count_t;
  macro_p5: age_t;
  reader: array[cluster_t] of reader_t;  -- one P5 read in flight per cluster
  written: boolean;                      -- P5 has a result

-- HELPERS

function older(a: age_t; n: 0..2; limit: age_t): age_t;
begin
  if a + n > limit then
    return limit;
  end;
  return a + n;
end;

function carries(u: unit_t; t: register_t): boolean;
begin
  return bcast[u].valid & bcast[u].tag = t;
end;

function bcast_has(t: register_t): boolean;
begin
  return exists u: unit_t do carries(u, t) end;
end;

-- Unit 1 is the newer of two results of cluster 0.
function bcast_p5_age(): age_t;
begin
  if carries(1, P5) then
    return bcast[1].age;
  end;
  return bcast[0].age;
end;

function res_has_p5(): boolean;
begin
  return exists u: unit_t do res[u].valid & res[u].tag = P5 end;
end;

function own_p5_age(): age_t;
begin
  if res[1].valid & res[1].tag = P5 then
    return res[1].age;
  end;
  return res[0].age;
end;

function reads_in_flight(): boolean;
begin
  return exists c: cluster_t do reader[c].state != IDLE end;
end;

function wb_after_edge(added: 0..2): 0..WB_DEPTH+2;
begin
  if wb_count > 0 then
    return wb_count - 1 + added;
  end;
  return wb_count + added;
end;

function wb_has_p5(): boolean;
begin
  return exists i: wb_index_t do i < wb_count & wb[i].tag = P5 end;
end;

function wb_newest_p5(): age_t;
var
  value: age_t;
begin
  for i: wb_index_t do
    if i < wb_count then
      if wb[i].tag = P5 then
        value := wb[i].age;
      end;
    end;
  end;
  return value;
end;

-- A new P5 result makes every held P5 value older.
procedure add_age(n: 0..2);
begin
  for u: unit_t do
    if bcast[u].valid & bcast[u].tag = P5 then
      bcast[u].age := older(bcast[u].age, n, 1);
    end;
  end;
  for e: entry_index_t do
    if rc[e].valid & rc[e].tag = P5 then
      rc[e].age := older(rc[e].age, n, 1);
    end;
  end;
  for i: wb_index_t do
    if i < wb_count then
      if wb[i].tag = P5 then
        wb[i].age := older(wb[i].age, n, AGE_OLD);
      end;
    end;
  end;
  if !isundefined(macro_p5) then
    macro_p5 := older(macro_p5, n, AGE_OLD);
  end;
end;

-- CACHE OF CLUSTER 1

-- A result is no candidate when the newer unit names the same register in
-- the same cycle, because two entries with one tag would both hit.
function candidate(u: unit_t; used_p5, used_p9: boolean): boolean;
begin
  if !bcast[u].valid then
    return false;
  end;
  if u = 0 & carries(1, bcast[0].tag) then
    return false;
  end;
  if bcast[u].tag = P5 then
    return used_p5;
  end;
  return used_p9;
end;

function inserting(used_p5, used_p9: boolean): boolean;
begin
  return exists u: unit_t do candidate(u, used_p5, used_p9) end;
end;

function any_invalid(): boolean;
begin
  return exists e: entry_index_t do !rc[e].valid end;
end;

-- The use counts are not followed. Any valid entry may be the first victim,
-- which covers every outcome of the use-count rule.
function choices_canonical(used_p5, used_p9: boolean; victim: entry_index_t): boolean;
begin
  if (used_p5 & !bcast_has(P5)) | (used_p9 & !bcast_has(P9)) then
    return false;
  end;
  if !inserting(used_p5, used_p9) | any_invalid() then
    return victim = 0;
  end;
  return true;
end;

procedure cache_edge(insert: boolean; used_p5, used_p9: boolean; victim: entry_index_t);
var
  old: array[entry_index_t] of cache_entry_t;
  replaced: array[entry_index_t] of boolean;
  target: entry_index_t;
  found: boolean;
  done: 0..2;
begin
  old := rc;
  for e: entry_index_t do
    replaced[e] := false;
  end;

  -- insertion, at most two in result order
  done := 0;
  if insert then
    for u: unit_t do
      if candidate(u, used_p5, used_p9) then
        found := false;
        for e: entry_index_t do
          if !found & !old[e].valid & !replaced[e] then
            target := e;
            found := true;
          end;
        end;
        if !found & done = 0 then
          target := victim;
          found := true;
        end;
        for e: entry_index_t do
          if !found & !replaced[e] then
            target := e;
            found := true;
          end;
        end;
        if !found then
          error "second insertion found no victim";
        end;
        replaced[target] := true;
        rc[target].valid := true;
        rc[target].tag := bcast[u].tag;
        if bcast[u].tag = P5 then
          rc[target].age := bcast[u].age;
        else
          undefine rc[target].age;
        end;
        done := done + 1;
      end;
    end;
  end;

  -- invalidation, also with rc_enable low
  for e: entry_index_t do
    if old[e].valid & !replaced[e] & bcast_has(old[e].tag) then
      undefine rc[e];
      rc[e].valid := false;
    end;
  end;
end;

procedure flush();
begin
  for e: entry_index_t do
    undefine rc[e];
    rc[e].valid := false;
  end;
end;

-- CR LOOKUP

procedure read_p5(c: cluster_t);
var
  value: age_t;
  found: boolean;
  hits: 0..RC_ENTRIES;
begin
  if reader[c].state != IDLE then
    error "CR of a cluster whose read is still in flight";
  end;

  found := false;
  if c = 0 & res_has_p5() then
    value := own_p5_age();
    found := true;
  elsif bcast_has(P5) then
    value := bcast_p5_age();
    found := true;
  elsif c = 1 & rc_enable then
    hits := 0;
    for e: entry_index_t do
      if rc[e].valid & rc[e].tag = P5 then
        hits := hits + 1;
        value := rc[e].age;
      end;
    end;
    if hits > 1 then
      error "two cache entries hit one register";
    end;
    found := hits = 1;
  end;

  if found then
    assert value = 0 "bypass or cache returned a stale value";
  else
    reader[c].state := SENT;
  end;
end;

-- MAIN-FILE READ

-- The macro captures the address at this edge and the read compares every
-- buffer entry, the draining head included, before the edge moves them.
procedure capture(c: cluster_t);
var
  value: age_t;
  found: boolean;
begin
  if reader[c].state != GRANTED then
    error "address capture for a read that holds no grant";
  end;
  found := false;
  for i: wb_index_t do
    if i < wb_count then
      if wb[i].tag = P5 then
        value := wb[i].age;
        found := true;
      end;
    end;
  end;
  if !found then
    if isundefined(macro_p5) then
      error "main-file read of a register never written";
    end;
    value := macro_p5;
  end;
  assert value = 0 "main-file read returned a stale value";
  undefine reader[c];
  reader[c].state := IDLE;
end;

-- WRITE BUFFER

procedure drain();
var
  head: wb_entry_t;
  newer: boolean;
begin
  if wb_count = 0 then
    error "drain of an empty write buffer";
  end;
  head := wb[0];
  newer := false;
  for i: wb_index_t do
    if i > 0 & i < wb_count then
      if wb[i].tag = head.tag then
        newer := true;
      end;
    end;
  end;
  if head.tag = P5 & !newer then
    if !isundefined(macro_p5) then
      assert head.age < macro_p5 "main-file write of P5 out of order";
    end;
    macro_p5 := head.age;
  end;
  for i: wb_index_t do
    if i + 1 < wb_count then
      wb[i] := wb[i + 1];
    end;
  end;
  wb_count := wb_count - 1;
  undefine wb[wb_count];
end;

procedure enqueue(r: result_t);
begin
  if wb_count = WB_DEPTH then
    error "result enqueued into a full write buffer";
  end;
  wb[wb_count].tag := r.tag;
  if r.tag = P5 then
    wb[wb_count].age := r.age;
  end;
  wb_count := wb_count + 1;
end;

-- START

startstate
begin
  phase := ISSUE;
  for u: unit_t do
    undefine res[u];
    res[u].valid := false;
    undefine bcast[u];
    bcast[u].valid := false;
  end;
  flush();
  for c: cluster_t do
    undefine reader[c];
    reader[c].state := IDLE;
  end;
  rc_enable := true;
  gated := false;
  selected := false;
  undefine wb;
  wb_count := 0;
  undefine macro_p5;
  written := false;
end;

-- CYCLE

-- The results of the cycle arrive first, then each cluster may evaluate a
-- CR that reads P5. The guards are the scheduler and unit rules.
ruleset r0: result_choice_t; r1: result_choice_t; read0: boolean; read1: boolean do
  rule "cycle"
    phase = ISSUE
    & ((r0 = WRITE_P5 | r1 = WRITE_P5) -> !reads_in_flight())
    & wb_after_edge((r0 = NONE ? 0 : 1) + (r1 = NONE ? 0 : 1)) <= WB_DEPTH
    & (read0 -> (reader[0].state = IDLE & (written | r0 = WRITE_P5 | r1 = WRITE_P5)))
    & (read1 -> (reader[1].state = IDLE & !gated & written & r0 != WRITE_P5 & r1 != WRITE_P5))
  ==>
  var
    added: 0..2;
  begin
    added := (r0 = WRITE_P5 ? 1 : 0) + (r1 = WRITE_P5 ? 1 : 0);
    add_age(added);
    if r0 != NONE then
      res[0].valid := true;
      if r0 = WRITE_P5 then
        res[0].tag := P5;
        res[0].age := added - 1;
      else
        res[0].tag := P9;
      end;
    end;
    if r1 != NONE then
      res[1].valid := true;
      if r1 = WRITE_P5 then
        res[1].tag := P5;
        res[1].age := 0;
      else
        res[1].tag := P9;
      end;
    end;

    selected := read1;
    if read0 then
      read_p5(0);
    end;
    if read1 then
      read_p5(1);
    end;
    phase := EDGE;
  end;
end;

-- The choices at the edge are the arbiter's grants, the use predictor's
-- marks, the victim and one configuration change of cluster 1. A read with
-- slack 0 must be granted.
ruleset grant0: boolean; grant1: boolean; used_p5: boolean; used_p9: boolean;
        victim: entry_index_t; config: config_t do
  rule "edge"
    phase = EDGE
    & (grant0 -> reader[0].state = WAITING)
    & (grant1 -> reader[1].state = WAITING)
    & ((reader[0].state = WAITING & reader[0].slack = 0) -> grant0)
    & ((reader[1].state = WAITING & reader[1].slack = 0) -> grant1)
    & (config = TOGGLE_RC_ENABLE -> !gated)
    & (config = CLOSE_GATE -> (!gated & reader[1].state = IDLE & !selected))
    & (config = OPEN_GATE -> gated)
    & choices_canonical(used_p5, used_p9, victim)
    & ((gated | !rc_enable | config = CLOSE_GATE | config = OPEN_GATE)
       -> (!used_p5 & !used_p9 & victim = 0))
  ==>
  begin
    -- main-file reads
    for c: cluster_t do
      switch reader[c].state
        case GRANTED:
          capture(c);
        case WAITING:
          if c = 0 ? grant0 : grant1 then
            reader[c].state := GRANTED;
            undefine reader[c].slack;
          else
            reader[c].slack := reader[c].slack - 1;
          end;
        case SENT:
          reader[c].state := WAITING;
          reader[c].slack := 2;
      else
      end;
    end;

    -- cache of cluster 1
    switch config
      case OPEN_GATE:
        flush();
        gated := false;
      case CLOSE_GATE:
        gated := true;
      case TOGGLE_RC_ENABLE:
        cache_edge(rc_enable, used_p5, used_p9, victim);
        rc_enable := !rc_enable;
      case KEEP:
        if !gated then
          cache_edge(rc_enable, used_p5, used_p9, victim);
        end;
    end;
    selected := false;

    -- write buffer of slice 0
    if wb_count > 0 then
      drain();
    end;
    for u: unit_t do
      if res[u].valid then
        enqueue(res[u]);
      end;
    end;

    -- broadcast register
    if res_has_p5() then
      written := true;
    end;
    bcast := res;
    for u: unit_t do
      undefine res[u];
      res[u].valid := false;
    end;
    phase := ISSUE;
  end;
end;

-- PROPERTIES

invariant "one cache entry per register"
  forall e: entry_index_t do
    forall f: entry_index_t do
      (e != f & rc[e].valid & rc[f].valid) -> rc[e].tag != rc[f].tag
    end
  end;

-- A cached P5 is the newest value, or the broadcast register holds the
-- newer one and replaces or invalidates the entry at the coming edge.
invariant "cache holds the newest P5"
  phase = ISSUE ->
  forall e: entry_index_t do
    (!gated & rc[e].valid & rc[e].tag = P5) -> (rc[e].age = 0 | bcast_has(P5))
  end;

invariant "main file holds the newest P5"
  (phase = ISSUE & written)
  -> (wb_has_p5() ? wb_newest_p5() = 0 : (!isundefined(macro_p5) & macro_p5 = 0));

invariant "buffer keeps P5 in result order"
  forall i: wb_index_t do
    forall k: wb_index_t do
      (i < k & k < wb_count & wb[i].tag = P5 & wb[k].tag = P5) -> wb[k].age < wb[i].age
    end
  end;

liveness "every read completes"
  forall c: cluster_t do reader[c].state = IDLE end;
