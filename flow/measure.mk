.PHONY: clock-report vt-share measure-test capture-report capture-test shift-proof shift-proof-test

MEASURE := $(CURDIR)/build/measure
MEASURE_THREADS := 4
MEASURE_OPENROAD := openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit
MEASURE_PYTHON := openroad -no_init -no_splash -python -exit

# The ECO puts the count registers on the chains, so the databases after it take the
# final chain description.
chains_of = $(CURDIR)/build/flow/results/$(if $(filter %/6_final.odb %/5_route.odb,$(1)),scan_chains_final.txt,scan_chains.txt)

# the routed database reads its extracted parasitics, any other is estimated from placement
CLOCK_DB ?= $(CURDIR)/build/flow/results/6_final.odb
CLOCK_SPEF ?= $(patsubst %.odb,%.spef,$(filter %/6_final.odb,$(CLOCK_DB)))
VT_DB ?= $(CLOCK_DB)

CLOCK_REPORT = CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_THREADS=$(MEASURE_THREADS) \
	$(MEASURE_OPENROAD) scripts/clock_report.tcl

# skew and insertion delay per domain and mode
clock-report:
	@mkdir -p $(MEASURE)
	@$(CLOCK_REPORT) > $(MEASURE)/clock_report.txt 2>&1; status=$$?; \
	sed -n '/^summary/,$$p' $(MEASURE)/clock_report.txt; \
	echo "details in $(MEASURE)/clock_report.txt"; \
	exit $$status

# SLVT share of the standard cells
vt-share:
	@mkdir -p $(MEASURE)
	@$(MEASURE_PYTHON) scripts/vt_share.py $(VT_DB) > $(MEASURE)/vt_share.txt 2>&1; status=$$?; \
	cat $(MEASURE)/vt_share.txt; \
	exit $$status

# Each case must fail and print the expected line, so that a crash does not pass for a catch.
# $(call expect_failure,case,command,pattern)
define expect_failure
@if $(2) > $(MEASURE)/test/$(1).txt 2>&1; then \
	    echo "missed: $(1) passed"; exit 1; \
	fi; \
	if ! grep -q -E '$(3)' $(MEASURE)/test/$(1).txt; then \
	    echo "$(1) failed for another reason, see $(MEASURE)/test/$(1).txt"; exit 1; \
	fi; \
	echo "caught $(1): $$(grep -m1 -E '$(3)' $(MEASURE)/test/$(1).txt)"
endef

# The clock cases run in func only, to save time.
measure-test:
	@mkdir -p $(MEASURE)/test/constraints
	@printf '%s\n' 'create_clock -name clk_core -period 888.9 [get_ports no_such_port]' > $(MEASURE)/test/constraints/func.sdc
	$(call expect_failure,clock_limits,CLOCK_MODES=func CLOCK_SKEW_LIMIT=1 CLOCK_INSERTION_LIMIT=1 $(CLOCK_REPORT),^skew clk_core func [0-9.]+ ps limit 1 fail$$)
	@grep -q -E '^insertion clk_core func [0-9.]+ ps limit 1 fail$$' $(MEASURE)/test/clock_limits.txt || { echo "missed: insertion limit"; exit 1; }
	@echo "caught clock_limits: $$(grep -m1 -E '^insertion clk_core func' $(MEASURE)/test/clock_limits.txt)"
	$(call expect_failure,clock_cut,CLOCK_MODES=func CLOCK_BREAK=cut $(CLOCK_REPORT),^FAIL [0-9]+ sequential clock pins on no clock tree)
	$(call expect_failure,clock_constraints,CLOCK_MODES=func CLOCK_CONSTRAINTS=$(MEASURE)/test/constraints $(CLOCK_REPORT),^FAIL clock clk_core of .* has no source)
	$(call expect_failure,clock_missing,CLOCK_MODES=func CLOCK_DB=$(MEASURE)/test/missing.odb $(MEASURE_OPENROAD) scripts/clock_report.tcl,^FAIL database .* not found)
	$(call expect_failure,vt_limit,VT_SHARE_LIMIT=1 $(MEASURE_PYTHON) scripts/vt_share.py $(VT_DB),^slvt [0-9.]+% of [0-9]+ cells limit 1% fail$$)
	$(call expect_failure,vt_missing,$(MEASURE_PYTHON) scripts/vt_share.py $(MEASURE)/test/missing.odb,^FAIL database .* not found)
	@echo "measure-test: every fault caught"

# the second review's case 5 in capture: each controller's functional gate enable, and
# scan_en to every scan flop's enable, at SS and at FF, one corner a session
CAPTURE_DB ?= $(CLOCK_DB)
CAPTURE_SPEF ?= $(CLOCK_SPEF)
CAPTURE_CHAINS ?= $(call chains_of,$(CAPTURE_DB))
CAPTURE_REPORT = CAPTURE_DB=$(CAPTURE_DB) CAPTURE_SPEF=$(CAPTURE_SPEF) CAPTURE_CHAINS=$(CAPTURE_CHAINS) \
	$(MEASURE_OPENROAD) scripts/capture_report.tcl

capture-report:
	@mkdir -p $(MEASURE)
	@status=0; for corner in SS FF; do \
	    CAPTURE_CORNER=$$corner $(CAPTURE_REPORT) > $(MEASURE)/capture_$$corner.txt 2>&1 || status=1; \
	    grep -E '^(gate|scan_en|FAIL|capture report)' $(MEASURE)/capture_$$corner.txt; \
	done; exit $$status

capture-test:
	@mkdir -p $(MEASURE)/test
	$(call expect_failure,capture_enable,CAPTURE_BREAK=enable CAPTURE_CORNER=SS $(CAPTURE_REPORT),^FAIL scan_en reaches [0-9]+ scan enables with a bound)
	$(call expect_failure,capture_missing,CAPTURE_DB=$(MEASURE)/test/missing.odb $(MEASURE_OPENROAD) scripts/capture_report.tcl,^FAIL cannot read)
	@echo "capture-test: every fault caught"

# shift's hold exception on D between domains holds only while SE is 1 on every scan flop
PROOF_DB ?= $(CLOCK_DB)
PROOF_CHAINS ?= $(call chains_of,$(PROOF_DB))
PROOF_RUN = PROOF_DB=$(PROOF_DB) PROOF_CHAINS=$(PROOF_CHAINS) $(MEASURE_OPENROAD) scripts/shift_hold_proof.tcl

shift-proof:
	@mkdir -p $(MEASURE)
	@$(PROOF_RUN) > $(MEASURE)/shift_proof.txt 2>&1; status=$$?; \
	grep -E '^(shift hold proof|FAIL)' $(MEASURE)/shift_proof.txt; \
	exit $$status

shift-proof-test:
	@mkdir -p $(MEASURE)/test
	$(call expect_failure,proof_enable,PROOF_BREAK=enable $(PROOF_RUN),^FAIL 1 of [0-9]+ scan flops not held on SI)
	$(call expect_failure,proof_missing,PROOF_DB=$(MEASURE)/test/missing.odb $(MEASURE_OPENROAD) scripts/shift_hold_proof.tcl,^FAIL cannot read)
	@echo "shift-proof-test: every fault caught"
