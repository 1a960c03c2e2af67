# four-state reset check, results in build/reset_x
RESET_X_BUILD := build/reset_x
RESET_X_CASES := together core_rst_n rx_rst_n hresetn
RESET_X_PATTERNS := zeros ones mixed-1 mixed-2
RESET_X_RUNS := $(foreach name,$(RESET_X_CASES),$(addprefix $(name).,$(RESET_X_PATTERNS)))
RESET_X_TIMEOUT := 60
RESET_X_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_X_MODELS := $(wildcard sim/macros/*.v) sim/cells/ICGx1_ASAP7_75t_R.v sim/cells/OR2x2_ASAP7_75t_R.v

# icarus cannot elaborate the RTL (a variable index into a packed array followed by a
# select, and inside), so the slang front end of synthesis writes it out as a register
# level model first. macros and cells stay black boxes there and keep their own models.
define reset_x_build
mkdir -p $(1)
yosys -q -l $(1)/elaborate.log -p 'read_slang --keep-hierarchy --compat=vcs --ignore-assertions \
    --top flagtail_tsd $(addprefix --blackboxed-module ,$(basename $(notdir $(RESET_X_MODELS)))) \
    $(2) $(RESET_X_MODELS); setattr -unset init; simplemap t:$$bwmux; write_verilog -noattr $(1)/model.v'
iverilog -g2012 -Wall -Wno-timescale -o $(1)/reset_x_tb.vvp tb/reset_x_tb.sv $(1)/model.v $(RESET_X_MODELS)
endef

# every case with every power-up pattern of the handshake loops, each run from
# its own start, two at a time, leaving the exit status beside the log. the
# number after mixed- is the seed of that pattern.
define reset_x_run
echo $(RESET_X_RUNS) | xargs -n 1 -P 2 sh -c 'timeout $(RESET_X_TIMEOUT) vvp -n $(1)/reset_x_tb.vvp \
    +case=$${1%.*} +loops=$${1#*.} > $(1)/$$1.log 2>&1; echo $$? > $(1)/$$1.status' sh
for run in $(RESET_X_RUNS); do cat $(1)/$$run.log; done
endef

.PHONY: reset-x reset-x-test

# a run passes only with exit status 0 and its pass line as the whole log
reset-x:
	rm -rf $(RESET_X_BUILD)/design
	$(call reset_x_build,$(RESET_X_BUILD)/design,$(RESET_X_RTL))
	$(call reset_x_run,$(RESET_X_BUILD)/design)
	failed=0; \
	for name in $(RESET_X_CASES); do \
	    for pattern in $(RESET_X_PATTERNS); do \
	        run=$(RESET_X_BUILD)/design/$$name.$$pattern; \
	        test "$$(cat $$run.status)" = 0 \
	            && test "$$(wc -l < $$run.log)" = 1 \
	            && grep -qx "$$name, loops $$pattern: pass, .*" $$run.log \
	            || failed=$$((failed + 1)); \
	    done; \
	done; \
	if [ $$failed != 0 ]; then echo "RESET-X FAIL: $$failed of $(words $(RESET_X_RUNS)) runs"; exit 1; fi
	@echo "RESET-X PASS: $(words $(RESET_X_CASES)) cases with $(words $(RESET_X_PATTERNS)) loop patterns each"

# the valid bits of the egress skid buffer, behind m_axis_tvalid, left without their reset
reset_x_break := s/^      skid_valid <= 2'b00;$$/      skid_valid <= skid_valid;/

# every run must fail at its check and name m_axis_tvalid, so a copy that sed leaves
# unchanged, that does not build or that times out fails the target
reset-x-test:
	rm -rf $(RESET_X_BUILD)/unreset
	mkdir -p $(RESET_X_BUILD)/unreset
	sed -e "$(reset_x_break)" rtl/axis_out.sv > $(RESET_X_BUILD)/unreset/axis_out.sv
	! diff rtl/axis_out.sv $(RESET_X_BUILD)/unreset/axis_out.sv
	$(call reset_x_build,$(RESET_X_BUILD)/unreset,$(subst rtl/axis_out.sv,$(RESET_X_BUILD)/unreset/axis_out.sv,$(RESET_X_RTL)))
	$(call reset_x_run,$(RESET_X_BUILD)/unreset)
	for name in $(RESET_X_CASES); do \
	    for pattern in $(RESET_X_PATTERNS); do \
	        run=$(RESET_X_BUILD)/unreset/$$name.$$pattern; \
	        test "$$(cat $$run.status)" = 1 || exit 1; \
	        grep -q "^$$name, loops $$pattern: m_axis_tvalid is x at " $$run.log || exit 1; \
	        grep -qx "$$name, loops $$pattern: FAIL, [1-5] of 5 control outputs unknown" $$run.log || exit 1; \
	    done; \
	done
	@echo "RESET-X TEST PASS: the check rejects the skid buffer's valid bits without their reset in $(words $(RESET_X_RUNS)) runs"
