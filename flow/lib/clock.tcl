# =============================================================================
# clock.tcl  Clock tree preparation of the DENC block
# =============================================================================

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder gives the macros a tree of their own, which clocked them
# far from the registers. Their clock pins leave the net here and are hung on
# the register tree once it is built (post_cts.tcl).
# Every one of the 16 macros must give at least one clock pin, or the
# stage stops, since a macro left on the tree gets no SRAM clock buffer.
set sram_macros 16
set ::denc_sram_clocks {}
set unclocked {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set found 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::denc_sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
    incr found
  }
  if {!$found} {
    lappend unclocked [$inst getName]
  }
}
utl::info FLW 710 "[llength $::denc_sram_clocks] SRAM clock pins of $macros macros taken off the tree."
if {$macros != $sram_macros || [llength $unclocked] || [llength $::denc_sram_clocks] < $sram_macros} {
  utl::error FLW 719 "[llength $::denc_sram_clocks] SRAM clock pins found on $macros macros, $sram_macros macros each with a clock expected; no clock on: [join $unclocked {, }]"
}
