-- SIZES
const
  NB: 3;                                 -- write buffers
  NR: 2;                                 -- rows per set
  NL: 2;                                 -- lanes, so a slot holds NL positions
  NS: 4;                                 -- sets written, one more than buffers
  LIMIT: 1;                              -- rewrite limit (limit 2 is in the pipeline model)
  RB: 2;                                 -- read buffers
  RS: 3;                                 -- sets read, one more than buffers

type
  mode_t: enum {M_IDLE, M_WRITE, M_READ};

  -- write side
  wbuf_t: 0..NB-1;
  wbuf_or_none: 0..NB;
  row_t: 0..NR-1;
  lane_t: 0..NL-1;
  set_t: 0..NS-1;
  copy_t: 0..LIMIT;
  wrole_t: enum {W_FREE, W_FILL, W_FULL, W_STREAM, W_VERIFY};
  rowst_t: enum {R_NEW, R_WAIT, R_QUEUED, R_PASS, R_LIMIT};
  entry_t: record
    st: rowst_t;
    cnt: copy_t;                         -- rewrites placed
    lane: lane_t;                        -- lane of the latest copy
  end;
  wbuf_rec: record
    role: wrole_t;
    set: set_t;
    qidx: 0..NR;                         -- own rows placed
    rows: array[row_t] of entry_t;
  end;
  pos_t: record
    valid: boolean;
    buf: wbuf_t;
    set: set_t;
    row: row_t;
    copy: copy_t;
  end;
  slot_t: array[lane_t] of pos_t;
  ghost_row_t: record
    ncopy: 0..LIMIT+1;
    pend: array[copy_t] of 0..NL;        -- track of a verdict on its way, NL for none
    late: array[copy_t] of boolean;      -- a slot end has passed since its copy ended
    passed: boolean;                     -- a copy passed with the current pass byte
  end;

  -- read side
  rbuf_t: 0..RB-1;
  rset_t: 0..RS-1;
  rrole_t: enum {B_FREE, B_FILL, B_COMPLETE, B_DECODE};
  rbuf_rec: record
    role: rrole_t;
    set: rset_t;
    good: array[row_t] of boolean;
    deadline: boolean;                   -- deadline running
    pendwb: 0..1;                        -- pass-2 write-backs granted, not done
  end;
  quality_t: enum {Q_GOOD, Q_BAD, Q_OLD};
  route_t: enum {RT_HIT, RT_NEW, RT_STALL, RT_REJECT};

var
  mode: mode_t;
  write_run: boolean;                    -- the run writes (else it reads)

  -- write side
  wb: array[wbuf_t] of wbuf_rec;
  content: array[wbuf_t] of set_t;          -- set held by each write buffer
  nfill: 0..NS;
  nstream: 0..NS;
  nxt: slot_t;
  cur: slot_t;
  loaded: boolean;
  dead: array[lane_t] of boolean;
  ghost: array[set_t] of array[row_t] of ghost_row_t;

  -- read side
  rb: array[rbuf_t] of rbuf_rec;
  rcontent: array[rbuf_t] of rset_t;
  tape_set: 0..RS;
  tape_row: row_t;
  orig_sent: array[rset_t] of array[row_t] of boolean;
  rw_sent: array[rset_t] of array[row_t] of boolean;
  c1_hold: boolean;
  c1_set: rset_t;
  c1_row: row_t;
  c1_q: quality_t;
  c1_stalled: boolean;
  wbq_valid: boolean;
  wbq_buf: rbuf_t;
  wbq_set: rset_t;
  wbq_row: row_t;
  wbq_q: quality_t;
  newest_valid: boolean;
  newest: rset_t;
  dec_busy: boolean;
  dec_c2_done: boolean;
  dec_buf: rbuf_t;
  drained_valid: boolean;
  drained: rset_t;
  written: array[rset_t] of array[row_t] of boolean;

-- WRITE SIDE HELPERS

procedure clear_pos(var p: pos_t);
begin
  p.valid := false;
  undefine p.buf;
  undefine p.set;
  undefine p.row;
  undefine p.copy;
end;

function pos_is(p: pos_t; s: set_t; r: row_t; c: copy_t): boolean;
begin
  return p.valid & p.set = s & p.row = r & p.copy = c;
end;

function on_air(s: set_t; r: row_t; c: copy_t): boolean;
begin
  return exists l: lane_t do pos_is(cur[l], s, r, c) | pos_is(nxt[l], s, r, c) end;
end;

function in_use(b: wbuf_t): boolean;
begin
  return exists l: lane_t do (cur[l].valid & cur[l].buf = b) | (nxt[l].valid & nxt[l].buf = b) end;
end;

function live(b: wbuf_t): boolean;
begin
  return wb[b].role = W_STREAM | wb[b].role = W_VERIFY;
end;

function find_buf(s: set_t): wbuf_or_none;
begin
  for b: wbuf_t do
    if live(b) & wb[b].set = s then
      return b;
    end;
  end;
  return NB;
end;

-- A rewrite avoids the failed lane and dead lanes, unless every other lane is dead.
function lane_ok(failed: lane_t; l: lane_t): boolean;
begin
  return l != failed & (!dead[l] | forall x: lane_t do x = failed | dead[x] end);
end;

function placeable(b: wbuf_t; r: row_t; l: lane_t): boolean;
begin
  return live(b) & wb[b].rows[r].st = R_QUEUED & lane_ok(wb[b].rows[r].lane, l);
end;

function any_rewrite(l: lane_t): boolean;
begin
  return exists b: wbuf_t do exists r: row_t do placeable(b, r, l) end end;
end;

function full_next(): wbuf_or_none;
begin
  if nstream = NS then
    return NB;
  end;
  for b: wbuf_t do
    if wb[b].role = W_FULL & wb[b].set = nstream then
      return b;
    end;
  end;
  return NB;
end;

function streaming(): wbuf_or_none;
begin
  for b: wbuf_t do
    if wb[b].role = W_STREAM then
      return b;
    end;
  end;
  return NB;
end;

function any_on_air(): boolean;
begin
  return exists l: lane_t do cur[l].valid end;
end;

function awaits_timeout(): boolean;
begin
  return exists b: wbuf_t do live(b) & exists r: row_t do wb[b].rows[r].st = R_WAIT end end;
end;

-- Slots run while there is something to place, to send, or a row waiting for its time-out.
function work_to_load(): boolean;
begin
  return (exists l: lane_t do any_rewrite(l) end) | streaming() != NB | full_next() != NB | any_on_air() | awaits_timeout();
end;

-- The limit is counted at the verdict of the last rewrite, never when it is queued.
procedure row_failed(b: wbuf_t; r: row_t; c: copy_t);
begin
  assert c = wb[b].rows[r].cnt "failure attributed to a copy other than the latest";
  if wb[b].rows[r].cnt = LIMIT then
    wb[b].rows[r].st := R_LIMIT;
    undefine wb[b].rows[r].cnt;
    undefine wb[b].rows[r].lane;
  else
    wb[b].rows[r].st := R_QUEUED;
  end;
end;

procedure w_verdict(s: set_t; r: row_t; track: lane_t; rewrite: boolean; pass_ok: boolean; good: boolean; c: copy_t);
var b: wbuf_or_none;
begin
  if !pass_ok then
    return;
  end;
  b := find_buf(s);
  if b = NB then
    return;
  end;
  if wb[b].rows[r].st = R_NEW then
    return;
  end;
  if good then
    if wb[b].rows[r].st = R_WAIT | wb[b].rows[r].st = R_QUEUED then
      wb[b].rows[r].st := R_PASS;
      undefine wb[b].rows[r].cnt;
      undefine wb[b].rows[r].lane;
    end;
  elsif wb[b].rows[r].st = R_WAIT & wb[b].rows[r].lane = track & rewrite = (wb[b].rows[r].cnt > 0) & !on_air(s, r, wb[b].rows[r].cnt) then
    row_failed(b, r, c);
  end;
end;

procedure place(l: lane_t; b: wbuf_t; r: row_t; rewrite: boolean);
var s: set_t;
    c: copy_t;
begin
  s := wb[b].set;
  c := ghost[s][r].ncopy;
  if rewrite then
    assert !ghost[s][r].passed "rewrite placed for a row that has passed";
    assert l != wb[b].rows[r].lane "rewrite placed on the lane that failed it";
    assert wb[b].rows[r].cnt < LIMIT "rewrite beyond the limit";
    wb[b].rows[r].cnt := wb[b].rows[r].cnt + 1;
  else
    assert c = 0 "own row placed twice";
    wb[b].rows[r].cnt := 0;
  end;
  wb[b].rows[r].st := R_WAIT;
  wb[b].rows[r].lane := l;
  ghost[s][r].ncopy := c + 1;
  nxt[l].valid := true;
  nxt[l].buf := b;
  nxt[l].set := s;
  nxt[l].row := r;
  nxt[l].copy := c;
end;

procedure init_rows(b: wbuf_t);
begin
  for r: row_t do
    wb[b].rows[r].st := R_NEW;
    undefine wb[b].rows[r].cnt;
    undefine wb[b].rows[r].lane;
  end;
end;

procedure free_wbuf(b: wbuf_t);
begin
  wb[b].role := W_FREE;
  undefine wb[b].set;
  undefine wb[b].qidx;
  undefine wb[b].rows;
end;

-- READ SIDE HELPERS

procedure free_rbuf(b: rbuf_t);
begin
  rb[b].role := B_FREE;
  undefine rb[b].set;
  undefine rb[b].good;
  undefine rb[b].deadline;
  undefine rb[b].pendwb;
end;

function newer(s: rset_t): boolean;
begin
  return !newest_valid | s > newest;
end;

function fill_buf(s: rset_t): 0..RB;
begin
  for b: rbuf_t do
    if rb[b].role = B_FILL & rb[b].set = s then
      return b;
    end;
  end;
  return RB;
end;

function free_rb(): 0..RB;
begin
  for b: rbuf_t do
    if rb[b].role = B_FREE then
      return b;
    end;
  end;
  return RB;
end;

function route(s: rset_t; q: quality_t): route_t;
begin
  if q = Q_OLD then
    return RT_REJECT;
  elsif fill_buf(s) != RB then
    return RT_HIT;
  elsif newer(s) & mode = M_READ then
    if free_rb() = RB then
      return RT_STALL;
    end;
    return RT_NEW;
  end;
  return RT_REJECT;
end;

-- The first codeword of a newer set starts the deadline of every set still filling. A later
-- verdict of the set itself restarts it, which only moves the completion later and so adds
-- no state while time is abstract.
procedure start_deadlines();
begin
  for b: rbuf_t do
    if rb[b].role = B_FILL then
      rb[b].deadline := true;
    end;
  end;
end;

procedure take_row(b: rbuf_t; r: row_t; q: quality_t);
begin
  if q = Q_GOOD & !rb[b].good[r] then
    rb[b].good[r] := true;
    rb[b].pendwb := rb[b].pendwb + 1;
    wbq_valid := true;
    wbq_buf := b;
    wbq_set := rb[b].set;
    wbq_row := r;
    wbq_q := q;
  end;
  if forall x: row_t do rb[b].good[x] end then
    rb[b].role := B_COMPLETE;
    undefine rb[b].deadline;
  end;
end;

procedure c1_free();
begin
  c1_hold := false;
  c1_stalled := false;
  undefine c1_set;
  undefine c1_row;
  undefine c1_q;
end;

-- C2 takes sets in set order, so a complete set waits for an older set still filling.
function oldest_complete(b: rbuf_t): boolean;
begin
  return rb[b].role = B_COMPLETE & forall x: rbuf_t do x = b | rb[x].role = B_FREE | rb[x].role = B_DECODE | rb[x].set > rb[b].set end;
end;

-- START STATES

procedure common_init();
begin
  for b: wbuf_t do
    free_wbuf(b);
    undefine content[b];
  end;
  nfill := 0;
  nstream := 0;
  for l: lane_t do
    clear_pos(nxt[l]);
    clear_pos(cur[l]);
    dead[l] := false;
  end;
  loaded := false;
  for s: set_t do
    for r: row_t do
      ghost[s][r].ncopy := 0;
      for c: copy_t do
        ghost[s][r].pend[c] := NL;
        undefine ghost[s][r].late[c];
      end;
      ghost[s][r].passed := false;
    end;
  end;
  for b: rbuf_t do
    free_rbuf(b);
    undefine rcontent[b];
  end;
  tape_set := 0;
  tape_row := 0;
  for s: rset_t do
    for r: row_t do
      orig_sent[s][r] := false;
      rw_sent[s][r] := false;
      written[s][r] := false;
    end;
  end;
  c1_free();
  wbq_valid := false;
  undefine wbq_buf;
  undefine wbq_set;
  undefine wbq_row;
  undefine wbq_q;
  newest_valid := false;
  undefine newest;
  dec_busy := false;
  dec_c2_done := false;
  undefine dec_buf;
  drained_valid := false;
  undefine drained;
end;

-- Dead lanes are fixed for a run. With two lanes only the rule for a dead only other lane can apply.
ruleset d1: boolean do
  startstate "write"
  begin
    common_init();
    mode := M_WRITE;
    write_run := true;
    dead[1] := d1;
  end;
end;

startstate "read"
begin
  common_init();
  mode := M_READ;
  write_run := false;
end;

-- HOST FILL

-- Host fill is one step here (fill go and fill done together), checked when it starts.
rule "fill"
  mode = M_WRITE & nfill < NS & (exists b: wbuf_t do wb[b].role = W_FREE end)
==>
var f: wbuf_t;
begin
  for b: wbuf_t do
    if wb[b].role = W_FREE then
      f := b;
    end;
  end;
  assert !in_use(f) "fill into a buffer that a lane still reads";
  wb[f].role := W_FULL;
  wb[f].set := nfill;
  wb[f].qidx := 0;
  init_rows(f);
  content[f] := nfill;
  nfill := nfill + 1;
end;

-- Write mode ends while the last set is filling. The fill starts (fill go), the mode ends
-- before fill done, and the partial set is discarded.
rule "stop write in a fill"
  mode = M_WRITE & nfill = NS - 1 & (exists b: wbuf_t do wb[b].role = W_FREE end)
==>
var f: wbuf_t;
begin
  for b: wbuf_t do
    if wb[b].role = W_FREE then
      f := b;
    end;
  end;
  assert !in_use(f) "fill into a buffer that a lane still reads";
  wb[f].role := W_FILL;
  mode := M_IDLE;
  for b: wbuf_t do
    if wb[b].role = W_FILL then
      free_wbuf(b);
    end;
  end;
end;

-- STREAM SCHEDULER

-- Rewrites take the first positions they may use, oldest set first, then own rows in queue order.
rule "load slot"
  (mode = M_WRITE | mode = M_IDLE) & !loaded & work_to_load()
==>
var done: boolean;
    sb: wbuf_or_none;
begin
  for l: lane_t do
    done := false;
    for s: set_t do
      for b: wbuf_t do
        for r: row_t do
          if !done & live(b) & wb[b].set = s & placeable(b, r, l) then
            place(l, b, r, true);
            done := true;
          end;
        end;
      end;
    end;
    if !done then
      sb := streaming();
      if sb = NB then
        sb := full_next();
        if sb != NB then
          wb[sb].role := W_STREAM;
          nstream := nstream + 1;
        end;
      end;
      if sb != NB then
        place(l, sb, wb[sb].qidx, false);
        wb[sb].qidx := wb[sb].qidx + 1;
        if wb[sb].qidx = NR then
          wb[sb].role := W_VERIFY;
        end;
      end;
    end;
  end;
  loaded := true;
end;

-- Lanes fetch a copy's words during its slot, so the data check is made when the slot ends.
-- A verdict arrives within two slots of its copy's end. A lost verdict behaves as a late failing one. Rows still waiting one slot
-- after their copy ended time out here, so a verdict can come before or after its timeout.
rule "slot end"
  loaded
  & (forall s: set_t do forall r: row_t do forall c: copy_t do ghost[s][r].pend[c] = NL | !ghost[s][r].late[c] end end end)
==>
begin
  for b: wbuf_t do
    for r: row_t do
      if live(b) then
        if wb[b].rows[r].st = R_WAIT then
          if !on_air(wb[b].set, r, wb[b].rows[r].cnt) then
            row_failed(b, r, wb[b].rows[r].cnt);
          end;
        end;
      end;
    end;
  end;
  for s: set_t do
    for r: row_t do
      for c: copy_t do
        if ghost[s][r].pend[c] != NL then
          ghost[s][r].late[c] := true;
        end;
      end;
    end;
  end;
  for l: lane_t do
    if cur[l].valid then
      assert content[cur[l].buf] = cur[l].set "lane fetch from a refilled buffer";
      ghost[cur[l].set][cur[l].row].pend[cur[l].copy] := l;
      ghost[cur[l].set][cur[l].row].late[cur[l].copy] := false;
    end;
  end;
  cur := nxt;
  for l: lane_t do
    clear_pos(nxt[l]);
  end;
  loaded := false;
end;

-- VERIFY

-- A verdict fails, passes, or is an old recording under a dead write head, which decodes
-- well but carries the previous pass byte.
ruleset s: set_t; r: row_t; c: copy_t; kind: 0..2 do
  rule "verdict"
    ghost[s][r].pend[c] != NL
  ==>
  var track: lane_t;
  begin
    track := ghost[s][r].pend[c];
    ghost[s][r].pend[c] := NL;
    undefine ghost[s][r].late[c];
    if kind = 1 & find_buf(s) != NB then
      ghost[s][r].passed := true;
    end;
    w_verdict(s, r, track, c > 0, kind != 2, kind != 0, c);
  end;
end;

ruleset b: wbuf_t do
  rule "release"
    wb[b].role = W_VERIFY & (forall x: row_t do wb[b].rows[x].st = R_PASS | wb[b].rows[x].st = R_LIMIT end) & !in_use(b)
  ==>
  var s: set_t;
  begin
    s := wb[b].set;
    for x: row_t do
      assert (wb[b].rows[x].st = R_PASS & ghost[s][x].passed) | (wb[b].rows[x].st = R_LIMIT & ghost[s][x].ncopy = LIMIT + 1) "set released with a row unresolved";
      for c: copy_t do
        assert !on_air(s, x, c) "set released while a copy is on air";
      end;
    end;
    for x: row_t do
      ghost[s][x].ncopy := 0;
      ghost[s][x].passed := false;
    end;
    free_wbuf(b);
  end;
end;

rule "write finished"
  write_run & (forall b: wbuf_t do wb[b].role = W_FREE end) & !any_on_air() & !loaded
  & (forall s: set_t do forall r: row_t do forall c: copy_t do ghost[s][r].pend[c] = NL end end end)
  & (mode = M_IDLE | nfill = NS)
==>
begin
end;

-- READ: TAPE AND C1

ruleset q: quality_t do
  rule "tape original"
    mode = M_READ & !c1_hold & tape_set < RS
  ==>
  begin
    c1_hold := true;
    c1_set := tape_set;
    c1_row := tape_row;
    c1_q := q;
    orig_sent[tape_set][tape_row] := true;
    if tape_row = NR - 1 then
      tape_set := tape_set + 1;
      tape_row := 0;
    else
      tape_row := tape_row + 1;
    end;
  end;
end;

-- A rewrite of set s is on tape before the first codeword of set s + 2.
ruleset s: rset_t; r: row_t; q: quality_t do
  rule "tape rewrite"
    mode = M_READ & !c1_hold & orig_sent[s][r] & !rw_sent[s][r] & tape_set <= s + 1
  ==>
  begin
    c1_hold := true;
    c1_set := s;
    c1_row := r;
    c1_q := q;
    rw_sent[s][r] := true;
  end;
end;

rule "c1 verdict"
  c1_hold & !c1_stalled & !wbq_valid
==>
var rt: route_t;
    b: 0..RB;
begin
  rt := route(c1_set, c1_q);
  if rt = RT_HIT then
    take_row(fill_buf(c1_set), c1_row, c1_q);
    c1_free();
  elsif rt = RT_NEW then
    start_deadlines();
    b := free_rb();
    rb[b].role := B_FILL;
    rb[b].set := c1_set;
    for x: row_t do
      rb[b].good[x] := false;
    end;
    rb[b].deadline := false;
    rb[b].pendwb := 0;
    rcontent[b] := c1_set;
    newest_valid := true;
    newest := c1_set;
    take_row(b, c1_row, c1_q);
    c1_free();
  elsif rt = RT_STALL then
    start_deadlines();
    c1_stalled := true;
  else
    c1_free();
  end;
end;

-- A stalled codeword waits in the deskew until a read buffer is free.
rule "c1 retry"
  c1_stalled & route(c1_set, c1_q) != RT_STALL
==>
begin
  c1_stalled := false;
end;

rule "c1 write-back"
  wbq_valid
==>
begin
  assert (rb[wbq_buf].role = B_FILL | rb[wbq_buf].role = B_COMPLETE) & rcontent[wbq_buf] = wbq_set "pass-2 write into a buffer owned by C2 or drain";
  assert wbq_q = Q_GOOD "read set takes a codeword of another pass";
  written[wbq_set][wbq_row] := true;
  rb[wbq_buf].pendwb := rb[wbq_buf].pendwb - 1;
  wbq_valid := false;
  undefine wbq_buf;
  undefine wbq_set;
  undefine wbq_row;
  undefine wbq_q;
end;

-- Leaving read mode completes the sets held at once.
rule "stop read"
  mode = M_READ
==>
begin
  mode := M_IDLE;
  for b: rbuf_t do
    if rb[b].role = B_FILL then
      rb[b].role := B_COMPLETE;
      undefine rb[b].deadline;
    end;
  end;
end;

-- C1 writes nothing back for a go answer that reaches it after read mode has ended, and
-- the row is an erasure again.
rule "c1 write-back dropped"
  wbq_valid & mode != M_READ
==>
begin
  assert (rb[wbq_buf].role = B_FILL | rb[wbq_buf].role = B_COMPLETE) & rcontent[wbq_buf] = wbq_set "dropped write-back for a buffer owned by C2 or drain";
  rb[wbq_buf].good[wbq_row] := false;
  rb[wbq_buf].pendwb := rb[wbq_buf].pendwb - 1;
  wbq_valid := false;
  undefine wbq_buf;
  undefine wbq_set;
  undefine wbq_row;
  undefine wbq_q;
end;

-- READ: COMPLETION, C2, DRAIN

ruleset b: rbuf_t do
  rule "read deadline"
    rb[b].role = B_FILL & rb[b].deadline
  ==>
  begin
    rb[b].role := B_COMPLETE;
    undefine rb[b].deadline;
  end;

  rule "c2 start"
    oldest_complete(b) & rb[b].pendwb = 0 & !dec_busy
  ==>
  begin
    for x: row_t do
      assert rb[b].good[x] = written[rb[b].set][x] "erasure mask differs from the rows written";
    end;
    assert !drained_valid | rb[b].set > drained "sets decoded out of order";
    rb[b].role := B_DECODE;
    dec_busy := true;
    dec_c2_done := false;
    dec_buf := b;
  end;
end;

rule "c2 done"
  dec_busy & !dec_c2_done
==>
begin
  dec_c2_done := true;
end;

rule "drain done"
  dec_busy & dec_c2_done
==>
begin
  drained_valid := true;
  drained := rb[dec_buf].set;
  free_rbuf(dec_buf);
  dec_busy := false;
  dec_c2_done := false;
  undefine dec_buf;
end;

rule "read finished"
  !write_run & (tape_set = RS | mode = M_IDLE) & !c1_hold & !wbq_valid & (forall b: rbuf_t do rb[b].role = B_FREE end)
==>
begin
end;

-- PROPERTIES

invariant "passed rows passed with the current pass byte"
  forall b: wbuf_t do live(b) -> forall r: row_t do wb[b].rows[r].st = R_PASS -> ghost[wb[b].set][r].passed end end;

invariant "no lane reads a free buffer"
  forall b: wbuf_t do wb[b].role = W_FREE -> !in_use(b) end;

invariant "decode owns its buffer alone"
  dec_busy -> !(wbq_valid & wbq_buf = dec_buf);
