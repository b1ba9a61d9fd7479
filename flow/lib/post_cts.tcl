# =============================================================================
# post_cts.tcl  Constraints on the built tree, then timing repair
# =============================================================================

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(DENC_SDC_FILE)

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
