# SLVT buffers from BUFx12 down, built on the placed database
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

# clk_core trunk: flops in groups of at most this many and this span (um) below each
# tap, each group behind a copy of its lane gate or, for free flops, a buffer of this
# cell. Larger groups got a third level from the tree builder.
export TRUNK_GROUP_SIZE = 120
export TRUNK_GROUP_SPAN = 40
export TRUNK_FREE_ROOT = BUFx12_ASAP7_75t_SL
export TRUNK_TAP_FANOUT = 8

# timing repair after the tree reads the constraints again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
