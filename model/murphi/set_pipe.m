-- SIZES AND TIMING
const
  NB: 3;                                 -- write buffers
  NR: 1;                                 -- rows per set (several rows are in the message model)
  NL: 2;                                 -- lanes
  LIMIT: 2;                              -- rewrite limit
  NT: 4;                                 -- slot tags
  SL: 18;                                -- cycles per slot
  BUILD: 2;                              -- first cycle of the assignment build
  VGAP: 10;                              -- cycles between verdicts (C1 pass 1 takes 32)

type
  buf_t: 0..NB-1;
  row_t: 0..NR-1;
  lane_t: 0..NL-1;
  tag_t: 0..NT-1;
  cyc_t: 0..SL-1;
  role_t: enum {W_FREE, W_FULL, W_STREAM, W_VERIFY};
  rowst_t: enum {R_NEW, R_WAIT, R_QUEUED, R_PASS, R_LIMIT};
  kind_t: enum {K_NONE, K_VERDICT, K_REWRITE, K_OWN, K_EMPTY, K_SWEEP};
  entry_t: record
    st: rowst_t;
    cnt: 0..LIMIT;
    lane: lane_t;
    tag: tag_t;
  end;
  op_t: record
    kind: kind_t;
    buf: buf_t;
    row: row_t;
    lane: lane_t;                        -- position lane or verdict track
    good: boolean;
    tag: tag_t;                          -- sweep tag
  end;
  pos_t: record
    valid: boolean;
    buf: buf_t;
    row: row_t;
  end;
  cand_t: record                         -- rewrite candidate for one position
    pos: 0..NL;
    any: boolean;
    buf: buf_t;
    row: row_t;
  end;

var
  role: array[buf_t] of role_t;
  qidx: array[buf_t] of 0..NR;
  rows: array[buf_t] of array[row_t] of entry_t;
  passed: array[buf_t] of array[row_t] of boolean;
  dead: array[lane_t] of boolean;
  cyc: cyc_t;
  tag: tag_t;                            -- tag of the slot on air
  cur: array[lane_t] of pos_t;
  nxt: array[lane_t] of pos_t;
  pos: 0..NL;                            -- next position of the build
  sr: op_t;                              -- read stage
  s1: op_t;                              -- stage 1
  vreg: op_t;                            -- verdict waiting for issue
  vwait: 0..VGAP;
  sweep_on: boolean;
  sweep_ptr: 0..NB*NR;
  sweep_tag: tag_t;
  pre: cand_t;                           -- first candidate stage
  cand: cand_t;                          -- second candidate stage, read by stage 0
  fin: array[buf_t] of boolean;          -- every row final, one cycle late

-- HELPERS

procedure clear_op(var o: op_t);
begin
  o.kind := K_NONE;
  undefine o.buf;
  undefine o.row;
  undefine o.lane;
  undefine o.good;
  undefine o.tag;
end;

procedure clear_pos(var p: pos_t);
begin
  p.valid := false;
  undefine p.buf;
  undefine p.row;
end;

procedure clear_cand(var c: cand_t);
begin
  c.any := false;
  undefine c.buf;
  undefine c.row;
end;

function live(b: buf_t): boolean;
begin
  return role[b] = W_STREAM | role[b] = W_VERIFY;
end;

function in_use(b: buf_t): boolean;
begin
  return exists l: lane_t do (cur[l].valid & cur[l].buf = b) | (nxt[l].valid & nxt[l].buf = b) end;
end;

function on_air(b: buf_t; r: row_t): boolean;
begin
  return exists l: lane_t do (cur[l].valid & cur[l].buf = b & cur[l].row = r) | (nxt[l].valid & nxt[l].buf = b & nxt[l].row = r) end;
end;

function op_on(o: op_t; b: buf_t): boolean;
begin
  return o.kind != K_NONE & o.kind != K_EMPTY & o.buf = b;
end;

function lane_ok(failed: lane_t; l: lane_t): boolean;
begin
  return l != failed & (!dead[l] | forall x: lane_t do x = failed | dead[x] end);
end;

function eligible(b: buf_t; r: row_t; l: lane_t): boolean;
begin
  return live(b) & rows[b][r].st = R_QUEUED & lane_ok(rows[b][r].lane, l);
end;

function is_build(o: op_t): boolean;
begin
  return o.kind = K_REWRITE | o.kind = K_OWN | o.kind = K_EMPTY;
end;

function placing(o: op_t; b: buf_t; r: row_t): boolean;
begin
  return o.kind = K_REWRITE & o.buf = b & o.row = r;
end;

-- Stage 1 drops a rewrite whose row is no longer queued, and its position is issued again.
function retry(): boolean;
begin
  return s1.kind = K_REWRITE & rows[s1.buf][s1.row].st != R_QUEUED;
end;

-- next position to issue: the positions placed and those still in the read stage or stage 1
function issue_pos(): 0..NL + 1;
var p: 0..NL + 1;
begin
  p := pos;
  if s1.kind = K_OWN | s1.kind = K_EMPTY | (s1.kind = K_REWRITE & !retry()) then
    p := p + 1;
  end;
  if is_build(sr) then
    p := p + 1;
  end;
  return p;
end;

-- The candidate for the next position is chosen from the table as it is at the start of the
-- cycle, leaving out the rows that any stage is placing. In the cycle a rewrite is dropped,
-- it is chosen for the position after the dropped one, which is of no use.
procedure choose(o: op_t; var c: cand_t);
var l: lane_t;
    p: 0..NL + 2;
begin
  clear_cand(c);
  p := issue_pos();
  if is_build(o) | retry() then
    p := p + 1;
  end;
  c.pos := NL;
  if p < NL then
    c.pos := p;
    l := p;
    for b: buf_t do
      for r: row_t do
        if !c.any & eligible(b, r, l) & !placing(o, b, r) & !placing(sr, b, r) & !placing(s1, b, r) then
          c.any := true;
          c.buf := b;
          c.row := r;
        end;
      end;
    end;
  end;
end;

function streaming(): 0..NB;
begin
  for b: buf_t do
    if role[b] = W_STREAM then
      return b;
    end;
  end;
  return NB;
end;

function full_buf(): 0..NB;
begin
  for b: buf_t do
    if role[b] = W_FULL then
      return b;
    end;
  end;
  return NB;
end;

function next_tag(): tag_t;
begin
  return (tag + 1) % NT;
end;

procedure clear_fields(b: buf_t; r: row_t);
begin
  undefine rows[b][r].cnt;
  undefine rows[b][r].lane;
  undefine rows[b][r].tag;
end;

procedure row_failed(b: buf_t; r: row_t);
begin
  if rows[b][r].cnt = LIMIT then
    rows[b][r].st := R_LIMIT;
    clear_fields(b, r);
  else
    rows[b][r].st := R_QUEUED;
    undefine rows[b][r].tag;
  end;
end;

procedure place(b: buf_t; r: row_t; l: lane_t);
begin
  assert !(exists x: lane_t do nxt[x].valid & nxt[x].buf = b & nxt[x].row = r end) "row placed twice in one slot";
  rows[b][r].st := R_WAIT;
  rows[b][r].lane := l;
  rows[b][r].tag := next_tag();
  nxt[l].valid := true;
  nxt[l].buf := b;
  nxt[l].row := r;
end;

-- STAGE 1

-- Stage 1 reads the row, decides and writes it back in one cycle.
procedure stage1();
var b: buf_t;
    r: row_t;
begin
  if s1.kind = K_NONE | s1.kind = K_EMPTY then
    if s1.kind = K_EMPTY then
      pos := pos + 1;
    end;
    return;
  end;
  b := s1.buf;
  r := s1.row;
  assert live(b) "table write to a buffer that is not streaming or in verify";
  switch s1.kind
  case K_VERDICT:
    if rows[b][r].st = R_NEW then
      return;
    end;
    if s1.good then
      passed[b][r] := true;
      if rows[b][r].st = R_WAIT | rows[b][r].st = R_QUEUED then
        rows[b][r].st := R_PASS;
        clear_fields(b, r);
      end;
    elsif rows[b][r].st = R_WAIT & rows[b][r].lane = s1.lane & !on_air(b, r) then
      row_failed(b, r);
    end;
  case K_SWEEP:
    if rows[b][r].st = R_WAIT & rows[b][r].tag = s1.tag then
      row_failed(b, r);
    end;
  case K_OWN:
    assert rows[b][r].st = R_NEW "own row placed twice";
    rows[b][r].cnt := 0;
    place(b, r, s1.lane);
    pos := pos + 1;
  case K_REWRITE:
    -- The row is checked again here because a verdict in the cycle before can have passed it.
    if rows[b][r].st = R_QUEUED then
      assert !passed[b][r] "rewrite placed for a row that has passed";
      assert lane_ok(rows[b][r].lane, s1.lane) "rewrite placed on a lane it must avoid";
      rows[b][r].cnt := rows[b][r].cnt + 1;
      place(b, r, s1.lane);
      pos := pos + 1;
    end;
  end;
end;

-- STAGE 0

-- Priority is verdict, then build, then sweep. One build operation is in flight at a time.
procedure issue(var o: op_t);
var done: boolean;
    sb: 0..NB;
    l: lane_t;
begin
  clear_op(o);
  -- The verdict's set is looked up at issue, because its buffer can be released while it waits.
  if vreg.kind = K_VERDICT then
    if live(vreg.buf) then
      o := vreg;
    end;
    clear_op(vreg);
    return;
  end;
  if cyc >= BUILD & issue_pos() < NL & !is_build(sr) & !retry() & cand.pos = issue_pos() then
    l := issue_pos();
    done := false;
    -- the candidate is two cycles old, so its set is looked up here
    if cand.any & live(cand.buf) then
      o.kind := K_REWRITE;
      o.buf := cand.buf;
      o.row := cand.row;
      o.lane := l;
      done := true;
    end;
    if !done then
      sb := streaming();
      if sb = NB then
        sb := full_buf();
        if sb != NB then
          role[sb] := W_STREAM;
        end;
      end;
      if sb != NB then
        o.kind := K_OWN;
        o.buf := sb;
        o.row := qidx[sb];
        o.lane := l;
        qidx[sb] := qidx[sb] + 1;
        if qidx[sb] = NR then
          role[sb] := W_VERIFY;
          undefine qidx[sb];
        end;
      else
        o.kind := K_EMPTY;
      end;
    end;
    return;
  end;
  while sweep_on & sweep_ptr < NB * NR & o.kind = K_NONE do
    if live(sweep_ptr / NR) then
      o.kind := K_SWEEP;
      o.buf := sweep_ptr / NR;
      o.row := sweep_ptr % NR;
      o.tag := sweep_tag;
    end;
    sweep_ptr := sweep_ptr + 1;
  end;
  if sweep_on & sweep_ptr = NB * NR then
    sweep_on := false;
    undefine sweep_ptr;
    undefine sweep_tag;
  end;
end;

-- START

ruleset d1: boolean do
  startstate "pipe"
  begin
    for b: buf_t do
      role[b] := W_FREE;
      undefine qidx[b];
      for r: row_t do
        rows[b][r].st := R_NEW;
        clear_fields(b, r);
        passed[b][r] := false;
      end;
    end;
    dead[0] := false;
    dead[1] := d1;
    cyc := 0;
    tag := 0;
    for l: lane_t do
      clear_pos(cur[l]);
      clear_pos(nxt[l]);
    end;
    pos := 0;
    clear_op(sr);
    clear_op(s1);
    clear_op(vreg);
    vwait := 0;
    sweep_on := false;
    undefine sweep_ptr;
    undefine sweep_tag;
    pre.pos := NL;
    clear_cand(pre);
    cand.pos := NL;
    clear_cand(cand);
    for b: buf_t do
      fin[b] := false;
    end;
  end;
end;

-- ONE CORE CYCLE

-- Inputs of the cycle: an optional verdict (v: 0 none, 1 fail, 2 pass) for row (vb, vr) on
-- track vl, and an optional completed host fill.
ruleset v: 0..2; vb: buf_t; vr: row_t; vl: lane_t; fill: boolean do
  rule "cycle"
    (v = 0 | (vwait = 0 & live(vb) & rows[vb][vr].st != R_NEW))
    & (v != 0 | (vb = 0 & vr = 0 & vl = 0))
    & (!fill | full_buf() = NB)
  ==>
  var o: op_t;
      f: 0..NB;
      c: cand_t;
  begin
    -- stage 0 issues from the candidate chosen two cycles before
    issue(o);
    choose(o, c);
    cand := pre;
    pre := c;

    -- release needs every stage clear of the buffer, and sees the final rows a cycle late
    for b: buf_t do
      if role[b] = W_VERIFY & fin[b] & !in_use(b) & !op_on(s1, b) & !op_on(sr, b) & !op_on(o, b) then
        role[b] := W_FREE;
        for r: row_t do
          rows[b][r].st := R_NEW;
          passed[b][r] := false;
        end;
      end;
    end;

    stage1();
    s1 := sr;
    sr := o;
    for b: buf_t do
      fin[b] := forall r: row_t do rows[b][r].st = R_PASS | rows[b][r].st = R_LIMIT end;
    end;

    -- verdict input
    if vwait > 0 then
      vwait := vwait - 1;
    end;
    if v != 0 then
      vreg.kind := K_VERDICT;
      vreg.buf := vb;
      vreg.row := vr;
      vreg.lane := vl;
      vreg.good := v = 2;
      vwait := VGAP;
    end;

    -- host fill
    if fill then
      f := NB;
      for b: buf_t do
        if role[b] = W_FREE then
          f := b;
        end;
      end;
      if f != NB then
        assert !in_use(f) "fill into a buffer that a lane still reads";
        role[f] := W_FULL;
        qidx[f] := 0;
      end;
    end;

    -- slot timing: load at the last cycle, then the next slot starts and the timeout sweep
    -- covers the copies that ended one slot earlier
    if cyc = SL - 1 then
      assert pos = NL "assignment build not finished at load";
      cyc := 0;
      tag := next_tag();
      cur := nxt;
      for l: lane_t do
        clear_pos(nxt[l]);
      end;
      pos := 0;
      assert !sweep_on "timeout sweep not finished within a slot";
      sweep_on := true;
      sweep_ptr := 0;
      sweep_tag := (tag + NT - 2) % NT;
    else
      cyc := cyc + 1;
    end;
  end;
end;

-- PROPERTIES

invariant "passed rows stay passed"
  forall b: buf_t do forall r: row_t do live(b) & rows[b][r].st = R_PASS -> passed[b][r] end end;

invariant "no lane reads a free buffer"
  forall b: buf_t do role[b] = W_FREE -> !in_use(b) end;
