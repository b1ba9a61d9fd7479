# =============================================================================
# post_detail_place.tcl  Repeaters in the sites, legalized in place
# =============================================================================

source $::env(DENC_FLOW_LIB)/buffer_sites.tcl
denc_site_repeaters

# The flow's legalization has already run, so the new repeaters are placed
# here with the same padding
detailed_placement
utl::info FLW 764 "Placement violations [check_placement -verbose]."
source $::env(DENC_FLOW_LIB)/connect.tcl
