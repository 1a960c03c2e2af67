MODEL_RUN := model/protocol/run_model.sh
MODEL_PIPELINE := model/protocol/pipeline.m
MODEL_MESSAGE := model/protocol/message.m
MODEL_HANDSHAKE := model/protocol/handshake.m
MODEL_HANDOVER := model/protocol/reset_handover.m
MODEL_BUILD ?= build/model
export MODEL_BUILD

.PHONY: model model-protocol model-mutants

# register handshake faults. the first is the bridge before commit 8f93f94,
# whose acknowledge its own reset cleared while the request was still seen
HANDSHAKE_STALE_ACK := -e 's/^  far\[d\].acknowledge := request.high;/  far[d].acknowledge := request.high \& rst_n;/'
HANDSHAKE_BUSY_REQUEST := -e 's/^  return host\[d\].request.high | host\[d\].ack_sync\[1\];/  return host[d].request.high;/'
HANDSHAKE_SHARED_FIELDS := -e 's/^    load_fields(target);/    for d: domain_t do load_fields(d); endfor;/'

# each of these removes one property of the handshake model
HANDSHAKE_NO_TWICE := -e 's/assert !access\[c\].carried "access carried out twice"/assert true | !access[c].carried "access carried out twice"/'
HANDSHAKE_NO_HAZARD := -e 's/assert !may_answer(d) | /assert true | /'
HANDSHAKE_NO_FIELDS := -e 's/assert own_fields(d, c)/assert true | own_fields(d, c)/'
HANDSHAKE_NO_LATE_CARRY := -e 's/assert access\[c\].ending != REFUSED/assert true | access[c].ending != REFUSED/'
HANDSHAKE_NO_ANSWER := -e 's/assert far\[target\].answered.high /assert true | far[target].answered.high /'
HANDSHAKE_NO_OKAY := -e 's/assert access\[current\].carried "OKAY/assert true | access[current].carried "OKAY/'
HANDSHAKE_NO_REFUSED_END := -e 's/assert !access\[current\].carried "ERROR by refusal/assert true | !access[current].carried "ERROR by refusal/'

# the refused flag is forgotten with its access. without the own answer check
# a stale acknowledge reads it, so it is kept
HANDSHAKE_KEEP_REFUSED := -e 's/^          undefine far\[d\].refused;//'

# the old dst_init: the acknowledge flops cleared by the receiving side's own reset
HANDOVER_DESTINATION_RESET := \
    -e 's/^  handshake\[o\].acknowledge := incoming.acknowledge_early;/  if reset[s] then handshake[o].acknowledge.high := false; else handshake[o].acknowledge := incoming.acknowledge_early; endif;/' \
    -e 's/^  handshake\[o\].acknowledge_early := incoming.request_seen\[1\];/  if reset[s] then handshake[o].acknowledge_early.high := false; else handshake[o].acknowledge_early := incoming.request_seen[1]; endif;/'
HANDOVER_NO_AGE := -e 's/assert source.acknowledge_seen\[1\].age = 0/assert true | source.acknowledge_seen[1].age = 0/'

model: model-protocol model-mutants

# every model and scenario must finish without an error
model-protocol:
	$(MODEL_RUN) message $(MODEL_MESSAGE) pass
	$(MODEL_RUN) message_rotation $(MODEL_MESSAGE) pass NCTX=5 NLANE=4 HQ=1 AQ=1 LQ=1 SCENARIO=1
	$(MODEL_RUN) message_alternation $(MODEL_MESSAGE) pass NCTX=2 NLANE=4
	$(MODEL_RUN) pipeline_4ctx $(MODEL_PIPELINE) pass
	$(MODEL_RUN) pipeline_5ctx $(MODEL_PIPELINE) pass NCTX=5 MAXRUN=1
	$(MODEL_RUN) rotation $(MODEL_PIPELINE) pass NCTX=5 NLANE=4 MAXRUN=4 LQ=4 PQ=8 SCENARIO=1 START=1
	$(MODEL_RUN) alternation $(MODEL_PIPELINE) pass NCTX=2 NLANE=4 MAXRUN=4 LQ=4 PQ=8 HQ=4 SCENARIO=1 START=2
	$(MODEL_RUN) backlog_2lane $(MODEL_PIPELINE) pass NCTX=3 MAXRUN=1 SCENARIO=1 START=3
	$(MODEL_RUN) backlog_4lane $(MODEL_PIPELINE) pass NCTX=5 NLANE=4 MAXRUN=1 LQ=4 PQ=8 HQ=4 SCENARIO=1 START=3
	$(MODEL_RUN) handshake $(MODEL_HANDSHAKE) pass NADDR=1 NDATA=1
	$(MODEL_RUN) handshake_values $(MODEL_HANDSHAKE) pass NDOMAIN=1 RESETS=3
	$(MODEL_RUN) handshake_resets $(MODEL_HANDSHAKE) pass NDOMAIN=1 RESETS=6 NADDR=1 NDATA=1
	$(MODEL_RUN) handshake_two_resets $(MODEL_HANDSHAKE) pass RESETS=2 NADDR=1 NDATA=1
	$(MODEL_RUN) reset_handover $(MODEL_HANDOVER) pass RESETS=3
	$(MODEL_RUN) reset_handover_long $(MODEL_HANDOVER) pass RESETS=6

# each of these breaks one rule, and its model must report the failure
model-mutants:
	$(MODEL_RUN) mutant_affinity $(MODEL_PIPELINE) "packet decoded without its context" \
	    NCTX=5 NLANE=4 MAXRUN=4 LQ=4 PQ=8 SCENARIO=1 START=1 \
	    -e 's/old.lanes\[l\].last_valid & old.lanes\[l\].last_ctx = c/((old.lanes[l].last_valid \& old.lanes[l].last_ctx = c) | (old.lanes[l].active_valid \& old.lanes[l].active_ctx = c))/g'
	$(MODEL_RUN) mutant_no_cancel $(MODEL_PIPELINE) "single owner" NCTX=4 \
	    -e 's/save_write := old.save_valid & !read_issued & !(forward_save & old.select_cancel);/save_write := old.save_valid \& !read_issued;/'
	$(MODEL_RUN) mutant_bus_forward_no_cancel $(MODEL_PIPELINE) "single owner" NCTX=4 \
	    -e '/elsif save_accept & bus_ctx = c then/,/cancel := true;/s/cancel := true;/cancel := false;/'
	$(MODEL_RUN) mutant_forward_after_write $(MODEL_PIPELINE) "forward from a save register without the context" NCTX=4 \
	    -e 's/elsif old.save_valid & old.save_ctx = c & !save_write then/elsif old.save_valid \& old.save_ctx = c then/'
	$(MODEL_RUN) mutant_swap_and_take $(MODEL_PIPELINE) "single owner" NCTX=4 \
	    -e 's/if old.lanes\[l\].active_valid & !taken\[l\] then/if old.lanes[l].active_valid then/'
	$(MODEL_RUN) mutant_waiting_read $(MODEL_PIPELINE) "queued runs drain" NCTX=5 MAXRUN=1 \
	    -e 's/read_issued := old.header_valid & old.header_state != WAITING;/read_issued := old.header_valid;/'
	$(MODEL_RUN) mutant_message_affinity $(MODEL_MESSAGE) "run decoded without its context" \
	    -e 's/last_valid\[\([a-z]*\)\] & last_ctx\[\1\] = c/((last_valid[\1] \& last_ctx[\1] = c) | (lanes[\1].active_valid \& lanes[\1].active_ctx = c))/g'
	$(MODEL_RUN) mutant_message_grant $(MODEL_MESSAGE) "second grant to one out shadow" \
	    -e 's/elsif exists l: lane_t do lanes\[l\].shadow = OUT & lanes\[l\].shadow_ctx = c & lanes\[l\].grant = GRANT_SAVE endexists then/elsif false then/'
	$(MODEL_RUN) mutant_message_port $(MODEL_MESSAGE) "fetch request for a context the bank does not hold" \
	    -e 's/elsif bank_holds\[c\] | exists i: 0..PORT-1 do i < port_count & port\[i\].kind = WRITE & port\[i\].ctx = c endexists then/elsif bank_holds[c] | save_valid \& save_ctx = c then/' \
	    -e 's/  elsif save_valid & save_ctx = c then/  elsif false then/'
	$(MODEL_RUN) mutant_message_no_save $(MODEL_MESSAGE) "deadlock" \
	    -e 's/lanes\[l\].shadow = OUT & lanes\[l\].grant = NO_GRANT & !save_granted/false \& !save_granted/'
	MODEL_DEADLOCK=off $(MODEL_RUN) mutant_message_liveness $(MODEL_MESSAGE) "queued runs drain" \
	    -e 's/lanes\[l\].shadow = OUT & lanes\[l\].grant = NO_GRANT & !save_granted/false \& !save_granted/' \
	    -e 's/^  port_count = 2 & port\[0\].kind = WRITE.*/  true;/'
	$(MODEL_RUN) mutant_handshake_stale_acknowledge $(MODEL_HANDSHAKE) "access carried out twice" \
	    NADDR=1 NDATA=1 $(HANDSHAKE_STALE_ACK)
	$(MODEL_RUN) mutant_handshake_stale_fields $(MODEL_HANDSHAKE) "carried out with the fields of another access" \
	    NADDR=1 NDATA=1 $(HANDSHAKE_STALE_ACK) $(HANDSHAKE_NO_TWICE) $(HANDSHAKE_NO_HAZARD) $(HANDSHAKE_NO_REFUSED_END) \
	    $(HANDSHAKE_NO_LATE_CARRY)
	$(MODEL_RUN) mutant_handshake_stale_refusal $(MODEL_HANDSHAKE) "ERROR by refusal for an access that was carried out" \
	    NADDR=1 NDATA=1 NID=5 $(HANDSHAKE_STALE_ACK) $(HANDSHAKE_NO_TWICE) $(HANDSHAKE_NO_HAZARD) $(HANDSHAKE_NO_FIELDS)
	$(MODEL_RUN) mutant_handshake_stale_late_carry $(MODEL_HANDSHAKE) "access carried out after it ended with a refusal" \
	    NADDR=1 NDATA=1 NID=5 $(HANDSHAKE_STALE_ACK) $(HANDSHAKE_NO_TWICE) $(HANDSHAKE_NO_HAZARD) $(HANDSHAKE_NO_FIELDS) \
	    $(HANDSHAKE_NO_REFUSED_END) $(HANDSHAKE_NO_ANSWER) $(HANDSHAKE_NO_OKAY) $(HANDSHAKE_KEEP_REFUSED)
	$(MODEL_RUN) mutant_handshake_serve_in_reset $(MODEL_HANDSHAKE) "ERROR by refusal for an access that was carried out" \
	    NADDR=1 NDATA=1 \
	    -e 's/^  carry := answer & rst_n;/  carry := answer;/'
	$(MODEL_RUN) mutant_handshake_second_edge $(MODEL_HANDSHAKE) "write carried out with data that hresetn cut" \
	    NADDR=1 NDATA=1 \
	    -e 's/ & !timeout & wait_cycles >= 2;/ \& !timeout \& wait_cycles >= 1;/'
	$(MODEL_RUN) mutant_handshake_start_in_hresetn $(MODEL_HANDSHAKE) "write carried out with data that hresetn cut" \
	    NADDR=1 NDATA=1 \
	    -e 's/^    start := rst_n & !started/    start := !started/'
	$(MODEL_RUN) mutant_handshake_refusal_ignored $(MODEL_HANDSHAKE) "OKAY without its own carry-out" \
	    NADDR=1 NDATA=1 \
	    -e 's/^      if far\[target\].refused then/      if false then/'
	$(MODEL_RUN) mutant_handshake_busy_request $(MODEL_HANDSHAKE) "command fields change while the far side may answer" \
	    NADDR=1 NDATA=1 $(HANDSHAKE_BUSY_REQUEST)
	$(MODEL_RUN) mutant_handshake_busy_answer $(MODEL_HANDSHAKE) "acknowledge taken for another access's answer" \
	    NADDR=1 NDATA=1 $(HANDSHAKE_BUSY_REQUEST) $(HANDSHAKE_NO_HAZARD)
	$(MODEL_RUN) mutant_handshake_timeout_drop $(MODEL_HANDSHAKE) "command fields change while the far side may answer" \
	    NADDR=1 NDATA=1 \
	    -e 's/^    drop\[d\] := host\[d\].ack_sync\[1\];/    drop[d] := host[d].ack_sync[1] | (timeout \& bus = WAIT \& access[current].domain = d);/'
	$(MODEL_RUN) mutant_handshake_shared_fields $(MODEL_HANDSHAKE) "command fields change while the far side may answer" \
	    NADDR=1 NDATA=1 $(HANDSHAKE_SHARED_FIELDS)
	$(MODEL_RUN) mutant_handshake_shared_own $(MODEL_HANDSHAKE) "carried out with the fields of another access" \
	    NADDR=1 NDATA=1 $(HANDSHAKE_SHARED_FIELDS) $(HANDSHAKE_NO_HAZARD)
	$(MODEL_RUN) mutant_handshake_drop_at_own_ack $(MODEL_HANDSHAKE) "liveness property \"back to idle\" violated" \
	    NADDR=1 NDATA=1 \
	    -e 's/^    drop\[d\] := host\[d\].ack_sync\[1\];/    drop[d] := ack \& access[current].domain = d;/'
	$(MODEL_RUN) mutant_handover_destination_reset $(MODEL_HANDOVER) "acknowledge taken for another request" \
	    RESETS=3 $(HANDOVER_DESTINATION_RESET)
	$(MODEL_RUN) mutant_handover_destination_reset_lost $(MODEL_HANDOVER) "liveness property \"every reset handed over\" violated" \
	    RESETS=3 $(HANDOVER_DESTINATION_RESET) $(HANDOVER_NO_AGE)
	$(MODEL_RUN) mutant_handover_busy_without_pending $(MODEL_HANDOVER) "side leaves reset before the other side acknowledged" \
	    -e 's/^  return reset\[s\] | handshake\[s\].pending$$/  return reset[s]/'
	$(MODEL_RUN) mutant_handover_early_request $(MODEL_HANDOVER) "acknowledge taken for another request" \
	    -e 's/^    handshake\[s\].request := (reset\[s\] | source.pending) & !source.acknowledge_seen\[1\].high;/    handshake[s].request := reset[s] | source.pending;/'
