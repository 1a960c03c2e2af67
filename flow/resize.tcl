# Long nets get repeaters before timing repair, at most every 120 um, so that no net keeps
# a placement-time length that its routed detour would push past the slew limit at SS.
repair_design -max_wire_length 120 -slew_margin 20 -cap_margin 20 -verbose

# Setup repair once the cells have places, so that placed timing is read after sizing
# and buffering and the paths left are the ones that the RTL must fix. Hold waits for
# the clock tree.
repair_timing -setup -setup_margin 0 -repair_tns 10 -skip_last_gasp -max_utilization 70 -verbose

# new buffers join the supplies
global_connect
