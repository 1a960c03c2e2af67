# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(SDC_FLOW)
repair_timing_helper
detailed_placement
