const
  CLUSTERS: 2;
  SOURCES: 4;           -- two slots of two sources
  LANE_DEPTH: 6;        -- four and five overflow
  STAGES: 8;            -- O1 to O8
  RETURN_DELAY: 4;      -- grant to merge
  SLACK_START: 2;
  FOLLOWED: CLUSTERS - 1;  -- lowest lane priority
  TAP_DEPTH: 8;         -- capture tag pipeline
  OWN_HOLD: 5;          -- last stage held with the producer, own slice
  FAR_HOLD: 4;          -- the same for another slice

type
  -- One start state for each kind of traffic, and in hint and burst traffic
  -- for each kind of hinted source. Hint, burst and mixed traffic give every
  -- group of the followed cluster one hinted source once its producer is in
  -- flight, and mixed traffic lets each group choose its kind. In burst and
  -- mixed traffic the results of one slice break the burst limit and the
  -- other clusters never miss, nor does any cluster in mixed traffic.
  -- Elsewhere the results keep the limit, so the write buffer never reaches
  -- its high-water mark.
  traffic_t: enum {MISS_TRAFFIC, HINT_TRAFFIC, BURST_TRAFFIC, MIXED_TRAFFIC};

  cluster_t: 0..CLUSTERS-1;
  lane_t: 0..2*CLUSTERS-1;
  position_t: 0..STAGES;  -- 0 is SEL
  stage_t: 1..STAGES;
  count_t: 0..SOURCES;
  slack_t: 0..SLACK_START;
  depth_t: 0..LANE_DEPTH;
  queue_index_t: 0..LANE_DEPTH-1;
  return_age_t: 1..RETURN_DELAY;
  followed_lane_t: 2*FOLLOWED..2*FOLLOWED+1;
  tap_index_t: 0..TAP_DEPTH-1;
  distance_t: 0..STAGES+2;  -- accepted groups since a group's acceptance

  hint_t: enum {UNHINTED, WAITING, CAPTURED};

  -- A group holds the number of operands still to come. A request, return
  -- or capture holds the stage of its group, which stands for the group
  -- number.
  group_t: record
    valid: boolean;
    pending: count_t;     -- operands still to come
    shown: boolean;       -- driven on opnd_* already
    hint: hint_t;
  end;

  request_t: record
    position: stage_t;    -- followed cluster only
    slack: slack_t;
  end;

  return_t: record
    valid: boolean;
    position: stage_t;
  end;

  -- A far source reads a register of another slice, written by a producer
  -- three groups ahead in another cluster. That group is accepted with the
  -- followed group three ahead and moves with it, so the model takes the
  -- result of the followed group for it. A near source reads the own slice
  -- and the result of the group two ahead.
  tap_t: record
    valid: boolean;
    position: position_t;
    far: boolean;
  end;

  -- A result of the followed cluster holds the distance of its producer,
  -- counted in accepted groups like a stage number.
  result_t: record
    valid: boolean;
    distance: distance_t;
  end;

-- Every cluster reads one slice, because a request waits only for the
-- requests that compete for its own slice. The groups of the followed
-- cluster are followed from SEL to O8. The others have the same rules, take
-- the same number of misses in a cycle and are followed up to the arbiter,
-- as its competition.
var
  traffic: traffic_t;
  far_reads: boolean;                           -- far sources, hint and burst
  stall_req: array[cluster_t] of boolean;
  deadline: boolean;
  high_water: boolean;                          -- write-buffer stall request
  stage: array[position_t] of group_t;          -- followed cluster
  in_flight: 0..STAGES+1;                       -- accepted, not yet driven
  unsent: array[cluster_t] of 0..2;             -- misses left in O1
  queue: array[lane_t] of array[queue_index_t] of request_t;
  queue_count: array[lane_t] of depth_t;
  path: array[followed_lane_t] of array[return_age_t] of return_t;
  taps: array[tap_index_t] of tap_t;            -- capture tag pipeline
  arrival: result_t;                            -- first level, this cycle
  broadcast: result_t;                          -- second level, this cycle

-- HELPERS

function stall(): boolean;
begin
  if deadline | high_water then
    return true;
  end;
  for c: cluster_t do
    if stall_req[c] then
      return true;
    end;
  end;
  return false;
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

procedure clear_group(position: position_t);
begin
  undefine stage[position];
  stage[position].valid := false;
  stage[position].hint := UNHINTED;
end;

-- A core reset empties every register of the model, the capture's tag
-- pipeline and the write buffer included. The results in flight to the
-- readers go with it.
procedure reset();
begin
  for c: cluster_t do
    stall_req[c] := false;
    unsent[c] := 0;
  end;
  deadline := false;
  high_water := false;
  for p: position_t do
    clear_group(p);
  end;
  in_flight := 0;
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
  for k: tap_index_t do
    undefine taps[k];
    taps[k].valid := false;
  end;
  undefine arrival;
  arrival.valid := false;
  undefine broadcast;
  broadcast.valid := false;
end;

function undriven(): 0..STAGES+1;
var
  count: 0..STAGES+1;
begin
  count := 0;
  for p: position_t do
    if stage[p].valid & !stage[p].shown then
      count := count + 1;
    end;
  end;
  return count;
end;

function capturing(): boolean;
begin
  return exists k: tap_index_t do taps[k].valid end;
end;

function tap_holds(k: tap_index_t): boolean;
begin
  return k <= (taps[k].far ? FAR_HOLD : OWN_HOLD);
end;

-- the result that a capture in this cycle needs
function served(k: tap_index_t): boolean;
begin
  if taps[k].far then
    return broadcast.valid & broadcast.distance = taps[k].position + 3;
  end;
  return arrival.valid & arrival.distance = taps[k].position + 2;
end;

function entries_of(position: position_t): 0..TAP_DEPTH;
var
  count: 0..TAP_DEPTH;
begin
  count := 0;
  for k: tap_index_t do
    if taps[k].valid & taps[k].position = position then
      count := count + 1;
    end;
  end;
  return count;
end;

-- misses a cycle of each other cluster
function competing_limit(): count_t;
begin
  switch traffic
  case MISS_TRAFFIC:
    return SOURCES;
  case HINT_TRAFFIC:
    return 1;
  else
    return 0;
  end;
end;

-- START

ruleset kind: traffic_t; far: boolean do
  startstate
  begin
    traffic := kind;
    far_reads := far & kind != MISS_TRAFFIC & kind != MIXED_TRAFFIC;
    reset();
  end;
end;

-- CYCLE

-- One rule is one cycle and its closing edge. The bypasses and the cache
-- only decide whether a source misses, so the number of misses of each CR
-- evaluation is a free choice, and the lowest sources miss first. A hinted
-- source raises no miss. The scheduler issues in every cycle that it may.
ruleset competing: count_t; misses: count_t; burst: boolean; far: boolean do
  rule "cycle"
    (burst -> (traffic = BURST_TRAFFIC | traffic = MIXED_TRAFFIC))
    & (traffic = MIXED_TRAFFIC | far = far_reads)
    & (traffic = MIXED_TRAFFIC -> misses = 0)
    & competing <= competing_limit()
    & ((stall() | !stage[0].valid) -> (competing = 0 & misses = 0))
    & (stage[0].hint = WAITING -> misses < SOURCES)
  ==>
  var
    held: boolean;
    sends: array[lane_t] of boolean;
    grants: array[lane_t] of 0..1;
    taken: array[lane_t] of boolean;
    found: boolean;
    best: lane_t;
    urgent: boolean;
    cluster_misses: count_t;
    position: stage_t;
    target: position_t;
    departed: result_t;
  begin
    held := stall();
    undefine departed;
    departed.valid := stage[STAGES].valid;
    if departed.valid then
      departed.distance := STAGES;
    end;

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
        cluster_misses := c = FOLLOWED ? misses : competing;
        for k: 0..1 do
          if k < cluster_misses then
            sends[2 * c + k] := true;
          end;
        end;
        if cluster_misses > 2 then
          unsent[c] := cluster_misses - 2;
        end;
        stall_req[c] := cluster_misses > 2;
      end;
    end;

    -- stages of the followed cluster
    if held then
      -- SEL, CR and O1 to O7 hold, O8 takes a bubble
      clear_group(STAGES);
    else
      for s: stage_t do
        stage[STAGES + 1 - s] := stage[STAGES - s];
      end;
      if stage[1].valid then
        stage[1].pending := misses;
        stage[1].shown := false;
      end;
      clear_group(0);
      stage[0].valid := true;
      stage[0].pending := 0;
      stage[0].shown := false;
      in_flight := in_flight + 1;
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

    -- late bypass capture
    -- An entry finds its group by number, so its position moves with the
    -- operand stages. The entry itself holds with them only while the
    -- producer is held too, and runs in real cycles once the producer has
    -- left, so the capture at the end writes whichever stage holds the group
    -- after the edge.
    if traffic != MISS_TRAFFIC then
      for k: tap_index_t do
        if taps[k].valid & !held then
          taps[k].position := taps[k].position + 1;
        end;
      end;

      if taps[TAP_DEPTH - 1].valid then
        target := taps[TAP_DEPTH - 1].position;
        if !stage[target].valid
           | stage[target].hint != WAITING
           | exists k: tap_index_t do
               k < TAP_DEPTH - 1 & taps[k].valid & taps[k].position = target
             end then
          error "capture written into another group";
        end;
        stage[target].hint := CAPTURED;
        undefine taps[TAP_DEPTH - 1];
        taps[TAP_DEPTH - 1].valid := false;
      end;

      for k: tap_index_t do
        if k < TAP_DEPTH - 1 then
          if taps[TAP_DEPTH - 2 - k].valid
             & !(held & tap_holds(TAP_DEPTH - 2 - k)) then
            if taps[TAP_DEPTH - 1 - k].valid then
              error "two entries in one tag stage";
            end;
            taps[TAP_DEPTH - 1 - k] := taps[TAP_DEPTH - 2 - k];
            undefine taps[TAP_DEPTH - 2 - k];
            taps[TAP_DEPTH - 2 - k].valid := false;
          end;
        end;
      end;

      -- The producer of a near source is in O1 at acceptance, and that of a
      -- far source in O2. Right after a core reset there may be none, and
      -- the source is then not hinted.
      if !held & stage[far ? 3 : 2].valid then
        if taps[0].valid then
          error "two entries in one tag stage";
        end;
        stage[0].hint := WAITING;
        taps[0].valid := true;
        taps[0].position := 0;
        taps[0].far := far;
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

    -- write buffer
    -- Results beyond the burst limit can hold the buffer at nine or ten
    -- entries, one more or one fewer at each edge, so once it has filled
    -- the stall request can take any value at any edge.
    high_water := burst;

    -- operand output of the followed cluster
    if stage[STAGES].valid then
      if stage[STAGES].shown then
        error "operation driven on opnd_* twice";
      end;
      if stage[STAGES].pending > 0 then
        error "operation reaches O8 without all its operands";
      end;
      if stage[STAGES].hint = WAITING then
        error "operation leaves with its hinted source unserved";
      end;
      stage[STAGES].shown := true;
      in_flight := in_flight - 1;
    end;

    -- results of one-cycle units
    -- A result arrives in the cycle after its operation has left O8 and is
    -- in the broadcast register in the cycle after that.
    if traffic != MISS_TRAFFIC then
      broadcast := arrival;
      arrival := departed;
      if !held then
        if arrival.valid then
          arrival.distance := arrival.distance + 1;
        end;
        if broadcast.valid then
          broadcast.distance := broadcast.distance + 1;
        end;
      end;
    end;
  end;
end;

-- A core reset holds stall high and drops every operation in flight with
-- its capture. Miss traffic leaves it out, so that its runs keep the check
-- that every state has a successor.
rule "core reset"
  traffic != MISS_TRAFFIC
==>
begin
  reset();
end;

-- Every entry of the tag pipeline has its own waiting group. It is level
-- with the group up to its hold stage and may run ahead only beyond it.
invariant "capture follows its group"
  forall k: tap_index_t do
    taps[k].valid
    -> (stage[taps[k].position].valid
        & stage[taps[k].position].hint = WAITING
        & entries_of(taps[k].position) = 1
        & taps[k].position <= k
        & (taps[k].position < k
           -> taps[k].position > (taps[k].far ? FAR_HOLD : OWN_HOLD)))
  end
  & forall p: position_t do
    stage[p].valid & stage[p].hint = WAITING -> entries_of(p) = 1
  end;

invariant "no capture in SEL or O1 to O4"
  taps[TAP_DEPTH - 1].valid -> taps[TAP_DEPTH - 1].position >= 5;

-- A near source takes its producer's result from the first level in C, and
-- a far source from the second level.
invariant "hinted reader finds its result"
  taps[TAP_DEPTH - 1].valid -> served(TAP_DEPTH - 1);

-- Every accepted operation is driven once, unless a core reset drops it.
invariant "operations are neither lost nor doubled"
  in_flight = undriven();

-- Every stall cause is reached with a capture in flight, and the capture
-- reaches O8 and the lowest stage of each kind of source.

cover "excess-miss stall with a capture in flight"
  capturing() & exists c: cluster_t do stall_req[c] end;

cover "deadline stall with a capture in flight"
  capturing() & deadline;

cover "write-buffer stall with a capture in flight"
  capturing() & high_water;

cover "capture held with its producer"
  stall() & exists k: tap_index_t do taps[k].valid & tap_holds(k) end;

cover "capture into O8"
  taps[TAP_DEPTH - 1].valid & taps[TAP_DEPTH - 1].position = STAGES - 1
  & !stall();

cover "near capture into O6"
  taps[TAP_DEPTH - 1].valid & !taps[TAP_DEPTH - 1].far
  & taps[TAP_DEPTH - 1].position = 6 & stall();

cover "far capture into O5"
  taps[TAP_DEPTH - 1].valid & taps[TAP_DEPTH - 1].far
  & taps[TAP_DEPTH - 1].position = 5 & stall();
