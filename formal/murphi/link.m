-- link messages between one MAC and the processor

const
  PORTS: 2;
  SLOTS: 2;
  DEPTH: 2;
  REPORTS: 2;
  REJOIN_LIMIT: 3;
  FAULTS: 2;

  -- a boundary may leave reports of the window it closes in the receive fifo; without it
  -- the fifo is empty at every boundary
  QUEUED_REPORTS: true;

type
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
  win_t: 0..3;
  half_t: 0..1;
  ptr_t: 0..2*DEPTH-1;
  entry_t: 0..DEPTH-1;
  idx_t: 0..REPORTS-1;
  sent_t: 0..REPORTS;
  wait_t: 0..REJOIN_LIMIT;

  kind_t: enum { REPORT, MARKER };

  -- win is the report's window or the marker's frame, both modulo 4
  word_t: record
    kind: kind_t;
    port: port_t;
    win: win_t;
    slot: slot_t;
    idx: idx_t;
    stale: boolean;
  end;

  row_t: record
    present: boolean;
    win: win_t;
    idx: idx_t;
  end;

  mode_t: enum { DYNAMIC, LOST, REJOIN_OPEN, REJOIN_READY };
  comp_t: enum { IDLE, RUNNING };

  -- open is the scheduler's window, which markers close as they arrive, and taken
  -- ingest's window, which the markers that ingest takes move. unread counts the
  -- arrivals that closed a window and that ingest has not taken since the link was up.
  -- resync says that a loss reset such an arrival away, so that ingest's window lags
  -- until the next marker that ingest takes or the flywheel moves it.
  proc_port_t: record
    open: win_t;
    taken: win_t;
    unread: 0..2;
    resync: boolean;
    mode: mode_t;
    ready: boolean;
    clearing: boolean;
    comp: comp_t;
    comp_win: win_t;
    comp_dynamic: boolean;
    emitted: win_t;
    table: array [half_t] of array [slot_t] of row_t;
    gap: boolean;
    closed_gap: boolean;
    closed_by_marker: boolean;
  end;

  mac_port_t: record
    frame: win_t;
    sent: sent_t;
    next_map: boolean;
    standing: boolean;
    excused: boolean;
    waiting: boolean;
    since: wait_t;
  end;

var
  proc: array [port_t] of proc_port_t;
  mac: array [port_t] of mac_port_t;

  prx_locked: boolean;
  prx_peer: boolean;
  mrx_locked: boolean;
  mrx_peer: boolean;

  fifo: array [entry_t] of word_t;
  wr: ptr_t;
  rd: ptr_t;
  wr_sync: ptr_t;
  rd_sync: ptr_t;
  wreset: boolean;
  rreset: boolean;

  dropping: boolean;

  -- one marker lost to a CRC error per lock, and FAULTS lock losses per run
  crc_hit: boolean;
  faults: 0..FAULTS;

function inc(w: win_t): win_t;
begin
  return (w + 1) % 4;
end;

function dec(w: win_t): win_t;
begin
  return (w + 3) % 4;
end;

function proc_training(): boolean;
begin
  return !prx_peer;
end;

function mac_training(): boolean;
begin
  return !mrx_peer;
end;

function fifo_room(): boolean;
begin
  return (wr + 2*DEPTH - rd_sync) % (2*DEPTH) < DEPTH;
end;

function fifo_settled(): boolean;
begin
  return wr = rd & wr_sync = wr & rd_sync = rd;
end;

-- every marker written so far has been taken by ingest, both pointers have crossed, and the
-- next word has room; reports may still wait
function markers_taken(): boolean;
begin
  return wr_sync = wr & rd_sync = rd & (!prx_locked | wreset | fifo_room())
         & !exists e: entry_t do !isundefined(fifo[e].kind) & !fifo[e].stale & fifo[e].kind = MARKER end;
end;

function status_settled(): boolean;
begin
  return (!mrx_locked | mrx_peer = prx_locked) & (!prx_locked | prx_peer = mrx_locked);
end;

-- a static computation reads no report half
function reading_half(p: port_t; h: half_t): boolean;
begin
  return proc[p].comp != IDLE & proc[p].comp_dynamic & proc[p].comp_win % 2 = h;
end;

-- ingest's window opens, and the clear of its half is requested
procedure open_taken(p: port_t; n: win_t);
begin
  alias q: proc[p] do
    assert !q.clearing "ingest window opened before the previous clear";
    q.taken := n;
    q.resync := false;
    q.clearing := true;
  end;
end;

-- window close, by the arrival of a marker or by the flywheel
procedure close_window(p: port_t; by_marker: boolean);
begin
  alias q: proc[p] do
    assert !q.ready "window closed before the previous one was dispatched";
    q.ready := true;
    q.closed_gap := q.gap;
    if QUEUED_REPORTS then
      q.closed_by_marker := by_marker;
    end;
    q.open := inc(q.open);
    if by_marker then
      q.gap := false;
      q.unread := q.unread + 1;
    else
      q.gap := !prx_locked | dropping;
      open_taken(p, q.open);
    end;
    if q.mode = REJOIN_OPEN then
      q.mode := REJOIN_READY;
    end;
  end;
end;

-- a marker reaches the scheduler as the receive fifo accepts it
procedure arrival(p: port_t; n: win_t);
begin
  alias q: proc[p] do
    if n = inc(q.open) then
      close_window(p, true);
    elsif n = q.open then
      -- flywheel already closed the window, marker only corrects the phase
      q.gap := false;
    else
      error "unexpected marker frame";
    end;
    if q.mode = LOST then
      q.mode := REJOIN_OPEN;
    end;
  end;
end;

-- ingest takes a marker in order with the reports, so its window follows the scheduler's;
-- after a loss it moves to the marker's frame and skips the clear of the windows between
procedure marker(p: port_t; n: win_t);
begin
  alias q: proc[p] do
    if n = inc(q.taken) | q.resync then
      assert q.unread > 0 "marker taken without its arrival";
      q.unread := q.unread - 1;
      open_taken(p, n);
    elsif n != q.taken then
      error "unexpected marker frame";
    end;
  end;
end;

-- mac to processor wire and receive fifo write side
procedure send(w: word_t);
var e: entry_t;
begin
  if prx_locked & !wreset then
    assert fifo_room() "word written into a full receive fifo";
    e := wr % DEPTH;
    fifo[e] := w;
    fifo[e].stale := false;
    wr := (wr + 1) % (2*DEPTH);
    if w.kind = MARKER then
      arrival(w.port, w.win);
    end;
  end;
end;

procedure report(w: word_t);
var h: half_t;
begin
  alias q: proc[w.port] do
    assert q.resync | w.win = q.taken | w.win = inc(q.taken) | w.win = dec(q.taken)
      "report for an unexpected window";
    if w.win = q.taken & !q.resync then
      h := q.taken % 2;
      assert !q.clearing "report written before the half was cleared";
      assert !reading_half(w.port, h) "report written into a half under computation";
      alias r: q.table[h][w.slot] do
        if r.present then
          assert r.win = w.win & r.idx < w.idx "report overwrites a report of another window or a later one";
        end;
        r.present := true;
        r.win := w.win;
        r.idx := w.idx;
      end;
    end;
  end;
end;

-- map to mac
procedure deliver_map(p: port_t; f: win_t; dynamic: boolean);
begin
  if !proc_training() & mrx_locked then
    alias m: mac[p] do
      assert f = inc(m.frame) & !m.next_map "unexpected map at the mac";
      m.next_map := true;
      m.excused := false;
      if dynamic then
        m.standing := false;
        m.waiting := false;
        m.since := 0;
      else
        m.standing := true;
      end;
    end;
  end;
end;

-- window numbers are kept relative to the frame of mac port 0, which removes
-- states that differ only by a rotation of the modulo-4 numbers
procedure rebase();
var row: row_t;
begin
  for p: port_t do
    alias q: proc[p] do
      q.open := dec(q.open);
      q.taken := dec(q.taken);
      q.emitted := dec(q.emitted);
      if !isundefined(q.comp_win) then
        q.comp_win := dec(q.comp_win);
      end;
      for s: slot_t do
        row := q.table[0][s];
        q.table[0][s] := q.table[1][s];
        q.table[1][s] := row;
        for h: half_t do
          if q.table[h][s].present then
            q.table[h][s].win := dec(q.table[h][s].win);
          end;
        end;
      end;
    end;
    mac[p].frame := dec(mac[p].frame);
  end;
  for e: entry_t do
    if !isundefined(fifo[e].win) then
      fifo[e].win := dec(fifo[e].win);
    end;
  end;
end;

procedure restart_rejoin_count();
begin
  for p: port_t do
    mac[p].since := 0;
  end;
end;

startstate
begin
  for p: port_t do
    alias q: proc[p] do
      q.open := 0;
      q.taken := 0;
      q.unread := 0;
      q.resync := false;
      q.mode := DYNAMIC;
      q.ready := false;
      q.clearing := false;
      q.comp := IDLE;
      undefine q.comp_win;
      undefine q.comp_dynamic;
      q.emitted := 1;
      for h: half_t do
        for s: slot_t do
          q.table[h][s].present := false;
          undefine q.table[h][s].win;
          undefine q.table[h][s].idx;
        end;
      end;
      q.gap := false;
      q.closed_gap := false;
    end;
    alias m: mac[p] do
      m.frame := 0;
      m.sent := 0;
      m.next_map := true;
      m.standing := false;
      m.excused := false;
      m.waiting := false;
      m.since := 0;
    end;
  end;
  prx_locked := true;
  prx_peer := true;
  mrx_locked := true;
  mrx_peer := true;
  undefine fifo;
  wr := 0;
  rd := 0;
  wr_sync := 0;
  rd_sync := 0;
  wreset := false;
  rreset := false;
  dropping := false;
  crc_hit := false;
  faults := 0;
end;

-- mac frame boundary. It waits for the map of the new frame, for ingest to take every
-- marker before it and for the link to settle, which stands for a frame being long against
-- every latency here.
ruleset p: port_t; lose: boolean do
  rule "mac boundary"
    proc[p].emitted = inc(mac[p].frame) & !proc[p].clearing & (QUEUED_REPORTS ? markers_taken() : fifo_settled()) & status_settled() & (!lose | (!crc_hit & !mac_training()))
  ==>
  var w: word_t;
  begin
    alias m: mac[p] do
      if m.next_map then
        m.next_map := false;
      else
        assert m.standing | m.excused "mac has no map for the frame";
      end;
      if m.waiting & prx_locked & mrx_locked then
        assert m.since < REJOIN_LIMIT "port not back in dynamic mode in time";
        m.since := m.since + 1;
      end;
      m.frame := inc(m.frame);
      m.sent := 0;
      if !mac_training() then
        if lose then
          crc_hit := true;
        else
          undefine w;
          w.kind := MARKER;
          w.port := p;
          w.win := m.frame;
          send(w);
        end;
      end;
    end;
    if p = 0 then
      rebase();
    end;
  end;
end;

-- a report lost on the wire is the same as one not sent, so only markers are lost
ruleset p: port_t; s: slot_t do
  rule "mac report"
    !mac_training() & mac[p].sent < REPORTS & (!prx_locked | wreset | fifo_room())
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := REPORT;
    w.port := p;
    w.win := mac[p].frame;
    w.slot := s;
    w.idx := mac[p].sent;
    send(w);
    mac[p].sent := mac[p].sent + 1;
  end;
end;

-- status words, sent in every state
rule "mac status"
  prx_locked & prx_peer != mrx_locked
==>
begin
  prx_peer := mrx_locked;
end;

rule "processor status"
  mrx_locked & mrx_peer != prx_locked
==>
begin
  mrx_peer := prx_locked;
end;

-- lock and loss
rule "processor rx lock"
  !prx_locked & mac_training()
==>
begin
  prx_locked := true;
  wreset := false;
  dropping := true;
  crc_hit := false;
  for p: port_t do
    mac[p].waiting := true;
    mac[p].since := 0;
  end;
end;

rule "processor rx loss"
  prx_locked & faults < FAULTS
==>
begin
  faults := faults + 1;
  prx_locked := false;

  -- both sides of the fifo by one decision
  wreset := true;
  wr := 0;
  rd_sync := 0;
  rreset := true;
  rd := 0;
  wr_sync := 0;
  for e: entry_t do
    if !isundefined(fifo[e].kind) then
      fifo[e].stale := true;
    end;
  end;

  for p: port_t do
    proc[p].mode := LOST;
    proc[p].gap := true;
    proc[p].resync := proc[p].taken != proc[p].open;
    proc[p].unread := 0;
  end;
  restart_rejoin_count();
end;

rule "mac rx lock"
  !mrx_locked & proc_training()
==>
begin
  mrx_locked := true;
end;

rule "mac rx loss"
  mrx_locked & faults < FAULTS
==>
begin
  faults := faults + 1;
  mrx_locked := false;
  for p: port_t do
    mac[p].excused := true;
  end;
  restart_rejoin_count();
end;

-- receive fifo pointers
rule "fifo read side release"
  rreset & !wreset
==>
begin
  rreset := false;
end;

rule "fifo write pointer sync"
  !rreset & wr_sync != wr
==>
begin
  wr_sync := wr;
end;

rule "fifo read pointer sync"
  !wreset & rd_sync != rd
==>
begin
  rd_sync := rd;
end;

-- ingest
rule "ingest"
  !rreset & rd != wr_sync & forall p: port_t do !proc[p].clearing end
==>
var w: word_t;
begin
  w := fifo[rd % DEPTH];
  assert !w.stale "word from before the receiver reset delivered";
  undefine fifo[rd % DEPTH];
  rd := (rd + 1) % (2*DEPTH);

  if w.kind = MARKER then
    dropping := false;
    marker(w.port, w.win);
  elsif !dropping then
    report(w);
  end;
end;

-- scheduler
ruleset p: port_t do
  rule "flywheel close"
    mac[p].frame != proc[p].open & proc[p].unread = 0
  ==>
  begin
    close_window(p, false);
  end;

  -- the half of ingest's new window held the window two before it, or an older one when
  -- ingest's window skipped a window after a loss
  rule "clear"
    proc[p].clearing & !(proc[p].comp != IDLE & proc[p].comp_dynamic & proc[p].comp_win = (proc[p].taken + 2) % 4)
  ==>
  var h: half_t;
  begin
    alias q: proc[p] do
      h := q.taken % 2;
      assert !reading_half(p, h) "clear of a half under computation";
      for s: slot_t do
        if q.table[h][s].present then
          assert !(q.ready & q.table[h][s].win = dec(q.open)) "clear destroys a report not yet used";
        end;
        q.table[h][s].present := false;
        undefine q.table[h][s].win;
        undefine q.table[h][s].idx;
      end;
      q.clearing := false;
    end;
  end;

  -- dispatch, both report reads and the map in one step; the half stays owned
  -- until the computation ends. A dynamic window waits until ingest has taken the
  -- marker that closed it.
  rule "compute"
    proc[p].ready & proc[p].comp = IDLE
    & (proc[p].unread = 0 | !(proc[p].mode = DYNAMIC | proc[p].mode = REJOIN_READY))
  ==>
  begin
    alias q: proc[p] do
      q.ready := false;
      q.comp_win := dec(q.open);
      assert q.emitted = inc(q.comp_win) "windows computed out of order";
      q.comp_dynamic := q.mode = DYNAMIC | q.mode = REJOIN_READY;
      if q.mode = REJOIN_READY then
        q.mode := DYNAMIC;
      end;
      assert !q.comp_dynamic | !q.closed_gap "dynamic computation of an incomplete window";
      -- a flywheel close loses the reports of the window still queued in the receive fifo, and
      -- without queued reports the fifo holds none at a close
      assert !q.comp_dynamic | !QUEUED_REPORTS | !q.closed_by_marker | !exists e: entry_t do
          !isundefined(fifo[e].kind) & !fifo[e].stale & fifo[e].kind = REPORT & fifo[e].port = p
          & fifo[e].win = q.comp_win
        end
        "dynamic computation before ingest took a report of its window";
      undefine q.closed_by_marker;
      if q.comp_dynamic then
        for s: slot_t do
          alias r: q.table[q.comp_win % 2][s] do
            if r.present then
              assert r.win = q.comp_win "computation reads a report of another window";
            end;
          end;
        end;
      end;
      q.emitted := (q.comp_win + 2) % 4;
      deliver_map(p, q.emitted, q.comp_dynamic);
      q.comp := RUNNING;
    end;
  end;

  rule "computation end"
    proc[p].comp = RUNNING
  ==>
  begin
    alias q: proc[p] do
      q.comp := IDLE;
      undefine q.comp_win;
      undefine q.comp_dynamic;
    end;
  end;
end;

invariant "at most one window awaits its computation"
  forall p: port_t do
    proc[p].ready & proc[p].comp = RUNNING -> proc[p].comp_win = (proc[p].open + 2) % 4
  end;

invariant "processor window within one frame of the mac"
  forall p: port_t do
    proc[p].open = mac[p].frame | inc(proc[p].open) = mac[p].frame
  end;
