# =============================================================================
# pin_exclude.tcl  No pins along the stretches of edge that a macro covers
# =============================================================================

# The key and tag banks stand flush with the core's bottom edge, where the
# register, clock and scan pins are. A pin under a macro leaves its buffer on
# the far side of the macro's keep-out: in a placement trial on run 017's
# netlist, s_axil_rdata[27] had its pin at x = 92.8 um under key bank 4 and
# its buffer at x = 125.9 um, 81 ps of slew at SS on the port. Each edge
# stretch that a macro covers, with its keep-out and a micron either side, is
# left out of pin placement.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set halo_x [expr {$::env(DENC_MACRO_HALO_X) + 1.0}]
set halo_y [expr {$::env(DENC_MACRO_HALO_Y) + 1.0}]
set reach  [ord::microns_to_dbu 2.0]

set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}]
  set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}]
  set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]
  set x0 [expr {max($x0, 0.0)}]
  set y0 [expr {max($y0, 0.0)}]
  set x1 [expr {min($x1, [ord::dbu_to_microns [$die xMax]])}]
  set y1 [expr {min($y1, [ord::dbu_to_microns [$die yMax]])}]
  if {[$box yMin] - [$core yMin] < $reach} {
    lappend excluded -exclude [format "bottom:%.2f-%.2f" $x0 $x1]
  }
  if {[$core yMax] - [$box yMax] < $reach} {
    lappend excluded -exclude [format "top:%.2f-%.2f" $x0 $x1]
  }
  if {[$box xMin] - [$core xMin] < $reach} {
    lappend excluded -exclude [format "left:%.2f-%.2f" $y0 $y1]
  }
  if {[$core xMax] - [$box xMax] < $reach} {
    lappend excluded -exclude [format "right:%.2f-%.2f" $y0 $y1]
  }
}
utl::info FLW 745 "[expr {[llength $excluded] / 2}] edge stretches under macros left out of pin placement."

set args [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}]
set ::env(PLACE_PINS_ARGS) [concat $args $excluded]
