const
  NCTX: 4;
  NLANE: 2;
  HQ: 2;
  PQ: 4;
  LQ: 2;
  AQ: 2;
  MAXRUN: 2;
  NVER: 4;
  STALL: 12;

  -- 0 free input, 1 fixed rotation of all contexts with runs of MAXRUN packets
  SCENARIO: 0;
  -- 0 empty lanes, 1 rotation start, 2 alternation start, 3 backlog start
  START: 0;

type
  ctx_t: 0..NCTX-1;
  lane_t: 0..NLANE-1;
  ver_t: 0..NVER-1;
  run_length_t: 0..MAXRUN;
  stall_t: 0..STALL;

  shadow_e: enum { EMPTY, LOADING, READY, OUT };
  header_state_e: enum { FRESH, WAITING, RETRY };
  source_e: enum { FROM_BANK, FROM_SAVE_REG, FROM_SAVE_BUS };

  -- a tag counts the earlier runs of the context not yet decoded, and a version
  -- counts back from the latest state, so the latest copy is always at 0
  header_t: record
    ctx: ctx_t;
  end;

  packet_t: record
    ctx: ctx_t;
    first: boolean;
    tag: ver_t;
  end;

  queued_t: record
    ctx: ctx_t;
    first: boolean;
    swap: boolean;
    tag: ver_t;
  end;

  assign_t: record
    lane: lane_t;
    swap: boolean;
  end;

  lane_r: record
    active_valid: boolean;
    active_ctx: ctx_t;
    active_ver: ver_t;
    shadow: shadow_e;
    shadow_ctx: ctx_t;
    shadow_ver: ver_t;
    queue: array [0..LQ-1] of queued_t;
    count: 0..LQ;
    last_valid: boolean;
    last_ctx: ctx_t;
  end;

  state_t: record
    header_queue: array [0..HQ-1] of header_t;
    header_count: 0..HQ;
    header_valid: boolean;
    header: header_t;
    header_state: header_state_e;

    select_valid: boolean;
    select_source: source_e;
    select_cancel: boolean;
    select_ctx: ctx_t;
    select_ver: ver_t;
    select_lane: lane_t;
    select_from: lane_t;
    select_active: boolean;

    fetch_valid: boolean;
    fetch_ctx: ctx_t;
    fetch_ver: ver_t;
    fetch_lane: lane_t;

    save_valid: boolean;
    save_ctx: ctx_t;
    save_ver: ver_t;
    grant_valid: boolean;
    grant: lane_t;
    grant_active: boolean;
    saved_last: lane_t;
    last_chosen: lane_t;

    bank_holds: array [ctx_t] of boolean;
    bank_ver: array [ctx_t] of ver_t;

    packet_queue: array [0..PQ-1] of packet_t;
    packet_count: 0..PQ;
    assign_queue: array [0..AQ-1] of assign_t;
    assign_count: 0..AQ;
    release_valid: boolean;
    release_lane: lane_t;

    lanes: array [lane_t] of lane_r;
    stalled: stall_t;

    parser_valid: boolean;
    parser_ctx: ctx_t;
    parser_length: run_length_t;
  end;

var
  s: state_t;

-- every packet of the active context is decoded and the next, swapping run waits
-- for a shadow that is still loading
function idle(l: lane_t): boolean;
begin
  if s.lanes[l].count = 0 then
    return false;
  endif;
  return s.lanes[l].queue[0].first & s.lanes[l].queue[0].swap & s.lanes[l].shadow = LOADING;
end;

-- runs of a context between its header and the decode of its first packet
function in_flight(c: ctx_t): 0..PQ + NLANE * LQ;
var n: 0..PQ + NLANE * LQ;
begin
  n := 0;
  for i: 0..PQ-1 do
    if i < s.packet_count then
      if s.packet_queue[i].first & s.packet_queue[i].ctx = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  for l: lane_t do
    for i: 0..LQ-1 do
      if i < s.lanes[l].count then
        if s.lanes[l].queue[i].first & s.lanes[l].queue[i].ctx = c then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function next_ctx(c: ctx_t): ctx_t;
begin
  if c = NCTX - 1 then
    return 0;
  else
    return c + 1;
  endif;
end;

-- one packet from the parser, checked against the input rules
function packet_ok(start: boolean; c: ctx_t; valid: boolean; current: ctx_t; length: run_length_t; extra: 0..2): boolean;
begin
  if start then
    if in_flight(c) + extra >= NVER - 1 then
      return false;
    endif;
    if !valid then
      return SCENARIO = 0 | c = 0;
    endif;
    if SCENARIO = 1 then
      return length = MAXRUN & c = next_ctx(current);
    endif;
    return c != current;
  endif;
  return valid & length < MAXRUN & c = 0;
end;

function inputs_ok(inputs: 0..2; start_1: boolean; ctx_1: ctx_t; start_2: boolean; ctx_2: ctx_t): boolean;
var
  current: ctx_t;
  length: run_length_t;
begin
  if inputs < 1 & (start_1 | ctx_1 != 0) then
    return false;
  endif;
  if inputs < 2 & (start_2 | ctx_2 != 0) then
    return false;
  endif;
  if s.packet_count + inputs > PQ then
    return false;
  endif;
  if s.header_count + (start_1 ? 1 : 0) + (start_2 ? 1 : 0) > HQ then
    return false;
  endif;
  if inputs = 0 then
    return true;
  endif;
  if s.parser_valid then
    current := s.parser_ctx;
    length := s.parser_length;
  else
    current := 0;
    length := 0;
  endif;
  if !packet_ok(start_1, ctx_1, s.parser_valid, current, length, 0) then
    return false;
  endif;
  if inputs = 1 then
    return true;
  endif;
  if start_1 then
    current := ctx_1;
    length := 1;
  else
    length := length + 1;
  endif;
  return packet_ok(start_2, ctx_2, true, current, length, (start_1 & ctx_1 = ctx_2) ? 1 : 0);
end;

function drop(v: ver_t): ver_t;
begin
  if v = 0 then
    return NVER - 1;
  else
    return v - 1;
  endif;
end;

-- the run decoded in lane l is retired: later tags move down, every other
-- copy of the context falls one version behind
procedure retire_run(l: lane_t; c: ctx_t);
begin
  for i: 0..PQ-1 do
    if i < s.packet_count then
      if s.packet_queue[i].first & s.packet_queue[i].ctx = c then
        s.packet_queue[i].tag := s.packet_queue[i].tag - 1;
      endif;
    endif;
  endfor;
  for k: lane_t do
    for i: 0..LQ-1 do
      if i < s.lanes[k].count then
        if s.lanes[k].queue[i].first & s.lanes[k].queue[i].ctx = c then
          s.lanes[k].queue[i].tag := s.lanes[k].queue[i].tag - 1;
        endif;
      endif;
    endfor;
    if k != l & s.lanes[k].active_valid then
      if s.lanes[k].active_ctx = c then
        s.lanes[k].active_ver := drop(s.lanes[k].active_ver);
      endif;
    endif;
    if s.lanes[k].shadow = READY | s.lanes[k].shadow = OUT then
      if s.lanes[k].shadow_ctx = c then
        s.lanes[k].shadow_ver := drop(s.lanes[k].shadow_ver);
      endif;
    endif;
  endfor;
  if s.bank_holds[c] then
    s.bank_ver[c] := drop(s.bank_ver[c]);
  endif;
  if s.save_valid then
    if s.save_ctx = c then
      s.save_ver := drop(s.save_ver);
    endif;
  endif;
  if s.fetch_valid then
    if s.fetch_ctx = c then
      s.fetch_ver := drop(s.fetch_ver);
    endif;
  endif;
  if s.select_valid then
    if s.select_source = FROM_BANK & s.select_ctx = c then
      s.select_ver := drop(s.select_ver);
    endif;
  endif;
end;

procedure push_packet(start: boolean; c: ctx_t);
var p: packet_t;
begin
  if start then
    p.ctx := c;
    p.first := true;
    p.tag := in_flight(c);
    s.header_queue[s.header_count].ctx := c;
    s.header_count := s.header_count + 1;
    s.parser_valid := true;
    s.parser_ctx := c;
    s.parser_length := 1;
  else
    p.ctx := s.parser_ctx;
    p.first := false;
    undefine p.tag;
    s.parser_length := s.parser_length + 1;
  endif;
  s.packet_queue[s.packet_count] := p;
  s.packet_count := s.packet_count + 1;
end;

procedure clear_shadow(l: lane_t);
begin
  s.lanes[l].shadow := EMPTY;
  undefine s.lanes[l].shadow_ctx;
  undefine s.lanes[l].shadow_ver;
end;

procedure push_assign(l: lane_t; swap: boolean);
begin
  s.assign_queue[s.assign_count].lane := l;
  s.assign_queue[s.assign_count].swap := swap;
  s.assign_count := s.assign_count + 1;
end;

procedure initialise();
begin
  undefine s;
  s.header_count := 0;
  s.header_valid := false;
  s.stalled := 0;
  s.select_valid := false;
  s.fetch_valid := false;
  s.save_valid := false;
  s.grant_valid := false;
  s.grant_active := false;
  s.saved_last := NLANE - 1;
  s.last_chosen := NLANE - 1;
  for c: ctx_t do
    s.bank_holds[c] := true;
    s.bank_ver[c] := 0;
  endfor;
  s.packet_count := 0;
  s.assign_count := 0;
  s.release_valid := false;
  for l: lane_t do
    s.lanes[l].active_valid := false;
    s.lanes[l].shadow := EMPTY;
    s.lanes[l].count := 0;
    s.lanes[l].last_valid := false;
  endfor;
  s.parser_valid := false;
end;

-- context c sits idle in the active slot of lane l and was its last run
procedure place_active(l: lane_t; c: ctx_t);
begin
  s.bank_holds[c] := false;
  undefine s.bank_ver[c];
  s.lanes[l].active_valid := true;
  s.lanes[l].active_ctx := c;
  s.lanes[l].active_ver := 0;
  s.lanes[l].last_valid := true;
  s.lanes[l].last_ctx := c;
end;

startstate "reset"
  initialise();
  if START = 1 then
    -- every lane holds one context, the one after the last is in the banks
    for l: lane_t do
      place_active(l, l);
    endfor;
    s.parser_valid := true;
    s.parser_ctx := NLANE - 1;
    s.parser_length := MAXRUN;
  elsif START = 2 then
    -- both contexts start in lane 0, the second evicted into its shadow
    place_active(0, 0);
    s.bank_holds[1] := false;
    undefine s.bank_ver[1];
    s.lanes[0].shadow := OUT;
    s.lanes[0].shadow_ctx := 1;
    s.lanes[0].shadow_ver := 0;
    s.parser_valid := true;
    s.parser_ctx := 1;
    s.parser_length := MAXRUN;
  elsif START = 3 then
    -- header and packet queues full of one-packet runs of different contexts
    for i: 0..HQ-1 do
      if i < NCTX then
        push_packet(true, i);
      endif;
    endfor;
  endif;
endstartstate;

ruleset inputs: 0..2; start_1: boolean; ctx_1: ctx_t; start_2: boolean; ctx_2: ctx_t do
rule "cycle"
  inputs_ok(inputs, start_1, ctx_1, start_2, ctx_2)
==>
var
  old: state_t;
  read_issued: boolean;
  forward_save: boolean;
  forward_bus: boolean;
  save_write: boolean;
  bus_valid: boolean;
  bus_ctx: ctx_t;
  save_accept: boolean;
  c: ctx_t;
  bind: boolean;
  bind_lane: lane_t;
  wait: boolean;
  retry: boolean;
  reserve: boolean;
  source: source_e;
  cancel: boolean;
  from: lane_t;
  from_active: boolean;
  taken: array [lane_t] of boolean;
  chosen: lane_t;
  found: boolean;
  candidate: lane_t;
  emptied: array [lane_t] of boolean;
  room: array [lane_t] of 0..LQ;
  released: 0..2;
  assigned: 0..2;
  stop: boolean;
  p: packet_t;
  q: queued_t;
  target: lane_t;
  swap_flag: boolean;
  h: queued_t;
  decode: boolean;
  retired: array [lane_t] of boolean;
  progress: boolean;
begin
  old := s;
  for l: lane_t do
    retired[l] := false;
  endfor;
  progress := false;

  -- save register and save bus in this cycle
  read_issued := old.header_valid & old.header_state != WAITING;
  forward_save := old.select_valid & old.select_source = FROM_SAVE_REG;
  forward_bus := old.select_valid & old.select_source = FROM_SAVE_BUS;
  save_write := old.save_valid & !read_issued & !(forward_save & old.select_cancel);
  if !old.grant_valid then
    bus_valid := false;
  elsif old.grant_active then
    bus_valid := old.lanes[old.grant].active_valid;
    if bus_valid then
      bus_ctx := old.lanes[old.grant].active_ctx;
    endif;
  else
    bus_valid := old.lanes[old.grant].shadow = OUT;
    if bus_valid then
      bus_ctx := old.lanes[old.grant].shadow_ctx;
    endif;
  endif;
  if forward_bus then
    assert old.grant_valid & old.grant = old.select_from & old.grant_active = old.select_active "priority grant not on the slot of the forward";
    assert bus_valid & bus_ctx = old.select_ctx "priority grant on a slot without the context";
  else
    assert !(old.grant_valid & old.grant_active) "active slot granted without a forward";
  endif;
  save_accept := bus_valid & !forward_bus & (!old.save_valid | save_write | forward_save);
  for l: lane_t do
    taken[l] := forward_bus & old.select_active & old.select_from = l;
  endfor;

  -- lookup, cycle 1
  bind := false;
  wait := false;
  retry := false;
  reserve := false;
  if old.header_valid then
    c := old.header.ctx;
    if exists l: lane_t do old.lanes[l].last_valid & old.lanes[l].last_ctx = c endexists then
      for l: lane_t do
        if old.lanes[l].last_valid & old.lanes[l].last_ctx = c then
          bind_lane := l;
        endif;
      endfor;
      bind := true;
    elsif exists l: lane_t do old.lanes[l].active_valid & old.lanes[l].active_ctx = c & !idle(l) endexists then
      wait := true;
    elsif exists l: lane_t do (old.lanes[l].shadow = LOADING | old.lanes[l].shadow = READY) & old.lanes[l].shadow_ctx = c endexists then
      error "context in a shadow that is not its lane's last run";
    elsif !exists l: lane_t do old.lanes[l].shadow = EMPTY endexists then
      wait := true;
    elsif exists l: lane_t do old.lanes[l].active_valid & old.lanes[l].active_ctx = c endexists then
      for l: lane_t do
        if old.lanes[l].active_valid & old.lanes[l].active_ctx = c then
          from := l;
        endif;
      endfor;
      reserve := true;
      source := FROM_SAVE_BUS;
      from_active := true;
    elsif save_accept & bus_ctx = c then
      reserve := true;
      source := FROM_SAVE_REG;
      cancel := true;
    elsif exists l: lane_t do old.lanes[l].shadow = OUT & old.lanes[l].shadow_ctx = c endexists then
      for l: lane_t do
        if old.lanes[l].shadow = OUT & old.lanes[l].shadow_ctx = c then
          from := l;
        endif;
      endfor;
      reserve := true;
      source := FROM_SAVE_BUS;
      from_active := false;
    elsif old.save_valid & old.save_ctx = c & !save_write then
      reserve := true;
      source := FROM_SAVE_REG;
      cancel := true;
    elsif old.save_valid & old.save_ctx = c & save_write then
      wait := true;
      retry := true;
    elsif old.bank_holds[c] then
      if read_issued then
        reserve := true;
        source := FROM_BANK;
      else
        wait := true;
        retry := true;
      endif;
    else
      error "context not found by the lookup";
    endif;
    if (bind | reserve) & old.assign_count = AQ then
      bind := false;
      reserve := false;
      wait := true;
      retry := false;
    endif;
  endif;

  -- lane choice, round robin after the last chosen lane
  if reserve then
    found := false;
    candidate := old.last_chosen;
    for k: lane_t do
      if candidate = NLANE - 1 then
        candidate := 0;
      else
        candidate := candidate + 1;
      endif;
      if !found & old.lanes[candidate].shadow = EMPTY &
         !(old.lanes[candidate].active_valid & old.lanes[candidate].active_ctx = c) then
        found := true;
        chosen := candidate;
      endif;
    endfor;
    assert found "no lane for a reserved header";
  endif;

  -- lanes: swap and decode from the queue head
  for l: lane_t do
    if old.lanes[l].count > 0 then
      h := old.lanes[l].queue[0];
      decode := true;
      if h.first & h.swap then
        decode := false;
        if old.lanes[l].shadow = READY & old.lanes[l].shadow_ctx = h.ctx then
          s.lanes[l].active_ctx := old.lanes[l].shadow_ctx;
          s.lanes[l].active_ver := old.lanes[l].shadow_ver;
          s.lanes[l].active_valid := true;
          s.lanes[l].queue[0].swap := false;
          if old.lanes[l].active_valid & !taken[l] then
            s.lanes[l].shadow := OUT;
            s.lanes[l].shadow_ctx := old.lanes[l].active_ctx;
            s.lanes[l].shadow_ver := old.lanes[l].active_ver;
          else
            clear_shadow(l);
          endif;
        elsif old.lanes[l].shadow = LOADING & old.lanes[l].shadow_ctx = h.ctx then
          assert !taken[l] | old.lanes[l].active_valid "take of an empty active slot";
        else
          error "swap without its context in the shadow";
        endif;
      endif;
      if decode then
        progress := true;
        assert s.lanes[l].active_valid & s.lanes[l].active_ctx = h.ctx "packet decoded without its context";
        if h.first then
          assert s.lanes[l].active_ver = 0 "run decoded with stale state";
          assert h.tag = 0 "runs of one context decoded out of order";
          retired[l] := true;
        endif;
        for i: 0..LQ-2 do
          s.lanes[l].queue[i] := old.lanes[l].queue[i + 1];
        endfor;
        undefine s.lanes[l].queue[LQ-1];
        s.lanes[l].count := old.lanes[l].count - 1;
      endif;
    endif;
  endfor;

  -- fetch bus, cycle 3
  if old.fetch_valid then
    assert old.lanes[old.fetch_lane].shadow = LOADING & old.lanes[old.fetch_lane].shadow_ctx = old.fetch_ctx "fetch bus to a shadow that is not loading";
    s.lanes[old.fetch_lane].shadow := READY;
    s.lanes[old.fetch_lane].shadow_ver := old.fetch_ver;
  endif;

  -- fetch register, cycle 2
  if old.select_valid then
    s.fetch_valid := true;
    s.fetch_ctx := old.select_ctx;
    s.fetch_lane := old.select_lane;
    if old.select_source = FROM_BANK then
      s.fetch_ver := old.select_ver;
    elsif old.select_source = FROM_SAVE_REG then
      assert old.save_valid & old.save_ctx = old.select_ctx "forward from a save register without the context";
      s.fetch_ver := old.save_ver;
      s.save_valid := false;
      undefine s.save_ctx;
      undefine s.save_ver;
    elsif old.select_active then
      assert old.lanes[old.select_from].active_valid & old.lanes[old.select_from].active_ctx = old.select_ctx "forward from an active slot without the context";
      s.fetch_ver := old.lanes[old.select_from].active_ver;
      if !(old.lanes[old.select_from].count > 0 & old.lanes[old.select_from].shadow = READY) then
        s.lanes[old.select_from].active_valid := false;
        undefine s.lanes[old.select_from].active_ctx;
        undefine s.lanes[old.select_from].active_ver;
      endif;
    else
      assert old.lanes[old.select_from].shadow = OUT & old.lanes[old.select_from].shadow_ctx = old.select_ctx "forward from a save bus without the context";
      s.fetch_ver := old.lanes[old.select_from].shadow_ver;
      clear_shadow(old.select_from);
    endif;
  else
    s.fetch_valid := false;
    undefine s.fetch_ctx;
    undefine s.fetch_ver;
    undefine s.fetch_lane;
  endif;

  -- save register write and save bus transfer
  if save_write then
    assert !old.bank_holds[old.save_ctx] "save of a context the banks already hold";
    s.bank_holds[old.save_ctx] := true;
    s.bank_ver[old.save_ctx] := old.save_ver;
    s.save_valid := false;
    undefine s.save_ctx;
    undefine s.save_ver;
  endif;
  for l: lane_t do
    emptied[l] := false;
  endfor;
  if save_accept then
    s.save_valid := true;
    s.save_ctx := old.lanes[old.grant].shadow_ctx;
    s.save_ver := old.lanes[old.grant].shadow_ver;
    clear_shadow(old.grant);
    emptied[old.grant] := true;
  endif;
  if forward_bus then
    emptied[old.select_from] := true;
  endif;

  -- grant register: a lookup hit first, then the out shadows in turn after the last save
  s.grant_active := false;
  if reserve & source = FROM_SAVE_BUS then
    s.grant_valid := true;
    s.grant := from;
    s.grant_active := from_active;
  else
    found := false;
    candidate := old.saved_last;
    for k: lane_t do
      if candidate = NLANE - 1 then
        candidate := 0;
      else
        candidate := candidate + 1;
      endif;
      if !found & old.lanes[candidate].shadow = OUT & !emptied[candidate] then
        found := true;
        s.grant := candidate;
        s.saved_last := candidate;
      endif;
    endfor;
    s.grant_valid := found;
    if !found then
      undefine s.grant;
    endif;
  endif;

  -- cycle 1 results into the forward select
  if reserve then
    s.select_valid := true;
    s.select_source := source;
    if source = FROM_SAVE_REG then
      s.select_cancel := cancel;
    else
      undefine s.select_cancel;
    endif;
    s.select_ctx := c;
    s.select_lane := chosen;
    if source = FROM_BANK then
      s.select_ver := old.bank_ver[c];
      s.bank_holds[c] := false;
      undefine s.bank_ver[c];
    else
      undefine s.select_ver;
    endif;
    if source = FROM_SAVE_BUS then
      s.select_from := from;
      s.select_active := from_active;
    else
      undefine s.select_from;
      undefine s.select_active;
    endif;
    s.lanes[chosen].shadow := LOADING;
    s.lanes[chosen].shadow_ctx := c;
    undefine s.lanes[chosen].shadow_ver;
    s.last_chosen := chosen;
  else
    s.select_valid := false;
    undefine s.select_source;
    undefine s.select_cancel;
    undefine s.select_ctx;
    undefine s.select_ver;
    undefine s.select_lane;
    undefine s.select_from;
    undefine s.select_active;
  endif;

  -- packet queue release, two packets a cycle in order
  for l: lane_t do
    room[l] := LQ - old.lanes[l].count;
  endfor;
  released := 0;
  assigned := 0;
  stop := false;
  for i: 0..1 do
    if !stop & i < old.packet_count then
      p := old.packet_queue[i];
      if p.first then
        if assigned < old.assign_count then
          target := old.assign_queue[assigned].lane;
          swap_flag := old.assign_queue[assigned].swap;
        else
          stop := true;
        endif;
      else
        assert s.release_valid "packet of a run without a lane";
        target := s.release_lane;
        swap_flag := false;
      endif;
      if !stop then
        if room[target] > 0 then
          q.ctx := p.ctx;
          q.first := p.first;
          q.swap := swap_flag & p.first;
          if p.first then
            q.tag := p.tag;
            assigned := assigned + 1;
            s.release_valid := true;
            s.release_lane := target;
          else
            undefine q.tag;
          endif;
          s.lanes[target].queue[s.lanes[target].count] := q;
          s.lanes[target].count := s.lanes[target].count + 1;
          room[target] := room[target] - 1;
          released := released + 1;
        else
          stop := true;
        endif;
      endif;
    endif;
  endfor;
  for i: 0..PQ-1 do
    if i + released < old.packet_count then
      s.packet_queue[i] := old.packet_queue[i + released];
    else
      undefine s.packet_queue[i];
    endif;
  endfor;
  s.packet_count := old.packet_count - released;
  for i: 0..AQ-1 do
    if i + assigned < old.assign_count then
      s.assign_queue[i] := old.assign_queue[i + assigned];
    else
      undefine s.assign_queue[i];
    endif;
  endfor;
  s.assign_count := old.assign_count - assigned;
  if s.packet_count = 0 then
    if !s.parser_valid | s.parser_length = MAXRUN then
      s.release_valid := false;
      undefine s.release_lane;
    endif;
  elsif s.packet_queue[0].first then
    s.release_valid := false;
    undefine s.release_lane;
  endif;

  -- binding of the header in the register
  if bind then
    push_assign(bind_lane, false);
  elsif reserve then
    push_assign(chosen, true);
    s.lanes[chosen].last_valid := true;
    s.lanes[chosen].last_ctx := c;
  endif;

  -- header register, cycle 0
  if wait then
    if retry then
      s.header_state := RETRY;
    else
      s.header_state := WAITING;
    endif;
  else
    if old.header_count > 0 then
      s.header_valid := true;
      s.header := old.header_queue[0];
      s.header_state := FRESH;
      for i: 0..HQ-2 do
        s.header_queue[i] := old.header_queue[i + 1];
      endfor;
      undefine s.header_queue[HQ-1];
      s.header_count := old.header_count - 1;
    else
      s.header_valid := false;
      undefine s.header;
      undefine s.header_state;
    endif;
  endif;

  -- retire decoded runs after every move of this cycle
  for l: lane_t do
    if retired[l] then
      retire_run(l, old.lanes[l].queue[0].ctx);
    endif;
  endfor;

  -- cycles without input, decode or binding
  if inputs > 0 | bind | reserve | progress then
    s.stalled := 0;
  elsif old.stalled < STALL then
    s.stalled := old.stalled + 1;
  endif;

  -- parser input
  if inputs >= 1 then
    push_packet(start_1, ctx_1);
  endif;
  if inputs >= 2 then
    push_packet(start_2, ctx_2);
  endif;
end;
endruleset;

function owners(c: ctx_t): 0..4 + 2 * NLANE;
var n: 0..4 + 2 * NLANE;
begin
  n := 0;
  if s.bank_holds[c] then
    n := n + 1;
  endif;
  if s.save_valid then
    if s.save_ctx = c then
      n := n + 1;
    endif;
  endif;
  if s.select_valid then
    if s.select_source = FROM_BANK & s.select_ctx = c then
      n := n + 1;
    endif;
  endif;
  if s.fetch_valid then
    if s.fetch_ctx = c then
      n := n + 1;
    endif;
  endif;
  for l: lane_t do
    if s.lanes[l].active_valid then
      if s.lanes[l].active_ctx = c then
        n := n + 1;
      endif;
    endif;
    if s.lanes[l].shadow = READY | s.lanes[l].shadow = OUT then
      if s.lanes[l].shadow_ctx = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function reservations(c: ctx_t): 0..NLANE;
var n: 0..NLANE;
begin
  n := 0;
  for l: lane_t do
    if s.lanes[l].shadow = LOADING then
      if s.lanes[l].shadow_ctx = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- each context in exactly one place
invariant "single owner"
  forall c: ctx_t do owners(c) = 1 endforall;

-- at most one reservation per context
invariant "single reservation"
  forall c: ctx_t do reservations(c) <= 1 endforall;

-- no deadlock: queued work never sits for STALL cycles without progress
invariant "queued runs drain"
  s.stalled < STALL |
  (s.header_count = 0 & !s.header_valid & s.packet_count = 0 &
   forall l: lane_t do s.lanes[l].count = 0 endforall);

-- collisions that the free run must reach
cover "forward from the save bus"
  SCENARIO != 0 | (s.select_valid & s.select_source = FROM_SAVE_BUS);
cover "forward from an idle active slot"
  SCENARIO != 0 | (s.select_valid & s.select_source = FROM_SAVE_BUS & s.select_active);
cover "swap and take in one cycle"
  SCENARIO != 0 |
  (s.select_valid & s.select_source = FROM_SAVE_BUS & s.select_active &
   s.lanes[s.select_from].shadow = READY);
cover "forward from the save register"
  SCENARIO != 0 | (s.select_valid & s.select_source = FROM_SAVE_REG);
cover "read after a wait"
  SCENARIO != 0 | (s.header_valid & s.header_state = RETRY);
cover "two out shadows at once"
  SCENARIO != 0 |
  exists l: lane_t do exists m: lane_t do
    l != m & s.lanes[l].shadow = OUT & s.lanes[m].shadow = OUT
  endexists endexists;
