# =============================================================================
# setup.tcl  Layer parasitics of every flow stage
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the flow's
# grid analysis (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are estimated on M6, where their trunks are routed, in place of
# the platform's 51 ohm/um.
set_wire_rc -clock -layer M6
