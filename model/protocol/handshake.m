const
  NDOMAIN: 2;
  RESETS: 1;
  NID: 3;
  NADDR: 2;
  NDATA: 2;

type
  -- the two far domains behave alike, so the checker reduces by their symmetry
  domain_t: scalarset(NDOMAIN);
  id_t: scalarset(NID);
  addr_t: 0..NADDR-1;
  data_t: 0..NDATA-1;

  bus_e: enum { IDLE, WAIT, ERROR_1 };
  ending_e: enum { OPEN, OKAY, TIMEOUT, FAR_RESET, ABANDONED };

  -- a request level, with the access that raised it while it is high
  level_t: record
    high: boolean;
    id: id_t;
  end;

  fields_t: record
    write: boolean;
    addr: addr_t;
    data: data_t;
    owner_valid: boolean;
    owner: id_t;
  end;

  access_t: record
    domain: domain_t;
    write: boolean;
    addr: addr_t;
    data: data_t;
    ending: ending_e;
    served: boolean;
    carried: boolean;
    reset_after_serve: boolean;
  end;

  -- hclk side of one domain
  host_t: record
    request: level_t;
    fields: fields_t;
    ack_sync: array [0..1] of boolean;
    ready_sync: array [0..1] of boolean;
    state_sync: array [0..1] of boolean;
    request_seen: array [0..1] of boolean;
    pending_seen: array [0..1] of boolean;
    acknowledge_early: boolean;
    acknowledge: boolean;
  end;

  -- far side of one domain
  far_t: record
    pin: boolean;
    reset_sync: array [0..1] of boolean;
    request_sync: array [0..1] of level_t;
    ready: boolean;
    acknowledge: boolean;
    rdata: level_t;
    handover_request: boolean;
    handover_pending: boolean;
    acknowledge_seen: array [0..1] of boolean;
  end;

var
  hresetn: boolean;
  resets_left: 0..RESETS;
  hreset_sync: array [0..1] of boolean;

  bus: bus_e;
  current: id_t;
  first: boolean;
  started: boolean;

  host: array [domain_t] of host_t;
  far: array [domain_t] of far_t;

  used: array [id_t] of boolean;
  access: array [id_t] of access_t;

function in_reset(d: domain_t): boolean;
begin
  return !host[d].state_sync[1];
end;

function reset_seen(d: domain_t): boolean;
begin
  return host[d].request_seen[1] | host[d].pending_seen[1];
end;

function busy(d: domain_t): boolean;
begin
  return host[d].request.high | host[d].ack_sync[1] | !host[d].ready_sync[1];
end;

-- a request that the far side can still take
function may_serve(d: domain_t): boolean;
begin
  return host[d].request.high | far[d].request_sync[0].high | far[d].request_sync[1].high;
end;

function in_far_sync(d: domain_t; c: id_t): boolean;
begin
  return (far[d].request_sync[0].high & far[d].request_sync[0].id = c)
       | (far[d].request_sync[1].high & far[d].request_sync[1].id = c);
end;

function held(c: id_t): boolean;
begin
  if bus = WAIT & current = c then
    return true;
  endif;
  return exists d: domain_t do
    (host[d].request.high & host[d].request.id = c) | in_far_sync(d, c)
  endexists;
end;

-- properties
function own_fields(d: domain_t; c: id_t): boolean;
begin
  return host[d].fields.owner_valid & host[d].fields.owner = c
       & access[c].domain = d
       & host[d].fields.write = access[c].write
       & host[d].fields.addr = access[c].addr
       & host[d].fields.data = access[c].data;
end;

-- each request is served once, and each access's fields are used once
function first_serve(d: domain_t; c: id_t): boolean;
begin
  if access[c].served then
    return false;
  endif;
  return !host[d].fields.owner_valid | !access[host[d].fields.owner].carried;
end;

function okay_served(d: domain_t; c: id_t): boolean;
begin
  return access[c].served & far[d].rdata.high & far[d].rdata.id = c;
end;

-- a reset of the domain after the serve marks the access. an access that a far
-- reset ends with ERROR, served and without the mark, was served after that reset
function reset_end_ok(c: id_t): boolean;
begin
  return !access[c].served | access[c].reset_after_serve;
end;

function reset_serve_ok(c: id_t): boolean;
begin
  return access[c].ending != FAR_RESET;
end;

function same_fields(d: domain_t; c: id_t): boolean;
begin
  return host[d].fields.write = access[c].write
       & host[d].fields.addr = access[c].addr
       & host[d].fields.data = access[c].data;
end;

-- free every access that can no longer be served, and forget its identity
procedure collect();
begin
  for c: id_t do
    if used[c] & !held(c) then
      used[c] := false;
      undefine access[c];
      for d: domain_t do
        if host[d].fields.owner_valid & host[d].fields.owner = c then
          host[d].fields.owner_valid := false;
          undefine host[d].fields.owner;
        endif;
        if far[d].rdata.high & far[d].rdata.id = c then
          far[d].rdata.high := false;
          undefine far[d].rdata.id;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure load_fields(d: domain_t);
begin
  assert !may_serve(d) | same_fields(d, current) "command fields change while the far side may serve";
  host[d].fields.write := access[current].write;
  host[d].fields.addr := access[current].addr;
  host[d].fields.data := access[current].data;
  host[d].fields.owner_valid := true;
  host[d].fields.owner := current;
end;

procedure end_access(ending: ending_e; target: domain_t);
begin
  access[current].ending := ending;
  switch ending
  case OKAY:
    assert okay_served(target, current) "OKAY without its own serve";
  case FAR_RESET:
    assert reset_end_ok(current) "ERROR at a far reset after a serve that followed the reset";
  case TIMEOUT:
    cover "time-out with the request in the far synchroniser" in_far_sync(target, current) & !access[current].served;
  case ABANDONED:
    cover "hresetn with a request open" host[target].request.high & !access[current].served;
  endswitch;
  undefine current;
end;

procedure hclk_edge(timeout: boolean);
var
  rst_n: boolean;
  target: domain_t;
  start: boolean;
  abort: boolean;
  ack: boolean;
  ending: ending_e;
  drop: array [domain_t] of boolean;
begin
  rst_n := hreset_sync[1];
  start := false;
  abort := false;
  ack := false;
  ending := OPEN;

  -- access in flight
  if bus = WAIT then
    target := access[current].domain;
    abort := in_reset(target) | (started & reset_seen(target));
    ack := started & host[target].ack_sync[1];
    start := !started & !busy(target) & !in_reset(target) & !reset_seen(target) & !first;
    if !rst_n then
      ending := ABANDONED;
    elsif abort then
      ending := FAR_RESET;
    elsif timeout then
      ending := TIMEOUT;
    elsif ack then
      ending := OKAY;
    endif;
  endif;

  for d: domain_t do
    drop[d] := host[d].ack_sync[1] | in_reset(d) | reset_seen(d);
  endfor;

  -- command fields and requests
  if start then
    load_fields(target);
  endif;

  for d: domain_t do
    if drop[d] then
      host[d].request.high := false;
      undefine host[d].request.id;
    elsif start then
      if target = d then
        host[d].request.high := true;
        host[d].request.id := current;
      endif;
    endif;
  endfor;

  -- bus state
  if bus = WAIT & ending != OPEN then
    end_access(ending, target);
  endif;

  if !rst_n then
    bus := IDLE;
  elsif bus = WAIT then
    if abort | timeout then
      bus := ERROR_1;
    elsif ack then
      bus := IDLE;
    endif;
  elsif bus = ERROR_1 then
    bus := IDLE;
  endif;

  started := bus = WAIT & (started | start);
  first := false;

  -- reset hand-over, receiving side
  for d: domain_t do
    if !rst_n then
      host[d].acknowledge := false;
      host[d].acknowledge_early := false;
    else
      host[d].acknowledge := host[d].acknowledge_early;
      host[d].acknowledge_early := host[d].request_seen[1];
    endif;
  endfor;

  -- synchronisers into hclk
  hreset_sync[1] := hreset_sync[0];
  hreset_sync[0] := hresetn;
  for d: domain_t do
    host[d].ack_sync[1] := host[d].ack_sync[0];
    host[d].ack_sync[0] := far[d].acknowledge;
    host[d].ready_sync[1] := host[d].ready_sync[0];
    host[d].ready_sync[0] := far[d].ready;
    host[d].state_sync[1] := host[d].state_sync[0];
    host[d].state_sync[0] := far[d].reset_sync[1];
    host[d].request_seen[1] := host[d].request_seen[0];
    host[d].request_seen[0] := far[d].handover_request;
    host[d].pending_seen[1] := host[d].pending_seen[0];
    host[d].pending_seen[0] := far[d].handover_pending;
  endfor;
end;

procedure far_edge(d: domain_t);
var
  rst_n: boolean;
  request: level_t;
  serve: boolean;
  acknowledge_seen: boolean;
  handover_request: boolean;
  c: id_t;
begin
  rst_n := far[d].reset_sync[1];
  request := far[d].request_sync[1];
  acknowledge_seen := far[d].acknowledge_seen[1];
  handover_request := far[d].handover_request;

  -- bridge
  serve := request.high & far[d].ready & !far[d].acknowledge & rst_n;
  if serve then
    c := request.id;
    assert own_fields(d, c) "serve with the fields of another access";
    assert first_serve(d, c) "access served twice";
    assert reset_serve_ok(c) "ERROR at a far reset after a serve that followed the reset";
    cover "serve after a time-out" access[c].ending = TIMEOUT;
    access[c].served := true;
    if host[d].fields.owner_valid then
      access[host[d].fields.owner].carried := true;
    endif;
    far[d].rdata := request;
  endif;

  far[d].ready := rst_n & (far[d].ready | !request.high);

  if !rst_n then
    far[d].acknowledge := false;
  elsif serve then
    far[d].acknowledge := true;
  elsif !request.high then
    far[d].acknowledge := false;
  endif;

  -- reset hand-over, sending side
  if !rst_n then
    far[d].handover_pending := true;
  elsif handover_request & acknowledge_seen then
    far[d].handover_pending := false;
  endif;
  if handover_request then
    far[d].handover_request := !rst_n | !acknowledge_seen;
  else
    far[d].handover_request := (!rst_n | far[d].handover_pending) & !acknowledge_seen;
  endif;

  -- the domain enters reset at this edge
  if rst_n & !far[d].reset_sync[0] then
    cover "far reset with a request open" exists e: id_t do
      used[e] & access[e].domain = d & !access[e].served
      & ((host[d].request.high & host[d].request.id = e) | in_far_sync(d, e))
    endexists;
    for e: id_t do
      if used[e] then
        if access[e].domain = d & access[e].served then
          access[e].reset_after_serve := true;
        endif;
      endif;
    endfor;
  endif;

  -- synchronisers into the far domain
  far[d].reset_sync[1] := far[d].reset_sync[0];
  far[d].reset_sync[0] := far[d].pin;
  far[d].request_sync[1] := far[d].request_sync[0];
  far[d].request_sync[0] := host[d].request;
  far[d].acknowledge_seen[1] := far[d].acknowledge_seen[0];
  far[d].acknowledge_seen[0] := host[d].acknowledge;
end;

function domain_idle(d: domain_t): boolean;
begin
  return !host[d].request.high & !host[d].ack_sync[0] & !host[d].ack_sync[1]
       & host[d].ready_sync[0] & host[d].ready_sync[1]
       & host[d].state_sync[0] & host[d].state_sync[1]
       & !host[d].request_seen[0] & !host[d].request_seen[1]
       & !host[d].pending_seen[0] & !host[d].pending_seen[1]
       & !host[d].acknowledge_early & !host[d].acknowledge
       & far[d].pin & far[d].reset_sync[0] & far[d].reset_sync[1]
       & !far[d].request_sync[0].high & !far[d].request_sync[1].high
       & far[d].ready & !far[d].acknowledge
       & !far[d].handover_request & !far[d].handover_pending
       & !far[d].acknowledge_seen[0] & !far[d].acknowledge_seen[1];
end;

startstate "settled"
  hresetn := true;
  resets_left := RESETS;
  hreset_sync[0] := true;
  hreset_sync[1] := true;
  bus := IDLE;
  undefine current;
  first := false;
  started := false;
  for d: domain_t do
    host[d].request.high := false;
    undefine host[d].request.id;
    host[d].fields.write := false;
    host[d].fields.addr := 0;
    host[d].fields.data := 0;
    host[d].fields.owner_valid := false;
    undefine host[d].fields.owner;
    for i: 0..1 do
      host[d].ack_sync[i] := false;
      host[d].ready_sync[i] := true;
      host[d].state_sync[i] := true;
      host[d].request_seen[i] := false;
      host[d].pending_seen[i] := false;
      far[d].reset_sync[i] := true;
      far[d].request_sync[i].high := false;
      undefine far[d].request_sync[i].id;
      far[d].acknowledge_seen[i] := false;
    endfor;
    host[d].acknowledge_early := false;
    host[d].acknowledge := false;
    far[d].pin := true;
    far[d].ready := true;
    far[d].acknowledge := false;
    far[d].rdata.high := false;
    undefine far[d].rdata.id;
    far[d].handover_request := false;
    far[d].handover_pending := false;
  endfor;
  for c: id_t do
    used[c] := false;
    undefine access[c];
  endfor;
endstartstate;

-- one rising edge of hclk, with or without the time-out
ruleset timeout: boolean do
rule "hclk"
  !timeout | (bus = WAIT & !first)
==>
begin
  hclk_edge(timeout);
  collect();
end;
endruleset;

-- hclk edge that takes the address phase of an rx or core access. an access
-- to a domain that STATUS shows in reset is refused without a handshake, which
-- hclk edges on an idle bus stand for
ruleset c: id_t; d: domain_t; write: boolean; addr: addr_t; data: data_t do
rule "access"
  bus = IDLE & hreset_sync[1] & !in_reset(d) & !used[c] & (write | data = 0)
==>
begin
  hclk_edge(false);
  used[c] := true;
  access[c].domain := d;
  access[c].write := write;
  access[c].addr := addr;
  access[c].data := data;
  access[c].ending := OPEN;
  access[c].served := false;
  access[c].carried := false;
  access[c].reset_after_serve := false;
  bus := WAIT;
  current := c;
  first := true;
  started := false;
  collect();
end;
endruleset;

ruleset d: domain_t do
rule "far clock"
  true
==>
begin
  far_edge(d);
  collect();
end;

rule "far reset falls"
  far[d].pin & resets_left > 0
==>
begin
  far[d].pin := false;
  resets_left := resets_left - 1;
end;

rule "far reset rises"
  !far[d].pin
==>
begin
  far[d].pin := true;
end;
endruleset;

rule "hresetn falls"
  hresetn & resets_left > 0
==>
begin
  hresetn := false;
  resets_left := resets_left - 1;
end;

rule "hresetn rises"
  !hresetn
==>
begin
  hresetn := true;
end;

-- from here on no reset falls, so the liveness check covers every state without resets
rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

cover "access waits for its domain's open handshake"
  bus = WAIT & !first & !started & host[access[current].domain].request.high;

invariant "free access id"
  bus != IDLE | exists c: id_t do !used[c] endexists;

liveness "back to idle"
  bus = IDLE & hresetn & hreset_sync[0] & hreset_sync[1] &
  forall d: domain_t do domain_idle(d) endforall;
