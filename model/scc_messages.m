const
  lines: 3;
  ways: 2;
  entries: 2;
  scopes: 2;
  top: 2;
  budget: 2;
  spill: 1;

type
  line: scalarset(lines);
  way: 0..ways-1;
  ent: scalarset(entries);
  scope: scalarset(scopes);
  epoch: 0..1;
  ver: 0..top;
  num: 0..entries;
  side: enum { none, xbar, walker };
  phase: enum { idle, walking, waiting };
  visibility: enum { quiet, released, visible, settled };

  value: record
    ln: line;
    v: ver;
  end;

  slot: record
    valid: boolean;
    tag: line;
    dirty: boolean;
    sc: scope;
  end;

  entry: record
    busy: boolean;
    other: boolean;
    ln: line;
    wy: way;
    sc: scope;
    ep: epoch;
    pre: boolean;
    sent: boolean;
  end;

  owed: record
    valid: boolean;
    ln: line;
    sc: scope;
    v: ver;
  end;

  request: record
    valid: boolean;
    ln: line;
    sc: scope;
    v: ver;
    victims: 0..2;
  end;

  remote_write: record
    state: visibility;
    ln: line;
    sc: scope;
    v: ver;
  end;

var
  st: array [way] of slot;
  bank: array [way] of value;
  mem: array [line] of ver;

  tr: array [ent] of entry;
  fab: array [ent] of value;
  fabric: array [ent] of boolean;
  count: array [scope] of array [epoch] of num;
  errflag: array [scope] of array [epoch] of boolean;
  reserve: side;
  xwait: boolean;
  xfreed: boolean;
  xpass: 0..2;
  wwait: boolean;
  wfreed: boolean;
  wpass: 0..2;

  fp: phase;
  frelease: boolean;
  fs: scope;
  fsees: boolean;
  todo: array [way] of boolean;

  last: array [line] of array [scope] of ver;
  perf: array [line] of ver;
  lost: array [line] of boolean;
  owe: owed;
  need: array [line] of ver;
  errowed: boolean;
  errseen: boolean;
  writes: 0..budget;
  spills: 0..spill;
  stale: array [way] of boolean;

  miss: request;
  remote: remote_write;

-- helpers

function busyway(w: way): boolean;
begin
  return exists e: ent do tr[e].busy & !tr[e].other & tr[e].wy = w end;
end;

function pending(l: line): boolean;
begin
  return exists e: ent do tr[e].busy & !tr[e].other & tr[e].ln = l end;
end;

function present(l: line): boolean;
begin
  return exists w: way do st[w].valid & st[w].tag = l end;
end;

function held(s: scope; p: epoch): num;
var n: num;
begin
  n := 0;
  for e: ent do
    if tr[e].busy & tr[e].sc = s & tr[e].ep = p then n := n + 1; endif;
  endfor;
  return n;
end;

function free(): num;
var n: num;
begin
  n := 0;
  for e: ent do
    if !tr[e].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function cango(s: side): boolean;
begin
  return free() >= 1 & (reserve = none | reserve = s | free() >= 2);
end;

procedure refuse(s: side);
begin
  if reserve = none then reserve := s; endif;
  if s = xbar then
    if xwait & xfreed & xpass < 2 then xpass := xpass + 1; endif;
    xwait := true;
    xfreed := false;
  else
    if wwait & wfreed & wpass < 2 then wpass := wpass + 1; endif;
    wwait := true;
    wfreed := false;
  endif;
end;

procedure served(who: side);
begin
  if who = xbar then
    xwait := false;
    xpass := 0;
  else
    wwait := false;
    wpass := 0;
  endif;
  if reserve = who then
    if who = xbar & wwait then
      reserve := walker;
    elsif who = walker & xwait then
      reserve := xbar;
    else
      reserve := none;
    endif;
  endif;
end;

procedure alloc(l: line; w: way; s: scope; who: side);
var e: ent;
begin
  for i: ent do
    if !tr[i].busy then e := i; endif;
  endfor;
  tr[e].busy := true;
  tr[e].other := false;
  tr[e].ln := l;
  tr[e].wy := w;
  tr[e].sc := s;
  tr[e].ep := 0;
  tr[e].pre := false;
  tr[e].sent := false;
  count[s][0] := count[s][0] + 1;

  served(who);
end;

procedure install(w: way; l: line; s: scope; v: ver);
begin
  assert !(st[w].valid & st[w].dirty) "fill overwrites dirty data";
  st[w].valid := true;
  st[w].tag := l;
  st[w].dirty := false;
  st[w].sc := s;
  bank[w].ln := l;
  bank[w].v := v;
  stale[w] := false;
end;

procedure tidy();
begin
  for w: way do
    if !st[w].valid then
      undefine st[w].tag;
      undefine st[w].dirty;
      undefine st[w].sc;
      if !busyway(w) then undefine bank[w]; endif;
    endif;
  endfor;
  for e: ent do
    if !tr[e].busy then
      undefine tr[e];
      tr[e].busy := false;
    endif;
    if !tr[e].busy | !tr[e].sent | tr[e].other then undefine fab[e]; endif;
    if tr[e].busy & tr[e].other then
      undefine tr[e].ln;
      undefine tr[e].wy;
    endif;
  endfor;
  if !owe.valid then
    undefine owe;
    owe.valid := false;
  endif;
  if !miss.valid then
    undefine miss;
    miss.valid := false;
  endif;
  if remote.state = visible & !exists w: way do
       st[w].valid & st[w].tag = remote.ln & bank[w].v < remote.v end
     & !(miss.valid & miss.ln = remote.ln & miss.v < remote.v)
  then
    remote.state := settled;
  endif;
  if remote.state = quiet | remote.state = settled then
    undefine remote.ln;
    undefine remote.sc;
    undefine remote.v;
  endif;
  for e: ent do
    if fp != waiting & tr[e].busy then undefine tr[e].pre; endif;
  endfor;
  if fp = idle | frelease then undefine fsees; endif;
  if fp = idle then
    undefine frelease;
    undefine fs;
    for w: way do
      todo[w] := false;
      stale[w] := false;
    endfor;
    for l: line do
      need[l] := 0;
    endfor;
    errowed := false;
  endif;
  if !wwait then wfreed := false; endif;
  if !xwait then xfreed := false; endif;
end;

procedure retire(e: ent; err: boolean);
var l: line;
var s: scope;
var p: epoch;
begin
  s := tr[e].sc;
  p := tr[e].ep;
  assert count[s][p] > 0 "b without a burst";
  count[s][p] := count[s][p] - 1;

  -- an error loses the data, so drop the checks that depend on it
  if err then
    errflag[s][p] := true;
  endif;
  if err & !tr[e].other then
    l := tr[e].ln;
    lost[l] := true;
    if last[l][s] <= fab[e].v then last[l][s] := 0; endif;
    if fp != idle & frelease & s = fs & need[l] > 0 & need[l] <= fab[e].v then
      if fp = waiting -> p = 1 then
        need[l] := 0;
        errowed := true;
      endif;
    endif;
  endif;

  tr[e].busy := false;
  xfreed := xwait;
  wfreed := wwait;
end;

function drained(): boolean;
begin
  return count[fs][1] = 0;
end;

-- crossbar ops

procedure owe_write(l: line; s: scope; v: ver);
begin
  owe.valid := true;
  owe.ln := l;
  owe.sc := s;
  owe.v := v;
end;

procedure xwrite(l: line; s: scope; v: ver);
var w: way;
var hit: boolean;
begin
  hit := false;
  for i: way do
    if st[i].valid & st[i].tag = l then
      hit := true;
      w := i;
    endif;
  endfor;

  if !hit then
    owe_write(l, s, v);
    return;
  endif;

  if st[w].dirty & st[w].sc != s then
    if busyway(w) then
      owe_write(l, s, v);
      return;
    endif;
    if !cango(xbar) then
      refuse(xbar);
      owe_write(l, s, v);
      return;
    endif;
    alloc(l, w, st[w].sc, xbar);
  endif;

  assert bank[w].ln = l "bank holds another line";
  st[w].dirty := true;
  st[w].sc := s;
  bank[w].v := v;
  perf[l] := v;
  lost[l] := false;
  stale[w] := false;
  owe.valid := false;
end;

procedure xfill();
var l: line;
var w: way;
var found: boolean;
begin
  l := miss.ln;
  if present(l) then
    miss.valid := false;
    return;
  endif;
  if pending(l) then return; endif;

  -- invalid way, then clean way, without an entry
  found := false;
  for i: way do
    if !found & !st[i].valid & !busyway(i) then
      w := i;
      found := true;
    endif;
  endfor;
  for i: way do
    if !found & st[i].valid & !st[i].dirty & !busyway(i) then
      w := i;
      found := true;
    endif;
  endfor;
  if found then
    install(w, l, miss.sc, miss.v);
    miss.valid := false;
    return;
  endif;

  -- one victim writeback per set at a time
  if exists i: way do !st[i].valid & busyway(i) end then return; endif;

  -- a dirty victim is written back and invalidated, and the fill retries
  for i: way do
    if !found & st[i].valid & st[i].dirty & !busyway(i) then
      w := i;
      found := true;
    endif;
  endfor;
  if found then
    if !cango(xbar) then
      refuse(xbar);
      return;
    endif;
    alloc(st[w].tag, w, st[w].sc, xbar);
    st[w].valid := false;
    if miss.victims < 2 then miss.victims := miss.victims + 1; endif;
  endif;
end;

startstate
begin
  for w: way do
    st[w].valid := false;
    todo[w] := false;
    stale[w] := false;
  endfor;
  for l: line do
    mem[l] := 0;
    perf[l] := 0;
    lost[l] := false;
    need[l] := 0;
    for s: scope do
      last[l][s] := 0;
    endfor;
  endfor;
  for e: ent do
    tr[e].busy := false;
    fabric[e] := false;
  endfor;
  owe.valid := false;
  miss.valid := false;
  remote.state := quiet;
  for s: scope do
    for p: epoch do
      count[s][p] := 0;
      errflag[s][p] := false;
    endfor;
  endfor;
  reserve := none;
  xwait := false;
  xfreed := false;
  xpass := 0;
  wwait := false;
  wfreed := false;
  wpass := 0;
  fp := idle;
  errowed := false;
  errseen := false;
  writes := 0;
  spills := 0;
  tidy();
end;

-- requester

ruleset l: line do
  ruleset s: scope do
    rule "write"
      !owe.valid & writes < budget
    ==>
    var v: ver;
    begin
      writes := writes + 1;
      v := perf[l];
      if v < top then v := v + 1; endif;
      last[l][s] := v;
      xwrite(l, s, v);
      tidy();
    end;

    -- a READ or WRITE answered as a miss, and the line read from memory
    rule "remote miss"
      !miss.valid & !present(l) & !pending(l)
    ==>
    begin
      miss.valid := true;
      miss.ln := l;
      miss.sc := s;
      miss.v := mem[l];
      miss.victims := 0;
      tidy();
    end;
  end;
end;

-- the other die writes a line that misses here and releases it under the miss's scope
rule "release on the other die"
  remote.state = quiet & miss.valid & !(owe.valid & owe.ln = miss.ln)
==>
var v: ver;
begin
  v := perf[miss.ln];
  if v < top then v := v + 1; endif;
  mem[miss.ln] := v;
  perf[miss.ln] := v;
  remote.state := released;
  remote.ln := miss.ln;
  remote.sc := miss.sc;
  remote.v := v;
  tidy();
end;

rule "fill remote"
  miss.valid
==>
begin
  xfill();
  tidy();
end;

-- a later access misses again and reads memory again
rule "discard remote miss"
  miss.valid
==>
begin
  miss.valid := false;
  tidy();
end;

rule "replay write"
  owe.valid
==>
begin
  xwrite(owe.ln, owe.sc, owe.v);
  tidy();
end;

-- fence port and walker

ruleset s: scope do
  rule "release"
    fp = idle & !(owe.valid & owe.sc = s)
  ==>
  begin
    fp := walking;
    frelease := true;
    fs := s;
    for l: line do
      need[l] := last[l][s];
    endfor;
    for w: way do
      todo[w] := st[w].valid & st[w].dirty & st[w].sc = s;
    endfor;
    tidy();
  end;

  -- a remote miss of the scope must be filled or discarded first
  rule "acquire"
    fp = idle & !(miss.valid & miss.sc = s)
  ==>
  begin
    fp := walking;
    frelease := false;
    fs := s;
    fsees := (remote.state = released | remote.state = visible) & remote.sc = s;
    for w: way do
      stale[w] := st[w].valid & st[w].sc = s;
      todo[w] := false;
      if stale[w] then
        if st[w].dirty then
          todo[w] := true;
        else
          st[w].valid := false;
          stale[w] := false;
        endif;
      endif;
    endfor;
    tidy();
  end;
end;

ruleset w: way do
  rule "walk way"
    fp = walking & todo[w] & forall i: way do i < w -> !todo[i] end
  ==>
  var hit: boolean;
  begin
    if frelease then
      hit := st[w].valid & st[w].dirty & st[w].sc = fs;
    else
      hit := st[w].valid & st[w].sc = fs;
    endif;

    if !hit then
      todo[w] := false;
      served(walker);
    elsif !frelease & !st[w].dirty then
      st[w].valid := false;
      todo[w] := false;
      served(walker);
    elsif busyway(w) then
      todo[w] := true;
    elsif !cango(walker) then
      refuse(walker);
    else
      alloc(st[w].tag, w, fs, walker);
      st[w].dirty := false;
      if !frelease then st[w].valid := false; endif;
      todo[w] := false;
    endif;
    tidy();
  end;
end;

rule "walk end"
  fp = walking & forall w: way do !todo[w] end
==>
begin
  assert count[fs][1] = 0 "epoch reused before its count is zero";
  count[fs][1] := count[fs][0];
  count[fs][0] := 0;
  errflag[fs][1] := errflag[fs][0];
  errflag[fs][0] := false;
  for e: ent do
    tr[e].pre := tr[e].busy;
    if tr[e].busy & tr[e].sc = fs then tr[e].ep := 1; endif;
  endfor;
  fp := waiting;
  tidy();
end;

rule "fence done"
  fp = waiting & drained()
==>
begin
  if frelease then
    for l: line do
      assert mem[l] >= need[l] "release completes before its data is in memory";
    endfor;
  else
    for w: way do
      assert !(stale[w] & st[w].valid) "acquire leaves remote data valid";
    endfor;
    if fsees then remote.state := visible; endif;
  endif;
  assert !errowed | errflag[fs][1] "write error not reported";
  errflag[fs][1] := false;
  fp := idle;
  tidy();
end;

-- tracker and fabric

ruleset e: ent do
  rule "aw and w"
    tr[e].busy & !tr[e].sent
  ==>
  begin
    assert !fabric[e] "aw on an id in use";
    fabric[e] := true;
    tr[e].sent := true;
    if !tr[e].other then fab[e] := bank[tr[e].wy]; endif;
  end;

  rule "b okay"
    fabric[e]
  ==>
  var l: line;
  begin
    assert tr[e].busy & tr[e].sent "b for an idle entry";
    fabric[e] := false;
    if !tr[e].other then
      l := tr[e].ln;
      assert fab[e].ln = l "writeback carries another line";
      assert fab[e].v >= mem[l] "memory goes back";
      mem[l] := fab[e].v;

      -- a requirement that memory now meets stays met, so it is cleared
      for s: scope do
        if last[l][s] <= fab[e].v then last[l][s] := 0; endif;
      endfor;
      if need[l] <= fab[e].v then need[l] := 0; endif;
    endif;
    retire(e, false);
    tidy();
  end;

  rule "b error"
    fabric[e] & !errseen
  ==>
  begin
    assert tr[e].busy & tr[e].sent "b for an idle entry";
    fabric[e] := false;
    assert tr[e].other | fab[e].ln = tr[e].ln "writeback carries another line";
    errseen := true;
    retire(e, true);
    tidy();
  end;
end;

ruleset s: scope do
  rule "writeback of another set"
    spills < spill
  ==>
  var e: ent;
  begin
    if cango(xbar) then
      spills := spills + 1;
      for i: ent do
        if !tr[i].busy then e := i; endif;
      endfor;
      tr[e].busy := true;
      tr[e].other := true;
      tr[e].sc := s;
      tr[e].ep := 0;
      tr[e].pre := false;
      tr[e].sent := true;
      assert !fabric[e] "aw on an id in use";
      fabric[e] := true;
      count[s][0] := count[s][0] + 1;
      served(xbar);
    else
      refuse(xbar);
    endif;
    tidy();
  end;
end;

-- properties

-- data older than the other die's write may stay until an acquire
invariant "a valid line holds the latest write"
  forall w: way do
    (st[w].valid & !lost[st[w].tag]) -> (bank[w].ln = st[w].tag
      & (bank[w].v = perf[st[w].tag]
         | (remote.state = released | remote.state = visible) & remote.ln = st[w].tag & bank[w].v < remote.v))
  end;

invariant "a read hit sees the releases that an acquire made visible"
  forall w: way do
    (remote.state = visible & st[w].valid & st[w].tag = remote.ln & st[w].sc = remote.sc) -> bank[w].v >= remote.v
  end;

invariant "remote miss starts at most one victim writeback"
  miss.valid -> miss.victims <= 1;

invariant "one writeback per line"
  forall i: ent do forall j: ent do
    (i != j & tr[i].busy & tr[j].busy & !tr[i].other & !tr[j].other) -> (tr[i].ln != tr[j].ln & tr[i].wy != tr[j].wy)
  end end;

invariant "counts match entries"
  forall s: scope do forall p: epoch do
    count[s][p] = held(s, p)
  end end;

invariant "release waits only for its own epoch"
  (fp = waiting & !exists e: ent do tr[e].busy & tr[e].pre & tr[e].sc = fs end) -> drained();

invariant "walker is not starved of entries"
  wpass < 2;

invariant "crossbar is not starved of entries"
  xpass < 2;

liveness "fence completes"
  fp = idle;

cover "two bursts in flight"
  forall e: ent do tr[e].busy & tr[e].sent end;

cover "release waits beside a newer writeback of its scope"
  fp = waiting & frelease & exists e: ent do tr[e].busy & tr[e].sc = fs & tr[e].ep = 0 end;

cover "acquire waits on a dirty line it invalidated"
  fp = waiting & !frelease & exists e: ent do tr[e].busy & tr[e].sc = fs & tr[e].ep = 1 end;

cover "walker and crossbar both wait for an entry"
  wwait & xwait;

cover "write error waits for its release"
  fp = waiting & frelease & errflag[fs][1];

cover "retried write waits for its replay"
  owe.valid & exists w: way do st[w].valid & st[w].tag = owe.ln end;

cover "remote miss of the scope starts during an acquire"
  fp != idle & !frelease & miss.valid & miss.sc = fs;

cover "stale copy of a line released on the other die"
  remote.state = released
  & exists w: way do st[w].valid & st[w].tag = remote.ln & st[w].sc = remote.sc & bank[w].v < remote.v end;

cover "acquire waits after a release on the other die"
  fp = waiting & !frelease & fsees;

cover "fill retries on an invalidated victim"
  miss.valid & exists w: way do !st[w].valid & busyway(w) end;
