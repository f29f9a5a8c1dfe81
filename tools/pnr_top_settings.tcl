# Setup repair goes past a worst end that it cannot mend, a port path at its
# budget, and closes the other ends that are within reach.
set_opt_config -close_reachable 1
