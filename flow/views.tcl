source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The chip's own drivers are timed at the top. A driving cell left on the inputs would be
# counted into every arc of the model.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# one corner a session, since with both loaded the fast model takes the slow clock to output
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
