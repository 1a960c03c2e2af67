# clock controllers on the final netlist with routed delays, results in build/occ_gate
OCC_GATE_BUILD ?= build/occ_gate
OCC_GATE_RESULTS ?= build/flow/results
OCC_GATE_NETLIST ?= $(OCC_GATE_RESULTS)/6_final.v
OCC_GATE_DB ?= $(OCC_GATE_RESULTS)/6_final.odb
OCC_GATE_SPEF ?= $(OCC_GATE_RESULTS)/6_final.spef
# a leaf per controller (u_occ_rx=INSTANCE), else the deepest behind buffers alone
OCC_GATE_LEAVES ?=
OCC_GATE_THREADS ?= 2
OCC_GATE_TIMEOUT ?= 300
OCC_GATE_CORNERS := SS FF

# SS is simulated with the slow value of each SDF triple, FF with the fast one
occ_gate_delays_SS := max
occ_gate_delays_FF := min

# Icarus 13 or later: without -ginterconnect the wire delays of the SDF are not applied
OCC_GATE_IVERILOG = iverilog -g2012 -gspecify -ginterconnect -Wall -Wno-timescale -I $(OCC_GATE_BUILD)

# build and run the testbench on netlist $(2) with SDF $(3) at corner $(4) in folder $(1),
# leaving the exit status beside the log
define occ_gate_simulate
mkdir -p $(1)
$(OCC_GATE_IVERILOG) -T$(occ_gate_delays_$(4)) -o $(1)/occ_gate_tb.vvp tb/occ_gate_tb.sv $(2)
timeout $(OCC_GATE_TIMEOUT) vvp -n $(1)/occ_gate_tb.vvp +sdf=$(3) +corner=$(4) > $(1)/occ_gate.log 2>&1; \
    echo $$? > $(1)/status; cat $(1)/occ_gate.log
endef

.PHONY: occ-gate occ-gate-netlist occ-gate-test occ-gate-missing occ-gate-timeout

occ-gate: $(addprefix occ-gate-corner-,$(OCC_GATE_CORNERS))
	@echo "OCC GATE PASS at $(OCC_GATE_CORNERS) on $(OCC_GATE_NETLIST)"

occ-gate-netlist:
	mkdir -p $(OCC_GATE_BUILD)
	python3 scripts/occ_gate_cut.py netlist $(OCC_GATE_NETLIST) $(OCC_GATE_BUILD)/occ_gate.v \
	    $(OCC_GATE_BUILD)/occ_gate_leaves.svh $(addprefix --leaf ,$(OCC_GATE_LEAVES))

# one corner per session, as OpenSTA writes the delays of one corner
occ-gate-sdf-%:
	mkdir -p $(OCC_GATE_BUILD)
	SDF_DB=$(OCC_GATE_DB) SDF_SPEF=$(OCC_GATE_SPEF) SDF_CORNER=$* SDF_FILE=$(OCC_GATE_BUILD)/flagtail_tsd_$*.sdf \
	    openroad -no_init -no_splash -threads $(OCC_GATE_THREADS) -exit scripts/write_sdf.tcl \
	    > $(OCC_GATE_BUILD)/write_sdf_$*.log 2>&1; status=$$?; \
	grep -v 'STA-1212' $(OCC_GATE_BUILD)/write_sdf_$*.log; exit $$status
	test -s $(OCC_GATE_BUILD)/flagtail_tsd_$*.sdf

# any SDF message of the simulator means that part of the file was not applied
occ-gate-corner-%: occ-gate-netlist occ-gate-sdf-%
	python3 scripts/occ_gate_cut.py sdf $(OCC_GATE_BUILD)/flagtail_tsd_$*.sdf $(OCC_GATE_BUILD)/occ_gate.v \
	    $(OCC_GATE_BUILD)/occ_gate_$*.sdf
	$(call occ_gate_simulate,$(OCC_GATE_BUILD)/$*,$(OCC_GATE_BUILD)/occ_gate.v,$(OCC_GATE_BUILD)/occ_gate_$*.sdf,$*)
	! grep -E 'SDF (ERROR|WARNING)|VPI error|^ERROR' $(OCC_GATE_BUILD)/$*/occ_gate.log
	test "$$(cat $(OCC_GATE_BUILD)/$*/status)" = 0
	test "$$(tail -n 1 $(OCC_GATE_BUILD)/$*/occ_gate.log)" = "OCC GATE PASS"

# broken copies, each at SS, that must fail on their own controller alone and for the
# reason given
OCC_GATE_BREAKS := counter narrow undelayed count
occ_gate_failing_counter := clk_core
occ_gate_reason_counter := clk_core output: rising edge from func_clk sent in shift
occ_gate_failing_narrow := clk_rx
occ_gate_reason_narrow := clk_rx output: runt: high for [0-9.]+ ps, limit 576.0 ps
occ_gate_failing_undelayed := clk_core clk_rx hclk
occ_gate_reason_undelayed := hclk leaf: func_clk rise latency 0.0 ps: the path delays are not applied
occ_gate_failing_count := clk_core clk_rx hclk
occ_gate_reason_count := clk_core output: capture 0 passed 1 pulses, not 2

occ-gate-test: occ-gate $(addprefix occ-gate-break-,$(OCC_GATE_BREAKS)) occ-gate-missing occ-gate-timeout
	@echo "OCC GATE TEST PASS: $(words $(OCC_GATE_BREAKS)) broken copies, missing inputs and a time-out are rejected"

# The low bit of the clk_core pulse counter stores its input uninverted. The counter then
# never empties, and functional pulses run on through shift.
$(OCC_GATE_BUILD)/counter/occ_gate.v: occ-gate
	mkdir -p $(@D)
	python3 scripts/occ_gate_cut.py invert $(OCC_GATE_BUILD)/occ_gate.v $(OCC_GATE_BUILD)/occ_gate_SS.sdf \
	    $@ $(@D)/occ_gate.sdf 'u_occ_core.pulses_left[0]'

# the functional leg of the clk_rx output gate rises 400 ps late, which narrows each pulse
$(OCC_GATE_BUILD)/narrow/occ_gate.v: occ-gate
	mkdir -p $(@D)
	cp $(OCC_GATE_BUILD)/occ_gate.v $@
	python3 scripts/occ_gate_cut.py delay $(OCC_GATE_BUILD)/occ_gate_SS.sdf $(@D)/occ_gate.sdf u_occ_rx.u_mux.u_or A 400

# an SDF with its header alone, as a simulation without delays would see it
$(OCC_GATE_BUILD)/undelayed/occ_gate.v: occ-gate
	mkdir -p $(@D)
	cp $(OCC_GATE_BUILD)/occ_gate.v $@
	sed -n '1,/(TIMESCALE /p' $(OCC_GATE_BUILD)/occ_gate_SS.sdf > $(@D)/occ_gate.sdf
	echo ')' >> $(@D)/occ_gate.sdf

# every chain input inverted, so each shift leaves a count of 1 in every controller
$(OCC_GATE_BUILD)/count/occ_gate.v: occ-gate
	mkdir -p $(@D)
	sed -E 's/^(  assign .* = )(chain_in\[[0-9]+\]);$$/\1~\2;/' $(OCC_GATE_BUILD)/occ_gate.v > $@
	grep -q ' = ~chain_in\[' $@
	cp $(OCC_GATE_BUILD)/occ_gate_SS.sdf $(@D)/occ_gate.sdf

.PHONY: $(addprefix $(OCC_GATE_BUILD)/,$(addsuffix /occ_gate.v,$(OCC_GATE_BREAKS)))

# Only a run that reports every probe, fails for the expected reason and leaves the other
# controllers without an error counts, so a copy that does not build, crashes or times
# out fails the target.
occ-gate-break-%: $(OCC_GATE_BUILD)/%/occ_gate.v
	$(call occ_gate_simulate,$(OCC_GATE_BUILD)/$*,$<,$(OCC_GATE_BUILD)/$*/occ_gate.sdf,SS)
	test "$$(cat $(OCC_GATE_BUILD)/$*/status)" != 0
	grep -qx 'OCC GATE FAIL' $(OCC_GATE_BUILD)/$*/occ_gate.log
	grep -m 1 -E '^[0-9.]+ ps $(occ_gate_reason_$*)$$' $(OCC_GATE_BUILD)/$*/occ_gate.log
	for controller in clk_core clk_rx hclk; do \
	    for probe in output leaf; do \
	        grep -qE "^$$controller $$probe, [0-9]+ errors" $(OCC_GATE_BUILD)/$*/occ_gate.log || exit 1; \
	        failing=$$(echo " $(occ_gate_failing_$*) " | grep -c " $$controller "); \
	        if [ $$failing = 1 ]; then \
	            ! grep -qE "^$$controller $$probe, 0 errors" $(OCC_GATE_BUILD)/$*/occ_gate.log || exit 1; \
	        else \
	            grep -qE "^$$controller $$probe, 0 errors" $(OCC_GATE_BUILD)/$*/occ_gate.log || exit 1; \
	        fi; \
	    done; \
	done

# make occ-gate itself must stop on a missing netlist, database or parasitics file
occ-gate-missing: occ-gate-netlist
	mkdir -p $(OCC_GATE_BUILD)/missing
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory occ-gate OCC_GATE_BUILD=$(OCC_GATE_BUILD)/missing/netlist \
	    OCC_GATE_NETLIST=$(OCC_GATE_BUILD)/missing/6_final.v > $(OCC_GATE_BUILD)/missing/netlist.log 2>&1
	grep -F 'occ_gate_cut: cannot read the netlist' $(OCC_GATE_BUILD)/missing/netlist.log
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory occ-gate-corner-SS OCC_GATE_BUILD=$(OCC_GATE_BUILD)/missing/database \
	    OCC_GATE_NETLIST=$(OCC_GATE_NETLIST) OCC_GATE_DB=$(OCC_GATE_BUILD)/missing/6_final.odb \
	    > $(OCC_GATE_BUILD)/missing/database.log 2>&1
	grep -F 'write_sdf: no file at $(OCC_GATE_BUILD)/missing/6_final.odb' $(OCC_GATE_BUILD)/missing/database.log
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory occ-gate-corner-FF OCC_GATE_BUILD=$(OCC_GATE_BUILD)/missing/parasitics \
	    OCC_GATE_NETLIST=$(OCC_GATE_NETLIST) OCC_GATE_SPEF=$(OCC_GATE_BUILD)/missing/6_final.spef \
	    > $(OCC_GATE_BUILD)/missing/parasitics.log 2>&1
	grep -F 'write_sdf: no file at $(OCC_GATE_BUILD)/missing/6_final.spef' $(OCC_GATE_BUILD)/missing/parasitics.log
	$(call occ_gate_simulate,$(OCC_GATE_BUILD)/missing/sdf,$(OCC_GATE_BUILD)/occ_gate.v,$(OCC_GATE_BUILD)/missing/occ_gate.sdf,SS)
	test "$$(cat $(OCC_GATE_BUILD)/missing/sdf/status)" != 0
	grep -F 'OCC GATE FAIL: cannot read $(OCC_GATE_BUILD)/missing/occ_gate.sdf' $(OCC_GATE_BUILD)/missing/sdf/occ_gate.log

# a simulation stopped by its time-out must not pass
occ-gate-timeout: occ-gate
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory OCC_GATE_TIMEOUT=0.2 occ-gate-timeout-run
	test "$$(cat $(OCC_GATE_BUILD)/timeout/status)" = 124
	! grep -q 'OCC GATE PASS' $(OCC_GATE_BUILD)/timeout/occ_gate.log

.PHONY: occ-gate-timeout-run
occ-gate-timeout-run:
	$(call occ_gate_simulate,$(OCC_GATE_BUILD)/timeout,$(OCC_GATE_BUILD)/occ_gate.v,$(OCC_GATE_BUILD)/occ_gate_SS.sdf,SS)
