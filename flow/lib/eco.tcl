# =============================================================================
# eco.tcl  Timing and slew repair on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(DENC_ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Sign-off's own extraction when a run left one (DENC_ECO_SPEF_DIR, the
# parasitics folder of a sign-off run on the same layout), else the router's
# wires
set spef_dir [expr {[info exists ::env(DENC_ECO_SPEF_DIR)] ? $::env(DENC_ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef]} {
  set spefs [list slow $spef_dir/SS.spef fast $spef_dir/FF.spef]
} else {
  # The kit has one set of rules, and the extraction is annotated to both
  # corners through a SPEF, since extract_parasitics alone fills only one.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco_input.spef
  set spefs [list slow $::env(RESULTS_DIR)/6_eco_input.spef fast $::env(RESULTS_DIR)/6_eco_input.spef]
}

proc denc_read_parasitics {spefs} {
  foreach {corner file} $spefs {
    read_spef -corner $corner $file
  }
}

# The port budgets count from the register nearest the mean arrival, which
# only the extracted clock tree gives, so the constraints follow the first
# read, and the port loads need the parasitics read once more after them.
denc_read_parasitics $spefs
set ::clock_tree_built 1
source $::env(DENC_SDC_FILE)
denc_read_parasitics $spefs

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells in place before the repair stay where they are, so that only new and
# resized cells move.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
  }
}

# The margins are half the flow's 10 ps, since these parasitics are the
# extracted ones that sign-off reads.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design
repair_timing -setup -setup_margin 5 -hold_margin 5 -repair_tns 100
source $::env(DENC_FLOW_LIB)/hold_cells.tcl
denc_with_hold_cells {repair_timing -hold -setup_margin 5 -hold_margin 5}

# A resized cell may now overlap its neighbours, so it moves with the new
# ones. With every old cell locked, the placement check after run 015's ECO
# route found 242 overlaps, and the check now runs before routing.
foreach name [dict keys $before] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [dict get $before $name]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach name [dict keys $before] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Every signal net is routed again on its guides. Rerouting only the nets
# of new and resized cells stopped the router twice: on a pin without an
# access point (DRT-1231, run 013) and on a broken output net
# (checkConnectivity on m_dict_data[247], run 014).
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
utl::info FLW 720 "$touched nets to route again."
# Overflow left by the incremental route is the detailed router's to clear
global_route -end_incremental -allow_congestion

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
  error "eco: the route left violations, see $drc_report"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
