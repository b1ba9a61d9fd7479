# =============================================================================
# post_floorplan.tcl  Scan flop swap before the grid is built
# =============================================================================

source $::env(DENC_FLOW_LIB)/scan.tcl
denc_scan_swap
