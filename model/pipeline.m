const
  SOURCES: 4;           -- two slots of two sources
  LANE_DEPTH: 6;        -- four and five overflow
  STAGES: 8;            -- O1 to O8
  RETURN_DELAY: 4;      -- grant to merge
  SLACK_START: 2;
  FOLLOWED: 1;          -- lowest lane priority

type
  cluster_t: 0..1;
  lane_t: 0..3;
  stage_t: 1..STAGES;
  count_t: 0..SOURCES;
  slack_t: 0..SLACK_START;
  depth_t: 0..LANE_DEPTH;
  queue_index_t: 0..LANE_DEPTH-1;
  return_age_t: 1..RETURN_DELAY;
  followed_lane_t: 2*FOLLOWED..2*FOLLOWED+1;

  -- A group holds the number of operands still to come. A request or return
  -- holds the stage of its group, which stands for the group number.
  group_t: record
    valid: boolean;
    pending: count_t;     -- operands still to come
    shown: boolean;       -- driven on opnd_* already
  end;

  request_t: record
    position: stage_t;    -- cluster 1 only
    slack: slack_t;
  end;

  return_t: record
    valid: boolean;
    position: stage_t;
  end;

-- Both clusters read one slice, because a request waits only for the
-- requests that compete for its own slice. The groups of cluster 1 are
-- followed from SEL to O8. Cluster 0 has the same rules and is followed up
-- to the arbiter, as the competition of cluster 1.
var
  stall_req: array[cluster_t] of boolean;
  deadline: boolean;
  started: boolean;                             -- SEL holds a group
  stage: array[stage_t] of group_t;             -- cluster 1
  unsent: array[cluster_t] of 0..2;             -- misses left in O1
  queue: array[lane_t] of array[queue_index_t] of request_t;
  queue_count: array[lane_t] of depth_t;
  path: array[followed_lane_t] of array[return_age_t] of return_t;

-- HELPERS

function stall(): boolean;
begin
  return deadline | stall_req[0] | stall_req[1];
end;

-- Only the oldest request of a lane competes. The two with the lowest
-- slack win, the lower lane on a tie.
function beats(a: lane_t; b: lane_t): boolean;
begin
  return queue[a][0].slack < queue[b][0].slack
         | (queue[a][0].slack = queue[b][0].slack & a < b);
end;

procedure send(lane: lane_t);
var
  tail: depth_t;
begin
  tail := queue_count[lane];
  if tail = LANE_DEPTH then
    error "miss sent to a full lane queue";
  end;
  if lane / 2 = FOLLOWED then
    queue[lane][tail].position := 1;
  end;
  queue[lane][tail].slack := SLACK_START;
  queue_count[lane] := tail + 1;
end;

-- START

startstate
begin
  stall_req[0] := false;
  stall_req[1] := false;
  deadline := false;
  started := false;
  for s: stage_t do
    undefine stage[s];
    stage[s].valid := false;
  end;
  unsent[0] := 0;
  unsent[1] := 0;
  undefine queue;
  for l: lane_t do
    queue_count[l] := 0;
  end;
  for l: followed_lane_t do
    for a: return_age_t do
      undefine path[l][a];
      path[l][a].valid := false;
    end;
  end;
end;

-- CYCLE

-- One rule is one cycle and its closing edge. The bypasses and the cache
-- only decide whether a source misses, so the number of misses of each CR
-- evaluation is a free choice, and the lowest sources miss first. The
-- scheduler issues in every cycle that it may.
ruleset misses0: count_t; misses1: count_t do
  rule "cycle"
    ((stall() | !started) -> (misses0 = 0 & misses1 = 0))
  ==>
  var
    held: boolean;
    sends: array[lane_t] of boolean;
    grants: array[lane_t] of 0..1;
    taken: array[lane_t] of boolean;
    found: boolean;
    best: lane_t;
    urgent: boolean;
    misses: count_t;
    position: stage_t;
  begin
    held := stall();

    -- arbitration
    urgent := false;
    for l: lane_t do
      grants[l] := 0;
      sends[l] := false;
      taken[l] := false;
    end;
    for port: 0..1 do
      found := false;
      for l: lane_t do
        if queue_count[l] > 0 & !taken[l] then
          if !found then
            best := l;
            found := true;
          elsif beats(l, best) then
            best := l;
          end;
        end;
      end;
      if found then
        if grants[best] > 0 then
          error "two grants on one lane";
        end;
        if queue[best][0].slack = 0 then
          urgent := true;
        end;
        taken[best] := true;
        grants[best] := 1;
      end;
    end;

    -- Slack falls only in cycles with stall low, so a deadline stall ends
    -- once every request with slack 0 has been granted.
    if held & deadline & !urgent then
      error "deadline stall without a grant of slack 0";
    end;

    -- miss lanes
    for c: cluster_t do
      if held then
        -- the misses left in O1 go out in the stall cycle
        for k: 0..1 do
          if k < unsent[c] then
            sends[2 * c + k] := true;
          end;
        end;
        unsent[c] := 0;
        stall_req[c] := false;
      else
        if unsent[c] > 0 then
          error "misses left in O1 when it moves on";
        end;
        misses := c = 0 ? misses0 : misses1;
        for k: 0..1 do
          if k < misses then
            sends[2 * c + k] := true;
          end;
        end;
        if misses > 2 then
          unsent[c] := misses - 2;
        end;
        stall_req[c] := misses > 2;
      end;
    end;

    -- stages of cluster 1
    if held then
      -- SEL, CR and O1 to O7 hold, O8 takes a bubble
      undefine stage[STAGES];
      stage[STAGES].valid := false;
    else
      for s: stage_t do
        if s < STAGES then
          stage[STAGES + 1 - s] := stage[STAGES - s];
        end;
      end;
      undefine stage[1];
      stage[1].valid := started;
      if started then
        stage[1].pending := misses1;
        stage[1].shown := false;
      end;
      started := true;
    end;

    -- requests and returns follow their groups
    for l: followed_lane_t do
      for i: queue_index_t do
        if i < queue_count[l] then
          if queue[l][i].position = STAGES then
            error "a waiting request lost its group";
          end;
          if !held then
            queue[l][i].position := queue[l][i].position + 1;
          end;
        end;
      end;
      for a: return_age_t do
        if path[l][a].valid then
          if path[l][a].position = STAGES then
            error "a return missed its group";
          end;
          if !held then
            path[l][a].position := path[l][a].position + 1;
          end;
        end;
      end;
    end;

    -- return merge and read path
    for l: followed_lane_t do
      if path[l][RETURN_DELAY].valid then
        position := path[l][RETURN_DELAY].position;
        if !stage[position].valid then
          error "return for an empty stage";
        end;
        if stage[position].pending = 0 then
          error "return for a group that waits for no operand";
        end;
        stage[position].pending := stage[position].pending - 1;
      end;
      for a: return_age_t do
        if a < RETURN_DELAY then
          path[l][RETURN_DELAY + 1 - a] := path[l][RETURN_DELAY - a];
        end;
      end;
      undefine path[l][1];
      path[l][1].valid := false;
      if grants[l] > 0 then
        path[l][1].valid := true;
        path[l][1].position := queue[l][0].position;
      end;
    end;

    -- lane queues and deadline flip-flop
    -- The oldest request of a lane has the lowest slack, so the heads set
    -- the deadline flip-flop.
    deadline := false;
    for l: lane_t do
      if grants[l] > 0 then
        for i: queue_index_t do
          if i + 1 < queue_count[l] then
            queue[l][i] := queue[l][i + 1];
          end;
        end;
        queue_count[l] := queue_count[l] - 1;
        undefine queue[l][queue_count[l]];
      end;
      if !held then
        for i: queue_index_t do
          if i < queue_count[l] then
            if queue[l][i].slack = 0 then
              error "request missed its deadline";
            end;
            queue[l][i].slack := queue[l][i].slack - 1;
          end;
        end;
      end;
      if queue_count[l] > 0 then
        if queue[l][0].slack = 0 then
          deadline := true;
        end;
      end;
      if sends[l] then
        send(l);
      end;
    end;

    -- operand output of cluster 1
    if stage[STAGES].valid then
      if stage[STAGES].shown then
        error "operation driven on opnd_* twice";
      end;
      if stage[STAGES].pending > 0 then
        error "operation reaches O8 without all its operands";
      end;
      stage[STAGES].shown := true;
    end;
  end;
end;
