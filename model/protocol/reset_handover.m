const
  RESETS: 3;

type
  side_e: enum { RX, CORE };
  age_t: 0..2;

  -- a level with the age of the request that raised it: 0 for the request
  -- raised last, 1 for the one before, 2 for any older one
  tagged_t: record
    high: boolean;
    age: age_t;
  end;

  -- one reset_handshake, named by its source side (RX is u_write_handshake)
  handshake_t: record
    request: boolean;
    pending: boolean;
    acknowledge_seen: array [0..1] of tagged_t;
    request_seen: array [0..1] of tagged_t;
    pending_seen: array [0..1] of boolean;
    acknowledge_early: tagged_t;
    acknowledge: tagged_t;
  end;

var
  -- synchronised reset of each side, high in reset
  reset: array [side_e] of boolean;
  resets_left: 0..RESETS;
  handshake: array [side_e] of handshake_t;

  -- owed: the side has not been reset since the last reset cycle of the other side.
  -- unanswered: the side's own handshake has taken no acknowledge since its last reset cycle
  owed: array [side_e] of boolean;
  unanswered: array [side_e] of boolean;

function other(s: side_e): side_e;
begin
  if s = RX then
    return CORE;
  endif;
  return RX;
end;

function src_busy(s: side_e): boolean;
begin
  return reset[s] | handshake[s].pending
       | (handshake[s].request & !handshake[s].acknowledge_seen[1].high);
end;

function dst_reset(s: side_e): boolean;
begin
  return handshake[other(s)].request_seen[1].high | handshake[other(s)].pending_seen[1];
end;

-- write_reset for RX, read_reset for CORE
function fifo_reset(s: side_e): boolean;
begin
  return reset[s] | src_busy(s) | dst_reset(s);
end;

procedure settle(var level: tagged_t);
begin
  if !level.high then
    level.age := 0;
  endif;
end;

procedure older(var level: tagged_t);
begin
  if level.high & level.age < 2 then
    level.age := level.age + 1;
  endif;
end;

procedure edge(s: side_e; reset_next: boolean);
var
  o: side_e;
  in_reset: boolean;
  source: handshake_t;
  incoming: handshake_t;
  taken: boolean;
begin
  o := other(s);
  in_reset := fifo_reset(s);
  source := handshake[s];
  incoming := handshake[o];
  taken := source.request & source.acknowledge_seen[1].high;

  -- properties
  if taken then
    assert source.acknowledge_seen[1].age = 0 "acknowledge taken for another request";
  endif;
  if !in_reset then
    assert !unanswered[s] "side leaves reset before the other side acknowledged";
  endif;

  if in_reset then
    owed[s] := false;
  endif;
  if reset[s] then
    owed[o] := true;
    unanswered[s] := true;
  elsif taken then
    unanswered[s] := false;
  endif;

  -- sending side of this side's handshake
  if reset[s] then
    handshake[s].pending := true;
  elsif taken then
    handshake[s].pending := false;
  endif;
  if source.request then
    handshake[s].request := reset[s] | !source.acknowledge_seen[1].high;
  else
    handshake[s].request := (reset[s] | source.pending) & !source.acknowledge_seen[1].high;
  endif;
  handshake[s].acknowledge_seen[1] := source.acknowledge_seen[0];
  handshake[s].acknowledge_seen[0] := source.acknowledge;

  -- receiving side of the other side's handshake
  handshake[o].request_seen[1] := incoming.request_seen[0];
  handshake[o].request_seen[0].high := incoming.request;
  handshake[o].request_seen[0].age := 0;
  handshake[o].pending_seen[1] := incoming.pending_seen[0];
  handshake[o].pending_seen[0] := incoming.pending;
  handshake[o].acknowledge := incoming.acknowledge_early;
  handshake[o].acknowledge_early := incoming.request_seen[1];

  -- a new request makes every level still high for an earlier one older
  if handshake[s].request & !source.request then
    for i: 0..1 do
      older(handshake[s].acknowledge_seen[i]);
      older(handshake[s].request_seen[i]);
    endfor;
    older(handshake[s].acknowledge_early);
    older(handshake[s].acknowledge);
  endif;

  for t: side_e do
    for i: 0..1 do
      settle(handshake[t].acknowledge_seen[i]);
      settle(handshake[t].request_seen[i]);
    endfor;
    settle(handshake[t].acknowledge_early);
    settle(handshake[t].acknowledge);
  endfor;

  -- synchronised reset for the next cycle
  if reset_next & !reset[s] then
    resets_left := resets_left - 1;
  endif;
  reset[s] := reset_next;
end;

function settled(s: side_e): boolean;
begin
  return !reset[s] & !owed[s] & !unanswered[s]
       & !handshake[s].request & !handshake[s].pending
       & !handshake[s].acknowledge_seen[0].high & !handshake[s].acknowledge_seen[1].high
       & !handshake[s].request_seen[0].high & !handshake[s].request_seen[1].high
       & !handshake[s].pending_seen[0] & !handshake[s].pending_seen[1]
       & !handshake[s].acknowledge_early.high & !handshake[s].acknowledge.high;
end;

startstate "settled"
  resets_left := RESETS;
  for s: side_e do
    reset[s] := false;
    owed[s] := false;
    unanswered[s] := false;
    handshake[s].request := false;
    handshake[s].pending := false;
    for i: 0..1 do
      handshake[s].acknowledge_seen[i].high := false;
      handshake[s].acknowledge_seen[i].age := 0;
      handshake[s].request_seen[i].high := false;
      handshake[s].request_seen[i].age := 0;
      handshake[s].pending_seen[i] := false;
    endfor;
    handshake[s].acknowledge_early.high := false;
    handshake[s].acknowledge_early.age := 0;
    handshake[s].acknowledge.high := false;
    handshake[s].acknowledge.age := 0;
  endfor;
endstartstate;

-- one rising edge of a side's clock. the side's synchronised reset for the
-- next cycle is chosen at the edge, so a reset lasts any number of cycles from one
ruleset s: side_e; reset_next: boolean do
rule "clock"
  !reset_next | reset[s] | resets_left > 0
==>
begin
  edge(s, reset_next);
end;
endruleset;

rule "no more resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

cover "acknowledge seen during a reset of its source"
  reset[RX] & handshake[RX].request & handshake[RX].acknowledge_seen[1].high;

cover "reset while the last acknowledge is still high"
  reset[CORE] & !handshake[CORE].request & handshake[CORE].acknowledge_seen[1].high;

cover "both sides in reset of their own"
  reset[RX] & reset[CORE];

liveness "every reset handed over"
  forall s: side_e do settled(s) endforall;
