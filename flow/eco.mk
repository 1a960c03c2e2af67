# Repair rounds on the routed database with its extracted parasitics, one for each mode's
# own constraints, each reading the one before. A round is two sessions: the first chooses
# the Vt swaps, or the nets to split where a slew miss remains, and the second applies them
# to the routed database. A round that adds a buffer routes the block again in full. The
# first round also puts the controllers' count registers on the chains (scan_counts.tcl)
# and writes scan_chains_final.txt. Func runs twice, so that setup after a split is repaired
# in the same mode, and once more at the end, because capture's case analysis holds the lane
# and bank clock gates' test enable and leaves their func enables to that last round (eco-3).
# The last result takes the router's place as the database that the final stage reads.
# The stamp covers this file too, so that a changed round reruns the stage.
ECO_INPUTS := flow/eco.mk flow/eco.tcl flow/scan_counts.tcl $(wildcard constraints/*.sdc)
ECO_RUN = $(ORFS) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

# $(call eco_round,mode,input,output,last[,scan counts])
define eco_round
$(ECO_RUN) ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3).odb ECO_SCAN_COUNTS=$(5) RUN_LOG_NAME_STEM=$(3)_choose run
$(ECO_RUN) ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3).odb ECO_APPLY=1 ECO_LAST=$(4) ECO_SCAN_COUNTS=$(5) RUN_LOG_NAME_STEM=$(3)_apply run
endef

eco: $(STAMPS)/eco.done

$(STAMPS)/eco.inputs: $(STAMPS)/route.done FORCE
	$(call stamp,$(RESULTS)/5_3_fillcell.odb $(ECO_INPUTS))

# The rounds run in a make of their own, which reads this file when the stage starts.
$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	$(MAKE) --no-print-directory eco-rounds
	touch $@

.PHONY: eco-rounds
eco-rounds:
	$(call eco_round,func,5_3_fillcell.odb,5_4_eco_func,0,1)
	$(call eco_round,func,5_4_eco_func.odb,5_5_eco_func_again,0)
	$(call eco_round,capture,5_5_eco_func_again.odb,5_6_eco_capture,0)
	$(call eco_round,shift,5_6_eco_capture.odb,5_7_eco_shift,1)
	$(call eco_round,func,5_7_eco_shift.odb,5_8_eco_func_last,1)
	cp $(RESULTS)/5_8_eco_func_last.odb $(RESULTS)/5_route.odb

