# clock controller testbench, results in build/occ
OCC_BUILD := build/occ
OCC_LIBRARY := rtl/clock_gate.sv rtl/clock_mux.sv rtl/sync_2ff.sv sim/cells/ICGx1_ASAP7_75t_R.v sim/cells/OR2x2_ASAP7_75t_R.v
OCC_BREAKS := three_pulses unsynchronised ungated scan_leg_synchronised

# broken copies of the controller that the testbench must reject
occ_break_three_pulses := s/pulses_left <= pulse_count;/pulses_left <= pulse_count + 1;/
occ_break_unsynchronised := /sync_2ff u_scan_en_sync (/,/);/c\  assign scan_en_sync = scan_en;
occ_break_ungated := /clock_gate u_func_gate (/,/);/c\  assign func_gated = func_clk & func_enable;
occ_break_scan_leg_synchronised := s/assign scan_enable = scan_en & test_mode;/assign scan_enable = scan_en_sync \& test_mode;/

.PHONY: occ occ-test

occ:
	mkdir -p $(OCC_BUILD)
	iverilog -g2012 -Wall -Wno-timescale -o $(OCC_BUILD)/occ_tb.vvp tb/occ_tb.sv rtl/occ.sv $(OCC_LIBRARY)
	timeout 60 vvp -n $(OCC_BUILD)/occ_tb.vvp > $(OCC_BUILD)/occ.log; status=$$?; cat $(OCC_BUILD)/occ.log; exit $$status
	test "$$(tail -n 1 $(OCC_BUILD)/occ.log)" = "OCC PASS"

occ-test: occ $(addprefix occ-break-,$(OCC_BREAKS))
	@echo "OCC TEST PASS: the testbench rejects $(words $(OCC_BREAKS)) broken controllers"

# a copy that sed leaves unchanged, that does not build or that the testbench
# passes fails the target, so only a rejection by the checks counts
occ-break-%:
	mkdir -p $(OCC_BUILD)/$*
	sed -e '$(occ_break_$*)' rtl/occ.sv > $(OCC_BUILD)/$*/occ.sv
	! diff rtl/occ.sv $(OCC_BUILD)/$*/occ.sv
	iverilog -g2012 -Wall -Wno-timescale -o $(OCC_BUILD)/$*/occ_tb.vvp tb/occ_tb.sv $(OCC_BUILD)/$*/occ.sv $(OCC_LIBRARY)
	! timeout 60 vvp -n $(OCC_BUILD)/$*/occ_tb.vvp > $(OCC_BUILD)/$*/occ.log
	grep -m 5 ' ps ' $(OCC_BUILD)/$*/occ.log
	grep -qx 'OCC FAIL' $(OCC_BUILD)/$*/occ.log
