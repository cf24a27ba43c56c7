const
  ways: 2;
  tags: 3;
  entries: 3;

  -- CTRL.WB_LIMIT from 0 to 2, where 0 means the tracker size
  fields: 2;

  -- 0 gives the release 1.1 rules
  hold_ends_on_pass: 1;
  field_one_is_two: 1;

type
  way: 0..ways-1;
  tag: scalarset(tags);
  ent: scalarset(entries);
  epoch: scalarset(2);
  num: 0..entries;
  field: 0..fields;
  kind: enum { none, write, rescope, fill, walk, other_fill, other_evict };
  phase: enum { idle, walking, flipped, waiting };
  side: enum { nobody, crossbar, walker };
  place: enum { here, elsewhere };

  slot: record
    valid: boolean;
    dirty: boolean;
  end;

  op: record
    k: kind;
    tg: tag;
  end;

  alloc_t: record
    valid: boolean;
    other: boolean;
    e: ent;
    tg: tag;
    wy: way;
    ep: epoch;
  end;

  entry: record
    busy: boolean;
    other: boolean;
    tg: tag;
    wy: way;
    ep: epoch;
  end;

  request: record
    valid: boolean;
    tg: tag;
  end;

var
  tagram: array [way] of tag;
  stateram: array [way] of slot;

  areg: alloc_t;
  tr: array [ent] of entry;
  count: array [epoch] of num;
  cur: epoch;

  ctrl: field;
  limit: num;
  over: boolean;

  holder: side;
  reserve_waiting: boolean;
  recorded: place;
  recorded_tag: tag;
  ended: boolean;

  miss: request;
  owe: request;
  elsewait: boolean;
  quiet: boolean;

  xwait: boolean;
  xlost: boolean;
  xpass: 0..2;
  wwait: boolean;
  wlost: boolean;
  wpass: 0..2;
  dropped: boolean;

  fp: phase;
  old: epoch;
  todo: array [way] of boolean;
  owed: array [way] of boolean;

function effective(f: field): num;
begin
  if f = 0 then return entries; endif;
  if f = 1 & field_one_is_two = 1 then return 2; endif;
  return f;
end;

function crossbar_op(k: kind): boolean;
begin
  return k = write | k = rescope | k = fill | k = other_fill | k = other_evict;
end;

function elsewhere_op(k: kind): boolean;
begin
  return k = other_fill | k = other_evict;
end;

function busy(w: way): boolean;
begin
  return (exists e: ent do tr[e].busy & !tr[e].other & tr[e].wy = w end)
    | (areg.valid & !areg.other & areg.wy = w);
end;

function pending(t: tag): boolean;
begin
  return (exists e: ent do tr[e].busy & !tr[e].other & tr[e].tg = t end)
    | (areg.valid & !areg.other & areg.tg = t);
end;

function isfree(e: ent): boolean;
begin
  return !tr[e].busy & !(areg.valid & areg.e = e);
end;

function held(): num;
var n: num;
begin
  n := 0;
  for e: ent do
    if tr[e].busy then n := n + 1; endif;
  endfor;
  return n;
end;

-- entries in use, with the allocation of the op ahead
function used(): num;
begin
  if areg.valid then return held() + 1; endif;
  return held();
end;

function present(t: tag): boolean;
begin
  return exists w: way do stateram[w].valid & tagram[w] = t end;
end;

procedure filled(t: tag);
begin
  if miss.valid & miss.tg = t then miss.valid := false; endif;
end;

procedure written(t: tag);
begin
  if owe.valid & owe.tg = t then owe.valid := false; endif;
end;

procedure tidy();
begin
  if !areg.valid then undefine areg; areg.valid := false; endif;
  if areg.valid & areg.other then undefine areg.tg; undefine areg.wy; endif;
  for e: ent do
    if !tr[e].busy then undefine tr[e]; tr[e].busy := false; endif;
    if tr[e].busy & tr[e].other then undefine tr[e].tg; undefine tr[e].wy; endif;
  endfor;
  for w: way do
    if !stateram[w].valid then undefine tagram[w]; stateram[w].dirty := false; endif;
  endfor;
  if !(holder = crossbar | holder = walker & reserve_waiting) then undefine recorded; endif;
  if isundefined(recorded) | recorded = elsewhere then undefine recorded_tag; endif;
  if !miss.valid then undefine miss; miss.valid := false; endif;
  if !owe.valid then undefine owe; owe.valid := false; endif;
  if !miss.valid & !owe.valid & !elsewait then
    xwait := false;
    xpass := 0;
  endif;
  if !xwait then xlost := false; endif;
  if !wwait then wlost := false; endif;
  if !(holder = crossbar | holder = walker & reserve_waiting) then dropped := false; endif;
  if fp = idle | fp = walking then undefine old; endif;
  if fp != walking then
    for w: way do
      todo[w] := false;
      owed[w] := false;
    endfor;
  endif;
end;

startstate
begin
  undefine tagram;
  for w: way do
    stateram[w].valid := false;
    stateram[w].dirty := false;
  endfor;
  areg.valid := false;
  for e: ent do
    tr[e].busy := false;
  endfor;
  for p: epoch do
    cur := p;
    count[p] := 0;
  endfor;
  ctrl := 0;
  limit := effective(0);
  over := false;
  holder := nobody;
  reserve_waiting := false;
  ended := false;
  miss.valid := false;
  owe.valid := false;
  elsewait := false;
  quiet := false;
  xwait := false;
  xlost := false;
  xpass := 0;
  wwait := false;
  wlost := false;
  wpass := 0;
  dropped := false;
  fp := idle;
  tidy();
end;

-- one clock edge

procedure clock(o: op);
var hit: boolean;
var hw: way;
var victim: boolean;
var vw: way;
var e: ent;
var n: num;
var physical: num;
var below_one: boolean;
var below_two: boolean;
var one_free: boolean;
var two_free: boolean;
var crossbar_entry: boolean;
var walker_entry: boolean;
var wanted: boolean;
var crossbar_refused: boolean;
var walker_refused: boolean;
var walker_finished: boolean;
var passed: boolean;
var picked: boolean;
var pw: way;
var al: alloc_t;
begin
  undefine al;
  al.valid := false;
  crossbar_refused := false;
  walker_refused := false;
  walker_finished := false;
  passed := false;

  -- free entries under the limit
  n := held();
  physical := 0;
  for i: ent do
    if isfree(i) then
      e := i;
      physical := physical + 1;
    endif;
  endfor;
  if areg.valid then
    below_one := n + 1 < limit;
    below_two := n + 2 < limit;
  else
    below_one := n < limit;
    below_two := n + 1 < limit;
  endif;
  one_free := physical >= 1 & below_one;
  two_free := physical >= 2 & below_two;
  crossbar_entry := one_free & (holder != walker | two_free);
  walker_entry := one_free & (holder != crossbar | two_free);

  if o.k = other_fill then
    passed := true;
    elsewait := false;
  endif;

  if o.k = other_evict then
    if crossbar_entry then
      al.valid := true;
      al.other := true;
      elsewait := false;
    else
      crossbar_refused := true;
      elsewait := true;
    endif;
  endif;

  hit := false;
  if o.k = write | o.k = rescope | o.k = fill then
    for w: way do
      if stateram[w].valid & tagram[w] = o.tg then
        hit := true;
        hw := w;
      endif;
    endfor;
  endif;

  if o.k = write then
    if hit then
      stateram[hw].dirty := true;
      passed := true;
    elsif !pending(o.tg) then
      passed := true;
    endif;
  endif;

  -- a write of another scope to a dirty line writes back the old sectors first
  if o.k = rescope then
    if !hit then
      if pending(o.tg) then
        owe.valid := true;
        owe.tg := o.tg;
      else
        written(o.tg);
        passed := true;
      endif;
    elsif !stateram[hw].dirty then
      stateram[hw].dirty := true;
      written(o.tg);
      passed := true;
    elsif !busy(hw) then
      if crossbar_entry then
        al.valid := true;
        al.other := false;
        al.tg := o.tg;
        al.wy := hw;
        owed[hw] := false;
        written(o.tg);
      else
        crossbar_refused := true;
        owe.valid := true;
        owe.tg := o.tg;
      endif;
    else
      owe.valid := true;
      owe.tg := o.tg;
    endif;
  endif;

  if o.k = fill then
    if hit then
      filled(o.tg);
      passed := true;
    elsif !pending(o.tg) then
      victim := false;
      for w: way do
        if !victim & !stateram[w].valid & !busy(w) then
          victim := true;
          vw := w;
        endif;
      endfor;
      for w: way do
        if !victim & stateram[w].valid & !stateram[w].dirty & !busy(w) then
          victim := true;
          vw := w;
        endif;
      endfor;
      if victim then
        stateram[vw].valid := true;
        stateram[vw].dirty := false;
        tagram[vw] := o.tg;
        filled(o.tg);
        passed := true;
      elsif !exists w: way do !stateram[w].valid & busy(w) end then
        wanted := false;
        for w: way do
          if !wanted & stateram[w].valid & stateram[w].dirty & !busy(w) then
            wanted := true;
            vw := w;
          endif;
        endfor;
        if wanted & crossbar_entry then
          al.valid := true;
          al.other := false;
          al.tg := tagram[vw];
          al.wy := vw;
          stateram[vw].valid := false;
          owed[vw] := false;
        elsif wanted then
          crossbar_refused := true;
        endif;
      endif;
    endif;
  endif;

  -- walker op, lowest recorded dirty way without an entry
  if o.k = walk then
    for w: way do
      if todo[w] & !(stateram[w].valid & stateram[w].dirty) then todo[w] := false; endif;
    endfor;
    picked := false;
    for w: way do
      if !picked & todo[w] & !busy(w) then
        picked := true;
        pw := w;
      endif;
    endfor;
    if picked & walker_entry then
      al.valid := true;
      al.other := false;
      al.tg := tagram[pw];
      al.wy := pw;
      stateram[pw].dirty := false;
      todo[pw] := false;
      owed[pw] := false;
      walker_finished := true;
    elsif picked then
      walker_refused := true;
    endif;
    if !exists w: way do todo[w] end then walker_finished := true; endif;
  endif;

  if al.valid then
    assert used() < limit "allocation at the limit";
    al.e := e;
    al.ep := cur;
  endif;

  -- entry reservation
  passed := hold_ends_on_pass = 1 & passed & (holder = crossbar | holder = walker & reserve_waiting)
    & recorded = (elsewhere_op(o.k) ? elsewhere : here)
    & (elsewhere_op(o.k) | recorded_tag = o.tg);
  if al.valid & crossbar_op(o.k) then passed := true; endif;
  ended := false;
  if holder = crossbar then
    if passed then
      ended := !al.valid & (o.k = fill | o.k = rescope);
      if reserve_waiting then holder := walker; else holder := nobody; endif;
      reserve_waiting := false;
    elsif walker_refused then
      reserve_waiting := true;
    elsif walker_finished then
      reserve_waiting := false;
    endif;
  elsif holder = walker then
    if walker_finished then
      if reserve_waiting then holder := crossbar; else holder := nobody; endif;
      reserve_waiting := false;
    elsif crossbar_refused then
      reserve_waiting := true;
    elsif passed then
      reserve_waiting := false;
    endif;
  elsif crossbar_refused then
    holder := crossbar;
  elsif walker_refused then
    holder := walker;
  endif;
  if crossbar_refused then
    recorded := (elsewhere_op(o.k) ? elsewhere : here);
    if !elsewhere_op(o.k) then recorded_tag := o.tg; endif;
    dropped := false;
  endif;

  -- starvation counts
  if al.valid & o.k = walk then xlost := xwait; endif;
  if al.valid & crossbar_op(o.k) then wlost := wwait; endif;
  if crossbar_refused then
    if xwait & xlost & xpass < 2 then xpass := xpass + 1; endif;
    xwait := true;
    xlost := false;
  endif;
  if passed then
    xwait := false;
    xpass := 0;
  endif;
  if walker_refused then
    if wwait & wlost & wpass < 2 then wpass := wpass + 1; endif;
    wwait := true;
    wlost := false;
  endif;
  if walker_finished then
    wwait := false;
    wpass := 0;
  endif;

  -- tracker takes the allocation registered at the last edge
  if areg.valid then
    assert !tr[areg.e].busy "allocation to a busy entry";
    tr[areg.e].busy := true;
    tr[areg.e].other := areg.other;
    if !areg.other then
      tr[areg.e].tg := areg.tg;
      tr[areg.e].wy := areg.wy;
    endif;
    tr[areg.e].ep := areg.ep;
    count[areg.ep] := count[areg.ep] + 1;
  endif;
  areg := al;

  if fp = flipped then fp := waiting; endif;

  -- the next op in u sees a CTRL write one edge late, because the terms are registered
  if used() <= effective(ctrl) then
    over := false;
  elsif effective(ctrl) < limit then
    over := true;
  endif;

  -- a lowering takes back entries that a side was counting on, so its count restarts
  if effective(ctrl) < limit then
    xlost := false;
    wlost := false;
  endif;
  limit := effective(ctrl);
end;

-- one rule per cycle, naming the op that passes u at its edge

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
    !quiet & !(miss.valid & miss.tg = t) & !(owe.valid & owe.tg = t)
  ==>
  var o: op;
  begin
    undefine o;
    o.k := write;
    o.tg := t;
    clock(o);
    tidy();
  end;

  rule "write of another scope"
    (!quiet | owe.valid & owe.tg = t) & (!owe.valid | owe.tg = t) & !(miss.valid & miss.tg = t)
  ==>
  var o: op;
  begin
    undefine o;
    o.k := rescope;
    o.tg := t;
    clock(o);
    tidy();
  end;

  rule "miss"
    !miss.valid & !quiet & !present(t)
  ==>
  begin
    miss.valid := true;
    miss.tg := t;
    tidy();
  end;
end;

rule "fill"
  miss.valid
==>
var o: op;
begin
  undefine o;
  o.k := fill;
  o.tg := miss.tg;
  clock(o);
  tidy();
end;

rule "discard miss"
  miss.valid & !quiet
==>
begin
  miss.valid := false;
  if (holder = crossbar | holder = walker & reserve_waiting) & recorded = here then dropped := true; endif;
  tidy();
end;

rule "walker op"
  fp = walking & exists w: way do todo[w] end
==>
var o: op;
begin
  undefine o;
  o.k := walk;
  clock(o);
  tidy();
end;

-- a fill of the other set needs an entry or not, whatever it needed before
rule "fill of the other set"
  (!quiet | elsewait)
==>
var o: op;
begin
  undefine o;
  o.k := other_fill;
  clock(o);
  tidy();
end;

rule "fill of the other set with a writeback"
  (!quiet | elsewait)
==>
var o: op;
begin
  undefine o;
  o.k := other_evict;
  clock(o);
  tidy();
end;

-- after this the requester only replays what it still waits for
rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
  tidy();
end;

-- software leaves the limit alone once traffic stops, so that raising it cannot end a deadlock
ruleset f: field do
  rule "ctrl write"
    f != ctrl & !quiet
  ==>
  begin
    ctrl := f;
    tidy();
  end;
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

rule "release"
  fp = idle
==>
begin
  for w: way do
    todo[w] := true;
    owed[w] := stateram[w].valid & stateram[w].dirty;
  endfor;
  fp := walking;
  tidy();
end;

rule "walk end"
  fp = walking & !exists w: way do todo[w] end
==>
begin
  assert !exists w: way do owed[w] end "walk ends with a dirty way not written back";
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
    (i != j & tr[i].busy & tr[j].busy & !tr[i].other & !tr[j].other) -> (tr[i].tg != tr[j].tg & tr[i].wy != tr[j].wy)
  end end;

invariant "entries in use exceed the limit"
  over | used() <= limit;

invariant "walker is not starved of entries"
  wpass < 2;

invariant "crossbar is not starved of entries"
  xpass < 2;

-- a hold outlives its need only when the requester gave up the miss that took it
invariant "crossbar hold without a waiting op"
  (holder = crossbar | holder = walker & reserve_waiting) & !dropped
    -> (recorded = here -> miss.valid | owe.valid) & (recorded = elsewhere -> elsewait);

liveness "release completes"
  fp = idle;

liveness "crossbar ops get through"
  !miss.valid & !owe.valid & !elsewait;

cover "limit refuses with an entry free"
  holder != nobody & used() = limit & limit < entries;

cover "entries in use above the limit after a lowering"
  used() > limit;

cover "crossbar hold ended by a fill or write that needs no entry"
  ended;

cover "walker and crossbar both wait"
  holder != nobody & reserve_waiting;

cover "fill waits while the walker holds the reservation"
  holder = walker & reserve_waiting & miss.valid;

cover "allocation of the op ahead not yet in the tracker"
  areg.valid & used() = limit;

cover "flip with an allocation of the old epoch in the register"
  fp = flipped & areg.valid & areg.ep = old;
