# =============================================================================
# pre_place.tcl  Repeater sites held free of global placement
# =============================================================================

source $::env(DENC_FLOW_LIB)/buffer_sites.tcl
denc_block_sites
