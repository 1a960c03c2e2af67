# four-state reset check, results in build/reset_x
RESET_X_BUILD := build/reset_x
RESET_X_CASES := together core_rst_n rx_rst_n hresetn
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

# every case from its own all-X start, leaving the exit status beside the log
define reset_x_run
for name in $(RESET_X_CASES); do \
    timeout $(RESET_X_TIMEOUT) vvp -n $(1)/reset_x_tb.vvp +case=$$name > $(1)/$$name.log 2>&1; \
    echo $$? > $(1)/$$name.status; \
    cat $(1)/$$name.log; \
done
endef

.PHONY: reset-x reset-x-test

# a case passes only with exit status 0 and its pass line as the whole log
reset-x:
	rm -rf $(RESET_X_BUILD)/design
	$(call reset_x_build,$(RESET_X_BUILD)/design,$(RESET_X_RTL))
	$(call reset_x_run,$(RESET_X_BUILD)/design)
	failed=0; \
	for name in $(RESET_X_CASES); do \
	    test "$$(cat $(RESET_X_BUILD)/design/$$name.status)" = 0 \
	        && test "$$(wc -l < $(RESET_X_BUILD)/design/$$name.log)" = 1 \
	        && grep -qx "$$name: pass, .*" $(RESET_X_BUILD)/design/$$name.log \
	        || failed=$$((failed + 1)); \
	done; \
	if [ $$failed != 0 ]; then echo "RESET-X FAIL: $$failed of $(words $(RESET_X_CASES)) cases"; exit 1; fi
	@echo "RESET-X PASS: $(words $(RESET_X_CASES)) cases"

# the valid bits of the egress skid buffer, behind m_axis_tvalid, left without their reset
reset_x_break := s/^      skid_valid <= 2'b00;$$/      skid_valid <= skid_valid;/

# every case must fail at its check and name m_axis_tvalid, so a copy that sed leaves
# unchanged, that does not build or that times out fails the target
reset-x-test:
	rm -rf $(RESET_X_BUILD)/unreset
	mkdir -p $(RESET_X_BUILD)/unreset
	sed -e "$(reset_x_break)" rtl/axis_out.sv > $(RESET_X_BUILD)/unreset/axis_out.sv
	! diff rtl/axis_out.sv $(RESET_X_BUILD)/unreset/axis_out.sv
	$(call reset_x_build,$(RESET_X_BUILD)/unreset,$(subst rtl/axis_out.sv,$(RESET_X_BUILD)/unreset/axis_out.sv,$(RESET_X_RTL)))
	$(call reset_x_run,$(RESET_X_BUILD)/unreset)
	for name in $(RESET_X_CASES); do \
	    test "$$(cat $(RESET_X_BUILD)/unreset/$$name.status)" = 1 || exit 1; \
	    grep -q "^$$name: m_axis_tvalid is x at " $(RESET_X_BUILD)/unreset/$$name.log || exit 1; \
	    grep -qx "$$name: FAIL, [1-5] of 5 control outputs unknown" $(RESET_X_BUILD)/unreset/$$name.log || exit 1; \
	done
	@echo "RESET-X TEST PASS: the check rejects the skid buffer's valid bits without their reset in $(words $(RESET_X_CASES)) cases"
