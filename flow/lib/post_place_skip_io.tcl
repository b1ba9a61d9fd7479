# =============================================================================
# post_place_skip_io.tcl  Scan chains stitched by location
# =============================================================================

source $::env(DENC_FLOW_LIB)/scan.tcl
denc_scan_stitch $::env(DENC_SCAN_CHAINS)
global_connect
