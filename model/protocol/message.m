const
  NCTX: 4;
  NLANE: 2;
  HQ: 2;
  AQ: 2;
  LQ: 2;
  PORT: 2;
  FETCHQ: 2;
  NVER: 4;

  -- 0 free input, 1 fixed rotation of all contexts
  SCENARIO: 0;

type
  ctx_t: 0..NCTX-1;
  -- lanes are interchangeable here, so the checker reduces by lane symmetry
  lane_t: scalarset(NLANE);
  ver_t: 0..NVER-1;

  shadow_e: enum { EMPTY, LOADING, READY, OUT };
  port_e: enum { READ, WRITE };
  grant_e: enum { NO_GRANT, GRANT_SAVE, GRANT_FETCH };

  -- a tag counts the earlier runs of the context not yet decoded, and a version
  -- counts back from the latest state, so the latest copy is always at 0
  run_t: record
    ctx: ctx_t;
    tag: ver_t;
    swap: boolean;
  end;

  assign_t: record
    run: run_t;
    lane: lane_t;
  end;

  -- bank port: fetch request or save write, served in order
  port_t: record
    kind: port_e;
    ctx: ctx_t;
    ver: ver_t;
    lane: lane_t;
  end;

  -- fetch data on the fetch register and fetch bus
  data_t: record
    ctx: ctx_t;
    ver: ver_t;
    lane: lane_t;
  end;

  lane_r: record
    active_valid: boolean;
    active_ctx: ctx_t;
    active_ver: ver_t;
    shadow: shadow_e;
    shadow_ctx: ctx_t;
    shadow_ver: ver_t;
    queue: array [0..LQ-1] of run_t;
    count: 0..LQ;
    grant: grant_e;
    grant_ctx: ctx_t;
    grant_lane: lane_t;
  end;

var
  header_queue: array [0..HQ-1] of run_t;
  header_count: 0..HQ;
  parser_valid: boolean;
  parser_ctx: ctx_t;

  last_valid: array [lane_t] of boolean;
  last_ctx: array [lane_t] of ctx_t;
  assign_queue: array [0..AQ-1] of assign_t;
  assign_count: 0..AQ;

  port: array [0..PORT-1] of port_t;
  port_count: 0..PORT;
  fetch: array [0..FETCHQ-1] of data_t;
  fetch_count: 0..FETCHQ;

  bus_valid: boolean;
  bus_ctx: ctx_t;
  bus_ver: ver_t;
  save_valid: boolean;
  save_ctx: ctx_t;
  save_ver: ver_t;
  save_granted: boolean;

  bank_holds: array [ctx_t] of boolean;
  bank_ver: array [ctx_t] of ver_t;

  lanes: array [lane_t] of lane_r;

function in_flight(c: ctx_t): 0..HQ + AQ + NLANE * LQ;
var n: 0..HQ + AQ + NLANE * LQ;
begin
  n := 0;
  for i: 0..HQ-1 do
    if i < header_count then
      if header_queue[i].ctx = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..AQ-1 do
    if i < assign_count then
      if assign_queue[i].run.ctx = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  for l: lane_t do
    for i: 0..LQ-1 do
      if i < lanes[l].count then
        if lanes[l].queue[i].ctx = c then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- every run of the active context is decoded and the next, swapping run waits
-- for a shadow that is still loading
function idle(l: lane_t): boolean;
begin
  if lanes[l].count = 0 then
    return false;
  endif;
  return lanes[l].queue[0].swap & lanes[l].shadow = LOADING & lanes[l].grant = NO_GRANT;
end;

function next_ctx(c: ctx_t): ctx_t;
begin
  if c = NCTX - 1 then
    return 0;
  else
    return c + 1;
  endif;
end;

-- the next run's context: any other one, or the next in the rotation
function header_ok(c: ctx_t): boolean;
begin
  if SCENARIO = 1 then
    if parser_valid then
      return c = next_ctx(parser_ctx);
    endif;
    return c = 0;
  endif;
  return !parser_valid | parser_ctx != c;
end;

function drop(v: ver_t): ver_t;
begin
  if v = 0 then
    return NVER - 1;
  else
    return v - 1;
  endif;
end;

-- a run of c was decoded in lane l: later tags move down, and every other
-- copy of c falls one version behind
procedure retire_run(l: lane_t; c: ctx_t);
begin
  for i: 0..HQ-1 do
    if i < header_count then
      if header_queue[i].ctx = c then
        header_queue[i].tag := header_queue[i].tag - 1;
      endif;
    endif;
  endfor;
  for i: 0..AQ-1 do
    if i < assign_count then
      if assign_queue[i].run.ctx = c then
        assign_queue[i].run.tag := assign_queue[i].run.tag - 1;
      endif;
    endif;
  endfor;
  for k: lane_t do
    for i: 0..LQ-1 do
      if i < lanes[k].count then
        if lanes[k].queue[i].ctx = c then
          lanes[k].queue[i].tag := lanes[k].queue[i].tag - 1;
        endif;
      endif;
    endfor;
    if k != l & lanes[k].active_valid then
      if lanes[k].active_ctx = c then
        lanes[k].active_ver := drop(lanes[k].active_ver);
      endif;
    endif;
    if lanes[k].shadow = READY | lanes[k].shadow = OUT then
      if lanes[k].shadow_ctx = c then
        lanes[k].shadow_ver := drop(lanes[k].shadow_ver);
      endif;
    endif;
  endfor;
  for i: 0..PORT-1 do
    if i < port_count then
      if port[i].kind = WRITE & port[i].ctx = c then
        port[i].ver := drop(port[i].ver);
      endif;
    endif;
  endfor;
  for i: 0..FETCHQ-1 do
    if i < fetch_count then
      if fetch[i].ctx = c then
        fetch[i].ver := drop(fetch[i].ver);
      endif;
    endif;
  endfor;
  if bank_holds[c] then
    bank_ver[c] := drop(bank_ver[c]);
  endif;
  if save_valid then
    if save_ctx = c then
      save_ver := drop(save_ver);
    endif;
  endif;
  if bus_valid then
    if bus_ctx = c then
      bus_ver := drop(bus_ver);
    endif;
  endif;
end;

procedure push_read(c: ctx_t; l: lane_t);
begin
  port[port_count].kind := READ;
  port[port_count].ctx := c;
  undefine port[port_count].ver;
  port[port_count].lane := l;
  port_count := port_count + 1;
end;

procedure push_write(c: ctx_t; v: ver_t);
begin
  port[port_count].kind := WRITE;
  port[port_count].ctx := c;
  port[port_count].ver := v;
  undefine port[port_count].lane;
  port_count := port_count + 1;
end;

procedure push_fetch(c: ctx_t; v: ver_t; l: lane_t);
begin
  fetch[fetch_count].ctx := c;
  fetch[fetch_count].ver := v;
  fetch[fetch_count].lane := l;
  fetch_count := fetch_count + 1;
end;

procedure push_assign(c: ctx_t; tag: ver_t; swap: boolean; l: lane_t);
begin
  assign_queue[assign_count].run.ctx := c;
  assign_queue[assign_count].run.tag := tag;
  assign_queue[assign_count].run.swap := swap;
  assign_queue[assign_count].lane := l;
  assign_count := assign_count + 1;
end;

procedure pop_header();
begin
  for i: 0..HQ-1 do
    if i + 1 < HQ then
      header_queue[i] := header_queue[i + 1];
    endif;
  endfor;
  undefine header_queue[HQ-1];
  header_count := header_count - 1;
end;

procedure clear_shadow(l: lane_t);
begin
  lanes[l].shadow := EMPTY;
  undefine lanes[l].shadow_ctx;
  undefine lanes[l].shadow_ver;
end;

function owners(c: ctx_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if bank_holds[c] then
    n := n + 1;
  endif;
  for i: 0..PORT-1 do
    if i < port_count then
      if port[i].kind = WRITE & port[i].ctx = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: 0..FETCHQ-1 do
    if i < fetch_count then
      if fetch[i].ctx = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  if bus_valid then
    if bus_ctx = c then
      n := n + 1;
    endif;
  endif;
  if save_valid then
    if save_ctx = c then
      n := n + 1;
    endif;
  endif;
  for l: lane_t do
    if lanes[l].active_valid then
      if lanes[l].active_ctx = c then
        n := n + 1;
      endif;
    endif;
    if lanes[l].shadow = READY | lanes[l].shadow = OUT then
      if lanes[l].shadow_ctx = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

startstate "reset"
  undefine header_queue;
  header_count := 0;
  parser_valid := false;
  undefine parser_ctx;
  for l: lane_t do
    last_valid[l] := false;
    undefine last_ctx[l];
    undefine lanes[l];
    lanes[l].active_valid := false;
    lanes[l].shadow := EMPTY;
    lanes[l].count := 0;
    lanes[l].grant := NO_GRANT;
  endfor;
  undefine assign_queue;
  assign_count := 0;
  undefine port;
  port_count := 0;
  undefine fetch;
  fetch_count := 0;
  bus_valid := false;
  undefine bus_ctx;
  undefine bus_ver;
  save_valid := false;
  undefine save_ctx;
  undefine save_ver;
  save_granted := false;
  for c: ctx_t do
    bank_holds[c] := true;
    bank_ver[c] := 0;
  endfor;
endstartstate;

-- parser: a new run whose context differs from the run before it
ruleset c: ctx_t do
rule "header"
  header_count < HQ & header_ok(c) & in_flight(c) < NVER - 1
==>
begin
  header_queue[header_count].ctx := c;
  header_queue[header_count].tag := in_flight(c);
  undefine header_queue[header_count].swap;
  header_count := header_count + 1;
  parser_valid := true;
  parser_ctx := c;
end;
endruleset;

-- scheduler lookup and lane choice
ruleset chosen: lane_t do
rule "lookup"
  header_count > 0 & assign_count < AQ
==>
var
  c: ctx_t;
  tag: ver_t;
  reserve: boolean;
  lane_free: boolean;
begin
  c := header_queue[0].ctx;
  tag := header_queue[0].tag;
  reserve := false;
  lane_free := lanes[chosen].shadow = EMPTY & !(lanes[chosen].active_valid & lanes[chosen].active_ctx = c);

  if exists l: lane_t do last_valid[l] & last_ctx[l] = c endexists then
    -- continuation, done by the rule instance of that lane
    if last_valid[chosen] & last_ctx[chosen] = c then
      push_assign(c, tag, false, chosen);
      pop_header();
    endif;
  elsif exists l: lane_t do lanes[l].active_valid & lanes[l].active_ctx = c & !idle(l) endexists then
    -- a run still queued for it: wait until it is out
  elsif exists l: lane_t do (lanes[l].shadow = LOADING | lanes[l].shadow = READY) & lanes[l].shadow_ctx = c endexists then
    error "context in a shadow that is not its lane's last run";
  elsif !lane_free then
    -- not this lane
  elsif exists l: lane_t do lanes[l].active_valid & lanes[l].active_ctx = c endexists then
    for l: lane_t do
      if lanes[l].active_valid & lanes[l].active_ctx = c then
        lanes[l].grant := GRANT_FETCH;
        lanes[l].grant_ctx := c;
        lanes[l].grant_lane := chosen;
      endif;
    endfor;
    reserve := true;
  elsif exists l: lane_t do lanes[l].shadow = OUT & lanes[l].shadow_ctx = c & lanes[l].grant = GRANT_SAVE endexists then
    -- on its way to the save register: wait for it there
  elsif bus_valid & bus_ctx = c then
    -- on the save bus: wait for the save register
  elsif exists l: lane_t do lanes[l].shadow = OUT & lanes[l].shadow_ctx = c endexists then
    for l: lane_t do
      if lanes[l].shadow = OUT & lanes[l].shadow_ctx = c then
        assert lanes[l].grant = NO_GRANT "second grant to one out shadow";
        lanes[l].grant := GRANT_FETCH;
        lanes[l].grant_ctx := c;
        lanes[l].grant_lane := chosen;
      endif;
    endfor;
    reserve := true;
  elsif save_valid & save_ctx = c then
    if fetch_count < FETCHQ then
      push_fetch(c, save_ver, chosen);
      save_valid := false;
      undefine save_ctx;
      undefine save_ver;
      reserve := true;
    endif;
  elsif bank_holds[c] | exists i: 0..PORT-1 do i < port_count & port[i].kind = WRITE & port[i].ctx = c endexists then
    if port_count < PORT then
      push_read(c, chosen);
      reserve := true;
    endif;
  else
    error "context not found by the lookup";
  endif;

  if reserve then
    lanes[chosen].shadow := LOADING;
    lanes[chosen].shadow_ctx := c;
    last_valid[chosen] := true;
    last_ctx[chosen] := c;
    push_assign(c, tag, true, chosen);
    pop_header();
  endif;
end;
endruleset;

-- assignment queue into the lane queues, in run order
rule "release"
  assign_count > 0 & lanes[assign_queue[0].lane].count < LQ
==>
var l: lane_t;
begin
  l := assign_queue[0].lane;
  lanes[l].queue[lanes[l].count] := assign_queue[0].run;
  lanes[l].count := lanes[l].count + 1;
  for i: 0..AQ-1 do
    if i + 1 < AQ then
      assign_queue[i] := assign_queue[i + 1];
    endif;
  endfor;
  undefine assign_queue[AQ-1];
  assign_count := assign_count - 1;
end;

-- bank port
rule "bank"
  port_count > 0 & (port[0].kind = WRITE | fetch_count < FETCHQ)
==>
var c: ctx_t;
begin
  c := port[0].ctx;
  if port[0].kind = WRITE then
    assert !bank_holds[c] "save write of a context the bank holds";
    bank_holds[c] := true;
    bank_ver[c] := port[0].ver;
  else
    assert bank_holds[c] "fetch request for a context the bank does not hold";
    push_fetch(c, bank_ver[c], port[0].lane);
    bank_holds[c] := false;
    undefine bank_ver[c];
  endif;
  for i: 0..PORT-1 do
    if i + 1 < PORT then
      port[i] := port[i + 1];
    endif;
  endfor;
  undefine port[PORT-1];
  port_count := port_count - 1;
end;

-- fetch bus into the reserved shadow
rule "fetch data"
  fetch_count > 0
==>
var l: lane_t;
begin
  l := fetch[0].lane;
  assert lanes[l].shadow = LOADING & lanes[l].shadow_ctx = fetch[0].ctx "fetch data for a shadow that is not loading it";
  lanes[l].shadow := READY;
  lanes[l].shadow_ver := fetch[0].ver;
  for i: 0..FETCHQ-1 do
    if i + 1 < FETCHQ then
      fetch[i] := fetch[i + 1];
    endif;
  endfor;
  undefine fetch[FETCHQ-1];
  fetch_count := fetch_count - 1;
end;

-- save bus grant, one transfer at a time
ruleset l: lane_t do
rule "grant save"
  lanes[l].shadow = OUT & lanes[l].grant = NO_GRANT & !save_granted & !save_valid & !bus_valid
==>
begin
  lanes[l].grant := GRANT_SAVE;
  save_granted := true;
end;
endruleset;

-- lane drives its out shadow on the save bus or, with priority, to the fetch register
ruleset l: lane_t do
rule "lane grant"
  lanes[l].grant != NO_GRANT & (lanes[l].grant = GRANT_SAVE | fetch_count < FETCHQ)
==>
begin
  if lanes[l].grant = GRANT_SAVE then
    assert lanes[l].shadow = OUT "save grant to a shadow that is not out";
    assert !bus_valid "save bus driven twice";
    bus_valid := true;
    bus_ctx := lanes[l].shadow_ctx;
    bus_ver := lanes[l].shadow_ver;
    clear_shadow(l);
  elsif lanes[l].active_valid & lanes[l].active_ctx = lanes[l].grant_ctx then
    -- idle active slot, still in place
    push_fetch(lanes[l].active_ctx, lanes[l].active_ver, lanes[l].grant_lane);
    lanes[l].active_valid := false;
    undefine lanes[l].active_ctx;
    undefine lanes[l].active_ver;
  else
    -- out shadow, or an idle active slot that swapped out meanwhile
    assert lanes[l].shadow = OUT & lanes[l].shadow_ctx = lanes[l].grant_ctx "fetch grant for a context the lane does not hold";
    push_fetch(lanes[l].shadow_ctx, lanes[l].shadow_ver, lanes[l].grant_lane);
    clear_shadow(l);
  endif;
  lanes[l].grant := NO_GRANT;
  undefine lanes[l].grant_ctx;
  undefine lanes[l].grant_lane;
end;
endruleset;

rule "save accept"
  bus_valid
==>
begin
  assert !save_valid "save bus transfer into a full save register";
  save_valid := true;
  save_ctx := bus_ctx;
  save_ver := bus_ver;
  bus_valid := false;
  undefine bus_ctx;
  undefine bus_ver;
  save_granted := false;
end;

rule "save write"
  save_valid & port_count < PORT
==>
begin
  push_write(save_ctx, save_ver);
  save_valid := false;
  undefine save_ctx;
  undefine save_ver;
end;

-- lane: swap at the first packet of a swapping run, then decode the run
ruleset l: lane_t do
rule "swap"
  lanes[l].count > 0 & lanes[l].queue[0].swap & lanes[l].shadow != LOADING
==>
var c: ctx_t;
begin
  c := lanes[l].queue[0].ctx;
  assert lanes[l].shadow = READY & lanes[l].shadow_ctx = c "swap without its context in the shadow";
  assert lanes[l].grant != GRANT_SAVE "swap of a shadow granted to the save bus";
  if lanes[l].active_valid then
    lanes[l].shadow := OUT;
    lanes[l].shadow_ctx := lanes[l].active_ctx;
    lanes[l].shadow_ver := lanes[l].active_ver;
  else
    clear_shadow(l);
  endif;
  lanes[l].active_valid := true;
  lanes[l].active_ctx := c;
  lanes[l].active_ver := 0;
  lanes[l].queue[0].swap := false;
end;

rule "decode"
  lanes[l].count > 0 & !lanes[l].queue[0].swap
==>
var c: ctx_t;
begin
  c := lanes[l].queue[0].ctx;
  assert lanes[l].active_valid & lanes[l].active_ctx = c "run decoded without its context";
  assert lanes[l].active_ver = 0 "run decoded with stale state";
  assert lanes[l].queue[0].tag = 0 "runs of one context decoded out of order";
  for i: 0..LQ-1 do
    if i + 1 < LQ then
      lanes[l].queue[i] := lanes[l].queue[i + 1];
    endif;
  endfor;
  undefine lanes[l].queue[LQ-1];
  lanes[l].count := lanes[l].count - 1;
  retire_run(l, c);
end;
endruleset;

invariant "single owner"
  forall c: ctx_t do owners(c) = 1 endforall;

liveness "queued runs drain"
  header_count = 0 & assign_count = 0 &
  forall l: lane_t do lanes[l].count = 0 endforall;

cover "forward from an out shadow"
  exists l: lane_t do lanes[l].grant = GRANT_FETCH endexists;
cover "fetch request behind a save write"
  port_count = 2 & port[0].kind = WRITE & port[1].kind = READ & port[0].ctx = port[1].ctx;
cover "forward from an idle active slot"
  exists l: lane_t do lanes[l].grant = GRANT_FETCH & lanes[l].active_valid & lanes[l].active_ctx = lanes[l].grant_ctx endexists;
-- two out shadows need two more contexts in the active slots
cover "two out shadows at once"
  NCTX < 4 |
  exists l: lane_t do exists m: lane_t do
    l != m & lanes[l].shadow = OUT & lanes[m].shadow = OUT
  endexists endexists;
