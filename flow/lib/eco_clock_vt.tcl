# =============================================================================
# eco_clock_vt.tcl  Slow clock drivers swapped to SLVT in place
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DENC_FLOW_LIB)/clock_slew.tcl

read_db $::env(DENC_ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

set spef [file rootname $::env(DENC_ECO_SOURCE)].spef
if {![file exists $spef]} {
  error "eco_clock_vt: no extracted parasitics at $spef"
}
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
source $::env(DENC_SDC_FILE)
read_spef -corner slow $spef
read_spef -corner fast $spef

# -----------------------------------------------------------------------------
# Clock drivers
# -----------------------------------------------------------------------------

# A clock net with a pin over 45 ps at SS gets its driver in the SLVT flavour
# of the same cell, which has the same footprint and pins, so the routed
# wires stay as they are and only the GDS changes. Run 016 left 52.3 ps at TT
# on a leaf net 43 um wide, where 50 ps is allowed.
sta::worst_slack_cmd max
set nets [denc_slow_clock_nets 45.0]
set swapped 0
dict for {name slew} $nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} continue
    set faster ${base}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $faster] eq "NULL"} continue
    replace_cell [$driver getName] $faster
    incr swapped
    utl::info FLW 733 [format "%s %s -> %s, %.1f ps at SS" [$driver getName] $master $faster $slew]
  }
}
utl::info FLW 734 "$swapped clock drivers swapped to SLVT."

sta::worst_slack_cmd max
set left [denc_slow_clock_nets 45.0]
utl::info FLW 735 "[dict size $left] clock nets still with a pin over 45 ps at SS."

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
