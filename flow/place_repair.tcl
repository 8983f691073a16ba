# Setup repair at both corners, ahead of detailed placement

# The tree and the hold buffers reshape every path, so this pass is capped and leaves the rest
# to the repair after the tree.
log_cmd estimate_parasitics -placement
log_cmd repair_timing -setup -repair_tns 100 -max_iterations $::env(FTM_PLACE_REPAIR_ITERATIONS) -verbose
report_worst_slack -max
report_tns

# Repair's new buffers join the supply nets.
global_connect
