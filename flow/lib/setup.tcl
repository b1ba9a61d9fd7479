# =============================================================================
# setup.tcl  Layer parasitics and repair settings of every flow stage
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

# Clock values apply before global route, and only to clock nets without
# register clock pins (the trunks); leaf nets take the signal values. The
# fitted clock model in layer_rc.tcl replaces the M6 values used before, which
# read the trunks' capacitance 9% high. Both give the trunks' sink slews
# within 1% of the extraction's.

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# ORFS's helper has no wire length limit. This copy, sourced after the
# stock one in every stage, adds the longest wire that the weakest repeater
# drives within the slew target (DENC_MAX_WIRE_UM).
proc repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing..."

  set additional_args "-verbose"
  append_env_var additional_args CAP_MARGIN -cap_margin 1
  append_env_var additional_args SLEW_MARGIN -slew_margin 1
  append_env_var additional_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  append_env_var additional_args DENC_MAX_WIRE_UM -max_wire_length 1
  log_cmd repair_design {*}$additional_args
}
