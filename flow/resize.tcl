# Setup repair once the cells have places, so that placed timing is read after sizing
# and buffering and the paths left are the ones that the RTL must fix. Hold waits for
# the clock tree.
repair_timing -setup -setup_margin 0 -repair_tns 10 -skip_last_gasp -max_utilization 70 -verbose

# new buffers join the supplies
global_connect
