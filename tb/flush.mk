# chain flush test on the netlist of a flow database, results in build/flush
FLUSH_BUILD := build/flush
FLUSH_DB ?= build/flow/placed.odb
FLUSH_CHAINS ?= build/flow/results/scan_chains.txt
FLUSH_TIMEOUT ?= 900

# The kit has Verilog models at RVT only, so the simulation copy of the netlist names
# every cell at RVT. The kit's sequential file is left out because its scan flop
# switches in zero time (see sim/cells).
FLUSH_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FLUSH_LIBRARY = $(foreach group,AO INVBUF OA SIMPLE,$(FLUSH_KIT)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
    $(FLUSH_KIT)/dff.v $(FLUSH_KIT)/empty.v sim/cells/SDFHx1_ASAP7_75t_R.v sim/cells/ICGx1_ASAP7_75t_R.v sim/cells/ICGx3_ASAP7_75t_R.v \
    $(wildcard sim/macros/*.v)

# build and run the testbench on $(1)/flagtail_tsd.v, leaving the exit status beside the log
define flush_simulate
sed -E 's/^( [A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(1)/flagtail_tsd.v > $(1)/flagtail_tsd_rvt.v
iverilog -g2012 -Wno-timescale -I $(FLUSH_BUILD) -o $(1)/flush_tb.vvp tb/flush_tb.sv $(1)/flagtail_tsd_rvt.v \
    $(FLUSH_LIBRARY)
timeout $(FLUSH_TIMEOUT) vvp -n $(1)/flush_tb.vvp > $(1)/flush.log; echo $$? > $(1)/status; cat $(1)/flush.log
endef

# broken copies of the netlist, each of which must fail exactly its own chain
FLUSH_BREAKS := bypass inverter pair
flush_break_bypass := --chain 5 --position 600 --fault bypass
flush_failing_bypass := 5
flush_break_inverter := --chain 13 --position 200 --fault inverter
flush_failing_inverter := 13
flush_break_pair := --chain 14 --position 40 --fault bypass --skip 2
flush_failing_pair := 14

# broken chain descriptions and the message each must be rejected with
FLUSH_FAULTS := unparsed twice port clock order position label header no_order length extra unknown
flush_fault_unparsed := 1a this line is not part of the format
flush_reason_unparsed := line not understood
flush_fault_twice := /^chain 3 /p
flush_reason_twice := chain 3 described twice
flush_fault_port := s/^chain 4 clk_core scan_in\[4\]/chain 4 clk_core scan_in[5]/
flush_reason_port := chain 4 is not on scan_in
flush_fault_clock := s/^chain 12 clk_rx /chain 12 clk_core /
flush_reason_clock := chain 12 is on clk_core, not clk_rx
flush_fault_order := s/^order 7$$/order 6/
flush_reason_order := order of chain 6 given twice
flush_fault_position := 0,/^  3 inverted /s//  4 inverted /
flush_reason_position := position 4 in chain 0, expected 3
flush_fault_label := 0,/^  3 inverted /s//  3 true /
flush_reason_label := position 3 marked true
flush_fault_header := /^chain 9 /d
flush_reason_header := chain 9 has no header line
flush_fault_no_order := s/^order 15$$/order 16/
flush_reason_no_order := chain 15 has no order
flush_fault_length := /^chain 14 /s/ \([0-9]*\)$$/ 1\1/
flush_reason_length := chain 14 has length 1
flush_fault_extra := $$a order 16
flush_reason_extra := are not scan ports
flush_fault_unknown := 0,/^  5 inverted [^ ]*$$/s//  5 inverted no_such_flop/
flush_reason_unknown := no_such_flop (chain 0, position 5) is not a scan flop

.PHONY: flush flush-netlist flush-test flush-missing flush-timeout flush-unchained

flush-netlist:
	mkdir -p $(FLUSH_BUILD)
	FLUSH_DB=$(FLUSH_DB) FLUSH_NETLIST=$(FLUSH_BUILD)/flagtail_tsd.v \
	    openroad -no_init -no_splash -exit scripts/write_netlist.tcl
	python3 scripts/flush_bench.py chains $(FLUSH_CHAINS) $(FLUSH_BUILD)/flagtail_tsd.v $(FLUSH_BUILD)/flush_chains.svh

flush: flush-netlist
	$(call flush_simulate,$(FLUSH_BUILD))
	test "$$(cat $(FLUSH_BUILD)/status)" = 0
	test "$$(tail -n 1 $(FLUSH_BUILD)/flush.log)" = "FLUSH PASS"

flush-test: flush $(addprefix flush-break-,$(FLUSH_BREAKS)) $(addprefix flush-fault-,$(FLUSH_FAULTS)) \
    flush-unchained flush-missing flush-timeout
	@echo "FLUSH TEST PASS: $(words $(FLUSH_BREAKS)) broken chains, $(words $(FLUSH_FAULTS)) broken descriptions," \
	    "a scan flop outside the chains, missing inputs and a time-out are rejected"

# Only a run that reports every chain and fails exactly the broken one counts, so a
# copy that does not build, crashes or times out fails the target.
flush-break-%: flush-netlist
	mkdir -p $(FLUSH_BUILD)/$*
	python3 scripts/flush_bench.py break $(FLUSH_CHAINS) $(FLUSH_BUILD)/flagtail_tsd.v $(FLUSH_BUILD)/$*/flagtail_tsd.v \
	    $(flush_break_$*)
	$(call flush_simulate,$(FLUSH_BUILD)/$*)
	test "$$(cat $(FLUSH_BUILD)/$*/status)" != 0
	test "$$(grep -cE '^chain [0-9]+ [a-z_]+ [0-9]+ (pass|FAIL)$$' $(FLUSH_BUILD)/$*/flush.log)" = 16
	test "$$(grep -E '^chain [0-9]+ [a-z_]+ [0-9]+ FAIL$$' $(FLUSH_BUILD)/$*/flush.log | cut -d ' ' -f 2)" = \
	    "$(flush_failing_$*)"
	grep -qx 'FLUSH FAIL: 1 of 16 chains' $(FLUSH_BUILD)/$*/flush.log

flush-fault-%: flush-netlist
	mkdir -p $(FLUSH_BUILD)/faults
	sed -e '$(flush_fault_$*)' $(FLUSH_CHAINS) > $(FLUSH_BUILD)/faults/$*.txt
	! cmp -s $(FLUSH_CHAINS) $(FLUSH_BUILD)/faults/$*.txt
	! python3 scripts/flush_bench.py chains $(FLUSH_BUILD)/faults/$*.txt $(FLUSH_BUILD)/flagtail_tsd.v \
	    $(FLUSH_BUILD)/faults/$*.svh 2> $(FLUSH_BUILD)/faults/$*.log
	grep -F '$(flush_reason_$*)' $(FLUSH_BUILD)/faults/$*.log

flush-unchained: flush-netlist
	mkdir -p $(FLUSH_BUILD)/unchained
	sed '/^endmodule/i\ SDFHx1_ASAP7_75t_R flush_stray (.CLK(scan_clk), .D(scan_en), .SE(scan_en), .SI(scan_en));' \
	    $(FLUSH_BUILD)/flagtail_tsd.v > $(FLUSH_BUILD)/unchained/flagtail_tsd.v
	! python3 scripts/flush_bench.py chains $(FLUSH_CHAINS) $(FLUSH_BUILD)/unchained/flagtail_tsd.v \
	    $(FLUSH_BUILD)/unchained/flush_chains.svh 2> $(FLUSH_BUILD)/unchained/bench.log
	grep -F '1 scan flops of the netlist are in no chain, first flush_stray' $(FLUSH_BUILD)/unchained/bench.log

# make flush itself must stop on a missing database or chain description
flush-missing:
	mkdir -p $(FLUSH_BUILD)/missing
	! $(MAKE) --no-print-directory flush FLUSH_BUILD=$(FLUSH_BUILD)/missing/database \
	    FLUSH_DB=$(FLUSH_BUILD)/missing/placed.odb > $(FLUSH_BUILD)/missing/database.log 2>&1
	grep -F 'write_netlist: no database at $(FLUSH_BUILD)/missing/placed.odb' $(FLUSH_BUILD)/missing/database.log
	! $(MAKE) --no-print-directory flush FLUSH_BUILD=$(FLUSH_BUILD)/missing/chains \
	    FLUSH_CHAINS=$(FLUSH_BUILD)/missing/scan_chains.txt > $(FLUSH_BUILD)/missing/chains.log 2>&1
	grep -F 'cannot read the chain description' $(FLUSH_BUILD)/missing/chains.log

# a simulation stopped by its time-out must not pass
flush-timeout:
	mkdir -p $(FLUSH_BUILD)/timeout
	! $(MAKE) --no-print-directory flush FLUSH_BUILD=$(FLUSH_BUILD)/timeout/run FLUSH_TIMEOUT=5 \
	    > $(FLUSH_BUILD)/timeout/run.log 2>&1
	test "$$(cat $(FLUSH_BUILD)/timeout/run/status)" = 124
	! grep -q 'FLUSH PASS' $(FLUSH_BUILD)/timeout/run.log
