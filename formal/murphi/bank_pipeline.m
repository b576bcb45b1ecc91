-- bank pipeline of the engine, one firing of rule "cycle" per engine cycle

const
  LANES: 2;
  BANKS: 2;
  PORTS: 2;
  QUEUE: 2;
  HOST_WAIT: 1;
  HOST_PACE: 6;
  STALL_LIMIT: 3;

  -- the early take dispatches a window four cycles after its close at the earliest; the model
  -- keeps that wait only after a close in whose cycle a report of the port was judged, and
  -- otherwise dispatches in the next cycle
  DISPATCH_WAIT: 3;

  -- the full model is too large for one run, so it is checked in six configurations; in one
  -- of them a host read arrives only while a batch of its port is written, and in another,
  -- with one port, a host read of the report row arrives only while a report is judged or
  -- waits to be written
  REPORTS: true;
  BATCHES: false;
  CORRECTIONS: false;
  CONTEXT_READS: false;
  CONFIG_READS: false;
  REPORT_READS: false;
  READS_IN_BATCHES: false;
  READS_IN_REPORTS: false;

  HOST: LANES;
  NOBODY: LANES + 1;

type
  lane_t: 0..LANES-1;
  who_t: 0..LANES;
  tag_t: 0..LANES+1;
  bank_t: 0..BANKS-1;
  port_t: 0..PORTS-1;
  half_t: 0..1;
  win_t: 0..3;
  count_t: 0..BANKS;
  read_stage_t: 1..3;
  write_stage_t: 1..4;
  ingest_stage_t: 1..3;
  request_count_t: 0..2;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  wait_t: 0..HOST_WAIT+2;
  stall_t: 0..STALL_LIMIT;
  settle_t: 0..DISPATCH_WAIT;
  pace_t: 0..HOST_PACE;

  -- config stands for the ID and SLA words, which are written the same way
  kind_t: enum { CONTEXT, CONFIG, REPORT };

  report_t: record
    present: boolean;
    win: win_t;
  end;

  -- stage 1 is the grant register and stage 2 the address register. The EBR
  -- is read as a read leaves stage 2, and stage 3 stands for the EBR output
  -- register and the SECDED register. In stage 3, fix says that the config
  -- word read may still be corrected, and old that a host write of it has
  -- landed since the read.
  read_t: record
    who: tag_t;
    fix: boolean;
    old: boolean;
  end;

  -- stage 1 is the grant register, and the EBR is written as a write leaves
  -- stage 4
  write_t: record
    who: tag_t;
    port: port_t;
  end;

  -- ready is the control register that lets the correction write, coded says
  -- that the check bits register holds the code of the register's word
  correction_t: record
    valid: boolean;
    port: port_t;
    old: boolean;
    ready: boolean;
    coded: boolean;
  end;

  -- contents are kept relative to what the engine has committed: a context
  -- row is ahead while its write-back is on the way, a config row is new while
  -- a batch of its port is being written
  bank_rec_t: record
    context_ahead: array [port_t] of boolean;
    config_new: array [port_t] of boolean;
    report: array [port_t] of array [half_t] of report_t;
    read: array [read_stage_t] of read_t;
    write: array [write_stage_t] of write_t;
    host_write: array [write_stage_t] of write_t;
    correction: correction_t;
    turn_a: lane_t;
    turn_b: lane_t;
  end;

  phase_t: enum { IDLE, PASS1, PASS2, PASS3, SWEEP, DRAIN };
  seen_t: enum { UNREAD, ABSENT, PRESENT };

  -- slot s of a port lives in bank s; issued counts the reads put into the
  -- request queue, requests the reads in it, and the head is the oldest.
  -- The write-back queue holds count entries, of which the first presented
  -- are in the head and the register behind it and the others in the RAM.
  -- staged holds the write-back of a static sweep on its way to the queue.
  -- passed says that the lane lost port A in a cycle the lanes could use and
  -- has not been granted since.
  lane_rec_t: record
    phase: phase_t;
    port: port_t;
    dynamic: boolean;
    win: win_t;
    issued: count_t;
    requests: request_count_t;
    returned: count_t;
    seen: array [bank_t] of seen_t;
    queue: array [queue_index_t] of bank_t;
    count: queue_count_t;
    presented: request_count_t;
    staged: boolean;
    staged_bank: bank_t;
    passed: boolean;
    stall: stall_t;
  end;

  ingest_kind_t: enum { NO_WRITE, REPORT_WRITE, CLEAR_HALF };

  ingest_write_t: record
    kind: ingest_kind_t;
    port: port_t;
    bank: bank_t;
    half: half_t;
    win: win_t;
  end;

  -- age counts the cycles from the arrival at the bank and wait the cycles from the
  -- next one, in which the read joins the arbitration, held cycles too. hold is the
  -- bank's registered hold, which a read has only from that cycle on.
  host_read_t: record
    valid: boolean;
    granted: boolean;
    port: port_t;
    kind: kind_t;
    half: half_t;
    joined: boolean;
    hold: boolean;
    wait: wait_t;
    age: wait_t;
    held_once: boolean;
  end;

  -- since counts the cycles from the acceptance of the last write
  batch_t: record
    valid: boolean;
    port: port_t;
    applying: boolean;
    next: count_t;
    since: pace_t;
  end;

var
  bank: array [bank_t] of bank_rec_t;
  lane: array [lane_t] of lane_rec_t;

  open: array [port_t] of win_t;
  ready: array [port_t] of boolean;
  settle: array [port_t] of settle_t;
  clearing: array [port_t] of boolean;
  judged: ingest_write_t;
  presented: ingest_write_t;
  ingest: array [ingest_stage_t] of ingest_write_t;

  host_read: host_read_t;
  host_read_done: boolean;
  batch: batch_t;

  chosen: boolean;
  pick: port_t;
  dynamic: boolean;
  corrected: array [bank_t] of boolean;

function computing(p: port_t): boolean;
begin
  return exists l: lane_t do lane[l].phase != IDLE & lane[l].port = p end;
end;

-- a static computation reads no report half
function reading_half(p: port_t; h: half_t): boolean;
begin
  return exists l: lane_t do lane[l].phase != IDLE & lane[l].port = p & lane[l].dynamic & lane[l].win % 2 = h end;
end;

function computing_window(p: port_t; w: win_t): boolean;
begin
  return exists l: lane_t do lane[l].phase != IDLE & lane[l].port = p & lane[l].dynamic & lane[l].win = w end;
end;

-- a computation of the half that has read its report row in bank b, or any row
function read_report(p: port_t; h: half_t; b: bank_t; any: boolean): boolean;
begin
  return exists l: lane_t do
    lane[l].phase != IDLE & lane[l].port = p & lane[l].dynamic & lane[l].win % 2 = h
    & (lane[l].phase != PASS1 | (any ? exists k: bank_t do lane[l].seen[k] != UNREAD end
                                     : lane[l].seen[b] != UNREAD))
  end;
end;

-- the rotating start of port p is slot p, so pass 3 runs in both orders
function sweep_bank(l: lane_t; i: count_t): bank_t;
begin
  if lane[l].phase = PASS3 then
    return (lane[l].port + i) % BANKS;
  else
    return i % BANKS;
  end;
end;

function writes_back(l: lane_t): boolean;
begin
  return lane[l].phase = PASS3 | lane[l].phase = SWEEP;
end;

function reading(l: lane_t): boolean;
begin
  return lane[l].phase = PASS1 | lane[l].phase = PASS3 | lane[l].phase = SWEEP;
end;

-- grants seen by a lane, registered at the banks in the cycle before
function read_granted(l: lane_t): boolean;
begin
  return exists k: bank_t do bank[k].read[1].who = l end;
end;

function write_granted(l: lane_t): boolean;
begin
  return exists k: bank_t do bank[k].write[1].who = l end;
end;

-- a lane puts a write-back read into its request queue only while its credits
-- at the start of the cycle, which count the write-back queue, the reads in
-- flight and the requests, are fewer than the queue depth
function credit_full(l: lane_t): boolean;
begin
  return reading(l) & writes_back(l)
         & lane[l].count + (lane[l].staged ? 1 : 0) + (lane[l].issued - lane[l].returned) >= QUEUE;
end;

-- no lane has a request for bank k at the head of its queue or behind it
function lanes_idle(k: bank_t): boolean;
begin
  return !exists l: lane_t do
    (lane[l].requests >= 1 & sweep_bank(l, lane[l].issued - lane[l].requests) = k)
    | (lane[l].requests = 2 & sweep_bank(l, lane[l].issued - lane[l].requests + 1) = k)
  end;
end;

function eligible(p: port_t): boolean;
begin
  return ready[p] & !computing(p) & !(batch.valid & batch.port = p) & settle[p] = 0;
end;

function dispatching(): boolean;
begin
  return (exists l: lane_t do lane[l].phase = IDLE end) & (exists p: port_t do eligible(p) end);
end;

-- a read that may be corrected reaches the SECDED stage
function correcting(k: bank_t): boolean;
begin
  return bank[k].read[3].who != NOBODY & bank[k].read[3].fix & !bank[k].correction.valid;
end;

function choice_needed(): boolean;
begin
  return dispatching() | exists k: bank_t do correcting(k) end;
end;

function read_port(k: bank_t; s: read_stage_t): port_t;
begin
  if bank[k].read[s].who = HOST then
    return host_read.port;
  end;
  return lane[bank[k].read[s].who].port;
end;

-- the correction register writes in a cycle in which no host write lands and
-- port A reads nothing
function correction_lands(k: bank_t): boolean;
begin
  alias bk: bank[k] do
    return bk.correction.valid & bk.correction.ready & bk.host_write[4].who = NOBODY
           & bk.read[2].who = NOBODY;
  end;
end;

-- a read and a write of one row of one EBR in one cycle collide
function lane_collides(l: lane_t; b: bank_t): boolean;
var hit: boolean;
begin
  alias bk: bank[b] do
    hit := bk.write[4].who != NOBODY & bk.write[4].port = lane[l].port;
    hit := hit | (bk.host_write[4].who != NOBODY & bk.host_write[4].port = lane[l].port);
    hit := hit | (correction_lands(b) & bk.correction.port = lane[l].port);
  end;
  alias iw: ingest[3] do
    if lane[l].dynamic & iw.kind = CLEAR_HALF then
      hit := hit | (iw.port = lane[l].port & iw.half = lane[l].win % 2);
    elsif lane[l].dynamic & iw.kind = REPORT_WRITE then
      hit := hit | (iw.port = lane[l].port & iw.half = lane[l].win % 2 & iw.bank = b);
    end;
  end;
  return hit;
end;

function host_collides(b: bank_t): boolean;
var hit: boolean;
begin
  alias bk: bank[b] do
    if host_read.kind = CONTEXT then
      hit := bk.write[4].who != NOBODY & bk.write[4].port = host_read.port;
    elsif host_read.kind = CONFIG then
      hit := (bk.host_write[4].who != NOBODY & bk.host_write[4].port = host_read.port)
             | (correction_lands(b) & bk.correction.port = host_read.port);
    else
      hit := false;
      alias iw: ingest[3] do
        if iw.kind = CLEAR_HALF then
          hit := iw.port = host_read.port & iw.half = host_read.half;
        elsif iw.kind = REPORT_WRITE then
          hit := iw.port = host_read.port & iw.half = host_read.half & iw.bank = b;
        end;
      end;
    end;
  end;
  return hit;
end;

-- the SECDED stage checks, counts and corrects every word of a lane's row, but only
-- the word of the host's table, which alone is held against writes
function checks_word(who: tag_t; kind: kind_t): boolean;
begin
  return who != HOST | kind = host_read.kind;
end;

-- the hold of the next cycle: a read granted then reaches the EBR together with
-- the write-back in stage 1 now, the host write in stage 1 now and the ingest
-- write presented now
function hold_next(k: bank_t; iw: ingest_write_t): boolean;
var hold: boolean;
begin
  alias bk: bank[k] do
    if host_read.kind = CONTEXT then
      hold := bk.write[1].who != NOBODY & bk.write[1].port = host_read.port;
    elsif host_read.kind = CONFIG then
      hold := bk.host_write[1].who != NOBODY & bk.host_write[1].port = host_read.port;
    else
      hold := false;
      if iw.kind = CLEAR_HALF then
        hold := iw.port = host_read.port & iw.half = host_read.half;
      elsif iw.kind = REPORT_WRITE then
        hold := iw.port = host_read.port & iw.half = host_read.half & iw.bank = k;
      end;
    end;
  end;
  return hold;
end;

procedure rebase_write(var w: ingest_write_t; p: port_t);
begin
  if w.kind = REPORT_WRITE & w.port = p then
    w.win := (w.win + 2) % 4;
  end;
end;

-- window numbers of a port are shifted by two when its open window reaches 2,
-- which keeps every half and removes states that differ only by the shift
procedure rebase(p: port_t);
begin
  open[p] := 0;
  for l: lane_t do
    if lane[l].phase != IDLE & lane[l].port = p then
      lane[l].win := (lane[l].win + 2) % 4;
    end;
  end;
  for b: bank_t do
    for h: half_t do
      if bank[b].report[p][h].present then
        bank[b].report[p][h].win := (bank[b].report[p][h].win + 2) % 4;
      end;
    end;
  end;
  rebase_write(judged, p);
  rebase_write(presented, p);
  for s: ingest_stage_t do
    rebase_write(ingest[s], p);
  end;
end;

function behind_head(l: lane_t): bank_t;
begin
  for i: queue_index_t do
    if i = 1 then
      return lane[l].queue[i];
    end;
  end;
  error "no entry behind the head";
end;

procedure enqueue(l: lane_t; b: bank_t);
begin
  assert lane[l].count < QUEUE "write-back queue overflow";
  lane[l].queue[lane[l].count] := b;
  lane[l].count := lane[l].count + 1;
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

procedure clear_ingest(var w: ingest_write_t);
begin
  undefine w;
  w.kind := NO_WRITE;
end;

procedure idle_lane(l: lane_t);
begin
  undefine lane[l];
  lane[l].phase := IDLE;
  lane[l].count := 0;
  lane[l].presented := 0;
  lane[l].staged := false;
  lane[l].requests := 0;
end;

-- EBR read of a lane's row, checked when the array is sampled
procedure lane_read(l: lane_t; b: bank_t);
begin
  alias ln: lane[l] do
    alias bk: bank[b] do
      assert !lane_collides(l, b) "lane read collides with a write of its row";
      assert !bk.context_ahead[ln.port] "lane reads a stale context word";
      assert !bk.config_new[ln.port] "lane reads a config word of another generation";
      alias r: bk.report[ln.port][ln.win % 2] do
        switch ln.phase
        case PASS1:
          if r.present then
            assert r.win = ln.win "lane reads a report of another window";
          end;
          ln.seen[b] := r.present ? PRESENT : ABSENT;
        case PASS3:
          assert r.present = (ln.seen[b] = PRESENT) "entry changed between passes";
        case SWEEP:
        else
          error "lane read in a phase without reads";
        end;
      end;
    end;
  end;
end;

startstate
begin
  for b: bank_t do
    alias k: bank[b] do
      for p: port_t do
        k.context_ahead[p] := false;
        k.config_new[p] := false;
        for h: half_t do
          k.report[p][h].present := false;
          undefine k.report[p][h].win;
        end;
      end;
      for s: read_stage_t do
        clear_read(k.read[s]);
      end;
      for s: write_stage_t do
        clear_write(k.write[s]);
        clear_write(k.host_write[s]);
      end;
      clear_correction(k.correction);
      k.turn_a := 0;
      k.turn_b := 0;
    end;
  end;
  for l: lane_t do
    idle_lane(l);
  end;
  for p: port_t do
    open[p] := 0;
    ready[p] := false;
    settle[p] := 0;
    clearing[p] := false;
  end;
  clear_ingest(judged);
  clear_ingest(presented);
  for s: ingest_stage_t do
    clear_ingest(ingest[s]);
  end;
  undefine host_read;
  host_read.valid := false;
  host_read_done := false;
  undefine batch;
  batch.valid := false;
  chosen := false;
  undefine pick;
  undefine dynamic;
  undefine corrected;
end;

-- dispatch and ECC outcomes are chosen before the cycle that uses them
ruleset p: port_t; d: boolean; c0: boolean; c1: boolean do
  rule "choose"
    !chosen & choice_needed()
    & (dispatching() ? eligible(p) : p = 0 & !d)
    & (c0 -> CORRECTIONS & correcting(0)) & (c1 -> CORRECTIONS & correcting(1))
  ==>
  begin
    chosen := true;
    pick := p;
    dynamic := d;
    corrected[0] := c0;
    corrected[1] := c1;
  end;
end;

-- ingest: 0 none, 1 report to slot 0 of port 0, 2 and 3 close of port i-2, 4 and 5 report and
-- close of port i-4 in one cycle, the report judged against the window before the close
-- host: 0 none, 1 to 3 read of a word of port 0 in bank 0, 4 and 5 batch for port i-4
-- a link delivers one word per three engine cycles, so a report follows the one before by three
-- cycles at least, and the host port presents a write only after it has seen the acceptance of
-- the one before, so a batch writes its rows six cycles apart
ruleset ingest_op: 0..5; host_op: 0..5 do
  rule "cycle"
    (chosen | !choice_needed())
    & (ingest_op = 0 | ingest_op = 2 | ingest_op = 3
       | (REPORTS & judged.kind = NO_WRITE & presented.kind = NO_WRITE & !exists p: port_t do clearing[p] end))
    & (ingest_op < 2 | (!ready[(ingest_op - 2) % PORTS] & !clearing[(ingest_op - 2) % PORTS]))
    & (host_op = 0 | (host_op = 1 & BATCHES & CONTEXT_READS & !host_read.valid & !host_read_done)
                   | (host_op = 2 & BATCHES & CONFIG_READS & !host_read.valid & !host_read_done
                      & (batch.valid & batch.applying & batch.port = 0 | !READS_IN_BATCHES))
                   | (host_op = 3 & REPORT_READS & !host_read.valid
                      & (READS_IN_REPORTS ? ingest_op = 1 | ingest_op >= 4 | judged.kind = REPORT_WRITE
                                            | presented.kind = REPORT_WRITE
                                          : !host_read_done))
                   | (host_op >= 4 & BATCHES & !batch.valid))
  ==>
  var
    grant_a: array [bank_t] of tag_t;
    grant_b: array [bank_t] of tag_t;
    grant_index: array [lane_t] of count_t;
    delivered: array [bank_t] of tag_t;
    lands: array [bank_t] of boolean;
    next_ingest: ingest_write_t;
    request_a: array [lane_t] of boolean;
    request_bank_a: array [lane_t] of bank_t;
    request_b: array [lane_t] of boolean;
    request_bank_b: array [lane_t] of bank_t;
    request_b_head: array [lane_t] of boolean;
    seen_read: array [lane_t] of boolean;
    seen_write: array [lane_t] of boolean;
    refill: array [lane_t] of boolean;
    full: array [lane_t] of boolean;
    passed_next: array [lane_t] of boolean;
    any_request: boolean;
    found: boolean;
    winner: lane_t;
    p: port_t;
    h: half_t;
    dispatch: boolean;
    target: lane_t;
    moved: boolean;
    may_correct: array [bank_t] of boolean;
    sampled_collided: array [bank_t] of boolean;
    waiting: boolean;
    next_hold: boolean;
    forced: boolean;
  begin
    for k: bank_t do
      may_correct[k] := correcting(k);
    end;

    -- the scheduler sees lane ends one cycle late
    dispatch := dispatching();
    if dispatch then
      found := false;
      for l: lane_t do
        if !found & lane[l].phase = IDLE then
          found := true;
          target := l;
        end;
      end;
    end;

    -- ingest: the report judged in the cycle before reaches the write register, and the one
    -- there is presented to the banks; a clear waits for the computation of its half and for
    -- the reports judged before it, and reports wait for the clear
    clear_ingest(next_ingest);
    if presented.kind = REPORT_WRITE then
      assert !reading_half(presented.port, presented.half) "report written into a half under computation";
      next_ingest := presented;
    end;
    for q: port_t do
      if clearing[q] & judged.kind = NO_WRITE & next_ingest.kind = NO_WRITE & !computing_window(q, (open[q] + 2) % 4) then
        h := open[q] % 2;
        for k: bank_t do
          if bank[k].report[q][h].present then
            assert bank[k].report[q][h].win != open[q] "clear destroys a report of the open window";
          end;
        end;
        next_ingest.kind := CLEAR_HALF;
        next_ingest.port := q;
        next_ingest.half := h;
        clearing[q] := false;
      end;
    end;
    presented := judged;
    clear_ingest(judged);
    if ingest_op = 1 | ingest_op >= 4 then
      p := 0;
      h := open[p] % 2;
      assert !reading_half(p, h) "report written into a half under computation";
      judged.kind := REPORT_WRITE;
      judged.port := p;
      judged.bank := 0;
      judged.half := h;
      judged.win := open[p];
    end;
    for q: port_t do
      if settle[q] > 0 then
        settle[q] := settle[q] - 1;
      end;
    end;
    if ingest_op >= 2 then
      p := (ingest_op - 2) % PORTS;
      open[p] := open[p] + 1;
      ready[p] := true;
      if judged.kind = REPORT_WRITE & judged.port = p then
        settle[p] := DISPATCH_WAIT;
      end;
      clearing[p] := true;
      if open[p] = 2 then
        rebase(p);
        rebase_write(next_ingest, p);
      end;
    end;

    -- requests as the arbiters see them: the head of a lane, or the request
    -- behind it when the head was granted in the cycle before
    for l: lane_t do
      alias ln: lane[l] do
        seen_read[l] := read_granted(l);
        seen_write[l] := write_granted(l);
        if seen_read[l] then
          request_a[l] := ln.requests = 2;
        else
          request_a[l] := ln.requests >= 1;
        end;
        if request_a[l] then
          grant_index[l] := ln.issued - ln.requests + (seen_read[l] ? 1 : 0);
          request_bank_a[l] := sweep_bank(l, grant_index[l]);
        else
          undefine request_bank_a[l];
          undefine grant_index[l];
        end;
        if seen_write[l] then
          request_b[l] := ln.presented >= 2;
          request_b_head[l] := false;
          if request_b[l] then
            request_bank_b[l] := behind_head(l);
          end;
        else
          request_b[l] := ln.presented >= 1;
          request_b_head[l] := true;
          if request_b[l] then
            request_bank_b[l] := ln.queue[0];
          end;
        end;
        if !request_b[l] then
          undefine request_bank_b[l];
        end;

        -- the RAM refills the head or the register behind it, one entry per cycle
        refill[l] := ln.count > ln.presented & (seen_write[l] | ln.presented < 2);
        full[l] := credit_full(l);
      end;
    end;

    -- port B arbiters of the context memories, the lanes in turn from the lane with the
    -- first turn, which moves on in every cycle
    for k: bank_t do
      grant_b[k] := NOBODY;
      found := false;
      for i: lane_t do
        winner := (bank[k].turn_b + i) % LANES;
        if !found & request_b[winner] & request_bank_b[winner] = k then
          found := true;
          grant_b[k] := winner;
          assert !(seen_write[winner] & request_b_head[winner]) "write-back request granted twice";
        end;
      end;
      bank[k].turn_b := (bank[k].turn_b + 1) % LANES;
    end;

    -- port A arbiters, the lanes in turn as at port B, the host when no lane has a request
    -- for the bank or after its wait. A forced host read holds the lanes and their turn off
    -- in the cycle of its grant, and a cycle in which a write holds it goes to the lanes.
    waiting := host_read.valid & !host_read.granted & host_read.joined;
    if host_read.valid & !host_read.granted then
      next_hold := hold_next(0, next_ingest);
    end;
    for l: lane_t do
      if lane[l].phase != IDLE then
        passed_next[l] := request_a[l] & lane[l].passed;
      end;
    end;
    for k: bank_t do
      grant_a[k] := NOBODY;
      any_request := exists l: lane_t do request_a[l] & request_bank_a[l] = k end;
      forced := waiting & k = 0 & host_read.wait >= HOST_WAIT & !host_read.hold;
      if waiting & k = 0 & !host_read.hold & (lanes_idle(k) | forced) then
        grant_a[k] := HOST;
      elsif any_request & !forced then
        found := false;
        for i: lane_t do
          winner := (bank[k].turn_a + i) % LANES;
          if !found & request_a[winner] & request_bank_a[winner] = k then
            found := true;
            grant_a[k] := winner;
          end;
        end;
      end;
      if !forced then
        for l: lane_t do
          if request_a[l] & request_bank_a[l] = k then
            if lane[l].passed then
              assert bank[k].turn_a = l "waiting lane without the first turn";
            end;
            passed_next[l] := grant_a[k] != l;
          end;
        end;
      end;
      bank[k].turn_a := (bank[k].turn_a + (forced ? 0 : 1)) % LANES;
      assert !any_request | grant_a[k] != NOBODY "lane request ungranted without a host grant";
    end;
    -- the head of a lane whose grant it sees now was granted in the cycle before
    for l: lane_t do
      if seen_read[l] & exists k: bank_t do grant_a[k] = l end then
        assert grant_index[l] != lane[l].issued - lane[l].requests "read request granted twice";
      end;
    end;

    -- EBR cycle: reads sample the array, then writes land
    for k: bank_t do
      alias bk: bank[k] do
        lands[k] := correction_lands(k);
        delivered[k] := bk.read[3].who;
        sampled_collided[k] := bk.read[2].who != NOBODY & bk.host_write[4].who != NOBODY
                               & bk.host_write[4].port = read_port(k, 2);
        if bk.read[2].who = HOST then
          assert !host_collides(k) "host read returns a collided word";
          assert !(checks_word(HOST, CONTEXT) & bk.write[4].who != NOBODY & bk.write[4].port = host_read.port)
                 & !(checks_word(HOST, CONFIG)
                     & ((bk.host_write[4].who != NOBODY & bk.host_write[4].port = host_read.port)
                        | (correction_lands(k) & bk.correction.port = host_read.port)))
            "read counts a word written in its EBR cycle";
        elsif bk.read[2].who != NOBODY then
          lane_read(bk.read[2].who, k);
        end;

        alias w: bk.write[4] do
          if w.who != NOBODY then
            assert bk.context_ahead[w.port] "context write-back lost or repeated";
            bk.context_ahead[w.port] := false;
          end;
        end;

        -- a host write cancels the corrections of its row that it would outdate
        alias w: bk.host_write[4] do
          if w.who != NOBODY then
            assert !bk.config_new[w.port] "host write lands twice in one batch";
            bk.config_new[w.port] := true;
            if bk.read[3].who != NOBODY then
              if read_port(k, 3) = w.port then
                bk.read[3].old := true;
                bk.read[3].fix := false;
              end;
            end;
            if bk.correction.valid & bk.correction.port = w.port then
              bk.correction.old := true;
              clear_correction(bk.correction);
            end;
          end;
        end;

        if lands[k] then
          assert bk.correction.coded "correction written with stale check bits";
          assert !bk.correction.old "corrected word overwrites a newer host value";
          clear_correction(bk.correction);
        end;
      end;
    end;
    alias iw: ingest[3] do
      switch iw.kind
      case REPORT_WRITE:
        assert !read_report(iw.port, iw.half, iw.bank, false) "report lands after its row was read";
        bank[iw.bank].report[iw.port][iw.half].present := true;
        bank[iw.bank].report[iw.port][iw.half].win := iw.win;
      case CLEAR_HALF:
        assert !read_report(iw.port, iw.half, 0, true) "ingest clears a half under computation";
        for k: bank_t do
          bank[k].report[iw.port][iw.half].present := false;
          undefine bank[k].report[iw.port][iw.half].win;
        end;
      end;
    end;
    ingest[3] := ingest[2];
    ingest[2] := ingest[1];
    ingest[1] := next_ingest;

    -- stages move on, the SECDED stage loads the correction register, and a word
    -- held since the cycle before has its check bits
    for k: bank_t do
      alias bk: bank[k] do
        if bk.correction.valid then
          bk.correction.ready := true;
          bk.correction.coded := true;
        end;
        if may_correct[k] & bk.read[3].fix then
          if corrected[k] then
            bk.correction.valid := true;
            bk.correction.port := read_port(k, 3);
            bk.correction.old := bk.read[3].old;
            bk.correction.ready := false;
            bk.correction.coded := false;
          end;
        end;
        clear_read(bk.read[3]);
        bk.read[3].who := bk.read[2].who;
        if bk.read[3].who != NOBODY then
          bk.read[3].fix := !sampled_collided[k] & checks_word(bk.read[2].who, CONFIG);
          bk.read[3].old := false;
        end;
        bk.read[2] := bk.read[1];
        clear_read(bk.read[1]);
        bk.read[1].who := grant_a[k];

        bk.write[4] := bk.write[3];
        bk.write[3] := bk.write[2];
        bk.write[2] := bk.write[1];
        clear_write(bk.write[1]);
        if grant_b[k] != NOBODY then
          bk.write[1].who := grant_b[k];
          bk.write[1].port := lane[grant_b[k]].port;
        end;

        bk.host_write[4] := bk.host_write[3];
        bk.host_write[3] := bk.host_write[2];
        bk.host_write[2] := bk.host_write[1];
        clear_write(bk.host_write[1]);
      end;
    end;

    -- a batch writes one row at a time, accepted at once and at the pace of the host port
    if batch.valid & batch.applying & batch.next < BANKS then
      if batch.next = 0 | batch.since = HOST_PACE then
        bank[batch.next].host_write[1].who := HOST;
        bank[batch.next].host_write[1].port := batch.port;
        batch.next := batch.next + 1;
        batch.since := 1;
      else
        batch.since := batch.since + 1;
      end;
    end;

    -- host wait bound; ingest may write a report row in consecutive cycles, so only a
    -- context or config word, never written twice within a few cycles, has a bound
    if host_read.valid & !host_read.granted then
      if grant_a[0] = HOST then
        host_read.granted := true;
        undefine host_read.joined;
        undefine host_read.hold;
        undefine host_read.wait;
        undefine host_read.age;
        undefine host_read.held_once;
      else
        assert !(waiting & host_read.wait >= HOST_WAIT & !host_read.hold)
          "forced host read neither held nor granted";
        if waiting & host_read.wait >= HOST_WAIT & host_read.hold then
          assert !host_read.held_once | host_read.kind = REPORT "forced host read held twice";
          host_read.held_once := true;
        end;
        if host_read.kind != REPORT then
          assert host_read.age < HOST_WAIT + 2 "host read not served in time";
        end;
        if host_read.age < HOST_WAIT + 2 then
          host_read.age := host_read.age + 1;
        end;
        if waiting & host_read.wait < HOST_WAIT then
          host_read.wait := host_read.wait + 1;
        end;
        host_read.joined := true;
        host_read.hold := next_hold;
      end;
    end;

    -- lanes
    for l: lane_t do
      alias ln: lane[l] do
        moved := false;
        if ln.phase != IDLE then
          ln.passed := passed_next[l];
        end;
        if seen_read[l] then
          ln.requests := ln.requests - 1;
          moved := true;
        end;
        if seen_write[l] then
          moved := true;
          for i: queue_index_t do
            if i < ln.count - 1 then
              ln.queue[i] := ln.queue[i + 1];
            end;
          end;
          ln.count := ln.count - 1;
          ln.presented := ln.presented - 1;
          undefine ln.queue[ln.count];
        end;
        if refill[l] then
          moved := true;
          ln.presented := ln.presented + 1;
        end;
        if ln.staged then
          moved := true;
          enqueue(l, ln.staged_bank);
          ln.staged := false;
          undefine ln.staged_bank;
        end;

        -- read data leaves the crossbar; the write-back of a static sweep takes one
        -- more cycle to reach the queue than that of pass 3
        for k: bank_t do
          if delivered[k] = l then
            moved := true;
            assert k = sweep_bank(l, ln.returned) "read data out of grant order";
            ln.returned := ln.returned + 1;
            if writes_back(l) then
              if ln.phase = SWEEP then
                ln.staged := true;
                ln.staged_bank := k;
              else
                enqueue(l, k);
              end;
              assert !bank[k].context_ahead[ln.port] "context write-back lost or repeated";
              bank[k].context_ahead[ln.port] := true;
            end;
          end;
        end;

        -- next request, in sweep order
        if reading(l) & ln.requests < 2 & ln.issued < BANKS & !full[l] then
          moved := true;
          ln.requests := ln.requests + 1;
          ln.issued := ln.issued + 1;
        end;

        -- pass sequence
        switch ln.phase
        case PASS1:
          if ln.returned = BANKS then
            ln.phase := PASS2;
            ln.issued := 0;
            ln.returned := 0;
            moved := true;
          end;
        case PASS2:
          ln.phase := PASS3;
          moved := true;
        case PASS3, SWEEP:
          if ln.returned = BANKS then
            ln.phase := DRAIN;
            undefine ln.seen;
            undefine ln.issued;
            undefine ln.returned;
            moved := true;
          end;
        case DRAIN:
          if ln.count = 0 & !ln.staged then
            idle_lane(l);
          end;
        end;

        -- a busy lane with nothing in flight that neither issues, is granted,
        -- receives data nor changes pass is stalled
        if ln.phase != IDLE then
          if moved | exists k: bank_t do
               exists s: read_stage_t do bank[k].read[s].who = l end
               | exists s: write_stage_t do bank[k].write[s].who = l end
             end then
            ln.stall := 0;
          else
            assert ln.stall < STALL_LIMIT "lane stalled too long";
            ln.stall := ln.stall + 1;
          end;
        end;
      end;
    end;

    -- host read data
    for k: bank_t do
      if delivered[k] = HOST then
        undefine host_read;
        host_read.valid := false;
        host_read_done := !READS_IN_REPORTS;
      end;
    end;

    -- batches complete once their last write has landed
    if batch.valid & batch.applying & batch.next = BANKS
       & forall k: bank_t do forall s: write_stage_t do bank[k].host_write[s].who = NOBODY end end then
      for k: bank_t do
        assert bank[k].config_new[batch.port] "batch completes before all its writes";
        bank[k].config_new[batch.port] := false;
      end;
      undefine batch;
      batch.valid := false;
    end;
    if batch.valid & !batch.applying & !computing(batch.port) then
      batch.applying := true;
      batch.next := 0;
    end;

    -- scheduler
    if dispatch then
      alias ln: lane[target] do
        ln.port := pick;
        ln.dynamic := dynamic;
        ln.win := (open[pick] + 3) % 4;
        ln.issued := 0;
        ln.returned := 0;
        ln.stall := 0;
        ln.passed := false;
        if dynamic then
          ln.phase := PASS1;
          for k: bank_t do
            ln.seen[k] := UNREAD;
          end;
        else
          ln.phase := SWEEP;
        end;
      end;
      ready[pick] := false;
    end;
    chosen := false;
    undefine pick;
    undefine dynamic;
    undefine corrected;

    -- host port
    if host_op >= 1 & host_op <= 3 then
      host_read.valid := true;
      host_read.granted := false;
      host_read.joined := false;
      host_read.hold := false;
      host_read.wait := 0;
      host_read.age := 0;
      host_read.held_once := false;
      host_read.port := 0;
      switch host_op - 1
      case 0:
        host_read.kind := CONTEXT;
      case 1:
        host_read.kind := CONFIG;
      else
        host_read.kind := REPORT;
        if !READS_IN_REPORTS then
          host_read.half := open[host_read.port] % 2;
        elsif judged.kind = REPORT_WRITE then
          host_read.half := judged.half;
        elsif presented.kind = REPORT_WRITE then
          host_read.half := presented.half;
        else
          host_read.half := ingest[1].half;
        end;
      end;
    elsif host_op >= 4 then
      batch.valid := true;
      batch.port := host_op - 4;
      batch.applying := false;
    end;
  end;
end;

invariant "one lane per port"
  forall l: lane_t do forall m: lane_t do
    l != m & lane[l].phase != IDLE & lane[m].phase != IDLE -> lane[l].port != lane[m].port
  end end;

invariant "batch applied only between computations"
  batch.valid & batch.applying -> !computing(batch.port);
