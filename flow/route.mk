# the platform's clock routing layers start at M4

# Timing is repaired after the tree and again by ECO on the routed database with the
# sign-off parasitics. The global-route repair is left out: its incremental reroute of
# the repaired nets overflowed at the mouths of the context store's central channel
# (three places by one track) where the first global route had none.
export SKIP_INCREMENTAL_REPAIR = 1
