const
  LANES: 2;
  FAULTS: 3;
  PATTERNS: 2;
  GATES: 2;
  QUEUE_DEPTH: 2;
  -- the receive fifo holds three records in the top, but the three faults of the model can overflow
  -- only two places, so the model runs the same credit rule at a depth of two
  FIFO_DEPTH: 2;

type
  lane_t: 1..LANES;
  lane_choice_t: 0..LANES;
  fault_t: 0..FAULTS-1;
  scan_t: 0..FAULTS;
  pattern_t: 0..PATTERNS-1;
  count_t: 1..PATTERNS;
  gate_t: 0..GATES-1;
  counter_t: 0..GATES;
  position_t: 0..GATES+1;
  set_t: 0..(1 << FAULTS) - 1;
  lane_set_t: 0..(1 << LANES) - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  fifo_count_t: 0..FIFO_DEPTH;
  status_t: enum { detected, undetected };
  kind_t: enum { bubble, begin_packet, gate_packet, end_packet };

  packet_t: record
    kind: kind_t;
    pattern: pattern_t;
    gate: gate_t;
    carried: array [lane_t] of boolean;
    mark: array [lane_t] of boolean;
    stale: array [lane_t] of boolean;
  end;

  lane_state_t: record
    fault: fault_t;
    armed: boolean;
    live: boolean;
    clean: boolean;
    pending: boolean;
    wrapped: boolean;
    hit: boolean;
    count: count_t;
    kept: pattern_t;
    status: status_t;
    result: pattern_t;
    -- ghosts
    can_go_live: boolean;
    forced: boolean;
    site_seen: boolean;
    detected: array [pattern_t] of boolean;
    covered: array [pattern_t] of boolean;
  end;

  load_t: record
    valid: boolean;
    lane: lane_t;
    fault: fault_t;
  end;

  record_t: record
    fault: fault_t;
  end;

var
  -- compiler stream
  stream_pattern: pattern_t;
  stream_position: position_t;

  -- engine
  gate_counter: counter_t;
  waiting_mark: array [lane_t] of boolean;
  pipe: array [2..4] of packet_t;
  current: pattern_t;
  lanes: array [lane_t] of lane_state_t;
  rec_ready_1: boolean;
  rec_ready_2: boolean;

  -- fault list
  fault_count: scan_t;
  entry_pending: array [fault_t] of boolean;
  site_of: array [fault_t] of gate_t;

  -- fault manager and record merge
  scan: scan_t;
  read_valid: boolean;
  read_fault: fault_t;
  queue: array [0..QUEUE_DEPTH-1] of fault_t;
  queue_count: queue_count_t;
  busy: array [lane_t] of boolean;
  sideband: array [1..2] of load_t;
  fifo: array [0..FIFO_DEPTH-1] of record_t;
  fifo_count: fifo_count_t;
  done: boolean;

  -- ghosts
  issued: array [fault_t] of boolean;
  sent: array [fault_t] of boolean;

function member(set: set_t; index: 0..FAULTS-1): boolean;
begin
  return ((set >> index) & 1) = 1;
end;

function sending_lane(): lane_choice_t;
begin
  if rec_ready_2 then
    for l: lane_t do
      if lanes[l].pending then
        return l;
      end;
    end;
  end;
  return 0;
end;

function free(l: lane_t): boolean;
begin
  return !lanes[l].armed & !lanes[l].live & !lanes[l].pending;
end;

-- a detection needs the site forced earlier in the pattern or in this packet
function can_detect(l: lane_t): boolean;
begin
  if pipe[4].kind != gate_packet then
    return false;
  end;
  if !(lanes[l].live | (pipe[4].mark[l] & lanes[l].armed & lanes[l].clean)) then
    return false;
  end;
  return lanes[l].site_seen | site_of[lanes[l].fault] = pipe[4].gate;
end;

function record_correct(l: lane_t): boolean;
begin
  alias lane: lanes[l] do
    if lane.status = detected then
      if !lane.detected[lane.result] then
        return false;
      end;
      for q: pattern_t do
        if q < lane.result & (!lane.covered[q] | lane.detected[q]) then
          return false;
        end;
      end;
      return true;
    end;
    for q: pattern_t do
      if !lane.covered[q] | lane.detected[q] then
        return false;
      end;
    end;
    return true;
  end;
end;

procedure go_live(l: lane_t);
begin
  alias lane: lanes[l] do
    assert lane.can_go_live "lane goes live twice for one load, or with none";
    assert !lane.forced "lane goes live over values forced earlier in the pattern";
    lane.can_go_live := false;
    lane.armed := false;
    lane.clean := false;
    lane.live := true;
    lane.count := PATTERNS;
    lane.hit := false;
    lane.wrapped := current = 0;
    undefine lane.kept;
    lane.site_seen := false;
  end;
end;

procedure drop(l: lane_t; status: status_t; pattern: pattern_t);
begin
  alias lane: lanes[l] do
    lane.live := false;
    lane.pending := true;
    lane.status := status;
    if status = detected then
      lane.result := pattern;
    end;
    undefine lane.count;
    undefine lane.kept;
    undefine lane.hit;
    undefine lane.wrapped;
  end;
end;

procedure clear_lane(l: lane_t);
var
  clean: boolean;
  forced: boolean;
begin
  clean := lanes[l].clean;
  forced := lanes[l].forced;
  undefine lanes[l];
  lanes[l].armed := false;
  lanes[l].live := false;
  lanes[l].pending := false;
  lanes[l].clean := clean;
  lanes[l].forced := forced;
  lanes[l].can_go_live := false;
end;

procedure clear_packet(var packet: packet_t);
begin
  undefine packet;
  packet.kind := bubble;
end;

procedure start(count: scan_t; skipped: set_t; late_sites: set_t; stale_count: counter_t; unclean: lane_set_t;
                after_reset: boolean);
begin
  stream_pattern := 0;
  stream_position := 0;

  gate_counter := stale_count;

  -- the pattern left by an earlier campaign is undefined, so that any use of it before BEGIN 0 reaches E4 fails
  if after_reset then
    current := 0;
  else
    undefine current;
  end;

  for l: lane_t do
    waiting_mark[l] := false;
    lanes[l].clean := !member(unclean, l - 1);
    lanes[l].forced := !lanes[l].clean;
    clear_lane(l);
  end;
  for s: 2..4 do
    clear_packet(pipe[s]);
  end;
  rec_ready_1 := false;
  rec_ready_2 := false;

  fault_count := count;
  for f: fault_t do
    entry_pending[f] := true;
    site_of[f] := member(late_sites, f) ? GATES - 1 : 0;
    if f >= count then
      undefine site_of[f];
    elsif member(skipped, f) then
      entry_pending[f] := false;
      undefine site_of[f];
    end;
    issued[f] := false;
    sent[f] := false;
  end;
  scan := 0;
  read_valid := false;
  undefine read_fault;
  undefine queue;
  queue_count := 0;
  for l: lane_t do
    busy[l] := false;
  end;
  for s: 1..2 do
    undefine sideband[s];
    sideband[s].valid := false;
  end;
  undefine fifo;
  fifo_count := 0;
  done := false;
end;

ruleset count: scan_t; skipped: set_t; late_sites: set_t do
  startstate "campaign after reset"
  begin
    start(count, skipped, late_sites, 0, 0, true);
  end;
end;

-- an earlier campaign may have stopped in mid-pattern, leaving the gate count and some lanes not clean
ruleset late_sites: set_t; stale_count: counter_t; unclean: lane_set_t do
  startstate "campaign after an earlier one"
  begin
    start(FAULTS, 0, late_sites, stale_count, unclean, false);
  end;
end;

ruleset enter: boolean; detecting: lane_set_t; load_lane: lane_choice_t; drain: boolean do
  rule "cycle"
    !done
    & (!drain | fifo_count > 0)
    & (load_lane = 0 | (queue_count > 0 & (!busy[load_lane] | sending_lane() = load_lane)))
    & (detecting = 0 | forall l: lane_t do member(detecting, l - 1) -> can_detect(l) end)
  ==>
  var
    entering: packet_t;
    counter_next: counter_t;
    landing: load_t;
    landing_mark: boolean;
    sender: lane_choice_t;
    head: record_t;
    ready_now: boolean;
    credits: 0..FIFO_DEPTH+2;
  begin
    -- packet passes E1
    clear_packet(entering);
    counter_next := gate_counter;
    if enter then
      if stream_position = 0 then
        entering.kind := begin_packet;
        entering.pattern := stream_pattern;
        for l: lane_t do
          entering.carried[l] := lanes[l].armed;
        end;
        counter_next := 0;
      elsif stream_position <= GATES then
        entering.kind := gate_packet;
        entering.gate := stream_position - 1;
        for l: lane_t do
          entering.mark[l] := waiting_mark[l];
          entering.stale[l] := false;
          waiting_mark[l] := false;
        end;
        counter_next := stream_position;
      else
        entering.kind := end_packet;
      end;

      if stream_position = GATES + 1 then
        stream_position := 0;
        stream_pattern := (stream_pattern + 1) % PATTERNS;
      else
        stream_position := stream_position + 1;
      end;
    end;
    gate_counter := counter_next;

    -- go-live mark of a landing load
    landing := sideband[2];
    landing_mark := false;
    if landing.valid then
      landing_mark := lanes[landing.lane].clean & site_of[landing.fault] >= counter_next;
      cover "load behind a pattern that the lane ran" !lanes[landing.lane].clean & site_of[landing.fault] >= counter_next;
      cover "load lands as a begin that carries its lane reaches E4" pipe[4].kind = begin_packet & pipe[4].carried[landing.lane];
    end;

    -- record port
    sender := sending_lane();
    if sender != 0 then
      alias fault: lanes[sender].fault do
        assert record_correct(sender) "record does not give the lowest detecting pattern";
        assert !sent[fault] "second record for one fault";
        assert entry_pending[fault] "record for a fault that was not pending";
        sent[fault] := true;
        assert fifo_count < FIFO_DEPTH "receive fifo overflow";
        fifo[fifo_count].fault := fault;
        fifo_count := fifo_count + 1;
      end;
      clear_lane(sender);

      -- the top may load the lane again in the next cycle
      assert busy[sender] "record from a lane that the top holds free";
      busy[sender] := false;
    end;

    -- packet passes E4
    switch pipe[4].kind
    case begin_packet:
      current := pipe[4].pattern;
      for l: lane_t do
        cover "begin carries a lane dropped before it" pipe[4].carried[l] & !lanes[l].armed & !lanes[l].live;
        lanes[l].forced := false;
        if pipe[4].carried[l] & lanes[l].armed then
          go_live(l);
        end;
        if lanes[l].live then
          if current = 0 then
            lanes[l].wrapped := true;
          end;
          lanes[l].site_seen := false;
        else
          lanes[l].clean := true;
        end;
      end;

    case gate_packet:
      for l: lane_t do
        if pipe[4].mark[l] & lanes[l].armed & lanes[l].clean then
          cover "live at a mark in the last gate" pipe[4].gate = GATES - 1;
          go_live(l);
        end;
        if lanes[l].live then
          assert !pipe[4].stale[l] "live lane forced by a compare made before its load";
          lanes[l].forced := true;
          if site_of[lanes[l].fault] = pipe[4].gate then
            lanes[l].site_seen := true;
          end;
          if member(detecting, l - 1) then
            lanes[l].detected[current] := true;
            if lanes[l].wrapped then
              cover "detection after the wrap" lanes[l].hit;
              drop(l, detected, current);
            elsif !lanes[l].hit then
              lanes[l].hit := true;
              lanes[l].kept := current;
            end;
          end;
        end;
      end;

    case end_packet:
      for l: lane_t do
        if lanes[l].live then
          assert lanes[l].site_seen "end counts a pattern the lane was not live for";
          lanes[l].covered[current] := true;
          if lanes[l].count = 1 then
            if lanes[l].hit then
              cover "end drops with a kept pattern above zero" lanes[l].kept != 0;
              drop(l, detected, lanes[l].kept);
            else
              drop(l, undetected, 0);
            end;
          else
            lanes[l].count := lanes[l].count - 1;
          end;
        end;
      end;
    else
    end;

    -- load lands
    if landing.valid then
      alias lane: lanes[landing.lane] do
        assert free(landing.lane) "load into a lane that is not free";
        lane.fault := landing.fault;
        lane.armed := true;
        lane.can_go_live := true;
        lane.site_seen := false;
        for q: pattern_t do
          lane.detected[q] := false;
          lane.covered[q] := false;
        end;
      end;
      waiting_mark[landing.lane] := landing_mark;

      -- packets already compared hold the old site
      if entering.kind = gate_packet then
        entering.stale[landing.lane] := true;
      end;
      for s: 2..3 do
        if pipe[s].kind = gate_packet then
          pipe[s].stale[landing.lane] := true;
        end;
      end;
    end;

    pipe[4] := pipe[3];
    pipe[3] := pipe[2];
    pipe[2] := entering;

    -- credit for the record port
    credits := fifo_count;
    if sender != 0 then
      credits := credits - 1;
    end;
    if rec_ready_1 then
      credits := credits + 1;
    end;
    if rec_ready_2 then
      credits := credits + 1;
    end;
    ready_now := credits < FIFO_DEPTH;
    cover "receive fifo full" fifo_count = FIFO_DEPTH;
    cover "two lanes pending" forall l: lane_t do lanes[l].pending end;

    -- scanner read returns
    if read_valid then
      if entry_pending[read_fault] then
        assert queue_count < QUEUE_DEPTH "prefetch queue overflow";
        queue[queue_count] := read_fault;
        queue_count := queue_count + 1;
      end;
      read_valid := false;
      undefine read_fault;
    end;

    -- record write goes first
    undefine head;
    if drain then
      head := fifo[0];
      for i: 0..FIFO_DEPTH-1 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        end;
      end;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
      assert entry_pending[head.fault] "second list update for one fault";
      entry_pending[head.fault] := false;
    end;

    -- scanner reads the next entry
    if scan < fault_count
       & queue_count + (read_valid ? 1 : 0) < QUEUE_DEPTH
       & (!drain | head.fault % 2 != scan % 2) then
      read_valid := true;
      read_fault := scan;
      scan := scan + 1;
    end;

    -- load sideband
    sideband[2] := sideband[1];
    undefine sideband[1];
    sideband[1].valid := false;
    if load_lane != 0 then
      assert !issued[queue[0]] "fault loaded twice";
      issued[queue[0]] := true;
      sideband[1].valid := true;
      sideband[1].lane := load_lane;
      sideband[1].fault := queue[0];
      busy[load_lane] := true;
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;

    rec_ready_2 := rec_ready_1;
    rec_ready_1 := ready_now;

    -- campaign end
    if scan = fault_count & !read_valid & queue_count = 0
       & !sideband[1].valid & !sideband[2].valid & fifo_count = 0
       & (forall l: lane_t do !busy[l] end) then
      done := true;
    end;
  end;
end;

invariant "a fault in two lanes"
  forall l: lane_t do forall k: lane_t do
    (l != k & !free(l) & !free(k)) -> lanes[l].fault != lanes[k].fault
  end end;

invariant "done with work left"
  done ->
    (forall l: lane_t do free(l) & !waiting_mark[l] end)
    & (forall f: fault_t do (f < fault_count -> !entry_pending[f]) & (sent[f] -> f < fault_count) end);

liveness "campaign ends"
  done;
