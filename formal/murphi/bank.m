-- bank pipeline, two lanes, two banks, two ports of two slots

const
  LANES: 2;
  BANKS: 2;
  PORTS: 2;
  DEPTH: 1;
  HOST_LIMIT: 1;
  VERSIONS: 2;
  CONTEXTS: 2;
  DEMANDS: 2;

  -- the model is checked in two runs, one with reports and one with batches, corrections and
  -- host reads
  REPORTS: true;
  BATCHES: true;
  CORRECTIONS: true;
  HOST_READS: true;

  -- reports reach one slot of one port, batches another port, host reads one ID word
  REPORT_PORT: 0;
  REPORT_SLOT: 0;
  BATCH_PORT: 1;
  READ_BANK: 0;
  READ_PORT: 1;

  -- slot 1 of port 0 is invalid, and the sweeps read and write it back as the others
  INVALID_PORT: 0;
  INVALID_SLOT: 1;

  -- a host write is accepted six cycles after the one before
  HOST_PACE: 6;

  -- one event of the link or the host per cycle, or a report judged in the cycle in which its
  -- window closes for a dynamic computation
  EV_NONE: 0;
  EV_CLOSE: 1;
  EV_REPORT: EV_CLOSE + 2 * PORTS;
  EV_COMMIT: EV_REPORT + DEMANDS;
  EV_READ: EV_COMMIT + 1;
  EV_REPORT_CLOSE: EV_READ + 1;
  EVENTS: EV_REPORT_CLOSE + DEMANDS;

  NOBODY: LANES + 1;
  HOST: LANES;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  port_t: 0..PORTS-1;
  half_t: 0..1;
  count_t: 0..BANKS;
  requests_t: 0..2;
  depth_t: 0..DEPTH;
  entry_t: 0..DEPTH-1;
  wait_t: 0..HOST_LIMIT+3;
  version_t: 0..VERSIONS-1;
  context_t: 0..CONTEXTS-1;
  demand_t: 0..DEMANDS;
  event_t: 0..EVENTS-1;
  who_t: 0..LANES+1;
  write_stage_t: 1..4;
  pace_t: 0..HOST_PACE;

  phase_t: enum { IDLE, PASS1, PASS2, PASS3, DRAIN };
  batch_state_t: enum { NONE, POSTED, APPLYING };

  -- slot s of port p is row p of bank s
  writeback_t: record
    slot: bank_t;
    context: context_t;
  end;

  -- issued counts the reads put into the request queue of two entries, of
  -- which requests are waiting; the head is the oldest. Of the queued
  -- write-backs, the first presented are in the head and the register behind
  -- it, the others in the RAM, and written counts the port B grants that the
  -- lane has seen. passed says that the lane lost port A in a cycle the lanes
  -- could use and has not been granted since.
  lane_state_t: record
    phase: phase_t;
    port: port_t;
    dynamic: boolean;
    half: half_t;
    issued: count_t;
    requests: requests_t;
    received: count_t;
    first: array [bank_t] of version_t;
    expect: array [bank_t] of demand_t;
    queue: array [entry_t] of writeback_t;
    queued: depth_t;
    presented: requests_t;
    written: count_t;
    passed: boolean;
  end;

  -- a read from its grant to its data; fix says that its ID word may still
  -- be corrected, that is, no host write of the row has reached the EBR since
  -- the read
  read_t: record
    who: who_t;
    port: port_t;
    report: boolean;
    half: half_t;
    id: version_t;
    context: context_t;
    demand: demand_t;
    fix: boolean;
  end;

  write_t: record
    who: who_t;
    port: port_t;
    id: version_t;
    context: context_t;
  end;

  -- ready is the control register that lets the correction write, coded says
  -- that the check bits register holds the code of the register's word
  correction_t: record
    valid: boolean;
    port: port_t;
    id: version_t;
    ready: boolean;
    coded: boolean;
  end;

  -- dynamic is the mode of the closed window waiting for its computation
  port_state_t: record
    open: half_t;
    ready: boolean;
    clearing: boolean;
    dynamic: boolean;
  end;

  -- wait counts every cycle from the arrival at the bank, held cycles too. The read
  -- arrives with the event and joins the arbitration in the next cycle, with the
  -- bank's registered hold.
  host_read_t: record
    requesting: boolean;
    wait: wait_t;
    hold: boolean;
    held_once: boolean;
  end;

  -- a report judged against the open window, written in the next cycle
  judged_t: record
    valid: boolean;
    half: half_t;
    demand: demand_t;
  end;

  -- since counts the cycles from the acceptance of the last write
  batch_t: record
    state: batch_state_t;
    version: version_t;
    next: count_t;
    since: pace_t;
  end;

var
  id_mem: array [bank_t] of array [port_t] of version_t;
  context_mem: array [bank_t] of array [port_t] of context_t;
  report_mem: array [port_t] of array [half_t] of array [bank_t] of demand_t;

  lanes: array [lane_t] of lane_state_t;
  -- grant register, address register and data stage of each bank
  granted: array [bank_t] of read_t;
  address: array [bank_t] of read_t;
  data: array [bank_t] of read_t;
  -- port B of the context memory, and of the ID memory for the host
  write_stage: array [bank_t] of array [write_stage_t] of write_t;
  host_write: array [bank_t] of array [write_stage_t] of write_t;
  correction: array [bank_t] of correction_t;
  turn_a: array [bank_t] of lane_t;
  turn_b: array [bank_t] of lane_t;
  ports: array [port_t] of port_state_t;
  host_read: host_read_t;
  host_read_done: boolean;
  batch: batch_t;
  judged: judged_t;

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

function slot_valid(p: port_t; b: bank_t): boolean;
begin
  return !(p = INVALID_PORT & b = INVALID_SLOT);
end;

-- the SECDED stage checks and counts every word of a lane's row, but only the ID
-- word of a host read, which alone is held against writes
function checks_context(who: who_t): boolean;
begin
  return who != HOST;
end;

-- pass 3 of port p starts at slot p
function sweep_slot(l: lane_t; index: count_t): bank_t;
begin
  if lanes[l].phase = PASS3 then
    return (lanes[l].port + index) % BANKS;
  end;
  return index;
end;

-- grants seen by a lane, registered at the banks in the cycle before
function read_granted(l: lane_t): boolean;
begin
  return exists b: bank_t do granted[b].who = l endexists;
end;

function write_granted(l: lane_t): boolean;
begin
  return exists b: bank_t do write_stage[b][1].who = l endexists;
end;

-- the request a bank arbiter sees: the head, or the request behind a head
-- granted in the cycle before
function request_index(l: lane_t): count_t;
begin
  if read_granted(l) then
    return lanes[l].issued - lanes[l].requests + 1;
  end;
  return lanes[l].issued - lanes[l].requests;
end;

function requesting(l: lane_t): boolean;
begin
  if !busy(l) | lanes[l].phase = DRAIN | lanes[l].phase = PASS2 then
    return false;
  end;
  if read_granted(l) then
    return lanes[l].requests = 2;
  end;
  return lanes[l].requests >= 1;
end;

function may_issue(l: lane_t): boolean;
begin
  return (lanes[l].phase = PASS1 | lanes[l].phase = PASS3) & lanes[l].issued < BANKS;
end;

-- a read that will write back enters the request queue only while the lane's
-- credits at the start of the cycle, which count its write-back queue, its
-- reads in flight and its requests, are fewer than the queue depth
function credit_full(l: lane_t): boolean;
begin
  alias lane: lanes[l] do
    return may_issue(l) & writes_back(l) & lane.queued + lane.issued - lane.received >= DEPTH;
  end;
end;

-- slot and context of the write-back queue's head, or of the entry behind it
function entry_slot(l: lane_t; index: requests_t): bank_t;
begin
  for k: entry_t do
    if k = index then
      return lanes[l].queue[k].slot;
    end;
  end;
  error "no write-back entry behind the head";
end;

function entry_context(l: lane_t; index: requests_t): context_t;
begin
  for k: entry_t do
    if k = index then
      return lanes[l].queue[k].context;
    end;
  end;
  error "no write-back entry behind the head";
end;

-- no lane has a request for bank b at the head of its queue or behind it
function lanes_idle(b: bank_t): boolean;
begin
  return !exists l: lane_t do
    (lanes[l].phase = PASS1 | lanes[l].phase = PASS3)
    & ((lanes[l].requests >= 1 & sweep_slot(l, lanes[l].issued - lanes[l].requests) = b)
       | (lanes[l].requests = 2 & sweep_slot(l, lanes[l].issued - lanes[l].requests + 1) = b))
  endexists;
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

function host_writing(): boolean;
begin
  return exists b: bank_t do exists s: write_stage_t do host_write[b][s].who != NOBODY endexists endexists;
end;

-- idle fields are undefined so that they do not split states

procedure clear_lane(l: lane_t);
begin
  undefine lanes[l];
  lanes[l].phase := IDLE;
  lanes[l].queued := 0;
  lanes[l].presented := 0;
  lanes[l].requests := 0;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.who := NOBODY;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.who := NOBODY;
end;

procedure clear_correction(var c: correction_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_host_read();
begin
  undefine host_read;
  host_read.requesting := false;
end;

procedure clear_judged();
begin
  undefine judged;
  judged.valid := false;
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

-- row delivered by the crossbar
procedure deliver(b: bank_t);
begin
  alias r: data[b]; lane: lanes[r.who] do
    assert busy(r.who) & lane.port = r.port "row delivered to a lane that does not compute its port";
    assert (lane.phase = PASS1 | lane.phase = PASS3) & lane.received < lane.issued - lane.requests
      "data without a read in flight";
    assert b = sweep_slot(r.who, lane.received) "read data returned out of grant order";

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

    if writes_back(r.who) then
      assert lane.queued < DEPTH "write-back queue overflow";
      alias e: lane.queue[lane.queued] do
        e.slot := b;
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
  request_head: array [lane_t] of boolean;
  seen_read: array [lane_t] of boolean;
  seen_write: array [lane_t] of boolean;
  request_b: array [lane_t] of boolean;
  request_bank_b: array [lane_t] of bank_t;
  drained: array [lane_t] of boolean;
  computing_before: array [port_t] of boolean;
  reading_open: array [port_t] of boolean;
  host_wants_a: boolean;
  posted: boolean;
  dispatch: boolean;
  taker: who_t;
  sampled: array [bank_t] of read_t;
  grant_a: array [bank_t] of who_t;
  grant_b: array [bank_t] of who_t;
  fix_lands: array [bank_t] of boolean;
  refill: array [lane_t] of boolean;
  full: array [lane_t] of boolean;
  passed_next: array [lane_t] of boolean;
  request_entry_b: array [lane_t] of requests_t;
  correction_free: array [bank_t] of boolean;
  next_hold: boolean;
  waiting: boolean;
  forced: boolean;
  winner: who_t;
  l: lane_t;
  p: port_t;
  close: 0..2*PORTS-1;
begin
  -- state at the start of the cycle
  for i: lane_t do
    seen_read[i] := read_granted(i);
    seen_write[i] := write_granted(i);
    request[i] := requesting(i);
    if request[i] then
      request_head[i] := request_index(i) = lanes[i].issued - lanes[i].requests;
      request_bank[i] := sweep_slot(i, request_index(i));
    else
      undefine request_head[i];
      undefine request_bank[i];
    end;
    if seen_write[i] then
      request_b[i] := lanes[i].presented = 2;
      request_entry_b[i] := 1;
    else
      request_b[i] := lanes[i].presented >= 1;
      request_entry_b[i] := 0;
    end;
    if request_b[i] then
      request_bank_b[i] := entry_slot(i, request_entry_b[i]);
    else
      undefine request_bank_b[i];
      undefine request_entry_b[i];
    end;
    -- the RAM refills the head or the register behind it, one entry per cycle
    refill[i] := lanes[i].queued > lanes[i].presented & (seen_write[i] | lanes[i].presented < 2);
    full[i] := credit_full(i);
    drained[i] := lanes[i].phase = DRAIN & lanes[i].queued = 0;
  end;
  for i: port_t do
    computing_before[i] := computing(i);
    reading_open[i] := reading(i, ports[i].open);
  end;
  host_wants_a := host_read.requesting;
  posted := batch.state = POSTED;
  taker := free_lane();
  dispatch := taker != LANES & eligible(take);

  -- EBR read from the address registers, ahead of this cycle's writes
  for b: bank_t do
    correction_free[b] := !correction[b].valid;
    fix_lands[b] := correction[b].valid & correction[b].ready & host_write[b][4].who = NOBODY
                    & address[b].who = NOBODY;
    sampled[b] := address[b];
    if address[b].who != NOBODY then
      alias r: sampled[b] do
        r.id := id_mem[b][r.port];
        r.fix := !(host_write[b][4].who != NOBODY & host_write[b][4].port = r.port);
        if r.who = HOST then
          assert r.fix & !(fix_lands[b] & correction[b].port = r.port) "host read meets a write of its word";
        else
          assert !(write_stage[b][4].who != NOBODY & write_stage[b][4].port = r.port)
                 & r.fix & !(fix_lands[b] & correction[b].port = r.port)
            "lane read a row in the cycle it is written";
          r.context := context_mem[b][r.port];
          if r.report then
            assert !(r.half = ports[r.port].open & !ports[r.port].clearing) "lane read the open window's half";
            r.demand := report_mem[r.port][r.half][b];
          end;
        end;
        if checks_context(r.who) then
          assert !(write_stage[b][4].who != NOBODY & write_stage[b][4].port = r.port)
            "read counts a word written in its EBR cycle";
        end;
      end;
    end;
  end;

  -- EBR writes from port B
  for b: bank_t do
    alias w: write_stage[b][4] do
      if w.who != NOBODY then
        context_mem[b][w.port] := w.context;
      end;
    end;
    alias w: host_write[b][4] do
      if w.who != NOBODY then
        assert !computing_before[w.port] "host write during a computation of its port";
        assert w.id = committed[w.port][b] "ID/SLA write is older than the committed word";
        id_mem[b][w.port] := w.id;
        -- a host write cancels the corrections of its row that it would outdate
        if data[b].who != NOBODY & data[b].port = w.port then
          data[b].fix := false;
        end;
        if correction[b].valid & correction[b].port = w.port then
          clear_correction(correction[b]);
        end;
      end;
    end;
    if fix_lands[b] then
      assert correction[b].coded "correction written with stale check bits";
      assert correction[b].id = id_mem[b][correction[b].port] "correction puts back an older ID/SLA word";
      id_mem[b][correction[b].port] := correction[b].id;
      clear_correction(correction[b]);
    end;
  end;

  -- port B arbiters of the context memories, the lanes in turn from the lane with the first
  -- turn, which moves on in every cycle
  for b: bank_t do
    grant_b[b] := NOBODY;
    for k: lane_t do
      l := (turn_b[b] + k) % LANES;
      if grant_b[b] = NOBODY & request_b[l] & request_bank_b[l] = b then
        grant_b[b] := l;
      end;
    end;
    turn_b[b] := (turn_b[b] + 1) % LANES;
  end;

  -- port A arbiters, the lanes in turn as at port B, the host when no lane has a request for
  -- the bank or after its wait. A forced host read holds the lanes and their turn off in the
  -- cycle of its grant, and a cycle in which a write holds it goes to the lanes.
  for i: lane_t do
    if busy(i) then
      passed_next[i] := request[i] & lanes[i].passed;
    end;
  end;
  -- the hold of the next cycle, from the host write accepted in the cycle before, which
  -- reaches the EBR with a read granted then
  next_hold := host_write[READ_BANK][1].who != NOBODY & host_write[READ_BANK][1].port = READ_PORT;
  for b: bank_t do
    waiting := host_wants_a & READ_BANK = b;
    forced := waiting & host_read.wait > HOST_LIMIT & !host_read.hold;
    winner := NOBODY;
    if forced then
      winner := HOST;
    else
      for k: lane_t do
        l := (turn_a[b] + k) % LANES;
        if winner = NOBODY & request[l] & request_bank[l] = b then
          winner := l;
        end;
      end;
      if winner = NOBODY & waiting & !host_read.hold & lanes_idle(b) then
        winner := HOST;
      end;
    end;
    assert winner != NOBODY | !exists i: lane_t do request[i] & request_bank[i] = b endexists
      "lane request ungranted without a host grant";
    grant_a[b] := winner;
    if winner < LANES then
      if seen_read[winner] then
        assert !request_head[winner] "read request granted twice";
      end;
    end;
    if !forced then
      for i: lane_t do
        if request[i] & request_bank[i] = b then
          if lanes[i].passed then
            assert turn_a[b] = i "waiting lane without the first turn";
          end;
          passed_next[i] := winner != i;
        end;
      end;
    end;
    turn_a[b] := (turn_a[b] + (forced ? 0 : 1)) % LANES;
    if winner != HOST & host_wants_a & READ_BANK = b then
      assert !(waiting & host_read.wait > HOST_LIMIT & !host_read.hold) "forced host read neither held nor granted";
      if waiting & host_read.wait > HOST_LIMIT then
        assert !host_read.held_once "forced host read held twice";
        host_read.held_once := true;
      end;
      if host_read.wait < HOST_LIMIT + 3 then
        host_read.wait := host_read.wait + 1;
      end;
      host_read.hold := next_hold;
    end;
  end;

  -- crossbar delivery, corrections and pipeline shift
  for b: bank_t do
    if data[b].who < LANES then
      deliver(b);
    end;
    if correction[b].valid then
      correction[b].ready := true;
      correction[b].coded := true;
    end;
    if CORRECTIONS & data[b].who != NOBODY & data[b].fix & correction_free[b] then
      correction[b].valid := true;
      correction[b].port := data[b].port;
      correction[b].id := data[b].id;
      correction[b].ready := false;
      correction[b].coded := false;
    end;
    data[b] := sampled[b];
    address[b] := granted[b];
    if address[b].who = HOST then
      address[b].port := READ_PORT;
    elsif address[b].who != NOBODY then
      l := address[b].who;
      address[b].port := lanes[l].port;
      address[b].report := lanes[l].dynamic;
      if address[b].report then
        address[b].half := lanes[l].half;
      end;
    end;
    clear_read(granted[b]);
    granted[b].who := grant_a[b];

    for s: write_stage_t do
      if s < 4 then
        write_stage[b][5 - s] := write_stage[b][4 - s];
        host_write[b][5 - s] := host_write[b][4 - s];
      end;
    end;
    clear_write(write_stage[b][1]);
    clear_write(host_write[b][1]);
    if grant_b[b] != NOBODY then
      l := grant_b[b];
      alias w: write_stage[b][1] do
        w.who := l;
        w.port := lanes[l].port;
        w.context := entry_context(l, request_entry_b[l]);
      end;
    end;
  end;
  if grant_a[READ_BANK] = HOST then
    clear_host_read();
    host_read_done := true;
  end;

  -- a batch writes one row at a time, at the pace of the host port, and ends when its
  -- last write has reached the EBR
  if batch.state = APPLYING then
    if batch.next = BANKS then
      if !host_writing() then
        clear_batch();
      end;
    elsif batch.next = 0 | batch.since = HOST_PACE then
      alias w: host_write[batch.next][1] do
        w.who := HOST;
        w.port := BATCH_PORT;
        w.id := batch.version;
      end;
      batch.next := batch.next + 1;
      batch.since := 1;
    else
      batch.since := batch.since + 1;
    end;
  end;

  -- lanes see their grants and move on
  for i: lane_t do
    alias lane: lanes[i] do
      if busy(i) then
        lane.passed := passed_next[i];
      end;
      if seen_read[i] then
        lane.requests := lane.requests - 1;
      end;
      if seen_write[i] then
        lane.written := lane.written + 1;
        for k: entry_t do
          if k + 1 < lane.queued then
            lane.queue[k] := lane.queue[k + 1];
          end;
        end;
        lane.queued := lane.queued - 1;
        lane.presented := lane.presented - 1;
        undefine lane.queue[lane.queued];
      end;
      if refill[i] then
        lane.presented := lane.presented + 1;
      end;
      if lane.requests < 2 & may_issue(i) & !full[i] then
        lane.requests := lane.requests + 1;
        lane.issued := lane.issued + 1;
      end;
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
          assert lane.written = BANKS "computation ended with a slot not written back";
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

  -- the report judged in the cycle before
  if judged.valid then
    assert !reading(REPORT_PORT, judged.half) "ingest wrote a half under computation";
    report_mem[REPORT_PORT][judged.half][REPORT_SLOT] := judged.demand;
    clear_judged();
  end;

  -- link or host event; a report is judged against the window that was open before a close
  -- in the same cycle
  if event >= EV_REPORT & event < EV_COMMIT | event >= EV_REPORT_CLOSE then
    alias h: ports[REPORT_PORT].open do
      assert !reading(REPORT_PORT, h) "ingest wrote a half under computation";
      judged.valid := true;
      judged.half := h;
      if event >= EV_REPORT_CLOSE then
        judged.demand := event - EV_REPORT_CLOSE + 1;
      else
        judged.demand := event - EV_REPORT + 1;
      end;
      accepted[REPORT_PORT][h][REPORT_SLOT] := judged.demand;
    end;
  end;
  if event >= EV_CLOSE & event < EV_REPORT | event >= EV_REPORT_CLOSE then
    if event >= EV_REPORT_CLOSE then
      close := 2 * REPORT_PORT + 1;
    else
      close := event - EV_CLOSE;
    end;
    p := close / 2;
    alias port: ports[p] do
      port.ready := true;
      port.clearing := true;
      port.open := 1 - port.open;
      port.dynamic := close % 2 = 1;
      for b: bank_t do
        accepted[p][port.open][b] := 0;
      end;
    end;
  elsif event = EV_COMMIT then
    batch.state := POSTED;
  elsif event = EV_READ then
    -- the event's cycle is the read's first cycle at the bank, in which the bank compares it
    -- and requests nothing
    host_read.requesting := true;
    host_read.wait := 1;
    host_read.hold := next_hold;
    host_read.held_once := false;
  end;

  -- posted batch, applied between computations of its port
  if posted & !computing_before[BATCH_PORT] then
    batch.state := APPLYING;
    batch.version := (committed[BATCH_PORT][0] + 1) % VERSIONS;
    batch.next := 0;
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
      lane.presented := 0;
      lane.requests := 0;
      lane.written := 0;
      lane.passed := false;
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
    return REPORTS & !clear_pending();
  elsif event = EV_COMMIT then
    return BATCHES & batch.state = NONE;
  elsif event = EV_READ then
    return HOST_READS & !host_read.requesting & !host_read_done;
  end;
  return REPORTS & !ports[REPORT_PORT].ready & !clear_pending();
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
    clear_read(granted[b]);
    clear_read(address[b]);
    clear_read(data[b]);
    for s: write_stage_t do
      clear_write(write_stage[b][s]);
      clear_write(host_write[b][s]);
    end;
    clear_correction(correction[b]);
    turn_a[b] := 0;
    turn_b[b] := 0;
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
  host_read_done := false;
  clear_batch();
  clear_judged();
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
  !host_read.requesting | host_read.wait <= HOST_LIMIT + 2;

-- scenarios that must be reached

cover "lane that lost waits while a forced host read holds the lanes off"
  !HOST_READS | exists l: lane_t do
    busy(l) & lanes[l].passed & requesting(l) & sweep_slot(l, request_index(l)) = READ_BANK
    & host_read.requesting & host_read.wait > HOST_LIMIT & !host_read.hold
  endexists;

cover "correction waits for its check bits"
  !CORRECTIONS | exists b: bank_t do correction[b].valid & !correction[b].ready endexists;

cover "write-back waits in the queue RAM"
  exists l: lane_t do lanes[l].queued > lanes[l].presented endexists;

cover "lanes meet on a bank"
  requesting(0) & requesting(1) & sweep_slot(0, request_index(0)) = sweep_slot(1, request_index(1));

cover "host read wins over a lane"
  !HOST_READS | host_read.requesting & host_read.wait = HOST_LIMIT + 1 & !host_read.hold
  & exists l: lane_t do requesting(l) & sweep_slot(l, request_index(l)) = READ_BANK endexists;

cover "host read meets a write-back of its row"
  !HOST_READS | address[READ_BANK].who = HOST & write_stage[READ_BANK][4].who != NOBODY
  & write_stage[READ_BANK][4].port = READ_PORT;

cover "host read held by a write of its word"
  !BATCHES | host_read.requesting & host_read.hold;

cover "correction cancelled by a host write"
  !BATCHES | !CORRECTIONS | exists b: bank_t do correction[b].valid & host_write[b][4].who != NOBODY
    & host_write[b][4].port = correction[b].port endexists;

cover "correction waits for a read"
  !CORRECTIONS | exists b: bank_t do correction[b].valid & host_write[b][4].who = NOBODY & address[b].who != NOBODY
  endexists;

cover "lane granted in consecutive cycles"
  exists l: lane_t do read_granted(l) & requesting(l) endexists;

cover "clear waits for a computation"
  exists p: port_t do ports[p].clearing & reading(p, ports[p].open) endexists;

cover "window closes during a computation of its port"
  exists p: port_t do ports[p].ready & computing(p) endexists;

cover "batch waits for a computation"
  !BATCHES | batch.state = POSTED & computing(BATCH_PORT);

cover "lane stalls on a full write-back queue"
  exists l: lane_t do
    (lanes[l].phase = PASS1 | lanes[l].phase = PASS3) & writes_back(l) & lanes[l].issued < BANKS
    & lanes[l].requests = 0 & credit_full(l)
  endexists;

cover "invalid slot written back"
  exists b: bank_t do
    write_stage[b][4].who != NOBODY & !slot_valid(write_stage[b][4].port, b)
  endexists;

cover "static computation while its half is cleared"
  exists l: lane_t do
    lanes[l].phase = PASS1 & !lanes[l].dynamic & ports[lanes[l].port].clearing
  endexists;

cover "report judged before its window closed written after the close"
  !REPORTS | judged.valid & judged.half != ports[REPORT_PORT].open;

cover "computation reads a report"
  !REPORTS | exists l: lane_t do
    lanes[l].phase = PASS3 & lanes[l].port = REPORT_PORT & lanes[l].expect[REPORT_SLOT] = DEMANDS
  endexists;
