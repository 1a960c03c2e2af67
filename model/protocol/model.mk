MODEL_RUN := model/protocol/run_model.sh
MODEL_PIPELINE := model/protocol/pipeline.m
MODEL_MESSAGE := model/protocol/message.m
MODEL_HANDSHAKE := model/protocol/handshake.m
MODEL_BUILD ?= build/model
export MODEL_BUILD

.PHONY: model model-protocol model-mutants model-handshake-rest

# the register handshake before the mend: fields shared and loaded at every
# start, requests dropped at the end of every access and at hresetn, no ready,
# and a bridge that serves a rising request
HANDSHAKE_BEFORE_MEND := \
    -e 's/^    load_fields(target);/    for d: domain_t do load_fields(d); endfor;/' \
    -e 's/^    drop\[d\] := .*/    drop[d] := !rst_n | ending != OPEN;/' \
    -e 's/^  return host\[d\].request.high | host\[d\].ack_sync\[1\] | !host\[d\].ready_sync\[1\];/  return host[d].request.high | host[d].ack_sync[1];/' \
    -e 's/^  serve := request.high & far\[d\].ready & !far\[d\].acknowledge & rst_n;/  serve := request.high \& far[d].ready \& rst_n;/' \
    -e 's/^  far\[d\].ready := .*/  far[d].ready := !request.high;/'

# each of these removes one property of the handshake model
HANDSHAKE_NO_FIELDS := -e 's/assert own_fields(/assert true | own_fields(/'
HANDSHAKE_NO_TWICE := -e 's/assert first_serve(/assert true | first_serve(/'
HANDSHAKE_NO_OKAY := -e 's/assert okay_served(/assert true | okay_served(/'
HANDSHAKE_NO_RESET := -e 's/assert reset_end_ok(/assert true | reset_end_ok(/' -e 's/assert reset_serve_ok(/assert true | reset_serve_ok(/'
HANDSHAKE_NO_HAZARD := -e 's/assert !may_serve(d) | same_fields(d, current)/assert true/'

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
	$(MODEL_RUN) handshake_values $(MODEL_HANDSHAKE) pass NDOMAIN=1 RESETS=2
	$(MODEL_RUN) handshake_resets $(MODEL_HANDSHAKE) pass NDOMAIN=1 RESETS=3 NADDR=1 NDATA=1

# the handshake model without its far reset property, which the mended RTL fails (not part of model)
model-handshake-rest:
	$(MODEL_RUN) handshake_rest $(MODEL_HANDSHAKE) pass NADDR=1 NDATA=1 $(HANDSHAKE_NO_RESET)
	$(MODEL_RUN) handshake_values_rest $(MODEL_HANDSHAKE) pass NDOMAIN=1 RESETS=2 $(HANDSHAKE_NO_RESET)
	$(MODEL_RUN) handshake_resets_rest $(MODEL_HANDSHAKE) pass NDOMAIN=1 RESETS=3 NADDR=1 NDATA=1 $(HANDSHAKE_NO_RESET)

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
	$(MODEL_RUN) mutant_handshake_before_mend $(MODEL_HANDSHAKE) "command fields change while the far side may serve" \
	    NADDR=1 NDATA=1 NID=5 $(HANDSHAKE_BEFORE_MEND)
	$(MODEL_RUN) mutant_handshake_before_fields $(MODEL_HANDSHAKE) "serve with the fields of another access" \
	    NADDR=1 NDATA=1 NID=5 $(HANDSHAKE_BEFORE_MEND) $(HANDSHAKE_NO_TWICE) $(HANDSHAKE_NO_OKAY) $(HANDSHAKE_NO_RESET) $(HANDSHAKE_NO_HAZARD)
	$(MODEL_RUN) mutant_handshake_before_twice $(MODEL_HANDSHAKE) "access served twice" \
	    NADDR=1 NDATA=1 NID=5 $(HANDSHAKE_BEFORE_MEND) $(HANDSHAKE_NO_FIELDS) $(HANDSHAKE_NO_OKAY) $(HANDSHAKE_NO_RESET) $(HANDSHAKE_NO_HAZARD)
	$(MODEL_RUN) mutant_handshake_before_okay $(MODEL_HANDSHAKE) "OKAY without its own serve" \
	    NADDR=1 NDATA=1 NID=5 $(HANDSHAKE_BEFORE_MEND) $(HANDSHAKE_NO_FIELDS) $(HANDSHAKE_NO_TWICE) $(HANDSHAKE_NO_RESET) $(HANDSHAKE_NO_HAZARD)
	$(MODEL_RUN) mutant_handshake_before_reset $(MODEL_HANDSHAKE) "ERROR at a far reset after a serve that followed the reset" \
	    NADDR=1 NDATA=1 NID=5 $(HANDSHAKE_BEFORE_MEND) $(HANDSHAKE_NO_FIELDS) $(HANDSHAKE_NO_TWICE) $(HANDSHAKE_NO_OKAY) $(HANDSHAKE_NO_HAZARD)
	$(MODEL_RUN) mutant_handshake_shared_fields $(MODEL_HANDSHAKE) "command fields change while the far side may serve" \
	    NADDR=1 NDATA=1 NID=5 $(HANDSHAKE_NO_RESET) \
	    -e 's/^    load_fields(target);/    for d: domain_t do load_fields(d); endfor;/'
	$(MODEL_RUN) mutant_handshake_timeout_drop $(MODEL_HANDSHAKE) "command fields change while the far side may serve" \
	    NADDR=1 NDATA=1 NID=5 $(HANDSHAKE_NO_RESET) \
	    -e 's/^    drop\[d\] := .*/    drop[d] := host[d].ack_sync[1] | in_reset(d) | reset_seen(d) | ending = TIMEOUT;/'
	$(MODEL_RUN) mutant_handshake_serve_without_ready $(MODEL_HANDSHAKE) "access served twice" \
	    NADDR=1 NDATA=1 NID=5 $(HANDSHAKE_NO_RESET) \
	    -e 's/^  serve := request.high & far\[d\].ready & !far\[d\].acknowledge & rst_n;/  serve := request.high \& !far[d].acknowledge \& rst_n;/'
	$(MODEL_RUN) mutant_handshake_start_without_ready $(MODEL_HANDSHAKE) "ERROR at a far reset after a serve that followed the reset" \
	    NADDR=1 NDATA=1 \
	    -e 's/^  return host\[d\].request.high | host\[d\].ack_sync\[1\] | !host\[d\].ready_sync\[1\];/  return host[d].request.high | host[d].ack_sync[1];/'
	$(MODEL_RUN) mutant_handshake_no_reset_drop $(MODEL_HANDSHAKE) "liveness property \"back to idle\" violated" \
	    NADDR=1 NDATA=1 $(HANDSHAKE_NO_RESET) \
	    -e 's/^    drop\[d\] := .*/    drop[d] := host[d].ack_sync[1];/'
