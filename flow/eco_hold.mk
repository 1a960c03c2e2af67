# Hold swaps after the ECO rounds: inputs under 6 ps of hold at FF get a driver slowed by
# one Vt flavour (eco_hold.tcl chooses), and the ECO's apply session swaps them on the
# routed database of the last round, keeping every wire (rows-5).
ECO_HOLD_INPUTS := flow/eco_hold.mk flow/eco_hold.tcl flow/eco.tcl $(wildcard constraints/*.sdc)

eco-hold: $(STAMPS)/eco_hold.done

$(STAMPS)/eco_hold.inputs: $(STAMPS)/eco.done FORCE
	$(call stamp,$(RESULTS)/5_8_eco_func_last.odb $(ECO_HOLD_INPUTS))

$(STAMPS)/eco_hold.done: $(STAMPS)/eco_hold.inputs
	$(ORFS) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl ECO_INPUT=5_8_eco_func_last.odb ECO_OUTPUT=5_9_eco_hold.odb RUN_LOG_NAME_STEM=5_9_eco_hold_choose run
	$(ECO_RUN) ECO_MODE=func ECO_INPUT=5_8_eco_func_last.odb ECO_OUTPUT=5_9_eco_hold.odb ECO_APPLY=1 ECO_LAST=1 RUN_LOG_NAME_STEM=5_9_eco_hold_apply run
	touch $@
