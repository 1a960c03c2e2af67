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
  wait_t: 0..2;

  bus_e: enum { IDLE, WAIT, ERROR_1 };
  ending_e: enum { OPEN, OKAY, REFUSED, TIMEOUT, FAR_RESET, ABANDONED };

  -- a request level, with the access that raised it while it is high
  level_t: record
    high: boolean;
    id: id_t;
  end;

  -- cut: hresetn was low at the edge that took a write's data
  wdata_t: record
    taken: boolean;
    data: data_t;
    cut: boolean;
  end;

  fields_t: record
    write: boolean;
    addr: addr_t;
    data: data_t;
    owner_valid: boolean;
    owner: id_t;
    data_taken: boolean;
    data_cut: boolean;
  end;

  access_t: record
    domain: domain_t;
    write: boolean;
    addr: addr_t;
    data: data_t;
    ending: ending_e;
    carried: boolean;
  end;

  -- hclk side of one domain
  host_t: record
    request: level_t;
    fields: fields_t;
    ack_sync: array [0..1] of boolean;
    state_sync: array [0..1] of boolean;
  end;

  -- far side of one domain
  far_t: record
    pin: boolean;
    reset_sync: array [0..1] of boolean;
    request_sync: array [0..1] of level_t;
    acknowledge: boolean;
    refused: boolean;
    answered: level_t;
  end;

var
  hresetn: boolean;
  resets_left: 0..RESETS;
  hreset_sync: array [0..1] of boolean;

  bus: bus_e;
  current: id_t;
  wait_cycles: wait_t;
  started: boolean;
  wdata: wdata_t;

  host: array [domain_t] of host_t;
  far: array [domain_t] of far_t;

  used: array [id_t] of boolean;
  access: array [id_t] of access_t;

function in_reset(d: domain_t): boolean;
begin
  return !host[d].state_sync[1];
end;

function busy(d: domain_t): boolean;
begin
  return host[d].request.high | host[d].ack_sync[1];
end;

-- a request that the far side can still answer
function may_answer(d: domain_t): boolean;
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
       & (!access[c].write | (host[d].fields.data_taken & host[d].fields.data = access[c].data));
end;

function same_fields(d: domain_t; c: id_t): boolean;
begin
  return host[d].fields.write = access[c].write
       & host[d].fields.addr = access[c].addr
       & host[d].fields.data = access[c].data;
end;

-- free every access that can no longer be answered, and forget its identity.
-- the fields and the refused flag that it left are forgotten too, since no
-- later access reads them before they are loaded again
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
          undefine host[d].fields.write;
          undefine host[d].fields.addr;
          undefine host[d].fields.data;
          host[d].fields.data_taken := false;
          host[d].fields.data_cut := false;
        endif;
        if far[d].answered.high & far[d].answered.id = c then
          far[d].answered.high := false;
          undefine far[d].answered.id;
          undefine far[d].refused;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure load_fields(d: domain_t);
begin
  assert !may_answer(d) | (host[d].fields.owner_valid & same_fields(d, current)) "command fields change while the far side may answer";
  host[d].fields.write := access[current].write;
  host[d].fields.addr := access[current].addr;
  if wdata.taken then
    host[d].fields.data := wdata.data;
  else
    host[d].fields.data := 0;
  endif;
  host[d].fields.owner_valid := true;
  host[d].fields.owner := current;
  host[d].fields.data_taken := wdata.taken;
  host[d].fields.data_cut := wdata.cut;
end;

procedure end_access(ending: ending_e; target: domain_t);
begin
  access[current].ending := ending;
  switch ending
  case OKAY:
    assert access[current].carried "OKAY without its own carry-out";
  case REFUSED:
    assert !access[current].carried "ERROR by refusal for an access that was carried out";
    cover "access refused in reset" true;
  case TIMEOUT:
    cover "time-out with the request in the far synchroniser" in_far_sync(target, current) & !access[current].carried;
  case ABANDONED:
    cover "hresetn with a request open" host[target].request.high & host[target].request.id = current;
  endswitch;
  undefine current;
end;

procedure hclk_edge(timeout: boolean);
var
  rst_n: boolean;
  target: domain_t;
  far_reset: boolean;
  start: boolean;
  ack: boolean;
  ending: ending_e;
  drop: array [domain_t] of boolean;
begin
  rst_n := hreset_sync[1];
  far_reset := false;
  start := false;
  ack := false;
  ending := OPEN;

  -- access in flight
  if bus = WAIT then
    target := access[current].domain;
    far_reset := in_reset(target);
    ack := started & host[target].ack_sync[1];
    start := rst_n & !started & !busy(target) & !far_reset & !timeout & wait_cycles >= 2;
    if !rst_n then
      ending := ABANDONED;
    elsif ack then
      assert far[target].answered.high & far[target].answered.id = current "acknowledge taken for another access's answer";
      if far[target].refused then
        ending := REFUSED;
      else
        ending := OKAY;
      endif;
    elsif timeout then
      ending := TIMEOUT;
    elsif !started & far_reset then
      ending := FAR_RESET;
    endif;
  endif;

  for d: domain_t do
    drop[d] := host[d].ack_sync[1];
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

  -- write data, taken whatever hresetn does
  if bus = WAIT & wait_cycles = 0 then
    wdata.taken := true;
    wdata.data := access[current].data;
    wdata.cut := !hresetn & access[current].write;
    cover "write whose data hresetn cut" access[current].write & !hresetn;
  endif;

  -- transfer state
  if bus = WAIT & ending != OPEN then
    end_access(ending, target);
  endif;

  if !rst_n then
    bus := IDLE;
  elsif bus = WAIT then
    if ending = REFUSED | ending = TIMEOUT | ending = FAR_RESET then
      bus := ERROR_1;
    elsif ending = OKAY then
      bus := IDLE;
    endif;
  elsif bus = ERROR_1 then
    bus := IDLE;
  endif;

  started := bus = WAIT & (started | start);
  if bus = WAIT & wait_cycles < 2 then
    wait_cycles := wait_cycles + 1;
  elsif bus != WAIT then
    wait_cycles := 0;
  endif;

  -- the write data is not read again after the start
  if bus != WAIT | started then
    wdata.taken := false;
    undefine wdata.data;
    wdata.cut := false;
  endif;

  -- synchronisers into hclk
  hreset_sync[1] := hreset_sync[0];
  hreset_sync[0] := hresetn;
  for d: domain_t do
    host[d].ack_sync[1] := host[d].ack_sync[0];
    host[d].ack_sync[0] := far[d].acknowledge;
    host[d].state_sync[1] := host[d].state_sync[0];
    host[d].state_sync[0] := far[d].reset_sync[1];
  endfor;
end;

procedure far_edge(d: domain_t);
var
  rst_n: boolean;
  request: level_t;
  answer: boolean;
  carry: boolean;
  c: id_t;
begin
  rst_n := far[d].reset_sync[1];
  request := far[d].request_sync[1];

  -- bridge
  answer := request.high & !far[d].acknowledge;
  carry := answer & rst_n;
  if carry then
    c := request.id;
    assert own_fields(d, c) "carried out with the fields of another access";
    assert !access[c].carried "access carried out twice";
    assert access[c].ending != REFUSED "access carried out after it ended with a refusal";
    assert !(host[d].fields.write & host[d].fields.data_cut) "write carried out with data that hresetn cut";
    cover "carry-out after a time-out" access[c].ending = TIMEOUT;
    cover "carry-out after hresetn abandoned its access" access[c].ending = ABANDONED;
    access[c].carried := true;
  endif;
  if answer then
    far[d].refused := !rst_n;
    far[d].answered := request;
  endif;
  far[d].acknowledge := request.high;

  -- the domain enters reset at this edge
  if rst_n & !far[d].reset_sync[0] then
    cover "far reset with a request open" exists e: id_t do
      used[e] & !access[e].carried
      & ((host[d].request.high & host[d].request.id = e) | in_far_sync(d, e))
    endexists;
  endif;

  -- synchronisers into the far domain
  far[d].reset_sync[1] := far[d].reset_sync[0];
  far[d].reset_sync[0] := far[d].pin;
  far[d].request_sync[1] := far[d].request_sync[0];
  far[d].request_sync[0] := host[d].request;
end;

function domain_idle(d: domain_t): boolean;
begin
  return !host[d].request.high & !host[d].ack_sync[0] & !host[d].ack_sync[1]
       & host[d].state_sync[0] & host[d].state_sync[1]
       & far[d].pin & far[d].reset_sync[0] & far[d].reset_sync[1]
       & !far[d].request_sync[0].high & !far[d].request_sync[1].high
       & !far[d].acknowledge;
end;

startstate "settled"
  hresetn := true;
  resets_left := RESETS;
  hreset_sync[0] := true;
  hreset_sync[1] := true;
  bus := IDLE;
  undefine current;
  wait_cycles := 0;
  started := false;
  wdata.taken := false;
  undefine wdata.data;
  wdata.cut := false;
  for d: domain_t do
    host[d].request.high := false;
    undefine host[d].request.id;
    undefine host[d].fields.write;
    undefine host[d].fields.addr;
    undefine host[d].fields.data;
    host[d].fields.owner_valid := false;
    undefine host[d].fields.owner;
    host[d].fields.data_taken := false;
    host[d].fields.data_cut := false;
    for i: 0..1 do
      host[d].ack_sync[i] := false;
      host[d].state_sync[i] := true;
      far[d].reset_sync[i] := true;
      far[d].request_sync[i].high := false;
      undefine far[d].request_sync[i].id;
    endfor;
    far[d].pin := true;
    far[d].acknowledge := false;
    undefine far[d].refused;
    far[d].answered.high := false;
    undefine far[d].answered.id;
  endfor;
  for c: id_t do
    used[c] := false;
    undefine access[c];
  endfor;
endstartstate;

-- one rising edge of hclk, with or without the time-out
ruleset timeout: boolean do
rule "hclk"
  !timeout | (bus = WAIT & wait_cycles >= 2)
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
  access[c].carried := false;
  bus := WAIT;
  current := c;
  wait_cycles := 0;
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
  bus = WAIT & wait_cycles >= 2 & !started & host[access[current].domain].request.high;

invariant "free access id"
  bus != IDLE | exists c: id_t do !used[c] endexists;

liveness "back to idle"
  bus = IDLE & hresetn & hreset_sync[0] & hreset_sync[1] &
  forall d: domain_t do domain_idle(d) endforall;
