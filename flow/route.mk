# clock nets, which after the tree are the clk_core trunk alone, on M6 and M7
export MIN_CLK_ROUTING_LAYER = M6

# design and timing repair on global-route parasitics, with a fifth of the slew and
# capacitance limits kept for the detours of detailed routing
export SKIP_INCREMENTAL_REPAIR = 0
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
