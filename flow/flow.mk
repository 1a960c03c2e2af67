.PHONY: synth floorplan gplace place cts grt route eco eco-hold final handoff early check check-test report image routed-image units clean-flow FORCE

BUILD := $(CURDIR)/build/flow
RESULTS := $(BUILD)/results
STAMPS := $(BUILD)/stamps
NUM_CORES := 8

# DFFHQx4 has no scan twin; the platform resets this list, so it goes on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# the stock flow runs its steps one at a time, even under a parallel make
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(RESULTS) \
	LOG_DIR=$(BUILD)/logs \
	REPORTS_DIR=$(BUILD)/reports \
	OBJECTS_DIR=$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/flow.sdc constraints/clocks.sdc constraints/ports.sdc
SYNTH_INPUTS := $(STAMPS)/design_sources.txt $(RTL) $(CONSTRAINTS) flow/config.mk
FLOORPLAN_INPUTS := flow/config.mk flow/store.mk flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS := flow/config.mk flow/store.mk flow/scan.tcl flow/place.tcl flow/resize.tcl flow/pins.tcl
CTS_INPUTS := flow/clock.mk flow/cts_pre.tcl flow/cts_trunk.tcl flow/cts.tcl $(CONSTRAINTS) constraints/flow_tree.sdc
ROUTE_INPUTS := flow/route.mk flow/grt_pre.tcl $(CONSTRAINTS)

# A stage's stamp holds the hash of its inputs' content and is rewritten only when that
# changes, so a stage reruns on new content and never on a new date alone.
define stamp
@mkdir -p $(STAMPS)
@cat $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# synthesis
synth: $(STAMPS)/synth.done

# of design.json only the top and the sources feed synthesis, so the bench list does not
$(STAMPS)/synth.inputs: FORCE
	@mkdir -p $(STAMPS)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(design["top"]); print("\n".join(design["files"]))' design.json > $(STAMPS)/design_sources.txt
	$(call stamp,$(SYNTH_INPUTS))

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	python3 scripts/utilization.py --netlist $(RESULTS)/1_synth.v | tee $(BUILD)/reports/synth_area.txt
	touch $@

# cells by unit from a synthesis that keeps the hierarchy, and the count at five lanes
UNIT_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

units: $(BUILD)/units4/reports/synth_stat.txt $(BUILD)/lanes5/reports/synth_stat.txt
	python3 scripts/unit_cells.py $^ | tee $(BUILD)/reports/unit_cells.txt

$(BUILD)/units4/reports/synth_stat.txt: $(STAMPS)/synth.inputs
	$(UNIT_ORFS) WORK_HOME=$(BUILD)/units4 RESULTS_DIR=$(BUILD)/units4/results LOG_DIR=$(BUILD)/units4/logs \
	    REPORTS_DIR=$(BUILD)/units4/reports OBJECTS_DIR=$(BUILD)/units4/objects \
	    SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 do-yosys-canonicalize do-yosys

$(BUILD)/lanes5/reports/synth_stat.txt: $(STAMPS)/synth.inputs
	$(UNIT_ORFS) WORK_HOME=$(BUILD)/lanes5 RESULTS_DIR=$(BUILD)/lanes5/results LOG_DIR=$(BUILD)/lanes5/logs \
	    REPORTS_DIR=$(BUILD)/lanes5/reports OBJECTS_DIR=$(BUILD)/lanes5/objects \
	    VERILOG_TOP_PARAMS="NUM_LANES 5" do-yosys-canonicalize do-yosys

# floorplan, scan flops, macros, taps and power grid
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done FORCE
	$(call stamp,$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(FLOORPLAN_INPUTS))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(ORFS) do-floorplan
	$(OPENROAD) -python scripts/utilization.py $(RESULTS)/2_1_floorplan.odb | tee $(BUILD)/reports/floorplan_utilization.txt
	touch $@

# global placement with chains stitched, repair, detailed placement
place: $(STAMPS)/place.done

$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_INPUTS))

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(BUILD)/placed.odb
	touch $@

# global placement alone, for CI, with the cells that its repair added on the supplies
gplace: $(STAMPS)/gplace.done

$(STAMPS)/gplace.done: $(STAMPS)/place.inputs
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	GPLACE_INPUT=$(RESULTS)/3_3_place_gp.odb GPLACE_OUTPUT=$(BUILD)/gplaced.odb $(OPENROAD) flow/global_placed.tcl
	touch $@

# CI checks the database of global placement, the other targets that of detailed placement
ifeq ($(PLACED),global)
PLACED_DONE := $(STAMPS)/gplace.done
PLACED_DB := $(BUILD)/gplaced.odb
else
PLACED_DONE := $(STAMPS)/place.done
PLACED_DB := $(BUILD)/placed.odb
endif

# clock trees through the controllers, with timing repair once they stand
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	$(call stamp,$(RESULTS)/3_place.odb $(CTS_INPUTS))

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(ORFS) do-cts
	touch $@

# hold repair in each mode's own constraints, after the tree
include flow/hold_modes.mk

# global routing on M2 to M7 and its database, kept so that detailed routing can restart
# from it; then detailed routing and fill. The detailed router's thread count is pinned:
# at 8 threads its first pass took 51 minutes on this block.
ROUTE_CORES := 12

grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done

$(STAMPS)/route.inputs: $(STAMPS)/hold_modes.done FORCE
	$(call stamp,$(RESULTS)/4_cts.odb $(ROUTE_INPUTS))

$(STAMPS)/grt.done: $(STAMPS)/route.inputs
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/grt.done
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

include flow/eco.mk
include flow/eco_hold.mk

# final report, GDS with the macros' layouts merged. The database of the hold swaps takes
# the router's place here, after the ECO stage has written its own.
final: $(STAMPS)/final.done

$(STAMPS)/final.inputs: $(STAMPS)/eco_hold.done FORCE
	cp $(RESULTS)/5_9_eco_hold.odb $(RESULTS)/5_route.odb
	$(call stamp,$(RESULTS)/5_route.odb flow/route.mk)

$(STAMPS)/final.done: $(STAMPS)/final.inputs
	$(ORFS) do-finish do-gds
	touch $@

# views for chip integration
include flow/handoff.mk

# measurements
report: $(STAMPS)/place.done
	$(OPENROAD) scripts/report_timing.tcl | tee $(BUILD)/reports/placed_timing.txt

CHECK_RUN = CHECK_DB=$(PLACED_DB) CHECK_STAGE=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

check: $(PLACED_DONE)
	$(CHECK_RUN)

# the floorplan check must catch each injected fault and a missing database
CHECK_FAULTS := layers utilization orientation edge halo pin chain supply
check-test: $(PLACED_DONE)
	@for fault in $(CHECK_FAULTS); do \
	    if CHECK_BREAK=$$fault $(CHECK_RUN) > $(BUILD)/reports/check_$$fault.txt 2>&1; then \
	        echo "the check missed the $$fault fault"; exit 1; \
	    fi; \
	    echo "caught: $$(grep -m1 FAIL $(BUILD)/reports/check_$$fault.txt)"; \
	done
	@if CHECK_DB=$(BUILD)/missing.odb CHECK_STAGE=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/reports/check_missing.txt 2>&1; then \
	    echo "the check passed without a database"; exit 1; \
	fi
	@echo "caught: $$(grep -m1 FAIL $(BUILD)/reports/check_missing.txt)"

image: $(STAMPS)/place.done
	$(OPENROAD) -python scripts/write_def.py $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.def
	$(OPENROAD) -python scripts/write_def.py $(RESULTS)/3_place.odb $(BUILD)/placed.def
	klayout -zz -rd def=$(BUILD)/floorplan.def -rd png=$(BUILD)/floorplan.png -r scripts/floorplan_image.py
	klayout -zz -rd def=$(BUILD)/placed.def -rd png=$(BUILD)/placed.png -r scripts/floorplan_image.py
	$(OPENROAD) -python scripts/write_boxes.py $(RESULTS)/3_place.odb $(BUILD)/placed_boxes.txt
	klayout -zz -rd boxes=$(BUILD)/placed_boxes.txt -rd png=$(BUILD)/placed_units.png -r scripts/layout_image.py

# the final report's routing view, reduced for the README
routed-image: $(STAMPS)/final.done
	convert $(BUILD)/reports/final_routing.webp.png -resize 1000x -colors 64 $(BUILD)/routed.png


early: $(PLACED_DONE)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

clean: clean-flow
clean-flow:
	rm -rf $(BUILD)

FORCE:

# clock skew, insertion delay and SLVT share, measured on the routed database
include flow/measure.mk
