# the platform's clock routing layers start at M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# design and timing repair on global-route parasitics, with a fifth of the slew and
# capacitance limits kept for the detours of detailed routing
export SKIP_INCREMENTAL_REPAIR = 0
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
