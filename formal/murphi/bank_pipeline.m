-- bank pipeline of the engine, one firing of rule "cycle" per engine cycle

const
  LANES: 2;
  BANKS: 2;
  PORTS: 2;
  QUEUE: 1;
  HOST_WAIT: 2;
  STALL_LIMIT: 3;

  -- the full model is too large for one run, so it is checked in two configurations
  REPORTS: true;
  BATCHES: false;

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
  stage_t: 1..4;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  wait_t: 0..HOST_WAIT+1;
  stall_t: 0..STALL_LIMIT;

  -- config stands for the ID and SLA words, which are written the same way
  kind_t: enum { CONTEXT, CONFIG, REPORT };

  report_t: record
    present: boolean;
    win: win_t;
  end;

  -- a lane writes a whole row, its context word and a corrected config word;
  -- stale marks a config word read before the last batch of its port
  write_t: record
    valid: boolean;
    who: who_t;
    port: port_t;
    context: boolean;
    config: boolean;
    stale: boolean;
  end;

  -- contents are kept relative to what the engine has committed: a context
  -- row is ahead while its write-back is on the way, a config row is new while
  -- a batch of its port is being written. Stage 1 holds the address registered
  -- at the grant, the EBR is read as it moves to stage 2, and stage 4 is the
  -- crossbar register.
  bank_rec_t: record
    context_ahead: array [port_t] of boolean;
    config_new: array [port_t] of boolean;
    report: array [port_t] of array [half_t] of report_t;
    stage: array [stage_t] of tag_t;
    write: write_t;
    rr_a: lane_t;
    rr_b: lane_t;
  end;

  entry_t: record
    bank: bank_t;
    corrected: boolean;
    stale: boolean;
  end;

  phase_t: enum { IDLE, PASS1, PASS2, PASS3, SWEEP, DRAIN };

  -- slot s of a port lives in bank s
  lane_rec_t: record
    phase: phase_t;
    port: port_t;
    dynamic: boolean;
    win: win_t;
    issued: count_t;
    returned: count_t;
    request: boolean;
    request_bank: bank_t;
    seen: array [bank_t] of boolean;
    queue: array [queue_index_t] of entry_t;
    count: queue_count_t;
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

  host_read_t: record
    valid: boolean;
    granted: boolean;
    port: port_t;
    kind: kind_t;
    half: half_t;
    wait: wait_t;
  end;

  batch_t: record
    valid: boolean;
    port: port_t;
    applying: boolean;
    pending: array [bank_t] of boolean;
    wait: array [bank_t] of wait_t;
  end;

var
  bank: array [bank_t] of bank_rec_t;
  lane: array [lane_t] of lane_rec_t;

  open: array [port_t] of win_t;
  ready: array [port_t] of boolean;
  clearing: array [port_t] of boolean;
  ingest_write: ingest_write_t;

  host_read: host_read_t;
  batch: batch_t;

  chosen: boolean;
  pick: port_t;
  dynamic: boolean;
  corrected: boolean;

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

-- a lane issues a write-back read only while its queue has room for the
-- row of that read and of every read in flight
function may_issue(l: lane_t): boolean;
begin
  return !writes_back(l) | lane[l].count + (lane[l].issued - lane[l].returned) < QUEUE;
end;

function eligible(p: port_t): boolean;
begin
  return ready[p] & !computing(p) & !(batch.valid & batch.port = p);
end;

function dispatching(): boolean;
begin
  return (exists l: lane_t do lane[l].phase = IDLE end) & (exists p: port_t do eligible(p) end);
end;

function writeback_data(): boolean;
begin
  return exists b: bank_t do
    (bank[b].stage[4] < LANES ? writes_back(bank[b].stage[4]) : false)
  end;
end;

function choice_needed(): boolean;
begin
  return dispatching() | writeback_data();
end;

-- a read and a write of one row of one EBR in one cycle collide
function lane_collides(l: lane_t; b: bank_t): boolean;
var hit: boolean;
begin
  alias w: bank[b].write do
    hit := w.valid & w.port = lane[l].port;
  end;
  alias iw: ingest_write do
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
  alias w: bank[b].write do
    hit := w.valid & w.port = host_read.port
           & ((host_read.kind = CONTEXT & w.context) | (host_read.kind = CONFIG & w.config));
  end;
  if host_read.kind = REPORT then
    alias iw: ingest_write do
      if iw.kind = CLEAR_HALF then
        hit := hit | (iw.port = host_read.port & iw.half = host_read.half);
      elsif iw.kind = REPORT_WRITE then
        hit := hit | (iw.port = host_read.port & iw.half = host_read.half & iw.bank = b);
      end;
    end;
  end;
  return hit;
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
  if ingest_write.kind = REPORT_WRITE & ingest_write.port = p then
    ingest_write.win := (ingest_write.win + 2) % 4;
  end;
end;

procedure enqueue(l: lane_t; e: entry_t);
begin
  assert lane[l].count < QUEUE "write-back queue overflow";
  lane[l].queue[lane[l].count] := e;
  lane[l].count := lane[l].count + 1;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure idle_lane(l: lane_t);
begin
  undefine lane[l];
  lane[l].phase := IDLE;
  lane[l].count := 0;
  lane[l].request := false;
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
          ln.seen[b] := r.present;
        case PASS3:
          assert r.present = ln.seen[b] "entry changed between passes";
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
      for s: stage_t do
        k.stage[s] := NOBODY;
      end;
      clear_write(k.write);
      k.rr_a := 0;
      k.rr_b := 0;
    end;
  end;
  for l: lane_t do
    idle_lane(l);
  end;
  for p: port_t do
    open[p] := 0;
    ready[p] := false;
    clearing[p] := false;
  end;
  undefine ingest_write;
  ingest_write.kind := NO_WRITE;
  undefine host_read;
  host_read.valid := false;
  undefine batch;
  batch.valid := false;
  chosen := false;
  undefine pick;
  undefine dynamic;
  undefine corrected;
end;

-- dispatch and ECC outcomes are chosen before the cycle that uses them
ruleset p: port_t; d: boolean; c: boolean do
  rule "choose"
    !chosen & choice_needed()
    & (dispatching() ? eligible(p) : p = 0 & !d)
    & (c -> writeback_data())
  ==>
  begin
    chosen := true;
    pick := p;
    dynamic := d;
    corrected := c;
  end;
end;

-- ingest: 0 none, 1 report to slot 0 of port 0, 2 and 3 close of port i-2
-- host: 0 none, 1 to 3 read of a word of port 0 in bank 0, 4 and 5 batch for port i-4
-- a link delivers one word per three engine cycles, so reports never come in consecutive cycles
ruleset ingest_op: 0..3; host_op: 0..5 do
  rule "cycle"
    (chosen | !choice_needed())
    & (ingest_op = 0 | (ingest_op = 1 & REPORTS & ingest_write.kind != REPORT_WRITE & !exists p: port_t do clearing[p] end)
                     | (ingest_op >= 2 & !ready[ingest_op - 2] & !clearing[ingest_op - 2]))
    & (host_op = 0 | (host_op <= 2 & BATCHES & !host_read.valid) | (host_op = 3 & REPORTS & !host_read.valid)
                   | (host_op >= 4 & BATCHES & !batch.valid))
  ==>
  var
    grant_a: array [bank_t] of tag_t;
    grant_b: array [bank_t] of tag_t;
    delivered: array [bank_t] of tag_t;
    next_ingest: ingest_write_t;
    request_a: boolean;
    hold: boolean;
    found: boolean;
    winner: lane_t;
    p: port_t;
    h: half_t;
    entry: entry_t;
    dispatch: boolean;
    target: lane_t;
    moved: boolean;
    with_correction: boolean;
  begin
    with_correction := false;
    if chosen then
      with_correction := corrected;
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

    -- ingest: a clear waits for the computation of its half, reports wait for the clear
    undefine next_ingest;
    next_ingest.kind := NO_WRITE;
    for q: port_t do
      if clearing[q] & next_ingest.kind = NO_WRITE & !computing_window(q, (open[q] + 2) % 4) then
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
    if ingest_op = 1 then
      p := 0;
      h := open[p] % 2;
      assert !reading_half(p, h) "report written into a half under computation";
      next_ingest.kind := REPORT_WRITE;
      next_ingest.port := p;
      next_ingest.bank := 0;
      next_ingest.half := h;
      next_ingest.win := open[p];
    elsif ingest_op >= 2 then
      p := ingest_op - 2;
      open[p] := open[p] + 1;
      ready[p] := true;
      clearing[p] := true;
      if open[p] = 2 then
        rebase(p);
      end;
    end;

    -- port B arbiters, lanes round-robin, the host when no lane asks or after its wait
    for k: bank_t do
      grant_b[k] := NOBODY;
      if batch.valid & batch.applying & batch.pending[k] & batch.wait[k] >= HOST_WAIT then
        grant_b[k] := HOST;
      else
        found := false;
        for i: lane_t do
          winner := (bank[k].rr_b + i) % LANES;
          if !found & lane[winner].count > 0 & lane[winner].queue[0].bank = k then
            found := true;
            grant_b[k] := winner;
            bank[k].rr_b := (winner + 1) % LANES;
          end;
        end;
        if !found & batch.valid & batch.applying & batch.pending[k] then
          grant_b[k] := HOST;
        end;
      end;
    end;

    -- port A arbiters, lanes round-robin, the host when no lane asks or after its wait
    for k: bank_t do
      grant_a[k] := NOBODY;
      request_a := exists l: lane_t do lane[l].request & lane[l].request_bank = k end;
      hold := false;
      if host_read.valid & !host_read.granted & k = 0 then
        if grant_b[k] = HOST then
          hold := host_read.port = batch.port & host_read.kind = CONFIG;
        elsif grant_b[k] != NOBODY then
          hold := host_read.port = lane[grant_b[k]].port
                  & (host_read.kind = CONTEXT | (host_read.kind = CONFIG & lane[grant_b[k]].queue[0].corrected));
        end;
        if host_read.kind = REPORT & next_ingest.kind = CLEAR_HALF then
          hold := hold | (host_read.port = next_ingest.port & host_read.half = next_ingest.half);
        elsif host_read.kind = REPORT & next_ingest.kind = REPORT_WRITE then
          hold := hold | (host_read.port = next_ingest.port & host_read.half = next_ingest.half & next_ingest.bank = k);
        end;
      end;
      if host_read.valid & !host_read.granted & k = 0 & !hold & (!request_a | host_read.wait >= HOST_WAIT) then
        grant_a[k] := HOST;
      elsif request_a then
        found := false;
        for i: lane_t do
          winner := (bank[k].rr_a + i) % LANES;
          if !found & lane[winner].request & lane[winner].request_bank = k then
            found := true;
            grant_a[k] := winner;
            bank[k].rr_a := (winner + 1) % LANES;
          end;
        end;
      end;
    end;

    -- EBR cycle: reads sample the array, then writes land
    for k: bank_t do
      alias bk: bank[k] do
        delivered[k] := bk.stage[4];
        bk.stage[4] := bk.stage[3];
        bk.stage[3] := bk.stage[2];
        bk.stage[2] := bk.stage[1];
        bk.stage[1] := grant_a[k];
        if bk.stage[2] = HOST then
          assert !host_collides(k) "host read returns a collided word";
        elsif bk.stage[2] != NOBODY then
          lane_read(bk.stage[2], k);
        end;

        alias w: bk.write do
          if w.valid & w.context then
            assert bk.context_ahead[w.port] "context write-back lost or repeated";
            bk.context_ahead[w.port] := false;
          end;
          if w.valid & w.config & w.who = HOST then
            assert !bk.config_new[w.port] "host write lands twice in one batch";
            bk.config_new[w.port] := true;
          elsif w.valid & w.config then
            assert !w.stale & !bk.config_new[w.port] "corrected write-back overwrites a newer host value";
          end;
        end;
      end;
    end;
    switch ingest_write.kind
    case REPORT_WRITE:
      alias iw: ingest_write do
        bank[iw.bank].report[iw.port][iw.half].present := true;
        bank[iw.bank].report[iw.port][iw.half].win := iw.win;
      end;
    case CLEAR_HALF:
      assert !reading_half(ingest_write.port, ingest_write.half) "ingest clears a half under computation";
      for k: bank_t do
        bank[k].report[ingest_write.port][ingest_write.half].present := false;
        undefine bank[k].report[ingest_write.port][ingest_write.half].win;
      end;
    end;
    ingest_write := next_ingest;

    -- granted writes enter the banks
    for k: bank_t do
      clear_write(bank[k].write);
      alias w: bank[k].write do
        if grant_b[k] = HOST then
          w.valid := true;
          w.who := HOST;
          w.port := batch.port;
          w.context := false;
          w.config := true;
          w.stale := false;
          batch.pending[k] := false;
          undefine batch.wait[k];
        elsif grant_b[k] != NOBODY then
          entry := lane[grant_b[k]].queue[0];
          w.valid := true;
          w.who := grant_b[k];
          w.port := lane[grant_b[k]].port;
          w.context := true;
          w.config := entry.corrected;
          w.stale := entry.stale;
        end;
      end;
    end;

    -- host wait bounds
    if host_read.valid & !host_read.granted then
      if grant_a[0] = HOST then
        host_read.granted := true;
        undefine host_read.wait;
      else
        assert host_read.wait <= HOST_WAIT "host read not served in time";
        host_read.wait := host_read.wait + 1;
      end;
    end;
    if batch.valid & batch.applying then
      for k: bank_t do
        if batch.pending[k] then
          assert batch.wait[k] < HOST_WAIT "host write not served in time";
          batch.wait[k] := batch.wait[k] + 1;
        end;
      end;
    end;

    -- lanes
    for l: lane_t do
      alias ln: lane[l] do
        moved := false;
        if ln.request & grant_a[ln.request_bank] = l then
          ln.request := false;
          moved := true;
        end;
        if ln.count > 0 & grant_b[ln.queue[0].bank] = l then
          moved := true;
          for i: queue_index_t do
            if i < ln.count - 1 then
              ln.queue[i] := ln.queue[i + 1];
            end;
          end;
          ln.count := ln.count - 1;
          undefine ln.queue[ln.count];
        end;

        -- read data leaves the crossbar
        for k: bank_t do
          if delivered[k] = l then
            moved := true;
            assert k = sweep_bank(l, ln.returned) "read data out of grant order";
            ln.returned := ln.returned + 1;
            if writes_back(l) then
              entry.bank := k;
              entry.corrected := with_correction;
              entry.stale := false;
              enqueue(l, entry);
              assert !bank[k].context_ahead[ln.port] "context write-back lost or repeated";
              bank[k].context_ahead[ln.port] := true;
            end;
          end;
        end;

        -- next request, in sweep order
        if (ln.phase = PASS1 | ln.phase = PASS3 | ln.phase = SWEEP) & !ln.request & ln.issued < BANKS & may_issue(l) then
          moved := true;
          ln.request := true;
          ln.request_bank := sweep_bank(l, ln.issued);
          ln.issued := ln.issued + 1;
        end;
        if !ln.request then
          undefine ln.request_bank;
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
          if ln.count = 0 then
            idle_lane(l);
          end;
        end;

        -- a busy lane that neither issues, wins a port nor receives data is stalled
        if ln.phase != IDLE then
          if moved then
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
      end;
    end;

    -- batches complete once their last write has landed
    if batch.valid & batch.applying
       & forall k: bank_t do !batch.pending[k] & !(bank[k].write.valid & bank[k].write.who = HOST) end then
      for k: bank_t do
        assert bank[k].config_new[batch.port] "batch completes before all its writes";
        bank[k].config_new[batch.port] := false;
        if bank[k].write.valid & bank[k].write.config & bank[k].write.port = batch.port then
          bank[k].write.stale := true;
        end;
      end;
      for l: lane_t do
        if lane[l].phase != IDLE & lane[l].port = batch.port then
          for i: queue_index_t do
            if i < lane[l].count & lane[l].queue[i].corrected then
              lane[l].queue[i].stale := true;
            end;
          end;
        end;
      end;
      undefine batch;
      batch.valid := false;
    end;
    if batch.valid & !batch.applying & !computing(batch.port) then
      batch.applying := true;
      for k: bank_t do
        batch.wait[k] := 0;
      end;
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
        if dynamic then
          ln.phase := PASS1;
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
      host_read.wait := 0;
      host_read.port := 0;
      switch host_op - 1
      case 0:
        host_read.kind := CONTEXT;
      case 1:
        host_read.kind := CONFIG;
      else
        host_read.kind := REPORT;
        host_read.half := open[host_read.port] % 2;
      end;
    elsif host_op >= 4 then
      batch.valid := true;
      batch.port := host_op - 4;
      batch.applying := false;
      for k: bank_t do
        batch.pending[k] := true;
      end;
    end;
  end;
end;

invariant "one lane per port"
  forall l: lane_t do forall m: lane_t do
    l != m & lane[l].phase != IDLE & lane[m].phase != IDLE -> lane[l].port != lane[m].port
  end end;

invariant "batch applied only between computations"
  batch.valid & batch.applying -> !computing(batch.port);
