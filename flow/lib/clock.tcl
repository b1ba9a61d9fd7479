# =============================================================================
# clock.tcl  Clock tree preparation of the DENC block
# =============================================================================

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder gives the macros a tree of their own, which clocked them
# far from the registers. Their clock pins leave the net here and are hung on
# the register tree once it is built (post_cts.tcl).
set ::denc_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::denc_sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 710 "[llength $::denc_sram_clocks] SRAM clock pins taken off the tree."
