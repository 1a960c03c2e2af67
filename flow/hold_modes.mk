.PHONY: hold-modes se-count se-count-test

# Hold repair after the tree, once for each mode in a session of its own, each run reading
# the one before. The last result takes the tree stage's place as the database that global
# routing reads.
HOLD_INPUTS := flow/hold_modes.tcl $(wildcard constraints/*.sdc)

hold-modes: $(STAMPS)/hold_modes.done

$(STAMPS)/hold_modes.inputs: $(STAMPS)/cts.done FORCE
	$(call stamp,$(RESULTS)/4_1_cts.odb $(HOLD_INPUTS))

$(STAMPS)/hold_modes.done: $(STAMPS)/hold_modes.inputs
	$(ORFS) HOLD_MODE=func HOLD_INPUT=4_1_cts.odb HOLD_OUTPUT=4_2_hold_func.odb \
	    RUN_SCRIPT=$(CURDIR)/flow/hold_modes.tcl RUN_LOG_NAME_STEM=4_2_hold_func run
	$(ORFS) HOLD_MODE=capture HOLD_INPUT=4_2_hold_func.odb HOLD_OUTPUT=4_3_hold_capture.odb \
	    RUN_SCRIPT=$(CURDIR)/flow/hold_modes.tcl RUN_LOG_NAME_STEM=4_3_hold_capture run
	$(ORFS) HOLD_MODE=shift HOLD_INPUT=4_3_hold_capture.odb HOLD_OUTPUT=4_4_hold_shift.odb \
	    RUN_SCRIPT=$(CURDIR)/flow/hold_modes.tcl RUN_LOG_NAME_STEM=4_4_hold_shift run
	cp $(RESULTS)/4_4_hold_shift.odb $(RESULTS)/4_cts.odb
	touch $@

# scan enable pins that the capture constraints bound, against the chain description
SE_COUNT := $(CURDIR)/build/se_count
SE_COUNT_DB ?= $(BUILD)/placed.odb
SE_COUNT_CHAINS ?= $(RESULTS)/scan_chains.txt
SE_COUNT_RUN = $(OPENROAD) scripts/scan_enable_count.tcl

se-count:
	SE_COUNT_DB=$(SE_COUNT_DB) SE_COUNT_CHAINS=$(SE_COUNT_CHAINS) $(SE_COUNT_RUN)

# The count must pass on the database and its own chains, and fail on a description that
# has lost one flop and on a missing database, each for its own reason.
se-count-test:
	@mkdir -p $(SE_COUNT)
	SE_COUNT_DB=$(SE_COUNT_DB) SE_COUNT_CHAINS=$(SE_COUNT_CHAINS) $(SE_COUNT_RUN) > $(SE_COUNT)/good.txt 2>&1
	grep -x 'scan enable count: pass' $(SE_COUNT)/good.txt
	sed '0,/^  [0-9]* \(true\|inverted\) /{//d}' $(SE_COUNT_CHAINS) > $(SE_COUNT)/short_chains.txt
	test $$(($$(wc -l < $(SE_COUNT_CHAINS)) - $$(wc -l < $(SE_COUNT)/short_chains.txt))) = 1
	! SE_COUNT_DB=$(SE_COUNT_DB) SE_COUNT_CHAINS=$(SE_COUNT)/short_chains.txt $(SE_COUNT_RUN) > $(SE_COUNT)/short.txt 2>&1
	grep -E '^FAIL [0-9]+ SE pins selected against [0-9]+ scan flops in the chains$$' $(SE_COUNT)/short.txt
	! SE_COUNT_DB=$(SE_COUNT)/missing.odb SE_COUNT_CHAINS=$(SE_COUNT_CHAINS) $(SE_COUNT_RUN) > $(SE_COUNT)/missing.txt 2>&1
	grep -F 'FAIL cannot read $(SE_COUNT)/missing.odb' $(SE_COUNT)/missing.txt
	@echo "se-count-test: the short chain description and the missing database are caught"
