# =============================================================================
# setup.tcl  Layer parasitics of every flow stage
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# M2 to M7, their cuts and both Steiner models are fitted to sign-off's
# extraction of the release layout, where the platform's values come from
# other designs (Run 040: layer model correlated with sign-off's extraction).
source $::env(DENC_FLOW_LIB)/layer_rc.tcl

# The platform leaves M8 and M9 without resistance, which stops the flow's
# grid analysis (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The estimate before global route gives the clock values only to clock nets
# without register clock pins (the trunks, routed on M6 and M7); leaf nets
# take the signal values. The fitted clock values replace both the platform's
# 51 ohm/um and the M6 values used up to run 038, which read the trunks' wire
# capacitance 11 to 20% high.
