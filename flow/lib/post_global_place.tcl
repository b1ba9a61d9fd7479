# =============================================================================
# post_global_place.tcl  Repeater sites freed, supplies connected
# =============================================================================

source $::env(DENC_FLOW_LIB)/buffer_sites.tcl
denc_free_sites
source $::env(DENC_FLOW_LIB)/connect.tcl
