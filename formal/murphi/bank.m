-- bank pipeline, two lanes, two banks, two ports of two slots

const
  LANES: 2;
  BANKS: 2;
  PORTS: 2;
  STAGES: 2;
  DEPTH: 1;
  HOST_LIMIT: 1;
  VERSIONS: 2;
  CONTEXTS: 2;
  DEMANDS: 2;

  -- reports reach one slot of one port, batches another port, host reads one row
  REPORT_PORT: 0;
  REPORT_SLOT: 0;
  BATCH_PORT: 1;
  READ_BANK: 0;
  READ_PORT: 0;

  -- one event of the link or the host per cycle
  EV_NONE: 0;
  EV_CLOSE: 1;
  EV_REPORT: EV_CLOSE + 2 * PORTS;
  EV_COMMIT: EV_REPORT + DEMANDS;
  EV_READ: EV_COMMIT + 1;
  EVENTS: EV_READ + 1;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  port_t: 0..PORTS-1;
  half_t: 0..1;
  stage_t: 0..STAGES-1;
  count_t: 0..BANKS;
  depth_t: 0..DEPTH;
  entry_t: 0..DEPTH-1;
  wait_t: 0..HOST_LIMIT+1;
  version_t: 0..VERSIONS-1;
  context_t: 0..CONTEXTS-1;
  demand_t: 0..DEMANDS;
  event_t: 0..EVENTS-1;
  who_t: 0..LANES+1;

  phase_t: enum { IDLE, PASS1, PASS2, PASS3, DRAIN };
  batch_state_t: enum { NONE, POSTED, APPLYING };

  -- slot s of port p is row p of bank s
  writeback_t: record
    slot: bank_t;
    id: version_t;
    context: context_t;
  end;

  lane_state_t: record
    phase: phase_t;
    port: port_t;
    dynamic: boolean;
    half: half_t;
    issued: count_t;
    received: count_t;
    first: array [bank_t] of version_t;
    expect: array [bank_t] of demand_t;
    queue: array [entry_t] of writeback_t;
    queued: depth_t;
  end;

  read_t: record
    valid: boolean;
    host: boolean;
    lane: lane_t;
    port: port_t;
    report: boolean;
    half: half_t;
    id: version_t;
    context: context_t;
    demand: demand_t;
  end;

  write_t: record
    valid: boolean;
    host: boolean;
    lane: lane_t;
    port: port_t;
    id: version_t;
    context: context_t;
  end;

  -- dynamic is the mode of the closed window waiting for its computation
  port_state_t: record
    open: half_t;
    ready: boolean;
    clearing: boolean;
    dynamic: boolean;
  end;

  host_read_t: record
    requesting: boolean;
    wait: wait_t;
  end;

  batch_t: record
    state: batch_state_t;
    version: version_t;
    next: count_t;
    wait: wait_t;
  end;

var
  id_mem: array [bank_t] of array [port_t] of version_t;
  context_mem: array [bank_t] of array [port_t] of context_t;
  report_mem: array [port_t] of array [half_t] of array [bank_t] of demand_t;

  lanes: array [lane_t] of lane_state_t;
  pipe: array [bank_t] of array [stage_t] of read_t;
  write_stage: array [bank_t] of write_t;
  rr_a: array [bank_t] of lane_t;
  rr_b: array [bank_t] of lane_t;
  ports: array [port_t] of port_state_t;
  host_read: host_read_t;
  batch: batch_t;

  -- history
  committed: array [port_t] of array [bank_t] of version_t;
  last_context: array [port_t] of array [bank_t] of context_t;
  accepted: array [port_t] of array [half_t] of array [bank_t] of demand_t;

function busy(l: lane_t): boolean;
begin
  return lanes[l].phase != IDLE;
end;

function computing(p: port_t): boolean;
begin
  return exists l: lane_t do busy(l) & lanes[l].port = p endexists;
end;

function reading(p: port_t; h: half_t): boolean;
begin
  return exists l: lane_t do
    busy(l) & lanes[l].port = p & lanes[l].dynamic & lanes[l].half = h
  endexists;
end;

function clear_pending(): boolean;
begin
  return exists p: port_t do ports[p].clearing endexists;
end;

function writes_back(l: lane_t): boolean;
begin
  return lanes[l].phase = PASS3 | (lanes[l].phase = PASS1 & !lanes[l].dynamic);
end;

-- pass 3 of port p starts at slot p
function sweep_slot(l: lane_t; index: count_t): bank_t;
begin
  if lanes[l].phase = PASS3 then
    return (lanes[l].port + index) % BANKS;
  end;
  return index;
end;

-- request register of a lane, a read that will write back needs its own queue entry
function requesting(l: lane_t): boolean;
begin
  alias lane: lanes[l] do
    if !(lane.phase = PASS1 | lane.phase = PASS3) | lane.issued = BANKS then
      return false;
    end;
    if writes_back(l) then
      return lane.queued + lane.issued - lane.received < DEPTH;
    end;
    return true;
  end;
end;

function held(p: port_t): boolean;
begin
  return batch.state != NONE & p = BATCH_PORT;
end;

function eligible(p: port_t): boolean;
begin
  return ports[p].ready & !held(p) & !computing(p);
end;

function free_lane(): who_t;
begin
  for l: lane_t do
    if !busy(l) then
      return l;
    end;
  end;
  return LANES;
end;

-- idle fields are undefined so that they do not split states

procedure clear_lane(l: lane_t);
begin
  undefine lanes[l];
  lanes[l].phase := IDLE;
  lanes[l].queued := 0;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_host_read();
begin
  undefine host_read;
  host_read.requesting := false;
end;

procedure clear_batch();
begin
  undefine batch;
  batch.state := NONE;
end;

procedure drain(l: lane_t);
begin
  alias lane: lanes[l] do
    lane.phase := DRAIN;
    undefine lane.issued;
    undefine lane.received;
    undefine lane.first;
    undefine lane.expect;
  end;
end;

-- row delivered by the crossbar, every read is taken as corrected
procedure deliver(b: bank_t);
begin
  alias r: pipe[b][STAGES-1]; lane: lanes[r.lane] do
    assert busy(r.lane) & lane.port = r.port "row delivered to a lane that does not compute its port";
    assert (lane.phase = PASS1 | lane.phase = PASS3) & lane.received < lane.issued "data without a read in flight";
    assert b = sweep_slot(r.lane, lane.received) "read data returned out of grant order";

    assert r.context = last_context[r.port][b] "computation read a context other than the last write-back";
    if lane.dynamic then
      assert r.report & r.half = lane.half "dynamic read without its report half";
      assert r.demand = lane.expect[b] "report read is not the last accepted in its window";
    else
      assert !r.report "static read of a report half";
    end;
    if lane.phase = PASS1 then
      assert r.id = committed[r.port][b] "computation read an uncommitted ID/SLA word";
      if lane.dynamic then
        lane.first[b] := r.id;
      end;
    else
      assert r.id = lane.first[b] "ID/SLA word changed between pass 1 and pass 3";
    end;

    if writes_back(r.lane) then
      assert lane.queued < DEPTH "write-back queue overflow";
      alias e: lane.queue[lane.queued] do
        e.slot := b;
        e.id := r.id;
        e.context := (r.context + 1) % CONTEXTS;
        last_context[r.port][b] := e.context;
      end;
      lane.queued := lane.queued + 1;
    end;
    lane.received := lane.received + 1;
  end;
end;

-- one engine cycle
procedure cycle(event: event_t; take: port_t);
var
  request: array [lane_t] of boolean;
  request_bank: array [lane_t] of bank_t;
  was_busy: array [lane_t] of boolean;
  drained: array [lane_t] of boolean;
  computing_before: array [port_t] of boolean;
  reading_open: array [port_t] of boolean;
  host_wants_a: boolean;
  host_wants_b: boolean;
  host_bank_b: bank_t;
  posted: boolean;
  dispatch: boolean;
  taker: who_t;
  sampled: array [bank_t] of read_t;
  winner: who_t;
  l: lane_t;
  p: port_t;
  stage: stage_t;
begin
  -- state at the start of the cycle
  for i: lane_t do
    request[i] := requesting(i);
    if request[i] then
      request_bank[i] := sweep_slot(i, lanes[i].issued);
    else
      undefine request_bank[i];
    end;
    was_busy[i] := busy(i);
    drained[i] := lanes[i].phase = DRAIN & lanes[i].queued = 0;
  end;
  for i: port_t do
    computing_before[i] := computing(i);
    reading_open[i] := reading(i, ports[i].open);
  end;
  host_wants_a := host_read.requesting;
  host_wants_b := batch.state = APPLYING;
  if host_wants_b then
    host_bank_b := batch.next;
  else
    undefine host_bank_b;
  end;
  posted := batch.state = POSTED;
  taker := free_lane();
  dispatch := taker != LANES & eligible(take);

  -- EBR read ahead of this cycle's write, host reads leave the model here
  for b: bank_t do
    sampled[b] := pipe[b][0];
    if pipe[b][0].valid & pipe[b][0].host then
      clear_read(sampled[b]);
    elsif pipe[b][0].valid then
      alias r: sampled[b] do
        assert !(write_stage[b].valid & write_stage[b].port = r.port) "lane read a row in the cycle it is written";
        r.id := id_mem[b][r.port];
        r.context := context_mem[b][r.port];
        if r.report then
          assert !(r.half = ports[r.port].open & !ports[r.port].clearing) "lane read the open window's half";
          r.demand := report_mem[r.port][r.half][b];
        end;
      end;
    end;
  end;

  -- EBR write from port B
  for b: bank_t do
    alias w: write_stage[b] do
      if w.valid then
        if w.host then
          assert !computing_before[w.port] "host write during a computation of its port";
        else
          assert was_busy[w.lane] & lanes[w.lane].port = w.port "row written by a lane that does not compute its port";
          context_mem[b][w.port] := w.context;
        end;
        assert w.id = committed[w.port][b] "ID/SLA write is older than the committed word";
        id_mem[b][w.port] := w.id;
      end;
      clear_write(w);
    end;
  end;

  -- port B arbiter, lanes round-robin and the host last until it has waited its limit
  for b: bank_t do
    winner := LANES + 1;
    if host_wants_b & host_bank_b = b & batch.wait = HOST_LIMIT then
      winner := LANES;
    else
      for k: lane_t do
        l := (rr_b[b] + k) % LANES;
        if winner = LANES + 1 & lanes[l].queued > 0 & lanes[l].queue[0].slot = b then
          winner := l;
        end;
      end;
      if winner = LANES + 1 & host_wants_b & host_bank_b = b then
        winner := LANES;
      end;
    end;

    if winner = LANES then
      alias w: write_stage[b] do
        w.valid := true;
        w.host := true;
        w.port := BATCH_PORT;
        w.id := batch.version;
      end;
      batch.next := batch.next + 1;
      batch.wait := 0;
      if batch.next = BANKS then
        clear_batch();
      end;
    elsif winner < LANES then
      l := winner;
      alias w: write_stage[b] do
        w.valid := true;
        w.host := false;
        w.lane := l;
        w.port := lanes[l].port;
        w.id := lanes[l].queue[0].id;
        w.context := lanes[l].queue[0].context;
      end;
      for k: entry_t do
        if k + 1 < lanes[l].queued then
          lanes[l].queue[k] := lanes[l].queue[k + 1];
        end;
      end;
      lanes[l].queued := lanes[l].queued - 1;
      undefine lanes[l].queue[lanes[l].queued];
      rr_b[b] := (l + 1) % LANES;
    end;
    if winner != LANES & host_wants_b & host_bank_b = b then
      batch.wait := batch.wait + 1;
    end;
  end;

  -- crossbar delivery and pipeline shift
  for b: bank_t do
    if pipe[b][STAGES-1].valid then
      deliver(b);
    end;
    stage := STAGES - 1;
    while stage > 1 do
      pipe[b][stage] := pipe[b][stage - 1];
      stage := stage - 1;
    end;
    pipe[b][1] := sampled[b];
    clear_read(pipe[b][0]);
  end;

  -- port A arbiter, lanes round-robin and the host last until it has waited its limit
  for b: bank_t do
    winner := LANES + 1;
    if host_wants_a & READ_BANK = b & host_read.wait = HOST_LIMIT then
      winner := LANES;
    else
      for k: lane_t do
        l := (rr_a[b] + k) % LANES;
        if winner = LANES + 1 & request[l] & request_bank[l] = b then
          winner := l;
        end;
      end;
      if winner = LANES + 1 & host_wants_a & READ_BANK = b then
        winner := LANES;
      end;
    end;

    if winner = LANES then
      alias r: pipe[b][0] do
        r.valid := true;
        r.host := true;
        r.port := READ_PORT;
      end;
      clear_host_read();
    elsif winner < LANES then
      l := winner;
      alias r: pipe[b][0] do
        r.valid := true;
        r.host := false;
        r.lane := l;
        r.port := lanes[l].port;
        r.report := lanes[l].dynamic;
        if r.report then
          r.half := lanes[l].half;
        end;
      end;
      lanes[l].issued := lanes[l].issued + 1;
      rr_a[b] := (l + 1) % LANES;
    end;
    if winner != LANES & host_wants_a & READ_BANK = b then
      host_read.wait := host_read.wait + 1;
    end;
  end;

  -- lane passes
  for i: lane_t do
    alias lane: lanes[i] do
      switch lane.phase
      case PASS1:
        if lane.received = BANKS & lane.dynamic then
          lane.phase := PASS2;
          lane.issued := 0;
          lane.received := 0;
        elsif lane.received = BANKS then
          drain(i);
        end;
      case PASS2:
        lane.phase := PASS3;
      case PASS3:
        if lane.received = BANKS then
          drain(i);
        end;
      case DRAIN:
        if drained[i] then
          clear_lane(i);
        end;
      else
      end;
    end;
  end;

  -- ingest clear, after the computation that reads the half has ended
  for i: port_t do
    if ports[i].clearing & !reading_open[i] then
      assert !reading(i, ports[i].open) "ingest cleared a half under computation";
      for b: bank_t do
        report_mem[i][ports[i].open][b] := 0;
      end;
      ports[i].clearing := false;
    end;
  end;

  -- link or host event
  if event >= EV_CLOSE & event < EV_REPORT then
    p := (event - EV_CLOSE) / 2;
    alias port: ports[p] do
      port.ready := true;
      port.clearing := true;
      port.open := 1 - port.open;
      port.dynamic := (event - EV_CLOSE) % 2 = 1;
      for b: bank_t do
        accepted[p][port.open][b] := 0;
      end;
    end;
  elsif event >= EV_REPORT & event < EV_COMMIT then
    alias h: ports[REPORT_PORT].open do
      assert !reading(REPORT_PORT, h) "ingest wrote a half under computation";
      report_mem[REPORT_PORT][h][REPORT_SLOT] := event - EV_REPORT + 1;
      accepted[REPORT_PORT][h][REPORT_SLOT] := event - EV_REPORT + 1;
    end;
  elsif event = EV_COMMIT then
    batch.state := POSTED;
  elsif event = EV_READ then
    host_read.requesting := true;
    host_read.wait := 0;
  end;

  -- posted batch, applied between computations of its port
  if posted & !computing_before[BATCH_PORT] then
    batch.state := APPLYING;
    batch.version := (committed[BATCH_PORT][0] + 1) % VERSIONS;
    batch.next := 0;
    batch.wait := 0;
    for b: bank_t do
      committed[BATCH_PORT][b] := batch.version;
    end;
  end;

  -- dispatch to the first free lane
  if dispatch then
    alias lane: lanes[taker]; port: ports[take] do
      lane.phase := PASS1;
      lane.port := take;
      lane.dynamic := port.dynamic;
      lane.issued := 0;
      lane.received := 0;
      lane.queued := 0;
      if port.dynamic then
        lane.half := 1 - port.open;
        for b: bank_t do
          lane.expect[b] := accepted[take][lane.half][b];
        end;
      end;
      port.ready := false;
      undefine port.dynamic;
    end;
  end;
end;

-- rules

function event_allowed(event: event_t): boolean;
begin
  if event = EV_NONE then
    return true;
  elsif event < EV_REPORT then
    return !ports[(event - EV_CLOSE) / 2].ready & !clear_pending();
  elsif event < EV_COMMIT then
    return !clear_pending();
  elsif event = EV_COMMIT then
    return batch.state = NONE;
  end;
  return !host_read.requesting;
end;

-- take names the port a free lane takes, and is 0 when there is no choice
function take_allowed(take: port_t): boolean;
begin
  if free_lane() != LANES & eligible(take) then
    return true;
  end;
  return take = 0 & !(free_lane() != LANES & exists p: port_t do eligible(p) endexists);
end;

startstate "reset"
begin
  for b: bank_t do
    for p: port_t do
      id_mem[b][p] := 0;
      context_mem[b][p] := 0;
    end;
    for k: stage_t do
      clear_read(pipe[b][k]);
    end;
    clear_write(write_stage[b]);
    rr_a[b] := 0;
    rr_b[b] := 0;
  end;
  for l: lane_t do
    clear_lane(l);
  end;
  for p: port_t do
    undefine ports[p];
    ports[p].open := 0;
    ports[p].ready := false;
    ports[p].clearing := false;
    for h: half_t do
      for b: bank_t do
        report_mem[p][h][b] := 0;
        accepted[p][h][b] := 0;
      end;
    end;
    for b: bank_t do
      committed[p][b] := 0;
      last_context[p][b] := 0;
    end;
  end;
  clear_host_read();
  clear_batch();
end;

ruleset event: event_t; take: port_t do
  rule "cycle"
    event_allowed(event) & take_allowed(take)
  ==>
  begin
    cycle(event, take);
  end;
end;

-- checks

invariant "two lanes compute one port"
  !(busy(0) & busy(1) & lanes[0].port = lanes[1].port);

invariant "batch applied during a computation of its port"
  !(batch.state = APPLYING & computing(BATCH_PORT));

invariant "host read waited past its bound"
  !host_read.requesting | host_read.wait <= HOST_LIMIT;

invariant "host write waited past its bound"
  batch.state != APPLYING | batch.wait <= HOST_LIMIT;

-- scenarios that must be reached

cover "lanes meet on a bank"
  requesting(0) & requesting(1) & sweep_slot(0, lanes[0].issued) = sweep_slot(1, lanes[1].issued);

cover "host read wins over a lane"
  host_read.requesting & host_read.wait = HOST_LIMIT
  & exists l: lane_t do requesting(l) & sweep_slot(l, lanes[l].issued) = READ_BANK endexists;

cover "host read meets a write of its row"
  pipe[READ_BANK][0].valid & pipe[READ_BANK][0].host
  & write_stage[READ_BANK].valid & write_stage[READ_BANK].port = READ_PORT;

cover "clear waits for a computation"
  exists p: port_t do ports[p].clearing & reading(p, ports[p].open) endexists;

cover "window closes during a computation of its port"
  exists p: port_t do ports[p].ready & computing(p) endexists;

cover "batch waits for a computation"
  batch.state = POSTED & computing(BATCH_PORT);

cover "lane stalls on a full write-back queue"
  exists l: lane_t do
    (lanes[l].phase = PASS1 | lanes[l].phase = PASS3) & writes_back(l) & lanes[l].issued < BANKS
    & !requesting(l)
  endexists;

cover "static computation while its half is cleared"
  exists l: lane_t do
    lanes[l].phase = PASS1 & !lanes[l].dynamic & ports[lanes[l].port].clearing
  endexists;

cover "computation reads a report"
  exists l: lane_t do
    lanes[l].phase = PASS3 & lanes[l].port = REPORT_PORT & lanes[l].expect[REPORT_SLOT] = DEMANDS
  endexists;
