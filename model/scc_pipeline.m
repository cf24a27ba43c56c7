const
  ways: 2;
  tags: 3;
  entries: 2;

type
  way: 0..ways-1;
  tag: scalarset(tags);
  ent: scalarset(entries);
  epoch: scalarset(2);
  num: 0..entries;
  kind: enum { none, write, fill, walk, other_write, other_fill };
  phase: enum { idle, flipped, waiting };

  slot: record
    valid: boolean;
    dirty: boolean;
  end;

  word: array [way] of slot;

  op: record
    k: kind;
    tg: tag;
    wy: way;
  end;

  -- known is false when a fill took the tag port
  probe: record
    known: boolean;
    tg: tag;
  end;

  stage_t: record
    o: op;
    rd: array [way] of probe;
    state: word;
  end;

  stage_u: record
    o: op;
    match: array [way] of probe;
    state: word;
    pend: boolean;
    busy: array [way] of boolean;
  end;

  alloc_t: record
    valid: boolean;
    e: ent;
    tg: tag;
    wy: way;
    ep: epoch;
  end;

  written: record
    valid: boolean;
    other: boolean;
    state: word;
    fill: boolean;
    wy: way;
    tg: tag;
    al: alloc_t;
  end;

  entry: record
    busy: boolean;
    tg: tag;
    wy: way;
    ep: epoch;
  end;

var
  tagram: array [way] of tag;
  stateram: word;

  sa: op;
  st: stage_t;
  su: stage_u;
  hist: written;

  areg: alloc_t;
  tr: array [ent] of entry;
  count: array [epoch] of num;
  cur: epoch;

  fp: phase;
  old: epoch;

function own(k: kind): boolean;
begin
  return k = write | k = fill | k = walk;
end;

function truebusy(w: way): boolean;
begin
  return (exists e: ent do tr[e].busy & tr[e].wy = w end) | (areg.valid & areg.wy = w);
end;

function truepend(t: tag): boolean;
begin
  return (exists e: ent do tr[e].busy & tr[e].tg = t end) | (areg.valid & areg.tg = t);
end;

function isfree(e: ent): boolean;
begin
  return !tr[e].busy & !(areg.valid & areg.e = e);
end;

procedure tidy();
begin
  if sa.k = none then undefine sa; sa.k := none; endif;
  if sa.k = fill | sa.k = write | sa.k = other_write then undefine sa.wy; endif;
  if sa.k = other_fill | sa.k = other_write | sa.k = walk then undefine sa.tg; endif;
  if !own(st.o.k) then
    undefine st.rd;
    undefine st.state;
  endif;
  if !own(su.o.k) then
    undefine su.match;
    undefine su.state;
    undefine su.pend;
    undefine su.busy;
  endif;
  if !hist.valid then undefine hist; hist.valid := false; endif;
  if hist.valid & hist.other then
    undefine hist;
    hist.valid := true;
    hist.other := true;
    hist.fill := false;
    hist.al.valid := false;
  endif;
  if hist.valid & !hist.fill then undefine hist.wy; undefine hist.tg; endif;
  if hist.valid & !hist.al.valid then undefine hist.al; hist.al.valid := false; endif;
  if !areg.valid then undefine areg; areg.valid := false; endif;
  for e: ent do
    if !tr[e].busy then undefine tr[e]; tr[e].busy := false; endif;
  endfor;
  for w: way do
    if !stateram[w].valid then undefine tagram[w]; endif;
  endfor;
  if fp = idle then undefine old; endif;
end;

startstate
begin
  undefine tagram;
  for w: way do
    stateram[w].valid := false;
    stateram[w].dirty := false;
  endfor;
  sa.k := none;
  st.o.k := none;
  su.o.k := none;
  hist.valid := false;
  areg.valid := false;
  for e: ent do
    tr[e].busy := false;
  endfor;
  for p: epoch do
    cur := p;
    count[p] := 0;
  endfor;
  fp := idle;
  tidy();
end;

-- one clock edge

procedure clock(next: op);
var o: op;
var state: word;
var match: array [way] of probe;
var pend: boolean;
var busy: array [way] of boolean;
var hit: boolean;
var hw: way;
var victim: boolean;
var vw: way;
var e: ent;
var gotfree: boolean;
var out: written;
begin
  undefine out;
  out.valid := false;
  out.fill := false;
  out.al.valid := false;

  -- stage u
  o := su.o;
  if o.k = other_write | o.k = other_fill then
    out.valid := true;
    out.other := true;
    out.fill := o.k = other_fill;
    if out.fill then out.wy := o.wy; endif;
  endif;

  if own(o.k) then

    -- second merge, with the write of the op just ahead
    state := su.state;
    if hist.valid & !hist.other then state := hist.state; endif;
    assert state = stateram "state read misses an earlier write";

    -- tag bypass from a fill just ahead
    match := su.match;
    if hist.valid & !hist.other & hist.fill then
      match[hist.wy].known := true;
      match[hist.wy].tg := hist.tg;
    endif;
    for w: way do
      if state[w].valid then
        assert match[w].known "lookup uses a tag that was not read";
        assert !isundefined(match[w].tg) & match[w].tg = tagram[w] "tag read misses an earlier fill";
      endif;
    endfor;

    -- allocation of the op just ahead, matched through this op's own tag compare
    pend := su.pend;
    busy := su.busy;
    if hist.valid & hist.al.valid then
      if o.k != walk & match[hist.al.wy].known & match[hist.al.wy].tg = o.tg then pend := true; endif;
      busy[hist.al.wy] := true;
    endif;
    assert o.k = walk | (truepend(o.tg) -> pend) "writeback match misses an entry";
    for w: way do
      assert truebusy(w) -> busy[w] "way match misses an entry";
    endfor;

    hit := false;
    for w: way do
      if o.k != walk & state[w].valid & match[w].known & match[w].tg = o.tg then
        hit := true;
        hw := w;
      endif;
    endfor;
    gotfree := false;
    for i: ent do
      if isfree(i) then
        e := i;
        gotfree := true;
      endif;
    endfor;

    if o.k = write & hit then
      state[hw].dirty := true;
      out.valid := true;

    elsif o.k = fill & !hit & !pend then
      victim := false;
      for w: way do
        if !victim & !state[w].valid & !busy[w] then
          victim := true;
          vw := w;
        endif;
      endfor;
      for w: way do
        if !victim & state[w].valid & !state[w].dirty & !busy[w] then
          victim := true;
          vw := w;
        endif;
      endfor;
      if victim then
        assert !truebusy(vw) & !(stateram[vw].valid & stateram[vw].dirty) "fill victim is dirty or busy";
        state[vw].valid := true;
        state[vw].dirty := false;
        out.valid := true;
        out.fill := true;
        out.wy := vw;
        out.tg := o.tg;
      elsif !exists w: way do !state[w].valid & busy[w] end then
        for w: way do
          if !victim & state[w].valid & state[w].dirty & !busy[w] & gotfree then
            victim := true;
            vw := w;
          endif;
        endfor;
        if victim then
          out.al.valid := true;
          out.al.tg := match[vw].tg;
          out.al.wy := vw;
          state[vw].valid := false;
          state[vw].dirty := false;
          out.valid := true;
        endif;
      endif;

    elsif o.k = walk then
      if state[o.wy].valid & state[o.wy].dirty & !busy[o.wy] & gotfree then
        out.al.valid := true;
        out.al.tg := match[o.wy].tg;
        out.al.wy := o.wy;
        state[o.wy].dirty := false;
        out.valid := true;
      endif;
    endif;

    if out.al.valid then
      out.al.e := e;
      out.al.ep := cur;
    endif;
    if out.valid then
      out.other := false;
      out.state := state;
    endif;
  endif;

  -- stage t, first merge with the write made at the edge of the read
  su.o := st.o;
  if own(st.o.k) then
    su.state := st.state;
    if hist.valid & !hist.other then su.state := hist.state; endif;
    su.match := st.rd;
    for w: way do
      su.busy[w] := (exists i: ent do tr[i].busy & tr[i].wy = w end) | (areg.valid & areg.wy = w);
    endfor;
    su.pend := st.o.k != walk & ((exists i: ent do tr[i].busy & tr[i].tg = st.o.tg end) | (areg.valid & areg.tg = st.o.tg));
  endif;

  -- tracker takes the allocation registered at the last edge
  if areg.valid then
    assert !tr[areg.e].busy "allocation to a busy entry";
    tr[areg.e].busy := true;
    tr[areg.e].tg := areg.tg;
    tr[areg.e].wy := areg.wy;
    tr[areg.e].ep := areg.ep;
    count[areg.ep] := count[areg.ep] + 1;
  endif;
  areg := out.al;

  -- stage a, macro reads see the words before this edge's writes
  st.o := sa;
  if own(sa.k) then
    for w: way do
      if out.fill & out.wy = w then
        st.rd[w].known := false;
      else
        st.rd[w].known := true;
        if stateram[w].valid then
          st.rd[w].tg := tagram[w];
        else
          undefine st.rd[w].tg;
        endif;
      endif;
    endfor;
    st.state := stateram;
  endif;

  -- macro writes
  if out.valid & !out.other then
    stateram := out.state;
    if out.fill then tagram[out.wy] := out.tg; endif;
  endif;
  hist := out;

  sa := next;
  if fp = flipped then fp := waiting; endif;
end;

-- one rule per cycle, naming the op accepted at its edge

-- the slot two edges after a fill stays empty, because the fill writes its tag macro when that op would read it
function fill_two_ahead(): boolean;
begin
  return st.o.k = fill | st.o.k = other_fill;
end;

rule "idle"
  true
==>
var o: op;
begin
  undefine o;
  o.k := none;
  clock(o);
  tidy();
end;

ruleset t: tag do
  rule "write"
    !fill_two_ahead()
  ==>
  var o: op;
  begin
    undefine o;
    o.k := write;
    o.tg := t;
    clock(o);
    tidy();
  end;

  rule "fill"
    !fill_two_ahead()
  ==>
  var o: op;
  begin
    undefine o;
    o.k := fill;
    o.tg := t;
    clock(o);
    tidy();
  end;
end;

ruleset w: way do
  rule "walker writeback"
    !fill_two_ahead()
  ==>
  var o: op;
  begin
    undefine o;
    o.k := walk;
    o.wy := w;
    clock(o);
    tidy();
  end;

  rule "fill of the other set"
    !fill_two_ahead()
  ==>
  var o: op;
  begin
    undefine o;
    o.k := other_fill;
    o.wy := w;
    clock(o);
    tidy();
  end;
end;

rule "write of the other set"
  !fill_two_ahead()
==>
var o: op;
begin
  undefine o;
  o.k := other_write;
  clock(o);
  tidy();
end;

-- events between edges

ruleset e: ent do
  rule "b"
    tr[e].busy
  ==>
  begin
    assert count[tr[e].ep] > 0 "b without an entry";
    count[tr[e].ep] := count[tr[e].ep] - 1;
    tr[e].busy := false;
    tidy();
  end;
end;

rule "walk end"
  fp = idle & sa.k != walk & st.o.k != walk & su.o.k != walk
==>
begin
  old := cur;
  for p: epoch do
    if p != old then cur := p; endif;
  endfor;
  fp := flipped;
  tidy();
end;

-- the counter is tested from one cycle after the flip, because an allocation made in u at the flip reaches it one edge later
rule "fence done"
  fp = waiting & count[old] = 0
==>
begin
  assert !exists e: ent do tr[e].busy & tr[e].ep = old end "release done with an entry of its epoch";
  assert !(areg.valid & areg.ep = old) "release done with an allocation of its epoch in flight";
  fp := idle;
  tidy();
end;

invariant "one entry per line and way"
  forall i: ent do forall j: ent do
    (i != j & tr[i].busy & tr[j].busy) -> (tr[i].tg != tr[j].tg & tr[i].wy != tr[j].wy)
  end end;

cover "state read older than the macro"
  own(su.o.k) & su.state != stateram;

cover "fill just ahead in the same set"
  own(su.o.k) & hist.valid & !hist.other & hist.fill;

cover "allocation of the op ahead not yet in the tracker"
  own(su.o.k) & areg.valid;

cover "two entries busy"
  forall e: ent do tr[e].busy end;

cover "flip with an allocation of the old epoch in the register"
  fp = flipped & areg.valid & areg.ep = old;
